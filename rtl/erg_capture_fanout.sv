// Capture pins and the fan-out to the engines.
// The pin registers take the converter's sample with nothing in front of
// them. Two further stages carry the sample, the slot marks and the
// parameter words to every engine, so each engine sees its inputs three
// cycles after the pins. The second stage has one copy for each row of
// engines, since the two rows sit in different places.
module erg_capture_fanout
  import erg_pkg::*;
(
  input  logic                                   core_clk,
  input  logic                                   rst,
  input  logic [SAMPLE_W-1:0]                    cap_i,
  input  logic [SAMPLE_W-1:0]                    cap_q,
  input  logic                                   cap_valid,
  input  logic                                   cap_trigger,
  output logic                                   trigger,
  input  logic                                   deal,
  input  logic [2:0]                             deal_engine,
  input  logic                                   load_window,
  input  logic                                   word_valid,
  input  logic [2:0]                             word_engine,
  input  logic [2*TAP_W-1:0]                     word_data,
  output logic [NUM_ENGINES-1:0]                 in_start,
  output logic [NUM_ENGINES-1:0]                 in_valid,
  output logic [NUM_ENGINES-1:0][SAMPLE_W-1:0]   in_i,
  output logic [NUM_ENGINES-1:0][SAMPLE_W-1:0]   in_q,
  output logic [NUM_ENGINES-1:0]                 prm_valid,
  output logic [NUM_ENGINES-1:0][2*TAP_W-1:0]    prm_data
);

  localparam int ROW_LEN = NUM_ENGINES / 2;

  // pin registers
  logic [SAMPLE_W-1:0] pin_i;
  logic [SAMPLE_W-1:0] pin_q;
  logic                pin_valid;
  logic                pin_trigger;

  always_ff @(posedge core_clk) begin
    pin_i <= cap_i;
    pin_q <= cap_q;
    pin_valid <= cap_valid;
    pin_trigger <= cap_trigger;
  end

  assign trigger = pin_trigger;

  // first stage
  logic [SAMPLE_W-1:0]    first_i;
  logic [SAMPLE_W-1:0]    first_q;
  logic [2*TAP_W-1:0]     first_word;
  logic [NUM_ENGINES-1:0] first_start;
  logic [NUM_ENGINES-1:0] first_valid;
  logic [NUM_ENGINES-1:0] first_word_valid;

  always_ff @(posedge core_clk) begin
    first_i <= pin_valid ? pin_i : '0;
    first_q <= pin_valid ? pin_q : '0;
    first_word <= word_data;
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      first_start <= '0;
      first_valid <= '0;
      first_word_valid <= '0;
    end else begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        first_start[e] <= deal && deal_engine == 3'(e);
        first_valid[e] <= load_window && deal_engine == 3'(e);
        first_word_valid[e] <= word_valid && word_engine == 3'(e);
      end
    end
  end

  // second stage, one data copy per row
  (* keep *) logic [1:0][SAMPLE_W-1:0] row_i;
  (* keep *) logic [1:0][SAMPLE_W-1:0] row_q;
  (* keep *) logic [1:0][2*TAP_W-1:0]  row_word;

  always_ff @(posedge core_clk) begin
    for (int r = 0; r < 2; r++) begin
      row_i[r] <= first_i;
      row_q[r] <= first_q;
      row_word[r] <= first_word;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      in_start <= '0;
      in_valid <= '0;
      prm_valid <= '0;
    end else begin
      in_start <= first_start;
      in_valid <= first_valid;
      prm_valid <= first_word_valid;
    end
  end

  for (genvar e = 0; e < NUM_ENGINES; e++) begin : g_engine
    assign in_i[e] = row_i[e / ROW_LEN];
    assign in_q[e] = row_q[e / ROW_LEN];
    assign prm_data[e] = row_word[e / ROW_LEN];
  end

endmodule
