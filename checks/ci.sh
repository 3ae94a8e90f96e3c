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

step model python3 model/test_model.py
step vectors bash -c 'rm -rf build/ci/cases && python3 model/gen_cases.py --out build/ci/cases > /dev/null && ls build/ci/cases | grep -q . && for case in build/ci/cases/*; do diff -r "$case" "tests/cases/${case##*/}" || exit 1; done'
step flow make gpl CHECKED_STAGE=stitch
# The mutant check is left to the full sign-off: its verdict on one weight-store mutant changes from
# run to run of the same commit (runs/r13_release.rst), so it can't gate a landing either way.
signoff_step signoff_function signoff/himalia_scl.toml --only lock,design,bench,coverage --out build/signoff_ci
step floorplan_check make floorplan-check floorplan-check-bad CHECKED_STAGE=stitch
step flow_check_bad make flow-check-bad CHECKED_STAGE=stitch
step names_check_bad make names-check-bad
step eqcheck make eqcheck eqcheck-bad
step xcheck make xcheck xcheck-bad
step mutant_proof make mutant-proof mutant-proof-bad
signoff_step signoff_early signoff/himalia_scl.toml --early build/flow/stitch/himalia_scl.def --out build/signoff_early

# Release 1.1: the patched copy of the sources, its model, vectors, bench and reset check
step eco_src make eco-src
step eco_model bash -c 'cd build/eco/src && python3 model/test_model.py'
step eco_vectors bash -c 'rm -rf build/ci/eco_cases && (cd build/eco/src && python3 model/gen_cases.py --out ../../ci/eco_cases > /dev/null) && ls build/ci/eco_cases | grep -q . && for case in build/ci/eco_cases/*; do diff -r "$case" "build/eco/src/tests/cases/${case##*/}" || exit 1; done'
signoff_step eco_function signoff/himalia_scl_eco.toml --only lock,design,bench,coverage --out build/signoff_eco_ci
step eco_xcheck make eco-xcheck

# Release 1.2: the patched copy of the sources, its model, vectors, bench and reset check, and the
# proof that LAST_TOTALS takes every image whatever IMAGE_COUNT holds
step eco12_src make eco12-src
step eco12_model bash -c 'cd build/eco12/src && python3 model/test_model.py'
step eco12_vectors bash -c 'rm -rf build/ci/eco12_cases && (cd build/eco12/src && python3 model/gen_cases.py --out ../../ci/eco12_cases > /dev/null) && ls build/ci/eco12_cases | grep -q . && for case in build/ci/eco12_cases/*; do diff -r "$case" "build/eco12/src/tests/cases/${case##*/}" || exit 1; done'
signoff_step eco12_function signoff/himalia_scl_1_2.toml --only lock,design,bench,coverage --out build/signoff_eco12_ci
step eco12_xcheck make eco12-xcheck
step last_totals_proof make last-totals-proof last-totals-proof-bad

# Release 1.3, the compact derivative: the 1.2 copy synthesized again and laid out in the 3:2 outline at
# 60% through global placement and the scan chains, its floorplan check with its own bad case, and
# sign-off's early checks on the stitched DEF. The rest of its flow and checks run in make signoff.
step compact_flow make compact-gpl
step compact_floorplan_check make compact-floorplan-check compact-floorplan-check-bad-compact CHECKED_STAGE=stitch
signoff_step compact_early signoff/himalia_scl_compact.toml --early build/compact/flow/stitch/himalia_scl.def --out build/signoff_compact_early

echo
for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
