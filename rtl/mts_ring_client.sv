// Register ring client
module mts_ring_client (
  input  logic        clk,
  input  logic        rst,
  input  logic        core_rst,

  input  logic        ring_in_valid,
  input  logic [7:0]  ring_in_data,
  output logic        ring_out_valid,
  output logic [7:0]  ring_out_data,

  output logic        req_toggle,
  output logic        req_write,
  output logic [7:0]  req_addr,
  output logic [31:0] req_wdata,
  input  logic        ack_toggle,
  input  logic [31:0] ack_rdata
);

  localparam logic [1:0] OP_READ = 2'd0;
  localparam logic [1:0] OP_WRITE = 2'd1;
  localparam logic [1:0] OP_RESPONSE = 2'd2;

  typedef enum logic [1:0] {
    RECEIVE,
    ISSUE,
    WAIT,
    RESPOND
  } state_t;

  // Synchronize the core side
  logic ack_sync;
  logic core_rst_sync;

  mts_sync u_ack_sync (
    .clk (clk),
    .d   (ack_toggle),
    .q   (ack_sync)
  );

  mts_sync u_core_reset_sync (
    .clk (clk),
    .d   (core_rst),
    .q   (core_rst_sync)
  );

  // Register the incoming byte without reset, so that a byte sampled at the
  // edge that ends the synchronized reset is kept. Its users are all reset.
  logic       in_valid_q;
  logic [7:0] in_data_q;

  always_ff @(posedge clk) begin
    in_valid_q <= ring_in_valid;
    in_data_q <= ring_in_data;
  end

  // Count bytes within a packet
  logic [2:0] byte_index_q;
  logic       header;

  assign header = (byte_index_q == 3'd0);

  always_ff @(posedge clk) begin
    if (rst) begin
      byte_index_q <= 3'd0;
    end else if (in_valid_q) begin
      if (byte_index_q == 3'd5) begin
        byte_index_q <= 3'd0;
      end else begin
        byte_index_q <= byte_index_q + 3'd1;
      end
    end
  end

  // Decode the header
  logic [1:0] header_op;
  logic [5:0] header_hops;
  logic       header_request;
  logic       header_local;

  assign header_op = in_data_q[7:6];
  assign header_hops = in_data_q[5:0];
  assign header_request = (header_op == OP_READ) | (header_op == OP_WRITE);
  assign header_local = header_request & (header_hops == 6'd0);

  // Keep the packet's routing for its later bytes
  // A local request that arrives while the previous one is still being
  // answered breaks the ring's one-packet rule, so it is dropped unanswered.
  state_t state_q;
  logic   forward_q;
  logic   take_q;
  logic   forward_now;
  logic   take_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      forward_q <= 1'b0;
      take_q <= 1'b0;
    end else if (in_valid_q && header) begin
      forward_q <= ~header_local;
      take_q <= header_local & (state_q == RECEIVE);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst && in_valid_q && header && header_local && state_q == RECEIVE) begin
      req_write <= (header_op == OP_WRITE);
    end
  end

  assign forward_now = in_valid_q & (header ? ~header_local : forward_q);
  assign take_now = in_valid_q & ~header & take_q;

  // Collect address and write data
  logic [39:0] request_q;

  always_ff @(posedge clk) begin
    if (take_now) begin
      request_q <= {in_data_q, request_q[39:8]};
    end
  end

  assign req_addr = request_q[7:0];
  assign req_wdata = request_q[39:8];

  // Hand the request to the core and wait for its answer
  // The toggle leaves one cycle after the last byte is collected, so that
  // address and data are settled before the core can see it.
  logic       request_done;
  logic       ack_new;
  logic       error_q;
  logic [31:0] response_data_q;
  logic [2:0] response_index_q;
  logic       response_send;
  logic       ack_seen_q;

  assign request_done = take_now & (byte_index_q == 3'd5);
  assign ack_new = (ack_sync != ack_seen_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= RECEIVE;
      req_toggle <= 1'b0;
      error_q <= 1'b0;
    end else begin
      case (state_q)
        RECEIVE: begin
          if (request_done) begin
            state_q <= ISSUE;
          end
        end
        ISSUE: begin
          if (core_rst_sync) begin
            error_q <= 1'b1;
            state_q <= RESPOND;
          end else begin
            req_toggle <= ~req_toggle;
            state_q <= WAIT;
          end
        end
        WAIT: begin
          if (core_rst_sync) begin
            error_q <= 1'b1;
            state_q <= RESPOND;
          end else if (ack_new) begin
            error_q <= 1'b0;
            state_q <= RESPOND;
          end
        end
        RESPOND: begin
          if (response_send && response_index_q == 3'd5) begin
            state_q <= RECEIVE;
          end
        end
        default: begin
          state_q <= RECEIVE;
        end
      endcase
    end
  end

  // Track acknowledges
  // While either side is in reset the seen toggle follows the acknowledge,
  // so that a toggle made by the core's reset is never taken as an answer.
  always_ff @(posedge clk) begin
    if (rst || core_rst_sync) begin
      ack_seen_q <= ack_sync;
    end else if (state_q == WAIT && ack_new) begin
      ack_seen_q <= ack_sync;
    end
  end

  // Check that no answer is outstanding when a request leaves
  always_ff @(posedge clk) begin
    if (!rst && !core_rst_sync && state_q == ISSUE) begin
      assert (!ack_new);
    end
  end

  // Capture the read data
  always_ff @(posedge clk) begin
    if (state_q == ISSUE || state_q == WAIT) begin
      if (core_rst_sync) begin
        response_data_q <= '0;
      end else if (state_q == WAIT && ack_new) begin
        response_data_q <= ack_rdata;
      end
    end
  end

  // Send the response when no forwarded byte needs the output
  logic [7:0] response_byte;

  assign response_send = (state_q == RESPOND) & ~forward_now;

  always_ff @(posedge clk) begin
    if (rst) begin
      response_index_q <= 3'd0;
    end else if (response_send) begin
      if (response_index_q == 3'd5) begin
        response_index_q <= 3'd0;
      end else begin
        response_index_q <= response_index_q + 3'd1;
      end
    end
  end

  always_comb begin
    case (response_index_q)
      3'd0: response_byte = {OP_RESPONSE, 5'd0, error_q};
      3'd1: response_byte = req_addr;
      3'd2: response_byte = response_data_q[7:0];
      3'd3: response_byte = response_data_q[15:8];
      3'd4: response_byte = response_data_q[23:16];
      default: response_byte = response_data_q[31:24];
    endcase
  end

  // Drive the output byte
  logic [7:0] forward_byte;

  assign forward_byte = (header && header_request) ? {header_op, header_hops - 6'd1} : in_data_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end else if (forward_now) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= forward_byte;
    end else if (response_send) begin
      ring_out_valid <= 1'b1;
      ring_out_data <= response_byte;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data <= 8'd0;
    end
  end

endmodule
