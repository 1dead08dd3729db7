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
# A branch more than half the 15 ps window off its plan has its SRAM clock gate resized to the
# size that comes nearest. A branch that is still early through the weakest size gets a delay
# cell ahead of its gate, beside it, so that the tap's wire and the SRAM pin's slew stay as
# they are, with the pair of sizes that comes nearest, unless that misses by more. The same rounds balance the lanes' clock pins and the registers on the top's port
# paths, which must lie within 5% of the period (45.2 ps) of their mean, with 3 ps in hand.
# The fillers make room, and each round is routed and extracted again.
source flow/sram_clock.tcl
unset_dont_use {HB1xp67_ASAP7_75t_* HB2xp67_ASAP7_75t_* HB3xp67_ASAP7_75t_* HB4xp67_ASAP7_75t_*}
set sram_eco_window 7.5
set sram_eco_rounds 2
set block_clock_pins {core_clk fh_clk ring_clk}
set port_register_window 42.0
set sram_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

proc best_cell {inst cells sink pin target} {
  set original [[$inst getMaster] getName]
  set best [list $original [expr {[pin_arrival $sink $pin] - $target}]]
  foreach cell $cells {
    replace_cell [get_cells [$inst getName]] $cell
    set miss [expr {[pin_arrival $sink $pin] - $target}]
    if {abs($miss) < abs([lindex $best 1])} {
      set best [list $cell $miss]
    }
  }
  replace_cell [get_cells [$inst getName]] [lindex $best 0]
  return $best
}

# Registers on the level's port paths, by clock: the first after an input and the last
# before an output, clocks and resets left out
set port_registers [dict create]
set inputs [lmap port [all_inputs] {
  expr {[string match *clk* [get_name $port]] || [string match *rst* [get_name $port]] ? [continue] : $port}
}]
set port_pins [concat [get_fanout -from $inputs -endpoints_only -flat] \
  [get_fanin -to [all_outputs] -startpoints_only -flat]]
