// EEC top-level testbench

module eec_tb;

  import eec_tb_pkg::*;

  localparam real PCLK_PERIOD = 5.0;
  localparam int CHAIN_LENGTH = 320;
  localparam int GOLDEN_LINES = 300;

  localparam logic [31:0] CTRL_RESET = 32'h0010_1000;

  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_COEF_C = 12'h008;
  localparam logic [11:0] ADDR_COEF_T = 12'h00C;
  localparam logic [11:0] ADDR_PERF_CLEAR = 12'h010;
  localparam logic [11:0] ADDR_CNT_BLOCKS = 12'h014;
  localparam logic [11:0] ADDR_CNT_CORRECTED = 12'h018;
  localparam logic [11:0] ADDR_CNT_PARITY_FAIL = 12'h01C;
  localparam logic [11:0] ADDR_CNT_EVEN_FLIPS = 12'h020;
  localparam logic [11:0] ADDR_STATUS = 12'h024;

  localparam int JUDGE_STATE = 0;
  localparam int JUDGE_EITHER = 1;
  localparam int JUDGE_NONE = 2;

  string test_name;
  real period_ns = 0.0;

  logic clk;
  logic pclk;
  bit clk_run = 0;
  bit pclk_run = 0;

  logic rst_n;
  logic eq_valid;
  logic [783:0] eq_data;
  logic fec_valid;
  logic [223:0] fec_data;
  logic presetn;
  logic psel;
  logic penable;
  logic pwrite;
  logic [11:0] paddr;
  logic [31:0] pwdata;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic test_mode;
  logic scan_en;
  logic [140:0] scan_in;
  logic [140:0] scan_out;
  logic scan_phase;

  eec_top dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .eq_valid   (eq_valid),
    .eq_data    (eq_data),
    .fec_valid  (fec_valid),
    .fec_data   (fec_data),
    .pclk       (pclk),
    .presetn    (presetn),
    .psel       (psel),
    .penable    (penable),
    .pwrite     (pwrite),
    .paddr      (paddr),
    .pwdata     (pwdata),
    .prdata     (prdata),
    .pready     (pready),
    .pslverr    (pslverr),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .scan_phase (scan_phase)
  );

  report log;
  top_model model;
  register_model registers;
  word_builder builder;

  function automatic void fail(string message);
    log.fail(message);
  endfunction

  function automatic void progress(string message);
    log.progress(message);
  endfunction

  // Clocks
  initial begin
    clk = 1'b0;
    wait (period_ns > 0.0);
    forever begin
      #(period_ns / 2.0);
      if (clk_run)
        clk = ~clk;
    end
  end

  initial begin
    pclk = 1'b0;
    #1.37;
    forever begin
      #(PCLK_PERIOD / 2.0);
      if (pclk_run || pclk)
        pclk = ~pclk;
    end
  end

  // Inputs as sampled at each rising edge of clk
  int cycle = 0;
  bit at_rst [RING] = '{default: 0};
  bit at_valid = 0;
  logic [783:0] at_data;
  bit at_shift = 0;
  bit at_test = 0;
  bit rst_low = 0;
  real rst_fall_time = 0.0;
  real rst_rise_time = 0.0;
  int rst_first_low = 0;
  int resets_seen = 0;

  function automatic bit rst_high_at(int t);
    return t >= 0 && at_rst[t % RING];
  endfunction

  // Count only edges that have happened, because the ring holds no sample for earlier ones
  function automatic bit rst_low_at(int t);
    return t >= 1 && t <= cycle && !at_rst[t % RING];
  endfunction

  always @(posedge clk) begin
    cycle++;
    at_rst[cycle % RING] = rst_n === 1'b1;
    at_valid = eq_valid === 1'b1;
    at_data = eq_data;
    at_shift = scan_en === 1'b1 && test_mode === 1'b1;
    at_test = test_mode === 1'b1;
    if (rst_n !== 1'b1 && !rst_low) begin
      rst_low = 1;
      rst_fall_time = $realtime;
      rst_first_low = cycle;
      resets_seen++;
    end else if (rst_n === 1'b1 && rst_low) begin
      rst_low = 0;
      rst_rise_time = $realtime;
    end
  end

  // Words in flight and port checks
  typedef struct {
    int edge_sampled;
    int index;
    logic [223:0] data;
    bit has_want;
    logic [223:0] want;
    string label;
    int counts [4];
    schedule_word schedule;
  } expect_t;

  expect_t pending [$];
  bit fec_armed = 0;
  bit hold_armed = 0;
  bit phase_armed = 0;
  int phase = 0;
  logic [223:0] fec_last;
  int words_accepted = 0;
  int words_delivered = 0;
  int words_dropped = 0;
  int latency_seen = -1;
  int window_first = 0;
  int window_last = 0;
  int window_words = 0;
  bit window_open = 0;

  // Traffic
  bit traffic_on = 0;
  int gap_percent = 0;
  bit garbage_in_gaps = 0;
  int sparse_interval = 0;
  int sparse_count = 0;
  int words_sent = 0;
  bit record_inputs = 0;
  logic [783:0] recorded_inputs [$];
  logic [783:0] replay_words [$];
  bit recording_outputs = 0;
  logic [223:0] recorded_outputs [$];
  int directed_kind [$];
  int directed_tile [$];
  int directed_arg [$];
  bit directed_mode = 0;
  bit directed_waiting = 0;
  logic [783:0] directed_sent;
  bit golden_on = 0;
  int golden_line = 0;
  logic [1015:0] golden [GOLDEN_LINES];
  logic [1015:0] golden_expect [$];
  int golden_checked = 0;
  bit schedule_on = 0;
  coef_set_t schedule_derived [$];
  int schedule_words [16];
  int schedule_wrong [16];
  int schedule_from_previous [16];
  int schedule_from_next [16];

  // Model, checks and stimulus for one clk cycle, after its rising edge
  event tick;

  task automatic clk_step();
    int t;
    bit deliver;
    bit directed;
    expect_t head;
    expect_t entry;
    word_result_t result;
    t = cycle;

    // Clear the counters behind the first reset register
    if (!rst_high_at(t - 1))
      registers.counters_reset();

    // Deliver the word sampled 16 edges ago
    deliver = 0;
    if (pending.size() > 0 && pending[0].edge_sampled + LATENCY == t) begin
      head = pending.pop_front();
      deliver = 1;
      words_delivered++;
    end
    registers.count_edge(t, deliver && rst_high_at(t - 1), head.counts);

    // Drop the words that rst_n meets and reset the clk domain
    if (!rst_high_at(t)) begin
      while (pending.size() > 0 && pending[$].edge_sampled >= t - 14) begin
        void'(pending.pop_back());
        words_dropped++;
      end
      model.reset();
      builder.after_reset();
      if (rst_first_low == t)
        registers.note_coefficients(t, t + 2);
    end

    // Accept the word sampled at this edge
    if (at_valid && !at_test && rst_high_at(t) && rst_high_at(t - 1) && rst_high_at(t - 2)) begin
      entry.edge_sampled = t;
      entry.index = model.word_index;
      directed = directed_waiting && at_data === directed_sent;
      if (directed)
        set_directed(entry);
      else
        entry.has_want = 0;
      entry.schedule = schedule_on ? schedule_note(at_data, model.word_index) : null;
      result = model.accept(at_data);
      if (schedule_on && result.stepped)
        schedule_derived.push_back(model.slot[(entry.index / EPOCH_WORDS) % 2]);
      entry.data = result.data;
      entry.counts = '{8, result.flips, result.parity_fails, result.even_flips};
      if (directed) begin
        builder.check_directed(model.tile[directed_tile[0]], directed_kind[0], directed_tile[0], model.set_for(entry.index));
        if (directed_kind[0] == EV_VOTES || directed_kind[0] == EV_ZERO_GAP)
          for (int k = 0; k < TILES; k++)
            if (model.tile[k].vote[0] != 0)
              fail($sformatf("bench: tile %0d of word %0d has a correlation vote of %0d", k, entry.index,
                             model.tile[k].vote[0]));
        void'(directed_kind.pop_front());
        void'(directed_tile.pop_front());
        void'(directed_arg.pop_front());
        directed_waiting = 0;
      end
      pending.push_back(entry);
      words_accepted++;
      builder.follow(at_data, model.tile[7].d_tent[21]);
      if (result.stepped)
        registers.note_coefficients(t + 1, t + 20);
    end

    // Compare the FEC port
    if (fec_armed && !at_test) begin
      if (fec_valid !== deliver)
        fail($sformatf("fec_valid=%b after edge %0d, expected %b%s", fec_valid, t, deliver,
                       deliver ? $sformatf(" for word %0d sampled at edge %0d", head.index, head.edge_sampled) : ""));
      else if (deliver) begin
        if (fec_data !== head.data)
          fail($sformatf("fec_data of word %0d (sampled at edge %0d): %s", head.index, head.edge_sampled,
                         difference(fec_data, head.data)));
        if (head.has_want) begin
          if (fec_data !== head.want)
            fail($sformatf("%s: fec_data differs from the constructed decisions, %s", head.label,
                           difference(fec_data, head.want)));
          else
            progress($sformatf("%s: decisions as constructed", head.label));
        end
        if (head.schedule != null)
          schedule_judge(head.schedule, fec_data);
        if (recording_outputs)
          recorded_outputs.push_back(fec_data);
        if (window_open) begin
          if (window_words == 0)
            window_first = t;
          window_last = t;
          window_words++;
        end
        hold_armed = 1;
      end else if (hold_armed && fec_data !== fec_last)
        fail($sformatf("fec_data changed after edge %0d while fec_valid was low", t));
    end

    // Judge the FEC port again only once a reset has followed the test modes
    // Arm so that the first compare follows the second edge after the first low sample of rst_n.
    // Only then has rst_n passed both reset registers and cleared the output register.
    if (at_test) begin
      fec_armed = 0;
      hold_armed = 0;
    end else if (!fec_armed && rst_low_at(t - 1))
      fec_armed = 1;
    fec_last = fec_data;

    // Follow the shift phase counter
    if (!rst_high_at(t - 1))
      phase = 0;
    else if (at_shift)
      phase = (phase + 1) % 8;
    if (phase_armed && scan_phase !== (phase == 0))
      fail($sformatf("scan_phase=%b after edge %0d with the phase counter at %0d", scan_phase, t, phase));
    if (resets_seen > 0 && !rst_high_at(t - 1))
      phase_armed = 1;

    if (golden_expect.size() > 0)
      check_golden(golden_expect.pop_front());

    drive_inputs();
    -> tick;
  endtask

  always @(negedge clk) begin
    if (period_ns > 0.0)
      clk_step();
  end

  function automatic void set_directed(ref expect_t entry);
    entry.has_want = builder.want_known;
    entry.want = builder.want;
    entry.label = builder.label;
  endfunction

  // Decide the word under the reset set and under every set derived since the reset
  // The word's own set is the one derived after the step of epoch m-2, from epoch 2 on.
  function automatic schedule_word schedule_note(logic [783:0] word, int index);
    schedule_word note;
    int previous;
    int next;
    note = new;
    note.index = index;
    note.epoch = index / EPOCH_WORDS;
    note.name.push_back("the reset set");
    note.decided.push_back(model.decide(word, model.set_reset));
    foreach (schedule_derived[e]) begin
      note.name.push_back($sformatf("the set derived after epoch %0d", e));
      note.decided.push_back(model.decide(word, schedule_derived[e]));
    end
    note.expected = note.epoch < 2 ? 0 : note.epoch - 1;
    if (note.epoch >= 16 || note.expected >= note.decided.size()) begin
      fail($sformatf("bench: no set is known for word %0d of the schedule", index));
      return note;
    end

    // Count the words that tell the set apart from those of the epochs before and after
    previous = note.epoch < 3 ? 0 : note.epoch - 2;
    next = note.epoch < 1 ? 0 : note.epoch;
    schedule_words[note.epoch]++;
    if (note.decided[note.expected] !== note.decided[previous])
      schedule_from_previous[note.epoch]++;
    if (next < note.decided.size() && note.decided[note.expected] !== note.decided[next])
      schedule_from_next[note.epoch]++;
    return note;
  endfunction

  // Name the set that each tile used when it differs from the one in force
  function automatic void schedule_judge(schedule_word note, logic [223:0] got);
    string used;
    for (int k = 0; k < TILES; k++) begin
      if (got[28 * k +: 28] === note.decided[note.expected][28 * k +: 28])
        continue;
      used = "";
      foreach (note.decided[i])
        if (i != note.expected && got[28 * k +: 28] === note.decided[i][28 * k +: 28])
          used = {used, used == "" ? "under " : " or ", note.name[i]};
      schedule_wrong[note.epoch]++;
      fail($sformatf("tile %0d decided word %0d of epoch %0d %s, but %s is in force", k, note.index, note.epoch,
                     used == "" ? "under none of the known sets" : used, note.name[note.expected]));
    end
  endfunction

  // Drive the equalizer port for the next edge
  task automatic drive_inputs();
    bit send;
    logic [783:0] word;
    if (golden_on) begin
      drive_golden();
      return;
    end
    send = traffic_on && !test_mode;
    if (send && sparse_interval > 0) begin
      sparse_count++;
      send = sparse_count % sparse_interval == 0;
    end else if (send && gap_percent > 0)
      send = $urandom_range(99) >= gap_percent;
    if (send && replay_words.size() > 0)
      word = replay_words.pop_front();
    else if (send && directed_kind.size() > 0 && !directed_waiting) begin
      word = builder.directed_word(directed_kind[0], directed_tile[0], directed_arg[0],
                                   model.set_for(model.word_index).c);
      directed_sent = word;
      directed_waiting = 1;
    end else if (send && directed_mode)
      send = 0;
    else if (send)
      word = builder.noisy_word();
    if (send) begin
      if (record_inputs)
        recorded_inputs.push_back(word);
      eq_valid = 1'b1;
      eq_data = word;
      words_sent++;
    end else begin
      eq_valid = 1'b0;
      if (garbage_in_gaps)
        for (int i = 0; i < 25; i++)
          eq_data[32 * i +: 32] = $urandom;
    end
  endtask

  // Golden vectors
  function automatic void drive_golden();
    logic [1015:0] line;
    if (golden_line >= GOLDEN_LINES) begin
      golden_on = 0;
      eq_valid = 1'b0;
      return;
    end
    line = golden[golden_line];
    rst_n = line[1013];
    eq_valid = line[1012];
    eq_data = line[1011:228];
    golden_expect.push_back(line);
    golden_line++;
  endfunction

  function automatic void check_golden(logic [1015:0] line);
    if (!line[225])
      return;
    golden_checked++;
    if (fec_valid !== line[224])
      fail($sformatf("golden line %0d: fec_valid=%b, expected %b", golden_line - 1, fec_valid, line[224]));
    else if (line[224] && fec_data !== line[223:0])
      fail($sformatf("golden line %0d: %s", golden_line - 1, difference(fec_data, line[223:0])));
  endfunction

  // APB port
  int pcycle = 0;
  bit presetn_low = 0;

  always @(posedge pclk) begin
    pcycle++;
    presetn_low = presetn !== 1'b1;
  end

  // Check the response to presetn
  always @(negedge pclk) begin
    if (presetn_low && pcycle > 2 && (pready !== 1'b1 || pslverr !== 1'b0))
      fail($sformatf("pready=%b pslverr=%b during presetn, expected 1 and 0", pready, pslverr));
  end

  // Count the pclk edge at the given time from the rise of rst_n, the first edge after it being 1
  function automatic int edges_after_rise(real edge_time);
    if (rst_low || resets_seen == 0)
      return 0;
    return int'($floor((edge_time - rst_rise_time) / PCLK_PERIOD + 1e-3)) + 1;
  endfunction

  // Where the crossing stands for an access set up at the given time
  function automatic int core_state(real start_time);
    if (rst_low)
      return start_time - rst_fall_time >= 4.0 * PCLK_PERIOD ? CORE_DOWN : CORE_EITHER;
    if (resets_seen == 0)
      return CORE_EITHER;
    return edges_after_rise(start_time) >= 15 ? CORE_UP : CORE_RISING;
  endfunction

  // One process runs every access, so that the transfer is not copied into each caller
  apb_t apb_command;
  bit apb_trace = 0;
  bit apb_now = 0;
  int apb_mode = 0;
  event apb_start;
  event apb_finish;

  initial begin
    forever begin
      @(apb_start);
      apb_transfer();
      if (apb_trace)
        progress($sformatf("%s 0x%03h data 0x%08h pslverr %0b waits %0d cycles %0d to %0d, crossing %0d",
                           apb_command.write ? "write" : "read", apb_command.address,
                           apb_command.write ? apb_command.wdata : apb_command.rdata, apb_command.error,
                           apb_command.waits, apb_command.c_start, apb_command.c_end, apb_command.state));
      if (apb_mode == JUDGE_STATE)
        registers.judge(apb_command, apb_command.state);
      else if (apb_mode == JUDGE_EITHER)
        registers.judge(apb_command, CORE_EITHER);
      -> apb_finish;
    end
  end

  task automatic apb_transfer();
    apb_command.timed_out = 0;
    if (!apb_now)
      @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = apb_command.write;
    paddr = apb_command.address;
    pwdata = apb_command.wdata;
    @(posedge pclk);
    apb_command.start_time = $realtime;
    apb_command.state = core_state($realtime);
    apb_command.rise_edges = edges_after_rise($realtime);
    apb_command.c_start = cycle;
    @(negedge pclk);
    penable = 1'b1;
    apb_command.waits = 0;
    while (pready !== 1'b1) begin
      if (pready !== 1'b0)
        fail($sformatf("pready=%b in the access phase", pready));
      @(negedge pclk);
      apb_command.waits++;
      if (apb_command.waits > 40) begin
        fail($sformatf("access to 0x%03h has no pready after 40 pclk cycles", apb_command.address));
        apb_command.timed_out = 1;
        break;
      end
    end
    apb_command.error = pslverr === 1'b1;
    apb_command.rdata = prdata;
    if (pslverr !== 1'b0 && pslverr !== 1'b1)
      fail($sformatf("pslverr=%b with pready", pslverr));
    @(posedge pclk);
    apb_command.c_end = cycle;
  endtask

  task automatic apb_access(bit write, logic [11:0] address, logic [31:0] wdata, output apb_t a, input bit now = 0,
                            input int mode = JUDGE_STATE);
    apb_command.write = write;
    apb_command.address = address;
    apb_command.wdata = wdata;
    apb_now = now;
    apb_mode = mode;
    -> apb_start;
    @(apb_finish);
    a = apb_command;
  endtask

  task automatic apb_idle();
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
  endtask

  task automatic apb_write(logic [11:0] address, logic [31:0] wdata);
    apb_t a;
    apb_access(1'b1, address, wdata, a);
    apb_idle();
  endtask

  task automatic apb_read(logic [11:0] address, output logic [31:0] rdata);
    apb_t a;
    apb_access(1'b0, address, 32'h0, a);
    rdata = a.rdata;
    apb_idle();
  endtask

  task automatic apb_check(logic [11:0] address);
    apb_t a;
    apb_access(1'b0, address, 32'h0, a);
    apb_idle();
  endtask

  task automatic read_counters();
    apb_t a;
    for (int i = 0; i < 4; i++)
      apb_access(1'b0, ADDR_CNT_BLOCKS + 12'(4 * i), 32'h0, a);
    apb_idle();
  endtask

  // Counters read while idle, so that they are exact
  task automatic read_counter_values(output int value [4]);
    apb_t a;
    for (int i = 0; i < 4; i++) begin
      apb_access(1'b0, ADDR_CNT_BLOCKS + 12'(4 * i), 32'h0, a);
      value[i] = int'(a.rdata);
    end
    apb_idle();
  endtask

  task automatic read_coefficients();
    apb_t a;
    apb_access(1'b0, ADDR_COEF_C, 32'h0, a);
    apb_access(1'b0, ADDR_COEF_T, 32'h0, a);
    apb_access(1'b0, ADDR_CTRL, 32'h0, a);
    apb_idle();
  endtask

  // Poll STATUS until the crossing is released
  // Polling starts three pclk edges after rst_n rises, because a poll before the request has crossed can read 0.
  task automatic wait_core_up();
    apb_t a;
    int polls;
    polls = 0;
    while (rst_low || edges_after_rise($realtime) < 3)
      @(posedge pclk);
    do begin
      apb_access(1'b0, ADDR_STATUS, 32'h0, a);
      polls++;
    end while (a.rdata[0] !== 1'b0 && polls < 30);
    apb_idle();
    if (a.rdata[0] !== 1'b0)
      fail("STATUS.core_reset stays 1");
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(tick);
  endtask

  // Traffic control
  task automatic traffic(int words, real sigma, int gaps = 0);
    int target;
    builder.noise_sigma = sigma;
    gap_percent = gaps;
    target = words_sent + words;
    traffic_on = 1;
    while (words_sent < target)
      @(tick);
    traffic_on = 0;
    gap_percent = 0;
  endtask

  task automatic drain();
    traffic_on = 0;
    wait_cycles(40);
    if (pending.size() != 0)
      fail($sformatf("%0d words were never delivered", pending.size()));
  endtask

  task automatic wait_epoch_position(int position);
    while (model.word_index % EPOCH_WORDS != position)
      @(tick);
  endtask

  int directed_total [4] = '{0, 0, 0, 0};

  task automatic send_directed(int kind, int k, int arg = 0);
    directed_kind.push_back(kind);
    directed_tile.push_back(k);
    directed_arg.push_back(arg);
    directed_mode = 1;
    traffic_on = 1;
    while (directed_kind.size() > 0)
      @(tick);
    traffic_on = 0;
    directed_mode = 0;
    if (builder.want_known)
      for (int i = 0; i < 4; i++)
        directed_total[i] += builder.counts[i];
  endtask

  task automatic send_sweep(int pattern, int size, int tail, bit hand);
    builder.sweep_pattern = pattern;
    builder.sweep_size = size;
    builder.sweep_tail = tail;
    builder.sweep_hand = hand;
    for (int sign = -1; sign <= 1; sign += 2)
      for (int start = 8; start + PATTERN_LENGTH[pattern] <= 22; start++) begin
        builder.sweep_sign = sign;
        builder.sweep_start = start;
        send_directed(EV_SWEEP, 0);
      end
  endtask

  // Write C while idle and frozen, then send clean words until the set that holds it is in force
  task automatic set_coefficient(int c);
    apb_write(ADDR_COEF_C, 32'(c & 8'hFF));
    while (model.set_for(model.word_index).c != c)
      send_directed(EV_CLEAN, 0);
    progress($sformatf("C=%0d in force from word %0d", c, model.word_index));
  endtask

  // Write C and T while idle and frozen, then send clean words until the set that holds them is in force
  task automatic set_coefficients(int c, logic [23:0] t);
    int t_value [3];
    for (int j = 0; j < 3; j++)
      t_value[j] = int'($signed(t[8 * j +: 8]));
    apb_write(ADDR_COEF_C, 32'(c & 8'hFF));
    apb_write(ADDR_COEF_T, {8'h00, t});
    while (model.set_for(model.word_index).c != c || model.set_for(model.word_index).t != t_value)
      send_directed(EV_CLEAN, 0);
    progress($sformatf("C=%0d and T of %0d, %0d and %0d in force from word %0d", c, t_value[0], t_value[1], t_value[2],
                       model.word_index));
  endtask

  // Resets
  task automatic pulse_rst(int length);
    @(tick);
    rst_n = 1'b0;
    repeat (length) @(tick);
    rst_n = 1'b1;
  endtask

  task automatic reset_both();
    fork
      pulse_rst(6);
      begin
        @(negedge pclk);
        presetn = 1'b0;
        repeat (3) @(negedge pclk);
        presetn = 1'b1;
      end
    join
    wait_cycles(4);
    wait_core_up();
  endtask

  // Tests
  task automatic test_noise(real sigma, int words);
    int value [4];
    progress($sformatf("traffic at sigma %0.1f, %0d words, coefficients and counters read meanwhile", sigma, words));
    fork
      traffic(words, sigma);
      repeat (5) begin
        wait_cycles(words / 6);
        read_coefficients();
        read_counters();
      end
    join
    drain();

    // Large coefficients work the whole width of the products
    for (int i = 0; i < 2; i++) begin
      progress($sformatf("adaptation frozen with C=%0d written while idle", i == 0 ? 90 : -100));
      apb_write(ADDR_CTRL, 32'h0010_1003);
      apb_write(ADDR_COEF_C, i == 0 ? 32'h0000_005A : 32'h0000_009C);
      apb_write(ADDR_COEF_T, i == 0 ? 32'h002A_0BD5 : 32'h001D_F3E6);
      traffic(words / 4, sigma);
      drain();
    end
    read_counter_values(value);
    read_coefficients();
    progress($sformatf("%0d blocks, %0d flips, %0d parity failures, %0d even flips after %0d steps", value[0],
                       value[1], value[2], value[3], model.steps));
    if (value[0] != 8 * words_sent)
      fail($sformatf("CNT_BLOCKS is %0d after %0d words", value[0], words_sent));
  endtask

  task automatic test_workload();
    real throughput;
    int first_sample;
    int first_delivery;
    int value [4];
    progress("highest input noise, sigma 10, adaptation running");
    builder.noise_sigma = 10.0;
    first_sample = -1;
    first_delivery = -1;
    traffic_on = 1;

    // Measure the latency at the ports
    while (first_delivery < 0) begin
      @(tick);
      if (first_sample < 0 && at_valid)
        first_sample = cycle;
      if (fec_valid === 1'b1)
        first_delivery = cycle;
    end
    latency_seen = first_delivery - first_sample;
    wait_cycles(48);

    window_open = 1;
    window_words = 0;
    $display("FIGURE workload_start_ns %0.3f", $realtime);
    fork
      wait_cycles(1200);
      begin
        read_counters();
        read_coefficients();
        read_counters();
      end
    join
    window_open = 0;
    $display("FIGURE workload_end_ns %0.3f", $realtime);
    traffic_on = 0;
    throughput = 112.0 * window_words / ((window_last - window_first + 1) * period_ns);
    $display("FIGURE throughput_gbd %0.3f", throughput);
    $display("FIGURE latency_cycles %0d", latency_seen);
    progress($sformatf("%0d words delivered in the window, latency %0d cycles", window_words, latency_seen));
    if (throughput < 118.0)
      fail($sformatf("throughput %0.3f GBd is below 118", throughput));
    if (latency_seen != LATENCY)
      fail($sformatf("latency %0d cycles, expected %0d", latency_seen, LATENCY));
    drain();
    read_counter_values(value);
    progress($sformatf("%0d blocks, %0d flips, %0d parity failures, %0d even flips", value[0], value[1], value[2], value[3]));
    if (value[0] != 8 * words_delivered)
      fail($sformatf("CNT_BLOCKS is %0d after %0d words", value[0], words_delivered));
  endtask

  task automatic test_gaps();
    int count;
    progress("reference pass without gaps, large steps");
    apb_write(ADDR_CTRL, 32'h0080_FF00);
    record_inputs = 1;
    recording_outputs = 1;
    traffic(96, 6.0);
    record_inputs = 0;
    drain();
    count = recorded_outputs.size();

    progress("the same words after rst_n, with gaps of random length and garbage in them");
    pulse_rst(3);
    wait_cycles(4);
    wait_core_up();
    apb_write(ADDR_CTRL, 32'h0080_FF00);
    replay_words = recorded_inputs;
    garbage_in_gaps = 1;
    fork
      traffic(96, 6.0, 45);
      begin
        wait_cycles(60);
        read_coefficients();
      end
    join
    drain();
    garbage_in_gaps = 0;
    read_counters();
    if (count != 96 || recorded_outputs.size() != 2 * count)
      fail($sformatf("recorded %0d and %0d words, expected 96 each", count, recorded_outputs.size() - count));
    for (int i = 0; i < count && i + count < recorded_outputs.size(); i++)
      if (recorded_outputs[i] !== recorded_outputs[i + count])
        fail($sformatf("word %0d differs between the passes with and without gaps", i));
    progress($sformatf("%0d words match between the two passes, %0d steps", count, model.steps));
  endtask

  task automatic test_events();
    int at_start [4];
    int at_end [4];
    progress("directed blocks with the adaptation frozen at the reset set");
    apb_write(ADDR_CTRL, 32'h0010_1003);
    read_counter_values(at_start);
    directed_total = '{0, 0, 0, 0};
    send_directed(EV_CLEAN, 0);
    send_directed(EV_CLEAN, 0);
    send_directed(EV_SINGLE, 3, 8);
    send_directed(EV_SINGLE, 5, 20);
    send_directed(EV_SINGLE, 0, 21);
    for (int k = 0; k < 8; k++) begin
      send_directed(EV_NEGATIVE, k);
      send_directed(EV_OUTWARD, k);
      send_directed(EV_TIE, k);
    end
    send_directed(EV_SINGLE, 7, 21);
    send_directed(EV_CLEAN, 0);
    progress("ties broken by an error of 1, 2 or 4 at each position of every tile");
    for (int q = 9; q < 22; q++)
      for (int push = 1; push <= 4; push *= 2)
        send_directed(EV_PUSH, q, push);
    progress("single events of both signs at every start in all tiles");
    send_sweep(0, 12, 0, 1);
    drain();

    progress("COEF_C written to 64 while idle and frozen");
    set_coefficient(64);
    send_directed(EV_SINGLE, 1, 8);
    for (int k = 0; k < 8; k++) begin
      send_directed(EV_TRUNCATED, k);
      send_directed(EV_EVEN_LOSES, k);
      send_directed(EV_EVEN_PASS, k, 5);
      send_directed(EV_EVEN_PASS, k, 11);
      if (k < 7)
        send_directed(EV_CROSSING, k);
    end
    send_directed(EV_NEGATIVE, 0);
    send_directed(EV_CLEAN, 0);
    progress("patterns 0, 1 and 3 with both signs at every start in all tiles");
    send_sweep(0, 14, 11, 1);
    send_sweep(1, 14, 11, 1);
    send_sweep(3, 14, 11, 1);
    drain();
    read_counter_values(at_end);
    for (int i = 0; i < 4; i++) begin
      progress($sformatf("%s rose by %0d, constructed %0d", i == 0 ? "CNT_BLOCKS" : i == 1 ? "CNT_CORRECTED"
                         : i == 2 ? "CNT_PARITY_FAIL" : "CNT_EVEN_FLIPS", at_end[i] - at_start[i], directed_total[i]));
      if (at_end[i] - at_start[i] != directed_total[i])
        fail($sformatf("counter %0d rose by %0d over the directed words, constructed %0d", i, at_end[i] - at_start[i],
                       directed_total[i]));
    end

    progress("pattern 2 at every start in all tiles under C=-48, checked against the model only");
    set_coefficient(-48);
    send_sweep(2, 14, -11, 0);
    progress("pattern 2 with random error sizes and tails, so that some metrics land just above zero");
    for (int round = 0; round < 16; round++)
      send_sweep(2, $urandom_range(9, 15), $urandom_range(0, 24) - 12, 0);
    drain();

    progress("noisy traffic with the adaptation running again");
    apb_write(ADDR_CTRL, CTRL_RESET);
    traffic(48, 8.0);
    drain();
    read_counters();
  endtask

  task automatic test_adapt();
    logic [31:0] value;
    logic [31:0] first;
    progress("adaptation running with large steps, coefficients read while they step");
    apb_write(ADDR_CTRL, 32'h0080_8000);
    fork
      traffic(128, 6.0);
      repeat (10) read_coefficients();
    join
    drain();
    read_coefficients();

    progress("CTRL written in the middle of an epoch, one word every 12 cycles");
    sparse_interval = 12;
    builder.noise_sigma = 6.0;
    traffic_on = 1;
    wait_epoch_position(8);
    apb_write(ADDR_CTRL, 32'h0040_C001);
    wait_epoch_position(1);
    read_coefficients();
    wait_epoch_position(8);
    apb_write(ADDR_CTRL, 32'h00C0_2002);
    wait_epoch_position(1);
    read_coefficients();
    wait_epoch_position(8);
    traffic_on = 0;
    sparse_interval = 0;
    drain();

    progress("freeze_c alone: C holds while T steps");
    apb_read(ADDR_COEF_C, first);
    apb_write(ADDR_CTRL, 32'h0060_6001);
    traffic(64, 6.0);
    drain();
    apb_read(ADDR_COEF_C, value);
    if (value !== first)
      fail($sformatf("COEF_C moved from 0x%02h to 0x%02h with freeze_c set", first[7:0], value[7:0]));
    read_coefficients();

    progress("freeze_t alone: T holds while C steps");
    apb_read(ADDR_COEF_T, first);
    apb_write(ADDR_CTRL, 32'h0060_6002);
    traffic(64, 6.0);
    drain();
    apb_read(ADDR_COEF_T, value);
    if (value !== first)
      fail($sformatf("COEF_T moved from 0x%06h to 0x%06h with freeze_t set", first[23:0], value[23:0]));
    read_coefficients();

    progress("both frozen, coefficients written while idle");
    apb_write(ADDR_CTRL, 32'hFFFF_FF03);
    apb_write(ADDR_COEF_C, 32'hFFFF_FFE8);
    apb_write(ADDR_COEF_T, 32'hAB1C_F2C8);
    read_coefficients();
    traffic(48, 6.0);
    drain();
    read_coefficients();

    progress("accumulators driven into their clips from a reset, where the reset set decides the first two epochs");
    builder.noise_ar = 0.0;
    for (int round = 0; round < 3; round++) begin
      pulse_rst(2);
      wait_core_up();
      apb_write(ADDR_CTRL, 32'h00FF_FF00);
      case (round)
        0: begin
          progress("offset of +5 with C and T2 written to 127");
          builder.noise_offset = 5;
          apb_write(ADDR_COEF_C, 32'h0000_007F);
          apb_write(ADDR_COEF_T, 32'h007F_00E0);
        end
        1: begin
          progress("offset alternating +5 and -5 with C written to -128");
          builder.noise_alternate = 1;
          apb_write(ADDR_COEF_C, 32'h0000_0080);
        end
        default: begin
          progress("offset of -5 with T0 written to -128");
          builder.noise_alternate = 0;
          builder.noise_offset = -5;
          apb_write(ADDR_COEF_T, 32'h0020_0080);
        end
      endcase
      traffic(32, 0.0);
      drain();
      read_coefficients();
    end
    builder.noise_offset = 0;
    builder.noise_ar = 0.4;
    progress($sformatf("%0d steps, %0d clipped high and %0d clipped low", model.steps, model.clips_high, model.clips_low));
    if (model.clips_high < 2 || model.clips_low < 2)
      fail("bench: the clips of C and of the thresholds were not all reached");

    test_schedule();
    test_tracking(2);
    test_tracking(-2);
    test_channel();
  endtask

  // Send words whose symbols are kept, at full rate, and count the decisions that differ from them
  task automatic send_known(int words, int judge_from, output int wrong, output int plain_wrong, output int judged);
    logic [223:0] sent [$];
    logic [223:0] truth_gray;
    logic [783:0] word;
    int y;
    int plain;
    wrong = 0;
    plain_wrong = 0;
    judged = 0;
    for (int i = 0; i < words; i++) begin
      word = builder.noisy_word();
      for (int q = 0; q < WORD_SAMPLES; q++) begin
        truth_gray[2 * q +: 2] = gray(builder.truth[q]);
        y = sample_of(word, q);
        plain = int'(y >= -32) + int'(y >= 0) + int'(y >= 32);
        if (i >= judge_from && plain != builder.truth[q])
          plain_wrong++;
      end
      replay_words.push_back(word);
      sent.push_back(truth_gray);
    end

    recorded_outputs.delete();
    recording_outputs = 1;
    traffic(words, builder.noise_sigma);
    drain();
    recording_outputs = 0;
    if (recorded_outputs.size() != words)
      fail($sformatf("%0d words delivered of %0d sent", recorded_outputs.size(), words));
    for (int i = judge_from; i < words && i < recorded_outputs.size(); i++)
      for (int q = 0; q < WORD_SAMPLES; q++) begin
        judged++;
        if (recorded_outputs[i][2 * q +: 2] !== sent[i][2 * q +: 2])
          wrong++;
      end
  endtask

  // Read T from COEF_T
  task automatic read_thresholds(output int t [3]);
    logic [31:0] value;
    apb_read(ADDR_COEF_T, value);
    for (int j = 0; j < 3; j++)
      t[j] = int'($signed(value[8 * j +: 8]));
  endtask

  // Noiseless samples offset from their levels: each threshold must follow its two clusters
  task automatic test_tracking(int offset);
    int t [3];
    int wrong;
    int plain_wrong;
    int judged;
    int low;
    int high;
    progress($sformatf("threshold tracking, samples at their levels %0d, C frozen, 8000 words at full rate", offset));
    reset_both();
    apb_write(ADDR_CTRL, 32'h0010_1001);
    builder.noise_sigma = 0.0;
    builder.noise_ar = 0.0;
    builder.noise_offset = offset;
    send_known(8000, 0, wrong, plain_wrong, judged);
    builder.noise_offset = 0;
    builder.noise_ar = 0.4;
    read_thresholds(t);
    progress($sformatf("T of %0d, %0d and %0d, %0d of %0d decisions wrong", t[0], t[1], t[2], wrong, judged));
    if (wrong != 0)
      fail($sformatf("%0d decisions differ from the symbols sent at an offset of %0d without noise", wrong, offset));

    // Check each threshold lies between its clusters, at their midpoint within 2
    for (int j = 0; j < 3; j++) begin
      low = level(j) + offset;
      high = level(j + 1) + offset;
      if (t[j] <= low || t[j] >= high)
        fail($sformatf("T%0d is %0d, outside its clusters at %0d and %0d", j, t[j], low, high));
      else if (t[j] < (low + high) / 2 - 2 || t[j] > (low + high) / 2 + 2)
        fail($sformatf("T%0d is %0d, more than 2 from the midpoint %0d of its clusters", j, t[j], (low + high) / 2));
    end
  endtask

  // Correlated noise at the reset settings: the adapted slicer must do no worse than a plain one
  task automatic test_channel();
    int t [3];
    int wrong;
    int plain_wrong;
    int judged;
    progress("correlated noise of sigma 6 with every setting at reset, 12000 words at full rate");
    reset_both();
    builder.noise_sigma = 6.0;
    builder.noise_ar = 0.0;
    builder.noise_ma = 0.6;
    send_known(12000, 6000, wrong, plain_wrong, judged);
    builder.noise_ma = 0.0;
    builder.noise_ar = 0.4;
    read_thresholds(t);
    read_coefficients();
    progress($sformatf("T of %0d, %0d and %0d; over the last 6000 words %0d of %0d decisions wrong, %0d by a plain slicer",
                       t[0], t[1], t[2], wrong, judged, plain_wrong));
    if (judged == 0 || wrong > plain_wrong)
      fail($sformatf("%0d decisions wrong against %0d for a plain slicer at -32, 0 and 32", wrong, plain_wrong));
  endtask

  // Sweep an event with its error and tail chosen so that its metric is exactly the target
  task automatic send_metric_sweep(int pattern, int target);
    coef_set_t set;
    bit found;
    set = model.set_for(model.word_index);
    builder.sweep_pattern = pattern;
    builder.sweep_hand = 1;
    builder.sweep_boundary = 1;
    builder.sweep_target = target;
    for (int sign = -1; sign <= 1; sign += 2)
      for (int start = 8; start + PATTERN_LENGTH[pattern] <= 22; start++) begin
        builder.sweep_sign = sign;
        builder.sweep_start = start;
        found = 0;
        for (int size = 8; size <= 16 && !found; size++)
          for (int tail = -14; tail <= 14 && !found; tail++) begin
            builder.sweep_size = size;
            builder.sweep_tail = tail;
            found = builder.sweep_metric(set) == target;
          end
        if (found)
          send_directed(EV_SWEEP, 0);
        else
          progress($sformatf("no error and tail give pattern %0d, sign %0d at position %0d a metric of %0d", pattern,
                             sign, start, target));
      end
    builder.sweep_boundary = 0;
  endtask

  // Put y[0] of tile 0 on either side of each threshold, ahead of a context that carries its decision on
  // Every later sample is whitened to the middle of Tj - cL(j+1) and Tj - cL(j), so each tentative decision
  // repeats the one before it, up to position 8 and beyond.
  task automatic send_first_decisions();
    coef_set_t set;
    logic [783:0] context_word;
    logic [783:0] chain_word;
    int white;
    int y;
    set = model.set_for(model.word_index);
    for (int j = 0; j < 3; j++)
      for (int side = 0; side < 2; side++) begin
        white = set.t[j] - (set.level_c[j] + set.level_c[j + 1]) / 2;
        context_word = builder.directed_word(EV_CLEAN, 0, 0, set.c);
        y = set.t[j] - 1 + side;
        for (int i = 104; i < WORD_SAMPLES + WORD_SAMPLES; i++) begin
          if (i > 104)
            y = white + rnd7(set.c * y);
          if (y < -64 || y > 63)
            fail($sformatf("bench: context value %0d for T%0d is out of range", y, j));
          if (i < WORD_SAMPLES)
            context_word[7 * i +: 7] = 7'(y);
          else
            chain_word[7 * (i - WORD_SAMPLES) +: 7] = 7'(y);
        end
        replay_words.push_back(context_word);
        replay_words.push_back(chain_word);
        traffic(2, 0.0);
        wait_cycles(2);
        progress($sformatf("y[0]=%0d against T%0d=%0d: first decision %0d, decision at position 8 %0d", set.t[j] - 1 + side,
                           j, set.t[j], model.tile[0].d_tent[0], model.tile[0].d_tent[8]));
        if (model.tile[0].d_tent[0] != j + side || model.tile[0].d_tent[8] != j + side)
          fail($sformatf("bench: the first decision of tile 0 is not carried to position 8 for T%0d", j));
      end
  endtask

  task automatic test_limits();
    logic [31:0] start_value;
    logic [31:0] end_value;
    progress("flip boundary of a passing block: pattern 2 with a metric of -1 and of +1 under C=-48");
    apb_write(ADDR_CTRL, 32'h0010_1003);
    set_coefficient(-48);
    send_metric_sweep(2, -1);
    send_metric_sweep(2, 1);

    progress("first decision of tile 0 on either side of each threshold, under C=64 and T of -30, 2 and 34");
    set_coefficients(64, 24'h22_02E2);
    send_first_decisions();

    progress("correlation votes that cancel in every block over two epochs, with C adapting in steps of 0xFF");
    while (model.word_index % EPOCH_WORDS != 0)
      send_directed(EV_CLEAN, 0);
    wait_cycles(40);
    apb_read(ADDR_COEF_C, start_value);
    apb_write(ADDR_CTRL, 32'h0010_FF02);
    for (int epoch = 0; epoch < 2; epoch++)
      for (int i = 0; i < EPOCH_WORDS; i++)
        send_directed(EV_VOTES, 0, 2 * i + epoch);
    drain();
    apb_write(ADDR_CTRL, 32'h0010_1003);
    apb_read(ADDR_COEF_C, end_value);
    if (end_value !== start_value)
      fail($sformatf("COEF_C moved from 0x%02h to 0x%02h, although the correlation votes of every block cancel",
                     start_value[7:0], end_value[7:0]));
    else
      progress($sformatf("COEF_C holds 0x%02h after two epochs of cancelling votes", end_value[7:0]));

    progress("equal errors around a zero error at every position of every tile over two epochs, C in steps of 0xFF");
    apb_write(ADDR_CTRL, 32'h0010_FF02);
    for (int epoch = 0; epoch < 2; epoch++)
      for (int i = 0; i < EPOCH_WORDS; i++)
        send_directed(EV_ZERO_GAP, 0, 16 * epoch + i);
    drain();
    apb_write(ADDR_CTRL, 32'h0010_1003);
    apb_read(ADDR_COEF_C, start_value);
    if (start_value !== end_value)
      fail($sformatf("COEF_C moved from 0x%02h to 0x%02h, although no block has a correlation vote",
                     end_value[7:0], start_value[7:0]));
    else
      progress($sformatf("COEF_C holds 0x%02h after two epochs without correlation votes", start_value[7:0]));

    // Levels 2 and 3 fall below T1 here, so every other symbol is 0 or 1
    progress("odd event above the even winner at its start, at every start in every tile, with T1 raised to 64");
    builder.truth_levels = 2;
    set_coefficients(64, 24'h70_40E0);
    for (int k = 0; k < TILES; k++)
      for (int start = 8; start < 20; start++)
        send_directed(EV_ODD_LOSES, k, start);
    builder.truth_levels = 4;
    drain();
    read_counters();
    read_coefficients();
  endtask

  // Write a new C and T in every epoch while frozen, and cross the epoch boundaries back to back and with pauses
  // A pause after an epoch's last word lets the next set be derived before the next epoch's first word, which is
  // the case that needs the second slot. A pause before the last word holds the wait for it.
  localparam int SCHEDULE_EPOCHS = 10;
  localparam int BOUNDARY_NONE = 0;
  localparam int BOUNDARY_AFTER = 1;
  localparam int BOUNDARY_BEFORE = 2;

  task automatic test_schedule();
    int c_written [8] = '{48, -40, 24, -64, 72, 8, -16, 56};
    int t_moved [8] = '{10, -12, 8, -10, 12, -8, 10, -12};
    int boundary [SCHEDULE_EPOCHS] = '{BOUNDARY_NONE, BOUNDARY_NONE, BOUNDARY_AFTER, BOUNDARY_BEFORE, BOUNDARY_NONE,
                                       BOUNDARY_AFTER, BOUNDARY_NONE, BOUNDARY_BEFORE, BOUNDARY_AFTER, BOUNDARY_NONE};
    logic [7:0] t_value [3];
    string used;
    string crossing;
    progress("coefficient schedule from a reset: C and T written in the middle of every epoch while frozen");
    pulse_rst(2);
    wait_core_up();
    apb_write(ADDR_CTRL, 32'h0010_1003);
    schedule_derived.delete();
    schedule_words = '{default: 0};
    schedule_wrong = '{default: 0};
    schedule_from_previous = '{default: 0};
    schedule_from_next = '{default: 0};
    schedule_on = 1;

    // Send each epoch with its write after word 8 and its boundary after word 14
    for (int epoch = 0; epoch < SCHEDULE_EPOCHS; epoch++) begin
      traffic(9, 8.0);
      if (epoch < 8) begin
        for (int j = 0; j < 3; j++)
          t_value[j] = 8'(RESET_T[j] + t_moved[epoch]);
        apb_write(ADDR_COEF_C, 32'(c_written[epoch] & 8'hFF));
        apb_write(ADDR_COEF_T, {8'h00, t_value[2], t_value[1], t_value[0]});
      end
      traffic(6, 8.0);
      if (boundary[epoch] == BOUNDARY_BEFORE)
        wait_cycles(40);
      traffic(1, 8.0);
      if (boundary[epoch] == BOUNDARY_AFTER)
        wait_cycles(40);
    end
    drain();
    schedule_on = 0;

    // Report the set behind every epoch and whether its words could show a lag or a lead
    for (int epoch = 0; epoch < SCHEDULE_EPOCHS; epoch++) begin
      used = epoch < 2 ? "the reset set" : $sformatf("the set derived after epoch %0d", epoch - 2);
      if (boundary[epoch] == BOUNDARY_AFTER)
        crossing = "pause after it";
      else if (boundary[epoch] == BOUNDARY_BEFORE)
        crossing = "pause before its last word";
      else
        crossing = "next epoch back to back";
      progress($sformatf("epoch %0d under %s, %s: %0d words, %0d tiles off it, %0d words tell it from the previous epoch's set and %0d from the next",
                         epoch, used, crossing, schedule_words[epoch], schedule_wrong[epoch],
                         schedule_from_previous[epoch], schedule_from_next[epoch]));
      if (schedule_words[epoch] != EPOCH_WORDS)
        fail($sformatf("bench: epoch %0d of the schedule has %0d words", epoch, schedule_words[epoch]));
      if (epoch > 0 && !same_set(set_in_force(epoch), set_in_force(epoch - 1)) && schedule_from_previous[epoch] == 0)
        fail($sformatf("bench: no word of epoch %0d tells %s from the previous epoch's", epoch, used));
      if (!same_set(set_in_force(epoch), set_in_force(epoch + 1)) && schedule_from_next[epoch] == 0)
        fail($sformatf("bench: no word of epoch %0d tells %s from the next epoch's", epoch, used));
    end
  endtask

  function automatic coef_set_t set_in_force(int epoch);
    return epoch < 2 ? model.set_reset : schedule_derived[epoch - 2];
  endfunction

  // Release rst_n and set up an access at the first pclk edge after
  task automatic rst_then_access(int length, bit write, logic [11:0] address, logic [31:0] wdata, output apb_t a);
    @(tick);
    rst_n = 1'b0;
    repeat (length) @(tick);
    rst_n = 1'b1;
    @(posedge clk);
    apb_access(write, address, wdata, a, 1'b1, JUDGE_NONE);
    if (a.start_time - rst_rise_time > PCLK_PERIOD || a.start_time < rst_rise_time)
      fail("bench: the access after rst_n was not set up in the first pclk cycle");
    if (!a.error || a.rdata !== 32'h0)
      fail($sformatf("%s 0x%03h in the first pclk cycle after a %0d-cycle rst_n gave pslverr=%b with 0x%08h, expected an error",
                     write ? "write" : "read", address, length, a.error, a.rdata));
    else
      progress($sformatf("access in the first pclk cycle after rst_n completed with pslverr after %0d wait states", a.waits));
    if (a.waits > 12)
      fail($sformatf("the access after rst_n took %0d wait states", a.waits));
    apb_idle();
  endtask

  // Read STATUS set up at the 15th pclk edge after rst_n rises, which sees the state after 14 cycles
  task automatic status_at_release_bound();
    apb_t a;
    while (rst_low || edges_after_rise($realtime) < 14)
      @(posedge pclk);
    apb_access(1'b0, ADDR_STATUS, 32'h0, a, 1'b1, JUDGE_NONE);
    if (a.rise_edges != 15)
      fail($sformatf("bench: STATUS read set up at pclk edge %0d after rst_n rose, not 15", a.rise_edges));
    else if (a.rdata !== 32'h0) begin
      fail($sformatf("STATUS reads 0x%08h at pclk edge 15 after rst_n rose, so the crossing took more than 14 pclk cycles to release",
                     a.rdata));
      while (a.rdata !== 32'h0 && a.rise_edges < 40)
        apb_access(1'b0, ADDR_STATUS, 32'h0, a, 1'b0, JUDGE_NONE);
      progress($sformatf("STATUS reads 0x%08h at pclk edge %0d after rst_n rose", a.rdata, a.rise_edges));
    end
    else
      progress("STATUS reads 0 at pclk edge 15 after rst_n rose");
    apb_idle();
  endtask

  task automatic test_reset_core();
    apb_t a;
    int lengths [2];
    logic [31:0] value;
    progress("rst_n for 120 cycles in mid-traffic, accesses during it");
    builder.noise_sigma = 6.0;
    traffic_on = 1;
    wait_cycles(60);
    read_counters();
    fork
      begin
        @(tick);
        rst_n = 1'b0;
        repeat (120) @(tick);
        rst_n = 1'b1;
      end
      begin
        wait_cycles(30);
        apb_access(1'b0, ADDR_COEF_C, 32'h0, a);
        progress($sformatf("COEF_C read during rst_n: pslverr=%b after %0d wait states", a.error, a.waits));
        apb_access(1'b0, ADDR_STATUS, 32'h0, a);
        progress($sformatf("STATUS read during rst_n: 0x%08h", a.rdata));
        apb_access(1'b1, ADDR_CTRL, 32'h0000_0003, a);
        progress($sformatf("CTRL write during rst_n: pslverr=%b after %0d wait states", a.error, a.waits));
        apb_access(1'b1, ADDR_PERF_CLEAR, 32'h0, a);
        apb_access(1'b0, ADDR_CNT_BLOCKS, 32'h0, a);
        apb_access(1'b0, ADDR_ID, 32'h0, a);
        apb_idle();
      end
    join
    @(posedge clk);
    apb_access(1'b0, ADDR_COEF_T, 32'h0, a, 1'b1);
    if (!a.error)
      fail("read of COEF_T in the first pclk cycle after rst_n completed without pslverr");
    apb_idle();
    status_at_release_bound();
    wait_core_up();
    read_coefficients();
    wait_cycles(40);
    read_counters();

    lengths = '{10, 1};
    foreach (lengths[i]) begin
      progress($sformatf("write, read back, then rst_n for %0d cycles", lengths[i]));
      traffic_on = 0;
      wait_cycles(40);
      apb_write(ADDR_CTRL, 32'h00A5_5A03);
      apb_write(ADDR_COEF_T, 32'h0030_10F0);
      read_coefficients();
      traffic_on = 1;
      pulse_rst(lengths[i]);
      status_at_release_bound();
      wait_core_up();
      read_coefficients();

      progress($sformatf("write, then at once rst_n for %0d cycles and a read in the first pclk cycle after it", lengths[i]));
      traffic_on = 0;
      wait_cycles(40);
      apb_write(ADDR_COEF_C, 32'h0000_0055);
      rst_then_access(lengths[i], 1'b0, ADDR_CTRL, 32'h0, a);
      traffic_on = 1;
      wait_core_up();
      apb_read(ADDR_COEF_C, value);
      if (value !== 32'h0)
        fail($sformatf("COEF_C reads 0x%08h after a %0d-cycle rst_n, so the write of 0x55 before it was replayed",
                       value, lengths[i]));
      else
        progress($sformatf("COEF_C reads 0 after the %0d-cycle rst_n, so the write of 0x55 was not replayed", lengths[i]));
      read_coefficients();
      wait_cycles(60);
      read_coefficients();
      traffic_on = 0;
      wait_cycles(40);
      apb_write(ADDR_CTRL, 32'h0020_2000);
      apb_read(ADDR_CTRL, value);
      if (value !== 32'h0020_2000)
        fail($sformatf("CTRL reads 0x%08h after a write of 0x00202000 following the reset", value));
      else
        progress("a write after the release is applied");
      traffic_on = 1;
      wait_cycles(60);
      read_counters();
    end

    progress("rst_n while a write waits for its acknowledge");
    fork
      begin
        apb_access(1'b1, ADDR_COEF_C, 32'h0000_0066, a, 1'b0, JUDGE_EITHER);
        apb_idle();
      end
      begin
        @(posedge pclk);
        @(posedge pclk);
        pulse_rst(2);
      end
    join
    wait_core_up();
    apb_read(ADDR_COEF_C, value);
    if (value !== 32'h0)
      fail($sformatf("COEF_C is 0x%08h after rst_n met its write, expected the reset value", value));
    wait_cycles(60);
    read_coefficients();
    traffic_on = 0;
    drain();
    read_counters();
    progress($sformatf("%0d resets, %0d words dropped", resets_seen, words_dropped));
  endtask

  // Release presetn with an access set up in the same pclk cycle
  task automatic presetn_then_access(int length, bit write, logic [11:0] address, logic [31:0] wdata, output apb_t a);
    @(negedge pclk);
    presetn = 1'b0;
    psel = 1'b0;
    penable = 1'b0;
    repeat (length) @(negedge pclk);
    presetn = 1'b1;
    apb_access(write, address, wdata, a, 1'b1);
  endtask

  // Count the pclk edge at the given time from the rise of presetn, the first edge after it being 1
  real presetn_rise_time = 0.0;

  function automatic int edges_after_presetn(real edge_time);
    return int'($floor((edge_time - presetn_rise_time) / PCLK_PERIOD + 1e-3)) + 1;
  endfunction

  // Assert and release rst_n inside presetn, then access in the first pclk cycle after presetn
  // With status_first set, STATUS is read in the first cycle and COEF_C in the third, else COEF_C in the first.
  // Accesses before the release are judged here, because the bench counts the release from rst_n alone.
  task automatic rst_inside_presetn(int presetn_length, int rst_offset, int rst_length, bit status_first);
    apb_t status;
    apb_t first;
    apb_t after;
    real rst_assert_time;
    real rst_release_time;
    bit early;
    int delivered;
    string label;
    label = $sformatf("rst_n for %0d clk cycles from pclk cycle %0d of a %0d-cycle presetn", rst_length,
                      rst_offset + 1, presetn_length);
    progress($sformatf("%s, %s in the first pclk cycle after", label, status_first ? "STATUS read" : "COEF_C read"));

    // Move CTRL off its reset value while idle, so that the reads after the release show the reset
    // The bench's model takes a CTRL write only when its access completes, so a step in between would differ.
    traffic_on = 0;
    wait_cycles(40);
    apb_write(ADDR_CTRL, 32'h0030_3000);
    traffic_on = 1;
    wait_cycles(30);

    // Overlap the resets
    fork
      begin
        @(negedge pclk);
        presetn = 1'b0;
        psel = 1'b0;
        penable = 1'b0;
        repeat (presetn_length) @(negedge pclk);
        presetn = 1'b1;
        presetn_rise_time = $realtime;
        if (status_first) begin
          apb_access(1'b0, ADDR_STATUS, 32'h0, status, 1'b1, JUDGE_NONE);
          apb_access(1'b0, ADDR_COEF_C, 32'h0, first, 1'b0, JUDGE_NONE);
        end else
          apb_access(1'b0, ADDR_COEF_C, 32'h0, first, 1'b1, JUDGE_NONE);
        apb_idle();
      end
      begin
        @(negedge pclk);
        repeat (rst_offset) @(negedge pclk);
        @(tick);
        rst_n = 1'b0;
        rst_assert_time = $realtime;
        repeat (rst_length) @(tick);
        rst_n = 1'b1;
        rst_release_time = $realtime;
      end
    join
    if (rst_release_time >= presetn_rise_time)
      fail($sformatf("bench: rst_n rose %0.1f ns after presetn", rst_release_time - presetn_rise_time));

    // Judge the accesses set up in the first and the third pclk cycle
    early = presetn_length >= 3 && presetn_rise_time - rst_assert_time >= 2.0 * PCLK_PERIOD;
    if (status_first) begin
      if (edges_after_presetn(status.start_time) != 1 || edges_after_presetn(first.start_time) != 3)
        fail($sformatf("bench: reads set up at pclk edges %0d and %0d after presetn, not 1 and 3",
                       edges_after_presetn(status.start_time), edges_after_presetn(first.start_time)));
      if (status.error || status.rdata[31:1] !== '0 || (early && status.rdata[0] !== 1'b1))
        fail($sformatf("STATUS read in the first pclk cycle after %s gave pslverr=%b with 0x%08h, expected %s",
                       label, status.error, status.rdata, early ? "core_reset 1" : "no error"));
      if (!first.error || first.rdata !== 32'h0 || first.waits != 0)
        fail($sformatf("COEF_C read in the third pclk cycle after %s gave pslverr=%b with 0x%08h after %0d wait states, expected an error at once with 0",
                       label, first.error, first.rdata, first.waits));
      else
        progress($sformatf("STATUS reads %0d in the first pclk cycle, and COEF_C in the third completes with pslverr",
                           status.rdata[0]));
    end else begin
      if (edges_after_presetn(first.start_time) != 1)
        fail($sformatf("bench: COEF_C read set up at pclk edge %0d after presetn, not 1", edges_after_presetn(first.start_time)));
      if (!first.error || first.rdata !== 32'h0 || first.waits > 12 || (early && first.waits != 0))
        fail($sformatf("COEF_C read in the first pclk cycle after %s gave pslverr=%b with 0x%08h after %0d wait states, expected an error with 0%s",
                       label, first.error, first.rdata, first.waits, early ? " at once" : ""));
      else
        progress($sformatf("COEF_C read in the first pclk cycle completes with pslverr after %0d wait states", first.waits));
    end

    // Read STATUS set up at the 15th pclk edge after presetn rises, which sees the state after 14 cycles
    while (edges_after_presetn($realtime + PCLK_PERIOD / 2.0) < 15)
      @(negedge pclk);
    apb_access(1'b0, ADDR_STATUS, 32'h0, status, 1'b1, JUDGE_NONE);
    apb_idle();
    if (edges_after_presetn(status.start_time) != 15)
      fail($sformatf("bench: STATUS read set up at pclk edge %0d after presetn, not 15", edges_after_presetn(status.start_time)));
    if (status.error || status.rdata !== 32'h0)
      fail($sformatf("STATUS reads 0x%08h at pclk edge 15 after presetn rose, so the crossing took more than 14 pclk cycles to release",
                     status.rdata));

    // Check that the register file and the traffic run as before
    apb_access(1'b0, ADDR_COEF_C, 32'h0, after, 1'b0, JUDGE_STATE);
    apb_idle();
    if (after.error)
      fail($sformatf("COEF_C read after the release of %s completed with pslverr", label));
    read_coefficients();
    delivered = words_delivered;
    wait_cycles(40);
    read_counters();
    progress($sformatf("STATUS reads %0d at pclk edge 15, COEF_C after it gives pslverr=%b, %0d words delivered since",
                       status.rdata[0], after.error, words_delivered - delivered));
  endtask

  task automatic test_reset_apb();
    apb_t a;
    logic [31:0] first;
    logic [31:0] second;
    logic [31:0] written;
    builder.noise_sigma = 6.0;
    traffic_on = 1;
    wait_cycles(80);
    read_counters();

    progress("PERF_CLEAR as the last access before presetn, so that a replayed clear would show in the counters");
    apb_write(ADDR_PERF_CLEAR, 32'h0);
    wait_cycles(60);
    presetn_then_access(2, 1'b0, ADDR_CNT_BLOCKS, 32'h0, a);
    apb_idle();
    wait_cycles(60);
    read_counters();

    progress("presetn for 3 pclk cycles in mid-traffic, ID read in the first pclk cycle after");
    presetn_then_access(3, 1'b0, ADDR_ID, 32'h0, a);
    apb_access(1'b0, ADDR_CNT_CORRECTED, 32'h0, a);
    apb_access(1'b0, ADDR_CNT_BLOCKS, 32'h0, a);
    apb_idle();

    progress("presetn for 1 pclk cycle, COEF_C read in the first pclk cycle after");
    presetn_then_access(1, 1'b0, ADDR_COEF_C, 32'h0, a);
    apb_idle();
    read_counters();

    progress("presetn for 2 pclk cycles, CNT_BLOCKS read in the first pclk cycle after");
    presetn_then_access(2, 1'b0, ADDR_CNT_BLOCKS, 32'h0, a);
    apb_access(1'b0, ADDR_CNT_PARITY_FAIL, 32'h0, a);
    apb_idle();

    progress("presetn for 1 pclk cycle while idle, CTRL written in the first pclk cycle after");
    traffic_on = 0;
    wait_cycles(40);
    presetn_then_access(1, 1'b1, ADDR_CTRL, 32'h0030_3000, a);
    apb_idle();
    apb_check(ADDR_CTRL);
    traffic_on = 1;

    for (int when = 0; when < 3; when++) begin
      progress($sformatf("presetn %0d pclk cycles into a COEF_C write, CTRL read in the first pclk cycle after", when));
      traffic_on = 0;
      wait_cycles(40);
      apb_write(ADDR_CTRL, 32'h0030_3003);
      apb_read(ADDR_COEF_C, first);
      written = 32'h0000_0040 + 32'(when);
      @(negedge pclk);
      psel = 1'b1;
      penable = 1'b0;
      pwrite = 1'b1;
      paddr = ADDR_COEF_C;
      pwdata = written;
      @(negedge pclk);
      penable = 1'b1;
      repeat (when) @(negedge pclk);
      presetn_then_access(1, 1'b0, ADDR_CTRL, 32'h0, a);
      apb_access(1'b0, ADDR_COEF_C, 32'h0, a, 1'b0, JUDGE_NONE);
      second = a.rdata;
      apb_idle();
      if (a.error || (second !== first && second !== written))
        fail($sformatf("COEF_C read 0x%08h (pslverr %b) after presetn met its write, expected 0x%08h or 0x%08h",
                       second, a.error, first, written));
      if (second === written && written !== first) begin
        model.write_c(written[7:0]);
        registers.note_coefficients(cycle, cycle);
      end
      progress($sformatf("the interrupted write %s", second === first ? "was dropped" : "had been applied"));
      wait_cycles(60);
      apb_read(ADDR_COEF_C, first);
      if (first !== second)
        fail($sformatf("COEF_C changed from 0x%08h to 0x%08h after presetn, so a dropped write was applied later",
                       second, first));
      traffic_on = 1;
      wait_cycles(40);
    end

    progress("rst_n while the first access after presetn still waits for the crossing");
    traffic_on = 1;
    fork
      begin
        @(negedge pclk);
        presetn = 1'b0;
        psel = 1'b0;
        penable = 1'b0;
        @(negedge pclk);
        presetn = 1'b1;
        apb_access(1'b0, ADDR_CTRL, 32'h0, a, 1'b1, JUDGE_EITHER);
        apb_idle();
      end
      begin
        @(negedge pclk);
        @(negedge pclk);
        pulse_rst(30);
      end
    join
    if (!a.error)
      fail("the access that rst_n met while it waited for the crossing completed without pslverr");
    else
      progress($sformatf("the access that rst_n met completed with pslverr after %0d wait states", a.waits));
    wait_core_up();

    // Overlap the resets, each case with either access first
    for (int form = 0; form < 2; form++) begin
      rst_inside_presetn(6, 0, 1, form == 1);
      rst_inside_presetn(6, 2, 1, form == 1);
      rst_inside_presetn(6, 1, 10, form == 1);
      rst_inside_presetn(6, 5, 1, form == 1);
      rst_inside_presetn(10, 3, 30, form == 1);
      rst_inside_presetn(3, 0, 1, form == 1);
      rst_inside_presetn(2, 0, 4, form == 1);
      rst_inside_presetn(1, 0, 1, form == 1);
    end

    progress("presetn during a COEF_T read, CTRL read in the first pclk cycle after");
    @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = ADDR_COEF_T;
    @(negedge pclk);
    penable = 1'b1;
    presetn_then_access(2, 1'b0, ADDR_CTRL, 32'h0, a);
    apb_idle();
    read_coefficients();
    traffic_on = 0;
    drain();
    read_counters();
  endtask

  task automatic test_apb();
    apb_t a;
    logic [31:0] pattern;
    logic [11:0] address;
    progress("reset values");
    apb_check(ADDR_ID);
    apb_check(ADDR_STATUS);
    read_coefficients();
    apb_check(ADDR_PERF_CLEAR);
    apb_check(ADDR_CNT_CORRECTED);
    apb_check(ADDR_CNT_PARITY_FAIL);
    apb_check(ADDR_CNT_EVEN_FLIPS);
    read_counters();

    progress("write and read back every field");
    for (int i = 0; i < 8; i++) begin
      case (i)
        0: pattern = 32'hFFFF_FFFF;
        1: pattern = 32'h0000_0000;
        2: pattern = 32'hAAAA_AAAA;
        3: pattern = 32'h5555_5555;
        default: pattern = $urandom;
      endcase
      apb_write(ADDR_CTRL, pattern);
      apb_write(ADDR_COEF_C, ~pattern);
      apb_write(ADDR_COEF_T, pattern ^ 32'h00FF_00FF);
      read_coefficients();
    end
    for (int i = 0; i < 24; i++) begin
      apb_write(ADDR_CTRL, 32'h1 << i);
      apb_write(ADDR_COEF_T, 32'h1 << i);
      if (i < 8)
        apb_write(ADDR_COEF_C, 32'h1 << i);
      read_coefficients();
    end

    progress("low address bits ignored, back-to-back transfers");
    apb_access(1'b1, 12'h00B, 32'h0000_007E, a);
    apb_access(1'b0, 12'h009, 32'h0, a);
    apb_access(1'b0, 12'h003, 32'h0, a);
    apb_access(1'b1, 12'h006, 32'h0011_2203, a);
    apb_access(1'b0, ADDR_CTRL, 32'h0, a);
    apb_access(1'b0, 12'h027, 32'h0, a);
    apb_idle();

    progress("pslverr for read-only and unmapped addresses");
    for (int i = 0; i < 6; i++) begin
      address = i == 0 ? ADDR_ID : i == 1 ? ADDR_STATUS : ADDR_CNT_BLOCKS + 12'(4 * (i - 2));
      apb_write(address, $urandom);
    end
    for (int i = 0; i < 10; i++) begin
      case (i)
        0: address = 12'h028;
        1: address = 12'h02C;
        2: address = 12'h040;
        3: address = 12'h428;
        4: address = 12'h808;
        5: address = 12'hFFC;
        default: address = 12'($urandom_range(12'h028, 12'hFFF));
      endcase
      apb_write(address, 32'hFFFF_FFFF);
      apb_check(address);
    end
    read_coefficients();
    apb_check(ADDR_ID);

    progress("snapshots and PERF_CLEAR while the counters run");
    apb_write(ADDR_CTRL, CTRL_RESET);
    builder.noise_sigma = 9.0;
    traffic_on = 1;
    for (int i = 0; i < 5; i++) begin
      read_counters();
      if (i == 1)
        apb_write(ADDR_PERF_CLEAR, 32'h0);
      if (i == 3) begin
        apb_access(1'b0, ADDR_CNT_BLOCKS, 32'h0, a);
        apb_access(1'b1, ADDR_PERF_CLEAR, 32'h0, a);
        apb_access(1'b0, ADDR_CNT_PARITY_FAIL, 32'h0, a);
        apb_access(1'b0, ADDR_CNT_BLOCKS, 32'h0, a);
        apb_access(1'b0, ADDR_CNT_CORRECTED, 32'h0, a);
        apb_idle();
      end
    end
    traffic_on = 0;
    drain();
    read_counters();

    progress("writes to the counters take no snapshot");
    traffic(40, 9.0);
    drain();
    apb_check(ADDR_CNT_CORRECTED);
    apb_write(ADDR_CNT_BLOCKS, 32'h0);
    apb_check(ADDR_CNT_CORRECTED);
    apb_check(ADDR_CNT_BLOCKS);
    apb_check(ADDR_CNT_CORRECTED);
    apb_write(ADDR_PERF_CLEAR, 32'hFFFF_FFFF);
    apb_check(ADDR_CNT_CORRECTED);
    read_counters();
    apb_check(ADDR_PERF_CLEAR);
  endtask

  // Stop both clocks low after a falling edge of clk
  task automatic stop_clocks();
    @(negedge clk);
    clk_run = 0;
    pclk_run = 0;
    #(PCLK_PERIOD * 2.0);
  endtask

  // Give clk pulses by hand, with new random scan data after each falling edge
  task automatic clk_pulses(int count);
    repeat (count) begin
      #(period_ns / 2.0);
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      for (int i = 0; i < 4; i++)
        scan_in[32 * i +: 32] = $urandom;
      scan_in[140:128] = 13'($urandom);
    end
    #(period_ns);
  endtask

  function automatic void check_phase(string where, bit expected);
    if (scan_phase !== expected)
      fail($sformatf("scan_phase=%b %s, expected %b", scan_phase, where, expected));
    else
      progress($sformatf("scan_phase=%b %s", scan_phase, where));
  endfunction

  task automatic test_shift();
    progress("functional traffic before the test sequence");
    traffic(48, 6.0);
    drain();
    read_counters();

    progress($sformatf("clocks stopped, test_mode and scan_en set, load of 8 x %0d pulses with random fill", CHAIN_LENGTH));
    stop_clocks();
    check_phase("before the load", 1'b1);
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(PCLK_PERIOD);
    $display("FIGURE shift_start_ns %0.3f", $realtime);
    clk_pulses(8 * CHAIN_LENGTH);
    check_phase("after the load", 1'b1);

    progress("capture, two pulses");
    scan_en = 1'b0;
    #(PCLK_PERIOD);
    clk_pulses(2);
    check_phase("after capture", 1'b1);

    progress("unload, which loads the next pattern");
    scan_en = 1'b1;
    #(PCLK_PERIOD);
    clk_pulses(8 * CHAIN_LENGTH);
    check_phase("after the unload", 1'b1);

    // A second pattern keeps the tiles' shift clock the prevailing one over the whole run, since the tile's
    // shift power is timed at that clock's period and the functional traffic around the test sequence has
    // as many clk cycles as one pattern's load and unload
    progress("capture of the second pattern, two pulses");
    scan_en = 1'b0;
    #(PCLK_PERIOD);
    clk_pulses(2);
    check_phase("after the second capture", 1'b1);

    progress("unload of the second pattern");
    scan_en = 1'b1;
    #(PCLK_PERIOD);
    clk_pulses(8 * CHAIN_LENGTH);
    $display("FIGURE shift_end_ns %0.3f", $realtime);
    check_phase("after the second unload", 1'b1);

    progress("load broken off after 5 pulses, then capture, then 3 more shift pulses");
    clk_pulses(5);
    check_phase("at phase 5", 1'b0);
    scan_en = 1'b0;
    #(PCLK_PERIOD);
    clk_pulses(3);
    check_phase("after capture at phase 5", 1'b0);
    scan_en = 1'b1;
    #(PCLK_PERIOD);
    clk_pulses(2);
    check_phase("at phase 7", 1'b0);
    clk_pulses(1);
    check_phase("back at phase 0", 1'b1);

    progress("back to functional mode, then rst_n and presetn");
    scan_en = 1'b0;
    #(PCLK_PERIOD);
    test_mode = 1'b0;
    #(PCLK_PERIOD);
    rst_n = 1'b0;
    presetn = 1'b0;
    clk_run = 1;
    pclk_run = 1;
    wait_cycles(8);
    rst_n = 1'b1;
    @(negedge pclk);
    presetn = 1'b1;
    wait_cycles(4);
    wait_core_up();

    progress("functional traffic after the test sequence");
    read_coefficients();
    traffic(96, 6.0, 10);
    drain();
    read_counters();
  endtask

  task automatic load_golden(string file);
    for (int i = 0; i < GOLDEN_LINES; i++)
      golden[i] = {2'b11, 1014'h0};
    $readmemh(file, golden);
    for (int i = 0; i < GOLDEN_LINES; i++)
      if (golden[i][1015:1014] !== 2'b00) begin
        fail($sformatf("%s has no line %0d", file, i));
        break;
      end
  endtask

  task automatic test_golden();
    string files [2];
    files = '{"tests/cases/golden_mid.hex", "tests/cases/golden_reset.hex"};
    foreach (files[f]) begin
      progress($sformatf("vectors of %s, each output also checked against the bench's model", files[f]));
      load_golden(files[f]);
      golden_line = 0;
      golden_checked = 0;
      golden_on = 1;
      while (golden_on)
        @(tick);
      wait_cycles(2);
      rst_n = 1'b1;
      progress($sformatf("%0d lines compared", golden_checked));
      if (golden_checked < GOLDEN_LINES - 4)
        fail($sformatf("only %0d golden lines were compared", golden_checked));
      drain();
    end
    read_counters();
  endtask

  // Main sequence
  initial begin
    log = new;
    model = new;
    registers = new(log, model);
    builder = new(log);

    if (!$value$plusargs("test=%s", test_name))
      test_name = "mid";
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.8888;
    log.test_name = test_name;
    apb_trace = $test$plusargs("apb_trace");
    $display("test %s, clk period %0.4f ns", test_name, period_ns);

    // Drive every input before the clocks start
    rst_n = 1'b0;
    presetn = 1'b0;
    eq_valid = 1'b0;
    eq_data = '0;
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'b0;
    paddr = '0;
    pwdata = '0;
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    clk_run = 1;
    pclk_run = 1;

    reset_both();
    progress("both domains out of reset");
    case (test_name)
      "workload": test_workload();
      "low": test_noise(3.0, 500);
      "mid": test_noise(6.0, 500);
      "gaps": test_gaps();
      "events": test_events();
      "adapt": test_adapt();
      "reset_core": test_reset_core();
      "reset_apb": test_reset_apb();
      "apb": test_apb();
      "shift": test_shift();
      "golden": test_golden();
      "limits": test_limits();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(4);
    progress($sformatf("%0d words accepted, %0d delivered, %0d dropped by rst_n, %0d steps, %0d clk cycles",
                       words_accepted, words_delivered, words_dropped, model.steps, cycle));
    if (log.errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", log.errors, test_name);
    $finish;
  end

  // Watchdog
  initial begin
    #200000.0;
    $display("BENCH FAIL: watchdog expired in test %s", test_name);
    $finish;
  end

endmodule
