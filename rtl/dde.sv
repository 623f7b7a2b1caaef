// Dense descriptor engine top: units, bus stations and core reset distribution.
module dde #(
  int LANES = 16
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         s_axi_aclk,
  input  logic         s_axi_aresetn,

  input  logic         pix_valid,
  output logic         pix_ready,
  input  logic [15:0]  pix_data,

  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [127:0] desc_data,
  output logic         desc_last,
  output logic [10:0]  desc_x,
  output logic [9:0]   desc_y,

  input  logic         s_axi_awvalid,
  output logic         s_axi_awready,
  input  logic [7:0]   s_axi_awaddr,
  input  logic         s_axi_wvalid,
  output logic         s_axi_wready,
  input  logic [31:0]  s_axi_wdata,
  input  logic [3:0]   s_axi_wstrb,
  output logic         s_axi_bvalid,
  input  logic         s_axi_bready,
  output logic [1:0]   s_axi_bresp,
  input  logic         s_axi_arvalid,
  output logic         s_axi_arready,
  input  logic [7:0]   s_axi_araddr,
  output logic         s_axi_rvalid,
  input  logic         s_axi_rready,
  output logic [31:0]  s_axi_rdata,
  output logic [1:0]   s_axi_rresp,

  input  logic [95:0]  warp_grid_in,
  output logic [95:0]  warp_grid_out,

  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // SCHEDULE
  // Cycles count from the slot pulse, the cycle in which the slot controller's outputs are high.
  // Slot pulses fall on phase 0 modulo ALIGN.
  localparam int SLOT_CYCLES = 128 / LANES;
  localparam int ALIGN = 32 / LANES;

  localparam int STEP_STATIONS = 2;
  localparam int BROADCAST_STATIONS = 3;
  localparam int GATHER_STATIONS = 2;
  localparam int RETURN_STATIONS = 2;
  localparam int DESCRIPTOR_STATIONS = 1;
  localparam int SENT_STATIONS = 1;

  localparam int INPUT_LATENCY = 1;      // step at the input unit to the front end's step
  localparam int FRONT_LATENCY = 15;     // step to grad_valid
  localparam int HFILTER_LATENCY = 1;    // grad_valid to h_valid
  localparam int SLICE_FILTER_LATENCY = 6;
  localparam int SLICE_READ_RETURN = 1;  // gather read edge to the return register edge
  localparam int GATHER_LATENCY = 1;
  localparam int LANES_INPUT_LATENCY = 1;

  localparam int FILTER_OUTPUT = STEP_STATIONS + INPUT_LATENCY + FRONT_LATENCY + HFILTER_LATENCY;
  localparam int FILTER_AT_SLICE = FILTER_OUTPUT + BROADCAST_STATIONS;
  localparam int H_PHASE = FILTER_AT_SLICE % ALIGN;
  localparam int G_PHASE = GATHER_STATIONS % ALIGN;

  // BANK TO LANES BOUND
  localparam int BANK_TO_LANES = SLICE_READ_RETURN + RETURN_STATIONS + GATHER_LATENCY + LANES_INPUT_LATENCY;

  // Slice s reads with phase psi(s) and rewrites with phase psi(s) + ALIGN/2, as the slice does.
  function automatic int gather_phase(int slice);
    return LANES == 16 ? slice % 2 : 2 * (slice % 2) + slice / 4;
  endfunction

  function automatic int cell_write_latency(int slice);
    int rewrite_phase;
    rewrite_phase = (gather_phase(slice) + ALIGN / 2) % ALIGN;
    return SLICE_FILTER_LATENCY + (rewrite_phase + 8 * ALIGN - H_PHASE - SLICE_FILTER_LATENCY) % ALIGN;
  endfunction

  // FILTER TO BANK BOUND
  function automatic int filter_to_bank(int slice);
    return BROADCAST_STATIONS + cell_write_latency(slice);
  endfunction

  function automatic int filter_to_bank_worst();
    int worst;
    worst = 0;
    for (int s = 0; s < 8; s++)
      worst = filter_to_bank(s) > worst ? filter_to_bank(s) : worst;
    return worst;
  endfunction

  localparam int FILTER_TO_BANK = filter_to_bank_worst();

  // GATHER READS
  // Each slice starts its reads on phase 0 and reads column index c at psi(s) + ALIGN c.
  localparam int GATHER_DELAY = 2 + (8 * ALIGN - G_PHASE - 2) % ALIGN;

  // Slot n gathers the cells that slot n - 4 wrote, so every slice must clock that write before its
  // read of the newest column, even with back-to-back slots.
  function automatic int newest_read(int slice);
    return GATHER_STATIONS + GATHER_DELAY + gather_phase(slice) + 3 * ALIGN;
  endfunction

  function automatic bit write_before_read();
    for (int s = 0; s < 8; s++)
      if (FILTER_AT_SLICE + cell_write_latency(s) >= 4 * SLOT_CYCLES + newest_read(s))
        return 1'b0;
    return 1'b1;
  endfunction

  // Last lane vector of a gather at the lanes' input port
  localparam int LAST_READ = GATHER_STATIONS + GATHER_DELAY + ALIGN - 1 + 3 * ALIGN;
  localparam int LAST_VECTOR = LAST_READ + SLICE_READ_RETURN + 1 + RETURN_STATIONS + GATHER_LATENCY;

  // LANES
  localparam int LANES_READY_LATENCY = LANES == 16 ? 28 : 36;   // last vector at the input port to final_ready
  localparam int LANES_BEAT_LATENCY = LANES == 16 ? 2 : 3;      // final_go to the first beat_valid
  localparam int LANES_IDLE_LATENCY = LANES == 16 ? 10 : 18;    // final_go to idle, last descriptor

  // FLUSH
  // The last gather of a strip falls in its flush slot W + 4, and the next strip may start FLUSH_EXTRA - 4
  // slots later. Back-to-back slots give the lanes the fewest cycles.
  localparam int READY_SLOTS = (LAST_VECTOR + LANES_READY_LATENCY + 1 + SLOT_CYCLES - 1) / SLOT_CYCLES;
  localparam int IDLE_SLOTS = (LANES_IDLE_LATENCY + 1 + SLOT_CYCLES - 1) / SLOT_CYCLES;
  localparam int FLUSH_EXTRA = 4 + READY_SLOTS + IDLE_SLOTS;

  // OUTPUT CREDIT
  // A beat's credit comes back through the descriptor station, the FIFO's fall-through to the port
  // registers, the sent register, its station and the credit counter. OUT_DEPTH covers every earlier
  // slot whose credit is still out at a slot decision, plus the new slot's 8 beats.
  localparam int OUTPUT_FALL_THROUGH = 2;
  localparam int BEAT_SPACING = 16 / LANES;
  localparam int CREDIT_FIRST = LANES_BEAT_LATENCY + DESCRIPTOR_STATIONS + OUTPUT_FALL_THROUGH + 1 + SENT_STATIONS + 1;
  localparam int CREDIT_LAST = CREDIT_FIRST + 7 * BEAT_SPACING;
  localparam int OUT_DEPTH = 8 * (1 + CREDIT_LAST / SLOT_CYCLES);

  // INPUT BUFFER
  localparam int INPUT_DEPTH = 4;
  localparam int INPUT_ENTRIES = INPUT_DEPTH + 1;
  localparam int REPORTS = 2 * INPUT_ENTRIES + 1;

  // RESET DISTRIBUTION
  // Two synchronizer edges, a shared stage and one copy per region: the core is in reset from the
  // third edge after rst_n falls and leaves it at the fourth edge after rst_n rises.
  logic reset_sync_n;
  logic reset_stage;
  logic rst_west;
  logic rst_slices_west;
  logic rst_centre;
  logic rst_slices_east;
  logic rst_east;

  dde_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_n_out (reset_sync_n)
  );

  always_ff @(posedge clk) begin
    reset_stage <= ~reset_sync_n;
  end

  always_ff @(posedge clk) begin
    rst_west <= reset_stage;
    rst_slices_west <= reset_stage;
    rst_centre <= reset_stage;
    rst_slices_east <= reset_stage;
    rst_east <= reset_stage;
  end

  // REGISTERS
  logic        marker_error;
  logic        frame_done;
  logic        descriptor_done;
  logic        frame_sent;
  logic        output_stall;
  logic [10:0] cfg_frame_width;
  logic [9:0]  cfg_frame_height;
  logic [8:0]  cfg_strip_width;
  logic [15:0] cfg_clip;

  dde_axi_regs u_axi_regs (
    .s_axi_aclk       (s_axi_aclk),
    .s_axi_aresetn    (s_axi_aresetn),
    .s_axi_awvalid    (s_axi_awvalid),
    .s_axi_awready    (s_axi_awready),
    .s_axi_awaddr     (s_axi_awaddr),
    .s_axi_wvalid     (s_axi_wvalid),
    .s_axi_wready     (s_axi_wready),
    .s_axi_wdata      (s_axi_wdata),
    .s_axi_wstrb      (s_axi_wstrb),
    .s_axi_bvalid     (s_axi_bvalid),
    .s_axi_bready     (s_axi_bready),
    .s_axi_bresp      (s_axi_bresp),
    .s_axi_arvalid    (s_axi_arvalid),
    .s_axi_arready    (s_axi_arready),
    .s_axi_araddr     (s_axi_araddr),
    .s_axi_rvalid     (s_axi_rvalid),
    .s_axi_rready     (s_axi_rready),
    .s_axi_rdata      (s_axi_rdata),
    .s_axi_rresp      (s_axi_rresp),
    .clk              (clk),
    .rst              (rst_west),
    .test_mode        (test_mode),
    .marker_error     (marker_error),
    .frame_done       (frame_done),
    .descriptor_done  (descriptor_done),
    .frame_sent       (frame_sent),
    .output_stall     (output_stall),
    .cfg_frame_width  (cfg_frame_width),
    .cfg_frame_height (cfg_frame_height),
    .cfg_strip_width  (cfg_strip_width),
    .cfg_clip         (cfg_clip)
  );

  // INPUT
  logic        step_valid;
  logic        step_pixel;
  logic        report_valid;
  logic [3:0]  report_data;
  logic        geometry_valid;
  logic [45:0] geometry_data;
  logic        front_valid;
  logic        front_pixel;
  logic        front_strip_start;
  logic [7:0]  front_luma;
  logic [8:0]  strip_width;

  dde_input #(
    .DEPTH   (INPUT_DEPTH),
    .ENTRIES (INPUT_ENTRIES)
  ) u_input (
    .clk               (clk),
    .rst               (rst_west),
    .test_mode         (test_mode),
    .pix_valid         (pix_valid),
    .pix_ready         (pix_ready),
    .pix_data          (pix_data),
    .cfg_frame_width   (cfg_frame_width),
    .cfg_frame_height  (cfg_frame_height),
    .cfg_strip_width   (cfg_strip_width),
    .cfg_clip          (cfg_clip),
    .step_valid        (step_valid),
    .step_pixel        (step_pixel),
    .report_valid      (report_valid),
    .report_data       (report_data),
    .geometry_valid    (geometry_valid),
    .geometry_data     (geometry_data),
    .front_valid       (front_valid),
    .front_pixel       (front_pixel),
    .front_strip_start (front_strip_start),
    .front_luma        (front_luma),
    .strip_width       (strip_width),
    .marker_error      (marker_error),
    .frame_done        (frame_done)
  );

  // FRONT END AND HORIZONTAL FILTERS
  logic        grad_valid;
  logic [7:0]  grad_column;
  logic [79:0] grad_value;
  logic        filter_valid;
  logic [7:0]  filter_column;
  logic [79:0] filter_value;

  dde_front u_front (
    .clk              (clk),
    .rst              (rst_west),
    .test_mode        (test_mode),
    .scan_en          (scan_en),
    .step_valid       (front_valid),
    .step_pixel       (front_pixel),
    .step_strip_start (front_strip_start),
    .step_luma        (front_luma),
    .cfg_strip_width  (strip_width),
    .grad_valid       (grad_valid),
    .grad_column      (grad_column),
    .grad_value       (grad_value)
  );

  dde_hfilter u_hfilter (
    .clk             (clk),
    .rst             (rst_west),
    .test_mode       (test_mode),
    .cfg_strip_width (strip_width),
    .grad_valid      (grad_valid),
    .grad_column     (grad_column),
    .grad_value      (grad_value),
    .h_valid         (filter_valid),
    .h_column        (filter_column),
    .h_value         (filter_value)
  );

  // SLOT CONTROL
  logic        control_step_valid;
  logic        control_step_pixel;
  logic        control_report_valid;
  logic [3:0]  control_report_data;
  logic        unused_geometry_valid;
  logic [45:0] geometry_copy;
  logic        control_beat_sent;
  logic        gather_valid;
  logic [7:0]  gather_column;
  logic        issue_valid;
  logic [21:0] issue_tag;       // frame end, column, row
  logic        final_ready;
  logic        final_go;
  logic [15:0] clip;
  logic        lanes_idle;

  dde_slot_control #(
    .LANES       (LANES),
    .FLUSH_EXTRA (FLUSH_EXTRA),
    .OUT_DEPTH   (OUT_DEPTH),
    .REPORTS     (REPORTS)
  ) u_slot_control (
    .clk           (clk),
    .rst           (rst_centre),
    .test_mode     (test_mode),
    .report_valid  (control_report_valid),
    .report_data   (control_report_data),
    .geometry_data (geometry_copy),
    .beat_sent     (control_beat_sent),
    .final_ready   (final_ready),
    .lanes_idle    (lanes_idle),
    .step_valid    (control_step_valid),
    .step_pixel    (control_step_pixel),
    .gather_valid  (gather_valid),
    .gather_column (gather_column),
    .issue_valid   (issue_valid),
    .issue_tag     (issue_tag),
    .final_go      (final_go),
    .clip          (clip),
    .output_stall  (output_stall)
  );

  // STEP BUS
  logic step_middle_valid;
  logic step_middle_pixel;

  dde_station #(.WIDTH(1)) u_step_st1 (
    .clk       (clk),
    .rst       (rst_centre),
    .test_mode (test_mode),
    .in_valid  (control_step_valid),
    .in_data   (control_step_pixel),
    .out_valid (step_middle_valid),
    .out_data  (step_middle_pixel)
  );

  dde_station #(.WIDTH(1)) u_step_st2 (
    .clk       (clk),
    .rst       (rst_west),
    .test_mode (test_mode),
    .in_valid  (step_middle_valid),
    .in_data   (step_middle_pixel),
    .out_valid (step_valid),
    .out_data  (step_pixel)
  );

  // PUSH REPORT BUS
  logic       report_middle_valid;
  logic [3:0] report_middle_data;

  dde_station #(.WIDTH(4)) u_report_st1 (
    .clk       (clk),
    .rst       (rst_west),
    .test_mode (test_mode),
    .in_valid  (report_valid),
    .in_data   (report_data),
    .out_valid (report_middle_valid),
    .out_data  (report_middle_data)
  );

  dde_station #(.WIDTH(4)) u_report_st2 (
    .clk       (clk),
    .rst       (rst_centre),
    .test_mode (test_mode),
    .in_valid  (report_middle_valid),
    .in_data   (report_middle_data),
    .out_valid (control_report_valid),
    .out_data  (control_report_data)
  );

  // GEOMETRY BUS
  // The station holds the copy between frames, and the slot controller takes it at a frame's first slot.
  dde_station #(.WIDTH(46)) u_geometry_st1 (
    .clk       (clk),
    .rst       (rst_centre),
    .test_mode (test_mode),
    .in_valid  (geometry_valid),
    .in_data   (geometry_data),
    .out_valid (unused_geometry_valid),
    .out_data  (geometry_copy)
  );

  // FILTER BROADCAST BUS
  logic        broadcast_valid;
  logic [87:0] broadcast_data;
  logic        broadcast_west_valid;
  logic [47:0] broadcast_west_data;
  logic        broadcast_east_valid;
  logic [47:0] broadcast_east_data;

  dde_station #(.WIDTH(88)) u_bcast_st1 (
    .clk       (clk),
    .rst       (rst_west),
    .test_mode (test_mode),
    .in_valid  (filter_valid),
    .in_data   ({filter_column, filter_value}),
    .out_valid (broadcast_valid),
    .out_data  (broadcast_data)
  );

  dde_station #(.WIDTH(48)) u_bcast_st2_west (
    .clk       (clk),
    .rst       (rst_slices_west),
    .test_mode (test_mode),
    .in_valid  (broadcast_valid),
    .in_data   ({broadcast_data[87:80], broadcast_data[39:0]}),
    .out_valid (broadcast_west_valid),
    .out_data  (broadcast_west_data)
  );

  dde_station #(.WIDTH(48)) u_bcast_st2_east (
    .clk       (clk),
    .rst       (rst_slices_east),
    .test_mode (test_mode),
    .in_valid  (broadcast_valid),
    .in_data   ({broadcast_data[87:80], broadcast_data[79:40]}),
    .out_valid (broadcast_east_valid),
    .out_data  (broadcast_east_data)
  );

  // GATHER START BUS
  logic       gather_west_valid;
  logic [7:0] gather_west_column;
  logic       gather_east_valid;
  logic [7:0] gather_east_column;

  dde_station #(.WIDTH(8)) u_gstart_st1_west (
    .clk       (clk),
    .rst       (rst_centre),
    .test_mode (test_mode),
    .in_valid  (gather_valid),
    .in_data   (gather_column),
    .out_valid (gather_west_valid),
    .out_data  (gather_west_column)
  );

  dde_station #(.WIDTH(8)) u_gstart_st1_east (
    .clk       (clk),
    .rst       (rst_centre),
    .test_mode (test_mode),
    .in_valid  (gather_valid),
    .in_data   (gather_column),
    .out_valid (gather_east_valid),
    .out_data  (gather_east_column)
  );

  // SLICES AND CELL RETURN BUS
  logic [7:0]   cell_write;
  logic [7:0]   slice_return_valid;
  logic [7:0]   return_valid;
  logic [287:0] return_data;

  for (genvar s = 0; s < 8; s++) begin : gen_slice
    localparam bit EAST = s >= 4;

    logic        region_rst;
    logic        h_valid;
    logic [7:0]  h_column;
    logic [9:0]  h_value;
    logic        g_valid;
    logic [7:0]  g_column;
    logic        ret_valid;
    logic [35:0] ret_data;
    logic        return_middle_valid;
    logic [35:0] return_middle_data;

    logic        broadcast_group_valid;
    logic [17:0] broadcast_slice_data;
    logic        gather_group_valid;
    logic [7:0]  gather_group_column;

    if (EAST) begin : gen_east
      assign region_rst = rst_slices_east;
      assign broadcast_group_valid = broadcast_east_valid;
      assign broadcast_slice_data = {broadcast_east_data[47:40], broadcast_east_data[10*(s-4)+:10]};
      assign gather_group_valid = gather_east_valid;
      assign gather_group_column = gather_east_column;
    end else begin : gen_west
      assign region_rst = rst_slices_west;
      assign broadcast_group_valid = broadcast_west_valid;
      assign broadcast_slice_data = {broadcast_west_data[47:40], broadcast_west_data[10*s+:10]};
      assign gather_group_valid = gather_west_valid;
      assign gather_group_column = gather_west_column;
    end

    dde_station #(.WIDTH(18)) u_bcast_st3 (
      .clk       (clk),
      .rst       (region_rst),
      .test_mode (test_mode),
      .in_valid  (broadcast_group_valid),
      .in_data   (broadcast_slice_data),
      .out_valid (h_valid),
      .out_data  ({h_column, h_value})
    );

    dde_station #(.WIDTH(8)) u_gstart_st2 (
      .clk       (clk),
      .rst       (region_rst),
      .test_mode (test_mode),
      .in_valid  (gather_group_valid),
      .in_data   (gather_group_column),
      .out_valid (g_valid),
      .out_data  (g_column)
    );

    dde_slice #(
      .SLICE   (s),
      .LANES   (LANES),
      .H_PHASE (H_PHASE),
      .G_PHASE (G_PHASE)
    ) u_slice (
      .clk        (clk),
      .rst        (region_rst),
      .test_mode  (test_mode),
      .scan_en    (scan_en),
      .h_valid    (h_valid),
      .h_column   (h_column),
      .h_value    (h_value),
      .g_valid    (g_valid),
      .g_column   (g_column),
      .ret_valid  (ret_valid),
      .ret_data   (ret_data),
      .cell_write (cell_write[s])
    );

    dde_station #(.WIDTH(36)) u_return_st1 (
      .clk       (clk),
      .rst       (region_rst),
      .test_mode (test_mode),
      .in_valid  (ret_valid),
      .in_data   (ret_data),
      .out_valid (return_middle_valid),
      .out_data  (return_middle_data)
    );

    dde_station #(.WIDTH(36)) u_return_st2 (
      .clk       (clk),
      .rst       (rst_centre),
      .test_mode (test_mode),
      .in_valid  (return_middle_valid),
      .in_data   (return_middle_data),
      .out_valid (return_valid[s]),
      .out_data  (return_data[36*s+:36])
    );

    assign slice_return_valid[s] = ret_valid;
  end

  // GATHER AND LANES
  logic               lane_valid;
  logic [LANES*9-1:0] lane_data;
  logic               beat_valid;
  logic [127:0]       beat_data;
  logic               beat_last;
  logic [21:0]        beat_tag;

  dde_gather #(.LANES(LANES)) u_gather (
    .clk        (clk),
    .rst        (rst_centre),
    .test_mode  (test_mode),
    .ret_valid  (return_valid),
    .ret_data   (return_data),
    .lane_valid (lane_valid),
    .lane_data  (lane_data)
  );

  dde_lanes #(.LANES(LANES)) u_lanes (
    .clk         (clk),
    .rst         (rst_centre),
    .test_mode   (test_mode),
    .clip        (clip),
    .in_valid    (lane_valid),
    .in_data     (lane_data),
    .issue_valid (issue_valid),
    .issue_tag   (issue_tag),
    .final_ready (final_ready),
    .final_go    (final_go),
    .beat_valid  (beat_valid),
    .beat_data   (beat_data),
    .beat_last   (beat_last),
    .beat_tag    (beat_tag),
    .idle        (lanes_idle)
  );

  // DESCRIPTOR BUS
  logic         fifo_valid;
  logic [127:0] fifo_data;
  logic         fifo_last;
  logic [21:0]  fifo_tag;

  // The frame end bit goes on top, so the bits of release 1.1 keep their places.
  dde_station #(.WIDTH(151)) u_desc_st1 (
    .clk       (clk),
    .rst       (rst_east),
    .test_mode (test_mode),
    .in_valid  (beat_valid),
    .in_data   ({beat_tag[21], beat_last, beat_tag[20:0], beat_data}),
    .out_valid (fifo_valid),
    .out_data  ({fifo_tag[21], fifo_last, fifo_tag[20:0], fifo_data})
  );

  // OUTPUT
  logic beat_sent;
  logic descriptor_sent;
  logic frame_end_sent;

  dde_output #(.DEPTH(OUT_DEPTH)) u_output (
    .clk             (clk),
    .rst             (rst_east),
    .test_mode       (test_mode),
    .beat_valid      (fifo_valid),
    .beat_data       (fifo_data),
    .beat_last       (fifo_last),
    .beat_tag        (fifo_tag),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .desc_last       (desc_last),
    .desc_x          (desc_x),
    .desc_y          (desc_y),
    .beat_sent       (beat_sent),
    .descriptor_sent (descriptor_sent),
    .frame_sent      (frame_end_sent)
  );

  // BEAT SENT AND COUNTER EVENT BUSES
  // The beat-sent station in the centre is also the first of the four counter event stations.
  // Event bit 0 is a descriptor sent, bit 1 a frame sent.
  logic [1:0] sent_event;
  logic       count_valid [2:4];
  logic [1:0] count_event [2:4];

  dde_station #(.WIDTH(2)) u_sent_st1 (
    .clk       (clk),
    .rst       (rst_centre),
    .test_mode (test_mode),
    .in_valid  (beat_sent),
    .in_data   ({frame_end_sent, descriptor_sent}),
    .out_valid (control_beat_sent),
    .out_data  (sent_event)
  );

  dde_station #(.WIDTH(2)) u_count_st2 (
    .clk       (clk),
    .rst       (rst_slices_west),
    .test_mode (test_mode),
    .in_valid  (control_beat_sent),
    .in_data   (sent_event),
    .out_valid (count_valid[2]),
    .out_data  (count_event[2])
  );

  dde_station #(.WIDTH(2)) u_count_st3 (
    .clk       (clk),
    .rst       (rst_slices_west),
    .test_mode (test_mode),
    .in_valid  (count_valid[2]),
    .in_data   (count_event[2]),
    .out_valid (count_valid[3]),
    .out_data  (count_event[3])
  );

  dde_station #(.WIDTH(2)) u_count_st4 (
    .clk       (clk),
    .rst       (rst_west),
    .test_mode (test_mode),
    .in_valid  (count_valid[3]),
    .in_data   (count_event[3]),
    .out_valid (count_valid[4]),
    .out_data  (count_event[4])
  );

  assign descriptor_done = count_valid[4] & count_event[4][0];
  assign frame_sent = count_valid[4] & count_event[4][1];

  // WARP GRID
  dde_feedthrough u_feedthrough (
    .clk           (clk),
    .warp_grid_in  (warp_grid_in),
    .warp_grid_out (warp_grid_out)
  );

  // SCAN
  // The chains are stitched in the layout, so the RTL leaves scan_in open and drives scan_out low.
  logic unused_scan_in;

  assign unused_scan_in = ^scan_in;
  assign scan_out = '0;

  // LATENCY CHECKS
  initial begin
    filter_to_bank_bound: assert (FILTER_TO_BANK <= 16);
    bank_to_lanes_bound: assert (BANK_TO_LANES <= 6);
    cells_before_gather: assert (write_before_read());
  end

  // A core reset empties every pipeline, so the checks from cause to effect skip the cycles that a
  // reset may have cut. Checks from effect to cause hold across a reset as they are.
  for (genvar s = 0; s < 8; s++) begin : gen_check
    localparam int FILTER_TO_WRITE = filter_to_bank(s);

    // The look back is split in two, because the simulator warns of one that reaches past ten cycles.
    filter_to_bank_write: assert property (@(posedge clk) disable iff (reset_stage !== 1'b0)
      cell_write[s] |-> $past($past(filter_valid, FILTER_TO_WRITE / 2), FILTER_TO_WRITE - FILTER_TO_WRITE / 2));

    return_to_vector: assert property (@(posedge clk) disable iff (reset_stage !== 1'b0)
      $past(slice_return_valid[s], RETURN_STATIONS + GATHER_LATENCY)
      && !$past(reset_stage, 1) && !$past(reset_stage, 2) && !$past(reset_stage, 3) && !$past(reset_stage, 4)
      |-> lane_valid);
  end

  vector_from_return: assert property (@(posedge clk) disable iff (reset_stage !== 1'b0)
    lane_valid |-> $past(|slice_return_valid, RETURN_STATIONS + GATHER_LATENCY));

  first_beat: assert property (@(posedge clk) disable iff (reset_stage !== 1'b0)
    $past(final_go, LANES_BEAT_LATENCY)
    && !$past(reset_stage, 1) && !$past(reset_stage, 2) && !$past(reset_stage, 3) && !$past(reset_stage, 4)
    |-> beat_valid);

endmodule
