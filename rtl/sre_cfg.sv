// Configuration decoder and status return

module sre_cfg
  import sre_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // configuration stream
  input  logic cfg_valid,
  input  logic [63:0] cfg_data,
  output logic cfg_ready,

  // status stream
  output logic sts_valid,
  output logic [63:0] sts_data,
  input  logic sts_ready,

  // bank requests
  output logic [NUM_BANKS-1:0] req_valid,
  output bank_op_t req_op,
  output logic [ROW_BITS-1:0] req_row,
  output logic [63:0] req_data,
  input  logic [NUM_BANKS-1:0] rsp_valid,
  input  logic [NUM_BANKS-1:0][63:0] rsp_data,

  // descriptor writes
  output logic [NUM_LANES-1:0] dw_valid,
  output logic [DESC_BITS-1:0] dw_index,
  output logic [127:0] dw_data,
  input  logic [NUM_LANES-1:0] dw_done,

  // base writes and their hold
  output logic base_wr_en,
  output logic [SLOT_BITS-1:0] base_wr_slot,
  output logic [63:0] base_wr_data,
  output logic hold,
  input  logic [NUM_BANKS-1:0] bank_fire_idle,
  input  logic spine_idle,
  input  logic [NUM_LANES-1:0] lane_idle,

  // status inputs
  input  logic [NUM_BANKS-1:0] bank_restart_busy,
  input  logic [NUM_BANKS-1:0] bank_clearing,
  input  logic [STAT_BITS-1:0] bad_bank_count,
  input  logic [NUM_LANES-1:0][STAT_BITS-1:0] lane_list_errors
);

endmodule
