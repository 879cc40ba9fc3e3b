#!/usr/bin/env python3
# Power attribution of the signed-off levels

import argparse
import bisect
import collections
import glob
import json
import os
import re
import statistics
import sys
import time

LEVELS = ("rte_tile", "wrangel_rte")
TOLERANCE = 0.001
GENERATOR = "scripts/power_attribution.py"
STARTED = time.time()


class InputError(Exception):
    pass


def progress(message):
    print(f"power_attribution: [{time.time() - STARTED:6.1f} s] {message}", flush=True)


def need(path):
    if not os.path.isfile(path):
        raise InputError(f"missing file {path}")
    return path


# Liberty

LIBERTY_TOKEN = re.compile(r'/\*.*?\*/|"(?:[^"\\]|\\.)*"|\\[ \t]*\n|\n|[{}();:,]|[^\s{}();:,"\\]+|(\S)', re.S)


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attrs = {}
        self.groups = []

    def find(self, kind):
        return [group for group in self.groups if group.kind == kind]

    def attr(self, name, default=None):
        return self.attrs.get(name, default)


def read_liberty(path):
    with open(need(path)) as handle:
        text = handle.read()
    tokens = []
    for match in LIBERTY_TOKEN.finditer(text):
        if match.group(1) is not None:
            line = text.count("\n", 0, match.start()) + 1
            raise InputError(f"{path}:{line}: unparsed character {match.group(1)!r}")
        token = match.group(0)
        if token.startswith("/*") or token.startswith("\\"):
            continue
        if token == "\n":
            # Only a simple attribute ends at a line break
            if tokens and tokens[-1] != "\n":
                tokens.append(token)
            continue
        tokens.append(token)
    position = 0

    def unquote(token):
        return token[1:-1] if token.startswith('"') else token

    def body(group, closing):
        nonlocal position
        while position < len(tokens):
            token = tokens[position]
            if token == "\n":
                position += 1
                continue
            if token == "}":
                if not closing:
                    raise InputError(f"{path}: unbalanced closing brace")
                position += 1
                return
            name = token
            position += 1
            while position < len(tokens) and tokens[position] == "\n":
                position += 1
            if position >= len(tokens):
                break
            if tokens[position] == ":":
                position += 1
                value = []
                while position < len(tokens) and tokens[position] not in (";", "}", "\n"):
                    value.append(unquote(tokens[position]))
                    position += 1
                if position < len(tokens) and tokens[position] in (";", "\n"):
                    position += 1
                group.attrs[name] = " ".join(value)
            elif tokens[position] == "(":
                position += 1
                args = [""]
                while position < len(tokens) and tokens[position] != ")":
                    if tokens[position] == ",":
                        args.append("")
                    elif tokens[position] != "\n":
                        args[-1] += unquote(tokens[position])
                    position += 1
                position += 1
                args = [arg for arg in args if arg]
                while position < len(tokens) and tokens[position] == "\n":
                    position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child = Group(name, args)
                    group.groups.append(child)
                    body(child, True)
                else:
                    if position < len(tokens) and tokens[position] == ";":
                        position += 1
                    group.attrs.setdefault(name, args)
            else:
                raise InputError(f"{path}: unparsed Liberty statement at {name!r} {tokens[position]!r}")
        if closing:
            raise InputError(f"{path}: group not closed")

    top = Group("file", [])
    body(top, False)
    libraries = top.find("library")
    if len(libraries) != 1:
        raise InputError(f"{path}: expected one library group, found {len(libraries)}")
    return libraries[0]


class Cell:
    def __init__(self, name, library):
        self.name = name
        self.library = library
        self.directions = {}
        self.clock_pins = set()
        self.functions = {}
        self.kind = "logic"
        self.group = None


def cells_of(library, from_kit):
    cells = {}
    for group in library.find("cell"):
        name = group.args[0]
        cell = Cell(name, library)
        cell.group = group
        pins = list(group.find("pin"))
        for bus in group.find("bus"):
            cell.directions[bus.args[0]] = bus.attr("direction", "")
            if bus.attr("clock") == "true":
                cell.clock_pins.add(bus.args[0])
        for pin in pins:
            for pin_name in pin.args:
                cell.directions[pin_name] = pin.attr("direction", "")
                if pin.attr("clock") == "true":
                    cell.clock_pins.add(pin_name)
                if pin.attr("function") is not None:
                    cell.functions[pin_name] = pin.attr("function").replace(" ", "")
        inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
        outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
        if not from_kit:
            cell.kind = "memory" if group.find("memory") else "block"
        elif group.attr("clock_gating_integrated_cell") is not None:
            cell.kind = "clock_gate"
        elif group.find("ff"):
            cell.kind = "flop"
        elif group.find("latch"):
            cell.kind = "latch"
        elif not outputs:
            cell.kind = "passive"
        elif len(inputs) == 1 and len(outputs) == 1:
            function = cell.functions.get(outputs[0], "").replace("(", "").replace(")", "")
            if function == inputs[0]:
                cell.kind = "buffer"
            elif function in (f"!{inputs[0]}", f"{inputs[0]}'"):
                cell.kind = "inverter"
        elif not inputs and len(outputs) == 1 and cell.functions.get(outputs[0], "").strip("()") in ("0", "1"):
            cell.kind = "tie"
        cells[name] = cell
    return cells


def table_values(group):
    values = group.attr("values")
    rows = [[float(number) for number in re.split(r"[,\s]+", row.strip()) if number] for row in values]
    return rows


def lookup(library, group, slew, load):
    # Interpolate a power table over its template's variables
    rows = table_values(group)
    template = group.args[0] if group.args else "scalar"
    if template == "scalar" or (len(rows) == 1 and len(rows[0]) == 1):
        return rows[0][0]
    templates = {entry.args[0]: entry for entry in library.find("power_lut_template")}
    if template not in templates:
        raise InputError(f"power template {template} is not in the library")
    variables = [templates[template].attr(f"variable_{index}") for index in (1, 2)]
    axes = []
    for index in (1, 2):
        text = group.attr(f"index_{index}") or templates[template].attr(f"index_{index}")
        if text is not None:
            axes.append([float(number) for number in re.split(r"[,\s]+", text[0].strip()) if number])
    point = [slew if "transition" in (variable or "") else load for variable in variables[:len(axes)]]

    def interpolate(axis, value):
        upper = min(max(bisect.bisect_left(axis, value), 1), len(axis) - 1)
        share = (value - axis[upper - 1]) / (axis[upper] - axis[upper - 1])
        return upper - 1, upper, share

    if len(axes) == 1:
        low, high, share = interpolate(axes[0], point[0])
        flat = rows[0] if len(rows) == 1 else [row[0] for row in rows]
        return flat[low] + share * (flat[high] - flat[low])
    low1, high1, share1 = interpolate(axes[0], point[0])
    low2, high2, share2 = interpolate(axes[1], point[1])
    near = rows[low1][low2] + share2 * (rows[low1][high2] - rows[low1][low2])
    far = rows[high1][low2] + share2 * (rows[high1][high2] - rows[high1][low2])
    return near + share1 * (far - near)


