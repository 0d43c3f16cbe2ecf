--- a/tb/comino_acq_tb.sv
+++ b/tb/comino_acq_tb.sv
@@ -389,6 +389,26 @@
     if (reg_irq === 1'b1) irq_seen = 1'b1;
   end
 
+  // Trace reg_irq by core cycle
+  // Each entry is reg_irq at the falling edge of its cycle, and the cycle
+  // is counted at the rising edge, like last_ack_cycle.
+  localparam int IRQ_TRACE = 64;
+
+  logic irq_trace[IRQ_TRACE];
+  logic irq_before = 1'b0;
+  longint irq_rise_cycle = -1;
+  logic [4:0] irq_enable_written = 5'h0;
+
+  always @(negedge clk_core_out) begin
+    irq_trace[int'(core_cycle % IRQ_TRACE)] = reg_irq;
+    if (reg_irq === 1'b1 && irq_before !== 1'b1) irq_rise_cycle = core_cycle;
+    irq_before = reg_irq;
+  end
+
+  always @(negedge rst_n) begin
+    irq_enable_written = 5'h0;
+  end
+
   // Channel allocator
   typedef enum int {READY_ALWAYS, READY_NEVER, READY_RANDOM} ready_mode_t;
   ready_mode_t ready_mode = READY_ALWAYS;
@@ -521,6 +541,15 @@
                         waited - 1, taps + 24));
       end
 
+      // Hold reg_irq to the read data of IRQ_STATUS
+      // Both are loaded from the same IRQ_STATUS at the edge that raises
+      // reg_ack, so they must agree in that cycle.
+      if (!host_write && host_addr == ADDR_IRQ_STATUS && reg_irq !== |(host_rdata[4:0] & irq_enable_written)) begin
+        error($sformatf("reg_irq is %b in the cycle of an IRQ_STATUS read of %h with IRQ_ENABLE %h",
+                        reg_irq, host_rdata, irq_enable_written));
+      end
+      if (host_write && host_addr == ADDR_IRQ_ENABLE) irq_enable_written = host_wdata[4:0];
+
       // Hold the request through the edge at which a clocked host sees the acknowledge
       @(negedge clk_core_out);
       {reg_we, reg_addr} <= next_noise();
@@ -1830,6 +1859,7 @@
 
   task automatic test_redwell();
     run_case("redwell");
