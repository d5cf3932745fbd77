// Tone engine partition

module tone_engine #(
  parameter int ROTATIONS = 14
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        smp_valid,
  input  logic [15:0] smp_i,
  input  logic [15:0] smp_q,
  input  logic [7:0]  smp_tone,
  output logic        upd_valid,
  output logic [7:0]  upd_tone,
  output logic [31:0] upd_word,
  input  logic        frame_start,
  output logic        rpt_valid,
  output logic [7:0]  rpt_tone,
  output logic [31:0] rpt_data,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_error,
  input  logic        bist_en,
  input  logic [8:0]  bist_addr,
  input  logic        bist_write,
  input  logic        bist_read,
  input  logic [1:0]  bist_pattern,
  input  logic        bist_compare,
  output logic [3:0]  bist_fail,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // Keep four guard bits below the sample's least significant bit
  localparam int GUARD_BITS = 4;
  localparam int DEMOD_WIDTH = 18 + GUARD_BITS;
  localparam int VECTOR_WIDTH = 19 + GUARD_BITS;

  // Core reset
  logic reset_retimed;
  logic reset_n;

  // Input slot
  logic        slot_present;
  logic        slot_valid;
  logic [15:0] slot_i;
  logic [15:0] slot_q;
  logic [7:0]  slot_tone;
  logic        slot_frame_start;
  logic        drop;
  logic        slot_tag;

  // Sequencer taps
  logic       nco_live;
  logic       nco_tag;
  logic [7:0] nco_tone;
  logic       fit_valid;
  logic       fit_tag;
  logic [7:0] fit_tone;
  logic       circle_tag;
  logic       loop_valid;
  logic       loop_tag;
  logic [7:0] loop_tone;
  logic       phase_tag;
  logic       pi_valid;
  logic       result_tag;
  logic [7:0] result_tone;
  logic       report_live;
  logic       report_valid;
  logic       report_tag;
  logic       report_frame_start;
  logic [7:0] report_tone;

  // Host access decode
  logic        access_write;
  logic [31:0] access_data;
  logic [2:0]  register_index;
  logic        access_phase;
  logic        access_word;
  logic        access_loop;
  logic        access_fit;
  logic        access_fit_write;
  logic        write_control;
  logic        write_proportional;
  logic        write_integral;
  logic        write_shift;
  logic        write_fit_low;
  logic        timeout;
  logic [31:0] register_data;

  // Partition registers
  logic        loop_enable;
  logic [15:0] proportional_gain;
  logic [15:0] integral_gain;
  logic [3:0]  dissipation_shift;
  logic [31:0] fit_low;

  // Memory data
  logic [31:0] phase_read;
  logic [31:0] word_read;
  logic [31:0] loop_read;
  logic [63:0] fit_read;
  logic [63:0] host_fit;
  logic [31:0] phase_next;

  // Datapath
  logic [31:0]                    nco_sample;
  logic signed [DEMOD_WIDTH-1:0]  demod_x;
  logic signed [DEMOD_WIDTH-1:0]  demod_y;
  logic signed [19:0]             demod_z;
  logic signed [DEMOD_WIDTH-1:0]  rotated_x;
  logic signed [DEMOD_WIDTH-1:0]  rotated_y;
  logic [DEMOD_WIDTH-1:0]         corrected_x_sum;
  logic [DEMOD_WIDTH-1:0]         corrected_x_carry;
  logic [DEMOD_WIDTH-1:0]         corrected_y_sum;
  logic [DEMOD_WIDTH-1:0]         corrected_y_carry;
  logic signed [VECTOR_WIDTH-1:0] circle_x;
  logic signed [VECTOR_WIDTH-1:0] circle_y;
  logic signed [19:0]             circle_z;
  logic [15:0]                    circle_scale;
  logic [15:0]                    dissipation_scale;
  logic signed [VECTOR_WIDTH-1:0] magnitude;
  logic signed [19:0]             angle;
  logic signed [15:0]             phase;
  logic signed [16:0]             phase_difference;
  logic [31:0]                    loop_state_next;
  logic [31:0]                    pi_word;
  logic [31:0]                    word_next;
  logic                           word_update;

  // Write-back
  logic        host_phase_write;
  logic        host_word_write;
  logic        host_loop_write;
  logic        host_fit_use;
  logic [31:0] word_result;
  logic        word_write;
  logic [31:0] loop_result;
  logic        loop_write;

  // BIST bus
  logic        bist_hold;
  logic        bist_enable;
  logic        bist_read_q;
  logic        bist_write_q;
  logic [7:0]  bist_address;
  logic        bist_even;
  logic        bist_odd;
  logic        bist_compare_q;
  logic [31:0] bist_data;

  // Register the core reset at the pin
  // The top's synchronizer sits up to a die height away, so the partition registers rst_n once
  // and its reset tree gets a whole cycle. Test mode takes the reset straight from the pin.
  always_ff @(posedge clk) begin
    reset_retimed <= rst_n;
  end

  assign reset_n = test_mode ? rst_n : reset_retimed;

  // Leave scan stitching to the flow
  assign scan_out = 4'b0000;

  input_register u_input_register (
    .clk              (clk),
    .rst_n            (reset_n),
    .smp_valid        (smp_valid),
    .smp_i            (smp_i),
    .smp_q            (smp_q),
    .smp_tone         (smp_tone),
    .frame_start      (frame_start),
    .slot_present     (slot_present),
    .slot_valid       (slot_valid),
    .slot_i           (slot_i),
    .slot_q           (slot_q),
    .slot_tone        (slot_tone),
    .slot_frame_start (slot_frame_start)
  );

  repeat_detector u_repeat_detector (
    .clk          (clk),
    .rst_n        (reset_n),
    .slot_present (slot_present),
    .slot_tone    (slot_tone),
    .drop         (drop)
  );

  sequencer #(
    .ROTATIONS (ROTATIONS)
  ) u_sequencer (
    .clk                (clk),
    .rst_n              (reset_n),
    .slot_present       (slot_present),
    .slot_valid         (slot_valid),
    .slot_frame_start   (slot_frame_start),
    .slot_tone          (slot_tone),
    .drop               (drop),
    .host_tag           (slot_tag),
    .nco_live           (nco_live),
    .nco_tag            (nco_tag),
    .nco_tone           (nco_tone),
    .fit_valid          (fit_valid),
    .fit_tag            (fit_tag),
    .fit_tone           (fit_tone),
    .circle_tag         (circle_tag),
    .loop_valid         (loop_valid),
    .loop_tag           (loop_tag),
    .loop_tone          (loop_tone),
    .phase_tag          (phase_tag),
    .pi_valid           (pi_valid),
    .result_tag         (result_tag),
    .result_tone        (result_tone),
    .report_live        (report_live),
    .report_valid       (report_valid),
    .report_tag         (report_tag),
    .report_frame_start (report_frame_start),
    .report_tone        (report_tone)
  );

  host_access u_host_access (
    .clk                (clk),
    .rst_n              (reset_n),
    .test_mode          (test_mode),
    .cfg_req            (cfg_req),
    .cfg_write          (cfg_write),
    .cfg_addr           (cfg_addr),
    .cfg_wdata          (cfg_wdata),
    .cfg_ack            (cfg_ack),
    .cfg_rdata          (cfg_rdata),
    .cfg_error          (cfg_error),
    .slot_live          (slot_present & ~drop),
    .slot_tone          (slot_tone),
    .slot_tag           (slot_tag),
    .nco_tag            (nco_tag),
    .circle_tag         (circle_tag),
    .phase_tag          (phase_tag),
    .report_tag         (report_tag),
    .phase_data         (phase_read),
    .word_data          (word_read),
    .fit_data           (fit_read),
    .loop_data          (loop_read),
    .register_data      (register_data),
    .access_write       (access_write),
    .access_data        (access_data),
    .register_index     (register_index),
    .access_phase       (access_phase),
    .access_word        (access_word),
    .access_loop        (access_loop),
    .access_fit         (access_fit),
    .access_fit_write   (access_fit_write),
    .write_control      (write_control),
    .write_proportional (write_proportional),
    .write_integral     (write_integral),
    .write_shift        (write_shift),
    .write_fit_low      (write_fit_low),
    .timeout            (timeout)
  );

  config_registers #(
    .ROTATIONS (ROTATIONS)
  ) u_config_registers (
    .clk                (clk),
    .rst_n              (reset_n),
    .test_mode          (test_mode),
    .write_control      (write_control),
    .write_proportional (write_proportional),
    .write_integral     (write_integral),
    .write_shift        (write_shift),
    .write_fit_low      (write_fit_low),
    .write_data         (access_data),
    .repeat_drop        (drop),
    .timeout            (timeout),
    .read_index         (register_index),
    .read_data          (register_data),
    .loop_enable        (loop_enable),
    .proportional_gain  (proportional_gain),
    .integral_gain      (integral_gain),
    .dissipation_shift  (dissipation_shift),
    .fit_low            (fit_low)
  );

  // Read phase and word in every slot, straight from the pins
  state_memory u_phase_memory (
    .clk             (clk),
    .rst_n           (reset_n),
    .read_request    (1'b1),
    .read_address    (smp_tone),
    .read_cancel     (drop),
    .read_data       (phase_read),
    .write_request   (nco_live),
    .write_address   (nco_tone),
    .write_data      (phase_next),
    .bist_hold       (bist_hold),
    .bist_enable     (bist_enable),
    .bist_read       (bist_read_q),
    .bist_write      (bist_write_q),
    .bist_address    (bist_address),
    .bist_write_data (bist_data)
  );

  state_memory u_word_memory (
    .clk             (clk),
    .rst_n           (reset_n),
    .read_request    (1'b1),
    .read_address    (smp_tone),
    .read_cancel     (drop),
    .read_data       (word_read),
    .write_request   (word_write),
    .write_address   (result_tone),
    .write_data      (word_result),
    .bist_hold       (bist_hold),
    .bist_enable     (bist_enable),
    .bist_read       (bist_read_q),
    .bist_write      (bist_write_q),
    .bist_address    (bist_address),
    .bist_write_data (bist_data)
  );

  state_memory u_loop_memory (
    .clk             (clk),
    .rst_n           (reset_n),
    .read_request    (loop_valid | (loop_tag & access_loop)),
    .read_address    (loop_tone),
    .read_cancel     (1'b0),
    .read_data       (loop_read),
    .write_request   (loop_write),
    .write_address   (report_tone),
    .write_data      (loop_result),
    .bist_hold       (bist_hold),
    .bist_enable     (bist_enable),
    .bist_read       (bist_read_q),
    .bist_write      (bist_write_q),
    .bist_address    (bist_address),
    .bist_write_data (bist_data)
  );

  // Write a host fit in place of the visit's read
  assign host_fit = {access_data, fit_low};

  fit_memory u_fit_memory (
    .clk             (clk),
    .rst_n           (reset_n),
    .request         (fit_valid | (fit_tag & access_fit)),
    .write           (fit_tag & access_fit_write),
    .address         (fit_tone),
    .write_data      (host_fit),
    .read_data       (fit_read),
    .bist_hold       (bist_hold),
    .bist_enable     (bist_enable),
    .bist_read       (bist_read_q),
    .bist_write      (bist_write_q),
    .bist_address    (bist_address),
    .bist_write_data ({bist_data, bist_data})
  );

  // Demodulate
  delay_line #(
    .WIDTH (32),
    .DEPTH (2)
  ) u_sample_delay (
    .clk      (clk),
    .data_in  ({slot_q, slot_i}),
    .data_out (nco_sample)
  );

  assign host_phase_write = nco_tag & access_phase & access_write;

  nco #(
    .WIDTH (DEMOD_WIDTH)
  ) u_nco (
    .clk        (clk),
    .phase      (phase_read),
    .word       (word_read),
    .sample_i   (nco_sample[15:0]),
    .sample_q   (nco_sample[31:16]),
    .host_write (host_phase_write),
    .host_data  (access_data),
    .phase_next (phase_next),
    .x_out      (demod_x),
    .y_out      (demod_y),
    .z_out      (demod_z)
  );

  cordic_rotate #(
    .ROTATIONS (ROTATIONS),
    .WIDTH     (DEMOD_WIDTH)
  ) u_cordic_rotate (
    .clk   (clk),
    .x_in  (demod_x),
    .y_in  (demod_y),
    .z_in  (demod_z),
    .x_out (rotated_x),
    .y_out (rotated_y)
  );

  scale_correction #(
    .WIDTH (DEMOD_WIDTH)
  ) u_scale_x (
    .clk           (clk),
    .value_in      (rotated_x),
    .partial_sum   (corrected_x_sum),
    .partial_carry (corrected_x_carry)
  );

  scale_correction #(
    .WIDTH (DEMOD_WIDTH)
  ) u_scale_y (
    .clk           (clk),
    .value_in      (rotated_y),
    .partial_sum   (corrected_y_sum),
    .partial_carry (corrected_y_carry)
  );

  // Transform around the fitted circle
  assign host_fit_use = circle_tag & access_fit_write;

  circle_transform #(
    .WIDTH (DEMOD_WIDTH)
  ) u_circle_transform (
    .clk     (clk),
    .x_sum   (corrected_x_sum),
    .x_carry (corrected_x_carry),
    .y_sum   (corrected_y_sum),
    .y_carry (corrected_y_carry),
    .fit     (host_fit_use ? host_fit : fit_read),
    .x_out   (circle_x),
    .y_out   (circle_y),
    .z_out   (circle_z),
    .scale   (circle_scale)
  );

  cordic_vector #(
    .ROTATIONS (ROTATIONS),
    .WIDTH     (VECTOR_WIDTH)
  ) u_cordic_vector (
    .clk   (clk),
    .x_in  (circle_x),
    .y_in  (circle_y),
    .z_in  (circle_z),
    .x_out (magnitude),
    .z_out (angle)
  );

  delay_line #(
    .WIDTH (16),
    .DEPTH (ROTATIONS / 2 + 2)
  ) u_scale_delay (
    .clk      (clk),
    .data_in  (circle_scale),
    .data_out (dissipation_scale)
  );

  phase_dissipation #(
    .WIDTH (VECTOR_WIDTH)
  ) u_phase_dissipation (
    .clk               (clk),
    .angle             (angle),
    .magnitude         (magnitude),
    .loop_state        (loop_read),
    .scale             (dissipation_scale),
    .dissipation_shift (dissipation_shift),
    .phase             (phase),
    .phase_difference  (phase_difference),
    .loop_state_next   (loop_state_next)
  );

  // Close the loop
  delay_line #(
    .WIDTH (32),
    .DEPTH (ROTATIONS + 5)
  ) u_word_delay (
    .clk      (clk),
    .data_in  (word_read),
    .data_out (pi_word)
  );

  pi_loop u_pi_loop (
    .clk               (clk),
    .rst_n             (reset_n),
    .phase             (phase),
    .phase_difference  (phase_difference),
    .proportional_gain (proportional_gain),
    .integral_gain     (integral_gain),
    .loop_enable       (loop_enable),
    .sample_valid      (pi_valid),
    .word              (pi_word),
    .word_next         (word_next),
    .word_update       (word_update)
  );

  // Let host writes replace the visit's write-back
  assign host_word_write = result_tag & access_word & access_write;
  assign host_loop_write = report_tag & access_loop & access_write;
  assign word_result = host_word_write ? access_data : word_next;
  assign word_write = word_update | host_word_write;
  assign loop_result = host_loop_write ? access_data : loop_state_next;
  assign loop_write = report_valid | host_loop_write;

  result_stage u_result_stage (
    .clk              (clk),
    .rst_n            (reset_n),
    .word_update      (word_write),
    .word_tone        (result_tone),
    .word             (word_result),
    .slot_live        (report_live),
    .slot_valid       (report_valid),
    .slot_frame_start (report_frame_start),
    .slot_tone        (report_tone),
    .dissipation      (loop_state_next[15:0]),
    .upd_valid        (upd_valid),
    .upd_tone         (upd_tone),
    .upd_word         (upd_word),
    .rpt_valid        (rpt_valid),
    .rpt_tone         (rpt_tone),
    .rpt_data         (rpt_data)
  );

  // Memory BIST
  bist_port u_bist_port (
    .clk          (clk),
    .rst_n        (reset_n),
    .bist_en      (bist_en),
    .bist_addr    (bist_addr),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare),
    .enable       (bist_enable),
    .read         (bist_read_q),
    .write        (bist_write_q),
    .address      (bist_address),
    .even_bit     (bist_even),
    .odd_bit      (bist_odd),
    .compare      (bist_compare_q)
  );

  assign bist_data = {16{bist_odd, bist_even}};

  // Hold functional enables low from the unregistered bist_en, and until the macros have left BIST mode
  assign bist_hold = bist_en | bist_enable;

  bist_compare u_bist_compare (
    .clk        (clk),
    .rst_n      (reset_n),
    .test_mode  (test_mode),
    .bist_en    (bist_en),
    .enable     (bist_enable),
    .compare    (bist_compare_q),
    .even_bit   (bist_even),
    .odd_bit    (bist_odd),
    .phase_data (phase_read),
    .word_data  (word_read),
    .loop_data  (loop_read),
    .fit_data   (fit_read),
    .bist_fail  (bist_fail)
  );

endmodule
