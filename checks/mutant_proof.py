#!/usr/bin/env python3
"""Proof that a mutant of the weight store changes no output of himalia_scl, or a counterexample.

Usage: mutant_proof.py MUTATION OUT_DIR

MUTATION is a sed script that changes exactly one line of rtl/scl_weight_store.sv. The mutated copy and
every file of the proof go to OUT_DIR. Exits with 0 when the outputs are proved equal, with 1 when they
differ (a counterexample) and with 2 when there is no verdict: a missing tool or signal, a failed lemma,
an undecided proof or a run stopped by the time guard.

Both designs start in the same state, of any value, in a cycle where the core reset is asserted at the
output of its synchronizer. From then on they see the same inputs and the same SRAM read data, because
the SRAM macros are cut (their pins are compared and their read data is a free input of both). Every
undefined bit of the RTL is a free input of its own in each design. Three proofs make the claim:

  lane      a lane reads col_weights only with col_valid, and col_leak only with col_valid and col_last
  dispatch  in the original RTL, the line buffer issues a column only with lane_ready, and the last
            column of a site only when the weight store is at column 4
  store     original against mutant weight store, every other module cut, with each output compared
            wherever the rest of the design reads it, for every input that keeps the dispatch rules

Every module outside the weight store then sees the same values in both designs, so the outputs of
himalia_scl are equal.
"""

import json
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

REPO = Path(__file__).resolve().parent.parent
STORE_FILE = "rtl/scl_weight_store.sv"
LANES = 4
GUARD_S = 3600


class NoVerdict(Exception):
    pass


def run(command, log, cwd):
    environment = dict(os.environ, TMPDIR="/tmp")
    try:
        with open(log, "w") as stream:
            result = subprocess.run(command, cwd=cwd, stdout=stream, stderr=subprocess.STDOUT,
                                    env=environment, timeout=GUARD_S)
    except subprocess.TimeoutExpired:
        raise NoVerdict(f"{command[0]} stopped by the {GUARD_S} s guard, see {log}")
    if result.returncode != 0:
        raise NoVerdict(f"{command[0]} failed (exit {result.returncode}), see {log}")


# AIGER files and the miter

def read_aag(path):
    lines = Path(path).read_text().split("\n")
    header = lines[0].split()
    if header[0] != "aag" or any(int(x) for x in header[6:]):
        raise NoVerdict(f"{path}: not a plain ASCII AIGER file")
    count_i, count_l, count_o, count_a = map(int, header[2:6])
    position = 1
    inputs = [int(x) for x in lines[position:position + count_i]]
    position += count_i
    latches = []
    for line in lines[position:position + count_l]:
        fields = [int(x) for x in line.split()]
        latches.append((fields[0], fields[1], fields[2] if len(fields) > 2 else 0))
    position += count_l
    outputs = [int(x) for x in lines[position:position + count_o]]
    position += count_o
    ands = [tuple(int(x) for x in line.split()) for line in lines[position:position + count_a]]
    position += count_a
    names = {"i": {}, "l": {}, "o": {}}
    for line in lines[position:]:
        if not line or line.startswith("c"):
            break
        index, name = line[1:].split(" ", 1)
        names[line[0]][int(index)] = name
    if len(names["o"]) != count_o:
        raise NoVerdict(f"{path}: an output has no name")
    return {"inputs": inputs, "latches": latches, "outputs": outputs, "ands": ands, "names": names}


