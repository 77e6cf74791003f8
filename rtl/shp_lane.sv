module shp_lane
  import shp_pkg::*;
#(
  parameter int LANES   = 4,
  parameter int LANE_ID = 0
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic [19:0]          now,
  output logic                 init_done,

  // new descriptors from ingress
  input  logic                 new_valid,
  input  logic [DESC_W-1:0]    new_desc,
  output logic [NEW_COUNT_W-1:0] new_count,

  // reinsertions from the calendar
  input  logic                 reins_valid,
  input  logic [DESC_W-1:0]    reins_desc,
  output logic                 reins_ready,

  // deferrals to the calendar
  output logic                 defer_valid,
  output logic [DESC_W-1:0]    defer_desc,
  output logic [29:0]          defer_delay,
  output logic                 defer_urgent,
  input  logic                 defer_ready,

  // releases to the release queue
  output logic                 rel_valid,
  output logic [DESC_W-1:0]    rel_desc,
  input  logic                 rel_ready,

  // calendar reservation handed back
  output logic                 credit_return,

  // configuration access from the ring node
  input  logic                 cfg_req,
  input  logic                 cfg_write,
  input  logic [8:0]           cfg_endpoint,
  input  logic [19:0]          cfg_wdata,
  output logic                 cfg_ack,
  output logic [REC_W-1:0]     cfg_rdata,

  // memory test
  input  logic                 bist_active,
  input  logic                 bist_valid,
  input  logic                 bist_write,
  input  logic [BIST_ADDR_W-1:0] bist_addr,
  input  logic                 bist_data,
  output logic [1:0]           bist_fail
);

  // sizes and codes
  localparam int DESC_KEEP_W       = FLAG_DEFERRED;
  localparam int NEW_FIFO_DEPTH    = NEW_QUEUE_DEPTH;
  localparam int REINS_FIFO_DEPTH  = 2;
  localparam int RELEASE_DEPTH     = 6;
  localparam int DEFER_DEPTH       = 4;
  localparam int RELEASE_COUNT_W   = $clog2(RELEASE_DEPTH + 1);
  localparam int DEFER_COUNT_W     = $clog2(DEFER_DEPTH + 1);
  localparam int REINS_PATIENCE    = 64;
  localparam int REINS_HOLD        = 16;
  localparam int REINS_WAIT_W      = $clog2(REINS_PATIENCE + 1);

  localparam logic [2:0] KIND_NEW       = 3'd0;
  localparam logic [2:0] KIND_REFRESH   = 3'd2;
  localparam logic [2:0] KIND_SWEEP     = 3'd3;
  localparam logic [2:0] KIND_CFG_READ  = 3'd4;
  localparam logic [2:0] KIND_CFG_WRITE = 3'd5;

  localparam logic [29:0] TOKENS_MIN   = 30'h2000_0000;
  localparam logic [29:0] UNSIGNED_MAX = 30'h3FFF_FFFF;

  // record arithmetic
  // verilator lint_off UNUSEDSIGNAL
  function automatic logic [8:0] endpoint_of(input logic [TUNNEL_W-1:0] tunnel);
    logic [TUNNEL_W-1:0] quotient;
    quotient = tunnel / TUNNEL_W'(LANES);
    return quotient[8:0];
  endfunction

  function automatic logic [29:0] refill_of(input logic [22:0] product, input logic [4:0] exponent);
    logic [53:0] shifted;
    shifted = 54'(product) << exponent;
    return (shifted[53:38] != '0) ? UNSIGNED_MAX : shifted[37:8];
  endfunction

  function automatic logic [29:0] burst_of(input logic [BURST_W-1:0] code);
    return 30'({1'b1, code[2:0]}) << (5'(code[6:3]) + 5'd10);
  endfunction

  // only the negative end can overflow the 30-bit field
  function automatic logic [29:0] saturate_tokens(input logic [31:0] tokens);
    return (tokens[31] && (tokens[30:29] != 2'b11)) ? TOKENS_MIN : tokens[29:0];
  endfunction
  // verilator lint_on UNUSEDSIGNAL

  // phase, sweep and refresh
  logic       phase_q;
  logic       init_done_q;
  logic [8:0] sweep_count_q;
  logic [8:0] slot_count_q;
  logic       refresh_pending_q;
  logic [8:0] refresh_ptr_q;

  logic       issue_slot;
  logic       issue_valid;
  logic [2:0] issue_kind;
  logic [8:0] issue_endpoint;
  logic       issue_read;
  logic       issue_sweep;
  logic       issue_cfg;
  logic       issue_refresh;
  logic       issue_new;
  logic       reins_take;

  assign issue_slot = !phase_q && !bist_active;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase_q           <= 1'b0;
      init_done_q       <= 1'b0;
      sweep_count_q     <= '0;
      slot_count_q      <= '0;
      refresh_pending_q <= 1'b0;
      refresh_ptr_q     <= '0;
    end else begin
      phase_q <= !phase_q;

      if (issue_sweep) begin
        sweep_count_q <= sweep_count_q + 1'b1;
        if (sweep_count_q == 9'd511) begin
          init_done_q <= 1'b1;
        end
      end

      // refresh request
      if (!phase_q && init_done_q) begin
        slot_count_q <= slot_count_q + 1'b1;
      end
      if (!phase_q && init_done_q && (slot_count_q == 9'd511)) begin
        refresh_pending_q <= 1'b1;
      end else if (issue_refresh) begin
        refresh_pending_q <= 1'b0;
      end
      if (issue_refresh) begin
        refresh_ptr_q <= refresh_ptr_q + 1'b1;
      end
    end
  end

  assign init_done = init_done_q;

  // input fifos
  logic                                  new_fifo_ready;
  logic                                  new_head_valid;
  logic [DESC_KEEP_W-1:0]                new_head;
  logic [$clog2(NEW_FIFO_DEPTH+1)-1:0]   new_fifo_count;
  logic                                  reins_fifo_ready;
  logic                                  reins_head_valid;
  logic [DESC_KEEP_W-1:0]                reins_head;
  logic [$clog2(REINS_FIFO_DEPTH+1)-1:0] reins_fifo_count;

  reg_fifo #(
    .WIDTH (DESC_KEEP_W),
    .DEPTH (NEW_FIFO_DEPTH)
  ) u_new_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (new_valid && init_done_q),
    .in_data   (new_desc[DESC_KEEP_W-1:0]),
    .in_ready  (new_fifo_ready),
    .out_valid (new_head_valid),
    .out_data  (new_head),
    .out_ready (issue_new),
    .count     (new_fifo_count)
  );

  // the calendar hands back only due descriptors
  reg_fifo #(
    .WIDTH (DESC_KEEP_W),
    .DEPTH (REINS_FIFO_DEPTH)
  ) u_reins_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (reins_valid && init_done_q),
    .in_data   (reins_desc[DESC_KEEP_W-1:0]),
    .in_ready  (reins_fifo_ready),
    .out_valid (reins_head_valid),
    .out_data  (reins_head),
    .out_ready (reins_take),
    .count     (reins_fifo_count)
  );

  assign new_count   = new_fifo_count;
  assign reins_ready = reins_fifo_ready && init_done_q;

  // Every slot that may release or defer reserves room in both output queues at issue, because its
  // outcome is not known until the decide stage. The decision hands back the entry it does not use.
  // New descriptors come first: a reinsertion takes a release place only while two stay free for the
  // decisions in flight, so a backlog of due descriptors waits in the calendar and never holds up issue.
  // A reinsertion that has waited REINS_PATIENCE cycles stops new issue until it enters, and so does one that has
  // waited REINS_HOLD cycles while the calendar's output waits for this lane, since that holds every lane's due ones.
  logic [RELEASE_COUNT_W-1:0] release_used_q;
  logic [DEFER_COUNT_W-1:0]   defer_used_q;
  logic [REINS_WAIT_W-1:0]    reins_wait_q;
  logic                       reins_held_q;
  logic                       reins_overdue;
  logic                       release_room_new;
  logic                       release_room_reins;
  logic                       defer_room;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reins_held_q <= 1'b0;
    end else begin
      reins_held_q <= reins_valid && !reins_fifo_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reins_wait_q <= '0;
    end else if (!reins_head_valid || reins_take) begin
      reins_wait_q <= '0;
    end else if (reins_wait_q != REINS_WAIT_W'(REINS_PATIENCE)) begin
      reins_wait_q <= reins_wait_q + 1'b1;
    end
  end

  assign reins_overdue      = (reins_wait_q == REINS_WAIT_W'(REINS_PATIENCE)) ||
                              ((reins_wait_q >= REINS_WAIT_W'(REINS_HOLD)) && reins_held_q);
  assign release_room_new   = (release_used_q < RELEASE_COUNT_W'(RELEASE_DEPTH)) && !reins_overdue;
  assign release_room_reins = (release_used_q < RELEASE_COUNT_W'(RELEASE_DEPTH - 2));
  assign defer_room         = (defer_used_q < DEFER_COUNT_W'(DEFER_DEPTH));

  // The ring request is registered before issue to keep the partition's ports off the issue path.
  // The ring node holds endpoint and kind while the request is high.
  logic              cfg_req_q;
  logic              cfg_write_q;
  logic [8:0]        cfg_endpoint_q;
  logic              cfg_busy_q;
  logic              cfg_wait_q;
  logic [19:0]       cfg_wdata_q;
  logic              cfg_start;

  // issue priority
  assign cfg_start     = cfg_req_q && !cfg_busy_q && !cfg_wait_q;
  assign issue_sweep   = issue_slot && !init_done_q;
  assign issue_cfg     = issue_slot && init_done_q && cfg_start;
  assign issue_refresh = issue_slot && init_done_q && !cfg_start && refresh_pending_q;
  assign issue_new     = issue_slot && init_done_q && !cfg_start && !refresh_pending_q && new_head_valid &&
                         release_room_new && defer_room;

  assign issue_valid = issue_sweep || issue_cfg || issue_refresh || issue_new;

  always_comb begin
    issue_kind     = KIND_NEW;
    issue_endpoint = endpoint_of(new_head[TUNNEL_LSB +: TUNNEL_W]);
    issue_read     = 1'b1;
    if (issue_sweep) begin
      issue_kind     = KIND_SWEEP;
      issue_endpoint = sweep_count_q;
    end else if (issue_cfg) begin
      issue_kind     = cfg_write_q ? KIND_CFG_WRITE : KIND_CFG_READ;
      issue_endpoint = cfg_endpoint_q;
      issue_read     = !cfg_write_q;
    end else if (issue_refresh) begin
      issue_kind     = KIND_REFRESH;
      issue_endpoint = refresh_ptr_q;
    end
  end

  // ring request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_req_q  <= 1'b0;
      cfg_busy_q <= 1'b0;
      cfg_wait_q <= 1'b0;
    end else begin
      cfg_req_q <= cfg_req;

      if (issue_cfg) begin
        cfg_busy_q <= 1'b1;
      end else if (cfg_ack) begin
        cfg_busy_q <= 1'b0;
      end

      if (cfg_ack) begin
        cfg_wait_q <= 1'b1;
      end else if (!cfg_req_q) begin
        cfg_wait_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    cfg_write_q    <= cfg_write;
    cfg_endpoint_q <= cfg_endpoint;
    if (issue_cfg) begin
      cfg_wdata_q <= cfg_wdata;
    end
  end

  // srams, read on phase 0 and written on phase 1
  logic        writeback_valid_q;
  logic [8:0]  writeback_endpoint_q;
  logic [31:0] writeback_tokens_q;
  logic [13:0] writeback_stamp_q;
  logic [12:0] writeback_rate_q;
  logic [6:0]  writeback_burst_q;

  logic [1:0]  sram_ce;
  logic        sram_we;
  logic [7:0]  sram_addr;
  logic [63:0] sram_wdata;
  logic [63:0] sram_rdata0;
  logic [63:0] sram_rdata1;

  always_comb begin
    if (phase_q) begin
      sram_we    = 1'b1;
      sram_addr  = writeback_endpoint_q[8:1];
      sram_ce[0] = writeback_valid_q && !writeback_endpoint_q[0];
      sram_ce[1] = writeback_valid_q &&  writeback_endpoint_q[0];
    end else begin
      sram_we    = 1'b0;
      sram_addr  = issue_endpoint[8:1];
      sram_ce[0] = issue_valid && issue_read && !issue_endpoint[0];
      sram_ce[1] = issue_valid && issue_read &&  issue_endpoint[0];
    end
  end

  assign sram_wdata = {writeback_burst_q, writeback_rate_q, writeback_stamp_q, saturate_tokens(writeback_tokens_q)};

  sram_sp_256x64 u_sram0 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .ce          (sram_ce[0]),
    .we          (sram_we),
    .addr        (sram_addr),
    .wdata       (sram_wdata),
    .rdata       (sram_rdata0),
    .bist_active (bist_active),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_fail   (bist_fail[0])
  );

  sram_sp_256x64 u_sram1 (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .ce          (sram_ce[1]),
    .we          (sram_we),
    .addr        (sram_addr),
    .wdata       (sram_wdata),
    .rdata       (sram_rdata1),
    .bist_active (bist_active),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_fail   (bist_fail[1])
  );

  // stage registers
  logic       read_valid_q;
  logic       multiply_valid_q;
  logic       refill_valid_q;
  logic       decide_valid_q;
  logic [2:0] read_kind_q;
  logic [2:0] multiply_kind_q;
  logic [2:0] refill_kind_q;
  logic [2:0] decide_kind_q;
  logic [8:0] read_endpoint_q;
  logic [8:0] multiply_endpoint_q;
  logic [8:0] refill_endpoint_q;
  logic [8:0] decide_endpoint_q;

  logic [DESC_KEEP_W-1:0] desc_read_q;
  logic [DESC_KEEP_W-1:0] desc_decide_q;
  logic [DESC_KEEP_W-1:0] desc_delay_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q     <= 1'b0;
      multiply_valid_q <= 1'b0;
      refill_valid_q   <= 1'b0;
      decide_valid_q   <= 1'b0;
    end else begin
      read_valid_q     <= issue_valid;
      multiply_valid_q <= read_valid_q;
      refill_valid_q   <= multiply_valid_q;
      decide_valid_q   <= refill_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (issue_valid) begin
      read_kind_q     <= issue_kind;
      read_endpoint_q <= issue_endpoint;
    end
    if (read_valid_q) begin
      multiply_kind_q     <= read_kind_q;
      multiply_endpoint_q <= read_endpoint_q;
    end
    if (multiply_valid_q) begin
      refill_kind_q     <= multiply_kind_q;
      refill_endpoint_q <= multiply_endpoint_q;
    end
    if (refill_valid_q) begin
      decide_kind_q     <= refill_kind_q;
      decide_endpoint_q <= refill_endpoint_q;
    end
  end

  // descriptors, two cycles a register
  always_ff @(posedge clk) begin
    if (issue_new) begin
      desc_read_q <= new_head;
    end
    if (multiply_valid_q) begin
      desc_decide_q <= desc_read_q;
    end
    if (decide_valid_q) begin
      desc_delay_q <= desc_decide_q;
    end
  end

  // read
  logic [63:0] read_word;
  logic [13:0] present_time;
  logic [63:0] multiply_record_q;
  logic [13:0] multiply_elapsed_q;
  logic [13:0] multiply_time_q;

  assign read_word    = read_endpoint_q[0] ? sram_rdata1 : sram_rdata0;
  assign present_time = now[19:UNIT_CYCLES_LOG2];

  always_ff @(posedge clk) begin
    if (read_valid_q) begin
      multiply_record_q  <= read_word;
      multiply_elapsed_q <= present_time - read_word[STAMP_LSB +: STAMP_W];
      multiply_time_q    <= present_time;
    end
  end

  // multiply
  logic [63:0] refill_record_q;
  logic [13:0] refill_time_q;
  logic [22:0] refill_product_q;

  always_ff @(posedge clk) begin
    if (multiply_valid_q) begin
      refill_record_q  <= multiply_record_q;
      refill_time_q    <= multiply_time_q;
      refill_product_q <= 23'(multiply_elapsed_q) * 23'({1'b1, multiply_record_q[RATE_LSB +: 8]});
    end
  end

  // refill and forwarding select
  logic        writeback2_valid_q;
  logic [8:0]  writeback2_endpoint_q;
  logic [31:0] writeback2_tokens_q;
  logic [13:0] writeback2_stamp_q;
  logic [12:0] writeback2_rate_q;
  logic [6:0]  writeback2_burst_q;

  logic        hit_writeback;
  logic        hit_writeback2;
  logic        forward;
  logic [31:0] selected_tokens;
  logic [13:0] selected_stamp;
  logic [12:0] selected_rate;
  logic [6:0]  selected_burst;
  logic [29:0] record_tokens;
  logic [12:0] record_rate;
  logic [6:0]  record_burst;
  logic [29:0] record_burst_tokens;
  logic [29:0] own_refill;
  logic [29:0] forward_refill;
  logic        fill_kind;
  logic [19:0] length_tokens;

  // The write-back of a slot lands after the reads of the next two slots, so both take the record
  // from the write-back registers, the newer one first.
  assign hit_writeback  = writeback_valid_q  && (writeback_endpoint_q  == refill_endpoint_q);
  assign hit_writeback2 = writeback2_valid_q && (writeback2_endpoint_q == refill_endpoint_q);
  assign forward        = hit_writeback || hit_writeback2;

  always_comb begin
    if (hit_writeback) begin
      selected_tokens = writeback_tokens_q;
      selected_stamp  = writeback_stamp_q;
      selected_rate   = writeback_rate_q;
      selected_burst  = writeback_burst_q;
    end else if (hit_writeback2) begin
      selected_tokens = writeback2_tokens_q;
      selected_stamp  = writeback2_stamp_q;
      selected_rate   = writeback2_rate_q;
      selected_burst  = writeback2_burst_q;
    end else begin
      selected_tokens = {{2{refill_record_q[TOKENS_W-1]}}, refill_record_q[TOKENS_LSB +: TOKENS_W]};
      selected_stamp  = refill_record_q[STAMP_LSB +: STAMP_W];
      selected_rate   = refill_record_q[RATE_LSB +: RATE_W];
      selected_burst  = refill_record_q[BURST_LSB +: BURST_W];
    end
  end

  // sweeps and ring writes fill the bucket to its burst
  assign fill_kind           = (refill_kind_q == KIND_SWEEP) || (refill_kind_q == KIND_CFG_WRITE);
  assign record_tokens       = saturate_tokens(selected_tokens);
  assign record_rate         = (refill_kind_q == KIND_CFG_WRITE) ? cfg_wdata_q[CFG_RATE_LSB +: RATE_W] :
                                                                    selected_rate;
  assign record_burst        = (refill_kind_q == KIND_CFG_WRITE) ? cfg_wdata_q[CFG_BURST_LSB +: BURST_W] :
                                                                    selected_burst;
  assign record_burst_tokens = burst_of(record_burst);

  // A forwarded record is at most four cycles old and earns 0 or 1 unit of the saturated rate.
  assign own_refill     = refill_of(refill_product_q, refill_record_q[RATE_LSB + 8 +: 5]);
  assign forward_refill = (refill_time_q != selected_stamp) ?
                          refill_of(23'({1'b1, selected_rate[7:0]}), selected_rate[12:8]) : '0;
  assign length_tokens  = (refill_kind_q == KIND_NEW) ? {desc_decide_q[LENGTH_LSB +: LENGTH_W], 6'd0} : '0;

  // decide stage inputs
  logic [31:0] decide_base_q;
  logic [29:0] decide_refill_q;
  logic [29:0] decide_burst_q;
  logic [19:0] decide_length_q;
  logic [31:0] decide_burst_minus_length_q;
  logic [13:0] decide_time_q;
  logic [12:0] decide_rate_q;
  logic [6:0]  decide_burst_code_q;

  always_ff @(posedge clk) begin
    if (refill_valid_q) begin
      decide_base_q               <= fill_kind ? {2'b00, record_burst_tokens} : {{2{record_tokens[29]}}, record_tokens};
      decide_refill_q             <= fill_kind ? '0 : (forward ? forward_refill : own_refill);
      decide_burst_q              <= record_burst_tokens;
      decide_length_q             <= length_tokens;
      decide_burst_minus_length_q <= {2'b00, record_burst_tokens} - {12'd0, length_tokens};
      decide_time_q               <= refill_time_q;
      decide_rate_q               <= record_rate;
      decide_burst_code_q         <= record_burst;
    end
  end

  // ring answer
  logic             cfg_ack_q;
  logic [REC_W-1:0] cfg_rdata_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_ack_q <= 1'b0;
    end else begin
      cfg_ack_q <= refill_valid_q && ((refill_kind_q == KIND_CFG_READ) || (refill_kind_q == KIND_CFG_WRITE));
    end
  end

  always_ff @(posedge clk) begin
    if (refill_valid_q && ((refill_kind_q == KIND_CFG_READ) || (refill_kind_q == KIND_CFG_WRITE))) begin
      cfg_rdata_q <= (refill_kind_q == KIND_CFG_WRITE) ?
                     {record_burst, record_rate, refill_time_q, record_burst_tokens} :
                     {record_burst, record_rate, selected_stamp, record_tokens};
    end
  end

  assign cfg_ack   = cfg_ack_q;
  assign cfg_rdata = cfg_rdata_q;

  // decide
  logic [31:0] sum_after_charge;
  // verilator lint_off UNUSEDSIGNAL
  logic [31:0] sum_over_burst;
  // verilator lint_on UNUSEDSIGNAL
  logic        over_burst;
  logic [31:0] tokens_after;
  logic        conform;
  logic        writes_back;

  // The clamp to the burst is found in parallel with the charge. sum_over_burst is base + refill -
  // burst - 1, and when it is not negative the result is the precomputed burst minus length.
  assign sum_after_charge = decide_base_q + {2'b00, decide_refill_q} + ~{12'd0, decide_length_q} + 32'd1;
  assign sum_over_burst   = decide_base_q + {2'b00, decide_refill_q} + ~{2'b00, decide_burst_q};
  assign over_burst       = !sum_over_burst[31];
  assign tokens_after     = over_burst ? decide_burst_minus_length_q : sum_after_charge;
  assign conform          = over_burst ? !decide_burst_minus_length_q[31] : !sum_after_charge[31];
  assign writes_back      = (decide_kind_q == KIND_NEW) || (decide_kind_q == KIND_REFRESH) ||
                            (decide_kind_q == KIND_SWEEP) || (decide_kind_q == KIND_CFG_WRITE);

  logic decide_new;
  logic release_write;
  logic release_push;
  logic defer_start;

  assign decide_new    = decide_valid_q && (decide_kind_q == KIND_NEW);

  // A reinsertion is due and leaves the bucket alone, so it takes no issue slot. It enters the release queue
  // in any cycle in which no decision writes that queue and two release places stay free.
  assign reins_take    = !decide_new && !bist_active && init_done_q && reins_head_valid && release_room_reins;
  assign release_write = decide_new || reins_take;
  assign release_push  = (decide_new && conform) || reins_take;
  assign defer_start   = decide_new && !conform;

  // write-back registers, one slot and two slots back
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      writeback_valid_q  <= 1'b0;
      writeback2_valid_q <= 1'b0;
    end else if (!phase_q) begin
      writeback_valid_q  <= decide_valid_q && writes_back;
      writeback2_valid_q <= writeback_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (!phase_q) begin
      writeback_endpoint_q  <= decide_endpoint_q;
      writeback_tokens_q    <= tokens_after;
      writeback_stamp_q     <= decide_time_q;
      writeback_rate_q      <= decide_rate_q;
      writeback_burst_q     <= decide_burst_code_q;

      writeback2_endpoint_q <= writeback_endpoint_q;
      writeback2_tokens_q   <= writeback_tokens_q;
      writeback2_stamp_q    <= writeback_stamp_q;
      writeback2_rate_q     <= writeback_rate_q;
      writeback2_burst_q    <= writeback_burst_q;
    end
  end

  // release queue, bit 99 set on a reinsertion
  logic [DESC_KEEP_W:0]       release_head;
  logic [RELEASE_COUNT_W-1:0] release_count;

  lane_outq #(
    .WIDTH (DESC_KEEP_W + 1),
    .DEPTH (RELEASE_DEPTH)
  ) u_release_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .wr_en     (release_write),
    .wr_data   (reins_take ? {1'b1, reins_head} : {1'b0, desc_decide_q}),
    .push      (release_push),
    .out_valid (rel_valid),
    .out_data  (release_head),
    .out_ready (rel_ready),
    .count     (release_count)
  );

  assign rel_desc = {{(DESC_W-DESC_KEEP_W-1){1'b0}}, release_head};

  logic credit_return_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return_q <= 1'b0;
    end else begin
      credit_return_q <= release_push;
    end
  end

  assign credit_return = credit_return_q;

  // delay
  logic [13:0] reciprocal;

  lane_recip u_recip (
    .m (decide_rate_q[7:0]),
    .r (reciprocal)
  );

  logic        debt_valid_q;
  logic [29:0] debt_less_one_q;
  logic [13:0] debt_reciprocal_q;
  logic [4:0]  debt_exponent_q;
  logic        product_valid_q;
  logic [4:0]  product_exponent_q;
  logic [43:0] product_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      debt_valid_q    <= 1'b0;
      product_valid_q <= 1'b0;
    end else begin
      debt_valid_q    <= defer_start;
      product_valid_q <= debt_valid_q;
    end
  end

  // the inverted tokens are the debt less one
  always_ff @(posedge clk) begin
    if (decide_valid_q) begin
      debt_less_one_q   <= ~tokens_after[29:0];
      debt_reciprocal_q <= reciprocal;
      debt_exponent_q   <= decide_rate_q[12:8];
    end
  end

  always_ff @(posedge clk) begin
    if (debt_valid_q) begin
      product_exponent_q  <= debt_exponent_q;
      product_q           <= 44'(debt_less_one_q) * 44'(debt_reciprocal_q) + 44'(debt_reciprocal_q);
    end
  end

  // delay = ceil(debt * reciprocal / 2^(13 + e))
  logic [5:0]  quotient_shift;
  logic [43:0] quotient;
  logic        quotient_fraction;
  logic [43:0] quotient_rounded;
  logic [29:0] delay;

  assign quotient_shift    = 6'd13 + 6'(product_exponent_q);
  assign quotient          = product_q >> quotient_shift;
  assign quotient_fraction = ((product_q & ~({44{1'b1}} << quotient_shift)) != '0);
  assign quotient_rounded  = quotient + 44'(quotient_fraction);
  assign delay             = (quotient_rounded[43:30] != '0) ? UNSIGNED_MAX : quotient_rounded[29:0];

  logic [DESC_KEEP_W+29:0]  defer_head;
  logic                     defer_fifo_ready;
  logic [DEFER_COUNT_W-1:0] defer_count;

  reg_fifo #(
    .WIDTH (DESC_KEEP_W + 30),
    .DEPTH (DEFER_DEPTH)
  ) u_defer_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (product_valid_q),
    .in_data   ({delay, desc_delay_q}),
    .in_ready  (defer_fifo_ready),
    .out_valid (defer_valid),
    .out_data  (defer_head),
    .out_ready (defer_ready),
    .count     (defer_count)
  );

  // a lane whose deferral room is used up can issue no new descriptor until the calendar takes one
  assign defer_urgent = !defer_room;
  assign defer_desc   = {{(DESC_W-DESC_KEEP_W){1'b0}}, defer_head[DESC_KEEP_W-1:0]};
  assign defer_delay = defer_head[DESC_KEEP_W +: 30];

  // output room
  logic release_reserve_new;
  logic release_reserve_reins;
  logic release_unneeded;
  logic release_done;
  logic defer_reserve;
  logic defer_unneeded;
  logic defer_done;

  assign release_reserve_new   = issue_new;
  assign release_reserve_reins = reins_take;
  assign release_unneeded = decide_new && !conform;
  assign release_done     = rel_valid && rel_ready;
  assign defer_reserve    = issue_new;
  assign defer_unneeded   = decide_new && conform;
  assign defer_done       = defer_valid && defer_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_used_q <= '0;
      defer_used_q   <= '0;
    end else begin
      release_used_q <= release_used_q + RELEASE_COUNT_W'(release_reserve_new) +
                        RELEASE_COUNT_W'(release_reserve_reins) - RELEASE_COUNT_W'(release_unneeded) -
                        RELEASE_COUNT_W'(release_done);
      defer_used_q   <= defer_used_q + DEFER_COUNT_W'(defer_reserve) - DEFER_COUNT_W'(defer_unneeded) -
                        DEFER_COUNT_W'(defer_done);
    end
  end

  // simulation checks
  // verilator lint_off UNUSEDSIGNAL
  logic unused;
  assign unused = ^{now[UNIT_CYCLES_LOG2-1:0], new_desc[DESC_W-1:DESC_KEEP_W], reins_desc[DESC_W-1:DESC_KEEP_W],
                    reins_fifo_count, defer_fifo_ready, release_count, defer_count};
  // verilator lint_on UNUSEDSIGNAL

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

  always @(posedge clk) begin
    if (reset_seen && rst_n === 1'b1) begin
      if (new_valid) begin
        assert (new_fifo_ready && init_done_q) else $error("shp_lane: new descriptor with no room in the new queue");
      end
      if (issue_new) begin
        assert (32'(new_head[TUNNEL_LSB +: TUNNEL_W]) % LANES == LANE_ID)
          else $error("shp_lane: new descriptor of another lane");
      end
      if (product_valid_q) begin
        assert (defer_fifo_ready) else $error("shp_lane: defer queue overflow");
      end
      if (release_push) begin
        assert (release_count != RELEASE_COUNT_W'(RELEASE_DEPTH)) else $error("shp_lane: release queue overflow");
      end
      if (reins_take) begin
        assert (!decide_new) else $error("shp_lane: reinsertion and decision write the release queue together");
      end
    end
  end
`endif

endmodule
