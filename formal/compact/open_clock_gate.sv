// Clock gate for the proofs: the gated clock is the free clock.
module erg_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic scan_en,
  output logic gclk
);

  assign gclk = clk;

endmodule
