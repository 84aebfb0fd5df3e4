Release 1.6's RTL from the RTL of record, written by make base-patch (git diff -R b563fcf)
diff --git b/rtl/sga_regs.sv a/rtl/sga_regs.sv
index b3a043f..e83dbf8 100644
--- b/rtl/sga_regs.sv
+++ a/rtl/sga_regs.sv
@@ -154,7 +154,7 @@ module sga_regs (
 
   logic       write_data_clk;
   logic [9:0] wdata_high_q;
-  logic [4:0] wdata_low_q;
+  logic [3:0] wdata_low_q;
   logic       write_control_q;
   logic       write_frame_size_q;
   logic       write_irq_status_q;
@@ -169,7 +169,7 @@ module sga_regs (
 
   always_ff @(posedge write_data_clk) begin
     wdata_high_q <= hwdata[25:16];
-    wdata_low_q  <= hwdata[4:0];
+    wdata_low_q  <= hwdata[3:0];
   end
 
   // Word enables, registered so that they can open the word clock gates
@@ -232,7 +232,7 @@ module sga_regs (
   // ---------------------------------------------------------------------------
 
   logic       irq_enable_clk;
-  logic [4:0] irq_enable_q;
+  logic [3:0] irq_enable_q;
 
   sga_icg u_irq_enable_gate (
     .clk     (hclk),
@@ -325,7 +325,7 @@ module sga_regs (
   logic [3:0] irq_clear;
   logic [3:0] irq_set;
 
-  assign irq_clear = write_irq_status_q ? wdata_low_q[3:0] : 4'd0;
+  assign irq_clear = write_irq_status_q ? wdata_low_q : 4'd0;
   assign irq_set   = events_valid ? new_events : 4'd0;
 
   sga_icg u_irq_status_gate (
@@ -343,33 +343,11 @@ module sga_regs (
     end
   end
 
-  // CONFIG_DONE (bit 4) is set at the edge after CONFIG_BUSY has fallen,
-  // from the previous cycle's CONFIG_BUSY. Both flops run on the ungated
-  // clock, since the event opens no clock gate; the edge detector has no
-  // reset term, because a fabric reset holds CONFIG_BUSY at 1.
-  logic config_busy_q;
-  logic config_done;
-  logic irq_config_done_q;
-
-  assign config_done = config_busy_q & ~config_busy;
-
-  always_ff @(posedge hclk) begin
-    config_busy_q <= config_busy;
-  end
-
-  always_ff @(posedge hclk) begin
-    if (!hrst_logic_n) begin
-      irq_config_done_q <= 1'b0;
-    end else begin
-      irq_config_done_q <= (irq_config_done_q & ~(write_irq_status_q & wdata_low_q[4])) | config_done;
-    end
-  end
-
   always_ff @(posedge hclk) begin
     if (!hrst_logic_n) begin
       irq <= 1'b0;
     end else begin
-      irq <= |({irq_config_done_q, irq_status_q} & irq_enable_q);
+      irq <= |(irq_status_q & irq_enable_q);
     end
   end
 
@@ -435,8 +413,8 @@ module sga_regs (
       WORD_CONTROL:     read_value[0] = control_enable_q;
       WORD_FRAME_SIZE:  read_value = {6'd0, lines_m1_q, 13'd0, pairs_m1_q};
       WORD_STATUS:      read_value[5:0] = {status_configured, config_busy, status_frame, status_near, status_busy};
-      WORD_IRQ_STATUS:  read_value[4:0] = {irq_config_done_q, irq_status_q};
-      WORD_IRQ_ENABLE:  read_value[4:0] = irq_enable_q;
+      WORD_IRQ_STATUS:  read_value[3:0] = irq_status_q;
+      WORD_IRQ_ENABLE:  read_value[3:0] = irq_enable_q;
       WORD_FRAME_COUNT: read_value[15:0] = status_frame_count;
       default:          read_value = '0;
     endcase
diff --git b/rtl/sga_revision.sv a/rtl/sga_revision.sv
index 0c97921..04c1a7a 100644
--- b/rtl/sga_revision.sv
+++ a/rtl/sga_revision.sv
@@ -3,7 +3,7 @@
 // -----------------------------------------------------------------------------
 
 module sga_revision #(
-  parameter logic [7:0] REVISION = 8'h11
+  parameter logic [7:0] REVISION = 8'h01
 ) (
   output logic [7:0] revision
 );
