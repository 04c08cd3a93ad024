// Live counter SRAM, two-port 128 x 64

module sre_sram_tp128x64 (
  input  logic clk,
  input  logic mbist_mode,

  input  logic rd_en,
  input  logic [6:0] rd_addr,
  output logic [63:0] rd_data,
  input  logic wr_en,
  input  logic [6:0] wr_addr,
  input  logic [63:0] wr_data,

  input  logic [7:0] bist_addr,
  input  logic bist_write,
  input  logic bist_read,
  input  logic [1:0] bist_data,
  input  logic [1:0] bist_expect,
  output logic bist_fail
);

endmodule
