#!/bin/bash
# Landing checks: each step runs in turn, and the summary line counts them.
cd "$(dirname "$0")/.."
mkdir -p build/ci
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local log=build/ci/$name.log
    local start=$(date +%s)
    echo "== $name: $*"
    if "$@" > "$log" 2>&1; then
        passed=$((passed + 1))
        echo "   pass ($(( $(date +%s) - start )) s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        tail -n 30 "$log"
        echo "   FAIL ($(( $(date +%s) - start )) s), log in $log"
    fi
}

# A sign-off run passes on OPEN or PARTIAL only with every failure on the pending list.
signoff_step() {
    local name=$1
    shift
    step "$name" bash -c 'signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\)"' _ "$@"
}

# A long sign-off run starts at once and is judged at the end, while the other steps run.
background_signoff() {
    local name=$1
    shift
    echo "== $name (in the background): signoff run $*"
    ( start=$(date +%s)
      if signoff run "$@" > build/ci/$name.log 2>&1 && tail -n 1 build/ci/$name.log | grep -q "^SIGNOFF \(PASS\|OPEN\|PARTIAL\)"; then
          echo "pass $(( $(date +%s) - start ))" > build/ci/$name.status
      else
          echo "fail $(( $(date +%s) - start ))" > build/ci/$name.status
      fi ) &
    background_pids+=($!)
    background_names+=("$name")
}
background_pids=()
background_names=()

# Release 1.6: the function checks of its sources (lock, design description, bench, mutants and
# coverage) run beside the rest. The earlier releases' function checks are left to make signoff,
# which signs off 1.4 and 1.5 in full and keeps the others' views to their records.
step base_lp_src make base-lp-src
background_signoff base_lp_function signoff/himalia_scl_base_lp.toml --only lock,design,bench,mutants,coverage --out build/signoff_base_lp_ci

# Release 1.0: the model, its vectors, the flow through global placement and the project's own checks
step model python3 model/test_model.py
step vectors bash -c 'rm -rf build/ci/cases && python3 model/gen_cases.py --out build/ci/cases > /dev/null && ls build/ci/cases | grep -q . && for case in build/ci/cases/*; do diff -r "$case" "tests/cases/${case##*/}" || exit 1; done'
step flow make gpl CHECKED_STAGE=stitch
step floorplan_check make floorplan-check floorplan-check-bad CHECKED_STAGE=stitch
step flow_check_bad make flow-check-bad CHECKED_STAGE=stitch
step names_check_bad make names-check-bad
step eqcheck make eqcheck eqcheck-bad
step xcheck make xcheck xcheck-bad
step mutant_proof make mutant-proof mutant-proof-bad

# Releases 1.1 and 1.2: the patched copies of the sources, their models, vectors and reset checks, and
# the proof that LAST_TOTALS takes every image whatever IMAGE_COUNT holds
step eco_src make eco-src
step eco_model bash -c 'cd build/eco/src && python3 model/test_model.py'
step eco_vectors bash -c 'rm -rf build/ci/eco_cases && (cd build/eco/src && python3 model/gen_cases.py --out ../../ci/eco_cases > /dev/null) && ls build/ci/eco_cases | grep -q . && for case in build/ci/eco_cases/*; do diff -r "$case" "build/eco/src/tests/cases/${case##*/}" || exit 1; done'
step eco_xcheck make eco-xcheck
step eco12_src make eco12-src
step eco12_model bash -c 'cd build/eco12/src && python3 model/test_model.py'
step eco12_vectors bash -c 'rm -rf build/ci/eco12_cases && (cd build/eco12/src && python3 model/gen_cases.py --out ../../ci/eco12_cases > /dev/null) && ls build/ci/eco12_cases | grep -q . && for case in build/ci/eco12_cases/*; do diff -r "$case" "build/eco12/src/tests/cases/${case##*/}" || exit 1; done'
step eco12_xcheck make eco12-xcheck
step last_totals_proof make last-totals-proof last-totals-proof-bad

# The histogram's same-site block, on the 1.0 RTL and the speed grade's sources, with its bad case
step hist_block make hist-block-test hist-block-test-bad

# The valley search's stop bound under load, valley_busy and clears in every state, on the 1.2 and
# the speed grade's sources, with its bad cases
step valley_stop make valley-stop-test valley-stop-test-bad

# Release 1.6's ports at chip level: transfers meeting the rise of a core or an AHB reset, and short
# closed images back to back, with the RTL before the mend as the bad case
step port_cases make port-cases-test port-cases-test-bad

# Release 1.3, the compact derivative, through global placement and the scan chains, with its
# floorplan check and its own bad case
step compact_flow make compact-gpl
step compact_floorplan_check make compact-floorplan-check compact-floorplan-check-bad-compact CHECKED_STAGE=stitch

# Release 1.5 through global placement and the scan chains: the outline record against the 1.3 layout,
# the floorplan check against the record with its bad case (a moved pin), the reset check of the
# gated RTL and sign-off's early checks on the stitched DEF
step fast_outline_check make fast-outline-check
step fast_lp_flow make fast-lp-gpl
step fast_lp_floorplan_check make fast-lp-floorplan-check fast-lp-floorplan-check-bad-fast CHECKED_STAGE=stitch
step fast_lp_xcheck make fast-lp-xcheck
signoff_step fast_lp_early signoff/himalia_scl_fast_lp.toml --early build/fast_lp/flow/stitch/himalia_scl.def --out build/signoff_fast_lp_early

# Release 1.6 through global placement and the scan chains: the stitched netlist proved equal to its
# RTL with its bad case (an inverted SRAM select), the floorplan check against 1.2's outline record with
# its bad case (a moved pin), the reset check of its RTL and sign-off's early checks on the stitched DEF
step base_lp_flow make base-lp-gpl
step base_lp_eqcheck make base-lp-eqcheck base-lp-eqcheck-bad
step base_lp_floorplan_check make base-lp-floorplan-check base-lp-floorplan-check-bad-blp CHECKED_STAGE=stitch
step base_lp_xcheck make base-lp-xcheck
signoff_step base_lp_early signoff/himalia_scl_base_lp.toml --early build/base_lp/flow/stitch/himalia_scl.def --out build/signoff_base_lp_early

# The background runs
for index in "${!background_pids[@]}"; do
    name=${background_names[$index]}
    wait "${background_pids[$index]}" || true
    echo "== $name"
    if read -r verdict seconds < build/ci/$name.status && [ "$verdict" = pass ]; then
        passed=$((passed + 1))
        echo "   pass ($seconds s)"
    else
        failed=$((failed + 1))
        failures+=("$name")
        tail -n 30 build/ci/$name.log
        echo "   FAIL, log in build/ci/$name.log"
    fi
done

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
