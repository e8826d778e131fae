// Target parameters of the current slot.
// The words of the slot arrive in target order, LEAK_TAPS + 2 per target,
// and we count them from the slot start. A slot start disables every target
// until its first word arrives again, so a slot without words echoes nothing.
module erg_param_regs
  import erg_pkg::*;
(
  input  logic                                          core_clk,
  input  logic                                          rst,
  input  logic                                          scan_en,
  input  logic                                          start,
  input  logic                                          prm_valid,
  input  logic [27:0]                                   prm_data,
  output logic [NUM_TARGETS-1:0]                        enable,
  output logic [NUM_TARGETS-1:0][PHASE_W-1:0]           start_phase,
  output logic [NUM_TARGETS-1:0][PHASE_W-1:0]           delay_step,
  output logic [NUM_TARGETS-1:0][LEAK_TAPS*2*TAP_W-1:0] taps
);

  localparam int FIELDS = LEAK_TAPS + 2;

  // word position
  logic [2:0] field;
  logic [1:0] target;
  logic       full;
  logic       take;

  assign take = prm_valid && !full && !start;

  always_ff @(posedge core_clk) begin
    if (rst || start) begin
      field <= 3'd0;
      target <= 2'd0;
      full <= 1'b0;
    end else if (take) begin
      if (field == 3'(FIELDS - 1)) begin
        field <= 3'd0;
        target <= target + 2'd1;
        full <= target == 2'(NUM_TARGETS - 1);
      end else begin
        field <= field + 3'd1;
      end
    end
  end

  // One clock gate per word, so that the registers need no hold path.
  for (genvar m = 0; m < NUM_TARGETS; m++) begin : gen_target
    logic              hit;
    logic [FIELDS-1:0] word_clk;

    assign hit = take && target == 2'(m);

    always_ff @(posedge core_clk) begin
      if (rst || start) begin
        enable[m] <= 1'b0;
      end else if (hit && field == 3'd0) begin
        enable[m] <= prm_data[24];
      end
    end

    for (genvar f = 0; f < FIELDS; f++) begin : gen_word
      erg_clock_gate u_word_gate (
        .clk(core_clk),
        .enable(hit && field == 3'(f)),
        .scan_en(scan_en),
        .gclk(word_clk[f])
      );
    end

    logic [PHASE_W-1:0]           phase_word;
    logic [PHASE_W-1:0]           step_word;
    logic [LEAK_TAPS*2*TAP_W-1:0] tap_words;

    always_ff @(posedge word_clk[0]) begin
      phase_word <= prm_data[PHASE_W-1:0];
    end

    always_ff @(posedge word_clk[1]) begin
      step_word <= prm_data[PHASE_W-1:0];
    end

    for (genvar i = 0; i < LEAK_TAPS; i++) begin : gen_tap
      logic [2*TAP_W-1:0] tap_word;

      always_ff @(posedge word_clk[2 + i]) begin
        tap_word <= prm_data[2*TAP_W-1:0];
      end

      assign tap_words[2 * TAP_W * i +: 2 * TAP_W] = tap_word;
    end

    assign start_phase[m] = phase_word;
    assign delay_step[m] = step_word;
    assign taps[m] = tap_words;
  end

endmodule
