package shp_pkg;

  // descriptor fields
  localparam int DESC_W        = 128;
  localparam int HANDLE_LSB    = 0;
  localparam int HANDLE_W      = 64;
  localparam int LENGTH_LSB    = 64;
  localparam int LENGTH_W      = 14;
  localparam int TENANT_LSB    = 78;
  localparam int TENANT_W      = 10;
  localparam int TUNNEL_LSB    = 88;
  localparam int TUNNEL_W      = 11;

  // reserved bits while a descriptor waits in the calendar
  localparam int LINK_LSB      = 99;
  localparam int LINK_W        = 9;
  localparam int LAPS_LSB      = 108;
  localparam int LAPS_W        = 20;

  // reserved bits on release
  localparam int FLAG_DEFERRED = 99;
  localparam int FLAG_OVER     = 100;

  // bucket record, one endpoint or tenant per 64-bit word
  localparam int REC_W         = 64;
  localparam int TOKENS_LSB    = 0;
  localparam int TOKENS_W      = 30;
  localparam int TOKENS_FRAC   = 6;
  localparam int STAMP_LSB     = 30;
  localparam int STAMP_W       = 14;
  localparam int RATE_LSB      = 44;
  localparam int RATE_W        = 13;
  localparam int BURST_LSB     = 57;
  localparam int BURST_W       = 7;

  // configuration write data
  localparam int CFG_RATE_LSB  = 0;
  localparam int CFG_BURST_LSB = 13;

  // time base
  localparam int UNIT_CYCLES_LOG2 = 6;
  localparam int SLOT_UNITS_LOG2  = 1;
  localparam int SLOTS            = 256;
  localparam int CAL_ENTRIES      = 512;

  // lanes
  localparam int ENDPOINTS_PER_LANE = 512;

  // a lane's new queue, which ingress fills without a handshake
  localparam int NEW_QUEUE_DEPTH  = 7;
  localparam int NEW_COUNT_W      = $clog2(NEW_QUEUE_DEPTH + 1);
  localparam int LANE_REFRESH_SLOTS = 512;

  // tenants
  localparam int TENANTS       = 1024;
  localparam int BANKS         = 8;

  // bist command
  localparam int BIST_ADDR_W   = 8;

  // ring
  localparam int RING_W        = 16;
  localparam int RING_FLITS    = 6;
  localparam int RING_ADDR_W   = 16;

  localparam logic [1:0] RING_OP_READ      = 2'd0;
  localparam logic [1:0] RING_OP_WRITE     = 2'd1;
  localparam logic [1:0] RING_OP_READ_RSP  = 2'd2;
  localparam logic [1:0] RING_OP_WRITE_RSP = 2'd3;

endpackage
