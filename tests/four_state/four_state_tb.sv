// Four-state reset testbench

`timescale 1ns/1ps

module four_state_tb;

  localparam logic [7:0] AddrId          = 8'h00;
  localparam logic [7:0] AddrCtrl        = 8'h01;
  localparam logic [7:0] AddrStatus      = 8'h02;
  localparam logic [7:0] AddrIrqStatus   = 8'h03;
  localparam logic [7:0] AddrIrqEnable   = 8'h04;
  localparam logic [7:0] AddrSnapLen     = 8'h05;
  localparam logic [7:0] AddrBinCount    = 8'h07;
  localparam logic [7:0] AddrWindow      = 8'h0A;
  localparam logic [7:0] AddrThreshold   = 8'h0B;
  localparam logic [7:0] AddrRdThreshold = 8'h0C;
  localparam logic [7:0] AddrPassCount   = 8'h0F;
  localparam logic [7:0] AddrMemAddr     = 8'h10;
  localparam logic [7:0] AddrMemData     = 8'h11;

  localparam int StatusBusy       = 0;
  localparam int StatusCapturing  = 1;
  localparam int StatusPllActive  = 4;
  localparam int StatusTcxoActive = 5;

  // Search settings
  // A signal at code phase 6,000 sits at tap 13 of the window, so that the
  // fast case ends with a peak report.
  localparam int          CodeChips   = 4092;
  localparam int          CodePhases  = 16368;
  localparam int          SignalPhase = 6000;
  localparam int          SnapLen     = 16;
  localparam logic [31:0] Threshold   = 32'd100_000;

  // Limits
  localparam real TcxoPeriod   = 38.46;
  localparam int  AckLimit     = 10;
  localparam int  ResetCycles  = 8;
  localparam int  AfterReset   = 40;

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
  logic        switch_out;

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

  assign switch_out = u_dut.u_clock_switch.clk_out;

  string case_name;
  bit    slow;
  int    errors = 0;

  // Report the first errors and count the rest
  localparam int ErrorsShown = 10;

  task automatic fail(input string message);
    errors++;
    if (errors <= ErrorsShown) begin
      $error("four_state: %0s at %0.3f ns", message, $realtime);
    end
  endtask

  // Drive the sources
  // In the slow case clk_pll stays low for the whole run.
  initial begin
    #3.1;
    forever begin
      #4.167;
      clk_pll = !slow;
      #4.166;
      clk_pll = 1'b0;
    end
  end

  initial begin
    #11.7;
    forever #19.23 clk_tcxo = ~clk_tcxo;
  end

  initial begin
    #5.3;
    forever #30.545 clk_adc = ~clk_adc;
  end

  // Check the control outputs
  // The clock outputs are checked from the assertion of por_n, the others
  // from the second clk_core edge after the release of rst_n.
  bit  clocks_checked  = 1'b0;
  bit  outputs_checked = 1'b0;
  int  checks          = 0;

  task automatic check_outputs(input string when);
    checks++;
    if (clocks_checked && $isunknown({clk_core_out, switch_out})) begin
      fail($sformatf("%0s: clk_core_out %b, clock switch output %b", when, clk_core_out, switch_out));
    end
    if (outputs_checked && $isunknown({reg_ack, reg_irq, peak_valid, scan_out})) begin
      fail($sformatf("%0s: reg_ack %b, reg_irq %b, peak_valid %b, scan_out %b",
                     when, reg_ack, reg_irq, peak_valid, scan_out));
    end
  endtask

  always @(reg_ack or reg_irq or peak_valid or scan_out or clk_core_out or switch_out) begin
    check_outputs("on a change");
  end

  always @(posedge clk_tcxo or negedge clk_tcxo) begin
    check_outputs("at a clk_tcxo edge");
  end

  always @(posedge clk_core_out) begin
    check_outputs("at a clk_core edge");
  end

  // Count the core clock edges
  int core_edges = 0;

  always @(posedge clk_core_out) begin
    core_edges++;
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

  // Count the peak reports and refuse unknown bits in them
  int reports = 0;

  always @(posedge clk_core_out) begin
    if (peak_valid === 1'b1) begin
      $display("four_state: report %016h at %0.3f ns", peak_data, $realtime);
      if ($isunknown(peak_data)) begin
        fail($sformatf("report %016h has unknown bits", peak_data));
      end
      reports++;
    end
  end

  // Give the front end samples of the planted signal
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
  // The request goes up at a clk_core edge, and the time to the acknowledge
  // is returned in clk_tcxo periods.
  task automatic reg_access(input logic we, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, output real tcxo_cycles);
    int  cycles = 0;
    real raised;
    @(posedge clk_core_out);
    raised    = $realtime;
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
    tcxo_cycles = ($realtime - raised) / TcxoPeriod;
    rdata       = reg_rdata;
    if (reg_ack === 1'b1 && $isunknown(reg_rdata)) begin
      fail($sformatf("read of address %02h gave %08h", addr, reg_rdata));
    end
    reg_req <= 1'b0;
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    real         unused_cycles;
    reg_access(1'b1, addr, wdata, unused, unused_cycles);
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] rdata);
    real unused_cycles;
    reg_access(1'b0, addr, 32'd0, rdata, unused_cycles);
  endtask

  // Read STATUS and hold the time to the acknowledge to its limit
  task automatic timed_status(input string when);
    logic [31:0] status;
    real         tcxo_cycles;
    reg_access(1'b0, AddrStatus, 32'd0, status, tcxo_cycles);
    $display("four_state: %0s, STATUS %08h acknowledged after %0.1f clk_tcxo cycles", when, status, tcxo_cycles);
    if ($isunknown(status)) begin
      fail($sformatf("%0s: STATUS %08h has unknown bits", when, status));
    end
    if (tcxo_cycles > AckLimit) begin
      fail($sformatf("%0s: STATUS acknowledged after %0.1f clk_tcxo cycles", when, tcxo_cycles));
    end
    if (status[StatusTcxoActive] !== 1'b1 || status[StatusPllActive] !== 1'b0) begin
      fail($sformatf("%0s: STATUS does not show clk_tcxo alone active", when));
    end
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

  // Set up a one-bin search and start it
  task automatic start_search();
    logic [31:0] value;
    load_code();
    reg_write(AddrSnapLen, SnapLen);
    reg_write(AddrBinCount, 1);
    reg_write(AddrWindow, SignalPhase - 13);
    reg_write(AddrThreshold, Threshold);
    reg_write(AddrRdThreshold, Threshold);
    reg_write(AddrIrqEnable, 32'h1F);
    reg_write(AddrCtrl, 32'h1);
    do begin
      reg_read(AddrStatus, value);
    end while (value[StatusCapturing] !== 1'b1);
    repeat (8) @(posedge clk_adc);
    strobing = 1'b1;
    $display("four_state: search started at %0.3f ns", $realtime);
  endtask

  // Release the resets and arm the checks
  // The checks are armed alongside, so that the host can raise its first
  // request in the first clk_core cycle.
  task automatic release_resets();
    por_n     = 1'b1;
    rst_n     = 1'b1;
    adc_rst_n = 1'b1;
    check_outputs("at the release");
    fork
      begin
        repeat (2) @(posedge clk_core_out);
        outputs_checked = 1'b1;
        check_outputs("two cycles after the release");
        $display("four_state: resets released, outputs checked from %0.3f ns", $realtime);
      end
    join_none
  endtask

  logic [31:0] value;
  int          edges_before;

  initial begin
    if (!$value$plusargs("case=%s", case_name)) begin
      case_name = "none";
    end
    slow    = case_name == "slow";
    clk_sel = slow;
    if (case_name != "fast" && case_name != "slow") begin
      $fatal(1, "four_state: FAIL, unknown case %0s", case_name);
    end
    $display("four_state: %0s case", case_name);
    make_code();

    // Hold every reset low from the start
    #1;
    por_n     = 1'b0;
    rst_n     = 1'b0;
    adc_rst_n = 1'b0;
    clocks_checked = 1'b1;
    #400;

    if (!slow) begin
      // Run a search to its report on clk_pll
      release_resets();
      reg_read(AddrId, value);
      $display("four_state: ID %08h", value);
      reg_read(AddrStatus, value);
      if (value[StatusPllActive] !== 1'b1 || value[StatusTcxoActive] !== 1'b0) begin
        fail($sformatf("STATUS %08h does not show clk_pll alone active", value));
      end
      start_search();
      wait (reg_irq === 1'b1 && u_dut.busy === 1'b0);
      reg_read(AddrIrqStatus, value);
      $display("four_state: IRQ_STATUS %08h after the search", value);
      reg_write(AddrIrqStatus, value);
      repeat (4) @(posedge clk_core_out);
      if (reg_irq !== 1'b0) begin
        fail("reg_irq stays high after clearing");
      end
      if (reports == 0) begin
        fail("no peak report");
      end
    end else begin
      // Come out of power-on reset on clk_tcxo alone
      release_resets();
      timed_status("first access after reset");

      // Reset the core in the middle of a dwell
      start_search();
      do begin
        reg_read(AddrPassCount, value);
      end while (value[15:0] == 16'd0);
      repeat (30) @(posedge clk_core_out);
      $display("four_state: rst_n low in pass %0d at %0.3f ns", value[15:0], $realtime);
      if (passes_started == 0 || passes_finished >= passes_started) begin
        fail($sformatf("rst_n not inside a pass: %0d started, %0d finished", passes_started, passes_finished));
      end
      edges_before = core_edges;
      #7.3;
      rst_n = 1'b0;
      #(ResetCycles * TcxoPeriod);
      rst_n = 1'b1;
      if (core_edges - edges_before < ResetCycles - 1) begin
        fail($sformatf("clk_core gave %0d edges during the reset", core_edges - edges_before));
      end
      timed_status("first access after rst_n");
      edges_before = core_edges;
      repeat (AfterReset) @(posedge clk_tcxo);
      if (core_edges - edges_before < AfterReset - 1) begin
        fail($sformatf("clk_core gave %0d edges in %0d clk_tcxo cycles after the reset", core_edges - edges_before, AfterReset));
      end
      reg_read(AddrStatus, value);
      if (value[StatusBusy] !== 1'b0) begin
        fail("the search survived rst_n");
      end
    end

    repeat (20) @(posedge clk_tcxo);
    $display("four_state: %0d checks, %0d core edges, %0d reports", checks, core_edges, reports);
    if (errors == 0) begin
      $display("four_state: PASS");
      $finish;
    end
    $fatal(1, "four_state: FAIL, %0d errors", errors);
  end

  // Stop a run that hangs
  initial begin
    #1ms;
    $fatal(1, "four_state: FAIL, time-out at %0.3f ns", $realtime);
  end

endmodule
