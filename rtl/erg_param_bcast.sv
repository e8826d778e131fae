// Parameter words of each dealt symbol.
// From the deal the words go out one a cycle, target by target, first the
// enable with the start phase, then the delay step and the taps. The engine
// that takes the symbol sees the first word at slot count PRM_START.
// The start phase of the next target is asked for while the words of the
// current one go out. A disabled target's words are all zero.
module erg_param_bcast
  import erg_pkg::*;
(
  input  logic                                          core_clk,
  input  logic                                          rst,
  input  logic                                          deal,
  input  logic [2:0]                                    deal_engine,
  input  logic [NUM_TARGETS-1:0]                        target_enable,
  input  logic [NUM_TARGETS-1:0][PHASE_W-1:0]           delay_step,
  input  logic [NUM_TARGETS-1:0][LEAK_TAPS*2*TAP_W-1:0] taps,
  input  logic [PHASE_W-1:0]                            start_phase,
  output logic [$clog2(NUM_TARGETS)-1:0]                phase_target,
  output logic                                          word_valid,
  output logic [2:0]                                    word_engine,
  output logic [2*TAP_W-1:0]                            word_data
);

  localparam int FIELDS = LEAK_TAPS + 2;
  localparam int FIELD_W = $clog2(FIELDS);
  localparam int TARGET_W = $clog2(NUM_TARGETS);

  // The words pass the fan-out's two stages after this module's output
  // register, so the first is formed PRM_START - 1 cycles after the deal.
  localparam int WAIT_W = $clog2(PRM_START);
  localparam logic [WAIT_W-1:0] WAIT_LAST = WAIT_W'(PRM_START - 3);

  // word sequence
  logic [TARGET_W-1:0] target;
  logic                waiting;
  logic [WAIT_W-1:0]   wait_count;
  logic                emitting;
  logic [FIELD_W-1:0]  field;
  logic [2:0]          engine;
  logic                last_field;

  assign last_field = field == FIELD_W'(FIELDS - 1);

  always_ff @(posedge core_clk) begin
    if (rst) begin
      waiting <= 1'b0;
      emitting <= 1'b0;
    end else if (deal) begin
      waiting <= 1'b1;
      emitting <= 1'b0;
    end else if (waiting) begin
      waiting <= wait_count != WAIT_LAST;
      emitting <= wait_count == WAIT_LAST;
    end else if (emitting && last_field && target == TARGET_W'(NUM_TARGETS - 1)) begin
      emitting <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (deal) begin
      wait_count <= '0;
      engine <= deal_engine;
    end else if (waiting) begin
      wait_count <= wait_count + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (waiting) begin
      target <= '0;
      field <= '0;
    end else if (emitting) begin
      target <= last_field ? target + 1'b1 : target;
      field <= last_field ? '0 : field + 1'b1;
    end
  end

  assign phase_target = emitting ? target + 1'b1 : '0;

  // word forming
  logic [2**FIELD_W-1:0][2*TAP_W-1:0] field_word;
  logic [2*TAP_W-1:0]                 word;

  always_comb begin
    field_word = '0;
    field_word[0] = (2 * TAP_W)'({1'b1, start_phase});
    field_word[1] = (2 * TAP_W)'(delay_step[target]);
    for (int i = 0; i < LEAK_TAPS; i++) begin
      field_word[2 + i] = taps[target][2 * TAP_W * i +: 2 * TAP_W];
    end
  end

  assign word = target_enable[target] ? field_word[field] : '0;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= emitting;
    end
  end

  always_ff @(posedge core_clk) begin
    word_data <= word;
    word_engine <= engine;
  end

endmodule
