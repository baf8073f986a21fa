`timescale 1ns/1ps

module four_state_tb;

  parameter RESET_CYCLES = 8;      // ring_clk periods with por_n low
  parameter SETTLE_NS = 500.0;     // ten ring_clk periods after release
  parameter WINDOW_NS = 10000.0;
  parameter STEP_NS = 1.0;

  // PORTS
  reg         core_clk = 1'b0;
  reg         daca_clk = 1'b0;
  reg         dacb_clk = 1'b0;
  reg         obs_clk = 1'b0;
  reg         ring_clk = 1'b0;
  reg         por_n = 1'b0;
  reg  [15:0] in_a_i = 16'h0000;
  reg  [15:0] in_a_q = 16'h0000;
  reg         in_a_valid = 1'b0;
  wire        in_a_ready;
  reg  [15:0] in_b_i = 16'h0000;
  reg  [15:0] in_b_q = 16'h0000;
  reg         in_b_valid = 1'b0;
  wire        in_b_ready;
  wire [15:0] dac_a_i;
  wire [15:0] dac_a_q;
  wire        dac_a_valid;
  wire [15:0] dac_b_i;
  wire [15:0] dac_b_q;
  wire        dac_b_valid;
  reg  [15:0] obs_in_i = 16'h0000;
  reg  [15:0] obs_in_q = 16'h0000;
  reg  [7:0]  ring_in_data = 8'h00;
  reg         ring_in_frame = 1'b0;
  wire [7:0]  ring_out_data;
  wire        ring_out_frame;
  reg         scan_en = 1'b0;
  reg         test_mode = 1'b0;
  reg  [11:0] scan_in = 12'h000;
  wire [11:0] scan_out;

  // The connections follow the netlist's own port names, which are bit-blasted
  // after place and route, so flow/four_state.sh writes them for each netlist.
  heuchera_dpd dut (
`include "four_state_ports.vh"
  );

  // CLOCKS
  // Half periods alternate by 1 ps where needed so that each period is exact.
  initial begin
    #1.300;
    forever begin
      #5.555 core_clk = 1'b1;
      #5.556 core_clk = 1'b0;
    end
  end

  initial begin
    #7.700;
    forever #22.222 daca_clk = ~daca_clk;
  end

  initial begin
    #19.100;
    forever #22.222 dacb_clk = ~dacb_clk;
  end

  initial begin
    #3.900;
    forever begin
      #11.111 obs_clk = 1'b1;
      #11.111 obs_clk = 1'b0;
    end
  end

  initial begin
    #11.300;
    forever #25.0 ring_clk = ~ring_clk;
  end

  // DATA INPUTS
  // Known pseudo-random words, changed on the falling edge of their clock.
  // The ring bytes carry no frame bit, so they only pass through.
  reg [31:0] core_lfsr = 32'h1d2c3b4a;
  reg [31:0] obs_lfsr = 32'h5e6f7081;
  reg [15:0] ring_lfsr = 16'hace1;

  always @(negedge core_clk) begin
    core_lfsr = {core_lfsr[30:0], core_lfsr[31] ^ core_lfsr[21] ^ core_lfsr[1] ^ core_lfsr[0]};
    in_a_i = core_lfsr[15:0];
    in_a_q = core_lfsr[31:16];
    in_b_i = ~core_lfsr[31:16];
    in_b_q = core_lfsr[23:8];
    in_a_valid = core_lfsr[3];
    in_b_valid = core_lfsr[11];
  end

  always @(negedge obs_clk) begin
    obs_lfsr = {obs_lfsr[30:0], obs_lfsr[31] ^ obs_lfsr[21] ^ obs_lfsr[1] ^ obs_lfsr[0]};
    obs_in_i = obs_lfsr[15:0];
    obs_in_q = obs_lfsr[31:16];
  end

  always @(negedge ring_clk) begin
    ring_lfsr = {ring_lfsr[14:0], ring_lfsr[15] ^ ring_lfsr[13] ^ ring_lfsr[12] ^ ring_lfsr[10]};
    ring_in_data = ring_lfsr[7:0];
  end

  // MONITORS
  // The strobe starts unknown, so the monitors count nothing before the first sample.
  reg strobe;

  four_state_monitor #(.NAME("in_a_ready"), .WIDTH(1)) u_in_a_ready (
    .value (in_a_ready), .strobe (strobe));
  four_state_monitor #(.NAME("in_b_ready"), .WIDTH(1)) u_in_b_ready (
    .value (in_b_ready), .strobe (strobe));
  four_state_monitor #(.NAME("dac_a_valid"), .WIDTH(1)) u_dac_a_valid (
    .value (dac_a_valid), .strobe (strobe));
  four_state_monitor #(.NAME("dac_b_valid"), .WIDTH(1)) u_dac_b_valid (
    .value (dac_b_valid), .strobe (strobe));
  four_state_monitor #(.NAME("ring_out_frame"), .WIDTH(1)) u_ring_out_frame (
    .value (ring_out_frame), .strobe (strobe));
  four_state_monitor #(.NAME("ring_out_data"), .WIDTH(8)) u_ring_out_data (
    .value (ring_out_data), .strobe (strobe));
  four_state_monitor #(.NAME("scan_out"), .WIDTH(12)) u_scan_out (
    .value (scan_out), .strobe (strobe));

  // The DAC words are qualified by their valid, so they are reported but not judged.
  four_state_monitor #(.NAME("dac_a_i"), .WIDTH(16), .JUDGED(0)) u_dac_a_i (
    .value (dac_a_i), .strobe (strobe));
  four_state_monitor #(.NAME("dac_a_q"), .WIDTH(16), .JUDGED(0)) u_dac_a_q (
    .value (dac_a_q), .strobe (strobe));
  four_state_monitor #(.NAME("dac_b_i"), .WIDTH(16), .JUDGED(0)) u_dac_b_i (
    .value (dac_b_i), .strobe (strobe));
  four_state_monitor #(.NAME("dac_b_q"), .WIDTH(16), .JUDGED(0)) u_dac_b_q (
    .value (dac_b_q), .strobe (strobe));

  // SEQUENCE
  integer samples = 0;

  initial begin
    repeat (RESET_CYCLES) @(posedge ring_clk);
    #1.700 por_n = 1'b1;
    $display("four-state: por_n released at %0.3f ns", $realtime);

    #(SETTLE_NS);
    $display("four-state: sampling from %0.3f ns every %0.3f ns for %0.3f ns",
             $realtime + STEP_NS / 2.0, STEP_NS, WINDOW_NS);
    #(STEP_NS / 2.0);
    while (samples * STEP_NS < WINDOW_NS) begin
      strobe = samples[0];
      samples = samples + 1;
      #(STEP_NS);
    end

    $display("four-state: samples %0d", samples);
    u_in_a_ready.report;
    u_in_b_ready.report;
    u_dac_a_valid.report;
    u_dac_b_valid.report;
    u_ring_out_frame.report;
    u_ring_out_data.report;
    u_scan_out.report;
    u_dac_a_i.report;
    u_dac_a_q.report;
    u_dac_b_i.report;
    u_dac_b_q.report;
    $display("four-state: end of run at %0.3f ns", $realtime);
    $finish;
  end

