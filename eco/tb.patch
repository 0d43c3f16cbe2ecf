--- a/tb/comino_acq_tb.sv
+++ b/tb/comino_acq_tb.sv
@@ -24,6 +24,8 @@
   localparam logic [7:0] ADDR_MEM_ADDR = 8'h10;
   localparam logic [7:0] ADDR_MEM_DATA = 8'h11;
 
+  localparam logic [7:0] ID_REVISION = 8'h02;
+
   localparam logic [31:0] CTRL_START = 32'h1;
   localparam logic [31:0] CTRL_CAPTURE = 32'h2;
   localparam logic [31:0] CTRL_USE_HELD = 32'h8;
@@ -438,6 +440,19 @@
     peak_ready <= ready;
   end
 
+  // Block count
+  // The bench counts the STARTs that it expects to be accepted, modulo 8, and
+  // clears its count when rst_n falls. search_block is the count of the block
+  // whose reports are checked next.
+  logic [2:0] block_count = 3'd0;
+  logic [2:0] search_block = 3'd0;
+  longint start_ack_cycle = 0;
+  bit busy_due = 1'b0;
+
+  always @(negedge rst_n) begin
+    block_count = 3'd0;
+  end
+
   // Register host
   // One process performs every access, and the tasks only hand it over.
   real host_time = -1.0;
@@ -485,6 +500,17 @@
       if ($isunknown(host_rdata)) begin
         error($sformatf("read data of address %h unknown", host_addr));
       end
