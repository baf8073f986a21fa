--- a/rtl/dpd_band_fifo.sv
+++ b/rtl/dpd_band_fifo.sv
@@ -17,7 +17,11 @@
   input  logic        hold,           // ring domain quiesce request
   output logic        hold_ack,
   output logic [31:0] dac_data,
-  output logic        dac_valid
+  output logic        dac_valid,
+
+  // UNDERRUN FLAG
+  input  logic        underrun_clear_tgl, // ring domain, each change clears the flag
+  output logic        underrun            // sticky, on the free-running band clock
 );
 
   localparam int DEPTH = 32;
@@ -42,6 +46,9 @@
   logic       empty;
   logic       primed;
   logic       load;
+  logic       underrun_set;
+  logic       underrun_clear_sync;
+  logic       underrun_clear_seen;
 
   // WRITE POINTER
   always_comb begin
@@ -175,6 +182,34 @@
     end
   end
 
+  // UNDERRUN FLAG
+  // Set at the edge where the primed read side, with its gate open and no
+  // quiesce in progress, finds the FIFO empty: the edge at which primed falls
+  // for that reason. A change of the ring's clear toggle, seen through a
+  // two-stage synchroniser, clears it. A set in the same cycle as a clear wins.
+  assign underrun_set = gate_enable && primed && empty && !hold_sync;
+
+  dpd_sync u_underrun_clear_sync (
+    .clk   (dac_clk),
+    .rst_n (dac_rst_n),
+    .d     (underrun_clear_tgl),
+    .q     (underrun_clear_sync)
+  );
+
+  always_ff @(posedge dac_clk or negedge dac_rst_n) begin
+    if (!dac_rst_n) begin
+      underrun_clear_seen <= 1'b0;
+      underrun            <= 1'b0;
+    end else begin
+      underrun_clear_seen <= underrun_clear_sync;
+      if (underrun_set) begin
+        underrun <= 1'b1;
+      end else if (underrun_clear_sync != underrun_clear_seen) begin
+        underrun <= 1'b0;
+      end
+    end
+  end
+
   // DAC DATA
   always_ff @(posedge dac_gclk or negedge dac_rst_n) begin
     if (!dac_rst_n) begin
--- a/rtl/dpd_ring.sv
+++ b/rtl/dpd_ring.sv
@@ -21,6 +21,8 @@
   input  logic        bank_ack,
   input  logic [3:0]  gate_en,          // core gates {coef write, lanes, band B, band A}
   input  logic [3:0]  domain_rst_n,     // {obs, dacb, daca, core}
+  input  logic [1:0]  underrun,         // sticky underrun flags {B, A}
+  output logic [1:0]  underrun_clear_tgl,
 
   // COEFFICIENT ACCESS
   output logic        coef_req_tgl,
@@ -57,6 +59,7 @@
   localparam logic [7:0] ADDR_COEF_ADDR = 8'h04;
   localparam logic [7:0] ADDR_COEF_DATA = 8'h05;
   localparam logic [7:0] ADDR_COEF_CMD  = 8'h06;
+  localparam logic [7:0] ADDR_UNDERRUN  = 8'h07;
   localparam logic [7:0] ADDR_CAP_CTRL  = 8'h08;
   localparam logic [7:0] ADDR_CAP_ADDR  = 8'h09;
   localparam logic [7:0] ADDR_CAP_DATA  = 8'h0a;
@@ -106,9 +109,10 @@
   logic        bank_ack_sync;
   logic [3:0]  gate_en_sync;
   logic [3:0]  domain_rst_sync;
+  logic [1:0]  underrun_sync;
   logic        swap_pending;
   logic [2:0]  stop_pending;
-  logic [19:0] status_word;
+  logic [21:0] status_word;
 
   // INPUT REGISTERS
   always_ff @(posedge ring_clk or negedge ring_rst_n) begin
@@ -190,6 +194,11 @@
             status = STATUS_BUSY;
           end
         end
