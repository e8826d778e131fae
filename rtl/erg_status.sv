// STATUS and SCRATCH registers of the engine's ring node.
// The sticky bits live in the core domain and are read through per-bit
// synchronizers on the ring clock. A write of STATUS flips a toggle that
// crosses to the core domain and becomes a one-cycle clear pulse there, and a
// sticky event in the cycle of the pulse wins.
module erg_status (
  input  logic       core_clk,
  input  logic       core_rst,
  input  logic       ring_reset,
  input  logic       ring_clk,
  input  logic       ring_rst,
  input  logic       busy,
  input  logic       done_event,
  input  logic       overrun_event,
  input  logic       reg_wr,
  input  logic [7:0] reg_addr,
  input  logic [7:0] reg_wdata,
  output logic [7:0] reg_rdata
);

  localparam logic [7:0] STATUS_ADDR = 8'h00;
  localparam logic [7:0] SCRATCH_ADDR = 8'h01;

  // ring-side writes
  logic       clear_toggle;
  logic [7:0] scratch;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      clear_toggle <= 1'b0;
      scratch <= 8'd0;
    end else if (reg_wr) begin
      if (reg_addr == STATUS_ADDR) begin
        clear_toggle <= !clear_toggle;
      end
      if (reg_addr == SCRATCH_ADDR) begin
        scratch <= reg_wdata;
      end
    end
  end

  // clear pulse in the core domain
  logic core_toggle;
  logic seen_toggle;

  (* keep *) logic clear_pulse;
  (* keep *) logic sticky_clear;

  erg_sync #(
    .WIDTH(1)
  ) u_clear_sync (
    .clk(core_clk),
    .d(clear_toggle),
    .q(core_toggle)
  );

  always_ff @(posedge core_clk) begin
    seen_toggle <= core_toggle;
  end

  assign clear_pulse = core_toggle != seen_toggle;
  assign sticky_clear = clear_pulse || core_rst || ring_reset;

  // sticky bits, set wins
  logic done;
  logic overrun;

  always_ff @(posedge core_clk) begin
    done <= done_event || (done && !sticky_clear);
    overrun <= overrun_event || (overrun && !sticky_clear);
  end

  // Bit 3 is the clip flag of revision B0. Its synchronizer is built now
  // from a kept constant, so that the flag can be connected in metal.
  (* keep *) logic clip;

  assign clip = 1'b0;

  // status read on the ring clock
  logic [3:0] ring_status;

  erg_sync #(
    .WIDTH(4)
  ) u_status_sync (
    .clk(ring_clk),
    .d({clip, overrun, done, busy}),
    .q(ring_status)
  );

  always_comb begin
    case (reg_addr)
      STATUS_ADDR: reg_rdata = {4'd0, ring_status};
      SCRATCH_ADDR: reg_rdata = scratch;
      default: reg_rdata = 8'd0;
    endcase
  end

endmodule
