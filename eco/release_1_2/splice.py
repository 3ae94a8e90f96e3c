#!/usr/bin/env python3
"""Put the routed nets of a held-route session into the patched DEF."""

import argparse
import os
import re
import sys
import tempfile
from collections import Counter

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


class SpliceError(Exception):
    pass


def read_lines(path):
    try:
        with open(path, encoding="latin-1", newline="") as handle:
            return handle.read().splitlines(keepends=True)
    except OSError as error:
        raise SpliceError(f"cannot read {path}: {error.strerror}")


def index_sections(lines, path):
    """Start and end line of each 'KEYWORD n ;' ... 'END KEYWORD' section."""
    starts = {}
    ends = {}
    for i, line in enumerate(lines):
        if not line[:1].isupper():
            continue
        match = re.match(r"([A-Z]+)\s+\d+\s*;\s*$", line)
        if match:
            starts.setdefault(match.group(1), []).append(i)
        match = re.match(r"END\s+([A-Z]+)\s*$", line)
        if match:
            ends.setdefault(match.group(1), []).append(i)
    sections = {}
    for keyword in starts:
        first = starts.get(keyword, [])
        last = ends.get(keyword, [])
        if len(first) != 1 or len(last) != 1 or last[0] < first[0]:
            raise SpliceError(f"{path}: the {keyword} section has no end, or appears more than once")
        sections[keyword] = (first[0], last[0])
    return sections


class DefFile:
    def __init__(self, path):
        self.path = path
        self.lines = read_lines(path)
        self.sections = index_sections(self.lines, path)

    def section(self, keyword, required=True):
        if keyword not in self.sections and required:
            raise SpliceError(f"{self.path}: no {keyword} section")
        return self.sections.get(keyword)

    def entries(self, keyword, required=True):
        section = self.section(keyword, required)
        return split_entries(self.lines, section, keyword, self.path) if section else []

    def text(self, first, after):
        return "".join(self.lines[first:after])

    def header(self, pattern):
        for line in self.lines[:self.sections["COMPONENTS"][0] if "COMPONENTS" in self.sections else None]:
            match = re.match(pattern, line)
            if match:
                return match.group(1)
        raise SpliceError(f"{self.path}: no line matching {pattern}")


def split_entries(lines, section, keyword, path):
    """Entries of a DEF section, each as (name, first line, line after its end)."""
    start, end = section
    declared = int(lines[start].split()[1])
    entries = []
    i = start + 1
    while i < end:
        tokens = lines[i].split()
        if not tokens:
            i += 1
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise SpliceError(f"{path}:{i + 1}: cannot parse the {keyword} entry starting '{lines[i].strip()[:60]}'")
        first = i
        while True:
            tokens = lines[i].split()
            if ";" in tokens[:-1]:
                raise SpliceError(f"{path}:{i + 1}: more than one {keyword} entry ends on this line")
            if tokens and tokens[-1] == ";":
                break
            i += 1
            if i >= end:
                raise SpliceError(f"{path}: the {keyword} entry at line {first + 1} has no end")
        i += 1
        entries.append((lines[first].split()[1], first, i))
    if len(entries) != declared:
        raise SpliceError(f"{path}: {keyword} declares {declared} entries and holds {len(entries)}")
    return entries


def entry_index(entries, keyword, path):
    index = {}
    for name, first, after in entries:
        if name in index:
            raise SpliceError(f"{path}: {name} appears twice in {keyword}")
        index[name] = (first, after)
    return index


def parse_net(tokens, where):
    """Connections, other properties and wiring statements of a NETS entry."""
    connections = []
    i = 2
    while i < len(tokens) and tokens[i] == "(":
        try:
            close = tokens.index(")", i)
        except ValueError:
            raise SpliceError(f"{where}: a connection is not closed")
        inner = tokens[i + 1:close]
        if len(inner) == 4 and inner[2:] == ["+", "SYNTHESIZED"]:
            inner = inner[:2]
        if len(inner) != 2:
            raise SpliceError(f"{where}: cannot parse the connection ( {' '.join(inner)} )")
        connections.append(tuple(inner))
        i = close + 1
    if tokens[-1] != ";":
        raise SpliceError(f"{where}: the entry does not end in ';'")
    properties = []
    statements = []
    body = tokens[i:-1]
    groups = []
    for token in body:
        if token == "+":
            groups.append([])
        elif not groups:
            raise SpliceError(f"{where}: unexpected '{token}' after the connections")
        else:
            groups[-1].append(token)
    for group in groups:
        if not group:
            raise SpliceError(f"{where}: an empty '+' property")
        if group[0] in WIRING:
            statement = []
            for token in group[1:]:
                if token == "NEW":
                    statements.append(statement)
                    statement = []
                else:
                    statement.append(token)
            statements.append(statement)
        else:
            properties.append(tuple(group))
    return connections, properties, statements


