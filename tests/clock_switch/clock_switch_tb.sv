// Clock switch testbench

`timescale 1ns/1ps

module clock_switch_tb;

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

  // Search settings
  // The signal sits at code phase 6,000 with no Doppler. The window puts it
  // at tap 13, and bin 1 is far enough off in frequency to stay below the
  // threshold.
  localparam int          CodeChips   = 4092;
  localparam int          CodePhases  = 16368;
  localparam int          SignalPhase = 6000;
  localparam int          Window      = SignalPhase - 13;
  localparam int          SnapLen     = 64;
  localparam int          BinCount    = 2;
  localparam logic [31:0] DoppStep    = 32'h0800_0000;
  localparam logic [31:0] Threshold   = 32'd4_000_000;
  localparam logic [5:0]  PrnTag      = 6'd5;
  localparam int          SlowCycles  = 64;

  // Expect one report of the planted signal
  // Over whole chips the cosine replica sums to zero, and the sine replica
  // gives I' = 7 and Q' = -1 at every sample, so the centre metric is
  // (7 * 512)^2 + 512^2.
  localparam logic [31:0] CentreSum = 32'd13_107_200;
  localparam logic [63:0] Expected  = {6'd0, CentreSum, PrnTag, 6'd0, 14'(SignalPhase)};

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
    .peak_ready   (1'b1),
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
  logic [63:0] reports [0:15];
  int          report_count = 0;

  always @(posedge clk_core_out) begin
    if (peak_valid === 1'b1) begin
      $display("clock_switch: REPORT %0d %016h", report_count, peak_data);
      if (report_count < 16) begin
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

  int          started_at_switch;
  int          finished_at_switch;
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

    // Set up the search
    load_code();
    reg_write(AddrSnapLen, SnapLen);
    reg_write(AddrNcCount, 1);
    reg_write(AddrBinCount, BinCount);
    reg_write(AddrDoppFirst, 32'd0);
    reg_write(AddrDoppStep, DoppStep);
    reg_write(AddrWindow, Window);
    reg_write(AddrThreshold, Threshold);
    reg_write(AddrRdThreshold, Threshold);
    reg_write(AddrPrnTag, {26'd0, PrnTag});
    reg_write(AddrIrqEnable, 32'h1);
    $display("clock_switch: settings written at %0.3f ns", $realtime);

    // Start and capture
    reg_write(AddrCtrl, 32'h1);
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

    // Wait for the done interrupt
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
      fail("no done interrupt");
    end
    reg_read(AddrIrqStatus, value);
    if (value[0] !== 1'b1) begin
      fail($sformatf("IRQ_STATUS %08h without DONE", value));
    end
    reg_read(AddrStatus, value);
    if (value[StatusBusy] !== 1'b0) begin
      fail("still busy after done");
    end
    repeat (20) @(posedge clk_core_out);

    // Sum up
    $display("clock_switch: %0d passes, %0d reports", passes_started, report_count);
    $display("clock_switch: %0d high and %0d low pulses, %0d at clk_tcxo's rate, narrowest high %0d ps, low %0d ps",
             high_pulses, low_pulses, slow_pulses, min_high_ps, min_low_ps);
    if (report_count == 0) begin
      fail("no peak report");
    end else if (reports[0] !== Expected || report_count != 1) begin
      fail($sformatf("expected the one report %016h", Expected));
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
