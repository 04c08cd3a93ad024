// Reset pipeline

module sre_reset_pipe #(
  parameter int STAGES = 1
) (
  input  logic clk,
  input  logic rst_n_in,
  output logic rst_n_out
);

endmodule
