package dpd_model_pkg;

  // TYPES AND CONSTANTS
  typedef struct {
    longint i;
    longint q;
  } cplx_t;

  typedef cplx_t block_t [4];

  localparam int PROTOTYPE [16] = '{7, 7, -42, -42, 41, 41, 256, 256, 256, 256, 41, 41, -42, -42, 7, 7};
  localparam int MAX_LANES = 4;
  localparam int COEF_WORDS = 512;

  // ARITHMETIC
  function automatic longint round_shift(longint value, int shift);
    return (value + (64'sd1 <<< (shift - 1))) >>> shift;
  endfunction

  function automatic longint sat16(longint value);
    if (value > 32767)
      return 32767;
    if (value < -32768)
      return -32768;
    return value;
  endfunction

  function automatic cplx_t make_cplx(longint i, longint q);
    cplx_t x;
    x.i = i;
    x.q = q;
    return x;
  endfunction

  // Multiply by j^power.
  function automatic cplx_t rotate(cplx_t x, int power);
    case (((power % 4) + 4) % 4)
      0: return x;
      1: return make_cplx(-x.q, x.i);
      2: return make_cplx(-x.i, -x.q);
      default: return make_cplx(x.q, -x.i);
    endcase
  endfunction

  function automatic cplx_t add(cplx_t a, cplx_t b);
    return make_cplx(a.i + b.i, a.q + b.q);
  endfunction

  function automatic cplx_t scale(cplx_t x, longint factor);
    return make_cplx(x.i * factor, x.q * factor);
  endfunction

  function automatic cplx_t round_scale(cplx_t x, longint factor);
    return make_cplx(round_shift(x.i * factor, 16), round_shift(x.q * factor, 16));
  endfunction

  // a * b, rounded by 2^16
  function automatic cplx_t round_product(cplx_t a, cplx_t b);
    return make_cplx(round_shift(a.i * b.i - a.q * b.q, 16), round_shift(a.i * b.q + a.q * b.i, 16));
  endfunction

  // a * b * conj(c), each product rounded by 2^16
  function automatic cplx_t intermod(cplx_t a, cplx_t b, cplx_t c);
    cplx_t p;
    p = round_product(a, b);
    return make_cplx(round_shift(p.i * c.i + p.q * c.q, 16), round_shift(p.q * c.i - p.i * c.q, 16));
  endfunction

  function automatic bit [31:0] pack(cplx_t x);
    bit [15:0] i_part;
    bit [15:0] q_part;
    i_part = 16'(x.i);
    q_part = 16'(x.q);
    return {i_part, q_part};
  endfunction

  function automatic cplx_t unpack(bit [31:0] word);
    return make_cplx(longint'($signed(word[31:16])), longint'($signed(word[15:0])));
  endfunction

  // Word address {band, subband, term bit, bin}
  function automatic int coef_address(int band, int subband, int term_bit, int bin);
    return (band << 8) | (subband << 6) | (term_bit << 5) | bin;
  endfunction

  // COEFFICIENT MEMORIES
  class dpd_coef_memory;
    bit [31:0] word  [MAX_LANES][2][COEF_WORDS];
    bit        known [MAX_LANES][2][COEF_WORDS];

    function void write(int lane, int bank, int address, bit [31:0] value);
      word[lane][bank][address] = value;
      known[lane][bank][address] = 1'b1;
    endfunction

    function void forget();
      foreach (known[lane, bank, address])
        known[lane][bank][address] = 1'b0;
    endfunction
  endclass

  // ANALYSIS AND SYNTHESIS STATE OF ONE BAND
  class dpd_band_model;
    cplx_t analysis_line  [4][4];   // [branch][tap], tap 0 newest
    cplx_t synthesis_line [4][4];

    function new();
      clear();
    endfunction

    function void clear();
      foreach (analysis_line[branch, tap]) begin
        analysis_line[branch][tap] = make_cplx(0, 0);
        synthesis_line[branch][tap] = make_cplx(0, 0);
      end
    endfunction

    function dpd_band_model copy();
      dpd_band_model other = new();
      other.analysis_line = analysis_line;
      other.synthesis_line = synthesis_line;
      return other;
    endfunction

    // Four subband samples from one block, sample 0 oldest
    function void analyse(block_t samples, output block_t subband);
      cplx_t branch_sum [4];
      cplx_t total;

      for (int branch = 0; branch < 4; branch++) begin
        for (int tap = 3; tap > 0; tap--)
          analysis_line[branch][tap] = analysis_line[branch][tap - 1];
        analysis_line[branch][0] = samples[3 - branch];
        branch_sum[branch] = make_cplx(0, 0);
        for (int tap = 0; tap < 4; tap++)
          branch_sum[branch] = add(branch_sum[branch], scale(analysis_line[branch][tap], longint'(PROTOTYPE[4 * tap + branch])));
      end

      for (int k = 0; k < 4; k++) begin
        total = make_cplx(0, 0);
        for (int branch = 0; branch < 4; branch++)
          total = add(total, rotate(branch_sum[branch], k * branch));
        subband[k] = make_cplx(round_shift(total.i, 11), round_shift(total.q, 11));
      end
    endfunction

    // Four output samples from the four subband results, sample 0 first
    function void synthesise(block_t subband, output block_t samples);
      cplx_t spread;
      cplx_t filtered;

      for (int branch = 0; branch < 4; branch++) begin
        spread = make_cplx(0, 0);
        for (int k = 0; k < 4; k++)
          spread = add(spread, rotate(subband[k], -k * branch));
        for (int tap = 3; tap > 0; tap--)
          synthesis_line[branch][tap] = synthesis_line[branch][tap - 1];
        synthesis_line[branch][0] = spread;
        filtered = make_cplx(0, 0);
        for (int tap = 0; tap < 4; tap++)
          filtered = add(filtered, scale(synthesis_line[branch][tap], longint'(PROTOTYPE[4 * tap + 3 - branch])));
        samples[3 - branch] = make_cplx(sat16(round_shift(filtered.i, 7)), sat16(round_shift(filtered.q, 7)));
      end
    endfunction
  endclass

  // FRAME-LEVEL MODEL
  class dpd_model;
    int             lanes;
    dpd_coef_memory coef;
    dpd_band_model  band [2];
    bit [31:0]      stream [2][$];   // output words not yet consumed
    longint         produced [2];    // words produced since the last core reset
    int             unknown_reads;   // coefficient reads of words never written
    longint         saturated [2];   // lane sums clipped low, high

    function new(int lane_count, dpd_coef_memory memory);
      lanes = lane_count;
      coef = memory;
      for (int b = 0; b < 2; b++)
        band[b] = new();
      reset_core();
    endfunction

    function void reset_core();
      for (int b = 0; b < 2; b++) begin
        band[b].clear();
        stream[b].delete();
        produced[b] = 0;
      end
    endfunction

    // Both copies use one coefficient memory, each keeps its own band state.
    function dpd_model copy();
      dpd_model other = new(lanes, coef);
      for (int b = 0; b < 2; b++) begin
        other.band[b] = band[b].copy();
        other.stream[b] = stream[b];
        other.produced[b] = produced[b];
      end
      other.unknown_reads = unknown_reads;
      other.saturated = saturated;
      return other;
    endfunction

    static function longint envelope(block_t samples);
      longint sum = 0;
      for (int n = 0; n < 4; n++)
        sum += samples[n].i * samples[n].i + samples[n].q * samples[n].q;
      return sum >>> 18;
    endfunction

    static function int subband_bin(cplx_t x);
      longint power;
      power = x.i * x.i + x.q * x.q;
      return ((power >>> 22) > 31) ? 31 : int'(power >>> 22);
    endfunction

    // Basis terms of subband k of one block
    function void basis(block_t x, int k, longint other_envelope, output cplx_t term [2 * MAX_LANES]);
      longint power;
      longint power_norm;
      longint power_envelope;
      cplx_t  zero;

      zero = make_cplx(0, 0);
      power = x[k].i * x[k].i + x[k].q * x[k].q;
      power_norm = power >>> 14;
      power_envelope = (power_norm * other_envelope) >>> 16;

      term[0] = x[k];
      term[1] = round_scale(x[k], power_norm);
      term[2] = round_scale(x[k], other_envelope);
      term[3] = round_scale(x[k], power_envelope);
      case (k)
        0: begin
          term[4] = intermod(x[1], x[3], x[0]);
          term[5] = intermod(x[0], x[1], x[1]);
        end
        1: begin
          term[4] = intermod(x[0], x[0], x[3]);
          term[5] = intermod(x[1], x[0], x[0]);
        end
        3: begin
          term[4] = intermod(x[0], x[0], x[1]);
          term[5] = intermod(x[3], x[0], x[0]);
        end
        default: begin
          term[4] = zero;
          term[5] = zero;
        end
      endcase
      term[6] = round_scale(term[1], power_norm);
      term[7] = round_scale(term[2], other_envelope);
    endfunction

    function void count_saturation(longint value);
      if (value < -32768)
        saturated[0]++;
      if (value > 32767)
        saturated[1]++;
    endfunction

    // One subband sample through the lanes
    function cplx_t lane_sum(int band_index, block_t x, int k, longint other_envelope, bit bank);
      cplx_t  term [2 * MAX_LANES];
      cplx_t  c;
      cplx_t  acc;
      int     address;
      int     bin;

      basis(x, k, other_envelope, term);
      bin = subband_bin(x[k]);
      acc = make_cplx(0, 0);
      for (int j = 0; j < 2 * lanes; j++) begin
        address = coef_address(band_index, k, j % 2, bin);
        if (!coef.known[j / 2][bank][address])
          unknown_reads++;
        c = unpack(coef.word[j / 2][bank][address]);
        acc.i += term[j].i * c.i - term[j].q * c.q;
        acc.q += term[j].i * c.q + term[j].q * c.i;
      end
      count_saturation(round_shift(acc.i, 14));
      count_saturation(round_shift(acc.q, 14));
      return make_cplx(sat16(round_shift(acc.i, 14)), sat16(round_shift(acc.q, 14)));
    endfunction

    // One frame: a block or none per band, every term on one bank
    function void frame(bit present [2], block_t blocks [2], bit bank);
      longint energy [2];
      block_t subband [2];
      block_t result;
      block_t samples;

      for (int b = 0; b < 2; b++) begin
        energy[b] = present[b] ? envelope(blocks[b]) : 0;
        if (present[b])
          band[b].analyse(blocks[b], subband[b]);
      end

      for (int b = 0; b < 2; b++) begin
        if (!present[b])
          continue;
        for (int k = 0; k < 4; k++)
          result[k] = lane_sum(b, subband[b], k, energy[1 - b], bank);
        band[b].synthesise(result, samples);
        for (int n = 0; n < 4; n++)
          stream[b].push_back(pack(samples[n]));
        produced[b] += 4;
      end
    endfunction
  endclass

  // UNDERRUN FLAG
  // Possible values of a one-bit condition: bit n is set where the value n can hold.
  localparam bit [1:0] ONLY_0    = 2'b01;
  localparam bit [1:0] ONLY_1    = 2'b10;
  localparam bit [1:0] ANY_VALUE = 2'b11;

  // Where a state stands in a ring-requested sequence that quiesces or resets the FIFO
  localparam bit [1:0] PHASE_BEFORE = 2'd0;
  localparam bit [1:0] PHASE_HELD   = 2'd1;   // read side quiesced or in reset, no set
  localparam bit [1:0] PHASE_AFTER  = 2'd2;

  typedef struct packed {
    bit       flag;
    bit       started;         // read side past the start level, delivering or behind a closed gate
    bit       clear_waiting;   // a clear toggle still crossing to the band clock
    bit       last_set;        // the flag was set at the latest edge
    bit       edge_set;        // set at the last edge at or before the clear's commit
    bit       kept;            // set at an edge after the clear's commit
    bit [1:0] phase;
    bit       reset_done;      // the DAC domain reset has cleared the flag in this sequence
  } underrun_state_t;

  // Every state of one band's flag that the ports leave possible
  class dpd_underrun_model;
    underrun_state_t state [$];
    bit              hold_window;    // a sequence that quiesces the FIFO runs
    bit              reset_window;   // and it resets the band's DAC domain
    bit              moved;          // the last step changed the flag in some state
    int              sets;           // edges that set the flag in every state
    int              open_sets;      // edges that set it in some states only

    function new();
      reset();
      sets = 0;
      open_sets = 0;
    endfunction

    // por_n
    function void reset();
      underrun_state_t idle;
      idle = '0;
      state.delete();
      state.push_back(idle);
      hold_window = 1'b0;
      reset_window = 1'b0;
      moved = 1'b1;
    endfunction

    function bit [1:0] values();
      bit [1:0] seen;
      seen = 2'b00;
      foreach (state[n])
        seen[state[n].flag] = 1'b1;
      return seen;
    endfunction

    function void keep_unique(underrun_state_t item, ref underrun_state_t list [$]);
      foreach (list[n])
        if (list[n] == item)
          return;
      list.push_back(item);
    endfunction

    // A write of UNDERRUN with this band's bit at 1 is about to commit. Until the
    // commit edge every band clock edge moves the set that may go either way.
    function bit post_clear();
      bit waiting;
      waiting = 1'b0;
      foreach (state[n]) begin
        waiting |= state[n].clear_waiting;
        state[n].clear_waiting = 1'b1;
        state[n].edge_set = state[n].last_set;
        state[n].kept = 1'b0;
      end
      return !waiting;
    endfunction

    // A DAC domain reset, asynchronous to the band clock
    function underrun_state_t cleared(underrun_state_t item);
      item.flag = 1'b0;
      item.started = 1'b0;
      item.clear_waiting = 1'b0;
      item.last_set = 1'b0;
      item.edge_set = 1'b0;
      item.kept = 1'b0;
      item.reset_done = 1'b1;
      return item;
    endfunction

    // One edge of the free-running band clock. word: the DAC register loaded a word at
    // the edge. gate, empty, clear: gate enable, FIFO empty as the read side sees it, and
    // arrival of a waiting clear. after: the edge follows the ring_clk edge at which the
    // waiting clear commits. The flag is set where the read side has started, the gate
    // enable is 1, no quiesce runs and the FIFO is empty. A clear that arrives keeps every
    // set made after its commit and a set at its own edge, and may keep the set of the
    // last edge at or before the commit. Returns 0 where no state explains the edge.
    function bit clock(bit word, bit [1:0] gate, bit [1:0] empty, bit [1:0] clear, bit [1:0] after);
      underrun_state_t next [$];
      underrun_state_t grown [$];
      bit              grown_set [$];
      underrun_state_t starts [$];
      underrun_state_t item;
      underrun_state_t base;
      bit [1:0]        arrive;
      int              set_count;
      int              branches;

      moved = 1'b0;
      set_count = 0;
      branches = 0;
      foreach (state[n]) begin
        arrive = state[n].clear_waiting ? clear : ONLY_0;
        grown.delete();
        grown_set.delete();
        starts.delete();
        for (int a = 0; a < 2; a++) begin
          if (!arrive[a])
            continue;
          base = state[n];
          base.clear_waiting = state[n].clear_waiting && a == 0;
          if (a == 1) begin
            base.flag = state[n].kept;
            base.kept = 1'b0;
            base.edge_set = 1'b0;
            if (state[n].edge_set && !state[n].kept) begin
              item = base;
              item.flag = 1'b1;
              starts.push_back(item);
            end
          end
          starts.push_back(base);
        end
        foreach (starts[s]) begin
          base = starts[s];

          // held by the sequence at this edge, entered now or still held
          if (hold_window && !word && base.phase != PHASE_AFTER) begin
            item = base;
            item.phase = PHASE_HELD;
            item.started = 1'b0;
            grown.push_back(item);
            grown_set.push_back(1'b0);
            if (reset_window && !item.reset_done) begin
              grown.push_back(cleared(item));
              grown_set.push_back(1'b0);
            end
          end

          // delivery as usual, before the sequence holds the FIFO or after it lets go
          if (hold_window && base.phase == PHASE_HELD) begin
            if (reset_window && !base.reset_done)
              continue;
            base.phase = PHASE_AFTER;
          end
          if (word) begin
            item = base;
            item.started = 1'b1;
            grown.push_back(item);
            grown_set.push_back(1'b0);
            continue;
          end
          // what is known of the fill holds only until a sequence takes the FIFO
          for (int g = 0; g < 2; g++)
            for (int e = 0; e < 2; e++) begin
              if (!gate[g] || !(base.phase == PHASE_BEFORE ? empty[e] : 1'b1))
                continue;
              // started, gate open and a word present: a word was due
              if (base.started && g == 1 && e == 0)
                continue;
              item = base;
              if (base.started && g == 1) begin
                item.flag = 1'b1;
                item.started = 1'b0;
              end
              grown.push_back(item);
              grown_set.push_back(base.started && g == 1);
            end
        end
        foreach (grown[k]) begin
          moved |= grown[k].flag != state[n].flag;
          if (grown_set[k])
            set_count++;
          item = grown[k];
          item.last_set = grown_set[k];
          if (!item.clear_waiting) begin
            keep_unique(item, next);
            continue;
          end
          // a clear still crossing
          if (after[1]) begin
            base = item;
            base.kept |= grown_set[k];
            keep_unique(base, next);
          end
          if (after[0]) begin
            base = item;
            base.edge_set = grown_set[k];
            keep_unique(base, next);
          end
        end
        if (!word)
          branches += grown.size();
      end
      if (set_count > 0 && set_count == branches)
        sets++;
      else if (set_count > 0)
        open_sets++;
      if (next.size() == 0) begin
        // keep following the flag as if the word had been missing from the FIFO
        void'(clock(word, gate, ANY_VALUE, clear, after));
        return 1'b0;
      end
      state = next;
      return 1'b1;
    endfunction

    // A sequence that quiesces the FIFO, with or without a reset of the DAC domain
    function void open_window(bit dac_reset);
      hold_window = 1'b1;
      reset_window = dac_reset;
    endfunction

    // The sequence has ended. Every state has been held at some edge, and a reset
    // band has been cleared. Returns 0 where no state was ever held.
    function bit close_windows();
      underrun_state_t next [$];
      underrun_state_t item;
      bit [1:0]        previous;
      bit              held;

      if (!hold_window)
        return 1'b1;
      previous = values();
      foreach (state[n]) begin
        if (state[n].phase == PHASE_BEFORE)
          continue;
        item = state[n];
        if (reset_window && !item.reset_done)
          item = cleared(item);
        item.phase = PHASE_BEFORE;
        item.reset_done = 1'b0;
        keep_unique(item, next);
      end
      held = next.size() > 0;
      if (!held) begin
        item = '0;
        next.push_back(item);
      end
      state = next;
      hold_window = 1'b0;
      reset_window = 1'b0;
      moved = values() != previous;
      return held;
    endfunction

    // A STATUS read has shown the flag. Returns 0 where no state has that value, and
    // then takes the value as read.
    function bit adopt(bit value);
      underrun_state_t next [$];
      underrun_state_t item;
      foreach (state[n])
        if (state[n].flag == value)
          keep_unique(state[n], next);
      moved = 1'b0;
      if (next.size() > 0) begin
        state = next;
        return 1'b1;
      end
      foreach (state[n]) begin
        item = state[n];
        item.flag = value;
        keep_unique(item, next);
      end
      state = next;
      return 1'b0;
    endfunction
  endclass

endpackage
