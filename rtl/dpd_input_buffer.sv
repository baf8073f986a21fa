// Input block buffer and accept logic for one band.
module dpd_input_buffer (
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
  // write in this cycle lowers both terms alike, so it is left out. The
  // count reaches 3 only in a cycle without a last sample, so that block's
  // reservation never enters the comparison, and in_valid stays out of the
  // subtraction on its way to in_ready.
  assign credit = $signed({1'b0, fifo_free}) - $signed({3'b000, in_flight});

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
  always_ff @(posedge clk) begin
    if (transfer) begin
      samples[count[1:0]] <= {in_i, in_q};
    end
  end

endmodule
