// Comino-ACQ testbench

`timescale 1ns/1ps

module comino_acq_tb;

  // Register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CTRL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h03;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h04;
  localparam logic [7:0] ADDR_SNAP_LEN = 8'h05;
  localparam logic [7:0] ADDR_NC_COUNT = 8'h06;
  localparam logic [7:0] ADDR_BIN_COUNT = 8'h07;
  localparam logic [7:0] ADDR_DOPP_FIRST = 8'h08;
  localparam logic [7:0] ADDR_DOPP_STEP = 8'h09;
  localparam logic [7:0] ADDR_WINDOW = 8'h0A;
  localparam logic [7:0] ADDR_THRESHOLD = 8'h0B;
  localparam logic [7:0] ADDR_RD_THRESHOLD = 8'h0C;
  localparam logic [7:0] ADDR_SHIFTS = 8'h0D;
  localparam logic [7:0] ADDR_PRN_TAG = 8'h0E;
  localparam logic [7:0] ADDR_PASS_COUNT = 8'h0F;
  localparam logic [7:0] ADDR_MEM_ADDR = 8'h10;
  localparam logic [7:0] ADDR_MEM_DATA = 8'h11;

  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_CAPTURE = 32'h2;
  localparam logic [31:0] CTRL_USE_HELD = 32'h8;

  localparam int ST_BUSY = 0;
  localparam int ST_CAPTURING = 1;
  localparam int ST_SNAP_VALID = 2;
  localparam int ST_ADC_IN_RESET = 3;
  localparam int ST_PLL_ACTIVE = 4;
  localparam int ST_TCXO_ACTIVE = 5;
  localparam int ST_CODE_BANK = 6;
  localparam int ST_PS_BANK = 7;

  localparam logic [31:0] IRQ_DONE = 32'h01;
  localparam logic [31:0] IRQ_CAPTURE_DONE = 32'h02;
  localparam logic [31:0] IRQ_REPORT = 32'h04;
  localparam logic [31:0] IRQ_SNAP_LOST = 32'h08;
  localparam logic [31:0] IRQ_CMD_ERROR = 32'h10;
  localparam logic [31:0] IRQ_ALL = 32'h1F;

  localparam logic [1:0] REGION_CODE = 2'd0;
  localparam logic [1:0] REGION_PARTIAL = 2'd1;
  localparam logic [1:0] REGION_NONCOHERENT = 2'd2;
  localparam logic [1:0] REGION_NONE = 2'd3;

  localparam int FE_PERIOD = 16368;
  localparam int CAPTURE_GUARD_CYCLES = 16;
  localparam int ACCESS_LIMIT = 400;
  localparam int MAX_ERRORS = 40;

  // Clocks and resets
  real pll_half = 4.1665;
  real tcxo_half = 19.23;
  real adc_half = 30.545;
  real adc_fast_half = 1.0;
  real adc_idle_half = 30.545;
  real scan_half = 20.0;
  bit pll_run = 1'b1;
  bit scan_run = 1'b0;
  bit clocks_go = 1'b0;
  real watchdog_ns = 5.0e6;

  logic clk_pll = 1'b0;
  logic clk_tcxo = 1'b0;
  logic clk_adc = 1'b0;
  logic scan_clk = 1'b0;
  logic clk_sel = 1'b0;
  logic por_n = 1'b1;
  logic rst_n = 1'b1;
  logic adc_rst_n = 1'b1;

  // Ports of the design
  logic [1:0] fe_i = 2'b00;
  logic [1:0] fe_q = 2'b00;
  logic fe_strobe = 1'b0;
  logic reg_req = 1'b0;
  logic reg_we = 1'b0;
  logic [7:0] reg_addr = 8'h00;
  logic [31:0] reg_wdata = 32'h0;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic reg_irq;
  logic peak_valid;
  logic [63:0] peak_data;
  logic peak_ready = 1'b0;
  logic clk_core_out;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [7:0] scan_in = 8'h00;
  logic [7:0] scan_out;

  comino_acq dut (
    .clk_pll(clk_pll),
    .clk_tcxo(clk_tcxo),
    .clk_sel(clk_sel),
    .por_n(por_n),
    .rst_n(rst_n),
    .clk_adc(clk_adc),
    .adc_rst_n(adc_rst_n),
    .fe_i(fe_i),
    .fe_q(fe_q),
    .fe_strobe(fe_strobe),
    .reg_req(reg_req),
    .reg_we(reg_we),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_ack(reg_ack),
    .reg_rdata(reg_rdata),
    .reg_irq(reg_irq),
    .peak_valid(peak_valid),
    .peak_data(peak_data),
    .peak_ready(peak_ready),
    .clk_core_out(clk_core_out),
    .scan_clk(scan_clk),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Clock generators
  initial begin
    wait (clocks_go);
    forever begin
      #(pll_half);
      clk_pll = pll_run ? ~clk_pll : 1'b0;
    end
  end

  initial begin
    wait (clocks_go);
    #1.7;
    forever #(tcxo_half) clk_tcxo = ~clk_tcxo;
  end

  initial begin
    wait (clocks_go);
    #0.9;
    forever #(adc_half) clk_adc = ~clk_adc;
  end

  initial begin
    wait (clocks_go);
    forever begin
      #(scan_half);
      scan_clk = scan_run ? ~scan_clk : 1'b0;
    end
  end

  // Error reporting
  int errors = 0;

  task automatic finish_bench();
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // Errors only raise a flag, which keeps each check small where it is compiled in place
  bit stop_request = 1'b0;
  event never;

  initial begin
    wait (stop_request);
    finish_bench();
  end

  task automatic error(input string message);
    errors++;
    $display("[%0d ns] ERROR %s", longint'($realtime), message);
    if (errors >= MAX_ERRORS) stop_request = 1'b1;
  endtask

  task automatic fatal(input string message);
    errors++;
    $display("[%0d ns] FATAL %s", longint'($realtime), message);
    stop_request = 1'b1;
    @(never);
  endtask

  task automatic expect_word(input string what, input logic [63:0] got, input logic [63:0] want);
    if (got !== want) begin
      error($sformatf("%s: got %0h, expected %0h", what, got, want));
    end
  endtask

  task automatic progress(input string message);
    $display("[%0d ns] %s", longint'($realtime), message);
  endtask

  initial begin
    wait (clocks_go);
    #(watchdog_ns);
    fatal($sformatf("watchdog expired after %0.0f ns", watchdog_ns));
  end

  // Core cycle count
  longint core_cycle = 0;

  always @(posedge clk_core_out) begin
    core_cycle <= core_cycle + 1;
  end

  // Port monitors
  bit monitors_on = 1'b0;
  int reset_tail = 0;
  logic ack_before = 1'b0;
  logic req_sampled = 1'b0;

  always @(posedge clk_core_out) begin
    req_sampled <= reg_req;
  end

  always @(negedge clk_core_out) begin
    if (monitors_on) begin
      if (reg_ack !== 1'b1 && reg_rdata !== 32'h0) begin
        error($sformatf("reg_rdata is %h outside reg_ack", reg_rdata));
      end
      if ($isunknown(reg_ack) || $isunknown(peak_valid) || $isunknown(reg_irq)) begin
        error("reg_ack, peak_valid or reg_irq unknown");
      end
      if (reg_ack === 1'b1 && ack_before === 1'b1) begin
        error("reg_ack high for two cycles");
      end
      if (reg_ack === 1'b1 && req_sampled !== 1'b1) begin
        error("reg_ack without a request");
      end
      if (peak_valid !== 1'b1 && peak_data !== 64'h0) begin
        error($sformatf("peak_data is %h while peak_valid is low", peak_data));
      end
      if (rst_n !== 1'b1 || (reset_tail > 0 && test_mode !== 1'b1)) begin
        if (reg_ack !== 1'b0 || peak_valid !== 1'b0) begin
          error("reg_ack or peak_valid high during a core reset or in the two cycles after it");
        end
      end
    end
    if (rst_n !== 1'b1) begin
      reset_tail = 2;
    end else if (reset_tail > 0) begin
      reset_tail--;
    end
    ack_before = reg_ack;
  end

  // Hold the stimulus to the reset rules
  // rst_n may fall only with no access outstanding and peak_ready low, and
  // por_n only at power-up or with rst_n low.
  always @(negedge rst_n) begin
    if (clocks_go && (reg_req !== 1'b0 || reg_ack !== 1'b0 || peak_ready !== 1'b0)) begin
      error("rst_n asserted with a register access outstanding or peak_ready high");
    end
  end

  always @(negedge por_n) begin
    #0.01;
    if (rst_n !== 1'b0) error("por_n asserted with rst_n high");
  end

  // Start a capture-domain reset between the second and third rising edges
  // of clk_core after a release of rst_n, where the core acknowledges it
  // without SNAP_LOST
  bit adc_reset_at_release = 1'b0;

  always @(posedge rst_n) begin
    if (adc_reset_at_release) begin
      repeat (2) @(posedge clk_core_out);
      #1.0;
      adc_rst_n = 1'b0;
      repeat (6) @(negedge clk_adc);
      adc_rst_n = 1'b1;
      adc_reset_at_release = 1'b0;
    end
  end

  // Clock pulse widths
  real core_edge_ns = -1.0;
  real core_high_min = 1.0e9;
  real core_low_min = 1.0e9;
  real core_period_last = 0.0;
  real core_rise_ns = -1.0;

  always @(clk_core_out) begin
    if (monitors_on && core_edge_ns >= 0.0) begin
      if (clk_core_out === 1'b0) begin
        if ($realtime - core_edge_ns < core_high_min) core_high_min = $realtime - core_edge_ns;
      end else begin
        if ($realtime - core_edge_ns < core_low_min) core_low_min = $realtime - core_edge_ns;
      end
    end
    if (clk_core_out === 1'b1) begin
      if (core_rise_ns >= 0.0) core_period_last = $realtime - core_rise_ns;
      core_rise_ns = $realtime;
    end
    core_edge_ns = $realtime;
  end

  // Watch clk_core during por_n
  real por_low_ns = 0.0;

  always @(negedge por_n) begin
    por_low_ns = $realtime;
  end

  always @(posedge clk_core_out) begin
    if (por_n !== 1'b1 && test_mode !== 1'b1 && $realtime - por_low_ns > 0.5) begin
      error($sformatf("clk_core_out rose to %b while por_n was low", clk_core_out));
    end
  end

  // Count clk_core edges against the selected source after por_n
  // The branch is enabled on the third falling edge of its source, so
  // clk_core first rises at the source's next rising edge and then at every
  // one, which gives 9 rising edges by the twelfth falling edge.
  localparam int POR_START_FALLS = 3;
  localparam int POR_WINDOW_FALLS = 12;

  bit por_watch = 1'b0;
  bit por_on_tcxo = 1'b0;
  int por_falls = 0;
  int por_rises = 0;
  int por_start_falls = -1;
  int por_checks = 0;

  always @(posedge por_n) begin
    por_watch = test_mode !== 1'b1;
    por_on_tcxo = clk_sel;
    por_falls = 0;
    por_rises = 0;
    por_start_falls = -1;
  end

  always @(negedge por_n) begin
    por_watch = 1'b0;
  end

  always @(posedge clk_core_out) begin
    if (por_watch && por_n === 1'b1) begin
      if (por_rises == 0) begin
        por_start_falls = (por_on_tcxo ? clk_tcxo : clk_pll) === 1'b1 ? por_falls : -1;
      end
      por_rises++;
    end
  end

  task automatic por_source_fall();
    string source;
    if (!por_watch) return;
    por_falls++;
    if (por_falls < POR_WINDOW_FALLS) return;
    por_watch = 1'b0;
    por_checks++;
    source = por_on_tcxo ? "clk_tcxo" : "clk_pll";
    if (por_start_falls != POR_START_FALLS || por_rises != POR_WINDOW_FALLS - POR_START_FALLS) begin
      error($sformatf("after por_n clk_core_out started %s and rose %0d times by the falling edge %0d of %s, expected the rising edge after the falling edge %0d and %0d times",
                      por_start_falls < 0 ? "off an edge of its source or not at all"
                                          : $sformatf("after falling edge %0d", por_start_falls),
                      por_rises, POR_WINDOW_FALLS, source, POR_START_FALLS, POR_WINDOW_FALLS - POR_START_FALLS));
    end else begin
      progress($sformatf("por_n released on %s: clk_core_out started after falling edge %0d and rose %0d times by edge %0d",
                         source, por_start_falls, por_rises, POR_WINDOW_FALLS));
    end
  endtask

  always @(negedge clk_pll) begin
    if (!por_on_tcxo) por_source_fall();
  end

  always @(negedge clk_tcxo) begin
    if (por_on_tcxo) por_source_fall();
  end

  // Watch the interrupt line
  bit irq_seen = 1'b0;

  always @(negedge clk_core_out) begin
    if (reg_irq === 1'b1) irq_seen = 1'b1;
  end

  // Channel allocator
  typedef enum int {READY_ALWAYS, READY_NEVER, READY_RANDOM} ready_mode_t;
  ready_mode_t ready_mode = READY_ALWAYS;
  logic [63:0] reports_got[$];
  logic [63:0] offered_data;
  bit offered = 1'b0;
  logic [31:0] random_state = 32'h1234_5678;
  logic [31:0] noise_state = 32'h8765_4321;

  function automatic logic [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // Draw junk for ignored inputs
  function automatic logic [31:0] next_noise();
    noise_state ^= noise_state << 13;
    noise_state ^= noise_state >> 17;
    noise_state ^= noise_state << 5;
    return noise_state;
  endfunction

  always @(negedge clk_core_out) begin
    logic ready;
    ready = 1'b0;
    if (monitors_on && rst_n === 1'b1) begin
      if (offered && (peak_valid !== 1'b1 || peak_data !== offered_data)) begin
        error($sformatf("report %h withdrawn or changed before it was taken", offered_data));
      end
      case (ready_mode)
        READY_ALWAYS: ready = 1'b1;
        READY_NEVER: ready = 1'b0;
        default: begin
          logic [31:0] draw;
          draw = next_random();
          ready = draw[0];
        end
      endcase
      if (peak_valid === 1'b1 && ready) begin
        reports_got.push_back(peak_data);
        offered = 1'b0;
      end else begin
        offered = (peak_valid === 1'b1);
        offered_data = peak_data;
      end
    end else begin
      offered = 1'b0;
    end
    peak_ready <= ready;
  end

  // Register host
  // One process performs every access, and the tasks only hand it over.
  real host_time = -1.0;
  longint last_ack_cycle = 0;
  real last_ack_ns = 0.0;
  int last_latency = 0;
  int taps = 0;
  int bins_max = 0;

  // Latency rules
  localparam int LAT_REGISTER = 2;
  localparam int LAT_MEMORY = -1;
  localparam int LAT_ANY = 0;

  bit host_go = 1'b0;
  bit host_done = 1'b0;
  bit host_write;
  logic [7:0] host_addr;
  logic [31:0] host_wdata;
  logic [31:0] host_rdata;
  int host_rule;

  initial begin
    int waited;
    forever begin
      wait (host_go);
      host_go = 1'b0;
      if ($realtime != host_time) @(negedge clk_core_out);
      reg_req <= 1'b1;
      reg_we <= host_write;
      reg_addr <= host_addr;
      reg_wdata <= host_write ? host_wdata : next_noise();
      waited = 0;
      do begin
        @(negedge clk_core_out);
        waited++;
        if (waited > ACCESS_LIMIT) begin
          fatal($sformatf("no reg_ack for %s of address %h", host_write ? "write" : "read", host_addr));
        end
      end while (reg_ack !== 1'b1);
      host_rdata = reg_rdata;
      last_ack_cycle = core_cycle;
      last_ack_ns = $realtime;
      last_latency = waited;
      if ($isunknown(host_rdata)) begin
        error($sformatf("read data of address %h unknown", host_addr));
      end
      if (host_rule == LAT_REGISTER && waited != 2) begin
        error($sformatf("address %h acknowledged %0d cycles after the request, expected 2", host_addr, waited));
      end
      if (host_rule == LAT_MEMORY && waited - 1 > taps + 24) begin
        error($sformatf("MEM_DATA acknowledged %0d cycles after the request, limit TAPS + 24 = %0d",
                        waited - 1, taps + 24));
      end

      // Hold the request through the edge at which a clocked host sees the acknowledge
      @(negedge clk_core_out);
      {reg_we, reg_addr} <= next_noise();
      reg_wdata <= next_noise();
      reg_req <= 1'b0;
      host_time = $realtime;
      host_done = 1'b1;
    end
  end

  task automatic reg_access(input bit write, input logic [7:0] addr, input logic [31:0] wdata,
                            output logic [31:0] rdata, input int latency_rule);
    host_write = write;
    host_addr = addr;
    host_wdata = wdata;
    host_rule = latency_rule;
    host_done = 1'b0;
    host_go = 1'b1;
    wait (host_done);
    rdata = host_rdata;
  endtask

  task automatic reg_read(input logic [7:0] addr, output logic [31:0] rdata);
    reg_access(1'b0, addr, 32'h0, rdata, addr == ADDR_MEM_DATA ? LAT_MEMORY : LAT_REGISTER);
  endtask

  task automatic reg_write(input logic [7:0] addr, input logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1'b1, addr, wdata, unused, addr == ADDR_MEM_DATA ? LAT_MEMORY : LAT_REGISTER);
  endtask

  task automatic expect_reg(input string name, input logic [7:0] addr, input logic [31:0] want);
    logic [31:0] value;
    reg_read(addr, value);
    expect_word(name, value, want);
  endtask

  task automatic set_mem_addr(input logic [1:0] region, input int index);
    reg_write(ADDR_MEM_ADDR, {14'h0, region, 6'h0, index[9:0]});
  endtask

  task automatic idle_cycles(input int count);
    if ($realtime != host_time) @(negedge clk_core_out);
    repeat (count) @(negedge clk_core_out);
    host_time = $realtime;
  endtask

  // Wait about count cycles, then align to a falling edge
  task automatic pause_cycles(input int count);
    #(count * core_period_last);
    @(negedge clk_core_out);
    host_time = $realtime;
  endtask

  function automatic logic [31:0] bits(input logic [31:0] word, input int high, input int low);
    return (word >> low) & ((32'h1 << (high - low + 1)) - 1);
  endfunction

  // Register table
  function automatic string reg_name(input logic [7:0] addr);
    case (addr)
      ADDR_ID: return "ID";
      ADDR_CTRL: return "CTRL";
      ADDR_STATUS: return "STATUS";
      ADDR_IRQ_STATUS: return "IRQ_STATUS";
      ADDR_IRQ_ENABLE: return "IRQ_ENABLE";
      ADDR_SNAP_LEN: return "SNAP_LEN";
      ADDR_NC_COUNT: return "NC_COUNT";
      ADDR_BIN_COUNT: return "BIN_COUNT";
      ADDR_DOPP_FIRST: return "DOPP_FIRST";
      ADDR_DOPP_STEP: return "DOPP_STEP";
      ADDR_WINDOW: return "WINDOW";
      ADDR_THRESHOLD: return "THRESHOLD";
      ADDR_RD_THRESHOLD: return "RD_THRESHOLD";
      ADDR_SHIFTS: return "SHIFTS";
      ADDR_PRN_TAG: return "PRN_TAG";
      ADDR_PASS_COUNT: return "PASS_COUNT";
      ADDR_MEM_ADDR: return "MEM_ADDR";
      ADDR_MEM_DATA: return "MEM_DATA";
      default: return $sformatf("address %h", addr);
    endcase
  endfunction

  function automatic logic [31:0] reset_value(input logic [7:0] addr);
    case (addr)
      ADDR_ID: return {24'hC0A101, taps[7:0]};
      ADDR_SNAP_LEN: return 32'd2046;
      ADDR_NC_COUNT: return 32'd1;
      ADDR_BIN_COUNT: return bins_max;
      ADDR_THRESHOLD: return 32'hFFFF_FFFF;
      ADDR_RD_THRESHOLD: return 32'hFFFF_FFFF;
      ADDR_SHIFTS: return 32'h10;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] field_mask(input logic [7:0] addr);
    case (addr)
      ADDR_IRQ_ENABLE: return 32'h1F;
      ADDR_SNAP_LEN: return 32'h7FF;
      ADDR_NC_COUNT: return 32'hF;
      ADDR_BIN_COUNT: return 32'h3F;
      ADDR_WINDOW: return 32'h3FFF;
      ADDR_SHIFTS: return 32'h33;
      ADDR_PRN_TAG: return 32'h3F;
      ADDR_MEM_ADDR: return 32'h3_03FF;
      default: return 32'hFFFF_FFFF;
    endcase
  endfunction

  // Test case data
  string case_name = "";
  logic [31:0] setup_mem[0:15];
  logic [15:0] code_mem[0:255];
  logic [31:0] capture_mem[0:8191];
  logic [63:0] report_mem[0:3];
  logic [31:0] partial_mem[0:8191];
  logic [31:0] noncoherent_mem[0:511];

  int c_snap_len, c_nc_count, c_bin_count, c_captures, c_reports, c_candidates, c_passes;
  bit c_use_held;

  // Take the settings registers from the case
  function automatic logic [31:0] setting_value(input logic [7:0] addr);
    return setup_mem[addr - ADDR_SNAP_LEN + 1];
  endfunction

  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name = name;
    foreach (setup_mem[i]) setup_mem[i] = 32'hDEAD_BEEF;
    $readmemh({folder, "setup.hex"}, setup_mem);
    $readmemh({folder, "code.hex"}, code_mem);
    $readmemh({folder, "capture.hex"}, capture_mem);
    $readmemh({folder, "report.hex"}, report_mem);
    $readmemh({folder, "partial.hex"}, partial_mem);
    $readmemh({folder, "noncoherent.hex"}, noncoherent_mem);
    if (setup_mem[15] === 32'hDEAD_BEEF || $isunknown(setup_mem[15])) begin
      fatal($sformatf("case %s is missing or short; run make cases", name));
    end
    if (setup_mem[0] != taps) begin
      fatal($sformatf("case %s was generated for TAPS %0d but the design has %0d; run make cases",
                      name, setup_mem[0], taps));
    end
    c_snap_len = setup_mem[1];
    c_nc_count = setup_mem[2];
    c_bin_count = setup_mem[3];
    c_use_held = setup_mem[11][0];
    c_captures = setup_mem[12];
    c_reports = setup_mem[13];
    c_candidates = setup_mem[14];
    c_passes = setup_mem[15];
    progress($sformatf("case %s: SNAP_LEN %0d, NC_COUNT %0d, BIN_COUNT %0d, %0d captures, %0d reports",
                       name, c_snap_len, c_nc_count, c_bin_count, c_captures, c_reports));
  endtask

  // Front end
  // A clocked block drives one strobe every fe_div cycles of clk_adc and tracks
  // the capture domain's sample counter. Before each capture it fills the rest of
  // the period of 16,368 strobes, so the capture starts at its first data strobe.
  // clk_adc runs fast only while it strobes.
  typedef enum int {FE_IDLE, FE_FILL, FE_DATA, FE_TRAILER, FE_GARBAGE, FE_JUNK} fe_mode_t;
  fe_mode_t fe_mode = FE_IDLE;
  bit fe_active = 1'b0;
  bit fe_finished = 1'b0;
  bit fe_aborted = 1'b0;
  bit fe_garbage = 1'b0;
  bit fe_garbage_loop = 1'b0;
  int fe_index = 0;
  int fe_div = 1;
  int fe_left = 0;
  int fe_sample = 0;
  int fe_phase = 0;
  int fe_wait = 0;
  int fe_tail = 0;
  int fe_counter = 0;
  longint fe_done_cycle = 0;
  logic [3:0] fe_noise;

  // Strobe every cycle after the data while the request may still be high
  int fe_trailer_strobes = 64;

  wire fe_clock = test_mode ? scan_clk : clk_adc;

  function automatic logic [3:0] sample_at(input int index, input int n);
    logic [31:0] word;
    word = capture_mem[index * c_snap_len + n / 8];
    return word[4 * (n % 8) +: 4];
  endfunction

  always @(negedge fe_clock) begin
    fe_noise = next_noise();
    fe_strobe <= 1'b0;
    {fe_i, fe_q} <= fe_noise;
    if (adc_rst_n !== 1'b1) fe_counter = 0;

    // Abort a period on a capture-domain reset
    if (adc_rst_n !== 1'b1 && fe_mode != FE_IDLE && fe_mode != FE_JUNK) begin
      fe_aborted = 1'b1;
      fe_mode = FE_IDLE;
      fe_tail = 8;
    end

    if (fe_mode == FE_IDLE && fe_tail == 0 && fe_garbage_loop && !fe_active) begin
      fe_mode = FE_GARBAGE;
      fe_left = 4096;
      fe_garbage = 1'b1;
      fe_aborted = 1'b0;
      fe_finished = 1'b0;
      fe_active = 1'b1;
      fe_wait = 16;
      adc_half = adc_fast_half;
    end

    if (fe_mode == FE_JUNK) begin
      fe_strobe <= 1'b1;
      {fe_i, fe_q} <= 4'hB;
      fe_left--;
      if (fe_left == 0) begin
        fe_mode = FE_IDLE;
        adc_half = adc_idle_half;
      end
    end else if (fe_mode != FE_IDLE) begin
      if (fe_wait > 0) begin
        fe_wait--;
      end else if (fe_phase > 0) begin
        fe_phase--;
      end else begin
        fe_phase = fe_mode == FE_TRAILER ? 0 : fe_div - 1;
        fe_strobe <= 1'b1;
        {fe_i, fe_q} <= fe_mode == FE_DATA ? sample_at(fe_index, fe_sample) : fe_noise;
        fe_sample++;
        fe_counter = (fe_counter + 1) % FE_PERIOD;
        fe_left--;
        if (fe_left == 0 && fe_mode == FE_FILL) begin
          fe_mode = FE_DATA;
          fe_left = 8 * c_snap_len;
          fe_sample = 0;
        end else if (fe_left == 0 && fe_mode == FE_DATA) begin
          fe_mode = FE_TRAILER;
          fe_left = fe_trailer_strobes;
          fe_phase = 0;
        end else if (fe_left == 0) begin
          fe_mode = FE_IDLE;
          fe_tail = 8;
        end
      end
    end else if (fe_tail > 0) begin
      fe_tail--;
      if (fe_tail == 0) begin
        fe_done_cycle = core_cycle;
        fe_active = 1'b0;
        fe_finished = 1'b1;
        if (!fe_garbage_loop) adc_half = adc_idle_half;
      end
    end
  end

  // Invert the front end just after each rising edge
  // The capture side samples only on that edge, so the inputs are free for
  // the rest of the cycle and a sample taken on the wrong edge is junk. The
  // workload leaves this out, because its activity gives the power figures.
  bit fe_invert = 1'b1;

  always @(posedge fe_clock) begin
    #0.2;
    if (fe_invert) begin
      fe_strobe <= ~fe_strobe;
      {fe_i, fe_q} <= ~{fe_i, fe_q};
    end
  end

  // Send a capture after filling to the next period
  task automatic fe_start(input int index);
    fe_index = index;
    fe_aborted = 1'b0;
    fe_finished = 1'b0;
    fe_garbage = 1'b0;
    fe_wait = 16;
    fe_phase = 0;
    fe_sample = 0;
    fe_left = (FE_PERIOD - fe_counter) % FE_PERIOD;
    if (fe_left == 0) begin
      fe_left = 8 * c_snap_len;
      fe_mode = FE_DATA;
    end else begin
      fe_mode = FE_FILL;
    end
    fe_active = 1'b1;
    adc_half = adc_fast_half;
  endtask

  task automatic fe_wait_idle();
    while (fe_active) @(negedge fe_clock);
  endtask

  // Strobe junk during a capture-domain reset
  task automatic fe_junk(input int count);
    fe_left = count;
    adc_half = adc_fast_half;
    fe_mode = FE_JUNK;
    while (fe_mode == FE_JUNK) @(negedge fe_clock);
  endtask

  // Poll STATUS and serve capture requests
  // A capture whose data ends with CAPTURING still high was not taken.
  bit capture_service = 1'b0;
  bit capturing_allowed = 1'b1;
  int capture_next = 0;
  logic [31:0] status_now;
  bit poll_go = 1'b0;
  bit poll_done = 1'b0;

  initial begin
    forever begin
      wait (poll_go);
      poll_go = 1'b0;
      reg_read(ADDR_STATUS, status_now);
      if (status_now[ST_PLL_ACTIVE] && status_now[ST_TCXO_ACTIVE]) begin
        error("STATUS shows both clock branches active");
      end
      if (status_now[ST_CAPTURING] && !capturing_allowed) begin
        error("the design asked for a capture where none was expected");
      end
      if (fe_finished && !fe_active && last_ack_cycle >= fe_done_cycle + CAPTURE_GUARD_CYCLES) begin
        fe_finished = 1'b0;
        if (!fe_aborted && !fe_garbage) begin
          if (status_now[ST_CAPTURING]) begin
            error($sformatf("capture %0d did not start at the first strobe of its period", fe_index));
          end else begin
            capture_next++;
          end
        end
      end
      if (capture_service && status_now[ST_CAPTURING] && !fe_active && !fe_finished) begin
        if (capture_next >= c_captures) begin
          fatal($sformatf("the design asked for capture %0d, the case has %0d", capture_next, c_captures));
        end
        progress($sformatf("front end: period with capture %0d", capture_next));
        fe_start(capture_next);
      end
      poll_done = 1'b1;
    end
  end

  task automatic poll_status();
    poll_done = 1'b0;
    poll_go = 1'b1;
    wait (poll_done);
  endtask

  function automatic real fe_period_ns();
    return FE_PERIOD * fe_div * 2.0 * adc_fast_half + 2000.0;
  endfunction

  function automatic real search_limit_ns();
    real pass_ns;
    pass_ns = (8.0 * c_snap_len + taps + 200.0) * 2.0 * tcxo_half;
    return c_passes * pass_ns + (c_captures + 2) * 1.5 * fe_period_ns() + 50000.0;
  endfunction

  // Procedures
  // A server process runs each one, so the compiled bench holds one copy of it.
  typedef enum int {
    OP_PREPARE, OP_LOAD_CODE, OP_CAPTURE, OP_START, OP_WAIT_SEARCH, OP_FINISH, OP_SUMS,
    OP_RESET_VALUES, OP_SETTINGS, OP_ADC_RESET, OP_CORE_RESET, OP_WAIT_STATUS, OP_WAIT_PASSES,
    OP_WAIT_BIN
  } op_t;

  op_t op_code;
  string op_text;
  int op_number;
  bit op_go = 1'b0;
  bit op_done = 1'b0;
  logic [31:0] op_result;
  int reports_base = 0;
  logic [31:0] status_before;
  logic [31:0] status_reset;

  // First access after a core reset, a read of SNAP_LEN unless a run sets it
  bit reset_access_write = 1'b0;
  logic [7:0] reset_access_addr = ADDR_SNAP_LEN;
  logic [31:0] reset_access_wdata = 32'h0;

  task automatic call(input op_t code, input string text, input int number);
    op_code = code;
    op_text = text;
    op_number = number;
    op_done = 1'b0;
    op_go = 1'b1;
    wait (op_done);
  endtask

  task automatic prepare_case(input string name, input bit verify_code);
    call(OP_PREPARE, name, verify_code);
  endtask

  task automatic load_code(input bit verify);
    call(OP_LOAD_CODE, "", verify);
  endtask

  task automatic capture_standalone(input int index);
    call(OP_CAPTURE, "", index);
  endtask

  task automatic start_search(input logic [31:0] extra);
    call(OP_START, "", extra);
  endtask

  task automatic wait_search();
    call(OP_WAIT_SEARCH, "", 0);
  endtask

  task automatic finish_search(input bit check_passes);
    call(OP_FINISH, "", check_passes);
  endtask

  task automatic check_sums();
    call(OP_SUMS, "", 0);
  endtask

  task automatic check_reset_values(input string when);
    call(OP_RESET_VALUES, when, 0);
  endtask

  task automatic check_settings(input string when);
    call(OP_SETTINGS, when, 0);
  endtask

  // A negative count also clears SNAP_LOST while the reset is held
  task automatic adc_reset_pulse(input int junk, input bit clear_lost);
    call(OP_ADC_RESET, "", clear_lost ? -junk : junk);
  endtask

  task automatic core_reset_pulse(input int cycles, input bit request_in_reset, output logic [31:0] read_value);
    call(OP_CORE_RESET, "", request_in_reset ? -cycles : cycles);
    read_value = op_result;
  endtask

  // Pulse rst_n for 3 ns, with a first access raised inside the pulse
  task automatic core_reset_short(output logic [31:0] read_value);
    call(OP_CORE_RESET, "", 0);
    read_value = op_result;
  endtask

  task automatic wait_capture_done();
    call(OP_WAIT_STATUS, "", ST_CAPTURING);
  endtask

  task automatic wait_passes(input int passes);
    call(OP_WAIT_PASSES, "", passes);
  endtask

  task automatic wait_bin(input int bin_index);
    call(OP_WAIT_BIN, "", bin_index);
  endtask

  task automatic run_case(input string name);
    prepare_case(name, 1'b1);
    if (c_use_held) capture_standalone(0);
    start_search(32'h0);
    wait_search();
    finish_search(1'b1);
    check_sums();
  endtask

  initial begin
    logic [31:0] value;
    real deadline;
    int bad;
    int cells;
    int base;
    forever begin
      wait (op_go);
      op_go = 1'b0;
      case (op_code)

        // Load a case with its settings and code
        OP_PREPARE: begin
          load_case(op_text);
          for (int a = ADDR_SNAP_LEN; a <= ADDR_PRN_TAG; a++) reg_write(a, setting_value(a));
          for (int a = ADDR_SNAP_LEN; a <= ADDR_PRN_TAG; a++) begin
            expect_reg({"setting ", reg_name(a)}, a, setting_value(a));
          end
          load_code_body(op_number[0]);
          capture_next = 0;
        end

        OP_LOAD_CODE: load_code_body(op_number[0]);

        // Take a standalone capture
        OP_CAPTURE: begin
          reg_write(ADDR_IRQ_STATUS, IRQ_CAPTURE_DONE);
          reg_write(ADDR_CTRL, CTRL_CAPTURE);
          reg_read(ADDR_STATUS, value);
          if (!value[ST_CAPTURING]) error("CAPTURE did not set STATUS.CAPTURING");
          capture_next = op_number;
          capture_service = 1'b1;
          wait_status_low_body(ST_CAPTURING, 2.0 * fe_period_ns() + 20000.0);
          reg_read(ADDR_IRQ_STATUS, value);
          if (!value[1]) error("IRQ_STATUS.CAPTURE_DONE not set after a capture");
          reg_read(ADDR_STATUS, value);
          if (!value[ST_SNAP_VALID]) error("STATUS.SNAP_VALID not set after a capture");
          reg_write(ADDR_IRQ_STATUS, IRQ_CAPTURE_DONE);
          progress($sformatf("capture %0d done", op_number));
        end

        // Start a search
        OP_START: begin
          reg_read(ADDR_STATUS, status_before);
          reports_base = reports_got.size();
          reg_write(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_REPORT);
          reg_write(ADDR_CTRL, CTRL_START | (c_use_held ? CTRL_USE_HELD : 32'h0) | op_number);
          reg_read(ADDR_STATUS, value);
          if (!value[ST_BUSY]) error("START did not set STATUS.BUSY");
          if (value[ST_CODE_BANK] == status_before[ST_CODE_BANK]) error("START did not swap the code banks");
          capture_service = 1'b1;
          progress($sformatf("search %s started", case_name));
        end

        OP_WAIT_SEARCH: begin
          deadline = $realtime + search_limit_ns();
          poll_status();
          while (status_now[ST_BUSY]) begin
            if ($realtime > deadline) fatal($sformatf("search %s did not finish", case_name));
            pause_cycles(40);
            poll_status();
          end
        end

        // Check interrupts, status, passes and reports
        OP_FINISH: begin
          reg_read(ADDR_IRQ_STATUS, value);
          if (!value[0]) error("IRQ_STATUS.DONE not set when BUSY fell");
          if ((c_reports > 0) != value[2]) begin
            error($sformatf("IRQ_STATUS.REPORT is %0d with %0d reports", value[2], c_reports));
          end
          reg_read(ADDR_STATUS, value);
          expect_word("STATUS.CANDIDATES", bits(value, 26, 24), c_candidates);
          if (value[ST_CAPTURING]) error("STATUS.CAPTURING high after the search");
          if (op_number[0]) begin
            if (value[ST_PS_BANK] != (status_before[ST_PS_BANK] ^ c_nc_count[0])) begin
              error("STATUS.PS_BANK did not swap once for each snapshot");
            end
            expect_reg("PASS_COUNT", ADDR_PASS_COUNT, c_passes);
            if (capture_next != c_captures) begin
              error($sformatf("%0d captures taken, the case expects %0d", capture_next, c_captures));
            end
          end
          check_reports_body(reports_base);
          reg_write(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_REPORT);
          capture_service = 1'b0;
          progress($sformatf("search %s done, %0d reports", case_name, c_reports));
        end

        // Read back the last snapshot's sums
        OP_SUMS: begin
          cells = c_bin_count * taps;
          base = (c_nc_count - 1) * 2 * cells;
          bad = 0;
          set_mem_addr(REGION_PARTIAL, 0);
          for (int i = 0; i < 2 * cells; i++) begin
            reg_read(ADDR_MEM_DATA, value);
            if (value !== partial_mem[base + i]) begin
              bad++;
              if (bad <= 4) begin
                error($sformatf("partial sum cell %0d half %0d: got %h, expected %h", i / 2, i % 2,
                                value, partial_mem[base + i]));
              end
            end
          end
          set_mem_addr(REGION_NONCOHERENT, 0);
          for (int i = 0; i < cells; i++) begin
            reg_read(ADDR_MEM_DATA, value);
            if (value !== noncoherent_mem[i]) begin
              bad++;
              if (bad <= 8) begin
                error($sformatf("non-coherent sum cell %0d: got %h, expected %h", i, value, noncoherent_mem[i]));
              end
            end
          end
          if (bad > 0) begin
            error($sformatf("case %s: %0d of %0d sums differ", case_name, bad, 3 * cells));
          end else begin
            progress($sformatf("case %s: %0d partial and %0d non-coherent sums equal", case_name, 2 * cells, cells));
          end
        end

        // Check every reset value
        OP_RESET_VALUES: begin
          for (int a = ADDR_ID; a <= ADDR_MEM_ADDR; a++) begin
            if (a == ADDR_STATUS) begin
              reg_read(a, value);
              expect_word({op_text, ": STATUS"}, value, status_reset);
              expect_word({op_text, ": STATUS busy, capturing, snapshot valid, in reset"}, value[3:0], 4'h0);
              expect_word({op_text, ": STATUS.FIFO_LEVEL"}, bits(value, 10, 8), 0);
              expect_word({op_text, ": STATUS.CANDIDATES"}, bits(value, 26, 24), 0);
            end else begin
              expect_reg({op_text, ": ", reg_name(a)}, a, reset_value(a));
            end
          end
          if (peak_valid !== 1'b0) error({op_text, ": peak_valid high"});
        end

        OP_SETTINGS: begin
          for (int a = ADDR_SNAP_LEN; a <= ADDR_PRN_TAG; a++) begin
            expect_reg({op_text, ": ", reg_name(a)}, a, setting_value(a));
          end
        end

        // Reset the capture domain and strobe junk into it
        OP_ADC_RESET: begin
          capture_service = 1'b0;
          @(negedge clk_adc);
          adc_rst_n = 1'b0;
          fe_wait_idle();
          fe_finished = 1'b0;
          fe_junk(op_number < 0 ? -op_number : op_number);
          poll_status();
          if (!status_now[ST_ADC_IN_RESET]) error("STATUS.ADC_IN_RESET low while adc_rst_n is low");
          reg_read(ADDR_IRQ_STATUS, value);
          if (!value[3]) error("IRQ_STATUS.SNAP_LOST not set by adc_rst_n");

          // Clear SNAP_LOST with the reset still held
          if (op_number < 0) begin
            reg_write(ADDR_IRQ_STATUS, IRQ_SNAP_LOST);
            fe_junk(16);
            idle_cycles(8);
            reg_read(ADDR_IRQ_STATUS, value);
            if (value[3]) error("IRQ_STATUS.SNAP_LOST set again while adc_rst_n stayed low");
          end
          repeat (8) @(negedge clk_adc);
          adc_rst_n = 1'b1;
          @(negedge clk_core_out);
          host_time = $realtime;
          reg_read(ADDR_STATUS, value);
          progress($sformatf("adc_rst_n released, STATUS %h", value));
          for (int i = 0; i < 100; i++) begin
            poll_status();
            if (!status_now[ST_ADC_IN_RESET]) break;
          end
          if (status_now[ST_ADC_IN_RESET]) error("STATUS.ADC_IN_RESET stuck after adc_rst_n released");
          idle_cycles(64);
          if (op_number < 0) begin
            reg_read(ADDR_IRQ_STATUS, value);
            if (value[3]) error("IRQ_STATUS.SNAP_LOST set by the release of adc_rst_n");
          end
        end

        // Reset the core
        // A negative count raises a request during the reset and holds it
        // across the release, and a count of 0 pulses rst_n for 3 ns between
        // two rising edges with the request raised inside the pulse. The short
        // pulse follows a rising edge of clk_adc by less than a core cycle, so
        // at the 61 ns rate no clk_adc edge falls before the first access.
        OP_CORE_RESET: begin
          longint start_cycle;
          int cycles;
          cycles = op_number < 0 ? -op_number : op_number;
          ready_mode = READY_NEVER;
          idle_cycles(2);
          if (op_number == 0) begin
            @(posedge fe_clock);
            @(negedge clk_core_out);
          end
          #0.5;
          rst_n = 1'b0;
          start_cycle = core_cycle;
          if (op_number == 0) begin
            #0.5;
            reg_req <= 1'b1;
            reg_we <= reset_access_write;
            reg_addr <= reset_access_addr;
            reg_wdata <= reset_access_wdata;
            #2.5;
            if (core_cycle != start_cycle) error("clk_core rose during the short rst_n pulse");
          end else begin
            repeat (cycles) @(negedge clk_core_out);
            if (core_cycle - start_cycle < cycles) error("clk_core stopped during rst_n");
          end
          if (op_number < 0) begin
            reg_req <= 1'b1;
            reg_we <= reset_access_write;
            reg_addr <= reset_access_addr;
            reg_wdata <= reset_access_wdata;
            repeat (3) @(negedge clk_core_out);
          end
          rst_n = 1'b1;
          host_time = $realtime;
          reg_access(reset_access_write, reset_access_addr, reset_access_wdata, op_result, LAT_ANY);

          // Expect reg_ack at the fourth rising edge, or the second with the synchronizer bypassed
          if (last_latency != (test_mode ? 2 : 4)) begin
            error($sformatf("access held across the release of rst_n acknowledged at rising edge %0d, expected %0d",
                            last_latency, test_mode ? 2 : 4));
          end
          progress($sformatf("rst_n released, %s %s %h in the first access, acknowledged after %0d cycles",
                             reg_name(reset_access_addr), reset_access_write ? "written with" : "read as",
                             reset_access_write ? reset_access_wdata : op_result, last_latency));
          reset_access_write = 1'b0;
          reset_access_addr = ADDR_SNAP_LEN;
          reset_access_wdata = 32'h0;
        end

        OP_WAIT_STATUS: wait_status_low_body(op_number, 3.0 * fe_period_ns() + 20000.0);

        OP_WAIT_PASSES: begin
          deadline = $realtime + search_limit_ns();
          do begin
            poll_status();
            reg_read(ADDR_PASS_COUNT, value);
            if ($realtime > deadline) fatal("passes did not complete");
            if (value < op_number) pause_cycles(40);
          end while (value < op_number);
        end

        OP_WAIT_BIN: begin
          deadline = $realtime + search_limit_ns();
          do begin
            poll_status();
            if ($realtime > deadline) fatal("bin not reached");
          end while (status_now[ST_BUSY] && bits(status_now, 21, 16) < op_number);
        end

        default: fatal("unknown procedure");
      endcase
      op_done = 1'b1;
    end
  end

  task automatic load_code_body(input bit verify);
    logic [31:0] value;
    int bad;
    set_mem_addr(REGION_CODE, 0);
    for (int w = 0; w < 256; w++) reg_write(ADDR_MEM_DATA, {16'h0, code_mem[w]});
    expect_reg("MEM_ADDR after 256 code writes", ADDR_MEM_ADDR, 32'd256);
    if (verify) begin
      bad = 0;
      set_mem_addr(REGION_CODE, 0);
      for (int w = 0; w < 256; w++) begin
        reg_read(ADDR_MEM_DATA, value);
        if (value !== {16'h0, code_mem[w]}) bad++;
      end
      if (bad > 0) error($sformatf("%0d code words read back wrong", bad));
    end
  endtask

  // Poll until a status bit falls
  task automatic wait_status_low_body(input int bit_index, input real limit_ns);
    real deadline;
    deadline = $realtime + limit_ns;
    poll_status();
    while (status_now[bit_index] || fe_active || fe_finished) begin
      if ($realtime > deadline) fatal($sformatf("timed out waiting for STATUS bit %0d to fall", bit_index));
      pause_cycles(24);
      poll_status();
    end
  endtask

  task automatic check_reports_body(input int first);
    int waited;
    waited = 0;
    while (reports_got.size() < first + c_reports && waited < 2000) begin
      idle_cycles(1);
      waited++;
    end
    idle_cycles(20);
    if (reports_got.size() != first + c_reports) begin
      error($sformatf("%0d reports arrived, expected %0d", reports_got.size() - first, c_reports));
    end
    for (int r = 0; r < c_reports && first + r < reports_got.size(); r++) begin
      expect_word($sformatf("case %s report %0d", case_name, r), reports_got[first + r], report_mem[r]);
    end
  endtask

  // Power-up
  // The resets fall after time 0 so that a four-state simulator sees the edge.
  // Both are asserted again once the clocks run, because a two-state simulator
  // starts every flop at zero and only a falling edge of a synchronized reset
  // reaches the flops behind a closed clock gate.
  task automatic power_up(input bit slow);
    logic [31:0] value;
    clk_sel = slow;
    pll_run = !slow;
    #1;
    por_n = 1'b0;
    rst_n = 1'b0;
    adc_rst_n = 1'b0;
    #1;
    clocks_go = 1'b1;
    #300;
    por_n = 1'b1;
    #(20.0 * tcxo_half);
    @(negedge clk_adc);
    adc_rst_n = 1'b1;
    @(negedge clk_core_out);
    rst_n = 1'b1;
    repeat (4) @(negedge clk_adc);
    repeat (8) @(negedge clk_core_out);
    rst_n = 1'b0;
    @(negedge clk_adc);
    adc_rst_n = 1'b0;
    repeat (4) @(negedge clk_adc);
    adc_rst_n = 1'b1;
    repeat (10) @(negedge clk_adc);
    @(negedge clk_core_out);
    rst_n = 1'b1;
    repeat (4) @(negedge clk_core_out);
    monitors_on = 1'b1;
    host_time = -1.0;
    reg_read(ADDR_ID, value);
    taps = value[7:0];
    bins_max = 512 / (taps > 0 ? taps : 1);
    progress($sformatf("out of reset, ID %h, TAPS %0d", value, taps));
    if (value[31:8] !== 24'hC0A101) error($sformatf("ID reads %h", value));
    if (taps < 24 || taps > 48) fatal($sformatf("TAPS %0d outside 24 to 48", taps));
    reg_read(ADDR_STATUS, status_reset);
    if (status_reset[ST_PLL_ACTIVE] == slow || status_reset[ST_TCXO_ACTIVE] != slow) begin
      error($sformatf("STATUS %h after reset does not show the selected clock alone", status_reset));
    end
    check_reset_values("after power-up");
  endtask

  // Runs

  task automatic test_workload();
    logic [31:0] value;
    longint capture_cycle;
    longint start_cycle;
    longint done_cycle;
    real search_start_ns;
    real search_end_ns;
    real idle_start_ns;
    int passes;

    $display("FIGURE taps %0d", taps);
    prepare_case("workload", 1'b1);
    reg_write(ADDR_IRQ_ENABLE, IRQ_DONE | IRQ_CAPTURE_DONE);

    // Capture at the front end's own rate
    reg_write(ADDR_CTRL, CTRL_CAPTURE);
    capture_cycle = last_ack_cycle;
    reg_read(ADDR_STATUS, value);
    if (!value[ST_CAPTURING]) error("CAPTURE did not set STATUS.CAPTURING");
    fe_start(0);
    progress("capture of 2,046 words under way");
    wait (reg_irq === 1'b1);
    done_cycle = core_cycle;
    $display("FIGURE capture_cycles %0d", done_cycle - capture_cycle);
    expect_reg("IRQ_STATUS after the capture", ADDR_IRQ_STATUS, IRQ_CAPTURE_DONE);
    reg_read(ADDR_STATUS, value);
    if (!value[ST_SNAP_VALID] || value[ST_CAPTURING]) error($sformatf("STATUS %h after the capture", value));
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
    fe_wait_idle();
    fe_finished = 1'b0;
    capture_next = 1;

    // Time the held-snapshot search
    reg_read(ADDR_STATUS, status_before);
    reports_base = reports_got.size();
    reg_write(ADDR_CTRL, CTRL_START | CTRL_USE_HELD);
    start_cycle = last_ack_cycle;
    search_start_ns = last_ack_ns;
    progress("search of 8 bins under way");
    wait (reg_irq === 1'b1);
    done_cycle = core_cycle;
    search_end_ns = $realtime;
    reg_read(ADDR_PASS_COUNT, value);
    passes = value;
    if (passes < 8) fatal($sformatf("only %0d passes", passes));
    progress($sformatf("%0d cycles from START to DONE over %0d passes", done_cycle - start_cycle, passes));
    $display("FIGURE dwell_cycles %0d", (done_cycle - start_cycle + passes - 1) / passes);
    if ((done_cycle - start_cycle + passes - 1) / passes > 16368 + taps + 24) begin
      error($sformatf("a pass takes more than 16,368 + TAPS + 24 = %0d cycles", 16368 + taps + 24));
    end
    $display("FIGURE search_start_ns %0d", longint'(search_start_ns));
    $display("FIGURE search_end_ns %0d", longint'(search_end_ns));
    finish_search(1'b1);

    // Stay idle with nothing queued
    reg_read(ADDR_STATUS, value);
    if (value[ST_BUSY] || value[ST_CAPTURING]) error("not idle after the search");
    idle_cycles(1);
    idle_start_ns = $realtime;
    pause_cycles(4000);
    $display("FIGURE idle_start_ns %0d", longint'(idle_start_ns));
    $display("FIGURE idle_end_ns %0d", longint'($realtime));
    check_sums();
  endtask

  task automatic test_reset_adc();
    logic [31:0] value;

    // Reset the capture domain mid-capture
    prepare_case("reset", 1'b1);
    reg_write(ADDR_CTRL, CTRL_CAPTURE);
    capture_service = 1'b1;
    poll_status();
    wait (fe_active);
    repeat (200) @(negedge clk_adc);
    progress("adc_rst_n during a capture");
    adc_reset_pulse(40, 1'b1);
    reg_read(ADDR_STATUS, value);
    if (value[ST_SNAP_VALID]) error("SNAP_VALID set after an aborted capture");
    reg_read(ADDR_IRQ_STATUS, value);
    if (value[1]) error("CAPTURE_DONE set by an aborted capture");
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
    capture_service = 1'b1;
    wait_capture_done();
    if (capture_next != 1) error("the capture was not taken again after adc_rst_n");
    reg_read(ADDR_STATUS, value);
    if (!value[ST_SNAP_VALID]) error("SNAP_VALID not set by the repeated capture");
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);

    // Reset the capture domain during replay
    // The junk periods after it must never be captured.
    start_search(32'h0);
    capturing_allowed = 1'b0;
    wait_bin(3);
    progress("adc_rst_n during replay");
    adc_reset_pulse(40, 1'b0);
    reg_read(ADDR_STATUS, value);
    if (value[ST_SNAP_VALID]) error("SNAP_VALID kept through adc_rst_n during replay");
    if (!value[ST_BUSY]) error("search stopped by adc_rst_n");
    fe_garbage_loop = 1'b1;
    wait_search();
    fe_garbage_loop = 1'b0;
    reg_read(ADDR_IRQ_STATUS, value);
    if (!value[3]) error("SNAP_LOST not set by adc_rst_n during replay");
    finish_search(1'b1);
    fe_wait_idle();
    fe_finished = 1'b0;
    capturing_allowed = 1'b1;
    check_sums();
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
    refuse_held_start("after adc_rst_n during replay");

    // Reset the capture domain during a search capture
    prepare_case("restart", 1'b1);
    start_search(32'h0);
    while (!(fe_active && fe_index == 1)) begin
      poll_status();
      if (!status_now[ST_BUSY]) fatal("search ended before its second capture");
      pause_cycles(16);
    end
    repeat (100) @(negedge clk_adc);
    progress("adc_rst_n during the second capture of a search block");
    adc_reset_pulse(40, 1'b0);
    reg_read(ADDR_STATUS, value);
    if (value[ST_SNAP_VALID]) error("SNAP_VALID set after the aborted capture");

    // Restart from the first snapshot
    capture_next = 0;
    capture_service = 1'b1;
    wait_search();
    finish_search(1'b0);
    check_sums();

    // Reset the capture domain with a candidate in the list
    // Re-dwell captures are still to come, so the block restarts and must
    // start again from an empty list.
    prepare_case("restart", 1'b0);
    start_search(32'h0);
    wait_passes(c_nc_count * c_bin_count);
    pause_cycles(8 * c_snap_len / 4);
    reg_read(ADDR_STATUS, value);
    if (bits(value, 26, 24) != c_candidates) fatal($sformatf("%0d candidates in the list before the reset", bits(value, 26, 24)));
    progress("adc_rst_n during the last search snapshot, with a candidate in the list");
    adc_reset_pulse(40, 1'b0);
    capture_next = 0;
    capture_service = 1'b1;
    wait_search();
    finish_search(1'b0);
    check_sums();

    // Reset the capture domain while idle with a snapshot held
    reg_read(ADDR_STATUS, value);
    if (!value[ST_SNAP_VALID]) error("SNAP_VALID not set by the block's last capture");
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
    progress("adc_rst_n while idle with a snapshot held");
    adc_reset_pulse(40, 1'b0);
    refuse_held_start("after adc_rst_n while idle");
  endtask

  // Expect SNAP_VALID low and a held-snapshot START refused
  task automatic refuse_held_start(input string when);
    logic [31:0] value;
    logic [31:0] status_start;
    reg_read(ADDR_STATUS, status_start);
    if (status_start[ST_SNAP_VALID]) error({"SNAP_VALID set ", when});
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
    reg_write(ADDR_CTRL, CTRL_START | CTRL_USE_HELD);
    expect_reg({"IRQ_STATUS after START with USE_HELD ", when}, ADDR_IRQ_STATUS, IRQ_CMD_ERROR);
    reg_read(ADDR_STATUS, value);
    if (value[ST_BUSY] || value[ST_CODE_BANK] != status_start[ST_CODE_BANK]) error({"START with USE_HELD taken ", when});
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
  endtask

  task automatic test_reset_core();
    logic [31:0] value;

    // Reset the core mid-capture
    prepare_case("basic", 1'b1);
    reg_write(ADDR_CTRL, CTRL_CAPTURE);
    capture_service = 1'b1;
    poll_status();
    wait (fe_active);
    repeat (150) @(negedge clk_adc);
    progress("rst_n during a capture");
    capture_service = 1'b0;
    reset_access_addr = ADDR_IRQ_STATUS;
    core_reset_pulse(12, 1'b1, value);
    expect_word("IRQ_STATUS read across the reset", value, 32'h0);
    fe_wait_idle();
    fe_finished = 1'b0;
    idle_cycles(50);
    check_reset_values("after rst_n during a capture");

    // Refuse a held-snapshot search
    reg_write(ADDR_CTRL, CTRL_START | CTRL_USE_HELD);
    expect_reg("IRQ_STATUS after START with no snapshot", ADDR_IRQ_STATUS, IRQ_CMD_ERROR);
    expect_reg("STATUS after the refused START", ADDR_STATUS, status_reset);
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);

    // Fill the FIFO and reset mid-dwell
    ready_mode = READY_NEVER;
    prepare_case("ties", 1'b0);
    capture_standalone(0);
    start_search(32'h0);
    wait_search();
    expect_reg("PASS_COUNT", ADDR_PASS_COUNT, c_passes);
    reg_read(ADDR_STATUS, value);
    expect_word("FIFO_LEVEL with the allocator stalled", bits(value, 10, 8), c_reports);
    capture_service = 1'b0;
    load_code(1'b0);
    start_search(32'h0);
    wait_bin(3);
    progress("rst_n during a dwell, adc_rst_n just after its release");
    capture_service = 1'b0;
    reset_access_addr = ADDR_STATUS;
    adc_reset_at_release = 1'b1;
    core_reset_pulse(6, 1'b0, value);
    expect_word("STATUS read in the first cycle after the reset", value, 32'h1 << ST_PLL_ACTIVE);
    pause_cycles(400);
    if (adc_reset_at_release) error("no adc_rst_n pulse after the release of rst_n");
    check_reset_values("after rst_n during a dwell");
    if (reports_got.size() != 0) error("reports left the FIFO while the allocator was stalled");
    ready_mode = READY_ALWAYS;
    idle_cycles(20);
    if (reports_got.size() != 0) error("the FIFO was not emptied by rst_n");

    // Run a whole case again
    run_case("basic");

    // Reset the core for 3 ns in mid-capture, with CAPTURE in the first access
    // The capture before the reset takes noise. The one after it must take
    // the case's data at the next counter period, which the held-snapshot
    // search then checks against the model.
    prepare_case("full", 1'b0);
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
    capture_service = 1'b0;
    fe_garbage_loop = 1'b1;
    reg_write(ADDR_CTRL, CTRL_CAPTURE);
    wait (fe_active);
    wait (fe_counter == 0);
    wait (fe_counter == 600);
    fe_garbage_loop = 1'b0;
    adc_half = adc_idle_half;
    repeat (2) @(negedge fe_clock);
    progress("3 ns rst_n during a capture of noise, clk_adc at 61 ns");
    reset_access_write = 1'b1;
    reset_access_addr = ADDR_CTRL;
    reset_access_wdata = CTRL_CAPTURE;
    core_reset_short(value);
    repeat (8) @(negedge fe_clock);
    adc_half = adc_fast_half;
    short_capture_check(1'b0);

    // Take a capture, write SNAP_LEN and capture again, back to back
    reg_write(ADDR_SNAP_LEN, 32'd64);
    reg_write(ADDR_IRQ_ENABLE, IRQ_CAPTURE_DONE);
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
    fe_garbage_loop = 1'b1;
    reg_write(ADDR_CTRL, CTRL_CAPTURE);
    wait (reg_irq === 1'b1);
    fe_garbage_loop = 1'b0;
    reg_write(ADDR_SNAP_LEN, c_snap_len);
    reg_write(ADDR_CTRL, CTRL_CAPTURE);
    progress("CAPTURE, SNAP_LEN and CAPTURE written back to back");
    reg_read(ADDR_STATUS, value);
    if (!value[ST_CAPTURING] || value[ST_SNAP_VALID]) error($sformatf("STATUS %h after the second CAPTURE", value));
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
    reg_write(ADDR_IRQ_ENABLE, 32'h0);
    short_capture_check(1'b1);
  endtask

  // Feed the case's data to a waiting capture and search the held snapshot
  task automatic short_capture_check(input bit settings_kept);
    logic [31:0] value;
    reg_read(ADDR_STATUS, value);
    if (!value[ST_CAPTURING]) error("no capture waiting");
    if (value[ST_SNAP_VALID]) error("SNAP_VALID set while a capture waits");
    fe_wait_idle();
    fe_finished = 1'b0;
    capture_next = 0;
    fe_start(0);
    wait_capture_done();
    if (capture_next != 1) error("the capture did not take the case's data period");
    reg_read(ADDR_IRQ_STATUS, value);
    if (!value[1]) error("CAPTURE_DONE not set");
    reg_read(ADDR_STATUS, value);
    if (!value[ST_SNAP_VALID]) error("SNAP_VALID not set after the capture");
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
    if (!settings_kept) begin
      for (int a = ADDR_SNAP_LEN; a <= ADDR_PRN_TAG; a++) reg_write(a, setting_value(a));
      load_code(1'b0);
    end
    reg_read(ADDR_STATUS, value);
    if (!value[ST_SNAP_VALID]) error("SNAP_VALID cleared by writing SNAP_LEN with its own value");
    start_search(32'h0);
    wait_search();
    finish_search(1'b1);
    check_sums();
  endtask

  task automatic test_peaks();
    ready_mode = READY_RANDOM;
    run_case("edges");
    run_case("wrap");
  endtask

  // Time every pass of a held-snapshot search by PASS_COUNT
  // Each read brackets the steps of PASS_COUNT, so an interval counts as too
  // long only when even its shortest reading is over the limit.
  task automatic timed_search();
    logic [31:0] value;
    logic [31:0] seen;
    longint first_seen[int];
    longint last_below[int];
    int search_passes;
    int interval;
    int limit;
    int longest;
    real deadline;

    if (!c_use_held || c_nc_count != 1) fatal($sformatf("case %s is not a one-snapshot held search", case_name));
    search_passes = c_bin_count;
    start_search(32'h0);
    deadline = $realtime + search_limit_ns();
    seen = 0;
    while (seen < c_passes) begin
      reg_read(ADDR_PASS_COUNT, value);
      if (value > seen + 1 && seen > 0) error($sformatf("PASS_COUNT stepped from %0d to %0d between reads", seen, value));
      for (int k = seen + 1; k <= value; k++) first_seen[k] = last_ack_cycle;
      if (value < c_passes) last_below[value + 1] = last_ack_cycle;
      seen = value;
      if ($realtime > deadline) fatal($sformatf("search %s: PASS_COUNT stopped at %0d", case_name, seen));
    end

    // Hold each interval to its limit
    longest = 0;
    for (int k = 2; k <= c_passes; k++) begin
      if (!first_seen.exists(k - 1) || !last_below.exists(k)) begin
        error($sformatf("pass %0d was not bracketed by PASS_COUNT reads", k));
      end else begin
        interval = last_below[k] - first_seen[k - 1] + 1;
        limit = 8 * c_snap_len + taps + (k == search_passes + 1 ? 24 : 20);
        if (interval > limit) begin
          error($sformatf("pass %0d starts at least %0d cycles after pass %0d, limit %0d", k, interval, k - 1, limit));
        end
        if (k == search_passes + 1) begin
          progress($sformatf("first re-dwell pass at least %0d cycles after the last search pass, limit %0d",
                             interval, limit));
        end else if (interval > longest) begin
          longest = interval;
        end
      end
    end
    progress($sformatf("longest other interval at least %0d cycles, limit %0d", longest, 8 * c_snap_len + taps + 20));
    wait_search();
    finish_search(1'b1);
    check_sums();
  endtask

  task automatic test_redwell();
    run_case("redwell");

    // Time the first re-dwell after a best candidate in a high bin
    prepare_case("upper", 1'b0);
    capture_standalone(0);
    timed_search();
    prepare_case("upper_last", 1'b0);
    capture_standalone(0);
    timed_search();
  endtask

  task automatic test_list();
    run_case("ties");
    run_case("saturate");
    run_case("tiny");
  endtask

  task automatic test_collisions();
    logic [31:0] value;
    logic [31:0] status_start;
    longint start_cycle;
    int event_cycles;
    int bad;

    // Time DONE for each code bank
    prepare_case("tiny", 1'b1);
    capture_standalone(0);
    reg_write(ADDR_IRQ_ENABLE, IRQ_DONE);
    for (int round = 0; round < 2; round++) begin
      load_code(1'b0);
      reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
      reg_write(ADDR_CTRL, CTRL_START | CTRL_USE_HELD);
      start_cycle = last_ack_cycle;
      while (reg_irq !== 1'b1) begin
        idle_cycles(1);
        if (core_cycle - start_cycle > 20000) fatal("no DONE from the one-pass search");
      end
      event_cycles = core_cycle - start_cycle;
      progress($sformatf("DONE comes %0d cycles after START", event_cycles));
    end

    // Sweep a clearing write across DONE
    for (int offset = -4; offset <= 4; offset++) begin
      reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
      reg_write(ADDR_CTRL, CTRL_START | CTRL_USE_HELD);
      start_cycle = last_ack_cycle;
      irq_seen = 1'b0;
      while (core_cycle < start_cycle + event_cycles + offset - 2) idle_cycles(1);
      reg_write(ADDR_IRQ_STATUS, IRQ_DONE);
      while (core_cycle < start_cycle + event_cycles + 8) idle_cycles(1);
      reg_read(ADDR_IRQ_STATUS, value);
      if (!irq_seen && !value[0]) begin
        error($sformatf("DONE lost to a clearing write %0d cycles from the event", offset));
      end
    end
    progress("DONE survives clearing writes in every cycle around it");

    // Clear only the named bits
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
    reg_write(ADDR_CTRL, CTRL_START | CTRL_USE_HELD);
    while (reg_irq !== 1'b1) idle_cycles(1);
    set_mem_addr(REGION_NONE, 0);
    reg_write(ADDR_MEM_DATA, 32'h1);
    expect_reg("IRQ_STATUS after a write to region 3", ADDR_IRQ_STATUS, IRQ_DONE | IRQ_CMD_ERROR);
    reg_write(ADDR_IRQ_STATUS, IRQ_CMD_ERROR);
    expect_reg("IRQ_STATUS after clearing CMD_ERROR", ADDR_IRQ_STATUS, IRQ_DONE);
    reg_write(ADDR_IRQ_STATUS, 32'h0);
    expect_reg("IRQ_STATUS after writing zero", ADDR_IRQ_STATUS, IRQ_DONE);
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
    reg_write(ADDR_IRQ_ENABLE, 32'h0);

    // Meet a running search
    prepare_case("basic", 1'b1);
    capture_standalone(0);
    start_search(32'h0);

    // Write the locked registers
    for (int a = ADDR_SNAP_LEN; a <= ADDR_PRN_TAG; a++) begin
      reg_write(a, setting_value(a) ^ field_mask(a));
      reg_read(ADDR_IRQ_STATUS, value);
      if (!value[4]) error({"CMD_ERROR not set by a write to ", reg_name(a), " during a search"});
      reg_write(ADDR_IRQ_STATUS, IRQ_CMD_ERROR);
    end
    check_settings("locked during a search");

    // Refuse START and CAPTURE
    reg_read(ADDR_STATUS, status_start);
    reg_write(ADDR_CTRL, CTRL_START);
    reg_read(ADDR_IRQ_STATUS, value);
    if (!value[4]) error("START during a search not refused");
    reg_read(ADDR_STATUS, value);
    if (value[ST_CODE_BANK] != status_start[ST_CODE_BANK]) error("a refused START swapped the code banks");
    reg_write(ADDR_IRQ_STATUS, IRQ_CMD_ERROR);
    if (bits(value, 15, 12) != 0 || value[ST_CAPTURING]) error("first snapshot over before the command checks");
    reg_write(ADDR_CTRL, CTRL_CAPTURE);
    reg_read(ADDR_IRQ_STATUS, value);
    if (!value[4]) error("CAPTURE during a search not refused");
    reg_read(ADDR_STATUS, value);
    if (value[ST_CAPTURING] && bits(value, 15, 12) == 0) error("CAPTURE during a search started a capture");
    reg_write(ADDR_IRQ_STATUS, IRQ_CMD_ERROR);

    // Reach only the other code bank
    set_mem_addr(REGION_CODE, 0);
    for (int w = 0; w < 256; w++) reg_write(ADDR_MEM_DATA, {16'h0, ~code_mem[w]});
    set_mem_addr(REGION_CODE, 0);
    bad = 0;
    for (int w = 0; w < 256; w++) begin
      reg_read(ADDR_MEM_DATA, value);
      if (value !== {16'h0, ~code_mem[w]}) bad++;
    end
    if (bad > 0) error($sformatf("%0d words of the other code bank read back wrong during a search", bad));
    progress("locked writes, refused commands and code access during a search checked");

    // Read first-snapshot sums during the second
    do begin
      poll_status();
      if (!status_now[ST_BUSY]) fatal("search ended before its second snapshot");
      if (bits(status_now, 15, 12) != 1 || status_now[ST_CAPTURING] || fe_active || fe_finished) pause_cycles(16);
    end while (bits(status_now, 15, 12) != 1 || status_now[ST_CAPTURING] || fe_active || fe_finished);
    status_start = status_now;
    bad = 0;
    set_mem_addr(REGION_PARTIAL, 0);
    for (int i = 0; i < 2 * c_bin_count * taps; i++) begin
      reg_read(ADDR_MEM_DATA, value);
      if (value !== partial_mem[i]) bad++;
    end
    reg_read(ADDR_STATUS, value);
    if (value[ST_PS_BANK] != status_start[ST_PS_BANK]) error("the partial-sum banks swapped during the read");
    if (bad > 0) error($sformatf("%0d first-snapshot partial sums differ when read during the second", bad));
    progress("partial sums of the first snapshot read during the second");

    // Read finished cells during dumps
    wait_bin(2);
    bad = 0;
    for (int round = 0; round < 10; round++) begin
      set_mem_addr(REGION_NONCOHERENT, 0);
      for (int i = 0; i < 2 * taps; i++) begin
        reg_read(ADDR_MEM_DATA, value);
        if (value !== noncoherent_mem[i]) bad++;
      end
    end
    if (bad > 0) error($sformatf("%0d non-coherent reads during dumps differ", bad));
    progress("non-coherent reads served during dumps");

    wait_search();
    finish_search(1'b1);
    check_sums();
  endtask

  task automatic test_backpressure();
    logic [31:0] value;
    int first;

    // Stall the allocator at random
    ready_mode = READY_RANDOM;
    run_case("basic");

    // Leave reports in the FIFO
    ready_mode = READY_NEVER;
    first = reports_got.size();
    prepare_case("ties", 1'b0);
    capture_standalone(0);
    start_search(32'h0);
    wait_search();
    reg_read(ADDR_STATUS, value);
    expect_word("FIFO_LEVEL after the first search", bits(value, 10, 8), c_reports);
    reg_read(ADDR_IRQ_STATUS, value);
    if (!value[0]) error("DONE not set with the reports in the FIFO");

    // Hold DONE behind a full FIFO
    load_code(1'b0);
    start_search(32'h0);
    reports_base = first + c_reports;
    wait_passes(c_passes);
    pause_cycles(2000);
    reg_read(ADDR_STATUS, value);
    if (!value[ST_BUSY]) error("BUSY fell with reports waiting for a full FIFO");
    expect_word("FIFO_LEVEL while full", bits(value, 10, 8), 4);
    reg_read(ADDR_IRQ_STATUS, value);
    if (value[0]) error("DONE set with reports waiting for a full FIFO");
    progress("a full FIFO holds DONE; releasing the allocator");
    ready_mode = READY_RANDOM;
    wait_search();
    finish_search(1'b1);
    for (int r = 0; r < c_reports; r++) begin
      expect_word($sformatf("first search report %0d", r), reports_got[first + r], report_mem[r]);
    end
    check_sums();
  endtask

  task automatic test_registers();
    logic [31:0] value;
    logic [31:0] status_start;
    logic [7:0] addr;
    logic [7:0] bad_addr;
    logic [31:0] bad_value;
    logic [31:0] command;

    // Probe undefined addresses
    for (int a = 8'h12; a <= 8'hFF; a++) begin
      addr = a;
      reg_write(addr, 32'hFFFF_FFFF);
      reg_read(addr, value);
      if (value !== 32'h0) error($sformatf("undefined address %h reads %h", addr, value));
    end
    expect_reg("IRQ_STATUS after undefined writes", ADDR_IRQ_STATUS, 32'h0);

    // Write the read-only registers
    reg_write(ADDR_ID, 32'h0);
    reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
    reg_write(ADDR_PASS_COUNT, 32'hFFFF);
    check_reset_values("after writes to read-only registers");

    // Check field widths
    for (int a = ADDR_IRQ_ENABLE; a <= ADDR_MEM_ADDR; a++) begin
      if (a != ADDR_PASS_COUNT) begin
        reg_write(a, 32'hFFFF_FFFF);
        expect_reg({reg_name(a), " field"}, a, field_mask(a));
        reg_write(a, 32'h0);
        expect_reg({reg_name(a), " cleared"}, a, 32'h0);
      end
    end
    expect_reg("IRQ_STATUS after writable registers", ADDR_IRQ_STATUS, 32'h0);

    // Mask reg_irq with IRQ_ENABLE
    reg_write(ADDR_IRQ_ENABLE, IRQ_ALL);
    set_mem_addr(REGION_PARTIAL, 0);
    reg_write(ADDR_MEM_DATA, 32'h0);
    expect_reg("CMD_ERROR from a write to partial sums", ADDR_IRQ_STATUS, IRQ_CMD_ERROR);
    idle_cycles(2);
    if (reg_irq !== 1'b1) error("reg_irq low with CMD_ERROR enabled");
    reg_write(ADDR_IRQ_ENABLE, IRQ_ALL & ~IRQ_CMD_ERROR);
    idle_cycles(2);
    if (reg_irq !== 1'b0) error("reg_irq high with CMD_ERROR disabled");
    reg_write(ADDR_IRQ_ENABLE, IRQ_CMD_ERROR);
    reg_write(ADDR_IRQ_STATUS, IRQ_CMD_ERROR);
    idle_cycles(2);
    if (reg_irq !== 1'b0) error("reg_irq high after CMD_ERROR cleared");
    set_mem_addr(REGION_NONCOHERENT, 0);
    reg_write(ADDR_MEM_DATA, 32'h0);
    expect_reg("CMD_ERROR from a write to non-coherent sums", ADDR_IRQ_STATUS, IRQ_CMD_ERROR);
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
    reg_write(ADDR_IRQ_ENABLE, 32'h0);

    // Read region 3 and wrap INDEX
    reg_write(ADDR_MEM_ADDR, {14'h0, REGION_NONE, 16'd1022});
    expect_reg("region 3 read", ADDR_MEM_DATA, 32'h0);
    reg_read(ADDR_MEM_DATA, value);
    reg_read(ADDR_MEM_DATA, value);
    expect_reg("MEM_ADDR after INDEX wrapped", ADDR_MEM_ADDR, {14'h0, REGION_NONE, 16'd1});

    // Refuse commands for their settings
    prepare_case("tiny", 1'b1);
    reg_read(ADDR_STATUS, status_start);
    for (int k = 0; k < 10; k++) begin
      case (k)
        0: begin bad_addr = ADDR_SNAP_LEN; bad_value = c_snap_len; command = CTRL_START | CTRL_USE_HELD; end
        1: begin bad_addr = ADDR_SNAP_LEN; bad_value = 0; command = CTRL_START; end
        2: begin bad_addr = ADDR_SNAP_LEN; bad_value = 0; command = CTRL_CAPTURE; end
        3: begin bad_addr = ADDR_SNAP_LEN; bad_value = 2047; command = CTRL_START; end
        4: begin bad_addr = ADDR_NC_COUNT; bad_value = 0; command = CTRL_START; end
        5: begin bad_addr = ADDR_BIN_COUNT; bad_value = 0; command = CTRL_START; end
        6: begin bad_addr = ADDR_BIN_COUNT; bad_value = bins_max + 1; command = CTRL_START; end
        7: begin bad_addr = ADDR_BIN_COUNT; bad_value = bins_max + 1; command = CTRL_CAPTURE; end
        8: begin bad_addr = ADDR_WINDOW; bad_value = 16368; command = CTRL_START; end
        default: begin bad_addr = ADDR_WINDOW; bad_value = 16383; command = CTRL_CAPTURE; end
      endcase
      reg_write(bad_addr, bad_value);
      reg_write(ADDR_CTRL, command);
      reg_read(ADDR_IRQ_STATUS, value);
      if (value !== IRQ_CMD_ERROR) begin
        error($sformatf("command %h with %s %0d: IRQ_STATUS %h, expected CMD_ERROR alone",
                        command, reg_name(bad_addr), bad_value, value));
      end
      reg_read(ADDR_STATUS, value);
      if (value !== status_start) begin
        error($sformatf("command %h with %s %0d changed STATUS to %h", command, reg_name(bad_addr), bad_value, value));
      end
      reg_write(ADDR_IRQ_STATUS, IRQ_CMD_ERROR);
      reg_write(bad_addr, setting_value(bad_addr));
    end
    expect_reg("PASS_COUNT after refused commands", ADDR_PASS_COUNT, 32'h0);
    progress("refused commands checked");

    // Refuse CAPTURE and a SNAP_LEN write during a capture
    reg_write(ADDR_CTRL, CTRL_CAPTURE);
    reg_write(ADDR_CTRL, CTRL_CAPTURE);
    expect_reg("IRQ_STATUS after CAPTURE during a capture", ADDR_IRQ_STATUS, IRQ_CMD_ERROR);
    reg_write(ADDR_IRQ_STATUS, IRQ_CMD_ERROR);
    reg_write(ADDR_SNAP_LEN, c_snap_len + 1);
    expect_reg("IRQ_STATUS after a SNAP_LEN write during a capture", ADDR_IRQ_STATUS, IRQ_CMD_ERROR);
    expect_reg("SNAP_LEN after a write during a capture", ADDR_SNAP_LEN, c_snap_len);
    reg_read(ADDR_STATUS, value);
    if (!value[ST_CAPTURING]) error("capture over before the SNAP_LEN write was checked");
    reg_write(ADDR_IRQ_STATUS, IRQ_CMD_ERROR);
    capture_service = 1'b1;
    wait_capture_done();
    if (capture_next != 1) error("the refused CAPTURE was taken");
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);

    // Start with CAPTURE also set
    start_search(CTRL_CAPTURE);
    wait_search();
    finish_search(1'b1);
    check_sums();

    // Alternate the code banks
    set_mem_addr(REGION_CODE, 0);
    for (int w = 0; w < 256; w++) reg_write(ADDR_MEM_DATA, {16'h0, code_mem[255 - w]});
    start_search(32'h0);
    wait_search();
    finish_search(1'b0);
    set_mem_addr(REGION_CODE, 0);
    for (int w = 0; w < 256; w++) begin
      reg_read(ADDR_MEM_DATA, value);
      if (value !== {16'h0, code_mem[w]}) error($sformatf("code word %0d of the bank searched before: %h", w, value));
    end
    progress("code banks alternate at START");

    // Follow SNAP_VALID through a block's own capture
    reg_read(ADDR_STATUS, value);
    if (!value[ST_SNAP_VALID]) error("SNAP_VALID not held through held-snapshot searches");
    set_mem_addr(REGION_CODE, 0);
    for (int w = 0; w < 256; w++) reg_write(ADDR_MEM_DATA, {16'h0, code_mem[w]});
    c_use_held = 1'b0;
    capture_next = 0;
    start_search(32'h0);
    reg_read(ADDR_STATUS, value);
    if (value[ST_SNAP_VALID]) error("SNAP_VALID kept while the block captures");
    wait_search();
    finish_search(1'b1);
    check_sums();
    c_use_held = 1'b1;
    reg_read(ADDR_STATUS, value);
    if (!value[ST_SNAP_VALID]) error("SNAP_VALID not set by the block's capture");

    // Clear SNAP_VALID by a change of SNAP_LEN only
    reg_write(ADDR_SNAP_LEN, c_snap_len);
    reg_read(ADDR_STATUS, value);
    if (!value[ST_SNAP_VALID]) error("SNAP_VALID cleared by writing SNAP_LEN with its own value");
    reg_write(ADDR_SNAP_LEN, 2 * c_snap_len);
    refuse_held_start("after a change of SNAP_LEN");
    reg_write(ADDR_SNAP_LEN, c_snap_len);
    reg_read(ADDR_STATUS, value);
    if (value[ST_SNAP_VALID]) error("SNAP_VALID set again by restoring SNAP_LEN");
    progress("SNAP_VALID followed through a block capture and SNAP_LEN writes");
  endtask

  task automatic test_clock_switch();
    logic [31:0] value;
    real deadline;
    real gap_edge;
    int checks_before;

    prepare_case("basic", 1'b1);
    capture_standalone(0);
    start_search(32'h0);
    wait_passes(2);

    // Switch to clk_tcxo mid-dwell
    progress("clk_sel to clk_tcxo");
    clk_sel = 1'b1;
    deadline = $realtime + 5000.0;
    do begin
      poll_status();
      if ($realtime > deadline) fatal("clk_tcxo not active after clk_sel rose");
    end while (!(status_now[ST_TCXO_ACTIVE] && !status_now[ST_PLL_ACTIVE]));
    idle_cycles(4);
    if (core_period_last < 2.0 * tcxo_half - 0.01 || core_period_last > 2.0 * tcxo_half + 0.01) begin
      error($sformatf("clk_core_out period %0.3f ns on clk_tcxo", core_period_last));
    end

    // Stop the PLL, then switch back
    pll_run = 1'b0;
    wait_passes(5);
    pll_run = 1'b1;
    idle_cycles(8);
    progress("clk_sel back to clk_pll");
    clk_sel = 1'b0;
    deadline = $realtime + 5000.0;
    do begin
      poll_status();
      if ($realtime > deadline) fatal("clk_pll not active after clk_sel fell");
    end while (!(status_now[ST_PLL_ACTIVE] && !status_now[ST_TCXO_ACTIVE]));
    idle_cycles(4);
    if (core_period_last < 2.0 * pll_half - 0.01 || core_period_last > 2.0 * pll_half + 0.01) begin
      error($sformatf("clk_core_out period %0.3f ns back on clk_pll", core_period_last));
    end
    wait_search();
    finish_search(1'b1);
    check_sums();

    // Reset the capture domain inside the gap of a switch to clk_tcxo
    // The block still has a capture under way, so it must see the reset and
    // restart although clk_core has no edge while the reset lasts.
    prepare_case("restart", 1'b1);
    start_search(32'h0);
    while (!(fe_active && fe_index == 1)) begin
      poll_status();
      if (!status_now[ST_BUSY]) fatal("search ended before its second capture");
      pause_cycles(16);
    end
    repeat (100) @(negedge clk_adc);
    capture_service = 1'b0;
    progress("clk_sel to clk_tcxo with a capture under way");
    clk_sel = 1'b1;
    do begin
      gap_edge = core_rise_ns;
      #(2.0 * pll_half + 0.5);
    end while (core_rise_ns != gap_edge);
    @(negedge clk_adc);
    adc_rst_n = 1'b0;
    repeat (4) @(negedge clk_adc);
    adc_rst_n = 1'b1;
    if (core_rise_ns != gap_edge) error("clk_core rose during the adc_rst_n pulse in the switch gap");
    progress($sformatf("adc_rst_n pulsed %0.1f ns after the last clk_core edge", $realtime - gap_edge));
    deadline = $realtime + 5000.0;
    do begin
      poll_status();
      if ($realtime > deadline) fatal("clk_tcxo not active after clk_sel rose");
    end while (!(status_now[ST_TCXO_ACTIVE] && !status_now[ST_PLL_ACTIVE]));
    reg_read(ADDR_IRQ_STATUS, value);
    if (!value[3]) error("SNAP_LOST not set by adc_rst_n inside the switch gap");
    fe_wait_idle();
    fe_finished = 1'b0;
    capture_next = 0;
    capture_service = 1'b1;
    wait_search();
    finish_search(1'b0);
    check_sums();
    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
    progress("clk_sel back to clk_pll");
    clk_sel = 1'b0;
    deadline = $realtime + 5000.0;
    do begin
      poll_status();
      if ($realtime > deadline) fatal("clk_pll not active after clk_sel fell");
    end while (!(status_now[ST_PLL_ACTIVE] && !status_now[ST_TCXO_ACTIVE]));

    // Pulse por_n with clk_pll selected, inside a core reset
    reg_write(ADDR_IRQ_ENABLE, 32'h0A);
    reg_write(ADDR_WINDOW, 32'd4321);
    checks_before = por_checks;
    ready_mode = READY_NEVER;
    idle_cycles(2);
    progress("por_n pulse on clk_pll with rst_n low");
    rst_n = 1'b0;
    #1.0;
    por_n = 1'b0;

    // Release por_n between two edges of clk_pll, so that no edge meets it
    #(10.5 * pll_half);
    por_n = 1'b1;
    repeat (4) @(negedge clk_core_out);
    rst_n = 1'b1;
    host_time = $realtime;
    ready_mode = READY_ALWAYS;
    idle_cycles(4);
    reg_read(ADDR_STATUS, value);
    if (!value[ST_PLL_ACTIVE] || value[ST_TCXO_ACTIVE]) error($sformatf("STATUS %h after por_n on clk_pll", value));
    check_reset_values("after por_n and rst_n on clk_pll");
    idle_cycles(POR_WINDOW_FALLS);
    if (por_checks != checks_before + 1) error("clk_core_out edges after the por_n pulse on clk_pll were not counted");
  endtask

  task automatic test_slow_start();
    logic [31:0] value;
    real strobe_half;
    int checks_before;
    if (core_period_last < 2.0 * tcxo_half - 0.01 || core_period_last > 2.0 * tcxo_half + 0.01) begin
      error($sformatf("clk_core_out period %0.3f ns in slow", core_period_last));
    end
    run_case("basic");

    // Capture a full code period with strobes running on after it
    // The sample counter is 0 again at the first strobe after the capture, and
    // the slow core leaves the request high for many strobes after it.
    prepare_case("full", 1'b0);
    fe_trailer_strobes = 4096;
    capture_standalone(0);
    fe_trailer_strobes = 64;

    // Replay it while the front end strobes other data
    capturing_allowed = 1'b0;
    strobe_half = adc_fast_half;
    adc_fast_half = adc_idle_half;
    fe_garbage_loop = 1'b1;
    start_search(32'h0);
    wait_search();
    fe_garbage_loop = 1'b0;
    finish_search(1'b1);
    fe_wait_idle();
    fe_finished = 1'b0;
    adc_fast_half = strobe_half;
    capturing_allowed = 1'b1;
    check_sums();

    // Reset the core mid-dwell
    prepare_case("basic", 1'b0);
    capture_standalone(0);
    start_search(32'h0);
    wait_bin(2);
    progress("rst_n during a dwell in slow");
    capture_service = 1'b0;
    reset_access_addr = ADDR_STATUS;
    core_reset_pulse(6, 1'b0, value);
    expect_word("STATUS read in the first cycle after the reset", value, 32'h1 << ST_TCXO_ACTIVE);
    if (last_latency > 10) error("status not served within 10 clk_tcxo cycles of the reset");
    check_reset_values("after rst_n in slow");

    // Pulse por_n inside a core reset
    reg_write(ADDR_IRQ_ENABLE, 32'h15);
    reg_write(ADDR_WINDOW, 32'd1234);
    checks_before = por_checks;
    ready_mode = READY_NEVER;
    idle_cycles(2);
    progress("por_n pulse with rst_n low");
    rst_n = 1'b0;
    #1.0;
    por_n = 1'b0;

    // Release por_n between two edges of clk_tcxo, so that no edge meets it
    #(10.5 * tcxo_half);
    por_n = 1'b1;
    repeat (4) @(negedge clk_core_out);
    rst_n = 1'b1;
    host_time = $realtime;
    ready_mode = READY_ALWAYS;
    idle_cycles(4);
    reg_read(ADDR_STATUS, value);
    if (!value[ST_TCXO_ACTIVE] || value[ST_PLL_ACTIVE]) error($sformatf("STATUS %h after por_n in slow", value));
    check_reset_values("after por_n and rst_n in slow");
    idle_cycles(POR_WINDOW_FALLS);
    if (por_checks != checks_before + 1) error("clk_core_out edges after the por_n pulse on clk_tcxo were not counted");
  endtask

  task automatic test_scan_mode();
    logic [31:0] value;
    if (core_period_last < 2.0 * scan_half - 0.01 || core_period_last > 2.0 * scan_half + 0.01) begin
      error($sformatf("clk_core_out period %0.3f ns in test mode", core_period_last));
    end
    run_case("tiny");

    // Reset the core in test mode
    progress("rst_n in test mode");
    core_reset_pulse(3, 1'b0, value);
    expect_word("SNAP_LEN after rst_n in test mode", value, 32'd2046);
    check_reset_values("after rst_n in test mode");
  endtask

  // Run selection
  // Each run is a process of its own, which keeps the compiled bench small.
  int test_id = 0;
  bit test_finished = 1'b0;

  initial begin wait (test_id == 1); test_workload(); test_finished = 1'b1; end
  initial begin wait (test_id == 2); test_reset_adc(); test_finished = 1'b1; end
  initial begin wait (test_id == 3); test_reset_core(); test_finished = 1'b1; end
  initial begin wait (test_id == 4); test_peaks(); test_finished = 1'b1; end
  initial begin wait (test_id == 5); test_redwell(); test_finished = 1'b1; end
  initial begin wait (test_id == 6); test_list(); test_finished = 1'b1; end
  initial begin wait (test_id == 7); test_collisions(); test_finished = 1'b1; end
  initial begin wait (test_id == 8); test_backpressure(); test_finished = 1'b1; end
  initial begin wait (test_id == 9); test_registers(); test_finished = 1'b1; end
  initial begin wait (test_id == 10); test_clock_switch(); test_finished = 1'b1; end
  initial begin wait (test_id == 11); test_slow_start(); test_finished = 1'b1; end
  initial begin wait (test_id == 12); test_scan_mode(); test_finished = 1'b1; end

  initial begin
    string test;
    real period;
    bit slow;
    int seed;

    if (!$value$plusargs("test=%s", test)) test = "workload";
    if ($value$plusargs("seed=%d", seed)) random_state = 32'h1234_5678 ^ seed;
    period = 8.333;
    void'($value$plusargs("period_ns=%f", period));
    pll_half = period / 2.0;
    slow = 1'b0;
    watchdog_ns = 4.0e6;
    case (test)
      "workload": begin
        adc_fast_half = 61.09 / 2.0;
        adc_idle_half = 61.09 / 2.0;
        fe_div = 4;
        fe_invert = 1'b0;
        watchdog_ns = 8.0e6;
      end
      "clock_switch": scan_run = 1'b1;
      "slow_start": begin
        scan_run = 1'b1;
        slow = 1'b1;
      end
      "scan_mode": begin
        scan_run = 1'b1;
        test_mode = 1'b1;
      end
      default: ;
    endcase
    adc_half = adc_idle_half;
    progress($sformatf("test %s, clk_pll %0.3f ns, clk_adc %0.3f ns, %0.3f ns while strobing", test,
                       2.0 * pll_half, 2.0 * adc_idle_half, 2.0 * adc_fast_half));
    power_up(slow);

    case (test)
      "workload": test_id = 1;
      "reset_adc": test_id = 2;
      "reset_core": test_id = 3;
      "peaks": test_id = 4;
      "redwell": test_id = 5;
      "list": test_id = 6;
      "collisions": test_id = 7;
      "backpressure": test_id = 8;
      "registers": test_id = 9;
      "clock_switch": test_id = 10;
      "slow_start": test_id = 11;
      "scan_mode": test_id = 12;
      default: fatal({"unknown test ", test});
    endcase
    wait (test_finished);

    if (test_mode !== 1'b1 && por_checks == 0) error("the start of clk_core after por_n was not seen");

    if (core_high_min < pll_half - 0.01 || core_low_min < pll_half - 0.01) begin
      error($sformatf("clk_core_out pulse of %0.3f ns high or %0.3f ns low, under half a clk_pll period",
                      core_high_min, core_low_min));
    end
    progress($sformatf("%0d core cycles, narrowest clk_core_out pulse %0.3f ns", core_cycle,
                       core_high_min < core_low_min ? core_high_min : core_low_min));
    finish_bench();
  end

endmodule