def pin_energy(cell, pin_name, when, related, slew, load):
    # Rise plus fall energy of one internal power group, in pJ
    for pin in cell.group.find("pin"):
        if pin_name not in pin.args:
            continue
        for power in pin.find("internal_power"):
            if power.attr("when") != when or power.attr("related_pin") != related:
                continue
            total = 0.0
            for kind in ("rise_power", "fall_power"):
                tables = power.find(kind)
                if len(tables) != 1:
                    raise InputError(f"{cell.name}/{pin_name}: no {kind} for when {when}")
                total += lookup(cell.library, tables[0], slew, load)
            return total
    raise InputError(f"{cell.name}/{pin_name}: no internal power group with when {when} and related pin {related}")


# Verilog netlists

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdo][0-9a-fA-FxzXZ_]+|\d+|//[^\n]*|/\*.*?\*/|[()\[\]{}.,;:=]|(\S)", re.S)


class Netlist:
    def __init__(self):
        self.module = None
        self.ports = {}
        self.instances = {}
        self.aliases = []
        self.port_nets = {}


def read_verilog(path, connections=True):
    with open(need(path)) as handle:
        text = handle.read()
    tokens = []
    for match in VERILOG_TOKEN.finditer(text):
        if match.group(1) is not None:
            line = text.count("\n", 0, match.start()) + 1
            raise InputError(f"{path}:{line}: unparsed character {match.group(1)!r}")
        token = match.group(0)
        if token.startswith("//") or token.startswith("/*"):
            continue
        tokens.append(token[1:] if token.startswith("\\") else token)
    netlist = Netlist()
    position = 0

    def expect(token):
        nonlocal position
        if tokens[position] != token:
            raise InputError(f"{path}: expected {token!r}, found {tokens[position]!r} after {tokens[position - 3:position]}")
        position += 1

    def net_name():
        nonlocal position
        name = tokens[position]
        position += 1
        if position < len(tokens) and tokens[position] == "[" and tokens[position + 2] == "]":
            name = f"{name}[{tokens[position + 1]}]"
            position += 3
        return name

    def expression():
        nonlocal position
        if tokens[position] == ")":
            return []
        if tokens[position] == "{":
            position += 1
            nets = [net_name()]
            while tokens[position] == ",":
                position += 1
                nets.append(net_name())
            expect("}")
            return nets
        return [net_name()]

    while position < len(tokens):
        token = tokens[position]
        if token == "module":
            netlist.module = tokens[position + 1]
            while tokens[position] != ";":
                position += 1
            position += 1
        elif token == "endmodule":
            position += 1
        elif token in ("input", "output", "inout", "wire"):
            position += 1
            bits = [None]
            if tokens[position] == "[":
                high, low = int(tokens[position + 1]), int(tokens[position + 3])
                bits = list(range(min(high, low), max(high, low) + 1))
                expect("[")
                position += 3
                expect("]")
            names = [tokens[position]]
            position += 1
            while tokens[position] == ",":
                names.append(tokens[position + 1])
                position += 2
            expect(";")
            if token != "wire":
                for name in names:
                    for bit in bits:
                        netlist.ports[name if bit is None else f"{name}[{bit}]"] = token
        elif token == "assign":
            position += 1
            target = net_name()
            expect("=")
            source = net_name()
            expect(";")
            netlist.aliases.append((target, source))
        else:
            master, name = token, tokens[position + 1]
            position += 2
            expect("(")
            pins = {}
            while tokens[position] != ")":
                expect(".")
                pin = tokens[position]
                position += 1
                expect("(")
                nets = expression()
                expect(")")
                if connections:
                    pins[pin] = nets
                if tokens[position] == ",":
                    position += 1
            expect(")")
            expect(";")
            if name in netlist.instances:
                raise InputError(f"{path}: instance {name} appears twice")
            netlist.instances[name] = (master, pins)
    if netlist.module is None:
        raise InputError(f"{path}: no module")

    # Join the nets that assignments connect
    parent = {}

    def root(net):
        while parent.get(net, net) != net:
            net = parent[net]
        return net

    for target, source in netlist.aliases:
        if root(target) != root(source):
            parent[root(target)] = root(source)
    if parent:
        for name, (master, pins) in netlist.instances.items():
            for pin, nets in pins.items():
                pins[pin] = [root(net) for net in nets]
    netlist.port_nets = {port: root(port) for port in netlist.ports}
    return netlist


def def_components(path):
    # Instance names and masters of a DEF's COMPONENTS section
    components = {}
    inside = False
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            if not inside:
                if line.startswith("COMPONENTS"):
                    inside = True
                continue
            if line.startswith("END COMPONENTS"):
                return components
            fields = line.split()
            if not fields or fields[0] == "+":
                continue
            if fields[0] != "-" or len(fields) < 3:
                raise InputError(f"{path}:{number}: unparsed component line: {line.strip()}")
            components[fields[1].replace("\\", "")] = fields[2]
    raise InputError(f"{path}: no complete COMPONENTS section")


# Sign-off outputs

def read_power_table(path):
    rows = {}
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                values = [float(value) for value in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()}") from None
            if abs(values[0] + values[1] + values[2] - values[3]) > 1e-9 + 1e-6 * abs(values[3]):
                raise InputError(f"{path}:{number}: total is not the sum of its parts")
            rows[fields[0]] = (fields[1], *values)
    return rows


ACTIVITY_LINE = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')


def read_activity(path):
    activity = {}
    with open(need(path)) as handle:
        for number, line in enumerate(handle, 1):
            match = ACTIVITY_LINE.match(line.rstrip("\n"))
            if match:
                try:
                    activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
                except ValueError:
                    raise InputError(f"{path}:{number}: unparsed activity: {line.strip()}") from None
                continue
            # The annotation code that closes the file
            if line.startswith("foreach {objects setter}"):
                break
            raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
    if not activity:
        raise InputError(f"{path}: no activity")
    return activity


def power_libraries(path):
    with open(need(path)) as handle:
        match = re.search(r"set ::so::libs \[list (.*)\]", handle.read())
    if not match:
        raise InputError(f"{path}: no Liberty list")
    return re.findall(r'"([^"]+)"', match.group(1))


# Names

def split_hierarchy(name):
    parts, depth, current = [], 0, ""
    for character in name:
        if character == "[":
            depth += 1
        elif character == "]":
            depth -= 1
        if character == "." and depth == 0:
            parts.append(current)
            current = ""
        else:
            current += character
    parts.append(current)
    return parts


def register_group(name):
    base = name.split("$", 1)[0]
    while True:
        stripped = re.sub(r"\[\d+\]$", "", base)
        if stripped == base:
            return base
        base = stripped


