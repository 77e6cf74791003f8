  // store and arbiter checks, and runs for sign-off's surviving mutants, included into shp_calendar_tb

  int      mut_store_used [2];
  longint  mut_entry_holder [int];
  bit      mut_store_reported;
  int      mut_gap_taken;
  int      mut_gap_fill;

  initial begin
    mut_store_reported = 1'b0;
    mut_gap_taken = 0;
    mut_gap_fill = 0;
  end

  // free entries by store. A freed entry rejoins its store's count in the
  // cycle after its data arrives, two cycles after the walk read it.
  always @(posedge clk) begin
    int counted [2];
    if (!rst_n) begin
      mut_store_used = '{0, 0};
      mut_entry_holder.delete();
    end else begin
      counted = mut_store_used;
      for (int k = 0; k < 2; k++) begin
        if (!mut_store_reported && int'(dut.store_free[k]) != 256 - mut_store_used[k]) begin
          mut_store_reported = 1'b1;
          fail($sformatf("store %0d counts %0d free entries, %0d are free", k, dut.store_free[k],
                         256 - mut_store_used[k]));
        end
      end

      if (dut.read_pending_q) begin
        int     entry;
        longint handle;
        entry  = int'(dut.read_entry_q);
        handle = longint'(dut.arriving[HANDLE_LSB +: HANDLE_W]);
        if (!mut_entry_holder.exists(entry) || mut_entry_holder[entry] != handle) begin
          fail($sformatf("handle %h read from entry %0d, which holds %s", handle, entry,
                         mut_entry_holder.exists(entry) ? $sformatf("%h", mut_entry_holder[entry]) : "nothing"));
        end else begin
          mut_entry_holder.delete(entry);
          mut_store_used[entry / 256]--;
        end
      end

      // with no extraction read the insertion goes to the store with more
      // free entries as counted, either one on a tie
      if (dut.commit) begin
        int     entry;
        int     store;
        longint handle;
        entry  = int'(dut.new_head);
        store  = entry / 256;
        handle = longint'(dut.c_body_q[HANDLE_LSB +: HANDLE_W]);
        if (mut_entry_holder.exists(entry)) begin
          fail($sformatf("handle %h written to entry %0d, which holds %h", handle, entry, mut_entry_holder[entry]));
        end
        if (!dut.issue && dut.store_room == 2'b11) begin
          if (counted[store] > counted[1 - store]) begin
            fail($sformatf("handle %h written to store %0d with %0d free entries, store %0d has %0d", handle,
                           store, 256 - counted[store], 1 - store, 256 - counted[1 - store]));
          end
        end
        mut_entry_holder[entry] = handle;
        mut_store_used[store]++;
      end
    end
  end

  // An insertion offered while a stage behind the arbiter is empty is taken
  // at once, unless an entry going round again comes first or the pointer is
  // a lap or more behind.
  always @(posedge clk) begin
    if (rst_n && init_done && !bist_active && ins_valid != '0 && lag_seen < POSITIONS && !dut.again_valid
        && (!dut.i1_valid_q || !dut.i2_valid_q || !dut.r_valid_q)) begin
      if ((ins_valid & ins_ready) == '0) begin
        fail($sformatf("insertion offered with stage %0d empty not taken, lag %0d slots",
                       !dut.i1_valid_q ? 1 : !dut.i2_valid_q ? 2 : 3, lag_seen));
      end
      if (dut.i1_valid_q && !dut.i2_valid_q && dut.r_valid_q) begin
        mut_gap_taken++;
        mut_gap_fill += int'(dut.fill_now);
      end
    end
  end

  // egress held until the lag reaches 4,096 slots, where a 12-bit count
  // would wrap, and let go in that slot; deferrals placed before the stall
  // fall due after it, and new ones follow the catch-up
  task automatic mut_lag_wrap();
    longint held_from;
    longint resumed;
    longint resume_lag;
    longint start;
    int     from;
    late_limit = 1 << 30;
    from = extracted_count;
    for (int i = 0; i < 12; i++) begin
      queue_item(1 + i % (LANES - 1), 2 * (4096 + 100 + 20 * longint'(i)), wall + 3 * longint'(i));
    end
    cycles(100);
    for (int i = 0; i < 5; i++) begin
      queue_aimed(0, 2, wall);
    end
    lane_hold[0] = 1'b1;
    held_from = wall;
    while (lag_seen < 4096) begin
      @(posedge clk);
    end
    @(negedge clk);
    lane_hold[0] = 1'b0;
    while (!dut.take) begin
      @(posedge clk);
    end
    resume_lag = lag_seen;
    resumed = wall;
    checks++;
    if (resume_lag != 4096) begin
      fail($sformatf("lag wrap: the walk resumed at a lag of %0d slots, not 4096", resume_lag));
    end
    while (lag_seen > 1 && wall - resumed < 20000) begin
      @(posedge clk);
    end
    checks++;
    if (lag_seen > 1) begin
      fail($sformatf("lag wrap: pointer %0d slots behind %0d cycles after the stall", lag_seen, wall - resumed));
    end
    $display("lag wrap: egress held %0d cycles, the walk resumed at a lag of %0d slots, caught up in %0d cycles",
             resumed - held_from, resume_lag, wall - resumed);
    cycles(int'(2 * SLOT_CYCLES));
    late_limit = 2 * SLOT_CYCLES;
    start = wall;
    for (int k = 0; k < 16; k++) begin
      queue_item(k % LANES, 1 + longint'(k % 4), start + 37 * longint'(k));
      fnd_lane_check[last_handle(k % LANES)] = 1'b1;
    end
    drain(2 * LAP, "lag wrap");
    report("lag wrap", from);
    checks++;
    if (extracted_count - from != 33) begin
      fail($sformatf("lag wrap: %0d of 33 extracted", extracted_count - from));
    end
    finish_bench(fnd_lane_checked == 16 && resume_lag == 4096);
  endtask

  // Three insertions around the start of every slot: one, a cycle free, and
  // two back to back. After an odd slot's take the prefetch read holds stage
  // 3, and one of the offsets finds stage 2 empty between stages 1 and 3.
  task automatic mut_accept_gap();
    longint start;
    int     from;
    late_limit = 2 * SLOT_CYCLES;
    from  = extracted_count;
    start = ((wall + 1024) / SLOT_CYCLES) * SLOT_CYCLES;
    for (int k = 0; k < 192; k++) begin
      longint first;
      first = start + SLOT_CYCLES * longint'(k) + longint'(k % 12) - 6;
      queue_item(k % LANES, 3 + longint'(k % 3), first);
      queue_item((k + 1) % LANES, 4 + longint'(k % 3), first + 2);
      queue_item((k + 2) % LANES, 5, first + 3);
    end
    drain(2 * LAP, "accept gap");
    report("accept gap", from);
    $display("accept gap: %0d insertions taken with stage 2 empty between stages 1 and 3, %0d in a prefetch read",
             mut_gap_taken, mut_gap_fill);
    checks++;
    if (extracted_count - from != 576) begin
      fail($sformatf("accept gap: %0d of 576 extracted", extracted_count - from));
    end
    finish_bench(mut_gap_fill >= 16);
  endtask

  task automatic mutant_runs();
    if ($test$plusargs("lag_wrap")) begin
      mut_lag_wrap();
    end
    if ($test$plusargs("accept_gap")) begin
      mut_accept_gap();
    end
  endtask
