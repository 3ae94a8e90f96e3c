#!/bin/bash
# The seven releases to GDS, the sign-off runs of the speed grade (release 1.4), of power recovery
# (release 1.5) and of its drop-in for 1.2 (release 1.6), and the project's own checks; every step
# runs, and the summary says which failed.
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

# Release 1.0, the frozen block, release 1.1, the image totals as an ECO on it, and release 1.2, the
# revision and search status as a metal-only ECO on 1.1
step flow make final
step eco_flow make eco
step eco12_flow make eco12
# Release 1.3, the compact derivative: the 1.2 sources implemented again in a 3:2 outline at 60%
step compact_flow make compact
# Release 1.4, the speed grade: the 1.2 sources retimed for 10.0 ns in 1.3's outline
step fast_flow make fast
# Release 1.5, power recovery: the speed grade with its SRAM and register clocks gated
step fast_lp_flow make fast-lp
# Release 1.6: release 1.5's design in 1.2's outline at 12.0 ns
step base_lp_flow make base-lp

# The sign-off runs only read what the flows built, so they run beside the checks. Each takes about
# 15 GB of the machine's 47 GB, so two go side by side: 1.6 in one place, and 1.5 then 1.4 in the
# other. The earlier releases' verdicts stand from their release runs while their base checks below
# find their views unchanged; their configurations stay runnable alone (make signoff-1.0 to
# signoff-1.3).
echo "== base_lp_signoff: signoff run of release 1.6's configuration, in the background"
signoff run signoff/himalia_scl_base_lp.toml --out build/signoff_base_lp > build/signoff_logs/base_lp_signoff.log 2>&1 &
blp_runs=$!
echo "== fast_lp_signoff, fast_signoff: signoff runs of 1.5's and then 1.4's configuration, in the background"
{ signoff run signoff/himalia_scl_fast_lp.toml --out build/signoff_fast_lp > build/signoff_logs/fast_lp_signoff.log 2>&1
  signoff run signoff/himalia_scl_fast.toml --out build/signoff_fast > build/signoff_logs/fast_signoff.log 2>&1; } &
fast_runs=$!

# Release 1.2's layout
step eco12_scan_shift make eco12-scan-check
step eco12_four_state make eco12-xcheck
step eco12_clock_tree make eco12-clock-check
step eco12_sram_slew make eco12-sram-slew-check
step last_totals_proof make last-totals-proof last-totals-proof-bad
step mutant_proof make mutant-proof mutant-proof-bad
step handoff make handoff handoff-check handoff-check-bad

# The compact derivative's layout
step compact_floorplan make compact-floorplan-check compact-floorplan-check-bad-compact
step compact_scan_shift make compact-scan-check compact-scan-check-bad
step compact_four_state make compact-xcheck compact-xcheck-bad
step compact_clock_tree make compact-clock-check compact-clock-check-bad-compact
step compact_sram_slew make compact-sram-slew-check compact-sram-slew-check-bad-compact
step compact_correlation make compact-correlation compact-correlation-bad
step compact_feed_points make compact-feed-points-check compact-feed-points-check-bad
step compact_handoff make handoff handoff-check handoff-check-bad RELEASE=1.3

# The speed grade's layout; its floorplan check holds it to 1.3's outline record, which must be this
# build's 1.3 layout
step fast_outline make fast-outline-check
step fast_floorplan make fast-floorplan-check fast-floorplan-check-bad-fast
step fast_scan_shift make fast-scan-check fast-scan-check-bad
step fast_scan_enable make fast-scan-enable-check fast-scan-enable-check-bad
step fast_four_state make fast-xcheck fast-xcheck-routed fast-xcheck-routed-bad
step fast_clock_tree make fast-clock-check fast-clock-check-bad-fast
step fast_sram_slew make fast-sram-slew-check fast-sram-slew-check-bad-fast
step fast_correlation make fast-correlation fast-correlation-bad
step fast_feed_points make fast-feed-points-check
step fast_handoff make handoff handoff-check handoff-check-bad RELEASE=1.4
step fast_lef make fast-lef-check fast-lef-check-bad

