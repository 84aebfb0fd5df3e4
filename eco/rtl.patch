diff --git a/rtl/sga_dir_left.sv b/rtl/sga_dir_left.sv
index 2454ac4..6b3c549 100644
--- a/rtl/sga_dir_left.sv
+++ b/rtl/sga_dir_left.sv
@@ -40,9 +40,11 @@ module sga_dir_left
 
   logic unit_clk;
 
+  // The enable comes registered from the sequencer, so the logic stage's
+  // reset also opens the gate directly.
   sga_icg u_gate_unit (
     .clk     (clk),
-    .en      (unit_en),
+    .en      (unit_en | ~rst_logic_n),
     .test_en (scan_en),
     .gclk    (unit_clk)
   );
diff --git a/rtl/sga_dir_upper.sv b/rtl/sga_dir_upper.sv
index 6fdc427..bf789ff 100644
--- a/rtl/sga_dir_upper.sv
+++ b/rtl/sga_dir_upper.sv
@@ -42,9 +42,11 @@ module sga_dir_upper
 
   logic unit_clk;
 
+  // The enable comes registered from the sequencer, so the logic stage's
+  // reset also opens the gate directly.
   sga_icg u_gate_unit (
     .clk     (clk),
-    .en      (unit_en),
+    .en      (unit_en | ~rst_logic_n),
     .test_en (scan_en),
     .gclk    (unit_clk)
   );
diff --git a/rtl/sga_merge.sv b/rtl/sga_merge.sv
index e323407..b4ff61a 100644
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
@@ -295,11 +297,13 @@ module sga_merge
   assign out_load = out_free & (skid_valid | pop);
 
   // disp_valid has a flop of its own, so that the pin does not carry the
-  // load of the output register's enables
+  // load of the output register's enables. Both reset stages clear the
+  // output: after a reset of one edge the port stage rises before the
+  // buffer is reset, and a held beat would be loaded again.
   logic port_valid;
 
   always_ff @(posedge control_clk) begin
-    if (!rst_port_n) begin
+    if (!rst_port_n || !rst_logic_n) begin
       out_valid  <= 1'b0;
       port_valid <= 1'b0;
     end else if (out_free) begin
@@ -324,7 +328,7 @@ module sga_merge
     if (out_load) begin
       out_beat <= skid_valid ? skid_beat : fifo_head;
     end
-    if (!rst_port_n) begin
+    if (!rst_port_n || !rst_logic_n) begin
       out_beat[BEAT_FIRST] <= 1'b0;
     end
     if (!out_free && !skid_valid) begin
diff --git a/rtl/sga_seq.sv b/rtl/sga_seq.sv
index 7753211..e78496b 100644
--- a/rtl/sga_seq.sv
+++ b/rtl/sga_seq.sv
@@ -119,9 +119,11 @@ module sga_seq
     unit_en <= ~rst_port_n | ~rst_logic_n | cost_ready | (cfg_valid & cfg_enable) | unit_busy;
   end
 
+  // In test mode both reset stages follow the port, a cycle ahead of the
+  // registered enable, so the logic stage also opens the gate directly.
   sga_icg u_gate_unit (
     .clk     (clk),
-    .en      (unit_en),
+    .en      (unit_en | ~rst_logic_n),
     .test_en (scan_en),
     .gclk    (unit_clk)
   );
diff --git a/rtl/sga_state.sv b/rtl/sga_state.sv
index c70d11a..a9e7e50 100644
--- a/rtl/sga_state.sv
+++ b/rtl/sga_state.sv
@@ -44,9 +44,11 @@ module sga_state
 
   logic unit_clk;
 
+  // The enable comes registered from the sequencer, so the logic stage's
+  // reset also opens the gate directly.
   sga_icg u_gate_unit (
     .clk     (clk),
-    .en      (unit_en),
+    .en      (unit_en | ~rst_logic_n),
     .test_en (scan_en),
     .gclk    (unit_clk)
   );
@@ -584,42 +586,82 @@ module sga_state
     end
   end
 
