// Circle transform

module circle_transform #(
  parameter int WIDTH = 22
) (
  input  logic                  clk,
  input  logic [WIDTH-1:0]      x_sum,
  input  logic [WIDTH-1:0]      x_carry,
  input  logic [WIDTH-1:0]      y_sum,
  input  logic [WIDTH-1:0]      y_carry,
  input  logic [63:0]           fit,
  output logic signed [WIDTH:0] x_out,
  output logic signed [WIDTH:0] y_out,
  output logic signed [19:0]    z_out,
  output logic [15:0]           scale
);

  logic signed [15:0]      center_i;
  logic signed [15:0]      center_q;
  logic [15:0]             reference_angle;
  logic [WIDTH-1:0]        x_total;
  logic [WIDTH-1:0]        y_total;
  logic signed [WIDTH-1:0] x_in;
  logic signed [WIDTH-1:0] y_in;
  logic signed [WIDTH:0]   x_centered;
  logic signed [WIDTH:0]   y_centered;
  logic signed [WIDTH:0]   x_negated;
  logic signed [WIDTH:0]   y_negated;
  logic                    fold;
  logic [19:0]             z_start;

  assign center_i = fit[15:0];
  assign center_q = fit[31:16];
  assign reference_angle = fit[47:32];

  // Finish the gain correction
  assign x_total = x_sum + x_carry;
  assign y_total = y_sum + y_carry;
  assign x_in = signed'(x_total) >>> 1;
  assign y_in = signed'(y_total) >>> 1;

  // Subtract the fitted center, and form the negation alongside to keep the fold off the carry chain
  assign x_centered = (WIDTH+1)'(x_in) - ((WIDTH+1)'(center_i) <<< (WIDTH - 18));
  assign y_centered = (WIDTH+1)'(y_in) - ((WIDTH+1)'(center_q) <<< (WIDTH - 18));
  assign x_negated = ((WIDTH+1)'(center_i) <<< (WIDTH - 18)) - (WIDTH+1)'(x_in);
  assign y_negated = ((WIDTH+1)'(center_q) <<< (WIDTH - 18)) - (WIDTH+1)'(y_in);

  // Fold into the right half plane, adding half a turn
  assign fold = x_centered[WIDTH];
  assign z_start = -{reference_angle, 4'h0};

  always_ff @(posedge clk) begin
    x_out <= fold ? x_negated : x_centered;
    y_out <= fold ? y_negated : y_centered;
    z_out <= {z_start[19] ^ fold, z_start[18:0]};
    scale <= fit[63:48];
  end

endmodule
