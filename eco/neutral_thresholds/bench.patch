--- a/tb/columnar_iso_tb.sv
+++ b/tb/columnar_iso_tb.sv
@@ -152,9 +152,22 @@
     end
   end
 
+  // The cases are read from tests/cases/ in the tree that holds this file, so that a
+  // patched copy of the sources in the build folder runs on its own cases.
+  function automatic string case_folder();
+    string here;
+    string tail;
+    here = `__FILE__;
+    tail = "tb/columnar_iso_tb.sv";
+    if (here.len() > tail.len() && here.substr(here.len() - tail.len(), here.len() - 1) == tail)
+      return {here.substr(0, here.len() - tail.len() - 1), "tests/cases/"};
+    return "tests/cases/";
+  endfunction
+
   // Loading
   initial begin
     string path;
+    string folder;
     if (!$value$plusargs("test=%s", test_name)) begin
       $display("BENCH FAIL no +test given");
       $finish;
@@ -172,11 +185,12 @@
       expected[i] = '1;
     for (int i = 0; i < ACCESS_DEPTH; i++)
       accesses[i] = '1;
-    path = {"tests/cases/", test_name, ".stim.hex"};
+    folder = case_folder();
+    path = {folder, test_name, ".stim.hex"};
     $readmemh(path, stimulus);
-    path = {"tests/cases/", test_name, ".expect.hex"};
+    path = {folder, test_name, ".expect.hex"};
     $readmemh(path, expected);
-    path = {"tests/cases/", test_name, ".axi.hex"};
+    path = {folder, test_name, ".axi.hex"};
     $readmemh(path, accesses);
 
     end_cycle = 0;
@@ -246,8 +260,8 @@
         end
       endcase
     end
-    $display("test %s: %0d cycles, %0d results, %0d accesses, %0d BIST runs%s", test_name,
-             end_cycle, result_count, access_count, run_count,
+    $display("test %s from %s: %0d cycles, %0d results, %0d accesses, %0d BIST runs%s",
+             test_name, folder, end_cycle, result_count, access_count, run_count,
              stuck_name == "" ? "" : {", SRAM stuck in ", stuck_name});
 
     #(real'(end_cycle + WATCHDOG_CYCLES) * period_ns);
--- a/design.json
+++ b/design.json
@@ -70,7 +70,8 @@
       "+test=reset_core",
       "+test=reset_axi",
       "+test=counters",
-      "+test=bist_fail_bytes +sram_stuck=u_macro +sram_stuck_bit=5 +sram_stuck_step=7"
+      "+test=bist_fail_bytes +sram_stuck=u_macro +sram_stuck_bit=5 +sram_stuck_step=7",
+      "+test=neutral"
     ]
   },
   "spec": "doc/spec.rst",
--- a/tb/models/fakeregfile_64x64.sv
+++ b/tb/models/fakeregfile_64x64.sv
@@ -86,10 +86,17 @@
     end
   end
 
-  // Collisions are flagged from the first edge on which both ports are idle. Before that
-  // the collar's registers still hold their power-up values, and reset has not acted.
+  // Collisions are flagged from the first edge on which both ports are idle, once eight
+  // read-clock edges have passed. Before that the collar's registers still hold their
+  // power-up values: the bench holds rst_n low from time zero, but a register behind a
+  // reset one takes a clean value only an edge later, so an idle edge among the
+  // power-up values does not show that reset has acted. (A gate-level run from a random
+  // start met an idle first edge and a collision on the second.)
+  int unsigned edges = 0;
   always @(posedge rclk) begin
-    if (ren_in === 1'b0 && wen_in === 1'b0)
+    if (edges < 8)
+      edges <= edges + 1;
+    else if (ren_in === 1'b0 && wen_in === 1'b0)
       armed <= 1'b1;
   end
 
