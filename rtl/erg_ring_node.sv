// One node of the register ring.
// Every byte is delayed by one ring cycle. A packet whose hop byte is 0 is
// served here, so its hop leaves as 255, cmd bit 0 is set, and the data byte
// is either written to the user's registers or replaced by the register read
// at the packet's address. Other hops are decremented, except 255.
module erg_ring_node (
  input  logic       ring_clk,
  input  logic       rst,
  input  logic [7:0] rx_data,
  input  logic       rx_frame,
  output logic [7:0] tx_data,
  output logic       tx_frame,
  output logic       reg_wr,
  output logic [7:0] reg_addr,
  output logic [7:0] reg_wdata,
  input  logic [7:0] reg_rdata
);

  // frame tracking
  // A frame already running when the reset releases is dropped to its end,
  // so that its tail never reaches the next node as a packet of its own.
  logic       discard;
  logic       in_frame;
  logic [2:0] position;
  logic       at_hop;
  logic       at_cmd;
  logic       at_addr;
  logic       at_data;

  always_ff @(posedge ring_clk) begin
    if (!rx_frame) begin
      discard <= 1'b0;
    end else if (rst) begin
      discard <= 1'b1;
    end
  end

  assign in_frame = rx_frame && !discard;

  always_ff @(posedge ring_clk) begin
    if (rst || !in_frame) begin
      position <= 3'd0;
    end else if (position != 3'd4) begin
      position <= position + 3'd1;
    end
  end

  assign at_hop = in_frame && position == 3'd0;
  assign at_cmd = in_frame && position == 3'd1;
  assign at_addr = in_frame && position == 3'd2;
  assign at_data = in_frame && position == 3'd3;

  // packet state
  logic serve;
  logic write;

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      serve <= 1'b0;
      write <= 1'b0;
    end else begin
      if (at_hop) begin
        serve <= rx_data == 8'd0;
      end
      if (at_cmd) begin
        write <= rx_data[7];
      end
    end
  end

  // outgoing byte
  logic [7:0] next_byte;

  always_comb begin
    next_byte = rx_data;
    if (at_hop && rx_data != 8'd255) begin
      next_byte = rx_data - 8'd1;
    end
    if (at_cmd && serve) begin
      next_byte = rx_data | 8'h01;
    end
    if (at_data && serve && !write) begin
      next_byte = reg_rdata;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      tx_frame <= 1'b0;
      tx_data <= 8'd0;
    end else begin
      tx_frame <= in_frame;
      tx_data <= in_frame ? next_byte : 8'd0;
    end
  end

  // register access
  always_ff @(posedge ring_clk) begin
    if (at_addr) begin
      reg_addr <= rx_data;
    end
    if (at_data) begin
      reg_wdata <= rx_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (rst) begin
      reg_wr <= 1'b0;
    end else begin
      reg_wr <= at_data && serve && write;
    end
  end

endmodule
