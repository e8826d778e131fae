// One 256 x 34 SRAM bank with registered pins.
// A request is registered at the macro pins at the end of its cycle, and the
// macro takes it at the next edge on a clock that runs only for that access.
// Read data is registered at the macro pins one cycle after the access.
module erg_sram_256x34 (
  input  logic        core_clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        access,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [33:0] wdata,
  output logic [33:0] rdata
);

  // access and read tracking
  logic access_q;
  logic read_q;
  logic write_q;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      access_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      access_q <= access;
      read_q <= access_q && !write_q;
    end
  end

  // pin registers
  logic       pin_clk;
  logic       wdata_clk;
  logic [7:0] address_q;
  logic [33:0] wdata_q;

  erg_clock_gate u_pin_gate (
    .clk(core_clk),
    .enable(access),
    .scan_en(scan_en),
    .gclk(pin_clk)
  );

  erg_clock_gate u_wdata_gate (
    .clk(core_clk),
    .enable(access && write),
    .scan_en(scan_en),
    .gclk(wdata_clk)
  );

  always_ff @(posedge pin_clk) begin
    write_q <= write;
    address_q <= address;
  end

  always_ff @(posedge wdata_clk) begin
    wdata_q <= wdata;
  end

  // macro
  logic        ram_clk;
  logic [33:0] ram_rdata;

  erg_clock_gate u_ram_gate (
    .clk(core_clk),
    .enable(access_q),
    .scan_en(scan_en),
    .gclk(ram_clk)
  );

  fakeram7_256x34 u_ram (
    .clk(ram_clk),
    .ce_in(access_q),
    .we_in(write_q),
    .addr_in(address_q),
    .wd_in(wdata_q),
    .rd_out(ram_rdata)
  );

  // read data register
  logic read_clk;

  erg_clock_gate u_read_gate (
    .clk(core_clk),
    .enable(read_q),
    .scan_en(scan_en),
    .gclk(read_clk)
  );

  always_ff @(posedge read_clk) begin
    rdata <= ram_rdata;
  end

endmodule
