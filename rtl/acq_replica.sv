// Code replica and delay line

module acq_replica #(
  parameter int TAPS = 26
) (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            pass_start,
  input  logic [13:0]     pass_window,
  input  logic            code_bank,

  input  logic            mixed_valid,
  output logic [TAPS-1:0] replica_sin,
  output logic [TAPS-1:0] replica_cos,

  output logic [1:0]      code_en,
  output logic [1:0]      code_we,
  output logic [15:0]     code_addr,
  output logic [15:0]     code_wr_data,
  input  logic [31:0]     code_rd_data,

  input  logic            code_host_req,
  input  logic            code_host_we,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [9:0]      code_host_index,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [15:0]     code_host_wdata,
  output logic            code_host_ack,
  output logic [31:0]     code_host_rdata
);

  localparam logic [14:0] CodePhases = 15'd16368;
  localparam logic [11:0] LastChip   = 12'd4091;
  localparam logic [7:0]  LastWord   = 8'd255;

  typedef enum logic [2:0] {
    FetchNone,
    FetchLow,
    FetchHigh,
    FetchCurrent,
    FetchFollowing
  } fetch_t;

  logic [1:0]      code_en_q;
  logic [1:0]      code_we_q;
  logic [1:0][7:0] code_addr_q;
  logic [15:0]     code_wr_data_q;

  logic [2:0]      load_step_q;
  fetch_t          fetch_1_q;
  fetch_t          fetch_2_q;
  fetch_t          fetch_3_q;
  logic [2:0]      fetch_bank_q;
  logic [15:0]     word_low_q;

  logic [11:0]     gen_chip_q;
  logic [1:0]      gen_quarter_q;
  logic [15:0]     gen_word_q;
  logic [15:0]     gen_next_q;

  logic            shift_q;
  logic [TAPS-1:0] line_sin_q;
  logic [TAPS-1:0] line_cos_q;

  logic            host_bank_q;
  logic [2:0]      host_stage_q;

  logic [7:0]      start_word;
  logic [14:0]     gen_start_sum;
  logic [13:0]     gen_start;
  logic            search_read;
  logic [7:0]      search_addr;
  fetch_t          search_fetch;
  logic            line_shift;
  logic            chip_end;
  logic            word_end;
  logic [11:0]     next_chip;
  logic            gen_chip_bit;
  logic            gen_sin;
  logic            gen_cos;
  logic [15:0]     search_data;
  logic [31:0]     chips_aligned;
  logic [31:0]     chips_shifted;
  logic [TAPS-1:0] load_sin;
  logic [TAPS-1:0] load_cos;
  logic            host_launch;
  logic            host_bank;
  logic            chip_load;
  logic            clk_chip;
  logic            clk_word_low;
  logic            clk_gen_next;
  logic            clk_host_data;

  assign start_word = pass_window[13:6];

  // Shift one cycle after the mixer output
  // The correlator registers the sample twice before its taps and the
  // replica once, which keeps the line in step with the samples.
  assign line_shift = shift_q;

  // Place the generator just above the window
  assign gen_start_sum = {1'b0, pass_window} + 15'(TAPS);
  assign gen_start     = gen_start_sum >= CodePhases ? 14'(gen_start_sum - CodePhases) : gen_start_sum[13:0];

  // Step the generator one phase a shift
  assign chip_end     = gen_quarter_q == 2'd3;
  assign word_end     = chip_end & ((gen_chip_q[3:0] == 4'd15) | (gen_chip_q == LastChip));
  assign next_chip    = gen_chip_q == LastChip ? 12'd0 : gen_chip_q + 12'd1;
  assign gen_chip_bit = gen_word_q[gen_chip_q[3:0]];
  assign gen_sin      = gen_chip_bit ^ gen_quarter_q[1];
  assign gen_cos      = gen_chip_bit ^ gen_quarter_q[1] ^ gen_quarter_q[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      gen_quarter_q <= 2'd0;
      gen_word_q    <= 16'd0;
    end else if (pass_start) begin
      gen_quarter_q <= gen_start[1:0];
    end else if (line_shift) begin
      gen_quarter_q <= gen_quarter_q + 2'd1;
      if (word_end) begin
        gen_word_q <= gen_next_q;
      end
    end else if (fetch_3_q == FetchCurrent) begin
      gen_word_q <= search_data;
    end
  end

  // Clock the chip count at the pass start and at each chip end
  assign chip_load = pass_start | (line_shift & chip_end);

  acq_clock_gate u_chip_gate (
    .clk         (clk),
    .enable      (chip_load),
    .test_enable (scan_en),
    .gated_clk   (clk_chip)
  );

  always_ff @(posedge clk_chip or negedge rst_n) begin
    if (!rst_n) begin
      gen_chip_q <= 12'd0;
    end else if (pass_start) begin
      gen_chip_q <= gen_start[13:2];
    end else begin
      gen_chip_q <= next_chip;
    end
  end

  // Sequence the search reads
  always_comb begin
    search_read  = 1'b0;
    search_addr  = start_word;
    search_fetch = FetchNone;
    if (pass_start) begin
      search_read  = 1'b1;
      search_fetch = FetchLow;
    end else if (load_step_q == 3'd1) begin
      search_read  = 1'b1;
      search_addr  = start_word + 8'd1;
      search_fetch = FetchHigh;
    end else if (load_step_q == 3'd2) begin
      search_read  = 1'b1;
      search_addr  = gen_chip_q[11:4];
      search_fetch = FetchCurrent;
    end else if (load_step_q == 3'd3) begin
      search_read  = 1'b1;
      search_addr  = gen_chip_q[11:4] + 8'd1;
      search_fetch = FetchFollowing;
    end else if (line_shift & word_end) begin
      search_read  = 1'b1;
      search_addr  = next_chip[11:4] + 8'd1;
      search_fetch = FetchFollowing;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_step_q <= 3'd0;
    end else if (pass_start) begin
      load_step_q <= 3'd1;
    end else if (load_step_q != 3'd0) begin
      load_step_q <= load_step_q == 3'd3 ? 3'd0 : load_step_q + 3'd1;
    end
  end

  // Follow each search read to its data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_1_q    <= FetchNone;
      fetch_2_q    <= FetchNone;
      fetch_3_q    <= FetchNone;
      fetch_bank_q <= 3'd0;
    end else begin
      fetch_1_q    <= search_fetch;
      fetch_2_q    <= fetch_1_q;
      fetch_3_q    <= fetch_2_q;
      fetch_bank_q <= {fetch_bank_q[1:0], code_bank};
    end
  end

  assign search_data = fetch_bank_q[2] ? code_rd_data[31:16] : code_rd_data[15:0];

  // Keep the first window word and the next generator word
  acq_clock_gate u_word_low_gate (
    .clk         (clk),
    .enable      (fetch_3_q == FetchLow),
    .test_enable (scan_en),
    .gated_clk   (clk_word_low)
  );

  always_ff @(posedge clk_word_low or negedge rst_n) begin
    if (!rst_n) begin
      word_low_q <= 16'd0;
    end else begin
      word_low_q <= search_data;
    end
  end

  acq_clock_gate u_gen_next_gate (
    .clk         (clk),
    .enable      (fetch_3_q == FetchFollowing),
    .test_enable (scan_en),
    .gated_clk   (clk_gen_next)
  );

  always_ff @(posedge clk_gen_next or negedge rst_n) begin
    if (!rst_n) begin
      gen_next_q <= 16'd0;
    end else begin
      gen_next_q <= search_data;
    end
  end

  // Align the chips of the window start
  // Word 255 holds only 12 chips, so the next word follows at bit 12.
  assign chips_aligned = start_word == LastWord ? {4'd0, search_data, word_low_q[11:0]} : {search_data, word_low_q};
  assign chips_shifted = chips_aligned >> pass_window[5:2];

  // Form the replica of every stage
  for (genvar k = 0; k < TAPS; k++) begin : g_load
    logic [6:0] offset;
    logic       chip;
    assign offset      = 7'(pass_window[1:0]) + 7'(k);
    assign chip        = chips_shifted[offset[6:2]];
    assign load_sin[k] = chip ^ offset[1];
    assign load_cos[k] = chip ^ offset[1] ^ offset[0];
  end

  // Load the line in parallel, then shift it once a sample
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shift_q    <= 1'b0;
      line_sin_q <= '0;
      line_cos_q <= '0;
    end else begin
      shift_q <= mixed_valid;
      if (fetch_3_q == FetchHigh) begin
        line_sin_q <= load_sin;
        line_cos_q <= load_cos;
      end else if (line_shift) begin
        line_sin_q <= {gen_sin, line_sin_q[TAPS-1:1]};
        line_cos_q <= {gen_cos, line_cos_q[TAPS-1:1]};
      end
    end
  end

  assign replica_sin = line_sin_q;
  assign replica_cos = line_cos_q;

  // Serve the host from the bank that the search does not read
  assign host_launch = code_host_req & (host_stage_q == 3'd0);
  assign host_bank   = ~code_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      host_stage_q <= 3'd0;
      host_bank_q  <= 1'b0;
    end else begin
      host_stage_q <= {host_stage_q[1:0], host_launch};
      if (host_launch) begin
        host_bank_q <= host_bank;
      end
    end
  end

  assign code_host_ack   = host_stage_q[2];
  assign code_host_rdata = {16'd0, host_bank_q ? code_rd_data[31:16] : code_rd_data[15:0]};

  // Drive the code RAMs from flops
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      code_en_q      <= 2'd0;
      code_we_q      <= 2'd0;
      code_addr_q[0] <= 8'd0;
      code_addr_q[1] <= 8'd0;
    end else begin
      code_en_q <= 2'd0;
      code_we_q <= 2'd0;
      if (search_read) begin
        code_en_q[code_bank]   <= 1'b1;
        code_addr_q[code_bank] <= search_addr;
      end
      if (host_launch) begin
        code_en_q[host_bank]   <= 1'b1;
        code_we_q[host_bank]   <= code_host_we;
        code_addr_q[host_bank] <= code_host_index[7:0];
      end
    end
  end

  acq_clock_gate u_host_data_gate (
    .clk         (clk),
    .enable      (host_launch),
    .test_enable (scan_en),
    .gated_clk   (clk_host_data)
  );

  always_ff @(posedge clk_host_data or negedge rst_n) begin
    if (!rst_n) begin
      code_wr_data_q <= 16'd0;
    end else begin
      code_wr_data_q <= code_host_wdata;
    end
  end

  assign code_en      = code_en_q;
  assign code_we      = code_we_q;
  assign code_addr    = code_addr_q;
  assign code_wr_data = code_wr_data_q;

endmodule
