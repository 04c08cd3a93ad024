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

endmodule