def unit_of(name, kind):
    if kind == "block":
        return name
    parts = split_hierarchy(name.split("$", 1)[0])
    if kind == "memory":
        return ".".join(parts[:-1]) or name
    if len(parts) == 1:
        return register_group(name)
    return ".".join(parts[:-1])


ADDED_KINDS = [
    (r"input\d+$|output\d+$", "port buffers", "buffer_ports, clock tree stage"),
    (r".*_tile_buffer\d*$", "port buffers", "tile scan chain outputs, clock tree stage"),
    (r"memory_input_buffer_\d+$", "port buffers", "memory input pins, ECO check pass"),
    (r"clkbuf_.*|memory_clock_buffer_\d+$|dac_clock_branch\d*$", "clock buffers", "clock tree"),
    (r"hold\d+$", "hold buffers", "hold repair"),
    (r"rebuffer\d+$|split\d+$|wire\d+$", "repeaters and repair buffers", "timing-driven placement, setup repair"),
    (r"fanout\d+$|load_slew\d+$|max_length\d+$|max_cap\d+$", "repeaters and repair buffers", "repair_design"),
    (r"remap\d+$", "rebuilt logic", "setup repair (logic rebuild)"),
    (r"tile_diode_\d+$|ANTENNA.*", "antenna diodes", "antenna repair, tile pins"),
]


def added_kind(name, cell_kind, master):
    if cell_kind == "tie":
        return "tie cells"
    if cell_kind == "passive" and "antenna" in master:
        return "antenna diodes"
    for pattern, kind, _ in ADDED_KINDS:
        if re.match(pattern, name):
            return kind
    return None


# Attribution of one level

class Level:
    pass


def stage_files(build, level):
    stages = []
    for path in glob.glob(os.path.join(build, level, "*.def")):
        match = re.match(r"(\d+)_(\w+)\.def$", os.path.basename(path))
        if match:
            stages.append((int(match.group(1)), f"{match.group(1)}_{match.group(2)}", path))
    stages.sort()
    if not stages:
        raise InputError(f"no stage DEF in {os.path.join(build, level)}")
    return stages


