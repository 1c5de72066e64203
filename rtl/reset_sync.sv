module reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic sync_reset_n
);

  logic first_stage;
  logic second_stage;

  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      first_stage  <= 1'b0;
      second_stage <= 1'b0;
    end else begin
      first_stage  <= 1'b1;
      second_stage <= first_stage;
    end
  end

  // Scan controls the reset straight from the pin. The bypass is a multiplexer cell, so that with test_mode held
  // at 0 the raw reset has no path past the two stages: a multiplexer written as logic before the clears of the
  // registers is built as hazard-free gates whose consensus term keeps reset_n beside second_stage.
  sg13g2_mux2_1 u_bypass (
    .A0 (second_stage),
    .A1 (reset_n),
    .S  (test_mode),
    .X  (sync_reset_n)
  );

endmodule
