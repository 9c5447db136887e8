// Error, parity and votes

module eec_error (
  input  logic             coef_clk,
  input  logic             vote_coef_clk,
  input  logic             stage6_clk,
  input  logic             stage7_clk,
  input  logic [31:0]      coef_level,
  input  logic [23:0]      coef_slice,
  input  logic [21:6][1:0] decision,
  input  logic [21:7][7:0] white,
  output logic [21:8][8:0] error,
  output logic [21:8][1:0] decision_out,
  output logic             parity_fail,
  output logic [19:0]      vote
);

  logic [3:0][7:0]  scaled_level;
  logic [2:0][8:0]  threshold_offset;
  logic [21:7][8:0] error_next;
  logic [13:0]      low_bit;
  logic             parity_next;

  logic [21:7]      positive_next;
  logic [21:7]      negative_next;
  logic [21:7]      error_positive;
  logic [21:7]      error_negative;
  logic [13:0]      same_sign;
  logic [13:0]      opposite_sign;
  logic [2:0][13:0] class_positive;
  logic [2:0][13:0] class_negative;
  logic [4:0]       correlation_vote;
  logic [2:0][4:0]  threshold_vote;

  // Level L(d) on the 9-bit error scale
  function automatic logic signed [8:0] level(input logic [1:0] decision_value);
    case (decision_value)
      2'd0: return -9'sd48;
      2'd1: return -9'sd16;
      2'd2: return 9'sd16;
      default: return 9'sd48;
    endcase
  endfunction

  // Add three bits as a carry and a sum
  function automatic logic [1:0] full_add(input logic a, input logic b, input logic c);
    return {(a & b) | (a & c) | (b & c), a ^ b ^ c};
  endfunction

  // Count seven bits with four full adders
  function automatic logic [2:0] count_seven(input logic [6:0] bits);
    logic [1:0] first;
    logic [1:0] second;
    logic [1:0] low;
    logic [1:0] high;
    first = full_add(bits[0], bits[1], bits[2]);
    second = full_add(bits[3], bits[4], bits[5]);
    low = full_add(first[0], second[0], bits[6]);
    high = full_add(first[1], second[1], low[1]);
    return {high, low[0]};
  endfunction

  // Count the set bits of a block
  // Written as counters because a plain sum of single bits synthesizes as a long ripple.
  function automatic logic [3:0] count_ones(input logic [13:0] bits);
    return 4'(count_seven(bits[6:0])) + 4'(count_seven(bits[13:7]));
  endfunction

  always_ff @(posedge coef_clk) begin
    scaled_level <= coef_level;
  end

  // Hold each threshold's offset from its reset value, Tj - Tj0
  // The votes use it one stage after the error, so it loads one edge after the levels.
  always_ff @(posedge vote_coef_clk) begin
    threshold_offset[0] <= 9'($signed(coef_slice[7:0]) + 9'sd32);
    threshold_offset[1] <= 9'($signed(coef_slice[15:8]));
    threshold_offset[2] <= 9'($signed(coef_slice[23:16]) - 9'sd32);
  end

  // Remove the decided level and the postcursor, and split the errors by sign
  // e fits in 9 bits because cL stays within -48..48 for any C.
  for (genvar p = 7; p <= 21; p++) begin : g_error
    assign error_next[p] = 9'($signed(white[p]) - level(decision[p]) + $signed(scaled_level[decision[p-1]]));
    assign positive_next[p] = ~error_next[p][8] & (error_next[p] != '0);
    assign negative_next[p] = error_next[p][8];

    if (p >= 8) begin : g_new
      assign low_bit[p-8] = decision[p][0];
    end
  end

  // Take the parity of the new decisions
  assign parity_next = ^low_bit;

  always_ff @(posedge stage6_clk) begin
    error <= error_next[21:8];
    error_positive <= positive_next;
    error_negative <= negative_next;
    decision_out <= decision[21:8];
    parity_fail <= parity_next;
  end

  // Count the votes of the new positions
  for (genvar p = 8; p <= 21; p++) begin : g_vote
    assign same_sign[p-8] = (error_positive[p] & error_positive[p-1]) | (error_negative[p] & error_negative[p-1]);
    assign opposite_sign[p-8] = (error_positive[p] & error_negative[p-1]) | (error_negative[p] & error_positive[p-1]);

    // Compare the error with each threshold's offset
    for (genvar j = 0; j < 3; j++) begin : g_class
      assign class_positive[j][p-8] = ($signed(error[p]) > $signed(threshold_offset[j]))
                                      & (decision_out[p] == 2'(j) || decision_out[p] == 2'(j + 1));
      assign class_negative[j][p-8] = ($signed(error[p]) < $signed(threshold_offset[j]))
                                      & (decision_out[p] == 2'(j) || decision_out[p] == 2'(j + 1));
    end
  end

  assign correlation_vote = 5'(count_ones(same_sign)) - 5'(count_ones(opposite_sign));

  for (genvar j = 0; j < 3; j++) begin : g_threshold
    assign threshold_vote[j] = 5'(count_ones(class_positive[j])) - 5'(count_ones(class_negative[j]));
  end

  always_ff @(posedge stage7_clk) begin
    vote <= {threshold_vote[2], threshold_vote[1], threshold_vote[0], correlation_vote};
  end

endmodule
