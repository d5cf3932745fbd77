// CORDIC micro-rotation pair

module cordic_stage #(
  parameter int WIDTH = 22,
  parameter int SHIFT = 0,
  parameter bit VECTORING = 1'b0
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] x_in,
  input  logic signed [WIDTH-1:0] y_in,
  input  logic signed [19:0]      z_in,
  output logic signed [WIDTH-1:0] x_out,
  output logic signed [WIDTH-1:0] y_out,
  output logic signed [19:0]      z_out
);

  // Arctangent of 2^-shift in turns x 2^20
  function automatic logic signed [19:0] arctangent(input int shift);
    case (shift)
      0: arctangent = 20'sd131072;
      1: arctangent = 20'sd77376;
      2: arctangent = 20'sd40884;
      3: arctangent = 20'sd20753;
      4: arctangent = 20'sd10417;
      5: arctangent = 20'sd5213;
      6: arctangent = 20'sd2607;
      7: arctangent = 20'sd1304;
      8: arctangent = 20'sd652;
      9: arctangent = 20'sd326;
      10: arctangent = 20'sd163;
      11: arctangent = 20'sd81;
      12: arctangent = 20'sd41;
      13: arctangent = 20'sd20;
      14: arctangent = 20'sd10;
      15: arctangent = 20'sd5;
      16: arctangent = 20'sd3;
      17: arctangent = 20'sd1;
      default: arctangent = 20'sd0;
    endcase
  endfunction

  localparam logic signed [19:0] ANGLE_FIRST = arctangent(SHIFT);
  localparam logic signed [19:0] ANGLE_SECOND = arctangent(SHIFT + 1);

  logic                    turn_first;
  logic                    turn_second;
  logic signed [WIDTH-1:0] x_middle;
  logic signed [WIDTH-1:0] y_middle;
  logic signed [19:0]      z_middle;
  logic signed [WIDTH-1:0] x_next;
  logic signed [WIDTH-1:0] y_next;
  logic signed [19:0]      z_next;

  // Pick each micro-rotation's direction
  if (VECTORING) begin : vector_direction
    assign turn_first = y_in[WIDTH-1];
    assign turn_second = y_middle[WIDTH-1];
  end else begin : rotate_direction
    assign turn_first = ~z_in[19];
    assign turn_second = ~z_middle[19];
  end

  // Rotate by 2^-SHIFT
  always_comb begin
    if (turn_first) begin
      x_middle = x_in - (y_in >>> SHIFT);
      y_middle = y_in + (x_in >>> SHIFT);
      z_middle = z_in - ANGLE_FIRST;
    end else begin
      x_middle = x_in + (y_in >>> SHIFT);
      y_middle = y_in - (x_in >>> SHIFT);
      z_middle = z_in + ANGLE_FIRST;
    end
  end

  // Rotate by 2^-(SHIFT+1)
  always_comb begin
    if (turn_second) begin
      x_next = x_middle - (y_middle >>> (SHIFT + 1));
      y_next = y_middle + (x_middle >>> (SHIFT + 1));
      z_next = z_middle - ANGLE_SECOND;
    end else begin
      x_next = x_middle + (y_middle >>> (SHIFT + 1));
      y_next = y_middle - (x_middle >>> (SHIFT + 1));
      z_next = z_middle + ANGLE_SECOND;
    end
  end

  always_ff @(posedge clk) begin
    x_out <= x_next;
    y_out <= y_next;
    z_out <= z_next;
  end

endmodule
