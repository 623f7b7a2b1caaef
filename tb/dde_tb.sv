module dde_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS
  localparam int PIXEL_WORDS_MAX = 65536;
  localparam int BEATS_MAX = 32768;
  localparam int TAGS_MAX = BEATS_MAX / 8;
  localparam int HISTORY = 512;           // cycles of counter history kept for polled reads
  localparam int COUNTER_LAG = 200;       // cycles a core counter may trail its event
  localparam int DROP_GRACE = 16;         // cycles from a marker error until pix_ready must stay high
  localparam int AXI_TIMEOUT = 2000;      // s_axi_aclk cycles for one access
  localparam int STALL_LIMIT = 60000;     // cycles without a pixel or a beat before a wait gives up
  localparam int FAILURE_LIMIT = 10;
  localparam int FRAMES_MAX = 16;         // frames of a stream built from several cases
  localparam int SENT_LATENCY = 6;        // clk edges from a frame's last beat to the earliest edge that sets FRAME_SENT
  localparam int END_HOLD = 1600;         // cycles a frame's last beat waits at the port
  localparam int ENTERED_MIN = 100;       // pixels of the next frame taken while it waits
  localparam int STALL_LINGER = 200;      // cycles after a waiting beat in which OUTPUT_STALL may still be set
  localparam int LONE_HOLD_MAX = 2000;    // cycles a frame's last beat may wait with nothing committed behind it
  localparam int STALL_HOLD = 400;        // cycles of a long matcher stall
  localparam int STREAM_WAIT = 20000;     // cycles to wait for a steady descriptor stream
  localparam int SCAN_DRAIN = 400;        // cycles for the input buffer and the banks to go quiet before scan_en rises
  localparam int SCAN_TAIL = 200;         // cycles scan_en stays high after the last pixel of its window
  localparam int SCAN_PIXELS = 4;         // pixels taken while scan_en is high
  localparam int SCAN_ROW = 17;           // strip row and column of the first of them, in strip 1 of frame 0
  localparam int SCAN_COLUMN = 44;
  localparam int SCAN_REACH_LEFT = 18;    // strip columns a lost bank access can reach, left and right
  localparam int SCAN_REACH_RIGHT = 12;

  // REGISTER MAP
  localparam logic [7:0] ADDR_FRAME_SIZE = 8'h00;
  localparam logic [7:0] ADDR_STRIP_WIDTH = 8'h04;
  localparam logic [7:0] ADDR_CLIP_LEVEL = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h0C;
  localparam logic [7:0] ADDR_MARKER_ERRORS = 8'h10;
  localparam logic [7:0] ADDR_DESCRIPTORS = 8'h14;
  localparam logic [7:0] ADDR_FRAMES = 8'h18;

  localparam logic [31:0] FRAME_SIZE_RESET = 32'h02D0_0500;   // 1280 x 720
  localparam logic [31:0] STRIP_WIDTH_RESET = 32'd256;
  localparam logic [31:0] CLIP_LEVEL_RESET = 32'd13107;
  localparam logic [31:0] FRAME_SIZE_BITS = 32'h03FF_07FF;
  localparam logic [31:0] STRIP_WIDTH_BITS = 32'h0000_01FF;
  localparam logic [31:0] CLIP_LEVEL_BITS = 32'h0000_FFFF;
  localparam logic [31:0] MARKER_ERROR_BIT = 32'h0000_0001;
  localparam logic [31:0] FRAME_SENT_BIT = 32'h0000_0002;
  localparam logic [31:0] OUTPUT_STALL_BIT = 32'h0000_0004;

  // STIMULUS
  typedef enum int {
    FLOW_ALWAYS,
    FLOW_LIGHT,
    FLOW_RANDOM,
    FLOW_TOGGLE
  } flow_mode_t;

  typedef enum int {
    MARK_IDLE,
    MARK_FRAME,
    MARK_DROP
  } marker_state_t;

  // STATUS.FRAME_SENT events at the edge that ends a cycle. At one edge a set
  // wins over a clear, and the AXI reset over both.
  typedef enum int {
    SENT_CLEAR,
    SENT_SET,
    SENT_FREE,
    SENT_RESET
  } sent_kind_t;

  typedef struct {
    int at_cycle;
    sent_kind_t kind;
    int beat_cycle;
  } sent_event_t;

  // DUT PORTS
  logic clk;
  logic rst_n;
  logic s_axi_aclk;
  logic s_axi_aresetn;
  logic pix_valid;
  logic pix_ready;
  logic [15:0] pix_data;
  logic desc_valid;
  logic desc_ready;
  logic [127:0] desc_data;
  logic desc_last;
  logic [10:0] desc_x;
  logic [9:0] desc_y;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [7:0] s_axi_awaddr;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [1:0] s_axi_bresp;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [7:0] s_axi_araddr;
  logic s_axi_rvalid;
  logic s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic [95:0] warp_grid_in;
  logic [95:0] warp_grid_out;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  dde dut (
    .clk(clk),
    .rst_n(rst_n),
    .s_axi_aclk(s_axi_aclk),
    .s_axi_aresetn(s_axi_aresetn),
    .pix_valid(pix_valid),
    .pix_ready(pix_ready),
    .pix_data(pix_data),
    .desc_valid(desc_valid),
    .desc_ready(desc_ready),
    .desc_data(desc_data),
    .desc_last(desc_last),
    .desc_x(desc_x),
    .desc_y(desc_y),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .warp_grid_in(warp_grid_in),
    .warp_grid_out(warp_grid_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH STATE
  string test_name;
  int unsigned seed;
  int failures;
  int watchdog_limit;

  real period_ns;
  int half_ps;
  int quarter_ps;
  logic strobe;          // three quarters into every clk cycle, where ports are sampled
  logic axi_strobe;      // the strobe just before an s_axi_aclk rising edge
  int cycle;
  int axi_cycle;

  int fall_edges;        // clk edges since rst_n fell, while it is low
  int rise_edges;        // clk edges since rst_n rose
  bit reset_seen;
  bit axi_reset_sampled;
  bit axi_reset_seen;

  // case data
  logic [31:0] config_mem [10];
  logic [15:0] pixel_mem [PIXEL_WORDS_MAX];
  logic [127:0] beat_mem [BEATS_MAX];
  logic [31:0] tag_mem [TAGS_MAX];
  bit frame_end_mem [TAGS_MAX];          // the descriptor is a frame's last
  logic [31:0] added_config [10];
  int case_frame_width;
  int case_frame_height;
  int case_strip_width;
  int case_clip;
  int case_pixels;
  int case_descriptors;
  int case_frames;
  int case_marker_errors;
  int case_frames_completed;
  int frame_pixels;
  int frame_descriptors;

  // stream of several cases
  int stream_frames;
  int stream_pixels;
  int stream_descriptors;
  int stream_first_pixel [FRAMES_MAX];
  int stream_first_descriptor [FRAMES_MAX];
  int stream_sent [FRAMES_MAX];          // descriptors that leave, fewer for a cut frame
  int stream_width [FRAMES_MAX];
  int stream_height [FRAMES_MAX];
  int stream_strip [FRAMES_MAX];
  int stream_clip [FRAMES_MAX];

  // register shadows
  logic [31:0] shadow_frame_size;
  logic [31:0] shadow_strip_width;
  logic [31:0] shadow_clip_level;
  bit status_expected;
  sent_event_t frame_sent_events [$];
  int write_taken_cycle;
  int axi_reset_last_cycle;
  int stall_clears [$];                  // edges that clear OUTPUT_STALL: writes of bit 2 and AXI resets

  // pixel source
  flow_mode_t source_mode;
  bit source_hold;
  bit source_taken;
  int source_index;
  int source_end;
  int unsigned source_random;
  int source_run;
  bit source_level;
  int source_long_budget;
  int pixels_accepted;
  int first_pixel_cycle;
  int last_pixel_cycle;
  bit first_after_reset_pending;
  int first_after_reset_edges;
  int core_release_cycle;                // first clk edge after rst_n last rose

  // marker model
  marker_state_t marker_state;
  int marker_x;
  int marker_y;
  int marker_strip;
  int marker_strip_start;
  int marker_frame_width;
  int marker_frame_height;
  int marker_strip_width;
  int marker_errors;
  int marker_frames;
  int drop_start_cycle;

  // descriptor sink
  flow_mode_t sink_mode;
  bit sink_hold;
  int unsigned sink_random;
  int sink_run;
  bit sink_level;
  int sink_long_budget;
  int expected_beat;
  int expected_end;
  int beat_in_descriptor;
  int descriptors_received;
  int last_progress_cycle;
  int descriptor_history [HISTORY];
  int frame_history [HISTORY];
  int sink_stop_beat;                    // beat the sink does not take until sink_release_cycle
  int sink_release_cycle;
  int frame_end_cycle;
  int frame_sent_edge;
  int held_from_cycle;
  int held_pixels;
  bit sink_skip_armed;                   // hold the next last beat of a steady stream for one cycle
  int skip_cycle;
  int decision_parities;                 // withheld decisions placed at even (bit 0) and odd (bit 1) cycles

  // chained tests and the scan_en run
  string own_test_name;
  bit own_test_busy;
  string then_name;
  bit scan_free_mem [TAGS_MAX];          // descriptor whose bytes a scan_en window leaves free
  int scan_changed_beats;
  int scan_changed_descriptors;
  int scan_last_changed;

  // port monitor
  bit stall_pending;
  logic [127:0] stall_data;
  logic stall_last;
  logic [10:0] stall_x;
  logic [9:0] stall_y;
  bit idle_check;
  int idle_check_from;
  int beat_wait_last;                    // last cycle a beat waited that may leave more than 8 beats committed
  int beat_wait_history [HISTORY];
  int lone_hold_from;
  bit flow_clean;                        // no beat has waited since desc_valid was last low
  int beats_in_a_row;
  bit take_history [HISTORY];

  // AXI master
  bit axi_active;
  bit axi_expect_immediate;
  bit bresponse_pending;
  logic [1:0] bresponse_held;
  bit rresponse_pending;
  logic [31:0] rdata_held;
  logic [1:0] rresponse_held;
  logic [31:0] read_result;
  int read_address_cycle;

  // counter poller
  bit poll_enable;
  bit poll_busy;
  bit poll_status;
  int unsigned poll_random;
  int unsigned sequence_random;

  // warp grid
  logic [95:0] warp_previous;
  bit warp_every_cycle;
  int unsigned warp_random;

  // REPORTING
  task automatic finish_run();
    $display("test %s ended at cycle %0d", test_name, cycle);
    if (failures == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d checks failed in test %s", failures, test_name);
    $finish;
  endtask

  task automatic fail(input string message);
    failures++;
    $display("BENCH FAIL at cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    if (failures >= FAILURE_LIMIT)
      finish_run();
  endtask

  // RANDOM NUMBERS
  // Each stream has its own xorshift state, so the stimulus does not depend
  // on the simulator's seeding or on the order in which processes wake up.
  function automatic int unsigned xorshift(inout int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  function automatic int pick(inout int unsigned state, input int low, input int high);
    int unsigned span;
    span = int'(high - low + 1);
    return low + int'(xorshift(state) % span);
  endfunction

  function automatic bit flow_step(input flow_mode_t mode, inout int unsigned state, inout int run,
                                   inout bit level, inout int long_budget);
    int chance;
    case (mode)
      FLOW_ALWAYS: return 1'b1;
      FLOW_TOGGLE: begin
        level = !level;
        return level;
      end
      FLOW_LIGHT: return (xorshift(state) % 10) != 0;
      default: begin
        if (run <= 0) begin
          level = !level;
          if (level) begin
            run = pick(state, 1, 64);
          end else begin
            chance = pick(state, 0, 99);
            if (chance < 3 && long_budget > 0) begin
              run = pick(state, 500, 3000);
              long_budget--;
            end else if (chance < 20) begin
              run = pick(state, 9, 100);
            end else begin
              run = pick(state, 1, 8);
            end
          end
        end
        run--;
        return level;
      end
    endcase
  endfunction

  // CLOCKS
  // s_axi_aclk toggles on every clk rising edge, so its rising edges are
  // aligned with every second clk edge. Inputs change on the clk falling edge
  // and ports are sampled at the strobe, away from every edge.
  initial begin : clocks
    period_ns = 0.842;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ps = $rtoi(period_ns * 500.0 + 0.5);
    quarter_ps = half_ps / 2;
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    strobe = 1'b0;
    axi_strobe = 1'b0;
    #(half_ps / 1000.0);
    forever begin
      clk = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      strobe = 1'b0;
      axi_strobe = 1'b0;
      #(half_ps / 1000.0);
      clk = 1'b0;
      #(quarter_ps / 1000.0);
      strobe = 1'b1;
      axi_strobe = ~s_axi_aclk;
      #((half_ps - quarter_ps) / 1000.0);
    end
  end

  // EDGE COUNTERS
  always @(posedge clk) begin
    cycle = cycle + 1;
    if (!rst_n) begin
      if (fall_edges < 1000000)
        fall_edges = fall_edges + 1;
      rise_edges = 0;
      if (fall_edges >= 3)
        reset_seen = 1'b1;
    end else begin
      fall_edges = 0;
      if (rise_edges < 1000000)
        rise_edges = rise_edges + 1;
      if (rise_edges == 1)
        core_release_cycle = cycle;
    end
  end

  always @(posedge s_axi_aclk) begin
    axi_cycle = axi_cycle + 1;
    axi_reset_sampled = !s_axi_aresetn;
    if (!s_axi_aresetn)
      axi_reset_seen = 1'b1;
  end

  // WAITING
  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic check_progress(input string what);
    if (cycle - last_progress_cycle > STALL_LIMIT) begin
      fail($sformatf("no pixel taken and no beat sent for %0d cycles while waiting for %s (pixels %0d of %0d, beats %0d of %0d)",
                     STALL_LIMIT, what, source_index, source_end, expected_beat, expected_end));
      finish_run();
    end
  endtask

  task automatic wait_pixels(input int target);
    last_progress_cycle = cycle;
    while (source_index < target) begin
      @(negedge clk);
      check_progress("pixels");
    end
  endtask

  task automatic wait_descriptors();
    last_progress_cycle = cycle;
    while (expected_beat < expected_end) begin
      @(negedge clk);
      check_progress("descriptors");
    end
  endtask

  task automatic wait_received(input int target);
    last_progress_cycle = cycle;
    while (descriptors_received < target) begin
      @(negedge clk);
      check_progress("descriptors");
    end
  endtask

  // CASE FILES
  function automatic int strip_count(input int frame_width, input int strip_width);
    int start;
    int count;
    start = 0;
    count = 1;
    while (start != frame_width - strip_width) begin
      if (start + strip_width - 18 < frame_width - strip_width)
        start = start + strip_width - 18;
      else
        start = frame_width - strip_width;
      count++;
    end
    return count;
  endfunction

  task automatic load_case(input string name);
    int beats;
    foreach (config_mem[i])
      config_mem[i] = '1;
    foreach (pixel_mem[i])
      pixel_mem[i] = '1;
    foreach (beat_mem[i])
      beat_mem[i] = '1;
    foreach (tag_mem[i])
      tag_mem[i] = '1;
    foreach (frame_end_mem[i])
      frame_end_mem[i] = 1'b0;

    $readmemh($sformatf("tests/cases/%s.cfg.hex", name), config_mem);
    $readmemh($sformatf("tests/cases/%s.pix.hex", name), pixel_mem);
    $readmemh($sformatf("tests/cases/%s.desc.hex", name), beat_mem);
    $readmemh($sformatf("tests/cases/%s.tag.hex", name), tag_mem);

    if (config_mem[8] === '1 || config_mem[9] !== '1) begin
      fail($sformatf("tests/cases/%s.cfg.hex is missing or does not hold 9 words", name));
      finish_run();
    end
    case_frame_width = int'(config_mem[0]);
    case_frame_height = int'(config_mem[1]);
    case_strip_width = int'(config_mem[2]);
    case_clip = int'(config_mem[3]);
    case_pixels = int'(config_mem[4]);
    case_descriptors = int'(config_mem[5]);
    case_frames = int'(config_mem[6]);
    case_marker_errors = int'(config_mem[7]);
    case_frames_completed = int'(config_mem[8]);
    beats = 8 * case_descriptors;

    if (case_strip_width < 32 || case_strip_width > 256 || case_frame_width < case_strip_width
        || case_frame_width > 2047 || case_frame_height < 20 || case_frame_height > 1023
        || case_frames < 1) begin
      fail($sformatf("case %s has a geometry outside the register ranges", name));
      finish_run();
    end
    if (case_frames_completed > case_frames) begin
      fail($sformatf("case %s expects %0d frames to complete of %0d started",
                     name, case_frames_completed, case_frames));
      finish_run();
    end
    if (case_pixels < 1 || case_pixels > PIXEL_WORDS_MAX - 256 || beats > BEATS_MAX - 8) begin
      fail($sformatf("case %s is larger than the bench's memories", name));
      finish_run();
    end

    // A word of all ones is never a legal pixel, beat or tag, so it marks the end of each file.
    if (pixel_mem[case_pixels - 1] === '1 || pixel_mem[case_pixels] !== '1)
      fail($sformatf("tests/cases/%s.pix.hex does not hold %0d words", name, case_pixels));
    if (case_descriptors > 0 && (beat_mem[beats - 1] === '1 || tag_mem[case_descriptors - 1] === '1))
      fail($sformatf("tests/cases/%s.desc.hex or .tag.hex is shorter than %0d descriptors", name, case_descriptors));
    if (beat_mem[beats] !== '1 || tag_mem[case_descriptors] !== '1)
      fail($sformatf("tests/cases/%s.desc.hex or .tag.hex is longer than %0d descriptors", name, case_descriptors));

    frame_pixels = strip_count(case_frame_width, case_strip_width) * case_frame_height * case_strip_width;
    frame_descriptors = (case_frame_height - 18) * (case_frame_width - 18);
    mark_frame_ends(0, case_descriptors, case_frame_width, case_frame_height);
    $display("case %s: F %0d, H %0d, W %0d, CLIP %0d, %0d pixel words, %0d descriptors, %0d frames",
             name, case_frame_width, case_frame_height, case_strip_width, case_clip, case_pixels,
             case_descriptors, case_frames);
    $display("case %s: %0d marker errors and %0d frames expected", name, case_marker_errors, case_frames_completed);
  endtask

  // A frame's last descriptor carries the tag (F - 10, H - 10) of its own geometry.
  function automatic void mark_frame_ends(input int first_descriptor, input int end_descriptor,
                                          input int frame_width, input int frame_height);
    logic [31:0] last_tag;
    last_tag = (32'(frame_width - 10) << 10) | 32'(frame_height - 10);
    for (int index = first_descriptor; index < end_descriptor; index++)
      frame_end_mem[index] = tag_mem[index] === last_tag;
  endfunction

  // STREAMS OF SEVERAL CASES
  function automatic int strip_start(input int frame_width, input int strip_width, input int strip);
    int start;
    start = 0;
    for (int index = 0; index < strip; index++)
      start = (start + strip_width - 18 < frame_width - strip_width) ? start + strip_width - 18
                                                                     : frame_width - strip_width;
    return start;
  endfunction

  function automatic int strip_first_column(input int frame_width, input int strip_width, input int strip);
    if (strip == 0)
      return 9;
    return strip_start(frame_width, strip_width, strip - 1) + strip_width - 9
           - strip_start(frame_width, strip_width, strip);
  endfunction

  function automatic int stream_frame_pixels(input int frame);
    return (frame + 1 < stream_frames ? stream_first_pixel[frame + 1] : stream_pixels) - stream_first_pixel[frame];
  endfunction

  function automatic int stream_last_descriptor(input int frame);
    return stream_first_descriptor[frame] + stream_sent[frame] - 1;
  endfunction

  function automatic bit same_geometry(input int first, input int second);
    return stream_width[first] == stream_width[second] && stream_height[first] == stream_height[second]
           && stream_strip[first] == stream_strip[second] && stream_clip[first] == stream_clip[second];
  endfunction

  function automatic void add_frames(input int count, input int pixels, input int descriptors);
    for (int frame = 0; frame < count; frame++) begin
      stream_first_pixel[stream_frames] = stream_pixels;
      stream_first_descriptor[stream_frames] = stream_descriptors;
      stream_sent[stream_frames] = descriptors;
      stream_width[stream_frames] = case_frame_width;
      stream_height[stream_frames] = case_frame_height;
      stream_strip[stream_frames] = case_strip_width;
      stream_clip[stream_frames] = case_clip;
      stream_pixels += pixels;
      stream_descriptors += descriptors;
      stream_frames++;
    end
  endfunction

  // first case of a stream
  task automatic load_stream(input string name);
    load_case(name);
    if (case_marker_errors != 0 || case_frames_completed != case_frames || case_pixels != case_frames * frame_pixels) begin
      fail($sformatf("case %s does not hold whole frames only", name));
      finish_run();
    end
    stream_frames = 0;
    stream_pixels = 0;
    stream_descriptors = 0;
    add_frames(case_frames, frame_pixels, frame_descriptors);
  endtask

  task automatic append_case(input string name);
    int pixels;
    int descriptors;
    int frames;
    foreach (added_config[i])
      added_config[i] = '1;
    $readmemh($sformatf("tests/cases/%s.cfg.hex", name), added_config);
    if (added_config[8] === '1 || added_config[9] !== '1) begin
      fail($sformatf("tests/cases/%s.cfg.hex is missing or does not hold 9 words", name));
      finish_run();
    end
    pixels = int'(added_config[4]);
    descriptors = int'(added_config[5]);
    frames = int'(added_config[6]);
    if (stream_pixels + pixels > PIXEL_WORDS_MAX - 256 || 8 * (stream_descriptors + descriptors) > BEATS_MAX - 8
        || stream_frames + frames > FRAMES_MAX) begin
      fail($sformatf("case %s does not fit behind %0d pixel words and %0d descriptors", name, stream_pixels,
                     stream_descriptors));
      finish_run();
    end
    if (int'(added_config[7]) != 0 || int'(added_config[8]) != frames) begin
      fail($sformatf("case %s does not hold whole frames only", name));
      finish_run();
    end

    $readmemh($sformatf("tests/cases/%s.pix.hex", name), pixel_mem, stream_pixels);
    $readmemh($sformatf("tests/cases/%s.desc.hex", name), beat_mem, 8 * stream_descriptors);
    $readmemh($sformatf("tests/cases/%s.tag.hex", name), tag_mem, stream_descriptors);
    if (pixel_mem[stream_pixels + pixels - 1] === '1 || pixel_mem[stream_pixels + pixels] !== '1
        || tag_mem[stream_descriptors + descriptors - 1] === '1 || tag_mem[stream_descriptors + descriptors] !== '1)
      fail($sformatf("tests/cases/%s does not hold %0d pixel words and %0d descriptors", name, pixels, descriptors));

    case_frame_width = int'(added_config[0]);
    case_frame_height = int'(added_config[1]);
    case_strip_width = int'(added_config[2]);
    case_clip = int'(added_config[3]);
    mark_frame_ends(stream_descriptors, stream_descriptors + descriptors, case_frame_width, case_frame_height);
    add_frames(frames, pixels / frames, descriptors / frames);
    $display("case %s: F %0d, H %0d, W %0d, %0d frames added, stream of %0d pixel words and %0d descriptors",
             name, case_frame_width, case_frame_height, case_strip_width, frames, stream_pixels, stream_descriptors);
  endtask

  function automatic void remove_pixels(input int first, input int count);
    for (int index = first; index < stream_pixels - count; index++)
      pixel_mem[index] = pixel_mem[index + count];
    for (int index = stream_pixels - count; index < stream_pixels; index++)
      pixel_mem[index] = '1;
    stream_pixels -= count;
  endfunction

  function automatic void remove_descriptors(input int first, input int count);
    for (int index = first; index < stream_descriptors - count; index++) begin
      tag_mem[index] = tag_mem[index + count];
      frame_end_mem[index] = frame_end_mem[index + count];
      for (int beat = 0; beat < 8; beat++)
        beat_mem[8 * index + beat] = beat_mem[8 * (index + count) + beat];
    end
    for (int index = stream_descriptors - count; index < stream_descriptors; index++) begin
      tag_mem[index] = '1;
      frame_end_mem[index] = 1'b0;
      for (int beat = 0; beat < 8; beat++)
        beat_mem[8 * index + beat] = '1;
    end
    stream_descriptors -= count;
  endfunction

  // Only the gathers issued before the cut leave: the strips before it and
  // items i <= p - 1 - (10 W + 14) of the cut strip, p pixels of which were
  // taken. With drop_rest the next frame start takes the place of the rest.
  function automatic void cut_frame(input int frame, input int position, input bit drop_rest);
    int width;
    int height;
    int strip_width;
    int strip;
    int accepted;
    int last_item;
    int kept;
    int removed_pixels;
    width = stream_width[frame];
    height = stream_height[frame];
    strip_width = stream_strip[frame];
    strip = position / (height * strip_width);
    accepted = position % (height * strip_width);
    last_item = accepted - 1 - (10 * strip_width + 14);
    kept = 0;
    for (int index = 0; index < strip; index++)
      kept += (height - 18) * (strip_width - 9 - strip_first_column(width, strip_width, index));
    for (int y = 9; y <= height - 10; y++)
      for (int x = strip_first_column(width, strip_width, strip); x <= strip_width - 10; x++)
        if (y * strip_width + x <= last_item)
          kept++;

    remove_descriptors(stream_first_descriptor[frame] + kept, stream_sent[frame] - kept);
    removed_pixels = drop_rest ? stream_frame_pixels(frame) - position : 0;
    remove_pixels(stream_first_pixel[frame] + position, removed_pixels);
    for (int index = frame + 1; index < stream_frames; index++) begin
      stream_first_pixel[index] -= removed_pixels;
      stream_first_descriptor[index] -= stream_sent[frame] - kept;
    end
    $display("frame %0d cut at pixel %0d of strip %0d: %0d of %0d descriptors leave", frame, accepted, strip, kept,
             stream_sent[frame]);
    stream_sent[frame] = kept;
  endfunction

  // REGISTER MODEL
  function automatic logic [31:0] strobe_mask(input logic [3:0] strobes);
    return {{8{strobes[3]}}, {8{strobes[2]}}, {8{strobes[1]}}, {8{strobes[0]}}};
  endfunction

  function automatic void model_register_write(input logic [7:0] address, input logic [31:0] data,
                                               input logic [3:0] strobes);
    logic [31:0] mask;
    mask = strobe_mask(strobes);
    case (address)
      ADDR_FRAME_SIZE: shadow_frame_size = ((shadow_frame_size & ~mask) | (data & mask)) & FRAME_SIZE_BITS;
      ADDR_STRIP_WIDTH: shadow_strip_width = ((shadow_strip_width & ~mask) | (data & mask)) & STRIP_WIDTH_BITS;
      ADDR_CLIP_LEVEL: shadow_clip_level = ((shadow_clip_level & ~mask) | (data & mask)) & CLIP_LEVEL_BITS;
      ADDR_STATUS: begin
        if (strobes[0] && data[0])
          status_expected = 1'b0;
        if (strobes[0] && data[1])
          frame_sent_event(write_taken_cycle, SENT_CLEAR, 0);
        if (strobes[0] && data[2])
          stall_clears.push_back(write_taken_cycle);
      end
      default: ;
    endcase
  endfunction

  // A frame's last beat taken before the AXI reset ended, with its set edge
  // after it, is left free: the interface does not say whether the event
  // survives the reset.
  function automatic void model_axi_reset();
    shadow_frame_size = FRAME_SIZE_RESET;
    shadow_strip_width = STRIP_WIDTH_RESET;
    shadow_clip_level = CLIP_LEVEL_RESET;
    status_expected = 1'b0;
    foreach (frame_sent_events[i])
      if (frame_sent_events[i].kind == SENT_SET && frame_sent_events[i].at_cycle > axi_reset_last_cycle
          && frame_sent_events[i].beat_cycle <= axi_reset_last_cycle)
        frame_sent_events[i].kind = SENT_FREE;
    frame_sent_event(axi_reset_last_cycle, SENT_RESET, 0);
    stall_clears.push_back(axi_reset_last_cycle);
  endfunction

  // FRAME_SENT MODEL
  // s_axi_aclk rises at the end of every even cycle.
  function automatic int axi_edge_from(input int from_cycle);
    return from_cycle + from_cycle % 2;
  endfunction

  function automatic void frame_sent_event(input int at_cycle, input sent_kind_t kind, input int beat_cycle);
    sent_event_t item;
    int index;
    item.at_cycle = at_cycle;
    item.kind = kind;
    item.beat_cycle = beat_cycle;
    index = frame_sent_events.size();
    while (index > 0 && (frame_sent_events[index - 1].at_cycle > at_cycle
                         || (frame_sent_events[index - 1].at_cycle == at_cycle && frame_sent_events[index - 1].kind > kind)))
      index--;
    frame_sent_events.insert(index, item);
  endfunction

  function automatic void frame_sent_schedule(input int beat_cycle);
    frame_end_cycle = beat_cycle;
    frame_sent_edge = axi_edge_from(beat_cycle + SENT_LATENCY);
    if (s_axi_aresetn === 1'b1)
      frame_sent_event(frame_sent_edge, SENT_SET, beat_cycle);
  endfunction

  // FRAME_SENT as returned by a read whose address is taken at the end of
  // read_cycle: 0, 1, or 2 where the interface leaves it free.
  function automatic int frame_sent_at(input int read_cycle);
    int value;
    value = 0;
    for (int index = 0; index < frame_sent_events.size() && frame_sent_events[index].at_cycle < read_cycle; index++)
      case (frame_sent_events[index].kind)
        SENT_SET: value = 1;
        SENT_FREE: value = 2;
        default: value = 0;
      endcase
    return value;
  endfunction

  // OUTPUT_STALL MODEL
  // The bench cannot see the slot controller's credit, so after a waiting
  // beat the bit is free until a clear at least STALL_LINGER cycles later.
  // With no such beat since the last clear it must read 0. The output-stall
  // tests check the set bit themselves.
  function automatic int output_stall_at(input int read_cycle);
    int cleared;
    int waited;
    cleared = -1;
    foreach (stall_clears[i])
      if (stall_clears[i] < read_cycle && stall_clears[i] > cleared)
        cleared = stall_clears[i];
    waited = cycle - read_cycle < HISTORY - 1 ? beat_wait_history[(read_cycle - 1) % HISTORY] : beat_wait_last;
    return waited >= cleared - STALL_LINGER ? 2 : 0;
  endfunction

  // Counters are exact only once the engine has gone quiet.
  function automatic logic [31:0] expected_register(input logic [7:0] address);
    case (address)
      ADDR_FRAME_SIZE: return shadow_frame_size;
      ADDR_STRIP_WIDTH: return shadow_strip_width;
      ADDR_CLIP_LEVEL: return shadow_clip_level;
      ADDR_STATUS: return {30'd0, frame_sent_at(cycle) == 1, status_expected};
      ADDR_MARKER_ERRORS: return marker_errors & 32'hFFFF;
      ADDR_DESCRIPTORS: return descriptors_received;
      ADDR_FRAMES: return marker_frames & 32'hFFFF;
      default: return 32'd0;
    endcase
  endfunction

  function automatic string register_name(input logic [7:0] address);
    case (address)
      ADDR_FRAME_SIZE: return "FRAME_SIZE";
      ADDR_STRIP_WIDTH: return "STRIP_WIDTH";
      ADDR_CLIP_LEVEL: return "CLIP_LEVEL";
      ADDR_STATUS: return "STATUS";
      ADDR_MARKER_ERRORS: return "MARKER_ERRORS";
      ADDR_DESCRIPTORS: return "DESCRIPTORS";
      ADDR_FRAMES: return "FRAMES";
      default: return $sformatf("address 0x%02h", address);
    endcase
  endfunction

  // AXI4-LITE MASTER
  // A drive point is the clk falling edge inside the high half of s_axi_aclk.
  task automatic axi_next();
    @(posedge s_axi_aclk);
    @(negedge clk);
  endtask

  task automatic axi_align();
    if (!(s_axi_aclk === 1'b1 && clk === 1'b0 && strobe === 1'b0))
      axi_next();
  endtask

  task automatic axi_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes,
                           input int address_delay = 0, input int data_delay = 0, input int response_delay = -1);
    int step;
    bit address_done;
    bit data_done;
    bit response_done;
    int response_wait;
    int taken_step;
    axi_align();
    axi_active = 1'b1;
    step = 0;
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    response_wait = 0;
    taken_step = -1;
    while (!response_done) begin
      s_axi_awvalid = !address_done && step >= address_delay;
      s_axi_awaddr = address;
      s_axi_wvalid = !data_done && step >= data_delay;
      s_axi_wdata = data;
      s_axi_wstrb = strobes;
      s_axi_bready = response_delay < 0 || (address_done && data_done && response_wait >= response_delay);
      @(posedge axi_strobe);
      if (axi_expect_immediate && step == 0 && !(s_axi_awready === 1'b1 && s_axi_wready === 1'b1))
        fail("the slave did not take a write in the first cycle after the AXI reset");
      if (s_axi_bvalid === 1'b1 && !(address_done && data_done))
        fail($sformatf("write response to %s before its address and data were taken", register_name(address)));
      if (taken_step >= 0 && step == taken_step + 1 && s_axi_bvalid !== 1'b1)
        fail($sformatf("write response to %s not valid in the cycle after its address and data were taken",
                       register_name(address)));
      if (s_axi_bvalid === 1'b1 && s_axi_bready && address_done && data_done)
        response_done = 1'b1;
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        data_done = 1'b1;
      if (address_done && data_done && taken_step < 0) begin
        taken_step = step;
        write_taken_cycle = cycle;
      end
      if (address_done && data_done && s_axi_bvalid === 1'b1)
        response_wait++;
      axi_next();
      step++;
      if (step > AXI_TIMEOUT) begin
        fail($sformatf("write to %s not answered in %0d cycles", register_name(address), AXI_TIMEOUT));
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    axi_expect_immediate = 1'b0;
    axi_active = 1'b0;
  endtask

  task automatic axi_read(input logic [7:0] address, input int address_delay = 0, input int response_delay = -1);
    int step;
    bit address_done;
    bit response_done;
    int response_wait;
    int taken_step;
    axi_align();
    axi_active = 1'b1;
    step = 0;
    address_done = 1'b0;
    response_done = 1'b0;
    response_wait = 0;
    taken_step = -1;
    while (!response_done) begin
      s_axi_arvalid = !address_done && step >= address_delay;
      s_axi_araddr = address;
      s_axi_rready = response_delay < 0 || (address_done && response_wait >= response_delay);
      @(posedge axi_strobe);
      if (axi_expect_immediate && step == 0 && s_axi_arready !== 1'b1)
        fail("the slave did not take a read in the first cycle after the AXI reset");
      if (s_axi_rvalid === 1'b1 && !address_done)
        fail($sformatf("read data of %s before its address was taken", register_name(address)));
      if (taken_step >= 0 && step == taken_step + 1 && s_axi_rvalid !== 1'b1)
        fail($sformatf("read data of %s not valid in the cycle after its address was taken", register_name(address)));
      if (s_axi_rvalid === 1'b1 && s_axi_rready && address_done) begin
        response_done = 1'b1;
        read_result = s_axi_rdata;
      end
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        address_done = 1'b1;
        read_address_cycle = cycle;
        taken_step = step;
      end
      if (address_done && s_axi_rvalid === 1'b1)
        response_wait++;
      axi_next();
      step++;
      if (step > AXI_TIMEOUT) begin
        fail($sformatf("read of %s not answered in %0d cycles", register_name(address), AXI_TIMEOUT));
        read_result = 'x;
        break;
      end
    end
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    axi_expect_immediate = 1'b0;
    axi_active = 1'b0;
  endtask

  task automatic register_write(input logic [7:0] address, input logic [31:0] data, input logic [3:0] strobes = 4'hF,
                                input int address_delay = 0, input int data_delay = 0, input int response_delay = -1);
    axi_write(address, data, strobes, address_delay, data_delay, response_delay);
    model_register_write(address, data, strobes);
  endtask

  task automatic check_read(input logic [7:0] address, input logic [31:0] expected, input string what = "");
    axi_read(address);
    if (read_result !== expected)
      fail($sformatf("%s read 0x%08h, expected 0x%08h %s", register_name(address), read_result, expected, what));
  endtask

  task automatic check_status_value(input logic [31:0] value, input int read_cycle, input string what);
    int frame_sent;
    logic [31:0] expected;
    logic [31:0] mask;
    frame_sent = frame_sent_at(read_cycle);
    expected = {30'd0, frame_sent == 1, status_expected};
    mask = frame_sent == 2 ? ~FRAME_SENT_BIT : '1;
    if (output_stall_at(read_cycle) == 2)
      mask &= ~OUTPUT_STALL_BIT;
    if ((value & mask) !== (expected & mask))
      fail($sformatf("STATUS read 0x%08h, address taken at the end of cycle %0d, expected 0x%08h %s",
                     value, read_cycle, expected, what));
  endtask

  task automatic check_register(input logic [7:0] address, input string what = "");
    if (address == ADDR_STATUS) begin
      axi_read(ADDR_STATUS);
      check_status_value(read_result, read_address_cycle, what);
    end else begin
      check_read(address, expected_register(address), what);
    end
  endtask

  task automatic check_all_registers(input string what);
    for (int address = 0; address <= 8'h18; address += 4)
      check_register(8'(address), what);
  endtask

  task automatic check_geometry_registers(input string what);
    check_register(ADDR_FRAME_SIZE, what);
    check_register(ADDR_STRIP_WIDTH, what);
    check_register(ADDR_CLIP_LEVEL, what);
    check_register(ADDR_STATUS, what);
  endtask

  task automatic check_counters(input string what);
    check_register(ADDR_DESCRIPTORS, what);
    check_register(ADDR_FRAMES, what);
    check_register(ADDR_MARKER_ERRORS, what);
    check_register(ADDR_STATUS, what);
  endtask

  task automatic program_geometry();
    register_write(ADDR_FRAME_SIZE, {6'd0, 10'(case_frame_height), 5'd0, 11'(case_frame_width)});
    register_write(ADDR_STRIP_WIDTH, 32'(case_strip_width));
    register_write(ADDR_CLIP_LEVEL, 32'(case_clip));
    check_register(ADDR_FRAME_SIZE, "after programming");
    check_register(ADDR_STRIP_WIDTH, "after programming");
    check_register(ADDR_CLIP_LEVEL, "after programming");
  endtask

  // AXI PROTOCOL MONITOR
  initial begin : axi_monitor
    @(posedge clk);
    forever begin
      @(posedge axi_strobe);
      if (s_axi_aresetn === 1'b0)
        axi_reset_last_cycle = cycle;
      if (axi_reset_seen) begin
        if ($isunknown({s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid}))
          fail("an AXI handshake output is unknown after the AXI reset");
        if (axi_reset_sampled) begin
          if (s_axi_awready || s_axi_wready || s_axi_arready || s_axi_bvalid || s_axi_rvalid)
            fail($sformatf("AXI handshake high in AXI reset (awready %b wready %b arready %b bvalid %b rvalid %b)",
                           s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
        end else begin
          if (bresponse_pending && !(s_axi_bvalid === 1'b1 && s_axi_bresp === bresponse_held))
            fail("write response dropped or changed before bready");
          if (rresponse_pending && !(s_axi_rvalid === 1'b1 && s_axi_rdata === rdata_held && s_axi_rresp === rresponse_held))
            fail("read response dropped or changed before rready");
          if (!axi_active && (s_axi_bvalid || s_axi_rvalid))
            fail("AXI response without a request");
          if (s_axi_bvalid && s_axi_bresp !== 2'b00)
            fail($sformatf("write response %b is not OKAY", s_axi_bresp));
          if (s_axi_rvalid && s_axi_rresp !== 2'b00)
            fail($sformatf("read response %b is not OKAY", s_axi_rresp));
          if (s_axi_rvalid && $isunknown(s_axi_rdata))
            fail("read data unknown");
          if (s_axi_bvalid && !s_axi_bready
              && ((s_axi_awvalid && s_axi_awready) || (s_axi_wvalid && s_axi_wready)))
            fail("a write was taken while the previous response waited for bready");
        end
      end
      bresponse_pending = axi_reset_seen && s_axi_bvalid === 1'b1 && !s_axi_bready;
      bresponse_held = s_axi_bresp;
      rresponse_pending = axi_reset_seen && s_axi_rvalid === 1'b1 && !s_axi_rready;
      rdata_held = s_axi_rdata;
      rresponse_held = s_axi_rresp;
    end
  end

  // MARKER MODEL
  function automatic logic [7:0] expected_markers();
    logic [7:0] markers;
    markers = 8'd0;
    markers[0] = marker_x == 0;
    markers[1] = marker_x == marker_strip_width - 1;
    markers[2] = marker_y == 0;
    markers[3] = marker_y == marker_frame_height - 1;
    markers[4] = marker_strip == 0;
    markers[5] = marker_strip_start == marker_frame_width - marker_strip_width;
    return markers;
  endfunction

  function automatic void marker_advance();
    marker_x++;
    if (marker_x == marker_strip_width) begin
      marker_x = 0;
      marker_y++;
      if (marker_y == marker_frame_height) begin
        marker_y = 0;
        if (marker_strip_start == marker_frame_width - marker_strip_width) begin
          marker_frames++;
          marker_state = MARK_IDLE;
        end else begin
          marker_strip++;
          if (marker_strip_start + marker_strip_width - 18 < marker_frame_width - marker_strip_width)
            marker_strip_start = marker_strip_start + marker_strip_width - 18;
          else
            marker_strip_start = marker_frame_width - marker_strip_width;
        end
      end
    end
  endfunction

  function automatic void marker_error();
    marker_errors++;
    status_expected = 1'b1;
    drop_start_cycle = cycle;
    marker_state = MARK_DROP;
  endfunction

  function automatic void marker_frame_start(input logic [15:0] word);
    marker_frame_width = int'(shadow_frame_size[10:0]);
    marker_frame_height = int'(shadow_frame_size[25:16]);
    marker_strip_width = int'(shadow_strip_width[8:0]);
    marker_x = 0;
    marker_y = 0;
    marker_strip = 0;
    marker_strip_start = 0;
    marker_state = MARK_FRAME;
    if (word[15:8] == expected_markers())
      marker_advance();
    else
      marker_error();
  endfunction

  function automatic void marker_pixel(input logic [15:0] word);
    bit frame_start;
    frame_start = word[8] && word[10] && word[12];
    case (marker_state)
      MARK_FRAME: begin
        if (word[15:8] == expected_markers()) begin
          marker_advance();
        end else begin
          marker_error();
          if (frame_start)
            marker_frame_start(word);
        end
      end
      MARK_DROP: begin
        if (frame_start)
          marker_frame_start(word);
      end
      default: begin
        if (frame_start)
          marker_frame_start(word);
        else
          marker_error();
      end
    endcase
  endfunction

  // PIXEL SOURCE
  // The source never withdraws a word it has offered, except when the core
  // reset starts.
  initial begin : pixel_source
    bit offer;
    @(posedge clk);
    forever begin
      @(negedge clk);
      if (source_hold) begin
        pix_valid = 1'b0;
      end else if (!(pix_valid && !source_taken)) begin
        offer = flow_step(source_mode, source_random, source_run, source_level, source_long_budget);
        if (offer && source_index < source_end) begin
          pix_valid = 1'b1;
          pix_data = pixel_mem[source_index];
        end else begin
          pix_valid = 1'b0;
          pix_data = 16'(xorshift(source_random));
        end
      end
      @(posedge strobe);
      source_taken = 1'b0;
      if (pix_valid && pix_ready === 1'b1) begin
        source_taken = 1'b1;
        pixels_accepted++;
        if (pixels_accepted == 1)
          first_pixel_cycle = cycle;
        last_pixel_cycle = cycle;
        last_progress_cycle = cycle;
        if (first_after_reset_pending) begin
          first_after_reset_edges = rise_edges;
          first_after_reset_pending = 1'b0;
        end
        marker_pixel(pix_data);
        source_index++;
      end
    end
  end

  // DESCRIPTOR SINK
  task automatic take_beat();
    int descriptor;
    logic [31:0] tag;
    descriptor = expected_beat / 8;
    last_progress_cycle = cycle;
    if (expected_beat >= expected_end) begin
      fail($sformatf("unexpected beat at (%0d, %0d) after the expected list ended (%0d descriptors)",
                     desc_x, desc_y, expected_end / 8));
      return;
    end
    tag = tag_mem[descriptor];
    if (desc_x !== 11'(tag >> 10) || desc_y !== 10'(tag & 32'h3FF))
      fail($sformatf("descriptor %0d beat %0d tagged (%0d, %0d), expected (%0d, %0d)",
                     descriptor, beat_in_descriptor, desc_x, desc_y, tag >> 10, tag & 32'h3FF));
    if (desc_last !== (beat_in_descriptor == 7))
      fail($sformatf("descriptor %0d (%0d, %0d) beat %0d has desc_last %b",
                     descriptor, tag >> 10, tag & 32'h3FF, beat_in_descriptor, desc_last));
    // bytes that a scan_en window leaves free
    if (scan_free_mem[descriptor]) begin
      if (desc_data !== beat_mem[expected_beat]) begin
        scan_changed_beats++;
        if (scan_last_changed != descriptor)
          scan_changed_descriptors++;
        scan_last_changed = descriptor;
      end
      beat_mem[expected_beat] = desc_data;
    end
    if (desc_data !== beat_mem[expected_beat])
      fail($sformatf("descriptor %0d (%0d, %0d) beat %0d data %032h, expected %032h",
                     descriptor, tag >> 10, tag & 32'h3FF, beat_in_descriptor, desc_data, beat_mem[expected_beat]));
    expected_beat++;
    beat_in_descriptor = (beat_in_descriptor + 1) % 8;
    if (beat_in_descriptor == 0) begin
      descriptors_received++;
      if (frame_end_mem[descriptor])
        frame_sent_schedule(cycle);
    end
  endtask

  initial begin : descriptor_sink
    @(posedge clk);
    forever begin
      @(negedge clk);
      if (sink_hold)
        desc_ready = 1'b0;
      else if (cycle == sink_release_cycle)
        desc_ready = 1'b1;
      else if (expected_beat == sink_stop_beat)
        desc_ready = 1'b0;
      else if (sink_skip_armed && desc_valid === 1'b1 && desc_last === 1'b1 && flow_clean && beats_in_a_row >= 15) begin
        desc_ready = 1'b0;
        sink_skip_armed = 1'b0;
        skip_cycle = cycle;
      end else
        desc_ready = flow_step(sink_mode, sink_random, sink_run, sink_level, sink_long_budget);
      @(posedge strobe);
      if (desc_ready && desc_valid === 1'b1)
        take_beat();
    end
  end

  task automatic expect_beats(input int first_descriptor, input int end_descriptor);
    expected_beat = 8 * first_descriptor;
    expected_end = 8 * end_descriptor;
    beat_in_descriptor = 0;
  endtask

  // PORT MONITOR
  initial begin : port_monitor
    bit core_held;
    @(posedge clk);
    forever begin
      @(posedge strobe);
      descriptor_history[cycle % HISTORY] = descriptors_received;
      frame_history[cycle % HISTORY] = marker_frames;

      // waiting beats
      // A frame's last beat that waits commits nothing more while the wait is
      // short, because the next frame's first descriptor is at least 10 W + 14
      // slots behind its first pixel.
      if (desc_valid === 1'b1 && !desc_ready) begin
        if (!(frame_end_mem[expected_beat / 8] && beat_in_descriptor == 7))
          beat_wait_last = cycle;
        else if (lone_hold_from < 0)
          lone_hold_from = cycle;
        else if (cycle - lone_hold_from > LONE_HOLD_MAX)
          beat_wait_last = cycle;
        flow_clean = 1'b0;
      end else begin
        lone_hold_from = -1;
      end
      if (desc_valid !== 1'b1)
        flow_clean = 1'b1;
      beats_in_a_row = desc_valid === 1'b1 && desc_ready ? beats_in_a_row + 1 : 0;
      beat_wait_history[cycle % HISTORY] = beat_wait_last;
      take_history[cycle % HISTORY] = desc_valid === 1'b1 && desc_ready;
      if (reset_seen) begin
        core_held = (!rst_n && fall_edges >= 3) || (rst_n && rise_edges <= 4);
        if ($isunknown(pix_ready) || $isunknown(desc_valid))
          fail($sformatf("pix_ready %b or desc_valid %b unknown after reset", pix_ready, desc_valid));
        if (core_held && pix_ready)
          fail("pix_ready high in core reset");
        if (core_held && desc_valid)
          fail("desc_valid high in core reset");
        if (rst_n && rise_edges == 5 && pix_ready !== 1'b1)
          fail("pix_ready did not rise after the fifth clk edge after the reset");
        if (desc_valid === 1'b1 && $isunknown({desc_data, desc_last, desc_x, desc_y}))
          fail("descriptor beat holds unknown bits");
        if (stall_pending && !(!rst_n && fall_edges >= 1)) begin
          if (desc_valid !== 1'b1)
            fail("desc_valid fell before the stalled beat was taken");
          else if (desc_data !== stall_data || desc_last !== stall_last || desc_x !== stall_x || desc_y !== stall_y)
            fail("stalled beat changed before it was taken");
        end
        if (marker_state == MARK_DROP && cycle - drop_start_cycle > DROP_GRACE && rst_n && pix_ready !== 1'b1)
          fail("pix_ready low while input is dropped after a marker error");
        if (idle_check && cycle >= idle_check_from && pix_ready !== 1'b1)
          fail("pix_ready low while the engine is idle");
        stall_pending = rst_n && desc_valid === 1'b1 && !desc_ready;
        stall_data = desc_data;
        stall_last = desc_last;
        stall_x = desc_x;
        stall_y = desc_y;
      end
    end
  end

  // WARP GRID
  initial begin : warp_grid
    @(posedge clk);
    forever begin
      @(negedge clk);
      warp_previous = warp_grid_in;
      if (warp_every_cycle || cycle % 64 == 0)
        warp_grid_in = {xorshift(warp_random), xorshift(warp_random), xorshift(warp_random)};
      @(posedge strobe);
      if (cycle > 2 && warp_grid_out !== warp_previous)
        fail($sformatf("warp_grid_out %024h, expected %024h", warp_grid_out, warp_previous));
    end
  end

  // WATCHDOG
  initial begin : watchdog
    @(posedge clk);
    forever begin
      @(negedge clk);
      if (cycle > watchdog_limit) begin
        fail($sformatf("watchdog: test %s still running after %0d cycles", test_name, watchdog_limit));
        finish_run();
      end
    end
  end

  // COUNTER POLLER
  // A core counter read while traffic flows must lie between the count of
  // COUNTER_LAG cycles before the address was taken and the count when the
  // data returned.
  task automatic poll_counter(input logic [7:0] address, input int modulus);
    int low;
    int high;
    int value;
    axi_read(address);
    if (address == ADDR_DESCRIPTORS) begin
      low = descriptor_history[(read_address_cycle - COUNTER_LAG) % HISTORY];
      high = descriptors_received;
    end else begin
      low = frame_history[(read_address_cycle - COUNTER_LAG) % HISTORY];
      high = marker_frames;
    end
    value = int'(read_result);
    if ($isunknown(read_result) || value < low % modulus || value > high % modulus)
      fail($sformatf("%s read %0d during traffic, expected %0d to %0d",
                     register_name(address), read_result, low, high));
  endtask

  initial begin : counter_poller
    @(posedge clk);
    forever begin
      @(negedge clk);
      if (poll_enable && cycle > COUNTER_LAG + 16) begin
        poll_busy = 1'b1;
        poll_counter(ADDR_DESCRIPTORS, 1 << 30);
        poll_counter(ADDR_FRAMES, 1 << 16);
        check_register(ADDR_MARKER_ERRORS, "during traffic");
        if (poll_status)
          check_register(ADDR_STATUS, "during traffic");
        wait_cycles(pick(poll_random, 20, 300));
        poll_busy = 1'b0;
      end
    end
  end

  task automatic stop_polling();
    poll_enable = 1'b0;
    while (poll_busy)
      @(negedge clk);
  endtask

  // RESETS
  task automatic bring_up();
    wait_cycles(12);
    s_axi_aresetn = 1'b1;
    wait_cycles(4);
    rst_n = 1'b1;
    while (rise_edges < 6)
      @(negedge clk);
    sink_hold = 1'b0;
  endtask

  // The matcher shares the core reset, so it drops its ready and the partial
  // descriptor with it. A frame's last beat taken up to four cycles before
  // rst_n falls may or may not set FRAME_SENT.
  task automatic core_reset_assert();
    @(negedge clk);
    foreach (frame_sent_events[i])
      if (frame_sent_events[i].kind == SENT_SET && frame_sent_events[i].beat_cycle >= cycle - 4)
        frame_sent_events[i].kind = SENT_FREE;
    rst_n = 1'b0;
    source_hold = 1'b1;
    pix_valid = 1'b0;
    sink_hold = 1'b1;
    desc_ready = 1'b0;
    $display("core reset at cycle %0d, descriptor %0d, beat %0d", cycle, expected_beat / 8, beat_in_descriptor);
    expected_beat -= beat_in_descriptor;
    beat_in_descriptor = 0;
    marker_state = MARK_IDLE;
    marker_errors = 0;
    marker_frames = 0;
    descriptors_received = 0;
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    rst_n = 1'b1;
    while (rise_edges < 6)
      @(negedge clk);
    sink_hold = 1'b0;
  endtask

  task automatic core_reset_pulse();
    core_reset_assert();
    wait_cycles(10);
    core_reset_release();
    source_hold = 1'b0;
  endtask

  task automatic axi_reset_pulse();
    axi_align();
    s_axi_aresetn = 1'b0;
    repeat (3)
      axi_next();
    s_axi_aresetn = 1'b1;
    model_axi_reset();
    axi_next();
  endtask

  // Restart the source on a whole frame while the core is held in reset, so
  // that the first word waits at the port for the first cycle pix_ready allows.
  task automatic restart_in_reset(input int first_pixel, input int end_pixel, input int first_descriptor,
                                  input int end_descriptor, input int hold);
    wait_cycles(4);
    source_index = first_pixel;
    source_end = end_pixel;
    source_taken = 1'b0;
    first_after_reset_pending = 1'b1;
    expect_beats(first_descriptor, end_descriptor);
    source_hold = 1'b0;
    wait_cycles(hold);
    core_reset_release();
    check_counters("after the core reset");
    check_register(ADDR_FRAME_SIZE, "after the core reset");
    check_register(ADDR_STRIP_WIDTH, "after the core reset");
    check_register(ADDR_CLIP_LEVEL, "after the core reset");
    wait_pixels(first_pixel + 1);
    if (first_after_reset_edges != 5)
      fail($sformatf("first pixel after the core reset taken %0d edges after the release, expected 6",
                     first_after_reset_edges + 1));
  endtask

  // STREAM RUNS
  // The bench's marker model must agree with the counts stored in the case before the registers
  // are read against it.
  task automatic check_model_counts(input int errors, input int frames, input string what);
    if (marker_errors != errors)
      fail($sformatf("bench model counted %0d marker errors %s, expected %0d", marker_errors, what, errors));
    if (marker_frames != frames)
      fail($sformatf("bench model counted %0d frames %s, expected %0d", marker_frames, what, frames));
  endtask

  task automatic finish_stream(input int tail_cycles, input int errors, input int frames);
    wait_pixels(source_end);
    wait_descriptors();
    wait_cycles(tail_cycles);
    stop_polling();
    check_model_counts(errors, frames, "at the end");
    check_counters("at the end");
  endtask

  task automatic start_stream(input string name, input flow_mode_t source_flow, input flow_mode_t sink_flow);
    load_case(name);
    bring_up();
    program_geometry();
    source_mode = source_flow;
    sink_mode = sink_flow;
    expect_beats(0, case_descriptors);
    source_index = 0;
    source_end = case_pixels;
    source_hold = 1'b0;
  endtask

  task automatic run_workload();
    real rate;
    watchdog_limit = 400000;
    start_stream("strips", FLOW_ALWAYS, FLOW_ALWAYS);
    poll_enable = 1'b1;
    finish_stream(4000, case_marker_errors, case_frames_completed);
    rate = pixels_accepted / ((last_pixel_cycle - first_pixel_cycle) * period_ns / 1000.0);
    $display("%0d pixels taken in %0d cycles", pixels_accepted, last_pixel_cycle - first_pixel_cycle);
    $display("FIGURE pixel_rate_mps %0.1f", rate);
  endtask

  task automatic run_ready_toggle();
    watchdog_limit = 600000;
    start_stream("strips", FLOW_ALWAYS, FLOW_TOGGLE);
    poll_enable = 1'b1;
    finish_stream(4000, case_marker_errors, case_frames_completed);
  endtask

  task automatic run_wide();
    watchdog_limit = 400000;
    start_stream("wide", FLOW_LIGHT, FLOW_LIGHT);
    finish_stream(4000, case_marker_errors, case_frames_completed);
  endtask

  // Geometry written in the middle of a frame must not reach it. The real
  // geometry is restored before the next frame start is offered.
  task automatic run_gaps();
    watchdog_limit = 600000;
    source_long_budget = 10;
    sink_long_budget = 10;
    start_stream("strips", FLOW_RANDOM, FLOW_RANDOM);
    for (int frame = 0; frame < case_frames; frame++) begin
      source_end = (frame + 1) * frame_pixels;
      wait_pixels(frame * frame_pixels + frame_pixels / 2);
      register_write(ADDR_FRAME_SIZE, 32'h0020_0100, 4'hF, pick(sequence_random, 0, 3), 0, pick(sequence_random, 0, 5));
      register_write(ADDR_STRIP_WIDTH, 32'd32, 4'hF, 0, pick(sequence_random, 0, 3));
      register_write(ADDR_CLIP_LEVEL, 32'd1, 4'h3);
      wait_pixels(source_end);
      program_geometry();
    end
    finish_stream(4000, case_marker_errors, case_frames_completed);
  endtask

  task automatic run_idle();
    watchdog_limit = 200000;
    start_stream("single", FLOW_ALWAYS, FLOW_ALWAYS);
    wait_pixels(case_pixels);
    idle_check_from = cycle + 64;
    idle_check = 1'b1;
    while (expected_beat < expected_end && cycle < last_pixel_cycle + 20000)
      @(negedge clk);
    if (expected_beat < expected_end)
      fail($sformatf("only %0d of %0d descriptors left within 20000 cycles of the last pixel",
                     expected_beat / 8, expected_end / 8));
    while (cycle < last_pixel_cycle + 40000)
      @(negedge clk);
    check_model_counts(case_marker_errors, case_frames_completed, "after the idle time");
    check_counters("after the idle time");
    idle_check = 1'b0;
  endtask

  task automatic run_core_reset();
    int hold;
    watchdog_limit = 400000;
    start_stream("strips", FLOW_ALWAYS, FLOW_LIGHT);
    if (case_frames < 2)
      fail("the core reset test needs a case of two frames");

    // first frame, cut with descriptors in the lanes
    expect_beats(0, frame_descriptors);
    source_end = frame_pixels;
    wait_received(pick(sequence_random, 10, frame_descriptors / 2));
    wait_cycles(pick(sequence_random, 0, 40));
    core_reset_assert();
    hold = pick(sequence_random, 4, 30);
    restart_in_reset(frame_pixels, 2 * frame_pixels, frame_descriptors, 2 * frame_descriptors, hold);

    // second frame, cut while a beat waits for desc_ready
    wait_received(pick(sequence_random, 10, frame_descriptors / 2));
    sink_hold = 1'b1;
    @(posedge strobe);
    while (desc_valid !== 1'b1)
      @(posedge strobe);
    wait_cycles(pick(sequence_random, 1, 20));
    if (desc_valid !== 1'b1)
      fail("no beat stalled before the core reset");
    core_reset_assert();
    hold = pick(sequence_random, 4, 30);
    restart_in_reset(0, frame_pixels, 0, frame_descriptors, hold);

    finish_stream(4000, 0, 1);
  endtask

  task automatic axi_reset_write_pending();
    bit address_done;
    bit data_done;
    int step;
    axi_align();
    axi_active = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    s_axi_awaddr = ADDR_CLIP_LEVEL;
    s_axi_wdata = 32'h0000_1234;
    s_axi_wstrb = 4'hF;
    s_axi_bready = 1'b0;
    step = 0;
    forever begin
      s_axi_awvalid = !address_done;
      s_axi_wvalid = !data_done;
      @(posedge axi_strobe);
      if (address_done && data_done && s_axi_bvalid === 1'b1)
        break;
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        data_done = 1'b1;
      axi_next();
      step++;
      if (step > AXI_TIMEOUT) begin
        fail("no write response to hold over the AXI reset");
        break;
      end
    end
    axi_next();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_aresetn = 1'b0;
    axi_next();
    @(posedge axi_strobe);
    if (s_axi_bvalid !== 1'b0)
      fail("write response still pending after the AXI reset was sampled");
    axi_next();
    s_axi_aresetn = 1'b1;
    axi_next();
    axi_active = 1'b0;
    model_axi_reset();
    axi_expect_immediate = 1'b1;
    register_write(ADDR_STRIP_WIDTH, 32'(case_strip_width));
    check_geometry_registers("after the AXI reset");
  endtask

  task automatic axi_reset_read_pending();
    int step;
    axi_align();
    axi_active = 1'b1;
    s_axi_araddr = ADDR_FRAME_SIZE;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b0;
    step = 0;
    forever begin
      @(posedge axi_strobe);
      if (!s_axi_arvalid && s_axi_rvalid === 1'b1)
        break;
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        axi_next();
        s_axi_arvalid = 1'b0;
      end else begin
        axi_next();
      end
      step++;
      if (step > AXI_TIMEOUT) begin
        fail("no read response to hold over the AXI reset");
        break;
      end
    end
    axi_next();
    s_axi_aresetn = 1'b0;
    axi_next();
    @(posedge axi_strobe);
    if (s_axi_rvalid !== 1'b0)
      fail("read response still pending after the AXI reset was sampled");
    axi_next();
    s_axi_aresetn = 1'b1;
    axi_next();
    axi_active = 1'b0;
    model_axi_reset();
    axi_expect_immediate = 1'b1;
    check_register(ADDR_CLIP_LEVEL, "in the first cycle after the AXI reset");
    check_geometry_registers("after the AXI reset");
  endtask

  task automatic run_axi_reset();
    watchdog_limit = 500000;
    start_stream("strips", FLOW_LIGHT, FLOW_LIGHT);

    // write response pending in the first frame
    source_end = frame_pixels;
    wait_pixels(frame_pixels / 3);
    axi_reset_write_pending();
    program_geometry();
    wait_pixels(frame_pixels);

    // read response pending in the second frame
    source_end = case_pixels;
    wait_pixels(frame_pixels + frame_pixels / 2);
    axi_reset_read_pending();

    finish_stream(4000, case_marker_errors, case_frames_completed);
  endtask

  task automatic run_markers();
    int extra;
    watchdog_limit = 500000;
    start_stream("markers", FLOW_ALWAYS, FLOW_LIGHT);
    wait_pixels(case_pixels);
    wait_descriptors();
    wait_cycles(4000);
    check_model_counts(case_marker_errors, case_frames_completed, "in the markers case");
    check_counters("after the markers case");

    // core reset keeps STATUS and clears the counters
    core_reset_pulse();
    check_counters("after the core reset");
    check_register(ADDR_FRAME_SIZE, "after the core reset");
    check_register(ADDR_STRIP_WIDTH, "after the core reset");
    check_register(ADDR_CLIP_LEVEL, "after the core reset");

    // write one to clear
    register_write(ADDR_STATUS, 32'h0000_0000);
    check_register(ADDR_STATUS, "after writing zero");
    register_write(ADDR_STATUS, 32'hFFFF_FFFE);
    check_register(ADDR_STATUS, "after writing ones above bit 0");
    register_write(ADDR_STATUS, 32'h0000_0001, 4'b1110);
    check_register(ADDR_STATUS, "after writing one without its byte strobe");
    register_write(ADDR_STATUS, 32'h0000_0001);
    check_register(ADDR_STATUS, "after writing one");

    // a frame start twice, then bits 15:14 set, then words that are dropped
    extra = case_pixels;
    pixel_mem[extra] = pixel_mem[0];
    pixel_mem[extra + 1] = pixel_mem[0];
    pixel_mem[extra + 2] = pixel_mem[1] | 16'h4000;
    for (int index = 3; index < 64; index++)
      pixel_mem[extra + index] = pixel_mem[index - 1];
    expect_beats(case_descriptors, case_descriptors);
    source_end = extra + 64;
    wait_pixels(source_end);
    wait_cycles(2000);
    if (marker_errors != 2)
      fail($sformatf("bench model counted %0d marker errors in the extra words, expected 2", marker_errors));
    check_counters("after the extra words");

    // AXI reset clears STATUS and the geometry, not the core counters
    axi_reset_pulse();
    check_all_registers("after the AXI reset");
  endtask

  // REGISTER TESTS
  task automatic write_behind_pending_response(input logic [7:0] first_address, input logic [31:0] first_data,
                                               input logic [7:0] second_address, input logic [31:0] second_data,
                                               input int hold);
    bit first_address_done;
    bit first_data_done;
    bit first_response_done;
    bit second_address_done;
    bit second_data_done;
    bit second_response_done;
    bit first_pending;
    bit second_taken;
    int waited;
    int step;
    axi_align();
    axi_active = 1'b1;
    first_address_done = 1'b0;
    first_data_done = 1'b0;
    first_response_done = 1'b0;
    second_address_done = 1'b0;
    second_data_done = 1'b0;
    second_response_done = 1'b0;
    waited = 0;
    step = 0;
    while (!second_response_done) begin
      if (!(first_address_done && first_data_done)) begin
        s_axi_awvalid = !first_address_done;
        s_axi_awaddr = first_address;
        s_axi_wvalid = !first_data_done;
        s_axi_wdata = first_data;
        s_axi_wstrb = 4'hF;
        s_axi_bready = 1'b0;
      end else begin
        s_axi_awvalid = !second_address_done;
        s_axi_awaddr = second_address;
        s_axi_wvalid = !second_data_done;
        s_axi_wdata = second_data;
        s_axi_bready = first_response_done || waited >= hold;
      end
      @(posedge axi_strobe);
      first_pending = first_address_done && first_data_done && !first_response_done && s_axi_bvalid === 1'b1;
      second_taken = first_address_done && first_data_done
                     && ((s_axi_awvalid && s_axi_awready === 1'b1) || (s_axi_wvalid && s_axi_wready === 1'b1));
      if (first_pending)
        waited++;
      if (second_taken && !first_response_done && !(first_pending && s_axi_bready))
        fail("second write taken before the first response");
      if (first_response_done && second_address_done && second_data_done && s_axi_bvalid === 1'b1)
        second_response_done = 1'b1;
      if (first_pending && s_axi_bready)
        first_response_done = 1'b1;
      if (!(first_address_done && first_data_done)) begin
        if (s_axi_awvalid && s_axi_awready === 1'b1)
          first_address_done = 1'b1;
        if (s_axi_wvalid && s_axi_wready === 1'b1)
          first_data_done = 1'b1;
      end else begin
        if (s_axi_awvalid && s_axi_awready === 1'b1)
          second_address_done = 1'b1;
        if (s_axi_wvalid && s_axi_wready === 1'b1)
          second_data_done = 1'b1;
      end
      axi_next();
      step++;
      if (step > AXI_TIMEOUT) begin
        fail("two writes behind a held response did not finish");
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    axi_active = 1'b0;
    if (waited < hold)
      fail("first write response was not held");
    model_register_write(first_address, first_data, 4'hF);
    model_register_write(second_address, second_data, 4'hF);
  endtask

  // Read and write of one register. The read is offered read_delay cycles after the start, or with a
  // negative read_delay in the cycle right after the later of the write's address and data was taken.
  // A read taken at or before that edge returns the old value, and a later one the new value.
  task automatic write_and_read(input logic [7:0] address, input logic [31:0] data, input int address_delay,
                                input int data_delay, input int read_delay);
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] value;
    bit address_done;
    bit data_done;
    bit response_done;
    bit read_address_done;
    bit read_done;
    int write_step;
    int read_step;
    int step;
    old_value = expected_register(address);
    model_register_write(address, data, 4'hF);
    new_value = expected_register(address);
    axi_align();
    axi_active = 1'b1;
    address_done = 1'b0;
    data_done = 1'b0;
    response_done = 1'b0;
    read_address_done = 1'b0;
    read_done = 1'b0;
    write_step = -1;
    read_step = -1;
    step = 0;
    while (!(response_done && read_done)) begin
      s_axi_awvalid = !address_done && step >= address_delay;
      s_axi_awaddr = address;
      s_axi_wvalid = !data_done && step >= data_delay;
      s_axi_wdata = data;
      s_axi_wstrb = 4'hF;
      s_axi_bready = 1'b1;
      s_axi_arvalid = !read_address_done && (read_delay >= 0 ? step >= read_delay : write_step >= 0);
      s_axi_araddr = address;
      s_axi_rready = 1'b1;
      @(posedge axi_strobe);

      // responses
      if (write_step >= 0 && step == write_step + 1 && s_axi_bvalid !== 1'b1)
        fail($sformatf("write response to %s not valid in the cycle after the write was taken",
                       register_name(address)));
      if (read_step >= 0 && step == read_step + 1 && s_axi_rvalid !== 1'b1)
        fail($sformatf("read data of %s not valid in the cycle after its address was taken", register_name(address)));
      if (s_axi_bvalid === 1'b1 && write_step < 0)
        fail($sformatf("write response to %s before its address and data were taken", register_name(address)));
      if (s_axi_rvalid === 1'b1 && read_step < 0)
        fail($sformatf("read data of %s before its address was taken", register_name(address)));
      if (s_axi_bvalid === 1'b1 && write_step >= 0)
        response_done = 1'b1;
      if (s_axi_rvalid === 1'b1 && read_step >= 0 && !read_done) begin
        read_done = 1'b1;
        value = s_axi_rdata;
      end

      // handshakes at the coming edge
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        data_done = 1'b1;
      if (address_done && data_done && write_step < 0)
        write_step = step;
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        read_address_done = 1'b1;
        read_step = step;
      end

      axi_next();
      step++;
      if (step > AXI_TIMEOUT) begin
        fail("write and read of one register did not finish");
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    axi_active = 1'b0;
    if (read_step <= write_step && value !== old_value)
      fail($sformatf("%s read 0x%08h, taken with the write or before it, expected the old value 0x%08h",
                     register_name(address), value, old_value));
    if (read_step > write_step && value !== new_value)
      fail($sformatf("%s read 0x%08h, taken %0d cycles after the write, expected the new value 0x%08h",
                     register_name(address), value, read_step - write_step, new_value));
  endtask

  task automatic run_registers();
    logic [7:0] address;
    logic [7:0] unmapped [7];
    logic [7:0] geometry [3];
    watchdog_limit = 50000;
    warp_every_cycle = 1'b1;
    unmapped = '{8'h1C, 8'h20, 8'h24, 8'h40, 8'h80, 8'hC0, 8'hFC};
    geometry = '{ADDR_FRAME_SIZE, ADDR_STRIP_WIDTH, ADDR_CLIP_LEVEL};
    bring_up();

    // reset values
    check_all_registers("after reset");
    foreach (unmapped[i])
      check_register(unmapped[i], "after reset");

    // byte strobes and the order of address and data
    for (int index = 0; index < 48; index++) begin
      address = geometry[pick(sequence_random, 0, 2)];
      case (index % 3)
        0: register_write(address, xorshift(sequence_random), 4'(pick(sequence_random, 0, 15)), 0, 0,
                          pick(sequence_random, -1, 3));
        1: register_write(address, xorshift(sequence_random), 4'(pick(sequence_random, 0, 15)),
                          0, pick(sequence_random, 1, 5), pick(sequence_random, -1, 3));
        default: register_write(address, xorshift(sequence_random), 4'(pick(sequence_random, 0, 15)),
                                pick(sequence_random, 1, 5), 0, pick(sequence_random, -1, 3));
      endcase
      if (pick(sequence_random, 0, 1) == 1)
        check_register(address, "after a strobed write");
    end
    check_all_registers("after strobed writes");

    // read-only and unmapped addresses ignore writes
    register_write(ADDR_MARKER_ERRORS, 32'hFFFF_FFFF);
    register_write(ADDR_DESCRIPTORS, 32'hFFFF_FFFF);
    register_write(ADDR_FRAMES, 32'hFFFF_FFFF);
    foreach (unmapped[i])
      register_write(unmapped[i], 32'hFFFF_FFFF);
    register_write(ADDR_STATUS, 32'hFFFF_FFFF);
    check_all_registers("after writes to read-only and unmapped addresses");
    foreach (unmapped[i])
      check_register(unmapped[i], "after writes");

    // a second write waits for the first response
    write_behind_pending_response(ADDR_FRAME_SIZE, 32'h0123_0456, ADDR_STRIP_WIDTH, 32'd100, 6);
    check_register(ADDR_FRAME_SIZE, "after a write behind a held response");
    check_register(ADDR_STRIP_WIDTH, "after a write behind a held response");
    write_behind_pending_response(ADDR_CLIP_LEVEL, 32'd777, ADDR_CLIP_LEVEL, 32'd4242, 3);
    check_register(ADDR_CLIP_LEVEL, "after two writes to one register");

    // read and write of one register together
    write_and_read(ADDR_CLIP_LEVEL, 32'd9999, 0, 0, 0);
    write_and_read(ADDR_FRAME_SIZE, 32'h0200_0300, 1, 1, 0);
    write_and_read(ADDR_STRIP_WIDTH, 32'd77, 0, 0, 1);
    write_and_read(ADDR_STRIP_WIDTH, 32'd200, 0, 0, 4);
    write_and_read(ADDR_CLIP_LEVEL, 32'd4321, 0, 2, 2);
    write_and_read(ADDR_FRAME_SIZE, 32'h0155_0321, 3, 0, 3);

    // a read in the cycle after the write, for each order of address and data
    write_and_read(ADDR_CLIP_LEVEL, 32'd1357, 0, 0, -1);
    write_and_read(ADDR_FRAME_SIZE, 32'h0111_0222, 0, 2, -1);
    write_and_read(ADDR_STRIP_WIDTH, 32'd150, 3, 0, -1);
    check_all_registers("after reads beside writes");

    // back-to-back accesses with held responses
    for (int index = 0; index < 24; index++) begin
      address = geometry[pick(sequence_random, 0, 2)];
      if (pick(sequence_random, 0, 1) == 1)
        register_write(address, xorshift(sequence_random), 4'hF, 0, 0, pick(sequence_random, -1, 4));
      else
        axi_read(address, 0, pick(sequence_random, -1, 4));
      if (address == ADDR_CLIP_LEVEL)
        check_register(address, "back to back");
    end
    check_all_registers("after back-to-back accesses");

    // core reset keeps the registers, AXI reset restores them
    core_reset_pulse();
    check_all_registers("after a core reset");
    axi_reset_pulse();
    check_all_registers("after an AXI reset");
    foreach (unmapped[i])
      check_register(unmapped[i], "after an AXI reset");
  endtask

  // FRAME SENT STREAMS
  task automatic program_frame_geometry(input int frame);
    register_write(ADDR_FRAME_SIZE, {6'd0, 10'(stream_height[frame]), 5'd0, 11'(stream_width[frame])});
    register_write(ADDR_STRIP_WIDTH, 32'(stream_strip[frame]));
    register_write(ADDR_CLIP_LEVEL, 32'(stream_clip[frame]));
    check_register(ADDR_FRAME_SIZE, "after programming");
    check_register(ADDR_STRIP_WIDTH, "after programming");
    check_register(ADDR_CLIP_LEVEL, "after programming");
  endtask

  task automatic start_frames(input flow_mode_t source_flow, input flow_mode_t sink_flow);
    bring_up();
    check_register(ADDR_STATUS, "after reset");
    program_frame_geometry(0);
    source_mode = source_flow;
    sink_mode = sink_flow;
    expect_beats(0, stream_descriptors);
    source_index = 0;
    source_end = stream_pixels;
    source_hold = 1'b0;
    poll_status = 1'b1;
    poll_enable = 1'b1;
  endtask

  // next frame's geometry, once this frame's start was taken
  task automatic program_next_geometry(input int frame);
    if (frame + 1 < stream_frames && !same_geometry(frame, frame + 1)) begin
      wait_pixels(stream_first_pixel[frame] + 1);
      stop_polling();
      program_frame_geometry(frame + 1);
      poll_enable = 1'b1;
    end
  endtask

  // Reads pause around a marker error, because STATUS and MARKER_ERRORS show
  // it a few cycles after the pixel.
  task automatic pause_polling_around(input int pixel);
    wait_pixels(pixel - 100);
    stop_polling();
    wait_pixels(pixel + 1);
    wait_cycles(32);
  endtask

  // FRAME ENDS
  function automatic void stop_at_frame_end(input int frame);
    sink_stop_beat = 8 * stream_last_descriptor(frame) + 7;
  endfunction

  task automatic wait_frame_end_held();
    last_progress_cycle = cycle;
    while (!(expected_beat == sink_stop_beat && desc_valid === 1'b1)) begin
      @(negedge clk);
      check_progress("the last beat of a frame");
    end
    held_from_cycle = cycle;
    held_pixels = pixels_accepted;
    stop_polling();
    wait_cycles(16);
    check_counters("while the last beat of a frame waits");
  endtask

  // The held beat is taken at the end of a cycle of the given parity.
  task automatic release_frame_end(input int parity, input bit next_enters);
    int release_cycle;
    while (cycle < held_from_cycle + END_HOLD)
      @(negedge clk);
    release_cycle = cycle + 2 + (cycle + parity) % 2;
    sink_release_cycle = release_cycle;
    while (cycle <= release_cycle)
      @(negedge clk);
    sink_stop_beat = -1;
    if (frame_end_cycle != release_cycle)
      fail($sformatf("the last beat of a frame was not taken at the end of cycle %0d", release_cycle));
    if (next_enters && pixels_accepted - held_pixels < ENTERED_MIN)
      fail($sformatf("%0d pixels of the next frame taken while the last beat of a frame waited, expected at least %0d",
                     pixels_accepted - held_pixels, ENTERED_MIN));
    $display("last beat of a frame taken at the end of cycle %0d, FRAME_SENT due at the end of cycle %0d",
             release_cycle, frame_sent_edge);
  endtask

  // A clear of FRAME_SENT (or of the bits in clear_bits) and a read offered at
  // the drive points before the edges that end clear_cycle and read_cycle (-1
  // for none), so that the idle slave takes each at its edge. The read's data
  // is left in read_result.
  task automatic access_at(input int clear_cycle, input int read_cycle, input logic [7:0] read_address,
                           input string what, input logic [31:0] clear_bits = FRAME_SENT_BIT);
    int first_cycle;
    bit address_done;
    bit data_done;
    bit response_done;
    bit read_address_done;
    bit read_done;
    int clear_taken;
    int read_taken;
    int step;
    logic [31:0] value;
    first_cycle = clear_cycle < 0 ? read_cycle : read_cycle < 0 ? clear_cycle
                : clear_cycle < read_cycle ? clear_cycle : read_cycle;
    if ((clear_cycle >= 0 && clear_cycle % 2 != 0) || (read_cycle >= 0 && read_cycle % 2 != 0))
      fail($sformatf("access planned for cycles %0d and %0d, which do not end in an s_axi_aclk edge",
                     clear_cycle, read_cycle));
    while (cycle < first_cycle - 1 || !(clk === 1'b0 && strobe === 1'b0))
      @(negedge clk);
    if (cycle != first_cycle - 1)
      fail($sformatf("access planned for the end of cycle %0d offered at cycle %0d", first_cycle, cycle));

    // handshakes
    axi_active = 1'b1;
    address_done = clear_cycle < 0;
    data_done = clear_cycle < 0;
    response_done = clear_cycle < 0;
    read_address_done = read_cycle < 0;
    read_done = read_cycle < 0;
    clear_taken = -1;
    read_taken = -1;
    value = '0;
    step = 0;
    while (!(response_done && read_done)) begin
      s_axi_awvalid = !address_done && cycle >= clear_cycle - 1;
      s_axi_awaddr = ADDR_STATUS;
      s_axi_wvalid = !data_done && cycle >= clear_cycle - 1;
      s_axi_wdata = clear_bits;
      s_axi_wstrb = 4'hF;
      s_axi_bready = 1'b1;
      s_axi_arvalid = !read_address_done && cycle >= read_cycle - 1;
      s_axi_araddr = read_address;
      s_axi_rready = 1'b1;
      @(posedge axi_strobe);
      if (clear_taken >= 0 && s_axi_bvalid === 1'b1)
        response_done = 1'b1;
      if (read_taken >= 0 && s_axi_rvalid === 1'b1 && !read_done) begin
        read_done = 1'b1;
        value = s_axi_rdata;
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        address_done = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        data_done = 1'b1;
      if (clear_cycle >= 0 && address_done && data_done && clear_taken < 0)
        clear_taken = cycle;
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        read_address_done = 1'b1;
        read_taken = cycle;
      end
      axi_next();
      step++;
      if (step > AXI_TIMEOUT) begin
        fail($sformatf("timed access %s not answered in %0d cycles", what, AXI_TIMEOUT));
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    axi_active = 1'b0;

    // checks
    if (clear_taken != clear_cycle)
      fail($sformatf("STATUS write planned for the end of cycle %0d taken at the end of cycle %0d",
                     clear_cycle, clear_taken));
    if (read_taken != read_cycle)
      fail($sformatf("%s read planned for the end of cycle %0d taken at the end of cycle %0d",
                     register_name(read_address), read_cycle, read_taken));
    if (clear_cycle >= 0) begin
      write_taken_cycle = clear_taken;
      model_register_write(ADDR_STATUS, clear_bits, 4'hF);
    end
    read_result = value;
    if (read_cycle >= 0 && read_address == ADDR_STATUS)
      check_status_value(value, read_taken, what);
    else if (read_cycle >= 0 && value !== expected_register(read_address))
      fail($sformatf("%s read 0x%08h, address taken at the end of cycle %0d, expected 0x%08h %s",
                     register_name(read_address), value, read_taken, expected_register(read_address), what));
  endtask

  // Restart on a whole frame while the core is held in reset. STATUS is read
  // in the reset and in the first s_axi_aclk cycle after rst_n rises. The
  // poller's history restarts at zero with the core counters.
  task automatic core_reset_restart(input int frame, input int hold);
    foreach (descriptor_history[i])
      descriptor_history[i] = 0;
    foreach (frame_history[i])
      frame_history[i] = 0;
    wait_cycles(4);
    source_index = stream_first_pixel[frame];
    source_end = stream_pixels;
    source_taken = 1'b0;
    first_after_reset_pending = 1'b1;
    expect_beats(stream_first_descriptor[frame], stream_descriptors);
    sink_stop_beat = -1;
    source_hold = 1'b0;
    wait_cycles(hold);
    check_register(ADDR_STATUS, "in the core reset");
    axi_align();
    rst_n = 1'b1;
    axi_expect_immediate = 1'b1;
    check_register(ADDR_STATUS, "in the first cycle after the core reset");
    while (rise_edges < 6)
      @(negedge clk);
    sink_hold = 1'b0;
    check_counters("after the core reset");
    wait_pixels(stream_first_pixel[frame] + 1);
    if (first_after_reset_edges != 5)
      fail($sformatf("first pixel after the core reset taken %0d edges after the release, expected 6",
                     first_after_reset_edges + 1));
  endtask

  // FRAME SENT RUNS
  // Frames 0 to 5 and 8 are single strips of 64 x 20, frames 6 and 7 three
  // strips of 144 x 24. The last beat of frames 0 to 7 waits at the port while
  // the next frame enters. Frame 8 ends as the sink takes it.
  task automatic run_frame_sent();
    int taken_before;
    watchdog_limit = 400000;
    load_stream("single");
    for (int copy = 0; copy < 5; copy++)
      append_case("single");
    append_case("strips");
    append_case("single");
    start_frames(FLOW_ALWAYS, FLOW_LIGHT);

    for (int frame = 0; frame < stream_frames - 1; frame++) begin
      stop_at_frame_end(frame);
      program_next_geometry(frame);
      wait_frame_end_held();
      case (frame)
        // read at the setting edge
        0, 6: begin
          release_frame_end(frame % 2, 1'b1);
          access_at(-1, frame_sent_edge, ADDR_STATUS, "at the edge that sets FRAME_SENT");
          access_at(-1, frame_sent_edge + 4, ADDR_STATUS, "after FRAME_SENT was set");
        end

        // byte strobes, then the setting edge at the other phase
        1: begin
          register_write(ADDR_STATUS, FRAME_SENT_BIT, 4'b1110);
          check_register(ADDR_STATUS, "after writing bit 1 without its byte strobe");
          register_write(ADDR_STATUS, ~FRAME_SENT_BIT);
          check_register(ADDR_STATUS, "after writing ones to every bit but bit 1");
          register_write(ADDR_STATUS, FRAME_SENT_BIT, 4'b0001);
          check_register(ADDR_STATUS, "after writing bit 1");
          release_frame_end(1, 1'b1);
          access_at(-1, frame_sent_edge, ADDR_STATUS, "at the edge that sets FRAME_SENT");
          access_at(-1, frame_sent_edge + 4, ADDR_STATUS, "after FRAME_SENT was set");
        end

        // read and clear at the edge after the setting edge
        2, 3: begin
          register_write(ADDR_STATUS, FRAME_SENT_BIT);
          check_register(ADDR_STATUS, "after writing bit 1");
          release_frame_end(frame % 2, 1'b1);
          access_at(frame_sent_edge + 2, frame_sent_edge + 2, ADDR_STATUS,
                    "at the edge after the one that sets FRAME_SENT, with a clear at that edge");
          access_at(-1, frame_sent_edge + 6, ADDR_STATUS, "after FRAME_SENT was cleared");
        end

        // clear at the setting edge, then DESCRIPTORS
        4, 5: begin
          register_write(ADDR_STATUS, FRAME_SENT_BIT);
          check_register(ADDR_STATUS, "after writing bit 1");
          release_frame_end(frame % 2, 1'b1);
          access_at(frame_sent_edge, frame_sent_edge + 2, ADDR_DESCRIPTORS,
                    "at the first edge that reads FRAME_SENT set");
          access_at(-1, frame_sent_edge + 6, ADDR_STATUS, "after a clear at the edge that set FRAME_SENT");
          if (frame == 5) begin
            register_write(ADDR_STATUS, FRAME_SENT_BIT);
            check_register(ADDR_STATUS, "after writing bit 1");
          end
        end

        // clear of the previous frame's FRAME_SENT one edge before the set
        default: begin
          release_frame_end(frame % 2, 1'b1);
          access_at(frame_sent_edge - 2, frame_sent_edge, ADDR_STATUS,
                    "at the edge that sets FRAME_SENT, after a clear at the edge before");
          access_at(-1, frame_sent_edge + 4, ADDR_STATUS, "after FRAME_SENT was set");
        end
      endcase
      if (frame + 2 < stream_frames)
        poll_enable = 1'b1;
    end

    // last beat taken without a hold
    register_write(ADDR_STATUS, FRAME_SENT_BIT);
    check_register(ADDR_STATUS, "after writing bit 1");
    taken_before = frame_end_cycle;
    last_progress_cycle = cycle;
    while (frame_end_cycle == taken_before) begin
      @(negedge clk);
      check_progress("the last beat of a frame");
    end
    $display("last beat of a frame taken at the end of cycle %0d, FRAME_SENT due at the end of cycle %0d",
             frame_end_cycle, frame_sent_edge);
    access_at(-1, frame_sent_edge, ADDR_STATUS, "at the edge that sets FRAME_SENT");
    access_at(-1, frame_sent_edge + 4, ADDR_STATUS, "after FRAME_SENT was set");

    finish_stream(4000, 0, stream_frames);
  endtask

  // Frames 0 to 3 are three strips of 144 x 24, frames 4 to 8 single strips of
  // 64 x 20. Frame 0 breaks on its last pixel, and frame 3 starts in the last
  // strip of frame 2.
  task automatic run_frame_sent_cuts();
    watchdog_limit = 500000;
    load_stream("strips");
    append_case("strips");
    for (int copy = 0; copy < 5; copy++)
      append_case("single");
    pixel_mem[stream_first_pixel[1] - 1] |= 16'h4000;
    cut_frame(0, stream_frame_pixels(0) - 1, 1'b0);
    cut_frame(2, 2 * stream_height[2] * stream_strip[2] + (stream_height[2] - 3) * stream_strip[2] + 40, 1'b1);
    start_frames(FLOW_ALWAYS, FLOW_LIGHT);

    // marker error in the last strip
    stop_at_frame_end(1);
    pause_polling_around(stream_first_pixel[1] - 1);
    poll_enable = 1'b1;
    wait_frame_end_held();
    release_frame_end(0, 1'b1);
    access_at(-1, frame_sent_edge + 2, ADDR_STATUS, "after FRAME_SENT was set");
    register_write(ADDR_STATUS, FRAME_SENT_BIT);
    check_register(ADDR_STATUS, "after writing bit 1");

    // frame start in the last strip
    stop_at_frame_end(3);
    poll_enable = 1'b1;
    pause_polling_around(stream_first_pixel[3]);
    program_frame_geometry(4);
    poll_enable = 1'b1;
    wait_frame_end_held();
    release_frame_end(1, 1'b1);
    access_at(-1, frame_sent_edge, ADDR_STATUS, "at the edge that sets FRAME_SENT");
    access_at(-1, frame_sent_edge + 4, ADDR_STATUS, "after FRAME_SENT was set");
    register_write(ADDR_STATUS, MARKER_ERROR_BIT);
    check_register(ADDR_STATUS, "after writing bit 0");

    // core reset in the middle of a frame
    poll_enable = 1'b1;
    wait_pixels(stream_first_pixel[4] + stream_frame_pixels(4) / 2);
    stop_polling();
    core_reset_assert();
    core_reset_restart(5, 20);

    // core reset while the last beat of a frame waits
    register_write(ADDR_STATUS, FRAME_SENT_BIT);
    check_register(ADDR_STATUS, "after writing bit 1");
    stop_at_frame_end(5);
    poll_enable = 1'b1;
    wait_frame_end_held();
    core_reset_assert();
    core_reset_restart(6, 20);

    stop_at_frame_end(6);
    poll_enable = 1'b1;
    wait_frame_end_held();
    release_frame_end(0, 1'b1);
    access_at(-1, frame_sent_edge + 2, ADDR_STATUS, "after FRAME_SENT was set");

    // AXI reset in the middle of a frame
    poll_enable = 1'b1;
    wait_pixels(stream_first_pixel[7] + stream_frame_pixels(7) / 2);
    stop_polling();
    axi_reset_pulse();
    axi_expect_immediate = 1'b1;
    check_register(ADDR_STATUS, "in the first cycle after the AXI reset");
    check_geometry_registers("after the AXI reset");
    program_frame_geometry(8);
    stop_at_frame_end(7);
    poll_enable = 1'b1;
    wait_frame_end_held();
    release_frame_end(1, 1'b1);
    access_at(-1, frame_sent_edge, ADDR_STATUS, "at the edge that sets FRAME_SENT");
    access_at(-1, frame_sent_edge + 4, ADDR_STATUS, "after FRAME_SENT was set");

    // last beat of a frame taken in the AXI reset
    register_write(ADDR_STATUS, FRAME_SENT_BIT);
    check_register(ADDR_STATUS, "after writing bit 1");
    stop_at_frame_end(8);
    poll_enable = 1'b1;
    wait_frame_end_held();
    axi_align();
    s_axi_aresetn = 1'b0;
    release_frame_end(0, 1'b0);
    repeat (8)
      axi_next();
    s_axi_aresetn = 1'b1;
    axi_next();
    model_axi_reset();
    check_register(ADDR_STATUS, "after the last beat of a frame was taken in the AXI reset");

    finish_stream(4000, 0, 3);
  endtask

  // FRAME SENT EDGES
  task automatic wait_until(input int target_cycle);
    while (cycle < target_cycle)
      @(negedge clk);
  endtask

  // Reads of up to four registers, the first address in the lowest byte, at
  // first_cycle and every four cycles after it, as close as the slave takes
  // reads.
  task automatic reads_from(input int first_cycle, input int count, input logic [31:0] addresses,
                            input string what);
    for (int index = 0; index < count; index++)
      access_at(-1, first_cycle + 4 * index, addresses[8 * index +: 8], what);
  endtask

  task automatic wait_frame_end_after(input int since, input int limit, input string what);
    last_progress_cycle = cycle;
    while (frame_end_cycle <= since && cycle < since + limit)
      @(negedge clk);
    if (frame_end_cycle <= since) begin
      fail($sformatf("no last beat of a frame taken within %0d cycles of cycle %0d %s", limit, since, what));
      finish_run();
    end
  endtask

  // The source stops at the end of the frame, so that nothing follows the
  // held beat.
  task automatic hold_frame_end(input int frame);
    stop_at_frame_end(frame);
    source_end = frame + 1 < stream_frames ? stream_first_pixel[frame + 1] : stream_pixels;
    wait_frame_end_held();
  endtask

  // Frames 0 to 3 are three strips of 144 x 24, frames 4 to 6 single strips
  // of 64 x 20. Frame 1 starts with a frame start whose bit 13 is wrong, and
  // frame 3 has bits 15:14 set on its second pixel, both while the last strip
  // of the frame before flushes. Frames 5 and 6 end with FRAME_SENT still set
  // by frame 4, and after frame 6 the bit is cleared with no frame to follow.
  task automatic run_frame_sent_edges();
    int errors_before;
    int frames_before;
    int last_pixel;
    string what;
    watchdog_limit = cycle + 300000;
    errors_before = marker_errors;
    frames_before = marker_frames;
    load_stream("strips");
    append_case("strips");
    for (int copy = 0; copy < 3; copy++)
      append_case("single");
    pixel_mem[stream_first_pixel[1]] ^= 16'h2000;
    pixel_mem[stream_first_pixel[3] + 1] |= 16'h4000;
    cut_frame(1, 0, 1'b0);
    cut_frame(3, 1, 1'b0);
    start_frames(FLOW_ALWAYS, FLOW_ALWAYS);
    source_end = stream_first_pixel[4];
    stop_polling();
    register_write(ADDR_STATUS, FRAME_SENT_BIT | MARKER_ERROR_BIT);
    check_register(ADDR_STATUS, "after writing bits 0 and 1");

    // marker error after the last pixel of frames 0 and 2
    for (int frame = 0; frame <= 2; frame += 2) begin
      what = frame == 0 ? "after a frame start whose check failed right after the last pixel"
                        : "after an error on the second pixel of the next frame";
      wait_pixels(stream_first_pixel[frame + 1]);
      last_pixel = last_pixel_cycle;
      wait_frame_end_after(last_pixel, 20000, what);
      if (marker_errors != errors_before + 1 + frame / 2)
        fail($sformatf("bench model counted %0d marker errors %s, expected %0d", marker_errors, what,
                       errors_before + 1 + frame / 2));
      else if (drop_start_cycle <= last_pixel || drop_start_cycle >= frame_end_cycle)
        fail($sformatf("marker error at cycle %0d not between the last pixel (cycle %0d) and the last beat (cycle %0d) of frame %0d",
                       drop_start_cycle, last_pixel, frame_end_cycle, frame));
      $display("frame %0d: last pixel at cycle %0d, marker error at cycle %0d, last beat at cycle %0d",
               frame, last_pixel, drop_start_cycle, frame_end_cycle);
      reads_from(frame_sent_edge, 3, {8'd0, ADDR_MARKER_ERRORS, ADDR_STATUS, ADDR_STATUS},
                 {"from the edge that sets FRAME_SENT, ", what});
      register_write(ADDR_STATUS, FRAME_SENT_BIT | MARKER_ERROR_BIT);
      check_register(ADDR_STATUS, "after writing bits 0 and 1");
    end

    // geometry of frame 4 once the words of frame 3 are dropped
    wait_pixels(stream_first_pixel[4]);
    program_frame_geometry(4);
    source_end = stream_pixels;

    // FRAME_SENT set by frame 4 and read at the setting edges of frames 5 and 6
    wait_frame_end_after(cycle, 20000, "of frame 4");
    reads_from(frame_sent_edge, 2, {16'd0, ADDR_STATUS, ADDR_STATUS}, "at and after the edge that sets FRAME_SENT");
    for (int frame = 5; frame <= 6; frame++) begin
      stop_at_frame_end(frame);
      wait_frame_end_held();
      release_frame_end(frame % 2, frame == 5);
      reads_from(frame_sent_edge - 4, 3, {8'd0, ADDR_STATUS, ADDR_STATUS, ADDR_STATUS},
                 $sformatf("around the setting edge of frame %0d, with FRAME_SENT set since frame 4", frame));
    end

    // clear with no frame after it
    access_at(frame_sent_edge + 100, -1, ADDR_STATUS, "100 cycles after FRAME_SENT was set");
    repeat (4) begin
      wait_cycles(2500);
      reads_from(axi_edge_from(cycle + 2), 2, {16'd0, ADDR_DESCRIPTORS, ADDR_STATUS},
                 "with no frame since FRAME_SENT was cleared");
    end

    finish_stream(4000, errors_before + 2, frames_before + 5);
  endtask

  // RESETS AT A FRAME END
  // The interface fixes the outcome near the end of an AXI reset: the bit is
  // set at the setting edge unless that edge samples s_axi_aresetn low. The
  // shared model leaves a set after the reset free and drops a beat taken in
  // it, so the frame's event is put back as a set.
  function automatic void frame_sent_after_axi_reset(input int beat_cycle);
    for (int index = frame_sent_events.size() - 1; index >= 0; index--)
      if (frame_sent_events[index].beat_cycle == beat_cycle
          && (frame_sent_events[index].kind == SENT_SET || frame_sent_events[index].kind == SENT_FREE))
        frame_sent_events.delete(index);
    frame_sent_event(axi_edge_from(beat_cycle + SENT_LATENCY), SENT_SET, beat_cycle);
  endfunction

  // s_axi_aresetn is sampled low at the edges from first_low to
  // release_edge - 2 and high again at release_edge. The held last beat is
  // taken at the end of beat_cycle, and STATUS is read at first_read and
  // twice more, four cycles apart.
  task automatic axi_reset_around_beat(input int beat_cycle, input int first_low, input int release_edge,
                                       input int first_read);
    string where;
    where = $sformatf("(last beat at the end of cycle %0d, s_axi_aresetn low at the edges that end cycles %0d to %0d)",
                      beat_cycle, first_low, release_edge - 2);
    if (first_low % 2 != 0 || release_edge % 2 != 0 || first_low >= release_edge || cycle >= first_low - 1
        || cycle >= beat_cycle)
      fail($sformatf("AXI reset planned too late or off the s_axi_aclk edges %s", where));
    sink_release_cycle = beat_cycle;
    wait_until(first_low - 1);
    s_axi_aresetn = 1'b0;
    wait_until(release_edge - 1);
    s_axi_aresetn = 1'b1;
    model_axi_reset();
    if (beat_cycle < release_edge) begin
      wait_until(beat_cycle + 1);
      frame_sent_after_axi_reset(beat_cycle);
    end
    reads_from(first_read, 3, {8'd0, ADDR_STATUS, ADDR_STATUS, ADDR_STATUS}, {"after an AXI reset ", where});
    sink_stop_beat = -1;
    if (frame_end_cycle != beat_cycle)
      fail($sformatf("the last beat of a frame was not taken at the end of cycle %0d", beat_cycle));
    $display("AXI reset %s: FRAME_SENT due at the end of cycle %0d, reads from cycle %0d expect %0d %0d %0d", where,
             frame_sent_edge, first_read, frame_sent_at(first_read), frame_sent_at(first_read + 4),
             frame_sent_at(first_read + 8));
  endtask

  // The core reset takes effect at the end of effect_cycle, the third edge
  // after rst_n falls.
  task automatic core_reset_around_beat(input int beat_cycle, input int effect_cycle);
    string where;
    where = $sformatf("(last beat at the end of cycle %0d, core reset at the end of cycle %0d)", beat_cycle,
                      effect_cycle);
    if (cycle >= beat_cycle || effect_cycle - 3 < beat_cycle)
      fail($sformatf("core reset planned too late %s", where));
    sink_release_cycle = beat_cycle;
    wait_until(effect_cycle - 3);
    core_reset_assert();
    if (cycle != effect_cycle - 2)
      fail($sformatf("rst_n fell in cycle %0d, planned for cycle %0d", cycle, effect_cycle - 2));
    sink_stop_beat = -1;
    if (frame_end_cycle != beat_cycle)
      fail($sformatf("the last beat of a frame was not taken at the end of cycle %0d", beat_cycle));
    reads_from(axi_edge_from(cycle + 4), 2, {16'd0, ADDR_STATUS, ADDR_STATUS}, {"in a core reset ", where});
    rst_n = 1'b1;
    while (rise_edges < 6)
      @(negedge clk);
    sink_hold = 1'b0;
    source_hold = 1'b0;
    check_counters({"after a core reset ", where});
    $display("core reset %s: FRAME_SENT due at the end of cycle %0d, %0s", where, frame_sent_edge,
             frame_sent_at(cycle) == 2 ? "free" : "set");
  endtask

  // Frames 0 to 13 are single strips of 64 x 20, each sent on its own. The
  // last beats of frames 0 to 9 are taken around the end of an AXI reset,
  // those of frames 10 to 12 before a core reset that takes effect at or just
  // after the setting edge.
  task automatic run_frame_sent_resets();
    int beat_offset [10];
    int low_offset [10];
    int read_offset [10];
    int release_edge;
    int beat_cycle;
    watchdog_limit = cycle + 400000;

    // Offsets from the edge that samples s_axi_aresetn high again: beats 10
    // to 8 cycles before it set nothing, beats 7 and 6 before it set the bit
    // at that edge. The reads start one or two s_axi_aclk cycles after it, so
    // that each setting edge is placed exactly. The last two have the reset
    // at one edge only, at the setting edge and just before it.
    beat_offset = '{-10, -9, -8, -7, -6, -4, 0, 1, -8, -7};
    low_offset = '{-12, -12, -12, -12, -12, -12, -12, -12, -2, -2};
    read_offset = '{2, 2, 2, 2, 2, 4, 4, 2, 2, 2};
    load_stream("single");
    for (int copy = 0; copy < 13; copy++)
      append_case("single");
    start_frames(FLOW_ALWAYS, FLOW_ALWAYS);
    source_end = stream_first_pixel[1];
    stop_polling();
    register_write(ADDR_STATUS, FRAME_SENT_BIT | MARKER_ERROR_BIT);
    check_register(ADDR_STATUS, "after writing bits 0 and 1");

    // AXI reset around the last beat
    foreach (beat_offset[frame]) begin
      hold_frame_end(frame);
      release_edge = axi_edge_from(cycle + 40);
      axi_reset_around_beat(release_edge + beat_offset[frame], release_edge + low_offset[frame], release_edge,
                            release_edge + read_offset[frame]);
      program_frame_geometry(frame + 1);
      register_write(ADDR_STATUS, FRAME_SENT_BIT);
      check_register(ADDR_STATUS, "after writing bit 1");
    end

    // core reset at the setting edge of an odd beat (set), of an even beat
    // (free), and one edge after that of an even beat (set)
    for (int frame = 10; frame <= 12; frame++) begin
      hold_frame_end(frame);
      beat_cycle = axi_edge_from(cycle + 20) + (frame == 10);
      core_reset_around_beat(beat_cycle, axi_edge_from(beat_cycle + SENT_LATENCY) + (frame == 12));
      register_write(ADDR_STATUS, FRAME_SENT_BIT);
      check_register(ADDR_STATUS, "after writing bit 1");
    end

    source_end = stream_pixels;
    wait_frame_end_after(cycle, 20000, "of the frame after the core resets");
    reads_from(frame_sent_edge, 2, {16'd0, ADDR_STATUS, ADDR_STATUS}, "after the core resets");
    finish_stream(4000, 0, 1);
  endtask

  // OUTPUT STALL
  // The decision cycle D of a withheld slot is inside the engine. In a steady
  // stream the tests place it from the port by the credit timing of the
  // interface, and check the placement by the gap that a late slot leaves at
  // the port. After a stall ends the bit is only bounded, free for
  // STALL_LINGER cycles after the last waiting beat.

  // STATUS read at the end of read_cycle, with a write of 1 to bit 2 at the
  // end of clear_cycle (-1 for none). The model checks bits 0 and 1, the
  // caller gives bit 2.
  task automatic stall_access(input int clear_cycle, input int read_cycle, input bit expected, input string what);
    access_at(clear_cycle, read_cycle, ADDR_STATUS, what, OUTPUT_STALL_BIT);
    if (read_result[2] !== expected)
      fail($sformatf("OUTPUT_STALL read %b, address taken at the end of cycle %0d, expected %b %s", read_result[2],
                     read_cycle, expected, what));
  endtask

  task automatic check_output_stall(input bit expected, input string what);
    axi_read(ADDR_STATUS);
    check_status_value(read_result, read_address_cycle, what);
    if (read_result[2] !== expected)
      fail($sformatf("OUTPUT_STALL read %b, address taken at the end of cycle %0d, expected %b %s", read_result[2],
                     read_address_cycle, expected, what));
  endtask

  // Slots withheld just after a stall may still set the bit, so the clear
  // waits STALL_LINGER cycles from the last waiting beat.
  task automatic clear_output_stall(input string what);
    while (cycle < beat_wait_last + STALL_LINGER)
      @(negedge clk);
    register_write(ADDR_STATUS, OUTPUT_STALL_BIT);
    check_output_stall(1'b0, what);
  endtask

  task automatic check_pixels_offered(input bit offered, input string what);
    if (offered && !(pix_valid === 1'b1 && source_end - source_index >= 8))
      fail($sformatf("fewer than 8 pixels left to offer %s", what));
    if (!offered && source_index != source_end)
      fail($sformatf("pixels still offered %s", what));
  endtask

  // In a steady stream every beat was taken as it came since desc_valid was
  // last low, the last 15 in a row. Its slots are then 8 cycles apart and
  // each beat shows at a fixed time after its slot start, so the interface
  // places the slot controller's decisions from the port. The eighth beat of
  // a slot is taken 12 cycles after the start, and the decision that needs
  // its credit comes 3 cycles after that take.
  task automatic wait_steady_stream(input string what);
    int limit;
    limit = cycle + STREAM_WAIT;
    while (!(flow_clean && beats_in_a_row >= 15 && desc_valid === 1'b1)) begin
      @(negedge clk);
      if (cycle > limit) begin
        fail($sformatf("no steady descriptor stream within %0d cycles %s", STREAM_WAIT, what));
        finish_run();
      end
    end
  endtask

  // One last beat of a steady stream is taken a cycle late. Only the
  // decision 3 cycles after its planned take (D) lacks the credit, so one
  // slot starts 2 cycles late, which leaves the port without a beat 10
  // cycles after the held one. The bit is set at the first s_axi_aclk edge
  // from the end of D + 2.
  task automatic hold_one_beat(output int set_edge, input string where);
    int limit;
    int decision;
    skip_cycle = -1;
    sink_skip_armed = 1'b1;
    limit = cycle + 64;
    while (skip_cycle < 0 && cycle < limit)
      @(negedge clk);
    if (skip_cycle < 0) begin
      sink_skip_armed = 1'b0;
      fail($sformatf("no last beat of a steady stream to hold for one cycle %s", where));
      finish_run();
    end
    decision = skip_cycle + 3;
    set_edge = axi_edge_from(decision + 2);
    decision_parities |= 1 << (decision % 2);
    $display("last beat held in cycle %0d %s: withheld decision in cycle %0d, OUTPUT_STALL due at the end of cycle %0d",
             skip_cycle, where, decision, set_edge);
  endtask

  task automatic check_late_slot(input string what);
    for (int offset = 1; offset <= 11; offset++)
      if (take_history[(skip_cycle + offset) % HISTORY] != (offset != 10))
        fail($sformatf("a beat was %staken in cycle %0d, so the hold did not delay exactly one slot by 2 cycles %s",
                       offset == 10 ? "" : "not ", skip_cycle + offset, what));
  endtask

  // With clear_at_set a clear meets the set at its edge and the next read
  // sees the bit set. Otherwise a read at the setting edge sees it clear, and
  // a clear at the next edge leaves it clear.
  task automatic one_cycle_stall(input bit clear_at_set, input string where);
    int set_edge;
    string what;
    hold_one_beat(set_edge, where);
    what = $sformatf("(last beat held in cycle %0d %s)", skip_cycle, where);
    if (clear_at_set) begin
      stall_access(set_edge, set_edge + 2, 1'b1, {"after a clear at the edge that sets OUTPUT_STALL ", what});
      stall_access(set_edge + 6, set_edge + 6, 1'b1, {"with a clear at the same edge ", what});
    end else begin
      stall_access(set_edge + 2, set_edge, 1'b0, {"at the edge that sets OUTPUT_STALL ", what});
      stall_access(-1, set_edge + 6, 1'b0, {"after a clear at the edge after the one that sets OUTPUT_STALL ", what});
    end
    stall_access(-1, set_edge + 10, 1'b0, {"after OUTPUT_STALL was cleared ", what});
    check_late_slot(what);
  endtask

  // s_axi_aresetn is sampled low at one edge only, either the setting edge,
  // which loses the set, or the edge before it, after which the set still
  // comes.
  task automatic one_cycle_stall_axi_reset(input bit lost, input string where);
    int set_edge;
    int low_edge;
    string what;
    hold_one_beat(set_edge, where);
    low_edge = lost ? set_edge : set_edge - 2;
    what = $sformatf("(last beat held in cycle %0d %s, s_axi_aresetn low at the edge that ends cycle %0d)", skip_cycle,
                     where, low_edge);
    wait_until(low_edge - 1);
    s_axi_aresetn = 1'b0;
    wait_until(low_edge + 1);
    s_axi_aresetn = 1'b1;
    model_axi_reset();
    if (lost) begin
      stall_access(-1, set_edge + 4, 1'b0, {"in the first cycle after an AXI reset at the edge that sets OUTPUT_STALL ",
                                            what});
    end else begin
      stall_access(-1, set_edge + 2, 1'b1,
                   {"in the first cycle after an AXI reset that ended at the edge that sets OUTPUT_STALL ", what});
      stall_access(set_edge + 6, set_edge + 6, 1'b1, {"with a clear at the same edge ", what});
    end
    stall_access(-1, set_edge + 10, 1'b0, {"after OUTPUT_STALL was cleared ", what});
    check_late_slot(what);
  endtask

  // The sink stops at the first beat of the next descriptor of a steady
  // stream, which shows in shown_cycle. The slot after it reserves the
  // following descriptor, so the first withheld decision is 10 cycles after
  // shown_cycle, and one follows every second cycle while the stall lasts.
  task automatic hold_stream(output int shown_cycle, output int set_edge, input string what);
    int limit;
    sink_stop_beat = 8 * (expected_beat / 8 + 1);
    limit = cycle + 64;
    while (!(expected_beat == sink_stop_beat && desc_valid === 1'b1) && cycle < limit)
      @(negedge clk);
    shown_cycle = cycle;
    set_edge = axi_edge_from(shown_cycle + 12);
    if (!(expected_beat == sink_stop_beat && flow_clean && beats_in_a_row >= 15))
      fail($sformatf("the stream was not steady when the stall began in cycle %0d %s", shown_cycle, what));
    $display("stall from cycle %0d %s: OUTPUT_STALL due at the end of cycle %0d", shown_cycle, what, set_edge);
  endtask

  // The FIFO held two descriptors, so 16 beats leave in a row.
  task automatic release_stream(input string what);
    int limit;
    sink_stop_beat = -1;
    limit = cycle + 40;
    while (beats_in_a_row < 16 && cycle < limit)
      @(negedge clk);
    if (beats_in_a_row < 16)
      fail($sformatf("fewer than 16 beats in a row after a stall %s", what));
  endtask

  // rst_n rises, and STATUS is read at the first s_axi_aclk edge after the
  // fourth clk edge, at which the core leaves reset. With other_phase rst_n
  // rises one clk cycle off the phase of its last rise, so that the slot
  // controller's decisions fall on the other phase of s_axi_aclk.
  task automatic core_release_read(input bit expected, input bit other_phase, input string what);
    int previous;
    previous = core_release_cycle;
    @(negedge clk);
    if (other_phase && (cycle + 1 - previous) % 2 == 0)
      @(negedge clk);
    rst_n = 1'b1;
    while (rise_edges < 3)
      @(negedge clk);
    stall_access(-1, axi_edge_from(cycle + 1), expected, what);
    while (rise_edges < 6)
      @(negedge clk);
    sink_hold = 1'b0;
  endtask

  // Frames 0 and 1 are single strips of 64 x 20, and a frame start that
  // fails its check follows the last pixel of frame 1. Frame 0 holds single
  // beats for one cycle, also against AXI resets of one edge, and ends in a
  // long stall that an AXI reset and then a core reset meet. The core reset
  // moves the slot decisions to the other phase of s_axi_aclk, where frame 1
  // holds single beats again, stalls with pixels offered and in its flush.
  // The bits are cleared one at a time after the long stall and at the
  // frame's end, and a last stall finds the engine idle.
  task automatic run_output_stall();
    int shown;
    int set_edge;
    int pixels_before;
    watchdog_limit = cycle + 80000;
    decision_parities = 0;
    load_stream("single");
    append_case("single");
    append_case("single");
    pixel_mem[stream_first_pixel[2]] ^= 16'h2000;
    cut_frame(2, 1, 1'b1);
    start_frames(FLOW_ALWAYS, FLOW_ALWAYS);
    source_end = stream_first_pixel[1];
    stop_polling();
    register_write(ADDR_STATUS, MARKER_ERROR_BIT | FRAME_SENT_BIT | OUTPUT_STALL_BIT);
    check_output_stall(1'b0, "after writing bits 0 to 2");

    // one-cycle holds with pixels offered
    for (int index = 0; index < 2; index++) begin
      wait_steady_stream("in frame 0");
      check_pixels_offered(1'b1, "in frame 0");
      one_cycle_stall(index == 1, "with pixels offered in frame 0");
    end
    for (int index = 0; index < 2; index++) begin
      wait_steady_stream("in frame 0");
      check_pixels_offered(1'b1, "in frame 0");
      one_cycle_stall_axi_reset(index == 0, "with pixels offered in frame 0");
    end

    // long stall with pixels offered
    wait_steady_stream("in frame 0");
    check_pixels_offered(1'b1, "in frame 0");
    hold_stream(shown, set_edge, "with pixels offered in frame 0");
    stall_access(-1, set_edge, 1'b0, "at the edge that sets OUTPUT_STALL in a long stall");
    stall_access(set_edge + 4, set_edge + 4, 1'b1, "in a long stall, with a clear at the same edge");
    stall_access(-1, set_edge + 8, 1'b1, "after a clear while the long stall lasts");
    pixels_before = pixels_accepted;

    // AXI reset, then core reset, in the stall
    axi_reset_pulse();
    axi_expect_immediate = 1'b1;
    check_output_stall(1'b1, "in the first cycle after an AXI reset in a stall");
    check_geometry_registers("after the AXI reset");
    wait_cycles(STALL_HOLD / 2);
    if (pixels_accepted != pixels_before)
      fail($sformatf("%0d pixels taken in a long stall", pixels_accepted - pixels_before));
    check_pixels_offered(1'b1, "at the end of a long stall");
    check_output_stall(1'b1, "in a stall that went on through an AXI reset");
    core_reset_assert();
    sink_stop_beat = -1;
    while (fall_edges < 3)
      @(negedge clk);
    check_output_stall(1'b1, "in a core reset that began in a stall");
    core_release_read(1'b1, 1'b1, "in the first s_axi_aclk cycle after a core reset that began in a stall");

    // AXI reset with the engine idle
    axi_reset_pulse();
    axi_expect_immediate = 1'b1;
    check_output_stall(1'b0, "in the first cycle after an AXI reset with the engine idle");
    check_geometry_registers("after the AXI reset");
    program_frame_geometry(1);
    source_index = stream_first_pixel[1];
    source_end = stream_first_pixel[2];
    source_taken = 1'b0;
    expect_beats(stream_first_descriptor[1], stream_descriptors);
    source_hold = 1'b0;

    // one-cycle holds on the other phase
    for (int index = 0; index < 2; index++) begin
      wait_steady_stream("in frame 1");
      check_pixels_offered(1'b1, "in frame 1");
      one_cycle_stall(index == 1, "with pixels offered in frame 1");
    end
    if (decision_parities != 3)
      fail("the withheld decisions of the one-cycle holds fell on one phase of s_axi_aclk only");

    // long stall with pixels offered
    wait_steady_stream("in frame 1");
    check_pixels_offered(1'b1, "in frame 1");
    hold_stream(shown, set_edge, "with pixels offered in frame 1");
    stall_access(-1, set_edge - 2, 1'b0, "before the edge that sets OUTPUT_STALL in a long stall");
    stall_access(-1, set_edge + 2, 1'b1, "after the edge that sets OUTPUT_STALL in a long stall");
    stall_access(set_edge + 6, set_edge + 6, 1'b1, "in a long stall, with a clear at the same edge");
    stall_access(-1, set_edge + 10, 1'b1, "after a clear while the long stall lasts");
    wait_cycles(STALL_HOLD);
    check_output_stall(1'b1, "at the end of a long stall");
    release_stream("with pixels offered in frame 1");

    // writes of 1 to bits 0 and 1
    while (cycle < beat_wait_last + STALL_LINGER)
      @(negedge clk);
    check_output_stall(1'b1, "after a long stall ended");
    register_write(ADDR_STATUS, FRAME_SENT_BIT);
    check_output_stall(1'b1, "after writing 1 to bit 1");
    register_write(ADDR_STATUS, MARKER_ERROR_BIT);
    check_output_stall(1'b1, "after writing 1 to bit 0");
    clear_output_stall("after a long stall ended");

    // stall in the flush, after the frame start that fails
    source_end = stream_pixels;
    wait_pixels(source_end);
    wait_cycles(32);
    check_output_stall(1'b0, "after the last pixel of frame 1");
    wait_steady_stream("in the flush of frame 1");
    check_pixels_offered(1'b0, "in the flush of frame 1");
    hold_stream(shown, set_edge, "in the flush of frame 1");
    stall_access(-1, set_edge, 1'b0, "at the edge that sets OUTPUT_STALL in a stall in the flush");
    stall_access(-1, set_edge + 4, 1'b1, "after OUTPUT_STALL was set in a stall in the flush");
    wait_cycles(STALL_HOLD / 2);
    release_stream("in the flush of frame 1");

    // write of 1 to bit 2, with bits 0 and 1 set
    wait_frame_end_after(shown, 20000, "of frame 1");
    wait_until(frame_sent_edge + 1);
    check_output_stall(1'b1, "at the end of frame 1, with MARKER_ERROR and FRAME_SENT set");
    clear_output_stall("after writing 1 to bit 2, with MARKER_ERROR and FRAME_SENT set");
    register_write(ADDR_STATUS, MARKER_ERROR_BIT | FRAME_SENT_BIT);
    check_output_stall(1'b0, "after writing 1 to bits 0 and 1");

    // stall with the engine idle
    wait_descriptors();
    sink_stop_beat = expected_beat;
    repeat (4) begin
      wait_cycles(STALL_HOLD / 4);
      check_output_stall(1'b0, "in a stall with the engine idle");
    end
    sink_stop_beat = -1;

    // core reset with the bit clear
    core_reset_assert();
    wait_cycles(8);
    check_output_stall(1'b0, "in a core reset with OUTPUT_STALL clear");
    core_release_read(1'b0, 1'b0, "in the first s_axi_aclk cycle after a core reset with OUTPUT_STALL clear");
    source_hold = 1'b0;
    finish_stream(100, 0, 0);
  endtask

  // SCAN ENABLE
  // The SRAM chip enables are held off while scan_en is high, so the bank
  // accesses of those cycles are lost. The window holds the slots of
  // SCAN_PIXELS pixels of strip 1 of frame 0 and nothing else: the source
  // pauses first until the input buffer and the banks are quiet. Their
  // accesses touch strip columns from 4 left of the first pixel (the cell
  // write of item n - 4W - 4) to the last pixel, and the gathers of their
  // slots are of row SCAN_ROW - 10, which is not emitted. A luma word reaches
  // descriptors 10 columns away and a cell or magnitude word 6, so only
  // descriptors of that strip from SCAN_REACH_LEFT columns left of the window
  // to SCAN_REACH_RIGHT right of it are free, with margin for the front end's
  // column lag. At least one of them must differ from the model, and every
  // other descriptor, of that strip and of the later strip and frame, must
  // match it.
  task automatic run_scan_en();
    int strip_width;
    int first_pixel;
    int strip_origin;
    int low_column;
    int high_column;
    int scan_from;
    int frame_column;
    int scan_free_descriptors;
    watchdog_limit = cycle + 300000;
    load_stream("strips");
    strip_width = stream_strip[0];
    strip_origin = strip_start(stream_width[0], strip_width, 1);
    first_pixel = stream_first_pixel[0] + stream_height[0] * strip_width + SCAN_ROW * strip_width + SCAN_COLUMN;
    low_column = strip_origin + SCAN_COLUMN - SCAN_REACH_LEFT;
    if (low_column < strip_origin + strip_first_column(stream_width[0], strip_width, 1))
      low_column = strip_origin + strip_first_column(stream_width[0], strip_width, 1);
    high_column = strip_origin + SCAN_COLUMN + SCAN_PIXELS - 1 + SCAN_REACH_RIGHT;
    if (high_column > strip_origin + strip_width - 10)
      high_column = strip_origin + strip_width - 10;
    if (SCAN_ROW - 10 >= 9 || SCAN_COLUMN - SCAN_REACH_LEFT < 0 || SCAN_COLUMN + SCAN_PIXELS > strip_width)
      fail("scan_en window outside strip 1 or with emitted gathers");

    // Every frame column is emitted once, so the tag's column finds the strip.
    scan_free_descriptors = 0;
    for (int index = stream_first_descriptor[0]; index <= stream_last_descriptor(0); index++) begin
      frame_column = int'(tag_mem[index] >> 10);
      scan_free_mem[index] = frame_column >= low_column && frame_column <= high_column;
      if (scan_free_mem[index])
        scan_free_descriptors++;
    end
    scan_changed_beats = 0;
    scan_changed_descriptors = 0;
    scan_last_changed = -1;

    start_frames(FLOW_ALWAYS, FLOW_ALWAYS);
    source_end = first_pixel;
    wait_pixels(first_pixel);
    wait_cycles(SCAN_DRAIN);
    scan_en = 1'b1;
    scan_from = cycle;
    wait_cycles(8);
    source_end = first_pixel + SCAN_PIXELS;
    wait_pixels(source_end);
    wait_cycles(SCAN_TAIL);
    scan_en = 1'b0;
    $display("scan_en high from cycle %0d to %0d over pixels %0d to %0d of strip 1, row %0d", scan_from, cycle,
             SCAN_COLUMN, SCAN_COLUMN + SCAN_PIXELS - 1, SCAN_ROW);
    wait_cycles(16);
    source_end = stream_pixels;

    finish_stream(4000, 0, stream_frames);
    $display("%0d of %0d descriptors in frame columns %0d to %0d differ from the model (%0d beats)",
             scan_changed_descriptors, scan_free_descriptors, low_column, high_column, scan_changed_beats);
    if (scan_changed_descriptors == 0)
      fail("no descriptor near the columns of the scan_en window differs, so its bank accesses were not lost");
  endtask

  // OWN TESTS
  // These run in a process of their own, so that the build compiles their
  // inlined tasks apart from the main process.
  task automatic run_own_test(input string name);
    own_test_name = name;
    own_test_busy = 1'b1;
    wait (!own_test_busy);
  endtask

  initial begin : own_tests
    @(posedge clk);
    forever begin
      wait (own_test_busy);
      case (own_test_name)
        "frame_sent_edges": run_frame_sent_edges();
        "frame_sent_resets": run_frame_sent_resets();
        "scan_en": run_scan_en();
        "output_stall": run_output_stall();
        default: fail($sformatf("unknown test %s", own_test_name));
      endcase
      own_test_busy = 1'b0;
    end
  end

  // MAIN
  initial begin : main
    failures = 0;
    watchdog_limit = 400000;
    cycle = 0;
    axi_cycle = 0;
    fall_edges = 0;
    rise_edges = 0;
    reset_seen = 1'b0;
    axi_reset_sampled = 1'b0;
    axi_reset_seen = 1'b0;

    rst_n = 1'b1;
    s_axi_aresetn = 1'b0;
    pix_valid = 1'b0;
    pix_data = 16'd0;
    desc_ready = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 8'd0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'd0;
    s_axi_wstrb = 4'd0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 8'd0;
    s_axi_rready = 1'b0;
    warp_grid_in = 96'd0;
    warp_previous = 96'd0;
    warp_every_cycle = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'd0;

    frame_sent_events.delete();
    stall_clears.delete();
    write_taken_cycle = 0;
    axi_reset_last_cycle = 0;
    model_axi_reset();
    source_mode = FLOW_ALWAYS;
    source_hold = 1'b1;
    source_taken = 1'b0;
    source_index = 0;
    source_end = 0;
    source_run = 0;
    source_level = 1'b0;
    source_long_budget = 0;
    pixels_accepted = 0;
    first_pixel_cycle = 0;
    last_pixel_cycle = 0;
    first_after_reset_pending = 1'b0;
    first_after_reset_edges = 0;
    core_release_cycle = 0;
    marker_state = MARK_IDLE;
    marker_x = 0;
    marker_y = 0;
    marker_strip = 0;
    marker_strip_start = 0;
    marker_frame_width = 0;
    marker_frame_height = 0;
    marker_strip_width = 0;
    marker_errors = 0;
    marker_frames = 0;
    drop_start_cycle = 0;
    sink_mode = FLOW_ALWAYS;
    sink_hold = 1'b1;
    sink_run = 0;
    sink_level = 1'b0;
    sink_long_budget = 0;
    expected_beat = 0;
    expected_end = 0;
    beat_in_descriptor = 0;
    descriptors_received = 0;
    last_progress_cycle = 0;
    foreach (descriptor_history[i])
      descriptor_history[i] = 0;
    foreach (frame_history[i])
      frame_history[i] = 0;
    stall_pending = 1'b0;
    stall_data = '0;
    stall_last = 1'b0;
    stall_x = '0;
    stall_y = '0;
    idle_check = 1'b0;
    idle_check_from = 0;
    beat_wait_last = -1000000;
    foreach (beat_wait_history[i])
      beat_wait_history[i] = -1000000;
    lone_hold_from = -1;
    flow_clean = 1'b1;
    beats_in_a_row = 0;
    foreach (take_history[i])
      take_history[i] = 1'b0;
    axi_active = 1'b0;
    axi_expect_immediate = 1'b0;
    bresponse_pending = 1'b0;
    bresponse_held = 2'b00;
    rresponse_pending = 1'b0;
    rdata_held = 32'd0;
    rresponse_held = 2'b00;
    read_result = 32'd0;
    read_address_cycle = 0;
    poll_enable = 1'b0;
    poll_busy = 1'b0;
    poll_status = 1'b0;
    stream_frames = 0;
    stream_pixels = 0;
    stream_descriptors = 0;
    foreach (frame_end_mem[i])
      frame_end_mem[i] = 1'b0;
    sink_stop_beat = -1;
    sink_release_cycle = -1;
    frame_end_cycle = -1;
    frame_sent_edge = -1;
    held_from_cycle = 0;
    held_pixels = 0;
    sink_skip_armed = 1'b0;
    skip_cycle = -1;
    decision_parities = 0;
    own_test_name = "";
    own_test_busy = 1'b0;
    then_name = "";
    foreach (scan_free_mem[i])
      scan_free_mem[i] = 1'b0;
    scan_changed_beats = 0;
    scan_changed_descriptors = 0;
    scan_last_changed = -1;

    test_name = "workload";
    void'($value$plusargs("test=%s", test_name));
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    source_random = 32'h9E37_79B9 ^ (seed * 32'd2654435761);
    sink_random = 32'h85EB_CA6B ^ (seed * 32'd3266489917);
    poll_random = 32'hC2B2_AE35 ^ (seed * 32'd668265263);
    sequence_random = 32'h27D4_EB2F ^ (seed * 32'd374761393);
    warp_random = 32'h1656_67B1 ^ (seed * 32'd2246822519);
    $display("test %s, seed %0d", test_name, seed);

    // A real falling edge clears the reset synchronizer before the first clk
    // edge, whatever state the simulator starts the design in.
    #0.001;
    rst_n = 1'b0;

    case (test_name)
      "workload": run_workload();
      "gaps": run_gaps();
      "idle": run_idle();
      "wide": run_wide();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "markers": run_markers();
      "registers": run_registers();
      "ready_toggle": run_ready_toggle();
      "frame_sent": run_frame_sent();
      "frame_sent_cuts": run_frame_sent_cuts();
      "frame_sent_edges", "frame_sent_resets", "scan_en", "output_stall": run_own_test(test_name);
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    // A second test with +then goes on from the state the first left.
    if ($value$plusargs("then=%s", then_name)) begin
      $display("test %s follows at cycle %0d", then_name, cycle);
      test_name = {test_name, " then ", then_name};
      run_own_test(then_name);
    end
    finish_run();
  end

endmodule
