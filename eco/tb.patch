--- a/tb/dde_tb.sv
+++ b/tb/dde_tb.sv
@@ -17,6 +17,10 @@
   localparam int SENT_LATENCY = 6;        // clk edges from a frame's last beat to the earliest edge that sets FRAME_SENT
   localparam int END_HOLD = 1600;         // cycles a frame's last beat waits at the port
   localparam int ENTERED_MIN = 100;       // pixels of the next frame taken while it waits
+  localparam int STALL_LINGER = 200;      // cycles after a waiting beat in which OUTPUT_STALL may still be set
+  localparam int LONE_HOLD_MAX = 2000;    // cycles a frame's last beat may wait with nothing committed behind it
+  localparam int STALL_HOLD = 400;        // cycles of a long matcher stall
+  localparam int STREAM_WAIT = 20000;     // cycles to wait for a steady descriptor stream
   localparam int SCAN_DRAIN = 400;        // cycles for the input buffer and the banks to go quiet before scan_en rises
   localparam int SCAN_TAIL = 200;         // cycles scan_en stays high after the last pixel of its window
   localparam int SCAN_PIXELS = 4;         // pixels taken while scan_en is high
@@ -42,6 +46,7 @@
   localparam logic [31:0] CLIP_LEVEL_BITS = 32'h0000_FFFF;
   localparam logic [31:0] MARKER_ERROR_BIT = 32'h0000_0001;
   localparam logic [31:0] FRAME_SENT_BIT = 32'h0000_0002;
+  localparam logic [31:0] OUTPUT_STALL_BIT = 32'h0000_0004;
 
   // STIMULUS
   typedef enum int {
@@ -208,6 +213,7 @@
   sent_event_t frame_sent_events [$];
   int write_taken_cycle;
   int axi_reset_last_cycle;
+  int stall_clears [$];                  // edges that clear OUTPUT_STALL: writes of bit 2 and AXI resets
 
   // pixel source
   flow_mode_t source_mode;
@@ -224,6 +230,7 @@
   int last_pixel_cycle;
   bit first_after_reset_pending;
   int first_after_reset_edges;
+  int core_release_cycle;                // first clk edge after rst_n last rose
 
   // marker model
   marker_state_t marker_state;
@@ -258,6 +265,9 @@
   int frame_sent_edge;
   int held_from_cycle;
   int held_pixels;
+  bit sink_skip_armed;                   // hold the next last beat of a steady stream for one cycle
+  int skip_cycle;
+  int decision_parities;                 // withheld decisions placed at even (bit 0) and odd (bit 1) cycles
 
   // chained tests and the scan_en run
   string own_test_name;
@@ -276,6 +286,12 @@
   logic [9:0] stall_y;
   bit idle_check;
   int idle_check_from;
+  int beat_wait_last;                    // last cycle a beat waited that may leave more than 8 beats committed
+  int beat_wait_history [HISTORY];
+  int lone_hold_from;
+  bit flow_clean;                        // no beat has waited since desc_valid was last low
+  int beats_in_a_row;
+  bit take_history [HISTORY];
 
   // AXI master
   bit axi_active;
@@ -407,6 +423,8 @@
       fall_edges = 0;
       if (rise_edges < 1000000)
         rise_edges = rise_edges + 1;
+      if (rise_edges == 1)
+        core_release_cycle = cycle;
     end
   end
 
@@ -725,6 +743,8 @@
           status_expected = 1'b0;
         if (strobes[0] && data[1])
           frame_sent_event(write_taken_cycle, SENT_CLEAR, 0);
+        if (strobes[0] && data[2])
+          stall_clears.push_back(write_taken_cycle);
       end
       default: ;
     endcase
@@ -743,6 +763,7 @@
           && frame_sent_events[i].beat_cycle <= axi_reset_last_cycle)
         frame_sent_events[i].kind = SENT_FREE;
     frame_sent_event(axi_reset_last_cycle, SENT_RESET, 0);
+    stall_clears.push_back(axi_reset_last_cycle);
   endfunction
 
   // FRAME_SENT MODEL
@@ -785,6 +806,22 @@
     return value;
   endfunction
 
