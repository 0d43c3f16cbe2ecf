--- a/rtl/acq_regs.sv
+++ b/rtl/acq_regs.sv
@@ -94,7 +94,7 @@
   // Mask set stepping (revision 2.1)
   // The layout takes each bit from its own tie-high and tie-low pair, so a
   // metal-only revision steps it by moving one connection.
-  localparam logic [3:0] Stepping = 4'd1;
+  localparam logic [3:0] Stepping = 4'd2;
 
   logic        req_q;
   logic        we_q;
@@ -114,6 +114,7 @@
   logic        snap_len_changed_q;
 
   logic [4:0]  irq_status_q;
+  logic        cmd_error_seen_q;
   logic [4:0]  irq_enable_q;
   logic [1:0]  region_q;
   logic [9:0]  index_q;
@@ -250,6 +251,15 @@
     end
   end
 
+  // Remember a command error until rst_n
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      cmd_error_seen_q <= 1'b0;
+    end else begin
+      cmd_error_seen_q <= cmd_error_seen_q | irq_status_q[4];
+    end
+  end
+
   // Assemble the status word
   always_comb begin
     status_word        = 32'd0;
@@ -287,7 +297,7 @@
       AddrPrnTag:      read_word = {26'd0, prn_tag_q};
       AddrPassCount:   read_word = {16'd0, pass_count};
       AddrMemAddr:     read_word = {14'd0, region_q, 6'd0, index_q};
-      AddrStepping:    read_word = {28'd0, Stepping};
+      AddrStepping:    read_word = {23'd0, cmd_error_seen_q, 4'd0, Stepping};
       default:         read_word = 32'd0;
     endcase
   end
