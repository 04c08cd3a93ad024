// Event port

module sre_event_port (
  input  logic clk,
  input  logic rst_n,
  input  logic accept_en,

  input  logic ev_valid,
  input  logic [31:0] ev_data,
  output logic ev_ready,

  output logic head_valid,
  output logic [31:0] head_data,
  input  logic head_take
);

endmodule
