// Slot controller: slot starts, flush and drain steps, gather issue, strip origins and output credit.
module dde_slot_control #(
  int LANES = 16,
  int FLUSH_EXTRA = 16,
  int OUT_DEPTH = 24,
  int REPORTS = 11
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_mode,

  input  logic        report_valid,
  input  logic [3:0]  report_data,     // abort, pixel, frame start, strip end
  input  logic [45:0] geometry_data,   // clip, strip width, frame height, frame width
  input  logic        beat_sent,
  input  logic        final_ready,
  input  logic        lanes_idle,

  output logic        step_valid,
  output logic        step_pixel,
  output logic        gather_valid,
  output logic [7:0]  gather_column,
  output logic        issue_valid,
  output logic [21:0] issue_tag,       // frame end, column, row
  output logic        final_go,
  output logic [15:0] clip,
  output logic        output_stall
);

  localparam int SLOT_CYCLES = 128 / LANES;
  localparam int ALIGN = 32 / LANES;
  localparam int PHASE_BITS = $clog2(ALIGN);
  localparam int WAIT_BITS = $clog2(SLOT_CYCLES);
  localparam int CREDIT_BITS = $clog2(OUT_DEPTH + 1);
  localparam int POINTER_BITS = $clog2(REPORTS);
  localparam int QUEUE_BITS = $clog2(REPORTS + 1);

  typedef enum logic [1:0] {
    BETWEEN,   // waiting for a strip's first pixel
    PIXELS,
    FLUSH,
    DRAIN
  } state_t;

  // REPORT QUEUE
  // The oldest report waits in a head register, so that slot decisions start from flops.

  logic [3:0]              report_entry [REPORTS];
  logic [POINTER_BITS-1:0] queue_write;
  logic [POINTER_BITS-1:0] queue_read;
  logic [QUEUE_BITS-1:0]   queue_count;
  logic [3:0]              stored;
  logic                    queue_take;
  logic [3:0]              head;
  logic                    head_valid;
  logic                    abort_taken;   // the head's abort is done, its pixel is still due
  logic                    head_abort;
  logic                    head_pixel;
  logic                    head_pop;
  logic                    queue_clk;
  logic                    head_clk;

  always_comb begin
    stored = '0;
    for (int i = 0; i < REPORTS; i++)
      if (queue_read == POINTER_BITS'(i))
        stored = report_entry[i];
  end

  assign queue_take = queue_count != '0 & (~head_valid | head_pop);
  assign head_abort = head_valid & head[3] & ~abort_taken;
  assign head_pixel = head_valid & head[2] & ~head_abort;

  dde_clock_gate queue_gate (
    .clk         (clk),
    .enable      (report_valid | rst),
    .test_enable (test_mode),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    report_entry[queue_write] <= report_data;
  end

  dde_clock_gate head_gate (
    .clk         (clk),
    .enable      (queue_take | rst),
    .test_enable (test_mode),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk) begin
    head <= stored;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_write <= '0;
      queue_read <= '0;
      queue_count <= '0;
      head_valid <= 1'b0;
    end else begin
      if (report_valid)
        queue_write <= queue_write == POINTER_BITS'(REPORTS - 1) ? '0 : queue_write + 1'b1;
      if (queue_take)
        queue_read <= queue_read == POINTER_BITS'(REPORTS - 1) ? '0 : queue_read + 1'b1;
      queue_count <= queue_count + QUEUE_BITS'(report_valid) - QUEUE_BITS'(queue_take);
      if (queue_take)
        head_valid <= 1'b1;
      else if (head_pop)
        head_valid <= 1'b0;
    end
  end

  // SLOT TIMING

  logic [PHASE_BITS-1:0]  phase;
  logic [WAIT_BITS-1:0]   wait_count;
  logic [CREDIT_BITS-1:0] committed;
  logic                   slot_open;   // spacing and phase allow a start in this cycle
  logic                   credit_ok;
  logic                   start;

  // Decisions are taken on the cycle before phase 0, so that every slot pulse lands on phase 0.
  // Both flags may ignore a start in the cycle before them, because no decision follows a start
  // within SLOT_CYCLES - 1 cycles.
  always_ff @(posedge clk) begin
    if (rst) begin
      phase <= '0;
      slot_open <= 1'b0;
      credit_ok <= 1'b0;
    end else begin
      phase <= phase + 1'b1;
      slot_open <= ~start & wait_count <= WAIT_BITS'(1) & phase == PHASE_BITS'(ALIGN - 2);
      credit_ok <= committed - CREDIT_BITS'(beat_sent) <= CREDIT_BITS'(OUT_DEPTH - 8);
    end
  end

  // SLOT DECISION

  state_t state;
  logic   abort_now;
  logic   pixel_slot;
  logic   strip_begin;
  logic   frame_begin;
  logic   emit_ready;
  logic   emit;

  assign abort_now = head_abort & (state == BETWEEN | state == PIXELS);
  assign pixel_slot = head_pixel & (state == BETWEEN | state == PIXELS);
  assign start = slot_open & credit_ok & (pixel_slot | state == FLUSH | state == DRAIN);
  assign strip_begin = start & state == BETWEEN;
  assign frame_begin = strip_begin & head[1];
  assign emit = start & emit_ready & (state == PIXELS | state == FLUSH);
  assign head_pop = start & pixel_slot | abort_now & ~head[2];

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_count <= '0;
      committed <= '0;
      abort_taken <= 1'b0;
    end else begin
      if (start)
        wait_count <= WAIT_BITS'(SLOT_CYCLES - 1);
      else if (wait_count != '0)
        wait_count <= wait_count - 1'b1;
      committed <= committed + (start & final_ready ? CREDIT_BITS'(8) : '0) - CREDIT_BITS'(beat_sent);
      if (head_pop)
        abort_taken <= 1'b0;
      else if (abort_now)
        abort_taken <= 1'b1;
    end
  end

  // OUTPUT STALL
  // A slot that only the output FIFO's room holds back
  always_ff @(posedge clk) begin
    if (rst)
      output_stall <= 1'b0;
    else
      output_stall <= slot_open & ~credit_ok & (pixel_slot | state == FLUSH | state == DRAIN);
  end

  // FRAME GEOMETRY COPY

  logic [10:0] frame_width;
  logic [9:0]  frame_height;
  logic [8:0]  strip_width;
  logic        geometry_clk;

  dde_clock_gate geometry_gate (
    .clk         (clk),
    .enable      (frame_begin | rst),
    .test_enable (test_mode),
    .gated_clk   (geometry_clk)
  );

  always_ff @(posedge geometry_clk) begin
    frame_width <= geometry_data[10:0];
    frame_height <= geometry_data[20:11];
    strip_width <= geometry_data[29:21];
    clip <= geometry_data[45:30];
  end

  // STRIP ORIGINS

  logic [10:0]        origin;
  logic [8:0]         first_column;
  logic signed [12:0] origin_sum;
  logic signed [12:0] origin_limit;
  logic [10:0]        next_origin;
  logic [8:0]         next_first_column;

  always_ff @(posedge clk) begin
    origin_sum <= $signed({2'b00, origin}) + $signed({4'b0000, strip_width}) - 13'sd18;
    origin_limit <= $signed({2'b00, frame_width}) - $signed({4'b0000, strip_width});
    next_origin <= origin_sum >= origin_limit ? origin_limit[10:0] : origin_sum[10:0];
    next_first_column <= origin_sum[8:0] + 9'd9 - next_origin[8:0];
  end

  always_ff @(posedge clk) begin
    if (frame_begin) begin
      origin <= '0;
      first_column <= 9'd9;
    end else if (strip_begin) begin
      origin <= next_origin;
      first_column <= next_first_column;
    end
  end

  // STRIP SEQUENCE
  // Counter loads are prepared from both the frame's copy and the geometry bus, so that a frame's
  // first slot only selects between them.

  logic [9:0] flush_left;
  logic [9:0] flush_slots;           // W + FLUSH_EXTRA
  logic [9:0] flush_slots_new;
  logic [8:0] restart_column;        // W - 13
  logic [8:0] restart_column_new;

  always_ff @(posedge clk) begin
    flush_slots <= {1'b0, strip_width} + 10'(FLUSH_EXTRA);
    flush_slots_new <= {1'b0, geometry_data[29:21]} + 10'(FLUSH_EXTRA);
    restart_column <= strip_width - 9'd13;
    restart_column_new <= geometry_data[29:21] - 9'd13;
  end

  always_ff @(posedge clk) begin
    if (rst)
      state <= BETWEEN;
    else if (abort_now & state == PIXELS)
      state <= DRAIN;
    else if (start & (state == BETWEEN | state == PIXELS))
      state <= head[0] ? FLUSH : PIXELS;
    else if (start & flush_left == 10'd1)
      state <= BETWEEN;
  end

  always_ff @(posedge clk) begin
    if (abort_now)
      flush_left <= 10'(FLUSH_EXTRA);
    else if (start & pixel_slot)
      flush_left <= frame_begin ? flush_slots_new : flush_slots;
    else if (start)
      flush_left <= flush_left - 10'd1;
  end

  // DESCRIPTOR ITEM OF THE NEXT SLOT

  logic [8:0]         column_count;
  logic signed [10:0] row_count;
  logic [8:0]         width_last;
  logic [8:0]         column_last;
  logic signed [10:0] row_last;
  logic [7:0]         column_ahead;
  logic [10:0]        tag_column;
  logic               last_strip;
  logic               frame_end;

  // A strip's first slot carries item -(10 W + 14), so the counters start at the second slot's item.
  always_ff @(posedge clk) begin
    if (strip_begin) begin
      column_count <= frame_begin ? restart_column_new : restart_column;
      row_count <= -11'sd11;
    end else if (start) begin
      if (column_count == width_last) begin
        column_count <= '0;
        row_count <= row_count + 11'sd1;
      end else begin
        column_count <= column_count + 9'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    width_last <= strip_width - 9'd1;
    column_last <= strip_width - 9'd10;
    row_last <= $signed({1'b0, frame_height}) - 11'sd10;
  end

  always_ff @(posedge clk) begin
    emit_ready <= column_count >= first_column
                & column_count <= column_last
                & row_count >= 11'sd9
                & row_count <= row_last;
    column_ahead <= column_count[7:0] + 8'd6;
    tag_column <= origin + {2'b00, column_count};
  end

  // FRAME END
  // The frame's last descriptor is the last strip's last emitted item.
  always_ff @(posedge clk) begin
    last_strip <= origin == origin_limit[10:0];
    frame_end <= last_strip & column_count == column_last & row_count == row_last;
  end

  // SLOT OUTPUTS

  logic gather_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      step_valid <= 1'b0;
      step_pixel <= 1'b0;
      gather_valid <= 1'b0;
      issue_valid <= 1'b0;
      final_go <= 1'b0;
    end else begin
      step_valid <= start;
      step_pixel <= start & pixel_slot;
      gather_valid <= emit;
      issue_valid <= emit;
      final_go <= start & final_ready;
    end
  end

  dde_clock_gate gather_gate (
    .clk         (clk),
    .enable      (emit | rst),
    .test_enable (test_mode),
    .gated_clk   (gather_clk)
  );

  always_ff @(posedge gather_clk) begin
    gather_column <= column_ahead;
    issue_tag <= {frame_end, tag_column, row_count[9:0]};
  end

  // CHECKS

  initial begin
    slot_timing: assert (SLOT_CYCLES >= 4 && SLOT_CYCLES % ALIGN == 0);
    credit_room: assert (OUT_DEPTH >= 8);
  end

  report_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    report_valid |-> queue_count != QUEUE_BITS'(REPORTS) || queue_take);

  credit_underflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    beat_sent |-> committed != '0);

  final_when_ready: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    final_go |-> final_ready);

  frame_start_order: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    pixel_slot & state == PIXELS |-> ~head[1]);

  // Every strip begins on empty lanes: the previous strip's flush, or a drain after an abort,
  // must have let its last descriptor leave.
  strip_flushed: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    strip_begin |-> lanes_idle);

endmodule
