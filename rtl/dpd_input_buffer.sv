// Input block buffer, accept logic and block envelope for one band.
module dpd_input_buffer #(
  parameter int ENVELOPE_CYCLE = 4     // frame edge at which the envelope is presented
) (
  input  logic             core_clk,
  input  logic             clk,            // band gated clock
  input  logic             rst_n,
  input  logic [3:0]       frame_cycle,
  input  logic             run,            // band on and no quiesce hold
  input  logic             gate_open,

  input  logic [15:0]      in_i,
  input  logic [15:0]      in_q,
  input  logic             in_valid,
  output logic             in_ready,

  input  logic [5:0]       fifo_free,
  input  logic             fifo_write,

  output logic [3:0][31:0] samples,
  output logic             handoff,
  output logic [15:0]      envelope,
  output logic             busy
);

  // ACCEPT AND CREDIT
  logic              transfer;
  logic              last_sample;
  logic [2:0]        count;
  logic [2:0]        count_next;
  logic [3:0]        in_flight;
  logic signed [6:0] credit;
  logic              ready_next;

  assign transfer    = in_valid && in_ready;
  assign last_sample = transfer && count == 3'd3;
  assign handoff     = count == 3'd4 && frame_cycle == 4'd15;
  assign count_next  = handoff ? 3'd0 : count + {2'b00, transfer};

  // Free words that remain once every reserved block is written. A FIFO
  // write in this cycle lowers both terms alike, so it is left out.
  assign credit = $signed({1'b0, fifo_free}) - $signed({3'b000, in_flight}) - (last_sample ? 7'sd4 : 7'sd0);

  always_comb begin
    ready_next = 1'b0;
    if (run && gate_open) begin
      if (count_next < 3'd3) begin
        ready_next = 1'b1;
      end else if (count_next == 3'd3) begin
        ready_next = credit >= 7'sd4 && frame_cycle != 4'd14;
      end
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      count     <= '0;
      in_ready  <= 1'b0;
      in_flight <= '0;
    end else begin
      count     <= count_next;
      in_ready  <= ready_next;
      in_flight <= in_flight + (last_sample ? 4'd4 : 4'd0) - {3'b000, fifo_write};
    end
  end

  assign busy = in_flight != 4'd0;

  // SAMPLE REGISTERS
  logic [31:0] newest;

  always_ff @(posedge clk) begin
    if (transfer) begin
      samples[count[1:0]] <= {in_i, in_q};
      newest              <= {in_i, in_q};
    end
  end

  // BLOCK ENVELOPE
  logic               accepted;
  logic               accepted_late;
  logic               present;
  logic               snapshot_valid;
  logic               envelope_valid;
  logic               envelope_load;
  logic               envelope_show;
  logic signed [24:0] square_i_low;
  logic signed [24:0] square_i_high;
  logic signed [24:0] square_q_low;
  logic signed [24:0] square_q_high;
  logic        [33:0] energy;
  logic        [15:0] envelope_value;

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      accepted       <= 1'b0;
      accepted_late  <= 1'b0;
      present        <= 1'b0;
      snapshot_valid <= 1'b0;
      envelope_valid <= 1'b0;
    end else begin
      accepted      <= transfer;
      accepted_late <= accepted;
      if (frame_cycle == 4'd15) begin
        present <= handoff;
      end
      if (frame_cycle == 4'd1) begin
        snapshot_valid <= present;
      end
      if (frame_cycle == 4'(ENVELOPE_CYCLE)) begin
        envelope_valid <= snapshot_valid;
      end
    end
  end

  assign envelope_load = present && frame_cycle == 4'd1;
  assign envelope_show = snapshot_valid && frame_cycle == 4'(ENVELOPE_CYCLE);

  dpd_mult_split u_square_i (.clk(clk), .a(newest[31:16]), .b(newest[31:16]), .low(square_i_low), .high(square_i_high));
  dpd_mult_split u_square_q (.clk(clk), .a(newest[15:0]),  .b(newest[15:0]),  .low(square_q_low), .high(square_q_high));

  // The last sample of a block lands in the sum two edges after its transfer,
  // by frame edge 0, and the first sample of the next block no earlier than
  // edge 2, so the sum is read and cleared at edge 1.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      energy <= '0;
    end else if (envelope_load) begin
      energy <= '0;
    end else if (accepted_late) begin
      energy <= energy + 34'(square_i_low) + (34'(square_i_high) <<< 8) + 34'(square_q_low) + (34'(square_q_high) <<< 8);
    end
  end

  // The snapshot is held a few edges longer in a second register, because
  // the other band's last slot reads it until frame edge SLOT0 + 14.
  logic [15:0] envelope_held;

  always_ff @(posedge clk) begin
    if (envelope_load) begin
      envelope_value <= energy[33:18];
    end
    if (envelope_show) begin
      envelope_held <= envelope_value;
    end
  end

  assign envelope = envelope_valid ? envelope_held : 16'd0;

endmodule
