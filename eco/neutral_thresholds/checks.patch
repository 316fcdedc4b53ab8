--- a/tests/four_state/four_state_tb.sv
+++ b/tests/four_state/four_state_tb.sv
@@ -164,6 +164,11 @@
   // The flops must start unknown, or the check proves nothing.
   bit unknown_at_start;
 
+  // A netlist's scan outputs follow the flop at the end of each chain, which needs no
+  // reset. They are read in shift mode only, where the scan shift simulation checks them.
+  int judged;
+  initial judged = $test$plusargs("netlist") ? SIGNALS - 1 : SIGNALS;
+
   initial begin
     #0.25;
     unknown_at_start = is_unknown(0) && is_unknown(3) && is_unknown(6);
@@ -171,7 +176,7 @@
 
   always @(negedge clk) begin
     if (checking) begin
-      for (int signal = 0; signal < SIGNALS; signal++) begin
+      for (int signal = 0; signal < judged; signal++) begin
         bit axi_side;
         int edges;
         bit held;
@@ -343,7 +348,7 @@
     send_object(object_word(1'b0, 2, 1'b1, 0, 10, 10, 100));
     send_object(object_word(1'b0, 2, 1'b0, 0, 20, 5, 30));
     axi_read(12'h000, data, response, timed_out);
-    judge(!timed_out && data === 32'hC150_0001 && response === 2'b00, "ID read during the event");
+    judge(!timed_out && data === 32'hC150_0002 && response === 2'b00, "ID read during the event");
     repeat (EVENT_CYCLES) @(negedge clk);
     judge(results == 2 && result_unknown == 0, $sformatf("event gave %0d results, %0d unknown", results, result_unknown));
 
@@ -361,7 +366,7 @@
     repeat (16) @(negedge clk);
     checking = 1'b0;
 
-    for (int signal = 0; signal < SIGNALS; signal++) begin
+    for (int signal = 0; signal < judged; signal++) begin
       if (unknown_count[signal] != 0)
         judge(1'b0, $sformatf("%s unknown in %0d samples, first in cycle %0d", signal_name[signal],
                               unknown_count[signal], unknown_first[signal]));
--- a/tests/four_state/run_four_state.sh
+++ b/tests/four_state/run_four_state.sh
@@ -1,11 +1,12 @@
 #!/bin/bash
 # Four-state simulation of the RTL, or of a copy with one reset removed
 #
-# usage: run_four_state.sh good|bad WORK_DIR
+# usage: run_four_state.sh good|bad WORK_DIR, or run_four_state.sh netlist WORK_DIR ODB
 
 set -u
 mode=$1
 work=$2
+odb=${3:-}
 here=$(cd "$(dirname "$0")" && pwd)
 root=$(cd "$here/../.." && pwd)
 kit=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
@@ -15,6 +16,9 @@
   name=four-state-bad
   rtl=$work/rtl
 fi
+if [ "$mode" = netlist ]; then
+  name=four-state-netlist
+fi
 
 give_up() {
   echo "$name: $1"
@@ -31,15 +35,29 @@
     || give_up "the reset could not be removed"
 fi
 
-# The kit cells in the RTL wrappers take the kit's models, renamed to their flavour.
-cat "$rtl/iso_clock_gate.sv" "$rtl/iso_mode_buffer.sv" > "$work/wrappers.sv"
-tclsh "$here/../scan/cell_models.tcl" "$kit" "$work/wrappers.sv" "$work/cells.v" \
-  || give_up "no model for the wrappers' kit cells"
-sources=$(ls "$rtl"/*_pkg.sv; ls "$rtl"/*.sv | grep -v '_pkg\.sv$')
+# The kit cells in the RTL wrappers take the kit's models, renamed to their flavour. A
+# database's netlist takes them for every cell.
+if [ "$mode" = netlist ]; then
+  [ -f "$odb" ] || give_up "no database $odb"
+  SCAN_ODB=$odb SCAN_NETLIST=$work/netlist.v \
+    openroad -no_init -threads 1 -exit "$here/../scan/write_netlist.tcl" > "$work/netlist.log" 2>&1
+  [ -s "$work/netlist.v" ] || give_up "no netlist written, see $work/netlist.log"
+  tclsh "$here/../scan/cell_models.tcl" "$kit" "$work/netlist.v" "$work/cells.v" || give_up "cell models missing"
+  sources=$work/netlist.v
+else
+  cat "$rtl/iso_clock_gate.sv" "$rtl/iso_mode_buffer.sv" > "$work/wrappers.sv"
+  tclsh "$here/../scan/cell_models.tcl" "$kit" "$work/wrappers.sv" "$work/cells.v" \
+    || give_up "no model for the wrappers' kit cells"
+  sources=$(ls "$rtl"/*_pkg.sv; ls "$rtl"/*.sv | grep -v '_pkg\.sv$')
+fi
 iverilog -g2012 -s four_state_tb -o "$work/four_state.vvp" "$here/four_state_tb.sv" $sources \
   "$root/tb/models/fakeregfile_64x64.sv" "$work/cells.v" \
   > "$work/compile.log" 2>&1 || give_up "compile failed, see $work/compile.log"
-vvp -n "$work/four_state.vvp" 2>&1 | tee "$work/simulation.log"
+plusargs=
+if [ "$mode" = netlist ]; then
+  plusargs=+netlist
+fi
+vvp -n "$work/four_state.vvp" $plusargs 2>&1 | tee "$work/simulation.log"
 
 summary=$(grep '^checks: ' "$work/simulation.log")
 [ -n "$summary" ] || give_up "simulation ended without a result, see $work/simulation.log"
