// Slot sequencer

module sequencer #(
  parameter int ROTATIONS = 14
) (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       slot_present,
  input  logic       slot_valid,
  input  logic       slot_frame_start,
  input  logic [7:0] slot_tone,
  input  logic       drop,
  input  logic       host_tag,
  output logic       nco_live,
  output logic       nco_tag,
  output logic [7:0] nco_tone,
  output logic       fit_valid,
  output logic       fit_tag,
  output logic [7:0] fit_tone,
  output logic       circle_tag,
  output logic       loop_valid,
  output logic       loop_tag,
  output logic [7:0] loop_tone,
  output logic       phase_tag,
  output logic       pi_valid,
  output logic       result_tag,
  output logic [7:0] result_tone,
  output logic       report_live,
  output logic       report_valid,
  output logic       report_tag,
  output logic       report_frame_start,
  output logic [7:0] report_tone
);

  // Stage numbers count cycles after the slot is on the input pins
  localparam int NCO_STAGE = 3;
  localparam int FIT_STAGE = 2 + ROTATIONS / 2;
  localparam int CIRCLE_STAGE = 5 + ROTATIONS / 2;
  localparam int LOOP_STAGE = 3 + ROTATIONS;
  localparam int PHASE_STAGE = 6 + ROTATIONS;
  localparam int PI_STAGE = 8 + ROTATIONS;
  localparam int RESULT_STAGE = 9 + ROTATIONS;
  localparam int REPORT_STAGE = 10 + ROTATIONS;

  logic                  first_live;
  logic                  first_valid;
  logic [REPORT_STAGE:2] live;
  logic [REPORT_STAGE:2] valid;
  logic [REPORT_STAGE:2] tag;
  logic [REPORT_STAGE:2] frame_start;
  logic [REPORT_STAGE:2][7:0] tone;

  // Drop a repeated slot before any memory access
  assign first_live = slot_present & ~drop;
  assign first_valid = first_live & slot_valid;

  // Carry each slot along the pipeline
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      live <= '0;
      valid <= '0;
      tag <= '0;
      frame_start <= '0;
    end else begin
      live <= {live[REPORT_STAGE-1:2], first_live};
      valid <= {valid[REPORT_STAGE-1:2], first_valid};
      tag <= {tag[REPORT_STAGE-1:2], host_tag};
      frame_start <= {frame_start[REPORT_STAGE-1:2], slot_frame_start};
    end
  end

  always_ff @(posedge clk) begin
    tone[2] <= slot_tone;
    for (int stage = 3; stage <= REPORT_STAGE; stage++) begin
      tone[stage] <= tone[stage-1];
    end
  end

  assign nco_live = live[NCO_STAGE];
  assign nco_tag = tag[NCO_STAGE];
  assign nco_tone = tone[NCO_STAGE];
  assign fit_valid = valid[FIT_STAGE];
  assign fit_tag = tag[FIT_STAGE];
  assign fit_tone = tone[FIT_STAGE];
  assign circle_tag = tag[CIRCLE_STAGE];
  assign loop_valid = valid[LOOP_STAGE];
  assign loop_tag = tag[LOOP_STAGE];
  assign loop_tone = tone[LOOP_STAGE];
  assign phase_tag = tag[PHASE_STAGE];
  assign pi_valid = valid[PI_STAGE];
  assign result_tag = tag[RESULT_STAGE];
  assign result_tone = tone[RESULT_STAGE];
  assign report_live = live[REPORT_STAGE];
  assign report_valid = valid[REPORT_STAGE];
  assign report_tag = tag[REPORT_STAGE];
  assign report_frame_start = frame_start[REPORT_STAGE];
  assign report_tone = tone[REPORT_STAGE];

endmodule
