module cal_arbiter #(
  parameter int WIDTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] request,
  input  logic [WIDTH-1:0] urgent,
  input  logic             advance,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0]      last_q;
  logic [WIDTH-1:0][4:0] passed_q;
  logic [WIDTH-1:0]      aged;
  logic [WIDTH-1:0]      after_last;
  logic [WIDTH-1:0]      chosen;
  logic [WIDTH-1:0] upper;
  logic [WIDTH-1:0] upper_first;
  logic [WIDTH-1:0] lower_first;

  // requests numbered above the last grant go first
  always_comb begin
    after_last = '0;
    for (int i = 1; i < WIDTH; i++) begin
      after_last[i] = after_last[i-1] | last_q[i-1];
    end
  end

  // Urgent requests are served first, and a request passed over 16 times ahead of them, so that a stream of
  // urgent requests cannot starve another lane. Each group is served round robin.
  for (genvar i = 0; i < WIDTH; i++) begin : g_aged
    assign aged[i] = passed_q[i][4];
  end

  assign chosen      = ((request & aged) != '0)   ? (request & aged) :
                       ((request & urgent) != '0) ? (request & urgent) : request;
  assign upper       = chosen & after_last;
  assign upper_first = upper & (~upper + 1'b1);
  assign lower_first = chosen & (~chosen + 1'b1);
  assign grant       = (upper != '0) ? upper_first : lower_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_q <= WIDTH'(1) << (WIDTH - 1);
    end else if (advance) begin
      last_q <= grant;
    end
  end

  // requests passed over by a grant
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      passed_q <= '0;
    end else if (advance) begin
      for (int i = 0; i < WIDTH; i++) begin
        if (!request[i] || grant[i]) begin
          passed_q[i] <= '0;
        end else if (!aged[i]) begin
          passed_q[i] <= passed_q[i] + 1'b1;
        end
      end
    end
  end

endmodule