-  // Pixel (s, i) of a line may be written only after the pixel of the same
-  // line that reads the old contents of slot (s, i) has opened its window.
-  // Writes that fall into the next line, or into a frame that follows a cut
-  // one, have no such reader left.
-  logic [1:0]  mark_parity;
-  logic [13:0] mark_index;
-  logic        window_line;
+  // No write may overtake a read of the same words that is still to come.
+  // The reader of slot (s, i) in direction d is pixel (s, i - d + 1) of the
+  // writer's line, and its read is done with the last word of the window
+  // that opened it. Each line gets a number of its own, from the read of its
+  // first pixel, or from its first window if it reads nothing (a first
+  // line). A write is checked only in a window of its own line: once a
+  // later line or frame has started, no reader of the writer's line is left.
+  logic     line_start;
+  logic     next_start;
+  logic     no_read;
+  logic [7:0] line_new;
+
+  bit       line_reads;
+  bit [7:0] line_count;
+  bit [7:0] line_now;
+  bit [7:0] read_line;
+  bit [6:0] read_index;
+  bit [1:0] write_reads;
+  bit [7:0] write_line [2];
+  bit [7:0] done_line [2];
+  bit [6:0] done_index [2];
+
+  assign line_start = ~st_cur_strip & (st_cur_index == 7'd0);
+  assign next_start = ~st_next_strip & (st_next_index == 7'd0);
+  assign no_read    = (st_next_read == 3'b000);
+  assign line_new   = ~line_start ? line_now : no_read ? line_count + 8'd1 : line_count;
 
   always_ff @(posedge unit_clk) begin
-    for (int s = 0; s < 2; s++) begin
-      if (st_start && (st_next_strip == 1'(s))) begin
-        mark_parity[s]       <= st_next_parity;
-        mark_index[7*s +: 7] <= st_next_index;
+    if (st_start) begin
+      line_now                   <= line_new;
+      write_line[window_parity]  <= line_now;
+      write_reads[window_parity] <= line_reads;
+      read_index                 <= st_next_index;
+      if (line_start) begin
+        line_reads <= ~no_read;
+      end
+      if (line_start && no_read) begin
+        line_count <= line_count + 8'd1;
+      end
+      if (next_start && !no_read) begin
+        line_count <= line_count + 8'd1;
+        read_line  <= line_count + 8'd1;
+      end else begin
+        read_line  <= line_new;
       end
     end
-    if (st_start) begin
-      window_line <= st_cur_parity;
+    if (do_read && !do_write && read_word == (read_near ? 2'd1 : 2'd3)) begin
+      done_line[read_strip]  <= read_line;
+      done_index[read_strip] <= read_index;
     end
   end
 
+  // The slot is taken from the address written
+  logic       w_strip;
+  logic [6:0] w_index;
+  logic [7:0] w_line;
+  logic [7:0] w_ahead;
+
+  assign w_strip = (write_slot >= 8'(STRIP_PIXELS));
+  assign w_index = 7'(write_slot - (w_strip ? 8'(STRIP_PIXELS) : 8'd0));
+  assign w_line  = write_line[write_token_parity[0]];
+  assign w_ahead = done_line[w_strip] - w_line;
+
   for (genvar d = 0; d < 3; d++) begin : g_order
     localparam int STEP = d - 1;
 
-    logic              w_strip;
-    logic [6:0]        w_index;
     logic signed [8:0] reader;
 
-    assign w_strip = write_strip[write_token_parity[0]];
-    assign w_index = write_index[7*write_token_parity[0] +: 7];
-    assign reader  = signed'({2'b00, w_index}) - 9'(STEP);
+    assign reader = signed'({2'b00, w_index}) - 9'(STEP);
 
     always_ff @(posedge clk) begin
-      if (reset_seen && rst_logic_n && do_write && reader >= 0 && reader < 9'(STRIP_PIXELS)
-          && mark_parity[w_strip] == write_parity[write_token_parity[0]]
-          && window_line == write_parity[write_token_parity[0]]) begin
-        assert (signed'({2'b00, mark_index[7*w_strip +: 7]}) >= reader);
+      if (reset_seen && rst_logic_n && do_write && write_reads[write_token_parity[0]] && w_line == line_now
+          && reader >= 0 && reader < 9'(STRIP_PIXELS)) begin
+        assert ((w_ahead == 8'd0) ? (signed'({2'b00, done_index[w_strip]}) >= reader) : (w_ahead < 8'd128))
+          else $error("write order: slot %0d word %0d written ahead of its reader in direction %0d",
+                      write_slot, write_word, d);
       end
     end
   end
diff --git a/rtl/sga_wrow.sv b/rtl/sga_wrow.sv
index 85874a8..71fbec6 100644
--- a/rtl/sga_wrow.sv
+++ b/rtl/sga_wrow.sv
@@ -55,9 +55,11 @@ module sga_wrow
     unit_en <= ~rst_port_n | ~rst_logic_n | weight_ready | (cfg_valid & cfg_enable) | unit_busy;
   end
 
+  // In test mode both reset stages follow the port, a cycle ahead of the
+  // registered enable, so the logic stage also opens the gate directly.
   sga_icg u_gate_unit (
     .clk     (clk),
-    .en      (unit_en),
+    .en      (unit_en | ~rst_logic_n),
     .test_en (scan_en),
     .gclk    (unit_clk)
   );
