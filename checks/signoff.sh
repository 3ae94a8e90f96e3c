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

step flow make final
step signoff bash -c 'signoff run signoff/himalia_scl.toml --out build/signoff | tee /dev/stderr | tail -n 1 | grep -q "^SIGNOFF PASS"'
step scan_shift make scan-check scan-check-bad
step four_state make xcheck xcheck-bad
step clock_tree make clock-check clock-check-bad
step sram_slew make sram-slew-check sram-slew-check-bad
step floorplan make floorplan-check floorplan-check-bad
step correlation make correlation correlation-bad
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