class Aig:
    """And-inverter graph with zero-initialized latches. Literal 2v is variable v, 2v+1 its complement."""

    def __init__(self):
        self.count = 0
        self.inputs = []
        self.latches = []
        self.ands = []
        self.strash = {}
        self.named_inputs = {}
        self.power_up = 0
        self.started = self.latch("started")
        self.latches[-1][1] = 1

    def variable(self):
        self.count += 1
        return 2 * self.count

    def input(self, name):
        if name not in self.named_inputs:
            literal = self.variable()
            self.inputs.append((literal, name))
            self.named_inputs[name] = literal
        return self.named_inputs[name]

    def latch(self, name):
        literal = self.variable()
        self.latches.append([literal, None, name])
        return literal

    def AND(self, a, b):
        a, b = min(a, b), max(a, b)
        if a == 0 or a ^ 1 == b:
            return 0
        if a == 1 or a == b:
            return b
        if (a, b) not in self.strash:
            literal = self.variable()
            self.ands.append((literal, a, b))
            self.strash[(a, b)] = literal
        return self.strash[(a, b)]

    def OR(self, a, b):
        return self.AND(a ^ 1, b ^ 1) ^ 1

    def XOR(self, a, b):
        return self.OR(self.AND(a, b ^ 1), self.AND(a ^ 1, b))

    def MUX(self, select, high, low):
        return self.OR(self.AND(select, high), self.AND(select ^ 1, low))

    def ALL(self, literals):
        result = 1
        for literal in literals:
            result = self.AND(result, literal)
        return result

    def ANY(self, literals):
        return self.ALL(literal ^ 1 for literal in literals) ^ 1

    def add_design(self, design, tag, clock, first_cycle=None, replace=None):
        """One copy of a design. Named inputs and power-up values are shared with the other copies."""
        first_cycle = first_cycle or {}
        mapped = {0: 0}
        for index, literal in enumerate(design["inputs"]):
            # Unnamed inputs stand for undefined bits and are private to each copy.
            name = design["names"]["i"].get(index, f"undefined.{tag}.{index}")
            value = self.input(name)
            if name == clock:
                # The clock is no clock in this model, but a clock gate's enable still selects on it
                # (low: the latch is open), so it is held low.
                value = 0
            elif name in first_cycle:
                value = self.MUX(self.started, value, first_cycle[name])
            if replace:
                value = replace(name, value)
            mapped[literal] = value
        latch_values = {}
        own_latches = []
        for index, (literal, _, init) in enumerate(design["latches"]):
            name = design["names"]["l"].get(index, f"unnamed.{tag}.{index}")
            state = self.latch(f"{tag}.{name}")
            own_latches.append(self.latches[-1])
            if init == literal:
                self.power_up += 1
                value = self.MUX(self.started, state, self.input("power_up." + name))
            elif init == 1:
                value = self.MUX(self.started, state, 1)
            else:
                value = state
            mapped[literal] = value
            for alias in [name] + name.split(" "):
                latch_values[alias] = value
        gates = {lhs: (a, b) for lhs, a, b in design["ands"]}

        def value_of(literal):
            stack = [literal & ~1]
            while stack:
                top = stack[-1]
                if top in mapped:
                    stack.pop()
                    continue
                if top not in gates:
                    raise NoVerdict(f"{tag}: literal {top} is never defined")
                missing = [x & ~1 for x in gates[top] if x & ~1 not in mapped]
                if missing:
                    stack.extend(missing)
                    continue
                a, b = gates[top]
                mapped[top] = self.AND(mapped[a & ~1] ^ (a & 1), mapped[b & ~1] ^ (b & 1))
                stack.pop()
            return mapped[literal & ~1] ^ (literal & 1)

        for entry, (_, next_literal, _) in zip(own_latches, design["latches"]):
            entry[1] = value_of(next_literal)
        outputs = {design["names"]["o"][index]: value_of(literal) for index, literal in enumerate(design["outputs"])}
        return outputs, latch_values

    def write(self, path, bad):
        number = {}
        for literal, _ in self.inputs:
            number[literal] = 2 * (len(number) + 1)
        for literal, _, _ in self.latches:
            number[literal] = 2 * (len(number) + 1)
        for literal, _, _ in self.ands:
            number[literal] = 2 * (len(number) + 1)

        def renumber(literal):
            return literal if literal < 2 else number[literal & ~1] | (literal & 1)

        with open(path, "wb") as stream:
            stream.write(b"aig %d %d %d 1 %d\n" % (len(number), len(self.inputs), len(self.latches), len(self.ands)))
            for _, next_literal, _ in self.latches:
                stream.write(b"%d\n" % renumber(next_literal))
            stream.write(b"%d\n" % renumber(bad))
            for lhs, a, b in self.ands:
                lhs, a, b = renumber(lhs), renumber(a), renumber(b)
                a, b = max(a, b), min(a, b)
                for delta in (lhs - a, a - b):
                    while delta >= 0x80:
                        stream.write(bytes([delta & 0x7F | 0x80]))
                        delta >>= 7
                    stream.write(bytes([delta]))
            for index, (_, name) in enumerate(self.inputs):
                stream.write(f"i{index} {name.replace(' ', '|')}\n".encode())
            stream.write(b"o0 bad\n")

    def simulate(self, frames, watch):
        """Values of the watched literals in each frame, for the input values given frame by frame."""
        value = {0: 0}
        state = {literal: 0 for literal, _, _ in self.latches}
        seen = []
        for frame in frames:
            for (literal, _), bit in zip(self.inputs, frame):
                value[literal] = bit
            value.update(state)
            for lhs, a, b in self.ands:
                value[lhs] = (value[a & ~1] ^ (a & 1)) & (value[b & ~1] ^ (b & 1))
            seen.append({name: value[literal & ~1] ^ (literal & 1) for name, literal in watch.items()})
            state = {literal: value[nxt & ~1] ^ (nxt & 1) for literal, nxt, _ in self.latches}
        return seen


