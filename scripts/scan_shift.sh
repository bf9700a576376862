#!/bin/sh
# ==========================================================================
# scan_shift.sh  Scan shift simulation of one level's netlist
# ==========================================================================
#
# scan_shift.sh LEVEL CHECK_DIR "FILES", with BUILD_ROOT from the environment

set -u
level=$1
check_dir=$2
files=$3
mkdir -p "$check_dir"

fail() {
    echo "scan_shift $level  $1  FAIL"
    exit 1
}

for file in $files; do
    [ -f "$file" ] || fail "missing $file"
done
tclsh scripts/scan_chains.tcl "$level" "$BUILD_ROOT" "$check_dir/scan_chains.svh" \
    || fail "no chain lengths"

# The top connects ring_clk, which only its own chain 11 uses
defines=+define+SCAN_DUT=$level
[ "$level" = ptf_top ] && defines="$defines +define+SCAN_RING_CLOCK"

tools/simulate.sh "$check_dir/scan_shift.log" scan_shift_tb -I "$check_dir" $defines \
    scripts/scan_shift_tb.sv $files
status=$?
grep -E '^chain ' "$check_dir/scan_shift.log"
result=$(grep -E "^scan_shift $level .*(PASS|FAIL)\$" "$check_dir/scan_shift.log" | tail -1)
[ -n "$result" ] || fail "no verdict (exit $status), see $check_dir/scan_shift.log"
echo "$result"
case "$result" in
    *PASS) [ $status -eq 0 ] || fail "exit $status after a pass line" ;;
    *) exit 1 ;;
esac
