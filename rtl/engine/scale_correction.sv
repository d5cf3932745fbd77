// CORDIC gain correction

module scale_correction #(
  parameter int WIDTH = 22
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] value_in,
  output logic [WIDTH-1:0]        partial_sum,
  output logic [WIDTH-1:0]        partial_carry
);

  logic signed [WIDTH-1:0] quarter;
  logic                    low_five_carry;
  logic signed [WIDTH-1:0] carry_five;
  logic signed [WIDTH-1:0] step_two;
  logic signed [WIDTH-1:0] step_three_term;
  logic                    low_ten_carry;
  logic [WIDTH-1:0]        term [4];
  logic [WIDTH-1:0]        first_sum;
  logic [WIDTH-1:0]        first_carry;

  // Multiply by (1 + 2^-2)(1 - 2^-5)(1 + 2^-9)(1 + 2^-10) with a floor after each factor.
  // Each pair of factors is one multi-operand sum, and the floor of a sum is the sum of the floors
  // plus the carry out of the dropped low bits. The second sum leaves in carry-save form, and the
  // consumer adds the two halves and halves the result (value = (partial_sum + partial_carry) >>> 1),
  // so that only one carry chain is in series here.
  assign quarter = value_in >>> 2;
  assign low_five_carry = (6'(value_in[4:0]) + 6'(quarter[4:0])) > 6'd31;
  assign carry_five = {{(WIDTH-1){1'b0}}, low_five_carry};

  // Apply (1 + 2^-2)(1 - 2^-5)
  assign step_two = value_in + quarter - (value_in >>> 5) - (quarter >>> 5) - carry_five;

  // Apply (1 + 2^-9)(1 + 2^-10) as a carry-save sum
  assign step_three_term = step_two >>> 9;
  assign low_ten_carry = (11'(step_two[9:0]) + 11'(step_three_term[9:0])) > 11'd1023;
  assign term[0] = step_two;
  assign term[1] = step_three_term;
  assign term[2] = step_two >>> 10;
  assign term[3] = step_three_term >>> 10;

  assign first_sum = term[0] ^ term[1] ^ term[2];
  assign first_carry = {((term[0][WIDTH-2:0] & term[1][WIDTH-2:0])
                       | (term[0][WIDTH-2:0] & term[2][WIDTH-2:0])
                       | (term[1][WIDTH-2:0] & term[2][WIDTH-2:0])), 1'b0};

  // Put the low carry in the free least significant bit
  always_ff @(posedge clk) begin
    partial_sum <= first_sum ^ first_carry ^ term[3];
    partial_carry <= {((first_sum[WIDTH-2:0] & first_carry[WIDTH-2:0])
                     | (first_sum[WIDTH-2:0] & term[3][WIDTH-2:0])
                     | (first_carry[WIDTH-2:0] & term[3][WIDTH-2:0])), low_ten_carry};
  end

endmodule