#
# Layers and vias
#
def lef_tokens(path):
    try:
        with open(path, encoding="latin-1") as handle:
            text = handle.read()
    except OSError as error:
        raise SpliceError(f"cannot read {path}: {error.strerror}")
    text = re.sub(r'"[^"]*"', " ", text)
    text = re.sub(r"#[^\n]*", " ", text)
    return text.replace(";", " ; ").split()


def read_lef(paths):
    """Layer order and types, and the layers of each fixed via, from LEF files."""
    layers = {}
    vias = {}
    named_blocks = {"LAYER", "VIA", "VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"}
    keyword_blocks = {"UNITS", "PROPERTYDEFINITIONS", "SPACING"}
    for path in paths:
        tokens = lef_tokens(path)
        i = 0
        while i < len(tokens):
            keyword = tokens[i]
            if keyword in named_blocks:
                name = tokens[i + 1]
                j = i + 2
                while j + 1 < len(tokens) and not (tokens[j] == "END" and tokens[j + 1] == name):
                    j += 1
                if j + 1 >= len(tokens):
                    raise SpliceError(f"{path}: {keyword} {name} has no END")
                block = tokens[i + 2:j]
                if keyword == "LAYER":
                    kind = block[block.index("TYPE") + 1] if "TYPE" in block else ""
                    layers.setdefault(name, (len(layers), kind))
                elif keyword == "VIA":
                    vias[name] = [block[k + 1] for k, token in enumerate(block) if token == "LAYER"]
                i = j + 2
            elif keyword in keyword_blocks:
                j = i + 1
                while j + 1 < len(tokens) and not (tokens[j] == "END" and tokens[j + 1] == keyword):
                    j += 1
                i = j + 2
            elif keyword == "END":
                i += 2
            elif keyword == "BEGINEXT":
                i = tokens.index("ENDEXT", i) + 1
            else:
                while i < len(tokens) and tokens[i] != ";":
                    i += 1
                i += 1
    if not layers:
        raise SpliceError(f"no layers found in {', '.join(paths)}")
    return layers, vias


def def_vias(design):
    """Via definitions of a DEF's VIAS section: normalized text and layers."""
    vias = {}
    for name, first, after in design.entries("VIAS", required=False):
        tokens = design.text(first, after).split()
        found = []
        for k, token in enumerate(tokens):
            if token == "LAYERS":
                found.extend(tokens[k + 1:k + 4])
            elif token in ("RECT", "POLYGON") and tokens[k - 1] == "+":
                found.append(tokens[k + 1])
        if not found:
            raise SpliceError(f"{design.path}: via {name} names no layer")
        vias[name] = (" ".join(tokens), found)
    return vias


def via_layers(name, context):
    if name in context["def_vias"]:
        return context["def_vias"][name][1]
    if name in context["lef_vias"]:
        return context["lef_vias"][name]
    raise SpliceError(f"{context['where']}: via {name} is defined neither in the LEF nor in the patched DEF")


def point(tokens, i, current, where):
    """A '( x y [ext] )' point, with '*' taken from the point before."""
    try:
        close = tokens.index(")", i)
    except ValueError:
        raise SpliceError(f"{where}: a point is not closed")
    values = tokens[i + 1:close]
    if len(values) not in (2, 3):
        raise SpliceError(f"{where}: cannot parse the point ( {' '.join(values)} )")
    coordinates = []
    for axis, value in enumerate(values[:2]):
        if value == "*":
            if current is None:
                raise SpliceError(f"{where}: '*' in the first point of a wire")
            coordinates.append(current[axis])
        elif re.fullmatch(r"-?\d+", value):
            coordinates.append(int(value))
        else:
            raise SpliceError(f"{where}: cannot parse the coordinate {value}")
    return tuple(coordinates), close + 1


