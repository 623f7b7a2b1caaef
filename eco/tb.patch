--- a/tb/dde_tb.sv
+++ b/tb/dde_tb.sv
@@ -13,6 +13,10 @@
   localparam int AXI_TIMEOUT = 2000;      // s_axi_aclk cycles for one access
   localparam int STALL_LIMIT = 60000;     // cycles without a pixel or a beat before a wait gives up
   localparam int FAILURE_LIMIT = 10;
+  localparam int FRAMES_MAX = 16;         // frames of a stream built from several cases
+  localparam int SENT_LATENCY = 6;        // clk edges from a frame's last beat to the earliest edge that sets FRAME_SENT
+  localparam int END_HOLD = 1600;         // cycles a frame's last beat waits at the port
+  localparam int ENTERED_MIN = 100;       // pixels of the next frame taken while it waits
 
   // REGISTER MAP
   localparam logic [7:0] ADDR_FRAME_SIZE = 8'h00;
@@ -29,6 +33,8 @@
   localparam logic [31:0] FRAME_SIZE_BITS = 32'h03FF_07FF;
   localparam logic [31:0] STRIP_WIDTH_BITS = 32'h0000_01FF;
   localparam logic [31:0] CLIP_LEVEL_BITS = 32'h0000_FFFF;
+  localparam logic [31:0] MARKER_ERROR_BIT = 32'h0000_0001;
+  localparam logic [31:0] FRAME_SENT_BIT = 32'h0000_0002;
 
   // STIMULUS
   typedef enum int {
@@ -44,6 +50,21 @@
     MARK_DROP
   } marker_state_t;
 
+  // STATUS.FRAME_SENT events at the edge that ends a cycle. At one edge a set
+  // wins over a clear, and the AXI reset over both.
+  typedef enum int {
+    SENT_CLEAR,
+    SENT_SET,
+    SENT_FREE,
+    SENT_RESET
+  } sent_kind_t;
+
+  typedef struct {
+    int at_cycle;
+    sent_kind_t kind;
+    int beat_cycle;
+  } sent_event_t;
+
   // DUT PORTS
   logic clk;
   logic rst_n;
@@ -146,6 +167,8 @@
   logic [15:0] pixel_mem [PIXEL_WORDS_MAX];
   logic [127:0] beat_mem [BEATS_MAX];
   logic [31:0] tag_mem [TAGS_MAX];
+  bit frame_end_mem [TAGS_MAX];          // the descriptor is a frame's last
+  logic [31:0] added_config [10];
   int case_frame_width;
   int case_frame_height;
   int case_strip_width;
@@ -158,11 +181,26 @@
   int frame_pixels;
   int frame_descriptors;
 
+  // stream of several cases
+  int stream_frames;
+  int stream_pixels;
+  int stream_descriptors;
+  int stream_first_pixel [FRAMES_MAX];
+  int stream_first_descriptor [FRAMES_MAX];
+  int stream_sent [FRAMES_MAX];          // descriptors that leave, fewer for a cut frame
+  int stream_width [FRAMES_MAX];
+  int stream_height [FRAMES_MAX];
+  int stream_strip [FRAMES_MAX];
+  int stream_clip [FRAMES_MAX];
+
   // register shadows
   logic [31:0] shadow_frame_size;
   logic [31:0] shadow_strip_width;
   logic [31:0] shadow_clip_level;
   bit status_expected;
+  sent_event_t frame_sent_events [$];
+  int write_taken_cycle;
+  int axi_reset_last_cycle;
 
   // pixel source
   flow_mode_t source_mode;
@@ -207,6 +245,12 @@
   int last_progress_cycle;
   int descriptor_history [HISTORY];
   int frame_history [HISTORY];
+  int sink_stop_beat;                    // beat the sink does not take until sink_release_cycle
+  int sink_release_cycle;
+  int frame_end_cycle;
+  int frame_sent_edge;
+  int held_from_cycle;
+  int held_pixels;
 
   // port monitor
   bit stall_pending;
@@ -231,6 +275,7 @@
   // counter poller
   bit poll_enable;
   bit poll_busy;
+  bit poll_status;
   int unsigned poll_random;
   int unsigned sequence_random;
 
@@ -419,6 +464,8 @@
       beat_mem[i] = '1;
     foreach (tag_mem[i])
       tag_mem[i] = '1;
+    foreach (frame_end_mem[i])
+      frame_end_mem[i] = 1'b0;
 
     $readmemh($sformatf("tests/cases/%s.cfg.hex", name), config_mem);
     $readmemh($sformatf("tests/cases/%s.pix.hex", name), pixel_mem);
@@ -466,12 +513,184 @@
 
     frame_pixels = strip_count(case_frame_width, case_strip_width) * case_frame_height * case_strip_width;
     frame_descriptors = (case_frame_height - 18) * (case_frame_width - 18);
+    mark_frame_ends(0, case_descriptors, case_frame_width, case_frame_height);
     $display("case %s: F %0d, H %0d, W %0d, CLIP %0d, %0d pixel words, %0d descriptors, %0d frames",
              name, case_frame_width, case_frame_height, case_strip_width, case_clip, case_pixels,
              case_descriptors, case_frames);
     $display("case %s: %0d marker errors and %0d frames expected", name, case_marker_errors, case_frames_completed);
   endtask
 
