#!/usr/bin/env python3
"""Design description of the speed grade's sources: fast/design_json.py COPY_DIR

The copy's paths are already the copy's (eco/design_json.py). The constraints are set at 10.0 ns, and
the bench runs clk_core at 9.95 ns so that its edges walk against hclk's 20 ns instead of meeting
them at one phase.
"""

import json
import sys

copy = sys.argv[1].rstrip("/")
path = f"{copy}/design.json"
design = json.load(open(path))

for clock in design["clocks"]:
    if clock["port"] == "clk_core":
        clock["period_ns"] = 9.95
        clock["target_ns"] = 10.0
design["flow"]["sdc"] = ["constraints/fast/func.sdc"]

json.dump(design, open(path, "w"), indent=2)
open(path, "a").write("\n")
