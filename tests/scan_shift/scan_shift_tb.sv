// Scan shift testbench

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int  Chains      = 8;
  localparam int  ScanPeriod  = 40;
  localparam int  WalkSpacing = 5;
  localparam int  ReportEvery = 500;

  // Scan and test controls
  logic       scan_clk  = 1'b0;
  logic       scan_en   = 1'b1;
  logic       test_mode = 1'b1;
  logic [7:0] scan_in   = 8'd0;
  wire  [7:0] scan_out;

  // Resets held inactive, since test mode bypasses their synchronizers
  logic por_n     = 1'b1;
  logic rst_n     = 1'b1;
  logic adc_rst_n = 1'b1;

  // Functional clocks and inputs held still
  logic        clk_pll    = 1'b0;
  logic        clk_tcxo   = 1'b0;
  logic        clk_adc    = 1'b0;
  logic        clk_sel    = 1'b0;
  logic [1:0]  fe_i       = 2'b00;
  logic [1:0]  fe_q       = 2'b00;
  logic        fe_strobe  = 1'b0;
  logic        reg_req    = 1'b0;
  logic        reg_we     = 1'b0;
  logic [7:0]  reg_addr   = 8'd0;
  logic [31:0] reg_wdata  = 32'd0;
  logic        peak_ready = 1'b0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  wire         reg_irq;
  wire         peak_valid;
  wire  [63:0] peak_data;
  wire         clk_core_out;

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
    .scan_clk     (scan_clk),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  always #(ScanPeriod / 2.0) scan_clk = ~scan_clk;

  int length [Chains];
  bit invert [Chains];
  int longest;
  int pattern_bits;
  bit stream [];

  int compared [Chains];
  int mismatches [Chains];
  int unknowns [Chains];
  int first_failure [Chains];
  int walk_seen [Chains];

  // Stream bit of one chain, zeros after the pattern
  function automatic bit stream_bit(int chain, int index);
    if (index < pattern_bits) begin
      return stream[chain * pattern_bits + index];
    end
    return 1'b0;
  endfunction

  initial begin
    int traced;
    int cycles;
    int failures;
    string walk_text;
    logic [15:0] lfsr;

    // Read the traced chain lengths
    longest = 0;
    for (int i = 0; i < Chains; i++) begin
      if (!$value$plusargs($sformatf("chain_length_%0d=%%d", i), traced) || traced < 1) begin
        $fatal(1, "scan_shift: no length for chain %0d", i);
      end
      length[i] = traced;
      invert[i] = 1'b0;
      if ($value$plusargs($sformatf("chain_invert_%0d=%%d", i), traced)) begin
        invert[i] = traced[0];
      end
      if (length[i] > longest) begin
        longest = length[i];
      end
    end

    // Build a walking one, a 0011 run and a pseudo-random run for each chain
    // Each run is as long as the longest chain. The one sits at a different
    // place in each chain, so that swapped outputs of equal length are seen.
    pattern_bits = 3 * longest;
    stream = new[Chains * pattern_bits];
    for (int i = 0; i < Chains; i++) begin
      lfsr = 16'hACE1 ^ (16'h1111 * i);
      for (int k = 0; k < longest; k++) begin
        stream[i * pattern_bits + k] = (k == 1 + WalkSpacing * i);
        stream[i * pattern_bits + longest + k] = k[1];
        stream[i * pattern_bits + 2 * longest + k] = lfsr[0];
        lfsr = {1'b0, lfsr[15:1]} ^ (lfsr[0] ? 16'hB400 : 16'h0000);
      end
      compared[i] = 0;
      mismatches[i] = 0;
      unknowns[i] = 0;
      first_failure[i] = -1;
      walk_seen[i] = -1;
    end
    cycles = pattern_bits + longest;
    $display("scan_shift: %0d chains, longest %0d flops, %0d shift cycles of %0d ns",
             Chains, longest, cycles, ScanPeriod);

    // Present the first bit ahead of the first rising edge
    for (int i = 0; i < Chains; i++) begin
      scan_in[i] = stream_bit(i, 0);
    end

    // Shift, judging scan_out after t rising edges and then presenting bit t
    // Bit j of a chain of length L must show on scan_out after edge j + L.
    for (int t = 1; t <= cycles; t++) begin
      @(negedge scan_clk);
      for (int i = 0; i < Chains; i++) begin
        if (walk_seen[i] < 0 && t > 1 + WalkSpacing * i && (scan_out[i] ^ invert[i]) === 1'b1) begin
          walk_seen[i] = t - (1 + WalkSpacing * i);
        end
        if (t >= length[i]) begin
          compared[i]++;
          if ($isunknown(scan_out[i])) begin
            unknowns[i]++;
          end
          if (scan_out[i] !== (stream_bit(i, t - length[i]) ^ invert[i])) begin
            mismatches[i]++;
            if (first_failure[i] < 0) begin
              first_failure[i] = t;
              $display("scan_shift: chain %0d shows %b after %0d edges, expected %b",
                       i, scan_out[i], t, stream_bit(i, t - length[i]) ^ invert[i]);
            end
          end
        end
        scan_in[i] = stream_bit(i, t);
      end
      if (t % ReportEvery == 0) begin
        $display("scan_shift: %0d of %0d cycles shifted", t, cycles);
      end
    end

    // Report each chain
    failures = 0;
    for (int i = 0; i < Chains; i++) begin
      if (walk_seen[i] < 0) begin
        walk_text = "walking one never seen";
      end else begin
        walk_text = $sformatf("walking one after %0d edges", walk_seen[i]);
      end
      if (mismatches[i] == 0 && walk_seen[i] == length[i]) begin
        $display("scan_shift: chain %0d length %0d passes, %0d bits compared, %s",
                 i, length[i], compared[i], walk_text);
      end else begin
        failures++;
        $display("scan_shift: chain %0d length %0d fails, %0d of %0d bits wrong (%0d unknown), first after %0d edges, %s",
                 i, length[i], mismatches[i], compared[i], unknowns[i], first_failure[i], walk_text);
      end
    end
    if (failures != 0) begin
      $fatal(1, "scan_shift: FAIL, %0d chains wrong", failures);
    end
    $display("scan_shift: PASS");
    $finish;
  end

endmodule
