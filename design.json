{
  "top": "heuchera_dpd",
  "files": [
    "rtl/dpd_sync.sv",
    "rtl/dpd_reset_sync.sv",
    "rtl/dpd_icg.sv",
    "rtl/dpd_sram.sv",
    "rtl/dpd_booth_rows.sv",
    "rtl/dpd_square_rows.sv",
    "rtl/dpd_csa_tree.sv",
    "rtl/dpd_mult_rows.sv",
    "rtl/dpd_input_buffer.sv",
    "rtl/dpd_analysis.sv",
    "rtl/dpd_basis.sv",
    "rtl/dpd_lane.sv",
    "rtl/dpd_synthesis.sv",
    "rtl/dpd_coef_port.sv",
    "rtl/dpd_frame_ctrl.sv",
    "rtl/dpd_core.sv",
    "rtl/dpd_band_fifo.sv",
    "rtl/dpd_clock_stop.sv",
    "rtl/dpd_capture.sv",
    "rtl/dpd_ring.sv",
    "rtl/dpd_reset_ctrl.sv",
    "rtl/heuchera_dpd.sv"
  ],
  "inc": [],
  "clocks": [
    {"port": "core_clk", "period_ns": 11.111, "target_ns": 11.111},
    {"port": "daca_clk", "period_ns": 44.444, "target_ns": 44.444},
    {"port": "dacb_clk", "period_ns": 44.444, "target_ns": 44.444},
    {"port": "obs_clk", "period_ns": 22.222, "target_ns": 22.222},
    {"port": "ring_clk", "period_ns": 50.0, "target_ns": 50.0}
  ],
  "reset": {"port": "por_n", "active": "low", "sync": false},
  "bench": {
    "top": "heuchera_dpd_tb",
    "files": ["model/dpd_model_pkg.sv", "tb/dpd_tb_pkg.sv", "tb/heuchera_dpd_tb.sv"],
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
  "model": "model/dpd_model_pkg.sv",
  "macros": ["sky130_sram_2kbyte_1rw1r_32x512_8"],
  "platform": "sky130hd",
  "flow": {"config": "Makefile", "sdc": ["constraints/heuchera_dpd_func.sdc"]},
  "goal": {"figure": "bench_cycles_per_sample", "claimed": null},
  "lineage": {"kind": "own", "documents": []}
}
