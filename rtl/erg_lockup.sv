// Lockup latch of the cell library, open while clk is low
module erg_lockup (
  input  logic clk,
  input  logic d,
  output logic q
);

  DLLx1_ASAP7_75t_R u_latch (
    .CLK(clk),
    .D(d),
    .Q(q)
  );

endmodule
