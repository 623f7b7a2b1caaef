// AXI4-Lite register slave with the core's event counters.
module dde_axi_regs (
  input  logic        s_axi_aclk,
  input  logic        s_axi_aresetn,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [7:0]  s_axi_awaddr,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  output logic [1:0]  s_axi_bresp,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  input  logic [7:0]  s_axi_araddr,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,
  input  logic        marker_error,
  input  logic        frame_done,
  input  logic        descriptor_done,
  input  logic        frame_sent,
  input  logic        output_stall,
  output logic [10:0] cfg_frame_width,
  output logic [9:0]  cfg_frame_height,
  output logic [8:0]  cfg_strip_width,
  output logic [15:0] cfg_clip
);

  // REGISTER MAP
  localparam logic [5:0] ADDR_FRAME_SIZE    = 6'h00;   // word addresses
  localparam logic [5:0] ADDR_STRIP_WIDTH   = 6'h01;
  localparam logic [5:0] ADDR_CLIP_LEVEL    = 6'h02;
  localparam logic [5:0] ADDR_STATUS        = 6'h03;
  localparam logic [5:0] ADDR_MARKER_ERRORS = 6'h04;
  localparam logic [5:0] ADDR_DESCRIPTORS   = 6'h05;
  localparam logic [5:0] ADDR_FRAMES        = 6'h06;

  localparam int TARGET_FRAME_SIZE  = 0;
  localparam int TARGET_STRIP_WIDTH = 1;
  localparam int TARGET_CLIP_LEVEL  = 2;
  localparam int TARGET_STATUS      = 3;

  localparam logic [10:0] RESET_FRAME_WIDTH  = 11'd1280;
  localparam logic [9:0]  RESET_FRAME_HEIGHT = 10'd720;
  localparam logic [8:0]  RESET_STRIP_WIDTH  = 9'd256;
  localparam logic [15:0] RESET_CLIP         = 16'd13107;

  logic axi_reset;

  assign axi_reset = ~s_axi_aresetn;
  assign s_axi_bresp = 2'b00;
  assign s_axi_rresp = 2'b00;

  // WRITE CHANNELS
  logic        aw_take;
  logic        w_take;
  logic        aw_held;
  logic        w_held;
  logic [3:0]  aw_target;        // one-hot writable register, none for others
  logic [3:0]  aw_target_held;
  logic [25:0] w_data_held;      // bits no register uses are not kept
  logic [3:0]  w_strobe_held;
  logic        write_now;
  logic [3:0]  write_target;
  logic [25:0] write_data;
  logic [3:0]  write_strobe;
  logic        aw_held_next;
  logic        w_held_next;
  logic        bvalid_next;
  logic        w_hold_clk;

  assign aw_take = s_axi_awvalid & s_axi_awready;
  assign w_take = s_axi_wvalid & s_axi_wready;

  assign aw_target[TARGET_FRAME_SIZE] = s_axi_awaddr[7:2] == ADDR_FRAME_SIZE;
  assign aw_target[TARGET_STRIP_WIDTH] = s_axi_awaddr[7:2] == ADDR_STRIP_WIDTH;
  assign aw_target[TARGET_CLIP_LEVEL] = s_axi_awaddr[7:2] == ADDR_CLIP_LEVEL;
  assign aw_target[TARGET_STATUS] = s_axi_awaddr[7:2] == ADDR_STATUS;

  assign write_now = (aw_held | aw_take) & (w_held | w_take);
  assign write_target = aw_held ? aw_target_held : aw_target;
  assign write_data = w_held ? w_data_held : s_axi_wdata[25:0];
  assign write_strobe = w_held ? w_strobe_held : s_axi_wstrb;

  assign aw_held_next = (aw_held | aw_take) & ~write_now;
  assign w_held_next = (w_held | w_take) & ~write_now;
  assign bvalid_next = (s_axi_bvalid & ~s_axi_bready) | write_now;

  // A held request and a pending response both keep the channel closed, so
  // at most one write is in the slave at any time.
  always_ff @(posedge s_axi_aclk) begin
    if (axi_reset) begin
      aw_held <= 1'b0;
      w_held <= 1'b0;
      s_axi_awready <= 1'b0;
      s_axi_wready <= 1'b0;
      s_axi_bvalid <= 1'b0;
    end
    else begin
      aw_held <= aw_held_next;
      w_held <= w_held_next;
      s_axi_awready <= ~aw_held_next & ~bvalid_next;
      s_axi_wready <= ~w_held_next & ~bvalid_next;
      s_axi_bvalid <= bvalid_next;
    end
  end

  always_ff @(posedge s_axi_aclk) begin
    if (aw_take)
      aw_target_held <= aw_target;
  end

  dde_clock_gate w_hold_gate (
    .clk         (s_axi_aclk),
    .enable      (w_take | axi_reset),
    .test_enable (test_mode),
    .gated_clk   (w_hold_clk)
  );

  always_ff @(posedge w_hold_clk) begin
    w_data_held <= s_axi_wdata[25:0];
    w_strobe_held <= s_axi_wstrb;
  end

  // CONFIGURATION REGISTERS
  logic [7:0] byte_write;   // FRAME_SIZE 3:0, STRIP_WIDTH 5:4, CLIP_LEVEL 7:6
  logic [7:0] byte_clk;

  assign byte_write[3:0] = {4{write_now & write_target[TARGET_FRAME_SIZE]}} & write_strobe;
  assign byte_write[5:4] = {2{write_now & write_target[TARGET_STRIP_WIDTH]}} & write_strobe[1:0];
  assign byte_write[7:6] = {2{write_now & write_target[TARGET_CLIP_LEVEL]}} & write_strobe[1:0];

  for (genvar b = 0; b < 8; b++) begin : g_byte_gate
    dde_clock_gate byte_gate (
      .clk         (s_axi_aclk),
      .enable      (byte_write[b] | axi_reset),
      .test_enable (test_mode),
      .gated_clk   (byte_clk[b])
    );
  end

  logic [7:0] frame_width_low;
  logic [2:0] frame_width_high;
  logic [7:0] frame_height_low;
  logic [1:0] frame_height_high;
  logic [7:0] strip_width_low;
  logic       strip_width_high;
  logic [7:0] clip_low;
  logic [7:0] clip_high;

  always_ff @(posedge byte_clk[0]) begin
    frame_width_low <= axi_reset ? RESET_FRAME_WIDTH[7:0] : write_data[7:0];
  end

  always_ff @(posedge byte_clk[1]) begin
    frame_width_high <= axi_reset ? RESET_FRAME_WIDTH[10:8] : write_data[10:8];
  end

  always_ff @(posedge byte_clk[2]) begin
    frame_height_low <= axi_reset ? RESET_FRAME_HEIGHT[7:0] : write_data[23:16];
  end

  always_ff @(posedge byte_clk[3]) begin
    frame_height_high <= axi_reset ? RESET_FRAME_HEIGHT[9:8] : write_data[25:24];
  end

  always_ff @(posedge byte_clk[4]) begin
    strip_width_low <= axi_reset ? RESET_STRIP_WIDTH[7:0] : write_data[7:0];
  end

  always_ff @(posedge byte_clk[5]) begin
    strip_width_high <= axi_reset ? RESET_STRIP_WIDTH[8] : write_data[8];
  end

  always_ff @(posedge byte_clk[6]) begin
    clip_low <= axi_reset ? RESET_CLIP[7:0] : write_data[7:0];
  end

  always_ff @(posedge byte_clk[7]) begin
    clip_high <= axi_reset ? RESET_CLIP[15:8] : write_data[15:8];
  end

  assign cfg_frame_width = {frame_width_high, frame_width_low};
  assign cfg_frame_height = {frame_height_high, frame_height_low};
  assign cfg_strip_width = {strip_width_high, strip_width_low};
  assign cfg_clip = {clip_high, clip_low};

  // MARKER ERROR STATUS
  logic marker_delayed;
  logic marker_stretched;
  logic marker_status;
  logic status_clear;

  // Hold each marker error pulse for two clk cycles, so that one s_axi_aclk
  // edge always falls inside it.
  always_ff @(posedge clk) begin
    if (rst) begin
      marker_delayed <= 1'b0;
      marker_stretched <= 1'b0;
    end
    else begin
      marker_delayed <= marker_error;
      marker_stretched <= marker_error | marker_delayed;
    end
  end

  assign status_clear = write_now & write_target[TARGET_STATUS] & write_strobe[0] & write_data[0];

  always_ff @(posedge s_axi_aclk) begin
    if (axi_reset)
      marker_status <= 1'b0;
    else
      marker_status <= marker_stretched | (marker_status & ~status_clear);
  end

  // FRAME SENT STATUS
  logic frame_delayed;
  logic frame_stretched;
  logic frame_status;
  logic frame_clear;

  // Held for two clk cycles like the marker error.
  always_ff @(posedge clk) begin
    if (rst) begin
      frame_delayed <= 1'b0;
      frame_stretched <= 1'b0;
    end
    else begin
      frame_delayed <= frame_sent;
      frame_stretched <= frame_sent | frame_delayed;
    end
  end

  assign frame_clear = write_now & write_target[TARGET_STATUS] & write_strobe[0] & write_data[1];

  always_ff @(posedge s_axi_aclk) begin
    if (axi_reset)
      frame_status <= 1'b0;
    else
      frame_status <= frame_stretched | (frame_status & ~frame_clear);
  end

  // OUTPUT STALL STATUS
  logic stall_delayed;
  logic stall_stretched;
  logic stall_status;
  logic stall_clear;

  // Held for two clk cycles like the marker error.
  always_ff @(posedge clk) begin
    if (rst) begin
      stall_delayed <= 1'b0;
      stall_stretched <= 1'b0;
    end
    else begin
      stall_delayed <= output_stall;
      stall_stretched <= output_stall | stall_delayed;
    end
  end

  assign stall_clear = write_now & write_target[TARGET_STATUS] & write_strobe[0] & write_data[2];

  always_ff @(posedge s_axi_aclk) begin
    if (axi_reset)
      stall_status <= 1'b0;
    else
      stall_status <= stall_stretched | (stall_status & ~stall_clear);
  end

  // CORE COUNTERS
  logic [15:0] marker_errors;
  logic [31:0] descriptors;
  logic [15:0] frames;
  logic        marker_count_clk;
  logic        descriptor_count_clk;
  logic        frame_count_clk;

  dde_clock_gate marker_count_gate (
    .clk         (clk),
    .enable      (marker_error | rst),
    .test_enable (test_mode),
    .gated_clk   (marker_count_clk)
  );

  dde_clock_gate descriptor_count_gate (
    .clk         (clk),
    .enable      (descriptor_done | rst),
    .test_enable (test_mode),
    .gated_clk   (descriptor_count_clk)
  );

  dde_clock_gate frame_count_gate (
    .clk         (clk),
    .enable      (frame_done | rst),
    .test_enable (test_mode),
    .gated_clk   (frame_count_clk)
  );

  always_ff @(posedge marker_count_clk) begin
    marker_errors <= rst ? 16'd0 : marker_errors + 16'd1;
  end

  always_ff @(posedge descriptor_count_clk) begin
    descriptors <= rst ? 32'd0 : descriptors + 32'd1;
  end

  always_ff @(posedge frame_count_clk) begin
    frames <= rst ? 16'd0 : frames + 16'd1;
  end

  // READ CHANNEL
  logic        ar_take;
  logic        rvalid_next;
  logic [31:0] read_value;
  logic        read_data_clk;

  assign ar_take = s_axi_arvalid & s_axi_arready;
  assign rvalid_next = (s_axi_rvalid & ~s_axi_rready) | ar_take;

  always_ff @(posedge s_axi_aclk) begin
    if (axi_reset) begin
      s_axi_arready <= 1'b0;
      s_axi_rvalid <= 1'b0;
    end
    else begin
      s_axi_arready <= ~rvalid_next;
      s_axi_rvalid <= rvalid_next;
    end
  end

  // The counters are clk flops read straight into an s_axi_aclk flop, a
  // one-cycle path of the faster clock, so the multiplexer stays flat.
  always_comb begin
    case (s_axi_araddr[7:2])
      ADDR_FRAME_SIZE:    read_value = {6'd0, cfg_frame_height, 5'd0, cfg_frame_width};
      ADDR_STRIP_WIDTH:   read_value = {23'd0, cfg_strip_width};
      ADDR_CLIP_LEVEL:    read_value = {16'd0, cfg_clip};
      ADDR_STATUS:        read_value = {29'd0, stall_status, frame_status, marker_status};
      ADDR_MARKER_ERRORS: read_value = {16'd0, marker_errors};
      ADDR_DESCRIPTORS:   read_value = descriptors;
      ADDR_FRAMES:        read_value = {16'd0, frames};
      default:            read_value = 32'd0;
    endcase
  end

  dde_clock_gate read_data_gate (
    .clk         (s_axi_aclk),
    .enable      (ar_take | axi_reset),
    .test_enable (test_mode),
    .gated_clk   (read_data_clk)
  );

  always_ff @(posedge read_data_clk) begin
    s_axi_rdata <= read_value;
  end

endmodule
