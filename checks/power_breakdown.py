#!/usr/bin/env python3
"""Power of a sign-off run by unit, and the SRAM clock power implied by a bench run's port activity."""

import argparse
import json
import math
import os
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

TOLERANCE_MW = 0.1
SRAM_INSTANCES = 9
COLUMNS = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
FIGURES = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
           "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "pad_power_mw"]
MACROS = {256: "sky130_sram_1kbyte_1rw1r_32x256_8", 512: "sky130_sram_2kbyte_1rw1r_32x512_8"}

# Groups by instance name, first match wins. Design units are taken from the name's first level.
LAYOUT_GROUPS = [
    ("clock tree (layout)", re.compile(r"^(clkbuf_|clkinv_|cts_|clk_\w+_(trunk|gate|pad))")),
    ("repair buffers (layout)", re.compile(r"^(rebuffer|max_cap|load_slew|max_length)\d+$")),
    ("hold buffers (layout)", re.compile(r"^hold\d+$")),
    ("port buffers (layout)", re.compile(r"^(input|output)\d+$")),
    ("scan enable tree (layout)", re.compile(r"^scan_enable_")),
    ("scan lockup latches", re.compile(r"^scan_lockup_")),
    ("spare cells", re.compile(r"^spare_")),
    ("logic without a unit name", re.compile(r"^_\d+_$")),
]
PHYSICAL = "fill, tap, decap, diode"
PHYSICAL_CELL = re.compile(r"__(fill|decap|tapvpwrvgnd|tapvgnd|tap|diode)(_\d+)?$")
OTHER = "other"
GROUP_ORDER = [name for name, _ in LAYOUT_GROUPS] + [PHYSICAL, OTHER]


class Failure(Exception):
    pass


def group_of(instance, cell):
    if PHYSICAL_CELL.search(cell):
        return PHYSICAL
    for name, pattern in LAYOUT_GROUPS:
        if pattern.search(instance):
            return name
    if "." in instance:
        unit = instance.split(".", 1)[0]
        if unit.startswith("gen_lane["):
            return "lanes (gen_lane[*])"
        if re.fullmatch(r"u_\w+_sees_\w+", unit):
            return "crossing synchronizers"
        if re.fullmatch(r"u_\w+_reset", unit):
            return "reset synchronizers"
        return unit
    return OTHER


def read_figures(run):
    path = run / "report.json"
    if not path.is_file():
        raise Failure(f"{path}: missing")
    try:
        figures = json.loads(path.read_text()).get("figures", {})
    except (json.JSONDecodeError, AttributeError) as error:
        raise Failure(f"{path}: not a sign-off report ({error})")
    values = {}
    for name in FIGURES:
        value = figures.get(name)
        if not isinstance(value, (int, float)) or not math.isfinite(value):
            raise Failure(f"{path}: no figure {name}")
        values[name] = float(value)
    return values


