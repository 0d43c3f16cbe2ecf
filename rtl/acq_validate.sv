// Peak validation

module acq_validate #(
  parameter int TAPS = 26
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        stream_valid,
  input  logic        stream_centre,
  input  logic [5:0]  stream_tap,
  input  logic [31:0] stream_metric,
  input  logic [31:0] stream_nc,
  input  logic        stream_redwell,
  input  logic        stream_last,
  input  logic [1:0]  stream_cand,
  input  logic        stream_rd_first,
  input  logic [5:0]  stream_bin,
  input  logic [13:0] stream_window,

  input  logic [31:0] threshold,
  input  logic [31:0] rd_threshold,
  input  logic [1:0]  side_shift,
  input  logic [5:0]  prn_tag,

  input  logic        list_clear,
  output logic [2:0]  cand_count,
  output logic [23:0] cand_bins,
  output logic [55:0] cand_phases,

  input  logic        judge_start,
  output logic        judge_done,
  output logic        report_valid,
  output logic [63:0] report_data,
  input  logic        report_ready,

  input  logic        pass_last_sample,
  output logic        pass_decided
);

  localparam logic [5:0]  LastTap       = 6'(TAPS - 1);
  localparam logic [14:0] CodePhases    = 15'd16368;
  localparam logic [6:0]  DecisionLimit = 7'(TAPS + 16);

  typedef enum logic [2:0] {
    JudgeIdle,
    JudgeCompare,
    JudgeDecide,
    JudgeSend,
    JudgeFinish
  } judge_t;

  logic [31:0] best_nc_q;
  logic [5:0]  best_tap_q;
  logic        finish_1_q;
  logic        finish_2_q;
  logic        decided_q;
  logic        insert_q;
  logic [3:0]  beats_q;
  logic [13:0] new_phase_q;

  logic [3:0]        entry_valid_q;
  logic [3:0][31:0]  entry_sum_q;
  logic [3:0][5:0]   entry_bin_q;
  logic [3:0][13:0]  entry_phase_q;
  logic [2:0]        count_q;

  logic [3:0][4:0][31:0] ring_q;

  judge_t      judge_state_q;
  logic [1:0]  judge_index_q;
  logic [6:0]  checks_q;
  logic        judge_done_q;
  logic        report_valid_q;
  logic [63:0] report_data_q;

  logic [6:0]  decision_wait_q;

  logic        search_word;
  logic        take_max;
  logic        pass_end;
  logic        above;
  logic [3:0]  beats;
  logic [3:0]  moves;
  logic [14:0] phase_sum;
  logic [13:0] new_phase;
  logic        centre_word;
  logic [4:0][31:0] ring_cand;
  logic [31:0] ring_head;
  logic [32:0] ring_add;
  logic [31:0] ring_next;
  logic [4:0][31:0] judged;
  logic [31:0] side_limit;
  logic [6:0]  checks;
  logic        judge_last;
  logic        send;
  logic        wait_open;
  logic [3:0]  clk_entry;
  logic [3:0]  clk_ring;
  logic        clk_checks;
  logic        clk_report;
  logic        clk_wait;

  // Track the maximum of the pass, lowest tap among equals
  assign search_word = stream_valid & ~stream_redwell & stream_last;
  assign take_max    = search_word & ((stream_tap == 6'd0) | (stream_nc > best_nc_q));
  assign pass_end    = stream_valid & (stream_tap == LastTap);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_nc_q  <= 32'd0;
      best_tap_q <= 6'd0;
      finish_1_q <= 1'b0;
      finish_2_q <= 1'b0;
      decided_q  <= 1'b0;
    end else begin
      if (take_max) begin
        best_nc_q  <= stream_nc;
        best_tap_q <= stream_tap;
      end
      finish_1_q <= pass_end;
      finish_2_q <= finish_1_q;
      decided_q  <= finish_2_q;
    end
  end

  assign pass_decided = decided_q;

  // Compare the maximum with the threshold and the list
  assign above     = best_nc_q >= threshold;
  assign phase_sum = {1'b0, stream_window} + {9'd0, best_tap_q};
  assign new_phase = phase_sum >= CodePhases ? 14'(phase_sum - CodePhases) : phase_sum[13:0];

  for (genvar i = 0; i < 4; i++) begin : g_beats
    assign beats[i] = ~entry_valid_q[i] | (best_nc_q > entry_sum_q[i]);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      insert_q    <= 1'b0;
      beats_q     <= 4'd0;
      new_phase_q <= 14'd0;
    end else begin
      insert_q    <= finish_1_q & ~stream_redwell & stream_last & above;
      beats_q     <= beats;
      new_phase_q <= new_phase;
    end
  end

  // Insert ahead of the first smaller entry
  // The entries fall in order and empty ones sit at the end, so beats_q is
  // zero up to the insertion point and one from there on.
  assign moves[0] = 1'b0;
  assign moves[3:1] = beats_q[2:0];

  for (genvar i = 0; i < 4; i++) begin : g_entry
    localparam int Above = i > 0 ? i - 1 : 0;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid_q[i] <= 1'b0;
      end else if (list_clear) begin
        entry_valid_q[i] <= 1'b0;
      end else if (insert_q & moves[i]) begin
        entry_valid_q[i] <= entry_valid_q[Above];
      end else if (insert_q & beats_q[i]) begin
        entry_valid_q[i] <= 1'b1;
      end
    end

    // Clock an entry's fields only when it moves down or takes the new one
    // beats_q is also set for every entry that moves down, so it alone marks
    // every entry that changes.
    acq_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (~list_clear & insert_q & beats_q[i]),
      .test_enable (scan_en),
      .gated_clk   (clk_entry[i])
    );

    always_ff @(posedge clk_entry[i] or negedge rst_n) begin
      if (!rst_n) begin
        entry_sum_q[i]   <= 32'd0;
        entry_bin_q[i]   <= 6'd0;
        entry_phase_q[i] <= 14'd0;
      end else if (moves[i]) begin
        entry_sum_q[i]   <= entry_sum_q[Above];
        entry_bin_q[i]   <= entry_bin_q[Above];
        entry_phase_q[i] <= entry_phase_q[Above];
      end else begin
        entry_sum_q[i]   <= best_nc_q;
        entry_bin_q[i]   <= stream_bin;
        entry_phase_q[i] <= new_phase_q;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q <= 3'd0;
    end else if (list_clear) begin
      count_q <= 3'd0;
    end else if (insert_q & (|beats_q) & (count_q != 3'd4)) begin
      count_q <= count_q + 3'd1;
    end
  end

  assign cand_count  = count_q;
  assign cand_bins   = entry_bin_q;
  assign cand_phases = entry_phase_q;

  // Add the centre metrics of a re-dwell into the candidate's sums
  // The five sums of a candidate rotate through one adder, so after the
  // five centre taps each is back in its place.
  assign centre_word = stream_centre;
  assign ring_cand   = ring_q[stream_cand];
  assign ring_head   = ring_cand[0];
  assign ring_add    = {1'b0, ring_head} + {1'b0, stream_metric};
  assign ring_next   = stream_rd_first ? stream_metric : (ring_add[32] ? 32'hFFFF_FFFF : ring_add[31:0]);

  // Clock each candidate's sums only for its own centre words
  for (genvar c = 0; c < 4; c++) begin : g_ring
    acq_clock_gate u_ring_gate (
      .clk         (clk),
      .enable      (centre_word & (stream_cand == 2'(c))),
      .test_enable (scan_en),
      .gated_clk   (clk_ring[c])
    );

    always_ff @(posedge clk_ring[c] or negedge rst_n) begin
      if (!rst_n) begin
        ring_q[c] <= '0;
      end else begin
        ring_q[c] <= {ring_next, ring_cand[4:1]};
      end
    end
  end

  // Judge each candidate in list order
  assign judged     = ring_q[judge_index_q];
  assign side_limit = judged[2] >> side_shift;
  assign checks     = {judged[2] >= rd_threshold,
                       judged[2] >= judged[0],
                       judged[2] >= judged[1],
                       judged[2] >= judged[3],
                       judged[2] >= judged[4],
                       judged[0] <= side_limit,
                       judged[4] <= side_limit};
  assign judge_last = {1'b0, judge_index_q} == count_q - 3'd1;
  assign send       = (judge_state_q == JudgeDecide) & (&checks_q);

  // Take the checks of the judged candidate
  acq_clock_gate u_checks_gate (
    .clk         (clk),
    .enable      (judge_state_q == JudgeCompare),
    .test_enable (scan_en),
    .gated_clk   (clk_checks)
  );

  always_ff @(posedge clk_checks or negedge rst_n) begin
    if (!rst_n) begin
      checks_q <= 7'd0;
    end else begin
      checks_q <= checks;
    end
  end

  // Form the report of a passing candidate
  acq_clock_gate u_report_gate (
    .clk         (clk),
    .enable      (send),
    .test_enable (scan_en),
    .gated_clk   (clk_report)
  );

  always_ff @(posedge clk_report or negedge rst_n) begin
    if (!rst_n) begin
      report_data_q <= 64'd0;
    end else begin
      report_data_q <= {3'd0,
                        judged[2] == 32'hFFFF_FFFF,
                        judge_index_q,
                        judged[2],
                        prn_tag,
                        entry_bin_q[judge_index_q],
                        entry_phase_q[judge_index_q]};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      judge_state_q  <= JudgeIdle;
      judge_index_q  <= 2'd0;
      judge_done_q   <= 1'b0;
      report_valid_q <= 1'b0;
    end else begin
      judge_done_q <= 1'b0;
      case (judge_state_q)
        JudgeIdle: begin
          if (judge_start) begin
            judge_index_q <= 2'd0;
            if (count_q == 3'd0) begin
              judge_state_q <= JudgeFinish;
            end else begin
              judge_state_q <= JudgeCompare;
            end
          end
        end

        JudgeCompare: begin
          judge_state_q <= JudgeDecide;
        end

        JudgeDecide: begin
          if (send) begin
            report_valid_q <= 1'b1;
            judge_state_q  <= JudgeSend;
          end else if (judge_last) begin
            judge_state_q <= JudgeFinish;
          end else begin
            judge_index_q <= judge_index_q + 2'd1;
            judge_state_q <= JudgeCompare;
          end
        end

        JudgeSend: begin
          if (report_ready) begin
            report_valid_q <= 1'b0;
            if (judge_last) begin
              judge_state_q <= JudgeFinish;
            end else begin
              judge_index_q <= judge_index_q + 2'd1;
              judge_state_q <= JudgeCompare;
            end
          end
        end

        JudgeFinish: begin
          judge_done_q  <= 1'b1;
          judge_state_q <= JudgeIdle;
        end

        default: begin
          judge_state_q <= JudgeIdle;
        end
      endcase
    end
  end

  assign judge_done   = judge_done_q;
  assign report_valid = report_valid_q;
  assign report_data  = report_data_q;

  // Count the cycles from the last sample to the decision
  assign wait_open = pass_last_sample | (decision_wait_q != 7'd0);

  acq_clock_gate u_wait_gate (
    .clk         (clk),
    .enable      (wait_open),
    .test_enable (scan_en),
    .gated_clk   (clk_wait)
  );

  always_ff @(posedge clk_wait or negedge rst_n) begin
    if (!rst_n) begin
      decision_wait_q <= 7'd0;
    end else if (pass_last_sample) begin
      decision_wait_q <= 7'd1;
    end else if (decided_q) begin
      decision_wait_q <= 7'd0;
    end else begin
      decision_wait_q <= decision_wait_q + 7'd1;
    end
  end

  // Hold the decision bound once out of reset
  // The check is skipped while rst_n is low or unknown, so a counter that has
  // not yet been reset at power-up does not fire it.
  decision_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) decision_wait_q <= DecisionLimit);

endmodule
