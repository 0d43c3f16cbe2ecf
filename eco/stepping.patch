--- a/rtl/acq_regs.sv
+++ b/rtl/acq_regs.sv
@@ -89,6 +89,12 @@
   localparam logic [7:0] AddrPassCount   = 8'h0F;
   localparam logic [7:0] AddrMemAddr     = 8'h10;
   localparam logic [7:0] AddrMemData     = 8'h11;
+  localparam logic [7:0] AddrStepping    = 8'h12;
+
+  // Mask set stepping (revision 2.1)
+  // The layout takes each bit from its own tie-high and tie-low pair, so a
+  // metal-only revision steps it by moving one connection.
+  localparam logic [3:0] Stepping = 4'd1;
 
   logic        req_q;
   logic        we_q;
@@ -281,6 +287,7 @@
       AddrPrnTag:      read_word = {26'd0, prn_tag_q};
       AddrPassCount:   read_word = {16'd0, pass_count};
       AddrMemAddr:     read_word = {14'd0, region_q, 6'd0, index_q};
+      AddrStepping:    read_word = {28'd0, Stepping};
       default:         read_word = 32'd0;
     endcase
   end