def prove(aig, bad, name, work):
    """Signal correspondence, then pdr with no limit on conflicts, frames or time.
    Returns the counterexample's input frames, or None when the property is proved."""
    aig.write(work / f"{name}.aig", bad)
    reduce = f"read_aiger {name}.aig; strash; print_stats; scorr; print_stats; write_aiger {name}_reduced.aig"
    run(["yosys-abc", "-c", reduce], work / f"{name}_scorr.log", work)
    reduced = (work / f"{name}_reduced.aig").read_bytes().split(b"\n")
    if int(reduced[1 + int(reduced[0].split()[3])].split()[0]) == 0:
        return None

    check = f"read_aiger {name}_reduced.aig; pdr -F 0; print_status; write_cex -a {name}.cex"
    run(["yosys-abc", "-c", check], work / f"{name}_pdr.log", work)
    log = (work / f"{name}_pdr.log").read_text()
    status = re.findall(r"^Status = (-?\d+)", log, re.M)
    if status == ["1"] and "Property proved" in log:
        return None
    if status != ["0"]:
        raise NoVerdict(f"{name}: no verdict from the proof engine, see {work / (name + '_pdr.log')}")
    # The first line holds the latches' initial values, then one line of input values a cycle.
    frames = []
    for line in (work / f"{name}.cex").read_text().split("\n")[1:]:
        if not line.strip() or line.startswith("#"):
            break
        frames.append([int(bit) for bit in line.strip()])
    if any(len(frame) != len(aig.inputs) for frame in frames):
        raise NoVerdict(f"{name}: the counterexample does not match the miter")
    if not frames or not aig.simulate(frames, {"bad": bad})[-1]["bad"]:
        raise NoVerdict(f"{name}: the counterexample does not replay")
    return frames


# Units: the RTL with every module but the kept ones cut to free inputs and compared outputs

def unit_script(top, clock, sources, everything, cut, output, extra=""):
    lines = []
    if cut:
        tops = " ".join(f"--top {module}" for module in cut)
        lines += [f"read_slang -j 1 {' '.join(everything)} --ignore-assertions {tops}", "blackbox *"]
    lines += [
        f"read_slang -j 1 {' '.join(sources)} --top {top} --ignore-assertions -Wno-undefined-param-override",
        f"hierarchy -top {top}",
        "proc",
        "flatten",
        "memory_map",
        "opt_clean",
        "select -assert-none t:$mem* t:$memrd* t:$memwr* t:$meminit*",
    ]
    if cut:
        lines.append("expose -evert " + " ".join(f"t:{module}" for module in cut))
        lines.append("select -assert-none " + " ".join(f"t:{module}" for module in cut))
    lines += [
        extra,
        "formalff -declockgate",
        "opt_clean",
        "select -assert-none t:$dlatch* t:$adlatch t:$adff* t:$aldff* t:$dffsr* t:$sr t:$_DLATCH* t:$_SR_*",
        "select -assert-none r:CLK_POLARITY=0",
        f"select -assert-none t:$*ff* t:$*dff* %u %x:+[CLK] w:* %i w:{clock} %d",
        "formalff -clk2ff -ff2anyinit",
        "opt -keepdc -fast",
        "techmap",
        "opt -keepdc -fast",
        "setundef -anyseq",
        "aigmap",
        "opt_clean",
        "formalff -anyinit2ff -fine",
        "stat",
        f"write_aiger -ascii -symbols {output}",
    ]
    return "\n".join(line for line in lines if line) + "\n"


