// Result drain

module result_drain (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         full_waiting,
  input  logic         full_buffer,
  output logic         drain_start,
  output logic         drain_finish,
  output logic         drain_buffer,
  output logic [3:0]   read_request,
  output logic [8:0]   read_address,
  input  logic [127:0] read_data,
  output logic         res_valid,
  output logic [31:0]  res_data,
  output logic         res_last,
  input  logic         res_ready,
  output logic [31:0]  frames_sent
);

  // Allow six words in flight, so the stream keeps full rate across the four-cycle read latency
  // and the credit that returns a cycle after each transfer
  localparam logic [2:0] CREDITS = 3'd6;
  localparam int QUEUE_DEPTH = 5;

  logic        draining;
  logic [9:0]  word_index;
  logic        issue;
  logic        last_word;
  logic [2:0]  outstanding;
  logic        transfer;
  logic        transfer_seen;
  logic        last_seen;
  logic [2:0]  read_valid;
  logic [5:0]  read_bank;
  logic [2:0]  read_last;
  logic        arrive_valid;
  logic [32:0] arrive_entry;
  logic [QUEUE_DEPTH-1:0][32:0] queue_entry;
  logic [2:0]  queue_head;
  logic [2:0]  queue_tail;
  logic [2:0]  queue_count;
  logic        queue_empty;
  logic        output_load;
  logic        queue_pop;
  logic        queue_push;
  logic        next_valid;
  logic [32:0] next_entry;

  // Issue one read a cycle while credits last
  assign issue = draining && outstanding != CREDITS;
  assign last_word = word_index == 10'd1023;
  assign drain_finish = issue && last_word;
  assign drain_start = (!draining || drain_finish) && full_waiting;

  for (genvar bank = 0; bank < 4; bank++) begin : g_bank
    assign read_request[bank] = issue && word_index[9:8] == 2'(bank);
  end

  assign read_address = {drain_buffer, word_index[7:0]};

  // Go on to the next full buffer without a gap
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      draining <= 1'b0;
      drain_buffer <= 1'b0;
      word_index <= 10'd0;
    end else begin
      if (issue) begin
        word_index <= word_index + 10'd1;
      end
      if (drain_start) begin
        draining <= 1'b1;
        drain_buffer <= full_buffer;
      end else if (drain_finish) begin
        draining <= 1'b0;
      end
    end
  end

  // Return a credit the cycle after each transfer
  assign transfer = res_valid && res_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      transfer_seen <= 1'b0;
      last_seen <= 1'b0;
      outstanding <= 3'd0;
    end else begin
      transfer_seen <= transfer;
      last_seen <= transfer && res_last;
      outstanding <= outstanding + 3'(issue) - 3'(transfer_seen);
    end
  end

  // Track reads in flight
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_valid <= 3'b0;
    end else begin
      read_valid <= {read_valid[1:0], issue};
    end
  end

  always_ff @(posedge clk) begin
    read_bank <= {read_bank[3:0], word_index[9:8]};
    read_last <= {read_last[1:0], last_word};
  end

  assign arrive_valid = read_valid[2];
  assign arrive_entry = {read_last[2], read_data[32*read_bank[5:4] +: 32]};

  // Queue words behind the output
  assign queue_empty = queue_count == 3'd0;
  assign output_load = !res_valid || transfer;
  assign queue_pop = output_load && !queue_empty;
  assign queue_push = arrive_valid && !(output_load && queue_empty);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_head <= 3'd0;
      queue_tail <= 3'd0;
      queue_count <= 3'd0;
    end else begin
      if (queue_pop) begin
        queue_head <= queue_head == 3'(QUEUE_DEPTH - 1) ? 3'd0 : queue_head + 3'd1;
      end
      if (queue_push) begin
        queue_tail <= queue_tail == 3'(QUEUE_DEPTH - 1) ? 3'd0 : queue_tail + 3'd1;
      end
      queue_count <= queue_count + 3'(queue_push) - 3'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_entry[queue_tail] <= arrive_entry;
    end
  end

  // Drive the stream from registers
  assign next_valid = !queue_empty || arrive_valid;
  assign next_entry = queue_empty ? arrive_entry : queue_entry[queue_head];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      res_valid <= 1'b0;
      res_last <= 1'b0;
    end else if (output_load) begin
      res_valid <= next_valid;
      if (next_valid) begin
        res_last <= next_entry[32];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (output_load && next_valid) begin
      res_data <= next_entry[31:0];
    end
  end

  // Count frames sent from the registered transfer, off the res_ready input path
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      frames_sent <= 32'd0;
    end else if (last_seen) begin
      frames_sent <= frames_sent + 32'd1;
    end
  end

endmodule
