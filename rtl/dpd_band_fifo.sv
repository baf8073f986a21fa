// Band FIFO from the core clock to one DAC clock, with the DAC port registers.
module dpd_band_fifo (
  // WRITE SIDE
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        band_gclk,      // gated core clock of the band
  input  logic        write,
  input  logic [31:0] write_data,
  input  logic        clear,          // synchronous clear of the write pointer
  output logic [5:0]  free,

  // READ SIDE
  input  logic        dac_clk,        // free-running band clock
  input  logic        dac_gclk,       // stop-gated band clock
  input  logic        dac_rst_n,
  input  logic        gate_enable,    // enable of the stop gate
  input  logic        hold,           // ring domain quiesce request
  output logic        hold_ack,
  output logic [31:0] dac_data,
  output logic        dac_valid,

  // UNDERRUN FLAG
  input  logic        underrun_clear_tgl, // ring domain, each change clears the flag
  output logic        underrun            // sticky, on the free-running band clock
);

  localparam int DEPTH = 32;
  localparam int START_LEVEL = 8;

  logic [31:0] storage [DEPTH];

  logic [5:0] write_pointer;
  logic [5:0] write_pointer_next;
  logic [5:0] write_gray;
  logic [5:0] read_gray_sync;
  logic [5:0] read_pointer_sync;
  logic [5:0] used_after_write;

  logic       hold_sync;
  logic [5:0] write_gray_sync;
  logic [5:0] write_pointer_sync;
  logic [5:0] read_pointer;
  logic [5:0] read_pointer_next;
  logic [5:0] read_gray;
  logic [5:0] fill;
  logic       empty;
  logic       primed;
  logic       load;
  logic       underrun_set;
  logic       underrun_clear_sync;
  logic       underrun_clear_seen;
  logic [2:0] underrun_recent;      // sets of the last three band clock edges

  // WRITE POINTER
  always_comb begin
    if (clear) begin
      write_pointer_next = '0;
    end else if (write) begin
      write_pointer_next = write_pointer + 6'd1;
    end else begin
      write_pointer_next = write_pointer;
    end
  end

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      write_pointer <= '0;
      write_gray    <= '0;
    end else begin
      write_pointer <= write_pointer_next;
      write_gray    <= write_pointer_next ^ (write_pointer_next >> 1);
    end
  end

  // STORAGE
  // Written on the band's gated clock, which runs whenever the core writes.
  always_ff @(posedge band_gclk) begin
    if (write) begin
      storage[write_pointer[4:0]] <= write_data;
    end
  end

  // READ POINTER INTO CORE
  for (genvar i = 0; i < 6; i++) begin : gen_read_sync
    dpd_sync u_sync (
      .clk   (core_clk),
      .rst_n (core_rst_n),
      .d     (read_gray[i]),
      .q     (read_gray_sync[i])
    );
  end

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      read_pointer_sync[i] = ^(read_gray_sync >> i);
    end
  end

  // FREE WORDS
  // Counts this edge's write at once, so the core's words in flight and the
  // free count move together.
  assign used_after_write = write_pointer_next - read_pointer_sync;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      free <= 6'd32;
    end else if (used_after_write > 6'd32) begin
      free <= '0;
    end else begin
      free <= 6'(DEPTH) - used_after_write;
    end
  end

  // READ SIDE SYNCHRONISERS
  dpd_sync u_hold_sync (
    .clk   (dac_clk),
    .rst_n (dac_rst_n),
    .d     (hold),
    .q     (hold_sync)
  );

  for (genvar i = 0; i < 6; i++) begin : gen_write_sync
    dpd_sync u_sync (
      .clk   (dac_clk),
      .rst_n (dac_rst_n),
      .d     (write_gray[i]),
      .q     (write_gray_sync[i])
    );
  end

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      write_pointer_sync[i] = ^(write_gray_sync >> i);
    end
  end

  // READ CONTROL
  // Kept on the free-running clock and advanced only while the stop gate is
  // open, so a quiesce can clear it while the band is stopped.
  assign fill  = write_pointer_sync - read_pointer;
  assign empty = (fill == 6'd0);
  assign load  = gate_enable && primed && !empty && !hold_sync;

  always_comb begin
    if (hold_sync) begin
      read_pointer_next = '0;
    end else if (load) begin
      read_pointer_next = read_pointer + 6'd1;
    end else begin
      read_pointer_next = read_pointer;
    end
  end

  always_ff @(posedge dac_clk or negedge dac_rst_n) begin
    if (!dac_rst_n) begin
      read_pointer <= '0;
      read_gray    <= '0;
    end else begin
      read_pointer <= read_pointer_next;
      read_gray    <= read_pointer_next ^ (read_pointer_next >> 1);
    end
  end

  always_ff @(posedge dac_clk or negedge dac_rst_n) begin
    if (!dac_rst_n) begin
      primed <= 1'b0;
    end else if (hold_sync) begin
      primed <= 1'b0;
    end else if (gate_enable && !primed) begin
      primed <= (fill >= 6'(START_LEVEL));
    end else if (gate_enable && empty) begin
      primed <= 1'b0;
    end
  end

  always_ff @(posedge dac_clk or negedge dac_rst_n) begin
    if (!dac_rst_n) begin
      dac_valid <= 1'b0;
      hold_ack  <= 1'b0;
    end else begin
      dac_valid <= load;
      hold_ack  <= hold_sync;
    end
  end

  // UNDERRUN FLAG
  // Set at the edge where the primed read side, with its gate open and no
  // quiesce in progress, finds the FIFO empty: the edge at which primed falls
  // for that reason. A change of the ring's clear toggle, seen through a
  // two-stage synchroniser, clears it at the third or fourth band clock edge
  // after the toggle changes. The sets of the three edges before the clear are
  // kept, so a clear never takes back a set made after the toggle changed, and
  // a set at the clear's own edge wins.
  assign underrun_set = gate_enable && primed && empty && !hold_sync;

  dpd_sync u_underrun_clear_sync (
    .clk   (dac_clk),
    .rst_n (dac_rst_n),
    .d     (underrun_clear_tgl),
    .q     (underrun_clear_sync)
  );

  always_ff @(posedge dac_clk or negedge dac_rst_n) begin
    if (!dac_rst_n) begin
      underrun_clear_seen <= 1'b0;
      underrun_recent     <= '0;
      underrun            <= 1'b0;
    end else begin
      underrun_clear_seen <= underrun_clear_sync;
      underrun_recent     <= {underrun_recent[1:0], underrun_set};
      if (underrun_set) begin
        underrun <= 1'b1;
      end else if (underrun_clear_sync != underrun_clear_seen) begin
        underrun <= |underrun_recent;
      end
    end
  end

  // DAC DATA
  always_ff @(posedge dac_gclk or negedge dac_rst_n) begin
    if (!dac_rst_n) begin
      dac_data <= '0;
    end else if (load) begin
      dac_data <= storage[read_pointer[4:0]];
    end
  end

endmodule
