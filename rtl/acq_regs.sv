// Register port and registers

module acq_regs #(
  parameter int TAPS = 26
) (
  input  logic        clk,
  input  logic        clk_regfile,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        reg_req,
  input  logic        reg_we,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,
  output logic        reg_irq,

  output logic        en_regfile,

  output logic [10:0] snap_len,
  output logic [3:0]  nc_count,
  output logic [5:0]  bin_count,
  output logic [31:0] dopp_first,
  output logic [31:0] dopp_step,
  output logic [13:0] window,
  output logic [31:0] threshold,
  output logic [31:0] rd_threshold,
  output logic [1:0]  dump_shift,
  output logic [1:0]  side_shift,
  output logic [5:0]  prn_tag,

  output logic        start_cmd,
  output logic        capture_cmd,
  output logic        use_held,
  output logic        snap_len_changed,

  input  logic        busy,
  input  logic        capturing,
  input  logic        snap_valid,
  input  logic        adc_in_reset,
  input  logic        pll_active,
  input  logic        tcxo_active,
  input  logic        code_bank,
  input  logic        ps_bank,
  input  logic [2:0]  fifo_level,
  input  logic [3:0]  snapshot,
  input  logic [5:0]  bin,
  input  logic [2:0]  cand_count,
  input  logic [15:0] pass_count,

  input  logic        done_event,
  input  logic        capture_done_event,
  input  logic        report_event,
  input  logic        snap_lost_event,

  output logic        code_host_req,
  output logic        code_host_we,
  output logic [9:0]  code_host_index,
  output logic [15:0] code_host_wdata,
  input  logic        code_host_ack,
  input  logic [31:0] code_host_rdata,

  output logic        sums_host_req,
  output logic        sums_host_region,
  output logic [9:0]  sums_host_index,
  input  logic        sums_host_ack,
  input  logic [31:0] sums_host_rdata
);

  localparam int BinsMax = 512 / TAPS;

  localparam logic [7:0] AddrId          = 8'h00;
  localparam logic [7:0] AddrCtrl        = 8'h01;
  localparam logic [7:0] AddrStatus      = 8'h02;
  localparam logic [7:0] AddrIrqStatus   = 8'h03;
  localparam logic [7:0] AddrIrqEnable   = 8'h04;
  localparam logic [7:0] AddrSnapLen     = 8'h05;
  localparam logic [7:0] AddrNcCount     = 8'h06;
  localparam logic [7:0] AddrBinCount    = 8'h07;
  localparam logic [7:0] AddrDoppFirst   = 8'h08;
  localparam logic [7:0] AddrDoppStep    = 8'h09;
  localparam logic [7:0] AddrWindow      = 8'h0A;
  localparam logic [7:0] AddrThreshold   = 8'h0B;
  localparam logic [7:0] AddrRdThreshold = 8'h0C;
  localparam logic [7:0] AddrShifts      = 8'h0D;
  localparam logic [7:0] AddrPrnTag      = 8'h0E;
  localparam logic [7:0] AddrPassCount   = 8'h0F;
  localparam logic [7:0] AddrMemAddr     = 8'h10;
  localparam logic [7:0] AddrMemData     = 8'h11;

  logic        req_q;
  logic        we_q;
  logic [7:0]  addr_q;
  logic [31:0] wdata_q;

  logic        ack_q;
  logic        ack_prev_q;
  logic [31:0] rdata_q;
  logic        irq_q;
  logic        mem_wait_q;
  logic        en_regfile_q;
  logic        start_q;
  logic        capture_q;
  logic        use_held_q;
  logic        snap_len_changed_q;

  logic [4:0]  irq_status_q;
  logic [4:0]  irq_enable_q;
  logic [1:0]  region_q;
  logic [9:0]  index_q;
  logic        code_req_q;
  logic        code_we_q;
  logic        sums_req_q;
  logic        sums_region_q;

  logic [10:0] snap_len_q;
  logic [3:0]  nc_count_q;
  logic [5:0]  bin_count_q;
  logic [31:0] dopp_first_q;
  logic [31:0] dopp_step_q;
  logic [13:0] window_q;
  logic [31:0] threshold_q;
  logic [31:0] rd_threshold_q;
  logic [1:0]  dump_shift_q;
  logic [1:0]  side_shift_q;
  logic [5:0]  prn_tag_q;

  logic [1:0]  clock_active;
  logic        accept;
  logic        locked_addr;
  logic        locked_refused;
  logic        snap_len_write;
  logic        config_addr;
  logic        mem_access;
  logic        mem_to_unit;
  logic        mem_refused;
  logic        host_ack;
  logic        settings_bad;
  logic        command_refused;
  logic        start_write;
  logic        capture_write;
  logic        cmd_error;
  logic [4:0]  irq_clear;
  logic [4:0]  irq_events;
  logic [31:0] status_word;
  logic [31:0] read_word;
  logic        rdata_load;
  logic        clk_rdata;
  logic [10:0] clk_word;

  // Sample the port
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_q   <= 1'b0;
      we_q    <= 1'b0;
      addr_q  <= 8'd0;
      wdata_q <= 32'd0;
    end else begin
      req_q   <= reg_req;
      we_q    <= reg_we;
      addr_q  <= reg_addr;
      wdata_q <= reg_wdata;
    end
  end

  // Keep tracking the clock switch through a core reset, so that
  // STATUS is right at the first access after the release.
  acq_sync #(
    .WIDTH (2)
  ) u_clock_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     ({tcxo_active, pll_active}),
    .q     (clock_active)
  );

  // Decode the access
  assign accept      = req_q & ~ack_q & ~ack_prev_q & ~mem_wait_q;
  assign locked_addr = (addr_q >= AddrSnapLen) & (addr_q <= AddrPrnTag);
  assign config_addr = locked_addr | (addr_q == AddrIrqEnable);
  assign mem_access  = addr_q == AddrMemData;
  assign mem_to_unit = mem_access & ((region_q == 2'd0) | (~we_q & (region_q != 2'd3)));
  assign mem_refused = mem_access & we_q & (region_q != 2'd0);
  assign host_ack    = (code_req_q & code_host_ack) | (sums_req_q & sums_host_ack);

  // Check a command against the settings
  assign settings_bad = (snap_len_q == 11'd0) | (snap_len_q > 11'd2046) | (nc_count_q == 4'd0) | (bin_count_q == 6'd0) | (32'(bin_count_q) > BinsMax) | (window_q > 14'd16367);
  assign command_refused = busy | capturing | settings_bad | (wdata_q[3] & ~snap_valid);
  assign start_write     = accept & we_q & (addr_q == AddrCtrl) & wdata_q[0];
  assign capture_write   = accept & we_q & (addr_q == AddrCtrl) & ~wdata_q[0] & wdata_q[1];

  // Lock SNAP_LEN during a standalone capture as well, because the capture
  // and a later held-snapshot search take their length from it.
  assign locked_refused = locked_addr & (busy | (capturing & (addr_q == AddrSnapLen)));
  assign snap_len_write = accept & we_q & (addr_q == AddrSnapLen) & ~locked_refused;

  assign cmd_error = ((start_write | capture_write) & command_refused) | (accept & we_q & locked_refused) | (accept & mem_refused);

  // Hand out commands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_q            <= 1'b0;
      capture_q          <= 1'b0;
      use_held_q         <= 1'b0;
      snap_len_changed_q <= 1'b0;
    end else begin
      start_q            <= start_write & ~command_refused;
      capture_q          <= capture_write & ~command_refused;
      snap_len_changed_q <= snap_len_write & (wdata_q[10:0] != snap_len_q);
      if (start_write) begin
        use_held_q <= wdata_q[3];
      end
    end
  end

  // Collect the interrupts
  assign irq_events = {cmd_error, snap_lost_event, report_event, capture_done_event, done_event};
  assign irq_clear  = (accept & we_q & (addr_q == AddrIrqStatus)) ? wdata_q[4:0] : 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      irq_status_q <= 5'd0;
      irq_q        <= 1'b0;
    end else begin
      irq_status_q <= (irq_status_q & ~irq_clear) | irq_events;
      irq_q        <= |(irq_status_q & irq_enable_q);
    end
  end

  // Assemble the status word
  always_comb begin
    status_word        = 32'd0;
    status_word[0]     = busy;
    status_word[1]     = capturing;
    status_word[2]     = snap_valid;
    status_word[3]     = adc_in_reset;
    status_word[4]     = clock_active[0];
    status_word[5]     = clock_active[1];
    status_word[6]     = code_bank;
    status_word[7]     = ps_bank;
    status_word[10:8]  = fifo_level;
    status_word[15:12] = snapshot;
    status_word[21:16] = bin;
    status_word[26:24] = cand_count;
  end

  // Select the read data
  always_comb begin
    case (addr_q)
      AddrId:          read_word = {16'hC0A1, 8'h01, 8'(TAPS)};
      AddrStatus:      read_word = status_word;
      AddrIrqStatus:   read_word = {27'd0, irq_status_q};
      AddrIrqEnable:   read_word = {27'd0, irq_enable_q};
      AddrSnapLen:     read_word = {21'd0, snap_len_q};
      AddrNcCount:     read_word = {28'd0, nc_count_q};
      AddrBinCount:    read_word = {26'd0, bin_count_q};
      AddrDoppFirst:   read_word = dopp_first_q;
      AddrDoppStep:    read_word = dopp_step_q;
      AddrWindow:      read_word = {18'd0, window_q};
      AddrThreshold:   read_word = threshold_q;
      AddrRdThreshold: read_word = rd_threshold_q;
      AddrShifts:      read_word = {26'd0, side_shift_q, 2'd0, dump_shift_q};
      AddrPrnTag:      read_word = {26'd0, prn_tag_q};
      AddrPassCount:   read_word = {16'd0, pass_count};
      AddrMemAddr:     read_word = {14'd0, region_q, 6'd0, index_q};
      default:         read_word = 32'd0;
    endcase
  end

  // Acknowledge
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ack_q      <= 1'b0;
      ack_prev_q <= 1'b0;
    end else begin
      ack_prev_q <= ack_q;
      ack_q      <= host_ack | (accept & ~mem_to_unit);
    end
  end

  // Clock the read data only around an access
  // The read data is zero whenever reg_ack is low, so a cycle with no
  // request, acknowledge or memory access in flight needs no clock.
  assign rdata_load = req_q | ack_q | mem_wait_q;

  acq_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (rdata_load),
    .test_enable (scan_en),
    .gated_clk   (clk_rdata)
  );

  always_ff @(posedge clk_rdata or negedge rst_n) begin
    if (!rst_n) begin
      rdata_q <= 32'd0;
    end else if (host_ack) begin
      rdata_q <= code_req_q ? (code_we_q ? 32'd0 : code_host_rdata) : sums_host_rdata;
    end else if (accept & ~mem_to_unit) begin
      rdata_q <= we_q ? 32'd0 : read_word;
    end else begin
      rdata_q <= 32'd0;
    end
  end

  // Forward memory accesses
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mem_wait_q    <= 1'b0;
      code_req_q    <= 1'b0;
      code_we_q     <= 1'b0;
      sums_req_q    <= 1'b0;
      sums_region_q <= 1'b0;
      region_q      <= 2'd0;
      index_q       <= 10'd0;
    end else begin
      if (accept & mem_to_unit) begin
        mem_wait_q    <= 1'b1;
        code_req_q    <= region_q == 2'd0;
        code_we_q     <= we_q;
        sums_req_q    <= region_q != 2'd0;
        sums_region_q <= region_q == 2'd2;
      end else if (host_ack) begin
        mem_wait_q <= 1'b0;
        code_req_q <= 1'b0;
        sums_req_q <= 1'b0;
      end

      if (accept & we_q & (addr_q == AddrMemAddr)) begin
        region_q <= wdata_q[17:16];
        index_q  <= wdata_q[9:0];
      end else if (host_ack | (accept & mem_access & ~mem_to_unit)) begin
        index_q <= index_q + 10'd1;
      end
    end
  end

  // Open the register file clock for one write
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      en_regfile_q <= 1'b0;
    end else begin
      en_regfile_q <= accept & we_q & config_addr & ~locked_refused;
    end
  end

  // Clock each setting only when its own address is written
  // The register file branch runs only in the cycle of a write, so the
  // address alone picks the word. The settings lie at consecutive addresses
  // from IRQ_ENABLE to PRN_TAG, and gate w serves IRQ_ENABLE + w.
  for (genvar w = 0; w < 11; w++) begin : g_word
    acq_clock_gate u_word_gate (
      .clk         (clk_regfile),
      .enable      (addr_q == AddrIrqEnable + 8'(w)),
      .test_enable (scan_en),
      .gated_clk   (clk_word[w])
    );
  end

  // Write the settings
  always_ff @(posedge clk_word[0] or negedge rst_n) begin
    if (!rst_n) begin
      irq_enable_q <= 5'd0;
    end else begin
      irq_enable_q <= wdata_q[4:0];
    end
  end

  always_ff @(posedge clk_word[1] or negedge rst_n) begin
    if (!rst_n) begin
      snap_len_q <= 11'd2046;
    end else begin
      snap_len_q <= wdata_q[10:0];
    end
  end

  always_ff @(posedge clk_word[2] or negedge rst_n) begin
    if (!rst_n) begin
      nc_count_q <= 4'd1;
    end else begin
      nc_count_q <= wdata_q[3:0];
    end
  end

  always_ff @(posedge clk_word[3] or negedge rst_n) begin
    if (!rst_n) begin
      bin_count_q <= 6'(BinsMax);
    end else begin
      bin_count_q <= wdata_q[5:0];
    end
  end

  always_ff @(posedge clk_word[4] or negedge rst_n) begin
    if (!rst_n) begin
      dopp_first_q <= 32'd0;
    end else begin
      dopp_first_q <= wdata_q;
    end
  end

  always_ff @(posedge clk_word[5] or negedge rst_n) begin
    if (!rst_n) begin
      dopp_step_q <= 32'd0;
    end else begin
      dopp_step_q <= wdata_q;
    end
  end

  always_ff @(posedge clk_word[6] or negedge rst_n) begin
    if (!rst_n) begin
      window_q <= 14'd0;
    end else begin
      window_q <= wdata_q[13:0];
    end
  end

  always_ff @(posedge clk_word[7] or negedge rst_n) begin
    if (!rst_n) begin
      threshold_q <= 32'hFFFF_FFFF;
    end else begin
      threshold_q <= wdata_q;
    end
  end

  always_ff @(posedge clk_word[8] or negedge rst_n) begin
    if (!rst_n) begin
      rd_threshold_q <= 32'hFFFF_FFFF;
    end else begin
      rd_threshold_q <= wdata_q;
    end
  end

  always_ff @(posedge clk_word[9] or negedge rst_n) begin
    if (!rst_n) begin
      dump_shift_q <= 2'd0;
      side_shift_q <= 2'd1;
    end else begin
      dump_shift_q <= wdata_q[1:0];
      side_shift_q <= wdata_q[5:4];
    end
  end

  always_ff @(posedge clk_word[10] or negedge rst_n) begin
    if (!rst_n) begin
      prn_tag_q <= 6'd0;
    end else begin
      prn_tag_q <= wdata_q[5:0];
    end
  end

  assign reg_ack          = ack_q;
  assign reg_rdata        = rdata_q;
  assign reg_irq          = irq_q;
  assign en_regfile       = en_regfile_q;
  assign snap_len         = snap_len_q;
  assign nc_count         = nc_count_q;
  assign bin_count        = bin_count_q;
  assign dopp_first       = dopp_first_q;
  assign dopp_step        = dopp_step_q;
  assign window           = window_q;
  assign threshold        = threshold_q;
  assign rd_threshold     = rd_threshold_q;
  assign dump_shift       = dump_shift_q;
  assign side_shift       = side_shift_q;
  assign prn_tag          = prn_tag_q;
  assign start_cmd        = start_q;
  assign capture_cmd      = capture_q;
  assign use_held         = use_held_q;
  assign snap_len_changed = snap_len_changed_q;
  assign code_host_req    = code_req_q;
  assign code_host_we     = code_we_q;
  assign code_host_index  = index_q;
  assign code_host_wdata  = wdata_q[15:0];
  assign sums_host_req    = sums_req_q;
  assign sums_host_region = sums_region_q;
  assign sums_host_index  = index_q;

endmodule
