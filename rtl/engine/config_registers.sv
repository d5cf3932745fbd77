// Partition registers

module config_registers #(
  parameter int ROTATIONS = 14
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        write_control,
  input  logic        write_proportional,
  input  logic        write_integral,
  input  logic        write_shift,
  input  logic        write_fit_low,
  input  logic [31:0] write_data,
  input  logic        repeat_drop,
  input  logic        timeout,
  input  logic [2:0]  read_index,
  output logic [31:0] read_data,
  output logic        loop_enable,
  output logic [15:0] proportional_gain,
  output logic [15:0] integral_gain,
  output logic [3:0]  dissipation_shift,
  output logic [31:0] fit_low
);

  logic        control_clk;
  logic        proportional_clk;
  logic        integral_clk;
  logic        shift_clk;
  logic        fit_low_clk;
  logic        drops_clk;
  logic        timeouts_clk;
  logic [15:0] repeat_drops;
  logic [15:0] timeouts;

  // Gate each register on its own write
  clock_gate u_control_gate (
    .clk         (clk),
    .enable      (write_control),
    .test_enable (test_mode),
    .gated_clk   (control_clk)
  );

  clock_gate u_proportional_gate (
    .clk         (clk),
    .enable      (write_proportional),
    .test_enable (test_mode),
    .gated_clk   (proportional_clk)
  );

  clock_gate u_integral_gate (
    .clk         (clk),
    .enable      (write_integral),
    .test_enable (test_mode),
    .gated_clk   (integral_clk)
  );

  clock_gate u_shift_gate (
    .clk         (clk),
    .enable      (write_shift),
    .test_enable (test_mode),
    .gated_clk   (shift_clk)
  );

  clock_gate u_fit_low_gate (
    .clk         (clk),
    .enable      (write_fit_low),
    .test_enable (test_mode),
    .gated_clk   (fit_low_clk)
  );

  // Load on gated edges only
  always_ff @(posedge control_clk or negedge rst_n) begin
    if (!rst_n) begin
      loop_enable <= 1'b0;
    end else begin
      loop_enable <= write_data[0];
    end
  end

  always_ff @(posedge proportional_clk or negedge rst_n) begin
    if (!rst_n) begin
      proportional_gain <= 16'h0000;
    end else begin
      proportional_gain <= write_data[15:0];
    end
  end

  always_ff @(posedge integral_clk or negedge rst_n) begin
    if (!rst_n) begin
      integral_gain <= 16'h0000;
    end else begin
      integral_gain <= write_data[15:0];
    end
  end

  always_ff @(posedge shift_clk or negedge rst_n) begin
    if (!rst_n) begin
      dissipation_shift <= 4'd4;
    end else begin
      dissipation_shift <= write_data[3:0];
    end
  end

  always_ff @(posedge fit_low_clk or negedge rst_n) begin
    if (!rst_n) begin
      fit_low <= 32'h0000_0000;
    end else begin
      fit_low <= write_data;
    end
  end

  // Count repeat drops and timeouts, saturating
  clock_gate u_drops_gate (
    .clk         (clk),
    .enable      (repeat_drop),
    .test_enable (test_mode),
    .gated_clk   (drops_clk)
  );

  clock_gate u_timeouts_gate (
    .clk         (clk),
    .enable      (timeout),
    .test_enable (test_mode),
    .gated_clk   (timeouts_clk)
  );

  always_ff @(posedge drops_clk or negedge rst_n) begin
    if (!rst_n) begin
      repeat_drops <= 16'h0000;
    end else if (repeat_drops != 16'hFFFF) begin
      repeat_drops <= repeat_drops + 16'd1;
    end
  end

  always_ff @(posedge timeouts_clk or negedge rst_n) begin
    if (!rst_n) begin
      timeouts <= 16'h0000;
    end else if (timeouts != 16'hFFFF) begin
      timeouts <= timeouts + 16'd1;
    end
  end

  // Select the register to read
  always_comb begin
    case (read_index)
      3'd0:    read_data = {31'h0, loop_enable};
      3'd1:    read_data = {16'h0, proportional_gain};
      3'd2:    read_data = {16'h0, integral_gain};
      3'd3:    read_data = {28'h0, dissipation_shift};
      3'd4:    read_data = {16'h0, repeat_drops};
      3'd5:    read_data = {16'h0, timeouts};
      3'd6:    read_data = fit_low;
      default: read_data = {24'h0, 8'(ROTATIONS)};
    endcase
  end

endmodule
