  // Over-limit order. The broadcast sends the next pending tenant after the last one sent. Tenants 11 to 31 of one
  // group go over together, tenant 31 among the first, so the window holds the group for about 20 cycles. Tenant 10
  // goes over six charges later, behind the last one sent, so its bit must reach the pipes after that of tenant 31.
  // Pipes 2 and 3 release one descriptor of each a cycle to watch the two bits.
  localparam int ORDER_GROUP  = 20;
  localparam int ORDER_BEHIND = 10;
  localparam int ORDER_FIRST  = 11;
  localparam int ORDER_LAST   = 31;
  localparam int ORDER_AHEAD  = 6;
  localparam int ORDER_PROBES = 200;

  bit     order_watch;
  int     order_tenant [PIPES];
  longint order_last_clear [PIPES];
  longint order_first_over [PIPES];

  always @(posedge core_clk) begin
    if (order_watch) begin
      for (int p = 0; p < PIPES; p++) begin
        if (rel_valid[p] && rel_ready[p] && int'(rel_data[p][87:78]) == order_tenant[p]) begin
          if (rel_data[p][100]) begin
            if (order_first_over[p] < 0) begin
              order_first_over[p] = cycle;
            end
          end else begin
            order_last_clear[p] = cycle;
          end
        end
      end
    end
  end

  function automatic int order_tenant_at(input int bit_index);
    return 32 * ORDER_GROUP + bit_index;
  endfunction

  task automatic run_over_order();
    int     behind;
    int     last;
    int     queued;
    longint start;

    decision_latency = 64;
    behind = order_tenant_at(ORDER_BEHIND);
    last = order_tenant_at(ORDER_LAST);
    config_conform_tunnels(8);
    for (int b = ORDER_FIRST; b < ORDER_LAST; b++) begin
      config_tenant(order_tenant_at(b), rate_code(0, 0), SMALL_BURST, 2);
    end
    config_tenant(behind, rate_code(0, 0), burst_code(6, 0), 2);
    config_tenant(last, rate_code(0, 0), burst_code(6, 0), 2);
    for (int p = 0; p < PIPES; p++) begin
      order_tenant[p] = -1;
      order_last_clear[p] = -1;
      order_first_over[p] = -1;
    end
    order_tenant[2] = behind;
    order_tenant[3] = last;
    order_watch = 1'b1;
    wait_cycles(8);

    // watchers of one byte each, far below the burst of 8,192 bytes
    start = cycle + 2;
    for (int i = 0; i < ORDER_PROBES; i++) begin
      send(2, conform_tunnel(i % 8), behind, 1, start + i);
      send(3, conform_tunnel(i % 8), last, 1, start + i);
    end

    // the lap in rising order on pipe 0, tenant 31 first on pipe 1, then tenant 10 behind the window
    start += 60;
    send(1, conform_tunnel(1), last, 16383, start);
    queued = 1;
    for (int b = ORDER_FIRST; b < ORDER_LAST; b++) begin
      if (b % 2 == 1) begin
        send(0, conform_tunnel(b % 8), order_tenant_at(b), 1000, start);
      end else begin
        send(1, conform_tunnel(b % 8), order_tenant_at(b), 1000, start);
        queued++;
      end
      if (queued == ORDER_AHEAD) begin
        send(1, conform_tunnel(ORDER_BEHIND % 8), behind, 16383, start);
        queued++;
      end
    end
    drain(2000);
    order_watch = 1'b0;

    note($sformatf("tenant %0d last clear at %0d, over from %0d; tenant %0d last clear at %0d, over from %0d", last,
                   order_last_clear[3], order_first_over[3], behind, order_last_clear[2], order_first_over[2]));
    if (order_first_over[2] < 0 || order_first_over[3] < 0) begin
      fail("over-limit order: a watched tenant was never released with its over-limit bit");
    end else if (order_first_over[2] <= order_last_clear[3]) begin
      fail($sformatf("over-limit order: tenant %0d, which went over behind the window, reached the pipes before %0d",
                     behind, last));
    end
  endtask
