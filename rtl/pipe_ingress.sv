module pipe_ingress
  import shp_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 init_done,
  input  logic                 bist_active,

  // partition port
  input  logic                 desc_valid,
  input  logic [DESC_W-1:0]    desc_data,
  output logic                 desc_ready,

  // lane new queues, which always have room for what ingress sends
  output logic [LANES-1:0]     lane_valid,
  output logic [DESC_W-1:0]    lane_desc,
  input  logic [LANES-1:0][NEW_COUNT_W-1:0] lane_count,

  // calendar reservations handed back by the lanes
  input  logic [LANES-1:0]     credit_return,

  // status
  output logic [31:0]          drop_count,
  output logic [9:0]           reserved
);

  // bits 127:99 are reserved and zero at the input, so only 98:0 are carried
  localparam int KEEP_W     = TUNNEL_LSB + TUNNEL_W;
  localparam int LANE_W     = $clog2(LANES);
  localparam int CREDIT_W   = $clog2(LANES + 1);
  localparam int SERVED     = ENDPOINTS_PER_LANE * LANES;

  localparam logic [NEW_COUNT_W-1:0] NEW_LIMIT     = NEW_COUNT_W'(NEW_QUEUE_DEPTH - 2);
  localparam logic [9:0]             RESERVE_LIMIT = 10'(CAL_ENTRIES - 1);

  logic [DESC_W-1:KEEP_W] unused_reserved;
  logic                   in_valid_q;
  logic [KEEP_W-1:0]      in_desc_q;

  logic [TUNNEL_W-1:0]    tunnel;
  logic                   served;
  logic [LANE_W-1:0]      lane_number;
  logic [LANES-1:0]       steer_lane;
  logic                   take;
  logic                   drop;

  logic [LANES-1:0]       credit_q;
  logic [CREDIT_W-1:0]    credits;
  logic [LANES-1:0]       lane_room;
  logic                   queue_room;
  logic                   reserve_room;

  assign unused_reserved = desc_data[DESC_W-1:KEEP_W];

  // input register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid_q <= 1'b0;
    end else begin
      in_valid_q <= desc_valid && desc_ready;
    end
  end

  // the data register loads every cycle, so the port sees no enable logic
  always_ff @(posedge clk) begin
    in_desc_q <= desc_data[KEEP_W-1:0];
  end

  // steering
  assign tunnel      = in_desc_q[TUNNEL_LSB +: TUNNEL_W];
  assign served      = ({1'b0, tunnel} < (TUNNEL_W + 1)'(SERVED));
  assign lane_number = LANE_W'(tunnel % TUNNEL_W'(LANES));
  assign take        = in_valid_q && served;
  assign drop        = in_valid_q && !served;

  for (genvar l = 0; l < LANES; l++) begin : g_steer
    assign steer_lane[l] = (lane_number == LANE_W'(l));
  end

  // each descriptor goes straight to its lane's new queue, so a full lane holds up no other lane's descriptors
  assign lane_valid = steer_lane & {LANES{take}};
  assign lane_desc  = {{(DESC_W - KEEP_W){1'b0}}, in_desc_q};

  // reservations; returns are registered first, so they count one cycle late
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
    end else begin
      credit_q <= credit_return;
    end
  end

  always_comb begin
    credits = '0;
    for (int l = 0; l < LANES; l++) begin
      credits = credits + CREDIT_W'(credit_q[l]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved <= '0;
    end else begin
      reserved <= reserved + 10'(take) - 10'(credits);
    end
  end

  // unserved tunnels, saturating
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (drop && (drop_count != '1)) begin
      drop_count <= drop_count + 1'b1;
    end
  end

  // Ready is a register, so every lane's new queue must have room for the descriptor in the input register if it is
  // that lane's, and for two more of unknown lane: one that a high ready can still let in and the one that the new
  // ready admits. The reservations count the second only while ready is high, so the last one can be taken after a
  // pause.
  for (genvar l = 0; l < LANES; l++) begin : g_room
    assign lane_room[l] = (lane_count[l] + NEW_COUNT_W'(take && steer_lane[l])) <= NEW_LIMIT;
  end

  assign queue_room   = &lane_room;
  assign reserve_room = (reserved + 10'(in_valid_q) + 10'(desc_ready)) <= RESERVE_LIMIT;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      desc_ready <= 1'b0;
    end else begin
      desc_ready <= queue_room && reserve_room && init_done && !bist_active;
    end
  end

endmodule
