  // Runs of revision B0, by name.

  localparam int B0_EVENTS_MAX = 64;
  localparam int B0_CYCLES_MAX = 81920;
  localparam int B0_OPS_MAX = 256;

  // clip_flags.hex bits, per case symbol
  localparam int LAST_I = 0;
  localparam int LAST_Q = 1;
  localparam int DATA_CLIP = 2;
  localparam int PREFIX_CLIP = 3;

  // A drained sample sets the clip flag at the edge that ends this many
  // cycles before its cycle on the echo pins.
  localparam int CLIP_LEAD = 4;
  localparam int LAST_CLIP = ECHO_LATENCY + SYMBOL_LEN - 1 - CLIP_LEAD;
  localparam int PREFIX_END_CLIP = ECHO_LATENCY + PREFIX_LEN - 1 - CLIP_LEAD;
  localparam int LATENCY_BOUND = 9240;

  //--------------------------------------------------------------------
  // timer cases: timeline, per-cycle echo and gaps
  //--------------------------------------------------------------------

  string       b0_kind [B0_EVENTS_MAX];
  int          b0_value [B0_EVENTS_MAX][3];
  int          b0_events = 0;
  logic [33:0] b0_echo [B0_CYCLES_MAX];
  int          b0_t0 = 0;
  int          b0_end = 0;
  bit          b0_checking = 1'b0;
  int          b0_mismatches = 0;
  int          b0_gap_at [B0_EVENTS_MAX];
  int          b0_gap_length [B0_EVENTS_MAX];
  int          b0_gaps = 0;
  bit          b0_seen_valid = 1'b0;
  int          b0_last_valid = 0;
  bit          b0_pin_valid [B0_CYCLES_MAX];

  task automatic b0_read_timeline(input string folder);
    int file;
    int code;
    string kind;
    int values [3];
    file = $fopen({folder, "/timeline.txt"}, "r");
    if (file == 0) begin
      fail($sformatf("case %s has no timeline", folder));
      return;
    end
    b0_events = 0;
    while (b0_events < B0_EVENTS_MAX) begin
      code = $fscanf(file, "%s %d %d %d\n", kind, values[0], values[1], values[2]);
      if (code != 4) begin
        break;
      end
      b0_kind[b0_events] = kind;
      for (int k = 0; k < 3; k++) begin
        b0_value[b0_events][k] = values[k];
      end
      b0_events++;
    end
    $fclose(file);
    if (b0_events == 0 || b0_kind[b0_events - 1] != "end") begin
      fail($sformatf("timeline of case %s does not close with its end", folder));
    end
  endtask

  task automatic b0_load_timer_case(input string folder);
    for (int n = 0; n < LINES_MAX; n++) begin
      cap_word[n] = 36'h8_0000_0000;
    end
    for (int n = 0; n < TABLE_BYTES_MAX; n++) begin
      table_first[n] = 9'h100;
    end
    for (int n = 0; n < B0_CYCLES_MAX; n++) begin
      b0_echo[n] = 34'hx;
    end
    $readmemh({folder, "/cap.hex"}, cap_word);
    $readmemh({folder, "/ring.txt"}, table_first);
    $readmemh({folder, "/echo_pins.hex"}, b0_echo);
    b0_read_timeline(folder);
    b0_end = b0_value[b0_events - 1][0];
    if (b0_end > B0_CYCLES_MAX) begin
      fail($sformatf("case %s runs %0d cycles, more than the bench holds", folder, b0_end));
      b0_end = B0_CYCLES_MAX;
    end

    // completeness
    for (int n = 0; n < LINES_MAX; n++) begin
      if (cap_word[n][35]) begin
        fail($sformatf("case %s capture is short at line %0d", folder, n));
        break;
      end
    end
    for (int n = 0; n < b0_end; n++) begin
      if ($isunknown(b0_echo[n])) begin
        fail($sformatf("case %s echo is short at line %0d", folder, n));
        break;
      end
    end
    table_first_lines = count_table(1);
    if (table_first_lines < 2) begin
      fail($sformatf("case %s has no ring table", folder));
    end
  endtask

  // Cycles that a core reset leaves open count as valid here, as in the
  // model's list of gaps.
  function automatic void b0_check_echo(input int at);
    int n;
    logic [33:0] expected;
    bit valid;
    n = at - b0_t0;
    if (n < 0 || n >= b0_end) begin
      return;
    end
    expected = b0_echo[n];
    b0_pin_valid[n] = echo_valid === 1'b1;
    valid = expected[33] ? 1'b1 : echo_valid === 1'b1;
    if (!expected[33] && (echo_valid !== expected[32] || {echo_i, echo_q} !== expected[31:0])) begin
      b0_mismatches++;
      if (b0_mismatches <= 10) begin
        fail($sformatf("echo pins at t0 + %0d: valid %b %04h %04h, expected valid %b %04h %04h", n,
                       echo_valid, echo_i, echo_q, expected[32], expected[31:16], expected[15:0]));
      end
    end

    // gaps between echo samples
    if (valid) begin
      if (b0_seen_valid && n > b0_last_valid + 1 && b0_gaps < B0_EVENTS_MAX) begin
        b0_gap_at[b0_gaps] = b0_last_valid + 1;
        b0_gap_length[b0_gaps] = n - b0_last_valid - 1;
        b0_gaps++;
      end
      b0_seen_valid = 1'b1;
      b0_last_valid = n;
    end
  endfunction

  always @(negedge core_clk) begin
    if (b0_checking) begin
      b0_check_echo(cycle);
    end
  end

  // A move takes effect at the boundary and leaves a gap of its delay
  // against the old alignment, from the boundary's echo on.
  task automatic b0_check_gaps(input string name);
    int listed = 0;
    int at;
    int length;
    int found;
    for (int e = 0; e < b0_events; e++) begin
      if (b0_kind[e] == "gap") begin
        if (listed >= b0_gaps || b0_gap_at[listed] != b0_value[e][0] || b0_gap_length[listed] != b0_value[e][1]) begin
          fail($sformatf("%0s: echo gap %0d is %0d cycles at t0 + %0d, expected %0d at t0 + %0d", name, listed,
                         listed < b0_gaps ? b0_gap_length[listed] : 0, listed < b0_gaps ? b0_gap_at[listed] : -1,
                         b0_value[e][1], b0_value[e][0]));
        end
        listed++;
      end
    end
    if (listed != b0_gaps) begin
      fail($sformatf("%0s: %0d echo gaps, expected %0d", name, b0_gaps, listed));
    end
    for (int e = 0; e < b0_events; e++) begin
      if (b0_kind[e] == "moved") begin
        at = b0_value[e][1] + ECHO_LATENCY;
        length = ((b0_value[e][0] - b0_value[e][1]) % SYMBOL_LEN + SYMBOL_LEN) % SYMBOL_LEN;
        found = 0;
        for (int g = 0; g < b0_gaps; g++) begin
          found += b0_gap_at[g] == at && b0_gap_length[g] == length;
        end
        if (found != 1) begin
          fail($sformatf("%0s: trigger at t0 + %0d moved at the boundary t0 + %0d, but the echo has no gap of %0d at t0 + %0d",
                         name, b0_value[e][0], b0_value[e][1], length, at));
        end
      end
    end
  endtask

  // Echoes of the first alignment's symbols, up to the first move, leave
  // whole and back to back from 8,430 cycles after the first prefix.
  task automatic b0_check_old_echoes(input string name, input int first_boundary);
    int worst = 0;
    int first;
    for (int start = 0; start < first_boundary; start += SYMBOL_LEN) begin
      first = -1;
      for (int n = start; n <= start + LATENCY_BOUND; n++) begin
        if (b0_pin_valid[n] && (start == 0 ? !b0_pin_valid[n - 1] : n == start + ECHO_LATENCY)) begin
          first = n;
          break;
        end
      end
      if (first < 0) begin
        fail($sformatf("%0s: no echo of the symbol at t0 + %0d within %0d cycles", name, start, LATENCY_BOUND));
        continue;
      end
      for (int j = 0; j < SYMBOL_LEN; j++) begin
        if (!b0_pin_valid[first + j]) begin
          fail($sformatf("%0s: echo of the symbol at t0 + %0d is not whole at sample %0d", name, start, j));
          break;
        end
      end
      worst = first - start > worst ? first - start : worst;
    end
    if (worst > LATENCY_BOUND) begin
      fail($sformatf("%0s: latency %0d over %0d", name, worst, LATENCY_BOUND));
    end
    $display("%0s: %0d symbols of the first alignment echoed %0d cycles after their prefix",
             name, first_boundary / SYMBOL_LEN, worst);
  endtask

  task automatic b0_timer_run(input string name);
    int at;
    logic [7:0] value;
    int latest = 0;
    int first_boundary = 0;

    b0_load_timer_case({"tests/cases/", name});
    watchdog_cycles = b0_end + 10000 + ring_cycles(500);
    reset_start();
    echo_checking = 1'b0;
    bring_up(1);
    b0_t0 = cycle + 40;
    b0_checking = 1'b1;

    for (int e = 0; e < b0_events; e++) begin
      at = b0_t0 + b0_value[e][0];
      if (b0_kind[e] inside {"stream", "trigger", "core_reset", "ring_reset"}) begin
        if (b0_value[e][0] < latest) begin
          fail($sformatf("timeline of %0s is out of order at entry %0d", name, e));
        end
        latest = b0_value[e][0];
      end
      case (b0_kind[e])
        "stream": begin
          wait_cycle_ahead(at - 20, $sformatf("stream at t0 + %0d", b0_value[e][0]));
          stream_begin(at, b0_value[e][1], b0_value[e][2]);
        end
        "trigger": begin
          if (stream_symbol(at) != -1) begin
            fail($sformatf("lone trigger at t0 + %0d falls in a stream", b0_value[e][0]));
          end
          while (trigger_pulse >= cycle) begin
            @(negedge core_clk);
          end
          if (cycle >= at) begin
            misplaced($sformatf("bench is late for the trigger at t0 + %0d, cycle %0d", b0_value[e][0], at));
          end
          trigger_pulse = at;
        end
        "core_reset": begin
          wait_cycle_ahead(at, "core reset");
          core_reset_pulse(8);
          wait_loaded("core reset reload", value);
        end
        "ring_reset": begin
          wait_cycle_ahead(at, "ring reset");
          ring_reset_pulse(4);

          // The model has the core see enable again 600 cycles after the
          // reset, with nothing due before, and the write is placed in ring
          // time (it acts four edges after its first byte).
          if (cycle_at(ring_edge_time(ring_release_edge + 11)) + 3 >= at + 600) begin
            misplaced($sformatf("bench cannot write enable again by cycle %0d: ring edge %0d falls in cycle %0d",
                                at + 600, ring_release_edge + 11, cycle_at(ring_edge_time(ring_release_edge + 11))));
          end
          ring_write_at(TOP_HOP, CTRL, 8'h01, ring_release_edge + 7);
          expect_later(TOP_HOP, CTRL, 8'hFF, 8'h01, "CTRL after the ring reset");
          ring_settle();
        end
        "moved": begin
          if (first_boundary == 0) begin
            first_boundary = b0_value[e][1];
          end
        end
        default: ;
      endcase
    end
    wait_cycle(b0_t0 + b0_end);
    b0_checking = 1'b0;
    if (b0_mismatches > 0) begin
      fail($sformatf("%0s: %0d echo cycles differ from the model", name, b0_mismatches));
    end
    b0_check_gaps(name);
    if (first_boundary > 0) begin
      b0_check_old_echoes(name, first_boundary);
    end
    $display("%0s: %0d cycles checked against the model, %0d gaps", name, b0_end, b0_gaps);
  endtask

  task automatic ring_write_at(input int hop, input logic [7:0] address, input logic [7:0] data, input int start);
    int index;
    ring_frame(packet(hop, 1'b1, address, data), 4, KIND_PACKET, start, index);
  endtask

  //--------------------------------------------------------------------
  // clip flag
  //--------------------------------------------------------------------

  logic [3:0] b0_clip_flags [CASE_SYMBOLS];

  // ring operations of the clip run, done in order of their cycle
  localparam int OP_READ = 0;
  localparam int OP_CLEAR = 1;
  localparam int OP_CLEAR_AT = 2;

  int         op_cycle [B0_OPS_MAX];
  int         op_kind [B0_OPS_MAX];
  int         op_engine [B0_OPS_MAX];
  int         op_edge [B0_OPS_MAX];
  logic [7:0] op_mask [B0_OPS_MAX];
  logic [7:0] op_expected [B0_OPS_MAX];
  string      op_name [B0_OPS_MAX];
  int         ops = 0;

  function automatic void add_op(input int at, input int kind, input int engine, input int edge_number,
                                 input logic [7:0] mask, input logic [7:0] expected, input string name);
    if (ops >= B0_OPS_MAX) begin
      fail("bench operation list full");
      return;
    end
    op_cycle[ops] = at;
    op_kind[ops] = kind;
    op_engine[ops] = engine;
    op_edge[ops] = edge_number;
    op_mask[ops] = mask;
    op_expected[ops] = expected;
    op_name[ops] = name;
    ops++;
  endfunction

  task automatic run_ops();
    int order [B0_OPS_MAX];
    int swap;
    for (int k = 0; k < ops; k++) begin
      order[k] = k;
    end
    for (int k = 1; k < ops; k++) begin
      for (int j = k; j > 0 && op_cycle[order[j - 1]] > op_cycle[order[j]]; j--) begin
        swap = order[j];
        order[j] = order[j - 1];
        order[j - 1] = swap;
      end
    end
    for (int k = 0; k < ops; k++) begin
      int op = order[k];
      wait_cycle(op_cycle[op]);
      case (op_kind[op])
        OP_READ: expect_later(op_engine[op] + 1, ENGINE_STATUS, op_mask[op], op_expected[op], op_name[op]);
        OP_CLEAR: ring_write(op_engine[op] + 1, ENGINE_STATUS, 8'h00);
        OP_CLEAR_AT: ring_write_at(op_engine[op] + 1, ENGINE_STATUS, 8'h00, op_edge[op]);
        default: ;
      endcase
    end
    ops = 0;
  endtask

  // A STATUS write that engine e takes at ring edge w clears at the edge
  // that ends this cycle: two synchronizer flops and an edge detector.
  function automatic int clear_cycle(input int toggle_edge);
    return cycle_at(ring_edge_time(toggle_edge)) + 2;
  endfunction

  // Packet byte 0 at the top's node at ring edge E reaches engine e's node
  // at E + 1 + e, and the write acts at E + 5 + e.
  function automatic int write_edge(input int engine, input int toggle_edge);
    return toggle_edge - 5 - engine;
  endfunction

  // the ring edge whose clear lands 'offset' cycles after core cycle x, or -1
  function automatic int edge_for(input int x, input int offset);
    int guess;
    guess = int'($floor((real'(x) * core_period_ns - RING_PHASE_NS) / RING_PERIOD_NS)) + 1;
    for (int w = guess - 3; w <= guess + 3; w++) begin
      if (clear_cycle(w) == x + offset) begin
        return w;
      end
    end
    return -1;
  endfunction

  task automatic check_case_clips();
    for (int n = 0; n < CASE_SYMBOLS; n++) begin
      bit saturating = n < 8 || n >= 16;
      if (saturating && (b0_clip_flags[n][DATA_CLIP] || !(b0_clip_flags[n][LAST_I] ^ b0_clip_flags[n][LAST_Q])
                         || !b0_clip_flags[n][PREFIX_CLIP])) begin
        fail($sformatf("clip case symbol %0d does not saturate at samples 127 and 1151 alone, in I or Q", n));
      end
      if (!saturating && b0_clip_flags[n] != 4'd0) begin
        fail($sformatf("clip case symbol %0d saturates", n));
      end
    end
  endtask

  // Clears that land 0, 1 and 2 cycles after the last clip event of an
  // engine, each planned in one of up to three streams. Engine e of a
  // stream from s has that event at s + SYMBOL_LEN * e + LAST_CLIP.
  int clear_stream [3] = '{-1, -1, -1};
  int clear_engine [3];
  int clear_edge [3];

  // The first start from 'base' whose events in engines 0 to engines - 1
  // give the most offsets that no stream has yet. Within one stream the
  // engines' events keep their phases against the ring, so one start may
  // not reach all three.
  function automatic int plan_clears(input int base, input int engines, input int stream);
    int span;
    int best = base;
    int best_count = 0;
    int missing = 0;
    int count;
    int w;
    int engine_for [3];
    int edge_number [3];
    int best_engine [3];
    int best_edge [3];
    for (int offset = 0; offset < 3; offset++) begin
      missing += clear_stream[offset] < 0;
      best_engine[offset] = -1;
    end
    span = ring_cycles(3) > 60 ? ring_cycles(3) : 60;
    for (int candidate = base; candidate < base + span && best_count < missing; candidate++) begin
      count = 0;
      for (int offset = 0; offset < 3; offset++) begin
        engine_for[offset] = -1;
      end
      for (int e = 0; e < engines; e++) begin
        for (int offset = 0; offset < 3; offset++) begin
          if (clear_stream[offset] >= 0 || engine_for[offset] >= 0) begin
            continue;
          end
          w = edge_for(candidate + SYMBOL_LEN * e + LAST_CLIP, offset);
          if (w > 0) begin
            engine_for[offset] = e;
            edge_number[offset] = w;
            count++;
            break;
          end
        end
      end
      if (count > best_count) begin
        best = candidate;
        best_count = count;
        best_engine = engine_for;
        best_edge = edge_number;
      end
    end
    for (int offset = 0; offset < 3; offset++) begin
      if (best_engine[offset] >= 0) begin
        clear_stream[offset] = stream;
        clear_engine[offset] = best_engine[offset];
        clear_edge[offset] = best_edge[offset];
        $display("b0_clip: stream %0d from cycle %0d, clear at the last clip event +%0d in engine %0d",
                 stream, best, offset, best_engine[offset]);
      end
    end
    return best;
  endfunction

  // the offset planned for engine e of a stream, or -1
  function automatic int clear_offset(input int stream, input int e);
    for (int offset = 0; offset < 3; offset++) begin
      if (clear_stream[offset] == stream && clear_engine[offset] == e) begin
        return offset;
      end
    end
    return -1;
  endfunction

  // The clear is sent well ahead of its edge, and the read after it shows
  // where it landed: done is set a cycle after the last event and wins
  // over a clear in its own cycle, as does the clip flag.
  function automatic void add_planned_clear(input int start, input int e, input int offset);
    int w = write_edge(e, clear_edge[offset]);
    add_op(cycle_at(ring_edge_time(w)) - ring_cycles(10), OP_CLEAR_AT, e, w, 0, 0, "");
    add_op(start + SYMBOL_LEN * e + LAST_CLIP + 320, OP_READ, e, 0, 8'h0A,
           {4'd0, offset == 0, 1'b0, offset <= 1, 1'b0},
           $sformatf("engine %0d STATUS after a clear %0d cycles after the last clip event", e, offset));
  endfunction

  function automatic bit clears_planned();
    return clear_stream[0] >= 0 && clear_stream[1] >= 0 && clear_stream[2] >= 0;
  endfunction

  task automatic test_b0_clip();
    int t0;
    int t1;
    int t2;
    int base;
    int start;
    int offset;
    int reset_cycle;
    logic [7:0] value;

    load_case("tests/cases/b0_clip", "ring.txt", "", "echo.hex", "");
    $readmemh("tests/cases/b0_clip/clip_flags.hex", b0_clip_flags);
    check_case_clips();
    watchdog_cycles = 55000 + ring_cycles(1000);
    reset_start();
    bring_up(1);
    table_expect(ECHO_FIRST, ECHO_FIRST, 0, 0);

    // rotation 1 takes as many of the three clears as one start allows
    t0 = plan_clears(cycle + 100, 8, 0);
    stream_begin(t0, 0, CASE_SYMBOLS);
    timer_arm(t0);

    // rotation 1: sample 127 sets the flag, a clear inside the drain, then
    // the last sample sets it again
    for (int e = 0; e < 8; e++) begin
      start = t0 + SYMBOL_LEN * e;
      offset = clear_offset(0, e);
      add_op(start + PREFIX_END_CLIP + 90, OP_READ, e, 0, 8'h08, 8'h08,
             $sformatf("engine %0d STATUS after sample 127 saturates in %0s", e, e % 2 ? "Q" : "I"));
      add_op(start + PREFIX_END_CLIP + 250, OP_CLEAR, e, 0, 0, 0, "");
      if (offset >= 0) begin
        add_planned_clear(t0, e, offset);
      end else begin
        add_op(start + LAST_CLIP + 320, OP_READ, e, 0, 8'h0A, 8'h0A,
               $sformatf("engine %0d STATUS after the last sample saturates in %0s", e, e % 2 ? "Q" : "I"));
      end
      add_op(start + LAST_CLIP + 520, OP_CLEAR, e, 0, 0, 0, "");
      add_op(start + LAST_CLIP + 820, OP_READ, e, 0, 8'h0A, 8'h00, $sformatf("engine %0d STATUS after a clear", e));

      // rotation 2 comes close or sits at the negative rail, and rotation 3
      // saturates in engines 0 to 3 and drains zeros in 4 to 7
      add_op(start + SLOT_LEN + LAST_CLIP + 320, OP_READ, e, 0, 8'h0A, 8'h02,
             $sformatf("engine %0d STATUS after a drain that does not saturate", e));
      add_op(start + 2 * SLOT_LEN + LAST_CLIP + 320, OP_READ, e, 0, 8'h0A, e < 4 ? 8'h0A : 8'h02,
             $sformatf("engine %0d STATUS after the third drain", e));
    end
    run_ops();
    ring_settle();

    // core reset with flags set in engines 0 to 3
    @(negedge core_clk);
    core_reset_pulse(8);
    check_engines(8'h0A, 8'h00, "clip after a core reset");
    wait_cycle(cycle + 1500);
    check_engines(8'h0A, 8'h00, "clip well after a core reset");
    wait_loaded("clip reload", value);

    // Two saturating symbols, which take the clears that rotation 1 left,
    // then a ring reset 4 ring cycles before the first symbol start after
    // the reads, so that the timer has stopped before that symbol is dealt.
    t1 = plan_clears(cycle + 100, 2, 1);
    stream_begin(t1, 16, 2);
    timer_arm(t1);
    for (int e = 0; e < 2; e++) begin
      offset = clear_offset(1, e);
      if (offset >= 0) begin
        add_planned_clear(t1, e, offset);
      end else begin
        add_op(t1 + SYMBOL_LEN * e + LAST_CLIP + 320, OP_READ, e, 0, 8'h0A, 8'h0A,
               $sformatf("engine %0d STATUS after a saturating drain before the ring reset", e));
      end
    end
    run_ops();
    ring_settle();
    reset_cycle = t1 + 10 * SYMBOL_LEN - ring_cycles(4);
    while (reset_cycle <= cycle) begin
      reset_cycle += SYMBOL_LEN;
    end
    wait_cycle_ahead(reset_cycle, "ring reset");
    timer_stop_cycle = reset_cycle;
    ring_reset_pulse(4);
    wait_ring_edge(7);
    check_engines(8'h08, 8'h00, "clip after a ring reset");
    wait_cycle(cycle + 1500);
    check_engines(8'h08, 8'h00, "clip well after a ring reset");
    wait_deal(deal_at(t1) + 1);
    expect_passed(0, CASE_SYMBOLS - 1, "b0_clip first stream");
    expect_passed(deal_at(t1), deal_at(t1) + 1, "b0_clip after the core reset");
    if (clears_planned()) begin
      return;
    end

    // A third stream, one symbol once engine 0's slot has ended, where the
    // periods of the two clocks leave a clear that neither stream reaches.
    ring_write(TOP_HOP, CTRL, 8'h01);
    ring_settle();
    base = timer_engine0_start + SLOT_LEN + 100;
    t2 = plan_clears(base > cycle + 100 ? base : cycle + 100, 1, 2);
    if (!clears_planned()) begin
      misplaced("bench found no start for the clears at the last clip event");
      return;
    end
    watchdog_cycles = t2 + ECHO_LATENCY + SYMBOL_LEN + ring_cycles(200);
    stream_begin(t2, 16, 1);
    timer_arm(t2);
    add_planned_clear(t2, 0, clear_offset(2, 0));
    run_ops();
    ring_settle();
    wait_deal(deal_at(t2));
    expect_passed(deal_at(t2), deal_at(t2), "b0_clip third stream");
  endtask

  //--------------------------------------------------------------------
  // names
  //--------------------------------------------------------------------

  task automatic run_b0_test(input string name, output bit known);
    known = 1'b1;
    case (name)
      "b0_move": b0_timer_run(name);
      "b0_resets": b0_timer_run(name);
      "b0_clip": test_b0_clip();
      default: known = 1'b0;
    endcase
  endtask
