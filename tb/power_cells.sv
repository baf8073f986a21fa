`timescale 1ns/1ps

// CLOCK GATES
// The enable is latched while the clock is low, so the gated clock only passes whole pulses.
module power_clock_gate (
  input  wire clock,
  input  wire enable,
  output wire gated
);
  logic open;

  always_latch
    if (!clock)
      open = enable;

  assign gated = clock & open;
endmodule

module sky130_fd_sc_hd__sdlclkp_1 (input wire CLK, input wire GATE, input wire SCE, output wire GCLK);
  power_clock_gate gate (.clock(CLK), .enable(GATE | SCE), .gated(GCLK));
endmodule

module sky130_fd_sc_hd__sdlclkp_2 (input wire CLK, input wire GATE, input wire SCE, output wire GCLK);
  power_clock_gate gate (.clock(CLK), .enable(GATE | SCE), .gated(GCLK));
endmodule

module sky130_fd_sc_hd__sdlclkp_4 (input wire CLK, input wire GATE, input wire SCE, output wire GCLK);
  power_clock_gate gate (.clock(CLK), .enable(GATE | SCE), .gated(GCLK));
endmodule

module sky130_fd_sc_hd__dlclkp_1 (input wire CLK, input wire GATE, output wire GCLK);
  power_clock_gate gate (.clock(CLK), .enable(GATE), .gated(GCLK));
endmodule

module sky130_fd_sc_hd__dlclkp_2 (input wire CLK, input wire GATE, output wire GCLK);
  power_clock_gate gate (.clock(CLK), .enable(GATE), .gated(GCLK));
endmodule

module sky130_fd_sc_hd__dlclkp_4 (input wire CLK, input wire GATE, output wire GCLK);
  power_clock_gate gate (.clock(CLK), .enable(GATE), .gated(GCLK));
endmodule

// LATCHES
module power_latch (
  input  wire  data,
  input  wire  enable,
  input  wire  reset_n,
  output logic state
);
  always_latch
    if (!reset_n)
      state = 1'b0;
    else if (enable)
      state = data;
endmodule

module sky130_fd_sc_hd__dlxtp_1 (input wire D, input wire GATE, output wire Q);
  power_latch latch (.data(D), .enable(GATE), .reset_n(1'b1), .state(Q));
endmodule

module sky130_fd_sc_hd__dlxtn_1 (input wire D, input wire GATE_N, output wire Q);
  power_latch latch (.data(D), .enable(!GATE_N), .reset_n(1'b1), .state(Q));
endmodule

module sky130_fd_sc_hd__dlxtn_2 (input wire D, input wire GATE_N, output wire Q);
  power_latch latch (.data(D), .enable(!GATE_N), .reset_n(1'b1), .state(Q));
endmodule

module sky130_fd_sc_hd__dlxtn_4 (input wire D, input wire GATE_N, output wire Q);
  power_latch latch (.data(D), .enable(!GATE_N), .reset_n(1'b1), .state(Q));
endmodule

module sky130_fd_sc_hd__dlxbp_1 (input wire D, input wire GATE, output wire Q, output wire Q_N);
  power_latch latch (.data(D), .enable(GATE), .reset_n(1'b1), .state(Q));
  assign Q_N = !Q;
endmodule

module sky130_fd_sc_hd__dlxbn_1 (input wire D, input wire GATE_N, output wire Q, output wire Q_N);
  power_latch latch (.data(D), .enable(!GATE_N), .reset_n(1'b1), .state(Q));
  assign Q_N = !Q;
endmodule

module sky130_fd_sc_hd__dlxbn_2 (input wire D, input wire GATE_N, output wire Q, output wire Q_N);
  power_latch latch (.data(D), .enable(!GATE_N), .reset_n(1'b1), .state(Q));
  assign Q_N = !Q;
endmodule

module sky130_fd_sc_hd__dlrtp_1 (input wire D, input wire GATE, input wire RESET_B, output wire Q);
  power_latch latch (.data(D), .enable(GATE), .reset_n(RESET_B), .state(Q));
endmodule

module sky130_fd_sc_hd__dlrtp_2 (input wire D, input wire GATE, input wire RESET_B, output wire Q);
  power_latch latch (.data(D), .enable(GATE), .reset_n(RESET_B), .state(Q));
endmodule

module sky130_fd_sc_hd__dlrtp_4 (input wire D, input wire GATE, input wire RESET_B, output wire Q);
  power_latch latch (.data(D), .enable(GATE), .reset_n(RESET_B), .state(Q));
endmodule

module sky130_fd_sc_hd__dlrtn_1 (input wire D, input wire GATE_N, input wire RESET_B, output wire Q);
  power_latch latch (.data(D), .enable(!GATE_N), .reset_n(RESET_B), .state(Q));
endmodule

module sky130_fd_sc_hd__dlrtn_2 (input wire D, input wire GATE_N, input wire RESET_B, output wire Q);
  power_latch latch (.data(D), .enable(!GATE_N), .reset_n(RESET_B), .state(Q));
endmodule

module sky130_fd_sc_hd__dlrtn_4 (input wire D, input wire GATE_N, input wire RESET_B, output wire Q);
  power_latch latch (.data(D), .enable(!GATE_N), .reset_n(RESET_B), .state(Q));
endmodule

module sky130_fd_sc_hd__dlrbp_1 (input wire D, input wire GATE, input wire RESET_B, output wire Q, output wire Q_N);
  power_latch latch (.data(D), .enable(GATE), .reset_n(RESET_B), .state(Q));
  assign Q_N = !Q;
endmodule

module sky130_fd_sc_hd__dlrbp_2 (input wire D, input wire GATE, input wire RESET_B, output wire Q, output wire Q_N);
  power_latch latch (.data(D), .enable(GATE), .reset_n(RESET_B), .state(Q));
  assign Q_N = !Q;
endmodule

module sky130_fd_sc_hd__dlrbn_1 (input wire D, input wire GATE_N, input wire RESET_B, output wire Q, output wire Q_N);
  power_latch latch (.data(D), .enable(!GATE_N), .reset_n(RESET_B), .state(Q));
  assign Q_N = !Q;
endmodule

module sky130_fd_sc_hd__dlrbn_2 (input wire D, input wire GATE_N, input wire RESET_B, output wire Q, output wire Q_N);
  power_latch latch (.data(D), .enable(!GATE_N), .reset_n(RESET_B), .state(Q));
  assign Q_N = !Q;
endmodule
