module ring_node_tb;
  timeunit 1ps;
  timeprecision 1ps;
  import shp_pkg::*;

  localparam int RING_PERIOD = 10000;
  localparam int QUIET       = 60;

  logic ring_clk;
  logic core_clk;
  logic ring_rst_n;
  logic core_rst_n;
  int   ring_cycle;
  int   core_cycle;

  logic                   ring_in_valid;
  logic [RING_W-1:0]      ring_in_data;
  logic                   ring_out_valid;
  logic [RING_W-1:0]      ring_out_data;
  logic                   acc_valid;
  logic                   acc_write;
  logic [RING_ADDR_W-1:0] acc_addr;
  logic [REC_W-1:0]       acc_wdata;
  logic                   acc_done;
  logic                   acc_error;
  logic [REC_W-1:0]       acc_rdata;

  ring_node dut (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .acc_valid      (acc_valid),
    .acc_write      (acc_write),
    .acc_addr       (acc_addr),
    .acc_wdata      (acc_wdata),
    .acc_done       (acc_done),
    .acc_error      (acc_error),
    .acc_rdata      (acc_rdata)
  );

  // ring clock 10 ns, core clock near 0.833 ns with a slow drift, so that a reset falls at every
  // phase of the ring clock across the sweeps
  initial begin
    ring_clk   = 1'b0;
    ring_cycle = 0;
    forever begin
      #(RING_PERIOD / 2) ring_clk = 1'b1;
      ring_cycle++;
      #(RING_PERIOD / 2) ring_clk = 1'b0;
    end
  end

  initial begin
    int period;
    core_clk   = 1'b0;
    core_cycle = 0;
    #211;
    forever begin
      period = 830 + ((core_cycle / 37) % 8);
      #(period / 2) core_clk = 1'b1;
      core_cycle++;
      #(period - period / 2) core_clk = 1'b0;
    end
  end

  int errors;
  int errors_before;

  task automatic report(input string message);
    $display("ERROR at ring cycle %0d: %s", ring_cycle, message);
    errors++;
  endtask

  // core side: an access is performed when acc_done is taken with acc_valid
  int          answer_delay;
  bit          answer_hold;
  int          answer_wait;
  int          starts;
  int          performed;
  longint      last_done_time;
  logic        valid_seen;
  logic        held_write;
  logic [15:0] held_addr;
  logic [63:0] held_wdata;
  logic [63:0] last_wdata;

  function automatic string kind_of(input logic write);
    if (write) begin
      return "write";
    end
    return "read";
  endfunction

  function automatic logic [63:0] read_data(input logic [15:0] address);
    return {16'hC0DE, address, ~address, 16'(address * 16'd7)};
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n) begin
      if (acc_valid && !valid_seen) begin
        starts++;
        held_write = acc_write;
        held_addr  = acc_addr;
        held_wdata = acc_wdata;
      end else if (acc_valid && ({acc_write, acc_addr, acc_wdata} != {held_write, held_addr, held_wdata})) begin
        report("access changed while acc_valid was high");
      end
      if (acc_valid && acc_done) begin
        performed++;
        last_done_time = $time;
        last_wdata     = acc_wdata;
      end
    end
    valid_seen = core_rst_n && acc_valid;

    acc_done <= 1'b0;
    if (!core_rst_n) begin
      answer_wait = answer_delay;
    end else if (acc_valid && !acc_done && !answer_hold) begin
      if (answer_wait == 0) begin
        acc_done    <= 1'b1;
        acc_error   <= 1'b0;
        acc_rdata   <= acc_write ? 64'd0 : read_data(acc_addr);
        answer_wait = answer_delay;
      end else begin
        answer_wait--;
      end
    end
  end

  // responses at ring_out, and the ring edge of the first flit of each
  logic [95:0] response;
  int          flits;
  int          responses;
  longint      first_flit_time;

  always @(negedge ring_clk) begin
    if (ring_out_valid) begin
      if (flits == 0) begin
        first_flit_time = $time - RING_PERIOD / 2;
      end
      response = {response[79:0], ring_out_data};
      flits++;
      if (flits == RING_FLITS) begin
        responses++;
        flits = 0;
      end
    end else if (flits != 0) begin
      report($sformatf("response of %0d flits", flits));
      flits = 0;
    end
  end

  // ring master, called at a falling edge of ring_clk
  task automatic send(input logic write, input logic [15:0] address, input logic [63:0] data);
    logic [15:0] packet [RING_FLITS];
    packet = '{{3'd0, 1'b0, write, 11'd0}, address, data[63:48], data[47:32], data[31:16], data[15:0]};
    for (int f = 0; f < RING_FLITS; f++) begin
      ring_in_valid = 1'b1;
      ring_in_data  = packet[f];
      @(negedge ring_clk);
    end
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  task automatic wait_response(input string what);
    int waited;
    waited = 0;
    while (responses == 0 && waited < 2000) begin
      @(negedge ring_clk);
      waited++;
    end
    if (responses == 0) begin
      report($sformatf("%s: no response", what));
    end
  endtask

  // the response, then a quiet period in which no access may start and no packet may leave
  task automatic check_trial(input logic write, input logic [15:0] address, input logic [63:0] data,
                             input int performed_expected, input string what);
    logic [95:0] expected;
    int          starts_at_response;
    wait_response(what);
    expected = {3'd0, 1'b1, write, 1'b0, 10'd0, address, write ? 64'd0 : read_data(address)};
    if (responses == 1 && response !== expected) begin
      report($sformatf("%s: response %h, expected %h", what, response, expected));
    end
    starts_at_response = starts;
    repeat (QUIET) @(negedge ring_clk);
    if (responses > 1) begin
      report($sformatf("%s: %0d responses", what, responses));
    end
    if (starts != starts_at_response) begin
      report($sformatf("%s: the access started again after its response", what));
    end
    if (performed != performed_expected) begin
      report($sformatf("%s: performed %0d times, %0d expected", what, performed, performed_expected));
    end
    if (write && performed != 0 && last_wdata != data) begin
      report($sformatf("%s: wrote %h, sent %h", what, last_wdata, data));
    end
  endtask

  task automatic clear_trial();
    starts      = 0;
    performed   = 0;
    responses   = 0;
    answer_hold = 1'b0;
  endtask

  // counts by phase of the response sweep
  int during_response;
  int after_response;
  int before_take;
  int repeated_before_take;
  int restarted;
  bit from_acknowledge;
  int waiting;
  int in_progress;
  int held_once;
  longint reset_released;

  task automatic core_reset_at_edge(input int edges);
    core_rst_n = 1'b0;
    repeat (edges) @(negedge core_clk);
    core_rst_n     = 1'b1;
    reset_released = $time;
  endtask

  // A core reset that starts after the core's acknowledge. From the ring edge that takes the
  // acknowledge the request is low, so the access must not start again. Before that edge the
  // request is still high, and the acknowledge, which a core reset leaves set, must keep the
  // access from starting again. The run from_acknowledge fails on a second access there, and
  // the default run only counts it.
  task automatic response_phase(input int offset, input int edges, input logic write);
    logic [15:0] address;
    logic [63:0] data;
    longint      reset_time;
    longint      take_time;
    string       what;
    address = 16'(16'h0100 + offset);
    data    = {$urandom, $urandom};
    what    = $sformatf("reset %0d core cycles after the acknowledge, %0d edges, %s", offset, edges,
                        kind_of(write));
    clear_trial();
    send(write, address, data);
    while (performed == 0) begin
      @(negedge core_clk);
    end
    repeat (offset) @(negedge core_clk);
    reset_time = $time;
    fork
      core_reset_at_edge(edges);
    join_none
    wait_response(what);
    take_time = first_flit_time - RING_PERIOD;
    wait fork;
    if (reset_time < take_time) begin
      before_take++;
      check_trial(write, address, data, performed, what);
      if (performed == 2) begin
        repeated_before_take++;
        if (from_acknowledge) begin
          report($sformatf("%s: performed again after a reset before the ring side took the acknowledge", what));
        end
      end else if (performed != 1) begin
        report($sformatf("%s: performed %0d times before the acknowledge was taken", what, performed));
      end
    end else begin
      if (reset_time <= take_time + RING_FLITS * RING_PERIOD) begin
        during_response++;
      end else begin
        after_response++;
      end
      check_trial(write, address, data, 1, what);
      if (starts != 1) begin
        report($sformatf("%s: started %0d times", what, starts));
      end
      if (starts != 1 || performed != 1) begin
        restarted++;
      end
    end
  endtask

  // A core reset while the request waits for the core side or while the access is in progress,
  // which the core side holds until the reset: the access is performed once, after the reset.
  task automatic held_access(input int offset, input int edges, input logic write);
    logic [15:0] address;
    logic [63:0] data;
    string       what;
    address = 16'(16'h0200 + offset);
    data    = {$urandom, $urandom};
    what    = $sformatf("reset %0d core cycles after the request's last flit, %0d edges, %s", offset, edges,
                        kind_of(write));
    clear_trial();
    errors_before = errors;
    answer_hold   = 1'b1;
    send(write, address, data);
    repeat (offset) @(negedge core_clk);
    if (acc_valid) begin
      in_progress++;
    end else begin
      waiting++;
    end
    core_reset_at_edge(edges);
    answer_hold = 1'b0;
    check_trial(write, address, data, 1, what);
    if (performed == 1 && last_done_time < reset_released) begin
      report($sformatf("%s: performed before the reset", what));
    end
    held_once += int'(errors == errors_before);
  endtask

  // a request that arrives during a long core reset waits for its end
  task automatic during_reset(input logic write);
    logic [15:0] address;
    logic [63:0] data;
    address = 16'h0300;
    data    = {$urandom, $urandom};
    clear_trial();
    errors_before = errors;
    fork
      begin
        @(negedge core_clk);
        core_reset_at_edge(200);
      end
      begin
        repeat (2) @(negedge ring_clk);
        send(write, address, data);
      end
    join
    waiting++;
    check_trial(write, address, data, 1, "request during a core reset");
    if (performed == 1 && last_done_time < reset_released) begin
      report("request during a core reset: performed before the reset ended");
    end
    held_once += int'(errors == errors_before);
  endtask

  initial begin
    errors               = 0;
    during_response      = 0;
    after_response       = 0;
    before_take          = 0;
    repeated_before_take = 0;
    restarted            = 0;
    held_once            = 0;
    waiting              = 0;
    in_progress          = 0;
    reset_released       = 0;
    from_acknowledge     = $test$plusargs("from_acknowledge");
    answer_delay         = 3;
    answer_hold          = 1'b0;
    valid_seen           = 1'b0;
    flits                = 0;
    responses            = 0;
    acc_done             = 1'b0;
    acc_error            = 1'b0;
    acc_rdata            = '0;
    ring_in_valid        = 1'b0;
    ring_in_data         = '0;
    ring_rst_n           = 1'b0;
    core_rst_n           = 1'b0;
    repeat (6) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (4) @(negedge ring_clk);

    // plain accesses
    for (int i = 0; i < 4; i++) begin
      logic [63:0] data;
      data = {$urandom, $urandom};
      clear_trial();
      send(i % 2 == 1, 16'(16'h0040 + i), data);
      check_trial(i % 2 == 1, 16'(16'h0040 + i), data, 1, "plain access");
    end

    // resets of 8 edges at every core cycle from the acknowledge past the last response flit,
    // and resets that outlast the response
    for (int offset = 0; offset <= 110; offset++) begin
      @(negedge ring_clk);
      response_phase(offset, 8, offset % 2 == 1);
    end
    for (int offset = 0; offset <= 110; offset += 5) begin
      @(negedge ring_clk);
      response_phase(offset, 150, offset % 2 == 0);
    end
    $display("response: %0d resets from the take of the acknowledge to the last flit and %0d after it, %0d started the access again",
             during_response, after_response, restarted);
    $display("response: %0d resets between the core's acknowledge and its take, %0d of them performed the access again after the reset",
             before_take, repeated_before_take);
    if (during_response < 80) begin
      report($sformatf("response: only %0d resets during the response", during_response));
    end

    // resets while the request waits for the core side and while the access is in progress
    for (int offset = 0; offset <= 80; offset += 2) begin
      @(negedge ring_clk);
      held_access(offset, (offset % 3 == 0) ? 8 : 40, offset % 4 == 0);
    end
    during_reset(1'b1);
    during_reset(1'b0);
    $display("held: %0d resets while the request waited and %0d while the access was in progress, %0d performed once after the reset",
             waiting, in_progress, held_once);
    if (waiting < 5 || in_progress < 20) begin
      report("held: too few resets while waiting or in progress");
    end

    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $error("BENCH FAIL");
    end
    $finish;
  end

  initial begin
    #2_000_000_000;
    $display("BENCH FAIL: timeout at ring cycle %0d", ring_cycle);
    $error("BENCH FAIL");
    $finish;
  end

endmodule
