// Counter image SRAM, single-port 128 x 64

module sre_sram_sp128x64 (
  input  logic clk,
  input  logic mbist_mode,

  input  logic en,
  input  logic write,
  input  logic [6:0] addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  input  logic [7:0] bist_addr,
  input  logic bist_write,
  input  logic bist_read,
  input  logic [1:0] bist_data,
  input  logic [1:0] bist_expect,
  output logic bist_fail
);

  logic ram_ce;
  logic ram_we;
  logic [6:0] ram_addr;
  logic [63:0] ram_wdata;
  logic unused_bist_addr;

  // Test mux on every macro input
  assign ram_ce = mbist_mode ? (bist_read | bist_write) : en;
  assign ram_we = mbist_mode ? bist_write : write;
  assign ram_addr = mbist_mode ? bist_addr[6:0] : addr;
  assign ram_wdata = mbist_mode ? {32{bist_data}} : wdata;
  assign unused_bist_addr = bist_addr[7];

  fakeram7_128x64 u_ram (
    .clk(clk),
    .ce_in(ram_ce),
    .we_in(ram_we),
    .addr_in(ram_addr),
    .wd_in(ram_wdata),
    .rd_out(rdata)
  );

  // Read compare
  logic read_pending;
  logic [1:0] expected;

  always_ff @(posedge clk) begin
    read_pending <= mbist_mode & bist_read;
    expected <= bist_expect;
    bist_fail <= read_pending & (rdata != {32{expected}});
  end

endmodule
