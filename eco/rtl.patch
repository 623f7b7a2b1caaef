diff -ruN a/rtl/dde.sv b/rtl/dde.sv
--- a/rtl/dde.sv	2026-12-21 23:31:50.781328385 +0000
+++ b/rtl/dde.sv	2026-12-21 23:31:50.784486780 +0000
@@ -182,6 +182,7 @@
   logic        marker_error;
   logic        frame_done;
   logic        descriptor_done;
+  logic        frame_sent;
   logic [10:0] cfg_frame_width;
   logic [9:0]  cfg_frame_height;
   logic [8:0]  cfg_strip_width;
@@ -213,6 +214,7 @@
     .marker_error     (marker_error),
     .frame_done       (frame_done),
     .descriptor_done  (descriptor_done),
+    .frame_sent       (frame_sent),
     .cfg_frame_width  (cfg_frame_width),
     .cfg_frame_height (cfg_frame_height),
     .cfg_strip_width  (cfg_strip_width),
@@ -308,7 +310,7 @@
   logic        gather_valid;
   logic [7:0]  gather_column;
   logic        issue_valid;
-  logic [20:0] issue_tag;
+  logic [21:0] issue_tag;       // frame end, column, row
   logic        final_ready;
   logic        final_go;
   logic [15:0] clip;
@@ -571,7 +573,7 @@
   logic               beat_valid;
   logic [127:0]       beat_data;
   logic               beat_last;
-  logic [20:0]        beat_tag;
+  logic [21:0]        beat_tag;
 
   dde_gather #(.LANES(LANES)) u_gather (
     .clk        (clk),
@@ -605,21 +607,23 @@
   logic         fifo_valid;
   logic [127:0] fifo_data;
   logic         fifo_last;
-  logic [20:0]  fifo_tag;
+  logic [21:0]  fifo_tag;
 
-  dde_station #(.WIDTH(150)) u_desc_st1 (
+  // The frame end bit goes on top, so the bits of release 1.1 keep their places.
+  dde_station #(.WIDTH(151)) u_desc_st1 (
     .clk       (clk),
     .rst       (rst_east),
     .test_mode (test_mode),
     .in_valid  (beat_valid),
-    .in_data   ({beat_last, beat_tag, beat_data}),
+    .in_data   ({beat_tag[21], beat_last, beat_tag[20:0], beat_data}),
     .out_valid (fifo_valid),
-    .out_data  ({fifo_last, fifo_tag, fifo_data})
+    .out_data  ({fifo_tag[21], fifo_last, fifo_tag[20:0], fifo_data})
   );
 
   // OUTPUT
   logic beat_sent;
   logic descriptor_sent;
+  logic frame_end_sent;
 
   dde_output #(.DEPTH(OUT_DEPTH)) u_output (
     .clk             (clk),
@@ -636,56 +640,59 @@
     .desc_x          (desc_x),
     .desc_y          (desc_y),
     .beat_sent       (beat_sent),
-    .descriptor_sent (descriptor_sent)
+    .descriptor_sent (descriptor_sent),
+    .frame_sent      (frame_end_sent)
   );
 
   // BEAT SENT AND COUNTER EVENT BUSES
   // The beat-sent station in the centre is also the first of the four counter event stations.
-  logic sent_last;
-  logic count_valid [2:4];
-  logic count_last [2:4];
+  // Event bit 0 is a descriptor sent, bit 1 a frame sent.
+  logic [1:0] sent_event;
+  logic       count_valid [2:4];
+  logic [1:0] count_event [2:4];
 
-  dde_station #(.WIDTH(1)) u_sent_st1 (
+  dde_station #(.WIDTH(2)) u_sent_st1 (
     .clk       (clk),
     .rst       (rst_centre),
     .test_mode (test_mode),
     .in_valid  (beat_sent),
-    .in_data   (descriptor_sent),
+    .in_data   ({frame_end_sent, descriptor_sent}),
     .out_valid (control_beat_sent),
-    .out_data  (sent_last)
+    .out_data  (sent_event)
   );
 
-  dde_station #(.WIDTH(1)) u_count_st2 (
+  dde_station #(.WIDTH(2)) u_count_st2 (
     .clk       (clk),
     .rst       (rst_slices_west),
     .test_mode (test_mode),
     .in_valid  (control_beat_sent),
-    .in_data   (sent_last),
+    .in_data   (sent_event),
     .out_valid (count_valid[2]),
-    .out_data  (count_last[2])
+    .out_data  (count_event[2])
   );
 
-  dde_station #(.WIDTH(1)) u_count_st3 (
+  dde_station #(.WIDTH(2)) u_count_st3 (
     .clk       (clk),
     .rst       (rst_slices_west),
     .test_mode (test_mode),
     .in_valid  (count_valid[2]),
-    .in_data   (count_last[2]),
+    .in_data   (count_event[2]),
     .out_valid (count_valid[3]),
-    .out_data  (count_last[3])
+    .out_data  (count_event[3])
   );
 
