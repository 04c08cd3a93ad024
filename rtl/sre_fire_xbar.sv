// Fire crossbar

module sre_fire_xbar
  import sre_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [NUM_BANKS-1:0][NUM_LANES-1:0] bank_fire_valid,
  input  logic [NUM_BANKS-1:0][NUM_LANES-1:0][DESC_BITS-1:0] bank_fire_list,
  output logic [NUM_BANKS-1:0][NUM_LANES-1:0] bank_fire_pop,

  output logic [NUM_LANES-1:0] lane_push,
  output logic [NUM_LANES-1:0][DESC_BITS-1:0] lane_list,
  input  logic [NUM_LANES-1:0] lane_pop,
  input  logic [NUM_LANES-1:0] lane_stop,

  output logic spine_idle
);

endmodule
