#!/bin/sh
# Equivalence of a layout netlist with the RTL
#
# tools/equiv.sh TOP NETLIST OUT_DIR THREADS RESETS FILES..
# RESETS lists the active-low reset ports, which are held for the first cycles. The proof
# has two steps: the synthesized netlist against the RTL, guided by the stages that synthesis
# wrote, then the layout netlist against the synthesized one, register by register. The scan
# outputs leave every design and scan_en is held low, so the check is of functional mode.
set -e
top=$1
netlist=$2
out=$3
threads=$4
resets=$5
shift 5
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
synth_dir=$(dirname "$netlist")/synth

# Put the inputs one folder below the real working folder, as the checker asks
mkdir -p "$out/inputs"
work=$(realpath "$out")
defines=""
for define in ${EQUIV_DEFINES:-}; do
  defines="$defines -D $define"
done
echo "equivalence: reference of $top from the RTL"
# shellcheck disable=SC2086
gatesyn ref --top "$top" --remove-port scan_out -o "$work/inputs/reference.v" \
  --lib "$lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib" --lib "$lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz" \
  --lib "$lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz" \
  --lib "$lib_dir/fakeram_256x128.lib" --lib "$lib_dir/fakeram_256x64.lib" \
  --findings "$work/inputs/findings.txt" $defines "$@" > "$work/reference.log" 2>&1

# Copy both netlists without their scan outputs
echo "equivalence: netlists without their scan outputs"
for pair in "$synth_dir/synth.v:synth.v" "$netlist:layout.v"; do
  python3 - "${pair%%:*}" "$work/inputs/${pair##*:}" <<'EDIT'
import re
import sys
text = open(sys.argv[1]).read()
end = text.index(");") + 2
header = re.sub(r",\s*scan_out\s*\)", ")", text[:end])
header = re.sub(r"\bscan_out\s*,\s*", "", header)
body = re.sub(r"(?m)^(\s*)output (\[\d+:\d+\] )?scan_out;", r"\1wire \2scan_out;", text[end:])
open(sys.argv[2], "w").write(header + body)
EDIT
done

libraries=""
for vt in LVT RVT SLVT; do
  for group in AO_${vt}_SS_nldm_211120 INVBUF_${vt}_SS_nldm_220122 OA_${vt}_SS_nldm_211120 SIMPLE_${vt}_SS_nldm_211120; do
    gunzip -c "$lib_dir/asap7sc7p5t_$group.lib.gz" > "$work/inputs/$group.lib"
    libraries="$libraries'inputs/$group.lib', "
  done
  cp "$lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib" "$work/inputs/"
  libraries="$libraries'inputs/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib', "
done
for macro in fakeram_256x128 fakeram_256x64; do
  cp "$lib_dir/$macro.lib" "$work/inputs/"
  libraries="$libraries'inputs/$macro.lib', "
done
libraries=${libraries%, }
rm -rf "$work/inputs/stages"
cp -r "$synth_dir/stages" "$work/inputs/stages"

clocks=$(grep -o "^ *input .*\(core_clk\|fh_clk[01]\?\|ring_clk\|scan_clk\);" "$work/inputs/layout.v" | sed 's/.* //; s/;//' | sed "s/.*/'&'/" | paste -sd, -)
reset_map=$(for port in $resets; do printf '%s: 0, ' "$port"; done | sed 's/, $//')

cat > "$work/synth.yaml" <<JOB
input_paths:
  - ['inputs/reference.v', 'inputs/reference.v.boxes']
  - ['inputs/synth.v', 'inputs/reference.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libraries]
mode: replace
golden_x: dont_care
coarse_cells: true
control_rule: off
clock: [$clocks]
constants: {scan_en: 0, test_mode: 0}
reset: {$reset_map}
reset_cycles: 8
unset_registers: chosen_after_reset
clock_gates: as_enables
hints: ['inputs/stages']
threads: $threads
budget_wall_s: 900
report_json: synth_report.json
log_file: synth_equiv.log
JOB

cat > "$work/layout.yaml" <<JOB
input_paths: ['inputs/synth.v', 'inputs/layout.v']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [$libraries]
registers: paired
control_rule: off
clock: [$clocks]
constants: {scan_en: 0, test_mode: 0}
ignored_cells: ['TAPCELL_ASAP7_75t_R']
threads: $threads
budget_wall_s: 900
report_json: layout_report.json
log_file: layout_equiv.log
JOB

cd "$work"
for step in synth layout; do
  echo "equivalence: checking the $step netlist"
  if eqcheck --config $step.yaml > $step.log 2>&1; then
    grep -i "verdict" $step.log | tail -1
  else
    status=$?
    tail -8 $step.log
    echo "equivalence: the $step netlist of $top failed with exit $status"
    exit 1
  fi
done
echo "equivalence: $top layout netlist equals the RTL"
