#!/usr/bin/env bash
# Timing exception proofs

set -u

root="$(cd "$(dirname "$0")/.." && pwd)"
build="${1:-$root/build/exceptions}"
limit="${PROOF_TIMEOUT:-300}"
failed=0

for tool in sby yosys yosys-abc z3 patch timeout; do
    command -v "$tool" > /dev/null || { echo "FAIL  tool $tool is missing"; exit 1; }
done
mkdir -p "$build"
build="$(cd "$build" && pwd)"
export PROOF_SOURCE="$build/source"

# copy the RTL with each bad case's change
for name in write_hold_bad_ready write_hold_bad_shift; do
    rm -rf "$PROOF_SOURCE/$name"
    mkdir -p "$PROOF_SOURCE/$name"
    cp -r "$root/rtl" "$PROOF_SOURCE/$name/"
    patch -s -p1 -d "$PROOF_SOURCE/$name" < "$root/tests/cases/$name.patch" \
        || { echo "FAIL  $name.patch does not apply"; exit 1; }
done

# The kernel word holds through the kernel store's write edge, and in shift
# the kernel store is never enabled. Each bad case must fail.
for entry in "proof PASS" "bad FAIL" "shift PASS" "shift_bad FAIL"; do
    set -- $entry
    log="$build/write_data_hold_$1.log"
    echo "running write_data_hold $1, expecting $2"
    (cd "$root/tests/proofs" && timeout "$limit" sby -f --prefix "$build/write_data_hold" write_data_hold.sby "$1") > "$log" 2>&1
    verdict="$(sed -n 's/.*DONE (\([A-Z]*\).*/\1/p' "$log" | tail -n 1)"
    if [ "${verdict:-UNDECIDED}" = "$2" ]; then
        echo "PASS  write_data_hold $1: $verdict"
    else
        echo "FAIL  write_data_hold $1: ${verdict:-UNDECIDED}, see $log"
        failed=1
    fi
done

exit "$failed"
