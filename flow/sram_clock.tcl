# SRAM clock offsets

# Read the planned SRAM offsets of a level
proc planned_offsets {level} {
  set plan {}
  set text [read [set file [open signoff/offsets.toml]]]
  close $file
  foreach row [lrange [split [string map {"\[\[sink\]\]" \x01} $text] \x01] 1 end] {
    if {[regexp {level = "(\w+)"} $row -> row_level] && $row_level eq $level
        && [regexp {instances = "([^"]+)"} $row -> pattern]
        && [regexp {offset_ps = (-?[0-9.]+)} $row -> offset]} {
      lappend plan [string map {[ \\[ ] \\]} $pattern] $offset
    }
  }
  return $plan
}

proc planned_offset {plan name} {
  foreach {pattern planned} $plan {
    if {[string match $pattern [string map {\\ ""} $name]]} {
      return $planned
    }
  }
  error "SRAM $name has no planned offset"
}

proc sram_clock_pin {inst} {
  return [get_pins -of_objects [get_cells [$inst getName]] -filter "name == clk"]
}

# The clock gate in front of an SRAM's clock pin
proc sram_gate {inst} {
  foreach iterm [[[$inst findITerm clk] getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [$iterm getInst]
    }
  }
  error "SRAM [$inst getName] has no clock gate on its clock pin"
}

proc gate_clock_pin {gate} {
  return [get_pins -of_objects [get_cells [$gate getName]] -filter "name == CLK"]
}

proc pin_arrival {inst pin_name} {
  return [get_property [get_pins [get_full_name [get_cells [$inst getName]]]/$pin_name] arrival_max_rise]
}

# Mean arrival at the kit's registers of a clock, clock gates left out
proc mean_register_arrival {clock_name} {
  set total 0.0
  set count 0
  foreach pin [get_pins -quiet [all_registers -edge_triggered -clock_pins -clock [get_clocks $clock_name]]] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match *_ASAP7_75t_* $master] || [string match ICG* $master]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  return [expr {$total / $count}]
}

# Time the tree nominally at the corner, as the offsets are planned: no derates, and at a lane
# the clock ports driven ideally, since the top's arrival at the pins holds the top's drive.
# The constraints are read again afterwards.
proc nominal_clocks {} {
  global base_level
  unset_timing_derate
  if {$base_level eq "lane"} {
    set_drive 0 [get_ports {core_clk fh_clk ring_clk}]
  }
}

# Each SRAM's clock gate, with its SRAM, clock and planned offset
proc sram_branches {level} {
  global macro_masters
  set plan [planned_offsets $level]
  set branches {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ni $macro_masters} {
      continue
    }
    set gate [sram_gate $inst]
    set clock_name [get_name [lindex [get_property [gate_clock_pin $gate] clocks] 0]]
    lappend branches [list $gate $inst $clock_name [planned_offset $plan [$inst getName]]]
  }
  return $branches
}

proc centre {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Collect the nets of a clock's tree from its root net down through the tree's buffers, with
# each net's driver and the arrival at the driver's output
proc tree_taps {root_net} {
  set taps {}
  set pending [list $root_net]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {[$net getBTerms] ne "" && [[lindex [$net getBTerms] 0] getIoType] eq "INPUT"} {
      set arrival 0.0
      set location [centre [[lindex [$net getBTerms] 0] getBBox]]
    } elseif {$driver ne ""} {
      set inst [$driver getInst]
      set arrival [pin_arrival $inst [[$driver getMTerm] getName]]
      set location [centre [$inst getBBox]]
    } else {
      continue
    }
    lappend taps $net $arrival $location
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  return $taps
}
