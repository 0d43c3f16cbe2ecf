// Clock switch reversal sweep

`timescale 1ns/1ps

module reversal_tb;

  localparam realtime PllHalf  = 4.1665;
  localparam realtime TcxoHalf = 19.23;

  logic clk_pll  = 1'b0;
  logic clk_tcxo = 1'b0;
  logic clk_sel  = 1'b0;
  logic por_n    = 1'b0;
  logic clk_out;
  logic pll_active;
  logic tcxo_active;

  bit      obey_rule;
  int      both_count;
  int      trial_count;
  realtime phase_ns;
  realtime delay_ns;

  acq_clock_switch u_dut (
    .clk_pll     (clk_pll),
    .clk_tcxo    (clk_tcxo),
    .clk_sel     (clk_sel),
    .por_n       (por_n),
    .clk_out     (clk_out),
    .pll_active  (pll_active),
    .tcxo_active (tcxo_active)
  );

  // Run both sources
  always #(PllHalf) clk_pll = ~clk_pll;

  // Read the phase here, since the delay below is taken at time 0
  initial begin
    if (!$value$plusargs("phase=%f", phase_ns)) begin
      phase_ns = 0.0;
    end
    #(phase_ns);
    forever #(TcxoHalf) clk_tcxo = ~clk_tcxo;
  end

  // Count the moments with both branches enabled
  bit both_seen;

  always @(pll_active or tcxo_active) begin
    if (pll_active === 1'b1 && tcxo_active === 1'b1) begin
      both_seen = 1'b1;
    end
  end

  // Select the TCXO, then return to the PLL after a delay
  // With the rule obeyed, clk_sel returns only once the TCXO branch is active
  // and the PLL branch is off, as STATUS would show.
  initial begin
    if (!$value$plusargs("obey=%d", obey_rule)) begin
      obey_rule = 1'b1;
    end
    #100;
    por_n = 1'b1;
    wait (pll_active === 1'b1);
    #50;

    for (delay_ns = 5.0; delay_ns < 160.0; delay_ns += 1.0) begin
      both_seen = 1'b0;
      clk_sel = 1'b1;
      if (obey_rule) begin
        wait (tcxo_active === 1'b1 && pll_active === 1'b0);
      end else begin
        #(delay_ns);
      end
      clk_sel = 1'b0;
      wait (pll_active === 1'b1 && tcxo_active === 1'b0);
      #200;
      trial_count++;
      if (both_seen) begin
        both_count++;
      end
    end

    $display("reversal: obey=%0d phase=%0.1f ns: %0d of %0d changes enabled both branches",
             obey_rule, phase_ns, both_count, trial_count);
    $finish;
  end

endmodule
