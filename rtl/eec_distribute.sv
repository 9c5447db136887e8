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
  input  logic [14:0]                set_square,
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

  // Event length of a pattern
  function automatic int pattern_length(input logic [2:0] pattern);
    case (pattern)
      3'd0: return 1;
      3'd1: return 2;
      3'd2: return 2;
      3'd5: return 4;
      3'd7: return 4;
      default: return 3;
    endcase
  endfunction

  // Sum of products of neighbouring taps
  function automatic int pattern_r1(input logic [2:0] pattern);
    case (pattern)
      3'd1: return 1;
      3'd2: return -1;
      3'd3: return 2;
      3'd4: return -2;
      3'd5: return 3;
      3'd7: return -3;
      default: return 0;
    endcase
  endfunction

  // rnd7(C * L(k))
  function automatic logic signed [7:0] scaled_level(input logic signed [7:0] c, input logic [1:0] k);
    logic signed [13:0] product;
    product = 14'(c) * (14'(k) * 14'sd32 - 14'sd48);
    return 8'((product + 14'sd64) >>> 7);
  endfunction

  // Qfull or Qtrunc of one pattern
  function automatic logic [9:0] energy(input logic [14:0] square, input logic signed [7:0] c,
                                        input logic [2:0] pattern, input logic truncated);
    logic signed [3:0] square_weight;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [18:0] total;
    /* verilator lint_on UNUSEDSIGNAL */
    square_weight = 4'(pattern_length(pattern) - (truncated ? 1 : 0));
    total = 19'(pattern_length(pattern) * 16384 + 256)
          + 19'(square_weight) * $signed({4'd0, square})
          - 19'(pattern_r1(pattern) * 256) * 19'(c);
    return total[18:9];
  endfunction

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

  // Register C, T and C * C, then the derived fields one edge later
  // The tiles take Th, cL and the energies two or more edges after the second bank's last load.
  logic [14:0]                 coef_square;
  logic                        derive_enable;
  logic                        clk_derived;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [31:0]                 derived_level;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [107:0]                derived_thresh;
  logic [20*NUM_PATTERNS-1:0]  derived_energy;

  always_ff @(posedge clk_coef) begin
    coef_c <= set_c;
    coef_slice <= set_slice;
    coef_square <= set_square;
  end

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      derived_level[8 * k +: 8] = scaled_level(coef_c, 2'(k));
      for (int j = 0; j < 3; j++) begin
        derived_thresh[9 * (3 * k + j) +: 9] = 9'($signed(coef_slice[8 * j +: 8])) - 9'($signed(derived_level[8 * k +: 8]));
      end
    end
    for (int pattern = 0; pattern < NUM_PATTERNS; pattern++) begin
      derived_energy[20 * pattern +: 10] = energy(coef_square, coef_c, 3'(pattern), 1'b0);
      derived_energy[20 * pattern + 10 +: 10] = energy(coef_square, coef_c, 3'(pattern), 1'b1);
    end
  end

  always_ff @(posedge clk_top) begin
    derive_enable <= coef_enable;
  end

  eec_clock_gate u_derived_gate (
    .clk         (clk_top),
    .enable      (derive_enable),
    .test_enable (scan_en_int),
    .gated_clk   (clk_derived)
  );

  // Each level keeps only the bits that its range needs, so that every sign is one register: with C in
  // [-128, 127], levels 0 and 3 lie in [-48, 48] (7 bits) and levels 1 and 2 in [-16, 16] (6 bits). With
  // all eight bits registered, synthesis merged the sign copies with the bit below, and the netlist's
  // registers then differed from the RTL's in cycle 0, before the first load.
  logic [6:0] level_outer [2];
  logic [5:0] level_inner [2];

  always_ff @(posedge clk_derived) begin
    level_outer[0] <= derived_level[6:0];
    level_inner[0] <= derived_level[13:8];
    level_inner[1] <= derived_level[21:16];
    level_outer[1] <= derived_level[30:24];
    coef_thresh <= derived_thresh;
    coef_energy <= derived_energy;
  end

  assign coef_level = {level_outer[1][6], level_outer[1], {2{level_inner[1][5]}}, level_inner[1],
                       {2{level_inner[0][5]}}, level_inner[0], level_outer[0][6], level_outer[0]};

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
