// Scan shift testbench

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int MAX_CYCLES = 8192;
  localparam real PERIOD = 10.0;

  logic       clock = 1'b1;
  logic [7:0] scan_in = '0;
  wire  [7:0] scan_out;

  // Every clock runs from one 100 MHz source in shift
  prach_combiner dut (
    .core_clk      (clock),
    .core_rst_n    (1'b1),
    .rxa_clk       (clock),
    .rxa_rst_n     (1'b1),
    .rxa_data      (18'd0),
    .rxa_frame     (1'b0),
    .rxb_clk       (clock),
    .rxb_rst_n     (1'b1),
    .rxb_data      (18'd0),
    .rxb_frame     (1'b0),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .m_axis_tready (1'b0),
    .fab_clk       (clock),
    .fab_rst_n     (1'b1),
    .pt_in_data    (512'd0),
    .pt_in_ctrl    (16'd0)
  );

  always #(PERIOD / 2) clock = ~clock;

  int length [CHAINS];
  int falling [CHAINS];
  int inversions [CHAINS];
  int delay [CHAINS];
  logic pattern [CHAINS][MAX_CYCLES];
  logic observed [CHAINS][MAX_CYCLES];
  int cycles;
  int errors;
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknown [CHAINS];
  logic [15:0] lfsr [CHAINS];

  initial begin
    errors = 0;
    cycles = 0;

    // Read each chain's length, falling-edge head and inversions
    for (int chain = 0; chain < CHAINS; chain++) begin
      string name;
      int value;
      name = $sformatf("length%0d=%%d", chain);
      if (!$value$plusargs(name, value)) begin
        $display("scan_shift: FAIL, no +length%0d", chain);
        $finish;
      end
      length[chain] = value;
      value = 0;
      name = $sformatf("falling%0d=%%d", chain);
      void'($value$plusargs(name, value));
      falling[chain] = value;
      value = 0;
      name = $sformatf("inversions%0d=%%d", chain);
      void'($value$plusargs(name, value));
      inversions[chain] = value;
      // A falling-edge head takes the scan input half a cycle early
      delay[chain] = length[chain] - (falling[chain] > 0 ? 1 : 0);
      if (delay[chain] + 256 > cycles) begin
        cycles = delay[chain] + 256;
      end
      lfsr[chain] = 16'hACE1 ^ 16'(chain * 4099 + 1);
      checked[chain] = 0;
      mismatches[chain] = 0;
      unknown[chain] = 0;
    end
    if (cycles > MAX_CYCLES) begin
      $display("scan_shift: FAIL, %0d cycles exceed the bench's %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $display("scan_shift: shifting %0d cycles through %0d chains", cycles, CHAINS);

    // Shift a pseudo-random pattern into every chain and compare what leaves
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #1.0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        lfsr[chain] = {lfsr[chain][14:0], lfsr[chain][15] ^ lfsr[chain][13] ^ lfsr[chain][12] ^ lfsr[chain][10]};
        pattern[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = pattern[chain][cycle];
      end
      #8.0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        if (cycle >= delay[chain]) begin
          logic expected;
          expected = pattern[chain][cycle - delay[chain]] ^ inversions[chain][0];
          checked[chain]++;
          if (scan_out[chain] === 1'bx || scan_out[chain] === 1'bz) begin
            unknown[chain]++;
          end else if (scan_out[chain] !== expected) begin
            mismatches[chain]++;
          end
        end
      end
      if (cycle % 500 == 0) begin
        $display("scan_shift: cycle %0d", cycle);
      end
      #1.0;
    end

    // Report each chain, with the delay that fits a failing one best
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (checked[chain] < 256 || mismatches[chain] != 0 || unknown[chain] != 0) begin
        int best_delay;
        int best_count;
        best_delay = -1;
        best_count = cycles;
        errors++;
        for (int trial = 0; trial + 32 < cycles; trial++) begin
          for (int parity = 0; parity < 2; parity++) begin
            int count;
            count = 0;
            for (int cycle = trial; cycle < cycles; cycle++) begin
              if (observed[chain][cycle] !== (pattern[chain][cycle - trial] ^ parity[0])) begin
                count++;
              end
            end
            if (count < best_count) begin
              best_count = count;
              best_delay = trial;
            end
          end
        end
        $display("scan_shift: chain %0d fits best at a delay of %0d cycles (%0d expected), %0d mismatches",
          chain, best_delay, delay[chain], best_count);
      end
      $display("scan_shift: chain %0d: %0d flops, %0d bits checked, %0d mismatches, %0d unknown: %s",
        chain, length[chain], checked[chain], mismatches[chain], unknown[chain],
        (checked[chain] >= 256 && mismatches[chain] == 0 && unknown[chain] == 0) ? "ok" : "FAIL");
    end
    if (errors == 0) begin
      $display("scan_shift: PASS");
    end else begin
      $display("scan_shift: FAIL, %0d chains", errors);
    end
    $finish;
  end

endmodule
