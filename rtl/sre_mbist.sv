// March C- memory test controller

module sre_mbist #(
  parameter int NUM_SRAMS = 8,
  parameter int ADDR_BITS = 7
) (
  input  logic clk,
  input  logic rst_n,
  input  logic mbist_mode,
  input  logic mbist_start,
  output logic done,
  output logic fail,

  output logic [7:0] bist_addr,
  output logic bist_write,
  output logic bist_read,
  output logic [1:0] bist_data,
  output logic [1:0] bist_expect,
  input  logic [NUM_SRAMS-1:0] sram_fail
);

  // Edges from the last operation on the bus to the last fail update:
  // macro, wrapper compare, fail sample, sticky fail.
  localparam int DRAIN_CYCLES = 4;

  // Sample the test pins
  logic mode_sample;
  logic start_sample;
  logic start_last;
  logic start_rise;

  always_ff @(posedge clk) begin
    mode_sample <= mbist_mode;
    start_sample <= mbist_start;
  end

  // The reset value counts as a low sample, so that a start raised in the
  // first cycle after reset is not lost in the reset pipeline.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_last <= 1'b0;
    end else begin
      start_last <= start_sample;
    end
  end

  assign start_rise = mode_sample & start_sample & ~start_last;

  // Sequencer state
  logic running;
  logic background;
  logic [2:0] element;
  logic second_op;
  logic [ADDR_BITS-1:0] count;
  logic draining;
  logic [2:0] drain_count;

  // Decode the March element
  logic op_read;
  logic op_write;
  logic op_inverted;
  logic descending;
  logic single_op;

  always_comb begin
    op_read = 1'b0;
    op_write = 1'b0;
    op_inverted = 1'b0;
    descending = 1'b0;
    single_op = 1'b0;
    case (element)
      3'd0: begin
        op_write = 1'b1;
        single_op = 1'b1;
      end
      3'd1: begin
        op_read = ~second_op;
        op_write = second_op;
        op_inverted = second_op;
      end
      3'd2: begin
        op_read = ~second_op;
        op_write = second_op;
        op_inverted = ~second_op;
      end
      3'd3: begin
        op_read = ~second_op;
        op_write = second_op;
        op_inverted = second_op;
        descending = 1'b1;
      end
      3'd4: begin
        op_read = ~second_op;
        op_write = second_op;
        op_inverted = ~second_op;
        descending = 1'b1;
      end
      default: begin
        op_read = 1'b1;
        single_op = 1'b1;
      end
    endcase
  end

  logic [1:0] pattern;
  logic [ADDR_BITS-1:0] address;
  logic last_op;
  logic last_address;
  logic last_element;

  assign pattern = {1'b0, background} ^ {2{op_inverted}};
  assign address = count ^ {ADDR_BITS{descending}};
  assign last_op = single_op | second_op;
  assign last_address = &count;
  assign last_element = element == 3'd5;

  // Step through elements, addresses and backgrounds
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      running <= 1'b0;
      background <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      count <= '0;
    end else if (start_rise) begin
      running <= 1'b1;
      background <= 1'b0;
      element <= 3'd0;
      second_op <= 1'b0;
      count <= '0;
    end else if (!mode_sample) begin
      running <= 1'b0;
    end else if (running) begin
      if (!last_op) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        count <= count + 1'b1;
        if (last_address) begin
          if (!last_element) begin
            element <= element + 3'd1;
          end else begin
            element <= 3'd0;
            background <= 1'b1;
            running <= ~background;
          end
        end
      end
    end
  end

  // Wait for the last reads to be compared
  logic run_ends;
  logic drain_over;

  assign run_ends = running & last_op & last_address & last_element & background;
  assign drain_over = drain_count == 3'(DRAIN_CYCLES);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      draining <= 1'b0;
      drain_count <= 3'd0;
    end else if (start_rise || !mode_sample) begin
      draining <= 1'b0;
      drain_count <= 3'd0;
    end else if (run_ends) begin
      draining <= 1'b1;
      drain_count <= 3'd1;
    end else if (draining) begin
      draining <= ~drain_over;
      drain_count <= drain_count + 3'd1;
    end
  end

  // Register the test bus
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_read <= 1'b0;
      bist_write <= 1'b0;
    end else begin
      bist_read <= running & mode_sample & op_read;
      bist_write <= running & mode_sample & op_write;
    end
  end

  always_ff @(posedge clk) begin
    bist_addr <= 8'(address);
    bist_data <= pattern;
  end

  // Write data and expected data never serve the same cycle, so one register
  // drives both.
  assign bist_expect = bist_data;

  // Collect mismatches
  logic [NUM_SRAMS-1:0] fail_sample;
  logic busy;

  assign busy = running | draining;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fail_sample <= '0;
      fail <= 1'b0;
    end else begin
      fail_sample <= sram_fail;
      if (start_rise) begin
        fail <= 1'b0;
      end else if (busy) begin
        fail <= fail | (|fail_sample);
      end
    end
  end

  // Report the end of the run
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done <= 1'b0;
    end else if (start_rise || !mode_sample) begin
      done <= 1'b0;
    end else if (draining && drain_over) begin
      done <= 1'b1;
    end
  end

endmodule
