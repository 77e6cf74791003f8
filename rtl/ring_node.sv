module ring_node
  import shp_pkg::*;
(
  input  logic                   ring_clk,
  input  logic                   ring_rst_n,
  input  logic                   core_clk,
  input  logic                   core_rst_n,

  // ring, ring_clk
  input  logic                   ring_in_valid,
  input  logic [RING_W-1:0]      ring_in_data,
  output logic                   ring_out_valid,
  output logic [RING_W-1:0]      ring_out_data,

  // register access, core_clk; acc_valid stays high until acc_done
  output logic                   acc_valid,
  output logic                   acc_write,
  output logic [RING_ADDR_W-1:0] acc_addr,
  output logic [REC_W-1:0]       acc_wdata,
  input  logic                   acc_done,
  input  logic                   acc_error,
  input  logic [REC_W-1:0]       acc_rdata
);

  typedef enum logic [2:0] {
    RING_IDLE,
    RING_TAKE,
    RING_WAIT,
    RING_REQUEST,
    RING_RESPOND
  } ring_state_t;

  ring_state_t            state_q;
  logic [2:0]             in_flit_q;
  logic [2:0]             out_flit_q;
  logic                   swallow_q;
  logic                   request_q;
  logic                   write_q;
  logic [RING_ADDR_W-1:0] addr_q;
  logic [REC_W-1:0]       data_q;
  logic                   response_error_q;
  logic [REC_W-1:0]       response_q;
  logic                   ack_sync;

  logic                   in_header;
  logic [2:0]             in_hop;
  logic                   in_request;
  logic                   in_own;
  logic [RING_W-1:0]      forward_flit;
  logic [RING_W-1:0]      response_flit;

  logic                   request_sync;
  logic                   ack_q;
  logic                   stale_q;
  logic                   held_error;
  logic [REC_W-1:0]       held_rdata;
  logic                   access_start;

  // incoming packet
  assign in_header  = ring_in_valid && (in_flit_q == 3'd0);
  assign in_hop     = ring_in_data[15:13];
  assign in_request = in_header && !ring_in_data[12];
  assign in_own     = in_request && (in_hop == 3'd0);

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      in_flit_q <= 3'd0;
      swallow_q <= 1'b0;
    end else begin
      if (!ring_in_valid || (in_flit_q == 3'd5)) begin
        in_flit_q <= 3'd0;
      end else begin
        in_flit_q <= in_flit_q + 3'd1;
      end
      if (in_own) begin
        swallow_q <= 1'b1;
      end else if (!ring_in_valid || (in_flit_q == 3'd5)) begin
        swallow_q <= 1'b0;
      end
    end
  end

  // own request and response
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      state_q    <= RING_IDLE;
      out_flit_q <= 3'd0;
      request_q  <= 1'b0;
    end else begin
      case (state_q)
        RING_IDLE: begin
          if (in_own) begin
            state_q <= RING_TAKE;
          end
        end
        RING_TAKE: begin
          if (!ring_in_valid) begin
            state_q <= RING_IDLE;
          end else if (in_flit_q == 3'd5) begin
            state_q <= RING_WAIT;
          end
        end
        // the acknowledge of the previous packet must have fallen
        RING_WAIT: begin
          if (!ack_sync) begin
            state_q   <= RING_REQUEST;
            request_q <= 1'b1;
          end
        end
        // The request falls with the acknowledge, so that a core reset during the response cannot
        // take the answered request for a new one.
        RING_REQUEST: begin
          if (ack_sync) begin
            state_q    <= RING_RESPOND;
            out_flit_q <= 3'd0;
            request_q  <= 1'b0;
          end
        end
        RING_RESPOND: begin
          out_flit_q <= out_flit_q + 3'd1;
          if (out_flit_q == 3'd5) begin
            state_q <= RING_IDLE;
          end
        end
        default: begin
          state_q <= RING_IDLE;
        end
      endcase
    end
  end

  // held while request_q is high, for the core side to copy
  always_ff @(posedge ring_clk) begin
    if ((state_q == RING_IDLE) && in_own) begin
      write_q <= ring_in_data[11];
    end
    if ((state_q == RING_TAKE) && ring_in_valid) begin
      if (in_flit_q == 3'd1) begin
        addr_q <= ring_in_data;
      end else begin
        data_q <= {data_q[REC_W-RING_W-1:0], ring_in_data};
      end
    end
  end

  // a write or an unmapped address answers zero
  always_ff @(posedge ring_clk) begin
    if ((state_q == RING_REQUEST) && ack_sync) begin
      response_error_q <= held_error;
      response_q       <= (write_q || held_error) ? '0 : held_rdata;
    end
  end

  // outgoing flits
  always_comb begin
    forward_flit = ring_in_data;
    if (in_request && (in_hop != 3'd0)) begin
      forward_flit[15:13] = in_hop - 3'd1;
    end
  end

  always_comb begin
    case (out_flit_q)
      3'd0:    response_flit = {3'd0, 1'b1, write_q, response_error_q, 10'd0};
      3'd1:    response_flit = addr_q;
      3'd2:    response_flit = response_q[63:48];
      3'd3:    response_flit = response_q[47:32];
      3'd4:    response_flit = response_q[31:16];
      default: response_flit = response_q[15:0];
    endcase
  end

  // own requests are not passed on, nor requests that arrive while this node is busy
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end else if (state_q == RING_RESPOND) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= response_flit;
    end else if (ring_in_valid && !in_own && !swallow_q) begin
      ring_out_valid <= 1'b1;
      ring_out_data  <= forward_flit;
    end else begin
      ring_out_valid <= 1'b0;
      ring_out_data  <= '0;
    end
  end

  // handshake
  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (core_clk),
    .rst_n (1'b1),
    .d     (request_q),
    .q     (request_sync)
  );

  sync_2ff #(
    .WIDTH       (1),
    .RESET_VALUE (1'b0)
  ) u_ack_sync (
    .clk   (ring_clk),
    .rst_n (ring_rst_n),
    .d     (ack_q),
    .q     (ack_sync)
  );

  // core side
  assign access_start = request_sync && !acc_valid && !ack_q;

  // An access whose request fell while it ran (a ring reset) is completed but not acknowledged,
  // because the ring side may already have raised the request of its next packet.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      acc_valid <= 1'b0;
      stale_q   <= 1'b0;
      acc_write <= 1'b0;
      acc_addr  <= '0;
    end else begin
      if (access_start) begin
        acc_valid <= 1'b1;
        stale_q   <= 1'b0;
        acc_write <= write_q;
        acc_addr  <= addr_q;
      end else if (acc_valid) begin
        if (!request_sync) begin
          stale_q <= 1'b1;
        end
        if (acc_done) begin
          acc_valid <= 1'b0;
        end
      end
    end
  end

  // The acknowledge falls only with the request and is kept through a core reset, so that the reset cannot take an
  // answered request for a new one before the ring side has seen the acknowledge. The request's synchronizer has no
  // core reset for the same reason; the ring reset clears the request itself.
  always_ff @(posedge core_clk) begin
    if (!request_sync) begin
      ack_q <= 1'b0;
    end else if (core_rst_n && acc_valid && acc_done && !stale_q) begin
      ack_q <= 1'b1;
    end
  end

  // left without reset because the ring side may still be taking the response during a core reset
  always_ff @(posedge core_clk) begin
    if (access_start) begin
      acc_wdata <= data_q;
    end
    if (acc_valid && acc_done) begin
      held_error <= acc_error;
      held_rdata <= acc_rdata;
    end
  end

endmodule
