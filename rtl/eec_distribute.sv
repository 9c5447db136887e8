// Tile pair distribution

module eec_distribute #(
  parameter bit HELD_CONTEXT = 1'b0,
  parameter int NUM_PATTERNS = 4
) (
  input  logic                       clk,
  input  logic                       clk_top,
  input  logic                       reset_first_n,
  input  logic                       scan_en_int,
  input  logic [1:0]                 stagger_enable,
  output logic [1:0]                 tile_clk,
  output logic                       reset_second_n,

  input  logic                       eq_valid,
  input  logic [55:0]                eq_context,
  input  logic [195:0]               eq_samples,
  output logic                       blk_valid,
  output logic [1:0][153:0]          blk_data,

  input  logic                       epoch_start,
  input  logic [7:0]                 set_c,
  input  logic [23:0]                set_slice,
  input  logic [107:0]               set_thresh,
  input  logic [31:0]                set_level,
  input  logic [20*NUM_PATTERNS-1:0] set_energy,
  output logic                       coef_load,
  output logic [7:0]                 coef_c,
  output logic [23:0]                coef_slice,
  output logic [107:0]               coef_thresh,
  output logic [31:0]                coef_level,
  output logic [20*NUM_PATTERNS-1:0] coef_energy,

  input  logic [1:0]                 dec_valid,
  input  logic [1:0][1:0]            stat_flags,
  input  logic [1:0]                 stat_vote_valid,
  input  logic [1:0][19:0]           stat_vote,
  output logic                       vote_valid,
  output logic [3:0][5:0]            vote_sum,
  output logic [1:0]                 count_blocks,
  output logic [1:0]                 count_flipped,
  output logic [1:0]                 count_parity_fail,
  output logic [1:0]                 count_even_flip
);

  logic         accept;
  logic         load_set;
  logic         coef_enable;
  logic         clk_coef;
  logic [55:0]  lane_context;
  logic [195:0] lane_samples;
  logic [55:0]  block_context;
  logic [1:0]   delivered;
  logic [1:0]   flipped;
  logic [1:0]   parity_fail;
  logic [1:0]   even_flip;
  logic         status_reset_n;

  // Register the reset again in the pocket
  always_ff @(posedge clk_top) begin
    reset_second_n <= reset_first_n;
  end

  // Stagger gates of the two tiles
  eec_clock_gate u_stagger_gate_even (
    .clk         (clk),
    .enable      (stagger_enable[0]),
    .test_enable (1'b0),
    .gated_clk   (tile_clk[0])
  );

  eec_clock_gate u_stagger_gate_odd (
    .clk         (clk),
    .enable      (stagger_enable[1]),
    .test_enable (1'b0),
    .gated_clk   (tile_clk[1])
  );

  // Input stage
  assign accept = eq_valid & reset_second_n;

  always_ff @(posedge clk_top) begin
    if (!reset_second_n) begin
      blk_valid <= 1'b0;
    end else begin
      blk_valid <= eq_valid;
    end
  end

  // The lane registers take every word, valid or not, and the tiles read them only with blk_valid.
  // A clock gate on eq_valid would need the port's valid ahead of the gate's early clock in every pocket,
  // and run top-route-3 missed that by 119.1 ps at SS.
  always_ff @(posedge clk_top) begin
    lane_context <= eq_context;
    lane_samples <= eq_samples;
  end

  // Hold the previous word's last samples for tile 0
  if (HELD_CONTEXT) begin : g_held_context
    logic        clk_context;
    logic [55:0] held_context;

    eec_clock_gate u_context_gate (
      .clk         (clk_top),
      .enable      (blk_valid | !reset_second_n),
      .test_enable (scan_en_int),
      .gated_clk   (clk_context)
    );

    always_ff @(posedge clk_context) begin
      if (!reset_second_n) begin
        held_context <= '0;
      end else begin
        held_context <= lane_context;
      end
    end

    assign block_context = held_context;
  end else begin : g_lane_context
    assign block_context = lane_context;
  end

  // Form the two blocks
  assign blk_data[0] = {lane_samples[97:0], block_context};
  assign blk_data[1] = lane_samples[195:42];

  // Load the coefficient set with the first word of an epoch
  assign load_set = accept & epoch_start;

  always_ff @(posedge clk_top) begin
    coef_load <= load_set;
  end

  // The registers load while the epoch's first word is awaited, so the set that they hold after the accepting
  // edge is the one offered at that edge, as with a load at that edge alone. The tiles take it only with
  // coef_load, which still marks that word, and epoch_start stays low from then until the epoch's sixteenth
  // word, after the tiles' last copy has loaded. The gate's enable thus comes from registers alone: with
  // eq_valid in it, run top-route-3 missed setup at this gate by 113.8 ps at SS.
  assign coef_enable = epoch_start & reset_second_n;

  eec_clock_gate u_coef_gate (
    .clk         (clk_top),
    .enable      (coef_enable),
    .test_enable (scan_en_int),
    .gated_clk   (clk_coef)
  );

  always_ff @(posedge clk_coef) begin
    coef_c <= set_c;
    coef_slice <= set_slice;
    coef_thresh <= set_thresh;
    coef_level <= set_level;
    coef_energy <= set_energy;
  end

  // Count delivered blocks
  assign delivered = dec_valid & {2{reset_second_n}};
  assign flipped = delivered & {stat_flags[1][1], stat_flags[0][1]};
  assign parity_fail = delivered & {stat_flags[1][0], stat_flags[0][0]};
  assign even_flip = flipped & ~parity_fail;

  // Clear on either reset register, because the tiles keep showing valids from before
  // the reset until the second register reaches them.
  assign status_reset_n = reset_first_n & reset_second_n;

  always_ff @(posedge clk_top) begin
    if (!status_reset_n) begin
      count_blocks <= '0;
      count_flipped <= '0;
      count_parity_fail <= '0;
      count_even_flip <= '0;
      vote_valid <= 1'b0;
    end else begin
      count_blocks <= {1'b0, delivered[0]} + {1'b0, delivered[1]};
      count_flipped <= {1'b0, flipped[0]} + {1'b0, flipped[1]};
      count_parity_fail <= {1'b0, parity_fail[0]} + {1'b0, parity_fail[1]};
      count_even_flip <= {1'b0, even_flip[0]} + {1'b0, even_flip[1]};
      vote_valid <= |stat_vote_valid;
    end
  end

  // Add the pair's votes
  always_ff @(posedge clk_top) begin
    for (int vote = 0; vote < 4; vote++) begin
      vote_sum[vote] <= (stat_vote_valid[0] ? {stat_vote[0][5*vote+4], stat_vote[0][5*vote +: 5]} : 6'd0)
                      + (stat_vote_valid[1] ? {stat_vote[1][5*vote+4], stat_vote[1][5*vote +: 5]} : 6'd0);
    end
  end

endmodule
