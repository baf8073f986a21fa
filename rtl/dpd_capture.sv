// Observation capture into two SRAM macros, read back from the ring.
module dpd_capture (
  // OBSERVATION SIDE
  input  logic        obs_clk,        // free-running observation clock
  input  logic        obs_gclk,       // stop-gated observation clock
  input  logic        obs_rst_n,
  input  logic        gate_enable,    // enable of the stop gate
  input  logic [15:0] obs_in_i,
  input  logic [15:0] obs_in_q,

  // RING SIDE
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        start,          // accepted capture start
  input  logic        obs_reset,      // first cycle of a ring-requested obs reset
  input  logic        address_load,
  input  logic [9:0]  address_value,
  input  logic        take,           // served read of the sample at the read address
  output logic [1:0]  state,
  output logic [9:0]  read_address,
  output logic [31:0] read_data
);

  localparam logic [1:0] IDLE    = 2'd0;
  localparam logic [1:0] BUSY    = 2'd1;
  localparam logic [1:0] DONE    = 2'd2;
  localparam logic [1:0] ABORTED = 2'd3;

  logic [31:0] sample;
  logic        start_sync;
  logic        start_seen;
  logic        active;
  logic [9:0]  write_address;
  logic        done_toggle;
  logic        abort_toggle;

  logic        start_toggle;
  logic        done_sync;
  logic        abort_sync;
  logic        done_reference;
  logic        abort_reference;
  logic        fetch;
  logic        done_seen;
  logic        abort_seen;
  logic [9:0]  read_address_next;
  logic        read_issue;
  logic        read_pending;
  logic        read_bank;
  logic [31:0] dout_low;
  logic [31:0] dout_high;

  // SAMPLE REGISTERS
  always_ff @(posedge obs_gclk or negedge obs_rst_n) begin
    if (!obs_rst_n) begin
      sample <= '0;
    end else begin
      sample <= {obs_in_i, obs_in_q};
    end
  end

  // WRITER
  dpd_sync u_start_sync (
    .clk   (obs_clk),
    .rst_n (obs_rst_n),
    .d     (start_toggle),
    .q     (start_sync)
  );

  // Runs on the free-running clock so that a stop in mid-capture is seen and
  // answered with an abort while the gated clock is held.
  always_ff @(posedge obs_clk or negedge obs_rst_n) begin
    if (!obs_rst_n) begin
      start_seen    <= 1'b0;
      active        <= 1'b0;
      write_address <= '0;
      done_toggle   <= 1'b0;
      abort_toggle  <= 1'b0;
    end else if (gate_enable && (start_sync != start_seen)) begin
      start_seen    <= start_sync;
      active        <= 1'b1;
      write_address <= '0;
    end else if (active && !gate_enable) begin
      active        <= 1'b0;
      abort_toggle  <= !abort_toggle;
    end else if (active) begin
      write_address <= write_address + 10'd1;
      if (write_address == 10'd1023) begin
        active      <= 1'b0;
        done_toggle <= !done_toggle;
      end
    end
  end

  // RING STATE
  dpd_sync u_done_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (done_toggle),
    .q     (done_sync)
  );

  dpd_sync u_abort_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (abort_toggle),
    .q     (abort_sync)
  );

  assign done_seen  = (done_sync != done_reference);
  assign abort_seen = (abort_sync != abort_reference);

  // DONE is entered one cycle after the done toggle arrives, once the word at
  // the read address has been fetched into the read register.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state           <= IDLE;
      start_toggle    <= 1'b0;
      done_reference  <= 1'b0;
      abort_reference <= 1'b0;
      fetch           <= 1'b0;
    end else if (obs_reset) begin
      state           <= (state == BUSY) ? ABORTED : IDLE;
      start_toggle    <= 1'b0;
      fetch           <= 1'b0;
    end else if (start) begin
      state           <= BUSY;
      start_toggle    <= !start_toggle;
      done_reference  <= done_sync;
      abort_reference <= abort_sync;
    end else if (state == BUSY) begin
      if (fetch) begin
        state         <= DONE;
        fetch         <= 1'b0;
      end else if (done_seen) begin
        fetch         <= 1'b1;
      end else if (abort_seen) begin
        state         <= ABORTED;
      end
    end
  end

  // READ ADDRESS
  always_comb begin
    if (address_load) begin
      read_address_next = address_value;
    end else if (take) begin
      read_address_next = read_address + 10'd1;
    end else begin
      read_address_next = read_address;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      read_address <= '0;
    end else begin
      read_address <= read_address_next;
    end
  end

  // PREFETCH
  // The macro is read only once the capture is complete, so a read never
  // meets a write on one address.
  assign read_issue = (state == BUSY && !fetch && done_seen && !obs_reset && !start)
                   || ((state == DONE || fetch) && (address_load || take));

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      read_pending <= 1'b0;
      read_bank    <= 1'b0;
    end else begin
      read_pending <= read_issue;
      read_bank    <= read_address_next[9];
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      read_data <= '0;
    end else if (read_pending) begin
      read_data <= read_bank ? dout_high : dout_low;
    end
  end

  // MACROS
  dpd_sram u_cap0 (
    .clk0   (obs_gclk),
    .csb0   (!(active && !write_address[9])),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (write_address[8:0]),
    .din0   (sample),
    .dout0  (),
    .clk1   (ring_clk),
    .csb1   (!(read_issue && !read_address_next[9])),
    .addr1  (read_address_next[8:0]),
    .dout1  (dout_low)
  );

  dpd_sram u_cap1 (
    .clk0   (obs_gclk),
    .csb0   (!(active && write_address[9])),
    .web0   (1'b0),
    .wmask0 (4'hf),
    .addr0  (write_address[8:0]),
    .din0   (sample),
    .dout0  (),
    .clk1   (ring_clk),
    .csb1   (!(read_issue && read_address_next[9])),
    .addr1  (read_address_next[8:0]),
    .dout1  (dout_high)
  );

endmodule
