// INLAY-EEC top

module eec_top #(
  localparam int TILE_CHAINS = 16,
  localparam int TOP_CHAINS = 13,
  localparam int NUM_PATTERNS = 4
) (
  input  logic                                clk,
  input  logic                                rst_n,

  input  logic                                eq_valid,
  input  logic [783:0]                        eq_data,
  output logic                                fec_valid,
  output logic [223:0]                        fec_data,

  input  logic                                pclk,
  input  logic                                presetn,
  input  logic                                psel,
  input  logic                                penable,
  input  logic                                pwrite,
  input  logic [11:0]                         paddr,
  input  logic [31:0]                         pwdata,
  output logic [31:0]                         prdata,
  output logic                                pready,
  output logic                                pslverr,

  input  logic                                test_mode,
  input  logic                                scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8*TILE_CHAINS+TOP_CHAINS-1:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8*TILE_CHAINS+TOP_CHAINS-1:0] scan_out,
  output logic                                scan_phase
);

  logic                                 reset_first_n;
  logic                                 reset_first_noscan_n;
  logic                                 scan_en_int;
  logic [7:0]                           stagger_enable;
  logic                                 top_enable;
  logic                                 clk_top;
  logic                                 apb_clk;

  logic [7:0]                           tile_clk;
  logic [3:0]                           pair_reset_n;
  logic [3:0]                           pair_blk_valid;
  logic [7:0][153:0]                    blk_data;
  logic [3:0]                           pair_coef_load;
  logic [3:0][7:0]                      pair_coef_c;
  logic [3:0][23:0]                     pair_coef_slice;
  logic [3:0][107:0]                    pair_coef_thresh;
  logic [3:0][31:0]                     pair_coef_level;
  logic [3:0][20*NUM_PATTERNS-1:0]      pair_coef_energy;
  logic [7:0]                           dec_valid;
  logic [7:0][27:0]                     dec_data;
  logic [7:0][1:0]                      stat_flags;
  logic [7:0]                           stat_vote_valid;
  logic [7:0][19:0]                     stat_vote;

  logic                                 epoch_start;
  logic [7:0]                           set_c;
  logic [23:0]                          set_slice;
  logic [14:0]                          set_square;
  logic [3:0]                           vote_valid;
  logic [3:0][3:0][5:0]                 vote_sum;
  logic [3:0][1:0]                      pair_blocks;
  logic [3:0][1:0]                      pair_flipped;
  logic [3:0][1:0]                      pair_parity_fail;
  logic [3:0][1:0]                      pair_even_flip;

  logic                                 freeze_c;
  logic                                 freeze_t;
  logic [7:0]                           step_c;
  logic [7:0]                           step_t;
  logic                                 coef_c_write;
  logic [7:0]                           coef_c_value;
  logic                                 coef_t_write;
  logic [23:0]                          coef_t_value;
  logic [7:0]                           live_c;
  logic [23:0]                          live_t;
  logic                                 snapshot_request;
  logic                                 clear_request;
  logic [31:0]                          count_blocks;
  logic [3:1][31:0]                     snapshot;

  // First reset register, on the free-running clock
  // It stays off the scan chains, because the chains run on gated clocks.
  always_ff @(posedge clk) begin
    reset_first_noscan_n <= rst_n;
  end

  assign reset_first_n = reset_first_noscan_n;

  // Shift phases and the top's own gate
  eec_stagger u_stagger (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_en_int (scan_en_int),
    .tile_enable (stagger_enable),
    .top_enable  (top_enable),
    .scan_phase  (scan_phase)
  );

  eec_clock_gate u_top_clock_gate (
    .clk         (clk),
    .enable      (top_enable),
    .test_enable (1'b0),
    .gated_clk   (clk_top)
  );

  // APB clock, replaced by the top's clock in the test modes
  eec_clock_mux u_apb_clock_mux (
    .clk_func    (pclk),
    .clk_test    (clk_top),
    .select_test (test_mode),
    .clk_out     (apb_clk)
  );

  // Pocket of tiles 0 and 1, whose context is the previous word's samples 104 to 111
  eec_distribute #(
    .HELD_CONTEXT (1'b1),
    .NUM_PATTERNS (NUM_PATTERNS)
  ) u_dist01 (
    .clk               (clk),
    .clk_top           (clk_top),
    .reset_first_n     (reset_first_n),
    .scan_en_int       (scan_en_int),
    .stagger_enable    (stagger_enable[1:0]),
    .tile_clk          (tile_clk[1:0]),
    .reset_second_n    (pair_reset_n[0]),
    .eq_valid          (eq_valid),
    .eq_context        (eq_data[7*104 +: 56]),
    .eq_samples        (eq_data[0 +: 196]),
    .blk_valid         (pair_blk_valid[0]),
    .blk_data          (blk_data[1:0]),
    .epoch_start       (epoch_start),
    .set_c             (set_c),
    .set_slice         (set_slice),
    .set_square        (set_square),
    .coef_load         (pair_coef_load[0]),
    .coef_c            (pair_coef_c[0]),
    .coef_slice        (pair_coef_slice[0]),
    .coef_thresh       (pair_coef_thresh[0]),
    .coef_level        (pair_coef_level[0]),
    .coef_energy       (pair_coef_energy[0]),
    .dec_valid         (dec_valid[1:0]),
    .stat_flags        (stat_flags[1:0]),
    .stat_vote_valid   (stat_vote_valid[1:0]),
    .stat_vote         (stat_vote[1:0]),
    .vote_valid        (vote_valid[0]),
    .vote_sum          (vote_sum[0]),
    .count_blocks      (pair_blocks[0]),
    .count_flipped     (pair_flipped[0]),
    .count_parity_fail (pair_parity_fail[0]),
    .count_even_flip (pair_even_flip[0])
  );

  eec_distribute #(
    .NUM_PATTERNS (NUM_PATTERNS)
  ) u_dist23 (
    .clk               (clk),
    .clk_top           (clk_top),
    .reset_first_n     (reset_first_n),
    .scan_en_int       (scan_en_int),
    .stagger_enable    (stagger_enable[3:2]),
    .tile_clk          (tile_clk[3:2]),
    .reset_second_n    (pair_reset_n[1]),
    .eq_valid          (eq_valid),
    .eq_context        (eq_data[7*20 +: 56]),
    .eq_samples        (eq_data[7*28 +: 196]),
    .blk_valid         (pair_blk_valid[1]),
    .blk_data          (blk_data[3:2]),
    .epoch_start       (epoch_start),
    .set_c             (set_c),
    .set_slice         (set_slice),
    .set_square        (set_square),
    .coef_load         (pair_coef_load[1]),
    .coef_c            (pair_coef_c[1]),
    .coef_slice        (pair_coef_slice[1]),
    .coef_thresh       (pair_coef_thresh[1]),
    .coef_level        (pair_coef_level[1]),
    .coef_energy       (pair_coef_energy[1]),
    .dec_valid         (dec_valid[3:2]),
    .stat_flags        (stat_flags[3:2]),
    .stat_vote_valid   (stat_vote_valid[3:2]),
    .stat_vote         (stat_vote[3:2]),
    .vote_valid        (vote_valid[1]),
    .vote_sum          (vote_sum[1]),
    .count_blocks      (pair_blocks[1]),
    .count_flipped     (pair_flipped[1]),
    .count_parity_fail (pair_parity_fail[1]),
    .count_even_flip (pair_even_flip[1])
  );

  eec_distribute #(
    .NUM_PATTERNS (NUM_PATTERNS)
  ) u_dist45 (
    .clk               (clk),
    .clk_top           (clk_top),
    .reset_first_n     (reset_first_n),
    .scan_en_int       (scan_en_int),
    .stagger_enable    (stagger_enable[5:4]),
    .tile_clk          (tile_clk[5:4]),
    .reset_second_n    (pair_reset_n[2]),
    .eq_valid          (eq_valid),
    .eq_context        (eq_data[7*48 +: 56]),
    .eq_samples        (eq_data[7*56 +: 196]),
    .blk_valid         (pair_blk_valid[2]),
    .blk_data          (blk_data[5:4]),
    .epoch_start       (epoch_start),
    .set_c             (set_c),
    .set_slice         (set_slice),
    .set_square        (set_square),
    .coef_load         (pair_coef_load[2]),
    .coef_c            (pair_coef_c[2]),
    .coef_slice        (pair_coef_slice[2]),
    .coef_thresh       (pair_coef_thresh[2]),
    .coef_level        (pair_coef_level[2]),
    .coef_energy       (pair_coef_energy[2]),
    .dec_valid         (dec_valid[5:4]),
    .stat_flags        (stat_flags[5:4]),
    .stat_vote_valid   (stat_vote_valid[5:4]),
    .stat_vote         (stat_vote[5:4]),
    .vote_valid        (vote_valid[2]),
    .vote_sum          (vote_sum[2]),
    .count_blocks      (pair_blocks[2]),
    .count_flipped     (pair_flipped[2]),
    .count_parity_fail (pair_parity_fail[2]),
    .count_even_flip (pair_even_flip[2])
  );

  eec_distribute #(
    .NUM_PATTERNS (NUM_PATTERNS)
  ) u_dist67 (
    .clk               (clk),
    .clk_top           (clk_top),
    .reset_first_n     (reset_first_n),
    .scan_en_int       (scan_en_int),
    .stagger_enable    (stagger_enable[7:6]),
    .tile_clk          (tile_clk[7:6]),
    .reset_second_n    (pair_reset_n[3]),
    .eq_valid          (eq_valid),
    .eq_context        (eq_data[7*76 +: 56]),
    .eq_samples        (eq_data[7*84 +: 196]),
    .blk_valid         (pair_blk_valid[3]),
    .blk_data          (blk_data[7:6]),
    .epoch_start       (epoch_start),
    .set_c             (set_c),
    .set_slice         (set_slice),
    .set_square        (set_square),
    .coef_load         (pair_coef_load[3]),
    .coef_c            (pair_coef_c[3]),
    .coef_slice        (pair_coef_slice[3]),
    .coef_thresh       (pair_coef_thresh[3]),
    .coef_level        (pair_coef_level[3]),
    .coef_energy       (pair_coef_energy[3]),
    .dec_valid         (dec_valid[7:6]),
    .stat_flags        (stat_flags[7:6]),
    .stat_vote_valid   (stat_vote_valid[7:6]),
    .stat_vote         (stat_vote[7:6]),
    .vote_valid        (vote_valid[3]),
    .vote_sum          (vote_sum[3]),
    .count_blocks      (pair_blocks[3]),
    .count_flipped     (pair_flipped[3]),
    .count_parity_fail (pair_parity_fail[3]),
    .count_even_flip (pair_even_flip[3])
  );

  // Tiles, south row west to east, then north row east to west
  eec_tile u_tile0 (
    .clk             (tile_clk[0]),
    .rst_n           (pair_reset_n[0]),
    .blk_valid       (pair_blk_valid[0]),
    .blk_data        (blk_data[0]),
    .coef_load       (pair_coef_load[0]),
    .coef_c          (pair_coef_c[0]),
    .coef_slice      (pair_coef_slice[0]),
    .coef_thresh     (pair_coef_thresh[0]),
    .coef_level      (pair_coef_level[0]),
    .coef_energy     (pair_coef_energy[0]),
    .dec_valid       (dec_valid[0]),
    .dec_data        (dec_data[0]),
    .stat_flags      (stat_flags[0]),
    .stat_vote_valid (stat_vote_valid[0]),
    .stat_vote       (stat_vote[0]),
    .scan_en         (scan_en_int),
    .scan_in         (scan_in[0*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out        (scan_out[0*TILE_CHAINS +: TILE_CHAINS])
  );
  eec_tile u_tile1 (
    .clk             (tile_clk[1]),
    .rst_n           (pair_reset_n[0]),
    .blk_valid       (pair_blk_valid[0]),
    .blk_data        (blk_data[1]),
    .coef_load       (pair_coef_load[0]),
    .coef_c          (pair_coef_c[0]),
    .coef_slice      (pair_coef_slice[0]),
    .coef_thresh     (pair_coef_thresh[0]),
    .coef_level      (pair_coef_level[0]),
    .coef_energy     (pair_coef_energy[0]),
    .dec_valid       (dec_valid[1]),
    .dec_data        (dec_data[1]),
    .stat_flags      (stat_flags[1]),
    .stat_vote_valid (stat_vote_valid[1]),
    .stat_vote       (stat_vote[1]),
    .scan_en         (scan_en_int),
    .scan_in         (scan_in[1*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out        (scan_out[1*TILE_CHAINS +: TILE_CHAINS])
  );
  eec_tile u_tile2 (
    .clk             (tile_clk[2]),
    .rst_n           (pair_reset_n[1]),
    .blk_valid       (pair_blk_valid[1]),
    .blk_data        (blk_data[2]),
    .coef_load       (pair_coef_load[1]),
    .coef_c          (pair_coef_c[1]),
    .coef_slice      (pair_coef_slice[1]),
    .coef_thresh     (pair_coef_thresh[1]),
    .coef_level      (pair_coef_level[1]),
    .coef_energy     (pair_coef_energy[1]),
    .dec_valid       (dec_valid[2]),
    .dec_data        (dec_data[2]),
    .stat_flags      (stat_flags[2]),
    .stat_vote_valid (stat_vote_valid[2]),
    .stat_vote       (stat_vote[2]),
    .scan_en         (scan_en_int),
    .scan_in         (scan_in[2*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out        (scan_out[2*TILE_CHAINS +: TILE_CHAINS])
  );
  eec_tile u_tile3 (
    .clk             (tile_clk[3]),
    .rst_n           (pair_reset_n[1]),
    .blk_valid       (pair_blk_valid[1]),
    .blk_data        (blk_data[3]),
    .coef_load       (pair_coef_load[1]),
    .coef_c          (pair_coef_c[1]),
    .coef_slice      (pair_coef_slice[1]),
    .coef_thresh     (pair_coef_thresh[1]),
    .coef_level      (pair_coef_level[1]),
    .coef_energy     (pair_coef_energy[1]),
    .dec_valid       (dec_valid[3]),
    .dec_data        (dec_data[3]),
    .stat_flags      (stat_flags[3]),
    .stat_vote_valid (stat_vote_valid[3]),
    .stat_vote       (stat_vote[3]),
    .scan_en         (scan_en_int),
    .scan_in         (scan_in[3*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out        (scan_out[3*TILE_CHAINS +: TILE_CHAINS])
  );
  eec_tile u_tile4 (
    .clk             (tile_clk[4]),
    .rst_n           (pair_reset_n[2]),
    .blk_valid       (pair_blk_valid[2]),
    .blk_data        (blk_data[4]),
    .coef_load       (pair_coef_load[2]),
    .coef_c          (pair_coef_c[2]),
    .coef_slice      (pair_coef_slice[2]),
    .coef_thresh     (pair_coef_thresh[2]),
    .coef_level      (pair_coef_level[2]),
    .coef_energy     (pair_coef_energy[2]),
    .dec_valid       (dec_valid[4]),
    .dec_data        (dec_data[4]),
    .stat_flags      (stat_flags[4]),
    .stat_vote_valid (stat_vote_valid[4]),
    .stat_vote       (stat_vote[4]),
    .scan_en         (scan_en_int),
    .scan_in         (scan_in[4*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out        (scan_out[4*TILE_CHAINS +: TILE_CHAINS])
  );
  eec_tile u_tile5 (
    .clk             (tile_clk[5]),
    .rst_n           (pair_reset_n[2]),
    .blk_valid       (pair_blk_valid[2]),
    .blk_data        (blk_data[5]),
    .coef_load       (pair_coef_load[2]),
    .coef_c          (pair_coef_c[2]),
    .coef_slice      (pair_coef_slice[2]),
    .coef_thresh     (pair_coef_thresh[2]),
    .coef_level      (pair_coef_level[2]),
    .coef_energy     (pair_coef_energy[2]),
    .dec_valid       (dec_valid[5]),
    .dec_data        (dec_data[5]),
    .stat_flags      (stat_flags[5]),
    .stat_vote_valid (stat_vote_valid[5]),
    .stat_vote       (stat_vote[5]),
    .scan_en         (scan_en_int),
    .scan_in         (scan_in[5*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out        (scan_out[5*TILE_CHAINS +: TILE_CHAINS])
  );
  eec_tile u_tile6 (
    .clk             (tile_clk[6]),
    .rst_n           (pair_reset_n[3]),
    .blk_valid       (pair_blk_valid[3]),
    .blk_data        (blk_data[6]),
    .coef_load       (pair_coef_load[3]),
    .coef_c          (pair_coef_c[3]),
    .coef_slice      (pair_coef_slice[3]),
    .coef_thresh     (pair_coef_thresh[3]),
    .coef_level      (pair_coef_level[3]),
    .coef_energy     (pair_coef_energy[3]),
    .dec_valid       (dec_valid[6]),
    .dec_data        (dec_data[6]),
    .stat_flags      (stat_flags[6]),
    .stat_vote_valid (stat_vote_valid[6]),
    .stat_vote       (stat_vote[6]),
    .scan_en         (scan_en_int),
    .scan_in         (scan_in[6*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out        (scan_out[6*TILE_CHAINS +: TILE_CHAINS])
  );
  eec_tile u_tile7 (
    .clk             (tile_clk[7]),
    .rst_n           (pair_reset_n[3]),
    .blk_valid       (pair_blk_valid[3]),
    .blk_data        (blk_data[7]),
    .coef_load       (pair_coef_load[3]),
    .coef_c          (pair_coef_c[3]),
    .coef_slice      (pair_coef_slice[3]),
    .coef_thresh     (pair_coef_thresh[3]),
    .coef_level      (pair_coef_level[3]),
    .coef_energy     (pair_coef_energy[3]),
    .dec_valid       (dec_valid[7]),
    .dec_data        (dec_data[7]),
    .stat_flags      (stat_flags[7]),
    .stat_vote_valid (stat_vote_valid[7]),
    .stat_vote       (stat_vote[7]),
    .scan_en         (scan_en_int),
    .scan_in         (scan_in[7*TILE_CHAINS +: TILE_CHAINS]),
    .scan_out        (scan_out[7*TILE_CHAINS +: TILE_CHAINS])
  );

  // Output registers in the north strip
  eec_collect u_collect (
    .clk_top       (clk_top),
    .reset_first_n (reset_first_n),
    .scan_en_int   (scan_en_int),
    .dec_valid     (dec_valid),
    .dec_data      (dec_data),
    .fec_valid     (fec_valid),
    .fec_data      (fec_data)
  );

  // Control units in the west pockets
  eec_adapt u_adapt (
    .clk_top        (clk_top),
    .reset_first_n  (reset_first_n),
    .reset_second_n (pair_reset_n[0]),
    .scan_en_int    (scan_en_int),
    .test_mode      (test_mode),
    .eq_valid       (eq_valid),
    .vote_valid     (vote_valid),
    .vote_sum       (vote_sum),
    .freeze_c       (freeze_c),
    .freeze_t       (freeze_t),
    .step_c         (step_c),
    .step_t         (step_t),
    .coef_c_write   (coef_c_write),
    .coef_c_value   (coef_c_value),
    .coef_t_write   (coef_t_write),
    .coef_t_value   (coef_t_value),
    .live_c         (live_c),
    .live_t         (live_t),
    .epoch_start    (epoch_start),
    .set_c          (set_c),
    .set_slice      (set_slice),
    .set_square     (set_square)
  );

  eec_perf u_perf (
    .clk_top          (clk_top),
    .reset_first_n    (reset_first_n),
    .scan_en_int      (scan_en_int),
    .pair_blocks      (pair_blocks),
    .pair_flipped     (pair_flipped),
    .pair_parity_fail (pair_parity_fail),
    .pair_even_flip (pair_even_flip),
    .snapshot_request (snapshot_request),
    .clear_request    (clear_request),
    .count_blocks     (count_blocks),
    .snapshot         (snapshot)
  );

  eec_regs u_regs (
    .apb_clk          (apb_clk),
    .presetn          (presetn),
    .psel             (psel),
    .penable          (penable),
    .pwrite           (pwrite),
    .paddr            (paddr),
    .pwdata           (pwdata),
    .prdata           (prdata),
    .pready           (pready),
    .pslverr          (pslverr),
    .clk_top          (clk_top),
    .reset_first_n    (reset_first_n),
    .freeze_c         (freeze_c),
    .freeze_t         (freeze_t),
    .step_c           (step_c),
    .step_t           (step_t),
    .coef_c_write     (coef_c_write),
    .coef_c_value     (coef_c_value),
    .coef_t_write     (coef_t_write),
    .coef_t_value     (coef_t_value),
    .live_c           (live_c),
    .live_t           (live_t),
    .snapshot_request (snapshot_request),
    .clear_request    (clear_request),
    .count_blocks     (count_blocks),
    .snapshot         (snapshot)
  );

  // The top's own chains are stitched by the flow
  assign scan_out[8*TILE_CHAINS +: TOP_CHAINS] = '0;

endmodule
