diff -ru a/rtl/columnar_iso.sv b/rtl/columnar_iso.sv
--- a/rtl/columnar_iso.sv	2026-12-23 16:56:23.098511717 +0000
+++ b/rtl/columnar_iso.sv	2026-12-23 16:56:23.257024510 +0000
@@ -74,11 +74,15 @@
   logic         cfg_density_mode;
   logic [7:0]   cfg_loose;
   logic [7:0]   cfg_tight;
+  logic [7:0]   cfg_neutral_loose;
+  logic [7:0]   cfg_neutral_tight;
   logic [255:0] cfg_area;
   logic         cfg_live;
   logic         copy_density_mode;
   logic [7:0]   copy_loose;
   logic [7:0]   copy_tight;
+  logic [7:0]   copy_neutral_loose;
+  logic [7:0]   copy_neutral_tight;
   logic [255:0] copy_area;
 
   // deposit
@@ -168,10 +172,14 @@
     .cfg_density_mode (cfg_density_mode),
     .cfg_loose        (cfg_loose),
     .cfg_tight        (cfg_tight),
+    .cfg_neutral_loose(cfg_neutral_loose),
+    .cfg_neutral_tight(cfg_neutral_tight),
     .cfg_area         (cfg_area),
     .copy_density_mode(copy_density_mode),
     .copy_loose       (copy_loose),
     .copy_tight       (copy_tight),
+    .copy_neutral_loose(copy_neutral_loose),
+    .copy_neutral_tight(copy_neutral_tight),
     .copy_area        (copy_area)
   );
 
@@ -271,6 +279,8 @@
     .cfg_density_mode (copy_density_mode),
     .cfg_loose        (copy_loose),
     .cfg_tight        (copy_tight),
+    .cfg_neutral_loose(copy_neutral_loose),
+    .cfg_neutral_tight(copy_neutral_tight),
     .cfg_area         (copy_area),
     .grid_rdata       (grid_rdata),
     .grid_occupied    (grid_occupied),
@@ -310,6 +320,8 @@
     .cfg_density_mode  (cfg_density_mode),
     .cfg_loose         (cfg_loose),
     .cfg_tight         (cfg_tight),
+    .cfg_neutral_loose (cfg_neutral_loose),
+    .cfg_neutral_tight (cfg_neutral_tight),
     .cfg_area          (cfg_area),
     .cfg_live          (cfg_live),
     .engine_claim      (engine_claim),
diff -ru a/rtl/iso_axi_slave.sv b/rtl/iso_axi_slave.sv
--- a/rtl/iso_axi_slave.sv	2026-12-23 16:56:23.098646981 +0000
+++ b/rtl/iso_axi_slave.sv	2026-12-23 16:56:23.254698859 +0000
@@ -39,6 +39,8 @@
   output logic         cfg_density_mode,
   output logic [7:0]   cfg_loose,
   output logic [7:0]   cfg_tight,
+  output logic [7:0]   cfg_neutral_loose,
+  output logic [7:0]   cfg_neutral_tight,
   output logic [255:0] cfg_area,
   output logic         cfg_live,
 
@@ -53,7 +55,7 @@
   input  logic [31:0]  acknowledge_data
 );
 
-  localparam logic [31:0] IDENTIFIER = 32'hC150_0001;
+  localparam logic [31:0] IDENTIFIER = 32'hC150_0002;
   localparam logic [1:0] RESPONSE_OKAY = 2'b00;
   localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
 
@@ -61,6 +63,7 @@
   localparam logic [9:0] WORD_ID = 10'h000;
   localparam logic [9:0] WORD_DENSITY_MODE = 10'h001;
   localparam logic [9:0] WORD_THRESHOLDS = 10'h002;
+  localparam logic [9:0] WORD_NEUTRAL_THRESHOLDS = 10'h003;
   localparam logic [9:0] WORD_AREA_FIRST = 10'h004;
   localparam int AREA_REGISTERS = 8;
 
@@ -143,6 +146,7 @@
   logic                      select_id;
   logic                      select_density_mode;
   logic                      select_thresholds;
+  logic                      select_neutral_thresholds;
   logic [AREA_REGISTERS-1:0] select_area;
   logic                      select_core;
   logic                      local_mapped;
@@ -150,6 +154,7 @@
   assign select_id = access_address == WORD_ID;
   assign select_density_mode = access_address == WORD_DENSITY_MODE;
   assign select_thresholds = access_address == WORD_THRESHOLDS;
