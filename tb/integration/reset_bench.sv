`timescale 1ns/1ps

// Edge counts of each reset alone at the ports of shp_top. Inputs change and outputs are sampled on the falling
// edge, so the value seen there is the one that the next rising edge samples.
module reset_bench;

  logic         core_clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         core_rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [3:0]   desc_valid = '0;
  logic [3:0]   desc_ready;
  logic [127:0] desc_data [4];
  logic [3:0]   rel_valid;
  logic [3:0]   rel_ready = '1;
  logic [127:0] rel_data [4];
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [18:0]  scan_out;

  real          ring_period = 10.0;
  int           errors = 0;

  shp_top dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .desc_p0_valid  (desc_valid[0]), .desc_p0_ready (desc_ready[0]), .desc_p0_data (desc_data[0]),
    .desc_p1_valid  (desc_valid[1]), .desc_p1_ready (desc_ready[1]), .desc_p1_data (desc_data[1]),
    .desc_p2_valid  (desc_valid[2]), .desc_p2_ready (desc_ready[2]), .desc_p2_data (desc_data[2]),
    .desc_p3_valid  (desc_valid[3]), .desc_p3_ready (desc_ready[3]), .desc_p3_data (desc_data[3]),
    .rel_p0_valid   (rel_valid[0]), .rel_p0_ready (rel_ready[0]), .rel_p0_data (rel_data[0]),
    .rel_p1_valid   (rel_valid[1]), .rel_p1_ready (rel_ready[1]), .rel_p1_data (rel_data[1]),
    .rel_p2_valid   (rel_valid[2]), .rel_p2_ready (rel_ready[2]), .rel_p2_data (rel_data[2]),
    .rel_p3_valid   (rel_valid[3]), .rel_p3_ready (rel_ready[3]), .rel_p3_data (rel_data[3]),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // clocks
  always #0.4165 core_clk = ~core_clk;

  initial begin
    void'($value$plusargs("ring_ns=%f", ring_period));
    #0.31;
    forever #(ring_period / 2.0) ring_clk = ~ring_clk;
  end

  // edge counts
  longint core_edge = 0;
  longint ring_edge = 0;
  always @(posedge core_clk) core_edge++;
  always @(posedge ring_clk) ring_edge++;

  // descriptors: tunnel 5, tenant 3, 64 bytes
  initial begin
    for (int p = 0; p < 4; p++) begin
      desc_data[p] = '0;
      desc_data[p][63:0] = 64'h1000 + p;
      desc_data[p][77:64] = 14'd64;
      desc_data[p][87:78] = 10'd3;
      desc_data[p][98:88] = 11'd5;
    end
  end

  // ring receiver
  typedef logic [95:0] packet_t;
  packet_t ring_rx [$];
  packet_t collect;
  int      flits = 0;

  always @(negedge ring_clk) begin
    if (ring_out_valid === 1'b1) begin
      collect = {collect[79:0], ring_out_data};
      flits++;
      if (flits == 6) begin
        ring_rx.push_back(collect);
        flits = 0;
      end
    end else begin
      flits = 0;
    end
  end

  function automatic packet_t request(input int hop, input int operation, input logic [15:0] address);
    return {3'(hop), 2'(operation), 11'd0, address, 64'd0};
  endfunction

  // first flit sampled by the ring_clk edge that follows the falling edge this task starts on
  task automatic ring_send(input packet_t packet);
    for (int i = 0; i < 6; i++) begin
      ring_in_valid = 1'b1;
      ring_in_data = packet[95 - 16 * i -: 16];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data = '0;
  endtask

  // response within limit ring cycles, its latency from the first flit's edge
  task automatic ring_wait(input int limit, output packet_t packet, output int cycles, output bit got);
    got = 1'b0;
    cycles = 0;
    for (int i = 0; i < limit; i++) begin
      @(negedge ring_clk);
      cycles++;
      if (ring_rx.size() != 0) begin
        packet = ring_rx.pop_front();
        got = 1'b1;
        return;
      end
    end
  endtask

  task automatic ring_read(input int hop, input logic [15:0] address, input int limit, output logic [63:0] data,
                           output int cycles, output bit good);
    packet_t response;
    bit      got;
    @(negedge ring_clk);
    ring_send(request(hop, 0, address));
    ring_wait(limit, response, cycles, got);
    cycles += 6;
    good = got && response[95:80] == 16'h1000 && response[79:64] == address;
    data = got ? response[63:0] : '0;
  endtask

  task automatic ring_write(input int hop, input logic [15:0] address, input logic [63:0] value);
    packet_t response;
    packet_t packet;
    int      cycles;
    bit      got;
    packet = request(hop, 1, address);
    packet[63:0] = value;
    @(negedge ring_clk);
    ring_send(packet);
    ring_wait(2000, response, cycles, got);
    if (!got || response[95:80] != 16'h1800) begin
      $display("error: ring write of %h at hop %0d answered %h", address, hop, response);
      errors++;
    end
  endtask

  // core_clk edges, counted from the first one that samples a changed core_rst_n, until each pipe's ready
  // is sampled at the given value
  task automatic ready_edges(input longint first, input logic value, output longint edges [4]);
    bit seen [4];
    int left;
    left = 4;
    seen = '{default: 1'b0};
    while (left != 0 && core_edge - first < 5000) begin
      @(negedge core_clk);
      for (int p = 0; p < 4; p++) begin
        if (!seen[p] && desc_ready[p] === value) begin
          seen[p] = 1'b1;
          edges[p] = core_edge + 1 - first + 1;
          left--;
        end
      end
    end
    for (int p = 0; p < 4; p++) begin
      if (!seen[p]) begin
        edges[p] = -1;
      end
    end
  endtask

  function automatic string list4(input longint edges [4]);
    return $sformatf("%0d %0d %0d %0d", edges[0], edges[1], edges[2], edges[3]);
  endfunction

  packet_t collect_response;
  realtime reset_release_time;
  longint pipe_done_edge = 0;
  longint top_done_edge = 0;
  longint mbist_start_edge = 0;
  longint mbist_done_edge = 0;
  longint ready_low_edge = 0;
  longint edges [4];
  longint first;
  longint taken_edge;
  longint low_since;
  longint low_count;
  logic [63:0] data;
  int    cycles;
  bit    good;
  bit    ring_low;
  int    earliest_top;
  int    earliest_pipe;

  // a descriptor offered on pipe 0 from the falling edge before the given one, held until taken
  task automatic offer_one(output longint edge_taken);
    desc_valid[0] = 1'b1;
    edge_taken = -1;
    while (edge_taken < 0) begin
      @(negedge core_clk);
      if (desc_ready[0] === 1'b1) begin
        edge_taken = core_edge + 1;
        @(negedge core_clk);
        desc_valid[0] = 1'b0;
      end
    end
  endtask

  // ready must stay high while the other domain is reset
  always @(negedge core_clk) begin
    if (ring_low && core_rst_n && desc_ready !== 4'hf) begin
      low_count++;
    end
  end

  initial begin
    ring_low = 1'b0;
    low_count = 0;

    // power-up: both resets for 8 ring cycles, core released first
    repeat (8) @(posedge ring_clk);
    @(negedge core_clk);
    core_rst_n = 1'b1;
    first = core_edge + 1;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ready_edges(first, 1'b1, edges);
    $display("power-up: desc_pN_ready first high at edge %s after core_rst_n rose (edge 1 samples it high)",
             list4(edges));
    $display("power-up: pipe 0 sweep done at edge %0d, top's tenant sweep done at edge %0d",
             pipe_done_edge - first + 1, top_done_edge - first + 1);
    repeat (100) @(negedge core_clk);

    // core reset alone, 8 cycles, with a descriptor waiting on pipe 0
    @(negedge core_clk);
    core_rst_n = 1'b0;
    first = core_edge + 1;
    ready_edges(first, 1'b0, edges);
    $display("core reset: desc_pN_ready first low at edge %s after core_rst_n fell (edge 1 samples it low)",
             list4(edges));
    while (core_edge - first < 7) @(negedge core_clk);
    core_rst_n = 1'b1;
    first = core_edge + 1;
    fork
      offer_one(taken_edge);
      ready_edges(first, 1'b1, edges);
    join
    $display("core reset: desc_pN_ready first high at edge %s after core_rst_n rose, first transfer on pipe 0 at edge %0d",
             list4(edges), taken_edge - first + 1);

    // ring during a core reset: a status read and a tunnel configuration read of pipe 3, each started as the
    // reset is asserted
    repeat (50) @(negedge core_clk);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    first = core_edge + 1;
    fork
      begin
        repeat (7) @(negedge core_clk);
        core_rst_n = 1'b1;
        reset_release_time = $realtime;
      end
      ring_read(4, 16'h1000, 4000, data, cycles, good);
    join
    $display("core reset: status read of pipe 3 sent as the reset fell, answered %0s after %0d ring cycles, status %b",
             good ? "correctly" : "WRONGLY", cycles, data[1:0]);
    repeat (20) @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    reset_release_time = $realtime;
    ring_read(4, 16'h0005, 4000, data, cycles, good);
    $display("core reset: tunnel read of pipe 3 sent at the release, answered %0s after %0d ring cycles (%0.1f ns after the release)",
             good ? "correctly" : "WRONGLY", cycles, $realtime - reset_release_time);
    ring_read(4, 16'h0005, 4000, data, cycles, good);
    $display("core reset: the same read after the sweep, answered %0s after %0d ring cycles",
             good ? "correctly" : "WRONGLY", cycles);

    // ring reset alone: a read of the top's status and of pipe 3's, first flit at the k-th ring_clk edge that
    // samples ring_rst_n high
    earliest_top = 0;
    earliest_pipe = 0;
    for (int k = 10; k >= 1; k--) begin
      for (int hop = 0; hop <= 4; hop += 4) begin
        @(negedge ring_clk);
        ring_rst_n = 1'b0;
        ring_low = 1'b1;
        repeat (5) @(negedge ring_clk);
        ring_rst_n = 1'b1;
        repeat (k - 1) @(negedge ring_clk);
        ring_rx.delete();
        ring_send(request(hop, 0, 16'h1000));
        ring_wait(200, collect_response, cycles, good);
        good = good && collect_response[95:80] == 16'h1000 && collect_response[79:64] == 16'h1000;
        repeat (100) @(negedge ring_clk);
        if (ring_rx.size() != 0) begin
          good = 1'b0;
          ring_rx.delete();
        end
        ring_low = 1'b0;
        $display("ring reset: read of %s status, first flit at edge %0d after ring_rst_n rose: %s",
                 hop == 0 ? "top" : "pipe 3", k, good ? "answered" : "lost");
        if (good && hop == 0 && earliest_top == k + 1) earliest_top = k;
        if (good && hop == 0 && k == 10) earliest_top = k;
        if (good && hop == 4 && earliest_pipe == k + 1) earliest_pipe = k;
        if (good && hop == 4 && k == 10) earliest_pipe = k;
      end
    end
    $display("ring reset: every read from edge %0d on answered at the top, from edge %0d on at pipe 3", earliest_top,
             earliest_pipe);
    $display("ring reset: desc_pN_ready low in %0d core cycles during the ring resets", low_count);

    // memory test through the ring, then a core reset
    ring_write(0, 16'h1001, 64'h1);
    wait (mbist_done_edge != 0);
    $display("memory test: running for %0d core_clk edges, desc_pN_ready low from %0d edges after the test began",
             mbist_done_edge - mbist_start_edge, ready_low_edge - mbist_start_edge);
    ring_read(0, 16'h1001, 200, data, cycles, good);
    $display("memory test: top status %b (bit 1 done, bit 0 running)", data[1:0]);
    ring_read(0, 16'h1002, 200, data, cycles, good);
    $display("memory test: top fail bits %h", data[7:0]);
    for (int hop = 1; hop <= 4; hop++) begin
      ring_read(hop, 16'h1001, 200, data, cycles, good);
      $display("memory test: pipe %0d fail bits %h", hop - 1, data[10:0]);
    end
    repeat (2000) @(negedge core_clk);
    $display("memory test: desc_pN_ready %b 2,000 cycles after the status reads", desc_ready);
    @(negedge core_clk);
    core_rst_n = 1'b0;
    repeat (8) @(negedge core_clk);
    core_rst_n = 1'b1;
    first = core_edge + 1;
    ready_edges(first, 1'b1, edges);
    $display("memory test: after a core reset desc_pN_ready first high at edge %s", list4(edges));

    $display("%s", errors == 0 ? "RESET BENCH DONE" : "RESET BENCH ERRORS");
    $finish;
  end

  // sweep ends and the memory test, by hierarchical names
  always @(posedge core_clk) begin
    if (pipe_done_edge == 0 && dut.u_pipe0.init_done_q === 1'b1) pipe_done_edge = core_edge;
    if (top_done_edge == 0 && dut.buckets_init_done === 1'b1) top_done_edge = core_edge;
    if (mbist_start_edge == 0 && dut.u_mbist.busy === 1'b1) mbist_start_edge = core_edge;
    if (mbist_start_edge != 0 && mbist_done_edge == 0 && dut.u_mbist.done === 1'b1) mbist_done_edge = core_edge;
    if (mbist_start_edge != 0 && ready_low_edge == 0 && desc_ready == 4'h0) ready_low_edge = core_edge;
  end

endmodule
