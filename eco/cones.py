#!/usr/bin/env python3
"""Functional patch from two synthesized netlists.

The registers that the patch adds, and those listed as changed, take their fan-in cones from the
patched netlist, read back to registers, ports, macro pins and constants. The script writes the
cones' gates and the registers as Tcl lists for the layout's ECO stage, with each leaf named by
what it is, never by an internal net name, since synthesis renames every internal net. A register
that changed but is not listed keeps its old logic, and the equivalence checks of the patched
layout against the patched netlist and RTL then fail on it.
"""

import argparse
import fnmatch
import hashlib
import re
import sys
from collections import defaultdict

CONST_RE = re.compile(r"^\d+'[bh]([01])$")
BUFFERS = re.compile(r"^sky130_fd_sc_hd__(buf|clkbuf|dlygate4sd\d|dlymetal6s\ds)_\d+$")


def family(master):
    """A cell's function: sky130 cells differ only in drive strength past the last underscore."""
    return re.sub(r"_\d+$", "", master)


def read_liberty(paths):
    """Pin directions, and which cells hold state, from Liberty files."""
    directions = defaultdict(dict)
    sequential = set()
    for path in paths:
        cell = None
        pin = None
        depth = 0
        cell_depth = None
        with open(path) as handle:
            for line in handle:
                stripped = line.strip()
                match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', stripped)
                if match:
                    cell = match.group(1)
                    cell_depth = depth
                match = re.match(r'pin\s*\(\s*"?([\w\[\]$]+)"?\s*\)', stripped)
                if match and cell:
                    pin = match.group(1)
                match = re.match(r'bus\s*\(\s*"?([\w$]+)"?\s*\)', stripped)
                if match and cell:
                    pin = match.group(1)
                match = re.match(r'direction\s*:\s*"?(\w+)"?', stripped)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                if cell and re.match(r'(ff|latch|ff_bank|latch_bank|statetable)\s*\(', stripped):
                    sequential.add(cell)
                if cell and re.match(r'clock_gating_integrated_cell\s*:', stripped):
                    sequential.add(cell)
                depth += line.count("{") - line.count("}")
                if cell and cell_depth is not None and depth <= cell_depth:
                    cell = None
                    pin = None
    return directions, sequential


def net_name(expression):
    expression = expression.strip()
    if expression.startswith("\\"):
        return expression[1:].strip()
    return expression.replace(" ", "")


def read_netlist(path):
    """Instances of a flat netlist as {name: (master, {pin: net})}, and its ports."""
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output|inout)\s+(\[\d+:\d+\])?\s*([^;]+);", text):
        for name in names.split(","):
            name = net_name(name)
            if width:
                high, low = map(int, width[1:-1].split(":"))
                for bit in range(min(high, low), max(high, low) + 1):
                    ports[f"{name}[{bit}]"] = direction
            else:
                ports[name] = direction
    instances = {}
    pattern = re.compile(r"^\s*([\w$]+)\s+(\\\S+|[\w$]+)\s*\((.*?)\)\s*;", re.S | re.M)
    for master, name, body in pattern.findall(text):
        if master in ("module", "input", "output", "inout", "wire", "assign"):
            continue
        pins = {}
        for pin, expression in re.findall(r"\.(\w+)\s*\(\s*((?:\\\S+\s*)|[^()]*?)\s*\)", body):
            expression = expression.strip()
            if expression.startswith("{"):
                items = re.findall(r"\\\S+|[^,\s{}]+", expression)
                for bit, item in enumerate(reversed(items)):
                    pins[f"{pin}[{bit}]"] = net_name(item)
            elif expression:
                pins[pin] = net_name(expression)
        instances[net_name(name)] = (master, pins)
    if re.search(r"^\s*assign\b", text, re.M):
        sys.exit(f"cones.py: {path} has assign statements, which this reader does not follow")
    return instances, ports


def direction(directions, master, pin):
    table = directions[master]
    return table.get(pin, table.get(re.sub(r"\[\d+\]$", "", pin)))


