// Four-subband polyphase analysis banks of both bands on one branch datapath.
module dpd_analysis (
  input  logic                  core_clk,
  input  logic [1:0]            band_clk,       // band gated clocks
  input  logic                  clk,            // basis-and-lanes gated clock
  input  logic                  rst_n,
  input  logic [3:0]            frame_cycle,
  input  logic [1:0][3:0][31:0] samples,        // blocks held in the input buffers, sample 0 oldest
  input  logic [1:0]            handoff,
  output logic [1:0][3:0][31:0] subband,
  output logic [1:0]            subband_valid,
  output logic [1:0][15:0]      envelope        // block power sum >> 18, zero without a block
);

  // BRANCH SEQUENCE
  // Band A takes positions 1 to 5 and band B positions 9 to 13, so band B
  // runs eight cycles behind band A and each band's subband samples stay
  // valid until its last slot has read them.
  localparam int         BAND_DELAY = 8;
  localparam int         LAST_SUM   = BAND_DELAY + 5;
  localparam logic [3:0] DONE_CYCLE = 4'd4;

  logic [4:0] position;
  logic [4:0] position_next;
  logic [1:0] present;
  logic       branch_band;
  logic [1:0] branch;
  logic       sum_band;
  logic [1:0] sum_branch;
  logic       sum_first;
  logic       sum_active;
  logic [1:0] sum_enable;

  always_comb begin
    if (|handoff) begin
      position_next = 5'd1;
    end else if (position == 5'(LAST_SUM)) begin
      position_next = 5'd0;
    end else if (position != 5'd0) begin
      position_next = position + 5'd1;
    end else begin
      position_next = 5'd0;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      position      <= '0;
      present       <= '0;
      subband_valid <= '0;
    end else begin
      if (frame_cycle == 4'd15) begin
        present <= handoff;
      end
      position <= position_next;
      if (frame_cycle == DONE_CYCLE) begin
        subband_valid[0] <= position == 5'd5 && present[0];
      end
      if (frame_cycle == DONE_CYCLE + 4'(BAND_DELAY)) begin
        subband_valid[1] <= position == 5'(LAST_SUM) && present[1];
      end
    end
  end

  // BRANCH AND SUM SELECTS
  // Decoded from the next position and registered, so the wide tap and spectrum multiplexers
  // start from flip-flops and not from a decode of the position.
  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      branch_band <= 1'b0;
      branch      <= 2'd3;
      sum_band    <= 1'b0;
      sum_branch  <= 2'd2;
      sum_first   <= 1'b0;
      sum_active  <= 1'b0;
    end else begin
      branch_band <= position_next >= 5'(BAND_DELAY + 1);
      branch      <= 2'(position_next - 5'd1);
      sum_band    <= position_next >= 5'(BAND_DELAY + 2);
      sum_branch  <= 2'(position_next - 5'd2);
      sum_first   <= position_next == 5'd2 || position_next == 5'(BAND_DELAY + 2);
      sum_active  <= (position_next >= 5'd2 && position_next <= 5'd5) || position_next >= 5'(BAND_DELAY + 2);
    end
  end

  assign sum_enable = {sum_active && sum_band && present[1], sum_active && !sum_band && present[0]};

  // BRANCH DELAY LINES
  // Branch p takes sample 3 - p of each block.
  logic [31:0] history [2][4][4];

  for (genvar b = 0; b < 2; b++) begin : gen_history
    for (genvar p = 0; p < 4; p++) begin : gen_branch
      logic [3:0][31:0] line;

      always_ff @(posedge band_clk[b] or negedge rst_n) begin
        if (!rst_n) begin
          line <= '0;
        end else if (handoff[b]) begin
          line <= {line[2:0], samples[b][3-p]};
        end
      end

      for (genvar m = 0; m < 4; m++) begin : gen_tap
        assign history[b][p][m] = line[m];
      end
    end
  end

  // BRANCH FILTER
  // Taps 7, 41, 256, -42 from the newest sample on branches 0 and 1. Branches
  // 2 and 3 use the reverse order, so their samples are fed oldest first.
  // The branch registers run on the lanes clock, which is open from the
  // hand-off edge of every present block.
  logic [31:0]        tap [4];
  logic signed [24:0] head_i;
  logic signed [24:0] head_q;
  logic signed [24:0] tail_i;
  logic signed [24:0] tail_q;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      tap[m] = branch[1] ? history[branch_band][branch][3-m] : history[branch_band][branch][m];
    end
  end

  function automatic logic signed [24:0] times7(input logic signed [15:0] x);
    return (25'(x) <<< 3) - 25'(x);
  endfunction

  function automatic logic signed [24:0] times41(input logic signed [15:0] x);
    return (25'(x) <<< 5) + (25'(x) <<< 3) + 25'(x);
  endfunction

  function automatic logic signed [24:0] times42(input logic signed [15:0] x);
    return (25'(x) <<< 5) + (25'(x) <<< 3) + (25'(x) <<< 1);
  endfunction

  always_ff @(posedge clk) begin
    head_i <= times7(tap[0][31:16]) + times41(tap[1][31:16]);
    head_q <= times7(tap[0][15:0]) + times41(tap[1][15:0]);
    tail_i <= (25'($signed(tap[2][31:16])) <<< 8) - times42(tap[3][31:16]);
    tail_q <= (25'($signed(tap[2][15:0])) <<< 8) - times42(tap[3][15:0]);
  end

  // FOUR-POINT DFT, ACCUMULATED OVER THE BRANCHES
  logic signed [27:0] branch_i;
  logic signed [27:0] branch_q;
  logic signed [27:0] spectrum_i [2][4];
  logic signed [27:0] spectrum_q [2][4];
  logic signed [27:0] update_i [4];
  logic signed [27:0] update_q [4];

  assign branch_i = 28'(head_i) + 28'(tail_i);
  assign branch_q = 28'(head_q) + 28'(tail_q);

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      logic signed [27:0] base_i;
      logic signed [27:0] base_q;
      base_i = sum_first ? 28'sd1024 : spectrum_i[sum_band][k];
      base_q = sum_first ? 28'sd1024 : spectrum_q[sum_band][k];
      case (2'(k * sum_branch))
        2'd0: begin
          update_i[k] = base_i + branch_i;
          update_q[k] = base_q + branch_q;
        end
        2'd1: begin
          update_i[k] = base_i - branch_q;
          update_q[k] = base_q + branch_i;
        end
        2'd2: begin
          update_i[k] = base_i - branch_i;
          update_q[k] = base_q - branch_q;
        end
        default: begin
          update_i[k] = base_i + branch_q;
          update_q[k] = base_q - branch_i;
        end
      endcase
    end
  end

  for (genvar b = 0; b < 2; b++) begin : gen_spectrum
    for (genvar k = 0; k < 4; k++) begin : gen_subband
      logic [27:0] sum_i;
      logic [27:0] sum_q;

      always_ff @(posedge band_clk[b]) begin
        if (sum_enable[b]) begin
          sum_i <= update_i[k];
          sum_q <= update_q[k];
        end
      end

      // Rounded by the 1024 preset, so the subband samples are bit fields
      assign spectrum_i[b][k] = sum_i;
      assign spectrum_q[b][k] = sum_q;
      assign subband[b][k]    = {sum_i[26:11], sum_q[26:11]};
    end
  end

  // BLOCK ENVELOPES
  // Band B's block is measured in cycles 0 to 3 and band A's in cycles 4 to
  // 7, one sample a cycle. The basis first reads E_B in cycle 6 and reads E_A
  // from cycle 13 to cycle 4 of the next frame, so each result register loads
  // once a frame at edge 5 (B) or 9 (A).
  logic              measure_band;
  logic [1:0]        measure_index;
  logic [31:0]       measure_sample;
  logic [33:0][33:0] square_rows;
  logic [3:0][33:0]  square_reduced;
  logic [3:0][33:0]  square;
  logic              energy_first;
  logic [4:0][33:0]  energy_rows;
  logic [1:0][33:0]  energy_sum;
  logic [33:0]       energy_next;
  logic [33:0]       energy;

  assign measure_band  = !frame_cycle[2];
  assign measure_index = frame_cycle[1:0];

  always_ff @(posedge clk) begin
    if (present[measure_band]) begin
      measure_sample <= history[measure_band][measure_index][0];
    end else begin
      measure_sample <= '0;
    end
  end

  dpd_square_rows #(.WIDTH(34)) u_square_i (.a(measure_sample[31:16]), .rows(square_rows[16:0]));
  dpd_square_rows #(.WIDTH(34)) u_square_q (.a(measure_sample[15:0]),  .rows(square_rows[33:17]));

  dpd_csa_tree #(.ROWS(34), .WIDTH(34), .OUTPUTS(4)) u_square_tree (.rows(square_rows), .sums(square_reduced));

  always_ff @(posedge clk) begin
    square <= square_reduced;
  end

  assign energy_first = frame_cycle == 4'd2 || frame_cycle == 4'd6;
  assign energy_rows  = {energy_first ? 34'd0 : energy, square};

  dpd_csa_tree #(.ROWS(5), .WIDTH(34)) u_energy_tree (.rows(energy_rows), .sums(energy_sum));

  assign energy_next = energy_sum[0] + energy_sum[1];

  always_ff @(posedge clk) begin
    energy <= energy_next;
    if (frame_cycle == 4'd5) begin
      envelope[1] <= energy_next[33:18];
    end
    if (frame_cycle == 4'd9) begin
      envelope[0] <= energy_next[33:18];
    end
  end

endmodule
