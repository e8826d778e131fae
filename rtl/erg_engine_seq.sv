// Slot sequencer of the engine.
// The slot count runs from the slot start (count 0) to the drain start, and
// fixed counts start the forward stages, the four target passes, the inverse
// stages and the drain. A stage issues butterflies 0 to 255, one a cycle, and
// the next starts 288 cycles later. A slot start while busy restarts the slot.
module erg_engine_seq
  import erg_pkg::*;
(
  input  logic                                          core_clk,
  input  logic                                          rst,
  input  logic                                          scan_en,
  input  logic                                          start,
  output logic                                          busy,
  output logic                                          overrun,

  // transform issue
  output logic                                          xfm_valid,
  output logic [2:0]                                    xfm_stage,
  output logic                                          xfm_inverse,
  output logic [7:0]                                    xfm_bfly,
  output logic                                          xfm_window,

  // target passes
  output logic                                          pass_start,
  output logic                                          pass_first,
  output logic                                          pass_window,
  input  logic [NUM_TARGETS-1:0]                        target_enable,
  input  logic [NUM_TARGETS-1:0][PHASE_W-1:0]           target_start_phase,
  input  logic [NUM_TARGETS-1:0][PHASE_W-1:0]           target_delay_step,
  input  logic [NUM_TARGETS-1:0][LEAK_TAPS*2*TAP_W-1:0] target_taps,
  output logic                                          prm_enable,
  output logic [PHASE_W-1:0]                            prm_start_phase,
  output logic [PHASE_W-1:0]                            prm_delay_step,
  output logic [LEAK_TAPS*2*TAP_W-1:0]                  prm_taps,

  // drain
  output logic                                          drain_start
);

  // slot count, valid from count 1 while busy
  // The sequencer is busy up to the drain start, and a slot start in the
  // drain start cycle is no overrun.
  logic        count_clk;
  logic [13:0] count;
  logic        running;

  erg_clock_gate u_count_gate (
    .clk(core_clk),
    .enable(start || busy),
    .scan_en(scan_en),
    .gclk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (start) begin
      count <= 14'd1;
    end else begin
      count <= count + 14'd1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else if (start) begin
      busy <= 1'b1;
    end else if (count == 14'(DRAIN_START - 1)) begin
      busy <= 1'b0;
    end
  end

  assign running = busy && !start;
  assign overrun = busy && start;

  // phase events, decoded one count early
  logic forward_begin;
  logic inverse_begin;
  logic pass_event;
  logic load_event;
  logic [1:0] load_target;

  always_comb begin
    forward_begin = running && count == 14'(FWD_START - 1);
    inverse_begin = running && count == 14'(INV_START - 1);
    pass_event = 1'b0;
    load_event = 1'b0;
    load_target = 2'd0;
    for (int p = 0; p < NUM_TARGETS; p++) begin
      if (running && count == 14'(PASS_START + PASS_PERIOD * p - 1)) begin
        pass_event = 1'b1;
      end
      if (running && count == 14'(PASS_START + PASS_PERIOD * p - 10)) begin
        load_event = 1'b1;
        load_target = 2'(p);
      end
    end
  end

  // transform stages
  logic       xfm_clk;
  logic       xfm_run;
  logic [8:0] xfm_cycle;
  logic       stage_end;

  assign stage_end = xfm_cycle == 9'(STAGE_PERIOD - 1);

  always_ff @(posedge core_clk) begin
    if (rst || start) begin
      xfm_run <= 1'b0;
    end else if (forward_begin || inverse_begin) begin
      xfm_run <= 1'b1;
    end else if (stage_end && xfm_stage == 3'd4) begin
      xfm_run <= 1'b0;
    end
  end

  erg_clock_gate u_xfm_gate (
    .clk(core_clk),
    .enable(xfm_run || forward_begin || inverse_begin),
    .scan_en(scan_en),
    .gclk(xfm_clk)
  );

  always_ff @(posedge xfm_clk) begin
    if (forward_begin || inverse_begin) begin
      xfm_cycle <= 9'd0;
      xfm_stage <= 3'd0;
      xfm_inverse <= inverse_begin;
    end else if (stage_end) begin
      xfm_cycle <= 9'd0;
      xfm_stage <= xfm_stage + 3'd1;
    end else begin
      xfm_cycle <= xfm_cycle + 9'd1;
    end
  end

  // Butterflies issue in the first 256 cycles of a stage, and the stage's
  // writes land in the 32 cycles after. A restart closes the windows in its
  // own cycle, because the load writes set A from that cycle on.
  assign xfm_valid = xfm_run && !xfm_cycle[8] && !start;
  assign xfm_bfly = xfm_cycle[7:0];
  assign xfm_window = xfm_run && !start;

  // target passes
  logic [1:0] target;
  logic       pass_run;

  always_ff @(posedge core_clk) begin
    if (rst || start) begin
      pass_start <= 1'b0;
      pass_run <= 1'b0;
    end else begin
      pass_start <= pass_event;
      if (running && count == 14'(PASS_START - 1)) begin
        pass_run <= 1'b1;
      end else if (inverse_begin) begin
        pass_run <= 1'b0;
      end
    end
  end

  // Parameters of pass p change 9 cycles before its start, after the last
  // write of pass p - 1, and hold to pass p + 1.
  logic prm_clk;
  logic prm_load;

  always_ff @(posedge core_clk) begin
    if (rst || start) begin
      prm_load <= 1'b0;
    end else begin
      prm_load <= load_event;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      target <= 2'd0;
    end else if (load_event) begin
      target <= load_target;
    end
  end

  assign pass_first = target == 2'd0;
  assign pass_window = pass_run && !start;

  erg_clock_gate u_prm_gate (
    .clk(core_clk),
    .enable(prm_load),
    .scan_en(scan_en),
    .gclk(prm_clk)
  );

  always_ff @(posedge prm_clk) begin
    prm_enable <= target_enable[target];
    prm_start_phase <= target_start_phase[target];
    prm_delay_step <= target_delay_step[target];
    prm_taps <= target_taps[target];
  end

  // drain
  always_ff @(posedge core_clk) begin
    if (rst) begin
      drain_start <= 1'b0;
    end else begin
      drain_start <= running && count == 14'(DRAIN_START - 1);
    end
  end

endmodule
