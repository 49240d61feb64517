diff -ru a/rtl/l1pf_pkg.sv b/rtl/l1pf_pkg.sv
--- a/rtl/l1pf_pkg.sv
+++ b/rtl/l1pf_pkg.sv
@@ -73,7 +73,7 @@
   localparam logic [7:0] LAYOUT_VARIANT = 8'h00;
   localparam logic [7:0] BASE_REVISION  = 8'h02;
 `endif
-  localparam logic [7:0] METAL_REVISION = 8'h00;
+  localparam logic [7:0] METAL_REVISION = 8'h01;
 
   // configuration word carried to the core clock
   localparam int CFG_ENABLE          = 0;
diff -ru a/model/l1pf_model_pkg.sv b/model/l1pf_model_pkg.sv
--- a/model/l1pf_model_pkg.sv
+++ b/model/l1pf_model_pkg.sv
@@ -12,11 +12,11 @@
   // rtl constant fails the bench. The patch of a metal change edits the revision lines.
   localparam int QUIET_CYCLES = 1152;
 `ifdef L1PF_W256
-  localparam bit [31:0] REVISION_VALUE = 32'h0001_0100;
+  localparam bit [31:0] REVISION_VALUE = 32'h0001_0101;
 `elsif L1PF_COMPACT
-  localparam bit [31:0] REVISION_VALUE = 32'h0002_0200;
+  localparam bit [31:0] REVISION_VALUE = 32'h0002_0201;
 `else
-  localparam bit [31:0] REVISION_VALUE = 32'h0000_0200;
+  localparam bit [31:0] REVISION_VALUE = 32'h0000_0201;
 `endif
 
   // edges from a candidate taken at C0 to its request on the port, through C1, C2 and C3
