// Issue lane

module sre_lane
  import sre_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic mbist_mode,

  // fire records from the spine
  input  logic push,
  input  logic [DESC_BITS-1:0] list,
  output logic pop,
  output logic stop,

  // descriptor writes
  input  logic dw_valid,
  input  logic [DESC_BITS-1:0] dw_index,
  input  logic [127:0] dw_data,
  output logic dw_done,
  output logic idle,

  // base register read port
  output logic [SLOT_BITS-1:0] base_slot,
  input  logic [63:0] base_value,

  // put port
  output logic put_valid,
  output logic [159:0] put_data,
  input  logic put_ready,

  output logic [STAT_BITS-1:0] list_errors,

  // memory test bus
  input  logic [7:0] bist_addr,
  input  logic bist_write,
  input  logic bist_read,
  input  logic [1:0] bist_data,
  input  logic [1:0] bist_expect,
  output logic bist_fail
);

endmodule