-  dde_station #(.WIDTH(1)) u_count_st4 (
+  dde_station #(.WIDTH(2)) u_count_st4 (
     .clk       (clk),
     .rst       (rst_west),
     .test_mode (test_mode),
     .in_valid  (count_valid[3]),
-    .in_data   (count_last[3]),
+    .in_data   (count_event[3]),
     .out_valid (count_valid[4]),
-    .out_data  (count_last[4])
+    .out_data  (count_event[4])
   );
 
-  assign descriptor_done = count_valid[4] & count_last[4];
+  assign descriptor_done = count_valid[4] & count_event[4][0];
+  assign frame_sent = count_valid[4] & count_event[4][1];
 
   // WARP GRID
   dde_feedthrough u_feedthrough (
diff -ruN a/rtl/dde_axi_regs.sv b/rtl/dde_axi_regs.sv
--- a/rtl/dde_axi_regs.sv	2026-12-21 23:31:50.781404167 +0000
+++ b/rtl/dde_axi_regs.sv	2026-12-21 23:31:50.784584463 +0000
@@ -25,6 +25,7 @@
   input  logic        marker_error,
   input  logic        frame_done,
   input  logic        descriptor_done,
+  input  logic        frame_sent,
   output logic [10:0] cfg_frame_width,
   output logic [9:0]  cfg_frame_height,
   output logic [8:0]  cfg_strip_width,
@@ -218,6 +219,33 @@
       marker_status <= marker_stretched | (marker_status & ~status_clear);
   end
 
+  // FRAME SENT STATUS
+  logic frame_delayed;
+  logic frame_stretched;
+  logic frame_status;
+  logic frame_clear;
+
+  // Held for two clk cycles like the marker error.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      frame_delayed <= 1'b0;
+      frame_stretched <= 1'b0;
+    end
+    else begin
+      frame_delayed <= frame_sent;
+      frame_stretched <= frame_sent | frame_delayed;
+    end
+  end
+
+  assign frame_clear = write_now & write_target[TARGET_STATUS] & write_strobe[0] & write_data[1];
+
+  always_ff @(posedge s_axi_aclk) begin
+    if (axi_reset)
+      frame_status <= 1'b0;
+    else
+      frame_status <= frame_stretched | (frame_status & ~frame_clear);
+  end
+
   // CORE COUNTERS
   logic [15:0] marker_errors;
   logic [31:0] descriptors;
@@ -286,7 +314,7 @@
       ADDR_FRAME_SIZE:    read_value = {6'd0, cfg_frame_height, 5'd0, cfg_frame_width};
       ADDR_STRIP_WIDTH:   read_value = {23'd0, cfg_strip_width};
       ADDR_CLIP_LEVEL:    read_value = {16'd0, cfg_clip};
-      ADDR_STATUS:        read_value = {31'd0, marker_status};
+      ADDR_STATUS:        read_value = {30'd0, frame_status, marker_status};
       ADDR_MARKER_ERRORS: read_value = {16'd0, marker_errors};
       ADDR_DESCRIPTORS:   read_value = descriptors;
       ADDR_FRAMES:        read_value = {16'd0, frames};
diff -ruN a/rtl/dde_lanes.sv b/rtl/dde_lanes.sv
--- a/rtl/dde_lanes.sv	2026-12-21 23:31:50.781705521 +0000
+++ b/rtl/dde_lanes.sv	2026-12-21 23:31:50.785207399 +0000
@@ -9,13 +9,13 @@
   input  logic               in_valid,
   input  logic [LANES*9-1:0] in_data,
   input  logic               issue_valid,
-  input  logic [20:0]        issue_tag,
+  input  logic [21:0]        issue_tag,
   output logic               final_ready,
   input  logic               final_go,
   output logic               beat_valid,
   output logic [127:0]       beat_data,
   output logic               beat_last,
-  output logic [20:0]        beat_tag,
+  output logic [21:0]        beat_tag,
   output logic               idle
 );
 
@@ -330,7 +330,7 @@
   assign final_ready = (ready_count != 3'd0) | scale_valid;
 
   // TAG QUEUE
-  logic [20:0] tag_slot [SPAN];
+  logic [21:0] tag_slot [SPAN];
   logic [2:0]  tag_write;
   logic [2:0]  tag_read;
   logic [2:0]  tag_count;
@@ -351,7 +351,7 @@
 
   for (genvar k = 0; k < TAG_DEPTH; k++) begin : tags
     logic        slot_clk;
-    logic [20:0] tag;
+    logic [21:0] tag;
 
     dde_clock_gate slot_gate (
       .clk         (clk),
@@ -388,7 +388,7 @@
   logic [3:0]       final_index;
   logic             start_clk;
   logic [22:0]      final_scale;
-  logic [20:0]      final_tag;
+  logic [21:0]      final_tag;
   logic             final_clk;
   logic             quantize_valid;
   logic [3:0]       quantize_index;
diff -ruN a/rtl/dde_output.sv b/rtl/dde_output.sv
--- a/rtl/dde_output.sv	2026-12-21 23:31:50.781774050 +0000
+++ b/rtl/dde_output.sv	2026-12-21 23:31:50.784876289 +0000
@@ -8,7 +8,7 @@
   input  logic         beat_valid,
   input  logic [127:0] beat_data,
   input  logic         beat_last,
-  input  logic [20:0]  beat_tag,
+  input  logic [21:0]  beat_tag,        // frame end, column, row
   output logic         desc_valid,
   input  logic         desc_ready,
   output logic [127:0] desc_data,
@@ -16,7 +16,8 @@
   output logic [10:0]  desc_x,
   output logic [9:0]   desc_y,
   output logic         beat_sent,
-  output logic         descriptor_sent
+  output logic         descriptor_sent,
+  output logic         frame_sent
 );
 
   // Descriptors arrive whole and the pointers start at entry 0, so every
@@ -79,9 +80,9 @@
 
   // STORAGE
   logic [127:0] entry_selected [DEPTH];   // zero unless at the read pointer
-  logic [20:0]  group_tag [GROUPS];
+  logic [21:0]  group_tag [GROUPS];
   logic [127:0] head_data;
-  logic [20:0]  head_tag;
+  logic [21:0]  head_tag;
   logic         head_last;
 
   for (genvar i = 0; i < DEPTH; i++) begin : g_entry
@@ -104,7 +105,7 @@
 
   for (genvar g = 0; g < GROUPS; g++) begin : g_group
     logic        group_clk;
-    logic [20:0] stored;
+    logic [21:0] stored;
 
     dde_clock_gate group_gate (
       .clk         (clk),
@@ -132,7 +133,7 @@
   always_comb begin
     head_tag = '0;
     for (int g = 0; g < GROUPS; g++) begin
-      head_tag = head_tag | (group_tag[g] & {21{|read_entry[BEATS*g +: BEATS]}});
+      head_tag = head_tag | (group_tag[g] & {22{|read_entry[BEATS*g +: BEATS]}});
     end
   end
 
@@ -141,6 +142,7 @@
   // PORT REGISTERS
   logic port_clk;
   logic taken;
+  logic desc_frame_end;
 
   dde_clock_gate port_gate (
     .clk         (clk),
@@ -153,6 +155,7 @@
     desc_data <= head_data;
     desc_x <= head_tag[20:10];
     desc_y <= head_tag[9:0];
+    desc_frame_end <= head_tag[21];
   end
 
   // The read pointer is still unknown at the edge that resets it.
@@ -170,22 +173,24 @@
       desc_valid <= 1'b0;
       beat_sent <= 1'b0;
       descriptor_sent <= 1'b0;
+      frame_sent <= 1'b0;
     end
     else begin
       desc_valid <= head_valid | (desc_valid & ~desc_ready);
       beat_sent <= taken;
       descriptor_sent <= taken & desc_last;
+      frame_sent <= taken & desc_last & desc_frame_end;
     end
   end
 
   // ASSERTIONS
-  logic [20:0]      write_group_tag;
+  logic [21:0]      write_group_tag;
   logic [DEPTH-1:0] write_group;
 
   always_comb begin
     write_group_tag = '0;
     for (int g = 0; g < GROUPS; g++) begin
-      write_group_tag = write_group_tag | (group_tag[g] & {21{|write_entry[BEATS*g +: BEATS]}});
+      write_group_tag = write_group_tag | (group_tag[g] & {22{|write_entry[BEATS*g +: BEATS]}});
       write_group[BEATS*g +: BEATS] = {BEATS{|write_entry[BEATS*g +: BEATS]}};
     end
   end
diff -ruN a/rtl/dde_slot_control.sv b/rtl/dde_slot_control.sv
--- a/rtl/dde_slot_control.sv	2026-12-21 23:31:50.781920444 +0000
+++ b/rtl/dde_slot_control.sv	2026-12-21 23:31:50.785018786 +0000
@@ -21,7 +21,7 @@
   output logic        gather_valid,
   output logic [7:0]  gather_column,
   output logic        issue_valid,
-  output logic [20:0] issue_tag,
+  output logic [21:0] issue_tag,       // frame end, column, row
   output logic        final_go,
   output logic [15:0] clip
 );
@@ -264,6 +264,8 @@
   logic signed [10:0] row_last;
   logic [7:0]         column_ahead;
   logic [10:0]        tag_column;
+  logic               last_strip;
+  logic               frame_end;
 
   // A strip's first slot carries item -(10 W + 14), so the counters start at the second slot's item.
   always_ff @(posedge clk) begin
@@ -295,6 +297,13 @@
     tag_column <= origin + {2'b00, column_count};
   end
 
+  // FRAME END
+  // The frame's last descriptor is the last strip's last emitted item.
+  always_ff @(posedge clk) begin
+    last_strip <= origin == origin_limit[10:0];
+    frame_end <= last_strip & column_count == column_last & row_count == row_last;
+  end
+
   // SLOT OUTPUTS
 
   logic gather_clk;
@@ -324,7 +333,7 @@
 
   always_ff @(posedge gather_clk) begin
     gather_column <= column_ahead;
-    issue_tag <= {tag_column, row_count[9:0]};
+    issue_tag <= {frame_end, tag_column, row_count[9:0]};
   end
 
   // CHECKS
