// March C- memory test controller

module sre_mbist #(
  parameter int NUM_SRAMS = 8,
  parameter int ADDR_BITS = 7
) (
  input  logic clk,
  input  logic rst_n,
  input  logic mbist_mode,
  input  logic mbist_start,
  output logic done,
  output logic fail,

  output logic [7:0] bist_addr,
  output logic bist_write,
  output logic bist_read,
  output logic [1:0] bist_data,
  output logic [1:0] bist_expect,
  input  logic [NUM_SRAMS-1:0] sram_fail
);

endmodule