# Release 1.5's layout, against the same outline record
step fast_lp_floorplan make fast-lp-floorplan-check fast-lp-floorplan-check-bad-fast
step fast_lp_scan_shift make fast-lp-scan-check fast-lp-scan-check-bad
step fast_lp_scan_enable make fast-lp-scan-enable-check fast-lp-scan-enable-check-bad
step fast_lp_four_state make fast-lp-xcheck fast-lp-xcheck-routed fast-lp-xcheck-routed-bad
step fast_lp_clock_tree make fast-lp-clock-check fast-lp-clock-check-bad-fast
step fast_lp_sram_slew make fast-lp-sram-slew-check fast-lp-sram-slew-check-bad-fast
step fast_lp_correlation make fast-lp-correlation fast-lp-correlation-bad
step fast_lp_feed_points make fast-lp-feed-points-check
step fast_lp_handoff make handoff handoff-check handoff-check-bad RELEASE=1.5
step fast_lp_lef make fast-lp-lef-check

# Release 1.6's layout, against 1.2's outline record, which must be this build's 1.2 layout; the
# feed points of signoff/himalia_scl.base_power.toml hold since the floorplan check finds 1.2's grid
step base_lp_outline make base-lp-outline-check
step base_lp_floorplan make base-lp-floorplan-check base-lp-floorplan-check-bad-blp
step base_lp_scan_shift make base-lp-scan-check base-lp-scan-check-bad
step base_lp_scan_enable make base-lp-scan-enable-check base-lp-scan-enable-check-bad
step base_lp_four_state make base-lp-xcheck base-lp-xcheck-routed base-lp-xcheck-routed-bad
step base_lp_clock_tree make base-lp-clock-check base-lp-clock-check-bad-blp
step base_lp_sram_slew make base-lp-sram-slew-check base-lp-sram-slew-check-bad
step base_lp_correlation make base-lp-correlation base-lp-correlation-bad
step base_lp_handoff make handoff handoff-check handoff-check-bad RELEASE=1.6
step base_lp_lef make base-lp-lef-check
step capture_hold make fast-capture-hold fast-lp-capture-hold base-lp-capture-hold
step gate_enables make fast-gate-enables fast-lp-gate-enables base-lp-gate-enables
step hist_block make hist-block-test hist-block-test-bad
step valley_stop make valley-stop-test valley-stop-test-bad
step port_cases make port-cases-test port-cases-test-bad

# The 1.0 flow's own checks, and the 1.0 and 1.1 views against their release records
step floorplan make floorplan-check floorplan-check-bad
step correlation make correlation correlation-bad
step base_views make base-check base-check-bad
step base_views_1_1 make base-check-1.1 base-check-1.1-bad
step base_views_1_2 make base-check-1.2 base-check-1.2-bad
step base_views_1_3 make base-check-1.3 base-check-1.3-bad
step base_views_1_4 make base-check-1.4 base-check-1.4-bad
step base_views_1_5 make base-check-1.5 base-check-1.5-bad

wait $blp_runs
finish_signoff base_lp_signoff
wait $fast_runs
finish_signoff fast_lp_signoff
finish_signoff fast_signoff

# Reports that read the sign-off runs: power by unit of 1.5 and 1.6, and the SRAM duty of 1.4, 1.5 and
# 1.6 beside each run's SRAM power
step fast_lp_power make power-breakdown POWER_RUN=build/signoff_fast_lp POWER_CONFIG=signoff/himalia_scl_fast_lp.toml
step base_lp_power make base-lp-power-breakdown
step sram_duty make sram-duty sram-duty-bad POWER_RUN=build/signoff_fast
step fast_lp_sram_duty make fast-lp-sram-duty POWER_RUN=build/signoff_fast_lp POWER_CONFIG=signoff/himalia_scl_fast_lp.toml
step base_lp_sram_duty make base-lp-sram-duty

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
if [ ${#failures[@]} -eq 0 ]; then
    echo "sign-off and the project's checks passed"
else
    exit 1
fi
