// Memory BIST compare

module bist_compare (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        bist_en,
  input  logic        enable,
  input  logic        compare,
  input  logic        even_bit,
  input  logic        odd_bit,
  input  logic [31:0] phase_data,
  input  logic [31:0] word_data,
  input  logic [31:0] loop_data,
  input  logic [63:0] fit_data,
  output logic [3:0]  bist_fail
);

  logic        gated_clk;
  logic [1:0]  active;
  logic [1:0]  compare_delay;
  logic [1:0]  even_delay;
  logic [1:0]  odd_delay;
  logic [3:0]  mismatch;
  logic        clear;
  logic [31:0] expected;

  // Keep the clock running until the last read has been compared
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active <= 2'b00;
    end else begin
      active <= {active[0], enable};
    end
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (bist_en | enable | (|active)),
    .test_enable (test_mode),
    .gated_clk   (gated_clk)
  );

  // Align the expected background with the read data registers
  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      compare_delay <= 2'b00;
    end else begin
      compare_delay <= {compare_delay[0], compare};
    end
  end

  always_ff @(posedge gated_clk) begin
    even_delay <= {even_delay[0], even_bit};
    odd_delay <= {odd_delay[0], odd_bit};
  end

  assign expected = {16{odd_delay[1], even_delay[1]}};

  // Compare each macro's word
  assign mismatch[0] = |(phase_data ^ expected);
  assign mismatch[1] = |(word_data ^ expected);
  assign mismatch[2] = |(loop_data ^ expected);
  assign mismatch[3] = |(fit_data ^ {expected, expected});

  // Clear the sticky bits when bist_en rises
  assign clear = bist_en & ~enable;

  always_ff @(posedge gated_clk or negedge rst_n) begin
    if (!rst_n) begin
      bist_fail <= 4'b0000;
    end else if (clear) begin
      bist_fail <= 4'b0000;
    end else if (compare_delay[1]) begin
      bist_fail <= bist_fail | mismatch;
    end
  end

endmodule
