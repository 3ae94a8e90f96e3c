#!/usr/bin/env python3
"""Point a patched copy's design.json at the copy: eco/design_json.py COPY_DIR

Sign-off reads every path of design.json from the project's root, so the copy's own files get the
copy's folder in front. The bench finds its vectors through CASE_DIR. The constraints and the flow
are the project's own and keep their paths.
"""

import json
import sys

copy = sys.argv[1].rstrip("/")
path = f"{copy}/design.json"
design = json.load(open(path))


def moved(name):
    return f"{copy}/{name}"


design["files"] = [moved(name) for name in design["files"]]
design["inc"] = [moved(name) for name in design["inc"]]
design["spec"] = moved(design["spec"])
design["model"] = moved(design["model"])
bench = design["bench"]
bench["files"] = [moved(name) for name in bench["files"]]
bench["inc"] = [moved(name) for name in bench["inc"]]
bench["data"] = [moved(name) for name in bench["data"]]
bench["defines"] = [f'CASE_DIR="{copy}/tests/cases/"']
json.dump(design, open(path, "w"), indent=2)
open(path, "a").write("\n")
