  // runs for the review of the take race, included into shp_calendar_tb

  // every insertion as the lane first offered it and as the calendar took it
  longint  fnd_offer [longint];
  longint  fnd_offer_delay [longint];
  longint  fnd_offer_lagged [longint];
  longint  fnd_accept [longint];
  longint  fnd_offer_held [longint];
  longint  fnd_offer_replaced [longint];
  longint  fnd_due_slot [longint];
  int      fnd_phase [longint];
  bit      fnd_lane_check [longint];
  longint  fnd_pointer;
  longint  fnd_lag_walked;

  // coverage of the cases
  longint  fnd_late_worst;
  longint  fnd_margin_worst;
  longint  fnd_replaced_worst;
  int      fnd_lane_checked;
  int      fnd_two_takes;
  int      fnd_two_takes_edge;
  int      fnd_stage2 [3];
  int      fnd_joined_empty;
  int      fnd_joined_full;
  int      fnd_behind_late [3];
  longint  fnd_wait_run;
  longint  fnd_wait_worst;
  bit      fnd_odd_empty_taken;
  int      fnd_odd_then_full;
  int      fnd_again_far;
  int      fnd_reset_checked;

  initial begin
    fnd_late_worst   = 0;
    fnd_margin_worst = 1 << 30;
    fnd_replaced_worst = 0;
    fnd_lane_checked = 0;
    fnd_two_takes = 0;
    fnd_two_takes_edge = 0;
    fnd_stage2 = '{0, 0, 0};
    fnd_joined_empty = 0;
    fnd_joined_full = 0;
    fnd_behind_late = '{0, 0, 0};
    fnd_wait_run = 0;
    fnd_wait_worst = 0;
    fnd_odd_then_full = 0;
    fnd_again_far = 0;
    fnd_reset_checked = 0;
  end

  // delay that lands in absolute slot target when taken within 40 cycles of
  // the cycle planned
  function automatic longint fnd_delay_for(longint target, longint inserted);
    return (SLOT_CYCLES * (target + 1) - 40 - inserted) / UNIT;
  endfunction

  always @(posedge clk) begin
    if (!rst_n) begin
      fnd_pointer = 0;
      fnd_lag_walked = 0;
      fnd_wait_run = 0;
      fnd_odd_empty_taken = 1'b0;
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (ins_valid[l]) begin
          longint handle;
          handle = longint'(ins_desc[l][HANDLE_LSB +: HANDLE_W]);
          if (!fnd_offer.exists(handle)) begin
            fnd_offer[handle]        = wall;
            fnd_offer_delay[handle]  = longint'(ins_delay[l]);
            fnd_offer_lagged[handle] = fnd_lag_walked;
            fnd_offer_held[handle]   = next_total;
            fnd_offer_replaced[handle] = 0;
          end
          if (dut.again_take) begin
            fnd_offer_replaced[handle]++;
          end
          if (ins_ready[l]) begin
            fnd_accept[handle]   = wall;
            fnd_due_slot[handle] = slot_ceil(wall + UNIT * longint'(ins_delay[l])) / SLOT_CYCLES - 1;
            fnd_phase[handle]    = int'(now[SLOT_LOG2-1:0]);
          end
        end
      end

      // takes counted in stages 0 and 1, by the phase of the stage-0 cycle
      if (dut.i2_move && !dut.i2_again_q) begin
        longint handle;
        handle = longint'(dut.i2_body_q[HANDLE_LSB +: HANDLE_W]);
        if (dut.i2_taken_q == 2'd2 && fnd_phase.exists(handle)) begin
          fnd_two_takes++;
          fnd_two_takes_edge += int'(fnd_phase[handle] >= 126);
        end
      end

      // a take in stage 2 of the entry's own slot, by the laps before it
      if (dut.i2_move && !dut.i2_again_q && dut.take && !dut.i2_behind && dut.i2_ahead == '0) begin
        longint ahead;
        ahead = longint'(dut.i2_due_q[30:1]) - longint'(!dut.i2_due_q[0]) - longint'(dut.i2_taken_q);
        fnd_stage2[(ahead / POSITIONS > 2) ? 2 : int'(ahead / POSITIONS)]++;
      end

      // an entry with laps that joins the list in the cycle of its take
      if (dut.commit && dut.take && dut.target == dut.slot_q && dut.c_laps_q != '0) begin
        fnd_joined_empty += int'(!dut.next_valid_q);
        fnd_joined_full  += int'(dut.next_valid_q);
      end

      // first placements of entries without laps and with a delay, by slots late
      if (dut.commit && dut.c_laps_q == '0) begin
        longint handle;
        longint position;
        handle   = longint'(dut.c_body_q[HANDLE_LSB +: HANDLE_W]);
        position = fnd_pointer + longint'(8'(dut.target - dut.slot_q));
        if (fnd_due_slot.exists(handle) && fnd_offer_delay[handle] > 0 && position > fnd_due_slot[handle]) begin
          fnd_behind_late[(position - fnd_due_slot[handle] > 2) ? 2 : int'(position - fnd_due_slot[handle]) - 1]++;
        end
        fnd_due_slot.delete(handle);
      end

      // commit waits
      if (dut.c_valid_q && !dut.commit) begin
        fnd_wait_run++;
        fnd_wait_worst = (fnd_wait_run > fnd_wait_worst) ? fnd_wait_run : fnd_wait_worst;
      end else begin
        fnd_wait_run = 0;
      end

      // an occupied even slot taken in the cycle after an empty odd one
      if (fnd_odd_empty_taken && dut.take && dut.next_valid_q) begin
        fnd_odd_then_full++;
      end
      fnd_odd_empty_taken = dut.take && dut.slot_q[0] && !dut.next_valid_q;

      if (dut.again_take && dut.lag_far) begin
        fnd_again_far++;
      end

      // release against the interface bound, with a cycle for each insertion
      // that could hold a take and one for each entry going round again that
      // the arbiter took while the offer waited. The lane decided in the unit
      // of its offer or earlier, so the due time is at most the start of that
      // unit plus the delay.
      if ((ext_valid & ext_ready) != '0) begin
        longint handle;
        handle = longint'(ext_desc[HANDLE_LSB +: HANDLE_W]);
        if (fnd_lane_check.exists(handle) && fnd_offer.exists(handle)) begin
          longint due;
          longint late;
          longint bound;
          due   = (fnd_offer[handle] / UNIT + fnd_offer_delay[handle]) * UNIT;
          late  = wall - due;
          bound = 2 * SLOT_CYCLES + (UNIT * fnd_offer_delay[handle] + 4095) / 4096
                + 2 * (fnd_lag_walked - fnd_offer_lagged[handle]) + (next_total - fnd_offer_held[handle])
                + fnd_offer_replaced[handle];
          fnd_lane_checked++;
          fnd_late_worst   = (late > fnd_late_worst) ? late : fnd_late_worst;
          fnd_margin_worst = (bound - late < fnd_margin_worst) ? bound - late : fnd_margin_worst;
          fnd_replaced_worst = (fnd_offer_replaced[handle] > fnd_replaced_worst) ? fnd_offer_replaced[handle]
                                                                                 : fnd_replaced_worst;
          $display("offer bound: offered at %0d, delay %0d units, taken at %0d after %0d re-placements, due %0d, out %0d, late %0d, bound %0d",
                   fnd_offer[handle], fnd_offer_delay[handle], fnd_accept[handle], fnd_offer_replaced[handle], due,
                   wall, late, bound);
          if (late > bound) begin
            fail($sformatf("handle %h offered at %0d with %0d units behind %0d re-placements, out %0d cycles after its due time, bound %0d",
                           handle, fnd_offer[handle], fnd_offer_delay[handle], fnd_offer_replaced[handle], late,
                           bound));
          end
        end
        fnd_offer.delete(handle);
        fnd_offer_delay.delete(handle);
        fnd_offer_lagged.delete(handle);
        fnd_accept.delete(handle);
        fnd_offer_held.delete(handle);
        fnd_offer_replaced.delete(handle);
        fnd_phase.delete(handle);
        fnd_lane_check.delete(handle);
      end

      if (dut.issue && dut.lag_q != '0) begin
        fnd_lag_walked++;
      end
      if (dut.take) begin
        fnd_pointer++;
      end
    end
  end

  task automatic fnd_wait_until(longint cycle);
    while (wall < cycle) begin
      @(posedge clk);
    end
    @(negedge clk);
  endtask

  function automatic longint fnd_slot_start(longint slot);
    return SLOT_CYCLES * (slot + 1);
  endfunction

  // F1: a walk of n entries of lane 1 with a lap holds stage 0 while lane 0
  // offers a deferral; its release is measured from the offer
  task automatic fnd_replace_wait();
    int sizes [4] = '{64, 120, 124, 126};
    late_limit = 2 * LAP;
    for (int batch = 0; batch < 4; batch++) begin
      longint start;
      longint first;
      longint offset;
      longint delay;
      int     from;
      from   = extracted_count;
      offset = 3 + batch / 2;
      delay  = 1 + batch % 2;
      start  = ((wall + 1024) / SLOT_CYCLES) * SLOT_CYCLES;
      first  = start / SLOT_CYCLES + 8;
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < sizes[k]; i++) begin
          longint inserted;
          inserted = start + 2 * longint'(i + 128 * k);
          queue_item(1, fnd_delay_for(first + 4 * k + POSITIONS, inserted), inserted);
        end
      end
      for (int k = 0; k < 4; k++) begin
        queue_item(0, delay, fnd_slot_start(first + 4 * k) + offset);
        fnd_lane_check[last_handle(0)] = 1'b1;
      end
      drain(3 * LAP, "replace wait");
      report($sformatf("replace wait %0d", batch), from);
    end
    $display("replace wait: %0d deferrals behind a walk with laps, up to %0d re-placements ahead, worst %0d cycles after the due time, %0d under the bound",
             fnd_lane_checked, fnd_replaced_worst, fnd_late_worst, fnd_margin_worst);
    finish_bench(fnd_lane_checked == 16 && fnd_replaced_worst >= 126);
  endtask

  // F2: lag 0, every phase of a slot against delays of 1 to 4 units
  task automatic fnd_phase_sweep();
    longint start;
    int     from;
    late_limit = 2 * SLOT_CYCLES;
    from  = extracted_count;
    start = ((wall + 1024) / SLOT_CYCLES) * SLOT_CYCLES;
    for (int k = 0; k < 512; k++) begin
      queue_item(k % LANES, 1 + k / 128, start + SLOT_CYCLES * longint'(k) + longint'(k % 128));
      fnd_lane_check[last_handle(k % LANES)] = 1'b1;
    end
    drain(3 * LAP, "phase sweep");
    report("phase sweep", from);
    $display("phase sweep: %0d placed at lag 0 for every phase and delays of 1 to 4 units, worst %0d cycles after the due time",
             fnd_lane_checked, fnd_late_worst);
    finish_bench(extracted_count - from == 512 && fnd_lane_checked == 512);
  endtask

  // lane 0 holds egress until the pointer lags behind, then lets go at a
  // chosen phase
  task automatic fnd_hold_lane(int lag, longint phase);
    for (int i = 0; i < 5; i++) begin
      queue_aimed(0, 2, wall);
    end
    lane_hold[0] = 1'b1;
    while (lag_seen < lag) begin
      @(posedge clk);
    end
    while (wall % SLOT_CYCLES != phase) begin
      @(posedge clk);
    end
    @(negedge clk);
  endtask

  // F3: insertions from phase 119 to 6 with delays of 1 to 3 units while
  // the pointer catches up, so that stages 0 and 1 see takes
  task automatic fnd_catchup_phase();
    int from;
    late_limit = 2 * LAP;
    from = extracted_count;
    for (int round = 0; round < 16; round++) begin
      longint resume;
      fnd_hold_lane(12 + 2 * round, (round % 2 == 0) ? 118 : 54);
      resume = wall;
      for (int i = 0; i < 16; i++) begin
        queue_item(1 + i % (LANES - 1), 1 + longint'((i + round) % 3), resume + 1 + longint'(i) + longint'(round % 4));
      end
      lane_hold[0] = 1'b0;
      while (lag_seen > 1 || queued_total() != 0) begin
        @(posedge clk);
      end
      cycles(int'(4 * SLOT_CYCLES));
    end
    drain(2 * LAP, "catch-up phase");
    report("catch-up phase", from);
    $display("catch-up phase: %0d insertions saw takes in both stages 0 and 1, %0d of them at phase 126 or 127",
             fnd_two_takes, fnd_two_takes_edge);
    finish_bench(fnd_two_takes >= 20 && fnd_two_takes_edge >= 3);
  endtask

  // F4: distances of 256, 512 and 768 slots offered two cycles before a slot
  // starts, so that its take falls in stage 2. One entry a slot, since an
  // entry in stage 3 at distance zero would hold the take.
  task automatic fnd_stage2_take();
    longint start;
    int     from;
    late_limit = 2 * SLOT_CYCLES;
    from  = extracted_count;
    start = ((wall + 1024) / SLOT_CYCLES) * SLOT_CYCLES;
    for (int k = 0; k < 48; k++) begin
      queue_aimed(k % LANES, POSITIONS * longint'(1 + k % 3), start + SLOT_CYCLES * longint'(k) - 2);
    end
    drain(5 * LAP, "stage 2 take");
    report("stage 2 take", from);
    $display("stage 2 take: the entry's own slot taken in stage 2 with 0, 1 and 2 laps: %0d %0d %0d",
             fnd_stage2[0], fnd_stage2[1], fnd_stage2[2]);
    finish_bench(fnd_stage2[1] >= 8 && fnd_stage2[2] >= 8 && exact_checked >= 16);
  endtask

  // F5: catch-up with entries a whole number of laps from the pointer, so
  // that some commit in the cycle of their slot's take. Odd rounds put one
  // entry into each slot that the pointer passes.
  task automatic fnd_commit_take();
    int from;
    late_limit = 2 * LAP;
    from = extracted_count;
    for (int round = 0; round < 24; round++) begin
      longint resume;
      if (round % 2 == 1) begin
        for (int j = 0; j < 24; j++) begin
          queue_aimed(1 + j % (LANES - 1), 4 + longint'(j), wall);
        end
        cycles(40);
      end
      fnd_hold_lane(20, longint'(round * 5) % SLOT_CYCLES);
      resume = wall;
      for (int i = 0; i < 12; i++) begin
        queue_aimed(1 + i % (LANES - 1), ((i % 3 == 2) ? 512 : 256) + longint'(i % 5), resume + 1 + longint'(i)
                    + longint'(round % 3));
      end
      lane_hold[0] = 1'b0;
      while (lag_seen > 1 || queued_total() != 0) begin
        @(posedge clk);
      end
      cycles(int'(4 * SLOT_CYCLES));
    end
    drain(4 * LAP, "commit take");
    report("commit take", from);
    $display("commit take: entries with laps joined their slot's list as it was taken, %0d into an empty slot, %0d into an occupied one",
             fnd_joined_empty, fnd_joined_full);
    finish_bench(fnd_joined_empty >= 4 && fnd_joined_full >= 4 && exact_checked >= 20);
  endtask

  // F6 and F10: one store full and a walk that reads only the other, so a
  // commit waits for the whole walk. A deferral of one unit behind it has
  // its due slot taken while it waits in stage 2 or 3.
  task automatic fnd_behind_round(int other, int own, bit two_ahead);
    longint start;
    longint slot;
    int     from;
    from  = extracted_count;
    start = ((wall + 2048) / SLOT_CYCLES) * SLOT_CYCLES;
    slot  = start / SLOT_CYCLES + 12;
    slot += (slot % 2 == 0) ? 1 : 0;

    // pairs fill the stores in turn: the slot before and the slot in store 0,
    // a slot 100 later in store 1
    for (int i = 0; i < 256; i++) begin
      longint inserted;
      inserted = start + 4 * longint'(i);
      queue_item(2, fnd_delay_for((i < other) ? slot - 1 : slot, inserted), inserted);
      queue_item(2, fnd_delay_for(slot + 100, inserted + 2), inserted + 2);
    end
    while (wall < fnd_slot_start(slot - 1) - 8) begin
      @(posedge clk);
    end
    checks++;
    if (dut.store_free[0] != 9'(256 - other - own) || dut.store_free[1] != 9'd0) begin
      fail($sformatf("late behind: stores hold %0d and %0d free entries", dut.store_free[0], dut.store_free[1]));
    end
    queue_item(0, 20, fnd_slot_start(slot) + 8);
    if (two_ahead) begin
      queue_item(3, 20, fnd_slot_start(slot) + 9);
    end
    queue_item(1, 1, fnd_slot_start(slot) + 10);
    fnd_lane_check[last_handle(1)] = 1'b1;
    drain(2 * LAP, "late behind");
    report("late behind", from);
  endtask

  task automatic fnd_late_behind();
    late_limit = 2 * LAP;
    fnd_behind_round(128, 128, 1'b0);
    fnd_behind_round(2, 254, 1'b1);
    $display("late behind: deferrals of a unit or more placed behind their due slot, one slot late %0d, two %0d, more %0d; longest commit wait %0d cycles",
             fnd_behind_late[0], fnd_behind_late[1], fnd_behind_late[2], fnd_wait_worst);
    finish_bench(fnd_lane_checked == 2 && fnd_behind_late[0] >= 1 && fnd_wait_worst >= 100);
  endtask

  // F7: catch-up over empty odd slots and occupied even ones, with nothing
  // in the insertion pipeline
  task automatic fnd_odd_even();
    int from;
    late_limit = 2 * LAP;
    from = extracted_count;
    for (int round = 0; round < 4; round++) begin
      longint first;
      int     count;
      first = pointer + 8 + ((pointer % 2 == 0) ? 0 : 1);
      count = 0;
      for (int j = 0; j < 16; j++) begin
        for (int e = 0; e <= round % 3; e++) begin
          queue_item(1 + (j + e) % (LANES - 1), fnd_delay_for(first + 2 * longint'(j), wall + 4 * longint'(count)),
                     wall + 4 * longint'(count));
          count++;
        end
      end
      cycles(4 * count + 8);
      for (int i = 0; i < 5; i++) begin
        queue_item(0, fnd_delay_for(first - 2, wall), wall);
      end
      lane_hold[0] = 1'b1;
      while (lag_seen < first + 40 - pointer) begin
        @(posedge clk);
      end
      @(negedge clk);
      lane_hold[0] = 1'b0;
      while (lag_seen > 1) begin
        @(posedge clk);
      end
      cycles(int'(4 * SLOT_CYCLES));
    end
    drain(2 * LAP, "odd even");
    report("odd even", from);
    $display("odd even: %0d occupied even slots taken in the cycle after an empty odd one", fnd_odd_then_full);
    finish_bench(fnd_odd_then_full >= 16);
  endtask

  // F8: core reset with the output queue full, two entries going round again
  // behind a held lane, and with a re-placement in the insertion pipeline,
  // each followed by an insertion in the first cycle after it
  task automatic fnd_reset_queue();
    late_limit = 2 * LAP;
    for (int round = 0; round < 2; round++) begin
      longint start;
      longint slot;
      longint stop;
      int     from;
      start = ((wall + 1024) / SLOT_CYCLES) * SLOT_CYCLES;
      slot  = start / SLOT_CYCLES + 8;
      for (int i = 0; i < 40; i++) begin
        queue_item(1 + i % (LANES - 1), fnd_delay_for(slot + POSITIONS, start + 2 * longint'(i)),
                   start + 2 * longint'(i));
      end
      queue_item(0, fnd_delay_for(slot, start + 100), start + 100);
      lane_hold[0] = (round == 0);
      stop = fnd_slot_start(slot) + 2000;
      while (wall < stop && !((round == 0) ? (dut.out_count == 2'd3 && dut.out_again_held)
                                           : (dut.walk_active_q && dut.r_valid_q && dut.r_again_q))) begin
        @(posedge clk);
      end
      checks++;
      if (wall >= stop) begin
        fail($sformatf("reset queue: case %0d not reached", round));
      end
      $display("reset queue: reset with %0d entries in the output queue, going round again %0d, walk active %0d, re-placement in stage 3 %0d",
               dut.out_count, dut.out_again_held, dut.walk_active_q, dut.r_valid_q && dut.r_again_q);
      do_reset();
      lane_hold = '0;
      checks++;
      if (dut.out_count != 2'd0 || dut.out_again_held || dut.walk_active_q || dut.read_pending_q || dut.c_valid_q
          || dut.r_valid_q || dut.i2_valid_q || dut.i1_valid_q || dut.lag_q != '0 || dut.slot_q != '0
          || dut.fill_pending_q || dut.store_free[0] != 9'd256 || dut.store_free[1] != 9'd256 || used != '0) begin
        fail("reset queue: calendar state left over after the reset");
      end
      fnd_reset_checked++;
      restart("reset queue");
      from = extracted_count;
      drain(LAP, "reset queue");
      checks++;
      if (extracted_count - from != 1) begin
        fail($sformatf("reset queue: %0d extracted after the reset, expected 1", extracted_count - from));
      end
    end
    finish_bench(fnd_reset_checked == 2);
  endtask

  // F9: egress stalled until the pointer lags 300 slots, with deferrals
  // pending in every lane and entries with a lap in the slots it passes
  task automatic fnd_lag_wait();
    longint start;
    longint first;
    int     from;
    int     taken_before;
    late_limit = 1 << 30;
    from  = extracted_count;
    start = ((wall + 1024) / SLOT_CYCLES) * SLOT_CYCLES;
    first = start / SLOT_CYCLES + 8;
    for (int i = 0; i < 48; i++) begin
      longint inserted;
      inserted = start + 2 * longint'(i);
      queue_item(i % LANES, fnd_delay_for(first + longint'(i % 12) + ((i % 2 == 0) ? POSITIONS : 0), inserted),
                 inserted);
    end
    cycles(200);
    ready_ratio = 0;
    while (lag_seen < 300) begin
      @(posedge clk);
      for (int l = 0; l < LANES; l++) begin
        if (lag_seen >= POSITIONS && lane_queue[l].size() == 0 && held + queued_total() < 480) begin
          queue_item(l, 1 + longint'($urandom) % 600, wall);
        end
      end
    end
    taken_before = inserted_count;
    ready_ratio = 1000;
    while (lag_seen >= POSITIONS) begin
      @(posedge clk);
    end
    checks++;
    if (inserted_count != taken_before || fnd_again_far < 10) begin
      fail($sformatf("lag wait: %0d lane insertions and %0d entries going round again taken above a lag of 256",
                     inserted_count - taken_before, fnd_again_far));
    end
    $display("lag wait: %0d entries going round again taken while the lanes waited above a lag of 256, %0d cycles held",
             fnd_again_far, held_cycles);
    drain(4 * LAP, "lag wait");
    report("lag wait", from);
    finish_bench(fnd_again_far >= 10 && held_cycles > 1000);
  endtask

  task automatic findings();
    if ($test$plusargs("replace_wait")) begin
      fnd_replace_wait();
    end
    if ($test$plusargs("phase_sweep")) begin
      fnd_phase_sweep();
    end
    if ($test$plusargs("catchup_phase")) begin
      fnd_catchup_phase();
    end
    if ($test$plusargs("stage2_take")) begin
      fnd_stage2_take();
    end
    if ($test$plusargs("commit_take")) begin
      fnd_commit_take();
    end
    if ($test$plusargs("late_behind")) begin
      fnd_late_behind();
    end
    if ($test$plusargs("odd_even")) begin
      fnd_odd_even();
    end
    if ($test$plusargs("reset_queue")) begin
      fnd_reset_queue();
    end
    if ($test$plusargs("lag_wait")) begin
      fnd_lag_wait();
    end
  endtask
