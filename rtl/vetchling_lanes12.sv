// Derivative at 12 lanes for the full voice load of 3 high-rate and 20 voice users (specification, section
// Derivative at 12 lanes). The canceller itself is vetchling with LANES = 12; every port passes straight through, so
// the ports, their names and their order are the base's, and the views carry this cell name.
module vetchling_lanes12 (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ing_clk,
  input  logic        ing_rst_n,
  input  logic        ing_valid,
  input  logic        ing_last,
  input  logic [47:0] ing_data,
  output logic        ing_ready,
  output logic        egr_valid,
  output logic        egr_last,
  output logic [63:0] egr_data,
  input  logic        egr_ready,
  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  vetchling #(
    .LANES (12)
  ) u_vetchling (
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
    .egr_ready (egr_ready),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

endmodule
