module residual_update (
  input  logic            clk,
  input  logic            scan_en,
  input  logic            test_mode,
  input  logic            active,

  input  logic [3:0][1:0] source_select,
  input  logic [3:0][31:0] tree_sum,
  input  logic [3:0][31:0] sum_write,
  input  logic [3:0][31:0] sum_read,
  input  logic [7:0]      tap,
  input  logic [95:0]     source_words,
  output logic [95:0]     residual_words
);

  function automatic logic [11:0] saturate_12(input logic signed [18:0] value);
    if (value > 19'sd2047) begin
      return 12'h7ff;
    end else if (value < -19'sd2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  logic gated_clk;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (active),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // G(n+1), G(n) and G(n-1), indexed 2a + p
  // A high-rate user's come from the tree, the last group of a stage from its read-add-write.
  logic [3:0][31:0] regeneration;
  logic [31:0]      current [4];
  logic [31:0]      previous [4];

  // one copy of the select for each sum
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      case (source_select[s])
        2'd1:    regeneration[s] = tree_sum[s];
        2'd2:    regeneration[s] = sum_write[s];
        default: regeneration[s] = sum_read[s];
      endcase
    end
  end

  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < 4; s++) begin
      current[s]  <= regeneration[s];
      previous[s] <= current[s];
    end
  end

  // neighbour sums, indexed [2a + p][c] with c = 0 for I
  logic signed [16:0] neighbours [4][2];
  logic signed [15:0] own_1 [4][2];

  always_ff @(posedge gated_clk) begin
    for (int a = 0; a < 2; a++) begin
      for (int c = 0; c < 2; c++) begin
        neighbours[2 * a][c]     <= 17'($signed(previous[2 * a + 1][31 - 16 * c -: 16]))
                                  + 17'($signed(current[2 * a + 1][31 - 16 * c -: 16]));
        neighbours[2 * a + 1][c] <= 17'($signed(current[2 * a][31 - 16 * c -: 16]))
                                  + 17'($signed(regeneration[2 * a][31 - 16 * c -: 16]));
        own_1[2 * a][c]          <= current[2 * a][31 - 16 * c -: 16];
        own_1[2 * a + 1][c]      <= current[2 * a + 1][31 - 16 * c -: 16];
      end
    end
  end

  // The tap changes only at a block start, when no update runs, so each sum reads a registered copy of it. The
  // copies run on the ungated clock to follow the tap between updates.
  logic [7:0] tap_copy [4];

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      tap_copy[s] <= tap;
    end
  end

  // interpolation tap in two 8-bit halves, with G(n) added to the upper product
  // G + ((h s) >> 8) = (G + h s_high) + ((h s_low) >> 8)
  logic [15:0]        low_2 [4][2];
  logic signed [17:0] high_2 [4][2];
  logic signed [17:0] filtered_3 [4][2];

  always_ff @(posedge gated_clk) begin
    for (int s = 0; s < 4; s++) begin
      for (int c = 0; c < 2; c++) begin
        low_2[s][c]      <= neighbours[s][c][7:0] * tap_copy[s];
        high_2[s][c]     <= 18'($signed(neighbours[s][c][16:8]) * $signed({1'b0, tap_copy[s]})) + 18'(own_1[s][c]);
        filtered_3[s][c] <= high_2[s][c] + 18'(low_2[s][c][15:8]);
      end
    end
  end

  // source minus filtered regeneration, saturated to 12 bits
  always_ff @(posedge gated_clk) begin
    for (int a = 0; a < 2; a++) begin
      for (int s = 0; s < 4; s++) begin
        residual_words[95 - 48 * a - 12 * s -: 12] <=
          saturate_12(19'($signed(source_words[95 - 48 * a - 12 * s -: 12])) - 19'(filtered_3[2 * a + s / 2][s % 2]));
      end
    end
  end

endmodule
