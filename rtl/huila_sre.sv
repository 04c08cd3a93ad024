// Schedule replay engine

module huila_sre
  import sre_pkg::*;
(
  input  logic clk,
  input  logic rst_n,

  // event ports, west edge
  input  logic ev0_valid,
  input  logic [31:0] ev0_data,
  output logic ev0_ready,
  input  logic ev1_valid,
  input  logic [31:0] ev1_data,
  output logic ev1_ready,
  input  logic ev2_valid,
  input  logic [31:0] ev2_data,
  output logic ev2_ready,
  input  logic ev3_valid,
  input  logic [31:0] ev3_data,
  output logic ev3_ready,

  // put lanes, north edge
  output logic put0_valid,
  output logic [159:0] put0_data,
  input  logic put0_ready,
  output logic put1_valid,
  output logic [159:0] put1_data,
  input  logic put1_ready,
  output logic put2_valid,
  output logic [159:0] put2_data,
  input  logic put2_ready,
  output logic put3_valid,
  output logic [159:0] put3_data,
  input  logic put3_ready,

  // configuration and status, south edge
  input  logic cfg_valid,
  input  logic [63:0] cfg_data,
  output logic cfg_ready,
  output logic sts_valid,
  output logic [63:0] sts_data,
  input  logic sts_ready,

  // scan, south edge
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,

  // memory test, south edge
  input  logic mbist_mode,
  input  logic mbist_start,
  output logic mbist_done,
  output logic [2:0] mbist_fail
);

  localparam int BANKS_A = NUM_BANKS / 2;
  localparam int BANKS_B = NUM_BANKS - BANKS_A;

  // Reset pipeline
  logic rst_n_south;
  logic [1:0] mbist_mode_q;
  logic [2:0] mbist_start_q;

  // Switch the SRAM test muxes in the cycle that the functional reset takes
  // hold, so that no functional read sees test data. The start is delayed
  // by as much, so that a controller never drives an SRAM before its mux.
  logic mbist_select;
  logic func_rst_n;
  logic rst_n_ports;
  logic rst_n_cfg;
  logic rst_n_fire;
  logic rst_n_test;
  logic [NUM_BANKS-1:0] rst_n_bank;
  logic [NUM_LANES-1:0] rst_n_lane;

  sre_reset_pipe #(.STAGES(2)) u_reset_south (
    .clk(clk),
    .rst_n_in(rst_n),
    .rst_n_out(rst_n_south)
  );

  // Hold functional logic in reset while memory test owns the SRAMs
  always_ff @(posedge clk) begin
    mbist_mode_q <= {mbist_mode_q[0], mbist_mode};
    mbist_start_q <= {mbist_start_q[1:0], mbist_start};
    mbist_select <= mbist_mode_q[1];
  end

  assign func_rst_n = rst_n_south & ~mbist_mode_q[1];

  sre_reset_pipe u_reset_ports (
    .clk(clk),
    .rst_n_in(func_rst_n),
    .rst_n_out(rst_n_ports)
  );

  sre_reset_pipe u_reset_cfg (
    .clk(clk),
    .rst_n_in(func_rst_n),
    .rst_n_out(rst_n_cfg)
  );

  sre_reset_pipe u_reset_fire (
    .clk(clk),
    .rst_n_in(func_rst_n),
    .rst_n_out(rst_n_fire)
  );

  sre_reset_pipe u_reset_test (
    .clk(clk),
    .rst_n_in(rst_n_south),
    .rst_n_out(rst_n_test)
  );

  // Port bundles
  logic [NUM_PORTS-1:0] ev_valid;
  logic [NUM_PORTS-1:0][31:0] ev_data;
  logic [NUM_PORTS-1:0] ev_ready;
  logic [NUM_LANES-1:0] put_valid;
  logic [NUM_LANES-1:0][159:0] put_data;
  logic [NUM_LANES-1:0] put_ready;

  assign ev_valid = {ev3_valid, ev2_valid, ev1_valid, ev0_valid};
  assign ev_data = {ev3_data, ev2_data, ev1_data, ev0_data};
  assign ev0_ready = ev_ready[0];
  assign ev1_ready = ev_ready[1];
  assign ev2_ready = ev_ready[2];
  assign ev3_ready = ev_ready[3];

  assign put0_valid = put_valid[0];
  assign put1_valid = put_valid[1];
  assign put2_valid = put_valid[2];
  assign put3_valid = put_valid[3];
  assign put0_data = put_data[0];
  assign put1_data = put_data[1];
  assign put2_data = put_data[2];
  assign put3_data = put_data[3];
  assign put_ready = {put3_ready, put2_ready, put1_ready, put0_ready};

  // chains are stitched by the flow
  assign scan_out = '0;

  // Event ports
  logic accept_en;
  logic [NUM_PORTS-1:0] head_valid;
  logic [NUM_PORTS-1:0][31:0] head_data;
  logic [NUM_PORTS-1:0] head_take;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    sre_event_port u_port (
      .clk(clk),
      .rst_n(rst_n_ports),
      .scan_en(scan_en),
      .accept_en(accept_en),
      .ev_valid(ev_valid[p]),
      .ev_data(ev_data[p]),
      .ev_ready(ev_ready[p]),
      .head_valid(head_valid[p]),
      .head_data(head_data[p]),
      .head_take(head_take[p])
    );
  end

  // Event crossbar
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] bank_push;
  logic [NUM_PORTS-1:0][31:0] bank_data;
  logic [NUM_BANKS-1:0][NUM_PORTS-1:0] bank_full;
  logic [STAT_BITS-1:0] bad_bank_count;

  sre_event_xbar u_event_xbar (
    .clk(clk),
    .rst_n(rst_n_ports),
    .head_valid(head_valid),
    .head_data(head_data),
    .head_take(head_take),
    .bank_push(bank_push),
    .bank_data(bank_data),
    .bank_full(bank_full),
    .bad_bank_count(bad_bank_count)
  );

  // Memory test controllers
  logic [7:0] bist_addr_a;
  logic bist_write_a;
  logic bist_read_a;
  logic [1:0] bist_data_a;
  logic [1:0] bist_expect_a;
  logic [2*BANKS_A-1:0] sram_fail_a;
  logic [7:0] bist_addr_b;
  logic bist_write_b;
  logic bist_read_b;
  logic [1:0] bist_data_b;
  logic [1:0] bist_expect_b;
  logic [2*BANKS_B-1:0] sram_fail_b;
  logic [7:0] bist_addr_c;
  logic bist_write_c;
  logic bist_read_c;
  logic [1:0] bist_data_c;
  logic [1:0] bist_expect_c;
  logic [NUM_LANES-1:0] sram_fail_c;
  logic [2:0] mbist_unit_done;

  sre_mbist #(.NUM_SRAMS(2 * BANKS_A), .ADDR_BITS(ROW_BITS)) u_mbist_a (
    .clk(clk),
    .rst_n(rst_n_test),
    .mbist_mode(mbist_mode),
    .mbist_start(mbist_start_q[2]),
    .done(mbist_unit_done[0]),
    .fail(mbist_fail[0]),
    .bist_addr(bist_addr_a),
    .bist_write(bist_write_a),
    .bist_read(bist_read_a),
    .bist_data(bist_data_a),
    .bist_expect(bist_expect_a),
    .sram_fail(sram_fail_a)
  );

  sre_mbist #(.NUM_SRAMS(2 * BANKS_B), .ADDR_BITS(ROW_BITS)) u_mbist_b (
    .clk(clk),
    .rst_n(rst_n_test),
    .mbist_mode(mbist_mode),
    .mbist_start(mbist_start_q[2]),
    .done(mbist_unit_done[1]),
    .fail(mbist_fail[1]),
    .bist_addr(bist_addr_b),
    .bist_write(bist_write_b),
    .bist_read(bist_read_b),
    .bist_data(bist_data_b),
    .bist_expect(bist_expect_b),
    .sram_fail(sram_fail_b)
  );

  sre_mbist #(.NUM_SRAMS(NUM_LANES), .ADDR_BITS(DESC_BITS)) u_mbist_c (
    .clk(clk),
    .rst_n(rst_n_test),
    .mbist_mode(mbist_mode),
    .mbist_start(mbist_start_q[2]),
    .done(mbist_unit_done[2]),
    .fail(mbist_fail[2]),
    .bist_addr(bist_addr_c),
    .bist_write(bist_write_c),
    .bist_read(bist_read_c),
    .bist_data(bist_data_c),
    .bist_expect(bist_expect_c),
    .sram_fail(sram_fail_c)
  );

  assign mbist_done = &mbist_unit_done;

  // Counter banks
  logic [NUM_BANKS-1:0][NUM_LANES-1:0] bank_fire_valid;
  logic [NUM_BANKS-1:0][NUM_LANES-1:0][DESC_BITS-1:0] bank_fire_list;
  logic [NUM_BANKS-1:0][NUM_LANES-1:0] bank_fire_pop;
  logic [NUM_BANKS-1:0] req_valid;
  bank_op_t req_op;
  logic [ROW_BITS-1:0] req_row;
  logic [63:0] req_data;
  logic [NUM_BANKS-1:0] rsp_valid;
  logic [NUM_BANKS-1:0][63:0] rsp_data;
  logic hold;
  logic [NUM_BANKS-1:0] bank_fire_idle;
  logic [NUM_BANKS-1:0] bank_restart_busy;
  logic [NUM_BANKS-1:0] bank_clearing;

  for (genvar b = 0; b < NUM_BANKS; b++) begin : g_bank
    logic [7:0] bist_addr;
    logic bist_write;
    logic bist_read;
    logic [1:0] bist_data;
    logic [1:0] bist_expect;
    logic [1:0] bist_fail;

    sre_reset_pipe u_reset (
      .clk(clk),
      .rst_n_in(func_rst_n),
      .rst_n_out(rst_n_bank[b])
    );

    // banks of the lower half belong to controller A
    if (b < BANKS_A) begin : g_test_a
      assign bist_addr = bist_addr_a;
      assign bist_write = bist_write_a;
      assign bist_read = bist_read_a;
      assign bist_data = bist_data_a;
      assign bist_expect = bist_expect_a;
      assign sram_fail_a[2*b+1:2*b] = bist_fail;
    end else begin : g_test_b
      assign bist_addr = bist_addr_b;
      assign bist_write = bist_write_b;
      assign bist_read = bist_read_b;
      assign bist_data = bist_data_b;
      assign bist_expect = bist_expect_b;
      assign sram_fail_b[2*(b-BANKS_A)+1:2*(b-BANKS_A)] = bist_fail;
    end

    sre_bank u_bank (
      .clk(clk),
      .rst_n(rst_n_bank[b]),
      .scan_en(scan_en),
      .mbist_mode(mbist_select),
      .ev_push(bank_push[b]),
      .ev_data(bank_data),
      .ev_full(bank_full[b]),
      .fire_valid(bank_fire_valid[b]),
      .fire_list(bank_fire_list[b]),
      .fire_pop(bank_fire_pop[b]),
      .req_valid(req_valid[b]),
      .req_op(req_op),
      .req_row(req_row),
      .req_data(req_data),
      .rsp_valid(rsp_valid[b]),
      .rsp_data(rsp_data[b]),
      .hold(hold),
      .fire_idle(bank_fire_idle[b]),
      .restart_busy(bank_restart_busy[b]),
      .clearing(bank_clearing[b]),
      .bist_addr(bist_addr),
      .bist_write(bist_write),
      .bist_read(bist_read),
      .bist_data(bist_data),
      .bist_expect(bist_expect),
      .bist_fail(bist_fail)
    );
  end

  // event ports open once every bank has cleared its live rows
  always_ff @(posedge clk) begin
    if (!rst_n_ports) begin
      accept_en <= 1'b0;
    end else begin
      accept_en <= ~|bank_clearing;
    end
  end

  // Fire crossbar
  logic [NUM_LANES-1:0] lane_push;
  logic [NUM_LANES-1:0][DESC_BITS-1:0] lane_list;
  logic [NUM_LANES-1:0] lane_pop;
  logic [NUM_LANES-1:0] lane_stop;
  logic spine_idle;

  sre_fire_xbar u_fire_xbar (
    .clk(clk),
    .rst_n(rst_n_fire),
    .bank_fire_valid(bank_fire_valid),
    .bank_fire_list(bank_fire_list),
    .bank_fire_pop(bank_fire_pop),
    .lane_push(lane_push),
    .lane_list(lane_list),
    .lane_pop(lane_pop),
    .lane_stop(lane_stop),
    .spine_idle(spine_idle)
  );

  // Base register file
  logic base_wr_en;
  logic [SLOT_BITS-1:0] base_wr_slot;
  logic [63:0] base_wr_data;
  logic [NUM_LANES-1:0][SLOT_BITS-1:0] base_slot;
  logic [NUM_LANES-1:0][63:0] base_value;

  sre_base_rf u_base_rf (
    .clk(clk),
    .scan_en(scan_en),
    .wr_en(base_wr_en),
    .wr_slot(base_wr_slot),
    .wr_data(base_wr_data),
    .rd_slot(base_slot),
    .rd_data(base_value)
  );

  // Issue lanes
  logic [NUM_LANES-1:0] dw_valid;
  logic [DESC_BITS-1:0] dw_index;
  logic [127:0] dw_data;
  logic [NUM_LANES-1:0] dw_done;
  logic [NUM_LANES-1:0] lane_idle;
  logic [NUM_LANES-1:0][STAT_BITS-1:0] lane_list_errors;

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_lane
    sre_reset_pipe u_reset (
      .clk(clk),
      .rst_n_in(func_rst_n),
      .rst_n_out(rst_n_lane[l])
    );

    sre_lane u_lane (
      .clk(clk),
      .rst_n(rst_n_lane[l]),
      .scan_en(scan_en),
      .mbist_mode(mbist_select),
      .push(lane_push[l]),
      .list(lane_list[l]),
      .pop(lane_pop[l]),
      .stop(lane_stop[l]),
      .dw_valid(dw_valid[l]),
      .dw_index(dw_index),
      .dw_data(dw_data),
      .dw_done(dw_done[l]),
      .idle(lane_idle[l]),
      .base_slot(base_slot[l]),
      .base_value(base_value[l]),
      .put_valid(put_valid[l]),
      .put_data(put_data[l]),
      .put_ready(put_ready[l]),
      .list_errors(lane_list_errors[l]),
      .bist_addr(bist_addr_c),
      .bist_write(bist_write_c),
      .bist_read(bist_read_c),
      .bist_data(bist_data_c),
      .bist_expect(bist_expect_c),
      .bist_fail(sram_fail_c[l])
    );
  end

  // Configuration decoder
  sre_cfg u_cfg (
    .clk(clk),
    .rst_n(rst_n_cfg),
    .scan_en(scan_en),
    .cfg_valid(cfg_valid),
    .cfg_data(cfg_data),
    .cfg_ready(cfg_ready),
    .sts_valid(sts_valid),
    .sts_data(sts_data),
    .sts_ready(sts_ready),
    .req_valid(req_valid),
    .req_op(req_op),
    .req_row(req_row),
    .req_data(req_data),
    .rsp_valid(rsp_valid),
    .rsp_data(rsp_data),
    .dw_valid(dw_valid),
    .dw_index(dw_index),
    .dw_data(dw_data),
    .dw_done(dw_done),
    .base_wr_en(base_wr_en),
    .base_wr_slot(base_wr_slot),
    .base_wr_data(base_wr_data),
    .hold(hold),
    .bank_fire_idle(bank_fire_idle),
    .spine_idle(spine_idle),
    .lane_idle(lane_idle),
    .bank_restart_busy(bank_restart_busy),
    .bank_clearing(bank_clearing),
    .bad_bank_count(bad_bank_count),
    .lane_list_errors(lane_list_errors)
  );

endmodule
