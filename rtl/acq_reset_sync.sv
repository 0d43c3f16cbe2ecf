// Reset synchronizer

module acq_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst_sync_n
);

  logic meta_q;
  logic sync_q;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      meta_q <= 1'b0;
      sync_q <= 1'b0;
    end else begin
      meta_q <= 1'b1;
      sync_q <= meta_q;
    end
  end

  // Hand the port reset to scan test directly
  // A kit mux keeps the bypass from being built of gates that could pulse
  // the reset when the select and an input change together.
  sg13g2_mux2_1 u_bypass (
    .A0 (sync_q),
    .A1 (rst_n),
    .S  (test_mode),
    .X  (rst_sync_n)
  );

endmodule
