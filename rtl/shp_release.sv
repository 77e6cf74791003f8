module shp_release
  import shp_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 bist_active,

  // lane outputs
  input  logic [LANES-1:0]     in_valid,
  input  logic [LANES-1:0][DESC_W-1:0] in_desc,
  output logic [LANES-1:0]     in_ready,
  input  logic [LANES-1:0]     lane_busy,

  // over-limit updates from the top, already registered
  input  logic                 ovl_valid,
  input  logic [TENANT_W-1:0]  ovl_tenant,
  input  logic                 ovl_over,

  // partition ports
  output logic                 rel_valid,
  output logic [DESC_W-1:0]    rel_data,
  input  logic                 rel_ready,
  output logic                 chg_valid,
  output logic [TENANT_W-1:0]  chg_tenant,
  output logic [LENGTH_W-1:0]  chg_bytes,
  input  logic                 chg_ready
);

  // bits 99:0 travel through the queues, the flags and zeros are added at the output
  localparam int KEEP_W     = FLAG_DEFERRED + 1;
  localparam int BODY_W     = FLAG_OVER + 1;
  localparam int GROUP_BITS = 32;
  localparam int GROUP_W    = $clog2(GROUP_BITS);
  localparam int GROUPS     = TENANTS / GROUP_BITS;
  localparam int SELECT_W   = TENANT_W - GROUP_W;

  logic [LANES-1:0]             head_valid;
  logic [LANES-1:0][KEEP_W-1:0] head_desc;
  logic [LANES-1:0]             busy_q;
  logic [LANES-1:0]             pick;
  logic [LANES-1:0]             grant;
  logic [KEEP_W-1:0]            chosen;

  logic                         stage_ready;
  logic                         stage_valid;
  logic [KEEP_W-1:0]            stage_desc;
  logic [TENANT_W-1:0]          stage_tenant;

  logic [TENANTS-1:0]           over_bits;
  logic                         over_flag;

  logic                         rel_free;
  logic                         chg_free;
  logic                         load;
  logic                         rel_full_q;
  logic                         chg_full_q;
  logic                         rel_full_next;
  logic                         chg_full_next;
  logic [BODY_W-1:0]            rel_body_q;

  // release queues
  for (genvar l = 0; l < LANES; l++) begin : g_queue
    release_queue #(
      .WIDTH (KEEP_W),
      .DEPTH (2)
    ) u_queue (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .in_valid  (in_valid[l]),
      .in_data   (in_desc[l][KEEP_W-1:0]),
      .in_ready  (in_ready[l]),
      .out_valid (head_valid[l]),
      .out_data  (head_desc[l]),
      .out_ready (grant[l])
    );
  end

  // Lanes whose new queue is filling go first, so that no lane's queue holds desc_ready low while another lane's due
  // backlog takes the port. A lane passed over 16 times goes ahead of them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy_q <= '0;
    end else begin
      busy_q <= lane_busy;
    end
  end

  cal_arbiter #(
    .WIDTH (LANES)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (head_valid),
    .urgent  (busy_q),
    .advance (stage_ready && (head_valid != '0)),
    .grant   (pick)
  );

  assign grant = stage_ready ? pick : '0;

  always_comb begin
    chosen = '0;
    for (int l = 0; l < LANES; l++) begin
      chosen = chosen | (head_desc[l] & {KEEP_W{pick[l]}});
    end
  end

  // The arbiter writes a two-entry stage whose space is known from flops, so rel_ready and chg_ready reach only
  // the output registers and the stage's read side.
  release_queue #(
    .WIDTH (KEEP_W),
    .DEPTH (2)
  ) u_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .in_valid  (pick != '0),
    .in_data   (chosen),
    .in_ready  (stage_ready),
    .out_valid (stage_valid),
    .out_data  (stage_desc),
    .out_ready (load)
  );

  // over-limit bits, clock gated in groups of 32 tenants
  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    logic                  group_write;
    logic                  group_clk;
    logic [GROUP_BITS-1:0] bits_q;

    assign group_write = ovl_valid && (ovl_tenant[TENANT_W-1:GROUP_W] == SELECT_W'(g));

    clock_gate u_gate (
      .clk     (clk),
      .enable  (group_write || !rst_n),
      .test_en (scan_en),
      .gclk    (group_clk)
    );

    always_ff @(posedge group_clk) begin
      if (!rst_n) begin
        bits_q <= '0;
      end else if (group_write) begin
        bits_q[ovl_tenant[GROUP_W-1:0]] <= ovl_over;
      end
    end

    assign over_bits[g*GROUP_BITS +: GROUP_BITS] = bits_q;
  end

  assign stage_tenant = stage_desc[TENANT_LSB +: TENANT_W];
  assign over_flag    = over_bits[stage_tenant];

  // Output and charge registers take new data whenever they are free, and only their valid bits tell whether a
  // release was loaded. This keeps rel_ready and chg_ready one gate away from the wide enables.
  assign rel_free = !rel_full_q || (rel_valid && rel_ready);
  assign chg_free = !chg_full_q || (chg_valid && chg_ready);
  assign load     = stage_valid && rel_free && chg_free;

  assign rel_full_next = load || (rel_full_q && !rel_free);
  assign chg_full_next = load || (chg_full_q && !chg_free);

  // the memory test hides a held release and charge without dropping them
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_full_q <= 1'b0;
      chg_full_q <= 1'b0;
      rel_valid  <= 1'b0;
      chg_valid  <= 1'b0;
    end else begin
      rel_full_q <= rel_full_next;
      chg_full_q <= chg_full_next;
      rel_valid  <= rel_full_next && !bist_active;
      chg_valid  <= chg_full_next && !bist_active;
    end
  end

  always_ff @(posedge clk) begin
    if (rel_free) begin
      rel_body_q <= {over_flag, stage_desc};
    end
  end

  always_ff @(posedge clk) begin
    if (chg_free) begin
      chg_tenant <= stage_tenant;
      chg_bytes  <= stage_desc[LENGTH_LSB +: LENGTH_W];
    end
  end

  assign rel_data = {{(DESC_W - BODY_W){1'b0}}, rel_body_q};

endmodule
