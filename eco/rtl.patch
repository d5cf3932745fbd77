Release 1.2 RTL change on 1.1's frozen RTL: a write to FRAMES_DROPPED or SLOT_ERRORS clears it,
and ID's revision byte reads 0x02. Applied by make eco-src (patch -p1 from the project root).

--- a/rtl/top/top_registers.sv
+++ b/rtl/top/top_registers.sv
@@ -17,7 +17,9 @@
   input  logic [31:0] slot_errors,
   input  logic [31:0] mbist_status,
   output logic        frame_enable,
-  output logic [15:0] frame_length
+  output logic [15:0] frame_length,
+  output logic        clear_frames_dropped,
+  output logic        clear_slot_errors
 );
 
   localparam logic [7:0] INDEX_ID = 8'd0;
@@ -28,7 +30,8 @@
   localparam logic [7:0] INDEX_SLOT_ERRORS = 8'd5;
   localparam logic [7:0] INDEX_MBIST_STATUS = 8'd6;
 
-  localparam logic [31:0] ID_VALUE = 32'h4F54_0100 | 32'(ROTATIONS);
+  // Revision 0x02: FRAMES_DROPPED and SLOT_ERRORS are cleared by a write
+  localparam logic [31:0] ID_VALUE = 32'h4F54_0200 | 32'(ROTATIONS);
 
   logic length_in_range;
   logic write_ctrl;
@@ -40,6 +43,10 @@
   assign write_ctrl = access && access_write && access_index == INDEX_CTRL;
   assign write_length = access && access_write && access_index == INDEX_FRAME_LENGTH && length_in_range;
 
+  // A write of any data clears a counter, in the cycle of the access
+  assign clear_frames_dropped = access && access_write && access_index == INDEX_FRAMES_DROPPED;
+  assign clear_slot_errors = access && access_write && access_index == INDEX_SLOT_ERRORS;
+
   // Clock the configuration only on a write or in reset
   clock_gate u_config_gate (
     .clk         (clk),
@@ -82,7 +89,6 @@
       end
       INDEX_FRAMES_DROPPED: begin
         access_rdata = {16'd0, frames_dropped};
-        access_error = access_write;
       end
       INDEX_FRAMES_SENT: begin
         access_rdata = frames_sent;
@@ -90,7 +96,6 @@
       end
       INDEX_SLOT_ERRORS: begin
         access_rdata = slot_errors;
-        access_error = access_write;
       end
       INDEX_MBIST_STATUS: begin
         access_rdata = mbist_status;
--- a/rtl/top/buffer_control.sv
+++ b/rtl/top/buffer_control.sv
@@ -15,6 +15,7 @@
   input  logic         drain_start,
   input  logic         drain_finish,
   input  logic         drain_buffer,
+  input  logic         clear_frames_dropped,
   output logic [15:0]  frames_dropped
 );
 
@@ -116,9 +117,9 @@
   assign full_waiting = buffer_state[0] == FULL || buffer_state[1] == FULL;
   assign full_buffer = (buffer_state[0] == FULL && buffer_state[1] == FULL) ? !last_filled : buffer_state[1] == FULL;
 
-  // Count dropped frames
+  // Count dropped frames, clearing ahead of a drop
   always_ff @(posedge clk) begin
-    if (!reset_n) begin
+    if (!reset_n || clear_frames_dropped) begin
       frames_dropped <= 16'd0;
     end else if (frame_start && !take_empty && frames_dropped != 16'hFFFF) begin
       frames_dropped <= frames_dropped + 16'd1;
--- a/rtl/top/sample_ingress.sv
+++ b/rtl/top/sample_ingress.sv
@@ -7,6 +7,7 @@
   input  logic [63:0]  smp_i,
   input  logic [63:0]  smp_q,
   input  logic [31:0]  smp_tone,
+  input  logic         clear_slot_errors,
   output logic [3:0]   lane_valid,
   output logic [63:0]  lane_i,
   output logic [63:0]  lane_q,
@@ -46,7 +47,7 @@
     end
   end
 
-  // Check slot order and count breaks per lane
+  // Check slot order and count breaks per lane, clearing ahead of a break
   for (genvar lane = 0; lane < 4; lane++) begin : g_lane
     always_ff @(posedge clk) begin
       if (!reset_n) begin
@@ -57,7 +58,7 @@
     end
 
     always_ff @(posedge clk) begin
-      if (!reset_n) begin
+      if (!reset_n || clear_slot_errors) begin
         slot_errors[8*lane +: 8] <= 8'd0;
       end else if (slot_break[lane] && slot_errors[8*lane +: 8] != 8'hFF) begin
         slot_errors[8*lane +: 8] <= slot_errors[8*lane +: 8] + 8'd1;
--- a/rtl/top/opah_trk.sv
+++ b/rtl/top/opah_trk.sv
@@ -83,6 +83,8 @@
   logic         frame_enable;
   logic [15:0]  frame_length;
   logic [15:0]  frames_dropped;
+  logic         clear_frames_dropped;
+  logic         clear_slot_errors;
   logic [31:0]  frames_sent;
 
   logic [3:0]   write_request;
@@ -132,6 +134,7 @@
     .smp_i       (smp_i),
     .smp_q       (smp_q),
     .smp_tone    (smp_tone),
+    .clear_slot_errors (clear_slot_errors),
     .lane_valid  (lane_valid),
     .lane_i      (lane_i),
     .lane_q      (lane_q),
@@ -335,6 +338,7 @@
     .drain_start    (drain_start),
     .drain_finish   (drain_finish),
     .drain_buffer   (drain_buffer),
+    .clear_frames_dropped (clear_frames_dropped),
     .frames_dropped (frames_dropped)
   );
 
@@ -442,7 +446,9 @@
     .slot_errors    (slot_errors),
     .mbist_status   (mbist_status),
     .frame_enable   (frame_enable),
-    .frame_length   (frame_length)
+    .frame_length   (frame_length),
+    .clear_frames_dropped (clear_frames_dropped),
+    .clear_slot_errors    (clear_slot_errors)
   );
 
   // Memory BIST
