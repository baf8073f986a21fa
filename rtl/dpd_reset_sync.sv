// Domain reset, asserted asynchronously and released on the domain clock.
module dpd_reset_sync (
  input  logic clk,
  input  logic arst_n,     // por_n and any ring request, active low
  input  logic por_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;
  logic chain_arst_n;

  // In test mode only por_n resets the chain, since a requested reset held in a scan flop
  // would otherwise clear these flops in the middle of a shift
  assign chain_arst_n = test_mode ? por_n : arst_n;

  always_ff @(posedge clk or negedge chain_arst_n) begin
    if (!chain_arst_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // Scan bypass so that the tester controls every domain reset from por_n
  assign rst_n = test_mode ? por_n : stage2;

endmodule
