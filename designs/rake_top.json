{
  "top": "rake_top",
  "files": [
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
    "rtl/rake_carrier.sv",
    "rtl/rake_sync.sv",
    "rtl/rake_reset_sync.sv",
    "rtl/rake_clock_mux.sv",
    "rtl/rake_async_fifo.sv",
    "rtl/rake_ingress.sv",
    "rtl/rake_host_link.sv",
    "rtl/rake_bridge.sv",
    "rtl/rake_longcode.sv",
    "rtl/rake_sym_arbiter.sv",
    "rtl/rake_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 6.3578,
      "target_ns": 6.3578
    },
    {
      "port": "clk_smp",
      "period_ns": 25.4313,
      "target_ns": 25.4313
    },
    {
      "port": "clk_host",
      "period_ns": 10.0,
      "target_ns": 10.0
    },
    {
      "port": "clk_scan",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rst_smp_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "rst_host_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "rake_tb",
    "files": [
      "model/rake_model_pkg.sv",
      "tb/rake_tb_host.sv",
      "tb/rake_tb.sv"
    ],
    "inc": [],
    "data": [],
    "timescale": "1ns/1ps",
    "seconds": 120,
    "plusargs": [
      "+test=workload",
      "+test=lengths",
      "+test=resets +reset=host,core",
      "+test=resets +reset=sample",
      "+test=grid",
      "+test=tables +order=phase0",
      "+test=spread +order=carrier",
      "+test=loop",
      "+test=longcode",
      "+test=fingers",
      "+test=overrun",
      "+test=budget"
    ]
  },
  "spec": "doc/specification.rst",
  "model": "model/rake_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_256x64_c2_bm_bist",
    "RM_IHPSG13_2P_256x32_c2_bm_bist",
    "rake_carrier"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/rake_top.cfg.tcl",
    "sdc": [
      "constraints/rake_top.func.sdc"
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