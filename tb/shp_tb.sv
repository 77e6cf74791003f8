module shp_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import tb_model_pkg::*;

  localparam int PIPES = 4;
  localparam int TUNNELS = 2048;
  localparam int TENANTS = 1024;

  // margins in cycles
  localparam int SKEW = 16;
  localparam int RESET_GRACE = 8;
  localparam int SWEEP_LIMIT = 1100;
  localparam int RING_READY_EDGE = 8;

  localparam int STREAM_NONE     = 0;
  localparam int STREAM_WORKLOAD = 1;
  localparam int STREAM_BANK     = 2;
  localparam int STREAM_FLIP     = 3;
  localparam int STREAM_MIXED    = 4;
  localparam int STREAM_SHAPE    = 5;
  localparam int STREAM_DEFER    = 6;
  localparam int STREAM_SHARED   = 7;
  localparam int STREAM_CROWD    = 8;
  localparam int STREAM_VIRUS    = 9;

  // configurations
  localparam int FAST_RATE   = (20 << 8);
  localparam int SMALL_BURST = 0;
  localparam int WIDE_RATE   = (24 << 8);
  localparam int WIDE_BURST  = 127;
  localparam int SLOW_RATE   = (8 << 8);

  // ports
  logic                core_clk;
  logic                ring_clk;
  logic                core_rst_n;
  logic                ring_rst_n;
  logic [PIPES-1:0]    desc_valid;
  logic [PIPES-1:0]    desc_ready;
  logic [127:0]        desc_data [PIPES];
  logic [PIPES-1:0]    rel_valid;
  logic [PIPES-1:0]    rel_ready;
  logic [127:0]        rel_data [PIPES];
  logic                ring_in_valid;
  logic [15:0]         ring_in_data;
  logic                ring_out_valid;
  logic [15:0]         ring_out_data;
  logic                scan_en;
  logic                test_mode;
  logic [18:0]         scan_in;
  logic [18:0]         scan_out;

  shp_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .desc_p0_valid  (desc_valid[0]),
    .desc_p0_ready  (desc_ready[0]),
    .desc_p0_data   (desc_data[0]),
    .desc_p1_valid  (desc_valid[1]),
    .desc_p1_ready  (desc_ready[1]),
    .desc_p1_data   (desc_data[1]),
    .desc_p2_valid  (desc_valid[2]),
    .desc_p2_ready  (desc_ready[2]),
    .desc_p2_data   (desc_data[2]),
    .desc_p3_valid  (desc_valid[3]),
    .desc_p3_ready  (desc_ready[3]),
    .desc_p3_data   (desc_data[3]),
    .rel_p0_valid   (rel_valid[0]),
    .rel_p0_ready   (rel_ready[0]),
    .rel_p0_data    (rel_data[0]),
    .rel_p1_valid   (rel_valid[1]),
    .rel_p1_ready   (rel_ready[1]),
    .rel_p1_data    (rel_data[1]),
    .rel_p2_valid   (rel_valid[2]),
    .rel_p2_ready   (rel_ready[2]),
    .rel_p2_data    (rel_data[2]),
    .rel_p3_valid   (rel_valid[3]),
    .rel_p3_ready   (rel_ready[3]),
    .rel_p3_data    (rel_data[3]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // run state
  string  test_name;
  int     seed;
  int     errors;
  longint cycle;
  longint reset_cycle;
  longint reset_assert_cycle;
  bit     core_in_reset;
  bit     sweeping;
  longint max_cycles;
  real    core_period;
  real    ring_period;

  // scoreboard
  typedef struct {
    logic [127:0] data;
    longint       arrival;
    int           outcome;
    int           expect_over;
    longint       due_low;
    longint       due_high;
    longint       delay_high;
    longint       seq;
    bit           probe;
    bit           droppable;
  } record_t;

  typedef struct {
    logic [127:0] data;
    longint       not_before;
    int           file_outcome;
    bit           probe;
    int           expect_over;
  } send_t;

  record_t book [logic [65:0]];

  logic [PIPES-1:0] valid_next;
  logic [127:0]     data_next [PIPES];
  logic [PIPES-1:0] ready_next;
  int               egress_gap;
  send_t   send_queue [PIPES][$];

  int      stream_kind [PIPES];
  longint  stream_index [PIPES];
  int      stream_gap [PIPES];
  int      stream_span;
  longint  handle_count [PIPES];
  bit      presented_probe [PIPES];
  int      presented_outcome [PIPES];
  int      presented_over [PIPES];
  longint  presented_at [PIPES];
  longint  taken_at [PIPES];

  // tunnel shadows, earliest and latest decisions
  int      tunnel_rate [PIPES][TUNNELS];
  int      tunnel_burst [PIPES][TUNNELS];
  longint  early_tokens [PIPES][TUNNELS];
  longint  early_stamp [PIPES][TUNNELS];
  longint  late_tokens [PIPES][TUNNELS];
  longint  late_stamp [PIPES][TUNNELS];
  longint  tunnel_seq [PIPES][TUNNELS];
  longint  conform_seq [PIPES][TUNNELS];
  longint  first_arrival [PIPES][TUNNELS];
  longint  decision_latency;
  bit      check_upper;
  longint  upper_slack;

  // the workload's own account of each tunnel, which sets the lengths it sends
  bit      workload_on = 1'b0;
  int      workload_tunnels;
  longint  workload_debt;
  longint  workload_tokens [PIPES][TUNNELS];
  longint  workload_stamp [PIPES][TUNNELS];
  bit      workload_random;
  int      workload_share;
  longint  workload_others [PIPES];
  longint  workload_turns [PIPES][4];
  longint  workload_delay_min;
  longint  workload_delay_max;
  bit      workload_all_deferred;
  int      workload_conform_lanes;
  longint  workload_period;
  longint  workload_deferred;
  longint  workload_conformed;

  int      tenant_rate [TENANTS];
  int      tenant_burst [TENANTS];
  int      tenant_over [TENANTS];
  longint  tenant_first_release [TENANTS];

  // bytes charged to each tenant since its last configuration write, and the first release that charged it
  longint  tenant_bytes [TENANTS];
  longint  tenant_since [TENANTS];

  // measurements
  longint  taken [PIPES];
  longint  released [PIPES];
  longint  released_bytes [PIPES];
  longint  window_start;
  longint  window_end;
  longint  window_releases [PIPES];
  longint  window_bytes [PIPES];
  longint  window_cycles [PIPES][$];
  longint  max_conform_latency;
  longint  min_conform_latency;
  longint  probe_count;
  longint  min_due_slack;
  longint  max_due_slack;
  longint  max_quiet_lateness;
  longint  deferred_released;
  longint  dropped_by_reset;

  // port checks
  bit      quiet;
  longint  quiet_since;
  string   quiet_reason;
  longint  quiet_violations;
  longint  unknown_outputs;
  bit      bist_garbage;
  bit      bist_started;
  logic [PIPES-1:0] rel_held;
  logic [127:0]     rel_held_data [PIPES];
  longint  ready_fall_latency;
  longint  ready_return_latency;
  realtime reset_edge_time;

  // lanes of the releases that follow an egress stall
  int      order_left [PIPES];
  int      order_lanes [PIPES][4];

  // lane of every release while the round-robin check records
  bit      rr_record [PIPES];
  int      rr_lanes [PIPES][$];

  // the virus keeps its own scoreboard, and long deferrals note their release cycles
  bit      virus_on = 1'b0;
  bit      long_watch = 1'b0;
  longint  long_released [logic [65:0]];

  // ring packets, six flits with flit 0 in the top bits
  typedef logic [95:0] packet_t;
  packet_t ring_rx [$];
  packet_t ring_collect;
  int      ring_flits;
  bit      ring_quiet_partial;
  realtime ring_header_time;
  bit      verbose;
  longint  ring_max_latency;

  // messages

  function automatic void fail(input string message);
    errors++;
    if (errors <= 40) begin
      $display("error: cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic void note(input string message);
    $display("note: cycle %0d: %s", cycle, message);
  endfunction

  // clocks

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period)) begin
      core_period = 0.833;
    end
    forever begin
      #(core_period - real'($rtoi(core_period * 500.0)) / 1000.0);
      core_clk = 1'b1;
      #(real'($rtoi(core_period * 500.0)) / 1000.0);
      core_clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    if (!$value$plusargs("ring_ns=%f", ring_period)) begin
      ring_period = 10.0;
    end
    #(0.31);
    forever begin
      #(ring_period / 2.0);
      ring_clk = 1'b1;
      #(ring_period / 2.0);
      ring_clk = 1'b0;
    end
  end

  // time base of the pipes

  function automatic longint pipe_time();
    return cycle - reset_cycle;
  endfunction

  function automatic longint unit_at(input longint pipe_cycle);
    return floor_div(pipe_cycle, UNIT_CYCLES);
  endfunction

  // model of one arrival

  function automatic record_t predict(input int p, input logic [127:0] data, input longint arrival);
    record_t r;
    int      tunnel;
    int      length;
    int      tenant;
    int      rate;
    int      burst;
    longint  need;
    longint  unit_early;
    longint  unit_late;
    longint  low;
    longint  high;
    longint  tokens_now;
    longint  delay_early;
    longint  delay_late;
    longint  now;

    tunnel = int'(data[98:88]);
    tenant = int'(data[87:78]);
    length = int'(data[77:64]);
    rate = tunnel_rate[p][tunnel];
    burst = tunnel_burst[p][tunnel];
    need = longint'(length) * TOKENS_PER_BYTE;
    now = arrival - reset_cycle;

    r.data = data;
    r.arrival = arrival;
    r.expect_over = tenant_over[tenant];
    r.due_low = 0;
    r.due_high = 0;
    r.delay_high = 0;
    r.probe = 1'b0;
    r.droppable = 1'b0;
    tunnel_seq[p][tunnel]++;
    r.seq = tunnel_seq[p][tunnel];

    if (rate < 0) begin
      fail($sformatf("pipe %0d: descriptor for tunnel %0d, which the run never configured", p, tunnel));
      r.outcome = OUTCOME_UNKNOWN;
      return r;
    end

    unit_early = max_long(unit_at(max_long(0, now - SKEW)), early_stamp[p][tunnel]);
    unit_late = max_long(unit_at(now + decision_latency), late_stamp[p][tunnel]);
    low = level(late_tokens[p][tunnel], late_stamp[p][tunnel], unit_at(max_long(0, now - SKEW)), rate, burst);
    high = level(early_tokens[p][tunnel], early_stamp[p][tunnel], unit_late, rate, burst);
    if (low >= need) begin
      r.outcome = OUTCOME_CONFORM;
    end else if (high < need) begin
      r.outcome = OUTCOME_DEFER;
    end else begin
      r.outcome = OUTCOME_UNKNOWN;
    end

    tokens_now = level(early_tokens[p][tunnel], early_stamp[p][tunnel], unit_early, rate, burst);
    early_tokens[p][tunnel] = saturate(tokens_now - need);
    early_stamp[p][tunnel] = unit_early;
    delay_early = (tokens_now >= need) ? 0 : delay_units(-early_tokens[p][tunnel], rate);

    tokens_now = level(late_tokens[p][tunnel], late_stamp[p][tunnel], unit_late, rate, burst);
    late_tokens[p][tunnel] = saturate(tokens_now - need);
    late_stamp[p][tunnel] = unit_late;
    delay_late = (tokens_now >= need) ? 0 : delay_units(-late_tokens[p][tunnel], rate);

    if (r.outcome != OUTCOME_CONFORM) begin
      // pipe time lags the testbench's by 0 to SKEW cycles
      r.due_low = reset_cycle + (unit_early + max_long(1, delay_early)) * UNIT_CYCLES;
      r.due_high = reset_cycle + SKEW + (unit_late + max_long(1, delay_late)) * UNIT_CYCLES
                 + UNIT_CYCLES + SLOT_CYCLES + ceil_div(max_long(1, delay_late) * UNIT_CYCLES, 2048) + upper_slack;
      r.delay_high = max_long(1, delay_late);
    end
    return r;
  endfunction

  function automatic void admit(input int p, input logic [127:0] data);
    record_t r;
    logic [63:0] handle;

    taken_at[p] = cycle;
    if (virus_on) begin
      virus_admit(p, data);
      return;
    end
    handle = data[63:0];
    if (data[127:99] != '0) begin
      fail($sformatf("pipe %0d: testbench sent reserved bits", p));
    end
    r = predict(p, data, cycle);
    r.probe = presented_probe[p];
    if (presented_over[p] >= 0) begin
      r.expect_over = presented_over[p];
    end
    if (presented_outcome[p] >= 0 && presented_outcome[p] != r.outcome) begin
      fail($sformatf("pipe %0d tunnel %0d: expected outcome %0d, bench arithmetic gives %0d",
                     p, data[98:88], presented_outcome[p], r.outcome));
      r.outcome = presented_outcome[p];
    end
    r.droppable = core_in_reset || sweeping;
    if (workload_on) begin
      workload_charge(p, data);
      if (r.outcome == OUTCOME_DEFER) begin
        workload_delay_min = min_long(workload_delay_min, r.delay_high);
        workload_delay_max = max_long(workload_delay_max, r.delay_high);
      end
      if (workload_all_deferred && r.outcome == OUTCOME_CONFORM) begin
        fail($sformatf("pipe %0d tunnel %0d: bench arithmetic gives outcome %0d at the first decision, deferral needed",
                       p, data[98:88], r.outcome));
      end
    end
    if (book.exists({2'(p), handle})) begin
      fail($sformatf("pipe %0d: handle %h reused by the testbench", p, handle));
    end
    book[{2'(p), handle}] = r;
    taken[p]++;
    if (first_arrival[p][data[98:88]] < 0) begin
      first_arrival[p][data[98:88]] = cycle;
    end
  endfunction

  function automatic void retire(input int p, input logic [127:0] data);
    record_t     r;
    logic [63:0] handle;
    int          tunnel;
    int          tenant;
    longint      latency;

    handle = data[63:0];
    released[p]++;
    if (virus_on) begin
      virus_retire(p, data);
      return;
    end
    if (long_watch) begin
      long_released[{2'(p), handle}] = cycle;
    end
    if (bist_garbage) begin
      if (book.exists({2'(p), handle})) begin
        book.delete({2'(p), handle});
      end
      return;
    end
    if (!book.exists({2'(p), handle})) begin
      fail($sformatf("pipe %0d: release of unknown or already released handle %h (tunnel %0d)", p, handle,
                     data[98:88]));
      return;
    end
    r = book[{2'(p), handle}];
    book.delete({2'(p), handle});
    if (verbose) begin
      $display("note: cycle %0d: pipe %0d release tunnel %0d length %0d flags %b taken %0d due %0d", cycle, p,
               data[98:88], data[77:64], data[100:99], r.arrival, r.due_low);
    end
    tunnel = int'(data[98:88]);
    tenant = int'(data[87:78]);
    if (order_left[p] > 0) begin
      order_lanes[p][tunnel % 4]++;
      order_left[p]--;
      if (order_left[p] == 0) begin
        check_order(p);
      end
    end

    if (data[98:0] !== r.data[98:0]) begin
      fail($sformatf("pipe %0d: released fields %h differ from sent %h", p, data[98:0], r.data[98:0]));
    end
    if (data[127:101] !== '0) begin
      fail($sformatf("pipe %0d: reserved release bits 127:101 are %h", p, data[127:101]));
    end
    if (r.outcome != OUTCOME_UNKNOWN && data[99] !== (r.outcome == OUTCOME_DEFER)) begin
      fail($sformatf("pipe %0d tunnel %0d handle %h: deferred flag %0d, model says %s", p, tunnel, handle,
                     data[99], (r.outcome == OUTCOME_DEFER) ? "deferred" : "conforming"));
    end
    if (r.expect_over != 2 && data[100] !== r.expect_over[0]) begin
      fail($sformatf("pipe %0d tenant %0d handle %h: over-limit flag %0d, model says %0d", p, tenant, handle,
                     data[100], r.expect_over));
    end
    if (workload_on) begin
      if (data[99] === 1'b1) begin
        workload_deferred++;
      end else begin
        workload_conformed++;
      end
    end
    if (workload_on && workload_all_deferred && data[99] !== 1'b1) begin
      fail($sformatf("pipe %0d tunnel %0d handle %h: conformed at its first decision, a deferral needed", p, tunnel,
                     handle));
    end

    if (data[99]) begin
      deferred_released++;
      if (r.due_low != 0) begin
        if (cycle < r.due_low) begin
          fail($sformatf("pipe %0d tunnel %0d handle %h: released at %0d before its due time %0d", p, tunnel,
                         handle, cycle, r.due_low));
        end
        min_due_slack = min_long(min_due_slack, cycle - r.due_low);
        max_due_slack = max_long(max_due_slack, cycle - r.due_low);
        if (check_upper) begin
          max_quiet_lateness = max_long(max_quiet_lateness, cycle - r.due_low - r.delay_high * UNIT_CYCLES / 4096);
        end
      end
      if (check_upper && r.due_high != 0 && cycle > r.due_high) begin
        fail($sformatf("pipe %0d tunnel %0d handle %h: released at %0d, later than %0d on a quiet pipe", p,
                       tunnel, handle, cycle, r.due_high));
      end
    end else begin
      latency = cycle - r.arrival;
      if (conform_seq[p][tunnel] > r.seq) begin
        fail($sformatf("pipe %0d tunnel %0d: conforming descriptors released out of arrival order", p, tunnel));
      end
      conform_seq[p][tunnel] = max_long(conform_seq[p][tunnel], r.seq);
      if (r.probe) begin
        probe_count++;
        max_conform_latency = max_long(max_conform_latency, latency);
        min_conform_latency = min_long(min_conform_latency, latency);
      end
    end

    if (tenant_first_release[tenant] < 0) begin
      tenant_first_release[tenant] = cycle;
    end
    if (tenant_since[tenant] < 0) begin
      tenant_since[tenant] = cycle;
    end
    tenant_bytes[tenant] += longint'(data[77:64]);
    if (rr_record[p]) begin
      rr_lanes[p].push_back(tunnel % 4);
    end
    released_bytes[p] += longint'(data[77:64]);
    if (cycle >= window_start && cycle < window_end) begin
      window_releases[p]++;
      window_bytes[p] += longint'(data[77:64]);
      window_cycles[p].push_back(cycle);
    end
  endfunction

  // With every release queue full, the round robin takes each lane once in four releases. The first 16 after the
  // stall include the output register and the two-entry stage, chosen before the stall.
  function automatic void check_order(input int p);
    string counts;
    counts = $sformatf("%0d %0d %0d %0d", order_lanes[p][0], order_lanes[p][1], order_lanes[p][2],
                       order_lanes[p][3]);
    note($sformatf("pipe %0d: releases of lanes 0 to 3 after the stall: %s", p, counts));
    for (int l = 0; l < 4; l++) begin
      if (order_lanes[p][l] < 3) begin
        fail($sformatf("pipe %0d: lanes 0 to 3 had %s of the first 16 releases after the stall", p, counts));
        break;
      end
    end
  endfunction

  task automatic watch_order();
    for (int p = 0; p < PIPES; p++) begin
      order_left[p] = 16;
      for (int l = 0; l < 4; l++) begin
        order_lanes[p][l] = 0;
      end
    end
  endtask

  // descriptor sources

  function automatic logic [63:0] next_handle(input int p);
    logic [63:0] handle;
    handle_count[p]++;
    handle = {2'(p), 62'(handle_count[p])};
    if (handle_count[p][0]) begin
      handle = ~handle;
    end
    return handle;
  endfunction

  function automatic int workload_tunnel(input int index);
    return (33 * index) % TUNNELS;
  endfunction

  // Lane 0 takes the share (in percent) of the descriptors and lanes 1 to 3 the rest in turn. Within its lane a tunnel
  // is taken in turn or drawn at random, from the bench's seed. At a share of 25 in turn this is tunnel 33 k mod 2048
  // for descriptor k.
  function automatic int workload_pick(input int p, input longint k);
    int lane;
    int index;
    if (workload_random) begin
      lane = (int'($urandom % 100) < workload_share) ? 0 : 1 + int'($urandom % 3);
      index = int'($urandom % (workload_tunnels / 4));
    end else begin
      if ((k * workload_share) % 100 < workload_share) begin
        lane = 0;
      end else begin
        lane = 1 + int'(workload_others[p] % 3);
        workload_others[p]++;
      end
      index = int'(workload_turns[p][lane] % (workload_tunnels / 4));
      workload_turns[p][lane]++;
    end
    return workload_tunnel(4 * index + lane);
  endfunction

  function automatic int flip_tenant(input int p, input int index);
    return 8 * (index + 16) + 2 * p + index % 2;
  endfunction

  function automatic int plain_tenant(input int p, input int index);
    return 960 + p * 8 + index % 4;
  endfunction

  // tenants of the byte-sum checks: words 0 to 7 of banks 4 to 6, which no other part of a run charges
  function automatic int sum_tenant(input int bank, input int word);
    return 8 * word + bank;
  endfunction

  function automatic int conform_tunnel(input int index);
    return 1024 + index;
  endfunction

  function automatic int deferred_tunnel(input int index);
    return 1536 + index;
  endfunction

  function automatic logic [127:0] stream_next(input int p);
    longint k;
    int     tunnel;
    int     tenant;
    int     length;

    k = stream_index[p];
    stream_index[p]++;
    tunnel = 0;
    tenant = 0;
    length = 64;
    case (stream_kind[p])
      STREAM_WORKLOAD: begin
        tunnel = workload_pick(p, k);
        tenant = p;
        length = workload_length(p, tunnel, cycle + 1);
      end
      STREAM_BANK: begin
        tunnel = conform_tunnel(int'(k % 16));
        tenant = 8 * p + 3;
        length = 64 + int'($urandom % 1437);
      end
      STREAM_FLIP: begin
        tunnel = conform_tunnel(int'(k % 16));
        tenant = flip_tenant(p, int'(k % 16));
        length = 80;
      end
      STREAM_MIXED: begin
        if (k % 2 == 0) begin
          tunnel = conform_tunnel(int'((k / 2) % stream_span));
          length = 64 + int'($urandom % 1437);
        end else begin
          tunnel = deferred_tunnel(int'((k / 2) % stream_span));
          length = 129 + int'($urandom % 400);
        end
        tenant = plain_tenant(p, int'(k % stream_span));
      end
      STREAM_SHAPE: begin
        tunnel = 100;
        tenant = plain_tenant(p, 0);
        length = 64;
      end
      STREAM_DEFER: begin
        tunnel = deferred_tunnel(int'(k % stream_span));
        tenant = plain_tenant(p, int'(k % stream_span));
        length = 129 + int'($urandom % 400);
      end
      STREAM_SHARED: begin
        tunnel = conform_tunnel(int'(k % 16));
        tenant = sum_tenant((p == 1 || $urandom % 4 == 0) ? 5 : 6, int'($urandom % 8));
        length = 64 + int'($urandom % 1437);
      end
      STREAM_CROWD: begin
        tunnel = conform_tunnel(int'(k % 16));
        tenant = sum_tenant(4, int'($urandom % 8));
        length = 2 * (32 + int'($urandom % 700));
      end
      STREAM_VIRUS: begin
        return virus_descriptor(p, k);
      end
      default: begin
      end
    endcase
    return descriptor(tunnel, tenant, length, next_handle(p));
  endfunction

  function automatic bit has_source(input int p);
    if (send_queue[p].size() != 0) begin
      return send_queue[p][0].not_before <= cycle + 1;
    end
    return stream_kind[p] != STREAM_NONE && (stream_gap[p] <= 1 || (cycle % stream_gap[p]) == 0);
  endfunction

  function automatic void present(input int p);
    send_t item;
    if (send_queue[p].size() != 0) begin
      item = send_queue[p].pop_front();
      data_next[p] = item.data;
      presented_probe[p] = item.probe;
      presented_outcome[p] = item.file_outcome;
      presented_over[p] = item.expect_over;
    end else begin
      data_next[p] = stream_next(p);
      presented_probe[p] = 1'b0;
      presented_outcome[p] = -1;
      presented_over[p] = -1;
    end
    valid_next[p] = 1'b1;
    presented_at[p] = cycle;
  endfunction

  function automatic void purge_droppable();
    logic [65:0] keys [$];
    foreach (book[key]) begin
      if (book[key].droppable) begin
        keys.push_back(key);
      end
    end
    foreach (keys[i]) begin
      book.delete(keys[i]);
      dropped_by_reset++;
    end
  endfunction

  // Outputs are sampled on the rising edge and inputs change on the falling edge, so that no input races a flop
  // behind a clock gate.

  always @(negedge core_clk) begin
    desc_valid = valid_next;
    rel_ready = ready_next;
    for (int p = 0; p < PIPES; p++) begin
      desc_data[p] = data_next[p];
    end
  end

  always @(posedge core_clk) begin
    cycle++;
    ready_next = (egress_gap != 0 && cycle % egress_gap == 0) ? '1 : '0;

    if (core_rst_n && core_in_reset) begin
      core_in_reset = 1'b0;
      reset_cycle = cycle;
    end
    if (sweeping && !core_in_reset && desc_ready != '0) begin
      sweeping = 1'b0;
      ready_return_latency = cycle - reset_cycle;
      if (desc_ready != '1) begin
        note($sformatf("desc_ready returned on pipes %b first", desc_ready));
      end
      purge_droppable();
    end
    if (sweeping && !core_in_reset && cycle - reset_cycle > SWEEP_LIMIT) begin
      fail($sformatf("desc_ready still low %0d cycles after the core reset", cycle - reset_cycle));
      sweeping = 1'b0;
    end

    // no unknown output once the first reset has acted
    if (reset_cycle != 0 && cycle > reset_cycle + RESET_GRACE && unknown_outputs < 4) begin
      for (int p = 0; p < PIPES; p++) begin
        if ($isunknown(desc_ready[p]) || $isunknown(rel_valid[p]) || (rel_valid[p] === 1'b1 && $isunknown(rel_data[p])))
        begin
          unknown_outputs++;
          fail($sformatf("pipe %0d: unknown desc_ready %b, rel_valid %b or rel_data", p, desc_ready[p], rel_valid[p]));
        end
      end
    end

    for (int p = 0; p < PIPES; p++) begin
      // ports stopped by a reset or the memory test, which gives them back when it ends (about 2,600 cycles)
      if (quiet && (desc_ready[p] || rel_valid[p]) && cycle - quiet_since >= 2000) begin
        note($sformatf("pipe %0d: ports active again %0d cycles after the memory test started", p,
                       cycle - quiet_since));
        quiet = 1'b0;
        bist_garbage = 1'b1;
      end
      if ((quiet || ((core_in_reset || sweeping) && cycle > reset_assert_cycle + RESET_GRACE))
          && (desc_ready[p] || rel_valid[p])) begin
        quiet_violations++;
        if (quiet_violations <= 4) begin
          fail($sformatf("pipe %0d: desc_ready %0d rel_valid %0d while %s", p, desc_ready[p], rel_valid[p],
                         quiet ? quiet_reason : "in core reset or sweep"));
        end
      end
      if (core_in_reset && desc_ready[p] && reset_assert_cycle != 0) begin
        ready_fall_latency = max_long(ready_fall_latency, cycle - reset_assert_cycle);
      end

      // valid held until the transfer
      if (rel_held[p] && !core_in_reset && !sweeping && !bist_started) begin
        if (!rel_valid[p]) begin
          fail($sformatf("pipe %0d: rel_valid fell before the transfer", p));
        end else if (rel_data[p] !== rel_held_data[p]) begin
          fail($sformatf("pipe %0d: rel_data changed before the transfer", p));
        end
      end
      rel_held[p] = rel_valid[p] && !rel_ready[p];
      rel_held_data[p] = rel_data[p];

      // a release in a reset or its sweep is already a port fault, and no output is judged before the first reset
      if (rel_valid[p] && rel_ready[p] && !core_in_reset && !sweeping) begin
        retire(p, rel_data[p]);
      end

      if (desc_valid[p] && desc_ready[p]) begin
        admit(p, desc_data[p]);
        if (has_source(p)) begin
          present(p);
        end else begin
          valid_next[p] = 1'b0;
        end
      end else if (!desc_valid[p] && has_source(p)) begin
        present(p);
      end
    end

    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", max_cycles));
      finish_run();
    end
  end

  // ring monitor

  always @(posedge ring_clk) begin
    if (ring_rst_n && reset_cycle != 0 && $isunknown(ring_out_valid) && unknown_outputs < 4) begin
      unknown_outputs++;
      fail("ring_out_valid unknown");
    end
    if (!ring_rst_n) begin
      ring_flits = 0;
    end else if (ring_out_valid) begin
      if (ring_flits == 0) begin
        ring_header_time = $realtime;
      end
      ring_collect = {ring_collect[79:0], ring_out_data};
      ring_flits++;
      if (ring_flits == 6) begin
        ring_rx.push_back(ring_collect);
        ring_flits = 0;
      end
    end else if (ring_flits != 0) begin
      if (!ring_quiet_partial) begin
        fail($sformatf("ring: packet of %0d flits at ring_out", ring_flits));
      end
      ring_flits = 0;
    end
  end

  // ring master

  function automatic logic [15:0] flit(input packet_t packet, input int index);
    return packet[95 - 16 * index -: 16];
  endfunction

  task automatic ring_send(input packet_t packet);
    for (int i = 0; i < 6; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = flit(packet, i);
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  function automatic packet_t ring_packet(input int hop, input int operation, input logic [15:0] address,
                                         input logic [63:0] data);
    return {3'(hop), 2'(operation), 11'd0, address, data};
  endfunction

  task automatic ring_wait(output packet_t packet, input longint limit_ns, output bit timed_out);
    realtime start;
    start = $realtime;
    timed_out = 1'b0;
    while (ring_rx.size() == 0) begin
      @(posedge ring_clk);
      if ($realtime - start > real'(limit_ns)) begin
        timed_out = 1'b1;
        return;
      end
    end
    packet = ring_rx.pop_front();
  endtask

  // An access takes at most 60 ring_clk cycles. One that a core reset holds waits from the first edge that samples
  // the reset low to the end of the sweep, 1,031 cycles after the first edge that samples it high, and goes on at
  // the next ring_clk edge.
  localparam int RING_ACCESS_LIMIT = 60;
  localparam int SWEEP_CYCLES = 1031;
  int core_reset_edges = 8;

  function automatic longint ring_held_limit();
    return RING_ACCESS_LIMIT + 1 + longint'($ceil(real'(core_reset_edges + SWEEP_CYCLES) * core_period / ring_period));
  endfunction

  task automatic ring_access(input int node, input bit write, input logic [15:0] address,
                             input logic [63:0] wdata, output logic [63:0] rdata, output bit error);
    packet_t     request;
    packet_t     response;
    bit          timed_out;
    realtime     start;
    longint      ring_cycles;
    longint      reset_before;
    longint      limit;
    bit          held;
    int          hold;

    if (ring_rx.size() != 0) begin
      fail($sformatf("ring: %0d unexpected packets at ring_out", ring_rx.size()));
      ring_rx.delete();
    end
    request = ring_packet(node, write ? 1 : 0, address, wdata);
    start = $realtime;
    reset_before = reset_assert_cycle;
    held = sweeping || core_in_reset;
    ring_send(request);
    ring_wait(response, 20000, timed_out);
    rdata = '0;
    error = 1'b1;
    if (timed_out) begin
      fail($sformatf("ring: no response from node %0d to %s of %h", node, write ? "write" : "read", address));
      return;
    end
    held = held || sweeping || core_in_reset || reset_assert_cycle != reset_before;

    // +ring_hold=N keeps an access that a core reset held N ring_clk cycles longer, to see the check fail
    if (held && $value$plusargs("ring_hold=%d", hold)) begin
      repeat (hold) @(posedge ring_clk);
    end
    ring_cycles = longint'(($realtime - start) / ring_period);
    ring_max_latency = max_long(ring_max_latency, ring_cycles);
    limit = held ? ring_held_limit() : RING_ACCESS_LIMIT;
    if (ring_cycles > limit) begin
      fail($sformatf("ring: %s of node %0d address %h took %0d ring_clk cycles, at most %0d allowed%s",
                     write ? "write" : "read", node, address, ring_cycles, limit, held ? " across a core reset" : ""));
    end
    if (response[95:93] != 3'd0 || response[92:91] != (write ? 2'd3 : 2'd2) || response[89:80] != '0) begin
      fail($sformatf("ring: response header %h to %s of node %0d address %h", flit(response, 0),
                     write ? "write" : "read", node, address));
    end
    if (flit(response, 1) != address) begin
      fail($sformatf("ring: response carries address %h, request %h", flit(response, 1), address));
    end
    error = response[90];
    rdata = response[63:0];
  endtask

  task automatic ring_read(input int node, input logic [15:0] address, output logic [63:0] rdata);
    bit error;
    ring_access(node, 1'b0, address, '0, rdata, error);
    if (error) begin
      fail($sformatf("ring: read of node %0d address %h answered with the error bit", node, address));
    end
  endtask

  task automatic ring_write(input int node, input logic [15:0] address, input logic [63:0] wdata);
    logic [63:0] rdata;
    bit          error;
    ring_access(node, 1'b1, address, wdata, rdata, error);
    if (error) begin
      fail($sformatf("ring: write of node %0d address %h answered with the error bit", node, address));
    end
  endtask

  // configuration

  task automatic config_tunnel(input int p, input int tunnel, input int rate, input int burst);
    longint unit;
    if (!rate_is_whole(rate)) begin
      fail("testbench configures a rate that is not a whole number of tokens a unit");
    end
    ring_write(p + 1, tunnel_address(tunnel), config_word(rate, burst));
    unit = unit_at(max_long(0, pipe_time()));
    tunnel_rate[p][tunnel] = rate;
    tunnel_burst[p][tunnel] = burst;
    early_tokens[p][tunnel] = burst_tokens(burst);
    late_tokens[p][tunnel] = burst_tokens(burst);
    early_stamp[p][tunnel] = unit;
    late_stamp[p][tunnel] = unit;
  endtask

  task automatic config_tenant(input int tenant, input int rate, input int burst, input int over);
    ring_write(0, 16'(tenant), config_word(rate, burst));
    tenant_rate[tenant] = rate;
    tenant_burst[tenant] = burst;
    tenant_over[tenant] = over;
    tenant_bytes[tenant] = 0;
    tenant_since[tenant] = -1;
  endtask

  task automatic check_tunnel_config(input int p, input int tunnel, input bit full);
    logic [63:0] record;
    ring_read(p + 1, tunnel_address(tunnel), record);
    if (record_rate(record) != tunnel_rate[p][tunnel] || record_burst(record) != tunnel_burst[p][tunnel]) begin
      fail($sformatf("pipe %0d tunnel %0d: record rate %h burst %h, configured %h %h", p, tunnel,
                     record_rate(record), record_burst(record), tunnel_rate[p][tunnel], tunnel_burst[p][tunnel]));
    end
    if (full && record_tokens(record) != burst_tokens(tunnel_burst[p][tunnel])) begin
      fail($sformatf("pipe %0d tunnel %0d: tokens %0d, burst %0d", p, tunnel, record_tokens(record),
                     burst_tokens(tunnel_burst[p][tunnel])));
    end
  endtask

  task automatic check_tenant_config(input int tenant, input bit full);
    logic [63:0] record;
    ring_read(0, 16'(tenant), record);
    if (record_rate(record) != tenant_rate[tenant] || record_burst(record) != tenant_burst[tenant]) begin
      fail($sformatf("tenant %0d: record rate %h burst %h, configured %h %h", tenant, record_rate(record),
                     record_burst(record), tenant_rate[tenant], tenant_burst[tenant]));
    end
    if (full && record_tokens(record) != burst_tokens(tenant_burst[tenant])) begin
      fail($sformatf("tenant %0d: tokens %0d after the reset, burst %0d", tenant, record_tokens(record),
                     burst_tokens(tenant_burst[tenant])));
    end
  endtask

  // bucket read against the tokens expected at the unit of the first charge
  task automatic check_bucket(input int node, input logic [15:0] address, input int rate, input longint expected,
                              input longint first_cycle, input longint first_slack, input string what);
    logic [63:0] record;
    longint      tokens;
    longint      stamp;
    longint      unit_low;
    longint      unit_high;
    bit          matched;

    ring_read(node, address, record);
    tokens = record_tokens(record);
    stamp = unwrap_stamp(record_stamp(record), unit_at(pipe_time()));
    unit_low = unit_at(first_cycle - reset_cycle - SKEW);
    unit_high = unit_at(first_cycle - reset_cycle + first_slack);
    matched = 1'b0;
    for (longint unit = unit_low; unit <= unit_high; unit++) begin
      if (tokens + refill(unit - stamp, rate) == expected) begin
        matched = 1'b1;
      end
    end
    if (!matched) begin
      fail($sformatf("%s: tokens %0d at unit %0d, model expects %0d at a first charge in units %0d to %0d",
                     what, tokens, stamp, expected, unit_low, unit_high));
    end
  endtask

  task automatic read_calendar(input int p, output int entries, output int reservations);
    logic [63:0] value;
    ring_read(p + 1, 16'h1003, value);
    entries = int'(value[9:0]);
    reservations = int'(value[25:16]);
  endtask

  // sending

  task automatic send(input int p, input int tunnel, input int tenant, input int length, input longint not_before,
                      input int file_outcome = -1, input bit probe = 1'b0, input int expect_over = -1);
    send_t item;
    item.data = descriptor(tunnel, tenant, length, next_handle(p));
    item.not_before = not_before;
    item.file_outcome = file_outcome;
    item.probe = probe;
    item.expect_over = expect_over;
    send_queue[p].push_back(item);
  endtask

  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge core_clk);
  endtask

  function automatic longint outstanding(input longint due_before);
    longint count;
    count = 0;
    foreach (book[key]) begin
      if (book[key].due_low < due_before) begin
        count++;
      end
    end
    return count;
  endfunction

  function automatic bit sources_idle();
    for (int p = 0; p < PIPES; p++) begin
      if (send_queue[p].size() != 0 || desc_valid[p] || stream_kind[p] != STREAM_NONE) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // wait until everything due before the limit has been released
  task automatic drain(input longint limit, input longint horizon = 4000);
    longint start;
    start = cycle;
    while (!(sources_idle() && outstanding(cycle + horizon) == 0) && cycle - start < limit) begin
      wait_cycles(16);
    end
    if (outstanding(cycle + horizon) != 0) begin
      foreach (book[key]) begin
        if (book[key].due_low < cycle + horizon) begin
          fail($sformatf("pipe %0d: handle %h (tunnel %0d, taken at %0d, due from %0d) never released", key[65:64],
                         key[63:0], book[key].data[98:88], book[key].arrival, book[key].due_low));
        end
      end
    end
  endtask

  task automatic stop_streams();
    for (int p = 0; p < PIPES; p++) begin
      stream_kind[p] = STREAM_NONE;
      stream_gap[p] = 1;
    end
  endtask

  // resets

  // a reset lets the testbench withdraw the descriptors it offers
  task automatic core_reset_pulse(input int cycles, input bit withdraw = 1'b0);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    if (withdraw) begin
      valid_next = '0;
      desc_valid = '0;
    end
    @(posedge core_clk);
    reset_edge_time = $realtime;
    reset_assert_cycle = cycle;
    core_reset_edges = cycles;
    core_in_reset = 1'b1;
    sweeping = 1'b1;
    foreach (book[key]) begin
      book[key].droppable = 1'b1;
    end
    repeat (cycles - 1) @(posedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(posedge core_clk);
    for (int p = 0; p < PIPES; p++) begin
      for (int t = 0; t < TUNNELS; t++) begin
        if (tunnel_rate[p][t] >= 0) begin
          early_tokens[p][t] = burst_tokens(tunnel_burst[p][t]);
          late_tokens[p][t] = early_tokens[p][t];
          early_stamp[p][t] = 0;
          late_stamp[p][t] = 0;
        end
        conform_seq[p][t] = 0;
        tunnel_seq[p][t] = 0;
      end
    end
  endtask

  task automatic wait_sweep();
    while (sweeping || core_in_reset) begin
      @(posedge core_clk);
    end
  endtask

  task automatic start_up();
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    reset_assert_cycle = 0;
    core_in_reset = 1'b1;
    sweeping = 1'b1;
    repeat (8) @(posedge ring_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (8) @(posedge ring_clk);
    wait_sweep();
  endtask

  // figures

  task automatic open_window(input longint length);
    window_start = cycle + 1;
    window_end = cycle + 1 + length;
    for (int p = 0; p < PIPES; p++) begin
      window_releases[p] = 0;
      window_bytes[p] = 0;
      window_cycles[p].delete();
    end
    $display("FIGURE measure_start_ns %0.1f", $realtime);
    wait_cycles(length + 1);
    $display("FIGURE measure_end_ns %0.1f", $realtime);
  endtask

  function automatic real window_rate_min();
    real lowest;
    real rate;
    lowest = 1.0e9;
    for (int p = 0; p < PIPES; p++) begin
      rate = real'(window_releases[p]) * 1000.0 / real'(window_end - window_start);
      $display("note: pipe %0d released %0d in %0d cycles, %0.1f per 1,000 cycles", p, window_releases[p],
               window_end - window_start, rate);
      if (rate < lowest) begin
        lowest = rate;
      end
    end
    return lowest;
  endfunction

  // fewest releases of a pipe in any span of consecutive cycles of the window
  function automatic longint window_span_min(input int p, input int span);
    int     marks [];
    longint count;
    longint lowest;
    marks = new[window_end - window_start];
    foreach (window_cycles[p][i]) begin
      marks[window_cycles[p][i] - window_start]++;
    end
    count = 0;
    for (int c = 0; c < span; c++) begin
      count += marks[c];
    end
    lowest = count;
    for (int c = span; c < window_end - window_start; c++) begin
      count += marks[c] - marks[c - span];
      lowest = min_long(lowest, count);
    end
    return lowest;
  endfunction

  task automatic finish_run();
    $display("FIGURE cycles %0d", cycle);
    $display("note: taken %0d %0d %0d %0d, released %0d %0d %0d %0d, deferred released %0d, dropped by reset %0d",
             taken[0], taken[1], taken[2], taken[3], released[0], released[1], released[2], released[3],
             deferred_released, dropped_by_reset);
    if (deferred_released != 0) begin
      $display("note: deferred releases came %0d to %0d cycles after the model's earliest due time",
               min_due_slack, max_due_slack);
    end
    if (max_quiet_lateness != 0) begin
      $display("note: on quiet pipes, at most %0d cycles after the earliest due time, less 1/4096 of the delay",
               max_quiet_lateness);
    end
    if (ring_max_latency != 0) begin
      $display("note: longest ring access %0d ring_clk cycles, %0d allowed, %0d across a core reset", ring_max_latency,
               RING_ACCESS_LIMIT, ring_held_limit());
    end
    if (ready_fall_latency != 0 || ready_return_latency != 0) begin
      $display("note: desc_ready fell within %0d cycles of the reset and returned %0d cycles after it",
               ready_fall_latency, ready_return_latency);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  // every node answers at its position: the calendar register exists only in the pipes
  task automatic check_node_map();
    logic [63:0] value;
    bit          error;
    for (int node = 0; node <= PIPES; node++) begin
      ring_access(node, 1'b0, 16'h1003, '0, value, error);
      if (error != (node == 0)) begin
        fail($sformatf("ring: read of address 1003 at position %0d answered with error bit %0d", node, error));
      end
      ring_access(node, 1'b0, 16'h1000, '0, value, error);
      if (error || value[0] != 1'b1) begin
        fail($sformatf("ring: status of position %0d reads %h, error bit %0d, sweep done expected", node, value,
                       error));
      end
    end
  endtask

  // configuration sets

  task automatic config_conform_tunnels(input int count);
    for (int p = 0; p < PIPES; p++) begin
      for (int i = 0; i < count; i++) begin
        config_tunnel(p, conform_tunnel(i), WIDE_RATE, WIDE_BURST);
      end
    end
  endtask

  task automatic config_deferred_tunnels(input int count);
    for (int p = 0; p < PIPES; p++) begin
      for (int i = 0; i < count; i++) begin
        config_tunnel(p, deferred_tunnel(i), FAST_RATE, SMALL_BURST);
      end
    end
  endtask

  task automatic config_plain_tenants(input int count = 4);
    for (int p = 0; p < PIPES; p++) begin
      for (int i = 0; i < count; i++) begin
        config_tenant(plain_tenant(p, i), FAST_RATE, WIDE_BURST, 0);
      end
    end
  endtask

  task automatic start_streams(input int kind, input int gap = 1);
    for (int p = 0; p < PIPES; p++) begin
      stream_kind[p] = kind;
      stream_gap[p] = gap;
    end
  endtask

  task automatic check_calendars_empty();
    int entries;
    int reservations;
    for (int p = 0; p < PIPES; p++) begin
      read_calendar(p, entries, reservations);
      if (entries != 0 || reservations != 0) begin
        fail($sformatf("pipe %0d: calendar holds %0d entries and %0d reservations when idle", p, entries,
                       reservations));
      end
    end
  endtask

  // workload: one descriptor a cycle in every pipe at a chosen debt after each charge, four charges a cycle

  localparam int WORKLOAD_RATE        = (12 << 8);
  localparam int WORKLOAD_TENANT_RATE = (30 << 8);
  localparam int WORKLOAD_WARMUP      = 4000;
  localparam int WORKLOAD_WINDOW      = 20000;
  localparam int WORKLOAD_SPAN        = 1000;

  // Each length leaves the tunnel the chosen debt after its charge, at the unit in which the bench expects the lane
  // to read the bucket: the cycle of the transfer plus the lead, about the read latency of a quiet pipe. A read in
  // the unit before or after, and the clamp at the first decision of a tunnel, move the debt by one unit.
  localparam int WORKLOAD_LEAD        = 8;

  function automatic longint workload_unit(input longint arrival);
    return unit_at(arrival - reset_cycle + WORKLOAD_LEAD);
  endfunction

  function automatic longint workload_level(input int p, input int tunnel, input longint arrival);
    return level(workload_tokens[p][tunnel], workload_stamp[p][tunnel], workload_unit(arrival),
                 tunnel_rate[p][tunnel], tunnel_burst[p][tunnel]);
  endfunction

  // The length is the bucket's level plus the debt, rounded to whole bytes, so the tokens after the charge are within
  // half a byte of the negative debt. A bucket that refills less than a byte between two visits gets a length of one
  // byte, and a little more debt.
  function automatic int workload_length(input int p, input int tunnel, input longint arrival);
    return int'(max_long(1, (workload_level(p, tunnel, arrival) + workload_debt_at(tunnel, arrival) +
                             TOKENS_PER_BYTE / 2) / TOKENS_PER_BYTE));
  endfunction

  // Conformance can be grouped: the tunnels of lanes below workload_conform_lanes, or every tunnel in alternate
  // periods of workload_period cycles, take a debt of -1.5 units and conform.
  function automatic longint workload_debt_at(input int tunnel, input longint arrival);
    if (tunnel % 4 < workload_conform_lanes ||
        (workload_period > 0 && ((arrival - reset_cycle) / workload_period) % 2 == 0)) begin
      return -longint'(3 * rate_numerator(WORKLOAD_RATE) / 512);
    end
    return workload_debt;
  endfunction

  // the account follows the cycle of the transfer, so a descriptor held at the input is charged where it was taken
  function automatic void workload_charge(input int p, input logic [127:0] data);
    int tunnel;
    tunnel = int'(data[98:88]);
    workload_tokens[p][tunnel] = workload_level(p, tunnel, cycle) - longint'(data[77:64]) * TOKENS_PER_BYTE;
    workload_stamp[p][tunnel] = workload_unit(cycle);
  endfunction

  // One load: the debt after each charge, the tunnel order and lane 0's share, a warm-up, the window and the drain.
  // Returns the slowest pipe's releases in 1,000 cycles of the window.
  task automatic run_workload_load(input real debt_units, input string order, input int share, output real lowest);
    longint longest;
    workload_debt = longint'($ceil(debt_units * real'(rate_numerator(WORKLOAD_RATE)) / 256.0));
    workload_random = (order == "random");
    workload_share = share;
    // A bucket read a unit away from the bench's expectation moves the debt by one unit, so only a debt of a unit or
    // more defers every descriptor. Below that, the bench counts how many conform.
    workload_all_deferred = (debt_units >= 1.0) && workload_conform_lanes == 0 && workload_period == 0;
    workload_deferred = 0;
    workload_conformed = 0;
    workload_delay_min = 1 << 30;
    workload_delay_max = 0;
    for (int p = 0; p < PIPES; p++) begin
      workload_others[p] = 0;
      for (int l = 0; l < 4; l++) begin
        workload_turns[p][l] = 0;
      end
    end
    longest = ceil_div(burst_tokens(SMALL_BURST) + workload_debt, TOKENS_PER_BYTE);
    note($sformatf("workload: %0d tunnels a pipe, %0d tokens (%0.2f units) of debt after each charge, first length %0d",
                   workload_tunnels, workload_debt, debt_units, longest));
    note($sformatf("workload: tunnel order %s, %0d%% of the descriptors in lane 0", order, workload_share));
    if (workload_conform_lanes > 0) begin
      note($sformatf("workload: the tunnels of lanes 0 to %0d conform", workload_conform_lanes - 1));
    end
    if (workload_period > 0) begin
      note($sformatf("workload: every tunnel conforms in alternate periods of %0d cycles", workload_period));
    end

    workload_on = 1'b1;
    start_streams(STREAM_WORKLOAD);
    wait_cycles(WORKLOAD_WARMUP);
    open_window(WORKLOAD_WINDOW);
    lowest = window_rate_min();
    for (int p = 0; p < PIPES; p++) begin
      $display("note: pipe %0d: %0d releases in the worst %0d cycles of the window", p,
               window_span_min(p, WORKLOAD_SPAN), WORKLOAD_SPAN);
    end
    $display("note: workload: deferrals of %0d to %0d units at the first decision in the bench's bucket model",
             workload_delay_min, workload_delay_max);
    $display("note: workload: %0d releases of descriptors that conformed and %0d of deferred ones (%0.1f%% conforming)",
             workload_conformed, workload_deferred,
             100.0 * real'(workload_conformed) / real'(max_long(1, workload_conformed + workload_deferred)));
    $display("note: workload: %0.2f units, order %s, lane share %0d%%: %0.1f releases per 1,000 cycles", debt_units,
             order, workload_share, lowest);
    if (lowest < 992.0) begin
      fail($sformatf("workload: %0.1f releases per 1,000 cycles at %0.2f units, order %s, lane share %0d%%, at least 992 needed",
                     lowest, debt_units, order, workload_share));
    end
    stop_streams();
    drain(3000);
    workload_on = 1'b0;
    check_calendars_empty();
  endtask

  // Without load plusargs the run takes four loads in turn and reports the slowest: every descriptor deferred by 3.5
  // units with the tunnels in turn, the tunnels in random order with debts of 0 and half a unit, so that about half
  // and about a tenth of the descriptors conform, and in random order with the tunnels of lanes 0 and 1 conforming
  // and the rest deferred by 5 units. Plusargs select a single load.
  localparam int WORKLOAD_LOADS = 4;

  function automatic real workload_load_debt(input int k);
    return (k == 0) ? 3.5 : (k == 1) ? 0.0 : (k == 2) ? 0.5 : 5.0;
  endfunction

  function automatic int workload_load_conform_lanes(input int k);
    return (k == 3) ? 2 : 0;
  endfunction

  function automatic string workload_load_order(input int k);
    return (k == 0) ? "turn" : "random";
  endfunction

  task automatic run_workload();
    real    debts [$];
    string  orders [$];
    int     conform_lanes [$];
    real    debt_units;
    real    lowest;
    real    slowest;
    int     share;
    longint longest;
    string  order;
    bit     single;

    single = 1'b0;
    if (!$value$plusargs("workload_tunnels=%d", workload_tunnels)) begin
      workload_tunnels = 64;
    end else begin
      single = 1'b1;
    end
    if (!$value$plusargs("workload_debt_units=%f", debt_units)) begin
      debt_units = workload_load_debt(0);
    end else begin
      single = 1'b1;
    end
    if (!$value$plusargs("workload_order=%s", order)) begin
      order = workload_load_order(0);
    end else begin
      single = 1'b1;
    end
    if (!$value$plusargs("workload_lane_share=%d", share)) begin
      share = 25;
    end else begin
      single = 1'b1;
    end
    if (!$value$plusargs("workload_conform_lanes=%d", workload_conform_lanes)) begin
      workload_conform_lanes = 0;
    end else begin
      single = 1'b1;
    end
    if (!$value$plusargs("workload_period=%d", workload_period)) begin
      workload_period = 0;
    end else begin
      single = 1'b1;
    end
    if (single) begin
      debts.push_back(debt_units);
      orders.push_back(order);
      conform_lanes.push_back(workload_conform_lanes);
    end else begin
      for (int k = 0; k < WORKLOAD_LOADS; k++) begin
        debts.push_back(workload_load_debt(k));
        orders.push_back(workload_load_order(k));
        conform_lanes.push_back(workload_load_conform_lanes(k));
      end
    end
    if (workload_tunnels < 4 || workload_tunnels > TUNNELS || workload_tunnels % 4 != 0) begin
      fail($sformatf("workload: %0d tunnels, a multiple of 4 up to %0d needed", workload_tunnels, TUNNELS));
      return;
    end
    foreach (debts[k]) begin
      longest = ceil_div(burst_tokens(SMALL_BURST) + longint'($ceil(debts[k] * real'(rate_numerator(WORKLOAD_RATE)) /
                                                                   256.0)), TOKENS_PER_BYTE);
      if (longest < 1 || longest > 16383) begin
        fail($sformatf("workload: a debt of %0.2f units needs a first length of %0d bytes", debts[k], longest));
        return;
      end
      if (orders[k] != "turn" && orders[k] != "random") begin
        fail($sformatf("workload: order %s, turn or random needed", orders[k]));
        return;
      end
    end
    if (share < 0 || share > 100) begin
      fail($sformatf("workload: lane share of %0d%%, 0 to 100 needed", share));
      return;
    end
    if (workload_conform_lanes < 0 || workload_conform_lanes > 3 || workload_period < 0) begin
      fail($sformatf("workload: %0d conforming lanes and a period of %0d cycles, 0 to 3 and at least 0 needed",
                     workload_conform_lanes, workload_period));
      return;
    end

    // configuration through the ring, then each load's warm-up, window and drain
    if (!$test$plusargs("max_cycles=")) begin
      max_cycles = cycle + longint'(debts.size()) * (WORKLOAD_WARMUP + WORKLOAD_WINDOW + 12000)
                 + longint'($ceil(real'(4 * workload_tunnels + 4) * 80.0 * ring_period / core_period));
    end
    // the model's bound on the time from the transfer to the bucket's read, a unit, well above the lead
    decision_latency = UNIT_CYCLES;
    for (int p = 0; p < PIPES; p++) begin
      for (int i = 0; i < workload_tunnels; i++) begin
        config_tunnel(p, workload_tunnel(i), WORKLOAD_RATE, SMALL_BURST);
        workload_tokens[p][workload_tunnel(i)] = early_tokens[p][workload_tunnel(i)];
        workload_stamp[p][workload_tunnel(i)] = early_stamp[p][workload_tunnel(i)];
      end
      config_tenant(p, WORKLOAD_TENANT_RATE, WIDE_BURST, 0);
    end
    wait_cycles(8);

    slowest = 1.0e9;
    foreach (debts[k]) begin
      workload_conform_lanes = conform_lanes[k];
      run_workload_load(debts[k], orders[k], share, lowest);
      if (lowest < slowest) begin
        slowest = lowest;
      end
    end
    $display("FIGURE release_per_kcycle %0.1f", slowest);
  endtask

  // virus: every pipe at one descriptor a cycle, each deferred once, the payload inverted every cycle, the top at
  // four charges a cycle

  // Each pipe alternates between two descriptors that differ in the handle, length, tenant and endpoint (97 bits).
  // The lane bits follow this order, so that every lane takes one descriptor of each endpoint in eight cycles and each
  // lane bit changes in three cycles of four. Inverting both every cycle would leave two lanes idle, and two lanes
  // cannot decide every descriptor twice at one a cycle. The reserved bits must stay zero.
  localparam int  VIRUS_LANE [8]     = '{0, 3, 1, 2, 3, 0, 2, 1};
  localparam real VIRUS_BITS         = 98.5;
  localparam int  VIRUS_ENDPOINT     = 170;
  localparam int  VIRUS_LENGTH       = 'h2aaa;
  localparam int  VIRUS_WARMUP       = 2000;
  localparam int  VIRUS_WINDOW       = 8000;
  localparam int  LAP_CYCLES         = 255 * SLOT_CYCLES;

  // A tunnel takes at most eight descriptors a unit, 5.6 million tokens, so at 2^23 tokens a unit its bucket is back
  // at the burst in the next unit and every delay is one unit. Both lengths exceed the 128-byte burst, so the first
  // decision always defers and the second always releases. A tenant is charged at most 22.4 million tokens a unit
  // and refilled with 2^25, so it never goes over its limit.
  localparam int  VIRUS_TUNNEL_RATE  = (23 << 8);
  localparam int  VIRUS_TENANT_RATE  = (25 << 8);

  // the input is held while desc_ready is low, so the floor is the share of the inverted bits at 992 descriptors in
  // 1,000 cycles
  localparam real VIRUS_TOGGLE_FLOOR = 100.0 * VIRUS_BITS * 0.992 / 128.0;

  record_t      virus_wait [PIPES][TUNNELS][$];
  longint       virus_taken [PIPES];
  longint       virus_waiting [PIPES];
  longint       virus_once [PIPES];
  longint       virus_toggles [PIPES];
  longint       virus_cycles;
  logic [127:0] virus_last [PIPES];

  // tenants of banks p and 7 - p
  function automatic int virus_tenant(input int p);
    return 8 * (85 + p) + p;
  endfunction

  function automatic int virus_tunnel(input int p, input bit inverted, input int lane);
    return ((inverted ? ~(VIRUS_ENDPOINT + 5 * p) : (VIRUS_ENDPOINT + 5 * p)) & 'h1ff) * 4 + lane;
  endfunction

  function automatic logic [127:0] virus_descriptor(input int p, input longint k);
    logic [127:0] word;
    word = descriptor(virus_tunnel(p, 1'b0, 0), virus_tenant(p), VIRUS_LENGTH,
                      64'h5555_5555_5555_5555 ^ (64'(p) << 60));
    if (k % 2 == 1) begin
      word[98:90] = ~word[98:90];
      word[87:0] = ~word[87:0];
    end
    word[89:88] = 2'(VIRUS_LANE[k % 8]);
    return word;
  endfunction

  function automatic void virus_admit(input int p, input logic [127:0] data);
    record_t r;
    if (data[127:99] != '0) begin
      fail($sformatf("pipe %0d: testbench sent reserved bits", p));
    end
    r = predict(p, data, cycle);
    if (r.outcome != OUTCOME_DEFER) begin
      fail($sformatf("pipe %0d tunnel %0d: bench arithmetic gives outcome %0d at the first decision, deferral needed",
                     p, data[98:88], r.outcome));
    end
    virus_wait[p][int'(data[98:88])].push_back(r);
    virus_taken[p]++;
    virus_waiting[p]++;
    taken[p]++;
  endfunction

  // Descriptors of one tunnel are alike, so a release is matched with the waiting one that fell due first. The
  // calendar never falls a lap behind in this run, so a second deferral needs a due time beyond the horizon, and
  // such a descriptor leaves more than half a lap after arrival.
  function automatic void virus_retire(input int p, input logic [127:0] data);
    record_t r;
    int      tunnel;
    int      pick;

    tunnel = int'(data[98:88]);
    if (virus_wait[p][tunnel].size() == 0) begin
      fail($sformatf("pipe %0d: release of tunnel %0d, none of whose descriptors waits", p, tunnel));
      return;
    end
    pick = 0;
    foreach (virus_wait[p][tunnel][i]) begin
      if (virus_wait[p][tunnel][i].due_low < virus_wait[p][tunnel][pick].due_low) begin
        pick = i;
      end
    end
    r = virus_wait[p][tunnel][pick];
    virus_wait[p][tunnel].delete(pick);
    virus_waiting[p]--;

    if (data[98:0] !== r.data[98:0] || data[127:101] !== '0 || data[100] !== 1'b0) begin
      fail($sformatf("pipe %0d tunnel %0d: released %h, sent %h with its tenant under its limit", p, tunnel,
                     data, r.data));
    end else if (data[99] !== 1'b1) begin
      fail($sformatf("pipe %0d tunnel %0d: released without a deferral", p, tunnel));
    end else if (cycle < r.due_low) begin
      fail($sformatf("pipe %0d tunnel %0d: released at %0d before its due time %0d", p, tunnel, cycle, r.due_low));
    end else if (cycle - r.arrival >= LAP_CYCLES / 2) begin
      fail($sformatf("pipe %0d tunnel %0d: released %0d cycles after arrival, so deferred more than once", p, tunnel,
                     cycle - r.arrival));
    end else begin
      virus_once[p]++;
    end

    deferred_released += data[99];
    min_due_slack = min_long(min_due_slack, cycle - r.due_low);
    max_due_slack = max_long(max_due_slack, cycle - r.due_low);
    released_bytes[p] += longint'(data[77:64]);
    if (cycle >= window_start && cycle < window_end) begin
      window_releases[p]++;
      window_bytes[p] += longint'(data[77:64]);
    end
  endfunction

  // bit changes at each pipe's descriptor input over the window
  always @(posedge core_clk) begin
    if (virus_on && window_end != 0 && cycle >= window_start && cycle < window_end) begin
      for (int p = 0; p < PIPES; p++) begin
        virus_toggles[p] += $countones(desc_data[p] ^ virus_last[p]);
      end
      virus_cycles++;
    end
    for (int p = 0; p < PIPES; p++) begin
      virus_last[p] = desc_data[p];
    end
  end

  function automatic longint virus_left();
    longint count;
    count = 0;
    for (int p = 0; p < PIPES; p++) begin
      count += virus_waiting[p];
    end
    return count;
  endfunction

  task automatic run_virus();
    real    lowest;
    real    toggle;
    real    lowest_toggle;
    real    once;
    real    lowest_once;
    longint start;

    decision_latency = 1024;
    for (int p = 0; p < PIPES; p++) begin
      for (int l = 0; l < 4; l++) begin
        config_tunnel(p, virus_tunnel(p, 1'b0, l), VIRUS_TUNNEL_RATE, SMALL_BURST);
        config_tunnel(p, virus_tunnel(p, 1'b1, l), VIRUS_TUNNEL_RATE, SMALL_BURST);
      end
      config_tenant(virus_tenant(p), VIRUS_TENANT_RATE, WIDE_BURST, 0);
      config_tenant(~virus_tenant(p) & 'h3ff, VIRUS_TENANT_RATE, WIDE_BURST, 0);
      virus_taken[p] = 0;
      virus_waiting[p] = 0;
      virus_once[p] = 0;
      virus_toggles[p] = 0;
    end
    virus_cycles = 0;
    virus_on = 1'b1;
    wait_cycles(8);

    start_streams(STREAM_VIRUS);
    wait_cycles(VIRUS_WARMUP);
    open_window(VIRUS_WINDOW);
    lowest = window_rate_min();
    stop_streams();

    start = cycle;
    while ((!sources_idle() || virus_left() != 0) && cycle - start < 3000) begin
      wait_cycles(16);
    end
    for (int p = 0; p < PIPES; p++) begin
      for (int t = 0; t < TUNNELS; t++) begin
        if (virus_wait[p][t].size() != 0) begin
          fail($sformatf("pipe %0d tunnel %0d: %0d descriptors never released, the first taken at %0d", p, t,
                         virus_wait[p][t].size(), virus_wait[p][t][0].arrival));
        end
      end
    end

    lowest_toggle = 100.0;
    lowest_once = 100.0;
    for (int p = 0; p < PIPES; p++) begin
      toggle = 100.0 * real'(virus_toggles[p]) / 128.0 / real'(max_long(1, virus_cycles));
      once = 100.0 * real'(virus_once[p]) / real'(max_long(1, virus_taken[p]));
      $display("note: pipe %0d: %0.2f of 128 input bits changed a cycle (%0.2f%%), %0d of %0d deferred once", p,
               real'(virus_toggles[p]) / real'(max_long(1, virus_cycles)), toggle, virus_once[p], virus_taken[p]);
      lowest_toggle = (toggle < lowest_toggle) ? toggle : lowest_toggle;
      lowest_once = (once < lowest_once) ? once : lowest_once;
    end
    $display("FIGURE virus_release_per_kcycle %0.1f", lowest);
    $display("FIGURE virus_desc_toggle_pct %0.2f", lowest_toggle);
    $display("FIGURE virus_deferred_once_pct %0.3f", lowest_once);
    if (lowest < 992.0) begin
      fail($sformatf("virus: %0.1f releases per 1,000 cycles, at least 992 needed", lowest));
    end
    if (lowest_toggle < VIRUS_TOGGLE_FLOOR) begin
      fail($sformatf("virus: %0.2f%% of the descriptor bits change a cycle, at least %0.2f%% needed", lowest_toggle,
                     VIRUS_TOGGLE_FLOOR));
    end
    for (int p = 0; p < PIPES; p++) begin
      if (virus_taken[p] == 0 || virus_once[p] != virus_taken[p]) begin
        fail($sformatf("virus: pipe %0d deferred %0d of %0d descriptors exactly once", p, virus_once[p],
                       virus_taken[p]));
      end
    end
    virus_on = 1'b0;
    check_calendars_empty();

    // the bench list adds the long deferrals here, which the power run leaves out
    if ($test$plusargs("long_deferral")) begin
      run_long_deferral();
    end
  endtask

  // long deferrals: one to three laps of the calendar in every pipe, each in a lane of its own, on quiet pipes

  localparam int LONG_TUNNEL = 1900;
  localparam int LONG_COUNT  = 4;
  localparam int LONG_PHASE  = 24;
  localparam int LONG_LIMIT  = 110000;

  // delays in units, 510 to a lap
  function automatic int long_units(input int p, input int index);
    int units [LONG_COUNT] = '{520, 1040, 1560, 770};
    return units[index] + 7 * p;
  endfunction

  function automatic int long_rate(input int p, input int index);
    int mantissas [4] = '{0, 36, 132, 219};
    return rate_code(8, mantissas[(p + index) % 4]);
  endfunction

  task automatic run_long_deferral();
    logic [65:0] keys [$];
    record_t     sent [$];
    int          p;
    int          tunnel;
    longint      now;
    longint      unit;
    longint      delay;
    longint      due;
    longint      bound;
    longint      late;
    longint      longest;
    longint      margin;

    if (!$test$plusargs("max_cycles=")) begin
      max_cycles = LONG_LIMIT + 30000;
    end
    decision_latency = 16;
    for (int q = 0; q < PIPES; q++) begin
      for (int i = 0; i < LONG_COUNT; i++) begin
        config_tunnel(q, LONG_TUNNEL + i, long_rate(q, i), SMALL_BURST);
      end
    end
    config_plain_tenants(LONG_COUNT);
    long_released.delete();
    long_watch = 1'b1;

    // arrivals 24 to 27 cycles into a unit, so that the first decision falls in that unit whatever the pipe's lag
    wait_cycles(8);
    while (pipe_time() % UNIT_CYCLES != LONG_PHASE - 2) begin
      @(posedge core_clk);
    end
    for (int q = 0; q < PIPES; q++) begin
      for (int i = 0; i < LONG_COUNT; i++) begin
        send(q, LONG_TUNNEL + i, plain_tenant(q, i),
             length_for(long_units(q, i), long_rate(q, i), burst_tokens(SMALL_BURST)), cycle + 2, OUTCOME_DEFER);
      end
    end
    while (!sources_idle()) begin
      @(posedge core_clk);
    end
    foreach (book[key]) begin
      keys.push_back(key);
      sent.push_back(book[key]);
    end
    drain(LONG_LIMIT, LONG_LIMIT);

    // due time from the debt at the charge, with the tokens at the burst, and the rate
    longest = 0;
    margin = LONG_LIMIT;
    foreach (keys[k]) begin
      p = int'(keys[k][65:64]);
      tunnel = int'(sent[k].data[98:88]);
      now = sent[k].arrival - reset_cycle;
      unit = unit_at(now - SKEW);
      if (unit != unit_at(now + decision_latency)) begin
        fail($sformatf("pipe %0d tunnel %0d: testbench let the first decision fall in either of two units", p,
                       tunnel));
      end
      delay = delay_units(longint'(sent[k].data[77:64]) * TOKENS_PER_BYTE - burst_tokens(tunnel_burst[p][tunnel]),
                          tunnel_rate[p][tunnel]);
      due = reset_cycle + (unit + delay) * UNIT_CYCLES;
      bound = due + SKEW + 2 * SLOT_CYCLES + ceil_div(delay * UNIT_CYCLES, 4096);
      if (!long_released.exists(keys[k])) begin
        fail($sformatf("pipe %0d tunnel %0d: deferral of %0d units never released", p, tunnel, delay));
        continue;
      end
      late = long_released[keys[k]] - due;
      $display("note: pipe %0d tunnel %0d: delay %0d units (%0.2f laps), released %0d cycles after due, %0d allowed",
               p, tunnel, delay, real'(delay * UNIT_CYCLES) / real'(LAP_CYCLES), late, bound - due);
      if (late < 0) begin
        fail($sformatf("pipe %0d tunnel %0d: released at %0d, before its due time %0d", p, tunnel,
                       long_released[keys[k]], due));
      end
      if (long_released[keys[k]] > bound) begin
        fail($sformatf("pipe %0d tunnel %0d: released at %0d, %0d cycles after its due time, at most %0d allowed", p,
                       tunnel, long_released[keys[k]], late, bound - due));
      end
      longest = max_long(longest, delay);
      margin = min_long(margin, bound - long_released[keys[k]]);
    end
    if (keys.size() != PIPES * LONG_COUNT) begin
      fail($sformatf("testbench sent %0d long deferrals, %0d intended", keys.size(), PIPES * LONG_COUNT));
    end
    $display("FIGURE long_deferral_max_laps %0.2f", real'(longest * UNIT_CYCLES) / real'(LAP_CYCLES));
    $display("FIGURE long_deferral_margin_cycles %0d", margin);
    long_watch = 1'b0;
    check_calendars_empty();
  endtask

  // latency, order, the highest tunnel and back-to-back insertions into one slot

  function automatic int probe_tunnel(input int index);
    return (index % 9 == 8) ? 2047 : (index % 8) * 129;
  endfunction

  task automatic run_latency();
    logic [63:0] value;
    int          entries;
    int          reservations;
    longint      start;

    decision_latency = 64;
    check_upper = 1'b1;
    upper_slack = 112;
    check_node_map();
    for (int p = 0; p < PIPES; p++) begin
      for (int i = 0; i < 9; i++) begin
        config_tunnel(p, probe_tunnel(i), WIDE_RATE, WIDE_BURST);
      end
      for (int i = 0; i < 16; i++) begin
        config_tunnel(p, deferred_tunnel(i), SLOW_RATE, SMALL_BURST);
      end
      config_tunnel(p, 2046, SLOW_RATE, SMALL_BURST);
    end
    config_plain_tenants();
    wait_cycles(8);

    // single conforming descriptors, one pipe at a time and then all at once
    start = cycle;
    for (int i = 0; i < 48; i++) begin
      for (int p = 0; p < PIPES; p++) begin
        if (i >= 32 || i % PIPES == p) begin
          send(p, probe_tunnel(i), plain_tenant(p, i), 64 + i * 37, start + i * 40, OUTCOME_CONFORM, 1'b1);
        end
      end
    end
    wait_cycles(48 * 40 + 100);
    $display("FIGURE conform_latency_cycles %0d", max_conform_latency);
    note($sformatf("conforming latency %0d to %0d cycles over %0d probes", min_conform_latency,
                   max_conform_latency, probe_count));
    if (max_conform_latency > 12 || probe_count == 0) begin
      fail($sformatf("conforming latency %0d cycles, at most 12 allowed", max_conform_latency));
    end

    // a burst of one tunnel, all conforming, leaves in arrival order
    start = cycle + 2;
    for (int i = 0; i < 40; i++) begin
      for (int p = 0; p < PIPES; p++) begin
        send(p, (p == 3) ? 2047 : probe_tunnel(p), plain_tenant(p, i), 64 + (i * 97) % 1400, start,
             OUTCOME_CONFORM);
      end
    end
    wait_cycles(200);

    // back-to-back insertions into one slot
    start = cycle + 2;
    for (int i = 0; i < 16; i++) begin
      for (int p = 0; p < PIPES; p++) begin
        send(p, deferred_tunnel(i), plain_tenant(p, i), 128 + 64, start, OUTCOME_DEFER);
      end
    end
    wait_cycles(300);
    for (int p = 0; p < PIPES; p++) begin
      read_calendar(p, entries, reservations);
      if (entries != 16 || reservations != 16) begin
        fail($sformatf("pipe %0d: calendar holds %0d entries and %0d reservations, 16 deferred descriptors wait",
                       p, entries, reservations));
      end
    end

    // the highest tunnels, deferred and reinserted
    for (int p = 0; p < PIPES; p++) begin
      send(p, 2046, plain_tenant(p, 0), 200, cycle + 2, OUTCOME_DEFER);
    end
    drain(4000);
    for (int p = 0; p < PIPES; p++) begin
      ring_read(p + 1, 16'h1002, value);
      if (value[31:0] != 0) begin
        fail($sformatf("pipe %0d: drop counter %0d with every tunnel served", p, value[31:0]));
      end
    end
    check_calendars_empty();
    check_round_robin();
    check_reciprocals();
    check_calendars_empty();
  endtask

  // Round robin: with every lane's queue backed up behind a stalled egress, each four releases take each lane once.
  // The first three after the stall were chosen before it, into the output register and the two-entry stage.
  localparam int RR_COUNT = 24;
  localparam int RR_SKIP  = 3;
  localparam int RR_SPAN  = 24;

  task automatic check_round_robin();
    longint start;
    int     seen;
    egress_gap = 0;
    start = cycle + 2;
    for (int i = 0; i < RR_COUNT; i++) begin
      for (int l = 0; l < 4; l++) begin
        for (int p = 0; p < PIPES; p++) begin
          send(p, probe_tunnel(l + 4 * (i % 2)), plain_tenant(p, i), 64 + 8 * i, start, OUTCOME_CONFORM);
        end
      end
    end
    wait_cycles(400);
    for (int p = 0; p < PIPES; p++) begin
      rr_lanes[p].delete();
      rr_record[p] = 1'b1;
    end
    egress_gap = 1;
    drain(2000);
    for (int p = 0; p < PIPES; p++) begin
      rr_record[p] = 1'b0;
      if (rr_lanes[p].size() < RR_SKIP + RR_SPAN) begin
        fail($sformatf("pipe %0d: %0d releases after the stall, %0d sent", p, rr_lanes[p].size(), 4 * RR_COUNT));
        continue;
      end
      for (int j = RR_SKIP; j + 4 <= RR_SKIP + RR_SPAN; j++) begin
        seen = 0;
        for (int k = 0; k < 4; k++) begin
          seen |= 1 << rr_lanes[p][j + k];
        end
        if (seen != 'hf) begin
          fail($sformatf("pipe %0d: releases %0d to %0d after the stall from lanes %0d %0d %0d %0d, all four wait", p,
                         j, j + 3, rr_lanes[p][j], rr_lanes[p][j + 1], rr_lanes[p][j + 2], rr_lanes[p][j + 3]));
          break;
        end
      end
    end
  endtask

  // Delay reciprocals: deferrals at rates whose mantissas select entries 219, 36 and 16 of the table, in every lane.
  // A wrong high bit of an entry moves the release out of the quiet pipe's bounds. Entry 16 gets the longest delays,
  // 144 to 156 units, since a select that drops mantissa bit 4 reads entry 0 there, which is only 6% longer, and the
  // lateness has to clear the upper bound's slack.
  localparam int RECIP_TUNNEL = 1700;
  localparam int RECIP_COUNT  = 12;

  function automatic int recip_rate(input int index);
    int mantissas [3] = '{219, 36, 16};
    return rate_code(8, mantissas[index / 4]);
  endfunction

  function automatic int recip_units(input int index);
    return (index < 8) ? 96 + 4 * index : 144 + 4 * (index % 4);
  endfunction

  task automatic check_reciprocals();
    longint start;
    int     rate;
    for (int p = 0; p < PIPES; p++) begin
      for (int i = 0; i < RECIP_COUNT; i++) begin
        config_tunnel(p, RECIP_TUNNEL + i, recip_rate(i), SMALL_BURST);
      end
    end
    wait_cycles(8);
    start = cycle + 2;
    for (int p = 0; p < PIPES; p++) begin
      for (int i = 0; i < RECIP_COUNT; i++) begin
        rate = tunnel_rate[p][RECIP_TUNNEL + i];
        send(p, RECIP_TUNNEL + i, plain_tenant(p, i), length_for(recip_units(i), rate, burst_tokens(SMALL_BURST)),
             start + 4 * i, OUTCOME_DEFER);
      end
    end
    drain(12000, 11000);
  endtask

  // directed steps from a file written by the reference model

  logic [127:0] steps [4096];

  task automatic load_steps(input string path, input int rate, input int burst);
    int p;
    int tunnel;
    for (int i = 0; i < 4096; i++) begin
      steps[i] = '0;
    end
    $readmemh(path, steps);
    for (int i = 0; i < 4096 && steps[i][127:124] != 4'd4; i++) begin
      p = int'(steps[i][123:120]);
      tunnel = int'(steps[i][98:88]);
      if (steps[i][127:124] == 4'd1 && tunnel_rate[p][tunnel] < 0) begin
        config_tunnel(p, tunnel, rate, burst);
      end
    end
  endtask

  task automatic run_steps();
    longint step_cycle;
    int     kind;
    int     p;
    int     tunnel;
    int     tenant;
    longint expected;

    step_cycle = cycle + 8;
    for (int i = 0; i < 4096; i++) begin
      kind = int'(steps[i][127:124]);
      p = int'(steps[i][123:120]);
      tunnel = int'(steps[i][98:88]);
      tenant = int'(steps[i][87:78]);
      step_cycle += longint'(steps[i][119:104]);
      if (kind == 1) begin
        send(p, tunnel, tenant, int'(steps[i][77:64]), step_cycle, int'(steps[i][103:102]));
      end else if (kind == 3) begin
        while (cycle < step_cycle || !sources_idle()) begin
          @(posedge core_clk);
        end
        expected = longint'(signed'(steps[i][63:0]));
        if (p == 15) begin
          while (outstanding(cycle + 100000) != 0) begin
            @(posedge core_clk);
          end
          wait_cycles(100);
          check_bucket(0, 16'(tenant), tenant_rate[tenant], expected, tenant_first_release[tenant], 48,
                       $sformatf("tenant %0d", tenant));
        end else begin
          check_bucket(p + 1, tunnel_address(tunnel), tunnel_rate[p][tunnel], expected, first_arrival[p][tunnel],
                       decision_latency, $sformatf("pipe %0d tunnel %0d", p, tunnel));
        end
        step_cycle = cycle;
      end else begin
        break;
      end
    end
  endtask

  // forwarding: endpoints decided one, two and three decisions apart

  task automatic run_forwarding();
    decision_latency = 96;
    check_upper = 1'b1;
    upper_slack = 112;
    load_steps("tests/cases/forwarding.hex", SLOW_RATE, SMALL_BURST);
    config_tenant(5, FAST_RATE, WIDE_BURST, 0);
    wait_cycles(8);
    run_steps();
    drain(3000);
    check_calendars_empty();
  endtask

  // tenants: charges at short gaps, one bank under four tenants, flipping tenants

  task automatic run_tenants();
    real lowest;
    decision_latency = 64;
    load_steps("tests/cases/tenant_gaps.hex", WIDE_RATE, WIDE_BURST);
    for (int i = 0; i < 4; i++) begin
      config_tenant(9 + 8 * i, 0, burst_code(12, 0), 0);
    end
    for (int p = 0; p < PIPES; p++) begin
      config_tenant(8 * p + 3, FAST_RATE, WIDE_BURST, 0);
      for (int i = 0; i < 16; i++) begin
        config_tenant(flip_tenant(p, i), rate_code(15, 0), SMALL_BURST, 2);
      end
    end
    wait_cycles(8);

    // tenant 9 at gaps of one to three cycles, from one pipe and then from four
    run_steps();

    // pipe N on tenant 8N+3
    start_streams(STREAM_BANK);
    wait_cycles(300);
    open_window(2000);
    lowest = window_rate_min();
    $display("FIGURE bank_release_per_kcycle %0.1f", lowest);
    if (lowest < 992.0) begin
      fail($sformatf("four tenants of one bank: %0.1f releases per 1,000 cycles, at least 992 needed", lowest));
    end

    // sixteen tenants a pipe, each crossing zero twice a unit
    start_streams(STREAM_FLIP);
    wait_cycles(200);
    open_window(2000);
    lowest = window_rate_min();
    $display("FIGURE flip_release_per_kcycle %0.1f", lowest);
    stop_streams();
    drain(2000);
    check_flip_flags();
    check_byte_sums();
  endtask

  // Byte sums: pipes 0, 2 and 3 charge random tenants of banks 6 and 5, mostly 6, while pipe 1 charges only those of
  // bank 5, whose words are the same. Then all four pipes crowd the eight tenants of bank 4 with even lengths. Both
  // fill a bank's pending table, so charges join live entries, wait in the skid buffers and take every entry. Each
  // tenant starts at its burst with a rate of one token a unit, so its tokens must be the burst less its summed
  // bytes, plus a token a unit from its first charge.
  localparam int SUM_WORDS = 8;
  localparam int SUM_SLACK = 256;

  task automatic check_tenant_sum(input int tenant);
    if (tenant_since[tenant] < 0) begin
      fail($sformatf("tenant %0d: no release charged it", tenant));
      return;
    end
    check_bucket(0, 16'(tenant), tenant_rate[tenant],
                 burst_tokens(tenant_burst[tenant]) - TOKENS_PER_BYTE * tenant_bytes[tenant], tenant_since[tenant],
                 SUM_SLACK, $sformatf("tenant %0d after %0d bytes", tenant, tenant_bytes[tenant]));
  endtask

  task automatic check_byte_sums();
    for (int b = 4; b <= 6; b++) begin
      for (int w = 0; w < SUM_WORDS; w++) begin
        config_tenant(sum_tenant(b, w), rate_code(0, 0), WIDE_BURST, 0);
      end
    end
    wait_cycles(8);
    start_streams(STREAM_SHARED);
    wait_cycles(600);
    start_streams(STREAM_CROWD);
    wait_cycles(600);
    stop_streams();
    drain(2000);
    wait_cycles(200);
    for (int b = 4; b <= 6; b++) begin
      for (int w = 0; w < SUM_WORDS; w++) begin
        check_tenant_sum(sum_tenant(b, w));
      end
    end
  endtask

  // flags of every pipe after the flipping
  task automatic check_flip_flags();
    longint start;
    wait_cycles(200);
    start = cycle + 2;
    for (int i = 0; i < 16; i++) begin
      for (int p = 0; p < PIPES; p++) begin
        send(p, conform_tunnel(i), flip_tenant(p, i), (i % 2 == 0) ? 16383 : 1, start, OUTCOME_CONFORM);
      end
    end
    wait_cycles(400);
    start = cycle + 2;
    for (int q = 0; q < PIPES; q++) begin
      for (int i = 0; i < 16; i++) begin
        for (int p = 0; p < PIPES; p++) begin
          send(p, conform_tunnel(i), flip_tenant(q, i), 1, start, OUTCOME_CONFORM, 1'b0, (i % 2 == 0) ? 1 : 0);
        end
      end
    end
    drain(2000);
  endtask

  // shaping: one tunnel at 100 Gb/s

  task automatic run_shaping();
    real    expected;
    real    measured;
    real    tolerance;
    int     rate;
    longint length;

    rate = rate_code(15, 77);
    decision_latency = 64;
    check_upper = 1'b1;
    upper_slack = 160;
    for (int p = 0; p < PIPES; p++) begin
      config_tunnel(p, 100, rate, SMALL_BURST);
    end
    config_plain_tenants(1);
    wait_cycles(8);
    start_streams(STREAM_SHAPE);
    wait_cycles(1000);
    length = 8192;
    open_window(length);
    stop_streams();

    // A release lags its due time by less than a unit, a slot and the reinsertion path (256 cycles), so a window
    // can gain or lose that much of the rate and one packet. The code is the nearest to 100 Gb/s.
    expected = rate_bits_per_second(rate);
    tolerance = expected * real'(UNIT_CYCLES + SLOT_CYCLES + 64) / real'(length) + 64.0 * 8.0 * 1.2e9 / real'(length);
    if (expected < 99.8e9 || expected > 100.2e9) begin
      fail($sformatf("shaping rate code gives %0.3f Gb/s", expected / 1.0e9));
    end
    for (int p = 0; p < PIPES; p++) begin
      measured = real'(window_bytes[p]) * 8.0 * 1.2e9 / real'(length);
      $display("note: pipe %0d released %0.3f Gb/s, configured %0.3f Gb/s, tolerance %0.3f Gb/s", p,
               measured / 1.0e9, expected / 1.0e9, tolerance / 1.0e9);
      if (p == 0) begin
        $display("FIGURE shaped_gbps %0.3f", measured / 1.0e9);
      end
      if (measured < expected - tolerance || measured > expected + tolerance) begin
        fail($sformatf("pipe %0d: shaped tunnel at %0.3f Gb/s, configured %0.3f Gb/s", p, measured / 1.0e9,
                       expected / 1.0e9));
      end
    end
    drain(6000);
    check_calendars_empty();
  endtask

  // stall: egress stopped for 700 cycles while deferrals near the horizon arrive

  task automatic run_stall();
    int     entries;
    int     reservations;
    longint start;
    longint stall_start;
    int     waiting;

    decision_latency = 2048;
    config_conform_tunnels(16);
    config_deferred_tunnels(16);
    for (int p = 0; p < PIPES; p++) begin
      for (int i = 0; i < 12; i++) begin
        config_tunnel(p, 1800 + i, rate_code(6, 0), SMALL_BURST);
      end
    end
    config_plain_tenants();
    wait_cycles(8);
    start_streams(STREAM_MIXED);
    wait_cycles(600);

    egress_gap = 0;
    stall_start = cycle;
    start_streams(STREAM_DEFER, 4);
    wait_cycles(450);

    // a byte of debt costs a unit: delays of 240 to 263 slots, around the horizon
    start = cycle + 2;
    for (int p = 0; p < PIPES; p++) begin
      for (int i = 0; i < 12; i++) begin
        send(p, 1800 + i, plain_tenant(p, i), 128 + 480 + 4 * i + p, start + i, OUTCOME_DEFER);
      end
    end
    wait_cycles(250);
    for (int p = 0; p < PIPES; p++) begin
      if (send_queue[p].size() != 0) begin
        note($sformatf("pipe %0d: %0d long deferrals still wait at the input when egress resumes", p,
                       send_queue[p].size()));
      end
    end

    // egress at a quarter of the rate keeps extraction behind wall time while the long deferrals enter
    watch_order();
    egress_gap = 4;
    note($sformatf("egress stalled for %0d cycles", cycle - stall_start));
    start_streams(STREAM_MIXED, 4);
    start = cycle;
    while (send_queue[0].size() != 0 && cycle - start < 2000) begin
      @(posedge core_clk);
    end
    note($sformatf("the long deferrals entered pipe 0 by %0d cycles after egress resumed", cycle - start));
    wait_cycles(1000);
    egress_gap = 1;
    start_streams(STREAM_MIXED);
    wait_cycles(600);
    stop_streams();
    drain(6000, 20000);

    note($sformatf("%0d descriptors wait beyond the end of the run", book.num()));
    for (int p = 0; p < PIPES; p++) begin
      waiting = 0;
      foreach (book[key]) begin
        if (key[65:64] == 2'(p)) begin
          waiting++;
        end
      end
      read_calendar(p, entries, reservations);
      if (entries != waiting || reservations != waiting) begin
        fail($sformatf("pipe %0d: calendar holds %0d entries and %0d reservations, %0d descriptors wait", p,
                       entries, reservations, waiting));
      end
    end
  endtask

  // fill: deferrals hold every calendar reservation while new descriptors wait at the input

  localparam int DELAY_TUNNEL = 1600;
  localparam int FILL_TUNNEL  = 1760;
  localparam int FILL_COUNT   = 544;

  // Rate mantissas with bit 4 clear, two a lane. A delay that is a few percent short shows on a deferral of 80 to
  // 120 slots that is decided as it arrives, with extraction on time.
  function automatic int delay_rate(input int index);
    int mantissas [4] = '{36, 0, 68, 132};
    return rate_code(6, mantissas[(2 * (index / 4) + index % 4) % 4]);
  endfunction

  function automatic int length_for(input longint units, input int rate, input longint tokens);
    return int'(ceil_div(units * rate_numerator(rate) / 256 + tokens, TOKENS_PER_BYTE));
  endfunction

  task automatic run_fill();
    int     rate;
    int     entries;
    int     reservations;
    int     peak_entries [PIPES];
    int     peak_reservations [PIPES];
    longint stretch [PIPES];
    longint longest [PIPES];
    longint start;
    bit     filling;

    // the last fill descriptors are due about 38,000 cycles after the first
    if (!$test$plusargs("max_cycles=")) begin
      max_cycles = 80000;
    end
    decision_latency = 64;
    for (int p = 0; p < PIPES; p++) begin
      for (int i = 0; i < 8; i++) begin
        config_tunnel(p, DELAY_TUNNEL + i, delay_rate(i), SMALL_BURST);
      end
      for (int l = 0; l < 4; l++) begin
        config_tunnel(p, FILL_TUNNEL + l, rate_code(9, 36), SMALL_BURST);
      end
      peak_entries[p] = 0;
      peak_reservations[p] = 0;
      stretch[p] = 0;
      longest[p] = 0;
    end
    config_plain_tenants();
    wait_cycles(8);

    // three deferrals a tunnel, due 80 to 124 slots after arrival
    start = cycle + 2;
    for (int p = 0; p < PIPES; p++) begin
      for (int i = 0; i < 8; i++) begin
        rate = tunnel_rate[p][DELAY_TUNNEL + i];
        send(p, DELAY_TUNNEL + i, plain_tenant(p, i), length_for(160 + 8 * i, rate, burst_tokens(SMALL_BURST)),
             start, OUTCOME_DEFER);
        for (int k = 0; k < 2; k++) begin
          send(p, DELAY_TUNNEL + i, plain_tenant(p, i), length_for(40, rate, 0), start, OUTCOME_DEFER);
        end
      end
    end

    // four slow tunnels, one a lane, offered at full rate; the later ones wait beyond the horizon
    for (int k = 0; k < FILL_COUNT; k++) begin
      for (int p = 0; p < PIPES; p++) begin
        send(p, FILL_TUNNEL + k % 4, plain_tenant(p, k), 36 + int'($urandom % 9), start);
      end
    end

    filling = 1'b1;
    fork
      while (filling) begin
        for (int p = 0; p < PIPES; p++) begin
          read_calendar(p, entries, reservations);
          peak_entries[p] = max_long(peak_entries[p], entries);
          peak_reservations[p] = max_long(peak_reservations[p], reservations);
        end
      end
      while (filling) begin
        @(posedge core_clk);
        for (int p = 0; p < PIPES; p++) begin
          stretch[p] = (desc_valid[p] && !desc_ready[p]) ? stretch[p] + 1 : 0;
          longest[p] = max_long(longest[p], stretch[p]);
        end
      end
      begin
        while (!sources_idle()) begin
          @(posedge core_clk);
        end
        wait_cycles(200);
        filling = 1'b0;
      end
    join
    note($sformatf("every fill descriptor taken %0d cycles after the first", cycle - start));

    for (int p = 0; p < PIPES; p++) begin
      $display("note: pipe %0d: calendar peak %0d reservations, %0d entries; desc_ready low for up to %0d cycles",
               p, peak_reservations[p], peak_entries[p], longest[p]);
      if (peak_reservations[p] != 512) begin
        fail($sformatf("pipe %0d: reservations peaked at %0d, the fill should take all 512", p,
                       peak_reservations[p]));
      end
      if (longest[p] < 32) begin
        fail($sformatf("pipe %0d: desc_ready never stayed low for long with every reservation taken", p));
      end
    end

    drain(60000);
    check_calendars_empty();
  endtask

  // core reset in mid-traffic with a tenant over its limit

  // the first tenant of each group of 32 over-limit bits, but for the group of the plain tenants
  function automatic bit group_tenant(input int group);
    return group != plain_tenant(0, 0) / 32;
  endfunction

  task automatic run_core_reset();
    logic [63:0] value;
    int          over_tenant;
    longint      start;

    over_tenant = 1000;
    decision_latency = 2048;
    config_conform_tunnels(16);
    config_deferred_tunnels(8);
    for (int p = 0; p < PIPES; p++) begin
      config_tunnel(p, deferred_tunnel(12), SLOW_RATE, SMALL_BURST);
    end
    config_plain_tenants();
    config_tenant(over_tenant, 0, SMALL_BURST, 2);
    config_tenant(over_tenant + 1, 0, burst_code(4, 0), 2);
    for (int group = 0; group < TENANTS / 32; group++) begin
      if (group_tenant(group)) begin
        config_tenant(32 * group, 0, SMALL_BURST, 0);
      end
    end
    stream_span = 8;
    wait_cycles(8);

    // The broadcast rests on a group between updates. Each group's first tenant goes over in turn, and every pipe
    // must flag it once the bit has had time to arrive. Tunnels 8 to 15 carry these, so the rest start full.
    start = cycle + 2;
    for (int group = 0; group < TENANTS / 32; group++) begin
      if (group_tenant(group)) begin
        send(0, conform_tunnel(8 + group % 8), 32 * group, 1000, start + 64 * group, -1, 1'b0, 0);
        tenant_over[32 * group] = 1;
      end
    end
    wait_cycles(64 * TENANTS / 32 + 1100);
    start = cycle + 2;
    for (int group = 0; group < TENANTS / 32; group++) begin
      if (group_tenant(group)) begin
        for (int p = 0; p < PIPES; p++) begin
          send(p, conform_tunnel(8 + group % 8), 32 * group, 1, start + group, -1);
        end
      end
    end
    wait_cycles(100);

    // a tenant far over its limit, and state that later traffic leaves alone
    send(0, conform_tunnel(0), over_tenant, 1000, cycle + 2, OUTCOME_CONFORM);
    for (int p = 0; p < PIPES; p++) begin
      for (int i = 0; i < 3; i++) begin
        send(p, deferred_tunnel(12), over_tenant + 1, 300, cycle + 2);
      end
    end
    wait_cycles(300);
    for (int p = 0; p < PIPES; p++) begin
      send(p, conform_tunnel(1), over_tenant, 64, cycle + 2, OUTCOME_CONFORM, 1'b0, 1);
    end
    wait_cycles(100);

    start_streams(STREAM_MIXED);
    wait_cycles(700);

    // a ring access that reaches the core side during the reset is held until the sweep ends
    fork
      begin
        wait_cycles(2);
        core_reset_pulse(8);
      end
      check_tunnel_config(3, conform_tunnel(2), 1'b0);
    join
    for (int p = 0; p < PIPES; p++) begin
      if (!desc_valid[p]) begin
        fail($sformatf("pipe %0d: testbench offered no descriptor at the end of the core reset", p));
      end
    end
    fork
      wait_sweep();
      check_tunnel_config(1, conform_tunnel(3), 1'b0);
    join
    note($sformatf("sweep ended %0d cycles after the core reset", ready_return_latency));

    // configuration kept, buckets at their bursts
    stop_streams();
    wait_cycles(4);
    for (int p = 0; p < PIPES; p++) begin
      check_tunnel_config(p, deferred_tunnel(12), 1'b1);
    end
    check_tenant_config(over_tenant, 1'b1);
    check_tenant_config(over_tenant + 1, 1'b1);
    ring_read(0, 16'h1000, value);
    if (value[0] != 1'b1) begin
      fail("top status: sweep not done after the core reset");
    end
    for (int p = 0; p < PIPES; p++) begin
      ring_read(p + 1, 16'h1000, value);
      if (value[1:0] != 2'b01) begin
        fail($sformatf("pipe %0d status %b after the core reset", p, value[1:0]));
      end
    end

    // traffic again, the tenant that was over now under
    for (int p = 0; p < PIPES; p++) begin
      send(p, conform_tunnel(4), over_tenant, 1, cycle + 2, OUTCOME_CONFORM, 1'b0, 0);
    end
    start_streams(STREAM_MIXED);
    wait_cycles(800);
    stop_streams();
    drain(3000);

    // the reset cleared every over-limit bit; each cycle brings one new tenant to four different banks
    for (int t = 0; t < TENANTS; t++) begin
      if (tenant_over[t] == 1) begin
        tenant_over[t] = 0;
      end
    end
    start = cycle + 2;
    for (int k = 0; k < TENANTS; k++) begin
      for (int p = 0; p < PIPES; p++) begin
        send(p, conform_tunnel(k % 8), (k + 2 * p) % TENANTS, 1, start + k, -1, 1'b0, 0);
      end
    end
    drain(3000);
    check_calendars_empty();
  endtask

  // ring reset in mid-traffic, and a request in the first ring cycle allowed after it

  task automatic ring_reset_pulse(input int cycles);
    ring_quiet_partial = 1'b1;
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    repeat (cycles) @(posedge ring_clk);
  endtask

  // release the ring reset and send a read whose first flit is sampled on the first ring_clk edge that the interface
  // allows, the eighth after the release
  task automatic ring_first_read(input int node, input logic [15:0] address, output logic [63:0] rdata);
    packet_t     request;
    packet_t     response;
    bit          timed_out;

    request = ring_packet(node, 0, address, '0);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (RING_READY_EDGE - 1) @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data = flit(request, 0);
    ring_rx.delete();
    for (int i = 1; i < 6; i++) begin
      @(negedge ring_clk);
      ring_in_data = flit(request, i);
    end
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    ring_quiet_partial = 1'b0;
    ring_wait(response, 2000, timed_out);
    rdata = '0;
    if (timed_out) begin
      fail("ring: no response to a read sent in the first ring_clk cycle allowed after the ring reset");
      ring_access(node, 1'b0, address, '0, rdata, timed_out);
      note($sformatf("the same read sent later was answered with %h", rdata));
      return;
    end
    if (flit(response, 0) != 16'h1000) begin
      fail($sformatf("ring: response header %h to the first read after the ring reset", flit(response, 0)));
    end
    rdata = response[63:0];
    repeat (60) @(posedge ring_clk);
    if (ring_rx.size() != 0) begin
      fail($sformatf("ring: %0d stray packets after the ring reset", ring_rx.size()));
      ring_rx.delete();
    end
  endtask

  task automatic run_ring_reset();
    packet_t     request;
    packet_t     response;
    logic [63:0] value;
    bit          timed_out;
    bit          error;

    decision_latency = 2048;
    check_node_map();
    config_conform_tunnels(8);
    config_deferred_tunnels(8);
    config_plain_tenants();
    stream_span = 8;
    wait_cycles(8);
    start_streams(STREAM_MIXED);
    wait_cycles(300);

    // reset in the middle of a request packet
    request = ring_packet(4, 0, tunnel_address(conform_tunnel(1)), '0);
    for (int i = 0; i < 3; i++) begin
      @(negedge ring_clk);
      ring_in_valid = 1'b1;
      ring_in_data = flit(request, i);
    end
    ring_reset_pulse(6);
    ring_first_read(4, tunnel_address(conform_tunnel(1)), value);
    if (record_rate(value) != WIDE_RATE || record_burst(value) != WIDE_BURST) begin
      fail($sformatf("ring: read after the ring reset returned %h", value));
    end

    // reset while the request is in the nodes or on the core side
    for (int hold = 2; hold <= 14; hold += 6) begin
      request = ring_packet(2, 0, tunnel_address(deferred_tunnel(2)), '0);
      ring_send(request);
      repeat (hold) @(posedge ring_clk);
      ring_reset_pulse(5);
      ring_first_read(3, tunnel_address(deferred_tunnel(3)), value);
      if (record_rate(value) != FAST_RATE || record_burst(value) != SMALL_BURST) begin
        fail($sformatf("ring: read after the ring reset returned %h", value));
      end
    end

    // a request past the last node comes back with its count less five
    request = ring_packet(6, 0, 16'h1000, '0);
    ring_send(request);
    ring_wait(response, 20000, timed_out);
    if (timed_out || flit(response, 0) != {3'd1, 2'd0, 11'd0} || flit(response, 1) != 16'h1000) begin
      fail($sformatf("ring: request with hop count 6 came back as %h", response));
    end

    // unmapped addresses answer with the error bit
    ring_access(2, 1'b0, 16'h2000, '0, value, error);
    if (!error || value != '0) begin
      fail($sformatf("ring: read of an unmapped pipe address gave error %0d data %h", error, value));
    end
    ring_access(0, 1'b1, 16'h1003, 64'h1, value, error);
    if (!error) begin
      fail("ring: write of an unmapped top address answered without the error bit");
    end

    wait_cycles(300);
    stop_streams();
    drain(3000);
    check_calendars_empty();
    check_reads_kept();
    check_refresh();
  endtask

  // A ring read must leave the record alone. One decision in each lane leaves another tunnel's record in the
  // lane's write-back registers, then every conforming tunnel is read twice: both SRAMs of every lane.
  task automatic check_reads_kept();
    for (int p = 0; p < PIPES; p++) begin
      for (int i = 0; i < 4; i++) begin
        send(p, deferred_tunnel(i), plain_tenant(p, i), 64, cycle + 2, -1);
      end
    end
    wait_cycles(100);
    for (int pass = 0; pass < 2; pass++) begin
      for (int p = 0; p < PIPES; p++) begin
        for (int i = 0; i < 8; i++) begin
          check_tunnel_config(p, conform_tunnel(i), 1'b0);
        end
      end
    end
  endtask

  // Refresh order. After the sweep, every 512th slot of a lane refreshes the lane's next endpoint, starting from
  // endpoint 0. The run uses none of tunnels 0 to 11, so endpoints 0 to 2 of every lane still carry the stamps of
  // their own refresh slots.
  localparam int REFRESH_CYCLES  = 1024;
  localparam int REFRESH_CHECKED = 3;

  task automatic check_refresh();
    logic [63:0] record;
    longint      stamp;
    longint      due;
    if (pipe_time() < ready_return_latency + REFRESH_CYCLES * (REFRESH_CHECKED + 1)) begin
      fail("testbench reads the refresh stamps before their refreshes are due");
    end
    for (int p = 0; p < PIPES; p++) begin
      for (int l = 0; l < 4; l++) begin
        for (int e = 0; e < REFRESH_CHECKED; e++) begin
          ring_read(p + 1, tunnel_address(4 * e + l), record);
          stamp = unwrap_stamp(record_stamp(record), unit_at(pipe_time()));
          due = ready_return_latency + REFRESH_CYCLES * (e + 1);
          if (stamp < unit_at(due - 2 * SKEW) || stamp > unit_at(due + 2 * SKEW)) begin
            fail($sformatf("pipe %0d lane %0d endpoint %0d: stamp at unit %0d, its refresh falls in units %0d to %0d",
                           p, l, e, stamp, unit_at(due - 2 * SKEW), unit_at(due + 2 * SKEW)));
          end
        end
      end
    end
  endtask

  // memory test

  logic [63:0] fail_bits [PIPES + 1];

  // fail_bits holds the top's fail register, then each pipe's
  task automatic memory_test();
    logic [63:0] value;
    longint      start;
    int          polls;

    // a release held at the start may be withdrawn, so the held check stops before the start is sent
    bist_started = 1'b1;
    ring_write(0, 16'h1001, 64'h1);
    quiet = 1'b1;
    quiet_since = cycle;
    quiet_reason = "the memory test runs";
    start = cycle;
    ring_read(1, 16'h1000, value);
    if (value[1] != 1'b1) begin
      fail("pipe 0 status: memory test not running after its start");
    end
    polls = 0;
    do begin
      ring_read(0, 16'h1001, value);
      polls++;
      if (value[0]) begin
        wait_cycles(300);
      end
    end while (value[0] && polls < 40);
    quiet = 1'b0;
    bist_garbage = 1'b1;
    note($sformatf("memory test done within %0d cycles of its start", cycle - start));
    if (value[1:0] != 2'b10) begin
      fail($sformatf("memory test status %b, done expected", value[1:0]));
    end
    ring_read(0, 16'h1002, value);
    fail_bits[0] = value;
    for (int p = 0; p < PIPES; p++) begin
      ring_read(p + 1, 16'h1001, value);
      fail_bits[p + 1] = value;
    end
  endtask

  task automatic config_bist_set();
    for (int p = 0; p < PIPES; p++) begin
      config_tunnel(p, conform_tunnel(0), WIDE_RATE, WIDE_BURST);
      config_tunnel(p, deferred_tunnel(0), FAST_RATE, SMALL_BURST);
    end
    config_plain_tenants(1);
  endtask

  task automatic run_bist();
    logic [63:0] expected [PIPES + 1];
    string       fault;
    int          fault_node;
    int          fault_bit;
    string       decoder_fault;
    string       second_fault;

    decision_latency = 2048;
    stream_span = 1;

    // A planted fault must show exactly its memory. Traffic uses lane 0 and the tenants of bank 0 only, so a fault
    // planted elsewhere leaves it alone.
    for (int node = 0; node <= PIPES; node++) begin
      expected[node] = '0;
    end
    fault = "";
    void'($value$plusargs("sram_fault=%s", fault));
    if (fault == "all") begin
      expected[0] = 64'hff;
      for (int p = 0; p < PIPES; p++) begin
        expected[p + 1] = 64'h7ff;
      end
    end else if (fault != "") begin
      if (!$value$plusargs("fault_node=%d", fault_node) || !$value$plusargs("fault_bit=%d", fault_bit)) begin
        fail("+sram_fault needs +fault_node and +fault_bit");
        return;
      end
      expected[fault_node] = 64'h1 << fault_bit;
    end
    if ($value$plusargs("sram_fault2=%s", second_fault)) begin
      if (!$value$plusargs("fault2_node=%d", fault_node) || !$value$plusargs("fault2_bit=%d", fault_bit)) begin
        fail("+sram_fault2 needs +fault2_node and +fault2_bit");
        return;
      end
      expected[fault_node] |= 64'h1 << fault_bit;
    end

    // a slow word line that only the ascending elements of the test find
    if ($value$plusargs("decoder_fault=%s", decoder_fault)) begin
      if (!$value$plusargs("decoder_node=%d", fault_node) || !$value$plusargs("decoder_bit=%d", fault_bit)) begin
        fail("+decoder_fault needs +decoder_node and +decoder_bit");
        return;
      end
      expected[fault_node] |= 64'h1 << fault_bit;
    end

    // every memory faulty: no traffic
    if (fault == "all") begin
      wait_sweep();
      memory_test();
      check_fail_bits(expected);
      return;
    end

    // started under traffic, with releases held by a stalled egress
    config_bist_set();
    start_streams(STREAM_MIXED);
    wait_cycles(500);
    egress_gap = 0;
    wait_cycles(100);
    memory_test();
    check_fail_bits(expected);
    egress_gap = 1;

    // reset, configure again and run traffic
    stop_streams();
    core_reset_pulse(8, 1'b1);
    wait_sweep();
    bist_garbage = 1'b0;
    bist_started = 1'b0;
    config_bist_set();
    start_streams(STREAM_MIXED);
    wait_cycles(1000);
    stop_streams();
    drain(3000);
    check_calendars_empty();
  endtask

  task automatic check_fail_bits(input logic [63:0] expected [PIPES + 1]);
    for (int node = 0; node <= PIPES; node++) begin
      if (fail_bits[node] != expected[node]) begin
        fail($sformatf("memory test fail bits of position %0d: %h, the planted faults give %h", node,
                       fail_bits[node], expected[node]));
      end
    end
  endtask

  // last reservation: a quiet pipe that holds 511 of its 512 reservations must take one more descriptor

  localparam int LAST_PIPE   = 1;
  localparam int LAST_HELD   = 511;
  localparam int LAST_GAP    = 16;
  localparam int LAST_LENGTH = 200;
  localparam int LAST_TAKE   = 4;
  localparam int LAST_WAIT   = 100;
  localparam int LAST_REFUSE = 1000;

  // An entry going round again is left out of the count of entries for a few cycles, so the count is read again
  // until it shows every held descriptor.
  task automatic read_held(input int p, input int held, output int entries, output int reservations);
    for (int i = 0; i < 8; i++) begin
      read_calendar(p, entries, reservations);
      if (entries == held || reservations != held) begin
        break;
      end
    end
  endtask

  task automatic run_last_reservation();
    int     tenant;
    int     entries;
    int     reservations;
    longint start;
    longint taken_count;
    longint waited;

    if (!$test$plusargs("max_cycles=")) begin
      max_cycles = max_long(max_cycles, cycle + 30000);
    end
    decision_latency = 64;
    tenant = plain_tenant(LAST_PIPE, 0);
    config_tunnel(LAST_PIPE, 0, rate_code(0, 0), SMALL_BURST);
    config_tunnel(LAST_PIPE, 1, rate_code(0, 0), SMALL_BURST);
    config_tenant(tenant, FAST_RATE, WIDE_BURST, 0);
    wait_cycles(8);

    // one token a unit, so every descriptor waits thousands of laps
    start = cycle + 2;
    for (int i = 0; i < LAST_HELD; i++) begin
      send(LAST_PIPE, i % 2, tenant, LAST_LENGTH, start + LAST_GAP * i, OUTCOME_DEFER);
    end
    while (!sources_idle()) begin
      @(posedge core_clk);
    end
    wait_cycles(100);

    // every held descriptor is in the calendar, so none waits in the skid or a lane
    read_held(LAST_PIPE, LAST_HELD, entries, reservations);
    note($sformatf("pipe %0d: %0d entries and %0d reservations held, desc_ready %b", LAST_PIPE, entries, reservations,
                   desc_ready[LAST_PIPE]));
    if (entries != LAST_HELD || reservations != LAST_HELD) begin
      fail($sformatf("pipe %0d: calendar holds %0d entries and %0d reservations, %0d deferred descriptors wait",
                     LAST_PIPE, entries, reservations, LAST_HELD));
    end

    taken_count = taken[LAST_PIPE];
    send(LAST_PIPE, LAST_HELD % 2, tenant, LAST_LENGTH, cycle + 1, OUTCOME_DEFER);
    wait_cycles(LAST_WAIT);
    if (taken[LAST_PIPE] == taken_count) begin
      fail($sformatf("pipe %0d: descriptor %0d not taken in %0d cycles with one reservation free, desc_ready %b",
                     LAST_PIPE, LAST_HELD + 1, LAST_WAIT, desc_ready[LAST_PIPE]));
    end else begin
      waited = taken_at[LAST_PIPE] - presented_at[LAST_PIPE] - 1;
      note($sformatf("pipe %0d: descriptor %0d taken %0d cycles after its offer", LAST_PIPE, LAST_HELD + 1, waited));
      if (waited > LAST_TAKE) begin
        fail($sformatf("pipe %0d: descriptor %0d taken %0d cycles after its offer, at most %0d allowed", LAST_PIPE,
                       LAST_HELD + 1, waited, LAST_TAKE));
      end
      read_held(LAST_PIPE, LAST_HELD + 1, entries, reservations);
      note($sformatf("pipe %0d: %0d entries and %0d reservations held, desc_ready %b", LAST_PIPE, entries,
                     reservations, desc_ready[LAST_PIPE]));
      if (entries != LAST_HELD + 1 || reservations != LAST_HELD + 1) begin
        fail($sformatf("pipe %0d: calendar holds %0d entries and %0d reservations, %0d deferred descriptors wait",
                       LAST_PIPE, entries, reservations, LAST_HELD + 1));
      end

      // no reservation is left
      taken_count = taken[LAST_PIPE];
      send(LAST_PIPE, 0, tenant, LAST_LENGTH, cycle + 1, OUTCOME_DEFER);
      wait_cycles(LAST_REFUSE);
      if (taken[LAST_PIPE] != taken_count) begin
        fail($sformatf("pipe %0d: descriptor %0d taken with all 512 reservations held", LAST_PIPE, LAST_HELD + 2));
      end else begin
        note($sformatf("pipe %0d: descriptor %0d still offered after %0d cycles", LAST_PIPE, LAST_HELD + 2,
                       LAST_REFUSE));
      end
    end

    // The deferrals would wait thousands of laps, so a core reset discards them and the descriptor still offered.
    send_queue[LAST_PIPE].delete();
    core_reset_pulse(8, 1'b1);
    wait_sweep();
    check_calendars_empty();
    for (int i = 0; i < 4; i++) begin
      send(LAST_PIPE, i % 2, tenant, 32, cycle + 2, OUTCOME_CONFORM);
    end
    drain(LAST_REFUSE, 100);
    check_calendars_empty();
  endtask

  // answered reset: a core reset while the top's node still sends its answer to the start of the memory test

  // A response leaves the top's node 16 ring_clk cycles before it reaches ring_out, and the monitor samples it there
  // one edge later.
  localparam int RING_RETURN  = 17;
  localparam int ANSWER_EDGES = 4;
  localparam int ANSWER_SENT  = 4;

  // the edge that samples the first flit of the request, and the monitor's edge of the response's header
  task automatic timed_access(input int node, input bit write, input logic [15:0] address, input logic [63:0] wdata,
                              output realtime sent, output realtime answered, output bit error);
    logic [63:0] rdata;
    fork
      begin
        @(posedge ring_in_valid);
        sent = $realtime + ring_period / 2.0;
      end
      ring_access(node, write, address, wdata, rdata, error);
    join
    answered = ring_header_time;
  endtask

  task automatic run_answered_reset();
    logic [63:0] value;
    realtime     sent;
    realtime     answered;
    realtime     latency;
    realtime     left;
    real         offset;
    string       when;
    bit          error;
    bit          covered [int];
    int          first;
    int          last;
    int          polls;
    longint      released_count [PIPES];

    if (!$value$plusargs("answered_first=%d", first)) begin
      first = 0;
    end
    if (!$value$plusargs("answered_last=%d", last)) begin
      last = 7;
    end
    if (!$test$plusargs("max_cycles=")) begin
      max_cycles = max_long(max_cycles, cycle + 20000 + (last - first + 1) * 15000);
    end
    decision_latency = 64;

    // a status read of the top takes the same path as the write that starts the test
    timed_access(0, 1'b0, 16'h1001, '0, sent, answered, error);
    latency = answered - sent;
    note($sformatf("top's answer seen %0.0f ring_clk cycles after its request", latency / ring_period));

    for (int step = first; step <= last; step++) begin
      ready_return_latency = 0;
      fork
        timed_access(0, 1'b1, 16'h1001, 64'h1, sent, answered, error);
        begin
          @(posedge ring_in_valid);
          #(ring_period / 2.0 + latency - RING_RETURN * ring_period + step * ring_period + 0.001);
          core_reset_pulse(ANSWER_EDGES, 1'b1);
        end
      join
      left = answered - RING_RETURN * ring_period;
      offset = (reset_edge_time - left) / ring_period;
      covered[int'($floor(offset))] = 1'b1;
      when = $sformatf("core reset %0.2f ring_clk cycles after the answer left the top's node", offset);
      if (error) begin
        fail($sformatf("%s: the start of the memory test was answered with the error bit", when));
      end
      wait_sweep();
      ring_read(0, 16'h1001, value);
      note($sformatf("%s: desc_ready %b %0d cycles after it, memory test status %b", when, desc_ready,
                     ready_return_latency, value[1:0]));
      if (ready_return_latency != SWEEP_CYCLES || desc_ready != '1) begin
        fail($sformatf("%s: desc_ready %b %0d cycles after it, all pipes after %0d expected", when, desc_ready,
                       ready_return_latency, SWEEP_CYCLES));
      end

      // an answered start is not performed again, and traffic flows
      if (value[0]) begin
        fail($sformatf("%s: the memory test runs again, status %b", when, value[1:0]));
        polls = 0;
        do begin
          wait_cycles(300);
          ring_read(0, 16'h1001, value);
          polls++;
        end while (value[0] && polls < 20);
        core_reset_pulse(8, 1'b1);
        wait_sweep();
        continue;
      end
      config_tenant(plain_tenant(0, 0), FAST_RATE, WIDE_BURST, 0);
      for (int p = 0; p < PIPES; p++) begin
        config_tunnel(p, conform_tunnel(0), WIDE_RATE, WIDE_BURST);
        released_count[p] = released[p];
        for (int i = 0; i < ANSWER_SENT; i++) begin
          send(p, conform_tunnel(0), plain_tenant(0, 0), 64 + 16 * i, cycle + 2, OUTCOME_CONFORM);
        end
      end
      drain(1000, 100);
      for (int p = 0; p < PIPES; p++) begin
        if (released[p] - released_count[p] != ANSWER_SENT) begin
          fail($sformatf("%s: pipe %0d released %0d of %0d descriptors", when, p, released[p] - released_count[p],
                         ANSWER_SENT));
        end
      end
    end

    for (int step = first; step <= last; step++) begin
      if (!covered.exists(step)) begin
        fail($sformatf("answered reset: no core reset fell %0d ring_clk cycles after the answer left the node", step));
      end
    end
    check_calendars_empty();
  endtask

  `include "shp_tb_over_order.svh"

  // main

  initial begin
    errors = 0;
    cycle = 0;
    reset_cycle = 0;
    reset_assert_cycle = 0;
    core_in_reset = 1'b1;
    sweeping = 1'b1;
    quiet = 1'b0;
    quiet_since = 0;
    for (int node = 0; node <= PIPES; node++) begin
      fail_bits[node] = '0;
    end
    quiet_reason = "";
    quiet_violations = 0;
    unknown_outputs = 0;
    bist_garbage = 1'b0;
    bist_started = 1'b0;
    ring_flits = 0;
    ring_quiet_partial = 1'b0;
    verbose = $test$plusargs("verbose");
    ring_max_latency = 0;
    decision_latency = 64;
    check_upper = 1'b0;
    upper_slack = 112;
    window_start = 0;
    window_end = 0;
    max_conform_latency = 0;
    min_conform_latency = 1000000;
    probe_count = 0;
    min_due_slack = 1000000000;
    max_due_slack = 0;
    max_quiet_lateness = 0;
    deferred_released = 0;
    dropped_by_reset = 0;
    ready_fall_latency = 0;
    ready_return_latency = 0;
    rel_held = '0;
    desc_valid = '0;
    valid_next = '0;
    rel_ready = '1;
    ready_next = '1;
    egress_gap = 1;
    ring_in_valid = 1'b0;
    ring_in_data = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    stream_span = 16;
    for (int p = 0; p < PIPES; p++) begin
      desc_data[p] = '0;
      data_next[p] = '0;
      rel_held_data[p] = '0;
      stream_kind[p] = STREAM_NONE;
      stream_index[p] = 0;
      stream_gap[p] = 1;
      handle_count[p] = 0;
      taken[p] = 0;
      released[p] = 0;
      released_bytes[p] = 0;
      window_releases[p] = 0;
      window_bytes[p] = 0;
      presented_probe[p] = 1'b0;
      presented_outcome[p] = -1;
      presented_over[p] = -1;
      presented_at[p] = 0;
      taken_at[p] = 0;
      order_left[p] = 0;
      rr_record[p] = 1'b0;
      for (int t = 0; t < TUNNELS; t++) begin
        tunnel_rate[p][t] = -1;
        tunnel_burst[p][t] = 0;
        early_tokens[p][t] = 0;
        early_stamp[p][t] = 0;
        late_tokens[p][t] = 0;
        late_stamp[p][t] = 0;
        tunnel_seq[p][t] = 0;
        conform_seq[p][t] = 0;
        first_arrival[p][t] = -1;
      end
    end
    for (int t = 0; t < TENANTS; t++) begin
      tenant_rate[t] = 0;
      tenant_burst[t] = 0;
      tenant_over[t] = 2;
      tenant_first_release[t] = -1;
      tenant_bytes[t] = 0;
      tenant_since[t] = -1;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    if (!$value$plusargs("max_cycles=%d", max_cycles)) begin
      max_cycles = 40000;
    end
    $display("note: test %s, core_clk %0.3f ns, ring_clk %0.3f ns", test_name, core_period, ring_period);

    start_up();
    case (test_name)
      "workload":   run_workload();
      "latency":    run_latency();
      "forwarding": run_forwarding();
      "tenants":    run_tenants();
      "shaping":    run_shaping();
      "stall":      run_stall();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "bist":       begin
                      if ($test$plusargs("over_order")) run_over_order();
                      if ($test$plusargs("answered_reset")) run_answered_reset();
                      run_bist();
                    end
      "over_order": run_over_order();
      "fill":       begin run_fill(); if ($test$plusargs("last_reservation")) run_last_reservation(); end
      "last_reservation": run_last_reservation();
      "answered_reset": run_answered_reset();
      "virus":      run_virus();
      "long_deferral": run_long_deferral();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
