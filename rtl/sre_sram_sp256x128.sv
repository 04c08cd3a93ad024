// Descriptor SRAM, single-port 256 x 128

module sre_sram_sp256x128 (
  input  logic clk,
  input  logic mbist_mode,

  input  logic en,
  input  logic write,
  input  logic [7:0] addr,
  input  logic [127:0] wdata,
  output logic [127:0] rdata,

  input  logic [7:0] bist_addr,
  input  logic bist_write,
  input  logic bist_read,
  input  logic [1:0] bist_data,
  input  logic [1:0] bist_expect,
  output logic bist_fail
);

  logic ram_ce;
  logic ram_we;
  logic [7:0] ram_addr;
  logic [127:0] ram_wdata;

  // Test mux on every macro input
  assign ram_ce = mbist_mode ? (bist_read | bist_write) : en;
  assign ram_we = mbist_mode ? bist_write : write;
  assign ram_addr = mbist_mode ? bist_addr : addr;
  assign ram_wdata = mbist_mode ? {64{bist_data}} : wdata;

  fakeram_256x128 u_ram (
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
    bist_fail <= read_pending & (rdata != {64{expected}});
  end

endmodule
