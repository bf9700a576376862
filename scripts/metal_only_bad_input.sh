#!/bin/sh
# ==========================================================================
# metal_only_bad_input.sh  Planted faults for the metal-only comparison
# ==========================================================================
#
# metal_only_bad_input.sh LAYERMAP BEFORE.def AFTER.def BEFORE.gds AFTER.gds OUT_DIR
# Each fault must make metal_only.py fail for the reason planted: a moved
# cell in the DEF, a shape added on the gate layer and a cell moved in the
# GDS. A fault that passes, or fails for another reason, fails the script.

set -u
layer_map=$1
before_def=$2
after_def=$3
before_gds=$4
after_gds=$5
out_dir=$6
mkdir -p "$out_dir"
status=0

# $1 name, $2 after DEF, $3 after GDS, $4 expected failure text
expect_fail() {
    if python3 scripts/metal_only.py --layermap "$layer_map" --before-def "$before_def" --after-def "$2" \
            --before-gds "$before_gds" --after-gds "$3" --report "$out_dir/$1.txt" > "$out_dir/$1.log" 2>&1; then
        echo "metal-only bad input $1: PASSED, the fault was not found"
        status=1
    elif grep -q "^FAIL .*$4" "$out_dir/$1.txt"; then
        echo "metal-only bad input $1: found ($(grep -m1 "^FAIL .*$4" "$out_dir/$1.txt"))"
    else
        echo "metal-only bad input $1: failed for another reason, see $out_dir/$1.log"
        status=1
    fi
}

# Moved cell: the first spare gate one site to the right
awk '!done && /^ *- spare_threshold_[0-9]+ .*\+ PLACED \( [0-9]+ [0-9]+ \)/ {
         match($0, /\( [0-9]+ /); x = substr($0, RSTART + 2, RLENGTH - 3);
         sub(/\( [0-9]+ /, "( " (x + 54) " "); done = 1 }
     { print }' "$after_def" > "$out_dir/moved_cell.def"
cmp -s "$after_def" "$out_dir/moved_cell.def" && { echo "metal-only bad input: no spare to move"; exit 1; }
expect_fail moved_cell "$out_dir/moved_cell.def" "$after_gds" "components moved"

# Base-layer shape: one gate stripe added in the top cell
python3 - "$after_gds" "$out_dir/gate_shape.gds" <<'EOF' || exit 1
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]
top.shapes(layout.layer(7, 0)).insert(db.Box(1000, 1000, 1020, 1270))
layout.write(sys.argv[2])
EOF
expect_fail gate_shape "$after_def" "$out_dir/gate_shape.gds" "layer Gate"

# Moved cell in the GDS alone
python3 - "$after_gds" "$out_dir/moved_cell.gds" <<'EOF' || exit 1
import sys
import klayout.db as db
layout = db.Layout()
layout.read(sys.argv[1])
top = layout.top_cells()[0]
for instance in top.each_inst():
    if layout.cell(instance.cell_index).name.startswith("NAND2x1"):
        instance.transform(db.Trans(54, 0))
        break
layout.write(sys.argv[2])
EOF
expect_fail moved_cell_gds "$after_def" "$out_dir/moved_cell.gds" "GDS cell placements"

exit $status
