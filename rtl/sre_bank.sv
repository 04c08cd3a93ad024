// Counter bank

module sre_bank
  import sre_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic mbist_mode,

  // events from the crossbar, one queue per source port
  input  logic [NUM_PORTS-1:0] ev_push,
  input  logic [NUM_PORTS-1:0][31:0] ev_data,
  output logic [NUM_PORTS-1:0] ev_full,

  // fire queues, one per lane
  output logic [NUM_LANES-1:0] fire_valid,
  output logic [NUM_LANES-1:0][DESC_BITS-1:0] fire_list,
  input  logic [NUM_LANES-1:0] fire_pop,

  // requests from the configuration decoder
  input  logic req_valid,
  input  bank_op_t req_op,
  input  logic [ROW_BITS-1:0] req_row,
  input  logic [63:0] req_data,
  output logic rsp_valid,
  output logic [63:0] rsp_data,

  // base write hold
  input  logic hold,
  output logic fire_idle,

  // summaries for status
  output logic restart_busy,
  output logic clearing,

  // memory test bus, shared by both SRAMs
  input  logic [7:0] bist_addr,
  input  logic bist_write,
  input  logic bist_read,
  input  logic [1:0] bist_data,
  input  logic [1:0] bist_expect,
  output logic [1:0] bist_fail
);

endmodule
