{
  "top": "harrisite_tap",
  "files": [
    "rtl/tap_sync.sv",
    "rtl/tap_reset_sync.sv",
    "rtl/tap_clock_gate.sv",
    "rtl/tap_sram_512x64.sv",
    "rtl/tap_time_adder.sv",
    "rtl/tap_time.sv",
    "rtl/tap_axi_slave.sv",
    "rtl/tap_regs.sv",
    "rtl/tap_async_fifo.sv",
    "rtl/tap_settings_cdc.sv",
    "rtl/tap_ingress.sv",
    "rtl/tap_filter.sv",
    "rtl/tap_ring_writer.sv",
    "rtl/tap_drain.sv",
    "rtl/harrisite_tap.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.695,
      "target_ns": 8.695
    },
    {
      "port": "rx_clk",
      "period_ns": 8.0,
      "target_ns": 8.0
    },
    {
      "port": "axi_clk",
      "period_ns": 17.39,
      "target_ns": 17.39
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "rx_rst_n",
      "active": "low",
      "sync": false
    },
    {
      "port": "axi_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "harrisite_tap_tb",
    "files": [
      "model/tap_model_pkg.sv",
      "tb/tap_scoreboard_pkg.sv",
      "tb/harrisite_tap_tb.sv"
    ],
    "inc": [
      "tb"
    ],
    "data": [],
    "seconds": 8,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=short",
      "+test=framing",
      "+test=filter",
      "+test=order",
      "+test=enable",
      "+test=rx_reset",
      "+test=core_reset",
      "+test=axi",
      "+test=time",
      "+test=resets",
      "+test=framing +seed=2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/tap_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func.sdc"
    ]
  },
  "goal": {
    "figure": "cells",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
