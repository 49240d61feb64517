diff -ru a/rtl/l1pf_pkg.sv b/rtl/l1pf_pkg.sv
--- a/rtl/l1pf_pkg.sv
+++ b/rtl/l1pf_pkg.sv
@@ -64,7 +64,7 @@
 
   // revision: the base layers' is fixed here, the metal one is wired to tie cells
   localparam logic [7:0] BASE_REVISION  = 8'h02;
-  localparam logic [7:0] METAL_REVISION = 8'h00;
+  localparam logic [7:0] METAL_REVISION = 8'h01;
 
   // configuration word carried to the core clock
   localparam int CFG_ENABLE          = 0;
diff -ru a/model/l1pf_model_pkg.sv b/model/l1pf_model_pkg.sv
--- a/model/l1pf_model_pkg.sv
+++ b/model/l1pf_model_pkg.sv
@@ -11,7 +11,7 @@
   // The quiet period and the revision are kept here rather than taken from the rtl package, so that a wrong
   // rtl constant fails the bench. The patch of a metal change edits these two lines.
   localparam int QUIET_CYCLES = 1152;
-  localparam bit [31:0] REVISION_VALUE = 32'h0000_0200;
+  localparam bit [31:0] REVISION_VALUE = 32'h0000_0201;
 
   // edges from a candidate taken at C0 to its request on the port, through C1, C2 and C3
   localparam int REQUEST_EDGES = 3;
