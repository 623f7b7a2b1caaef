// Unit testbench of the AXI4-Lite register slave and the core counters.
module dde_axi_regs_tb;

  localparam logic [7:0] ADDR_FRAME_SIZE    = 8'h00;
  localparam logic [7:0] ADDR_STRIP_WIDTH   = 8'h04;
  localparam logic [7:0] ADDR_CLIP_LEVEL    = 8'h08;
  localparam logic [7:0] ADDR_STATUS        = 8'h0C;
  localparam logic [7:0] ADDR_MARKER_ERRORS = 8'h10;
  localparam logic [7:0] ADDR_DESCRIPTORS   = 8'h14;
  localparam logic [7:0] ADDR_FRAMES        = 8'h18;

  localparam logic [31:0] RESET_FRAME_SIZE = {6'd0, 10'd720, 5'd0, 11'd1280};

  // CLOCKS
  // Both clocks come from one process, so their rising edges fall in the same
  // time step as they do at the block's pins.
  logic clk = 1'b0;
  logic s_axi_aclk = 1'b0;

  always begin
    #5;
    clk = 1'b1;
    s_axi_aclk = ~s_axi_aclk;
    #5;
    clk = 1'b0;
  end

  // DEVICE UNDER TEST
  logic        s_axi_aresetn;
  logic        s_axi_awvalid;
  logic        s_axi_awready;
  logic [7:0]  s_axi_awaddr;
  logic        s_axi_wvalid;
  logic        s_axi_wready;
  logic [31:0] s_axi_wdata;
  logic [3:0]  s_axi_wstrb;
  logic        s_axi_bvalid;
  logic        s_axi_bready;
  logic [1:0]  s_axi_bresp;
  logic        s_axi_arvalid;
  logic        s_axi_arready;
  logic [7:0]  s_axi_araddr;
  logic        s_axi_rvalid;
  logic        s_axi_rready;
  logic [31:0] s_axi_rdata;
  logic [1:0]  s_axi_rresp;
  logic        rst;
  logic        test_mode;
  logic        marker_error;
  logic        frame_done;
  logic        descriptor_done;
  logic        frame_sent = 1'b0;  // driven by the top-level bench only
  logic        output_stall = 1'b0;  // driven by the top-level bench only
  logic [10:0] cfg_frame_width;
  logic [9:0]  cfg_frame_height;
  logic [8:0]  cfg_strip_width;
  logic [15:0] cfg_clip;

  dde_axi_regs dut (.*);

  int errors = 0;
  int checks = 0;

  task automatic check(input logic ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  task automatic tick();
    @(posedge s_axi_aclk);
    #1;
  endtask

  // REFERENCE MODEL
  logic [31:0] model_frame_size;
  logic [31:0] model_strip_width;
  logic [31:0] model_clip_level;
  int unsigned model_marker_errors;
  int unsigned model_descriptors;
  int unsigned model_frames;

  task automatic model_reset_registers();
    model_frame_size = RESET_FRAME_SIZE;
    model_strip_width = 32'd256;
    model_clip_level = 32'd13107;
  endtask

  function automatic logic [31:0] merge(input logic [31:0] old, input logic [31:0] data, input logic [3:0] strobe, input logic [31:0] mask);
    logic [31:0] result;
    result = old;
    for (int b = 0; b < 4; b++) begin
      if (strobe[b])
        result[8*b +: 8] = data[8*b +: 8];
    end
    return result & mask;
  endfunction

  task automatic model_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strobe);
    case (addr[7:2])
      ADDR_FRAME_SIZE[7:2]:  model_frame_size = merge(model_frame_size, data, strobe, 32'h03FF_07FF);
      ADDR_STRIP_WIDTH[7:2]: model_strip_width = merge(model_strip_width, data, strobe, 32'h0000_01FF);
      ADDR_CLIP_LEVEL[7:2]:  model_clip_level = merge(model_clip_level, data, strobe, 32'h0000_FFFF);
      default: ;
    endcase
  endtask

  // Counter events are taken from the bench's own drive, at the clk edge
  // that steps the counters.
  always @(posedge clk) begin
    if (rst) begin
      model_marker_errors <= 0;
      model_descriptors <= 0;
      model_frames <= 0;
    end
    else begin
      model_marker_errors <= model_marker_errors + (marker_error ? 1 : 0);
      model_descriptors <= model_descriptors + (descriptor_done ? 1 : 0);
      model_frames <= model_frames + (frame_done ? 1 : 0);
    end
  end

  function automatic logic [31:0] model_counter(input logic [7:0] addr);
    case (addr)
      ADDR_MARKER_ERRORS: return 32'(model_marker_errors & 32'h0000_FFFF);
      ADDR_DESCRIPTORS:   return 32'(model_descriptors);
      ADDR_FRAMES:        return 32'(model_frames & 32'h0000_FFFF);
      default:            return 32'd0;
    endcase
  endfunction

  // CHANNEL DRIVERS
  task automatic send_address(input logic [7:0] addr, input int delay);
    logic taken;
    repeat (delay) tick();
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = addr;
    do begin
      taken = s_axi_awready;
      tick();
    end while (!taken);
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 8'hxx;
  endtask

  task automatic send_data(input logic [31:0] data, input logic [3:0] strobe, input int delay);
    logic taken;
    repeat (delay) tick();
    s_axi_wvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = strobe;
    do begin
      taken = s_axi_wready;
      tick();
    end while (!taken);
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'hxxxx_xxxx;
    s_axi_wstrb = 4'hx;
  endtask

  task automatic take_response(input int delay);
    logic taken;
    repeat (delay) tick();
    s_axi_bready = 1'b1;
    do begin
      taken = s_axi_bvalid;
      if (taken)
        check(s_axi_bresp == 2'b00, "write response not OKAY");
      tick();
    end while (!taken);
    s_axi_bready = 1'b0;
  endtask

  // One process drives each direction, so a test only posts a request and
  // waits for it, and reads and writes can run side by side.
  logic [7:0]  write_addr;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  int          write_address_delay;
  int          write_data_delay;
  int          write_response_delay;
  int          writes_posted = 0;
  int          writes_done = 0;

  initial begin
    forever begin
      wait (writes_posted != writes_done);
      fork
        send_address(write_addr, write_address_delay);
        send_data(write_data, write_strobe, write_data_delay);
        take_response(write_response_delay);
      join
      model_write(write_addr, write_data, write_strobe);
      writes_done++;
    end
  end

  task automatic axi_write(input logic [7:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                           input int address_delay, input int data_delay, input int response_delay);
    write_addr = addr;
    write_data = data;
    write_strobe = strobe;
    write_address_delay = address_delay;
    write_data_delay = data_delay;
    write_response_delay = response_delay;
    writes_posted++;
    wait (writes_done == writes_posted);
  endtask

  logic [7:0]  read_addr;
  int          read_address_delay;
  int          read_data_delay;
  logic [31:0] read_result;
  logic [31:0] read_snapshot;
  int          reads_posted = 0;
  int          reads_done = 0;

  initial begin
    forever begin
      wait (reads_posted != reads_done);
      fork
        begin
          logic taken;
          repeat (read_address_delay) tick();
          s_axi_arvalid = 1'b1;
          s_axi_araddr = read_addr;
          do begin
            taken = s_axi_arready;
            if (taken) begin
              // Counter value from before the clk edge that ends this cycle
              repeat (2) @(negedge clk);
              read_snapshot = model_counter(read_addr);
            end
            tick();
          end while (!taken);
          s_axi_arvalid = 1'b0;
          s_axi_araddr = 8'hxx;
        end
        begin
          logic taken;
          repeat (read_address_delay + read_data_delay) tick();
          s_axi_rready = 1'b1;
          do begin
            taken = s_axi_rvalid;
            if (taken) begin
              check(s_axi_rresp == 2'b00, "read response not OKAY");
              read_result = s_axi_rdata;
            end
            tick();
          end while (!taken);
          s_axi_rready = 1'b0;
        end
      join
      reads_done++;
    end
  end

  task automatic axi_read(input logic [7:0] addr, input int address_delay, input int data_delay,
                          output logic [31:0] data, output logic [31:0] counter_snapshot);
    read_addr = addr;
    read_address_delay = address_delay;
    read_data_delay = data_delay;
    reads_posted++;
    wait (reads_done == reads_posted);
    data = read_result;
    counter_snapshot = read_snapshot;
  endtask

  // The core's copies follow the register values
  task automatic check_outputs(input logic [7:0] addr, input logic [31:0] data);
    case (addr)
      ADDR_FRAME_SIZE:  check({6'd0, cfg_frame_height, 5'd0, cfg_frame_width} == data, "cfg frame size");
      ADDR_STRIP_WIDTH: check(32'(cfg_strip_width) == data, "cfg strip width");
      ADDR_CLIP_LEVEL:  check(32'(cfg_clip) == data, "cfg clip level");
      default: ;
    endcase
  endtask

  task automatic expect_read(input logic [7:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    logic [31:0] snapshot;
    axi_read(addr, 0, 0, data, snapshot);
    check_outputs(addr, data);
    check(data === expected, $sformatf("%s: read 0x%08h from 0x%02h, expected 0x%08h", what, data, addr, expected));
  endtask

  task automatic expect_model(input logic [7:0] addr, input logic [31:0] data, input logic [31:0] snapshot, input string what);
    logic [31:0] expected;
    case (addr)
      ADDR_FRAME_SIZE:  expected = model_frame_size;
      ADDR_STRIP_WIDTH: expected = model_strip_width;
      ADDR_CLIP_LEVEL:  expected = model_clip_level;
      ADDR_MARKER_ERRORS, ADDR_DESCRIPTORS, ADDR_FRAMES: expected = snapshot;
      default:          expected = 32'd0;
    endcase
    check_outputs(addr, data);
    check(data === expected, $sformatf("%s: read 0x%08h from 0x%02h, expected 0x%08h", what, data, addr, expected));
  endtask

  // CORE EVENTS
  // Drive a one-cycle pulse in the clk cycle that starts at the next clk edge.
  task automatic pulse_marker();
    @(posedge clk);
    #1;
    marker_error = 1'b1;
    @(posedge clk);
    #1;
    marker_error = 1'b0;
  endtask

  task automatic core_reset();
    @(posedge clk);
    #1;
    rst = 1'b1;
    repeat (3) @(posedge clk);
    #1;
    rst = 1'b0;
  endtask

  task automatic axi_reset(input int cycles);
    s_axi_aresetn = 1'b0;
    repeat (cycles) tick();
    s_axi_aresetn = 1'b1;
    model_reset_registers();
  endtask

  // PROTOCOL MONITOR
  logic        last_bvalid;
  logic        last_bready;
  logic        last_rvalid;
  logic        last_rready;
  logic [31:0] last_rdata;

  always @(negedge s_axi_aclk) begin
    if (s_axi_aresetn) begin
      check(!(s_axi_awready && s_axi_bvalid), "write address open with a response pending");
      check(!(s_axi_wready && s_axi_bvalid), "write data open with a response pending");
      check(!(s_axi_arready && s_axi_rvalid), "read address open with read data pending");
      check(s_axi_bresp == 2'b00 && s_axi_rresp == 2'b00, "response not OKAY");
      if (last_bvalid && !last_bready)
        check(s_axi_bvalid, "write response withdrawn");
      if (last_rvalid && !last_rready)
        check(s_axi_rvalid && s_axi_rdata == last_rdata, "read data withdrawn or changed");
    end
    last_bvalid = s_axi_bvalid;
    last_bready = s_axi_bready;
    last_rvalid = s_axi_rvalid;
    last_rready = s_axi_rready;
    last_rdata = s_axi_rdata;
  end

  // TESTS
  logic [7:0] all_addresses [10] = '{8'h00, 8'h04, 8'h08, 8'h0C, 8'h10, 8'h14, 8'h18, 8'h1C, 8'h40, 8'hFC};

  task automatic test_reset_values();
    expect_read(ADDR_FRAME_SIZE, RESET_FRAME_SIZE, "reset FRAME_SIZE");
    expect_read(ADDR_STRIP_WIDTH, 32'd256, "reset STRIP_WIDTH");
    expect_read(ADDR_CLIP_LEVEL, 32'd13107, "reset CLIP_LEVEL");
    expect_read(ADDR_STATUS, 32'd0, "reset STATUS");
    expect_read(ADDR_MARKER_ERRORS, 32'd0, "reset MARKER_ERRORS");
    expect_read(ADDR_DESCRIPTORS, 32'd0, "reset DESCRIPTORS");
    expect_read(ADDR_FRAMES, 32'd0, "reset FRAMES");
    expect_read(8'h1C, 32'd0, "unmapped 0x1C");
    expect_read(8'hFC, 32'd0, "unmapped 0xFC");
  endtask

  task automatic test_every_register();
    for (int i = 0; i < 10; i++) begin
      axi_write(all_addresses[i], 32'hFFFF_FFFF, 4'hF, 0, 0, 0);
      expect_read(ADDR_FRAME_SIZE, model_frame_size, "all ones FRAME_SIZE");
      expect_read(ADDR_STRIP_WIDTH, model_strip_width, "all ones STRIP_WIDTH");
      expect_read(ADDR_CLIP_LEVEL, model_clip_level, "all ones CLIP_LEVEL");
      expect_read(ADDR_STATUS, 32'd0, "all ones STATUS");
      expect_read(ADDR_MARKER_ERRORS, 32'd0, "write to MARKER_ERRORS");
      expect_read(ADDR_DESCRIPTORS, 32'd0, "write to DESCRIPTORS");
      expect_read(ADDR_FRAMES, 32'd0, "write to FRAMES");
    end
    check(model_frame_size == 32'h03FF_07FF, "model FRAME_SIZE mask");
    for (int b = 0; b < 4; b++) begin
      axi_write(ADDR_FRAME_SIZE, 32'h0000_0000, 4'(1 << b), 0, 0, 0);
      expect_read(ADDR_FRAME_SIZE, model_frame_size, "FRAME_SIZE byte strobe");
      axi_write(ADDR_CLIP_LEVEL, 32'h0000_0000, 4'(1 << b), 0, 0, 0);
      expect_read(ADDR_CLIP_LEVEL, model_clip_level, "CLIP_LEVEL byte strobe");
      axi_write(ADDR_STRIP_WIDTH, 32'h0000_0000, 4'(1 << b), 0, 0, 0);
      expect_read(ADDR_STRIP_WIDTH, model_strip_width, "STRIP_WIDTH byte strobe");
    end
    check(model_frame_size == 32'd0 && model_strip_width == 32'd0 && model_clip_level == 32'd0, "strobes cleared every byte");
  endtask

  task automatic test_random_traffic(input int count);
    logic [31:0] data;
    logic [31:0] snapshot;
    logic [7:0] addr;
    for (int i = 0; i < count; i++) begin
      addr = $urandom_range(0, 3) == 0 ? all_addresses[$urandom_range(0, 9)] : 8'($urandom_range(0, 2) * 4);
      if ($urandom_range(0, 1) == 1) begin
        // Address first, data first or both together
        case ($urandom_range(0, 2))
          0: axi_write(addr, $urandom, 4'($urandom), 0, $urandom_range(1, 4), $urandom_range(0, 6));
          1: axi_write(addr, $urandom, 4'($urandom), $urandom_range(1, 4), 0, $urandom_range(0, 6));
          default: axi_write(addr, $urandom, 4'($urandom), 0, 0, $urandom_range(0, 3));
        endcase
      end
      else begin
        axi_read(addr, $urandom_range(0, 2), $urandom_range(0, 4), data, snapshot);
        expect_model(addr, data, snapshot, "random read");
      end
    end
  endtask

  task automatic test_second_write_waits();
    fork
      begin
        send_address(ADDR_CLIP_LEVEL, 0);
        send_address(ADDR_CLIP_LEVEL, 0);
      end
      begin
        send_data(32'd111, 4'hF, 0);
        send_data(32'd222, 4'hF, 0);
      end
      begin
        // First response left waiting while the second request is presented
        repeat (3) tick();
        for (int i = 0; i < 6; i++) begin
          check(s_axi_bvalid && s_axi_awvalid && s_axi_wvalid, "second write presented during a pending response");
          check(!s_axi_awready && !s_axi_wready, "second write accepted before the response was taken");
          tick();
        end
        take_response(0);
        take_response(2);
      end
    join
    model_write(ADDR_CLIP_LEVEL, 32'd222, 4'hF);
    expect_read(ADDR_CLIP_LEVEL, 32'd222, "second write after pending response");
  endtask

  task automatic test_read_write_collision();
    logic [31:0] data;
    logic [31:0] snapshot;
    axi_write(ADDR_STRIP_WIDTH, 32'd100, 4'hF, 0, 0, 0);

    // Read and write handshakes on the same edge
    fork
      axi_write(ADDR_STRIP_WIDTH, 32'd200, 4'hF, 0, 0, 0);
      axi_read(ADDR_STRIP_WIDTH, 0, 0, data, snapshot);
    join
    check(data == 32'd100, "read in the write's cycle returns the old value");
    expect_read(ADDR_STRIP_WIDTH, 32'd200, "write after collision");
  endtask

  task automatic test_status();
    pulse_marker();
    repeat (2) tick();
    expect_read(ADDR_STATUS, 32'd1, "marker error sets STATUS");
    axi_write(ADDR_STATUS, 32'd0, 4'hF, 0, 0, 0);
    expect_read(ADDR_STATUS, 32'd1, "writing 0 keeps STATUS");
    axi_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hE, 0, 0, 0);
    expect_read(ADDR_STATUS, 32'd1, "writing 1 without strobe keeps STATUS");
    axi_write(ADDR_STATUS, 32'h0000_0001, 4'h1, 0, 0, 0);
    expect_read(ADDR_STATUS, 32'd0, "writing 1 clears STATUS");
  endtask

  // The write lands on the s_axi_aclk edge W four clk edges after the
  // aligning edge, and the marker pulse is high in the clk cycle that ends
  // lead - 1 clk edges before W. Both phases of s_axi_aclk are covered.
  task automatic test_status_collisions();
    logic [31:0] data;
    logic [31:0] snapshot;
    for (int lead = 1; lead <= 4; lead++) begin
      @(posedge s_axi_aclk);
      fork
        begin
          tick();
          s_axi_awvalid = 1'b1;
          s_axi_awaddr = ADDR_STATUS;
          s_axi_wvalid = 1'b1;
          s_axi_wdata = 32'd1;
          s_axi_wstrb = 4'h1;
          check(s_axi_awready && s_axi_wready, "write channels idle");
          tick();
          s_axi_awvalid = 1'b0;
          s_axi_wvalid = 1'b0;
          take_response(0);
        end
        begin
          #1;
          repeat (4 - lead) @(posedge clk);
          #1;
          marker_error = 1'b1;
          @(posedge clk);
          #1;
          marker_error = 1'b0;
        end
      join
      axi_read(ADDR_STATUS, 0, 0, data, snapshot);
      check(data == 32'(lead <= 3), $sformatf("STATUS after a clear with the marker pulse %0d clk cycles ahead", lead));
      axi_write(ADDR_STATUS, 32'd1, 4'h1, 0, 0, 0);
      expect_read(ADDR_STATUS, 32'd0, "STATUS cleared after a collision");
    end
  endtask

  task automatic test_counters_random(input int cycles);
    logic [31:0] data;
    logic [31:0] snapshot;
    logic [7:0] addr;
    fork
      begin
        for (int i = 0; i < cycles; i++) begin
          @(posedge clk);
          #1;
          marker_error = $urandom_range(0, 3) == 0;
          descriptor_done = $urandom_range(0, 1) == 0;
          frame_done = $urandom_range(0, 7) == 0;
        end
        @(posedge clk);
        #1;
        marker_error = 1'b0;
        descriptor_done = 1'b0;
        frame_done = 1'b0;
      end
      begin
        // Reads race the stepping counters on both clk phases
        for (int i = 0; i < cycles / 8; i++) begin
          addr = 8'h10 + 8'($urandom_range(0, 2) * 4);
          axi_read(addr, $urandom_range(0, 1), $urandom_range(0, 2), data, snapshot);
          check(data == snapshot, $sformatf("counter 0x%02h read 0x%08h, expected 0x%08h", addr, data, snapshot));
        end
      end
    join
    repeat (2) tick();
    expect_read(ADDR_MARKER_ERRORS, model_counter(ADDR_MARKER_ERRORS), "MARKER_ERRORS after events");
    expect_read(ADDR_DESCRIPTORS, model_counter(ADDR_DESCRIPTORS), "DESCRIPTORS after events");
    expect_read(ADDR_FRAMES, model_counter(ADDR_FRAMES), "FRAMES after events");
    check(model_descriptors > 0 && model_frames > 0 && model_marker_errors > 0, "counter events were driven");
  endtask

  task automatic test_counter_step_edge();
    // Step on the clk edge that coincides with the read edge, then on the one before
    for (int phase = 0; phase < 2; phase++) begin
      logic [31:0] value_before;
      logic [31:0] data;
      value_before = model_counter(ADDR_DESCRIPTORS);
      @(posedge s_axi_aclk);
      fork
        begin
          #1;
          s_axi_arvalid = 1'b1;
          s_axi_araddr = ADDR_DESCRIPTORS;
          s_axi_rready = 1'b1;
          check(s_axi_arready, "arready idle");
          tick();
          s_axi_arvalid = 1'b0;
          check(s_axi_rvalid, "read data one cycle after the address");
          data = s_axi_rdata;
          tick();
          s_axi_rready = 1'b0;
        end
        begin
          if (phase == 0)
            @(posedge clk);
          #1;
          descriptor_done = 1'b1;
          @(posedge clk);
          #1;
          descriptor_done = 1'b0;
        end
      join
      if (phase == 0)
        check(data == value_before, "read in the counter's step cycle returns the old value");
      else
        check(data == value_before + 1, "read after the step returns the new value");
    end
  endtask

  task automatic test_counter_wrap();
    int unsigned frames_before;
    frames_before = model_frames;
    @(posedge clk);
    #1;
    marker_error = 1'b1;
    frame_done = 1'b1;
    repeat (65536 + 5) @(posedge clk);
    #1;
    marker_error = 1'b0;
    frame_done = 1'b0;
    repeat (2) tick();
    check(model_frames - frames_before == 65541, "events for the wrap");
    expect_read(ADDR_MARKER_ERRORS, model_counter(ADDR_MARKER_ERRORS), "MARKER_ERRORS wraps");
    expect_read(ADDR_FRAMES, model_counter(ADDR_FRAMES), "FRAMES wraps");
    axi_write(ADDR_STATUS, 32'd1, 4'h1, 0, 0, 0);
  endtask

  task automatic test_core_reset();
    axi_write(ADDR_CLIP_LEVEL, 32'd4321, 4'hF, 0, 0, 0);
    pulse_marker();
    repeat (2) tick();
    core_reset();
    repeat (2) tick();
    expect_read(ADDR_MARKER_ERRORS, 32'd0, "core reset clears MARKER_ERRORS");
    expect_read(ADDR_DESCRIPTORS, 32'd0, "core reset clears DESCRIPTORS");
    expect_read(ADDR_FRAMES, 32'd0, "core reset clears FRAMES");
    expect_read(ADDR_CLIP_LEVEL, 32'd4321, "core reset keeps CLIP_LEVEL");
    expect_read(ADDR_STATUS, 32'd1, "core reset keeps STATUS");
    axi_write(ADDR_STATUS, 32'd1, 4'h1, 0, 0, 0);
  endtask

  task automatic test_axi_reset_pending();
    logic [31:0] counters_before;
    axi_write(ADDR_FRAME_SIZE, 32'h0123_0456, 4'hF, 0, 0, 0);
    axi_write(ADDR_STRIP_WIDTH, 32'd77, 4'hF, 0, 0, 0);
    pulse_marker();
    repeat (2) tick();
    counters_before = model_counter(ADDR_MARKER_ERRORS);

    // Write and read responses pending
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = ADDR_CLIP_LEVEL;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'd9;
    s_axi_wstrb = 4'hF;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = ADDR_FRAME_SIZE;
    tick();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b0;
    model_write(ADDR_CLIP_LEVEL, 32'd9, 4'hF);
    repeat (2) tick();
    check(s_axi_bvalid && s_axi_rvalid, "responses pending before the reset");

    // The edge that samples the reset clears every handshake flop
    s_axi_aresetn = 1'b0;
    tick();
    check(!s_axi_awready && !s_axi_wready && !s_axi_arready && !s_axi_bvalid && !s_axi_rvalid,
          "handshake outputs low from the reset edge");
    check(cfg_frame_width == 11'd1280 && cfg_frame_height == 10'd720 && cfg_strip_width == 9'd256 && cfg_clip == 16'd13107,
          "registers at reset values from the reset edge");
    tick();
    check(!s_axi_awready && !s_axi_wready && !s_axi_arready && !s_axi_bvalid && !s_axi_rvalid,
          "handshake outputs low during reset");
    s_axi_aresetn = 1'b1;
    model_reset_registers();

    // A request in the first cycle after the reset is released
    tick();
    check(s_axi_awready && s_axi_wready && s_axi_arready, "ready in the first cycle after reset");
    s_axi_arvalid = 1'b1;
    s_axi_araddr = ADDR_STATUS;
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = ADDR_CLIP_LEVEL;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'd555;
    s_axi_wstrb = 4'h3;
    s_axi_rready = 1'b1;
    s_axi_bready = 1'b1;
    tick();
    s_axi_arvalid = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    check(s_axi_rvalid && s_axi_rdata == 32'd0, "first read after reset: STATUS cleared by the AXI reset");
    check(s_axi_bvalid, "first write after reset answered");
    tick();
    s_axi_rready = 1'b0;
    s_axi_bready = 1'b0;
    model_write(ADDR_CLIP_LEVEL, 32'd555, 4'h3);
    expect_read(ADDR_CLIP_LEVEL, 32'd555, "first write after reset");
    expect_read(ADDR_FRAME_SIZE, RESET_FRAME_SIZE, "AXI reset restores FRAME_SIZE");
    expect_read(ADDR_STRIP_WIDTH, 32'd256, "AXI reset restores STRIP_WIDTH");
    expect_read(ADDR_MARKER_ERRORS, counters_before, "AXI reset keeps the core counters");

    // A held write address is lost in the reset
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = ADDR_STRIP_WIDTH;
    tick();
    s_axi_awvalid = 1'b0;
    check(!s_axi_awready && !s_axi_bvalid, "address held without data");
    s_axi_aresetn = 1'b0;
    tick();
    s_axi_aresetn = 1'b1;
    model_reset_registers();
    tick();
    axi_write(ADDR_CLIP_LEVEL, 32'd1234, 4'hF, 0, 2, 0);
    expect_read(ADDR_STRIP_WIDTH, 32'd256, "held address discarded by the reset");
    expect_read(ADDR_CLIP_LEVEL, 32'd1234, "write after a discarded address");
  endtask

  // MAIN
  initial begin
    s_axi_aresetn = 1'b0;
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 8'h00;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'd0;
    s_axi_wstrb = 4'h0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 8'h00;
    s_axi_rready = 1'b0;
    rst = 1'b1;
    test_mode = 1'b0;
    marker_error = 1'b0;
    frame_done = 1'b0;
    descriptor_done = 1'b0;
    model_reset_registers();
    repeat (3) tick();
    rst = 1'b0;
    s_axi_aresetn = 1'b1;
    tick();

    test_reset_values();
    test_every_register();
    test_random_traffic(400);
    test_second_write_waits();
    test_read_write_collision();
    test_status();
    test_status_collisions();
    test_counter_step_edge();
    test_counters_random(2000);
    test_counter_wrap();
    test_core_reset();
    test_axi_reset_pending();
    test_random_traffic(200);

    $display("%0d checks, %0d errors at %0t", checks, errors, $time);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    end
  end

  initial begin
    #2_000_000;
    $fatal(1, "BENCH FAIL: watchdog");
  end

endmodule