foreach pin $port_pins {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  if {$inst eq "NULL" || [$inst findITerm CLK] eq "NULL" || ![[$inst getMaster] isSequential]
      || [string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set clocks [get_property [get_pins [get_full_name [get_cells -of_objects $pin]]/CLK] clocks]
  if {[llength $clocks] != 1} {
    continue
  }
  set clock_name [get_name [lindex $clocks 0]]
  if {![dict exists $port_registers $clock_name] || $inst ni [dict get $port_registers $clock_name]} {
    dict lappend port_registers $clock_name $inst
  }
}
dict for {clock_name registers} $port_registers {
  puts "eco: [llength $registers] registers on port paths of $clock_name"
}

# Port registers outside the window of their mean, and how far beyond it they lie in all
proc port_register_outliers {registers window} {
  set arrivals [lmap register $registers {pin_arrival $register CLK}]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set outside {}
  set excess 0.0
  foreach register $registers arrival $arrivals {
    set off [expr {abs($arrival - $mean) - $window}]
    if {$off > 0} {
      lappend outside $register
      set excess [expr {$excess + $off}]
    }
  }
  return [list $outside $excess]
}

# Each SRAM branch's miss against its plan, so that balancing the port registers spoils none
proc sram_misses {level} {
  set means {}
  lmap branch [sram_branches $level] {
    lassign $branch gate sram clock_name offset
    if {![dict exists $means $clock_name]} {
      dict set means $clock_name [mean_register_arrival $clock_name]
    }
    expr {[pin_arrival $sram clk] - [dict get $means $clock_name] - $offset}
  }
}

proc port_register_score {registers window} {
  lassign [port_register_outliers $registers $window] outside excess
  list [llength $outside] $excess
}

for {set round 1} {$round <= $sram_eco_rounds} {incr round} {
  nominal_clocks
  set means {}
  set changed 0
  remove_fillers
  global_route -start_incremental
  foreach branch [sram_branches $level] index [lsearch -all [sram_branches $level] *] {
    lassign $branch gate sram clock_name offset
    if {![dict exists $means $clock_name]} {
      dict set means $clock_name [mean_register_arrival $clock_name]
    }
    set target [expr {[dict get $means $clock_name] + $offset}]
    set original [[$gate getMaster] getName]
    set best [list $original [expr {[pin_arrival $sram clk] - $target}]]
    if {abs([lindex $best 1]) > $sram_eco_window} {
      set best [best_cell $gate $sram_clock_gates $sram clk $target]
    }
    if {[lindex $best 0] ne $original} {
      incr changed
    }

    # Delay a branch that stays early
    set input [[$gate findITerm CLK] getNet]
    set driver [[lindex [lmap iterm [$input getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
    if {[lindex $best 1] < -$sram_eco_window && ![string match HB* [[$driver getMaster] getName]]} {
      insert_buffer -load_pins [gate_clock_pin $gate] -buffer_cell [lindex $sram_delay_cells 0] \
        -buffer_name sram_clock_delay_$index -net_name sram_clock_delayed_$index
      set input [[$gate findITerm CLK] getNet]
      set delay [[lindex [lmap iterm [$input getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
      $delay setLocation {*}[$gate getLocation]
      $delay setPlacementStatus PLACED
      set without $best
      set best ""
      foreach delay_cell $sram_delay_cells {
        replace_cell [get_cells [$delay getName]] $delay_cell
        lassign [best_cell $gate $sram_clock_gates $sram clk $target] cell miss
        if {$best eq "" || abs($miss) < abs([lindex $best 2])} {
          set best [list $delay_cell $cell $miss]
        }
      }
      lassign $best delay_cell cell miss
      if {abs($miss) < abs([lindex $without 1])} {
        replace_cell [get_cells [$delay getName]] $delay_cell
        replace_cell [get_cells [$gate getName]] $cell
        set best [list "$delay_cell and $cell" $miss]
      } else {
        remove_buffers [get_cells [$delay getName]]
        replace_cell [get_cells [$gate getName]] [lindex $without 0]
        set best $without
      }
      incr changed
    }
    puts [format "eco: round %d, SRAM %s %+.1f ps from plan through %s" $round [$sram getName] \
      [lindex $best 1] [lindex $best 0]]
  }

  # Bring each lane clock pin that lies more than the window after the median of its clock's
  # lane pins nearer by resizing the tree buffer that drives it. Early pins are left alone,
  # because slowing their buffer also slowed the registers that it drives, by up to 50 ps.
  # Speeding a late pin speeds registers that were late with it.
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock] || [[$inst getMaster] getName] in $macro_masters} {
      continue
    }
    foreach port $block_clock_pins {
      set clock_name [get_name [lindex [get_property [get_pins [$inst getName]/$port] clocks] 0]]
      dict lappend groups $clock_name [list $inst $port [pin_arrival $inst $port]]
    }
  }
  dict for {clock_name pins} $groups {
    set arrivals [lsort -real [lmap entry $pins {lindex $entry 2}]]
    set median [lindex $arrivals [expr {[llength $arrivals] / 2}]]
    foreach entry $pins {
      lassign $entry inst port arrival
      if {$arrival - $median <= $sram_eco_window} {
        continue
      }
      set net [[$inst findITerm $port] getNet]
      set driver [[lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0] getInst]
      set original [[$driver getMaster] getName]
      set best [best_cell $driver $clock_buffers $inst $port $median]
      puts [format "eco: round %d, %s/%s on %s %+.1f ps from the lanes' median, %+.1f ps through %s" $round \
        [$inst getName] $port $clock_name [expr {$arrival - $median}] [lindex $best 1] [lindex $best 0]]
      if {[lindex $best 0] ne $original} {
        incr changed
      }
    }
  }

  # Bring the registers on port paths within the window of their clock's mean over those
  # registers. The tree buffers that clock the ones outside, and the buffers above them, are
  # resized one at a time, nearest first, and a size is kept only if it leaves fewer such
  # registers outside, or the same number less far out, and moves no SRAM branch further out
  # of its window: an earlier rebuild slowed a bank's tap so that no branch size could reach
  # its plan (+18.1 ps, run 04).
  dict for {clock_name registers} $port_registers {
    set score [port_register_score $registers $port_register_window]
    puts [format "eco: round %d, %s: %d port registers more than %.0f ps from their mean, %.1f ps beyond it in all" \
      $round $clock_name [lindex $score 0] $port_register_window [lindex $score 1]]
    set candidates {}
    foreach register [lindex [port_register_outliers $registers $port_register_window] 0] {
      set net [[$register findITerm CLK] getNet]
      for {set depth 0} {$depth < 8} {incr depth} {
        set driver [lindex [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
        if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
          break
        }
        set inst [$driver getInst]
        if {![$inst isDoNotTouch] && $inst ni $candidates} {
          lappend candidates $inst
        }
        set net [[$inst findITerm A] getNet]
      }
    }
    foreach inst $candidates {
      if {[lindex $score 0] == 0} {
        break
      }
      set original [[$inst getMaster] getName]
      set best [list $original $score]
      set sram_before [sram_misses $level]
      foreach cell $clock_buffers {
        replace_cell [get_cells [$inst getName]] $cell
        set trial [port_register_score $registers $port_register_window]
        if {[lindex $trial 0] < [lindex $best 1 0] ||
            ([lindex $trial 0] == [lindex $best 1 0] && [lindex $trial 1] < [lindex $best 1 1] - 0.5)} {
          set spoiled 0
          foreach before $sram_before after [sram_misses $level] {
            if {abs($after) > $sram_eco_window && abs($after) > abs($before)} {
              set spoiled 1
            }
          }
          if {!$spoiled} {
            set best [list $cell $trial]
          }
        }
      }
      replace_cell [get_cells [$inst getName]] [lindex $best 0]
      if {[lindex $best 0] ne $original} {
        set score [lindex $best 1]
        incr changed
        puts [format "eco: round %d, %s resized to %s: %d port registers outside, %.1f ps beyond" $round \
          [$inst getName] [lindex $best 0] {*}$score]
      }
    }
    foreach register [lindex [port_register_outliers $registers $port_register_window] 0] {
      set driver [lindex [lmap iterm [[[$register findITerm CLK] getNet] getITerms] {
        expr {[$iterm isOutputSignal] ? $iterm : [continue]}
      }] 0]
      puts [format "eco: round %d, port register %s at %.1f ps, behind %s" $round [$register getName] \
        [pin_arrival $register CLK] [[[$driver getInst] getMaster] getName]]
    }
  }
  read_constraints
  set_propagated_clock [all_clocks]

  # Route the changes
  detailed_placement
  global_route -end_incremental
  if {$changed} {
    detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  }
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  puts "eco: round $round changed $changed clock branches"
  if {!$changed} {
    break
  }
  time_extracted_wires $rules
}

# Give a buffer back to each input that meets logic directly. Setup repair before the tree can
# take a port buffer out of a tight input path, and every port needs a buffer between it and its
# logic. The new buffer stands at the pin and is kept through the repair rounds below.
set block [ord::get_db_block]
set port_fixes {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [string match *clk* [$bterm getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lappend port_fixes $bterm
      break
    }
  }
}
if {[llength $port_fixes]} {
  remove_fillers
  global_route -start_incremental
  foreach bterm $port_fixes {
    set name [regsub -all {[][]} [$bterm getName] _]
    insert_buffer -net [[$bterm getNet] getName] -buffer_cell $port_buffer \
      -buffer_name ${name}_eco_port_buffer -net_name ${name}_eco_buffered
    set inst [[lindex [[$bterm getNet] getITerms] 0] getInst]
    set box [$bterm getBBox]
    $inst setLocation [$box xMin] [$box yMin]
    $inst setPlacementStatus PLACED
    $inst setDoNotTouch 1
    puts "eco: buffered input port [$bterm getName]"
  }
  detailed_placement
  global_route -end_incremental
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer
  filler_placement $fill_cells
  global_connect
  check_placement -verbose
  time_extracted_wires $rules
}

# Repair what is left in rounds of sizing and buffering, each routed and extracted again.
# The hold cells stay free, and hold keeps half its margin in hand for sign-off's own
# extraction.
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
    if {[$inst isDoNotTouch]} {
      continue
    }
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
