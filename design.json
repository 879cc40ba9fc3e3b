{
  "top": "wrangel_rte",
  "files": [
    "rtl/rte_pkg.sv",
    "rtl/rte_sync.sv",
    "rtl/rte_reset_sync.sv",
    "rtl/rte_reset_sample.sv",
    "rtl/rte_clock_gate.sv",
    "rtl/rte_mbist.sv",
    "rtl/rte_mbist_compare.sv",
    "rtl/rte_sram_2p_256x32.sv",
    "rtl/rte_sram_1p_256x64.sv",
    "rtl/rte_sine_table.sv",
    "rtl/rte_isqrt.sv",
    "rtl/rte_path_unit.sv",
    "rtl/rte_farrow.sv",
    "rtl/rte_rotator.sv",
    "rtl/rte_lane.sv",
    "rtl/rte_tile_regs.sv",
    "rtl/rte_tile.sv",
    "rtl/rte_stream_in.sv",
    "rtl/rte_sample_buffer.sv",
    "rtl/rte_window.sv",
    "rtl/rte_sequencer.sv",
    "rtl/rte_regs.sv",
    "rtl/rte_apb_slave.sv",
    "rtl/rte_dac_out.sv",
    "rtl/wrangel_rte.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk",
      "period_ns": 7.518,
      "target_ns": 7.518
    },
    {
      "port": "pclk",
      "period_ns": 20.0,
      "target_ns": 20.0
    }
  ],
  "reset": {
    "port": "rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "presetn",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "tb_wrangel_rte",
    "files": [
      "tb/tb_memory_pkg.sv",
      "tb/tb_stream_driver.sv",
      "tb/tb_apb_master.sv",
      "tb/tb_dac_monitor.sv",
      "tb/tb_wrangel_rte.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=registers",
      "+test=stream",
      "+test=mutes",
      "+test=geometry",
      "+test=restart +verilator+rand+reset+2 +verilator+seed+5",
      "+test=scenario",
      "+test=resets +verilator+rand+reset+2 +verilator+seed+9",
      "+test=traffic",
      "+test=frames",
      "+test=mbist_power,mbist,mbist_faults",
      "+test=mbist_midtest,mbist_workload"
    ]
  },
  "spec": "doc/spec.rst",
  "model": "model/wrangel_model.py",
  "macros": [
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "rte_tile"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/wrangel_rte_flow.sdc"
    ]
  },
  "goal": {
    "figure": "area",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
