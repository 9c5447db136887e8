// APB register file and crossings

module eec_regs (
  input  logic             apb_clk,
  input  logic             presetn,
  input  logic             psel,
  input  logic             penable,
  input  logic             pwrite,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [11:0]      paddr,
  input  logic [31:0]      pwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]      prdata,
  output logic             pready,
  output logic             pslverr,

  input  logic             clk_top,
  input  logic             reset_first_n,
  output logic             freeze_c,
  output logic             freeze_t,
  output logic [7:0]       step_c,
  output logic [7:0]       step_t,
  output logic             coef_c_write,
  output logic [7:0]       coef_c_value,
  output logic             coef_t_write,
  output logic [23:0]      coef_t_value,
  input  logic [7:0]       live_c,
  input  logic [23:0]      live_t,
  output logic             snapshot_request,
  output logic             clear_request,
  input  logic [31:0]      count_blocks,
  input  logic [3:1][31:0] snapshot
);

  localparam logic [31:0] IDENTIFIER = 32'h4545_4301;

  // Register indices, byte address divided by four
  localparam logic [9:0] INDEX_ID = 10'd0;
  localparam logic [9:0] INDEX_CTRL = 10'd1;
  localparam logic [9:0] INDEX_COEF_C = 10'd2;
  localparam logic [9:0] INDEX_COEF_T = 10'd3;
  localparam logic [9:0] INDEX_PERF_CLEAR = 10'd4;
  localparam logic [9:0] INDEX_CNT_BLOCKS = 10'd5;
  localparam logic [9:0] INDEX_CNT_CORRECTED = 10'd6;
  localparam logic [9:0] INDEX_CNT_PARITY_FAIL = 10'd7;
  localparam logic [9:0] INDEX_CNT_EVEN_FLIPS = 10'd8;
  localparam logic [9:0] INDEX_STATUS = 10'd9;

  typedef enum logic [1:0] {
    ACCESS_IDLE,
    ACCESS_PENDING,
    ACCESS_ISSUED
  } access_state_t;

  // Crossing reset handshake
  // core_request is set by rst_n and held until the clk side sees apb_hold and core_reset_episode, the APB
  // side's acknowledge, which presetn clears. A request cleared on apb_hold alone could end inside presetn and
  // never reach STATUS. core_episode lasts from rst_n to the release of the clk end, and a presetn that clears
  // the acknowledge in that time raises the request again.
  // apb_hold is set by presetn or by a seen core_request, and cleared once core_hold
  // is seen without core_request. core_hold follows the seen apb_hold.
  // The clk end of the crossing is held while core_request or core_hold is high, and
  // the APB end while apb_hold or either seen flag is high. Each end clears its toggle
  // only while it is held and sees the other end held too. The clk end is released only
  // after apb_hold has fallen, which is after request_toggle was cleared, so no reset
  // alone can replay an old write.
  // The APB end is released last, after the cleared acknowledge_toggle has crossed.

  logic          presetn_last;
  logic          core_request_sync_reset_n;
  logic          apb_hold;
  logic          core_request;
  logic          core_hold;
  logic          core_episode;
  logic          core_request_seen;
  logic          core_hold_seen;
  logic          apb_hold_seen;
  logic          core_reset_episode_seen;
  logic          core_reset_episode;
  logic          core_reset;
  logic          apb_end_held;
  logic          apb_end_reset_n;
  logic          core_end_reset_n;

  logic [9:0]    index;
  logic          setup;
  logic          local_register;
  logic          read_only;
  logic          access_error;
  logic          issue;
  logic          acknowledged;
  access_state_t access_state;
  logic          request_toggle;
  logic          acknowledge_seen;
  logic          held_write;
  logic [3:0]    held_index;
  logic [23:0]   held_data;

  logic          request_seen;
  logic          acknowledge_toggle;
  logic [1:0]    service_stage;
  logic          service_start;
  logic          write_strobe;
  logic [31:0]   core_read;
  logic [31:0]   read_data;

  // Reset handshake, APB side
  // Clear the request synchronizer in the first cycle of presetn only, which gives it a known state, and let it
  // sample through the rest, so that a rst_n inside a presetn of three or more cycles reads in STATUS at once.
  always_ff @(posedge apb_clk) begin
    presetn_last <= presetn;
  end

  assign core_request_sync_reset_n = presetn | !presetn_last;

  eec_sync u_core_request_sync (
    .clk   (apb_clk),
    .rst_n (core_request_sync_reset_n),
    .d     (core_request),
    .q     (core_request_seen)
  );

  eec_sync u_core_hold_sync (
    .clk   (apb_clk),
    .rst_n (presetn),
    .d     (core_hold),
    .q     (core_hold_seen)
  );

  always_ff @(posedge apb_clk) begin
    if (!presetn) begin
      apb_hold <= 1'b1;
      core_reset_episode <= 1'b0;
    end else begin
      if (apb_hold) begin
        apb_hold <= !core_hold_seen || core_request_seen;
      end else begin
        apb_hold <= core_request_seen;
      end
      if (core_request_seen) begin
        core_reset_episode <= 1'b1;
      end else if (!apb_end_held) begin
        core_reset_episode <= 1'b0;
      end
    end
  end

  assign apb_end_held = apb_hold | core_request_seen | core_hold_seen;
  assign apb_end_reset_n = presetn & !apb_hold;
  assign core_reset = core_request_seen | core_reset_episode;

  // Reset handshake, clk side
  eec_sync u_apb_hold_sync (
    .clk   (clk_top),
    .rst_n (reset_first_n),
    .d     (apb_hold),
    .q     (apb_hold_seen)
  );

  eec_sync u_core_reset_episode_sync (
    .clk   (clk_top),
    .rst_n (reset_first_n),
    .d     (core_reset_episode),
    .q     (core_reset_episode_seen)
  );

  always_ff @(posedge clk_top) begin
    if (!reset_first_n) begin
      core_request <= 1'b1;
      core_hold <= 1'b0;
      core_episode <= 1'b1;
    end else begin
      // Test the keep first, so that an unknown core_episode before the first rst_n of a four-state simulation
      // falls through to the clear on apb_hold.
      if (core_episode && !core_reset_episode_seen) begin
        core_request <= 1'b1;
      end else if (apb_hold_seen) begin
        core_request <= 1'b0;
      end
      core_hold <= apb_hold_seen;
      if (core_end_reset_n) begin
        core_episode <= 1'b0;
      end
    end
  end

  assign core_end_reset_n = reset_first_n & !core_request & !core_hold;

  // Decode the access
  assign index = paddr[11:2];
  assign setup = psel & !penable;
  assign local_register = index == INDEX_ID || index == INDEX_STATUS;
  assign read_only = index == INDEX_ID || (index >= INDEX_CNT_BLOCKS && index <= INDEX_STATUS);
  assign access_error = index > INDEX_STATUS || (pwrite && read_only) || (!local_register && core_reset);

  // Issue a clk-domain access once the crossing is out of reset
  assign issue = (access_state == ACCESS_IDLE && setup && !access_error && !local_register && !apb_end_held)
              || (access_state == ACCESS_PENDING && !core_reset && !apb_end_held);
  assign acknowledged = acknowledge_seen == request_toggle;

  always_ff @(posedge apb_clk) begin
    if (!presetn) begin
      access_state <= ACCESS_IDLE;
      pready <= 1'b1;
      pslverr <= 1'b0;
    end else begin
      case (access_state)
        ACCESS_IDLE: begin
          pslverr <= setup && access_error;
          if (setup && !access_error && !local_register) begin
            pready <= 1'b0;
            if (apb_end_held) begin
              access_state <= ACCESS_PENDING;
            end else begin
              access_state <= ACCESS_ISSUED;
            end
          end
        end
        ACCESS_PENDING: begin
          if (core_reset) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
            access_state <= ACCESS_IDLE;
          end else if (!apb_end_held) begin
            access_state <= ACCESS_ISSUED;
          end
        end
        ACCESS_ISSUED: begin
          if (core_reset) begin
            pready <= 1'b1;
            pslverr <= 1'b1;
            access_state <= ACCESS_IDLE;
          end else if (acknowledged) begin
            pready <= 1'b1;
            access_state <= ACCESS_IDLE;
          end
        end
        default: begin
          access_state <= ACCESS_IDLE;
        end
      endcase
    end
  end

  // Load read data with the response
  always_ff @(posedge apb_clk) begin
    if (access_state == ACCESS_IDLE && setup) begin
      if (access_error || pwrite) begin
        prdata <= '0;
      end else if (index == INDEX_ID) begin
        prdata <= IDENTIFIER;
      end else begin
        prdata <= {31'd0, core_reset};
      end
    end else if (access_state == ACCESS_ISSUED && acknowledged && !core_reset && !held_write) begin
      prdata <= read_data;
    end else if (access_state != ACCESS_IDLE) begin
      prdata <= '0;
    end
  end

  // Hold the request until it is acknowledged
  // The toggle is cleared only once the clk end is seen held. Cleared at presetn itself, it could reach the clk
  // end a cycle before the hold did and serve the last write again.
  always_ff @(posedge apb_clk) begin
    if (apb_hold && core_hold_seen) begin
      request_toggle <= 1'b0;
    end else if (issue) begin
      request_toggle <= !request_toggle;
    end
  end

  always_ff @(posedge apb_clk) begin
    if (issue) begin
      held_write <= pwrite;
      held_index <= index[3:0];
      held_data <= pwdata[23:0];
    end
  end

  eec_sync u_acknowledge_sync (
    .clk   (apb_clk),
    .rst_n (apb_end_reset_n),
    .d     (acknowledge_toggle),
    .q     (acknowledge_seen)
  );

  // Serve the request in the clk domain
  eec_sync u_request_sync (
    .clk   (clk_top),
    .rst_n (core_end_reset_n),
    .d     (request_toggle),
    .q     (request_seen)
  );

  assign service_start = service_stage == 2'd0 && request_seen != acknowledge_toggle;

  // Acknowledge two edges after the start, when a snapshot taken at the start has settled
  // The acknowledge is cleared only once the APB end is seen held, for the same reason as the request.
  always_ff @(posedge clk_top) begin
    if (!core_end_reset_n) begin
      service_stage <= '0;
      if (apb_hold_seen) begin
        acknowledge_toggle <= 1'b0;
      end
    end else begin
      case (service_stage)
        2'd0: service_stage <= {1'b0, service_start};
        2'd1: service_stage <= 2'd2;
        default: begin
          service_stage <= 2'd0;
          acknowledge_toggle <= !acknowledge_toggle;
        end
      endcase
    end
  end

  // Apply writes at the start
  assign write_strobe = core_end_reset_n & service_start & held_write;
  assign coef_c_write = write_strobe && held_index == INDEX_COEF_C[3:0];
  assign coef_t_write = write_strobe && held_index == INDEX_COEF_T[3:0];
  assign clear_request = write_strobe && held_index == INDEX_PERF_CLEAR[3:0];
  assign snapshot_request = core_end_reset_n && service_start && !held_write && held_index == INDEX_CNT_BLOCKS[3:0];
  assign coef_c_value = held_data[7:0];
  assign coef_t_value = held_data[23:0];

  always_ff @(posedge clk_top) begin
    if (!reset_first_n) begin
      freeze_c <= 1'b0;
      freeze_t <= 1'b0;
      step_c <= 8'h10;
      step_t <= 8'h10;
    end else if (write_strobe && held_index == INDEX_CTRL[3:0]) begin
      freeze_c <= held_data[0];
      freeze_t <= held_data[1];
      step_c <= held_data[15:8];
      step_t <= held_data[23:16];
    end
  end

  // Take read data at the acknowledge
  always_comb begin
    case (held_index)
      INDEX_CTRL[3:0]: core_read = {8'd0, step_t, step_c, 6'd0, freeze_t, freeze_c};
      INDEX_COEF_C[3:0]: core_read = {24'd0, live_c};
      INDEX_COEF_T[3:0]: core_read = {8'd0, live_t};
      INDEX_CNT_BLOCKS[3:0]: core_read = count_blocks;
      INDEX_CNT_CORRECTED[3:0]: core_read = snapshot[1];
      INDEX_CNT_PARITY_FAIL[3:0]: core_read = snapshot[2];
      INDEX_CNT_EVEN_FLIPS[3:0]: core_read = snapshot[3];
      default: core_read = '0;
    endcase
  end

  always_ff @(posedge clk_top) begin
    if (service_stage == 2'd2) begin
      read_data <= core_read;
    end
  end

endmodule
