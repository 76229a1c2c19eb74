#!/usr/bin/env bash
# Continuous integration checks
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()
mkdir -p build/ci

# run one step, logging it, and count the outcome
step() {
    local name="$1"
    shift
    echo "ci: $name"
    if "$@" > "build/ci/$name.log" 2>&1; then
        echo "ci: $name PASS"
        passed=$((passed + 1))
    else
        echo "ci: $name FAIL (build/ci/$name.log)"
        tail -n 25 "build/ci/$name.log"
        failed=$((failed + 1))
        failures+=("$name")
    fi
}

# a step that must fail on its bad input
must_fail() {
    local name="$1"
    shift
    echo "ci: $name"
    if "$@" > "build/ci/$name.log" 2>&1; then
        echo "ci: $name FAIL, the check passed on a bad input (build/ci/$name.log)"
        failed=$((failed + 1))
        failures+=("$name")
    else
        echo "ci: $name PASS, the check failed on its bad input"
        passed=$((passed + 1))
    fi
}

# the sign-off command's verdict line must not be FAIL or ERROR
signoff_step() {
    local name="$1"
    shift
    step "$name" bash -c "signoff run signoff/bellbird_dwc.toml $* | tee /dev/stderr | tail -n 1 | grep -q '^SIGNOFF \(PARTIAL\|OPEN\|PASS\)'"
}

# function: lock, design, bench, coverage and mutants
signoff_step signoff-function --only lock,design,bench,coverage,mutants --out build/ci/function

# reference model and generated cases
step model-selftest python3 model/bellbird_model.py --selftest
must_fail model-bad-case python3 model/bellbird_model.py --vectors tests/cases/requant_edges_bad.txt
step cases-regenerate python3 model/gen_cases.py --check

# bench at the other widths, with a broken lane and a slot refilled while full
step h-range scripts/h_range.sh
must_fail h-range-bad-lane scripts/h_range.sh --h 3 --patch tests/cases/h_range_bad_lane.patch
step requant-slot-assertion bash -c "! scripts/h_range.sh --h 2 --patch tests/cases/requant_slot_never_freed.patch > build/ci/slot.log 2>&1 && grep -q 'slot refilled while full' build/ci/slot.log"

# four-state reset simulation
step reset-xcheck scripts/reset_xcheck.sh rtl
must_fail reset-xcheck-bad scripts/reset_xcheck.sh rtl --patch tests/cases/reset_xcheck_lost_reset.patch

# mutant proofs, each with its failing case
step prove-mutants scripts/prove_mutants.sh

# timing exception proofs, each with its failing case
step prove-exceptions scripts/prove_exceptions.sh build/exceptions

# LEF keep-out check
must_fail lef-keepout-bad python3 scripts/check_lef_keepout.py tests/cases/lef_keepout_bad.lef
step lef-keepout-cut bash -c "python3 scripts/lef_keepout.py tests/cases/lef_keepout_bad.lef build/ci/cut.lef && python3 scripts/check_lef_keepout.py build/ci/cut.lef"

# stuck-at ATPG on the small netlist, with its failing case
step atpg-small make --no-print-directory -f flow/atpg.mk atpg-small
step atpg-small-bad make --no-print-directory -f flow/atpg.mk atpg-small-bad

# flow through placement, with its checks and their bad cases
step flow-global-place make --no-print-directory ci-flow
step flow-place make --no-print-directory place
step check-flow make --no-print-directory check-flow
step check-flow-bad make --no-print-directory check-flow-bad
step check-floorplan make --no-print-directory check-floorplan
step check-floorplan-bad make --no-print-directory check-floorplan-bad
step check-depth make --no-print-directory check-depth
step check-depth-bad make --no-print-directory check-depth-bad
# the routed check's keep-out items, failing on a cell, wire, via and patch
# added to the placed database, since CI builds no routing
step check-routed-keepout-bad make --no-print-directory check-routed-keepout-bad \
    ROUTED=build/flow/results/asap7/bellbird_dwc/base/3_place.odb

# constraints and taps on the placed database
signoff_step signoff-early --early build/flow/results/asap7/bellbird_dwc/base/3_place.odb --out build/ci/early

# summary
for name in "${failures[@]}"; do
    echo "ci: failed $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
