#!/bin/sh
# ==========================================================================
# equiv.sh  Equivalence of a layout netlist with the RTL
# ==========================================================================
#
# equiv.sh LEVEL NETLIST WORK THREADS RTL...
# EQUIV_LIBS (partition views), EQUIV_CLOCKS and EQUIV_RESETS come from the
# environment for the top.

set -eu
level=$1
netlist=$2
work=$3
threads=$4
shift 4

rm -rf "$work"
mkdir -p "$work/ref" "$work/net"
work=$(realpath "$work")
libs=$(FLOW_HOME=$FLOW_HOME tclsh <<TCL
source flow/lib/platform.tcl
puts [join [concat [liberty_files SS \$place_flavours] [macro_liberty_files]]]
TCL
)
libs="$libs ${EQUIV_LIBS:-}"

# Reference without the scan outputs, which the RTL ties low
lib_flags=""
for lib in $libs; do
    lib_flags="$lib_flags --lib $lib"
done
gatesyn ref --top "$level" $lib_flags --remove-port scan_out \
    --findings "$work/ref/findings.txt" -o "$work/ref/ref.v" "$@" > "$work/ref.log" 2>&1 \
    || { tail -20 "$work/ref.log"; exit 1; }

# Netlist copy with the scan outputs made inner wires
python3 - "$netlist" "$work/net/net.v" <<'PY'
import re, sys
text = open(sys.argv[1]).read()
head_end = text.index(');')
head = re.sub(r',\s*scan_out\b', '', text[:head_end])
head = re.sub(r'\bscan_out\s*,\s*', '', head)
body = re.sub(r'^(\s*)output(\s+\[\d+:0\])?\s+scan_out;', r'\1wire\2 scan_out;', text[head_end:], flags=re.M)
open(sys.argv[2], 'w').write(head + body)
PY
cp -r "$(dirname "$netlist")/synth_stages" "$work/stages"

lib_list=$(echo $libs | sed "s/ /', '/g")
clocks=${EQUIV_CLOCKS:-clk}
clock_list=$(echo $clocks | sed "s/ /', '/g")
reset_list=""
for reset in ${EQUIV_RESETS:-rst_n}; do
    reset_list="${reset_list:+$reset_list, }$reset: 0"
done

# Crossings between the top's two clocks are left to the sign-off check.
control_rule=""
if [ "$clocks" != "${clocks% *}" ]; then
    control_rule="control_rule: off"
fi
cat > "$work/job.yaml" <<YAML
input_paths:
  - ['ref/ref.v', 'ref/ref.v.boxes']
  - ['net/net.v', 'ref/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: ['$lib_list']
mode: replace
golden_x: free
coarse_cells: true
clock: ['$clock_list']
$control_rule
constants: {scan_en: 0}
reset: {$reset_list}
reset_cycles: 3
unset_registers: chosen_after_reset
hints: ['stages']
budget_wall_s: 300
threads: $threads
report_json: 'report.json'
YAML

cd "$work"
eqcheck --config job.yaml > equiv.log 2>&1 && status=0 || status=$?
tail -5 equiv.log
exit $status
