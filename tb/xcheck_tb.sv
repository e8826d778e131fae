// Four-state check that no control output is unknown once both resets have acted
module xcheck_tb;
  timeunit 1ns;
  timeprecision 10fs;

  localparam real RING_PERIOD_NS = 20.0;
  localparam real RING_PHASE_NS = 5.30025;
  localparam int TABLE_BYTES = 1024;
  localparam int CASE_LINES = 20 * 1152;
  localparam int CAP_LINES = 4 * 1152;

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

  real core_period_ns = 0.943;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period_ns)) begin
      core_period_ns = 0.943;
    end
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

  // unknown outputs, counted from the cycle each reset has acted
  bit core_checking = 1'b0;
  bit ring_checking = 1'b0;
  int unknown_count = 0;

  always @(negedge core_clk) begin
    if (core_checking && $isunknown({echo_valid, scan_out})) begin
      unknown_count++;
      if (unknown_count <= 10) begin
        $error("control output unknown: echo_valid %b scan_out %b", echo_valid, scan_out);
      end
    end
  end

  always @(negedge ring_clk) begin
    if (ring_checking && $isunknown({ring_tx_frame, ring_tx_data})) begin
      unknown_count++;
      if (unknown_count <= 10) begin
        $error("control output unknown: ring_tx_frame %b ring_tx_data %h", ring_tx_frame, ring_tx_data);
      end
    end
  end

  // traffic
  logic [8:0]  table_byte [TABLE_BYTES];
  logic [35:0] cap_word [CASE_LINES];

  task automatic ring_packet(input logic [7:0] hop, input logic [7:0] command, input logic [7:0] address,
                             input logic [7:0] data);
    logic [31:0] content;
    content = {data, address, command, hop};
    for (int k = 0; k < 4; k++) begin
      @(negedge ring_clk);
      ring_rx_frame = 1'b1;
      ring_rx_data = content[8 * k +: 8];
    end
    @(negedge ring_clk);
    ring_rx_frame = 1'b0;
    ring_rx_data = 8'd0;
  endtask

  initial begin
    for (int n = 0; n < TABLE_BYTES; n++) begin
      table_byte[n] = 9'h100;
    end
    $readmemh("tests/cases/update/ring_t1.txt", table_byte);
    $readmemh("tests/cases/update/cap.hex", cap_word);

    // both resets from the start at their minimum lengths
    fork
      begin
        repeat (8) @(posedge core_clk);
        @(negedge core_clk);
        core_rst_n = 1'b1;
        core_checking = 1'b1;
      end
      begin
        repeat (4) @(posedge ring_clk);
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
        ring_checking = 1'b1;
      end
    join
    repeat (8) @(negedge ring_clk);

    // read status, program, read again, then capture a few symbols
    repeat (2) begin
      ring_packet(8'h00, 8'h00, 8'h01, 8'h00);
    end
    for (int n = 0; n + 2 < TABLE_BYTES && table_byte[n] != 9'h100; n += 3) begin
      ring_packet(table_byte[n][7:0], 8'h80, table_byte[n + 1][7:0], table_byte[n + 2][7:0]);
    end
    repeat (4) begin
      ring_packet(8'h00, 8'h00, 8'h01, 8'h00);
    end
    for (int hop = 1; hop < 9; hop++) begin
      ring_packet(8'(hop), 8'h00, 8'h00, 8'h00);
    end
    for (int line = 0; line < CAP_LINES; line++) begin
      @(negedge core_clk);
      cap_trigger = cap_word[line][33];
      cap_valid = cap_word[line][32];
      cap_i = cap_word[line][31:16];
      cap_q = cap_word[line][15:0];
    end
    @(negedge core_clk);
    cap_valid = 1'b0;
    cap_trigger = 1'b0;
    repeat (200) @(negedge ring_clk);

    if (unknown_count == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL %0d unknown samples", unknown_count);
    end
    $finish;
  end

endmodule
