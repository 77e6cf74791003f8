module pipe_ingress_tb;
  import shp_pkg::*;

  // three lanes leave tunnels to drop; a run at four covers lane 3
  parameter  int LANES   = 3;
  localparam int SERVED  = ENDPOINTS_PER_LANE * LANES;
  localparam int KEEP_W  = TUNNEL_LSB + TUNNEL_W;
  localparam int LATENCY = 1;

  // ready needs room in a lane for the descriptor in the input register if it is that lane's, and two more
  localparam int ROOM_LIMIT = NEW_QUEUE_DEPTH - 2;

  logic                              clk;
  logic                              rst_n;
  logic                              init_done;
  logic                              bist_active;
  logic                              desc_valid;
  logic [DESC_W-1:0]                 desc_data;
  logic                              desc_ready;
  logic [LANES-1:0]                  lane_valid;
  logic [DESC_W-1:0]                 lane_desc;
  logic [LANES-1:0][NEW_COUNT_W-1:0] lane_count;
  logic [LANES-1:0]                  credit_return;
  logic [31:0]                       drop_count;
  logic [9:0]                        reserved;

  pipe_ingress #(
    .LANES (LANES)
  ) dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .init_done     (init_done),
    .bist_active   (bist_active),
    .desc_valid    (desc_valid),
    .desc_data     (desc_data),
    .desc_ready    (desc_ready),
    .lane_valid    (lane_valid),
    .lane_desc     (lane_desc),
    .lane_count    (lane_count),
    .credit_return (credit_return),
    .drop_count    (drop_count),
    .reserved      (reserved)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // stimulus knobs
  int  valid_pct;
  int  drain_pct;
  int  credit_pct;
  int  drop_pct;
  int  stream_lane;
  int  stalled_lane;
  bit  source_on;

  // Each lane's new queue is modelled by its count. Descriptors still expected at a lane are kept
  // in keyed stores, with the lane in the upper bits and the sequence below.
  logic [KEEP_W-1:0] expected [int];
  int       sent_at [int];
  int       head [LANES];
  int       tail [LANES];
  int       queued [LANES];
  bit       drain [LANES];
  int       held [LANES];
  int       key;
  logic [KEEP_W-1:0] front;
  int       latency;
  int       cycle;
  int       errors;
  int       accepted;
  int       delivered;
  int       dropped;
  int       returned;
  int       model_reserved;
  int       model_drops;
  int       credit_pending;
  bit       in_register;
  int       in_lane;
  bit       next_in_register;
  int       next_in_lane;
  bit       reset_seen;
  bit       init_before;
  bit       bist_before;
  bit       port_taken;
  int       least_latency;
  int       most_latency;
  int       most_reserved;
  int       most_queued;
  int       full_writes;
  int       blocked_transfers;
  realtime  last_edge;

  // desc_ready against the rule of the specification, one cycle later
  bit       ready_known;
  bit       ready_expected;
  bit       room;
  bit       reserve_room;
  int       counted;
  string    ready_note;
  int       outstanding;
  int       most_outstanding;
  int       ready_rises_at_511;
  int       low_for_room;
  int       high_at_limit;
  bit       credit_once;

  function automatic logic [DESC_W-1:0] make_desc(input bit unserved, input int lane);
    logic [DESC_W-1:0] d;
    int                tunnel;
    d = {$urandom, $urandom, $urandom, $urandom};
    d[DESC_W-1:KEEP_W] = '0;
    d[LENGTH_LSB +: LENGTH_W] = LENGTH_W'(1 + ($urandom % 16383));
    if (unserved && SERVED < 2048) begin
      tunnel = SERVED + ($urandom % (2048 - SERVED));
    end else if (lane >= 0) begin
      tunnel = LANES * ($urandom % ENDPOINTS_PER_LANE) + lane;
    end else begin
      tunnel = $urandom % SERVED;
    end
    d[TUNNEL_LSB +: TUNNEL_W] = TUNNEL_W'(tunnel);
    return d;
  endfunction

  function automatic bit chance(input int pct);
    return ($urandom % 100) < pct;
  endfunction

  // outputs that are registers, or decoded from registers alone, change only at the clock edge
  always @(desc_ready or lane_valid or lane_desc or reserved or drop_count) begin
    if (($realtime != last_edge) && (cycle > 0)) begin
      $error("a registered output changed away from the clock edge");
      errors++;
    end
  end

  always @(posedge clk) begin
    last_edge  = $realtime;
    port_taken = desc_valid && desc_ready;
    cycle++;

    // ready as the rule gave it from the last cycle
    if (ready_known && (desc_ready !== ready_expected)) begin
      if (desc_ready) begin
        $error("cycle %0d: ready high against the rule, %s", cycle, ready_note);
      end else begin
        $error("cycle %0d: ready low without cause, %s", cycle, ready_note);
      end
      errors++;
    end

    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        head[l]   = tail[l];
        held[l]   = 0;
        queued[l] = 0;
      end
      outstanding    = 0;
      model_reserved = 0;
      model_drops    = 0;
      credit_pending = 0;
      in_register    = 1'b0;
      in_lane        = -1;
      ready_expected = 1'b0;
      ready_known    = 1'b1;
      if (reset_seen && (desc_ready || (lane_valid != '0))) begin
        $error("ready or lane valid during reset");
        errors++;
      end
    end else begin
      // status registers against the model
      if (reserved != 10'(model_reserved)) begin
        $error("cycle %0d: reserved %0d, model %0d", cycle, reserved, model_reserved);
        errors++;
      end
      if (drop_count != 32'(model_drops)) begin
        $error("cycle %0d: drop count %0d, model %0d", cycle, drop_count, model_drops);
        errors++;
      end
      if (reserved > 10'(CAL_ENTRIES)) begin
        $error("cycle %0d: %0d reservations in use", cycle, reserved);
        errors++;
      end
      if (int'(reserved) > most_reserved) begin
        most_reserved = int'(reserved);
      end

      // The next ready: every lane has room for the input register's descriptor if it is that lane's and for two
      // more, a reservation is left beside the input register and the one a high ready can still admit, the
      // sweep is done and no memory test runs.
      room       = 1'b1;
      ready_note = "lanes hold";
      for (int l = 0; l < LANES; l++) begin
        if (queued[l] + int'(in_register && (in_lane == l)) > ROOM_LIMIT) begin
          room = 1'b0;
        end
        ready_note = $sformatf("%s %0d", ready_note, queued[l]);
      end
      counted        = model_reserved + int'(in_register) + int'(desc_ready);
      reserve_room   = (counted <= CAL_ENTRIES - 1);
      ready_expected = room && reserve_room && init_done && !bist_active;
      ready_note     = $sformatf("%s, input register %0s, %0d reservations counted, init_done %0b, bist_active %0b",
                                 ready_note, !in_register ? "empty" : ((in_lane < 0) ? "dropped" :
                                 $sformatf("lane %0d", in_lane)), counted, init_done, bist_active);
      if (!room && reserve_room && init_done && !bist_active) begin
        low_for_room++;
      end
      if (ready_expected) begin
        for (int l = 0; l < LANES; l++) begin
          if (queued[l] + int'(in_register && (in_lane == l)) == ROOM_LIMIT) begin
            high_at_limit++;
          end
        end
      end
      if (ready_expected && (counted == CAL_ENTRIES - 1)) begin
        ready_rises_at_511++;
      end

      // the input register's descriptor holds a reservation from this edge
      model_reserved += int'(in_register && (in_lane >= 0)) - credit_pending;
      credit_pending  = $countones(credit_return);
      model_drops    += int'(in_register && (in_lane < 0));

      // port transfer into the input register
      next_in_register = 1'b0;
      next_in_lane     = -1;
      if (desc_valid && desc_ready) begin
        if (!init_before || bist_before) begin
          blocked_transfers++;
        end
        next_in_register = 1'b1;
        if (int'(desc_data[TUNNEL_LSB +: TUNNEL_W]) >= SERVED) begin
          dropped++;
        end else begin
          accepted++;
          outstanding++;
          if (outstanding > most_outstanding) begin
            most_outstanding = outstanding;
          end
          if (outstanding > CAL_ENTRIES) begin
            $error("cycle %0d: descriptor taken with %0d reservations already in use", cycle, outstanding - 1);
            errors++;
          end
          next_in_lane  = int'(desc_data[TUNNEL_LSB +: TUNNEL_W]) % LANES;
          key           = (next_in_lane << 24) | tail[next_in_lane]++;
          expected[key] = desc_data[KEEP_W-1:0];
          sent_at[key]  = cycle;
        end
      end

      // lane side: the lanes take from their queues first, then the write lands
      if ((lane_valid & (lane_valid - 1'b1)) != '0) begin
        $error("cycle %0d: lane valid %b is not one-hot", cycle, lane_valid);
        errors++;
      end
      for (int l = 0; l < LANES; l++) begin
        if (lane_valid[l] && (queued[l] >= NEW_QUEUE_DEPTH)) begin
          $error("cycle %0d: lane %0d written with its new queue full", cycle, l);
          errors++;
          full_writes++;
        end
        if (drain[l] && (queued[l] > 0)) begin
          queued[l]--;
          held[l]++;
        end
        if (lane_valid[l]) begin
          if (head[l] == tail[l]) begin
            $error("cycle %0d: lane %0d got an unexpected descriptor", cycle, l);
            errors++;
          end else begin
            key     = (l << 24) | head[l]++;
            front   = expected[key];
            latency = cycle - sent_at[key];
            expected.delete(key);
            sent_at.delete(key);
            if (lane_desc != {{(DESC_W - KEEP_W){1'b0}}, front}) begin
              $error("cycle %0d: lane %0d got %h, expected %h", cycle, l, lane_desc, front);
              errors++;
            end
            if (latency < least_latency) begin
              least_latency = latency;
            end
            if (latency > most_latency) begin
              most_latency = latency;
            end
          end
          delivered++;
          queued[l]++;
          if (queued[l] > most_queued) begin
            most_queued = queued[l];
          end
        end
      end

      in_register = next_in_register;
      in_lane     = next_in_lane;
    end

    reset_seen  = !rst_n;
    init_before = init_done;
    bist_before = bist_active;
  end

  // stimulus, applied between edges; valid is held with its data until taken
  always @(negedge clk) begin
    if (!rst_n || !desc_valid || port_taken) begin
      desc_valid = source_on && chance(valid_pct);
      desc_data  = make_desc(chance(drop_pct), stream_lane);
    end
    for (int l = 0; l < LANES; l++) begin
      drain[l]         = (l != stalled_lane) && chance(drain_pct);
      lane_count[l]    = NEW_COUNT_W'(queued[l]);
      credit_return[l] = 1'b0;
      if (rst_n && (held[l] > 0) && (chance(credit_pct) || credit_once)) begin
        credit_return[l] = 1'b1;
        credit_once      = 1'b0;
        held[l]--;
        returned++;
        outstanding--;
      end
    end
  end

  task automatic run(input int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // every lane drained and every reservation handed back
  task automatic settle();
    int busy;
    source_on    = 1'b0;
    drain_pct    = 100;
    credit_pct   = 100;
    stalled_lane = -1;
    for (int n = 0; n < 1000; n++) begin
      busy = int'(desc_valid) + int'(in_register) + credit_pending;
      for (int l = 0; l < LANES; l++) begin
        busy += queued[l] + held[l];
      end
      if (busy == 0) break;
      run(1);
    end
    run(10);
  endtask

  initial begin
    rst_n         = 1'b0;
    init_done     = 1'b0;
    bist_active   = 1'b0;
    desc_valid    = 1'b0;
    desc_data     = '0;
    lane_count    = '0;
    credit_return = '0;
    valid_pct     = 90;
    drain_pct     = 100;
    credit_pct    = 0;
    drop_pct      = 0;
    stream_lane   = -1;
    stalled_lane  = -1;
    source_on     = 1'b1;
    errors        = 0;
    least_latency = 1000;
    most_latency  = 0;
    ready_known   = 1'b0;
    in_lane       = -1;
    most_outstanding   = 0;
    ready_rises_at_511 = 0;
    credit_once        = 1'b0;

    // reset and sweep: the source keeps offering, nothing may be taken
    run(6);
    @(negedge clk);
    rst_n = 1'b1;
    run(30);
    if (accepted + dropped != 0) begin
      $error("descriptor taken before the sweep ended");
      errors++;
    end

    // the first cycle of ready takes a descriptor
    @(negedge clk);
    init_done = 1'b1;
    valid_pct = 100;
    run(4);
    if (accepted == 0) begin
      $error("no descriptor taken after the sweep");
      errors++;
    end
    settle();
    $display("sweep: %0d taken", accepted);

    // random traffic with drops, lane stalls and returns
    source_on  = 1'b1;
    valid_pct  = 80;
    drain_pct  = 60;
    credit_pct = 30;
    drop_pct   = 15;
    run(4000);
    settle();
    $display("random: %0d taken, %0d dropped, %0d delivered", accepted, dropped, delivered);

    // lanes that drain slowly, so ready falls for room
    source_on  = 1'b1;
    valid_pct  = 95;
    drain_pct  = 30;
    credit_pct = 40;
    drop_pct   = 5;
    run(3000);
    settle();
    $display("slow lanes: ready low for room alone in %0d cycles, high with a lane at the limit %0d times", low_for_room,
             high_at_limit);

    // one lane stops taking while the others drain
    for (int turn = 0; turn < 2 * LANES; turn++) begin
      source_on    = 1'b1;
      valid_pct    = 100;
      drain_pct    = 80;
      stalled_lane = turn % LANES;
      run(150);
      stalled_lane = -1;
      run(50);
    end
    settle();

    // A stream of one lane into a queue that is never drained must fill it to exactly seven places.
    begin
      int taken_before;

      taken_before = accepted;
      source_on    = 1'b1;
      valid_pct    = 100;
      drop_pct     = 0;
      stream_lane  = 1;
      stalled_lane = 1;
      run(60);
      if ((queued[1] != NEW_QUEUE_DEPTH) || (accepted - taken_before != NEW_QUEUE_DEPTH) || desc_ready) begin
        $error("one lane's stream: lane 1 holds %0d, %0d taken, ready %0b", queued[1], accepted - taken_before,
               desc_ready);
        errors++;
      end
      $display("one lane's stream: lane 1 holds %0d of %0d, ready %0b", queued[1], NEW_QUEUE_DEPTH, desc_ready);
      stream_lane = -1;
      settle();
    end

    // memory test in mid traffic
    source_on  = 1'b1;
    drain_pct  = 70;
    credit_pct = 40;
    drop_pct   = 15;
    run(200);
    @(negedge clk);
    bist_active = 1'b1;
    run(60);
    @(negedge clk);
    bist_active = 1'b0;
    run(300);
    settle();

    // reservations run out while the lanes keep every descriptor
    source_on  = 1'b1;
    valid_pct  = 100;
    drain_pct  = 100;
    credit_pct = 0;
    drop_pct   = 0;
    run(800);
    if ((reserved != 10'(CAL_ENTRIES)) || desc_ready) begin
      $error("reservations: %0d in use after a full-rate stream, ready %0b", reserved, desc_ready);
      errors++;
    end
    $display("reservations: %0d in use, ready low", reserved);

    // One return while ready is low and a descriptor waits at the port leaves 511 in use with the
    // input register empty, so ready must rise and take the 512th, and only that one.
    for (int turn = 0; turn < 3; turn++) begin
      int taken_before;
      int rises_before;
      run(20);
      taken_before = accepted;
      rises_before = ready_rises_at_511;
      @(negedge clk);
      credit_once = 1'b1;
      run(10);
      if ((accepted != taken_before + 1) || (reserved != 10'(CAL_ENTRIES)) || desc_ready ||
          (ready_rises_at_511 != rises_before + 1)) begin
        $error("one return after a pause: %0d taken, %0d in use, ready %0b", accepted - taken_before, reserved,
               desc_ready);
        errors++;
      end
    end
    $display("reservations: the 512th taken after a pause, %0d times ready rose with 511 counted", ready_rises_at_511);
    credit_pct = 2;
    run(300);
    credit_pct = 30;
    drop_pct   = 20;
    run(500);
    settle();

    // reset in mid traffic, then an access in the first cycle after it
    source_on  = 1'b1;
    valid_pct  = 90;
    drain_pct  = 50;
    credit_pct = 20;
    run(300);
    @(negedge clk);
    rst_n = 1'b0;
    run(4);
    @(negedge clk);
    rst_n     = 1'b1;
    valid_pct = 100;
    run(3);
    valid_pct = 80;
    run(1000);
    settle();

    // drained
    for (int l = 0; l < LANES; l++) begin
      if (head[l] != tail[l]) begin
        $error("lane %0d: %0d descriptors never delivered", l, tail[l] - head[l]);
        errors++;
      end
    end
    if ((reserved != 0) || (drop_count != 32'(model_drops)) || (model_drops == 0 && SERVED < 2048)) begin
      $error("after drain: reserved %0d, drop count %0d of %0d", reserved, drop_count, model_drops);
      errors++;
    end
    if (blocked_transfers != 0) begin
      $error("%0d transfers while blocked", blocked_transfers);
      errors++;
    end
    if ((least_latency != LATENCY) || (most_latency != LATENCY)) begin
      $error("port to lane took %0d to %0d cycles, %0d expected", least_latency, most_latency, LATENCY);
      errors++;
    end
    if ((delivered < 3000) || (dropped < 300 && SERVED < 2048) || (most_reserved != CAL_ENTRIES) || (most_outstanding != CAL_ENTRIES) ||
        (returned < 3000) || (ready_rises_at_511 < 3) || (most_queued != NEW_QUEUE_DEPTH) || (low_for_room < 500) ||
        (high_at_limit < 500)) begin
      $error("coverage short: %0d delivered, %0d dropped, %0d most reserved, %0d returned, %0d rises at 511, %0d most queued, %0d low for room, %0d high at the limit",
             delivered, dropped, most_reserved, returned, ready_rises_at_511, most_queued, low_for_room,
             high_at_limit);
      errors++;
    end
    $display("total: %0d delivered, %0d dropped, %0d returned, most reserved %0d, most queued %0d, latency %0d",
             delivered, dropped, returned, most_reserved, most_queued, least_latency);
    $display("ready: low for room alone %0d cycles, high with a lane at the limit %0d, %0d writes into a full queue",
             low_for_room, high_at_limit, full_writes);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("BENCH FAIL");
    end
    $finish;
  end

endmodule
