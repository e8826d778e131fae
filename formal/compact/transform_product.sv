// A shared array in the transform against the released butterfly product
module transform_product
  import erg_pkg::*;
(
  input logic                   core_clk,
  input logic                   enable,
  input logic                   pass_select,
  input logic [2*(DATA_W+2)-1:0] a,
  input logic [2*TWIDDLE_W-1:0] b,
  input logic [1:0]             extra_shift
);

  localparam int U_W = DATA_W + 2;
  localparam int SHIFT_W = 2;
  localparam int EXACT_W = U_W + TWIDDLE_W + 2;
  localparam int LATENCY = 3;

  logic [2*DATA_W-1:0] released_y;
  logic [2*DATA_W-1:0] shared_y;

  erg_cmul #(
    .A_W(U_W),
    .B_W(TWIDDLE_W),
    .TERMS(1),
    .RND_SHIFT(TWIDDLE_W - 1),
    .SHIFT_W(SHIFT_W),
    .SAT_W(DATA_W)
  ) u_released (
    .core_clk(core_clk),
    .scan_en(1'b0),
    .enable(enable),
    .a(a),
    .b(b),
    .extra_shift(extra_shift),
    .y(released_y)
  );

  erg_cmul_shared #(
    .A_W(U_W),
    .B_W(TWIDDLE_W),
    .RND_SHIFT(TWIDDLE_W - 1),
    .SHIFT_W(SHIFT_W),
    .SAT_W(DATA_W),
    .EXACT_W(EXACT_W)
  ) u_shared (
    .core_clk(core_clk),
    .scan_en(1'b0),
    .enable(enable),
    .pass_select(pass_select),
    .a(a),
    .b(b),
    .extra_shift(extra_shift),
    .exact(),
    .y(shared_y)
  );

  // A product compares once its operands were taken in the transform. Pass
  // cycles may come between, since the arrays serve both.
  logic [LATENCY-1:0] transform_history;
  logic [1:0] edges = 2'd0;

  always_ff @(posedge core_clk) begin
    transform_history <= {transform_history[LATENCY-2:0], !pass_select};
    if (edges != 2'd3) begin
      edges <= edges + 2'd1;
    end
  end

  always_comb begin
    if (edges == 2'd3 && transform_history[LATENCY-1]) begin
      assert (shared_y == released_y);
    end
  end

endmodule
