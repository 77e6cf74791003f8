module cal_out_queue
  import shp_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  scan_en,

  input  logic                  push,
  input  logic [DESC_W-1:0]     push_desc,
  input  logic                  push_again,

  output logic [LANES:0]        head_lane,
  output logic [DESC_W-1:0]     head_desc,
  input  logic                  pop,

  output logic [1:0]            count,
  output logic                  again_held
);

  localparam int DATA_W = DESC_W;

  logic [DATA_W-1:0] push_data;
  logic [LANES:0]    push_lane;
  logic [LANES:0]    head_lane_q;
  logic [DATA_W-1:0] head_data_q;
  logic [LANES:0]    spare0_lane_q;
  logic [DATA_W-1:0] spare0_data_q;
  logic [LANES:0]    spare1_lane_q;
  logic [DATA_W-1:0] spare1_data_q;
  logic [1:0]        spare_count_q;
  logic [1:0]        count_q;
  logic              head_open;
  logic              from_spare;
  logic              push_to_head;
  logic              push_to_spare;
  logic              head_load;
  logic              spare0_load;
  logic              spare1_load;
  logic              head_clk;
  logic              spare0_clk;
  logic              spare1_clk;
  logic [TUNNEL_W-1:0] push_tunnel;

  // an entry with laps left goes back to the calendar, shown as one more lane
  assign push_data   = push_desc;
  assign push_tunnel = push_desc[TUNNEL_LSB +: TUNNEL_W];
  assign push_lane   = push_again ? (LANES + 1)'(1) << LANES : (LANES + 1)'(1) << (push_tunnel % TUNNEL_W'(LANES));

  // the head is the port register, two spares behind it
  assign head_open     = (head_lane_q == '0) || pop;
  assign from_spare    = head_open && (spare_count_q != 2'd0);
  assign push_to_head  = push && head_open && (spare_count_q == 2'd0);
  assign push_to_spare = push && !push_to_head;
  assign head_load     = from_spare || push_to_head;
  assign spare0_load   = (from_spare && ((spare_count_q == 2'd2) || push))
                      || (push_to_spare && (spare_count_q == 2'd0));
  assign spare1_load   = push_to_spare && (spare_count_q == (from_spare ? 2'd2 : 2'd1));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_lane_q <= '0;
    end else if (head_load) begin
      head_lane_q <= from_spare ? spare0_lane_q : push_lane;
    end else if (pop) begin
      head_lane_q <= '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      spare_count_q <= 2'd0;
      count_q       <= 2'd0;
    end else begin
      spare_count_q <= spare_count_q - 2'(from_spare) + 2'(push_to_spare);
      count_q       <= count_q - 2'(pop) + 2'(push);
    end
  end

  clock_gate u_head_gate (
    .clk     (clk),
    .enable  (head_load),
    .test_en (scan_en),
    .gclk    (head_clk)
  );

  clock_gate u_spare0_gate (
    .clk     (clk),
    .enable  (spare0_load),
    .test_en (scan_en),
    .gclk    (spare0_clk)
  );

  clock_gate u_spare1_gate (
    .clk     (clk),
    .enable  (spare1_load),
    .test_en (scan_en),
    .gclk    (spare1_clk)
  );

  always_ff @(posedge head_clk) begin
    head_data_q <= from_spare ? spare0_data_q : push_data;
  end

  always_ff @(posedge spare0_clk) begin
    spare0_lane_q <= (from_spare && (spare_count_q == 2'd2)) ? spare1_lane_q : push_lane;
    spare0_data_q <= (from_spare && (spare_count_q == 2'd2)) ? spare1_data_q : push_data;
  end

  always_ff @(posedge spare1_clk) begin
    spare1_lane_q <= push_lane;
    spare1_data_q <= push_data;
  end

  assign head_lane     = head_lane_q;
  assign head_desc     = head_data_q;
  assign count         = count_q;
  assign again_held    = head_lane_q[LANES]
                      || ((spare_count_q != 2'd0) && spare0_lane_q[LANES])
                      || ((spare_count_q == 2'd2) && spare1_lane_q[LANES]);

endmodule
