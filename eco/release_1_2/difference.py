#!/usr/bin/env python3
"""Metal-only patch from the routed 1.1 netlist and the resynthesized 1.2 netlist.

For each listed register pin we compute, as truth tables over the registers, ports and macro pins
that feed it, where the 1.2 function differs from the 1.1 one. The new pin function is then a mux
that takes a constant or an existing signal where a select term holds, and the old net elsewhere.
The select term is built from nets that the 1.1 block already has, with as few spare gates as the
search finds, and every gate is a spare cell of the 1.1 clusters, taken nearest to its pins.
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
# A three-input cell standing in for a NAND or NOR counts as this much farther away (in DEF units).
SUBSTITUTE_PENALTY = 0.0
TAP_WEIGHT = 4
TAP_REACH = 120.0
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

        # The select term is widened, one signal at a time, while the new function on it is still a
        # constant (or, where it was a single signal from the start, a single signal) and the old one
        # holds outside it. The enable's low side and unused state codes drop out that way.
        select = difference
        value = value_for(select)
        if value is None:
            fail(f"{name} {pin}: the new function is no constant or single signal where it changed")
        for position in range(count):
            low, high = cofactors(select, position, count)
            if low == high:
                continue
            merged = low | high
            block = 1 << position
            widened = (merged & (variable_table(position, count) >> block)) | (merged << block)
            widened &= mask
            candidate = value_for(widened)
            if candidate is not None and (candidate[0] == "const" or value[0] != "const"):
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

    # Nets of the 1.1 block that compute parts of the select terms
    places = read_places(options.base_def)
    registers_at = [places[plan["register"]] for plan in plans]
    centre = (sum(x for x, _ in registers_at) / len(registers_at), sum(y for _, y in registers_at) / len(registers_at))

    def net_place(net):
        driver = base.driver.get(net)
        if driver is None:
            return centre
        return places.get(driver[0], centre)

    def leaf_net(key):
        if key[0] == "port":
            return key[1]
        return base.instances[key[1]][1][key[2]]

    select_signals = sorted({key for plan in plans for key, _ in plan["cube"]})
    count = len(select_signals)
    signal_set = set(select_signals)
    pieces_found = {}
    for net in base.driver:
        leaves = base_logic.leaves(net)
        if not leaves or not leaves <= signal_set:
            continue
        table = base_logic.table(net, select_signals)
        mask = (1 << (1 << count)) - 1
        for polarity, product in ((1, table), (0, mask ^ table)):
            literals = cube_literals(product, count)
            if literals is None:
                continue
            key = (frozenset((select_signals[position], bit) for position, bit in literals.items()), polarity)
            distance = math.dist(net_place(net), centre)
            if key not in pieces_found or distance < pieces_found[key][0]:
                pieces_found[key] = (distance, net)
    for key in select_signals:
        net = leaf_net(key)
        for bit in (0, 1):
            pieces_found.setdefault((frozenset([(key, bit)]), bit), (0.0, net))

    for (literals, polarity), (distance, net) in sorted(pieces_found.items(), key=lambda item: item[1][1]):
        if len(literals) > 1:
            report.append(f"piece {net} ({'' if polarity else 'not '}" + " & ".join(
                ("" if bit else "!") + leaf_text(key).split("$")[0] for key, bit in sorted(literals)) + f"), {distance / 1000:.0f} um")

    # Gate networks of the select terms, shared where two changes select alike
    built = {}
    networks = {}
    for plan in plans:
        cube = frozenset(plan["cube"])
        if cube in built:
            plan["select"] = built[cube]
            continue
        usable = [(literals, polarity, net) for (literals, polarity), (_, net) in pieces_found.items()
                  if literals <= cube]
        best = None
        for size in range(1, len(cube) + 1):
            for chosen in itertools.combinations(usable, size):
                if frozenset().union(*(literals for literals, _, _ in chosen)) != cube:
                    continue
                result = best_tree([(polarity, ("net", net)) for _, polarity, net in chosen])
                if best is None or result[0] < best[0]:
                    best = result
            if best is not None and best[0] <= size - 1:
                break
        if best is None:
            fail("no cover of the select term " + " & ".join(leaf_text(key) for key, _ in sorted(cube)))
        built[cube] = (best[1], best[2])
        plan["select"] = built[cube]
        networks[cube] = best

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
                      "register": plan["register"], "pin": plan["pin"]})
        plan["new_net"] = output

    # Spare cells, nearest first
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
    }
    loads = defaultdict(list)
    for gate in gates:
        for net in gate["inputs"]:
            if isinstance(net, str):
                loads[net].append(gate)
    location = {id(gate): centre for gate in gates}
    assignment = {}
    for _ in range(6):
        for gate in gates:
            points = []
            for net in gate["inputs"]:
                if not isinstance(net, str):
                    continue
                producer = next((other for other in gates if other["output"] == net), None)
                if producer:
                    points.append(location[id(producer)])
                else:
                    # A 1.1 driver is small and already loaded, so its new load sits close to it.
                    points += [net_place(net)] * TAP_WEIGHT
            points += [location[id(load)] for load in loads[gate["output"]]]
            # A mux goes beside its register, whose D pin it drives.
            if "register" in gate:
                points = [places[gate["register"]]]
            location[id(gate)] = (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
        used = set()
        assignment = {}
        for gate in sorted(gates, key=lambda gate: (gate["kind"] != "mux", gate["output"])):
            best = None
            for rank, (kind, pins) in enumerate(choices[gate["kind"]]):
                for name, cluster, point in spares[kind]:
                    if name in used:
                        continue
                    distance = math.dist(point, location[id(gate)]) + rank * SUBSTITUTE_PENALTY
                    # A gate that reads a 1.1 net stays within reach of that net's small driver.
                    for net in gate["inputs"]:
                        if "register" not in gate and isinstance(net, str) \
                                and not any(other["output"] == net for other in gates):
                            reach = math.dist(point, net_place(net)) / 1000.0
                            if reach > TAP_REACH:
                                distance += 1e9
                    if best is None or distance < best[0]:
                        best = (distance, name, cluster, kind, pins)
            if best is None:
                fail(f"no spare cell left for a {gate['kind']}")
            used.add(best[1])
            assignment[id(gate)] = best[1:]
        for gate in gates:
            location[id(gate)] = places[assignment[id(gate)][0]]

    # Repeaters
    # A spare gate drives about 300 um of wire inside the slew limit at ss, so a new net that spans
    # more takes a spare buffer beside its driver, which drives the loads in its place.
    def spread(points):
        xs = [x for x, _ in points]
        ys = [y for _, y in points]
        return (max(xs) - min(xs) + max(ys) - min(ys)) / 1000.0

    used = {assignment[id(gate)][0] for gate in gates}
    for gate in list(gates):
        points = [places[assignment[id(gate)][0]]]
        points += [places[assignment[id(load)][0]] for load in loads[gate["output"]]]
        if "register" in gate:
            points.append(places[gate["register"]])
        if spread(points) <= REPEAT_LENGTH:
            continue
        driver_place = places[assignment[id(gate)][0]]
        free = [(math.dist(point, driver_place), name, cluster) for name, cluster, point in spares["buf_4"]
                if name not in used]
        if not free:
            fail(f"no spare buffer left to repeat {gate['output']}")
        _, name, cluster = min(free)
        used.add(name)
        inner = f"eco12_net{len(gates)}"
        repeater = {"kind": "buf", "inputs": [inner], "output": gate["output"]}
        gate["output"] = inner
        if "register" in gate:
            repeater["register"], repeater["pin"] = gate.pop("register"), gate.pop("pin")
            for plan in plans:
                if plan["new_net"] == repeater["output"]:
                    plan["new_net"] = repeater["output"]
        gates.append(repeater)
        assignment[id(repeater)] = (name, cluster, "buf_4", {"A": 0, "X": "out"})
        report.append(f"repeater {name} on {repeater['output']}, which spans {spread(points):.0f} um")

    # A 1.1 driver is small and already loaded, so a tapped net whose new loads lie far from it takes
    # the nearest free spare buffer, which drives those loads in its place.
    tapped = defaultdict(list)
    for gate in gates:
        for index, net in enumerate(gate["inputs"]):
            if isinstance(net, str) and not any(other["output"] == net for other in gates):
                tapped[net].append((gate, index))
    for net, users in sorted(tapped.items()):
        driver_place = net_place(net)
        far = [(gate, index) for gate, index in users
               if math.dist(places[assignment[id(gate)][0]], driver_place) / 1000.0 > TAP_REACH]
        if not far:
            continue
        free = [(math.dist(point, driver_place), name, cluster) for name, cluster, point in spares["buf_4"]
                if name not in used]
        if not free or min(free)[0] / 1000.0 > TAP_REACH:
            report.append(f"tap {net}: no free spare buffer within {TAP_REACH:.0f} um of its driver")
            continue
        _, name, cluster = min(free)
        used.add(name)
        output = f"eco12_net{len(gates)}"
        repeater = {"kind": "buf", "inputs": [net], "output": output}
        gates.append(repeater)
        assignment[id(repeater)] = (name, cluster, "buf_4", {"A": 0, "X": "out"})
        for gate, index in far:
            gate["inputs"][index] = output
        report.append(f"tap repeater {name} on {net} for {len(far)} far loads")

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