def read_table(run):
    path = run / "power" / "instances.tsv"
    if not path.is_file():
        raise Failure(f"{path}: missing")
    rows = []
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != COLUMNS:
            raise Failure(f"{path} line 1: header {header}, expected {COLUMNS}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(COLUMNS):
                raise Failure(f"{path} line {number}: {len(fields)} fields, expected {len(COLUMNS)}")
            try:
                watts = [float(field) for field in fields[2:]]
            except ValueError:
                raise Failure(f"{path} line {number}: a power that is not a number")
            if not all(math.isfinite(value) for value in watts) or not fields[0] or not fields[1]:
                raise Failure(f"{path} line {number}: empty name or a power that is not finite")
            rows.append((fields[0], fields[1], [value * 1e3 for value in watts]))
    if not rows:
        raise Failure(f"{path}: no instances")
    return rows


def read_config(path):
    """Merged sign-off configuration; include paths are taken from the working folder, as sign-off does."""
    if not path.is_file():
        raise Failure(f"{path}: missing")
    with path.open("rb") as handle:
        config = tomllib.load(handle)
    merged = {}
    for included in config.get("include", []):
        merge(merged, read_config(Path(included)))
    merge(merged, config)
    return merged


def merge(into, new):
    for key, value in new.items():
        if isinstance(value, dict) and isinstance(into.get(key), dict):
            merge(into[key], value)
        else:
            into[key] = value


def config_path(run, given):
    if given:
        return Path(given)
    name = json.loads((run / "report.json").read_text()).get("name", "")
    return Path("signoff") / f"{name}.toml"


def breakdown(run, config_file, tsv):
    figures = read_figures(run)
    rows = read_table(run)
    macro_mw = read_config(config_path(run, config_file)).get("power", {}).get("macro_mw", {})

    # Sums by group
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
    srams = {}
    for instance, cell, milliwatts in rows:
        if cell.startswith("sky130_sram_"):
            srams[instance] = (cell, milliwatts)
            continue
        entry = groups[group_of(instance, cell)]
        entry[0] += 1
        for index, value in enumerate(milliwatts):
            entry[index + 1] += value

    units = sorted((name for name in groups if name not in GROUP_ORDER), key=lambda name: -groups[name][4])
    table = [(name, *groups[name]) for name in units]
    table += [(name, *groups.get(name, [0, 0.0, 0.0, 0.0, 0.0])) for name in GROUP_ORDER]
    cells_mw = sum(entry[4] for entry in groups.values())
    for instance in sorted(srams):
        cell, milliwatts = srams[instance]
        table.append((f"SRAM {instance}", 1, *milliwatts))
    sram_mw = sum(milliwatts[3] for _, milliwatts in srams.values())
    adders = [float(macro_mw.get(cell, 0.0)) for cell, _ in srams.values()]
    adder_mw = sum(adders)
    kinds = sorted(set(adders))
    each = f"{kinds[0]:.2f}" if len(kinds) == 1 else "mixed" if kinds else "-"
    table.append((f"SRAM adder, [power.macro_mw] ({len(adders)} x {each})", 0, None, None, None, adder_mw))
    total_mw = cells_mw + sram_mw + adder_mw

    print(f"Power of {run} (mW)")
    print()
    print("Figures by class")
    for name in FIGURES:
        print(f"  {name:<24} {figures[name]:9.2f}")
    print()
    print(f"  {'group':<52} {'cells':>7} {'internal':>9} {'switching':>9} {'leakage':>9} {'total':>9} {'share':>6}")
    for name, cells, *milliwatts in table:
        share = 100.0 * milliwatts[3] / figures["power_mw"] if figures["power_mw"] else 0.0
        columns = " ".join(f"{'':>9}" if value is None else f"{value:9.2f}" for value in milliwatts)
        print(f"  {name:<52} {cells:7d} {columns} {share:5.1f}%")
    print(f"  {'total':<52} {len(rows):7d} {'':>9} {'':>9} {'':>9} {total_mw:9.2f}")
    print()

    # Reconciliation with the report
    checks = [
        ("total against power_mw", total_mw, figures["power_mw"]),
        ("standard cells against clock, sequential, combinational and pad", cells_mw,
         sum(figures[name] for name in ["clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                                        "pad_power_mw"])),
        ("SRAMs and adder against macro_power_mw", sram_mw + adder_mw, figures["macro_power_mw"]),
    ]
    failed = []
    for name, ours, theirs in checks:
        verdict = "ok" if abs(ours - theirs) <= TOLERANCE_MW else "FAIL"
        print(f"  {name}: {ours:.2f} against {theirs:.2f} mW, {verdict}")
        if verdict != "ok":
            failed.append(name)

    if tsv:
        Path(tsv).parent.mkdir(parents=True, exist_ok=True)
        with open(tsv, "w") as out:
            out.write(f"# written by checks/power_breakdown.py from {run}\n")
            out.write("group\tcells\tinternal_mw\tswitching_mw\tleakage_mw\ttotal_mw\n")
            for name, cells, *milliwatts in table:
                out.write("\t".join([name, str(cells)] + ["" if value is None else f"{value:.6f}" for value in milliwatts]) + "\n")
    if failed:
        raise Failure(f"{run}: the breakdown does not reconcile within {TOLERANCE_MW} mW ({'; '.join(failed)})")


def clock_energy(liberty):
    """Energy of one cycle on every clock pin (pJ), and the energy of one edge, from the macro's Liberty."""
    if not liberty.is_file():
        raise Failure(f"{liberty}: missing")
    text = liberty.read_text()
    if not re.search(r'voltage_unit\s*:\s*"1V"', text) or not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pF\s*\)", text):
        raise Failure(f"{liberty}: units other than 1V and 1pF")
    edges = []
    for pin in ("clk0", "clk1"):
        start = re.search(r"pin\s*\(\s*%s\s*\)\s*\{" % pin, text)
        if not start:
            raise Failure(f"{liberty}: no pin {pin}")
        depth, index = 1, start.end()
        while depth and index < len(text):
            depth += {"{": 1, "}": -1}.get(text[index], 0)
            index += 1
        block = text[start.end():index]
        for kind in ("rise_power", "fall_power"):
            values = {float(value) for value in re.findall(r'%s\s*\(\s*scalar\s*\)\s*\{\s*values\s*\(\s*"([^"]+)"' % kind, block)}
            if len(values) != 1:
                raise Failure(f"{liberty}: {pin} {kind} is not one value for every condition ({sorted(values)})")
            edges.append(values.pop())
    if len(set(edges)) != 1:
        raise Failure(f"{liberty}: clock edges of different energy ({edges})")
    return sum(edges), edges[0]


LINE = re.compile(r"^sram_duty: (\S+) words (\d+) core_cycles (\d+) clk_edges (\d+) macro_edges (\d+) "
                  r"enabled (\d+) p0 (\d+) p1 (\d+) period_ns ([0-9.]+)\s*$")


def read_duty(log):
    if not log.is_file():
        raise Failure(f"{log}: missing")
    lines = log.read_text(errors="replace").splitlines()
    records = []
    for line in lines:
        if line.startswith("sram_duty: ") and " words " in line:
            match = LINE.match(line)
            if not match:
                raise Failure(f"{log}: unparsed line: {line}")
            path, *numbers = match.groups()
            words, core, clk, macro, enabled, p0, p1 = (int(value) for value in numbers[:7])
            records.append(dict(path=path, words=words, core=core, clk=clk, macro=macro, enabled=enabled,
                                p0=p0, p1=p1, period=float(numbers[7])))
    if len(records) != SRAM_INSTANCES or len({record["path"] for record in records}) != len(records):
        raise Failure(f"{log}: {len(records)} SRAM instances, expected {SRAM_INSTANCES}")
    if "BENCH PASS" not in lines:
        raise Failure(f"{log}: no BENCH PASS line, the run did not finish its test")
    for record in records:
        if record["words"] not in MACROS:
            raise Failure(f"{log}: {record['path']} has {record['words']} words, no macro of that size")
        if record["core"] == 0 or record["period"] <= 0.0:
            raise Failure(f"{log}: {record['path']} saw no clk_core cycles")
        if not (max(record["p0"], record["p1"]) <= record["enabled"] <= min(record["p0"] + record["p1"], record["clk"])):
            raise Failure(f"{log}: {record['path']} has counts that do not add up")

    # Paths below the design's top, which is the common part of the nine
    parts = [record["path"].split(".")[:-1] for record in records]
    common = 0
    while all(len(part) > common + 1 and part[common] == parts[0][common] for part in parts):
        common += 1
    for record, part in zip(records, parts):
        record["instance"] = ".".join(part[common:])
    return records


def signoff_cycles(run):
    path = run / "activity" / "run.log"
    if path.is_file():
        for line in path.read_text(errors="replace").splitlines():
            fields = line.split()
            if fields[:3] == ["SIGNOFF", "clock", "clk_core"] and len(fields) == 5:
                return float(fields[3]), int(fields[4])
    raise Failure(f"{path}: no clk_core cycle count of the sign-off's workload run")


def sram_duty(log, liberty_dir, compare, config_file):
    records = read_duty(log)
    energy = {words: clock_energy(liberty_dir / f"{cell}_TT_1p8V_25C.lib") for words, cell in MACROS.items()}

    if compare:
        signoff_period, signoff_core = signoff_cycles(compare)
        srams = {instance: (cell, milliwatts) for instance, cell, milliwatts in read_table(compare)
                 if cell.startswith("sky130_sram_")}
        read_figures(compare)
        macro_mw = read_config(config_path(compare, config_file)).get("power", {}).get("macro_mw", {})
        adder_mw = sum(float(macro_mw.get(cell, 0.0)) for cell, _ in srams.values())

    print(f"SRAM duty and clock power on {log}")
    print()
    for words, cell in MACROS.items():
        print(f"  {cell}: {energy[words][1]:.2f} pJ an edge, rise or fall, on clk0 and on clk1, "
              f"{energy[words][0]:.2f} pJ a cycle")
    print(f"  clk_core {records[0]['period']:.4f} ns, {records[0]['core']} cycles in this run")
    if compare:
        print(f"  sign-off {compare}: clk_core {signoff_period:.4f} ns, {signoff_core} cycles")
    print()

    heading = (f"  {'instance':<28} {'macro':>6} {'macro edges':>11} {'p0|p1':>6} {'p0':>6} {'p1':>6} "
               f"{'duty':>7} {'every':>7} {'built':>7} {'gated':>7}")
    if compare:
        heading += f" {'so. len':>7} {'sign-off':>8}"
    print(heading)
    totals = defaultdict(float)
    for record in records:
        cycle_pj = energy[record["words"]][0]
        every = cycle_pj / record["period"]
        built = every * record["macro"] / record["core"]
        gated = every * record["enabled"] / record["core"]
        duty = 100.0 * record["enabled"] / record["core"]
        line = (f"  {record['instance']:<28} {'%dx32' % record['words']:>6} {record['macro']:11d} "
                f"{record['enabled']:6d} {record['p0']:6d} {record['p1']:6d} {duty:6.2f}% "
                f"{every:7.2f} {built:7.2f} {gated:7.2f}")
        totals["every"] += every
        totals["built"] += built
        totals["gated"] += gated
        if compare:
            # The same accesses spread over the sign-off's own run, which is longer
            stretched = cycle_pj / signoff_period * record["enabled"] / signoff_core
            macro = srams.get(f"{record['instance']}.u_macro")
            if macro is None:
                raise Failure(f"{compare}: no macro {record['instance']}.u_macro in the power table")
            line += f" {stretched:7.2f} {macro[1][3]:8.2f}"
            totals["stretched"] += stretched
            totals["signoff"] += macro[1][3]
        print(line)
    line = f"  {'total':<28} {'':>6} {'':>11} {'':>6} {'':>6} {'':>6} {'':>7} " + \
           f"{totals['every']:7.2f} {totals['built']:7.2f} {totals['gated']:7.2f}"
    if compare:
        line += f" {totals['stretched']:7.2f} {totals['signoff']:8.2f}"
    print(line)
    print()
    print("  duty: cycles with p0_en or p1_en at an edge of the wrapper's clk, of all clk_core cycles")
    print("  every, built, gated (mW): clock pins alone, with the macro clocked on every clk_core cycle, on the")
    print("  edges it gets in this design (clk0 counted, clk1 is the same net), and only on cycles with p0|p1")
    if compare:
        print("  so. len (mW): the gated figure over the sign-off's run length, with this run's accesses")
        print("  sign-off (mW): the macro's row of the sign-off's power table, from Liberty alone, with leakage")
        print(f"  and pin switching. power_mw adds {adder_mw:.2f} mW for the SRAMs from [power.macro_mw].")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", nargs="?", type=Path, help="sign-off output folder")
    parser.add_argument("--config", help="sign-off configuration (default signoff/NAME.toml, NAME from the report)")
    parser.add_argument("--tsv", help="also write the breakdown as TSV")
    parser.add_argument("--sram-duty", type=Path, metavar="LOG", help="bench log with the SRAM duty lines")
    parser.add_argument("--compare", type=Path, metavar="RUN", help="sign-off folder to compare the duty with")
    parser.add_argument("--liberty-dir", type=Path,
                        default=Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "sky130A/libs.ref/sky130_sram_macros/lib")
    args = parser.parse_args()
    if not args.run and not args.sram_duty:
        parser.error("give a sign-off folder, --sram-duty LOG, or both")

    try:
        if args.run:
            breakdown(args.run, args.config, args.tsv)
        if args.sram_duty:
            if args.run:
                print()
            sram_duty(args.sram_duty, args.liberty_dir, args.compare or args.run, args.config)
    except Failure as failure:
        print(f"power_breakdown: {failure}", file=sys.stderr)
        return 1
    except (OSError, tomllib.TOMLDecodeError, json.JSONDecodeError) as error:
        print(f"power_breakdown: {error}", file=sys.stderr)
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
