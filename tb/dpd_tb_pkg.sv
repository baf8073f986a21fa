`timescale 1ns/1ps

package dpd_tb_pkg;
  import dpd_model_pkg::*;

  // ERROR ACCOUNTING
  int unsigned error_count = 0;

  function automatic void bench_error(string message);
    error_count++;
    if (error_count <= 40)
      $display("ERROR %0.3f ns: %s", $realtime, message);
    else if (error_count == 41)
      $display("ERROR further errors are counted, not printed");
  endfunction

  function automatic longint floor_div(longint value, longint divisor);
    longint quotient;
    quotient = value / divisor;
    if ((value % divisor != 0) && ((value < 0) != (divisor < 0)))
      quotient--;
    return quotient;
  endfunction

  // DAC STREAM CHECK MODES
  typedef enum {
    CHECK_STRICT,       // every word is the next word of the stream
    CHECK_SKIP_ONCE,    // the next word may lie further on, then strict
    CHECK_SKIP_WINDOW,  // any word may lie further on while a FIFO reset runs
    CHECK_HOLD,         // old stream until a core reset is placed, then the new one
    CHECK_WAIT          // words are queued unmatched until the reset's loss is known
  } check_mode_t;

  // BAND STIMULUS
  class dpd_source;
    int     amplitude;
    bit     filtered;
    bit     stepped;
    int     step_left;
    longint level_i;
    longint level_q;
    longint white_i [7];
    longint white_q [7];

    function new(int peak, bit band_limited);
      amplitude = peak;
      filtered = band_limited;
      stepped = 1'b0;
      step_left = 0;
      foreach (white_i[n]) begin
        white_i[n] = 0;
        white_q[n] = 0;
      end
    endfunction

    function longint uniform();
      return longint'($urandom_range(2 * amplitude, 0)) - amplitude;
    endfunction

    // Level near full scale, either sign, held for 6 to 40 samples
    function longint step_level();
      longint level;
      level = amplitude - $urandom_range(2000, 0);
      return $urandom_range(1, 0) ? level : -level;
    endfunction

    // Uniform noise, noise through a 7-tap triangular lowpass (gain 16), or steps
    function cplx_t next();
      longint acc_i;
      longint acc_q;
      int     weight;

      if (stepped) begin
        if (step_left == 0) begin
          step_left = $urandom_range(40, 6);
          level_i = step_level();
          level_q = step_level();
        end
        step_left--;
        return make_cplx(level_i, level_q);
      end
      if (!filtered)
        return make_cplx(uniform(), uniform());
      for (int n = 6; n > 0; n--) begin
        white_i[n] = white_i[n - 1];
        white_q[n] = white_q[n - 1];
      end
      white_i[0] = uniform();
      white_q[0] = uniform();
      acc_i = 0;
      acc_q = 0;
      for (int n = 0; n < 7; n++) begin
        weight = (n < 4) ? n + 1 : 7 - n;
        acc_i += weight * white_i[n];
        acc_q += weight * white_q[n];
      end
      return make_cplx(acc_i / 16, acc_q / 16);
    endfunction
  endclass

  // A COMPLETE INPUT BLOCK
  class dpd_block_record;
    block_t samples;
    longint cycle;   // core cycle of the fourth transfer
  endclass

  // ONE HYPOTHESIS OF THE DESIGN STATE
  class dpd_candidate;
    dpd_model model;
    bit       bank;

    function new(dpd_model source, bit active_bank);
      model = source;
      bank = active_bank;
    endfunction
  endclass

  // REFERENCE STREAMS AND DAC CHECKERS
  class dpd_reference;
    dpd_coef_memory coef;
    dpd_candidate   candidate [$];
    int             lanes;

    // bank swap between request and acknowledgement
    bit     swap_pending;
    bit     swap_bank;
    longint swap_commit;
    longint swap_ack;

    // DAC side
    bit [31:0]   seen_word  [2][$];
    longint      seen_cycle [2][$];
    check_mode_t mode [2];
    longint      matched [2];
    longint      skipped [2];
    longint      total_matched [2];
    longint      accepted [2];
    longint      stale_limit;
    int          max_candidates;
    bit [31:0]   delivered [2][$];   // matched words in stream order, kept on request
    bit          keep_delivered;

    function new(int lane_count);
      lanes = lane_count;
      coef = new();
      stale_limit = 640;
      max_candidates = 1;
      keep_delivered = 1'b0;
      for (int b = 0; b < 2; b++)
        total_matched[b] = 0;
      reset_core(1'b0);
      for (int b = 0; b < 2; b++)
        mode[b] = CHECK_STRICT;
    endfunction

    function bit bank();
      return candidate[0].bank;
    endfunction

    // Core reset, one fresh model on the given bank
    function void reset_core(bit active_bank);
      dpd_model     fresh;
      dpd_candidate only;
      fresh = new(lanes, coef);
      fresh.unknown_reads = unknown_reads();
      only = new(fresh, active_bank);
      candidate.delete();
      candidate.push_back(only);
      swap_pending = 1'b0;
      for (int b = 0; b < 2; b++) begin
        matched[b] = 0;
        skipped[b] = 0;
        accepted[b] = 0;
      end
    endfunction

    function int unknown_reads();
      int most = 0;
      foreach (candidate[n])
        if (candidate[n].model.unknown_reads > most)
          most = candidate[n].model.unknown_reads;
      return most;
    endfunction

    // BANK SWAP
    function void begin_swap(bit new_bank, longint commit_cycle);
      if (swap_pending)
        bench_error("bench: a bank swap was requested while one is pending");
      swap_pending = 1'b1;
      swap_bank = new_bank;
      swap_commit = commit_cycle;
      swap_ack = -1;
    endfunction

    function void ack_swap(longint ack_cycle);
      if (swap_pending && swap_ack < 0)
        swap_ack = ack_cycle;
    endfunction

    function void resolve_swap();
      dpd_candidate kept [$];

      foreach (candidate[n])
        if (candidate[n].bank == swap_bank)
          kept.push_back(candidate[n]);
      if (kept.size() == 0) begin
        foreach (candidate[n])
          candidate[n].bank = swap_bank;
      end else begin
        candidate = kept;
      end
      swap_pending = 1'b0;
    endfunction

    // Refused request, the unswitched candidates stay
    function void cancel_swap();
      dpd_candidate kept [$];

      foreach (candidate[n])
        if (candidate[n].bank != swap_bank)
          kept.push_back(candidate[n]);
      candidate = kept;
      swap_pending = 1'b0;
    endfunction

    // FRAME PROCESSING
    function void process(longint frame_end, bit present [2], block_t blocks [2]);
      int           count;
      dpd_candidate switched;

      if (present[0] || present[1]) begin
        if (swap_pending && swap_commit < frame_end) begin
          count = candidate.size();
          for (int n = 0; n < count; n++)
            if (candidate[n].bank != swap_bank) begin
              switched = new(candidate[n].model.copy(), swap_bank);
              candidate.push_back(switched);
            end
          if (candidate.size() > max_candidates)
            max_candidates = candidate.size();
          if (candidate.size() > 40)
            bench_error($sformatf("bench: %0d bank candidates, the swap never settles", candidate.size()));
        end
        foreach (candidate[n])
          candidate[n].model.frame(present, blocks, candidate[n].bank);
      end
      if (swap_pending && swap_ack >= 0 && swap_ack < frame_end)
        resolve_swap();
    endfunction

    // DAC WORDS
    function void observe(int b, bit [31:0] word, longint cycle);
      seen_word[b].push_back(word);
      seen_cycle[b].push_back(cycle);
    endfunction

    function longint outstanding(int b);
      return accepted[b] - matched[b] - skipped[b];
    endfunction

    function void consume(int b, bit [31:0] word);
      matched[b]++;
      total_matched[b]++;
      if (keep_delivered)
        delivered[b].push_back(word);
      if (mode[b] == CHECK_STRICT && outstanding(b) > 35)
        bench_error($sformatf("band %s: %0d samples accepted and not delivered, more than the FIFO and a partial block hold",
                              b ? "B" : "A", outstanding(b)));
    endfunction

    function void match(int b, longint now);
      bit [31:0]    word;
      dpd_candidate kept [$];
      int           position [$];
      int           found;
      bit           empty;

      if (mode[b] == CHECK_WAIT)
        return;
      while (seen_word[b].size() > 0) begin
        word = seen_word[b][0];
        kept.delete();
        position.delete();

        if (mode[b] == CHECK_STRICT || mode[b] == CHECK_HOLD) begin
          empty = 1'b0;
          foreach (candidate[n])
            if (candidate[n].model.stream[b].size() == 0)
              empty = 1'b1;
          if (empty) begin
            if (mode[b] == CHECK_STRICT && now - seen_cycle[b][0] > stale_limit) begin
              bench_error($sformatf("band %s: DAC word %08x after word %0d has no counterpart in the model's stream",
                                    b ? "B" : "A", word, matched[b] + skipped[b]));
              void'(seen_word[b].pop_front());
              void'(seen_cycle[b].pop_front());
              mode[b] = CHECK_SKIP_ONCE;
              continue;
            end
            break;
          end
          foreach (candidate[n])
            if (candidate[n].model.stream[b][0] == word)
              kept.push_back(candidate[n]);
          if (kept.size() == 0) begin
            if (mode[b] == CHECK_HOLD)
              break;
            bench_error($sformatf("band %s: DAC word %0d is %08x, the model expects %08x%s",
                                  b ? "B" : "A", matched[b] + skipped[b], word, candidate[0].model.stream[b][0],
                                  candidate.size() > 1 ? $sformatf(" (or one of %0d bank candidates)", candidate.size()) : ""));
            mode[b] = CHECK_SKIP_ONCE;
            continue;
          end
          candidate = kept;
          foreach (candidate[n])
            void'(candidate[n].model.stream[b].pop_front());
          consume(b, word);
        end else begin
          found = 0;
          foreach (candidate[n]) begin
            int index;
            index = -1;
            foreach (candidate[n].model.stream[b][k])
              if (index < 0 && candidate[n].model.stream[b][k] == word)
                index = k;
            if (index >= 0) begin
              kept.push_back(candidate[n]);
              position.push_back(index);
            end
          end
          if (kept.size() == 0) begin
            if (now - seen_cycle[b][0] > stale_limit) begin
              bench_error($sformatf("band %s: DAC word %08x is nowhere in the model's stream after word %0d",
                                    b ? "B" : "A", word, matched[b] + skipped[b]));
              void'(seen_word[b].pop_front());
              void'(seen_cycle[b].pop_front());
              continue;
            end
            break;
          end
          candidate = kept;
          foreach (candidate[n]) begin
            for (int k = 0; k <= position[n]; k++)
              void'(candidate[n].model.stream[b].pop_front());
          end
          skipped[b] += position[0];
          consume(b, word);
          if (mode[b] == CHECK_SKIP_ONCE)
            mode[b] = CHECK_STRICT;
        end
        void'(seen_word[b].pop_front());
        void'(seen_cycle[b].pop_front());
      end
    endfunction

    function int pending_words(int b);
      return seen_word[b].size();
    endfunction

    // FIFO RESET LOSS
    // Words seen before split_cycle are still the next words of the stream. After
    // them the stream continues with the first block completed after the split,
    // so exactly the words of the blocks completed before it are lost.
    function void resume_at(int b, longint split_accepted, longint split_cycle, longint now);
      bit [31:0] later_word [$];
      longint    later_cycle [$];
      longint    accepted_now;
      longint    position;
      longint    lost;

      while (seen_cycle[b].size() > 0 && seen_cycle[b][$] >= split_cycle) begin
        later_word.push_front(seen_word[b].pop_back());
        later_cycle.push_front(seen_cycle[b].pop_back());
      end

      // matched as of the split, so the check of undelivered samples sees that time
      position = candidate[0].model.produced[b] - candidate[0].model.stream[b].size() + seen_word[b].size();
      lost = 4 * (split_accepted / 4) - position;
      if (lost < 0) begin
        bench_error($sformatf("band %s: %0d words after word %0d reached the DAC, which the FIFO reset should have removed",
                              b ? "B" : "A", -lost, 4 * (split_accepted / 4)));
        lost = 0;
      end
      accepted_now = accepted[b];
      accepted[b] = split_accepted;
      skipped[b] += lost;
      mode[b] = CHECK_STRICT;
      match(b, now + 100000);
      accepted[b] = accepted_now;

      if (lost > candidate[0].model.stream[b].size()) begin
        bench_error($sformatf("bench: band %s resumes at word %0d, the model has produced %0d",
                              b ? "B" : "A", 4 * (split_accepted / 4), candidate[0].model.produced[b]));
      end else begin
        foreach (candidate[n])
          for (longint k = 0; k < lost; k++)
            void'(candidate[n].model.stream[b].pop_front());
      end

      foreach (later_word[n]) begin
        seen_word[b].push_back(later_word[n]);
        seen_cycle[b].push_back(later_cycle[n]);
      end
      match(b, now);
    endfunction
  endclass

endpackage
