// Repeated tone detector

module repeat_detector (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       slot_present,
  input  logic [7:0] slot_tone,
  output logic       drop
);

  localparam int HISTORY = 31;

  logic [HISTORY-1:0] history_taken;
  logic [HISTORY-1:0][7:0] history_tone;
  logic [HISTORY-1:0] match;

  // Compare with the last 31 slots that were not dropped
  always_comb begin
    for (int k = 0; k < HISTORY; k++) begin
      match[k] = history_taken[k] & (history_tone[k] == slot_tone);
    end
  end

  assign drop = slot_present & (|match);

  // Shift in the current slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      history_taken <= '0;
    end else begin
      history_taken <= {history_taken[HISTORY-2:0], slot_present & ~drop};
    end
  end

  always_ff @(posedge clk) begin
    history_tone[0] <= slot_tone;
    for (int k = 1; k < HISTORY; k++) begin
      history_tone[k] <= history_tone[k-1];
    end
  end

endmodule
