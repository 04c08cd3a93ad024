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

  logic [NUM_SLOTS-1:0][63:0] base;

  // Store the bases
  // Every slot has its own gated clock to keep a load mux off 2,048 flops.
  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_slot
    logic slot_write;
    logic slot_clk;
    logic [63:0] value;

    assign slot_write = wr_en & (wr_slot == SLOT_BITS'(s));

    sre_clock_gate u_gate (
      .clk(clk),
      .enable(slot_write),
      .test_enable(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value <= wr_data;
    end

    assign base[s] = value;
  end

  // Select the read data
  // The slot arrives late from the descriptor SRAM. Every read port is a
  // balanced tree of 2:1 muxes with one slot bit per level.
  for (genvar l = 0; l < NUM_LANES; l++) begin : g_read
    logic [SLOT_BITS:0][NUM_SLOTS-1:0][63:0] level;

    assign level[0] = base;

    for (genvar k = 0; k < SLOT_BITS; k++) begin : g_level
      for (genvar i = 0; i < (NUM_SLOTS >> (k + 1)); i++) begin : g_mux
        assign level[k+1][i] = rd_slot[l][k] ? level[k][2*i+1] : level[k][2*i];
      end

      // Tie off the unused upper entries
      assign level[k+1][NUM_SLOTS-1:(NUM_SLOTS >> (k + 1))] = '0;
    end

    assign rd_data[l] = level[SLOT_BITS][0];
  end

endmodule
