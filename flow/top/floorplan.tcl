# Top floorplan

source flow/stage.tcl

foreach lef $lefs {
  read_lef $lef
}
foreach library $libraries {
  read_liberty $library
}
read_verilog $build/synth/synth.v
link_design $design_name
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set db [ord::get_db]

# Check the frozen outline against the plan of lanes, channels, spine and edge strips
set lane_master [$db findMaster $lane_design]
set lane_width [expr {[$lane_master getWidth] / double($dbu)}]
set lane_height [expr {[$lane_master getHeight] / double($dbu)}]
set row_height 0.27
set site_width 0.054
set plan_width [expr {2 * $edge_strip + 4 * $lane_width + 3 * $lane_channel}]
set plan_height [expr {2 * $edge_strip + 2 * $lane_height + $spine_height}]
set plan_width [expr {ceil(($plan_width - 2 * $core_margin) / $site_width) * $site_width + 2 * $core_margin}]
set plan_height [expr {ceil(($plan_height - 2 * $core_margin) / $row_height) * $row_height + 2 * $core_margin}]
if {abs($plan_width - $die_width) > 0.001 || abs($plan_height - $die_height) > 0.001} {
  error [format "floorplan: the plan gives %.3f x %.3f um, not the frozen %.3f x %.3f um" \
    $plan_width $plan_height $die_width $die_height]
}
puts [format "floorplan: die %.3f x %.3f um (%.2f:1), lanes %.3f x %.3f um" \
  $die_width $die_height [expr {$die_width / $die_height}] $lane_width $lane_height]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# Snap a macro's corner to the rows in y, counted from the core's corner. A lane's x is a
# multiple of 0.432 um from the die's corner, the least common multiple of the site and the
# M5 pitch, because the lane's pins lie on its own M5 tracks and must fall on the top's.
proc snap {value step {origin 1.08}} {
  expr {$origin + round(($value - $origin) / $step) * $step}
}

proc place_fixed {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}

# Place lanes 0-3 west to east in the north row (R0) and lanes 4-7 in the south row (MX),
# so that both rows turn their inner edge to the spine
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_design && [regexp {g_lane\\?\[(\d+)\\?\]} [$inst getName] -> lane]} {
    dict set lanes $lane $inst
  }
}
if {[dict size $lanes] != 8} {
  error "floorplan: found [dict size $lanes] lanes, not 8"
}
set north_y [snap [expr {$die_height - $edge_strip - $lane_height}] $row_height]
set south_y [snap $edge_strip $row_height]
set column_x {}
for {set column 0} {$column < 4} {incr column} {
  set x [snap [expr {$edge_strip + $column * ($lane_width + $lane_channel)}] 0.432 0.0]
  lappend column_x $x
  place_fixed [dict get $lanes $column] $x $north_y R0
  place_fixed [dict get $lanes [expr {$column + 4}]] $x $south_y MX
}

# Place the accumulation banks in facing pairs, one pair at each lane column. The pair's
# pins face a shared logic column that holds its accumulation loops.
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    dict set banks $bank $inst
  }
}
if {[dict size $banks] != 8} {
  error "floorplan: found [dict size $banks] accumulation banks, not 8"
}
set bank_master [$db findMaster fakeram_256x128]
set bank_width [expr {[$bank_master getWidth] / double($dbu)}]
set bank_height [expr {[$bank_master getHeight] / double($dbu)}]
set spine_bottom [expr {$south_y + $lane_height}]
set spine_top $north_y
set bank_y [snap [expr {($spine_bottom + $spine_top - $bank_height) / 2}] $row_height]
for {set pair 0} {$pair < 4} {incr pair} {
  set centre [expr {[lindex $column_x $pair] + $lane_width / 2}]
  place_fixed [dict get $banks [expr {2 * $pair}]] \
    [snap [expr {$centre - $bank_column / 2 - $bank_width}] $site_width] $bank_y MY
  place_fixed [dict get $banks [expr {2 * $pair + 1}]] \
    [snap [expr {$centre + $bank_column / 2}] $site_width] $bank_y R0
}
puts [format "floorplan: spine from y = %.2f to %.2f um, banks at y = %.2f um" $spine_bottom $spine_top $bank_y]

# Keep the pass-through's first stage near the west edge and its second near the east edge,
# in the spine beyond the outer bank pairs, so each stage's port path stays short and the
# whole cycle between them goes to the wire across the die
proc fence {name x1 y1 x2 y2 pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      $group addInst $inst
      incr members
    }
  }
  puts "floorplan: fence $name holds $members cells"
}
set west_end [expr {[lindex $column_x 0] + $lane_width / 2 - $bank_column / 2 - $bank_width - $macro_halo_x}]
set east_start [expr {[lindex $column_x 3] + $lane_width / 2 + $bank_column / 2 + $bank_width + $macro_halo_x}]
fence pass_west $core_margin $spine_bottom $west_end $spine_top {u_passthrough.west_*}
fence pass_east $east_start $spine_bottom [expr {$die_width - $core_margin}] $spine_top {u_passthrough.out_*}

save_stage 1_floorplan
