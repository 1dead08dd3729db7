# Top settings

set sdc_file constraints/prach_top_func.sdc
set macro_masters {fakeram_256x128 fakeram_256x64}
set lane_level lane
set lane_design prach_lane
proc block_views {corner} {
  return [list $::build/../$::lane_level/${::lane_design}_[string tolower $corner].lib]
}
set block_lefs [list $build/../$lane_level/$lane_design.lef]

# Floorplan: two rows of four lanes around the spine. The outline is frozen at RTL freeze
# (commit af18d65); the floorplan checks that the lanes, channels and strips below still fill it.
set die_width 595.188
set die_height 334.530
set core_margin 1.08
set edge_strip 6.0
set lane_channel 10.0
set spine_height 100.0
set bank_column 24.0
set macro_halo_x 2.0
set macro_halo_y 2.0

# Pins: vertical M7 on the north and south edges, M6 on the west and east edges
set north_layer M7
set south_layer M7
set side_layer M6
set tone_pitch 0.512
set south_pitch 0.256
set side_pitch 0.192
set pin_group_gap 1.024
set south_order {
  scan_in* scan_out* ring_in* ring_out* ring_clk ring_rst_n desc_*
  core_clk core_rst_n frame_strobe rpt_* scan_clk test_mode scan_en fh_rst0_n fh_rst1_n
}

# Power grid
set rail_pitch 0.54
set strap5_width 0.12
set strap5_pitch 5.4
set strap6_width 0.288
set strap6_pitch 5.4
set strap7_width 0.544
set strap7_pitch 21.6
set lane_strap7_width 0.544
set lane_strap7_pitch 5.4
set lane_strap7_offset 0.297
# The M8/M9 mesh carries the whole die's current from the bumps, so each rail covers a quarter
# of both layers (straps just under the kit's 2 um width limit, VDD and VSS alternating every
# 3.6 um). At 1.6 um every 32.4 um the top's drop from the bumps read 46% (run 04).
set strap89_width 1.8
set strap89_pitch 7.2
set supply_pin_layer M9
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Scan: the top's own flops go ahead of the first lane of each chain
set scan_chains {
  {u_clock_reset.u_core_mux.u_mux scan_in[0] g_group\[0\].g_lane\[0\].u_lane/scan_in[0]}
  {u_clock_reset.u_core_mux.u_mux scan_in[1] g_group\[0\].g_lane\[0\].u_lane/scan_in[1]}
  {u_clock_reset.u_core_mux.u_mux scan_in[2] g_group\[0\].g_lane\[0\].u_lane/scan_in[2]}
  {u_clock_reset.u_core_mux.u_mux scan_in[3] g_group\[0\].g_lane\[0\].u_lane/scan_in[3]}
  {u_clock_reset.u_core_mux.u_mux scan_in[6] g_group\[1\].g_lane\[4\].u_lane/scan_in[0]}
  {u_clock_reset.u_core_mux.u_mux scan_in[7] g_group\[1\].g_lane\[4\].u_lane/scan_in[1]}
  {u_clock_reset.u_core_mux.u_mux scan_in[8] g_group\[1\].g_lane\[4\].u_lane/scan_in[2]}
  {u_clock_reset.u_core_mux.u_mux scan_in[9] g_group\[1\].g_lane\[4\].u_lane/scan_in[3]}
  {u_clock_reset.u_fh0_mux.u_mux scan_in[4] g_group\[0\].g_lane\[0\].u_lane/scan_in[4]}
  {u_clock_reset.u_fh1_mux.u_mux scan_in[10] g_group\[1\].g_lane\[4\].u_lane/scan_in[4]}
  {u_clock_reset.u_ring_mux.u_mux scan_in[5] g_group\[0\].g_lane\[0\].u_lane/scan_in[5]}
  {u_clock_reset.u_ring_mux.u_mux scan_in[11] g_group\[1\].g_lane\[4\].u_lane/scan_in[5]}
}
set scan_band 4.0

# Routing: signals up to M7, power on M8 and M9
set signal_layers M2-M7
set clock_layers M4-M7

# Placement and repair
set place_density 0.60
set max_wire_length 100

# Ports that port buffering leaves out get this buffer, design repair keeps 10% of the slew
# limit in hand for the routed wires, and the resets' port buffers are kept from later repair
set port_buffer BUFx4_ASAP7_75t_R
set slew_margin 10
set kept_port_buffers {core_rst_n fh_rst0_n fh_rst1_n ring_rst_n}

# Clock tree: LVT buffers with the largest on the trunk, skew aimed at 25 ps across both
# levels, the lanes' clock pins counted by their timing views' insertion
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_leaf_buffer BUFx4_ASAP7_75t_L
set clock_skew 25

# SRAM clock branches: the SRAM's own clock gate beside each bank's clock pin, at one of these sizes,
# on one of the taps whose arrival lies nearest the target less about 35 ps for the gate,
# which drives the SRAM clock pin's 25 fF, and about 0.8 ps for each micron from the tap's
# driver (run 04, where taps nearest by arrival alone left every SRAM 10 to 35 ps late, and
# run 08, where a buffer ahead of the gate left every lane SRAM 10 to 26 ps late even on
# the first tap)
set sram_clock_gates {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx4DC_ASAP7_75t_L
  ICGx5p33DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set sram_gate_delay 35.0
set sram_wire_delay 0.8
set sram_tap_trials 12
set sram_passes 3

# Repair margins. Hold keeps 10 ps in hand for routing and for the gap between these
# estimates and extracted wires.
set setup_margin 10
set hold_margin 10

# Fill: plain fillers of each threshold, and no decap after routing
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Routed repair, and the SLVT share that it brings under the specification's 25% by trading
# gates with at least 60 ps of setup slack for LVT
set eco_rounds 3
set slvt_target_pct 22.0
set slvt_trade_slack 60.0
