#!/usr/bin/env python3
"""Proof that LAST_TOTALS takes the totals of every completed image, whatever IMAGE_COUNT holds.

Usage: last_totals_proof.py [--mutation SED] RTL_DIR WORK_DIR

Exits with 0 on a proof, 1 on a counterexample and 2 when there is no verdict.
"""

import argparse
import os
import re
import shutil
import signal
import subprocess
import sys
import time
from pathlib import Path

REGISTER_FILE = "scl_regs.sv"
SOURCES = [REGISTER_FILE, "scl_sync.sv"]
GUARD_S = 120

PROPERTIES = """\
module last_totals_props (
  input logic        clk,
  input logic        rst,
  input logic        count_valid,
  input logic        count_done,
  input logic [15:0] image_count,
  input logic [8:0]  next_occupied,
  input logic [8:0]  next_erasure,
  input logic [8:0]  last_occupied,
  input logic [8:0]  last_erasure
);

  logic        started = 1'b0;
  logic        updated;
  logic [15:0] count_before;
  logic [8:0]  occupied_before;
  logic [8:0]  erasure_before;

  always_ff @(posedge clk) begin
    started <= 1'b1;
    updated <= !rst && count_valid && count_done;
    count_before <= image_count;
    occupied_before <= next_occupied;
    erasure_before <= next_erasure;
  end

  always_comb begin
    if (started && updated)
      totals_follow: assert (last_occupied == occupied_before && last_erasure == erasure_before);
    saturated_update: cover (started && updated && count_before == 16'hffff);
  end

endmodule

bind scl_regs last_totals_props u_last_totals_props (.*);
"""

# The registers of scl_regs have no initial value, so the first step starts from any state, a saturated
# count included. The cover shows that the assertion is reached with one.
SBY_FILE = """\
[tasks]
prove
cover

[options]
prove: mode prove
prove: depth 2
cover: mode cover
cover: depth 3

[engines]
smtbmc yices

[script]
read_slang -j 1 {sources} last_totals_props.sv --top scl_regs
prep -top scl_regs
select -assert-count 1 t:$check r:FLAVOR=assert %i
select -assert-count 1 t:$check r:FLAVOR=cover %i

[files]
{files}
"""

BEFORE = ["rst", "count_valid", "count_done", "image_count", "next_occupied", "next_erasure"]
AFTER = ["last_occupied", "last_erasure"]


class NoVerdict(Exception):
    pass


def run_task(task, work):
    log = work / f"{task}.log"
    with open(log, "w") as stream:
        process = subprocess.Popen(["sby", "-f", "last_totals.sby", task], cwd=work, stdout=stream,
                                   stderr=subprocess.STDOUT, start_new_session=True)
        try:
            code = process.wait(timeout=GUARD_S)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            process.wait()
            raise NoVerdict(f"{task} stopped by the {GUARD_S} s guard, see {log}")
    text = log.read_text()
    done = re.findall(r"DONE \((\w+), rc=(\d+)\)", text)
    if len(done) != 1 or int(done[0][1]) != code:
        raise NoVerdict(f"{task}: no verdict line in {log} (exit {code})")
    return done[0][0], text


def read_vcd(path):
    """Values of the scl_regs signals, by step."""
    names = {}
    scope = []
    steps = {}
    step = None
    step_code = None
    current = {}
    for line in path.read_text().split("\n") + ["#end"]:
        fields = line.split()
        if not fields:
            continue
        if fields[0] == "$scope":
            scope.append(fields[2])
        elif fields[0] == "$upscope":
            scope.pop()
        elif fields[0] == "$var" and fields[4] == "smt_step" and not scope:
            step_code = fields[3]
        elif fields[0] == "$var" and scope == ["scl_regs"]:
            names[fields[3]] = (fields[4], int(fields[2]))
        elif fields[0].startswith("#"):
            if step is not None:
                steps[step] = dict(current)
        elif fields[0].startswith("b") and len(fields) == 2 and fields[1] == step_code:
            step = int(fields[0][1:], 2)
        elif fields[0].startswith("b") and len(fields) == 2 and fields[1] in names:
            current[names[fields[1]][0]] = fields[0][1:]
        elif fields[0][0] in "01xz" and fields[0][1:] in names:
            current[names[fields[0][1:]][0]] = fields[0][0]
    widths = {name: width for name, width in names.values()}
    return steps, widths


