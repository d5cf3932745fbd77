// Opah-TRK top

module opah_trk (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         pclk,
  input  logic         presetn,
  input  logic [3:0]   smp_valid,
  input  logic [63:0]  smp_i,
  input  logic [63:0]  smp_q,
  input  logic [31:0]  smp_tone,
  output logic [3:0]   tone_valid,
  output logic [39:0]  tone_index,
  output logic [127:0] tone_word,
  output logic         res_valid,
  output logic [31:0]  res_data,
  output logic         res_last,
  input  logic         res_ready,
  input  logic         apb_psel,
  input  logic         apb_penable,
  input  logic         apb_pwrite,
  input  logic [15:0]  apb_paddr,
  input  logic [31:0]  apb_pwdata,
  output logic [31:0]  apb_prdata,
  output logic         apb_pready,
  output logic         apb_pslverr,
  input  logic         test_mode,
  input  logic         scan_en,
  input  logic [4:0]   scan_in,
  output logic [4:0]   scan_out,
  input  logic         mbist_en,
  output logic         mbist_done,
  output logic         mbist_fail
);

  // Report the partitions' micro-rotation count in the ID register
  // The hardened partition takes no parameter from here, so this copy must follow its default.
  localparam int ROTATIONS = 14;

  logic         core_reset_n;
  logic         apb_reset_n;

  logic [3:0]   lane_valid;
  logic [63:0]  lane_i;
  logic [63:0]  lane_q;
  logic [31:0]  lane_tone;
  logic [31:0]  slot_errors;

  logic [3:0]   upd_valid;
  logic [31:0]  upd_tone;
  logic [127:0] upd_word;
  logic         frame_start;
  logic [3:0]   rpt_valid;
  logic [31:0]  rpt_tone;
  logic [127:0] rpt_data;

  logic [3:0]   cfg_req;
  logic         cfg_write;
  logic [11:0]  cfg_addr;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_ack;
  logic [127:0] cfg_rdata;
  logic [3:0]   cfg_error;

  logic         bist_en;
  logic [8:0]   bist_addr;
  logic         bist_write;
  logic         bist_read;
  logic [1:0]   bist_pattern;
  logic         bist_compare;
  logic         column_bist_en;
  logic [8:0]   column_bist_addr;
  logic         column_bist_write;
  logic         column_bist_read;
  logic [1:0]   column_bist_pattern;
  logic         column_bist_compare;
  logic [15:0]  engine_fail;
  logic [3:0]   buffer_fail;
  logic [31:0]  mbist_status;

  logic [15:0]  chain_link;

  logic         frame_enable;
  logic [15:0]  frame_length;
  logic [15:0]  frames_dropped;
  logic         clear_frames_dropped;
  logic         clear_slot_errors;
  logic [31:0]  frames_sent;

  logic [3:0]   write_request;
  logic [35:0]  write_address;
  logic [127:0] write_data;
  logic [3:0]   read_request;
  logic [8:0]   read_address;
  logic [127:0] read_data;
  logic         full_waiting;
  logic         full_buffer;
  logic         drain_start;
  logic         drain_finish;
  logic         drain_buffer;

  logic         request;
  logic         request_write;
  logic [13:0]  request_address;
  logic [31:0]  request_wdata;
  logic         core_ready;
  logic         busy;
  logic         acknowledge;
  logic [31:0]  response_rdata;
  logic         response_error;
  logic         register_access;
  logic         register_write;
  logic [7:0]   register_index;
  logic [31:0]  register_wdata;
  logic [31:0]  register_rdata;
  logic         register_error;

  // Clocks and resets
  reset_control u_reset_control (
    .clk          (clk),
    .pclk         (pclk),
    .rst_n        (rst_n),
    .presetn      (presetn),
    .test_mode    (test_mode),
    .core_reset_n (core_reset_n),
    .apb_reset_n  (apb_reset_n)
  );

  // Samples in, tone updates out
  sample_ingress u_sample_ingress (
    .clk         (clk),
    .reset_n     (core_reset_n),
    .smp_valid   (smp_valid),
    .smp_i       (smp_i),
    .smp_q       (smp_q),
    .smp_tone    (smp_tone),
    .clear_slot_errors (clear_slot_errors),
    .lane_valid  (lane_valid),
    .lane_i      (lane_i),
    .lane_q      (lane_q),
    .lane_tone   (lane_tone),
    .slot_errors (slot_errors)
  );

  tone_merge u_tone_merge (
    .clk        (clk),
    .upd_valid  (upd_valid),
    .upd_tone   (upd_tone),
    .upd_word   (upd_word),
    .tone_valid (tone_valid),
    .tone_index (tone_index),
    .tone_word  (tone_word)
  );

  // Register the BIST broadcast once on its way up the partition column
  // The controller sits at the south edge and u_engine0 about 3 mm away at the top of the column,
  // so the bus takes a cycle there. The frame buffers beside the controller take it directly.
  always_ff @(posedge clk) begin
    if (!core_reset_n) begin
      column_bist_en <= 1'b0;
      column_bist_addr <= 9'd0;
      column_bist_write <= 1'b0;
      column_bist_read <= 1'b0;
      column_bist_pattern <= 2'd0;
      column_bist_compare <= 1'b0;
    end else begin
      column_bist_en <= bist_en;
      column_bist_addr <= bist_addr;
      column_bist_write <= bist_write;
      column_bist_read <= bist_read;
      column_bist_pattern <= bist_pattern;
      column_bist_compare <= bist_compare;
    end
  end

  // Partitions, scan chains 0 to 3 running through them in order
  tone_engine u_engine0 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .smp_valid    (lane_valid[0]),
    .smp_i        (lane_i[15:0]),
    .smp_q        (lane_q[15:0]),
    .smp_tone     (lane_tone[7:0]),
    .upd_valid    (upd_valid[0]),
    .upd_tone     (upd_tone[7:0]),
    .upd_word     (upd_word[31:0]),
    .frame_start  (frame_start),
    .rpt_valid    (rpt_valid[0]),
    .rpt_tone     (rpt_tone[7:0]),
    .rpt_data     (rpt_data[31:0]),
    .cfg_req      (cfg_req[0]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[0]),
    .cfg_rdata    (cfg_rdata[31:0]),
    .cfg_error    (cfg_error[0]),
    .bist_en      (column_bist_en),
    .bist_addr    (column_bist_addr),
    .bist_write   (column_bist_write),
    .bist_read    (column_bist_read),
    .bist_pattern (column_bist_pattern),
    .bist_compare (column_bist_compare),
    .bist_fail    (engine_fail[3:0]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in[3:0]),
    .scan_out     (chain_link[3:0])
  );

  tone_engine u_engine1 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .smp_valid    (lane_valid[1]),
    .smp_i        (lane_i[31:16]),
    .smp_q        (lane_q[31:16]),
    .smp_tone     (lane_tone[15:8]),
    .upd_valid    (upd_valid[1]),
    .upd_tone     (upd_tone[15:8]),
    .upd_word     (upd_word[63:32]),
    .frame_start  (frame_start),
    .rpt_valid    (rpt_valid[1]),
    .rpt_tone     (rpt_tone[15:8]),
    .rpt_data     (rpt_data[63:32]),
    .cfg_req      (cfg_req[1]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[1]),
    .cfg_rdata    (cfg_rdata[63:32]),
    .cfg_error    (cfg_error[1]),
    .bist_en      (column_bist_en),
    .bist_addr    (column_bist_addr),
    .bist_write   (column_bist_write),
    .bist_read    (column_bist_read),
    .bist_pattern (column_bist_pattern),
    .bist_compare (column_bist_compare),
    .bist_fail    (engine_fail[7:4]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (chain_link[3:0]),
    .scan_out     (chain_link[7:4])
  );

  tone_engine u_engine2 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .smp_valid    (lane_valid[2]),
    .smp_i        (lane_i[47:32]),
    .smp_q        (lane_q[47:32]),
    .smp_tone     (lane_tone[23:16]),
    .upd_valid    (upd_valid[2]),
    .upd_tone     (upd_tone[23:16]),
    .upd_word     (upd_word[95:64]),
    .frame_start  (frame_start),
    .rpt_valid    (rpt_valid[2]),
    .rpt_tone     (rpt_tone[23:16]),
    .rpt_data     (rpt_data[95:64]),
    .cfg_req      (cfg_req[2]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[2]),
    .cfg_rdata    (cfg_rdata[95:64]),
    .cfg_error    (cfg_error[2]),
    .bist_en      (column_bist_en),
    .bist_addr    (column_bist_addr),
    .bist_write   (column_bist_write),
    .bist_read    (column_bist_read),
    .bist_pattern (column_bist_pattern),
    .bist_compare (column_bist_compare),
    .bist_fail    (engine_fail[11:8]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (chain_link[7:4]),
    .scan_out     (chain_link[11:8])
  );

  tone_engine u_engine3 (
    .clk          (clk),
    .rst_n        (core_reset_n),
    .smp_valid    (lane_valid[3]),
    .smp_i        (lane_i[63:48]),
    .smp_q        (lane_q[63:48]),
    .smp_tone     (lane_tone[31:24]),
    .upd_valid    (upd_valid[3]),
    .upd_tone     (upd_tone[31:24]),
    .upd_word     (upd_word[127:96]),
    .frame_start  (frame_start),
    .rpt_valid    (rpt_valid[3]),
    .rpt_tone     (rpt_tone[31:24]),
    .rpt_data     (rpt_data[127:96]),
    .cfg_req      (cfg_req[3]),
    .cfg_write    (cfg_write),
    .cfg_addr     (cfg_addr),
    .cfg_wdata    (cfg_wdata),
    .cfg_ack      (cfg_ack[3]),
    .cfg_rdata    (cfg_rdata[127:96]),
    .cfg_error    (cfg_error[3]),
    .bist_en      (column_bist_en),
    .bist_addr    (column_bist_addr),
    .bist_write   (column_bist_write),
    .bist_read    (column_bist_read),
    .bist_pattern (column_bist_pattern),
    .bist_compare (column_bist_compare),
    .bist_fail    (engine_fail[15:12]),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (chain_link[11:8]),
    .scan_out     (chain_link[15:12])
  );

  // Leave chain 4 to the pclk flops, which the flow stitches
  assign scan_out = {1'b0, chain_link[15:12]};

  // Frames and results
  frame_counter u_frame_counter (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .frame_enable (frame_enable),
    .frame_length (frame_length),
    .frame_start  (frame_start)
  );

  buffer_control u_buffer_control (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .frame_start    (frame_start),
    .rpt_valid      (rpt_valid),
    .rpt_tone       (rpt_tone),
    .rpt_data       (rpt_data),
    .write_request  (write_request),
    .write_address  (write_address),
    .write_data     (write_data),
    .full_waiting   (full_waiting),
    .full_buffer    (full_buffer),
    .drain_start    (drain_start),
    .drain_finish   (drain_finish),
    .drain_buffer   (drain_buffer),
    .clear_frames_dropped (clear_frames_dropped),
    .frames_dropped (frames_dropped)
  );

  frame_buffers u_frame_buffers (
    .clk           (clk),
    .reset_n       (core_reset_n),
    .write_request (write_request),
    .write_address (write_address),
    .write_data    (write_data),
    .read_request  (read_request),
    .read_address  (read_address),
    .read_data     (read_data),
    .bist_en       (bist_en),
    .bist_addr     (bist_addr),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_pattern  (bist_pattern),
    .bist_compare  (bist_compare),
    .buffer_fail   (buffer_fail)
  );

  result_drain u_result_drain (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .full_waiting (full_waiting),
    .full_buffer  (full_buffer),
    .drain_start  (drain_start),
    .drain_finish (drain_finish),
    .drain_buffer (drain_buffer),
    .read_request (read_request),
    .read_address (read_address),
    .read_data    (read_data),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_last     (res_last),
    .res_ready    (res_ready),
    .frames_sent  (frames_sent)
  );

  // Host access
  apb_bridge_slave u_apb_bridge_slave (
    .pclk            (pclk),
    .reset_n         (apb_reset_n),
    .test_mode       (test_mode),
    .apb_psel        (apb_psel),
    .apb_penable     (apb_penable),
    .apb_pwrite      (apb_pwrite),
    .apb_paddr       (apb_paddr),
    .apb_pwdata      (apb_pwdata),
    .apb_prdata      (apb_prdata),
    .apb_pready      (apb_pready),
    .apb_pslverr     (apb_pslverr),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .core_ready      (core_ready),
    .busy            (busy),
    .acknowledge     (acknowledge),
    .response_rdata  (response_rdata),
    .response_error  (response_error)
  );

  apb_bridge_core u_apb_bridge_core (
    .clk             (clk),
    .reset_n         (core_reset_n),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_wdata   (request_wdata),
    .core_ready      (core_ready),
    .busy            (busy),
    .acknowledge     (acknowledge),
    .response_rdata  (response_rdata),
    .response_error  (response_error),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .cfg_error       (cfg_error),
    .register_access (register_access),
    .register_write  (register_write),
    .register_index  (register_index),
    .register_wdata  (register_wdata),
    .register_rdata  (register_rdata),
    .register_error  (register_error)
  );

  top_registers #(
    .ROTATIONS (ROTATIONS)
  ) u_top_registers (
    .clk            (clk),
    .reset_n        (core_reset_n),
    .test_mode      (test_mode),
    .access         (register_access),
    .access_write   (register_write),
    .access_index   (register_index),
    .access_wdata   (register_wdata),
    .access_rdata   (register_rdata),
    .access_error   (register_error),
    .frames_dropped (frames_dropped),
    .frames_sent    (frames_sent),
    .slot_errors    (slot_errors),
    .mbist_status   (mbist_status),
    .frame_enable   (frame_enable),
    .frame_length   (frame_length),
    .clear_frames_dropped (clear_frames_dropped),
    .clear_slot_errors    (clear_slot_errors)
  );

  // Memory BIST
  mbist_controller u_mbist_controller (
    .clk          (clk),
    .reset_n      (core_reset_n),
    .test_mode    (test_mode),
    .mbist_en     (mbist_en),
    .buffer_fail  (buffer_fail),
    .engine_fail  (engine_fail),
    .bist_en      (bist_en),
    .bist_addr    (bist_addr),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare),
    .mbist_done   (mbist_done),
    .mbist_fail   (mbist_fail),
    .mbist_status (mbist_status)
  );

endmodule
