// Phase and dissipation

module phase_dissipation #(
  parameter int WIDTH = 23
) (
  input  logic                    clk,
  input  logic signed [19:0]      angle,
  input  logic signed [WIDTH-1:0] magnitude,
  input  logic [31:0]             loop_state,
  input  logic [15:0]             scale,
  input  logic [3:0]              dissipation_shift,
  output logic signed [15:0]      phase,
  output logic signed [16:0]      phase_difference,
  output logic [31:0]             loop_state_next
);

  // Drop the guard bits and the scale's 10 fraction bits
  localparam int PRODUCT_SHIFT = WIDTH - 9;

  logic signed [15:0]              phase_now;
  logic signed [15:0]              previous_phase;
  logic [WIDTH-1:0]                magnitude_sum;
  logic [WIDTH-1:0]                magnitude_carry;
  logic [WIDTH-1:0]                magnitude_total;
  logic signed [WIDTH-1:0]         magnitude_corrected;
  logic [WIDTH+7:0]                product_low;
  logic [WIDTH+7:0]                product_high;
  logic [WIDTH+15-PRODUCT_SHIFT:0] product_scaled;
  logic [14:0]                     dissipation;
  logic [3:0][15:0]                filter_state;
  logic [2:0][15:0]                phase_carry;
  logic [2:0][3:0]                 shift_carry;
  logic signed [16:0]              filter_error;
  logic signed [16:0]              filter_step;
  logic [15:0]                     filter_next;

  // Round the angle to 16 bits
  assign phase_now = 16'((angle + 20'sd8) >>> 4);
  assign previous_phase = loop_state[31:16];

  always_ff @(posedge clk) begin
    phase <= phase_now;
    phase_difference <= 17'(phase_now) - 17'(previous_phase);
  end

  // Correct the magnitude gain over two cycles, off the loop path
  scale_correction #(
    .WIDTH (WIDTH)
  ) u_magnitude_correction (
    .clk           (clk),
    .value_in      (magnitude),
    .partial_sum   (magnitude_sum),
    .partial_carry (magnitude_carry)
  );

  assign magnitude_total = magnitude_sum + magnitude_carry;

  always_ff @(posedge clk) begin
    magnitude_corrected <= signed'(magnitude_total) >>> 1;
  end

  // Multiply by the scale in two halves
  always_ff @(posedge clk) begin
    product_low <= (WIDTH+8)'(unsigned'(magnitude_corrected)) * (WIDTH+8)'(scale[7:0]);
    product_high <= (WIDTH+8)'(unsigned'(magnitude_corrected)) * (WIDTH+8)'(scale[15:8]);
  end

  // Sum the halves and saturate
  assign product_scaled = (WIDTH+16-PRODUCT_SHIFT)'(((WIDTH+16)'(product_low) + {product_high, 8'h00}) >> PRODUCT_SHIFT);

  always_ff @(posedge clk) begin
    dissipation <= (product_scaled > 32767) ? 15'h7FFF : product_scaled[14:0];
  end

  // Carry the filter state, phase and shift to the write-back, taking the shift with the loop gains
  always_ff @(posedge clk) begin
    filter_state[0] <= loop_state[15:0];
    filter_state[1] <= filter_state[0];
    filter_state[2] <= filter_state[1];
    filter_state[3] <= filter_state[2];
    phase_carry[0] <= phase;
    phase_carry[1] <= phase_carry[0];
    phase_carry[2] <= phase_carry[1];
    shift_carry[0] <= dissipation_shift;
    shift_carry[1] <= shift_carry[0];
    shift_carry[2] <= shift_carry[1];
  end

  // Filter the dissipation
  assign filter_error = signed'({2'b00, dissipation}) - signed'({1'b0, filter_state[3]});
  assign filter_step = filter_error >>> shift_carry[2];
  assign filter_next = 16'(filter_state[3] + filter_step);

  assign loop_state_next = {phase_carry[2], filter_next};

endmodule
