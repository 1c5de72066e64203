`timescale 1ns/1ps

// the netlist's module, which the check passes as a define
`ifndef BENCH_TOP
`define BENCH_TOP vetchling
`endif

module reset_split_tb;

  localparam logic [47:0] SAMPLES_HEADER = {4'd1, 28'd0, 16'ha5c3};
  localparam logic [47:0] UNKNOWN_HEADER = {4'd7, 44'd0};

  logic        clk = 1'b0;
  logic        ing_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ing_rst_n = 1'b0;
  logic        ing_valid = 1'b0;
  logic        ing_last = 1'b0;
  logic [47:0] ing_data = '0;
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
    .ing_valid (ing_valid),
    .ing_last  (ing_last),
    .ing_data  (ing_data),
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

  // outputs of the netlist's flip-flops, assigned in the file that the check writes beside the run
  logic [3:0] buffer_state;
  logic       parser_open;
  logic       parser_open_block;
  logic [1:0] packet_state;
  logic [7:0] dropped_blocks;
  logic       beat_valid;
  logic       discarding;
  logic [3:0] discard_count;
  logic [3:0] discard_gray;
  logic       pin_open;
  logic       accepted;
  logic       write_alive;

  `include "reset_split_probes.svh"

  string   scene;
  int      core_ps;
  int      ingress_ps;
  int      first_ps;
  int      step_ps;
  int      steps;
  int      primes;
  realtime core_period;
  realtime ingress_period;

  // Both clocks stop low between steps and start again at the same phase, so that every step repeats the same
  // waveform up to the swept reset edge.
  bit      clocks_on = 1'b0;
  realtime base;
  bit      swept_fell;

  always @(posedge clocks_on) begin
    while (clocks_on) begin
      clk = 1'b1;
      #(core_period / 2);
      clk = 1'b0;
      #(core_period / 2);
    end
  end

  always @(posedge clocks_on) begin
    #(ingress_period / 3);
    while (clocks_on) begin
      ing_clk = 1'b1;
      #(ingress_period / 2);
      ing_clk = 1'b0;
      #(ingress_period / 2);
    end
  end

  // step start: both resets low, clocks restarted, both resets released together between edges
  task automatic restart();
    rst_n = 1'b0;
    ing_rst_n = 1'b0;
    ing_valid = 1'b0;
    ing_last = 1'b0;
    clocks_on = 1'b0;
    #(3 * ingress_period);
    base = $realtime;
    clocks_on = 1'b1;
    repeat (8) @(posedge ing_clk);
    @(negedge clk);
    rst_n = 1'b1;
    ing_rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    int edges = 0;
    do begin
      @(posedge ing_clk);
      edges++;
    end while (ing_ready !== 1'b1 && edges < 24 && !swept_fell);
    if (ing_ready !== 1'b1 && !swept_fell) begin
      $display("reset_split: FAIL ing_ready=%b 24 ingress edges after a release, at %.3f ns", ing_ready, $realtime);
      $fatal(1, "ing_ready");
    end
  endtask

  // One beat offered at a falling edge of ing_clk and held until a rising edge takes it, and the edge's time, or -1
  // where the swept reset fell first.
  task automatic send(input logic [47:0] data, input logic last, output realtime taken);
    int edges = 0;
    taken = -1;
    @(negedge ing_clk);
    ing_valid = 1'b1;
    ing_last = last;
    ing_data = data;
    do begin
      @(posedge ing_clk);
      edges++;
    end while (ing_ready !== 1'b1 && edges < 24 && !swept_fell);
    if (ing_ready !== 1'b1 && swept_fell) return;
    if (ing_ready !== 1'b1) begin
      $display("reset_split: FAIL beat %h not taken in 24 ingress edges, at %.3f ns", data, $realtime);
      $fatal(1, "beat");
    end
    taken = $realtime;
  endtask

  task automatic idle();
    @(negedge ing_clk);
    ing_valid = 1'b0;
    ing_last = 1'b0;
  endtask

  // the swept reset falls at base + at, unless at is negative
  task automatic fall_at(input realtime at, input bit core);
    swept_fell = 1'b0;
    if (at < 0) return;
    fork
      begin
        #(base + at - $realtime);
        if (core) rst_n = 1'b0;
        else ing_rst_n = 1'b0;
        swept_fell = 1'b1;
      end
    join_none
  endtask

  // header seen on the read side, and the first rising edge of clk behind it
  realtime beat_rise;
  realtime take_edge;
  bit      header_coming;

  always @(posedge beat_valid) begin
    if (header_coming && beat_rise < 0) beat_rise = $realtime - base;
  end

  always @(posedge clk) begin
    if (header_coming && beat_rise >= 0 && take_edge < 0) take_edge = $realtime - base;
  end

  // SAMPLES header: ing_rst_n against the clk edge at which the parser takes it
  task automatic samples_step(input int step, input realtime reference, input realtime offset, output realtime found);
    realtime taken;
    restart();
    beat_rise = -1;
    take_edge = -1;
    header_coming = 1'b1;
    fall_at(step < 0 ? -1.0 : reference + offset, 1'b0);
    wait_ready();
    send(SAMPLES_HEADER, 1'b0, taken);
    idle();
    if (step < 0) begin
      while (take_edge < 0 && $realtime - base < 2000.0) @(posedge clk);
      if (take_edge < 0) begin
        $display("reset_split: FAIL the header did not reach the parser within 2000 ns of the step start");
        $fatal(1, "header");
      end
      reference = take_edge;
    end
    #(base + reference + 12 * core_period - $realtime);
    @(negedge clk);
    header_coming = 1'b0;
    found = take_edge;
    $display("reset_split: samples step=%0d offset_ps=%0d beat_rise_ps=%0d take_ps=%0d buffer_state=%b parser_open=%b parser_open_block=%b packet_state=%b dropped_blocks=%0d ing_rst_n=%b",
             step, $rtoi(offset * 1000.0 + (offset < 0 ? -0.5 : 0.5)), $rtoi(beat_rise * 1000.0 + 0.5),
             $rtoi(take_edge * 1000.0 + 0.5), buffer_state, parser_open, parser_open_block, packet_state,
             dropped_blocks, ing_rst_n);
  endtask

  // A packet cut by a core reset, whose rest the ingress side then discards up to its last beat. The swept rst_n
  // falls against the ing_clk edge after the one that takes the last beat, at which the discard takes it from the
  // pin register.
  task automatic cut_packet(output realtime last_taken);
    realtime taken;
    send(UNKNOWN_HEADER, 1'b0, taken);
    send(48'h1111_2222_3333, 1'b0, taken);
    send(48'h4444_5555_6666, 1'b0, taken);
    idle();
    @(negedge clk);
    rst_n = 1'b0;
    repeat (6) @(posedge ing_clk);
    @(negedge clk);
    rst_n = 1'b1;
    wait_ready();
    send(48'h7777_8888_9999, 1'b0, taken);
    send(48'haaaa_bbbb_cccc, 1'b1, last_taken);
    idle();
  endtask

  task automatic discard_step(input int step, input realtime reference, input realtime offset, output realtime found);
    realtime last_taken;
    restart();
    fall_at(step < 0 ? -1.0 : reference + offset, 1'b1);
    wait_ready();
    for (int count = 0; count < primes; count++) begin
      cut_packet(last_taken);
      repeat (4) @(posedge ing_clk);
      wait_ready();
    end
    cut_packet(last_taken);
    found = last_taken + ingress_period - base;
    #(base + (step < 0 ? found : reference) + 8 * ingress_period - $realtime);
    @(negedge ing_clk);
    $display("reset_split: discard step=%0d offset_ps=%0d last_ps=%0d discarding=%b pin_open=%b discard_count=%0d discard_gray=%b accepted=%b write_alive=%b rst_n=%b",
             step, $rtoi(offset * 1000.0 + (offset < 0 ? -0.5 : 0.5)), $rtoi((last_taken - base) * 1000.0 + 0.5),
             discarding, pin_open, discard_count, discard_gray, accepted, write_alive, rst_n);
  endtask

  initial begin
    realtime reference;
    realtime found;
    if (!$value$plusargs("scene=%s", scene)) scene = "samples";
    if (!$value$plusargs("core_ps=%d", core_ps)) core_ps = 7548;
    if (!$value$plusargs("ingress_ps=%d", ingress_ps)) ingress_ps = 16276;
    if (!$value$plusargs("first_ps=%d", first_ps)) first_ps = -3000;
    if (!$value$plusargs("step_ps=%d", step_ps)) step_ps = 20;
    if (!$value$plusargs("steps=%d", steps)) steps = 10;
    if (!$value$plusargs("primes=%d", primes)) primes = 1;
    core_period = core_ps / 1000.0;
    ingress_period = ingress_ps / 1000.0;
    header_coming = 1'b0;

    // a first step without the swept edge finds the reference edge
    if (scene == "samples") samples_step(-1, 0, 0, reference);
    else discard_step(-1, 0, 0, reference);
    $display("reset_split: %s reference edge at %0d ps from the step start", scene, $rtoi(reference * 1000.0 + 0.5));

    for (int step = 0; step < steps; step++) begin
      if (scene == "samples") samples_step(step, reference, (first_ps + step * step_ps) / 1000.0, found);
      else discard_step(step, reference, (first_ps + step * step_ps) / 1000.0, found);
    end
    $display("reset_split: %s done, %0d steps", scene, steps);
    $finish;
  end

endmodule