+  // A frame's last descriptor carries the tag (F - 10, H - 10) of its own geometry.
+  function automatic void mark_frame_ends(input int first_descriptor, input int end_descriptor,
+                                          input int frame_width, input int frame_height);
+    logic [31:0] last_tag;
+    last_tag = (32'(frame_width - 10) << 10) | 32'(frame_height - 10);
+    for (int index = first_descriptor; index < end_descriptor; index++)
+      frame_end_mem[index] = tag_mem[index] === last_tag;
+  endfunction
+
+  // STREAMS OF SEVERAL CASES
+  function automatic int strip_start(input int frame_width, input int strip_width, input int strip);
+    int start;
+    start = 0;
+    for (int index = 0; index < strip; index++)
+      start = (start + strip_width - 18 < frame_width - strip_width) ? start + strip_width - 18
+                                                                     : frame_width - strip_width;
+    return start;
+  endfunction
+
+  function automatic int strip_first_column(input int frame_width, input int strip_width, input int strip);
+    if (strip == 0)
+      return 9;
+    return strip_start(frame_width, strip_width, strip - 1) + strip_width - 9
+           - strip_start(frame_width, strip_width, strip);
+  endfunction
+
+  function automatic int stream_frame_pixels(input int frame);
+    return (frame + 1 < stream_frames ? stream_first_pixel[frame + 1] : stream_pixels) - stream_first_pixel[frame];
+  endfunction
+
+  function automatic int stream_last_descriptor(input int frame);
+    return stream_first_descriptor[frame] + stream_sent[frame] - 1;
+  endfunction
+
+  function automatic bit same_geometry(input int first, input int second);
+    return stream_width[first] == stream_width[second] && stream_height[first] == stream_height[second]
+           && stream_strip[first] == stream_strip[second] && stream_clip[first] == stream_clip[second];
+  endfunction
+
+  function automatic void add_frames(input int count, input int pixels, input int descriptors);
+    for (int frame = 0; frame < count; frame++) begin
+      stream_first_pixel[stream_frames] = stream_pixels;
+      stream_first_descriptor[stream_frames] = stream_descriptors;
+      stream_sent[stream_frames] = descriptors;
+      stream_width[stream_frames] = case_frame_width;
+      stream_height[stream_frames] = case_frame_height;
+      stream_strip[stream_frames] = case_strip_width;
+      stream_clip[stream_frames] = case_clip;
+      stream_pixels += pixels;
+      stream_descriptors += descriptors;
+      stream_frames++;
+    end
+  endfunction
+
+  // first case of a stream
+  task automatic load_stream(input string name);
+    load_case(name);
+    if (case_marker_errors != 0 || case_frames_completed != case_frames || case_pixels != case_frames * frame_pixels) begin
+      fail($sformatf("case %s does not hold whole frames only", name));
+      finish_run();
+    end
+    stream_frames = 0;
+    stream_pixels = 0;
+    stream_descriptors = 0;
+    add_frames(case_frames, frame_pixels, frame_descriptors);
+  endtask
+
+  task automatic append_case(input string name);
+    int pixels;
+    int descriptors;
+    int frames;
+    foreach (added_config[i])
+      added_config[i] = '1;
+    $readmemh($sformatf("tests/cases/%s.cfg.hex", name), added_config);
+    if (added_config[8] === '1 || added_config[9] !== '1) begin
+      fail($sformatf("tests/cases/%s.cfg.hex is missing or does not hold 9 words", name));
+      finish_run();
+    end
+    pixels = int'(added_config[4]);
+    descriptors = int'(added_config[5]);
+    frames = int'(added_config[6]);
+    if (stream_pixels + pixels > PIXEL_WORDS_MAX - 256 || 8 * (stream_descriptors + descriptors) > BEATS_MAX - 8
+        || stream_frames + frames > FRAMES_MAX) begin
+      fail($sformatf("case %s does not fit behind %0d pixel words and %0d descriptors", name, stream_pixels,
+                     stream_descriptors));
+      finish_run();
+    end
+    if (int'(added_config[7]) != 0 || int'(added_config[8]) != frames) begin
+      fail($sformatf("case %s does not hold whole frames only", name));
+      finish_run();
+    end
+
+    $readmemh($sformatf("tests/cases/%s.pix.hex", name), pixel_mem, stream_pixels);
+    $readmemh($sformatf("tests/cases/%s.desc.hex", name), beat_mem, 8 * stream_descriptors);
+    $readmemh($sformatf("tests/cases/%s.tag.hex", name), tag_mem, stream_descriptors);
+    if (pixel_mem[stream_pixels + pixels - 1] === '1 || pixel_mem[stream_pixels + pixels] !== '1
+        || tag_mem[stream_descriptors + descriptors - 1] === '1 || tag_mem[stream_descriptors + descriptors] !== '1)
+      fail($sformatf("tests/cases/%s does not hold %0d pixel words and %0d descriptors", name, pixels, descriptors));
+
+    case_frame_width = int'(added_config[0]);
+    case_frame_height = int'(added_config[1]);
+    case_strip_width = int'(added_config[2]);
+    case_clip = int'(added_config[3]);
+    mark_frame_ends(stream_descriptors, stream_descriptors + descriptors, case_frame_width, case_frame_height);
+    add_frames(frames, pixels / frames, descriptors / frames);
+    $display("case %s: F %0d, H %0d, W %0d, %0d frames added, stream of %0d pixel words and %0d descriptors",
+             name, case_frame_width, case_frame_height, case_strip_width, frames, stream_pixels, stream_descriptors);
+  endtask
+
+  function automatic void remove_pixels(input int first, input int count);
+    for (int index = first; index < stream_pixels - count; index++)
+      pixel_mem[index] = pixel_mem[index + count];
+    for (int index = stream_pixels - count; index < stream_pixels; index++)
+      pixel_mem[index] = '1;
+    stream_pixels -= count;
+  endfunction
+
+  function automatic void remove_descriptors(input int first, input int count);
+    for (int index = first; index < stream_descriptors - count; index++) begin
+      tag_mem[index] = tag_mem[index + count];
+      frame_end_mem[index] = frame_end_mem[index + count];
+      for (int beat = 0; beat < 8; beat++)
+        beat_mem[8 * index + beat] = beat_mem[8 * (index + count) + beat];
+    end
+    for (int index = stream_descriptors - count; index < stream_descriptors; index++) begin
+      tag_mem[index] = '1;
+      frame_end_mem[index] = 1'b0;
+      for (int beat = 0; beat < 8; beat++)
+        beat_mem[8 * index + beat] = '1;
+    end
+    stream_descriptors -= count;
+  endfunction
+
+  // Only the gathers issued before the cut leave: the strips before it and
+  // items i <= p - 1 - (10 W + 14) of the cut strip, p pixels of which were
+  // taken. With drop_rest the next frame start takes the place of the rest.
+  function automatic void cut_frame(input int frame, input int position, input bit drop_rest);
+    int width;
+    int height;
+    int strip_width;
+    int strip;
+    int accepted;
+    int last_item;
+    int kept;
+    int removed_pixels;
+    width = stream_width[frame];
+    height = stream_height[frame];
+    strip_width = stream_strip[frame];
+    strip = position / (height * strip_width);
+    accepted = position % (height * strip_width);
+    last_item = accepted - 1 - (10 * strip_width + 14);
+    kept = 0;
+    for (int index = 0; index < strip; index++)
+      kept += (height - 18) * (strip_width - 9 - strip_first_column(width, strip_width, index));
+    for (int y = 9; y <= height - 10; y++)
+      for (int x = strip_first_column(width, strip_width, strip); x <= strip_width - 10; x++)
+        if (y * strip_width + x <= last_item)
+          kept++;
+
+    remove_descriptors(stream_first_descriptor[frame] + kept, stream_sent[frame] - kept);
+    removed_pixels = drop_rest ? stream_frame_pixels(frame) - position : 0;
+    remove_pixels(stream_first_pixel[frame] + position, removed_pixels);
+    for (int index = frame + 1; index < stream_frames; index++) begin
+      stream_first_pixel[index] -= removed_pixels;
+      stream_first_descriptor[index] -= stream_sent[frame] - kept;
+    end
+    $display("frame %0d cut at pixel %0d of strip %0d: %0d of %0d descriptors leave", frame, accepted, strip, kept,
+             stream_sent[frame]);
+    stream_sent[frame] = kept;
+  endfunction
+
   // REGISTER MODEL
   function automatic logic [31:0] strobe_mask(input logic [3:0] strobes);
     return {{8{strobes[3]}}, {8{strobes[2]}}, {8{strobes[1]}}, {8{strobes[0]}}};
@@ -488,16 +707,66 @@
       ADDR_STATUS: begin
         if (strobes[0] && data[0])
           status_expected = 1'b0;
+        if (strobes[0] && data[1])
+          frame_sent_event(write_taken_cycle, SENT_CLEAR, 0);
       end
       default: ;
     endcase
   endfunction
 
+  // A frame's last beat taken before the AXI reset ended, with its set edge
+  // after it, is left free: the interface does not say whether the event
+  // survives the reset.
   function automatic void model_axi_reset();
     shadow_frame_size = FRAME_SIZE_RESET;
     shadow_strip_width = STRIP_WIDTH_RESET;
     shadow_clip_level = CLIP_LEVEL_RESET;
     status_expected = 1'b0;
+    foreach (frame_sent_events[i])
+      if (frame_sent_events[i].kind == SENT_SET && frame_sent_events[i].at_cycle > axi_reset_last_cycle
+          && frame_sent_events[i].beat_cycle <= axi_reset_last_cycle)
+        frame_sent_events[i].kind = SENT_FREE;
+    frame_sent_event(axi_reset_last_cycle, SENT_RESET, 0);
+  endfunction
+
+  // FRAME_SENT MODEL
+  // s_axi_aclk rises at the end of every even cycle.
+  function automatic int axi_edge_from(input int from_cycle);
+    return from_cycle + from_cycle % 2;
+  endfunction
+
+  function automatic void frame_sent_event(input int at_cycle, input sent_kind_t kind, input int beat_cycle);
+    sent_event_t item;
+    int index;
+    item.at_cycle = at_cycle;
+    item.kind = kind;
+    item.beat_cycle = beat_cycle;
+    index = frame_sent_events.size();
+    while (index > 0 && (frame_sent_events[index - 1].at_cycle > at_cycle
+                         || (frame_sent_events[index - 1].at_cycle == at_cycle && frame_sent_events[index - 1].kind > kind)))
+      index--;
+    frame_sent_events.insert(index, item);
+  endfunction
+
+  function automatic void frame_sent_schedule(input int beat_cycle);
+    frame_end_cycle = beat_cycle;
+    frame_sent_edge = axi_edge_from(beat_cycle + SENT_LATENCY);
+    if (s_axi_aresetn === 1'b1)
+      frame_sent_event(frame_sent_edge, SENT_SET, beat_cycle);
+  endfunction
+
+  // FRAME_SENT as returned by a read whose address is taken at the end of
+  // read_cycle: 0, 1, or 2 where the interface leaves it free.
+  function automatic int frame_sent_at(input int read_cycle);
+    int value;
+    value = 0;
+    for (int index = 0; index < frame_sent_events.size() && frame_sent_events[index].at_cycle < read_cycle; index++)
+      case (frame_sent_events[index].kind)
+        SENT_SET: value = 1;
+        SENT_FREE: value = 2;
+        default: value = 0;
+      endcase
+    return value;
   endfunction
 
   // Counters are exact only once the engine has gone quiet.
@@ -506,7 +775,7 @@
       ADDR_FRAME_SIZE: return shadow_frame_size;
       ADDR_STRIP_WIDTH: return shadow_strip_width;
       ADDR_CLIP_LEVEL: return shadow_clip_level;
-      ADDR_STATUS: return {31'd0, status_expected};
+      ADDR_STATUS: return {30'd0, frame_sent_at(cycle) == 1, status_expected};
       ADDR_MARKER_ERRORS: return marker_errors & 32'hFFFF;
       ADDR_DESCRIPTORS: return descriptors_received;
       ADDR_FRAMES: return marker_frames & 32'hFFFF;
@@ -576,8 +845,10 @@
         address_done = 1'b1;
       if (s_axi_wvalid && s_axi_wready === 1'b1)
         data_done = 1'b1;
-      if (address_done && data_done && taken_step < 0)
+      if (address_done && data_done && taken_step < 0) begin
         taken_step = step;
+        write_taken_cycle = cycle;
+      end
       if (address_done && data_done && s_axi_bvalid === 1'b1)
         response_wait++;
       axi_next();
@@ -655,8 +926,25 @@
       fail($sformatf("%s read 0x%08h, expected 0x%08h %s", register_name(address), read_result, expected, what));
   endtask
 
+  task automatic check_status_value(input logic [31:0] value, input int read_cycle, input string what);
+    int frame_sent;
+    logic [31:0] expected;
+    logic [31:0] mask;
+    frame_sent = frame_sent_at(read_cycle);
+    expected = {30'd0, frame_sent == 1, status_expected};
+    mask = frame_sent == 2 ? ~FRAME_SENT_BIT : '1;
+    if ((value & mask) !== (expected & mask))
+      fail($sformatf("STATUS read 0x%08h, address taken at the end of cycle %0d, expected 0x%08h %s",
+                     value, read_cycle, expected, what));
+  endtask
+
   task automatic check_register(input logic [7:0] address, input string what = "");
-    check_read(address, expected_register(address), what);
+    if (address == ADDR_STATUS) begin
+      axi_read(ADDR_STATUS);
+      check_status_value(read_result, read_address_cycle, what);
+    end else begin
+      check_read(address, expected_register(address), what);
+    end
   endtask
 
   task automatic check_all_registers(input string what);
@@ -692,6 +980,8 @@
     @(posedge clk);
     forever begin
       @(posedge axi_strobe);
+      if (s_axi_aresetn === 1'b0)
+        axi_reset_last_cycle = cycle;
       if (axi_reset_seen) begin
         if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
           fail("an AXI handshake output is unknown after the AXI reset");
@@ -869,8 +1159,11 @@
                      descriptor, tag >> 10, tag & 32'h3FF, beat_in_descriptor, desc_data, beat_mem[expected_beat]));
     expected_beat++;
     beat_in_descriptor = (beat_in_descriptor + 1) % 8;
-    if (beat_in_descriptor == 0)
+    if (beat_in_descriptor == 0) begin
       descriptors_received++;
+      if (frame_end_mem[descriptor])
+        frame_sent_schedule(cycle);
+    end
   endtask
 
   initial begin : descriptor_sink
@@ -879,6 +1172,10 @@
       @(negedge clk);
       if (sink_hold)
         desc_ready = 1'b0;
+      else if (cycle == sink_release_cycle)
+        desc_ready = 1'b1;
+      else if (expected_beat == sink_stop_beat)
+        desc_ready = 1'b0;
       else
         desc_ready = flow_step(sink_mode, sink_random, sink_run, sink_level, sink_long_budget);
       @(posedge strobe);
@@ -989,6 +1286,8 @@
         poll_counter(ADDR_DESCRIPTORS, 1 << 30);
         poll_counter(ADDR_FRAMES, 1 << 16);
         check_register(ADDR_MARKER_ERRORS, "during traffic");
+        if (poll_status)
+          check_register(ADDR_STATUS, "during traffic");
         wait_cycles(pick(poll_random, 20, 300));
         poll_busy = 1'b0;
       end
@@ -1013,9 +1312,13 @@
   endtask
 
   // The matcher shares the core reset, so it drops its ready and the partial
-  // descriptor with it.
+  // descriptor with it. A frame's last beat taken up to four cycles before
+  // rst_n falls may or may not set FRAME_SENT.
   task automatic core_reset_assert();
     @(negedge clk);
+    foreach (frame_sent_events[i])
+      if (frame_sent_events[i].kind == SENT_SET && frame_sent_events[i].beat_cycle >= cycle - 4)
+        frame_sent_events[i].kind = SENT_FREE;
     rst_n = 1'b0;
     source_hold = 1'b1;
     pix_valid = 1'b0;
@@ -1610,6 +1913,399 @@
       check_register(unmapped[i], "after an AXI reset");
   endtask
 
+  // FRAME SENT STREAMS
+  task automatic program_frame_geometry(input int frame);
+    register_write(ADDR_FRAME_SIZE, {6'd0, 10'(stream_height[frame]), 5'd0, 11'(stream_width[frame])});
+    register_write(ADDR_STRIP_WIDTH, 32'(stream_strip[frame]));
+    register_write(ADDR_CLIP_LEVEL, 32'(stream_clip[frame]));
+    check_register(ADDR_FRAME_SIZE, "after programming");
+    check_register(ADDR_STRIP_WIDTH, "after programming");
+    check_register(ADDR_CLIP_LEVEL, "after programming");
+  endtask
+
+  task automatic start_frames(input flow_mode_t source_flow, input flow_mode_t sink_flow);
+    bring_up();
+    check_register(ADDR_STATUS, "after reset");
+    program_frame_geometry(0);
+    source_mode = source_flow;
+    sink_mode = sink_flow;
+    expect_beats(0, stream_descriptors);
+    source_index = 0;
+    source_end = stream_pixels;
+    source_hold = 1'b0;
+    poll_status = 1'b1;
+    poll_enable = 1'b1;
+  endtask
+
+  // next frame's geometry, once this frame's start was taken
+  task automatic program_next_geometry(input int frame);
+    if (frame + 1 < stream_frames && !same_geometry(frame, frame + 1)) begin
+      wait_pixels(stream_first_pixel[frame] + 1);
+      stop_polling();
+      program_frame_geometry(frame + 1);
+      poll_enable = 1'b1;
+    end
+  endtask
+
+  // Reads pause around a marker error, because STATUS and MARKER_ERRORS show
+  // it a few cycles after the pixel.
+  task automatic pause_polling_around(input int pixel);
+    wait_pixels(pixel - 100);
+    stop_polling();
+    wait_pixels(pixel + 1);
+    wait_cycles(32);
+  endtask
+
+  // FRAME ENDS
+  function automatic void stop_at_frame_end(input int frame);
+    sink_stop_beat = 8 * stream_last_descriptor(frame) + 7;
+  endfunction
+
+  task automatic wait_frame_end_held();
+    last_progress_cycle = cycle;
+    while (!(expected_beat == sink_stop_beat && desc_valid === 1'b1)) begin
+      @(negedge clk);
+      check_progress("the last beat of a frame");
+    end
+    held_from_cycle = cycle;
+    held_pixels = pixels_accepted;
+    stop_polling();
+    wait_cycles(16);
+    check_counters("while the last beat of a frame waits");
+  endtask
+
+  // The held beat is taken at the end of a cycle of the given parity.
+  task automatic release_frame_end(input int parity, input bit next_enters);
+    int release_cycle;
+    while (cycle < held_from_cycle + END_HOLD)
+      @(negedge clk);
+    release_cycle = cycle + 2 + (cycle + parity) % 2;
+    sink_release_cycle = release_cycle;
+    while (cycle <= release_cycle)
+      @(negedge clk);
+    sink_stop_beat = -1;
+    if (frame_end_cycle != release_cycle)
+      fail($sformatf("the last beat of a frame was not taken at the end of cycle %0d", release_cycle));
+    if (next_enters && pixels_accepted - held_pixels < ENTERED_MIN)
+      fail($sformatf("%0d pixels of the next frame taken while the last beat of a frame waited, expected at least %0d",
+                     pixels_accepted - held_pixels, ENTERED_MIN));
+    $display("last beat of a frame taken at the end of cycle %0d, FRAME_SENT due at the end of cycle %0d",
+             release_cycle, frame_sent_edge);
+  endtask
+
+  // A clear of FRAME_SENT and a read offered at the drive points before the
+  // edges that end clear_cycle and read_cycle (-1 for none), so that the idle
+  // slave takes each at its edge.
+  task automatic access_at(input int clear_cycle, input int read_cycle, input logic [7:0] read_address,
+                           input string what);
+    int first_cycle;
+    bit address_done;
+    bit data_done;
+    bit response_done;
+    bit read_address_done;
+    bit read_done;
+    int clear_taken;
+    int read_taken;
+    int step;
+    logic [31:0] value;
+    first_cycle = clear_cycle < 0 ? read_cycle : read_cycle < 0 ? clear_cycle
+                : clear_cycle < read_cycle ? clear_cycle : read_cycle;
+    if ((clear_cycle >= 0 && clear_cycle % 2 != 0) || (read_cycle >= 0 && read_cycle % 2 != 0))
+      fail($sformatf("access planned for cycles %0d and %0d, which do not end in an s_axi_aclk edge",
+                     clear_cycle, read_cycle));
+    while (cycle < first_cycle - 1 || !(clk === 1'b0 && strobe === 1'b0))
+      @(negedge clk);
+    if (cycle != first_cycle - 1)
+      fail($sformatf("access planned for the end of cycle %0d offered at cycle %0d", first_cycle, cycle));
+
+    // handshakes
+    axi_active = 1'b1;
+    address_done = clear_cycle < 0;
+    data_done = clear_cycle < 0;
+    response_done = clear_cycle < 0;
+    read_address_done = read_cycle < 0;
+    read_done = read_cycle < 0;
+    clear_taken = -1;
+    read_taken = -1;
+    value = '0;
+    step = 0;
+    while (!(response_done && read_done)) begin
+      s_axi_awvalid = !address_done && cycle >= clear_cycle - 1;
+      s_axi_awaddr = ADDR_STATUS;
+      s_axi_wvalid = !data_done && cycle >= clear_cycle - 1;
+      s_axi_wdata = FRAME_SENT_BIT;
+      s_axi_wstrb = 4'hF;
+      s_axi_bready = 1'b1;
+      s_axi_arvalid = !read_address_done && cycle >= read_cycle - 1;
+      s_axi_araddr = read_address;
+      s_axi_rready = 1'b1;
+      @(posedge axi_strobe);
+      if (clear_taken >= 0 && s_axi_bvalid === 1'b1)
+        response_done = 1'b1;
+      if (read_taken >= 0 && s_axi_rvalid === 1'b1 && !read_done) begin
+        read_done = 1'b1;
+        value = s_axi_rdata;
+      end
+      if (s_axi_awvalid && s_axi_awready === 1'b1)
+        address_done = 1'b1;
+      if (s_axi_wvalid && s_axi_wready === 1'b1)
+        data_done = 1'b1;
+      if (clear_cycle >= 0 && address_done && data_done && clear_taken < 0)
+        clear_taken = cycle;
+      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
+        read_address_done = 1'b1;
+        read_taken = cycle;
+      end
+      axi_next();
+      step++;
+      if (step > AXI_TIMEOUT) begin
+        fail($sformatf("timed access %s not answered in %0d cycles", what, AXI_TIMEOUT));
+        break;
+      end
+    end
+    s_axi_awvalid = 1'b0;
+    s_axi_wvalid = 1'b0;
+    s_axi_bready = 1'b0;
+    s_axi_arvalid = 1'b0;
+    s_axi_rready = 1'b0;
+    axi_active = 1'b0;
+
+    // checks
+    if (clear_taken != clear_cycle)
+      fail($sformatf("STATUS write planned for the end of cycle %0d taken at the end of cycle %0d",
+                     clear_cycle, clear_taken));
+    if (read_taken != read_cycle)
+      fail($sformatf("%s read planned for the end of cycle %0d taken at the end of cycle %0d",
+                     register_name(read_address), read_cycle, read_taken));
+    if (clear_cycle >= 0) begin
+      write_taken_cycle = clear_taken;
+      model_register_write(ADDR_STATUS, FRAME_SENT_BIT, 4'hF);
+    end
+    if (read_cycle >= 0 && read_address == ADDR_STATUS)
+      check_status_value(value, read_taken, what);
+    else if (read_cycle >= 0 && value !== expected_register(read_address))
+      fail($sformatf("%s read 0x%08h, address taken at the end of cycle %0d, expected 0x%08h %s",
+                     register_name(read_address), value, read_taken, expected_register(read_address), what));
+  endtask
+
+  // Restart on a whole frame while the core is held in reset. STATUS is read
+  // in the reset and in the first s_axi_aclk cycle after rst_n rises. The
+  // poller's history restarts at zero with the core counters.
+  task automatic core_reset_restart(input int frame, input int hold);
+    foreach (descriptor_history[i])
+      descriptor_history[i] = 0;
+    foreach (frame_history[i])
+      frame_history[i] = 0;
+    wait_cycles(4);
+    source_index = stream_first_pixel[frame];
+    source_end = stream_pixels;
+    source_taken = 1'b0;
+    first_after_reset_pending = 1'b1;
+    expect_beats(stream_first_descriptor[frame], stream_descriptors);
+    sink_stop_beat = -1;
+    source_hold = 1'b0;
+    wait_cycles(hold);
+    check_register(ADDR_STATUS, "in the core reset");
+    axi_align();
+    rst_n = 1'b1;
+    axi_expect_immediate = 1'b1;
+    check_register(ADDR_STATUS, "in the first cycle after the core reset");
+    while (rise_edges < 6)
+      @(negedge clk);
+    sink_hold = 1'b0;
+    check_counters("after the core reset");
+    wait_pixels(stream_first_pixel[frame] + 1);
+    if (first_after_reset_edges != 5)
+      fail($sformatf("first pixel after the core reset taken %0d edges after the release, expected 6",
+                     first_after_reset_edges + 1));
+  endtask
+
+  // FRAME SENT RUNS
+  // Frames 0 to 5 and 8 are single strips of 64 x 20, frames 6 and 7 three
+  // strips of 144 x 24. The last beat of frames 0 to 7 waits at the port while
+  // the next frame enters. Frame 8 ends as the sink takes it.
+  task automatic run_frame_sent();
+    int taken_before;
+    watchdog_limit = 400000;
+    load_stream("single");
+    for (int copy = 0; copy < 5; copy++)
+      append_case("single");
+    append_case("strips");
+    append_case("single");
+    start_frames(FLOW_ALWAYS, FLOW_LIGHT);
+
+    for (int frame = 0; frame < stream_frames - 1; frame++) begin
+      stop_at_frame_end(frame);
+      program_next_geometry(frame);
+      wait_frame_end_held();
+      case (frame)
+        // read at the setting edge
+        0, 6: begin
+          release_frame_end(frame % 2, 1'b1);
+          access_at(-1, frame_sent_edge, ADDR_STATUS, "at the edge that sets FRAME_SENT");
+          access_at(-1, frame_sent_edge + 4, ADDR_STATUS, "after FRAME_SENT was set");
+        end
+
+        // byte strobes, then the setting edge at the other phase
+        1: begin
+          register_write(ADDR_STATUS, FRAME_SENT_BIT, 4'b1110);
+          check_register(ADDR_STATUS, "after writing bit 1 without its byte strobe");
+          register_write(ADDR_STATUS, ~FRAME_SENT_BIT);
+          check_register(ADDR_STATUS, "after writing ones to every bit but bit 1");
+          register_write(ADDR_STATUS, FRAME_SENT_BIT, 4'b0001);
+          check_register(ADDR_STATUS, "after writing bit 1");
+          release_frame_end(1, 1'b1);
+          access_at(-1, frame_sent_edge, ADDR_STATUS, "at the edge that sets FRAME_SENT");
+          access_at(-1, frame_sent_edge + 4, ADDR_STATUS, "after FRAME_SENT was set");
+        end
+
+        // read and clear at the edge after the setting edge
+        2, 3: begin
+          register_write(ADDR_STATUS, FRAME_SENT_BIT);
+          check_register(ADDR_STATUS, "after writing bit 1");
+          release_frame_end(frame % 2, 1'b1);
+          access_at(frame_sent_edge + 2, frame_sent_edge + 2, ADDR_STATUS,
+                    "at the edge after the one that sets FRAME_SENT, with a clear at that edge");
+          access_at(-1, frame_sent_edge + 6, ADDR_STATUS, "after FRAME_SENT was cleared");
+        end
+
+        // clear at the setting edge, then DESCRIPTORS
+        4, 5: begin
+          register_write(ADDR_STATUS, FRAME_SENT_BIT);
+          check_register(ADDR_STATUS, "after writing bit 1");
+          release_frame_end(frame % 2, 1'b1);
+          access_at(frame_sent_edge, frame_sent_edge + 2, ADDR_DESCRIPTORS,
+                    "at the first edge that reads FRAME_SENT set");
+          access_at(-1, frame_sent_edge + 6, ADDR_STATUS, "after a clear at the edge that set FRAME_SENT");
+          if (frame == 5) begin
+            register_write(ADDR_STATUS, FRAME_SENT_BIT);
+            check_register(ADDR_STATUS, "after writing bit 1");
+          end
+        end
+
+        // clear of the previous frame's FRAME_SENT one edge before the set
+        default: begin
+          release_frame_end(frame % 2, 1'b1);
+          access_at(frame_sent_edge - 2, frame_sent_edge, ADDR_STATUS,
+                    "at the edge that sets FRAME_SENT, after a clear at the edge before");
+          access_at(-1, frame_sent_edge + 4, ADDR_STATUS, "after FRAME_SENT was set");
+        end
+      endcase
+      if (frame + 2 < stream_frames)
+        poll_enable = 1'b1;
+    end
+
+    // last beat taken without a hold
+    register_write(ADDR_STATUS, FRAME_SENT_BIT);
+    check_register(ADDR_STATUS, "after writing bit 1");
+    taken_before = frame_end_cycle;
+    last_progress_cycle = cycle;
+    while (frame_end_cycle == taken_before) begin
+      @(negedge clk);
+      check_progress("the last beat of a frame");
+    end
+    $display("last beat of a frame taken at the end of cycle %0d, FRAME_SENT due at the end of cycle %0d",
+             frame_end_cycle, frame_sent_edge);
+    access_at(-1, frame_sent_edge, ADDR_STATUS, "at the edge that sets FRAME_SENT");
+    access_at(-1, frame_sent_edge + 4, ADDR_STATUS, "after FRAME_SENT was set");
+
+    finish_stream(4000, 0, stream_frames);
+  endtask
+
+  // Frames 0 to 3 are three strips of 144 x 24, frames 4 to 8 single strips of
+  // 64 x 20. Frame 0 breaks on its last pixel, and frame 3 starts in the last
+  // strip of frame 2.
+  task automatic run_frame_sent_cuts();
+    watchdog_limit = 500000;
+    load_stream("strips");
+    append_case("strips");
+    for (int copy = 0; copy < 5; copy++)
+      append_case("single");
+    pixel_mem[stream_first_pixel[1] - 1] |= 16'h4000;
+    cut_frame(0, stream_frame_pixels(0) - 1, 1'b0);
+    cut_frame(2, 2 * stream_height[2] * stream_strip[2] + (stream_height[2] - 3) * stream_strip[2] + 40, 1'b1);
+    start_frames(FLOW_ALWAYS, FLOW_LIGHT);
+
+    // marker error in the last strip
+    stop_at_frame_end(1);
+    pause_polling_around(stream_first_pixel[1] - 1);
+    poll_enable = 1'b1;
+    wait_frame_end_held();
+    release_frame_end(0, 1'b1);
+    access_at(-1, frame_sent_edge + 2, ADDR_STATUS, "after FRAME_SENT was set");
+    register_write(ADDR_STATUS, FRAME_SENT_BIT);
+    check_register(ADDR_STATUS, "after writing bit 1");
+
+    // frame start in the last strip
+    stop_at_frame_end(3);
+    poll_enable = 1'b1;
+    pause_polling_around(stream_first_pixel[3]);
+    program_frame_geometry(4);
+    poll_enable = 1'b1;
+    wait_frame_end_held();
+    release_frame_end(1, 1'b1);
+    access_at(-1, frame_sent_edge, ADDR_STATUS, "at the edge that sets FRAME_SENT");
+    access_at(-1, frame_sent_edge + 4, ADDR_STATUS, "after FRAME_SENT was set");
+    register_write(ADDR_STATUS, MARKER_ERROR_BIT);
+    check_register(ADDR_STATUS, "after writing bit 0");
+
+    // core reset in the middle of a frame
+    poll_enable = 1'b1;
+    wait_pixels(stream_first_pixel[4] + stream_frame_pixels(4) / 2);
+    stop_polling();
+    core_reset_assert();
+    core_reset_restart(5, 20);
+
+    // core reset while the last beat of a frame waits
+    register_write(ADDR_STATUS, FRAME_SENT_BIT);
+    check_register(ADDR_STATUS, "after writing bit 1");
+    stop_at_frame_end(5);
+    poll_enable = 1'b1;
+    wait_frame_end_held();
+    core_reset_assert();
+    core_reset_restart(6, 20);
+
+    stop_at_frame_end(6);
+    poll_enable = 1'b1;
+    wait_frame_end_held();
+    release_frame_end(0, 1'b1);
+    access_at(-1, frame_sent_edge + 2, ADDR_STATUS, "after FRAME_SENT was set");
+
+    // AXI reset in the middle of a frame
+    poll_enable = 1'b1;
+    wait_pixels(stream_first_pixel[7] + stream_frame_pixels(7) / 2);
+    stop_polling();
+    axi_reset_pulse();
+    axi_expect_immediate = 1'b1;
+    check_register(ADDR_STATUS, "in the first cycle after the AXI reset");
+    check_geometry_registers("after the AXI reset");
+    program_frame_geometry(8);
+    stop_at_frame_end(7);
+    poll_enable = 1'b1;
+    wait_frame_end_held();
+    release_frame_end(1, 1'b1);
+    access_at(-1, frame_sent_edge, ADDR_STATUS, "at the edge that sets FRAME_SENT");
+    access_at(-1, frame_sent_edge + 4, ADDR_STATUS, "after FRAME_SENT was set");
+
+    // last beat of a frame taken in the AXI reset
+    register_write(ADDR_STATUS, FRAME_SENT_BIT);
+    check_register(ADDR_STATUS, "after writing bit 1");
+    stop_at_frame_end(8);
+    poll_enable = 1'b1;
+    wait_frame_end_held();
+    axi_align();
+    s_axi_aresetn = 1'b0;
+    release_frame_end(0, 1'b0);
+    repeat (8)
+      axi_next();
+    s_axi_aresetn = 1'b1;
+    axi_next();
+    model_axi_reset();
+    check_register(ADDR_STATUS, "after the last beat of a frame was taken in the AXI reset");
+
+    finish_stream(4000, 0, 3);
+  endtask
+
   // MAIN
   initial begin : main
     failures = 0;
@@ -1643,6 +2339,9 @@
     test_mode = 1'b0;
     scan_in = 16'd0;
 
+    frame_sent_events.delete();
+    write_taken_cycle = 0;
+    axi_reset_last_cycle = 0;
     model_axi_reset();
     source_mode = FLOW_ALWAYS;
     source_hold = 1'b1;
@@ -1700,6 +2399,18 @@
     read_address_cycle = 0;
     poll_enable = 1'b0;
     poll_busy = 1'b0;
+    poll_status = 1'b0;
+    stream_frames = 0;
+    stream_pixels = 0;
+    stream_descriptors = 0;
+    foreach (frame_end_mem[i])
+      frame_end_mem[i] = 1'b0;
+    sink_stop_beat = -1;
+    sink_release_cycle = -1;
+    frame_end_cycle = -1;
+    frame_sent_edge = -1;
+    held_from_cycle = 0;
+    held_pixels = 0;
 
     test_name = "workload";
     void'($value$plusargs("test=%s", test_name));
@@ -1727,6 +2438,8 @@
       "markers": run_markers();
       "registers": run_registers();
       "ready_toggle": run_ready_toggle();
+      "frame_sent": run_frame_sent();
+      "frame_sent_cuts": run_frame_sent_cuts();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
