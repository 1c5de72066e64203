`timescale 1ns/1ps

// the netlist's module, which the check passes as a define
`ifndef BENCH_TOP
`define BENCH_TOP vetchling
`endif

module reset_xcheck_tb;

  logic        clk = 1'b0;
  logic        ing_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ing_rst_n = 1'b0;
  logic        ing_ready;
  logic        egr_valid;
  logic        egr_last;
  logic [63:0] egr_data;
  logic [15:0] scan_out;

  `BENCH_TOP dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .ing_clk   (ing_clk),
    .ing_rst_n (ing_rst_n),
    .ing_valid (1'b0),
    .ing_last  (1'b0),
    .ing_data  (48'd0),
    .ing_ready (ing_ready),
    .egr_valid (egr_valid),
    .egr_last  (egr_last),
    .egr_data  (egr_data),
    .egr_ready (1'b1),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (16'd0),
    .scan_out  (scan_out)
  );

  int core_ps;
  int ingress_ps;
  int reset_cycles;
  int window;
  bit watching;
  int samples;
  int unknown_samples;
  int core_cycle;
  int last_change;

  // both clocks from the first picosecond, the ingress clock a third of its period late, so that no edges coincide
  initial begin
    #1ps;
    forever #(core_ps * 1ps / 2) clk = ~clk;
  end

  initial begin
    #1ps;
    #(ingress_ps * 1ps / 3);
    forever #(ingress_ps * 1ps / 2) ing_clk = ~ing_clk;
  end

  // both resets held from the start for reset_cycles of the ingress clock, then released together between edges
  initial begin
    if (!$value$plusargs("core_ps=%d", core_ps)) core_ps = 7548;
    if (!$value$plusargs("ingress_ps=%d", ingress_ps)) ingress_ps = 16276;
    if (!$value$plusargs("reset_cycles=%d", reset_cycles)) reset_cycles = 8;
    if (!$value$plusargs("window=%d", window)) window = 20;
    watching = 1'b0;
    samples = 0;
    unknown_samples = 0;
    last_change = -1;
    repeat (reset_cycles) @(posedge ing_clk);
    @(negedge clk);
    rst_n = 1'b1;
    ing_rst_n = 1'b1;
    $display("reset_xcheck: resets released at %.3f ns, after %0d ingress cycles", $realtime, reset_cycles);
    watching = 1'b1;
    for (core_cycle = 0; core_cycle < window; core_cycle++) @(posedge clk);
    @(negedge clk);
    watching = 1'b0;

    $display("reset_xcheck: ing_ready=%b egr_valid=%b egr_last=%b at the end, last changed in core cycle %0d after release",
             ing_ready, egr_valid, egr_last, last_change);
    $display("reset_xcheck: %0d of 64 egr_data bits and %0d of 16 scan_out bits unknown at the end (not judged)",
             count_unknown(egr_data), count_unknown({48'd0, scan_out}));
    if (unknown_samples != 0) begin
      $display("reset_xcheck: FAIL %0d of %0d samples in the %0d core cycles after release had an unknown control output",
               unknown_samples, samples, window);
      $error("unknown control output after reset");
    end else begin
      $display("reset_xcheck: PASS ing_ready, egr_valid and egr_last known at all %0d samples in the %0d core cycles after release",
               samples, window);
    end
    $finish;
  end

  function automatic int count_unknown(logic [63:0] value);
    int count = 0;
    for (int index = 0; index < 64; index++) count += $isunknown(value[index]);
    return count;
  endfunction

  // samples at the falling edge of either clock
  task automatic sample(string edge_name);
    if (!watching) return;
    samples++;
    if ($isunknown({ing_ready, egr_valid, egr_last})) begin
      unknown_samples++;
      if (unknown_samples <= 10) begin
        $display("reset_xcheck: FAIL at %.3f ns (%s, core cycle %0d after release): ing_ready=%b egr_valid=%b egr_last=%b",
                 $realtime, edge_name, core_cycle, ing_ready, egr_valid, egr_last);
      end
    end
  endtask

  always @(ing_ready or egr_valid or egr_last) if (watching) last_change = core_cycle;

  always @(negedge clk) sample("clk falls");
  always @(negedge ing_clk) sample("ing_clk falls");

  initial begin
    #1ms;
    $display("reset_xcheck: FAIL watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
