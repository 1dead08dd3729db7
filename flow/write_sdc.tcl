# Constraints of one mode on the routed database

source flow/stage.tcl
set mode $::env(FLOW_MODE)
set sdc_file constraints/prach_${base_level}_$mode.sdc

# Read the mode's constraints as they stand. The flow frees scan_en for its repairs, which
# would leave the enable's case analysis out of the written file.
proc read_constraints {} {
  global sdc_file platform
  extract_parasitics -for_timing -ext_model_file $platform/rcx_patterns.rules
  read_sdc $sdc_file
}

# Open the routed database. The wires are extracted ahead of the constraints, so that each
# port budget refers to the register whose extracted arrival lies nearest the mean.
open_stage 11_eco

# Write the file, and check that it holds the mode's selects
set out $build/${design_name}_$mode.sdc
write_sdc $out
set file [open $out]
set text [read $file]
close $file
set value [dict get {func 0 shift 1} $mode]
foreach port {test_mode scan_en} {
  if {[string first "set_case_analysis $value \[get_ports {$port}\]" $text] < 0} {
    puts "write_sdc: $out does not hold $port at $value"
    exit 1
  }
}
puts "write_sdc: wrote $out"
