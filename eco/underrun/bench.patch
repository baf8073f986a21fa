--- a/model/dpd_model_pkg.sv
+++ b/model/dpd_model_pkg.sv
@@ -311,4 +311,241 @@
     endfunction
   endclass
 
+  // UNDERRUN FLAG
+  // Possible values of a one-bit condition: bit n is set where the value n can hold.
+  localparam bit [1:0] ONLY_0    = 2'b01;
+  localparam bit [1:0] ONLY_1    = 2'b10;
+  localparam bit [1:0] ANY_VALUE = 2'b11;
+
+  // Where a state stands in a ring-requested sequence that quiesces or resets the FIFO
+  localparam bit [1:0] PHASE_BEFORE = 2'd0;
+  localparam bit [1:0] PHASE_HELD   = 2'd1;   // read side quiesced or in reset, no set
+  localparam bit [1:0] PHASE_AFTER  = 2'd2;
+
+  typedef struct packed {
+    bit       flag;
+    bit       started;         // read side past the start level, delivering or behind a closed gate
+    bit       clear_waiting;   // a clear toggle still crossing to the band clock
+    bit [1:0] phase;
+    bit       reset_done;      // the DAC domain reset has cleared the flag in this sequence
+  } underrun_state_t;
+
+  // Every state of one band's flag that the ports leave possible
+  class dpd_underrun_model;
+    underrun_state_t state [$];
+    bit              hold_window;    // a sequence that quiesces the FIFO runs
+    bit              reset_window;   // and it resets the band's DAC domain
+    bit              moved;          // the last step changed the flag in some state
+    int              sets;           // edges that set the flag in every state
+    int              open_sets;      // edges that set it in some states only
+
+    function new();
+      reset();
+      sets = 0;
+      open_sets = 0;
+    endfunction
+
+    // por_n
+    function void reset();
+      underrun_state_t idle;
+      idle = '0;
+      state.delete();
+      state.push_back(idle);
+      hold_window = 1'b0;
+      reset_window = 1'b0;
+      moved = 1'b1;
+    endfunction
+
+    function bit [1:0] values();
+      bit [1:0] seen;
+      seen = 2'b00;
+      foreach (state[n])
+        seen[state[n].flag] = 1'b1;
+      return seen;
+    endfunction
+
+    function void keep_unique(underrun_state_t item, ref underrun_state_t list [$]);
+      foreach (list[n])
+        if (list[n] == item)
+          return;
+      list.push_back(item);
+    endfunction
+
+    // A write of UNDERRUN with this band's bit at 1 has committed
+    function bit post_clear();
+      bit waiting;
+      waiting = 1'b0;
+      foreach (state[n]) begin
+        waiting |= state[n].clear_waiting;
+        state[n].clear_waiting = 1'b1;
+      end
+      return !waiting;
+    endfunction
+
+    // A DAC domain reset, asynchronous to the band clock
+    function underrun_state_t cleared(underrun_state_t item);
+      item.flag = 1'b0;
+      item.started = 1'b0;
+      item.clear_waiting = 1'b0;
+      item.reset_done = 1'b1;
+      return item;
+    endfunction
+
+    // One edge of the free-running band clock. word: the DAC register loaded a word at
+    // the edge. gate, empty, clear: gate enable, FIFO empty as the read side sees it, and
+    // arrival of a waiting clear. The flag is set where the read side has started, the
+    // gate enable is 1, no quiesce runs and the FIFO is empty, and a set wins over a clear
+    // at the same edge. Returns 0 where no state explains the edge.
+    function bit clock(bit word, bit [1:0] gate, bit [1:0] empty, bit [1:0] clear);
+      underrun_state_t next [$];
+      underrun_state_t grown [$];
+      bit              grown_set [$];
+      underrun_state_t item;
+      underrun_state_t base;
+      bit [1:0]        arrive;
+      int              set_count;
+      int              branches;
+
+      moved = 1'b0;
+      set_count = 0;
+      branches = 0;
+      foreach (state[n]) begin
+        arrive = state[n].clear_waiting ? clear : ONLY_0;
+        grown.delete();
+        grown_set.delete();
+        for (int a = 0; a < 2; a++) begin
+          if (!arrive[a])
+            continue;
+          base = state[n];
+          base.clear_waiting = state[n].clear_waiting && a == 0;
+          if (a == 1)
+            base.flag = 1'b0;
+
+          // held by the sequence at this edge, entered now or still held
+          if (hold_window && !word && base.phase != PHASE_AFTER) begin
+            item = base;
+            item.phase = PHASE_HELD;
+            item.started = 1'b0;
+            grown.push_back(item);
+            grown_set.push_back(1'b0);
+            if (reset_window && !item.reset_done) begin
+              grown.push_back(cleared(item));
+              grown_set.push_back(1'b0);
+            end
+          end
+
+          // delivery as usual, before the sequence holds the FIFO or after it lets go
+          if (hold_window && base.phase == PHASE_HELD) begin
+            if (reset_window && !base.reset_done)
+              continue;
+            base.phase = PHASE_AFTER;
+          end
+          if (word) begin
+            item = base;
+            item.started = 1'b1;
+            grown.push_back(item);
+            grown_set.push_back(1'b0);
+            continue;
+          end
+          // what is known of the fill holds only until a sequence takes the FIFO
+          for (int g = 0; g < 2; g++)
+            for (int e = 0; e < 2; e++) begin
+              if (!gate[g] || !(base.phase == PHASE_BEFORE ? empty[e] : 1'b1))
+                continue;
+              // started, gate open and a word present: a word was due
+              if (base.started && g == 1 && e == 0)
+                continue;
+              item = base;
+              if (base.started && g == 1) begin
+                item.flag = 1'b1;
+                item.started = 1'b0;
+              end
+              grown.push_back(item);
+              grown_set.push_back(base.started && g == 1);
+            end
+        end
+        foreach (grown[k]) begin
+          moved |= grown[k].flag != state[n].flag;
+          if (grown_set[k])
+            set_count++;
+          keep_unique(grown[k], next);
+        end
+        if (!word)
+          branches += grown.size();
+      end
+      if (set_count > 0 && set_count == branches)
+        sets++;
+      else if (set_count > 0)
+        open_sets++;
+      if (next.size() == 0) begin
+        // keep following the flag as if the word had been missing from the FIFO
+        void'(clock(word, gate, ANY_VALUE, clear));
+        return 1'b0;
+      end
+      state = next;
+      return 1'b1;
+    endfunction
+
+    // A sequence that quiesces the FIFO, with or without a reset of the DAC domain
+    function void open_window(bit dac_reset);
+      hold_window = 1'b1;
+      reset_window = dac_reset;
+    endfunction
+
+    // The sequence has ended. Every state has been held at some edge, and a reset
+    // band has been cleared. Returns 0 where no state was ever held.
+    function bit close_windows();
+      underrun_state_t next [$];
+      underrun_state_t item;
+      bit [1:0]        previous;
+      bit              held;
+
+      if (!hold_window)
+        return 1'b1;
+      previous = values();
+      foreach (state[n]) begin
+        if (state[n].phase == PHASE_BEFORE)
+          continue;
+        item = state[n];
+        if (reset_window && !item.reset_done)
+          item = cleared(item);
+        item.phase = PHASE_BEFORE;
+        item.reset_done = 1'b0;
+        keep_unique(item, next);
+      end
+      held = next.size() > 0;
+      if (!held) begin
+        item = '0;
+        next.push_back(item);
+      end
+      state = next;
+      hold_window = 1'b0;
+      reset_window = 1'b0;
+      moved = values() != previous;
+      return held;
+    endfunction
+
+    // A STATUS read has shown the flag. Returns 0 where no state has that value, and
+    // then takes the value as read.
+    function bit adopt(bit value);
+      underrun_state_t next [$];
+      underrun_state_t item;
+      foreach (state[n])
+        if (state[n].flag == value)
+          keep_unique(state[n], next);
+      moved = 1'b0;
+      if (next.size() > 0) begin
+        state = next;
+        return 1'b1;
+      end
+      foreach (state[n]) begin
+        item = state[n];
+        item.flag = value;
+        keep_unique(item, next);
+      end
+      state = next;
+      return 1'b0;
+    endfunction
+  endclass
+
 endpackage
--- a/tb/heuchera_dpd_tb.sv
+++ b/tb/heuchera_dpd_tb.sv
@@ -77,6 +77,7 @@
   localparam bit [7:0] REG_COEF_ADDR = 8'h04;
   localparam bit [7:0] REG_COEF_DATA = 8'h05;
   localparam bit [7:0] REG_COEF_CMD  = 8'h06;
+  localparam bit [7:0] REG_UNDERRUN  = 8'h07;
   localparam bit [7:0] REG_CAP_CTRL  = 8'h08;
   localparam bit [7:0] REG_CAP_ADDR  = 8'h09;
   localparam bit [7:0] REG_CAP_DATA  = 8'h0A;
@@ -201,6 +202,7 @@
       wait (por_requests != por_pulses);
       #0.007;
       por_n = 1'b0;
+      flag_power_on();
       por_pulses = por_requests;
       #(por_low_ns);
       por_n = 1'b1;
@@ -475,6 +477,8 @@
   int     underruns [2] = '{default: 0};
 
   function automatic void dac_monitor(int b, logic valid, logic [31:0] word);
+    if (por_n === 1'b1)
+      flag_edge(b, valid === 1'b1);
     if (reference == null)
       return;
     if (!por_n) begin
@@ -544,6 +548,8 @@
     bit [3:0] previous_ctrl;
     longint   commit_cycle;
     real      commit_time;
+    longint   header_ps;
+    bit       flags_checked;
   endclass
 
   bit [7:0]   tx_data [$];
@@ -574,6 +580,7 @@
     packet.sent[5] = data[7:0];
     packet.length = length;
     packet.commit_cycle = -1;
+    packet.flags_checked = 1'b0;
     for (int n = 0; n < length; n++) begin
       tx_data.push_back(packet.sent[n]);
       tx_frame.push_back(n == 0);
@@ -590,6 +597,7 @@
     packet.commit_cycle = core_cycle;
     packet.commit_time = $realtime;
     last_commit_time = $realtime;
+    flag_commit(packet, data);
     if (reference == null)
       return;
     case (packet.action)
@@ -670,6 +678,8 @@
       hist_frame[slot] = tx_frame.pop_front();
       hist_packet[slot] = tx_packet.pop_front();
       hist_position[slot] = tx_position.pop_front();
+      if (hist_position[slot] == 0)
+        hist_packet[slot].header_ps = now_ps();
       if (hist_position[slot] == hist_packet[slot].length - 1)
         on_commit(hist_packet[slot]);
     end else begin
@@ -685,6 +695,276 @@
     ring_fall_time = $realtime;
   end
 
+  // UNDERRUN FLAGS
+  // Every flag state that the ports leave possible is followed. The gate enable and
+  // a clear act at the third band clock edge after their ring commit, and at the
+  // fourth as well only where a band clock edge lies too near the commit to tell.
+  // A STATUS read shows the flag of up to three ring cycles before its decision.
+  // Ring commits count only where the served header says OK.
+  localparam longint EDGE_GUARD_PS = 300;
+
+  dpd_underrun_model flag_model [2];
+  longint            band_edge_ps [2][$];                    // recent band clock rising edges
+  longint            ctrl_change_ps [2][$];                  // band_on commits
+  bit                ctrl_change_on [2][$];
+  longint            clear_commit_ps [2] = '{default: -1};
+  int                clear_early [2] = '{default: 0};
+  int                clear_late [2] = '{default: 0};
+  bit                clear_posted [2] = '{default: 1'b0};
+  longint            flag_change_ps [2][$];                  // predicted values, from each time on
+  bit [1:0]          flag_change_values [2][$];
+  longint            flag_moved_ps [2] = '{default: 0};
+  longint            reset_commit_ps = -1;
+  int                fill_floor [2] = '{default: -1};        // words known to be in the FIFO
+  int                floor_delay [2] = '{default: 0};
+  bit                last_word [2] = '{default: 1'b0};
+  longint            first_gap_ps [2] = '{default: -1};
+  int                flag_reads = 0;
+  int                flag_clears = 0;
+  string             flag_context = "";
+
+  always @(posedge daca_clk) begin
+    band_edge_ps[0].push_back(now_ps());
+    if (band_edge_ps[0].size() > 8)
+      void'(band_edge_ps[0].pop_front());
+  end
+
+  always @(posedge dacb_clk) begin
+    band_edge_ps[1].push_back(now_ps());
+    if (band_edge_ps[1].size() > 8)
+      void'(band_edge_ps[1].pop_front());
+  end
+
+  function automatic string values_name(bit [1:0] values);
+    case (values)
+      ONLY_0: return "0";
+      ONLY_1: return "1";
+      ANY_VALUE: return "0 or 1";
+      default: return "nothing";
+    endcase
+  endfunction
+
+  // Predicted values kept in time order, for the windows of later reads
+  function automatic void note_flag(int b, longint time_ps);
+    bit [1:0] values;
+    int       place;
+
+    values = flag_model[b].values();
+    if (flag_model[b].moved && time_ps > flag_moved_ps[b])
+      flag_moved_ps[b] = time_ps;
+    place = flag_change_ps[b].size();
+    while (place > 0 && flag_change_ps[b][place - 1] > time_ps)
+      place--;
+    if (place == 0 || flag_change_values[b][place - 1] != values) begin
+      flag_change_ps[b].insert(place, time_ps);
+      flag_change_values[b].insert(place, values);
+    end
+    while (flag_change_ps[b].size() > 1 && flag_change_ps[b][1] < time_ps - 100 * ring_ps) begin
+      void'(flag_change_ps[b].pop_front());
+      void'(flag_change_values[b].pop_front());
+    end
+  endfunction
+
+  function automatic bit [1:0] flag_values_between(int b, longint from_ps, longint to_ps);
+    bit [1:0] seen;
+    bit [1:0] value;
+    value = ONLY_0;
+    seen = 2'b00;
+    foreach (flag_change_ps[b][n])
+      if (flag_change_ps[b][n] <= from_ps)
+        value = flag_change_values[b][n];
+      else if (flag_change_ps[b][n] <= to_ps)
+        seen |= flag_change_values[b][n];
+    return seen | value;
+  endfunction
+
+  // band_on values in force at some time from from_ps to to_ps
+  function automatic bit [1:0] band_on_values(int b, longint from_ps, longint to_ps);
+    bit [1:0] seen;
+    bit       value;
+    value = 1'b0;
+    seen = 2'b00;
+    foreach (ctrl_change_ps[b][n])
+      if (ctrl_change_ps[b][n] <= from_ps)
+        value = ctrl_change_on[b][n];
+      else if (ctrl_change_ps[b][n] <= to_ps)
+        seen[ctrl_change_on[b][n]] = 1'b1;
+    seen[value] = 1'b1;
+    return seen;
+  endfunction
+
+  // Gate enable at the edge just passed: band_on as the first synchroniser stage took
+  // it three edges earlier
+  function automatic bit [1:0] gate_values(int b);
+    int last;
+    last = band_edge_ps[b].size() - 1;
+    if (last < 3)
+      return band_on_values(b, now_ps(), now_ps());
+    return band_on_values(b, band_edge_ps[b][last - 3] - EDGE_GUARD_PS, band_edge_ps[b][last - 3] + EDGE_GUARD_PS);
+  endfunction
+
+  function automatic bit [1:0] clear_values(int b, longint edge_ps);
+    if (clear_commit_ps[b] < 0)
+      return ONLY_0;
+    if (edge_ps > clear_commit_ps[b] - EDGE_GUARD_PS)
+      clear_early[b]++;
+    if (edge_ps > clear_commit_ps[b] + EDGE_GUARD_PS)
+      clear_late[b]++;
+    if (clear_late[b] >= 3) begin
+      clear_commit_ps[b] = -1;
+      clear_posted[b] = 1'b0;
+      return ONLY_1;
+    end
+    return clear_early[b] >= 3 ? ANY_VALUE : ONLY_0;
+  endfunction
+
+  function automatic void flag_edge(int b, bit word);
+    longint   edge_ps;
+    bit [1:0] empty;
+
+    edge_ps = band_edge_ps[b].size() > 0 ? band_edge_ps[b][$] : now_ps();
+    empty = ANY_VALUE;
+    if (fill_floor[b] >= 0) begin
+      if (floor_delay[b] > 0)
+        floor_delay[b]--;
+      else if (fill_floor[b] > 0)
+        empty = ONLY_0;
+      if (word && fill_floor[b] > 0)
+        fill_floor[b]--;
+    end
+    if (!flag_model[b].clock(word, gate_values(b), empty, clear_values(b, edge_ps)))
+      bench_error($sformatf("band %s: no DAC word at a band clock edge with the gate open, no quiesce and words in the FIFO",
+                            b ? "B" : "A"));
+    if (!word && last_word[b] && first_gap_ps[b] < 0)
+      first_gap_ps[b] = edge_ps;
+    last_word[b] = word;
+    note_flag(b, edge_ps);
+  endfunction
+
+  function automatic void flag_power_on();
+    longint now;
+    now = now_ps();
+    reset_commit_ps = -1;
+    for (int b = 0; b < 2; b++) begin
+      flag_model[b].reset();
+      clear_commit_ps[b] = -1;
+      clear_posted[b] = 1'b0;
+      fill_floor[b] = -1;
+      while (ctrl_change_ps[b].size() > 1 && ctrl_change_ps[b][$] > now) begin
+        void'(ctrl_change_ps[b].pop_back());
+        void'(ctrl_change_on[b].pop_back());
+      end
+      if (ctrl_change_on[b][$]) begin
+        ctrl_change_ps[b].push_back(now);
+        ctrl_change_on[b].push_back(1'b0);
+      end
+      note_flag(b, now);
+    end
+  endfunction
+
+  function automatic void flag_commit(ring_packet packet, bit [31:0] data);
+    longint commit_ps;
+    bit     served;
+
+    served = packet.length == 6 && packet.sent[0] == 8'hC0 && packet.frame_out[0] === 1'b1
+             && packet.received[0][5:4] == 2'b00 && !packet.disturbed;
+    if (packet.sent[1] == REG_UNDERRUN && !served)
+      for (int b = 0; b < 2; b++)
+        if (data[b] && clear_commit_ps[b] < 0)
+          clear_posted[b] = 1'b0;
+    if (!served)
+      return;
+    commit_ps = now_ps() + (ring_ps - ring_ps / 2) + ring_ps;
+    case (packet.sent[1])
+      REG_CTRL: begin
+        for (int b = 0; b < 2; b++) begin
+          if (ctrl_change_on[b][$] != data[b]) begin
+            ctrl_change_ps[b].push_back(commit_ps);
+            ctrl_change_on[b].push_back(data[b]);
+          end
+          while (ctrl_change_ps[b].size() > 1 && ctrl_change_ps[b][1] < commit_ps - 400 * ring_ps) begin
+            void'(ctrl_change_ps[b].pop_front());
+            void'(ctrl_change_on[b].pop_front());
+          end
+        end
+      end
+      REG_UNDERRUN: begin
+        for (int b = 0; b < 2; b++)
+          if (data[b]) begin
+            if (!flag_model[b].post_clear() || clear_commit_ps[b] >= 0)
+              bench_error($sformatf("bench: a clear of band %s committed while the one before still crosses", b ? "B" : "A"));
+            clear_commit_ps[b] = commit_ps;
+            clear_early[b] = 0;
+            clear_late[b] = 0;
+            clear_posted[b] = 1'b1;
+            flag_clears++;
+          end
+      end
+      REG_RESET: begin
+        if (data[3:0] != 4'h0) begin
+          reset_commit_ps = commit_ps;
+          for (int b = 0; b < 2; b++)
+            if (data[0] || data[b + 1])
+              flag_model[b].open_window(data[b + 1]);
+        end
+      end
+      default: ;
+    endcase
+  endfunction
+
+  // The sequence has ended, seen as bit 15 or RESET at 0 after its commit
+  function automatic void end_flag_windows();
+    reset_commit_ps = -1;
+    for (int b = 0; b < 2; b++)
+      if (flag_model[b].hold_window) begin
+        if (flag_model[b].reset_window) begin
+          clear_commit_ps[b] = -1;
+          clear_posted[b] = 1'b0;
+        end
+        if (!flag_model[b].close_windows())
+          bench_error($sformatf("band %s: the DAC read side never stopped during a reset sequence that quiesces or resets its FIFO",
+                                b ? "B" : "A"));
+        note_flag(b, now_ps());
+      end
+  endfunction
+
+  function automatic longint decided_ps(ring_packet packet);
+    return packet.header_ps + (ring_ps - ring_ps / 2) + 2 * ring_ps;
+  endfunction
+
+  function automatic bit [1:0] read_window(ring_packet packet, int b);
+    return flag_values_between(b, decided_ps(packet) - 3 * ring_ps - EDGE_GUARD_PS, decided_ps(packet) + EDGE_GUARD_PS);
+  endfunction
+
+  // STATUS bits 20 and 21 against the flag values of the read's window. Where the
+  // window holds no change, the value read settles the states that the ports left open.
+  function automatic void flag_read(ring_packet packet, bit [31:0] data);
+    longint   decided;
+    bit [1:0] allowed;
+    bit       value;
+
+    decided = decided_ps(packet);
+    if (packet.sent[1] == REG_STATUS && packet.length >= 4) begin
+      flag_reads++;
+      for (int b = 0; b < 2; b++) begin
+        allowed = read_window(packet, b);
+        value = data[20 + b];
+        if (!allowed[value])
+          bench_error($sformatf("band %s: STATUS bit %0d reads %0d, the flag's rules give %s%s (read decided at %0.3f ns)",
+                                b ? "B" : "A", 20 + b, value, values_name(allowed),
+                                flag_context == "" ? "" : {", ", flag_context}, ns(decided)));
+        if (allowed == ANY_VALUE && flag_moved_ps[b] < decided - 3 * ring_ps - EDGE_GUARD_PS && !flag_model[b].hold_window) begin
+          void'(flag_model[b].adopt(value));
+          note_flag(b, now_ps());
+        end
+      end
+    end
+    if (reset_commit_ps >= 0 && decided > reset_commit_ps + 2 * ring_ps)
+      if ((packet.sent[1] == REG_STATUS && packet.length >= 5 && !data[15])
+          || (packet.sent[1] == REG_RESET && packet.length == 6 && data[3:0] == 4'h0))
+        end_flag_windows();
+  endfunction
+
   // counts for the run summary
   int     aimed_runs = 0;
   int     release_checks = 0;
@@ -846,6 +1126,10 @@
       end
       if (!write && header[5:4] != 2'b00 && packet.length == 6 && data != 32'h0)
         bench_error($sformatf("ring: read answered %0d carries data %08x, not zeros", header[5:4], data));
+      if (!write && header[5:4] == 2'b00 && packet.sent[0] == 8'h80 && !packet.flags_checked) begin
+        packet.flags_checked = 1'b1;
+        flag_read(packet, data);
+      end
       return int'(header[5:4]);
     endfunction
 
@@ -1127,6 +1411,69 @@
       end
     endtask
 
+    // UNDERRUN FLAG CHECKS
+    // The flags that the ports make certain at this point, then a STATUS read once
+    // no change of the prediction lies inside the read's window
+    task expect_flags(bit [1:0] expected, string what);
+      bit [31:0] status;
+      bit [1:0]  values;
+
+      for (int b = 0; b < 2; b++) begin
+        values = flag_model[b].values();
+        if (values != (expected[b] ? ONLY_1 : ONLY_0))
+          bench_error($sformatf("band %s: %s, the DAC port leaves the underrun flag at %s, %0d expected",
+                                b ? "B" : "A", what, values_name(values), expected[b]));
+      end
+      while (now_ps() - flag_moved_ps[0] < 4 * ring_ps || now_ps() - flag_moved_ps[1] < 4 * ring_ps)
+        @(negedge ring_clk);
+      flag_context = what;
+      read_status(status);
+      flag_context = "";
+    endtask
+
+    // Clear the flags that the ports show set, without waiting, so that later
+    // STATUS reads see each new underrun
+    function void clear_set_flags();
+      bit [1:0]   bits;
+      bit [1:0]   values;
+      ring_packet packet;
+
+      bits = 2'b00;
+      for (int b = 0; b < 2; b++) begin
+        values = flag_model[b].values();
+        if (values[1] && !clear_posted[b] && !flag_model[b].hold_window)
+          bits[b] = 1'b1;
+      end
+      if (bits == 2'b00)
+        return;
+      packet = ring_post(1'b1, 1'b1, 0, REG_UNDERRUN, {30'd0, bits}, 6);
+      for (int b = 0; b < 2; b++)
+        if (bits[b])
+          clear_posted[b] = 1'b1;
+    endfunction
+
+    task check_and_clear_flags();
+      bit [31:0] status;
+      read_status(status);
+      clear_set_flags();
+    endtask
+
+    // STATUS against the prediction, then a clear of both flags
+    task check_flags_at_end();
+      bit [31:0] status;
+
+      while (clear_posted[0] || clear_posted[1])
+        @(negedge ring_clk);
+      flag_context = "at the end of the run";
+      read_status(status);
+      flag_context = "";
+      $display("underrun flags: band A %0d set, %0d left open by the ports; band B %0d set, %0d left open; %0d STATUS reads checked, %0d clears",
+               flag_model[0].sets, flag_model[0].open_sets, flag_model[1].sets, flag_model[1].open_sets, flag_reads, flag_clears);
+      reg_write(REG_UNDERRUN, 32'h3);
+      wait_ring(8);
+      expect_flags(2'b00, "after a clear of both flags at the end of the run");
+    endtask
+
     function void check_model_coverage();
       if (reference.unknown_reads() > 0)
         bench_error($sformatf("bench: the stimulus reached %0d coefficient words that were never written", reference.unknown_reads()));
@@ -1238,6 +1585,7 @@
       $display("FIGURE workload_to_ns %0.0f", $realtime);
       if (slowest > 4.01)
         bench_error($sformatf("sustained rate is %0.3f core cycles per sample, above 4", slowest));
+      expect_flags(2'b00, "at the sustained rate");
       drain();
       check_model_coverage();
     endtask
@@ -1258,6 +1606,7 @@
         valid_mode[b] = VALID_ALWAYS;
       set_bands(1'b1, 1'b1);
       wait_core(2400);
+      expect_flags(2'b00, "at the sustained rate");
       drain();
       check_model_coverage();
       clipped = reference.candidate[0].model.saturated;
@@ -1329,6 +1678,7 @@
       set_bands(1'b1, 1'b1);
       while (transfers[0] < 1200 || transfers[1] < 1200)
         wait_core(100);
+      expect_flags(2'b00, "at the sustained rate");
       drain();
 
       gain = 69030.0 / 65536.0;
@@ -1376,14 +1726,17 @@
         valid_percent[b] = b ? 60 : 85;
       end
       wait_core(1500);
+      check_and_clear_flags();
       for (int b = 0; b < 2; b++)
         valid_percent[b] = b ? 95 : 30;
       wait_core(1500);
+      check_and_clear_flags();
 
       // bursts after long gaps, so the FIFOs run dry and restart from the start level
       for (int b = 0; b < 2; b++)
         valid_mode[b] = VALID_BURST;
       wait_core(3000);
+      check_and_clear_flags();
 
       // credit: hold each DAC clock for 80 periods with the source always valid
       for (int b = 0; b < 2; b++) begin
@@ -1404,6 +1757,7 @@
         run_length[b] = 0;
         dac_pause[b] = 1'b0;
         wait_core(300);
+        check_and_clear_flags();
       end
       drain();
       $display("DAC underruns: band A %0d, band B %0d", underruns[0], underruns[1]);
@@ -1429,7 +1783,7 @@
       bit [7:0]   unmapped [7];
       int         hops [4];
 
-      unmapped = '{8'h07, 8'h0B, 8'h0C, 8'h10, 8'h3F, 8'h80, 8'hFF};
+      unmapped = '{8'h0D, 8'h0B, 8'h0C, 8'h10, 8'h3F, 8'h80, 8'hFF};
       hops = '{1, 2, 17, 63};
 
       start_up(2047, 1'b0);
@@ -1483,6 +1837,9 @@
       reg_access(1'b0, REG_CAP_CTRL, 32'h0, ACTION_NONE, result, value);
       if (result != ST_REFUSED)
         bench_error($sformatf("read of CAP_CTRL answered %s", status_name(result)));
+      reg_access(1'b0, REG_UNDERRUN, 32'h0, ACTION_NONE, result, value);
+      if (result != ST_REFUSED)
+        bench_error($sformatf("read of UNDERRUN answered %s", status_name(result)));
       reg_read(REG_ID, value);
       if (value != 32'h4844_0000 + lanes)
         bench_error($sformatf("ID reads %08x after a write to it", value));
@@ -1585,6 +1942,7 @@
       foreach (hit[c])
         hit[c] = 0;
       for (int c = 0; c < 16; c++) begin
+        clear_set_flags();
         wait_core(64 + $urandom_range(40, 0));
         while (tx_data.size() > 0 || !phase_known)
           @(negedge ring_clk);
@@ -1886,6 +2244,8 @@
         stops[d] = 0;
 
       for (int iteration = 0; iteration < 64; iteration++) begin
+        clear_set_flags();
+
         // a full capture every sixteenth round, an aborted one otherwise
         if (cap_expect != CAP_BUSY)
           start_capture(result);
@@ -2077,6 +2437,7 @@
       for (int iteration = 0; iteration < 16 * kinds; iteration++) begin
         kind = iteration % kinds;
         first_access = (iteration / kinds) % 2 == 0;
+        clear_set_flags();
 
         // random start state
         for (int b = 0; b < 2; b++) begin
@@ -2893,12 +3254,15 @@
           swap_banks();
         if (n == 0)
           start_capture(result);
+        clear_set_flags();
         aimed_reset(domains, variant, access, variant != 0 && n != 8, 1'b0, edge_ps);
       end
 
       // every set, from a drawn start state, to its end
-      for (int n = 0; n < 21; n++)
+      for (int n = 0; n < 21; n++) begin
+        clear_set_flags();
         random_reset(n < 15 ? 4'(n + 1) : 4'(1 << ((n - 15) % 3)));
+      end
 
       obs_cases();
       done_sweep();
@@ -2910,6 +3274,506 @@
       if (aimed_runs < 14 || release_checks == 0 || drawn_resets < 21 || resumed_bands < 8 || por_runs < 24)
         bench_error("bench: reset cases left out");
     endtask
+
+    // TEST: UNDERRUN
+    task starve(bit [1:0] bands);
+      for (int b = 0; b < 2; b++)
+        if (bands[b])
+          valid_mode[b] = VALID_OFF;
+      wait_core(400);
+    endtask
+
+    task feed(bit [1:0] bands);
+      for (int b = 0; b < 2; b++)
+        if (bands[b])
+          valid_mode[b] = VALID_ALWAYS;
+      wait_core(400);
+    endtask
+
+    // Band clock rising edges in (from_ps, to_ps], from the clock's own grid
+    function longint grid_edges(int b, longint from_ps, longint to_ps);
+      longint period;
+      period = 4 * core_ps;
+      return floor_div(to_ps - dac_t0_ps[b], period) - floor_div(from_ps - dac_t0_ps[b], period);
+    endfunction
+
+    // The first band clock edge after commit_ps follows it by lead_ps or more, and the
+    // edge before it is not within the guard
+    function bit edge_ahead(int b, longint commit_ps, longint lead_ps);
+      longint period;
+      longint next_ps;
+      period = 4 * core_ps;
+      next_ps = dac_t0_ps[b] + (floor_div(commit_ps - dac_t0_ps[b], period) + 1) * period;
+      return next_ps - commit_ps >= lead_ps && next_ps - commit_ps <= period - 1000;
+    endfunction
+
+    // The next rising edge of band clock b is left out, within the current ring cycle
+    task hold_next_edge(int b);
+      longint period;
+      longint next_ps;
+      period = 4 * core_ps;
+      next_ps = dac_t0_ps[b] + (floor_div(now_ps() - dac_t0_ps[b], period) + 1) * period;
+      dac_pause[b] = 1'b1;
+      #(ns(next_ps - now_ps() + 1000));
+      dac_pause[b] = 1'b0;
+      if ($realtime > ring_fall_time + real'(ring_ps) / 1000.0 - 1.0)
+        bench_error("bench: a held band clock edge ran into the next ring cycle");
+    endtask
+
+    // Commit edge of a packet posted now, just after a falling ring_clk edge
+    function longint commit_if_posted();
+      return longint'(ring_fall_time * 1000.0) + 7 * ring_ps + (ring_ps - ring_ps / 2);
+    endfunction
+
+    // A clear of the flags in bits, with STATUS reads decided at C + 2, while the
+    // clear still crosses, and at C + 7, the latency limit. The commit is placed so
+    // that the third band clock edge after it follows the first read's decision.
+    task aimed_clear(bit [1:0] bits, string what);
+      ring_packet clear;
+      ring_packet early;
+      ring_packet late;
+      bit [31:0]  value;
+      bit [1:0]   window;
+      longint     lead_ps;
+      bit         placed;
+      int         result;
+
+      lead_ps = 2 * ring_ps - 8 * core_ps + 1000;
+      post_when_empty();
+      placed = 1'b0;
+      for (int n = 0; n < 40 && !placed; n++) begin
+        placed = 1'b1;
+        for (int b = 0; b < 2; b++)
+          if (bits[b] && !edge_ahead(b, commit_if_posted(), lead_ps))
+            placed = 1'b0;
+        if (!placed) begin
+          @(negedge ring_clk);
+          #1;
+        end
+      end
+      if (!placed)
+        bench_error("bench: no ring cycle places the clear after a band clock edge");
+      clear = ring_post(1'b1, 1'b1, 0, REG_UNDERRUN, {30'd0, bits}, 6);
+      early = ring_post(1'b1, 1'b0, 0, REG_STATUS, 32'h0, 5);
+      late = ring_post(1'b1, 1'b0, 0, REG_STATUS, 32'h0, 6);
+      ring_wait(late);
+      result = ring_result(clear, value);
+      if (result != ST_OK)
+        bench_error($sformatf("UNDERRUN write of %0d answered %s", bits, status_name(result)));
+
+      flag_context = {what, ", read 2 ring cycles after the clear"};
+      if (ring_result(early, value) != ST_OK)
+        bench_error("ring: STATUS read 2 ring cycles after a clear was not served");
+      flag_context = {what, ", read 7 ring cycles after the clear"};
+      if (ring_result(late, value) != ST_OK)
+        bench_error("ring: STATUS read 7 ring cycles after a clear was not served");
+      flag_context = "";
+      for (int b = 0; b < 2; b++) begin
+        if (!bits[b])
+          continue;
+        window = read_window(early, b);
+        if (window != ONLY_1)
+          bench_error($sformatf("bench: the clear of band %s can show at C + 2, the flag's rules give %s",
+                                b ? "B" : "A", values_name(window)));
+        window = read_window(late, b);
+        if (window != ONLY_0)
+          bench_error($sformatf("bench: the clear of band %s need not show at C + 7, the flag's rules give %s",
+                                b ? "B" : "A", values_name(window)));
+      end
+    endtask
+
+    // Band b switched off while its clock is held, so that the FIFO holds a known
+    // number of words when the gate closes
+    task stop_with_words(int b);
+      bit [31:0] status;
+      longint    words;
+      longint    delivered;
+      bit [1:0]  values;
+
+      // a full FIFO, with the read side's view of it current
+      dac_pause[b] = 1'b1;
+      wait_core(300);
+      dac_pause[b] = 1'b0;
+      wait_core(100);
+      values = flag_model[b].values();
+      if (values[1]) begin
+        reg_write(REG_UNDERRUN, 32'h1 << b);
+        wait_ring(8);
+      end
+      expect_flags(2'b00, $sformatf("band %s full before it is switched off", b ? "B" : "A"));
+
+      // off behind the held clock, and every reserved word in the FIFO
+      dac_pause[b] = 1'b1;
+      wait_core(20);
+      if (b == 0)
+        set_bands(1'b0, ctrl_value[1]);
+      else
+        set_bands(ctrl_value[0], 1'b0);
+      await_status(32'h1 << (16 + b), 32'h0, 4000.0, "core band gate behind a held band clock", status);
+      wait_core(40);
+      reference.match(b, core_cycle);
+      words = reference.candidate[0].model.stream[b].size() - reference.pending_words(b);
+      if (words < 20)
+        bench_error($sformatf("bench: %0d words in the band %s FIFO when its clock restarts behind band_on 0", words, b ? "B" : "A"));
+
+      // the gate closes with the FIFO holding words
+      fill_floor[b] = int'(words);
+      floor_delay[b] = 3;
+      delivered = dac_words[b];
+      dac_off_cycle[b] = core_cycle;
+      dac_pause[b] = 1'b0;
+      wait_ring(12);
+      if (dac_words[b] - delivered != 3)
+        bench_error($sformatf("band %s: %0d DAC words after its clock restarted behind band_on 0, the gate closes at the third edge",
+                              b ? "B" : "A", dac_words[b] - delivered));
+      expect_flags(2'b00, $sformatf("band %s switched off with %0d words in its FIFO", b ? "B" : "A", words));
+      fill_floor[b] = -1;
+
+      // on again, resuming with the words held
+      set_bands(1'b1, 1'b1);
+      wait_core(400);
+      expect_flags(2'b00, $sformatf("band %s switched on again", b ? "B" : "A"));
+    endtask
+
+    // A clear of every flag that the ports leave possibly set
+    task clear_and_wait();
+      bit [1:0] bits;
+      bit [1:0] values;
+      bits = 2'b00;
+      for (int b = 0; b < 2; b++) begin
+        values = flag_model[b].values();
+        bits[b] = values[1];
+      end
+      if (bits == 2'b00)
+        return;
+      reg_write(REG_UNDERRUN, {30'd0, bits});
+      wait_ring(8);
+    endtask
+
+    // Band b primed and switched off with three words left behind its held clock, so
+    // that the FIFO runs empty at the last edge before the gate closes. The read side
+    // stays primed behind the closed gate and finds the FIFO empty once it opens.
+    task stop_as_empty(int b);
+      bit [31:0] status;
+      longint    first;
+      longint    words;
+
+      // three blocks, of which nine words reach the DAC
+      first = transfers[b];
+      valid_mode[b] = VALID_ALWAYS;
+      while (transfers[b] < first + 12) begin
+        @(negedge core_clk);
+        #1;
+      end
+      valid_mode[b] = VALID_OFF;
+      first = dac_words[b];
+      for (int n = 0; n < 400 && dac_words[b] < first + 9; n++) begin
+        if (b == 0)
+          @(negedge daca_clk);
+        else
+          @(negedge dacb_clk);
+        #1;
+      end
+      dac_pause[b] = 1'b1;
+      if (dac_words[b] != first + 9)
+        bench_error($sformatf("bench: band %s delivered %0d of its twelve words", b ? "B" : "A", dac_words[b] - first));
+
+      // off behind the held clock
+      if (b == 0)
+        set_bands(1'b0, ctrl_value[1]);
+      else
+        set_bands(ctrl_value[0], 1'b0);
+      await_status(32'h1 << (16 + b), 32'h0, 4000.0, "core band gate behind a held band clock", status);
+      wait_core(40);
+      reference.match(b, core_cycle);
+      words = reference.candidate[0].model.stream[b].size() - reference.pending_words(b);
+      if (words != 3)
+        bench_error($sformatf("bench: %0d words in the band %s FIFO where three were left", words, b ? "B" : "A"));
+      fill_floor[b] = int'(words);
+      floor_delay[b] = 3;
+      first = dac_words[b];
+      dac_off_cycle[b] = core_cycle;
+      dac_pause[b] = 1'b0;
+      wait_ring(12);
+      fill_floor[b] = -1;
+      if (dac_words[b] - first != 3)
+        bench_error($sformatf("band %s: %0d DAC words from a FIFO of three after its clock restarted behind band_on 0",
+                              b ? "B" : "A", dac_words[b] - first));
+
+      // an empty FIFO behind a closed gate sets nothing, before or after a clear
+      expect_flags(2'b00, $sformatf("band %s stopped as its FIFO ran empty", b ? "B" : "A"));
+      reg_write(REG_UNDERRUN, 32'h1 << b);
+      wait_ring(12);
+      expect_flags(2'b00, $sformatf("band %s cleared behind a closed gate with its FIFO empty", b ? "B" : "A"));
+
+      // on again with nothing to deliver
+      set_bands(1'b1, 1'b1);
+      wait_core(100);
+      expect_flags(2'b01 << b, $sformatf("band %s switched on with its read side primed and its FIFO empty", b ? "B" : "A"));
+      reg_write(REG_UNDERRUN, 32'h1 << b);
+      wait_ring(8);
+    endtask
+
+    // A sequence that quiesces FIFOs holding words, so that the stop of the read
+    // side is the quiesce and sets no flag
+    task reset_with_words(bit [3:0] domains);
+      for (int b = 0; b < 2; b++)
+        dac_pause[b] = 1'b1;
+      wait_core(300);
+      for (int b = 0; b < 2; b++)
+        dac_pause[b] = 1'b0;
+      wait_core(100);
+      clear_and_wait();
+      for (int b = 0; b < 2; b++)
+        dac_pause[b] = 1'b1;
+      starve(2'b11);
+      for (int b = 0; b < 2; b++) begin
+        reference.match(b, core_cycle);
+        fill_floor[b] = int'(reference.candidate[0].model.stream[b].size() - reference.pending_words(b));
+        floor_delay[b] = 3;
+        if (fill_floor[b] < 20)
+          bench_error($sformatf("bench: %0d words in the band %s FIFO before a %04b reset", fill_floor[b], b ? "B" : "A", domains));
+        dac_pause[b] = 1'b0;
+      end
+      wait_core(16);
+      reset_with_clear(domains, 2'b00);
+      for (int b = 0; b < 2; b++)
+        fill_floor[b] = -1;
+      expect_flags(2'b00, $sformatf("after a %04b reset that quiesced full FIFOs", domains));
+    endtask
+
+    // A clear of band A aimed at the edge S at which its FIFO runs empty, with
+    // wanted band clock edges in (C, S]. The clear acts at the third edge after C
+    // and loses to a set at the same edge, so the flag ends 0 for two edges and 1
+    // for three or more.
+    task clear_at_set_edge(int wanted, output int reached);
+      ring_packet clear;
+      bit [31:0]  value;
+      bit [31:0]  status;
+      bit [1:0]   expected;
+      bit [1:0]   values;
+      longint     set_ps;
+      longint     commit_ps;
+      longint     remaining;
+      longint     edges;
+      int         result;
+
+      reached = -1;
+
+      // a FIFO filled behind a held band clock, then its words alone
+      valid_mode[0] = VALID_ALWAYS;
+      wait_core(300);
+      dac_pause[0] = 1'b1;
+      wait_core(300);
+      valid_mode[0] = VALID_OFF;
+      wait_core(200);
+      dac_pause[0] = 1'b0;
+      repeat (8)
+        @(negedge daca_clk);
+      #1;
+      reference.match(0, core_cycle);
+      remaining = reference.candidate[0].model.stream[0].size() - reference.pending_words(0);
+      if (!last_word[0] || remaining < 16) begin
+        starve(2'b01);
+        return;
+      end
+      set_ps = band_edge_ps[0][$] + (remaining + 1) * 4 * core_ps;
+
+      // the ring cycle whose commit leaves the wanted edges before the set edge. The
+      // commit moves by more than a band clock period per ring cycle, so where it would
+      // pass the wanted count, one band clock edge ahead of it is held back instead.
+      post_when_empty();
+      forever begin
+        commit_ps = commit_if_posted();
+        edges = grid_edges(0, commit_ps, set_ps);
+        if (edges == wanted - 1 && edge_ahead(0, commit_ps, 1000)) begin
+          hold_next_edge(0);
+          set_ps += 4 * core_ps;
+          edges = wanted;
+        end
+        if (edges == wanted && edge_ahead(0, commit_ps, 1000))
+          break;
+        if (edges < wanted) begin
+          starve(2'b01);
+          return;
+        end
+        @(negedge ring_clk);
+        #1;
+      end
+      first_gap_ps[0] = -1;
+      clear = ring_post(1'b1, 1'b1, 0, REG_UNDERRUN, 32'h1, 6);
+      ring_wait(clear);
+      result = ring_result(clear, value);
+      if (result != ST_OK)
+        bench_error($sformatf("UNDERRUN write answered %s", status_name(result)));
+      for (int n = 0; n < 80 && first_gap_ps[0] < 0; n++)
+        @(negedge daca_clk);
+      if (first_gap_ps[0] < 0) begin
+        bench_error("band A: the DAC still delivers 80 band clock edges after the FIFO should have run empty");
+        starve(2'b01);
+        return;
+      end
+      reached = int'(grid_edges(0, commit_ps, first_gap_ps[0]));
+      wait_ring(8);
+
+      expected = reached >= 3 ? ONLY_1 : ONLY_0;
+      values = flag_model[0].values();
+      if (values != expected)
+        bench_error($sformatf("bench: a clear %0d band clock edges ahead of the set edge leaves the flag at %s, the rule gives %s",
+                              reached, values_name(values), values_name(expected)));
+      flag_context = $sformatf("clear committed %0d band clock edges ahead of the set edge", reached);
+      read_status(status);
+      flag_context = "";
+    endtask
+
+    // A ring-requested reset with an UNDERRUN write committed six cycles into it
+    task reset_with_clear(bit [3:0] domains, bit [1:0] bits);
+      ring_packet request;
+      ring_packet clear;
+      bit [31:0]  value;
+      bit [31:0]  status;
+      int         result;
+
+      request = ring_post(1'b1, 1'b1, 0, REG_RESET, {28'd0, domains}, 6);
+      request.action = ACTION_RESET;
+      clear = ring_post(1'b1, 1'b1, 0, REG_UNDERRUN, {30'd0, bits}, 6);
+      ring_wait(clear);
+      result = ring_result(request, value);
+      if (result != ST_OK)
+        bench_error($sformatf("RESET write of %04b answered %s", domains, status_name(result)));
+      result = ring_result(clear, value);
+      if (result != ST_OK)
+        bench_error($sformatf("UNDERRUN write inside a %04b reset sequence answered %s", domains, status_name(result)));
+      for (int attempt = 0; attempt < 40; attempt++) begin
+        reg_access(1'b0, REG_RESET, 32'h0, ACTION_NONE, result, value);
+        if (result == ST_OK && value[3:0] == 4'h0)
+          break;
+        if (attempt == 39)
+          bench_error($sformatf("a %04b sequence never ended", domains));
+      end
+      if (domains[0]) begin
+        place_core_reset(ctrl_value[3]);
+        if (ctrl_value[3]) begin
+          await_status(32'h8, 32'h8, 20000.0, "bank after a core reset", status);
+          reference.ack_swap(core_cycle);
+        end
+      end else begin
+        for (int b = 0; b < 2; b++)
+          if (domains[b + 1])
+            reference.mode[b] = CHECK_SKIP_ONCE;
+      end
+    endtask
+
+    task test_underrun();
+      bit [31:0] value;
+      int        result;
+      int        reached;
+      int        wanted [3];
+
+      start_up(2047, 1'b0);
+      load_shadow(COEF_RANDOM, bins_for(2047));
+      swap_banks();
+      load_shadow(COEF_RANDOM, bins_for(2047));
+      for (int b = 0; b < 2; b++)
+        valid_mode[b] = VALID_ALWAYS;
+      set_bands(1'b1, 1'b1);
+      wait_core(800);
+      expect_flags(2'b00, "both bands streaming");
+
+      // one band starved, the other streaming
+      for (int b = 0; b < 2; b++) begin
+        starve(2'b01 << b);
+        expect_flags(2'b01 << b, $sformatf("band %s starved", b ? "B" : "A"));
+        aimed_clear(2'b01 << b, $sformatf("band %s cleared", b ? "B" : "A"));
+        expect_flags(2'b00, $sformatf("band %s cleared", b ? "B" : "A"));
+        feed(2'b01 << b);
+        expect_flags(2'b00, $sformatf("band %s fed again", b ? "B" : "A"));
+      end
+
+      // register rules
+      starve(2'b11);
+      expect_flags(2'b11, "both bands starved");
+      reg_access(1'b0, REG_UNDERRUN, 32'h0, ACTION_NONE, result, value);
+      if (result != ST_REFUSED)
+        bench_error($sformatf("read of UNDERRUN answered %s", status_name(result)));
+      reg_write(REG_UNDERRUN, 32'h0);
+      wait_ring(8);
+      expect_flags(2'b11, "after a write of 0 to UNDERRUN");
+      reg_write(REG_UNDERRUN, 32'hFFFF_FFFC);
+      wait_ring(8);
+      expect_flags(2'b11, "after a write of FFFFFFFC to UNDERRUN");
+      reg_write(REG_UNDERRUN, 32'h2);
+      wait_ring(8);
+      expect_flags(2'b01, "after a clear of band B alone");
+      reg_write(REG_UNDERRUN, 32'h2);
+      wait_ring(8);
+      expect_flags(2'b01, "after a clear of band B at 0");
+
+      // a clear waits while the band clock is held
+      dac_pause[0] = 1'b1;
+      wait_core(8);
+      reg_write(REG_UNDERRUN, 32'h1);
+      wait_ring(12);
+      expect_flags(2'b01, "with a clear waiting for a held band clock");
+      dac_pause[0] = 1'b0;
+      wait_ring(8);
+      expect_flags(2'b00, "once the held band clock runs again");
+
+      // a band switched off with words in its FIFO
+      feed(2'b11);
+      expect_flags(2'b00, "both bands fed again");
+      for (int b = 0; b < 2; b++)
+        stop_with_words(b);
+
+      // the gate closing as the FIFO runs empty
+      for (int b = 0; b < 2; b++) begin
+        starve(2'b01 << b);
+        reg_write(REG_UNDERRUN, 32'h1 << b);
+        wait_ring(8);
+        stop_as_empty(b);
+      end
+
+      // a clear meeting the set edge
+      wanted = '{2, 3, 4};
+      foreach (wanted[n]) begin
+        reached = -1;
+        for (int attempt = 0; attempt < 4 && reached != wanted[n]; attempt++)
+          clear_at_set_edge(wanted[n], reached);
+        if (reached != wanted[n])
+          bench_error($sformatf("bench: no clear placed %0d band clock edges ahead of the set edge", wanted[n]));
+      end
+
+      // resets that quiesce full FIFOs
+      feed(2'b11);
+      reset_with_words(4'b0001);
+      feed(2'b11);
+      reset_with_words(4'b0110);
+
+      // resets: core alone keeps the flags, a DAC domain clears its own, por_n both
+      feed(2'b11);
+      starve(2'b11);
+      expect_flags(2'b11, "both bands starved before a core reset");
+      reset_with_clear(4'b0001, 2'b10);
+      expect_flags(2'b01, "after a core reset with a clear of band B inside it");
+      feed(2'b10);
+      starve(2'b10);
+      expect_flags(2'b11, "band B starved again");
+      reset_with_clear(4'b0010, 2'b00);
+      expect_flags(2'b10, "after a daca reset");
+      feed(2'b01);
+      starve(2'b01);
+      expect_flags(2'b11, "band A starved again");
+      reset_with_clear(4'b0100, 2'b00);
+      expect_flags(2'b01, "after a dacb reset");
+      feed(2'b10);
+      starve(2'b10);
+      expect_flags(2'b11, "band B starved before por_n");
+      power_on_reset(100.0);
+      wait_ring(2);
+      read_id();
+      expect_flags(2'b00, "after por_n");
+      check_model_coverage();
+    endtask
   endclass
 
   sequences run;
@@ -2960,6 +3824,12 @@
       run_ring_clock();
     join_none
 
+    for (int b = 0; b < 2; b++) begin
+      flag_model[b] = new();
+      ctrl_change_ps[b].push_back(0);
+      ctrl_change_on[b].push_back(1'b0);
+      note_flag(b, 0);
+    end
     run = new();
     case (test_name)
       "workload": begin watchdog_ns = 3000000.0; run.test_workload(); end
@@ -2972,8 +3842,11 @@
       "clock_stop": begin watchdog_ns = 1000000.0; run.test_clock_stop(); end
       "resets": begin watchdog_ns = 1500000.0; run.test_resets(); end
       "reset_cases": begin watchdog_ns = 3000000.0; run.test_reset_cases(); end
+      "underrun": begin watchdog_ns = 1000000.0; run.test_underrun(); end
       default: bench_error($sformatf("unknown test %s", test_name));
     endcase
+    if (reference != null)
+      run.check_flags_at_end();
 
     $display("band A: %0d samples in, %0d DAC words checked; band B: %0d in, %0d checked",
              transfers[0], reference == null ? 0 : reference.total_matched[0],
