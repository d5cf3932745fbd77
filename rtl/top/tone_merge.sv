// Tone update merge

module tone_merge (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [3:0]   upd_valid,
  input  logic [31:0]  upd_tone,
  input  logic [127:0] upd_word,
  output logic [3:0]   tone_valid,
  output logic [39:0]  tone_index,
  output logic [127:0] tone_word
);

  logic [31:0] tone_low;

  // Register every lane beside its notch pins
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      tone_valid <= 4'b0;
    end else begin
      tone_valid <= upd_valid;
    end
  end

  always_ff @(posedge clk) begin
    tone_low <= upd_tone;
    tone_word <= upd_word;
  end

  // Prefix each tone with its lane number
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    assign tone_index[10*lane +: 10] = {2'(lane), tone_low[8*lane +: 8]};
  end

endmodule
