// Reset synchronizer, synchronous chain of STAGES flops
module erg_reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst
);

  // No library scan flop has an asynchronous clear, so both the assertion
  // and the release of the reset travel the whole chain.
  logic [STAGES-1:0] chain;

  always_ff @(posedge clk) begin
    chain <= {chain[STAGES-2:0], rst_n_in};
  end

  assign rst = ~chain[STAGES-1];

endmodule
