// Counter bank

module sre_bank
  import sre_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic mbist_mode,

  // events from the crossbar, one queue per source port
  input  logic [NUM_PORTS-1:0] ev_push,
  input  logic [NUM_PORTS-1:0][31:0] ev_data,
  output logic [NUM_PORTS-1:0] ev_full,

  // fire queues, one per lane
  output logic [NUM_LANES-1:0] fire_valid,
  output logic [NUM_LANES-1:0][DESC_BITS-1:0] fire_list,
  input  logic [NUM_LANES-1:0] fire_pop,

  // requests from the configuration decoder
  input  logic req_valid,
  input  bank_op_t req_op,
  input  logic [ROW_BITS-1:0] req_row,
  input  logic [63:0] req_data,
  output logic rsp_valid,
  output logic [63:0] rsp_data,

  // base write hold
  input  logic hold,
  output logic fire_idle,

  // summaries for status
  output logic restart_busy,
  output logic clearing,

  // memory test bus, shared by both SRAMs
  input  logic [7:0] bist_addr,
  input  logic bist_write,
  input  logic bist_read,
  input  logic [1:0] bist_data,
  input  logic [1:0] bist_expect,
  output logic [1:0] bist_fail
);

  localparam int EVENT_POINTER_BITS = $clog2(EVENT_QUEUE_DEPTH);
  localparam int EVENT_COUNT_BITS = $clog2(EVENT_QUEUE_DEPTH + 1);
  localparam int FIRE_POINTER_BITS = $clog2(FIRE_QUEUE_DEPTH);
  localparam int FIRE_COUNT_BITS = $clog2(FIRE_QUEUE_DEPTH + 1);
  localparam int DRAIN_AGE = 8;
  localparam logic [ROW_BITS-1:0] LAST_ROW = ROW_BITS'(NUM_ROWS - 1);

  // a cleared row has fired, so nothing fires before the first restore
  localparam row_t CLEARED_ROW = '{fired: 1'b1, default: '0};

  typedef struct packed {
    logic [ROW_BITS-1:0] row;
    logic [7:0] generation;
    logic [12:0] increment;
  } queued_event_t;

  typedef enum logic [1:0] {
    RESTART_IDLE,
    RESTART_REQUESTED,
    RESTART_QUIESCING,
    RESTART_SWEEPING
  } restart_state_t;

  // Saturating add of two 15-bit fields
  // The upper seven bits are added for both carries and selected by the
  // carry of the lower eight. Synthesis sees the SRAM data arrive at the edge
  // and would otherwise build a ripple chain here.
  function automatic logic [14:0] saturating_add(input logic [14:0] base, input logic [14:0] addend);
    logic [8:0] low;
    logic [7:0] high_without_carry;
    logic [7:0] high_with_carry;
    logic [7:0] high;
    low = {1'b0, base[7:0]} + {1'b0, addend[7:0]};
    high_without_carry = {1'b0, base[14:8]} + {1'b0, addend[14:8]};
    high_with_carry = {1'b0, base[14:8]} + {1'b0, addend[14:8]} + 8'd1;
    high = low[8] ? high_with_carry : high_without_carry;
    return high[7] ? '1 : {high[6:0], low[7:0]};
  endfunction

  // Test base + addend >= threshold without waiting for the sum
  // The three operands are reduced in carry-save form first, so the compare
  // needs one carry chain in parallel with the add, split like the add. A sum
  // that saturates reaches every threshold, which matches the saturated count.
  function automatic logic reaches(input logic [14:0] base, input logic [14:0] addend,
                                   input logic [14:0] threshold);
    logic [14:0] inverse;
    logic [14:0] partial;
    logic [15:0] carry;
    logic low_carry;
    logic [8:0] high;
    inverse = ~threshold;
    partial = base ^ addend ^ inverse;
    carry = {(base & addend) | (base & inverse) | (addend & inverse), 1'b0};
    // base + addend - threshold + 2**15 = partial + carry + 1
    low_carry = ({1'b0, partial[7:0]} + {1'b0, carry[7:0]} + 9'd1) >= 9'd256;
    high = {2'b0, partial[14:8]} + {1'b0, carry[15:8]};
    return low_carry ? (high >= 9'd127) : (high >= 9'd128);
  endfunction

  // Find the lowest set row of a mask, as a binary tree
  function automatic logic [ROW_BITS:0] lowest_row(input logic [NUM_ROWS-1:0] mask);
    logic [NUM_ROWS-1:0] found;
    logic [NUM_ROWS-1:0][ROW_BITS-1:0] index;
    found = mask;
    index = '0;
    for (int step = 0; step < ROW_BITS; step++) begin
      for (int node = 0; node < (NUM_ROWS >> (step + 1)); node++) begin
        if (found[2*node]) begin
          index[node] = index[2*node];
        end else begin
          index[node] = index[2*node+1];
          index[node][step] = 1'b1;
        end
        found[node] = found[2*node] | found[2*node+1];
      end
    end
    return {found[0], index[0]};
  endfunction

  // Event queues

  logic [NUM_PORTS-1:0] head_valid;
  queued_event_t head [NUM_PORTS];
  logic [NUM_PORTS-1:0] event_pop;

  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_port
    event_t incoming;
    queued_event_t entry [EVENT_QUEUE_DEPTH];
    logic [EVENT_POINTER_BITS-1:0] write_pointer;
    logic [EVENT_POINTER_BITS-1:0] read_pointer;
    logic [EVENT_COUNT_BITS-1:0] count;
    logic [BANK_BITS-1:0] unused_bank;

    assign incoming = event_t'(ev_data[p]);
    assign unused_bank = incoming.bank;

    for (genvar e = 0; e < EVENT_QUEUE_DEPTH; e++) begin : g_entry
      logic load;
      logic entry_clk;
      queued_event_t data;

      assign load = ev_push[p] & (write_pointer == EVENT_POINTER_BITS'(e));

      sre_clock_gate u_gate (
        .clk(clk),
        .enable(load),
        .test_enable(scan_en),
        .gated_clk(entry_clk)
      );

      always_ff @(posedge entry_clk) begin
        data <= '{row: incoming.row, generation: incoming.generation, increment: incoming.increment};
      end

      assign entry[e] = data;
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        count <= '0;
      end else begin
        if (ev_push[p]) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (event_pop[p]) begin
          read_pointer <= read_pointer + 1'b1;
        end
        count <= count + EVENT_COUNT_BITS'(ev_push[p]) - EVENT_COUNT_BITS'(event_pop[p]);
      end
    end

    assign ev_full[p] = count == EVENT_COUNT_BITS'(EVENT_QUEUE_DEPTH);
    assign head_valid[p] = count != '0;
    assign head[p] = entry[read_pointer];
  end

  // State shared by the arbiter and the update stage

  // restart and sweep
  restart_state_t restart_state;
  restart_state_t restart_state_next;
  logic [ROW_BITS-1:0] sweep_row;
  logic [7:0] generation;
  logic sweeping;
  logic sweep_start;
  logic stage_may_wait;
  logic events_open;

  // update stage, loaded at the edge after the arbiter cycle
  logic stage_event;
  logic stage_drain;
  logic stage_row_read;
  logic stage_sweep;
  logic stage_clear;
  logic stage_writes;
  logic [ROW_BITS-1:0] stage_row;
  logic [7:0] stage_generation;
  logic [7:0] stage_prior_generation;
  logic [12:0] stage_increment;
  logic [LANE_BITS-1:0] stage_lane;
  logic stage_from_write;
  logic stage_from_written;
  logic stage_from_sram;

  // write register and the row written at the last edge, whose address
  // matches are taken in the arbiter cycle
  logic write_valid;
  logic [ROW_BITS-1:0] write_row;
  row_t write_data;
  row_t written_data;

  // fire queues
  logic [NUM_LANES-1:0][FIRE_COUNT_BITS-1:0] fire_count;
  logic [NUM_LANES-1:0] fire_room;
  logic [NUM_LANES-1:0] fire_push;
  logic [DESC_BITS-1:0] fire_push_list;

  // waiting fires
  logic [NUM_ROWS-1:0] pending;
  logic [NUM_ROWS-1:0] held;
  logic [NUM_ROWS-1:0][LANE_BITS-1:0] pending_lane;
  logic any_pending;
  logic any_held;
  logic wait_valid;
  logic wait_held;
  logic [ROW_BITS-1:0] wait_row;
  logic [LANE_BITS-1:0] wait_lane;
  logic fire_waiting;

  // drain candidates, one per lane
  logic [NUM_LANES-1:0] candidate_valid;
  logic [NUM_LANES-1:0][ROW_BITS-1:0] candidate_row;

  // requests
  logic request_open;
  logic row_request;

  assign stage_writes = stage_event | stage_sweep | stage_clear;
  assign sweeping = restart_state == RESTART_SWEEPING;
  assign events_open = ~clearing & ((restart_state == RESTART_IDLE) | (restart_state == RESTART_REQUESTED));
  assign any_pending = |pending;
  assign any_held = |held;
  assign fire_waiting = any_pending | any_held | wait_valid;

  // Start the sweep in the first quiet cycle
  // The last event may still be in the update stage. It cannot leave a
  // waiting fire when hold is low and every fire queue has room, so the
  // sweep issues row 0 beside it instead of waiting for it to land.
  assign stage_may_wait = stage_event & (hold | (fire_room != '1));
  assign sweep_start = ((restart_state == RESTART_REQUESTED) | (restart_state == RESTART_QUIESCING))
                     & ~fire_waiting & ~stage_may_wait;

  // Arbiter: one read slot of the live SRAM per cycle

  // Pick an event port round-robin
  logic [NUM_PORTS-1:0] port_request;
  logic [NUM_PORTS-1:0] port_upper;
  logic [NUM_PORTS-1:0] port_pick_from;
  logic [NUM_PORTS-1:0] port_grant;
  logic [NUM_PORTS-1:0] port_above_last;
  logic event_wanted;
  queued_event_t chosen_event;

  assign port_request = head_valid & {NUM_PORTS{events_open}};
  assign port_upper = port_request & port_above_last;
  assign port_pick_from = (port_upper != '0) ? port_upper : port_request;
  assign port_grant = port_pick_from & (~port_pick_from + 1'b1);
  assign event_wanted = port_request != '0;

  always_comb begin
    chosen_event = '0;
    for (int p = 0; p < NUM_PORTS; p++) begin
      chosen_event = chosen_event | (head[p] & {$bits(queued_event_t){port_grant[p]}});
    end
  end

  // Pick a drain lane round-robin
  // A lane's queue must keep room for the fire that the update stage may
  // push before the drain lands.
  logic [NUM_LANES-1:0] drain_room;
  logic [NUM_LANES-1:0] drain_ready;
  logic [NUM_LANES-1:0] drain_upper;
  logic [NUM_LANES-1:0] drain_pick_from;
  logic [NUM_LANES-1:0] drain_grant;
  logic [NUM_LANES-1:0] drain_above_last;
  logic drain_wanted;
  logic drain_aged;
  logic [3:0] drain_wait;
  logic [LANE_BITS-1:0] drain_lane;
  logic [ROW_BITS-1:0] drain_row;

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_drain_room
    logic stage_may_push;

    assign stage_may_push = stage_event | (stage_drain & (stage_lane == LANE_BITS'(l)));
    assign drain_room[l] = (fire_count[l] < FIRE_COUNT_BITS'(FIRE_QUEUE_DEPTH - 1))
                         | ((fire_count[l] == FIRE_COUNT_BITS'(FIRE_QUEUE_DEPTH - 1)) & ~stage_may_push);
  end

  assign drain_ready = candidate_valid & drain_room;
  assign drain_upper = drain_ready & drain_above_last;
  assign drain_pick_from = (drain_upper != '0) ? drain_upper : drain_ready;
  assign drain_grant = drain_pick_from & (~drain_pick_from + 1'b1);
  assign drain_wanted = drain_ready != '0;
  assign drain_aged = drain_wait == 4'(DRAIN_AGE);

  always_comb begin
    drain_lane = '0;
    drain_row = '0;
    for (int l = 0; l < NUM_LANES; l++) begin
      drain_lane = drain_lane | (LANE_BITS'(l) & {LANE_BITS{drain_grant[l]}});
      drain_row = drain_row | (candidate_row[l] & {ROW_BITS{drain_grant[l]}});
    end
  end

  // Give the slot by priority
  logic sweep_slot;
  logic issue_clear;
  logic issue_sweep;
  logic issue_row_read;
  logic slot_free;
  logic issue_drain;
  logic issue_event;
  logic issue_read;
  logic [ROW_BITS-1:0] chosen_row;

  assign sweep_slot = clearing | sweeping | sweep_start;
  assign issue_clear = clearing;
  assign issue_sweep = (sweeping | sweep_start) & ~clearing;
  assign issue_row_read = ~sweep_slot & row_request;
  assign slot_free = ~sweep_slot & ~row_request;
  assign issue_drain = slot_free & drain_wanted & (drain_aged | ~event_wanted);
  assign issue_event = slot_free & event_wanted & ~(drain_wanted & drain_aged);
  assign issue_read = issue_sweep | issue_row_read | issue_drain | issue_event;
  assign event_pop = port_grant & {NUM_PORTS{issue_event}};

  always_comb begin
    if (sweep_slot) begin
      chosen_row = sweep_row;
    end else if (row_request) begin
      chosen_row = req_row;
    end else if (issue_drain) begin
      chosen_row = drain_row;
    end else begin
      chosen_row = chosen_event.row;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_above_last <= '0;
      drain_above_last <= '0;
      drain_wait <= '0;
    end else begin
      if (issue_event) begin
        port_above_last <= ~((port_grant << 1) - 1'b1);
      end
      if (issue_drain) begin
        drain_above_last <= ~((drain_grant << 1) - 1'b1);
      end
      // a sweep owns every slot, so the drain only starts waiting after it
      if (issue_drain | ~drain_wanted | sweep_slot) begin
        drain_wait <= '0;
      end else if (!drain_aged) begin
        drain_wait <= drain_wait + 1'b1;
      end
    end
  end

  // Load the update stage
  // Everything that depends only on the event or the row number is settled
  // here, so that the cycle after the read holds only the select, the
  // compares and the adds.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_event <= 1'b0;
      stage_drain <= 1'b0;
      stage_row_read <= 1'b0;
      stage_sweep <= 1'b0;
      stage_clear <= 1'b0;
    end else begin
      stage_event <= issue_event;
      stage_drain <= issue_drain;
      stage_row_read <= issue_row_read;
      stage_sweep <= issue_sweep;
      stage_clear <= issue_clear;
    end
  end

  logic from_write_next;
  logic from_written_next;

  assign from_write_next = stage_writes & (chosen_row == stage_row);
  assign from_written_next = write_valid & (chosen_row == write_row);

  always_ff @(posedge clk) begin
    stage_row <= chosen_row;
    stage_generation <= chosen_event.generation;
    stage_prior_generation <= chosen_event.generation - 1'b1;
    stage_increment <= chosen_event.increment;
    stage_lane <= drain_lane;
    stage_from_write <= from_write_next;
    stage_from_written <= from_written_next & ~from_write_next;
    stage_from_sram <= ~from_write_next & ~from_written_next;
  end

  // Live and image SRAMs

  logic [63:0] live_rdata;
  logic image_write;
  logic image_enable;
  logic [ROW_BITS-1:0] image_address;
  logic [63:0] image_rdata;

  sre_sram_tp128x64 u_live (
    .clk(clk),
    .mbist_mode(mbist_mode),
    .rd_en(issue_read),
    .rd_addr(chosen_row),
    .rd_data(live_rdata),
    .wr_en(write_valid),
    .wr_addr(write_row),
    .wr_data(write_data),
    .bist_addr(bist_addr),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_data(bist_data),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail[0])
  );

  // the sweep reads the image in the same slot as the live row
  assign image_enable = issue_sweep | image_write;
  assign image_address = image_write ? req_row : sweep_row;

  sre_sram_sp128x64 u_image (
    .clk(clk),
    .mbist_mode(mbist_mode),
    .en(image_enable),
    .write(image_write),
    .addr(image_address),
    .wdata(req_data),
    .rdata(image_rdata),
    .bist_addr(bist_addr),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_data(bist_data),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail[1])
  );

  // Update stage: the read-modify-write loop

  // Select the newest copy of the row
  // A read of the row written at the same edge is undefined in the macro,
  // so that row comes from written_data and never from the SRAM.
  row_t live_row;
  row_t newest;

  assign live_row = row_t'(live_rdata);
  assign newest = (write_data & {64{stage_from_write}})
                | (written_data & {64{stage_from_written}})
                | (live_row & {64{stage_from_sram}});

  // Classify the event by generation
  logic current;
  logic next_generation;
  logic apply_count;
  logic apply_parked;

  assign current = newest.generation == stage_generation;
  assign next_generation = newest.generation == stage_prior_generation;
  assign apply_count = stage_event & current;
  assign apply_parked = stage_event & next_generation;

  // Add and compare
  logic [14:0] count_sum;
  logic [14:0] parked_sum;
  logic count_reached;
  logic event_fire;
  row_t updated;

  assign count_sum = saturating_add(newest.count, 15'(stage_increment));
  assign parked_sum = saturating_add(newest.parked, 15'(stage_increment));
  assign count_reached = reaches(newest.count, 15'(stage_increment), newest.threshold);
  assign event_fire = apply_count & ~newest.fired & count_reached;

  always_comb begin
    updated = newest;
    if (apply_count) begin
      updated.count = count_sum;
      updated.fired = newest.fired | count_reached;
    end
    if (apply_parked) begin
      updated.parked = parked_sum;
    end
  end

  // Restore a row from its image
  row_t image_row;
  row_t restored;
  logic restore_reached;
  logic sweep_fire;

  assign image_row = row_t'(image_rdata);
  assign restore_reached = reaches(image_row.count, newest.parked, image_row.threshold);
  assign sweep_fire = stage_sweep & ~image_row.fired & restore_reached;

  always_comb begin
    restored = image_row;
    restored.count = saturating_add(image_row.count, newest.parked);
    restored.generation = generation;
    restored.parked = '0;
    restored.fired = image_row.fired | restore_reached;
  end

  // Register the new row
  // Rows that are not written still pass through, so a ROW read answers
  // from write_data in the next cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= stage_writes;
    end
  end

  always_ff @(posedge clk) begin
    write_row <= stage_row;
    written_data <= write_data;
    if (stage_clear) begin
      write_data <= CLEARED_ROW;
    end else if (stage_sweep) begin
      write_data <= restored;
    end else begin
      write_data <= updated;
    end
  end

  // Fires

  // Route the fire
  // Under hold every new fire is held. A fire from the sweep always waits,
  // so that the sweep never stalls on a full queue.
  logic event_fire_waits;

  assign event_fire_waits = event_fire & (hold | ~fire_room[newest.lane]);
  assign fire_push_list = newest.list;

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_push
    assign fire_push[l] = (event_fire & ~event_fire_waits & (newest.lane == LANE_BITS'(l)))
                        | (stage_drain & (stage_lane == LANE_BITS'(l)));
  end

  // Queue fires per lane
  for (genvar l = 0; l < NUM_LANES; l++) begin : g_fire
    logic [DESC_BITS-1:0] entry [FIRE_QUEUE_DEPTH];
    logic [FIRE_POINTER_BITS-1:0] write_pointer;
    logic [FIRE_POINTER_BITS-1:0] read_pointer;

    // Fill the free slot in every cycle
    // Only the pointer waits for the push, which keeps the fire decision off
    // the enables of the entries.
    always_ff @(posedge clk) begin
      if (fire_room[l]) begin
        entry[write_pointer] <= fire_push_list;
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer <= '0;
        read_pointer <= '0;
        fire_count[l] <= '0;
      end else begin
        if (fire_push[l]) begin
          write_pointer <= write_pointer + 1'b1;
        end
        if (fire_pop[l]) begin
          read_pointer <= read_pointer + 1'b1;
        end
        fire_count[l] <= fire_count[l] + FIRE_COUNT_BITS'(fire_push[l]) - FIRE_COUNT_BITS'(fire_pop[l]);
      end
    end

    assign fire_room[l] = fire_count[l] != FIRE_COUNT_BITS'(FIRE_QUEUE_DEPTH);
    assign fire_valid[l] = fire_count[l] != '0;
    assign fire_list[l] = entry[read_pointer];
  end

  // Record a waiting fire
  // The row's bit is set one edge later, which keeps the 128-row decode off
  // the update loop. wait_valid counts as waiting until then.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wait_valid <= 1'b0;
    end else begin
      wait_valid <= event_fire_waits | sweep_fire;
    end
  end

  always_ff @(posedge clk) begin
    wait_held <= hold;
    wait_row <= stage_row;
    wait_lane <= stage_sweep ? image_row.lane : newest.lane;
  end

  // Keep pending and held bits per row
  // Held fires join the pending set in every cycle without hold.
  for (genvar r = 0; r < NUM_ROWS; r++) begin : g_row
    logic record;
    logic drain_clear;

    assign record = wait_valid & (wait_row == ROW_BITS'(r));
    assign drain_clear = issue_drain & (drain_row == ROW_BITS'(r));

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        pending[r] <= 1'b0;
        held[r] <= 1'b0;
      end else begin
        pending[r] <= (pending[r] & ~drain_clear) | (held[r] & ~hold) | (record & ~wait_held);
        held[r] <= (held[r] & hold) | (record & wait_held);
      end
    end

    always_ff @(posedge clk) begin
      if (record) begin
        pending_lane[r] <= wait_lane;
      end
    end
  end

  // Find the lowest pending row of one lane per cycle
  // The lanes are scanned in turn, so one encoder serves all four. A drain
  // uses up its lane's candidate, and a scan taken in the cycle of a drain
  // on the same lane may still show the drained row, so it is discarded.
  // A valid candidate therefore always names a pending row.
  logic [LANE_BITS-1:0] scan_lane;
  logic [NUM_ROWS-1:0] scan_mask;
  logic [ROW_BITS:0] lowest;

  for (genvar r = 0; r < NUM_ROWS; r++) begin : g_scan
    assign scan_mask[r] = pending[r] & (pending_lane[r] == scan_lane);
  end

  assign lowest = lowest_row(scan_mask);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      scan_lane <= '0;
    end else begin
      scan_lane <= scan_lane + 1'b1;
    end
  end

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_candidate
    logic scanned;
    logic used;

    assign scanned = scan_lane == LANE_BITS'(l);
    assign used = issue_drain & drain_grant[l];

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        candidate_valid[l] <= 1'b0;
      end else if (scanned) begin
        candidate_valid[l] <= lowest[ROW_BITS] & ~used;
      end else begin
        candidate_valid[l] <= candidate_valid[l] & ~used;
      end
    end

    always_ff @(posedge clk) begin
      if (scanned) begin
        candidate_row[l] <= lowest[ROW_BITS-1:0];
      end
    end
  end

  // a drain in the update stage has left the pending set but not yet the bank
  assign fire_idle = ~any_pending & ~(wait_valid & ~wait_held) & ~stage_drain & (fire_valid == '0);

  // Restart and clearing sweeps

  logic start_latch;

  always_comb begin
    restart_state_next = restart_state;
    case (restart_state)
      RESTART_IDLE: begin
        if (start_latch) begin
          restart_state_next = RESTART_REQUESTED;
        end
      end
      RESTART_REQUESTED: begin
        if (sweep_start) begin
          restart_state_next = RESTART_SWEEPING;
        end else if (!fire_waiting) begin
          restart_state_next = RESTART_QUIESCING;
        end
      end
      RESTART_QUIESCING: begin
        if (fire_waiting) begin
          restart_state_next = RESTART_REQUESTED;
        end else if (sweep_start) begin
          restart_state_next = RESTART_SWEEPING;
        end
      end
      RESTART_SWEEPING: begin
        if (sweep_row == LAST_ROW) begin
          restart_state_next = RESTART_IDLE;
        end
      end
      default: begin
        restart_state_next = RESTART_IDLE;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      restart_state <= RESTART_IDLE;
      restart_busy <= 1'b0;
      clearing <= 1'b1;
      sweep_row <= '0;
      generation <= '0;
    end else begin
      restart_state <= restart_state_next;
      restart_busy <= restart_state_next != RESTART_IDLE;
      if (sweep_slot) begin
        sweep_row <= sweep_row + 1'b1;
      end
      if (clearing && sweep_row == LAST_ROW) begin
        clearing <= 1'b0;
      end
      if (sweep_start) begin
        generation <= generation + 1'b1;
      end
    end
  end

  // Requests from the configuration decoder

  logic status_reply;
  logic respond;
  logic reply_row;

  // IMAGE and START wait for a restart in progress to end
  assign image_write = request_open & (req_op == BANK_IMAGE) & ~restart_busy;
  assign start_latch = request_open & (req_op == BANK_START) & ~restart_busy & ~clearing;
  assign status_reply = request_open & (req_op == BANK_STATUS);
  assign respond = image_write | start_latch | status_reply | stage_row_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_open <= 1'b0;
      row_request <= 1'b0;
      rsp_valid <= 1'b0;
      reply_row <= 1'b0;
    end else begin
      if (req_valid) begin
        request_open <= 1'b1;
      end else if (respond) begin
        request_open <= 1'b0;
      end
      if (req_valid && req_op == BANK_ROW) begin
        row_request <= 1'b1;
      end else if (issue_row_read) begin
        row_request <= 1'b0;
      end
      rsp_valid <= respond;
      reply_row <= stage_row_read;
    end
  end

  // Count dropped events
  // The class of a dropped event only feeds the counters, so it is taken
  // from registered generations one cycle after the update.
  logic [STAT_BITS-1:0] stale_count;
  logic [STAT_BITS-1:0] ahead_count;
  logic dropped_event;
  logic [7:0] dropped_event_generation;
  logic [7:0] dropped_row_generation;
  logic stale;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dropped_event <= 1'b0;
    end else begin
      dropped_event <= stage_event & ~current & ~next_generation;
    end
  end

  always_ff @(posedge clk) begin
    dropped_event_generation <= stage_generation;
    dropped_row_generation <= newest.generation;
  end

  assign stale = (dropped_event_generation - dropped_row_generation) >= 8'd128;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stale_count <= '0;
      ahead_count <= '0;
    end else if (dropped_event) begin
      if (stale) begin
        stale_count <= stale_count + 1'b1;
      end else begin
        ahead_count <= ahead_count + 1'b1;
      end
    end
  end

  // Check the queue contracts
  for (genvar p = 0; p < NUM_PORTS; p++) begin : g_event_check
    assert property (@(posedge clk) disable iff (!rst_n) !(ev_push[p] && ev_full[p]));
  end

  for (genvar l = 0; l < NUM_LANES; l++) begin : g_fire_check
    assert property (@(posedge clk) disable iff (!rst_n) !(fire_push[l] && !fire_room[l]));
    assert property (@(posedge clk) disable iff (!rst_n) !(fire_pop[l] && !fire_valid[l]));
  end

  // Answer with a row or the status word
  logic [63:0] status_word;

  assign status_word = {22'b0, fire_waiting, restart_busy, generation, ahead_count, stale_count};
  assign rsp_data = reply_row ? write_data : status_word;

endmodule
