// Configuration decoder and status return

module sre_cfg
  import sre_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,

  // configuration stream
  input  logic cfg_valid,
  input  logic [63:0] cfg_data,
  output logic cfg_ready,

  // status stream
  output logic sts_valid,
  output logic [63:0] sts_data,
  input  logic sts_ready,

  // bank requests
  output logic [NUM_BANKS-1:0] req_valid,
  output bank_op_t req_op,
  output logic [ROW_BITS-1:0] req_row,
  output logic [63:0] req_data,
  input  logic [NUM_BANKS-1:0] rsp_valid,
  input  logic [NUM_BANKS-1:0][63:0] rsp_data,

  // descriptor writes
  output logic [NUM_LANES-1:0] dw_valid,
  output logic [DESC_BITS-1:0] dw_index,
  output logic [127:0] dw_data,
  input  logic [NUM_LANES-1:0] dw_done,

  // base writes and their hold
  output logic base_wr_en,
  output logic [SLOT_BITS-1:0] base_wr_slot,
  output logic [63:0] base_wr_data,
  output logic hold,
  input  logic [NUM_BANKS-1:0] bank_fire_idle,
  input  logic spine_idle,
  input  logic [NUM_LANES-1:0] lane_idle,

  // status inputs
  input  logic [NUM_BANKS-1:0] bank_restart_busy,
  input  logic [NUM_BANKS-1:0] bank_clearing,
  input  logic [STAT_BITS-1:0] bad_bank_count,
  input  logic [NUM_LANES-1:0][STAT_BITS-1:0] lane_list_errors
);

  // Cycles between raising hold and the first idle sample that counts
  localparam int HOLD_SETTLE = 4;

  typedef enum logic [3:0] {
    S_HEADER,
    S_DECODE,
    S_DATA,
    S_WORD,
    S_ISSUE,
    S_BANK,
    S_DESC,
    S_BASE,
    S_WRITE,
    S_STATUS
  } state_t;

  state_t state;
  state_t state_next;

  // Stream word register
  logic take_word;
  logic word_clk;
  logic [63:0] word;

  assign take_word = cfg_valid & cfg_ready;

  sre_clock_gate u_word_gate (
    .clk(clk),
    .enable(take_word),
    .test_enable(scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= cfg_data;
  end

  // Header fields
  logic [3:0] opcode;
  logic [BANK_BITS-1:0] header_bank;
  logic [7:0] status_word;
  logic header_bank_ok;
  logic status_bank_ok;
  logic [NUM_BANKS-1:0] decode_select;
  bank_op_t decode_op;

  assign opcode = word[63:60];
  assign header_bank = word[51:48];
  assign status_word = word[7:0];
  assign header_bank_ok = header_bank < BANK_BITS'(NUM_BANKS);
  assign status_bank_ok = (status_word[7:4] == 4'h1) && (status_word[3:0] < 4'(NUM_BANKS));

  always_comb begin
    decode_select = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      if (opcode == OP_START) begin
        decode_select[b] = word[b];
      end else if (opcode == OP_STATUS) begin
        decode_select[b] = status_bank_ok && (status_word[3:0] == 4'(b));
      end else begin
        decode_select[b] = header_bank_ok && (header_bank == BANK_BITS'(b));
      end
    end
  end

  always_comb begin
    case (opcode)
      OP_START: decode_op = BANK_START;
      OP_STATUS: decode_op = BANK_STATUS;
      OP_ROW: decode_op = BANK_ROW;
      default: decode_op = BANK_IMAGE;
    endcase
  end

  // Latch the header
  logic decode;
  logic header_clk;
  logic [3:0] packet_op;
  logic [NUM_BANKS-1:0] bank_select;
  logic bank_ok;
  logic [LANE_BITS-1:0] lane;

  assign decode = state == S_DECODE;

  sre_clock_gate u_header_gate (
    .clk(clk),
    .enable(decode),
    .test_enable(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    packet_op <= opcode;
    bank_select <= decode_select;
    bank_ok <= header_bank_ok;
    req_op <= decode_op;
    req_row <= word[38:32];
    lane <= word[41:40];
    dw_index <= word[39:32];
    base_wr_slot <= word[36:32];
  end

  // Hold the low descriptor half
  logic desc_high;
  logic desc_low_load;
  logic desc_low_clk;
  logic [63:0] desc_low;

  assign desc_low_load = (state == S_WORD) && (packet_op == OP_DESC) && !desc_high;

  sre_clock_gate u_desc_gate (
    .clk(clk),
    .enable(desc_low_load),
    .test_enable(scan_en),
    .gated_clk(desc_low_clk)
  );

  always_ff @(posedge desc_low_clk) begin
    desc_low <= word;
  end

  // the data word stays in the word register until its packet completes,
  // because the stream is not taken meanwhile
  assign req_data = word;
  assign base_wr_data = word;
  assign dw_data = {word, desc_low};

  // Merge and register bank responses
  logic [NUM_BANKS-1:0] rsp_valid_q;
  logic [63:0] rsp_merge;
  logic [63:0] rsp_data_q;

  always_comb begin
    rsp_merge = '0;
    for (int b = 0; b < NUM_BANKS; b++) begin
      rsp_merge = rsp_merge | (rsp_data[b] & {64{rsp_valid[b]}});
    end
  end

  always_ff @(posedge clk) begin
    rsp_data_q <= rsp_merge;
  end

  // Sample engine state
  logic [NUM_BANKS-1:0] busy_q;
  logic [NUM_BANKS-1:0] clearing_q;
  logic [NUM_BANKS-1:0] bank_fire_idle_q;
  logic spine_idle_q;
  logic [NUM_LANES-1:0] lane_idle_q;
  logic dw_done_q;
  logic all_idle;

  // clearing_q leaves reset set to keep a START waiting until the banks report
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid_q <= '0;
      busy_q <= '0;
      clearing_q <= '1;
      bank_fire_idle_q <= '0;
      spine_idle_q <= 1'b0;
      lane_idle_q <= '0;
      dw_done_q <= 1'b0;
    end else begin
      rsp_valid_q <= rsp_valid;
      busy_q <= bank_restart_busy;
      clearing_q <= bank_clearing;
      bank_fire_idle_q <= bank_fire_idle;
      spine_idle_q <= spine_idle;
      lane_idle_q <= lane_idle;
      dw_done_q <= |dw_done;
    end
  end

  // all idle flags pass through one register each to form a single snapshot
  assign all_idle = (&bank_fire_idle_q) & spine_idle_q & (&lane_idle_q);

  // Local status words
  logic [STAT_BITS-1:0] bad_packet_count;
  logic [15:0] busy_word;
  logic [63:0] local_status;

  assign busy_word = 16'(busy_q);

  always_comb begin
    case (status_word)
      8'h00: local_status = {32'b0, 8'(NUM_BANKS), 6'b0, hold, |clearing_q, busy_word};
      8'h01: local_status = {32'b0, bad_packet_count, bad_bank_count};
      8'h02: local_status = lane_list_errors;
      default: local_status = '0;
    endcase
  end

  // Packet sequence
  logic [NUM_BANKS-1:0] pending;
  logic [2:0] hold_count;
  logic start_blocked;
  logic [NUM_BANKS-1:0] pending_left;
  logic bank_done;
  logic returns_word;
  logic bad_header;

  assign start_blocked = (packet_op == OP_START) && ((|clearing_q) || (|(busy_q & bank_select)));
  assign pending_left = pending & ~rsp_valid_q;
  assign bank_done = pending_left == '0;
  assign returns_word = (packet_op == OP_STATUS) || (packet_op == OP_ROW);

  always_comb begin
    state_next = state;
    bad_header = 1'b0;
    case (state)
      S_HEADER: begin
        if (take_word) begin
          state_next = S_DECODE;
        end
      end
      S_DECODE: begin
        case (opcode)
          OP_IMAGE: begin
            state_next = S_DATA;
            bad_header = !header_bank_ok;
          end
          OP_DESC: begin
            state_next = S_DATA;
          end
          OP_BASE: begin
            state_next = S_DATA;
          end
          OP_START: begin
            state_next = S_ISSUE;
          end
          OP_STATUS: begin
            state_next = status_bank_ok ? S_ISSUE : S_STATUS;
          end
          OP_ROW: begin
            state_next = header_bank_ok ? S_ISSUE : S_HEADER;
            bad_header = !header_bank_ok;
          end
          default: begin
            state_next = S_HEADER;
            bad_header = 1'b1;
          end
        endcase
      end
      S_DATA: begin
        if (take_word) begin
          state_next = S_WORD;
        end
      end
      S_WORD: begin
        case (packet_op)
          OP_DESC: state_next = desc_high ? S_DESC : S_DATA;
          OP_BASE: state_next = S_BASE;
          default: state_next = bank_ok ? S_ISSUE : S_HEADER;
        endcase
      end
      S_ISSUE: begin
        if (!start_blocked) begin
          state_next = S_BANK;
        end
      end
      S_BANK: begin
        if (bank_done) begin
          state_next = returns_word ? S_STATUS : S_HEADER;
        end
      end
      S_DESC: begin
        if (dw_done_q) begin
          state_next = S_HEADER;
        end
      end
      S_BASE: begin
        if (hold_count == '0 && all_idle) begin
          state_next = S_WRITE;
        end
      end
      S_WRITE: begin
        state_next = S_HEADER;
      end
      S_STATUS: begin
        if (sts_ready) begin
          state_next = S_HEADER;
        end
      end
      default: begin
        state_next = S_HEADER;
      end
    endcase
  end

  // Control registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= S_HEADER;
      cfg_ready <= 1'b0;
      req_valid <= '0;
      pending <= '0;
      desc_high <= 1'b0;
      dw_valid <= '0;
      hold <= 1'b0;
      hold_count <= '0;
      base_wr_en <= 1'b0;
      sts_valid <= 1'b0;
      bad_packet_count <= '0;
    end else begin
      state <= state_next;
      cfg_ready <= (state_next == S_HEADER) || (state_next == S_DATA);

      // Pulse the bank requests
      if (state == S_ISSUE && state_next == S_BANK) begin
        req_valid <= bank_select;
        pending <= bank_select;
      end else begin
        req_valid <= '0;
        pending <= pending_left;
      end

      // Track the descriptor halves
      if (desc_low_load) begin
        desc_high <= 1'b1;
      end else if (state_next == S_HEADER) begin
        desc_high <= 1'b0;
      end

      // Pulse the descriptor write
      for (int l = 0; l < NUM_LANES; l++) begin
        dw_valid[l] <= (state == S_WORD) && (state_next == S_DESC) && (lane == LANE_BITS'(l));
      end

      // Raise hold at the BASE header and drop it with the write
      if (state == S_DECODE && opcode == OP_BASE) begin
        hold <= 1'b1;
        hold_count <= 3'(HOLD_SETTLE);
      end else begin
        if (state == S_WRITE) begin
          hold <= 1'b0;
        end
        if (hold_count != '0) begin
          hold_count <= hold_count - 3'd1;
        end
      end
      base_wr_en <= state_next == S_WRITE;

      // Hand over the status word
      if (state_next == S_STATUS && state != S_STATUS) begin
        sts_valid <= 1'b1;
      end else if (sts_ready) begin
        sts_valid <= 1'b0;
      end

      if (bad_header) begin
        bad_packet_count <= bad_packet_count + 1'b1;
      end
    end
  end

  // Load the status word
  logic sts_load;
  logic sts_clk;

  assign sts_load = (state_next == S_STATUS) && (state != S_STATUS);

  sre_clock_gate u_status_gate (
    .clk(clk),
    .enable(sts_load),
    .test_enable(scan_en),
    .gated_clk(sts_clk)
  );

  always_ff @(posedge sts_clk) begin
    sts_data <= (state == S_BANK) ? rsp_data_q : local_status;
  end

endmodule
