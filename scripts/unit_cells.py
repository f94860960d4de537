#!/usr/bin/env python3
# Cell count by unit

import json
import sys
from collections import defaultdict

if len(sys.argv) != 3:
    sys.exit("usage: unit_cells.py STAT_JSON REPORT")

with open(sys.argv[1]) as handle:
    modules = json.load(handle)["modules"]

# Take the area of submodule instances out of each module's own area
own_area = {}
for name, stat in modules.items():
    area = stat["area"]
    for cell, count in stat["num_cells_by_type"].items():
        if cell in modules or "\\" + cell in modules:
            child = modules.get(cell, modules.get("\\" + cell))
            area -= count * child["area"]
    own_area[name] = area

# Roll up each uniquified module into the top-level instance that holds it
units = defaultdict(lambda: {"module": "", "cells": 0, "flops": 0, "area": 0.0})
for key, stat in modules.items():
    name = key.lstrip("\\")
    base, _, path = name.partition("$")
    parts = path.split(".")
    instance = parts[1] if len(parts) > 1 else "(top level)"
    unit = units[instance]
    if len(parts) == 2 or not path:
        unit["module"] = base
    leaf_types = {cell: count for cell, count in stat["num_cells_by_type"].items()
                  if cell.endswith(("_L", "_R", "_SL")) or cell.startswith("fakeram")}
    unit["cells"] += sum(count for cell, count in leaf_types.items() if not cell.startswith("fakeram"))
    unit["flops"] += sum(count for cell, count in leaf_types.items() if cell.startswith(("DFF", "SDF")))
    unit["area"] += own_area[key]

rows = sorted(units.items(), key=lambda item: -item[1]["cells"])
total_cells = sum(unit["cells"] for unit in units.values())
total_flops = sum(unit["flops"] for unit in units.values())
total_area = sum(unit["area"] for unit in units.values())
lines = ["%-22s %-20s %8s %7s %10s" % ("instance", "module", "cells", "flops", "area_um2")]
for instance, unit in rows:
    lines.append("%-22s %-20s %8d %7d %10.1f" % (instance, unit["module"], unit["cells"], unit["flops"], unit["area"]))
lines.append("%-22s %-20s %8d %7d %10.1f" % ("total", "", total_cells, total_flops, total_area))

with open(sys.argv[2], "w") as handle:
    handle.write("\n".join(lines) + "\n")
print("\n".join(lines))