+  assign select_neutral_thresholds = access_address == WORD_NEUTRAL_THRESHOLDS;
 
   always_comb begin
     for (int n = 0; n < AREA_REGISTERS; n++) begin
@@ -159,7 +164,7 @@
 
   // 0x100 to 0x1FC and 0x200 to 0x2FC belong to the clk domain, which decodes them itself
   assign select_core = (access_address[9:6] == 4'b0001) | (access_address[9:6] == 4'b0010);
-  assign local_mapped = select_id | select_density_mode | select_thresholds | (|select_area);
+  assign local_mapped = select_id | select_density_mode | select_thresholds | select_neutral_thresholds | (|select_area);
 
   // configuration registers
   logic [7:0] area [32];
@@ -169,6 +174,8 @@
       cfg_density_mode <= 1'b0;
       cfg_loose <= 8'h40;
       cfg_tight <= 8'h20;
+      cfg_neutral_loose <= 8'h40;
+      cfg_neutral_tight <= 8'h20;
       for (int i = 0; i < 32; i++) begin
         area[i] <= 8'h40;
       end
@@ -182,6 +189,12 @@
       if (select_thresholds & write_strobe[1]) begin
         cfg_tight <= write_data[15:8];
       end
+      if (select_neutral_thresholds & write_strobe[0]) begin
+        cfg_neutral_loose <= write_data[7:0];
+      end
+      if (select_neutral_thresholds & write_strobe[1]) begin
+        cfg_neutral_tight <= write_data[15:8];
+      end
       for (int n = 0; n < AREA_REGISTERS; n++) begin
         for (int b = 0; b < 4; b++) begin
           if (select_area[n] & write_strobe[b]) begin
@@ -220,6 +233,9 @@
     if (select_thresholds) begin
       local_read_data[15:0] = {cfg_tight, cfg_loose};
     end
+    if (select_neutral_thresholds) begin
+      local_read_data[15:0] = {cfg_neutral_tight, cfg_neutral_loose};
+    end
     for (int n = 0; n < AREA_REGISTERS; n++) begin
       if (select_area[n]) begin
         local_read_data = cfg_area[32 * n +: 32];
diff -ru a/rtl/iso_config_copy.sv b/rtl/iso_config_copy.sv
--- a/rtl/iso_config_copy.sv	2026-12-23 16:56:23.098806951 +0000
+++ b/rtl/iso_config_copy.sv	2026-12-23 16:56:23.256019475 +0000
@@ -9,10 +9,14 @@
   input  logic         cfg_density_mode,
   input  logic [7:0]   cfg_loose,
   input  logic [7:0]   cfg_tight,
+  input  logic [7:0]   cfg_neutral_loose,
+  input  logic [7:0]   cfg_neutral_tight,
   input  logic [255:0] cfg_area,
   output logic         copy_density_mode,
   output logic [7:0]   copy_loose,
   output logic [7:0]   copy_tight,
+  output logic [7:0]   copy_neutral_loose,
+  output logic [7:0]   copy_neutral_tight,
   output logic [255:0] copy_area
 );
 
@@ -34,12 +38,16 @@
       copy_density_mode <= 1'b0;
       copy_loose <= 8'h40;
       copy_tight <= 8'h20;
