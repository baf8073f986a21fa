// Domain reset synchronisers and the ring-requested reset sequencer.
module dpd_reset_ctrl (
  input  logic       por_n,
  input  logic       test_mode,
  input  logic       ring_clk,
  input  logic       core_clk,
  input  logic       daca_clk,
  input  logic       dacb_clk,
  input  logic       obs_clk,

  // SEQUENCE REQUEST
  input  logic       start,
  input  logic [3:0] start_set,         // {obs, dacb, daca, core}
  input  logic       coef_busy,
  output logic       running,
  output logic [3:0] reset_set,
  output logic       core_reset_begin,  // first cycle of a requested core reset
  output logic       obs_reset_begin,   // first cycle of a requested obs reset

  // QUIESCE
  output logic [1:0] read_hold,         // band FIFO read sides, {B, A}
  input  logic [1:0] read_hold_ack,
  output logic [1:0] write_hold,        // band FIFO write sides in the core, {B, A}
  input  logic [1:0] write_hold_ack,

  // DOMAIN RESETS
  output logic       ring_rst_n,
  output logic       core_rst_n,
  output logic       daca_rst_n,
  output logic       dacb_rst_n,
  output logic       obs_rst_n
);

  typedef enum logic [2:0] {
    IDLE,
    WAIT_COEF,
    HOLD_READ,
    HOLD_WRITE,
    ASSERT,
    SETTLE,
    RELEASE
  } sequence_state_t;

  localparam logic [1:0] ASSERT_CYCLES = 2'd3;  // four ring cycles
  localparam logic [1:0] SETTLE_CYCLES = 2'd2;  // three ring cycles

  sequence_state_t state;
  logic [1:0]      count;
  logic [3:0]      reset_request;
  logic [1:0]      crossing;
  logic [1:0]      read_hold_ack_sync;
  logic [1:0]      write_hold_ack_sync;

  // RING DOMAIN RESET
  dpd_reset_sync u_ring_reset (
    .clk       (ring_clk),
    .arst_n    (por_n),
    .por_n     (por_n),
    .test_mode (test_mode),
    .rst_n     (ring_rst_n)
  );

  // ACKNOWLEDGE SYNCHRONISERS
  for (genvar b = 0; b < 2; b++) begin : gen_band
    dpd_sync u_read_ack_sync (
      .clk   (ring_clk),
      .rst_n (ring_rst_n),
      .d     (read_hold_ack[b]),
      .q     (read_hold_ack_sync[b])
    );

    dpd_sync u_write_ack_sync (
      .clk   (ring_clk),
      .rst_n (ring_rst_n),
      .d     (write_hold_ack[b]),
      .q     (write_hold_ack_sync[b])
    );
  end

  // SEQUENCER
  // A band FIFO is quiesced when exactly one of its two domains is in the set.
  // The read side stops first in every case, so that it never reads across
  // the write pointer clear or a core reset.
  assign crossing = {reset_set[0] ^ reset_set[2], reset_set[0] ^ reset_set[1]};

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      state         <= IDLE;
      count         <= '0;
      reset_set     <= '0;
      reset_request <= '0;
      read_hold     <= '0;
      write_hold    <= '0;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            reset_set <= start_set;
            state     <= WAIT_COEF;
          end
        end

        WAIT_COEF: begin
          if (!(reset_set[0] && coef_busy)) begin
            read_hold <= crossing;
            state     <= HOLD_READ;
          end
        end

        HOLD_READ: begin
          if (read_hold_ack_sync == read_hold) begin
            write_hold <= crossing & ~{2{reset_set[0]}};
            state      <= HOLD_WRITE;
          end
        end

        HOLD_WRITE: begin
          if (write_hold_ack_sync == write_hold) begin
            reset_request <= reset_set;
            count         <= '0;
            state         <= ASSERT;
          end
        end

        ASSERT: begin
          count <= count + 2'd1;
          if (count == ASSERT_CYCLES) begin
            reset_request <= '0;
            count         <= '0;
            state         <= SETTLE;
          end
        end

        SETTLE: begin
          count <= count + 2'd1;
          if (count == SETTLE_CYCLES) begin
            read_hold  <= '0;
            write_hold <= '0;
            state      <= RELEASE;
          end
        end

        RELEASE: begin
          if (read_hold_ack_sync == 2'b00 && write_hold_ack_sync == 2'b00) begin
            reset_set <= '0;
            state     <= IDLE;
          end
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  assign running          = (state != IDLE);
  assign core_reset_begin = (state == HOLD_WRITE) && (write_hold_ack_sync == write_hold) && reset_set[0];
  assign obs_reset_begin  = (state == HOLD_WRITE) && (write_hold_ack_sync == write_hold) && reset_set[3];

  // DOMAIN RESET SYNCHRONISERS
  dpd_reset_sync u_core_reset (
    .clk       (core_clk),
    .arst_n    (por_n && !reset_request[0]),
    .por_n     (por_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  dpd_reset_sync u_daca_reset (
    .clk       (daca_clk),
    .arst_n    (por_n && !reset_request[1]),
    .por_n     (por_n),
    .test_mode (test_mode),
    .rst_n     (daca_rst_n)
  );

  dpd_reset_sync u_dacb_reset (
    .clk       (dacb_clk),
    .arst_n    (por_n && !reset_request[2]),
    .por_n     (por_n),
    .test_mode (test_mode),
    .rst_n     (dacb_rst_n)
  );

  dpd_reset_sync u_obs_reset (
    .clk       (obs_clk),
    .arst_n    (por_n && !reset_request[3]),
    .por_n     (por_n),
    .test_mode (test_mode),
    .rst_n     (obs_rst_n)
  );

endmodule
