# Agreement of the lane's timing view with its layout

# Inputs, from the environment
set style $::env(VIEW_STYLE)

# Compare the tables of both styles, group by group. The check fails where the view reads a
# path between a lane and the top, or between two lanes, more than 2 ps better than the flat
# design does, or where a table or a group is missing.
if {$style eq "compare"} {
  set results $::env(VIEW_RESULTS)
  set out $::env(VIEW_OUT)
  set tolerance 2.0
  set boundary {top_to_lane lane_to_top lane_to_lane}
  set slacks {}
  set unread 0
  foreach mode {func shift} {
    foreach corner {ss ff} {
      foreach style {flat view} {
        set file $results/${style}_${mode}_$corner.csv
        if {![file isfile $file]} {
          puts "view_agreement: no table $file"
          incr unread
          continue
        }
        set channel [open $file]
        set groups {}
        while {[gets $channel line] >= 0} {
          if {[string match "#*" $line] || [string match "group,*" $line]} {
            continue
          }
          lassign [split $line ,] group - - - setup hold
          dict set slacks $mode $corner $group $style [list $setup $hold]
          lappend groups $group
        }
        close $channel
        set expected {top top_to_lane lane_to_top lane_to_lane input output}
        if {$style eq "flat"} {
          lappend expected lane
        }
        if {$groups ne $expected} {
          puts "view_agreement: $file holds the groups {$groups}, not {$expected}"
          incr unread
        }
      }
    }
  }

  set table [open $out w]
  puts $table "# Written by scripts/view_agreement.tcl from $results"
  puts $table "group,corner,mode,check,flat,view,difference"
  set worst ""
  foreach mode {func shift} {
    foreach corner {ss ff} {
      foreach group {top top_to_lane lane_to_top lane_to_lane input output lane} {
        foreach check {setup hold} index {0 1} {
          set figures {}
          foreach style {flat view} {
            if {[dict exists $slacks $mode $corner $group $style]} {
              lappend figures [lindex [dict get $slacks $mode $corner $group $style] $index]
            } else {
              lappend figures -
            }
          }
          lassign $figures flat view
          set difference -
          if {[string is double -strict $flat] && [string is double -strict $view]} {
            set difference [format %.1f [expr {$view - $flat}]]
            if {$group in $boundary && ($worst eq "" || $difference > $worst)} {
              set worst $difference
            }
          } elseif {$group in $boundary && ($flat ne "-" || $view ne "-")} {
            puts "view_agreement: $group $check in $mode at $corner has paths in one style only"
            incr unread
          }
          puts [format "view_agreement: %-13s %-2s %-5s %-5s flat %8s view %8s difference %6s" \
            $group $corner $mode $check $flat $view $difference]
          puts $table [join [list $group $corner $mode $check $flat $view $difference] ,]
        }
      }
    }
  }
  close $table
  puts "view_agreement: wrote $out"

  if {$unread || $worst eq ""} {
    puts "CHECK view_agreement FAIL unread $tolerance"
    exit 1
  }
  set verdict [expr {$worst <= $tolerance ? "PASS" : "FAIL"}]
  puts [format "CHECK view_agreement %s %.1f %.1f" $verdict $worst $tolerance]
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

set corner $::env(VIEW_CORNER)
set mode $::env(VIEW_MODE)
set inputs $::env(VIEW_INPUTS)
set out $::env(VIEW_OUT)
set lane_library [expr {[info exists ::env(VIEW_LANE_LIB)] ? $::env(VIEW_LANE_LIB) : "$inputs/lane/prach_lane_$corner.lib"}]
set sdc_file constraints/prach_top_$mode.sdc
set platform $::env(FLOW_HOME)/platforms/asap7
set name view_agreement_${style}_${mode}_$corner
puts "$name: inputs from $inputs"

# Fail at once on an input that is missing
set files [list $inputs/top/prach_top.v $inputs/top/prach_top_$corner.spef $sdc_file]
if {$style eq "flat"} {
  lappend files $inputs/lane/prach_lane.v $inputs/lane/prach_lane_$corner.spef
} else {
  lappend files $lane_library
}
foreach file $files {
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

# Link the top with the lane's netlist or with the lane's view. The timer keeps the hierarchy,
# so each lane instance can take the lane's parasitics by its path.
if {$style eq "flat"} {
  read_verilog $inputs/lane/prach_lane.v
} else {
  read_liberty $lane_library
  puts "$name: lane view $lane_library"
}
read_verilog $inputs/top/prach_top.v
link_design prach_top

set lanes [get_cells -filter "ref_name =~ prach_lane*" *]
puts "$name: [llength $lanes] lanes"
if {[llength $lanes] != 8} {
  puts "CHECK $name FAIL unread -"
  exit 1
}

# Annotate the top, and in the flat design each lane instance with the lane's parasitics
read_spef $inputs/top/prach_top_$corner.spef
if {$style eq "flat"} {
  foreach lane $lanes {
    read_spef -path [get_full_name $lane] $inputs/lane/prach_lane_$corner.spef
  }
}

# Fail on a driver left without its wires, or with only part of them. A driver without a net
# or without a load, such as an adder's unused carry, has no wire and is only listed. Its fan-out
# can hold the other outputs of its own cell, which are no loads.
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

# Read the constraints on the built trees, so that the port budgets follow them
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# Report the mean register arrival that the port budgets refer to. In the flat design it
# counts the lanes' registers too, and with the view only the top's and the lanes' clock pins.
set port_clock [dict get {func core_clk shift scan_clk} $mode]
puts [format "%s: mean %s arrival %.1f ps" $name $port_clock [mean_clock_arrival $port_clock]]

# Add the flat timing check's exceptions in both styles, so that the two see the same
# constraints. Only the flat design has paths that they touch inside a lane.
if {$mode eq "func"} {
  foreach fh_clock {fh_clk0 fh_clk1} {
    set_max_delay 904.22 -ignore_clock_latency -from [get_clocks $fh_clock] -to [get_clocks core_clk]
    set_max_delay 904.22 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks $fh_clock]
    set_false_path -hold -from [get_clocks $fh_clock] -to [get_clocks core_clk]
    set_false_path -hold -from [get_clocks core_clk] -to [get_clocks $fh_clock]
  }
} else {
  set synchronizers [get_cells -hierarchical -filter "ref_name =~ DFFASRHQN*"]
  puts "$name: [llength $synchronizers] reset synchronizer flops"
  set_false_path -hold -to [get_pins -of_objects $synchronizers -filter "lib_pin_name == RESETN || lib_pin_name == SETN"]
}

# Sort the register pins into the top's and the lanes'. A lane's view counts as one register.
set lane_paths [lmap lane $lanes {get_full_name $lane}]
proc in_lane {pin} {
  foreach path $::lane_paths {
    if {[string first "$path/" [get_full_name $pin]] == 0} {
      return 1
    }
  }
  return 0
}
set top_clock_pins {}
set lane_clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[in_lane $pin]} {
    lappend lane_clock_pins $pin
  } else {
    lappend top_clock_pins $pin
  }
}
set top_data_pins {}
set lane_data_pins {}
foreach pin [all_registers -data_pins] {
  if {[in_lane $pin]} {
    lappend lane_data_pins $pin
  } else {
    lappend top_data_pins $pin
  }
}
set lane_inputs {}
foreach pin [get_pins -of_objects $lanes -filter "direction == input"] {
  if {[get_property $pin name] ni {core_clk fh_clk ring_clk}} {
    lappend lane_inputs $pin
  }
}
set lane_outputs [get_pins -of_objects $lanes -filter "direction == output"]
set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] ni {core_clk fh_clk0 fh_clk1 ring_clk scan_clk}} {
    lappend data_inputs $port
  }
}
puts "$name: [llength $top_clock_pins] top register clock pins, [llength $lane_clock_pins] in the lanes"
puts "$name: [llength $lane_inputs] lane data inputs, [llength $lane_outputs] lane outputs"

