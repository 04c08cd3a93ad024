// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int EXTRA_CYCLES = 16;

  // Ports of huila_sre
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
  logic put0_ready = 1'b0;
  logic put1_valid;
  logic [159:0] put1_data;
  logic put1_ready = 1'b0;
  logic put2_valid;
  logic [159:0] put2_data;
  logic put2_ready = 1'b0;
  logic put3_valid;
  logic [159:0] put3_data;
  logic put3_ready = 1'b0;
  logic cfg_valid = 1'b0;
  logic [63:0] cfg_data = '0;
  logic cfg_ready;
  logic sts_valid;
  logic [63:0] sts_data;
  logic sts_ready = 1'b0;
  logic scan_en = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;
  logic mbist_mode = 1'b0;
  logic mbist_start = 1'b0;
  logic mbist_done;
  logic [2:0] mbist_fail;

  huila_sre dut (.*);

  // Shift clock, 100 MHz
  always #5 clk = ~clk;

  int length [CHAINS];
  bit inverted [CHAINS];
  bit sent [CHAINS][$];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  bit [31:0] lfsr [CHAINS];

  initial begin
    string path;
    int file;
    int chain;
    int chain_length;
    int chain_inverted;
    int fields;
    int longest;
    int cycles;
    int failed;
    int flops;
    bit seen [CHAINS];

    // Read the chain description
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN SHIFT FAIL: no +chains=FILE given");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN SHIFT FAIL: cannot open %s", path);
      $fatal(1);
    end
    while (!$feof(file)) begin
      fields = $fscanf(file, "%d %d %d\n", chain, chain_length, chain_inverted);
      if (fields <= 0) break;
      if (fields != 3 || chain < 0 || chain >= CHAINS || chain_length < 1 || seen[chain]) begin
        $display("SCAN SHIFT FAIL: %s: bad line for chain %0d", path, chain);
        $fatal(1);
      end
      seen[chain] = 1'b1;
      length[chain] = chain_length;
      inverted[chain] = chain_inverted[0];
    end
    $fclose(file);
    longest = 0;
    flops = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (!seen[c]) begin
        $display("SCAN SHIFT FAIL: %s does not describe chain %0d", path, c);
        $fatal(1);
      end
      if (length[c] > longest) longest = length[c];
      flops += length[c];
      lfsr[c] = 32'h1234_5678 ^ (32'(c + 1) * 32'h9E37_79B9);
      first_mismatch[c] = -1;
    end

    // Shift with reset held: the reset is synchronous and every flip-flop
    // takes SI while scan_en is high, so reset only keeps the logic quiet.
    // Each chain sees its own pseudo-random sequence long enough to fill the
    // longest chain and then to flush it once more.
    cycles = 2 * longest + EXTRA_CYCLES;
    $display("Shifting %0d cycles at 10 ns through %0d chains of %0d flip-flops", cycles, CHAINS, flops);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);

      // Compare the bit that entered each chain its length ago
      for (int c = 0; c < CHAINS; c++) begin
        if (cycle >= length[c]) begin
          if (scan_out[c] !== (sent[c][cycle - length[c]] ^ inverted[c])) begin
            if (mismatches[c] == 0) first_mismatch[c] = cycle;
            mismatches[c]++;
          end
        end
      end

      // Drive the next bit of each sequence
      for (int c = 0; c < CHAINS; c++) begin
        sent[c].push_back(lfsr[c][0]);
        scan_in[c] = lfsr[c][0];
        lfsr[c] = (lfsr[c] >> 1) ^ (lfsr[c][0] ? 32'h8020_0003 : 32'h0);
      end
    end

    // Report each chain
    failed = 0;
    for (int c = 0; c < CHAINS; c++) begin
      if (mismatches[c] == 0) begin
        $display("chain %2d  length %4d  %s  %4d bits  PASS", c, length[c],
                 inverted[c] ? "inverting    " : "non-inverting", cycles - length[c]);
      end else begin
        $display("chain %2d  length %4d  %s  %4d bits  FAIL (%0d mismatches, first at cycle %0d)", c, length[c],
                 inverted[c] ? "inverting    " : "non-inverting", cycles - length[c], mismatches[c], first_mismatch[c]);
        failed++;
      end
    end
    if (failed == 0) begin
      $display("SCAN SHIFT PASS: %0d chains, %0d flip-flops", CHAINS, flops);
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