def attribute(build, level, tile_power_mw):
    result = Level()
    result.name = level
    signoff = os.path.join(build, "signoff", level)
    report = json.load(open(need(os.path.join(signoff, "report.json"))))
    figures = report["figures"]
    for key in ("power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "synth_cells",
                "placed_cells", "clock_slew_ps", "period_ns"):
        if key not in figures:
            raise InputError(f"{signoff}/report.json has no figure {key}")
    result.figures = figures

    progress(f"{level}: reading the power table")
    power = read_power_table(os.path.join(signoff, "power", "instances.tsv"))
    progress(f"{level}: {len(power)} instances in the power table")

    libraries = power_libraries(os.path.join(signoff, "power", "power.tcl"))
    cells = {}
    for index, path in enumerate(libraries):
        progress(f"{level}: reading Liberty {os.path.basename(path)}")
        cells.update(cells_of(read_liberty(path), index == 0))

    progress(f"{level}: reading the activity")
    activity = read_activity(os.path.join(signoff, "activity", "activity.tcl"))

    # Final netlist and stage history
    stages = stage_files(build, level)
    final_stage = stages[-1][1]
    final_netlist = need(os.path.join(build, level, f"{final_stage}.v"))
    progress(f"{level}: reading the final netlist {final_netlist}")
    netlist = read_verilog(final_netlist)
    progress(f"{level}: reading the synthesis netlist")
    synthesis = {name: entry[0] for name, entry in read_verilog(os.path.join(build, level, "1_synth.v"), False).instances.items()}
    history = [("1_synth", synthesis)]
    for _, stage, path in stages:
        progress(f"{level}: reading the components of {stage}")
        history.append((stage, def_components(path)))

    if set(netlist.instances) != set(power):
        missing = sorted(set(power) ^ set(netlist.instances))[:5]
        raise InputError(f"{level}: the power table and {final_stage}.v name different instances, e.g. {missing}")
    for name, (master, _) in netlist.instances.items():
        if master not in cells:
            raise InputError(f"{level}: cell {master} of {name} is in no Liberty that the power run read")
        if power[name][0] != master:
            raise InputError(f"{level}: {name} is {master} in the netlist and {power[name][0]} in the power table")

    def is_fill(master):
        return master.startswith("sg13g2_fill") or master.startswith("sg13g2_decap")

    # Stage at which each cell appeared, and counts per stage
    appeared = {}
    names = list(netlist.instances)
    for name in names:
        since = None
        for stage, components in reversed(history):
            if name in components:
                since = stage
            else:
                break
        appeared[name] = since or final_stage
    result.stage_counts = []
    previous = None
    for stage, components in history:
        body = {name: master for name, master in components.items()
                if not is_fill(master) and cells.get(master, Cell("", None)).kind not in ("memory", "block")}
        row = {"stage": stage, "cells": len(body), "added": 0, "removed": 0, "resized": 0, "synthesis_removed": 0}
        if previous is not None:
            row["added"] = sum(1 for name in body if name not in previous)
            row["removed"] = sum(1 for name in previous if name not in body)
            row["synthesis_removed"] = sum(1 for name in previous if name not in body and name in synthesis
                                           and all(name in components for _, components in history[:len(result.stage_counts)]))
            row["resized"] = sum(1 for name in body if name in previous and previous[name] != body[name])
        result.stage_counts.append(row)
        previous = body
    if result.stage_counts[0]["cells"] != figures["synth_cells"]:
        raise InputError(f"{level}: {result.stage_counts[0]['cells']} cells in 1_synth.v, the report says "
                         f"{figures['synth_cells']}")
    if result.stage_counts[-1]["cells"] != figures["placed_cells"]:
        raise InputError(f"{level}: {result.stage_counts[-1]['cells']} placed cells in {final_stage}, the report says "
                         f"{figures['placed_cells']}")

    # Connectivity
    progress(f"{level}: building the net graph")
    drivers = collections.defaultdict(list)
    loads = collections.defaultdict(list)
    input_ports = {port for port, direction in netlist.ports.items() if direction == "input"}
    for name, (master, pins) in netlist.instances.items():
        cell = cells[master]
        for pin, nets in pins.items():
            direction = cell.directions.get(pin)
            if direction is None:
                raise InputError(f"{level}: pin {pin} of {name} ({master}) is not in its Liberty")
            for bit, net in enumerate(nets):
                pin_bit = pin if len(nets) == 1 else f"{pin}[{len(nets) - 1 - bit}]"
                if direction == "output":
                    drivers[net].append((name, pin_bit))
                elif direction == "input":
                    loads[net].append((name, pin_bit))
                else:
                    raise InputError(f"{level}: pin {pin} of {name} has direction {direction!r}")

    kind = {name: cells[master].kind for name, (master, _) in netlist.instances.items()}
    master_of = {name: master for name, (master, _) in netlist.instances.items()}

    def outputs_of(name):
        cell = cells[master_of[name]]
        return [nets for pin, nets in netlist.instances[name][1].items() if cell.directions[pin] == "output"]

    def output_nets(name):
        return [net for nets in outputs_of(name) for net in nets]

    def input_nets(name, skip=()):
        cell = cells[master_of[name]]
        return [net for pin, nets in netlist.instances[name][1].items()
                if cell.directions[pin] == "input" and pin not in skip for net in nets]

    # Clock network: buffers, inverters and gates from the clock ports to the clock pins
    progress(f"{level}: tracing the clock network")

    def explore(port):
        found, sinks, others = set(), set(), []
        stack = [port]
        while stack:
            current = stack.pop()
            for load, pin in loads[current]:
                load_kind = kind[load]
                clock_pin = pin.split("[")[0] in cells[master_of[load]].clock_pins
                if load_kind in ("buffer", "inverter") or (load_kind == "clock_gate" and clock_pin):
                    if load not in found:
                        found.add(load)
                        stack.extend(output_nets(load))
                elif clock_pin:
                    sinks.add(load)
                elif load_kind != "passive":
                    others.append((load, pin))
        return found, sinks, others

    clock_cells = set()
    clock_of = {}
    for port in sorted(input_ports):
        found, sinks, others = explore(netlist.port_nets[port])
        if not sinks:
            continue
        if others:
            raise InputError(f"{level}: clock {port} reaches pins that are not clock pins, e.g. {others[:5]}")
        if port not in activity:
            raise InputError(f"{level}: clock {port} has no activity")
        for name in found | sinks:
            if name in clock_of:
                raise InputError(f"{level}: {name} is on two clocks")
            clock_of[name] = port
        clock_cells |= {name for name in found if kind[name] != "clock_gate"}
    result.clocks = {port: activity[port][0] / 2 for port in sorted(set(clock_of.values()))}
    if not result.clocks:
        raise InputError(f"{level}: no clock port reaches a clock pin")
    sinks_below = {}

    def clock_sinks(name):
        # Sequential sinks below a clock cell or gate, through the tree
        if name in sinks_below:
            return sinks_below[name]
        order, stack, seen = [], [name], set()
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            order.append(current)
            for net in output_nets(current):
                for load, _ in loads[net]:
                    if load in clock_cells or kind[load] == "clock_gate":
                        stack.append(load)
        for current in reversed(order):
            below = set()
            for net in output_nets(current):
                for load, pin in loads[net]:
                    if load in clock_cells or kind[load] == "clock_gate":
                        below |= sinks_below.get(load, set())
                        if kind[load] == "clock_gate":
                            below.add(load)
                    elif kind[load] != "passive":
                        below.add(load)
            sinks_below[current] = frozenset(below)
        return sinks_below[name]

    # Classes and units of the cells that the tree does not hold
    unit = {}
    group = {}
    for name in names:
        cell_kind = kind[name]
        if cell_kind in ("flop", "latch"):
            unit[name] = unit_of(name, "flop")
            group[name] = register_group(name)
        elif cell_kind in ("memory", "block", "clock_gate"):
            unit[name] = unit_of(name, cell_kind if cell_kind != "clock_gate" else "flop")
    for name in names:
        if kind[name] in ("flop", "latch") and name not in clock_of:
            raise InputError(f"{level}: flip-flop {name} has no clock from a port")

    # Combinational cells reach register inputs; each votes for a unit by the registers it drives
    progress(f"{level}: attributing logic by connectivity")
    endpoints = [name for name in names if kind[name] in ("flop", "latch", "clock_gate", "memory")]
    endpoint_index = {name: index for index, name in enumerate(endpoints)}
    logic = [name for name in names if kind[name] not in ("flop", "latch", "clock_gate", "memory", "block")
             and name not in clock_cells and not is_fill(master_of[name])]
    logic_set = set(logic)
    control_pins = {"RESET_B", "SCE", "SET_B"}
    scan_pins = {"SCD"}
    reach = {}

    def endpoint_bits(net):
        data = scan = control = 0
        for load, pin in loads[net]:
            if load in endpoint_index:
                base = pin.split("[")[0]
                if base in cells[master_of[load]].clock_pins:
                    continue
                bit = 1 << endpoint_index[load]
                if base in scan_pins:
                    scan |= bit
                elif base in control_pins:
                    control |= bit
                else:
                    data |= bit
        return data, scan, control

    for start in logic:
        if start in reach:
            continue
        stack = [(start, False)]
        while stack:
            current, expanded = stack.pop()
            if current in reach:
                continue
            followers = [load for net in output_nets(current) for load, _ in loads[net] if load in logic_set]
            if not expanded:
                stack.append((current, True))
                for follower in followers:
                    if follower not in reach:
                        stack.append((follower, False))
                continue
            data = scan = control = 0
            for net in output_nets(current):
                bits = endpoint_bits(net)
                data, scan, control = data | bits[0], scan | bits[1], control | bits[2]
            for follower in followers:
                if follower in reach:
                    bits = reach[follower]
                    data, scan, control = data | bits[0], scan | bits[1], control | bits[2]
            reach[current] = (data, scan, control)

    unit_masks = collections.defaultdict(int)
    for name in endpoints:
        unit_masks[unit[name]] |= 1 << endpoint_index[name]
    unit_masks = sorted(unit_masks.items())

    def vote(bits):
        best = None
        for unit_name, mask in unit_masks:
            count = (bits & mask).bit_count()
            if count and (best is None or count > best[0]):
                best = (count, unit_name)
        return best[1] if best else None

    fanin_memo = {}

    def source_units(start):
        # Units of the registers and memories that drive a cell through logic
        if start in fanin_memo:
            return fanin_memo[start]
        found = collections.Counter()
        seen, stack = {start}, [start]
        while stack:
            current = stack.pop()
            for net in input_nets(current):
                for driver, _ in drivers[net]:
                    if driver in logic_set:
                        if driver not in seen:
                            seen.add(driver)
                            stack.append(driver)
                    elif kind[driver] in ("flop", "latch", "memory"):
                        found[unit[driver]] += 1
        fanin_memo[start] = found
        return found

    result.attribution_rule = collections.Counter()
    for name in logic:
        data, scan, control = reach[name]
        for rule, bits in (("data", data), ("scan", scan), ("control", control)):
            chosen = vote(bits)
            if chosen:
                unit[name] = chosen
                result.attribution_rule[rule] += 1
                break
        else:
            found = source_units(name)
            if found:
                unit[name] = max(sorted(found), key=lambda key: found[key])
                result.attribution_rule["drivers"] += 1
            else:
                unit[name] = "(boundary)"
                result.attribution_rule["boundary"] += 1

    # Classes
    progress(f"{level}: summing by class")
    result.rows = {}
    for name in names:
        master = master_of[name]
        cell_kind = kind[name]
        origin = "synthesis" if appeared[name] == "1_synth" else appeared[name]
        added = None
        if origin != "synthesis" and cell_kind in ("flop", "latch", "clock_gate"):
            raise InputError(f"{level}: {cell_kind} {name} was not made by synthesis")
        if origin != "synthesis" and not is_fill(master) and cell_kind not in ("memory", "block"):
            added = "clock buffers" if name in clock_cells else added_kind(name, cell_kind, master)
            if added is None:
                raise InputError(f"{level}: cell {name} ({master}) added at {origin} has a name of no known kind")
        if is_fill(master):
            cls = "fill"
            unit[name] = "(fill)"
        elif cell_kind == "block":
            cls = "tiles (from the tile's own run)"
        elif cell_kind == "memory":
            cls = "memories (typical-only Liberty, estimate)"
        elif name in clock_cells:
            cls = "clock tree buffers and inverters"
            unit[name] = "(clock tree)"
        elif cell_kind == "clock_gate":
            cls = "clock gates"
        elif cell_kind == "flop":
            cls = "flip-flops"
        elif cell_kind == "latch":
            cls = "latches"
        elif added:
            cls = f"added: {added}"
        else:
            cls = "logic from synthesis"
        _, internal, switching, leakage, total = power[name]
        if cell_kind == "block":
            internal, switching, leakage, total = 0.0, 0.0, 0.0, tile_power_mw / 1000.0
        result.rows[name] = {
            "master": master, "kind": cell_kind, "class": cls, "origin": origin, "added": added,
            "unit": unit[name], "group": group.get(name), "internal": internal,
            "switching": switching, "leakage": leakage, "total": total,
            "resized": origin == "synthesis" and name in synthesis and synthesis[name] != master
            and not (synthesis[name].startswith("sg13g2_dfrbpq") and master == synthesis[name].replace("dfrbpq", "sdfrbpq")),
        }

    # Check the cell counts: synthesis, less what later steps removed, plus what they added
    added_count = sum(1 for row in result.rows.values() if row["added"])
    removed_count = sum(entry["synthesis_removed"] for entry in result.stage_counts)
    if figures["synth_cells"] - removed_count + added_count != figures["placed_cells"]:
        raise InputError(f"{level}: {figures['synth_cells']} synthesis cells less {removed_count} removed plus "
                         f"{added_count} added do not give the {figures['placed_cells']} placed cells")

    # Check the sum against the report
    total_mw = sum(row["total"] for row in result.rows.values()) * 1000
    if abs(total_mw - figures["power_mw"]) > TOLERANCE * figures["power_mw"]:
        raise InputError(f"{level}: classes add up to {total_mw:.4f} mW, the report's power_mw is "
                         f"{figures['power_mw']:.4f} mW")
    for key, column in (("internal_power_mw", 1), ("switching_power_mw", 2), ("leakage_power_mw", 3)):
        part = sum(row[column] for row in power.values()) * 1000
        if abs(part - figures[key]) > TOLERANCE * max(figures[key], 1e-6) + 1e-6:
            raise InputError(f"{level}: the table's {key} is {part:.4f} mW, the report says {figures[key]:.4f}")
    result.total_mw = total_mw
    progress(f"{level}: classes add up to {total_mw:.4f} mW, report {figures['power_mw']:.4f} mW")

    # Clock buffers below each unit, group and gate
    progress(f"{level}: clock buffers below units and groups")
    result.clock_cells = clock_cells
    sink_unit = {name: unit[name] for name in clock_of if name in unit}
    exclusive_unit = {}
    exclusive_group = {}
    for name in clock_cells:
        sinks = clock_sinks(name)
        units = {sink_unit.get(sink, sink) for sink in sinks}
        if len(units) == 1:
            exclusive_unit[name] = next(iter(units))
        else:
            # A buffer whose sinks all lie under one unit stops with that unit
            common = os.path.commonprefix([split_hierarchy(entry) for entry in units])
            if common:
                exclusive_unit[name] = ".".join(common)
        groups = {group.get(sink, "(" + kind[sink] + ")") for sink in sinks}
        if len(groups) == 1 and next(iter(groups)) is not None and not next(iter(groups)).startswith("("):
            exclusive_group[name] = next(iter(groups))
    result.exclusive_unit = exclusive_unit
    result.exclusive_group = exclusive_group
    result.gates = []
    for name in names:
        if kind[name] != "clock_gate":
            continue
        below, stack = set(), [name]
        while stack:
            for net in output_nets(stack.pop()):
                for load, _ in loads[net]:
                    if load in clock_cells and load not in below:
                        below.add(load)
                        stack.append(load)
        sinks = clock_sinks(name)
        gate_pin = activity.get(f"{name}.GATE", (None, None))
        result.gates.append({
            "name": name, "unit": unit[name], "buffers": len(below),
            "buffer_w": sum(power[cell][4] for cell in below), "flops": sum(1 for sink in sinks if kind[sink] == "flop"),
            "units": sorted({unit[sink] for sink in sinks if sink in unit}), "power_w": power[name][4],
            "enable_duty": gate_pin[1],
        })

    # Clock tree cells by size, leaves apart
    leaf = {}
    for name in clock_cells:
        direct = [load for net in output_nets(name) for load, _ in loads[net]
                  if kind[load] in ("flop", "latch", "memory", "block")]
        leaf[name] = bool(direct)
    result.clock_masters = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name in clock_cells:
        entry = result.clock_masters[master_of[name]]
        position = 0 if leaf[name] else 2
        entry[position] += 1
        entry[position + 1] += power[name][4]

    # Flip-flops: clock-pin power per master, from the table and from the Liberty
    progress(f"{level}: flip-flop clock-pin power")
    frequency = {name: result.clocks[clock_of[name]] for name in names if kind[name] in ("flop", "latch")}
    q_share = {}
    for name in names:
        if kind[name] != "flop":
            continue
        q = activity.get(f"{name}.Q")
        if q is None:
            raise InputError(f"{level}: no activity on {name}.Q")
        q_share[name] = q[0] / frequency[name]
    result.q_share = q_share
    idle_by_master = collections.defaultdict(list)
    for name, share in q_share.items():
        d = activity.get(f"{name}.D", (0.0, 0.0))
        if share == 0 and d[0] == 0 and clock_of[name] == "clk":
            idle_by_master[master_of[name]].append(power[name][1])
    slew = figures["clock_slew_ps"] / 1000.0
    result.clock_pin_w = {}
    result.flop_liberty = {}
    flop_masters = sorted({master_of[name] for name in names if kind[name] == "flop"})
    main_frequency = result.clocks.get("clk", next(iter(result.clocks.values())))
    for master in flop_masters:
        cell = cells[master]
        idle = pin_energy(cell, "CLK", "(!D * RESET_B * !SCE * !Q)", None, slew, 0.0)
        default = pin_energy(cell, "CLK", None, None, slew, 0.0)
        q_arc = pin_energy(cell, "Q", "!SCE", "CLK", slew, 0.005)
        result.flop_liberty[master] = {"idle_pj": idle, "default_pj": default, "q_pj": q_arc}
        measured = idle_by_master.get(master, [])
        if len(measured) >= 3:
            result.clock_pin_w[master] = (statistics.median(measured), f"median of {len(measured)} idle flops")
        else:
            result.clock_pin_w[master] = ((idle + default) * 1e-12 * main_frequency,
                                          "Liberty, conditional and default groups")
    result.idle_flops = [name for name, value in q_share.items() if value == 0]

    # Table: internal power against the Q toggle share
    shares = [(q_share[name], power[name][1]) for name in q_share if master_of[name] == "sg13g2_sdfrbpq_1"
              and clock_of[name] == "clk"]
    if len(shares) > 10:
        mean_x = statistics.mean(share for share, _ in shares)
        mean_y = statistics.mean(value for _, value in shares)
        spread = sum((share - mean_x) ** 2 for share, _ in shares)
        slope = sum((share - mean_x) * (value - mean_y) for share, value in shares) / spread if spread else 0.0
        result.flop_fit = (mean_y - slope * mean_x, slope, len(shares))
    else:
        result.flop_fit = None
    result.frequency = main_frequency

    # Register groups
    groups = collections.defaultdict(list)
    for name in names:
        if kind[name] in ("flop", "latch"):
            groups[group[name]].append(name)
    buffers_by_group = collections.defaultdict(list)
    for name, owner in exclusive_group.items():
        buffers_by_group[owner].append(name)
    result.groups = []
    for group_name, members in groups.items():
        clocks = sorted({clock_of[member] for member in members})
        buffers = buffers_by_group.get(group_name, [])
        shares_of = [q_share.get(member, 0.0) for member in members]
        clock_pin = sum(min(power[member][1], result.clock_pin_w[master_of[member]][0] * frequency[member] / main_frequency)
                        for member in members)
        liberty_pin = sum((result.flop_liberty[master_of[member]]["idle_pj"]) * 1e-12 * frequency[member]
                          for member in members)
        gated = sorted({gate["name"] for gate in result.gates if set(members) & clock_sinks(gate["name"])})
        result.groups.append({
            "level": level, "group": group_name, "unit": unit[members[0]], "clock": ",".join(clocks),
            "bits": len(members), "internal_w": sum(power[member][1] for member in members),
            "other_w": sum(power[member][2] + power[member][3] for member in members),
            "total_w": sum(power[member][4] for member in members), "clock_pin_w": clock_pin,
            "clock_pin_liberty_w": liberty_pin, "buffers": len(buffers),
            "buffer_w": sum(power[buffer][4] for buffer in buffers),
            "never_toggling": sum(1 for share in shares_of if share == 0),
            "q_share_mean": statistics.mean(shares_of), "q_share_max": max(shares_of),
            "gate": ",".join(gated),
        })

    # Units
    units = collections.defaultdict(lambda: collections.Counter())
    for name, row in result.rows.items():
        entry = units[row["unit"]]
        entry["cells"] += 1
        entry["power"] += row["total"]
        if row["kind"] in ("flop", "latch"):
            entry["flops"] += 1
            entry["flop_power"] += row["total"]
        elif row["class"] in ("logic from synthesis",) or row["class"].startswith("added"):
            entry["logic"] += 1
            entry["logic_power"] += row["total"]
        else:
            entry["other"] += 1
            entry["other_power"] += row["total"]
    for name, owner in exclusive_unit.items():
        for prefix in prefixes(owner):
            units[prefix]["clock_buffers"] += 1
            units[prefix]["clock_buffer_power"] += power[name][4]
    result.units = units
    return result


