module tenant_buckets_tb;
  import shp_pkg::*;

  localparam int  PIPES      = 4;
  localparam int  SWEEP_MAX  = 1100;
  localparam int  REFRESH_MAX = 8192;
  localparam int  REPORT_DELAY = 8;
  localparam longint TOKENS_FLOOR = -(64'sd1 <<< 29);

  logic                          clk;
  logic                          rst_n;
  logic [19:0]                   now;
  logic                          init_done;
  logic [PIPES-1:0]              chg_valid;
  logic [PIPES-1:0][TENANT_W-1:0] chg_tenant;
  logic [PIPES-1:0][LENGTH_W-1:0] chg_bytes;
  logic [PIPES-1:0]              chg_ready;
  logic [BANKS-1:0]              change_valid;
  logic [BANKS-1:0][TENANT_W-1:0] change_tenant;
  logic [BANKS-1:0]              change_over;
  logic                          cfg_req;
  logic                          cfg_write;
  logic [TENANT_W-1:0]           cfg_tenant;
  logic [19:0]                   cfg_wdata;
  logic                          cfg_ack;
  logic [REC_W-1:0]              cfg_rdata;
  logic                          bist_active;
  logic                          bist_valid;
  logic                          bist_write;
  logic [BIST_ADDR_W-1:0]        bist_addr;
  logic                          bist_data;
  logic [BANKS-1:0]              bist_fail;

  tenant_buckets #(
    .PIPES (PIPES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (1'b0),
    .now           (now),
    .init_done     (init_done),
    .chg_valid     (chg_valid),
    .chg_tenant    (chg_tenant),
    .chg_bytes     (chg_bytes),
    .chg_ready     (chg_ready),
    .change_valid  (change_valid),
    .change_tenant (change_tenant),
    .change_over   (change_over),
    .cfg_req       (cfg_req),
    .cfg_write     (cfg_write),
    .cfg_tenant    (cfg_tenant),
    .cfg_wdata     (cfg_wdata),
    .cfg_ack       (cfg_ack),
    .cfg_rdata     (cfg_rdata),
    .bist_active   (bist_active),
    .bist_valid    (bist_valid),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_fail     (bist_fail)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // the cycle count restarts at reset, as at the top
  always @(posedge clk) begin
    if (!rst_n) begin
      now <= '0;
    end else begin
      now <= now + 1'b1;
    end
  end

  // bucket model
  typedef struct {
    bit          known;
    longint      tokens;
    int          stamp;
    bit [12:0]   rate;
    bit [6:0]    burst;
    longint      owed;
  } bucket_t;

  // an expected report; the state of a tenant that was never configured is not known
  typedef struct {
    int word;
    bit over;
    bit any;
    int at;
  } report_t;

  bucket_t     bucket [TENANTS];
  report_t     expected [BANKS][$];
  int          errors;
  int          cycle;
  logic        reset_seen;
  logic [63:0] read_expect;
  bit          read_expect_valid;
  longint      accepted [PIPES];
  longint      retired_entries;
  longint      forwarded [6];
  longint      forwarded_later [6];
  longint      flips;
  longint      reports;
  int          watched_clears;
  bit          reported [TENANTS];
  longint      bank_retires [BANKS];
  longint      bank_refreshes [BANKS];
  longint      forced_refreshes [BANKS];
  bit [PIPES-1:0] taken;
  bit          cfg_busy;
  bit          hot_only;
  bit          all_known;
  longint      held_back;
  int          refreshed_at [TENANTS];
  longint      refreshes;
  int          longest_refresh;

  function automatic longint burst_tokens(bit [6:0] code);
    return (64'd8 + 64'(code[2:0])) <<< (int'(code[6:3]) + 10);
  endfunction

  function automatic longint refill(int elapsed, bit [12:0] code);
    longint product;
    product = longint'(elapsed) * (64'd256 + 64'(code[7:0]));
    return (product <<< code[12:8]) >>> 8;
  endfunction

  function automatic logic [63:0] record(int tenant);
    logic [63:0] r;
    r        = '0;
    r[29:0]  = bucket[tenant].tokens[29:0];
    r[43:30] = 14'(bucket[tenant].stamp);
    r[56:44] = bucket[tenant].rate;
    r[63:57] = bucket[tenant].burst;
    return r;
  endfunction

  function automatic void expect_report(int tenant, bit known, bit was_over, bit is_over);
    report_t c;
    if (rst_n) begin
      c.word = tenant / BANKS;
      c.over = is_over;
      c.any  = !known;
      c.at   = cycle;
      expected[tenant % BANKS].push_back(c);
      if (known && was_over != is_over) begin
        flips++;
      end
    end
  endfunction

  function automatic void apply_update(int tenant, int unit, longint bytes);
    longint t;
    bit     was_over;
    was_over = (bucket[tenant].tokens < 0);
    t      = bucket[tenant].tokens + refill((unit - bucket[tenant].stamp) & 32'h3FFF, bucket[tenant].rate);
    if (t > burst_tokens(bucket[tenant].burst)) begin
      t = burst_tokens(bucket[tenant].burst);
    end
    t = t - 64 * bytes;
    if (t < TOKENS_FLOOR) begin
      t = TOKENS_FLOOR;
    end
    bucket[tenant].tokens = t;
    bucket[tenant].stamp  = unit;
    expect_report(tenant, 1'b1, was_over, t < 0);
  endfunction

  // the model follows the order in which each bank reads its memory
  for (genvar b = 0; b < BANKS; b++) begin : g_watch
    logic retire_read;

    always @(posedge clk) begin
      int tenant;
      int unit;
      retire_read <= dut.g_bank[b].u_pipe.rd_retire_q;

      // updates, in the cycle their read data arrives
      tenant = int'(dut.g_bank[b].u_pipe.s1_word_q) * BANKS + b;
      unit   = int'(dut.g_bank[b].u_pipe.s1_unit_q);
      if (rst_n && dut.g_bank[b].u_pipe.s1_update_q) begin
        longint bytes;
        bytes = longint'(dut.g_bank[b].u_pipe.s1_bytes);
        if (retire_read) begin
          retired_entries++;
          if (bytes < 1 || bytes > bucket[tenant].owed) begin
            $error("bank %0d retired %0d bytes for tenant %0d, %0d owed", b, bytes, tenant, bucket[tenant].owed);
            errors++;
          end
          bucket[tenant].owed -= bytes;
        end else begin
          refreshes++;
          if (bytes != 0) begin
            $error("refresh of tenant %0d carried %0d bytes", tenant, bytes);
            errors++;
          end
          if (refreshed_at[tenant] >= 0 && cycle - refreshed_at[tenant] > longest_refresh) begin
            longest_refresh = cycle - refreshed_at[tenant];
          end
          if (refreshed_at[tenant] >= 0 && cycle - refreshed_at[tenant] > REFRESH_MAX) begin
            $error("tenant %0d refreshed after %0d cycles", tenant, cycle - refreshed_at[tenant]);
            errors++;
          end
          refreshed_at[tenant] = cycle;
        end
        if (bucket[tenant].known) begin
          apply_update(tenant, unit, bytes);
        end else begin
          expect_report(tenant, 1'b0, 1'b0, 1'b0);
        end
      end

      // sweep and configuration accesses, in the cycle they write; a write lands even in the first cycle of a reset
      tenant = int'(dut.g_bank[b].u_pipe.word2_q) * BANKS + b;
      unit   = int'(dut.g_bank[b].u_pipe.unit2_q);
      if (dut.g_bank[b].u_pipe.s2_sweep_q && bucket[tenant].known) begin
        bucket[tenant].tokens = burst_tokens(bucket[tenant].burst);
        bucket[tenant].stamp  = unit;
      end
      if (dut.g_bank[b].u_pipe.s2_cfg_q && dut.cfg_write_q) begin
        bit was_over;
        was_over = bucket[tenant].known && (bucket[tenant].tokens < 0);
        bucket[tenant].known  = 1'b1;
        bucket[tenant].rate   = dut.cfg_rate_q;
        bucket[tenant].burst  = dut.cfg_burst_q;
        bucket[tenant].tokens = burst_tokens(dut.cfg_burst_q);
        bucket[tenant].stamp  = unit;
        expect_report(tenant, 1'b1, was_over, 1'b0);
      end
      if (rst_n && dut.g_bank[b].u_pipe.s2_cfg_q && !dut.cfg_write_q) begin
        read_expect       = record(tenant);
        read_expect_valid = bucket[tenant].known;
      end
    end

    // retires and refreshes as the bank picks them; a refresh with entries waiting was forced
    always @(posedge clk) begin
      if (rst_n && dut.g_bank[b].u_pipe.pick_retire) begin
        bank_retires[b]++;
      end
      if (rst_n && dut.g_bank[b].u_pipe.pick_refresh) begin
        bank_refreshes[b]++;
        if (dut.g_bank[b].u_pipe.nonempty) begin
          forced_refreshes[b]++;
        end
      end
    end

    // forwarding seen, by distance and with a unit boundary between the two updates
    always @(posedge clk) begin
      if (rst_n && dut.g_bank[b].u_pipe.v2_q) begin
        for (int k = 0; k < 6; k++) begin
          if (dut.g_bank[b].u_pipe.match2_q[k]) begin
            forwarded[k]++;
            if (dut.g_bank[b].u_pipe.later2_q[k]) begin
              forwarded_later[k]++;
            end
            break;
          end
        end
      end
    end
  end

  // accepted charges, changes and protocol checks
  always @(posedge clk) begin
    cycle      <= cycle + 1;
    reset_seen <= !rst_n;
    taken       = chg_valid & chg_ready;
    if (!rst_n) begin
      for (int b = 0; b < BANKS; b++) begin
        expected[b].delete();
      end
      for (int t = 0; t < TENANTS; t++) begin
        bucket[t].owed   = 0;
        refreshed_at[t]  = -1;
        reported[t]      = 1'b0;
      end
      if (reset_seen && (chg_ready != '0 || cfg_ack || change_valid != '0 || init_done)) begin
        $error("outputs active during reset");
        errors++;
      end
    end else begin
      for (int p = 0; p < PIPES; p++) begin
        if (chg_valid[p] && chg_ready[p]) begin
          accepted[p]++;
          bucket[chg_tenant[p]].owed += longint'(chg_bytes[p]);
          if (!bucket[chg_tenant[p]].known) begin
            $error("bench charged unconfigured tenant %0d", chg_tenant[p]);
            errors++;
          end
        end
      end
      if (init_done && chg_ready != '1) begin
        held_back++;
      end
      if (all_known && $isunknown({init_done, chg_ready, change_valid, cfg_ack})) begin
        $error("control output unknown");
        errors++;
      end
      if (!init_done && (chg_ready != '0 || change_valid != '0 || cfg_ack)) begin
        $error("activity before the sweep ended");
        errors++;
      end
      // reports in the order of the updates, each within a few cycles
      for (int b = 0; b < BANKS; b++) begin
        if (change_valid[b]) begin
          reports++;
          reported[change_tenant[b]] = change_over[b];
          if (change_tenant[b] == TENANT_W'(42) && !change_over[b]) begin
            watched_clears++;
          end
          if (int'(change_tenant[b]) % BANKS != b) begin
            $error("bank %0d reported tenant %0d", b, change_tenant[b]);
            errors++;
          end else if (expected[b].size() == 0) begin
            $error("unexpected report of tenant %0d as %0b", change_tenant[b], change_over[b]);
            errors++;
          end else begin
            report_t c;
            c = expected[b].pop_front();
            if (c.word * BANKS + b != int'(change_tenant[b]) || (!c.any && c.over != change_over[b])) begin
              $error("report of tenant %0d as %0b, expected tenant %0d as %0b", change_tenant[b], change_over[b],
                     c.word * BANKS + b, c.over);
              errors++;
            end
          end
        end
        if (expected[b].size() != 0 && cycle - expected[b][0].at > REPORT_DELAY) begin
          $error("bank %0d: report of tenant %0d from cycle %0d missing", b, expected[b][0].word * BANKS + b,
                 expected[b][0].at);
          errors++;
          void'(expected[b].pop_front());
        end
      end
    end
  end

  // one slot of the addressed bank and one acknowledge for each configuration access
  bit     access_open;
  bit     request_seen;
  int     access_tenant;
  int     access_slots;
  longint accesses;
  int     request_now;
  int     answer_now;

  always @(posedge clk) begin
    // an access held by a reset starts again after the sweep
    if (!rst_n) begin
      access_slots = 0;
    end else begin
      if (cfg_req && !request_seen) begin
        access_open   = 1'b1;
        access_tenant = int'(cfg_tenant);
        access_slots  = 0;
        accesses++;
      end
      if (cfg_ack) begin
        if (!access_open) begin
          $error("acknowledge with no configuration access open");
          errors++;
        end else if (access_slots != 1) begin
          $error("configuration access to tenant %0d acknowledged after %0d slots", access_tenant, access_slots);
          errors++;
        end
        access_open = 1'b0;
      end
    end
    request_seen = cfg_req;
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_slot
    always @(posedge clk) begin
      int tenant;
      tenant = int'(dut.g_bank[b].u_pipe.rd_word_q) * BANKS + b;
      if (rst_n && dut.g_bank[b].u_pipe.rd_cfg_q) begin
        if (!access_open) begin
          $error("bank %0d took a configuration slot of tenant %0d with no access open", b, tenant);
          errors++;
        end else if (tenant != access_tenant) begin
          $error("configuration access to tenant %0d took a slot of tenant %0d", access_tenant, tenant);
          errors++;
        end else if (access_slots > 0) begin
          $error("configuration access to tenant %0d took a second slot", access_tenant);
          errors++;
        end
        access_slots++;
      end
    end
  end

  // configuration access through the request level
  task automatic cfg_access(bit write, int tenant, logic [19:0] wdata, output logic [63:0] data);
    int waited;
    cfg_busy = 1'b1;
    @(negedge clk);
    request_now = int'(now);
    cfg_req     = 1'b1;
    cfg_write   = write;
    cfg_tenant  = TENANT_W'(tenant);
    cfg_wdata   = wdata;
    waited      = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (!cfg_ack && waited < 3000);
    answer_now = int'(now);
    if (!cfg_ack) begin
      $error("configuration access to tenant %0d not acknowledged", tenant);
      errors++;
    end
    data = cfg_rdata;
    if (!write) begin
      if (!read_expect_valid) begin
        $error("read of tenant %0d not seen by the model", tenant);
        errors++;
      end else if (cfg_rdata !== read_expect) begin
        $error("tenant %0d read %h, model %h", tenant, cfg_rdata, read_expect);
        errors++;
      end
      read_expect_valid = 1'b0;
    end
    @(negedge clk);
    cfg_req  = 1'b0;
    cfg_busy = 1'b0;
  endtask

  task automatic cfg_write_tenant(int tenant, bit [12:0] rate, bit [6:0] burst);
    logic [63:0] unused_data;
    cfg_access(1'b1, tenant, {burst, rate}, unused_data);
  endtask

  task automatic cfg_read_tenant(int tenant);
    logic [63:0] data;
    cfg_access(1'b0, tenant, '0, data);
  endtask

  function automatic bit [12:0] random_rate();
    int pick;
    pick = $urandom_range(99);
    if (pick < 30) begin
      return {5'($urandom_range(7)), 8'($urandom)};
    end else if (pick < 85) begin
      return {5'($urandom_range(15, 8)), 8'($urandom)};
    end else begin
      return {5'($urandom_range(31, 16)), 8'($urandom)};
    end
  endfunction

  function automatic bit [6:0] random_burst();
    if ($urandom_range(9) < 8) begin
      return {4'($urandom_range(4)), 3'($urandom)};
    end
    return 7'($urandom);
  endfunction

  task automatic configure_all();
    for (int t = 0; t < TENANTS; t++) begin
      cfg_write_tenant(t, random_rate(), random_burst());
    end
  endtask

  task automatic wait_init(input string name);
    int waited;
    waited = 0;
    while (!init_done) begin
      @(posedge clk);
      waited++;
    end
    if (waited > SWEEP_MAX) begin
      $error("%s: sweep took %0d cycles", name, waited);
      errors++;
    end
  endtask

  task automatic quiet(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      chg_valid = '0;
    end
  endtask

  function automatic bit report_due(int tenant);
    foreach (expected[tenant % BANKS][i]) begin
      if (expected[tenant % BANKS][i].word == tenant / BANKS) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic settle(input string name);
    quiet(60);
    for (int t = 0; t < TENANTS; t++) begin
      if (bucket[t].owed != 0) begin
        $error("%s: tenant %0d still owed %0d bytes", name, t, bucket[t].owed);
        errors++;
      end
    end
    // the last report of every tenant gives its state, unless an update of it is still on its way
    for (int t = 0; t < TENANTS; t++) begin
      if (bucket[t].known && !report_due(t) && reported[t] != (bucket[t].tokens < 0)) begin
        $error("%s: tenant %0d last reported as %0b, bucket %0d", name, t, reported[t], bucket[t].tokens);
        errors++;
      end
    end
  endtask

  task automatic read_all(input string name);
    for (int t = 0; t < TENANTS; t++) begin
      if (bucket[t].known) begin
        cfg_read_tenant(t);
      end
    end
    $display("%s: records read back", name);
  endtask

  // random charges on every pipe, a hot set merging often and the rest spread
  bit random_traffic;
  bit cfg_traffic;
  int hot [24];

  always @(negedge clk) begin
    if (random_traffic) begin
      for (int p = 0; p < PIPES; p++) begin
        if (!chg_valid[p] || taken[p]) begin
          chg_valid[p] = ($urandom_range(99) < 90);
          if (hot_only || $urandom_range(99) < 60) begin
            chg_tenant[p] = TENANT_W'(hot[$urandom_range(23)]);
          end else begin
            chg_tenant[p] = TENANT_W'($urandom_range(TENANTS - 1));
          end
          chg_bytes[p] = ($urandom_range(9) == 0) ? LENGTH_W'($urandom_range(16383, 1)) : LENGTH_W'($urandom_range(1518, 64));
        end
      end
    end
  end

  initial begin
    forever begin
      @(negedge clk);
      if (cfg_traffic && rst_n && init_done && $urandom_range(49) == 0) begin
        int tenant;
        tenant = ($urandom_range(1) == 0) ? hot[$urandom_range(23)] : int'($urandom_range(TENANTS - 1));
        if ($urandom_range(3) == 0) begin
          cfg_write_tenant(tenant, random_rate(), random_burst());
        end else begin
          cfg_read_tenant(tenant);
        end
      end
    end
  end

  // tenant 9 through pipe 0, other tenants of bank 1, then tenant 9 again
  task automatic gap_run(int first, int between, int unit_offset);
    int others [6];
    others = '{17, 25, 33, 41, 49, 57};
    while (now[5:0] != 6'(unit_offset)) begin
      @(negedge clk);
      chg_valid = '0;
    end
    @(negedge clk);
    chg_valid     = 4'b0001;
    chg_tenant[0] = TENANT_W'(first);
    chg_bytes[0]  = LENGTH_W'($urandom_range(1518, 64));
    for (int i = 0; i < between; i++) begin
      @(negedge clk);
      chg_tenant[0] = TENANT_W'(others[i]);
      chg_bytes[0]  = LENGTH_W'($urandom_range(1518, 64));
    end
    @(negedge clk);
    chg_tenant[0] = TENANT_W'(first);
    chg_bytes[0]  = LENGTH_W'($urandom_range(1518, 64));
    @(negedge clk);
    chg_valid = '0;
    quiet(12);
  endtask

  // pipe N on tenant 8N+3, four tenants of bank 3 every cycle
  task automatic bank_rate_run();
    longint start [PIPES];
    for (int p = 0; p < PIPES; p++) begin
      chg_tenant[p] = TENANT_W'(8 * p + 3);
    end
    @(negedge clk);
    chg_valid = '1;
    for (int p = 0; p < PIPES; p++) begin
      chg_bytes[p] = LENGTH_W'(64 + 300 * p);
    end
    for (int k = 0; k < 1100; k++) begin
      @(negedge clk);
      if (k == 99) begin
        for (int p = 0; p < PIPES; p++) begin
          start[p] = accepted[p];
        end
      end
    end
    for (int p = 0; p < PIPES; p++) begin
      $display("pipe %0d on tenant %0d: %0d charges in 1000 cycles", p, 8 * p + 3, accepted[p] - start[p]);
      if (accepted[p] - start[p] < 1000) begin
        $error("pipe %0d took %0d charges in 1000 cycles", p, accepted[p] - start[p]);
        errors++;
      end
    end
    quiet(1);
  endtask

  // one new tenant of every bank in two cycles: pipe N on banks N and N + 4 in turn, a new word each time
  task automatic spread_run();
    longint start [PIPES];
    longint held_before;
    int     step;
    step = 0;
    for (int k = 0; k < 1200; k++) begin
      @(negedge clk);
      if (k == 100) begin
        held_before = held_back;
        for (int p = 0; p < PIPES; p++) begin
          start[p] = accepted[p];
        end
      end
      if (k == 1100) begin
        for (int p = 0; p < PIPES; p++) begin
          $display("spread: pipe %0d took %0d charges in 1000 cycles", p, accepted[p] - start[p]);
          if (accepted[p] - start[p] < 1000) begin
            $error("spread: pipe %0d took %0d charges in 1000 cycles", p, accepted[p] - start[p]);
            errors++;
          end
        end
        if (held_back != held_before) begin
          $error("spread: chg_ready low in %0d cycles", held_back - held_before);
          errors++;
        end
      end
      if (chg_valid == '0 || taken == '1) begin
        for (int p = 0; p < PIPES; p++) begin
          chg_tenant[p] = TENANT_W'(8 * ((step / 2 + 37 * p) % 128) + (step % 2) * 4 + p);
          chg_bytes[p]  = LENGTH_W'($urandom_range(1518, 64));
        end
        chg_valid = '1;
        step++;
      end
    end
    quiet(1);
  endtask

  // tenants 0, 8, 16 .. 1016 from pipe 0, one a cycle, so bank 0 must retire an entry every cycle and its
  // refreshes are all forced. Reads of bank 0 every 40 cycles delay some of the forced refreshes.
  task automatic one_bank_run(int windows, bit reads);
    longint first;
    longint start;
    longint least;
    longint retired_before;
    longint refreshed_before;
    longint forced_before;
    int     begun;
    int     word;
    word  = 0;
    least = 1000;
    for (int k = 0; k < 100 + 1000 * windows; k++) begin
      @(negedge clk);
      if (reads && k % 40 == 0 && !cfg_busy) begin
        fork
          cfg_read_tenant(8 * int'($urandom_range(127)));
        join_none
      end
      if (k == 100) begin
        begun            = cycle;
        first            = accepted[0];
        retired_before   = bank_retires[0];
        refreshed_before = bank_refreshes[0];
        forced_before    = forced_refreshes[0];
      end
      if (k >= 100 && (k - 100) % 1000 == 0) begin
        if (k > 100 && accepted[0] - start < least) begin
          least = accepted[0] - start;
        end
        start = accepted[0];
      end
      if (!chg_valid[0] || taken[0]) begin
        chg_valid     = 4'b0001;
        chg_tenant[0] = TENANT_W'(8 * word);
        chg_bytes[0]  = LENGTH_W'($urandom_range(1518, 64));
        word          = (word + 1) % 128;
      end
    end
    @(negedge clk);
    if (accepted[0] - start < least) begin
      least = accepted[0] - start;
    end
    chg_valid = '0;
    wait (!cfg_busy);
    $display("one new tenant a cycle: %0d charges in %0d cycles, %0.1f per 1000, fewest in 1000 cycles %0d",
             accepted[0] - first, 1000 * windows, real'(accepted[0] - first) / windows, least);
    $display("one new tenant a cycle: bank 0 retired %0d entries, refreshed %0d times, %0d of them forced",
             bank_retires[0] - retired_before, bank_refreshes[0] - refreshed_before,
             forced_refreshes[0] - forced_before);
    if (forced_refreshes[0] - forced_before < (1000 * windows) / 64 - 1) begin
      $error("one new tenant a cycle: only %0d forced refreshes", forced_refreshes[0] - forced_before);
      errors++;
    end
    // the reads take retire slots, so with them only the refresh rule holds
    if (!reads && accepted[0] - first < 984 * windows) begin
      $error("one new tenant a cycle: %0d charges in %0d cycles", accepted[0] - first, 1000 * windows);
      errors++;
    end
    if (!reads && bank_retires[0] - retired_before < (63 * 1000 * windows) / 64 - 8) begin
      $error("one new tenant a cycle: bank 0 retired only %0d entries", bank_retires[0] - retired_before);
      errors++;
    end
    for (int t = 0; t < TENANTS; t += BANKS) begin
      if (refreshed_at[t] < begun) begin
        $error("one new tenant a cycle: tenant %0d not refreshed under load", t);
        errors++;
      end
    end
    quiet(1);
  endtask

  // tenant 42 in debt, then a configuration write that refills it, alone or while its charges keep arriving
  task automatic debt_charges(int cycles);
    @(negedge clk);
    chg_valid     = 4'b0001;
    chg_tenant[0] = TENANT_W'(42);
    chg_bytes[0]  = LENGTH_W'(1500);
    repeat (cycles) @(negedge clk);
    chg_valid = '0;
  endtask

  task automatic debt_run(bit during);
    int clears;
    cfg_write_tenant(42, 13'd0, 7'd0);
    debt_charges(8);
    quiet(30);
    if (!reported[42]) begin
      $error("debt: tenant 42 not reported over its limit");
      errors++;
    end
    clears = watched_clears;
    if (during) begin
      fork
        debt_charges(20);
        begin
          repeat (6) @(negedge clk);
          cfg_write_tenant(42, 13'd0, 7'd0);
        end
      join
    end else begin
      cfg_write_tenant(42, 13'd0, 7'd0);
    end
    quiet(30);
    if (watched_clears == clears) begin
      $error("debt: the configuration write of tenant 42 was not reported");
      errors++;
    end
    if (reported[42] != (bucket[42].tokens < 0) || (!during && reported[42])) begin
      $error("debt: tenant 42 last reported as %0b, bucket %0d", reported[42], bucket[42].tokens);
      errors++;
    end
    $display("debt: tenant 42 reported under its limit %0d times, last as %0b with %0d tokens",
             watched_clears - clears, reported[42], bucket[42].tokens);
  endtask

  // Accesses are paced as the ring controller paces them. Each request is dropped after its acknowledge and the
  // next one is raised at least 20 cycles later, so an acknowledge given after the access finds no request.
  int stamps_checked;

  task automatic ring_pace_run();
    int     word;
    longint first_access;
    longint taken_before;

    // a write raised at every phase of a unit and read back; its stamp is a unit of the access
    first_access = accesses;
    for (int phase = 0; phase < 64; phase++) begin
      bit checked;
      checked = 1'b0;
      for (int attempt = 0; !checked; attempt++) begin
        int          tenant;
        int          written;
        int          first;
        int          last;
        int          stamp;
        logic [63:0] data;
        tenant = 8 * ((5 * phase + 11 * attempt) % 128) + phase % BANKS;
        while (now[5:0] != 6'(phase)) begin
          @(negedge clk);
        end
        written = cycle;
        cfg_write_tenant(tenant, random_rate(), random_burst());
        first = request_now >> UNIT_CYCLES_LOG2;
        last  = answer_now >> UNIT_CYCLES_LOG2;
        repeat (20) @(negedge clk);
        cfg_access(1'b0, tenant, '0, data);
        repeat (20) @(negedge clk);
        // a refresh in between moves the stamp, so the phase is tried again with another tenant
        if (refreshed_at[tenant] < written) begin
          checked = 1'b1;
          stamp   = int'(data[43:30]);
          if (((stamp - first) & 32'h3FFF) > ((last - first) & 32'h3FFF)) begin
            $error("tenant %0d written in units %0d to %0d has stamp %0d", tenant, first & 32'h3FFF,
                   last & 32'h3FFF, stamp);
            errors++;
          end
          stamps_checked++;
        end
      end
    end
    $display("ring pace: %0d writes at every phase of a unit, %0d accesses", stamps_checked,
             accesses - first_access);

    // paced configuration of every tenant
    for (int t = 0; t < TENANTS; t++) begin
      cfg_write_tenant(t, random_rate(), random_burst());
      repeat (20) @(negedge clk);
    end
    all_known = 1'b1;

    // writes and reads of bank 0 every 40 cycles while pipe 0 brings one new tenant of it a cycle
    first_access = accesses;
    taken_before = accepted[0];
    word         = 0;
    for (int k = 0; k < 4000; k++) begin
      @(negedge clk);
      if (k % 80 == 0 && !cfg_busy) begin
        fork
          cfg_write_tenant(8 * int'($urandom_range(127)), random_rate(), random_burst());
        join_none
      end else if (k % 80 == 40 && !cfg_busy) begin
        fork
          cfg_read_tenant(8 * int'($urandom_range(127)));
        join_none
      end
      if (!chg_valid[0] || taken[0]) begin
        chg_valid     = 4'b0001;
        chg_tenant[0] = TENANT_W'(8 * word);
        chg_bytes[0]  = LENGTH_W'($urandom_range(1518, 64));
        word          = (word + 1) % 128;
      end
    end
    @(negedge clk);
    chg_valid = '0;
    wait (!cfg_busy);
    $display("ring pace: %0d charges of bank 0 in 4000 cycles beside %0d accesses", accepted[0] - taken_before,
             accesses - first_access);
    if (stamps_checked != 64 || accesses - first_access != 100) begin
      $error("ring pace: %0d stamps and %0d accesses under load checked", stamps_checked, accesses - first_access);
      errors++;
    end
  endtask

  task automatic finish_bench();
    $display("configuration accesses checked for one slot and one acknowledge: %0d", accesses);
    if (accesses == 0) begin
      $error("no configuration access checked");
      errors++;
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  initial begin
    errors            = 0;
    cycle             = 0;
    flips             = 0;
    retired_entries   = 0;
    read_expect_valid = 1'b0;
    random_traffic    = 1'b0;
    cfg_traffic       = 1'b0;
    cfg_busy          = 1'b0;
    hot_only          = 1'b0;
    all_known         = 1'b0;
    held_back         = 0;
    taken             = '0;
    rst_n             = 1'b0;
    chg_valid         = '0;
    chg_tenant        = '0;
    chg_bytes         = '0;
    cfg_req           = 1'b0;
    cfg_write         = 1'b0;
    cfg_tenant        = '0;
    cfg_wdata         = '0;
    bist_active       = 1'b0;
    bist_valid        = 1'b0;
    bist_write        = 1'b0;
    bist_addr         = '0;
    bist_data         = 1'b0;
    for (int p = 0; p < PIPES; p++) begin
      accepted[p] = 0;
    end
    for (int k = 0; k < 6; k++) begin
      forwarded[k]       = 0;
      forwarded_later[k] = 0;
    end
    refreshes       = 0;
    accesses        = 0;
    stamps_checked  = 0;
    longest_refresh = 0;
    reports         = 0;
    watched_clears  = 0;
    for (int b = 0; b < BANKS; b++) begin
      bank_retires[b]     = 0;
      bank_refreshes[b]   = 0;
      forced_refreshes[b] = 0;
    end
    for (int t = 0; t < TENANTS; t++) begin
      bucket[t].known = 1'b0;
      bucket[t].owed  = 0;
      refreshed_at[t] = -1;
    end
    for (int i = 0; i < 24; i++) begin
      hot[i] = (i < 12) ? (8 * i + 5) : int'($urandom_range(TENANTS - 1));
    end

    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    wait_init("first sweep");

    if ($test$plusargs("ring_pace")) begin
      ring_pace_run();
      settle("ring pace");
      finish_bench();
    end

    // configuration of every tenant, then a read of each
    configure_all();
    all_known = 1'b1;
    read_all("configured");

    // forwarding at gaps of one to six cycles, away from and across a unit boundary
    cfg_write_tenant(9, {5'd14, 8'd77}, 7'd2);
    cfg_write_tenant(17, {5'd3, 8'd200}, 7'd1);
    cfg_write_tenant(25, {5'd20, 8'd5}, 7'd0);
    for (int offset = 0; offset < 64; offset += 3) begin
      for (int between = 0; between < 7; between++) begin
        gap_run(9, between, offset);
      end
    end
    settle("gaps");
    foreach (hot[i]) begin
      cfg_read_tenant(hot[i]);
    end
    for (int t = 1; t < 64; t += 8) begin
      cfg_read_tenant(t);
    end

    // pipe N on tenant 8N+3
    bank_rate_run();
    settle("bank 3 rate");
    for (int p = 0; p < PIPES; p++) begin
      cfg_read_tenant(8 * p + 3);
    end

    // random charges with configuration accesses between them
    random_traffic = 1'b1;
    cfg_traffic    = 1'b1;
    repeat (30000) @(negedge clk);
    cfg_traffic = 1'b0;
    repeat (2) @(negedge clk);
    wait (!cfg_busy);
    random_traffic = 1'b0;
    settle("random");
    read_all("random");

    // many new tenants of one bank every cycle, so the table fills and holds the pipes back
    begin
      int saved [24];
      longint held_before;
      saved    = hot;
      held_before = held_back;
      hot_only = 1'b1;
      for (int i = 0; i < 24; i++) begin
        hot[i] = 8 * i + 2;
      end
      random_traffic = 1'b1;
      repeat (3000) @(negedge clk);
      random_traffic = 1'b0;
      settle("one bank");
      for (int i = 0; i < 24; i++) begin
        cfg_read_tenant(hot[i]);
      end
      $display("one bank: chg_ready low in %0d cycles", held_back - held_before);
      if (held_back == held_before) begin
        $error("the table never held the pipes back");
        errors++;
      end
      hot      = saved;
      hot_only = 1'b0;
    end

    // full rate at one new tenant of each bank in two cycles, one bank at one new tenant a cycle, and the
    // configuration write of a tenant in debt
    spread_run();
    settle("spread");
    one_bank_run(10, 1'b0);
    settle("one new tenant a cycle");
    one_bank_run(10, 1'b1);
    settle("one new tenant a cycle with reads");
    debt_run(1'b0);
    debt_run(1'b1);
    settle("debt");

    // reset in mid-traffic, then a charge in the first cycle after the sweep
    random_traffic = 1'b1;
    cfg_traffic    = 1'b1;
    repeat (3000) @(negedge clk);
    rst_n = 1'b0;
    repeat (5) @(negedge clk);
    random_traffic = 1'b0;
    chg_valid      = 4'b0001;
    chg_tenant[0]  = TENANT_W'(9);
    chg_bytes[0]   = LENGTH_W'(1000);
    rst_n          = 1'b1;
    @(posedge clk);
    while (!init_done) begin
      @(posedge clk);
    end
    if (!chg_ready[0]) begin
      $error("chg_ready low in the first cycle after the sweep");
      errors++;
    end
    @(negedge clk);
    chg_valid   = '0;
    cfg_traffic = 1'b0;
    repeat (2) @(negedge clk);
    wait (!cfg_busy);
    settle("after reset");
    cfg_read_tenant(9);
    read_all("after reset");

    // memory test: nothing moves, then a reset and a fresh configuration
    @(negedge clk);
    bist_active = 1'b1;
    for (int pass = 0; pass < 2; pass++) begin
      for (int a = 0; a < 256; a++) begin
        @(negedge clk);
        bist_valid = 1'b1;
        bist_write = 1'b1;
        bist_addr  = 8'(a);
        bist_data  = 1'(pass);
      end
      for (int a = 0; a < 256; a++) begin
        @(negedge clk);
        bist_valid = 1'b1;
        bist_write = 1'b0;
        bist_addr  = 8'(a);
        bist_data  = 1'(pass);
        if (chg_ready != '0) begin
          $error("chg_ready high during the memory test");
          errors++;
        end
      end
    end
    @(negedge clk);
    bist_valid = 1'b0;
    repeat (3) @(negedge clk);
    if (bist_fail != '0) begin
      $error("memory test failed: %b", bist_fail);
      errors++;
    end
    bist_active = 1'b0;
    rst_n       = 1'b0;
    for (int t = 0; t < TENANTS; t++) begin
      bucket[t].known = 1'b0;
    end
    repeat (5) @(negedge clk);
    rst_n = 1'b1;
    wait_init("sweep after the memory test");
    for (int i = 0; i < 24; i++) begin
      cfg_write_tenant(hot[i], random_rate(), random_burst());
    end
    hot_only       = 1'b1;
    random_traffic = 1'b1;
    repeat (2000) @(negedge clk);
    random_traffic = 1'b0;
    settle("after the memory test");
    foreach (hot[i]) begin
      cfg_read_tenant(hot[i]);
    end

    // every bank idle long enough to refresh all its tenants
    quiet(128 * 32 + 200);

    // coverage of the forwarding paths
    for (int k = 0; k < 6; k++) begin
      $display("forwarded at distance %0d: %0d, across a unit boundary %0d", k + 1, forwarded[k], forwarded_later[k]);
      if (forwarded[k] == 0 || forwarded_later[k] == 0) begin
        $error("forwarding at distance %0d not exercised", k + 1);
        errors++;
      end
    end
    for (int t = 0; t < TENANTS; t++) begin
      if (refreshed_at[t] < 0 || cycle - refreshed_at[t] > REFRESH_MAX) begin
        $error("tenant %0d not refreshed since cycle %0d", t, refreshed_at[t]);
        errors++;
      end
    end
    $display("retired entries %0d, refreshes %0d (longest gap %0d cycles), reports %0d, over-limit changes %0d",
             retired_entries, refreshes, longest_refresh, reports, flips);
    if (flips < 100) begin
      $error("too few over-limit changes: %0d", flips);
      errors++;
    end

    finish_bench();
  end

endmodule