+        ADDR_UNDERRUN: begin
+          if (!header_write) begin
+            status = STATUS_REFUSED;
+          end
+        end
         ADDR_CAP_CTRL: begin
           if (!header_write) begin
             status = STATUS_REFUSED;
@@ -219,7 +228,8 @@
   end
 
   // READ VALUE
-  assign status_word = {gate_en_sync,
+  assign status_word = {underrun_sync,
+                        gate_en_sync,
                         reset_running,
                         coef_busy,
                         capture_state,
@@ -233,7 +243,7 @@
     case (in_data)
       ADDR_ID:        read_value = IDENTITY;
       ADDR_CTRL:      read_value = {28'd0, ctrl};
-      ADDR_STATUS:    read_value = {12'd0, status_word};
+      ADDR_STATUS:    read_value = {10'd0, status_word};
       ADDR_RESET:     read_value = {28'd0, reset_set};
       ADDR_COEF_ADDR: read_value = {21'd0, coef_address_register};
       ADDR_COEF_DATA: read_value = coef_wdata;
@@ -332,6 +342,17 @@
   assign capture_address_load  = commit && (packet_address == ADDR_CAP_ADDR);
   assign capture_address_value = write_word[9:0];
 
+  // UNDERRUN CLEAR
+  // A write of 1 to bit 0 (A) or 1 (B) changes that band's clear toggle, which
+  // the band's FIFO takes as a clear of its flag.
+  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
+    if (!ring_rst_n) begin
+      underrun_clear_tgl <= '0;
+    end else if (commit && packet_address == ADDR_UNDERRUN) begin
+      underrun_clear_tgl <= underrun_clear_tgl ^ write_word[1:0];
+    end
+  end
+
   // COEFFICIENT ACCESS
   dpd_sync u_coef_ack_sync (
     .clk   (ring_clk),
@@ -419,4 +440,13 @@
     );
   end
 
+  for (genvar i = 0; i < 2; i++) begin : gen_underrun_sync
+    dpd_sync u_sync (
+      .clk   (ring_clk),
+      .rst_n (ring_rst_n),
+      .d     (underrun[i]),
+      .q     (underrun_sync[i])
+    );
+  end
+
 endmodule
--- a/rtl/heuchera_dpd.sv
+++ b/rtl/heuchera_dpd.sv
@@ -63,6 +63,8 @@
   logic        obs_reset_begin;
   logic [1:0]  read_hold;
   logic [1:0]  read_hold_ack;
+  logic [1:0]  underrun;
+  logic [1:0]  underrun_clear_tgl;
   logic [1:0]  write_hold;
   logic [1:0]  write_hold_ack;
 
@@ -148,6 +150,8 @@
     .bank_ack              (bank_ack),
     .gate_en               (gate_en),
     .domain_rst_n          ({obs_rst_n, dacb_rst_n, daca_rst_n, core_rst_n}),
+    .underrun              (underrun),
+    .underrun_clear_tgl    (underrun_clear_tgl),
     .coef_req_tgl          (coef_req_tgl),
     .coef_write            (coef_write),
     .coef_lane             (coef_lane),
@@ -253,7 +257,9 @@
     .hold        (read_hold[0]),
     .hold_ack    (read_hold_ack[0]),
     .dac_data    ({dac_a_i, dac_a_q}),
-    .dac_valid   (dac_a_valid)
+    .dac_valid   (dac_a_valid),
+    .underrun_clear_tgl (underrun_clear_tgl[0]),
+    .underrun    (underrun[0])
   );
 
   dpd_band_fifo u_fifo_b (
@@ -271,7 +277,9 @@
     .hold        (read_hold[1]),
     .hold_ack    (read_hold_ack[1]),
     .dac_data    ({dac_b_i, dac_b_q}),
-    .dac_valid   (dac_b_valid)
+    .dac_valid   (dac_b_valid),
+    .underrun_clear_tgl (underrun_clear_tgl[1]),
+    .underrun    (underrun[1])
   );
 
   // CAPTURE