def prefixes(name):
    parts = split_hierarchy(name)
    return [".".join(parts[:index]) for index in range(len(parts), 0, -1)]


# Join with the measured register activity

def join_activity(results, path):
    with open(need(path)) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        for column in ("level", "group", "bits", "changed_share"):
            if column not in header:
                raise InputError(f"{path}: no column {column}")
        measured = {}
        for number, line in enumerate(handle, 2):
            if not line.strip() or line.startswith("#"):
                continue
            fields = dict(zip(header, line.rstrip("\n").split("\t")))
            if len(fields) != len(header):
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()}")
            try:
                measured[(fields["level"], fields["group"])] = (int(fields["bits"]), float(fields["changed_share"]))
            except ValueError:
                raise InputError(f"{path}:{number}: unparsed line: {line.strip()}") from None
    joined = 0
    for result in results:
        for entry in result.groups:
            key = (entry["level"], entry["group"])
            if key in measured:
                bits, changed = measured[key]
                entry["changed_share"] = changed
                if bits != entry["bits"]:
                    progress(f"join: {key[0]} {key[1]} has {entry['bits']} flops here and {bits} bits measured")
                joined += 1
        unmatched = [entry["group"] for entry in result.groups if "changed_share" not in entry]
        if unmatched:
            progress(f"join: {result.name}: {len(unmatched)} groups without a measurement, e.g. {unmatched[:5]}")
    own = {(entry["level"], entry["group"]) for result in results for entry in result.groups}
    extra = sorted(key for key in measured if key not in own and key[0] in {result.name for result in results})
    if extra:
        progress(f"join: {len(extra)} measured groups match no flip-flop group, e.g. {extra[:5]}")
    if not joined:
        raise InputError(f"{path}: no register group matches")
    progress(f"join: {joined} register groups joined from {path}")


