#!/usr/bin/env python3
"""Fit the pre-route wire values to the block's own slow-corner extraction.

Usage: fit_rc.py NETS_TSV SPEF LAYER_RC OUTPUT RUN

NETS_TSV comes from flow/rc_sample.tcl, SPEF is the extraction that it read, and LAYER_RC is the
set-up's layer_rc.tcl with the kit's values, which the fit starts from and reports against. RUN names
the checkout that the block was built from.
"""

import os
import re
import sys

import numpy as np

LAYERS = ["li1", "met1", "met2", "met3", "met4", "met5"]
FITTED = ["met1", "met2", "met3", "met4"]


def fail(message):
    print(f"fit_rc: {message}", file=sys.stderr)
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


def read_nets(path):
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        rows = [line.rstrip("\n").split("\t") for line in handle]
    if not rows:
        fail(f"no nets in {path}")
    column = {name: index for index, name in enumerate(header)}
    for name in ["net", "type", "pins", "extracted_ff", "placement_signal"] + \
            [f"{method}_{layer}" for method in ("global_routing", "placement") for layer in LAYERS]:
        if name not in column:
            fail(f"{path} has no column {name}")
    names = [plain(row[column["net"]]) for row in rows]
    clock = np.array([row[column["type"]] == "CLOCK" for row in rows])
    pins = np.array([int(row[column["pins"]]) for row in rows])
    extracted = np.array([float(row[column["extracted_ff"]]) for row in rows])
    routed = np.array([[float(row[column[f"global_routing_{layer}"]]) for layer in LAYERS] for row in rows])
    trunk = np.array([[float(row[column[f"placement_{layer}"]]) for layer in LAYERS] for row in rows])
    steiner = np.array([float(row[column["placement_signal"]]) for row in rows])
    return names, clock, pins, extracted, routed, trunk, steiner


# Sum of the resistors of each net, in ohm
def read_spef_resistance(path):
    name_map = {}
    resistance = {}
    net = None
    section = None
    with open(path) as handle:
        for line in handle:
            if line.startswith("*NAME_MAP"):
                section = "map"
                continue
            if line.startswith("*D_NET"):
                fields = line.split()
                net = plain(name_map.get(fields[1], fields[1]))
                resistance[net] = 0.0
                section = None
                continue
            if line.startswith("*RES"):
                section = "res"
                continue
            if line.startswith("*END"):
                net = None
                section = None
                continue
            if line.startswith("*CONN") or line.startswith("*CAP"):
                section = None
                continue
            if section == "map":
                fields = line.split()
                if len(fields) == 2:
                    name_map[fields[0]] = fields[1]
                elif fields:
                    section = None
            elif section == "res" and net is not None:
                fields = line.split()
                if len(fields) != 4:
                    fail(f"unparsed resistor line in {path}: {line.strip()}")
                resistance[net] += float(fields[3])
    if not resistance:
        fail(f"no nets in {path}")
    return resistance


