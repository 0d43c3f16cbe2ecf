// Peak validation

module acq_validate #(
  parameter int TAPS = 26
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        stream_valid,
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
  localparam logic [5:0]  CentreFirst   = 6'(TAPS / 2 - 2);
  localparam logic [5:0]  CentreLast    = 6'(TAPS / 2 + 2);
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
        entry_sum_q[i]   <= 32'd0;
        entry_bin_q[i]   <= 6'd0;
        entry_phase_q[i] <= 14'd0;
      end else if (list_clear) begin
        entry_valid_q[i] <= 1'b0;
      end else if (insert_q & moves[i]) begin
        entry_valid_q[i] <= entry_valid_q[Above];
        entry_sum_q[i]   <= entry_sum_q[Above];
        entry_bin_q[i]   <= entry_bin_q[Above];
        entry_phase_q[i] <= entry_phase_q[Above];
      end else if (insert_q & beats_q[i]) begin
        entry_valid_q[i] <= 1'b1;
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
  assign centre_word = stream_valid & stream_redwell & (stream_tap >= CentreFirst) & (stream_tap <= CentreLast);
  assign ring_cand   = ring_q[stream_cand];
  assign ring_head   = ring_cand[0];
  assign ring_add    = {1'b0, ring_head} + {1'b0, stream_metric};
  assign ring_next   = stream_rd_first ? stream_metric : (ring_add[32] ? 32'hFFFF_FFFF : ring_add[31:0]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_q <= '0;
    end else if (centre_word) begin
      for (int index = 0; index < 4; index++) begin
        if (stream_cand == 2'(index)) begin
          ring_q[index] <= {ring_next, ring_cand[4:1]};
        end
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      judge_state_q  <= JudgeIdle;
      judge_index_q  <= 2'd0;
      checks_q       <= 7'd0;
      judge_done_q   <= 1'b0;
      report_valid_q <= 1'b0;
      report_data_q  <= 64'd0;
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
          checks_q      <= checks;
          judge_state_q <= JudgeDecide;
        end

        JudgeDecide: begin
          if (&checks_q) begin
            report_valid_q <= 1'b1;
            report_data_q  <= {3'd0,
                               judged[2] == 32'hFFFF_FFFF,
                               judge_index_q,
                               judged[2],
                               prn_tag,
                               entry_bin_q[judge_index_q],
                               entry_phase_q[judge_index_q]};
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
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_wait_q <= 7'd0;
    end else begin
      if (pass_last_sample) begin
        decision_wait_q <= 7'd1;
      end else if (decided_q) begin
        decision_wait_q <= 7'd0;
      end else if (decision_wait_q != 7'd0) begin
        decision_wait_q <= decision_wait_q + 7'd1;
      end
    end
  end

  // Hold the decision bound once out of reset
  // The check is skipped while rst_n is low or unknown, so a counter that has
  // not yet been reset at power-up does not fire it.
  decision_bound: assert property (@(posedge clk) disable iff (rst_n !== 1'b1) decision_wait_q <= DecisionLimit);

endmodule
