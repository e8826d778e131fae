// Registers of the top's ring node and the transfer of the target table.
// Software writes a staging table on the ring side and commits it into a
// committed copy, which a four-phase request and acknowledge hands to the
// core. The core captures the copy into its next table and makes it active
// at the next dealt symbol. Once out of a core reset, a core that holds no
// table asks for the copy again on one synchronized bit (wanted); the ring
// answers while no transfer is in progress. While the core is in reset it
// asks nothing, so a commit is taken and its request waits for the core.
module erg_target_table
  import erg_pkg::*;
(
  input  logic                                         ring_clk,
  input  logic                                         ring_rst,
  input  logic                                         reg_wr,
  input  logic [7:0]                                   reg_addr,
  input  logic [7:0]                                   reg_wdata,
  output logic [7:0]                                   reg_rdata,
  input  logic                                         core_clk,
  input  logic                                         core_rst,
  input  logic                                         ring_rst_core,
  input  logic                                         scan_en,
  input  logic                                         aligned,
  input  logic                                         deal,
  output logic                                         enable,
  output logic                                         activate,
  output logic [NUM_TARGETS-1:0]                       target_enable,
  output logic [NUM_TARGETS-1:0][PHASE_W-1:0]          delay_step,
  output logic [NUM_TARGETS-1:0][PHASE_W-1:0]          doppler_step,
  output logic [NUM_TARGETS-1:0][LEAK_TAPS*2*TAP_W-1:0] taps
);

  localparam logic [7:0] CTRL_ADDR = 8'h00;
  localparam logic [7:0] STATUS_ADDR = 8'h01;
  localparam logic [7:0] SCRATCH_ADDR = 8'h02;
  localparam int TARGET_BASE = 32'h20;
  localparam int TARGET_SIZE = 32;

  // entry of one target
  localparam int DELAY_LSB = 0;
  localparam int DOPPLER_LSB = PHASE_W;
  localparam int ENABLE_BIT = 2 * PHASE_W;
  localparam int TAPS_LSB = 2 * PHASE_W + 1;
  localparam int ENTRY_W = TAPS_LSB + LEAK_TAPS * 2 * TAP_W;

  // staging layout, by byte offset in a target's window
  function automatic int byte_width(int offset);
    if (offset < 6) begin
      return 8;
    end else if (offset == 6) begin
      return 1;
    end else if (offset >= 8 && offset < 8 + 4 * LEAK_TAPS) begin
      return offset % 2 == 0 ? 8 : TAP_W - 8;
    end
    return 0;
  endfunction

  // Tap i is {re, im} in the entry, but the window holds re first.
  function automatic int byte_lsb(int offset);
    int tap;
    int part;
    tap = (offset - 8) / 4;
    part = (offset - 8) % 4;
    if (offset < 3) begin
      return DELAY_LSB + 8 * offset;
    end else if (offset < 6) begin
      return DOPPLER_LSB + 8 * (offset - 3);
    end else if (offset == 6) begin
      return ENABLE_BIT;
    end else if (part < 2) begin
      return TAPS_LSB + 2 * TAP_W * tap + TAP_W + 8 * part;
    end
    return TAPS_LSB + 2 * TAP_W * tap + 8 * (part - 2);
  endfunction

  // ring-side controls
  logic       ctrl_enable;
  logic [7:0] scratch;
  logic       refused;
  logic       request;
  logic       committed_valid;
  logic       acknowledge_ring;
  logic       loaded_ring;
  logic       wanted_ring;
  logic       aligned_ring;
  logic       busy;
  logic       ctrl_write;
  logic       commit;
  logic       commit_accept;

  assign busy = request || acknowledge_ring;
  assign ctrl_write = reg_wr && reg_addr == CTRL_ADDR;
  assign commit = ctrl_write && reg_wdata[1];
  assign commit_accept = commit && !busy;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ctrl_enable <= 1'b0;
      scratch <= 8'd0;
      refused <= 1'b0;
      committed_valid <= 1'b0;
    end else begin
      if (ctrl_write) begin
        ctrl_enable <= reg_wdata[0];
      end
      if (reg_wr && reg_addr == SCRATCH_ADDR) begin
        scratch <= reg_wdata;
      end
      if (commit && busy) begin
        refused <= 1'b1;
      end else if (reg_wr && reg_addr == STATUS_ADDR) begin
        refused <= 1'b0;
      end
      if (commit_accept) begin
        committed_valid <= 1'b1;
      end
    end
  end

  // A core that has left reset without a table is answered from the
  // committed copy when no transfer is running.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      request <= 1'b0;
    end else if (commit_accept || (wanted_ring && committed_valid && !busy)) begin
      request <= 1'b1;
    end else if (acknowledge_ring) begin
      request <= 1'b0;
    end
  end

  // staging table
  logic [NUM_TARGETS-1:0][ENTRY_W-1:0] staging;
  logic [NUM_TARGETS-1:0][31:0][7:0]   staging_byte;
  logic [7:0]                          staging_wdata;

  assign staging_wdata = ring_rst ? 8'd0 : reg_wdata;

  for (genvar m = 0; m < NUM_TARGETS; m++) begin : g_target
    for (genvar k = 0; k < TARGET_SIZE; k++) begin : g_byte
      localparam int WIDTH = byte_width(k);
      localparam int LSB = byte_lsb(k);
      if (WIDTH > 0) begin : g_used
        logic             write;
        logic             byte_clk;
        logic [WIDTH-1:0] value;

        assign write = reg_wr && reg_addr == 8'(TARGET_BASE + TARGET_SIZE * m + k);

        erg_clock_gate u_gate (
          .clk(ring_clk),
          .enable(write || ring_rst),
          .scan_en(scan_en),
          .gclk(byte_clk)
        );

        always_ff @(posedge byte_clk) begin
          value <= staging_wdata[WIDTH-1:0];
        end

        assign staging[m][LSB +: WIDTH] = value;
        assign staging_byte[m][k] = 8'(value);
      end else begin : g_unused
        assign staging_byte[m][k] = 8'd0;
      end
    end
  end

  // committed copy, kept through a ring reset
  logic                                commit_clk;
  logic [NUM_TARGETS-1:0][ENTRY_W-1:0] committed;

  erg_clock_gate u_commit_gate (
    .clk(ring_clk),
    .enable(commit_accept),
    .scan_en(scan_en),
    .gclk(commit_clk)
  );

  always_ff @(posedge commit_clk) begin
    committed <= staging;
  end

  // register read
  logic [6:0] target_offset;
  logic       target_hit;

  assign target_offset = 7'(reg_addr - 8'(TARGET_BASE));
  assign target_hit = reg_addr >= 8'(TARGET_BASE) && reg_addr < 8'(TARGET_BASE + TARGET_SIZE * NUM_TARGETS);

  always_comb begin
    reg_rdata = 8'd0;
    if (reg_addr == CTRL_ADDR) begin
      reg_rdata = {7'd0, ctrl_enable};
    end else if (reg_addr == STATUS_ADDR) begin
      reg_rdata = {4'd0, refused, loaded_ring, busy, aligned_ring};
    end else if (reg_addr == SCRATCH_ADDR) begin
      reg_rdata = scratch;
    end else if (target_hit) begin
      reg_rdata = staging_byte[target_offset[6:5]][target_offset[4:0]];
    end
  end

  // crossings
  logic request_core;
  logic acknowledge;
  logic loaded;
  logic wanted;

  logic request_sync;
  logic enable_sync;

  erg_sync #(.WIDTH(2)) u_ring_to_core (
    .clk(core_clk),
    .d({request, ctrl_enable}),
    .q({request_sync, enable_sync})
  );

  assign request_core = request_sync && !ring_rst_core;
  assign enable = enable_sync && !ring_rst_core;

  erg_sync #(.WIDTH(4)) u_core_to_ring (
    .clk(ring_clk),
    .d({acknowledge, loaded, wanted, aligned}),
    .q({acknowledge_ring, loaded_ring, wanted_ring, aligned_ring})
  );

  // core-side handshake
  logic capture;
  logic next_valid;

  assign capture = request_core && !acknowledge;
  assign activate = deal && next_valid;

  // wanted is 0 in reset and from the capture on, and 1 between.
  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      acknowledge <= 1'b0;
      loaded <= 1'b0;
      wanted <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      acknowledge <= capture || (acknowledge && request_core);
      loaded <= loaded || capture;
      wanted <= !(loaded || capture);
      next_valid <= capture || (next_valid && !deal);
    end
  end

  // next table
  // Held-data crossing: the committed copy comes from ring_clk without
  // synchronizers. It is stable from before the request rises until the
  // acknowledge has fallen, so the capture never sees it change.
  logic                                capture_clk;
  logic [NUM_TARGETS-1:0][ENTRY_W-1:0] next_entry;

  erg_clock_gate u_capture_gate (
    .clk(core_clk),
    .enable(capture),
    .scan_en(scan_en),
    .gclk(capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    next_entry <= committed;
  end

  // active table
  logic active_clk;

  erg_clock_gate u_active_gate (
    .clk(core_clk),
    .enable(activate),
    .scan_en(scan_en),
    .gclk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    for (int m = 0; m < NUM_TARGETS; m++) begin
      delay_step[m] <= next_entry[m][DELAY_LSB +: PHASE_W];
      doppler_step[m] <= next_entry[m][DOPPLER_LSB +: PHASE_W];
      taps[m] <= next_entry[m][TAPS_LSB +: LEAK_TAPS * 2 * TAP_W];
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      target_enable <= '0;
    end else if (activate) begin
      for (int m = 0; m < NUM_TARGETS; m++) begin
        target_enable[m] <= next_entry[m][ENABLE_BIT];
      end
    end
  end

endmodule
