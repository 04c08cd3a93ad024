// Base address register file

module sre_base_rf
  import sre_pkg::*;
(
  input  logic clk,
  input  logic scan_en,

  input  logic wr_en,
  input  logic [SLOT_BITS-1:0] wr_slot,
  input  logic [63:0] wr_data,

  input  logic [NUM_LANES-1:0][SLOT_BITS-1:0] rd_slot,
  output logic [NUM_LANES-1:0][63:0] rd_data
);

endmodule
