# Scan stitching by location

source flow/stage.tcl
open_stage 5_global_place
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Trace a clock pin back through clock gates and buffers to its root: a port, or the
# instance that makes the clock
proc clock_root {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return [$driver getName]
    }
  }
  return ""
}

proc location {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Group the scan flops by clock root. A synchronizer's first stage travels with its
# second, so no chain reads a first stage anywhere but the next stage.
set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] $inst
  }
}
set units {}
set followers {}
dict for {name inst} $scan_flops {
  if {[regexp {^(.*)stage1((\\?\[\d+\\?\])?(\$.*)?)$} $name -> head tail]} {
    set second "${head}stage2$tail"
    if {[dict exists $scan_flops $second]} {
      dict set followers $name [dict get $scan_flops $second]
      dict set followers $second ""
    }
  }
}
dict for {name inst} $scan_flops {
  if {[dict exists $followers $name] && [dict get $followers $name] eq ""} {
    continue
  }
  set root [clock_root [$inst findITerm CLK]]
  set members [list $inst]
  if {[dict exists $followers $name]} {
    lappend members [dict get $followers $name]
  }
  dict lappend units $root [list {*}[location $inst] $members]
}

# Order one strip of units as a U: up its west half and down its east half, in bands
# that alternate direction, so both ends of the chain sit on the south edge
proc order_strip {strip band} {
  set strip [lsort -integer -index 0 $strip]
  set half [expr {[llength $strip] / 2}]
  set ordered {}
  foreach part [list [lrange $strip 0 [expr {$half - 1}]] [lrange $strip $half end]] direction {up down} {
    set rows {}
    foreach unit $part {
      dict lappend rows [expr {int([lindex $unit 1] / $band)}] $unit
    }
    set keys [lsort -integer [dict keys $rows]]
    if {$direction eq "down"} {
      set keys [lreverse $keys]
    }
    set flip 0
    foreach key $keys {
      set row [lsort -integer -index 0 [dict get $rows $key]]
      if {$flip} {
        set row [lreverse $row]
      }
      lappend ordered {*}$row
      set flip [expr {!$flip}]
    }
  }
  return $ordered
}

# Net on a chain's first input: a port, or a pin of a block
proc start_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# Drive a chain's last output from the net of its last flop
proc end_chain {name net} {
  set block [ord::get_db_block]
  if {[string first / $name] >= 0} {
    lassign [split $name /] inst_name pin
    set end [[$block findInst $inst_name] findITerm $pin]
  } else {
    set end [$block findBTerm $name]
  }
  set old [$end getNet]
  $end disconnect
  $end connect $net
  return $old
}

# Remove buffers and tie cells left driving nothing
proc sweep {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads [lmap pin [$net getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }]
    if {[llength $loads]} {
      return
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    odb::dbNet_destroy $net
    if {$driver eq "" || ![regexp {^(BUF|TIE|INV)} [[$driver getMaster] getName]]} {
      return
    }
    set input [lindex [lmap pin [$driver getITerms] { expr {[$pin isInputSignal] ? $pin : [continue]} }] 0]
    set net [expr {$input eq "" ? "NULL" : [$input getNet]}]
    odb::dbInst_destroy $driver
  }
}

# Stitch each clock root's flops into its chains, split into strips from west to east
set chains_of {}
foreach chain $scan_chains {
  dict lappend chains_of [lindex $chain 0] [lrange $chain 1 2]
}
dict for {root ends} $units {
  if {![dict exists $chains_of $root]} {
    error "scan stitch: [llength $ends] scan flops on clock root '$root', which has no chain"
  }
}
set band [expr {round($scan_band * $dbu)}]
dict for {root chains} $chains_of {
  if {![dict exists $units $root]} {
    error "scan stitch: no scan flop on clock root $root"
  }
  set sorted [lsort -integer -index 0 [dict get $units $root]]
  set count [llength $chains]
  set total [llength $sorted]
  set index 0
  foreach chain $chains {
    lassign $chain first last
    set strip [lrange $sorted [expr {$index * $total / $count}] [expr {($index + 1) * $total / $count - 1}]]
    set net [start_net $first]
    set length 0
    foreach unit [order_strip $strip $band] {
      foreach inst [lindex $unit 2] {
        [$inst findITerm SI] connect $net
        set output [$inst findITerm QN]
        set net [$output getNet]
        if {$net eq "NULL"} {
          set net [odb::dbNet_create $block "[$inst getName]_scan"]
          $output connect $net
        }
        incr length
      }
    }
    sweep [end_chain $last $net]
    puts "scan stitch: $first to $last on $root, $length flops"
    incr index
  }
}

# Check that every endpoint is constrained, scan inputs included, with the scan enable held
# as the constraints hold it, since the flow frees it only for repair
set_case_analysis 0 [get_ports scan_en]
sta::with_output_to_variable unconstrained \
  {check_setup -verbose -unconstrained_endpoints -no_clock}
unset_case_analysis [get_ports scan_en]
puts $unconstrained
if {[regexp -line {^Warning: There (is|are) \d+ unconstrained endpoints?} $unconstrained] ||
    [regexp -line {no clock} $unconstrained]} {
  error "scan stitch: unconstrained endpoints or unclocked registers"
}

write_verilog $build/6_scan_stitch.v
save_stage 6_scan_stitch
