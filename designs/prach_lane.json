{
  "top": "prach_lane",
  "files": [
    "rtl/common/prach_size_pkg.sv",
    "rtl/common/prach_pkg.sv",
    "rtl/common/prach_clock_gate.sv",
    "rtl/common/prach_clock_mux.sv",
    "rtl/common/prach_reg_bridge.sv",
    "rtl/common/prach_reset_sync.sv",
    "rtl/common/prach_ring_node.sv",
    "rtl/common/prach_sram_256x128.sv",
    "rtl/common/prach_sram_256x64.sv",
    "rtl/common/prach_sync.sv",
    "rtl/lane/prach_block_exponent.sv",
    "rtl/lane/prach_butterfly.sv",
    "rtl/lane/prach_cmul.sv",
    "rtl/lane/prach_decompressor.sv",
    "rtl/lane/prach_engine.sv",
    "rtl/lane/prach_ifft_control.sv",
    "rtl/lane/prach_ingress_fifo.sv",
    "rtl/lane/prach_lane.sv",
    "rtl/lane/prach_lane_control.sv",
    "rtl/lane/prach_lane_regs.sv",
    "rtl/lane/prach_power.sv",
    "rtl/lane/prach_root_gen.sv",
    "rtl/lane/prach_tone_slots.sv",
    "rtl/lane/prach_twiddle.sv",
    "rtl/lane/prach_twiddle_table.sv",
    "rtl/lane/prach_zc_table.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 0.90422,
      "target_ns": 0.90422
    },
    {
      "port": "fh_clk",
      "period_ns": 2.56,
      "target_ns": 2.56
    },
    {
      "port": "ring_clk",
      "period_ns": 10.0,
      "target_ns": 10.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "fh_rst_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "prach_tb",
    "files": [
      "rtl/top/prach_accumulator.sv",
      "rtl/top/prach_adder_tree.sv",
      "rtl/top/prach_clock_reset.sv",
      "rtl/top/prach_combiner.sv",
      "rtl/top/prach_control.sv",
      "rtl/top/prach_desc_intake.sv",
      "rtl/top/prach_detector.sv",
      "rtl/top/prach_event_collect.sv",
      "rtl/top/prach_ingress_slice.sv",
      "rtl/top/prach_inverse.sv",
      "rtl/top/prach_occasion_table.sv",
      "rtl/top/prach_passthrough.sv",
      "rtl/top/prach_profile_alloc.sv",
      "rtl/top/prach_region_alloc.sv",
      "rtl/top/prach_report_queue.sv",
      "rtl/top/prach_scheduler.sv",
      "rtl/top/prach_shift_list.sv",
      "rtl/top/prach_time_base.sv",
      "rtl/top/prach_top.sv",
      "rtl/top/prach_top_lane_port.sv",
      "rtl/top/prach_top_regs.sv",
      "tb/prach_tb_pkg.sv",
      "tb/prach_tb.sv",
      "tb/prach_tb_descriptors.sv",
      "tb/prach_tb_fronthaul.sv",
      "tb/prach_tb_passthrough.sv",
      "tb/prach_tb_reports.sv",
      "tb/prach_tb_ring.sv"
    ],
    "inc": [],
    "instance": "dut.g_group[0].g_lane[0].u_lane",
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=long_basic",
      "+test=multi_root",
      "+test=short_carriers",
      "+test=restricted",
      "+test=ingress_order",
      "+test=overload",
      "+test=repetitions",
      "+test=resets",
      "+test=reset_lengths +seed=1 +verilator+rand+reset+2",
      "+test=ring",
      "+test=workload"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/prach_model.py",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64"
  ],
  "platform": "asap7",
  "flow": {
    "config": "flow/lane/settings.tcl",
    "sdc": [
      "constraints/prach_lane_func.sdc"
    ]
  },
  "goal": {
    "figure": null,
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
