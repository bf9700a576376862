#!/bin/sh
# ==========================================================================
# run_check.sh  One Tcl check in the layout tool, with its verdict
# ==========================================================================
#
# run_check.sh NAME SCRIPT CHECK_DIR

set -u
name=$1
script=$2
check_dir=$3
log=$check_dir/$name.log
mkdir -p "$check_dir"

CHECK_DIR=$check_dir tools/run_script.sh "$log" "$script"
status=$?
result=$(grep -E '  (PASS|FAIL)$' "$log" | tail -1)
if [ -z "$result" ]; then
    echo "$name  no verdict (exit $status), see $log  FAIL"
    exit 1
fi
echo "$result"
case "$result" in
    *PASS)
        if [ $status -ne 0 ]; then
            echo "$name  exit $status after a pass line, see $log  FAIL"
            exit 1
        fi ;;
    *) exit 1 ;;
esac
