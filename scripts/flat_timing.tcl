# Flat timing across the hierarchy

# Inputs, from the environment
set corner $::env(CHECK_CORNER)
set mode $::env(CHECK_MODE)
set top_netlist $::env(CHECK_TOP_NETLIST)
set lane_netlist $::env(CHECK_LANE_NETLIST)
set top_spef $::env(CHECK_TOP_SPEF)
set lane_spef $::env(CHECK_LANE_SPEF)
set level [expr {[info exists ::env(CHECK_LEVEL)] ? $::env(CHECK_LEVEL) : "top"}]
regsub {^top} $level lane lane_level
set sdc_file constraints/prach_top_$mode.sdc
set platform $::env(FLOW_HOME)/platforms/asap7
set name flat_${mode}_$corner
puts "$name: prach_$level $top_netlist, prach_$lane_level $lane_netlist"

# Fail at once on an input that is missing
foreach file [list $top_netlist $lane_netlist $sdc_file $top_spef $lane_spef] {
  if {$file eq "none"} {
    continue
  }
  if {![file isfile $file]} {
    puts "$name: no file $file"
    puts "CHECK $name FAIL unread -"
    exit 1
  }
}

# Read the corner's libraries
set corner_name [dict get {ss SS ff FF} $corner]
foreach vt {LVT RVT SLVT} {
  foreach library [list AO_${vt}_${corner_name}_nldm_211120.lib.gz INVBUF_${vt}_${corner_name}_nldm_220122.lib.gz \
      OA_${vt}_${corner_name}_nldm_211120.lib.gz SIMPLE_${vt}_${corner_name}_nldm_211120.lib.gz \
      SEQ_${vt}_${corner_name}_nldm_220123.lib] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$library
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram_256x64.lib

# Link the lane's netlist into the top's. The timer keeps the hierarchy, so each lane instance
# can take the lane's parasitics by its path.
read_verilog $lane_netlist
read_verilog $top_netlist
link_design prach_$level

# Annotate the top, then each lane instance with the lane's own parasitics
set lanes [get_cells -filter "ref_name =~ prach_$lane_level*" *]
puts "$name: [llength $lanes] lanes"
if {[llength $lanes] != 8} {
  puts "CHECK $name FAIL unread -"
  exit 1
}

# A file named none leaves that level without parasitics, for a trial before routing
if {$top_spef eq "none"} {
  puts "$name: no parasitics for the top, a trial only"
} else {
  read_spef $top_spef
}
if {$lane_spef eq "none"} {
  puts "$name: no parasitics for the lanes, a trial only"
} else {
  foreach lane $lanes {
    read_spef -path [get_full_name $lane] $lane_spef
  }
}

# Fail on a driver left without its wires, or with only part of them. A driver without a net
# or without a load, such as an adder's unused carry, has no wire and is only listed. Its fan-out
# can hold the other outputs of its own cell, which are no loads.
if {$top_spef ne "none" && $lane_spef ne "none"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set unconnected 0
  set unloaded 0
  set unannotated 0
  set partial 0
  foreach line [split [sta::redirect_string_end] \n] {
    if {[string match "Found * partially unannotated drivers." $line]} {
      set section partial
    } elseif {[string match "Found * unannotated drivers." $line]} {
      set section whole
    } elseif {[regexp {^  (\S+)$} $line - load]} {
      puts "    without a wire to $load"
    } elseif {[regexp {^ (\S+)$} $line - driver]} {
      set pin [get_pins -quiet $driver]
      set reason unannotated
      if {$section eq "partial"} {
        set reason partial
      } elseif {[llength $pin] && [get_nets -quiet -of_objects $pin] eq "NULL"} {
        set reason unconnected
      } elseif {[llength $pin]} {
        set reason unloaded
        set instance [file dirname [get_full_name $pin]]
        foreach load [get_fanout -from $pin -flat -pin_levels 1] {
          if {[string first $instance/ [get_full_name $load]] != 0} {
            set reason unannotated
          }
        }
      }
      puts "  [dict get {partial "partly annotated" unconnected "no net on" unloaded "no load on" unannotated unannotated} $reason] $driver"
      incr $reason
    }
  }
  puts "$name: parasitics missing on $unannotated drivers and in part on $partial, none needed on $unconnected drivers without a net and $unloaded without a load"
  if {$unannotated || $partial} {
    puts "CHECK $name FAIL unannotated -"
    exit 1
  }
}

# Read the constraints once the wires are annotated. On the built trees the port budgets
# follow the mean register arrival, as they do in sign-off, so the clocks are propagated
# first; a trial without parasitics keeps them ideal.
if {$top_spef ne "none" && $lane_spef ne "none"} {
  set ::clock_tree_built 1
}
read_sdc $sdc_file
if {$top_spef ne "none" && $lane_spef ne "none"} {
  set_propagated_clock [all_clocks]
}

# Bound the lanes' own crossings as the lane's constraints do, on the top's clocks. The top's
# constraints hold none between the fronthaul clocks and core_clk, because only the lanes'
# ingress FIFOs cross there.
if {$mode eq "func"} {
  foreach fh_clock {fh_clk0 fh_clk1} {
    set_max_delay 904.22 -ignore_clock_latency -from [get_clocks $fh_clock] -to [get_clocks core_clk]
    set_max_delay 904.22 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $fh_clock]
    set_false_path -hold -from [get_clocks $fh_clock] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $fh_clock]
  }
}