+    run_case("redwell_edges");
 
     // Time the first re-dwell after a best candidate in a high bin
     prepare_case("upper", 1'b0);
@@ -2041,6 +2071,188 @@
     check_sums();
   endtask
 
+  // Compare reg_irq around the last reg_ack
+  // want gives reg_irq in the cycle before reg_ack, the cycle of reg_ack and
+  // the two after it, earliest first.
+  task automatic expect_irq_cycles(input string what, input string want);
+    longint ack;
+    string got;
+    ack = last_ack_cycle;
+    while (core_cycle < ack + 3) idle_cycles(1);
+    got = "";
+    for (longint c = ack - 1; c <= ack + 2; c++) begin
+      got = {got, irq_trace[int'(c % IRQ_TRACE)] === 1'b1 ? "1" : irq_trace[int'(c % IRQ_TRACE)] === 1'b0 ? "0" : "x"};
+    end
+    if (got != want) begin
+      error($sformatf("%s: reg_irq %s from the cycle before reg_ack to the second after it, expected %s",
+                      what, got, want));
+    end
+  endtask
+
+  // Wait for reg_irq, then give the cycles from a reference cycle to its rise
+  task automatic irq_rise_after(input longint reference, input string what, output int cycles);
+    while (reg_irq !== 1'b1) begin
+      idle_cycles(1);
+      if (core_cycle - reference > 50000) fatal($sformatf("no reg_irq from %s", what));
+    end
+    idle_cycles(1);
+    cycles = irq_rise_cycle - reference;
+  endtask
+
+  // Read IRQ_STATUS with reg_ack in a given cycle
+  task automatic irq_read_at(input longint ack, input logic [31:0] mask, input bit set, input string what);
+    logic [31:0] value;
+    string when;
+    when = set ? "in the cycle in which reg_irq rose" : "one cycle before reg_irq rose";
+    if ($realtime != host_time) begin
+      @(negedge clk_core_out);
+      host_time = $realtime;
+    end
+    if (core_cycle > ack - 2) begin
+      error($sformatf("%s: no read can be acknowledged %s, cycle %0d", what, when, ack));
+      return;
+    end
+    while (core_cycle < ack - 2) idle_cycles(1);
+    reg_read(ADDR_IRQ_STATUS, value);
+    if (last_ack_cycle != ack) begin
+      error($sformatf("%s: IRQ_STATUS read acknowledged in cycle %0d, expected %0d", what, last_ack_cycle, ack));
+    end else if ((value & mask) != (set ? mask : 32'h0)) begin
+      error($sformatf("%s: IRQ_STATUS reads %h with reg_ack %s", what, value, when));
+    end
+  endtask
+
+  // Time an engine event by three identical searches
+  // The first finds the cycle in which reg_irq rises. The second reads
+  // IRQ_STATUS with reg_ack one cycle earlier and must not see the bit, and
+  // the third reads it in that cycle and must. IRQ_STATUS was therefore set
+  // at the edge before the one at which reg_irq rose.
+  task automatic irq_event_search(input string name, input logic [31:0] mask);
+    int rise[3];
+    int errors_before;
+    longint start_cycle;
+    errors_before = errors;
+    for (int round = 0; round < 3; round++) begin
+      load_code(1'b0);
+      reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
+      reg_write(ADDR_IRQ_ENABLE, mask);
+      start_write(CTRL_START | CTRL_USE_HELD, 1'b1);
+      start_cycle = last_ack_cycle;
+      if (round > 0) irq_read_at(start_cycle + rise[0] - 2 + round, mask, round == 2, name);
+      irq_rise_after(start_cycle, name, rise[round]);
+      if (round > 0 && rise[round] != rise[0]) begin
+        error($sformatf("%s: reg_irq rose %0d cycles after START, %0d in the first search", name, rise[round], rise[0]));
+      end
+      wait_search();
+      idle_cycles(16);
+    end
+    if (errors == errors_before) begin
+      progress($sformatf("%s: reg_irq rises %0d cycles after START, one cycle after IRQ_STATUS", name, rise[0]));
+    end
+  endtask
+
+  task automatic irq_edges();
+    logic [31:0] value;
+    int rise[3];
+    longint reset_cycle;
+    longint read_ack;
+    bit seen;
+    int errors_before;
+
+    // Set CMD_ERROR by a refused write, then mask, unmask and clear it
+    errors_before = errors;
+    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
+    reg_write(ADDR_IRQ_ENABLE, IRQ_CMD_ERROR);
+    expect_irq_cycles("IRQ_ENABLE written with nothing pending", "0000");
+    set_mem_addr(REGION_PARTIAL, 0);
+    reg_write(ADDR_MEM_DATA, 32'h0);
+    expect_irq_cycles("CMD_ERROR set by a write to partial sums", "0011");
+    reg_write(ADDR_MEM_DATA, 32'h0);
+    expect_irq_cycles("CMD_ERROR set again while pending", "1111");
+    reg_write(ADDR_IRQ_ENABLE, IRQ_ALL & ~IRQ_CMD_ERROR);
+    expect_irq_cycles("IRQ_ENABLE disabling the pending CMD_ERROR", "1110");
+    reg_write(ADDR_IRQ_ENABLE, IRQ_CMD_ERROR);
+    expect_irq_cycles("IRQ_ENABLE enabling the pending CMD_ERROR", "0001");
+    reg_write(ADDR_IRQ_ENABLE, IRQ_ALL);
+    expect_irq_cycles("IRQ_ENABLE adding causes that are not pending", "1111");
+    reg_write(ADDR_IRQ_STATUS, IRQ_ALL & ~IRQ_CMD_ERROR);
+    expect_irq_cycles("IRQ_STATUS write clearing the other bits", "1111");
+    reg_write(ADDR_IRQ_STATUS, IRQ_CMD_ERROR);
+    expect_irq_cycles("IRQ_STATUS write clearing CMD_ERROR", "1100");
+    reg_write(ADDR_IRQ_ENABLE, 32'h0);
+    reg_write(ADDR_MEM_DATA, 32'h0);
+    expect_irq_cycles("CMD_ERROR set while disabled", "0000");
+    reg_write(ADDR_IRQ_ENABLE, IRQ_CMD_ERROR);
+    expect_irq_cycles("IRQ_ENABLE enabling a CMD_ERROR set while disabled", "0001");
+    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
+    expect_irq_cycles("IRQ_STATUS write clearing every bit", "1100");
+    if (errors == errors_before) progress("reg_irq follows CMD_ERROR, its clear and IRQ_ENABLE at the edge after each change");
+
+    // Time REPORT and DONE
+    prepare_case("ties", 1'b0);
+    capture_standalone(0);
+    irq_event_search("REPORT", IRQ_REPORT);
+    irq_event_search("DONE", IRQ_DONE);
+
+    // Bracket CAPTURE_DONE between two back-to-back reads
+    // The capture ends on clk_adc, so its cycle cannot be repeated and the
+    // check rests on the reads that surround it.
+    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
+    reg_write(ADDR_IRQ_ENABLE, IRQ_CAPTURE_DONE);
+    reg_write(ADDR_CTRL, CTRL_CAPTURE);
+    capture_next = 0;
+    capture_service = 1'b1;
+    poll_status();
+    seen = 1'b0;
+    read_ack = 0;
+    while (!seen) begin
+      read_ack = last_ack_cycle;
+      reg_read(ADDR_IRQ_STATUS, value);
+      seen = value[1];
+      if (core_cycle - read_ack > 100000) fatal("no CAPTURE_DONE from a standalone capture");
+    end
+    idle_cycles(1);
+    if (irq_rise_cycle < read_ack + 1 || irq_rise_cycle > last_ack_cycle) begin
+      error($sformatf("CAPTURE_DONE: reg_irq rose in cycle %0d, outside the reads at %0d and %0d",
+                      irq_rise_cycle, read_ack, last_ack_cycle));
+    end else begin
+      progress($sformatf("CAPTURE_DONE: reg_irq rose in cycle %0d, between the reads acknowledged in cycles %0d and %0d",
+                         irq_rise_cycle, read_ack, last_ack_cycle));
+    end
+    wait_capture_done();
+
+    // Time SNAP_LOST from the fall of adc_rst_n
+    // The reset reaches the capture domain's event flag at once and the core
+    // through its synchronizer, so the cycle repeats when adc_rst_n falls at
+    // the same point of a core cycle.
+    errors_before = errors;
+    for (int round = 0; round < 3; round++) begin
+      reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
+      reg_write(ADDR_IRQ_ENABLE, IRQ_SNAP_LOST);
+      idle_cycles(1);
+      reset_cycle = core_cycle;
+      #1.0;
+      adc_rst_n = 1'b0;
+      if (round > 0) irq_read_at(reset_cycle + rise[0] - 2 + round, IRQ_SNAP_LOST, round == 2, "SNAP_LOST");
+      irq_rise_after(reset_cycle, "SNAP_LOST", rise[round]);
+      if (round > 0 && rise[round] != rise[0]) begin
+        error($sformatf("SNAP_LOST: reg_irq rose %0d cycles after adc_rst_n, %0d in the first reset", rise[round], rise[0]));
+      end
+      repeat (8) @(negedge clk_adc);
+      adc_rst_n = 1'b1;
+      for (int i = 0; i < 100; i++) begin
+        poll_status();
+        if (!status_now[ST_ADC_IN_RESET]) break;
+      end
+      if (status_now[ST_ADC_IN_RESET]) error("STATUS.ADC_IN_RESET stuck after adc_rst_n released");
+      idle_cycles(64);
+    end
+    if (errors == errors_before) begin
+      progress($sformatf("SNAP_LOST: reg_irq rises %0d cycles after adc_rst_n, one cycle after IRQ_STATUS", rise[0]));
+    end
+    reg_write(ADDR_IRQ_STATUS, IRQ_ALL);
+    reg_write(ADDR_IRQ_ENABLE, 32'h0);
+  endtask
+
   task automatic test_registers();
     logic [31:0] value;
     logic [31:0] status_start;
@@ -2204,6 +2416,8 @@
     reg_read(ADDR_STATUS, value);
     if (value[ST_SNAP_VALID]) error("SNAP_VALID set again by restoring SNAP_LEN");
     progress("SNAP_VALID followed through a block capture and SNAP_LEN writes");
+
+    irq_edges();
   endtask
 
   task automatic test_clock_switch();
