#!/usr/bin/env python3
"""gate_test_enable.py NETLIST: ties SCE of every clock gate that synthesis inferred to scan_mode, in place."""

import os
import re
import sys

GATE = re.compile(r"(sky130_fd_sc_hd__sdlclkp_\d+)\s+(\\\S+\s|[A-Za-z_][\w$]*)\s*\((\s*\..*?\)\s*)\);", re.S)
TIE = re.compile(r"sky130_fd_sc_hd__conb_1\s+(?:\\\S+\s|[A-Za-z_][\w$]*)\s*\((\s*\..*?\)\s*)\);", re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?=,|$)", re.S)
INFERRED = re.compile(r"clockgate\$_\d+")
CONSTANT_LOW = re.compile(r"1'[bh]0")


def fail(message):
    print(f"gate_test_enable: {message}", file=sys.stderr)
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: gate_test_enable.py NETLIST")
    path = sys.argv[1]
    try:
        with open(path) as file:
            text = file.read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")

    # The top must have scan_mode as an input
    modules = re.findall(r"^module\s", text, re.M)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, not one flat top")
    if not re.search(r"^\s*input\s+(\[[^]]*\]\s*)?scan_mode\s*;", text, re.M):
        fail(f"{path} has no input port scan_mode")

    # Nets that tie cells hold low
    ties = set()
    for match in TIE.finditer(text):
        pins = dict(PIN.findall(match.group(1)))
        if "LO" in pins:
            ties.add(pins["LO"])

    # Inferred gates (clockgate$_N) come with SCE tied low, and only that pin moves, since the tie net
    # also feeds other constant pins. The RTL's own gates already carry test_enable.
    pieces = []
    position = 0
    inferred = 0
    instantiated = 0
    for match in GATE.finditer(text):
        name = match.group(2).strip()
        pins = dict(PIN.findall(match.group(3)))
        net = pins.get("SCE")
        if net is None:
            fail(f"clock gate {name} has no SCE connection")
        tied = net in ties or CONSTANT_LOW.fullmatch(net) is not None
        if not INFERRED.fullmatch(name):
            # The RTL's own gates must carry a live test enable already.
            if tied:
                fail(f"instantiated clock gate {name} has SCE tied low ({net})")
            instantiated += 1
            continue
        if not tied:
            fail(f"inferred clock gate {name} has SCE on {net}, not on a tie-low net")
        body = re.sub(r"\.SCE\(\s*" + re.escape(net) + r"\s*\)", ".SCE(scan_mode)", match.group(3), count=1)
        pieces.append(text[position:match.start(3)])
        pieces.append(body)
        position = match.end(3)
        inferred += 1
    pieces.append(text[position:])

    if inferred == 0:
        fail(f"no inferred clock gate (clockgate$_N) in {path}")

    # Written beside the netlist and renamed, so that a failed write leaves the synthesis result.
    temporary = path + ".tmp"
    with open(temporary, "w") as file:
        file.write("".join(pieces))
    os.replace(temporary, path)
    print(f"gate_test_enable: {inferred} inferred clock gates take scan_mode on SCE, "
          f"{instantiated} instantiated ones keep test_enable")


if __name__ == "__main__":
    main()
