{
  "top": "fringe_engine",
  "files": [
    "rtl/sync_cell.sv",
    "rtl/reset_sync.sv",
    "rtl/clock_gate.sv",
    "rtl/sram_2p_512x32.sv",
    "rtl/station_interface.sv",
    "rtl/lag_delay_line.sv",
    "rtl/fringe_rotator.sv",
    "rtl/lag_product_array.sv",
    "rtl/accumulator_lane.sv",
    "rtl/fft_engine.sv",
    "rtl/bank.sv",
    "rtl/plane_control.sv",
    "rtl/peak_search.sv",
    "rtl/parabolic_fit.sv",
    "rtl/result_stream.sv",
    "rtl/config_sync.sv",
    "rtl/status_sync.sv",
    "rtl/ring_interface.sv",
    "rtl/fringe_engine.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 8.533,
      "target_ns": 8.533
    },
    {
      "port": "ring_clk",
      "period_ns": 40.0,
      "target_ns": 40.0
    }
  ],
  "reset": {
    "port": "core_rst_n",
    "active": "low",
    "sync": false
  },
  "more_resets": [
    {
      "port": "ring_rst_n",
      "active": "low",
      "sync": false
    }
  ],
  "bench": {
    "top": "fringe_engine_tb",
    "files": [
      "build/bench/tb/rm_ihpsg13g2_2p_512x32_model.sv",
      "build/bench/tb/fringe_engine_tb.sv"
    ],
    "inc": [],
    "data": [
      "build/bench/tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=settings",
      "+test=resets,reset_release",
      "+test=slip_valid",
      "+test=saturation",
      "+test=edges",
      "+test=backpressure,drops",
      "+test=restart,broadcast_twice",
      "+test=fft_overflow",
      "+test=ring_framing",
      "+test=status",
      "+test=lag_products,product_signs"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/fringe_model.py",
  "macros": [
    "RM_IHPSG13_2P_512x32_c2_bm_bist"
  ],
  "platform": "ihp-sg13g2",
  "flow": {
    "config": "flow/config.mk",
    "sdc": [
      "constraints/fringe_engine_func.sdc"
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
