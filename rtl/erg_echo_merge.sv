// Echo merge.
// Each engine's output is taken into a register of its own, cleared where
// the engine is not valid, then OR-combined per row of engines and once more
// into the pin registers, three stages for every engine. The drains never
// overlap, which the assertion checks, so the OR selects by out_valid alone.
module erg_echo_merge
  import erg_pkg::*;
(
  input  logic                                 core_clk,
  input  logic                                 rst,
  input  logic [NUM_ENGINES-1:0]               out_valid,
  input  logic [NUM_ENGINES-1:0][SAMPLE_W-1:0] out_i,
  input  logic [NUM_ENGINES-1:0][SAMPLE_W-1:0] out_q,
  output logic                                 echo_valid,
  output logic [SAMPLE_W-1:0]                  echo_i,
  output logic [SAMPLE_W-1:0]                  echo_q
);

  localparam int ROW_LEN = NUM_ENGINES / 2;

  // one engine at a time
  // The check starts once a reset has been held for three cycles, since a
  // run may start from any state, and a random synchronizer can raise the
  // reset for two cycles without the engines seeing it. The flags feed the
  // check alone, so synthesis drops them.
  logic [1:0] reset_run = 2'd0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!rst) begin
      reset_run <= 2'd0;
    end else if (reset_run != 2'd3) begin
      reset_run <= reset_run + 2'd1;
    end
    if (reset_run == 2'd3) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge core_clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1) (out_valid & (out_valid - 1'b1)) == '0);

  // engine stage
  logic [NUM_ENGINES-1:0]               engine_valid;
  logic [NUM_ENGINES-1:0][SAMPLE_W-1:0] engine_i;
  logic [NUM_ENGINES-1:0][SAMPLE_W-1:0] engine_q;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      engine_valid <= '0;
    end else begin
      engine_valid <= out_valid;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      engine_i[e] <= out_valid[e] ? out_i[e] : '0;
      engine_q[e] <= out_valid[e] ? out_q[e] : '0;
    end
  end

  // row stage
  logic [1:0]               row_valid;
  logic [1:0][SAMPLE_W-1:0] row_i;
  logic [1:0][SAMPLE_W-1:0] row_q;
  logic [1:0][SAMPLE_W-1:0] merged_i;
  logic [1:0][SAMPLE_W-1:0] merged_q;

  always_comb begin
    merged_i = '0;
    merged_q = '0;
    for (int e = 0; e < NUM_ENGINES; e++) begin
      merged_i[e / ROW_LEN] = merged_i[e / ROW_LEN] | engine_i[e];
      merged_q[e / ROW_LEN] = merged_q[e / ROW_LEN] | engine_q[e];
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      row_valid <= '0;
    end else begin
      row_valid[0] <= |engine_valid[0 +: ROW_LEN];
      row_valid[1] <= |engine_valid[ROW_LEN +: ROW_LEN];
    end
  end

  always_ff @(posedge core_clk) begin
    row_i <= merged_i;
    row_q <= merged_q;
  end

  // pin registers
  // The pin data is cleared by the pin's own valid as well, because in the
  // first cycle of a reset the row stage may still hold a sample.
  logic pin_valid_next;

  assign pin_valid_next = !rst && row_valid != 2'b00;

  always_ff @(posedge core_clk) begin
    echo_valid <= pin_valid_next;
    echo_i <= pin_valid_next ? row_i[0] | row_i[1] : '0;
    echo_q <= pin_valid_next ? row_q[0] | row_q[1] : '0;
  end

endmodule
