// Memory BIST controller

module mbist_controller (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic        mbist_en,
  input  logic [3:0]  buffer_fail,
  input  logic [15:0] engine_fail,
  output logic        bist_en,
  output logic [8:0]  bist_addr,
  output logic        bist_write,
  output logic        bist_read,
  output logic [1:0]  bist_pattern,
  output logic        bist_compare,
  output logic        mbist_done,
  output logic        mbist_fail,
  output logic [31:0] mbist_status
);

  // Wait this long after the last read so every partition's sticky fail bits have taken its compare
  localparam logic [3:0] FLUSH_CYCLES = 4'd8;

  localparam logic [8:0] LAST_ADDRESS = 9'd511;
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  typedef enum logic [2:0] {
    IDLE,
    LEAD,
    RUN,
    FLUSH,
    TRAIL
  } state_t;

  state_t      state;
  logic        mbist_en_sync;
  logic        mbist_en_seen;
  logic        start;
  logic        controller_clk;
  logic [8:0]  address;
  logic [2:0]  element;
  logic        second_operation;
  logic        background;
  logic [3:0]  wait_count;
  logic        descending;
  logic        operation_read;
  logic        operation_value;
  logic        element_done;
  logic        address_end;
  logic [19:0] macro_fail;

  // Detect the rising edge of mbist_en
  sync_2ff u_enable_sync (
    .clk      (clk),
    .data_in  (mbist_en),
    .data_out (mbist_en_sync)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      mbist_en_seen <= 1'b0;
    end else begin
      mbist_en_seen <= mbist_en_sync;
    end
  end

  assign start = mbist_en_sync && !mbist_en_seen;

  // Gate the clock between runs
  clock_gate u_controller_gate (
    .clk         (clk),
    .enable      (state != IDLE || start || !reset_n),
    .test_enable (test_mode),
    .gated_clk   (controller_clk)
  );

  // Decode the March C- element: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0
  assign descending = element == 3'd3 || element == 3'd4;
  assign operation_read = element == LAST_ELEMENT || (element != 3'd0 && !second_operation);
  assign operation_value = operation_read ? (element == 3'd2 || element == 3'd4) : (element == 3'd1 || element == 3'd3);
  assign element_done = element == 3'd0 || element == LAST_ELEMENT || second_operation;
  assign address_end = descending ? address == 9'd0 : address == LAST_ADDRESS;

  // Sequence the run
  always_ff @(posedge controller_clk) begin
    if (!reset_n) begin
      state <= IDLE;
      bist_en <= 1'b0;
      bist_read <= 1'b0;
      bist_write <= 1'b0;
      bist_compare <= 1'b0;
      wait_count <= 4'd0;
    end else begin
      bist_read <= 1'b0;
      bist_write <= 1'b0;
      bist_compare <= 1'b0;
      case (state)
        IDLE: begin
          if (start) begin
            state <= LEAD;
          end
        end
        LEAD: begin
          bist_en <= 1'b1;
          state <= RUN;
        end
        RUN: begin
          bist_read <= operation_read;
          bist_write <= !operation_read;
          bist_compare <= operation_read;
          if (element_done && address_end && element == LAST_ELEMENT && background) begin
            state <= FLUSH;
          end
        end
        FLUSH: begin
          wait_count <= wait_count + 4'd1;
          if (wait_count == FLUSH_CYCLES - 4'd1) begin
            bist_en <= 1'b0;
            state <= TRAIL;
          end
        end
        default: begin
          wait_count <= 4'd0;
          state <= IDLE;
        end
      endcase
    end
  end

  // Step through the March, checkerboard background first
  always_ff @(posedge controller_clk) begin
    if (state != RUN) begin
      element <= 3'd0;
      second_operation <= 1'b0;
      background <= 1'b0;
      address <= 9'd0;
    end else if (!element_done) begin
      second_operation <= 1'b1;
    end else begin
      second_operation <= 1'b0;
      if (!address_end) begin
        address <= descending ? address - 9'd1 : address + 9'd1;
      end else if (element != LAST_ELEMENT) begin
        element <= element + 3'd1;
        address <= (element == 3'd2 || element == 3'd3) ? LAST_ADDRESS : 9'd0;
      end else begin
        element <= 3'd0;
        background <= 1'b1;
        address <= 9'd0;
      end
    end
  end

  // Select the data pattern: 0 zeros, 1 ones, 2 0x5555, 3 0xAAAA
  always_ff @(posedge controller_clk) begin
    bist_addr <= address;
    bist_pattern <= {!background, operation_value};
  end

  // Latch the result
  assign macro_fail = {engine_fail, buffer_fail};

  always_ff @(posedge controller_clk) begin
    if (!reset_n || start) begin
      mbist_done <= 1'b0;
      mbist_fail <= 1'b0;
      mbist_status <= 32'd0;
    end else if (state == FLUSH && wait_count == FLUSH_CYCLES - 4'd1) begin
      mbist_done <= 1'b1;
      mbist_fail <= macro_fail != 20'd0;
      mbist_status <= {1'b1, macro_fail != 20'd0, 10'd0, macro_fail};
    end
  end

endmodule
