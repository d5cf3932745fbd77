// Host access

module host_access (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [11:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,
  output logic        cfg_error,
  input  logic        slot_live,
  input  logic [7:0]  slot_tone,
  output logic        slot_tag,
  input  logic        nco_tag,
  input  logic        circle_tag,
  input  logic        phase_tag,
  input  logic        report_tag,
  input  logic [31:0] phase_data,
  input  logic [31:0] word_data,
  input  logic [63:0] fit_data,
  input  logic [31:0] loop_data,
  input  logic [31:0] register_data,
  output logic        access_write,
  output logic [31:0] access_data,
  output logic [2:0]  register_index,
  output logic        access_phase,
  output logic        access_word,
  output logic        access_loop,
  output logic        access_fit,
  output logic        access_fit_write,
  output logic        write_control,
  output logic        write_proportional,
  output logic        write_integral,
  output logic        write_shift,
  output logic        write_fit_low,
  output logic        timeout
);

  logic        capture_clk;
  logic [11:0] address;
  logic [3:0]  region;
  logic [7:0]  index;
  logic        region_fit_low;
  logic        region_fit_high;
  logic        region_registers;
  logic        per_tone;
  logic        register_known;
  logic        register_writable;
  logic        register_access;
  logic        request;
  logic        immediate;
  logic        immediate_error;
  logic        waiting;
  logic        searching;
  logic [8:0]  wait_count;
  logic        capture_state;
  logic        capture_fit;
  logic        capture_loop;
  logic        answer_load;
  logic        answer_clk;
  logic [31:0] answer_next;

  // Capture the request so that no port drives the datapath
  clock_gate u_request_gate (
    .clk         (clk),
    .enable      (cfg_req),
    .test_enable (test_mode),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    access_write <= cfg_write;
    address <= cfg_addr;
    access_data <= cfg_wdata;
  end

  // Decode the captured address
  assign region = address[11:8];
  assign index = address[7:0];
  assign register_index = index[2:0];
  assign access_phase = region == 4'd0;
  assign access_word = region == 4'd1;
  assign access_loop = region == 4'd2;
  assign region_fit_low = region == 4'd3;
  assign region_fit_high = region == 4'd4;
  assign region_registers = region == 4'd15;
  assign access_fit = region_fit_low | region_fit_high;
  assign access_fit_write = region_fit_high & access_write;
  assign per_tone = access_phase | access_word | access_loop | region_fit_high | (region_fit_low & ~access_write);

  assign register_known = index[7:3] == 5'd0;
  assign register_writable = index == 8'd0 || index == 8'd1 || index == 8'd2 || index == 8'd3 || index == 8'd6;
  assign register_access = region_registers & register_known & (~access_write | register_writable);

  // Register the request pulse
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request <= 1'b0;
    end else begin
      request <= cfg_req;
    end
  end

  // Answer register and FIT_LOW accesses at once
  assign immediate = request & ~per_tone;
  assign immediate_error = immediate & ~register_access & ~(region_fit_low & access_write);

  assign write_control = immediate & register_access & access_write & index[2:0] == 3'd0;
  assign write_proportional = immediate & register_access & access_write & index[2:0] == 3'd1;
  assign write_integral = immediate & register_access & access_write & index[2:0] == 3'd2;
  assign write_shift = immediate & register_access & access_write & index[2:0] == 3'd3;
  assign write_fit_low = immediate & access_write & (region_fit_low | (register_access & index[2:0] == 3'd6));

  // Tag the tone's next live slot, or give up after 512 slots
  assign searching = (request & per_tone) | waiting;
  assign slot_tag = searching & slot_live & slot_tone == index;
  assign timeout = searching & ~slot_tag & wait_count == 9'd511;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      waiting <= 1'b0;
      wait_count <= 9'd0;
    end else begin
      waiting <= searching & ~slot_tag & ~timeout;
      wait_count <= (searching & ~slot_tag) ? wait_count + 9'd1 : 9'd0;
    end
  end

  // Capture read data as the tagged slot passes each memory
  assign capture_state = nco_tag & ~access_write & (access_phase | access_word);
  assign capture_fit = circle_tag & ~access_write & access_fit;
  assign capture_loop = phase_tag & ~access_write & access_loop;
  assign answer_load = request | capture_state | capture_fit | capture_loop;

  always_comb begin
    if (capture_state) begin
      answer_next = access_phase ? phase_data : word_data;
    end else if (capture_fit) begin
      answer_next = region_fit_low ? fit_data[31:0] : fit_data[63:32];
    end else if (capture_loop) begin
      answer_next = loop_data;
    end else if (register_access & ~access_write) begin
      answer_next = register_data;
    end else begin
      answer_next = 32'h0000_0000;
    end
  end

  clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (answer_load),
    .test_enable (test_mode),
    .gated_clk   (answer_clk)
  );

  always_ff @(posedge answer_clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_rdata <= 32'h0000_0000;
    end else begin
      cfg_rdata <= answer_next;
    end
  end

  // Acknowledge for one cycle
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cfg_ack <= 1'b0;
      cfg_error <= 1'b0;
    end else begin
      cfg_ack <= immediate | timeout | report_tag;
      cfg_error <= immediate_error | timeout;
    end
  end

endmodule
