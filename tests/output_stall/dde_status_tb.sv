// Testbench of the dde STATUS bits against output stalls, marker errors and core resets.
module dde_status_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // GEOMETRY
  // One strip a frame (F = W), so every pixel carries both strip markers.
  localparam int WIDTH = 32;
  localparam int HEIGHT = 24;
  localparam int FRAME_PIXELS = WIDTH * HEIGHT;
  localparam int GATHER_LAG = 10 * WIDTH + 14;     // slots from a pixel slot to the gather it issues
  localparam int FIRST_ROW = 9;
  localparam int LAST_ROW = HEIGHT - 10;
  localparam int FIRST_COLUMN = 9;
  localparam int LAST_COLUMN = WIDTH - 10;

  // REGISTER MAP
  localparam logic [7:0] ADDR_FRAME_SIZE = 8'h00;
  localparam logic [7:0] ADDR_STRIP_WIDTH = 8'h04;
  localparam logic [7:0] ADDR_CLIP_LEVEL = 8'h08;
  localparam logic [7:0] ADDR_STATUS = 8'h0C;
  localparam logic [7:0] ADDR_MARKER_ERRORS = 8'h10;
  localparam logic [7:0] ADDR_DESCRIPTORS = 8'h14;
  localparam logic [7:0] ADDR_FRAMES = 8'h18;

  localparam logic [2:0] MARKER_ERROR = 3'b001;
  localparam logic [2:0] FRAME_SENT = 3'b010;
  localparam logic [2:0] OUTPUT_STALL = 3'b100;
  localparam logic [2:0] ALL_BITS = 3'b111;

  // EDGE COUNTS
  // Edge n is the n-th rising edge of clk, and cycle n the clk cycle after it.
  // s_axi_aclk rises at the odd edges.
  localparam int MARKER_LATENCY = 3;      // from the take of a bad pixel to the earliest edge that sets MARKER_ERROR
  localparam int SENT_LATENCY = 6;        // from the edge that takes a frame's last beat to the earliest edge that sets FRAME_SENT
  localparam int RESET_EDGES = 3;         // rst_n falling in cycle n puts the core in reset at edge n + 3 (R)
  localparam int STEADY_BEATS = 15;       // beats taken in a row before a beat may be held
  localparam int HISTORY = 64;
  localparam int AXI_TIMEOUT = 64;        // s_axi_aclk cycles for one access
  localparam int QUIET_CYCLES = 400;      // cycles for the input buffer to empty once the source stops
  localparam int STALL_CYCLES = 240;      // cycles of a long matcher stall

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
  int edge_count;
  logic sampling;            // high from three quarters into a clk cycle until the next rising edge
  int low_edges;             // rising edges since rst_n fell, while it is low
  int high_edges;            // rising edges since rst_n rose
  int reset_edge;            // edge R of the last core reset

  // pixel source
  bit source_enable;
  int source_index;
  int source_end;
  int frame_serial;
  int error_index;           // pixel of the frame replaced by error_word
  logic [15:0] error_word;
  int error_edge;
  bit inject_armed;          // one word offered for the planned edge inject_edge
  int inject_edge;
  logic [15:0] inject_word;
  int inject_taken;

  // descriptor sink
  bit sink_ready;
  bit hold_armed;            // hold one last beat of a steady stream for one cycle
  int hold_row;
  int hold_column_low;
  int hold_column_high;
  int hold_cycle;
  bit end_hold_armed;        // hold the frame's last beat until end_release_cycle
  int end_hold_cycle;
  int end_release_cycle;
  int beat_index;
  int expected_x;
  int expected_y;
  int descriptors_taken;
  int frame_end_edge;
  int run_length;
  bit clean;                 // no beat has waited since desc_valid was last low
  bit take_history [HISTORY];
  int last_take_cycle;
  bit pending;
  logic [127:0] pending_data;
  logic [20:0] pending_tag;
  logic pending_last;

  // AXI master
  logic [31:0] read_value;

  // reset sweep coverage
  bit sweep_seen [7][2];

  // REPORTING
  function automatic void finish_run();
    $display("test %s ended at edge %0d", test_name, edge_count);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d checks failed in test %s", failures, test_name);
      $error("BENCH FAIL in test %s", test_name);
    end
    $finish;
  endfunction

  function automatic void fail(input string message);
    failures++;
    $display("BENCH FAIL at edge %0d (%0.3f ns): %s", edge_count, $realtime, message);
    if (failures >= 20)
      finish_run();
  endfunction

  // CLOCKS
  // s_axi_aclk toggles at every rising edge of clk, so their rising edges
  // align at the odd edges. Inputs change at the falling edge of clk and
  // ports are sampled three quarters into the cycle.
  initial begin : clocks
    period_ns = 0.842;
    void'($value$plusargs("period_ns=%f", period_ns));
    half_ps = $rtoi(period_ns * 500.0 + 0.5);
    quarter_ps = half_ps / 2;
    edge_count = 0;
    clk = 1'b0;
    s_axi_aclk = 1'b0;
    sampling = 1'b0;
    #(half_ps / 1000.0);
    forever begin
      edge_count = edge_count + 1;
      sampling = 1'b0;
      clk = 1'b1;
      s_axi_aclk = ~s_axi_aclk;
      #(half_ps / 1000.0);
      clk = 1'b0;
      #(quarter_ps / 1000.0);
      sampling = 1'b1;
      #((half_ps - quarter_ps) / 1000.0);
    end
  end

  function automatic int aclk_edge_from(input int edge_number);
    return edge_number | 1;
  endfunction

  function automatic int marker_set_edge(input int take_edge);
    return aclk_edge_from(take_edge + MARKER_LATENCY);
  endfunction

  task automatic wait_cycles(input int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_until_cycle(input int target);
    while (edge_count < target)
      @(negedge clk);
  endtask

  // RESET EDGES
  initial begin : reset_edges
    low_edges = 0;
    high_edges = 0;
    reset_edge = -1;
    forever begin
      @(posedge clk);
      if (!rst_n) begin
        low_edges++;
        high_edges = 0;
        if (low_edges == RESET_EDGES)
          reset_edge = edge_count;
      end else begin
        low_edges = 0;
        high_edges++;
      end
    end
  end

  function automatic bit core_in_reset();
    return (!rst_n && low_edges >= RESET_EDGES) || (rst_n && high_edges < 4 && reset_edge >= 0);
  endfunction

  // PIXELS
  function automatic logic [15:0] pixel_word(input int index);
    int x;
    int y;
    logic [7:0] luma;
    x = index % WIDTH;
    y = index / WIDTH;
    luma = 8'((x * 29 + y * 53 + frame_serial * 7 + int'(seed) * 11) ^ (x * y * 3));
    return {2'b00, 1'b1, 1'b1, y == HEIGHT - 1, y == 0, x == WIDTH - 1, x == 0, luma};
  endfunction

  // A frame start whose bit 13 or 9 does not fit the geometry fails its check.
  function automatic logic [15:0] failing_start(input int variant);
    logic [15:0] word;
    word = pixel_word(0);
    if (variant % 2 == 0)
      word[13] = 1'b0;
    else
      word[9] = 1'b1;
    return word;
  endfunction

  // PIXEL SOURCE
  initial begin : pixel_source
    pix_valid = 1'b0;
    pix_data = 16'd0;
    forever begin
      @(negedge clk);
      if (inject_armed && edge_count == inject_edge - 1) begin
        pix_valid = 1'b1;
        pix_data = inject_word;
      end else if (source_enable && source_index < source_end) begin
        pix_valid = 1'b1;
        pix_data = source_index == error_index ? error_word : pixel_word(source_index);
      end else begin
        pix_valid = 1'b0;
      end
      @(posedge sampling);
      if (inject_armed && edge_count == inject_edge - 1) begin
        inject_armed = 1'b0;
        if (pix_ready === 1'b1)
          inject_taken = edge_count + 1;
        else
          fail($sformatf("pix_ready low in the cycle before edge %0d, planned for an injected word", inject_edge));
      end else if (pix_valid && pix_ready === 1'b1) begin
        if (source_index == error_index)
          error_edge = edge_count + 1;
        source_index++;
      end
    end
  end

  // DESCRIPTOR SINK
  // Descriptors of a single-strip frame leave in raster order of the emitted window.
  function automatic void advance_tag();
    expected_x++;
    if (expected_x > LAST_COLUMN) begin
      expected_x = FIRST_COLUMN;
      expected_y++;
      if (expected_y > LAST_ROW)
        expected_y = FIRST_ROW;
    end
  endfunction

  function automatic void restart_tags();
    expected_x = FIRST_COLUMN;
    expected_y = FIRST_ROW;
    beat_index = 0;
  endfunction

  initial begin : descriptor_sink
    bit take;
    bit frame_end;
    desc_ready = 1'b0;
    forever begin
      @(negedge clk);
      frame_end = desc_valid === 1'b1 && desc_last === 1'b1 && desc_x == 11'(LAST_COLUMN) && desc_y == 10'(LAST_ROW);
      if (end_hold_armed && frame_end && (end_release_cycle < 0 || edge_count < end_release_cycle)) begin
        desc_ready = 1'b0;
        if (end_hold_cycle < 0)
          end_hold_cycle = edge_count;
      end else if (end_hold_armed && frame_end && edge_count == end_release_cycle) begin
        desc_ready = 1'b1;
        end_hold_armed = 1'b0;
      end else if (hold_armed && desc_valid === 1'b1 && desc_last === 1'b1 && clean && run_length >= STEADY_BEATS
                   && desc_y == 10'(hold_row) && desc_x >= 11'(hold_column_low) && desc_x <= 11'(hold_column_high)) begin
        desc_ready = 1'b0;
        hold_armed = 1'b0;
        hold_cycle = edge_count;
      end else begin
        desc_ready = sink_ready;
      end

      @(posedge sampling);
      take = desc_valid === 1'b1 && desc_ready;
      take_history[edge_count % HISTORY] = take;
      if (desc_valid === 1'b1 && !desc_ready)
        clean = 1'b0;
      if (desc_valid !== 1'b1)
        clean = 1'b1;
      run_length = take ? run_length + 1 : 0;
      if (take) begin
        last_take_cycle = edge_count;
        if (desc_x !== 11'(expected_x) || desc_y !== 10'(expected_y))
          fail($sformatf("beat %0d tagged (%0d, %0d), expected (%0d, %0d)", beat_index, desc_x, desc_y,
                         expected_x, expected_y));
        if (desc_last !== (beat_index == 7))
          fail($sformatf("beat %0d of (%0d, %0d) has desc_last %b", beat_index, desc_x, desc_y, desc_last));
        if ($isunknown(desc_data))
          fail($sformatf("beat %0d of (%0d, %0d) holds unknown bits", beat_index, desc_x, desc_y));
        beat_index = (beat_index + 1) % 8;
        if (beat_index == 0) begin
          descriptors_taken++;
          if (expected_x == LAST_COLUMN && expected_y == LAST_ROW)
            frame_end_edge = edge_count + 1;
          advance_tag();
        end
      end
    end
  end

  // PORT MONITOR
  // In core reset pix_ready and desc_valid are low. A waiting beat holds
  // until it is taken, except at the core reset.
  initial begin : port_monitor
    pending = 1'b0;
    forever begin
      @(posedge sampling);
      if (reset_edge >= 0 || rst_n === 1'b1) begin
        if (core_in_reset() && (pix_ready !== 1'b0 || desc_valid !== 1'b0))
          fail($sformatf("pix_ready %b desc_valid %b in core reset", pix_ready, desc_valid));
        if (!core_in_reset() && rst_n === 1'b1 && $isunknown({pix_ready, desc_valid}))
          fail("pix_ready or desc_valid unknown");
        if (pending && !core_in_reset()
            && (desc_valid !== 1'b1 || desc_data !== pending_data || {desc_x, desc_y} !== pending_tag
                || desc_last !== pending_last))
          fail("a waiting beat changed before it was taken");
      end
      pending = desc_valid === 1'b1 && !desc_ready && !core_in_reset();
      pending_data = desc_data;
      pending_tag = {desc_x, desc_y};
      pending_last = desc_last;
    end
  end

  // WATCHDOG
  initial begin : watchdog
    forever begin
      @(negedge clk);
      if (edge_count > watchdog_limit) begin
        fail($sformatf("watchdog: test %s still running at edge %0d", test_name, edge_count));
        finish_run();
      end
    end
  end

  // AXI4-LITE MASTER
  // A write and a read whose handshakes are planned at the given s_axi_aclk
  // edges (-1 for none). Each is offered from the falling clk edge two
  // cycles before its edge, and the idle slave takes it there. The read data
  // is left in read_value.
  task automatic axi_transfer(input int write_edge, input logic [7:0] write_address, input logic [31:0] write_data,
                              input int read_edge, input logic [7:0] read_address, input string what);
    int first_edge;
    int axi_edge;
    bit address_taken;
    bit data_taken;
    bit response_taken;
    bit read_taken;
    bit data_returned;
    int write_taken_edge;
    int read_taken_edge;
    int steps;
    first_edge = write_edge < 0 ? read_edge : read_edge < 0 ? write_edge
               : write_edge < read_edge ? write_edge : read_edge;
    if ((write_edge >= 0 && write_edge % 2 == 0) || (read_edge >= 0 && read_edge % 2 == 0))
      fail($sformatf("access %s planned at edges %0d and %0d, not both s_axi_aclk edges", what, write_edge, read_edge));
    wait_until_cycle(first_edge - 2);
    if (edge_count != first_edge - 2)
      fail($sformatf("access %s planned at edge %0d offered in cycle %0d", what, first_edge, edge_count));

    address_taken = write_edge < 0;
    data_taken = write_edge < 0;
    response_taken = write_edge < 0;
    read_taken = read_edge < 0;
    data_returned = read_edge < 0;
    write_taken_edge = -1;
    read_taken_edge = -1;
    read_value = 'x;
    axi_edge = edge_count + 2;
    steps = 0;
    while (!(response_taken && data_returned)) begin
      s_axi_awvalid = !address_taken && axi_edge >= write_edge;
      s_axi_awaddr = write_address;
      s_axi_wvalid = !data_taken && axi_edge >= write_edge;
      s_axi_wdata = write_data;
      s_axi_wstrb = 4'hF;
      s_axi_bready = 1'b1;
      s_axi_arvalid = !read_taken && axi_edge >= read_edge;
      s_axi_araddr = read_address;
      s_axi_rready = 1'b1;
      @(posedge sampling);
      @(posedge sampling);
      if (s_axi_bvalid === 1'b1 && address_taken && data_taken)
        response_taken = 1'b1;
      if (s_axi_rvalid === 1'b1 && read_taken) begin
        data_returned = 1'b1;
        read_value = s_axi_rdata;
        if (s_axi_rresp !== 2'b00)
          fail($sformatf("read response %b %s", s_axi_rresp, what));
      end
      if (s_axi_awvalid && s_axi_awready === 1'b1)
        address_taken = 1'b1;
      if (s_axi_wvalid && s_axi_wready === 1'b1)
        data_taken = 1'b1;
      if (write_edge >= 0 && address_taken && data_taken && write_taken_edge < 0)
        write_taken_edge = axi_edge;
      if (s_axi_arvalid && s_axi_arready === 1'b1) begin
        read_taken = 1'b1;
        read_taken_edge = axi_edge;
      end
      @(negedge clk);
      axi_edge += 2;
      if (++steps > AXI_TIMEOUT) begin
        fail($sformatf("access %s not answered in %0d s_axi_aclk cycles", what, AXI_TIMEOUT));
        break;
      end
    end
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_rready = 1'b0;
    if (write_taken_edge != write_edge)
      fail($sformatf("write %s planned at edge %0d taken at edge %0d", what, write_edge, write_taken_edge));
    if (read_taken_edge != read_edge)
      fail($sformatf("read %s planned at edge %0d taken at edge %0d", what, read_edge, read_taken_edge));
  endtask

  function automatic int next_access_edge();
    return aclk_edge_from(edge_count + 3);
  endfunction

  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    axi_transfer(next_access_edge(), address, data, -1, 8'h00, $sformatf("to 0x%02h", address));
  endtask

  task automatic register_read(input logic [7:0] address);
    axi_transfer(-1, 8'h00, 32'd0, next_access_edge(), address, $sformatf("of 0x%02h", address));
  endtask

  task automatic check_read(input logic [7:0] address, input logic [31:0] expected, input string what);
    register_read(address);
    if (read_value !== expected)
      fail($sformatf("register 0x%02h read 0x%08h, expected 0x%08h %s", address, read_value, expected, what));
  endtask

  // STATUS CHECKS
  function automatic string bits_text(input logic [2:0] value);
    return $sformatf("OUTPUT_STALL %b FRAME_SENT %b MARKER_ERROR %b", value[2], value[1], value[0]);
  endfunction

  task automatic check_status_value(input logic [31:0] value, input logic [2:0] expected, input logic [2:0] mask,
                                    input int read_edge, input string what);
    if ($isunknown(value) || value[31:3] != 29'd0 || (value[2:0] & mask) != (expected & mask))
      fail($sformatf("STATUS read 0x%08h at edge %0d, expected %s (mask %03b) %s", value, read_edge,
                     bits_text(expected), mask, what));
  endtask

  task automatic check_status(input logic [2:0] expected, input string what, input logic [2:0] mask = ALL_BITS);
    int read_edge;
    read_edge = next_access_edge();
    axi_transfer(-1, 8'h00, 32'd0, read_edge, ADDR_STATUS, what);
    check_status_value(read_value, expected, mask, read_edge, what);
  endtask

  task automatic status_read_at(input int read_edge, input logic [2:0] expected, input string what,
                                input logic [2:0] mask = ALL_BITS);
    axi_transfer(-1, 8'h00, 32'd0, read_edge, ADDR_STATUS, what);
    check_status_value(read_value, expected, mask, read_edge, what);
  endtask

  // A write of clear_bits and a read of STATUS, both at the edge at_edge.
  // The read returns the value from before the write.
  task automatic status_write_read_at(input int at_edge, input logic [2:0] clear_bits, input logic [2:0] expected,
                                      input string what);
    axi_transfer(at_edge, ADDR_STATUS, 32'(clear_bits), at_edge, ADDR_STATUS, what);
    check_status_value(read_value, expected, ALL_BITS, at_edge, what);
  endtask

  task automatic clear_status(input logic [2:0] clear_bits, input logic [2:0] expected, input string what);
    register_write(ADDR_STATUS, 32'(clear_bits));
    check_status(expected, what);
  endtask

  // BRING-UP AND RESETS
  task automatic bring_up();
    wait_cycles(10);
    s_axi_aresetn = 1'b1;
    wait_cycles(4);
    rst_n = 1'b1;
    while (high_edges < 6)
      @(negedge clk);
    register_write(ADDR_FRAME_SIZE, (32'(HEIGHT) << 16) | 32'(WIDTH));
    register_write(ADDR_STRIP_WIDTH, 32'(WIDTH));
    check_read(ADDR_FRAME_SIZE, (32'(HEIGHT) << 16) | 32'(WIDTH), "after programming");
    check_read(ADDR_STRIP_WIDTH, 32'(WIDTH), "after programming");
    check_read(ADDR_CLIP_LEVEL, 32'd13107, "after reset");
    check_status(3'b000, "after reset");
    sink_ready = 1'b1;
  endtask

  // rst_n falls at the sampling point of cycle fall_cycle, so R is edge
  // fall_cycle + 3. Source and sink restart once the core leaves reset;
  // release_parity picks the parity of the cycle in which rst_n rises, which
  // moves the slot grid.
  task automatic core_reset_fall(input int fall_cycle);
    while (!(edge_count == fall_cycle && sampling === 1'b1)) begin
      @(posedge sampling);
      if (edge_count > fall_cycle) begin
        fail($sformatf("core reset planned for cycle %0d came too late", fall_cycle));
        break;
      end
    end
    rst_n = 1'b0;
    while (low_edges < RESET_EDGES)
      @(negedge clk);
    if (reset_edge != fall_cycle + RESET_EDGES)
      fail($sformatf("core reset took effect at edge %0d, planned for %0d", reset_edge, fall_cycle + RESET_EDGES));
    source_enable = 1'b0;
    hold_armed = 1'b0;
    end_hold_armed = 1'b0;
    restart_tags();
  endtask

  task automatic core_reset_rise(input int release_parity);
    @(negedge clk);
    if (edge_count % 2 != release_parity)
      @(negedge clk);
    rst_n = 1'b1;
    while (high_edges < 5)
      @(negedge clk);
    if (pix_ready !== 1'b1)
      fail("pix_ready low in the cycle after the fifth edge after the core reset");
  endtask

  // FRAMES
  task automatic start_frame(input int pixels);
    frame_serial++;
    source_index = 0;
    source_end = pixels;
    error_index = -1;
    source_enable = 1'b1;
  endtask

  task automatic wait_pixels(input int target, input string what);
    int limit;
    limit = edge_count + 20 * FRAME_PIXELS;
    while (source_index < target && edge_count < limit)
      @(negedge clk);
    if (source_index < target) begin
      fail($sformatf("pixel %0d not taken %s", target - 1, what));
      finish_run();
    end
  endtask

  task automatic wait_frame_end(input int since, input string what);
    int limit;
    limit = edge_count + 20000;
    while (frame_end_edge <= since && edge_count < limit)
      @(negedge clk);
    if (frame_end_edge <= since) begin
      fail($sformatf("no frame's last descriptor taken %s", what));
      finish_run();
    end
  endtask

  // Waits until no beat was taken for quiet_cycles.
  task automatic wait_quiet(input int quiet_cycles);
    while (edge_count - last_take_cycle < quiet_cycles)
      @(negedge clk);
  endtask

  // ONE-CYCLE HOLD
  // In a steady stream the slots start 8 cycles apart, and the eighth beat of
  // a slot, planned at edge T, is seen by the slot controller from cycle
  // T + 2, just in time for the decision of the slot after next. Holding that
  // beat for one cycle (cycle h, T = h + 1) withholds exactly that decision,
  // D = cycle h + 3, so E1, E2 and E3 are edges h + 4, h + 5 and h + 6 and
  // OUTPUT_STALL is set at the first s_axi_aclk edge from h + 6. The late
  // slot leaves the port without a beat in cycle h + 10.
  task automatic hold_one_beat(input int row, input int column_low, input int column_high, input string what);
    int limit;
    hold_cycle = -1;
    hold_row = row;
    hold_column_low = column_low;
    hold_column_high = column_high;
    hold_armed = 1'b1;
    limit = edge_count + 30000;
    while (hold_cycle < 0 && edge_count < limit)
      @(posedge sampling);
    if (hold_cycle < 0) begin
      hold_armed = 1'b0;
      fail($sformatf("no steady beat in row %0d to hold %s", row, what));
      finish_run();
    end
    $display("edge %0d: beat held in cycle %0d %s, E1 %0d, OUTPUT_STALL due at edge %0d", edge_count, hold_cycle, what,
             hold_cycle + 4, aclk_edge_from(hold_cycle + 6));
  endtask

  function automatic int stall_set_edge();
    return aclk_edge_from(hold_cycle + 6);
  endfunction

  task automatic check_late_slot(input string what);
    string taken_text;
    wait_until_cycle(hold_cycle + 12);
    for (int offset = 1; offset <= 11; offset++)
      if (take_history[(hold_cycle + offset) % HISTORY] != (offset != 10)) begin
        taken_text = offset == 10 ? "taken" : "not taken";
        fail($sformatf("a beat was %s in cycle %0d after the hold in cycle %0d, so not exactly one slot was withheld %s",
                       taken_text, hold_cycle + offset, hold_cycle, what));
      end
  endtask

  // TEST: MATCHER STALL IN THE DRAIN AFTER A MARKER ERROR
  // The source stops before the bad pixel until the input buffer is empty and
  // the engine waits for pixels, with descriptors left in the lanes. The
  // matcher then stops, which sets nothing, and the bad pixel starts the
  // drain. The FIFO takes the first two drained descriptors, so the third
  // drain slot is withheld at the earliest 16 cycles after the error, well
  // after MARKER_ERROR is set.
  function automatic int issued_descriptors(input int accepted);
    int last_item;
    int count;
    last_item = accepted - 1 - GATHER_LAG;
    count = 0;
    for (int y = FIRST_ROW; y <= LAST_ROW; y++)
      for (int x = FIRST_COLUMN; x <= LAST_COLUMN; x++)
        if (y * WIDTH + x <= last_item)
          count++;
    return count;
  endfunction

  task automatic run_drain_stall();
    int accepted;
    int expected;
    int last_end;
    int set_edge;
    watchdog_limit = 40000;
    bring_up();
    accepted = 23 * WIDTH + 1 + int'(seed % 8);
    expected = issued_descriptors(accepted);
    $display("bad pixel after %0d pixels, %0d descriptors leave", accepted, expected);

    // stream up to the bad pixel
    start_frame(accepted);
    error_index = accepted;
    case (seed % 3)
      0: error_word = pixel_word(accepted) | 16'h4000;
      1: error_word = pixel_word(accepted) ^ 16'h0200;
      default: error_word = pixel_word(accepted) ^ 16'h0800;
    endcase
    wait_pixels(accepted, "before the bad pixel");
    wait_cycles(QUIET_CYCLES);
    wait_quiet(64);
    if (expected - descriptors_taken < 3)
      fail($sformatf("only %0d descriptors left in the lanes before the bad pixel, the drain needs 3",
                     expected - descriptors_taken));
    check_status(3'b000, "with the matcher ready and the engine waiting for pixels");

    // matcher stall with no slot waiting
    sink_ready = 1'b0;
    wait_cycles(64);
    check_status(3'b000, "in a matcher stall while the strip waits for pixels");
    if (pix_ready !== 1'b1)
      fail("pix_ready low with the input buffer empty");

    // bad pixel, drain in the stall
    error_edge = -1;
    // The seed picks the phase of the take against s_axi_aclk.
    @(posedge sampling);
    if (edge_count % 2 != seed % 2)
      @(posedge sampling);
    source_end = accepted + 1;
    while (error_edge < 0)
      @(negedge clk);
    set_edge = marker_set_edge(error_edge);
    $display("bad pixel taken at edge %0d, MARKER_ERROR due at edge %0d", error_edge, set_edge);
    status_read_at(set_edge, 3'b000, "at the edge that sets MARKER_ERROR");
    status_read_at(set_edge + 4, MARKER_ERROR, "after the bad pixel, before the third drain slot");
    wait_cycles(STALL_CYCLES);
    check_status(MARKER_ERROR | OUTPUT_STALL, "in a matcher stall during the drain");
    check_read(ADDR_MARKER_ERRORS, 32'd1, "after the bad pixel");

    // each bit clears alone while the stall lasts
    clear_status(MARKER_ERROR, OUTPUT_STALL, "after writing 1 to bit 0 in the drain stall");
    wait_cycles(STALL_CYCLES / 2);
    check_status(OUTPUT_STALL, "later in the drain stall");
    register_write(ADDR_STATUS, 32'(OUTPUT_STALL));
    wait_cycles(8);
    check_status(OUTPUT_STALL, "after writing 1 to bit 2 while the drain stall lasts");

    // drain ends
    sink_ready = 1'b1;
    wait_cycles(16);
    wait_quiet(200);
    if (descriptors_taken != expected)
      fail($sformatf("%0d descriptors left the cut frame, expected %0d", descriptors_taken, expected));
    clear_status(OUTPUT_STALL, 3'b000, "after the drain");
    check_read(ADDR_MARKER_ERRORS, 32'd1, "after the drain");
    check_read(ADDR_DESCRIPTORS, 32'(expected), "after the drain");
    check_read(ADDR_FRAMES, 32'd0, "after the drain");

    // a whole frame after it, matcher ready
    restart_tags();
    last_end = frame_end_edge;
    start_frame(FRAME_PIXELS);
    wait_frame_end(last_end, "of the frame after the cut one");
    wait_until_cycle(aclk_edge_from(frame_end_edge + SENT_LATENCY) + 2);
    check_status(FRAME_SENT, "after a whole frame with the matcher ready");
    check_read(ADDR_MARKER_ERRORS, 32'd1, "at the end");
    check_read(ADDR_FRAMES, 32'd1, "at the end");
    finish_run();
  endtask

  // TEST: TWO BITS SET AT ONE EDGE
  // In the flush of a whole frame, with the source stopped, one beat is held
  // and a frame start that fails its check is taken three edges before the
  // edge S that sets OUTPUT_STALL, so MARKER_ERROR is set at S too. Half the
  // frames read at S and S + 4 and then clear bit 0, the other half read at
  // S + 2 and then clear bit 2. A core reset between frames moves the slot
  // grid to the other s_axi_aclk phase.
  task automatic run_same_edge();
    int set_edge;
    int bad_edge;
    int last_end;
    bit late_read;
    string what;
    int parities;
    watchdog_limit = 60000;
    bring_up();
    parities = 0;
    for (int frame = 0; frame < 4; frame++) begin
      late_read = frame % 2 == 1;
      last_end = frame_end_edge;
      restart_tags();
      start_frame(FRAME_PIXELS);
      wait_pixels(FRAME_PIXELS, "of the frame");
      hold_one_beat(LAST_ROW, FIRST_COLUMN + 1, FIRST_COLUMN + 4, $sformatf("in the flush of frame %0d", frame));
      set_edge = stall_set_edge();
      bad_edge = set_edge - 3;
      parities |= 1 << (hold_cycle % 2);
      inject_word = failing_start(frame + int'(seed));
      inject_edge = bad_edge;
      inject_taken = -1;
      inject_armed = 1'b1;
      what = $sformatf("(frame %0d, beat held in cycle %0d, bad frame start at edge %0d, both due at edge %0d)", frame,
                       hold_cycle, bad_edge, set_edge);
      if (late_read) begin
        status_read_at(set_edge + 2, MARKER_ERROR | OUTPUT_STALL, {"after the edge that sets both ", what});
      end else begin
        status_read_at(set_edge, 3'b000, {"at the edge that sets both ", what});
        status_read_at(set_edge + 4, MARKER_ERROR | OUTPUT_STALL, {"after the edge that sets both ", what});
      end
      if (inject_taken != bad_edge)
        fail($sformatf("bad frame start taken at edge %0d %s", inject_taken, what));
      check_late_slot(what);

      // one bit cleared alone
      if (late_read)
        clear_status(OUTPUT_STALL, MARKER_ERROR, {"after writing 1 to bit 2 ", what});
      else
        clear_status(MARKER_ERROR, OUTPUT_STALL, {"after writing 1 to bit 0 ", what});

      // frame end
      wait_frame_end(last_end, what);
      wait_until_cycle(aclk_edge_from(frame_end_edge + SENT_LATENCY) + 2);
      check_status(FRAME_SENT | (late_read ? MARKER_ERROR : OUTPUT_STALL), {"after the frame's last descriptor ", what});
      clear_status(ALL_BITS, 3'b000, {"after writing 1 to bits 0 to 2 ", what});

      // move the slot grid
      core_reset_fall(edge_count + 2);
      wait_cycles(4);
      core_reset_rise((edge_count + frame) % 2);
      restart_tags();
    end
    if (parities != 3)
      fail("the held beats fell on one s_axi_aclk phase only");
    finish_run();
  endtask

  // TEST: WRITE OF 1 TO BITS 0 TO 2 AT AN EDGE THAT SETS ONE OF THEM
  // Each of the three bits in turn is set at the edge of the write, with the
  // other two set before: OUTPUT_STALL by a held beat in the flush,
  // MARKER_ERROR by a frame start that fails its check after the frame's last
  // pixel, and FRAME_SENT by a frame's last beat taken at a planned edge.
  task automatic clear_pass(input int pass);
    int last_end;
    int set_edge;
    int bad_edge;
    int release_cycle;
    string what;

    // MARKER_ERROR and FRAME_SENT from a whole frame
    last_end = frame_end_edge;
    restart_tags();
    start_frame(FRAME_PIXELS);
    wait_pixels(FRAME_PIXELS, "of the first frame");
    wait_cycles(16);
    inject_word = failing_start(pass + int'(seed));
    inject_edge = (edge_count + 6) & ~1;
    inject_taken = -1;
    inject_armed = 1'b1;
    wait_frame_end(last_end, "of the first frame");
    wait_until_cycle(aclk_edge_from(frame_end_edge + SENT_LATENCY) + 2);
    check_status(MARKER_ERROR | FRAME_SENT, "after a whole frame and a bad frame start");

    // OUTPUT_STALL set at the write
    last_end = frame_end_edge;
    restart_tags();
    start_frame(FRAME_PIXELS);
    wait_pixels(FRAME_PIXELS, "of the second frame");
    hold_one_beat(LAST_ROW, FIRST_COLUMN + 1, FIRST_COLUMN + 4, "in the flush of the second frame");
    set_edge = stall_set_edge();
    what = $sformatf("(pass %0d, beat held in cycle %0d, OUTPUT_STALL set at edge %0d)", pass, hold_cycle, set_edge);
    status_write_read_at(set_edge, ALL_BITS, MARKER_ERROR | FRAME_SENT, {"with a write of 1 to bits 0 to 2 ", what});
    status_read_at(set_edge + 4, OUTPUT_STALL, {"after a write of 1 to bits 0 to 2 ", what});
    check_late_slot(what);
    wait_frame_end(last_end, "of the second frame");
    wait_until_cycle(aclk_edge_from(frame_end_edge + SENT_LATENCY) + 2);
    check_status(OUTPUT_STALL | FRAME_SENT, "after the second frame");

    // MARKER_ERROR set at the write
    last_end = frame_end_edge;
    restart_tags();
    start_frame(FRAME_PIXELS);
    wait_pixels(FRAME_PIXELS, "of the third frame");
    wait_cycles(8 + pass);
    bad_edge = (edge_count + 6) & ~1;
    set_edge = marker_set_edge(bad_edge);
    what = $sformatf("(pass %0d, bad frame start at edge %0d, MARKER_ERROR set at edge %0d)", pass, bad_edge, set_edge);
    inject_word = failing_start(pass + 1 + int'(seed));
    inject_edge = bad_edge;
    inject_taken = -1;
    inject_armed = 1'b1;
    status_write_read_at(set_edge, ALL_BITS, OUTPUT_STALL | FRAME_SENT, {"with a write of 1 to bits 0 to 2 ", what});
    status_read_at(set_edge + 4, MARKER_ERROR, {"after a write of 1 to bits 0 to 2 ", what});
    if (inject_taken != bad_edge)
      fail($sformatf("bad frame start taken at edge %0d %s", inject_taken, what));
    wait_frame_end(last_end, "of the third frame");
    wait_until_cycle(aclk_edge_from(frame_end_edge + SENT_LATENCY) + 2);
    check_status(MARKER_ERROR | FRAME_SENT, "after the third frame");
    clear_status(FRAME_SENT, MARKER_ERROR, "after writing 1 to bit 1");

    // FRAME_SENT set at the write
    last_end = frame_end_edge;
    restart_tags();
    start_frame(FRAME_PIXELS);
    hold_one_beat(FIRST_ROW + 1, FIRST_COLUMN + 1, FIRST_COLUMN + 4, "in the fourth frame");
    check_late_slot("in the fourth frame");
    wait_cycles(16);
    check_status(MARKER_ERROR | OUTPUT_STALL, "after a held beat in the fourth frame");
    end_hold_cycle = -1;
    end_release_cycle = -1;
    end_hold_armed = 1'b1;
    wait_pixels(FRAME_PIXELS, "of the fourth frame");
    while (end_hold_cycle < 0)
      @(negedge clk);
    wait_cycles(40);
    release_cycle = edge_count + 4 + (edge_count + pass) % 2;
    end_release_cycle = release_cycle;
    set_edge = aclk_edge_from(release_cycle + 1 + SENT_LATENCY);
    what = $sformatf("(pass %0d, frame's last beat taken at edge %0d, FRAME_SENT set at edge %0d)", pass,
                     release_cycle + 1, set_edge);
    status_write_read_at(set_edge, ALL_BITS, MARKER_ERROR | OUTPUT_STALL, {"with a write of 1 to bits 0 to 2 ", what});
    if (frame_end_edge != release_cycle + 1)
      fail($sformatf("frame's last beat taken at edge %0d %s", frame_end_edge, what));
    status_read_at(set_edge + 4, FRAME_SENT, {"after a write of 1 to bits 0 to 2 ", what});
    clear_status(ALL_BITS, 3'b000, "at the end of the pass");
  endtask

  task automatic run_clear_all();
    watchdog_limit = 80000;
    bring_up();
    clear_pass(0);
    core_reset_fall(edge_count + 2);
    wait_cycles(4);
    core_reset_rise(edge_count % 2);
    check_status(3'b000, "after the core reset");
    clear_pass(1);
    finish_run();
  endtask

  // TEST: CORE RESET AGAINST A WITHHELD SLOT
  // Each frame first holds a beat of row 9 with no reset, which checks the
  // placement of D by the late slot and the setting edge. A beat of row 10 is
  // then held, and R is placed at E1 + offset for offsets -1 to 5: lost while
  // E1 or E2 is R or later (offset 1 or less), free at R = E3 (offset 2), set
  // when E3 comes before R (offset 3 or more). Each offset is met with E3 on
  // both phases of s_axi_aclk.
  task automatic run_reset_sweep();
    int set_edge;
    int offset;
    bit phase;
    int fall_cycle;
    int rounds;
    bit done;
    string what;
    string phase_text;
    logic [2:0] expected;
    watchdog_limit = 120000;
    bring_up();
    rounds = 0;
    done = 1'b0;
    while (!done) begin
      restart_tags();
      start_frame(FRAME_PIXELS);

      // placement check
      hold_one_beat(FIRST_ROW, FIRST_COLUMN + 1, FIRST_COLUMN + 3, "for the placement check");
      set_edge = stall_set_edge();
      what = $sformatf("(round %0d, beat held in cycle %0d)", rounds, hold_cycle);
      if (rounds % 4 < 2) begin
        status_read_at(set_edge, 3'b000, {"at the edge that sets OUTPUT_STALL ", what});
        status_read_at(set_edge + 4, OUTPUT_STALL, {"after the edge that sets OUTPUT_STALL ", what});
      end else begin
        status_read_at(set_edge - 2, 3'b000, {"before the edge that sets OUTPUT_STALL ", what});
        status_read_at(set_edge + 2, OUTPUT_STALL, {"after the edge that sets OUTPUT_STALL ", what});
      end
      check_late_slot(what);
      clear_status(OUTPUT_STALL, 3'b000, {"after the placement check ", what});

      // hold and reset
      hold_cycle = -1;
      hold_row = FIRST_ROW + 1;
      hold_column_low = FIRST_COLUMN + 1;
      hold_column_high = FIRST_COLUMN + 3;
      hold_armed = 1'b1;
      while (hold_cycle < 0)
        @(posedge sampling);
      phase = (hold_cycle + 6) % 2;   // 1: E3 is an s_axi_aclk edge
      offset = 5;
      for (int index = 6; index >= 0; index--)
        if (!sweep_seen[index][phase])
          offset = index - 1;
      fall_cycle = hold_cycle + 4 + offset - RESET_EDGES;
      phase_text = phase ? "an" : "not an";
      what = $sformatf("(round %0d, beat held in cycle %0d, E1 %0d, R at E1 %s %0d, E3 %s s_axi_aclk edge)", rounds,
                       hold_cycle, hold_cycle + 4, offset < 0 ? "-" : "+", offset < 0 ? -offset : offset, phase_text);
      core_reset_fall(fall_cycle);
      wait_cycles(8);
      if (offset <= 1) begin
        expected = 3'b000;
        check_status(expected, {"in a core reset that loses the slot ", what});
      end else if (offset == 2) begin
        check_status(3'b000, {"in a core reset at E3 ", what}, 3'b011);
        expected = read_value[2:0];
        $display("R = E3 with E3 %s s_axi_aclk edge: OUTPUT_STALL read %b (free)", phase_text, read_value[2]);
      end else begin
        expected = OUTPUT_STALL;
        check_status(expected, {"in a core reset after E3 ", what});
      end
      sweep_seen[offset + 1][phase] = 1'b1;
      core_reset_rise((rounds + 1) % 2);
      check_status(expected, {"after the core reset ", what});
      if (expected != 3'b000)
        clear_status(ALL_BITS, 3'b000, {"after the core reset ", what});

      rounds++;
      done = 1'b1;
      foreach (sweep_seen[index, side])
        if (!sweep_seen[index][side])
          done = 1'b0;
      if (rounds >= 24 && !done) begin
        fail("the withheld slots did not cover every offset on both s_axi_aclk phases");
        done = 1'b1;
      end
    end
    $display("%0d rounds", rounds);
    finish_run();
  endtask

  // MAIN
  initial begin : main
    failures = 0;
    watchdog_limit = 200000;
    seed = 1;
    test_name = "drain_stall";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rst_n = 1'b0;
    s_axi_aresetn = 1'b0;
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
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 16'd0;
    source_enable = 1'b0;
    source_index = 0;
    source_end = 0;
    frame_serial = 0;
    error_index = -1;
    error_word = 16'd0;
    error_edge = -1;
    inject_armed = 1'b0;
    inject_edge = -1;
    inject_word = 16'd0;
    inject_taken = -1;
    sink_ready = 1'b0;
    hold_armed = 1'b0;
    hold_row = 0;
    hold_column_low = 0;
    hold_column_high = 0;
    hold_cycle = -1;
    end_hold_armed = 1'b0;
    end_hold_cycle = -1;
    end_release_cycle = -1;
    descriptors_taken = 0;
    frame_end_edge = -1;
    run_length = 0;
    clean = 1'b1;
    last_take_cycle = 0;
    foreach (take_history[index])
      take_history[index] = 1'b0;
    foreach (sweep_seen[index, side])
      sweep_seen[index][side] = 1'b0;
    read_value = 32'd0;
    restart_tags();
    $display("test %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns);
    case (test_name)
      "drain_stall": run_drain_stall();
      "same_edge": run_same_edge();
      "clear_all": run_clear_all();
      "reset_sweep": run_reset_sweep();
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase
  end

endmodule
