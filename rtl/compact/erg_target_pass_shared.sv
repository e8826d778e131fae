// One target pass over the spectrum in the compact engine, read in signed-frequency
// order with LEAK_HALF extra reads at each band edge. Each read is turned by the ramp
// phasor of its phase, the leakage kernel sums LEAK_TAPS neighbours on the
// butterfly's shared product arrays (window out, kernel back), and the result is
// added into the accumulator bin, written ACC_LAG cycles after the read of that bin.
module erg_target_pass_shared
  import erg_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      rst,
  input  logic                      scan_en,

  // pass control and target parameters
  input  logic                      pass_start,
  input  logic                      pass_first,
  input  logic                      prm_enable,
  input  logic [PHASE_W-1:0]        prm_start_phase,
  input  logic [PHASE_W-1:0]        prm_delay_step,

  // spectrum read
  output logic                      spec_rd_valid,
  output logic [9:0]                spec_rd_bin,
  input  logic [2*DATA_W-1:0]       spec_rd_data,

  // accumulator read and write
  output logic                      acc_rd_valid,
  output logic [9:0]                acc_rd_bin,
  input  logic [2*DATA_W-1:0]       acc_rd_data,
  output logic                      acc_wr_valid,
  output logic [9:0]                acc_wr_bin,
  output logic [2*DATA_W-1:0]       acc_wr_data,

  // ramp phasor
  output logic                      ph_req_valid,
  output logic [PHASOR_ADDR_W-1:0]  ph_addr,
  input  logic [2*PHASOR_W-1:0]     ph_value,

  // leakage kernel on the shared arrays, KERNEL_SHARED_LAT cycles from window to kernel
  output logic                      pass_busy,
  output logic [LEAK_TAPS*2*DATA_W-1:0] window,
  input  logic [2*DATA_W-1:0]       kernel
);

  // The shared arrays add an operand register stage and a three-term adder
  // stage to the kernel's four and round and clamp with the adder's output,
  // one stage more in all; Y's delay takes one less, so the read-to-write-back
  // lag and the bank schedule stay those of the released engine.
  localparam int KERNEL_SHARED_LAT = KERNEL_LAT + 1;

  localparam int WORD_W = 2 * DATA_W;
  localparam int WALK_FIRST = FFT_LEN / 2 - LEAK_HALF;
  localparam int WALK_LAST = WALK_FIRST + PASS_READS - 1;
  localparam int OUTPUT_FIRST = FFT_LEN / 2;
  localparam int OUTPUT_LAST = FFT_LEN / 2 - 1;
  localparam int KERNEL_DONE = MEM_RD_LAT + CMUL_LAT + 2 * LEAK_HALF + KERNEL_SHARED_LAT;
  localparam int ADD_STAGE = ACC_LAG - 1;
  localparam int Y_DELAY = ADD_STAGE - KERNEL_DONE;
  localparam int A_DELAY = ACC_LAG - 1 - MEM_RD_LAT;

  // spectrum walk
  logic reading;
  logic [10:0] walk_count;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      reading <= 1'b0;
      walk_count <= 11'(WALK_FIRST);
    end else if (spec_rd_valid) begin
      reading <= walk_count != 11'(WALK_LAST);
      walk_count <= walk_count == 11'(WALK_LAST) ? 11'(WALK_FIRST) : walk_count + 11'd1;
    end
  end

  assign spec_rd_valid = pass_start | reading;
  assign spec_rd_bin = walk_count[9:0];

  // accumulator reads, skipped in pass 0
  logic accumulator_reading;
  logic accumulator_step;
  logic [9:0] read_bin;

  assign accumulator_step = pass_start | accumulator_reading;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      accumulator_reading <= 1'b0;
      read_bin <= 10'(OUTPUT_FIRST);
    end else if (accumulator_step) begin
      accumulator_reading <= read_bin != 10'(OUTPUT_LAST);
      read_bin <= read_bin + 10'd1;
    end
  end

  assign acc_rd_valid = accumulator_step & ~pass_first;
  assign acc_rd_bin = read_bin;

  // accumulator writes, ACC_LAG cycles behind the reads
  logic writing;
  logic [9:0] write_bin;
  logic write_start;
  logic write_done;

  assign write_start = accumulator_reading & (read_bin == 10'(OUTPUT_FIRST + ACC_LAG - 1));
  assign write_done = writing & (write_bin == 10'(OUTPUT_LAST));

  always_ff @(posedge core_clk) begin
    if (rst) begin
      writing <= 1'b0;
      write_bin <= 10'(OUTPUT_FIRST);
    end else begin
      writing <= write_start | (writing & ~write_done);
      if (writing) begin
        write_bin <= write_bin + 10'd1;
      end
    end
  end

  assign acc_wr_valid = writing;
  assign acc_wr_bin = write_bin;

  // work in the pipeline, from the first read to the last write
  logic busy;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      busy <= 1'b0;
    end else begin
      busy <= pass_start | (busy & ~write_done);
    end
  end

  logic gclk;

  erg_clock_gate u_gate (
    .clk(core_clk),
    .enable(pass_start | busy),
    .scan_en(scan_en),
    .gclk(gclk)
  );

  // ramp phase, biased by half an address step so that the address is its top bits
  logic [PHASE_W-1:0] theta;

  always_ff @(posedge gclk) begin
    theta <= pass_start ? prm_start_phase + PHASE_W'(1 << (PHASE_W - PHASOR_ADDR_W - 1)) : theta + prm_delay_step;
  end

  assign ph_req_valid = busy;
  assign ph_addr = theta[PHASE_W-1 -: PHASOR_ADDR_W];

  // ramp
  logic [WORD_W-1:0] ramp;

  erg_cmul #(
    .A_W(DATA_W),
    .B_W(PHASOR_W),
    .TERMS(1),
    .RND_SHIFT(PHASOR_W - 1),
    .SHIFT_W(1),
    .SAT_W(DATA_W)
  ) u_ramp (
    .core_clk(core_clk),
    .scan_en(scan_en),
    .enable(busy),
    .a(spec_rd_data),
    .b(ph_value),
    .extra_shift(1'b0),
    .y(ramp)
  );

  // kernel window, term 0 the newest read
  logic [WORD_W-1:0] older [1:LEAK_TAPS-1];

  always_ff @(posedge gclk) begin
    older[1] <= ramp;
    for (int i = 2; i < LEAK_TAPS; i++) begin
      older[i] <= older[i-1];
    end
  end

  always_comb begin
    window[WORD_W-1:0] = ramp;
    for (int i = 1; i < LEAK_TAPS; i++) begin
      window[WORD_W*i +: WORD_W] = older[i];
    end
  end

  // leakage kernel, on the shared arrays while the pass is busy; the taps
  // go to the twiddle registers from the sequencer's selection
  assign pass_busy = busy;

  // Y held back so that the first bin's read can wait for pass_start
  logic [WORD_W-1:0] target_value;

  if (Y_DELAY == 0) begin : g_direct
    assign target_value = kernel;
  end else begin : g_delay
    // A kernel too long for ACC_LAG gives a negative size here and fails elaboration.
    logic [WORD_W-1:0] kernel_delay [Y_DELAY];

    always_ff @(posedge gclk) begin
      kernel_delay[0] <= kernel;
      for (int k = 1; k < Y_DELAY; k++) begin
        kernel_delay[k] <= kernel_delay[k-1];
      end
    end

    assign target_value = kernel_delay[Y_DELAY-1];
  end

  // accumulator word, delayed to meet Y
  logic accumulator_gclk;

  erg_clock_gate u_accumulator_gate (
    .clk(core_clk),
    .enable(busy & ~pass_first),
    .scan_en(scan_en),
    .gclk(accumulator_gclk)
  );

  logic [WORD_W-1:0] accumulator_delay [A_DELAY];

  always_ff @(posedge accumulator_gclk) begin
    accumulator_delay[0] <= acc_rd_data;
    for (int k = 1; k < A_DELAY; k++) begin
      accumulator_delay[k] <= accumulator_delay[k-1];
    end
  end

  // accumulate
  function automatic logic [DATA_W-1:0] add_saturate(logic signed [DATA_W-1:0] left, logic signed [DATA_W-1:0] right);
    logic signed [DATA_W:0] total;
    total = (DATA_W + 1)'(left) + (DATA_W + 1)'(right);
    if (total[DATA_W] != total[DATA_W-1]) begin
      return {total[DATA_W], {(DATA_W - 1){~total[DATA_W]}}};
    end
    return total[DATA_W-1:0];
  endfunction

  logic [WORD_W-1:0] previous;
  logic [WORD_W-1:0] contribution;

  assign previous = pass_first ? '0 : accumulator_delay[A_DELAY-1];
  assign contribution = prm_enable ? target_value : '0;

  always_ff @(posedge gclk) begin
    acc_wr_data <= {add_saturate(previous[WORD_W-1:DATA_W], contribution[WORD_W-1:DATA_W]),
                    add_saturate(previous[DATA_W-1:0], contribution[DATA_W-1:0])};
  end

endmodule
