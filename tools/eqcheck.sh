#!/bin/bash
# Equivalence of a stage netlist with the RTL: tools/eqcheck.sh WORK_DIR DATABASE [EDIT_TCL]
# Exits with the checker's code (0 only for a proof), or 5 when a step before it fails.
set -uo pipefail

work=$1
database=$2
edit=${3:-}
threads=${EQ_THREADS:-8}
budget_s=${EQ_BUDGET_S:-1800}
tools_dir=$(cd "$(dirname "$0")" && pwd)

fail() {
    echo "eqcheck.sh: $*" >&2
    exit 5
}

for name in DESIGN_TOP RTL_FILES SYNTH_DIR PDK_ROOT; do
    [ -n "${!name:-}" ] || fail "$name is not set"
done
for file in "$database" $RTL_FILES $edit; do
    [ -f "$file" ] || fail "missing $file"
done
cell_lib=$(readlink -f "$PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib")
[ -f "$cell_lib" ] || fail "missing $cell_lib"
models=$(ls tb/models/sky130_sram_*.v 2>/dev/null) || fail "no SRAM models in tb/models"

# The checker refuses a path through a symbolic link and inputs in its own folder, so it runs in the
# resolved work folder with every input one level below.
mkdir -p "$work" || fail "cannot make $work"
work=$(cd "$work" && pwd -P)
inputs=$work/inputs
rm -rf "$inputs" "$work"/{report.json,eqcheck.log,run.log,job.yaml,differences.txt}
mkdir -p "$inputs"
database=$(readlink -f "$database")
[ -n "$edit" ] && edit=$(readlink -f "$edit")

# Reference from the RTL
# The SRAM models only give the boxes their pins. scan_out is tied low in the RTL and carries the
# chains in the netlist, so it is left out on both sides.
gatesyn ref --top "$DESIGN_TOP" --names slang --threads "$threads" --lib "$cell_lib" \
    --blackbox sky130_sram_1kbyte_1rw1r_32x256_8 --blackbox sky130_sram_2kbyte_1rw1r_32x512_8 \
    --remove-port scan_out --findings "$inputs/reference.findings" -o "$inputs/reference.v" \
    $RTL_FILES $models > "$work/reference.log" 2>&1 \
    || { tail -n 20 "$work/reference.log"; fail "reference failed, see $work/reference.log"; }

# An x that the netlist may fill in, or a read past the end of an array, can leave the proof open.
grep -h "^x \|^undriven \|^warning .*can pass the end" "$inputs/reference.findings" | sed 's/^/reference: /'

# Netlist from the stage database
EQ_DATABASE=$database EQ_NETLIST=$inputs/netlist.v EQ_EDIT=$edit \
    laypnr -threads "$threads" -no_splash -exit "$tools_dir/eqcheck_netlist.tcl" > "$work/netlist.log" 2>&1 \
    || { tail -n 20 "$work/netlist.log"; fail "netlist failed, see $work/netlist.log"; }
[ -s "$inputs/netlist.v" ] || fail "no netlist written, see $work/netlist.log"

# Hints from the synthesis stages
# The stages name the SRAM macros without defining them, and the checker leaves out a stage that it
# can't read, so every stage file gets the box modules appended. Hints are only a guide to the search.
[ -d "$SYNTH_DIR/stages" ] || fail "missing $SYNTH_DIR/stages"
cp -r "$SYNTH_DIR/stages" "$inputs/stages"
for file in "$inputs"/stages/*.v; do
    grep -q "^module sky130_sram_1kbyte_1rw1r_32x256_8" "$file" \
        || grep -v "generated-by" "$inputs/reference.v.boxes" >> "$file"
done

sed -e "s|@TOP@|$DESIGN_TOP|g" -e "s|@CELL_LIB@|$cell_lib|g" \
    -e "s|@THREADS@|$threads|g" -e "s|@BUDGET_S@|$budget_s|g" \
    "$tools_dir/eqcheck_job.yaml" > "$work/job.yaml"

# Proof
# The outer time-out only catches a hang past the checker's own budget.
cd "$work"
start=$(date +%s)
timeout $((budget_s + 300)) eqcheck --config job.yaml > run.log 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
grep -h "Verdict:" run.log
python3 -c 'import json, sys
for difference in json.load(open(sys.argv[1]))["comparison"]["differences"]:
    print(difference["golden"])' report.json > differences.txt 2>/dev/null || : > differences.txt
sed 's/^/difference at /' differences.txt | head -n 16
[ $status -eq 124 ] && echo "eqcheck.sh: the checker was stopped after $((budget_s + 300)) s"
echo "eqcheck.sh: exit $status after $seconds s, see $work"
if [ $status -eq 0 ] && ! grep -q "Verdict: EQUIVALENT (exit 0)" run.log; then
    fail "exit 0 without a verdict of equivalence"
fi
exit $status
