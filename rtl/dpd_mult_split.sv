// First stage of a multiplier, registered as two half-width partial products.
module dpd_mult_split #(
  parameter int A_WIDTH  = 16,
  parameter int B_WIDTH  = 16,
  parameter bit B_SIGNED = 1'b1,
  localparam int LOW_WIDTH  = B_WIDTH / 2,
  localparam int HIGH_WIDTH = B_WIDTH - LOW_WIDTH
) (
  input  logic                                  clk,
  input  logic signed [A_WIDTH-1:0]             a,
  input  logic        [B_WIDTH-1:0]             b,
  output logic signed [A_WIDTH+LOW_WIDTH:0]     low,   // a * b[LOW_WIDTH-1:0]
  output logic signed [A_WIDTH+HIGH_WIDTH:0]    high   // a * b[B_WIDTH-1:LOW_WIDTH], weight 2^LOW_WIDTH
);

  logic signed [LOW_WIDTH:0]  b_low;
  logic signed [HIGH_WIDTH:0] b_high;

  assign b_low  = {1'b0, b[LOW_WIDTH-1:0]};
  assign b_high = {B_SIGNED & b[B_WIDTH-1], b[B_WIDTH-1:LOW_WIDTH]};

  always_ff @(posedge clk) begin
    low  <= a * b_low;
    high <= a * b_high;
  end

endmodule
