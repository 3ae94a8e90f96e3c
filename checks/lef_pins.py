#!/usr/bin/env python3
"""Outline and pins of a block's LEF view: checks/lef_pins.py LEF

Prints the macro's size and, for every pin, its direction, use and port shapes (layer and rectangle),
one line each and sorted, leaving out antenna figures and obstructions, which follow the routing.
Two views are drop-ins for each other when these lines are equal.
"""

import re
import sys

lines = []
pin = None
fields = {}
shapes = []
layer = None
size = None
for raw in open(sys.argv[1]):
    text = raw.strip()
    if text.startswith("SIZE "):
        size = text
    elif text.startswith("PIN "):
        pin = text.split()[1]
        fields = {}
        shapes = []
    elif pin is None:
        continue
    elif text.startswith("END ") and text.split()[1] == pin:
        lines.append(f"pin {pin} {fields.get('DIRECTION', '-')} {fields.get('USE', '-')} {' '.join(sorted(shapes))}")
        pin = None
    elif text.startswith(("DIRECTION ", "USE ")):
        key, value = text.rstrip(" ;").split()[:2]
        fields[key] = value
    elif text.startswith("LAYER "):
        layer = text.split()[1]
    elif text.startswith("RECT "):
        numbers = re.findall(r"-?[0-9.]+", text)
        shapes.append(f"{layer}:{','.join(numbers)}")

if size is None or not lines:
    sys.exit(f"lef_pins.py: no SIZE or no PIN in {sys.argv[1]}")
print(size.rstrip(" ;"))
print("\n".join(sorted(lines)))
