# Timing ECO on the routed database

source flow/stage.tcl
source tools/layout_hooks.tcl
open_stage 10_detail_route {SS FF}
set_routing_layers -signal $signal_layers -clock $clock_layers
lassign [split $signal_layers -] bottom_layer top_layer
set rules $platform/rcx_patterns.rules
set_extraction_rules_file $rules

# Time the routed design on extracted wires
time_extracted_wires $rules
report_worst_slack -max
report_worst_slack -min
report_tns

# Bring each SRAM clock back to its planned offset on extracted wires. The clock tree stage
# chose the branches on estimated wires, which extraction reads faster on the long branches.
# A branch more than half the 15 ps window off its plan has its buffer resized to the size
# that comes nearest. One that no size brings inside moves to the tap whose arrival, with the
# branch's own delay and 0.8 ps a micron of changed wire, comes nearest, and is sized again
# in the next round. The fillers make room, and each round is routed and extracted again.
source flow/sram_clock.tcl
set sram_eco_window 7.5
set sram_eco_rounds 3
for {set round 1} {$round <= $sram_eco_rounds} {incr round} {
  nominal_clocks
  set means {}
  set resized {}
  set moved {}
  foreach branch [sram_branches $level] {
    lassign $branch buffer sram clock_name offset
    if {![dict exists $means $clock_name]} {
      dict set means $clock_name [mean_register_arrival $clock_name]
    }
    set target [expr {[dict get $means $clock_name] + $offset}]
    set original [[$buffer getMaster] getName]
    set best [list $original [expr {[pin_arrival $sram clk] - $target}]]
    if {abs([lindex $best 1]) > $sram_eco_window} {
      foreach cell $sram_clock_buffers {
        replace_cell [get_cells [$buffer getName]] $cell
        set miss [expr {[pin_arrival $sram clk] - $target}]
        if {abs($miss) < abs([lindex $best 1])} {
          set best [list $cell $miss]
        }
      }
      replace_cell [get_cells [$buffer getName]] $original
    }
    puts [format "eco: round %d, SRAM %s %+.1f ps from plan through %s" $round [$sram getName] \
      [lindex $best 1] [lindex $best 0]]
    if {[lindex $best 0] ne $original} {
      lappend resized [$buffer getName] [lindex $best 0]
    }

    # Pick another tap for a branch that stays outside the window
    if {abs([lindex $best 1]) <= $sram_eco_window || $round == $sram_eco_rounds} {
      continue
    }
    set tap [[$buffer findITerm A] getNet]
    set taps [tree_taps [tree_root $tap]]
    set pin [centre [[$sram findITerm clk] getBBox]]
    set delay ""
    foreach {net arrival location} $taps {
      if {$net eq $tap} {
        set delay [expr {[lindex $best 1] + $target - $arrival}]
        set here [manhattan_um $location $pin]
      }
    }
    if {$delay eq ""} {
      puts "eco: SRAM [$sram getName] hangs on [$tap getName], which is not a tap of its tree"
      continue
    }
    set choice [list $tap [expr {[lindex $best 1] + $target}]]
    foreach {net arrival location} [lrange $taps 3 end] {
      set guess [expr {$arrival + $delay + $sram_wire_delay * ([manhattan_um $location $pin] - $here)}]
      if {abs($guess - $target) < abs([lindex $choice 1] - $target)} {
        set choice [list $net $guess]
      }
    }
    if {[lindex $choice 0] ne $tap} {
      puts [format "eco: round %d, SRAM %s moves from %s to %s, %+.1f ps from plan by estimate" $round \
        [$sram getName] [$tap getName] [[lindex $choice 0] getName] [expr {[lindex $choice 1] - $target}]]
      lappend moved [$buffer getName] $tap [lindex $choice 0]
    }
  }
  read_constraints
  set_propagated_clock [all_clocks]
  if {![llength $resized] && ![llength $moved]} {
    break
  }

  # Make the changes and route them
  remove_fillers
  global_route -start_incremental
  foreach {name cell} $resized {
    replace_cell [get_cells $name] $cell
  }
  foreach {name old new} $moved {
    foreach net [list $old $new] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    disconnect_pin [$old getName] $name/A
    connect_pin [$new getName] $name/A
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  puts "eco: round $round resized [expr {[llength $resized] / 2}] and moved [expr {[llength $moved] / 3}] SRAM clock buffers"
  time_extracted_wires $rules
}

# Repair what is left in rounds of sizing and buffering, each routed and extracted again.
# The hold cells are free here too, and hold keeps half its margin in hand for sign-off's
# own extraction.
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
repair_routed $eco_rounds [expr {$setup_margin / 2.0}] [expr {$hold_margin / 2.0}] $rules \
  $bottom_layer $top_layer
global_connect
check_placement -verbose

# Trade SLVT gates that have slack for their LVT twins, same footprint and pins, until the
# share of SLVT is under its target. Setup repair reaches for SLVT first, and at the top it
# takes the share past the specification's 25%.
proc standard_cells {} {
  lmap inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    expr {[$master isBlock] || [$master getType] ne "CORE" ? [continue] : $inst}
  }
}
set cells [standard_cells]
set slvt [lmap inst $cells { expr {[string match *_SL [[$inst getMaster] getName]] ? $inst : [continue]} }]
set share [expr {100.0 * [llength $slvt] / [llength $cells]}]
puts [format "eco: %d of %d cells in SLVT, %.1f%%" [llength $slvt] [llength $cells] $share]
if {$share > $slvt_target_pct} {
  set ranked {}
  foreach inst $slvt {
    set worst ""
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]] -filter "direction == output"] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && ($worst eq "" || $slack < $worst)} {
        set worst $slack
      }
    }
    if {$worst ne "" && $worst > $slvt_trade_slack} {
      lappend ranked [list $inst $worst]
    }
  }
  set wanted [expr {int(ceil([llength $slvt] - $slvt_target_pct / 100.0 * [llength $cells]))}]
  set traded 0
  foreach entry [lsort -real -decreasing -index 1 $ranked] {
    if {$traded >= $wanted} {
      break
    }
    set inst [lindex $entry 0]
    set master [[$inst getMaster] getName]
    replace_cell [get_cells [$inst getName]] [string range $master 0 end-2]L
    incr traded
  }
  puts "eco: $traded SLVT cells traded for LVT"
  report_worst_slack -max
  repair_routed $eco_rounds [expr {$setup_margin / 2.0}] [expr {$hold_margin / 2.0}] $rules \
    $bottom_layer $top_layer -skip_vt_swap
  global_connect
  check_placement -verbose
}

# Report the functional timing on extracted wires
time_extracted_wires $rules
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 10 -format end > $build/11_eco_ends.rpt
report_checks -path_delay min -group_path_count 10 -format end >> $build/11_eco_ends.rpt
report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} > $build/11_eco_paths.rpt

# Repair hold in scan shift mode the same way
enter_shift_mode
time_extracted_wires $rules
repair_routed $eco_rounds "" [expr {$hold_margin / 2.0}] $rules $bottom_layer $top_layer
global_connect
check_placement -verbose
count_route_violations $build/11_eco_drc.rpt
time_extracted_wires $rules
report_worst_slack -min
report_checks -path_delay min -group_path_count 10 -format end > $build/11_eco_shift_ends.rpt
save_stage 11_eco

# Write the final database, DEF and netlist before any further extraction
write_db $build/final.odb
write_def $build/final.def
write_verilog $build/final.v
puts "stage: wrote $build/final.def and $build/final.v"
