--- a/rtl/bevel_mc.sv
+++ b/rtl/bevel_mc.sv
@@ -113,6 +113,8 @@
     logic                     fill_last;
     logic                     fill_err;
     logic [STREAMS-1:0]       cfg_enable;
+    logic [STREAMS-1:0]       slice_holding;
+    logic [STREAMS-1:0]       pipe_enable;
     logic [9:0]               cfg_width [STREAMS];
     logic [9:0]               cfg_height [STREAMS];
     logic [STREAMS-1:0]       sts_idle;
@@ -146,9 +148,14 @@
             .in_data   (command),
             .out_valid (pipe_cmd_valid[s]),
             .out_ready (pipe_cmd_ready[s]),
-            .out_data  (pipe_cmd[s])
+            .out_data  (pipe_cmd[s]),
+            .holding   (slice_holding[s])
         );
 
+        // A pipe stays enabled while its command slice holds a command or may still take one, so every
+        // command taken before a disable reaches the pipe, and the pipe reports idle only once it is served
+        assign pipe_enable[s] = cfg_enable[s] || slice_holding[s];
+
         mc_pred_slice #(
             .WIDTH (RESULT_WIDTH),
             .DEPTH (6)
@@ -207,7 +214,7 @@
         .fill_data  (fill_data),
         .fill_last  (fill_last),
         .fill_err   (fill_err),
-        .cfg_enable (cfg_enable[0]),
+        .cfg_enable (pipe_enable[0]),
         .cfg_width  (cfg_width[0]),
         .cfg_height (cfg_height[0]),
         .sts_idle   (sts_idle[0]),
@@ -250,7 +257,7 @@
         .fill_data  (fill_data),
         .fill_last  (fill_last),
         .fill_err   (fill_err),
-        .cfg_enable (cfg_enable[1]),
+        .cfg_enable (pipe_enable[1]),
         .cfg_width  (cfg_width[1]),
         .cfg_height (cfg_height[1]),
         .sts_idle   (sts_idle[1]),
@@ -293,7 +300,7 @@
         .fill_data  (fill_data),
         .fill_last  (fill_last),
         .fill_err   (fill_err),
-        .cfg_enable (cfg_enable[2]),
+        .cfg_enable (pipe_enable[2]),
         .cfg_width  (cfg_width[2]),
         .cfg_height (cfg_height[2]),
         .sts_idle   (sts_idle[2]),
@@ -336,7 +343,7 @@
         .fill_data  (fill_data),
         .fill_last  (fill_last),
         .fill_err   (fill_err),
-        .cfg_enable (cfg_enable[3]),
+        .cfg_enable (pipe_enable[3]),
         .cfg_width  (cfg_width[3]),
         .cfg_height (cfg_height[3]),
         .sts_idle   (sts_idle[3]),
@@ -379,7 +386,7 @@
         .fill_data  (fill_data),
         .fill_last  (fill_last),
         .fill_err   (fill_err),
-        .cfg_enable (cfg_enable[4]),
+        .cfg_enable (pipe_enable[4]),
         .cfg_width  (cfg_width[4]),
         .cfg_height (cfg_height[4]),
         .sts_idle   (sts_idle[4]),
@@ -422,7 +429,7 @@
         .fill_data  (fill_data),
         .fill_last  (fill_last),
         .fill_err   (fill_err),
-        .cfg_enable (cfg_enable[5]),
+        .cfg_enable (pipe_enable[5]),
         .cfg_width  (cfg_width[5]),
         .cfg_height (cfg_height[5]),
         .sts_idle   (sts_idle[5]),
@@ -465,7 +472,7 @@
         .fill_data  (fill_data),
         .fill_last  (fill_last),
         .fill_err   (fill_err),
-        .cfg_enable (cfg_enable[6]),
+        .cfg_enable (pipe_enable[6]),
         .cfg_width  (cfg_width[6]),
         .cfg_height (cfg_height[6]),
         .sts_idle   (sts_idle[6]),
@@ -508,7 +515,7 @@
         .fill_data  (fill_data),
         .fill_last  (fill_last),
         .fill_err   (fill_err),
-        .cfg_enable (cfg_enable[7]),
+        .cfg_enable (pipe_enable[7]),
         .cfg_width  (cfg_width[7]),
         .cfg_height (cfg_height[7]),
         .sts_idle   (sts_idle[7]),