def savings(results):
    for result in results:
        for entry in result.groups:
            gated = entry["clock_pin_w"] + entry["buffer_w"]
            entry["idle_bound"] = 1.0 - entry["q_share_max"]
            entry["saving_bound_w"] = gated * entry["idle_bound"]
            if "changed_share" in entry:
                entry["idle_share"] = 1.0 - entry["changed_share"]
                entry["saving_w"] = gated * entry["idle_share"]
                entry["saving_liberty_w"] = (entry["clock_pin_liberty_w"] + entry["buffer_w"]) * entry["idle_share"]


# Output

def mw(value):
    text = f"{value * 1000:.3f}"
    return "0.000" if text == "-0.000" else text


def share(value, total):
    return f"{100 * value / total:.1f}%" if total else "-"


def list_table(title, header, rows, widths=None):
    lines = [f".. list-table:: {title}", "   :header-rows: 1"]
    if widths:
        lines.append(f"   :widths: {' '.join(str(width) for width in widths)}")
    lines.append("")
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell if str(cell) != '' else '..'}")
    lines.append("")
    return lines


def write_level(result, path, measured):
    rows = result.rows
    total = sum(row["total"] for row in rows.values())
    lines = [f".. Generated by {GENERATOR} from the sign-off power table, the stage netlists and the sign-off "
             "activity. Do not edit.", ""]
    title = f"Power attribution of {result.name}"
    lines += [title, "=" * len(title), ""]
    frequencies = ", ".join(f"{clock} {value / 1e6:.2f} MHz" for clock, value in sorted(result.clocks.items()))
    lines += [f"The sign-off power of {result.name} on the workload is {result.figures['power_mw']:.3f} mW "
              f"(typical corner, func mode, {frequencies}). The classes below add up to {total * 1000:.3f} mW.", ""]
    if result.name == "wrangel_rte":
        lines += ["Each tile instance counts with the power of the tile's own sign-off run. The memories' figure rests "
                  "on their typical-only Liberty and is an estimate.", ""]

    # Classes
    lines += ["Power by class", "--------------", ""]
    classes = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0])
    for row in rows.values():
        entry = classes[row["class"]]
        entry[0] += 1
        entry[1] += row["internal"]
        entry[2] += row["switching"] + row["leakage"]
        entry[3] += row["total"]
    if "latches" not in classes:
        classes["latches"] = [0, 0.0, 0.0, 0.0]
    order = ["tiles (from the tile's own run)", "memories (typical-only Liberty, estimate)",
             "clock tree buffers and inverters", "clock gates", "flip-flops", "latches", "logic from synthesis"]
    names = [name for name in order if name in classes] + sorted(name for name in classes if name not in order)
    table = [[name, f"{classes[name][0]:,}", mw(classes[name][1]), mw(classes[name][2]), mw(classes[name][3]),
              share(classes[name][3], total)] for name in names]
    table.append(["total", f"{sum(entry[0] for entry in classes.values()):,}",
                  mw(sum(entry[1] for entry in classes.values())), mw(sum(entry[2] for entry in classes.values())),
                  mw(total), "100.0%"])
    lines += list_table("Power by class", ["Class", "Cells", "Internal (mW)", "Switching and leakage (mW)",
                                           "Total (mW)", "Share"], table)

    # Added cells
    lines += ["Cells added after synthesis", "---------------------------", "",
              "A cell counts as added when its name is not in the synthesis netlist, or when it left a stage "
              "netlist and came back. Synthesis cells that a later step resized stay with synthesis.", ""]
    added = collections.defaultdict(lambda: [0, 0.0])
    for row in rows.values():
        if row["added"]:
            entry = added[(row["added"], row["origin"])]
            entry[0] += 1
            entry[1] += row["total"]
    table = [[kind, stage, f"{entry[0]:,}", mw(entry[1])] for (kind, stage), entry in sorted(added.items())]
    table.append(["total", "", f"{sum(entry[0] for entry in added.values()):,}",
                  mw(sum(entry[1] for entry in added.values()))])
    lines += list_table("Added cells by kind and stage", ["Kind", "Stage", "Cells", "Power (mW)"], table)
    resized = [row for row in rows.values() if row["resized"]]
    lines += [f"{len(resized):,} synthesis cells were resized later (not counting the scan swap); they take "
              f"{mw(sum(row['total'] for row in resized))} mW and are counted with synthesis.", ""]

    # Count reconciliation
    table = [[entry["stage"], f"{entry['cells']:,}", f"{entry['added']:,}", f"{entry['removed']:,}",
              f"{entry['synthesis_removed']:,}", f"{entry['resized']:,}"] for entry in result.stage_counts]
    removed = sum(entry["synthesis_removed"] for entry in result.stage_counts)
    count = sum(entry[0] for entry in added.values())
    lines += ["Cells by stage", "--------------", "",
              "Counts leave out fill, tiles and memories, as the report's synth_cells and placed_cells do. "
              f"Synthesis made {result.figures['synth_cells']:,} cells, of which {removed:,} were removed later, "
              f"and {count:,} cells were added, which gives the {result.figures['placed_cells']:,} placed cells.", ""]
    lines += list_table("Cells by stage", ["Stage", "Cells", "Added", "Removed", "Synthesis cells removed",
                                           "Resized"], table)

    # Clock tree
    leaf_large = [entry for master, entry in result.clock_masters.items() if master.endswith(("_16", "_8"))]
    lines += ["Clock tree", "----------", "",
              f"The tree holds {len(result.clock_cells):,} buffers and inverters. A leaf cell drives register, memory "
              "or tile clock pins. Sizes 8 and 16 take "
              f"{mw(sum(entry[1] for entry in leaf_large))} mW at {sum(entry[0] for entry in leaf_large):,} leaves.", ""]
    table = [[master, f"{entry[0]:,}", mw(entry[1]), f"{entry[2]:,}", mw(entry[3])]
             for master, entry in sorted(result.clock_masters.items())]
    lines += list_table("Clock tree cells by size", ["Cell", "Leaf cells", "Leaf power (mW)", "Other cells",
                                                     "Other power (mW)"], table)
    if result.gates:
        table = [[gate["name"], gate["unit"], f"{gate['flops']:,}", f"{gate['buffers']:,}", mw(gate["buffer_w"]),
                  mw(gate["power_w"]), "" if gate["enable_duty"] is None else f"{gate['enable_duty']:.3f}"]
                 for gate in result.gates]
        lines += list_table("Clock gates", ["Gate", "Unit", "Flip-flops below", "Clock buffers below",
                                            "Their power (mW)", "Gate power (mW)", "Enable duty"], table)

    # Units
    lines += ["Power by unit", "-------------", "",
              "Each row holds the cells attributed to the unit itself. The clock buffer columns count the buffers "
              "whose registers all lie in the unit or below it, which gating the unit would stop; their power stays "
              "in the clock tree row.", ""]
    table = []
    for name, entry in sorted(result.units.items(), key=lambda item: -item[1]["power"]):
        inclusive = sum(other["power"] for other_name, other in result.units.items()
                        if other_name == name or other_name.startswith(name + "."))
        table.append([name, f"{entry['flops']:,}", mw(entry["flop_power"]), f"{entry['logic']:,}",
                      mw(entry["logic_power"]), mw(entry["other_power"]), mw(entry["power"]), share(entry["power"], total),
                      mw(inclusive), f"{entry['clock_buffers']:,}", mw(entry["clock_buffer_power"])])
    lines += list_table("Power by unit", ["Unit", "Flip-flops", "Their power (mW)", "Logic cells", "Logic power (mW)",
                                          "Other (mW)", "Total (mW)", "Share", "With sub-units (mW)",
                                          "Clock buffers only below", "Their power (mW)"], table)
    rules = result.attribution_rule
    lines += ["Each logic cell, added cells included, goes to the unit that owns most of the registers and memories "
              "whose inputs it reaches through logic. Data inputs (D, clock gate enables, memory inputs) decide first, "
              "then scan inputs, then reset and scan enable pins. A cell that reaches none goes to the unit that owns "
              "most of the registers and memories that drive it. Tile pins and ports belong to no unit, and the cells "
              "between them alone form the row (boundary).", "",
              f"By data inputs {rules['data']:,} cells were attributed, by scan inputs alone {rules['scan']:,}, by "
              f"reset or scan enable alone {rules['control']:,}, by their drivers {rules['drivers']:,}, and "
              f"{rules['boundary']:,} lie at the boundary.", ""]

    # Flip-flops
    lines += ["Flip-flops", "----------", ""]
    fit = result.flop_fit
    table = []
    for master, (value, source) in sorted(result.clock_pin_w.items()):
        liberty = result.flop_liberty[master]
        table.append([master, f"{value * 1e6:.2f}", source,
                      f"{liberty['idle_pj'] * 1e-12 * result.frequency * 1e6:.2f}",
                      f"{liberty['default_pj'] * 1e-12 * result.frequency * 1e6:.2f}",
                      f"{liberty['q_pj']:.4f}"])
    lines += list_table("Clock-pin power of a flip-flop", ["Cell", "Idle flip-flop in the table (uW)", "Source",
                                                           "Liberty CLK, data unchanged (uW)",
                                                           "Liberty CLK, default group (uW)",
                                                           "Liberty Q arc per transition at 5 fF (pJ)"], table)
    lines += ["An idle flip-flop is one whose Q and D never toggle in the workload, so its internal power is that of "
              "its clock pin alone. The sign-off power run adds the clock pin's default internal power group to the "
              "conditional group that matches (D equal to Q), so its figure for an idle flip-flop is about the sum of "
              "the two Liberty columns, twice what the Liberty gives for a clock edge that leaves Q as it is. "
              "Savings below use the table's figure, since the same run will judge a change.", ""]
    if fit:
        lines += [f"Across {fit[2]:,} sg13g2_sdfrbpq_1 on clk the table's internal power fits "
                  f"{fit[0] * 1e6:.2f} uW plus {fit[1] * 1e6:.2f} uW times the share of cycles in which Q toggles.", ""]
    idle = result.idle_flops
    flops = sum(1 for row in rows.values() if row["kind"] == "flop")
    lines += [f"Of the {flops:,} flip-flops, {len(idle):,} never toggle Q in the workload, and they take "
              f"{mw(sum(rows[name]['total'] for name in idle))} mW.", ""]

    # Groups
    groups = sorted(result.groups, key=lambda entry: -entry["total_w"])
    lines += ["Register groups", "---------------", "",
              "A group is a register's RTL name without its bit indices. The saving of gating a group is its "
              "flip-flops' clock-pin power and the clock buffers below it alone, times its idle share. The idle "
              "bound is one less the highest share of cycles in which any of its bits toggles, from the sign-off "
              "activity, and so an upper bound on the idle share.", ""]
    if measured:
        lines += [f"The idle share is one less the share of cycles in which the group loads a new value, measured in "
                  f"simulation of the workload ({measured}).", ""]
    else:
        lines += ["No measured share of loading cycles was joined, so the idle share and saving columns are empty "
                  "and the ranking goes by the idle bound.", ""]
    table = [[entry["group"], entry["clock"], f"{entry['bits']:,}", f"{entry['never_toggling']:,}", mw(entry["internal_w"]),
              mw(entry["other_w"]), mw(entry["total_w"]), mw(entry["clock_pin_w"]), f"{entry['buffers']:,}",
              mw(entry["buffer_w"]), f"{entry['idle_bound']:.3f}",
              f"{entry['idle_share']:.3f}" if "idle_share" in entry else "",
              mw(entry["saving_w"]) if "saving_w" in entry else ""] for entry in groups]
    lines += list_table("Register groups", ["Group", "Clock", "Bits", "Bits never toggling", "Internal (mW)",
                                            "Rest (mW)", "Total (mW)", "Clock pins (mW)", "Clock buffers only below",
                                            "Their power (mW)", "Idle bound", "Idle share", "Saving (mW)"], table)

    key = "saving_w" if measured else "saving_bound_w"
    ranked = sorted(result.groups, key=lambda entry: -entry.get(key, 0.0))[:30]
    lines += ["Gating candidates", "-----------------", "",
              "The 30 groups with the largest expected saving, "
              + ("by the measured idle share." if measured else "by the idle bound, until the measured share is joined."),
              ""]
    table = [[str(index + 1), entry["group"], f"{entry['bits']:,}", mw(entry["total_w"]), mw(entry["clock_pin_w"]),
              f"{entry['buffers']:,}", mw(entry["buffer_w"]),
              f"{entry['idle_share']:.3f}" if "idle_share" in entry else f"({entry['idle_bound']:.3f})",
              mw(entry.get(key, 0.0))] for index, entry in enumerate(ranked)]
    lines += list_table("Gating candidates", ["Rank", "Group", "Bits", "Power (mW)", "Clock pins (mW)",
                                              "Clock buffers only below", "Their power (mW)",
                                              "Idle share" if measured else "Idle bound", "Saving (mW)"], table)
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


