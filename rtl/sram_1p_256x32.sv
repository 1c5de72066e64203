module sram_1p_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic        enable_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [31:0] write_data_q;
  logic        read_done_q;
  logic [31:0] macro_data;

  // port registers
  always_ff @(posedge clk) begin
    enable_q     <= enable;
    write_q      <= write_enable;
    address_q    <= address;
    write_data_q <= write_data;
  end

  // the enables are gated at the pins because scan shift loads the port registers at random
  RM_IHPSG13_1P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (enable_q & ~scan_en),
    .A_WEN       (write_q & ~scan_en),
    .A_REN       (~write_q),
    .A_ADDR      (address_q),
    .A_DIN       (write_data_q),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  ({32{1'b0}}),
    .A_BIST_BM   ({32{1'b0}})
  );

  // capture register
  // a read presented in cycle c is on read_data in cycle c+3, which is zero in every other cycle
  always_ff @(posedge clk) begin
    read_done_q <= enable_q & ~write_q & ~scan_en;
    read_data   <= read_done_q ? macro_data : '0;
  end

endmodule
