# Top pins

source flow/stage.tcl
open_stage 1_floorplan
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set die_width [expr {[$die dx] / double($dbu)}]
set die_height [expr {[$die dy] / double($dbu)}]

# Place a list of ports along one edge, from a start position at a pitch
proc place_run {names edge layer start pitch} {
  global die_width die_height
  set position $start
  foreach name $names {
    switch $edge {
      north { set location [list $position [expr {$die_height - 0.1}]] }
      south { set location [list $position 0.1] }
      west { set location [list 0.1 $position] }
      east { set location [list [expr {$die_width - 0.1}] $position] }
    }
    set size [expr {$edge in {north south} ? {0.032 0.2} : {0.2 0.032}}]
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $pitch}]
  }
  return $position
}

proc ports_matching {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend found [$bterm getName]
    }
  }
  lsort -dictionary $found
}

# North: each lane's tone ingress over its column, lanes k and k+4 together, and the
# fronthaul clocks at the central channel
set lane_x {}
foreach inst [$block getInsts] {
  if {[regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane] && [[$inst getMaster] getName] eq $lane_design} {
    dict set lane_x $lane [expr {([[$inst getBBox] xMin] + [[$inst getBBox] xMax]) / 2.0 / $dbu}]
  }
}
for {set column 0} {$column < 4} {incr column} {
  set names {}
  foreach lane [list $column [expr {$column + 4}]] {
    for {set bit 0} {$bit < 64} {incr bit} {
      lappend names "tone_data\[[expr {64 * $lane + $bit}]\]"
    }
    lappend names "tone_valid\[$lane\]" "tone_last\[$lane\]"
  }
  set start [expr {[dict get $lane_x $column] - [llength $names] * $tone_pitch / 2}]
  place_run $names north $north_layer $start $tone_pitch
}
place_run {fh_clk0 fh_clk1} north $north_layer [expr {$die_width / 2 - $tone_pitch}] [expr {2 * $tone_pitch}]

# West and east: the pass-through bus across the spine's height
foreach {edge pattern valid} {west pt_in_data* pt_in_valid east pt_out_data* pt_out_valid} {
  set names [concat [ports_matching $pattern] $valid]
  set start [expr {$die_height / 2 - [llength $names] * $side_pitch / 2}]
  place_run $names $edge $side_layer $start $side_pitch
}

# South: the rest in order, core_clk at the central channel
set groups {}
set count 0
foreach pattern $south_order {
  set names [ports_matching $pattern]
  if {![llength $names]} {
    error "pins: no port matches $pattern"
  }
  if {$pattern eq "core_clk"} {
    set before [expr {$count * $south_pitch + [llength $groups] * $pin_group_gap}]
  }
  lappend groups $names
  incr count [llength $names]
}
set position [expr {$die_width / 2 - $before}]
foreach names $groups {
  set position [expr {[place_run $names south $south_layer $position $south_pitch] + $pin_group_gap}]
}

set unplaced [lmap bterm [$block getBTerms] { expr {[$bterm getFirstPinPlacementStatus] eq "NONE" ? [$bterm getName] : [continue]} }]
if {[llength $unplaced]} {
  error "pins: [llength $unplaced] ports have no place, such as [lindex $unplaced 0]"
}
puts "pins: [llength [$block getBTerms]] ports on four edges"

save_stage 2_pins
