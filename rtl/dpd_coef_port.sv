// Ring access to the shadow coefficient banks through macro port 0.
module dpd_coef_port #(
  parameter int LANES = 3
) (
  input  logic                        core_clk,
  input  logic                        write_clk,     // coefficient-write gated clock
  input  logic                        rst_n,

  // RING REQUEST
  input  logic                        coef_req_tgl,
  input  logic                        coef_write,
  input  logic [1:0]                  coef_lane,
  input  logic [8:0]                  coef_addr,
  input  logic [31:0]                 coef_wdata,
  output logic                        coef_ack_tgl,
  output logic [31:0]                 coef_rdata,
  input  logic                        bank_request,

  // MACRO PORT 0
  output logic                        gate,
  output logic [2*LANES-1:0]          write_select_n,  // csb0, two banks per lane
  output logic                        write_enable_n,
  output logic [8:0]                  write_address,
  output logic [31:0]                 write_data,
  output logic                        port0_capture,   // lanes take port 0 read data
  input  logic [64*LANES-1:0]         port0_data
);

  // REQUEST DETECTION
  // For three cycles after reset the port adopts the ring's toggle instead of
  // serving it, so a core reset alone neither repeats the last access nor
  // leaves the ring waiting for an acknowledgement.
  logic       request_sync;
  logic       seen;
  logic [1:0] settle;
  logic [2:0] step;
  logic [2:0] step_next;
  logic       start;
  logic [1:0] target_lane;
  logic       target_bank;
  logic [2:0] target_macro;
  logic       target_write;

  assign target_macro = {target_lane, target_bank};

  dpd_sync u_request_sync (.clk(core_clk), .rst_n(rst_n), .d(coef_req_tgl), .q(request_sync));

  assign start = settle == 2'd3 && step == 3'd0 && request_sync != seen;

  always_comb begin
    step_next = step;
    if (start) begin
      step_next = 3'd1;
    end else if (step == 3'd4) begin
      step_next = 3'd0;
    end else if (step != 3'd0) begin
      step_next = step + 3'd1;
    end
  end

  always_ff @(posedge core_clk or negedge rst_n) begin
    if (!rst_n) begin
      settle        <= '0;
      seen          <= 1'b0;
      coef_ack_tgl  <= 1'b0;
      step          <= '0;
      gate          <= 1'b0;
      port0_capture <= 1'b0;
      target_lane  <= '0;
      target_bank  <= 1'b0;
      target_write <= 1'b0;
    end else begin
      if (settle != 2'd3) begin
        settle       <= settle + 2'd1;
        seen         <= request_sync;
        coef_ack_tgl <= request_sync;
      end
      step          <= step_next;
      gate          <= step_next != 3'd0;
      port0_capture <= step_next == 3'd3 && !target_write;
      if (start) begin
        seen         <= request_sync;
        target_lane  <= coef_lane;
        target_bank  <= !bank_request;
        target_write <= coef_write;
      end
      if (step == 3'd4) begin
        coef_ack_tgl <= seen;
      end
    end
  end

  // PORT 0 REGISTERS
  // Loaded at the first gated edge and sampled by the macro at the second.
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_select_n <= '1;
      write_enable_n <= 1'b1;
    end else begin
      write_select_n <= '1;
      if (step == 3'd1) begin
        write_select_n[target_macro] <= 1'b0;
        write_enable_n                           <= !target_write;
      end
    end
  end

  always_ff @(posedge write_clk) begin
    if (step == 3'd1) begin
      write_address <= coef_addr;
      write_data    <= coef_wdata;
    end
  end

  // READ DATA
  // The macro reads at the second gated edge, the lanes take its output beside the macro at the
  // third and the selected word crosses the die to this register at the fourth.
  always_ff @(posedge write_clk or negedge rst_n) begin
    if (!rst_n) begin
      coef_rdata <= '0;
    end else if (step == 3'd4 && !target_write) begin
      coef_rdata <= port0_data[32*target_macro +: 32];
    end
  end

endmodule
