// ============================================================================
// ring_node.sv
// Register ring node with request crossing into clk
// ============================================================================

module ring_node (
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  node_id,

  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  input  logic        refuse,
  output logic        reg_req,
  output logic        reg_write,
  output logic [15:0] reg_addr,
  output logic [31:0] reg_wdata,
  input  logic        reg_done,
  input  logic [31:0] reg_rdata,
  input  logic [1:0]  reg_status
);

  localparam logic [3:0] TYPE_READ      = 4'd1;
  localparam logic [3:0] TYPE_WRITE     = 4'd2;
  localparam logic [3:0] TYPE_READ_RSP  = 4'd9;
  localparam logic [3:0] TYPE_WRITE_RSP = 4'd10;
  localparam logic [1:0] STATUS_REFUSED = 2'd1;

  typedef enum logic [1:0] {
    ROUTE_FORWARD,
    ROUTE_CONSUME,
    ROUTE_DROP
  } route_t;

  typedef enum logic [2:0] {
    RING_IDLE,
    RING_REQUEST,
    RING_WAIT,
    RING_RESPOND,
    RING_SEND
  } ring_state_t;

  typedef enum logic [1:0] {
    CORE_IDLE,
    CORE_WAIT,
    CORE_ACK
  } core_state_t;

  // --------------------------------------------------------------------------
  // Handshake and status crossings
  // --------------------------------------------------------------------------

  logic req;
  logic ack;
  logic req_clk;
  logic ack_ring;
  logic core_accepting;
  logic core_accepting_ring;

  sync_2ff #(.WIDTH(1)) u_req_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (req),
    .q     (req_clk)
  );

  sync_2ff #(.WIDTH(1)) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack),
    .q     (ack_ring)
  );

  sync_2ff #(.WIDTH(1)) u_core_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (core_accepting),
    .q     (core_accepting_ring)
  );

  // --------------------------------------------------------------------------
  // Ring side: input register and packet framing
  // --------------------------------------------------------------------------

  logic        in_valid;
  logic [15:0] in_data;
  logic [1:0]  beat;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      in_valid <= 1'b0;
      in_data  <= '0;
    end else begin
      in_valid <= ring_in_valid;
      in_data  <= ring_in_data;
    end
  end

  // A gap in the valid beats ends a packet, so framing recovers after a
  // partial packet.
  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      beat <= '0;
    end else if (in_valid) begin
      beat <= beat + 2'd1;
    end else begin
      beat <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Ring side: routing decision on the header beat
  // --------------------------------------------------------------------------

  ring_state_t ring_state;
  route_t      route;
  route_t      header_route;
  route_t      beat_route;
  logic        header_request;

  assign header_request = ((in_data[15:12] == TYPE_READ) || (in_data[15:12] == TYPE_WRITE))
                        && (in_data[11:8] == node_id);

  // Packets that meet an outgoing response, and requests for this node while
  // it still serves one, are dropped. Neither occurs while the host keeps a
  // single request outstanding.
  always_comb begin
    if (ring_state == RING_SEND) begin
      header_route = ROUTE_DROP;
    end else if (header_request && (ring_state == RING_IDLE)) begin
      header_route = ROUTE_CONSUME;
    end else if (header_request) begin
      header_route = ROUTE_DROP;
    end else begin
      header_route = ROUTE_FORWARD;
    end
  end

  // After a ring reset the input may be in the middle of a packet, so beats
  // are dropped until a cycle without one. A packet cut by the reset is then
  // dropped whole instead of leaving the node as a fragment.
  logic framed;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      framed <= 1'b0;
    end else if (!ring_in_valid) begin
      framed <= 1'b1;
    end
  end

  always_comb begin
    if (!framed) begin
      beat_route = ROUTE_DROP;
    end else if (beat == 2'd0) begin
      beat_route = header_route;
    end else begin
      beat_route = route;
    end
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      route <= ROUTE_FORWARD;
    end else if (in_valid && (beat == 2'd0)) begin
      route <= header_route;
    end
  end

  // --------------------------------------------------------------------------
  // Ring side: request fields
  // --------------------------------------------------------------------------

  // These registers are read in clk while req is high and are loaded only in
  // RING_IDLE, when req is low, so they are stable across the crossing
  // (qualified by req through u_req_sync). They have no reset on purpose:
  // a ring reset must not change them under a clk-side capture.
  logic        request_load;
  logic        request_done;
  logic        request_write;
  logic [15:0] request_addr;
  logic [31:0] request_wdata;

  assign request_load = in_valid && (beat_route == ROUTE_CONSUME);
  assign request_done = request_load && (beat == 2'd3);

  always_ff @(posedge ring_clk) begin
    if (request_load) begin
      case (beat)
        2'd0:    request_write        <= (in_data[15:12] == TYPE_WRITE);
        2'd1:    request_addr         <= in_data;
        2'd2:    request_wdata[31:16] <= in_data;
        default: request_wdata[15:0]  <= in_data;
      endcase
    end
  end

  // --------------------------------------------------------------------------
  // Ring side: request state machine
  // --------------------------------------------------------------------------

  logic [1:0]  send_beat;
  logic        response_capture;
  logic        response_refuse;
  logic [1:0]  response_status;
  logic [31:0] response_data;
  logic [1:0]  core_status;
  logic [31:0] core_rdata;

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_state <= RING_IDLE;
      req        <= 1'b0;
      send_beat  <= '0;
    end else begin
      case (ring_state)
        RING_IDLE: begin
          if (request_done && core_accepting_ring) begin
            ring_state <= RING_REQUEST;
          end else if (request_done) begin
            ring_state <= RING_RESPOND;
          end
        end

        // The previous handshake must be complete before req rises again.
        RING_REQUEST: begin
          if (!ack_ring) begin
            req        <= 1'b1;
            ring_state <= RING_WAIT;
          end
        end

        RING_WAIT: begin
          if (ack_ring) begin
            req        <= 1'b0;
            ring_state <= RING_RESPOND;
          end
        end

        RING_RESPOND: begin
          if (!in_valid) begin
            send_beat  <= '0;
            ring_state <= RING_SEND;
          end
        end

        default: begin
          send_beat <= send_beat + 2'd1;
          if (send_beat == 2'd3) begin
            ring_state <= RING_IDLE;
          end
        end
      endcase
    end
  end

  // Response fields. A request is refused without crossing when the core is
  // in reset or busy with BIST. Once req is up, only the core side answers,
  // since the ring side's view of the core reset is two ring_clk cycles old.
  assign response_capture = (ring_state == RING_WAIT) && ack_ring;
  assign response_refuse  = request_done && (ring_state == RING_IDLE) && !core_accepting_ring;

  always_ff @(posedge ring_clk) begin
    if (response_capture) begin
      response_status <= core_status;
      response_data   <= core_rdata;
    end else if (response_refuse) begin
      response_status <= STATUS_REFUSED;
      response_data   <= '0;
    end
  end

  // --------------------------------------------------------------------------
  // Ring side: output register
  // --------------------------------------------------------------------------

  logic [15:0] response_beat;
  logic [3:0]  response_type;

  assign response_type = request_write ? TYPE_WRITE_RSP : TYPE_READ_RSP;

  always_comb begin
    case (send_beat)
      2'd0:    response_beat = {response_type, node_id, 6'd0, response_status};
      2'd1:    response_beat = request_addr;
      2'd2:    response_beat = response_data[31:16];
      default: response_beat = response_data[15:0];
    endcase
  end

  always_ff @(posedge ring_clk or negedge ring_rst_n) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else if (ring_state == RING_SEND) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= response_beat;
    end else begin
      ring_out_valid <= in_valid && (beat_route == ROUTE_FORWARD);
      ring_out_data  <= in_data;
    end
  end

  // --------------------------------------------------------------------------
  // Core side: reset and refuse state for the ring
  // --------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_accepting <= 1'b0;
    end else begin
      core_accepting <= !refuse;
    end
  end

  // --------------------------------------------------------------------------
  // Core side: request state machine
  // --------------------------------------------------------------------------

  // A request whose req falls before reg_done (ring reset) is lost: its
  // response is discarded so that it cannot answer a later request.
  core_state_t core_state;
  logic        request_lost;

  // A request whose req is already up when the core leaves reset met the
  // reset, and the core side may have taken it before. It is answered with
  // status 1 and not issued, and a request is taken only after req has been
  // seen low since the reset. req_clk is the synchronizer's reset value for
  // the first two cycles, so it is looked at from the third cycle on.
  logic [1:0]  req_sync_fill;
  logic        req_seen_low;
  logic        request_stale;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      req_sync_fill <= '0;
      req_seen_low  <= 1'b0;
    end else begin
      req_sync_fill <= {req_sync_fill[0], 1'b1};
      if (req_sync_fill[1] && !req_clk) begin
        req_seen_low <= 1'b1;
      end
    end
  end

  logic request_take;

  assign request_take  = (core_state == CORE_IDLE) && req_seen_low && req_clk;
  assign request_stale = (core_state == CORE_IDLE) && req_sync_fill[1] && !req_seen_low && req_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_state   <= CORE_IDLE;
      reg_req      <= 1'b0;
      ack          <= 1'b0;
      request_lost <= 1'b0;
    end else begin
      reg_req <= 1'b0;
      case (core_state)
        CORE_IDLE: begin
          request_lost <= 1'b0;
          if ((request_take && refuse) || request_stale) begin
            ack        <= 1'b1;
            core_state <= CORE_ACK;
          end else if (request_take) begin
            reg_req    <= 1'b1;
            core_state <= CORE_WAIT;
          end
        end

        CORE_WAIT: begin
          if (!req_clk) begin
            request_lost <= 1'b1;
          end
          if (reg_done && (request_lost || !req_clk)) begin
            core_state <= CORE_IDLE;
          end else if (reg_done) begin
            ack        <= 1'b1;
            core_state <= CORE_ACK;
          end
        end

        default: begin
          if (!req_clk) begin
            ack        <= 1'b0;
            core_state <= CORE_IDLE;
          end
        end
      endcase
    end
  end

  // Request fields cross here, qualified by req_clk (see request fields).

  always_ff @(posedge clk) begin
    if (request_take) begin
      reg_write <= request_write;
      reg_addr  <= request_addr;
      reg_wdata <= request_wdata;
    end
  end

  // Response fields are held while ack is high and read in ring_clk after
  // ack_ring rises. They have no reset, so a core reset cannot change them
  // under that capture.
  always_ff @(posedge clk) begin
    if ((request_take && refuse) || request_stale) begin
      core_status <= STATUS_REFUSED;
      core_rdata  <= '0;
    end else if ((core_state == CORE_WAIT) && reg_done) begin
      core_status <= reg_status;
      core_rdata  <= reg_rdata;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Each check fires only on a known 1, so that unknown values before the
  // first reset edge do not stop a four-state simulation.

  request_stable_while_req : assert property (@(posedge ring_clk)
    ((req && request_load) !== 1'b1));

  done_only_when_waiting : assert property (@(posedge clk)
    ((reg_done && (core_state != CORE_WAIT)) !== 1'b1));

endmodule
