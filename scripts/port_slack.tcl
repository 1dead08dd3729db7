# Slack at the ports, by interface

# Inputs, from the environment
set level $::env(CHECK_LEVEL)
set corner $::env(CHECK_CORNER)
set db_file $::env(CHECK_DB)
set spef_file $::env(CHECK_SPEF)
set out_file $::env(CHECK_OUT)
set modes [expr {[info exists ::env(CHECK_MODES)] ? $::env(CHECK_MODES) : "func shift"}]
set sdc_dir [expr {[info exists ::env(CHECK_SDC_DIR)] ? $::env(CHECK_SDC_DIR) : "constraints"}]
set platform $::env(FLOW_HOME)/platforms/asap7
set name port_slack_${level}_$corner
puts "$name: $db_file with $spef_file, modes $modes, constraints from $sdc_dir"

# The derivative's levels have the planned levels' interfaces and constraints
regsub {_dual$} $level "" base_level

# Interfaces of each level, as port patterns. The top's constraints leave the resets' hold
# untimed, because the resets are asserted asynchronously there and synchronized inside.
set interfaces(top) {
  tone {tone_data[*] tone_valid[*] tone_last[*]}
  pass-through {pt_in_data[*] pt_in_valid pt_out_data[*] pt_out_valid}
  descriptors {desc_data[*] desc_valid desc_ready}
  reports {rpt_data[*] rpt_valid rpt_ready}
  ring {ring_in_data[*] ring_in_frame ring_out_data[*] ring_out_frame}
  frame-strobe {frame_strobe}
  scan {scan_in[*] scan_out[*]}
  resets {core_rst_n fh_rst0_n fh_rst1_n ring_rst_n}
}
set interfaces(lane) {
  ingress {ing_data[*] ing_valid ing_last}
  commands {cmd_valid cmd_op[*] cmd_data[*] lane_id[*]}
  events {evt_valid evt_op[*] evt_data[*] evt_exp_valid evt_exp[*]}
  profiles {prof_valid prof_data[*]}
  ring {ring_in_data[*] ring_in_frame ring_out_data[*] ring_out_frame}
  scan {scan_in[*] scan_out[*]}
  resets {core_rst_n fh_rst_n ring_rst_n}
}
if {![info exists interfaces($base_level)]} {
  puts "$name: no level $level"
  exit 1
}
set hold_untimed(top) {resets}
set hold_untimed(lane) {}

# Fail at once on an input that is missing
set inputs [list $db_file $spef_file]
foreach mode $modes {
  lappend inputs $sdc_dir/prach_${base_level}_$mode.sdc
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

# Read the routed database and the corner's libraries, the lane as its timing view at the top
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

# Worst path of one delay through a set of ports, from the inputs or to the outputs
proc worst_path {ports side delay} {
  if {![llength $ports]} {
    return ""
  }
  set paths [find_timing_paths -$side $ports -path_delay $delay -group_path_count 1 -sort_by_slack]
  foreach path $paths {
    return [list [get_property $path slack] [get_name [get_property $path endpoint_clock]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
  return ""
}

# Time each mode on the extracted wires with the built trees, as sign-off does, derates
# included. A mode switch drops the constraints of the mode before.
set out [open $out_file w]
puts $out "level,corner,mode,interface,direction,ports,delay,slack_ps,clock,startpoint,endpoint"
set first 1
set missing 0
foreach mode $modes {
  if {!$first} {
    set_mode $mode
  }
  read_spef $spef_file
  report_parasitic_annotation
  set ::clock_tree_built 1
  read_sdc $sdc_dir/prach_${base_level}_$mode.sdc
  set_propagated_clock [all_clocks]
  set first 0

  # Write the worst setup and hold path into and out of every interface
  foreach {interface patterns} $interfaces($base_level) {
    set unmatched [lmap pattern $patterns { expr {[llength [get_ports -quiet $pattern]] ? [continue] : $pattern} }]
    if {[llength $unmatched]} {
      puts "$name: $mode $interface has no port $unmatched"
      incr missing
      continue
    }
    set inputs [get_ports -quiet -filter "direction == input" $patterns]
    set outputs [get_ports -quiet -filter "direction == output" $patterns]
    foreach {direction side group} [list in from $inputs out to $outputs] {
      if {![llength $group]} {
        continue
      }
      foreach delay {max min} {
        set worst [worst_path $group $side $delay]
        if {$worst eq "" && $delay eq "min" && $interface in $hold_untimed($base_level)} {
          puts "$name: $mode $interface $direction has no $delay path, as constrained"
          continue
        } elseif {$worst eq ""} {
          puts "$name: $mode $interface $direction has no $delay path"
          puts $out [format "%s,%s,%s,%s,%s,%d,%s,none,,," $level $corner $mode $interface $direction \
            [llength $group] $delay]
          incr missing
          continue
        }
        lassign $worst slack clock startpoint endpoint
        puts $out [format "%s,%s,%s,%s,%s,%d,%s,%.2f,%s,%s,%s" $level $corner $mode $interface $direction \
          [llength $group] $delay $slack $clock [string map {\\ ""} $startpoint] [string map {\\ ""} $endpoint]]
        puts [format "%s: %s %s %s %s slack %.1f ps, %s to %s" $name $mode $interface $direction $delay $slack \
          $startpoint $endpoint]
      }
    }
  }
}
close $out
puts "$name: wrote $out_file, $missing interface paths not timed"
if {$missing} {
  exit 1
}
