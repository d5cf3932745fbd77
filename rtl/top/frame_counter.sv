// Frame counter

module frame_counter (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        frame_enable,
  input  logic [15:0] frame_length,
  output logic        frame_start
);

  logic [15:0] cycle_count;
  logic        frame_end;

  // Count freely from reset so frame starts stay at least one frame length apart
  assign frame_end = {1'b0, cycle_count} + 17'd1 >= {1'b0, frame_length};

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cycle_count <= 16'd0;
    end else if (frame_end) begin
      cycle_count <= 16'd0;
    end else begin
      cycle_count <= cycle_count + 16'd1;
    end
  end

  // Pulse frame_start while enabled
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frame_start <= 1'b0;
    end else begin
      frame_start <= frame_enable && cycle_count == 16'd0;
    end
  end

endmodule
