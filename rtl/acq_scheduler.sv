// Search scheduler

module acq_scheduler #(
  parameter int TAPS = 26
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start_cmd,
  input  logic        capture_cmd,
  input  logic        use_held,
  input  logic [10:0] snap_len_cfg,
  input  logic [3:0]  nc_count,
  input  logic [5:0]  bin_count,
  input  logic [31:0] dopp_first,
  input  logic [31:0] dopp_step,
  input  logic [13:0] window,

  output logic        pass_start,
  output logic        pass_redwell,
  output logic [5:0]  pass_bin,
  output logic [13:0] pass_window,
  output logic [31:0] pass_freq,
  output logic        pass_first,
  output logic        pass_last,
  output logic [1:0]  pass_cand,
  output logic        pass_rd_first,
  output logic        code_bank,
  output logic        ps_bank,
  output logic [10:0] snap_len,
  input  logic        pass_acc_free,
  input  logic        pass_decided,

  output logic        list_clear,
  output logic        judge_start,
  input  logic        judge_done,
  input  logic [2:0]  cand_count,
  input  logic [23:0] cand_bins,
  input  logic [55:0] cand_phases,

  output logic        cap_req,
  input  logic        cap_ack,
  input  logic        cap_busy,
  input  logic        cap_lost,
  output logic        lost_ack,
  input  logic        capture_ready,
  input  logic        snap_len_changed,

  input  logic        code_host_req,
  input  logic        sums_host_req,
  output logic        en_corr,
  output logic        en_replay,
  output logic        en_metric,

  output logic        busy,
  output logic        capturing,
  output logic        snap_valid,
  output logic        adc_in_reset,
  output logic [3:0]  snapshot,
  output logic [15:0] pass_count,
  output logic        done_event,
  output logic        capture_done_event,
  output logic        snap_lost_event
);

  localparam logic [13:0] CodePhases = 14'd16368;
  localparam logic [13:0] HalfTaps   = 14'(TAPS / 2);

  typedef enum logic [2:0] {
    Idle,
    Snapshot,
    Capture,
    Plan,
    Launch,
    Drain,
    Judge,
    Restart
  } state_t;

  state_t      state_q;
  logic        redwell_q;
  logic [3:0]  snap_index_q;
  logic [5:0]  item_q;
  logic        need_capture_q;
  logic        restart_q;
  logic        acc_busy_q;
  logic [1:0]  outstanding_q;

  logic [5:0]  plan_bin_q;
  logic [13:0] plan_window_q;
  logic        plan_first_q;
  logic        plan_last_q;
  logic [31:0] calc_sum_q;
  logic [31:0] calc_step_q;
  logic [5:0]  calc_bits_q;
  logic        calc_high_q;
  logic        calc_carry_q;
  logic [5:0]  calc_bin_q;
  logic        calc_valid_q;
  logic        pass_valid_q;

  logic        pass_start_q;
  logic        pass_redwell_q;
  logic [5:0]  pass_bin_q;
  logic [13:0] pass_window_q;
  logic [31:0] pass_freq_q;
  logic        pass_first_q;
  logic        pass_last_q;
  logic [1:0]  pass_cand_q;
  logic        pass_rd_first_q;
  logic        code_bank_q;
  logic        ps_bank_q;
  logic [10:0] snap_len_q;
  logic [15:0] pass_count_q;
  logic        list_clear_q;
  logic        judge_start_q;
  logic        busy_q;
  logic        done_q;

  logic        cap_req_q;
  logic        cap_want_q;
  logic        standalone_q;
  logic        snap_valid_q;
  logic        ack_seen;
  logic        busy_seen;
  logic        lost_seen;
  logic        adc_running;
  logic        lost_ack_q;
  logic        capture_done_q;
  logic        snap_lost_q;

  logic        en_corr_q;
  logic        en_replay_q;
  logic        en_metric_q;

  logic        last_snapshot;
  logic        last_item;
  logic [1:0]  cand_index;
  logic [5:0]  cand_bin;
  logic [13:0] cand_phase;
  logic [13:0] centred_window;
  logic        launch;
  logic        drained;
  logic        plan_load;
  logic [5:0]  plan_bin;
  logic        spec_load;
  logic [16:0] calc_low_sum;
  logic [15:0] calc_high_sum;
  logic        cap_done;
  logic        cap_launch;
  logic        block_capture;
  logic        lost_event;
  logic        capture_ahead;
  logic        block_next;
  logic        calc_open;
  logic        clk_snap_len;
  logic        clk_plan;
  logic        clk_calc;
  logic        clk_pass;
  logic        clk_pass_count;

  // Synchronize the capture side
  // The busy and reset-event levels read as set through a core reset, so the
  // first request after it waits until the capture side reports idle.
  acq_sync u_ack_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cap_ack),
    .q     (ack_seen)
  );

  acq_sync #(
    .RESET_VALUE (1'b1)
  ) u_busy_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cap_busy),
    .q     (busy_seen)
  );

  acq_sync #(
    .RESET_VALUE (1'b1)
  ) u_lost_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (cap_lost),
    .q     (lost_seen)
  );

  // Keep tracking the capture domain through a core reset, so that
  // STATUS is right at the first access after the release.
  acq_sync u_ready_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (capture_ready),
    .q     (adc_running)
  );

  assign adc_in_reset = ~adc_running;
  assign lost_event   = lost_seen & ~lost_ack_q;

  // Run the capture handshake
  // A request is raised only while the capture side is idle with its
  // acknowledge low, and is withdrawn while a capture-domain reset is
  // outstanding.
  assign cap_done      = cap_req_q & ack_seen & ~lost_seen;
  assign cap_launch    = cap_want_q & ~cap_req_q & ~ack_seen & ~busy_seen & ~lost_seen;
  assign block_capture = (state_q == Snapshot) & need_capture_q & ~restart_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cap_req_q      <= 1'b0;
      cap_want_q     <= 1'b0;
      standalone_q   <= 1'b0;
      snap_valid_q   <= 1'b0;
      lost_ack_q     <= 1'b1;
      capture_done_q <= 1'b0;
      snap_lost_q    <= 1'b0;
    end else begin
      lost_ack_q     <= lost_seen;
      snap_lost_q    <= lost_event;
      capture_done_q <= cap_done & standalone_q;

      if (cap_launch) begin
        cap_req_q <= 1'b1;
      end else if (cap_req_q & (ack_seen | lost_seen)) begin
        cap_req_q <= 1'b0;
      end

      if (cap_done) begin
        snap_valid_q <= 1'b1;
        cap_want_q   <= 1'b0;
        standalone_q <= 1'b0;
      end else begin
        if (capture_cmd) begin
          cap_want_q   <= 1'b1;
          standalone_q <= 1'b1;
        end else if (block_capture) begin
          cap_want_q <= 1'b1;
        end
        if (capture_cmd | block_capture | lost_event | snap_len_changed) begin
          snap_valid_q <= 1'b0;
        end
      end
    end
  end

  // Take the snapshot length with each command
  acq_clock_gate u_snap_len_gate (
    .clk         (clk),
    .enable      (start_cmd | capture_cmd),
    .test_enable (scan_en),
    .gated_clk   (clk_snap_len)
  );

  always_ff @(posedge clk_snap_len or negedge rst_n) begin
    if (!rst_n) begin
      snap_len_q <= 11'd0;
    end else begin
      snap_len_q <= snap_len_cfg;
    end
  end

  // Select the candidate of the next re-dwell
  assign cand_index = item_q[1:0];
  assign cand_bin   = cand_bins[6 * cand_index +: 6];
  assign cand_phase = cand_phases[14 * cand_index +: 14];

  always_comb begin
    if (cand_phase < HalfTaps) begin
      centred_window = cand_phase + CodePhases - HalfTaps;
    end else begin
      centred_window = cand_phase - HalfTaps;
    end
  end

  // Sequence the search block
  assign last_snapshot = snap_index_q == nc_count - 4'd1;
  assign last_item     = redwell_q ? (item_q[2:0] == cand_count - 3'd1) : (item_q == bin_count - 6'd1);
  assign launch        = (state_q == Launch) & ~restart_q & (calc_bits_q == 6'd0) & (~acc_busy_q | pass_acc_free);
  assign drained       = (~acc_busy_q | pass_acc_free) & ((outstanding_q == 2'd0) | ((outstanding_q == 2'd1) & pass_decided));
  assign capture_ahead = cap_want_q | need_capture_q | (~redwell_q & (nc_count != 4'd1)) | (redwell_q & ~last_snapshot);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_q        <= Idle;
      redwell_q      <= 1'b0;
      snap_index_q   <= 4'd0;
      item_q         <= 6'd0;
      need_capture_q <= 1'b0;
      restart_q      <= 1'b0;
      busy_q         <= 1'b0;
      done_q         <= 1'b0;
      code_bank_q    <= 1'b0;
      ps_bank_q      <= 1'b0;
      list_clear_q   <= 1'b0;
      judge_start_q  <= 1'b0;
    end else begin
      list_clear_q  <= 1'b0;
      judge_start_q <= 1'b0;
      done_q        <= 1'b0;

      if (busy_q && lost_event && capture_ahead) begin
        restart_q <= 1'b1;
      end

      case (state_q)
        Idle: begin
          if (start_cmd) begin
            state_q        <= Snapshot;
            busy_q         <= 1'b1;
            code_bank_q    <= ~code_bank_q;
            list_clear_q   <= 1'b1;
            redwell_q      <= 1'b0;
            snap_index_q   <= 4'd0;
            item_q         <= 6'd0;
            need_capture_q <= ~use_held;
          end
        end

        Snapshot: begin
          if (restart_q) begin
            state_q <= Restart;
          end else if (need_capture_q) begin
            state_q <= Capture;
          end else begin
            state_q <= Plan;
          end
        end

        Capture: begin
          if (restart_q) begin
            state_q <= Restart;
          end else if (cap_done) begin
            state_q        <= Plan;
            need_capture_q <= 1'b0;
          end
        end

        Plan: begin
          state_q <= Launch;
        end

        Launch: begin
          if (restart_q) begin
            state_q <= Restart;
          end else if (launch) begin
            if (last_item) begin
              state_q <= Drain;
            end else begin
              state_q <= Plan;
              item_q  <= item_q + 6'd1;
            end
          end
        end

        Drain: begin
          if (drained) begin
            item_q <= 6'd0;
            if (restart_q) begin
              state_q <= Restart;
            end else if (!redwell_q) begin
              ps_bank_q <= ~ps_bank_q;
              if (!last_snapshot) begin
                state_q        <= Snapshot;
                snap_index_q   <= snap_index_q + 4'd1;
                need_capture_q <= 1'b1;
              end else if (cand_count == 3'd0) begin
                state_q <= Idle;
                busy_q  <= 1'b0;
                done_q  <= 1'b1;
              end else begin
                state_q      <= Plan;
                redwell_q    <= 1'b1;
                snap_index_q <= 4'd0;
              end
            end else if (!last_snapshot) begin
              state_q        <= Snapshot;
              snap_index_q   <= snap_index_q + 4'd1;
              need_capture_q <= 1'b1;
            end else begin
              state_q       <= Judge;
              judge_start_q <= 1'b1;
            end
          end
        end

        Judge: begin
          if (judge_done) begin
            state_q <= Idle;
            busy_q  <= 1'b0;
            done_q  <= 1'b1;
          end
        end

        Restart: begin
          if (drained) begin
            state_q        <= Snapshot;
            restart_q      <= 1'b0;
            list_clear_q   <= 1'b1;
            redwell_q      <= 1'b0;
            snap_index_q   <= 4'd0;
            item_q         <= 6'd0;
            need_capture_q <= 1'b1;
          end
        end

        default: begin
          state_q <= Idle;
        end
      endcase
    end
  end

  // Plan the next pass while the current one runs
  assign plan_load = state_q == Plan;
  assign plan_bin  = redwell_q ? cand_bin : item_q;

  acq_clock_gate u_plan_gate (
    .clk         (clk),
    .enable      (plan_load),
    .test_enable (scan_en),
    .gated_clk   (clk_plan)
  );

  always_ff @(posedge clk_plan or negedge rst_n) begin
    if (!rst_n) begin
      plan_bin_q    <= 6'd0;
      plan_window_q <= 14'd0;
      plan_first_q  <= 1'b0;
      plan_last_q   <= 1'b0;
    end else begin
      plan_bin_q    <= plan_bin;
      plan_window_q <= redwell_q ? centred_window : window;
      plan_first_q  <= snap_index_q == 4'd0;
      plan_last_q   <= last_snapshot;
    end
  end

  // Work out the best candidate's frequency while the last search pass drains
  assign spec_load = (state_q == Drain) & ~redwell_q & last_snapshot & (cand_count != 3'd0) & ~drained & (calc_bits_q == 6'd0) & ~(calc_valid_q & (calc_bin_q == cand_bins[5:0]));

  // Multiply the bin by the step, one bit in two cycles
  // A bin whose frequency is already in the multiplier or in the pass
  // command is taken from there. The candidates of the list have distinct
  // bins, so after the last decision the best one is either the entry worked
  // out while draining or the last pass's own bin. Each addition is split
  // into halves with the carry held between them, to keep the path short.
  assign calc_low_sum  = {1'b0, calc_sum_q[15:0]} + {1'b0, calc_step_q[15:0]};
  assign calc_high_sum = calc_sum_q[31:16] + calc_step_q[31:16] + {15'd0, calc_carry_q};

  // Stop the multiplier's clock outside a search
  // Its loads are long decodes in the cycle of a plan, which cannot move a
  // cycle earlier, so it keeps its own holds and the gate opens for the
  // whole search. Outside a search the state is Idle and every bit is
  // zero, so nothing would load.
  assign calc_open = busy_q | start_cmd;

  acq_clock_gate u_calc_gate (
    .clk         (clk),
    .enable      (calc_open),
    .test_enable (scan_en),
    .gated_clk   (clk_calc)
  );

  always_ff @(posedge clk_calc or negedge rst_n) begin
    if (!rst_n) begin
      calc_sum_q   <= 32'd0;
      calc_step_q  <= 32'd0;
      calc_bits_q  <= 6'd0;
      calc_high_q  <= 1'b0;
      calc_carry_q <= 1'b0;
      calc_bin_q   <= 6'd0;
      calc_valid_q <= 1'b0;
    end else if (start_cmd) begin
      calc_valid_q <= 1'b0;
    end else if (plan_load && !(calc_valid_q && calc_bin_q == plan_bin)) begin
      calc_bin_q   <= plan_bin;
      calc_valid_q <= 1'b1;
      calc_high_q  <= 1'b0;
      if (pass_valid_q && pass_bin_q == plan_bin) begin
        calc_sum_q  <= pass_freq_q;
        calc_bits_q <= 6'd0;
      end else begin
        calc_sum_q  <= dopp_first;
        calc_step_q <= dopp_step;
        calc_bits_q <= plan_bin;
      end
    end else if (spec_load) begin
      calc_bin_q   <= cand_bins[5:0];
      calc_valid_q <= 1'b1;
      calc_high_q  <= 1'b0;
      calc_sum_q   <= dopp_first;
      calc_step_q  <= dopp_step;
      calc_bits_q  <= cand_bins[5:0];
    end else if (calc_bits_q != 6'd0) begin
      calc_high_q <= ~calc_high_q;
      if (!calc_high_q) begin
        calc_carry_q <= calc_bits_q[0] & calc_low_sum[16];
        if (calc_bits_q[0]) begin
          calc_sum_q[15:0] <= calc_low_sum[15:0];
        end
      end else begin
        if (calc_bits_q[0]) begin
          calc_sum_q[31:16] <= calc_high_sum;
        end
        calc_step_q <= calc_step_q << 1;
        calc_bits_q <= calc_bits_q >> 1;
      end
    end
  end

  // Issue the pass command
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pass_start_q <= 1'b0;
      pass_valid_q <= 1'b0;
    end else begin
      pass_start_q <= launch;
      if (start_cmd) begin
        pass_valid_q <= 1'b0;
      end else if (launch) begin
        pass_valid_q <= 1'b1;
      end
    end
  end

  // Hold the command fields for the whole pass
  acq_clock_gate u_pass_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (clk_pass)
  );

  always_ff @(posedge clk_pass or negedge rst_n) begin
    if (!rst_n) begin
      pass_redwell_q  <= 1'b0;
      pass_bin_q      <= 6'd0;
      pass_window_q   <= 14'd0;
      pass_freq_q     <= 32'd0;
      pass_first_q    <= 1'b0;
      pass_last_q     <= 1'b0;
      pass_cand_q     <= 2'd0;
      pass_rd_first_q <= 1'b0;
    end else begin
      pass_redwell_q  <= redwell_q;
      pass_bin_q      <= plan_bin_q;
      pass_window_q   <= plan_window_q;
      pass_freq_q     <= calc_sum_q;
      pass_first_q    <= ~redwell_q & plan_first_q;
      pass_last_q     <= ~redwell_q & plan_last_q;
      pass_cand_q     <= redwell_q ? cand_index : 2'd0;
      pass_rd_first_q <= redwell_q & plan_first_q;
    end
  end

  // Count the passes of the search
  acq_clock_gate u_pass_count_gate (
    .clk         (clk),
    .enable      (start_cmd | launch),
    .test_enable (scan_en),
    .gated_clk   (clk_pass_count)
  );

  always_ff @(posedge clk_pass_count or negedge rst_n) begin
    if (!rst_n) begin
      pass_count_q <= 16'd0;
    end else if (start_cmd) begin
      pass_count_q <= 16'd0;
    end else begin
      pass_count_q <= pass_count_q + 16'd1;
    end
  end

  // Track the passes in flight
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acc_busy_q    <= 1'b0;
      outstanding_q <= 2'd0;
    end else begin
      if (launch) begin
        acc_busy_q <= 1'b1;
      end else if (pass_acc_free) begin
        acc_busy_q <= 1'b0;
      end
      if (launch && !pass_decided) begin
        outstanding_q <= outstanding_q + 2'd1;
      end else if (!launch && pass_decided && outstanding_q != 2'd0) begin
        outstanding_q <= outstanding_q - 2'd1;
      end
    end
  end

  // Drive the root clock gate enables
  assign block_next = busy_q | start_cmd;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_corr_q   <= 1'b0;
      en_replay_q <= 1'b0;
      en_metric_q <= 1'b0;
    end else begin
      en_corr_q   <= block_next;
      en_replay_q <= block_next | code_host_req;
      en_metric_q <= block_next | sums_host_req;
    end
  end

  assign pass_start         = pass_start_q;
  assign pass_redwell       = pass_redwell_q;
  assign pass_bin           = pass_bin_q;
  assign pass_window        = pass_window_q;
  assign pass_freq          = pass_freq_q;
  assign pass_first         = pass_first_q;
  assign pass_last          = pass_last_q;
  assign pass_cand          = pass_cand_q;
  assign pass_rd_first      = pass_rd_first_q;
  assign code_bank          = code_bank_q;
  assign ps_bank            = ps_bank_q;
  assign snap_len           = snap_len_q;
  assign list_clear         = list_clear_q;
  assign judge_start        = judge_start_q;
  assign cap_req            = cap_req_q;
  assign lost_ack           = lost_ack_q;
  assign en_corr            = en_corr_q;
  assign en_replay          = en_replay_q;
  assign en_metric          = en_metric_q;
  assign busy               = busy_q;
  assign capturing          = cap_want_q;
  assign snap_valid         = snap_valid_q;
  assign snapshot           = snap_index_q;
  assign pass_count         = pass_count_q;
  assign done_event         = done_q;
  assign capture_done_event = capture_done_q;
  assign snap_lost_event    = snap_lost_q;

endmodule
