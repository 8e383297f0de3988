#!/bin/bash
# Usage: simulate.sh verilator|icarus WORK_DIR TOP TIMEOUT_SECONDS SOURCE_OR_OPTION... -- PLUSARG...
set -u

simulator=$1
work=$2
top=$3
limit=$4
shift 4

sources=()
while [ $# -gt 0 ] && [ "$1" != "--" ]; do
    sources+=("$1")
    shift
done
[ $# -gt 0 ] && shift
plusargs=("$@")
threads=${THREADS:-3}
options=()
if [ -n "${CXX_OPT:-}" ]; then
    options=(-MAKEFLAGS "OPT_FAST=$CXX_OPT OPT_GLOBAL=$CXX_OPT")
fi

mkdir -p "$work"
rm -rf "$work/obj" "$work/sim.vvp" "$work/sim.log"

# COMPILE
start=$SECONDS
case $simulator in
verilator)
    # The kit's models carry specify blocks, which Verilator skips.
    timeout "$limit" verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-SPECIFYIGN \
        -j "$threads" --build-jobs "$threads" "${options[@]}" --top-module "$top" -Mdir "$work/obj" -o sim \
        "${sources[@]}" > "$work/compile.log" 2>&1
    status=$?
    run=("$work/obj/sim")
    ;;
icarus)
    timeout "$limit" iverilog -g2012 -s "$top" -o "$work/sim.vvp" "${sources[@]}" > "$work/compile.log" 2>&1
    status=$?
    run=(vvp -n "$work/sim.vvp")
    ;;
*)
    echo "SIM FAIL unknown simulator $simulator"
    exit 2
    ;;
esac
if [ $status -ne 0 ]; then
    grep -v 'sorry: ifnone' "$work/compile.log" | grep -iE 'error|%Error' | head -20
    echo "SIM FAIL $simulator compile error, see $work/compile.log"
    exit 2
fi
echo "compile $((SECONDS - start)) s with $simulator"

# RUN
start=$SECONDS
timeout "$limit" "${run[@]}" "${plusargs[@]}" > "$work/sim.log" 2>&1
status=$?
echo "simulation $((SECONDS - start)) s, log $work/sim.log"
if [ $status -eq 124 ]; then
    echo "SIM FAIL no end within $limit s"
    exit 2
fi
if [ $status -ne 0 ]; then
    tail -20 "$work/sim.log"
    echo "SIM FAIL simulator exit status $status"
    exit 2
fi
exit 0
