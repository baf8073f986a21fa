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
  input  logic signed [SUM_WIDTH-1:0] sum_in_i,
  input  logic signed [SUM_WIDTH-1:0] sum_in_q,
  output logic signed [SUM_WIDTH-1:0] sum_out_i,
  output logic signed [SUM_WIDTH-1:0] sum_out_q,

  // SHADOW ACCESS ON PORT 0
  input  logic [1:0]                  write_select_n,  // csb0 per bank
  input  logic                        write_enable_n,
  input  logic [8:0]                  write_address,
  input  logic [31:0]                 write_data,
  output logic [1:0][31:0]            port0_data
);

  logic [8:0]        read_address;
  logic              read_active;
  logic              bank;
  logic              bank_next;
  logic [1:0]        read_select_n;
  logic [1:0][1:0]   subband_high;
  logic              bank_data;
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
    .dout0  (port0_data[0]),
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
    .dout0  (port0_data[1]),
    .clk1   (clk),
    .csb1   (read_select_n[1]),
    .addr1  ({subband_high[1], read_address[6:0]}),
    .dout1  (port1_data[1])
  );

  // READ DATA SELECT
  always_ff @(posedge clk) begin
    coefficient <= bank_data ? port1_data[1] : port1_data[0];
  end

  // COMPLEX MULTIPLY, PARTIAL PRODUCTS
  logic signed [15:0] term_i;
  logic signed [15:0] term_q;
  logic signed [24:0] ii_low;
  logic signed [24:0] qq_low;
  logic signed [24:0] iq_low;
  logic signed [24:0] qi_low;
  logic signed [24:0] ii_high;
  logic signed [24:0] qq_high;
  logic signed [24:0] iq_high;
  logic signed [24:0] qi_high;

  assign term_i = term[31:16];
  assign term_q = term[15:0];

  dpd_mult_split u_mult_ii (.clk(clk), .a(term_i), .b(coefficient[31:16]), .low(ii_low), .high(ii_high));
  dpd_mult_split u_mult_qq (.clk(clk), .a(term_q), .b(coefficient[15:0]),  .low(qq_low), .high(qq_high));
  dpd_mult_split u_mult_iq (.clk(clk), .a(term_i), .b(coefficient[15:0]),  .low(iq_low), .high(iq_high));
  dpd_mult_split u_mult_qi (.clk(clk), .a(term_q), .b(coefficient[31:16]), .low(qi_low), .high(qi_high));

  // COMPLEX MULTIPLY, FINAL ADD
  logic signed [32:0] product_i;
  logic signed [32:0] product_q;
  logic signed [32:0] pair_i;
  logic signed [32:0] pair_q;

  always_ff @(posedge clk) begin
    product_i <= 33'(ii_low) + (33'(ii_high) <<< 8) - 33'(qq_low) - (33'(qq_high) <<< 8);
    product_q <= 33'(iq_low) + (33'(iq_high) <<< 8) + 33'(qi_low) + (33'(qi_high) <<< 8);
  end

  // TERM PAIR AND PARTIAL SUM
  always_ff @(posedge clk) begin
    pair_i    <= product_i;
    pair_q    <= product_q;
    sum_out_i <= SUM_WIDTH'(pair_i) + SUM_WIDTH'(product_i) + sum_in_i;
    sum_out_q <= SUM_WIDTH'(pair_q) + SUM_WIDTH'(product_q) + sum_in_q;
  end

endmodule
