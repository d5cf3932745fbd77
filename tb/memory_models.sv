// Memory macro models with pin rules

// Each model keeps the words in the kit's behavioural core and checks the interface's pin rules on the
// pins that the core selects, functional or BIST. Faults go to the testbench through macro_rules.

module RM_IHPSG13_2P_256x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [7:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [7:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (8)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .B_CLK       (B_CLK),
    .B_MEN       (B_MEN),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_ADDR      (B_ADDR),
    .B_DLY       (B_DLY),
    .B_DIN       (B_DIN),
    .B_DOUT      (B_DOUT),
    .B_BM        (B_BM),
    .B_BIST_CLK  (B_BIST_CLK),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN  (B_BIST_DIN),
    .B_BIST_BM   (B_BIST_BM)
  );

  two_port_rules #(.ADDRESS_BITS (8)) u_rules (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .B_CLK       (B_CLK),
    .B_MEN       (B_MEN),
    .B_WEN       (B_WEN),
    .B_ADDR      (B_ADDR),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_ADDR (B_BIST_ADDR)
  );

endmodule

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [8:0]  A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire        A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [8:0]  A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire        B_CLK,
  input  wire        B_MEN,
  input  wire        B_WEN,
  input  wire        B_REN,
  input  wire [8:0]  B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire        B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire        B_BIST_CLK,
  input  wire        B_BIST_EN,
  input  wire        B_BIST_MEN,
  input  wire        B_BIST_WEN,
  input  wire        B_BIST_REN,
  input  wire [8:0]  B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  SRAM_2P_behavioral_bm_bist #(
    .P_DATA_WIDTH (32),
    .P_ADDR_WIDTH (9)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM),
    .B_CLK       (B_CLK),
    .B_MEN       (B_MEN),
    .B_WEN       (B_WEN),
    .B_REN       (B_REN),
    .B_ADDR      (B_ADDR),
    .B_DLY       (B_DLY),
    .B_DIN       (B_DIN),
    .B_DOUT      (B_DOUT),
    .B_BM        (B_BM),
    .B_BIST_CLK  (B_BIST_CLK),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_REN  (B_BIST_REN),
    .B_BIST_ADDR (B_BIST_ADDR),
    .B_BIST_DIN  (B_BIST_DIN),
    .B_BIST_BM   (B_BIST_BM)
  );

  two_port_rules #(.ADDRESS_BITS (9)) u_rules (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .B_CLK       (B_CLK),
    .B_MEN       (B_MEN),
    .B_WEN       (B_WEN),
    .B_ADDR      (B_ADDR),
    .B_BIST_EN   (B_BIST_EN),
    .B_BIST_MEN  (B_BIST_MEN),
    .B_BIST_WEN  (B_BIST_WEN),
    .B_BIST_ADDR (B_BIST_ADDR)
  );

endmodule

module RM_IHPSG13_1P_256x64_c2_bm_bist (
  input  wire        A_CLK,
  input  wire        A_MEN,
  input  wire        A_WEN,
  input  wire        A_REN,
  input  wire [7:0]  A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire        A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire        A_BIST_CLK,
  input  wire        A_BIST_EN,
  input  wire        A_BIST_MEN,
  input  wire        A_BIST_WEN,
  input  wire        A_BIST_REN,
  input  wire [7:0]  A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  SRAM_1P_behavioral_bm_bist #(
    .P_DATA_WIDTH (64),
    .P_ADDR_WIDTH (8)
  ) u_core (
    .A_CLK       (A_CLK),
    .A_MEN       (A_MEN),
    .A_WEN       (A_WEN),
    .A_REN       (A_REN),
    .A_ADDR      (A_ADDR),
    .A_DLY       (A_DLY),
    .A_DIN       (A_DIN),
    .A_DOUT      (A_DOUT),
    .A_BM        (A_BM),
    .A_BIST_CLK  (A_BIST_CLK),
    .A_BIST_EN   (A_BIST_EN),
    .A_BIST_MEN  (A_BIST_MEN),
    .A_BIST_WEN  (A_BIST_WEN),
    .A_BIST_REN  (A_BIST_REN),
    .A_BIST_ADDR (A_BIST_ADDR),
    .A_BIST_DIN  (A_BIST_DIN),
    .A_BIST_BM   (A_BIST_BM)
  );

  // Selected pins
  wire       enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire [7:0] address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;

  string name;
  reg [7:0] previous;

  initial name = $sformatf("%m");

  always @(posedge A_CLK) begin
    if (macro_rules::reset_held && enable && address != previous) macro_rules::address_moving(name, "A", previous, address);
    previous <= address;
  end

endmodule

// Rules of a two-port macro, named by the macro that holds them
module two_port_rules #(
  parameter int ADDRESS_BITS = 8
) (
  input wire                    A_CLK,
  input wire                    A_MEN,
  input wire                    A_REN,
  input wire [ADDRESS_BITS-1:0] A_ADDR,
  input wire                    A_BIST_EN,
  input wire                    A_BIST_MEN,
  input wire                    A_BIST_REN,
  input wire [ADDRESS_BITS-1:0] A_BIST_ADDR,
  input wire                    B_CLK,
  input wire                    B_MEN,
  input wire                    B_WEN,
  input wire [ADDRESS_BITS-1:0] B_ADDR,
  input wire                    B_BIST_EN,
  input wire                    B_BIST_MEN,
  input wire                    B_BIST_WEN,
  input wire [ADDRESS_BITS-1:0] B_BIST_ADDR
);

  // Selected pins
  wire                    a_enable = A_BIST_EN ? A_BIST_MEN : A_MEN;
  wire                    a_read = a_enable & (A_BIST_EN ? A_BIST_REN : A_REN);
  wire [ADDRESS_BITS-1:0] a_address = A_BIST_EN ? A_BIST_ADDR : A_ADDR;
  wire                    b_enable = B_BIST_EN ? B_BIST_MEN : B_MEN;
  wire                    b_write = b_enable & (B_BIST_EN ? B_BIST_WEN : B_WEN);
  wire [ADDRESS_BITS-1:0] b_address = B_BIST_EN ? B_BIST_ADDR : B_ADDR;

  string name;
  reg [ADDRESS_BITS-1:0] a_previous;
  reg [ADDRESS_BITS-1:0] b_previous;

  // Drop this instance's own name, so that faults name the macro
  initial begin
    name = $sformatf("%m");
    name = name.substr(0, name.len() - 9);
  end

  // Both ports run on one clock, so the collision is judged at port A's edge
  always @(posedge A_CLK) begin
    if (macro_rules::reset_held && a_enable && a_address != a_previous) macro_rules::address_moving(name, "A", a_previous, a_address);
    if (macro_rules::functional && a_read && b_write && a_address == b_address) macro_rules::same_address(name, a_address);
    a_previous <= a_address;
  end

  always @(posedge B_CLK) begin
    if (macro_rules::reset_held && b_enable && b_address != b_previous) macro_rules::address_moving(name, "B", b_previous, b_address);
    b_previous <= b_address;
  end

endmodule
