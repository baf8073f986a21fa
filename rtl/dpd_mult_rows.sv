// First stage of a multiplier, registered as two carry-save rows.
module dpd_mult_rows #(
  parameter int          A_WIDTH  = 16,
  parameter int          B_WIDTH  = 16,
  parameter bit          B_SIGNED = 1'b1,
  parameter int          WIDTH    = 32,
  parameter logic [63:0] OFFSET   = '0
) (
  input  logic                      clk,
  input  logic signed [A_WIDTH-1:0] a,
  input  logic        [B_WIDTH-1:0] b,
  output logic [1:0][WIDTH-1:0]     rows    // sum is a * b + OFFSET modulo 2^WIDTH
);

  localparam int PRODUCT_ROWS = (B_WIDTH + (B_SIGNED ? 1 : 2)) / 2 + 1;

  logic [PRODUCT_ROWS-1:0][WIDTH-1:0] partial;
  logic [1:0][WIDTH-1:0]              reduced;

  dpd_booth_rows #(
    .A_WIDTH  (A_WIDTH),
    .B_WIDTH  (B_WIDTH),
    .B_SIGNED (B_SIGNED),
    .WIDTH    (WIDTH),
    .OFFSET   (OFFSET)
  ) u_rows (
    .a    (a),
    .b    (b),
    .rows (partial)
  );

  dpd_csa_tree #(
    .ROWS  (PRODUCT_ROWS),
    .WIDTH (WIDTH)
  ) u_tree (
    .rows (partial),
    .sums (reduced)
  );

  always_ff @(posedge clk) begin
    rows <= reduced;
  end

endmodule
