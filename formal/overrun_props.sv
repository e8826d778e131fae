// Properties for the overrun proof, bound into the RTL of the top

// Slot invariants of the top.
// We measure, for every engine, the cycles until the symbol timer can next
// deal it (distance), and show that a busy engine always finishes its slot
// before that deal reaches it. The lemmas make the property inductive, so
// the solver needs no depth near the 9,216-cycle slot.
module erg_slot_props
  import erg_pkg::*;
(
  input logic                   core_clk,
  input logic                   core_rst_n,
  input logic [1:0]             top_chain,
  input logic [7:0][1:0]        engine_chain,
  input logic [10:0]            position,
  input logic [2:0]             engine,
  input logic                   running,
  input logic                   skip,
  input logic                   pending,
  input logic [10:0]            pending_position,
  input logic [7:0]             first_start,
  input logic [7:0]             in_start,
  input logic [7:0]             start_q,
  input logic [7:0]             busy,
  input logic [7:0][13:0]       count
);

  localparam int LAST_POSITION = SYMBOL_LEN - 1;
  localparam int LAST_COUNT = DRAIN_START - 1;

  // power-on reset
  // The reset pin is held low for its minimum of 8 core_clk edges from the
  // start, and is free after that. The two-flop chains of the top and the
  // engines are flushed after the second edge, so every reset has acted
  // after the third.
  logic [3:0] edges = 4'd0;
  logic       armed;

  assign armed = edges >= 4'd3;

  always_ff @(posedge core_clk) begin
    if (edges != 4'd15) begin
      edges <= edges + 4'd1;
    end
  end

  always_comb begin
    if (edges < 4'd8) begin
      assume (!core_rst_n);
    end
  end

  // cycles to each engine's next deal
  // A skipped partial symbol belongs to engine 7, whose deal is then a
  // whole slot later if the skip covers its data start.
  logic [14:0]      phase;
  logic [7:0][15:0] distance;

  assign phase = 15'(engine) * 15'(SYMBOL_LEN) + 15'(position);

  always_comb begin
    for (int e = 0; e < NUM_ENGINES; e++) begin
      logic [15:0] target;
      target = 16'(e * SYMBOL_LEN + PREFIX_LEN);
      if (target >= 16'(phase)) begin
        distance[e] = target - 16'(phase);
      end else begin
        distance[e] = target + 16'(SLOT_LEN) - 16'(phase);
      end
      if (skip && e == 7 && position <= 11'(PREFIX_LEN)) begin
        distance[e] = distance[e] + 16'(SLOT_LEN);
      end
    end
  end

  // reset chains
  always_comb begin
    if (edges >= 4'd1 && edges <= 4'd8) begin
      assert (!top_chain[0]);
    end
    if (edges >= 4'd2 && edges <= 4'd9) begin
      assert (!top_chain[1]);
    end
    for (int e = 0; e < NUM_ENGINES; e++) begin
      if (edges >= 4'd1) begin
        assert (engine_chain[e][0] == top_chain[0]);
      end
      if (edges >= 4'd2) begin
        assert (engine_chain[e] == top_chain);
      end
    end
  end

  // timer state
  always_comb begin
    if (armed) begin
      assert (position <= 11'(LAST_POSITION));
      assert (!pending || pending_position <= 11'(LAST_POSITION));
      assert (running || (position == '0 && engine == '0));
      assert (!skip || (running && engine == 3'd7));
    end
  end

  // skipped partial symbol
  // A new alignment skips to its grid only after engine 0's slot has ended,
  // and nothing is dealt in the skip, so a stop there leaves every busy
  // engine clear of its next deal.
  always_comb begin
    if (armed && skip) begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        assert (!busy[e] || 32'(e * SYMBOL_LEN + PREFIX_LEN) + 32'(count[e]) >= LAST_COUNT - 2);
        assert (!first_start[e] && !in_start[e] && !start_q[e]);
      end
    end
  end

  // start pipeline and busy engines
  // A deal reaches the sequencer three cycles later (first_start, in_start,
  // start_q), and busy ends at count LAST_COUNT.
  always_comb begin
    if (armed) begin
      for (int e = 0; e < NUM_ENGINES; e++) begin
        assert (!busy[e] || count[e] <= 14'(LAST_COUNT));
        assert (!busy[e] || 32'(distance[e]) + 32'(count[e]) >= LAST_COUNT - 2);
        assert (!first_start[e] || distance[e] >= 16'(LAST_COUNT));
        assert (!in_start[e] || distance[e] >= 16'(LAST_COUNT - 1));
        assert (!start_q[e] || distance[e] >= 16'(LAST_COUNT - 2));
        assert (!first_start[e] || !busy[e] || count[e] >= 14'(LAST_COUNT - 1));
        assert (!in_start[e] || !busy[e] || count[e] >= 14'(LAST_COUNT));
        assert (!start_q[e] || !busy[e]);
        assert (!first_start[e] || !in_start[e]);
        assert (!first_start[e] || !start_q[e]);
        assert (!in_start[e] || !start_q[e]);
      end
    end
  end

endmodule

// Overrun bit of each engine, with the faulty clear beside it.
// The fault turns the bit's next value into overrun_event || (overrun &&
// sticky_clear). With overrun_event always 0, the correct bit follows
// overrun && !sticky_clear and the faulty one overrun && sticky_clear, so
// once both are 0 they stay 0 in every later cycle, whatever sticky_clear
// does. The correct bit is 0 after one cycle of sticky_clear, which the
// power-on reset gives (cleared), and the faulty bit is 0 after the first
// cycle without it (settled). From there on the two bits are equal, and
// since the bit reaches the ports only through the status read, no port
// can tell them apart. Before settled the faulty bit still holds its
// power-up value, because the power-on reset keeps sticky_clear high.
module erg_overrun_props (
  input logic core_clk,
  input logic sticky_clear,
  input logic overrun_event,
  input logic overrun
);

  logic armed;
  logic cleared = 1'b0;
  logic settled = 1'b0;
  logic faulty_overrun;

  assign armed = houlton_erg.u_slot_props.armed;

  always_ff @(posedge core_clk) begin
    cleared <= cleared || (armed && sticky_clear);
    settled <= settled || (cleared && !sticky_clear);
    faulty_overrun <= overrun_event || (faulty_overrun && sticky_clear);
  end

  always_comb begin
    if (armed) begin
      assert (!overrun_event);
    end
    if (cleared) begin
      assert (armed && !overrun);
    end
    if (settled) begin
      assert (cleared && !faulty_overrun);
      assert (faulty_overrun == overrun);
    end
  end

endmodule

bind houlton_erg erg_slot_props u_slot_props (
  .core_clk,
  .core_rst_n,
  .top_chain(u_core_reset.chain),
  .engine_chain({u_engine7.u_core_reset.chain, u_engine6.u_core_reset.chain,
                 u_engine5.u_core_reset.chain, u_engine4.u_core_reset.chain,
                 u_engine3.u_core_reset.chain, u_engine2.u_core_reset.chain,
                 u_engine1.u_core_reset.chain, u_engine0.u_core_reset.chain}),
  .position(u_symbol_timer.position),
  .engine(u_symbol_timer.engine),
  .running(u_symbol_timer.running),
  .skip(u_symbol_timer.skip),
  .pending(u_symbol_timer.pending),
  .pending_position(u_symbol_timer.pending_position),
  .first_start(u_capture_fanout.first_start),
  .in_start(u_capture_fanout.in_start),
  .start_q({u_engine7.start_q, u_engine6.start_q, u_engine5.start_q, u_engine4.start_q,
            u_engine3.start_q, u_engine2.start_q, u_engine1.start_q, u_engine0.start_q}),
  .busy({u_engine7.u_seq.busy, u_engine6.u_seq.busy, u_engine5.u_seq.busy,
         u_engine4.u_seq.busy, u_engine3.u_seq.busy, u_engine2.u_seq.busy,
         u_engine1.u_seq.busy, u_engine0.u_seq.busy}),
  .count({u_engine7.u_seq.count, u_engine6.u_seq.count, u_engine5.u_seq.count,
          u_engine4.u_seq.count, u_engine3.u_seq.count, u_engine2.u_seq.count,
          u_engine1.u_seq.count, u_engine0.u_seq.count})
);

bind erg_status erg_overrun_props u_overrun_props (
  .core_clk,
  .sticky_clear,
  .overrun_event,
  .overrun
);
