#!/usr/bin/env python3
"""Metal-only patch from the routed 1.1 netlist and the resynthesized 1.2 netlist.

For each listed register pin we compute, as truth tables over the registers, ports and macro pins
that feed it, where the 1.2 function differs from the 1.1 one. The new pin function is then a mux
that takes a constant or an existing signal where a select term holds, and the old net elsewhere.
The select term is built from nets that the 1.1 block already has, with as few spare gates as the
search finds. Every gate is a spare cell of the 1.1 clusters, and every net is held to what its
driver can carry within the slew limit, with spare buffers where it can't.
"""

import argparse
import fnmatch
import itertools
import math
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))
import cones  # noqa: E402

MAX_VARIABLES = 24
REPEAT_LENGTH = 300.0
# Drive budgets: a share of the load that takes a driver to the 1.0 ns slew limit at ss from an
# input slew of 0.5 ns, and the routed wire's capacitance per um of distance with its detours.
SLEW_LIMIT = 1.0
INPUT_SLEW = 0.5
BUDGET = 0.95
WIRE_FF_PER_UM = 0.206
DETOUR = 1.2
MIN_HEADROOM = 8.0
OVER_BUDGET = 1e9
MUX_CHOICES = 4
PAIR_PENALTY = 40000.0
TAP_WEIGHT = 4
SPARE_RE = re.compile(r"^spare_(\d+)_(\w+?)_(\d+)$")
TIE_RE = re.compile(r"^spare_(\d+)_tie$")


def fail(message):
    sys.exit(f"difference.py: {message}")


