// Pulse meter on a clock net

`timescale 1ns/1ps

module pulse_meter #(
  parameter string Name = "clock"
) (
  input logic enable,
  input logic clock
);

  longint last_edge_ps = 0;
  bit     edge_known   = 1'b0;
  int     high_pulses  = 0;
  int     low_pulses   = 0;
  int     unknowns     = 0;
  longint min_high_ps  = 0;
  longint min_low_ps   = 0;
  real    min_high_at  = 0.0;
  real    min_low_at   = 0.0;
  longint last_high_ps = 0;
  longint last_low_ps  = 0;
  longint now_ps;
  longint width_ps;

  // Measure every pulse once enabled
  always @(clock) begin
    if (enable === 1'b1) begin
      if ($isunknown(clock)) begin
        unknowns++;
        if (unknowns == 1) begin
          $error("clock_switch_gates: %0s is %b at %0.3f ns", Name, clock, $realtime);
        end
        edge_known = 1'b0;
      end else begin
        now_ps   = longint'($realtime * 1000.0);
        width_ps = now_ps - last_edge_ps;
        if (edge_known && clock == 1'b0) begin
          high_pulses++;
          last_high_ps = width_ps;
          if (high_pulses == 1 || width_ps < min_high_ps) begin
            min_high_ps = width_ps;
            min_high_at = $realtime;
          end
        end
        if (edge_known && clock == 1'b1) begin
          low_pulses++;
          last_low_ps = width_ps;
          if (low_pulses == 1 || width_ps < min_low_ps) begin
            min_low_ps = width_ps;
            min_low_at = $realtime;
          end
        end
        last_edge_ps = now_ps;
        edge_known   = 1'b1;
      end
    end
  end

  // Report the narrowest and the last pulses
  // The last pulses are those of the source that runs at the end.
  final begin
    $display("clock_switch_gates: PULSES %0s high %0d narrowest %0d at %0.3f last %0d low %0d narrowest %0d at %0.3f last %0d unknown %0d",
             Name, high_pulses, min_high_ps, min_high_at, last_high_ps, low_pulses, min_low_ps, min_low_at,
             last_low_ps, unknowns);
  end

endmodule
