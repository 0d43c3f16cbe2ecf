--- a/rtl/acq_regs.sv
+++ b/rtl/acq_regs.sv
@@ -31,6 +31,7 @@
   output logic [5:0]  prn_tag,
 
   output logic        start_cmd,
+  output logic [2:0]  block_count,
   output logic        capture_cmd,
   output logic        use_held,
   output logic        snap_len_changed,
@@ -101,6 +102,7 @@
   logic        mem_wait_q;
   logic        en_regfile_q;
   logic        start_q;
+  logic [2:0]  block_q;
   logic        capture_q;
   logic        use_held_q;
   logic        snap_len_changed_q;
@@ -139,6 +141,7 @@
   logic        settings_bad;
   logic        command_refused;
   logic        start_write;
+  logic        start_accepted;
   logic        capture_write;
   logic        cmd_error;
   logic [4:0]  irq_clear;
@@ -195,6 +198,8 @@
   assign locked_refused = locked_addr & (busy | (capturing & (addr_q == AddrSnapLen)));
   assign snap_len_write = accept & we_q & (addr_q == AddrSnapLen) & ~locked_refused;
 
+  assign start_accepted  = start_write & ~command_refused;
+
   assign cmd_error = ((start_write | capture_write) & command_refused) | (accept & we_q & locked_refused) | (accept & mem_refused);
 
   // Hand out commands
@@ -205,7 +210,7 @@
       use_held_q         <= 1'b0;
       snap_len_changed_q <= 1'b0;
     end else begin
-      start_q            <= start_write & ~command_refused;
+      start_q            <= start_accepted;
       capture_q          <= capture_write & ~command_refused;
       snap_len_changed_q <= snap_len_write & (wdata_q[10:0] != snap_len_q);
       if (start_write) begin
@@ -214,6 +219,17 @@
     end
   end
 
+  // Count the accepted search blocks (revision 1.1)
+  // Three bits, below the four of the leaf-gating rule, so the count keeps
+  // its hold on clk_root beside start_q. A refused START does not count.
+  always_ff @(posedge clk or negedge rst_n) begin
+    if (!rst_n) begin
+      block_q <= 3'd0;
+    end else if (start_accepted) begin
+      block_q <= block_q + 3'd1;
+    end
+  end
+
   // Collect the interrupts
   assign irq_events = {cmd_error, snap_lost_event, report_event, capture_done_event, done_event};
   assign irq_clear  = (accept & we_q & (addr_q == AddrIrqStatus)) ? wdata_q[4:0] : 5'd0;
@@ -243,12 +259,13 @@
     status_word[15:12] = snapshot;
     status_word[21:16] = bin;
     status_word[26:24] = cand_count;
+    status_word[30:28] = block_q;
   end
 
   // Select the read data
   always_comb begin
     case (addr_q)
-      AddrId:          read_word = {16'hC0A1, 8'h01, 8'(TAPS)};
+      AddrId:          read_word = {16'hC0A1, 8'h02, 8'(TAPS)};
       AddrStatus:      read_word = status_word;
       AddrIrqStatus:   read_word = {27'd0, irq_status_q};
       AddrIrqEnable:   read_word = {27'd0, irq_enable_q};
@@ -464,6 +481,7 @@
   assign side_shift       = side_shift_q;
   assign prn_tag          = prn_tag_q;
   assign start_cmd        = start_q;
+  assign block_count      = block_q;
   assign capture_cmd      = capture_q;
   assign use_held         = use_held_q;
   assign snap_len_changed = snap_len_changed_q;
--- a/rtl/acq_report.sv
+++ b/rtl/acq_report.sv
@@ -7,6 +7,7 @@
 
   input  logic        report_valid,
   input  logic [63:0] report_data,
+  input  logic [2:0]  block_count,
   output logic        report_ready,
 
   output logic        peak_valid,
@@ -84,6 +85,8 @@
   end
 
   // Clock each storage entry only when it is written
+  // Bits 63:61 take the block count of the push (revision 1.1), so that a
+  // report still queued after the next START keeps its own block's count.
   for (genvar i = 0; i < 3; i++) begin : g_store
     acq_clock_gate u_store_gate (
       .clk         (clk),
@@ -96,7 +99,7 @@
       if (!rst_n) begin
         store_q[i] <= 64'd0;
       end else begin
-        store_q[i] <= report_data;
+        store_q[i] <= {block_count, report_data[60:0]};
       end
     end
   end
--- a/rtl/comino_acq.sv
+++ b/rtl/comino_acq.sv
@@ -169,6 +169,7 @@
   logic        judge_done;
   logic        report_valid;
   logic [63:0] report_data;
+  logic [2:0]  block_count;
   logic        report_ready;
   logic [2:0]  fifo_level;
   logic        report_event;
@@ -631,6 +632,7 @@
     .side_shift         (side_shift),
     .prn_tag            (prn_tag),
     .start_cmd          (start_cmd),
+    .block_count        (block_count),
     .capture_cmd        (capture_cmd),
     .use_held           (use_held),
     .snap_len_changed   (snap_len_changed),
@@ -671,6 +673,7 @@
     .scan_en      (scan_en),
     .report_valid (report_valid),
     .report_data  (report_data),
+    .block_count  (block_count),
     .report_ready (report_ready),
     .peak_valid   (peak_valid),
     .peak_data    (peak_data),
