# Repair and detailed placement

source flow/stage.tcl
open_stage 6_scan_stitch
set_routing_layers -signal $signal_layers -clock $clock_layers

# Drop the fences once global placement has used them. Repair puts its buffers into the
# driver's fence, which would hold the repeaters of a cross-die wire at its start.
set block [ord::get_db_block]
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

# Buffer the ports and repair slew, load and setup on placement wires
estimate_parasitics -placement
buffer_ports

# Port buffering leaves out some inputs, such as a reset that reaches only asynchronous
# clears and the test-mode select that the constraints hold constant. Give each input other
# than a clock a buffer of its own unless it has no load or its only load is one.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [string match *clk* [$bterm getName]]} {
    continue
  }
  set loads [$net getITerms]
  if {![llength $loads] || [llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  set name [regsub -all {[][]} [$bterm getName] _]
  insert_buffer -net [$net getName] -buffer_cell $port_buffer \
    -buffer_name ${name}_port_buffer -net_name ${name}_buffered
  set inst [[lindex [[$bterm getNet] getITerms] 0] getInst]
  set box [$bterm getBBox]
  $inst setLocation [$box xMin] [$box yMin]
  $inst setPlacementStatus PLACED
  puts "place: buffered input port [$bterm getName]"
}
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin

# Repair the test select's tree with the select free, because both modes hold it and the
# timer computes no slew on a constant net. Then keep that tree, and the resets' port
# buffers, which later repairs would shrink for the same reason or take out to shorten the
# resets' bounded paths.
unset_case_analysis [get_ports test_mode]
repair_design -max_wire_length $max_wire_length -slew_margin $slew_margin
set_case_analysis 0 [get_ports test_mode]
set pending [list [[$block findBTerm test_mode] getNet]]
set kept 0
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
      continue
    }
    $inst setDoNotTouch 1
    incr kept
    set output [$inst findITerm Y]
    if {[$output getNet] ne "NULL"} {
      lappend pending [$output getNet]
    }
  }
}
foreach name $kept_port_buffers {
  set loads [[[$block findBTerm $name] getNet] getITerms]
  if {[llength $loads] != 1} {
    error "place: port $name has [llength $loads] loads after port buffering"
  }
  [[lindex $loads 0] getInst] setDoNotTouch 1
  incr kept
}
puts "place: $kept buffers of the test select and the resets kept"
repair_timing -setup
global_connect

detailed_placement
check_placement -verbose
check_power_grid -net VDD
check_power_grid -net VSS

# Report placed timing
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $build/7_detail_place_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $build/7_detail_place_paths.rpt
save_stage 7_detail_place
