// Clock switch testbench

`timescale 1ns/1ps

module clock_switch_tb;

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
  localparam logic [7:0] AddrPrnTag      = 8'h0E;
  localparam logic [7:0] AddrPassCount   = 8'h0F;
  localparam logic [7:0] AddrMemAddr     = 8'h10;
  localparam logic [7:0] AddrMemData     = 8'h11;

  localparam int StatusBusy       = 0;
  localparam int StatusCapturing  = 1;
  localparam int StatusPllActive  = 4;
  localparam int StatusTcxoActive = 5;

  localparam logic [31:0] CtrlStart   = 32'h1;
  localparam logic [31:0] CtrlUseHeld = 32'h8;

  // Search settings
  // The signal sits at code phase 6,000 with no Doppler, and the window puts
  // it at tap 13. Over the 512 samples of the snapshot the carrier of bin b
  // turns by b / 4 of a cycle, so the bins next to the signal's also pass the
  // threshold and each gives a report of the same phase at a lower rank.
  localparam int          CodeChips   = 4092;
  localparam int          CodePhases  = 16368;
  localparam int          SignalPhase = 6000;
  localparam int          Window      = SignalPhase - 13;
  localparam int          SnapLen     = 64;
  localparam int          BinCount    = 4;
  localparam logic [31:0] DoppStep    = 32'h0020_0000;
  localparam logic [31:0] Threshold   = 32'd4_000_000;
  localparam int          SlowCycles  = 64;

  // Run two search blocks on one capture
  // The first captures and holds the signal in bin 0. The second replays the
  // held snapshot from one bin lower, so the signal is in its bin 1, under
  // another PRN tag. A bin reports while its carrier turns by at most half a
  // cycle against the signal's, which gives bins 0 to 2 in the first block
  // and all four in the second.
  localparam int Blocks = 2;

  function automatic logic [31:0] dopp_first(input int block);
    return block == 0 ? 32'd0 : -DoppStep;
  endfunction

  function automatic logic [5:0] prn_tag(input int block);
    return 6'd5 + 6'(block);
  endfunction

  function automatic logic [5:0] signal_bin(input int block);
    return 6'(block);
  endfunction

  function automatic int reports_in(input int block);
    return block == 0 ? 3 : 4;
  endfunction

  // Expect the signal's own bin first in each block
  // Over whole chips the cosine replica sums to zero, and the sine replica
  // gives I' = 7 and Q' = -1 at every sample, so the centre metric is
  // (7 * 512)^2 + 512^2.
  localparam logic [31:0] CentreSum = 32'd13_107_200;

  // Clock periods in ps
  // A 120 MHz period of 8,333 ps has a 4,167 ps high and a 4,166 ps low
  // phase, so the narrowest pulse allowed is 4,166 ps.
  localparam int PllHigh    = 4167;
  localparam int PllLow     = 4166;
  localparam int TcxoHalf   = 19230;
  localparam int AdcHalf    = 30545;
  localparam int PulseLimit = 4166;

  logic clk_pll   = 1'b0;
  logic clk_tcxo  = 1'b0;
  logic clk_adc   = 1'b0;
  logic clk_sel   = 1'b0;
  logic por_n;
  logic rst_n;
  logic adc_rst_n;

  logic [1:0]  fe_i      = 2'b00;
  logic [1:0]  fe_q      = 2'b00;
  logic        fe_strobe = 1'b0;
  logic        reg_req   = 1'b0;
  logic        reg_we    = 1'b0;
  logic [7:0]  reg_addr  = 8'd0;
  logic [31:0] reg_wdata = 32'd0;
  logic        peak_ready = 1'b0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        reg_irq;
  logic        peak_valid;
  logic [63:0] peak_data;
  logic        clk_core_out;
  logic [7:0]  scan_out;

  comino_acq u_dut (
    .clk_pll      (clk_pll),
    .clk_tcxo     (clk_tcxo),
    .clk_sel      (clk_sel),
    .por_n        (por_n),
    .rst_n        (rst_n),
    .clk_adc      (clk_adc),
    .adc_rst_n    (adc_rst_n),
    .fe_i         (fe_i),
    .fe_q         (fe_q),
    .fe_strobe    (fe_strobe),
    .reg_req      (reg_req),
    .reg_we       (reg_we),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata),
    .reg_irq      (reg_irq),
    .peak_valid   (peak_valid),
    .peak_data    (peak_data),
    .peak_ready   (peak_ready),
    .clk_core_out (clk_core_out),
    .scan_clk     (1'b0),
    .test_mode    (1'b0),
    .scan_en      (1'b0),
    .scan_in      (8'd0),
    .scan_out     (scan_out)
  );

  int  errors = 0;
  bit  switched;
  bit  por_released = 1'b0;

  // Report the first errors and count the rest
  localparam int ErrorsShown = 10;

  task automatic fail(input string message);
    errors++;
    if (errors <= ErrorsShown) begin
      $display("clock_switch: error at %0.3f ns: %0s", $realtime, message);
    end
  endtask

  // Drive the sources
  // The three clocks start at unrelated phases, since they are asynchronous.
  initial begin
    #3.1;
    forever begin
      clk_pll = 1'b1;
      #(PllHigh / 1000.0);
      clk_pll = 1'b0;
      #(PllLow / 1000.0);
    end
  end

  initial begin
    #11.7;
    forever #(TcxoHalf / 1000.0) clk_tcxo = ~clk_tcxo;
  end

  initial begin
    #5.3;
    forever #(AdcHalf / 1000.0) clk_adc = ~clk_adc;
  end

  // Measure every pulse on the core clock output
  longint last_edge_ps = 0;
  bit     edge_known   = 1'b0;
  int     high_pulses  = 0;
  int     low_pulses   = 0;
  int     slow_pulses  = 0;
  longint min_high_ps  = 0;
  longint min_low_ps   = 0;
  longint now_ps;
  longint width_ps;

  always @(clk_core_out) begin
    if (por_released) begin
      if ($isunknown(clk_core_out)) begin
        fail($sformatf("clk_core_out is %b", clk_core_out));
        edge_known = 1'b0;
      end else begin
        now_ps   = longint'($realtime * 1000.0);
        width_ps = now_ps - last_edge_ps;
        if (edge_known) begin
          if (clk_core_out == 1'b0) begin
            high_pulses++;
            if (high_pulses == 1 || width_ps < min_high_ps) begin
              min_high_ps = width_ps;
            end
            if (width_ps > 4 * PllHigh) begin
              slow_pulses++;
            end
          end else begin
            low_pulses++;
            if (low_pulses == 1 || width_ps < min_low_ps) begin
              min_low_ps = width_ps;
            end
          end
          if (width_ps < PulseLimit && clk_core_out == 1'b0) begin
            fail($sformatf("high pulse of %0d ps on clk_core_out", width_ps));
          end
          if (width_ps < PulseLimit && clk_core_out == 1'b1) begin
            fail($sformatf("low pulse of %0d ps on clk_core_out", width_ps));
          end
        end
        last_edge_ps = now_ps;
        edge_known   = 1'b1;
      end
    end
  end

  // Flag both branches enabled together
  always @(u_dut.pll_active or u_dut.tcxo_active) begin
    if (u_dut.pll_active === 1'b1 && u_dut.tcxo_active === 1'b1) begin
      fail("both clock branches enabled");
    end
  end

  // Count the passes started and finished
  int passes_started  = 0;
  int passes_finished = 0;

  always @(posedge clk_core_out) begin
    if (u_dut.pass_start === 1'b1) begin
      passes_started++;
    end
    if (u_dut.pass_last_sample === 1'b1) begin
      passes_finished++;
    end
  end

  // Take the peak reports
  localparam int ReportsKept = 16;

  logic [63:0] reports [ReportsKept];
  int          report_count = 0;

  always @(posedge clk_core_out) begin
    if (peak_valid === 1'b1 && peak_ready === 1'b1) begin
      $display("clock_switch: REPORT %0d %016h", report_count, peak_data);
      if (report_count < ReportsKept) begin
        reports[report_count] = peak_data;
      end
      report_count++;
    end
  end

  // Give the front end samples of the planted signal
  // The capture starts on the first strobe after the adc reset, so strobe m
  // carries phase SignalPhase + m of the sine-phased replica, at 3 on I and
  // 1 on Q.
  logic [CodeChips-1:0] code;
  bit                   strobing = 1'b0;
  int                   strobe_index = 0;
  int                   phase;
  logic                 negative;

  always @(posedge clk_adc) begin
    if (strobing) begin
      phase        = (SignalPhase + strobe_index) % CodePhases;
      negative     = code[phase / 4] ^ (phase % 4 >= 2);
      fe_i         <= negative ? 2'b11 : 2'b01;
      fe_q         <= negative ? 2'b10 : 2'b00;
      fe_strobe    <= 1'b1;
      strobe_index <= strobe_index + 1;
    end
  end

  // Make the code from a 12-bit LFSR
  task automatic make_code();
    logic [11:0] lfsr = 12'hACE;
    for (int i = 0; i < CodeChips; i++) begin
      code[i] = lfsr[0];
      lfsr    = {lfsr[0] ^ lfsr[3] ^ lfsr[5] ^ lfsr[11], lfsr[11:1]};
    end
  endtask

  // Access a register on the host side of clk_core_out
  task automatic reg_access(input logic we, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    int cycles = 0;
    @(posedge clk_core_out);
    reg_req   <= 1'b1;
    reg_we    <= we;
    reg_addr  <= addr;
    reg_wdata <= wdata;
    do begin
      @(posedge clk_core_out);
      cycles++;
    end while (reg_ack !== 1'b1 && cycles < 200);
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no acknowledge for address %02h", addr));
    end
    rdata = reg_rdata;
    reg_req <= 1'b0;
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, 32'd0, rdata);
  endtask

  // Wait until STATUS shows one source active and the other inactive
  task automatic wait_source(input bit tcxo);
    logic [31:0] status;
    int          reads = 0;
    string       source;
    source = tcxo ? "clk_tcxo" : "clk_pll";
    do begin
      reg_read(AddrStatus, status);
      reads++;
    end while ((status[StatusTcxoActive] !== tcxo || status[StatusPllActive] !== !tcxo) && reads < 100);
    if (reads >= 100) begin
      fail($sformatf("STATUS never showed %0s active", source));
    end
    $display("clock_switch: %0s active after %0d STATUS reads at %0.3f ns", source, reads, $realtime);
  endtask

  // Load the code into the bank that the next START selects
  task automatic load_code();
    logic [15:0] word;
    reg_write(AddrMemAddr, 32'd0);
    for (int w = 0; w < 256; w++) begin
      for (int b = 0; b < 16; b++) begin
        word[b] = (16 * w + b < CodeChips) ? code[16 * w + b] : 1'b0;
      end
      reg_write(AddrMemData, {16'd0, word});
    end
  endtask

  // Wait for the done interrupt of a block and clear it
  task automatic wait_done(input int block);
    logic [31:0] status;
    fork
      begin
        wait (reg_irq === 1'b1);
      end
      begin
        #2ms;
      end
    join_any
    disable fork;
    if (reg_irq !== 1'b1) begin
      fail($sformatf("no done interrupt in block %0d", block + 1));
    end
    reg_read(AddrIrqStatus, status);
    if (status[0] !== 1'b1) begin
      fail($sformatf("IRQ_STATUS %08h without DONE in block %0d", status, block + 1));
    end
    reg_write(AddrIrqStatus, status);
    reg_read(AddrStatus, status);
    if (status[StatusBusy] !== 1'b0) begin
      fail($sformatf("still busy after done in block %0d", block + 1));
    end
    $display("clock_switch: block %0d done at %0.3f ns, %0d reports out", block + 1, $realtime, report_count);
  endtask

  // Set up and start one search block
  task automatic start_block(input int block, input logic [31:0] command);
    load_code();
    reg_write(AddrDoppFirst, dopp_first(block));
    reg_write(AddrPrnTag, {26'd0, prn_tag(block)});
    reg_write(AddrCtrl, command);
    $display("clock_switch: block %0d started at %0.3f ns", block + 1, $realtime);
  endtask

  int          started_at_switch;
  int          finished_at_switch;
  bit          count_stamped;
  int          index;
  int          expected_reports;
  logic [2:0]  block_count;
  logic [63:0] first_expected;
  logic [31:0] value;

  initial begin
    if (!$value$plusargs("switch=%d", switched)) begin
      switched = 1'b0;
    end
    if (switched) begin
      $display("clock_switch: switched run");
    end else begin
      $display("clock_switch: unswitched run");
    end
    make_code();

    // Come out of power-on reset on clk_pll
    #1;
    por_n     = 1'b0;
    rst_n     = 1'b0;
    adc_rst_n = 1'b0;
    #200;
    por_released = 1'b1;
    por_n        = 1'b1;
    rst_n        = 1'b1;
    adc_rst_n    = 1'b1;
    wait_source(1'b0);

    // Read the revision
    // From ID 0x02 on, bits 63:61 of a report carry the count of the block
    // that pushed it into the FIFO.
    reg_read(AddrId, value);
    count_stamped = value[15:8] >= 8'h02;
    $display("clock_switch: ID %08h, reports %0s the block count", value, count_stamped ? "carry" : "do not carry");

    // Write the settings that both blocks share
    reg_write(AddrSnapLen, SnapLen);
    reg_write(AddrNcCount, 1);
    reg_write(AddrBinCount, BinCount);
    reg_write(AddrDoppStep, DoppStep);
    reg_write(AddrWindow, Window);
    reg_write(AddrThreshold, Threshold);
    reg_write(AddrRdThreshold, Threshold);
    reg_write(AddrIrqEnable, 32'h1);
    $display("clock_switch: settings written at %0.3f ns", $realtime);

    // Start the first block and capture
    start_block(0, CtrlStart);
    do begin
      reg_read(AddrStatus, value);
    end while (value[StatusCapturing] !== 1'b1);
    repeat (8) @(posedge clk_adc);
    strobing = 1'b1;
    $display("clock_switch: capture under way at %0.3f ns", $realtime);

    // Switch to clk_tcxo and back during the first pass
    do begin
      reg_read(AddrPassCount, value);
    end while (value[15:0] == 16'd0);
    $display("clock_switch: first pass under way at %0.3f ns", $realtime);
    if (switched) begin
      started_at_switch  = passes_started;
      finished_at_switch = passes_finished;
      clk_sel = 1'b1;
      wait_source(1'b1);
      repeat (SlowCycles) @(posedge clk_core_out);
      clk_sel = 1'b0;
      wait_source(1'b0);
      if (passes_started != started_at_switch || passes_finished != finished_at_switch ||
          passes_finished >= passes_started) begin
        fail($sformatf("switch not inside one pass: %0d started, %0d finished before it, %0d and %0d after",
                       started_at_switch, finished_at_switch, passes_started, passes_finished));
      end else begin
        $display("clock_switch: both switches inside pass %0d", passes_started);
      end
    end
    wait_done(0);

    // Start the second block on the held snapshot
    // peak_ready has been low since reset, so the first block's reports are
    // still in the FIFO and leave only after this START.
    start_block(1, CtrlStart | CtrlUseHeld);
    reg_read(AddrStatus, value);
    if (value[StatusBusy] !== 1'b1) begin
      fail("the second START was refused");
    end
    if (report_count != 0) begin
      fail($sformatf("%0d reports left while peak_ready was low", report_count));
    end
    @(posedge clk_core_out);
    peak_ready <= 1'b1;
    wait_done(1);
    repeat (20) @(posedge clk_core_out);

    // Check each block's reports
    // Every report of a block gives the signal's phase and the block's tag,
    // in rank order, and the first is the signal's own bin.
    $display("clock_switch: %0d passes, %0d reports", passes_started, report_count);
    $display("clock_switch: %0d high and %0d low pulses, %0d at clk_tcxo's rate, narrowest high %0d ps, low %0d ps",
             high_pulses, low_pulses, slow_pulses, min_high_ps, min_low_ps);
    expected_reports = 0;
    for (int block = 0; block < Blocks; block++) begin
      expected_reports += reports_in(block);
    end
    if (report_count != expected_reports) begin
      fail($sformatf("%0d peak reports, expected %0d", report_count, expected_reports));
    end
    index = 0;
    for (int block = 0; block < Blocks && index < report_count; block++) begin
      block_count    = count_stamped ? 3'(block + 1) : 3'd0;
      first_expected = {block_count, 1'b0, 2'd0, CentreSum, prn_tag(block), signal_bin(block), 14'(SignalPhase)};
      for (int rank = 0; rank < reports_in(block) && index < report_count; rank++) begin
        if (reports[index][63:61] !== block_count) begin
          fail($sformatf("report %0d carries block count %0d, expected %0d", index, reports[index][63:61],
                         block_count));
        end
        if (reports[index][59:58] !== 2'(rank) || reports[index][25:20] !== prn_tag(block) ||
            reports[index][13:0] !== 14'(SignalPhase)) begin
          fail($sformatf("report %0d %016h is not rank %0d of tag %0d at phase %0d", index, reports[index], rank,
                         prn_tag(block), SignalPhase));
        end
        if (rank == 0 && reports[index] !== first_expected) begin
          fail($sformatf("report %0d %016h, expected %016h", index, reports[index], first_expected));
        end
        index++;
      end
    end
    if (switched && slow_pulses == 0) begin
      fail("clk_core never ran from clk_tcxo");
    end
    if (!switched && slow_pulses != 0) begin
      fail("clk_core ran from clk_tcxo without a switch");
    end
    if (errors == 0) begin
      $display("clock_switch: PASS");
      $finish;
    end
    $fatal(1, "clock_switch: FAIL, %0d errors", errors);
  end

  // Stop a run that hangs
  initial begin
    #3ms;
    $fatal(1, "clock_switch: FAIL, time-out at %0.3f ns", $realtime);
  end

endmodule
