// Whitening filter

module eec_whiten (
  input  logic             coef_clk,
  input  logic             stage1_clk,
  input  logic             stage2_clk,
  input  logic [7:0]       coef_c,
  input  logic [21:0][6:0] sample,
  output logic [21:1][7:0] white,
  output logic [6:0]       first_sample
);

  (* keep *) logic [2:0][7:0] coefficient;
  logic [21:1][10:0]  high_product_next;
  logic [21:1][11:0]  low_product_next;
  logic [21:1][10:0]  high_product;
  logic [21:1][11:0]  low_product;
  logic [21:0][6:0]   delayed_sample;
  logic [21:1][7:0]   white_next;

  // Hold one copy of C for each group of seven positions
  // Each copy drives a third of the products, since one register's fanout cost about 140 ps at SS
  // after routing. Synthesis must keep the copies apart, hence the keep attribute.
  always_ff @(posedge coef_clk) begin
    for (int group = 0; group < 3; group++) begin
      coefficient[group] <= coef_c;
    end
  end

  // Multiply C by the previous sample in two parts
  // The sample is split into its signed top 3 bits and its low nibble to keep the
  // multipliers and the final sum in separate stages.
  always_comb begin
    for (int p = 1; p <= 21; p++) begin
      logic [6:0] previous;
      logic signed [7:0] group_coefficient;
      previous = sample[p-1];
      group_coefficient = $signed(coefficient[(p - 1) / 7]);
      high_product_next[p] = 11'(group_coefficient * $signed(previous[6:4]));
      low_product_next[p] = 12'(group_coefficient * $signed({1'b0, previous[3:0]}));
    end
  end

  always_ff @(posedge stage1_clk) begin
    high_product <= high_product_next;
    low_product <= low_product_next;
    delayed_sample <= sample;
  end

  // Round the product and subtract it from the current sample
  // Saturation is left out because the difference always lies in -128..126.
  always_comb begin
    for (int p = 1; p <= 21; p++) begin
      logic signed [14:0] product;
      logic signed [7:0]  rounded;
      product = 15'({$signed(high_product[p]), 4'b0000}) + 15'($signed(low_product[p]));
      rounded = 8'((product + 15'sd64) >>> 7);
      white_next[p] = 8'($signed(delayed_sample[p]) - rounded);
    end
  end

  always_ff @(posedge stage2_clk) begin
    white <= white_next;
    first_sample <= delayed_sample[0];
  end

endmodule
