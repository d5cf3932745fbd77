// Numerically controlled oscillator

module nco #(
  parameter int WIDTH = 22
) (
  input  logic                    clk,
  input  logic [31:0]             phase,
  input  logic [31:0]             word,
  input  logic signed [15:0]      sample_i,
  input  logic signed [15:0]      sample_q,
  input  logic                    host_write,
  input  logic [31:0]             host_data,
  output logic [31:0]             phase_next,
  output logic signed [WIDTH-1:0] x_out,
  output logic signed [WIDTH-1:0] y_out,
  output logic signed [19:0]      z_out
);

  logic [1:0]         quadrant;
  logic signed [16:0] wide_i;
  logic signed [16:0] wide_q;
  logic signed [16:0] fold_x;
  logic signed [16:0] fold_y;
  logic signed [19:0] residual;

  // Advance by the word in force over the interval
  assign phase_next = host_write ? host_data : phase + word;

  // Split the top 20 phase bits into quadrant and residual in [-1/8, 1/8) turn
  assign quadrant = phase[31:30] + 2'(phase[29]);
  assign residual = 20'(signed'(phase[29:12]));

  // Fold the sample into the residual's quadrant
  assign wide_i = 17'(sample_i);
  assign wide_q = 17'(sample_q);

  always_comb begin
    case (quadrant)
      2'd0: begin
        fold_x = wide_i;
        fold_y = wide_q;
      end
      2'd1: begin
        fold_x = wide_q;
        fold_y = -wide_i;
      end
      2'd2: begin
        fold_x = -wide_i;
        fold_y = -wide_q;
      end
      default: begin
        fold_x = -wide_q;
        fold_y = wide_i;
      end
    endcase
  end

  // Shift left by the guard bits
  always_ff @(posedge clk) begin
    x_out <= WIDTH'(fold_x) <<< (WIDTH - 18);
    y_out <= WIDTH'(fold_y) <<< (WIDTH - 18);
    z_out <= -residual;
  end

endmodule
