  // Runs aimed at single faults of the design, by name.

  // A minimum ring reset at every offset from four edges before a packet's
  // hop byte to seven after it. Each packet is lost whole and nothing leaves
  // the ring until the first accepted packet comes back.
  task automatic test_ring_reset_offsets();
    int index;
    int start;

    load_case("tests/cases/update", "ring_t1.txt", "", "echo_t1.hex", "");
    watchdog_cycles = 40000 + ring_cycles(900);
    reset_start();
    ring_quiet_reset = 1'b1;

    for (int offset = -4; offset < 8; offset++) begin
      @(negedge ring_clk);
      start = ring_edge + 8;
      fork
        ring_frame(packet(8, 1'b1, ENGINE_SCRATCH, 8'hE7), 4, KIND_PACKET, start, index);
        begin
          @(negedge ring_clk);
          while (ring_edge < start + offset - 1) begin
            @(negedge ring_clk);
          end
          ring_reset_pulse(4);
        end
      join
      if (ring_reset_first != start + offset) begin
        fail($sformatf("bench ring reset from edge %0d, expected %0d", ring_reset_first, start + offset));
      end

      // the ring still serves after the reset
      ring_frame(packet(2, 1'b1, ENGINE_SCRATCH, 8'(offset)), 4, KIND_PACKET, ring_release_edge + 8, index);
      expect_later(8, ENGINE_SCRATCH, 8'hFF, 8'h00, $sformatf("engine 7 SCRATCH after a reset at offset %0d", offset));
      expect_later(2, ENGINE_SCRATCH, 8'hFF, 8'(offset), $sformatf("engine 1 SCRATCH after a reset at offset %0d", offset));
      ring_settle();
    end
    ring_quiet_reset = 1'b0;
  endtask

  //--------------------------------------------------------------------
  // symbol timer and table transfer
  //--------------------------------------------------------------------

  // A CTRL write whose byte 0 comes at ring edge 'first' acts at edge
  // first + 4, and the timer sees it two synchronizer flops later.
  function automatic int ctrl_seen(input int first);
    return cycle_at(ring_edge_time(first + 4)) + 2;
  endfunction

  task automatic send_ctrl(input logic [7:0] data, input int first);
    int index;
    ring_frame(packet(TOP_HOP, 1'b1, CTRL, data), 4, KIND_PACKET, first, index);
  endtask

  task automatic wait_ring_cycles(input int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // Enable falls after engine 0's deal and rises again, then two lone
  // triggers come while engine 0's slot still runs. The first trigger's
  // grid must hold whatever the second does (500 cycles later, 2 and 1,151
  // cycles later, and in the last cycle of the slot), and STATUS.aligned
  // reads 0 until the slot ends.
  task automatic test_trigger_during_wait();
    int second_offsets [4] = '{500, 2, 1151, -1};
    int start;
    int first;
    int seen;
    int slot_end;
    int first_trigger;
    int second_trigger;
    int resume;

`ifdef REVISION_B0
    // B0 takes the last trigger before the slot ends, so this run is A0's.
    misplaced("trigger_during_wait is a run of revision A0");
`endif
    load_case("tests/cases/update", "ring_t1.txt", "", "echo_t1.hex", "");
    watchdog_cycles = 70000 + ring_cycles(600);
    reset_start();
    bring_up(1);
    table_expect(ECHO_FIRST, ECHO_FIRST, 0, 0);

    // one symbol, which engine 0 takes
    start = cycle + 40;
    stream_begin(start, 0, 1);
    timer_arm(start);

    foreach (second_offsets[i]) begin

      // two lone triggers inside engine 0's slot
      slot_end = start + SLOT_LEN;
      first_trigger = start + 4109;
      second_trigger = second_offsets[i] < 0 ? slot_end - 1 : first_trigger + second_offsets[i];
      resume = first_trigger + SYMBOL_LEN * ((slot_end - first_trigger + SYMBOL_LEN - 1) / SYMBOL_LEN);

      // enable seen about 490 cycles into the symbol, after its deal
      wait_cycle_ahead(start + 488 - ring_cycles(8), "enable falling");
      first = ring_edge + 2;
      while (ctrl_seen(first) < start + 488) begin
        first++;
      end
      seen = ctrl_seen(first);
      timer_stop_cycle = seen - PREFIX_LEN;
      send_ctrl(8'h00, first);

      // and again about 1,500 cycles later
      wait_cycle(seen + 1500 - ring_cycles(8));
      first = ring_edge + 2;
      while (ctrl_seen(first) < seen + 1500) begin
        first++;
      end
      send_ctrl(8'h01, first);

      // A lone trigger is driven for one cycle, so the second one is set
      // only after the first has been driven.
      timer_arm(first_trigger);
      trigger_pulse = first_trigger;
      wait_cycle(first_trigger + 1);
      trigger_pulse = second_trigger;
      stream_begin(resume, i + 1, 1);
      expect_later(TOP_HOP, STATUS, 8'h01, 8'h00, "STATUS while the alignment waits");
      wait_cycle(slot_end + 100);
      expect_later(TOP_HOP, STATUS, 8'h01, 8'h01, "STATUS after engine 0's slot");
      $display("trigger_during_wait: triggers at %0d and %0d in the slot from %0d, first symbol dealt at %0d",
               first_trigger, second_trigger, start, resume);
      start = resume;
    end

    wait_cycle(start + 1);
    wait_deal(deal_at(start));
    expect_passed(0, deal_at(start), "trigger during the wait");
  endtask

  // Enable falls as the timer takes the prefix of engine 0's next symbol,
  // by a CTRL write or by a ring reset, 'offset' cycles after the pins
  // carried its first prefix sample. Up to offset 128 the symbol is not
  // dealt and starts no slot, so a trigger after enable rises aligns the
  // timer at once. At 129 the core sees enable fall with the first data
  // sample, the symbol is dealt, and the trigger after enable rises waits
  // for that slot to end.
  task automatic test_disable_in_prefix();
    int by_reset [8] = '{0, 0, 0, 1, 1, 1, 0, 1};
    int offsets [8] = '{1, 64, 128, 1, 70, 128, 129, 129};
    int steps = $size(offsets);
    int earliest;
    int trigger_earliest;
    int start;
    int symbol_start;
    int first;
    int reset_at;
    int seen;
    int enabled;
    int trigger;
    int symbols;
    bit waited = 1'b0;

    load_case("tests/cases/update", "ring_t1.txt", "", "echo_t1.hex", "");
    watchdog_cycles = 130000 + ring_cycles(600);
    reset_start();
    bring_up(1);
    table_expect(ECHO_FIRST, ECHO_FIRST, 0, 0);
    earliest = cycle + 40;

    for (int i = 0; i <= steps; i++) begin

      // Engine 0's start of this rotation is placed so that enable falls
      // the step's offset after the prefix of its next symbol.
      if (i == steps) begin
        start = earliest;
      end else if (by_reset[i]) begin
        start = earliest;
        reset_at = start + SLOT_LEN + offsets[i] - 2;
        seen = reset_at + 2;
      end else begin
        first = ring_edge + 2;
        while (ctrl_seen(first) - offsets[i] - SLOT_LEN < earliest) begin
          first++;
        end
        seen = ctrl_seen(first);
        start = seen - offsets[i] - SLOT_LEN;
      end
      symbols = i == steps ? 2 : 9;

      // After a dealt symbol the trigger comes while its slot runs, one
      // symbol before the slot ends after a ring reset and as early as the
      // pins allow after a CTRL write.
      if (waited) begin
        if (start >= symbol_start + SLOT_LEN + SYMBOL_LEN) begin
          misplaced($sformatf("bench cannot place a trigger whose wait ends at cycle %0d", start));
        end
        trigger = by_reset[i - 1] ? start - SYMBOL_LEN
                                  : start - SYMBOL_LEN * ((start - trigger_earliest) / SYMBOL_LEN);
        trigger_pulse = trigger;
        timer_arm(trigger);
        expect_later(1, ENGINE_STATUS, 8'h01, 8'h01, "engine 0 STATUS after its symbol was dealt");
        wait_cycle(symbol_start + SYMBOL_LEN);
        stream_begin(start, (9 * i) % CASE_SYMBOLS, symbols);
      end else begin
        trigger = start;
        stream_begin(start, (9 * i) % CASE_SYMBOLS, symbols);
        timer_arm(start);
        if (i > 0) begin
          expect_later(1, ENGINE_STATUS, 8'h01, 8'h00, "engine 0 STATUS after its symbol was not dealt");
        end
      end
      if (i > 0) begin
        $display("disable_in_prefix: %0s seen at prefix + %0d, enable again at %0d, trigger at %0d, first symbol dealt at %0d",
                 by_reset[i - 1] ? "ring reset" : "CTRL write", offsets[i - 1], enabled, trigger, start);
      end
      if (i == steps) begin
        break;
      end
      symbol_start = start + SLOT_LEN;
      timer_stop_cycle = seen - PREFIX_LEN;

      // disable, then enable in the first free ring slot
      if (by_reset[i]) begin
        ring_settle();
        wait_cycle_ahead(reset_at, "ring reset in the prefix");
        ring_reset_pulse(4);
        first = ring_release_edge + 7;
      end else begin
        wait_cycle_ahead(cycle_at(ring_edge_time(first)) - ring_cycles(3), "enable falling in the prefix");
        send_ctrl(8'h00, first);
        first += 5;
      end
      send_ctrl(8'h01, first);
      enabled = ctrl_seen(first);
      waited = offsets[i] > PREFIX_LEN;
      if (waited) begin
        earliest = symbol_start + SLOT_LEN + 1;
        trigger_earliest = enabled + 20 > symbol_start + SYMBOL_LEN + 1 ? enabled + 20 : symbol_start + SYMBOL_LEN + 1;
      end else begin
        earliest = enabled + 20;
      end
    end

    wait_cycle(start + 1);
    wait_deal(deal_at(start) + 1);
    expect_passed(0, deal_at(start) + 1, "disable in the prefix");
  endtask

  // A pending alignment that takes effect as engine 0's slot ends leaves a
  // partial symbol up to its grid in which nothing is dealt. Enable falls
  // there and rises again, by a CTRL write in the cycle after the alignment
  // took effect, in the middle of that part and in its last cycle, and by a
  // ring reset. The slot has ended and nothing was dealt under the new
  // alignment, so a trigger after enable rises must align the timer at
  // once. In B0 a move of the aligned timer leads into the skipped part as
  // well.
  task automatic test_disable_in_skip();

    // A length of 0 puts the fall in the last cycle of the skipped part.
    bit by_reset [5] = '{0, 0, 0, 1, 0};
    bit moved [5] = '{0, 0, 0, 0, 1};
    int offsets [5] = '{1, 450, 500, 40, 300};
    int lengths [5] = '{1100, 900, 0, 1000, 800};
`ifdef REVISION_B0
    int steps = 5;
`else
    int steps = 4;
`endif
    int earliest;
    int start;
    int first;
    int fall;
    int seen;
    int reset_at;
    int slot_end;
    int resume;
    int first_trigger;

    load_case("tests/cases/update", "ring_t1.txt", "", "echo_t1.hex", "");
    watchdog_cycles = 70000 + ring_cycles(600);
    reset_start();
    bring_up(1);
    table_expect(ECHO_FIRST, ECHO_FIRST, 0, 0);
    earliest = cycle + 40;

    for (int i = 0; i <= steps; i++) begin

      // Engine 0's symbol is placed so that a CTRL write lands at the
      // step's offset into the skipped part. The timer takes the pins one
      // cycle late, so a fall that it sees in cycle c meets pin cycle c - 1.
      if (i == steps || by_reset[i]) begin
        start = earliest;
      end else begin
        fall = ring_edge + 2;
        while (ctrl_seen(fall) - 1 - offsets[i] - SLOT_LEN < earliest) begin
          fall++;
        end
        start = ctrl_seen(fall) - 1 - offsets[i] - SLOT_LEN;
      end

      // A fall in the last cycle leaves no room for the trigger before the
      // new grid. Every other step must place it there.
      if (i > 0 && lengths[i - 1] > 0 && start >= resume) begin
        misplaced($sformatf("bench cannot place the trigger at cycle %0d before the new grid at %0d", start, resume));
      end

      // trigger and two symbols
      stream_begin(start, (2 * i) % CASE_SYMBOLS, 2);
      timer_arm(start);
      if (i == steps) begin
        break;
      end
      slot_end = start + SLOT_LEN;
      seen = slot_end + 1 + offsets[i];
      reset_at = seen - 2;
      resume = slot_end + (lengths[i] > 0 ? lengths[i] : offsets[i] + 1);
      first_trigger = resume - 6 * SYMBOL_LEN;

      // pending alignment for the slot's end
      if (moved[i]) begin
        // The bench timer takes no trigger while aligned, so for B0's move
        // it stops at the boundary, where the move takes effect.
        trigger_pulse = first_trigger;
        timer_stop_cycle = slot_end;
      end else begin
        wait_cycle_ahead(start + SYMBOL_LEN + 488 - ring_cycles(8), "enable falling in the slot");
        first = ring_edge + 2;
        while (ctrl_seen(first) < start + SYMBOL_LEN + 488) begin
          first++;
        end
        timer_stop_cycle = ctrl_seen(first) - PREFIX_LEN;
        send_ctrl(8'h00, first);
        send_ctrl(8'h01, first + 5);
        timer_arm(first_trigger);
        trigger_pulse = first_trigger;
        timer_stop_cycle = seen - PREFIX_LEN;
      end

      // disable and enable in the skip
      if (by_reset[i]) begin
        ring_settle();
        wait_cycle_ahead(reset_at, "ring reset in the skipped part");
        ring_reset_pulse(4);
        first = ring_release_edge + 7;
      end else begin
        send_ctrl(8'h00, fall);
        first = fall + 5;
      end
      send_ctrl(8'h01, first);
      earliest = ctrl_seen(first) + 20;
    end

    wait_cycle(start + 1);
    wait_deal(deal_at(start) + 1);
    expect_passed(0, deal_at(start) + 1, "trigger after a disable in the skipped part");
  endtask

  // Table A committed and loaded, then a core reset held while table B is
  // committed: the commit is taken and waits for the core, and table B is
  // active at the first symbol after the release. Then a commit in a core
  // reset at each release offset from 16 cycles before its write edge to
  // 31 after it, each of which must be taken. The table reached is judged
  // from the echo at every sixteenth offset.
  task automatic test_commit_in_core_reset();
    int low = -16;
    int high = 31;
    int echo_every = 16;
    bit committed_on = 1'b1;
    bit staging_on = 1'b1;
    bit with_echo;
    int commit_edge;
    int reset_edge;
    int start;
    int release_at;
    int t1;
    logic [7:0] value;

    load_case("tests/cases/update", "ring_t1.txt", "ring_t2.txt", "echo_t1.hex", "echo_t2.hex");
    watchdog_cycles = 60000 + ring_cycles(4000);
    reset_start();

    // table A, then a core reset 20 ring cycles after its commit
    program_table(1);
    commit_edge = packet_edge[(sent_count - 1) % PACKETS_MAX] + 4;
    while (ring_edge < commit_edge + 8) begin
      @(negedge ring_clk);
    end
    expect_later(TOP_HOP, STATUS, 8'h0F, 8'h04, "STATUS after table A");
    while (ring_edge < commit_edge + 20) begin
      @(negedge ring_clk);
    end
    core_rst_n = 1'b0;
    note_core_reset(cycle);
    reset_edge = ring_edge;

    // table B committed in the reset, released 20 ring cycles later
    while (ring_edge < reset_edge + 20) begin
      @(negedge ring_clk);
    end
    expect_register(TOP_HOP, STATUS, 8'h0F, 8'h00, "STATUS in a core reset");
    program_table(2);
    expect_register(TOP_HOP, STATUS, 8'h0F, 8'h02, "STATUS after a commit in a core reset");
    wait_ring_cycles(20);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
    wait_ring_cycles(30);
    expect_register(TOP_HOP, STATUS, 8'h0F, 8'h04, "STATUS 30 ring cycles after the release");

    // table B from the first symbol dealt
    table_expect(ECHO_SECOND, ECHO_SECOND, 0, 0);
    start_stream(0, 2, 40, t1);
    wait_cycle(t1 + 1);
    wait_deal(deal_at(t1) + 1);
    expect_passed(deal_at(t1), deal_at(t1) + 1, "table B after a commit in a core reset");

    // The staging now holds table B, whose enables switch the echo between
    // table B and zero.
    for (int offset = low; offset <= high; offset++) begin
      with_echo = (offset - low) % echo_every == 0 || offset == high;
      if (with_echo && staging_on == committed_on) begin
        stage_enables(!staging_on);
        staging_on = !staging_on;
      end
      ring_settle();

      // the commit is written at ring edge start + 4
      @(negedge core_clk);
      core_rst_n = 1'b0;
      note_core_reset(cycle);
      start = ring_edge + 8;
      release_at = cycle_at(ring_edge_time(start + 4)) + offset;
      fork
        send_ctrl(8'h03, start);
        begin
          wait_cycle_ahead(release_at, "core reset release");
          core_rst_n = 1'b1;
          core_release_cycle = cycle;
        end
      join

      wait_loaded($sformatf("commit in a core reset released at offset %0d", offset), value);
      if (value[REFUSED]) begin
        fail($sformatf("commit in a core reset refused, released at offset %0d", offset));
        ring_write(TOP_HOP, STATUS, 8'h00);
      end else begin
        committed_on = staging_on;
      end

      if (with_echo) begin
        table_expect(committed_on ? ECHO_SECOND : ECHO_ZERO, committed_on ? ECHO_SECOND : ECHO_ZERO, 0, 0);
        start_stream((offset - low) % CASE_SYMBOLS, 1, 40, t1);
        wait_cycle(t1 + 1);
        wait_deal(deal_at(t1));
        expect_passed(deal_at(t1), deal_at(t1), $sformatf("table after a commit in a core reset released at offset %0d", offset));
      end
    end
  endtask

  //--------------------------------------------------------------------
  // leakage kernel at its clamps
  //--------------------------------------------------------------------

  // Eight symbols of the kernel_clip case, one to each engine. In every one
  // of them the kernel's sum passes the 17-bit range upward and downward in
  // I and in Q (kernel_flags.hex), and each echo symbol must equal the
  // model's, so a clamp that gives a wrong value shows in the echo.
  task automatic test_kernel_clip();
    int t0;
    int symbols = 8;
    logic [3:0] kernel_flags [CASE_SYMBOLS];

    load_case("tests/cases/kernel_clip", "ring.txt", "", "echo.hex", "");
    for (int n = 0; n < CASE_SYMBOLS; n++) begin
      kernel_flags[n] = 4'h0;
    end
    $readmemh("tests/cases/kernel_clip/kernel_flags.hex", kernel_flags);
    for (int n = 0; n < symbols; n++) begin
      if (kernel_flags[n] !== 4'hF) begin
        fail($sformatf("kernel_clip case: symbol %0d has kernel flags %h, expected F", n, kernel_flags[n]));
      end
    end
    watchdog_cycles = 22000 + ring_cycles(900);
    reset_start();
    bring_up(1);
    table_expect(ECHO_FIRST, ECHO_FIRST, 0, 0);
    start_stream(0, symbols, 40, t0);
    wait_deal(symbols - 1);
    expect_passed(0, symbols - 1, "kernel_clip");
    $display("kernel_clip: %0d echo symbols with the kernel at both clamps checked", symbols);
  endtask

  task automatic run_fault_test(input string name, output bit known);
    known = 1'b1;
    case (name)
      "ring_reset_offsets": test_ring_reset_offsets();
      "trigger_during_wait": test_trigger_during_wait();
      "disable_in_prefix": test_disable_in_prefix();
      "disable_in_skip": test_disable_in_skip();
      "commit_in_core_reset": test_commit_in_core_reset();
      "kernel_clip": test_kernel_clip();
      default: known = 1'b0;
    endcase
  endtask
