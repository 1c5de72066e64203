module regeneration_tree #(
  parameter int LANES = 12
) (
  input  logic                   clk,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic                   active,

  input  logic [LANES-1:0]       lane_half,
  input  logic [LANES-1:0][31:0] lane_a0,
  input  logic [LANES-1:0][31:0] lane_a1,

  input  logic [3:0][31:0]       sum_read,
  output logic [3:0][31:0]       tree_sum,
  output logic [3:0][31:0]       sum_write
);

  localparam int LEVEL_1 = (LANES + 1) / 2;
  localparam int LEVEL_2 = (LEVEL_1 + 1) / 2;
  localparam int LEVEL_3 = (LEVEL_2 + 1) / 2;

  // I and Q wrap separately
  function automatic logic [31:0] add_pair(input logic [31:0] first, input logic [31:0] second);
    return {first[31:16] + second[31:16], first[15:0] + second[15:0]};
  endfunction

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (active),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // sums are indexed by antenna and half-chip phase, 2a + p
  logic [31:0] level_0 [4][LANES];
  logic [31:0] level_1 [4][LEVEL_1];
  logic [31:0] level_2 [4][LEVEL_2];
  logic [31:0] middle [4][LEVEL_2];
  logic [31:0] level_3 [4][LEVEL_3];
  logic [31:0] level_4 [4];

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int l = 0; l < LANES; l++) begin
        if (lane_half[l] == s[0]) begin
          level_0[s][l] = (s < 2) ? lane_a0[l] : lane_a1[l];
        end else begin
          level_0[s][l] = 32'd0;
        end
      end
      for (int i = 0; i < LEVEL_1; i++) begin
        level_1[s][i] = (2 * i + 1 < LANES) ? add_pair(level_0[s][2 * i], level_0[s][(2 * i + 1) % LANES])
                                            : level_0[s][2 * i];
      end
      for (int i = 0; i < LEVEL_2; i++) begin
        level_2[s][i] = (2 * i + 1 < LEVEL_1) ? add_pair(level_1[s][2 * i], level_1[s][(2 * i + 1) % LEVEL_1])
                                              : level_1[s][2 * i];
      end
    end
  end

  // register after every two adder levels
  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < LEVEL_2; i++) begin
        middle[s][i] <= level_2[s][i];
      end
    end
  end

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      for (int i = 0; i < LEVEL_3; i++) begin
        level_3[s][i] = (2 * i + 1 < LEVEL_2) ? add_pair(middle[s][2 * i], middle[s][(2 * i + 1) % LEVEL_2])
                                              : middle[s][2 * i];
      end
      level_4[s] = (LEVEL_3 > 1) ? add_pair(level_3[s][0], level_3[s][LEVEL_3 - 1]) : level_3[s][0];
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < 4; s++) begin
      tree_sum[s] <= level_4[s];
    end
  end

  // read-add-write, the add in its own cycle after the read capture
  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < 4; s++) begin
      sum_write[s] <= add_pair(tree_sum[s], sum_read[s]);
    end
  end

endmodule
