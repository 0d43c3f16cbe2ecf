--- a/rtl/acq_scheduler.sv
+++ b/rtl/acq_scheduler.sv
@@ -367,9 +367,10 @@
                 snap_index_q   <= snap_index_q + 4'd1;
                 need_capture_q <= 1'b1;
               end else if (cand_count == 3'd0) begin
-                state_q <= Idle;
-                busy_q  <= 1'b0;
-                done_q  <= 1'b1;
+                state_q   <= Idle;
+                busy_q    <= 1'b0;
+                done_q    <= 1'b1;
+                restart_q <= 1'b0;
               end else begin
                 state_q      <= Plan;
                 redwell_q    <= 1'b1;
@@ -388,9 +389,10 @@
 
         Judge: begin
           if (judge_done) begin
-            state_q <= Idle;
-            busy_q  <= 1'b0;
-            done_q  <= 1'b1;
+            state_q   <= Idle;
+            busy_q    <= 1'b0;
+            done_q    <= 1'b1;
+            restart_q <= 1'b0;
           end
         end
 
@@ -410,6 +412,15 @@
           state_q <= Idle;
         end
       endcase
+
+      // Restart a block whose START meets a capture-domain reset event
+      // The START was accepted on SNAP_VALID from before the event, and
+      // busy_q is not yet set to arm the restart above. A held snapshot
+      // searched alone needs no capture, so it is left to run. A restart
+      // armed at the edge where a block ends is dropped with the block.
+      if (start_cmd && (lost_event || snap_lost_q) && (!use_held || nc_count != 4'd1)) begin
+        restart_q <= 1'b1;
+      end
     end
   end
 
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
