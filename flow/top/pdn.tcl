# Top power grid and taps

source flow/stage.tcl
open_stage 2_pins

# Cut the rows around the lanes and banks and place taps and end caps
tapcell -tapcell_master $tap_cell -endcap_master $tap_cell -distance $tap_distance \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Tie every supply pin to its net
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Lower grid in the spine, channels and strips: rails on M1 and M2, straps on M5 and M6.
# The lanes block M1-M6, so these stop at the lanes' edges.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width $strap5_width -pitch $strap5_pitch \
  -spacing [expr {$strap5_pitch / 2 - $strap5_width}] -offset 1.2
add_pdn_stripe -grid core -layer M6 -width $strap6_width -pitch $strap6_pitch \
  -spacing [expr {$strap6_pitch / 2 - $strap6_width}] -offset 1.2

# Upper grid over the whole die: sparse M7 straps, which leave M7 to the signals that
# cross the lanes, and the M8/M9 mesh fed from the bumps on M9
add_pdn_stripe -grid core -layer M7 -width $strap7_width -pitch $strap7_pitch \
  -spacing [expr {$strap7_pitch / 2 - $strap7_width}] -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $strap89_width -pitch $strap89_pitch \
  -spacing [expr {$strap89_pitch / 2 - $strap89_width}] -offset 4.0
add_pdn_stripe -grid core -layer M9 -width $strap89_width -pitch $strap89_pitch \
  -spacing [expr {$strap89_pitch / 2 - $strap89_width}] -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Space the V6 and V8 cuts as the deck asks: pdngen's own arrays break V6 spacing and the
# wire rules on V8
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Give each lane dense M7 straps over its M6 supply pins, so that a pin carries its current
# at most half a strap pitch to the mesh. With the die's 21.6 um straps alone, 85% of the drop
# at a lane lay on its M6 pins (run 05).
define_pdn_grid -name lane -voltage_domains CORE -macro -cells $lane_design \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid lane -layer M7 -width $lane_strap7_width -pitch $lane_strap7_pitch \
  -spacing [expr {$lane_strap7_pitch / 2 - $lane_strap7_width}] -offset $lane_strap7_offset
add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid lane -layers {M7 M8}

# Join the banks' M4 supply pins to the M5 straps that cross them
define_pdn_grid -name bank -voltage_domains CORE -macro -cells fakeram_256x128 \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_connect -grid bank -layers {M4 M5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 3_pdn
