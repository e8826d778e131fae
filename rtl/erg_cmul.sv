// Pipelined sum of TERMS complex products a_k b_k, rounded once and saturated.
// Each b component is split into a signed upper and an unsigned lower half, so
// the first stage holds half-height partial products. The next stages add the
// exact products and the rounding constant, then shift by the extra amount and clamp.
module erg_cmul
  import erg_pkg::*;
#(
  parameter int A_W = DATA_W,
  parameter int B_W = TWIDDLE_W,
  parameter int TERMS = 1,
  parameter int RND_SHIFT = TWIDDLE_W - 1,
  parameter int SHIFT_W = 2,
  parameter int SAT_W = DATA_W
) (
  input  logic                   core_clk,
  input  logic                   scan_en,
  input  logic                   enable,
  input  logic [TERMS*2*A_W-1:0] a,
  input  logic [TERMS*2*B_W-1:0] b,
  input  logic [SHIFT_W-1:0]     extra_shift,
  output logic [2*SAT_W-1:0]     y
);

  function automatic int bits_for(int count);
    int bits;
    bits = 0;
    while ((1 << bits) < count) begin
      bits++;
    end
    return bits;
  endfunction

  localparam int LOW_W = B_W / 2;
  localparam int HIGH_W = B_W - LOW_W;
  localparam int HIGH_PRODUCT_W = A_W + HIGH_W;
  localparam int LOW_PRODUCT_W = A_W + LOW_W;
  localparam int TERM_W = A_W + B_W + 1;
  localparam int SUM_W = TERM_W + bits_for(TERMS) + 1;
  localparam int ROUNDED_W = SUM_W - RND_SHIFT;

  typedef logic signed [ROUNDED_W-1:0] rounded_t;

  logic gclk;

  erg_clock_gate u_gate (
    .clk(core_clk),
    .enable(enable),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // operands, index 0 real, 1 imaginary
  logic signed [A_W-1:0] a_part [TERMS][2];
  logic signed [HIGH_W-1:0] b_high [TERMS][2];
  logic signed [LOW_W:0] b_low [TERMS][2];

  always_comb begin
    for (int k = 0; k < TERMS; k++) begin
      for (int part = 0; part < 2; part++) begin
        a_part[k][part] = a[2*A_W*k + A_W*(1-part) +: A_W];
        b_high[k][part] = b[2*B_W*k + B_W*(1-part) + LOW_W +: HIGH_W];
        b_low[k][part] = {1'b0, b[2*B_W*k + B_W*(1-part) +: LOW_W]};
      end
    end
  end

  // stage 1, half-height partial products
  // product index 0 ar br, 1 ai bi, 2 ar bi, 3 ai br
  logic signed [HIGH_PRODUCT_W-1:0] high_product [TERMS][4];
  logic signed [LOW_PRODUCT_W-1:0] low_product [TERMS][4];
  logic [SHIFT_W-1:0] shift_1;

  always_ff @(posedge gclk) begin
    for (int k = 0; k < TERMS; k++) begin
      high_product[k][0] <= HIGH_PRODUCT_W'(a_part[k][0] * b_high[k][0]);
      high_product[k][1] <= HIGH_PRODUCT_W'(a_part[k][1] * b_high[k][1]);
      high_product[k][2] <= HIGH_PRODUCT_W'(a_part[k][0] * b_high[k][1]);
      high_product[k][3] <= HIGH_PRODUCT_W'(a_part[k][1] * b_high[k][0]);
      low_product[k][0] <= LOW_PRODUCT_W'(a_part[k][0] * b_low[k][0]);
      low_product[k][1] <= LOW_PRODUCT_W'(a_part[k][1] * b_low[k][1]);
      low_product[k][2] <= LOW_PRODUCT_W'(a_part[k][0] * b_low[k][1]);
      low_product[k][3] <= LOW_PRODUCT_W'(a_part[k][1] * b_low[k][0]);
    end
    shift_1 <= extra_shift;
  end

  // exact term sums
  logic signed [TERM_W-1:0] term_sum [TERMS][2];

  always_comb begin
    for (int k = 0; k < TERMS; k++) begin
      term_sum[k][0] = ((TERM_W'(high_product[k][0]) - TERM_W'(high_product[k][1])) <<< LOW_W)
                       + TERM_W'(low_product[k][0]) - TERM_W'(low_product[k][1]);
      term_sum[k][1] = ((TERM_W'(high_product[k][2]) + TERM_W'(high_product[k][3])) <<< LOW_W)
                       + TERM_W'(low_product[k][2]) + TERM_W'(low_product[k][3]);
    end
  end

  function automatic logic signed [SUM_W-1:0] round_constant(logic [SHIFT_W-1:0] shift);
    return SUM_W'(1) <<< (RND_SHIFT + int'(shift) - 1);
  endfunction

  function automatic logic [SAT_W-1:0] saturate(rounded_t value);
    if (value > rounded_t'((1 << (SAT_W - 1)) - 1)) begin
      return {1'b0, {(SAT_W - 1){1'b1}}};
    end
    if (value < -rounded_t'(1 << (SAT_W - 1))) begin
      return {1'b1, {(SAT_W - 1){1'b0}}};
    end
    return value[SAT_W-1:0];
  endfunction

  // rounded sums, index 0 real, 1 imaginary
  logic signed [SUM_W-1:0] total [2];
  rounded_t rounded [2];
  logic [SHIFT_W-1:0] shift_last;

  if (TERMS == 1) begin : g_single

    // stage 2, rounding
    always_comb begin
      for (int part = 0; part < 2; part++) begin
        total[part] = SUM_W'(term_sum[0][part]) + round_constant(shift_1);
      end
    end

    always_ff @(posedge gclk) begin
      for (int part = 0; part < 2; part++) begin
        rounded[part] <= rounded_t'(total[part] >>> RND_SHIFT);
      end
      shift_last <= shift_1;
    end

  end else begin : g_sum

    // stage 2, one exact sum per term
    logic signed [TERM_W-1:0] term_register [TERMS][2];
    logic [SHIFT_W-1:0] shift_2;

    always_ff @(posedge gclk) begin
      term_register <= term_sum;
      shift_2 <= shift_1;
    end

    // stage 3, sum of the terms and rounding
    always_comb begin
      for (int part = 0; part < 2; part++) begin
        total[part] = round_constant(shift_2);
        for (int k = 0; k < TERMS; k++) begin
          total[part] = total[part] + SUM_W'(term_register[k][part]);
        end
      end
    end

    always_ff @(posedge gclk) begin
      for (int part = 0; part < 2; part++) begin
        rounded[part] <= rounded_t'(total[part] >>> RND_SHIFT);
      end
      shift_last <= shift_2;
    end

  end

  // last stage, extra shift and clamp
  always_ff @(posedge gclk) begin
    y <= {saturate(rounded[0] >>> shift_last), saturate(rounded[1] >>> shift_last)};
  end

endmodule
