// Doppler phases and ramp start phases of the targets.
// Each target's phase is 0 for the first symbol dealt with a new table and
// grows by its doppler_step with every further symbol. The start phase of
// the selected target is its phase less the ramp's advance from the first
// read of a pass to subcarrier 0, ready two cycles after the selection.
module erg_doppler
  import erg_pkg::*;
(
  input  logic                                core_clk,
  input  logic                                rst,
  input  logic                                scan_en,
  input  logic                                deal,
  input  logic                                activate,
  input  logic [NUM_TARGETS-1:0][PHASE_W-1:0] doppler_step,
  input  logic [NUM_TARGETS-1:0][PHASE_W-1:0] delay_step,
  input  logic [$clog2(NUM_TARGETS)-1:0]      select,
  output logic [PHASE_W-1:0]                  start_phase
);

  localparam logic [PHASE_W-1:0] RAMP_ADVANCE = PHASE_W'(FFT_LEN / 2 + LEAK_HALF);

  // phase per dealt symbol
  logic                                phase_clk;
  logic [NUM_TARGETS-1:0][PHASE_W-1:0] phase;

  erg_clock_gate u_phase_gate (
    .clk(core_clk),
    .enable(deal || rst),
    .scan_en(scan_en),
    .gclk(phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    for (int m = 0; m < NUM_TARGETS; m++) begin
      if (rst || activate) begin
        phase[m] <= '0;
      end else begin
        phase[m] <= phase[m] + doppler_step[m];
      end
    end
  end

  // start phase of the selected target
  logic [PHASE_W-1:0] selected_phase;
  logic [PHASE_W-1:0] ramp_offset;

  always_ff @(posedge core_clk) begin
    selected_phase <= phase[select];
    ramp_offset <= delay_step[select] * RAMP_ADVANCE;
    start_phase <= selected_phase - ramp_offset;
  end

endmodule
