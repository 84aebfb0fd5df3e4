diff --git a/rtl/sga_dir_left.sv b/rtl/sga_dir_left.sv
index 2454ac4..0d80a6d 100644
--- a/rtl/sga_dir_left.sv
+++ b/rtl/sga_dir_left.sv
@@ -40,9 +40,11 @@ module sga_dir_left
 
   logic unit_clk;
 
+  // The sequencer registers the enable, so the logic stage's reset opens
+  // the gate at once.
   sga_icg u_gate_unit (
     .clk     (clk),
-    .en      (unit_en),
+    .en      (unit_en | ~rst_logic_n),
     .test_en (scan_en),
     .gclk    (unit_clk)
   );
diff --git a/rtl/sga_dir_upper.sv b/rtl/sga_dir_upper.sv
index 6fdc427..ae355a4 100644
--- a/rtl/sga_dir_upper.sv
+++ b/rtl/sga_dir_upper.sv
@@ -42,9 +42,11 @@ module sga_dir_upper
 
   logic unit_clk;
 
+  // The sequencer registers the enable, so the logic stage's reset opens
+  // the gate at once.
   sga_icg u_gate_unit (
     .clk     (clk),
-    .en      (unit_en),
+    .en      (unit_en | ~rst_logic_n),
     .test_en (scan_en),
     .gclk    (unit_clk)
   );
diff --git a/rtl/sga_merge.sv b/rtl/sga_merge.sv
index e323407..1fbf21a 100644
--- a/rtl/sga_merge.sv
+++ b/rtl/sga_merge.sv
@@ -65,9 +65,11 @@ module sga_merge
              | skid_valid | pack_valid | mx_valid | credit_return;
   end
 
+  // The port stage's reset reaches the unit at the edge after it falls,
+  // before the registered enable could open the gate.
   sga_icg u_gate_unit (
     .clk     (clk),
-    .en      (unit_en),
+    .en      (unit_en | ~rst_port_n | ~rst_logic_n),
     .test_en (scan_en),
     .gclk    (unit_clk)
   );
diff --git a/rtl/sga_state.sv b/rtl/sga_state.sv
index c70d11a..2ce7fca 100644
--- a/rtl/sga_state.sv
+++ b/rtl/sga_state.sv
@@ -44,9 +44,11 @@ module sga_state
 
   logic unit_clk;
 
+  // The sequencer registers the enable, so the logic stage's reset opens
+  // the gate at once.
   sga_icg u_gate_unit (
     .clk     (clk),
-    .en      (unit_en),
+    .en      (unit_en | ~rst_logic_n),
     .test_en (scan_en),
     .gclk    (unit_clk)
   );
