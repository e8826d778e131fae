// Behavioural model of the library's latch that is open while CLK is low
module DLLx1_ASAP7_75t_R (
  input  CLK,
  input  D,
  output Q
);

  reg state;

  always_latch begin
    if (!CLK) begin
      state = D;
    end
  end

  assign Q = state;

endmodule
