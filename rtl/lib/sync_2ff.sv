// Two-flop synchronizer

module sync_2ff (
  input  logic clk,
  input  logic data_in,
  output logic data_out
);

  logic first_stage;

  // Keep both stages free of set and clear so a reset synchronized here is fully synchronous
  always_ff @(posedge clk) begin
    first_stage <= data_in;
    data_out <= first_stage;
  end

endmodule
