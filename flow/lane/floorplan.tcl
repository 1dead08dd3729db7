# Lane floorplan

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

# Count the area at placement start: each plain flop as its scan twin, and the taps
set cell_area 0.0
set macro_area 0.0
set db [ord::get_db]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
  }
  set cell_area [expr {$cell_area + $area}]
}
set tap [$db findMaster $tap_cell]
set tap_area [expr {[$tap getWidth] * [$tap getHeight] / double($dbu * $dbu)}]
set row_height 0.27
set site_width 0.054

# Take the frozen outline and report the utilization at placement start that it gives
set core_width [expr {$die_width - 2 * $core_margin}]
set core_height [expr {$die_height - 2 * $core_margin}]
set taps [expr {round($core_height / $row_height) * ($core_width / $tap_distance + 2)}]
set utilization [expr {($cell_area + $macro_area + $taps * $tap_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height [expr {100 * $utilization}]]

initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# Find the SRAMs by master: tone slots 256x128, scratch banks 256x64
proc macros_of {master} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}
set tone_banks [macros_of fakeram_256x128]
set scratch_banks [macros_of fakeram_256x64]
if {[llength $tone_banks] != 2 || [llength $scratch_banks] != 2} {
  error "floorplan: expected two tone slots and two scratch banks"
}

# Place every SRAM flush with the outer (north) edge. The tone slots stand at the west and
# east corners, the scratch banks face each other across a channel that holds the IFFT
# datapath. Their pins, on the left edge in R0, face the logic: MY on the west side, R0 on the east.
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set middle [expr {$core_margin + $core_width / 2}]

proc place_bank {inst x y orientation} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDefUnits]
  set height [expr {[$master getHeight] / double($dbu)}]
  set x [expr {round($x / 0.054) * 0.054}]
  set y [expr {$y - $height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus LOCKED
}

set bank_width 16.72
place_bank [lindex $tone_banks 0] $core_left $core_top MY
place_bank [lindex $tone_banks 1] [expr {$core_right - $bank_width}] $core_top R0
place_bank [lindex $scratch_banks 0] [expr {$middle - $scratch_channel / 2 - $bank_width}] $core_top MY
place_bank [lindex $scratch_banks 1] [expr {$middle + $scratch_channel / 2}] $core_top R0

save_stage 1_floorplan
