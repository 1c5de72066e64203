module reset_sync #(
  // 0: the pin clears both stages at once, and the copy asserts with the pin, for the reset's own domain.
  // 1: the pin clears the first stage alone, even with clk stopped, and two more stages carry that into clk, so
  // that the copy asserts as well as releases just after an edge of clk, for the other reset's domain
  parameter bit ALIGNED = 1'b0
) (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic sync_reset_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_stage <= 1'b0;
    end else begin
      first_stage <= 1'b1;
    end
  end

  // Scan controls the reset straight from the pin. The bypass is a multiplexer cell, so that with test_mode held
  // at 0 the raw reset has no path past the stages: a multiplexer written as logic before the clears of the
  // registers is built as hazard-free gates whose consensus term keeps reset_n beside the last stage.
  if (ALIGNED) begin : g_aligned
    logic third_stage;

    always_ff @(posedge clk) begin
      second_stage <= first_stage;
      third_stage  <= second_stage;
    end

    sg13g2_mux2_1 u_bypass (
      .A0 (third_stage),
      .A1 (reset_n),
      .S  (test_mode),
      .X  (sync_reset_n)
    );
  end else begin : g_at_once
    always_ff @(posedge clk or negedge reset_n) begin
      if (!reset_n) begin
        second_stage <= 1'b0;
      end else begin
        second_stage <= first_stage;
      end
    end

    sg13g2_mux2_1 u_bypass (
      .A0 (second_stage),
      .A1 (reset_n),
      .S  (test_mode),
      .X  (sync_reset_n)
    );
  end

endmodule
