// Tone update and frame report

module result_stage (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        word_update,
  input  logic [7:0]  word_tone,
  input  logic [31:0] word,
  input  logic        slot_live,
  input  logic        slot_valid,
  input  logic        slot_frame_start,
  input  logic [7:0]  slot_tone,
  input  logic [15:0] dissipation,
  output logic        upd_valid,
  output logic [7:0]  upd_tone,
  output logic [31:0] upd_word,
  output logic        rpt_valid,
  output logic [7:0]  rpt_tone,
  output logic [31:0] rpt_data
);

  logic [255:0] unreported;
  logic         first_visit;

  // Send the tone update
  // Clear synchronously, as the tone-word macro's write enable is, so that across a core reset an
  // update leaves in exactly the cycle whose end writes its word back.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      upd_valid <= 1'b0;
    end else begin
      upd_valid <= word_update;
    end
  end

  always_ff @(posedge clk) begin
    upd_tone <= word_tone;
    upd_word <= word;
  end

  // Report the first live slot of each tone in the frame
  assign first_visit = slot_live & (slot_frame_start | unreported[slot_tone]);

  // Start with every tone reported so nothing leaves before the first frame
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      unreported <= '0;
    end else begin
      for (int tone = 0; tone < 256; tone++) begin
        if (slot_live && slot_tone == 8'(tone)) begin
          unreported[tone] <= 1'b0;
        end else if (slot_frame_start) begin
          unreported[tone] <= 1'b1;
        end
      end
    end
  end

  // Clear the report as the loop-state write enable is cleared, for the same reason
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rpt_valid <= 1'b0;
    end else begin
      rpt_valid <= first_visit;
    end
  end

  // Take the word from the update register, which holds this slot's word one cycle on.
  // Mark a slot without a sample as absent.
  always_ff @(posedge clk) begin
    rpt_tone <= slot_tone;
    rpt_data <= slot_valid ? {upd_word[31:16], dissipation} : 32'h8000_8000;
  end

endmodule
