// Partial products of the square of a signed value, as rows for a carry-save tree.
module dpd_square_rows #(
  parameter int  A_WIDTH = 16,
  parameter int  WIDTH   = 32,
  localparam int ROWS    = A_WIDTH + 1
) (
  input  logic signed [A_WIDTH-1:0]  a,
  output logic [ROWS-1:0][WIDTH-1:0] rows     // sum is a * a modulo 2^WIDTH
);

  localparam int TOP = A_WIDTH - 1;

  // The sign bit weighs -2^TOP, so its cross products are negative. Each one
  // is entered inverted, and the constant row takes away what that adds.
  function automatic logic [WIDTH-1:0] correction();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < TOP; i++) begin
      total = total - (WIDTH'(1) << (i + TOP + 1));
    end
    return total;
  endfunction

  // CROSS PRODUCTS OF THE MAGNITUDE BITS
  // Row j - 1 holds a[i] * a[j] for i < j, counted twice.
  for (genvar j = 1; j < TOP; j++) begin : gen_cross
    assign rows[j-1] = WIDTH'(a[j-1:0] & {j{a[j]}}) << (j + 1);
  end

  // SQUARES OF SINGLE BITS AND THE SIGN TERMS
  logic [WIDTH-1:0] diagonal;
  logic [WIDTH-1:0] sign_terms;

  always_comb begin
    diagonal   = '0;
    sign_terms = '0;
    for (int i = 0; i < A_WIDTH; i++) begin
      diagonal[2*i] = a[i];
    end
    for (int i = 0; i < TOP; i++) begin
      sign_terms[i+TOP+1] = !(a[TOP] & a[i]);
    end
  end

  assign rows[TOP-1] = diagonal;
  assign rows[TOP]   = sign_terms;
  assign rows[TOP+1] = correction();

endmodule
