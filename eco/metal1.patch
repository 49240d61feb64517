diff -ru a/rtl/l1pf_filter.sv b/rtl/l1pf_filter.sv
--- a/rtl/l1pf_filter.sv
+++ b/rtl/l1pf_filter.sv
@@ -115,7 +115,8 @@
       quiet_count <= quiet_count + 1'b1;
   end
 
-  assign quiet = !quiet_count[10];
+  // 1,152 cycles, bits 10 and 7 of the count
+  assign quiet = !(quiet_count[10] && quiet_count[7]);
 
   // C0. Every candidate in C1 or C2 is sure of an in-flight entry at C2.
   // Entries of C3 are already bound and counted in free_count.
diff -ru a/rtl/l1pf_pkg.sv b/rtl/l1pf_pkg.sv
--- a/rtl/l1pf_pkg.sv
+++ b/rtl/l1pf_pkg.sv
@@ -17,7 +17,7 @@
   localparam int ID_BITS      = 5;
 
   // no request is issued for this many cycles after a core reset
-  localparam int QUIET_CYCLES = 1024;
+  localparam int QUIET_CYCLES = 1152;
 
   // probe operations
   localparam logic [1:0] OP_LOOKUP     = 2'd0;
@@ -64,7 +64,7 @@
 
   // revision: the base layers' is fixed here, the metal one is wired to tie cells
   localparam logic [7:0] BASE_REVISION  = 8'h01;
-  localparam logic [7:0] METAL_REVISION = 8'h00;
+  localparam logic [7:0] METAL_REVISION = 8'h01;
 
   // configuration word carried to the core clock
   localparam int CFG_ENABLE          = 0;
diff -ru a/model/l1pf_model_pkg.sv b/model/l1pf_model_pkg.sv
--- a/model/l1pf_model_pkg.sv
+++ b/model/l1pf_model_pkg.sv
@@ -10,8 +10,8 @@
 
   // The quiet period and the revision are kept here rather than taken from the rtl package, so that a wrong
   // rtl constant fails the bench. The patch of a metal change edits these two lines.
-  localparam int QUIET_CYCLES = 1024;
-  localparam bit [31:0] REVISION_VALUE = 32'h0000_0100;
+  localparam int QUIET_CYCLES = 1152;
+  localparam bit [31:0] REVISION_VALUE = 32'h0000_0101;
 
   // edges from a candidate taken at C0 to its request on the port, through C1, C2 and C3
   localparam int REQUEST_EDGES = 3;
