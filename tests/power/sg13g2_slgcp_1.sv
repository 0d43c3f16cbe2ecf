// Clock gate model for the activity run

`timescale 1ns/1ps

module sg13g2_slgcp_1 (
  input logic CLK,
  input logic GATE,
  input logic SCE,
  output logic GCLK
);

  logic enable;

  // Hold the enable while the clock is high
  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
