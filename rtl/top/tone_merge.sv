// Tone update merge

module tone_merge (
  input  logic         clk,
  input  logic [3:0]   upd_valid,
  input  logic [31:0]  upd_tone,
  input  logic [127:0] upd_word,
  output logic [3:0]   tone_valid,
  output logic [39:0]  tone_index,
  output logic [127:0] tone_word
);

  logic [31:0] tone_low;

  // Register every lane beside its notch pins
  // tone_valid has no reset. A partition still sends updates for two cycles after the top's core
  // reset asserts, and writes back their words, so clearing here would drop updates whose words are
  // kept. The partitions' own clear empties this register one cycle after theirs.
  always_ff @(posedge clk) begin
    tone_valid <= upd_valid;
    tone_low <= upd_tone;
    tone_word <= upd_word;
  end

  // Prefix each tone with its lane number
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign tone_index[10*lane +: 10] = {2'(lane), tone_low[8*lane +: 8]};
  end

endmodule
