#!/usr/bin/env python3
# Changed drop in a sign-off report
# Copies a report with the drop of one rail set to a share of the supply, or made unreadable with "none".
import json
import re
import sys

source, rail, value, target = sys.argv[1:]
report = json.load(open(source))
items = report["checks"]["ir"]["items"]
item = next((item for item in items if item["name"] == f"drop/{rail}"), None)
if item is None:
    sys.exit(f"set_drop: {source} has no drop of {rail}")

# Rewrite the rail's item as sign-off words it, with the drop in millivolts scaled alike
if value == "none":
    item.update(status="error", text="no value was measured (got None)")
else:
    found = re.match(r"^([-+0-9.eE]+) % \(at most ([-+0-9.eE]+)\), ([-+0-9.eE]+) mV(.*)$", item["text"])
    percent, limit, millivolts, where = float(found[1]), float(found[2]), float(found[3]), found[4]
    millivolts *= float(value) / percent
    percent = float(value)
    item.update(status="pass" if percent <= limit else "fail",
                text=f"{percent:.5g} % (at most {limit:.5g}), {millivolts:.3g} mV{where}")

    # Keep the report's figures the worst of its rails
    shares = [re.match(r"^([-+0-9.eE]+) % .*, ([-+0-9.eE]+) mV", one["text"]) for one in items
              if one["name"].startswith("drop/")]
    report["figures"]["ir_drop_pct"] = max(float(share[1]) for share in shares)
    report["figures"]["ir_drop_mv"] = max(float(share[2]) for share in shares)
json.dump(report, open(target, "w"), indent=1)
print(f"set_drop: drop of {rail} set to {value} in {target}")
