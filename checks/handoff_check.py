#!/usr/bin/env python3
# Hand-off views of the block against each other, the RTL top and the final DEF
import argparse
import os
import re
import sys

findings = []


def fail(message):
    findings.append(message)
    print(f"FAIL: {message}", flush=True)


class ParseError(Exception):
    pass


def read_text(path):
    with open(path, errors="replace") as stream:
        return stream.read()


# RTL top
def strip_comments(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    return re.sub(r"//[^\n]*", " ", text)


def closing_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise ParseError("unbalanced parentheses")


def rtl_ports(path, top):
    """{name: (direction, msb, lsb)} of an ANSI module header; scalars have msb and lsb None."""
    text = strip_comments(read_text(path))
    match = re.search(rf"\bmodule\s+{re.escape(top)}\b\s*", text)
    if not match:
        raise ParseError(f"no module {top}")
    position = match.end()
    if text.startswith("#", position):
        position = closing_paren(text, text.index("(", position)) + 1
    while text[position].isspace():
        position += 1
    if text[position] != "(":
        raise ParseError(f"no port list after module {top}")
    body = text[position + 1:closing_paren(text, position)]
    declaration = re.compile(
        r"(?:(input|output|inout)\s+)?(?:(?:logic|wire|reg|var)\s+)?(?:signed\s+)?"
        r"(?:\[\s*(\d+)\s*:\s*(\d+)\s*\]\s*)?([A-Za-z_]\w*)$")
    ports = {}
    direction, msb, lsb = None, None, None
    for item in body.split(","):
        item = " ".join(item.split())
        match = declaration.match(item)
        if not match or (match.group(1) is None and direction is None):
            raise ParseError(f"port declaration not understood: '{item}'")
        if match.group(1):
            direction = match.group(1)
            msb = int(match.group(2)) if match.group(2) else None
            lsb = int(match.group(3)) if match.group(3) else None
        ports[match.group(4)] = (direction, msb, lsb)
    if not ports:
        raise ParseError(f"module {top} has no ports")
    return ports


def bits(ports):
    names = set()
    for name, (direction, msb, lsb) in ports.items():
        if msb is None:
            names.add(name)
        else:
            names.update(f"{name}[{index}]" for index in range(min(msb, lsb), max(msb, lsb) + 1))
    return names


def group_bits(pins, source):
    """Bit-level {name: direction} to buses; a bus with a gap in its indices is an error."""
    grouped = {}
    for name, direction in pins.items():
        match = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, index = (match.group(1), int(match.group(2))) if match else (name, None)
        grouped.setdefault(base, []).append((index, direction))
    ports = {}
    for base, members in grouped.items():
        directions = {direction for index, direction in members}
        indices = sorted(index for index, direction in members if index is not None)
        if len(directions) != 1:
            fail(f"{source}: bits of {base} differ in direction ({', '.join(sorted(directions))})")
        if None in [index for index, direction in members]:
            if len(members) > 1:
                fail(f"{source}: {base} is both a scalar and a bus")
            ports[base] = (members[0][1], None, None)
            continue
        if indices != list(range(indices[0], indices[-1] + 1)):
            fail(f"{source}: {base} has gaps in its bits")
        ports[base] = (members[0][1], indices[-1], indices[0])
    return ports


def width(port):
    direction, msb, lsb = port
    return 1 if msb is None else abs(msb - lsb) + 1


def describe(port):
    direction, msb, lsb = port
    return direction if msb is None else f"{direction} [{msb}:{lsb}]"


def compare_ports(reference, reference_name, other, other_name, ordered=True):
    """Same names, directions and widths; with ordered, also the same [msb:lsb]."""
    for name in sorted(set(reference) - set(other)):
        fail(f"{other_name}: port {name} of the {reference_name} is missing")
    for name in sorted(set(other) - set(reference)):
        fail(f"{other_name}: port {name} is not in the {reference_name}")
    for name in sorted(set(reference) & set(other)):
        mine, theirs = reference[name], other[name]
        if mine[0] != theirs[0]:
            fail(f"{other_name}: {name} is {theirs[0]}, the {reference_name} has {mine[0]}")
        elif width(mine) != width(theirs) or (ordered and mine[1:] != theirs[1:]):
            fail(f"{other_name}: {name} is {describe(theirs)}, the {reference_name} has {describe(mine)}")


# LEF
LIBRARY_BLOCKS = {"SITE", "LAYER", "VIA"}


def lef_statements(path):
    tokens = []
    for number, line in enumerate(open(path, errors="replace"), 1):
        for token in line.split("#", 1)[0].split():
            tokens.append((token, number))
    position = 0

    def statement():
        nonlocal position
        start = position
        while position < len(tokens) and tokens[position][0] != ";":
            position += 1
        if position == len(tokens):
            raise ParseError(f"line {tokens[start][1]}: statement without ';'")
        position += 1
        return [token for token, number in tokens[start:position - 1]]

    def block(closing):
        """Statements up to END closing (or a bare END); a nested block comes back as (words, body)."""
        nonlocal position
        body = []
        while position < len(tokens):
            word, number = tokens[position]
            if word == "END":
                if closing is None:
                    position += 1
                    return body
                if position + 1 < len(tokens) and tokens[position + 1][0] == closing:
                    position += 2
                    return body
                raise ParseError(f"line {number}: END without {closing}")
            if word in ("PORT", "OBS"):
                position += 1
                body.append(([word], block(None)))
            elif word in ("UNITS", "PROPERTYDEFINITIONS"):
                position += 1
                body.append(([word], block(word)))
            elif word in ("MACRO", "PIN") or (word in LIBRARY_BLOCKS and closing == "LIBRARY"):
                if position + 1 >= len(tokens):
                    raise ParseError(f"line {number}: {word} without a name")
                name = tokens[position + 1][0]
                position += 2
                body.append(([word, name], block(name)))
            else:
                body.append(statement())
        if closing not in (None, "LIBRARY"):
            raise ParseError(f"end of file inside {closing}")
        return body

    return block("LIBRARY")


# Statements of a macro, a pin and a port or obstruction, with their number of words where it is fixed
MACRO_WORDS = {"CLASS": None, "FOREIGN": None, "ORIGIN": 3, "SIZE": 4, "SYMMETRY": None, "SITE": None,
               "PROPERTY": None, "EEQ": 2, "SOURCE": 2, "DENSITY": None}
PIN_WORDS = {"DIRECTION": None, "USE": 2, "SHAPE": 2, "TAPERRULE": 2, "NETEXPR": None, "MUSTJOIN": 2,
             "SUPPLYSENSITIVITY": 2, "GROUNDSENSITIVITY": 2, "PROPERTY": None}
SHAPE_WORDS = {"LAYER": None, "RECT": None, "POLYGON": None, "VIA": None, "WIDTH": 2, "CLASS": 2}


def check_words(statement, allowed, where):
    keyword = statement[0]
    if keyword.startswith("ANTENNA") and allowed is PIN_WORDS:
        return
    if keyword not in allowed:
        raise ParseError(f"{where}: unknown statement {' '.join(statement)}")
    if allowed[keyword] is not None and len(statement) != allowed[keyword]:
        raise ParseError(f"{where}: {' '.join(statement)} not understood")
    if keyword == "DIRECTION" and statement[1:] not in (["INPUT"], ["OUTPUT"], ["INOUT"], ["OUTPUT", "TRISTATE"], ["FEEDTHRU"]):
        raise ParseError(f"{where}: {' '.join(statement)} not understood")


def lef_macro(path, top):
    macro = None
    for item in lef_statements(path):
        if isinstance(item, tuple) and item[0] == ["MACRO", top]:
            macro = item[1]
    if macro is None:
        raise ParseError(f"no MACRO {top}")
    size = origin = None
    pins, power, obstructed = {}, {}, set()
    for item in macro:
        if isinstance(item, list):
            check_words(item, MACRO_WORDS, f"MACRO {top}")
            if item[0] == "SIZE":
                if len(item) != 4 or item[2] != "BY":
                    raise ParseError(f"SIZE not understood: {' '.join(item)}")
                size = (float(item[1]), float(item[3]))
            elif item[0] == "ORIGIN":
                origin = (float(item[1]), float(item[2]))
            continue
        words, body = item
        for part in body:
            if isinstance(part, list):
                check_words(part, SHAPE_WORDS if words[0] == "OBS" else PIN_WORDS, " ".join(words))
            elif part[0] == ["PORT"]:
                for statement in part[1]:
                    if not isinstance(statement, list):
                        raise ParseError(f"{' '.join(words)}: block inside PORT")
                    check_words(statement, SHAPE_WORDS, f"{' '.join(words)} PORT")
            else:
                raise ParseError(f"{' '.join(words)}: unexpected {' '.join(part[0])}")
        if words[0] not in ("OBS", "PIN"):
            raise ParseError(f"MACRO {top}: unexpected {' '.join(words)}")
        if words[0] == "OBS":
            obstructed.update(statement[1] for statement in body if isinstance(statement, list) and statement[0] == "LAYER")
        elif words[0] == "PIN":
            fields = {statement[0]: statement[1] for statement in body if isinstance(statement, list) and len(statement) > 1}
            if "DIRECTION" not in fields:
                raise ParseError(f"PIN {words[1]} has no DIRECTION")
            if not any(isinstance(part, tuple) and part[0] == ["PORT"] for part in body):
                fail(f"LEF: pin {words[1]} has no shape")
            use = fields.get("USE", "SIGNAL")
            target = power if use in ("POWER", "GROUND") else pins
            target[words[1]] = fields["DIRECTION"].lower() if use == "SIGNAL" else use.lower()
    if size is None:
        raise ParseError(f"MACRO {top} has no SIZE")
    return size, origin or (0.0, 0.0), pins, power, obstructed


# DEF die
def def_die(path):
    units = None
    with open(path, errors="replace") as stream:
        for line in stream:
            words = line.split()
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                if units is None or len(points) < 4 or len(points) % 2:
                    raise ParseError(f"DIEAREA not understood: {line.strip()}")
                xs, ys = points[0::2], points[1::2]
                return ((max(xs) - min(xs)) / units, (max(ys) - min(ys)) / units, min(xs) / units, min(ys) / units)
            elif words[:1] == ["COMPONENTS"]:
                break
    raise ParseError("no DIEAREA before COMPONENTS")


# Liberty
LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[(){}:;,]|[^\s(){}:;,"]+')


class Group:
    def __init__(self, kind, arguments):
        self.kind, self.arguments = kind, arguments
        self.attributes, self.complex, self.groups = {}, {}, []

    @property
    def name(self):
        return self.arguments[0] if self.arguments else ""

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def liberty_parse(path):
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", lambda match: "\n" * match.group(0).count("\n"), text, flags=re.S)
    text = text.replace("\\\n", " \n")
    tokens = [(match.group(0), match.start()) for match in LIBERTY_TOKEN.finditer(text)]

    def where(index):
        offset = tokens[min(index, len(tokens) - 1)][1] if tokens else 0
        return f"line {text.count(chr(10), 0, offset) + 1}"

    def value(token):
        return token[1:-1] if token.startswith('"') else token

    def body(index, group):
        while True:
            if index >= len(tokens):
                raise ParseError(f"end of file inside {group.kind}")
            token = tokens[index][0]
            if token == "}":
                return index + 1
            if not re.fullmatch(r"[A-Za-z_]\w*", token):
                raise ParseError(f"{where(index)}: unexpected '{token}'")
            following = tokens[index + 1][0] if index + 1 < len(tokens) else ""
            if following == ":":
                end = index + 2
                while end < len(tokens) and tokens[end][0] not in (";", "}"):
                    end += 1
                if end >= len(tokens) or tokens[end][0] != ";" or end == index + 2:
                    raise ParseError(f"{where(index)}: attribute {token} without a value and ';'")
                group.attributes[token] = " ".join(value(word) for word, offset in tokens[index + 2:end])
                index = end + 1
            elif following == "(":
                end = index + 2
                arguments = []
                while end < len(tokens) and tokens[end][0] != ")":
                    if tokens[end][0] in ("(", "{", "}", ";"):
                        raise ParseError(f"{where(end)}: unexpected '{tokens[end][0]}' in the arguments of {token}")
                    if tokens[end][0] != ",":
                        arguments.append(value(tokens[end][0]))
                    end += 1
                closing = tokens[end + 1][0] if end + 1 < len(tokens) else ""
                if closing == "{":
                    child = Group(token, arguments)
                    group.groups.append(child)
                    index = body(end + 2, child)
                elif closing == ";":
                    group.complex.setdefault(token, []).append(arguments)
                    index = end + 2
                else:
                    raise ParseError(f"{where(end)}: {token}(...) is neither a group nor a statement")
            else:
                raise ParseError(f"{where(index)}: '{token}' is followed by '{following}'")

    if len(tokens) < 4 or tokens[0][0] != "library" or tokens[1][0] != "(":
        raise ParseError("no library group at the start")
    wrapper = Group("file", [])
    tokens.append(("}", len(text)))
    index = body(0, wrapper)
    if index != len(tokens) or len(wrapper.groups) != 1:
        raise ParseError("text after the library group")
    return wrapper.groups[0]


def table_numbers(group):
    numbers = []
    for arguments in group.complex.get("values", []):
        for argument in arguments:
            numbers.extend(float(number) for number in argument.split(",") if number.strip())
    if not numbers:
        raise ParseError(f"{group.kind} table without values")
    return numbers


def liberty_view(path, top):
    library = liberty_parse(path)
    unit = library.attributes.get("time_unit", "1ns")
    match = re.fullmatch(r"(\d+)(ns|ps)", unit)
    if not match:
        raise ParseError(f"time_unit {unit} not understood")
    scale = int(match.group(1)) * (1.0 if match.group(2) == "ns" else 1e-3)
    types = {}
    for group in library.children("type"):
        try:
            types[group.name] = (int(group.attributes["bit_from"]), int(group.attributes["bit_to"]))
        except (KeyError, ValueError):
            raise ParseError(f"type {group.name} without bit_from and bit_to")
    cells = [cell for cell in library.children("cell") if cell.name == top]
    if len(cells) != 1:
        raise ParseError(f"{len(cells)} cells named {top}")
    cell = cells[0]

    ports, clock_to_output = {}, {}

    def pin_timing(pin):
        delays = []
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            # The early arcs of a clock are the groups with an sdf_cond; the late one stands alone.
            if kind not in ("rising_edge", "falling_edge") or "sdf_cond" in timing.attributes:
                continue
            tables = timing.children("cell_rise") + timing.children("cell_fall")
            if not tables:
                raise ParseError(f"clock arc of {pin.name} without cell_rise or cell_fall")
            delays.append(max(min(table_numbers(table)) for table in tables) * scale)
        if delays:
            clock_to_output[pin.name] = max(delays)

    for pin in cell.children("pin"):
        if "direction" not in pin.attributes:
            raise ParseError(f"pin {pin.name} has no direction")
        ports[pin.name] = (pin.attributes["direction"], None, None)
        pin_timing(pin)
    for bus in cell.children("bus"):
        kind = bus.attributes.get("bus_type")
        if kind not in types or "direction" not in bus.attributes:
            raise ParseError(f"bus {bus.name} without a known bus_type and a direction")
        msb, lsb = types[kind]
        members = {pin.name for pin in bus.children("pin")}
        expected = {f"{bus.name}[{index}]" for index in range(min(msb, lsb), max(msb, lsb) + 1)}
        if members != expected:
            fail(f"{os.path.basename(path)}: bus {bus.name} [{msb}:{lsb}] holds {len(members)} pins, "
                 f"not its {len(expected)} bits")
        ports[bus.name] = (bus.attributes["direction"], msb, lsb)
        for pin in bus.children("pin"):
            pin_timing(pin)
    supplies = {pin.name for pin in cell.children("pg_pin")}
    return library, ports, supplies, clock_to_output


def corner_values(corner):
    match = re.fullmatch(r"([a-z]+)_(n?)(\d+)C_(\d+)v(\d+)", corner)
    if not match:
        raise ParseError(f"corner name {corner} not understood")
    temperature = -int(match.group(3)) if match.group(2) else int(match.group(3))
    voltage = int(match.group(4)) + int(match.group(5)) / 10 ** len(match.group(5))
    return voltage, temperature


def check_corner(library, corner, top, name):
    voltage, temperature = corner_values(corner)
    if library.name != f"{top}_{corner}":
        fail(f"{name}: library {library.name}, not {top}_{corner}")
    found = []
    for attribute, expected in (("nom_voltage", voltage), ("nom_temperature", temperature)):
        if attribute not in library.attributes:
            fail(f"{name}: no {attribute}")
            continue
        actual = float(library.attributes[attribute])
        found.append(f"{attribute} {actual:g}")
        if abs(actual - expected) > 1e-3:
            fail(f"{name}: {attribute} {actual:g}, not {expected:g} of {corner}")
    for arguments in library.complex.get("voltage_map", []):
        if len(arguments) == 2 and float(arguments[1]) != 0.0 and abs(float(arguments[1]) - voltage) > 1e-3:
            fail(f"{name}: voltage_map {arguments[0]} {arguments[1]}, not {voltage:g} of {corner}")
    for conditions in library.children("operating_conditions"):
        found.append(f"operating_conditions {conditions.name}")
        if conditions.name != corner:
            fail(f"{name}: operating_conditions {conditions.name}, not {corner}")
        for attribute, expected in (("voltage", voltage), ("temperature", temperature)):
            if attribute in conditions.attributes and abs(float(conditions.attributes[attribute]) - expected) > 1e-3:
                fail(f"{name}: operating_conditions {attribute} {conditions.attributes[attribute]}, not {expected:g}")
    print(f"corner {corner}: {', '.join(found)}")


# Netlist
def netlist_ports(path, top):
    text = read_text(path)
    match = re.search(rf"\bmodule\s+{re.escape(top)}\s*\(([^;]*)\)\s*;", text)
    if not match:
        raise ParseError(f"no module {top}")
    names = [name.strip() for name in match.group(1).split(",")]
    ports = {}
    for declaration in re.finditer(r"^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+?)\s*;", text[match.end():], re.M):
        direction, msb, lsb, name = declaration.groups()
        ports[name] = (direction, int(msb) if msb else None, int(lsb) if lsb else None)
    if set(names) != set(ports):
        raise ParseError(f"header of {top} names {len(names)} ports, {len(ports)} are declared")
    physical = len(re.findall(r"^\s*sky130_fd_sc_hd__(?:fill|decap|tapvpwrvgnd)_\w+\s", text, re.M))
    supplied = len(re.findall(r"\.VPWR\(", text))
    return ports, physical, supplied


# SPEF
def spef_summary(path, top):
    design, ports, nets, in_ports, names = None, {}, 0, False, {}
    with open(path, errors="replace") as stream:
        first = stream.readline()
        if not first.startswith("*SPEF"):
            raise ParseError("no *SPEF header")
        for line in stream:
            if line.startswith("*D_NET"):
                nets += 1
                in_ports = False
                continue
            if nets:
                continue
            words = line.split()
            if not words:
                continue
            if words[0] == "*DESIGN":
                design = words[1].strip('"')
            elif words[0] == "*PORTS":
                in_ports = True
            elif in_ports and len(words) >= 2 and words[1] in ("I", "O", "B"):
                ports[words[0]] = words[1]
            elif re.fullmatch(r"\*\d+", words[0]) and len(words) == 2:
                names[words[0]] = words[1]
            elif in_ports:
                in_ports = False
    if design != top:
        raise ParseError(f"*DESIGN is {design}, not {top}")
    return {names.get(name, name): direction for name, direction in ports.items()}, nets


# SDC clocks
def sdc_clocks(path):
    clocks = {}
    for line in read_text(path).splitlines():
        if re.match(r"\s*create_clock\b", line):
            name = re.search(r"-name\s+\{?(\w+)", line)
            period = re.search(r"-period\s+([\d.]+)", line)
            if not name or not period:
                raise ParseError(f"create_clock not understood: {line.strip()}")
            clocks[name.group(1)] = float(period.group(1))
    if not clocks:
        raise ParseError("no create_clock")
    return clocks


# GDS
def gds_summary(path, top):
    try:
        import klayout.db as db
    except ImportError:
        raise ParseError("the klayout module is not installed, run with $PYTHON_EXE")
    layout = db.Layout()
    layout.read(path)
    cell = layout.cell(top)
    if cell is None:
        raise ParseError(f"no cell {top}")
    box = cell.dbbox()
    pins = uncovered = 0
    labels = set()
    for number in range(67, 73):
        pin_index = layout.find_layer(number, 16)
        if pin_index is not None:
            pin_region = db.Region(cell.shapes(pin_index))
            pins += pin_region.count()
            drawing_index = layout.find_layer(number, 20)
            drawing = db.Region(cell.shapes(drawing_index)) if drawing_index is not None else db.Region()
            uncovered += (pin_region - drawing).count()
        label_index = layout.find_layer(number, 5)
        if label_index is not None:
            labels.update(shape.text_string for shape in cell.shapes(label_index).each(db.Shapes.STexts))
    return (box.width(), box.height(), box.left, box.bottom), pins, uncovered, labels


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--views", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--rtl", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--corners", required=True, help="corner names, slowest first")
    parser.add_argument("--modes", required=True)
    parser.add_argument("--constraints", default="constraints")
    options = parser.parse_args()
    top, corners, modes = options.top, options.corners.split(), options.modes.split()

    def view(suffix):
        return os.path.join(options.views, top + suffix)

    # Presence
    paths = [view(".gds"), view(".lef"), view(".v")]
    paths += [view(f"_{corner}{suffix}") for corner in corners for suffix in (".lib", ".spef")]
    paths += [view(f"_{mode}.sdc") for mode in modes]
    present = set()
    for path in paths:
        if not os.path.isfile(path):
            fail(f"missing view {os.path.basename(path)}")
        elif os.path.getsize(path) == 0:
            fail(f"empty view {os.path.basename(path)}")
        else:
            present.add(path)
            print(f"view {os.path.basename(path):34} {os.path.getsize(path):>12,} bytes")

    def parse(path, reader, *arguments):
        if path not in present:
            return None
        try:
            return reader(path, *arguments)
        except (ParseError, ValueError, IndexError, OSError) as error:
            fail(f"{os.path.basename(path)}: cannot be parsed ({error})")
            return None

    try:
        rtl = rtl_ports(options.rtl, top)
        die = def_die(options.def_file)
    except (ParseError, OSError) as error:
        fail(f"reference cannot be read ({error})")
        print(f"handoff check: {len(findings)} findings")
        return 1
    print(f"rtl {options.rtl}: {len(rtl)} ports, {len(bits(rtl))} bits")
    print(f"def {options.def_file}: die {die[0]:.3f} x {die[1]:.3f} um")

    # LEF
    lef = parse(view(".lef"), lef_macro, top)
    lef_power = {}
    if lef:
        size, origin, pins, lef_power, obstructed = lef
        print(f"lef: {len(pins)} signal pins, supplies {', '.join(f'{name} ({use})' for name, use in sorted(lef_power.items()))}, "
              f"size {size[0]:.3f} x {size[1]:.3f} um, obstructions on {', '.join(sorted(obstructed)) or 'no layer'}")
        compare_ports(rtl, "RTL", group_bits(pins, "LEF"), "LEF", ordered=False)
        if abs(size[0] - die[0]) > 0.0005 or abs(size[1] - die[1]) > 0.0005:
            fail(f"LEF: size {size[0]:.3f} x {size[1]:.3f} um is not the DEF die {die[0]:.3f} x {die[1]:.3f} um")
        if sorted(lef_power.values()) != ["ground", "power"]:
            fail(f"LEF: supply pins {sorted(lef_power.items())}, not one power and one ground")
        if not obstructed:
            fail("LEF: no obstructions")

    # Liberty
    delays = {}
    for corner in corners:
        name = os.path.basename(view(f"_{corner}.lib"))
        result = parse(view(f"_{corner}.lib"), liberty_view, top)
        if not result:
            continue
        library, ports, supplies, clock_to_output = result
        print(f"liberty {corner}: {len(ports)} ports, supplies {', '.join(sorted(supplies))}, "
              f"clock-to-output on {len(clock_to_output)} outputs")
        compare_ports(rtl, "RTL", ports, name)
        if lef_power and supplies != set(lef_power):
            fail(f"{name}: supplies {sorted(supplies)}, the LEF has {sorted(lef_power)}")
        check_corner(library, corner, top, name)
        outputs = bits({port: value for port, value in rtl.items() if value[0] == "output"})
        if set(clock_to_output) != outputs:
            fail(f"{name}: {len(outputs - set(clock_to_output))} outputs without a clock arc")
        delays[corner] = clock_to_output

    # Clock-to-output order
    flag = "flag_valid"
    timed = [corner for corner in corners if corner in delays]
    if timed and all(flag in delays[corner] for corner in timed):
        print(f"clock-to-output {flag}: " + ", ".join(f"{corner} {delays[corner][flag]:.3f} ns" for corner in timed))
    for slower, faster in [(slower, faster) for index, slower in enumerate(timed) for faster in timed[index + 1:]]:
        common = sorted(set(delays[slower]) & set(delays[faster]))
        late = [pin for pin in common if delays[faster][pin] >= delays[slower][pin]]
        print(f"clock-to-output {faster} below {slower}: {len(common) - len(late)} of {len(common)} outputs")
        if late:
            pin = late[0]
            fail(f"clock-to-output at {faster} is not below {slower} on {len(late)} outputs "
                 f"(such as {pin}, {delays[faster][pin]:.3f} against {delays[slower][pin]:.3f} ns)")

    # Netlist
    result = parse(view(".v"), netlist_ports, top)
    if result:
        ports, physical, supplied = result
        print(f"netlist: {len(ports)} ports, {physical} fill or tap cells, {supplied} power connections")
        expected = dict(rtl)
        expected.update({name: ("inout", None, None) for name in lef_power})
        compare_ports(expected, "RTL and LEF supplies", ports, "netlist")
        if physical:
            fail(f"netlist: {physical} fill or tap cells")
        if not supplied:
            fail("netlist: no power connections")

    # SPEF
    rtl_bits = bits(rtl)
    for corner in corners:
        name = os.path.basename(view(f"_{corner}.spef"))
        result = parse(view(f"_{corner}.spef"), spef_summary, top)
        if not result:
            continue
        ports, nets = result
        print(f"spef {corner}: {len(ports)} ports, {nets} nets")
        if nets == 0:
            fail(f"{name}: no nets")
        if set(ports) != rtl_bits:
            fail(f"{name}: ports differ from the RTL ({len(set(ports) - rtl_bits)} extra, "
                 f"{len(rtl_bits - set(ports))} missing)")

    # SDC
    for mode in modes:
        name = os.path.basename(view(f"_{mode}.sdc"))
        written = parse(view(f"_{mode}.sdc"), sdc_clocks)
        source = os.path.join(options.constraints, f"{mode}.sdc")
        if written is None:
            continue
        try:
            closed = sdc_clocks(source)
        except (ParseError, OSError) as error:
            fail(f"{source}: cannot be parsed ({error})")
            continue
        print(f"sdc {mode}: " + ", ".join(f"{clock} {period:g} ns" for clock, period in sorted(written.items())))
        if written != closed:
            fail(f"{name}: clocks {sorted(written.items())}, {source} has {sorted(closed.items())}")

    # GDS
    result = parse(view(".gds"), gds_summary, top)
    if result:
        box, pins, uncovered, labels = result
        print(f"gds: {top} {box[0]:.3f} x {box[1]:.3f} um, {pins} pin shapes, {uncovered} not on datatype 20, "
              f"{len(labels)} pin labels")
        if abs(box[0] - die[0]) > 0.0005 or abs(box[1] - die[1]) > 0.0005 or \
                abs(box[2] - die[2]) > 0.0005 or abs(box[3] - die[3]) > 0.0005:
            fail(f"GDS: {top} spans {box[0]:.3f} x {box[1]:.3f} um, not the DEF die")
        if uncovered:
            fail(f"GDS: {uncovered} pin shapes without a copy on datatype 20")
        if lef:
            expected = set(lef[2]) | set(lef_power)
            if labels != expected:
                fail(f"GDS: pin labels differ from the LEF pins ({len(labels - expected)} extra, "
                     f"{len(expected - labels)} missing)")

    print(f"handoff check: {len(findings)} findings" if findings else "handoff check: pass")
    return 1 if findings else 0


if __name__ == "__main__":
    sys.exit(main())
