`timescale 1ns/1ps

// The dump starts at the first edge of the window and the power script cuts the file at its
// last edge, because $dumpoff has no effect under Verilator.
module power_dump;
  string file;
  real   from_ns;

  initial begin
    if ($value$plusargs("power_vcd=%s", file)) begin
      if (!$value$plusargs("power_from_ns=%f", from_ns))
        $fatal(1, "power_dump: +power_vcd needs +power_from_ns");
      #(from_ns);
      $dumpfile(file);
      $dumpvars(2, heuchera_dpd_tb.dut.netlist);
      $display("POWER dump_from_ns %0.3f", $realtime);
    end
  end
endmodule

bind heuchera_dpd power_dump power_dump ();
