--- a/tb/comino_acq_tb.sv
+++ b/tb/comino_acq_tb.sv
@@ -23,8 +23,10 @@
   localparam logic [7:0] ADDR_PASS_COUNT = 8'h0F;
   localparam logic [7:0] ADDR_MEM_ADDR = 8'h10;
   localparam logic [7:0] ADDR_MEM_DATA = 8'h11;
+  localparam logic [7:0] ADDR_STEPPING = 8'h12;
 
   localparam logic [7:0] ID_REVISION = 8'h02;
+  localparam logic [31:0] STEPPING_VALUE = 32'h1;
 
   localparam logic [31:0] CTRL_START = 32'h1;
   localparam logic [31:0] CTRL_CAPTURE = 32'h2;
@@ -614,6 +616,7 @@
       ADDR_PASS_COUNT: return "PASS_COUNT";
       ADDR_MEM_ADDR: return "MEM_ADDR";
       ADDR_MEM_DATA: return "MEM_DATA";
+      ADDR_STEPPING: return "STEPPING";
       default: return $sformatf("address %h", addr);
     endcase
   endfunction
@@ -627,6 +630,7 @@
       ADDR_THRESHOLD: return 32'hFFFF_FFFF;
       ADDR_RD_THRESHOLD: return 32'hFFFF_FFFF;
       ADDR_SHIFTS: return 32'h10;
+      ADDR_STEPPING: return STEPPING_VALUE;
       default: return 32'h0;
     endcase
   endfunction
@@ -1147,6 +1151,7 @@
               expect_reg({op_text, ": ", reg_name(a)}, a, reset_value(a));
             end
           end
+          expect_reg({op_text, ": STEPPING"}, ADDR_STEPPING, reset_value(ADDR_STEPPING));
           if (peak_valid !== 1'b0) error({op_text, ": peak_valid high"});
         end
 
@@ -2044,8 +2049,14 @@
     logic [31:0] bad_value;
     logic [31:0] command;
 
+    // Write STEPPING, which ignores writes
+    reg_write(ADDR_STEPPING, 32'hFFFF_FFFF);
+    expect_reg("STEPPING after a write of all ones", ADDR_STEPPING, STEPPING_VALUE);
+    expect_reg("ID after a write to STEPPING", ADDR_ID, reset_value(ADDR_ID));
+    progress($sformatf("STEPPING reads %h and ignores writes", STEPPING_VALUE));
+
     // Probe undefined addresses
-    for (int a = 8'h12; a <= 8'hFF; a++) begin
+    for (int a = ADDR_STEPPING + 1; a <= 8'hFF; a++) begin
       addr = a;
       reg_write(addr, 32'hFFFF_FFFF);
       reg_read(addr, value);
@@ -2057,6 +2068,7 @@
     reg_write(ADDR_ID, 32'h0);
     reg_write(ADDR_STATUS, 32'hFFFF_FFFF);
     reg_write(ADDR_PASS_COUNT, 32'hFFFF);
+    reg_write(ADDR_STEPPING, 32'h0);
     check_reset_values("after writes to read-only registers");
 
     // Check field widths
