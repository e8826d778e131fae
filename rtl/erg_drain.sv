// Drain of one echo symbol from set B, with its cyclic prefix.
// A counter of its own walks the 1,152 output samples m from the start
// pulse, so a later slot start cannot disturb it. Sample m reads time index
// (m - 128) mod 1024, which repeats the last 128 samples in front, and each
// word is rounded by one bit and saturated to 16 bits on its way out.
module erg_drain
  import erg_pkg::*;
(
  input  logic        core_clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        drain_start,
  output logic        read_valid,
  output logic [9:0]  read_index,
  input  logic [33:0] read_data,
  output logic        finished,
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q
);

  // output sample counter
  logic        active;
  logic        last;
  logic        count_clk;
  logic [10:0] position;

  assign last = position == 11'(SYMBOL_LEN - 1);

  always_ff @(posedge core_clk) begin
    if (rst) begin
      active <= 1'b0;
    end else if (drain_start) begin
      active <= 1'b1;
    end else if (last) begin
      active <= 1'b0;
    end
  end

  erg_clock_gate u_count_gate (
    .clk(core_clk),
    .enable(drain_start || active),
    .scan_en(scan_en),
    .gclk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (drain_start) begin
      position <= 11'd0;
    end else begin
      position <= position + 11'd1;
    end
  end

  // read request
  always_ff @(posedge core_clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= active;
    end
  end

  always_ff @(posedge count_clk) begin
    read_index <= {position[9:7] - 3'd1, position[6:0]};
  end

  // The clip flag of revision B0 is added in metal from these three nets, so
  // we keep them, and drain_valid runs on the free clock with a reset.
  (* keep *) logic drain_valid;
  (* keep *) logic saturate_i;
  (* keep *) logic saturate_q;

  // return valid, four cycles after the request
  logic [2:0] return_valid;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      return_valid <= 3'd0;
      drain_valid <= 1'b0;
    end else begin
      return_valid <= {return_valid[1:0], read_valid};
      drain_valid <= return_valid[2];
    end
  end

  // round and saturate
  logic [16:0] word_i;
  logic [16:0] word_q;
  logic [15:0] rounded_i;
  logic [15:0] rounded_q;
  logic [15:0] sample_i;
  logic [15:0] sample_q;

  assign word_i = read_data[33:17];
  assign word_q = read_data[16:0];
  assign rounded_i = word_i[16:1] + 16'(word_i[0]);
  assign rounded_q = word_q[16:1] + 16'(word_q[0]);

  // Only the largest word rounds past 16 bits, so the clamp acts there alone.
  assign saturate_i = word_i == 17'h0ffff;
  assign saturate_q = word_q == 17'h0ffff;
  assign sample_i = saturate_i ? 16'h7fff : rounded_i;
  assign sample_q = saturate_q ? 16'h7fff : rounded_q;

  // engine output registers
  logic out_clk;

  erg_clock_gate u_out_gate (
    .clk(core_clk),
    .enable(drain_valid || out_valid || rst),
    .scan_en(scan_en),
    .gclk(out_clk)
  );

  always_ff @(posedge core_clk) begin
    if (rst) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= drain_valid;
    end
  end

  always_ff @(posedge out_clk) begin
    if (rst || !drain_valid) begin
      out_i <= 16'd0;
      out_q <= 16'd0;
    end else begin
      out_i <= sample_i;
      out_q <= sample_q;
    end
  end

  assign finished = out_valid && !drain_valid;

endmodule
