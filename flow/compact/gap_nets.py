#!/usr/bin/env python3
"""Nets that cross each gap between the compact derivative's macros, from a routed DEF.

    python3 flow/compact/gap_nets.py build/compact/flow/final/himalia_scl.def

A gap is the free space between two neighbouring macros of a row (or between a macro and the core edge)
over the macros' common height; a net crosses it when its vertical signal wires inside the gap's width
reach from below the gap's bottom to above its top, that is, from the band to the strip at the core
edge. The rows above and below the line buffers are counted by the nets that have any horizontal signal
wire in them over the line buffers' width (the lanes' reads and the line buffers' port logic run along
them). The power grid is left out. Each count is printed with the gap's size.
"""
import re
import sys

MACROS = {
    "LB0": "u_line_buffer.u_ram0.u_macro", "LB1": "u_line_buffer.u_ram1.u_macro",
    "W0": "u_weight_store.u_bank0.u_macro", "W1": "u_weight_store.u_bank1.u_macro",
    "W2": "u_weight_store.u_bank2.u_macro", "W3": "u_weight_store.u_bank3.u_macro",
    "H0": "u_histogram.u_hist0.u_macro", "H1": "u_histogram.u_hist1.u_macro",
    "ST": "u_decision.u_site_table.u_macro",
}
SIZES = {"sky130_sram_2kbyte_1rw1r_32x512_8": (683.1, 416.54), "sky130_sram_1kbyte_1rw1r_32x256_8": (480.28, 397.98)}


def main(path):
    text = open(path).read()
    dbu = int(re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M).group(1))
    boxes = {}
    for name, inst in MACROS.items():
        m = re.search(r"^\s*- %s (\S+) \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\S+)" % re.escape(inst), text, re.M)
        if not m:
            sys.exit("gap_nets: no macro %s in %s" % (inst, path))
        width, height = SIZES[m.group(1)]
        x, y = int(m.group(2)) / dbu, int(m.group(3)) / dbu
        if m.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes[name] = (x, y, x + width, y + height)
    core = re.search(r"^ROW \S+ \S+ (\d+) (\d+)", text, re.M)
    rows = [(int(a) / dbu, int(b) / dbu) for a, b in re.findall(r"^ROW \S+ \S+ (\d+) (\d+)", text, re.M)]
    x0 = min(r[0] for r in rows)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    x1 = int(die.group(3)) / dbu - x0

    def vertical_gap(left, right, row):
        lo = max(boxes[m][1] for m in row)
        hi = min(boxes[m][3] for m in row)
        return ((boxes[left][2] if left else x0), lo, (boxes[right][0] if right else x1), hi)

    gaps = [
        ("north row, west edge to W0", vertical_gap(None, "W0", ["W0"]), "v"),
        ("north row, W0 to W1", vertical_gap("W0", "W1", ["W0", "W1"]), "v"),
        ("north row, W1 to H0", vertical_gap("W1", "H0", ["W1", "H0"]), "v"),
        ("north row, H0 to east edge", vertical_gap("H0", None, ["H0"]), "v"),
        ("south row, west edge to W2", vertical_gap(None, "W2", ["W2"]), "v"),
        ("south row, W2 to W3", vertical_gap("W2", "W3", ["W2", "W3"]), "v"),
        ("south row, W3 to H1", vertical_gap("W3", "H1", ["W3", "H1"]), "v"),
        ("south row, H1 to east edge", vertical_gap("H1", None, ["H1"]), "v"),
        ("band, LB1 to LB0", vertical_gap("LB1", "LB0", ["LB1", "LB0"]), "v"),
        ("band, above LB1 and LB0", (boxes["LB1"][0], max(boxes["LB1"][3], boxes["LB0"][3]),
                                     boxes["LB0"][2], min(boxes["W0"][1], boxes["W1"][1])), "h"),
        ("band, below LB1 and LB0", (boxes["LB1"][0], max(boxes["W2"][3], boxes["W3"][3]),
                                     boxes["LB0"][2], min(boxes["LB1"][1], boxes["LB0"][1])), "h"),
    ]
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        sys.exit("gap_nets: no NETS in %s" % path)
    counts = {name: set() for name, _, _ in gaps}
    wires = 0
    for block in re.split(r"\n\s*- ", nets.group(1)):
        name = block.split(None, 1)[0] if block.strip() else ""
        spans = {gap: [None, None] for gap, _, _ in gaps}
        for layer, xa, ya, xb, yb in re.findall(
                r"(met[1-4]) (?:\d+ )?\( (-?\d+) (-?\d+)(?: \d+)? \) \( (-?\d+|\*) (-?\d+|\*)", block):
            wires += 1
            xa, ya = int(xa) / dbu, int(ya) / dbu
            xb = xa if xb == "*" else int(xb) / dbu
            yb = ya if yb == "*" else int(yb) / dbu
            for gap, (gx0, gy0, gx1, gy1), direction in gaps:
                if direction == "v" and xa == xb and gx0 <= xa <= gx1:
                    low, high = spans[gap]
                    spans[gap] = [min(ya, yb) if low is None else min(low, ya, yb),
                                  max(ya, yb) if high is None else max(high, ya, yb)]
                elif direction == "h" and ya == yb and gy0 <= ya <= gy1 and min(xa, xb) < gx1 and max(xa, xb) > gx0:
                    counts[gap].add(name)
        for gap, (gx0, gy0, gx1, gy1), direction in gaps:
            low, high = spans[gap]
            if direction == "v" and low is not None and low <= gy0 and high >= gy1:
                counts[gap].add(name)
    if not wires:
        sys.exit("gap_nets: no routed signal wire in %s" % path)
    for gap, (gx0, gy0, gx1, gy1), direction in gaps:
        width = (gx1 - gx0) if direction == "v" else (gy1 - gy0)
        print("%-30s %6.0f um wide  %5d nets" % (gap, width, len(counts[gap])))


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit(__doc__)
    main(sys.argv[1])