class Netlist:
    def __init__(self, path, directions, sequential):
        self.instances, self.ports = read_netlist(path)
        self.directions = directions
        self.sequential = sequential
        self.driver = {}
        for name, (master, pins) in self.instances.items():
            if master not in directions:
                sys.exit(f"cones.py: no Liberty view for {master} ({name})")
            for pin, net in pins.items():
                if direction(directions, master, pin) == "output":
                    self.driver[net] = (name, pin)
        self.hashes = {}

    def is_register(self, name):
        return self.instances[name][0] in self.sequential

    def is_macro(self, name):
        return self.instances[name][0].startswith("sky130_sram_")

    def leaf(self, net):
        """What a net is at the edge of a cone, or None where a gate drives it."""
        match = CONST_RE.match(net)
        if match:
            return ("const", match.group(1))
        if net in self.ports and self.ports[net] == "input" and net not in self.driver:
            return ("port", net)
        if net not in self.driver:
            return ("undriven", net)
        instance, pin = self.driver[net]
        if self.is_register(instance):
            return ("reg", instance, pin)
        if self.is_macro(instance):
            return ("macro", instance, pin)
        return None

    def net_hash(self, net):
        if net in self.hashes:
            return self.hashes[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.hashes:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf:
                self.hashes[current] = hashlib.sha1(repr(leaf).encode()).hexdigest()
                stack.pop()
                continue
            instance, out_pin = self.driver[current]
            master, pins = self.instances[instance]
            inputs = sorted((pin, value) for pin, value in pins.items()
                            if direction(self.directions, master, pin) == "input")
            missing = [value for _, value in inputs if value not in self.hashes]
            if missing:
                stack.extend(missing)
                continue
            if BUFFERS.match(master):
                self.hashes[current] = self.hashes[inputs[0][1]]
                stack.pop()
                continue
            key = repr((family(master), out_pin, [(pin, self.hashes[value]) for pin, value in inputs]))
            self.hashes[current] = hashlib.sha1(key.encode()).hexdigest()
            stack.pop()
        return self.hashes[net]

    def register_inputs(self, name):
        master, pins = self.instances[name]
        return {pin: net for pin, net in pins.items() if direction(self.directions, master, pin) == "input"}

    def cone(self, nets):
        """Gates in the fan-in of the given nets, up to registers, ports, macros and constants."""
        gates = []
        seen = set()
        stack = list(nets)
        while stack:
            net = stack.pop()
            if self.leaf(net):
                continue
            instance, _ = self.driver[net]
            if instance in seen:
                continue
            seen.add(instance)
            gates.append(instance)
            master, pins = self.instances[instance]
            stack.extend(value for pin, value in pins.items() if direction(self.directions, master, pin) == "input")
        return sorted(gates)


def tcl_word(text):
    return "{" + text + "}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--frozen", required=True, help="netlist that the frozen layout was built from")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--changed", required=True, help="registers whose next state the patch changes")
    parser.add_argument("--clock-pins", default="CLK,GATE_N,GATE")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    directions, sequential = read_liberty(options.liberty)
    frozen = Netlist(options.frozen, directions, sequential)
    patched = Netlist(options.patched, directions, sequential)
    clock_pins = set(options.clock_pins.split(","))

    if set(frozen.ports) != set(patched.ports):
        sys.exit("cones.py: the patched netlist's ports differ from the frozen one's")

    # Registers and pins to copy
    patterns = []
    for line in open(options.changed):
        line = line.split("#")[0].strip()
        if line:
            patterns.append(line)
    new_registers = []
    changed_pins = []
    kept_pins = []
    enable_muxes = []
    removed_registers = sorted(name for name in frozen.instances
                               if frozen.is_register(name) and name not in patched.instances)
    if removed_registers:
        sys.exit("cones.py: registers removed by the patch: " + " ".join(removed_registers))
    matched = defaultdict(int)
    for name in sorted(patched.instances):
        if not patched.is_register(name) or patched.is_macro(name):
            continue
        if name not in frozen.instances:
            new_registers.append(name)
            continue
        hits = [pattern for pattern in patterns if fnmatch.fnmatchcase(name, pattern)]
        if not hits:
            continue
        for pattern in hits:
            matched[pattern] += 1
        before = frozen.register_inputs(name)
        after = patched.register_inputs(name)
        kinds = (family(frozen.instances[name][0]), family(patched.instances[name][0]))
        if kinds[0] != kinds[1]:
            # An enable that synthesis moved into or out of the flop: the frozen flop stays, and its
            # D takes the patched next state (a mux on its own output where the patch has DE).
            if kinds == ("sky130_fd_sc_hd__dfxtp", "sky130_fd_sc_hd__edfxtp"):
                enable_muxes.append((name, after["D"], after["DE"]))
            elif kinds == ("sky130_fd_sc_hd__edfxtp", "sky130_fd_sc_hd__dfxtp"):
                changed_pins.append((name, "D", after["D"]))
                changed_pins.append((name, "DE", "1'b1"))
            else:
                sys.exit(f"cones.py: {name} is {frozen.instances[name][0]} in the frozen netlist "
                         f"and {patched.instances[name][0]} in the patched one")
            continue
        if set(before) != set(after):
            sys.exit(f"cones.py: {name} has other pins in the patched netlist")
        for pin, net in sorted(after.items()):
            same = frozen.net_hash(before[pin]) == patched.net_hash(net)
            if pin in clock_pins:
                if not same:
                    sys.exit(f"cones.py: the clock of {name} changed, which a functional patch can't copy")
                continue
            # A pin whose cone has the same structure in both netlists (buffers aside) keeps its 1.0
            # logic and wiring, such as the data pin of a flop whose enable alone changed.
            if same:
                kept_pins.append((name, pin))
                continue
            changed_pins.append((name, pin, net))
    unmatched = [pattern for pattern in patterns if not matched[pattern]]
    if unmatched:
        sys.exit("cones.py: changed registers that match no register: " + " ".join(unmatched))

    # Cone gates
    roots = [net for _, _, net in changed_pins]
    for _, data, enable in enable_muxes:
        roots += [data, enable]
    for name in new_registers:
        roots.extend(net for pin, net in patched.register_inputs(name).items() if pin not in clock_pins)
    gates = patched.cone(roots)

    def reference(net):
        leaf = patched.leaf(net)
        if leaf is None:
            return f"new {tcl_word(net)}"
        kind = leaf[0]
        if kind == "const":
            return f"const {leaf[1]}"
        if kind == "port":
            return f"port {tcl_word(leaf[1])}"
        if kind in ("reg", "macro"):
            return f"{kind} {tcl_word(leaf[1])} {leaf[2]}"
        sys.exit(f"cones.py: {net} has no driver in the patched netlist")

    lines = ["# generated by eco/cones.py from the frozen and the patched netlists, do not edit", ""]
    lines.append("set ::patch(new_registers) {")
    for name in new_registers:
        master, pins = patched.instances[name]
        words = " ".join(f"{pin} {{{reference(net)}}}" for pin, net in sorted(pins.items())
                         if direction(directions, master, pin) == "input" and pin not in clock_pins)
        clocks = " ".join(f"{pin} {{{reference(net)}}}" for pin, net in sorted(pins.items()) if pin in clock_pins)
        outputs = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items())
                           if direction(directions, master, pin) == "output")
        lines.append(f"    {{{tcl_word(name)} {master} {{{words}}} {{{clocks}}} {{{outputs}}}}}")
    lines.append("}")
    lines.append("set ::patch(changed_pins) {")
    for name, pin, net in changed_pins:
        lines.append(f"    {{{tcl_word(name)} {pin} {{{reference(net)}}}}}")
    lines.append("}")
    lines.append("set ::patch(enable_muxes) {")
    for name, data, enable in enable_muxes:
        lines.append(f"    {{{tcl_word(name)} {{{reference(data)}}} {{{reference(enable)}}}}}")
    lines.append("}")
    lines.append("set ::patch(gates) {")
    for name in gates:
        master, pins = patched.instances[name]
        inputs = " ".join(f"{pin} {{{reference(net)}}}" for pin, net in sorted(pins.items())
                          if direction(directions, master, pin) == "input")
        outputs = " ".join(f"{pin} {tcl_word(net)}" for pin, net in sorted(pins.items())
                           if direction(directions, master, pin) == "output")
        lines.append(f"    {{{tcl_word(name)} {master} {{{inputs}}} {{{outputs}}}}}")
    lines.append("}")
    open(options.tcl, "w").write("\n".join(lines) + "\n")

    masters = defaultdict(int)
    for name in gates:
        masters[patched.instances[name][0].replace("sky130_fd_sc_hd__", "")] += 1
    report = [
        f"registers: {sum(frozen.is_register(n) for n in frozen.instances)} frozen, "
        f"{sum(patched.is_register(n) for n in patched.instances)} patched",
        f"new registers: {len(new_registers)}",
        f"changed register pins: {len(changed_pins)} on {len({name for name, _, _ in changed_pins})} registers",
        f"pins of listed registers kept, their cones unchanged: {len(kept_pins)}",
        f"enable moved into the flop: {len(enable_muxes)} registers",
        f"cone gates: {len(gates)}",
        "gate masters: " + ", ".join(f"{master} {count}" for master, count in sorted(masters.items())),
        "",
    ]
    report += [f"new {name}" for name in new_registers]
    report += [f"changed {name} {pin}" for name, pin, _ in changed_pins]
    report += [f"enable {name}" for name, _, _ in enable_muxes]
    report += [f"kept {name} {pin}" for name, pin in kept_pins]
    open(options.report, "w").write("\n".join(report) + "\n")
    print("\n".join(report[:5]))


if __name__ == "__main__":
    main()
