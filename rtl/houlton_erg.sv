// HOULTON-ERG top level.
// The capture pins feed a symbol timer that deals whole symbols to the eight
// engines in turn, together with each symbol's parameter words from the
// active target table. The engines' echoes are merged onto the echo pins,
// and the register ring runs from the top's node through the engines.
module houlton_erg
  import erg_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic [15:0] cap_i,
  input  logic [15:0] cap_q,
  input  logic        cap_valid,
  input  logic        cap_trigger,
  output logic [15:0] echo_i,
  output logic [15:0] echo_q,
  output logic        echo_valid,
  input  logic [7:0]  ring_rx_data,
  input  logic        ring_rx_frame,
  output logic [7:0]  ring_tx_data,
  output logic        ring_tx_frame,
  input  logic        scan_en,
  input  logic [4:0]  scan_in,
  output logic [4:0]  scan_out
);

  // resets
  logic core_rst;
  logic ring_rst;
  logic node_rst;

  erg_reset_sync #(.STAGES(2)) u_core_reset (
    .clk(core_clk),
    .rst_n_in(core_rst_n),
    .rst(core_rst)
  );

  erg_reset_sync #(.STAGES(2)) u_ring_reset (
    .clk(ring_clk),
    .rst_n_in(ring_rst_n),
    .rst(ring_rst)
  );

  // The top's node leaves reset four ring cycles after the engines' nodes,
  // so that the first byte it forwards finds every engine node running.
  // It enters reset with the rest of the ring, though, or it would serve a
  // packet while the table registers are already held.
  logic node_hold;

  erg_reset_sync #(.STAGES(4)) u_node_reset (
    .clk(ring_clk),
    .rst_n_in(!ring_rst),
    .rst(node_hold)
  );

  assign node_rst = ring_rst || node_hold;

  // The core ignores the ring's request while the ring is held in reset,
  // because the request is only known once the ring's own reset has acted.
  logic ring_rst_core;

  erg_reset_sync #(.STAGES(2)) u_ring_reset_core (
    .clk(core_clk),
    .rst_n_in(ring_rst_n),
    .rst(ring_rst_core)
  );

  // ring node and registers
  logic [8:0][7:0] ring_data;
  logic [8:0]      ring_frame;
  logic            reg_wr;
  logic [7:0]      reg_addr;
  logic [7:0]      reg_wdata;
  logic [7:0]      reg_rdata;

  erg_ring_node u_ring_node (
    .ring_clk(ring_clk),
    .rst(node_rst),
    .rx_data(ring_rx_data),
    .rx_frame(ring_rx_frame),
    .tx_data(ring_data[0]),
    .tx_frame(ring_frame[0]),
    .reg_wr(reg_wr),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata)
  );

  logic                                          enable;
  logic                                          aligned;
  logic                                          deal;
  logic [2:0]                                    deal_engine;
  logic                                          load_window;
  logic                                          activate;
  logic [NUM_TARGETS-1:0]                        target_enable;
  logic [NUM_TARGETS-1:0][PHASE_W-1:0]           delay_step;
  logic [NUM_TARGETS-1:0][PHASE_W-1:0]           doppler_step;
  logic [NUM_TARGETS-1:0][LEAK_TAPS*2*TAP_W-1:0] taps;

  erg_target_table u_target_table (
    .ring_clk(ring_clk),
    .ring_rst(ring_rst),
    .reg_wr(reg_wr),
    .reg_addr(reg_addr),
    .reg_wdata(reg_wdata),
    .reg_rdata(reg_rdata),
    .core_clk(core_clk),
    .core_rst(core_rst),
    .ring_rst_core(ring_rst_core),
    .scan_en(scan_en),
    .aligned(aligned),
    .deal(deal),
    .enable(enable),
    .activate(activate),
    .target_enable(target_enable),
    .delay_step(delay_step),
    .doppler_step(doppler_step),
    .taps(taps)
  );

  // symbol timing
  logic trigger;

  erg_symbol_timer u_symbol_timer (
    .core_clk(core_clk),
    .rst(core_rst),
    .enable(enable),
    .trigger(trigger),
    .aligned(aligned),
    .deal(deal),
    .deal_engine(deal_engine),
    .load_window(load_window)
  );

  // parameter words
  logic [$clog2(NUM_TARGETS)-1:0] phase_target;
  logic [PHASE_W-1:0]             start_phase;
  logic                           word_valid;
  logic [2:0]                     word_engine;
  logic [2*TAP_W-1:0]             word_data;

  erg_doppler u_doppler (
    .core_clk(core_clk),
    .rst(core_rst),
    .scan_en(scan_en),
    .deal(deal),
    .activate(activate),
    .doppler_step(doppler_step),
    .delay_step(delay_step),
    .select(phase_target),
    .start_phase(start_phase)
  );

  erg_param_bcast u_param_bcast (
    .core_clk(core_clk),
    .rst(core_rst),
    .deal(deal),
    .deal_engine(deal_engine),
    .target_enable(target_enable),
    .delay_step(delay_step),
    .taps(taps),
    .start_phase(start_phase),
    .phase_target(phase_target),
    .word_valid(word_valid),
    .word_engine(word_engine),
    .word_data(word_data)
  );

  // capture and fan-out
  logic [NUM_ENGINES-1:0]               in_start;
  logic [NUM_ENGINES-1:0]               in_valid;
  logic [NUM_ENGINES-1:0][SAMPLE_W-1:0] in_i;
  logic [NUM_ENGINES-1:0][SAMPLE_W-1:0] in_q;
  logic [NUM_ENGINES-1:0]               prm_valid;
  logic [NUM_ENGINES-1:0][2*TAP_W-1:0]  prm_data;

  erg_capture_fanout u_capture_fanout (
    .core_clk(core_clk),
    .rst(core_rst),
    .cap_i(cap_i),
    .cap_q(cap_q),
    .cap_valid(cap_valid),
    .cap_trigger(cap_trigger),
    .trigger(trigger),
    .deal(deal),
    .deal_engine(deal_engine),
    .load_window(load_window),
    .word_valid(word_valid),
    .word_engine(word_engine),
    .word_data(word_data),
    .in_start(in_start),
    .in_valid(in_valid),
    .in_i(in_i),
    .in_q(in_q),
    .prm_valid(prm_valid),
    .prm_data(prm_data)
  );

  // engines
  logic [NUM_ENGINES-1:0]               out_valid;
  logic [NUM_ENGINES-1:0][SAMPLE_W-1:0] out_i;
  logic [NUM_ENGINES-1:0][SAMPLE_W-1:0] out_q;
  logic [NUM_ENGINES:1][4:0]            scan_chain;
  logic [NUM_ENGINES-1:0][4:0]          scan_into;

  // The engines' chains are joined in ring order here and stitched to the
  // top's own chains in the layout. Each hand-over from one engine's clock
  // tree to the next passes a lockup latch, which holds the shifted bit
  // while the launching clock is high.
  assign scan_into[0] = scan_in;

  for (genvar engine = 1; engine < NUM_ENGINES; engine++) begin : g_lockup
    for (genvar chain = 0; chain < 5; chain++) begin : g_chain
      erg_lockup u_lockup (
        .clk(chain == 4 ? ring_clk : core_clk),
        .d(scan_chain[engine][chain]),
        .q(scan_into[engine][chain])
      );
    end
  end

  erg_engine u_engine0 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_start(in_start[0]),
    .in_valid(in_valid[0]),
    .in_i(in_i[0]),
    .in_q(in_q[0]),
    .prm_valid(prm_valid[0]),
    .prm_data(prm_data[0]),
    .out_valid(out_valid[0]),
    .out_i(out_i[0]),
    .out_q(out_q[0]),
    .ring_rx_data(ring_data[0]),
    .ring_rx_frame(ring_frame[0]),
    .ring_tx_data(ring_data[1]),
    .ring_tx_frame(ring_frame[1]),
    .scan_en(scan_en),
    .scan_in(scan_into[0]),
    .scan_out(scan_chain[1])
  );

  erg_engine u_engine1 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_start(in_start[1]),
    .in_valid(in_valid[1]),
    .in_i(in_i[1]),
    .in_q(in_q[1]),
    .prm_valid(prm_valid[1]),
    .prm_data(prm_data[1]),
    .out_valid(out_valid[1]),
    .out_i(out_i[1]),
    .out_q(out_q[1]),
    .ring_rx_data(ring_data[1]),
    .ring_rx_frame(ring_frame[1]),
    .ring_tx_data(ring_data[2]),
    .ring_tx_frame(ring_frame[2]),
    .scan_en(scan_en),
    .scan_in(scan_into[1]),
    .scan_out(scan_chain[2])
  );

  erg_engine u_engine2 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_start(in_start[2]),
    .in_valid(in_valid[2]),
    .in_i(in_i[2]),
    .in_q(in_q[2]),
    .prm_valid(prm_valid[2]),
    .prm_data(prm_data[2]),
    .out_valid(out_valid[2]),
    .out_i(out_i[2]),
    .out_q(out_q[2]),
    .ring_rx_data(ring_data[2]),
    .ring_rx_frame(ring_frame[2]),
    .ring_tx_data(ring_data[3]),
    .ring_tx_frame(ring_frame[3]),
    .scan_en(scan_en),
    .scan_in(scan_into[2]),
    .scan_out(scan_chain[3])
  );

  erg_engine u_engine3 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_start(in_start[3]),
    .in_valid(in_valid[3]),
    .in_i(in_i[3]),
    .in_q(in_q[3]),
    .prm_valid(prm_valid[3]),
    .prm_data(prm_data[3]),
    .out_valid(out_valid[3]),
    .out_i(out_i[3]),
    .out_q(out_q[3]),
    .ring_rx_data(ring_data[3]),
    .ring_rx_frame(ring_frame[3]),
    .ring_tx_data(ring_data[4]),
    .ring_tx_frame(ring_frame[4]),
    .scan_en(scan_en),
    .scan_in(scan_into[3]),
    .scan_out(scan_chain[4])
  );

  erg_engine u_engine4 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_start(in_start[4]),
    .in_valid(in_valid[4]),
    .in_i(in_i[4]),
    .in_q(in_q[4]),
    .prm_valid(prm_valid[4]),
    .prm_data(prm_data[4]),
    .out_valid(out_valid[4]),
    .out_i(out_i[4]),
    .out_q(out_q[4]),
    .ring_rx_data(ring_data[4]),
    .ring_rx_frame(ring_frame[4]),
    .ring_tx_data(ring_data[5]),
    .ring_tx_frame(ring_frame[5]),
    .scan_en(scan_en),
    .scan_in(scan_into[4]),
    .scan_out(scan_chain[5])
  );

  erg_engine u_engine5 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_start(in_start[5]),
    .in_valid(in_valid[5]),
    .in_i(in_i[5]),
    .in_q(in_q[5]),
    .prm_valid(prm_valid[5]),
    .prm_data(prm_data[5]),
    .out_valid(out_valid[5]),
    .out_i(out_i[5]),
    .out_q(out_q[5]),
    .ring_rx_data(ring_data[5]),
    .ring_rx_frame(ring_frame[5]),
    .ring_tx_data(ring_data[6]),
    .ring_tx_frame(ring_frame[6]),
    .scan_en(scan_en),
    .scan_in(scan_into[5]),
    .scan_out(scan_chain[6])
  );

  erg_engine u_engine6 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_start(in_start[6]),
    .in_valid(in_valid[6]),
    .in_i(in_i[6]),
    .in_q(in_q[6]),
    .prm_valid(prm_valid[6]),
    .prm_data(prm_data[6]),
    .out_valid(out_valid[6]),
    .out_i(out_i[6]),
    .out_q(out_q[6]),
    .ring_rx_data(ring_data[6]),
    .ring_rx_frame(ring_frame[6]),
    .ring_tx_data(ring_data[7]),
    .ring_tx_frame(ring_frame[7]),
    .scan_en(scan_en),
    .scan_in(scan_into[6]),
    .scan_out(scan_chain[7])
  );

  erg_engine u_engine7 (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .in_start(in_start[7]),
    .in_valid(in_valid[7]),
    .in_i(in_i[7]),
    .in_q(in_q[7]),
    .prm_valid(prm_valid[7]),
    .prm_data(prm_data[7]),
    .out_valid(out_valid[7]),
    .out_i(out_i[7]),
    .out_q(out_q[7]),
    .ring_rx_data(ring_data[7]),
    .ring_rx_frame(ring_frame[7]),
    .ring_tx_data(ring_data[8]),
    .ring_tx_frame(ring_frame[8]),
    .scan_en(scan_en),
    .scan_in(scan_into[7]),
    .scan_out(scan_chain[8])
  );

  assign scan_out = 5'd0;

  // ring output register
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      ring_tx_data <= 8'd0;
      ring_tx_frame <= 1'b0;
    end else begin
      ring_tx_data <= ring_data[8];
      ring_tx_frame <= ring_frame[8];
    end
  end

  // echo merge
  erg_echo_merge u_echo_merge (
    .core_clk(core_clk),
    .rst(core_rst),
    .out_valid(out_valid),
    .out_i(out_i),
    .out_q(out_q),
    .echo_valid(echo_valid),
    .echo_i(echo_i),
    .echo_q(echo_q)
  );

endmodule
