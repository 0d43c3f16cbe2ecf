--- a/tb/comino_acq_tb.sv
+++ b/tb/comino_acq_tb.sv
@@ -664,7 +664,16 @@
 
   task automatic load_case(input string name);
     string folder;
-    folder = {"tests/cases/", name, "/"};
+    string regenerate;
+
+    // Inputs of a tap count other than 26 have their own folder
+    if (taps == 26) begin
+      folder = {"tests/cases/", name, "/"};
+      regenerate = "make cases";
+    end else begin
+      folder = $sformatf("tests/cases/taps%0d/%s/", taps, name);
+      regenerate = $sformatf("model/gen_cases.py --taps %0d", taps);
+    end
     case_name = name;
     foreach (setup_mem[i]) setup_mem[i] = 32'hDEAD_BEEF;
     $readmemh({folder, "setup.hex"}, setup_mem);
@@ -674,11 +683,11 @@
     $readmemh({folder, "partial.hex"}, partial_mem);
     $readmemh({folder, "noncoherent.hex"}, noncoherent_mem);
     if (setup_mem[15] === 32'hDEAD_BEEF || $isunknown(setup_mem[15])) begin
-      fatal($sformatf("case %s is missing or short; run make cases", name));
+      fatal($sformatf("case %s is missing or short in %s; run %s", name, folder, regenerate));
     end
     if (setup_mem[0] != taps) begin
-      fatal($sformatf("case %s was generated for TAPS %0d but the design has %0d; run make cases",
-                      name, setup_mem[0], taps));
+      fatal($sformatf("case %s in %s was generated for TAPS %0d but the design has %0d; run %s",
+                      name, folder, setup_mem[0], taps, regenerate));
     end
     c_snap_len = setup_mem[1];
     c_nc_count = setup_mem[2];
@@ -1932,11 +1941,15 @@
     progress("locked writes, refused commands and code access during a search checked");
 
     // Read first-snapshot sums during the second
+    // SNAPSHOT steps one cycle before CAPTURING rises, and a poll in that
+    // cycle would start the reads before the second capture. Wait for that
+    // capture to have been taken as well.
     do begin
       poll_status();
       if (!status_now[ST_BUSY]) fatal("search ended before its second snapshot");
-      if (bits(status_now, 15, 12) != 1 || status_now[ST_CAPTURING] || fe_active || fe_finished) pause_cycles(16);
-    end while (bits(status_now, 15, 12) != 1 || status_now[ST_CAPTURING] || fe_active || fe_finished);
+      if (bits(status_now, 15, 12) != 1 || status_now[ST_CAPTURING] || fe_active || fe_finished || capture_next < 2) pause_cycles(16);
+    end while (bits(status_now, 15, 12) != 1 || status_now[ST_CAPTURING] || fe_active || fe_finished || capture_next < 2);
+    if (!status_now[ST_SNAP_VALID]) error("SNAP_VALID is 0 after the second capture of the search");
     status_start = status_now;
     bad = 0;
     set_mem_addr(REGION_PARTIAL, 0);
