// Simulation model of the 256 x 34 single-port SRAM macro
module fakeram7_256x34 (
  output reg [33:0] rd_out,
  input      [7:0]  addr_in,
  input             we_in,
  input      [33:0] wd_in,
  input             clk,
  input             ce_in
);

  reg [33:0] memory [0:255];

  // A write replaces the word, and the read port returns the word held
  // before the edge, also in a write cycle. Without an access rd_out holds.
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= memory[addr_in];
      if (we_in) begin
        memory[addr_in] <= wd_in;
      end
    end
  end

endmodule
