// Frame buffer banks

module frame_buffers (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [3:0]   write_request,
  input  logic [35:0]  write_address,
  input  logic [127:0] write_data,
  input  logic [3:0]   read_request,
  input  logic [8:0]   read_address,
  output logic [127:0] read_data,
  input  logic         bist_en,
  input  logic [8:0]   bist_addr,
  input  logic         bist_write,
  input  logic         bist_read,
  input  logic [1:0]   bist_pattern,
  input  logic         bist_compare,
  output logic [3:0]   buffer_fail
);

  logic [3:0]   write_enable;
  logic [35:0]  macro_write_address;
  logic [127:0] macro_write_data;
  logic [3:0]   read_enable;
  logic [35:0]  macro_read_address;
  logic [127:0] macro_read_data;
  logic [3:0]   capture_enable;
  logic         bist_enable;
  logic         bist_read_enable;
  logic         bist_write_enable;
  logic [8:0]   bist_address;
  logic         bist_even_bit;
  logic         bist_odd_bit;
  logic         bist_check;
  logic         bist_check_delayed;
  logic         bist_check_capture;
  logic [1:0]   bist_bits_delayed;
  logic [1:0]   bist_bits_capture;
  logic [31:0]  bist_expected;
  logic [31:0]  bist_data;

  // Clear the enables from reset and hold them low from the unregistered bist_en
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      write_enable <= 4'b0;
      read_enable <= 4'b0;
    end else begin
      write_enable <= bist_en ? 4'b0 : write_request;
      read_enable <= bist_en ? 4'b0 : read_request;
    end
  end

  // Register BIST controls once beside the macros
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_enable <= 1'b0;
      bist_read_enable <= 1'b0;
      bist_write_enable <= 1'b0;
      bist_check <= 1'b0;
    end else begin
      bist_enable <= bist_en;
      bist_read_enable <= bist_en && bist_read;
      bist_write_enable <= bist_en && bist_write;
      bist_check <= bist_en && bist_read && bist_compare;
    end
  end

  // Expand the pattern to its even and odd bits: 0 zeros, 1 ones, 2 0x5555, 3 0xAAAA
  always_ff @(posedge clk) begin
    bist_address <= bist_addr;
    bist_even_bit <= bist_pattern == 2'd1 || bist_pattern == 2'd2;
    bist_odd_bit <= bist_pattern == 2'd1 || bist_pattern == 2'd3;
  end

  assign bist_data = {16{bist_odd_bit, bist_even_bit}};

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    // Load addresses and data only with a request
    always_ff @(posedge clk) begin
      if (write_request[bank]) begin
        macro_write_address[9*bank +: 9] <= write_address[9*bank +: 9];
        macro_write_data[32*bank +: 32] <= write_data[32*bank +: 32];
      end
    end

    always_ff @(posedge clk) begin
      if (read_request[bank]) begin
        macro_read_address[9*bank +: 9] <= read_address;
      end
    end

    sram_2p_512x32 u_bank (
      .clk             (clk),
      .read_enable     (read_enable[bank]),
      .read_address    (macro_read_address[9*bank +: 9]),
      .read_data       (macro_read_data[32*bank +: 32]),
      .write_enable    (write_enable[bank]),
      .write_address   (macro_write_address[9*bank +: 9]),
      .write_data      (macro_write_data[32*bank +: 32]),
      .bist_enable     (bist_enable),
      .bist_read       (bist_read_enable),
      .bist_write      (bist_write_enable),
      .bist_address    (bist_address),
      .bist_write_data (bist_data)
    );

    // Capture read data straight from the macro
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        capture_enable[bank] <= 1'b0;
      end else begin
        capture_enable[bank] <= read_enable[bank] || bist_read_enable;
      end
    end

    always_ff @(posedge clk) begin
      if (capture_enable[bank]) begin
        read_data[32*bank +: 32] <= macro_read_data[32*bank +: 32];
      end
    end

    // Compare with the expected pattern
    always_ff @(posedge clk) begin
      if (!reset_n || (bist_en && !bist_enable)) begin
        buffer_fail[bank] <= 1'b0;
      end else if (bist_check_capture && read_data[32*bank +: 32] != bist_expected) begin
        buffer_fail[bank] <= 1'b1;
      end
    end
  end

  // Delay the expected pattern

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bist_check_delayed <= 1'b0;
      bist_check_capture <= 1'b0;
    end else begin
      bist_check_delayed <= bist_check;
      bist_check_capture <= bist_check_delayed;
    end
  end

  always_ff @(posedge clk) begin
    bist_bits_delayed <= {bist_odd_bit, bist_even_bit};
    bist_bits_capture <= bist_bits_delayed;
  end

  assign bist_expected = {16{bist_bits_capture}};

endmodule
