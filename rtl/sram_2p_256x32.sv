module sram_2p_256x32 (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data
);

  logic        read_q;
  logic [7:0]  read_address_q;
  logic        write_q;
  logic [7:0]  write_address_q;
  logic [31:0] write_data_q;
  logic        read_done_q;
  logic [31:0] macro_data;

  // port registers
  always_ff @(posedge clk) begin
    read_q          <= read_enable;
    read_address_q  <= read_address;
    write_q         <= write_enable;
    write_address_q <= write_address;
    write_data_q    <= write_data;
  end

  // port A reads and port B writes, both held off during scan shift
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_q & ~scan_en),
    .A_WEN       (1'b0),
    .A_REN       (1'b1),
    .A_ADDR      (read_address_q),
    .A_DIN       (32'd0),
    .A_DLY       (1'b1),
    .A_DOUT      (macro_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (write_q & ~scan_en),
    .B_WEN       (write_q & ~scan_en),
    .B_REN       (1'b0),
    .B_ADDR      (write_address_q),
    .B_DIN       (write_data_q),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

  // capture register
  // a read presented in cycle c is on read_data in cycle c+3, which is zero in every other cycle
  always_ff @(posedge clk) begin
    read_done_q <= read_q & ~scan_en;
    read_data   <= read_done_q ? macro_data : '0;
  end

endmodule
