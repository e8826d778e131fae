// Top-level testbench of houlton_erg, run once per +test=NAME
module houlton_erg_tb;
  timeunit 1ns;
  timeprecision 10fs;

  localparam int SYMBOL_LEN = 1152;
  localparam int PREFIX_LEN = 128;
  localparam int ECHO_LATENCY = 8430;
  localparam int SLOT_LEN = 8 * SYMBOL_LEN;
  localparam int CASE_SYMBOLS = 20;
  localparam int LINES_MAX = CASE_SYMBOLS * SYMBOL_LEN;
  localparam int DEALS_MAX = 4096;
  localparam int PACKETS_MAX = 1024;
  localparam int TABLE_BYTES_MAX = 1024;

  // ring nodes and registers
  localparam int TOP_HOP = 0;
  localparam logic [7:0] CTRL = 8'h00;
  localparam logic [7:0] STATUS = 8'h01;
  localparam logic [7:0] SCRATCH = 8'h02;
  localparam logic [7:0] TARGET_BASE = 8'h20;
  localparam logic [7:0] ENGINE_STATUS = 8'h00;
  localparam logic [7:0] ENGINE_SCRATCH = 8'h01;

  // STATUS bits
  localparam int ALIGNED = 0;
  localparam int PENDING = 1;
  localparam int LOADED = 2;
  localparam int REFUSED = 3;

  // echo candidates
  localparam int ECHO_FIRST = 1;
  localparam int ECHO_SECOND = 2;
  localparam int ECHO_ZERO = 4;

  // ports
  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        ring_clk = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [15:0] cap_i = 16'd0;
  logic [15:0] cap_q = 16'd0;
  logic        cap_valid = 1'b0;
  logic        cap_trigger = 1'b0;
  wire  [15:0] echo_i;
  wire  [15:0] echo_q;
  wire         echo_valid;
  logic [7:0]  ring_rx_data = 8'd0;
  logic        ring_rx_frame = 1'b0;
  wire  [7:0]  ring_tx_data;
  wire         ring_tx_frame;
  wire  [4:0]  scan_out;

  houlton_erg dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .cap_i(cap_i),
    .cap_q(cap_q),
    .cap_valid(cap_valid),
    .cap_trigger(cap_trigger),
    .echo_i(echo_i),
    .echo_q(echo_q),
    .echo_valid(echo_valid),
    .ring_rx_data(ring_rx_data),
    .ring_rx_frame(ring_rx_frame),
    .ring_tx_data(ring_tx_data),
    .ring_tx_frame(ring_tx_frame),
    .scan_en(1'b0),
    .scan_in(5'd0),
    .scan_out(scan_out)
  );

  // run options
  string test_name = "workload";
  int    seed = 1;
  real   core_period_ns = 0.943;
  string sweep_reset = "core";

  function automatic void read_options();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.943;
    end
    if (!$value$plusargs("reset=%s", sweep_reset)) begin
      sweep_reset = "core";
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

  // Both counters step on the rising edge and are read on the falling one.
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

  // An event that the schedule cannot put where it must be ends the run,
  // since every check after it would judge the wrong case.
  function automatic void misplaced(input string text);
    fail(text);
    finish_run();
  endfunction

  // watchdog
  int watchdog_cycles = 400000;

  always @(negedge core_clk) begin
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog at %0d cycles", watchdog_cycles));
      finish_run();
    end
  end

  // case vectors
  logic [35:0] cap_word [LINES_MAX];
  logic [32:0] echo_first [LINES_MAX];
  logic [32:0] echo_second [LINES_MAX];
  logic [8:0]  table_first [TABLE_BYTES_MAX];
  logic [8:0]  table_second [TABLE_BYTES_MAX];
  logic [7:0]  clip_count [CASE_SYMBOLS];
  int          table_first_lines = 0;
  int          table_second_lines = 0;
  bit          have_second = 1'b0;

  task automatic load_case(input string folder, input string first_table, input string second_table,
                           input string first_echo, input string second_echo);
    for (int n = 0; n < LINES_MAX; n++) begin
      cap_word[n] = 36'h8_0000_0000;
      echo_first[n] = 33'h1_0000_0000;
      echo_second[n] = 33'h1_0000_0000;
    end
    for (int n = 0; n < TABLE_BYTES_MAX; n++) begin
      table_first[n] = 9'h100;
      table_second[n] = 9'h100;
    end
    $readmemh({folder, "/cap.hex"}, cap_word);
    $readmemh({folder, "/", first_table}, table_first);
    $readmemh({folder, "/", first_echo}, echo_first);
    if (second_table != "") begin
      $readmemh({folder, "/", second_table}, table_second);
    end
    have_second = second_echo != "";
    if (have_second) begin
      $readmemh({folder, "/", second_echo}, echo_second);
    end

    // completeness
    for (int n = 0; n < LINES_MAX; n++) begin
      if (cap_word[n][35] || echo_first[n][32] || (second_echo != "" && echo_second[n][32])) begin
        fail($sformatf("case %s is short at line %0d", folder, n));
        break;
      end
    end
    table_first_lines = count_table(1);
    table_second_lines = second_table == "" ? 0 : count_table(2);
    if (table_first_lines < 2 || (second_table != "" && table_second_lines < 2)) begin
      fail($sformatf("case %s has no ring table", folder));
    end
  endtask

  function automatic int count_table(input int which);
    int count = 0;
    while (count < TABLE_BYTES_MAX && (which == 1 ? table_first[count] : table_second[count]) != 9'h100) begin
      count++;
    end
    if (count % 3 != 0) begin
      fail($sformatf("ring table %0d has %0d bytes, not whole lines", which, count));
    end
    return count / 3;
  endfunction

  function automatic logic [23:0] table_line(input int which, input int line);
    logic [8:0] hop;
    logic [8:0] address;
    logic [8:0] data;
    hop = which == 1 ? table_first[3 * line] : table_second[3 * line];
    address = which == 1 ? table_first[3 * line + 1] : table_second[3 * line + 1];
    data = which == 1 ? table_first[3 * line + 2] : table_second[3 * line + 2];
    return {hop[7:0], address[7:0], data[7:0]};
  endfunction

  // enabled targets of a table file
  function automatic int table_targets(input int which);
    int count = 0;
    int lines = which == 1 ? table_first_lines : table_second_lines;
    for (int line = 0; line < lines; line++) begin
      logic [23:0] entry = table_line(which, line);
      if (entry[23:16] == 8'd0 && entry[15:8] >= TARGET_BASE && entry[12:8] == 5'd6 && entry[0]) begin
        count++;
      end
    end
    return count;
  endfunction

  //--------------------------------------------------------------------
  // capture side: stream, bench timer and echo check
  //--------------------------------------------------------------------

  // stream of case symbols
  int stream_start = -1;
  int stream_first = 0;
  int stream_symbols = 0;
  int stream_wrap = CASE_SYMBOLS;
  int trigger_pulse = -1;

  // bench timer
  bit timer_armed = 1'b0;
  int timer_arm_cycle = 0;
  bit timer_aligned = 1'b0;
  int timer_t0 = 0;
  int timer_stop_cycle = 0;
  int timer_engine = 0;
  int timer_engine0_start = -(1 << 30);

  // table expected for a symbol dealt at cycle c
  int table_before = ECHO_FIRST;
  int table_after = ECHO_FIRST;
  int table_change = 0;
  int table_window = 0;

  // deals and their echoes
  int deal_count = 0;
  int deal_cycle [DEALS_MAX];
  int deal_source [DEALS_MAX];
  int deal_allowed [DEALS_MAX];
  int deal_matched [DEALS_MAX];
  int deal_kill [DEALS_MAX];
  int deal_state [DEALS_MAX];
  int deal_bad_sample [DEALS_MAX][3];
  logic [31:0] deal_bad_got [DEALS_MAX][3];
  logic [31:0] deal_bad_expected [DEALS_MAX][3];
  int deal_bad_count [DEALS_MAX][3];

  localparam int DEAL_OPEN = 0;
  localparam int DEAL_PASSED = 1;
  localparam int DEAL_FAILED = 2;
  localparam int DEAL_CUT = 3;

  bit echo_checking = 1'b0;
  int echo_head = 0;
  int quiet_start = 0;
  int quiet_end = 0;
  int echo_samples = 0;
  int figure_from = 1 << 30;
  int figure_to = 0;
  int echo_run_deal = 0;
  int echo_run_samples = 0;
  bit echo_previous_valid = 1'b0;
  int latency_max = 0;

  function automatic int stream_symbol(input int at);
    int offset;
    if (stream_start < 0 || at < stream_start || at >= stream_start + stream_symbols * SYMBOL_LEN) begin
      return -1;
    end
    offset = at - stream_start;
    if (offset % SYMBOL_LEN != 0) begin
      return -2;
    end
    return (stream_first + offset / SYMBOL_LEN) % stream_wrap;
  endfunction

  function automatic int table_mask(input int at);
    if (at < table_change) begin
      return table_before;
    end else if (at < table_change + table_window) begin
      return table_before | table_after;
    end
    return table_after;
  endfunction

  bit capture_random = 1'b0;

  function automatic void drive_capture(input int at);
    logic [35:0] word;
    int line;
    if (stream_start >= 0 && at >= stream_start && at < stream_start + stream_symbols * SYMBOL_LEN) begin
      line = (stream_first * SYMBOL_LEN + at - stream_start) % (stream_wrap * SYMBOL_LEN);
      word = cap_word[line];
      cap_trigger = word[33] || at == stream_start;
      cap_valid = word[32];
      cap_i = word[31:16];
      cap_q = word[15:0];
    end else begin
      cap_trigger = capture_random ? 1'($urandom) : at == trigger_pulse;
      cap_valid = capture_random ? 1'($urandom) : 1'b0;
      cap_i = 16'($urandom);
      cap_q = 16'($urandom);
    end
  endfunction

  function automatic void advance_timer(input int at, input bit trigger);
    int source;
    if (timer_aligned && at >= timer_stop_cycle) begin
      timer_aligned = 1'b0;
      timer_armed = 1'b0;
    end
    if (!timer_aligned && timer_armed && at >= timer_arm_cycle && trigger) begin
      timer_aligned = 1'b1;
      timer_t0 = at;
      timer_engine = 0;
    end

    // A new alignment deals nothing until engine 0's slot has ended.
    if (timer_aligned && (at - timer_t0) % SYMBOL_LEN == 0
        && (timer_engine != 0 || at >= timer_engine0_start + SLOT_LEN)) begin
      if (timer_engine == 0) begin
        timer_engine0_start = at;
      end
      timer_engine = (timer_engine + 1) % 8;
      source = stream_symbol(at);
      if (source == -2) begin
        fail("bench stream is not on a symbol start of the alignment");
      end
      if (deal_count >= DEALS_MAX) begin
        fail("bench deal table full");
      end else begin
        deal_cycle[deal_count] = at;
        deal_source[deal_count] = source;
        deal_allowed[deal_count] = source < 0 ? ECHO_ZERO : table_mask(at);
        deal_matched[deal_count] = ECHO_FIRST | ECHO_SECOND | ECHO_ZERO;
        deal_kill[deal_count] = 1 << 30;
        deal_state[deal_count] = DEAL_OPEN;
        for (int k = 0; k < 3; k++) begin
          deal_bad_sample[deal_count][k] = -1;
          deal_bad_count[deal_count][k] = 0;
        end
        deal_count++;
      end
    end
  endfunction

  function automatic string mask_name(input int mask);
    string text = "";
    if ((mask & ECHO_FIRST) != 0) text = {text, "first "};
    if ((mask & ECHO_SECOND) != 0) text = {text, "second "};
    if ((mask & ECHO_ZERO) != 0) text = {text, "zero "};
    return text == "" ? "none" : text;
  endfunction

  function automatic void close_deal(input int d);
    int allowed;
    int k;
    allowed = deal_allowed[d];
    if ((deal_matched[d] & allowed) != 0) begin
      deal_state[d] = DEAL_PASSED;
      return;
    end
    deal_state[d] = DEAL_FAILED;
    k = (allowed & ECHO_FIRST) != 0 ? 0 : ((allowed & ECHO_SECOND) != 0 ? 1 : 2);
    fail($sformatf("echo symbol %0d (dealt at cycle %0d, input symbol %0d) matches %0s, expected %0s: %0d samples differ, first sample %0d at cycle %0d is %08h, expected %08h",
                   d, deal_cycle[d], deal_source[d], mask_name(deal_matched[d]), mask_name(allowed),
                   deal_bad_count[d][k], deal_bad_sample[d][k], deal_cycle[d] + ECHO_LATENCY + deal_bad_sample[d][k],
                   deal_bad_got[d][k], deal_bad_expected[d][k]));
  endfunction

  function automatic void check_echo(input int at);
    int d;
    int j;
    int line;
    logic [31:0] got;
    logic [31:0] expected [3];
    bit sample_valid;

    sample_valid = echo_valid === 1'b1;
    got = {echo_i, echo_q};
    if ($isunknown({echo_valid, echo_i, echo_q})) begin
      fail($sformatf("echo pins unknown: valid %b, %h", echo_valid, got));
    end

    // retire finished or cut symbols
    while (echo_head < deal_count
           && (at >= deal_cycle[echo_head] + ECHO_LATENCY + SYMBOL_LEN || at >= deal_kill[echo_head])) begin
      if (deal_state[echo_head] == DEAL_OPEN) begin
        deal_state[echo_head] = DEAL_CUT;
      end
      echo_head++;
    end

    // figures
    if (sample_valid) begin
      if (at >= figure_from && at < figure_to) begin
        echo_samples++;
      end
      if (!echo_previous_valid) begin
        echo_run_deal = echo_head;
        echo_run_samples = 0;
      end
      if (echo_run_samples % SYMBOL_LEN == 0) begin
        d = echo_run_deal + echo_run_samples / SYMBOL_LEN;
        if (d < deal_count) begin
          latency_max = at - deal_cycle[d] > latency_max ? at - deal_cycle[d] : latency_max;
        end
      end
      echo_run_samples++;
    end
    echo_previous_valid = sample_valid;

    if (echo_head < deal_count && at >= deal_cycle[echo_head] + ECHO_LATENCY) begin
      d = echo_head;
      j = at - deal_cycle[d] - ECHO_LATENCY;
      if (deal_source[d] >= 0) begin
        line = deal_source[d] * SYMBOL_LEN + j;
        expected[0] = echo_first[line][31:0];
        expected[1] = echo_second[line][31:0];
      end else begin
        expected[0] = 32'd0;
        expected[1] = 32'd0;
      end
      expected[2] = 32'd0;
      for (int k = 0; k < 3; k++) begin
        if (!sample_valid || got !== expected[k] || (k == 1 && !have_second)) begin
          deal_matched[d] &= ~(1 << k);
          if (deal_bad_sample[d][k] < 0) begin
            deal_bad_sample[d][k] = j;
            deal_bad_got[d][k] = sample_valid ? got : 32'hxxxx_xxxx;
            deal_bad_expected[d][k] = expected[k];
          end
          deal_bad_count[d][k]++;
        end
      end
      if (!sample_valid && deal_bad_count[d][0] + deal_bad_count[d][1] + deal_bad_count[d][2] <= 3) begin
        fail($sformatf("echo_valid low in echo symbol %0d at sample %0d", d, j));
      end
      if (j == SYMBOL_LEN - 1) begin
        close_deal(d);
      end
    end else if (at < quiet_start || at >= quiet_end) begin
      if (echo_valid !== 1'b0 || echo_i !== 16'd0 || echo_q !== 16'd0) begin
        fail($sformatf("echo pins active with no echo due: valid %b, %h", echo_valid, got));
      end
    end
  endfunction

  always @(negedge core_clk) begin
    drive_capture(cycle);
    advance_timer(cycle, cap_trigger);
    if (echo_checking) begin
      check_echo(cycle);
    end
  end

  // stream and timer controls
  function automatic void stream_begin(input int start, input int first, input int symbols);
    if (start <= cycle) begin
      misplaced($sformatf("bench stream start %0d is not ahead of cycle %0d", start, cycle));
    end
    stream_start = start;
    stream_first = first;
    stream_symbols = symbols;
    stream_wrap = CASE_SYMBOLS;
  endfunction

  function automatic void timer_arm(input int from);
    timer_armed = 1'b1;
    timer_arm_cycle = from;
    timer_stop_cycle = 1 << 30;
  endfunction

  function automatic void table_expect(input int old_mask, input int new_mask, input int change, input int window);
    table_before = old_mask;
    table_after = new_mask;
    table_change = change;
    table_window = window;
  endfunction

  // returns at the first falling edge of cycle 'at' or later
  task automatic wait_cycle(input int at);
    do begin
      @(negedge core_clk);
    end while (cycle < at);
  endtask

  // wait until the echo of deal d has been judged
  task automatic wait_deal(input int d);
    if (d < 0) begin
      misplaced("bench waits for the echo of a symbol that it never dealt");
    end
    while (deal_count <= d || deal_state[d] == DEAL_OPEN) begin
      @(negedge core_clk);
    end
  endtask

  //--------------------------------------------------------------------
  // ring side: sender, monitor and registers
  //--------------------------------------------------------------------

  localparam int KIND_PACKET = 0;
  localparam int KIND_SHORT = 1;
  localparam int KIND_TAIL = 2;

  int          sent_count = 0;
  int          returned_count = 0;
  logic [63:0] packet_content [PACKETS_MAX];
  int          packet_length [PACKETS_MAX];
  int          packet_edge [PACKETS_MAX];
  int          packet_kind [PACKETS_MAX];
  bit          packet_lost [PACKETS_MAX];
  bit          packet_dropped [PACKETS_MAX];
  logic [7:0]  packet_result [PACKETS_MAX];
  logic [7:0]  packet_mask [PACKETS_MAX];
  logic [7:0]  packet_expected [PACKETS_MAX];
  string       packet_name [PACKETS_MAX];

  bit          ring_checking = 1'b0;
  bit          ring_quiet_reset = 1'b0;
  int          ring_ignore_until = 0;
  int          ring_release_edge = 0;
  logic [7:0]  frame_byte [16];
  int          frame_length = 0;
  int          frame_edge = 0;

  // One byte a falling edge, then one idle cycle. Byte 0 is sampled by the
  // ring edge 'start' when start is given.
  task automatic ring_frame(input logic [63:0] content, input int length, input int kind,
                            input int start, output int index);
    int slot;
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
    index = sent_count;
    slot = index % PACKETS_MAX;
    packet_content[slot] = content;
    packet_length[slot] = length;
    packet_edge[slot] = ring_edge + 1;
    packet_kind[slot] = kind;
    packet_result[slot] = 8'd0;

    // Bytes sent before the top's node is out of reset are not served, and
    // what they leave on the ring falls in the ignored window.
    packet_dropped[slot] = kind != KIND_TAIL && (ring_rst_n !== 1'b1 || ring_edge + 1 <= ring_release_edge + 6);
    packet_lost[slot] = packet_dropped[slot];
    packet_mask[slot] = 8'd0;
    packet_expected[slot] = 8'd0;
    packet_name[slot] = "";
    sent_count++;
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

  function automatic logic [63:0] packet(input int hop, input bit write, input logic [7:0] address,
                                         input logic [7:0] data);
    logic [7:0] command;
    command = {write, 6'($urandom), 1'b0};
    return {32'd0, data, address, command, 8'(hop)};
  endfunction

  function automatic void ring_lose_all();
    while (returned_count < sent_count) begin
      packet_lost[returned_count % PACKETS_MAX] = 1'b1;
      returned_count++;
    end
    frame_length = 0;
  endfunction

  // A frame whose first byte came before the top's node left reset may be
  // dropped or forwarded as a tail, so that expectation is optional.
  function automatic void check_frame();
    int slot;
    int hop;
    int length;
    logic [63:0] sent;
    logic [7:0] expected [16];
    if (frame_edge <= ring_ignore_until) begin
      return;
    end
    forever begin
      if (returned_count >= sent_count) begin
        fail($sformatf("ring frame of %0d bytes with nothing in flight", frame_length));
        return;
      end
      slot = returned_count % PACKETS_MAX;
      if (packet_dropped[slot]) begin
        returned_count++;
        continue;
      end
      if (packet_kind[slot] != KIND_TAIL || frame_edge == packet_edge[slot] + 11) begin
        break;
      end
      packet_lost[slot] = 1'b1;
      returned_count++;
    end
    sent = packet_content[slot];
    length = packet_length[slot];
    returned_count++;
    if (packet_kind[slot] == KIND_TAIL) begin
      if (frame_length != length - 1) begin
        fail($sformatf("ring frame tail: %0d bytes at edge %0d, expected %0d", frame_length, frame_edge, length - 1));
      end
      return;
    end
    if (frame_length != length || frame_edge != packet_edge[slot] + 10) begin
      fail($sformatf("ring packet %0d: %0d bytes at edge %0d, expected %0d at edge %0d",
                     returned_count - 1, frame_length, frame_edge, length, packet_edge[slot] + 10));
      return;
    end
    if (packet_kind[slot] == KIND_SHORT) begin
      return;
    end

    // hop, cmd, addr and data after nine nodes
    for (int k = 0; k < length; k++) begin
      expected[k] = sent[8 * k +: 8];
    end
    hop = int'(sent[7:0]);
    if (hop <= 8) begin
      expected[0] = 8'd255;
      expected[1] = sent[15:8] | 8'h01;
      if (!sent[15]) begin
        expected[3] = frame_byte[3];
        packet_result[slot] = frame_byte[3];
        if ((frame_byte[3] & packet_mask[slot]) !== (packet_expected[slot] & packet_mask[slot])) begin
          fail($sformatf("%0s of node %0d reads %02h, expected %02h under mask %02h", packet_name[slot], hop,
                         frame_byte[3], packet_expected[slot], packet_mask[slot]));
        end
      end
    end else if (hop != 255) begin
      expected[0] = 8'(hop - 9);
    end
    for (int k = 0; k < length; k++) begin
      if (frame_byte[k] !== expected[k]) begin
        fail($sformatf("ring packet %0d (hop %0d cmd %02h addr %02h data %02h): byte %0d is %02h, expected %02h",
                       returned_count - 1, hop, sent[15:8], sent[23:16], sent[31:24], k, frame_byte[k], expected[k]));
      end
    end
  endfunction

  always @(negedge ring_clk) begin
    if (ring_checking) begin
      if ($isunknown({ring_tx_frame, ring_tx_data})) begin
        fail($sformatf("ring output unknown: frame %b data %h", ring_tx_frame, ring_tx_data));
      end
      if (ring_tx_frame === 1'b1) begin
        if (frame_length == 0) begin
          frame_edge = ring_edge + 1;
          if (ring_quiet_reset && frame_edge <= ring_ignore_until) begin
            fail($sformatf("ring frame out at edge %0d, across a ring reset that cleared every byte in the ring",
                           frame_edge));
          end
        end
        if (frame_length < 16) begin
          frame_byte[frame_length] = ring_tx_data;
        end
        frame_length++;
      end else begin
        if (ring_tx_data !== 8'd0) begin
          fail($sformatf("ring_tx_data %02h outside a frame", ring_tx_data));
        end
        if (frame_length > 0) begin
          check_frame();
          frame_length = 0;
        end
      end
    end
  end

  // register access
  task automatic ring_write(input int hop, input logic [7:0] address, input logic [7:0] data);
    int index;
    ring_frame(packet(hop, 1'b1, address, data), 4, KIND_PACKET, 0, index);
  endtask

  task automatic ring_wait(input int index, output bit lost);
    int limit;
    limit = ring_edge + 40;
    while (returned_count <= index && !packet_dropped[index % PACKETS_MAX] && ring_edge < limit) begin
      @(negedge ring_clk);
    end
    if (returned_count <= index && !packet_dropped[index % PACKETS_MAX]) begin
      fail($sformatf("ring packet %0d never came back", index));
      ring_lose_all();
    end
    lost = packet_lost[index % PACKETS_MAX];
  endtask

  task automatic ring_read(input int hop, input logic [7:0] address, output logic [7:0] data);
    int index;
    bit lost;
    ring_frame(packet(hop, 1'b0, address, 8'($urandom)), 4, KIND_PACKET, 0, index);
    ring_wait(index, lost);
    data = packet_result[index % PACKETS_MAX];
    if (lost) begin
      fail($sformatf("ring read of node %0d address %02h was lost", hop, address));
    end
  endtask

  task automatic ring_settle();
    bit lost;
    if (sent_count > 0) begin
      ring_wait(sent_count - 1, lost);
    end
  endtask

  task automatic expect_register(input int hop, input logic [7:0] address, input logic [7:0] mask,
                                 input logic [7:0] expected, input string name);
    logic [7:0] value;
    ring_read(hop, address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%0s of node %0d reads %02h, expected %02h under mask %02h", name, hop, value, expected, mask));
    end
  endtask

  // checked when the packet comes back, without waiting for it
  task automatic expect_later(input int hop, input logic [7:0] address, input logic [7:0] mask,
                              input logic [7:0] expected, input string name);
    int index;
    ring_frame(packet(hop, 1'b0, address, 8'($urandom)), 4, KIND_PACKET, 0, index);
    packet_mask[index % PACKETS_MAX] = mask;
    packet_expected[index % PACKETS_MAX] = expected;
    packet_name[index % PACKETS_MAX] = name;
  endtask

  task automatic read_status(output logic [7:0] value);
    ring_read(TOP_HOP, STATUS, value);
  endtask

  // STATUS.loaded with no transfer pending, polled
  task automatic wait_loaded(input string where, output logic [7:0] value);
    int reads = 0;
    do begin
      read_status(value);
      reads++;
    end while ((!value[LOADED] || value[PENDING]) && reads < 30);
    if (!value[LOADED] || value[PENDING]) begin
      fail($sformatf("%0s: table never loaded, STATUS %02h", where, value));
    end
  endtask

  task automatic program_lines(input int which, input int first, input int last);
    logic [23:0] entry;
    for (int line = first; line <= last; line++) begin
      entry = table_line(which, line);
      ring_write(int'(entry[23:16]), entry[15:8], entry[7:0]);
    end
  endtask

  task automatic program_table(input int which);
    program_lines(which, 0, (which == 1 ? table_first_lines : table_second_lines) - 1);
  endtask

  // staging enables of all targets, leaving the rest of the staging table
  task automatic stage_enables(input bit value);
    for (int m = 0; m < 4; m++) begin
      ring_write(TOP_HOP, TARGET_BASE + 8'(32 * m + 6), {7'd0, value});
    end
  endtask

  //--------------------------------------------------------------------
  // resets
  //--------------------------------------------------------------------

  int core_release_cycle = 0;

  // the echo pins may still carry the old stream for two cycles
  function automatic void note_core_reset(input int at);
    timer_aligned = 1'b0;
    timer_armed = 1'b0;
    timer_engine0_start = -(1 << 30);
    for (int d = echo_head; d < deal_count; d++) begin
      if (deal_kill[d] > at) begin
        deal_kill[d] = at;
      end
    end
    quiet_start = at;
    quiet_end = at + 3;
  endfunction

  // Called at a falling edge; low at exactly 'cycles' rising edges. Returns
  // in the release cycle, whose closing edge is edge 1.
  task automatic core_reset_pulse(input int cycles);
    core_rst_n = 1'b0;
    note_core_reset(cycle);
    repeat (cycles) @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
  endtask

  int ring_reset_first = 0;

  // Low at exactly 'edges' ring edges from now; edge k after the release
  // is ring edge ring_release_edge + k.
  task automatic ring_reset_pulse(input int edges);
    int first;
    ring_rst_n = 1'b0;
    first = ring_edge + 1;
    ring_reset_first = first;
    ring_lose_all();
    ring_ignore_until = 1 << 30;
    while (ring_edge < first + edges - 1) begin
      @(posedge ring_clk);
      #1;
    end
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_release_edge = ring_edge;
    ring_ignore_until = ring_release_edge + 16;
  endtask

  // both resets from time zero, released in order, checks on
  task automatic reset_start();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    repeat (6) @(negedge ring_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
    echo_checking = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_release_edge = ring_edge;
    ring_ignore_until = ring_release_edge + 16;
    ring_checking = 1'b1;
    wait_ring_edge(7);
  endtask

  // returns at the falling edge before ring edge k after the release
  task automatic wait_ring_edge(input int k);
    while (ring_edge < ring_release_edge + k - 1) begin
      @(negedge ring_clk);
    end
  endtask

  //--------------------------------------------------------------------
  // common steps
  //--------------------------------------------------------------------

  // program a table file, enable and commit, wait for the core
  task automatic bring_up(input int which);
    logic [7:0] value;
    program_table(which);
    ring_settle();
    wait_loaded("bring-up", value);
    expect_later(TOP_HOP, STATUS, 8'h0F, 8'h04, "STATUS after bring-up");
    expect_later(TOP_HOP, CTRL, 8'hFF, 8'h01, "CTRL after bring-up");
    ring_settle();
  endtask

  // start the stream a little ahead and return t0
  task automatic start_stream(input int first, input int symbols, input int lead, output int t0);
    t0 = cycle + lead;
    stream_begin(t0, first, symbols);
    timer_arm(t0);
  endtask

  function automatic int deal_at(input int at);
    if (at >= cycle) begin
      misplaced($sformatf("bench asks for the symbol dealt at cycle %0d before that cycle has passed", at));
    end
    for (int d = deal_count - 1; d >= 0; d--) begin
      if (deal_cycle[d] == at) begin
        return d;
      end
    end
    return -1;
  endfunction

  function automatic int symbol_phase();
    return (cycle - timer_t0) % SYMBOL_LEN;
  endfunction

  task automatic wait_symbol_phase(input int low, input int high);
    do begin
      @(negedge core_clk);
    end while (symbol_phase() < low || symbol_phase() > high);
  endtask

  task automatic expect_passed(input int first, input int last, input string where);
    for (int d = first; d <= last; d++) begin
      if (d >= deal_count || deal_state[d] != DEAL_PASSED) begin
        fail($sformatf("%0s: echo symbol %0d not passed", where, d));
      end
    end
  endtask

  task automatic check_engines(input logic [7:0] mask, input logic [7:0] expected, input string where);
    for (int e = 0; e < 8; e++) begin
      expect_later(e + 1, ENGINE_STATUS, mask, expected, $sformatf("%0s engine %0d STATUS", where, e));
    end
    ring_settle();
  endtask

  // for a step that must not start late
  task automatic wait_cycle_ahead(input int at, input string step);
    if (cycle >= at) begin
      misplaced($sformatf("bench is late for %0s at cycle %0d by %0d cycles", step, at, cycle - at));
    end
    wait_cycle(at);
  endtask

  // core cycle that a change at time t falls into
  function automatic int cycle_at(input realtime t);
    return int'($floor(t / core_period_ns + 0.5)) + 1;
  endfunction

  function automatic realtime ring_edge_time(input int n);
    return RING_PHASE_NS + RING_PERIOD_NS * real'(n - 1);
  endfunction

  //--------------------------------------------------------------------
  // tests
  //--------------------------------------------------------------------

  task automatic test_workload();
    int t0;
    int matched = 0;

    load_case("tests/cases/workload", "ring.txt", "", "echo.hex", "");
    watchdog_cycles = 42000 + ring_cycles(900);
    reset_start();
    bring_up(1);
    table_expect(ECHO_FIRST, ECHO_FIRST, 0, 0);
    start_stream(0, CASE_SYMBOLS, 40, t0);

    // steady state from echo symbol 1 to the last
    figure_from = t0 + ECHO_LATENCY + SYMBOL_LEN;
    figure_to = t0 + ECHO_LATENCY + CASE_SYMBOLS * SYMBOL_LEN;

    // live status in traffic
    wait_cycle(t0 + SYMBOL_LEN + 300);
    expect_later(TOP_HOP, STATUS, 8'h0F, 8'h05, "STATUS in traffic");
    expect_later(1, ENGINE_STATUS, 8'h0F, 8'h01, "engine 0 STATUS in its first slot");
    wait_cycle(t0 + 8000);
    expect_later(1, ENGINE_STATUS, 8'h0E, 8'h00, "engine 0 STATUS before its first drain ends");
    wait_cycle(t0 + 9700);
    expect_later(1, ENGINE_STATUS, 8'h0F, 8'h03, "engine 0 STATUS after its first drain");
    wait_deal(CASE_SYMBOLS - 1);

    for (int d = 0; d < CASE_SYMBOLS; d++) begin
      if (deal_state[d] == DEAL_PASSED && deal_source[d] == d && (deal_matched[d] & ECHO_FIRST) != 0) begin
        matched++;
      end
    end
    if (matched != CASE_SYMBOLS) begin
      fail($sformatf("%0d of %0d echo symbols matched the model", matched, CASE_SYMBOLS));
    end
    $display("FIGURE echo_samples_per_kcycle %0d", echo_samples * 1000 / (figure_to - figure_from));
    $display("FIGURE targets_per_symbol %0d", matched == CASE_SYMBOLS ? table_targets(1) : 0);
    $display("FIGURE latency_cycles %0d", latency_max);
  endtask

  task automatic test_update();
    int t0;
    int t1;
    int commit_cycle;
    int last_first = -1;
    int first_second = -1;
    logic [23:0] entry;
    logic [7:0] value;

    load_case("tests/cases/update", "ring_t1.txt", "ring_t2.txt", "echo_t1.hex", "echo_t2.hex");
    watchdog_cycles = 50000 + ring_cycles(1000);
    reset_start();
    bring_up(1);
    table_expect(ECHO_FIRST, ECHO_FIRST, 0, 0);
    start_stream(0, CASE_SYMBOLS, 40, t0);

    // Staging writes across one symbol start, then across two, then the
    // rest. A write takes five ring cycles, so each burst is centred on its
    // symbol starts by its length in ring time.
    wait_cycle_ahead(t0 + 2 * SYMBOL_LEN - ring_cycles(5 * 10) / 2, "first staging burst");
    program_lines(2, 0, 9);
    wait_cycle_ahead(t0 + 4 * SYMBOL_LEN + SYMBOL_LEN / 2 - ring_cycles(5 * 20) / 2, "second staging burst");
    program_lines(2, 10, 29);
    wait_cycle_ahead(t0 + 6 * SYMBOL_LEN + 200, "third staging burst");
    program_lines(2, 30, table_second_lines - 2);
    entry = table_line(2, 0);
    expect_later(TOP_HOP, entry[15:8], 8'hFF, entry[7:0], "staging byte of the second table");
    expect_later(TOP_HOP, STATUS, 8'h0F, 8'h05, "STATUS after staging writes");
    ring_settle();

    // commit in mid-symbol
    wait_symbol_phase(200, 500);
    program_lines(2, table_second_lines - 1, table_second_lines - 1);
    commit_cycle = cycle;
    table_expect(ECHO_FIRST, ECHO_SECOND, commit_cycle - 200, 400);
    ring_settle();
    wait_loaded("update commit", value);
    expect_later(TOP_HOP, STATUS, 8'h0F, 8'h05, "STATUS after the commit");

    wait_deal(CASE_SYMBOLS - 1);
    for (int d = 0; d < CASE_SYMBOLS; d++) begin
      if ((deal_matched[d] & ECHO_FIRST) != 0) begin
        last_first = d;
      end
      if ((deal_matched[d] & ECHO_SECOND) != 0 && first_second < 0) begin
        first_second = d;
      end
    end
    expect_passed(0, CASE_SYMBOLS - 1, "update");
    if (first_second < 0 || last_first + 1 != first_second) begin
      fail($sformatf("table switch not single: last first-table symbol %0d, first second-table symbol %0d",
                     last_first, first_second));
    end
    $display("update: symbols 0 to %0d under the first table, %0d to %0d under the second",
             last_first, first_second, CASE_SYMBOLS - 1);

    // A core held in reset cannot acknowledge, so a transfer stays pending
    // and the second commit meets it.
    @(negedge core_clk);
    core_rst_n = 1'b0;
    note_core_reset(cycle);
    ring_write(TOP_HOP, CTRL, 8'h03);
    stage_enables(1'b0);
    ring_write(TOP_HOP, CTRL, 8'h03);
    ring_settle();
    expect_register(TOP_HOP, STATUS, 8'h0E, 8'h0A, "STATUS after a refused commit");
    expect_later(TOP_HOP, CTRL, 8'hFF, 8'h01, "CTRL after a refused commit");
    ring_write(TOP_HOP, STATUS, 8'h00);
    expect_later(TOP_HOP, STATUS, 8'h0E, 8'h02, "STATUS after clearing refused");
    ring_settle();

    // The table after release is the accepted one, not the refused one. The
    // core asks the ring for it again, so the first symbol may still be
    // dealt without a table for some ring cycles.
    @(negedge core_clk);
    core_rst_n = 1'b1;
    core_release_cycle = cycle;
    table_expect(ECHO_ZERO, ECHO_SECOND, core_release_cycle, ring_cycles(14));
    start_stream(0, 2, 1, t1);
    wait_loaded("update after the refused commit", value);
    wait_deal(deal_at(t1) + 1);
    expect_passed(deal_at(t1) + 1, deal_at(t1) + 1, "second table after the refused commit");
    expect_later(TOP_HOP, STATUS, 8'h0F, 8'h05, "STATUS at the end");
  endtask

  task automatic test_clip();
    int t0;
    int clipped = 0;
    int symbols = 8;

    load_case("tests/cases/clip", "ring.txt", "", "echo.hex", "");
    for (int n = 0; n < CASE_SYMBOLS; n++) begin
      clip_count[n] = 8'd0;
    end

    // only zero or not is used, so the decimal counts read as hex will do
    $readmemh("tests/cases/clip/clip.txt", clip_count);
    for (int n = 0; n < symbols; n++) begin
      clipped += clip_count[n] != 8'd0;
    end
    if (clipped == 0) begin
      fail("clip case saturates in none of the checked symbols");
    end
    watchdog_cycles = 22000 + ring_cycles(900);
    reset_start();
    bring_up(1);
    table_expect(ECHO_FIRST, ECHO_FIRST, 0, 0);
    start_stream(0, symbols, 40, t0);

    // one rotation only, so that nothing sets a bit after its clear
    wait_cycle_ahead(t0 + (symbols - 1) * SYMBOL_LEN + 100, "enable falling");
    timer_stop_cycle = cycle + 1;
    ring_write(TOP_HOP, CTRL, 8'h00);

    // Bit 3 is reserved in this revision, so it reads 0 after a saturating
    // drain and after the clear that follows.
    for (int e = 0; e < symbols; e++) begin
      wait_cycle(t0 + e * SYMBOL_LEN + 9700);
`ifdef REVISION_B0
      expect_later(e + 1, ENGINE_STATUS, 8'h0F, 8'h0A, $sformatf("engine %0d STATUS after a saturating drain", e));
`else
      expect_later(e + 1, ENGINE_STATUS, 8'h0F, 8'h02, $sformatf("engine %0d STATUS after a saturating drain", e));
`endif
      ring_write(e + 1, ENGINE_STATUS, 8'h08);
      expect_later(e + 1, ENGINE_STATUS, 8'h0F, 8'h00, $sformatf("engine %0d STATUS after a clear", e));
    end
    wait_deal(symbols - 1);
    expect_passed(0, symbols - 1, "clip");
    check_engines(8'h0F, 8'h00, "after the clears");
    $display("clip: %0d echo symbols with saturation checked", clipped);
  endtask

  task automatic test_gap();
    int t0;
    int gaps = 0;
    int symbols = 8;

    load_case("tests/cases/gap", "ring.txt", "", "echo.hex", "");
    for (int line = 0; line < symbols * SYMBOL_LEN; line++) begin
      gaps += !cap_word[line][32];
    end
    if (cap_word[3 * SYMBOL_LEN + PREFIX_LEN][32] !== 1'b0) begin
      fail("gap case has no gap on data sample 0 of symbol 3");
    end
    watchdog_cycles = 22000 + ring_cycles(900);
    reset_start();
    bring_up(1);
    table_expect(ECHO_FIRST, ECHO_FIRST, 0, 0);
    start_stream(0, symbols, 40, t0);
    wait_deal(symbols - 1);
    expect_passed(0, symbols - 1, "gap");
    $display("gap: %0d invalid capture cycles in %0d symbols", gaps, symbols);
  endtask

  task automatic test_core_reset();
    int t0;
    int t1;
    int reset_cycle;
    logic [7:0] value;

    load_case("tests/cases/update", "ring_t1.txt", "ring_t2.txt", "echo_t1.hex", "echo_t2.hex");
    watchdog_cycles = 38000 + ring_cycles(600);
    reset_start();
    bring_up(1);
    table_expect(ECHO_FIRST, ECHO_FIRST, 0, 0);
    start_stream(0, CASE_SYMBOLS, 40, t0);

    // target 0 of the second table staged, never committed
    wait_cycle_ahead(t0 + SYMBOL_LEN + 200, "staging writes before the core reset");
    program_lines(2, 0, 9);
    expect_later(TOP_HOP, STATUS, 8'h0F, 8'h05, "STATUS after staging writes");
    wait_cycle(t0 + 9700);
    expect_later(1, ENGINE_STATUS, 8'h0F, 8'h03, "engine 0 STATUS before the core reset");

    // Engine 2 is in a target pass at the reset, and a SCRATCH write and
    // read are in the ring. The write goes out seven ring cycles ahead.
    reset_cycle = t0 + SLOT_LEN + 2 * SYMBOL_LEN + 4000;
    wait_cycle_ahead(reset_cycle - ring_cycles(7), "ring traffic across the core reset");
    fork
      begin
        ring_write(4, ENGINE_SCRATCH, 8'h5C);
        expect_register(4, ENGINE_SCRATCH, 8'hFF, 8'h5C, "engine 3 SCRATCH across a core reset");
      end
      begin
        wait_cycle_ahead(reset_cycle, "core reset");
        reset_cycle = cycle;

        // a trigger at edge 2 after the release is accepted
        stream_begin(reset_cycle + 9, 0, 8);
        table_expect(ECHO_ZERO, ECHO_FIRST, reset_cycle + 9, ring_cycles(28));
        core_reset_pulse(8);
        timer_arm(reset_cycle + 9);
      end
    join
    t1 = reset_cycle + 9;
    if (core_release_cycle != reset_cycle + 8) begin
      fail("bench core reset was not 8 cycles");
    end

    // sticky bits cleared, table asked for again
    expect_later(1, ENGINE_STATUS, 8'h0E, 8'h00, "engine 0 STATUS after the core reset");
    wait_loaded("core reset reload", value);
    expect_later(TOP_HOP, STATUS, 8'h0F, 8'h05, "STATUS after the reload");
    expect_later(TOP_HOP, CTRL, 8'hFF, 8'h01, "CTRL after the core reset");
    wait_deal(deal_at(t1) + 7);
    expect_passed(deal_at(t1), deal_at(t1) + 7, "after the core reset");
    $display("core reset: first symbol after the release matched %0s", mask_name(deal_matched[deal_at(t1)]));
  endtask

  task automatic test_ring_reset();
    int t0;
    int reset_cycle;
    int index;
    int last_deal;
    logic [7:0] value;

    load_case("tests/cases/update", "ring_t1.txt", "", "echo_t1.hex", "");
    watchdog_cycles = 26000 + ring_cycles(900);
    reset_start();

    // leave STATUS.refused set: a core in reset holds the transfer pending
    @(negedge core_clk);
    core_rst_n = 1'b0;
    program_table(1);
    ring_write(TOP_HOP, CTRL, 8'h03);
    ring_settle();
    expect_register(TOP_HOP, STATUS, 8'h0E, 8'h0A, "STATUS after a refused commit");
    @(negedge core_clk);
    core_rst_n = 1'b1;
    wait_loaded("ring reset bring-up", value);
    expect_later(TOP_HOP, STATUS, 8'h0F, 8'h0C, "STATUS with refused kept");
    for (int hop = 0; hop < 9; hop++) begin
      ring_write(hop, hop == 0 ? SCRATCH : ENGINE_SCRATCH, 8'(8'h90 + hop));
    end
    ring_settle();

    table_expect(ECHO_FIRST, ECHO_FIRST, 0, 0);
    start_stream(0, CASE_SYMBOLS, 40, t0);
    wait_cycle(t0 + 9700);
    expect_later(1, ENGINE_STATUS, 8'h0E, 8'h02, "engine 0 STATUS before the ring reset");
    wait_cycle(t0 + 10900);
    expect_later(2, ENGINE_STATUS, 8'h0E, 8'h02, "engine 1 STATUS before the ring reset");

    // Reset in mid-packet, 4 ring cycles before the next symbol start, so
    // the timer must have stopped by then.
    reset_cycle = t0 + 10 * SYMBOL_LEN - ring_cycles(4);
    wait_cycle_ahead(reset_cycle - ring_cycles(3), "packet before the ring reset");
    fork
      ring_frame(packet(5, 1'b1, ENGINE_SCRATCH, 8'h77), 4, KIND_PACKET, 0, index);
      begin
        wait_cycle_ahead(reset_cycle, "ring reset");
        timer_stop_cycle = reset_cycle;
        ring_reset_pulse(4);
      end
    join
    last_deal = deal_count - 1;

    // first accepted byte at edge 7
    ring_frame(packet(1, 1'b1, ENGINE_SCRATCH, 8'hA5), 4, KIND_PACKET, ring_release_edge + 7, index);
    expect_later(TOP_HOP, CTRL, 8'hFF, 8'h00, "CTRL after the ring reset");
    expect_later(TOP_HOP, STATUS, 8'h0F, 8'h04, "STATUS after the ring reset");
    expect_later(TOP_HOP, SCRATCH, 8'hFF, 8'h00, "SCRATCH after the ring reset");
    expect_later(TOP_HOP, TARGET_BASE, 8'hFF, 8'h00, "staging byte after the ring reset");
    expect_later(1, ENGINE_SCRATCH, 8'hFF, 8'hA5, "engine 0 SCRATCH written at edge 7");
    for (int hop = 2; hop < 9; hop++) begin
      expect_later(hop, ENGINE_SCRATCH, 8'hFF, 8'h00, "SCRATCH after the ring reset");
    end
    expect_later(1, ENGINE_STATUS, 8'h0E, 8'h00, "engine 0 STATUS after the ring reset");
    expect_later(2, ENGINE_STATUS, 8'h0E, 8'h00, "engine 1 STATUS after the ring reset");
    ring_settle();

    // dealt symbols drain, then the pins stay quiet
    wait_deal(last_deal);
    if (last_deal != 9) begin
      fail($sformatf("last dealt symbol %0d, expected 9", last_deal));
    end
    expect_passed(0, last_deal, "before the ring reset");
    wait_cycle(cycle + 300);
    check_engines(8'h0E, 8'h02, "after the last drains");

    // a second reset, engine 7 written at edge 7
    ring_reset_pulse(4);
    ring_frame(packet(8, 1'b1, ENGINE_SCRATCH, 8'h3C), 4, KIND_PACKET, ring_release_edge + 7, index);
    expect_later(8, ENGINE_SCRATCH, 8'hFF, 8'h3C, "engine 7 SCRATCH written at edge 7");
    expect_later(1, ENGINE_SCRATCH, 8'hFF, 8'h00, "engine 0 SCRATCH after the second reset");
  endtask

  task automatic test_both_resets();
    int t0;
    int quiet;
    int index;

    load_case("tests/cases/workload", "ring.txt", "", "echo.hex", "");
    watchdog_cycles = 22000 + ring_cycles(900);

    // no reset at first, random inputs
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;
    quiet = 200 + $urandom_range(0, 400);
    capture_random = 1'b1;
    fork
      repeat (quiet) @(negedge core_clk);
      repeat (int'(quiet * core_period_ns / RING_PERIOD_NS)) begin
        @(negedge ring_clk);
        ring_rx_frame = 1'($urandom);
        ring_rx_data = 8'($urandom);
      end
    join
    @(negedge ring_clk);
    ring_rx_frame = 1'b0;
    capture_random = 1'b0;

    // both at their minimum lengths from the same instant
    @(negedge core_clk);
    fork
      core_reset_pulse(8);
      ring_reset_pulse(4);
    join
    echo_checking = 1'b1;
    quiet_end = cycle;
    ring_checking = 1'b1;

    ring_frame(packet(TOP_HOP, 1'b0, STATUS, 8'h00), 4, KIND_PACKET, ring_release_edge + 7, index);
    packet_mask[index % PACKETS_MAX] = 8'h0F;
    packet_name[index % PACKETS_MAX] = "STATUS after both resets";
    expect_later(TOP_HOP, CTRL, 8'hFF, 8'h00, "CTRL after both resets");
    check_engines(8'h0F, 8'h00, "after both resets");
    bring_up(1);
    table_expect(ECHO_FIRST, ECHO_FIRST, 0, 0);
    start_stream(0, 3, 40, t0);
    wait_deal(2);
    expect_passed(0, 2, "after both resets");
  endtask

  task automatic test_status();
    int t0;
    int t1;
    int index;
    logic [23:0] entry;
    logic [7:0] value;

    load_case("tests/cases/update", "ring_t1.txt", "", "echo_t1.hex", "");
    watchdog_cycles = 32000 + ring_cycles(1400);
    reset_start();

    // SCRATCH of every node, and addresses with nothing behind them
    for (int hop = 0; hop < 9; hop++) begin
      ring_write(hop, hop == 0 ? SCRATCH : ENGINE_SCRATCH, 8'(8'h31 * (hop + 1)));
    end
    ring_write(TOP_HOP, 8'h03, 8'hFF);
    ring_write(TOP_HOP, 8'h1F, 8'hFF);
    ring_write(3, 8'h02, 8'hFF);
    for (int hop = 0; hop < 9; hop++) begin
      expect_later(hop, hop == 0 ? SCRATCH : ENGINE_SCRATCH, 8'hFF, 8'(8'h31 * (hop + 1)), "SCRATCH");
    end
    expect_later(TOP_HOP, 8'h03, 8'hFF, 8'h00, "unused address 03");
    expect_later(TOP_HOP, 8'h1F, 8'hFF, 8'h00, "unused address 1F");
    expect_later(TOP_HOP, 8'hA0, 8'hFF, 8'h00, "address past the staging table");
    expect_later(3, 8'h02, 8'hFF, 8'h00, "engine unused address 02");

    // unserved hops, a long frame and a short one
    ring_frame(packet(9, 1'b1, SCRATCH, 8'h11), 4, KIND_PACKET, 0, index);
    ring_frame(packet(12, 1'b0, SCRATCH, 8'h22), 4, KIND_PACKET, 0, index);
    ring_frame(packet(200, 1'b1, SCRATCH, 8'h33), 4, KIND_PACKET, 0, index);
    ring_frame(packet(255, 1'b1, SCRATCH, 8'h44), 4, KIND_PACKET, 0, index);
    ring_frame(packet(2, 1'b1, ENGINE_SCRATCH, 8'h55) | 64'hE7_0000_0000, 5, KIND_PACKET, 0, index);
    ring_frame(packet(TOP_HOP, 1'b1, SCRATCH, 8'h66), 3, KIND_SHORT, 0, index);
    expect_later(TOP_HOP, SCRATCH, 8'hFF, 8'h31, "SCRATCH after unserved packets");
    expect_later(2, ENGINE_SCRATCH, 8'hFF, 8'h55, "engine 1 SCRATCH by a five-byte frame");
    for (int hop = 3; hop < 9; hop++) begin
      expect_later(hop, ENGINE_SCRATCH, 8'hFF, 8'(8'h31 * (hop + 1)), "SCRATCH after unserved packets");
    end
    check_engines(8'h0F, 8'h00, "before traffic");

    // staging table read back before the commit
    program_lines(1, 0, table_first_lines - 2);
    for (int line = 0; line < table_first_lines - 1; line++) begin
      entry = table_line(1, line);
      expect_later(TOP_HOP, entry[15:8], 8'hFF, entry[7:0], "staging byte");
    end
    expect_later(TOP_HOP, TARGET_BASE + 8'd7, 8'hFF, 8'h00, "unused staging offset 7");
    expect_later(TOP_HOP, TARGET_BASE + 8'd127, 8'hFF, 8'h00, "unused staging offset 31 of target 3");
    expect_later(TOP_HOP, STATUS, 8'h0F, 8'h00, "STATUS before the commit");
    program_lines(1, table_first_lines - 1, table_first_lines - 1);
    ring_settle();
    wait_loaded("status bring-up", value);

    // nine symbols, then enable falls and rises inside engine 0's slot
    table_expect(ECHO_FIRST, ECHO_FIRST, 0, 0);
    start_stream(0, 9, 40, t0);
    wait_cycle_ahead(t0 + 8 * SYMBOL_LEN + 100, "enable falling");
    timer_stop_cycle = cycle + 1;
    ring_write(TOP_HOP, CTRL, 8'h00);
    expect_later(TOP_HOP, STATUS, 8'h0F, 8'h04, "STATUS after enable falls");
    ring_write(TOP_HOP, CTRL, 8'h01);
    expect_later(TOP_HOP, CTRL, 8'hFF, 8'h01, "CTRL after enable rises");

    // sticky bits of every engine
    wait_cycle(t0 + 9700);
    expect_later(1, ENGINE_STATUS, 8'h0F, 8'h03, "engine 0 STATUS after its drain");
    expect_later(2, ENGINE_STATUS, 8'h0E, 8'h00, "engine 1 STATUS before its drain");

    // a trigger off the old alignment, once the last symbol is in
    wait_cycle_ahead(t0 + 9 * SYMBOL_LEN + 10, "the second stream");
    t1 = t0 + 9 * SYMBOL_LEN + 517;
    stream_begin(t1, 0, 9);
    timer_arm(t1);

    // Each engine is cleared a symbol after its drain, so that the write is
    // seen to leave the next engine's done bit alone.
    for (int e = 1; e <= 8; e++) begin
      wait_cycle(t0 + e * SYMBOL_LEN + 9700);
      if (e < 8) begin
        expect_later(e + 1, ENGINE_STATUS, 8'h0E, 8'h02, $sformatf("engine %0d STATUS after its drain", e));
      end
      ring_write(e, ENGINE_STATUS, 8'(8'h11 * e));
      expect_later(e, ENGINE_STATUS, 8'h0E, 8'h00, $sformatf("engine %0d STATUS after a clear", e - 1));
      if (e < 8) begin
        expect_later(e + 1, ENGINE_STATUS, 8'h0E, 8'h02, $sformatf("engine %0d STATUS after the clear of engine %0d", e, e - 1));
      end
    end
    check_engines(8'h0C, 8'h00, "after the clears");

    // Old echoes at their old times, the new alignment from engine 0's slot
    // end. The ring traffic above may end before the last symbol is dealt.
    wait_cycle(t1 + 8 * SYMBOL_LEN + 1);
    wait_deal(deal_at(t1 + 8 * SYMBOL_LEN));
    expect_passed(0, deal_at(t1 + 8 * SYMBOL_LEN), "status");
    if (deal_at(t1 + 7 * SYMBOL_LEN) != 9) begin
      fail("bench timer did not hold the second alignment to the end of engine 0's slot");
    end
    expect_later(TOP_HOP, STATUS, 8'h0F, 8'h05, "STATUS in the second alignment");
    check_engines(8'h0C, 8'h00, "at the end");
    $display("status: second trigger %0d cycles after the first, its first symbol %0d cycles after engine 0's last start",
             t1 - t0, t1 + 7 * SYMBOL_LEN - t0 - 8 * SYMBOL_LEN);
  endtask

  task automatic test_first_access();
    int edge_hops [3] = '{0, 1, 8};
    int t1;
    int index;
    int reset_cycle;
    logic [7:0] value;

    load_case("tests/cases/update", "ring_t1.txt", "", "echo_t1.hex", "");
    watchdog_cycles = 22000 + ring_cycles(900);
    reset_start();

    // a packet at edge 6 is not served
    ring_reset_pulse(4);
    ring_frame(packet(TOP_HOP, 1'b1, SCRATCH, 8'h5A), 4, KIND_TAIL, ring_release_edge + 6, index);
    expect_later(TOP_HOP, SCRATCH, 8'hFF, 8'h00, "SCRATCH after a packet at edge 6");
    ring_settle();

    // one at edge 7 is, at every node
    foreach (edge_hops[k]) begin
      int hop = edge_hops[k];
      ring_reset_pulse(4);
      ring_frame(packet(hop, 1'b1, hop == 0 ? SCRATCH : ENGINE_SCRATCH, 8'(8'hC0 + hop)), 4, KIND_PACKET,
                 ring_release_edge + 7, index);
      expect_later(hop, hop == 0 ? SCRATCH : ENGINE_SCRATCH, 8'hFF, 8'(8'hC0 + hop), "SCRATCH written at edge 7");
      ring_settle();
    end

    // core: a trigger at edge 1 is ignored, one at edge 2 aligns
    bring_up(1);
    @(negedge core_clk);
    reset_cycle = cycle;
    trigger_pulse = reset_cycle + 8;
    stream_begin(reset_cycle + 9, 0, 3);
    table_expect(ECHO_ZERO, ECHO_FIRST, reset_cycle + 9, ring_cycles(28));
    core_reset_pulse(8);
    timer_arm(reset_cycle + 9);
    t1 = reset_cycle + 9;
    wait_loaded("first access reload", value);
    wait_deal(deal_at(t1) + 2);
    expect_passed(deal_at(t1), deal_at(t1) + 2, "after a trigger at edge 2");
  endtask

  task automatic test_engine_nodes();
    int t0;
    int index;
    int start;

    load_case("tests/cases/update", "ring_t1.txt", "", "echo_t1.hex", "");
    watchdog_cycles = 22000 + ring_cycles(900);
    reset_start();

    // frames that end early at every engine node
    for (int hop = 1; hop < 9; hop++) begin
      ring_write(hop, ENGINE_SCRATCH, 8'(8'h1B * hop));
    end
    for (int hop = 1; hop < 9; hop++) begin
      ring_frame(packet(hop, 1'b1, ENGINE_SCRATCH, 8'h00), 3, KIND_SHORT, 0, index);
      ring_frame(packet(hop, 1'b1, ENGINE_STATUS, 8'h00), 2, KIND_SHORT, 0, index);
      ring_frame(packet(hop, 1'b1, ENGINE_SCRATCH, 8'h00), 1, KIND_SHORT, 0, index);
    end
    for (int hop = 1; hop < 9; hop++) begin
      expect_later(hop, ENGINE_SCRATCH, 8'hFF, 8'(8'h1B * hop), "SCRATCH after frames of one to three bytes");
    end

    // a frame gap inside a packet, then a read of the same node
    ring_frame(packet(1, 1'b1, ENGINE_SCRATCH, 8'h00), 3, KIND_SHORT, 0, index);
    ring_frame(64'h5A, 1, KIND_SHORT, 0, index);
    ring_frame(packet(1, 1'b0, ENGINE_SCRATCH, 8'h00), 3, KIND_SHORT, 0, index);
    ring_frame(64'h00, 1, KIND_SHORT, 0, index);
    expect_later(1, ENGINE_SCRATCH, 8'hFF, 8'h1B, "engine 0 SCRATCH after a packet split by a frame gap");
    ring_settle();

    // A cleared engine must show its next drain while the ring stays idle,
    // since a write acts once, at byte 3 of its own packet.
    ring_write(TOP_HOP, CTRL, 8'h01);
    ring_settle();
    table_expect(ECHO_ZERO, ECHO_ZERO, 0, 0);
    start_stream(0, 1, 40, t0);
    wait_cycle(t0 + 1000);
    ring_write(1, ENGINE_STATUS, 8'h00);
    ring_settle();
    wait_cycle(t0 + 9700);
    expect_register(1, ENGINE_STATUS, 8'h0E, 8'h02, "engine 0 STATUS after a drain on an idle ring");
    ring_write(1, ENGINE_STATUS, 8'h00);
    expect_later(1, ENGINE_STATUS, 8'h0E, 8'h00, "engine 0 STATUS after its clear");
    wait_deal(0);
    expect_passed(0, 0, "engine nodes");
    wait_symbol_phase(100, 200);
    timer_stop_cycle = cycle + 1;
    ring_write(TOP_HOP, CTRL, 8'h00);
    ring_settle();

    // A packet inside the engines when the reset acts is lost whole, and
    // nothing leaves the ring until the first accepted packet comes back.
    ring_quiet_reset = 1'b1;
    start = ring_edge + 3;
    fork
      ring_frame(packet(8, 1'b1, ENGINE_SCRATCH, 8'hE7), 4, KIND_PACKET, start, index);
      begin
        while (ring_edge < start + 3) begin
          @(negedge ring_clk);
        end
        fork
          ring_reset_pulse(4);
          begin
            @(negedge ring_clk);
            ring_frame(packet(1, 1'b1, ENGINE_SCRATCH, 8'h3C), 4, KIND_PACKET, 0, index);
          end
        join
      end
    join
    if (ring_reset_first != start + 4) begin
      fail($sformatf("bench ring reset from edge %0d, expected %0d", ring_reset_first, start + 4));
    end
    ring_frame(packet(2, 1'b1, ENGINE_SCRATCH, 8'hA5), 4, KIND_PACKET, ring_release_edge + 7, index);
    expect_later(8, ENGINE_SCRATCH, 8'hFF, 8'h00, "engine 7 SCRATCH after a reset caught its write in the ring");
    expect_later(1, ENGINE_SCRATCH, 8'hFF, 8'h00, "engine 0 SCRATCH after a write sent in reset");
    expect_later(2, ENGINE_SCRATCH, 8'hFF, 8'hA5, "engine 1 SCRATCH written at edge 7");
    ring_settle();
    ring_quiet_reset = 1'b0;
  endtask

  // A core reset at each cycle offset from the commit's write edge. The
  // handshake is judged at every offset; the table reached is judged from
  // the echo at every 'echo_every' offset, since each of those costs a full
  // echo latency.
  task automatic test_transfer_core();
    int low = -16;
    int high = 127;
    int echo_every = 32;
    bit committed_on = 1'b1;
    bit staging_on = 1'b1;
    bit with_echo;
    int start;
    int index;
    int reset_at;
    int t1;
    int refused = 0;
    int judged = 0;
    logic [7:0] value;

    load_case("tests/cases/update", "ring_t1.txt", "", "echo_t1.hex", "");
    watchdog_cycles = 150000 + ring_cycles(8000);
    reset_start();
    bring_up(1);

    for (int offset = low; offset <= high; offset++) begin
      with_echo = (offset - low) % echo_every == 0 || offset == high;
      if (with_echo && staging_on == committed_on) begin
        stage_enables(!staging_on);
        staging_on = !staging_on;
      end
      ring_settle();

      // the commit is written at ring edge start + 4
      start = ring_edge + 4;
      reset_at = cycle_at(ring_edge_time(start + 4)) + offset;
      fork
        ring_frame(packet(TOP_HOP, 1'b1, CTRL, 8'h03), 4, KIND_PACKET, start, index);
        begin
          wait_cycle_ahead(reset_at, "core reset of the sweep");
          core_reset_pulse(8);
        end
      join

      // no hang, and a refusal only where a reload met the commit
      wait_loaded($sformatf("core reset at offset %0d", offset), value);
      if (value[ALIGNED]) begin
        fail($sformatf("timer aligned after a core reset at offset %0d", offset));
      end
      if (value[REFUSED]) begin
        refused++;
        if (offset >= 0) begin
          fail($sformatf("commit refused with no transfer running, core reset at offset %0d", offset));
        end
        ring_write(TOP_HOP, STATUS, 8'h00);
      end else begin
        committed_on = staging_on;
      end

      if (with_echo) begin
        table_expect(committed_on ? ECHO_FIRST : ECHO_ZERO, committed_on ? ECHO_FIRST : ECHO_ZERO, 0, 0);
        start_stream((offset - low) % CASE_SYMBOLS, 1, 40, t1);
        wait_cycle(t1 + 1);
        wait_deal(deal_at(t1));
        expect_passed(deal_at(t1), deal_at(t1), $sformatf("table after a core reset at offset %0d", offset));
        judged++;
      end
    end
    $display("transfer sweep: core reset at offsets %0d to %0d, %0d commits refused, table judged at %0d offsets",
             low, high, refused, judged);
  endtask

  // A ring reset at offsets from the commit's write edge, one slot rotation
  // each: the timer stops, so the next alignment must wait for engine 0's
  // slot to end. The rotation after each reset shows the table the core kept.
  task automatic test_transfer_ring();
    int low = -205;
    int step = 25;
    int count = 13;
    int possible = ECHO_FIRST;
    int outcome [32];
    int committed [32];
    int rotation_start [33];
    int rotation_deal [33];
    int next;
    int start;
    int first;
    int index;
    int reset_at;
    int offset;
    int mixed;
    int writes;
    int staged;
    int reset_lead;
    int commit_lead;
    bit staging_on = 1'b1;
    logic [7:0] value;

    load_case("tests/cases/update", "ring_t1.txt", "", "echo_t1.hex", "");
    watchdog_cycles = 120000 + ring_cycles(5000);
    reset_start();
    bring_up(1);
    rotation_start[0] = cycle + 40;

    // The reset comes early enough for the timer to stop before the
    // rotation's ninth symbol.
    reset_lead = ring_cycles(5) > 130 ? ring_cycles(5) : 130;

    for (int i = 0; i <= count; i++) begin

      // the table of this rotation, narrowed by the previous rotation's echo
      if (i > 0) begin
        wait_deal(rotation_deal[i - 1]);
        possible = (deal_matched[rotation_deal[i - 1]] & ECHO_FIRST) != 0 ? ECHO_FIRST : ECHO_ZERO;
        possible = outcome[i - 1] == (ECHO_FIRST | ECHO_ZERO) ? possible | committed[i - 1]
                                                              : outcome[i - 1];
        rotation_start[i] = rotation_start[i - 1] + SLOT_LEN + 400;
      end
      offset = low + step * i;

      // The other table is staged from here, as staging is zero after a
      // ring reset. At five ring cycles a write the staging can outlast a
      // slot at a short core period, so the rotation starts late enough for
      // the STATUS read and its return (16 ring cycles) and the commit's
      // first free edge (9 more) to come after the staging.
      next = possible == ECHO_FIRST ? ECHO_ZERO : ECHO_FIRST;
      writes = next == ECHO_FIRST ? table_first_lines - 1 : (staging_on ? 4 : 0);
      if (i < count) begin
        staged = cycle + ring_cycles(5 * writes + 1);
        commit_lead = offset > 0 ? offset : 0;
        if (rotation_start[i] < staged + ring_cycles(16 + 9) + commit_lead - (SLOT_LEN - reset_lead)) begin
          rotation_start[i] = staged + ring_cycles(16 + 9) + commit_lead - (SLOT_LEN - reset_lead);
        end
      end
      if (rotation_start[i] < cycle + 30) begin
        rotation_start[i] = cycle + 30;
      end
      table_expect(possible, possible, 0, 0);
      stream_begin(rotation_start[i], (8 * i) % CASE_SYMBOLS, i == count ? 1 : 8);
      timer_arm(rotation_start[i]);
      if (i == count) begin
        wait_cycle(rotation_start[i] + 1);
        rotation_deal[i] = deal_at(rotation_start[i]);
        break;
      end
      committed[i] = next;
      if (next == ECHO_ZERO && staging_on) begin
        stage_enables(1'b0);
      end else if (next == ECHO_FIRST) begin
        program_lines(1, 0, table_first_lines - 2);
      end
      wait_cycle(rotation_start[i] + 1);
      rotation_deal[i] = deal_at(rotation_start[i]);
      expect_later(TOP_HOP, STATUS, 8'h0F, 8'h05, "STATUS before the commit of the sweep");
      ring_settle();

      // Commit at ring edge start + 4 and reset 'offset' cycles from it, in
      // the last ring period before the target.
      reset_at = rotation_start[i] + SLOT_LEN - reset_lead;
      start = ring_edge + 3;
      if (cycle_at(ring_edge_time(start + 4)) + offset > reset_at) begin
        misplaced($sformatf("bench cannot place the ring reset of the sweep at offset %0d by cycle %0d, %0d cycles before the ninth symbol of the rotation from cycle %0d: the first free commit edge %0d puts it at cycle %0d",
                            offset, reset_at, reset_lead, rotation_start[i], start + 4,
                            cycle_at(ring_edge_time(start + 4)) + offset));
      end
      while (cycle_at(ring_edge_time(start + 5)) + offset <= reset_at) begin
        start++;
      end
      reset_at = cycle_at(ring_edge_time(start + 4)) + offset;
      fork
        ring_frame(packet(TOP_HOP, 1'b1, CTRL, 8'h03), 4, KIND_PACKET, start, index);
        begin
          wait_cycle_ahead(reset_at, "ring reset of the sweep");
          timer_stop_cycle = reset_at;
          ring_reset_pulse(4);
        end
      join
      staging_on = 1'b0;

      // A commit that reached the ring before any node was in reset takes
      // effect; one that came while engine nodes were in reset must not.
      first = ring_reset_first;
      if (start >= first + 2 && !packet_dropped[index % PACKETS_MAX]) begin
        misplaced($sformatf("bench sent the commit of the sweep at edge %0d, after the ring reset from edge %0d had ended",
                            start, first));
      end
      if (start >= first + 2) begin
        outcome[i] = possible;
      end else if (first >= start + 5) begin
        outcome[i] = next;
      end else begin
        outcome[i] = possible | next;
      end

      // Enable again in the first accepted cycle. At a long core period a
      // commit that follows the reset by many cycles is still being sent
      // then, so the write waits for it.
      ring_frame(packet(TOP_HOP, 1'b1, CTRL, 8'h01), 4, KIND_PACKET,
                 ring_release_edge + 7 > ring_edge + 2 ? ring_release_edge + 7 : ring_edge + 2, index);
      expect_later(TOP_HOP, STATUS, 8'h0F, 8'h04, "STATUS after the ring reset of the sweep");
      expect_later(TOP_HOP, CTRL, 8'hFF, 8'h01, "CTRL after the ring reset of the sweep");
      $display("transfer sweep: ring reset at offset %0d (commit at edge %0d, reset from edge %0d), allowed %0s",
               offset, start, first, mask_name(outcome[i]));
    end
    wait_deal(rotation_deal[count]);

    // one table for a whole rotation
    for (int i = 1; i <= count; i++) begin
      mixed = ECHO_FIRST | ECHO_ZERO;
      for (int d = rotation_deal[i]; d < rotation_deal[i] + (i == count ? 1 : 8); d++) begin
        mixed &= deal_matched[d];
      end
      if (mixed == 0) begin
        fail($sformatf("rotation %0d after the ring reset at offset %0d mixes tables", i, low + step * (i - 1)));
      end
      $display("transfer sweep: offset %0d gave %0s", low + step * (i - 1), mask_name(deal_matched[rotation_deal[i]]));
    end
  endtask

  // runs for single faults
`include "houlton_erg_fault_runs.svh"

  // runs of revision B0
`ifdef REVISION_B0
`include "houlton_erg_b0_runs.svh"
`endif

  //--------------------------------------------------------------------
  // run
  //--------------------------------------------------------------------

  initial begin
    read_options();
    void'($urandom(seed));
    case (test_name)
      "workload": test_workload();
      "update": test_update();
      "clip": test_clip();
      "gap": test_gap();
      "core_reset": test_core_reset();
      "ring_reset": test_ring_reset();
      "both_resets": test_both_resets();
      "status": test_status();
      "first_access": test_first_access();
      "engine_nodes": test_engine_nodes();
      "transfer_sweep": begin
        if (sweep_reset == "core") begin
          test_transfer_core();
        end else if (sweep_reset == "ring") begin
          test_transfer_ring();
        end else begin
          fail($sformatf("no sweep of reset %s", sweep_reset));
        end
      end
      default: begin
        bit known;
        run_fault_test(test_name, known);
`ifdef REVISION_B0
        if (!known) begin
          run_b0_test(test_name, known);
        end
`endif
        if (!known) begin
          fail($sformatf("no test %s", test_name));
        end
      end
    endcase
    ring_settle();
    finish_run();
  end

endmodule
