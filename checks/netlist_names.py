#!/usr/bin/env python3
"""Stops on a name that a structural netlist gives to both an instance and a net of one module."""

import re
import sys

TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+|\S")
DECLARATIONS = {"input", "output", "inout", "wire", "tri", "supply0", "supply1"}


def plain(name):
    # An escaped identifier names the same object as the plain one.
    return name[1:] if name.startswith("\\") else name


def statements(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    current = []
    for token in TOKEN.findall(text):
        if token == "endmodule":
            if current:
                yield current
            yield [token]
            current = []
        elif token == ";":
            yield current
            current = []
        else:
            current.append(token)
    if current:
        yield current


def declared_names(tokens):
    names = []
    depth = 0
    for token in tokens[1:]:
        if token == "[":
            depth += 1
        elif token == "]":
            depth -= 1
        elif depth == 0 and token not in {",", "signed", "wire", "reg"}:
            names.append(plain(token))
    return names


def check(path):
    with open(path) as handle:
        text = handle.read()
    modules = {}
    module = None
    unparsed = []
    for tokens in statements(text):
        kind = tokens[0]
        if kind == "module":
            module = plain(tokens[1])
            modules[module] = ({}, set())
        elif kind == "endmodule":
            module = None
        elif module is None:
            unparsed.append(" ".join(tokens[:6]))
        elif kind in DECLARATIONS:
            modules[module][1].update(declared_names(tokens))
        elif kind == "assign":
            continue
        elif len(tokens) >= 3 and tokens[2] == "(" and not tokens[1].startswith(("(", "#")):
            modules[module][0][plain(tokens[1])] = tokens[0]
        else:
            unparsed.append(" ".join(tokens[:6]))

    if unparsed:
        print(f"FAIL {len(unparsed)} statements not understood, such as: {unparsed[0]}")
        return 1
    if not modules or not any(instances for instances, _ in modules.values()):
        print(f"FAIL no module with instances in {path}")
        return 1

    clashes = []
    for name, (instances, nets) in sorted(modules.items()):
        for clash in sorted(nets.intersection(instances)):
            clashes.append((name, clash, instances[clash]))
        print(f"module {name}: {len(instances)} instances, {len(nets)} nets")
    for module, name, master in clashes[:20]:
        print(f"FAIL clash: {name} is a net and an instance ({master}) in {module}")
    print(f"netlist names: {len(clashes)} clashes")
    return 1 if clashes else 0


if __name__ == "__main__":
    if len(sys.argv) != 2:
        print("usage: netlist_names.py NETLIST.v")
        sys.exit(2)
    try:
        sys.exit(check(sys.argv[1]))
    except OSError as error:
        print(f"FAIL cannot read the netlist: {error}")
        sys.exit(1)
