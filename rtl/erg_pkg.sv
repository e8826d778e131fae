// HOULTON-ERG shared parameters
package erg_pkg;

  // sizing
  localparam int LEAK_TAPS = 3;
  localparam int LEAK_HALF = LEAK_TAPS / 2;
  localparam int NUM_TARGETS = 4;
  localparam int NUM_ENGINES = 8;

  // word lengths
  localparam int SAMPLE_W = 16;
  localparam int DATA_W = 17;
  localparam int TWIDDLE_W = 17;
  localparam int PHASOR_W = 14;
  localparam int TAP_W = 14;
  localparam int PHASE_W = 24;
  localparam int PHASOR_ADDR_W = 13;

  // stage scaling shifts, stage 0 first
  localparam logic [4:0][1:0] FWD_SHIFT = '{2'd1, 2'd1, 2'd1, 2'd1, 2'd1};
  localparam logic [4:0][1:0] INV_SHIFT = '{2'd1, 2'd1, 2'd1, 2'd1, 2'd1};

  // slot schedule, in slot counts from in_start
  localparam int SYMBOL_LEN = 1152;
  localparam int PREFIX_LEN = 128;
  localparam int FFT_LEN = 1024;
  localparam int SLOT_LEN = 9216;
  localparam int LOAD_START = 0;
  localparam int FWD_START = 1056;
  localparam int STAGE_PERIOD = 288;
  localparam int PASS_START = 2496;
  localparam int PASS_PERIOD = 1088;
  localparam int PASS_READS = FFT_LEN + 2 * LEAK_HALF;
  localparam int INV_START = 6848;
  localparam int DRAIN_START = 8288;
  localparam int ACC_LAG = 16;
  localparam int PRM_START = 8;

  // engine arithmetic latencies
  localparam int MEM_RD_LAT = 4;
  localparam int CMUL_LAT = 3;
  localparam int KERNEL_LAT = 4;
  localparam int TWIDDLE_LAT = 4;
  localparam int PHASOR_LAT = 3;
  localparam int BFLY_REQ_TO_WRITE = 9;

endpackage
