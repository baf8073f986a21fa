// Heuchera-DPD dual-band subband predistorter.
module heuchera_dpd #(
  parameter int LANES = 2
) (
  // CLOCKS AND RESET
  input  logic        core_clk,
  input  logic        daca_clk,
  input  logic        dacb_clk,
  input  logic        obs_clk,
  input  logic        ring_clk,
  input  logic        por_n,

  // BAND INPUTS
  input  logic [15:0] in_a_i,
  input  logic [15:0] in_a_q,
  input  logic        in_a_valid,
  output logic        in_a_ready,
  input  logic [15:0] in_b_i,
  input  logic [15:0] in_b_q,
  input  logic        in_b_valid,
  output logic        in_b_ready,

  // DAC OUTPUTS
  output logic [15:0] dac_a_i,
  output logic [15:0] dac_a_q,
  output logic        dac_a_valid,
  output logic [15:0] dac_b_i,
  output logic [15:0] dac_b_q,
  output logic        dac_b_valid,

  // OBSERVATION INPUT
  input  logic [15:0] obs_in_i,
  input  logic [15:0] obs_in_q,

  // RING
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  // SCAN
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [11:0] scan_in,
  output logic [11:0] scan_out
);

  logic        ring_rst_n;
  logic        core_rst_n;
  logic        daca_rst_n;
  logic        dacb_rst_n;
  logic        obs_rst_n;

  logic [1:0]  band_on;
  logic        obs_run;
  logic        bank_sel;

  logic        reset_start;
  logic [3:0]  reset_value;
  logic        reset_running;
  logic [3:0]  reset_set;
  logic        core_reset_begin;
  logic        obs_reset_begin;
  logic [1:0]  read_hold;
  logic [1:0]  read_hold_ack;
  logic [1:0]  underrun;
  logic [1:0]  underrun_clear_tgl;
  logic [1:0]  write_hold;
  logic [1:0]  write_hold_ack;

  logic        coef_req_tgl;
  logic        coef_write;
  logic [1:0]  coef_lane;
  logic [8:0]  coef_addr;
  logic [31:0] coef_wdata;
  logic        coef_ack_tgl;
  logic [31:0] coef_rdata;
  logic        coef_busy;
  logic        bank_ack;
  logic [3:0]  gate_en;

  logic        daca_gclk;
  logic        dacb_gclk;
  logic        obs_gclk;
  logic        daca_enable;
  logic        dacb_enable;
  logic        obs_enable;

  logic [1:0]  band_gclk;
  logic [1:0]  fifo_clear;
  logic [5:0]  fifo_free_a;
  logic [5:0]  fifo_free_b;
  logic        fifo_wr_a;
  logic        fifo_wr_b;
  logic [31:0] fifo_data_a;
  logic [31:0] fifo_data_b;

  logic        capture_start;
  logic        capture_address_load;
  logic [9:0]  capture_address_value;
  logic        capture_take;
  logic [1:0]  capture_state;
  logic [9:0]  capture_address;
  logic [31:0] capture_data;

  // Chains are stitched by the flow, which connects these ports.
  assign scan_out = '0;

  // RESETS
  dpd_reset_ctrl u_reset (
    .por_n            (por_n),
    .test_mode        (test_mode),
    .ring_clk         (ring_clk),
    .core_clk         (core_clk),
    .daca_clk         (daca_clk),
    .dacb_clk         (dacb_clk),
    .obs_clk          (obs_clk),
    .start            (reset_start),
    .start_set        (reset_value),
    .coef_busy        (coef_busy),
    .running          (reset_running),
    .reset_set        (reset_set),
    .core_reset_begin (core_reset_begin),
    .obs_reset_begin  (obs_reset_begin),
    .read_hold        (read_hold),
    .read_hold_ack    (read_hold_ack),
    .write_hold       (write_hold),
    .write_hold_ack   (write_hold_ack),
    .ring_rst_n       (ring_rst_n),
    .core_rst_n       (core_rst_n),
    .daca_rst_n       (daca_rst_n),
    .dacb_rst_n       (dacb_rst_n),
    .obs_rst_n        (obs_rst_n)
  );

  // RING
  dpd_ring #(
    .LANES (LANES)
  ) u_ring (
    .ring_clk              (ring_clk),
    .ring_rst_n            (ring_rst_n),
    .ring_in_data          (ring_in_data),
    .ring_in_frame         (ring_in_frame),
    .ring_out_data         (ring_out_data),
    .ring_out_frame        (ring_out_frame),
    .band_on               (band_on),
    .obs_run               (obs_run),
    .bank_sel              (bank_sel),
    .running               ({obs_enable, dacb_enable, daca_enable}),
    .bank_ack              (bank_ack),
    .gate_en               (gate_en),
    .domain_rst_n          ({obs_rst_n, dacb_rst_n, daca_rst_n, core_rst_n}),
    .underrun              (underrun),
    .underrun_clear_tgl    (underrun_clear_tgl),
    .coef_req_tgl          (coef_req_tgl),
    .coef_write            (coef_write),
    .coef_lane             (coef_lane),
    .coef_addr             (coef_addr),
    .coef_wdata            (coef_wdata),
    .coef_ack_tgl          (coef_ack_tgl),
    .coef_rdata            (coef_rdata),
    .coef_busy             (coef_busy),
    .reset_start           (reset_start),
    .reset_value           (reset_value),
    .reset_running         (reset_running),
    .reset_set             (reset_set),
    .core_reset_begin      (core_reset_begin),
    .capture_start         (capture_start),
    .capture_address_load  (capture_address_load),
    .capture_address_value (capture_address_value),
    .capture_take          (capture_take),
    .capture_state         (capture_state),
    .capture_address       (capture_address),
    .capture_data          (capture_data)
  );

  // CLOCK STOP
  dpd_clock_stop u_stop_a (
    .clk     (daca_clk),
    .rst_n   (daca_rst_n),
    .request (band_on[0]),
    .scan_en (scan_en),
    .gclk    (daca_gclk),
    .enable  (daca_enable)
  );

  dpd_clock_stop u_stop_b (
    .clk     (dacb_clk),
    .rst_n   (dacb_rst_n),
    .request (band_on[1]),
    .scan_en (scan_en),
    .gclk    (dacb_gclk),
    .enable  (dacb_enable)
  );

  dpd_clock_stop u_stop_obs (
    .clk     (obs_clk),
    .rst_n   (obs_rst_n),
    .request (obs_run),
    .scan_en (scan_en),
    .gclk    (obs_gclk),
    .enable  (obs_enable)
  );

  // CORE
  dpd_core #(
    .LANES (LANES)
  ) u_core (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .in_a_i       (in_a_i),
    .in_a_q       (in_a_q),
    .in_a_valid   (in_a_valid),
    .in_a_ready   (in_a_ready),
    .in_b_i       (in_b_i),
    .in_b_q       (in_b_q),
    .in_b_valid   (in_b_valid),
    .in_b_ready   (in_b_ready),
    .band_on      (band_on),
    .bank_sel     (bank_sel),
    .hold         (write_hold),
    .hold_ack     (write_hold_ack),
    .fifo_clear   (fifo_clear),
    .fifo_free_a  (fifo_free_a),
    .fifo_free_b  (fifo_free_b),
    .fifo_wr_a    (fifo_wr_a),
    .fifo_wr_b    (fifo_wr_b),
    .fifo_data_a  (fifo_data_a),
    .fifo_data_b  (fifo_data_b),
    .band_gclk    (band_gclk),
    .coef_req_tgl (coef_req_tgl),
    .coef_write   (coef_write),
    .coef_lane    (coef_lane),
    .coef_addr    (coef_addr),
    .coef_wdata   (coef_wdata),
    .coef_ack_tgl (coef_ack_tgl),
    .coef_rdata   (coef_rdata),
    .bank_ack     (bank_ack),
    .gate_en      (gate_en)
  );

  // BAND FIFOS
  dpd_band_fifo u_fifo_a (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .band_gclk   (band_gclk[0]),
    .write       (fifo_wr_a),
    .write_data  (fifo_data_a),
    .clear       (fifo_clear[0]),
    .free        (fifo_free_a),
    .dac_clk     (daca_clk),
    .dac_gclk    (daca_gclk),
    .dac_rst_n   (daca_rst_n),
    .gate_enable (daca_enable),
    .hold        (read_hold[0]),
    .hold_ack    (read_hold_ack[0]),
    .dac_data    ({dac_a_i, dac_a_q}),
    .dac_valid   (dac_a_valid),
    .underrun_clear_tgl (underrun_clear_tgl[0]),
    .underrun    (underrun[0])
  );

  dpd_band_fifo u_fifo_b (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .band_gclk   (band_gclk[1]),
    .write       (fifo_wr_b),
    .write_data  (fifo_data_b),
    .clear       (fifo_clear[1]),
    .free        (fifo_free_b),
    .dac_clk     (dacb_clk),
    .dac_gclk    (dacb_gclk),
    .dac_rst_n   (dacb_rst_n),
    .gate_enable (dacb_enable),
    .hold        (read_hold[1]),
    .hold_ack    (read_hold_ack[1]),
    .dac_data    ({dac_b_i, dac_b_q}),
    .dac_valid   (dac_b_valid),
    .underrun_clear_tgl (underrun_clear_tgl[1]),
    .underrun    (underrun[1])
  );

  // CAPTURE
  dpd_capture u_capture (
    .obs_clk       (obs_clk),
    .obs_gclk      (obs_gclk),
    .obs_rst_n     (obs_rst_n),
    .gate_enable   (obs_enable),
    .obs_in_i      (obs_in_i),
    .obs_in_q      (obs_in_q),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .start         (capture_start),
    .obs_reset     (obs_reset_begin),
    .address_load  (capture_address_load),
    .address_value (capture_address_value),
    .take          (capture_take),
    .state         (capture_state),
    .read_address  (capture_address),
    .read_data     (capture_data)
  );

endmodule