def show(value, width):
    if width == 1:
        return value
    if not re.fullmatch(r"[01]+", value):
        return f"{width}'b{value}"
    return f"{width}'h{int(value, 2):0{(width + 3) // 4}x}"


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("rtl", metavar="RTL_DIR", type=Path)
    parser.add_argument("work", metavar="WORK_DIR", type=Path)
    parser.add_argument("--mutation", metavar="SED", type=Path)
    arguments = parser.parse_args()
    started = time.time()
    for tool in ("sby", "yosys", "yosys-smtbmc", "yices-smt2", "sed"):
        if not shutil.which(tool):
            raise NoVerdict(f"{tool} is not on PATH")

    # Sources, the register file mutated if asked
    work = arguments.work
    work.mkdir(parents=True, exist_ok=True)
    for name in SOURCES:
        source = arguments.rtl / name
        if not source.is_file():
            raise NoVerdict(f"{source} is missing")
        shutil.copy(source, work / name)
    print(f"rtl: {arguments.rtl}")
    if arguments.mutation:
        original = (work / REGISTER_FILE).read_text()
        result = subprocess.run(["sed", "-f", str(arguments.mutation), str(work / REGISTER_FILE)],
                                capture_output=True, text=True)
        if result.returncode != 0:
            raise NoVerdict(f"sed failed on {arguments.mutation}: {result.stderr.strip()}")
        before = original.split("\n")
        after = result.stdout.split("\n")
        changed = [number for number, (a, b) in enumerate(zip(before, after), 1) if a != b]
        if len(before) != len(after) or len(changed) != 1:
            raise NoVerdict(f"the mutation must change exactly one line of {REGISTER_FILE}, it changes {len(changed)}")
        (work / REGISTER_FILE).write_text(result.stdout)
        print(f"mutation: {REGISTER_FILE}:{changed[0]}: {after[changed[0] - 1].strip()}")

    (work / "last_totals_props.sv").write_text(PROPERTIES)
    files = SOURCES + ["last_totals_props.sv"]
    (work / "last_totals.sby").write_text(SBY_FILE.format(sources=" ".join(SOURCES), files="\n".join(files)))

    # Proof
    start = time.time()
    status, log = run_task("prove", work)
    print(f"prove: {status} ({time.time() - start:.1f} s)")
    if status == "FAIL":
        failed = re.findall(r"failed assertion \S+totals_follow at \S+ step (\d+)", log)
        trace = work / "last_totals_prove" / "engine_0" / "trace.vcd"
        if len(failed) != 1 or not trace.is_file():
            raise NoVerdict(f"the proof failed without a base-case counterexample, see {work / 'prove.log'}")
        step = int(failed[0])
        steps, widths = read_vcd(trace)
        if step - 1 not in steps or step not in steps or any(name not in steps[step - 1] for name in BEFORE + AFTER):
            raise NoVerdict(f"{trace} does not hold the failing step {step}")
        edge = ", ".join(f"{name} {show(steps[step - 1][name], widths[name])}" for name in BEFORE)
        result = ", ".join(f"{name} {show(steps[step][name], widths[name])}" for name in AFTER)
        print(f"last totals proof: counterexample at the edge into step {step}, before it {edge}, "
              f"after it {result} ({time.time() - started:.1f} s)")
        return 1
    if status != "PASS" or "successful proof by k-induction" not in log:
        raise NoVerdict(f"the proof ended with {status}, see {work / 'prove.log'}")

    # The saturated count must be reachable, or the proof says nothing about it
    start = time.time()
    status, log = run_task("cover", work)
    reached = re.findall(r"reached cover statement \S+saturated_update at \S+ step (\d+)", log)
    print(f"cover: {status} ({time.time() - start:.1f} s)")
    if status != "PASS" or len(reached) != 1:
        raise NoVerdict(f"no update with IMAGE_COUNT 16'hffff was reached, see {work / 'cover.log'}")
    print(f"cover: update with image_count 16'hffff reached at step {reached[0]}")

    print(f"last totals proof: proved, LAST_TOTALS follows every completed image at any IMAGE_COUNT "
          f"({time.time() - started:.1f} s)")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except NoVerdict as problem:
        print(f"last totals proof: no verdict, {problem}")
    except Exception as problem:
        print(f"last totals proof: no verdict, {type(problem).__name__}: {problem}")
    sys.exit(2)
