// Scan shift testbench
module rsp_scan_shift_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rsp_scan_setup::*;

  // shift clocks at 100 MHz
  localparam real PERIOD_NS = 10.0;

  // pattern bits checked past the longest chain
  localparam int EXTRA_BITS = 512;

  logic                clk = 1'b0;
  logic                pclk = 1'b0;
  logic                scan_en = 1'b1;
  logic                test_mode = 1'b1;
  logic [CHAINS-1:0]   scan_in = '0;
  logic [CHAINS-1:0]   scan_out;
  logic                probe;

  rsp_scan_dut u_dut (
    .clk       (clk),
    .pclk      (pclk),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int unsigned seed = 1;
  int          cycles;
  int          longest;
  bit          four_state;
  bit          pattern [CHAINS][];
  logic        observed [CHAINS][];

  // next value of a 32-bit xorshift generator
  function automatic int unsigned next_random(int unsigned state);
    state = state ^ (state << 13);
    state = state ^ (state >> 17);
    state = state ^ (state << 5);
    return state;
  endfunction

  // mismatches of a chain against a length and polarity, over the cycles that both can check
  function automatic int mismatches(int chain, int length, bit inverted, output int compared);
    int count;
    count = 0;
    compared = 0;
    for (int cycle = length; cycle < cycles; cycle++) begin
      compared++;
      if (observed[chain][cycle] !== (pattern[chain][cycle - length] ^ inverted))
        count++;
    end
    return count;
  endfunction

  initial begin
    int failed;

    // size the run
    failed = 0;
    void'($value$plusargs("seed=%d", seed));
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (LENGTH[chain] > longest)
        longest = LENGTH[chain];
    cycles = longest + EXTRA_BITS;
    four_state = $isunknown(probe);
    $display("scan shift: %0d chains, longest %0d flops, %0d cycles, seed %0d, four-state %0d",
             CHAINS, longest, cycles, seed, four_state);

    // draw each chain's pattern
    for (int chain = 0; chain < CHAINS; chain++) begin
      int unsigned state;
      state = seed * 32'h9e3779b9 + chain * 32'h85ebca6b + 1;
      pattern[chain] = new[cycles];
      observed[chain] = new[cycles];
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state = next_random(state);
        pattern[chain][cycle] = state[16];
      end
    end

    // sample and drive in the low phase, capture on the rising edge
    for (int cycle = 0; cycle < cycles; cycle++) begin
      #(PERIOD_NS / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][cycle] = scan_out[chain];
        scan_in[chain] = pattern[chain][cycle];
      end
      #(PERIOD_NS / 4);
      clk = 1'b1;
      pclk = 1'b1;
      #(PERIOD_NS / 2);
      clk = 1'b0;
      pclk = 1'b0;
      if ((cycle + 1) % 1000 == 0)
        $display("scan shift: cycle %0d of %0d", cycle + 1, cycles);
    end

    // check each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      int compared;
      int wrong;
      int first_known;
      int early;
      wrong = mismatches(chain, LENGTH[chain], INVERTED[chain], compared);
      first_known = -1;
      early = 0;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if (first_known < 0 && !$isunknown(observed[chain][cycle]))
          first_known = cycle;
      end

      // before the pattern arrives a four-state run shows the flops' unknown start
      if (four_state)
        for (int cycle = 0; cycle < LENGTH[chain]; cycle++)
          if (!$isunknown(observed[chain][cycle]))
            early++;

      if (wrong == 0 && early == 0 && compared > 0) begin
        $display("SCAN chain %0d PASS length %0d inverted %0d first known output at cycle %0d, %0d bits compared",
                 chain, LENGTH[chain], INVERTED[chain], first_known, compared);
      end else begin
        int best_length;
        bit best_inverted;
        int best_wrong;
        best_length = -1;
        best_inverted = 0;
        best_wrong = cycles + 1;
        failed++;

        // find the length and polarity that fit best, near the expected length
        for (int length = LENGTH[chain] - 64; length <= LENGTH[chain] + 64; length++) begin
          if (length < 0 || length >= cycles)
            continue;
          for (int inverted = 0; inverted < 2; inverted++) begin
            int count;
            int fit;
            fit = mismatches(chain, length, inverted[0], count);
            if (count > 0 && fit < best_wrong) begin
              best_wrong = fit;
              best_length = length;
              best_inverted = inverted[0];
            end
          end
        end
        $display("SCAN chain %0d FAIL length %0d inverted %0d: %0d of %0d bits wrong, %0d known outputs before the length, first known output at cycle %0d; best fit length %0d inverted %0d with %0d wrong",
                 chain, LENGTH[chain], INVERTED[chain], wrong, compared, early, first_known, best_length,
                 best_inverted, best_wrong);
      end
    end

    if (failed == 0)
      $display("SCAN PASS %0d chains", CHAINS);
    else
      $display("SCAN FAIL %0d of %0d chains", failed, CHAINS);
    $finish;
  end

endmodule
