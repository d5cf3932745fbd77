// Circle fit memory

module fit_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        request,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data,
  input  logic        bist_hold,
  input  logic        bist_enable,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic [63:0] bist_write_data
);

  logic        enable_q;
  logic        write_q;
  logic [7:0]  address_q;
  logic [63:0] write_data_q;
  logic [63:0] macro_read_data;

  // Clear enables synchronously so no macro sees an enable change off a clock edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
    end else begin
      enable_q <= request;
      write_q <= request & write;
    end
  end

  always_ff @(posedge clk) begin
    address_q <= address;
    write_data_q <= write_data;
  end

  // Hold functional enables low from the unregistered BIST enable
  sram_1p_256x64 u_sram (
    .clk             (clk),
    .enable          (enable_q & ~bist_hold),
    .write_enable    (write_q & ~bist_hold),
    .address         (address_q),
    .write_data      (write_data_q),
    .read_data       (macro_read_data),
    .bist_enable     (bist_enable),
    .bist_read       (bist_read),
    .bist_write      (bist_write),
    .bist_address    (bist_address),
    .bist_write_data (bist_write_data)
  );

  // Register read data beside the macro
  always_ff @(posedge clk) begin
    read_data <= macro_read_data;
  end

endmodule
