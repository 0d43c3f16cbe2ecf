--- a/tb/comino_acq_tb.sv
+++ b/tb/comino_acq_tb.sv
@@ -26,7 +26,8 @@
   localparam logic [7:0] ADDR_STEPPING = 8'h12;
 
   localparam logic [7:0] ID_REVISION = 8'h02;
-  localparam logic [31:0] STEPPING_VALUE = 32'h1;
+  localparam logic [31:0] STEPPING_VALUE = 32'h2;
+  localparam logic [31:0] STEPPING_CMD_ERROR_SEEN = 32'h100;
 
   localparam logic [31:0] CTRL_START = 32'h1;
   localparam logic [31:0] CTRL_CAPTURE = 32'h2;
@@ -455,6 +456,15 @@
     block_count = 3'd0;
   end
 
+  // Command errors since rst_n
+  // The flag is set by an IRQ_STATUS read that shows CMD_ERROR. From then
+  // until rst_n falls, every STEPPING read must show CMD_ERROR_SEEN.
+  bit cmd_error_seen = 1'b0;
+
+  always @(negedge rst_n) begin
+    cmd_error_seen = 1'b0;
+  end
+
   // Register host
   // One process performs every access, and the tasks only hand it over.
   real host_time = -1.0;
@@ -513,6 +523,17 @@
         error($sformatf("STATUS[30:28] reads %0d, expected %0d accepted STARTs since rst_n, modulo 8",
                         host_rdata[30:28], block_count));
       end
+      if (!host_write && host_addr == ADDR_IRQ_STATUS && host_rdata[4] === 1'b1) begin
+        cmd_error_seen = 1'b1;
+      end
+      if (!host_write && host_addr == ADDR_STEPPING) begin
+        if (host_rdata[3:0] !== STEPPING_VALUE[3:0] || host_rdata[7:4] !== 4'd0 || host_rdata[31:9] !== 23'd0) begin
+          error($sformatf("STEPPING reads %h, expected %h outside bit 8", host_rdata, STEPPING_VALUE));
+        end
+        if (cmd_error_seen && host_rdata[8] !== 1'b1) begin
+          error($sformatf("STEPPING reads %h, without CMD_ERROR_SEEN after a CMD_ERROR since rst_n", host_rdata));
+        end
+      end
       if (host_rule == LAT_REGISTER && waited != 2) begin
         error($sformatf("address %h acknowledged %0d cycles after the request, expected 2", host_addr, waited));
       end
@@ -1571,10 +1592,17 @@
     check_reset_values("after rst_n during a capture");
 
     // Refuse a held-snapshot search
+    // CMD_ERROR_SEEN must show at the first access after the refused START,
+    // and stay after IRQ_STATUS is cleared until the rst_n below.
     start_write(CTRL_START | CTRL_USE_HELD, 1'b0);
+    expect_reg("STEPPING at the first access after a command error", ADDR_STEPPING,
+               STEPPING_VALUE | STEPPING_CMD_ERROR_SEEN);
     expect_reg("IRQ_STATUS after START with no snapshot", ADDR_IRQ_STATUS, IRQ_CMD_ERROR);
     expect_reg("STATUS after the refused START", ADDR_STATUS, status_reset);
     reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
+    expect_reg("IRQ_STATUS cleared after the refused START", ADDR_IRQ_STATUS, 32'h0);
+    expect_reg("STEPPING after IRQ_STATUS is cleared", ADDR_STEPPING, STEPPING_VALUE | STEPPING_CMD_ERROR_SEEN);
+    progress("CMD_ERROR_SEEN checked across a command error and the clear of IRQ_STATUS");
 
     // Fill the FIFO and reset mid-dwell
     ready_mode = READY_NEVER;
@@ -2101,6 +2129,7 @@
     expect_reg("CMD_ERROR from a write to non-coherent sums", ADDR_IRQ_STATUS, IRQ_CMD_ERROR);
     reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
     reg_write(ADDR_IRQ_ENABLE, 32'h0);
+    expect_reg("STEPPING after CMD_ERROR is cleared", ADDR_STEPPING, STEPPING_VALUE | STEPPING_CMD_ERROR_SEEN);
 
     // Read region 3 and wrap INDEX
     reg_write(ADDR_MEM_ADDR, {14'h0, REGION_NONE, 16'd1022});
