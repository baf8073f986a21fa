`timescale 1ns/1ps

module scan_shift_tb;

  localparam real PERIOD = 40.0;
  localparam int EXTRA = 64;           // cycles shifted beyond the longest chain
  localparam int SEED = 32'h5ca17e57;

  // PORTS
  logic core_clk = 1'b0;
  logic daca_clk = 1'b0;
  logic dacb_clk = 1'b0;
  logic obs_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic por_n = 1'b1;
  logic test_mode = 1'b1;
  logic scan_en = 1'b1;
  logic [11:0] scan_in = '0;
  wire [11:0] scan_out;

  // NETLIST AND CHAIN LIST
  // flow/scan_shift.py writes this file: the netlist instance, CHAINS, FLOPS, chain_length(),
  // chain_offset() and probe, the Q of every listed flop in shift order.
  `include "scan_chain_list.svh"

  function automatic int longest_chain();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (chain_length(chain) > longest) longest = chain_length(chain);
    return longest;
  endfunction

  function automatic string chain_clock(int chain);
    case (chain)
      8: return "daca_clk";
      9: return "dacb_clk";
      10: return "obs_clk";
      11: return "ring_clk";
      default: return "core_clk";
    endcase
  endfunction

  // PATTERN
  // A hash of chain and cycle, so that no two chains and no two offsets along a chain correlate
  function automatic logic pattern(int chain, int cycle);
    logic [31:0] hash;
    if (cycle < 0) return 1'bx;
    hash = SEED ^ {chain[7:0], cycle[23:0]};
    hash = hash ^ (hash >> 16);
    hash = hash * 32'h85ebca6b;
    hash = hash ^ (hash >> 13);
    hash = hash * 32'hc2b2ae35;
    hash = hash ^ (hash >> 16);
    return hash[0];
  endfunction

  // RESULTS
  localparam int MAX_CYCLES = 4096;
  int cycles;
  logic observed [CHAINS][MAX_CYCLES];
  int length_errors [CHAINS];
  int order_errors [CHAINS];
  int first_order_error [CHAINS];
  bit flop_wrong [FLOPS];

  // CHECKS
  // Flop order is compared only once every chain is loaded
  task automatic check(int edge_cycle);
    int length;
    int offset;
    for (int chain = 0; chain < CHAINS; chain++) begin
      length = chain_length(chain);
      offset = chain_offset(chain);
      observed[chain][edge_cycle] = scan_out[chain];
      if (edge_cycle >= length - 1 && scan_out[chain] !== pattern(chain, edge_cycle - length + 1))
        length_errors[chain]++;
      if (edge_cycle >= longest_chain() - 1) begin
        for (int position = 0; position < length; position++) begin
          if (probe[offset + position] !== pattern(chain, edge_cycle - position)) begin
            if (!flop_wrong[offset + position]) begin
              flop_wrong[offset + position] = 1'b1;
              order_errors[chain]++;
              if (first_order_error[chain] < 0 || position < first_order_error[chain])
                first_order_error[chain] = position;
            end
          end
        end
      end
    end
  endtask

  // Shortest delay in cycles that explains the observed output, or -1
  function automatic int measured_length(int chain);
    bit match;
    for (int delay = 1; delay <= cycles - 16; delay++) begin
      match = 1'b1;
      for (int cycle = delay - 1; cycle < cycles && match; cycle++)
        if (observed[chain][cycle] !== pattern(chain, cycle - delay + 1)) match = 1'b0;
      if (match) return delay;
    end
    return -1;
  endfunction

  // SHIFT
  // Scan inputs change 5 ns after the falling edge and outputs are strobed 5 ns before the rising edge.
  initial begin
    int failed;
    cycles = longest_chain() + EXTRA;
    if (cycles > MAX_CYCLES) begin
      $display("scan shift: FAIL longest chain %0d exceeds the testbench limit", longest_chain());
      $fatal(1);
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      length_errors[chain] = 0;
      order_errors[chain] = 0;
      first_order_error[chain] = -1;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD / 8);
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = pattern(chain, cycle);
      #(PERIOD / 4);
      if (cycle > 0) check(cycle - 1);
      #(PERIOD / 8);
      {core_clk, daca_clk, dacb_clk, obs_clk, ring_clk} = '1;
      #(PERIOD / 2);
      {core_clk, daca_clk, dacb_clk, obs_clk, ring_clk} = '0;
    end
    #(3 * PERIOD / 8);
    check(cycles - 1);

    // REPORT
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string length_result;
      string order_result;
      string verdict;
      int delay;
      length_result = "ok";
      order_result = "ok";
      if (length_errors[chain] != 0) begin
        delay = measured_length(chain);
        if (delay > 0)
          length_result = $sformatf("wrong (%0d output bits differ, output follows input by %0d cycles)",
                                    length_errors[chain], delay);
        else
          length_result = $sformatf("wrong (%0d output bits differ, output follows input at no fixed delay)",
                                    length_errors[chain]);
      end
      if (order_errors[chain] != 0)
        order_result = $sformatf("wrong (%0d flops, first at position %0d)", order_errors[chain],
                                 first_order_error[chain]);
      verdict = "";
      if (length_errors[chain] != 0 || order_errors[chain] != 0) begin
        verdict = ": FAIL";
        failed++;
      end
      $display("chain %2d %-8s %4d flops: length %s, order %s%s", chain, chain_clock(chain),
               chain_length(chain), length_result, order_result, verdict);
    end
    if (failed == 0) $display("scan shift: PASS");
    else $display("scan shift: FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
