// One complex multiply-accumulate lane with its active and shadow coefficient macros.
module dpd_lane #(
  parameter int SUM_WIDTH = 36
) (
  input  logic                        clk,            // basis-and-lanes gated clock, also clk1
  input  logic                        write_clk,      // coefficient-write gated clock, clk0
  input  logic                        rst_n,

  // READ ADDRESS PIPELINE
  input  logic [8:0]                  address_in,
  input  logic                        read_in,
  input  logic                        bank_in,
  input  logic                        bank_load,
  output logic [8:0]                  address_out,
  output logic                        read_out,
  output logic                        bank_out,

  // TERMS AND SUMS
  input  logic [31:0]                 term,
  input  logic                        first_term,     // term-2L product enters the pair register
  input  logic signed [SUM_WIDTH-1:0] sum_in_i,
  input  logic signed [SUM_WIDTH-1:0] sum_in_q,
  output logic signed [SUM_WIDTH-1:0] sum_out_i,
  output logic signed [SUM_WIDTH-1:0] sum_out_q,

  // SHADOW ACCESS ON PORT 0
  input  logic [1:0]                  write_select_n,  // csb0 per bank
  input  logic                        write_enable_n,
  input  logic [8:0]                  write_address,
  input  logic [31:0]                 write_data,
  input  logic                        port0_capture,
  output logic [1:0][31:0]            port0_data
);

  logic [8:0]        read_address;
  logic              read_active;
  logic              bank;
  logic              bank_next;
  logic [1:0]        read_select_n;
  logic [1:0][1:0]   subband_high;
  logic              bank_data;
  logic [1:0][31:0]  port0_read;
  logic [1:0][31:0]  port1_data;
  logic [31:0]       coefficient;

  // ADDRESS, BANK AND CHIP SELECT
  assign bank_next = bank_load ? bank_in : bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address  <= '0;
      read_active   <= 1'b0;
      bank          <= 1'b0;
      read_select_n <= 2'b11;
      subband_high  <= '0;
      bank_data     <= 1'b0;
    end else begin
      read_address     <= address_in;
      read_active      <= read_in;
      bank             <= bank_next;
      read_select_n[0] <= !(read_in && !bank_next);
      read_select_n[1] <= !(read_in && bank_next);
      bank_data        <= bank;
      // Each macro gets its own copy of the subband bits, placed beside its
      // addr1[8:7] pins on the far edge, and the idle bank's copy holds still.
      if (read_in && !bank_next) begin
        subband_high[0] <= address_in[8:7];
      end
      if (read_in && bank_next) begin
        subband_high[1] <= address_in[8:7];
      end
    end
  end

  assign address_out = read_address;
  assign read_out    = read_active;
  assign bank_out    = bank;

  // COEFFICIENT MACROS
  dpd_sram u_coef0 (
    .clk0   (write_clk),
    .csb0   (write_select_n[0]),
    .web0   (write_enable_n),
    .wmask0 (4'hf),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (port0_read[0]),
    .clk1   (clk),
    .csb1   (read_select_n[0]),
    .addr1  ({subband_high[0], read_address[6:0]}),
    .dout1  (port1_data[0])
  );

  dpd_sram u_coef1 (
    .clk0   (write_clk),
    .csb0   (write_select_n[1]),
    .web0   (write_enable_n),
    .wmask0 (4'hf),
    .addr0  (write_address),
    .din0   (write_data),
    .dout0  (port0_read[1]),
    .clk1   (clk),
    .csb1   (read_select_n[1]),
    .addr1  ({subband_high[1], read_address[6:0]}),
    .dout1  (port1_data[1])
  );

  // PORT 0 READ DATA
  always_ff @(posedge write_clk) begin
    if (port0_capture) begin
      port0_data <= port0_read;
    end
  end

  // READ DATA SELECT
  always_ff @(posedge clk) begin
    coefficient <= bank_data ? port1_data[1] : port1_data[0];
  end

  // COMPLEX MULTIPLY, CARRY-SAVE ROWS
  localparam int PRODUCT_WIDTH = 34;    // two products of one term pair
  localparam int PRODUCT_ROWS  = 3;

  logic signed [15:0]                           term_i;
  logic signed [15:0]                           term_q;
  logic [17:0][PRODUCT_WIDTH-1:0]               rows_i;
  logic [17:0][PRODUCT_WIDTH-1:0]               rows_q;
  logic [PRODUCT_ROWS-1:0][PRODUCT_WIDTH-1:0]   reduced_i;
  logic [PRODUCT_ROWS-1:0][PRODUCT_WIDTH-1:0]   reduced_q;
  logic [PRODUCT_ROWS-1:0][PRODUCT_WIDTH-1:0]   partial_i;
  logic [PRODUCT_ROWS-1:0][PRODUCT_WIDTH-1:0]   partial_q;

  assign term_i = term[31:16];
  assign term_q = term[15:0];

  dpd_booth_rows #(.WIDTH(PRODUCT_WIDTH))               u_rows_ii (.a(term_i), .b(coefficient[31:16]), .rows(rows_i[8:0]));
  dpd_booth_rows #(.WIDTH(PRODUCT_WIDTH), .NEGATE(1'b1)) u_rows_qq (.a(term_q), .b(coefficient[15:0]),  .rows(rows_i[17:9]));
  dpd_booth_rows #(.WIDTH(PRODUCT_WIDTH))               u_rows_iq (.a(term_i), .b(coefficient[15:0]),  .rows(rows_q[8:0]));
  dpd_booth_rows #(.WIDTH(PRODUCT_WIDTH))               u_rows_qi (.a(term_q), .b(coefficient[31:16]), .rows(rows_q[17:9]));

  dpd_csa_tree #(.ROWS(18), .WIDTH(PRODUCT_WIDTH), .OUTPUTS(PRODUCT_ROWS)) u_tree_i (.rows(rows_i), .sums(reduced_i));
  dpd_csa_tree #(.ROWS(18), .WIDTH(PRODUCT_WIDTH), .OUTPUTS(PRODUCT_ROWS)) u_tree_q (.rows(rows_q), .sums(reduced_q));

  always_ff @(posedge clk) begin
    partial_i <= reduced_i;
    partial_q <= reduced_q;
  end

  // TERM PAIR
  // The pair register takes the first product alone and adds the second one
  // to it a cycle later, so it holds the pair sum at the partial-sum edge.
  logic signed [PRODUCT_WIDTH-1:0]              pair_i;
  logic signed [PRODUCT_WIDTH-1:0]              pair_q;
  logic [PRODUCT_ROWS:0][PRODUCT_WIDTH-1:0]     pair_rows_i;
  logic [PRODUCT_ROWS:0][PRODUCT_WIDTH-1:0]     pair_rows_q;
  logic [1:0][PRODUCT_WIDTH-1:0]                pair_sum_i;
  logic [1:0][PRODUCT_WIDTH-1:0]                pair_sum_q;

  assign pair_rows_i = {first_term ? PRODUCT_WIDTH'(0) : pair_i, partial_i};
  assign pair_rows_q = {first_term ? PRODUCT_WIDTH'(0) : pair_q, partial_q};

  dpd_csa_tree #(.ROWS(PRODUCT_ROWS + 1), .WIDTH(PRODUCT_WIDTH)) u_pair_i (.rows(pair_rows_i), .sums(pair_sum_i));
  dpd_csa_tree #(.ROWS(PRODUCT_ROWS + 1), .WIDTH(PRODUCT_WIDTH)) u_pair_q (.rows(pair_rows_q), .sums(pair_sum_q));

  always_ff @(posedge clk) begin
    pair_i <= pair_sum_i[0] + pair_sum_i[1];
    pair_q <= pair_sum_q[0] + pair_sum_q[1];
  end

  // PARTIAL SUM
  always_ff @(posedge clk) begin
    sum_out_i <= SUM_WIDTH'(pair_i) + sum_in_i;
    sum_out_q <= SUM_WIDTH'(pair_q) + sum_in_q;
  end

endmodule
