--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -323,23 +323,35 @@
 
   // CORE REQUEST HANDLING
   // A matrix word is written as four single-entry writes, one per cycle, before the acknowledge.
+  // A query or matrix write that has started is finished whole under either reset, so
+  // the registers that carry it have no asynchronous clear. None starts while rst_n is low.
   logic       request;
   logic       write_allowed;
   logic       matrix_busy;
   logic [1:0] matrix_byte;
+  logic       matrix_start;
+  logic       matrix_end;
+  logic       query_start;
   logic       register_write;
+  logic [5:0] reset_history;   // rst_n over the last six cycles
+  logic       matrix_clear;
 
   assign request = req & ~ack & ~matrix_busy & ~axi_in_reset;
   assign write_allowed = in_registers ? (register_writable & register_readable & (~register_guarded | stopped))
                                       : ((in_query | in_matrix) & stopped);
   assign register_write = request & req_write & in_registers & write_allowed;
+  assign matrix_start = request & rst_n & req_write & in_matrix & write_allowed;
+  assign matrix_end = matrix_busy & (matrix_byte == 2'd3);
+  assign query_start = request & rst_n & ~query_write_valid & req_write & in_query & write_allowed;
 
+  // A memory write is acknowledged from its own registers, with OKAY, so that the
+  // response follows the write that was issued even where rst_n falls at its start.
   always_ff @(posedge clk) begin
-    if (!rst_n | axi_in_reset) begin
+    if (axi_in_reset) begin
       ack <= 1'b0;
-    end else if (request & ~(req_write & in_matrix & write_allowed)) begin
+    end else if (request & rst_n & ~(req_write & (in_matrix | in_query) & write_allowed)) begin
       ack <= 1'b1;
-    end else if (matrix_busy & (matrix_byte == 2'd3)) begin
+    end else if (query_write_valid | matrix_end) begin
       ack <= 1'b1;
     end else if (~req) begin
       ack <= 1'b0;
@@ -347,35 +359,42 @@
   end
 
   always_ff @(posedge clk) begin
-    if (request) begin
+    if (query_write_valid | matrix_end) begin
+      ack_resp <= OKAY;
+    end else if (request) begin
       if (req_write) begin
         ack_resp <= write_allowed ? OKAY : SLVERR;
-        ack_data <= 32'd0;
       end else begin
         ack_resp <= register_readable ? OKAY : SLVERR;
-        ack_data <= register_readable ? register_data : 32'd0;
       end
     end
+    if (request) begin
+      ack_data <= (~req_write & register_readable) ? register_data : 32'd0;
+    end
   end
 
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
+  // The sequencer is cleared once rst_n has been low for six cycles, two cycles
+  // after a word started at the fall of rst_n has ended. This also sets it at power-up.
+  always_ff @(posedge clk) begin
+    reset_history <= {reset_history[4:0], rst_n};
+  end
+
+  assign matrix_clear = ~rst_n & ~reset_history[5];
+
+  always_ff @(posedge clk) begin
+    if (matrix_clear) begin
       matrix_busy <= 1'b0;
       matrix_byte <= 2'd0;
-      query_write_valid <= 1'b0;
-      matrix_write_valid <= 1'b0;
     end else begin
-      if (axi_in_reset) begin
-        matrix_busy <= 1'b0;
-      end else if (request & req_write & in_matrix & write_allowed) begin
+      if (matrix_start) begin
         matrix_busy <= 1'b1;
       end else if (matrix_byte == 2'd3) begin
         matrix_busy <= 1'b0;
       end
       matrix_byte <= matrix_busy ? matrix_byte + 2'd1 : 2'd0;
-      query_write_valid <= request & req_write & in_query & write_allowed;
-      matrix_write_valid <= matrix_busy & w_strobe[matrix_byte] & ~axi_in_reset;
     end
+    query_write_valid <= query_start;
+    matrix_write_valid <= matrix_busy & w_strobe[matrix_byte];
   end
 
   always_ff @(posedge clk) begin
--- a/rtl/extender.sv
+++ b/rtl/extender.sv
@@ -180,7 +180,9 @@
       .port_wdata      (right_wdata[k])
     );
 
-    xdrop_lane u_left_lane (
+    xdrop_lane #(
+      .WRITABLE (1'b0)
+    ) u_left_lane (
       .clk             (clk),
       .rst_n           (rst_n),
       .scan_en         (scan_en),
--- a/rtl/window_loader.sv
+++ b/rtl/window_loader.sv
@@ -239,8 +239,9 @@
   end
 
   // QUERY BUFFER
-  logic        query0_enable_q;
+  logic        query0_read_q;
   logic        query0_write_q;
+  logic        query0_enable;
   logic [3:0]  query0_mask_q;
   logic [7:0]  query0_address_q;
   logic [31:0] query0_wdata_q;
@@ -251,16 +252,21 @@
 
   always_ff @(posedge clk or negedge rst_n) begin
     if (!rst_n) begin
-      query0_enable_q <= 1'b0;
-      query0_write_q <= 1'b0;
+      query0_read_q <= 1'b0;
       query1_enable_q <= 1'b0;
     end else begin
-      query0_enable_q <= query_write_valid | issue0[1];
-      query0_write_q <= query_write_valid;
+      query0_read_q <= issue0[1];
       query1_enable_q <= issue1[1];
     end
   end
 
+  // A query write that was issued is not cut by the core reset
+  always_ff @(posedge clk) begin
+    query0_write_q <= query_write_valid;
+  end
+
+  assign query0_enable = query0_read_q | query0_write_q;
+
   always_ff @(posedge clk) begin
     if (query_write_valid) begin
       query0_address_q <= query_write_address;
@@ -274,7 +280,7 @@
 
   sram_256x32 u_query (
     .clk        (clk),
-    .p0_enable  (query0_enable_q),
+    .p0_enable  (query0_enable),
     .p0_write   (query0_write_q),
     .p0_mask    (query0_mask_q),
     .p0_address (query0_address_q),
--- a/rtl/xdrop_lane.sv
+++ b/rtl/xdrop_lane.sv
@@ -1,5 +1,7 @@
 // X-drop lane: substitution-matrix address for one residue pair per cycle.
-module xdrop_lane (
+module xdrop_lane #(
+  parameter bit WRITABLE = 1'b1
+) (
   input  logic       clk,
   input  logic       rst_n,
   input  logic       scan_en,
@@ -16,14 +18,33 @@
 );
 
   // PORT CONTROL
-  always_ff @(posedge clk or negedge rst_n) begin
-    if (!rst_n) begin
-      port_enable <= 1'b0;
-      port_write <= 1'b0;
-    end else begin
-      port_enable <= read_valid | write_valid;
+  // A matrix write that was issued is not cut by the core reset, while reads stop at once
+  if (WRITABLE) begin : g_writable
+    logic read_enable;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        read_enable <= 1'b0;
+      end else begin
+        read_enable <= read_valid;
+      end
+    end
+
+    always_ff @(posedge clk) begin
       port_write <= write_valid;
     end
+
+    assign port_enable = read_enable | port_write;
+  end else begin : g_read_only
+    always_ff @(posedge clk or negedge rst_n) begin
+      if (!rst_n) begin
+        port_enable <= 1'b0;
+      end else begin
+        port_enable <= read_valid;
+      end
+    end
+
+    assign port_write = 1'b0;
   end
 
   // ADDRESS AND WRITE DATA
