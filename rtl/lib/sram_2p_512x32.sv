// Two-port SRAM 512x32

module sram_2p_512x32 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [8:0]  read_address,
  output logic [31:0] read_data,
  input  logic        write_enable,
  input  logic [8:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        bist_enable,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [8:0]  bist_address,
  input  logic [31:0] bist_write_data
);

  // Read on port A and write on port B, tie BIST clocks to the clock and A_DLY, B_DLY high
  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (read_enable),
    .A_WEN       (1'b0),
    .A_REN       (read_enable),
    .A_ADDR      (read_address),
    .A_DIN       (32'h0),
    .A_DLY       (1'b1),
    .A_DOUT      (read_data),
    .A_BM        (32'h0),
    .A_BIST_CLK  (clk),
    .A_BIST_EN   (bist_enable),
    .A_BIST_MEN  (bist_read),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (bist_read),
    .A_BIST_ADDR (bist_address),
    .A_BIST_DIN  (32'h0),
    .A_BIST_BM   (32'h0),
    .B_CLK       (clk),
    .B_MEN       (write_enable),
    .B_WEN       (write_enable),
    .B_REN       (1'b0),
    .B_ADDR      (write_address),
    .B_DIN       (write_data),
    .B_DLY       (1'b1),
    .B_DOUT      (),
    .B_BM        (32'hFFFF_FFFF),
    .B_BIST_CLK  (clk),
    .B_BIST_EN   (bist_enable),
    .B_BIST_MEN  (bist_write),
    .B_BIST_WEN  (bist_write),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (bist_address),
    .B_BIST_DIN  (bist_write_data),
    .B_BIST_BM   (32'hFFFF_FFFF)
  );

endmodule
