--- a/rtl/dde.sv
+++ b/rtl/dde.sv
@@ -183,6 +183,7 @@
   logic        frame_done;
   logic        descriptor_done;
   logic        frame_sent;
+  logic        output_stall;
   logic [10:0] cfg_frame_width;
   logic [9:0]  cfg_frame_height;
   logic [8:0]  cfg_strip_width;
@@ -215,6 +216,7 @@
     .frame_done       (frame_done),
     .descriptor_done  (descriptor_done),
     .frame_sent       (frame_sent),
+    .output_stall     (output_stall),
     .cfg_frame_width  (cfg_frame_width),
     .cfg_frame_height (cfg_frame_height),
     .cfg_strip_width  (cfg_strip_width),
@@ -338,7 +340,8 @@
     .issue_valid   (issue_valid),
     .issue_tag     (issue_tag),
     .final_go      (final_go),
-    .clip          (clip)
+    .clip          (clip),
+    .output_stall  (output_stall)
   );
 
   // STEP BUS
--- a/rtl/dde_axi_regs.sv
+++ b/rtl/dde_axi_regs.sv
@@ -26,6 +26,7 @@
   input  logic        frame_done,
   input  logic        descriptor_done,
   input  logic        frame_sent,
+  input  logic        output_stall,
   output logic [10:0] cfg_frame_width,
   output logic [9:0]  cfg_frame_height,
   output logic [8:0]  cfg_strip_width,
@@ -246,6 +247,33 @@
       frame_status <= frame_stretched | (frame_status & ~frame_clear);
   end
 
+  // OUTPUT STALL STATUS
+  logic stall_delayed;
+  logic stall_stretched;
+  logic stall_status;
+  logic stall_clear;
+
+  // Held for two clk cycles like the marker error.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      stall_delayed <= 1'b0;
+      stall_stretched <= 1'b0;
+    end
+    else begin
+      stall_delayed <= output_stall;
+      stall_stretched <= output_stall | stall_delayed;
+    end
+  end
+
+  assign stall_clear = write_now & write_target[TARGET_STATUS] & write_strobe[0] & write_data[2];
+
+  always_ff @(posedge s_axi_aclk) begin
+    if (axi_reset)
+      stall_status <= 1'b0;
+    else
+      stall_status <= stall_stretched | (stall_status & ~stall_clear);
+  end
+
   // CORE COUNTERS
   logic [15:0] marker_errors;
   logic [31:0] descriptors;
@@ -314,7 +342,7 @@
       ADDR_FRAME_SIZE:    read_value = {6'd0, cfg_frame_height, 5'd0, cfg_frame_width};
       ADDR_STRIP_WIDTH:   read_value = {23'd0, cfg_strip_width};
       ADDR_CLIP_LEVEL:    read_value = {16'd0, cfg_clip};
-      ADDR_STATUS:        read_value = {30'd0, frame_status, marker_status};
+      ADDR_STATUS:        read_value = {29'd0, stall_status, frame_status, marker_status};
       ADDR_MARKER_ERRORS: read_value = {16'd0, marker_errors};
       ADDR_DESCRIPTORS:   read_value = descriptors;
       ADDR_FRAMES:        read_value = {16'd0, frames};
--- a/rtl/dde_slot_control.sv
+++ b/rtl/dde_slot_control.sv
@@ -23,7 +23,8 @@
   output logic        issue_valid,
   output logic [21:0] issue_tag,       // frame end, column, row
   output logic        final_go,
-  output logic [15:0] clip
+  output logic [15:0] clip,
+  output logic        output_stall
 );
 
   localparam int SLOT_CYCLES = 128 / LANES;
@@ -171,6 +172,15 @@
     end
   end
 
+  // OUTPUT STALL
+  // A slot that only the output FIFO's room holds back
+  always_ff @(posedge clk) begin
+    if (rst)
+      output_stall <= 1'b0;
+    else
+      output_stall <= slot_open & ~credit_ok & (pixel_slot | state == FLUSH | state == DRAIN);
+  end
+
   // FRAME GEOMETRY COPY
 
   logic [10:0] frame_width;
