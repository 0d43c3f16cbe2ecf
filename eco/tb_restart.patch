--- a/tb/comino_acq_tb.sv
+++ b/tb/comino_acq_tb.sv
@@ -26,7 +26,7 @@
   localparam logic [7:0] ADDR_STEPPING = 8'h12;
 
   localparam logic [7:0] ID_REVISION = 8'h02;
-  localparam logic [31:0] STEPPING_VALUE = 32'h1;
+  localparam logic [31:0] STEPPING_VALUE = 32'h2;
 
   localparam logic [31:0] CTRL_START = 32'h1;
   localparam logic [31:0] CTRL_CAPTURE = 32'h2;
@@ -883,6 +883,66 @@
     while (fe_mode == FE_JUNK) @(negedge fe_clock);
   endtask
 
+  // Note the first core edge after the second clk_adc edge past the last data strobe
+  // The end of a capture is timed from that clk_adc edge, so a block that
+  // ends after its capture drops BUSY a fixed count of core edges later.
+  longint data_end_cycle = -1;
+  event data_ended;
+
+  initial begin
+    forever begin
+      wait (fe_mode == FE_TRAILER);
+      repeat (3) @(posedge fe_clock);
+      @(posedge clk_core_out);
+      #0.5;
+      data_end_cycle = core_cycle;
+      -> data_ended;
+      wait (fe_mode != FE_TRAILER);
+    end
+  end
+
+  // Pulse adc_rst_n 1 ns after a chosen rising edge of clk_core
+  // adc_reset_edge is a core cycle, or with adc_reset_after_data a count of
+  // edges after the next data_end_cycle. adc_reset_held stays set for 16
+  // clk_adc cycles after the release, so the core has acknowledged the
+  // event before the front end sends a period again.
+  longint adc_reset_edge = 0;
+  bit adc_reset_after_data = 1'b0;
+  int adc_reset_cycles = 4;
+  bit adc_reset_busy = 1'b0;
+  bit adc_reset_held = 1'b0;
+
+  initial begin
+    forever begin
+      wait (adc_reset_busy);
+      if (adc_reset_after_data) begin
+        @(data_ended);
+        adc_reset_edge += data_end_cycle;
+      end
+      if (core_cycle >= adc_reset_edge) begin
+        error($sformatf("adc_rst_n due after edge %0d, already at edge %0d", adc_reset_edge, core_cycle));
+      end
+      while (core_cycle < adc_reset_edge) begin
+        @(posedge clk_core_out);
+        #1.0;
+      end
+      adc_rst_n = 1'b0;
+      adc_reset_held = 1'b1;
+      repeat (adc_reset_cycles) @(negedge clk_adc);
+      adc_rst_n = 1'b1;
+      repeat (16) @(negedge clk_adc);
+      adc_reset_held = 1'b0;
+      adc_reset_busy = 1'b0;
+    end
+  end
+
+  task automatic adc_reset_at(input longint target, input bit after_data, input int cycles);
+    adc_reset_edge = target;
+    adc_reset_after_data = after_data;
+    adc_reset_cycles = cycles;
+    adc_reset_busy = 1'b1;
+  endtask
+
   // Poll STATUS and serve capture requests
   // A capture whose data ends with CAPTURING still high was not taken.
   bit capture_service = 1'b0;