+      copy_neutral_loose <= 8'h40;
+      copy_neutral_tight <= 8'h20;
       copy_area <= {32{8'h40}};
     end
     else begin
       copy_density_mode <= cfg_density_mode;
       copy_loose <= cfg_loose;
       copy_tight <= cfg_tight;
+      copy_neutral_loose <= cfg_neutral_loose;
+      copy_neutral_tight <= cfg_neutral_tight;
       copy_area <= cfg_area;
     end
   end
diff -ru a/rtl/iso_control.sv b/rtl/iso_control.sv
--- a/rtl/iso_control.sv	2026-12-23 16:56:23.098836707 +0000
+++ b/rtl/iso_control.sv	2026-12-23 16:56:23.255085654 +0000
@@ -32,6 +32,8 @@
   output logic                      cfg_density_mode,
   output logic [7:0]                cfg_loose,
   output logic [7:0]                cfg_tight,
+  output logic [7:0]                cfg_neutral_loose,
+  output logic [7:0]                cfg_neutral_tight,
   output logic [255:0]              cfg_area,
   output logic                      cfg_live,
 
@@ -87,6 +89,8 @@
     .cfg_density_mode (cfg_density_mode),
     .cfg_loose        (cfg_loose),
     .cfg_tight        (cfg_tight),
+    .cfg_neutral_loose(cfg_neutral_loose),
+    .cfg_neutral_tight(cfg_neutral_tight),
     .cfg_area         (cfg_area),
     .cfg_live         (cfg_live),
     .request_valid    (request_valid),
diff -ru a/rtl/iso_isolation.sv b/rtl/iso_isolation.sv
--- a/rtl/iso_isolation.sv	2026-12-23 16:56:23.099040358 +0000
+++ b/rtl/iso_isolation.sv	2026-12-23 16:56:23.258986018 +0000
@@ -24,6 +24,8 @@
   input  logic [255:0]          cfg_area,
   input  logic [7:0]            cfg_loose,
   input  logic [7:0]            cfg_tight,
+  input  logic [7:0]            cfg_neutral_loose,
+  input  logic [7:0]            cfg_neutral_tight,
   output logic                  result_valid,
   output logic [63:0]           result_word
 );
@@ -37,7 +39,7 @@
   logic [4:0]        eta [1:LAST];
   logic [4:0]        phi [1:LAST];
   logic [5:0]        index [1:LAST];
-  logic [7:1]        charged;
+  logic [LAST:1]     charged;
   logic [15:0]       share [1:7];
   logic [3:0]        count [1:4];
   logic [7:0]        area;
@@ -63,6 +65,8 @@
   logic [19:0]       charged_final;
   logic [20:0]       iso_total;
   logic [15:0]       iso;
+  logic [7:0]        loose_select;
+  logic [7:0]        tight_select;
   logic [7:0][WIDE-1:0] loose_rows;
   logic [7:0][WIDE-1:0] tight_rows;
   logic [2*WIDE-1:0] loose_reduced;
@@ -121,9 +125,9 @@
       eta[s] <= eta[s-1];
       phi[s] <= phi[s-1];
       index[s] <= index[s-1];
+      charged[s] <= charged[s-1];
     end
     for (int s = 2; s <= 7; s++) begin
-      charged[s] <= charged[s-1];
       share[s] <= share[s-1];
     end
     for (int s = 2; s <= 4; s++) begin
@@ -193,10 +197,16 @@
     charged_final <= charged_part;
   end
 
+  // threshold pair of the candidate's kind, registered beside pt[8]
+  always_ff @(posedge clk) begin
+    loose_select <= charged[7] ? cfg_loose : cfg_neutral_loose;
+    tight_select <= charged[7] ? cfg_tight : cfg_neutral_tight;
+  end
+
   // threshold products, eight rows reduced to two, then added
   for (genvar i = 0; i < 8; i++) begin : g_threshold_row
-    assign loose_rows[i] = cfg_loose[i] ? WIDE'(pt[8]) << i : '0;
-    assign tight_rows[i] = cfg_tight[i] ? WIDE'(pt[8]) << i : '0;
+    assign loose_rows[i] = loose_select[i] ? WIDE'(pt[8]) << i : '0;
+    assign tight_rows[i] = tight_select[i] ? WIDE'(pt[8]) << i : '0;
   end
 
   always_comb begin
@@ -226,6 +236,6 @@
   assign loose = 24'(iso_scaled) <= loose_limit;
   assign tight = 24'(iso_scaled) <= tight_limit;
   assign result_valid = valid[LAST];
-  assign result_word = {14'd0, tight, loose, iso, index[LAST], eta[LAST], phi[LAST], pt[LAST]};
+  assign result_word = {13'd0, charged[LAST], tight, loose, iso, index[LAST], eta[LAST], phi[LAST], pt[LAST]};
 
 endmodule
diff -ru a/rtl/iso_readout.sv b/rtl/iso_readout.sv
--- a/rtl/iso_readout.sv	2026-12-23 16:56:23.099177906 +0000
+++ b/rtl/iso_readout.sv	2026-12-23 16:56:23.257494841 +0000
@@ -12,6 +12,8 @@
   input  logic                cfg_density_mode,
   input  logic [7:0]          cfg_loose,
   input  logic [7:0]          cfg_tight,
+  input  logic [7:0]          cfg_neutral_loose,
+  input  logic [7:0]          cfg_neutral_tight,
   input  logic [255:0]        cfg_area,
   input  logic [BANKS*48-1:0] grid_rdata,
   input  logic [BANKS-1:0]    grid_occupied,
@@ -124,6 +126,8 @@
     .cfg_area      (cfg_area),
     .cfg_loose     (cfg_loose),
     .cfg_tight     (cfg_tight),
+    .cfg_neutral_loose(cfg_neutral_loose),
+    .cfg_neutral_tight(cfg_neutral_tight),
     .result_valid  (result_valid),
     .result_word   (result_word)
   );