GROUP_COLUMNS = ["level", "group", "unit", "clock", "bits", "never_toggling", "internal_w", "other_w", "total_w",
                 "clock_pin_w", "clock_pin_liberty_w", "buffers", "buffer_w", "q_share_mean", "q_share_max", "gate",
                 "idle_bound", "saving_bound_w", "changed_share", "idle_share", "saving_w", "saving_liberty_w"]


def write_groups(results, path):
    with open(path, "w") as handle:
        handle.write(f"# Generated by {GENERATOR}\n")
        handle.write("\t".join(GROUP_COLUMNS) + "\n")
        for result in results:
            for entry in sorted(result.groups, key=lambda item: -item["total_w"]):
                values = []
                for column in GROUP_COLUMNS:
                    value = entry.get(column, "")
                    values.append(f"{value:.6g}" if isinstance(value, float) else str(value))
                handle.write("\t".join(values) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Attribute the sign-off power of each level")
    parser.add_argument("--build", default="build", help="build folder with signoff/ and the stage netlists")
    parser.add_argument("--out", default=None, help="output folder, by default BUILD/attribution")
    parser.add_argument("--activity", default=None, help="measured register activity (TSV) to join")
    parser.add_argument("--levels", nargs="+", default=list(LEVELS))
    args = parser.parse_args()
    out = args.out or os.path.join(args.build, "attribution")
    try:
        tile_report = os.path.join(args.build, "signoff", "rte_tile", "report.json")
        tile_power_mw = json.load(open(need(tile_report)))["figures"]["power_mw"]
        results = []
        for level in args.levels:
            results.append(attribute(args.build, level, tile_power_mw))
        measured = args.activity
        if measured:
            join_activity(results, args.activity)
        savings(results)
        os.makedirs(out, exist_ok=True)
        for result in results:
            write_level(result, os.path.join(out, f"{result.name}.rst"), measured)
            progress(f"wrote {os.path.join(out, result.name + '.rst')}")
        write_groups(results, os.path.join(out, "groups.tsv"))
        progress(f"wrote {os.path.join(out, 'groups.tsv')}")
    except InputError as error:
        print(f"power_attribution: FAILED: {error}", file=sys.stderr, flush=True)
        return 1
    print("power_attribution: PASS", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main())
