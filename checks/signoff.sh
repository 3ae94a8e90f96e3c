#!/bin/bash
# Both releases to GDS, their sign-off runs and the project's own checks; every step runs, and the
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

# The verdict of a sign-off run that ran in the background; its step passes on SIGNOFF PASS alone.
finish_signoff() {
    local name=$1
    echo "== $name: $(tail -n 1 "build/signoff_logs/$name.log")"
    if ! tail -n 1 "build/signoff_logs/$name.log" | grep -q "^SIGNOFF PASS"; then
        failures+=("$name")
        grep -E "^(FAIL|OPEN|ERROR) " "build/signoff_logs/$name.log"
        echo "   not passed, log in build/signoff_logs/$name.log"
    fi
}

# Release 1.0, the frozen block, and release 1.1, the image totals as an ECO on it
step flow make final
step eco_flow make eco

# The sign-off runs only read what the flows built, so they run beside the checks, one after the
# other: two at once ran out of memory in the routing check (its tile routers were killed).
echo "== signoff, eco_signoff: signoff run of both configurations, in turn, in the background"
{
    signoff run signoff/himalia_scl.toml --out build/signoff > build/signoff_logs/signoff.log 2>&1
    signoff run signoff/himalia_scl_eco.toml --out build/signoff_eco > build/signoff_logs/eco_signoff.log 2>&1
} &
runs=$!

step scan_shift make scan-check scan-check-bad
step four_state make xcheck xcheck-bad
step clock_tree make clock-check clock-check-bad
step sram_slew make sram-slew-check sram-slew-check-bad
step floorplan make floorplan-check floorplan-check-bad
step correlation make correlation correlation-bad
step mutant_proof make mutant-proof mutant-proof-bad
step base_views make base-check base-check-bad

step eco_scan_shift make eco-scan-check eco-scan-check-bad
step eco_four_state make eco-xcheck
step eco_clock_tree make eco-clock-check
step eco_sram_slew make eco-sram-slew-check
step handoff make handoff handoff-check handoff-check-bad

wait $runs
finish_signoff signoff
finish_signoff eco_signoff

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
if [ ${#failures[@]} -eq 0 ]; then
    echo "sign-off and the project's checks passed"
else
    exit 1
fi
