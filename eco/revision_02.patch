--- a/rtl/sga_revision.sv
+++ b/rtl/sga_revision.sv
@@ -3,7 +3,7 @@
 // -----------------------------------------------------------------------------
 
 module sga_revision #(
-  parameter logic [7:0] REVISION = 8'h11
+  parameter logic [7:0] REVISION = 8'h02
 ) (
   output logic [7:0] revision
 );
