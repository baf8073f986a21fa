// Four-subband polyphase synthesis bank for one band, writing the band FIFO.
module dpd_synthesis (
  input  logic        clk,          // band gated clock
  input  logic        core_clk,
  input  logic        rst_n,
  input  logic [31:0] result,       // rounded lane sum of one subband sample
  input  logic        load,
  input  logic [1:0]  subband,
  output logic        fifo_write,
  output logic [31:0] fifo_data
);

  // OUTPUT SEQUENCE
  // Outputs are computed one per cycle, branch 3 first, so that sample 0 of
  // the block reaches the FIFO first.
  logic [2:0] output_count;
  logic       stage_valid;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_count <= '0;
      stage_valid  <= 1'b0;
      fifo_write   <= 1'b0;
    end else begin
      if (load && subband == 2'd3) begin
        output_count <= 3'd4;
      end else if (output_count != 3'd0) begin
        output_count <= output_count - 3'd1;
      end
      stage_valid <= output_count != 3'd0;
      fifo_write  <= stage_valid;
    end
  end

  // INVERSE DFT, ONE SUBBAND AT A TIME
  logic signed [15:0] result_i;
  logic signed [15:0] result_q;
  logic signed [17:0] current_i [4];
  logic signed [17:0] current_q [4];

  assign result_i = result[31:16];
  assign result_q = result[15:0];

  always_ff @(posedge clk) begin
    if (load) begin
      for (int r = 0; r < 4; r++) begin
        if (subband == 2'd0) begin
          current_i[r] <= 18'(result_i);
          current_q[r] <= 18'(result_q);
        end else begin
          case ((4 - ((32'(subband) * r) % 4)) % 4)
            0: begin
              current_i[r] <= current_i[r] + 18'(result_i);
              current_q[r] <= current_q[r] + 18'(result_q);
            end
            1: begin
              current_i[r] <= current_i[r] - 18'(result_q);
              current_q[r] <= current_q[r] + 18'(result_i);
            end
            2: begin
              current_i[r] <= current_i[r] - 18'(result_i);
              current_q[r] <= current_q[r] - 18'(result_q);
            end
            default: begin
              current_i[r] <= current_i[r] + 18'(result_q);
              current_q[r] <= current_q[r] - 18'(result_i);
            end
          endcase
        end
      end
    end
  end

  // BRANCH DELAY LINES
  logic signed [17:0] history_i [4][1:3];
  logic signed [17:0] history_q [4][1:3];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int r = 0; r < 4; r++) begin
        for (int m = 1; m < 4; m++) begin
          history_i[r][m] <= '0;
          history_q[r][m] <= '0;
        end
      end
    end else if (output_count == 3'd1) begin
      for (int r = 0; r < 4; r++) begin
        history_i[r][1] <= current_i[r];
        history_q[r][1] <= current_q[r];
        history_i[r][2] <= history_i[r][1];
        history_q[r][2] <= history_q[r][1];
        history_i[r][3] <= history_i[r][2];
        history_q[r][3] <= history_q[r][2];
      end
    end
  end

  // BRANCH FILTER
  // Branches 0 and 1 use taps -42, 256, 41, 7 and branches 2 and 3 the
  // reverse, so the taps of branches 2 and 3 are fed oldest first.
  logic [1:0]         branch;
  logic signed [17:0] tap_i [4];
  logic signed [17:0] tap_q [4];
  logic signed [27:0] head_i;
  logic signed [27:0] head_q;
  logic signed [27:0] tail_i;
  logic signed [27:0] tail_q;

  assign branch = 2'(output_count - 3'd1);

  always_comb begin
    if (!branch[1]) begin
      tap_i[0] = current_i[branch];
      tap_q[0] = current_q[branch];
      for (int m = 1; m < 4; m++) begin
        tap_i[m] = history_i[branch][m];
        tap_q[m] = history_q[branch][m];
      end
    end else begin
      tap_i[3] = current_i[branch];
      tap_q[3] = current_q[branch];
      for (int m = 1; m < 4; m++) begin
        tap_i[3-m] = history_i[branch][m];
        tap_q[3-m] = history_q[branch][m];
      end
    end
  end

  function automatic logic signed [27:0] times7(input logic signed [17:0] x);
    return (28'(x) <<< 3) - 28'(x);
  endfunction

  function automatic logic signed [27:0] times41(input logic signed [17:0] x);
    return (28'(x) <<< 5) + (28'(x) <<< 3) + 28'(x);
  endfunction

  function automatic logic signed [27:0] times42(input logic signed [17:0] x);
    return (28'(x) <<< 5) + (28'(x) <<< 3) + (28'(x) <<< 1);
  endfunction

  always_ff @(posedge clk) begin
    head_i <= (28'(tap_i[1]) <<< 8) - times42(tap_i[0]);
    head_q <= (28'(tap_q[1]) <<< 8) - times42(tap_q[0]);
    tail_i <= times41(tap_i[2]) + times7(tap_i[3]);
    tail_q <= times41(tap_q[2]) + times7(tap_q[3]);
  end

  // ROUNDING AND SATURATION
  function automatic logic [15:0] round_saturate(input logic signed [27:0] head,
                                                 input logic signed [27:0] tail);
    logic signed [27:0] total;
    total = head + tail + 28'sd64;
    if (total[27:22] != {6{total[27]}}) begin
      return total[27] ? 16'h8000 : 16'h7fff;
    end
    return total[22:7];
  endfunction

  always_ff @(posedge clk) begin
    fifo_data <= {round_saturate(head_i, tail_i), round_saturate(head_q, tail_q)};
  end

endmodule
