# Hand-off views of one corner: parasitics, timing view and abstract

source flow/stage.tcl

# Read the constraints without their outside drivers, because the timing view would count
# the driving cell of the clock port into every arc, and the top drives the pins itself
set view_sdc $build/views_[string tolower $corner].sdc
set source [open $sdc_file]
set copy [open $view_sdc w]
foreach line [split [read $source] "\n"] {
  if {![string match "set_driving_cell *" [string trim $line]]} {
    puts $copy $line
  }
}
close $source
close $copy
set sdc_file $view_sdc

# Open the routed database with this corner's libraries alone. The flow's reading of the
# constraints frees scan_en, so the view keeps the scan arcs and serves both modes.
open_stage 11_eco

# Extract the routed wires. The kit's extraction rules hold a single RC model with no process
# or temperature corner, so every corner's SPEF carries the same parasitics and differs only in
# its name.
set rules $platform/rcx_patterns.rules
extract_parasitics -ext_model_file $rules
set spef $build/final_[string tolower $corner].spef
write_spef $spef
read_spef $spef
puts "views: wrote $spef for $corner from the kit's single RC model"

# Write the level's timing view of this corner, and its abstract once
set view ${design_name}_[string tolower $corner]
write_timing_model -library_name $view -cell_name $design_name $build/$view.lib
puts "views: wrote $build/$view.lib"
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers $build/$design_name.lef
  puts "views: wrote $build/$design_name.lef"
}
