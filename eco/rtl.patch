diff --git a/rtl/sga_merge.sv b/rtl/sga_merge.sv
index e323407..92cacde 100644
--- a/rtl/sga_merge.sv
+++ b/rtl/sga_merge.sv
@@ -65,9 +65,11 @@ module sga_merge
              | skid_valid | pack_valid | mx_valid | credit_return;
   end
 
+  // The port-stage flops are reset one edge before the registered enable
+  // sees the reset, so the port stage also opens the gate directly.
   sga_icg u_gate_unit (
     .clk     (clk),
-    .en      (unit_en),
+    .en      (unit_en | ~rst_port_n),
     .test_en (scan_en),
     .gclk    (unit_clk)
   );
diff --git a/rtl/sga_seq.sv b/rtl/sga_seq.sv
index 7753211..2dba9fb 100644
--- a/rtl/sga_seq.sv
+++ b/rtl/sga_seq.sv
@@ -797,10 +797,12 @@ module sga_seq
 
   // The engines' last flops change 7 edges after the last group leaves the
   // issue register. The state unit's windows run longer and keep the full
-  // drain.
+  // drain. Both enables also take the port stage of the reset, which falls
+  // one edge ahead of the logic stage, so that the gates are open at the
+  // first logic-stage reset edge.
   always_ff @(posedge clk) begin
-    pipe_en   <= ~rst_logic_n | go | sel_valid | iss_valid | (drain != 5'd0);
-    engine_en <= ~rst_logic_n | go | sel_valid | iss_valid | (engine_drain != 3'd0);
+    pipe_en   <= ~rst_logic_n | go | sel_valid | iss_valid | (drain != 5'd0) | ~rst_port_n;
+    engine_en <= ~rst_logic_n | go | sel_valid | iss_valid | (engine_drain != 3'd0) | ~rst_port_n;
   end
 
   // ---------------------------------------------------------------------------
