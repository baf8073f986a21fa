// Four-subband polyphase synthesis banks of both bands on one datapath, writing the band FIFOs.
module dpd_synthesis (
  input  logic            core_clk,
  input  logic [1:0]      band_clk,       // band gated clocks
  input  logic            rst_n,
  input  logic [31:0]     result,         // rounded lane sum of one subband sample
  input  logic [1:0]      load,
  input  logic [1:0]      subband,
  output logic [1:0]      fifo_write,
  output logic [1:0][31:0] fifo_data
);

  // OUTPUT SEQUENCE
  // Outputs are computed one per cycle, branch 3 first, so that sample 0 of
  // the block reaches the FIFO first. Band B runs eight cycles behind band A,
  // so the two sequences never overlap and share the datapath.
  logic [1:0][2:0] output_count;
  logic [1:0][2:0] count_next;
  logic [1:0]      stage_valid;

  for (genvar b = 0; b < 2; b++) begin : gen_sequence
    always_comb begin
      if (load[b] && subband == 2'd3) begin
        count_next[b] = 3'd4;
      end else if (output_count[b] != 3'd0) begin
        count_next[b] = output_count[b] - 3'd1;
      end else begin
        count_next[b] = 3'd0;
      end
    end

    always_ff @(posedge core_clk or negedge rst_n) begin
      if (!rst_n) begin
        output_count[b] <= '0;
        stage_valid[b]  <= 1'b0;
        fifo_write[b]   <= 1'b0;
      end else begin
        output_count[b] <= count_next[b];
        stage_valid[b]  <= output_count[b] != 3'd0;
        fifo_write[b]   <= stage_valid[b];
      end
    end
  end

  // FILTER SELECT
  // The band and branch that the filter reads are registered from the next count, so the wide
  // tap multiplexers start from flip-flops and not from a decode of the count.
  logic       filter_band;
  logic [1:0] branch;
  logic       band_next;

  assign band_next = count_next[1] != 3'd0;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_band <= 1'b0;
      branch      <= 2'd3;
    end else begin
      filter_band <= band_next;
      branch      <= 2'(count_next[band_next] - 3'd1);
    end
  end

  // INVERSE DFT, ONE SUBBAND AT A TIME
  logic                load_band;
  logic signed [15:0]  result_i;
  logic signed [15:0]  result_q;
  logic signed [17:0]  current_i [2][4];
  logic signed [17:0]  current_q [2][4];
  logic signed [17:0]  next_i [4];
  logic signed [17:0]  next_q [4];

  assign load_band = load[1];
  assign result_i  = result[31:16];
  assign result_q  = result[15:0];

  always_comb begin
    for (int r = 0; r < 4; r++) begin
      logic signed [17:0] base_i;
      logic signed [17:0] base_q;
      base_i = current_i[load_band][r];
      base_q = current_q[load_band][r];
      if (subband == 2'd0) begin
        next_i[r] = 18'(result_i);
        next_q[r] = 18'(result_q);
      end else begin
        case ((4 - ((32'(subband) * r) % 4)) % 4)
          0: begin
            next_i[r] = base_i + 18'(result_i);
            next_q[r] = base_q + 18'(result_q);
          end
          1: begin
            next_i[r] = base_i - 18'(result_q);
            next_q[r] = base_q + 18'(result_i);
          end
          2: begin
            next_i[r] = base_i - 18'(result_i);
            next_q[r] = base_q - 18'(result_q);
          end
          default: begin
            next_i[r] = base_i + 18'(result_q);
            next_q[r] = base_q - 18'(result_i);
          end
        endcase
      end
    end
  end

  // BRANCH DELAY LINES
  logic signed [17:0] history_i [2][4][1:3];
  logic signed [17:0] history_q [2][4][1:3];

  for (genvar b = 0; b < 2; b++) begin : gen_state
    for (genvar r = 0; r < 4; r++) begin : gen_branch
      logic [17:0]      sum_i;
      logic [17:0]      sum_q;
      logic [3:1][17:0] line_i;
      logic [3:1][17:0] line_q;

      always_ff @(posedge band_clk[b]) begin
        if (load[b]) begin
          sum_i <= next_i[r];
          sum_q <= next_q[r];
        end
      end

      always_ff @(posedge band_clk[b] or negedge rst_n) begin
        if (!rst_n) begin
          line_i <= '0;
          line_q <= '0;
        end else if (output_count[b] == 3'd1) begin
          line_i <= {line_i[2:1], sum_i};
          line_q <= {line_q[2:1], sum_q};
        end
      end

      assign current_i[b][r] = sum_i;
      assign current_q[b][r] = sum_q;

      for (genvar m = 1; m < 4; m++) begin : gen_tap
        assign history_i[b][r][m] = line_i[m];
        assign history_q[b][r][m] = line_q[m];
      end
    end
  end

  // BRANCH FILTER
  // Branches 0 and 1 use taps -42, 256, 41, 7 and branches 2 and 3 the
  // reverse, so the taps of branches 2 and 3 are fed oldest first.
  logic signed [17:0] tap_i [4];
  logic signed [17:0] tap_q [4];
  logic signed [27:0] head_next_i;
  logic signed [27:0] head_next_q;
  logic signed [27:0] tail_next_i;
  logic signed [27:0] tail_next_q;

  always_comb begin
    if (!branch[1]) begin
      tap_i[0] = current_i[filter_band][branch];
      tap_q[0] = current_q[filter_band][branch];
      for (int m = 1; m < 4; m++) begin
        tap_i[m] = history_i[filter_band][branch][m];
        tap_q[m] = history_q[filter_band][branch][m];
      end
    end else begin
      tap_i[3] = current_i[filter_band][branch];
      tap_q[3] = current_q[filter_band][branch];
      for (int m = 1; m < 4; m++) begin
        tap_i[3-m] = history_i[filter_band][branch][m];
        tap_q[3-m] = history_q[filter_band][branch][m];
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

  assign head_next_i = (28'(tap_i[1]) <<< 8) - times42(tap_i[0]);
  assign head_next_q = (28'(tap_q[1]) <<< 8) - times42(tap_q[0]);
  assign tail_next_i = times41(tap_i[2]) + times7(tap_i[3]);
  assign tail_next_q = times41(tap_q[2]) + times7(tap_q[3]);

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

  logic signed [27:0] head_i [2];
  logic signed [27:0] head_q [2];
  logic signed [27:0] tail_i [2];
  logic signed [27:0] tail_q [2];
  logic               round_band;
  logic [31:0]        rounded;

  assign round_band = stage_valid[1];
  assign rounded    = {round_saturate(head_i[round_band], tail_i[round_band]),
                       round_saturate(head_q[round_band], tail_q[round_band])};

  for (genvar b = 0; b < 2; b++) begin : gen_output
    logic signed [27:0] stage_head_i;
    logic signed [27:0] stage_head_q;
    logic signed [27:0] stage_tail_i;
    logic signed [27:0] stage_tail_q;
    logic [31:0]        data;

    always_ff @(posedge band_clk[b]) begin
      stage_head_i <= head_next_i;
      stage_head_q <= head_next_q;
      stage_tail_i <= tail_next_i;
      stage_tail_q <= tail_next_q;
      data         <= rounded;
    end

    assign head_i[b]    = stage_head_i;
    assign head_q[b]    = stage_head_q;
    assign tail_i[b]    = stage_tail_i;
    assign tail_q[b]    = stage_tail_q;
    assign fifo_data[b] = data;
  end

endmodule
