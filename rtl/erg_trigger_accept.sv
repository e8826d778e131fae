// Trigger acceptance of the symbol timer.
// Revision A0 accepts a trigger only while the timer is unaligned and holds
// no accepted alignment (held); revision B0 accepts every trigger while
// enabled. Synthesis keeps this module's boundary, so both terms stand as
// nets of their own in the A0 layout, and B0 moves the accept net's loads
// onto accept_any in metal alone.
module erg_trigger_accept (
  input  logic trigger,
  input  logic enable,
  input  logic held,
  output logic accept_any,
  output logic accept
);

  assign accept_any = trigger && enable;
  assign accept = accept_any && !held;

endmodule