def measure_wiring(statements, context):
    """Length in database units by layer, via count and the layers that the wiring lies on."""
    where = context["where"]
    lengths = Counter()
    used = set()
    vias = 0
    for statement in statements:
        if not statement:
            raise SpliceError(f"{where}: an empty wiring statement")
        layer = statement[0]
        if layer not in context["layers"]:
            raise SpliceError(f"{where}: unknown layer {layer}")
        i = 1
        if i < len(statement) and statement[i] == "TAPER":
            i += 1
        elif i < len(statement) and statement[i] == "TAPERRULE":
            if i + 1 >= len(statement) or statement[i + 1] not in context["rules"]:
                raise SpliceError(f"{where}: a taper rule that the patched DEF does not define")
            i += 2
        if i < len(statement) and statement[i] == "STYLE":
            i += 2
        if i >= len(statement) or statement[i] != "(":
            raise SpliceError(f"{where}: a wiring statement on {layer} does not start with a point")
        current, i = point(statement, i, None, where)
        while i < len(statement):
            token = statement[i]
            if token == "MASK":
                i += 2
            elif token == "(":
                following, i = point(statement, i, current, where)
                if following[0] != current[0] and following[1] != current[1]:
                    raise SpliceError(f"{where}: a diagonal wire on {layer}")
                lengths[layer] += abs(following[0] - current[0]) + abs(following[1] - current[1])
                used.add(layer)
                current = following
            elif token == "RECT":
                box = statement[i + 1:i + 7]
                numbers = all(re.fullmatch(r"-?\d+", value) for value in box[1:5])
                if len(box) != 6 or box[0] != "(" or box[5] != ")" or not numbers:
                    raise SpliceError(f"{where}: cannot parse a RECT on {layer}")
                used.add(layer)
                i += 7
            elif token == "VIRTUAL":
                current, i = point(statement, i + 1, current, where)
            else:
                layers = via_layers(token, context)
                used.update(layers)
                vias += 1
                i += 1
                if i < len(statement) and statement[i] in ORIENTS:
                    i += 1
                routing = [name for name in layers if context["layers"].get(name, (0, ""))[1] == "ROUTING"]
                if i < len(statement):
                    if len(routing) != 2 or layer not in routing:
                        raise SpliceError(f"{where}: cannot tell the layer after via {token}")
                    layer = routing[1] if layer == routing[0] else routing[0]
    for name in used:
        if name not in context["layers"]:
            raise SpliceError(f"{where}: unknown layer {name}")
    return lengths, vias, used


#
# Splice
#
def section_tokens(design, keyword):
    return [" ".join(design.text(first, after).split()) for _, first, after in design.entries(keyword)]


