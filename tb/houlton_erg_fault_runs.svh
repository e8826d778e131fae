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

  task automatic run_fault_test(input string name, output bit known);
    known = 1'b1;
    case (name)
      "ring_reset_offsets": test_ring_reset_offsets();
      default: known = 1'b0;
    endcase
  endtask
