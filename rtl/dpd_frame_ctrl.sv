// Frame counter, request synchronisers and core clock-gate enables.
module dpd_frame_ctrl #(
  parameter int LANES = 3,
  parameter int SLOT0 = 6
) (
  input  logic       core_clk,
  input  logic       rst_n,

  // RING REQUESTS
  input  logic [1:0] band_on,
  input  logic       bank_sel,
  input  logic [1:0] hold,
  output logic [1:0] hold_ack,
  output logic [1:0] fifo_clear,

  // FRAME SCHEDULE
  output logic [3:0] frame_cycle,
  output logic       bank_request,
  output logic       bank_load,
  input  logic [LANES-1:0] lane_banks,  // bank bit of each lane, lane 0 first
  input  logic       result_load,
  output logic [1:0] synthesis_load,
  output logic [1:0] synthesis_subband,

  // BAND STATE
  output logic [1:0] run,
  input  logic [1:0] ready,
  input  logic [1:0] busy,
  input  logic [1:0] handoff,

  // GATE ENABLES
  output logic [1:0] band_gate,
  output logic       lanes_gate
);

  // Gate-open spans of the basis and lanes, from the hand-off edge through
  // the rounding register of slot 3 (band A only) or slot 7 (band B).
  localparam int         SPAN_A          = SLOT0 + 14 + LANES;
  localparam int         SPAN_B          = SLOT0 + 22 + LANES;
  localparam logic [3:0] RESULT_OFFSET   = 4'((48 - SLOT0 - 8 - LANES) % 16);
  localparam logic [3:0] BANK_LOAD_CYCLE = 4'((SLOT0 + 1) % 16);

  // SYNCHRONISERS
  logic [1:0] band_on_sync;
  logic [1:0] hold_sync;

  for (genvar b = 0; b < 2; b++) begin : gen_band_sync
    dpd_sync u_band_on_sync (.clk(core_clk), .rst_n(rst_n), .d(band_on[b]), .q(band_on_sync[b]));
    dpd_sync u_hold_sync    (.clk(core_clk), .rst_n(rst_n), .d(hold[b]),    .q(hold_sync[b]));
  end

  dpd_sync u_bank_sync (.clk(core_clk), .rst_n(rst_n), .d(bank_sel), .q(bank_request));

  // FRAME COUNTER
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_cycle <= '0;
    end else begin
      frame_cycle <= frame_cycle + 4'd1;
    end
  end

  assign bank_load      = frame_cycle == BANK_LOAD_CYCLE;

  // SYNTHESIS STROBES
  logic [3:0] result_cycle;

  assign result_cycle      = frame_cycle + RESULT_OFFSET;
  assign synthesis_load[0] = result_load && !result_cycle[3];
  assign synthesis_load[1] = result_load && result_cycle[3];
  assign synthesis_subband = result_cycle[2:1];

  // BAND GATES AND QUIESCE
  // A band gate stays open while the band may accept, for two edges after its
  // last transfer, and while any reserved word is not yet written to the FIFO.
  // Ready waits for the gate to open.
  logic [1:0] ready_late;

  assign run = band_on_sync & ~hold_sync;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      ready_late <= '0;
      band_gate  <= '0;
      hold_ack   <= '0;
    end else begin
      ready_late <= ready;
      band_gate  <= run | ready | ready_late | busy;
      hold_ack   <= hold_sync & ~ready & ~ready_late & ~busy;
    end
  end

  assign fifo_clear = hold_ack;

  // BASIS AND LANES GATE
  logic [5:0] lanes_count;
  logic [5:0] lanes_count_next;
  logic       swap_pending;

  // A swap is pending until every lane holds the requested bank, so a request
  // that changes back while a bank bit is still moving down the lanes keeps
  // the gate open until the lanes agree again.
  assign swap_pending = lane_banks != {LANES{bank_request}};

  always_comb begin
    if (handoff[1]) begin
      lanes_count_next = 6'(SPAN_B);
    end else if (handoff[0]) begin
      lanes_count_next = 6'(SPAN_A);
    end else if (lanes_count != 6'd0) begin
      lanes_count_next = lanes_count - 6'd1;
    end else begin
      lanes_count_next = 6'd0;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      lanes_count <= '0;
      lanes_gate  <= 1'b0;
    end else begin
      lanes_count <= lanes_count_next;
      lanes_gate  <= lanes_count_next != 6'd0 || swap_pending;
    end
  end

endmodule
