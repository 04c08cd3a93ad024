// Event port

module sre_event_port (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic accept_en,

  input  logic ev_valid,
  input  logic [31:0] ev_data,
  output logic ev_ready,

  output logic head_valid,
  output logic [31:0] head_data,
  input  logic head_take
);

  logic skid_valid;
  logic [31:0] skid_data;
  logic accept;
  logic head_free;
  logic head_load;
  logic head_valid_next;
  logic skid_valid_next;
  logic head_clk;
  logic skid_clk;

  assign accept = ev_valid & ev_ready;
  assign head_free = ~head_valid | head_take;

  // Next occupancy
  // ready is low whenever the skid is full, so a freed head never needs the skid
  always_comb begin
    if (head_free) begin
      head_valid_next = skid_valid | accept;
      skid_valid_next = 1'b0;
    end else begin
      head_valid_next = 1'b1;
      skid_valid_next = skid_valid | accept;
    end
  end

  // ready is kept in its own flop so that the port sees no logic after it
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_valid <= 1'b0;
      skid_valid <= 1'b0;
      ev_ready <= 1'b0;
    end else begin
      head_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      ev_ready <= accept_en & ~(head_valid_next & skid_valid_next);
    end
  end

  // Refill the head
  assign head_load = head_free & (skid_valid | accept);

  sre_clock_gate u_head_gate (
    .clk(clk),
    .enable(head_load),
    .test_enable(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data <= skid_valid ? skid_data : ev_data;
  end

  // Capture every accepted word in the skid
  sre_clock_gate u_skid_gate (
    .clk(clk),
    .enable(accept),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= ev_data;
  end

endmodule
