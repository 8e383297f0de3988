#!/bin/sh
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BENCH_SELFTEST_BUILD:-$root/build/bench_selftest}
cases=${BENCH_SELFTEST_CASES:-$root/tests/cases}
jobs=${BENCH_SELFTEST_JOBS:-4}
status=0
count=0

# Each case is a patch of the RTL that names one bench run and a text that
# the run's failure must contain. The case passes only when that run of the
# top-level bench ends in BENCH FAIL with the text on the patched copy. A
# case that changes only a comment checks the bench itself, through
# plusargs on its Run line that must make the run fail.
for patch in "$cases"/bench_*.patch; do
    [ -f "$patch" ] || continue
    count=$((count + 1))
    name=$(basename "$patch" .patch)
    run=$(sed -n 's/^Run: //p' "$patch")
    expected=$(sed -n 's/^Expected: BENCH FAIL //p' "$patch")
    work=$build/$name
    if [ -z "$run" ] || [ -z "$expected" ]; then
        echo "SELFTEST FAIL $name: no Run or Expected line"
        status=1
        continue
    fi

    # PATCHED COPY
    rm -rf "$work"
    mkdir -p "$work"
    cp -r "$root/rtl" "$work/rtl"
    if ! patch -s -p1 --no-backup-if-mismatch -d "$work" < "$patch"; then
        echo "SELFTEST FAIL $name: the patch does not apply"
        status=1
        continue
    fi

    # BUILD
    if ! verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
            -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$work/obj" --cc --main --exe \
            --prefix Vbench --top-module mle_tb -o bench --x-initial unique --x-assign unique \
            --output-groups "$jobs" --output-split-cfuncs 1000 \
            -I"$root/model" -I"$root/tb" -I"$work/rtl/top" -I"$work/rtl/tile" \
            "$root/model/macros/fakeram_256x64.v" "$root/model/macros/fakeregfile_128x64.v" \
            $(ls "$work"/rtl/top/*.v | sort) $(ls "$work"/rtl/tile/*.v | sort) \
            "$root/model/mle_model.sv" "$root/tb/mle_tb_ahb.sv" "$root/tb/mle_tb_tap.sv" "$root/tb/mle_tb.sv" \
            > "$work/build.log" 2>&1 \
        || ! make -s -C "$work/obj" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$work/build.log" 2>&1; then
        echo "SELFTEST FAIL $name: the bench does not build, see $work/build.log"
        status=1
        continue
    fi

    # RUN
    (cd "$root" && timeout 300 "$work/obj/bench" +verilator+seed+1 $run +period_ns=0.888) > "$work/run.log" 2>&1
    if grep -q "^BENCH FAIL" "$work/run.log" && grep "ERROR" "$work/run.log" | grep -qF "$expected"; then
        echo "SELFTEST PASS $name: BENCH FAIL $expected"
    else
        echo "SELFTEST FAIL $name: expected BENCH FAIL $expected in $run, see $work/run.log"
        status=1
    fi
done

if [ "$count" -eq 0 ]; then
    echo "SELFTEST FAIL no bench cases in $cases"
    exit 1
fi
exit $status