# Liberty functions
def read_functions(paths):
    """{cell: {output pin: function string}} of the combinational cells."""
    functions = defaultdict(dict)
    for path in paths:
        cell = None
        pin = None
        for line in open(path):
            stripped = line.strip()
            match = re.match(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', stripped)
            if match:
                cell = match.group(1)
                pin = None
                continue
            match = re.match(r'pin\s*\(\s*"?([\w\[\]$]+)"?\s*\)', stripped)
            if match and cell:
                pin = match.group(1)
                continue
            match = re.match(r'function\s*:\s*"([^"]*)"', stripped)
            if match and cell and pin:
                functions[cell][pin] = match.group(1)
    return functions


TOKEN_RE = re.compile(r"\s*(?:([A-Za-z_][\w\[\]]*)|([!'&*|+^()])|([01]))")


def compile_function(text):
    """A Liberty function as a Python function of ({pin: table}, mask)."""
    tokens = []
    position = 0
    text = text.strip()
    while position < len(text):
        match = TOKEN_RE.match(text, position)
        if not match or match.end() == position:
            fail(f"can't read the function '{text}'")
        tokens.append(match.group(1) or match.group(2) or match.group(3))
        position = match.end()
        while position < len(text) and text[position] == " ":
            position += 1

    index = 0

    def peek():
        return tokens[index] if index < len(tokens) else None

    def take():
        nonlocal index
        index += 1
        return tokens[index - 1]

    def parse_or():
        node = parse_xor()
        while peek() in ("|", "+"):
            take()
            node = ("or", node, parse_xor())
        return node

    def parse_xor():
        node = parse_and()
        while peek() == "^":
            take()
            node = ("xor", node, parse_and())
        return node

    def parse_and():
        node = parse_unary()
        while peek() is not None and (peek() in ("&", "*", "!", "(") or re.match(r"[A-Za-z_01]", peek())):
            if peek() in ("&", "*"):
                take()
            node = ("and", node, parse_unary())
        return node

    def parse_unary():
        if peek() == "!":
            take()
            return ("not", parse_unary())
        if peek() == "(":
            take()
            node = parse_or()
            if take() != ")":
                fail(f"unbalanced function '{text}'")
        else:
            token = take()
            node = ("const", int(token)) if token in ("0", "1") else ("pin", token)
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    tree = parse_or()
    if index != len(tokens):
        fail(f"can't read the function '{text}'")

    def evaluate(node, values, mask):
        kind = node[0]
        if kind == "pin":
            return values[node[1]]
        if kind == "const":
            return mask if node[1] else 0
        if kind == "not":
            return mask ^ evaluate(node[1], values, mask)
        left = evaluate(node[1], values, mask)
        right = evaluate(node[2], values, mask)
        if kind == "and":
            return left & right
        if kind == "or":
            return left | right
        return left ^ right

    return lambda values, mask: evaluate(tree, values, mask)


class Logic:
    """Truth tables of a netlist's nets over a chosen set of leaves."""

    def __init__(self, netlist, functions):
        self.netlist = netlist
        self.functions = functions
        self.compiled = {}
        self.leaf_sets = {}

    def leaf_key(self, net):
        leaf = self.netlist.leaf(net)
        if leaf is None:
            return None
        if leaf[0] == "const":
            return ("const", leaf[1])
        if leaf[0] == "undriven":
            fail(f"{net} has no driver")
        return leaf

    def leaves(self, net):
        """The set of leaves in the cone of a net, constants aside."""
        if net in self.leaf_sets:
            return self.leaf_sets[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.leaf_sets:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                self.leaf_sets[current] = frozenset() if key[0] == "const" else frozenset([key])
                stack.pop()
                continue
            inputs = self.gate_inputs(current)
            missing = [value for value in inputs.values() if value not in self.leaf_sets]
            if missing:
                stack.extend(missing)
                continue
            self.leaf_sets[current] = frozenset().union(*(self.leaf_sets[value] for value in inputs.values()))
            stack.pop()
        return self.leaf_sets[net]

    def gate_inputs(self, net):
        instance, _ = self.netlist.driver[net]
        master, pins = self.netlist.instances[instance]
        return {pin: value for pin, value in pins.items()
                if cones.direction(self.netlist.directions, master, pin) == "input"}

    def table(self, net, variables):
        """Truth table of a net over variables, a list of leaf keys."""
        mask = (1 << (1 << len(variables))) - 1
        base = {}
        for position, key in enumerate(variables):
            base[key] = variable_table(position, len(variables))
        tables = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in tables:
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                if key[0] == "const":
                    tables[current] = mask if key[1] == "1" else 0
                elif key in base:
                    tables[current] = base[key]
                else:
                    fail(f"{current} is outside the variables")
                stack.pop()
                continue
            inputs = self.gate_inputs(current)
            missing = [value for value in inputs.values() if value not in tables]
            if missing:
                stack.extend(missing)
                continue
            instance, out_pin = self.netlist.driver[current]
            master = self.netlist.instances[instance][0]
            function = self.compiled.get((master, out_pin))
            if function is None:
                text = self.functions.get(master, {}).get(out_pin)
                if text is None:
                    fail(f"no function for {master} {out_pin} ({instance})")
                function = compile_function(text)
                self.compiled[(master, out_pin)] = function
            tables[current] = function({pin: tables[value] for pin, value in inputs.items()}, mask)
            stack.pop()
        return tables[net]


class LayoutNetlist(cones.Netlist):
    """A routed netlist, without the fill, tap and decap cells that have no Liberty view."""

    def __init__(self, path, directions, sequential):
        instances, ports = cones.read_netlist(path)
        physical = {name for name, (master, _) in instances.items()
                    if master not in directions and re.search(r"__(decap|fill|tapvpwrvgnd)_", master)}
        original = cones.read_netlist
        cones.read_netlist = lambda _: ({name: value for name, value in instances.items()
                                         if name not in physical}, ports)
        try:
            super().__init__(path, directions, sequential)
        finally:
            cones.read_netlist = original


def variable_table(position, count):
    """Truth table of variable number position among count variables."""
    size = 1 << count
    block = 1 << position
    pattern = ((1 << block) - 1) << block
    period = 2 * block
    while period < size:
        pattern |= pattern << period
        period *= 2
    return pattern


def cofactors(table, position, count):
    block = 1 << position
    high = variable_table(position, count)
    low = high >> block
    return (table & low), (table & high) >> block


def leaf_text(key):
    if key[0] == "port":
        return key[1]
    return f"{key[1]}/{key[2]}"


def read_spef_caps(path):
    """{net: total capacitance in pF} of a SPEF file."""
    names = {}
    caps = {}
    for line in open(path):
        if line.startswith("*D_NET"):
            _, name, value = line.split()[:3]
            caps[names.get(name, name).replace("\\", "")] = float(value)
        elif line.startswith("*") and not caps:
            words = line.split()
            if len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1]
    if not caps:
        fail(f"no nets in {path}")
    return caps


def read_electrical(paths):
    """Input pin capacitances in fF, and the load in fF that takes each cell's output to the slew limit."""
    pin_caps = defaultdict(dict)
    max_loads = {}
    for path in paths:
        text = open(path).read()
        starts = [match.start() for match in re.finditer(r'\n\s*cell\s*\(\s*"?[\w$]+"?\s*\)', text)] + [len(text)]
        for begin, end in zip(starts, starts[1:]):
            body = text[begin:end]
            cell = re.search(r'cell\s*\(\s*"?([\w$]+)"?\s*\)', body).group(1)
            for pin, pin_body in re.findall(r'pin\s*\(\s*"?([\w\[\]]+)"?\s*\)\s*\{(.*?)\n\s{8}\}', body, re.S):
                match = re.search(r'capacitance\s*:\s*([\d.eE+-]+)', pin_body)
                if match and re.search(r'direction\s*:\s*"?input', pin_body):
                    pin_caps[cell][pin] = float(match.group(1)) * 1000.0
            loads = []
            for kind in ("rise_transition", "fall_transition"):
                for match in re.finditer(kind + r'\s*\("[^"]*"\)\s*\{\s*index_1\s*\("([^"]*)"\);\s*index_2\s*'
                                         r'\("([^"]*)"\);\s*values\s*\((.*?)\);', body, re.S):
                    slews = [float(x) for x in match.group(1).split(",")]
                    capacitances = [float(x) for x in match.group(2).split(",")]
                    rows = [[float(x) for x in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(3))]
                    row = rows[min(range(len(slews)), key=lambda index: abs(slews[index] - INPUT_SLEW))]
                    load = capacitances[-1]
                    for index in range(len(capacitances) - 1):
                        if row[index] <= SLEW_LIMIT <= row[index + 1]:
                            load = capacitances[index] + (SLEW_LIMIT - row[index]) * \
                                (capacitances[index + 1] - capacitances[index]) / (row[index + 1] - row[index])
                            break
                    if row[0] > SLEW_LIMIT:
                        load = 0.0
                    loads.append(load * 1000.0)
            if loads:
                max_loads[cell] = min(loads)
    return pin_caps, max_loads


# DEF components
def read_places(path):
    """{instance: (x, y)} of the placed instances of a DEF, in DEF units."""
    places = {}
    inside = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
    for line in open(path):
        if line.startswith("COMPONENTS"):
            inside = True
            continue
        if line.startswith("END COMPONENTS"):
            break
        if inside:
            match = pattern.match(line)
            if match:
                name = match.group(1).replace("\\", "")
                places[name] = (int(match.group(3)), int(match.group(4)))
    if not places:
        fail(f"no placed components in {path}")
    return places


def pair_renamed(base, patched, base_logic, patched_logic, clock_pins):
    """{patched register: base register} for registers that synthesis named differently.

    A register of the patched netlist that the base lacks is paired with the one base register,
    among those that the patched netlist lacks, whose inputs compute the same functions.
    """
    base_only = [name for name in base.instances if base.is_register(name) and name not in patched.instances
                 and not base.is_macro(name)]
    patched_only = [name for name in patched.instances if patched.is_register(name)
                    and name not in base.instances and not patched.is_macro(name)]
    pairs = {}
    for name in patched_only:
        inputs = {pin: net for pin, net in patched.register_inputs(name).items() if pin not in clock_pins}
        matches = []
        for candidate in base_only:
            candidate_inputs = base.register_inputs(candidate)
            if any(pin not in candidate_inputs for pin in inputs):
                continue
            same = True
            for pin, net in inputs.items():
                base_net = candidate_inputs[pin]
                variables = sorted(base_logic.leaves(base_net) | patched_logic.leaves(net))
                if len(variables) > MAX_VARIABLES or \
                        base_logic.table(base_net, variables) != patched_logic.table(net, variables):
                    same = False
                    break
            if same:
                matches.append(candidate)
        if len(matches) == 1:
            pairs[name] = matches[0]
    return pairs


class RenamedLogic(Logic):
    """The patched netlist's truth tables, with its renamed registers under their base names."""

    def __init__(self, netlist, functions, pairs):
        super().__init__(netlist, functions)
        self.pairs = pairs

    def leaf_key(self, net):
        key = super().leaf_key(net)
        if key is not None and key[0] == "reg" and key[1] in self.pairs:
            return ("reg", self.pairs[key[1]], key[2])
        return key


def cube_literals(table, count):
    """{position: value} of a truth table that is one product of literals, else None."""
    mask = (1 << (1 << count)) - 1
    if table == 0:
        return None
    literals = {}
    for position in range(count):
        low, high = cofactors(table, position, count)
        if low == high:
            continue
        if low == 0:
            literals[position] = 1
        elif high == 0:
            literals[position] = 0
        else:
            return None
    product = mask
    for position, value in literals.items():
        variable = variable_table(position, count)
        product &= variable if value else mask ^ variable
    return literals if product == table else None


def best_tree(pieces):
    """Fewest gates that AND the pieces, as (gates, polarity, node).

    A piece is (polarity, node): polarity 1 where the node's net is the product itself, 0 where it
    is its complement. Two positive pieces take a NAND and two negative ones a NOR, and a mixed pair
    first inverts one of them. The result may have either polarity, since the mux's data inputs can
    be swapped.
    """
    memo = {}

    def search(items):
        if len(items) == 1:
            return (0, items[0][0], items[0][1])
        key = tuple(sorted(map(repr, items)))
        if key in memo:
            return memo[key]
        best = None
        for first, second in itertools.combinations(range(len(items)), 2):
            rest = [item for index, item in enumerate(items) if index not in (first, second)]
            (polarity_a, node_a), (polarity_b, node_b) = items[first], items[second]
            options = []
            if polarity_a == polarity_b:
                kind = "nand" if polarity_a else "nor"
                options.append((1, (1 - polarity_a, (kind, node_a, node_b))))
            else:
                options.append((2, (polarity_b, ("nand" if polarity_b else "nor", ("inv", node_a), node_b))))
                options.append((2, (polarity_a, ("nand" if polarity_a else "nor", node_a, ("inv", node_b)))))
            for cost, merged in options:
                gates, polarity, node = search(rest + [merged])
                if best is None or cost + gates < best[0]:
                    best = (cost + gates, polarity, node)
        memo[key] = best
        return best

    return search(list(pieces))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True, help="netlist of the routed 1.1 block")
    parser.add_argument("--base-def", required=True, help="DEF of the routed 1.1 block")
    parser.add_argument("--spef", required=True, help="extraction of the routed 1.1 block at ss")
    parser.add_argument("--patched", required=True, help="netlist of the patched RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--changed", required=True, help="registers whose next state the patch changes")
    parser.add_argument("--clock-pins", default="CLK,GATE_N,GATE")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--nets", required=True, help="list of the nets whose connections change")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    directions, sequential = cones.read_liberty(options.liberty)
    functions = read_functions(options.liberty)
    base = LayoutNetlist(options.base, directions, sequential)
    patched = cones.Netlist(options.patched, directions, sequential)
    base_logic = Logic(base, functions)
    clock_pins = set(options.clock_pins.split(","))
    pairs = pair_renamed(base, patched, base_logic, Logic(patched, functions), clock_pins)
    patched_logic = RenamedLogic(patched, functions, pairs)
    report = [f"renamed register {name} is {other} of the 1.1 block" for name, other in sorted(pairs.items())]

    patterns = [line.split("#")[0].strip() for line in open(options.changed)]
    patterns = [pattern for pattern in patterns if pattern]

    # Where the functions differ
    changes = []
    for pattern in patterns:
        names = sorted(name for name in patched.instances
                       if patched.is_register(name) and fnmatch.fnmatchcase(name, pattern))
        if not names:
            fail(f"no register matches {pattern}")
        for name in names:
            if name not in base.instances:
                fail(f"{name} is new, which a metal-only patch can't add")
            patched_inputs = patched.register_inputs(name)
            base_inputs = base.register_inputs(name)
            if "D" not in patched_inputs or "D" not in base_inputs:
                fail(f"{name} has no D pin")
            if ("DE" in patched_inputs) != ("DE" in base_inputs):
                fail(f"{name} has an enable pin in one netlist only")
            variables = sorted(base_logic.leaves(base_inputs["D"]) | patched_logic.leaves(patched_inputs["D"]))
            if len(variables) > MAX_VARIABLES:
                fail(f"{name} D depends on {len(variables)} signals, more than {MAX_VARIABLES}")
            before = base_logic.table(base_inputs["D"], variables)
            after = patched_logic.table(patched_inputs["D"], variables)
            care = (1 << (1 << len(variables))) - 1
            # A flop with an enable keeps its value where the enable is low, so D matters only where
            # the enable can be high for some value of the signals that D does not read. The enable
            # itself must not change.
            if "DE" in patched_inputs:
                enable_variables = sorted(base_logic.leaves(base_inputs["DE"]) | patched_logic.leaves(patched_inputs["DE"]))
                enable = base_logic.table(base_inputs["DE"], enable_variables)
                if enable != patched_logic.table(patched_inputs["DE"], enable_variables):
                    fail(f"the enable of {name} changes, which this stage does not patch")
                for position, key in enumerate(enable_variables):
                    if key not in variables:
                        low, high = cofactors(enable, position, len(enable_variables))
                        merged = low | high
                        enable = merged | (merged << (1 << position))
                care = 0
                for minterm in range(1 << len(enable_variables)):
                    if any((minterm >> position) & 1 for position, key in enumerate(enable_variables)
                           if key not in variables):
                        continue
                    if not (enable >> minterm) & 1:
                        continue
                    term = (1 << (1 << len(variables))) - 1
                    for position, key in enumerate(enable_variables):
                        if key in variables:
                            table = variable_table(variables.index(key), len(variables))
                            term &= table if (minterm >> position) & 1 else ~table
                    care |= term
                care &= (1 << (1 << len(variables))) - 1
            if (before ^ after) & care == 0:
                report.append(f"unchanged {name}")
                continue
            changes.append((name, "D", base_inputs["D"], variables, before, after, care))
    if not changes:
        fail("no listed register pin changes its function")

    # Select term and new value of each change
    uses = defaultdict(int)
    for _, _, _, variables, before, after, care in changes:
        difference = (before ^ after) & care
        for position, key in enumerate(variables):
            low, high = cofactors(difference, position, len(variables))
            if low != high:
                uses[key] += 1
    plans = []
    for name, pin, base_net, variables, before, after, care in changes:
        count = len(variables)
        mask = (1 << (1 << count)) - 1
        difference = (before ^ after) & care

        def value_for(select):
            """A constant or a single signal equal to the new function wherever select holds."""
            if (mask ^ after) & select & care == 0:
                return ("const", "1")
            if after & select & care == 0:
                return ("const", "0")
            for position in range(count):
                if (after ^ variable_table(position, count)) & select & care == 0:
                    return ("leaf", variables[position])
            return None

        # The select term is widened, one signal at a time, while the new function on it is a constant
        # or the dropped signal itself, and the old one holds outside it. The enable's low side and
        # unused state codes drop out that way, and STATUS bit 2 selects on the address alone and
        # takes the busy register as its value. Signals that few changes read are dropped first.
        select = difference
        value = value_for(select)
        if value is None:
            fail(f"{name} {pin}: the new function is no constant or single signal where it changed")
        for position in sorted(range(count), key=lambda position: (uses[variables[position]], position)):
            low, high = cofactors(select, position, count)
            if low == high:
                continue
            merged = low | high
            block = 1 << position
            widened = (merged & (variable_table(position, count) >> block)) | (merged << block)
            widened &= mask
            candidate = value_for(widened)
            if candidate is None:
                continue
            if candidate[0] == "const" or candidate == ("leaf", variables[position]):
                select, value = widened, candidate
        literals = cube_literals(select, count)
        if literals is None:
            fail(f"{name} {pin}: the select term is not a product of signals, which this stage can't map")
        cube = tuple(sorted((variables[position], bit) for position, bit in literals.items()))
        plans.append({"register": name, "pin": pin, "old_net": base_net, "cube": cube, "value": value})
        value_text = value[1] if value[0] == "const" else leaf_text(value[1])
        report.append(f"changed {name} {pin}: differs on {bin(difference).count('1')} of {1 << count} "
                      f"input values, new value {value_text} where "
                      + " & ".join(("" if bit else "!") + leaf_text(key) for key, bit in cube))

    # Electrical budgets
    # A net may carry what its driver takes to the slew limit at ss, less a margin for the routed
    # wire's detours, estimated from the 1.1 extraction for 1.1 nets and from distance for new ones.
    places = read_places(options.base_def)
    net_caps = read_spef_caps(options.spef)
    pin_caps, max_loads = read_electrical(options.liberty)
    net_pins = defaultdict(list)
    for instance, (master, pins) in base.instances.items():
        for pin, net in pins.items():
            net_pins[net].append((instance, master, pin, cones.direction(directions, master, pin)))

    def pin_cap(master, pin):
        return pin_caps.get(master, {}).get(pin, 0.0)

    def budget(master):
        if master not in max_loads:
            fail(f"no output transition table for {master}")
        return BUDGET * max_loads[master]

    def wire(distance):
        return distance / 1000.0 * WIRE_FF_PER_UM * DETOUR

    def manhattan(a, b):
        return abs(a[0] - b[0]) + abs(a[1] - b[1])

    tap_state = {}

    def tap(net):
        """Budget, load and pin points of a 1.1 net."""
        if net not in tap_state:
            driver = base.driver.get(net)
            if driver is None:
                fail(f"{net} has no driver in the 1.1 block")
            master = base.instances[driver[0]][0]
            load = net_caps.get(net, None)
            if load is None:
                fail(f"{net} has no extracted capacitance in {options.spef}")
            load *= 1000.0
            points = []
            for instance, other_master, pin, direction in net_pins[net]:
                if instance in places:
                    points.append(places[instance])
                if direction == "input":
                    load += pin_cap(other_master, pin)
            tap_state[net] = {"budget": budget(master), "load": load, "points": points, "master": master}
        return tap_state[net]

    def tap_cost(net, point, master, pin):
        state = tap(net)
        return pin_cap(master, pin) + wire(min(manhattan(point, other) for other in state["points"]))

    def net_place(net):
        driver = base.driver.get(net)
        if driver is None:
            return centre
        return places.get(driver[0], centre)

    def leaf_net(key):
        if key[0] == "port":
            return key[1]
        return base.instances[key[1]][1][key[2]]

    registers_at = [places[plan["register"]] for plan in plans]
    centre = (sum(x for x, _ in registers_at) / len(registers_at), sum(y for _, y in registers_at) / len(registers_at))

    # Nets of the 1.1 block that compute parts of the select terms
    # Only nets whose driver can take another load nearby are used.
    select_signals = sorted({key for plan in plans for key, _ in plan["cube"]})
    count = len(select_signals)
    signal_set = set(select_signals)
    mask = (1 << (1 << count)) - 1
    pieces_found = {}
    for net in base.driver:
        leaves = base_logic.leaves(net)
        if not leaves or not leaves <= signal_set:
            continue
        state = tap(net)
        headroom = state["budget"] - state["load"]
        if headroom < MIN_HEADROOM:
            continue
        table = base_logic.table(net, select_signals)
        for polarity, product in ((1, table), (0, mask ^ table)):
            literals = cube_literals(product, count)
            if literals is None:
                continue
            key = (frozenset((select_signals[position], bit) for position, bit in literals.items()), polarity)
            if key not in pieces_found or headroom > pieces_found[key][0]:
                pieces_found[key] = (headroom, net)
    for key in select_signals:
        net = leaf_net(key)
        for bit in (0, 1):
            pieces_found.setdefault((frozenset([(key, bit)]), bit), (tap(net)["budget"] - tap(net)["load"], net))
    piece_info = {net: (polarity, literals) for (literals, polarity), (_, net) in pieces_found.items()}
    for (literals, polarity), (headroom, net) in sorted(pieces_found.items(), key=lambda item: item[1][1]):
        if len(literals) > 1:
            report.append(f"piece {net} ({'' if polarity else 'not '}" + " & ".join(
                ("" if bit else "!") + leaf_text(key).split("$")[0] for key, bit in sorted(literals))
                + f"), {headroom:.0f} fF to spare")

    # Gate networks of the select terms
    # The smaller terms are built first, and their inner nodes serve the larger ones.
    node_info = {}

    def info(node):
        if node in node_info:
            return node_info[node]
        if node[0] == "net":
            result = piece_info[node[1]]
        elif node[0] == "inv":
            polarity, literals = info(node[1])
            result = (1 - polarity, literals)
        else:
            literals = info(node[1])[1] | info(node[2])[1]
            result = (0 if node[0] == "nand" else 1, literals)
        node_info[node] = result
        return result

    def walk(node):
        info(node)
        if node[0] != "net":
            for child in node[1:]:
                walk(child)

    built = {}
    for plan in sorted(plans, key=lambda plan: (len(plan["cube"]), plan["register"])):
        cube = frozenset(plan["cube"])
        if cube in built:
            plan["select"] = built[cube]
            continue
        usable = [(literals, polarity, ("net", net)) for (literals, polarity), (_, net) in pieces_found.items()
                  if literals <= cube]
        usable += [(literals, polarity, node) for node, (polarity, literals) in node_info.items()
                   if node[0] != "net" and literals <= cube]
        best = None
        for size in range(1, len(cube) + 1):
            for chosen in itertools.combinations(usable, size):
                if frozenset().union(*(literals for literals, _, _ in chosen)) != cube:
                    continue
                result = best_tree([(polarity, node) for _, polarity, node in chosen])
                if best is None or result[0] < best[0]:
                    best = result
            if best is not None and best[0] <= size - 1:
                break
        if best is None:
            fail("no cover of the select term " + " & ".join(leaf_text(key) for key, _ in sorted(cube)))
        walk(best[2])
        built[cube] = (best[1], best[2])
        plan["select"] = built[cube]

    # Gates, with net names
    gates = []
    node_nets = {}

    def realize(node):
        if node[0] == "net":
            return node[1]
        if node in node_nets:
            return node_nets[node]
        inputs = [realize(child) for child in node[1:]]
        output = f"eco12_net{len(gates)}"
        gates.append({"kind": node[0], "inputs": inputs, "output": output})
        node_nets[node] = output
        return output

    for plan in plans:
        polarity, node = plan["select"]
        select_net = realize(node)
        value = plan["value"]
        value_net = ("tie", value[1]) if value[0] == "const" else leaf_net(value[1])
        data = [plan["old_net"], value_net] if polarity else [value_net, plan["old_net"]]
        output = f"eco12_net{len(gates)}"
        gates.append({"kind": "mux", "inputs": [data[0], data[1], select_net], "output": output,
                      "register": plan["register"], "pin": "D"})
        plan["new_net"] = output

    # Spare cells
    spares = defaultdict(list)
    tie_of = {}
    for name, point in places.items():
        match = TIE_RE.match(name)
        if match:
            tie_of[int(match.group(1))] = name
            continue
        match = SPARE_RE.match(name)
        if match:
            spares[match.group(2)].append((name, int(match.group(1)), point))
    if not tie_of:
        fail(f"no spare clusters in {options.base_def}")
    # An AOI or OAI stands in for a NOR or NAND with both inputs of its first stage on one net. A tie
    # on the third input was seen to leave the router two spacing faults among the cell's pins.
    choices = {
        "mux": [("mux2_2", {"A0": 0, "A1": 1, "S": 2, "X": "out"})],
        "nand": [("nand2_2", {"A": 0, "B": 1, "Y": "out"}), ("o21ai_2", {"A1": 0, "A2": 0, "B1": 1, "Y": "out"})],
        "nor": [("nor2_2", {"A": 0, "B": 1, "Y": "out"}), ("a21oi_2", {"A1": 0, "A2": 0, "B1": 1, "Y": "out"})],
        "inv": [("inv_2", {"A": 0, "Y": "out"})],
        "buf": [("buf_4", {"A": 0, "X": "out"})],
    }
    master_of = {kind: f"sky130_fd_sc_hd__{kind}" for kind in
                 ("mux2_2", "nand2_2", "o21ai_2", "nor2_2", "a21oi_2", "inv_2", "buf_4")}

    def producer(net):
        return next((gate for gate in gates if gate["output"] == net), None)

    def consumers(net):
        return [(gate, index) for gate in gates for index, value in enumerate(gate["inputs"]) if value == net]

    def input_pins(kind, pins, index):
        return [pin for pin, role in pins.items() if role == index]

    def assign(location):
        """Each gate on the nearest free spare of its kind within the budgets of the 1.1 nets it reads."""
        used = set()
        assignment = {}
        added = defaultdict(float)

        def option(gate, kind, pins, name, cluster, point):
            cost = math.dist(point, location[id(gate)])
            extra = defaultdict(float)
            for index, net in enumerate(gate["inputs"]):
                if isinstance(net, str) and producer(net) is None:
                    for pin in input_pins(kind, pins, index):
                        extra[net] += tap_cost(net, point, master_of[kind], pin)
            return cost, extra

        # The muxes, one a cluster, are placed together: each of them tries the spares nearest its
        # register, and the set with the least distance within the tapped nets' budgets wins.
        muxes = [gate for gate in gates if gate["kind"] == "mux"]
        kind, pins = choices["mux"][0]
        candidates = []
        for gate in muxes:
            anchors = [location[id(gate)]] + [net_place(net) for net in gate["inputs"]
                                              if isinstance(net, str) and producer(net) is None]
            near = []
            for anchor in anchors:
                for spare in sorted(spares[kind], key=lambda spare: math.dist(spare[2], anchor))[:MUX_CHOICES]:
                    if spare not in near:
                        near.append(spare)
            candidates.append([(spare,) + option(gate, kind, pins, *spare) for spare in near])
        best_set = None
        for combination in itertools.product(*candidates):
            names = [spare[0] for spare, _, _ in combination]
            if len(set(names)) < len(names):
                continue
            total = sum(cost for _, cost, _ in combination)
            load = defaultdict(float)
            for _, _, extra in combination:
                for net, value in extra.items():
                    load[net] += value
            total += sum(OVER_BUDGET for net, value in load.items() if tap(net)["load"] + value > tap(net)["budget"])
            if best_set is None or total < best_set[0]:
                best_set = (total, combination)
        for gate, (spare, _, extra) in zip(muxes, best_set[1]):
            used.add(spare[0])
            for net, value in extra.items():
                added[net] += value
            assignment[id(gate)] = (spare[0], spare[1], kind, pins)

        order = [gate for gate in gates if gate["kind"] != "mux"]
        for gate in order:
            best = None
            for kind, pins in choices[gate["kind"]]:
                for name, cluster, point in spares[kind]:
                    if name in used:
                        continue
                    cost, extra = option(gate, kind, pins, name, cluster, point)
                    for net, value in extra.items():
                        state = tap(net)
                        if state["load"] + added[net] + value > state["budget"]:
                            cost += OVER_BUDGET
                    if best is None or cost < best[0]:
                        best = (cost, name, cluster, kind, pins, extra)
            if best is None:
                fail(f"no spare cell left for a {gate['kind']}")
            used.add(best[1])
            for net, value in best[5].items():
                added[net] += value
            assignment[id(gate)] = best[1:5]
        return assignment, used

    location = {id(gate): centre for gate in gates}
    for _ in range(6):
        for gate in gates:
            if gate["kind"] == "mux":
                # A mux sits between its register and its select, nearer the select, whose driver is a
                # small gate, while a buffer can take its output to the register.
                source = producer(gate["inputs"][2])
                select_at = location[id(source)] if source else net_place(gate["inputs"][2])
                register_at = places[gate["register"]]
                location[id(gate)] = ((2 * select_at[0] + register_at[0]) / 3, (2 * select_at[1] + register_at[1]) / 3)
                continue
            points = []
            for net in gate["inputs"]:
                if not isinstance(net, str):
                    continue
                source = producer(net)
                points += [location[id(source)]] if source else [net_place(net)] * TAP_WEIGHT
            points += [location[id(load)] for load, _ in consumers(gate["output"])]
            location[id(gate)] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        assignment, used = assign(location)
        for gate in gates:
            location[id(gate)] = places[assignment[id(gate)][0]]

    # Loads of the new nets, and repeaters where a spare cell can't drive them
    def load_points(net):
        points = []
        for gate, index in consumers(net):
            name, _, kind, pins = assignment[id(gate)]
            for pin in input_pins(kind, pins, index):
                points.append((places[name], master_of[kind], pin))
        for gate in gates:
            if gate.get("register") and gate["output"] == net:
                master = base.instances[gate["register"]][0]
                points.append((places[gate["register"]], master, gate["pin"]))
        return points

    def new_load(net):
        driver = producer(net)
        start = places[assignment[id(driver)][0]]
        points = load_points(net)
        xs = [start[0]] + [point[0] for point, _, _ in points]
        ys = [start[1]] + [point[1] for point, _, _ in points]
        return wire(max(xs) - min(xs) + max(ys) - min(ys)) + sum(pin_cap(master, pin) for _, master, pin in points)

    def add_repeater(net, near, loads, buffers_only=False):
        """A spare buffer, or two spare inverters of one cluster, nearest to near, that takes over the
        given loads of net."""
        free = [(math.dist(point, near), "buf", [name], cluster) for name, cluster, point in spares["buf_4"]
                if name not in used]
        inverters = defaultdict(list)
        for name, cluster, point in spares["inv_2"]:
            if name not in used:
                inverters[cluster].append((name, point))
        for cluster, pair in inverters.items():
            if len(pair) >= 2 and not buffers_only:
                distance = math.dist(pair[0][1], near)
                # A pair drives less than a buffer, so it serves only where it is much closer.
                free.append((distance + PAIR_PENALTY, "pair", [pair[0][0], pair[1][0]], cluster))
        if not free:
            open(options.report, "w").write("\n".join(report) + "\n")
            fail(f"no spare buffer left to repeat {net}")
        _, kind, names, cluster = min(free)
        used.update(names)
        inner = f"eco12_net{len(gates)}"
        if kind == "buf":
            repeater = {"kind": "buf", "inputs": [net], "output": inner}
            gates.append(repeater)
            assignment[id(repeater)] = (names[0], cluster, "buf_4", choices["buf"][0][1])
        else:
            middle = f"eco12_net{len(gates)}_inverted"
            first = {"kind": "inv", "inputs": [net], "output": middle}
            repeater = {"kind": "inv", "inputs": [middle], "output": inner}
            gates.extend([first, repeater])
            assignment[id(first)] = (names[0], cluster, "inv_2", choices["inv"][0][1])
            assignment[id(repeater)] = (names[1], cluster, "inv_2", choices["inv"][0][1])
        for gate, index in loads:
            gate["inputs"][index] = inner
        return repeater

    # First a buffer beside each small driver that can't carry its net, then, where a buffer still
    # can't, a second buffer among the far loads. Two inverters of one cluster serve as a buffer where
    # no spare buffer is that close.
    def over(gate):
        name, _, kind, _ = assignment[id(gate)]
        return new_load(gate["output"]) > budget(master_of[kind])

    for gate in list(gates):
        if not over(gate) or assignment[id(gate)][2] == "buf_4":
            continue
        net = gate["output"]
        start = places[assignment[id(gate)][0]]
        register = gate if gate.get("register") else None
        if register is not None:
            inner = f"eco12_net{len(gates)}"
            gate["output"] = inner
            repeater = add_repeater(inner, start, [])
            repeater["output"] = net
            repeater["register"], repeater["pin"] = gate.pop("register"), gate.pop("pin")
        else:
            repeater = add_repeater(net, start, consumers(net))
        report.append(f"repeater {assignment[id(repeater)][0]} beside the driver of {net}")

    for gate in list(gates):
        if not over(gate):
            continue
        net = gate["output"]
        start = places[assignment[id(gate)][0]]
        targets = [(places[assignment[id(load)][0]], load, index) for load, index in consumers(net)]
        if gate.get("register"):
            targets.append((places[gate["register"]], gate, None))
        far = [item for item in targets if manhattan(item[0], start) / 1000.0 > REPEAT_LENGTH] or targets
        near = [item for item in targets if item not in far]
        kind = assignment[id(gate)][2]

        def split_load(point, items):
            xs = [point[0]] + [item[0][0] for item in items]
            ys = [point[1]] + [item[0][1] for item in items]
            return wire(max(xs) - min(xs) + max(ys) - min(ys)) + len(items) * 3.0

        best = None
        for name, cluster, point in spares["buf_4"]:
            if name in used:
                continue
            first = split_load(start, near + [(point, None, None)]) / budget(master_of[kind])
            second = split_load(point, far) / budget(master_of["buf_4"])
            if best is None or max(first, second) < best[0]:
                best = (max(first, second), point)
        if best is None or best[0] > 1.0:
            continue
        repeater = add_repeater(net, best[1], [(load, index) for _, load, index in far if index is not None],
                                buffers_only=True)
        if any(index is None for _, _, index in far):
            repeater["register"], repeater["pin"] = gate.pop("register"), gate.pop("pin")
        report.append(f"repeater {assignment[id(repeater)][0]} on the way to the far loads of {net}")

    for plan in plans:
        driver = next(gate for gate in gates if gate.get("register") == plan["register"])
        plan["new_net"] = driver["output"]

    # Budget check of every changed net
    budget_lines = []
    over = []
    for gate in gates:
        name, _, kind, _ = assignment[id(gate)]
        load = new_load(gate["output"])
        limit = budget(master_of[kind])
        sources = ", ".join(net if isinstance(net, str) else f"tie {net[1]}" for net in gate["inputs"])
        budget_lines.append(f"net {gate['output']}: {load:.0f} of {limit:.0f} fF ({name}, {gate['kind']} of {sources})")
        if load > limit:
            over.append(gate["output"])
    added = defaultdict(float)
    for gate in gates:
        name, _, kind, pins = assignment[id(gate)]
        for index, net in enumerate(gate["inputs"]):
            if isinstance(net, str) and producer(net) is None:
                for pin in input_pins(kind, pins, index):
                    added[net] += tap_cost(net, places[name], master_of[kind], pin)
    for plan in plans:
        # The old D net loses the register pin and gains the mux input, so it is counted as before.
        added[plan["old_net"]] += 0.0
    for net, value in sorted(added.items()):
        state = tap(net)
        budget_lines.append(f"net {net}: {state['load']:.0f} + {value:.0f} of {state['budget']:.0f} fF "
                            f"({state['master'].replace('sky130_fd_sc_hd__', '')})")
        if state["load"] + value > state["budget"]:
            over.append(net)
    report += budget_lines
    if over:
        open(options.report, "w").write("\n".join(report) + "\n")
        fail("nets over their drive budget: " + ", ".join(over) + f" (see {options.report})")

    # Plan for the stage
    dbu = 1000.0
    cells = []
    high_ties = set()
    changed_nets = set()
    new_nets = set()
    spare_lines = []
    for gate in gates:
        name, cluster, kind, pins = assignment[id(gate)]
        connections = []
        for pin, role in pins.items():
            if role == "out":
                net = gate["output"]
            elif role == "low":
                net = f"spare_{cluster}_low"
            elif role == "high":
                net = f"spare_{cluster}_high"
                high_ties.add(cluster)
            else:
                net = gate["inputs"][role]
                if not isinstance(net, str):
                    net = f"spare_{cluster}_high" if net[1] == "1" else f"spare_{cluster}_low"
                    if net.endswith("_high"):
                        high_ties.add(cluster)
            connections.append((pin, net))
            changed_nets.add(net)
            if net.startswith("eco12_net"):
                new_nets.add(net)
        changed_nets.add(f"spare_{cluster}_low")
        cells.append((name, connections))
        spare_lines.append(f"spare {name} ({kind}) at {places[name][0] / dbu:.1f} {places[name][1] / dbu:.1f}: "
                           + ", ".join(f"{pin} {net}" for pin, net in connections))
    for plan in plans:
        changed_nets.add(plan["old_net"])
    for cluster in high_ties:
        new_nets.add(f"spare_{cluster}_high")

    lines = ["# generated by eco/release_1_2/difference.py from the 1.1 and 1.2 netlists, do not edit", ""]
    lines.append("set ::rewire(new_nets) {" + " ".join(cones.tcl_word(net) for net in sorted(new_nets)) + "}")
    lines.append("set ::rewire(high_ties) {" + " ".join(cones.tcl_word(f"{tie_of[cluster]} spare_{cluster}_high")
                                                     for cluster in sorted(high_ties)) + "}")
    lines.append("set ::rewire(cells) {")
    for name, connections in cells:
        words = " ".join(f"{pin} {cones.tcl_word(net)}" for pin, net in connections)
        lines.append(f"    {{{cones.tcl_word(name)} {{{words}}}}}")
    lines.append("}")
    lines.append("set ::rewire(pins) {")
    for plan in plans:
        lines.append(f"    {{{cones.tcl_word(plan['register'])} {plan['pin']} {cones.tcl_word(plan['new_net'])}}}")
    lines.append("}")
    open(options.tcl, "w").write("\n".join(lines) + "\n")
    # The list gives DEF names, in which brackets are escaped.
    def_names = sorted(re.sub(r"([][])", r"\\\1", net) for net in changed_nets)
    open(options.nets, "w").write("\n".join(def_names) + "\n")

    kinds = defaultdict(int)
    for gate in gates:
        kinds[assignment[id(gate)][2]] += 1
    report.append(f"spare cells used: {len(gates)} (" + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items()))
                  + f"), tie cells with a new high net: {len(high_ties)}")
    report.append(f"nets whose connections change: {len(changed_nets)}, of them new: {len(new_nets)}")
    report += spare_lines
    print("\n".join(report))
    open(options.report, "w").write("\n".join(report) + "\n")


if __name__ == "__main__":
    main()
