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

  logic [NUM_PORTS-1:0][BANK_BITS-1:0] head_bank;
  logic [NUM_PORTS-1:0] bad_bank;
  logic [NUM_PORTS-1:0] target_full;
  logic [NUM_PORTS-1:0] drop;
  logic [2:0] drop_count;

  // Steer each head to its bank
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    assign head_bank[p] = head_data[p][31:28];
    assign bad_bank[p] = head_bank[p] >= BANK_BITS'(NUM_BANKS);

    always_comb begin
      target_full[p] = 1'b0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        if (head_bank[p] == BANK_BITS'(b)) begin
          target_full[p] = bank_full[b][p];
        end
      end
    end

    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
      assign bank_push[b][p] = head_valid[p] & (head_bank[p] == BANK_BITS'(b)) & ~bank_full[b][p];
    end

    assign head_take[p] = head_valid[p] & (bad_bank[p] | ~target_full[p]);
    assign drop[p] = head_valid[p] & bad_bank[p];
  end

  assign bank_data = head_data;

  // Count dropped events
  always_comb begin
    drop_count = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      drop_count = drop_count + 3'(drop[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bad_bank_count <= '0;
    end else begin
      bad_bank_count <= bad_bank_count + STAT_BITS'(drop_count);
    end
  end

endmodule
