// Output FIFO of descriptor beats and the east port registers.
module dde_output #(
  int DEPTH = 24
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_mode,
  input  logic         beat_valid,
  input  logic [127:0] beat_data,
  input  logic         beat_last,
  input  logic [21:0]  beat_tag,        // frame end, column, row
  output logic         desc_valid,
  input  logic         desc_ready,
  output logic [127:0] desc_data,
  output logic         desc_last,
  output logic [10:0]  desc_x,
  output logic [9:0]   desc_y,
  output logic         beat_sent,
  output logic         descriptor_sent,
  output logic         frame_sent
);

  // Descriptors arrive whole and the pointers start at entry 0, so every
  // descriptor fills one aligned group of eight entries. The tag is kept
  // once per group and the last flag follows from the entry position.
  localparam int BEATS = 8;
  localparam int GROUPS = DEPTH / BEATS;
  localparam logic [DEPTH-1:0] FIRST_ENTRIES = {GROUPS{8'b0000_0001}};
  localparam logic [DEPTH-1:0] LAST_ENTRIES = {GROUPS{8'b1000_0000}};

  // POINTERS
  logic [DEPTH-1:0] write_entry;   // one-hot
  logic [DEPTH-1:0] read_entry;    // one-hot
  logic [DEPTH-1:0] occupied;
  logic             head_valid;
  logic             load;
  logic             write_pointer_clk;
  logic             read_pointer_clk;

  assign head_valid = |(occupied & read_entry);

  // desc_ready arrives late, so it only meets the final gate of load and
  // the flops behind it.
  assign load = head_valid & (~desc_valid | desc_ready);

  dde_clock_gate write_pointer_gate (
    .clk         (clk),
    .enable      (beat_valid | rst),
    .test_enable (test_mode),
    .gated_clk   (write_pointer_clk)
  );

  dde_clock_gate read_pointer_gate (
    .clk         (clk),
    .enable      (load | rst),
    .test_enable (test_mode),
    .gated_clk   (read_pointer_clk)
  );

  always_ff @(posedge write_pointer_clk) begin
    if (rst)
      write_entry <= DEPTH'(1);
    else
      write_entry <= {write_entry[DEPTH-2:0], write_entry[DEPTH-1]};
  end

  always_ff @(posedge read_pointer_clk) begin
    if (rst)
      read_entry <= DEPTH'(1);
    else
      read_entry <= {read_entry[DEPTH-2:0], read_entry[DEPTH-1]};
  end

  always_ff @(posedge clk) begin
    if (rst)
      occupied <= '0;
    else
      occupied <= (occupied & ~({DEPTH{load}} & read_entry)) | ({DEPTH{beat_valid}} & write_entry);
  end

  // STORAGE
  logic [127:0] entry_selected [DEPTH];   // zero unless at the read pointer
  logic [21:0]  group_tag [GROUPS];
  logic [127:0] head_data;
  logic [21:0]  head_tag;
  logic         head_last;

  for (genvar i = 0; i < DEPTH; i++) begin : g_entry
    logic         entry_clk;
    logic [127:0] stored;

    dde_clock_gate entry_gate (
      .clk         (clk),
      .enable      ((beat_valid & write_entry[i]) | rst),
      .test_enable (test_mode),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= beat_data;
    end

    assign entry_selected[i] = stored & {128{read_entry[i]}};
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic        group_clk;
    logic [21:0] stored;

    dde_clock_gate group_gate (
      .clk         (clk),
      .enable      ((beat_valid & write_entry[BEATS*g]) | rst),
      .test_enable (test_mode),
      .gated_clk   (group_clk)
    );

    always_ff @(posedge group_clk) begin
      stored <= beat_tag;
    end

    assign group_tag[g] = stored;
  end

  // HEAD SELECT
  // An AND-OR over the one-hot read pointer keeps the read path flat.
  always_comb begin
    head_data = '0;
    for (int i = 0; i < DEPTH; i++) begin
      head_data = head_data | entry_selected[i];
    end
  end

  always_comb begin
    head_tag = '0;
    for (int g = 0; g < GROUPS; g++) begin
      head_tag = head_tag | (group_tag[g] & {22{|read_entry[BEATS*g +: BEATS]}});
    end
  end

  assign head_last = |(read_entry & LAST_ENTRIES);

  // PORT REGISTERS
  logic port_clk;
  logic taken;
  logic desc_frame_end;

  dde_clock_gate port_gate (
    .clk         (clk),
    .enable      (load | rst),
    .test_enable (test_mode),
    .gated_clk   (port_clk)
  );

  always_ff @(posedge port_clk) begin
    desc_data <= head_data;
    desc_x <= head_tag[20:10];
    desc_y <= head_tag[9:0];
    desc_frame_end <= head_tag[21];
  end

  // The read pointer is still unknown at the edge that resets it.
  always_ff @(posedge port_clk) begin
    if (rst)
      desc_last <= 1'b0;
    else
      desc_last <= head_last;
  end

  assign taken = desc_valid & desc_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      desc_valid <= 1'b0;
      beat_sent <= 1'b0;
      descriptor_sent <= 1'b0;
      frame_sent <= 1'b0;
    end
    else begin
      desc_valid <= head_valid | (desc_valid & ~desc_ready);
      beat_sent <= taken;
      descriptor_sent <= taken & desc_last;
      frame_sent <= taken & desc_last & desc_frame_end;
    end
  end

  // ASSERTIONS
  logic [21:0]      write_group_tag;
  logic [DEPTH-1:0] write_group;

  always_comb begin
    write_group_tag = '0;
    for (int g = 0; g < GROUPS; g++) begin
      write_group_tag = write_group_tag | (group_tag[g] & {22{|write_entry[BEATS*g +: BEATS]}});
      write_group[BEATS*g +: BEATS] = {BEATS{|write_entry[BEATS*g +: BEATS]}};
    end
  end

  depth_in_whole_descriptors: assert property (@(posedge clk) DEPTH % BEATS == 0 && DEPTH >= BEATS);

  no_overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    beat_valid |-> !(|(occupied & write_entry)) || (load && write_entry == read_entry));

  // The group's tag is overwritten by its first beat, so a new descriptor
  // needs the whole group empty, which credits in whole descriptors give.
  group_free: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    beat_valid && |(write_entry & FIRST_ENTRIES) |-> (occupied & write_group & ~({DEPTH{load}} & read_entry)) == '0);

  last_on_eighth_beat: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    beat_valid |-> beat_last == |(write_entry & LAST_ENTRIES));

  tag_held_over_descriptor: assert property (@(posedge clk) disable iff (rst !== 1'b0)
    beat_valid && !(|(write_entry & FIRST_ENTRIES)) |-> beat_tag == write_group_tag);

endmodule
