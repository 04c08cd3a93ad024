// Issue lane

module sre_lane
  import sre_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic mbist_mode,

  // fire records from the spine
  input  logic push,
  input  logic [DESC_BITS-1:0] list,
  output logic pop,
  output logic stop,

  // descriptor writes
  input  logic dw_valid,
  input  logic [DESC_BITS-1:0] dw_index,
  input  logic [127:0] dw_data,
  output logic dw_done,
  output logic idle,

  // base register read port
  output logic [SLOT_BITS-1:0] base_slot,
  input  logic [63:0] base_value,

  // put port
  output logic put_valid,
  output logic [159:0] put_data,
  input  logic put_ready,

  output logic [STAT_BITS-1:0] list_errors,

  // memory test bus
  input  logic [7:0] bist_addr,
  input  logic bist_write,
  input  logic bist_read,
  input  logic [1:0] bist_data,
  input  logic [1:0] bist_expect,
  output logic bist_fail
);

  localparam int POINTER_BITS = $clog2(LANE_QUEUE_DEPTH);
  localparam int COUNT_BITS = $clog2(LANE_QUEUE_DEPTH + 1);
  localparam int OFFSET_BITS = 26;

  // Queue fire records
  // The crossbar grants only against credits, so a push always finds room.
  logic [LANE_QUEUE_DEPTH-1:0][DESC_BITS-1:0] queue;
  logic [POINTER_BITS-1:0] write_pointer;
  logic [POINTER_BITS-1:0] read_pointer;
  logic [COUNT_BITS-1:0] queue_count;
  logic queue_empty;
  logic [DESC_BITS-1:0] queue_head;

  always_ff @(posedge clk) begin
    if (push) begin
      queue[write_pointer] <= list;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 1'b1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 1'b1;
      end
      queue_count <= queue_count + COUNT_BITS'(push) - COUNT_BITS'(pop);
    end
  end

  assign queue_empty = queue_count == '0;
  assign queue_head = queue[read_pointer];

  // Hold the descriptors
  logic desc_enable;
  logic desc_write;
  logic [DESC_BITS-1:0] desc_address;
  logic [127:0] desc_rdata;

  sre_sram_sp256x128 u_desc (
    .clk(clk),
    .mbist_mode(mbist_mode),
    .en(desc_enable),
    .write(desc_write),
    .addr(desc_address),
    .wdata(dw_data),
    .rdata(desc_rdata),
    .bist_addr(bist_addr),
    .bist_write(bist_write),
    .bist_read(bist_read),
    .bist_data(bist_data),
    .bist_expect(bist_expect),
    .bist_fail(bist_fail)
  );

  // Walk the lists
  // The next index is chosen in the cycle in which a descriptor lands.
  // next_index already holds the index after the landed one, which keeps
  // any adder off the path from the last bit to the SRAM address.
  desc_t descriptor;
  logic read_valid;
  logic resume;
  logic [DESC_BITS-1:0] next_index;
  logic [DESC_BITS-1:0] walk_count;
  logic at_limit;
  logic list_continues;
  logic list_error;
  logic [DESC_BITS-1:0] candidate;
  logic candidate_valid;
  logic room;
  logic issue;
  logic write_now;

  assign descriptor = desc_t'(desc_rdata);
  assign at_limit = walk_count == '1;
  assign list_continues = (read_valid & ~descriptor.last & ~at_limit) | resume;
  assign list_error = read_valid & ~descriptor.last & at_limit;

  assign candidate = list_continues ? next_index : queue_head;
  assign candidate_valid = list_continues | ~queue_empty;
  assign issue = candidate_valid & room;
  assign pop = issue & ~list_continues;

  // Keep an open list waiting for room
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      resume <= 1'b0;
      walk_count <= '0;
    end else begin
      read_valid <= issue;
      resume <= list_continues & ~issue;
      if (issue) begin
        walk_count <= list_continues ? walk_count + 1'b1 : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      next_index <= candidate + 1'b1;
    end
  end

  // Count unterminated lists
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      list_errors <= '0;
    end else if (list_error) begin
      list_errors <= list_errors + 1'b1;
    end
  end

  assign idle = queue_empty & ~read_valid & ~resume;

  // Write a descriptor
  // A record granted in the cycle before stop rises still arrives in the
  // first stop cycle. The write therefore also waits for a cycle without
  // push.
  assign write_now = stop & ~push & idle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stop <= 1'b0;
      dw_done <= 1'b0;
    end else begin
      dw_done <= write_now;
      if (dw_valid) begin
        stop <= 1'b1;
      end else if (write_now) begin
        stop <= 1'b0;
      end
    end
  end

  // Drive the SRAM port
  assign desc_enable = issue | write_now;
  assign desc_write = write_now;
  assign desc_address = write_now ? dw_index : candidate;

  // Rebind the local address
  // Only the offset bits take a full add. The upper bits choose between the
  // base and its increment on the carry, which is computed in parallel.
  put_t rebound;
  logic low_carry;
  logic [OFFSET_BITS-1:0] low_sum;
  logic [63-OFFSET_BITS:0] high_base;
  logic [63-OFFSET_BITS:0] high_step;

  assign base_slot = descriptor.slot;

  assign {low_carry, low_sum} = {1'b0, base_value[OFFSET_BITS-1:0]} + {1'b0, descriptor.offset};
  assign high_base = base_value[63:OFFSET_BITS];
  assign high_step = high_base + 1'b1;

  assign rebound.local_address = {low_carry ? high_step : high_base, low_sum};
  assign rebound.remote = descriptor.remote;
  assign rebound.length = descriptor.length;
  assign rebound.destination = descriptor.destination;
  assign rebound.tag = descriptor.tag;

  // Track put and skid
  // A read may issue only if its result still fits after a following cycle
  // with put_ready low. The skid is never full while a read lands, so room
  // needs only the put register's state and put_ready.
  logic skid_valid;
  logic put_free;

  assign put_free = ~put_valid | put_ready;
  assign room = put_free | ~(skid_valid | read_valid);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      put_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (put_free) begin
      put_valid <= skid_valid | read_valid;
      skid_valid <= skid_valid & read_valid;
    end else begin
      skid_valid <= skid_valid | read_valid;
    end
  end

  // Load the put register
  logic put_load;
  logic put_clk;
  logic [159:0] skid_data;

  assign put_load = put_free & (skid_valid | read_valid);

  sre_clock_gate u_put_gate (
    .clk(clk),
    .enable(put_load),
    .test_enable(scan_en),
    .gated_clk(put_clk)
  );

  always_ff @(posedge put_clk) begin
    put_data <= skid_valid ? skid_data : rebound;
  end

  // Load the skid register
  logic skid_load;
  logic skid_clk;

  assign skid_load = read_valid & (skid_valid ? put_free : ~put_free);

  sre_clock_gate u_skid_gate (
    .clk(clk),
    .enable(skid_load),
    .test_enable(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_data <= rebound;
  end

endmodule
