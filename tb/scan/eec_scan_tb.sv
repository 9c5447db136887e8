// Scan shift testbench of the netlists

`timescale 1ps / 100fs

module eec_scan_tb;

  localparam realtime PERIOD = 888.8;
  localparam realtime PCLK_PERIOD = 5000.0;
  localparam int CHAIN_LIMIT = 320;
  localparam int CAPTURE_PULSES = 2;
  localparam int ERRORS_SHOWN = 4;

  // Shift windows, each a load of 8 x LONGEST pulses
  localparam int MARKER = 0;
  localparam int RANDOM = 1;
  localparam int COMPLEMENT = 2;
  localparam int FILL = 3;
  localparam int CAPTURE_LOAD = 4;
  localparam int WINDOWS = 5;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  bit pclk_run = 1'b0;
  logic rst_n = 1'b0;
  logic eq_valid = 1'b0;
  logic [783:0] eq_data = '0;
  logic fec_valid;
  logic [223:0] fec_data;
  logic presetn = 1'b0;
  logic psel = 1'b0;
  logic penable = 1'b0;
  logic pwrite = 1'b0;
  logic [11:0] paddr = '0;
  logic [31:0] pwdata = '0;
  logic [31:0] prdata;
  logic pready;
  logic pslverr;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [140:0] scan_in = '0;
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

  `include "scan_chains.svh"

  int chain_phase [CHAINS];
  int chain_length [CHAINS];
  bit chain_invert [CHAINS];
  int measured_length [CHAINS];
  logic [WINDOWS*LONGEST-1:0] stream [CHAINS];
  logic [WINDOWS*LONGEST-1:0] observed [CHAINS];
  logic [LONGEST-1:0] unloaded [CHAINS];

  bit [PROBES-1:0] pulsed;
  bit [PROBES-1:0] phase_mask [8];
  bit [PROBES-1:0] capture_mask;
  int probe_pulses [PROBES];

  // Error counts by check
  localparam int LENGTHS = 0;
  localparam int FLUSH = 1;
  localparam int PULSES = 2;
  localparam int PHASE = 3;
  localparam int CAPTURE = 4;
  localparam int CONTROL = 5;
  localparam int CHECKS = 6;
  localparam string CHECK_NAME [CHECKS] = '{"lengths", "flush", "pulses", "phase", "capture", "control"};

  int errors = 0;
  int check_errors [CHECKS];
  int seed = 1;
  int shift_pulses = 0;
  bit [31:0] signature;

  // Shift one bit into a 32-bit signature register
  function automatic bit [31:0] fold(input bit [31:0] signature, input bit value);
    return {signature[30:0], signature[31] ^ signature[21] ^ signature[1] ^ signature[0] ^ value};
  endfunction

  task automatic error(input int check, input string text);
    errors++;
    check_errors[check]++;
    if (check_errors[check] <= ERRORS_SHOWN)
      $display("scan_sim: ERROR %s", text);
  endtask

  // Count clock pulses at every probe
  for (genvar index = 0; index < PROBES; index++) begin : g_probe
    always @(posedge probe_clock[index]) begin
      pulsed[index] = 1'b1;
      probe_pulses[index]++;
    end
  end

  always begin
    wait (pclk_run);
    #(PCLK_PERIOD / 2) pclk = 1'b1;
    #(PCLK_PERIOD / 2) pclk = 1'b0;
  end

  task automatic read_chain_table();
    int file;
    int index;
    int phase;
    int length;
    int invert;
    file = $fopen(CHAIN_TABLE, "r");
    if (file == 0)
      $fatal(1, "scan_sim: cannot open %s", CHAIN_TABLE);
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($fscanf(file, "%d %d %d %d\n", index, phase, length, invert) != 4 || index != chain)
        $fatal(1, "scan_sim: line %0d of %s does not parse", chain + 1, CHAIN_TABLE);
      chain_phase[chain] = phase;
      chain_length[chain] = length;
      chain_invert[chain] = invert[0];
    end
    $fclose(file);
  endtask

  // Give one clk pulse, checking which probes it reaches
  task automatic pulse(input bit [PROBES-1:0] expected, input bit [PROBES-1:0] care, input string where);
    pulsed = '0;
    #(PERIOD / 2) clk = 1'b1;
    #(PERIOD / 2) clk = 1'b0;
    if (((pulsed ^ expected) & care) != '0)
      for (int index = 0; index < PROBES; index++)
        if (care[index] && pulsed[index] !== expected[index])
          error(PULSES, $sformatf("%s: %s got %0d pulses, expected %0d", where, probe_name[index], pulsed[index],
                          expected[index]));
  endtask

  task automatic run_clocks(input int cycles);
    repeat (cycles) begin
      #(PERIOD / 2) clk = 1'b1;
      #(PERIOD / 2) clk = 1'b0;
    end
  endtask

  task automatic check_phase(input string where);
    if (scan_phase !== 1'b1)
      error(PHASE, $sformatf("scan_phase=%b %s, expected phase 0", scan_phase, where));
  endtask

  // Shift one load of 8 x LONGEST pulses, observing each chain before its own pulse
  task automatic shift_window(input int window, input bit unload_only);
    int shift;
    int phase;
    check_phase($sformatf("before load %0d", window + 1));
    for (int index = 0; index < PROBES; index++)
      probe_pulses[index] = 0;
    for (int count = 0; count < 8 * LONGEST; count++) begin
      phase = count % 8;
      shift = count / 8;
      for (int chain = 0; chain < CHAINS; chain++)
        if (chain_phase[chain] == phase) begin
          if (unload_only) begin
            unloaded[chain][shift] = scan_out[chain];
            scan_in[chain] = 1'b0;
          end else begin
            observed[chain][window * LONGEST + shift] = scan_out[chain];
            scan_in[chain] = stream[chain][window * LONGEST + shift];
          end
        end
      pulse(phase_mask[phase], '1, $sformatf("load %0d pulse %0d", window + 1, count + 1));
    end
    shift_pulses += 8 * LONGEST;
    check_phase($sformatf("after load %0d", window + 1));
    for (int index = 0; index < PROBES; index++)
      if (probe_pulses[index] != LONGEST)
        error(PULSES, $sformatf("load %0d: %s got %0d pulses, expected %0d", window + 1, probe_name[index],
                        probe_pulses[index], LONGEST));
  endtask

  // Find each chain's marker, then compare every later bit with the bit shifted in
  task automatic check_chains();
    int length;
    int mismatches;
    int worst = 0;
    bit invert;
    logic expected;
    for (int chain = 0; chain < CHAINS; chain++) begin
      invert = chain_invert[chain];
      length = 0;
      for (int shift = 0; shift < LONGEST && length == 0; shift++)
        if (observed[chain][RANDOM * LONGEST + shift] === !invert)
          length = shift + 1;
        else if (observed[chain][RANDOM * LONGEST + shift] !== invert)
          error(LENGTHS, $sformatf("chain %0d: gave %b ahead of its marker, shift %0d", chain,
                          observed[chain][RANDOM * LONGEST + shift], shift + 1));
      measured_length[chain] = length;
      if (length == 0) begin
        error(LENGTHS, $sformatf("chain %0d: its marker did not come out within %0d shifts", chain, LONGEST));
        continue;
      end
      if (length != chain_length[chain])
        error(LENGTHS, $sformatf("chain %0d: measured %0d flops, the netlist stitches %0d", chain, length,
                        chain_length[chain]));
      if (length > CHAIN_LIMIT)
        error(LENGTHS, $sformatf("chain %0d: %0d flops, over the limit of %0d", chain, length, CHAIN_LIMIT));
      worst = length > worst ? length : worst;

      mismatches = 0;
      for (int shift = RANDOM * LONGEST + length; shift < WINDOWS * LONGEST; shift++) begin
        expected = stream[chain][shift - length] ^ invert;
        if (observed[chain][shift] !== expected) begin
          mismatches++;
          if (mismatches <= 2)
            error(FLUSH, $sformatf("chain %0d: shift %0d gave %b, expected %b", chain, shift + 1, observed[chain][shift],
                            expected));
        end
      end
      if (mismatches > 2)
        error(FLUSH, $sformatf("chain %0d: %0d mismatches in the random and complement flush", chain, mismatches));
    end
    $display("scan_sim: lengths measured on %0d chains, longest %0d flops, against %0d stitched", CHAINS, worst,
             LONGEST);

    // Summarize the lengths by owner, the top's own chains last
    for (int owner = 0; owner <= 8; owner++) begin
      int shortest = CHAIN_LIMIT + 1;
      int longest = 0;
      for (int chain = 0; chain < CHAINS; chain++)
        if ((chain < 128 ? chain / 16 : 8) == owner) begin
          shortest = measured_length[chain] < shortest ? measured_length[chain] : shortest;
          longest = measured_length[chain] > longest ? measured_length[chain] : longest;
        end
      $display("scan_sim: %s chains measured at %0d to %0d flops", owner < 8 ? $sformatf("tile %0d", owner) :
               "top's own", shortest, longest);
    end
  endtask

  // Expect the reset values, since no word is sent and no APB access is made
  task automatic check_control_outputs(input string where);
    if (fec_valid !== 1'b0 || pready !== 1'b1 || pslverr !== 1'b0)
      error(CONTROL, $sformatf("%s: fec_valid=%b pready=%b pslverr=%b, expected 0 1 0", where, fec_valid, pready, pslverr));
  endtask

  initial begin
    realtime started;
    if ($value$plusargs("seed=%d", seed))
      $display("scan_sim: seed %0d", seed);
    for (int check = 0; check < CHECKS; check++)
      check_errors[check] = 0;
    read_chain_table();
    $display("scan_sim: %0d chains, longest %0d flops, %0d clock probes", CHAINS, LONGEST, PROBES);
    for (int phase = 0; phase < 8; phase++)
      for (int index = 0; index < PROBES; index++)
        phase_mask[phase][index] = probe_phase[index] == phase;
    for (int index = 0; index < PROBES; index++)
      capture_mask[index] = probe_every_capture[index];

    // Build each chain's stream: a marker, a random pattern, its complement, zeros, then the pattern to capture
    for (int chain = 0; chain < CHAINS; chain++) begin
      stream[chain] = '0;
      stream[chain][MARKER * LONGEST + LONGEST - 1] = 1'b1;
      for (int shift = 0; shift < LONGEST; shift++) begin
        stream[chain][RANDOM * LONGEST + shift] = $random(seed);
        stream[chain][COMPLEMENT * LONGEST + shift] = !stream[chain][RANDOM * LONGEST + shift];
        stream[chain][CAPTURE_LOAD * LONGEST + shift] = $random(seed);
      end
    end

    // Reset in functional mode, which sets the phase counter to phase 0
    $display("scan_sim: reset in functional mode");
    pclk_run = 1'b1;
    run_clocks(8);
    rst_n = 1'b1;
    presetn = 1'b1;
    run_clocks(4);

    // Stop both clocks and enter shift
    pclk_run = 1'b0;
    wait (pclk == 1'b0);
    #(PERIOD);
    test_mode = 1'b1;
    scan_en = 1'b1;
    #(PERIOD);
    check_phase("on entering shift");

    // Load the marker, then flush the random pattern, its complement and zeros
    started = $realtime;
    shift_window(MARKER, 1'b0);
    $display("scan_sim: load 1 with a marker in every chain, %0d pulses", 8 * LONGEST);
    shift_window(RANDOM, 1'b0);
    $display("scan_sim: load 2 with a random pattern, %0d pulses", 8 * LONGEST);
    shift_window(COMPLEMENT, 1'b0);
    $display("scan_sim: load 3 with its complement, %0d pulses", 8 * LONGEST);
    shift_window(FILL, 1'b0);
    $display("scan_sim: load 4 with zeros, %0d pulses", 8 * LONGEST);
    shift_window(CAPTURE_LOAD, 1'b0);
    $display("scan_sim: load 5 with a second random pattern to capture from, %0d pulses", 8 * LONGEST);
    check_chains();
    $display("scan_sim: random patterns and complement compared on every chain, errors so far %0d", errors);
    $display("scan_sim: pulses checked at %0d clock probes, tile k on 8i+k+1 and the top on phase 0, errors so far %0d",
             PROBES, errors);

    // Capture at speed with the counter held
    #(PERIOD);
    scan_en = 1'b0;
    #(PERIOD);
    for (int count = 0; count < CAPTURE_PULSES; count++) begin
      pulse(capture_mask, capture_mask, $sformatf("capture pulse %0d", count + 1));
      check_phase($sformatf("after capture pulse %0d", count + 1));
    end
    $display("scan_sim: %0d capture pulses, stagger gates and counter checked, errors so far %0d", CAPTURE_PULSES,
             errors);

    // Unload what was captured, loading zeros
    #(PERIOD);
    scan_en = 1'b1;
    #(PERIOD);
    shift_window(0, 1'b1);
    signature = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if ($isunknown(unloaded[chain]))
        error(CAPTURE, $sformatf("chain %0d: the captured data holds X (%b)", chain, unloaded[chain]));
      for (int shift = 0; shift < LONGEST; shift++)
        signature = fold(signature, unloaded[chain][shift]);
    end
    $display("scan_sim: capture signature %h", signature);
    $display("scan_sim: unload of the captured data, %0d pulses, %0d shift pulses in all, %0.1f us of shift",
             8 * LONGEST, shift_pulses, ($realtime - started) / 1.0e6);

    // Return to functional mode and reset both domains
    #(PERIOD);
    scan_en = 1'b0;
    #(PERIOD);
    test_mode = 1'b0;
    #(PERIOD);
    rst_n = 1'b0;
    presetn = 1'b0;
    pclk_run = 1'b1;
    run_clocks(24);
    rst_n = 1'b1;
    presetn = 1'b1;
    for (int cycle = 0; cycle < 64; cycle++) begin
      run_clocks(1);
      check_control_outputs($sformatf("cycle %0d after the functional reset", cycle + 1));
    end
    $display("scan_sim: control outputs checked for 64 cycles after the functional reset, errors so far %0d", errors);

    if (errors == 0) begin
      $display("scan_sim: PASS");
      $finish;
    end else begin
      for (int check = 0; check < CHECKS; check++)
        $display("scan_sim: %0d errors in the %s check", check_errors[check], CHECK_NAME[check]);
      $display("scan_sim: FAIL with %0d errors", errors);
      $fatal(1);
    end
  end

endmodule