def splice(arguments):
    names = [line.strip() for line in read_lines(arguments.nets) if line.strip()]
    if not names:
        raise SpliceError(f"{arguments.nets} lists no net")
    repeated = sorted(name for name, count in Counter(names).items() if count > 1)
    if repeated:
        raise SpliceError(f"{arguments.nets} lists {', '.join(repeated)} more than once")
    for path in (arguments.patched, arguments.routed):
        if os.path.exists(arguments.out) and os.path.samefile(arguments.out, path):
            raise SpliceError(f"the output would overwrite {path}")

    patched = DefFile(arguments.patched)
    routed = DefFile(arguments.routed)
    headers = {"design": r"DESIGN\s+(\S+)\s*;", "units": r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;",
               "die area": r"DIEAREA\s+(.*);"}
    for label, pattern in headers.items():
        ours = patched.header(pattern)
        theirs = routed.header(pattern)
        if ours.split() != theirs.split():
            raise SpliceError(f"the files differ in {label}: {ours.strip()} and {theirs.strip()}")
    dbu = int(patched.header(headers["units"]))

    # The routed wires are only valid on the same placement and pins.
    for keyword in ("COMPONENTS", "PINS"):
        ours = section_tokens(patched, keyword)
        theirs = section_tokens(routed, keyword)
        if ours != theirs:
            differing = next((a for a, b in zip(ours, theirs) if a != b), None)
            if differing:
                detail = f"first difference: {differing[:100]}"
            else:
                detail = f"{len(ours)} against {len(theirs)} entries"
            raise SpliceError(f"{keyword} of {routed.path} differ from {patched.path} ({detail})")

    patched_nets = entry_index(patched.entries("NETS"), "NETS", patched.path)
    routed_nets = entry_index(routed.entries("NETS"), "NETS", routed.path)
    patched_special = {name for name, _, _ in patched.entries("SPECIALNETS", required=False)}
    routed_special = {name for name, _, _ in routed.entries("SPECIALNETS", required=False)}

    layers, lef_vias = read_lef(arguments.lef)
    patched_vias = def_vias(patched)
    routed_vias = def_vias(routed)
    rules = {name for name, _, _ in patched.entries("NONDEFAULTRULES", required=False)}
    context = {"layers": layers, "lef_vias": lef_vias, "def_vias": patched_vias, "rules": rules}

    faults = []
    replacements = {}
    results = []
    for name in names:
        if name in patched_special:
            faults.append(f"{name} is a special net in {patched.path}")
            continue
        if name in routed_special:
            faults.append(f"{name} is a special net in {routed.path}, so it was held and not routed")
            continue
        if name not in patched_nets:
            faults.append(f"{name} is not a net of {patched.path}")
            continue
        if name not in routed_nets:
            faults.append(f"{name} is not a net of {routed.path}")
            continue
        first, after = patched_nets[name]
        ours = parse_net(patched.text(first, after).split(), f"{patched.path}:{first + 1}")
        first, after = routed_nets[name]
        context["where"] = f"{routed.path}:{first + 1} ({name})"
        theirs = parse_net(routed.text(first, after).split(), context["where"])
        if Counter(ours[0]) != Counter(theirs[0]):
            missing = sorted(Counter(ours[0]) - Counter(theirs[0]))
            extra = sorted(Counter(theirs[0]) - Counter(ours[0]))
            faults.append(f"{name} connects differently in the routed file, missing {missing}, extra {extra}")
            continue
        if sorted(ours[1]) != sorted(theirs[1]):
            faults.append(f"{name} has other properties in the routed file: {theirs[1]} against {ours[1]}")
            continue
        if not theirs[2]:
            faults.append(f"{name} carries no routing in {routed.path}")
            continue
        foreign = sorted(token for token in {token for statement in theirs[2] for token in statement}
                         if token in routed_vias and patched_vias.get(token, (None,))[0] != routed_vias[token][0])
        if foreign:
            faults.append(f"{name} uses vias that only {routed.path} defines so: {', '.join(foreign)}")
            continue
        lengths, vias, used = measure_wiring(theirs[2], context)
        if not lengths and not vias:
            faults.append(f"{name} carries no routing in {routed.path}")
            continue
        replacements[patched_nets[name][0]] = (patched_nets[name][1], routed.lines[first:after])
        results.append((name, lengths, vias, used))
    if faults:
        raise SpliceError("cannot splice:\n  " + "\n  ".join(faults))

    # Output
    output = []
    i = 0
    while i < len(patched.lines):
        if i in replacements:
            after, text = replacements[i]
            output.extend(text)
            i = after
        else:
            output.append(patched.lines[i])
            i += 1
    folder = os.path.dirname(os.path.abspath(arguments.out))
    handle, temporary = tempfile.mkstemp(dir=folder, prefix=".splice.")
    try:
        with os.fdopen(handle, "w", encoding="latin-1", newline="") as stream:
            stream.writelines(output)
        os.replace(temporary, arguments.out)
    except BaseException:
        os.unlink(temporary)
        raise

    def ordered(found):
        return sorted(found, key=lambda layer: layers[layer][0])

    all_layers = ordered(set().union(*(used for _, _, _, used in results)))
    total = sum(sum(lengths.values()) for _, lengths, _, _ in results) / dbu
    print(f"splice: {len(results)} nets spliced, {total:.1f} um of wire, layers {', '.join(all_layers)}")
    if arguments.report:
        width = max(len(name) for name in names)
        report = [f"Spliced nets of {arguments.routed} into {arguments.out}", "",
                  f"{'net':<{width}}  {'length_um':>9}  {'vias':>4}  layers (wire length in um)"]
        for name, lengths, vias, used in results:
            by_layer = " ".join(f"{layer} {lengths[layer] / dbu:.1f}" if lengths[layer] else layer
                                for layer in ordered(used))
            report.append(f"{name:<{width}}  {sum(lengths.values()) / dbu:>9.1f}  {vias:>4}  {by_layer}")
        report += ["", f"total {total:.1f} um", f"layers of the spliced wiring: {', '.join(all_layers)}"]
        with open(arguments.report, "w") as stream:
            stream.write("\n".join(report) + "\n")


def main():
    kit_lef = None
    if os.environ.get("PDK_ROOT"):
        kit_lef = os.path.join(os.environ["PDK_ROOT"], "sky130A", "libs.ref", "sky130_fd_sc_hd", "techlef",
                               "sky130_fd_sc_hd__nom.tlef")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--patched", required=True, help="DEF with the new connectivity")
    parser.add_argument("--routed", required=True, help="DEF written by the held route")
    parser.add_argument("--nets", required=True, help="file with one DEF net name a line")
    parser.add_argument("--out", required=True, help="DEF to write")
    parser.add_argument("--report", help="table of the spliced nets")
    parser.add_argument("--lef", action="append",
                        help="technology LEF for the via layers (default: the kit's under PDK_ROOT)")
    arguments = parser.parse_args()
    if not arguments.lef:
        if kit_lef is None:
            parser.error("--lef is needed when PDK_ROOT is not set")
        arguments.lef = [kit_lef]
    try:
        splice(arguments)
    except SpliceError as error:
        print(f"splice: {error}", file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
