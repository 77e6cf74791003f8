module pipe_ingress_tb;
  import shp_pkg::*;

  localparam int LANES   = 3;
  localparam int SERVED  = ENDPOINTS_PER_LANE * LANES;
  localparam int KEEP_W  = TUNNEL_LSB + TUNNEL_W;
  localparam int LATENCY = 2;

  logic                    clk;
  logic                    rst_n;
  logic                    init_done;
  logic                    bist_active;
  logic                    desc_valid;
  logic [DESC_W-1:0]       desc_data;
  logic                    desc_ready;
  logic [LANES-1:0]        lane_valid;
  logic [DESC_W-1:0]       lane_desc;
  logic [LANES-1:0]        lane_ready;
  logic [LANES-1:0]        credit_return;
  logic [31:0]             drop_count;
  logic [9:0]              reserved;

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
    .lane_ready    (lane_ready),
    .credit_return (credit_return),
    .drop_count    (drop_count),
    .reserved      (reserved)
  );

  initial clk = 1'b0;
  always #5 clk = ~clk;

  // stimulus knobs
  int  valid_pct;
  int  ready_pct;
  int  credit_pct;
  int  drop_pct;
  bit  source_on;

  // model
  // per-lane queues kept as keyed stores (lane in the upper bits, sequence below)
  logic [KEEP_W-1:0] expected [int];
  int       sent_at [int];
  int       head [LANES];
  int       tail [LANES];
  int       key;
  logic [KEEP_W-1:0] front;
  int       latency;
  int       held [LANES];
  int       cycle;
  int       errors;
  int       accepted;
  int       delivered;
  int       dropped;
  int       returned;
  int       model_reserved;
  int       model_drops;
  bit       take_pending;
  int       credit_pending;
  bit       drop_pending;
  bit       reset_seen;
  bit       bist_seen;
  bit       init_seen;
  bit       port_taken;
  int       least_latency;
  int       most_reserved;
  int       blocked_transfers;
  realtime  last_edge;

  // reservation rule: in use, the descriptor in the input register and, while ready is high, the
  // one that it can still admit, against 511
  int       outstanding;
  int       most_outstanding;
  int       skid_model;
  int       counted;
  bit       room_known;
  bit       ready_due;
  bit       in_register;
  bit       skid_in;
  int       skid_out;
  int       ready_rises_at_511;
  bit       credit_once;

  function automatic logic [DESC_W-1:0] make_desc(input bit unserved);
    logic [DESC_W-1:0] d;
    int                tunnel;
    d = {$urandom, $urandom, $urandom, $urandom};
    d[DESC_W-1:KEEP_W] = '0;
    d[LENGTH_LSB +: LENGTH_W] = LENGTH_W'(1 + ($urandom % 16383));
    tunnel = unserved ? SERVED + ($urandom % (2048 - SERVED)) : ($urandom % SERVED);
    d[TUNNEL_LSB +: TUNNEL_W] = TUNNEL_W'(tunnel);
    return d;
  endfunction

  function automatic bit chance(input int pct);
    return ($urandom % 100) < pct;
  endfunction

  // outputs that are registers change only at the clock edge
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

    if (!rst_n) begin
      for (int l = 0; l < LANES; l++) begin
        head[l] = tail[l];
        held[l] = 0;
      end
      outstanding    = 0;
      skid_model     = 0;
      room_known     = 1'b0;
      model_reserved = 0;
      model_drops    = 0;
      take_pending   = 1'b0;
      drop_pending   = 1'b0;
      credit_pending = 0;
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
      in_register     = take_pending || drop_pending;
      skid_in         = take_pending;
      model_reserved += int'(take_pending) - credit_pending;
      credit_pending  = $countones(credit_return);
      model_drops    += int'(drop_pending);
      take_pending    = 1'b0;
      drop_pending    = 1'b0;

      // ready must be low once reset, the memory test or a missing sweep has been seen
      if (desc_ready && (reset_seen || bist_seen || !init_seen)) begin
        $error("cycle %0d: ready while blocked", cycle);
        errors++;
      end

      // Ready follows the reservations counted in the last cycle. It must be high when they left
      // one free with the skid and the input register empty and nothing else holding it.
      if (room_known && desc_ready && (counted > CAL_ENTRIES - 1)) begin
        $error("cycle %0d: ready high with %0d reservations counted", cycle, counted);
        errors++;
      end
      if (room_known && ready_due && !desc_ready) begin
        $error("cycle %0d: ready low with %0d reservations counted and the input idle", cycle, counted);
        errors++;
      end
      if (room_known && ready_due && desc_ready && counted == CAL_ENTRIES - 1) begin
        ready_rises_at_511++;
      end
      counted    = int'(reserved) + int'(in_register) + int'(desc_ready);
      ready_due  = (counted <= CAL_ENTRIES - 1) && (skid_model == 0) && !in_register && init_done && !bist_active;
      room_known = 1'b1;

      // port transfer
      if (desc_valid && desc_ready) begin
        if (reset_seen || bist_seen || !init_seen) begin
          blocked_transfers++;
        end
        if (desc_data[TUNNEL_LSB +: TUNNEL_W] >= TUNNEL_W'(SERVED)) begin
          dropped++;
          drop_pending = 1'b1;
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
          take_pending = 1'b1;
          key           = int'(desc_data[TUNNEL_LSB +: TUNNEL_W]) % LANES;
          key           = (key << 24) | tail[key]++;
          expected[key] = desc_data[KEEP_W-1:0];
          sent_at[key]  = cycle;
        end
      end

      // lane side
      if ((lane_valid & (lane_valid - 1'b1)) != '0) begin
        $error("cycle %0d: lane valid %b is not one-hot", cycle, lane_valid);
        errors++;
      end
      skid_out = 0;
      for (int l = 0; l < LANES; l++) begin
        if (lane_valid[l] && lane_ready[l]) begin
          skid_out++;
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
            if (latency < LATENCY) begin
              $error("cycle %0d: descriptor arrived after %0d cycles", cycle, latency);
              errors++;
            end
          end
          delivered++;
          held[l]++;
        end
      end
      skid_model += int'(skid_in) - skid_out;
    end

    reset_seen = !rst_n;
    bist_seen  = bist_active;
    init_seen  = init_done;
  end

  // stimulus, applied between edges; valid is held with its data until taken
  always @(negedge clk) begin
    if (!rst_n || !desc_valid || port_taken) begin
      desc_valid = source_on && chance(valid_pct);
      desc_data  = make_desc(chance(drop_pct));
    end
    for (int l = 0; l < LANES; l++) begin
      lane_ready[l]    = chance(ready_pct);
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

  task automatic settle();
    source_on  = 1'b0;
    ready_pct  = 100;
    credit_pct = 100;
    run(40);
  endtask

  initial begin
    rst_n       = 1'b0;
    init_done   = 1'b0;
    bist_active = 1'b0;
    desc_valid  = 1'b0;
    desc_data   = '0;
    lane_ready  = '0;
    credit_return = '0;
    valid_pct   = 90;
    ready_pct   = 100;
    credit_pct  = 0;
    drop_pct    = 0;
    source_on   = 1'b1;
    errors      = 0;
    least_latency = 1000;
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
    if (least_latency != LATENCY) begin
      $error("least latency %0d, expected %0d", least_latency, LATENCY);
      errors++;
    end
    $display("sweep: %0d taken, latency %0d", accepted, least_latency);

    // random traffic with drops, lane stalls and returns
    source_on  = 1'b1;
    valid_pct  = 80;
    ready_pct  = 60;
    credit_pct = 30;
    drop_pct   = 15;
    run(4000);
    settle();
    $display("random: %0d taken, %0d dropped, %0d delivered", accepted, dropped, delivered);

    // memory test in mid traffic
    source_on  = 1'b1;
    ready_pct  = 70;
    credit_pct = 40;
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
    ready_pct  = 100;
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
    ready_pct  = 50;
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
    if ((reserved != 0) || (drop_count != 32'(model_drops)) || (model_drops == 0)) begin
      $error("after drain: reserved %0d, drop count %0d of %0d", reserved, drop_count, model_drops);
      errors++;
    end
    if (blocked_transfers != 0) begin
      $error("%0d transfers while blocked", blocked_transfers);
      errors++;
    end
    if ((delivered < 3000) || (dropped < 300) || (most_reserved != CAL_ENTRIES) || (most_outstanding != CAL_ENTRIES) ||
        (returned < 3000) || (ready_rises_at_511 < 3)) begin
      $error("coverage short: %0d delivered, %0d dropped, %0d most reserved, %0d returned, %0d rises at 511",
             delivered, dropped, most_reserved, returned, ready_rises_at_511);
      errors++;
    end
    $display("total: %0d delivered, %0d dropped, %0d returned, most reserved %0d", delivered, dropped, returned,
             most_reserved);

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("BENCH FAIL");
    end
    $finish;
  end

endmodule