def dispatch_rules(aig, outputs, latches):
    rules = []
    for lane in range(LANES):
        port = f"gen_lane[{lane}].u_lane."
        issue = outputs[port + "col_valid"]
        column = [latches[f"u_weight_store.current_column[{lane}][{bit}]"] for bit in range(3)]
        rules.append(aig.OR(issue ^ 1, outputs[f"u_line_buffer.lane_ready[{lane}]"]))
        rules.append(aig.OR(aig.AND(issue, outputs[port + "col_last"]) ^ 1,
                            aig.ALL([column[2], column[1] ^ 1, column[0] ^ 1])))
    return aig.ALL(rules)


def main():
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    mutation = Path(sys.argv[1]).resolve()
    work = Path(sys.argv[2]).resolve()
    work.mkdir(parents=True, exist_ok=True)
    started = time.time()
    for tool in ("yosys", "yosys-abc", "sed"):
        if not shutil.which(tool):
            raise NoVerdict(f"{tool} is not on PATH")

    # Mutated copy
    original = REPO / STORE_FILE
    mutated = work / "rtl" / original.name
    mutated.parent.mkdir(exist_ok=True)
    result = subprocess.run(["sed", "-f", str(mutation), str(original)], capture_output=True, text=True)
    if result.returncode != 0:
        raise NoVerdict(f"sed failed on {mutation}: {result.stderr.strip()}")
    mutated.write_text(result.stdout)
    before = original.read_text().split("\n")
    after = result.stdout.split("\n")
    changed = [number for number, (a, b) in enumerate(zip(before, after), 1) if a != b]
    if len(before) != len(after) or len(changed) != 1:
        raise NoVerdict(f"the mutation must change exactly one line of {STORE_FILE}, it changes {len(changed)}")
    print(f"mutation: {STORE_FILE}:{changed[0]}: {after[changed[0] - 1].strip()}")

    # Units
    design = json.loads((REPO / "design.json").read_text())
    rtl = [REPO / name for name in design["files"]]
    models = [REPO / name for name in design["bench"]["files"] if name.startswith("tb/models/")]
    defined = {}
    for path in rtl + models:
        for module in re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M):
            defined[module] = path

    def files(modules, mutant=False):
        paths = [defined[module] for module in modules] if modules else list(defined.values())
        return [str(mutated) if mutant and path == original else str(path) for path in dict.fromkeys(paths)]

    store = [design["top"], "scl_weight_store", "scl_sram_512x32"]
    dispatch = store + ["scl_line_buffer", "scl_sram_256x32"]
    lane = ["scl_lane", "scl_clock_gate", "sky130_fd_sc_hd__sdlclkp_4"]
    cut = [module for module in defined if module not in dispatch + lane]
    scripts = {
        "store_original": unit_script(design["top"], "clk_core", files(store), files(None),
                                      cut + ["scl_line_buffer", "scl_lane"], "store_original.aag"),
        "store_mutant": unit_script(design["top"], "clk_core", files(store, True), files(None, True),
                                    cut + ["scl_line_buffer", "scl_lane"], "store_mutant.aag"),
        "dispatch": unit_script(design["top"], "clk_core", files(dispatch), files(None), cut + ["scl_lane"],
                                "dispatch.aag", "expose w:u_line_buffer.lane_ready"),
        "lane": unit_script("scl_lane", "clk", files(lane), [], [], "lane.aag"),
    }
    for name, script in scripts.items():
        (work / f"{name}.ys").write_text(script)
    start = time.time()
    with ThreadPoolExecutor(max_workers=4) as pool:
        jobs = [pool.submit(run, ["yosys", "-q", "-l", f"{name}.log", f"{name}.ys"], work / f"{name}.out", work)
                for name in scripts]
        for job in jobs:
            job.result()
    units = {name: read_aag(work / f"{name}.aag") for name in scripts}
    rows = [("units", "built", time.time() - start)]
    reset = {"u_core_reset.reset": 1}

    # Lane lemma: the lane behaves the same when the words it does not read are zero
    start = time.time()
    aig = Aig()

    def masked(name, literal):
        if name.startswith("col_weights["):
            return aig.AND(literal, aig.input("col_valid"))
        if name.startswith("col_leak["):
            return aig.ALL([literal, aig.input("col_valid"), aig.input("col_last")])
        return literal

    plain, _ = aig.add_design(units["lane"], "plain", "clk")
    hidden, _ = aig.add_design(units["lane"], "masked", "clk", replace=masked)
    if prove(aig, aig.ANY(aig.XOR(plain[name], hidden[name]) for name in plain), "lane", work) is not None:
        raise NoVerdict("the lane reads col_weights or col_leak outside col_valid, col_last")
    rows.append(("lane", "proved", time.time() - start))

    # Dispatch lemma, from the cycle after the reset. The two helper facts tie the column of the line
    # buffer to that of the weight store around an image start, and are proved along with the rules,
    # because without them the engine ran for 6 minutes without a verdict.
    start = time.time()
    aig = Aig()
    outputs, latches = aig.add_design(units["dispatch"], "original", "clk_core", reset)
    start_pending = aig.AND(latches["event_valid"], latches["event_close"] ^ 1)
    facts = [dispatch_rules(aig, outputs, latches)]
    for lane in range(LANES):
        buffer_column = [latches[f"u_line_buffer.lane_column[{lane}][{bit}]"] for bit in range(3)]
        store_column = [latches[f"u_weight_store.current_column[{lane}][{bit}]"] for bit in range(3)]
        in_step = aig.ALL(aig.XOR(a, b) ^ 1 for a, b in zip(buffer_column, store_column))
        active = aig.AND(latches[f"u_weight_store.lane_active[{lane}]"], start_pending ^ 1)
        facts.append(aig.OR(active ^ 1, in_step))
        cleared = aig.ALL([bit ^ 1 for bit in buffer_column] + [latches[f"u_line_buffer.window_full[{lane}]"] ^ 1,
                                                                latches[f"u_line_buffer.fifth_full[{lane}]"] ^ 1])
        facts.append(aig.OR(start_pending ^ 1, cleared))
    if prove(aig, aig.AND(aig.started, aig.ALL(facts) ^ 1), "dispatch", work) is not None:
        raise NoVerdict("the dispatch rules do not hold on the original RTL")
    rows.append(("dispatch", "proved", time.time() - start))

    # Store miter, from the reset, while the dispatch rules have held since the cycle after it
    start = time.time()
    aig = Aig()
    gold, gold_latches = aig.add_design(units["store_original"], "original", "clk_core", reset)
    gate, _ = aig.add_design(units["store_mutant"], "mutant", "clk_core", reset)
    if set(gold) != set(gate):
        raise NoVerdict("the two weight stores have different outputs")
    reads = {}
    for lane in range(LANES):
        port = f"gen_lane[{lane}].u_lane."
        reads[port + "col_weights"] = gold[port + "col_valid"]
        reads[port + "col_leak"] = aig.AND(gold[port + "col_valid"], gold[port + "col_last"])
    bases = {re.sub(r"\[\d+\]$", "", name) for name in gold}
    if not set(reads) <= bases:
        raise NoVerdict(f"the weight store unit lacks {sorted(set(reads) - bases)}")
    differences = {name: aig.AND(aig.XOR(gold[name], gate[name]), reads.get(re.sub(r"\[\d+\]$", "", name), 1))
                   for name in sorted(gold)}
    rules_now = aig.OR(aig.started ^ 1, dispatch_rules(aig, gold, gold_latches))
    broken = aig.latch("rules_broken")
    aig.latches[-1][1] = aig.OR(broken, rules_now ^ 1)
    bad = aig.ALL([aig.ANY(differences.values()), rules_now, broken ^ 1])
    frames = prove(aig, bad, "store", work)
    rows.append(("store", "proved" if frames is None else "differ", time.time() - start))

    print()
    print(f"{'step':10} {'result':8} {'seconds':>8}")
    for name, result, spent in rows:
        print(f"{name:10} {result:8} {spent:8.1f}")
    print(f"power-up values shared by name: {aig.power_up} latches over both weight stores")
    print()
    total = time.time() - started
    if frames is None:
        print(f"mutant proof: EQUIVALENT, the mutant changes no output of {design['top']} ({total:.0f} s)")
        return 0
    seen = aig.simulate(frames, differences)[-1]
    print(f"mutant proof: FAIL, outputs differ in cycle {len(frames) - 1} after the reset ({total:.0f} s):")
    for name in sorted(name for name, bit in seen.items() if bit):
        print(f"  {name}")
    return 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except NoVerdict as problem:
        print(f"mutant proof: FAIL, no verdict: {problem}")
    except KeyError as name:
        print(f"mutant proof: FAIL, no verdict: the units have no signal {name}")
    except Exception as problem:
        print(f"mutant proof: FAIL, no verdict: {type(problem).__name__}: {problem}")
    sys.exit(2)
