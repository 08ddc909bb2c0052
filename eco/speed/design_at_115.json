{
  "top": "harrisite_tap",
  "files": [
    "build/speed/src/rtl/tap_sync.sv",
    "build/speed/src/rtl/tap_reset_sync.sv",
    "build/speed/src/rtl/tap_clock_gate.sv",
    "build/speed/src/rtl/tap_sram_512x64.sv",
    "build/speed/src/rtl/tap_time_adder.sv",
    "build/speed/src/rtl/tap_time.sv",
    "build/speed/src/rtl/tap_axi_slave.sv",
    "build/speed/src/rtl/tap_regs.sv",
    "build/speed/src/rtl/tap_async_fifo.sv",
    "build/speed/src/rtl/tap_settings_cdc.sv",
    "build/speed/src/rtl/tap_ingress.sv",
    "build/speed/src/rtl/tap_filter.sv",
    "build/speed/src/rtl/tap_ring_writer.sv",
    "build/speed/src/rtl/tap_drain.sv",
    "build/speed/src/rtl/harrisite_tap.sv"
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
      "build/speed/src/model/tap_model_pkg.sv",
      "build/speed/src/tb/tap_scoreboard_pkg.sv",
      "build/speed/src/tb/harrisite_tap_tb.sv"
    ],
    "inc": [
      "build/speed/src/tb"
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
  "model": "build/speed/src/model/tap_model_pkg.sv",
  "macros": [
    "RM_IHPSG13_1P_512x64_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/flow.mk",
    "sdc": [
      "constraints/func_125mhz_at_115.sdc"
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
