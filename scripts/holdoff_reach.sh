#!/bin/sh
# ==========================================================================
# holdoff_reach.sh  Reach of the bench's hold-off run at several core periods
# ==========================================================================
#
# holdoff_reach.sh OUT_DIR, with SOURCES (RTL, SRAM models and bench, in
# compile order), PERIODS (ns) and SEEDS from the environment. Each period
# and seed runs +test=holdoff once. OUT_DIR/reach.txt gets one line per
# run: the cut opens and late sets of the six fixed-offset rounds, those of
# the placed rounds, and the bench's verdict; OUT_DIR/placed.txt gets each
# placed round's line. A run that prints no verdict or no reach line, or a
# missing source, fails the script. So does a failing run.

set -u
out_dir=$1
mkdir -p "$out_dir"
: > "$out_dir/reach.txt"
: > "$out_dir/placed.txt"
status=0

for file in $SOURCES; do
    [ -f "$file" ] || { echo "holdoff_reach: missing $file"; exit 1; }
done

for period in $PERIODS; do
    for seed in $SEEDS; do
        log=$out_dir/holdoff_${period}_$seed.log
        tools/simulate.sh "$log" ptf_tb $SOURCES +test=holdoff +period_ns=$period +seed=$seed
        fixed=$(sed -n 's/^six rounds at fixed offsets: hold-off cut [0-9]* times, \([0-9]*\) opens after a cut, SPARE set \([0-9]*\) times after an open.*/\1 \2/p' "$log")
        placed=$(sed -n 's/^placed rounds: \([0-9]*\) opens after a cut, SPARE set \([0-9]*\) times after an open$/\1 \2/p' "$log")
        verdict=$(grep -o '^BENCH \(PASS\|FAIL\)' "$log" | tail -1)
        if [ -z "$fixed" ] || [ -z "$placed" ] || [ -z "$verdict" ]; then
            echo "period $period seed $seed: no reach lines or no verdict, see $log" | tee -a "$out_dir/reach.txt"
            status=1
            continue
        fi
        set -- $fixed $placed
        echo "period $period seed $seed: fixed rounds $1 cut opens, $2 late sets; placed rounds $3 cut opens, $4 late sets; $verdict" \
            | tee -a "$out_dir/reach.txt"
        [ "$verdict" = "BENCH PASS" ] || { grep '^BENCH ERROR' "$log" | sed "s/^/  /" | tee -a "$out_dir/reach.txt"; status=1; }
        sed -n "s/^placed SPARE/period $period seed $seed: placed SPARE/p" "$log" >> "$out_dir/placed.txt"
    done
done
exit $status
