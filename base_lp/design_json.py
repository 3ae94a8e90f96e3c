#!/usr/bin/env python3
"""Design description of release 1.6's sources: base_lp/design_json.py COPY_DIR

The copy's paths are already the copy's (eco/design_json.py). The constraints are 1.2's at 12.0 ns,
and the bench runs clk_core at 11.95 ns: at exactly 12.0 ns hclk's edges meet clk_core's at three
phases only, while at 11.95 ns the phase walks through every value, as at 9.95 ns for the speed grade.
"""

import json
import sys

copy = sys.argv[1].rstrip("/")
path = f"{copy}/design.json"
design = json.load(open(path))

found = 0
for clock in design["clocks"]:
    if clock["port"] == "clk_core":
        clock["period_ns"] = 11.95
        clock["target_ns"] = 12.0
        found += 1
if found != 1:
    sys.exit(f"design_json.py: {path} has {found} clk_core entries, expected one")
design["flow"]["sdc"] = ["constraints/func.sdc"]

json.dump(design, open(path, "w"), indent=2)
open(path, "a").write("\n")
