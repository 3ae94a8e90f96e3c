# Bad cases for checks/power_breakdown.py, written from real results at run time
#   python3 tests/cases/power_breakdown_bad/make_cases.py table SIGNOFF_RUN OUT
#   python3 tests/cases/power_breakdown_bad/make_cases.py duty BENCH_LOG OUT
# A table case is a copy of the run's report and power table in OUT/NAME, a duty case a log OUT/NAME.log.
import json
import shutil
import sys
from pathlib import Path

mode, source, out = sys.argv[1], Path(sys.argv[2]), Path(sys.argv[3])


def table_case(name, lines, report):
    folder = out / name
    shutil.rmtree(folder, ignore_errors=True)
    (folder / "power").mkdir(parents=True)
    (folder / "power" / "instances.tsv").write_text("".join(lines))
    (folder / "report.json").write_text(json.dumps(report, indent=1))
    print(f"make_cases: {folder}")


def duty_case(name, lines):
    out.mkdir(parents=True, exist_ok=True)
    (out / f"{name}.log").write_text("".join(lines))
    print(f"make_cases: {out / name}.log")


if mode == "table":
    lines = (source / "power" / "instances.tsv").read_text().splitlines(keepends=True)
    report = json.loads((source / "report.json").read_text())
    half = len(lines) // 2

    # A copy that stopped in the middle of a line, as when the disk filled up
    cut = "\t".join(lines[half].split("\t")[:3])
    table_case("cut_line", lines[:half] + [cut], report)

    # A copy that stopped at the end of a line, 100 lines short: every line reads, about 0.5 mW is gone
    table_case("short_table", lines[:-100], report)

    # A report without one of the power figures
    del report["figures"]["leakage_power_mw"]
    table_case("no_figure", lines, report)

elif mode == "duty":
    lines = source.read_text().splitlines(keepends=True)
    if sum(line.startswith("sram_duty: ") and " words " in line for line in lines) != 9:
        sys.exit(f"make_cases: {source} is not a complete run with nine SRAM lines")

    # One wrapper without its monitor line
    duty_case("one_missing", [line for line in lines if "u_bank2.u_sram_duty words" not in line])

    # A run that ended before the bench's verdict and the monitors' final lines
    duty_case("cut_short", lines[:next(index for index, line in enumerate(lines) if line.strip() == "BENCH PASS")])

    # Every monitor line, but no verdict
    duty_case("no_pass", [line for line in lines if line.strip() != "BENCH PASS"])

else:
    sys.exit(f"make_cases: mode {mode}, expected table or duty")
