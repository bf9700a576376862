#!/bin/sh
# ==========================================================================
# xcheck.sh  Four-state reset run of the top, RTL or netlist
# ==========================================================================
#
# xcheck.sh rtl|netlist CHECK_DIR "FILES", with plusargs in BENCH_ARGS

set -u
view=$1
check_dir=$2
files=$3
mkdir -p "$check_dir"

fail() {
    echo "xcheck ptf_top $view  $1  FAIL"
    exit 1
}

for file in $files; do
    [ -f "$file" ] || fail "missing $file"
done

# BENCH_ARGS holds plusargs of the run, such as another core period
tools/simulate.sh "$check_dir/$view.log" xcheck_tb scripts/xcheck_tb.sv $files ${BENCH_ARGS:-}
status=$?
grep -E '^unknown ' "$check_dir/$view.log" | head -20
result=$(grep -E '^xcheck ptf_top .*(PASS|FAIL)$' "$check_dir/$view.log" | tail -1)
[ -n "$result" ] || fail "no verdict (exit $status), see $check_dir/$view.log"
echo "$result" | sed "s/^xcheck ptf_top /xcheck ptf_top $view /"
case "$result" in
    *PASS) [ $status -eq 0 ] || fail "exit $status after a pass line" ;;
    *) exit 1 ;;
esac
