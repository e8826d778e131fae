// Bank crossbar of the two sample sets, A (banks 0 to 3) and B (banks 4 to 7).
// Each requester gives a sample index, and we place index i in bank
// (digit sum of i) mod 4 at address i >> 2, merge the requests of every bank
// for its macro-pin registers and rotate the read data back into lanes.
// Read data reaches its requester four cycles after the request, and a write
// is taken by the macro two cycles after it.
module erg_xbar (
  input  logic           core_clk,
  input  logic           rst,
  input  logic           scan_en,

  // load, set A at index n
  input  logic           load_valid,
  input  logic [9:0]     load_index,
  input  logic [33:0]    load_data,

  // transform read, from the stage's source set
  input  logic           xfm_rd_valid,
  input  logic [2:0]     xfm_rd_stage,
  input  logic [7:0]     xfm_rd_bfly,
  output logic [135:0]   xfm_rd_data,

  // transform write, to the stage's destination set
  input  logic           xfm_window,
  input  logic           xfm_wr_valid,
  input  logic [2:0]     xfm_wr_stage,
  input  logic [7:0]     xfm_wr_bfly,
  input  logic [135:0]   xfm_wr_data,

  // target pass, spectrum in set B, accumulator in set A
  input  logic           pass_window,
  input  logic           spec_rd_valid,
  input  logic [9:0]     spec_rd_bin,
  output logic [33:0]    spec_rd_data,
  input  logic           acc_rd_valid,
  input  logic [9:0]     acc_rd_bin,
  output logic [33:0]    acc_rd_data,
  input  logic           acc_wr_valid,
  input  logic [9:0]     acc_wr_bin,
  input  logic [33:0]    acc_wr_data,

  // drain, set B at index rev(n)
  input  logic           drain_rd_valid,
  input  logic [9:0]     drain_rd_index,
  output logic [33:0]    drain_rd_data,

  // banks a0 to a3, then b0 to b3
  output logic [7:0]     bank_access,
  output logic [7:0]     bank_write,
  output logic [63:0]    bank_address,
  output logic [271:0]   bank_wdata,
  input  logic [271:0]   bank_rdata
);

  // index maps
  function automatic logic [1:0] digit_sum(input logic [9:0] index);
    digit_sum = index[9:8] + index[7:6] + index[5:4] + index[3:2] + index[1:0];
  endfunction

  function automatic logic [7:0] reversed_address(input logic [7:0] index);
    reversed_address = {index[1:0], index[3:2], index[5:4], index[7:6]};
  endfunction

  // Input j of butterfly b in stage s is b with digit j inserted at 4 - s.
  function automatic logic [7:0] butterfly_address(input logic [7:0] bfly, input logic [2:0] stage, input logic [1:0] lane);
    case (stage)
      3'd0: butterfly_address = {lane, bfly[7:2]};
      3'd1: butterfly_address = {bfly[7:6], lane, bfly[5:2]};
      3'd2: butterfly_address = {bfly[7:4], lane, bfly[3:2]};
      3'd3: butterfly_address = {bfly[7:2], lane};
      default: butterfly_address = bfly;
    endcase
  endfunction

  // transform read

  // checks armed after a reset
  // The flags feed the assertions alone, so synthesis drops them.
  logic [1:0] reset_run = 2'd0;
  logic       reset_seen = 1'b0;

  always_ff @(posedge core_clk) begin
    if (!rst) begin
      reset_run <= 2'd0;
    end else if (reset_run != 2'd3) begin
      reset_run <= reset_run + 2'd1;
    end
    if (reset_run == 2'd3) begin
      reset_seen <= 1'b1;
    end
  end

  logic       xfm_rd_set_b;
  logic [1:0] xfm_rd_sum;
  logic       xfm_rd_a;
  logic       xfm_rd_b;

  assign xfm_rd_set_b = xfm_rd_stage[0];
  assign xfm_rd_sum = digit_sum({2'b00, xfm_rd_bfly});
  assign xfm_rd_a = xfm_rd_valid && !xfm_rd_set_b;
  assign xfm_rd_b = xfm_rd_valid && xfm_rd_set_b;

  // transform write
  logic       xfm_wr_set_b;
  logic [1:0] xfm_wr_sum;
  logic       xfm_wr_a;
  logic       xfm_wr_b;

  assign xfm_wr_set_b = !xfm_wr_stage[0];
  assign xfm_wr_sum = digit_sum({2'b00, xfm_wr_bfly});
  assign xfm_wr_a = xfm_wr_valid && xfm_window && !xfm_wr_set_b;
  assign xfm_wr_b = xfm_wr_valid && xfm_window && xfm_wr_set_b;

  // pass and drain requests
  logic       spec_valid;
  logic       acc_rd_ok;
  logic       acc_wr_ok;
  logic [1:0] load_bank;
  logic [1:0] spec_bank;
  logic [1:0] acc_rd_bank;
  logic [1:0] acc_wr_bank;
  logic [1:0] drain_bank;
  logic [7:0] spec_address;
  logic [7:0] drain_address;

  assign spec_valid = spec_rd_valid && pass_window;
  assign acc_rd_ok = acc_rd_valid && pass_window;
  assign acc_wr_ok = acc_wr_valid && pass_window;
  assign load_bank = digit_sum(load_index);
  assign spec_bank = digit_sum(spec_rd_bin);
  assign acc_rd_bank = digit_sum(acc_rd_bin);
  assign acc_wr_bank = digit_sum(acc_wr_bin);
  assign drain_bank = digit_sum(drain_rd_index);
  assign spec_address = reversed_address(spec_rd_bin[7:0]);
  assign drain_address = reversed_address(drain_rd_index[7:0]);

  // per-bank requests
  for (genvar k = 0; k < 4; k++) begin : gen_bank
    logic [1:0]  rd_lane;
    logic [1:0]  wr_lane;
    logic [7:0]  rd_address;
    logic [7:0]  wr_address;
    logic [33:0] wr_data;

    assign rd_lane = 2'(k) - xfm_rd_sum;
    assign wr_lane = 2'(k) - xfm_wr_sum;
    assign rd_address = butterfly_address(xfm_rd_bfly, xfm_rd_stage, rd_lane);
    assign wr_address = butterfly_address(xfm_wr_bfly, xfm_wr_stage, wr_lane);
    assign wr_data = xfm_wr_data[34 * wr_lane +: 34];

    // set A
    logic hit_load;
    logic hit_acc_rd;
    logic hit_acc_wr;

    assign hit_load = load_valid && load_bank == 2'(k);
    assign hit_acc_rd = acc_rd_ok && acc_rd_bank == 2'(k);
    assign hit_acc_wr = acc_wr_ok && acc_wr_bank == 2'(k);

    assign bank_access[k] = hit_load || xfm_rd_a || xfm_wr_a || hit_acc_rd || hit_acc_wr;
    assign bank_write[k] = hit_load || xfm_wr_a || hit_acc_wr;
    assign bank_address[8 * k +: 8] = ({8{hit_load}} & load_index[9:2])
                                    | ({8{xfm_rd_a}} & rd_address)
                                    | ({8{xfm_wr_a}} & wr_address)
                                    | ({8{hit_acc_rd}} & acc_rd_bin[9:2])
                                    | ({8{hit_acc_wr}} & acc_wr_bin[9:2]);
    assign bank_wdata[34 * k +: 34] = ({34{hit_load}} & load_data)
                                    | ({34{xfm_wr_a}} & wr_data)
                                    | ({34{hit_acc_wr}} & acc_wr_data);

    // set B
    logic hit_spec;
    logic hit_drain;

    assign hit_spec = spec_valid && spec_bank == 2'(k);
    assign hit_drain = drain_rd_valid && drain_bank == 2'(k);

    assign bank_access[4 + k] = xfm_rd_b || xfm_wr_b || hit_spec || hit_drain;
    assign bank_write[4 + k] = xfm_wr_b;
    assign bank_address[8 * (4 + k) +: 8] = ({8{xfm_rd_b}} & rd_address)
                                          | ({8{xfm_wr_b}} & wr_address)
                                          | ({8{hit_spec}} & spec_address)
                                          | ({8{hit_drain}} & drain_address);
    assign bank_wdata[34 * (4 + k) +: 34] = wr_data;

    // The phases are placed so that no bank ever sees two requests. The
    // checks wait for a reset held for three cycles, since a run may start
    // from any state.
    logic [4:0] requests_a;
    logic [3:0] requests_b;

    assign requests_a = {hit_load, xfm_rd_a, xfm_wr_a, hit_acc_rd, hit_acc_wr};
    assign requests_b = {xfm_rd_b, xfm_wr_b, hit_spec, hit_drain};

    bank_a_single : assert property (@(posedge core_clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1)
      (requests_a & (requests_a - 5'd1)) == 5'd0);
    bank_b_single : assert property (@(posedge core_clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1)
      (requests_b & (requests_b - 4'd1)) == 4'd0);
  end

  // lane of each read return, as {set, bank}
  logic [3:0]      lane_valid;
  logic [3:0][2:0] lane_select;

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      lane_valid[j] = xfm_rd_valid;
      lane_select[j] = {3{xfm_rd_valid}} & {xfm_rd_set_b, xfm_rd_sum + 2'(j)};
    end
    lane_valid[0] = xfm_rd_valid || spec_valid || drain_rd_valid;
    lane_select[0] = lane_select[0]
                   | ({3{spec_valid}} & {1'b1, spec_bank})
                   | ({3{drain_rd_valid}} & {1'b1, drain_bank});
    lane_valid[1] = xfm_rd_valid || acc_rd_ok;
    lane_select[1] = lane_select[1] | ({3{acc_rd_ok}} & {1'b0, acc_rd_bank});
  end

  lane0_single : assert property (@(posedge core_clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1)
    xfm_rd_valid + spec_valid + drain_rd_valid <= 2'd1);
  lane1_single : assert property (@(posedge core_clk) disable iff (rst !== 1'b0 || reset_seen !== 1'b1)
    !(xfm_rd_valid && acc_rd_ok));

  // return pipeline, matching pin register, access and read register
  logic [2:0][3:0]      return_valid;
  logic [2:0][3:0][2:0] return_select;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      return_valid <= '0;
    end else begin
      return_valid <= {return_valid[1:0], lane_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    return_select <= {return_select[1:0], lane_select};
  end

  // read rotator
  logic [3:0][33:0] lane_data;

  for (genvar j = 0; j < 4; j++) begin : gen_lane
    logic        lane_clk;
    logic [33:0] data;

    erg_clock_gate u_lane_gate (
      .clk(core_clk),
      .enable(return_valid[2][j]),
      .scan_en(scan_en),
      .gclk(lane_clk)
    );

    always_ff @(posedge lane_clk) begin
      data <= bank_rdata[34 * return_select[2][j] +: 34];
    end

    assign lane_data[j] = data;
  end

  assign xfm_rd_data = lane_data;
  assign spec_rd_data = lane_data[0];
  assign drain_rd_data = lane_data[0];
  assign acc_rd_data = lane_data[1];

endmodule
