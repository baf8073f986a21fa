// Core clock side of the predistorter, from the band inputs to the FIFO write ports.
module dpd_core #(
  parameter int LANES = 2
) (
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  // BAND INPUTS
  input  logic [15:0] in_a_i,
  input  logic [15:0] in_a_q,
  input  logic        in_a_valid,
  output logic        in_a_ready,
  input  logic [15:0] in_b_i,
  input  logic [15:0] in_b_q,
  input  logic        in_b_valid,
  output logic        in_b_ready,

  // RING CONTROL
  input  logic [1:0]  band_on,
  input  logic        bank_sel,
  input  logic [1:0]  hold,
  output logic [1:0]  hold_ack,
  output logic [1:0]  fifo_clear,

  // BAND FIFO WRITE SIDES
  input  logic [5:0]  fifo_free_a,
  input  logic [5:0]  fifo_free_b,
  output logic        fifo_wr_a,
  output logic        fifo_wr_b,
  output logic [31:0] fifo_data_a,
  output logic [31:0] fifo_data_b,
  output logic [1:0]  band_gclk,

  // COEFFICIENT ACCESS
  input  logic        coef_req_tgl,
  input  logic        coef_write,
  input  logic [1:0]  coef_lane,
  input  logic [8:0]  coef_addr,
  input  logic [31:0] coef_wdata,
  output logic        coef_ack_tgl,
  output logic [31:0] coef_rdata,
  output logic        bank_ack,
  output logic [3:0]  gate_en
);

  localparam int SLOT0     = 6;     // frame edge of slot 0 at the basis input
  localparam int SUM_WIDTH = 36;

  // CLOCK GATES
  logic [1:0] band_gate;
  logic       lanes_gate;
  logic       coef_gate;
  logic       lanes_clk;
  logic       coef_clk;

  dpd_icg u_gate_band_a (.clk(core_clk), .enable(band_gate[0]), .scan_en(scan_en), .gclk(band_gclk[0]));
  dpd_icg u_gate_band_b (.clk(core_clk), .enable(band_gate[1]), .scan_en(scan_en), .gclk(band_gclk[1]));
  dpd_icg u_gate_lanes  (.clk(core_clk), .enable(lanes_gate),   .scan_en(scan_en), .gclk(lanes_clk));
  dpd_icg u_gate_coef   (.clk(core_clk), .enable(coef_gate),    .scan_en(scan_en), .gclk(coef_clk));

  assign gate_en = {coef_gate, lanes_gate, band_gate};

  // FRAME CONTROL
  logic [3:0] frame_cycle;
  logic       bank_request;
  logic       bank_load;
  logic [LANES:0] lane_bank;       // bank_request, then each lane's bank bit
  logic       result_load;
  logic [1:0] synthesis_load;
  logic [1:0] synthesis_subband;
  logic [1:0] run;
  logic [1:0] ready;
  logic [1:0] busy;
  logic [1:0] handoff;

  dpd_frame_ctrl #(
    .LANES (LANES),
    .SLOT0 (SLOT0)
  ) u_frame_ctrl (
    .core_clk          (core_clk),
    .rst_n             (core_rst_n),
    .band_on           (band_on),
    .bank_sel          (bank_sel),
    .hold              (hold),
    .hold_ack          (hold_ack),
    .fifo_clear        (fifo_clear),
    .frame_cycle       (frame_cycle),
    .bank_request      (bank_request),
    .bank_load         (bank_load),
    .lane_banks        (lane_bank[LANES:1]),
    .result_load       (result_load),
    .synthesis_load    (synthesis_load),
    .synthesis_subband (synthesis_subband),
    .run               (run),
    .ready             (ready),
    .busy              (busy),
    .handoff           (handoff),
    .band_gate         (band_gate),
    .lanes_gate        (lanes_gate)
  );

  assign ready = {in_b_ready, in_a_ready};

  // INPUT BUFFERS AND ANALYSIS BANKS
  logic [1:0][3:0][31:0] samples;
  logic [1:0][15:0]      envelope;
  logic [1:0][3:0][31:0] subband;
  logic [1:0]            subband_valid;
  logic [1:0]            fifo_write;

  dpd_input_buffer u_buffer_a (
    .core_clk    (core_clk),
    .clk         (band_gclk[0]),
    .rst_n       (core_rst_n),
    .frame_cycle (frame_cycle),
    .run         (run[0]),
    .gate_open   (band_gate[0]),
    .in_i        (in_a_i),
    .in_q        (in_a_q),
    .in_valid    (in_a_valid),
    .in_ready    (in_a_ready),
    .fifo_free   (fifo_free_a),
    .fifo_write  (fifo_write[0]),
    .samples     (samples[0]),
    .handoff     (handoff[0]),
    .busy        (busy[0])
  );

  dpd_input_buffer u_buffer_b (
    .core_clk    (core_clk),
    .clk         (band_gclk[1]),
    .rst_n       (core_rst_n),
    .frame_cycle (frame_cycle),
    .run         (run[1]),
    .gate_open   (band_gate[1]),
    .in_i        (in_b_i),
    .in_q        (in_b_q),
    .in_valid    (in_b_valid),
    .in_ready    (in_b_ready),
    .fifo_free   (fifo_free_b),
    .fifo_write  (fifo_write[1]),
    .samples     (samples[1]),
    .handoff     (handoff[1]),
    .busy        (busy[1])
  );

  dpd_analysis u_analysis (
    .core_clk      (core_clk),
    .band_clk      (band_gclk),
    .clk           (lanes_clk),
    .rst_n         (core_rst_n),
    .frame_cycle   (frame_cycle),
    .samples       (samples),
    .handoff       (handoff),
    .subband       (subband),
    .subband_valid (subband_valid),
    .envelope      (envelope)
  );

  // BASIS GENERATOR
  logic [LANES:0][8:0]   lane_address;
  logic [LANES:0]        lane_read;
  logic [LANES-1:0][31:0] lane_term;

  dpd_basis #(
    .LANES (LANES),
    .SLOT0 (SLOT0)
  ) u_basis (
    .clk             (lanes_clk),
    .core_clk        (core_clk),
    .rst_n           (core_rst_n),
    .frame_cycle     (frame_cycle),
    .subband_a       (subband[0]),
    .subband_b       (subband[1]),
    .subband_valid_a (subband_valid[0]),
    .subband_valid_b (subband_valid[1]),
    .envelope_a      (envelope[0]),
    .envelope_b      (envelope[1]),
    .address         (lane_address[0]),
    .read            (lane_read[0]),
    .lane_term       (lane_term),
    .result_load     (result_load)
  );

  assign lane_bank[0] = bank_request;

  // LANES
  logic signed [SUM_WIDTH-1:0] lane_sum_i [LANES+1];
  logic signed [SUM_WIDTH-1:0] lane_sum_q [LANES+1];
  logic [2*LANES-1:0]          write_select_n;
  logic                        write_enable_n;
  logic [8:0]                  write_address;
  logic [31:0]                 write_data;
  logic                        port0_capture;
  logic [64*LANES-1:0]         port0_data;

  assign lane_sum_i[0] = '0;
  assign lane_sum_q[0] = '0;

  for (genvar lane = 0; lane < LANES; lane++) begin : gen_lane
    localparam int NEXT = lane + 1;
    localparam int DATA = 64 * lane;
    localparam bit FIRST_PARITY = 1'((SLOT0 + 5 + lane) % 2);   // parity of edge e0 + 5 + lane

    dpd_lane #(
      .SUM_WIDTH (SUM_WIDTH)
    ) u_lane (
      .clk            (lanes_clk),
      .write_clk      (coef_clk),
      .rst_n          (core_rst_n),
      .address_in     (lane_address[lane]),
      .read_in        (lane_read[lane]),
      .bank_in        (lane_bank[lane]),
      .bank_load      (lane == 0 ? bank_load : 1'b1),
      .address_out    (lane_address[NEXT]),
      .read_out       (lane_read[NEXT]),
      .bank_out       (lane_bank[NEXT]),
      .term           (lane_term[lane]),
      .first_term     (frame_cycle[0] == FIRST_PARITY),
      .sum_in_i       (lane_sum_i[lane]),
      .sum_in_q       (lane_sum_q[lane]),
      .sum_out_i      (lane_sum_i[NEXT]),
      .sum_out_q      (lane_sum_q[NEXT]),
      .write_select_n (write_select_n[2*lane +: 2]),
      .write_enable_n (write_enable_n),
      .write_address  (write_address),
      .write_data     (write_data),
      .port0_capture  (port0_capture),
      .port0_data     (port0_data[DATA +: 64])
    );
  end

  assign bank_ack = lane_bank[LANES];

  // RESULT ROUNDING
  function automatic logic [15:0] round_saturate(input logic signed [SUM_WIDTH-1:0] sum);
    logic signed [SUM_WIDTH-1:0] total;
    total = sum + SUM_WIDTH'(8192);
    if (total[SUM_WIDTH-1:29] != {(SUM_WIDTH-29){total[SUM_WIDTH-1]}}) begin
      return total[SUM_WIDTH-1] ? 16'h8000 : 16'h7fff;
    end
    return total[29:14];
  endfunction

  logic [31:0] result;

  always_ff @(posedge lanes_clk) begin
    result <= {round_saturate(lane_sum_i[LANES]), round_saturate(lane_sum_q[LANES])};
  end

  // SYNTHESIS BANKS
  logic [1:0][31:0] fifo_data;

  dpd_synthesis u_synthesis (
    .core_clk   (core_clk),
    .band_clk   (band_gclk),
    .rst_n      (core_rst_n),
    .result     (result),
    .load       (synthesis_load),
    .subband    (synthesis_subband),
    .fifo_write (fifo_write),
    .fifo_data  (fifo_data)
  );

  assign fifo_wr_a   = fifo_write[0];
  assign fifo_wr_b   = fifo_write[1];
  assign fifo_data_a = fifo_data[0];
  assign fifo_data_b = fifo_data[1];

  // COEFFICIENT PORT
  dpd_coef_port #(
    .LANES (LANES)
  ) u_coef_port (
    .core_clk       (core_clk),
    .write_clk      (coef_clk),
    .rst_n          (core_rst_n),
    .coef_req_tgl   (coef_req_tgl),
    .coef_write     (coef_write),
    .coef_lane      (coef_lane),
    .coef_addr      (coef_addr),
    .coef_wdata     (coef_wdata),
    .coef_ack_tgl   (coef_ack_tgl),
    .coef_rdata     (coef_rdata),
    .bank_request   (bank_request),
    .gate           (coef_gate),
    .write_select_n (write_select_n),
    .write_enable_n (write_enable_n),
    .write_address  (write_address),
    .write_data     (write_data),
    .port0_capture  (port0_capture),
    .port0_data     (port0_data)
  );

endmodule
