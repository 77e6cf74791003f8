module arbiter_request_check (
  input logic       clk,
  input logic       rst_n,
  input logic [3:0] push,
  input logic [3:0] free_request,
  input logic [3:0] urgent,
  input logic       open
);

  logic [3:0] queued;
  logic [3:0] request;
  logic [3:0] ready;
  logic       advance;
  logic [3:0] grant;
  logic [3:0] grant_mutant;
  logic       reset_seen = 1'b0;

  // the lanes' deferral queues, whose valid is the request
  for (genvar l = 0; l < 4; l++) begin : g_lane
    reg_fifo #(
      .WIDTH (1),
      .DEPTH (4)
    ) u_defer_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .in_valid  (push[l]),
      .in_data   (1'b0),
      .in_ready  (),
      .out_valid (queued[l]),
      .out_data  (),
      .out_ready (ready[l]),
      .count     ()
    );
  end

  // A lane that may withdraw its offer, which no lane does.
`ifdef FREE_REQUEST
  assign request = free_request;
`else
  assign request = queued;
`endif

  // as the calendar connects its arbiter, with the lanes' opening left free
  assign advance = open && (request != '0);
  assign ready   = grant & {4{open}};

  cal_arbiter #(
    .WIDTH (4)
  ) u_design (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .urgent  (urgent),
    .advance (advance),
    .grant   (grant)
  );

  cal_arbiter_mutant #(
    .WIDTH (4)
  ) u_mutant (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (request),
    .urgent  (urgent),
    .advance (advance),
    .grant   (grant_mutant)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_comb begin
    if (reset_seen) begin
      assert (grant_mutant == grant);
    end
  end

endmodule
