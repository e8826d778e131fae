// Symbol timer.
// The timer counts core cycles in symbols of SYMBOL_LEN samples from an
// alignment taken from cap_trigger and deals the symbols to the engines in
// turn, marking the cycle whose pin sample is data sample 0 and the load
// window that follows. An accepted trigger becomes a pending alignment with
// a position counter of its own. It takes effect at once when no slot is
// running and otherwise when engine 0's slot ends, so no engine ever starts
// a slot less than SLOT_LEN cycles after its previous one. A symbol is dealt
// at its first data sample; one that the timer no longer deals, because it
// became unaligned, starts no slot, so engine 0's slot ends at that
// symbol's boundary, and a new alignment that is left before its first
// deal starts none either.
module erg_symbol_timer
  import erg_pkg::*;
(
  input  logic       core_clk,
  input  logic       rst,
  input  logic       enable,
  input  logic       trigger,
  output logic       aligned,
  output logic       deal,
  output logic [2:0] deal_engine,
  output logic       load_window
);

  localparam int POSITION_W = $clog2(SYMBOL_LEN);
  localparam logic [POSITION_W-1:0] LAST_POSITION = POSITION_W'(SYMBOL_LEN - 1);
  localparam logic [POSITION_W-1:0] DATA_POSITION = POSITION_W'(PREFIX_LEN);

  // slot state
  logic [POSITION_W-1:0] position;
  logic [2:0]            engine;
  logic                  running;
  logic                  skip;
  logic                  loading;
  logic                  pending;
  logic [POSITION_W-1:0] pending_position;

  // trigger acceptance
  logic accept;
  logic held;
  logic boundary;
  logic ended;
  logic apply;
  logic [POSITION_W-1:0] start_position;

  logic accept_any;

  erg_trigger_accept u_accept (
    .trigger(trigger),
    .enable(enable),
    .held(held),
    .accept_any(accept_any),
    .accept(accept)
  );

  // A0 takes no trigger while an accepted one waits.
  assign held = aligned || pending;

  // Engine 0's slot ends at its next symbol's boundary. Unaligned, the timer
  // deals that symbol no more, so from the boundary to its deal cycle the
  // slot has ended and the count stops. It stops as well in the partial
  // symbol that a new alignment skips, since nothing has been dealt there.
  assign boundary = running && position == '0 && engine == 3'd0;
  assign ended = running && !aligned && (skip || (engine == 3'd0 && position <= DATA_POSITION));
  assign apply = (accept && (!running || boundary || ended)) || (pending && enable && (boundary || ended));
  assign start_position = accept ? '0 : pending_position;

  // pending alignment
  always_ff @(posedge core_clk) begin
    if (rst) begin
      pending <= 1'b0;
    end else begin
      pending <= enable && !apply && (accept || pending);
    end
  end

  always_ff @(posedge core_clk) begin
    if (accept) begin
      pending_position <= POSITION_W'(1);
    end else if (pending) begin
      pending_position <= pending_position == LAST_POSITION ? '0 : pending_position + 1'b1;
    end
  end

  // state of this cycle after an alignment takes effect
  logic [POSITION_W-1:0] current_position;
  logic [2:0]            current_engine;
  logic                  current_skip;
  logic                  counting;
  logic                  symbol_end;

  // A new alignment that does not start in this cycle leaves a partial
  // symbol that belongs to no engine, so it is skipped up to the next start.
  always_comb begin
    current_position = position;
    current_engine = engine;
    current_skip = skip;
    if (apply) begin
      current_position = start_position;
      current_engine = start_position == '0 ? 3'd0 : 3'd7;
      current_skip = start_position != '0;
    end
  end

  assign counting = apply || (running && !ended);
  assign symbol_end = current_position == LAST_POSITION;

  // slot counters
  always_ff @(posedge core_clk) begin
    if (rst) begin
      position <= '0;
      engine <= 3'd0;
      skip <= 1'b0;
    end else if (counting) begin
      position <= symbol_end ? '0 : current_position + 1'b1;
      engine <= symbol_end ? current_engine + 3'd1 : current_engine;
      skip <= current_skip && !symbol_end;
    end else begin
      // a stopped count rests at engine 0's boundary
      position <= '0;
      engine <= 3'd0;
      skip <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (rst) begin
      running <= 1'b0;
      aligned <= 1'b0;
    end else begin
      running <= counting;
      aligned <= apply || (aligned && enable);
    end
  end

  // deal and load window
  assign deal = aligned && running && !skip && position == DATA_POSITION;
  assign deal_engine = engine;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      loading <= 1'b0;
    end else begin
      loading <= deal || (loading && !symbol_end);
    end
  end

  assign load_window = deal || loading;

endmodule
