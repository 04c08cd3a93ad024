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

  localparam int CREDIT_BITS = $clog2(LANE_QUEUE_DEPTH + 1);

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
    logic [NUM_BANKS-1:0] request;
    logic [NUM_BANKS-1:0] upper_request;
    logic [NUM_BANKS-1:0] pick_from;
    logic [NUM_BANKS-1:0] grant;
    logic [NUM_BANKS-1:0] after_grant;
    logic [NUM_BANKS-1:0] above_last;
    logic [CREDIT_BITS-1:0] credits;
    logic allow;
    logic granted;
    logic [NUM_BANKS-1:0][DESC_BITS-1:0] offered;
    logic [DESC_BITS-1:0] granted_list;

    // Gather requests
    assign allow = (credits != '0) & ~lane_stop[l];

    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_request
      assign request[b] = bank_fire_valid[b][l] & allow;
    end

    // Pick round-robin
    // Banks after the last grant (above_last) go first.
    assign upper_request = request & above_last;
    assign pick_from = (upper_request != '0) ? upper_request : request;
    assign grant = pick_from & (~pick_from + 1'b1);
    assign granted = request != '0;

    assign after_grant = ~((grant << 1) - 1'b1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        above_last <= '0;
      end else if (granted) begin
        above_last <= after_grant;
      end
    end

    // Pop the granted bank
    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_pop
      assign bank_fire_pop[b][l] = grant[b];
    end

    // Select the granted record
    for (genvar b = 0; b < NUM_BANKS; b++) begin : g_offer
      assign offered[b] = bank_fire_list[b][l] & {DESC_BITS{grant[b]}};
    end

    always_comb begin
      granted_list = '0;
      for (int b = 0; b < NUM_BANKS; b++) begin
        granted_list = granted_list | offered[b];
      end
    end

    // Count lane queue credits
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credits <= CREDIT_BITS'(LANE_QUEUE_DEPTH);
      end else begin
        credits <= credits - CREDIT_BITS'(granted) + CREDIT_BITS'(lane_pop[l]);
      end
    end

    // Register the spine station
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        lane_push[l] <= 1'b0;
      end else begin
        lane_push[l] <= granted;
      end
    end

    always_ff @(posedge clk) begin
      lane_list[l] <= granted_list;
    end
  end

  assign spine_idle = lane_push == '0;

endmodule
