#!/bin/sh
# ==========================================================================
# power_ratio.sh  Idle and full-load activity, then the power ratio
# ==========================================================================
#
# power_ratio.sh CHECK_DIR, with NETLISTS, MODELS and BENCH from the
# environment (file lists), the build root in BUILD_ROOT and plusargs of
# both runs, such as another core period, in BENCH_ARGS.

set -u
check_dir=$1
mkdir -p "$check_dir"

fail() {
    echo "idle_power_ratio  $1  FAIL"
    exit 1
}

for file in $NETLISTS $MODELS $BENCH; do
    [ -f "$file" ] || fail "missing $file"
done

# --------------------------------------------------------------------------
# Activity windows
# --------------------------------------------------------------------------

# A first pass of each run finds the window that the bench marks. The
# watchdog cuts it short, since only the marks are read.
for run in idle workload; do
    tools/simulate.sh "$check_dir/${run}_marks.log" ptf_tb $BENCH $NETLISTS $MODELS \
        +test=$run +watchdog_us=${MARK_LIMIT_US:-15} ${BENCH_ARGS:-}
    start=$(sed -n "s/^FIGURE ${run}_start_ns \([0-9][0-9]*\)\$/\1/p" "$check_dir/${run}_marks.log" | head -1)
    end=$(sed -n "s/^FIGURE ${run}_end_ns \([0-9][0-9]*\)\$/\1/p" "$check_dir/${run}_marks.log" | head -1)
    [ -n "$start" ] && [ -n "$end" ] || fail "the $run run printed no window, see $check_dir/${run}_marks.log"
    echo "$run window $start to $end ns"

    rm -f "$check_dir/$run.vcd"
    tools/simulate.sh "$check_dir/${run}_activity.log" power_harness scripts/power_harness.sv $BENCH \
        $NETLISTS $MODELS +test=$run +activity_start_ns=$start +activity_end_ns=$end \
        +activity_file="$check_dir/$run.vcd" ${BENCH_ARGS:-} \
        || fail "the $run activity run stopped, see $check_dir/${run}_activity.log"
    grep -q "^activity window" "$check_dir/${run}_activity.log" && [ -s "$check_dir/$run.vcd" ] \
        || fail "the $run activity run wrote no window, see $check_dir/${run}_activity.log"
done

# --------------------------------------------------------------------------
# Power
# --------------------------------------------------------------------------

CHECK_DIR=$check_dir tools/run_script.sh "$check_dir/power.log" scripts/power_ratio.tcl
status=$?
result=$(grep -E '^idle_power_ratio ' "$check_dir/power.log" | tail -1)
if [ -z "$result" ]; then
    fail "no verdict (exit $status), see $check_dir/power.log"
fi
echo "$result"
case "$result" in
    *PASS) [ $status -eq 0 ] || fail "exit $status after a pass line" ;;
    *) exit 1 ;;
esac
