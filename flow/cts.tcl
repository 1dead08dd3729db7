# Clock tree, scheduled SRAM clocks, and repair on the built tree

source flow/stage.tcl
source tools/layout_hooks.tcl
open_stage 7_detail_place {SS FF}
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDefUnits]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimate clock wires as M5, the layer they mostly take. The platform's default resistance
# is more than twice M5's and would pad the tree.
set_wire_rc -clock -layer M5

source flow/sram_clock.tcl
set plan [planned_offsets $level]

# Take each SRAM's clock gate off the clock net, so the tree is balanced on the registers alone
set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $macro_masters} {
    continue
  }
  set offset [planned_offset $plan [$inst getName]]
  set gate [sram_gate $inst]
  set net [[$gate findITerm CLK] getNet]
  lappend srams $inst $gate $net $offset
  disconnect_pin [get_nets [$net getName]] [gate_clock_pin $gate]
}
puts "cts: [expr {[llength $srams] / 4}] SRAM clock gates held back from the tree"

# Build the trees
source flow/$base_level/clock.tcl

# Give each clock that still drives its registers straight from its source one buffer, so
# every clock has a tree
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set net [$block findNet [get_full_name $source]]
    if {$net eq "NULL"} {
      continue
    }
    set sinks 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isSequential]} {
        incr sinks
      }
    }
    if {$sinks > 0 && $sinks <= 10} {
      insert_buffer -net [$net getName] -buffer_cell $clock_leaf_buffer \
        -buffer_name [$net getName]_root -net_name [$net getName]_tree
      puts "cts: buffered [get_name $clock], $sinks sinks on its source net"
    }
  }
}
estimate_parasitics -placement

# Time the tree nominally, as the offsets are planned
nominal_clocks

# Hang each SRAM's clock gate on the tap of its clock's tree, at the size, that bring the
# SRAM's clock pin nearest its planned offset from the mean register arrival. The gate sits
# beside the pin and drives it alone, which keeps the pin's slew sharp. Each choice is timed:
# the taps whose arrival, plus the gate and the wire to it, comes nearest are tried in turn,
# each with every size. Each gate starts on the tree's root net, which is left out of the taps
# because its driver is the root multiplexer or the port.
set hung [dict create sram {}]
foreach {inst gate net offset} $srams {
  set load [lindex [get_pins -of_objects [get_nets [$net getName]] -filter "direction == input"] 0]
  set clock_name [get_name [lindex [get_property $load clocks] 0]]
  if {![dict exists $hung taps $clock_name]} {
    dict set hung taps $clock_name [lrange [tree_taps $net] 3 end]
    puts "cts: [expr {[llength [dict get $hung taps $clock_name]] / 3}] taps in the tree of $clock_name below [$net getName]"
  }
  connect_pin [$net getName] [gate_clock_pin $gate]
  [[$gate findITerm GCLK] getNet] setSigType CLOCK
  set pin [centre [[$inst findITerm clk] getBBox]]
  set side [expr {[$inst getOrient] eq "MY" ? 1 : -1}]
  $gate setLocation [expr {[lindex $pin 0] + $side * round(5.0 * $dbu)}] [lindex $pin 1]
  $gate setPlacementStatus PLACED
  dict set hung sram [$inst getName] [list $gate $offset $clock_name]
}

# Each branch loads its tap and moves the registers' mean, so choose every SRAM's tap and
# size again in a few passes, each against the mean that the others leave
for {set pass 1} {$pass <= $sram_passes} {incr pass} {
  detailed_placement
  estimate_parasitics -placement
  set means {}
  dict for {clock_name taps} [dict get $hung taps] {
    dict set means $clock_name [mean_register_arrival $clock_name]
  }
  dict for {name entry} [dict get $hung sram] {
    lassign $entry gate offset clock_name
    set inst [$block findInst $name]
    set target [expr {[dict get $means $clock_name] + $offset}]
    set pin [centre [[$inst findITerm clk] getBBox]]
    set ranked {}
    foreach {tap arrival location} [dict get $hung taps $clock_name] {
      set distance [expr {(abs([lindex $location 0] - [lindex $pin 0]) + abs([lindex $location 1] - [lindex $pin 1])) / double($dbu)}]
      set guess [expr {$arrival + $sram_gate_delay + $sram_wire_delay * $distance}]
      lappend ranked [list $tap [expr {abs($guess - $target)}]]
    }
    set ranked [lrange [lsort -real -index 1 $ranked] 0 [expr {$sram_tap_trials - 1}]]
    puts [format "cts: pass %d, SRAM %s aims at %.1f ps, register mean %.1f ps, first tap %s" $pass $name \
      $target [dict get $means $clock_name] [[lindex $ranked 0 0] getName]]
    set current [[$gate findITerm CLK] getNet]
    set best ""
    foreach candidate $ranked {
      set tap [lindex $candidate 0]
      disconnect_pin [$current getName] [gate_clock_pin $gate]
      connect_pin [$tap getName] [gate_clock_pin $gate]
      set current $tap
      estimate_parasitics -placement
      foreach cell $sram_clock_gates {
        replace_cell [get_cells [$gate getName]] $cell
        set miss [expr {[pin_arrival $inst clk] - $target}]
        if {$best eq "" || abs($miss) < abs([lindex $best 2])} {
          set best [list $tap $cell $miss]
        }
      }
    }
    lassign $best tap cell miss
    disconnect_pin [$current getName] [gate_clock_pin $gate]
    connect_pin [$tap getName] [gate_clock_pin $gate]
    replace_cell [get_cells [$gate getName]] $cell
    puts [format "cts: pass %d, SRAM %s on %s through %s, %+.1f ps from plan" $pass $name [$tap getName] $cell $miss]
  }
}
global_connect
detailed_placement
estimate_parasitics -placement

# Report each SRAM's offset on the legal placement
dict for {name entry} [dict get $hung sram] {
  lassign $entry gate offset clock_name
  set mean [mean_register_arrival $clock_name]
  set arrival [pin_arrival [$block findInst $name] clk]
  puts [format "cts: SRAM %s on %s through %s, arrival %.1f ps, offset %.1f ps from the registers' mean, %+.1f ps from plan" \
    $name [[[$gate findITerm CLK] getNet] getName] [[$gate getMaster] getName] $arrival \
    [expr {$arrival - $mean}] [expr {$arrival - $mean - $offset}]]
}

# Read the constraints again on the built tree, so the port budgets follow it
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_clock_skew
report_clock_latency

# Repair setup, then hold at both corners with the hold cells freed
repair_timing -setup -setup_margin $setup_margin
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_timing -hold -hold_margin $hold_margin
detailed_placement

# Report the tree's timing
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $build/8_cts_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $build/8_cts_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $build/8_cts_paths.rpt

# Repair hold in scan shift mode, where one clock reaches every tree
enter_shift_mode
estimate_parasitics -placement
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_connect
report_worst_slack -min
save_stage 8_cts
