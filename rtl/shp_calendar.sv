module shp_calendar
  import shp_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0]            now,
  // verilator lint_on UNUSEDSIGNAL
  output logic                   init_done,

  // insertions from the lanes
  input  logic [LANES-1:0]       ins_valid,
  input  logic [LANES-1:0][DESC_W-1:0] ins_desc,
  input  logic [LANES-1:0][29:0]  ins_delay,
  input  logic [LANES-1:0]       ins_urgent,
  output logic [LANES-1:0]       ins_ready,

  // due descriptors to the lanes
  output logic [LANES-1:0]       ext_valid,
  output logic [DESC_W-1:0]      ext_desc,
  input  logic [LANES-1:0]       ext_ready,

  // entries holding a descriptor
  output logic [9:0]             used,

  // memory test
  input  logic                   bist_active,
  input  logic                   bist_valid,
  input  logic                   bist_write,
  input  logic [BIST_ADDR_W-1:0] bist_addr,
  input  logic                   bist_data,
  output logic [2:0]             bist_fail
);

  localparam int BODY_W      = LINK_LSB;
  localparam int ENTRY_W     = LINK_W;
  localparam int COUNT_W     = 10;
  localparam int HALF_W      = 32;
  localparam int FIELD_W     = ENTRY_W + COUNT_W;
  localparam int LAG_W       = 16;
  localparam int DUE_W       = 32;
  localparam int BASE_W      = LAG_W + 3;
  localparam int SLOT_LOG2   = UNIT_CYCLES_LOG2 + SLOT_UNITS_LOG2;

  // due times are counted in units from the start of the next slot to extract,
  // plus one slot, so each slot taken lowers them by SLOT_UNITS
  localparam int SLOT_UNITS  = 1 << SLOT_UNITS_LOG2;
  localparam int DUE_BEHIND  = SLOT_UNITS;

  // run control
  logic init_q;
  logic run;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_q <= 1'b0;
    end else begin
      init_q <= 1'b1;
    end
  end

  assign init_done = init_q;
  assign run       = init_q && !bist_active;

  // declarations shared by the stages below
  logic                   take;
  logic [7:0]             slot_q;
  logic [LAG_W-1:0]       lag_q;
  logic                   lag_any_q;
  logic                   commit;
  logic                   issue;
  logic                   fill_now;
  logic [1:0][HALF_W-1:0] heads_rdata;
  logic [1:0]             store_room;
  logic [7:0]             store_next [2];
  logic [8:0]             store_free [2];
  logic [DESC_W-1:0]      store_rdata [2];
  logic                   pop;
  logic                   i2_valid_q;
  logic                   r_valid_q;
  logic                   c_valid_q;
  logic [7:0]             target;
  logic                   later_valid;
  logic [LANES:0]         out_lane;
  logic [DESC_W-1:0]      out_head;
  logic                   again_take;

  // slots reached by wall time and not yet taken
  logic                   slot_edge;
  logic [LAG_W-1:0]       lag_less;
  logic [LAG_W-1:0]       lag_more;
  logic [1:0]             phase_units;

  assign slot_edge   = (now[SLOT_LOG2-1:0] == '1);
  assign lag_less    = lag_q - 1'b1;
  assign lag_more    = (lag_q == '1) ? lag_q : lag_q + 1'b1;
  assign phase_units = 2'(now[SLOT_LOG2-1:UNIT_CYCLES_LOG2]) + 2'(now[UNIT_CYCLES_LOG2-1:0] != '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lag_q     <= '0;
      lag_any_q <= 1'b0;
    end else if (take) begin
      lag_q     <= slot_edge ? lag_q : lag_less;
      lag_any_q <= slot_edge || (lag_less != '0);
    end else if (slot_edge) begin
      lag_q     <= lag_more;
      lag_any_q <= 1'b1;
    end
  end

  // stage 0, lane arbiter
  logic [LANES-1:0]       grant;
  logic                   accept_open;
  logic                   accept;
  logic [BODY_W-1:0]      pick_body;
  logic [29:0]            pick_delay;
  logic                   i1_valid_q;
  logic                   i1_move;

  cal_arbiter #(
    .WIDTH (LANES)
  ) u_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (ins_valid),
    .urgent  (ins_urgent),
    .advance (lane_accept),
    .grant   (grant)
  );

  // stage 0 looks only at registers. The commit is certain while both stores
  // have an entry ready, and with a store full the stages may run one short.
  // An entry going round again comes first, and new descriptors wait while the
  // pointer is a lap or more behind, so that their lap count fits the entry.
  logic                   again_valid;
  logic                   lag_far;
  logic                   lane_open;
  logic                   lane_accept;

  assign again_valid = out_lane[LANES];
  assign lag_far     = (lag_q >= LAG_W'(SLOTS));
  assign accept_open = run && (!i1_valid_q || !i2_valid_q || !r_valid_q
                            || (!fill_now && (!c_valid_q || (store_room == 2'b11))));
  assign lane_open   = accept_open && !again_valid && !lag_far;
  assign again_take  = accept_open && again_valid;
  assign lane_accept = lane_open && (ins_valid != '0);
  assign accept      = again_take || lane_accept;
  assign ins_ready   = grant & {LANES{lane_open}};

  // a round again carries its slot and its laps less one in place of a delay
  always_comb begin
    pick_body  = '0;
    pick_delay = '0;
    if (again_valid) begin
      pick_body  = out_head[BODY_W-1:0];
      pick_delay = {2'b00, out_head[LINK_LSB +: 8], out_head[LAPS_LSB +: LAPS_W] - 1'b1};
    end else begin
      for (int l = 0; l < LANES; l++) begin
        pick_body  |= ins_desc[l][BODY_W-1:0] & {BODY_W{grant[l]}};
        pick_delay |= ins_delay[l] & {30{grant[l]}};
      end
    end
  end

  // stage 1, due time against the slot pointer
  logic [BODY_W-1:0]      i1_body_q;
  logic [29:0]            i1_delay_q;
  logic [BASE_W-1:0]      i1_base_q;
  logic                   i1_taken_q;
  logic                   i1_again_q;
  logic [BASE_W-1:0]      base;
  logic                   i1_clk;
  logic signed [DUE_W-1:0] i1_due;
  logic                   i2_move;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i1_valid_q <= 1'b0;
    end else begin
      i1_valid_q <= accept || (i1_valid_q && !i1_move);
    end
  end

  clock_gate u_i1_gate (
    .clk     (clk),
    .enable  (accept),
    .test_en (scan_en),
    .gclk    (i1_clk)
  );

  // the slots waiting to be taken and the phase, as units
  assign base = BASE_W'({lag_q, {SLOT_UNITS_LOG2{1'b0}}}) + BASE_W'(phase_units);

  // takes during stages 0 and 1 are counted and allowed for in stage 2, so a
  // take drives no wide select
  always_ff @(posedge i1_clk) begin
    i1_body_q  <= pick_body;
    i1_delay_q <= pick_delay;
    i1_base_q  <= base;
    i1_taken_q <= take;
    i1_again_q <= again_valid;
  end

  assign i1_due  = DUE_W'(i1_delay_q) + DUE_W'(i1_base_q);
  assign i1_move = run && i1_valid_q && (!i2_valid_q || i2_move);

  // stage 2, target slot
  logic [BODY_W-1:0]      i2_body_q;
  logic signed [DUE_W-1:0] i2_due_q;
  logic [1:0]             i2_taken_q;
  logic                   i2_again_q;
  logic                   i2_clk;
  logic                   i2_behind;
  logic [7:0]             i2_ahead;
  logic [7:0]             i2_slot;
  logic                   r_move;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      i2_valid_q <= 1'b0;
    end else begin
      i2_valid_q <= i1_move || (i2_valid_q && !i2_move);
    end
  end

  clock_gate u_i2_gate (
    .clk     (clk),
    .enable  (i1_move),
    .test_en (scan_en),
    .gclk    (i2_clk)
  );

  always_ff @(posedge i2_clk) begin
    i2_body_q  <= i1_body_q;
    i2_due_q   <= i1_again_q ? DUE_W'(i1_delay_q) : i1_due;
    i2_taken_q <= 2'(i1_taken_q) + 2'(take);
    i2_again_q <= i1_again_q;
  end

  // The due time counts from the pointer as it stood in stage 0. Its distance
  // in slots is split into the slot and the laps, whose count stage 3 forms.
  // A round again keeps its slot, and its distance is taken from the pointer
  // as it stands.
  assign i2_behind = !i2_again_q && (i2_due_q <= $signed(DUE_W'(DUE_BEHIND)) + $signed(DUE_W'({i2_taken_q, 1'b0})));

  always_comb begin
    if (i2_again_q) begin
      i2_ahead = i2_due_q[LAPS_W +: 8] - slot_q;
      i2_slot  = i2_due_q[LAPS_W +: 8];
    end else if (i2_behind) begin
      i2_ahead = 8'd0;
      i2_slot  = slot_q;
    end else begin
      i2_ahead = i2_due_q[8:1] - 8'(!i2_due_q[0]) - 8'(i2_taken_q);
      i2_slot  = (slot_q - 8'(i2_taken_q) - 8'(!i2_due_q[0])) + i2_due_q[8:1];
    end
  end

  assign i2_move = run && i2_valid_q && (!r_valid_q || r_move);

  // stage 3, head read and remaining delay
  logic [BODY_W-1:0]      r_body_q;
  logic [30:0]            r_due_q;
  logic [1:0]             r_taken_q;
  logic                   r_again_q;
  logic                   r_behind_q;
  logic [7:0]             r_slot_q;
  logic [7:0]             r_ahead_q;
  logic                   r_clk;
  // verilator lint_off UNUSEDSIGNAL
  logic [29:0]            r_distance;
  // verilator lint_on UNUSEDSIGNAL
  logic [LAPS_W-1:0]      r_laps;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      r_valid_q <= 1'b0;
    end else begin
      r_valid_q <= i2_move || (r_valid_q && !r_move);
    end
  end

  clock_gate u_r_gate (
    .clk     (clk),
    .enable  (i2_move),
    .test_en (scan_en),
    .gclk    (r_clk)
  );

  // A take in this stage is counted with the earlier ones. An entry at whole
  // laps whose slot it takes then holds 255 and one lap fewer, and keeps its
  // slot.
  always_ff @(posedge r_clk) begin
    r_body_q   <= i2_body_q;
    r_due_q    <= i2_due_q[30:0];
    r_taken_q  <= i2_taken_q + 2'(take);
    r_again_q  <= i2_again_q;
    r_behind_q <= i2_behind;
    r_slot_q   <= i2_slot;
    r_ahead_q  <= (take && !i2_behind) ? i2_ahead - 1'b1 : i2_ahead;
  end

  // whole laps of the distance in slots, from the pointer after a take in
  // stage 2. The lanes defer by at most 536,838,144 units and the lag stays
  // under a lap, so the count fits.
  assign r_distance = r_due_q[30:1] - 30'(!r_due_q[0]) - 30'(r_taken_q);
  assign r_laps     = r_again_q ? r_due_q[LAPS_W-1:0] : r_behind_q ? '0 : r_distance[8 +: LAPS_W];

  // the prefetch read of the heads SRAM goes ahead of an insertion
  assign r_move = run && r_valid_q && !fill_now && (!c_valid_q || commit);

  // stage 4, commit into the slot list
  logic [BODY_W-1:0]      c_body_q;
  logic [LAPS_W-1:0]      c_laps_q;
  logic [7:0]             c_slot_q;
  logic                   c_at_next_q;
  logic                   c_later_valid_q;
  logic                   c_fresh_q;
  logic [FIELD_W-1:0]     c_hold_q;
  logic                   c_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c_valid_q <= 1'b0;
      c_fresh_q <= 1'b0;
    end else begin
      c_valid_q <= r_move || (c_valid_q && !commit);
      c_fresh_q <= r_move;
    end
  end

  clock_gate u_c_gate (
    .clk     (clk),
    .enable  (r_move),
    .test_en (scan_en),
    .gclk    (c_clk)
  );

  always_ff @(posedge c_clk) begin
    c_body_q         <= r_body_q;
    c_laps_q         <= r_laps;
    c_slot_q         <= r_slot_q;
    c_at_next_q      <= (r_ahead_q == '0) || (take && (r_ahead_q == 8'd1));
    c_later_valid_q  <= later_valid || (commit && (target == r_slot_q));
  end

  // a taken slot gives way to the next one
  logic                   at_next;
  logic                   target_valid;
  logic                   next_valid_q;
  logic                   following_valid;
  logic                   last_valid_q;
  logic [6:0]             last_word_q;
  logic                   last_high_q;
  logic [FIELD_W-1:0]     last_half_q;
  logic [1:0][FIELD_W-1:0] pf0_q;
  logic [1:0][FIELD_W-1:0] pf1_q;

  assign at_next      = c_at_next_q;
  assign target       = at_next ? slot_q : c_slot_q;
  assign target_valid = at_next ? next_valid_q : c_later_valid_q;

  // head before this insertion, from the prefetch for the next slot, else
  // from the SRAM word read a cycle ago with the commit it missed, else from
  // the held copy
  logic                   last_hit;
  logic [FIELD_W-1:0]     fresh_half;
  logic [FIELD_W-1:0]     settled_half;
  logic [FIELD_W-1:0]     next_half;
  logic [FIELD_W-1:0]     known_half;
  logic                   use_fresh;
  logic [ENTRY_W-1:0]     old_head;
  logic [COUNT_W-1:0]     fresh_count_up;
  logic [COUNT_W-1:0]     known_count_up;
  logic [COUNT_W-1:0]     new_count;
  logic [ENTRY_W-1:0]     link;
  logic                   store_pick;
  logic [ENTRY_W-1:0]     new_head;
  logic [FIELD_W-1:0]     new_half;
  logic [DESC_W-1:0]      new_entry;

  assign last_hit     = last_valid_q && (last_word_q == c_slot_q[7:1]) && (last_high_q == c_slot_q[0]);
  assign fresh_half   = heads_rdata[c_slot_q[0]][FIELD_W-1:0];
  assign settled_half = last_hit ? last_half_q : fresh_half;
  assign next_half    = pf0_q[slot_q[0]];
  assign known_half   = at_next ? next_half : c_fresh_q ? last_half_q : c_hold_q;
  assign use_fresh    = !at_next && c_fresh_q && !last_hit;
  assign old_head     = use_fresh ? fresh_half[ENTRY_W-1:0] : known_half[ENTRY_W-1:0];

  // count plus one is formed on each source so the SRAM path stays short
  assign fresh_count_up = fresh_half[ENTRY_W +: COUNT_W] + 1'b1;
  assign known_count_up = known_half[ENTRY_W +: COUNT_W] + 1'b1;
  assign new_count      = !target_valid ? COUNT_W'(1) : use_fresh ? fresh_count_up : known_count_up;
  assign link           = target_valid ? old_head : '0;
  assign new_head       = {store_pick, store_next[store_pick]};
  assign new_half       = {new_count, new_head};
  assign new_entry      = {c_laps_q, link, c_body_q};

  always_ff @(posedge clk) begin
    if (c_fresh_q && !commit) begin
      c_hold_q <= settled_half;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid_q <= 1'b0;
    end else begin
      last_valid_q <= commit;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      last_word_q <= target[7:1];
      last_high_q <= target[0];
      last_half_q <= new_half;
    end
  end

  // list walk
  logic [COUNT_W-1:0]     walk_left_q;
  logic                   walk_active_q;
  logic                   walk_last_q;
  logic                   out_room_q;
  logic [2:0]             out_after;
  logic [ENTRY_W-1:0]     walk_addr_q;
  logic                   link_live_q;
  logic                   read_pending_q;
  logic [ENTRY_W-1:0]     read_entry_q;
  logic [DESC_W-1:0]      arriving;
  logic [ENTRY_W-1:0]     walk_next;
  logic                   walk_store;
  logic [1:0]             out_count;
  logic                   out_again_held;
  logic                   walk_free;
  logic                   take_forward;
  logic [COUNT_W-1:0]     take_count;
  logic [ENTRY_W-1:0]     take_head;

  assign arriving   = read_entry_q[ENTRY_W-1] ? store_rdata[1] : store_rdata[0];
  assign walk_next  = link_live_q ? arriving[LINK_LSB +: LINK_W] : walk_addr_q;
  assign walk_store = walk_next[ENTRY_W-1];

  assign issue     = run && walk_active_q && out_room_q;
  assign walk_free = !walk_active_q || (walk_last_q && issue);

  assign take_forward = commit && (target == slot_q);
  assign take_count   = take_forward ? new_count : next_valid_q ? next_half[ENTRY_W +: COUNT_W] : '0;
  assign take_head    = take_forward ? new_head : next_half[ENTRY_W-1:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_left_q    <= '0;
      walk_active_q  <= 1'b0;
      walk_last_q    <= 1'b0;
      link_live_q    <= 1'b0;
      read_pending_q <= 1'b0;
    end else begin
      if (take) begin
        walk_left_q   <= take_count;
        walk_active_q <= take_forward || next_valid_q;
        walk_last_q   <= take_forward ? !next_valid_q : next_valid_q && (next_half[ENTRY_W +: COUNT_W] == COUNT_W'(1));
      end else if (issue) begin
        walk_left_q   <= walk_left_q - 1'b1;
        walk_active_q <= !walk_last_q;
        walk_last_q   <= (walk_left_q == COUNT_W'(2));
      end
      link_live_q    <= issue && !walk_last_q;
      read_pending_q <= issue;
    end
  end

  // three output places cover the read in flight, so the walk looks at
  // ext_ready only through this register
  assign out_after = 3'(out_count) - 3'(pop) + 3'(read_pending_q) + 3'(issue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_room_q <= 1'b1;
    end else begin
      out_room_q <= (out_after <= 3'd2);
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      walk_addr_q <= take_head;
    end else if (link_live_q && !issue) begin
      walk_addr_q <= walk_next;
    end
  end

  // the pointer has moved past the walked slot
  logic [7:0]             read_slot_q;

  always_ff @(posedge clk) begin
    if (issue) begin
      read_entry_q <= walk_next;
      read_slot_q  <= slot_q - 1'b1;
    end
  end

  // insertion into the store that the walk leaves alone
  logic                   walk_known;
  logic                   prefer_upper;
  logic [1:0]             walk_read;
  logic [1:0]             store_write;

  assign walk_known   = !link_live_q;
  assign prefer_upper = (store_free[1] > store_free[0]);

  assign commit = run && c_valid_q && (
                    (store_room == 2'b11)
                 || (!issue && (store_room != 2'b00))
                 || (issue && walk_known && store_room[!walk_addr_q[ENTRY_W-1]]));

  always_comb begin
    if (issue) begin
      store_pick = !walk_store;
    end else if (store_room == 2'b11) begin
      store_pick = prefer_upper;
    end else begin
      store_pick = store_room[1];
    end
  end

  for (genvar k = 0; k < 2; k++) begin : g_store
    logic [7:0] address;

    assign walk_read[k]   = issue && (walk_store == 1'(k));
    assign store_write[k] = commit && (store_pick == 1'(k));
    assign address        = walk_read[k] ? walk_next[7:0] : store_next[k];

    cal_free_list u_free (
      .clk           (clk),
      .rst_n         (rst_n),
      .scan_en       (scan_en),
      .take          (store_write[k]),
      .release_en    (walk_read[k]),
      .release_entry (walk_next[7:0]),
      .next_valid    (store_room[k]),
      .next_entry    (store_next[k]),
      .free_count    (store_free[k])
    );

    sram_sp_256x128 u_store (
      .clk         (clk),
      .rst_n       (rst_n),
      .scan_en     (scan_en),
      .ce          (walk_read[k] || store_write[k]),
      .we          (store_write[k]),
      .addr        (address),
      .wdata       (new_entry),
      .rdata       (store_rdata[k]),
      .bist_active (bist_active),
      .bist_valid  (bist_valid),
      .bist_write  (bist_write),
      .bist_addr   (bist_addr),
      .bist_data   (bist_data),
      .bist_fail   (bist_fail[1 + k])
    );
  end

  // slot pointer and prefetched head words
  logic                   pipe_hold;
  logic                   fill_pending_q;
  logic                   fill_arrive_q;
  logic [6:0]             pf1_word;
  logic [1:0][FIELD_W-1:0] fill_word;
  logic [1:0][FIELD_W-1:0] pf1_base;
  logic                   pf0_hit;
  logic                   pf1_hit;
  logic [1:0][FIELD_W-1:0] pf0_new;
  logic [1:0][FIELD_W-1:0] pf1_new;
  logic                   shift;
  logic                   pf0_clk;
  logic                   pf1_clk;

  // no take while an insertion waits, so the slot distances it holds stay
  // true. Every wait starts at the commit or at a prefetch read.
  // An insertion in stage 3 whose slot is the next to be taken also holds the
  // take for that cycle, so that it joins the list at its commit rather than
  // lose its slot.
  assign pipe_hold = (c_valid_q && !commit) || (r_valid_q && fill_now)
                  || (r_valid_q && (r_ahead_q == '0) && !r_behind_q);

  // No take while the output queue holds an entry going round again. One that
  // waited there for a whole lap behind a stalled lane would otherwise find its
  // slot taken again and come out a lap late.
  assign take = run && walk_free && lag_any_q && !pipe_hold && !out_again_held;

  // the valid flop of the next slot, kept in a register with this cycle's
  // commit and take applied
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_q       <= '0;
      next_valid_q <= 1'b0;
    end else if (take) begin
      slot_q       <= slot_q + 1'b1;
      next_valid_q <= following_valid || (commit && (target == slot_q + 1'b1));
    end else begin
      next_valid_q <= next_valid_q || (commit && (target == slot_q));
    end
  end

  assign pf1_word = slot_q[7:1] + 1'b1;
  assign fill_now = run && fill_pending_q;
  assign shift    = take && slot_q[0];
  assign pf0_hit  = commit && (target[7:1] == slot_q[7:1]);
  assign pf1_hit  = commit && (target[7:1] == pf1_word);

  always_comb begin
    fill_word[0] = heads_rdata[0][FIELD_W-1:0];
    fill_word[1] = heads_rdata[1][FIELD_W-1:0];
    if (last_valid_q && (last_word_q == pf1_word)) begin
      fill_word[last_high_q] = last_half_q;
    end
  end

  assign pf1_base = fill_arrive_q ? fill_word : pf1_q;

  always_comb begin
    pf0_new = pf0_q;
    pf1_new = pf1_base;
    if (pf0_hit) begin
      pf0_new[target[0]] = new_half;
    end
    if (pf1_hit) begin
      pf1_new[target[0]] = new_half;
    end
  end

  clock_gate u_pf0_gate (
    .clk     (clk),
    .enable  (pf0_hit || shift),
    .test_en (scan_en),
    .gclk    (pf0_clk)
  );

  clock_gate u_pf1_gate (
    .clk     (clk),
    .enable  (pf1_hit || fill_arrive_q),
    .test_en (scan_en),
    .gclk    (pf1_clk)
  );

  always_ff @(posedge pf0_clk) begin
    pf0_q <= shift ? pf1_new : pf0_new;
  end

  always_ff @(posedge pf1_clk) begin
    pf1_q <= pf1_new;
  end

  // the refill is read the cycle after a shift and lands two cycles after it,
  // which is the earliest the next shift can come, so a take never waits for
  // it. After reset every slot is invalid, so the prefetch needs no first read.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_pending_q <= 1'b0;
      fill_arrive_q  <= 1'b0;
    end else begin
      if (shift) begin
        fill_pending_q <= 1'b1;
      end else if (fill_now) begin
        fill_pending_q <= 1'b0;
      end
      fill_arrive_q <= fill_now;
    end
  end

  // slot valid flops
  cal_slot_valid u_slot_valid (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .set_en      (commit),
    .set_slot    (target),
    .clear_en    (take),
    .clear_slot  (slot_q),
    .read_slot_a (r_slot_q),
    .read_a      (later_valid),
    .read_slot_b (slot_q + 1'b1),
    .read_b      (following_valid)
  );

  // slot heads SRAM
  sram_2p_128x64 u_heads (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .ren         (fill_now || r_move),
    .raddr       (fill_now ? pf1_word : r_slot_q[7:1]),
    .rdata       (heads_rdata),
    .wen         (commit),
    .waddr       (target[7:1]),
    .wdata       ({2{HALF_W'(new_half)}}),
    .wmask       (target[0] ? {{HALF_W{1'b1}}, {HALF_W{1'b0}}} : {{HALF_W{1'b0}}, {HALF_W{1'b1}}}),
    .bist_active (bist_active),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_fail   (bist_fail[0])
  );

  // output to the lanes, or round again with the walked slot in the link's place
  logic                   arriving_again;

  assign arriving_again = (arriving[LAPS_LSB +: LAPS_W] != '0);

  cal_out_queue #(
    .LANES (LANES)
  ) u_out (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .push       (read_pending_q),
    .push_desc  ({arriving[DESC_W-1:LINK_LSB+8], read_slot_q, arriving[BODY_W-1:0]}),
    .push_again (arriving_again),
    .head_lane  (out_lane),
    .head_desc  (out_head),
    .pop        (pop),
    .count      (out_count),
    .again_held (out_again_held)
  );

  assign ext_desc  = out_head;
  assign ext_valid = out_lane[LANES-1:0] & {LANES{!bist_active}};
  assign pop       = ((ext_valid & ext_ready) != '0) || again_take;

  // occupancy, a cycle behind the store
  logic [9:0] used_q;
  logic [9:0] used_up;
  logic [9:0] used_down;

  assign used_up   = used_q + 1'b1;
  assign used_down = used_q - 1'b1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      used_q <= '0;
    end else if (last_valid_q && !read_pending_q) begin
      used_q <= used_up;
    end else if (read_pending_q && !last_valid_q) begin
      used_q <= used_down;
    end
  end

  assign used = used_q;

`ifndef SYNTHESIS
  // A random start holds any state until the first reset, so the checks wait for one. The units' reset copies
  // start at random values of their own, so a reset at the first edge may not have reached the other units.
  bit first_edge = 1'b1;
  bit reset_seen = 1'b0;

  always @(posedge clk) begin
    first_edge <= 1'b0;
    if (rst_n === 1'b0 && !first_edge) begin
      reset_seen <= 1'b1;
    end
  end

  // the take waits for an insertion at distance zero, never for a round again
  always @(posedge clk) begin
    if (reset_seen && rst_n === 1'b1 && r_valid_q && r_again_q) begin
      assert (r_ahead_q != '0) else $error("shp_calendar: round again at distance zero");
    end
  end

  // a lap count cut to its field would release the entry laps early
  always @(posedge clk) begin
    if (reset_seen && rst_n === 1'b1 && r_move && !r_again_q && !r_behind_q) begin
      assert (r_distance[29:28] == 2'b00) else $error("shp_calendar: lap count beyond its field");
    end
  end
`endif

endmodule
