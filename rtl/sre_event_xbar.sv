// Event crossbar

module sre_event_xbar
  import sre_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  input  logic [NUM_PORTS-1:0] head_valid,
  input  logic [NUM_PORTS-1:0][31:0] head_data,
  output logic [NUM_PORTS-1:0] head_take,

  output logic [NUM_BANKS-1:0][NUM_PORTS-1:0] bank_push,
  output logic [NUM_PORTS-1:0][31:0] bank_data,
  input  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] bank_full,

  output logic [STAT_BITS-1:0] bad_bank_count
);

endmodule
