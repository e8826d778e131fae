// Scan shift through every chain of a layout netlist
`timescale 1ns / 1ps

`ifndef SCAN_DUT
`define SCAN_DUT erg_engine
`endif

module scan_shift_tb;

  localparam int CHAINS = 5;
  localparam int EXTRA_CYCLES = 256;
  localparam realtime HALF_PERIOD = 5.0;

  logic              core_clk;
  logic              ring_clk;
  logic              scan_en;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;

  // Functional inputs float: with scan_en high every flop takes its SI.
  `SCAN_DUT dut (
    .core_clk(core_clk),
    .core_rst_n(1'b1),
    .ring_clk(ring_clk),
    .ring_rst_n(1'b1),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  int lengths[CHAINS];
  int cycles;
  logic [CHAINS-1:0] sent[];
  logic [CHAINS-1:0] received[];
  int failures;

  initial begin
    // expected lengths
    cycles = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), lengths[chain])) begin
        $fatal(1, "SCAN FAIL: no +length%0d", chain);
      end
      cycles = lengths[chain] > cycles ? lengths[chain] : cycles;
    end
    cycles += EXTRA_CYCLES;
    sent = new[cycles];
    received = new[cycles];

    // shift
    core_clk = 1'b0;
    ring_clk = 1'b0;
    scan_en = 1'b1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      sent[cycle] = CHAINS'($urandom);
      scan_in = sent[cycle];
      #(HALF_PERIOD);
      core_clk = 1'b1;
      ring_clk = 1'b1;
      #(HALF_PERIOD);
      core_clk = 1'b0;
      ring_clk = 1'b0;
      received[cycle] = scan_out;
    end

    // Every flop starts unknown, so a chain of n flops shows its first known
    // bit after n edges. Each SDFH stores its input inverted, and the
    // chain's output is the input n - 1 cycles back, inverted n times.
    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int first_known;
      int mismatches;
      first_known = -1;
      for (int cycle = 0; cycle < cycles && first_known < 0; cycle++) begin
        if (!$isunknown(received[cycle][chain])) begin
          first_known = cycle;
        end
      end
      mismatches = 0;
      for (int cycle = lengths[chain] - 1; cycle < cycles; cycle++) begin
        logic expected;
        expected = sent[cycle - lengths[chain] + 1][chain] ^ lengths[chain][0];
        if (received[cycle][chain] !== expected) begin
          mismatches++;
        end
      end
      $display("chain %0d: %0d flops expected, %0d shifted, %0d bits checked, %0d wrong", chain,
               lengths[chain], first_known + 1, cycles - lengths[chain] + 1, mismatches);
      if (first_known + 1 != lengths[chain] || mismatches != 0) begin
        failures++;
      end
    end
    if (failures != 0) begin
      $error("SCAN FAIL: %0d of %0d chains", failures, CHAINS);
    end else begin
      $display("SCAN PASS");
    end
    $finish;
  end

endmodule
