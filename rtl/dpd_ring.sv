// Ring node: packet engine, register file and status synchronisers.
module dpd_ring #(
  parameter int LANES = 3
) (
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // RING PORTS
  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  // CONTROL
  output logic [1:0]  band_on,          // {B, A}
  output logic        obs_run,
  output logic        bank_sel,

  // STATUS FROM OTHER DOMAINS
  input  logic [2:0]  running,          // stop gate enables {obs, dacb, daca}
  input  logic        bank_ack,
  input  logic [3:0]  gate_en,          // core gates {coef write, lanes, band B, band A}
  input  logic [3:0]  domain_rst_n,     // {obs, dacb, daca, core}
  input  logic [1:0]  underrun,         // sticky underrun flags {B, A}
  output logic [1:0]  underrun_clear_tgl,

  // COEFFICIENT ACCESS
  output logic        coef_req_tgl,
  output logic        coef_write,
  output logic [1:0]  coef_lane,
  output logic [8:0]  coef_addr,
  output logic [31:0] coef_wdata,
  input  logic        coef_ack_tgl,
  input  logic [31:0] coef_rdata,
  output logic        coef_busy,

  // RESET SEQUENCER
  output logic        reset_start,
  output logic [3:0]  reset_value,
  input  logic        reset_running,
  input  logic [3:0]  reset_set,
  input  logic        core_reset_begin,

  // CAPTURE
  output logic        capture_start,
  output logic        capture_address_load,
  output logic [9:0]  capture_address_value,
  output logic        capture_take,
  input  logic [1:0]  capture_state,
  input  logic [9:0]  capture_address,
  input  logic [31:0] capture_data
);

  // REGISTER MAP
  localparam logic [7:0] ADDR_ID        = 8'h00;
  localparam logic [7:0] ADDR_CTRL      = 8'h01;
  localparam logic [7:0] ADDR_STATUS    = 8'h02;
  localparam logic [7:0] ADDR_RESET     = 8'h03;
  localparam logic [7:0] ADDR_COEF_ADDR = 8'h04;
  localparam logic [7:0] ADDR_COEF_DATA = 8'h05;
  localparam logic [7:0] ADDR_COEF_CMD  = 8'h06;
  localparam logic [7:0] ADDR_UNDERRUN  = 8'h07;
  localparam logic [7:0] ADDR_CAP_CTRL  = 8'h08;
  localparam logic [7:0] ADDR_CAP_ADDR  = 8'h09;
  localparam logic [7:0] ADDR_CAP_DATA  = 8'h0a;

  localparam logic [1:0] STATUS_OK          = 2'd0;
  localparam logic [1:0] STATUS_BUSY        = 2'd1;
  localparam logic [1:0] STATUS_REFUSED     = 2'd2;
  localparam logic [1:0] STATUS_NO_REGISTER = 2'd3;

  localparam logic [1:0] CAPTURE_BUSY = 2'd1;
  localparam logic [1:0] CAPTURE_DONE = 2'd2;

  localparam logic [2:0] OUTSIDE = 3'd6;   // byte position outside a packet

  localparam logic [31:0] IDENTITY = 32'h4844_0000 + 32'(LANES);

  logic [7:0]  in_data;
  logic        in_frame;
  logic [2:0]  in_position;
  logic [7:0]  mid_data;
  logic        mid_frame;
  logic [2:0]  mid_position;

  logic        header_request;
  logic        header_write;
  logic [5:0]  header_hop;
  logic        header_here;
  logic        address_present;
  logic [1:0]  status;
  logic [31:0] read_value;
  logic [7:0]  out_next;

  logic        packet_serve;
  logic        packet_write;
  logic        packet_ok;
  logic [7:0]  packet_address;
  logic [31:0] packet_read;
  logic [23:0] write_shift;
  logic [31:0] write_word;
  logic        commit;

  logic [3:0]  ctrl;
  logic [3:0]  ctrl_next;
  logic [10:0] coef_address_register;
  logic        coef_ack_sync;
  logic        coef_done;
  logic [2:0]  running_sync;
  logic        bank_ack_sync;
  logic [3:0]  gate_en_sync;
  logic [3:0]  domain_rst_sync;
  logic [1:0]  underrun_sync;
  logic        swap_pending;
  logic [2:0]  stop_pending;
  logic [21:0] status_word;

  // INPUT REGISTERS
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_data  <= '0;
      in_frame <= 1'b0;
    end else begin
      in_data  <= ring_in_data;
      in_frame <= ring_in_frame;
    end
  end

  // BYTE POSITION
  always_comb begin
    if (in_frame) begin
      in_position = '0;
    end else if (mid_position >= 3'd5) begin
      in_position = OUTSIDE;
    end else begin
      in_position = mid_position + 3'd1;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      mid_data     <= '0;
      mid_frame    <= 1'b0;
      mid_position <= OUTSIDE;
    end else begin
      mid_data     <= in_data;
      mid_frame    <= in_frame;
      mid_position <= in_position;
    end
  end

  // HEADER DECODE
  // The header sits in the middle stage while its address byte is in the
  // input register, so the status is known as the header leaves.
  assign header_request  = mid_data[7];
  assign header_write    = mid_data[6];
  assign header_hop      = mid_data[5:0];
  assign header_here     = (mid_position == 3'd0) && header_request && (header_hop == 6'd0);
  assign address_present = (in_position == 3'd1);

  assign swap_pending = (ctrl[3] != bank_ack_sync) || (bank_sel != bank_ack_sync);
  assign stop_pending = ctrl[2:0] ^ running_sync;

  // STATUS OF A SERVED PACKET
  always_comb begin
    status = STATUS_OK;
    if (!address_present) begin
      status = STATUS_NO_REGISTER;
    end else begin
      case (in_data)
        ADDR_ID, ADDR_STATUS: begin
          if (header_write) begin
            status = STATUS_REFUSED;
          end
        end
        ADDR_CTRL, ADDR_COEF_ADDR: begin
          if (header_write && coef_busy) begin
            status = STATUS_BUSY;
          end
        end
        ADDR_RESET: begin
          if (header_write && reset_running) begin
            status = STATUS_BUSY;
          end
        end
        ADDR_COEF_DATA: begin
          if (coef_busy) begin
            status = STATUS_BUSY;
          end
        end
        ADDR_COEF_CMD: begin
          if (!header_write || (32'(coef_lane) >= 32'(LANES))) begin
            status = STATUS_REFUSED;
          end else if (coef_busy || swap_pending || (reset_running && reset_set[0])) begin
            status = STATUS_BUSY;
          end
        end
        ADDR_UNDERRUN: begin
          if (!header_write) begin
            status = STATUS_REFUSED;
          end
        end
        ADDR_CAP_CTRL: begin
          if (!header_write) begin
            status = STATUS_REFUSED;
          end else if (reset_running && reset_set[3]) begin
            status = STATUS_BUSY;
          end else if (capture_state == CAPTURE_BUSY) begin
            status = STATUS_REFUSED;
          end
        end
        ADDR_CAP_ADDR: begin
          status = STATUS_OK;
        end
        ADDR_CAP_DATA: begin
          if (header_write) begin
            status = STATUS_REFUSED;
          end else if (capture_state == CAPTURE_BUSY) begin
            status = STATUS_BUSY;
          end else if (capture_state != CAPTURE_DONE) begin
            status = STATUS_REFUSED;
          end
        end
        default: begin
          status = STATUS_NO_REGISTER;
        end
      endcase
    end
  end

  // READ VALUE
  assign status_word = {underrun_sync,
                        gate_en_sync,
                        reset_running,
                        coef_busy,
                        capture_state,
                        ~domain_rst_sync,
                        stop_pending,
                        swap_pending,
                        bank_ack_sync,
                        running_sync};

  always_comb begin
    case (in_data)
      ADDR_ID:        read_value = IDENTITY;
      ADDR_CTRL:      read_value = {28'd0, ctrl};
      ADDR_STATUS:    read_value = {10'd0, status_word};
      ADDR_RESET:     read_value = {28'd0, reset_set};
      ADDR_COEF_ADDR: read_value = {21'd0, coef_address_register};
      ADDR_COEF_DATA: read_value = coef_wdata;
      ADDR_CAP_ADDR:  read_value = {22'd0, capture_address};
      ADDR_CAP_DATA:  read_value = capture_data;
      default:        read_value = '0;
    endcase
  end

  // PACKET CONTEXT
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      packet_serve   <= 1'b0;
      packet_write   <= 1'b0;
      packet_ok      <= 1'b0;
      packet_address <= '0;
      packet_read    <= '0;
    end else if (mid_position == 3'd0) begin
      packet_serve   <= header_here && address_present;
      packet_write   <= header_write;
      packet_ok      <= (status == STATUS_OK);
      packet_address <= in_data;
      if (header_here && !header_write && (status == STATUS_OK)) begin
        packet_read  <= read_value;
      end else begin
        packet_read  <= '0;
      end
    end
  end

  assign capture_take = header_here && address_present && !header_write
                     && (in_data == ADDR_CAP_DATA) && (status == STATUS_OK);

  // OUTPUT BYTE
  always_comb begin
    out_next = mid_data;
    if (mid_position == 3'd0 && header_request) begin
      if (header_hop != 6'd0) begin
        out_next = {mid_data[7:6], header_hop - 6'd1};
      end else begin
        out_next = {1'b0, header_write, status, 4'd0};
      end
    end else if (packet_serve && !packet_write) begin
      case (mid_position)
        3'd2:    out_next = packet_read[31:24];
        3'd3:    out_next = packet_read[23:16];
        3'd4:    out_next = packet_read[15:8];
        3'd5:    out_next = packet_read[7:0];
        default: out_next = mid_data;
      endcase
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_data  <= '0;
      ring_out_frame <= 1'b0;
    end else begin
      ring_out_data  <= out_next;
      ring_out_frame <= mid_frame;
    end
  end

  // WRITE DATA
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      write_shift <= '0;
    end else if (in_position >= 3'd2 && in_position <= 3'd4) begin
      write_shift <= {write_shift[15:0], in_data};
    end
  end

  // A write commits with its last data byte, and never for a cut-short packet.
  assign write_word = {write_shift, in_data};
  assign commit     = (in_position == 3'd5) && packet_serve && packet_write && packet_ok;

  // CONTROL REGISTER
  assign ctrl_next = (commit && packet_address == ADDR_CTRL) ? write_word[3:0] : ctrl;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ctrl <= '0;
    end else begin
      ctrl <= ctrl_next;
    end
  end

  assign band_on  = ctrl[1:0];
  assign obs_run  = ctrl[2];

  // BANK REQUEST
  // The core's bank request takes CTRL.bank_sel only while the last lane holds
  // the previous request, so the request never changes while a bank bit is
  // still moving down the lanes. A value written during a swap waits for it.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      bank_sel <= 1'b0;
    end else if (bank_sel == bank_ack_sync) begin
      bank_sel <= ctrl_next[3];
    end
  end

  // RESET REQUEST
  assign reset_start = commit && (packet_address == ADDR_RESET) && (write_word[3:0] != 4'd0);
  assign reset_value = write_word[3:0];

  // CAPTURE REQUESTS
  assign capture_start         = commit && (packet_address == ADDR_CAP_CTRL) && write_word[0];
  assign capture_address_load  = commit && (packet_address == ADDR_CAP_ADDR);
  assign capture_address_value = write_word[9:0];

  // UNDERRUN CLEAR
  // A write of 1 to bit 0 (A) or 1 (B) changes that band's clear toggle, which
  // the band's FIFO takes as a clear of its flag.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      underrun_clear_tgl <= '0;
    end else if (commit && packet_address == ADDR_UNDERRUN) begin
      underrun_clear_tgl <= underrun_clear_tgl ^ write_word[1:0];
    end
  end

  // COEFFICIENT ACCESS
  dpd_sync u_coef_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (coef_ack_tgl),
    .q     (coef_ack_sync)
  );

  assign coef_done = coef_busy && (coef_ack_sync == coef_req_tgl);

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      coef_address_register <= '0;
    end else if (commit && packet_address == ADDR_COEF_ADDR) begin
      coef_address_register <= write_word[10:0];
    end
  end

  assign coef_lane = coef_address_register[10:9];
  assign coef_addr = coef_address_register[8:0];

  // The read data is held by the core from its acknowledge until the next
  // request, so it is taken here once the acknowledge has been synchronised.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      coef_wdata <= '0;
    end else if (coef_done && !coef_write) begin
      coef_wdata <= coef_rdata;
    end else if (commit && packet_address == ADDR_COEF_DATA) begin
      coef_wdata <= write_word;
    end
  end

  // A core reset clears the core's own toggles, so the request toggle is
  // cleared with it to avoid a phantom request after the release.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      coef_req_tgl <= 1'b0;
      coef_write   <= 1'b0;
      coef_busy    <= 1'b0;
    end else if (core_reset_begin) begin
      coef_req_tgl <= 1'b0;
      coef_busy    <= 1'b0;
    end else if (commit && packet_address == ADDR_COEF_CMD && (write_word[0] ^ write_word[1])) begin
      coef_req_tgl <= !coef_req_tgl;
      coef_write   <= write_word[0];
      coef_busy    <= 1'b1;
    end else if (coef_done) begin
      coef_busy    <= 1'b0;
    end
  end

  // STATUS SYNCHRONISERS
  for (genvar i = 0; i < 3; i++) begin : gen_running_sync
    dpd_sync u_sync (
      .clk   (ring_clk),
      .rst_n (ring_rst_n),
      .d     (running[i]),
      .q     (running_sync[i])
    );
  end

  dpd_sync u_bank_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (bank_ack),
    .q     (bank_ack_sync)
  );

  for (genvar i = 0; i < 4; i++) begin : gen_gate_sync
    dpd_sync u_sync (
      .clk   (ring_clk),
      .rst_n (ring_rst_n),
      .d     (gate_en[i]),
      .q     (gate_en_sync[i])
    );
  end

  for (genvar i = 0; i < 4; i++) begin : gen_domain_reset_sync
    dpd_sync u_sync (
      .clk   (ring_clk),
      .rst_n (ring_rst_n),
      .d     (domain_rst_n[i]),
      .q     (domain_rst_sync[i])
    );
  end

  for (genvar i = 0; i < 2; i++) begin : gen_underrun_sync
    dpd_sync u_sync (
      .clk   (ring_clk),
      .rst_n (ring_rst_n),
      .d     (underrun[i]),
      .q     (underrun_sync[i])
    );
  end

endmodule
