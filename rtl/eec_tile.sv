// Error-event filter tile

module eec_tile #(
  parameter int NUM_PATTERNS = 4,
  parameter int TILE_CHAINS = 16
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        blk_valid,
  input  logic [153:0]                blk_data,
  input  logic                        coef_load,
  input  logic [7:0]                  coef_c,
  input  logic [23:0]                 coef_slice,
  input  logic [107:0]                coef_thresh,
  input  logic [31:0]                 coef_level,
  input  logic [20*NUM_PATTERNS-1:0]  coef_energy,
  output logic                        dec_valid,
  output logic [27:0]                 dec_data,
  output logic [1:0]                  stat_flags,
  output logic                        stat_vote_valid,
  output logic [19:0]                 stat_vote,
  input  logic                        scan_en,
  input  logic [TILE_CHAINS-1:0]      scan_in,
  output logic [TILE_CHAINS-1:0]      scan_out
);

  // Pattern table, pattern 0 in the low bits
  localparam logic [23:0] PATTERN_LENGTH = {3'd4, 3'd3, 3'd4, 3'd3, 3'd3, 3'd2, 3'd2, 3'd1};
  localparam logic [31:0] PATTERN_NEGATIVE = {4'b1010, 4'b0100, 4'b0000, 4'b0010, 4'b0000, 4'b0010, 4'b0000, 4'b0000};
  localparam logic [7:0] PATTERN_ODD = 8'b0101_1001;

  logic [14:0] stage_valid;
  logic [8:0]  stage_load;
  logic [14:0] stage_enable;
  logic [14:0] stage_clk;

  logic load_whiten;
  logic load_dfe;
  logic load_error;
  logic load_match;
  logic load_select;
  logic clk_whiten;
  logic clk_dfe;
  logic clk_error;
  logic clk_match;
  logic clk_select;

  logic [21:0][6:0] block_sample;
  logic [21:1][7:0] white;
  logic [6:0]       first_sample;
  logic [21:6][1:0] tentative;
  logic [21:7][7:0] late_white;
  logic [21:8][8:0] error;
  logic [21:8][1:0] error_decision;
  logic             error_parity;
  logic [13:0][1:0] match_decision;
  logic             match_parity;
  logic [NUM_PATTERNS-1:0][13:0][11:0] correlation;

  // Track valids and coefficient markers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_load <= '0;
    end else begin
      stage_valid <= {stage_valid[13:0], blk_valid};
      stage_load <= {stage_load[7:0], blk_valid & coef_load};
    end
  end

  assign dec_valid = stage_valid[14];
  assign stat_vote_valid = stage_valid[7];

  // Gate each stage on its incoming valid
  assign stage_enable = {stage_valid[13:0], blk_valid};

  for (genvar stage = 0; stage < 15; stage++) begin : g_stage_gate
    eec_clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_enable[stage]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[stage])
    );
  end

  // Load each copy one stage ahead of the stage that uses it
  assign load_whiten = blk_valid & coef_load;
  assign load_dfe = stage_load[1];
  assign load_error = stage_load[4];
  assign load_match = stage_load[5];
  assign load_select = stage_load[8];

  eec_clock_gate u_gate_whiten (
    .clk         (clk),
    .enable      (load_whiten),
    .test_enable (scan_en),
    .gated_clk   (clk_whiten)
  );

  eec_clock_gate u_gate_dfe (
    .clk         (clk),
    .enable      (load_dfe),
    .test_enable (scan_en),
    .gated_clk   (clk_dfe)
  );

  eec_clock_gate u_gate_error (
    .clk         (clk),
    .enable      (load_error),
    .test_enable (scan_en),
    .gated_clk   (clk_error)
  );

  eec_clock_gate u_gate_match (
    .clk         (clk),
    .enable      (load_match),
    .test_enable (scan_en),
    .gated_clk   (clk_match)
  );

  eec_clock_gate u_gate_select (
    .clk         (clk),
    .enable      (load_select),
    .test_enable (scan_en),
    .gated_clk   (clk_select)
  );

  // Register the block
  always_ff @(posedge stage_clk[0]) begin
    block_sample <= blk_data;
  end

  eec_whiten u_whiten (
    .coef_clk   (clk_whiten),
    .stage1_clk (stage_clk[1]),
    .stage2_clk (stage_clk[2]),
    .coef_c     (coef_c),
    .sample       (block_sample),
    .white      (white),
    .first_sample (first_sample)
  );

  eec_dfe u_dfe (
    .coef_clk    (clk_dfe),
    .stage3_clk  (stage_clk[3]),
    .stage4_clk  (stage_clk[4]),
    .stage5_clk  (stage_clk[5]),
    .coef_slice  (coef_slice),
    .coef_thresh (coef_thresh),
    .white       (white),
    .first_sample  (first_sample),
    .decision    (tentative),
    .late_white  (late_white)
  );

  eec_error u_error (
    .coef_clk        (clk_error),
    .vote_coef_clk   (clk_match),
    .stage6_clk      (stage_clk[6]),
    .stage7_clk      (stage_clk[7]),
    .coef_level      (coef_level),
    .coef_slice      (coef_slice),
    .decision        (tentative),
    .white           (late_white),
    .error           (error),
    .decision_out    (error_decision),
    .parity_fail     (error_parity),
    .vote            (stat_vote)
  );

  eec_match #(
    .NUM_PATTERNS     (NUM_PATTERNS),
    .PATTERN_LENGTH   (PATTERN_LENGTH),
    .PATTERN_NEGATIVE (PATTERN_NEGATIVE)
  ) u_match (
    .coef_clk        (clk_match),
    .stage7_clk      (stage_clk[7]),
    .stage8_clk      (stage_clk[8]),
    .stage9_clk      (stage_clk[9]),
    .coef_c          (coef_c),
    .error           (error),
    .decision        (error_decision),
    .parity_fail     (error_parity),
    .correlation     (correlation),
    .decision_out    (match_decision),
    .parity_out      (match_parity)
  );

  eec_select #(
    .NUM_PATTERNS     (NUM_PATTERNS),
    .PATTERN_LENGTH   (PATTERN_LENGTH),
    .PATTERN_NEGATIVE (PATTERN_NEGATIVE),
    .PATTERN_ODD      (PATTERN_ODD)
  ) u_select (
    .coef_clk        (clk_select),
    .stage10_clk     (stage_clk[10]),
    .stage11_clk     (stage_clk[11]),
    .stage12_clk     (stage_clk[12]),
    .stage13_clk     (stage_clk[13]),
    .stage14_clk     (stage_clk[14]),
    .coef_energy     (coef_energy),
    .correlation     (correlation),
    .decision        (match_decision),
    .parity_fail     (match_parity),
    .dec_data        (dec_data),
    .stat_flags      (stat_flags)
  );

  // Chains are stitched after synthesis
  assign scan_out = '0;

endmodule