+  // OUTPUT_STALL MODEL
+  // The bench cannot see the slot controller's credit, so after a waiting
+  // beat the bit is free until a clear at least STALL_LINGER cycles later.
+  // With no such beat since the last clear it must read 0. The output-stall
+  // tests check the set bit themselves.
+  function automatic int output_stall_at(input int read_cycle);
+    int cleared;
+    int waited;
+    cleared = -1;
+    foreach (stall_clears[i])
+      if (stall_clears[i] < read_cycle && stall_clears[i] > cleared)
+        cleared = stall_clears[i];
+    waited = cycle - read_cycle < HISTORY - 1 ? beat_wait_history[(read_cycle - 1) % HISTORY] : beat_wait_last;
+    return waited >= cleared - STALL_LINGER ? 2 : 0;
+  endfunction
+
   // Counters are exact only once the engine has gone quiet.
   function automatic logic [31:0] expected_register(input logic [7:0] address);
     case (address)
@@ -949,6 +986,8 @@
     frame_sent = frame_sent_at(read_cycle);
     expected = {30'd0, frame_sent == 1, status_expected};
     mask = frame_sent == 2 ? ~FRAME_SENT_BIT : '1;
+    if (output_stall_at(read_cycle) == 2)
+      mask &= ~OUTPUT_STALL_BIT;
     if ((value & mask) !== (expected & mask))
       fail($sformatf("STATUS read 0x%08h, address taken at the end of cycle %0d, expected 0x%08h %s",
                      value, read_cycle, expected, what));
@@ -1202,7 +1241,11 @@
         desc_ready = 1'b1;
       else if (expected_beat == sink_stop_beat)
         desc_ready = 1'b0;
-      else
+      else if (sink_skip_armed && desc_valid === 1'b1 && desc_last === 1'b1 && flow_clean && beats_in_a_row >= 15) begin
+        desc_ready = 1'b0;
+        sink_skip_armed = 1'b0;
+        skip_cycle = cycle;
+      end else
         desc_ready = flow_step(sink_mode, sink_random, sink_run, sink_level, sink_long_budget);
       @(posedge strobe);
       if (desc_ready && desc_valid === 1'b1)
@@ -1224,6 +1267,27 @@
       @(posedge strobe);
       descriptor_history[cycle % HISTORY] = descriptors_received;
       frame_history[cycle % HISTORY] = marker_frames;
+
+      // waiting beats
+      // A frame's last beat that waits commits nothing more while the wait is
+      // short, because the next frame's first descriptor is at least 10 W + 14
+      // slots behind its first pixel.
+      if (desc_valid === 1'b1 && !desc_ready) begin
+        if (!(frame_end_mem[expected_beat / 8] && beat_in_descriptor == 7))
+          beat_wait_last = cycle;
+        else if (lone_hold_from < 0)
+          lone_hold_from = cycle;
+        else if (cycle - lone_hold_from > LONE_HOLD_MAX)
+          beat_wait_last = cycle;
+        flow_clean = 1'b0;
+      end else begin
+        lone_hold_from = -1;
+      end
+      if (desc_valid !== 1'b1)
+        flow_clean = 1'b1;
+      beats_in_a_row = desc_valid === 1'b1 && desc_ready ? beats_in_a_row + 1 : 0;
+      beat_wait_history[cycle % HISTORY] = beat_wait_last;
+      take_history[cycle % HISTORY] = desc_valid === 1'b1 && desc_ready;
       if (reset_seen) begin
         core_held = (!rst_n && fall_edges >= 3) || (rst_n && rise_edges <= 4);
         if ($isunknown(pix_ready) || $isunknown(desc_valid))
@@ -2019,11 +2083,12 @@
              release_cycle, frame_sent_edge);
   endtask
 
-  // A clear of FRAME_SENT and a read offered at the drive points before the
-  // edges that end clear_cycle and read_cycle (-1 for none), so that the idle
-  // slave takes each at its edge.
+  // A clear of FRAME_SENT (or of the bits in clear_bits) and a read offered at
+  // the drive points before the edges that end clear_cycle and read_cycle (-1
+  // for none), so that the idle slave takes each at its edge. The read's data
+  // is left in read_result.
   task automatic access_at(input int clear_cycle, input int read_cycle, input logic [7:0] read_address,
-                           input string what);
+                           input string what, input logic [31:0] clear_bits = FRAME_SENT_BIT);
     int first_cycle;
     bit address_done;
     bit data_done;
@@ -2059,7 +2124,7 @@
       s_axi_awvalid = !address_done && cycle >= clear_cycle - 1;
       s_axi_awaddr = ADDR_STATUS;
       s_axi_wvalid = !data_done && cycle >= clear_cycle - 1;
-      s_axi_wdata = FRAME_SENT_BIT;
+      s_axi_wdata = clear_bits;
       s_axi_wstrb = 4'hF;
       s_axi_bready = 1'b1;
       s_axi_arvalid = !read_address_done && cycle >= read_cycle - 1;
@@ -2105,8 +2170,9 @@
                      register_name(read_address), read_cycle, read_taken));
     if (clear_cycle >= 0) begin
       write_taken_cycle = clear_taken;
