// One echo engine, hardened once and placed eight times: the compact derivative,
// whose butterfly product arrays also compute the target passes' leakage kernel.
// An engine loads a data symbol into set A, transforms it, applies the four
// targets in the frequency domain, transforms back and drains the echo with
// its prefix, all on the fixed slot schedule of its sequencer. Its registers
// sit on a node of the register ring.
module erg_engine
  import erg_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  // ring
  input  logic [7:0]  ring_rx_data,
  input  logic        ring_rx_frame,
  output logic [7:0]  ring_tx_data,
  output logic        ring_tx_frame,

  // test
  input  logic        scan_en,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out,

  // symbol in
  input  logic        in_start,
  input  logic        in_valid,
  input  logic [15:0] in_i,
  input  logic [15:0] in_q,
  input  logic        prm_valid,
  input  logic [27:0] prm_data,

  // echo out
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  // The chains are stitched in the layout.
  assign scan_out = 5'd0;

  // resets
  logic core_rst;
  logic ring_rst;
  logic ring_reset_core;

  erg_reset_sync u_core_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .rst(core_rst)
  );

  erg_reset_sync u_ring_reset (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .rst(ring_rst)
  );

  erg_reset_sync u_ring_reset_core (
    .clk(core_clk),
    .rst_n_in(ring_rst_n),
    .rst(ring_reset_core)
  );

  // port registers
  logic        start_q;
  logic        valid_q;
  logic        prm_valid_q;
  logic        sample_clk;
  logic        prm_clk;
  logic [15:0] sample_i;
  logic [15:0] sample_q;
  logic [27:0] prm_data_q;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      start_q <= 1'b0;
      valid_q <= 1'b0;
      prm_valid_q <= 1'b0;
    end else begin
      start_q <= in_start;
      valid_q <= in_valid;
      prm_valid_q <= prm_valid;
    end
  end

  erg_clock_gate u_sample_gate (
    .clk(core_clk),
    .enable(in_valid),
    .scan_en(scan_en),
    .gclk(sample_clk)
  );

  always_ff @(posedge sample_clk) begin
    sample_i <= in_i;
    sample_q <= in_q;
  end

  erg_clock_gate u_prm_gate (
    .clk(core_clk),
    .enable(prm_valid),
    .scan_en(scan_en),
    .gclk(prm_clk)
  );

  always_ff @(posedge prm_clk) begin
    prm_data_q <= prm_data;
  end

  // load
  logic        load_valid;
  logic [9:0]  load_index;
  logic [33:0] load_data;

  erg_load u_load (
    .core_clk(core_clk),
    .scan_en(scan_en),
    .start(start_q),
    .valid(valid_q),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .write_valid(load_valid),
    .write_index(load_index),
    .write_data(load_data)
  );

  // target parameters
  logic [NUM_TARGETS-1:0]                        target_enable;
  logic [NUM_TARGETS-1:0][PHASE_W-1:0]           target_start_phase;
  logic [NUM_TARGETS-1:0][PHASE_W-1:0]           target_delay_step;
  logic [NUM_TARGETS-1:0][LEAK_TAPS*2*TAP_W-1:0] target_taps;

  erg_param_regs u_param_regs (
    .core_clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .start(start_q),
    .prm_valid(prm_valid_q),
    .prm_data(prm_data_q),
    .enable(target_enable),
    .start_phase(target_start_phase),
    .delay_step(target_delay_step),
    .taps(target_taps)
  );

  // sequencer
  logic                         busy;
  logic                         overrun;
  logic                         xfm_valid;
  logic [2:0]                   xfm_stage;
  logic                         xfm_inverse;
  logic [7:0]                   xfm_bfly;
  logic                         xfm_window;
  logic                         pass_start;
  logic                         pass_first;
  logic                         pass_window;
  logic                         prm_enable;
  logic [PHASE_W-1:0]           prm_start_phase;
  logic [PHASE_W-1:0]           prm_delay_step;
  logic [LEAK_TAPS*2*TAP_W-1:0] prm_taps;
  logic                         drain_start;

  erg_engine_seq u_seq (
    .core_clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .start(start_q),
    .busy(busy),
    .overrun(overrun),
    .xfm_valid(xfm_valid),
    .xfm_stage(xfm_stage),
    .xfm_inverse(xfm_inverse),
    .xfm_bfly(xfm_bfly),
    .xfm_window(xfm_window),
    .pass_start(pass_start),
    .pass_first(pass_first),
    .pass_window(pass_window),
    .target_enable(target_enable),
    .target_start_phase(target_start_phase),
    .target_delay_step(target_delay_step),
    .target_taps(target_taps),
    .prm_enable(prm_enable),
    .prm_start_phase(prm_start_phase),
    .prm_delay_step(prm_delay_step),
    .prm_taps(prm_taps),
    .drain_start(drain_start)
  );

  // butterfly and twiddles
  logic                   tw_req_valid;
  logic [2:0]             tw_stage;
  logic                   tw_inverse;
  logic [7:0]             tw_bfly;
  logic [2*TWIDDLE_W-1:0] tw_w1;
  logic [2*TWIDDLE_W-1:0] tw_w2;
  logic [2*TWIDDLE_W-1:0] tw_w3;
  logic [135:0]           xfm_rd_data;
  logic                   xfm_wr_valid;
  logic [2:0]             xfm_wr_stage;
  logic [7:0]             xfm_wr_bfly;
  logic [135:0]           xfm_wr_data;

  // kernel on the shared arrays
  logic                         pass_busy;
  logic [LEAK_TAPS*2*DATA_W-1:0] kernel_window;
  logic [2*DATA_W-1:0]          kernel;

  erg_bfly4_shared u_bfly4 (
    .core_clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .req_valid(xfm_valid),
    .req_stage(xfm_stage),
    .req_inverse(xfm_inverse),
    .req_bfly(xfm_bfly),
    .in_data(xfm_rd_data),
    .tw_req_valid(tw_req_valid),
    .tw_stage(tw_stage),
    .tw_inverse(tw_inverse),
    .tw_bfly(tw_bfly),
    .tw_w1(tw_w1),
    .tw_w2(tw_w2),
    .tw_w3(tw_w3),
    .out_valid(xfm_wr_valid),
    .out_stage(xfm_wr_stage),
    .out_bfly(xfm_wr_bfly),
    .out_data(xfm_wr_data),
    .pass_busy(pass_busy),
    .window(kernel_window),
    .kernel(kernel)
  );

  logic                     ph_req_valid;
  logic [PHASOR_ADDR_W-1:0] ph_addr;
  logic [2*PHASOR_W-1:0]    ph_value;

  erg_twiddle_shared u_twiddle (
    .core_clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .tw_req_valid(tw_req_valid),
    .tw_stage(tw_stage),
    .tw_inverse(tw_inverse),
    .tw_bfly(tw_bfly),
    .tw_w1(tw_w1),
    .tw_w2(tw_w2),
    .tw_w3(tw_w3),
    .ph_req_valid(ph_req_valid),
    .ph_addr(ph_addr),
    .ph_value(ph_value),
    .pass_busy(pass_busy),
    .taps(prm_taps)
  );

  // target pass
  logic        spec_rd_valid;
  logic [9:0]  spec_rd_bin;
  logic [33:0] spec_rd_data;
  logic        acc_rd_valid;
  logic [9:0]  acc_rd_bin;
  logic [33:0] acc_rd_data;
  logic        acc_wr_valid;
  logic [9:0]  acc_wr_bin;
  logic [33:0] acc_wr_data;

  erg_target_pass_shared u_target_pass (
    .core_clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .pass_start(pass_start),
    .pass_first(pass_first),
    .prm_enable(prm_enable),
    .prm_start_phase(prm_start_phase),
    .prm_delay_step(prm_delay_step),
    .spec_rd_valid(spec_rd_valid),
    .spec_rd_bin(spec_rd_bin),
    .spec_rd_data(spec_rd_data),
    .acc_rd_valid(acc_rd_valid),
    .acc_rd_bin(acc_rd_bin),
    .acc_rd_data(acc_rd_data),
    .acc_wr_valid(acc_wr_valid),
    .acc_wr_bin(acc_wr_bin),
    .acc_wr_data(acc_wr_data),
    .ph_req_valid(ph_req_valid),
    .ph_addr(ph_addr),
    .ph_value(ph_value),
    .pass_busy(pass_busy),
    .window(kernel_window),
    .kernel(kernel)
  );

  // drain
  logic        drain_rd_valid;
  logic [9:0]  drain_rd_index;
  logic [33:0] drain_rd_data;
  logic        drain_finished;

  erg_drain u_drain (
    .core_clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .drain_start(drain_start),
    .read_valid(drain_rd_valid),
    .read_index(drain_rd_index),
    .read_data(drain_rd_data),
    .finished(drain_finished),
    .out_valid(out_valid),
    .out_i(out_i),
    .out_q(out_q)
  );

  // crossbar
  logic [7:0]   bank_access;
  logic [7:0]   bank_write;
  logic [63:0]  bank_address;
  logic [271:0] bank_wdata;
  logic [271:0] bank_rdata;

  erg_xbar u_xbar (
    .core_clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .load_valid(load_valid),
    .load_index(load_index),
    .load_data(load_data),
    .xfm_rd_valid(xfm_valid),
    .xfm_rd_stage(xfm_stage),
    .xfm_rd_bfly(xfm_bfly),
    .xfm_rd_data(xfm_rd_data),
    .xfm_window(xfm_window),
    .xfm_wr_valid(xfm_wr_valid),
    .xfm_wr_stage(xfm_wr_stage),
    .xfm_wr_bfly(xfm_wr_bfly),
    .xfm_wr_data(xfm_wr_data),
    .pass_window(pass_window),
    .spec_rd_valid(spec_rd_valid),
    .spec_rd_bin(spec_rd_bin),
    .spec_rd_data(spec_rd_data),
    .acc_rd_valid(acc_rd_valid),
    .acc_rd_bin(acc_rd_bin),
    .acc_rd_data(acc_rd_data),
    .acc_wr_valid(acc_wr_valid),
    .acc_wr_bin(acc_wr_bin),
    .acc_wr_data(acc_wr_data),
    .drain_rd_valid(drain_rd_valid),
    .drain_rd_index(drain_rd_index),
    .drain_rd_data(drain_rd_data),
    .bank_access(bank_access),
    .bank_write(bank_write),
    .bank_address(bank_address),
    .bank_wdata(bank_wdata),
    .bank_rdata(bank_rdata)
  );

  // set A
  erg_sram_256x34 u_bank_a0 (
    .core_clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .access(bank_access[0]),
    .write(bank_write[0]),
    .address(bank_address[0 +: 8]),
    .wdata(bank_wdata[0 +: 34]),
    .rdata(bank_rdata[0 +: 34])
  );

  erg_sram_256x34 u_bank_a1 (
    .core_clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .access(bank_access[1]),
    .write(bank_write[1]),
    .address(bank_address[8 +: 8]),
    .wdata(bank_wdata[34 +: 34]),
    .rdata(bank_rdata[34 +: 34])
  );

  erg_sram_256x34 u_bank_a2 (
    .core_clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .access(bank_access[2]),
    .write(bank_write[2]),
    .address(bank_address[16 +: 8]),
    .wdata(bank_wdata[68 +: 34]),
    .rdata(bank_rdata[68 +: 34])
  );

  erg_sram_256x34 u_bank_a3 (
    .core_clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .access(bank_access[3]),
    .write(bank_write[3]),
    .address(bank_address[24 +: 8]),
    .wdata(bank_wdata[102 +: 34]),
    .rdata(bank_rdata[102 +: 34])
  );

  // set B
  erg_sram_256x34 u_bank_b0 (
    .core_clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .access(bank_access[4]),
    .write(bank_write[4]),
    .address(bank_address[32 +: 8]),
    .wdata(bank_wdata[136 +: 34]),
    .rdata(bank_rdata[136 +: 34])
  );

  erg_sram_256x34 u_bank_b1 (
    .core_clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .access(bank_access[5]),
    .write(bank_write[5]),
    .address(bank_address[40 +: 8]),
    .wdata(bank_wdata[170 +: 34]),
    .rdata(bank_rdata[170 +: 34])
  );

  erg_sram_256x34 u_bank_b2 (
    .core_clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .access(bank_access[6]),
    .write(bank_write[6]),
    .address(bank_address[48 +: 8]),
    .wdata(bank_wdata[204 +: 34]),
    .rdata(bank_rdata[204 +: 34])
  );

  erg_sram_256x34 u_bank_b3 (
    .core_clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .access(bank_access[7]),
    .write(bank_write[7]),
    .address(bank_address[56 +: 8]),
    .wdata(bank_wdata[238 +: 34]),
    .rdata(bank_rdata[238 +: 34])
  );

  // status and ring node
  logic       reg_wr;
  logic [7:0] reg_addr;
  logic [7:0] reg_wdata;
  logic [7:0] reg_rdata;

  erg_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .rst(ring_rst),
    .rx_data(ring_rx_data),
    .rx_frame(ring_rx_frame),
    .tx_data(ring_tx_data),
    .tx_frame(ring_tx_frame),
    .reg_wr(reg_wr),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  erg_status u_status (
    .core_clk(core_clk),
    .core_rst(core_rst),
    .ring_reset(ring_reset_core),
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .busy(busy),
    .done_event(drain_finished),
    .overrun_event(overrun),
    .reg_wr(reg_wr),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

endmodule