@@ -1563,6 +1623,7 @@
     progress("adc_rst_n while idle with a snapshot held");
     adc_reset_pulse(40, 1'b0);
     refuse_held_start("after adc_rst_n while idle");
+    test_reset_edges();
   endtask
 
   // Expect SNAP_VALID low and a held-snapshot START refused
@@ -1579,6 +1640,200 @@
     reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
   endtask
 
+  // Follow a block or a capture until a STATUS bit falls
+  // STATUS is read back to back, so every rise of CAPTURING is counted. The
+  // front end sends a period for each capture outside a capture-domain reset.
+  task automatic follow_status(input int bit_index, output int captures);
+    logic [31:0] value;
+    bit capturing_before;
+    real deadline;
+    captures = 0;
+    capturing_before = 1'b0;
+    deadline = $realtime + 4.0 * fe_period_ns() + 20000.0;
+    do begin
+      reg_read(ADDR_STATUS, value);
+      if (value[ST_CAPTURING] && !capturing_before) captures++;
+      capturing_before = value[ST_CAPTURING];
+      if (value[ST_CAPTURING] && !fe_active && !adc_reset_held) begin
+        fe_finished = 1'b0;
+        fe_start(0);
+      end
+      if ($realtime > deadline) fatal($sformatf("STATUS bit %0d still set after %0d captures", bit_index, captures));
+    end while (value[bit_index]);
+  endtask
+
+  // Take a standalone capture for the held snapshot
+  // With new_epoch a capture-domain reset first returns the sample counter
+  // to 0, so the capture takes the first strobe instead of waiting a period.
+  task automatic held_snapshot(input bit new_epoch);
+    logic [31:0] value;
+    int captures;
+    if (new_epoch) begin
+      adc_reset_at(core_cycle + 2, 1'b0, 4);
+      wait (!adc_reset_busy);
+    end
+    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
+    reg_write(ADDR_CTRL, CTRL_CAPTURE);
+    follow_status(ST_CAPTURING, captures);
+    expect_reg("IRQ_STATUS after a standalone capture", ADDR_IRQ_STATUS, IRQ_CAPTURE_DONE);
+    reg_read(ADDR_STATUS, value);
+    if (!value[ST_SNAP_VALID]) error("SNAP_VALID not set after a standalone capture");
+    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
+  endtask
+
+  // Write START and take CMD_ERROR as its refusal
+  task automatic start_either(input logic [31:0] command, output bit accepted);
+    logic [31:0] value;
+    start_write(command, 1'b0);
+    reg_read(ADDR_IRQ_STATUS, value);
+    accepted = !value[4];
+    if (accepted) begin
+      busy_due = 1'b1;
+      block_count = block_count + 3'd1;
+      search_block = block_count;
+    end
+    reg_read(ADDR_STATUS, value);
+  endtask
+
+  // Name a core edge by its offset from a reference edge
+  function automatic string edge_name(input string reference, input longint offset);
+    if (offset == 0) return reference;
+    return $sformatf("%s%s%0d", reference, offset > 0 ? "+" : "-", offset > 0 ? offset : -offset);
+  endfunction
+
+  // Reset the capture domain at every edge around two block events
+  localparam int EDGE_NC_COUNT = 2;
+
+  task automatic test_reset_edges();
+    int reports_before;
+    prepare_case("tiny", 1'b0);
+    c_snap_len = 1;
+    reg_write(ADDR_SNAP_LEN, c_snap_len);
+    reg_write(ADDR_NC_COUNT, EDGE_NC_COUNT);
+    reg_write(ADDR_BIN_COUNT, 1);
+    reg_write(ADDR_THRESHOLD, 32'hFFFF_FFFF);
+    reports_before = reports_got.size();
+    start_edges();
+    end_edges();
+    if (reports_got.size() != reports_before) error("reports from blocks whose list should stay empty");
+    fe_finished = 1'b0;
+  endtask
+
+  // Sweep adc_rst_n over the acknowledge of a START with USE_HELD
+  // The write is raised just after edge h, sampled at h + 1 and acknowledged
+  // at h + 2. Each edge must refuse the START with CMD_ERROR, or give a block
+  // that takes every one of its captures after the reset.
+  task automatic start_edges();
+    logic [31:0] value;
+    logic [31:0] status_start;
+    longint h;
+    bit accepted;
+    int captures;
+    string at;
+    for (int k = -4; k <= 3; k++) begin
+      at = edge_name("h", k);
+      held_snapshot(1'b1);
+      reg_read(ADDR_STATUS, status_start);
+      idle_cycles(1);
+      h = core_cycle + 8;
+      adc_reset_at(h + k, 1'b0, 3 + (k + 4) % 6);
+      while (core_cycle < h) idle_cycles(1);
+      start_either(CTRL_START | CTRL_USE_HELD, accepted);
+      if (start_ack_cycle != h + 2) fatal($sformatf("START acknowledged at edge %s, expected h+2", edge_name("h", start_ack_cycle - h)));
+      if (accepted) begin
+        follow_status(ST_BUSY, captures);
+        wait (!adc_reset_busy);
+        expect_reg($sformatf("IRQ_STATUS after the block, adc_rst_n after edge %s", at), ADDR_IRQ_STATUS,
+                   IRQ_DONE | IRQ_SNAP_LOST);
+        if (captures != EDGE_NC_COUNT) begin
+          error($sformatf("START with USE_HELD taken with adc_rst_n 1 ns after edge %s: captures in the block %0d, expected %0d after a capture-domain reset",
+                          at, captures, EDGE_NC_COUNT));
+        end
+        progress($sformatf("adc_rst_n 1 ns after edge %s of a START with USE_HELD: taken, captures %0d", at, captures));
+      end else begin
+        wait (!adc_reset_busy);
+        reg_read(ADDR_STATUS, value);
+        if (value[ST_BUSY] || value[ST_CAPTURING] || value[ST_SNAP_VALID] || value[ST_CODE_BANK] != status_start[ST_CODE_BANK]) begin
+          error($sformatf("STATUS %h after a START refused with adc_rst_n after edge %s", value, at));
+        end
+        expect_reg($sformatf("IRQ_STATUS after the refused START, adc_rst_n after edge %s", at), ADDR_IRQ_STATUS,
+                   IRQ_CMD_ERROR | IRQ_SNAP_LOST);
+        progress($sformatf("adc_rst_n 1 ns after edge %s of a START with USE_HELD: refused", at));
+      end
+      reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
+    end
+  endtask
+
+  // Sweep adc_rst_n over the end of a block whose list stays empty
+  // Edge F is the one at which BUSY falls in the undisturbed block, two edges
+  // before reg_irq shows DONE. The block that follows, with NC_COUNT 1 and
+  // USE_HELD, must take no capture at any edge.
+  task automatic end_edges();
+    logic [31:0] value;
+    int done_offset[2];
+    int cycles;
+    int captures;
+    int captures_next;
+    string at;
+    string outcome;
+
+    // Time the end of the block from its capture
+    held_snapshot(1'b1);
+    reg_write(ADDR_IRQ_ENABLE, IRQ_DONE);
+    for (int round = 0; round < 2; round++) begin
+      reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
+      start_write(CTRL_START | CTRL_USE_HELD, 1'b1);
+      reg_read(ADDR_STATUS, value);
+      follow_status(ST_BUSY, captures);
+      if (captures != 1) error($sformatf("undisturbed block: captures %0d, expected 1", captures));
+      irq_rise_after(start_ack_cycle, "DONE", cycles);
+      if (data_end_cycle <= start_ack_cycle) fatal("no capture data seen in the block");
+      done_offset[round] = start_ack_cycle + cycles - 2 - data_end_cycle;
+    end
+    reg_write(ADDR_IRQ_ENABLE, 32'h0);
+    if (done_offset[1] != done_offset[0]) begin
+      error($sformatf("BUSY fell %0d and %0d edges after the end of the capture data", done_offset[0], done_offset[1]));
+    end
+    progress($sformatf("BUSY falls %0d edges after the end of the capture data", done_offset[0]));
+
+    for (int j = -6; j <= 0; j++) begin
+      at = edge_name("F", j);
+      reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
+      adc_reset_at(done_offset[0] + j, 1'b1, 3 + (j + 6) % 6);
+      start_write(CTRL_START | CTRL_USE_HELD, 1'b1);
+      reg_read(ADDR_STATUS, value);
+      follow_status(ST_BUSY, captures);
+      wait (!adc_reset_busy);
+      if (captures != 1 && captures != 1 + EDGE_NC_COUNT) begin
+        error($sformatf("block with adc_rst_n 1 ns after edge %s: captures %0d, expected 1 if it ended or %0d if it restarted",
+                        at, captures, 1 + EDGE_NC_COUNT));
+      end
+      reg_read(ADDR_STATUS, value);
+      if (captures == 1 && value[ST_SNAP_VALID]) error($sformatf("SNAP_VALID kept through adc_rst_n after edge %s", at));
+      expect_reg($sformatf("IRQ_STATUS after the block, adc_rst_n after edge %s", at), ADDR_IRQ_STATUS,
+                 IRQ_DONE | IRQ_SNAP_LOST);
+
+      // Search a new held snapshot alone
+      // After a restart the counter has moved on, so a new epoch saves the
+      // wait for the next period. The event then meets an idle core.
+      held_snapshot(captures != 1);
+      reg_write(ADDR_NC_COUNT, 1);
+      start_write(CTRL_START | CTRL_USE_HELD, 1'b1);
+      reg_read(ADDR_STATUS, value);
+      follow_status(ST_BUSY, captures_next);
+      expect_reg($sformatf("IRQ_STATUS after the NC_COUNT 1 block, adc_rst_n after edge %s", at), ADDR_IRQ_STATUS,
+                 IRQ_DONE);
+      if (captures_next != 0) begin
+        error($sformatf("NC_COUNT 1 block with USE_HELD: captures %0d, expected 0 after adc_rst_n 1 ns after edge %s of the block before",
+                        captures_next, at));
+      end
+      reg_write(ADDR_NC_COUNT, EDGE_NC_COUNT);
+      outcome = captures == 1 ? "ended" : "restarted";
+      progress($sformatf("adc_rst_n 1 ns after edge %s of a block with an empty list: %s, captures %0d, then %0d in the next block",
+                         at, outcome, captures, captures_next));
+    end
+  endtask
+
   task automatic test_reset_core();
     logic [31:0] value;
 
@@ -2639,6 +2894,7 @@
   initial begin wait (test_id == 10); test_clock_switch(); test_finished = 1'b1; end
   initial begin wait (test_id == 11); test_slow_start(); test_finished = 1'b1; end
   initial begin wait (test_id == 12); test_scan_mode(); test_finished = 1'b1; end
+  initial begin wait (test_id == 13); test_reset_edges(); test_finished = 1'b1; end
 
   initial begin
     string test;
@@ -2690,6 +2946,7 @@
       "clock_switch": test_id = 10;
       "slow_start": test_id = 11;
       "scan_mode": test_id = 12;
+      "reset_edges": test_id = 13;
       default: fatal({"unknown test ", test});
     endcase
     wait (test_finished);
