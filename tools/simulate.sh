#!/bin/sh
# ==========================================================================
# simulate.sh  Simulator call of the sign-off scripts
# ==========================================================================
#
# simulate.sh LOG TOP SOURCES_AND_PLUSARGS...
# SIM_THREADS, SIM_SECONDS and, for activity, SIM_ACTIVITY (SAIF file),
# SIM_ACTIVITY_SCOPE (instance path) and SIM_ACTIVITY_FROM_NS come from
# the environment.

set -u
log=$1
top=$2
shift 2

set -- -nospecify --timescale 1ns/1ps --top "$top" --seed 1 --threads "${SIM_THREADS:-3}" "$@"
if [ -n "${SIM_ACTIVITY:-}" ]; then
    set -- --activity "$SIM_ACTIVITY" --activity-scope "$SIM_ACTIVITY_SCOPE" \
        --activity-from "$(( ${SIM_ACTIVITY_FROM_NS:-0} * 1000 ))" "$@"
fi

timeout "${SIM_SECONDS:-1800}" poppy sim "$@" > "$log" 2>&1
status=$?
if [ $status -eq 124 ]; then
    echo "simulate.sh: time-out after ${SIM_SECONDS:-1800} s" >> "$log"
fi
exit $status