-      model_register_write(ADDR_STATUS, FRAME_SENT_BIT, 4'hF);
+      model_register_write(ADDR_STATUS, clear_bits, 4'hF);
     end
+    read_result = value;
     if (read_cycle >= 0 && read_address == ADDR_STATUS)
       check_status_value(value, read_taken, what);
     else if (read_cycle >= 0 && value !== expected_register(read_address))
@@ -2567,6 +2633,336 @@
     finish_stream(4000, 0, 1);
   endtask
 
+  // OUTPUT STALL
+  // The decision cycle D of a withheld slot is inside the engine. In a steady
+  // stream the tests place it from the port by the credit timing of the
+  // interface, and check the placement by the gap that a late slot leaves at
+  // the port. After a stall ends the bit is only bounded, free for
+  // STALL_LINGER cycles after the last waiting beat.
+
+  // STATUS read at the end of read_cycle, with a write of 1 to bit 2 at the
+  // end of clear_cycle (-1 for none). The model checks bits 0 and 1, the
+  // caller gives bit 2.
+  task automatic stall_access(input int clear_cycle, input int read_cycle, input bit expected, input string what);
+    access_at(clear_cycle, read_cycle, ADDR_STATUS, what, OUTPUT_STALL_BIT);
+    if (read_result[2] !== expected)
+      fail($sformatf("OUTPUT_STALL read %b, address taken at the end of cycle %0d, expected %b %s", read_result[2],
+                     read_cycle, expected, what));
+  endtask
+
+  task automatic check_output_stall(input bit expected, input string what);
+    axi_read(ADDR_STATUS);
+    check_status_value(read_result, read_address_cycle, what);
+    if (read_result[2] !== expected)
+      fail($sformatf("OUTPUT_STALL read %b, address taken at the end of cycle %0d, expected %b %s", read_result[2],
+                     read_address_cycle, expected, what));
+  endtask
+
+  // Slots withheld just after a stall may still set the bit, so the clear
+  // waits STALL_LINGER cycles from the last waiting beat.
+  task automatic clear_output_stall(input string what);
+    while (cycle < beat_wait_last + STALL_LINGER)
+      @(negedge clk);
+    register_write(ADDR_STATUS, OUTPUT_STALL_BIT);
+    check_output_stall(1'b0, what);
+  endtask
+
+  task automatic check_pixels_offered(input bit offered, input string what);
+    if (offered && !(pix_valid === 1'b1 && source_end - source_index >= 8))
+      fail($sformatf("fewer than 8 pixels left to offer %s", what));
+    if (!offered && source_index != source_end)
+      fail($sformatf("pixels still offered %s", what));
+  endtask
+
+  // In a steady stream every beat was taken as it came since desc_valid was
+  // last low, the last 15 in a row. Its slots are then 8 cycles apart and
+  // each beat shows at a fixed time after its slot start, so the interface
+  // places the slot controller's decisions from the port. The eighth beat of
+  // a slot is taken 12 cycles after the start, and the decision that needs
+  // its credit comes 3 cycles after that take.
+  task automatic wait_steady_stream(input string what);
+    int limit;
+    limit = cycle + STREAM_WAIT;
+    while (!(flow_clean && beats_in_a_row >= 15 && desc_valid === 1'b1)) begin
+      @(negedge clk);
+      if (cycle > limit) begin
+        fail($sformatf("no steady descriptor stream within %0d cycles %s", STREAM_WAIT, what));
+        finish_run();
+      end
+    end
+  endtask
+
+  // One last beat of a steady stream is taken a cycle late. Only the
+  // decision 3 cycles after its planned take (D) lacks the credit, so one
+  // slot starts 2 cycles late, which leaves the port without a beat 10
+  // cycles after the held one. The bit is set at the first s_axi_aclk edge
+  // from the end of D + 2.
+  task automatic hold_one_beat(output int set_edge, input string where);
+    int limit;
+    int decision;
+    skip_cycle = -1;
+    sink_skip_armed = 1'b1;
+    limit = cycle + 64;
+    while (skip_cycle < 0 && cycle < limit)
+      @(negedge clk);
+    if (skip_cycle < 0) begin
+      sink_skip_armed = 1'b0;
+      fail($sformatf("no last beat of a steady stream to hold for one cycle %s", where));
+      finish_run();
+    end
+    decision = skip_cycle + 3;
+    set_edge = axi_edge_from(decision + 2);
+    decision_parities |= 1 << (decision % 2);
+    $display("last beat held in cycle %0d %s: withheld decision in cycle %0d, OUTPUT_STALL due at the end of cycle %0d",
+             skip_cycle, where, decision, set_edge);
+  endtask
+
+  task automatic check_late_slot(input string what);
+    for (int offset = 1; offset <= 11; offset++)
+      if (take_history[(skip_cycle + offset) % HISTORY] != (offset != 10))
+        fail($sformatf("a beat was %staken in cycle %0d, so the hold did not delay exactly one slot by 2 cycles %s",
+                       offset == 10 ? "" : "not ", skip_cycle + offset, what));
+  endtask
+
+  // With clear_at_set a clear meets the set at its edge and the next read
+  // sees the bit set. Otherwise a read at the setting edge sees it clear, and
+  // a clear at the next edge leaves it clear.
+  task automatic one_cycle_stall(input bit clear_at_set, input string where);
+    int set_edge;
+    string what;
+    hold_one_beat(set_edge, where);
+    what = $sformatf("(last beat held in cycle %0d %s)", skip_cycle, where);
+    if (clear_at_set) begin
+      stall_access(set_edge, set_edge + 2, 1'b1, {"after a clear at the edge that sets OUTPUT_STALL ", what});
+      stall_access(set_edge + 6, set_edge + 6, 1'b1, {"with a clear at the same edge ", what});
+    end else begin
+      stall_access(set_edge + 2, set_edge, 1'b0, {"at the edge that sets OUTPUT_STALL ", what});
+      stall_access(-1, set_edge + 6, 1'b0, {"after a clear at the edge after the one that sets OUTPUT_STALL ", what});
+    end
+    stall_access(-1, set_edge + 10, 1'b0, {"after OUTPUT_STALL was cleared ", what});
+    check_late_slot(what);
+  endtask
+
+  // s_axi_aresetn is sampled low at one edge only, either the setting edge,
+  // which loses the set, or the edge before it, after which the set still
+  // comes.
+  task automatic one_cycle_stall_axi_reset(input bit lost, input string where);
+    int set_edge;
+    int low_edge;
+    string what;
+    hold_one_beat(set_edge, where);
+    low_edge = lost ? set_edge : set_edge - 2;
+    what = $sformatf("(last beat held in cycle %0d %s, s_axi_aresetn low at the edge that ends cycle %0d)", skip_cycle,
+                     where, low_edge);
+    wait_until(low_edge - 1);
+    s_axi_aresetn = 1'b0;
+    wait_until(low_edge + 1);
+    s_axi_aresetn = 1'b1;
+    model_axi_reset();
+    if (lost) begin
+      stall_access(-1, set_edge + 4, 1'b0, {"in the first cycle after an AXI reset at the edge that sets OUTPUT_STALL ",
+                                            what});
+    end else begin
+      stall_access(-1, set_edge + 2, 1'b1,
+                   {"in the first cycle after an AXI reset that ended at the edge that sets OUTPUT_STALL ", what});
+      stall_access(set_edge + 6, set_edge + 6, 1'b1, {"with a clear at the same edge ", what});
+    end
+    stall_access(-1, set_edge + 10, 1'b0, {"after OUTPUT_STALL was cleared ", what});
+    check_late_slot(what);
+  endtask
+
+  // The sink stops at the first beat of the next descriptor of a steady
+  // stream, which shows in shown_cycle. The slot after it reserves the
+  // following descriptor, so the first withheld decision is 10 cycles after
+  // shown_cycle, and one follows every second cycle while the stall lasts.
+  task automatic hold_stream(output int shown_cycle, output int set_edge, input string what);
+    int limit;
+    sink_stop_beat = 8 * (expected_beat / 8 + 1);
+    limit = cycle + 64;
+    while (!(expected_beat == sink_stop_beat && desc_valid === 1'b1) && cycle < limit)
+      @(negedge clk);
+    shown_cycle = cycle;
+    set_edge = axi_edge_from(shown_cycle + 12);
+    if (!(expected_beat == sink_stop_beat && flow_clean && beats_in_a_row >= 15))
+      fail($sformatf("the stream was not steady when the stall began in cycle %0d %s", shown_cycle, what));
+    $display("stall from cycle %0d %s: OUTPUT_STALL due at the end of cycle %0d", shown_cycle, what, set_edge);
+  endtask
+
+  // The FIFO held two descriptors, so 16 beats leave in a row.
+  task automatic release_stream(input string what);
+    int limit;
+    sink_stop_beat = -1;
+    limit = cycle + 40;
+    while (beats_in_a_row < 16 && cycle < limit)
+      @(negedge clk);
+    if (beats_in_a_row < 16)
+      fail($sformatf("fewer than 16 beats in a row after a stall %s", what));
+  endtask
+
+  // rst_n rises, and STATUS is read at the first s_axi_aclk edge after the
+  // fourth clk edge, at which the core leaves reset. With other_phase rst_n
+  // rises one clk cycle off the phase of its last rise, so that the slot
+  // controller's decisions fall on the other phase of s_axi_aclk.
+  task automatic core_release_read(input bit expected, input bit other_phase, input string what);
+    int previous;
+    previous = core_release_cycle;
+    @(negedge clk);
+    if (other_phase && (cycle + 1 - previous) % 2 == 0)
+      @(negedge clk);
+    rst_n = 1'b1;
+    while (rise_edges < 3)
+      @(negedge clk);
+    stall_access(-1, axi_edge_from(cycle + 1), expected, what);
+    while (rise_edges < 6)
+      @(negedge clk);
+    sink_hold = 1'b0;
+  endtask
+
+  // Frames 0 and 1 are single strips of 64 x 20, and a frame start that
+  // fails its check follows the last pixel of frame 1. Frame 0 holds single
+  // beats for one cycle, also against AXI resets of one edge, and ends in a
+  // long stall that an AXI reset and then a core reset meet. The core reset
+  // moves the slot decisions to the other phase of s_axi_aclk, where frame 1
+  // holds single beats again, stalls with pixels offered and in its flush.
+  // The bits are cleared one at a time after the long stall and at the
+  // frame's end, and a last stall finds the engine idle.
+  task automatic run_output_stall();
+    int shown;
+    int set_edge;
+    int pixels_before;
+    watchdog_limit = cycle + 80000;
+    decision_parities = 0;
+    load_stream("single");
+    append_case("single");
+    append_case("single");
+    pixel_mem[stream_first_pixel[2]] ^= 16'h2000;
+    cut_frame(2, 1, 1'b1);
+    start_frames(FLOW_ALWAYS, FLOW_ALWAYS);
+    source_end = stream_first_pixel[1];
+    stop_polling();
+    register_write(ADDR_STATUS, MARKER_ERROR_BIT | FRAME_SENT_BIT | OUTPUT_STALL_BIT);
+    check_output_stall(1'b0, "after writing bits 0 to 2");
+
+    // one-cycle holds with pixels offered
+    for (int index = 0; index < 2; index++) begin
+      wait_steady_stream("in frame 0");
+      check_pixels_offered(1'b1, "in frame 0");
+      one_cycle_stall(index == 1, "with pixels offered in frame 0");
+    end
+    for (int index = 0; index < 2; index++) begin
+      wait_steady_stream("in frame 0");
+      check_pixels_offered(1'b1, "in frame 0");
+      one_cycle_stall_axi_reset(index == 0, "with pixels offered in frame 0");
+    end
+
+    // long stall with pixels offered
+    wait_steady_stream("in frame 0");
+    check_pixels_offered(1'b1, "in frame 0");
+    hold_stream(shown, set_edge, "with pixels offered in frame 0");
+    stall_access(-1, set_edge, 1'b0, "at the edge that sets OUTPUT_STALL in a long stall");
+    stall_access(set_edge + 4, set_edge + 4, 1'b1, "in a long stall, with a clear at the same edge");
+    stall_access(-1, set_edge + 8, 1'b1, "after a clear while the long stall lasts");
+    pixels_before = pixels_accepted;
+
+    // AXI reset, then core reset, in the stall
+    axi_reset_pulse();
+    axi_expect_immediate = 1'b1;
+    check_output_stall(1'b1, "in the first cycle after an AXI reset in a stall");
+    check_geometry_registers("after the AXI reset");
+    wait_cycles(STALL_HOLD / 2);
+    if (pixels_accepted != pixels_before)
+      fail($sformatf("%0d pixels taken in a long stall", pixels_accepted - pixels_before));
+    check_pixels_offered(1'b1, "at the end of a long stall");
+    check_output_stall(1'b1, "in a stall that went on through an AXI reset");
+    core_reset_assert();
+    sink_stop_beat = -1;
+    while (fall_edges < 3)
+      @(negedge clk);
+    check_output_stall(1'b1, "in a core reset that began in a stall");
+    core_release_read(1'b1, 1'b1, "in the first s_axi_aclk cycle after a core reset that began in a stall");
+
+    // AXI reset with the engine idle
+    axi_reset_pulse();
+    axi_expect_immediate = 1'b1;
+    check_output_stall(1'b0, "in the first cycle after an AXI reset with the engine idle");
+    check_geometry_registers("after the AXI reset");
+    program_frame_geometry(1);
+    source_index = stream_first_pixel[1];
+    source_end = stream_first_pixel[2];
+    source_taken = 1'b0;
+    expect_beats(stream_first_descriptor[1], stream_descriptors);
+    source_hold = 1'b0;
+
+    // one-cycle holds on the other phase
+    for (int index = 0; index < 2; index++) begin
+      wait_steady_stream("in frame 1");
+      check_pixels_offered(1'b1, "in frame 1");
+      one_cycle_stall(index == 1, "with pixels offered in frame 1");
+    end
+    if (decision_parities != 3)
+      fail("the withheld decisions of the one-cycle holds fell on one phase of s_axi_aclk only");
+
+    // long stall with pixels offered
+    wait_steady_stream("in frame 1");
+    check_pixels_offered(1'b1, "in frame 1");
+    hold_stream(shown, set_edge, "with pixels offered in frame 1");
+    stall_access(-1, set_edge - 2, 1'b0, "before the edge that sets OUTPUT_STALL in a long stall");
+    stall_access(-1, set_edge + 2, 1'b1, "after the edge that sets OUTPUT_STALL in a long stall");
+    stall_access(set_edge + 6, set_edge + 6, 1'b1, "in a long stall, with a clear at the same edge");
+    stall_access(-1, set_edge + 10, 1'b1, "after a clear while the long stall lasts");
+    wait_cycles(STALL_HOLD);
+    check_output_stall(1'b1, "at the end of a long stall");
+    release_stream("with pixels offered in frame 1");
+
+    // writes of 1 to bits 0 and 1
+    while (cycle < beat_wait_last + STALL_LINGER)
+      @(negedge clk);
+    check_output_stall(1'b1, "after a long stall ended");
+    register_write(ADDR_STATUS, FRAME_SENT_BIT);
+    check_output_stall(1'b1, "after writing 1 to bit 1");
+    register_write(ADDR_STATUS, MARKER_ERROR_BIT);
+    check_output_stall(1'b1, "after writing 1 to bit 0");
+    clear_output_stall("after a long stall ended");
+
+    // stall in the flush, after the frame start that fails
+    source_end = stream_pixels;
+    wait_pixels(source_end);
+    wait_cycles(32);
+    check_output_stall(1'b0, "after the last pixel of frame 1");
+    wait_steady_stream("in the flush of frame 1");
+    check_pixels_offered(1'b0, "in the flush of frame 1");
+    hold_stream(shown, set_edge, "in the flush of frame 1");
+    stall_access(-1, set_edge, 1'b0, "at the edge that sets OUTPUT_STALL in a stall in the flush");
+    stall_access(-1, set_edge + 4, 1'b1, "after OUTPUT_STALL was set in a stall in the flush");
+    wait_cycles(STALL_HOLD / 2);
+    release_stream("in the flush of frame 1");
+
+    // write of 1 to bit 2, with bits 0 and 1 set
+    wait_frame_end_after(shown, 20000, "of frame 1");
+    wait_until(frame_sent_edge + 1);
+    check_output_stall(1'b1, "at the end of frame 1, with MARKER_ERROR and FRAME_SENT set");
+    clear_output_stall("after writing 1 to bit 2, with MARKER_ERROR and FRAME_SENT set");
+    register_write(ADDR_STATUS, MARKER_ERROR_BIT | FRAME_SENT_BIT);
+    check_output_stall(1'b0, "after writing 1 to bits 0 and 1");
+
+    // stall with the engine idle
+    wait_descriptors();
+    sink_stop_beat = expected_beat;
+    repeat (4) begin
+      wait_cycles(STALL_HOLD / 4);
+      check_output_stall(1'b0, "in a stall with the engine idle");
+    end
+    sink_stop_beat = -1;
+
+    // core reset with the bit clear
+    core_reset_assert();
+    wait_cycles(8);
+    check_output_stall(1'b0, "in a core reset with OUTPUT_STALL clear");
+    core_release_read(1'b0, 1'b0, "in the first s_axi_aclk cycle after a core reset with OUTPUT_STALL clear");
+    source_hold = 1'b0;
+    finish_stream(100, 0, 0);
+  endtask
+
   // SCAN ENABLE
   // The SRAM chip enables are held off while scan_en is high, so the bank
   // accesses of those cycles are lost. The window holds the slots of
@@ -2656,6 +3052,7 @@
         "frame_sent_edges": run_frame_sent_edges();
         "frame_sent_resets": run_frame_sent_resets();
         "scan_en": run_scan_en();
+        "output_stall": run_output_stall();
         default: fail($sformatf("unknown test %s", own_test_name));
       endcase
       own_test_busy = 1'b0;
@@ -2696,6 +3093,7 @@
     scan_in = 16'd0;
 
     frame_sent_events.delete();
+    stall_clears.delete();
     write_taken_cycle = 0;
     axi_reset_last_cycle = 0;
     model_axi_reset();
@@ -2712,6 +3110,7 @@
     last_pixel_cycle = 0;
     first_after_reset_pending = 1'b0;
     first_after_reset_edges = 0;
+    core_release_cycle = 0;
     marker_state = MARK_IDLE;
     marker_x = 0;
     marker_y = 0;
@@ -2744,6 +3143,14 @@
     stall_y = '0;
     idle_check = 1'b0;
     idle_check_from = 0;
+    beat_wait_last = -1000000;
+    foreach (beat_wait_history[i])
+      beat_wait_history[i] = -1000000;
+    lone_hold_from = -1;
+    flow_clean = 1'b1;
+    beats_in_a_row = 0;
+    foreach (take_history[i])
+      take_history[i] = 1'b0;
     axi_active = 1'b0;
     axi_expect_immediate = 1'b0;
     bresponse_pending = 1'b0;
@@ -2767,6 +3174,9 @@
     frame_sent_edge = -1;
     held_from_cycle = 0;
     held_pixels = 0;
+    sink_skip_armed = 1'b0;
+    skip_cycle = -1;
+    decision_parities = 0;
     own_test_name = "";
     own_test_busy = 1'b0;
     then_name = "";
@@ -2804,7 +3214,7 @@
       "ready_toggle": run_ready_toggle();
       "frame_sent": run_frame_sent();
       "frame_sent_cuts": run_frame_sent_cuts();
-      "frame_sent_edges", "frame_sent_resets", "scan_en": run_own_test(test_name);
+      "frame_sent_edges", "frame_sent_resets", "scan_en", "output_stall": run_own_test(test_name);
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
