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
  localparam longint TURN        = (POSITIONS - 1) * SLOT_CYCLES;

  typedef struct {
    logic [DESC_W-1:0] desc;
    longint            delay;
    longint            due_first;
    longint            not_before;
  } item_t;

  typedef struct {
    logic [DESC_W-1:0] desc;
    int                lane;
    longint            inserted;
    longint            due;
    longint            due_first;
    longint            slot_start;
    bit                far;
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
  logic [LANES-1:0]             ins_ready;
  logic [LANES-1:0]             ext_valid;
  logic [DESC_W-1:0]            ext_desc;
  logic [REM_HIGH_W-1:0]        ext_rem_high;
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
    .ins_ready    (ins_ready),
    .ext_valid    (ext_valid),
    .ext_desc     (ext_desc),
    .ext_rem_high (ext_rem_high),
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
  int      retired_count;
  int      deferred_again;
  int      rem_checked;
  longint  ready_ratio;
  bit      exact_mode;
  longint  late_limit;
  longint  worst_late;
  longint  last_out;
  longint  redefer_limit;
  longint  pointer;
  int      placed;
  int      far_checked;
  int      occupied [SLOTS];
  logic [7:0] slot_of [longint];
  longint  first_inserted [longint];
  int      laps_of [longint];
  longint  rem_of [longint];
  logic [DESC_W-1:0] original_of [longint];
  int      releases_of [longint];
  int      stuck;
  bit      bound_check;
  int      bound_checked;

  // helpers
  function automatic longint slot_ceil(longint cycle);
    longint start;
    start = ((cycle + SLOT_CYCLES - 1) / SLOT_CYCLES) * SLOT_CYCLES;
    return (start < SLOT_CYCLES) ? SLOT_CYCLES : start;
  endfunction

  function automatic longint rem_value(logic [REM_HIGH_W-1:0] high, logic [REM_LOW_W-1:0] low);
    return longint'({high, low});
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
    item.due_first  = -1;
    item.not_before = not_before;
    lane_queue[lane].push_back(item);
  endtask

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
      end
    end
    for (int l = 0; l < LANES; l++) begin
      ins_valid[l] = shown_valid[l];
      ins_desc[l]  = shown_valid[l] ? shown[l].desc : '0;
      ins_delay[l] = shown_valid[l] ? 30'(shown[l].delay) : '0;
      ext_ready[l] = (longint'($urandom) % 1000) < ready_ratio;
    end
  end

  // insertions taken
  always @(posedge clk) begin
    if (rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        if (ins_valid[l] && ins_ready[l]) begin
          record_t record;
          longint  handle;
          handle           = longint'(ins_desc[l][HANDLE_LSB +: HANDLE_W]);
          record.desc      = ins_desc[l];
          record.lane      = l;
          record.inserted  = wall;
          record.due       = wall + UNIT * longint'(ins_delay[l]);
          record.due_first = (shown[l].due_first < 0) ? record.due : shown[l].due_first;
          record.slot_start = -1;
          record.far       = (dut.lag_q >= 16'(SLOTS));
          if (!first_inserted.exists(handle)) begin
            first_inserted[handle] = wall;
            laps_of[handle]        = 0;
          end
          if (board.exists(handle)) begin
            fail($sformatf("handle %h inserted twice", handle));
          end
          board[handle]  = record;
          shown_valid[l] = 1'b0;
          inserted_count++;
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

  // extractions: exactly once, never early, remaining delay right
  always @(posedge clk) begin
    if (rst_n && ((ext_valid & ext_ready) != '0)) begin
      longint  handle;
      record_t record;
      int      lane;
      longint  rem;
      longint  target;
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
        if (slot_of.exists(handle)) begin
          occupied[slot_of[handle]]--;
          slot_of.delete(handle);
        end
        held--;
        rem    = rem_value(ext_rem_high, ext_desc[REM_LSB +: REM_LOW_W]);
        target = slot_ceil(record.due);
        if (ext_desc[LINK_LSB-1:0] != record.desc[LINK_LSB-1:0]) begin
          fail($sformatf("handle %h body changed", handle));
        end
        if (lane != lane_of(ext_desc[TUNNEL_LSB +: TUNNEL_W]) || lane != record.lane) begin
          fail($sformatf("handle %h on lane %0d, tunnel lane %0d", handle, lane, lane_of(ext_desc[TUNNEL_LSB +: TUNNEL_W])));
        end
        if (wall + UNIT * rem < record.due) begin
          fail($sformatf("handle %h early: out at %0d with rem %0d, due %0d", handle, wall, rem, record.due));
        end
        if (rem == 0 && wall < target) begin
          fail($sformatf("handle %h out at %0d before its slot at %0d", handle, wall, target));
        end
        if (record.far) begin
          check_far(handle, record, rem);
        end else if (rem != 0) begin
          check_rem(handle, record, rem);
        end
        if (rem == 0 && wall - slot_ceil(record.due > record.inserted ? record.due : record.inserted) > worst_late) begin
          worst_late = wall - slot_ceil(record.due > record.inserted ? record.due : record.inserted);
        end
        if (rem == 0 && wall > slot_ceil(record.due > record.inserted ? record.due : record.inserted) + late_limit) begin
          fail($sformatf("handle %h late: out at %0d, due %0d, inserted %0d", handle, wall, record.due, record.inserted));
        end
        last_out = wall;
        if (rem != 0 && !record.far && rem_of.exists(handle) && rem >= rem_of[handle]) begin
          stuck++;
          fail($sformatf("handle %h due %0d: remaining delay %0d units after %0d a lap before, so never released",
                         handle, record.due_first, rem, rem_of[handle]));
          first_inserted.delete(handle);
          laps_of.delete(handle);
          rem_of.delete(handle);
        end else if (rem != 0 && rem <= redefer_limit) begin
          item_t item;
          item.desc              = ext_desc;
          item.desc[DESC_W-1:LINK_LSB] = '0;
          item.delay             = rem;
          item.due_first         = record.due_first;
          item.not_before        = wall + 2;
          lane_queue[lane].push_back(item);
          deferred_again++;
          laps_of[handle]++;
          rem_of[handle] = rem;
        end else begin
          retired_count++;
          if (rem == 0 && wall < record.due_first) begin
            fail($sformatf("handle %h released before its first due time %0d", handle, record.due_first));
          end
          if (rem == 0 && bound_check) begin
            check_bound(handle, record);
          end
          if (original_of.exists(handle)) begin
            releases_of[handle]++;
            if (ext_desc[LINK_LSB-1:0] != original_of[handle][LINK_LSB-1:0]) begin
              fail($sformatf("handle %h released with bits %h, sent with %h", handle, ext_desc[LINK_LSB-1:0],
                             original_of[handle][LINK_LSB-1:0]));
            end
          end
          first_inserted.delete(handle);
          laps_of.delete(handle);
          rem_of.delete(handle);
        end
      end
    end
  end

  // remaining delay: the due time less the start of the slot it was placed
  // in, in units rounded up, and in an idle calendar that slot is the one
  // being walked
  task automatic check_rem(longint handle, record_t record, longint value);
    longint expected;
    longint start;
    expected = (record.due - record.slot_start + UNIT - 1) / UNIT;
    if (record.slot_start < 0 || value != expected) begin
      fail($sformatf("handle %h rem %0d, due %0d from a slot at %0d needs %0d", handle, value, record.due,
                     record.slot_start, expected));
    end
    if (wall < record.slot_start) begin
      fail($sformatf("handle %h out at %0d before its slot at %0d", handle, wall, record.slot_start));
    end
    if (exact_mode) begin
      start = (wall / SLOT_CYCLES) * SLOT_CYCLES;
      if (start - record.inserted < (POSITIONS - 2) * SLOT_CYCLES) begin
        fail($sformatf("handle %h deferred from %0d to a slot at %0d, short of the horizon", handle, record.inserted, start));
      end
      if (UNIT * value >= record.due - start + UNIT) begin
        fail($sformatf("handle %h rem %0d out at %0d, more than the %0d units left from its slot", handle, value,
                       wall, (record.due - start + UNIT - 1) / UNIT));
      end
      rem_checked++;
    end
  endtask

  // inserted with the pointer a lap or more behind: the whole delay
  task automatic check_far(longint handle, record_t record, longint value);
    longint delay;
    delay = (record.due - record.inserted) / UNIT;
    far_checked++;
    if (value != delay) begin
      fail($sformatf("handle %h inserted a lap behind with delay %0d, rem %0d", handle, delay, value));
    end
  endtask

  // release against the interface bound: two slots, 1/4096 of the delay, and
  // 100 cycles for every lap waited beyond the first
  task automatic check_bound(longint handle, record_t record);
    longint inserted;
    longint delay;
    longint waited;
    longint laps;
    longint bound;
    longint late;
    string  verdict;
    inserted = first_inserted[handle];
    delay    = record.due_first - inserted;
    waited   = wall - inserted;
    laps     = (waited + TURN - 1) / TURN;
    bound    = 2 * SLOT_CYCLES + (delay + 4095) / 4096 + 100 * (laps > 1 ? laps - 1 : 0);
    late     = wall - record.due_first;
    verdict  = (late > bound) ? ", LATE" : "";
    bound_checked++;
    $display("bound: delay %0d units, due %0d, released %0d, %0d laps, %0d deferrals, late %0d, bound %0d%s",
             delay / UNIT, record.due_first, wall, laps, laps_of[handle], late, bound, verdict);
    if (late > bound) begin
      fail($sformatf("handle %h released %0d cycles after its due time %0d, bound %0d",
                     handle, late, record.due_first, bound));
    end
  endtask

  // placement: the first slot starting at or after the due time, the next
  // slot to extract when that one is already taken, and the last slot of the
  // horizon with a remaining delay beyond it; slot j starts at cycle 128 (j + 1)
  always @(posedge clk) begin
    if (!rst_n) begin
      pointer = 0;
    end else begin
      if (dut.commit) begin
        longint  handle;
        longint  expected;
        longint  ahead;
        handle = longint'(dut.c_body_q[HANDLE_LSB +: HANDLE_W]);
        placed++;
        slot_of[handle] = dut.target;
        occupied[dut.target]++;
        if (!board.exists(handle)) begin
          fail($sformatf("handle %h committed but not inserted", handle));
        end else if (dut.c_beyond_q) begin
          ahead = longint'(8'(dut.target - dut.slot_q));
          board[handle].slot_start = SLOT_CYCLES * (pointer + ahead + 1);
          if (ahead < POSITIONS - 6 || ahead > POSITIONS - 2) begin
            fail($sformatf("handle %h beyond the horizon placed %0d slots ahead", handle, ahead));
          end
        end else begin
          expected = slot_ceil(board[handle].due) / SLOT_CYCLES - 1;
          if (expected < pointer) begin
            expected = pointer;
          end
          if (expected > pointer + POSITIONS - 2 || 8'(expected) != dut.target) begin
            fail($sformatf("handle %h due %0d placed in slot %0d, expected %0d (pointer %0d)",
                           handle, board[handle].due, dut.target, expected, pointer));
          end
        end
      end
      if (dut.take) begin
        if (8'(pointer) != dut.slot_q) begin
          fail("slot pointer out of step");
        end
        pointer++;
      end
    end
  end

  // quiet: every insertion committed, nothing on its way out, and no entry in
  // the slots around the pointer
  always @(negedge clk) begin
    quiet = rst_n && (queued_total() == 0) && (shown_valid.sum() with (int'(item)) == 0)
         && (inserted_count == placed) && (ext_valid == '0)
         && (occupied[8'(pointer - 1)] == 0) && (occupied[8'(pointer)] == 0) && (occupied[8'(pointer + 1)] == 0);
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

  task automatic drain(longint limit, string name);
    longint start;
    start = wall;
    while ((board.size() != 0 || held != 0 || queued_total() != 0) && wall - start < limit) begin
      @(posedge clk);
    end
    cycles(8);
    if (board.size() != 0 || held != 0 || queued_total() != 0) begin
      fail($sformatf("%s: %0d descriptors still held after %0d cycles", name, board.size() + queued_total(), limit));
    end
    if (used != 0) begin
      fail($sformatf("%s: used %0d when empty", name, used));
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
    held = 0;
    @(negedge clk);
    rst_n = 1'b1;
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

  // deferrals of many laps into an idle calendar, released against the
  // interface bound, with a one-lap case beside them. 2^20 + 2,000 units
  // borrows from the high bits during its laps, and 2^24 + 511 is the
  // shortest deferral that a remaining delay rounded to 16 significant bits
  // never releases. 2^25 is the longest that keeps the run near a minute,
  // and the default run takes 536,838,144 units, the lanes' longest, through
  // one lap.
  task automatic long_deferral();
    longint            delays [$] = '{300, 40000, 262144, 524288, 1048576, 1050576, 8388607, 16777727, 17825792,
                                      33554432};
    longint            longest;
    logic [DESC_W-1:0] sent;
    late_limit    = 2 * SLOT_CYCLES;
    redefer_limit = longint'(1) << 40;
    bound_check   = 1'b1;
    longest       = 0;
    foreach (delays[i]) begin
      queue_item(i % LANES, delays[i], wall + 100 * i);
      sent = lane_queue[i % LANES][$].desc;
      original_of[longint'(sent[HANDLE_LSB +: HANDLE_W])] = sent;
      longest = (delays[i] > longest) ? delays[i] : longest;
    end
    @(negedge clk);
    skip = 1'b1;
    drain(UNIT * (longest + longest / 64), "long deferral");
    $display("long deferral: %0d released, %0d deferrals, %0d remaining delays checked, %0d cycles simulated",
             retired_count, deferred_again, rem_checked, $time / 10);
    checks++;
    if (bound_checked + stuck != delays.size()) begin
      fail($sformatf("long deferral: %0d of %0d releases checked", bound_checked + stuck, delays.size()));
    end
    foreach (original_of[handle]) begin
      if (!releases_of.exists(handle) || releases_of[handle] != 1) begin
        fail($sformatf("long deferral: handle %h released %0d times", handle,
                       releases_of.exists(handle) ? releases_of[handle] : 0));
      end
    end
  endtask

  task automatic finish_bench(bit enough);
    if (!enough) begin
      fail("too few checks ran");
    end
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
    far_checked = 0;
    next_handle = 64'h100;
    held = 0;
    ready_ratio = 1000;
    exact_mode = 1'b1;
    late_limit = 200;
    worst_late = 0;
    redefer_limit = 2000;
    for (int l = 0; l < LANES; l++) begin
      ins_valid[l] = 1'b0;
      shown_valid[l] = 1'b0;
    end

    do_reset();
    wait (init_done);
    cycles(300);

    if ($test$plusargs("long_deferral")) begin
      long_deferral();
      finish_bench(rem_checked > 1000);
    end

    // delays from zero to far beyond the horizon
    begin
      automatic longint delays [$] = '{0, 1, 2, 3, 7, 64, 200, 300, 508, 509, 510, 511, 512, 513, 600, 777,
                             1000, 1500, 70000, 131581, 131580, 131579, 131578, 131577,
                             1048583, 268435455, 536838144, 536870911, 1073741823};
      foreach (delays[i]) begin
        queue_item(i % LANES, delays[i], wall + 37 * i);
      end
    end
    drain(4 * LAP, "delays");
    $display("delays: %0d extracted, %0d deferred again, %0d rem checked, worst late %0d",
             extracted_count, deferred_again, rem_checked, worst_late);

    // back-to-back insertions into one slot, and into the two slots of one word
    exact_mode = 1'b0;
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
    drain(4 * LAP, "catch up");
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
    // time base: insertions meanwhile keep their whole delay, and the pointer
    // catches up afterwards without a freeze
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
    $display("long stall: pointer %0d slots behind", dut.lag_q);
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
    drain(4 * LAP, "long stall");
    $display("long stall: %0d whole delays checked", far_checked);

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
    drain(2 * LAP, "fill");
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

    // random traffic, then a reset in mid-traffic
    late_limit = 3000;
    ready_ratio = 900;
    random_items(1200, 3000);
    cycles(2500);
    do_reset();
    @(posedge clk);
    #1;
    while (!init_done) begin
      if (ins_ready != '0) begin
        fail("reset: ins_ready before init_done");
      end
      @(posedge clk);
      #1;
    end
    begin
      item_t item;
      item.desc = make_desc(2);
      item.delay = 3;
      item.due_first = -1;
      item.not_before = 0;
      shown[2] = item;
      shown_valid[2] = 1'b1;
      held++;
      ins_valid[2] = 1'b1;
      ins_desc[2] = item.desc;
      ins_delay[2] = 30'd3;
    end
    @(posedge clk);
    #1;
    checks++;
    if (shown_valid[2]) begin
      fail("reset: insertion in the first cycle after init_done not taken");
    end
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

    $display("totals: %0d inserted, %0d extracted, %0d retired, %0d deferred again, %0d checks",
             inserted_count, extracted_count, retired_count, deferred_again, checks);
    finish_bench(checks >= 1000 && rem_checked >= 5 && placed >= 1000 && far_checked >= 50);
  end

  // no descriptor or ready while the memory test runs
  always @(posedge clk) begin
    if (bist_active && (ins_ready != '0 || ext_valid != '0)) begin
      fail("port active during the memory test");
    end
  end

endmodule
