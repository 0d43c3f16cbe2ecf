// Metric and sum memories

module acq_metric #(
  parameter int TAPS = 26
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         pass_redwell,
  input  logic [5:0]   pass_bin,
  input  logic [13:0]  pass_window,
  input  logic         pass_first,
  input  logic         pass_last,
  input  logic [1:0]   pass_cand,
  input  logic         pass_rd_first,
  input  logic         ps_bank,

  input  logic         dump_valid,
  input  logic [5:0]   dump_tap,
  input  logic [63:0]  dump_data,

  output logic [1:0]   ps_en,
  output logic [1:0]   ps_we,
  output logic [17:0]  ps_addr,
  output logic [63:0]  ps_wr_data,
  input  logic [127:0] ps_rd_data,

  output logic         nc_rd_en,
  output logic [8:0]   nc_rd_addr,
  input  logic [31:0]  nc_rd_data,
  output logic         nc_wr_en,
  output logic [8:0]   nc_wr_addr,
  output logic [31:0]  nc_wr_data,

  input  logic         sums_host_req,
  input  logic         sums_host_region,
  input  logic [9:0]   sums_host_index,
  output logic         sums_host_ack,
  output logic [31:0]  sums_host_rdata,

  output logic         stream_valid,
  output logic         stream_centre,
  output logic [5:0]   stream_tap,
  output logic [31:0]  stream_metric,
  output logic [31:0]  stream_nc,
  output logic         stream_redwell,
  output logic         stream_last,
  output logic [1:0]   stream_cand,
  output logic         stream_rd_first,
  output logic [5:0]   stream_bin,
  output logic [13:0]  stream_window
);

  localparam logic [8:0] CellsPerBin = 9'(TAPS);
  localparam logic [5:0] CentreFirst = 6'(TAPS / 2 - 2);
  localparam logic [5:0] CentreLast  = 6'(TAPS / 2 + 2);

  logic        ctx_redwell_q;
  logic        ctx_first_q;
  logic        ctx_last_q;
  logic [1:0]  ctx_cand_q;
  logic        ctx_rd_first_q;
  logic [5:0]  ctx_bin_q;
  logic [13:0] ctx_window_q;
  logic        ctx_bank_q;

  logic        valid_1_q;
  logic [5:0]  tap_1_q;
  logic [8:0]  cell_1_q;
  logic [3:0][15:0] high_high_1_q;
  logic [3:0][16:0] high_low_1_q;
  logic [3:0][15:0] low_low_1_q;

  logic        valid_2_q;
  logic [5:0]  tap_2_q;
  logic [8:0]  cell_2_q;
  logic [3:0][30:0] square_2_q;

  logic        valid_3_q;
  logic [5:0]  tap_3_q;
  logic [8:0]  cell_3_q;
  logic [1:0][31:0] pair_3_q;

  logic        valid_4_q;
  logic [5:0]  tap_4_q;
  logic [8:0]  cell_4_q;
  logic [31:0] metric_4_q;

  logic        valid_5_q;
  logic        centre_5_q;
  logic [5:0]  tap_5_q;
  logic [31:0] metric_5_q;
  logic [31:0] nc_5_q;
  logic        nc_wr_en_q;
  logic [8:0]  nc_wr_addr_q;

  logic [1:0]  ps_en_q;
  logic [1:0]  ps_we_q;
  logic [1:0][8:0] ps_addr_q;
  logic [63:0] ps_wr_data_q;
  logic        nc_rd_en_q;
  logic [8:0]  nc_rd_addr_q;

  logic [2:0]  host_stage_q;
  logic        host_region_q;
  logic        host_half_q;
  logic        host_bank_q;

  logic        first_word;
  logic        word_redwell;
  logic        word_bank;
  logic [8:0]  word_cell;
  logic        search_write;
  logic        search_read;
  logic        nc_busy;
  logic        host_ready;
  logic        host_ps_launch;
  logic        host_nc_launch;
  logic [32:0] metric_sum;
  logic [32:0] nc_add;
  logic [31:0] nc_next;
  logic [63:0] ps_word;
  logic [3:0][15:0] high_high;
  logic [3:0][16:0] high_low;
  logic [3:0][15:0] low_low;
  logic [3:0][30:0] squares;
  logic        clk_context;
  logic        clk_stream;
  logic        clk_ps_data;

  // Take the pass context with the first dump word
  // The scheduler may start the next pass before this one has left the
  // pipeline, so the command fields are held here for the whole dump.
  assign first_word   = dump_valid & (dump_tap == 6'd0);
  assign word_redwell = first_word ? pass_redwell : ctx_redwell_q;
  assign word_bank    = first_word ? ~ps_bank : ctx_bank_q;
  assign word_cell    = first_word ? {3'd0, pass_bin} * CellsPerBin : cell_1_q + 9'd1;
  assign search_write = dump_valid & ~word_redwell;

  acq_clock_gate u_context_gate (
    .clk         (clk),
    .enable      (first_word),
    .test_enable (scan_en),
    .gated_clk   (clk_context)
  );

  always_ff @(posedge clk_context or negedge rst_n) begin
    if (!rst_n) begin
      ctx_redwell_q  <= 1'b0;
      ctx_first_q    <= 1'b0;
      ctx_last_q     <= 1'b0;
      ctx_cand_q     <= 2'd0;
      ctx_rd_first_q <= 1'b0;
      ctx_bin_q      <= 6'd0;
      ctx_window_q   <= 14'd0;
      ctx_bank_q     <= 1'b0;
    end else begin
      ctx_redwell_q  <= pass_redwell;
      ctx_first_q    <= pass_first;
      ctx_last_q     <= pass_last;
      ctx_cand_q     <= pass_cand;
      ctx_rd_first_q <= pass_rd_first;
      ctx_bin_q      <= pass_bin;
      ctx_window_q   <= pass_window;
      ctx_bank_q     <= ~ps_bank;
    end
  end

  // Split each sum into a signed high byte and an unsigned low byte
  for (genvar p = 0; p < 4; p++) begin : g_square
    logic signed [7:0]  high;
    logic signed [8:0]  low;
    logic signed [15:0] product_high;
    logic signed [16:0] product_cross;

    assign high          = dump_data[16 * p + 8 +: 8];
    assign low           = {1'b0, dump_data[16 * p +: 8]};
    assign product_high  = high * high;
    assign product_cross = high * low;
    assign high_high[p]  = product_high;
    assign high_low[p]   = product_cross;
    assign low_low[p]    = dump_data[16 * p +: 8] * dump_data[16 * p +: 8];

    // Weigh the byte products by 2^16, 2^9 and 1
    assign squares[p] = 31'({high_high_1_q[p], 16'd0} + {{6{high_low_1_q[p][16]}}, high_low_1_q[p], 9'd0} + {16'd0, low_low_1_q[p]});
  end

  // Square in two stages, first the byte products
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_1_q     <= 1'b0;
      tap_1_q       <= 6'd0;
      cell_1_q      <= 9'd0;
      high_high_1_q <= '0;
      high_low_1_q  <= '0;
      low_low_1_q   <= '0;
    end else begin
      valid_1_q     <= dump_valid;
      tap_1_q       <= dump_tap;
      cell_1_q      <= word_cell;
      high_high_1_q <= high_high;
      high_low_1_q  <= high_low;
      low_low_1_q   <= low_low;
    end
  end

  // Add the byte products into squares
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_2_q  <= 1'b0;
      tap_2_q    <= 6'd0;
      cell_2_q   <= 9'd0;
      square_2_q <= '0;
    end else begin
      valid_2_q  <= valid_1_q;
      tap_2_q    <= tap_1_q;
      cell_2_q   <= cell_1_q;
      square_2_q <= squares;
    end
  end

  // Sum the squares in pairs, then in full
  assign metric_sum = {1'b0, pair_3_q[0]} + {1'b0, pair_3_q[1]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_3_q  <= 1'b0;
      tap_3_q    <= 6'd0;
      cell_3_q   <= 9'd0;
      pair_3_q   <= '0;
      valid_4_q  <= 1'b0;
      tap_4_q    <= 6'd0;
      cell_4_q   <= 9'd0;
      metric_4_q <= 32'd0;
    end else begin
      valid_3_q   <= valid_2_q;
      tap_3_q     <= tap_2_q;
      cell_3_q    <= cell_2_q;
      pair_3_q[0] <= {1'b0, square_2_q[0]} + {1'b0, square_2_q[1]};
      pair_3_q[1] <= {1'b0, square_2_q[2]} + {1'b0, square_2_q[3]};
      valid_4_q   <= valid_3_q;
      tap_4_q     <= tap_3_q;
      cell_4_q    <= cell_3_q;
      metric_4_q  <= metric_sum[32] ? 32'hFFFF_FFFF : metric_sum[31:0];
    end
  end

  // Add the metric to the non-coherent sum
  // A re-dwell reads no sum, so it passes the metric on in its place.
  assign nc_add  = {1'b0, metric_4_q} + {1'b0, nc_rd_data};
  assign nc_next = (ctx_first_q | ctx_redwell_q) ? metric_4_q : (nc_add[32] ? 32'hFFFF_FFFF : nc_add[31:0]);

  // Flag the centre words of a re-dwell with the stream
  // The flag is decoded here, a stage ahead, so that the validator's sum
  // gates take their enable from a flop.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_5_q  <= 1'b0;
      centre_5_q <= 1'b0;
      nc_wr_en_q <= 1'b0;
    end else begin
      valid_5_q  <= valid_4_q;
      centre_5_q <= valid_4_q & ctx_redwell_q & (tap_4_q >= CentreFirst) & (tap_4_q <= CentreLast);
      nc_wr_en_q <= valid_4_q & ~ctx_redwell_q;
    end
  end

  // Clock the stream word only when a word arrives
  acq_clock_gate u_stream_gate (
    .clk         (clk),
    .enable      (valid_4_q),
    .test_enable (scan_en),
    .gated_clk   (clk_stream)
  );

  always_ff @(posedge clk_stream or negedge rst_n) begin
    if (!rst_n) begin
      tap_5_q      <= 6'd0;
      metric_5_q   <= 32'd0;
      nc_5_q       <= 32'd0;
      nc_wr_addr_q <= 9'd0;
    end else begin
      tap_5_q      <= tap_4_q;
      metric_5_q   <= metric_4_q;
      nc_5_q       <= nc_next;
      nc_wr_addr_q <= cell_4_q;
    end
  end

  assign nc_wr_en   = nc_wr_en_q;
  assign nc_wr_addr = nc_wr_addr_q;
  assign nc_wr_data = nc_5_q;

  // Arbitrate the host against the dump
  // A non-coherent read waits until no search word is left before the write
  // stage, so that it returns the sum after the read-modify-write.
  assign search_read    = valid_1_q & ~ctx_redwell_q & ~ctx_first_q;
  assign nc_busy        = search_write | ((valid_1_q | valid_2_q | valid_3_q | valid_4_q) & ~ctx_redwell_q);
  assign host_ready     = sums_host_req & (host_stage_q == 3'd0);
  assign host_ps_launch = host_ready & ~sums_host_region & ~(search_write & (word_bank == ps_bank));
  assign host_nc_launch = host_ready & sums_host_region & ~nc_busy;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_stage_q  <= 3'd0;
      host_region_q <= 1'b0;
      host_half_q   <= 1'b0;
      host_bank_q   <= 1'b0;
    end else begin
      host_stage_q <= {host_stage_q[1:0], host_ps_launch | host_nc_launch};
      if (host_ready) begin
        host_region_q <= sums_host_region;
        host_half_q   <= sums_host_index[0];
        host_bank_q   <= ps_bank;
      end
    end
  end

  assign ps_word         = host_bank_q ? ps_rd_data[127:64] : ps_rd_data[63:0];
  assign sums_host_ack   = host_stage_q[2];
  assign sums_host_rdata = host_region_q ? nc_rd_data : (host_half_q ? ps_word[63:32] : ps_word[31:0]);

  // Drive the partial-sum RAMs from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ps_en_q   <= 2'd0;
      ps_we_q   <= 2'd0;
      ps_addr_q <= '0;
    end else begin
      ps_en_q <= 2'd0;
      ps_we_q <= 2'd0;
      if (search_write) begin
        ps_en_q[word_bank]   <= 1'b1;
        ps_we_q[word_bank]   <= 1'b1;
        ps_addr_q[word_bank] <= word_cell;
      end
      if (host_ps_launch) begin
        ps_en_q[ps_bank]   <= 1'b1;
        ps_addr_q[ps_bank] <= sums_host_index[9:1];
      end
    end
  end

  // Take every dump word as write data
  // The RAMs read the write data only with ps_we_q, which a re-dwell word
  // never raises, so the data flops may also take re-dwell words and the
  // gate needs only dump_valid.
  acq_clock_gate u_ps_data_gate (
    .clk         (clk),
    .enable      (dump_valid),
    .test_enable (scan_en),
    .gated_clk   (clk_ps_data)
  );

  always_ff @(posedge clk_ps_data or negedge rst_n) begin
    if (!rst_n) begin
      ps_wr_data_q <= 64'd0;
    end else begin
      ps_wr_data_q <= dump_data;
    end
  end

  assign ps_en      = ps_en_q;
  assign ps_we      = ps_we_q;
  assign ps_addr    = ps_addr_q;
  assign ps_wr_data = ps_wr_data_q;

  // Drive the non-coherent read port from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      nc_rd_en_q   <= 1'b0;
      nc_rd_addr_q <= 9'd0;
    end else begin
      nc_rd_en_q <= search_read | host_nc_launch;
      if (search_read) begin
        nc_rd_addr_q <= cell_1_q;
      end else if (host_nc_launch) begin
        nc_rd_addr_q <= sums_host_index[8:0];
      end
    end
  end

  assign nc_rd_en   = nc_rd_en_q;
  assign nc_rd_addr = nc_rd_addr_q;

  assign stream_valid    = valid_5_q;
  assign stream_centre   = centre_5_q;
  assign stream_tap      = tap_5_q;
  assign stream_metric   = metric_5_q;
  assign stream_nc       = nc_5_q;
  assign stream_redwell  = ctx_redwell_q;
  assign stream_last     = ctx_last_q;
  assign stream_cand     = ctx_cand_q;
  assign stream_rd_first = ctx_rd_first_q;
  assign stream_bin      = ctx_bin_q;
  assign stream_window   = ctx_window_q;

endmodule
