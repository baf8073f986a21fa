// Carry-save adder tree that reduces rows to a few rows of the same sum.
module dpd_csa_tree #(
  parameter int ROWS    = 9,
  parameter int WIDTH   = 32,
  parameter int OUTPUTS = 2
) (
  input  logic [ROWS-1:0][WIDTH-1:0]    rows,
  output logic [OUTPUTS-1:0][WIDTH-1:0] sums    // sum modulo 2^WIDTH
);

  function automatic int reduced(input int height);
    return (height / 3) * 2 + height % 3;
  endfunction

  function automatic int level_count();
    int height;
    int levels;
    height = ROWS;
    levels = 0;
    while (height > OUTPUTS) begin
      height = reduced(height);
      levels = levels + 1;
    end
    return levels;
  endfunction

  function automatic int height_at(input int level);
    int height;
    height = ROWS;
    for (int l = 0; l < level; l++) begin
      height = reduced(height);
    end
    return height;
  endfunction

  localparam int LEVELS = level_count();

  // 3:2 COUNTER LEVELS
  // Level l reduces the rows of level l - 1, and rows left over from the
  // groups of three pass to the next level unchanged.
  for (genvar l = 0; l <= LEVELS; l++) begin : gen_level
    localparam int HEIGHT = height_at(l);

    logic [HEIGHT-1:0][WIDTH-1:0] level_rows;

    if (l == 0) begin : gen_input
      assign level_rows = rows;
    end else begin : gen_counters
      localparam int ABOVE  = height_at(l - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : gen_counter
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        logic [WIDTH-1:0] majority;

        assign x        = gen_level[l-1].level_rows[3*g];
        assign y        = gen_level[l-1].level_rows[3*g+1];
        assign z        = gen_level[l-1].level_rows[3*g+2];
        assign majority = (x & y) | (x & z) | (y & z);

        assign level_rows[2*g]   = x ^ y ^ z;
        assign level_rows[2*g+1] = {majority[WIDTH-2:0], 1'b0};
      end

      for (genvar r = 3 * GROUPS; r < ABOVE; r++) begin : gen_pass
        assign level_rows[r-GROUPS] = gen_level[l-1].level_rows[r];
      end
    end
  end

  for (genvar r = 0; r < OUTPUTS; r++) begin : gen_output
    if (r < height_at(LEVELS)) begin : gen_row
      assign sums[r] = gen_level[LEVELS].level_rows[r];
    end else begin : gen_zero
      assign sums[r] = '0;
    end
  end

endmodule
