#!/bin/sh
set -u

here=$(cd "$(dirname "$0")" && pwd)
build=${FORMAL_BUILD:-$here/../../build/formal}
limit=${FORMAL_TIMEOUT:-3600}
status=0

# Each case names its job and the outcome that its proof must reach. PASS
# is a complete proof, and its covers must then be reached too, so that no
# proof passes on assumptions that leave nothing to check. The segment map
# case proves a mutant that is not equivalent and must end in a
# counterexample, which shows that the flow can fail.
cases=${FORMAL_CASES:-"command_hold:PASS
row_path:PASS
list_pipeline_idle_row:PASS
mle_writeback_m109:PASS
pending_ack:PASS
mle_ahb_m100:PASS
mle_sched_m5:PASS
mle_segmap_m7:FAIL"}

run() {
    name=$1
    task=$2
    expected=$3
    work=$build/${name}_$task
    start=$(date +%s)
    (cd "$here" && timeout "$limit" sby -f -d "$work" "$name.sby" $task) > "$work.log" 2>&1
    seconds=$(( $(date +%s) - start ))

    # An engine that gives up, a tool error or a time-out leaves no PASS
    # or FAIL in the status file and so never matches
    outcome=$(cut -d' ' -f1 "$work/status" 2>/dev/null)
    outcome=${outcome:-NO-STATUS}
    if [ "$outcome" = "$expected" ]; then
        echo "FORMAL PASS $name $task: $outcome in $seconds s"
    else
        echo "FORMAL FAIL $name $task: $outcome in $seconds s, expected $expected, see $work.log"
        status=1
    fi
}

mkdir -p "$build"
for entry in $cases; do
    name=${entry%%:*}
    expected=${entry##*:}
    run "$name" prove "$expected"
    if [ "$expected" = PASS ]; then
        run "$name" reach PASS
    fi
done
exit $status
