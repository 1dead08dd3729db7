# Routing usage by GCell

set stage $::env(FLOW_IMAGE_STAGE)
set table_file $::env(FLOW_IMAGE_GCELLS)
read_db $::env(FLOW_BUILD)/$stage.odb
set block [ord::get_db_block]
set grid [$block getGCellGrid]
if {$grid eq "NULL"} {
  puts "gcell_usage: $stage.odb holds no GCell grid"
  exit 1
}
set columns [llength [$grid getGridX]]
set rows [llength [$grid getGridY]]
puts "gcell_usage: [$block getName], $columns x $rows GCells, usage counting the tracks that blockages take"

# Collect each routing layer that has capacity anywhere
set layers {}
set values {}
set usage_all 0.0
foreach layer [[[ord::get_db] getTech] getLayers] {
  if {[$layer getRoutingLevel] == 0} {
    continue
  }
  set capacity_total 0.0
  set usage_total 0.0
  set pairs {}
  for {set x 0} {$x < $columns} {incr x} {
    for {set y 0} {$y < $rows} {incr y} {
      set capacity [$grid getCapacity $layer $x $y]
      set usage [$grid getUsage $layer $x $y]
      lappend pairs [format %g $capacity] [format %g $usage]
      set capacity_total [expr {$capacity_total + $capacity}]
      set usage_total [expr {$usage_total + $usage}]
    }
  }
  if {$capacity_total == 0} {
    continue
  }
  lappend layers [$layer getName]
  lappend values $pairs
  set usage_all [expr {$usage_all + $usage_total}]
  puts [format "gcell_usage: %-4s %-10s capacity %9.0f usage %8.0f (%.2f%%)" [$layer getName] \
    [string tolower [$layer getDirection]] $capacity_total $usage_total [expr {100.0 * $usage_total / $capacity_total}]]
}

# Refuse a database without a map, which would draw an empty picture
if {$usage_all == 0} {
  puts "gcell_usage: $stage.odb holds no usage by GCell"
  exit 1
}

# Write one row a GCell, columns by layer
set table [open $table_file w]
puts $table "# Routing usage and capacity by GCell of [$block getName] from $stage.odb, written by scripts/gcell_usage.tcl"
set header {x y}
foreach name $layers {
  lappend header ${name}_capacity ${name}_usage
}
puts $table [join $header ,]
set index 0
for {set x 0} {$x < $columns} {incr x} {
  for {set y 0} {$y < $rows} {incr y} {
    set row [list $x $y]
    foreach pairs $values {
      lappend row [lindex $pairs $index] [lindex $pairs [expr {$index + 1}]]
    }
    puts $table [join $row ,]
    incr index 2
  }
}
close $table
puts "gcell_usage: wrote $table_file, [llength $layers] layers"
