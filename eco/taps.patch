--- a/rtl/comino_acq.sv
+++ b/rtl/comino_acq.sv
@@ -1,7 +1,7 @@
 // Comino-ACQ acquisition engine
 
 module comino_acq #(
-  parameter int TAPS = 26
+  parameter int TAPS = 32
 ) (
   input  logic        clk_pll,
   input  logic        clk_tcxo,
