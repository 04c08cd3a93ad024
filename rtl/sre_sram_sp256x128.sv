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

endmodule
