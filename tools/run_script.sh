#!/bin/sh
# ==========================================================================
# run_script.sh  Place-and-route call of the sign-off scripts
# ==========================================================================
#
# run_script.sh LOG SCRIPT, with PNR_THREADS and PNR_SECONDS from the
# environment. The script's verdict lines go to the log.

set -u
log=$1
script=$2

timeout "${PNR_SECONDS:-3600}" laypnr -exit -no_splash -no_init -threads "${PNR_THREADS:-3}" \
    -log "$log" "$script" > /dev/null 2>&1
status=$?
if [ $status -eq 124 ]; then
    echo "run_script.sh: time-out after ${PNR_SECONDS:-3600} s" >> "$log"
fi
exit $status
