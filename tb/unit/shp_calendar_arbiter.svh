  // lane arbiter checks and the urgent_first and aged_lanes runs, included into shp_calendar_tb

  localparam int ARB_AGE   = 16;
  localparam int ARB_BOUND = 19;

  // urgency: 0 held low, 1 random, 2 from each lane's deferral room, 3 held high on the lanes of arb_steady
  int      arb_mode;
  int      arb_urgent_percent;
  int      arb_last;
  logic [LANES-1:0] arb_steady;
  longint  arb_offered_from [LANES];
  longint  arb_wait_max [LANES];
  int      arb_taken [LANES];
  int      arb_urgent_jumps;
  int      arb_urgent_rounds;
  int      arb_plain_rounds;

  // grants that passed over each waiting lane, counted from the ports
  int      arb_passed [LANES];
  int      arb_passed_at_take [LANES];
  int      arb_passed_max;
  int      arb_aged_takes;
  int      arb_aged_jumps;

  // lane model: descriptors waiting for issue and deferral places in use
  longint  arb_backlog [LANES];
  int      arb_places [LANES];
  longint  arb_backlog_max [LANES];
  int      arb_arrival_share [LANES];
  int      arb_arrived [LANES];
  int      arb_arrival_rate;
  bit      arb_arrivals_on;

  initial begin
    arb_mode = 0;
    arb_urgent_percent = 30;
    arb_last = -1;
    arb_steady = '0;
    arb_urgent_jumps = 0;
    arb_urgent_rounds = 0;
    arb_plain_rounds = 0;
    arb_passed_max = 0;
    arb_aged_takes = 0;
    arb_aged_jumps = 0;
    arb_arrivals_on = 1'b0;
    arb_arrival_rate = 0;
    for (int l = 0; l < LANES; l++) begin
      arb_offered_from[l] = -1;
      arb_wait_max[l] = 0;
      arb_taken[l] = 0;
      arb_passed[l] = 0;
      arb_passed_at_take[l] = 0;
      arb_backlog[l] = 0;
      arb_places[l] = 0;
      arb_backlog_max[l] = 0;
      arb_arrival_share[l] = 0;
      ins_urgent[l] = 1'b0;
    end
  end

  function automatic int arb_next(logic [LANES-1:0] candidates, int last);
    for (int step = 1; step <= LANES; step++) begin
      if (candidates[(last + step) % LANES]) begin
        return (last + step) % LANES;
      end
    end
    return -1;
  endfunction

  // Lanes passed over by 16 grants go first, then the urgent lanes, then the rest, each group round robin from
  // the last lane taken. A pass is counted only in a cycle that takes a lane, as the arbiter counts it, and a
  // lane that offers nothing in such a cycle starts again from zero.
  always @(posedge clk) begin
    logic [LANES-1:0] taken;
    logic [LANES-1:0] aged;
    logic [LANES-1:0] urgent;
    logic [LANES-1:0] candidates;
    int               lane;
    int               expected;
    int               pick;
    if (!rst_n) begin
      arb_last = -1;
      for (int l = 0; l < LANES; l++) begin
        arb_passed[l] = 0;
        arb_offered_from[l] = -1;
      end
    end else begin
      taken  = ins_valid & ins_ready;
      urgent = ins_valid & ins_urgent;
      for (int l = 0; l < LANES; l++) begin
        aged[l] = ins_valid[l] && (arb_passed[l] >= ARB_AGE);
      end
      candidates = (aged != '0) ? aged : (urgent != '0) ? urgent : ins_valid;
      for (int l = 0; l < LANES; l++) begin
        if (ins_valid[l] && arb_offered_from[l] < 0) begin
          arb_offered_from[l] = wall;
        end
      end
      if ($countones(taken) == 1) begin
        lane = $clog2(int'(taken));
        checks++;
        if (aged != '0 && !aged[lane]) begin
          fail($sformatf("lane %0d taken ahead of lanes %b passed over by %0d grants", lane, aged, ARB_AGE));
        end else if (urgent != '0 && !urgent[lane] && aged == '0) begin
          fail($sformatf("lane %0d taken ahead of urgent lanes %b", lane, urgent));
        end else if (arb_last >= 0) begin
          expected = arb_next(candidates, arb_last);
          if (lane != expected) begin
            fail($sformatf("lane %0d taken after lane %0d, round robin over %b gives lane %0d", lane, arb_last,
                           candidates, expected));
          end
        end
        if (aged != '0) begin
          arb_aged_takes++;
          if ((urgent & ~aged) != '0) begin
            arb_aged_jumps++;
          end
        end else if (urgent != '0) begin
          arb_urgent_rounds++;
          if (arb_last >= 0 && arb_next(ins_valid, arb_last) != lane) begin
            arb_urgent_jumps++;
          end
        end else if ($countones(ins_valid) > 1) begin
          arb_plain_rounds++;
        end

        arb_passed_at_take[lane] = arb_passed[lane];
        for (int l = 0; l < LANES; l++) begin
          if (l == lane || !ins_valid[l]) begin
            arb_passed[l] = 0;
          end else begin
            arb_passed[l]++;
            if (arb_passed[l] > arb_passed_max) arb_passed_max = arb_passed[l];
            if (arb_passed[l] == ARB_BOUND + 1) begin
              fail($sformatf("lane %0d passed over by %0d grants, %0d allowed", l, arb_passed[l], ARB_BOUND));
            end
          end
        end

        if (wall - arb_offered_from[lane] > arb_wait_max[lane]) begin
          arb_wait_max[lane] = wall - arb_offered_from[lane];
        end
        arb_offered_from[lane] = -1;
        arb_taken[lane]++;
        if (arb_mode == 2) begin
          arb_places[lane]--;
        end
        arb_last = lane;
      end

      // Each modelled lane issues a new descriptor every second cycle while it has one and a
      // free place of four, and offers its deferral eight cycles after the issue, the least that
      // the specification allows.
      if (arb_mode == 2) begin
        if (arb_arrivals_on && int'($urandom % 1000) < arb_arrival_rate) begin
          pick = int'($urandom % 100);
          for (int l = 0; l < LANES; l++) begin
            if (pick < arb_arrival_share[l]) begin
              arb_backlog[l]++;
              arb_arrived[l]++;
              break;
            end
            pick -= arb_arrival_share[l];
          end
        end
        for (int l = 0; l < LANES; l++) begin
          if (wall % 2 == 0 && arb_backlog[l] > 0 && arb_places[l] < 4) begin
            arb_backlog[l]--;
            arb_places[l]++;
            queue_item(l, 1 + longint'($urandom % 4), wall + 8);
          end
          if (arb_backlog[l] > arb_backlog_max[l]) arb_backlog_max[l] = arb_backlog[l];
        end
      end
    end
  end

  // a modelled lane is urgent while all four places are in use
  always @(negedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      case (arb_mode)
        1:       ins_urgent[l] = int'($urandom % 100) < arb_urgent_percent;
        2:       ins_urgent[l] = (arb_places[l] == 4);
        3:       ins_urgent[l] = arb_steady[l];
        default: ins_urgent[l] = 1'b0;
      endcase
    end
  end

  task automatic arb_clear();
    for (int l = 0; l < LANES; l++) begin
      arb_wait_max[l] = 0;
      arb_taken[l] = 0;
      arb_backlog_max[l] = 0;
      arb_arrived[l] = 0;
    end
  endtask

  task automatic arb_report(string name);
    $display("%s: taken %0d %0d %0d %0d, longest offer %0d %0d %0d %0d cycles, most waiting for issue %0d %0d %0d %0d",
             name, arb_taken[0], arb_taken[1], arb_taken[2], arb_taken[3], arb_wait_max[0], arb_wait_max[1],
             arb_wait_max[2], arb_wait_max[3], arb_backlog_max[0], arb_backlog_max[1], arb_backlog_max[2],
             arb_backlog_max[3]);
  endtask

  task automatic arb_passes_report(string name);
    $display("%s: %0d rounds with an urgent lane, %0d of them ahead of plain round robin, %0d rounds without; %0d takes of a lane passed over by %0d grants, %0d of them ahead of an urgent lane; at most %0d grants passed over a waiting lane",
             name, arb_urgent_rounds, arb_urgent_jumps, arb_plain_rounds, arb_aged_takes, ARB_AGE, arb_aged_jumps,
             arb_passed_max);
  endtask

  // Arrivals at the given rate in 1,000 and shares in percent, or a backlog preloaded in every
  // lane, for the given cycles. With arrivals below the calendar's 0.996 a cycle every lane must
  // keep up with its own, within 100 descriptors, and with every lane full each must have a fair
  // share.
  task automatic arb_lanes(int rate, int share0, int share1, int share2, int share3, longint preload,
                           longint length, string name);
    int total;
    arb_clear();
    arb_arrival_rate = rate;
    arb_arrival_share = '{share0, share1, share2, share3};
    for (int l = 0; l < LANES; l++) begin
      arb_backlog[l] = preload;
    end
    arb_arrivals_on = (rate > 0);
    cycles(int'(length));
    arb_arrivals_on = 1'b0;
    arb_report(name);
    total = arb_taken.sum();
    checks++;
    for (int l = 0; l < LANES; l++) begin
      if (rate > 0 && arb_taken[l] < arb_arrived[l] - 100) begin
        fail($sformatf("%s: lane %0d took %0d insertions for %0d arrivals", name, l, arb_taken[l], arb_arrived[l]));
      end
      if (rate == 0 && arb_taken[l] * LANES * 100 < total * 96) begin
        fail($sformatf("%s: lane %0d took %0d of %0d insertions", name, l, arb_taken[l], total));
      end
    end
    while (arb_backlog.sum() != 0 || arb_places.sum() != 0) begin
      @(posedge clk);
    end
  endtask

  // urgent flags at random, then lanes modelled with their deferral room: the specification's
  // input with 40% of the descriptors on lane 0, and every lane with more than it can issue
  task automatic arb_urgent_first();
    int from;
    late_limit = 2 * SLOT_CYCLES;
    from = extracted_count;

    arb_mode = 1;
    arb_clear();
    for (int turn = 0; turn < 20000; turn++) begin
      for (int l = 0; l < LANES; l++) begin
        if (lane_queue[l].size() == 0 && held + queued_total() < ENTRIES - 8 && $urandom % 100 < 70) begin
          queue_item(l, 1 + longint'($urandom % 4), wall);
        end
      end
      @(posedge clk);
    end
    for (int l = 0; l < LANES; l++) begin
      lane_queue[l].delete();
    end
    while (shown_valid.sum() with (int'(item)) != 0) begin
      @(posedge clk);
    end
    arb_report("urgent first, urgent flags at random");

    arb_mode = 2;
    cycles(4);
    arb_lanes(990, 40, 20, 20, 20, 0, 30000, "urgent first, 0.99 a cycle with 40% on lane 0");
    arb_lanes(0, 25, 25, 25, 25, 3000, 8000, "urgent first, 3,000 waiting in every lane");
    arb_mode = 0;

    drain(2 * LAP, "urgent first");
    report("urgent first", from);
    arb_passes_report("urgent first");
    finish_bench(arb_urgent_jumps >= 1000 && arb_plain_rounds >= 1000 && arb_aged_jumps >= 100);
  endtask

  task automatic arb_feed_steady();
    for (int l = 0; l < LANES; l++) begin
      if (arb_steady[l] && lane_queue[l].size() < 2) begin
        queue_item(l, 1 + longint'($urandom % 4), wall);
      end
    end
  endtask

  // One to three lanes stay urgent and always offer, while each other lane offers one deferral that is not urgent.
  // Such a deferral can be taken only once it is aged, so it waits 16 grants and then for the aged lanes ahead of it.
  task automatic arb_aged_lanes();
    int               from;
    int               checked;
    int               group_checked;
    int               longest [LANES];
    int               taken_before [LANES];
    logic [LANES-1:0] single;
    logic [LANES-1:0] waiting;
    longint           start;
    late_limit = 2 * SLOT_CYCLES;
    from = extracted_count;
    checked = 0;
    arb_mode = 3;

    for (int urgent_lanes = LANES - 1; urgent_lanes >= 1; urgent_lanes--) begin
      longest[urgent_lanes] = 0;
      group_checked = checked;
      for (int trial = 0; trial < 16; trial++) begin
        arb_steady = '0;
        for (int k = 0; k < urgent_lanes; k++) begin
          arb_steady[(trial + k) % LANES] = 1'b1;
        end
        single = ~arb_steady;

        // urgent traffic first, so that the round robin stands at another lane in each trial
        for (int turn = 0; turn <= trial % 8 + 2; turn++) begin
          arb_feed_steady();
          @(posedge clk);
        end

        for (int l = 0; l < LANES; l++) begin
          taken_before[l] = arb_taken[l];
          if (single[l]) begin
            queue_item(l, 1 + longint'($urandom % 4), wall);
          end
        end
        waiting = single;
        start = wall;
        while (waiting != '0 && wall - start < 200) begin
          arb_feed_steady();
          @(posedge clk);
          for (int l = 0; l < LANES; l++) begin
            if (waiting[l] && arb_taken[l] != taken_before[l]) begin
              waiting[l] = 1'b0;
              checked++;
              if (arb_passed_at_take[l] > longest[urgent_lanes]) longest[urgent_lanes] = arb_passed_at_take[l];
              if (arb_passed_at_take[l] > ARB_BOUND) begin
                fail($sformatf("aged lanes: lane %0d taken after %0d grants beside urgent lanes %b, %0d allowed", l,
                               arb_passed_at_take[l], arb_steady, ARB_BOUND));
              end
            end
          end
        end
        checks++;
        if (waiting != '0) begin
          fail($sformatf("aged lanes: lanes %b not taken in 200 cycles beside urgent lanes %b", waiting, arb_steady));
        end

        arb_steady = '0;
        for (int l = 0; l < LANES; l++) begin
          lane_queue[l].delete();
        end
        while (shown_valid.sum() with (int'(item)) != 0) begin
          @(posedge clk);
        end
        cycles(16);
      end
      $display("aged lanes: beside %0d urgent lanes %0d single deferrals taken, the last after %0d grants",
               urgent_lanes, checked - group_checked, longest[urgent_lanes]);
    end
    arb_mode = 0;

    drain(2 * LAP, "aged lanes");
    report("aged lanes", from);
    arb_passes_report("aged lanes");
    finish_bench(checked == 16 * (1 + 2 + 3) && longest[LANES - 1] >= ARB_AGE && longest[1] >= ARB_AGE + 2);
  endtask
