// Sample input register

module input_register (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  input  logic [7:0]  smp_tone,
  input  logic        frame_start,
  output logic        slot_present,
  output logic        slot_valid,
  output logic [15:0] slot_i,
  output logic [15:0] slot_q,
  output logic [7:0]  slot_tone,
  output logic        slot_frame_start
);

  // Mark slots taken outside reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_present <= 1'b0;
      slot_valid <= 1'b0;
      slot_frame_start <= 1'b0;
    end else begin
      slot_present <= 1'b1;
      slot_valid <= smp_valid;
      slot_frame_start <= frame_start;
    end
  end

  always_ff @(posedge clk) begin
    slot_i <= smp_i;
    slot_q <= smp_q;
    slot_tone <= smp_tone;
  end

endmodule
