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

  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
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
