// Snapshot capture

module acq_capture (
  input  logic        clk_adc_root,
  input  logic        clk_capture,
  input  logic        rst_n,
  input  logic        core_rst_n,
  input  logic        scan_en,
  input  logic [1:0]  fe_i,
  input  logic [1:0]  fe_q,
  input  logic        fe_strobe,
  input  logic        cap_req,
  input  logic [10:0] snap_len,
  input  logic        lost_ack,
  output logic        cap_ack,
  output logic        cap_busy,
  output logic        cap_lost,
  output logic        capture_ready,
  output logic        en_capture,
  output logic [3:0]  cap_wr_en,
  output logic [8:0]  cap_wr_addr,
  output logic [31:0] cap_wr_data
);

  localparam logic [13:0] SamplesPerCode = 14'd16368;

  logic [3:0]  sample_q;
  logic        strobe_q;
  logic [13:0] sample_count_q;
  logic        request_seen;
  logic        armed_q;
  logic        capturing_q;
  logic        finishing_q;
  logic        ack_q;
  logic        busy_q;
  logic        lost_q;
  logic        ready_q;
  logic        enable_q;
  logic [10:0] last_word_q;

  logic [2:0]  lane_q;
  logic [10:0] word_q;
  logic [27:0] shift_q;
  logic [3:0]  wr_en_q;
  logic [8:0]  wr_addr_q;
  logic [31:0] wr_data_q;

  logic        count_zero;
  logic        take;
  logic [2:0]  lane;
  logic [10:0] word;
  logic        word_full;
  logic        last_sample;
  logic        idle;
  logic        armed_next;
  logic        capturing_next;
  logic        finishing_next;
  logic        ack_next;
  logic        lost_ack_seen;
  logic        lost_next;
  logic        word_store;
  logic        clk_count;
  logic        clk_last_word;
  logic        clk_pack;
  logic        clk_store;

  // Register the front end
  always_ff @(posedge clk_adc_root or negedge rst_n) begin
    if (!rst_n) begin
      sample_q <= 4'd0;
      strobe_q <= 1'b0;
    end else begin
      sample_q <= {fe_i, fe_q};
      strobe_q <= fe_strobe;
    end
  end

  // Show the core that this domain is out of reset
  always_ff @(posedge clk_adc_root or negedge rst_n) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= 1'b1;
    end
  end

  // Count strobes modulo one code period
  acq_clock_gate u_count_gate (
    .clk         (clk_adc_root),
    .enable      (strobe_q),
    .test_enable (scan_en),
    .gated_clk   (clk_count)
  );

  always_ff @(posedge clk_count or negedge rst_n) begin
    if (!rst_n) begin
      sample_count_q <= 14'd0;
    end else if (sample_count_q == SamplesPerCode - 14'd1) begin
      sample_count_q <= 14'd0;
    end else begin
      sample_count_q <= sample_count_q + 14'd1;
    end
  end

  acq_sync u_request_sync (
    .clk   (clk_adc_root),
    .rst_n (rst_n),
    .d     (cap_req),
    .q     (request_seen)
  );

  // Decide which strobes are stored
  assign count_zero  = sample_count_q == 14'd0;
  assign take        = strobe_q & request_seen & (capturing_q | (armed_q & count_zero));
  assign lane        = armed_q ? 3'd0 : lane_q;
  assign word        = armed_q ? 11'd0 : word_q;
  assign word_full   = lane == 3'd7;
  assign last_sample = word_full & (word == last_word_q);

  // Hold the reset event until the core acknowledges it
  // The flag is set by this domain's reset and stays up until the core's
  // acknowledge is seen with the request low, so a reset that falls while
  // clk_core has no edges is still seen, and a request made before the reset
  // never starts a capture after it.
  acq_sync u_lost_ack_sync (
    .clk   (clk_adc_root),
    .rst_n (rst_n),
    .d     (lost_ack),
    .q     (lost_ack_seen)
  );

  assign lost_next = lost_q & ~(lost_ack_seen & ~request_seen);

  always_ff @(posedge clk_adc_root or negedge rst_n) begin
    if (!rst_n) begin
      lost_q <= 1'b1;
    end else begin
      lost_q <= lost_next;
    end
  end

  // Step the capture handshake
  assign idle           = ~armed_q & ~capturing_q & ~finishing_q & ~ack_q;
  assign armed_next     = request_seen & ~lost_q & (idle | (armed_q & ~take));
  assign capturing_next = (take & ~last_sample) | (request_seen & capturing_q & ~take);
  assign finishing_next = take & last_sample;
  assign ack_next       = request_seen & (finishing_q | ack_q);

  always_ff @(posedge clk_adc_root or negedge rst_n) begin
    if (!rst_n) begin
      armed_q     <= 1'b0;
      capturing_q <= 1'b0;
      finishing_q <= 1'b0;
      ack_q       <= 1'b0;
      enable_q    <= 1'b0;
    end else begin
      armed_q     <= armed_next;
      capturing_q <= capturing_next;
      finishing_q <= finishing_next;
      ack_q       <= ack_next;
      enable_q    <= armed_next | capturing_next | finishing_next;
    end
  end

  // Show the core when this side is not idle
  // A core reset sets the level until this domain has seen two edges after
  // the release, so the core's first request waits until a request raised
  // before the reset has been seen low.
  always_ff @(posedge clk_adc_root or negedge core_rst_n) begin
    if (!core_rst_n) begin
      busy_q <= 1'b1;
    end else begin
      busy_q <= lost_next | request_seen | armed_next | capturing_next | finishing_next | ack_next;
    end
  end

  // Hold the last word index of the request
  acq_clock_gate u_last_word_gate (
    .clk         (clk_adc_root),
    .enable      (idle & request_seen),
    .test_enable (scan_en),
    .gated_clk   (clk_last_word)
  );

  always_ff @(posedge clk_last_word or negedge rst_n) begin
    if (!rst_n) begin
      last_word_q <= 11'd0;
    end else begin
      last_word_q <= snap_len - 11'd1;
    end
  end

  // Pack eight samples a word
  // take and word_full decode the sample count and the handshake state in
  // a few gates, which the 61 ns capture clock leaves ample time for.
  assign word_store = take & word_full;

  acq_clock_gate u_pack_gate (
    .clk         (clk_capture),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (clk_pack)
  );

  always_ff @(posedge clk_pack or negedge rst_n) begin
    if (!rst_n) begin
      lane_q  <= 3'd0;
      word_q  <= 11'd0;
      shift_q <= 28'd0;
    end else begin
      shift_q <= {sample_q, shift_q[27:4]};
      if (word_full) begin
        lane_q <= 3'd0;
        word_q <= word + 11'd1;
      end else begin
        lane_q <= lane + 3'd1;
        word_q <= word;
      end
    end
  end

  // Write each full word
  always_ff @(posedge clk_capture or negedge rst_n) begin
    if (!rst_n) begin
      wr_en_q <= 4'd0;
    end else begin
      wr_en_q <= word_store ? 4'd1 << word[10:9] : 4'd0;
    end
  end

  acq_clock_gate u_store_gate (
    .clk         (clk_capture),
    .enable      (word_store),
    .test_enable (scan_en),
    .gated_clk   (clk_store)
  );

  always_ff @(posedge clk_store or negedge rst_n) begin
    if (!rst_n) begin
      wr_addr_q <= 9'd0;
      wr_data_q <= 32'd0;
    end else begin
      wr_addr_q <= word[8:0];
      wr_data_q <= {sample_q, shift_q};
    end
  end

  assign cap_ack       = ack_q;
  assign cap_busy      = busy_q;
  assign cap_lost      = lost_q;
  assign capture_ready = ready_q;
  assign en_capture    = enable_q;
  assign cap_wr_en     = wr_en_q;
  assign cap_wr_addr   = wr_addr_q;
  assign cap_wr_data   = wr_data_q;

endmodule
