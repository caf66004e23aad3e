{
  "top": "rake_carrier",
  "files": [
    "rtl/rake_reset_sync.sv",
    "rtl/rake_sync.sv",
    "rtl/rake_clock_gate.sv",
    "rtl/rake_latch.sv",
    "rtl/rake_sram_sp256x64.sv",
    "rtl/rake_sram_tp256x32.sv",
    "rtl/rake_carrier_time.sv",
    "rtl/rake_pn_gen.sv",
    "rtl/rake_finger_pilot.sv",
    "rtl/rake_finger_loop.sv",
    "rtl/rake_finger.sv",
    "rtl/rake_chip_queue.sv",
    "rtl/rake_lanes.sv",
    "rtl/rake_slot_table.sv",
    "rtl/rake_mask_table.sv",
    "rtl/rake_combiner.sv",
    "rtl/rake_carrier_regs.sv",
    "rtl/rake_carrier.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.3578,
      "target_ns": 6.3578
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "rake_carrier_tb",
    "files": [
      "model/rake_model_pkg.sv",
      "tb/rake_carrier_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 60,
    "plusargs": [
      "+test=workload",
      "+test=lengths",
      "+test=grid",
      "+test=tables",
      "+test=spread",
      "+test=loop",
      "+test=fingers",
      "+test=overrun",
      "+test=resets",
      "+test=release",
      "+test=boundaries",
      "+test=stalls"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rake_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rake_carrier.cfg.tcl",
    "sdc": [
      "constraints/rake_carrier.func.sdc"
    ]
  },
  "goal": {
    "figure": "products_per_finger_cycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": [
      "Design, Model Implementation, and Evaluations of the cdma2000 Reverse-link (NIST)"
    ]
  }
}