endmodule

module four_state_monitor #(
  parameter NAME = "",
  parameter WIDTH = 1,
  parameter JUDGED = 1
) (
  input [WIDTH-1:0] value,
  input             strobe
);

  integer        samples = 0;
  integer        unknown = 0;
  real           first_unknown = -1.0;
  reg [WIDTH-1:0] unknown_bits = {WIDTH{1'b0}};
  reg            seen_zero = 1'b0;
  reg            seen_one = 1'b0;
  integer        bit_index;

  always @(strobe) if (strobe !== 1'bx) begin
    samples = samples + 1;
    if (^value === 1'bx) begin
      unknown = unknown + 1;
      if (first_unknown < 0.0)
        first_unknown = $realtime;
    end
    for (bit_index = 0; bit_index < WIDTH; bit_index = bit_index + 1) begin
      if (value[bit_index] === 1'b0)
        seen_zero = 1'b1;
      else if (value[bit_index] === 1'b1)
        seen_one = 1'b1;
      else
        unknown_bits[bit_index] = 1'b1;
    end
  end

  task report;
    begin
      $write("four-state: %0s", NAME);
      if (!JUDGED)
        $write(" not-judged");
      else if (unknown == 0)
        $write(" known");
      else
        $write(" UNKNOWN");
      $write(" samples %0d, unknown %0d", samples, unknown);
      if (unknown != 0) begin
        $write(", first at %0.3f ns, bits", first_unknown);
        for (bit_index = WIDTH - 1; bit_index >= 0; bit_index = bit_index - 1)
          if (unknown_bits[bit_index])
            $write(" %0d", bit_index);
      end
      if (seen_zero && seen_one)
        $write(", values 0 and 1\n");
      else if (seen_zero || seen_one)
        $write(", values %0d\n", seen_one);
      else
        $write(", values none\n");
    end
  endtask

endmodule