+      // BUSY rises on the edge after an accepted START's reg_ack, so a STATUS
+      // read at the earliest access after it must show the search
+      if (busy_due && !host_write && host_addr == ADDR_STATUS && last_ack_cycle - start_ack_cycle <= 8
+          && host_rdata[0] !== 1'b1) begin
+        error($sformatf("STATUS.BUSY is 0 %0d cycles after an accepted START", last_ack_cycle - start_ack_cycle));
+      end
+      busy_due = 1'b0;
+      if (!host_write && host_addr == ADDR_STATUS && host_rdata[30:28] !== block_count) begin
+        error($sformatf("STATUS[30:28] reads %0d, expected %0d accepted STARTs since rst_n, modulo 8",
+                        host_rdata[30:28], block_count));
+      end
       if (host_rule == LAT_REGISTER && waited != 2) begin
         error($sformatf("address %h acknowledged %0d cycles after the request, expected 2", host_addr, waited));
       end
@@ -524,6 +550,22 @@
     reg_access(1'b1, addr, wdata, unused, addr == ADDR_MEM_DATA ? LAT_MEMORY : LAT_REGISTER);
   endtask
 
+  // Write START and count it if it is to be accepted
+  task automatic start_write(input logic [31:0] command, input bit accepted);
+    reg_write(ADDR_CTRL, command);
+    start_ack_cycle = last_ack_cycle;
+    if (accepted) begin
+      busy_due = 1'b1;
+      block_count = block_count + 3'd1;
+      search_block = block_count;
+    end
+  endtask
+
+  // Put the block count into bits 63:61 of a report of the model
+  function automatic logic [63:0] with_block(input logic [63:0] report, input logic [2:0] block);
+    return {block, report[60:0]};
+  endfunction
+
   task automatic expect_reg(input string name, input logic [7:0] addr, input logic [31:0] want);
     logic [31:0] value;
     reg_read(addr, value);
@@ -578,7 +620,7 @@
 
   function automatic logic [31:0] reset_value(input logic [7:0] addr);
     case (addr)
-      ADDR_ID: return {24'hC0A101, taps[7:0]};
+      ADDR_ID: return {16'hC0A1, ID_REVISION, taps[7:0]};
       ADDR_SNAP_LEN: return 32'd2046;
       ADDR_NC_COUNT: return 32'd1;
       ADDR_BIN_COUNT: return bins_max;
@@ -605,14 +647,14 @@
 
   // Test case data
   string case_name = "";
-  logic [31:0] setup_mem[0:15];
+  logic [31:0] setup_mem[0:16];
   logic [15:0] code_mem[0:255];
   logic [31:0] capture_mem[0:8191];
-  logic [63:0] report_mem[0:3];
+  logic [63:0] report_mem[0:15];
   logic [31:0] partial_mem[0:8191];
   logic [31:0] noncoherent_mem[0:511];
 
-  int c_snap_len, c_nc_count, c_bin_count, c_captures, c_reports, c_candidates, c_passes;
+  int c_snap_len, c_nc_count, c_bin_count, c_captures, c_reports, c_candidates, c_passes, c_blocks;
   bit c_use_held;
 
   // Take the settings registers from the case
@@ -646,6 +688,7 @@
     c_reports = setup_mem[13];
     c_candidates = setup_mem[14];
     c_passes = setup_mem[15];
+    c_blocks = (setup_mem[16] === 32'hDEAD_BEEF || $isunknown(setup_mem[16])) ? 1 : setup_mem[16];
     progress($sformatf("case %s: SNAP_LEN %0d, NC_COUNT %0d, BIN_COUNT %0d, %0d captures, %0d reports",
                        name, c_snap_len, c_nc_count, c_bin_count, c_captures, c_reports));
   endtask
@@ -1006,7 +1049,7 @@
           reg_read(ADDR_STATUS, status_before);
           reports_base = reports_got.size();
           reg_write(ADDR_IRQ_STATUS, IRQ_DONE | IRQ_REPORT);
-          reg_write(ADDR_CTRL, CTRL_START | (c_use_held ? CTRL_USE_HELD : 32'h0) | op_number);
+          start_write(CTRL_START | (c_use_held ? CTRL_USE_HELD : 32'h0) | op_number, 1'b1);
           reg_read(ADDR_STATUS, value);
           if (!value[ST_BUSY]) error("START did not set STATUS.BUSY");
           if (value[ST_CODE_BANK] == status_before[ST_CODE_BANK]) error("START did not swap the code banks");
@@ -1265,7 +1308,8 @@
       error($sformatf("%0d reports arrived, expected %0d", reports_got.size() - first, c_reports));
     end
     for (int r = 0; r < c_reports && first + r < reports_got.size(); r++) begin
-      expect_word($sformatf("case %s report %0d", case_name, r), reports_got[first + r], report_mem[r]);
+      expect_word($sformatf("case %s report %0d of block %0d", case_name, r, search_block), reports_got[first + r],
+                  with_block(report_mem[r], search_block));
     end
   endtask
 
@@ -1308,7 +1352,7 @@
     taps = value[7:0];
     bins_max = 512 / (taps > 0 ? taps : 1);
     progress($sformatf("out of reset, ID %h, TAPS %0d", value, taps));
-    if (value[31:8] !== 24'hC0A101) error($sformatf("ID reads %h", value));
+    if (value[31:8] !== {16'hC0A1, ID_REVISION}) error($sformatf("ID reads %h", value));
     if (taps < 24 || taps > 48) fatal($sformatf("TAPS %0d outside 24 to 48", taps));
     reg_read(ADDR_STATUS, status_reset);
     if (status_reset[ST_PLL_ACTIVE] == slow || status_reset[ST_TCXO_ACTIVE] != slow) begin
@@ -1354,7 +1398,7 @@
     // Time the held-snapshot search
     reg_read(ADDR_STATUS, status_before);
     reports_base = reports_got.size();
-    reg_write(ADDR_CTRL, CTRL_START | CTRL_USE_HELD);
+    start_write(CTRL_START | CTRL_USE_HELD, 1'b1);
     start_cycle = last_ack_cycle;
     search_start_ns = last_ack_ns;
     progress("search of 8 bins under way");
@@ -1485,7 +1529,7 @@
     reg_read(ADDR_STATUS, status_start);
     if (status_start[ST_SNAP_VALID]) error({"SNAP_VALID set ", when});
     reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
-    reg_write(ADDR_CTRL, CTRL_START | CTRL_USE_HELD);
+    start_write(CTRL_START | CTRL_USE_HELD, 1'b0);
     expect_reg({"IRQ_STATUS after START with USE_HELD ", when}, ADDR_IRQ_STATUS, IRQ_CMD_ERROR);
     reg_read(ADDR_STATUS, value);
     if (value[ST_BUSY] || value[ST_CODE_BANK] != status_start[ST_CODE_BANK]) error({"START with USE_HELD taken ", when});
@@ -1513,7 +1557,7 @@
     check_reset_values("after rst_n during a capture");
 
     // Refuse a held-snapshot search
-    reg_write(ADDR_CTRL, CTRL_START | CTRL_USE_HELD);
+    start_write(CTRL_START | CTRL_USE_HELD, 1'b0);
     expect_reg("IRQ_STATUS after START with no snapshot", ADDR_IRQ_STATUS, IRQ_CMD_ERROR);
     expect_reg("STATUS after the refused START", ADDR_STATUS, status_reset);
     reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
@@ -1544,6 +1588,7 @@
     ready_mode = READY_ALWAYS;
     idle_cycles(20);
     if (reports_got.size() != 0) error("the FIFO was not emptied by rst_n");
+    block_sequence();
 
     // Run a whole case again
     run_case("basic");
@@ -1590,6 +1635,97 @@
     short_capture_check(1'b1);
   endtask
 
+  // Run the blocks case from rst_n
+  // The first four blocks leave their reports in the FIFO, so that it holds
+  // four counts at once. Two blocks then time the REPORT and DONE events, and
+  // each later block gets a refused START in a cycle around its push.
+  localparam int HELD_BLOCKS = 4;
+  localparam int REFUSE_LEAD = 4;
+
+  task automatic block_sequence();
+    logic [31:0] value;
+    int first;
+    int report_cycles;
+    int done_cycles;
+    int offset;
+    longint target;
+    longint block_start;
+
+    if (block_count != 3'd0) fatal("the blocks case must start right after rst_n");
+    prepare_case("rev1_1/blocks", 1'b1);
+    if (c_blocks < HELD_BLOCKS + 3 || c_reports != 1) fatal("the blocks case needs one report a block");
+    capture_standalone(0);
+    first = reports_got.size();
+
+    // Queue the reports of four blocks
+    ready_mode = READY_NEVER;
+    for (int b = 0; b < HELD_BLOCKS; b++) begin
+      if (b == 1) load_code(1'b0);
+      start_search(32'h0);
+      wait_search();
+      reg_read(ADDR_STATUS, value);
+      expect_word($sformatf("FIFO_LEVEL after block %0d", search_block), bits(value, 10, 8), b + 1);
+    end
+    expect_word("report at the head after four blocks", peak_data, report_mem[0]);
+    ready_mode = READY_ALWAYS;
+    for (int b = 0; b < HELD_BLOCKS; b++) block_report(first, b);
+    progress("reports of four blocks left the FIFO with their own counts");
+
+    // Time the report and DONE from the START
+    reg_write(ADDR_IRQ_ENABLE, IRQ_REPORT);
+    start_search(32'h0);
+    while (reg_irq !== 1'b1) idle_cycles(1);
+    report_cycles = core_cycle - start_ack_cycle;
+    wait_search();
+    block_report(first, HELD_BLOCKS);
+    reg_write(ADDR_IRQ_ENABLE, IRQ_DONE);
+    start_search(32'h0);
+    while (reg_irq !== 1'b1) idle_cycles(1);
+    done_cycles = core_cycle - start_ack_cycle;
+    wait_search();
+    block_report(first, HELD_BLOCKS + 1);
+    reg_write(ADDR_IRQ_ENABLE, 32'h0);
+    progress($sformatf("REPORT %0d and DONE %0d cycles after START", report_cycles, done_cycles));
+    if (done_cycles - report_cycles <= c_blocks - HELD_BLOCKS - 3 - REFUSE_LEAD) begin
+      fatal("the last refused START would meet DONE");
+    end
+
+    // Refuse a START around each push
+    for (int b = HELD_BLOCKS + 2; b < c_blocks; b++) begin
+      offset = b - HELD_BLOCKS - 2 - REFUSE_LEAD;
+      start_search(32'h0);
+      block_start = start_ack_cycle;
+      target = block_start + report_cycles + offset;
+      while (core_cycle < target - 2) idle_cycles(1);
+      start_write(CTRL_START, 1'b0);
+      reg_read(ADDR_STATUS, value);
+      progress($sformatf("START refused %0d cycles from the REPORT event of block %0d",
+                         start_ack_cycle - block_start - report_cycles, search_block));
+      wait_search();
+      reg_read(ADDR_IRQ_STATUS, value);
+      if (!value[4]) error($sformatf("START in block %0d not refused", search_block));
+      block_report(first, b);
+    end
+    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
+    progress($sformatf("%0d blocks counted from rst_n", c_blocks));
+  endtask
+
+  // Check the report of one block of the blocks case
+  task automatic block_report(input int first, input int index);
+    int waited;
+    waited = 0;
+    while (reports_got.size() <= first + index && waited < 2000) begin
+      idle_cycles(1);
+      waited++;
+    end
+    if (reports_got.size() <= first + index) begin
+      error($sformatf("no report from block %0d", index + 1));
+    end else begin
+      expect_word($sformatf("report of block %0d", index + 1), reports_got[first + index], report_mem[index]);
+    end
+    if (report_mem[index][63:61] != 3'(index + 1)) error("the blocks case does not count from rst_n");
+  endtask
+
   // Feed the case's data to a waiting capture and search the held snapshot
   task automatic short_capture_check(input bit settings_kept);
     logic [31:0] value;
@@ -1710,8 +1846,9 @@
     for (int round = 0; round < 2; round++) begin
       load_code(1'b0);
       reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
-      reg_write(ADDR_CTRL, CTRL_START | CTRL_USE_HELD);
+      start_write(CTRL_START | CTRL_USE_HELD, 1'b1);
       start_cycle = last_ack_cycle;
+      reg_read(ADDR_STATUS, value);
       while (reg_irq !== 1'b1) begin
         idle_cycles(1);
         if (core_cycle - start_cycle > 20000) fatal("no DONE from the one-pass search");
@@ -1723,8 +1860,9 @@
     // Sweep a clearing write across DONE
     for (int offset = -4; offset <= 4; offset++) begin
       reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
-      reg_write(ADDR_CTRL, CTRL_START | CTRL_USE_HELD);
+      start_write(CTRL_START | CTRL_USE_HELD, 1'b1);
       start_cycle = last_ack_cycle;
+      reg_read(ADDR_STATUS, value);
       irq_seen = 1'b0;
       while (core_cycle < start_cycle + event_cycles + offset - 2) idle_cycles(1);
       reg_write(ADDR_IRQ_STATUS, IRQ_DONE);
@@ -1738,7 +1876,8 @@
 
     // Clear only the named bits
     reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
-    reg_write(ADDR_CTRL, CTRL_START | CTRL_USE_HELD);
+    start_write(CTRL_START | CTRL_USE_HELD, 1'b1);
+    reg_read(ADDR_STATUS, value);
     while (reg_irq !== 1'b1) idle_cycles(1);
     set_mem_addr(REGION_NONE, 0);
     reg_write(ADDR_MEM_DATA, 32'h1);
@@ -1766,7 +1905,7 @@
 
     // Refuse START and CAPTURE
     reg_read(ADDR_STATUS, status_start);
-    reg_write(ADDR_CTRL, CTRL_START);
+    start_write(CTRL_START, 1'b0);
     reg_read(ADDR_IRQ_STATUS, value);
     if (!value[4]) error("START during a search not refused");
     reg_read(ADDR_STATUS, value);
@@ -1830,6 +1969,7 @@
 
   task automatic test_backpressure();
     logic [31:0] value;
+    logic [2:0] first_block;
     int first;
 
     // Stall the allocator at random
@@ -1847,11 +1987,16 @@
     expect_word("FIFO_LEVEL after the first search", bits(value, 10, 8), c_reports);
     reg_read(ADDR_IRQ_STATUS, value);
     if (!value[0]) error("DONE not set with the reports in the FIFO");
+    first_block = search_block;
 
     // Hold DONE behind a full FIFO
+    // The FIFO is full of the first block's reports when the next START is
+    // accepted, and they must keep that block's count.
     load_code(1'b0);
     start_search(32'h0);
     reports_base = first + c_reports;
+    if (peak_valid !== 1'b1) error("no report offered after the next START");
+    expect_word("report at the head after the next START", peak_data, with_block(report_mem[0], first_block));
     wait_passes(c_passes);
     pause_cycles(2000);
     reg_read(ADDR_STATUS, value);
@@ -1859,12 +2004,21 @@
     expect_word("FIFO_LEVEL while full", bits(value, 10, 8), 4);
     reg_read(ADDR_IRQ_STATUS, value);
     if (value[0]) error("DONE set with reports waiting for a full FIFO");
-    progress("a full FIFO holds DONE; releasing the allocator");
+
+    // Refuse a START while the full FIFO holds the search
+    start_write(CTRL_START, 1'b0);
+    reg_read(ADDR_STATUS, value);
+    reg_read(ADDR_IRQ_STATUS, value);
+    if (!value[4]) error("START with reports waiting for a full FIFO not refused");
+    reg_write(ADDR_IRQ_STATUS, IRQ_CMD_ERROR);
+    progress($sformatf("a full FIFO of block %0d holds DONE of block %0d; releasing the allocator",
+                       first_block, search_block));
     ready_mode = READY_RANDOM;
     wait_search();
     finish_search(1'b1);
     for (int r = 0; r < c_reports; r++) begin
-      expect_word($sformatf("first search report %0d", r), reports_got[first + r], report_mem[r]);
+      expect_word($sformatf("first search report %0d of block %0d", r, first_block), reports_got[first + r],
+                  with_block(report_mem[r], first_block));
     end
     check_sums();
   endtask
