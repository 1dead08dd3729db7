# Pictures of a level: the layout, and at global route its congestion

source flow/stage.tcl
foreach lef $lefs {
  read_lef $lef
}
set stage $::env(FLOW_IMAGE_STAGE)
set picture $::env(FLOW_IMAGE)
read_def $build/$stage.def

# Frame the die at about 1,000 pixels across
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDefUnits]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set area [list 0 0 $width $height]
set resolution [expr {$width / 1000.0}]

# Draw cells, macros, pins and signal wires without the power grid
if {$stage ne "9_global_route"} {
  gui::set_display_controls "Nets/Power" visible false
  gui::set_display_controls "Nets/Ground" visible false
  save_image -area $area -resolution $resolution $picture
  puts "image: wrote $picture"
  return
}

# Fill the GCell grid with the router's own usage and capacity, which the heat map reads. The
# router keeps them in its database, which this tool can't open, so they come as a table.
set grid [[ord::get_db_block] getGCellGrid]
set tech [[ord::get_db] getTech]
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
set table [open $::env(FLOW_IMAGE_GCELLS)]
gets $table
set layers {}
foreach {capacity_column usage_column} [lrange [split [gets $table] ,] 2 end] {
  set layer [$tech findLayer [regsub {_capacity$} $capacity_column ""]]
  if {$layer eq "NULL"} {
    error "$::env(FLOW_IMAGE_GCELLS) names an unknown layer in $capacity_column"
  }
  lappend layers $layer
}
set count 0
while {[gets $table line] >= 0} {
  set values [lassign [split $line ,] x y]
  foreach layer $layers {capacity usage} $values {
    $grid setCapacity $layer $x $y $capacity
    $grid setUsage $layer $x $y $usage
  }
  incr count
}
close $table
if {$count != $columns * $rows} {
  error "$::env(FLOW_IMAGE_GCELLS) holds $count GCells, the grid $columns x $rows"
}
puts "image: read $count GCells on [llength $layers] layers"

# Draw the congestion over the macros and blocks. The router counts the tracks that macros and
# the power grid take as used, so the lanes and SRAMs show as full.
gui::set_heatmap Routing rebuild
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
save_image -area $area -resolution $resolution $picture
puts "image: wrote $picture"
