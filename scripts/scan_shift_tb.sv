`timescale 1ns/1ps

// the netlist's module, which the check passes as a define
`ifndef BENCH_TOP
`define BENCH_TOP vetchling
`endif

module scan_shift_tb;

  localparam int CHAINS = 16;

  // both shift clocks at 25 MHz, ing_clk a quarter period behind clk, so that a flop of the other domain inside a
  // chain shortens it by one cycle instead of shifting unnoticed
  localparam time QUARTER = 10ns;

  logic        clk = 1'b0;
  logic        ing_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        ing_ready;
  logic        egr_valid;
  logic        egr_last;
  logic [63:0] egr_data;

  `BENCH_TOP dut (
    .clk       (clk),
    .rst_n     (1'b1),
    .ing_clk   (ing_clk),
    .ing_rst_n (1'b1),
    .ing_valid (1'b0),
    .ing_last  (1'b0),
    .ing_data  (48'd0),
    .ing_ready (ing_ready),
    .egr_valid (egr_valid),
    .egr_last  (egr_last),
    .egr_data  (egr_data),
    .egr_ready (1'b0),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  int unsigned length [CHAINS];
  bit          invert [CHAINS];
  int          window;
  int          cycles;
  bit          pattern [CHAINS][];
  int          mismatches [CHAINS];
  int          first_mismatch [CHAINS];
  int          first_known [CHAINS];

  function automatic int unsigned next_state(int unsigned state);
    state ^= state << 13;
    state ^= state >> 17;
    state ^= state << 5;
    return state;
  endfunction

  // chain lengths and polarities from the tracer
  initial begin
    int longest;
    int unsigned state;
    longest = 0;
    if (!$value$plusargs("window=%d", window)) window = 64;
    for (int chain = 0; chain < CHAINS; chain++) begin
      int value;
      if (!$value$plusargs($sformatf("length_%0d=%%d", chain), value)) begin
        $display("scan_shift: FAIL no length for chain %0d", chain);
        $error("missing plusarg");
        $finish;
      end
      length[chain] = value;
      if (!$value$plusargs($sformatf("invert_%0d=%%d", chain), value)) value = 0;
      invert[chain] = value[0];
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + window;

    // a leading 0011 and then a pseudo-random sequence of its own for each chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      pattern[chain] = new[cycles];
      state = 32'h9e3779b9 ^ (chain * 32'h01000193);
      for (int bit_index = 0; bit_index < cycles; bit_index++) begin
        state = next_state(state);
        pattern[chain][bit_index] = bit_index < 4 ? bit_index >= 2 : state[7];
      end
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      first_known[chain] = -1;
    end

    // shift
    #(QUARTER);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (first_known[chain] < 0 && !$isunknown(scan_out[chain])) first_known[chain] = cycle;
        if (cycle >= length[chain]) begin
          logic expected;
          expected = pattern[chain][cycle - length[chain]] ^ invert[chain];
          if (scan_out[chain] !== expected) begin
            if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern[chain][cycle];
      end
      #(QUARTER) clk = 1'b1;
      #(QUARTER) ing_clk = 1'b1;
      #(QUARTER) clk = 1'b0;
      #(QUARTER) ing_clk = 1'b0;
    end

    // verdict
    begin
      int failed;
      failed = 0;
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (mismatches[chain] != 0) begin
          failed++;
          $display("scan_shift: FAIL chain %0d: %0d of %0d bits wrong at scan_out[%0d], the first after %0d cycles; length %0d, first known output after %0d cycles",
                   chain, mismatches[chain], cycles - length[chain], chain, first_mismatch[chain], length[chain],
                   first_known[chain]);
        end else begin
          $display("scan_shift: chain %0d: %0d bits out after %0d cycles as shifted in, first known output after %0d cycles",
                   chain, cycles - length[chain], length[chain], first_known[chain]);
        end
      end
      if (failed != 0) begin
        $display("scan_shift: FAIL %0d of %0d chains, %0d shift cycles", failed, CHAINS, cycles);
        $error("scan shift failed");
      end else begin
        $display("scan_shift: PASS %0d chains, %0d shift cycles", CHAINS, cycles);
      end
    end
    $finish;
  end

endmodule
