// Radix-4 Booth partial products of a times b, as rows for a carry-save tree.
module dpd_booth_rows #(
  parameter int          A_WIDTH  = 16,
  parameter int          B_WIDTH  = 16,
  parameter bit          B_SIGNED = 1'b1,
  parameter bit          NEGATE   = 1'b0,    // rows sum to -a * b
  parameter int          WIDTH    = 32,
  parameter logic [63:0] OFFSET   = '0,      // constant added to the product
  localparam int         DIGITS   = (B_WIDTH + (B_SIGNED ? 1 : 2)) / 2,
  localparam int         ROWS     = DIGITS + 1
) (
  input  logic signed [A_WIDTH-1:0]  a,
  input  logic        [B_WIDTH-1:0]  b,
  output logic [ROWS-1:0][WIDTH-1:0] rows      // sum modulo 2^WIDTH
);

  localparam int PP_WIDTH = A_WIDTH + 1;

  // Each row carries its sign as an inverted top bit, and the constant row
  // takes away 2^A_WIDTH per digit to undo it. The negate bit of digit i sits
  // in row i + 1 below that row's first bit. The last one goes in the constant
  // row, so for a signed b, 2 * (DIGITS - 1) must stay below A_WIDTH. For an
  // unsigned b that bit is the constant NEGATE.
  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] total;
    total = WIDTH'(OFFSET);
    if (!B_SIGNED && NEGATE) begin
      total = total + (WIDTH'(1) << (2 * DIGITS - 2));
    end
    for (int i = 0; i < DIGITS; i++) begin
      total = total - (WIDTH'(1) << (A_WIDTH + 2 * i));
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] CORRECTION = correction();

  // MULTIPLIER DIGITS
  logic [2*DIGITS:0] b_extended;
  logic [DIGITS-1:0] one;
  logic [DIGITS-1:0] two;
  logic [DIGITS-1:0] negative;

  assign b_extended = {{(2 * DIGITS - B_WIDTH){B_SIGNED & b[B_WIDTH-1]}}, b, 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : gen_digit
    logic [2:0] triplet;

    assign triplet     = b_extended[2*i +: 3];
    assign one[i]      = triplet[0] ^ triplet[1];
    assign two[i]      = (triplet[2] & !triplet[1] & !triplet[0]) | (!triplet[2] & triplet[1] & triplet[0]);
    assign negative[i] = triplet[2] ^ NEGATE;
  end

  // PARTIAL PRODUCT ROWS
  logic [PP_WIDTH-1:0] a_single;
  logic [PP_WIDTH-1:0] a_double;

  assign a_single = {a[A_WIDTH-1], a};
  assign a_double = {a, 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : gen_row
    logic [PP_WIDTH-1:0] selected;
    logic [PP_WIDTH-1:0] partial;
    logic [WIDTH-1:0]    body;
    logic [WIDTH-1:0]    carry_in;

    assign selected = ({PP_WIDTH{one[i]}} & a_single) | ({PP_WIDTH{two[i]}} & a_double);
    assign partial  = selected ^ {PP_WIDTH{negative[i]}};
    assign body     = WIDTH'({!partial[PP_WIDTH-1], partial[PP_WIDTH-2:0]}) << (2 * i);

    if (i > 0) begin : gen_carry
      assign carry_in = WIDTH'(negative[i-1]) << (2 * i - 2);
    end else begin : gen_first
      assign carry_in = '0;
    end

    assign rows[i] = body | carry_in;
  end

  if (B_SIGNED) begin : gen_last_carry
    assign rows[DIGITS] = CORRECTION | (WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2));
  end else begin : gen_constant
    assign rows[DIGITS] = CORRECTION;
  end

endmodule
