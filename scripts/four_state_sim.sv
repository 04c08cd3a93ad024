// Four-state reset testbench

`timescale 1ps / 1ps

module four_state_tb;

  localparam int PERIOD_PS = 1250;
  localparam int RESET_STAGES = 3;
  localparam int RESET_CYCLES = 16;
  localparam int IDLE_CYCLES = 600;
  localparam int CONTROLS = 14;

  // Ports of huila_sre, inputs idle
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ev0_valid = 1'b0;
  logic [31:0] ev0_data = '0;
  logic ev0_ready;
  logic ev1_valid = 1'b0;
  logic [31:0] ev1_data = '0;
  logic ev1_ready;
  logic ev2_valid = 1'b0;
  logic [31:0] ev2_data = '0;
  logic ev2_ready;
  logic ev3_valid = 1'b0;
  logic [31:0] ev3_data = '0;
  logic ev3_ready;
  logic put0_valid;
  logic [159:0] put0_data;
  logic put0_ready = 1'b1;
  logic put1_valid;
  logic [159:0] put1_data;
  logic put1_ready = 1'b1;
  logic put2_valid;
  logic [159:0] put2_data;
  logic put2_ready = 1'b1;
  logic put3_valid;
  logic [159:0] put3_data;
  logic put3_ready = 1'b1;
  logic cfg_valid = 1'b0;
  logic [63:0] cfg_data = '0;
  logic cfg_ready;
  logic sts_valid;
  logic [63:0] sts_data;
  logic sts_ready = 1'b1;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic mbist_mode = 1'b0;
  logic mbist_start = 1'b0;
  logic mbist_done;
  logic [2:0] mbist_fail;

  huila_sre dut (.*);

  always #(PERIOD_PS / 2) clk = ~clk;

  // Control outputs, in the order of their names below
  logic [CONTROLS-1:0] control;
  assign control = {ev0_ready, ev1_ready, ev2_ready, ev3_ready,
                    put0_valid, put1_valid, put2_valid, put3_valid,
                    cfg_ready, sts_valid, mbist_done, mbist_fail};

  string names [CONTROLS] = '{"ev0_ready", "ev1_ready", "ev2_ready", "ev3_ready",
                              "put0_valid", "put1_valid", "put2_valid", "put3_valid",
                              "cfg_ready", "sts_valid", "mbist_done",
                              "mbist_fail[2]", "mbist_fail[1]", "mbist_fail[0]"};

  int unknown [CONTROLS];
  int first_unknown [CONTROLS];

  initial begin
    int failed;
    int checked;
    int bit_index;

    for (int i = 0; i < CONTROLS; i++) begin
      first_unknown[i] = -1;
    end

    // Hold reset, then release it and stay idle
    // Outputs are checked from the first falling edge after the reset has
    // passed its pipeline and the registers behind it have taken it.
    $display("Reset for %0d cycles, then %0d idle cycles; checking %0d control outputs from cycle %0d",
             RESET_CYCLES, IDLE_CYCLES, CONTROLS, RESET_STAGES + 1);
    checked = 0;
    for (int cycle = 1; cycle <= RESET_CYCLES + IDLE_CYCLES; cycle++) begin
      @(negedge clk);
      if (cycle == 1) begin
        $display("Before reset takes hold: %0d of %0d control outputs unknown", $countbits(control, 1'bx, 1'bz), CONTROLS);
      end
      if (cycle > RESET_STAGES) begin
        checked++;
        for (int i = 0; i < CONTROLS; i++) begin
          bit_index = CONTROLS - 1 - i;
          if ($isunknown(control[bit_index])) begin
            if (unknown[i] == 0) first_unknown[i] = cycle;
            unknown[i]++;
          end
        end
      end
      if (cycle == RESET_CYCLES) rst_n = 1'b1;
    end

    // Report each output that was ever unknown
    failed = 0;
    for (int i = 0; i < CONTROLS; i++) begin
      if (unknown[i] != 0) begin
        $display("%-14s X or Z in %0d of %0d cycles, first at cycle %0d%s", names[i], unknown[i], checked,
                 first_unknown[i], first_unknown[i] > RESET_CYCLES ? " (after release)" : " (in reset)");
        failed++;
      end
    end
    $display("At the end: ev_ready %b%b%b%b, put_valid %b%b%b%b, cfg_ready %b, sts_valid %b, mbist_done %b, mbist_fail %b",
             ev0_ready, ev1_ready, ev2_ready, ev3_ready, put0_valid, put1_valid, put2_valid, put3_valid,
             cfg_ready, sts_valid, mbist_done, mbist_fail);
    if (failed == 0) begin
      $display("FOUR STATE PASS: %0d control outputs known in all %0d cycles checked", CONTROLS, checked);
    end else begin
      $display("FOUR STATE FAIL: %0d of %0d control outputs unknown", failed, CONTROLS);
    end
    $finish;
  end

endmodule
