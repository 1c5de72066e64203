module residual_fanout #(
  parameter int LANES = 12
) (
  input  logic                   clk,
  input  logic                   reset_n,

  input  logic                   capture_valid,
  input  logic [47:0]            a0_input_0,
  input  logic [47:0]            a0_input_1,
  input  logic [47:0]            a0_successive,
  input  logic [47:0]            a0_stage_1,
  input  logic [47:0]            a1_input_0,
  input  logic [47:0]            a1_input_1,
  input  logic [47:0]            a1_successive,
  input  logic [47:0]            a1_stage_1,

  output logic [95:0]            centre_words,
  output logic [LANES-1:0]       lane_valid,
  output logic [LANES-1:0][95:0] lane_words
);

  // one register for each group of three or four lanes
  localparam int GROUPS = (LANES + 3) / 4;

  logic                   centre_valid;
  logic [GROUPS-1:0]      group_valid;
  logic [GROUPS-1:0][95:0] group_words;

  // unread capture registers hold zero, so the source select is an OR
  always_ff @(posedge clk) begin
    centre_words <= {a0_input_0 | a0_input_1 | a0_successive | a0_stage_1,
                     a1_input_0 | a1_input_1 | a1_successive | a1_stage_1};
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < GROUPS; g++) begin
      group_words[g] <= centre_words;
    end
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      centre_valid <= 1'b0;
      group_valid  <= '0;
    end else begin
      centre_valid <= capture_valid;
      group_valid  <= {GROUPS{centre_valid}};
    end
  end

  always_comb begin
    for (int l = 0; l < LANES; l++) begin
      lane_valid[l] = group_valid[l * GROUPS / LANES];
      lane_words[l] = group_words[l * GROUPS / LANES];
    end
  end

endmodule
