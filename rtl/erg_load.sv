// Load of one data symbol into set A
module erg_load (
  input  logic        core_clk,
  input  logic        scan_en,
  input  logic        start,
  input  logic        valid,
  input  logic [15:0] sample_i,
  input  logic [15:0] sample_q,
  output logic        write_valid,
  output logic [9:0]  write_index,
  output logic [33:0] write_data
);

  // sample index
  logic       index_clk;
  logic [9:0] next_index;

  erg_clock_gate u_index_gate (
    .clk(core_clk),
    .enable(valid),
    .scan_en(scan_en),
    .gclk(index_clk)
  );

  always_ff @(posedge index_clk) begin
    next_index <= write_index + 10'd1;
  end

  // The port registers hold the sample, so the request leaves in the same cycle.
  assign write_valid = valid;
  assign write_index = start ? 10'd0 : next_index;
  assign write_data = {sample_i, 1'b0, sample_q, 1'b0};

endmodule
