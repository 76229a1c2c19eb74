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
for tool in sby yosys yosys-abc z3 iverilog vvp python3 patch timeout; do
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

# Simulate the design and one mutated copy on the same stimulus. A results
# witness sees a change when the mutant's results differ from the case's and
# the original's match. An idle witness sees one when the ports differ only
# in cycles with res_valid low, and every result matches.
witness() {
    local name="$1"
    local kind="$2"
    local expect="$3"
    shift 3
    local label="witness $name $kind"
    local run="$build/witness"
    local start=$SECONDS
    local sources
    local version
    local reason=""

    echo "running $label, expecting $expect"
    mkdir -p "$run"
    sources="$(python3 -c "import json; print(' '.join(json.load(open('$root/design.json'))['files']))")"

    for version in original "$name"; do
        local rtl="$root/rtl"
        local log="$run/$version.$kind.log"

        rm -f "$run/$version.vvp" "$run/$version.$kind.ports"

        if [ "$version" != original ]; then
            rtl="$PROOF_SOURCE/$name/rtl"
        fi

        if ! (cd "$root" && iverilog -g2012 -o "$run/$version.vvp" -s mutant_witness_tb \
                sim/fakeram7_256x32.v sim/fakeram7_256x256.v sim/ICGx1_ASAP7_75t_L.v \
                $(echo "$sources" | sed "s#rtl/#$rtl/#g") tests/proofs/mutant_witness_tb.v) > "$log" 2>&1; then
            reason="the $version does not compile"
        fi
        (cd "$root" && timeout "$limit" vvp -n "$run/$version.vvp" "$@" +log="$run/$version.$kind.ports") >> "$log" 2>&1
        grep "^witness: .* received" "$log" | sed "s/^witness: /    $version: /"
    done

    # compare the two runs
    local original_line
    local mutant_line
    local differing
    local valid_differing

    original_line="$(grep "^witness: .* received" "$run/original.$kind.log")"
    mutant_line="$(grep "^witness: .* received" "$run/$name.$kind.log")"
    differing="$(diff "$run/original.$kind.ports" "$run/$name.$kind.ports" | grep '^[<>]' | cut -d ' ' -f 2 | sort -u | wc -l)"
    valid_differing="$(diff "$run/original.$kind.ports" "$run/$name.$kind.ports" | grep '^[<>].* res_valid 1 ' | cut -d ' ' -f 2 | sort -u | wc -l)"
    echo "    $differing cycles differ at the ports, $valid_differing of them with res_valid high"

    # A run that cannot be judged fails whatever was expected.
    local broken=""

    if [ -n "$reason" ]; then
        broken="$reason"
    elif [ -z "$original_line" ] || [ -z "$mutant_line" ]; then
        broken="a run did not finish"
    elif ! echo "$original_line" | grep -q " 0 mismatched"; then
        broken="the original's results do not match the case"
    elif [ "$kind" = results ] && echo "$mutant_line" | grep -q " 0 mismatched"; then
        reason="the mutant's results match the case"
    elif [ "$kind" = idle ] && ! echo "$mutant_line" | grep -q " 0 mismatched"; then
        reason="the mutant's results do not match the case"
    elif [ "$kind" = idle ] && { [ "$differing" -eq 0 ] || [ "$valid_differing" -ne 0 ]; }; then
        reason="the ports do not differ only while res_valid is low"
    fi

    if [ -z "$broken" ] && [ -z "$reason" ] && [ "$expect" = change ]; then
        echo "PASS  $label: change seen in $((SECONDS - start)) s"
        passed=$((passed + 1))
    elif [ -z "$broken" ] && [ -n "$reason" ] && [ "$expect" = "no change" ]; then
        echo "PASS  $label: no change seen, $reason, in $((SECONDS - start)) s"
        passed=$((passed + 1))
    else
        echo "FAIL  $label: ${broken:-${reason:-change seen}} in $((SECONDS - start)) s, see $run"
        failed=$((failed + 1))
    fi
}

# mutant 94, sequencer
prepare mutant_94_start_ok
prepare mutant_94_bad_rows_ignored
run sequencer proof PASS
run sequencer bad FAIL

# mutant 8, kernel loader
prepare mutant_8_shift_early
prepare mutant_8_bad_shift_beat3
run kernel_loader proof PASS
run kernel_loader bad FAIL

# mutant 8, the requantizer's reads of a loaded half, and the slot schedule
prepare mutant_8_bad_frame_unloaded
run descriptor_read proof PASS
run descriptor_read bad FAIL
run descriptor_read bad_read FAIL

# mutant 102, requantizer valid flag
# The strict task compares res_data in every cycle and must fail, because
# the mutant changes res_data while res_valid is low after two resets.
prepare mutant_102_valid_result
prepare mutant_102_bad_beat_stale
run requant proof PASS
run requant bad FAIL
run requant strict FAIL

# Mutants 10 and 102 change the ports, and these runs show it on the design.
# Mutant 8, which the proofs above show harmless, must show no change.
prepare mutant_10_order_drain
witness mutant_10_order_drain results change +duty=50 +seed=3
witness mutant_102_valid_result idle change +resets=1
witness mutant_8_shift_early results "no change" +duty=50 +seed=3

echo "$passed passed, $failed failed in $((SECONDS - begin)) s"

if [ "$failed" -ne 0 ]; then
    exit 1
fi
