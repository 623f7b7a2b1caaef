// Normalization lanes: two norm passes over each descriptor, then the scaled output bytes.
module dde_lanes #(
  int LANES = 16
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               test_mode,
  input  logic [15:0]        clip,
  input  logic               in_valid,
  input  logic [LANES*9-1:0] in_data,
  input  logic               issue_valid,
  input  logic [21:0]        issue_tag,
  output logic               final_ready,
  input  logic               final_go,
  output logic               beat_valid,
  output logic [127:0]       beat_data,
  output logic               beat_last,
  output logic [21:0]        beat_tag,
  output logic               idle
);

  localparam int VECTORS = 128 / LANES;                   // vectors of a descriptor, cycles of a slot
  localparam int WIDTH = 9 * LANES;
  localparam int HALVES = 16 / LANES;                     // vectors of a beat
  localparam int SLOT_LAG = (LANES == 16) ? 6 : 4;        // most slots from issue to final pass

  // At 16 lanes a final read ends before the vectors of the gather issued in
  // the same slot arrive, so its entry is reused. At 8 lanes it does not end
  // in time, which takes one more entry.
  localparam int ENTRIES = (LANES == 16) ? SLOT_LAG : SLOT_LAG + 1;
  localparam int TAG_DEPTH = SLOT_LAG + 1;
  localparam int SPAN = 8;                                // values of a 3-bit entry or tag pointer

  function automatic logic [2:0] next_entry(logic [2:0] entry);
    return (entry == 3'(ENTRIES - 1)) ? 3'd0 : entry + 3'd1;
  endfunction

  function automatic logic [2:0] next_tag(logic [2:0] slot);
    return (slot == 3'(TAG_DEPTH - 1)) ? 3'd0 : slot + 3'd1;
  endfunction

  function automatic logic [WIDTH-1:0] clipped(logic [WIDTH-1:0] values, logic [11:0] level);
    for (int l = 0; l < LANES; l++) begin
      if (12'(values[9 * l +: 9]) > level)
        clipped[9 * l +: 9] = level[8:0];
      else
        clipped[9 * l +: 9] = values[9 * l +: 9];
    end
  endfunction

  // INPUT REGISTER
  logic             input_clk;
  logic             input_valid;
  logic [WIDTH-1:0] input_vector;

  dde_clock_gate input_gate (
    .clk         (clk),
    .enable      (in_valid | rst),
    .test_enable (test_mode),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      input_valid <= 1'b0;
    else
      input_valid <= in_valid;
  end

  always_ff @(posedge input_clk) begin
    input_vector <= in_data;
  end

  // ENTRY WRITE
  logic [3:0] write_index;
  logic [2:0] write_entry;
  logic       write_first;
  logic       write_last;

  assign write_first = write_index == 4'd0;
  assign write_last = write_index == 4'(VECTORS - 1);

  always_ff @(posedge clk) begin
    if (rst) begin
      write_index <= 4'd0;
      write_entry <= 3'd0;
    end else if (input_valid) begin
      write_index <= write_last ? 4'd0 : write_index + 4'd1;
      if (write_last)
        write_entry <= next_entry(write_entry);
    end
  end

  // DESCRIPTOR ENTRIES
  logic             second_reading;
  logic [2:0]       second_entry;
  logic             final_active;
  logic             final_reading;
  logic [2:0]       final_entry;
  logic [WIDTH-1:0] entry_head [SPAN];

  for (genvar e = 0; e < ENTRIES; e++) begin : entries
    logic load;
    logic shift;

    assign load = input_valid & (write_entry == 3'(e));
    assign shift = load | (second_reading & (second_entry == 3'(e))) | (final_active & (final_entry == 3'(e)));

    dde_lanes_entry #(
      .WIDTH (WIDTH),
      .DEPTH (VECTORS)
    ) entry (
      .clk       (clk),
      .rst       (rst),
      .test_mode (test_mode),
      .shift     (shift),
      .load      (load),
      .in_vector (input_vector),
      .head      (entry_head[e])
    );
  end

  // FIRST PASS
  logic        first_sum_valid;
  logic [23:0] first_sum;
  logic        first_norm_valid;
  logic [13:0] first_norm;

  dde_square_sum #(
    .LANES (LANES)
  ) first_squares (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .in_valid  (input_valid),
    .in_first  (write_first),
    .in_last   (write_last),
    .in_values (input_vector),
    .sum_valid (first_sum_valid),
    .sum       (first_sum)
  );

  dde_isqrt first_root (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .start     (first_sum_valid),
    .value     (first_sum),
    .done      (first_norm_valid),
    .root      (first_norm)
  );

  // CLIP LEVEL
  // The clip input is copied while the lanes are empty, which takes its wire
  // out of the level multiplier's cycle.
  logic        clip_clk;
  logic [15:0] held_clip;
  logic        level_clk;
  logic [11:0] level_next;
  logic [11:0] clip_level;
  logic [2:0]  second_next;
  logic [11:0] entry_level [SPAN];

  dde_clock_gate clip_gate (
    .clk         (clk),
    .enable      (idle | rst),
    .test_enable (test_mode),
    .gated_clk   (clip_clk)
  );

  always_ff @(posedge clip_clk) begin
    held_clip <= clip;
  end

  assign level_next = 12'((30'(first_norm) * 30'(held_clip)) >> 18);

  dde_clock_gate level_gate (
    .clk         (clk),
    .enable      (first_norm_valid | rst),
    .test_enable (test_mode),
    .gated_clk   (level_clk)
  );

  always_ff @(posedge level_clk) begin
    clip_level <= level_next;
  end

  // The final pass clips the stored values again, so each entry keeps its level.
  for (genvar e = 0; e < ENTRIES; e++) begin : levels
    logic        store_clk;
    logic [11:0] level;

    dde_clock_gate store_gate (
      .clk         (clk),
      .enable      ((first_norm_valid & (second_next == 3'(e))) | rst),
      .test_enable (test_mode),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      level <= level_next;
    end

    assign entry_level[e] = level;
  end

  // SECOND PASS READ
  // The kit's flops have only an inverted output, so registers that feed
  // arithmetic hold the complement and their output needs no inverter.
  logic [3:0]       second_index;
  logic             second_clk;
  logic             second_valid;
  logic             second_first;
  logic             second_last;
  logic [WIDTH-1:0] second_inverted;

  always_ff @(posedge clk) begin
    if (rst) begin
      second_reading <= 1'b0;
      second_index <= 4'd0;
      second_entry <= 3'd0;
      second_next <= 3'd0;
    end else if (first_norm_valid) begin
      second_reading <= 1'b1;
      second_index <= 4'd0;
      second_entry <= second_next;
      second_next <= next_entry(second_next);
    end else if (second_reading) begin
      second_reading <= second_index != 4'(VECTORS - 1);
      second_index <= second_index + 4'd1;
    end
  end

  dde_clock_gate second_gate (
    .clk         (clk),
    .enable      (second_reading | rst),
    .test_enable (test_mode),
    .gated_clk   (second_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      second_valid <= 1'b0;
    else
      second_valid <= second_reading;
  end

  always_ff @(posedge second_clk) begin
    second_inverted <= ~clipped(entry_head[second_entry], clip_level);
    second_first <= second_index == 4'd0;
    second_last <= second_index == 4'(VECTORS - 1);
  end

  // SECOND PASS
  logic        second_sum_valid;
  logic [23:0] second_sum;
  logic        second_norm_valid;
  logic [13:0] second_norm;
  logic        scale_valid;
  logic [22:0] scale;

  dde_square_sum #(
    .LANES (LANES)
  ) second_squares (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .in_valid  (second_valid),
    .in_first  (second_first),
    .in_last   (second_last),
    .in_values (~second_inverted),
    .sum_valid (second_sum_valid),
    .sum       (second_sum)
  );

  dde_isqrt second_root (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .start     (second_sum_valid),
    .value     (second_sum),
    .done      (second_norm_valid),
    .root      (second_norm)
  );

  dde_reciprocal scale_divider (
    .clk       (clk),
    .rst       (rst),
    .test_mode (test_mode),
    .start     (second_norm_valid),
    .divisor   (second_norm),
    .done      (scale_valid),
    .quotient  (scale)
  );

  // READY DESCRIPTORS
  logic [2:0]  ready_entry;
  logic [2:0]  ready_count;
  logic [22:0] entry_scale [SPAN];

  always_ff @(posedge clk) begin
    if (rst) begin
      ready_entry <= 3'd0;
      ready_count <= 3'd0;
    end else begin
      ready_count <= ready_count + 3'(scale_valid) - 3'(final_go);
      if (scale_valid)
        ready_entry <= next_entry(ready_entry);
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : scales
    logic        store_clk;
    logic [22:0] stored;

    dde_clock_gate store_gate (
      .clk         (clk),
      .enable      ((scale_valid & (ready_entry == 3'(e))) | rst),
      .test_enable (test_mode),
      .gated_clk   (store_clk)
    );

    always_ff @(posedge store_clk) begin
      stored <= scale;
    end

    assign entry_scale[e] = stored;
  end

  assign final_ready = (ready_count != 3'd0) | scale_valid;

  // TAG QUEUE
  logic [21:0] tag_slot [SPAN];
  logic [2:0]  tag_write;
  logic [2:0]  tag_read;
  logic [2:0]  tag_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_write <= 3'd0;
      tag_read <= 3'd0;
      tag_count <= 3'd0;
    end else begin
      tag_count <= tag_count + 3'(issue_valid) - 3'(final_go);
      if (issue_valid)
        tag_write <= next_tag(tag_write);
      if (final_go)
        tag_read <= next_tag(tag_read);
    end
  end

  for (genvar k = 0; k < TAG_DEPTH; k++) begin : tags
    logic        slot_clk;
    logic [21:0] tag;

    dde_clock_gate slot_gate (
      .clk         (clk),
      .enable      ((issue_valid & (tag_write == 3'(k))) | rst),
      .test_enable (test_mode),
      .gated_clk   (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      tag <= issue_tag;
    end

    assign tag_slot[k] = tag;
  end

  // SPARE POINTER VALUES
  // A 3-bit pointer covers eight values, although it never passes the last
  // entry or tag. The spare values repeat an entry with the same top bit,
  // which keeps the read select as small as an undefined value would, and
  // every read is defined.
  for (genvar e = ENTRIES; e < SPAN; e++) begin : spare_entries
    assign entry_head[e] = entry_head[e & (ENTRIES - 1)];
    assign entry_level[e] = entry_level[e & (ENTRIES - 1)];
    assign entry_scale[e] = entry_scale[e & (ENTRIES - 1)];
  end

  for (genvar k = TAG_DEPTH; k < SPAN; k++) begin : spare_tags
    assign tag_slot[k] = tag_slot[k & (TAG_DEPTH - 1)];
  end

  // FINAL PASS READ
  // The read starts in the cycle of final_go, so the entry is free again
  // seven cycles later.
  logic [3:0]       final_index;
  logic             start_clk;
  logic [22:0]      final_scale;
  logic [21:0]      final_tag;
  logic             final_clk;
  logic             quantize_valid;
  logic [3:0]       quantize_index;
  logic [WIDTH-1:0] quantize_inverted;

  assign final_active = final_go | final_reading;

  always_ff @(posedge clk) begin
    if (rst) begin
      final_reading <= 1'b0;
      final_index <= 4'd0;
      final_entry <= 3'd0;
    end else if (final_go) begin
      final_reading <= 1'b1;
      final_index <= 4'd1;
    end else if (final_reading) begin
      final_reading <= final_index != 4'(VECTORS - 1);
      final_index <= final_index + 4'd1;
      if (final_index == 4'(VECTORS - 1))
        final_entry <= next_entry(final_entry);
    end
  end

  dde_clock_gate start_gate (
    .clk         (clk),
    .enable      (final_go | rst),
    .test_enable (test_mode),
    .gated_clk   (start_clk)
  );

  // A scale that arrives in the cycle of final_go is taken straight from the divider.
  always_ff @(posedge start_clk) begin
    final_scale <= (ready_count == 3'd0) ? scale : entry_scale[final_entry];
    final_tag <= tag_slot[tag_read];
  end

  dde_clock_gate final_gate (
    .clk         (clk),
    .enable      (final_active | rst),
    .test_enable (test_mode),
    .gated_clk   (final_clk)
  );

  always_ff @(posedge clk) begin
    if (rst)
      quantize_valid <= 1'b0;
    else
      quantize_valid <= final_active;
  end

  always_ff @(posedge final_clk) begin
    quantize_inverted <= ~clipped(entry_head[final_entry], entry_level[final_entry]);
    quantize_index <= final_reading ? final_index : 4'd0;
  end

  // SCALE AND QUANTIZE
  // A value times its scale stays at or below 2^22, because n2 >= 4 u, so
  // 23 product bits are exact.
  logic [WIDTH-1:0]   quantize_vector;
  logic [22:0]        product [LANES];
  logic [LANES*8-1:0] quantized;

  assign quantize_vector = ~quantize_inverted;

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      product[l] = 23'(quantize_vector[9 * l +: 9]) * final_scale;
      quantized[8 * l +: 8] = (product[l][22:21] != 2'd0) ? 8'hff : product[l][20:13];
    end
  end

  // BEATS
  logic beat_complete;
  logic beat_clk;

  assign beat_complete = quantize_valid & (quantize_index[0] | (HALVES == 1));

  always_ff @(posedge clk) begin
    if (rst)
      beat_valid <= 1'b0;
    else
      beat_valid <= beat_complete;
  end

  dde_clock_gate beat_gate (
    .clk         (clk),
    .enable      (beat_complete | rst),
    .test_enable (test_mode),
    .gated_clk   (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_last <= quantize_index == 4'(VECTORS - 1);
    if (quantize_index == 4'(HALVES - 1))
      beat_tag <= final_tag;
  end

  if (LANES == 16) begin : full_beats
    always_ff @(posedge beat_clk) begin
      beat_data <= quantized;
    end
  end else begin : half_beats
    logic        half_clk;
    logic [63:0] low_half;

    dde_clock_gate half_gate (
      .clk         (clk),
      .enable      ((quantize_valid & ~quantize_index[0]) | rst),
      .test_enable (test_mode),
      .gated_clk   (half_clk)
    );

    always_ff @(posedge half_clk) begin
      low_half <= quantized;
    end

    always_ff @(posedge beat_clk) begin
      beat_data <= {quantized, low_half};
    end
  end

  assign idle = (tag_count == 3'd0) & ~final_reading & ~quantize_valid & ~beat_valid;

  // CHECKS
  logic [ENTRIES-1:0] entry_busy;

  always_ff @(posedge clk) begin
    if (rst)
      entry_busy <= '0;
    else
      for (int e = 0; e < ENTRIES; e++) begin
        if (input_valid & write_first & (write_entry == 3'(e)))
          entry_busy[e] <= 1'b1;
        else if (final_reading & (final_index == 4'(VECTORS - 1)) & (final_entry == 3'(e)))
          entry_busy[e] <= 1'b0;
      end
  end

  function automatic logic cell_values(logic [WIDTH-1:0] values);
    cell_values = 1'b1;
    for (int l = 0; l < LANES; l++)
      cell_values &= values[9 * l +: 9] <= 9'd297;
  endfunction

  // No entry is overwritten before its final pass has read it, apart from the
  // last read vector, which leaves the entry in the cycle the new one arrives.
  assert property (@(posedge clk) disable iff (rst !== 1'b0)
    input_valid & write_first |-> !entry_busy[write_entry]
      || (final_reading & (final_index == 4'(VECTORS - 1)) & (final_entry == write_entry)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) input_valid |-> cell_values(input_vector));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) input_valid |-> tag_count != 3'd0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) first_norm_valid |-> !second_reading || second_index == 4'(VECTORS - 1));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) issue_valid & ~final_go |-> tag_count != 3'(TAG_DEPTH));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) final_go |-> final_ready && tag_count != 3'd0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) final_go |-> !final_reading);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) !idle |=> $stable(clip));

endmodule
