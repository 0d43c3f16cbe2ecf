// Correlator tap array

module acq_correlator #(
  parameter int TAPS = 26
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            mixed_valid,
  input  logic            mixed_last,
  input  logic [4:0]      mixed_i,
  input  logic [4:0]      mixed_q,
  input  logic [TAPS-1:0] replica_sin,
  input  logic [TAPS-1:0] replica_cos,
  input  logic [1:0]      dump_shift,

  output logic            pass_last_sample,
  output logic            pass_acc_free,

  output logic            dump_valid,
  output logic [5:0]      dump_tap,
  output logic [63:0]     dump_data
);

  localparam int GroupTaps = 8;
  localparam int Groups    = (TAPS + GroupTaps - 1) / GroupTaps;
  localparam logic [5:0] LastTap = 6'(TAPS - 1);

  logic        bcast_valid_q;
  logic        bcast_last_q;
  logic [4:0]  bcast_i_q;
  logic [4:0]  bcast_q_q;

  logic        dumping_q;
  logic [5:0]  dump_count_q;
  logic        dump_take_q;
  logic [5:0]  dump_index_q;
  logic        last_sample_q;
  logic        acc_free_q;
  logic        dump_valid_q;
  logic [5:0]  dump_tap_q;
  logic [63:0] dump_data_q;

  logic [75:0] tap_sums [TAPS+1];
  logic [63:0] dump_word;
  logic        clk_dump;

  // Register the sample broadcast, first level
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bcast_valid_q <= 1'b0;
      bcast_last_q  <= 1'b0;
      bcast_i_q     <= 5'd0;
      bcast_q_q     <= 5'd0;
    end else begin
      bcast_valid_q <= mixed_valid;
      bcast_last_q  <= mixed_valid & mixed_last;
      bcast_i_q     <= mixed_i;
      bcast_q_q     <= mixed_q;
    end
  end

  // Count the dump, one tap a cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dumping_q     <= 1'b0;
      dump_count_q  <= 6'd0;
      dump_take_q   <= 1'b0;
      dump_index_q  <= 6'd0;
      last_sample_q <= 1'b0;
      acc_free_q    <= 1'b0;
    end else begin
      if (bcast_valid_q & bcast_last_q) begin
        dumping_q    <= 1'b1;
        dump_count_q <= 6'd0;
      end else if (dumping_q) begin
        dump_count_q <= dump_count_q + 6'd1;
        if (dump_count_q == LastTap) begin
          dumping_q <= 1'b0;
        end
      end
      dump_take_q   <= dumping_q;
      dump_index_q  <= dump_count_q;
      last_sample_q <= dumping_q & (dump_count_q == 6'd0);
      acc_free_q    <= dumping_q & (dump_count_q == LastTap);
    end
  end

  assign pass_last_sample = last_sample_q;
  assign pass_acc_free    = acc_free_q;

  // Feed zeros behind the last tap
  // The dump shifts them into every tap, which clears the array for the next pass.
  assign tap_sums[TAPS] = 76'd0;

  // Register the broadcast again for each group of taps
  for (genvar g = 0; g < Groups; g++) begin : g_group
    localparam int First = g * GroupTaps;
    localparam int Count = TAPS - First < GroupTaps ? TAPS - First : GroupTaps;

    (* keep *) logic       group_valid_q;
    (* keep *) logic       group_dump_q;
    (* keep *) logic [4:0] group_i_q;
    (* keep *) logic [4:0] group_q_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        group_valid_q <= 1'b0;
        group_dump_q  <= 1'b0;
        group_i_q     <= 5'd0;
        group_q_q     <= 5'd0;
      end else begin
        group_valid_q <= bcast_valid_q;
        group_dump_q  <= dumping_q;
        group_i_q     <= bcast_i_q;
        group_q_q     <= bcast_q_q;
      end
    end

    for (genvar t = 0; t < Count; t++) begin : g_tap
      acq_tap u_tap (
        .clk          (clk),
        .rst_n        (rst_n),
        .sample_valid (group_valid_q),
        .sample_i     (group_i_q),
        .sample_q     (group_q_q),
        .replica_sin  (replica_sin[First + t]),
        .replica_cos  (replica_cos[First + t]),
        .dump_shift   (group_dump_q),
        .sums_in      (tap_sums[First + t + 1]),
        .sums         (tap_sums[First + t])
      );
    end
  end

  // Scale and saturate the word leaving tap 0
  for (genvar p = 0; p < 4; p++) begin : g_part
    logic signed [18:0] sum;
    logic signed [18:0] scaled;
    logic               in_range;
    assign sum              = tap_sums[0][19 * p +: 19];
    assign scaled           = sum >>> dump_shift;
    assign in_range         = (&scaled[18:15]) | ~(|scaled[18:15]);
    assign dump_word[16 * p +: 16] = in_range ? scaled[15:0] : {scaled[18], {15{~scaled[18]}}};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dump_valid_q <= 1'b0;
    end else begin
      dump_valid_q <= dump_take_q;
    end
  end

  acq_clock_gate u_dump_gate (
    .clk         (clk),
    .enable      (dump_take_q),
    .test_enable (scan_en),
    .gated_clk   (clk_dump)
  );

  always_ff @(posedge clk_dump or negedge rst_n) begin
    if (!rst_n) begin
      dump_tap_q  <= 6'd0;
      dump_data_q <= 64'd0;
    end else begin
      dump_tap_q  <= dump_index_q;
      dump_data_q <= dump_word;
    end
  end

  assign dump_valid = dump_valid_q;
  assign dump_tap   = dump_tap_q;
  assign dump_data  = dump_data_q;

endmodule
