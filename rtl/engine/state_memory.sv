// Per-tone state memory

module state_memory (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        read_request,
  input  logic [7:0]  read_address,
  input  logic        read_cancel,
  output logic [31:0] read_data,
  input  logic        write_request,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        bist_hold,
  input  logic        bist_enable,
  input  logic        bist_read,
  input  logic        bist_write,
  input  logic [7:0]  bist_address,
  input  logic [31:0] bist_write_data
);

  logic        read_enable_q;
  logic [7:0]  read_address_q;
  logic        write_enable_q;
  logic [7:0]  write_address_q;
  logic [31:0] write_data_q;
  logic [31:0] macro_read_data;

  // Clear enables synchronously so no macro sees an enable change off a clock edge
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_enable_q <= 1'b0;
      write_enable_q <= 1'b0;
    end else begin
      read_enable_q <= read_request;
      write_enable_q <= write_request;
    end
  end

  always_ff @(posedge clk) begin
    read_address_q <= read_address;
    write_address_q <= write_address;
    write_data_q <= write_data;
  end

  // Hold functional enables low from the unregistered BIST enable
  sram_2p_256x32 u_sram (
    .clk             (clk),
    .read_enable     (read_enable_q & ~read_cancel & ~bist_hold),
    .read_address    (read_address_q),
    .read_data       (macro_read_data),
    .write_enable    (write_enable_q & ~bist_hold),
    .write_address   (write_address_q),
    .write_data      (write_data_q),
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
