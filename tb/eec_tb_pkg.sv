// EEC bench reference model

package eec_tb_pkg;

  localparam int NUM_PATTERNS = 4;
  localparam int CANDIDATES = 2 * NUM_PATTERNS;
  localparam int TILES = 8;
  localparam int NEW_SAMPLES = 14;
  localparam int WORD_SAMPLES = 112;
  localparam int EPOCH_WORDS = 16;
  localparam int LATENCY = 16;

  // Event table
  localparam int PATTERN_LENGTH [8] = '{1, 2, 2, 3, 3, 4, 3, 4};
  localparam int PATTERN_R1 [8] = '{0, 1, -1, 2, -2, 3, 0, -3};
  localparam bit PATTERN_ODD [8] = '{1'b1, 1'b0, 1'b0, 1'b1, 1'b1, 1'b0, 1'b1, 1'b0};
  localparam int PATTERN_TAP [8][4] = '{
    '{1, 0, 0, 0},
    '{1, 1, 0, 0},
    '{1, -1, 0, 0},
    '{1, 1, 1, 0},
    '{1, -1, 1, 0},
    '{1, 1, 1, 1},
    '{1, 1, -1, 0},
    '{1, -1, 1, -1}
  };

  localparam int RESET_C = 0;
  localparam int RESET_T [3] = '{-32, 0, 32};
  localparam int RESET_STEP = 8'h10;

  typedef struct {
    int c;
    int t [3];
    int level_c [4];
    int thresh [4][3];
    int q_full [NUM_PATTERNS];
    int q_trunc [NUM_PATTERNS];
  } coef_set_t;

  // Outcome of one accepted word
  typedef struct {
    logic [223:0] data;
    int flips;
    int parity_fails;
    int even_flips;
    bit stepped;
  } word_result_t;

  function automatic int rnd7(int x);
    return (x + 64) >>> 7;
  endfunction

  function automatic int sat8(int x);
    return x > 127 ? 127 : x < -128 ? -128 : x;
  endfunction

  function automatic int clip16(int x);
    return x > 32767 ? 32767 : x < -32768 ? -32768 : x;
  endfunction

  function automatic int sgn(int x);
    return x > 0 ? 1 : x < 0 ? -1 : 0;
  endfunction

  function automatic int level(int d);
    return 32 * d - 48;
  endfunction

  function automatic logic [1:0] gray(int d);
    logic [1:0] bits;
    bits = 2'(d);
    return {bits[1], bits[1] ^ bits[0]};
  endfunction

  function automatic int sample_of(logic [783:0] word, int i);
    return int'($signed(word[7 * i +: 7]));
  endfunction

  // Derive a coefficient set from accumulator values
  function automatic coef_set_t derive_set(int acc_c, int acc_t [3]);
    coef_set_t set;
    int energy;
    set.c = acc_c >>> 8;
    for (int j = 0; j < 3; j++)
      set.t[j] = acc_t[j] >>> 8;
    for (int k = 0; k < 4; k++) begin
      set.level_c[k] = rnd7(set.c * level(k));
      for (int j = 0; j < 3; j++)
        set.thresh[k][j] = set.t[j] - set.level_c[k];
    end
    for (int p = 0; p < NUM_PATTERNS; p++) begin
      energy = PATTERN_LENGTH[p] * (16384 + set.c * set.c) - 256 * set.c * PATTERN_R1[p];
      set.q_full[p] = (energy + 256) >>> 9;
      set.q_trunc[p] = (energy - set.c * set.c + 256) >>> 9;
    end
    return set;
  endfunction

  // One tile on one block
  class tile_model;
    int w [22];
    int d_tent [22];
    int d_out [22];
    int e [22];
    int f [22];
    bit parity_fail;
    bit found;
    bit flipped;
    int win_k;
    int win_s;
    int win_m;
    int metric [22][CANDIDATES];
    bit exists [22][CANDIDATES];
    bit level_ok [22][CANDIDATES];
    int vote [4];

    function void evaluate(int y [22], coef_set_t set);
      int pattern;
      int sign;
      int length;
      int corr;
      int moved;
      int q;

      // Whiten, slice and take the error
      d_tent[0] = int'(y[0] >= set.t[0]) + int'(y[0] >= set.t[1]) + int'(y[0] >= set.t[2]);
      w[0] = 0;
      e[0] = 0;
      for (int p = 1; p < 22; p++) begin
        w[p] = sat8(y[p] - rnd7(set.c * y[p - 1]));
        d_tent[p] = 0;
        for (int j = 0; j < 3; j++)
          d_tent[p] += int'(w[p] >= set.thresh[d_tent[p - 1]][j]);
        e[p] = w[p] - level(d_tent[p]) + set.level_c[d_tent[p - 1]];
      end

      // Matched filter and parity
      for (int p = 0; p < 8; p++)
        f[p] = 0;
      for (int p = 8; p < 21; p++)
        f[p] = e[p] - rnd7(set.c * e[p + 1]);
      f[21] = e[21];
      parity_fail = 0;
      for (int p = 8; p < 22; p++)
        parity_fail ^= d_tent[p][0];

      // Score every candidate in order of start, then k
      found = 0;
      win_k = 0;
      win_s = 0;
      win_m = 0;
      for (int s = 0; s < 22; s++) begin
        for (int k = 0; k < CANDIDATES; k++) begin
          pattern = k >> 1;
          sign = k[0] ? -1 : 1;
          length = PATTERN_LENGTH[pattern];
          exists[s][k] = s >= 8 && s + length - 1 <= 21;
          metric[s][k] = 0;
          level_ok[s][k] = 0;
          if (!exists[s][k])
            continue;
          corr = 0;
          level_ok[s][k] = 1;
          for (int j = 0; j < length; j++) begin
            corr += PATTERN_TAP[pattern][j] * f[s + j];
            moved = d_tent[s + j] + sign * PATTERN_TAP[pattern][j];
            if (moved < 0 || moved > 3)
              level_ok[s][k] = 0;
          end
          q = s + length - 1 == 21 ? set.q_trunc[pattern] : set.q_full[pattern];
          metric[s][k] = 2 * sign * corr - q;
          if (eligible(s, k) && (!found || metric[s][k] > win_m)) begin
            found = 1;
            win_k = k;
            win_s = s;
            win_m = metric[s][k];
          end
        end
      end

      // Flip the winner
      d_out = d_tent;
      flipped = found && (parity_fail || win_m > 0);
      if (flipped) begin
        pattern = win_k >> 1;
        sign = win_k[0] ? -1 : 1;
        for (int j = 0; j < PATTERN_LENGTH[pattern]; j++)
          d_out[win_s + j] += sign * PATTERN_TAP[pattern][j];
      end

      // Votes from the tentative decisions
      vote = '{0, 0, 0, 0};
      for (int p = 8; p < 22; p++) begin
        vote[0] += sgn(e[p]) * sgn(e[p - 1]);
        for (int j = 0; j < 3; j++)
          if (d_tent[p] == j || d_tent[p] == j + 1)
            vote[j + 1] += sgn(e[p] - (set.t[j] - RESET_T[j]));
      end
    endfunction

    function bit eligible(int s, int k);
      return exists[s][k] && level_ok[s][k] && PATTERN_ODD[k >> 1] == parity_fail;
    endfunction
  endclass

  // Clk-domain state of the top: adaptation, coefficient slots and block context
  class top_model;
    int acc_c;
    int acc_t [3];
    bit freeze_c;
    bit freeze_t;
    int step_c;
    int step_t;
    coef_set_t set_reset;
    coef_set_t slot [2];
    int word_index;
    int vote_sum [4];
    int context_samples [8];
    int steps = 0;
    int clips_high = 0;
    int clips_low = 0;
    tile_model tile [TILES];
    tile_model spare;

    function new();
      for (int k = 0; k < TILES; k++)
        tile[k] = new;
      spare = new;
      set_reset = derive_set(RESET_C * 256, '{RESET_T[0] * 256, RESET_T[1] * 256, RESET_T[2] * 256});
      reset();
    endfunction

    function void reset();
      acc_c = RESET_C * 256;
      for (int j = 0; j < 3; j++)
        acc_t[j] = RESET_T[j] * 256;
      freeze_c = 0;
      freeze_t = 0;
      step_c = RESET_STEP;
      step_t = RESET_STEP;
      slot[0] = set_reset;
      slot[1] = set_reset;
      word_index = 0;
      vote_sum = '{0, 0, 0, 0};
      context_samples = '{0, 0, 0, 0, 0, 0, 0, 0};
    endfunction

    function coef_set_t set_for(int index);
      if (index / EPOCH_WORDS < 2)
        return set_reset;
      return slot[(index / EPOCH_WORDS) % 2];
    endfunction

    function int ctrl();
      return (step_t << 16) | (step_c << 8) | (int'(freeze_t) << 1) | int'(freeze_c);
    endfunction

    function void write_ctrl(logic [31:0] value);
      freeze_c = value[0];
      freeze_t = value[1];
      step_c = int'(value[15:8]);
      step_t = int'(value[23:16]);
    endfunction

    function void write_c(logic [7:0] value);
      acc_c = int'($signed(value)) * 256;
    endfunction

    function void write_t(logic [23:0] value);
      for (int j = 0; j < 3; j++)
        acc_t[j] = int'($signed(value[8 * j +: 8])) * 256;
    endfunction

    function logic [31:0] coef_c_value();
      return {24'h0, 8'(acc_c >>> 8)};
    endfunction

    function logic [31:0] coef_t_value();
      return {8'h0, 8'(acc_t[2] >>> 8), 8'(acc_t[1] >>> 8), 8'(acc_t[0] >>> 8)};
    endfunction

    // Block k of a word: eight samples of context, then 14 new ones
    function void block_of(logic [783:0] word, int k, output int y [22]);
      for (int p = 0; p < 22; p++)
        if (k == 0 && p < 8)
          y[p] = context_samples[p];
        else
          y[p] = sample_of(word, NEW_SAMPLES * k - 8 + p);
    endfunction

    function int step(int value, int size, int votes);
      int moved;
      moved = value + size * sgn(votes);
      clips_high += int'(moved > 32767);
      clips_low += int'(moved < -32768);
      return clip16(moved);
    endfunction

    // Decisions of the next word under a given set, leaving the state as it is
    function logic [223:0] decide(logic [783:0] word, coef_set_t set);
      logic [223:0] data;
      int y [22];
      for (int k = 0; k < TILES; k++) begin
        block_of(word, k, y);
        spare.evaluate(y, set);
        for (int p = 8; p < 22; p++)
          data[2 * (NEW_SAMPLES * k + p - 8) +: 2] = gray(spare.d_out[p]);
      end
      return data;
    endfunction

    function word_result_t accept(logic [783:0] word);
      word_result_t result;
      coef_set_t set;
      int y [22];
      set = set_for(word_index);
      result.flips = 0;
      result.parity_fails = 0;
      result.even_flips = 0;
      result.stepped = 0;
      for (int k = 0; k < TILES; k++) begin
        block_of(word, k, y);
        tile[k].evaluate(y, set);
        for (int p = 8; p < 22; p++)
          result.data[2 * (NEW_SAMPLES * k + p - 8) +: 2] = gray(tile[k].d_out[p]);
        result.flips += int'(tile[k].flipped);
        result.parity_fails += int'(tile[k].parity_fail);
        result.even_flips += int'(tile[k].flipped && !tile[k].parity_fail);
        for (int v = 0; v < 4; v++)
          vote_sum[v] += tile[k].vote[v];
      end
      for (int i = 0; i < 8; i++)
        context_samples[i] = sample_of(word, 104 + i);

      // Step once at the end of each epoch
      if (word_index % EPOCH_WORDS == EPOCH_WORDS - 1) begin
        if (!freeze_c)
          acc_c = step(acc_c, step_c, vote_sum[0]);
        if (!freeze_t)
          for (int j = 0; j < 3; j++)
            acc_t[j] = step(acc_t[j], step_t, vote_sum[j + 1]);
        slot[(word_index / EPOCH_WORDS) % 2] = derive_set(acc_c, acc_t);
        vote_sum = '{0, 0, 0, 0};
        steps++;
        result.stepped = 1;
      end
      word_index++;
      return result;
    endfunction
  endclass

  function automatic bit same_set(coef_set_t a, coef_set_t b);
    return a.c == b.c && a.t == b.t;
  endfunction

  // Decisions of one word under every set that its tiles could have used
  class schedule_word;
    int index;
    int epoch;
    int expected;
    string name [$];
    logic [223:0] decided [$];
  endclass

  function automatic string difference(logic [223:0] got, logic [223:0] want);
    for (int i = 0; i < 112; i++)
      if (got[2 * i +: 2] !== want[2 * i +: 2])
        return $sformatf("first at sample %0d (tile %0d, position %0d): got %b, expected %b", i, i / 14, i % 14 + 8,
                         got[2 * i +: 2], want[2 * i +: 2]);
    return "no difference";
  endfunction

  // Error count and messages
  class report;
    int errors = 0;
    int printed_limit = 30;
    string test_name;

    function void fail(string message);
      errors++;
      if (errors <= printed_limit)
        $display("ERROR at %0.3f ns: %s", $realtime, message);
      else if (errors == printed_limit + 1)
        $display("further errors are counted but not printed");
    endfunction

    function void progress(string message);
      $display("[%0.1f ns] %s: %s", $realtime, test_name, message);
    endfunction
  endclass

  localparam int RING = 256;

  typedef struct {
    int earliest;
    int latest;
    logic [31:0] c_value;
    logic [31:0] t_value;
  } coef_event_t;

  typedef struct {
    int base [4];
    int snap [4];
  } snapshot_t;

  typedef struct {
    bit write;
    logic [11:0] address;
    logic [31:0] wdata;
    logic [31:0] rdata;
    bit error;
    int waits;
    real start_time;
    int state;
    int rise_edges;
    int c_start;
    int c_end;
    bit timed_out;
  } apb_t;

  localparam int CORE_UP = 0;
  localparam int CORE_DOWN = 1;
  localparam int CORE_EITHER = 2;
  localparam int CORE_RISING = 3;

  localparam logic [31:0] ID_VALUE = 32'h4545_4301;

  // Register file as seen from the APB port
  class register_model;
    report log;
    top_model model;
    coef_event_t coef_history [$];
    int cum [4];
    int cum_ring [RING][4];
    snapshot_t counter_state [$];

    function new(report log, top_model model);
      this.log = log;
      this.model = model;
      counters_reset();
      note_coefficients(0, 0);
    endfunction

    function void note_coefficients(int earliest, int latest);
      coef_event_t entry;
      entry.earliest = earliest;
      entry.latest = latest;
      entry.c_value = model.coef_c_value();
      entry.t_value = model.coef_t_value();
      coef_history.push_back(entry);
      if (coef_history.size() > 64)
        void'(coef_history.pop_front());
    endfunction

    function void counters_reset();
      snapshot_t entry;
      cum = '{0, 0, 0, 0};
      entry.base = '{0, 0, 0, 0};
      entry.snap = '{0, 0, 0, 0};
      counter_state.delete();
      counter_state.push_back(entry);
    endfunction

    // Counts after edge t, with the increments of the words delivered there
    function void count_edge(int t, bit counted, int increments [4]);
      if (counted)
        for (int i = 0; i < 4; i++)
          cum[i] += increments[i];
      for (int i = 0; i < 4; i++)
        cum_ring[t % RING][i] = cum[i];
    endfunction

    function int counter(int field);
      return cum[field] - counter_state[0].base[field];
    endfunction

    function bit coef_possible(bit threshold, logic [31:0] value, int c_start, int c_end);
      for (int i = 0; i < coef_history.size(); i++)
        if (coef_history[i].earliest <= c_end && (i == coef_history.size() - 1 || coef_history[i + 1].latest >= c_start))
          if ((threshold ? coef_history[i].t_value : coef_history[i].c_value) === value)
            return 1;
      return 0;
    endfunction

    // Keep the snapshots that a CNT_BLOCKS read could have taken, each before the increments of its edge
    function bit resolve_snapshot(logic [31:0] value, int c_start, int c_end);
      snapshot_t found [$];
      snapshot_t entry;
      bit seen;
      for (int b = 0; b < counter_state.size(); b++) begin
        for (int u = c_start; u <= c_end; u++) begin
          if (cum_ring[(u - 1) % RING][0] - counter_state[b].base[0] != int'(value))
            continue;
          entry.base = counter_state[b].base;
          for (int i = 0; i < 4; i++)
            entry.snap[i] = cum_ring[(u - 1) % RING][i] - entry.base[i];
          seen = 0;
          foreach (found[f])
            if (found[f].base == entry.base && found[f].snap == entry.snap)
              seen = 1;
          if (!seen)
            found.push_back(entry);
        end
      end
      if (found.size() == 0)
        return 0;
      counter_state = found;
      return 1;
    endfunction

    function bit snapshot_field(int field, logic [31:0] value);
      snapshot_t kept [$];
      foreach (counter_state[i])
        if (counter_state[i].snap[field] == int'(value))
          kept.push_back(counter_state[i]);
      if (kept.size() == 0)
        return 0;
      counter_state = kept;
      return 1;
    endfunction

    // A clear at edge u leaves the counts after u as the new base
    function void record_clear(int c_start, int c_end);
      snapshot_t entry;
      bit seen;
      counter_state.delete();
      for (int u = c_start; u <= c_end; u++) begin
        for (int i = 0; i < 4; i++)
          entry.base[i] = cum_ring[u % RING][i];
        entry.snap = '{0, 0, 0, 0};
        seen = 0;
        foreach (counter_state[f])
          if (counter_state[f].base == entry.base)
            seen = 1;
        if (!seen)
          counter_state.push_back(entry);
      end
    endfunction

    function string snapshot_choices(int field);
      string text;
      text = "";
      foreach (counter_state[i])
        text = {text, $sformatf(" %0d", counter_state[i].snap[field])};
      return text;
    endfunction

    // Judge a completed access
    function void judge(apb_t a, int state);
      string where;
      bit mapped;
      bit local_register;
      bit read_only;
      logic [31:0] expected;
      int index;
      if (a.timed_out)
        return;
      index = int'(a.address[11:2]);
      where = $sformatf("%s 0x%03h", a.write ? "write" : "read", a.address);
      mapped = index <= 9;
      local_register = index == 0 || index == 9;
      read_only = local_register || (index >= 5 && index <= 8);

      // Errors that do not depend on the crossing
      if (!mapped || (a.write && read_only)) begin
        if (!a.error || a.waits != 0 || a.rdata !== 32'h0)
          log.fail($sformatf("%s gave pslverr=%b after %0d wait states with 0x%08h, expected an error at once with 0",
                             where, a.error, a.waits, a.rdata));
        return;
      end
      if (local_register) begin
        if (a.error || a.waits != 0)
          log.fail($sformatf("%s gave pslverr=%b after %0d wait states, expected no error at once", where, a.error,
                             a.waits));
        if (index == 0 && a.rdata !== ID_VALUE)
          log.fail($sformatf("%s returned 0x%08h, expected 0x%08h", where, a.rdata, ID_VALUE));
        if (index == 9 && (a.rdata[31:1] !== '0 || (state == CORE_UP && a.rdata[0] !== 1'b0)
            || (state == CORE_DOWN && a.rdata[0] !== 1'b1)))
          log.fail($sformatf("%s returned 0x%08h with the crossing %s, set up at the pclk edge %0d after rst_n rose",
                             where, a.rdata, state == CORE_UP ? "released" : state == CORE_DOWN ? "in reset" : "either way",
                             a.rise_edges));
        return;
      end

      // Crossing in reset, or maybe not yet released
      if (state == CORE_DOWN || ((state == CORE_EITHER || state == CORE_RISING) && a.error)) begin
        if (!a.error || a.rdata !== 32'h0)
          log.fail($sformatf("%s with the crossing in reset gave pslverr=%b with 0x%08h, expected an error with 0", where,
                             a.error, a.rdata));
        if (state == CORE_DOWN && a.waits != 0)
          log.fail($sformatf("%s with the crossing in reset took %0d wait states, expected none", where, a.waits));
        if (a.waits > 12)
          log.fail($sformatf("%s took %0d wait states, more than 12", where, a.waits));
        return;
      end
      if (a.error) begin
        log.fail($sformatf("%s gave pslverr with the crossing released", where));
        return;
      end
      if (a.waits < 1 || a.waits > 12)
        log.fail($sformatf("%s took %0d wait states, expected 1 to 12", where, a.waits));
      if (state == CORE_EITHER)
        return;

      // Normal access
      if (a.write) begin
        case (index)
          1: model.write_ctrl(a.wdata);
          2: begin
            model.write_c(a.wdata[7:0]);
            note_coefficients(a.c_start, a.c_end);
          end
          3: begin
            model.write_t(a.wdata[23:0]);
            note_coefficients(a.c_start, a.c_end);
          end
          4: record_clear(a.c_start, a.c_end);
          default: ;
        endcase
        return;
      end
      case (index)
        1: expected = 32'(model.ctrl());
        2, 3: begin
          if (!coef_possible(index == 3, a.rdata, a.c_start, a.c_end))
            log.fail($sformatf("%s returned 0x%08h, which the accumulators did not hold in cycles %0d to %0d (now 0x%08h)",
                               where, a.rdata, a.c_start, a.c_end, index == 3 ? model.coef_t_value() : model.coef_c_value()));
          return;
        end
        4: expected = 32'h0;
        5: begin
          if (!resolve_snapshot(a.rdata, a.c_start, a.c_end))
            log.fail($sformatf("%s returned %0d, which the block counter did not hold in cycles %0d to %0d (now %0d)",
                               where, a.rdata, a.c_start, a.c_end, counter(0)));
          return;
        end
        default: begin
          if (!snapshot_field(index - 5, a.rdata))
            log.fail($sformatf("%s returned %0d, expected the snapshot:%s", where, a.rdata, snapshot_choices(index - 5)));
          return;
        end
      endcase
      if (a.rdata !== expected)
        log.fail($sformatf("%s returned 0x%08h, expected 0x%08h", where, a.rdata, expected));
    endfunction
  endclass

  // Directed blocks
  localparam int EV_CLEAN = 0;
  localparam int EV_SINGLE = 1;
  localparam int EV_NEGATIVE = 2;
  localparam int EV_OUTWARD = 3;
  localparam int EV_TIE = 4;
  localparam int EV_TRUNCATED = 5;
  localparam int EV_EVEN_LOSES = 6;
  localparam int EV_EVEN_PASS = 7;
  localparam int EV_CROSSING = 8;
  localparam int EV_SWEEP = 9;
  localparam int EV_PUSH = 10;
  localparam int EV_ODD_LOSES = 11;
  localparam int EV_VOTES = 12;
  localparam int EV_ZERO_GAP = 13;

  // Words of random symbols with noise, or with constructed decisions and errors
  class word_builder;
    report log;
    int truth [112];
    int tentative [112];
    int error_value [112];
    real noise_sigma = 0.0;
    real noise_ar = 0.4;
    real noise_state = 0.0;
    real noise_ma = 0.0;
    real noise_draw = 0.0;
    int noise_offset = 0;
    bit noise_alternate = 0;
    int y_prev;
    int d_prev;
    logic [223:0] want;
    bit want_known = 0;
    string label;
    int counts [4];
    int sweep_pattern;
    int sweep_sign;
    int sweep_start;
    int sweep_size;
    int sweep_tail;
    bit sweep_hand;
    bit sweep_boundary = 0;
    int sweep_target;
    int truth_levels = 4;
    int odd_start;

    function new(report log);
      this.log = log;
      after_reset();
    endfunction

    // Tile 0 sees a context of zeros, which it decides as level 2
    function void after_reset();
      y_prev = 0;
      d_prev = 2;
    endfunction

    function void follow(logic [783:0] word, int last_decision);
      y_prev = sample_of(word, 111);
      d_prev = last_decision;
    endfunction

    function real gauss();
      real u1;
      real u2;
      u1 = (real'($urandom) + 1.0) / 4294967297.0;
      u2 = real'($urandom) / 4294967296.0;
      return $sqrt(-2.0 * $ln(u1)) * $cos(6.283185307179586 * u2);
    endfunction

    // Symbols with even parity in each group of 14
    function void make_truth();
      int parity;
      for (int k = 0; k < TILES; k++) begin
        parity = 0;
        for (int i = 0; i < NEW_SAMPLES; i++) begin
          truth[14 * k + i] = $urandom_range(truth_levels - 1);
          parity ^= truth[14 * k + i] & 1;
        end
        truth[14 * k + 13] ^= parity;
      end
    endfunction

    function void repair_parity(int k, int q);
      int parity;
      parity = 0;
      for (int i = 0; i < NEW_SAMPLES; i++)
        parity ^= truth[14 * k + i] & 1;
      truth[q] ^= parity;
    endfunction

    function logic [783:0] noisy_word();
      logic [783:0] word;
      int y;
      make_truth();
      for (int i = 0; i < WORD_SAMPLES; i++) begin
        noise_state = noise_ar * noise_state + noise_ma * noise_draw;
        noise_draw = noise_sigma * gauss();
        noise_state += noise_draw;
        y = int'($floor(real'(level(truth[i]) + (noise_alternate && i % 2 ? -noise_offset : noise_offset))
                        + noise_state + 0.5));
        word[7 * i +: 7] = 7'(y > 63 ? 63 : y < -64 ? -64 : y);
      end
      return word;
    endfunction

    // Soft values whose tentative decisions and errors are the constructed ones under coefficient c
    function logic [783:0] synthesize(int c);
      logic [783:0] word;
      int y;
      int y_last;
      int d_last;
      y_last = y_prev;
      d_last = d_prev;
      for (int q = 0; q < WORD_SAMPLES; q++) begin
        y = level(tentative[q]) + error_value[q] - rnd7(c * level(d_last)) + rnd7(c * y_last);
        // Clip only where the model alone judges the word
        if ((y < -64 || y > 63) && want_known)
          log.fail($sformatf("bench: constructed soft value %0d at sample %0d is out of range", y, q));
        y = y > 63 ? 63 : y < -64 ? -64 : y;
        word[7 * q +: 7] = 7'(y);
        y_last = y;
        d_last = tentative[q];
      end
      return word;
    endfunction

    // Decide sample q one level off its symbol, with the error pointing back to the symbol
    function void one_level_error(int q, int magnitude);
      if (truth[q] < 3) begin
        tentative[q] = truth[q] + 1;
        error_value[q] = -magnitude;
      end else begin
        tentative[q] = truth[q] - 1;
        error_value[q] = magnitude;
      end
    endfunction

    // Put the same event in every tile, decided away from the symbols and with the errors pointing back
    function logic [783:0] sweep_word(int c);
      int length;
      int b;
      int q;
      length = PATTERN_LENGTH[sweep_pattern];
      make_truth();
      for (int k = 0; k < TILES; k++) begin
        b = 14 * k + sweep_start - 8;
        for (int j = 0; j < length; j++)
          truth[b + j] = 1 + $urandom_range(1);
        repair_parity(k, sweep_start - 8 > 1 ? 14 * k : 14 * k + 13);
      end
      tentative = truth;
      error_value = '{default: 0};
      for (int k = 0; k < TILES; k++) begin
        b = 14 * k + sweep_start - 8;
        for (int j = 0; j < length; j++) begin
          q = b + j;
          tentative[q] = truth[q] - sweep_sign * PATTERN_TAP[sweep_pattern][j];
          error_value[q] = sweep_sign * PATTERN_TAP[sweep_pattern][j] * sweep_size;
        end
        if (sweep_start + length <= 21)
          error_value[b + length] = -sweep_sign * PATTERN_TAP[sweep_pattern][length - 1] * sweep_tail;
      end
      counts = '{8, 8, PATTERN_ODD[sweep_pattern] ? 8 : 0, PATTERN_ODD[sweep_pattern] ? 0 : 8};
      if (sweep_boundary && sweep_target <= 0)
        counts = '{8, 0, 0, 0};
      for (int i = 0; i < WORD_SAMPLES; i++)
        want[2 * i +: 2] = gray(sweep_boundary && sweep_target <= 0 ? tentative[i] : truth[i]);
      label = $sformatf("pattern %0d, sign %0d, at position %0d of every tile, C=%0d", sweep_pattern, sweep_sign,
                        sweep_start, c);
      want_known = sweep_hand;
      return synthesize(c);
    endfunction

    // Metric of the swept event, from its constructed errors
    function int sweep_metric(coef_set_t set);
      int e [23];
      int length;
      int corr;
      int f;
      length = PATTERN_LENGTH[sweep_pattern];
      e = '{default: 0};
      for (int j = 0; j < length; j++)
        e[sweep_start + j] = sweep_sign * PATTERN_TAP[sweep_pattern][j] * sweep_size;
      if (sweep_start + length <= 21)
        e[sweep_start + length] = -sweep_sign * PATTERN_TAP[sweep_pattern][length - 1] * sweep_tail;
      corr = 0;
      for (int j = 0; j < length; j++) begin
        f = sweep_start + j < 21 ? e[sweep_start + j] - rnd7(set.c * e[sweep_start + j + 1]) : e[21];
        corr += PATTERN_TAP[sweep_pattern][j] * f;
      end
      return 2 * sweep_sign * corr - (sweep_start + length - 1 == 21 ? set.q_trunc[sweep_pattern] : set.q_full[sweep_pattern]);
    endfunction

    // Let every single event tie at -Q in every tile, except a small error at position q that breaks the tie
    function logic [783:0] push_word(int q, int push, int c);
      int b;
      int expected [112];
      make_truth();
      for (int k = 0; k < TILES; k++) begin
        b = 14 * k;
        truth[b + q - 8] = $urandom_range(2);
        repair_parity(k, q == 21 ? b + 12 : b + 13);
      end
      tentative = truth;
      error_value = '{default: 0};
      for (int k = 0; k < TILES; k++) begin
        b = 14 * k;
        tentative[b + 3] = truth[b + 3] < 3 ? truth[b + 3] + 1 : truth[b + 3] - 1;
        if (q == 11)
          tentative[b + 3] = truth[b + 3];
        if (q == 11)
          tentative[b + 7] = truth[b + 7] < 3 ? truth[b + 7] + 1 : truth[b + 7] - 1;
        error_value[b + q - 8] = push;
      end
      expected = tentative;
      for (int k = 0; k < TILES; k++)
        expected[14 * k + q - 8] += 1;
      for (int i = 0; i < WORD_SAMPLES; i++)
        want[2 * i +: 2] = gray(expected[i]);
      counts = '{8, 8, 8, 0};
      want_known = 1;
      label = $sformatf("tie broken by an error of %0d at position %0d of every tile, C=%0d", push, q, c);
      return synthesize(c);
    endfunction

    // Build a word with a directed block in tile k, and its expected decisions
    function logic [783:0] directed_word(int kind, int k, int arg, int c);
      int b;
      int expected [112];
      int block;
      int pair;
      int other;
      int same;
      if (kind == EV_SWEEP)
        return sweep_word(c);
      if (kind == EV_PUSH)
        return push_word(k, arg, c);
      want_known = 1;
      b = 14 * k;
      make_truth();
      case (kind)
        EV_OUTWARD: begin
          truth[b + 8] = 3;
          truth[b + 2] = 1;
          repair_parity(k, b + 11);
        end
        EV_TRUNCATED: begin
          truth[b + 3] = 1;
          repair_parity(k, b + 9);
        end
        EV_EVEN_LOSES: begin
          truth[b + 4] = 1;
          truth[b + 5] = 2;
          repair_parity(k, b + 10);
        end
        EV_EVEN_PASS: begin
          truth[b + 4] = 1;
          truth[b + 5] = 1;
          repair_parity(k, b + 10);
        end
        EV_CROSSING: begin
          for (int q = b + 12; q < b + 16; q++)
            truth[q] = 1;
          repair_parity(k, b + 10);
          repair_parity(k + 1, b + 17);
        end
        EV_ODD_LOSES: begin
          truth[b + arg - 8] = 2;
          truth[b + arg - 7] = 0;
          truth[b + arg - 6] = 1;
          repair_parity(k, arg < 19 ? b + 13 : b);
        end
        default: ;
      endcase
      tentative = truth;
      error_value = '{default: 0};
      counts = '{8, 1, 1, 0};
      case (kind)
        EV_SINGLE: begin
          one_level_error(b + arg - 8, 12);
          label = $sformatf("single error at position %0d of tile %0d, C=%0d", arg, k, c);
        end
        EV_NEGATIVE: begin
          one_level_error(b + 5, 15);
          label = $sformatf("failing parity, best correction at position 13 of tile %0d has a negative metric, C=%0d",
                            k, c);
        end
        EV_OUTWARD: begin
          error_value[b + 8] = 15;
          tentative[b + 2] = 2;
          error_value[b + 2] = -13;
          label = $sformatf("outward event at position 16 of tile %0d against the real error at 10, C=%0d", k, c);
        end
        EV_TIE: begin
          tentative[b + 7] = truth[b + 7] < 3 ? truth[b + 7] + 1 : truth[b + 7] - 1;
          label = $sformatf("failing parity with equal metrics everywhere in tile %0d, C=%0d", k, c);
        end
        EV_TRUNCATED: begin
          one_level_error(b + 13, 12);
          error_value[b + 3] = 14;
          label = $sformatf("error at position 21 of tile %0d against a decoy at 11, C=%0d", k, c);
        end
        EV_EVEN_LOSES: begin
          tentative[b + 4] = 2;
          error_value[b + 4] = -14;
          error_value[b + 5] = -8;
          error_value[b + 6] = 2;
          label = $sformatf("failing parity where an even event outscores the odd one, tile %0d, C=%0d", k, c);
        end
        EV_EVEN_PASS: begin
          tentative[b + 4] = 2;
          tentative[b + 5] = 2;
          error_value[b + 4] = -14;
          error_value[b + 5] = -14;
          error_value[b + 6] = arg;
          counts = arg > 5 ? '{8, 1, 0, 1} : '{8, 0, 0, 0};
          label = $sformatf("passing parity with an even event, tail error %0d, tile %0d, C=%0d", arg, k, c);
        end
        EV_CROSSING: begin
          for (int q = b + 12; q < b + 15; q++) begin
            tentative[q] = 2;
            error_value[q] = -10;
          end
          error_value[b + 15] = 10;
          label = $sformatf("event across tiles %0d and %0d at positions 20, 21 and 8, C=%0d", k, k + 1, c);
        end
        EV_ODD_LOSES: begin
          tentative[b + arg - 8] = 1;
          tentative[b + arg - 7] = 1;
          error_value[b + arg - 8] = 44;
          error_value[b + arg - 7] = -13;
          error_value[b + arg - 6] = 22;
          odd_start = arg;
          counts = '{8, 1, 0, 1};
          label = $sformatf("passing parity where an odd event outscores the even winner at position %0d of tile %0d, C=%0d",
                            arg, k, c);
        end
        EV_VOTES: begin
          // One pair of equal signs and one of opposite signs in every block, apart from each other
          same = arg[0] ? -6 : 6;
          for (int t = 0; t < TILES; t++) begin
            block = (arg >> 1) * TILES + t;
            pair = 10 + block % 11;
            other = pair <= 16 ? 20 : 10;
            error_value[14 * t + pair - 9] = same;
            error_value[14 * t + pair - 8] = same;
            error_value[14 * t + other - 9] = 6;
            error_value[14 * t + other - 8] = -6;
          end
          counts = '{8, 0, 0, 0};
          label = $sformatf("correlation votes that cancel in every block, pairs of %0d, word %0d, C=%0d", same, arg >> 1, c);
        end
        EV_ZERO_GAP: begin
          // Equal errors on both sides of a zero error, which gives no correlation vote
          same = 6;
          for (int t = 0; t < TILES; t++) begin
            pair = 10 + (arg + t) % 11;
            error_value[14 * t + pair - 9] = same;
            error_value[14 * t + pair - 8] = 0;
            error_value[14 * t + pair - 7] = same;
          end
          counts = '{8, 0, 0, 0};
          label = $sformatf("errors of %0d around a zero error in every block, word %0d, C=%0d", same, arg, c);
        end
        default: begin
          counts = '{8, 0, 0, 0};
          label = $sformatf("clean word, C=%0d", c);
        end
      endcase

      // Expect the symbols, except where the rules leave an error
      expected = truth;
      case (kind)
        EV_TIE: begin
          expected = tentative;
          expected[b] = tentative[b] < 3 ? tentative[b] + 1 : tentative[b] - 1;
        end
        EV_EVEN_PASS:
          if (arg <= 5)
            expected = tentative;
        EV_CROSSING: begin
          expected[b + 12] = tentative[b + 12];
          expected[b + 13] = tentative[b + 13];
        end
        default: ;
      endcase
      for (int i = 0; i < WORD_SAMPLES; i++)
        want[2 * i +: 2] = gray(expected[i]);
      return synthesize(c);
    endfunction

    // Check that the model sees the block as constructed and that the case shows what it is meant to
    function void check_directed(tile_model r, int kind, int k, coef_set_t set);
      int best;
      if (kind == EV_SWEEP && sweep_boundary) begin
        if (!(r.found && r.win_s == sweep_start && r.win_k == 2 * sweep_pattern + int'(sweep_sign < 0)
              && r.win_m == sweep_target && r.flipped == (sweep_target > 0)))
          log.fail($sformatf("bench: %s has winner k=%0d at position %0d with metric %0d, flipped=%0b", label, r.win_k,
                             r.win_s, r.win_m, r.flipped));
        return;
      end
      if (kind == EV_SWEEP || kind == EV_PUSH)
        return;
      for (int p = 8; p < 22; p++)
        if (r.d_tent[p] != tentative[14 * k + p - 8]) begin
          log.fail($sformatf("bench: tentative decision at position %0d of tile %0d is %0d, constructed %0d", p, k,
                             r.d_tent[p], tentative[14 * k + p - 8]));
          return;
        end
      case (kind)
        EV_OUTWARD: begin
          log.progress($sformatf("outward +1 at position 16 (decided 3, e=%0d) scores %0d, eligible=%0b; winner scores %0d at position %0d",
                                 r.e[16], r.metric[16][0], r.eligible(16, 0), r.win_m, r.win_s));
          if (!(r.metric[16][0] > r.win_m && !r.eligible(16, 0) && r.win_s == 10))
            log.fail("bench: the outward event does not score above the winner");
        end
        EV_SINGLE, EV_NEGATIVE, EV_TRUNCATED: begin
          log.progress($sformatf("winner k=%0d at position %0d with metric %0d, parity failing=%0b", r.win_k, r.win_s,
                                 r.win_m, r.parity_fail));
          if (kind == EV_NEGATIVE && r.win_m >= 0)
            log.fail("bench: the negative-metric case has a metric of 0 or more");
          if (kind == EV_TRUNCATED && !(r.win_s == 21 && r.win_m > r.metric[11][0]
              && r.win_m + set.q_trunc[0] - set.q_full[0] < r.metric[11][0]))
            log.fail("bench: Qtrunc does not decide the truncated case");
        end
        EV_EVEN_LOSES: begin
          best = -100000;
          for (int s = 8; s < 22; s++)
            for (int c = 0; c < CANDIDATES; c++)
              if (r.exists[s][c] && !PATTERN_ODD[c >> 1] && r.level_ok[s][c] && r.metric[s][c] > best)
                best = r.metric[s][c];
          log.progress($sformatf("best even event scores %0d, the odd winner %0d at position %0d", best, r.win_m,
                                 r.win_s));
          if (!(best > r.win_m && r.parity_fail))
            log.fail("bench: the even event does not outscore the odd winner");
        end
        EV_EVEN_PASS:
          log.progress($sformatf("parity passing, winner k=%0d at position %0d with metric %0d, flipped=%0b", r.win_k,
                                 r.win_s, r.win_m, r.flipped));
        EV_TIE:
          log.progress($sformatf("winner k=%0d at position %0d with metric %0d", r.win_k, r.win_s, r.win_m));
        EV_ODD_LOSES: begin
          best = -100000;
          for (int c = 0; c < CANDIDATES; c++)
            if (r.exists[odd_start][c] && PATTERN_ODD[c >> 1] && r.metric[odd_start][c] > best)
              best = r.metric[odd_start][c];
          if (!(r.flipped && r.win_s == odd_start && r.win_k == 4 && best > r.win_m))
            log.fail($sformatf("bench: best odd event at position %0d scores %0d against the winner k=%0d at %0d with %0d",
                               odd_start, best, r.win_k, r.win_s, r.win_m));
        end
        default: ;
      endcase
    endfunction
  endclass

endpackage