@@ -643,6 +650,7 @@
     mc_ahb_slave u_ahb_slave (
         .hclk           (hclk),
         .bus_rst_n      (bus_rst_n),
+        .hresetn        (hresetn),
         .ahb_hsel       (ahb_hsel),
         .ahb_haddr      (ahb_haddr),
         .ahb_htrans     (ahb_htrans),
--- a/rtl/mc_ahb_slave.sv
+++ b/rtl/mc_ahb_slave.sv
@@ -3,6 +3,7 @@
 module mc_ahb_slave (
     input  logic        hclk,
     input  logic        bus_rst_n,
+    input  logic        hresetn,
 
     // AHB-Lite slave
     input  logic        ahb_hsel,
@@ -50,6 +51,7 @@
     logic        address_phase;
     logic        taking;
     logic        early;
+    logic        early_late;
     logic        resetting;
     logic        word_size;
     logic        identity;
@@ -161,13 +163,18 @@
         end
     end
 
-    // An access taken while the synchronized reset is still low (the first cycles
-    // after hresetn rises) holds off that reset for one edge, so it is not lost
+    // An access taken while the synchronized reset is still low (the first cycles after hresetn rises)
+    // holds off that reset for the two edges after it, so it is not lost. The synchronizer releases two
+    // edges after hresetn rises, or three when its first stage resolves late, so an access taken on the
+    // first edge after the rise may still meet the low reset on both of the next two. The hold-off lasts
+    // only while hresetn itself is high, so a reset that asserts again takes effect at once, as the
+    // synchronized reset's own assertion does.
     always_ff @(posedge hclk) begin
-        early <= address_phase && !bus_rst_n;
+        early      <= address_phase && !bus_rst_n;
+        early_late <= early;
     end
 
-    assign resetting = !bus_rst_n && !early && !taking;
+    assign resetting = !bus_rst_n && !((early || early_late) && hresetn) && !taking;
 
     always_ff @(posedge hclk) begin
         if (resetting) begin
--- a/rtl/mc_cmd_slice.sv
+++ b/rtl/mc_cmd_slice.sv
@@ -16,7 +16,10 @@
     // Pipe side, ready registered at both ends
     output logic             out_valid,
     input  logic             out_ready,
-    output logic [WIDTH-1:0] out_data
+    output logic [WIDTH-1:0] out_data,
+
+    // A command is held, or may still be taken on this edge
+    output logic             holding
 );
 
     logic                  in_ready_q;
@@ -25,6 +28,7 @@
     logic                  push;
     logic                  pop;
     logic [DEPTH-1:0]      filled_next;
+    logic                  not_empty;
 
     assign push = in_valid && in_ready_q;
     assign pop  = out_valid_q;
@@ -39,7 +43,8 @@
         .push_data  (in_data),
         .pop        (pop),
         .head       (out_data),
-        .filled_next (filled_next)
+        .filled_next (filled_next),
+        .not_empty  (not_empty)
     );
 
     // Offer to the pipe only on its registered ready; every valid cycle transfers
@@ -58,5 +63,6 @@
     // Accept nothing while in reset
     assign in_ready  = in_ready_q && rst_n;
     assign out_valid = out_valid_q;
+    assign holding   = in_ready_q || not_empty;
 
 endmodule
--- a/rtl/mc_handshake.sv
+++ b/rtl/mc_handshake.sv
@@ -85,7 +85,9 @@
     assign core_down      = down_bus;
     assign busy           = request_toggle != acknowledge_bus;
     assign response       = response_q;
-    assign response_error = response_error_q;
+    // Answer with an error while the core is not up, because a start that the bus side's clear swallows gets
+    // no acknowledge. The flag from the core is read only behind its toggle.
+    assign response_error = response_error_q || follow_bus;
 
     // Core side: synchronize the request toggle and the bus's clear state
     mc_sync u_request_sync (
@@ -127,13 +129,17 @@
     end
 
     // Follow the request toggle and answer it with an error until the core is up, so a request in
-    // flight ends and none is replayed after the release
+    // flight ends and none is replayed after the release. The error flag changes only on an edge that
+    // changes the acknowledge, so it stays as the bus side may sample it until the bus side has seen the
+    // toggle.
     always_ff @(posedge clk) begin
         if (!core_rst_n || follow) begin
             request_seen       <= request_core;
             acknowledge_toggle <= request_core;
             access_valid       <= 1'b0;
-            response_error_q   <= 1'b1;
+            if (request_core != acknowledge_toggle) begin
+                response_error_q <= 1'b1;
+            end
         end else begin
             access_valid <= request_core != request_seen;
             request_seen <= request_core;
--- a/rtl/mc_shift_fifo.sv
+++ b/rtl/mc_shift_fifo.sv
@@ -10,7 +10,8 @@
     input  logic [WIDTH-1:0] push_data,
     input  logic             pop,
     output logic [WIDTH-1:0] head,
-    output logic [DEPTH-1:0] filled_next
+    output logic [DEPTH-1:0] filled_next,
+    output logic             not_empty
 );
 
     // Occupancy as a thermometer code: entry i holds a word when filled[i] is set
@@ -64,6 +65,7 @@
     end
 
     assign head = entry[0];
+    assign not_empty = filled[0];
 
     // Check occupancy limits
     always_ff @(posedge clk) begin
