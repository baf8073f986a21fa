{
  "top": "heuchera_dpd",
  "files": [
    "build/heuchera_dpd/eco_underrun/src/rtl/dpd_sync.sv",
    "build/heuchera_dpd/eco_underrun/src/rtl/dpd_reset_sync.sv",
    "build/heuchera_dpd/eco_underrun/src/rtl/dpd_icg.sv",
    "build/heuchera_dpd/eco_underrun/src/rtl/dpd_sram.sv",
    "build/heuchera_dpd/eco_underrun/src/rtl/dpd_booth_rows.sv",
    "build/heuchera_dpd/eco_underrun/src/rtl/dpd_square_rows.sv",
    "build/heuchera_dpd/eco_underrun/src/rtl/dpd_csa_tree.sv",
    "build/heuchera_dpd/eco_underrun/src/rtl/dpd_mult_rows.sv",
    "build/heuchera_dpd/eco_underrun/src/rtl/dpd_input_buffer.sv",
    "build/heuchera_dpd/eco_underrun/src/rtl/dpd_analysis.sv",
    "build/heuchera_dpd/eco_underrun/src/rtl/dpd_basis.sv",
    "build/heuchera_dpd/eco_underrun/src/rtl/dpd_lane.sv",
    "build/heuchera_dpd/eco_underrun/src/rtl/dpd_synthesis.sv",
    "build/heuchera_dpd/eco_underrun/src/rtl/dpd_coef_port.sv",
    "build/heuchera_dpd/eco_underrun/src/rtl/dpd_frame_ctrl.sv",
    "build/heuchera_dpd/eco_underrun/src/rtl/dpd_core.sv",
    "build/heuchera_dpd/eco_underrun/src/rtl/dpd_band_fifo.sv",
    "build/heuchera_dpd/eco_underrun/src/rtl/dpd_clock_stop.sv",
    "build/heuchera_dpd/eco_underrun/src/rtl/dpd_capture.sv",
    "build/heuchera_dpd/eco_underrun/src/rtl/dpd_ring.sv",
    "build/heuchera_dpd/eco_underrun/src/rtl/dpd_reset_ctrl.sv",
    "build/heuchera_dpd/eco_underrun/src/rtl/heuchera_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "core_clk",
      "period_ns": 11.111,
      "target_ns": 11.111
    },
    {
      "port": "daca_clk",
      "period_ns": 44.444,
      "target_ns": 44.444
    },
    {
      "port": "dacb_clk",
      "period_ns": 44.444,
      "target_ns": 44.444
    },
    {
      "port": "obs_clk",
      "period_ns": 22.222,
      "target_ns": 22.222
    },
    {
      "port": "ring_clk",
      "period_ns": 50.0,
      "target_ns": 50.0
    }
  ],
  "reset": {
    "port": "por_n",
    "active": "low",
    "sync": false
  },
  "bench": {
    "top": "heuchera_dpd_tb",
    "files": [
      "build/heuchera_dpd/eco_underrun/src/model/dpd_model_pkg.sv",
      "build/heuchera_dpd/eco_underrun/src/tb/dpd_tb_pkg.sv",
      "build/heuchera_dpd/eco_underrun/src/tb/heuchera_dpd_tb.sv"
    ],
    "inc": [],
    "data": [],
    "seconds": 40,
    "timescale": "1ns/1ps",
    "plusargs": [
      "+test=workload",
      "+test=idle",
      "+test=clock_stop",
      "+test=resets",
      "+test=identity",
      "+test=ring",
      "+test=capture",
      "+test=backpressure",
      "+test=saturation",
      "+test=reset_cases",
      "+test=underrun"
    ]
  },
  "spec": "doc/plan.rst",
  "model": "build/heuchera_dpd/eco_underrun/src/model/dpd_model_pkg.sv",
  "macros": [
    "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
  "platform": "sky130hd",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/heuchera_dpd_func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_cycles_per_sample",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}