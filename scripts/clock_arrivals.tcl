# Clock arrivals at every sink

# Inputs, from the environment
set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set def_file $::env(CHECK_DEF)
set sdc_file $::env(CHECK_SDC)
set out_file $::env(CHECK_OUT)
set spef_file [expr {[info exists ::env(CHECK_SPEF)] ? $::env(CHECK_SPEF) : ""}]
set platform $::env(FLOW_HOME)/platforms/asap7
puts "clock arrivals: $level at $corner from $def_file"

# The derivative's levels (lane_dual, top_dual) are timed as the planned ones, and its top
# holds its own lane
regsub {_dual$} $level "" base_level
regsub {^top} $level lane lane_level

# Read the views of the corner
set corner_name [dict get {ss SS ff FF} $corner]
foreach lef [list asap7_tech_1x_201209.lef asap7sc7p5t_28_L_1x_220121a.lef asap7sc7p5t_28_R_1x_220121a.lef \
    asap7sc7p5t_28_SL_1x_220121a.lef fakeram_256x128.lef fakeram_256x64.lef] {
  read_lef $platform/lef/$lef
}
foreach vt {LVT RVT SLVT} {
  foreach library [list AO_${vt}_${corner_name}_nldm_211120.lib.gz INVBUF_${vt}_${corner_name}_nldm_220122.lib.gz \
      OA_${vt}_${corner_name}_nldm_211120.lib.gz SIMPLE_${vt}_${corner_name}_nldm_211120.lib.gz \
      SEQ_${vt}_${corner_name}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib
if {$base_level eq "top"} {
  read_lef $::env(CHECK_BLOCK_LEF)
  read_liberty $::env(CHECK_BLOCK_LIB)
}
read_def $def_file
read_sdc $sdc_file

# Start a lane's tree at its ports with ideal drive, because the top's own drive is in the
# top's arrival at the lane's pins
if {$base_level eq "lane"} {
  set_drive 0 [get_ports {core_clk fh_clk ring_clk}]
}

# Arrivals are nominal at the corner: the OCV derates belong to the slack, not to the tree
unset_timing_derate
set_propagated_clock [all_clocks]

# Annotate extracted parasitics, or estimate them from placement before routing
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics extracted
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics estimated
}
puts "clock arrivals: parasitics $parasitics"

# Collect the sinks: register clock pins, SRAM clock pins and each lane's clock ports. A
# lane's timing view shows its clock pins as registers, so only kit cells count as registers.
set sinks {}
foreach pin [get_pins -quiet [all_registers -edge_triggered -clock_pins]] {
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {![string match *_ASAP7_75t_* $master] || [string match ICG* $master]} {
    continue
  }
  lappend sinks register $pin
}
foreach cell [get_cells -quiet -filter "ref_name =~ fakeram*" *] {
  lappend sinks sram [get_pins -of_objects $cell -filter "name == clk"]
}
foreach cell [get_cells -quiet -filter "ref_name == prach_$lane_level" *] {
  foreach port {core_clk fh_clk ring_clk} {
    lappend sinks lane_port [get_pins -of_objects $cell -filter "name == $port"]
  }
}

# Write one row for each sink and clock, late and early arrival of the rising edge in ps
set out [open $out_file w]
puts $out "level,corner,parasitics,kind,clock,pin,late_ps,early_ps"
set count 0
set unclocked 0
foreach {kind pin} $sinks {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0} {
    incr unclocked
    continue
  }
  foreach clock $clocks {
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    puts $out "$level,$corner,$parasitics,$kind,[get_name $clock],[get_full_name $pin],$late,$early"
    incr count
  }
}
close $out
puts "clock arrivals: $count sinks written to $out_file, $unclocked without a clock"
