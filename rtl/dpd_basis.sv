// Basis generator that forms the terms of one subband sample every two cycles.
module dpd_basis #(
  parameter int LANES = 3,
  parameter int SLOT0 = 6          // frame edge at which slot 0 is registered
) (
  input  logic                   clk,          // basis-and-lanes gated clock
  input  logic                   core_clk,
  input  logic                   rst_n,
  input  logic [3:0]             frame_cycle,

  input  logic [3:0][31:0]       subband_a,
  input  logic [3:0][31:0]       subband_b,
  input  logic                   subband_valid_a,
  input  logic                   subband_valid_b,
  input  logic [15:0]            envelope_a,
  input  logic [15:0]            envelope_b,

  output logic [8:0]             address,      // lane 0 read address, registered in the lane
  output logic                   read,
  output logic [LANES-1:0][31:0] lane_term,
  output logic                   result_load
);

  // SCHEDULE
  // Slot s is registered at frame edge SLOT0 + 2s. The offsets below map the
  // frame cycle to the slot that a stage is working on.
  localparam logic [3:0] SELECT_OFFSET  = 4'((33 - SLOT0) % 16);
  localparam logic [3:0] ADDRESS_OFFSET = 4'((31 - SLOT0) % 16);
  localparam logic [3:0] OPERAND_OFFSET = 4'((29 - SLOT0) % 16);
  localparam int         RESULT_DELAY   = 7 + LANES;
  localparam logic [63:0] ROUND_OFFSET  = 64'h8000;   // half of the 2^16 step of the terms

  logic [3:0] select_cycle;
  logic [3:0] address_cycle;
  logic [3:0] operand_cycle;
  logic [2:0] select_slot;
  logic [2:0] address_slot;
  logic [2:0] operand_slot;
  logic       phase;           // high in the first cycle after the slot edge

  assign select_cycle  = frame_cycle + SELECT_OFFSET;
  assign address_cycle = frame_cycle + ADDRESS_OFFSET;
  assign operand_cycle = frame_cycle + OPERAND_OFFSET;
  assign select_slot   = select_cycle[3:1];
  assign address_slot  = address_cycle[3:1];
  assign operand_slot  = operand_cycle[3:1];
  assign phase         = frame_cycle[0] ^ SLOT0[0];

  // VALID PIPELINE
  logic                    select_valid;
  logic                    sample_valid;
  logic [RESULT_DELAY-1:0] result_pipe;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      sample_valid <= 1'b0;
      result_pipe  <= '0;
    end else begin
      select_valid <= select_slot[2] ? subband_valid_b : subband_valid_a;
      sample_valid <= select_valid;
      result_pipe  <= {result_pipe[RESULT_DELAY-2:0], sample_valid & phase};
    end
  end

  assign read        = sample_valid;
  assign result_load = result_pipe[RESULT_DELAY-1];

  // SAMPLE AND ENVELOPE SELECTION
  logic [31:0] selected;
  logic [31:0] sample;
  logic [31:0] sample_hold;
  logic [15:0] envelope_selected;
  logic [15:0] envelope_hold;

  always_ff @(posedge clk) begin
    selected          <= select_slot[2] ? subband_b[select_slot[1:0]] : subband_a[select_slot[1:0]];
    envelope_selected <= select_slot[2] ? envelope_a : envelope_b;
    sample            <= selected;
    if (!phase) begin
      sample_hold <= sample;
    end
    if (phase) begin
      envelope_hold <= envelope_selected;
    end
  end

  // POWER, ENVELOPE BIN AND X|X|^2 MULTIPLIER
  // The squarer of the incoming slot and the x|x|^2 product of the slot
  // before share one multiplier pair on alternate cycles.
  logic signed [16:0]    shared_scale_i;
  logic signed [16:0]    shared_scale_q;
  logic        [15:0]    shared_source_i;
  logic        [15:0]    shared_source_q;
  logic [1:0][31:0]      shared_i;
  logic [1:0][31:0]      shared_q;
  logic        [31:0]    power_next;
  logic        [15:0]    power;            // |x|^2 >> 14
  logic        [4:0]     bin;

  always_comb begin
    if (phase) begin
      shared_source_i = sample_hold[31:16];
      shared_source_q = sample_hold[15:0];
      shared_scale_i  = {1'b0, power};
      shared_scale_q  = {1'b0, power};
    end else begin
      shared_source_i = selected[31:16];
      shared_source_q = selected[15:0];
      shared_scale_i  = {selected[31], selected[31:16]};
      shared_scale_q  = {selected[15], selected[15:0]};
    end
  end

  dpd_mult_rows #(.A_WIDTH(17), .OFFSET(ROUND_OFFSET)) u_shared_i (.clk(clk), .a(shared_scale_i), .b(shared_source_i), .rows(shared_i));
  dpd_mult_rows #(.A_WIDTH(17), .OFFSET(ROUND_OFFSET)) u_shared_q (.clk(clk), .a(shared_scale_q), .b(shared_source_q), .rows(shared_q));

  // Both squares carry the rounding offset of the x|x|^2 term, so the power
  // takes it away again.
  assign power_next = shared_i[0] + shared_i[1] + shared_q[0] + shared_q[1] - 32'(2 * ROUND_OFFSET);

  always_ff @(posedge clk) begin
    if (phase) begin
      power <= power_next[29:14];
    end
  end

  always_comb begin
    if (phase) begin
      bin = (|power_next[29:27]) ? 5'd31 : power_next[26:22];
    end else begin
      bin = (|power[15:13]) ? 5'd31 : power[12:8];
    end
  end

  assign address = {address_slot, !phase, bin};

  // ENVELOPE PRODUCT
  logic [1:0][31:0] scaled;
  logic      [31:0] scaled_power;
  logic      [15:0] power_envelope;

  dpd_mult_rows #(
    .A_WIDTH  (17),
    .B_SIGNED (1'b0)
  ) u_power_envelope (
    .clk  (clk),
    .a    ({1'b0, power}),
    .b    (envelope_hold),
    .rows (scaled)
  );

  assign scaled_power = scaled[0] + scaled[1];

  always_ff @(posedge clk) begin
    power_envelope <= scaled_power[31:16];
  end

  // LANE 0 TERMS, X AND X|X|^2
  logic [31:0] shared_round_i;
  logic [31:0] shared_round_q;

  assign shared_round_i = shared_i[0] + shared_i[1];
  assign shared_round_q = shared_q[0] + shared_q[1];

  always_ff @(posedge clk) begin
    if (phase) begin
      lane_term[0] <= sample_hold;
    end else begin
      lane_term[0] <= {shared_round_i[31:16], shared_round_q[31:16]};
    end
  end

  // LANE 1 TERMS, CROSS-BAND ENVELOPE
  logic [15:0]      cross_scale;
  logic [1:0][31:0] cross_i;
  logic [1:0][31:0] cross_q;
  logic [31:0]      cross_round_i;
  logic [31:0]      cross_round_q;

  assign cross_scale = phase ? envelope_hold : power_envelope;

  dpd_mult_rows #(.B_SIGNED(1'b0), .OFFSET(ROUND_OFFSET)) u_cross_i (.clk(clk), .a(sample_hold[31:16]), .b(cross_scale), .rows(cross_i));
  dpd_mult_rows #(.B_SIGNED(1'b0), .OFFSET(ROUND_OFFSET)) u_cross_q (.clk(clk), .a(sample_hold[15:0]),  .b(cross_scale), .rows(cross_q));

  assign cross_round_i = cross_i[0] + cross_i[1];
  assign cross_round_q = cross_q[0] + cross_q[1];

  always_ff @(posedge clk) begin
    lane_term[1] <= {cross_round_i[31:16], cross_round_q[31:16]};
  end

  // LANE 2 TERMS, INTERMODULATION
  if (LANES >= 3) begin : gen_intermod
    logic [1:0]  address_subband;
    logic [1:0]  operand_subband;
    logic        address_band;
    logic        operand_band;
    logic [1:0]  index_a;
    logic [1:0]  index_b;
    logic [1:0]  index_c;
    logic        zero_term;
    logic [31:0] operand_a;
    logic [31:0] operand_b;
    logic [31:0] operand_c;

    assign address_band    = address_slot[2];
    assign address_subband = address_slot[1:0];
    assign operand_band    = operand_slot[2];
    assign operand_subband = operand_slot[1:0];

    // Operand table for t4 (phase high) and t5 (phase low)
    always_comb begin
      index_a   = 2'd0;
      index_b   = 2'd0;
      zero_term = 1'b0;
      case ({address_subband, phase})
        3'b00_1: begin index_a = 2'd1; index_b = 2'd3; end
        3'b00_0: begin index_a = 2'd0; index_b = 2'd1; end
        3'b01_1: begin index_a = 2'd0; index_b = 2'd0; end
        3'b01_0: begin index_a = 2'd1; index_b = 2'd0; end
        3'b11_1: begin index_a = 2'd0; index_b = 2'd0; end
        3'b11_0: begin index_a = 2'd3; index_b = 2'd0; end
        default: zero_term = 1'b1;
      endcase
    end

    always_comb begin
      index_c = 2'd0;
      case ({operand_subband, phase})
        3'b00_1: index_c = 2'd0;
        3'b00_0: index_c = 2'd1;
        3'b01_1: index_c = 2'd3;
        3'b01_0: index_c = 2'd0;
        3'b11_1: index_c = 2'd1;
        default: index_c = 2'd0;
      endcase
    end

    always_ff @(posedge clk) begin
      if (zero_term) begin
        operand_a <= '0;
      end else begin
        operand_a <= address_band ? subband_b[index_a] : subband_a[index_a];
      end
      operand_b <= address_band ? subband_b[index_b] : subband_a[index_b];
      operand_c <= operand_band ? subband_b[index_c] : subband_a[index_c];
    end

    // q = a * b
    logic [17:0][31:0] ab_rows_i;
    logic [17:0][31:0] ab_rows_q;
    logic [2:0][31:0]  ab_reduced_i;
    logic [2:0][31:0]  ab_reduced_q;
    logic [2:0][31:0]  ab_i;
    logic [2:0][31:0]  ab_q;
    logic [31:0]       ab_round_i;
    logic [31:0]       ab_round_q;
    logic [15:0]       product_i;
    logic [15:0]       product_q;

    dpd_booth_rows #(.OFFSET(ROUND_OFFSET))              u_ab_ii (.a(operand_a[31:16]), .b(operand_b[31:16]), .rows(ab_rows_i[8:0]));
    dpd_booth_rows #(.NEGATE(1'b1))                      u_ab_qq (.a(operand_a[15:0]),  .b(operand_b[15:0]),  .rows(ab_rows_i[17:9]));
    dpd_booth_rows #(.OFFSET(ROUND_OFFSET))              u_ab_iq (.a(operand_a[31:16]), .b(operand_b[15:0]),  .rows(ab_rows_q[8:0]));
    dpd_booth_rows                                       u_ab_qi (.a(operand_a[15:0]),  .b(operand_b[31:16]), .rows(ab_rows_q[17:9]));

    dpd_csa_tree #(.ROWS(18), .OUTPUTS(3)) u_ab_tree_i (.rows(ab_rows_i), .sums(ab_reduced_i));
    dpd_csa_tree #(.ROWS(18), .OUTPUTS(3)) u_ab_tree_q (.rows(ab_rows_q), .sums(ab_reduced_q));

    always_ff @(posedge clk) begin
      ab_i <= ab_reduced_i;
      ab_q <= ab_reduced_q;
    end

    assign ab_round_i = ab_i[0] + ab_i[1] + ab_i[2];
    assign ab_round_q = ab_q[0] + ab_q[1] + ab_q[2];

    always_ff @(posedge clk) begin
      product_i <= ab_round_i[31:16];
      product_q <= ab_round_q[31:16];
    end

    // q * conj(c)
    logic [17:0][31:0] qc_rows_i;
    logic [17:0][31:0] qc_rows_q;
    logic [2:0][31:0]  qc_reduced_i;
    logic [2:0][31:0]  qc_reduced_q;
    logic [2:0][31:0]  qc_i;
    logic [2:0][31:0]  qc_q;
    logic [31:0]       qc_round_i;
    logic [31:0]       qc_round_q;

    dpd_booth_rows #(.OFFSET(ROUND_OFFSET))              u_qc_ii (.a(product_i), .b(operand_c[31:16]), .rows(qc_rows_i[8:0]));
    dpd_booth_rows                                       u_qc_qq (.a(product_q), .b(operand_c[15:0]),  .rows(qc_rows_i[17:9]));
    dpd_booth_rows #(.OFFSET(ROUND_OFFSET))              u_qc_qi (.a(product_q), .b(operand_c[31:16]), .rows(qc_rows_q[8:0]));
    dpd_booth_rows #(.NEGATE(1'b1))                      u_qc_iq (.a(product_i), .b(operand_c[15:0]),  .rows(qc_rows_q[17:9]));

    dpd_csa_tree #(.ROWS(18), .OUTPUTS(3)) u_qc_tree_i (.rows(qc_rows_i), .sums(qc_reduced_i));
    dpd_csa_tree #(.ROWS(18), .OUTPUTS(3)) u_qc_tree_q (.rows(qc_rows_q), .sums(qc_reduced_q));

    always_ff @(posedge clk) begin
      qc_i <= qc_reduced_i;
      qc_q <= qc_reduced_q;
    end

    assign qc_round_i = qc_i[0] + qc_i[1] + qc_i[2];
    assign qc_round_q = qc_q[0] + qc_q[1] + qc_q[2];

    always_ff @(posedge clk) begin
      lane_term[2] <= {qc_round_i[31:16], qc_round_q[31:16]};
    end
  end

  // LANE 3 TERMS, SECOND ORDER
  if (LANES >= 4) begin : gen_second_order
    logic [15:0]      power_late;
    logic [15:0]      envelope_late;
    logic [15:0]      envelope_later;
    logic [31:0]      cross_late;
    logic [31:0]      source;
    logic [15:0]      scale;
    logic [1:0][31:0] second_i;
    logic [1:0][31:0] second_q;
    logic [31:0]      second_round_i;
    logic [31:0]      second_round_q;

    always_ff @(posedge clk) begin
      if (phase) begin
        power_late     <= power;
        envelope_late  <= envelope_hold;
        envelope_later <= envelope_late;
      end
      cross_late <= lane_term[1];
    end

    assign source = phase ? lane_term[0] : cross_late;
    assign scale  = phase ? power_late : envelope_later;

    dpd_mult_rows #(.B_SIGNED(1'b0), .OFFSET(ROUND_OFFSET)) u_second_i (.clk(clk), .a(source[31:16]), .b(scale), .rows(second_i));
    dpd_mult_rows #(.B_SIGNED(1'b0), .OFFSET(ROUND_OFFSET)) u_second_q (.clk(clk), .a(source[15:0]),  .b(scale), .rows(second_q));

    assign second_round_i = second_i[0] + second_i[1];
    assign second_round_q = second_q[0] + second_q[1];

    always_ff @(posedge clk) begin
      lane_term[3] <= {second_round_i[31:16], second_round_q[31:16]};
    end
  end

endmodule
