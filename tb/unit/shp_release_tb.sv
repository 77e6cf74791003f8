module shp_release_tb;
  import shp_pkg::*;

  localparam int LANES   = 4;
  localparam int LATENCY = 3;
  localparam int KEEP_W  = FLAG_DEFERRED + 1;

  logic                          clk;
  logic                          rst_n;
  logic                          bist_active;
  logic [LANES-1:0]              in_valid;
  logic [LANES-1:0][DESC_W-1:0]  in_desc;
  logic [LANES-1:0]              in_ready;
  logic [LANES-1:0]              lane_busy;
  logic                          ovl_valid;
  logic [TENANT_W-1:0]           ovl_tenant;
  logic                          ovl_over;
  logic                          rel_valid;
  logic [DESC_W-1:0]             rel_data;
  logic                          rel_ready;
  logic                          chg_valid;
  logic [TENANT_W-1:0]           chg_tenant;
  logic [LENGTH_W-1:0]           chg_bytes;
  logic                          chg_ready;

  shp_release #(
    .LANES (LANES)
  ) dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .bist_active (bist_active),
    .in_valid    (in_valid),
    .in_desc     (in_desc),
    .in_ready    (in_ready),
    .lane_busy   (lane_busy),
    .ovl_valid   (ovl_valid),
    .ovl_tenant  (ovl_tenant),
    .ovl_over    (ovl_over),
    .rel_valid   (rel_valid),
    .rel_data    (rel_data),
    .rel_ready   (rel_ready),
    .chg_valid   (chg_valid),
    .chg_tenant  (chg_tenant),
    .chg_bytes   (chg_bytes),
    .chg_ready   (chg_ready)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // stimulus knobs
  int  lane_pct;
  int  rel_pct;
  int  chg_pct;
  int  ovl_pct;
  int  tenant_span;
  int  busy_pct;
  logic [LANES-1:0] lane_mask;
  int  expect_lane;
  bit  source_on;

  // model
  logic [KEEP_W-1:0]    pushed [int];
  int                   pushed_at [int];
  int                   head [LANES];
  int                   tail [LANES];
  int                   sequence_number [LANES];
  bit [TENANTS-1:0]     over_model;
  bit [TENANTS-1:0]     over_before;
  logic [23:0]          release_log [$];
  logic [23:0]          charge_log [$];
  logic [LANES-1:0]     taken;
  int                   cycle;
  int                   errors;
  bit                   check_busy;
  int                   idle_checks;
  int                   busy_releases [LANES];
  int                   passed_over [LANES];
  localparam int        BUSY_LANE = 2;
  int                   releases;
  int                   charges;
  int                   flags_checked;
  int                   flags_set;
  int                   deferred_seen;
  int                   least_latency;
  int                   last_lane;
  int                   rotation_checks;
  bit                   check_rotation;
  bit                   reset_seen;
  bit                   bist_seen;
  int                   quiet_cycles;
  bit                   was_valid;
  bit                   was_taken;
  int                   key;
  int                   lane;
  logic [KEEP_W-1:0]    front;
  realtime              last_edge;

  function automatic bit chance(input int pct);
    return ($urandom % 100) < pct;
  endfunction

  // handle bits 63:56 carry the lane and 31:0 a sequence number
  function automatic logic [DESC_W-1:0] make_desc(input int l);
    logic [DESC_W-1:0] d;
    d = {$urandom, $urandom, $urandom, $urandom};
    d[63:56] = 8'(l);
    d[31:0]  = 32'(sequence_number[l]);
    d[LENGTH_LSB +: LENGTH_W] = LENGTH_W'(1 + ($urandom % 16383));
    d[TENANT_LSB +: TENANT_W] = TENANT_W'($urandom % tenant_span);
    return d;
  endfunction

  // outputs that are registers change only at the clock edge
  always @(rel_valid or rel_data or chg_valid or chg_tenant or chg_bytes or in_ready) begin
    if (($realtime != last_edge) && (cycle > 0)) begin
      $error("a registered output changed away from the clock edge");
      errors++;
    end
  end

  always @(posedge clk) begin
    last_edge = $realtime;
    cycle++;
    taken = in_valid & in_ready;

    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        head[l] = tail[l];
      end
      pushed.delete();
      pushed_at.delete();
      release_log.delete();
      charge_log.delete();
      over_model  = '0;
      over_before = '0;
      if (reset_seen && (rel_valid || chg_valid)) begin
        $error("release or charge valid during reset");
        errors++;
      end
      was_valid = 1'b0;
      was_taken = 1'b0;
    end else begin
      if ((rel_valid || chg_valid) && (reset_seen || bist_seen)) begin
        $error("cycle %0d: release or charge valid while blocked", cycle);
        errors++;
      end

      // a release that is new in the output register was loaded at the last edge, with the bits before it
      if (rel_valid && (!was_valid || was_taken) && (quiet_cycles > 2)) begin
        flags_checked++;
        if (rel_data[FLAG_OVER] != over_before[rel_data[TENANT_LSB +: TENANT_W]]) begin
          $error("cycle %0d: tenant %0d flag %0b, bit was %0b", cycle, rel_data[TENANT_LSB +: TENANT_W],
                 rel_data[FLAG_OVER], over_before[rel_data[TENANT_LSB +: TENANT_W]]);
          errors++;
        end
        flags_set += int'(rel_data[FLAG_OVER]);
      end
      was_valid = rel_valid;
      was_taken = rel_valid && rel_ready;

      // releases in lane order
      if (rel_valid && rel_ready) begin
        releases++;
        lane = int'(rel_data[63:56]);
        if ((lane >= LANES) || (head[lane] == tail[lane])) begin
          $error("cycle %0d: release from no lane's queue", cycle);
          errors++;
        end else begin
          key   = (lane << 24) | head[lane]++;
          front = pushed[key];
          if (rel_data[KEEP_W-1:0] != front) begin
            $error("cycle %0d: lane %0d released %h, expected %h", cycle, lane, rel_data[KEEP_W-1:0], front);
            errors++;
          end
          if (rel_data[DESC_W-1:FLAG_OVER+1] != '0) begin
            $error("cycle %0d: reserved bits set on release", cycle);
            errors++;
          end
          if (cycle - pushed_at[key] < least_latency) begin
            least_latency = cycle - pushed_at[key];
          end
          pushed.delete(key);
          pushed_at.delete(key);
        end
        deferred_seen += int'(rel_data[FLAG_DEFERRED]);
        release_log.push_back({rel_data[LENGTH_LSB +: LENGTH_W], rel_data[TENANT_LSB +: TENANT_W]});
        if (check_rotation) begin
          if ((last_lane >= 0) && (lane != (last_lane + 1) % LANES)) begin
            $error("cycle %0d: lane %0d released after lane %0d", cycle, lane, last_lane);
            errors++;
          end
          rotation_checks++;
        end
        last_lane = lane;
        if (expect_lane >= 0) begin
          if (lane != expect_lane) begin
            $error("cycle %0d: lane %0d released first after an idle spell, lane %0d expected", cycle, lane,
                   expect_lane);
            errors++;
          end
          expect_lane = -1;
          idle_checks++;
        end
        if (check_busy) begin
          busy_releases[lane]++;
          for (int l = 0; l < LANES; l++) begin
            passed_over[l] = (l == lane) ? 0 : passed_over[l] + 1;
            if (l != BUSY_LANE && passed_over[l] > 19) begin
              $error("cycle %0d: lane %0d passed over by %0d grants behind the busy lane", cycle, l, passed_over[l]);
              errors++;
            end
          end
        end
      end

      // one charge for each release, in the same order
      if (chg_valid && chg_ready) begin
        charges++;
        charge_log.push_back({chg_bytes, chg_tenant});
      end
      while ((release_log.size() != 0) && (charge_log.size() != 0)) begin
        if (release_log.pop_front() != charge_log.pop_front()) begin
          $error("cycle %0d: charge differs from its release", cycle);
          errors++;
        end
      end
      if ((release_log.size() > 1) || (charge_log.size() > 1)) begin
        $error("cycle %0d: releases and charges apart by more than one", cycle);
        errors++;
      end

      // lanes into the queues
      for (int l = 0; l < LANES; l++) begin
        if (taken[l]) begin
          key            = (l << 24) | tail[l]++;
          pushed[key]    = in_desc[l][KEEP_W-1:0];
          pushed_at[key] = cycle;
          sequence_number[l]++;
        end
      end

      // over-limit bits as the release holds them after this edge
      over_before = over_model;
      if (ovl_valid) begin
        over_model[ovl_tenant] = ovl_over;
      end
    end

    reset_seen   = !rst_n;
    bist_seen    = bist_active;
    quiet_cycles = bist_active ? 0 : quiet_cycles + 1;
  end

  // stimulus, applied between edges; a lane holds its descriptor until it is taken
  always @(negedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      if (!rst_n || !in_valid[l] || taken[l]) begin
        in_valid[l] = source_on && lane_mask[l] && chance(lane_pct);
        in_desc[l]  = make_desc(l);
      end
    end
    rel_ready  = chance(rel_pct);
    if (!check_busy) begin
      for (int l = 0; l < LANES; l++) begin
        lane_busy[l] = chance(busy_pct);
      end
    end
    chg_ready  = chance(chg_pct);
    ovl_valid  = chance(ovl_pct);
    ovl_tenant = TENANT_W'($urandom % tenant_span);
    ovl_over   = chance(50);
    if (!rst_n) begin
      taken = '0;
    end
  end

  function automatic int releases_in(input int counts [LANES]);
    int total;
    total = 0;
    for (int l = 0; l < LANES; l++) begin
      total += counts[l];
    end
    return total;
  endfunction

  task automatic run(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  task automatic settle();
    source_on = 1'b0;
    rel_pct   = 100;
    chg_pct   = 100;
    run(30);
  endtask

  initial begin
    rst_n       = 1'b0;
    bist_active = 1'b0;
    in_valid    = '0;
    in_desc     = '0;
    lane_pct    = 0;
    rel_pct     = 100;
    chg_pct     = 100;
    ovl_pct     = 0;
    tenant_span = 16;
    source_on   = 1'b0;
    busy_pct    = 0;
    lane_mask   = '1;
    expect_lane = -1;
    idle_checks = 0;
    check_busy  = 1'b0;
    lane_busy   = '0;
    errors      = 0;
    last_lane   = -1;
    least_latency = 1000;

    run(5);
    @(negedge clk);
    rst_n = 1'b1;
    run(5);

    // one descriptor on an idle release, taken in the first cycle after reset
    source_on = 1'b1;
    lane_pct  = 100;
    run(1);
    source_on = 1'b0;
    settle();
    if (least_latency != LATENCY) begin
      $error("latency %0d, expected %0d", least_latency, LATENCY);
      errors++;
    end
    $display("idle: latency %0d", least_latency);

    // every lane full, egress always ready: strict rotation at one a cycle
    source_on      = 1'b1;
    lane_pct       = 100;
    check_rotation = 1'b1;
    last_lane      = -1;
    run(20);
    releases = 0;
    run(400);
    if (releases < 398) begin
      $error("saturated: %0d releases in 400 cycles", releases);
      errors++;
    end
    $display("saturated: %0d releases in 400 cycles", releases);
    check_rotation = 1'b0;
    settle();

    // the round robin goes on after an idle spell: one descriptor of lane 1 alone, idle cycles, then one on every
    // lane at once, of which lane 2 must leave first
    for (int first = 0; first < LANES; first++) begin
      lane_mask = LANES'(1) << first;
      source_on = 1'b1;
      lane_pct  = 100;
      run(1);
      settle();
      lane_mask   = '1;
      expect_lane = (first + 1) % LANES;
      source_on   = 1'b1;
      run(1);
      settle();
    end
    if (idle_checks != LANES) begin
      $error("idle spells: %0d of %0d checked", idle_checks, LANES);
      errors++;
    end

    // every lane full, one lane's new queue filling: that lane takes the port, and the others are served within
    // 19 grants by the arbiter's passed-over count
    source_on  = 1'b1;
    lane_pct   = 100;
    lane_busy  = LANES'(1) << BUSY_LANE;
    check_busy = 1'b1;
    for (int l = 0; l < LANES; l++) begin
      busy_releases[l] = 0;
      passed_over[l]   = 0;
    end
    run(400);
    check_busy = 1'b0;
    lane_busy  = '0;
    if (busy_releases[BUSY_LANE] * 4 < releases_in(busy_releases) * 3) begin
      $error("busy lane: %0d of %0d releases, at least three quarters expected", busy_releases[BUSY_LANE],
             releases_in(busy_releases));
      errors++;
    end
    $display("busy lane %0d: %0d of %0d releases", BUSY_LANE, busy_releases[BUSY_LANE], releases_in(busy_releases));
    settle();

    // egress stopped: every lane's queue of two, the stage's two entries and the output register fill
    source_on = 1'b1;
    lane_pct  = 100;
    rel_pct   = 0;
    run(40);
    if ((pushed.num() != 2 * LANES + 3) || (in_ready != '0)) begin
      $error("egress stopped: %0d descriptors held, %0d expected, in_ready %b", pushed.num(), 2 * LANES + 3, in_ready);
      errors++;
    end
    $display("egress stopped: %0d descriptors held, in_ready %b", pushed.num(), in_ready);
    settle();

    // stalls on both outputs, with over-limit updates on a few tenants and lanes flagged busy at random
    busy_pct  = 30;
    source_on = 1'b1;
    lane_pct  = 40;
    rel_pct   = 60;
    chg_pct   = 60;
    ovl_pct   = 50;
    run(3000);
    chg_pct = 5;
    run(400);
    chg_pct = 100;
    rel_pct = 5;
    run(400);
    rel_pct = 50;
    chg_pct = 50;
    run(1000);
    settle();
    $display("stalls: %0d releases, %0d flags checked, %0d set", releases, flags_checked, flags_set);

    // memory test in mid traffic hides both outputs and loses nothing
    source_on = 1'b1;
    lane_pct  = 50;
    rel_pct   = 70;
    chg_pct   = 70;
    run(200);
    @(negedge clk);
    bist_active = 1'b1;
    run(50);
    @(negedge clk);
    bist_active = 1'b0;
    run(300);
    settle();

    // reset in mid traffic clears the queues and the over-limit bits
    source_on = 1'b1;
    ovl_pct   = 30;
    run(300);
    @(negedge clk);
    rst_n = 1'b0;
    run(4);
    @(negedge clk);
    rst_n = 1'b1;
    run(1000);
    settle();

    for (int l = 0; l < LANES; l++) begin
      if (head[l] != tail[l]) begin
        $error("lane %0d: %0d descriptors never released", l, tail[l] - head[l]);
        errors++;
      end
    end
    if ((release_log.size() != 0) || (charge_log.size() != 0)) begin
      $error("unpaired releases or charges at the end");
      errors++;
    end
    if ((releases < 2000) || (flags_checked < 1000) || (flags_set < 100) || (deferred_seen < 100) ||
        (rotation_checks < 300)) begin
      $error("coverage short: %0d releases, %0d flags, %0d set, %0d deferred, %0d rotations", releases,
             flags_checked, flags_set, deferred_seen, rotation_checks);
      errors++;
    end
    $display("total: %0d releases, %0d charges, %0d flags checked", releases, charges, flags_checked);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("BENCH FAIL");
    end
    $finish;
  end

endmodule
