// Four-state reset testbench

`timescale 1ns / 1ps

module eec_reset_tb;

  localparam real CLK_PERIOD = 0.8888;
  localparam real PCLK_PERIOD = 5.0;

  // The crossing is released at most 14 pclk cycles after the later reset (interface description, Resets).
  localparam int CROSSING_RELEASE = 14;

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

  logic         clk = 1'b0;
  logic         pclk = 1'b0;
  logic         rst_n = 1'b1;
  logic         presetn = 1'b1;
  logic         eq_valid = 1'b0;
  logic [783:0] eq_data = 'x;
  logic         fec_valid;
  logic [223:0] fec_data;
  logic         psel = 1'b0;
  logic         penable = 1'b0;
  logic         pwrite = 1'bx;
  logic [11:0]  paddr = 'x;
  logic [31:0]  pwdata = 'x;
  logic [31:0]  prdata;
  logic         pready;
  logic         pslverr;
  logic         test_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [140:0] scan_in = '0;
  logic [140:0] scan_out;
  logic         scan_phase;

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

  string order;
  int    core_cycles = 1;
  int    apb_cycles = 1;
  int    seed = 1;
  int    failures = 0;
  int    unknown_reports = 0;
  string reported [$];

  // Clocks, pclk offset so that no edges meet
  always #(CLK_PERIOD / 2.0) clk = !clk;

  initial begin
    #1.37;
    forever #(PCLK_PERIOD / 2.0) pclk = !pclk;
  end

  function automatic void fail(string message);
    failures++;
    $display("reset-sim: FAIL %s: %s at %0.3f ns", order, message, $realtime);
  endfunction

  // Judge one item, reporting each name once
  function automatic void judge(string name, logic [255:0] value);
    if ($isunknown(value)) begin
      foreach (reported[index])
        if (reported[index] == name)
          return;
      reported.push_back(name);
      unknown_reports++;
      fail($sformatf("%s is unknown (%b)", name, value[15:0]));
    end
  endfunction

  // Arm each domain from the first edge that samples its reset low
  int clk_edge = 0;
  int pclk_edge = 0;
  int core_low_edge = -1;
  int apb_low_edge = -1;
  int crossing_edge = -1;
  bit core_armed = 0;
  bit apb_armed = 0;
  bit crossing_armed = 0;

  always @(posedge clk) begin
    clk_edge++;
    if (rst_n === 1'b0 && core_low_edge < 0)
      core_low_edge = clk_edge;
    // The valids pass two reset registers, so the pipeline is cleared from the third edge on.
    if (core_low_edge >= 0 && clk_edge == core_low_edge + 3)
      core_armed = 1;
  end

  always @(posedge pclk) begin
    pclk_edge++;
    if (presetn === 1'b0 && apb_low_edge < 0)
      apb_low_edge = pclk_edge;
    if (apb_low_edge >= 0 && pclk_edge == apb_low_edge + 1)
      apb_armed = 1;
    if (core_armed && apb_armed && crossing_edge < 0)
      crossing_edge = pclk_edge;
    if (crossing_edge >= 0 && pclk_edge == crossing_edge + CROSSING_RELEASE)
      crossing_armed = 1;
  end

  // Control state of the clk domain
  always @(negedge clk) begin
    if (core_armed) begin
      judge("fec_valid", fec_valid);
      judge("scan_out", scan_out);
      judge("scan_phase", scan_phase);
      if (scan_out !== '0)
        fail("scan_out is not held low in functional mode");
      judge("dec_valid", dut.dec_valid);
      judge("u_tile0.stage_valid", dut.u_tile0.stage_valid);
      judge("u_tile1.stage_valid", dut.u_tile1.stage_valid);
      judge("u_tile2.stage_valid", dut.u_tile2.stage_valid);
      judge("u_tile3.stage_valid", dut.u_tile3.stage_valid);
      judge("u_tile4.stage_valid", dut.u_tile4.stage_valid);
      judge("u_tile5.stage_valid", dut.u_tile5.stage_valid);
      judge("u_tile6.stage_valid", dut.u_tile6.stage_valid);
      judge("u_tile7.stage_valid", dut.u_tile7.stage_valid);
      judge("u_tile0.stage_load", dut.u_tile0.stage_load);
      judge("u_tile1.stage_load", dut.u_tile1.stage_load);
      judge("u_tile2.stage_load", dut.u_tile2.stage_load);
      judge("u_tile3.stage_load", dut.u_tile3.stage_load);
      judge("u_tile4.stage_load", dut.u_tile4.stage_load);
      judge("u_tile5.stage_load", dut.u_tile5.stage_load);
      judge("u_tile6.stage_load", dut.u_tile6.stage_load);
      judge("u_tile7.stage_load", dut.u_tile7.stage_load);
      judge("stat_vote_valid", dut.stat_vote_valid);

      judge("reset_first_noscan_n", dut.reset_first_noscan_n);
      judge("u_stagger.reset_noscan_n", dut.u_stagger.reset_noscan_n);
      judge("u_stagger.phase_noscan", dut.u_stagger.phase_noscan);
      judge("u_collect.reset_second_n", dut.u_collect.reset_second_n);

      judge("u_dist01.reset_second_n", dut.u_dist01.reset_second_n);
      judge("u_dist01.blk_valid", dut.u_dist01.blk_valid);
      judge("u_dist01.coef_load", dut.u_dist01.coef_load);
      judge("u_dist01.held_context", dut.u_dist01.g_held_context.held_context);
      judge("u_dist01.counts", {dut.u_dist01.count_blocks, dut.u_dist01.count_flipped,
                                dut.u_dist01.count_parity_fail, dut.u_dist01.count_even_flip});
      judge("u_dist01.vote_valid", dut.u_dist01.vote_valid);
      judge("u_dist23.reset_second_n", dut.u_dist23.reset_second_n);
      judge("u_dist23.blk_valid", dut.u_dist23.blk_valid);
      judge("u_dist23.coef_load", dut.u_dist23.coef_load);
      judge("u_dist23.counts", {dut.u_dist23.count_blocks, dut.u_dist23.count_flipped,
                                dut.u_dist23.count_parity_fail, dut.u_dist23.count_even_flip});
      judge("u_dist23.vote_valid", dut.u_dist23.vote_valid);
      judge("u_dist45.reset_second_n", dut.u_dist45.reset_second_n);
      judge("u_dist45.blk_valid", dut.u_dist45.blk_valid);
      judge("u_dist45.coef_load", dut.u_dist45.coef_load);
      judge("u_dist45.counts", {dut.u_dist45.count_blocks, dut.u_dist45.count_flipped,
                                dut.u_dist45.count_parity_fail, dut.u_dist45.count_even_flip});
      judge("u_dist45.vote_valid", dut.u_dist45.vote_valid);
      judge("u_dist67.reset_second_n", dut.u_dist67.reset_second_n);
      judge("u_dist67.blk_valid", dut.u_dist67.blk_valid);
      judge("u_dist67.coef_load", dut.u_dist67.coef_load);
      judge("u_dist67.counts", {dut.u_dist67.count_blocks, dut.u_dist67.count_flipped,
                                dut.u_dist67.count_parity_fail, dut.u_dist67.count_even_flip});
      judge("u_dist67.vote_valid", dut.u_dist67.vote_valid);

      judge("u_adapt.word_index", dut.u_adapt.word_index);
      judge("u_adapt.epoch_start", dut.u_adapt.epoch_start);
      judge("u_adapt.next_epoch", {dut.u_adapt.next_epoch, dut.u_adapt.next_epoch_odd});
      judge("u_adapt.votes_captured_valid", dut.u_adapt.votes_captured_valid);
      judge("u_adapt.vote_count", dut.u_adapt.vote_count);
      judge("u_adapt.epoch_sum", dut.u_adapt.epoch_sum);
      judge("u_adapt.step_go", dut.u_adapt.step_go);
      judge("u_adapt.acc_c", dut.u_adapt.acc_c);
      judge("u_adapt.acc_t", dut.u_adapt.acc_t);
      judge("u_adapt.derive", {dut.u_adapt.derive_go, dut.u_adapt.derive_stage});
      judge("u_adapt.write_slot", dut.u_adapt.write_slot);
      judge("u_adapt.sets_ready", dut.u_adapt.sets_ready);
      judge("u_adapt.checks_armed", dut.u_adapt.checks_armed);

      judge("u_perf.stage_count", dut.u_perf.stage_count);
      judge("u_perf.requests", {dut.u_perf.snapshot_delay, dut.u_perf.clear_delay});
      judge("u_perf.count", dut.u_perf.count);
      judge("u_perf.snapshot", dut.u_perf.snapshot);

      judge("u_regs.ctrl", {dut.u_regs.freeze_c, dut.u_regs.freeze_t, dut.u_regs.step_c, dut.u_regs.step_t});
    end
  end

  // Control state of the APB domain
  always @(negedge pclk) begin
    if (apb_armed) begin
      judge("pready", pready);
      judge("pslverr", pslverr);
      judge("u_regs.access_state", dut.u_regs.access_state);
    end
  end

  // Both ends of the crossings, once released
  always @(negedge clk) begin
    if (crossing_armed) begin
      judge("u_regs.core_request", dut.u_regs.core_request);
      judge("u_regs.core_hold", dut.u_regs.core_hold);
      judge("u_regs.apb_hold_seen", {dut.u_regs.u_apb_hold_sync.meta, dut.u_regs.u_apb_hold_sync.q});
      judge("u_regs.core_episode", dut.u_regs.core_episode);
      judge("u_regs.core_reset_episode_seen", {dut.u_regs.u_core_reset_episode_sync.meta,
                                               dut.u_regs.u_core_reset_episode_sync.q});
      judge("u_regs.request_seen", {dut.u_regs.u_request_sync.meta, dut.u_regs.u_request_sync.q});
      judge("u_regs.service_stage", dut.u_regs.service_stage);
      judge("u_regs.acknowledge_toggle", dut.u_regs.acknowledge_toggle);
    end
  end

  always @(negedge pclk) begin
    if (crossing_armed) begin
      judge("u_regs.apb_hold", dut.u_regs.apb_hold);
      judge("u_regs.presetn_last", dut.u_regs.presetn_last);
      judge("u_regs.core_reset_episode", dut.u_regs.core_reset_episode);
      judge("u_regs.core_request_seen", {dut.u_regs.u_core_request_sync.meta, dut.u_regs.u_core_request_sync.q});
      judge("u_regs.core_hold_seen", {dut.u_regs.u_core_hold_sync.meta, dut.u_regs.u_core_hold_sync.q});
      judge("u_regs.acknowledge_seen", {dut.u_regs.u_acknowledge_sync.meta, dut.u_regs.u_acknowledge_sync.q});
      judge("u_regs.request_toggle", dut.u_regs.request_toggle);
    end
  end

  // Traffic with unknown data in the gaps
  bit traffic_on = 1;
  int words_delivered = 0;

  always @(negedge clk) begin
    if (traffic_on && ($urandom % 4) != 0) begin
      eq_valid = 1'b1;
      for (int word = 0; word < 25; word++)
        eq_data[32 * word +: 32] = $urandom;
    end else begin
      eq_valid = 1'b0;
      eq_data = 'x;
    end
  end

  always @(posedge clk)
    if (core_armed && fec_valid === 1'b1)
      words_delivered++;

  // APB access, set up at the next falling edge of pclk
  task automatic apb_access(input logic write, input logic [11:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output logic error, input bit now = 0);
    int waits;
    if (!now)
      @(negedge pclk);
    psel = 1'b1;
    penable = 1'b0;
    pwrite = write;
    paddr = address;
    pwdata = data;
    @(negedge pclk);
    penable = 1'b1;
    waits = 0;
    while (pready !== 1'b1) begin
      if ($isunknown(pready)) begin
        fail($sformatf("pready is unknown in the access phase to 0x%03h", address));
        break;
      end
      if (waits > 40) begin
        fail($sformatf("the access to 0x%03h did not end", address));
        break;
      end
      @(negedge pclk);
      waits++;
    end
    read_data = prdata;
    error = pslverr;
    judge($sformatf("pslverr of the access to 0x%03h", address), pslverr);
    if (!write)
      judge($sformatf("prdata of the read of 0x%03h", address), prdata);
    @(posedge pclk);
    @(negedge pclk);
    psel = 1'b0;
    penable = 1'b0;
    pwrite = 1'bx;
    paddr = 'x;
    pwdata = 'x;
  endtask

  // Touch every register
  task automatic access_all();
    logic [31:0] value;
    logic        error;
    apb_access(1'b0, ADDR_ID, '0, value, error);
    apb_access(1'b0, ADDR_STATUS, '0, value, error);
    apb_access(1'b1, ADDR_CTRL, 32'h0008_0800, value, error);
    apb_access(1'b0, ADDR_CTRL, '0, value, error);
    apb_access(1'b0, ADDR_COEF_C, '0, value, error);
    apb_access(1'b0, ADDR_COEF_T, '0, value, error);
    apb_access(1'b0, ADDR_CNT_BLOCKS, '0, value, error);
    apb_access(1'b0, ADDR_CNT_CORRECTED, '0, value, error);
    apb_access(1'b0, ADDR_CNT_PARITY_FAIL, '0, value, error);
    apb_access(1'b0, ADDR_CNT_EVEN_FLIPS, '0, value, error);
    apb_access(1'b1, ADDR_PERF_CLEAR, '0, value, error);
    apb_access(1'b1, ADDR_COEF_T, 32'h0020_00E0, value, error);
    apb_access(1'b0, 12'h100, '0, value, error);
  endtask

  // Wait until STATUS shows the crossing released
  task automatic wait_crossing();
    logic [31:0] value;
    logic        error;
    for (int poll = 0; poll < 20; poll++) begin
      apb_access(1'b0, ADDR_STATUS, '0, value, error);
      if (value === 32'd0)
        return;
    end
    fail("STATUS.core_reset stays set");
  endtask

  // Resets, each driven at a falling edge of its clock
  task automatic pulse_core();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (core_cycles) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic pulse_apb();
    @(negedge pclk);
    presetn = 1'b0;
    repeat (apb_cycles) @(negedge pclk);
    presetn = 1'b1;
  endtask

  // Reset under test with an access in the first pclk cycle after it ends
  task automatic reset_under_test(string label);
    logic [31:0] value;
    logic        error;
    int          delivered;
    $display("reset-sim: %s, rst_n %0d cycles, presetn %0d cycles", label, core_cycles, apb_cycles);
    if (order == "both")
      fork
        pulse_core();
        pulse_apb();
      join
    else if (order == "core")
      pulse_core();
    else
      pulse_apb();
    apb_access(1'b0, order == "apb" ? ADDR_CTRL : ADDR_COEF_C, '0, value, error, order != "core");
    $display("reset-sim: access in the first pclk cycle after it: 0x%08h, pslverr %b", value, error);
    // Expect an error whenever rst_n took part, since the crossing is still held after it
    if (order != "apb" && error !== 1'b1)
      fail("a COEF_C read in the first pclk cycle after rst_n completed without pslverr");
    wait_crossing();
    delivered = words_delivered;
    fork
      repeat (60) @(posedge clk);
      access_all();
    join
    if (words_delivered == delivered)
      fail("no word was delivered after the reset");
  endtask

  // Staggered resets
  // A positive offset starts presetn that many pclk cycles after rst_n, a negative one starts rst_n after presetn.
  // The access after both must fail while the crossing is still held for rst_n, and succeed once a late presetn
  // meets a clk end that was released already.
  int staggered_requesting = 0;
  int staggered_acknowledged = 0;

  task automatic reset_staggered(int offset, bit expect_error);
    logic [31:0] value;
    logic        error;
    realtime     core_start;
    realtime     core_end;
    realtime     apb_end;
    string       label;
    string       request_state;
    int          release_edges;
    logic        status_first;
    logic        status_third;
    string       later;
    if (offset >= 0)
      label = $sformatf("presetn %0d pclk cycles after rst_n", offset);
    else
      label = $sformatf("rst_n %0d pclk cycles after presetn", -offset);
    @(negedge pclk);
    fork
      begin
        if (offset < 0)
          repeat (-offset) @(negedge pclk);
        @(negedge clk);
        rst_n = 1'b0;
        core_start = $realtime;
        repeat (core_cycles) @(negedge clk);
        rst_n = 1'b1;
        core_end = $realtime;
      end
      begin
        if (offset > 0)
          repeat (offset) @(negedge pclk);
        presetn = 1'b0;
        if (dut.u_regs.core_request === 1'b1) begin
          request_state = "requesting";
          staggered_requesting++;
        end else if (dut.u_regs.core_request === 1'b0 && dut.u_regs.core_episode === 1'b1) begin
          request_state = "acknowledged";
          staggered_acknowledged++;
        end else if (dut.u_regs.core_request === 1'b0 && dut.u_regs.core_episode === 1'b0) begin
          request_state = "released";
        end else begin
          request_state = $sformatf("unknown (%b %b)", dut.u_regs.core_request, dut.u_regs.core_episode);
        end
        repeat (apb_cycles) @(negedge pclk);
        presetn = 1'b1;
        apb_end = $realtime;
      end
    join

    // Access at once, and count the pclk edges from the later reset to the release
    // STATUS is sampled as a read set up at the first and the third edge would see it.
    fork
      begin
        release_edges = 0;
        do begin
          @(posedge pclk);
          release_edges++;
          if (release_edges == 1)
            status_first = dut.u_regs.core_reset;
          if (release_edges == 3)
            status_third = dut.u_regs.core_reset;
        end while (!(dut.u_regs.core_reset === 1'b0 && dut.u_regs.apb_end_held === 1'b0) && release_edges < 40);
      end
      apb_access(1'b0, ADDR_COEF_C, '0, value, error, apb_end >= core_end);
    join
    if (apb_end >= core_end)
      later = "presetn";
    else
      later = "rst_n";
    $display("reset-sim: %s, clk end %s when presetn fell, %s rose last, pslverr %b, released after %0d pclk edges",
             label, request_state, later, error, release_edges);
    if (expect_error && error !== 1'b1)
      fail($sformatf("a COEF_C read in the first pclk cycle after %s completed without pslverr", label));
    if (expect_error && later == "presetn" && status_third !== 1'b1)
      fail($sformatf("STATUS.core_reset reads %b in the third pclk cycle after %s", status_third, label));
    if (expect_error && later == "presetn" && apb_cycles >= 3 && apb_end - core_start >= 2 * PCLK_PERIOD
        && status_first !== 1'b1)
      fail($sformatf("STATUS.core_reset reads %b in the first pclk cycle after %s, with rst_n %0.1f ns before",
                     status_first, label, apb_end - core_start));
    if (!expect_error && request_state != "released")
      fail($sformatf("%s met a clk end %s, not released", label, request_state));
    if (!expect_error && error !== 1'b0)
      fail($sformatf("a COEF_C read in the first pclk cycle after %s failed, although the crossing was released", label));
    if (release_edges > CROSSING_RELEASE)
      fail($sformatf("the crossing took %0d pclk cycles to release after %s", release_edges, label));
    wait_crossing();
    apb_access(1'b0, ADDR_COEF_C, '0, value, error);
    if (error !== 1'b0)
      fail($sformatf("a COEF_C read after the release of %s failed", label));
  endtask

  initial begin
    if (!$value$plusargs("order=%s", order))
      order = "both";
    void'($value$plusargs("core_cycles=%d", core_cycles));
    void'($value$plusargs("apb_cycles=%d", apb_cycles));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    if (order != "both" && order != "core" && order != "apb") begin
      fail($sformatf("unknown order %s", order));
      $finish;
    end

    // Check the unknown start
    repeat (4) @(negedge clk);
    if (!$isunknown(fec_valid) || !$isunknown(dut.u_tile3.stage_valid) || !$isunknown(pready))
      fail("the design does not start unknown");
    $display("reset-sim: %s, start with fec_valid %b and pready %b", order, fec_valid, pready);

    // Bring up the other domain first, so that the reset under test acts alone
    if (order == "core") begin
      @(negedge pclk);
      presetn = 1'b0;
      @(negedge pclk);
      presetn = 1'b1;
    end else if (order == "apb") begin
      @(negedge clk);
      rst_n = 1'b0;
      @(negedge clk);
      rst_n = 1'b1;
    end
    repeat (10) @(negedge clk);

    // Reset from the unknown state
    reset_under_test("reset from the unknown state");
    if (!(core_armed && apb_armed && crossing_armed))
      fail($sformatf("not every domain was judged (clk %b, pclk %b, crossing %b)", core_armed, apb_armed,
                     crossing_armed));

    // Reset again in mid-traffic
    repeat (40) @(negedge clk);
    reset_under_test("reset in mid-traffic");

    // Stagger the resets, up to presetn after the release
    if (order == "both") begin
      for (int offset = -2; offset <= 5; offset++)
        reset_staggered(offset, 1'b1);
      reset_staggered(8, 1'b0);
      if (staggered_requesting == 0 || staggered_acknowledged == 0)
        fail($sformatf("presetn met %0d requesting and %0d acknowledged clk ends, expected some of each",
                       staggered_requesting, staggered_acknowledged));
    end
    traffic_on = 0;
    repeat (30) @(negedge clk);

    $display("reset-sim: %s, %0d words delivered, %0d items judged unknown", order, words_delivered,
             unknown_reports);
    if (failures == 0)
      $display("reset-sim: %s PASS", order);
    else
      $display("reset-sim: %s FAIL %0d failures", order, failures);
    $finish;
  end

  // Watchdog
  initial begin
    #20000;
    fail("watchdog");
    $finish;
  end

endmodule
