// Four-subband polyphase analysis bank for one band, one branch per cycle.
module dpd_analysis #(
  parameter int DELAY = 0             // cycles from the hand-off edge to the first branch
) (
  input  logic             clk,       // band gated clock
  input  logic             core_clk,
  input  logic             rst_n,
  input  logic [3:0]       frame_cycle,
  input  logic [3:0][31:0] samples,   // block held in the input buffer, sample 0 oldest
  input  logic             handoff,
  output logic [3:0][31:0] subband,
  output logic             subband_valid
);

  localparam int         FIRST_BRANCH = DELAY + 1;
  localparam int         LAST_SUM     = DELAY + 5;
  localparam logic [3:0] DONE_CYCLE   = 4'((DELAY + 4) % 16);

  // BRANCH SEQUENCE
  logic [4:0] position;
  logic [1:0] branch;
  logic [1:0] sum_branch;
  logic       sum_first;
  logic       sum_enable;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      position      <= '0;
      subband_valid <= 1'b0;
    end else begin
      if (handoff) begin
        position <= 5'd1;
      end else if (position == 5'(LAST_SUM)) begin
        position <= 5'd0;
      end else if (position != 5'd0) begin
        position <= position + 5'd1;
      end
      if (frame_cycle == DONE_CYCLE) begin
        subband_valid <= position == 5'(LAST_SUM);
      end
    end
  end

  assign branch     = 2'(position - 5'(FIRST_BRANCH));
  assign sum_branch = 2'(position - 5'(FIRST_BRANCH + 1));
  assign sum_first  = position == 5'(FIRST_BRANCH + 1);
  assign sum_enable = position > 5'(FIRST_BRANCH) && position <= 5'(LAST_SUM);

  // BRANCH DELAY LINES
  // Branch p takes sample 3 - p of each block.
  logic [31:0] history [4][4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int p = 0; p < 4; p++) begin
        for (int m = 0; m < 4; m++) begin
          history[p][m] <= '0;
        end
      end
    end else if (handoff) begin
      for (int p = 0; p < 4; p++) begin
        history[p][0] <= samples[3-p];
        history[p][1] <= history[p][0];
        history[p][2] <= history[p][1];
        history[p][3] <= history[p][2];
      end
    end
  end

  // BRANCH FILTER
  // Taps 7, 41, 256, -42 from the newest sample on branches 0 and 1. Branches
  // 2 and 3 use the reverse order, so their samples are fed oldest first.
  logic [31:0]        tap [4];
  logic signed [24:0] head_i;
  logic signed [24:0] head_q;
  logic signed [24:0] tail_i;
  logic signed [24:0] tail_q;

  always_comb begin
    for (int m = 0; m < 4; m++) begin
      tap[m] = branch[1] ? history[branch][3-m] : history[branch][m];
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
  logic signed [27:0] spectrum_i [4];
  logic signed [27:0] spectrum_q [4];

  assign branch_i = 28'(head_i) + 28'(tail_i);
  assign branch_q = 28'(head_q) + 28'(tail_q);

  always_ff @(posedge clk) begin
    if (sum_enable) begin
      for (int k = 0; k < 4; k++) begin
        logic signed [27:0] base_i;
        logic signed [27:0] base_q;
        base_i = sum_first ? 28'sd1024 : spectrum_i[k];
        base_q = sum_first ? 28'sd1024 : spectrum_q[k];
        case (2'(k * sum_branch))
          2'd0: begin
            spectrum_i[k] <= base_i + branch_i;
            spectrum_q[k] <= base_q + branch_q;
          end
          2'd1: begin
            spectrum_i[k] <= base_i - branch_q;
            spectrum_q[k] <= base_q + branch_i;
          end
          2'd2: begin
            spectrum_i[k] <= base_i - branch_i;
            spectrum_q[k] <= base_q - branch_q;
          end
          default: begin
            spectrum_i[k] <= base_i + branch_q;
            spectrum_q[k] <= base_q - branch_i;
          end
        endcase
      end
    end
  end

  // Rounded by the 1024 preset, so the subband samples are bit fields
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      subband[k] = {spectrum_i[k][26:11], spectrum_q[k][26:11]};
    end
  end

endmodule
