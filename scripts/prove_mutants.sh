#!/usr/bin/env bash
# Mutant proofs

set -u

root="$(cd "$(dirname "$0")/.." && pwd)"
build="$root/build/proofs"
proofs="$root/tests/proofs"
cases="$root/tests/cases"
limit="${PROOF_TIMEOUT:-1800}"
passed=0
failed=0

# check the tools
for tool in sby yosys yosys-abc z3 yices-smt2 patch timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL  tool $tool is missing"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

mkdir -p "$build"

# Apply a mutation to a copy of the RTL, in the folder that the .sby files name.
prepare() {
    local name="$1"
    local target="$build/source/$name"

    rm -rf "$target"
    mkdir -p "$target"
    cp -r "$root/rtl" "$target/"
    patch -s -p1 -d "$target" < "$cases/$name.patch"
}

# Run one task of a proof and compare its verdict with the expected one.
run() {
    local proof="$1"
    local task="$2"
    local expect="$3"
    local label="$proof $task"
    local log="$build/${proof}_$task.log"
    local start=$SECONDS
    local verdict

    echo "running $label, expecting $expect"
    (cd "$proofs" && timeout "$limit" sby -f --prefix "$build/$proof" "$proof.sby" "$task") > "$log" 2>&1
    verdict="$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$log" | tail -n 1)"
    grep -E "summary: (engine|successful|  failed)" "$log" | sed 's/^SBY [0-9:]* \[[^]]*\] /    /'

    if [ -z "$verdict" ]; then
        verdict="UNDECIDED"
    fi

    if [ "$verdict" = "$expect" ]; then
        echo "PASS  $label: $verdict in $((SECONDS - start)) s"
        passed=$((passed + 1))
    else
        echo "FAIL  $label: $verdict in $((SECONDS - start)) s, see $log"
        failed=$((failed + 1))
    fi
}

# mutant 93, sequencer
prepare mutant_93_start_ok
prepare mutant_93_bad_rows_ignored
run sequencer proof PASS
run sequencer bad FAIL

# mutant 27, MAC array and requantizer
prepare mutant_27_hold_load
prepare mutant_27_bad_lane_ignored
run mac_array proof PASS
run mac_array bad FAIL

echo "$passed passed, $failed failed"

if [ "$failed" -ne 0 ]; then
    exit 1
fi
