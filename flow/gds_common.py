# Shared layout reading

def only_top(layout, caller, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        raise RuntimeError(f"{caller}: expected one top cell in {path}, found {[cell.name for cell in tops]}")
    return tops[0]
