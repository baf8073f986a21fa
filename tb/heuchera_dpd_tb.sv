`timescale 1ns/1ps

module heuchera_dpd_tb;
  import dpd_model_pkg::*;
  import dpd_tb_pkg::*;

  // PORTS
  logic        core_clk = 1'b0;
  logic        daca_clk = 1'b0;
  logic        dacb_clk = 1'b0;
  logic        obs_clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        por_n = 1'b0;
  wire  [15:0] in_a_i;
  wire  [15:0] in_a_q;
  wire         in_a_valid;
  wire         in_a_ready;
  wire  [15:0] in_b_i;
  wire  [15:0] in_b_q;
  wire         in_b_valid;
  wire         in_b_ready;
  wire  [15:0] dac_a_i;
  wire  [15:0] dac_a_q;
  wire         dac_a_valid;
  wire  [15:0] dac_b_i;
  wire  [15:0] dac_b_q;
  wire         dac_b_valid;
  logic [15:0] obs_in_i = '0;
  logic [15:0] obs_in_q = '0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_frame = 1'b0;
  wire  [7:0]  ring_out_data;
  wire         ring_out_frame;
  logic        scan_en = 1'b0;
  logic        test_mode = 1'b0;
  logic [11:0] scan_in = '0;
  wire  [11:0] scan_out;

  heuchera_dpd dut (
    .core_clk       (core_clk),
    .por_n          (por_n),
    .in_a_i         (in_a_i),
    .in_a_q         (in_a_q),
    .in_a_valid     (in_a_valid),
    .in_a_ready     (in_a_ready),
    .in_b_i         (in_b_i),
    .in_b_q         (in_b_q),
    .in_b_valid     (in_b_valid),
    .in_b_ready     (in_b_ready),
    .daca_clk       (daca_clk),
    .dac_a_i        (dac_a_i),
    .dac_a_q        (dac_a_q),
    .dac_a_valid    (dac_a_valid),
    .dacb_clk       (dacb_clk),
    .dac_b_i        (dac_b_i),
    .dac_b_q        (dac_b_q),
    .dac_b_valid    (dac_b_valid),
    .obs_clk        (obs_clk),
    .obs_in_i       (obs_in_i),
    .obs_in_q       (obs_in_q),
    .ring_clk       (ring_clk),
    .ring_in_data   (ring_in_data),
    .ring_in_frame  (ring_in_frame),
    .ring_out_data  (ring_out_data),
    .ring_out_frame (ring_out_frame),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CONSTANTS
  localparam bit [7:0] REG_ID        = 8'h00;
  localparam bit [7:0] REG_CTRL      = 8'h01;
  localparam bit [7:0] REG_STATUS    = 8'h02;
  localparam bit [7:0] REG_RESET     = 8'h03;
  localparam bit [7:0] REG_COEF_ADDR = 8'h04;
  localparam bit [7:0] REG_COEF_DATA = 8'h05;
  localparam bit [7:0] REG_COEF_CMD  = 8'h06;
  localparam bit [7:0] REG_UNDERRUN  = 8'h07;
  localparam bit [7:0] REG_CAP_CTRL  = 8'h08;
  localparam bit [7:0] REG_CAP_ADDR  = 8'h09;
  localparam bit [7:0] REG_CAP_DATA  = 8'h0A;

  localparam int ST_LOST        = -1;
  localparam int ST_OK          = 0;
  localparam int ST_BUSY        = 1;
  localparam int ST_REFUSED     = 2;
  localparam int ST_NO_REGISTER = 3;

  localparam int CAP_IDLE    = 0;
  localparam int CAP_BUSY    = 1;
  localparam int CAP_DONE    = 2;
  localparam int CAP_ABORTED = 3;

  localparam int VALID_OFF    = 0;
  localparam int VALID_ALWAYS = 1;
  localparam int VALID_RANDOM = 2;
  localparam int VALID_BURST  = 3;

  localparam int ACTION_NONE    = 0;
  localparam int ACTION_CTRL    = 1;
  localparam int ACTION_RESET   = 2;
  localparam int ACTION_CAPTURE = 3;

  localparam int COEF_RANDOM   = 0;
  localparam int COEF_IDENTITY = 1;
  localparam int COEF_STRONG   = 2;


  // RUN SETTINGS
  string  test_name;
  int     seed;
  longint core_ps;
  longint core_t0_ps = 0;
  longint dac_offset_ps [2] = '{default: 0};
  longint dac_t0_ps [2] = '{default: 0};
  longint ring_ps = 50000;
  longint obs_ps = 22222;
  bit     dac_pause [2] = '{default: 1'b0};
  bit     obs_enable = 1'b0;
  real    watchdog_ns = 0.0;

  function automatic real ns(longint picoseconds);
    return real'(picoseconds) / 1000.0;
  endfunction

  // Through a real variable, because Verilator evaluates $realtime as an integer inside a cast.
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  // CLOCKS
  task automatic run_core_clock();
    longint high_ps;
    high_ps = core_ps / 2;
    #(ns(longint'($urandom_range(int'(core_ps - 1), 0))));
    core_t0_ps = now_ps();
    forever begin
      core_clk = 1'b1;
      #(ns(high_ps));
      core_clk = 1'b0;
      #(ns(core_ps - high_ps));
    end
  endtask

  // Band clocks are exactly four core periods, so their phase to core_clk never drifts.
  task automatic run_dac_clock(int b);
    #(ns(core_ps + dac_offset_ps[b]));
    dac_t0_ps[b] = now_ps();
    forever begin
      if (!dac_pause[b]) begin
        if (b == 0)
          daca_clk = 1'b1;
        else
          dacb_clk = 1'b1;
      end
      #(ns(2 * core_ps));
      if (b == 0)
        daca_clk = 1'b0;
      else
        dacb_clk = 1'b0;
      #(ns(2 * core_ps));
    end
  endtask

  task automatic run_obs_clock();
    #(ns(longint'($urandom_range(int'(obs_ps - 1), 0))));
    forever begin
      if (obs_enable)
        obs_clk = 1'b1;
      #(ns(obs_ps / 2));
      obs_clk = 1'b0;
      #(ns(obs_ps - obs_ps / 2));
    end
  endtask

  task automatic run_ring_clock();
    #(ns(longint'($urandom_range(int'(ring_ps - 1), 0))));
    forever begin
      ring_clk = 1'b1;
      #(ns(ring_ps / 2));
      ring_clk = 1'b0;
      #(ns(ring_ps - ring_ps / 2));
    end
  endtask

  // POWER-ON RESET
  // por_n is written only by this process. Verilator orders combinational logic without
  // the writes made inside class methods, so a por_n driven from the sequences class
  // reached the gates behind it (arst_n = por_n && !request) only at a later clock edge.
  // The fall is kept 7 ps off every clock edge, so no bench monitor samples in the same
  // time step as the asynchronous clear.
  real    por_low_ns = 0.0;
  longint por_requests = 0;
  longint por_pulses = 0;

  initial begin : por_driver
    forever begin
      wait (por_requests != por_pulses);
      #0.007;
      por_n = 1'b0;
      flag_power_on();
      por_pulses = por_requests;
      #(por_low_ns);
      por_n = 1'b1;
    end
  end

  // CORE CYCLE COUNT
  longint core_cycle = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // Value core_cycle holds at time_ps
  function automatic longint core_cycle_at(longint time_ps);
    return floor_div(time_ps - core_t0_ps, core_ps) + 1;
  endfunction

  // REFERENCE
  dpd_reference reference;
  int           lanes = 3;

  // BAND SOURCES
  dpd_source   source [2];
  cplx_t       current [2];
  int          valid_mode [2] = '{default: 0};
  int          valid_percent [2] = '{default: 0};
  int          burst_left [2] = '{default: 0};
  bit          burst_on [2] = '{default: 1'b0};
  longint      transfers [2] = '{default: 0};
  bit          keep_input = 1'b0;
  cplx_t       input_log [2][$];
  bit          in_valid [2] = '{default: 1'b0};
  logic [31:0] in_word [2] = '{default: '0};
  wire         in_ready [2];

  assign in_a_valid = in_valid[0];
  assign in_b_valid = in_valid[1];
  assign {in_a_i, in_a_q} = in_word[0];
  assign {in_b_i, in_b_q} = in_word[1];
  assign in_ready[0] = in_a_ready;
  assign in_ready[1] = in_b_ready;

  function automatic bit choose_valid(int b);
    case (valid_mode[b])
      VALID_ALWAYS: return 1'b1;
      VALID_RANDOM: return $urandom_range(99, 0) < valid_percent[b];
      VALID_BURST: begin
        if (burst_left[b] == 0) begin
          burst_on[b] = !burst_on[b];
          burst_left[b] = burst_on[b] ? $urandom_range(40, 4) : $urandom_range(240, 1);
        end
        burst_left[b]--;
        return burst_on[b];
      end
      default: return 1'b0;
    endcase
  endfunction

  // FRAME TRACKING
  bit              phase_known = 1'b0;
  int              phase = 0;
  longint          frame_done = 0;
  cplx_t           partial [2][$];
  bit              full_wait [2] = '{default: 1'b0};
  longint          full_cycle [2] = '{default: 0};
  dpd_block_record completed [2][$];
  longint          band_off_cycle [2] = '{default: -1};
  longint          dac_off_cycle [2] = '{default: -1};

  function automatic int frame_cycle(longint cycle);
    return int'(cycle - phase - 16 * floor_div(cycle - phase, 16));
  endfunction

  function automatic longint frame_of(longint cycle);
    return floor_div(cycle - phase, 16);
  endfunction

  function automatic void reset_trackers();
    phase_known = 1'b0;
    for (int b = 0; b < 2; b++) begin
      partial[b].delete();
      full_wait[b] = 1'b0;
      completed[b].delete();
    end
  endfunction

  function automatic void learn_phase(longint cycle);
    longint first;
    phase = int'(cycle - 16 * floor_div(cycle, 16));
    phase_known = 1'b1;
    first = frame_of(cycle);
    for (int b = 0; b < 2; b++)
      if (completed[b].size() > 0 && frame_of(completed[b][0].cycle) + 1 < first)
        first = frame_of(completed[b][0].cycle) + 1;
    frame_done = first - 1;
  endfunction

  // One core cycle of one band's input port, live or replayed
  function automatic void track(int b, longint cycle, bit ready, bit transfer, cplx_t sample);
    dpd_block_record record;

    if (phase_known && full_wait[b] && cycle > full_cycle[b] && frame_cycle(cycle) == 0)
      full_wait[b] = 1'b0;
    if (!phase_known && full_wait[b] && cycle - full_cycle[b] > 16)
      full_wait[b] = 1'b0;
    if (full_wait[b] && ready) begin
      if (!phase_known)
        learn_phase(cycle);
      else
        bench_error($sformatf("band %s: in_ready high in frame cycle %0d with four samples held",
                              b ? "B" : "A", frame_cycle(cycle)));
      full_wait[b] = 1'b0;
    end

    if (!transfer)
      return;
    partial[b].push_back(sample);
    reference.accepted[b]++;
    if (reference.mode[b] == CHECK_STRICT && reference.outstanding(b) - reference.pending_words(b) > 35)
      bench_error($sformatf("band %s: %0d samples accepted and not delivered, above the FIFO depth and a partial block",
                            b ? "B" : "A", reference.outstanding(b) - reference.pending_words(b)));
    if (partial[b].size() < 4)
      return;
    if (phase_known && frame_cycle(cycle) == 15)
      bench_error($sformatf("band %s: fourth sample of a block accepted in frame cycle 15", b ? "B" : "A"));
    record = new();
    for (int n = 0; n < 4; n++)
      record.samples[n] = partial[b][n];
    record.cycle = cycle;
    completed[b].push_back(record);
    partial[b].delete();
    full_wait[b] = 1'b1;
    full_cycle[b] = cycle;
  endfunction

  // Hand every finished frame to the reference, a frame f at the start of frame f+1
  function automatic void process_frames(longint now);
    longint last;
    bit     present [2];
    block_t blocks [2];

    if (!phase_known || reference == null)
      return;
    last = frame_of(now) - 1;
    for (longint f = frame_done + 1; f <= last; f++) begin
      for (int b = 0; b < 2; b++) begin
        present[b] = 1'b0;
        for (int n = 0; n < 4; n++)
          blocks[b][n] = make_cplx(0, 0);
        while (completed[b].size() > 0 && frame_of(completed[b][0].cycle) + 1 <= f) begin
          if (frame_of(completed[b][0].cycle) + 1 < f || present[b])
            bench_error($sformatf("band %s: two blocks completed in one frame", b ? "B" : "A"));
          present[b] = 1'b1;
          blocks[b] = completed[b][0].samples;
          void'(completed[b].pop_front());
        end
      end
      reference.process(phase + 16 * (f + 1), present, blocks);
    end
    if (last > frame_done)
      frame_done = last;
    for (int b = 0; b < 2; b++)
      reference.match(b, now);
  endfunction

  // CORE RESET PLACEMENT
  // A ring-requested core reset starts at a time the ports do not show. Transfers
  // are logged from the request on and the reset is placed at the last gap of at
  // least 18 cycles with both in_ready low, which the 200 ns reset always makes.
  bit     core_reset_pending = 1'b0;
  longint log_cycle [$];
  bit     log_ready [2][$];
  bit     log_transfer [2][$];
  cplx_t  log_sample [2][$];

  function automatic void replay_log(int first);
    for (int n = first; n < log_cycle.size(); n++)
      for (int b = 0; b < 2; b++)
        track(b, log_cycle[n], log_ready[b][n], log_transfer[b][n], log_sample[b][n]);
    log_cycle.delete();
    for (int b = 0; b < 2; b++) begin
      log_ready[b].delete();
      log_transfer[b].delete();
      log_sample[b].delete();
    end
  endfunction

  // The lanes restart on bank 0 and follow CTRL.bank_sel at a frame edge after the
  // release, which the reference treats as a swap requested at the release.
  function automatic void place_core_reset(bit bank_select);
    int  run;
    int  split;
    bit  any_transfer;

    split = -1;
    run = 0;
    for (int n = 0; n < log_cycle.size(); n++) begin
      if (!log_ready[0][n] && !log_ready[1][n]) begin
        run++;
        if (run >= 18)
          split = n + 1;
      end else begin
        run = 0;
      end
    end
    any_transfer = 1'b0;
    for (int n = 0; n < log_cycle.size(); n++)
      if (log_transfer[0][n] || log_transfer[1][n])
        any_transfer = 1'b1;
    if (split < 0) begin
      if (any_transfer)
        bench_error("core reset: no gap with both in_ready low was seen after the request");
      split = log_cycle.size();
    end

    for (int b = 0; b < 2; b++)
      reference.match(b, core_cycle);
    reference.reset_core(1'b0);
    if (bank_select)
      reference.begin_swap(1'b1, split < log_cycle.size() ? log_cycle[split] - 8 : core_cycle);
    for (int b = 0; b < 2; b++)
      reference.mode[b] = CHECK_STRICT;
    reset_trackers();
    core_reset_pending = 1'b0;
    replay_log(split);
    process_frames(core_cycle);
  endfunction

  // CORE-SIDE PORT DRIVER
  always @(negedge core_clk) begin
    bit    ready_now;
    bit    valid_now;
    bit    transfer;
    cplx_t sample;

    if (reference != null && core_reset_pending)
      log_cycle.push_back(core_cycle);
    for (int b = 0; b < 2; b++) begin
      ready_now = in_ready[b];
      valid_now = por_n && choose_valid(b);
      in_valid[b] = valid_now;
      sample = current[b];
      in_word[b] = valid_now ? pack(sample) : $urandom;
      transfer = valid_now && ready_now;
      if (!por_n && ready_now)
        bench_error($sformatf("band %s: in_ready high while por_n is low", b ? "B" : "A"));
      if (band_off_cycle[b] >= 0 && core_cycle > band_off_cycle[b] + 12 && ready_now)
        bench_error($sformatf("band %s: in_ready high while the band is off", b ? "B" : "A"));
      if (transfer) begin
        transfers[b]++;
        if (keep_input)
          input_log[b].push_back(sample);
        current[b] = source[b].next();
      end
      if (reference != null) begin
        if (core_reset_pending) begin
          log_ready[b].push_back(ready_now);
          log_transfer[b].push_back(transfer);
          log_sample[b].push_back(sample);
        end else begin
          track(b, core_cycle, ready_now, transfer, sample);
        end
      end
    end
    process_frames(core_cycle);
  end

  // DAC MONITORS
  longint dac_words [2] = '{default: 0};
  int     run_length [2] = '{default: 0};
  bit     run_check [2] = '{default: 1'b0};
  int     underruns [2] = '{default: 0};

  function automatic void dac_monitor(int b, logic valid, logic [31:0] word);
    if (por_n === 1'b1)
      flag_edge(b, valid === 1'b1);
    if (reference == null)
      return;
    if (!por_n) begin
      if (valid)
        bench_error($sformatf("band %s: DAC valid high while por_n is low", b ? "B" : "A"));
      run_length[b] = 0;
      return;
    end
    if (valid) begin
      if (dac_off_cycle[b] >= 0 && core_cycle > dac_off_cycle[b] + 40)
        bench_error($sformatf("band %s: DAC valid high while the band clock is stopped", b ? "B" : "A"));
      dac_words[b]++;
      run_length[b]++;
      reference.observe(b, word, core_cycle);
      reference.match(b, core_cycle);
    end else begin
      if (run_check[b] && run_length[b] > 0 && run_length[b] < 8)
        bench_error($sformatf("band %s: a run of %0d DAC words, below the start level of 8", b ? "B" : "A", run_length[b]));
      if (run_length[b] > 0)
        underruns[b]++;
      run_length[b] = 0;
    end
  endfunction

  always @(negedge daca_clk)
    dac_monitor(0, dac_a_valid, {dac_a_i, dac_a_q});

  always @(negedge dacb_clk)
    dac_monitor(1, dac_b_valid, {dac_b_i, dac_b_q});

  // OBSERVATION SOURCE
  // Word n is n * OBS_STEP + obs_base, a bijection, so every captured word names its sample.
  localparam bit [31:0] OBS_STEP = 32'h9E37_79B1;
  bit [31:0] obs_step_inverse = 32'h1;
  bit [31:0] obs_base = '0;
  longint    obs_count = 0;
  real       obs_edge_time [longint];

  function automatic bit [31:0] obs_word(longint n);
    return 32'(n) * OBS_STEP + obs_base;
  endfunction

  function automatic longint obs_index(bit [31:0] word);
    bit [31:0] index;
    index = (word - obs_base) * obs_step_inverse;
    return longint'(index);
  endfunction

  always @(negedge obs_clk) begin
    obs_count <= obs_count + 1;
    {obs_in_i, obs_in_q} <= obs_word(obs_count + 1);
  end

  always @(posedge obs_clk)
    obs_edge_time[obs_count] = $realtime;

  // RING MASTER
  class ring_packet;
    bit [7:0] sent [6];
    bit [7:0] received [6];
    bit       frame_out [6];
    int       length;
    int       count;
    bit       done;
    bit       disturbed;
    int       action;
    bit [3:0] previous_ctrl;
    longint   commit_cycle;
    real      commit_time;
    longint   header_ps;
    bit       flags_checked;
  endclass

  bit [7:0]   tx_data [$];
  bit         tx_frame [$];
  ring_packet tx_packet [$];
  int         tx_position [$];
  bit [7:0]   hist_data [8] = '{default: 8'h0};
  bit         hist_frame [8] = '{default: 1'b0};
  ring_packet hist_packet [8];
  int         hist_position [8] = '{default: 0};
  bit         hist_guard [8] = '{default: 1'b1};
  longint     ring_index = 0;
  int         ring_guard = 6;
  bit [3:0]   ctrl_value = 4'h0;
  int         cap_expect = 0;
  longint     cap_commit_obs = 0;
  real        last_commit_time = 0.0;
  real        ring_fall_time = 0.0;

  function automatic ring_packet ring_post(bit request, bit write, int hop, bit [7:0] address, bit [31:0] data, int length);
    ring_packet packet;
    packet = new();
    packet.sent[0] = {request, write, 6'(hop)};
    packet.sent[1] = address;
    packet.sent[2] = data[31:24];
    packet.sent[3] = data[23:16];
    packet.sent[4] = data[15:8];
    packet.sent[5] = data[7:0];
    packet.length = length;
    packet.commit_cycle = -1;
    packet.flags_checked = 1'b0;
    for (int n = 0; n < length; n++) begin
      tx_data.push_back(packet.sent[n]);
      tx_frame.push_back(n == 0);
      tx_packet.push_back(packet);
      tx_position.push_back(n);
    end
    return packet;
  endfunction

  // Bench bookkeeping at the edge that commits a write
  function automatic void on_commit(ring_packet packet);
    bit [31:0] data;
    data = {packet.sent[2], packet.sent[3], packet.sent[4], packet.sent[5]};
    packet.commit_cycle = core_cycle;
    packet.commit_time = $realtime;
    last_commit_time = $realtime;
    flag_commit(packet, data);
    if (reference == null)
      return;
    case (packet.action)
      ACTION_CTRL: begin
        packet.previous_ctrl = ctrl_value;
        for (int b = 0; b < 2; b++) begin
          if (ctrl_value[b] && !data[b]) begin
            band_off_cycle[b] = core_cycle;
            dac_off_cycle[b] = core_cycle;
          end
          if (data[b]) begin
            band_off_cycle[b] = -1;
            dac_off_cycle[b] = -1;
          end
        end
        if (ctrl_value[3] != data[3]) begin
          reference.begin_swap(data[3], core_cycle);
          bank_settled = 1'b0;
        end
        ctrl_value = data[3:0];
      end
      ACTION_RESET: begin
        if (data[0]) begin
          core_reset_pending = 1'b1;
          for (int b = 0; b < 2; b++)
            reference.mode[b] = CHECK_HOLD;
        end else begin
          for (int b = 0; b < 2; b++)
            if (data[b + 1])
              reference.mode[b] = CHECK_SKIP_WINDOW;
        end
      end
      ACTION_CAPTURE: begin
        if (!data[0])
          return;
        cap_commit_obs = obs_count;
      end
      default: ;
    endcase
  endfunction

  always @(negedge ring_clk) begin
    longint     n;
    int         slot;
    bit         disturbed;
    ring_packet packet;

    n = ring_index;
    if (!por_n && (ring_out_frame !== 1'b0 || ring_out_data !== 8'h00))
      bench_error($sformatf("ring output %02x frame %0d while por_n is low", ring_out_data, ring_out_frame));

    // output of the byte sent three cycles ago
    if (n >= 3) begin
      slot = int'((n - 3) % 8);
      disturbed = hist_guard[slot] || hist_guard[(n - 2) % 8] || hist_guard[(n - 1) % 8] || !por_n || ring_guard > 0;
      if (hist_packet[slot] != null) begin
        packet = hist_packet[slot];
        packet.received[hist_position[slot]] = ring_out_data;
        packet.frame_out[hist_position[slot]] = ring_out_frame;
        if (disturbed)
          packet.disturbed = 1'b1;
        packet.count++;
        if (packet.count == packet.length)
          packet.done = 1'b1;
      end else if (!disturbed && (ring_out_frame !== hist_frame[slot] || ring_out_data !== hist_data[slot])) begin
        bench_error($sformatf("ring: idle byte %02x frame %0d came out as %02x frame %0d",
                              hist_data[slot], hist_frame[slot], ring_out_data, ring_out_frame));
      end
    end

    if (!por_n)
      ring_guard = 6;
    else if (ring_guard > 0)
      ring_guard--;

    // next byte in
    slot = int'(n % 8);
    if (tx_data.size() > 0) begin
      hist_data[slot] = tx_data.pop_front();
      hist_frame[slot] = tx_frame.pop_front();
      hist_packet[slot] = tx_packet.pop_front();
      hist_position[slot] = tx_position.pop_front();
      if (hist_position[slot] == 0)
        hist_packet[slot].header_ps = now_ps();
      if (hist_position[slot] == hist_packet[slot].length - 1)
        on_commit(hist_packet[slot]);
    end else begin
      hist_data[slot] = 8'($urandom);
      hist_frame[slot] = 1'b0;
      hist_packet[slot] = null;
      hist_position[slot] = 0;
    end
    hist_guard[slot] = !por_n || ring_guard > 0;
    ring_in_data = hist_data[slot];
    ring_in_frame = hist_frame[slot];
    ring_index = n + 1;
    ring_fall_time = $realtime;
  end

  // UNDERRUN FLAGS
  // Every flag state that the ports leave possible is followed. The gate enable and
  // a clear act at the third band clock edge after their ring commit, and at the
  // fourth as well only where a band clock edge lies too near the commit to tell.
  // A STATUS read shows the flag of up to three ring cycles before its decision.
  // Ring commits count only where the served header says OK.
  localparam longint EDGE_GUARD_PS = 300;

  dpd_underrun_model flag_model [2];
  longint            band_edge_ps [2][$];                    // recent band clock rising edges
  longint            ctrl_change_ps [2][$];                  // band_on commits
  bit                ctrl_change_on [2][$];
  longint            clear_commit_ps [2] = '{default: -1};
  int                clear_early [2] = '{default: 0};
  int                clear_late [2] = '{default: 0};
  bit                clear_posted [2] = '{default: 1'b0};
  longint            flag_change_ps [2][$];                  // predicted values, from each time on
  bit [1:0]          flag_change_values [2][$];
  longint            flag_moved_ps [2] = '{default: 0};
  longint            reset_commit_ps = -1;
  int                fill_floor [2] = '{default: -1};        // words known to be in the FIFO
  int                floor_delay [2] = '{default: 0};
  bit                last_word [2] = '{default: 1'b0};
  longint            first_gap_ps [2] = '{default: -1};
  int                flag_reads = 0;
  int                flag_clears = 0;
  string             flag_context = "";

  always @(posedge daca_clk) begin
    band_edge_ps[0].push_back(now_ps());
    if (band_edge_ps[0].size() > 8)
      void'(band_edge_ps[0].pop_front());
  end

  always @(posedge dacb_clk) begin
    band_edge_ps[1].push_back(now_ps());
    if (band_edge_ps[1].size() > 8)
      void'(band_edge_ps[1].pop_front());
  end

  function automatic string values_name(bit [1:0] values);
    case (values)
      ONLY_0: return "0";
      ONLY_1: return "1";
      ANY_VALUE: return "0 or 1";
      default: return "nothing";
    endcase
  endfunction

  // Predicted values kept in time order, for the windows of later reads
  function automatic void note_flag(int b, longint time_ps);
    bit [1:0] values;
    int       place;

    values = flag_model[b].values();
    if (flag_model[b].moved && time_ps > flag_moved_ps[b])
      flag_moved_ps[b] = time_ps;
    place = flag_change_ps[b].size();
    while (place > 0 && flag_change_ps[b][place - 1] > time_ps)
      place--;
    if (place == 0 || flag_change_values[b][place - 1] != values) begin
      flag_change_ps[b].insert(place, time_ps);
      flag_change_values[b].insert(place, values);
    end
    while (flag_change_ps[b].size() > 1 && flag_change_ps[b][1] < time_ps - 100 * ring_ps) begin
      void'(flag_change_ps[b].pop_front());
      void'(flag_change_values[b].pop_front());
    end
  endfunction

  function automatic bit [1:0] flag_values_between(int b, longint from_ps, longint to_ps);
    bit [1:0] seen;
    bit [1:0] value;
    value = ONLY_0;
    seen = 2'b00;
    foreach (flag_change_ps[b][n])
      if (flag_change_ps[b][n] <= from_ps)
        value = flag_change_values[b][n];
      else if (flag_change_ps[b][n] <= to_ps)
        seen |= flag_change_values[b][n];
    return seen | value;
  endfunction

  // band_on values in force at some time from from_ps to to_ps
  function automatic bit [1:0] band_on_values(int b, longint from_ps, longint to_ps);
    bit [1:0] seen;
    bit       value;
    value = 1'b0;
    seen = 2'b00;
    foreach (ctrl_change_ps[b][n])
      if (ctrl_change_ps[b][n] <= from_ps)
        value = ctrl_change_on[b][n];
      else if (ctrl_change_ps[b][n] <= to_ps)
        seen[ctrl_change_on[b][n]] = 1'b1;
    seen[value] = 1'b1;
    return seen;
  endfunction

  // Gate enable at the edge just passed: band_on as the first synchroniser stage took
  // it three edges earlier
  function automatic bit [1:0] gate_values(int b);
    int last;
    last = band_edge_ps[b].size() - 1;
    if (last < 3)
      return band_on_values(b, now_ps(), now_ps());
    return band_on_values(b, band_edge_ps[b][last - 3] - EDGE_GUARD_PS, band_edge_ps[b][last - 3] + EDGE_GUARD_PS);
  endfunction

  // Whether the edge follows the commit of the clear that crosses
  function automatic bit [1:0] commit_side(int b, longint edge_ps);
    if (clear_commit_ps[b] < 0 || edge_ps > clear_commit_ps[b] + EDGE_GUARD_PS)
      return ONLY_1;
    return edge_ps < clear_commit_ps[b] - EDGE_GUARD_PS ? ONLY_0 : ANY_VALUE;
  endfunction

  function automatic bit [1:0] clear_values(int b, longint edge_ps);
    if (clear_commit_ps[b] < 0)
      return ONLY_0;
    if (edge_ps > clear_commit_ps[b] - EDGE_GUARD_PS)
      clear_early[b]++;
    if (edge_ps > clear_commit_ps[b] + EDGE_GUARD_PS)
      clear_late[b]++;
    if (clear_late[b] >= 3) begin
      clear_commit_ps[b] = -1;
      clear_posted[b] = 1'b0;
      return ONLY_1;
    end
    return clear_early[b] >= 3 ? ANY_VALUE : ONLY_0;
  endfunction

  function automatic void flag_edge(int b, bit word);
    longint   edge_ps;
    bit [1:0] empty;
    bit [1:0] after;

    edge_ps = band_edge_ps[b].size() > 0 ? band_edge_ps[b][$] : now_ps();
    after = commit_side(b, edge_ps);
    empty = ANY_VALUE;
    if (fill_floor[b] >= 0) begin
      if (floor_delay[b] > 0)
        floor_delay[b]--;
      else if (fill_floor[b] > 0)
        empty = ONLY_0;
      if (word && fill_floor[b] > 0)
        fill_floor[b]--;
    end
    if (!flag_model[b].clock(word, gate_values(b), empty, clear_values(b, edge_ps), after))
      bench_error($sformatf("band %s: no DAC word at a band clock edge with the gate open, no quiesce and words in the FIFO",
                            b ? "B" : "A"));
    if (!word && last_word[b] && first_gap_ps[b] < 0)
      first_gap_ps[b] = edge_ps;
    last_word[b] = word;
    note_flag(b, edge_ps);
  endfunction

  function automatic void flag_power_on();
    longint now;
    now = now_ps();
    reset_commit_ps = -1;
    for (int b = 0; b < 2; b++) begin
      flag_model[b].reset();
      clear_commit_ps[b] = -1;
      clear_posted[b] = 1'b0;
      fill_floor[b] = -1;
      while (ctrl_change_ps[b].size() > 1 && ctrl_change_ps[b][$] > now) begin
        void'(ctrl_change_ps[b].pop_back());
        void'(ctrl_change_on[b].pop_back());
      end
      if (ctrl_change_on[b][$]) begin
        ctrl_change_ps[b].push_back(now);
        ctrl_change_on[b].push_back(1'b0);
      end
      note_flag(b, now);
    end
  endfunction

  function automatic void flag_commit(ring_packet packet, bit [31:0] data);
    longint commit_ps;
    bit     served;

    served = packet.length == 6 && packet.sent[0] == 8'hC0 && packet.frame_out[0] === 1'b1
             && packet.received[0][5:4] == 2'b00 && !packet.disturbed;
    if (packet.sent[1] == REG_UNDERRUN && !served)
      for (int b = 0; b < 2; b++)
        if (data[b] && clear_commit_ps[b] < 0)
          clear_posted[b] = 1'b0;
    if (!served)
      return;
    commit_ps = now_ps() + (ring_ps - ring_ps / 2) + ring_ps;
    case (packet.sent[1])
      REG_CTRL: begin
        for (int b = 0; b < 2; b++) begin
          if (ctrl_change_on[b][$] != data[b]) begin
            ctrl_change_ps[b].push_back(commit_ps);
            ctrl_change_on[b].push_back(data[b]);
          end
          while (ctrl_change_ps[b].size() > 1 && ctrl_change_ps[b][1] < commit_ps - 400 * ring_ps) begin
            void'(ctrl_change_ps[b].pop_front());
            void'(ctrl_change_on[b].pop_front());
          end
        end
      end
      REG_UNDERRUN: begin
        for (int b = 0; b < 2; b++)
          if (data[b]) begin
            if (!flag_model[b].post_clear() || clear_commit_ps[b] >= 0)
              bench_error($sformatf("bench: a clear of band %s committed while the one before still crosses", b ? "B" : "A"));
            clear_commit_ps[b] = commit_ps;
            clear_early[b] = 0;
            clear_late[b] = 0;
            clear_posted[b] = 1'b1;
            flag_clears++;
          end
      end
      REG_RESET: begin
        if (data[3:0] != 4'h0) begin
          reset_commit_ps = commit_ps;
          for (int b = 0; b < 2; b++)
            if (data[0] || data[b + 1])
              flag_model[b].open_window(data[b + 1]);
        end
      end
      default: ;
    endcase
  endfunction

  // The sequence has ended, seen as bit 15 or RESET at 0 after its commit
  function automatic void end_flag_windows();
    reset_commit_ps = -1;
    for (int b = 0; b < 2; b++)
      if (flag_model[b].hold_window) begin
        if (flag_model[b].reset_window) begin
          clear_commit_ps[b] = -1;
          clear_posted[b] = 1'b0;
        end
        if (!flag_model[b].close_windows())
          bench_error($sformatf("band %s: the DAC read side never stopped during a reset sequence that quiesces or resets its FIFO",
                                b ? "B" : "A"));
        note_flag(b, now_ps());
      end
  endfunction

  function automatic longint decided_ps(ring_packet packet);
    return packet.header_ps + (ring_ps - ring_ps / 2) + 2 * ring_ps;
  endfunction

  function automatic bit [1:0] read_window(ring_packet packet, int b);
    return flag_values_between(b, decided_ps(packet) - 3 * ring_ps - EDGE_GUARD_PS, decided_ps(packet) + EDGE_GUARD_PS);
  endfunction

  // STATUS bits 20 and 21 against the flag values of the read's window. Where the
  // window holds no change, the value read settles the states that the ports left open.
  function automatic void flag_read(ring_packet packet, bit [31:0] data);
    longint   decided;
    bit [1:0] allowed;
    bit       value;

    decided = decided_ps(packet);
    if (packet.sent[1] == REG_STATUS && packet.length >= 4) begin
      flag_reads++;
      for (int b = 0; b < 2; b++) begin
        allowed = read_window(packet, b);
        value = data[20 + b];
        if (!allowed[value])
          bench_error($sformatf("band %s: STATUS bit %0d reads %0d, the flag's rules give %s%s (read decided at %0.3f ns)",
                                b ? "B" : "A", 20 + b, value, values_name(allowed),
                                flag_context == "" ? "" : {", ", flag_context}, ns(decided)));
        if (allowed == ANY_VALUE && flag_moved_ps[b] < decided - 3 * ring_ps - EDGE_GUARD_PS && !flag_model[b].hold_window) begin
          void'(flag_model[b].adopt(value));
          note_flag(b, now_ps());
        end
      end
    end
    if (reset_commit_ps >= 0 && decided > reset_commit_ps + 2 * ring_ps)
      if ((packet.sent[1] == REG_STATUS && packet.length >= 5 && !data[15])
          || (packet.sent[1] == REG_RESET && packet.length == 6 && data[3:0] == 4'h0))
        end_flag_windows();
  endfunction

  // counts for the run summary
  int     aimed_runs = 0;
  int     release_checks = 0;
  int     frame_checks = 0;
  int     drawn_resets = 0;
  int     resumed_bands = 0;
  int     por_runs = 0;
  int     bank_cases = 0;

  // BANK STATUS AFTER A CORE RESET
  // Once a STATUS read shows no swap pending after the last change of CTRL.bank_sel,
  // bit 3 equals bank_sel, and bits 3 and 4 hold until bank_sel is written again.
  bit     bank_watch = 1'b0;
  bit     bank_settled = 1'b0;
  int     bank_reads = 0;

  function automatic void bank_read(ring_packet packet, bit [31:0] data);
    if (!bank_watch || packet.sent[1] != REG_STATUS || packet.length != 6)
      return;
    bank_reads++;
    if (!bank_settled && !data[4]) begin
      bank_settled = 1'b1;
      if (data[3] != ctrl_value[3])
        bench_error($sformatf("STATUS %08x shows no swap pending with bank %0d acknowledged, CTRL.bank_sel is %0d",
                              data, data[3], ctrl_value[3]));
    end else if (bank_settled && data[4:3] != {1'b0, ctrl_value[3]}) begin
      bench_error($sformatf("STATUS %08x: bits 4:3 moved to %02b after the lanes were shown settled on bank %0d, with no bank_sel written since",
                            data, data[4:3], ctrl_value[3]));
    end
  endfunction

  // IN_READY GAPS AROUND A FIFO RESET
  // A quiesced band keeps in_ready low from the drain through the assertion and the
  // settling time, at least 31 core cycles, while a band that is on never waits 24
  // cycles otherwise. Blocks completed before the last such gap are lost with the
  // FIFO. The stream is resumed once the first word after the gap arrives, so every
  // word is judged against the samples accepted by its own time.
  bit     gap_watch [2] = '{default: 1'b0};
  int     gap_run [2] = '{default: 0};
  longint gap_accepted [2] = '{default: -1};
  longint gap_end [2] = '{default: -1};

  always @(negedge core_clk)
    for (int b = 0; b < 2; b++) begin
      if (!gap_watch[b] || in_ready[b]) begin
        gap_run[b] = 0;
      end else begin
        gap_run[b]++;
        if (gap_run[b] >= 24) begin
          gap_accepted[b] = reference.accepted[b];
          gap_end[b] = core_cycle + 1;
        end
      end
      if (gap_watch[b] && gap_end[b] >= 0 && gap_run[b] == 0)
        if (reference.seen_cycle[b].size() > 0 && reference.seen_cycle[b][$] >= gap_end[b]) begin
          gap_watch[b] = 1'b0;
          reference.resume_at(b, gap_accepted[b], gap_end[b], core_cycle);
          resumed_bands++;
        end
    end

  // A core reset is placed once the first word of the new stream waits, so that
  // no word is judged against samples accepted after it. For a set without a
  // quiesce the release is checked first, from the same log.
  bit     place_on_word = 1'b0;
  longint release_edge_ps = -1;
  longint release_cycle = -1;

  // The core reset of a set without a quiesce asserts at C + 3 and its request
  // falls at C + 7, so the core leaves reset at the second core_clk edge after
  // that. Returns the cycle after the release. Unless C + 7 lies too near a
  // core_clk edge to tell, in_ready must stay 0 from the assertion through the
  // fourth edge after the release.
  function automatic longint check_core_release(longint edge_ps, output bit timed);
    longint assert_ps;
    longint release_ps;
    longint offset;
    longint first;
    longint free_cycle;
    int     checked;

    assert_ps = edge_ps + 3 * ring_ps;
    release_ps = edge_ps + 7 * ring_ps;
    free_cycle = core_cycle_at(release_ps) + 2;
    offset = (release_ps - core_t0_ps) % core_ps;
    timed = offset >= 300 && offset <= core_ps - 300;
    if (!timed)
      return free_cycle;
    first = core_cycle_at(assert_ps) + 1;
    checked = 0;
    for (int n = 0; n < log_cycle.size(); n++)
      if (log_cycle[n] >= first && log_cycle[n] <= free_cycle + 3) begin
        checked++;
        for (int b = 0; b < 2; b++)
          if (log_ready[b][n])
            bench_error($sformatf("band %s: in_ready high %0d core cycles after the core reset's release, before the fourth edge",
                                  b ? "B" : "A", log_cycle[n] - free_cycle));
      end
    if (checked < 20)
      bench_error($sformatf("bench: only %0d logged cycles around a core reset", checked));
    return free_cycle;
  endfunction

  // When the ring timing gives the release, the new stream starts there. A band
  // switched off inside the sequence can accept a few samples after the release,
  // which the last long in_ready gap would leave out.
  function automatic void place_pending_core();
    bit     timed;
    int     split;
    longint free_cycle;

    place_on_word = 1'b0;
    if (release_edge_ps < 0) begin
      place_core_reset(ctrl_value[3]);
      return;
    end
    free_cycle = check_core_release(release_edge_ps, timed);
    release_edge_ps = -1;
    release_cycle = timed ? free_cycle : -1;
    if (timed)
      release_checks++;

    split = log_cycle.size();
    for (int n = log_cycle.size() - 1; n >= 0; n--)
      if (log_cycle[n] >= free_cycle)
        split = n;
    for (int b = 0; b < 2; b++)
      reference.match(b, core_cycle);
    reference.reset_core(1'b0);
    if (ctrl_value[3])
      reference.begin_swap(1'b1, split < log_cycle.size() ? log_cycle[split] - 4 : core_cycle);
    for (int b = 0; b < 2; b++)
      reference.mode[b] = CHECK_STRICT;
    reset_trackers();
    core_reset_pending = 1'b0;
    replay_log(split);
    process_frames(core_cycle);
  endfunction

  always @(negedge core_clk)
    if (place_on_word && core_reset_pending)
      if (reference.pending_words(0) > 0 || reference.pending_words(1) > 0)
        place_pending_core();

  // Served headers with their bodies, which pass the node unchanged
  function automatic void ring_filler(int count);
    ring_packet filler;
    while (count > 0) begin
      filler = ring_post(1'b0, 1'b0, 0, 8'h00, $urandom, count > 6 ? 6 : count);
      count -= 6;
    end
  endfunction

  // SEQUENCES
  // Kept in a class so that Verilator calls them instead of copying them into every caller.
  class sequences;

    task ring_wait(ring_packet packet);
      while (!packet.done)
        @(negedge ring_clk);
    endtask

    // Status of a served request, or ST_LOST when the header never came out
    function int ring_result(ring_packet packet, output bit [31:0] data);
      bit [7:0] header;
      bit       write;

      data = {packet.received[2], packet.received[3], packet.received[4], packet.received[5]};
      header = packet.received[0];
      write = packet.sent[0][6];
      if (packet.frame_out[0] !== 1'b1)
        return ST_LOST;
      if (packet.disturbed)
        return int'(header[5:4]);
      if (header[7] !== 1'b0 || header[6] !== write || header[3:0] !== 4'h0)
        bench_error($sformatf("ring: response header %02x to request %02x", header, packet.sent[0]));
      for (int k = 1; k < packet.length; k++) begin
        if (packet.frame_out[k] !== 1'b0)
          bench_error("ring: frame bit set on a packet body byte");
        if ((k == 1 || write) && packet.received[k] !== packet.sent[k])
          bench_error($sformatf("ring: byte %0d changed from %02x to %02x", k, packet.sent[k], packet.received[k]));
      end
      if (!write && header[5:4] != 2'b00 && packet.length == 6 && data != 32'h0)
        bench_error($sformatf("ring: read answered %0d carries data %08x, not zeros", header[5:4], data));
      if (!write && header[5:4] == 2'b00 && packet.sent[0] == 8'h80 && !packet.flags_checked) begin
        packet.flags_checked = 1'b1;
        flag_read(packet, data);
        bank_read(packet, data);
      end
      return int'(header[5:4]);
    endfunction

    task reg_access(input bit write, input bit [7:0] address, input bit [31:0] data, input int action,
                    output int status, output bit [31:0] value);
      ring_packet packet;
      packet = ring_post(1'b1, write, 0, address, data, 6);
      packet.action = action;
      ring_wait(packet);
      status = ring_result(packet, value);
      if (status != ST_OK && action == ACTION_CTRL && packet.commit_cycle >= 0 && reference != null) begin
        ctrl_value = packet.previous_ctrl;
        for (int b = 0; b < 2; b++)
          if (!ctrl_value[b]) begin
            band_off_cycle[b] = packet.commit_cycle;
            dac_off_cycle[b] = packet.commit_cycle;
          end
        if (reference.swap_pending)
          reference.cancel_swap();
      end
      if (status != ST_OK && action == ACTION_RESET && core_reset_pending) begin
        core_reset_pending = 1'b0;
        replay_log(0);
        for (int b = 0; b < 2; b++)
          reference.mode[b] = CHECK_STRICT;
      end
    endtask

    function string status_name(int status);
      case (status)
        ST_LOST: return "LOST";
        ST_OK: return "OK";
        ST_BUSY: return "BUSY";
        ST_REFUSED: return "REFUSED";
        default: return "NO_REGISTER";
      endcase
    endfunction

    // Write that must succeed, retried while BUSY
    task reg_write(bit [7:0] address, bit [31:0] data, int action = ACTION_NONE);
      int        status;
      bit [31:0] value;
      for (int attempt = 0; attempt < 400; attempt++) begin
        reg_access(1'b1, address, data, action, status, value);
        if (status == ST_OK)
          return;
        if (status != ST_BUSY) begin
          bench_error($sformatf("ring: write of %08x to %02x answered %s", data, address, status_name(status)));
          return;
        end
        repeat (2) @(negedge ring_clk);
      end
      bench_error($sformatf("ring: write to %02x stays BUSY", address));
    endtask

    task reg_read(bit [7:0] address, output bit [31:0] value);
      int status;
      for (int attempt = 0; attempt < 400; attempt++) begin
        reg_access(1'b0, address, 32'h0, ACTION_NONE, status, value);
        if (status == ST_OK)
          return;
        if (status != ST_BUSY) begin
          bench_error($sformatf("ring: read of %02x answered %s", address, status_name(status)));
          return;
        end
        repeat (2) @(negedge ring_clk);
      end
      bench_error($sformatf("ring: read of %02x stays BUSY", address));
    endtask

    task write_ctrl(bit [3:0] value);
      reg_write(REG_CTRL, {28'd0, value}, ACTION_CTRL);
    endtask

    task read_status(output bit [31:0] value);
      reg_read(REG_STATUS, value);
    endtask

    function int cap_state(bit [31:0] status);
      return int'(status[13:12]);
    endfunction

    // Wait until (STATUS & mask) == value
    task await_status(bit [31:0] mask, bit [31:0] value, real limit_ns, string what, output bit [31:0] status);
      real start;
      start = $realtime;
      forever begin
        read_status(status);
        if ((status & mask) == value)
          return;
        if ($realtime - start > limit_ns) begin
          bench_error($sformatf("%s: STATUS %08x after %0.0f ns", what, status, limit_ns));
          return;
        end
      end
    endtask

    // SETUP TASKS
    task wait_core(int cycles);
      repeat (cycles) @(posedge core_clk);
    endtask

    task wait_ring(int cycles);
      repeat (cycles) @(negedge ring_clk);
    endtask

    // Bins reachable from inputs of peak amplitude: each subband component is at most
    // 4 * 346 * peak / 2048 (346 is the sum of the tap magnitudes), and the bin is |v|^2 >> 22.
    function int bins_for(int peak);
      longint component;
      longint power;
      component = (1384 * longint'(peak) + 2047) / 2048 + 1;
      power = 2 * component * component;
      return ((power >> 22) >= 31) ? 32 : int'(power >> 22) + 1;
    endfunction

    function bit [31:0] random_coefficient(int lane, int term_bit);
      int i_part;
      int q_part;
      if (lane == 0 && term_bit == 0) begin
        i_part = 16384 + $urandom_range(8191, 0) - 4096;
        q_part = $urandom_range(8191, 0) - 4096;
      end else begin
        i_part = $urandom_range(16383, 0) - 8192;
        q_part = $urandom_range(16383, 0) - 8192;
      end
      return {16'(i_part), 16'(q_part)};
    endfunction

    // One coefficient word into the shadow bank
    task write_coefficient(int lane, int address, bit [31:0] value);
      int        status;
      bit [31:0] reply;
      reg_write(REG_COEF_ADDR, {21'd0, 2'(lane), 9'(address)});
      reg_write(REG_COEF_DATA, value);
      for (int attempt = 0; attempt < 200; attempt++) begin
        reg_access(1'b1, REG_COEF_CMD, 32'h1, ACTION_NONE, status, reply);
        if (status == ST_OK) begin
          reference.coef.write(lane, !ctrl_value[3], address, value);
          return;
        end
        if (status != ST_BUSY) begin
          bench_error($sformatf("ring: coefficient write answered %s", status_name(status)));
          return;
        end
      end
      bench_error("ring: coefficient write stays BUSY");
    endtask

    task read_coefficient(int lane, int address, output bit [31:0] value);
      bit [31:0] status;
      reg_write(REG_COEF_ADDR, {21'd0, 2'(lane), 9'(address)});
      reg_write(REG_COEF_CMD, 32'h2);
      await_status(32'h0000_4000, 32'h0, 4000.0, "coefficient read", status);
      reg_read(REG_COEF_DATA, value);
    endtask

    // Words near full scale on term 0 and small ones elsewhere, so that
    // full-scale steps drive the lane sum into saturation in both directions
    function bit [31:0] strong_coefficient(int lane, int term_bit);
      int i_part;
      int q_part;
      if (lane == 0 && term_bit == 0) begin
        i_part = 28672 + $urandom_range(4095, 0);
        if ($urandom_range(1, 0))
          i_part = -i_part;
        q_part = $urandom_range(4095, 0) - 2048;
      end else begin
        i_part = $urandom_range(8191, 0) - 4096;
        q_part = $urandom_range(8191, 0) - 4096;
      end
      return {16'(i_part), 16'(q_part)};
    endfunction

    // Identity (term 0 = 1.0), random or strong words for every address the stimulus can reach
    task load_shadow(int kind, int bin_count);
      bit [31:0] value;
      for (int lane = 0; lane < lanes; lane++)
        for (int b = 0; b < 2; b++)
          for (int k = 0; k < 4; k++)
            for (int term_bit = 0; term_bit < 2; term_bit++)
              for (int bin = 0; bin < bin_count; bin++) begin
                case (kind)
                  COEF_IDENTITY: value = (lane == 0 && term_bit == 0) ? 32'h4000_0000 : 32'h0;
                  COEF_STRONG: value = strong_coefficient(lane, term_bit);
                  default: value = random_coefficient(lane, term_bit);
                endcase
                write_coefficient(lane, coef_address(b, k, term_bit, bin), value);
              end
    endtask

    task swap_banks();
      bit [31:0] status;
      bit        target;
      target = !ctrl_value[3];
      write_ctrl({target, ctrl_value[2:0]});
      await_status(32'h8, {28'd0, target, 3'd0}, 20000.0, "bank swap", status);
      reference.ack_swap(core_cycle);
      if (status[4])
        bench_error("STATUS shows a swap pending after the acknowledgement");
    endtask

    task set_bands(bit band_a, bit band_b);
      write_ctrl({ctrl_value[3:2], band_b, band_a});
    endtask

    task power_on_reset(real length_ns);
      por_low_ns = length_ns;
      por_requests++;
      wait (por_pulses == por_requests);
      if (reference != null) begin
        for (int b = 0; b < 2; b++) begin
          reference.match(b, core_cycle);
          reference.seen_word[b].delete();
          reference.seen_cycle[b].delete();
        end
        reference.reset_core(1'b0);
        for (int b = 0; b < 2; b++)
          reference.mode[b] = CHECK_STRICT;
      end
      reset_trackers();
      core_reset_pending = 1'b0;
      log_cycle.delete();
      for (int b = 0; b < 2; b++) begin
        log_ready[b].delete();
        log_transfer[b].delete();
        log_sample[b].delete();
        band_off_cycle[b] = core_cycle;
        dac_off_cycle[b] = core_cycle - 100;
        run_length[b] = 0;
      end
      ctrl_value = 4'h0;
      cap_expect = CAP_IDLE;
      wait (por_n);
    endtask

    // Read ID after por_n; the first packets may be lost while the ring leaves reset
    task read_id();
      int        status;
      bit [31:0] value;
      for (int attempt = 0; attempt < 20; attempt++) begin
        reg_access(1'b0, REG_ID, 32'h0, ACTION_NONE, status, value);
        if (status == ST_OK) begin
          if (value[31:8] != 24'h484400 || value[7:0] < 2 || value[7:0] > 4)
            bench_error($sformatf("ID reads %08x", value));
          lanes = (value[7:0] >= 2 && value[7:0] <= 4) ? int'(value[7:0]) : 3;
          return;
        end
      end
      bench_error("ID never answered");
      lanes = 3;
    endtask

    task start_up(int peak, bit band_limited);
      for (int b = 0; b < 2; b++) begin
        source[b] = new(peak, band_limited);
        current[b] = source[b].next();
        valid_mode[b] = VALID_OFF;
        band_off_cycle[b] = -1;
        dac_off_cycle[b] = -1;
      end
      power_on_reset(200.0);
      wait_ring(2);
      read_id();
      reference = new(lanes);
      reset_trackers();
    endtask

    // Stop the sources, let the FIFOs run dry and require every produced word delivered
    task drain(int cycles = 600);
      for (int b = 0; b < 2; b++)
        valid_mode[b] = VALID_OFF;
      wait_core(cycles);
      for (int b = 0; b < 2; b++) begin
        reference.match(b, core_cycle + 100000);
        if (ctrl_value[b] && reference.candidate[0].model.stream[b].size() != 0)
          bench_error($sformatf("band %s: %0d words produced by the model never reached the DAC",
                                b ? "B" : "A", reference.candidate[0].model.stream[b].size()));
      end
    endtask

    // UNDERRUN FLAG CHECKS
    // The flags that the ports make certain at this point, then a STATUS read once
    // no change of the prediction lies inside the read's window
    task expect_flags(bit [1:0] expected, string what);
      bit [31:0] status;
      bit [1:0]  values;

      for (int b = 0; b < 2; b++) begin
        values = flag_model[b].values();
        if (values != (expected[b] ? ONLY_1 : ONLY_0))
          bench_error($sformatf("band %s: %s, the DAC port leaves the underrun flag at %s, %0d expected",
                                b ? "B" : "A", what, values_name(values), expected[b]));
      end
      while (now_ps() - flag_moved_ps[0] < 4 * ring_ps || now_ps() - flag_moved_ps[1] < 4 * ring_ps)
        @(negedge ring_clk);
      flag_context = what;
      read_status(status);
      flag_context = "";
    endtask

    // Clear the flags that the ports show set, without waiting, so that later
    // STATUS reads see each new underrun
    function void clear_set_flags();
      bit [1:0]   bits;
      bit [1:0]   values;
      ring_packet packet;

      bits = 2'b00;
      for (int b = 0; b < 2; b++) begin
        values = flag_model[b].values();
        if (values[1] && !clear_posted[b] && !flag_model[b].hold_window)
          bits[b] = 1'b1;
      end
      if (bits == 2'b00)
        return;
      packet = ring_post(1'b1, 1'b1, 0, REG_UNDERRUN, {30'd0, bits}, 6);
      for (int b = 0; b < 2; b++)
        if (bits[b])
          clear_posted[b] = 1'b1;
    endfunction

    task check_and_clear_flags();
      bit [31:0] status;
      read_status(status);
      clear_set_flags();
    endtask

    // STATUS against the prediction, then a clear of both flags
    task check_flags_at_end();
      bit [31:0] status;

      while (clear_posted[0] || clear_posted[1])
        @(negedge ring_clk);
      flag_context = "at the end of the run";
      read_status(status);
      flag_context = "";
      $display("underrun flags: band A %0d set, %0d left open by the ports; band B %0d set, %0d left open; %0d STATUS reads checked, %0d clears",
               flag_model[0].sets, flag_model[0].open_sets, flag_model[1].sets, flag_model[1].open_sets, flag_reads, flag_clears);
      reg_write(REG_UNDERRUN, 32'h3);
      wait_ring(8);
      expect_flags(2'b00, "after a clear of both flags at the end of the run");
    endtask

    function void check_model_coverage();
      if (reference.unknown_reads() > 0)
        bench_error($sformatf("bench: the stimulus reached %0d coefficient words that were never written", reference.unknown_reads()));
    endfunction

    // CAPTURE READBACK
    // Check count words from address first against the observation source and
    // return the sample index of word 0.
    task check_capture(int first, int count, longint low, longint high, real done_time, output longint origin);
      ring_packet packet [$];
      bit [31:0]  value;
      int         status;
      longint     index;
      int         bad;

      reg_write(REG_CAP_ADDR, 32'(first));
      for (int n = 0; n < count; n++)
        packet.push_back(ring_post(1'b1, 1'b0, 0, REG_CAP_DATA, 32'h0, 6));
      origin = -1;
      bad = 0;
      for (int n = 0; n < count; n++) begin
        ring_wait(packet[n]);
        status = ring_result(packet[n], value);
        if (status != ST_OK) begin
          bench_error($sformatf("capture: read of word %0d answered %s", (first + n) % 1024, status_name(status)));
          continue;
        end
        index = obs_index(value) - (first + n) % 1024;
        if (origin < 0)
          origin = index;
        if (index != origin) begin
          bad++;
          if (bad <= 4)
            bench_error($sformatf("capture: word %0d is %08x, sample %0d of the source, not %0d",
                                  (first + n) % 1024, value, obs_index(value), origin + (first + n) % 1024));
        end
      end
      if (origin < low || origin > high)
        bench_error($sformatf("capture: word 0 is source sample %0d, expected %0d to %0d", origin, low, high));
      if (obs_edge_time.exists(origin + 1023) && done_time <= obs_edge_time[origin + 1023])
        bench_error($sformatf("capture: done seen at %0.1f ns, before its last word was sampled at %0.1f ns",
                              done_time, obs_edge_time[origin + 1023]));
    endtask

    task start_capture(output int status);
      bit [31:0] value;
      reg_access(1'b1, REG_CAP_CTRL, 32'h1, ACTION_CAPTURE, status, value);
      if (status == ST_OK)
        cap_expect = CAP_BUSY;
    endtask

    // Poll until the capture leaves BUSY; returns the time DONE was first seen
    task await_capture(real limit_ns, output int state, output real seen);
      bit [31:0] status;
      real       start;
      start = $realtime;
      forever begin
        read_status(status);
        state = cap_state(status);
        seen = $realtime;
        if (state != CAP_BUSY)
          return;
        if ($realtime - start > limit_ns) begin
          bench_error($sformatf("capture still busy after %0.0f ns", limit_ns));
          return;
        end
      end
    endtask

    // TEST: WORKLOAD
    task test_workload();
      int     peak;
      longint from_cycle;
      longint count [2];
      longint words [2];
      real    from_ns;
      real    cycles_per_sample;
      real    slowest;

      // full scale, so every bin, bin saturation and the larger basis products are exercised
      peak = 32767;
      start_up(peak, 1'b0);
      load_shadow(COEF_RANDOM, bins_for(peak));
      swap_banks();
      for (int b = 0; b < 2; b++)
        valid_mode[b] = VALID_ALWAYS;
      set_bands(1'b1, 1'b1);
      wait_core(600);

      from_cycle = core_cycle;
      from_ns = $realtime;
      for (int b = 0; b < 2; b++) begin
        count[b] = transfers[b];
        words[b] = dac_words[b];
      end
      wait_core(2000);
      slowest = 0.0;
      for (int b = 0; b < 2; b++) begin
        count[b] = transfers[b] - count[b];
        words[b] = dac_words[b] - words[b];
        cycles_per_sample = real'(core_cycle - from_cycle) / real'(count[b] > 0 ? count[b] : 1);
        if (cycles_per_sample > slowest)
          slowest = cycles_per_sample;
        if (words[b] < (core_cycle - from_cycle) / 4 - 1)
          bench_error($sformatf("band %s: %0d DAC words in %0d core cycles, the DAC underran", b ? "B" : "A", words[b], core_cycle - from_cycle));
      end
      $display("FIGURE cycles_per_sample %0.3f", slowest);
      $display("FIGURE workload_from_ns %0.0f", from_ns);
      $display("FIGURE workload_to_ns %0.0f", $realtime);
      if (slowest > 4.01)
        bench_error($sformatf("sustained rate is %0.3f core cycles per sample, above 4", slowest));
      expect_flags(2'b00, "at the sustained rate");
      drain();
      check_model_coverage();
    endtask

    // TEST: SATURATION
    // Full-scale steps through strong coefficients clip the lane sums. The synthesis
    // bank output stays inside the 16-bit range next to a step, so a wrong clip value
    // reaches the DAC words there.
    task test_saturation();
      longint clipped [2];

      start_up(32767, 1'b0);
      for (int b = 0; b < 2; b++)
        source[b].stepped = 1'b1;
      load_shadow(COEF_STRONG, bins_for(32767));
      swap_banks();
      for (int b = 0; b < 2; b++)
        valid_mode[b] = VALID_ALWAYS;
      set_bands(1'b1, 1'b1);
      wait_core(2400);
      expect_flags(2'b00, "at the sustained rate");
      drain();
      check_model_coverage();
      clipped = reference.candidate[0].model.saturated;
      $display("lane sums clipped: %0d low, %0d high", clipped[0], clipped[1]);
      if (clipped[0] < 20 || clipped[1] < 20)
        bench_error($sformatf("bench: only %0d low and %0d high clipped lane sums", clipped[0], clipped[1]));
    endtask

    // TEST: IDLE
    task test_idle();
      bit [31:0] status;
      real       from_ns;

      start_up(2047, 1'b0);
      load_shadow(COEF_RANDOM, bins_for(2047));
      swap_banks();
      for (int b = 0; b < 2; b++)
        valid_mode[b] = VALID_ALWAYS;
      set_bands(1'b1, 1'b1);
      wait_core(500);
      read_status(status);
      if (status[1:0] != 2'b11 || status[17:16] != 2'b11)
        bench_error($sformatf("STATUS %08x with both bands streaming", status));

      // both bands off with the sources still offering samples
      set_bands(1'b0, 1'b0);
      await_status(32'h000F_00E7, 32'h0, 4000.0, "idle gates", status);
      wait_core(60);
      from_ns = $realtime;
      $display("FIGURE idle_from_ns %0.0f", from_ns);
      for (int n = 0; n < 20; n++) begin
        read_status(status);
        if (status[19:16] != 4'h0 || status[2:0] != 3'b000)
          bench_error($sformatf("idle: STATUS %08x shows a core gate or a band clock running", status));
      end
      $display("FIGURE idle_to_ns %0.0f", $realtime);

      // a coefficient write opens only its own gate, and only while it runs
      write_coefficient(0, coef_address(0, 0, 1, 0), random_coefficient(0, 1));
      await_status(32'h000F_4000, 32'h0, 4000.0, "coefficient write gate", status);

      // both bands back on
      set_bands(1'b1, 1'b1);
      await_status(32'h0003_0003, 32'h0003_0003, 4000.0, "band restart", status);
      wait_core(400);
      drain();
      check_model_coverage();
    endtask

    // TEST: IDENTITY
    task test_identity();
      int  peak;
      real signal_power [2];
      real error_power [2];
      real gain;
      real snr;
      real worst;
      cplx_t expected;
      cplx_t got;

      peak = 2047;
      start_up(peak, 1'b1);
      load_shadow(COEF_IDENTITY, bins_for(peak));
      swap_banks();
      keep_input = 1'b1;
      reference.keep_delivered = 1'b1;
      for (int b = 0; b < 2; b++)
        valid_mode[b] = VALID_ALWAYS;
      set_bands(1'b1, 1'b1);
      while (transfers[0] < 1200 || transfers[1] < 1200)
        wait_core(100);
      expect_flags(2'b00, "at the sustained rate");
      drain();

      gain = 69030.0 / 65536.0;
      worst = 1000.0;
      for (int b = 0; b < 2; b++) begin
        signal_power[b] = 0.0;
        error_power[b] = 0.0;
        for (int k = 100; k < reference.delivered[b].size() - 40; k++) begin
          expected = input_log[b][k - 12];
          got = unpack(reference.delivered[b][k]);
          signal_power[b] += gain * gain * real'(expected.i * expected.i + expected.q * expected.q);
          error_power[b] += (real'(got.i) - gain * real'(expected.i)) ** 2 + (real'(got.q) - gain * real'(expected.q)) ** 2;
        end
        if (reference.delivered[b].size() < 1000 || error_power[b] <= 0.0) begin
          bench_error($sformatf("band %s: only %0d words delivered for the reconstruction figure", b ? "B" : "A", reference.delivered[b].size()));
          snr = 0.0;
        end else begin
          snr = 10.0 * $log10(signal_power[b] / error_power[b]);
        end
        $display("band %s: reconstruction SNR %0.2f dB over %0d samples", b ? "B" : "A", snr, reference.delivered[b].size() - 140);
        if (snr < worst)
          worst = snr;
      end
      $display("FIGURE identity_snr_db %0.2f", worst);
      if (worst < 40.0)
        bench_error($sformatf("reconstruction SNR %0.2f dB is below 40.0 dB", worst));
      check_model_coverage();
    endtask

    // TEST: BACKPRESSURE
    task test_backpressure();
      longint outstanding;
      bit     stalled;

      start_up(2047, 1'b0);
      load_shadow(COEF_RANDOM, bins_for(2047));
      swap_banks();
      set_bands(1'b1, 1'b1);
      for (int b = 0; b < 2; b++)
        run_check[b] = 1'b1;

      // random gaps
      for (int b = 0; b < 2; b++) begin
        valid_mode[b] = VALID_RANDOM;
        valid_percent[b] = b ? 60 : 85;
      end
      wait_core(1500);
      check_and_clear_flags();
      for (int b = 0; b < 2; b++)
        valid_percent[b] = b ? 95 : 30;
      wait_core(1500);
      check_and_clear_flags();

      // bursts after long gaps, so the FIFOs run dry and restart from the start level
      for (int b = 0; b < 2; b++)
        valid_mode[b] = VALID_BURST;
      wait_core(3000);
      check_and_clear_flags();

      // credit: hold each DAC clock for 80 periods with the source always valid
      for (int b = 0; b < 2; b++) begin
        valid_mode[b] = VALID_ALWAYS;
        wait_core(200);
        dac_pause[b] = 1'b1;
        stalled = 1'b0;
        for (int n = 0; n < 320; n++) begin
          @(posedge core_clk);
          outstanding = reference.outstanding(b) - reference.pending_words(b);
          if (n > 200 && in_ready[b])
            bench_error($sformatf("band %s: in_ready high with the DAC side held for %0d cycles", b ? "B" : "A", n));
          if (outstanding >= 32)
            stalled = 1'b1;
        end
        if (!stalled)
          bench_error($sformatf("band %s: the FIFO never filled while its DAC clock was held", b ? "B" : "A"));
        run_length[b] = 0;
        dac_pause[b] = 1'b0;
        wait_core(300);
        check_and_clear_flags();
      end
      drain();
      $display("DAC underruns: band A %0d, band B %0d", underruns[0], underruns[1]);
      for (int b = 0; b < 2; b++)
        if (underruns[b] < 10)
          bench_error($sformatf("band %s: only %0d underruns, the gaps did not empty the FIFO", b ? "B" : "A", underruns[b]));
      check_model_coverage();
    endtask

    // TEST: RING
    task test_ring();
      bit [31:0]  value;
      bit [31:0]  readback;
      bit [31:0]  status;
      int         result;
      ring_packet packet;
      int         target;
      longint     commit;
      longint     byte5_ps;
      int         hit [16];
      int         address;
      int         lane;
      bit [7:0]   unmapped [7];
      int         hops [4];

      unmapped = '{8'h0D, 8'h0B, 8'h0C, 8'h10, 8'h3F, 8'h80, 8'hFF};
      hops = '{1, 2, 17, 63};

      start_up(2047, 1'b0);

      // register file
      reg_read(REG_RESET, value);
      if (value[3:0] != 4'h0)
        bench_error($sformatf("RESET reads %08x with no sequence running", value));
      read_status(status);
      if (status[31:20] != 12'h0 || status[7:3] != 5'h0 || status[10:8] != 3'h0 || status[15:12] != 4'h0)
        bench_error($sformatf("STATUS after power-on reads %08x", status));
      reg_read(REG_CTRL, value);
      if (value[3:0] != 4'h0)
        bench_error($sformatf("CTRL after power-on reads %08x", value));
      for (int n = 0; n < 4; n++) begin
        value = $urandom;
        reg_write(REG_COEF_ADDR, value);
        reg_read(REG_COEF_ADDR, readback);
        if (readback != {21'd0, value[10:0]})
          bench_error($sformatf("COEF_ADDR reads %08x after %08x", readback, value));
        value = $urandom;
        reg_write(REG_COEF_DATA, value);
        reg_read(REG_COEF_DATA, readback);
        if (readback != value)
          bench_error($sformatf("COEF_DATA reads %08x after %08x", readback, value));
        value = $urandom;
        reg_write(REG_CAP_ADDR, value);
        reg_read(REG_CAP_ADDR, readback);
        if (readback != {22'd0, value[9:0]})
          bench_error($sformatf("CAP_ADDR reads %08x after %08x", readback, value));
      end
      reg_write(REG_CTRL, 32'hFFFF_FFF4, ACTION_CTRL);
      reg_read(REG_CTRL, value);
      if (value != 32'h4)
        bench_error($sformatf("CTRL reads %08x after FFFFFFF4", value));
      write_ctrl(4'b0000);

      // one-way registers refuse the other direction
      reg_access(1'b1, REG_ID, 32'h0, ACTION_NONE, result, value);
      if (result != ST_REFUSED)
        bench_error($sformatf("write to ID answered %s", status_name(result)));
      reg_access(1'b1, REG_STATUS, 32'hFFFF_FFFF, ACTION_NONE, result, value);
      if (result != ST_REFUSED)
        bench_error($sformatf("write to STATUS answered %s", status_name(result)));
      reg_access(1'b1, REG_CAP_DATA, 32'h0, ACTION_NONE, result, value);
      if (result != ST_REFUSED)
        bench_error($sformatf("write to CAP_DATA answered %s", status_name(result)));
      reg_access(1'b0, REG_COEF_CMD, 32'h0, ACTION_NONE, result, value);
      if (result != ST_REFUSED)
        bench_error($sformatf("read of COEF_CMD answered %s", status_name(result)));
      reg_access(1'b0, REG_CAP_CTRL, 32'h0, ACTION_NONE, result, value);
      if (result != ST_REFUSED)
        bench_error($sformatf("read of CAP_CTRL answered %s", status_name(result)));
      reg_access(1'b0, REG_UNDERRUN, 32'h0, ACTION_NONE, result, value);
      if (result != ST_REFUSED)
        bench_error($sformatf("read of UNDERRUN answered %s", status_name(result)));
      reg_read(REG_ID, value);
      if (value != 32'h4844_0000 + lanes)
        bench_error($sformatf("ID reads %08x after a write to it", value));
      reg_access(1'b0, REG_CAP_DATA, 32'h0, ACTION_NONE, result, value);
      if (result != ST_REFUSED)
        bench_error($sformatf("CAP_DATA read with no capture answered %s", status_name(result)));

      // unmapped addresses
      foreach (unmapped[n]) begin
        address = int'(unmapped[n]);
        reg_access(1'b0, 8'(address), 32'h0, ACTION_NONE, result, value);
        if (result != ST_NO_REGISTER)
          bench_error($sformatf("read of address %02x answered %s", address, status_name(result)));
        reg_access(1'b1, 8'(address), $urandom, ACTION_NONE, result, value);
        if (result != ST_NO_REGISTER)
          bench_error($sformatf("write to address %02x answered %s", address, status_name(result)));
      end

      // a packet cut short by the next frame commits nothing
      packet = ring_post(1'b1, 1'b1, 0, REG_CTRL, 32'h0000_0004, 4);
      reg_read(REG_CTRL, value);
      if (value[3:0] != 4'h0)
        bench_error($sformatf("a cut-short write changed CTRL to %08x", value));
      packet = ring_post(1'b1, 1'b1, 0, REG_CAP_ADDR, 32'h0000_0155, 5);
      reg_read(REG_CAP_ADDR, value);
      if (value[9:0] == 10'h155)
        bench_error("a cut-short write changed CAP_ADDR");

      // hop forwarding and served packets pass through
      foreach (hops[n]) begin
        target = hops[n];
        packet = ring_post(1'b1, n % 2 == 0, target, REG_CTRL, 32'h0000_0007, 6);
        ring_wait(packet);
        if (packet.frame_out[0] !== 1'b1 || packet.received[0] !== {1'b1, n % 2 == 0, 6'(target - 1)})
          bench_error($sformatf("hop %0d: header %02x came out as %02x", target, packet.sent[0], packet.received[0]));
        for (int k = 1; k < 6; k++)
          if (packet.received[k] !== packet.sent[k] || packet.frame_out[k] !== 1'b0)
            bench_error($sformatf("hop %0d: byte %0d changed", target, k));
      end
      for (int n = 0; n < 4; n++) begin
        packet = ring_post(1'b0, n[0], n * 5, REG_CTRL, $urandom, 6);
        ring_wait(packet);
        for (int k = 0; k < 6; k++)
          if (packet.received[k] !== packet.sent[k] || packet.frame_out[k] !== (k == 0))
            bench_error($sformatf("served packet byte %0d changed from %02x to %02x", k, packet.sent[k], packet.received[k]));
      end
      reg_read(REG_CTRL, value);
      if (value[3:0] != 4'h0)
        bench_error($sformatf("a forwarded packet changed CTRL to %08x", value));

      // coefficient commands that must be refused
      reg_write(REG_COEF_ADDR, 32'h0000_0600);
      reg_access(1'b1, REG_COEF_CMD, 32'h1, ACTION_NONE, result, value);
      if (lanes < 4 && result != ST_REFUSED)
        bench_error($sformatf("coefficient write to lane 3 answered %s", status_name(result)));
      // command 11 is answered from the header alone, so it is OK and does nothing
      reg_write(REG_COEF_ADDR, 32'h0);
      reg_write(REG_COEF_DATA, 32'h5A5A_A5A5);
      reg_access(1'b1, REG_COEF_CMD, 32'h3, ACTION_NONE, result, value);
      if (result != ST_OK)
        bench_error($sformatf("coefficient command 11 answered %s", status_name(result)));
      reg_read(REG_COEF_DATA, value);
      if (value != 32'h5A5A_A5A5)
        bench_error($sformatf("coefficient command 11 changed COEF_DATA to %08x", value));

      // both banks, then readback of a sample of words
      load_shadow(COEF_RANDOM, bins_for(2047));
      swap_banks();
      load_shadow(COEF_RANDOM, bins_for(2047));
      for (int n = 0; n < 12; n++) begin
        lane = $urandom_range(lanes - 1, 0);
        address = coef_address($urandom_range(1, 0), $urandom_range(3, 0), $urandom_range(1, 0), 0);
        read_coefficient(lane, address, value);
        if (value != reference.coef.word[lane][!ctrl_value[3]][address])
          bench_error($sformatf("coefficient lane %0d word %03x reads %08x, written %08x",
                                lane, address, value, reference.coef.word[lane][!ctrl_value[3]][address]));
      end

      // the payload is held while an access runs
      reg_write(REG_COEF_ADDR, {21'd0, 2'd0, 9'h1F0});
      reg_write(REG_COEF_DATA, 32'h1234_5678);
      packet = ring_post(1'b1, 1'b1, 0, REG_COEF_CMD, 32'h1, 6);
      packet = ring_post(1'b1, 1'b1, 0, REG_COEF_ADDR, {21'd0, 2'd0, 9'h1F1}, 6);
      packet = ring_post(1'b1, 1'b1, 0, REG_COEF_DATA, 32'h9ABC_DEF0, 6);
      ring_wait(packet);
      read_coefficient(0, 9'h1F0, value);
      if (value != 32'h1234_5678)
        bench_error($sformatf("coefficient word 1F0 reads %08x, the payload changed while its write ran", value));
      reference.coef.write(0, !ctrl_value[3], 9'h1F0, 32'h1234_5678);

      // a swap while a swap runs keeps coefficient commands out
      for (int b = 0; b < 2; b++)
        valid_mode[b] = VALID_RANDOM;
      valid_percent[0] = 90;
      valid_percent[1] = 75;
      set_bands(1'b1, 1'b1);
      wait_core(400);

      // one swap committed in every cycle of the frame
      foreach (hit[c])
        hit[c] = 0;
      for (int c = 0; c < 16; c++) begin
        clear_set_flags();
        wait_core(64 + $urandom_range(40, 0));
        while (tx_data.size() > 0 || !phase_known)
          @(negedge ring_clk);
        @(negedge ring_clk);
        #1;
        forever begin
          byte5_ps = now_ps() - 1000 + 6 * ring_ps + ring_ps / 2;
          if (frame_cycle(core_cycle_at(byte5_ps)) == c)
            break;
          @(negedge ring_clk);
          #1;
        end
        write_ctrl({!ctrl_value[3], ctrl_value[2:0]});
        if (frame_cycle(core_cycle_at(longint'(last_commit_time * 1000.0) + ring_ps / 2)) != c)
          bench_error($sformatf("bench: swap meant for frame cycle %0d was committed in %0d (%0d ps predicted, %0.3f ns)",
                                c, frame_cycle(core_cycle_at(longint'(last_commit_time * 1000.0) + ring_ps / 2)), byte5_ps, last_commit_time));
        reg_access(1'b1, REG_COEF_CMD, 32'h2, ACTION_NONE, result, value);
        if (result == ST_OK) begin
          reg_read(REG_STATUS, status);
          if (status[3] != ctrl_value[3])
            bench_error("a coefficient command was accepted while a bank swap was pending");
        end
        await_status(32'h8, {28'd0, ctrl_value[3], 3'd0}, 20000.0, "bank swap in traffic", status);
        reference.ack_swap(core_cycle);
        hit[c]++;
      end
      wait_core(300);
      for (int c = 0; c < 16; c++)
        if (hit[c] == 0)
          bench_error($sformatf("no bank swap committed in frame cycle %0d", c));

      // a swap requested with both bands off completes
      drain();
      set_bands(1'b0, 1'b0);
      wait_core(200);
      swap_banks();
      read_status(status);
      if (status[19:16] != 4'h0)
        bench_error($sformatf("STATUS %08x: core gates open after an idle swap", status));
      check_model_coverage();
    endtask

    // TEST: CAPTURE
    task test_capture();
      bit [31:0] value;
      bit [31:0] status;
      int        result;
      int        state;
      real       done_time;
      longint    origin;
      longint    previous;
      longint    resume;

      start_up(2047, 1'b0);
      obs_enable = 1'b0;

      // obs_run with obs_clk still: request pending, capture busy, reads busy
      write_ctrl(4'b0100);
      read_status(status);
      if (!status[7] || status[2])
        bench_error($sformatf("STATUS %08x: obs_run with obs_clk stopped should show a pending request", status));
      start_capture(result);
      if (result != ST_OK)
        bench_error($sformatf("capture start answered %s", status_name(result)));
      reg_access(1'b0, REG_CAP_DATA, 32'h0, ACTION_NONE, result, value);
      if (result != ST_BUSY)
        bench_error($sformatf("CAP_DATA read before obs_clk starts answered %s", status_name(result)));
      start_capture(result);
      if (result != ST_REFUSED)
        bench_error($sformatf("capture start while busy answered %s", status_name(result)));
      read_status(status);
      if (cap_state(status) != CAP_BUSY)
        bench_error($sformatf("capture state %0d before obs_clk starts", cap_state(status)));

      // first capture, read back in full
      resume = obs_count;
      obs_enable = 1'b1;
      await_capture(60000.0, state, done_time);
      if (state != CAP_DONE)
        bench_error($sformatf("first capture ended in state %0d", state));
      check_capture(0, 1024, resume - 1, resume + 24, done_time, origin);
      previous = origin;

      // second capture straight after the first
      start_capture(result);
      if (result != ST_OK)
        bench_error($sformatf("back-to-back capture start answered %s", status_name(result)));
      await_capture(60000.0, state, done_time);
      if (state != CAP_DONE)
        bench_error($sformatf("second capture ended in state %0d", state));
      check_capture(1000, 40, cap_commit_obs - 2, cap_commit_obs + 16, done_time, origin);
      check_capture(500, 24, cap_commit_obs - 2, cap_commit_obs + 16, done_time, origin);
      if (origin <= previous + 1023)
        bench_error("second capture holds samples of the first");
      previous = origin;

      // a start with obs_clk stopped must not see the old done
      wait_ring(3);
      obs_enable = 1'b0;
      wait_ring(4);
      start_capture(result);
      if (result != ST_OK)
        bench_error($sformatf("capture start with obs_clk stopped answered %s", status_name(result)));
      reg_access(1'b0, REG_CAP_DATA, 32'h0, ACTION_NONE, result, value);
      if (result != ST_BUSY)
        bench_error($sformatf("CAP_DATA read of a capture waiting for obs_clk answered %s", status_name(result)));
      wait_core(200);
      read_status(status);
      if (cap_state(status) != CAP_BUSY)
        bench_error($sformatf("capture state %0d while obs_clk is stopped", cap_state(status)));
      resume = obs_count;
      obs_enable = 1'b1;
      await_capture(60000.0, state, done_time);
      if (state != CAP_DONE)
        bench_error($sformatf("third capture ended in state %0d", state));
      check_capture(1014, 20, resume - 1, resume + 24, done_time, origin);

      // stop in mid-capture
      start_capture(result);
      wait_core(700);
      write_ctrl(4'b0000);
      await_status(32'h0000_3000, 32'h0000_3000, 4000.0, "capture abort", status);
      cap_expect = CAP_ABORTED;
      reg_access(1'b0, REG_CAP_DATA, 32'h0, ACTION_NONE, result, value);
      if (result != ST_REFUSED)
        bench_error($sformatf("CAP_DATA read after an abort answered %s", status_name(result)));

      // the next capture reports done only after its own last word
      write_ctrl(4'b0100);
      await_status(32'h0000_0084, 32'h0000_0004, 4000.0, "obs restart", status);
      start_capture(result);
      if (result != ST_OK)
        bench_error($sformatf("capture start after an abort answered %s", status_name(result)));
      await_capture(60000.0, state, done_time);
      if (state != CAP_DONE)
        bench_error($sformatf("capture after an abort ended in state %0d", state));
      check_capture(0, 16, cap_commit_obs - 2, cap_commit_obs + 16, done_time, origin);
      check_capture(1016, 8, cap_commit_obs - 2, cap_commit_obs + 16, done_time, origin);

      // stops aimed at the edge that writes word 1023
      stop_sweep();
    endtask

    // Outcomes of the aimed stops, judged in a function of their own. Verilator
    // 5.046 folded these counters to their starting zeros in code after the loop.
    int stops_aborted;
    int stops_completed;
    int stops_exact;

    function void check_stop_sweep();
      $display("aimed stops: %0d aborted, %0d completed, %0d on the last word", stops_aborted, stops_completed, stops_exact);
      if (stops_aborted == 0 || stops_completed == 0 || stops_exact == 0)
        bench_error("bench: the aimed stops did not straddle the end of a capture");
    endfunction

    // Count of the first obs_clk rising edge after time t, with obs_clk running
    function longint obs_edge_after(real t);
      longint last;
      real    period;
      last = obs_edge_time.exists(obs_count) ? obs_count : obs_count - 1;
      period = real'(obs_ps) / 1000.0;
      return last + longint'($floor((t - obs_edge_time[last]) / period)) + 1;
    endfunction

    // A register write posted just after a falling ring_clk edge changes the
    // register at the rising edge 7.5 ring periods later. The stop request then
    // takes three obs_clk edges (two synchroniser stages and the gate enable),
    // and the writer sees the closed gate at the fourth. A stop seen exactly at
    // the edge that would write word 1023 must abort the capture.
    function longint stop_edge_of(real post_time);
      return obs_edge_after(post_time + 7.5 * real'(ring_ps) / 1000.0) + 3;
    endfunction

    // Whether a ring write can stop the capture at last + offset once obs_clk has
    // skipped the given number of pulses. Ring commits fall on one grid, so for
    // some ratios of the two periods no start and stop pair reaches the wanted
    // edge, and a short obs_clk pause moves the end of the capture instead.
    function bit stop_reachable(longint last, int offset, int skipped);
      real    ring_ns;
      real    post_time;
      longint reached;
      ring_ns = real'(ring_ps) / 1000.0;
      post_time = ring_fall_time + ring_ns;
      while (post_time < $realtime + (skipped + 2) * real'(obs_ps) / 1000.0)
        post_time += ring_ns;
      for (int n = 0; n < 2000; n++) begin
        reached = stop_edge_of(post_time + n * ring_ns) - skipped;
        if (reached >= last + offset)
          return reached == last + offset;
      end
      return 1'b0;
    endfunction

    task stop_sweep();
      int        offsets [4];
      int        result;
      int        state;
      int        skipped;
      bit [31:0] value;
      bit [31:0] status;
      real       done_time;
      longint    origin;
      longint    last_edge;
      longint    stop_edge;

      offsets = '{0, -1, 0, 1};
      stops_aborted = 0;
      stops_completed = 0;
      stops_exact = 0;
      foreach (offsets[n]) begin
        @(negedge ring_clk);
        #1;
        start_capture(result);
        if (result != ST_OK)
          bench_error($sformatf("capture start before an aimed stop answered %s", status_name(result)));
        last_edge = obs_edge_after(last_commit_time + 1.5 * real'(ring_ps) / 1000.0) + 2 + 1024;

        // pause obs_clk for 0 to 2 pulses while the capture runs
        while (obs_count < last_edge - 1000)
          @(negedge ring_clk);
        @(posedge obs_clk);
        #1;
        skipped = 0;
        while (skipped < 2 && !stop_reachable(last_edge, offsets[n], skipped))
          skipped++;
        if (skipped > 0) begin
          obs_enable = 1'b0;
          #(real'(skipped * obs_ps) / 1000.0);
          obs_enable = 1'b1;
        end

        while (obs_count < last_edge - 40)
          @(negedge ring_clk);
        do begin
          @(negedge ring_clk);
          #1;
          stop_edge = stop_edge_of($realtime - 1.0);
        end while (stop_edge < last_edge + offsets[n]);
        if (stop_edge == last_edge)
          stops_exact++;
        write_ctrl(4'b0000);
        await_capture(60000.0, state, done_time);
        cap_expect = state;
        if (state == CAP_DONE) begin
          stops_completed++;
          check_capture(1016, 8, cap_commit_obs - 2, cap_commit_obs + 16 + skipped, done_time, origin);
        end else if (state == CAP_ABORTED) begin
          stops_aborted++;
          reg_access(1'b0, REG_CAP_DATA, 32'h0, ACTION_NONE, result, value);
          if (result != ST_REFUSED)
            bench_error($sformatf("CAP_DATA read after an aimed stop answered %s", status_name(result)));
        end else begin
          bench_error($sformatf("capture stopped %0d edges from its last word ended in state %0d",
                                stop_edge - last_edge, state));
        end
        write_ctrl(4'b0100);
        await_status(32'h0000_0084, 32'h0000_0004, 4000.0, "obs restart", status);
      end
      check_stop_sweep();
    endtask

    // TEST: CLOCK STOP
    function void shuffle3(ref int order [3]);
      int pick;
      int keep;
      for (int n = 2; n > 0; n--) begin
        pick = $urandom_range(n, 0);
        keep = order[n];
        order[n] = order[pick];
        order[pick] = keep;
      end
    endfunction

    task test_clock_stop();
      bit [31:0] status;
      int        order [3];
      int        pick;
      int        result;
      int        state;
      real       done_time;
      longint    origin;
      longint    start_cycle;
      bit        partial_case;
      int        held;
      int        stops [3];

      start_up(2047, 1'b0);
      load_shadow(COEF_RANDOM, bins_for(2047));
      swap_banks();
      obs_enable = 1'b1;
      for (int b = 0; b < 2; b++) begin
        valid_mode[b] = VALID_RANDOM;
        valid_percent[b] = 90;
      end
      write_ctrl({ctrl_value[3], 3'b111});
      wait_core(200);
      start_cycle = core_cycle;
      foreach (stops[d])
        stops[d] = 0;

      for (int iteration = 0; iteration < 64; iteration++) begin
        clear_set_flags();

        // a full capture every sixteenth round, an aborted one otherwise
        if (cap_expect != CAP_BUSY)
          start_capture(result);
        if (iteration % 16 == 15) begin
          await_capture(60000.0, state, done_time);
          if (state != CAP_DONE)
            bench_error($sformatf("capture during clock stops ended in state %0d", state));
          cap_expect = state;
          check_capture($urandom_range(1015, 0), 8, cap_commit_obs - 2, cap_commit_obs + 16, done_time, origin);
        end

        // R4: hold a partial block on one band, stop it in the gap, then offer samples
        partial_case = (iteration % 2 == 0);
        pick = iteration % 4 < 2 ? 0 : 1;
        if (partial_case) begin
          held = $urandom_range(3, 1);
          valid_mode[pick] = VALID_ALWAYS;
          for (int n = 0; n < 400 && partial[pick].size() != held; n++)
            @(posedge core_clk);
          valid_mode[pick] = VALID_OFF;
        end

        // three stops in random order at random spacing
        order = '{0, 1, 2};
        shuffle3(order);
        for (int k = 0; k < 3; k++) begin
          wait_ring($urandom_range(3, 0));
          write_ctrl(ctrl_value & ~(4'b1 << order[k]));
          if (partial_case && order[k] == pick)
            valid_mode[pick] = VALID_ALWAYS;
        end
        await_status(32'h0000_00E7, 32'h0, 8000.0, "stop of all three clocks", status);
        foreach (stops[d])
          stops[d]++;
        if (cap_expect == CAP_BUSY) begin
          if (cap_state(status) == CAP_BUSY)
            bench_error("capture still busy with obs_clk stopped by the ring");
          cap_expect = cap_state(status);
          if (cap_expect != CAP_ABORTED && cap_expect != CAP_DONE)
            bench_error($sformatf("capture state %0d after obs stop in mid-capture", cap_expect));
        end
        wait_ring($urandom_range(8, 0));

        // restart in random order
        shuffle3(order);
        for (int k = 0; k < 3; k++) begin
          wait_ring($urandom_range(3, 0));
          write_ctrl(ctrl_value | (4'b1 << order[k]));
        end
        await_status(32'h0000_00E7, 32'h0000_0007, 8000.0, "restart of all three clocks", status);
        valid_mode[0] = VALID_RANDOM;
        valid_mode[1] = VALID_RANDOM;
      end
      wait_core(400);
      $display("FIGURE clock_stop_core_cycles %0d", core_cycle - start_cycle);
      $display("clock stops: daca %0d, dacb %0d, obs %0d", stops[0], stops[1], stops[2]);
      if (core_cycle - start_cycle >= 50000)
        bench_error($sformatf("the stops took %0d core cycles, the limit is 50000", core_cycle - start_cycle));
      drain();
      check_model_coverage();
    endtask

    // TEST: RESETS
    // Waits until the next event at target_ps plus a whole number of band A clock
    // periods, so the reset lands at a chosen phase of daca_clk.
    task wait_dac_phase(int slot, int slots);
      longint period;
      longint offset;
      longint wait_ps;
      period = 4 * core_ps;
      offset = (now_ps() - dac_t0_ps[0]) % period;
      wait_ps = (longint'(slot) * period / slots - offset + 2 * period) % period;
      #(ns(wait_ps));
    endtask

    // Wait for a ring cycle from which a packet posted now commits at a chosen
    // phase of daca_clk. The ring period is not a rational multiple of the band
    // clock period, so every phase comes round.
    task wait_commit_phase(int slot, int slots);
      longint period;
      longint commit_ps;
      longint offset;
      period = 4 * core_ps;
      while (tx_data.size() > 0)
        @(negedge ring_clk);
      @(negedge ring_clk);
      #1;
      for (int n = 0; n < 400; n++) begin
        commit_ps = now_ps() - 1000 + 6 * ring_ps + ring_ps / 2;
        offset = (commit_ps - dac_t0_ps[0]) % period;
        if (offset * slots / period == slot)
          return;
        @(negedge ring_clk);
        #1;
      end
      bench_error("bench: no ring cycle lands in the wanted band clock phase");
    endtask

    task ring_reset(bit [3:0] domains, bit first_access);
      bit [31:0]  value;
      bit [31:0]  status;
      int         result;
      bit         was_busy;
      ring_packet request;
      ring_packet follower;

      was_busy = (cap_expect == CAP_BUSY);

      // the request, and straight behind it a command the sequence must hold off
      request = ring_post(1'b1, 1'b1, 0, REG_RESET, {28'd0, domains}, 6);
      request.action = ACTION_RESET;
      if (domains[0])
        follower = ring_post(1'b1, 1'b1, 0, REG_COEF_CMD, 32'h2, 6);
      else
        follower = ring_post(1'b1, 1'b1, 0, REG_RESET, {28'd0, domains}, 6);
      ring_wait(request);
      result = ring_result(request, value);
      if (result != ST_OK) begin
        bench_error($sformatf("RESET write answered %s", status_name(result)));
        if (core_reset_pending) begin
          core_reset_pending = 1'b0;
          replay_log(0);
        end
        for (int b = 0; b < 2; b++)
          reference.mode[b] = CHECK_STRICT;
        return;
      end
      ring_wait(follower);
      result = ring_result(follower, value);
      if (result != ST_BUSY)
        bench_error($sformatf("%s during a reset sequence answered %s", domains[0] ? "COEF_CMD" : "a second RESET write",
                              status_name(result)));
      forever begin
        reg_access(1'b0, REG_RESET, 32'h0, ACTION_NONE, result, value);
        if (result == ST_OK && value[3:0] == 4'h0)
          break;
        if (result == ST_OK && value[3:0] != domains)
          bench_error($sformatf("RESET reads %08x during a sequence for %04b", value, domains));
      end

      if (domains[0]) begin
        place_core_reset(ctrl_value[3]);
        if (ctrl_value[3]) begin
          await_status(32'h8, 32'h8, 20000.0, "bank after a core reset", status);
          reference.ack_swap(core_cycle);
        end
      end else begin
        for (int b = 0; b < 2; b++)
          if (domains[b + 1])
            reference.mode[b] = CHECK_SKIP_ONCE;
      end
      if (domains[3])
        cap_expect = was_busy ? CAP_ABORTED : CAP_IDLE;

      // an access in the first cycle after the sequence ends
      if (first_access && domains[3]) begin
        start_capture(result);
        if (result != ST_OK)
          bench_error($sformatf("capture start straight after an obs reset answered %s", status_name(result)));
      end
      read_status(status);
      if (status[15] || status[11:8] != 4'h0)
        bench_error($sformatf("STATUS %08x after a reset sequence", status));
      if (domains[3] && !first_access && cap_state(status) != cap_expect)
        bench_error($sformatf("capture state %0d after an obs reset, expected %0d", cap_state(status), cap_expect));
    endtask

    task test_resets();
      int        kind;
      int        result;
      bit [31:0] value;
      bit [31:0] status;
      bit [3:0]  domains;
      longint    words_before [2];
      bit        first_access;
      int        kinds;

      start_up(2047, 1'b0);
      load_shadow(COEF_RANDOM, bins_for(2047));
      swap_banks();
      load_shadow(COEF_RANDOM, bins_for(2047));
      obs_enable = 1'b1;
      for (int b = 0; b < 2; b++)
        valid_mode[b] = VALID_ALWAYS;
      write_ctrl({ctrl_value[3], 3'b111});
      wait_core(300);

      kinds = 7;
      for (int iteration = 0; iteration < 16 * kinds; iteration++) begin
        kind = iteration % kinds;
        first_access = (iteration / kinds) % 2 == 0;
        clear_set_flags();

        // random start state
        for (int b = 0; b < 2; b++) begin
          valid_mode[b] = $urandom_range(3, 0) == 0 ? VALID_RANDOM : VALID_ALWAYS;
          valid_percent[b] = $urandom_range(95, 40);
        end
        if ($urandom_range(3, 0) == 0 && cap_expect != CAP_BUSY)
          start_capture(result);
        if ($urandom_range(5, 0) == 0) begin
          write_ctrl({ctrl_value[3:2], 2'($urandom_range(3, 0))});
          wait_core($urandom_range(60, 0));
        end
        words_before[0] = reference.total_matched[0];
        words_before[1] = reference.total_matched[1];

        if (kind == 0)
          wait_dac_phase(iteration / kinds, 16);
        else
          wait_commit_phase(iteration / kinds, 16);
        case (kind)
          0: begin
            // por_n alone at its minimum length, then a write in the first ring cycle
            power_on_reset(100.0);
            for (int attempt = 0; attempt < 8; attempt++) begin
              reg_access(1'b1, REG_CTRL, {28'd0, 4'b0111}, ACTION_CTRL, result, value);
              if (result == ST_OK)
                break;
              if (result != ST_LOST)
                bench_error($sformatf("CTRL write after por_n answered %s", status_name(result)));
            end
            reg_read(REG_CTRL, value);
            if (value[3:0] != 4'b0111)
              bench_error($sformatf("CTRL reads %08x after the write that followed por_n", value));
          end
          1: ring_reset(4'b0001, first_access);
          2: ring_reset(4'b0010, first_access);
          3: ring_reset(4'b0100, first_access);
          4: ring_reset(4'b1000, first_access);
          5: ring_reset(4'b1111, first_access);
          default: begin
            // por_n while a ring-requested sequence runs
            domains = 4'($urandom_range(15, 1));
            reg_access(1'b1, REG_RESET, {28'd0, domains}, ACTION_RESET, result, value);
            wait_ring($urandom_range(6, 0));
            power_on_reset(100.0);
            for (int attempt = 0; attempt < 8; attempt++) begin
              reg_access(1'b1, REG_CTRL, {28'd0, 4'b0111}, ACTION_CTRL, result, value);
              if (result == ST_OK)
                break;
            end
          end
        endcase

        // traffic must resume on both bands
        if (ctrl_value[1:0] != 2'b11)
          write_ctrl({ctrl_value[3], 3'b111});
        for (int b = 0; b < 2; b++)
          valid_mode[b] = VALID_ALWAYS;
        wait_core(240);
        for (int b = 0; b < 2; b++)
          if (reference.total_matched[b] < words_before[b] + 8)
            bench_error($sformatf("band %s: no DAC word after reset kind %0d", b ? "B" : "A", kind));
      end
      read_status(status);
      if (status[15] || status[11:8] != 4'h0)
        bench_error($sformatf("STATUS %08x at the end", status));
      drain();
      check_model_coverage();
    endtask

    // TEST: RESET CASES
    // Ring edge at which a packet whose last byte was driven at drive_time commits
    function longint commit_edge_ps(real drive_time);
      return longint'(drive_time * 1000.0) + (ring_ps - ring_ps / 2) + ring_ps;
    endfunction

    // Bytes posted now leave from the next falling ring_clk edge, one per cycle
    task post_when_empty();
      while (tx_data.size() > 0)
        @(negedge ring_clk);
      @(negedge ring_clk);
      #1;
    endtask

    // First obs_clk rising edge after time t, from the recorded edges
    function longint obs_edge_since(real t);
      longint count;
      count = obs_edge_time.exists(obs_count) ? obs_count : obs_count - 1;
      while (obs_edge_time.exists(count - 1) && obs_edge_time[count - 1] > t)
        count--;
      return count;
    endfunction

    // STATUS bits 15:0 once a sequence has settled
    function bit [31:0] settled_status(bit obs_held);
      bit [31:0] value;
      value = '0;
      value[1:0] = ctrl_value[1:0];
      value[2] = ctrl_value[2] && !obs_held;
      value[3] = ctrl_value[3];
      value[7] = ctrl_value[2] && obs_held;
      value[11] = obs_held;
      value[13:12] = 2'(cap_expect);
      return value;
    endfunction

    function bit [31:0] ctrl_status_bits(bit [3:0] changed);
      bit [31:0] bits;
      bits = '0;
      for (int k = 0; k < 3; k++)
        if (changed[k]) begin
          bits[k] = 1'b1;
          bits[k + 5] = 1'b1;
        end
      if (changed[3])
        bits[4:3] = 2'b11;
      return bits;
    endfunction

    // The frame counter restarts at frame cycle 0 in the cycle after the release
    function void check_frame_restart(longint release_cycle);
      if (release_cycle < 0 || !phase_known)
        return;
      frame_checks++;
      if (frame_cycle(release_cycle) != 0)
        bench_error($sformatf("the frame counter restarted %0d cycles off the core reset's release",
                              frame_cycle(release_cycle)));
    endfunction

    // Bands on, obs running, and both streams delivering again
    task resume_traffic(string what);
      longint words_before [2];
      bit [31:0] status;

      if (!obs_enable)
        obs_enable = 1'b1;
      if (ctrl_value[2:0] != 3'b111)
        write_ctrl({ctrl_value[3], 3'b111});
      for (int b = 0; b < 2; b++) begin
        valid_mode[b] = VALID_ALWAYS;
        words_before[b] = reference.total_matched[b];
      end
      wait_core(240);
      for (int b = 0; b < 2; b++)
        if (reference.total_matched[b] < words_before[b] + 8)
          bench_error($sformatf("band %s: no DAC word after %s", b ? "B" : "A", what));
      await_status(32'h0000_0FF7, 32'h0000_0007, 4000.0, {"clocks back after ", what}, status);
    endtask

    task capture_origin_check(real commit_time, string what);
      int     state;
      real    done_time;
      longint origin;
      longint first_edge;

      await_capture(60000.0, state, done_time);
      cap_expect = state;
      if (state != CAP_DONE) begin
        bench_error($sformatf("capture %s ended in state %0d", what, state));
        return;
      end
      // word 0 is the sample of the third obs_clk edge after the start
      first_edge = obs_edge_since(real'(commit_edge_ps(commit_time)) / 1000.0);
      check_capture(0, 8, first_edge + 1, first_edge + 3, done_time, origin);
      check_capture(1016, 8, first_edge + 1, first_edge + 3, done_time, origin);
    endtask

    // A sequence for a set that quiesces no FIFO, with packets placed by the ring
    // edge D at which their header is decided. The RESET write commits at edge C,
    // and a header decided at D sits D - C + 4 bytes behind the RESET header.
    // variant 0: a command decided at C + 12, the first cycle after bit 15 falls,
    //            behind a two-byte probe decided at C + 10
    // variant 1: RESET read at C + 11, the last cycle of the sequence
    // variant 2: STATUS read at C + 12
    // Variants 1 and 2 read STATUS at C + 17 for the bits that trail bit 15, and can
    // carry a CTRL write committed at C + 6 to C + 8, inside the sequence.
    task aimed_reset(bit [3:0] domains, int variant, int access, bit late_change, bit capture_open,
                     output longint edge_ps);
      ring_packet request;
      ring_packet change;
      ring_packet probe;
      ring_packet first;
      ring_packet trailer;
      bit [31:0]  value;
      bit [31:0]  status;
      bit [31:0]  expected;
      bit [31:0]  mask;
      bit [31:0]  word;
      bit [7:0]   command_address;
      bit [3:0]   late_ctrl;
      bit [3:0]   changed;
      int         result;
      int         lane;
      int         address;
      bit         was_busy;
      bit         held;

      // coefficient command prepared in COEF_ADDR and COEF_DATA
      if (variant == 0 && access < 2) begin
        lane = $urandom_range(lanes - 1, 0);
        address = coef_address($urandom_range(1, 0), $urandom_range(3, 0), $urandom_range(1, 0), 0);
        word = random_coefficient(lane, address / 32 % 2);
        reg_write(REG_COEF_ADDR, {21'd0, 2'(lane), 9'(address)});
        if (access == 0)
          reg_write(REG_COEF_DATA, word);
      end
      was_busy = (cap_expect == CAP_BUSY);
      held = domains[3] && !obs_enable;
      late_ctrl = ctrl_value ^ 4'($urandom_range(15, 1));
      changed = late_change ? ctrl_value ^ late_ctrl : 4'h0;
      command_address = access < 2 ? REG_COEF_CMD : REG_CAP_CTRL;

      release_cycle = -1;
      place_on_word = domains[0];
      post_when_empty();
      request = ring_post(1'b1, 1'b1, 0, REG_RESET, {28'd0, domains}, 6);
      request.action = domains[0] ? ACTION_RESET : ACTION_NONE;
      if (late_change) begin
        ring_filler($urandom_range(2, 0));
        change = ring_post(1'b1, 1'b1, 0, REG_CTRL, {28'd0, late_ctrl}, 6);
        change.action = ACTION_CTRL;
      end
      case (variant)
        0: begin
          ring_filler(14 - tx_data.size());
          probe = ring_post(1'b1, 1'b1, 0, command_address, 32'h1, 2);
          first = ring_post(1'b1, 1'b1, 0, command_address, access == 1 ? 32'h2 : 32'h1, 6);
          first.action = access == 2 ? ACTION_CAPTURE : ACTION_NONE;
          trailer = ring_post(1'b1, 1'b0, 0, REG_STATUS, 32'h0, 6);
        end
        1: begin
          ring_filler(15 - tx_data.size());
          first = ring_post(1'b1, 1'b0, 0, REG_RESET, 32'h0, 6);
          trailer = ring_post(1'b1, 1'b0, 0, REG_STATUS, 32'h0, 6);
        end
        default: begin
          ring_filler(16 - tx_data.size());
          first = ring_post(1'b1, 1'b0, 0, REG_STATUS, 32'h0, 5);
          trailer = ring_post(1'b1, 1'b0, 0, REG_STATUS, 32'h0, 6);
        end
      endcase

      ring_wait(request);
      result = ring_result(request, value);
      edge_ps = commit_edge_ps(request.commit_time);
      if (domains[0])
        release_edge_ps = edge_ps;
      ring_wait(trailer);
      if (result != ST_OK) begin
        bench_error($sformatf("RESET write of %04b answered %s", domains, status_name(result)));
        place_on_word = 1'b0;
        release_edge_ps = -1;
        if (core_reset_pending) begin
          core_reset_pending = 1'b0;
          replay_log(0);
          for (int b = 0; b < 2; b++)
            reference.mode[b] = CHECK_STRICT;
        end
        return;
      end
      if (late_change) begin
        result = ring_result(change, value);
        if (result != ST_OK)
          bench_error($sformatf("CTRL write inside a reset sequence answered %s", status_name(result)));
      end
      if (domains[3])
        cap_expect = was_busy ? CAP_ABORTED : CAP_IDLE;

      // the cycle on either side of the fall of bit 15
      case (variant)
        0: begin
          result = ring_result(probe, value);
          if (result != ST_BUSY)
            bench_error($sformatf("%s decided at C + 10 of a %04b sequence answered %s",
                                  access < 2 ? "COEF_CMD" : "CAP_CTRL", domains, status_name(result)));
          result = ring_result(first, value);
          if (result != ST_OK) begin
            bench_error($sformatf("%s decided in the first cycle after a %04b sequence answered %s",
                                  access < 2 ? "COEF_CMD" : "CAP_CTRL", domains, status_name(result)));
          end else if (access == 0) begin
            reference.coef.write(lane, !ctrl_value[3], address, word);
          end else if (access == 2) begin
            cap_expect = CAP_BUSY;
          end
        end
        1: begin
          result = ring_result(first, value);
          if (result != ST_OK || value[3:0] != domains)
            bench_error($sformatf("RESET read in the last cycle of a %04b sequence answered %s, %08x",
                                  domains, status_name(result), value));
        end
        default: begin
          result = ring_result(first, value);
          if (result != ST_OK || value[15])
            bench_error($sformatf("STATUS read in the first cycle after a %04b sequence answered %s, %08x",
                                  domains, status_name(result), value));
        end
      endcase

      // bits that trail bit 15 by at most 5 cycles, read at C + 17 (C + 18 behind a command)
      result = ring_result(trailer, status);
      expected = settled_status(held);
      mask = 32'h0000_FFFF & ~ctrl_status_bits(changed);
      if (variant == 0 && access < 2)
        expected[14] = 1'b1;
      if (capture_open)
        mask[13:12] = 2'b00;
      if (result != ST_OK || (status & mask) != (expected & mask))
        bench_error($sformatf("STATUS %08x %0d cycles after a %04b sequence, expected %08x under mask %08x",
                              status, variant == 0 ? 18 : 17, domains, expected, mask));
      if (capture_open) begin
        cap_expect = cap_state(status);
        if (cap_expect != CAP_ABORTED && cap_expect != CAP_IDLE)
          bench_error($sformatf("capture state %0d after an obs reset at the end of a capture", cap_expect));
      end

      // the core restart, unless the first new word has placed it already
      if (core_reset_pending)
        place_pending_core();
      if (reference.swap_pending || changed[3]) begin
        await_status(32'h18, {27'd0, 1'b0, ctrl_value[3], 3'd0}, 4000.0, "bank after a reset", status);
        reference.ack_swap(core_cycle);
      end
      if (changed[2:0] != 3'b000)
        await_status(ctrl_status_bits({1'b0, changed[2:0]}), settled_status(held) & ctrl_status_bits({1'b0, changed[2:0]}),
                     1000.0, "CTRL written inside a reset sequence", status);

      // the command's own result
      if (variant == 0 && access == 0) begin
        read_coefficient(lane, address, value);
        if (value != word)
          bench_error($sformatf("coefficient lane %0d word %03x reads %08x, the first command after the reset wrote %08x",
                                lane, address, value, word));
      end
      if (variant == 0 && access == 1) begin
        await_status(32'h0000_4000, 32'h0, 4000.0, "coefficient read after a reset", status);
        reg_read(REG_COEF_DATA, value);
        if (value != reference.coef.word[lane][!ctrl_value[3]][address])
          bench_error($sformatf("the first coefficient read after a reset returned %08x, lane %0d word %03x holds %08x",
                                value, lane, address, reference.coef.word[lane][!ctrl_value[3]][address]));
      end
      if (variant == 0 && access == 2)
        capture_origin_check(first.commit_time, "started in the first cycle after an obs reset");
      if (domains[3] && cap_expect != CAP_DONE && cap_expect != CAP_BUSY) begin
        reg_access(1'b0, REG_CAP_DATA, 32'h0, ACTION_NONE, result, value);
        if (result != ST_REFUSED)
          bench_error($sformatf("CAP_DATA read after an obs reset answered %s", status_name(result)));
      end

      if (!held) begin
        resume_traffic($sformatf("a %04b reset", domains));
        check_frame_restart(release_cycle);
      end
      aimed_runs++;
    endtask

    // Any set from a drawn start state. Behind the RESET write a train of two-byte
    // RESET writes probes every second cycle: BUSY while the sequence runs, then OK,
    // and being cut short each commits nothing. A band whose FIFO is quiesced must
    // resume exactly at the first block completed after its in_ready gap.
    task random_reset(bit [3:0] domains);
      ring_packet ahead;
      ring_packet request;
      ring_packet probe [$];
      ring_packet closing;
      bit [31:0]  value;
      bit [31:0]  status;
      bit [31:0]  word;
      bit [3:0]   target;
      int         result;
      int         pick;
      int         obs_stop;
      int         lane;
      int         address;
      int         state;
      real        done_time;
      bit         was_busy;
      bit         either;
      bit         seen_ok;
      bit         quiesced [2];

      // traffic, capture and obs clock
      for (int b = 0; b < 2; b++) begin
        valid_mode[b] = $urandom_range(2, 0) == 0 ? VALID_RANDOM : VALID_ALWAYS;
        valid_percent[b] = $urandom_range(95, 40);
      end
      if (cap_expect == CAP_BUSY && obs_count - cap_commit_obs > 700) begin
        await_capture(60000.0, state, done_time);
        cap_expect = state;
      end
      if (cap_expect != CAP_BUSY && $urandom_range(2, 0) == 0)
        start_capture(result);
      obs_stop = domains[3] ? $urandom_range(2, 0) : 0;
      if (obs_stop == 1) begin
        write_ctrl(ctrl_value & 4'b1011);
        await_status(32'h0000_0084, 32'h0, 4000.0, "obs stop before a reset", status);
        cap_expect = cap_state(status);
      end
      if (obs_stop != 0)
        obs_enable = 1'b0;

      // the last request before the reset, still crossing at the commit
      pick = $urandom_range(4, 0);
      lane = $urandom_range(1, 0);
      target = ctrl_value;
      case (pick)
        1: target[lane] = !target[lane];
        2: target[3] ^= 1'b1;
        3: target[2] ^= 1'b1;
        default: ;
      endcase
      lane = $urandom_range(lanes - 1, 0);
      address = coef_address($urandom_range(1, 0), $urandom_range(3, 0), $urandom_range(1, 0), 0);
      word = random_coefficient(lane, address / 32 % 2);
      if (pick == 4) begin
        reg_write(REG_COEF_ADDR, {21'd0, 2'(lane), 9'(address)});
        reg_write(REG_COEF_DATA, word);
      end
      either = pick == 3 && cap_expect == CAP_BUSY && !target[2];
      was_busy = (cap_expect == CAP_BUSY);

      for (int b = 0; b < 2; b++) begin
        quiesced[b] = !domains[0] && domains[b + 1];
        if (quiesced[b]) begin
          reference.mode[b] = CHECK_WAIT;
          gap_accepted[b] = -1;
          gap_end[b] = -1;
          gap_watch[b] = 1'b1;
        end
      end
      place_on_word = domains[0];
      post_when_empty();
      if (pick == 4) begin
        ahead = ring_post(1'b1, 1'b1, 0, REG_COEF_CMD, 32'h1, 6);
      end else if (pick != 0) begin
        ahead = ring_post(1'b1, 1'b1, 0, REG_CTRL, {28'd0, target}, 6);
        ahead.action = ACTION_CTRL;
      end
      if (pick != 0)
        ring_filler($urandom_range(3, 0));
      request = ring_post(1'b1, 1'b1, 0, REG_RESET, {28'd0, domains}, 6);
      request.action = domains[0] ? ACTION_RESET : ACTION_NONE;
      for (int n = 0; n < 30; n++)
        probe.push_back(ring_post(1'b1, 1'b1, 0, REG_RESET, {28'd0, domains}, 2));
      closing = ring_post(1'b1, 1'b0, 0, REG_STATUS, 32'h0, 6);

      if (pick != 0) begin
        ring_wait(ahead);
        result = ring_result(ahead, value);
        if (result != ST_OK)
          bench_error($sformatf("%s ahead of a reset answered %s", pick == 4 ? "COEF_CMD" : "CTRL", status_name(result)));
        else if (pick == 4)
          reference.coef.write(lane, !ctrl_value[3], address, word);
      end
      ring_wait(request);
      result = ring_result(request, value);
      ring_wait(closing);
      if (result != ST_OK) begin
        bench_error($sformatf("RESET write of %04b answered %s", domains, status_name(result)));
        place_on_word = 1'b0;
        if (core_reset_pending) begin
          core_reset_pending = 1'b0;
          replay_log(0);
        end
        for (int b = 0; b < 2; b++) begin
          gap_watch[b] = 1'b0;
          reference.mode[b] = CHECK_SKIP_ONCE;
        end
        return;
      end
      seen_ok = 1'b0;
      foreach (probe[n]) begin
        result = ring_result(probe[n], value);
        if (result == ST_OK && n > 0)
          seen_ok = 1'b1;
        else if (result != ST_BUSY || seen_ok)
          bench_error($sformatf("RESET probe %0d of a %04b sequence answered %s%s", n, domains, status_name(result),
                                seen_ok ? " after an OK probe" : ""));
      end
      for (int attempt = 0; attempt < 40; attempt++) begin
        reg_access(1'b0, REG_RESET, 32'h0, ACTION_NONE, result, value);
        if (result == ST_OK && value[3:0] == 4'h0)
          break;
        if (attempt == 39)
          bench_error($sformatf("a %04b sequence with every clock running never ended", domains));
      end

      // streams, a quiesced band resumed by the gap monitor
      if (core_reset_pending)
        place_pending_core();
      if (reference.swap_pending || domains[0] && ctrl_value[3]) begin
        await_status(32'h18, {27'd0, 1'b0, ctrl_value[3], 3'd0}, 4000.0, "bank after a reset", status);
        reference.ack_swap(core_cycle);
      end

      // capture and obs domain
      if (domains[3]) begin
        read_status(status);
        if (!either && cap_state(status) != (was_busy ? CAP_ABORTED : CAP_IDLE))
          bench_error($sformatf("capture state %0d after a %04b reset, expected %0d", cap_state(status), domains,
                                was_busy ? CAP_ABORTED : CAP_IDLE));
        if (cap_state(status) != CAP_ABORTED && cap_state(status) != CAP_IDLE)
          bench_error($sformatf("capture state %0d after a %04b reset", cap_state(status), domains));
        if (status[11] != (obs_stop != 0))
          bench_error($sformatf("STATUS %08x after a %04b reset with obs_clk %s", status, domains,
                                obs_stop != 0 ? "stopped" : "running"));
        cap_expect = cap_state(status);
        reg_access(1'b0, REG_CAP_DATA, 32'h0, ACTION_NONE, result, value);
        if (result != ST_REFUSED)
          bench_error($sformatf("CAP_DATA read after a %04b reset answered %s", domains, status_name(result)));
      end

      if (!domains[3] && either) begin
        await_status(32'h0000_3000, 32'h0000_3000, 4000.0, "capture stopped by obs_run", status);
        cap_expect = CAP_ABORTED;
      end

      if (pick == 4) begin
        read_coefficient(lane, address, value);
        if (value != word)
          bench_error($sformatf("coefficient lane %0d word %03x reads %08x after a reset, written %08x just before it",
                                lane, address, value, word));
      end
      resume_traffic($sformatf("a %04b reset drawn with request %0d", domains, pick));
      drawn_resets++;
      for (int b = 0; b < 2; b++)
        if (quiesced[b] && gap_watch[b]) begin
          gap_watch[b] = 1'b0;
          bench_error($sformatf("band %s: %s after a %04b reset", b ? "B" : "A",
                                gap_end[b] < 0 ? "no in_ready gap of 24 cycles" : "no DAC word", domains));
          reference.mode[b] = CHECK_SKIP_ONCE;
          reference.match(b, core_cycle);
        end
    endtask

    // A capture that obs_clk leaves unfinished, and one behind a proper stop of
    // obs_clk, each ended by an obs reset that runs without obs_clk
    task obs_cases();
      bit [31:0] value;
      bit [31:0] status;
      int        result;
      int        state;
      real       done_time;
      real       commit_time;
      longint    origin;
      longint    resume;
      longint    edge_ps;

      if (cap_expect == CAP_BUSY) begin
        await_capture(60000.0, state, done_time);
        cap_expect = state;
      end
      start_capture(result);
      if (result != ST_OK)
        bench_error($sformatf("capture start answered %s", status_name(result)));
      wait_core(300);
      obs_enable = 1'b0;
      wait_ring(6);
      read_status(status);
      if (cap_state(status) != CAP_BUSY)
        bench_error($sformatf("capture state %0d with obs_clk stopped in mid-capture", cap_state(status)));
      aimed_reset(4'b1000, 2, 0, 1'b0, 1'b0, edge_ps);
      start_capture(result);
      if (result != ST_OK)
        bench_error($sformatf("capture start after an obs reset with obs_clk stopped answered %s", status_name(result)));
      reg_access(1'b0, REG_CAP_DATA, 32'h0, ACTION_NONE, result, value);
      if (result != ST_BUSY)
        bench_error($sformatf("CAP_DATA read of a capture waiting for obs_clk answered %s", status_name(result)));
      wait_ring(20);
      read_status(status);
      if (!status[11] || status[2] || !status[7] || cap_state(status) != CAP_BUSY)
        bench_error($sformatf("STATUS %08x with obs_clk still stopped after an obs reset", status));
      resume = obs_count;
      obs_enable = 1'b1;
      await_capture(60000.0, state, done_time);
      cap_expect = state;
      if (state != CAP_DONE)
        bench_error($sformatf("capture after an obs reset with obs_clk stopped ended in state %0d", state));
      check_capture(0, 8, resume + 1, resume + 12, done_time, origin);
      check_capture(1016, 8, resume + 1, resume + 12, done_time, origin);
      read_status(status);
      if (status[11] || !status[2] || status[7])
        bench_error($sformatf("STATUS %08x once obs_clk runs again after an obs reset", status));

      // obs_run cleared and obs_clk stopped as firmware does, a start still held in
      // the stopped domain, then the reset
      write_ctrl(ctrl_value & 4'b1011);
      await_status(32'h0000_0084, 32'h0, 4000.0, "obs stop", status);
      obs_enable = 1'b0;
      start_capture(result);
      if (result != ST_OK)
        bench_error($sformatf("capture start with obs_clk stopped answered %s", status_name(result)));
      aimed_reset(4'b1000, 1, 0, 1'b0, 1'b0, edge_ps);
      write_ctrl(ctrl_value | 4'b0100);
      wait_ring(8);
      read_status(status);
      if (!status[11] || status[2] || !status[7] || cap_state(status) != CAP_ABORTED)
        bench_error($sformatf("STATUS %08x with obs_run set and obs_clk stopped after an obs reset", status));
      obs_enable = 1'b1;
      await_status(32'h0000_0884, 32'h0000_0004, 4000.0, "obs restart after a reset", status);
      wait_ring(20);
      read_status(status);
      if (cap_state(status) != CAP_ABORTED)
        bench_error($sformatf("capture state %0d once obs_clk runs after an obs reset removed its start", cap_state(status)));
      start_capture(result);
      commit_time = last_commit_time;
      if (result != ST_OK)
        bench_error($sformatf("capture start after obs_clk restarted answered %s", status_name(result)));
      capture_origin_check(commit_time, "after an obs reset with obs_clk stopped");
    endtask

    // Obs resets asserted around the edge that writes word 1023, so the done toggle
    // is in flight. A reset asserted before that edge must abort the capture, and
    // one asserted four ring cycles after it finds the capture DONE and leaves IDLE.
    task done_sweep();
      int     offsets [6];
      int     result;
      int     aborted;
      int     idle;
      longint first_edge;
      longint done_edge;
      longint edge_ps;
      real    done_time;
      real    ring_ns;
      real    assert_time;

      offsets = '{-1, 0, 1, 2, 3, 5};
      ring_ns = real'(ring_ps) / 1000.0;
      aborted = 0;
      idle = 0;
      foreach (offsets[n]) begin
        post_when_empty();
        start_capture(result);
        if (result != ST_OK)
          bench_error($sformatf("capture start answered %s", status_name(result)));
        first_edge = obs_edge_since(real'(commit_edge_ps(last_commit_time)) / 1000.0);
        done_edge = first_edge + 2 + 1024;
        done_time = obs_edge_time[first_edge] + real'(done_edge - first_edge) * real'(obs_ps) / 1000.0;

        // a packet posted after the next falling edge asserts the obs reset 11.5 ring periods on
        while (tx_data.size() > 0 || $realtime + 11.5 * ring_ns < done_time + offsets[n] * ring_ns)
          @(negedge ring_clk);
        #1;
        aimed_reset(4'b1000, 1 + n % 2, 0, 1'b0, 1'b1, edge_ps);
        assert_time = real'(edge_ps + 3 * ring_ps) / 1000.0;
        if (cap_expect == CAP_ABORTED)
          aborted++;
        else
          idle++;
        if (assert_time < done_time - 0.5 && cap_expect != CAP_ABORTED)
          bench_error($sformatf("obs reset %0.1f ns before word 1023 left capture state %0d", done_time - assert_time, cap_expect));
        if (assert_time > done_time + 4.0 * ring_ns && cap_expect != CAP_IDLE)
          bench_error($sformatf("obs reset %0.1f ns after word 1023 left capture state %0d", assert_time - done_time, cap_expect));
      end
      $display("obs resets at the end of a capture: %0d aborted, %0d idle", aborted, idle);
      if (aborted == 0 || idle == 0)
        bench_error("bench: the obs resets did not straddle the end of a capture");
    endtask

    // por_n for 100 ns from a drawn register state, aimed at a step of one crossing:
    // kind 0 a coefficient read (request, port steps, acknowledge) in core_clk steps,
    // kind 1 a capture start in half obs_clk periods, kind 2 a CTRL change of every
    // field in quarter ring periods.
    function bit near_edge(longint time_ps, longint edge_ps, longint period);
      longint offset;
      offset = ((time_ps - edge_ps) % period + period) % period;
      return offset < 3 || offset > period - 3;
    endfunction

    // Moves an aimed por_n fall off the falling edges at which the bench checks the
    // ports, since a monitor in the same time step as the clear may see either value.
    function longint por_clear_of_monitors(longint fall_ps);
      longint ring_fall_ps;
      ring_fall_ps = longint'(ring_fall_time * 1000.0);
      while (near_edge(fall_ps, core_t0_ps + core_ps / 2, core_ps)
             || near_edge(fall_ps, dac_t0_ps[0] + 2 * core_ps, 4 * core_ps)
             || near_edge(fall_ps, dac_t0_ps[1] + 2 * core_ps, 4 * core_ps)
             || near_edge(fall_ps, ring_fall_ps, ring_ps))
        fall_ps += 5;
      return fall_ps;
    endfunction

    task por_cases();
      ring_packet packet;
      bit [31:0]  value;
      bit [31:0]  status;
      bit [3:0]   target;
      int         kind;
      int         step;
      int         result;
      int         lane;
      int         address;
      longint     aim_ps;
      longint     offset_ps;

      for (int n = 0; n < 24; n++) begin
        kind = n < 12 ? 0 : (n < 18 ? 1 : 2);
        step = kind == 0 ? n : (kind == 1 ? n - 12 : n - 18);

        // drawn register state
        for (int b = 0; b < 2; b++) begin
          valid_mode[b] = $urandom_range(2, 0) == 0 ? VALID_RANDOM : VALID_ALWAYS;
          valid_percent[b] = $urandom_range(95, 40);
        end
        reg_write(REG_COEF_ADDR, {21'd0, 2'($urandom_range(lanes - 1, 0)), 9'($urandom)});
        reg_write(REG_COEF_DATA, $urandom);
        reg_write(REG_CAP_ADDR, $urandom);
        if (kind == 2)
          write_ctrl({ctrl_value[3], 3'($urandom_range(7, 0))});
        else
          write_ctrl({ctrl_value[3], 3'($urandom_range(7, 0)) | 3'b100});
        if (kind == 0 && cap_expect != CAP_BUSY && $urandom_range(1, 0))
          start_capture(result);
        if (kind != 1 && $urandom_range(3, 0) == 0)
          obs_enable = 1'b0;

        // the aimed request
        post_when_empty();
        case (kind)
          0: packet = ring_post(1'b1, 1'b1, 0, REG_COEF_CMD, 32'h2, 6);
          1: begin
            packet = ring_post(1'b1, 1'b1, 0, REG_CAP_CTRL, 32'h1, 6);
            packet.action = ACTION_CAPTURE;
          end
          default: begin
            target = ctrl_value ^ 4'($urandom_range(15, 1));
            packet = ring_post(1'b1, 1'b1, 0, REG_CTRL, {28'd0, target}, 6);
            packet.action = ACTION_CTRL;
          end
        endcase
        wait (packet.commit_cycle >= 0);
        case (kind)
          0: offset_ps = step * core_ps + $urandom_range(int'(core_ps) / 4, 0);
          1: offset_ps = step * obs_ps / 2;
          default: offset_ps = step * ring_ps / 4;
        endcase
        aim_ps = por_clear_of_monitors(offset_ps + commit_edge_ps(packet.commit_time) + 7) - 7 - now_ps();
        if (aim_ps > 0)
          #(ns(aim_ps));
        power_on_reset(100.0);
        ring_wait(packet);

        // every register at its reset value
        wait_ring(2);
        read_id();
        reg_read(REG_CTRL, value);
        if (value != 32'h0)
          bench_error($sformatf("CTRL reads %08x after por_n", value));
        reg_read(REG_RESET, value);
        if (value != 32'h0)
          bench_error($sformatf("RESET reads %08x after por_n", value));
        reg_read(REG_COEF_ADDR, value);
        if (value != 32'h0)
          bench_error($sformatf("COEF_ADDR reads %08x after por_n", value));
        reg_read(REG_COEF_DATA, value);
        if (value != 32'h0)
          bench_error($sformatf("COEF_DATA reads %08x after por_n", value));
        reg_read(REG_CAP_ADDR, value);
        if (value != 32'h0)
          bench_error($sformatf("CAP_ADDR reads %08x after por_n", value));
        read_status(status);
        if (status != (obs_enable ? 32'h0 : 32'h800))
          bench_error($sformatf("STATUS %08x after por_n aimed %0d ps into a %s", status, offset_ps,
                                kind == 0 ? "coefficient read" : (kind == 1 ? "capture start" : "CTRL change")));
        reg_access(1'b0, REG_CAP_DATA, 32'h0, ACTION_NONE, result, value);
        if (result != ST_REFUSED)
          bench_error($sformatf("CAP_DATA read after por_n answered %s", status_name(result)));
        if (!obs_enable) begin
          obs_enable = 1'b1;
          await_status(32'h0000_0800, 32'h0, 1000.0, "obs reset after obs_clk starts", status);
        end

        // a coefficient read and both streams work again
        lane = $urandom_range(lanes - 1, 0);
        address = coef_address($urandom_range(1, 0), $urandom_range(3, 0), $urandom_range(1, 0), 0);
        read_coefficient(lane, address, value);
        if (value != reference.coef.word[lane][1][address])
          bench_error($sformatf("coefficient lane %0d word %03x reads %08x after por_n, holds %08x",
                                lane, address, value, reference.coef.word[lane][1][address]));
        resume_traffic("por_n from a drawn register state");
        por_runs++;
      end
    endtask

    // Bank 1 active with both bands idle, then a core reset and a CTRL write of bank 0
    // committed offset ring cycles behind it, just after the release, while bank 1 may
    // still be moving down the lanes. The lanes must settle on bank 0, and STATUS must
    // not show them settled before they are. Band B then streams on bank 0. The ring
    // runs at period_ps for the case.
    task bank_after_core_reset(bit [3:0] domains, int offset, int lead, longint period_ps);
      longint     drawn_ps;
      ring_packet request;
      ring_packet change;
      ring_packet command;
      ring_packet poll [$];
      bit [31:0]  value;
      bit [31:0]  status;
      bit [31:0]  seen [$];
      int         result;
      string      what;

      what = $sformatf("a %04b reset on bank 1 with bank 0 written %0d cycles of %0d ps behind it", domains, offset, period_ps);

      // both bands off and idle, bank 1 active
      for (int b = 0; b < 2; b++)
        valid_mode[b] = VALID_OFF;
      wait_core(400);
      if (ctrl_value[1:0] != 2'b00)
        set_bands(1'b0, 1'b0);
      await_status(32'h0003_0003, 32'h0, 4000.0, "both bands off before a core reset on bank 1", status);
      wait_core(100);
      if (!ctrl_value[3])
        swap_banks();
      // with both bands idle no frame may have closed the swap in the reference yet
      wait_core(40);
      if (reference.swap_pending)
        reference.resolve_swap();
      clear_set_flags();
      reg_write(REG_COEF_ADDR, 32'h0);

      // ring period for this case
      post_when_empty();
      wait_ring(4);
      drawn_ps = ring_ps;
      ring_ps = period_ps;
      wait_ring(2);

      // the RESET write, the CTRL write behind it, and STATUS reads back to back with
      // one coefficient command among them
      post_when_empty();
      request = ring_post(1'b1, 1'b1, 0, REG_RESET, {28'd0, domains}, 6);
      request.action = ACTION_RESET;
      ring_filler(offset - 6);
      change = ring_post(1'b1, 1'b1, 0, REG_CTRL, {28'd0, 1'b0, ctrl_value[2:0]}, 6);
      change.action = ACTION_CTRL;
      bank_watch = 1'b1;
      bank_settled = 1'b0;
      poll.push_back(ring_post(1'b1, 1'b0, 0, REG_STATUS, 32'h0, 6));
      command = ring_post(1'b1, 1'b1, 0, REG_COEF_CMD, 32'h2, 6);
      for (int n = 0; n < 7; n++)
        poll.push_back(ring_post(1'b1, 1'b0, 0, REG_STATUS, 32'h0, 6));
      ring_wait(poll[$]);
      result = ring_result(request, value);
      if (result != ST_OK)
        bench_error($sformatf("RESET write of %04b answered %s", domains, status_name(result)));
      result = ring_result(change, value);
      if (result != ST_OK)
        bench_error($sformatf("CTRL write behind %s answered %s", what, status_name(result)));
      foreach (poll[n]) begin
        result = ring_result(poll[n], status);
        if (result != ST_OK)
          bench_error($sformatf("STATUS read after %s answered %s", what, status_name(result)));
        seen.push_back(status);
      end
      result = ring_result(command, value);
      if (result == ST_OK && seen[0][4] && seen[1][4])
        bench_error($sformatf("COEF_CMD answered OK between two STATUS reads with a swap pending, after %s", what));
      if (seen[$][15])
        bench_error($sformatf("STATUS %08x, the sequence still runs 2 us after %s", seen[$], what));
      if (!bank_settled)
        await_status(32'h10, 32'h0, 4000.0, {"swap pending after ", what}, status);
      place_core_reset(ctrl_value[3]);

      // band B streams on bank 0, with STATUS read throughout
      valid_mode[1] = VALID_ALWAYS;
      set_bands(1'b0, 1'b1);
      poll.delete();
      ring_filler(lead);
      for (int n = 0; n < 10; n++)
        poll.push_back(ring_post(1'b1, 1'b0, 0, REG_STATUS, 32'h0, 6));
      ring_wait(poll[$]);
      foreach (poll[n])
        void'(ring_result(poll[n], status));
      if (!status[1])
        bench_error($sformatf("STATUS %08x, band B is not running after %s", status, what));
      valid_mode[1] = VALID_OFF;
      wait_core(400);
      read_status(status);
      post_when_empty();
      wait_ring(4);
      ring_ps = drawn_ps;
      wait_ring(2);
      bank_watch = 1'b0;
      bank_cases++;
    endtask

    task test_reset_cases();
      bit [3:0] aimed_sets [3];
      bit [3:0] domains;
      int       variant;
      int       access;
      int       result;
      longint   edge_ps;

      start_up(2047, 1'b0);
      load_shadow(COEF_RANDOM, bins_for(2047));
      swap_banks();
      load_shadow(COEF_RANDOM, bins_for(2047));
      obs_enable = 1'b1;
      for (int b = 0; b < 2; b++)
        valid_mode[b] = VALID_ALWAYS;
      write_ctrl({ctrl_value[3], 3'b111});
      wait_core(300);

      // sets that quiesce no FIFO, aimed to the ring cycle
      aimed_sets = '{4'b1000, 4'b0111, 4'b1111};
      for (int n = 0; n < 12; n++) begin
        domains = aimed_sets[n % 3];
        variant = (n / 3) % 3;
        if (domains == 4'b1000 || (domains == 4'b1111 && n > 6))
          access = 2;
        else
          access = n < 6 ? 0 : 1;
        // the first coefficient command must not meet the swap that follows a core reset on bank 1
        if (variant == 0 && access < 2 && ctrl_value[3])
          swap_banks();
        if (n == 0)
          start_capture(result);
        clear_set_flags();
        aimed_reset(domains, variant, access, variant != 0 && n != 8, 1'b0, edge_ps);
      end

      // every set, from a drawn start state, to its end
      for (int n = 0; n < 21; n++) begin
        clear_set_flags();
        random_reset(n < 15 ? 4'(n + 1) : 4'(1 << ((n - 15) % 3)));
      end

      obs_cases();
      done_sweep();
      por_cases();

      // bank_sel written back during the lanes' restart on bank 1
      for (int n = 0; n < 12; n++)
        bank_after_core_reset(n % 2 ? 4'b0101 : 4'b0001, 12 + n % 3, n / 6, ring_ps);
      // At the drawn period the request falls 4, 5, 9 or more core_clk edges after the
      // release, since two ring cycles are just over nine core cycles, and never at the
      // eighth (frame edge 7), the only edge that splits the lanes at LANES 3. A ring
      // period of eight core cycles and 100 ps puts it there when CTRL commits one ring
      // cycle after the release, and stays below 20 MHz.
      for (int n = 0; n < 6; n++)
        bank_after_core_reset(n % 2 ? 4'b0101 : 4'b0001, 10 + n / 2, 0, 8 * core_ps + 100);
      drain();
      check_model_coverage();
      $display("reset cases: %0d aimed sequences, %0d core releases timed, %0d frame restarts, %0d drawn resets, %0d FIFO losses counted, %0d por_n, %0d bank restarts (%0d STATUS reads)",
               aimed_runs, release_checks, frame_checks, drawn_resets, resumed_bands, por_runs, bank_cases, bank_reads);
      if (aimed_runs < 14 || release_checks == 0 || drawn_resets < 21 || resumed_bands < 8 || por_runs < 24 || bank_cases < 18)
        bench_error("bench: reset cases left out");
    endtask

    // TEST: UNDERRUN
    task starve(bit [1:0] bands);
      for (int b = 0; b < 2; b++)
        if (bands[b])
          valid_mode[b] = VALID_OFF;
      wait_core(400);
    endtask

    task feed(bit [1:0] bands);
      for (int b = 0; b < 2; b++)
        if (bands[b])
          valid_mode[b] = VALID_ALWAYS;
      wait_core(400);
    endtask

    // Band clock rising edges in (from_ps, to_ps], from the clock's own grid
    function longint grid_edges(int b, longint from_ps, longint to_ps);
      longint period;
      period = 4 * core_ps;
      return floor_div(to_ps - dac_t0_ps[b], period) - floor_div(from_ps - dac_t0_ps[b], period);
    endfunction

    // The first band clock edge after commit_ps follows it by lead_ps or more, and the
    // edge before it is not within the guard
    function bit edge_ahead(int b, longint commit_ps, longint lead_ps);
      longint period;
      longint next_ps;
      period = 4 * core_ps;
      next_ps = dac_t0_ps[b] + (floor_div(commit_ps - dac_t0_ps[b], period) + 1) * period;
      return next_ps - commit_ps >= lead_ps && next_ps - commit_ps <= period - 1000;
    endfunction

    // The next rising edge of band clock b is left out, within the current ring cycle
    task hold_next_edge(int b);
      longint period;
      longint next_ps;
      period = 4 * core_ps;
      next_ps = dac_t0_ps[b] + (floor_div(now_ps() - dac_t0_ps[b], period) + 1) * period;
      dac_pause[b] = 1'b1;
      #(ns(next_ps - now_ps() + 1000));
      dac_pause[b] = 1'b0;
      if ($realtime > ring_fall_time + real'(ring_ps) / 1000.0 - 1.0)
        bench_error("bench: a held band clock edge ran into the next ring cycle");
    endtask

    // Commit edge of a packet posted now, just after a falling ring_clk edge
    function longint commit_if_posted();
      return longint'(ring_fall_time * 1000.0) + 7 * ring_ps + (ring_ps - ring_ps / 2);
    endfunction

    // A clear of the flags in bits, with STATUS reads decided at C + 2, while the
    // clear still crosses, and at C + 7, the latency limit. The commit is placed so
    // that the third band clock edge after it follows the first read's decision.
    task aimed_clear(bit [1:0] bits, string what);
      ring_packet clear;
      ring_packet early;
      ring_packet late;
      bit [31:0]  value;
      bit [1:0]   window;
      longint     lead_ps;
      bit         placed;
      int         result;

      lead_ps = 2 * ring_ps - 8 * core_ps + 1000;
      post_when_empty();
      placed = 1'b0;
      for (int n = 0; n < 40 && !placed; n++) begin
        placed = 1'b1;
        for (int b = 0; b < 2; b++)
          if (bits[b] && !edge_ahead(b, commit_if_posted(), lead_ps))
            placed = 1'b0;
        if (!placed) begin
          @(negedge ring_clk);
          #1;
        end
      end
      if (!placed)
        bench_error("bench: no ring cycle places the clear after a band clock edge");
      clear = ring_post(1'b1, 1'b1, 0, REG_UNDERRUN, {30'd0, bits}, 6);
      early = ring_post(1'b1, 1'b0, 0, REG_STATUS, 32'h0, 5);
      late = ring_post(1'b1, 1'b0, 0, REG_STATUS, 32'h0, 6);
      ring_wait(late);
      result = ring_result(clear, value);
      if (result != ST_OK)
        bench_error($sformatf("UNDERRUN write of %0d answered %s", bits, status_name(result)));

      flag_context = {what, ", read 2 ring cycles after the clear"};
      if (ring_result(early, value) != ST_OK)
        bench_error("ring: STATUS read 2 ring cycles after a clear was not served");
      flag_context = {what, ", read 7 ring cycles after the clear"};
      if (ring_result(late, value) != ST_OK)
        bench_error("ring: STATUS read 7 ring cycles after a clear was not served");
      flag_context = "";
      for (int b = 0; b < 2; b++) begin
        if (!bits[b])
          continue;
        window = read_window(early, b);
        if (window != ONLY_1)
          bench_error($sformatf("bench: the clear of band %s can show at C + 2, the flag's rules give %s",
                                b ? "B" : "A", values_name(window)));
        window = read_window(late, b);
        if (window != ONLY_0)
          bench_error($sformatf("bench: the clear of band %s need not show at C + 7, the flag's rules give %s",
                                b ? "B" : "A", values_name(window)));
      end
    endtask

    // Band b switched off while its clock is held, so that the FIFO holds a known
    // number of words when the gate closes
    task stop_with_words(int b);
      bit [31:0] status;
      longint    words;
      longint    delivered;
      bit [1:0]  values;

      // a full FIFO, with the read side's view of it current
      dac_pause[b] = 1'b1;
      wait_core(300);
      dac_pause[b] = 1'b0;
      wait_core(100);
      values = flag_model[b].values();
      if (values[1]) begin
        reg_write(REG_UNDERRUN, 32'h1 << b);
        wait_ring(8);
      end
      expect_flags(2'b00, $sformatf("band %s full before it is switched off", b ? "B" : "A"));

      // off behind the held clock, and every reserved word in the FIFO
      dac_pause[b] = 1'b1;
      wait_core(20);
      if (b == 0)
        set_bands(1'b0, ctrl_value[1]);
      else
        set_bands(ctrl_value[0], 1'b0);
      await_status(32'h1 << (16 + b), 32'h0, 4000.0, "core band gate behind a held band clock", status);
      wait_core(40);
      reference.match(b, core_cycle);
      words = reference.candidate[0].model.stream[b].size() - reference.pending_words(b);
      if (words < 20)
        bench_error($sformatf("bench: %0d words in the band %s FIFO when its clock restarts behind band_on 0", words, b ? "B" : "A"));

      // the gate closes with the FIFO holding words
      fill_floor[b] = int'(words);
      floor_delay[b] = 3;
      delivered = dac_words[b];
      dac_off_cycle[b] = core_cycle;
      dac_pause[b] = 1'b0;
      wait_ring(12);
      if (dac_words[b] - delivered != 3)
        bench_error($sformatf("band %s: %0d DAC words after its clock restarted behind band_on 0, the gate closes at the third edge",
                              b ? "B" : "A", dac_words[b] - delivered));
      expect_flags(2'b00, $sformatf("band %s switched off with %0d words in its FIFO", b ? "B" : "A", words));
      fill_floor[b] = -1;

      // on again, resuming with the words held
      set_bands(1'b1, 1'b1);
      wait_core(400);
      expect_flags(2'b00, $sformatf("band %s switched on again", b ? "B" : "A"));
    endtask

    // A clear of every flag that the ports leave possibly set
    task clear_and_wait();
      bit [1:0] bits;
      bit [1:0] values;
      bits = 2'b00;
      for (int b = 0; b < 2; b++) begin
        values = flag_model[b].values();
        bits[b] = values[1];
      end
      if (bits == 2'b00)
        return;
      reg_write(REG_UNDERRUN, {30'd0, bits});
      wait_ring(8);
    endtask

    // Band b primed and switched off with three words left behind its held clock, so
    // that the FIFO runs empty at the last edge before the gate closes. The read side
    // stays primed behind the closed gate and finds the FIFO empty once it opens.
    task stop_as_empty(int b);
      bit [31:0] status;
      longint    first;
      longint    words;

      // three blocks, of which nine words reach the DAC
      first = transfers[b];
      valid_mode[b] = VALID_ALWAYS;
      while (transfers[b] < first + 12) begin
        @(negedge core_clk);
        #1;
      end
      valid_mode[b] = VALID_OFF;
      first = dac_words[b];
      for (int n = 0; n < 400 && dac_words[b] < first + 9; n++) begin
        if (b == 0)
          @(negedge daca_clk);
        else
          @(negedge dacb_clk);
        #1;
      end
      dac_pause[b] = 1'b1;
      if (dac_words[b] != first + 9)
        bench_error($sformatf("bench: band %s delivered %0d of its twelve words", b ? "B" : "A", dac_words[b] - first));

      // off behind the held clock
      if (b == 0)
        set_bands(1'b0, ctrl_value[1]);
      else
        set_bands(ctrl_value[0], 1'b0);
      await_status(32'h1 << (16 + b), 32'h0, 4000.0, "core band gate behind a held band clock", status);
      wait_core(40);
      reference.match(b, core_cycle);
      words = reference.candidate[0].model.stream[b].size() - reference.pending_words(b);
      if (words != 3)
        bench_error($sformatf("bench: %0d words in the band %s FIFO where three were left", words, b ? "B" : "A"));
      fill_floor[b] = int'(words);
      floor_delay[b] = 3;
      first = dac_words[b];
      dac_off_cycle[b] = core_cycle;
      dac_pause[b] = 1'b0;
      wait_ring(12);
      fill_floor[b] = -1;
      if (dac_words[b] - first != 3)
        bench_error($sformatf("band %s: %0d DAC words from a FIFO of three after its clock restarted behind band_on 0",
                              b ? "B" : "A", dac_words[b] - first));

      // an empty FIFO behind a closed gate sets nothing, before or after a clear
      expect_flags(2'b00, $sformatf("band %s stopped as its FIFO ran empty", b ? "B" : "A"));
      reg_write(REG_UNDERRUN, 32'h1 << b);
      wait_ring(12);
      expect_flags(2'b00, $sformatf("band %s cleared behind a closed gate with its FIFO empty", b ? "B" : "A"));

      // on again with nothing to deliver
      set_bands(1'b1, 1'b1);
      wait_core(100);
      expect_flags(2'b01 << b, $sformatf("band %s switched on with its read side primed and its FIFO empty", b ? "B" : "A"));
      reg_write(REG_UNDERRUN, 32'h1 << b);
      wait_ring(8);
    endtask

    // A sequence that quiesces FIFOs holding words, so that the stop of the read
    // side is the quiesce and sets no flag
    task reset_with_words(bit [3:0] domains);
      for (int b = 0; b < 2; b++)
        dac_pause[b] = 1'b1;
      wait_core(300);
      for (int b = 0; b < 2; b++)
        dac_pause[b] = 1'b0;
      wait_core(100);
      clear_and_wait();
      for (int b = 0; b < 2; b++)
        dac_pause[b] = 1'b1;
      starve(2'b11);
      for (int b = 0; b < 2; b++) begin
        reference.match(b, core_cycle);
        fill_floor[b] = int'(reference.candidate[0].model.stream[b].size() - reference.pending_words(b));
        floor_delay[b] = 3;
        if (fill_floor[b] < 20)
          bench_error($sformatf("bench: %0d words in the band %s FIFO before a %04b reset", fill_floor[b], b ? "B" : "A", domains));
        dac_pause[b] = 1'b0;
      end
      wait_core(16);
      reset_with_clear(domains, 2'b00);
      for (int b = 0; b < 2; b++)
        fill_floor[b] = -1;
      expect_flags(2'b00, $sformatf("after a %04b reset that quiesced full FIFOs", domains));
    endtask

    // A clear of band b aimed at the edge S at which its FIFO runs empty, with wanted
    // band clock edges in (C, S]. A set after the commit C is never cleared, so the
    // flag ends 1 for every wanted count from 1 on. At one edge the FIFO is found
    // empty at the first edge after C, and at two it loads its last word there.
    task clear_at_set_edge(int b, int wanted, output int reached);
      ring_packet clear;
      bit [31:0]  value;
      bit [31:0]  status;
      bit [1:0]   values;
      longint     set_ps;
      longint     commit_ps;
      longint     remaining;
      longint     edges;
      int         result;
      string      band;

      reached = -1;
      band = b ? "B" : "A";

      // a FIFO filled behind a held band clock, then its words alone, with the flag at 0
      clear_and_wait();
      valid_mode[b] = VALID_ALWAYS;
      wait_core(300);
      dac_pause[b] = 1'b1;
      wait_core(300);
      valid_mode[b] = VALID_OFF;
      wait_core(200);
      dac_pause[b] = 1'b0;
      repeat (8) begin
        if (b == 0)
          @(negedge daca_clk);
        else
          @(negedge dacb_clk);
      end
      #1;
      reference.match(b, core_cycle);
      remaining = reference.candidate[0].model.stream[b].size() - reference.pending_words(b);
      values = flag_model[b].values();
      if (!last_word[b] || remaining < 16 || values != ONLY_0) begin
        starve(2'b01 << b);
        return;
      end
      set_ps = band_edge_ps[b][$] + (remaining + 1) * 4 * core_ps;

      // the ring cycle whose commit leaves the wanted edges before the set edge. The
      // commit moves by more than a band clock period per ring cycle, so where it would
      // pass the wanted count, one band clock edge ahead of it is held back instead.
      post_when_empty();
      forever begin
        commit_ps = commit_if_posted();
        edges = grid_edges(b, commit_ps, set_ps);
        if (edges == wanted - 1 && edge_ahead(b, commit_ps, 1000)) begin
          hold_next_edge(b);
          set_ps += 4 * core_ps;
          edges = wanted;
        end
        if (edges == wanted && edge_ahead(b, commit_ps, 1000))
          break;
        if (edges < wanted) begin
          starve(2'b01 << b);
          return;
        end
        @(negedge ring_clk);
        #1;
      end
      first_gap_ps[b] = -1;
      clear = ring_post(1'b1, 1'b1, 0, REG_UNDERRUN, 32'h1 << b, 6);
      ring_wait(clear);
      result = ring_result(clear, value);
      if (result != ST_OK)
        bench_error($sformatf("UNDERRUN write answered %s", status_name(result)));
      for (int n = 0; n < 80 && first_gap_ps[b] < 0; n++) begin
        if (b == 0)
          @(negedge daca_clk);
        else
          @(negedge dacb_clk);
      end
      if (first_gap_ps[b] < 0) begin
        bench_error($sformatf("band %s: the DAC still delivers 80 band clock edges after the FIFO should have run empty", band));
        starve(2'b01 << b);
        return;
      end
      reached = int'(grid_edges(b, commit_ps, first_gap_ps[b]));
      wait_ring(8);

      values = flag_model[b].values();
      if (reached >= 1 && values != ONLY_1)
        bench_error($sformatf("bench: band %s, a set %0d band clock edges after the clear's commit leaves the flag at %s, the rule gives 1",
                              band, reached, values_name(values)));
      flag_context = $sformatf("clear committed %0d band clock edges ahead of the set edge", reached);
      read_status(status);
      flag_context = "";
    endtask

    // A ring-requested reset with an UNDERRUN write committed six cycles into it
    task reset_with_clear(bit [3:0] domains, bit [1:0] bits);
      ring_packet request;
      ring_packet clear;
      bit [31:0]  value;
      bit [31:0]  status;
      int         result;

      request = ring_post(1'b1, 1'b1, 0, REG_RESET, {28'd0, domains}, 6);
      request.action = ACTION_RESET;
      clear = ring_post(1'b1, 1'b1, 0, REG_UNDERRUN, {30'd0, bits}, 6);
      ring_wait(clear);
      result = ring_result(request, value);
      if (result != ST_OK)
        bench_error($sformatf("RESET write of %04b answered %s", domains, status_name(result)));
      result = ring_result(clear, value);
      if (result != ST_OK)
        bench_error($sformatf("UNDERRUN write inside a %04b reset sequence answered %s", domains, status_name(result)));
      for (int attempt = 0; attempt < 40; attempt++) begin
        reg_access(1'b0, REG_RESET, 32'h0, ACTION_NONE, result, value);
        if (result == ST_OK && value[3:0] == 4'h0)
          break;
        if (attempt == 39)
          bench_error($sformatf("a %04b sequence never ended", domains));
      end
      if (domains[0]) begin
        place_core_reset(ctrl_value[3]);
        if (ctrl_value[3]) begin
          await_status(32'h8, 32'h8, 20000.0, "bank after a core reset", status);
          reference.ack_swap(core_cycle);
        end
      end else begin
        for (int b = 0; b < 2; b++)
          if (domains[b + 1])
            reference.mode[b] = CHECK_SKIP_ONCE;
      end
    endtask

    task test_underrun();
      bit [31:0] value;
      int        result;
      int        reached;
      int        wanted [4];

      start_up(2047, 1'b0);
      load_shadow(COEF_RANDOM, bins_for(2047));
      swap_banks();
      load_shadow(COEF_RANDOM, bins_for(2047));
      for (int b = 0; b < 2; b++)
        valid_mode[b] = VALID_ALWAYS;
      set_bands(1'b1, 1'b1);
      wait_core(800);
      expect_flags(2'b00, "both bands streaming");

      // one band starved, the other streaming
      for (int b = 0; b < 2; b++) begin
        starve(2'b01 << b);
        expect_flags(2'b01 << b, $sformatf("band %s starved", b ? "B" : "A"));
        aimed_clear(2'b01 << b, $sformatf("band %s cleared", b ? "B" : "A"));
        expect_flags(2'b00, $sformatf("band %s cleared", b ? "B" : "A"));
        feed(2'b01 << b);
        expect_flags(2'b00, $sformatf("band %s fed again", b ? "B" : "A"));
      end

      // register rules
      starve(2'b11);
      expect_flags(2'b11, "both bands starved");
      reg_access(1'b0, REG_UNDERRUN, 32'h0, ACTION_NONE, result, value);
      if (result != ST_REFUSED)
        bench_error($sformatf("read of UNDERRUN answered %s", status_name(result)));
      reg_write(REG_UNDERRUN, 32'h0);
      wait_ring(8);
      expect_flags(2'b11, "after a write of 0 to UNDERRUN");
      reg_write(REG_UNDERRUN, 32'hFFFF_FFFC);
      wait_ring(8);
      expect_flags(2'b11, "after a write of FFFFFFFC to UNDERRUN");
      reg_write(REG_UNDERRUN, 32'h2);
      wait_ring(8);
      expect_flags(2'b01, "after a clear of band B alone");
      reg_write(REG_UNDERRUN, 32'h2);
      wait_ring(8);
      expect_flags(2'b01, "after a clear of band B at 0");

      // a clear waits while the band clock is held
      dac_pause[0] = 1'b1;
      wait_core(8);
      reg_write(REG_UNDERRUN, 32'h1);
      wait_ring(12);
      expect_flags(2'b01, "with a clear waiting for a held band clock");
      dac_pause[0] = 1'b0;
      wait_ring(8);
      expect_flags(2'b00, "once the held band clock runs again");

      // a band switched off with words in its FIFO
      feed(2'b11);
      expect_flags(2'b00, "both bands fed again");
      for (int b = 0; b < 2; b++)
        stop_with_words(b);

      // the gate closing as the FIFO runs empty
      for (int b = 0; b < 2; b++) begin
        starve(2'b01 << b);
        reg_write(REG_UNDERRUN, 32'h1 << b);
        wait_ring(8);
        stop_as_empty(b);
      end

      // a clear meeting the set edge
      wanted = '{1, 2, 3, 4};
      for (int b = 0; b < 2; b++)
        foreach (wanted[n]) begin
          reached = -1;
          for (int attempt = 0; attempt < 4 && reached != wanted[n]; attempt++)
            clear_at_set_edge(b, wanted[n], reached);
          if (reached != wanted[n])
            bench_error($sformatf("bench: no clear of band %s placed %0d band clock edges ahead of the set edge",
                                  b ? "B" : "A", wanted[n]));
        end

      // resets that quiesce full FIFOs
      feed(2'b11);
      reset_with_words(4'b0001);
      feed(2'b11);
      reset_with_words(4'b0110);

      // resets: core alone keeps the flags, a DAC domain clears its own, por_n both
      feed(2'b11);
      starve(2'b11);
      expect_flags(2'b11, "both bands starved before a core reset");
      reset_with_clear(4'b0001, 2'b10);
      expect_flags(2'b01, "after a core reset with a clear of band B inside it");
      feed(2'b10);
      starve(2'b10);
      expect_flags(2'b11, "band B starved again");
      reset_with_clear(4'b0010, 2'b00);
      expect_flags(2'b10, "after a daca reset");
      feed(2'b01);
      starve(2'b01);
      expect_flags(2'b11, "band A starved again");
      reset_with_clear(4'b0100, 2'b00);
      expect_flags(2'b01, "after a dacb reset");
      feed(2'b10);
      starve(2'b10);
      expect_flags(2'b11, "band B starved before por_n");
      power_on_reset(100.0);
      wait_ring(2);
      read_id();
      expect_flags(2'b00, "after por_n");
      check_model_coverage();
    endtask
  endclass

  sequences run;

  // WATCHDOG
  initial begin : watchdog
    #1;
    while (watchdog_ns == 0.0)
      #100;
    #(watchdog_ns);
    bench_error($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
    $display("BENCH FAIL");
    $finish;
  end

  // MAIN
  initial begin : main
    real period_ns;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 11.111;
    void'($urandom(seed));
    core_ps = longint'(period_ns * 1000.0);
    for (int b = 0; b < 2; b++) begin
      dac_offset_ps[b] = longint'($urandom_range(int'(4 * core_ps - 1), 0));
      in_valid[b] = 1'b0;
      in_word[b] = '0;
    end
    // asynchronous clocks get a period up to 0.8 % off nominal so their phase drifts
    ring_ps = 50000 + $urandom_range(400, 50);
    obs_ps = 22222 + $urandom_range(177, 22);
    obs_base = $urandom;
    obs_step_inverse = 32'h1;
    for (int n = 0; n < 5; n++)
      obs_step_inverse = obs_step_inverse * (32'd2 - OBS_STEP * obs_step_inverse);
    obs_enable = 1'b1;
    $display("test %s, seed %0d, periods %0d, %0d, %0d, %0d ps", test_name, seed, core_ps, 4 * core_ps, obs_ps, ring_ps);

    fork
      run_core_clock();
      run_dac_clock(0);
      run_dac_clock(1);
      run_obs_clock();
      run_ring_clock();
    join_none

    for (int b = 0; b < 2; b++) begin
      flag_model[b] = new();
      ctrl_change_ps[b].push_back(0);
      ctrl_change_on[b].push_back(1'b0);
      note_flag(b, 0);
    end
    run = new();
    case (test_name)
      "workload": begin watchdog_ns = 3000000.0; run.test_workload(); end
      "idle": begin watchdog_ns = 300000.0; run.test_idle(); end
      "identity": begin watchdog_ns = 300000.0; run.test_identity(); end
      "saturation": begin watchdog_ns = 3000000.0; run.test_saturation(); end
      "backpressure": begin watchdog_ns = 400000.0; run.test_backpressure(); end
      "ring": begin watchdog_ns = 1500000.0; run.test_ring(); end
      "capture": begin watchdog_ns = 900000.0; run.test_capture(); end
      "clock_stop": begin watchdog_ns = 1000000.0; run.test_clock_stop(); end
      "resets": begin watchdog_ns = 1500000.0; run.test_resets(); end
      "reset_cases": begin watchdog_ns = 3000000.0; run.test_reset_cases(); end
      "underrun": begin watchdog_ns = 1000000.0; run.test_underrun(); end
      default: bench_error($sformatf("unknown test %s", test_name));
    endcase
    if (reference != null)
      run.check_flags_at_end();

    $display("band A: %0d samples in, %0d DAC words checked; band B: %0d in, %0d checked",
             transfers[0], reference == null ? 0 : reference.total_matched[0],
             transfers[1], reference == null ? 0 : reference.total_matched[1]);
    if (reference != null && reference.max_candidates > 1)
      $display("bank candidates at most %0d", reference.max_candidates);
    $display("%0d errors", error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  end

endmodule
