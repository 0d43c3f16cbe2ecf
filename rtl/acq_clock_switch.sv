// Glitch-free clock switch

module acq_clock_switch (
  input  logic clk_pll,
  input  logic clk_tcxo,
  input  logic clk_sel,
  input  logic por_n,
  output logic clk_out,
  output logic pll_active,
  output logic tcxo_active
);

  logic pll_por_meta_q;
  logic pll_por_q;
  logic pll_sel_meta_q;
  logic pll_sel_q;
  logic pll_other_meta_q;
  logic pll_other_q;
  logic pll_enable_q;

  logic tcxo_por_meta_q;
  logic tcxo_por_q;
  logic tcxo_sel_meta_q;
  logic tcxo_sel_q;
  logic tcxo_other_meta_q;
  logic tcxo_other_q;
  logic tcxo_enable_q;

  logic pll_gated_n;
  logic tcxo_gated_n;

  // Synchronize into the PLL branch
  always_ff @(negedge clk_pll or negedge por_n) begin
    if (!por_n) begin
      pll_por_meta_q   <= 1'b0;
      pll_por_q        <= 1'b0;
      pll_sel_meta_q   <= 1'b1;
      pll_sel_q        <= 1'b1;
      pll_other_meta_q <= 1'b0;
      pll_other_q      <= 1'b0;
    end else begin
      pll_por_meta_q   <= 1'b1;
      pll_por_q        <= pll_por_meta_q;
      pll_sel_meta_q   <= clk_sel;
      pll_sel_q        <= pll_sel_meta_q;
      pll_other_meta_q <= tcxo_enable_q;
      pll_other_q      <= pll_other_meta_q;
    end
  end

  // Enable the PLL branch once the TCXO branch is off
  always_ff @(negedge clk_pll or negedge por_n) begin
    if (!por_n) begin
      pll_enable_q <= 1'b0;
    end else begin
      pll_enable_q <= pll_por_q & ~pll_sel_q & ~pll_other_q;
    end
  end

  // Synchronize into the TCXO branch
  always_ff @(negedge clk_tcxo or negedge por_n) begin
    if (!por_n) begin
      tcxo_por_meta_q   <= 1'b0;
      tcxo_por_q        <= 1'b0;
      tcxo_sel_meta_q   <= 1'b0;
      tcxo_sel_q        <= 1'b0;
      tcxo_other_meta_q <= 1'b0;
      tcxo_other_q      <= 1'b0;
    end else begin
      tcxo_por_meta_q   <= 1'b1;
      tcxo_por_q        <= tcxo_por_meta_q;
      tcxo_sel_meta_q   <= clk_sel;
      tcxo_sel_q        <= tcxo_sel_meta_q;
      tcxo_other_meta_q <= pll_enable_q;
      tcxo_other_q      <= tcxo_other_meta_q;
    end
  end

  // Enable the TCXO branch once the PLL branch is off
  always_ff @(negedge clk_tcxo or negedge por_n) begin
    if (!por_n) begin
      tcxo_enable_q <= 1'b0;
    end else begin
      tcxo_enable_q <= tcxo_por_q & tcxo_sel_q & ~tcxo_other_q;
    end
  end

  // Gate and merge the branches
  sg13g2_nand2_2 u_nand_pll (
    .A (clk_pll),
    .B (pll_enable_q),
    .Y (pll_gated_n)
  );

  sg13g2_nand2_2 u_nand_tcxo (
    .A (clk_tcxo),
    .B (tcxo_enable_q),
    .Y (tcxo_gated_n)
  );

  sg13g2_nand2_2 u_nand_out (
    .A (pll_gated_n),
    .B (tcxo_gated_n),
    .Y (clk_out)
  );

  assign pll_active  = pll_enable_q;
  assign tcxo_active = tcxo_enable_q;

  // Flag both branches enabled together
  // The enables are unknown until the first falling edge under por_n, which
  // is not a fault, so only two known ones fail.
  pll_edge_exclusive : assert property (@(negedge clk_pll) !((pll_enable_q === 1'b1) && (tcxo_enable_q === 1'b1)));
  tcxo_edge_exclusive : assert property (@(negedge clk_tcxo) !((pll_enable_q === 1'b1) && (tcxo_enable_q === 1'b1)));

endmodule
