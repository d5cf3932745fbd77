// Rotation-mode CORDIC

module cordic_rotate #(
  parameter int ROTATIONS = 14,
  parameter int WIDTH = 22
) (
  input  logic                    clk,
  input  logic signed [WIDTH-1:0] x_in,
  input  logic signed [WIDTH-1:0] y_in,
  input  logic signed [19:0]      z_in,
  output logic signed [WIDTH-1:0] x_out,
  output logic signed [WIDTH-1:0] y_out
);

  localparam int STAGES = ROTATIONS / 2;

  logic signed [WIDTH-1:0] x_chain [STAGES+1];
  logic signed [WIDTH-1:0] y_chain [STAGES+1];
  logic signed [19:0]      z_chain [STAGES+1];

  assign x_chain[0] = x_in;
  assign y_chain[0] = y_in;
  assign z_chain[0] = z_in;

  // Chain micro-rotation pairs, one register stage each
  for (genvar stage = 0; stage < STAGES; stage++) begin : pair
    cordic_stage #(
      .WIDTH     (WIDTH),
      .SHIFT     (2 * stage),
      .VECTORING (1'b0)
    ) u_stage (
      .clk   (clk),
      .x_in  (x_chain[stage]),
      .y_in  (y_chain[stage]),
      .z_in  (z_chain[stage]),
      .x_out (x_chain[stage+1]),
      .y_out (y_chain[stage+1]),
      .z_out (z_chain[stage+1])
    );
  end

  assign x_out = x_chain[STAGES];
  assign y_out = y_chain[STAGES];

endmodule
