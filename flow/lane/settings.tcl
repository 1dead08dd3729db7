# Lane settings

set sdc_file constraints/prach_lane_func.sdc
set macro_masters {fakeram_256x128 fakeram_256x64}
proc block_views {corner} {
  return {}
}
set block_lefs {}

# Floorplan. The outline is frozen at RTL freeze (commit af18d65), where the core was sized
# for 53% utilization at placement start at an aspect of 0.8; it no longer follows the netlist.
set die_width 138.294
set die_height 111.240
set core_margin 1.08
# Rows stop this far from each SRAM: 4 um across its pin edge (x), 2 um above and below
set macro_halo_x 4.0
set macro_halo_y 2.0
set scratch_channel 24.0

# Pins, on the inner edge (south in R0)
set pin_layer M5
set pin_pitch 0.384
set pin_group_gap 1.536
set pin_order {
  scan_in* scan_out* ring_in* ring_out* ring_rst_n ring_clk
  ing_* fh_rst_n fh_clk
  core_clk core_rst_n test_mode scan_en lane_id*
  cmd_* evt_* prof_*
}

# Power grid
set rail_pitch 0.54
set strap5_width 0.12
set strap5_pitch 5.4
set strap6_width 0.288
set strap6_pitch 5.4
set supply_pin_layer M6
set tap_cell TAPCELL_ASAP7_75t_R
set tap_distance 25

# Scan: chains as clock root, first input and last output
set scan_chains {
  {core_clk scan_in[0] scan_out[0]}
  {core_clk scan_in[1] scan_out[1]}
  {core_clk scan_in[2] scan_out[2]}
  {core_clk scan_in[3] scan_out[3]}
  {fh_clk scan_in[4] scan_out[4]}
  {ring_clk scan_in[5] scan_out[5]}
}
set scan_band 2.0

# Routing
set signal_layers M2-M6
set clock_layers M4-M6

# Placement and repair
set place_density 0.60
set max_wire_length 100

# Ports that port buffering leaves out get this buffer, design repair keeps 10% of the slew
# limit in hand for the routed wires, and the resets' port buffers are kept from later repair
set port_buffer BUFx4_ASAP7_75t_R
set slew_margin 10
set kept_port_buffers {core_rst_n fh_rst_n ring_rst_n}

# Clock tree: LVT buffers, skew aimed at 25 ps against the 80 ps limit
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_root_buffer BUFx24_ASAP7_75t_L
set clock_leaf_buffer BUFx4_ASAP7_75t_L
set clock_skew 25

# SRAM clock branches: the SRAM's own clock gate beside each clock pin, at one of these sizes,
# on one of the taps whose arrival lies nearest the target less about 35 ps for the gate,
# which drives the SRAM clock pin's 25 fF, and about 0.8 ps for each micron from the tap's
# driver (run 04, where taps nearest by arrival alone left every SRAM 10 to 35 ps late, and
# run 08, where a buffer ahead of the gate left every lane SRAM 10 to 26 ps late even on
# the first tap)
set sram_clock_gates {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L ICGx4DC_ASAP7_75t_L
  ICGx5p33DC_ASAP7_75t_L ICGx6p67DC_ASAP7_75t_L ICGx8DC_ASAP7_75t_L}
set sram_gate_delay 35.0
set sram_wire_delay 0.8
set sram_tap_trials 16
set sram_passes 3

# Repair margins. Hold keeps 10 ps in hand for routing and for the gap between these
# estimates and extracted wires.
set setup_margin 10
set hold_margin 10

# Fill: plain fillers of each threshold, so every gap matches its neighbours' implant, and no
# decap after routing
set fill_cells {}
foreach vt {R L SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# Routed repair, and the SLVT share that it brings under the specification's 25% by trading
# gates with at least 60 ps of setup slack for LVT
set eco_rounds 3
set slvt_target_pct 22.0
set slvt_trade_slack 60.0
