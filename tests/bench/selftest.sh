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
# top-level bench ends in BENCH FAIL with the text on the patched copy.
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

# The ECO of release 1.2 comes as two patches, one of the RTL and one of the
# bench that adds +test=counts_aborted. On the frozen RTL that run must end
# in BENCH FAIL with each of the texts below, and on the patched RTL in BENCH
# PASS. Only a core reset after the core's answer can load the counts on the
# frozen RTL, so its text shows that the bench reaches the late resets. On
# the patched RTL a sweep cut to two reset offsets must fail the run's case
# count.
eco_work=$build/eco_counts_aborted
eco_run="+test=counts_aborted"

eco_build() {
    verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
            -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --Mdir "$eco_work/$1" --cc --main --exe \
            --prefix Vbench --top-module mle_tb -o bench --x-initial unique --x-assign unique \
            --output-groups "$jobs" --output-split-cfuncs 1000 \
            -I"$eco_work/model" -I"$eco_work/tb" -I"$eco_work/rtl/top" -I"$eco_work/rtl/tile" \
            "$eco_work/model/macros/fakeram_256x64.v" "$eco_work/model/macros/fakeregfile_128x64.v" \
            $(ls "$eco_work"/rtl/top/*.v | sort) $(ls "$eco_work"/rtl/tile/*.v | sort) \
            "$eco_work/model/mle_model.sv" "$eco_work/tb/mle_tb_ahb.sv" "$eco_work/tb/mle_tb_tap.sv" \
            "$eco_work/tb/mle_tb.sv" > "$eco_work/$1.log" 2>&1 \
        && make -s -C "$eco_work/$1" -f Vbench.mk -j "$jobs" OPT_FAST=-O1 OPT_GLOBAL=-O1 >> "$eco_work/$1.log" 2>&1
}

eco_bench_run() {
    (cd "$root" && timeout 300 "$eco_work/$1/bench" +verilator+seed+1 $2 +period_ns=0.888) > "$eco_work/$3.log" 2>&1
}

eco_fails_with() {
    if grep -q "^BENCH FAIL" "$eco_work/$1.log" && grep "ERROR" "$eco_work/$1.log" | grep -qF "$2"; then
        echo "SELFTEST PASS eco_counts_aborted $1: BENCH FAIL $2"
    else
        echo "SELFTEST FAIL eco_counts_aborted $1: expected BENCH FAIL $2, see $eco_work/$1.log"
        eco_status=1
    fi
}

eco_case() {
    eco_status=0

    # FROZEN RTL
    rm -rf "$eco_work"
    mkdir -p "$eco_work"
    cp -r "$root/rtl" "$root/tb" "$root/model" "$eco_work/"
    if ! patch -s -p1 --no-backup-if-mismatch -d "$eco_work" < "$root/eco/bench_counts_aborted.patch"; then
        echo "SELFTEST FAIL eco_counts_aborted: the bench patch does not apply"
        return 1
    fi
    if ! eco_build obj_frozen; then
        echo "SELFTEST FAIL eco_counts_aborted: the bench does not build, see $eco_work/obj_frozen.log"
        return 1
    fi
    eco_bench_run obj_frozen "$eco_run" frozen
    eco_fails_with frozen "READ_COUNTS ended ABORTED by pending MBIST loaded"
    eco_fails_with frozen "READ_COUNTS ended ABORTED by running MBIST loaded"
    eco_fails_with frozen "READ_COUNTS ended ABORTED by a core reset loaded"

    # PATCHED RTL
    if ! patch -s -p1 --no-backup-if-mismatch -d "$eco_work" < "$root/eco/rtl_counts_aborted.patch"; then
        echo "SELFTEST FAIL eco_counts_aborted: the RTL patch does not apply"
        return 1
    fi
    if ! eco_build obj_patched; then
        echo "SELFTEST FAIL eco_counts_aborted: the bench does not build on the patched RTL, see $eco_work/obj_patched.log"
        return 1
    fi
    eco_bench_run obj_patched "$eco_run" patched
    if grep -q "^BENCH PASS" "$eco_work/patched.log" && ! grep -q "ERROR" "$eco_work/patched.log"; then
        echo "SELFTEST PASS eco_counts_aborted patched: BENCH PASS"
    else
        echo "SELFTEST FAIL eco_counts_aborted patched: expected BENCH PASS in $eco_run, see $eco_work/patched.log"
        eco_status=1
    fi
    eco_bench_run obj_patched "$eco_run +counts_offsets=2" short
    eco_fails_with short "case not reached: READ_COUNTS ended ABORTED by a core reset in the last 4 hclk cycles before done"
    return $eco_status
}

eco_case || status=1

if [ "$count" -eq 0 ]; then
    echo "SELFTEST FAIL no bench cases in $cases"
    exit 1
fi
exit $status
