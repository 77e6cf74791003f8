module shp_lane_tb;
  import shp_pkg::*;
  import lane_model_pkg::*;

  // endpoint 511 of the last lane is tunnel 2047
  localparam int LANES   = 4;
  localparam int LANE_ID = 3;

  // The 20-bit time starts 3,000 cycles below its wrap, so the stamps wrap early in the run.
  localparam longint NOW_OFFSET = (64'sd1 <<< 20) - 64'sd3000;

  logic                  clk = 1'b0;
  logic                  rst_n;
  logic [19:0]           now;
  logic                  init_done;
  logic                  new_valid;
  logic [DESC_W-1:0]     new_desc;
  logic [NEW_COUNT_W-1:0] new_queue_count;
  logic                  reins_valid;
  logic [DESC_W-1:0]     reins_desc;
  logic                  reins_ready;
  logic                  defer_valid;
  logic [DESC_W-1:0]     defer_desc;
  logic [29:0]           defer_delay;
  logic                  defer_urgent;
  logic                  defer_ready;
  logic                  rel_valid;
  logic [DESC_W-1:0]     rel_desc;
  logic                  rel_ready;
  logic                  credit_return;
  logic                  cfg_req;
  logic                  cfg_write;
  logic [8:0]            cfg_endpoint;
  logic [19:0]           cfg_wdata;
  logic                  cfg_ack;
  logic [REC_W-1:0]      cfg_rdata;
  logic                  bist_active;
  logic [1:0]            bist_fail;

  always #1 clk = !clk;

  longint cycle = 0;
  assign now = 20'(cycle + NOW_OFFSET);

  shp_lane #(
    .LANES   (LANES),
    .LANE_ID (LANE_ID)
  ) dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (1'b0),
    .now            (now),
    .init_done      (init_done),
    .new_valid      (new_valid),
    .new_desc       (new_desc),
    .new_count      (new_queue_count),
    .reins_valid    (reins_valid),
    .reins_desc     (reins_desc),
    .reins_ready    (reins_ready),
    .defer_valid    (defer_valid),
    .defer_desc     (defer_desc),
    .defer_delay    (defer_delay),
    .defer_urgent   (defer_urgent),
    .defer_ready    (defer_ready),
    .rel_valid      (rel_valid),
    .rel_desc       (rel_desc),
    .rel_ready      (rel_ready),
    .credit_return  (credit_return),
    .cfg_req        (cfg_req),
    .cfg_write      (cfg_write),
    .cfg_endpoint   (cfg_endpoint),
    .cfg_wdata      (cfg_wdata),
    .cfg_ack        (cfg_ack),
    .cfg_rdata      (cfg_rdata),
    .bist_active    (bist_active),
    .bist_valid     (1'b0),
    .bist_write     (1'b0),
    .bist_addr      ('0),
    .bist_data      (1'b0),
    .bist_fail      (bist_fail)
  );

  typedef struct {
    logic [DESC_W-1:0] desc;
    longint            cycle;
  } taken_t;

  typedef struct {
    logic [DESC_W-1:0] desc;
    longint            delay;
  } defer_expect_t;

  typedef struct {
    bit          write;
    int          endpoint;
    logic [19:0] wdata;
  } cfg_op_t;

  int errors = 0;
  int checks = 0;

  // bucket model
  longint model_tokens [512];
  longint model_stamp  [512];
  int     model_rate   [512];
  int     model_burst  [512];

  // traffic
  logic [DESC_W-1:0] new_to_send       [$];
  taken_t            new_taken         [$];
  logic [DESC_W-1:0] reins_to_send     [$];
  taken_t            reins_taken       [$];
  logic [DESC_W-1:0] expected_releases [$];
  defer_expect_t     expected_defers   [$];
  cfg_op_t           cfg_queue         [$];
  logic [DESC_W-1:0] defers_kept       [$];

  // knobs
  int new_percent        = 100;
  int reins_percent      = 100;
  int release_percent    = 100;
  int defer_percent      = 100;
  bit release_hold       = 0;
  bit defer_hold         = 0;
  int auto_reins_percent = 0;
  bit keep_defers        = 0;

  // ring access in progress
  cfg_op_t     cfg_current;
  bit          cfg_decided = 0;
  bit          cfg_acked   = 0;
  int          cfg_hold    = 0;
  int          cfg_gap     = 0;
  logic [63:0] cfg_expected;
  logic [63:0] cfg_last_rdata;

  // last four decisions
  longint history_cycle    [4];
  int     history_kind     [4];
  int     history_endpoint [4];
  longint history_time     [4];

  // sweep, refresh, memory test, reset
  int     sweep_next          = 0;
  int     refresh_next        = 0;
  longint last_refresh        = -1;
  longint reset_release_cycle = -1;
  longint init_cycle          = -1;
  longint bist_from           = -1;
  longint bist_to             = -1;
  longint first_cfg_issue     = -1;
  longint first_new_taken     = -1;

  // counters
  longint handle_sequence     = 0;
  int     new_count           = 0;
  int     reins_count         = 0;
  int     refresh_count       = 0;
  int     sweep_count         = 0;
  int     cfg_read_count      = 0;
  int     cfg_write_count     = 0;
  int     conform_count       = 0;
  int     defer_count         = 0;
  int     reins_release_count = 0;
  int     release_out_count   = 0;
  int     defer_out_count     = 0;
  int     credits_expected    = 0;
  int     credits_seen        = 0;

  // coverage
  int cover_one_slot           = 0;
  int cover_two_slots          = 0;
  int cover_one_slot_unit      = 0;
  int cover_two_slots_unit     = 0;
  int cover_twin               = 0;
  int cover_same_sram          = 0;
  int cover_cfg_write_forward  = 0;
  int cover_cfg_read_forward   = 0;
  int cover_refresh_forward    = 0;
  int cover_refresh_after      = 0;
  int cover_sweep_forward      = 0;
  int cover_cfg_write_rate     = 0;
  int cover_saturate           = 0;
  int cover_calendar_bits      = 0;
  int cover_clamp              = 0;
  int cover_long_idle          = 0;

  // ring write followed by decisions, counted by slots after the write
  longint last_cfg_write_cycle    = -100;
  int     last_cfg_write_endpoint = -1;
  longint last_cfg_write_time     = -1;
  int     cover_write_new [1:2]     = '{0, 0};
  int     cover_write_refresh [1:2] = '{0, 0};
  int     cover_write_new_unit      = 0;

  // debts and delays traced for the deep debt case
  bit     trace_debts = 0;
  longint traced_debts  [$];
  longint traced_delays [$];

  // highest tunnel of the lane
  int top_tunnel_releases = 0;
  int top_tunnel_defers   = 0;
  int top_tunnel_reins    = 0;

  // latency and throughput
  bit          latency_armed        = 0;
  logic [63:0] latency_handle;
  longint      latency_taken        = -1;
  int          latency_refresh      = 0;
  int          latency_min          = 1000;
  int          latency_max          = 0;
  int          latency_samples      = 0;
  bit          throughput_on        = 0;
  int          throughput_decisions = 0;

  // the decision seen at the multiply stage in this cycle
  bit decided_new     = 0;
  bit decided_conform = 0;

  // Release and deferral places are replayed two cycles late, once the multiply stage has shown
  // every issue up to the replayed cycle.
  localparam int RELEASE_PLACES = 6;
  localparam int REINS_PLACES   = 4;
  localparam int DEFER_PLACES   = 4;
  localparam int REINS_PATIENCE = 64;
  localparam int REINS_HOLD     = 16;
  localparam int EVENTS         = 16;

  // A reinsertion that has waited REINS_PATIENCE cycles stops new issue. The decisions already
  // issued have written the release queue four cycles later, and at most three of the six places
  // must then be released before it may enter. With rel_ready high in every second cycle that
  // takes six cycles.
  localparam int REINS_WAIT_LIMIT = REINS_PATIENCE + 6;

  bit     event_reset         [EVENTS];
  bit     event_init          [EVENTS];
  bit     event_bist          [EVENTS];
  bit     event_issue         [EVENTS];
  bit     event_issue_new     [EVENTS];
  bit     event_decide_new    [EVENTS];
  bit     event_decide_conform[EVENTS];
  bit     event_new_arrive    [EVENTS];
  bit     event_reins_arrive  [EVENTS];
  bit     event_reins_held    [EVENTS];
  bit     event_reins_enter   [EVENTS];
  bit     event_release       [EVENTS];
  bit     event_defer_taken   [EVENTS];
  bit     event_urgent        [EVENTS];
  int     event_new_count     [EVENTS];

  int     release_used        = 0;
  int     defer_used          = 0;
  int     new_waiting         = 0;
  int     reins_waiting       = 0;
  int     reins_entered       = 0;
  int     slot_parity         = -1;
  longint last_reins_enter    = -1;
  longint reins_arrivals [$];

  // reinsertion waits, counted from the cycle it reached the head of the lane's queue
  int     reins_wait_max      = 0;
  int     reins_wait_total    = 0;
  int     reins_entries       = 0;

  // place rules exercised
  int     cover_new_first     = 0;
  int     cover_reins_held    = 0;
  int     cover_overdue       = 0;
  int     cover_decide_block  = 0;
  int     cover_urgent        = 0;
  int     new_queue_most      = 0;
  int     release_parity      = -1;

  // $fatal keeps the exit code non-zero in a simulator that runs on after $error
  function automatic void bench_fail(input string reason);
    $display("BENCH FAIL: %s", reason);
    $error("BENCH FAIL");
    $fatal(1, "shp_lane_tb failed");
  endfunction

  function automatic void fail(input string message);
    errors++;
    if (errors <= 30) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
    if (errors >= 30) begin
      bench_fail($sformatf("%0d errors, stopped", errors));
    end
  endfunction

  function automatic int endpoint_of(input logic [DESC_W-1:0] desc);
    return int'(desc[TUNNEL_LSB +: TUNNEL_W]) / LANES;
  endfunction

  function automatic logic [DESC_W-1:0] make_desc(input int endpoint, input int length);
    logic [DESC_W-1:0] desc;
    handle_sequence++;
    desc                         = '0;
    desc[63:0]                   = {32'(handle_sequence), $urandom};
    desc[LENGTH_LSB +: LENGTH_W] = LENGTH_W'(length);
    desc[TENANT_LSB +: TENANT_W] = TENANT_W'($urandom);
    desc[TUNNEL_LSB +: TUNNEL_W] = TUNNEL_W'(endpoint * LANES + LANE_ID);
    return desc;
  endfunction

  // the calendar hands a descriptor back with its walked slot and its link's
  // top bit in bits 107:99 and no laps left in bits 127:108
  function automatic logic [DESC_W-1:0] make_reins(input logic [DESC_W-1:0] desc);
    logic [DESC_W-1:0] reins;
    reins                        = desc;
    reins[LINK_LSB +: LINK_W]    = LINK_W'($urandom);
    reins[LAPS_LSB +: LAPS_W]    = '0;
    return reins;
  endfunction

  function automatic logic [63:0] model_record(input int endpoint);
    return {7'(model_burst[endpoint]), 13'(model_rate[endpoint]), 14'(model_stamp[endpoint]),
            30'(model_tokens[endpoint])};
  endfunction

  // one charge, or a refresh when length_tokens is 0
  function automatic void model_charge(input int endpoint, input longint present_time, input longint length_tokens,
                                       output bit conform, output longint tokens_after);
    longint elapsed;
    longint sum;
    longint burst;
    longint refilled;

    elapsed = present_time - model_stamp[endpoint];
    if (elapsed < 0) begin
      fail($sformatf("model: time went back on endpoint %0d", endpoint));
    end
    if (elapsed >= 8192) begin
      cover_long_idle++;
    end

    sum      = model_tokens[endpoint] + refill_tokens(elapsed, model_rate[endpoint]);
    burst    = burst_tokens(model_burst[endpoint]);
    refilled = (sum > burst) ? burst : sum;
    if (sum > burst && length_tokens != 0) begin
      cover_clamp++;
    end

    conform      = (refilled >= length_tokens);
    tokens_after = refilled - length_tokens;
    if (tokens_after < TOKENS_MIN) begin
      model_tokens[endpoint] = TOKENS_MIN;
      cover_saturate++;
    end else begin
      model_tokens[endpoint] = tokens_after;
    end
    model_stamp[endpoint] = present_time;
  endfunction

  function automatic bit idle();
    return new_to_send.size() == 0 && !new_valid && new_taken.size() == 0 && reins_to_send.size() == 0 &&
           !reins_valid && reins_taken.size() == 0 && expected_releases.size() == 0 &&
           expected_defers.size() == 0 && cfg_queue.size() == 0 && !cfg_req;
  endfunction

  // The decision stream is read from the lane's multiply stage registers. The slot was issued two
  // cycles earlier and read the present time one cycle earlier.
  function automatic void decision();
    int           kind;
    int           endpoint;
    longint       issue_cycle;
    longint       present_time;
    bit           conform;
    longint       tokens_after;
    taken_t       taken;
    int           slots;

    kind         = int'(dut.multiply_kind_q);
    endpoint     = int'(dut.multiply_endpoint_q);
    issue_cycle  = cycle - 2;
    present_time = (cycle - 1 + NOW_OFFSET) >>> UNIT_CYCLES_LOG2;
    checks++;

    if (dut.multiply_time_q != 14'(present_time)) begin
      fail($sformatf("decision time %0d, present time %0d", dut.multiply_time_q, 14'(present_time)));
    end
    if (bist_from >= 0 && issue_cycle >= bist_from && (bist_to < 0 || issue_cycle <= bist_to)) begin
      fail("decision issued during the memory test");
    end
    if (kind != KIND_SWEEP && init_cycle < 0) begin
      fail("decision other than the sweep before init_done");
    end

    // forwarding coverage
    if (history_cycle[0] == issue_cycle - 2 && history_kind[0] != KIND_CFG_READ) begin
      if (history_endpoint[0] == endpoint) begin
        cover_one_slot++;
        if (history_time[0] != present_time) cover_one_slot_unit++;
        if (history_kind[0] == KIND_CFG_WRITE) cover_cfg_write_forward++;
        if (history_kind[0] == KIND_REFRESH) cover_refresh_forward++;
        if (kind == KIND_REFRESH) cover_refresh_after++;
        // a rate written two slots back arrives through the decision in between
        if (history_cycle[1] == issue_cycle - 4 && history_kind[1] == KIND_CFG_WRITE &&
            history_endpoint[1] == endpoint && history_time[0] != present_time) begin
          cover_cfg_write_rate++;
        end
        if (history_kind[0] == KIND_SWEEP) cover_sweep_forward++;
        if (kind == KIND_CFG_READ) cover_cfg_read_forward++;
      end else if ((history_endpoint[0] ^ 1) == endpoint) begin
        cover_twin++;
      end else if ((history_endpoint[0] & 1) == (endpoint & 1)) begin
        cover_same_sram++;
      end
    end
    if (history_cycle[1] == issue_cycle - 4 && history_kind[1] != KIND_CFG_READ && history_endpoint[1] == endpoint &&
        !(history_cycle[0] == issue_cycle - 2 && history_endpoint[0] == endpoint)) begin
      cover_two_slots++;
      if (history_time[1] != present_time) cover_two_slots_unit++;
      if (history_kind[1] == KIND_CFG_WRITE) cover_cfg_write_forward++;
      if (kind == KIND_CFG_READ) cover_cfg_read_forward++;
    end

    // decisions one and two slots after a ring write on their endpoint
    if ((kind == KIND_NEW || kind == KIND_REFRESH) && endpoint == last_cfg_write_endpoint &&
        (issue_cycle - last_cfg_write_cycle == 2 || issue_cycle - last_cfg_write_cycle == 4)) begin
      slots = int'(issue_cycle - last_cfg_write_cycle) / 2;
      if (kind == KIND_NEW) begin
        cover_write_new[slots]++;
        if (present_time != last_cfg_write_time) cover_write_new_unit++;
      end else begin
        cover_write_refresh[slots]++;
      end
    end

    for (int i = 3; i > 0; i--) begin
      history_cycle[i]    = history_cycle[i-1];
      history_kind[i]     = history_kind[i-1];
      history_endpoint[i] = history_endpoint[i-1];
      history_time[i]     = history_time[i-1];
    end
    history_cycle[0]    = issue_cycle;
    history_kind[0]     = kind;
    history_endpoint[0] = endpoint;
    history_time[0]     = present_time;

    case (kind)
      KIND_SWEEP: begin
        sweep_count++;
        if (endpoint != sweep_next) fail($sformatf("sweep of %0d, expected %0d", endpoint, sweep_next));
        sweep_next++;
        model_tokens[endpoint] = burst_tokens(model_burst[endpoint]);
        model_stamp[endpoint]  = present_time;
      end

      KIND_REFRESH: begin
        refresh_count++;
        if (endpoint != refresh_next) fail($sformatf("refresh of %0d, expected %0d", endpoint, refresh_next));
        refresh_next = (refresh_next + 1) % 512;
        if (last_refresh >= 0 && (issue_cycle - last_refresh < 1022 || issue_cycle - last_refresh > 1026)) begin
          fail($sformatf("refresh %0d cycles after the last one", issue_cycle - last_refresh));
        end
        last_refresh = issue_cycle;
        model_charge(endpoint, present_time, 0, conform, tokens_after);
      end

      KIND_CFG_READ, KIND_CFG_WRITE: begin
        if (!cfg_req || cfg_decided || cfg_acked) begin
          fail("ring access decided without a pending request");
        end else if (cfg_current.write != (kind == KIND_CFG_WRITE) || cfg_current.endpoint != endpoint) begin
          fail($sformatf("ring access kind %0d endpoint %0d, request write %0d endpoint %0d",
                         kind, endpoint, cfg_current.write, cfg_current.endpoint));
        end
        cfg_decided = 1;
        if (first_cfg_issue < 0) first_cfg_issue = issue_cycle;
        if (kind == KIND_CFG_WRITE) begin
          cfg_write_count++;
          last_cfg_write_cycle    = issue_cycle;
          last_cfg_write_endpoint = endpoint;
          last_cfg_write_time     = present_time;
          model_rate[endpoint]   = int'(cfg_current.wdata[12:0]);
          model_burst[endpoint]  = int'(cfg_current.wdata[19:13]);
          model_tokens[endpoint] = burst_tokens(model_burst[endpoint]);
          model_stamp[endpoint]  = present_time;
        end else begin
          cfg_read_count++;
          cfg_expected = model_record(endpoint);
        end
      end

      KIND_NEW: begin
        new_count++;
        if (throughput_on) throughput_decisions++;
        if (new_taken.size() == 0) begin
          fail("new descriptor decided that was never taken");
        end else begin
          taken = new_taken.pop_front();
          if (endpoint_of(taken.desc) != endpoint) begin
            fail($sformatf("new descriptor endpoint %0d, decided %0d", endpoint_of(taken.desc), endpoint));
          end
          model_charge(endpoint, present_time, longint'(taken.desc[LENGTH_LSB +: LENGTH_W]) * 64, conform,
                       tokens_after);
          decided_new     = 1;
          decided_conform = conform;
          if (conform) begin
            conform_count++;
            credits_expected++;
            expected_releases.push_back({29'd0, taken.desc[98:0]});
          end else begin
            defer_count++;
            if (trace_debts) traced_debts.push_back(-tokens_after);
            if (delay_lane(-tokens_after, model_rate[endpoint]) < delay_exact(-tokens_after, model_rate[endpoint]) ||
                delay_lane(-tokens_after, model_rate[endpoint]) > delay_exact(-tokens_after, model_rate[endpoint]) +
                delay_exact(-tokens_after, model_rate[endpoint]) / 4096 + 1) begin
              fail("model: delay formula out of its bounds");
            end
            expected_defers.push_back('{desc: {29'd0, taken.desc[98:0]},
                                        delay: delay_lane(-tokens_after, model_rate[endpoint])});
          end
        end
      end

      // a reinsertion leaves the bucket alone, so no slot may carry one
      default: fail($sformatf("issue slot taken by a decision of kind %0d", kind));
    endcase
  endfunction

  // A new descriptor reserves a release and a deferral place at issue, and its decide stage hands
  // back the one that its outcome does not use. A reinsertion takes a release place as it enters.
  function automatic void follow_places();
    longint k;
    int     at;
    bit     room_new;
    bit     overdue;
    int     head_wait;
    longint arrived;
    longint head_from;

    at = int'(cycle % EVENTS);
    event_reset[at]        = !rst_n;
    event_init[at]         = init_done;
    event_bist[at]         = bist_active;
    event_new_arrive[at]   = rst_n && new_valid;
    event_new_count[at]    = int'(new_queue_count);
    event_reins_arrive[at] = rst_n && reins_valid && reins_ready;
    event_reins_held[at]   = rst_n && reins_valid && !reins_ready;
    event_reins_enter[at]  = rst_n && dut.u_release_queue.push && dut.u_release_queue.wr_data[FLAG_DEFERRED];
    event_release[at]      = rst_n && rel_valid && rel_ready;
    event_defer_taken[at]  = rst_n && defer_valid && defer_ready;
    event_urgent[at]       = defer_urgent;
    at = int'((cycle + 2) % EVENTS);
    event_decide_new[at]     = decided_new;
    event_decide_conform[at] = decided_new && decided_conform;
    if (cycle < 2) return;
    at = int'((cycle - 2) % EVENTS);
    event_issue[at]     = dut.multiply_valid_q;
    event_issue_new[at] = decided_new;

    // a reset in the next two cycles flushes the issue of cycle k before the multiply stage
    k = cycle - 2;
    if (event_reset[at] || event_reset[(at + 1) % EVENTS] || event_reset[(at + 2) % EVENTS]) begin
      release_used  = 0;
      defer_used    = 0;
      new_waiting   = 0;
      reins_waiting = 0;
      slot_parity   = -1;
      reins_arrivals.delete();
      return;
    end

    if (event_issue[at]) begin
      if (slot_parity < 0) begin
        slot_parity = int'(k % 2);
      end else if (int'(k % 2) != slot_parity) begin
        fail("decision issued off the lane's slot phase");
      end
    end

    // the new queue's count shows every descriptor written and not yet issued
    if (event_new_count[at] != new_waiting) begin
      fail($sformatf("new_count %0d with %0d new descriptors waiting", event_new_count[at], new_waiting));
    end
    if (event_new_count[at] > new_queue_most) new_queue_most = event_new_count[at];

    // the head reinsertion's wait, counted from the cycle it reached the head
    head_wait = 0;
    if (reins_waiting > 0 && reins_arrivals.size() > 0) begin
      head_from = (reins_arrivals[0] + 1 > last_reins_enter + 1) ? reins_arrivals[0] + 1 : last_reins_enter + 1;
      head_wait = int'(k - head_from);
    end
    // the calendar's output held for this lane in the cycle before shortens the patience to REINS_HOLD
    overdue = (reins_waiting > 0) &&
              ((head_wait >= REINS_PATIENCE) || (head_wait >= REINS_HOLD && event_reins_held[(at + EVENTS - 1) % EVENTS]));

    if (event_init[at]) begin
      room_new = (release_used < RELEASE_PLACES) && (defer_used < DEFER_PLACES) && !overdue;
      if (event_issue_new[at] && (release_used >= RELEASE_PLACES || defer_used >= DEFER_PLACES)) begin
        fail($sformatf("new descriptor issued with %0d release and %0d deferral places in use", release_used,
                       defer_used));
      end else if (event_issue_new[at] && overdue) begin
        fail($sformatf("new descriptor issued while a reinsertion had waited %0d cycles at the head of its queue",
                       head_wait));
      end
      if (event_reins_enter[at] && event_decide_new[at]) begin
        fail("reinsertion entered the release queue in the decide cycle of a new descriptor");
      end
      if (event_reins_enter[at] && (reins_waiting == 0 || release_used >= REINS_PLACES)) begin
        fail($sformatf("reinsertion entered the release queue with %0d waiting and %0d of 6 places in use",
                       reins_waiting, release_used));
      end
      if (reins_waiting > 0 && release_used < REINS_PLACES && !event_decide_new[at] && !event_bist[at] &&
          !event_reins_enter[at]) begin
        fail($sformatf("reinsertion waited with %0d of 6 release places in use and no decision writing the queue",
                       release_used));
      end
      if (event_urgent[at] != (defer_used == DEFER_PLACES)) begin
        fail($sformatf("defer_urgent %0b with %0d of 4 deferral places in use", event_urgent[at], defer_used));
      end
      if (slot_parity >= 0 && int'(k % 2) == slot_parity && !event_bist[at] && !event_issue[at] &&
          new_waiting > 0 && room_new) begin
        fail($sformatf("issue slot left empty with a new descriptor waiting, places in use: release %0d, deferral %0d, head reinsertion waited %0d",
                       release_used, defer_used, head_wait));
      end

      if (event_issue_new[at] && reins_waiting > 0 && release_used >= REINS_PLACES) cover_new_first++;
      if (reins_waiting > 0 && release_used >= REINS_PLACES && !event_decide_new[at]) cover_reins_held++;
      if (slot_parity >= 0 && int'(k % 2) == slot_parity && !event_bist[at] && !event_issue[at] &&
          new_waiting > 0 && overdue && release_used < RELEASE_PLACES && defer_used < DEFER_PLACES) begin
        cover_overdue++;
      end
      if (reins_waiting > 0 && release_used < REINS_PLACES && event_decide_new[at]) cover_decide_block++;
      if (event_urgent[at]) cover_urgent++;
    end

    // reinsertion waits
    if (event_reins_arrive[at]) reins_arrivals.push_back(k);
    if (event_reins_enter[at] && reins_arrivals.size() > 0) begin
      arrived   = reins_arrivals.pop_front();
      head_from = (arrived + 1 > last_reins_enter + 1) ? arrived + 1 : last_reins_enter + 1;
      if (int'(k - head_from) > reins_wait_max) reins_wait_max = int'(k - head_from);
      reins_wait_total += int'(k - head_from);
      reins_entries++;
      last_reins_enter = k;
    end

    release_used  += int'(event_issue_new[at]) + int'(event_reins_enter[at]) -
                     int'(event_decide_new[at] && !event_decide_conform[at]) - int'(event_release[at]);
    defer_used    += int'(event_issue_new[at]) - int'(event_decide_conform[at]) - int'(event_defer_taken[at]);
    new_waiting   += int'(event_new_arrive[at]) - int'(event_issue_new[at]);
    reins_waiting += int'(event_reins_arrive[at]) - int'(event_reins_enter[at]);
    reins_entered += int'(event_reins_enter[at]);
    if (release_used < 0 || release_used > RELEASE_PLACES || defer_used < 0 || defer_used > DEFER_PLACES ||
        new_waiting < 0 || new_waiting > NEW_QUEUE_DEPTH || reins_waiting < 0) begin
      fail($sformatf("places out of range: release %0d, deferral %0d, new waiting %0d, reinsertions waiting %0d",
                     release_used, defer_used, new_waiting, reins_waiting));
    end
  endfunction

  // transfers, decisions and checks, then the next drive values
  always @(posedge clk) begin
    logic [DESC_W-1:0] desc;
    bit                new_next;
    bit                reins_next;
    defer_expect_t     expected;
    taken_t            taken;

    cycle <= cycle + 1;
    decided_new     = 0;
    decided_conform = 0;

    if (!rst_n) begin
      // the slot in the multiply stage was issued before the reset
      decided_new = dut.multiply_valid_q && int'(dut.multiply_kind_q) == KIND_NEW;
      new_taken.delete();
      reins_taken.delete();
      expected_releases.delete();
      expected_defers.delete();
      new_valid           <= 1'b0;
      reins_valid         <= 1'b0;
      cfg_req             <= 1'b0;
      rel_ready           <= 1'b0;
      defer_ready         <= 1'b0;
      cfg_decided         = 0;
      cfg_acked           = 0;
      sweep_next          = 0;
      refresh_next        = 0;
      last_refresh        = -1;
      init_cycle          = -1;
      reset_release_cycle = cycle + 1;
      credits_expected    = 0;
      credits_seen        = 0;
      for (int i = 0; i < 4; i++) history_cycle[i] = -100;
    end else begin
      // init
      if (init_done && init_cycle < 0) begin
        init_cycle = cycle;
        if (cycle - reset_release_cycle < 1020 || cycle - reset_release_cycle > 1100) begin
          fail($sformatf("init_done %0d cycles after the reset", cycle - reset_release_cycle));
        end
        if (sweep_next != 511 && sweep_next != 512) fail("init_done before the sweep's end");
      end
      if (!init_done && reins_ready) fail("reins_ready before init_done");

      // input transfers
      if (new_valid) begin
        if (int'(new_queue_count) >= NEW_QUEUE_DEPTH) fail("new descriptor written into a full new queue");
        new_taken.push_back('{desc: new_desc, cycle: cycle});
        if (first_new_taken < 0) first_new_taken = cycle;
        if (latency_armed && new_desc[63:0] == latency_handle) latency_taken = cycle;
      end
      if (reins_valid && reins_ready) begin
        reins_taken.push_back('{desc: reins_desc, cycle: cycle});
        reins_count++;
        credits_expected++;
        if (reins_desc[DESC_W-1:LINK_LSB] != '0) cover_calendar_bits++;
      end

      // decisions
      if (dut.multiply_valid_q) begin
        decision();
      end

      // latency sample
      if (rel_valid && latency_armed && rel_desc[63:0] == latency_handle && latency_taken >= 0) begin
        latency_armed = 0;
        // samples with a refresh in the window are dropped
        if (refresh_count == latency_refresh) begin
          latency_samples++;
          if (int'(cycle - latency_taken) < latency_min) latency_min = int'(cycle - latency_taken);
          if (int'(cycle - latency_taken) > latency_max) latency_max = int'(cycle - latency_taken);
        end
      end

      // releases
      if (rel_valid && rel_ready) begin
        release_out_count++;
        checks++;
        if (int'(rel_desc[TUNNEL_LSB +: TUNNEL_W]) == ENDPOINTS_PER_LANE * LANES - 1) top_tunnel_releases++;
        // Reinsertions and conforming decisions each leave in their own order. Their order
        // against each other is checked at the release queue.
        if (rel_desc[FLAG_DEFERRED]) begin
          if (reins_taken.size() == 0) begin
            fail($sformatf("unexpected reinsertion release %h", rel_desc));
          end else begin
            taken = reins_taken.pop_front();
            desc  = {28'd0, 1'b1, taken.desc[98:0]};
            reins_release_count++;
            if (endpoint_of(taken.desc) == ENDPOINTS_PER_LANE - 1) top_tunnel_reins++;
            if (rel_desc !== desc) fail($sformatf("release %h, expected reinsertion %h", rel_desc, desc));
          end
        end else if (expected_releases.size() == 0) begin
          fail($sformatf("unexpected release %h", rel_desc));
        end else begin
          desc = expected_releases.pop_front();
          if (rel_desc !== desc) fail($sformatf("release %h, expected %h", rel_desc, desc));
        end
      end

      // deferrals, some sent back as reinsertions
      if (defer_valid && defer_ready) begin
        defer_out_count++;
        checks++;
        if (int'(defer_desc[TUNNEL_LSB +: TUNNEL_W]) == ENDPOINTS_PER_LANE * LANES - 1) top_tunnel_defers++;
        if (trace_debts) traced_delays.push_back(longint'(defer_delay));
        if (expected_defers.size() == 0) begin
          fail($sformatf("unexpected deferral %h", defer_desc));
        end else begin
          expected = expected_defers.pop_front();
          if (defer_desc !== expected.desc) fail($sformatf("deferral %h, expected %h", defer_desc, expected.desc));
          if (longint'(defer_delay) != expected.delay) begin
            fail($sformatf("delay %0d, expected %0d", defer_delay, expected.delay));
          end
        end
        if (keep_defers) defers_kept.push_back(defer_desc);
        if (int'($urandom_range(99)) < auto_reins_percent) begin
          reins_to_send.push_back(make_reins(defer_desc));
        end
      end

      if (credit_return) begin
        credits_seen++;
        if (credits_seen > credits_expected) fail("credit returned without a release");
      end

      // ring access, held a few cycles past the acknowledge at random
      if (cfg_ack) begin
        if (!cfg_req || cfg_acked) begin
          fail("acknowledge without a request");
        end else if (!cfg_decided) begin
          fail("acknowledge before the access was decided");
        end else begin
          checks++;
          cfg_last_rdata = cfg_rdata;
          if (!cfg_current.write && cfg_rdata !== cfg_expected) begin
            fail($sformatf("ring read of %0d: %h, expected %h", cfg_current.endpoint, cfg_rdata, cfg_expected));
          end
        end
        cfg_acked = 1;
        cfg_hold  = int'($urandom_range(3));
      end
      if (cfg_req) begin
        if (cfg_acked) begin
          if (cfg_hold == 0) begin
            cfg_req <= 1'b0;
            cfg_gap = int'($urandom_range(6));
          end else begin
            cfg_hold--;
          end
        end
      end else if (cfg_gap > 0) begin
        cfg_gap--;
      end else if (cfg_queue.size() > 0) begin
        cfg_current  = cfg_queue.pop_front();
        cfg_decided  = 0;
        cfg_acked    = 0;
        cfg_req      <= 1'b1;
        cfg_write    <= cfg_current.write;
        cfg_endpoint <= 9'(cfg_current.endpoint);
        cfg_wdata    <= cfg_current.write ? cfg_current.wdata : 20'($urandom);
      end

      // Like ingress, new descriptors are written without a handshake, and only after the sweep and with a
      // place left in the new queue after this edge's write.
      new_next = 0;
      if (init_done && int'(new_queue_count) + int'(new_valid) < NEW_QUEUE_DEPTH && new_to_send.size() > 0 &&
          int'($urandom_range(99)) < new_percent) begin
        new_desc <= new_to_send.pop_front();
        new_next = 1;
      end
      new_valid <= new_next;

      // the reinsertion source holds valid and data until taken
      reins_next = reins_valid && !reins_ready;
      if (!reins_next && reins_to_send.size() > 0 && int'($urandom_range(99)) < reins_percent) begin
        reins_desc <= reins_to_send.pop_front();
        reins_next = 1;
      end
      reins_valid <= reins_next;

      rel_ready   <= !release_hold && int'($urandom_range(99)) < release_percent &&
                     (release_parity < 0 || int'((cycle + 1) % 2) == release_parity);
      defer_ready <= !defer_hold && int'($urandom_range(99)) < defer_percent;
    end

    follow_places();
  end

  // refresh watchdog
  always @(posedge clk) begin
    if (rst_n && init_done && bist_from < 0 && last_refresh >= 0 && cycle - last_refresh > 1030) begin
      fail("no refresh for more than 1,030 cycles");
      last_refresh = cycle;
    end
  end

  // sequencer tasks, run between clock edges
  task automatic cycles(input int n);
    repeat (n) @(negedge clk);
  endtask

  task automatic wait_idle(input int limit = 400000);
    int n;
    n = 0;
    while (!idle()) begin
      @(negedge clk);
      n++;
      if (n > limit) begin
        fail($sformatf("not idle after %0d cycles: new %0d/%0d reins %0d/%0d release %0d defer %0d ring %0d",
                       limit, new_to_send.size(), new_taken.size(), reins_to_send.size(), reins_taken.size(),
                       expected_releases.size(), expected_defers.size(), cfg_queue.size()));
        break;
      end
    end
    cycles(8);
  endtask

  task automatic send(input int endpoint, input int length);
    new_to_send.push_back(make_desc(endpoint, length));
  endtask

  task automatic queue_cfg_write(input int endpoint, input int rate, input int burst);
    cfg_queue.push_back('{write: 1'b1, endpoint: endpoint, wdata: {7'(burst), 13'(rate)}});
  endtask

  task automatic queue_cfg_read(input int endpoint);
    cfg_queue.push_back('{write: 1'b0, endpoint: endpoint, wdata: '0});
  endtask

  function automatic int random_length();
    case ($urandom_range(3))
      0:       return int'($urandom_range(16383, 1));
      1:       return int'($urandom_range(1500, 40));
      2:       return int'($urandom_range(9000, 1000));
      default: return int'($urandom_range(200, 1));
    endcase
  endfunction

  task automatic reset_lane(input int n);
    @(negedge clk);
    rst_n = 1'b0;
    cycles(n);
    rst_n = 1'b1;
  endtask

  int endpoints [$];
  int endpoint_a;
  int endpoint_b;
  int endpoint_c;
  int endpoint_d;
  int seed;
  int count_before;
  int reads_before;
  int reins_before;

  initial begin
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    void'($urandom(seed));
    for (int i = 0; i < 4; i++) history_cycle[i] = -100;

    rst_n          = 1'b0;
    bist_active    = 1'b0;
    new_valid      = 1'b0;
    new_desc       = '0;
    reins_valid    = 1'b0;
    reins_desc     = '0;
    rel_ready      = 1'b0;
    defer_ready    = 1'b0;
    cfg_req        = 1'b0;
    cfg_write      = 1'b0;
    cfg_endpoint   = '0;
    cfg_wdata      = '0;

    // configuration survives the reset sweep
    for (int endpoint = 0; endpoint < 512; endpoint++) begin
      model_rate[endpoint]   = int'($urandom_range(8191));
      model_burst[endpoint]  = int'($urandom_range(127));
      model_tokens[endpoint] = 0;
      model_stamp[endpoint]  = 0;
      if (endpoint % 2 == 0) begin
        dut.u_sram0.u_mem.mem[endpoint / 2] = {7'(model_burst[endpoint]), 13'(model_rate[endpoint]),
                                               44'({$urandom, $urandom})};
      end else begin
        dut.u_sram1.u_mem.mem[endpoint / 2] = {7'(model_burst[endpoint]), 13'(model_rate[endpoint]),
                                               44'({$urandom, $urandom})};
      end
    end
    cycles(6);
    // a ring read of the last endpoint swept and a new descriptor wait through the sweep
    queue_cfg_read(511);
    send(510, 100);
    @(negedge clk);
    rst_n = 1'b1;
    wait (init_done);
    wait_idle();
    if (first_new_taken != init_cycle + 1) begin
      fail($sformatf("first new descriptor written %0d cycles after init_done", first_new_taken - init_cycle));
    end
    if (first_cfg_issue < 0 || first_cfg_issue > init_cycle + 1) fail("ring access not in the first slot");
    if (sweep_count != 512) fail($sformatf("%0d sweeps", sweep_count));
    $display("T0 reset sweep: init_done %0d cycles after reset, ring read at %0d, new taken at %0d",
             init_cycle - reset_release_cycle, first_cfg_issue - init_cycle, first_new_taken - init_cycle);

    // ring writes and reads
    endpoints = '{0, 1, 2, 3, 100, 101, 254, 255, 256, 257, 510, 511};
    foreach (endpoints[i]) queue_cfg_write(endpoints[i], int'($urandom_range(8191)), int'($urandom_range(127)));
    foreach (endpoints[i]) queue_cfg_read(endpoints[i]);
    queue_cfg_write(7, 8191, 127);
    queue_cfg_read(7);
    queue_cfg_write(8, 0, 0);
    queue_cfg_read(8);
    wait_idle();
    $display("T1 ring access: %0d writes, %0d reads", cfg_write_count, cfg_read_count);

    // reinsertions on an endpoint in debt are released whatever bits 127:99 hold, and the ring reads around
    // them show the bucket was not charged
    begin
      logic [28:0]       upper [$];
      logic [DESC_W-1:0] desc;
      int                releases_before;
      int                defers_before;

      queue_cfg_write(70, (4 << 8), (0 << 3));
      wait_idle();
      send(70, 16383);
      queue_cfg_read(70);
      wait_idle();
      upper = '{29'd0, 29'h1FFF_FFFF, 29'd1, 29'h1FF, 29'd1 << LINK_W, 29'h1FFF_FE00, 29'h1555_5555, 29'h0AAA_AAAA};
      foreach (upper[i]) begin
        desc                       = make_desc(70, 16383);
        desc[DESC_W-1:LINK_LSB]    = upper[i];
        releases_before            = release_out_count;
        defers_before              = defer_out_count;
        reins_to_send.push_back(desc);
        wait_idle();
        checks++;
        if (release_out_count != releases_before + 1 || defer_out_count != defers_before) begin
          fail($sformatf("reinsertion with bits 127:99 %h: %0d releases, %0d deferrals", upper[i],
                         release_out_count - releases_before, defer_out_count - defers_before));
        end
      end
      queue_cfg_read(70);
      wait_idle();
      $display("T1b reinsertions: %0d released on an endpoint in debt, none deferred, bucket not charged",
               upper.size());
    end

    // one endpoint decided one and two slots apart, among twins in the other sram and the same sram
    endpoint_a = 60;
    endpoint_b = 62;
    endpoint_c = 61;
    endpoint_d = 64;
    queue_cfg_write(endpoint_a, (14 << 8) | 0,   (6 << 3) | 0);
    queue_cfg_write(endpoint_b, (13 << 8) | 128, (5 << 3) | 3);
    queue_cfg_write(endpoint_c, (15 << 8) | 37,  (6 << 3) | 7);
    queue_cfg_write(endpoint_d, (12 << 8) | 255, (4 << 3) | 1);
    wait_idle();
    auto_reins_percent = 60;
    for (int round = 0; round < 40; round++) begin
      int pattern [$];
      case (round % 8)
        0:       pattern = '{endpoint_a, endpoint_a, endpoint_a, endpoint_a, endpoint_a, endpoint_a};
        1:       pattern = '{endpoint_a, endpoint_b, endpoint_a, endpoint_b, endpoint_a, endpoint_b};
        2:       pattern = '{endpoint_a, endpoint_b, endpoint_d, endpoint_a, endpoint_b, endpoint_d, endpoint_a};
        3:       pattern = '{endpoint_a, endpoint_c, endpoint_a, endpoint_c, endpoint_c, endpoint_a};
        4:       pattern = '{endpoint_a, endpoint_b, endpoint_c, endpoint_a, endpoint_d, endpoint_b, endpoint_a};
        5:       pattern = '{endpoint_c, endpoint_c, endpoint_a, endpoint_c, endpoint_b, endpoint_c};
        6:       pattern = '{endpoint_a, endpoint_a, endpoint_b, endpoint_b, endpoint_a, endpoint_a};
        default: pattern = '{endpoint_d, endpoint_a, endpoint_d, endpoint_c, endpoint_d};
      endcase
      foreach (pattern[i]) send(pattern[i], random_length());
      // ring accesses inside the burst
      if (round % 5 == 2) queue_cfg_read(pattern[0]);
      if (round % 5 == 4) begin
        queue_cfg_write(pattern[0], ((12 + round % 4) << 8) | (round * 7 % 256), (5 << 3) | (round % 8));
      end
      if (round % 10 == 7) queue_cfg_read(pattern[1]);
      cycles(int'($urandom_range(40)));
    end
    wait_idle();
    auto_reins_percent = 0;
    $display("T2 forwarding: d1 %0d (unit step %0d), d2 %0d (unit step %0d), twin %0d, same SRAM %0d",
             cover_one_slot, cover_one_slot_unit, cover_two_slots, cover_two_slots_unit, cover_twin,
             cover_same_sram);

    // ring write forwarded with its rate across a unit step
    // In [write, decision, decision] the third decision reads the SRAM before the write lands and
    // takes rate and tokens from the second, which took them from the write.
    queue_cfg_write(endpoint_a, (20 << 8), (6 << 3));
    wait_idle();
    for (int k = 0; k < 128; k++) begin
      while (((cycle + NOW_OFFSET) % 64) != longint'(k) % 64) @(negedge clk);
      queue_cfg_write(endpoint_a, ((((k + k / 64) % 2) != 0) ? (20 << 8) : (10 << 8)) | (k * 5 % 256),
                      (6 << 3) | (k % 8));
      send(endpoint_a, int'($urandom_range(5000, 2000)));
      send(endpoint_a, int'($urandom_range(3000, 100)));
      send(endpoint_a, int'($urandom_range(3000, 100)));
      queue_cfg_read(endpoint_a);
      wait_idle();
    end
    $display("T2b ring write forwarded with its rate across a unit step: %0d times", cover_cfg_write_rate);

    // refresh next to traffic on its endpoint
    begin
      int target;
      target = (refresh_next + 1) % 512;
      queue_cfg_write(target, (16 << 8) | 77, (9 << 3) | 2);
      wait_idle();
      for (int i = 0; i < 1200; i++) send(target, random_length());
      wait_idle();
      $display("T2c refresh of %0d in traffic: refresh after decision %0d, decision after refresh %0d",
               target, cover_refresh_after, cover_refresh_forward);
    end

    // random traffic with back-pressure, reinsertions and ring accesses
    endpoints = '{20, 21, 22, 24, 26, 27, 40, 41};
    foreach (endpoints[i]) begin
      queue_cfg_write(endpoints[i], int'(($urandom_range(22, 12) << 8) | $urandom_range(255)),
                      int'(($urandom_range(8, 3) << 3) | $urandom_range(7)));
    end
    // tiny rate and huge burst, then saturated rate and smallest burst
    queue_cfg_write(42, (0 << 8) | 255, 127);
    queue_cfg_write(43, (31 << 8) | 255, 0);
    endpoints.push_back(42);
    endpoints.push_back(43);
    wait_idle();
    auto_reins_percent = 70;
    new_percent        = 80;
    reins_percent      = 80;
    release_percent    = 75;
    defer_percent      = 60;
    for (int n = 0; n < 12000; n++) begin
      send(endpoints[$urandom_range(endpoints.size() - 1)], random_length());
      if ($urandom_range(299) == 0) queue_cfg_read(endpoints[$urandom_range(endpoints.size() - 1)]);
      if ($urandom_range(999) == 0) begin
        queue_cfg_write(endpoints[$urandom_range(7)], int'(($urandom_range(22, 12) << 8) | $urandom_range(255)),
                        int'(($urandom_range(8, 3) << 3) | $urandom_range(7)));
      end
      if (new_to_send.size() > 16) cycles(int'($urandom_range(20)));
    end
    wait_idle();
    $display("T3 random: %0d new (%0d conform, %0d deferred), %0d reinsertions, all released",
             new_count, conform_count, defer_count, reins_count);
    if (reins_release_count != reins_count) fail("reinsertion not released");

    // deferral and release back-pressure
    new_percent        = 100;
    reins_percent      = 100;
    release_percent    = 100;
    defer_percent      = 100;
    auto_reins_percent = 0;
    // 70 defers everything with its 128-byte burst, 72 lets everything conform
    queue_cfg_write(70, (4 << 8), (0 << 3));
    queue_cfg_write(72, (31 << 8), 127);
    wait_idle();
    defer_hold = 1;
    cycles(2);
    count_before = defer_out_count;
    for (int i = 0; i < 40; i++) send(70, random_length());
    cycles(300);
    // the deferral places are all taken now, the new queue holds all seven places, and reinsertions still go to
    // release
    if (!defer_urgent || new_to_send.size() == 0) fail("deferrals not backed up into the new queue");
    if (int'(new_queue_count) != NEW_QUEUE_DEPTH || new_taken.size() != NEW_QUEUE_DEPTH) begin
      fail($sformatf("new queue holds %0d with %0d written and not decided, deferrals held", new_queue_count,
                     new_taken.size()));
    end
    reins_before = reins_release_count;
    for (int i = 0; i < 6; i++) reins_to_send.push_back(make_reins(make_desc(70, 64)));
    cycles(200);
    if (defer_out_count != count_before) fail("deferrals flowed while defer_ready was low");
    if (reins_release_count - reins_before != 6 || reins_taken.size() != 0 || expected_releases.size() != 0) begin
      fail($sformatf("%0d of 6 reinsertions released while the deferrals were held", reins_release_count - reins_before));
    end
    $display("T4 defer_ready low: %0d deferrals held in the lane, %0d descriptors in its new queue, %0d reinsertions released",
             expected_defers.size(), new_queue_count, reins_release_count - reins_before);
    defer_hold = 0;
    wait_idle();
    release_hold = 1;
    cycles(2);
    count_before = release_out_count;
    for (int i = 0; i < 40; i++) send(72, random_length());
    for (int i = 0; i < 6; i++) reins_to_send.push_back(make_reins(make_desc(72, 64)));
    cycles(400);
    if (release_out_count != count_before) fail("releases flowed while rel_ready was low");
    // the six release places hold conforming descriptors and at most four reinsertions
    if (expected_releases.size() + reins_entered - reins_release_count != RELEASE_PLACES ||
        reins_entered - reins_release_count > REINS_PLACES || int'(new_queue_count) != NEW_QUEUE_DEPTH ||
        new_taken.size() != NEW_QUEUE_DEPTH) begin
      fail($sformatf("rel_ready low: %0d conforming and %0d reinsertions held, new queue %0d, %0d not decided",
                     expected_releases.size(), reins_entered - reins_release_count, new_queue_count,
                     new_taken.size()));
    end
    $display("T4 rel_ready low: %0d conforming and %0d reinsertions held in the release queue, %0d in the new queue",
             expected_releases.size(), reins_entered - reins_release_count, new_queue_count);
    release_hold = 0;
    wait_idle();
    defer_percent   = 30;
    release_percent = 30;
    for (int i = 0; i < 200; i++) send(($urandom_range(1) != 0) ? 70 : 72, random_length());
    wait_idle();
    defer_percent   = 100;
    release_percent = 100;
    $display("T4 back-pressure: done, %0d releases and %0d deferrals so far", release_out_count, defer_out_count);

    // debt saturates at the most negative token value
    queue_cfg_write(300, 0, 0);
    wait_idle();
    for (int i = 0; i < 560; i++) send(300, 16383);
    wait_idle();
    queue_cfg_read(300);
    wait_idle();
    if (model_tokens[300] != TOKENS_MIN || cfg_last_rdata[29:0] != 30'h2000_0000) begin
      fail($sformatf("tokens of 300 did not saturate: model %0d", model_tokens[300]));
    end
    $display("T5 saturation: tokens %h after %0d bytes at the lowest rate", cfg_last_rdata[29:0], 560 * 16383);
    queue_cfg_write(300, 2048, 32);
    wait_idle();

    // idle past a full stamp wrap
    // 400 earns 64 token units a unit with an 8 KB burst, 401 earns 16 with a 128 KB burst.
    queue_cfg_write(400, (6 << 8), (6 << 3));
    queue_cfg_write(401, (4 << 8), (10 << 3));
    queue_cfg_write(402, (9 << 8) | 100, (12 << 3) | 5);
    wait_idle();
    send(400, 16000);
    send(400, 16000);
    for (int i = 0; i < 9; i++) send(401, 14000);
    send(402, 5000);
    wait_idle();
    begin
      longint idle_from;
      idle_from = cycle;
      // 18,750 units, more than one wrap of 16,384
      cycles(1200000);
      $display("T6 stamp wrap: idle for %0d cycles, %0d refreshes", cycle - idle_from, refresh_count);
    end
    send(400, 64);
    send(401, 4000);
    send(402, 16383);
    queue_cfg_read(400);
    queue_cfg_read(401);
    queue_cfg_read(402);
    wait_idle();
    if (cover_long_idle < 3) fail("idle endpoints were not decided after half a wrap");

    // conforming latency through the lane
    for (int i = 0; i < 16; i++) begin
      wait_idle();
      cycles(i % 2 + 3);
      new_to_send.push_back(make_desc(72, 64));
      latency_handle  = new_to_send[0][63:0];
      latency_taken   = -1;
      latency_refresh = refresh_count;
      latency_armed   = 1;
      wait_idle();
      if (latency_armed) fail("latency descriptor not seen");
    end
    $display("T7 latency new_valid taken -> rel_valid: %0d to %0d cycles (%0d samples)", latency_min, latency_max,
             latency_samples);
    if (latency_max > 7) fail("conforming latency above 7 cycles");

    // throughput, all conforming
    for (int i = 0; i < 6000; i++) send(72, random_length());
    cycles(200);
    throughput_decisions = 0;
    throughput_on        = 1;
    cycles(8192);
    throughput_on = 0;
    $display("T8 throughput, all conforming: %0d decisions in 4096 slots (%0.2f%%)", throughput_decisions,
             100.0 * throughput_decisions / 4096.0);
    if (throughput_decisions < 4080) fail("throughput below 99.6% of the slots");
    wait_idle();

    // Reinsertions take no slot, so beside a stream of them the lane releases more descriptors
    // than it has slots. New descriptors come first, and the reinsertions take the cycles and
    // places that they leave.
    begin
      int reins_from;

      for (int i = 0; i < 6000; i++) send(72, random_length());
      for (int i = 0; i < 4000; i++) reins_to_send.push_back(make_reins(make_desc(72, random_length())));
      reins_percent = 40;
      cycles(200);
      reins_from           = reins_entered;
      throughput_decisions = 0;
      throughput_on        = 1;
      cycles(8192);
      throughput_on = 0;
      $display("T8 throughput, conforming beside reinsertions: %0d decisions in 4096 slots (%0.2f%%), %0d reinsertions",
               throughput_decisions, 100.0 * throughput_decisions / 4096.0, reins_entered - reins_from);
      if (throughput_decisions + reins_entered - reins_from <= 4096) begin
        fail("no more releases than slots beside reinsertions");
      end
      new_to_send.delete();
      reins_to_send.delete();
      wait_idle();
      reins_percent = 100;
    end

    // throughput, every descriptor deferred once and released at its reinsertion, which needs
    // one decision for each descriptor
    begin
      int reins_from;

      queue_cfg_write(74, (8 << 8), (0 << 3));
      wait_idle();
      auto_reins_percent = 100;
      for (int i = 0; i < 4000; i++) send(74, random_length());
      cycles(300);
      reins_from           = reins_entered;
      throughput_decisions = 0;
      throughput_on        = 1;
      cycles(8192);
      throughput_on = 0;
      $display("T8 throughput, deferred then reinserted: %0d decisions in 4096 slots (%0.2f%%), %0d reinsertions",
               throughput_decisions, 100.0 * throughput_decisions / 4096.0, reins_entered - reins_from);
      if (throughput_decisions + reins_entered - reins_from <= 4096) fail("no more releases than slots");
      if (reins_entered - reins_from < throughput_decisions - 16) fail("reinsertions fell behind the deferrals");
      wait_idle();
      auto_reins_percent = 0;
    end

    // memory test stops issue
    reads_before = cfg_read_count;
    @(negedge clk);
    bist_active = 1'b1;
    bist_from   = cycle;
    bist_to     = -1;
    for (int i = 0; i < 4; i++) send(72, 100);
    queue_cfg_read(72);
    count_before = new_count;
    cycles(300);
    if (new_count != count_before || cfg_read_count != reads_before) fail("decisions during the memory test");
    bist_active  = 1'b0;
    bist_to      = cycle - 1;
    last_refresh = -1;
    wait_idle();
    if (bist_fail !== 2'b00) fail("bist_fail set");
    $display("T9 memory test window: no issue");

    // core reset in traffic, sweep, then traffic again
    auto_reins_percent = 50;
    for (int i = 0; i < 60; i++) send(endpoints[$urandom_range(7)], random_length());
    cycles(40);
    new_to_send.delete();
    reins_to_send.delete();
    reset_lane(5);
    bist_from = -1;
    wait (init_done);
    for (int i = 0; i < 600; i++) send(endpoints[$urandom_range(endpoints.size() - 1)], random_length());
    foreach (endpoints[i]) queue_cfg_read(endpoints[i]);
    wait_idle();
    auto_reins_percent = 0;
    $display("T10 reset in traffic: sweep %0d, then traffic checked", sweep_count);

    // ring write, then decisions on its endpoint one and two slots later
    // A lost write would leave the old 128-byte burst and show as a deferral or a longer delay.
    begin
      int exact_runs;
      int one_slot_before;
      int two_slots_before;
      int unit_before;

      exact_runs       = 0;
      one_slot_before  = cover_write_new[1];
      two_slots_before = cover_write_new[2];
      unit_before      = cover_write_new_unit;
      endpoint_a = 90;
      endpoint_b = 91;
      endpoint_c = 92;
      queue_cfg_write(endpoint_b, (16 << 8), (9 << 3));
      queue_cfg_write(endpoint_c, (16 << 8), (9 << 3));
      wait_idle();
      for (int k = 0; k < 128; k++) begin
        int pattern;
        int length;
        int refreshes_before;
        int conform_before;
        int defer_before;
        int new_before [1:2];
        int conform_expected;
        int defer_expected;
        int unit_cycle;

        pattern    = k % 4;
        length     = ((k / 4) % 2 == 0) ? 6000 : 9000;
        unit_cycle = (k / 8) * 4;
        queue_cfg_write(endpoint_a, (4 << 8), 0);
        wait_idle();
        while (((cycle + NOW_OFFSET) % 64) != longint'(unit_cycle)) @(negedge clk);
        refreshes_before = refresh_count;
        conform_before   = conform_count;
        defer_before     = defer_count;
        new_before       = cover_write_new;

        // 8 KB burst and 64 bytes a unit
        queue_cfg_write(endpoint_a, (12 << 8), (6 << 3));
        case (pattern)
          0: begin
            send(endpoint_a, length);
          end
          1: begin
            send(endpoint_a, 6000);
            send(endpoint_a, length);
          end
          2: begin
            send(endpoint_b, 100);
            send(endpoint_a, length);
          end
          default: begin
            send(endpoint_c, 100);
            send(endpoint_a, length);
          end
        endcase
        wait_idle();

        conform_expected = ((pattern != 0) ? 1 : 0) + ((pattern != 1 && length == 6000) ? 1 : 0);
        defer_expected   = (pattern == 1 || length == 9000) ? 1 : 0;
        if (conform_count - conform_before != conform_expected || defer_count - defer_before != defer_expected) begin
          fail($sformatf("write then decisions, pattern %0d length %0d: %0d conform, %0d deferred", pattern,
                         length, conform_count - conform_before, defer_count - defer_before));
        end

        // a refresh may take a slot between the write and the decisions
        if (refresh_count == refreshes_before) begin
          exact_runs++;
          if (cover_write_new[1] - new_before[1] != ((pattern <= 1) ? 1 : 0) ||
              cover_write_new[2] - new_before[2] != ((pattern >= 1) ? 1 : 0)) begin
            fail($sformatf("write then decisions, pattern %0d: spacing not as sent", pattern));
          end
        end
      end
      if (exact_runs < 112) fail($sformatf("write then decisions: only %0d runs without a refresh", exact_runs));
      $display("T11 ring write then decisions: %0d runs, %0d at one slot, %0d at two slots, %0d across a unit step",
               exact_runs, cover_write_new[1] - one_slot_before, cover_write_new[2] - two_slots_before,
               cover_write_new_unit - unit_before);
    end

    // ring write, then the refresh of its endpoint one or two slots later
    // The write is raised at a negative edge of a phase-0 cycle and issues two cycles later, in the
    // next slot. A refresh is issued in the slot after the slot count reaches 511.
    for (int variant = 0; variant < 3; variant++) begin
      int target;
      int refresh_before [1:2];

      count_before = refresh_count;
      while (refresh_count == count_before) @(negedge clk);
      target = refresh_next;
      if (int'(dut.refresh_ptr_q) != target) fail("refresh pointer differs from the bench's");
      queue_cfg_write(target, (4 << 8), 0);
      wait_idle();
      while (!(dut.phase_q == 1'b0 && dut.slot_count_q == ((variant == 0) ? 9'd510 : 9'd509))) @(negedge clk);
      refresh_before = cover_write_refresh;
      queue_cfg_write(target, (12 << 8), (6 << 3));
      if (variant == 2) send(target, 3000);
      count_before = refresh_count;
      while (refresh_count == count_before) @(negedge clk);
      wait_idle();
      if (cover_write_refresh[1] - refresh_before[1] != ((variant == 0) ? 1 : 0) ||
          cover_write_refresh[2] - refresh_before[2] != ((variant == 0) ? 0 : 1)) begin
        fail($sformatf("write then refresh, variant %0d: refresh not where intended", variant));
      end
      queue_cfg_read(target);
      wait_idle();
      if (cfg_last_rdata[RATE_LSB +: RATE_W] != 13'(12 << 8) ||
          cfg_last_rdata[BURST_LSB +: BURST_W] != 7'(6 << 3)) begin
        fail($sformatf("write then refresh, variant %0d: configuration lost", variant));
      end
    end
    $display("T11 ring write then refresh: %0d at one slot, %0d at two slots", cover_write_refresh[1],
             cover_write_refresh[2]);

    // nine largest descriptors into debt on one tunnel, past 131,072 bytes
    begin
      int     rate;
      longint debt;
      longint lower;

      rate = (3 << 8) | 77;
      queue_cfg_write(310, rate, 0);
      wait_idle();
      count_before = conform_count;
      traced_debts.delete();
      traced_delays.delete();
      trace_debts = 1;
      for (int i = 0; i < 9; i++) send(310, 16383);
      wait_idle();
      trace_debts = 0;
      queue_cfg_read(310);
      wait_idle();

      if (conform_count != count_before || traced_debts.size() != 9 || traced_delays.size() != 9) begin
        fail($sformatf("deep debt: %0d conform, %0d debts, %0d delays", conform_count - count_before,
                       traced_debts.size(), traced_delays.size()));
      end else begin
        if (traced_debts[0] != (16383 - 128) * 64) fail($sformatf("deep debt: first debt %0d", traced_debts[0]));
        for (int i = 1; i < 9; i++) begin
          if (traced_debts[i] > traced_debts[i-1] + 16383 * 64 ||
              traced_debts[i] < traced_debts[i-1] + 16383 * 64 - refill_tokens(2, rate)) begin
            fail($sformatf("deep debt: debt %0d after %0d", traced_debts[i], traced_debts[i-1]));
          end
        end
        if (traced_debts[8] <= 131072 * 64) fail("deep debt: debt not past 131,072 bytes");
        if (cfg_last_rdata[29] != 1'b1 || -longint'(signed'(cfg_last_rdata[29:0])) != traced_debts[8]) begin
          fail($sformatf("deep debt: tokens %h, expected debt %0d", cfg_last_rdata[29:0], traced_debts[8]));
        end
        foreach (traced_debts[i]) begin
          debt  = traced_debts[i];
          lower = delay_exact(debt, rate);
          if (traced_delays[i] < lower || traced_delays[i] > lower + lower / 4096 + 1) begin
            fail($sformatf("deep debt: delay %0d for debt %0d, exact %0d", traced_delays[i], debt, lower));
          end
        end
      end
      $display("T12 deep debt: %0d bytes after nine of 16,383, delays %0d to %0d units",
               traced_debts[8] / 64, traced_delays[0], traced_delays[8]);
    end

    // highest endpoint and tunnel
    if (511 * LANES + LANE_ID != 2047) fail("endpoint 511 is not tunnel 2047");
    queue_cfg_write(511, (14 << 8) | 200, (3 << 3) | 5);
    queue_cfg_write(510, (14 << 8), (8 << 3));
    wait_idle();
    auto_reins_percent = 100;
    for (int i = 0; i < 300; i++) send((i % 5 == 3) ? 510 : 511, random_length());
    wait_idle();
    auto_reins_percent = 0;
    queue_cfg_read(511);
    queue_cfg_write(511, 8191, 127);
    wait_idle();
    send(511, 16383);
    send(511, 16383);
    queue_cfg_read(511);
    wait_idle();
    if (top_tunnel_releases == 0 || top_tunnel_defers == 0 || top_tunnel_reins == 0) begin
      fail("tunnel 2047 not released, deferred and reinserted");
    end
    $display("T13 tunnel 2047: %0d releases, %0d deferrals, %0d reinsertions", top_tunnel_releases,
             top_tunnel_defers, top_tunnel_reins);

    // Reinsertions beside a conforming stream that never lets the new queue run dry. With rel_ready
    // high in every cycle or in every second cycle, on either phase of the issue slots, every
    // reinsertion must enter within REINS_WAIT_LIMIT cycles of reaching the head of its queue. In
    // every second cycle egress takes only what the stream brings, so the reinsertions wait for
    // the patience. The last variant releases at random in half of the cycles.
    queue_cfg_write(72, (31 << 8), 127);
    wait_idle();
    for (int variant = 0; variant < 4; variant++) begin
      int     new_from;
      int     reins_from;
      int     wait_from;
      int     overdue_from;
      longint from;
      string  pattern;

      new_from         = new_count;
      reins_from       = reins_entries;
      wait_from        = reins_wait_total;
      overdue_from     = cover_overdue;
      reins_wait_max   = 0;
      from             = cycle;
      release_parity   = (variant == 1) ? slot_parity : ((variant == 2) ? (slot_parity + 1) % 2 : -1);
      release_percent  = (variant == 3) ? 50 : 100;
      reins_percent    = 20;
      case (variant)
        0:       pattern = "always";
        1:       pattern = "in issue cycles";
        2:       pattern = "between issue cycles";
        default: pattern = "at random";
      endcase
      for (int i = 0; i < 100; i++) reins_to_send.push_back(make_reins(make_desc(72, random_length())));
      while (reins_entries - reins_from < 100 && cycle - from < 100000) begin
        while (new_to_send.size() < 8) send(72, random_length());
        @(negedge clk);
      end
      new_to_send.delete();
      wait_idle();
      $display("T14 reinsertions beside a conforming stream, rel_ready %s: %0d reinsertions, longest wait %0d cycles, mean %0.2f, %0d new decided, %0d slots held by a reinsertion past its patience, %0d cycles",
               pattern, reins_entries - reins_from, reins_wait_max,
               real'(reins_wait_total - wait_from) / real'(reins_entries - reins_from), new_count - new_from,
               cover_overdue - overdue_from, cycle - from);
      if (reins_entries - reins_from != 100) fail("reinsertions lost beside the conforming stream");
      if (variant < 3 && reins_wait_max > REINS_WAIT_LIMIT) begin
        fail($sformatf("reinsertion waited %0d cycles at the head of its queue, %0d allowed", reins_wait_max,
                       REINS_WAIT_LIMIT));
      end
      if ((variant == 1 || variant == 2) && reins_wait_max < REINS_PATIENCE) begin
        fail($sformatf("reinsertions waited %0d cycles at most, the patience was never reached", reins_wait_max));
      end
    end
    release_parity  = -1;
    release_percent = 100;
    reins_percent   = 100;

    // summary
    if (credits_seen != credits_expected) begin
      fail($sformatf("credits %0d, expected %0d", credits_seen, credits_expected));
    end
    if (cover_one_slot == 0 || cover_two_slots == 0 || cover_one_slot_unit == 0 || cover_two_slots_unit == 0 ||
        cover_twin == 0 || cover_same_sram == 0 || cover_cfg_write_forward == 0 || cover_cfg_read_forward == 0 ||
        cover_refresh_forward == 0 || cover_refresh_after == 0 || cover_sweep_forward == 0 ||
        cover_cfg_write_rate == 0 || cover_clamp == 0 || cover_saturate == 0 || cover_calendar_bits == 0 ||
        cover_long_idle == 0 || cover_write_new[1] == 0 || cover_write_new[2] == 0 || cover_write_new_unit == 0 ||
        cover_write_refresh[1] == 0 || cover_write_refresh[2] == 0 || cover_new_first == 0 || cover_reins_held == 0 ||
        cover_overdue == 0 || cover_decide_block == 0 || cover_urgent == 0 || new_queue_most != NEW_QUEUE_DEPTH) begin
      fail("coverage hole");
    end
    $display("coverage: d1 %0d d1-unit %0d d2 %0d d2-unit %0d twin %0d same-SRAM %0d cfgw-fwd %0d cfgr-fwd %0d",
             cover_one_slot, cover_one_slot_unit, cover_two_slots, cover_two_slots_unit, cover_twin, cover_same_sram,
             cover_cfg_write_forward, cover_cfg_read_forward);
    $display("coverage: refresh-fwd %0d/%0d sweep-fwd %0d cfgw-rate-unit %0d clamp %0d saturate %0d cal-bits %0d long-idle %0d",
             cover_refresh_forward, cover_refresh_after, cover_sweep_forward, cover_cfg_write_rate, cover_clamp,
             cover_saturate, cover_calendar_bits, cover_long_idle);
    $display("places: new issued past a waiting reinsertion %0d, reinsertion held by four places in use %0d, new held past the patience %0d, reinsertion behind a decision %0d, urgent cycles %0d, new queue at most %0d",
             cover_new_first, cover_reins_held, cover_overdue, cover_decide_block, cover_urgent, new_queue_most);
    $display("decisions: %0d new, %0d reinsertions, %0d refreshes, %0d sweeps, %0d ring reads, %0d ring writes",
             new_count, reins_count, refresh_count, sweep_count, cfg_read_count, cfg_write_count);
    $display("outputs: %0d releases, %0d deferrals, %0d credits; %0d checks, %0d cycles",
             release_out_count, defer_out_count, credits_seen, checks, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      bench_fail($sformatf("%0d errors", errors));
    end
    $finish;
  end

  // timeout
  initial begin
    #(2 * 64'd5_000_000);
    bench_fail("timeout");
  end

endmodule
