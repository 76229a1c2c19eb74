#!/usr/bin/env bash
# Mutant proofs

set -u

root="$(cd "$(dirname "$0")/.." && pwd)"
build="${1:-${PROOF_BUILD:-$root/build/proofs}}"
proofs="$root/tests/proofs"
cases="$root/tests/cases"
limit="${PROOF_TIMEOUT:-300}"
passed=0
failed=0
begin=$SECONDS

# check the tools
for tool in sby yosys yosys-abc z3 patch timeout; do
    if ! command -v "$tool" > /dev/null; then
        echo "FAIL  tool $tool is missing"
        echo "0 passed, 1 failed"
        exit 1
    fi
done

mkdir -p "$build"
build="$(cd "$build" && pwd)"

# The .sby files name the mutated copies through this variable.
export PROOF_SOURCE="$build/source"
echo "proofs in $build, $limit s allowed for each"

# Apply a mutation to a copy of the RTL.
prepare() {
    local name="$1"
    local target="$PROOF_SOURCE/$name"

    rm -rf "$target"
    mkdir -p "$target"
    cp -r "$root/rtl" "$target/"

    if ! patch -s -p1 -d "$target" < "$cases/$name.patch"; then
        echo "FAIL  $name.patch does not apply"
        failed=$((failed + 1))
    fi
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

# mutant 8, kernel loader
prepare mutant_8_shift_early
prepare mutant_8_bad_shift_beat3
run kernel_loader proof PASS
run kernel_loader bad FAIL

# mutant 8, the requantizer's reads of a loaded half
prepare mutant_8_bad_frame_unloaded
run descriptor_read proof PASS
run descriptor_read bad FAIL
run descriptor_read bad_read FAIL

echo "$passed passed, $failed failed in $((SECONDS - begin)) s"

if [ "$failed" -ne 0 ]; then
    exit 1
fi