def read_layer_rc(path):
    values = {}
    with open(path) as handle:
        for line in handle:
            match = re.match(r"set_layer_rc -layer (\S+)\s+-resistance (\S+) -capacitance (\S+)", line)
            if match:
                values[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    missing = [layer for layer in LAYERS if layer not in values]
    if missing:
        fail(f"{path} has no values for {' '.join(missing)}")
    return values


# Least squares on the nets, held to the sum of the measured values
def constrained_fit(lengths, measured, fixed):
    target = measured - fixed
    gram = lengths.T @ lengths
    total = lengths.sum(axis=0)
    size = lengths.shape[1]
    system = np.zeros((size + 1, size + 1))
    system[:size, :size] = 2.0 * gram
    system[:size, size] = total
    system[size, :size] = total
    right = np.concatenate([2.0 * lengths.T @ target, [target.sum()]])
    solution = np.linalg.solve(system, right)[:size]
    if np.any(solution <= 0):
        fail(f"fit gave a value of 0 or less: {solution}")
    return solution


def spread(estimate, measured):
    error = estimate - measured
    return (estimate.sum() / measured.sum() - 1.0, np.sqrt(np.mean(error ** 2)))


def main():
    if len(sys.argv) != 6:
        fail("usage: fit_rc.py NETS_TSV SPEF LAYER_RC OUTPUT RUN")
    nets_path, spef_path, kit_path, output, run = sys.argv[1:]
    names, clock, pins, extracted, routed, trunk, steiner = read_nets(nets_path)
    kit = read_layer_rc(kit_path)
    spef_resistance = read_spef_resistance(spef_path)

    # Nets with a route and a load; the few without are left to the kit's values.
    used = (pins >= 2) & (routed.sum(axis=1) > 0) & (extracted > 0)
    missing = [name for name, use in zip(names, used) if use and name not in spef_resistance]
    if missing:
        fail(f"{len(missing)} nets not in {spef_path}, first {missing[0]}")
    resistance = np.array([spef_resistance.get(name, 0.0) for name in names])
    fitted_index = [LAYERS.index(layer) for layer in FITTED]
    kept_index = [LAYERS.index(layer) for layer in LAYERS if layer not in FITTED]

    # Capacitance by layer, fF/um
    kit_c = np.array([kit[layer][1] * 1e3 for layer in LAYERS])
    kit_r = np.array([kit[layer][0] * 1e3 for layer in LAYERS])
    lengths = routed[used][:, fitted_index]
    fixed_c = routed[used][:, kept_index] @ kit_c[kept_index]
    fit_c = kit_c.copy()
    fit_c[fitted_index] = constrained_fit(lengths, extracted[used], fixed_c)

    # Resistance by layer, ohm/um
    # Each pin adds its via stack (about 18 ohm) to the extracted resistance. That term is fitted beside
    # the layers and left out of the estimate, so that it does not inflate the resistance per um of the
    # layers that long nets use.
    fixed_r = routed[used][:, kept_index] @ kit_r[kept_index]
    terms = np.column_stack([lengths, pins[used]])
    solution = np.linalg.lstsq(terms, resistance[used] - fixed_r, rcond=None)[0]
    if np.any(solution <= 0):
        fail(f"resistance fit gave a value of 0 or less: {solution}")
    fit_r = kit_r.copy()
    fit_r[fitted_index] = solution[:-1]
    via_r = solution[-1]
    resistance = resistance - via_r * pins

    # Placement wire values
    # Trunks are priced by the met3 and met4 values, every other net by the signal value.
    steiner_used = used & (steiner > 0)
    trunk_c = trunk @ fit_c
    trunk_r = trunk @ fit_r
    signal_nets = steiner_used & ~clock
    clock_nets = steiner_used & clock
    signal_c = (extracted[signal_nets] - trunk_c[signal_nets]).sum() / steiner[signal_nets].sum()
    signal_r = (resistance[signal_nets] - trunk_r[signal_nets]).sum() / steiner[signal_nets].sum()
    clock_c = (extracted[clock_nets] - trunk_c[clock_nets]).sum() / steiner[clock_nets].sum()
    clock_r = (resistance[clock_nets] - trunk_r[clock_nets]).sum() / steiner[clock_nets].sum()

    # Errors before and after
    routed_kit = spread(routed[used] @ kit_c, extracted[used])
    routed_fit = spread(routed[used] @ fit_c, extracted[used])
    routed_r_kit = spread(routed[used] @ kit_r, resistance[used])
    routed_r_fit = spread(routed[used] @ fit_r, resistance[used])
    kit_signal_c = (kit_c[LAYERS.index("met2")] + kit_c[LAYERS.index("met3")]) / 2.0
    placed_kit = spread(steiner[steiner_used] * kit_signal_c + trunk[steiner_used] @ kit_c, extracted[steiner_used])
    placed_fit = spread(np.where(clock, clock_c, signal_c)[steiner_used] * steiner[steiner_used] + trunk_c[steiner_used],
                        extracted[steiner_used])

    lines = [
        "# Generated by flow/fit_rc.py (make rc-fit); do not edit.",
        f"# Fitted to the slow-corner extraction (kit max rules) of the block routed from {run},",
        f"# {int(used.sum())} nets with {extracted[used].sum() / 1e3:.1f} pF of wire. met1 to met4 are fitted by least squares",
        "# over the nets, held to the total. li1 and met5 carry almost no signal wire and keep the kit's values.",
        "#                          kit total  kit rms   fitted total  fitted rms",
        f"#   global route, C     {routed_kit[0] * 100:+9.1f}%  {routed_kit[1]:6.2f} fF  {routed_fit[0] * 100:+9.1f}%  {routed_fit[1]:6.2f} fF",
        f"#   global route, R     {routed_r_kit[0] * 100:+9.1f}%  {routed_r_kit[1]:6.0f} ohm {routed_r_fit[0] * 100:+9.1f}%  {routed_r_fit[1]:6.0f} ohm",
        f"#   placement, C        {placed_kit[0] * 100:+9.1f}%  {placed_kit[1]:6.2f} fF  {placed_fit[0] * 100:+9.1f}%  {placed_fit[1]:6.2f} fF",
        f"# The resistance figures leave out {via_r:.1f} ohm of vias for each pin, which the estimates lack.",
        "# units: kohm/um and pF/um",
        "",
        "# Routing layers",
    ]
    for index, layer in enumerate(LAYERS):
        lines.append(f"set_layer_rc -layer {layer:<4} -resistance {fit_r[index] / 1e3:.4e} -capacitance {fit_c[index] / 1e3:.4e}")
    lines += [
        "",
        "# Placement wires",
        f"set_wire_rc -signal -resistance {signal_r / 1e3:.4e} -capacitance {signal_c / 1e3:.4e}",
        f"set_wire_rc -clock -resistance {clock_r / 1e3:.4e} -capacitance {clock_c / 1e3:.4e}",
    ]
    with open(output + ".tmp", "w") as handle:
        handle.write("\n".join(lines) + "\n")
    os.replace(output + ".tmp", output)

    print(f"fit_rc: {int(used.sum())} nets, {extracted[used].sum() / 1e3:.1f} pF extracted")
    for index in fitted_index:
        print(f"fit_rc: {LAYERS[index]:<4} C {kit_c[index]:.4f} -> {fit_c[index]:.4f} fF/um, "
              f"R {kit_r[index]:.3f} -> {fit_r[index]:.3f} ohm/um")
    print(f"fit_rc: vias {via_r:.1f} ohm a pin, left out of the estimates")
    print(f"fit_rc: placement signal C {signal_c:.4f} fF/um R {signal_r:.3f} ohm/um, "
          f"clock C {clock_c:.4f} fF/um R {clock_r:.3f} ohm/um")
    print(f"fit_rc: global route C total {routed_kit[0] * 100:+.1f}% -> {routed_fit[0] * 100:+.1f}%, "
          f"placement C total {placed_kit[0] * 100:+.1f}% -> {placed_fit[0] * 100:+.1f}%")


if __name__ == "__main__":
    main()
