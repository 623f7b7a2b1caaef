// Unit testbench of the output FIFO with credit-limited beat traffic.
module dde_output_tb #(
  int DEPTH = 24
);

  localparam int BEATS = 8;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // DEVICE UNDER TEST
  logic         rst;
  logic         test_mode;
  logic         beat_valid;
  logic [127:0] beat_data;
  logic         beat_last;
  logic [21:0]  beat_tag;          // frame-end bit held low here
  logic         desc_valid;
  logic         desc_ready;
  logic [127:0] desc_data;
  logic         desc_last;
  logic [10:0]  desc_x;
  logic [9:0]   desc_y;
  logic         beat_sent;
  logic         descriptor_sent;
  logic         frame_sent;

  dde_output #(.DEPTH(DEPTH)) dut (.*);

  int errors = 0;
  int checks = 0;

  task automatic check(input logic ok, input string what);
    checks++;
    if (!ok) begin
      errors++;
      if (errors < 20)
        $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // TRAFFIC SETTINGS
  int slot_cycles = 8;        // 16 at 8 lanes
  int beat_step = 1;          // cycles between beats, 2 at 8 lanes
  int first_beat_delay = 2;   // slot start to the first beat
  int start_percent = 100;    // chance of a slot start when credits allow
  int ready_percent = 100;    // chance of desc_ready in a cycle
  int ready_burst = 0;        // cycles of ready low in a row, 0 for none
  int stall_left = 0;

  // SCOREBOARD
  typedef struct packed {
    logic [127:0] data;
    logic         last;
    logic [20:0]  tag;
  } beat_t;

  beat_t expected_beats[$];
  int    emit_cycles[$];      // cycles of scheduled first beats
  int    emitting_beat = -1;  // beat index within the descriptor being sent
  int    next_emit = 0;
  int    cycle = 0;
  int    last_slot = -1000;
  int    in_flight = 0;       // committed beats not yet reported sent
  int    credit_stalls = 0;
  int    slots_started = 0;
  int    beats_taken = 0;
  int    descriptors_taken = 0;
  logic [20:0] descriptor_tag;

  logic         last_valid;
  logic         last_ready;
  logic         last_taken;
  logic         last_taken_last;
  beat_t        last_port;

  function automatic beat_t port_value();
    beat_t value;
    value.data = desc_data;
    value.last = desc_last;
    value.tag = {desc_x, desc_y};
    return value;
  endfunction

  task automatic clear_traffic();
    expected_beats.delete();
    emit_cycles.delete();
    emitting_beat = -1;
    in_flight = 0;
    last_valid = 1'b0;
    last_taken = 1'b0;
    last_taken_last = 1'b0;
    beat_valid = 1'b0;
  endtask

  // Inputs change at the falling edge and the outputs are checked there too,
  // half a cycle away from the edges that move them.
  task automatic step(input logic traffic);
    @(negedge clk);
    cycle++;

    // Port behaviour since the last edge
    if (!rst) begin
      check(beat_sent == last_taken, "beat_sent follows a taken beat");
      check(descriptor_sent == (last_taken && last_taken_last), "descriptor_sent follows a taken last beat");
      if (last_valid && !last_ready) begin
        check(desc_valid, "desc_valid dropped without desc_ready");
        check(port_value() == last_port, "port held while stalled");
      end
      if (desc_valid)
        check(!$isunknown(port_value()), "port value known while valid");
      if (beat_sent)
        in_flight--;
    end

    // Slot starts limited by credits
    beat_valid = 1'b0;
    beat_data = {4{$urandom}};
    beat_last = 1'bx;
    beat_tag = 21'($urandom);
    if (traffic && cycle - last_slot >= slot_cycles) begin
      if (in_flight + BEATS > DEPTH) begin
        credit_stalls++;
      end
      else if ($urandom_range(1, 100) <= start_percent) begin
        in_flight += BEATS;
        last_slot = cycle;
        slots_started++;
        emit_cycles.push_back(cycle + first_beat_delay);
      end
    end

    // Final pass beats
    if (emitting_beat < 0 && emit_cycles.size() != 0 && emit_cycles[0] <= cycle) begin
      void'(emit_cycles.pop_front());
      emitting_beat = 0;
      next_emit = cycle;
      descriptor_tag = 21'($urandom);
    end
    if (emitting_beat >= 0 && next_emit == cycle) begin
      beat_t beat;
      beat_valid = 1'b1;
      beat_last = emitting_beat == BEATS - 1;
      beat_tag = descriptor_tag;
      beat.data = beat_data;
      beat.last = beat_last;
      beat.tag = beat_tag;
      expected_beats.push_back(beat);
      emitting_beat = beat_last ? -1 : emitting_beat + 1;
      next_emit = cycle + beat_step;
    end

    // Sink
    if (stall_left == 0 && ready_burst > 0 && $urandom_range(0, 15) == 0)
      stall_left = ready_burst;
    if (stall_left > 0) begin
      desc_ready = 1'b0;
      stall_left--;
    end
    else begin
      desc_ready = $urandom_range(1, 100) <= ready_percent;
    end

    last_valid = desc_valid;
    last_ready = desc_ready;
    last_port = port_value();
    last_taken = desc_valid && desc_ready;
    last_taken_last = desc_last;
    if (last_taken) begin
      check(expected_beats.size() != 0, "beat taken with none expected");
      if (expected_beats.size() != 0) begin
        beat_t expected;
        expected = expected_beats.pop_front();
        check(port_value() == expected, $sformatf("beat %0d in order: data %h last %b tag %h, expected %h %b %h",
              beats_taken, desc_data, desc_last, {desc_x, desc_y}, expected.data, expected.last, expected.tag));
      end
      beats_taken++;
      if (desc_last)
        descriptors_taken++;
    end
  endtask

  task automatic run(input int cycles, input logic traffic);
    repeat (cycles) step(traffic);
  endtask

  task automatic drain();
    int guard = 0;
    while ((expected_beats.size() != 0 || emit_cycles.size() != 0 || emitting_beat >= 0) && guard < 2000) begin
      step(1'b0);
      guard++;
    end
    run(4, 1'b0);
    check(expected_beats.size() == 0, "every beat delivered");
    check(in_flight == 0, "every credit returned");
    check(!desc_valid, "port idle after drain");
  endtask

  // MAIN
  initial begin
    rst = 1'b1;
    test_mode = 1'b0;
    beat_valid = 1'b0;
    beat_data = '0;
    beat_last = 1'b0;
    beat_tag = '0;
    desc_ready = 1'b0;
    clear_traffic();
    repeat (3) @(negedge clk);
    check(!desc_valid && !beat_sent && !descriptor_sent, "outputs low in reset");
    rst = 1'b0;

    // Full rate with an always ready sink must never stall on credits at
    // the default depth.
    run(2000, 1'b1);
    $display("full rate: %0d slots started, %0d credit stalls", slots_started, credit_stalls);
    check(slots_started > 240, "slots at full rate");
    if (DEPTH >= 24)
      check(credit_stalls == 0, $sformatf("%0d credit stalls at full rate", credit_stalls));
    drain();

    // Random sink at 16 lanes
    ready_percent = 70;
    start_percent = 90;
    first_beat_delay = 5;
    run(3000, 1'b1);
    ready_percent = 20;
    run(2000, 1'b1);
    ready_percent = 95;
    ready_burst = 12;
    run(3000, 1'b1);
    drain();

    // 8 lanes, a beat every other cycle
    slot_cycles = 16;
    beat_step = 2;
    ready_burst = 0;
    ready_percent = 60;
    first_beat_delay = 3;
    run(3000, 1'b1);
    drain();

    slot_cycles = 8;
    beat_step = 1;

    // Core reset with beats in flight cuts everything
    ready_percent = 30;
    run(700, 1'b1);
    check(desc_valid && expected_beats.size() > 4, "busy before the core reset");
    rst = 1'b1;
    clear_traffic();
    @(negedge clk);
    check(!desc_valid, "desc_valid low from the reset edge");
    @(negedge clk);
    rst = 1'b0;
    run(4, 1'b0);
    check(!desc_valid && !beat_sent, "empty after the core reset");
    ready_percent = 75;
    run(2000, 1'b1);
    drain();

    $display("%0d beats and %0d descriptors taken, %0d checks, %0d errors", beats_taken, descriptors_taken, checks, errors);
    if (errors == 0 && descriptors_taken > 500) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $fatal(1, "BENCH FAIL: %0d errors", errors);
    end
  end

  initial begin
    #1_000_000;
    $fatal(1, "BENCH FAIL: watchdog");
  end

endmodule