# In shift mode scan_clk reaches a lane's core and fronthaul sides through different trees of
# the top, so a reset crossing into a lane's reset synchronizer is timed for removal as if it
# were synchronous. The synchronizers are outside the chains, and shift mode selects none of
# what they drive, so their removal checks are dropped here. That rests on the fan-out of
# their outputs, which is checked first: every endpoint must be a scan flop's data input, a
# clock gate's enable or another synchronizer.
if {$mode eq "shift"} {
  set synchronizers [get_cells -hierarchical -filter "ref_name =~ DFFASRHQN*"]
  set outputs [get_pins -of_objects $synchronizers -filter "direction == output"]
  set strays 0
  foreach pin [get_fanout -from $outputs -endpoints_only -flat] {
    set cell [get_property [get_cells -of_objects $pin] ref_name]
    set pin_name [get_property $pin lib_pin_name]
    if {!([string match SDFH* $cell] && $pin_name eq "D") && !([string match ICG* $cell] && $pin_name eq "ENA")
        && ![string match DFFASRHQN* $cell]} {
      puts "$name: a reset synchronizer reaches [get_full_name $pin] ($cell)"
      incr strays
    }
  }
  puts "$name: [llength $synchronizers] reset synchronizer flops, $strays endpoints beyond scan data and gate enables"
  if {$strays} {
    puts "CHECK $name FAIL unread -"
    exit 1
  }
  set_false_path -hold -to [get_pins -of_objects $synchronizers -filter "lib_pin_name == RESETN || lib_pin_name == SETN"]
}

# Report the worst paths of the whole design
report_checks -path_delay max -group_path_count 5 -format end
report_checks -path_delay min -group_path_count 5 -format end

# Report the whole design
report_tns
report_wns
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
set setup_tns [sta::total_negative_slack_cmd max]
set hold_tns [sta::total_negative_slack_cmd min]
puts [format "%s: setup WNS %.1f ps TNS %.1f ps, hold WNS %.1f ps TNS %.1f ps" $name \
  [sta::time_sta_ui $setup] [sta::time_sta_ui $setup_tns] [sta::time_sta_ui $hold] [sta::time_sta_ui $hold_tns]]

# Report the worst paths across the lane boundaries, both ways
set lane_pins [get_pins -of_objects $lanes]
foreach delay {max min} {
  puts "$name: worst $delay paths through a lane's pins"
  report_checks -path_delay $delay -through $lane_pins -group_path_count 5 -format end
  report_checks -path_delay $delay -through $lane_pins -fields {fanout cap slew}
}

# Judge the paths between registers, the lanes' own and those across their pins: setup at SS,
# hold at every corner. The port budgets follow the mean arrival of the top's registers, which
# a flat view takes over the lanes' registers too, so paths from and to the top's ports are
# left to the sign-off command, which reads them with the top's registers alone.
proc register_slack {delay {ends ""}} {
  if {$ends eq ""} {
    set ends [all_registers -data_pins]
  }
  set paths [find_timing_paths -from [all_registers -clock_pins] -to $ends \
    -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return ""
  }
  get_property [lindex $paths 0] slack
}

# In shift mode scan_en holds every scan flop on its scan input, so a scan flop's functional
# D input captures nothing and is judged only in functional mode. Its figure is still printed,
# because a capture mode, which the specification does not define, would take it.
if {$mode eq "shift"} {
  set captured {}
  set held {}
  foreach pin [all_registers -data_pins] {
    if {[get_property $pin lib_pin_name] eq "D" && [string match SDFH* [get_property [get_cells -of_objects $pin] ref_name]]} {
      lappend held $pin
    } else {
      lappend captured $pin
    }
  }
  set held_hold [register_slack min $held]
  puts [format "%s: %d functional inputs of scan flops held off by scan_en, hold WNS %s ps there (not judged)" \
    $name [llength $held] [expr {$held_hold eq "" ? "none" : [format %.1f $held_hold]}]]

  # List each of them that misses hold, for the test engineer's capture masks
  set misses [find_timing_paths -from [all_registers -clock_pins] -to $held -path_delay min \
    -slack_max 0 -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack]
  foreach path $misses {
    set end [get_property $path endpoint]
    set start [get_property $path startpoint]
    puts [format "%s: capture hold miss %.1f ps at %s from %s" $name [get_property $path slack] \
      [get_full_name $end] [get_full_name $start]]
  }
  puts "$name: [llength $misses] functional inputs of scan flops miss hold"
  set register_ends $captured
} else {
  set register_ends ""
}
set register_setup [register_slack max $register_ends]
set register_hold [register_slack min $register_ends]
if {$register_setup eq "" || $register_hold eq ""} {
  puts "$name: no path between registers"
  puts "CHECK $name FAIL unread -"
  exit 1
}
puts [format "%s: between registers, setup WNS %.1f ps, hold WNS %.1f ps" $name $register_setup $register_hold]
set worst $register_hold
if {$corner eq "ss"} {
  set worst [expr {min($worst, $register_setup)}]
}
set verdict [expr {$worst >= 0 ? "PASS" : "FAIL"}]
puts [format "CHECK %s %s %.1f 0" $name $verdict $worst]
if {$verdict ne "PASS"} {
  exit 1
}
