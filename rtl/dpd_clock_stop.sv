// Glitch-free stop and restart of one clock on a ring request.
module dpd_clock_stop (
  input  logic clk,       // free-running clock
  input  logic rst_n,
  input  logic request,   // ring domain level, 1 to run
  input  logic scan_en,
  output logic gclk,
  output logic enable     // running state, also the gate enable
);

  logic request_sync;

  dpd_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (request),
    .q     (request_sync)
  );

  // The enable changes just after a rising edge, while the gate's latch is
  // closed, so the gated clock only ever loses or gains whole pulses.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable <= 1'b0;
    end else begin
      enable <= request_sync;
    end
  end

  dpd_icg u_gate (
    .clk     (clk),
    .enable  (enable),
    .scan_en (scan_en),
    .gclk    (gclk)
  );

endmodule
