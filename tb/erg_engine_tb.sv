// Engine-level testbench of erg_engine, run once per +test=NAME
module erg_engine_tb;
  timeunit 1ns;
  timeprecision 10fs;

  localparam int FFT_LEN = 1024;
  localparam int SYMBOL_LEN = 1152;
  localparam int SLOT_LEN = 9216;
  localparam int FIELDS = 5;
  localparam int WORDS = 4 * FIELDS;
  localparam int WORDS_MAX = WORDS + 1;
  localparam int PRM_START = 8;
  localparam int ECHO_START = 8296;
  localparam int LAST_BUSY = 8287;
  localparam int SYMBOLS = 2;
  localparam int PLANS_MAX = 8;
  localparam int ECHOES_MAX = 8;

  // slot counts of the restarts, one in each phase
  localparam int RESTART_LOAD = 17;
  localparam int RESTART_FORWARD = 1056 + 288 + 150;
  localparam int RESTART_PASS = 2496 + 500;
  localparam int PASS_PERIOD = 1088;
  localparam int LAST_WORD_0 = 2486;

  // engine registers and STATUS bits
  localparam logic [7:0] STATUS = 8'h00;
  localparam logic [7:0] SCRATCH = 8'h01;
  localparam logic [7:0] BUSY = 8'h01;
  localparam logic [7:0] DONE = 8'h02;
  localparam logic [7:0] OVERRUN = 8'h04;
  localparam logic [7:0] STATUS_MASK = 8'h0F;

  // ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [7:0]  ring_rx_data = 8'd0;
  logic        ring_rx_frame = 1'b0;
  wire  [7:0]  ring_tx_data;
  wire         ring_tx_frame;
  wire  [4:0]  scan_out;
  logic        in_start = 1'b0;
  logic        in_valid = 1'b0;
  logic [15:0] in_i = 16'd0;
  logic [15:0] in_q = 16'd0;
  logic        prm_valid = 1'b0;
  logic [27:0] prm_data = 28'd0;
  wire         out_valid;
  wire  [15:0] out_i;
  wire  [15:0] out_q;

  erg_engine dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .ring_rx_data(ring_rx_data),
    .ring_rx_frame(ring_rx_frame),
    .ring_tx_data(ring_tx_data),
    .ring_tx_frame(ring_tx_frame),
    .scan_en(1'b0),
    .scan_in(5'd0),
    .scan_out(scan_out),
    .in_start(in_start),
    .in_valid(in_valid),
    .in_i(in_i),
    .in_q(in_q),
    .prm_valid(prm_valid),
    .prm_data(prm_data),
    .out_valid(out_valid),
    .out_i(out_i),
    .out_q(out_q)
  );

  // run options
  string test_name = "slots";
  real   core_period_ns = 0.943;

  function automatic void read_options();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "slots";
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.943;
    end
  endfunction

  // clocks
  // The ring clock's edges sit a quarter picosecond off the core clock's
  // half-picosecond grid, so the two never share a time step.
  localparam real RING_PERIOD_NS = 20.0;
  localparam real RING_PHASE_NS = 5.30025;

  initial begin
    read_options();
    forever begin
      #(core_period_ns / 2.0) core_clk = 1'b1;
      #(core_period_ns / 2.0) core_clk = 1'b0;
    end
  end

  initial begin
    #(RING_PHASE_NS);
    forever begin
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0) ring_clk = 1'b0;
      #(RING_PERIOD_NS / 2.0);
    end
  end

  // core cycles that a number of ring periods spans, rounded up
  function automatic int ring_cycles(input real periods);
    return int'($ceil(periods * RING_PERIOD_NS / core_period_ns));
  endfunction

  // At a falling edge, cycle is the core cycle whose end the next rising
  // edge samples, and ring_edge is the number of ring edges so far.
  int cycle = 1;
  int ring_edge = 0;

  always @(posedge core_clk) begin
    cycle <= cycle + 1;
  end

  always @(posedge ring_clk) begin
    ring_edge <= ring_edge + 1;
  end

  // failures
  int error_count = 0;
  int error_printed = 0;

  function automatic void fail(input string text);
    error_count++;
    if (error_printed < 40) begin
      error_printed++;
      $display("BENCH FAIL cycle %0d ring edge %0d: %s", cycle, ring_edge, text);
    end
  endfunction

  function automatic void finish_run();
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in %s", error_count, test_name);
    end
    $finish;
  endfunction

  // An event that the schedule cannot put where it must be ends the run.
  function automatic void misplaced(input string text);
    fail(text);
    finish_run();
  endfunction

  // watchdog
  int watchdog_cycles = 30000;

  always @(negedge core_clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog at %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // case vectors
  logic [32:0] sample_word [SYMBOLS][FFT_LEN];
  logic [32:0] echo_word [SYMBOLS][SYMBOL_LEN];
  logic [28:0] prm_word [SYMBOLS][WORDS_MAX];

  task automatic load_symbol(input int symbol, input string folder, input string suffix, input int words);
    logic [32:0] samples [FFT_LEN];
    logic [32:0] echo [SYMBOL_LEN];
    logic [28:0] parameters [WORDS_MAX];
    for (int n = 0; n < FFT_LEN; n++) begin
      samples[n] = 33'h1_0000_0000;
    end
    for (int n = 0; n < SYMBOL_LEN; n++) begin
      echo[n] = 33'h1_0000_0000;
    end
    for (int n = 0; n < WORDS_MAX; n++) begin
      parameters[n] = 29'h1000_0000;
    end
    $readmemh({folder, "/in", suffix, ".hex"}, samples);
    $readmemh({folder, "/prm", suffix, ".hex"}, parameters);
    $readmemh({folder, "/echo", suffix, ".hex"}, echo);
    sample_word[symbol] = samples;
    echo_word[symbol] = echo;
    prm_word[symbol] = parameters;

    // completeness
    if (samples[FFT_LEN - 1][32] || echo[SYMBOL_LEN - 1][32] || parameters[words - 1][28]) begin
      fail($sformatf("case %s%s is short", folder, suffix));
    end
  endtask

  //--------------------------------------------------------------------
  // core side: slot driver, reset history and echo check
  //--------------------------------------------------------------------

  // planned slot starts
  int plan_cycle [PLANS_MAX];
  int plan_symbol [PLANS_MAX];
  int plan_words [PLANS_MAX];
  int plan_word_start [PLANS_MAX];
  bit plan_early [PLANS_MAX];
  int plan_count = 0;
  int plan_next = 0;

  // slot on the inputs
  int drive_start = -(1 << 30);
  int drive_symbol = 0;
  int drive_words = 0;
  int drive_word_start = PRM_START;
  bit drive_early = 1'b0;

  // expected echoes
  int echo_first [ECHOES_MAX];
  int echo_end [ECHOES_MAX];
  int echo_symbol [ECHOES_MAX];
  int echo_seen [ECHOES_MAX];
  int echo_count = 0;
  bit echo_checking = 1'b0;

  // sequencer as the ports show it
  int  accepted_start = -(1 << 30);
  int  accepted_echo = -1;
  int  overruns = 0;
  bit  core_sample [3];
  int  core_fall_cycle = -1;
  int  core_release_cycle = -1;

  // symbol -1 sends the first symbol and expects an echo of zeros
  function automatic void plan_slot(input int at, input int symbol, input int words, input bit early,
                                    input int word_start = PRM_START);
    if (plan_count == PLANS_MAX) begin
      fail("too many planned slots");
      return;
    end
    if (at <= cycle) begin
      misplaced($sformatf("slot planned for cycle %0d is late, at cycle %0d", at, cycle));
    end
    plan_cycle[plan_count] = at;
    plan_symbol[plan_count] = symbol;
    plan_words[plan_count] = words;
    plan_early[plan_count] = early;
    plan_word_start[plan_count] = word_start;
    plan_count++;
  endfunction

  // An in_start sampled at edge t is taken when core_rst_n was high at
  // edges t - 2 and t - 1. A start at counts 1 to LAST_BUSY of the slot
  // before restarts the sequencer, so that slot's echo never leaves.
  function automatic void take_start(input int at, input int symbol);
    if (!core_sample[1] || !core_sample[2]) begin
      $display("in_start at cycle %0d ignored, edge 1 of the core ended cycle %0d", at, core_release_cycle);
      return;
    end
    if (at - accepted_start >= 1 && at - accepted_start <= LAST_BUSY) begin
      overruns++;
      echo_end[accepted_echo] = echo_first[accepted_echo];
      $display("in_start at cycle %0d restarts the slot of cycle %0d at count %0d", at, accepted_start,
               at - accepted_start);
    end
    accepted_start = at;
    accepted_echo = echo_count;
    echo_first[echo_count] = at + ECHO_START;
    echo_end[echo_count] = at + ECHO_START + SYMBOL_LEN;
    echo_symbol[echo_count] = symbol;
    echo_seen[echo_count] = 0;
    echo_count++;
  endfunction

  always @(negedge core_clk) begin
    int count;
    if (plan_next < plan_count && plan_cycle[plan_next] < cycle) begin
      misplaced($sformatf("bench missed the slot of cycle %0d", plan_cycle[plan_next]));
    end
    if (plan_next < plan_count && plan_cycle[plan_next] == cycle) begin
      drive_start = cycle;
      drive_symbol = plan_symbol[plan_next];
      drive_words = plan_words[plan_next];
      drive_early = plan_early[plan_next];
      drive_word_start = plan_word_start[plan_next];
      take_start(cycle, drive_symbol);
      plan_next++;
    end

    // symbol, then the words from count PRM_START
    count = cycle - drive_start;
    in_start = count == 0;
    in_valid = count >= 0 && count < FFT_LEN;
    if (in_valid) begin
      {in_i, in_q} = sample_word[drive_symbol < 0 ? 0 : drive_symbol][count][31:0];
    end else begin
      {in_i, in_q} = $urandom;
    end
    prm_valid = (count >= drive_word_start && count < drive_word_start + drive_words)
             || (drive_early && count == 0);
    if (count >= drive_word_start && count < drive_word_start + drive_words) begin
      prm_data = prm_word[drive_symbol][count - drive_word_start][27:0];
    end else if (prm_valid) begin
      prm_data = prm_word[drive_symbol][WORDS][27:0];
    end else begin
      prm_data = 28'($urandom);
    end
  end

  // The core reset acts from the third edge that samples it low: samples
  // of cycles from there on are 0 and the slot under way never drains.
  always @(posedge core_clk) begin
    core_sample[0] = core_sample[1];
    core_sample[1] = core_sample[2];
    core_sample[2] = core_rst_n;
    if (!core_rst_n && core_sample[1]) begin
      core_fall_cycle = cycle;
      accepted_start = -(1 << 30);
      for (int e = 0; e < echo_count; e++) begin
        if (echo_end[e] > cycle + 3) begin
          echo_end[e] = echo_first[e] > cycle + 3 ? echo_first[e] : cycle + 3;
        end
      end
    end
    if (core_rst_n && !core_sample[1]) begin
      core_release_cycle = cycle;
    end
  end

  int samples_checked = 0;

  always @(negedge core_clk) begin
    logic        expected_valid;
    logic [31:0] expected;
    if (echo_checking) begin
      expected_valid = 1'b0;
      expected = 32'd0;
      for (int e = 0; e < echo_count; e++) begin
        if (cycle >= echo_first[e] && cycle < echo_end[e]) begin
          if (expected_valid) begin
            fail("two expected echoes overlap");
          end
          expected_valid = 1'b1;
          expected = echo_symbol[e] < 0 ? 32'd0 : echo_word[echo_symbol[e]][cycle - echo_first[e]][31:0];
          echo_seen[e]++;
        end
      end
      if (out_valid !== expected_valid || {out_i, out_q} !== expected) begin
        fail($sformatf("out_valid %b out %h %h, expected %b %h %h", out_valid, out_i, out_q,
                       expected_valid, expected[31:16], expected[15:0]));
      end
      if (expected_valid) begin
        samples_checked++;
      end
    end
  end

  task automatic wait_cycle(input int at);
    if (cycle > at) begin
      misplaced($sformatf("bench is late for cycle %0d by %0d cycles", at, cycle - at));
    end
    while (cycle < at) begin
      @(negedge core_clk);
    end
  endtask

  // every echo expected so far has left whole, or up to its cut
  task automatic wait_echoes();
    int last = 0;
    while (plan_next < plan_count) begin
      @(negedge core_clk);
    end
    for (int e = 0; e < echo_count; e++) begin
      if (echo_end[e] > last) begin
        last = echo_end[e];
      end
    end
    wait_cycle(last + 4);
    for (int e = 0; e < echo_count; e++) begin
      if (echo_seen[e] != echo_end[e] - echo_first[e]) begin
        fail($sformatf("echo %0d: %0d samples checked, expected %0d", e, echo_seen[e], echo_end[e] - echo_first[e]));
      end
      $display("echo %0d of symbol %0d: %0d samples from cycle %0d", e, echo_symbol[e], echo_seen[e], echo_first[e]);
    end
  endtask

  // Called at a falling edge; low at exactly 'cycles' rising edges.
  task automatic core_reset_pulse(input int cycles);
    core_rst_n = 1'b0;
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
  endtask

  //--------------------------------------------------------------------
  // ring side: reference node and register access
  //--------------------------------------------------------------------

  // The node takes a byte at edge k unless ring_rst_n was low at edge
  // k - 2, and it puts out at edge k what it made of that byte. The model
  // knows SCRATCH, and each served read's data byte is recorded as it
  // leaves.
  bit         ring_checking = 1'b0;
  bit         ring_sample [2];
  bit         node_discard = 1'b0;
  int         node_position = 0;
  bit         node_serve = 1'b0;
  bit         node_write = 1'b0;
  logic [7:0] node_address = 8'd0;
  logic [7:0] node_scratch = 8'd0;
  bit         node_pending = 1'b0;
  logic [7:0] node_pending_address = 8'd0;
  logic [7:0] node_pending_data = 8'd0;
  bit         expect_frame = 1'b0;
  logic [7:0] expect_data = 8'd0;
  bit         expect_read = 1'b0;
  bit         expect_known = 1'b0;
  int         status_writes = 0;
  int         reads_done = 0;
  logic [7:0] read_value = 8'd0;
  int         frames_out = 0;
  int         bytes_out = 0;

  always @(posedge ring_clk) begin
    bit in_reset;
    bit in_frame;
    logic [7:0] byte_out;
    in_reset = !ring_sample[0];
    ring_sample[0] = ring_sample[1];
    ring_sample[1] = ring_rst_n;
    in_frame = ring_rx_frame && !node_discard;
    expect_read = 1'b0;
    expect_known = 1'b1;

    // register write of the byte before
    if (node_pending && !in_reset) begin
      if (node_pending_address == SCRATCH) begin
        node_scratch = node_pending_data;
      end
      if (node_pending_address == STATUS) begin
        status_writes++;
      end
    end
    node_pending = 1'b0;

    if (in_reset) begin
      node_discard = ring_rx_frame;
      node_position = 0;
      node_serve = 1'b0;
      node_write = 1'b0;
      node_scratch = 8'd0;
      expect_frame = 1'b0;
      expect_data = 8'd0;
    end else begin
      if (!ring_rx_frame) begin
        node_discard = 1'b0;
      end
      byte_out = ring_rx_data;
      if (in_frame) begin
        case (node_position)
          0: begin
            node_serve = ring_rx_data == 8'd0;
            if (ring_rx_data != 8'd255) begin
              byte_out = ring_rx_data - 8'd1;
            end
          end
          1: begin
            node_write = ring_rx_data[7];
            if (node_serve) begin
              byte_out = ring_rx_data | 8'h01;
            end
          end
          2: node_address = ring_rx_data;
          3: begin
            if (node_serve && node_write) begin
              node_pending = 1'b1;
              node_pending_address = node_address;
              node_pending_data = ring_rx_data;
            end
            if (node_serve && !node_write) begin
              expect_read = 1'b1;
              if (node_address == SCRATCH) begin
                byte_out = node_scratch;
              end else if (node_address == STATUS) begin
                expect_known = 1'b0;
              end else begin
                byte_out = 8'd0;
              end
            end
          end
          default: ;
        endcase
        node_position = node_position == 4 ? 4 : node_position + 1;
      end else begin
        node_position = 0;
      end
      expect_frame = in_frame;
      expect_data = in_frame ? byte_out : 8'd0;
    end
  end

  always @(negedge ring_clk) begin
    string wanted;
    if (ring_checking) begin
      if (ring_tx_frame !== expect_frame || (expect_known && ring_tx_data !== expect_data)
          || (!expect_known && $isunknown(ring_tx_data))) begin
        wanted = expect_known ? $sformatf("%h", expect_data) : "STATUS";
        fail($sformatf("ring out frame %b data %h, expected frame %b data %s", ring_tx_frame, ring_tx_data,
                       expect_frame, wanted));
      end
      if (ring_tx_frame === 1'b1) begin
        bytes_out++;
      end
      if (expect_read) begin
        read_value = ring_tx_data;
        reads_done++;
      end
    end
  end

  // One byte a falling edge, then one idle cycle. Byte 0 is sampled by the
  // ring edge 'start' when start is given, else by the next one.
  task automatic ring_frame(input logic [63:0] content, input int length, input int start);
    @(negedge ring_clk);
    if (start > 0) begin
      if (ring_edge > start - 1) begin
        misplaced($sformatf("bench is late for the ring frame of edge %0d: edge %0d has passed, at cycle %0d",
                            start, ring_edge, cycle));
      end
      while (ring_edge < start - 1) begin
        @(negedge ring_clk);
      end
    end
    for (int k = 0; k < length; k++) begin
      if (k > 0) begin
        @(negedge ring_clk);
      end
      ring_rx_frame = 1'b1;
      ring_rx_data = content[8 * k +: 8];
    end
    @(negedge ring_clk);
    ring_rx_frame = 1'b0;
    ring_rx_data = 8'($urandom);
  endtask

  function automatic logic [63:0] packet(input logic [7:0] hop, input bit write, input logic [7:0] address,
                                         input logic [7:0] data);
    logic [7:0] command;
    command = {write, 6'($urandom), 1'b0};
    return {32'd0, data, address, command, hop};
  endfunction

  task automatic ring_write(input logic [7:0] address, input logic [7:0] data, input int start = 0);
    ring_frame(packet(8'd0, 1'b1, address, data), 4, start);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [7:0] value);
    int reads_before = reads_done;
    ring_frame(packet(8'd0, 1'b0, address, 8'($urandom)), 4, 0);
    @(negedge ring_clk);
    if (reads_done != reads_before + 1) begin
      fail($sformatf("ring read of address %02h never came back", address));
    end
    value = read_value;
  endtask

  task automatic expect_status(input logic [7:0] expected, input string where);
    logic [7:0] value;
    ring_read(STATUS, value);
    if ((value & STATUS_MASK) !== expected) begin
      fail($sformatf("STATUS %0s reads %02h, expected %02h", where, value, expected));
    end else begin
      $display("STATUS %0s: %02h", where, value);
    end
  endtask

  task automatic expect_scratch(input logic [7:0] expected, input string where);
    logic [7:0] value;
    ring_read(SCRATCH, value);
    if (value !== expected) begin
      fail($sformatf("SCRATCH %0s reads %02h, expected %02h", where, value, expected));
    end
  endtask

  // ring_rst_n low at exactly 'edges' ring edges from edge 'first'; edge
  // k after the release is ring edge ring_release_edge + k.
  int ring_release_edge = 0;

  task automatic ring_reset_pulse(input int first, input int edges);
    while (ring_edge < first - 1) begin
      @(negedge ring_clk);
    end
    ring_rst_n = 1'b0;
    while (ring_edge < first + edges - 1) begin
      @(negedge ring_clk);
    end
    ring_rst_n = 1'b1;
    ring_release_edge = ring_edge;
  endtask

  // both resets from time zero, released in order, checks on
  task automatic reset_start();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(negedge ring_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    echo_checking = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_release_edge = ring_edge;
    ring_checking = 1'b1;
    while (ring_edge < ring_release_edge + 2) begin
      @(negedge ring_clk);
    end
  endtask

  //--------------------------------------------------------------------
  // tests
  //--------------------------------------------------------------------

  localparam string PAIR = "tests/cases/engine_pair";

  // two slots a slot apart, and the ring's forwarding rules
  task automatic test_slots();
    int first;
    logic [63:0] long_frame;
    load_symbol(0, PAIR, "_a", WORDS);
    load_symbol(1, PAIR, "_b", WORDS);
    watchdog_cycles = 18900 + ring_cycles(100);
    reset_start();
    first = cycle + 200;
    plan_slot(first, 0, WORDS, 1'b0);
    plan_slot(first + SLOT_LEN, 1, WORDS, 1'b0);
    expect_status(8'h00, "idle");
    expect_scratch(8'h00, "after the reset");

    // Hop 1 passes unserved as hop 0, hop 255 as it is. A frame of two
    // bytes does nothing, and the bytes after the fourth of a frame pass.
    ring_frame(packet(8'd1, 1'b1, SCRATCH, 8'h11), 4, 0);
    ring_frame(packet(8'd255, 1'b1, SCRATCH, 8'h22), 4, 0);
    ring_frame(packet(8'd0, 1'b1, SCRATCH, 8'h33), 2, 0);
    long_frame = packet(8'd0, 1'b1, SCRATCH, 8'h44);
    long_frame[47:32] = 16'hBEEF;
    ring_frame(long_frame, 6, 0);
    expect_scratch(8'h44, "after the long frame");
    ring_frame(packet(8'd1, 1'b0, SCRATCH, 8'h55), 4, 0);
    ring_frame(packet(8'd0, 1'b0, 8'h7F, 8'h66), 4, 0);

    wait_cycle(first + 2000);
    expect_status(BUSY, "in the first slot");
    wait_cycle(first + ECHO_START + SYMBOL_LEN + 8);
    expect_status(BUSY | DONE, "after the first drain");
    ring_write(STATUS, 8'h00);
    expect_status(BUSY, "after a write");
    wait_echoes();
    expect_status(DONE, "after the second drain");
  endtask

  // A restart at count 'at' of a slot, with symbol b in place of a. In
  // load, it restarts the second of two slots while the first drains.
  task automatic test_restart(input int at);
    int first;
    int restart;
    load_symbol(0, PAIR, "_a", WORDS);
    load_symbol(1, PAIR, "_b", WORDS);
    reset_start();
    first = cycle + 200;
    if (at == RESTART_LOAD) begin
      watchdog_cycles = 18900 + ring_cycles(100);
      plan_slot(first, 0, WORDS, 1'b0);
      plan_slot(first + SLOT_LEN, 1, WORDS, 1'b0);
      restart = first + SLOT_LEN + at;
      plan_slot(restart, 0, WORDS, 1'b0);
      wait_cycle(first + 4000);
      expect_status(BUSY, "in the first slot");
      wait_cycle(first + ECHO_START + 100);
      expect_status(8'h00, "in the first drain");
    end else begin
      watchdog_cycles = at + 8900 + ring_cycles(100);
      restart = first + at;
      plan_slot(first, 0, WORDS, 1'b0);
      plan_slot(restart, 1, WORDS, 1'b0);
      // a read before the restart, where its ring time fits
      if (first + 100 + ring_cycles(8) < restart) begin
        wait_cycle(first + 100);
        expect_status(BUSY, "before the restart");
      end
    end

    // overrun while the restarted slot runs, then cleared
    wait_cycle(restart + 40);
    if (overruns != 1) begin
      fail($sformatf("%0d restarts, expected 1", overruns));
    end
    wait_cycle(restart + 300);
    expect_status(at == RESTART_LOAD ? BUSY | DONE | OVERRUN : BUSY | OVERRUN, "after the restart");
    ring_write(STATUS, 8'h00);
    expect_status(BUSY, "after a write");
    wait_echoes();
    expect_status(DONE, "after the drain");
    ring_write(STATUS, 8'h00);
    expect_status(8'h00, "after a second write");
  endtask

  // A 21st word in the slot and a word in the in_start cycle are ignored.
  // A slot without words echoes zeros, and target 0's last word may come
  // as late as count 2486.
  task automatic test_words();
    int first;
    load_symbol(0, "tests/cases/engine_extra_word", "", WORDS_MAX);
    watchdog_cycles = 26900 + ring_cycles(100);
    reset_start();
    first = cycle + 200;
    plan_slot(first, 0, WORDS_MAX, 1'b1);
    plan_slot(first + SLOT_LEN, -1, 0, 1'b0);
    plan_slot(first + 2 * SLOT_LEN, 0, WORDS, 1'b0, LAST_WORD_0 - FIELDS + 1);
    wait_echoes();
    expect_status(DONE, "after the drains");
  endtask

  // ring reset in mid-packet, alone, with the core busy
  task automatic test_ring_reset();
    int first;
    int hop_edge;
    load_symbol(0, PAIR, "_a", WORDS);
    load_symbol(1, PAIR, "_b", WORDS);
    watchdog_cycles = 8900 + ring_cycles(100);
    reset_start();
    first = cycle + 100;
    plan_slot(first, 0, WORDS, 1'b0);
    plan_slot(first + 5, 1, WORDS, 1'b0);
    ring_write(SCRATCH, 8'h5A);
    expect_scratch(8'h5A, "before the reset");
    expect_status(BUSY | OVERRUN, "before the reset");

    // The reset's first low edge takes the command byte, so the node
    // forwards hop and command and the address leaves with it, but the
    // write is lost.
    hop_edge = ring_edge + 3;
    fork
      ring_write(SCRATCH, 8'hA5, hop_edge);
      ring_reset_pulse(hop_edge + 1, 4);
    join
    bytes_out = 0;
    ring_write(SCRATCH, 8'h3C, ring_release_edge + 3);
    expect_scratch(8'h3C, "written at edge 3");
    expect_status(BUSY, "after the reset");

    // A packet whose hop byte comes at edge 2 is dropped whole.
    ring_reset_pulse(ring_edge + 3, 4);
    bytes_out = 0;
    ring_write(SCRATCH, 8'h99, ring_release_edge + 2);
    @(negedge ring_clk);
    if (bytes_out != 0) begin
      fail($sformatf("%0d bytes left from a packet that began at edge 2", bytes_out));
    end
    expect_scratch(8'h00, "after a packet at edge 2");
    expect_status(BUSY, "after the second reset");
    wait_echoes();
    expect_status(DONE, "after the drain");
  endtask

  // core reset of the minimum length in pass 0, then a start at edge 3
  task automatic test_core_reset();
    int first;
    int again;
    load_symbol(0, PAIR, "_a", WORDS);
    load_symbol(1, PAIR, "_b", WORDS);
    watchdog_cycles = 11900 + ring_cycles(100);
    reset_start();
    first = cycle + 100;
    plan_slot(first, 0, WORDS, 1'b0);
    plan_slot(first + 2, 0, WORDS, 1'b0);
    wait_cycle(first + 100);
    expect_status(BUSY | OVERRUN, "before the core reset");
    wait_cycle(first + 3000);
    core_reset_pulse(8);

    // edge 1 ends this cycle
    again = cycle + 2;
    plan_slot(again, 1, WORDS, 1'b0);
    wait_cycle(again + 300);
    expect_status(BUSY, "after the core reset");
    wait_echoes();
    expect_status(DONE, "after the drain");
  endtask

  // Both resets together, the ring's at its minimum, in mid-packet and in
  // the drain. Starts at edges 2 and 3 after the release are one slot.
  task automatic test_both_resets();
    int first;
    int hop_edge;
    int again;
    load_symbol(0, PAIR, "_a", WORDS);
    load_symbol(1, PAIR, "_b", WORDS);
    watchdog_cycles = 17900 + ring_cycles(100);
    reset_start();
    first = cycle + 100;
    plan_slot(first, 0, WORDS, 1'b0);
    ring_write(SCRATCH, 8'h5A);
    wait_cycle(first + ECHO_START + 500);
    expect_status(8'h00, "in the drain");
    ring_write(SCRATCH, 8'hC3);
    hop_edge = ring_edge + 3;
    fork
      ring_write(SCRATCH, 8'hA5, hop_edge);
      begin
        while (ring_edge < hop_edge) begin
          @(negedge ring_clk);
        end
        if (cycle < first + ECHO_START || cycle + 4 >= first + ECHO_START + SYMBOL_LEN) begin
          misplaced($sformatf("bench cannot place both resets in the drain from cycle %0d: ring edge %0d falls in cycle %0d",
                              first + ECHO_START, hop_edge, cycle));
        end
        core_rst_n = 1'b0;
        ring_rst_n = 1'b0;
        while (ring_edge < hop_edge + 4) begin
          @(negedge ring_clk);
        end
        ring_rst_n = 1'b1;
        ring_release_edge = ring_edge;

        // edge 1 of the core ends this cycle
        @(negedge core_clk);
        core_rst_n = 1'b1;
        again = cycle + 1;
        plan_slot(again, 1, WORDS, 1'b0);
        plan_slot(again + 1, 1, WORDS, 1'b0);
      end
    join
    ring_write(SCRATCH, 8'h3C, ring_release_edge + 3);
    expect_scratch(8'h3C, "written at edge 3");
    expect_status(BUSY, "after both resets");
    wait_echoes();
    expect_status(DONE, "after the drain");
  endtask

  //--------------------------------------------------------------------
  // run
  //--------------------------------------------------------------------

  initial begin
    read_options();
    case (test_name)
      "slots": test_slots();
      "restart_load": test_restart(RESTART_LOAD);
      "restart_forward": test_restart(RESTART_FORWARD);
      "restart_pass0": test_restart(RESTART_PASS);
      "restart_pass1": test_restart(RESTART_PASS + PASS_PERIOD);
      "restart_pass2": test_restart(RESTART_PASS + 2 * PASS_PERIOD);
      "restart_pass3": test_restart(RESTART_PASS + 3 * PASS_PERIOD);
      "restart_inverse": test_restart(LAST_BUSY);
      "words": test_words();
      "ring_reset": test_ring_reset();
      "core_reset": test_core_reset();
      "both_resets": test_both_resets();
      default: fail($sformatf("no test %s", test_name));
    endcase
    $display("%0d echo samples checked", samples_checked);
    finish_run();
  end

endmodule
