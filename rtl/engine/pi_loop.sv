// Proportional-integral loop

module pi_loop (
  input  logic               clk,
  input  logic               rst_n,
  input  logic signed [15:0] phase,
  input  logic signed [16:0] phase_difference,
  input  logic [15:0]        proportional_gain,
  input  logic [15:0]        integral_gain,
  input  logic               loop_enable,
  input  logic               sample_valid,
  input  logic [31:0]        word,
  output logic [31:0]        word_next,
  output logic               word_update
);

  logic signed [26:0] term_low;
  logic signed [23:0] term_high;
  logic signed [26:0] term_low_q;
  logic signed [23:0] term_high_q;
  logic               enable_q;
  logic [31:0]        correction;

  // Form partial sums for the low and high gain bytes, the high one modulo 2^24
  assign term_low = 27'(signed'({1'b0, proportional_gain[7:0]}) * phase_difference)
                  + 27'(signed'({1'b0, integral_gain[7:0]}) * phase);
  assign term_high = 24'(signed'({1'b0, proportional_gain[15:8]}) * phase_difference)
                   + 24'(signed'({1'b0, integral_gain[15:8]}) * phase);

  // Sample the enable with the gains so that a register write applies to whole visits
  always_ff @(posedge clk) begin
    term_low_q <= term_low;
    term_high_q <= term_high;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= loop_enable;
    end
  end

  // Apply the correction when the loop is enabled
  assign correction = 32'(term_low_q) + {term_high_q, 8'h00};

  always_ff @(posedge clk) begin
    word_next <= enable_q ? word + correction : word;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_update <= 1'b0;
    end else begin
      word_update <= sample_valid & enable_q;
    end
  end

endmodule
