// Coefficient adaptation

module eec_adapt (
  input  logic                       clk_top,
  input  logic                       reset_first_n,
  input  logic                       reset_second_n,
  input  logic                       scan_en_int,
  input  logic                       test_mode,
  input  logic                       eq_valid,

  input  logic [3:0]                 vote_valid,
  input  logic [3:0][3:0][5:0]       vote_sum,

  input  logic                       freeze_c,
  input  logic                       freeze_t,
  input  logic [7:0]                 step_c,
  input  logic [7:0]                 step_t,
  input  logic                       coef_c_write,
  input  logic [7:0]                 coef_c_value,
  input  logic                       coef_t_write,
  input  logic [23:0]                coef_t_value,
  output logic [7:0]                 live_c,
  output logic [23:0]                live_t,

  output logic                       epoch_start,
  output logic [7:0]                 set_c,
  output logic [23:0]                set_slice,
  output logic [14:0]                set_square
);

  // Offer C, T and C * C
  // Each pocket derives Th, cL, Qfull and Qtrunc from these 47 bits beside its tiles (eec_distribute), so the
  // offer to the four pockets takes 47 wires instead of 252. Only M7 crosses a tile body, and with the whole
  // set offered the south margin's 442 tracks held 427 nets between the south pockets.
  localparam int SOURCE_BITS = 47;

  // Reset accumulators: C = 0, T = -32, 0, 32
  localparam logic [SOURCE_BITS-1:0] RESET_SOURCE = {15'd0, 8'sd32, 8'sd0, -8'sd32, 8'sd0};

  logic                    accept;
  logic [3:0]              word_index;
  logic [1:0]              next_epoch;
  logic                    next_epoch_odd;
  logic                    apply_set;
  logic [SOURCE_BITS-1:0]  broadcast;
  logic [SOURCE_BITS-1:0]  broadcast_stay;
  logic [SOURCE_BITS-1:0]  broadcast_move;
  logic [SOURCE_BITS-1:0]  broadcast_d;
  logic                    broadcast_change;
  logic                    clk_broadcast;

  logic                    votes_captured_valid;
  logic [3:0][3:0][5:0]    votes_captured;
  logic [3:0]              vote_count;
  logic [3:0][11:0]        epoch_sum;
  logic [3:0][11:0]        epoch_total;
  logic [3:0]              total_up;
  logic [3:0]              total_down;
  logic [3:0]              vote_up;
  logic [3:0]              vote_down;
  logic                    step_go;

  logic signed [15:0]      acc_c;
  logic [2:0][15:0]        acc_t;
  logic                    derive_go;
  logic [1:0]              derive_stage;
  logic                    clk_derive;
  logic signed [7:0]       derive_c;
  logic [2:0][7:0]         derive_t;
  logic signed [11:0]      square_low;
  logic signed [11:0]      square_high;
  logic [14:0]             square;
  logic [SOURCE_BITS-1:0]  derived_set;
  logic                    write_slot;
  logic [1:0]              clk_slot;
  logic [1:0][SOURCE_BITS-1:0] slot;
  logic [1:0][SOURCE_BITS-1:0] slot_d;

  // Count accepted words at the pocket input stage
  assign accept = eq_valid & reset_second_n;
  assign apply_set = accept & epoch_start;

  always_ff @(posedge clk_top) begin
    if (!reset_first_n) begin
      word_index <= '0;
      epoch_start <= 1'b1;
      next_epoch <= '0;
      next_epoch_odd <= 1'b0;
    end else if (accept) begin
      word_index <= word_index + 4'd1;
      epoch_start <= word_index == 4'd15;
      if (word_index == 4'd15) begin
        next_epoch_odd <= !next_epoch_odd;
        if (next_epoch != 2'd2) begin
          next_epoch <= next_epoch + 2'd1;
        end
      end
    end
  end

  // Offer the set of the next word's epoch
  // Epochs 0 and 1 get the reset set, and a later epoch m gets slot m mod 2. The offer is a register, so that
  // the pockets' coefficient registers see it straight from a flop: decoded from the epoch count, with its
  // fanout of 252 multiplexers, it missed setup into the far pocket by 196.9 ps at SS in run top-route-4.
  // The pockets load the offer only while epoch_start is high, from the advance until the epoch's first word,
  // so while the epoch's last word is awaited the offer already holds the next epoch's set. It then follows
  // from registers alone and needs no eq_valid, which missed setup into a decoded advance by 43.7 ps at SS.
  assign broadcast_stay = next_epoch != 2'd2 ? RESET_SOURCE : slot_d[next_epoch_odd];
  assign broadcast_move = next_epoch == 2'd0 ? RESET_SOURCE : slot_d[!next_epoch_odd];
  assign broadcast_d = !reset_first_n ? RESET_SOURCE : word_index == 4'd15 ? broadcast_move : broadcast_stay;

  // Clock the offer only while the word count or a slot can change it
  assign broadcast_change = !reset_first_n || word_index == 4'd15 || derive_stage[1];

  eec_clock_gate u_broadcast_gate (
    .clk         (clk_top),
    .enable      (broadcast_change),
    .test_enable (scan_en_int),
    .gated_clk   (clk_broadcast)
  );

  always_ff @(posedge clk_broadcast) begin
    broadcast <= broadcast_d;
  end

  assign set_c = broadcast[7:0];
  assign set_slice = broadcast[31:8];
  assign set_square = broadcast[46:32];

  // Capture the pockets' votes
  always_ff @(posedge clk_top) begin
    if (!reset_first_n) begin
      votes_captured_valid <= 1'b0;
    end else begin
      votes_captured_valid <= |vote_valid;
    end
  end

  always_ff @(posedge clk_top) begin
    votes_captured <= vote_sum;
  end

  // Sum the votes of an epoch over the eight tiles
  for (genvar vote = 0; vote < 4; vote++) begin : g_vote
    logic [11:0] word_total;

    assign word_total = {{6{votes_captured[0][vote][5]}}, votes_captured[0][vote]}
                      + {{6{votes_captured[1][vote][5]}}, votes_captured[1][vote]}
                      + {{6{votes_captured[2][vote][5]}}, votes_captured[2][vote]}
                      + {{6{votes_captured[3][vote][5]}}, votes_captured[3][vote]};
    assign epoch_total[vote] = epoch_sum[vote] + word_total;
    assign total_up[vote] = !epoch_total[vote][11] && epoch_total[vote] != 12'd0;
    assign total_down[vote] = epoch_total[vote][11];
  end

  always_ff @(posedge clk_top) begin
    if (!reset_first_n) begin
      vote_count <= '0;
      epoch_sum <= '0;
      step_go <= 1'b0;
    end else begin
      step_go <= votes_captured_valid && vote_count == 4'd15;
      if (votes_captured_valid) begin
        vote_count <= vote_count + 4'd1;
        if (vote_count == 4'd15) begin
          epoch_sum <= '0;
        end else begin
          epoch_sum <= epoch_total;
        end
      end
    end
  end

  always_ff @(posedge clk_top) begin
    if (votes_captured_valid && vote_count == 4'd15) begin
      vote_up <= total_up;
      vote_down <= total_down;
    end
  end

  // Step an accumulator by the sign of its vote, clipped to 16 bits
  function automatic logic [15:0] stepped(input logic [15:0] value, input logic [7:0] step,
                                          input logic up, input logic down);
    logic signed [17:0] delta;
    logic signed [17:0] total;
    delta = up ? $signed({10'd0, step}) : down ? -$signed({10'd0, step}) : 18'sd0;
    total = 18'($signed(value)) + delta;
    if (total > 18'sd32767) begin
      return 16'h7fff;
    end else if (total < -18'sd32768) begin
      return 16'h8000;
    end
    return total[15:0];
  endfunction

  // Let a register write win over a step at the same edge
  always_ff @(posedge clk_top) begin
    if (!reset_first_n) begin
      acc_c <= '0;
      acc_t <= {16'h2000, 16'h0000, 16'he000};
    end else begin
      if (coef_c_write) begin
        acc_c <= {coef_c_value, 8'h00};
      end else if (step_go && !freeze_c) begin
        acc_c <= stepped(acc_c, step_c, vote_up[0], vote_down[0]);
      end
      for (int j = 0; j < 3; j++) begin
        if (coef_t_write) begin
          acc_t[j] <= {coef_t_value[8*j +: 8], 8'h00};
        end else if (step_go && !freeze_t) begin
          acc_t[j] <= stepped(acc_t[j], step_t, vote_up[j+1], vote_down[j+1]);
        end
      end
    end
  end

  assign live_c = acc_c[15:8];
  assign live_t = {acc_t[2][15:8], acc_t[1][15:8], acc_t[0][15:8]};

  // Derive the set after every step, frozen or not
  always_ff @(posedge clk_top) begin
    if (!reset_first_n) begin
      derive_go <= 1'b0;
      derive_stage <= '0;
    end else begin
      derive_go <= step_go;
      derive_stage <= {derive_stage[0], derive_go};
    end
  end

  // Take C and T once and split C * C into two narrow products
  eec_clock_gate u_derive_gate (
    .clk         (clk_top),
    .enable      (derive_go),
    .test_enable (scan_en_int),
    .gated_clk   (clk_derive)
  );

  always_ff @(posedge clk_derive) begin
    derive_c <= acc_c[15:8];
    derive_t <= {acc_t[2][15:8], acc_t[1][15:8], acc_t[0][15:8]};
    square_low <= 12'($signed(acc_c[15:8])) * $signed({8'd0, acc_c[11:8]});
    square_high <= 12'($signed(acc_c[15:8])) * 12'($signed(acc_c[15:12]));
  end

  // Finish C * C
  always_ff @(posedge clk_top) begin
    square <= 15'(16'(square_low) + (16'(square_high) <<< 4));
  end

  // Write slot m mod 2
  assign derived_set = {square, derive_t, derive_c};

  always_ff @(posedge clk_top) begin
    if (!reset_first_n) begin
      write_slot <= 1'b0;
    end else if (derive_stage[1]) begin
      write_slot <= !write_slot;
    end
  end

  for (genvar index = 0; index < 2; index++) begin : g_slot
    eec_clock_gate u_slot_gate (
      .clk         (clk_top),
      .enable      (derive_stage[1] && write_slot == 1'(index)),
      .test_enable (scan_en_int),
      .gated_clk   (clk_slot[index])
    );

    logic [SOURCE_BITS-1:0] held_set;

    always_ff @(posedge clk_slot[index]) begin
      held_set <= derived_set;
    end

    assign slot[index] = held_set;
    assign slot_d[index] = derive_stage[1] && write_slot == 1'(index) ? derived_set : slot[index];
  end

  // Check that each set is derived before its epoch starts and is not overwritten unused
  logic [1:0] sets_ready;

  always_ff @(posedge clk_top) begin
    if (!reset_first_n) begin
      sets_ready <= '0;
    end else begin
      sets_ready <= sets_ready + {1'b0, derive_stage[1]} - {1'b0, apply_set && next_epoch == 2'd2};
    end
  end

  // Leave the checks off from test_mode until the next reset
  // Scan fill can leave any state in the tiles and here, so the bookkeeping means nothing until a reset.
  logic checks_armed;

  always_ff @(posedge clk_top) begin
    if (!reset_first_n) begin
      checks_armed <= 1'b1;
    end else if (test_mode) begin
      checks_armed <= 1'b0;
    end
  end

  always @(posedge clk_top) begin
    if (reset_first_n && checks_armed && !test_mode && apply_set && next_epoch == 2'd2) begin
      assert (sets_ready != 2'd0)
        else $error("eec_adapt: epoch started before its coefficient set was derived");
    end
    if (reset_first_n && checks_armed && !test_mode && derive_stage[1]) begin
      assert (sets_ready != 2'd2)
        else $error("eec_adapt: coefficient slot overwritten before use");
    end
  end

endmodule
