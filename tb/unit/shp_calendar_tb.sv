module shp_calendar_tb
  import shp_pkg::*;
#(
  parameter int LANES = 4
);

  localparam int     ENTRIES     = 512;
  localparam int     QUEUES      = 1 << $clog2(LANES);
  localparam longint SLOT_CYCLES = 128;
  localparam longint UNIT        = 64;
  localparam int     SLOT_LOG2   = UNIT_CYCLES_LOG2 + SLOT_UNITS_LOG2;
  localparam longint POSITIONS   = longint'(SLOTS);
  localparam longint LAP         = POSITIONS * SLOT_CYCLES;
  localparam longint LAG_MAX     = 65535;
  localparam longint DELAY_MAX   = 536838144;

  typedef struct {
    logic [DESC_W-1:0] desc;
    longint            delay;
    longint            not_before;
    longint            aim;
  } item_t;

  // target and walked are absolute slots, counted in takes since reset
  typedef struct {
    logic [DESC_W-1:0] desc;
    int                lane;
    longint            inserted;
    longint            due;
    longint            due_start;
    longint            stall_from;
    longint            target;
    longint            walked;
    int                laps;
    int                first_laps;
    int                passes;
    longint            due_slot;
    longint            computed;
    longint            read;
    int                raced_laps;
  } record_t;

  logic                         clk;
  logic                         rst_n = 1'b0;
  logic                         scan_en = 1'b0;
  logic [19:0]                  now;
  longint                       wall;
  logic                         init_done;
  logic [LANES-1:0]             ins_valid;
  logic [LANES-1:0][DESC_W-1:0] ins_desc;
  logic [LANES-1:0][29:0]       ins_delay;
  logic [LANES-1:0]             ins_urgent;
  logic [LANES-1:0]             ins_ready;
  logic [LANES-1:0]             ext_valid;
  logic [DESC_W-1:0]            ext_desc;
  logic [LANES-1:0]             ext_ready;
  logic [9:0]                   used;
  logic                         bist_active = 1'b0;
  logic                         bist_valid = 1'b0;
  logic                         bist_write = 1'b0;
  logic [BIST_ADDR_W-1:0]       bist_addr = '0;
  logic                         bist_data = 1'b0;
  logic [2:0]                   bist_fail;

  shp_calendar #(
    .LANES (LANES)
  ) dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .now          (now),
    .init_done    (init_done),
    .ins_valid    (ins_valid),
    .ins_desc     (ins_desc),
    .ins_delay    (ins_delay),
    .ins_urgent   (ins_urgent),
    .ins_ready    (ins_ready),
    .ext_valid    (ext_valid),
    .ext_desc     (ext_desc),
    .ext_ready    (ext_ready),
    .used         (used),
    .bist_active  (bist_active),
    .bist_valid   (bist_valid),
    .bist_write   (bist_write),
    .bist_addr    (bist_addr),
    .bist_data    (bist_data),
    .bist_fail    (bist_fail)
  );

  initial begin
    clk = 1'b0;
    forever #5 clk = ~clk;
  end

  // time base as the pipe keeps it. With skip set, a quiet calendar jumps to
  // the next slot edge and then sees an edge in every cycle, so the wheel
  // turns a slot a cycle and still takes each slot; all other cycles run at
  // the true rate.
  bit                   skip;
  bit                   quiet;
  longint               step;
  logic [SLOT_LOG2-1:0] to_edge;

  assign to_edge = ~now[SLOT_LOG2-1:0];
  assign step    = !(skip && quiet) ? 1 : (to_edge == '0) ? SLOT_CYCLES : longint'(to_edge);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      now  <= '0;
      wall <= 0;
    end else begin
      now  <= now + 20'(step);
      wall <= wall + step;
    end
  end

  // test state
  int      errors;
  int      checks;
  // sized to a power of two: the simulator loses pushes into an array of three queues
  item_t   lane_queue [QUEUES][$];
  item_t   shown [LANES];
  logic    shown_valid [LANES];
  record_t board [longint];
  longint  next_handle;
  int      held;
  int      inserted_count;
  int      extracted_count;
  int      unplaced;
  int      placed;
  int      replaced;
  int      walks_checked;
  int      raced [3][3];
  int      raced_full;
  int      raced_waited;
  int      exact_checked;
  int      taken_held [SLOTS];
  int      raced_held;
  int      raced_stage [2];
  int      joined;
  int      joined_full;
  int      waits [longint];
  int      commit_waits [longint];
  int      bound_checked;
  longint  ready_ratio;
  logic [LANES-1:0] lane_hold;
  longint  late_limit;
  longint  worst_late;
  longint  worst_margin;
  longint  worst_due_margin;
  longint  last_out;
  bit      verbose;
  longint  pointer;
  longint  issue_slot;
  int      occupied [SLOTS];
  logic [7:0] slot_of [longint];

  // walks and egress stalls charged to a release
  longint  walked_total;
  longint  stall_total;
  longint  stall_mark;
  longint  walked_at [longint];
  longint  next_total;
  longint  next_at [longint];
  longint  next_start;

  // pointer lag, in slots
  longint  lag_seen;
  bit      lag_reported;
  longint  held_cycles;
  longint  accept_lag_max;

  // walks, and the stages a take met
  longint  walk_start;
  longint  walk_slot;
  int      walk_count;
  longint  walk_cycles [longint];
  int      walk_entries [longint];
  int      take_met [5];

  // helpers
  function automatic longint slot_ceil(longint cycle);
    longint start;
    start = ((cycle + SLOT_CYCLES - 1) / SLOT_CYCLES) * SLOT_CYCLES;
    return (start < SLOT_CYCLES) ? SLOT_CYCLES : start;
  endfunction

  task automatic fail(string text);
    errors++;
    $error("%0d: %s", wall, text);
  endtask

  function automatic logic [DESC_W-1:0] make_desc(int lane);
    logic [DESC_W-1:0] desc;
    logic [TUNNEL_W-1:0] tunnel;
    desc = '0;
    tunnel = TUNNEL_W'(int'($urandom % (2048 / LANES)) * LANES + lane);
    desc[HANDLE_LSB +: HANDLE_W] = 64'(next_handle) ^ {$urandom, 32'h0};
    desc[LENGTH_LSB +: LENGTH_W] = LENGTH_W'(1 + $urandom % 16383);
    desc[TENANT_LSB +: TENANT_W] = TENANT_W'($urandom);
    desc[TUNNEL_LSB +: TUNNEL_W] = tunnel;
    next_handle++;
    return desc;
  endfunction

  task automatic queue_item(int lane, longint delay, longint not_before);
    item_t item;
    item.desc       = make_desc(lane);
    item.delay      = delay;
    item.not_before = not_before;
    item.aim        = -1;
    lane_queue[lane].push_back(item);
  endtask

  // the delay is set while the item is shown, so that its slot lies aim
  // slots past the pointer of that cycle
  task automatic queue_aimed(int lane, longint aim, longint not_before);
    queue_item(lane, 0, not_before);
    lane_queue[lane][$].aim = aim;
  endtask

  function automatic longint last_handle(int lane);
    return longint'(lane_queue[lane][$].desc[HANDLE_LSB +: HANDLE_W]);
  endfunction

  // delay that lands an insertion at cycle inserted in absolute slot target
  function automatic longint delay_to(longint target, longint inserted);
    return (SLOT_CYCLES * (target + 1) - inserted) / UNIT;
  endfunction

  function automatic int lane_of(logic [TUNNEL_W-1:0] tunnel);
    return int'(tunnel) % LANES;
  endfunction

  // lanes: present one item each, hold it until taken
  always @(negedge clk) begin
    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        shown_valid[l] = 1'b0;
      end
    end else begin
      for (int l = 0; l < LANES; l++) begin
        if (!shown_valid[l] && (lane_queue[l].size() != 0) && (held < ENTRIES)
            && (lane_queue[l][0].not_before <= wall)) begin
          shown[l]       = lane_queue[l].pop_front();
          shown_valid[l] = 1'b1;
          held++;
        end
        if (shown_valid[l] && shown[l].aim >= 0) begin
          shown[l].delay = delay_to(pointer + shown[l].aim, wall);
          shown[l].delay = (shown[l].delay < 0) ? 0 : shown[l].delay;
        end
      end
    end
    for (int l = 0; l < LANES; l++) begin
      ins_valid[l] = shown_valid[l];
      ins_desc[l]  = shown_valid[l] ? shown[l].desc : '0;
      ins_delay[l] = shown_valid[l] ? 30'(shown[l].delay) : '0;
      ext_ready[l] = !lane_hold[l] && ((longint'($urandom) % 1000) < ready_ratio);
    end
  end

  // insertions taken, none while the pointer is a lap or more behind
  always @(posedge clk) begin
    if (rst_n) begin
      if (lag_seen >= POSITIONS) begin
        if (ins_valid != '0) begin
          held_cycles++;
        end
        if (ins_ready != '0) begin
          fail($sformatf("ins_ready %b with the pointer %0d slots behind", ins_ready, lag_seen));
        end
      end
      for (int l = 0; l < LANES; l++) begin
        if (ins_valid[l] && ins_ready[l]) begin
          record_t record;
          longint  handle;
          handle            = longint'(ins_desc[l][HANDLE_LSB +: HANDLE_W]);
          record.desc       = ins_desc[l];
          record.lane       = l;
          record.inserted   = wall;
          record.due        = wall + UNIT * longint'(ins_delay[l]);
          record.due_start  = slot_ceil(record.due);
          record.stall_from = stall_mark;
          record.target     = -1;
          record.walked     = -1;
          record.laps       = -1;
          record.first_laps = -1;
          record.passes     = 0;
          record.due_slot   = record.due_start / SLOT_CYCLES - 1;
          record.computed   = -1;
          record.read       = -1;
          record.raced_laps = -1;
          if (!walked_at.exists(record.due_start)) begin
            walked_at[record.due_start] = (record.due_start < next_start) ? walked_total : -1;
            next_at[record.due_start]   = (record.due_start < next_start) ? next_total : -1;
          end
          if (lag_seen > accept_lag_max) begin
            accept_lag_max = lag_seen;
          end
          if (board.exists(handle)) begin
            fail($sformatf("handle %h inserted twice", handle));
          end
          board[handle]  = record;
          shown_valid[l] = 1'b0;
          inserted_count++;
          unplaced++;
        end
      end
      if ((ins_ready & ~ins_valid) != '0) begin
        fail("ins_ready on a lane without ins_valid");
      end
      if (($countones(ins_valid & ins_ready)) > 1) begin
        fail("two insertions in one cycle");
      end
    end
  end

  // extractions: exactly once, on the pass they were placed for, never before
  // the slot starts, and within the interface bound. The bound counts from
  // the slot start and adds two cycles for each entry walked since then, one
  // for each insertion that could hold a take since then, and every stalled
  // egress cycle since the pointer was last in step. An entry is timed from
  // the cycle the arbiter took it, so its wait there behind entries going
  // round again, which the interface bound also allows, is outside this check.
  always @(posedge clk) begin
    if (rst_n && ((ext_valid & ext_ready) != '0)) begin
      longint  handle;
      record_t record;
      int      lane;
      longint  walked;
      longint  waited;
      longint  stalled;
      longint  bound;
      longint  late;
      handle = longint'(ext_desc[HANDLE_LSB +: HANDLE_W]);
      lane   = $clog2(int'(ext_valid));
      checks++;
      if ($countones(ext_valid) != 1) begin
        fail($sformatf("ext_valid %b not one-hot", ext_valid));
      end else if (!board.exists(handle)) begin
        fail($sformatf("handle %h extracted but not held", handle));
      end else begin
        record = board[handle];
        board.delete(handle);
        extracted_count++;
        held--;
        if (ext_desc[LINK_LSB-1:0] != record.desc[LINK_LSB-1:0]) begin
          fail($sformatf("handle %h body changed", handle));
        end
        if (lane != lane_of(ext_desc[TUNNEL_LSB +: TUNNEL_W]) || lane != record.lane) begin
          fail($sformatf("handle %h on lane %0d, tunnel lane %0d", handle, lane, lane_of(ext_desc[TUNNEL_LSB +: TUNNEL_W])));
        end
        if (ext_desc[LAPS_LSB +: LAPS_W] != '0) begin
          fail($sformatf("handle %h extracted with %0d laps left", handle, ext_desc[LAPS_LSB +: LAPS_W]));
        end
        if (record.target < 0 || record.walked != record.target || record.passes != record.first_laps + 1) begin
          fail($sformatf("handle %h extracted after %0d passes from slot %0d, placed for slot %0d with %0d laps",
                         handle, record.passes, record.walked, record.target, record.first_laps));
        end
        if (record.raced_laps >= 1) begin
          exact_checked++;
          if (record.walked != record.due_slot) begin
            fail($sformatf("handle %h due in slot %0d with %0d laps when its slot was taken in the pipeline, left on the walk of slot %0d",
                           handle, record.due_slot, record.raced_laps, record.walked));
          end
        end
        if (wall < record.due_start) begin
          fail($sformatf("handle %h out at %0d before its slot at %0d (due %0d)", handle, wall, record.due_start,
                         record.due));
        end
        walked  = (walked_at.exists(record.due_start) && walked_at[record.due_start] >= 0)
                ? walked_total - walked_at[record.due_start] : 0;
        waited  = (next_at.exists(record.due_start) && next_at[record.due_start] >= 0)
                ? next_total - next_at[record.due_start] : 0;
        stalled = stall_total - record.stall_from;
        bound   = 2 * SLOT_CYCLES + (record.due - record.inserted + 4095) / 4096 + 2 * walked + waited + stalled;
        late    = wall - record.due_start;
        bound_checked++;
        if (late > worst_late) begin
          worst_late = late;
        end
        if (bound - late < worst_margin) begin
          worst_margin = bound - late;
        end
        if (record.due + bound - wall < worst_due_margin) begin
          worst_due_margin = record.due + bound - wall;
        end
        if (verbose) begin
          $display("release: delay %0d units, %0d laps, due %0d, slot at %0d, out %0d, late %0d, bound %0d",
                   (record.due - record.inserted) / UNIT, record.first_laps, record.due, record.due_start, wall,
                   late, bound);
        end
        if (late > bound) begin
          fail($sformatf("handle %h out at %0d, %0d cycles after its slot at %0d, bound %0d (%0d walked, %0d stalled)",
                         handle, wall, late, record.due_start, bound, walked, stalled));
        end
        if (late > late_limit) begin
          fail($sformatf("handle %h out at %0d, %0d cycles after its slot at %0d, limit %0d", handle, wall, late,
                         record.due_start, late_limit));
        end
        last_out = wall;
      end
    end
  end

  // an entry is raced when a take after its slot computation takes the slot
  // of its due time or one whole laps before it; counted by the laps left
  // then and by the takes between computation and commit
  task automatic race_count(longint handle);
    longint due_slot;
    longint computed;
    int     laps;
    due_slot = board[handle].due_slot;
    computed = board[handle].computed;
    if (computed < 0) begin
      fail($sformatf("handle %h committed without a slot computation", handle));
      return;
    end
    for (longint k = computed; k < pointer; k++) begin
      if (k <= due_slot && (due_slot - k) % POSITIONS == 0) begin
        laps = int'((due_slot - k) / POSITIONS);
        board[handle].raced_laps = laps;
        raced[(laps > 2) ? 2 : laps][pointer - computed]++;
        raced_full   += int'(laps > 0 && taken_held[8'(k)] >= 32);
        raced_waited += int'(laps > 0 && waits.exists(handle));
        raced_held   += int'(laps > 0 && commit_waits.exists(handle));
        if (laps > 0) begin
          raced_stage[(k < board[handle].read) ? 0 : 1]++;
        end
      end
    end
  endtask

  // placement: the first slot starting at or after the due time, or the next
  // slot to extract once that one is taken; slot j starts at cycle 128 (j + 1).
  // A re-placement keeps its slot and loses a lap.
  task automatic placement();
    longint     handle;
    longint     position;
    longint     expected;
    int         laps;
    logic [7:0] target;
    handle   = longint'(dut.c_body_q[HANDLE_LSB +: HANDLE_W]);
    target   = dut.target;
    laps     = int'(dut.c_laps_q);
    position = pointer + longint'(8'(target - 8'(pointer))) + POSITIONS * longint'(laps);
    placed++;
    if (!board.exists(handle)) begin
      fail($sformatf("handle %h committed but not inserted", handle));
      return;
    end
    if (board[handle].target < 0) begin
      unplaced--;
      expected = board[handle].due_slot;
      if (expected < pointer) begin
        expected = pointer;
      end
      race_count(handle);
      if (laps > 0 && dut.take && target == 8'(pointer)) begin
        joined++;
        joined_full += int'(occupied[target] >= 32);
      end
      if (position != expected) begin
        fail($sformatf("handle %h due %0d placed in slot %0d with %0d laps for slot %0d, expected %0d (pointer %0d)",
                       handle, board[handle].due, target, laps, position, expected, pointer));
      end
      board[handle].target     = position;
      board[handle].first_laps = laps;
      board[handle].laps       = laps;
    end else begin
      replaced++;
      if (target != 8'(board[handle].walked) || laps != board[handle].laps - 1 || position != board[handle].target) begin
        fail($sformatf("handle %h walked in slot %0d with %0d laps, re-placed in slot %0d with %0d laps", handle,
                       board[handle].walked, board[handle].laps, target, laps));
      end
      board[handle].laps = laps;
    end
    // the next slot to extract takes its head from the prefetch flops, the
    // other slots from the SRAM word, the last commit or the held copy
    if ((target == 8'(pointer)) != dut.at_next) begin
      fail($sformatf("handle %h committed to slot %0d, pointer %0d, with the head of the %s", handle, target,
                     8'(pointer), dut.at_next ? "prefetch flops" : "SRAM word"));
    end
    slot_of[handle] = target;
    occupied[target]++;
    waits.delete(handle);
    commit_waits.delete(handle);
  endtask

  // walked entries: from their own list, with the laps left to the target
  task automatic walk_arrival();
    logic [DESC_W-1:0] entry;
    longint            handle;
    longint            target;
    int                laps;
    entry  = dut.arriving;
    handle = longint'(entry[HANDLE_LSB +: HANDLE_W]);
    laps   = int'(entry[LAPS_LSB +: LAPS_W]);
    walks_checked++;
    if (!board.exists(handle)) begin
      fail($sformatf("handle %h walked but not held", handle));
      return;
    end
    target = board[handle].target;
    if (!slot_of.exists(handle) || slot_of[handle] != 8'(issue_slot) || target < issue_slot
        || (target - issue_slot) % POSITIONS != 0 || longint'(laps) != (target - issue_slot) / POSITIONS) begin
      fail($sformatf("handle %h walked in slot %0d with %0d laps, placed for slot %0d", handle, issue_slot, laps,
                     target));
    end
    if (slot_of.exists(handle)) begin
      occupied[slot_of[handle]]--;
      slot_of.delete(handle);
    end
    board[handle].walked = issue_slot;
    board[handle].laps   = laps;
    board[handle].passes++;
  endtask

  always @(posedge clk) begin
    if (!rst_n) begin
      pointer    = 0;
      walk_count = 0;
      waits.delete();
      commit_waits.delete();
    end else begin
      if (dut.i2_move && !dut.i2_again_q) begin
        longint computed_handle;
        computed_handle = longint'(dut.i2_body_q[HANDLE_LSB +: HANDLE_W]);
        if (board.exists(computed_handle)) begin
          board[computed_handle].computed = pointer;
        end
      end
      if (dut.read_pending_q) begin
        walk_arrival();
      end
      if (dut.commit) begin
        placement();
      end else if (dut.c_valid_q) begin
        waits[longint'(dut.c_body_q[HANDLE_LSB +: HANDLE_W])]++;
        commit_waits[longint'(dut.c_body_q[HANDLE_LSB +: HANDLE_W])]++;
      end
      if (dut.r_move && !dut.r_again_q && !dut.r_behind_q && dut.r_ahead_q == '0) begin
        next_total++;
      end
      if (dut.r_move && !dut.r_again_q && board.exists(longint'(dut.r_body_q[HANDLE_LSB +: HANDLE_W]))) begin
        board[longint'(dut.r_body_q[HANDLE_LSB +: HANDLE_W])].read = pointer;
      end
      if (dut.r_valid_q && !dut.r_move && !dut.r_again_q) begin
        waits[longint'(dut.r_body_q[HANDLE_LSB +: HANDLE_W])]++;
      end
      if (dut.issue) begin
        walked_total++;
        walk_count++;
        issue_slot = pointer - 1;
        walk_cycles[walk_slot]  = wall - walk_start;
        walk_entries[walk_slot] = walk_count;
      end
      if (ext_valid != '0 && (ext_valid & ext_ready) == '0) begin
        stall_total++;
      end
      if (dut.take) begin
        if (8'(pointer) != dut.slot_q) begin
          fail("slot pointer out of step");
        end
        take_met[0] += int'(dut.lane_accept);
        take_met[1] += int'(dut.i1_valid_q);
        take_met[2] += int'(dut.i2_valid_q);
        take_met[3] += int'(dut.r_valid_q);
        take_met[4] += int'(dut.c_valid_q);
        taken_held[8'(pointer)] = occupied[8'(pointer)];
        walk_slot  = pointer;
        walk_start = wall;
        walk_count = 0;
        pointer++;
      end
    end
  end

  // lag, slot starts, and quiet: every insertion committed, nothing in flight
  // or on its way out, and no entry in the next two slots
  always @(negedge clk) begin
    if (!rst_n) begin
      lag_seen   = 0;
      next_start = SLOT_CYCLES;
      stall_mark = stall_total;
    end else begin
      lag_seen = wall / SLOT_CYCLES - pointer;
      if (!lag_reported && longint'(dut.lag_q) != ((lag_seen > LAG_MAX) ? LAG_MAX : lag_seen)) begin
        lag_reported = 1'b1;
        fail($sformatf("lag %0d slots, %0d slots started and %0d taken", dut.lag_q, wall / SLOT_CYCLES, pointer));
      end
      while (next_start <= wall) begin
        if (walked_at.exists(next_start) && walked_at[next_start] < 0) begin
          walked_at[next_start] = walked_total;
          next_at[next_start]   = next_total;
        end
        next_start += SLOT_CYCLES;
      end
      if (lag_seen <= 1) begin
        stall_mark = stall_total;
      end
    end
    quiet = rst_n && (queued_total() == 0) && (shown_valid.sum() with (int'(item)) == 0) && (unplaced == 0)
         && (ext_valid == '0) && !dut.i1_valid_q && !dut.i2_valid_q && !dut.r_valid_q && !dut.c_valid_q
         && !dut.walk_active_q && !dut.read_pending_q && (dut.out_count == 2'd0)
         && (occupied[8'(pointer)] == 0) && (occupied[8'(pointer + 1)] == 0);
  end

  // occupancy never above the descriptors held
  always @(posedge clk) begin
    if (rst_n && init_done && (int'(used) > held || int'(used) > ENTRIES)) begin
      fail($sformatf("used %0d with %0d held", used, held));
    end
  end

  task automatic cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  function automatic int queued_total();
    int total;
    total = 0;
    for (int l = 0; l < LANES; l++) begin
      total += lane_queue[l].size();
    end
    return total;
  endfunction

  // keep is the number of long deferrals allowed to stay
  task automatic drain(longint limit, string name, int keep = 0);
    longint start;
    start = wall;
    while ((board.size() > keep || held > keep || queued_total() != 0) && wall - start < limit) begin
      @(posedge clk);
    end
    cycles(8);
    if (board.size() > keep || held > keep || queued_total() != 0) begin
      fail($sformatf("%s: %0d descriptors still held after %0d cycles", name, board.size() + queued_total() - keep,
                     limit));
    end
    if (int'(used) != keep) begin
      fail($sformatf("%s: used %0d with %0d held", name, used, keep));
    end
    if (board.size() == 0) begin
      walked_at.delete();
      next_at.delete();
    end
  endtask

  task automatic do_reset();
    @(negedge clk);
    rst_n = 1'b0;
    for (int l = 0; l < LANES; l++) begin
      lane_queue[l].delete();
    end
    repeat (5) begin
      @(posedge clk);
      #1;
      if (ins_ready != '0 || ext_valid != '0) begin
        fail("ins_ready or ext_valid during reset");
      end
    end
    board.delete();
    slot_of.delete();
    walked_at.delete();
    next_at.delete();
    walk_cycles.delete();
    walk_entries.delete();
    for (int s = 0; s < SLOTS; s++) begin
      occupied[s]   = 0;
      taken_held[s] = 0;
    end
    held = 0;
    unplaced = 0;
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // after a reset: nothing offered before init_done, and an insertion in its
  // first cycle is taken
  task automatic restart(string name);
    item_t item;
    @(posedge clk);
    #1;
    while (!init_done) begin
      if (ins_ready != '0) begin
        fail($sformatf("%s: ins_ready before init_done", name));
      end
      @(posedge clk);
      #1;
    end
    checks++;
    if (used != 0) begin
      fail($sformatf("%s: used %0d after the reset", name, used));
    end
    item.desc       = make_desc(2);
    item.delay      = 3;
    item.not_before = 0;
    shown[2]        = item;
    shown_valid[2]  = 1'b1;
    held++;
    ins_valid[2]    = 1'b1;
    ins_desc[2]     = item.desc;
    ins_delay[2]    = 30'd3;
    @(posedge clk);
    #1;
    checks++;
    if (shown_valid[2]) begin
      fail($sformatf("%s: insertion in the first cycle after init_done not taken", name));
    end
  endtask

  // directed and random phases
  longint base;
  int     count;
  int     phase_inserted;
  int     window [];
  longint lap_position;

  task automatic random_items(int number, int spread);
    for (int i = 0; i < number; i++) begin
      int     pick;
      longint delay;
      pick = int'($urandom % 100);
      if (pick < 30) begin
        delay = longint'($urandom) % 3;
      end else if (pick < 70) begin
        delay = 3 + longint'($urandom) % 300;
      end else if (pick < 90) begin
        delay = 300 + longint'($urandom) % 220;
      end else begin
        delay = 500 + longint'($urandom) % 1200;
      end
      queue_item(int'($urandom % LANES), delay, wall + longint'(i) * longint'(spread) / longint'(number));
    end
  endtask

  task automatic report(string name, int from);
    $display("%s: %0d extracted, %0d re-placements so far, worst %0d cycles after the slot start, %0d under the bound, %0d counted from the due time",
             name, extracted_count - from, replaced, worst_late, worst_margin, worst_due_margin);
    $display("%s: raced so far with 0, 1 and more laps, one take %0d %0d %0d, two takes %0d %0d %0d; %0d in a slot of 32 or more, %0d waited in the pipeline, %0d of them at the commit, %0d and %0d taken in stages 2 and 3, %0d checked for an exact release; %0d with laps joined the list in the cycle of its take, %0d of them in a slot of 32 or more",
             name, raced[0][1], raced[1][1], raced[2][1], raced[0][2], raced[1][2], raced[2][2], raced_full,
             raced_waited, raced_held, raced_stage[0], raced_stage[1], exact_checked, joined, joined_full);
  endtask

  // many-lap deferrals into an idle calendar. 262,144 and 1,048,576 units are
  // whole laps from a slot start, and 2^25 keeps the run near a minute.
  task automatic long_deferral();
    longint delays [$] = '{300, 40000, 262144, 524288, 1048576, 1050576, 8388607, 16777727, 17825792,
                           33554432};
    longint longest;
    late_limit = 2 * SLOT_CYCLES;
    verbose    = 1'b1;
    longest    = 0;
    foreach (delays[i]) begin
      queue_item(i % LANES, delays[i], wall + 100 * i);
      longest = (delays[i] > longest) ? delays[i] : longest;
    end
    @(negedge clk);
    skip = 1'b1;
    drain(UNIT * (longest + longest / 64), "long deferral");
    $display("long deferral: %0d released, %0d re-placements, %0d walks checked, %0d cycles simulated",
             extracted_count, replaced, walks_checked, $time / 10);
    checks++;
    if (bound_checked != delays.size()) begin
      fail($sformatf("long deferral: %0d of %0d releases checked", bound_checked, delays.size()));
    end
  endtask

  // 64 entries of one lane in one slot with one to four laps; the second round
  // adds that lane's new descriptors during the walks and a slow egress
  task automatic one_slot_laps();
    for (int round = 0; round < 2; round++) begin
      longint start;
      longint slot;
      int     from;
      int     extra;
      ready_ratio = (round == 0) ? 1000 : 600;
      start = ((wall + 1024) / SLOT_CYCLES) * SLOT_CYCLES;
      slot  = start / SLOT_CYCLES + 8;
      from  = extracted_count;
      extra = 0;
      walk_cycles.delete();
      walk_entries.delete();
      for (int i = 0; i < 64; i++) begin
        longint inserted;
        inserted = start + 13 * longint'(i);
        queue_item(0, delay_to(slot + POSITIONS * longint'(1 + i % 4), inserted), inserted);
      end
      if (round == 1) begin
        for (int pass = 0; pass < 5; pass++) begin
          for (int k = 0; k < 24; k++) begin
            queue_item(0, 1 + longint'($urandom) % 6,
                       SLOT_CYCLES * (slot + 1 + POSITIONS * longint'(pass)) - 16 + 4 * longint'(k));
            extra++;
          end
        end
      end
      drain(6 * LAP, "one slot");
      checks++;
      if (extracted_count - from != 64 + extra) begin
        fail($sformatf("one slot: %0d of %0d extracted", extracted_count - from, 64 + extra));
      end
      for (int pass = 0; pass < 5; pass++) begin
        longint at;
        at = slot + POSITIONS * longint'(pass);
        checks++;
        if (!walk_entries.exists(at) || walk_entries[at] < 64 - 16 * pass) begin
          fail($sformatf("one slot: pass %0d walked %0d entries, expected %0d", pass,
                         walk_entries.exists(at) ? walk_entries[at] : 0, 64 - 16 * pass));
        end else begin
          $display("one slot: round %0d pass %0d walked %0d entries in %0d cycles", round, pass, walk_entries[at],
                   walk_cycles[at]);
          if (round == 0 && walk_cycles[at] > 2 * longint'(walk_entries[at]) + 4) begin
            fail($sformatf("one slot: %0d entries walked in %0d cycles", walk_entries[at], walk_cycles[at]));
          end
        end
      end
      report($sformatf("one slot round %0d", round), from);
    end
    ready_ratio = 1000;
  endtask

  // distances of 255 to 257 slots started at every cycle of a slot, in slots
  // of both parities, so a take meets the insertion in every stage
  task automatic take_race();
    longint distances [3] = '{255, 256, 257};
    longint start;
    int     from;
    late_limit = 2 * SLOT_CYCLES;
    start = ((wall + 1024) / SLOT_CYCLES) * SLOT_CYCLES;
    from  = extracted_count;
    for (int t = 0; t < 768; t++) begin
      longint inserted;
      inserted = start + SLOT_CYCLES * longint'(t) + longint'(t % 256) / 2;
      queue_item(t % LANES, delay_to(inserted / SLOT_CYCLES + distances[t / 256], inserted), inserted);
    end
    drain(8 * LAP, "take race");
    checks++;
    if (extracted_count - from != 768) begin
      fail($sformatf("take race: %0d of 768 extracted", extracted_count - from));
    end
    $display("take race: takes met an insertion in stage 0 %0d, stage 1 %0d, stage 2 %0d, stage 3 %0d, commit %0d times",
             take_met[0], take_met[1], take_met[2], take_met[3], take_met[4]);
    foreach (take_met[s]) begin
      checks++;
      if (take_met[s] == 0) begin
        fail($sformatf("take race: no take met an insertion in stage %0d", s));
      end
    end
    report("take race", from);
  endtask

  // entries whose slot is taken between slot computation and commit, each
  // aimed at a distance from the pointer as it is shown. Those with laps must
  // leave on the walk of their due slot; those without are the control.
  task automatic exact_race();
    longint aims [8] = '{256, 512, 0, 257, 768, 1, 256, 513};
    longint start;
    longint slot;
    int     from;
    int     lane;
    late_limit = 2 * LAP;
    from = extracted_count;
    lane = 0;

    // idle wheel: eight entries around each slot start, so a take meets
    // each stage, with laps from none to three
    start = ((wall + 1024) / SLOT_CYCLES) * SLOT_CYCLES;
    for (int k = 0; k < 56; k++) begin
      for (int offset = 0; offset < 8; offset++) begin
        queue_aimed(lane, aims[(offset + k) % 8], start + SLOT_CYCLES * longint'(k) - 6 + longint'(offset));
        lane = (lane + 1) % LANES;
      end
    end
    drain(5 * LAP, "exact race idle");
    report("exact race idle", from);

    // egress stalled on lane 0 in the walk of a slot, so the pointer lags,
    // then released within a stream of entries: the catch-up takes a slot
    // in consecutive cycles and some entries see two takes
    for (int round = 0; round < 16; round++) begin
      longint resume;
      from = extracted_count;
      for (int i = 0; i < 5; i++) begin
        queue_aimed(0, 2, wall);
      end
      lane_hold[0] = 1'b1;
      while (lag_seen < 12 + 2 * round) begin
        @(posedge clk);
      end
      @(negedge clk);
      resume = wall + 2 + longint'(round % 8);
      for (int i = 0; i < 30; i++) begin
        queue_aimed(1 + i % (LANES - 1), aims[(i + round) % 8] + ((i % 3 == 2) ? 1 : 0), wall + 1 + longint'(i));
      end
      while (wall < resume) begin
        @(posedge clk);
      end
      lane_hold[0] = 1'b0;
      while (lag_seen > 1 || queued_total() != 0) begin
        @(posedge clk);
      end
      cycles(int'(4 * SLOT_CYCLES));
    end
    drain(5 * LAP, "exact race catch-up");
    report("exact race catch-up", from);

    // a full slot: the other entries with a lap in one slot and six raced
    // ones, or one, so that its walk re-places them into the new list while
    // the raced ones commit to it, and a lone raced one waits for a store.
    // Half of the rounds have a slow egress.
    for (int round = 0; round < 12; round++) begin
      int raced_count;
      from = extracted_count;
      ready_ratio = (round % 2 == 0) ? 1000 : 500;
      raced_count = (round < 4) ? 6 : 1;
      start = ((wall + 1024) / SLOT_CYCLES) * SLOT_CYCLES;
      slot  = start / SLOT_CYCLES + 8;
      for (int i = 0; i < ENTRIES - raced_count; i++) begin
        queue_item(i % LANES, delay_to(slot + POSITIONS, start + longint'(i)), start + longint'(i));
      end
      if (raced_count == 6) begin
        for (int offset = 0; offset < 6; offset++) begin
          queue_aimed(offset % LANES, (offset % 3 == 2) ? 512 : 256, SLOT_CYCLES * (slot + 1) - 6 + longint'(offset));
        end
      end else begin
        queue_aimed(round % LANES, (round % 4 < 2) ? 256 : 512, SLOT_CYCLES * (slot + 1) - 2 - longint'(round % 2));
      end
      drain(4 * LAP, "exact race full slot");
      report($sformatf("exact race full slot %0d", round), from);
    end
    ready_ratio = 1000;
  endtask

  // egress held until the pointer is over a lap behind: an insertion at a lag
  // of 255 is taken and later ones wait. The one at 255 carries the lanes'
  // longest delay and is cleared by the reset at the end.
  task automatic forced_lag();
    longint stop;
    longint longest;
    int     from;
    int     taken_before;
    late_limit = 1 << 30;
    from = extracted_count;
    ready_ratio = 0;
    for (int i = 0; i < 16; i++) begin
      queue_item(i % LANES, 4, wall);
    end
    for (int i = 0; i < 24; i++) begin
      queue_item(i % LANES, 40 + 100 * longint'(i), wall + 10 + longint'(i));
    end
    stop = wall + 2 * LAP;
    while (lag_seen < POSITIONS - 1 && wall < stop) begin
      @(posedge clk);
    end
    @(negedge clk);
    queue_item(1, DELAY_MAX, wall);
    longest = last_handle(1);
    while (lag_seen < POSITIONS && wall < stop) begin
      @(posedge clk);
    end
    checks++;
    if (!board.exists(longest) || accept_lag_max != POSITIONS - 1) begin
      fail($sformatf("forced lag: no insertion taken at a lag of %0d slots, the highest was %0d", POSITIONS - 1,
                     accept_lag_max));
    end
    taken_before = inserted_count;
    for (int i = 0; i < 40; i++) begin
      queue_item(i % LANES, longint'($urandom) % 1500, wall + 50 * longint'(i));
    end
    while (lag_seen < POSITIONS + 40 && wall < stop + LAP) begin
      @(posedge clk);
    end
    checks++;
    if (inserted_count != taken_before || held_cycles < 32 * SLOT_CYCLES) begin
      fail($sformatf("forced lag: %0d taken and %0d cycles held above a lag of %0d", inserted_count - taken_before,
                     held_cycles, POSITIONS));
    end
    $display("forced lag: pointer %0d slots behind, insertions held for %0d cycles", lag_seen, held_cycles);
    ready_ratio = 1000;
    drain(8 * LAP, "forced lag", 1);
    checks++;
    if (!board.exists(longest) || board[longest].first_laps < 1048000) begin
      fail("forced lag: longest deferral not placed with its laps");
    end else begin
      $display("forced lag: the lanes' longest delay taken %0d slots behind, placed for slot %0d with %0d laps",
               POSITIONS - 1, board[longest].target, board[longest].first_laps);
    end
    report("forced lag", from);
    do_reset();
    restart("forced lag");
    drain(LAP, "forced lag restart");

    // one lane held for over a lap with an entry going round again behind its
    // due descriptor, so the pointer must stop rather than take that slot again
    begin
      longint start;
      longint slot;
      longint lapped;
      start = ((wall + 1024) / SLOT_CYCLES) * SLOT_CYCLES;
      slot  = start / SLOT_CYCLES + 4;
      from  = extracted_count;
      queue_item(0, delay_to(slot + POSITIONS, start), start);
      lapped = last_handle(0);
      queue_item(2, delay_to(slot, start + 8), start + 8);
      while (wall < SLOT_CYCLES * (slot + 1) - 4) begin
        @(posedge clk);
      end
      lane_hold[2] = 1'b1;
      cycles(int'(300 * SLOT_CYCLES));
      checks++;
      if (!board.exists(lapped) || board[lapped].passes != 1 || lag_seen < POSITIONS) begin
        fail($sformatf("lane hold: entry with a lap walked %0d times, pointer %0d slots behind",
                       board.exists(lapped) ? board[lapped].passes : -1, lag_seen));
      end
      queue_item(1, 10, wall);
      queue_item(3, 700, wall);
      cycles(200);
      $display("lane hold: lane 2 held %0d cycles, pointer %0d slots behind, entry with a lap still in the output queue",
               300 * SLOT_CYCLES + 200, lag_seen);
      lane_hold = '0;
      drain(4 * LAP, "lane hold");
      checks++;
      if (extracted_count - from != 4) begin
        fail($sformatf("lane hold: %0d of 4 extracted", extracted_count - from));
      end
      report("lane hold", from);
    end
  endtask

  // a reset in the walk of a full slot, half of it with a lap left
  task automatic walk_reset();
    int points [4] = '{1, 100, 300, 500};
    late_limit = 2 * LAP;
    foreach (points[round]) begin
      longint start;
      longint stop;
      int     from;
      ready_ratio = (round % 2 == 0) ? 1000 : 400;
      start = ((wall + 1024) / SLOT_CYCLES) * SLOT_CYCLES;
      for (int i = 0; i < ENTRIES; i++) begin
        queue_item(i % LANES, delay_to(start / SLOT_CYCLES + 6 + POSITIONS * longint'(i % 2), start + longint'(i)),
                   start + longint'(i));
      end
      stop = start + 2 * LAP;
      while (!(walk_slot == start / SLOT_CYCLES + 6 && walk_count >= points[round]) && wall < stop) begin
        @(posedge clk);
      end
      checks++;
      if (wall >= stop) begin
        fail($sformatf("walk reset: walk of %0d entries not seen", points[round]));
      end
      $display("walk reset: reset after %0d of %0d entries walked, %0d re-placed", walk_count, ENTRIES, replaced);
      do_reset();
      restart("walk reset");
      from = extracted_count;
      start = ((wall + 1024) / SLOT_CYCLES) * SLOT_CYCLES;
      for (int i = 0; i < 64; i++) begin
        queue_item(i % LANES, delay_to(start / SLOT_CYCLES + 4 + POSITIONS * longint'(i % 3), start + longint'(i)),
                   start + longint'(i));
      end
      random_items(400, 4000);
      drain(6 * LAP, "walk reset");
      checks++;
      if (extracted_count - from != 465) begin
        fail($sformatf("walk reset: %0d of 465 extracted after the reset", extracted_count - from));
      end
      report("walk reset", from);
    end
    ready_ratio = 1000;
  endtask

  task automatic finish_bench(bit enough);
    if (!enough) begin
      fail("too few checks ran");
    end
    $display("totals: %0d inserted, %0d extracted, %0d placed, %0d re-placed, %0d walks, %0d releases against the bound, %0d checks",
             inserted_count, extracted_count, placed, replaced, walks_checked, bound_checked, checks);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1);
    end
  endtask

  initial begin
    errors = 0;
    checks = 0;
    placed = 0;
    next_handle = 64'h100;
    held = 0;
    ready_ratio = 1000;
    lane_hold = '0;
    late_limit = 200;
    worst_late = 0;
    worst_margin = 1 << 30;
    worst_due_margin = 1 << 30;
    for (int l = 0; l < LANES; l++) begin
      ins_valid[l] = 1'b0;
      shown_valid[l] = 1'b0;
    end

    do_reset();
    wait (init_done);
    cycles(300);
    findings();
    mutant_runs();
    if ($test$plusargs("urgent_first")) begin
      arb_urgent_first();
    end
    if ($test$plusargs("aged_lanes")) begin
      arb_aged_lanes();
    end

    if ($test$plusargs("long_deferral")) begin
      long_deferral();
      finish_bench(walks_checked > 100000);
    end
    if ($test$plusargs("one_slot")) begin
      one_slot_laps();
      finish_bench(bound_checked >= 248 && replaced >= 320);
    end
    if ($test$plusargs("take_race")) begin
      take_race();
      finish_bench(bound_checked == 768 && replaced >= 500);
    end
    if ($test$plusargs("exact_race")) begin
      exact_race();
      finish_bench(raced[0][1] >= 5 && raced[1][1] >= 15 && raced[2][1] >= 10 && raced[1][2] >= 8 && raced[2][2] >= 8
                   && raced_full >= 3 && raced_held >= 2 && joined >= 40 && joined_full >= 4 && exact_checked == raced[1][1] + raced[2][1] + raced[1][2]
                   + raced[2][2]);
    end
    if ($test$plusargs("forced_lag")) begin
      forced_lag();
      finish_bench(bound_checked >= 80 && held_cycles > 0);
    end
    if ($test$plusargs("walk_reset")) begin
      walk_reset();
      finish_bench(bound_checked >= 1800 && replaced >= 200);
    end

    // delays from zero to four laps, around whole laps in particular
    begin
      automatic longint delays [$] = '{0, 1, 2, 3, 7, 64, 200, 300, 508, 509, 510, 511, 512, 513, 514, 600, 777,
                                       1000, 1020, 1021, 1022, 1023, 1024, 1025, 1026, 1500, 1534, 1535, 1536,
                                       1537, 1538, 2046, 2047, 2048, 2049, 2050};
      foreach (delays[i]) begin
        queue_item(i % LANES, delays[i], wall + 37 * i);
      end
    end
    drain(6 * LAP, "delays");
    report("delays", 0);

    // back-to-back insertions into one slot, and into the two slots of one word
    worst_late = 0;
    base = wall;
    count = extracted_count;
    for (int i = 0; i < 48; i++) begin
      queue_item(i % LANES, 20, base + 1);
    end
    for (int i = 0; i < 32; i++) begin
      queue_item(i % LANES, (i % 2 == 0) ? 40 : 42, base + 200 + longint'(i));
    end
    for (int i = 0; i < 16; i++) begin
      queue_item(0, 60, base + 300 + longint'(2 * i));
      queue_item(1, 60, base + 301 + longint'(3 * i));
    end
    for (int i = 0; i < 64; i++) begin
      queue_item(i % LANES, 0, base + 500 + longint'(i));
    end
    drain(LAP, "one slot");
    $display("one slot: %0d of 176 extracted, worst late %0d", extracted_count - count, worst_late);
    if (extracted_count - count != 176) begin
      fail("one slot: descriptor count wrong");
    end

    // a slot used in lap 0, empty in lap 1, nothing extracted twice in lap 2
    base = wall;
    count = extracted_count;
    queue_item(2, 10, base + 5);
    drain(2000, "lap 0");
    lap_position = (last_out / SLOT_CYCLES) % POSITIONS;
    phase_inserted = 1;
    while (wall < base + 2 * LAP + 4 * SLOT_CYCLES) begin
      longint delay;
      longint position;
      delay = 10 + longint'($urandom) % 190;
      position = (slot_ceil(wall + 2 + UNIT * delay) / SLOT_CYCLES) % POSITIONS;
      if ((position - lap_position + POSITIONS) % POSITIONS > 4 && (lap_position - position + POSITIONS) % POSITIONS > 4) begin
        queue_item(int'($urandom % LANES), delay, wall);
        phase_inserted++;
      end
      cycles(300);
    end
    drain(LAP, "lap");
    $display("lap: slot position %0d used once, %0d of %0d extracted over %0d cycles",
             lap_position, extracted_count - count, phase_inserted, wall - base);
    if (extracted_count - count != phase_inserted) begin
      fail("lap: descriptor count wrong");
    end

    // random traffic with a stall of ext_ready for 700 cycles
    late_limit = 3000;
    worst_late = 0;
    random_items(1500, 4000);
    cycles(2000);
    ready_ratio = 0;
    cycles(700);
    ready_ratio = 1000;
    count = extracted_count;
    drain(6 * LAP, "stall");
    $display("stall: %0d extracted after the stall, worst late %0d", extracted_count - count, worst_late);

    // pointer caught up: a delay of zero leaves within two slots
    late_limit = 2 * SLOT_CYCLES;
    queue_item(1, 0, wall);
    drain(4 * SLOT_CYCLES, "catch up");

    // every cycle an insertion two to five slots ahead, so commits meet the
    // prefetch refill of the head word after next
    late_limit = 4 * SLOT_CYCLES;
    for (int i = 0; i < 4000; i++) begin
      queue_item(i % LANES, 4 + longint'($urandom) % 6, 0);
    end
    drain(LAP, "prefetch");
    $display("prefetch: done, %0d placements checked", placed);

    // a lone insertion committed around the refill of the head word after
    // next; an odd slot is taken at each cycle that is a multiple of 256
    late_limit = 200;
    base = ((wall + 1024) / 256) * 256;
    for (int k = 0; k < 32; k++) begin
      queue_item(k % LANES, (k % 2 == 0) ? 5 : 7, base + 256 * longint'(k) + longint'(k) % 16 - 12);
    end
    drain(LAP, "refill");

    // a lone insertion into the slot after next, committed around the take
    // of the next slot
    base = ((wall + 1024) / 256) * 256;
    for (int k = 0; k < 32; k++) begin
      queue_item(k % LANES, 2, base + SLOT_CYCLES * longint'(k) + longint'(k) % 16 - 12);
    end
    drain(LAP, "refill");
    $display("refill: done, %0d placements checked", placed);

    // catch-up after a long stall over sparse slots, with insertions during it
    late_limit = 2 * LAP;
    worst_late = 0;
    ready_ratio = 0;
    begin
      longint delay;
      delay = 4;
      for (int i = 0; i < 120; i++) begin
        queue_item(i % LANES, delay, 0);
        delay += 2 * (1 + longint'($urandom) % 4);
      end
    end
    cycles(int'(250 * SLOT_CYCLES));
    random_items(1000, 1000);
    cycles(100);
    ready_ratio = 1000;
    drain(6 * LAP, "catch up");
    $display("catch up: done, worst late %0d", worst_late);

    // a walk of 200 entries overruns the start of the next slot while
    // insertions keep aiming at that next slot
    late_limit = 2 * LAP;
    base = ((wall + 2048) / SLOT_CYCLES) * SLOT_CYCLES;
    count = extracted_count;
    for (int i = 0; i < 200; i++) begin
      queue_item(i % LANES, (base + 4 * SLOT_CYCLES - 8 - (base + longint'(i))) / UNIT, base + longint'(i));
    end
    for (int i = 0; i < 160; i++) begin
      queue_item(i % LANES, 0, base + 4 * SLOT_CYCLES + 90 + longint'(i));
    end
    drain(LAP, "overrun");
    $display("overrun: %0d of 360 extracted", extracted_count - count);
    if (extracted_count - count != 360) begin
      fail("overrun: descriptor count wrong");
    end

    // egress stopped for 600,000 cycles, longer than a lap and than half the
    // time base: insertions wait while the pointer is a lap or more behind,
    // and the pointer catches up afterwards without a freeze
    late_limit = 700000;
    ready_ratio = 0;
    for (int i = 0; i < 8; i++) begin
      queue_item(i % LANES, 0, wall);
    end
    cycles(40000);
    for (int i = 0; i < 48; i++) begin
      queue_item(i % LANES, longint'($urandom) % 2000, wall);
    end
    cycles(560000);
    for (int i = 0; i < 48; i++) begin
      queue_item(i % LANES, longint'($urandom) % 2000, wall);
    end
    cycles(200);
    $display("long stall: pointer %0d slots behind, insertions held for %0d cycles", dut.lag_q, held_cycles);
    checks++;
    if (held_cycles < 500000) begin
      fail($sformatf("long stall: insertions held for only %0d cycles", held_cycles));
    end
    ready_ratio = 1000;
    base = wall;
    while (dut.lag_q > 1 && wall - base < 20000) begin
      @(posedge clk);
    end
    checks++;
    if (dut.lag_q > 1) begin
      fail("long stall: pointer did not catch up within 20000 cycles");
    end
    $display("long stall: caught up in %0d cycles", wall - base);
    drain(6 * LAP, "long stall");

    // sustained: one insertion and one extraction a cycle, about 128 in flight
    late_limit = 4 * SLOT_CYCLES;
    for (int l = 0; l < LANES; l++) begin
      for (int i = 0; i < 14000 / LANES; i++) begin
        queue_item(l, 0, 0);
      end
    end
    cycles(2000);
    window = new[10];
    begin
      int used_sum;
      int worst;
      used_sum = 0;
      worst = 1000;
      for (int w = 0; w < 10; w++) begin
        phase_inserted = inserted_count;
        cycles(1000);
        window[w] = inserted_count - phase_inserted;
        used_sum += int'(used);
        if (window[w] < worst) begin
          worst = window[w];
        end
      end
      $write("sustained: insertions per 1000 cycles");
      foreach (window[w]) begin
        $write(" %0d", window[w]);
      end
      $display(", worst %0d, %0d in flight on average", worst, used_sum / 10);
      $display("FIGURE calendar_insertions_per_kcycle %0d", worst);
      checks++;
      if (worst < 996) begin
        fail($sformatf("sustained: %0d insertions in 1000 cycles, below 996", worst));
      end
    end
    for (int l = 0; l < LANES; l++) begin
      lane_queue[l].delete();
    end
    drain(2 * LAP, "sustained");

    // fill all 512 entries, then keep them nearly full with short delays
    late_limit = 2 * LAP;
    for (int i = 0; i < ENTRIES; i++) begin
      queue_item(i % LANES, 300 + longint'(i) % 7, 0);
    end
    base = wall;
    while (used != 10'(ENTRIES) && wall - base < 2000) begin
      @(posedge clk);
    end
    checks++;
    if (used != 10'(ENTRIES)) begin
      fail($sformatf("fill: used %0d, expected %0d", used, ENTRIES));
    end
    $display("fill: used %0d after %0d cycles", used, wall - base);
    ready_ratio = 700;
    begin
      longint stop;
      stop = wall + 400 * SLOT_CYCLES;
      while (wall < stop && board.size() != 0) begin
        @(posedge clk);
        for (int l = 0; l < LANES; l++) begin
          if (lane_queue[l].size() == 0 && held + queued_total() < ENTRIES) begin
            queue_item(l, longint'($urandom) % 40, wall);
          end
        end
      end
      // short delays against a slow egress, so the pointer lags while a
      // store is full and insertions wait for the other one
      ready_ratio = 300;
      stop = wall + 200 * SLOT_CYCLES;
      while (wall < stop) begin
        @(posedge clk);
        for (int l = 0; l < LANES; l++) begin
          if (lane_queue[l].size() == 0 && held + queued_total() < ENTRIES) begin
            queue_item(l, ($urandom % 2 == 0) ? longint'($urandom) % 10 : 10 + longint'($urandom) % 300, wall);
          end
        end
      end
      // thin lists over the whole wheel, egress stopped and slow by turns,
      // so takes come often while insertions wait for a store
      for (int turn = 0; turn < 16; turn++) begin
        ready_ratio = (turn % 2 == 0) ? 0 : 300;
        stop = wall + 16 * SLOT_CYCLES;
        while (wall < stop) begin
          @(posedge clk);
          for (int l = 0; l < LANES; l++) begin
            if (lane_queue[l].size() == 0 && held + queued_total() < ENTRIES) begin
              queue_item(l, longint'($urandom) % 500, wall);
            end
          end
        end
      end
    end
    ready_ratio = 1000;
    drain(4 * LAP, "fill");
    $display("fill: done, %0d extracted in all", extracted_count);

    // all 512 entries in one slot: its walk overruns four slots while every
    // extraction is replaced at once, so insertions wait for a store when
    // the walk ends and the pointer moves on
    base = ((wall + 1024) / SLOT_CYCLES) * SLOT_CYCLES;
    for (int i = 0; i < ENTRIES; i++) begin
      queue_item(i % LANES, (base + 6 * SLOT_CYCLES - 8 - (base + longint'(i))) / UNIT, base + longint'(i));
    end
    while (wall < base + 6 * SLOT_CYCLES + 1500) begin
      @(posedge clk);
      if (wall > base + 6 * SLOT_CYCLES) begin
        for (int l = 0; l < LANES; l++) begin
          if (lane_queue[l].size() == 0 && held + queued_total() < ENTRIES) begin
            queue_item(l, 2 + longint'($urandom) % 4, wall);
          end
        end
      end
    end
    drain(LAP, "one full slot");
    $display("one full slot: done, %0d placements checked", placed);
    report("default", 0);

    // the longest deferrals through placement and two passes, cleared by the
    // reset below
    late_limit = 200;
    begin
      automatic longint delays [$] = '{70000, 131580, 131581, 1048583, 268435455, DELAY_MAX};
      longint handles [$];
      foreach (delays[i]) begin
        queue_item(i % LANES, delays[i], wall + 37 * i);
        handles.push_back(last_handle(i % LANES));
      end
      cycles(int'(2 * LAP + 4 * SLOT_CYCLES));
      foreach (handles[i]) begin
        checks++;
        if (!board.exists(handles[i]) || board[handles[i]].passes < 2
            || board[handles[i]].first_laps - board[handles[i]].laps < board[handles[i]].passes - 1) begin
          fail($sformatf("longest: delay %0d units, %0d passes with %0d of %0d laps left", delays[i],
                         board.exists(handles[i]) ? board[handles[i]].passes : -1,
                         board.exists(handles[i]) ? board[handles[i]].laps : -1,
                         board.exists(handles[i]) ? board[handles[i]].first_laps : -1));
        end else begin
          $display("longest: delay %0d units placed for slot %0d with %0d laps, %0d left after %0d passes",
                   delays[i], board[handles[i]].target, board[handles[i]].first_laps, board[handles[i]].laps,
                   board[handles[i]].passes);
        end
      end
    end

    // random traffic, then a reset in mid-traffic
    late_limit = 3000;
    ready_ratio = 900;
    random_items(1200, 3000);
    cycles(2500);
    do_reset();
    restart("reset");
    count = extracted_count;
    drain(LAP, "reset");
    if (extracted_count - count != 1) begin
      fail("reset: expected exactly one descriptor after the reset");
    end
    $display("reset: %0d extracted after the reset", extracted_count - count);

    // memory test: ports idle, march passes
    ready_ratio = 1000;
    queue_item(0, 100, 0);
    cycles(20);
    @(negedge clk);
    bist_active = 1'b1;
    queue_item(1, 0, 0);
    for (int pass = 0; pass < 4; pass++) begin
      for (int a = 0; a < 256; a++) begin
        @(negedge clk);
        bist_valid = 1'b1;
        bist_write = (pass % 2 == 0);
        bist_addr  = BIST_ADDR_W'(a);
        bist_data  = (pass >= 2);
      end
    end
    @(negedge clk);
    bist_valid = 1'b0;
    cycles(3);
    checks++;
    if (bist_fail != 3'b000) begin
      fail($sformatf("bist_fail %b after a clean march", bist_fail));
    end
    @(negedge clk);
    bist_active = 1'b0;
    do_reset();
    wait (init_done);
    cycles(20);

    finish_bench(checks >= 1000 && placed >= 1000 && replaced >= 100 && bound_checked >= 1000 && held_cycles > 0);
  end

  // no descriptor or ready while the memory test runs
  always @(posedge clk) begin
    if (bist_active && (ins_ready != '0 || ext_valid != '0)) begin
      fail("port active during the memory test");
    end
  end

  `include "shp_calendar_findings.svh"
  `include "shp_calendar_mutants.svh"
  `include "shp_calendar_arbiter.svh"

endmodule
