module sync_cell #(
  parameter int WIDTH  = 1,
  // 2 or 3
  parameter int STAGES = 2
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;
  logic [WIDTH-1:0] last_input;

  if (STAGES == 3) begin : g_three
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        second_stage <= '0;
      end else begin
        second_stage <= first_stage;
      end
    end

    assign last_input = second_stage;
  end else begin : g_two
    assign second_stage = '0;
    assign last_input   = first_stage;
  end

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= '0;
      q           <= '0;
    end else begin
      first_stage <= d;
      q           <= last_input;
    end
  end

endmodule
