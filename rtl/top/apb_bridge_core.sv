// APB bridge, core side

module apb_bridge_core (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         request,
  input  logic         request_write,
  input  logic [13:0]  request_address,
  input  logic [31:0]  request_wdata,
  output logic         core_ready,
  output logic         busy,
  output logic         acknowledge,
  output logic [31:0]  response_rdata,
  output logic         response_error,
  output logic [3:0]   cfg_req,
  output logic         cfg_write,
  output logic [11:0]  cfg_addr,
  output logic [31:0]  cfg_wdata,
  input  logic [3:0]   cfg_ack,
  input  logic [127:0] cfg_rdata,
  input  logic [3:0]   cfg_error,
  output logic         register_access,
  output logic         register_write,
  output logic [7:0]   register_index,
  output logic [31:0]  register_wdata,
  input  logic [31:0]  register_rdata,
  input  logic         register_error
);

  localparam logic [3:0] REGION_TOP = 4'd14;

  typedef enum logic [1:0] {
    IDLE,
    DECODE,
    PARTITION,
    RESPOND
  } state_t;

  state_t      state;
  state_t      next_state;
  logic        top_region;
  logic        request_sync;
  logic [1:0]  lane;
  logic        accept;

  sync_2ff u_request_sync (
    .clk      (clk),
    .data_in  (request),
    .data_out (request_sync)
  );

  // Ignore a request held across a core reset until it has been withdrawn
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      core_ready <= 1'b0;
    end else if (!request_sync) begin
      core_ready <= 1'b1;
    end
  end

  assign accept = state == IDLE && core_ready && request_sync;

  // Capture the held request
  always_ff @(posedge clk) begin
    if (accept) begin
      lane <= request_address[13:12];
      cfg_write <= request_write;
      cfg_addr <= request_address[11:0];
      cfg_wdata <= request_wdata;
    end
  end

  // Decode the top's own region
  assign top_region = cfg_addr[11:8] == REGION_TOP;
  assign register_access = state == DECODE && top_region && lane == 2'd0;
  assign register_write = cfg_write;
  assign register_index = cfg_addr[7:0];
  assign register_wdata = cfg_wdata;

  // Run one access at a time
  always_comb begin
    next_state = state;
    case (state)
      IDLE: begin
        if (accept) begin
          next_state = DECODE;
        end
      end
      DECODE: begin
        if (top_region) begin
          next_state = RESPOND;
        end else begin
          next_state = PARTITION;
        end
      end
      PARTITION: begin
        if (cfg_ack[lane]) begin
          next_state = RESPOND;
        end
      end
      default: begin
        if (!request_sync) begin
          next_state = IDLE;
        end
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= IDLE;
      cfg_req <= 4'b0;
    end else begin
      state <= next_state;
      cfg_req <= 4'b0;
      if (state == DECODE && !top_region) begin
        cfg_req[lane] <= 1'b1;
      end
    end
  end

  // Hold the response
  always_ff @(posedge clk) begin
    if (state == DECODE && top_region) begin
      response_rdata <= register_access ? register_rdata : 32'd0;
      response_error <= !register_access || register_error;
    end else if (state == PARTITION && cfg_ack[lane]) begin
      response_rdata <= cfg_rdata[32*lane +: 32];
      response_error <= cfg_error[lane];
    end
  end

  // Drive the handshake levels from flops, since both cross to pclk
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= 1'b0;
      acknowledge <= 1'b0;
    end else begin
      busy <= next_state != IDLE;
      acknowledge <= next_state == RESPOND;
    end
  end

endmodule