# Path groups by start and end. A path into a lane ends at the lane's pin in the view and at
# a register behind it in the flat design, and a path out of a lane starts at the lane's
# clock pin in the view.
set end_into_lanes [expr {$style eq "flat" ? "-through" : "-to"}]
set groups [list \
  top [list -from $top_clock_pins -to $top_data_pins] \
  top_to_lane [list -from $top_clock_pins $end_into_lanes $lane_inputs] \
  lane_to_top [list -through $lane_outputs -to $top_data_pins] \
  lane_to_lane [list -through $lane_outputs $end_into_lanes $lane_inputs] \
  input [list -from $data_inputs] \
  output [list -to [all_outputs]]]
if {$style eq "flat"} {
  lappend groups lane [list -from $lane_clock_pins -to $lane_data_pins]
}

# Report each group's worst setup and hold
proc worst {arguments delay} {
  set ends [find_timing_paths {*}$arguments -path_delay $delay -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    return {- - -}
  }
  set path [lindex $ends 0]
  list [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]
}
set table [open $out w]
puts $table "# Written by scripts/view_agreement.tcl from $inputs"
puts $table "group,style,mode,corner,setup,hold,setup_start,setup_end,hold_start,hold_end"
foreach {group arguments} $groups {
  lassign [worst $arguments max] setup setup_start setup_end
  lassign [worst $arguments min] hold hold_start hold_end
  puts "$name: $group setup $setup ($setup_start to $setup_end)"
  puts "$name: $group hold $hold ($hold_start to $hold_end)"
  puts $table [join [list $group $style $mode $corner $setup $hold $setup_start $setup_end $hold_start $hold_end] ,]
}
close $table

# Show the worst boundary paths in full
foreach delay {max min} {
  report_checks {*}[dict get $groups top_to_lane] -path_delay $delay -fields {slew cap} -digits 1
  report_checks {*}[dict get $groups lane_to_top] -path_delay $delay -fields {slew cap} -digits 1
}
puts "$name: wrote $out"
