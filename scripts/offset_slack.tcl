# Slack at the scheduled SRAM clocks

# Inputs, from the environment
set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set db_file $::env(CHECK_DB)
set spef_file $::env(CHECK_SPEF)
set out_file $::env(CHECK_OUT)
set modes [expr {[info exists ::env(CHECK_MODES)] ? $::env(CHECK_MODES) : "func shift"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set name offset_slack_${level}_$corner
puts "$name: $db_file with $spef_file, modes $modes"

# The derivative's levels take the planned levels' constraints
regsub {_dual$} $level "" base_level

# Fail at once on an input that is missing
set inputs [list $db_file $spef_file]
foreach mode $modes {
  lappend inputs constraints/prach_${base_level}_$mode.sdc
}
if {$base_level eq "top"} {
  lappend inputs $::env(CHECK_BLOCK_LIB)
}
foreach file $inputs {
  if {![file isfile $file]} {
    puts "$name: no file $file"
    exit 1
  }
}

# Read the routed database and the corner's libraries. At the top the lane is its timing
# view, because the scheduled sinks of the top are its own banks.
read_db $db_file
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
if {$base_level eq "top"} {
  read_liberty $::env(CHECK_BLOCK_LIB)
}

# Find the SRAMs
set srams [get_cells -quiet -filter "ref_name =~ fakeram*" *]
puts "$name: [llength $srams] SRAMs"
if {![llength $srams]} {
  exit 1
}

# Worst path of a kind at one SRAM. Read paths start at its clock pin and input paths end at
# its other inputs. A path from an SRAM's read data back to its own inputs (the accumulation
# loop at the top) is clocked at both ends by the same pin, so the offset does not move it. It
# is kept apart as a loop path.
proc worst_path {sram kind delay} {
  global startpoints
  set sram_name [get_full_name $sram]
  set clock_pin [get_pins -of_objects $sram -filter "name == clk"]
  set inputs [get_pins -of_objects $sram -filter "direction == input && name != clk"]
  switch $kind {
    read {
      set paths [find_timing_paths -from $clock_pin -path_delay $delay -group_path_count 100000 \
        -endpoint_path_count 1 -sort_by_slack]
    }
    input {
      set others [lsearch -all -inline -not -exact $startpoints $clock_pin]
      set paths [find_timing_paths -from $others -to $inputs -path_delay $delay -group_path_count 1 -sort_by_slack]
    }
    loop {
      set paths [find_timing_paths -from $clock_pin -to $inputs -path_delay $delay -group_path_count 1 -sort_by_slack]
    }
  }
  foreach path $paths {
    set endpoint [get_full_name [get_property $path endpoint]]
    if {$kind eq "read" && [string first $sram_name/ $endpoint] == 0} {
      continue
    }
    return [list [get_property $path slack] [get_name [get_property $path endpoint_clock]] \
      [get_full_name [get_property $path startpoint]] $endpoint]
  }
  return ""
}

# Time each mode on the extracted wires with the built trees, as sign-off does, derates
# included. A mode switch drops the constraints of the mode before.
set out [open $out_file w]
puts $out "level,corner,mode,sram,path,delay,slack_ps,clock,startpoint,endpoint"
set first 1
set missing 0
foreach mode $modes {
  if {!$first} {
    set_mode $mode
  }
  read_spef $spef_file
  report_parasitic_annotation
  set ::clock_tree_built 1
  read_sdc constraints/prach_${base_level}_$mode.sdc
  set_propagated_clock [all_clocks]
  set first 0
  set startpoints [concat [get_pins [all_registers -clock_pins]] [all_inputs -no_clocks]]

  # Write the worst setup and hold path of each kind at every SRAM
  foreach sram $srams {
    set sram_name [string map {\\ ""} [get_full_name $sram]]
    foreach kind {read input loop} {
      foreach delay {max min} {
        set worst [worst_path $sram $kind $delay]
        if {$worst eq "" && $kind eq "loop"} {
          continue
        } elseif {$worst eq ""} {
          puts "$name: $mode $sram_name has no $kind path for $delay"
          incr missing
          continue
        }
        lassign $worst slack clock startpoint endpoint
        puts $out [format "%s,%s,%s,%s,%s,%s,%.2f,%s,%s,%s" $level $corner $mode $sram_name $kind $delay $slack $clock \
          [string map {\\ ""} $startpoint] [string map {\\ ""} $endpoint]]
        puts [format "%s: %s %s %s %s slack %.1f ps to %s" $name $mode $sram_name $kind $delay $slack $endpoint]
      }
    }
  }
}
close $out
puts "$name: wrote $out_file, $missing paths missing"
