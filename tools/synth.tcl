# Synthesis of one level
#
# gatesyn tools/synth.tcl TOP OUT_DIR SDC THREADS BLACKBOX RESETS FILES..
# BLACKBOX is a module left as an instance, or "-" for none. RESETS lists the reset ports.

lassign $argv top out_dir sdc threads blackbox resets
set sources [lrange $argv 6 end]
file mkdir $out_dir
puts "synthesis: $top from [llength $sources] files into $out_dir"

set_thread_count $threads

# Read the slow corner, all three thresholds, SRAMs last
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  read_liberty [list \
    $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz \
    $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz \
    $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib]
}
read_liberty [list $lib_dir/fakeram_256x128.lib $lib_dir/fakeram_256x64.lib]

set lef_dir $::env(FLOW_HOME)/platforms/asap7/lef
read_lef [list $lef_dir/asap7_tech_1x_201209.lef $lef_dir/asap7sc7p5t_28_R_1x_220121a.lef]
flow_source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl

# Limit SLVT to the logic gates of the latest paths. Flops, clock gates, inverters and
# buffers stay on LVT and RVT, so SLVT keeps well under a quarter of the cells.
set_dont_use [list *_ASAP7_75t_SL]
unset_dont_use [list AO*_SL OA*_SL NAND*_SL NOR*_SL AND*_SL OR*_SL XOR*_SL XNOR*_SL MAJ*_SL FA*_SL HA*_SL]

# Bar flops without a scan twin, latches, scan flops and the weakest cells.
# DFFASRHQNx1 stays free for the reset synchronizers, which are never scanned.
set_dont_use [list \
  DFFHQx4_ASAP7_75t_* DFFLQx4_ASAP7_75t_* DFFLQN* SDF* DHL* DLL* \
  *x1p*_ASAP7_75t_* *xp*_ASAP7_75t_*]

set_reset_inputs $resets

# Keep every register of the source, in its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Gate clocks with the kit's ICG, as the wrapper does
set_clock_gating -cells ICGx2_ASAP7_75t_R

if {$blackbox ne "-"} {
  read_rtl -blackbox $blackbox
}

# Name the product's modules (SYNTH_DEFINES, NAME=VALUE words)
if {[info exists ::env(SYNTH_DEFINES)]} {
  foreach define $::env(SYNTH_DEFINES) {
    read_rtl -define $define
  }
}
read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

synthesize -effort high -stages $out_dir/stages
write_hints $out_dir/stages

# Write the netlist and its reports
write_netlist $out_dir/synth.v
report_results > $out_dir/synth_results.txt
report_cell_usage -flat > $out_dir/synth_cells.txt
report_checks -path_count 20 > $out_dir/synth_timing.txt
report_estimate -path_count 4 > $out_dir/synth_estimate.txt
puts "synthesis: done"
