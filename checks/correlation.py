#!/usr/bin/env python3
"""Pre-route estimate against extraction on the routed block, at func_ss.

Usage: correlation.py TABLE_DIR MARGINS

TABLE_DIR holds final.tsv, grt.tsv, repair.tsv and place.tsv from checks/correlation_stage.tcl, and
MARGINS is the settings file with the stage margins. Exits with 1 on any limit that is over, and on any
table that is missing, short or unparsed.
"""

import re
import sys

SLACK_LIMIT = 0.3
CAPACITANCE_LIMIT = 0.05
ENDPOINTS = 200
STAGES = ["place", "repair", "grt"]

failures = []


def fail(message):
    print(f"FAIL: {message}")
    failures.append(message)


def stop(message):
    print(f"FAIL: {message}")
    print("correlation check: FAILED")
    sys.exit(1)


def read_table(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    if len(lines) < 2:
        stop(f"{path} is short")
    header = re.match(r"# wire_pf estimated (\S+)(?: extracted (\S+))?$", lines[0])
    if not header:
        stop(f"unparsed first line in {path}: {lines[0]}")
    totals = [float(value) for value in header.groups() if value is not None]
    columns = lines[1].split("\t")
    rows = {}
    order = []
    for line in lines[2:]:
        fields = line.split("\t")
        if len(fields) != len(columns):
            stop(f"unparsed line in {path}: {line}")
        values = []
        for field in fields[1:]:
            try:
                values.append(float(field))
            except ValueError:
                stop(f"{path}: endpoint {fields[0]} has slack '{field}'")
        rows[fields[0]] = values
        order.append(fields[0])
    return totals, rows, order


def read_margins(path, name, required):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        stop(f"cannot read {path}: {error}")
    block = re.search(r"set ::timing\(" + name + r"\) \{([^}]*)\}", text)
    if not block:
        stop(f"no ::timing({name}) in {path}")
    margins = {}
    for line in block.group(1).splitlines():
        fields = line.split("#")[0].split()
        if not fields:
            continue
        if len(fields) != 2 or fields[0] not in STAGES:
            stop(f"unparsed margin line in {path}: {line.strip()}")
        try:
            margins[fields[0]] = float(fields[1])
        except ValueError:
            stop(f"unparsed margin line in {path}: {line.strip()}")
    missing = [stage for stage in required if stage not in margins]
    if missing:
        stop(f"{path} has no {name} for {' '.join(missing)}")
    return margins


# Endpoints that carry data only in shift
def is_scan_data(name):
    return name.endswith("/SCD") or name.startswith("scan_out[")


def main():
    if len(sys.argv) != 3:
        stop("usage: correlation.py TABLE_DIR MARGINS")
    table_dir, margins_path = sys.argv[1:]
    margins = read_margins(margins_path, "stage_margin", STAGES)
    scan_margins = read_margins(margins_path, "scan_stage_margin", ["grt"])

    totals, final, endpoints = read_table(f"{table_dir}/final.tsv")
    if len(totals) != 2:
        stop("final.tsv lacks the extracted wire capacitance")
    if len(endpoints) != ENDPOINTS:
        stop(f"final.tsv has {len(endpoints)} endpoints, not {ENDPOINTS}")
    extracted = {name: final[name][0] for name in endpoints}

    # (a) global-route estimate per endpoint
    estimated = {name: final[name][1] for name in endpoints}
    errors = {name: estimated[name] - extracted[name] for name in endpoints}
    worst = max(endpoints, key=lambda name: abs(errors[name]))
    over = [name for name in endpoints if abs(errors[name]) > SLACK_LIMIT]
    print(f"endpoint slack: worst {errors[worst]:+.3f} ns at {worst} (limit {SLACK_LIMIT:.2f} ns), "
          f"{len(over)} of {ENDPOINTS} over, mean {sum(errors.values()) / ENDPOINTS:+.3f} ns")
    for name in over:
        fail(f"endpoint slack: {name} estimated {estimated[name]:.3f} ns, extracted {extracted[name]:.3f} ns")

    # (b) total wire capacitance
    estimated_pf, extracted_pf = totals
    share = estimated_pf / extracted_pf - 1.0
    print(f"wire capacitance: estimated {estimated_pf:.1f} pF, extracted {extracted_pf:.1f} pF, "
          f"{share * 100:+.1f}% (limit {CAPACITANCE_LIMIT * 100:.0f}%)")
    if abs(share) > CAPACITANCE_LIMIT:
        fail(f"wire capacitance: estimate off by {share * 100:+.1f}%")

    # (c) each stage against its margin: the stage may be optimistic by at most its margin. Scan-data
    # endpoints are judged only at the stages that carry a scan margin, and reported at the others.
    for stage in STAGES:
        _, rows, _ = read_table(f"{table_dir}/{stage}.tsv")
        missing = [name for name in endpoints if name not in rows]
        if missing:
            stop(f"{stage}.tsv lacks {len(missing)} endpoints, first {missing[0]}")
        differences = {name: rows[name][0] - extracted[name] for name in endpoints}
        for scan_class in (False, True):
            names = [name for name in endpoints if is_scan_data(name) == scan_class]
            if not names:
                continue
            label = "scan-data" if scan_class else "functional"
            margin = (scan_margins if scan_class else margins).get(stage)
            optimistic = max(names, key=lambda name: differences[name])
            pessimistic = min(differences[name] for name in names)
            summary = (f"stage {stage}, {len(names)} {label}: slack above extracted by up to "
                       f"{differences[optimistic]:+.3f} ns at {optimistic}, below by up to {pessimistic:+.3f} ns")
            if margin is None:
                print(f"{summary} (not judged at this stage)")
                continue
            over = [name for name in names if differences[name] > margin]
            print(f"{summary} (margin {margin:.2f} ns), {len(over)} over")
            for name in over:
                fail(f"stage {stage}: {name} {rows[name][0]:.3f} ns against {extracted[name]:.3f} ns extracted")

    if failures:
        print(f"correlation check: FAILED ({len(failures)} findings)")
        sys.exit(1)
    print("correlation check: passed")


if __name__ == "__main__":
    main()
