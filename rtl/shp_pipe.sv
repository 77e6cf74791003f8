module shp_pipe
  import shp_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   core_clk,
  input  logic                   ring_clk,
  input  logic                   core_rst_n,
  input  logic                   ring_rst_n,

  // north edge
  input  logic                   desc_valid,
  output logic                   desc_ready,
  input  logic [DESC_W-1:0]      desc_data,

  // south edge
  output logic                   rel_valid,
  input  logic                   rel_ready,
  output logic [DESC_W-1:0]      rel_data,

  output logic                   chg_valid,
  input  logic                   chg_ready,
  output logic [TENANT_W-1:0]    chg_tenant,
  output logic [LENGTH_W-1:0]    chg_bytes,

  input  logic                   ovl_valid,
  input  logic [TENANT_W-1:0]    ovl_tenant,
  input  logic                   ovl_over,

  input  logic                   bist_active,
  input  logic                   bist_valid,
  input  logic                   bist_write,
  input  logic [BIST_ADDR_W-1:0] bist_addr,
  input  logic                   bist_data,

  input  logic                   ring_in_valid,
  input  logic [RING_W-1:0]      ring_in_data,
  output logic                   ring_out_valid,
  output logic [RING_W-1:0]      ring_out_data,

  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [3:0]             scan_in,
  output logic [3:0]             scan_out
);

  logic                             rst_port_q;
  logic [LANES-1:0]                 rst_lane_q;
  logic                             rst_calendar_q;
  logic                             rst_node_q;
  logic                             rst_local_q;
  logic                             ring_rst_q;

  logic                             unit_scan_en;
  logic [3:0]                       unused_scan_in;
  logic [19:0]                      now_q;
  logic                             init_done_q;

  logic                             ovl_valid_q;
  logic [TENANT_W-1:0]              ovl_tenant_q;
  logic                             ovl_over_q;

  logic                             bist_active_q;
  logic                             bist_hold_q;
  logic                             bist_valid_q;
  logic                             bist_write_q;
  logic [BIST_ADDR_W-1:0]           bist_addr_q;
  logic                             bist_data_q;

  logic                             ring_in_valid_q;
  logic [RING_W-1:0]                ring_in_data_q;
  logic                             node_out_valid;
  logic [RING_W-1:0]                node_out_data;

  logic [LANES-1:0]                 new_valid;
  logic [DESC_W-1:0]                new_desc;
  logic [LANES-1:0][NEW_COUNT_W-1:0] new_count;
  logic [LANES-1:0]                 lane_busy;
  logic [LANES-1:0]                 credit_return;

  logic [LANES-1:0]                 defer_valid;
  logic [LANES-1:0][DESC_W-1:0]     defer_desc;
  logic [LANES-1:0][29:0]           defer_delay;
  logic [LANES-1:0]                 defer_urgent;
  logic [LANES-1:0]                 defer_ready;

  logic [LANES-1:0]                 reins_valid;
  logic [DESC_W-1:0]                reins_desc;
  logic [LANES-1:0]                 reins_ready;

  logic [LANES-1:0]                 lane_rel_valid;
  logic [LANES-1:0][DESC_W-1:0]     lane_rel_desc;
  logic [LANES-1:0]                 lane_rel_ready;

  logic [LANES-1:0]                 cfg_req;
  logic                             cfg_write;
  logic [8:0]                       cfg_endpoint;
  logic [19:0]                      cfg_wdata;
  logic [LANES-1:0]                 cfg_ack;
  logic [LANES-1:0][REC_W-1:0]      cfg_rdata;

  logic [LANES-1:0]                 lane_init_done;
  logic                             calendar_init_done;
  logic [LANES-1:0][1:0]            lane_bist_fail;
  logic [2:0]                       calendar_bist_fail;
  logic [31:0]                      drop_count;
  logic [9:0]                       reserved;
  logic [9:0]                       calendar_used;

  // Core reset, registered at the port. Ingress and release take it from there so that their ports stop a cycle
  // sooner, the other units through a copy each.
  always_ff @(posedge core_clk) begin
    rst_port_q     <= core_rst_n;
    rst_lane_q     <= {LANES{rst_port_q}};
    rst_calendar_q <= rst_port_q;
    rst_node_q     <= rst_port_q;
    rst_local_q    <= rst_port_q;
  end

  always_ff @(posedge ring_clk) begin
    ring_rst_q <= ring_rst_n;
  end

  // test controls; scan_in is unused until the chains are stitched
  assign unit_scan_en   = scan_en || test_mode;
  assign unused_scan_in = scan_in;
  assign scan_out       = '0;

  // time base
  always_ff @(posedge core_clk) begin
    if (!rst_local_q) begin
      now_q <= '0;
    end else begin
      now_q <= now_q + 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!rst_local_q) begin
      init_done_q <= 1'b0;
    end else begin
      init_done_q <= (&lane_init_done) && calendar_init_done;
    end
  end

  // port registers
  always_ff @(posedge core_clk) begin
    if (!rst_local_q) begin
      ovl_valid_q   <= 1'b0;
      bist_active_q <= 1'b0;
      bist_valid_q  <= 1'b0;
    end else begin
      ovl_valid_q   <= ovl_valid;
      bist_active_q <= bist_active;
      bist_valid_q  <= bist_valid;
    end
  end

  // The memory test leaves test data in every SRAM, so the ports stay quiet from its start until the next core reset.
  always_ff @(posedge core_clk) begin
    if (!rst_port_q) begin
      bist_hold_q <= 1'b0;
    end else if (bist_active) begin
      bist_hold_q <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    ovl_tenant_q <= ovl_tenant;
    ovl_over_q   <= ovl_over;
    bist_write_q <= bist_write;
    bist_addr_q  <= bist_addr;
    bist_data_q  <= bist_data;
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_q) begin
      ring_in_valid_q <= 1'b0;
      ring_out_valid  <= 1'b0;
    end else begin
      ring_in_valid_q <= ring_in_valid;
      ring_out_valid  <= node_out_valid;
    end
  end

  always_ff @(posedge ring_clk) begin
    ring_in_data_q <= ring_in_data;
    ring_out_data  <= node_out_data;
  end

  // ingress
  pipe_ingress #(
    .LANES (LANES)
  ) u_ingress (
    .clk           (core_clk),
    .rst_n         (rst_port_q),
    .init_done     (init_done_q),
    .bist_active   (bist_hold_q),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_ready    (desc_ready),
    .lane_valid    (new_valid),
    .lane_desc     (new_desc),
    .lane_count    (new_count),
    .credit_return (credit_return),
    .drop_count    (drop_count),
    .reserved      (reserved)
  );

  // a lane whose new queue holds three or more asks the release arbiter for priority
  for (genvar l = 0; l < LANES; l++) begin : g_busy
    assign lane_busy[l] = (new_count[l] >= NEW_COUNT_W'(3));
  end

  // lanes
  for (genvar l = 0; l < LANES; l++) begin : g_lane
    shp_lane #(
      .LANES   (LANES),
      .LANE_ID (l)
    ) u_lane (
      .clk            (core_clk),
      .rst_n          (rst_lane_q[l]),
      .scan_en        (unit_scan_en),
      .now            (now_q),
      .init_done      (lane_init_done[l]),
      .new_valid      (new_valid[l]),
      .new_desc       (new_desc),
      .new_count      (new_count[l]),
      .reins_valid    (reins_valid[l]),
      .reins_desc     (reins_desc),
      .reins_ready    (reins_ready[l]),
      .defer_valid    (defer_valid[l]),
      .defer_desc     (defer_desc[l]),
      .defer_delay    (defer_delay[l]),
      .defer_urgent   (defer_urgent[l]),
      .defer_ready    (defer_ready[l]),
      .rel_valid      (lane_rel_valid[l]),
      .rel_desc       (lane_rel_desc[l]),
      .rel_ready      (lane_rel_ready[l]),
      .credit_return  (credit_return[l]),
      .cfg_req        (cfg_req[l]),
      .cfg_write      (cfg_write),
      .cfg_endpoint   (cfg_endpoint),
      .cfg_wdata      (cfg_wdata),
      .cfg_ack        (cfg_ack[l]),
      .cfg_rdata      (cfg_rdata[l]),
      .bist_active    (bist_active_q),
      .bist_valid     (bist_valid_q),
      .bist_write     (bist_write_q),
      .bist_addr      (bist_addr_q),
      .bist_data      (bist_data_q),
      .bist_fail      (lane_bist_fail[l])
    );
  end

  // calendar
  shp_calendar #(
    .LANES (LANES)
  ) u_calendar (
    .clk          (core_clk),
    .rst_n        (rst_calendar_q),
    .scan_en      (unit_scan_en),
    .now          (now_q),
    .init_done    (calendar_init_done),
    .ins_valid    (defer_valid),
    .ins_desc     (defer_desc),
    .ins_delay    (defer_delay),
    .ins_urgent   (defer_urgent),
    .ins_ready    (defer_ready),
    .ext_valid    (reins_valid),
    .ext_desc     (reins_desc),
    .ext_ready    (reins_ready),
    .used         (calendar_used),
    .bist_active  (bist_active_q),
    .bist_valid   (bist_valid_q),
    .bist_write   (bist_write_q),
    .bist_addr    (bist_addr_q),
    .bist_data    (bist_data_q),
    .bist_fail    (calendar_bist_fail)
  );

  // release
  shp_release #(
    .LANES (LANES)
  ) u_release (
    .clk         (core_clk),
    .rst_n       (rst_port_q),
    .scan_en     (unit_scan_en),
    .bist_active (bist_hold_q),
    .in_valid    (lane_rel_valid),
    .in_desc     (lane_rel_desc),
    .in_ready    (lane_rel_ready),
    .lane_busy   (lane_busy),
    .ovl_valid   (ovl_valid_q),
    .ovl_tenant  (ovl_tenant_q),
    .ovl_over    (ovl_over_q),
    .rel_valid   (rel_valid),
    .rel_data    (rel_data),
    .rel_ready   (rel_ready),
    .chg_valid   (chg_valid),
    .chg_tenant  (chg_tenant),
    .chg_bytes   (chg_bytes),
    .chg_ready   (chg_ready)
  );

  // ring node and registers
  pipe_ring_node #(
    .LANES (LANES)
  ) u_ring_node (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_q),
    .core_clk       (core_clk),
    .core_rst_n     (rst_node_q),
    .ring_in_valid  (ring_in_valid_q),
    .ring_in_data   (ring_in_data_q),
    .ring_out_valid (node_out_valid),
    .ring_out_data  (node_out_data),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_endpoint   (cfg_endpoint),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .init_done      (init_done_q),
    .bist_active    (bist_active_q),
    .bist_fail      ({calendar_bist_fail, lane_bist_fail}),
    .drop_count     (drop_count),
    .cal_used       (calendar_used),
    .reserved       (reserved)
  );

endmodule
