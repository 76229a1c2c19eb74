#!/usr/bin/env bash
# Bench runs at H = 1 and H = 3
set -euo pipefail
cd "$(dirname "$0")/.."

patch=""
widths="1 3"
while [ $# -gt 0 ]; do
    case "$1" in
        --patch) patch="$2"; shift 2 ;;
        --h) widths="$2"; shift 2 ;;
        *) echo "h_range: unknown argument $1"; exit 2 ;;
    esac
done
tests="+test=short +test=groups +test=workload +test=random+seed=1"
failed=0

for h in $widths; do
    work="build/h_range/H$h${patch:+-patched}"
    rm -rf "$work"
    mkdir -p "$work/rtl"

    # set the top's default width, since the bench names no parameter
    cp rtl/*.v "$work/rtl/"
    if [ -n "$patch" ]; then
        echo "h_range: applying $patch"
        patch -s -d "$work" -p1 < "$patch"
    fi
    sed -i -E "s/^(\s*parameter H = )[0-9]+/\1$h/" "$work/rtl/bellbird_dwc.v"
    grep -q "parameter H = $h" "$work/rtl/bellbird_dwc.v" || { echo "h_range: FAIL, H not set to $h"; exit 1; }
    sources=$(python3 -c "import json;print(' '.join(json.load(open('design.json'))['files']))" | sed "s#rtl/#$work/rtl/#g")

    # compile the bench
    echo "h_range: compiling the bench at H = $h"
    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-TIMESCALEMOD -Wno-ZERODLY --cc --main --exe --build -j 4 --prefix Vbench \
        --top-module bellbird_dwc_tb -o bench --x-initial unique --x-assign unique \
        --Mdir "$work/obj" -Itb sim/*.v $sources tb/bellbird_dwc_tb.sv > "$work/compile.log" 2>&1 \
        || { echo "h_range: FAIL, the bench did not compile at H = $h ($work/compile.log)"; exit 1; }

    # run each test from the project's root, where the bench finds its cases
    for test in $tests; do
        log="$work/run${test//[+=]/_}.log"
        "$work/obj/bench" +verilator+seed+1 ${test//+seed/ +seed} +period_ns=1 > "$log" 2>&1 || true
        if grep -q "^BENCH PASS" "$log" && ! grep -q "%Error\|BENCH FAIL" "$log"; then
            echo "h_range: H = $h $test PASS, $(grep -m1 '^FIGURE cycles' "$log" | cut -d' ' -f3) cycles"
        else
            echo "h_range: H = $h $test FAIL ($log)"
            grep -m3 "BENCH FAIL\|%Error\|requant" "$log" || tail -n 3 "$log"
            failed=1
        fi
    done
done

if [ "$failed" -ne 0 ]; then
    echo "h_range: FAIL"
    exit 1
fi
echo "h_range: PASS"
