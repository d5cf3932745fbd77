// APB bridge, pclk side

module apb_bridge_slave (
  input  logic        pclk,
  input  logic        reset_n,
  input  logic        test_mode,
  input  logic        apb_psel,
  input  logic        apb_penable,
  input  logic        apb_pwrite,
  input  logic [15:0] apb_paddr,
  input  logic [31:0] apb_pwdata,
  output logic [31:0] apb_prdata,
  output logic        apb_pready,
  output logic        apb_pslverr,
  output logic        request,
  output logic        request_write,
  output logic [13:0] request_address,
  output logic [31:0] request_wdata,
  input  logic        core_ready,
  input  logic        busy,
  input  logic        acknowledge,
  input  logic [31:0] response_rdata,
  input  logic        response_error
);

  typedef enum logic [1:0] {
    IDLE,
    WAIT,
    OWN,
    DONE
  } state_t;

  state_t state;
  logic   core_ready_sync;
  logic   busy_sync;
  logic   acknowledge_sync;
  logic   pending;
  logic   launch;
  logic   refuse;
  logic   complete;
  logic   hold_clk;

  sync_2ff u_ready_sync (
    .clk      (pclk),
    .data_in  (core_ready),
    .data_out (core_ready_sync)
  );

  sync_2ff u_busy_sync (
    .clk      (pclk),
    .data_in  (busy),
    .data_out (busy_sync)
  );

  sync_2ff u_acknowledge_sync (
    .clk      (pclk),
    .data_in  (acknowledge),
    .data_out (acknowledge_sync)
  );

  // Launch into an idle core, refuse while it is in reset
  // An access whose setup phase fell inside the presetn release is taken up in its access phase.
  assign pending = reset_n && ((state == IDLE && apb_psel) || state == WAIT);
  assign launch = pending && core_ready_sync && !request && !busy_sync && !acknowledge_sync;
  assign refuse = (pending || state == OWN) && !core_ready_sync;
  assign complete = state == OWN && core_ready_sync && acknowledge_sync;

  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (refuse) begin
            state <= DONE;
          end else if (launch) begin
            state <= OWN;
          end else if (pending) begin
            state <= WAIT;
          end
        end
        WAIT: begin
          if (refuse) begin
            state <= DONE;
          end else if (launch) begin
            state <= OWN;
          end
        end
        OWN: begin
          if (refuse || complete) begin
            state <= DONE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // Keep the request out of presetn, so an access that the core has taken always finishes its handshake
  always_ff @(posedge pclk) begin
    if (!core_ready_sync) begin
      request <= 1'b0;
    end else if (launch) begin
      request <= 1'b1;
    end else if (acknowledge_sync) begin
      request <= 1'b0;
    end
  end

  // Clock the held request on launch
  clock_gate u_hold_gate (
    .clk         (pclk),
    .enable      (launch),
    .test_enable (test_mode),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    request_write <= apb_pwrite;
    request_address <= apb_paddr[15:2];
    request_wdata <= apb_pwdata;
  end

  // Answer from registers
  always_ff @(posedge pclk) begin
    if (!reset_n) begin
      apb_pready <= 1'b0;
      apb_pslverr <= 1'b0;
      apb_prdata <= 32'd0;
    end else begin
      apb_pready <= refuse || complete;
      apb_pslverr <= refuse || (complete && response_error);
      if (complete) begin
        apb_prdata <= response_rdata;
      end
    end
  end

endmodule
