// Memory BIST port

module bist_port (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       bist_en,
  input  logic [8:0] bist_addr,
  input  logic       bist_write,
  input  logic       bist_read,
  input  logic [1:0] bist_pattern,
  input  logic       bist_compare,
  output logic       enable,
  output logic       read,
  output logic       write,
  output logic [7:0] address,
  output logic       even_bit,
  output logic       odd_bit,
  output logic       compare
);

  logic in_range;

  // Ignore the upper half, which only the frame buffers have
  assign in_range = ~bist_addr[8];

  // Clear macro enables synchronously
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      read <= 1'b0;
      write <= 1'b0;
    end else begin
      enable <= bist_en;
      read <= bist_en & bist_read & in_range;
      write <= bist_en & bist_write & in_range;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      compare <= 1'b0;
    end else begin
      compare <= bist_en & bist_read & bist_compare & in_range;
    end
  end

  // Expand the background, patterns 0x0, all ones, 0x5555 and 0xAAAA
  always_ff @(posedge clk) begin
    address <= bist_addr[7:0];
    even_bit <= bist_pattern[0] ^ bist_pattern[1];
    odd_bit <= bist_pattern[0];
  end

endmodule
