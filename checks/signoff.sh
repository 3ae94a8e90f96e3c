#!/bin/bash
# The whole flow to GDS, the sign-off run and the project's own checks; every step runs, and the
# summary says which failed.
cd "$(dirname "$0")/.."
mkdir -p build/signoff_logs
failures=()

step() {
    local name=$1
    shift
    echo "== $name: $*"
    if "$@" > "build/signoff_logs/$name.log" 2>&1; then
        echo "   pass"
    else
        failures+=("$name")
        tail -n 20 "build/signoff_logs/$name.log"
        echo "   FAIL, log in build/signoff_logs/$name.log"
    fi
}

# Release 1.0, the frozen block
step flow make final
step signoff bash -c 'signoff run signoff/himalia_scl.toml --out build/signoff | tee /dev/stderr | tail -n 1 | grep -q "^SIGNOFF PASS"'
step scan_shift make scan-check scan-check-bad
step four_state make xcheck xcheck-bad
step clock_tree make clock-check clock-check-bad
step sram_slew make sram-slew-check sram-slew-check-bad
step floorplan make floorplan-check floorplan-check-bad
step correlation make correlation correlation-bad
step mutant_proof make mutant-proof mutant-proof-bad

# Release 1.1, the image totals as an ECO on the 1.0 block
step eco_flow make eco
step eco_signoff bash -c 'signoff run signoff/himalia_scl_eco.toml --out build/signoff_eco | tee /dev/stderr | tail -n 1 | grep -q "^SIGNOFF PASS"'
step eco_scan_shift make eco-scan-check eco-scan-check-bad
step eco_four_state make eco-xcheck
step eco_clock_tree make eco-clock-check
step eco_sram_slew make eco-sram-slew-check
step handoff make handoff handoff-check handoff-check-bad

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
if [ ${#failures[@]} -eq 0 ]; then
    echo "sign-off and the project's checks passed"
else
    exit 1
fi
