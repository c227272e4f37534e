`timescale 1ns/1ps

package rbit_tb_pkg;

  // LANE GEOMETRY
  localparam int IN_LANES = 56;
  localparam int OUT_LANES = 41;
  localparam int POSITIONS = 8;
  localparam int IN_BITS = 448;
  localparam int OUT_BITS = 328;

  // INBOUND LOGICAL FIELDS
  localparam int BRST_ACK = 32;
  localparam int WRESP_READY = 33;
  localparam int WREQ_VALID = 34;
  localparam int WREQ_ADDR = 35;
  localparam int WREQ_LEN = 63;
  localparam int WREQ_PROT = 74;
  localparam int RREQ_VALID = 77;
  localparam int RREQ_ADDR = 78;
  localparam int RREQ_LEN = 106;
  localparam int RREQ_PROT = 117;
  localparam int WD_VALID = 120;
  localparam int WD_DATA = 121;
  localparam int WD_STRB = 249;
  localparam int RD_READY = 265;
  localparam int TX0_BASE = 266;
  localparam int TX1_BASE = 356;
  localparam int RX0_READY = 446;
  localparam int RX1_READY = 447;

  // OUTBOUND LOGICAL FIELDS
  localparam int WR_VALID = 8;
  localparam int WR_RESP = 9;
  localparam int WREQ_READY = 11;
  localparam int RREQ_READY = 12;
  localparam int WD_READY = 13;
  localparam int RD_VALID = 14;
  localparam int RD_DATA = 15;
  localparam int RD_RESP = 143;
  localparam int RD_LAST = 145;
  localparam int RX0_BASE = 146;
  localparam int RX1_BASE = 236;
  localparam int TX0_READY = 326;
  localparam int TX1_READY = 327;

  // STATUS BITS
  localparam int STATUS_BUS_RESET = 0;
  localparam int STATUS_RD_ERR = 1;
  localparam int STATUS_WR_ERR = 2;
  localparam int STATUS_IRQ_ANY = 3;
  localparam int STATUS_RD_BUSY = 4;
  localparam int STATUS_WR_BUSY = 5;
  localparam int STATUS_DRAIN = 6;
  localparam int STATUS_BUS_LIVE = 7;

  // REGISTER ADDRESSES
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CTRL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_RAW = 12'h010;
  localparam logic [11:0] ADDR_MAP_IN = 12'h100;
  localparam logic [11:0] ADDR_MAP_OUT = 12'h140;
  localparam logic [11:0] ADDR_INV_IN = 12'h200;
  localparam logic [11:0] ADDR_INV_OUT = 12'h280;
  localparam logic [31:0] ID_VALUE = 32'h52424954;

  // CHANNEL NUMBERS
  localparam int CHANNEL_WREQ = 0;
  localparam int CHANNEL_RREQ = 1;
  localparam int CHANNEL_WDATA = 2;
  localparam int CHANNEL_TX0 = 3;
  localparam int CHANNEL_TX1 = 4;
  localparam int CHANNEL_RDATA = 0;
  localparam int CHANNEL_WRESP = 1;
  localparam int CHANNEL_RX0 = 2;
  localparam int CHANNEL_RX1 = 3;

  // RESET CAUSES OF THE FABRIC SIDE
  localparam int CAUSE_FABRIC = 0;
  localparam int CAUSE_AHB = 1;
  localparam int CAUSE_EDGE = 2;
  localparam int CAUSE_BUS = 3;

  typedef struct packed {
    logic [27:0] addr;
    logic [10:0] len;
    logic [2:0] prot;
  } request_t;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0] strb;
  } write_beat_t;

  typedef struct packed {
    logic [63:0] data;
    logic [7:0] keep;
    logic last;
    logic [15:0] user;
  } stream_beat_t;

  // CLOCKS AND COUNTERS
  localparam real DRIVE_NS = 0.1;
  real bus_ns = 1.176;
  real fabric_ns = 2.0;
  int errors = 0;
  bit tracing = 0;
  int error_limit = 12;
  longint unsigned random_state = 64'h9E3779B97F4A7C15;

  function automatic int window_start(int lane, int lanes);
    int start;
    start = lane - POSITIONS / 2;
    if (start < 0)
      start = 0;
    if (start > lanes - POSITIONS)
      start = lanes - POSITIONS;
    return start;
  endfunction

  function automatic logic [31:0] map_identity(int index, int lanes);
    logic [31:0] value;
    value = '0;
    for (int k = 0; k < 8; k++) begin
      int lane;
      lane = index * 8 + k;
      if (lane < lanes)
        value[4 * k +: 4] = 4'(lane - window_start(lane, lanes));
    end
    return value;
  endfunction

  // Stream fields sit on the lanes as DATA, KEEP, LAST and USER from the lowest bit up.
  function automatic logic [88:0] stream_bits(stream_beat_t beat);
    return {beat.user, beat.last, beat.keep, beat.data};
  endfunction

  function automatic stream_beat_t stream_fields(logic [88:0] bits);
    stream_beat_t beat;
    beat.data = bits[63:0];
    beat.keep = bits[71:64];
    beat.last = bits[72];
    beat.user = bits[88:73];
    return beat;
  endfunction

  // RANDOM NUMBERS
  function automatic void random_seed(int seed);
    random_state = 64'h9E3779B97F4A7C15 ^ (64'(seed) * 64'hBF58476D1CE4E5B9);
    if (random_state == 0)
      random_state = 1;
    for (int i = 0; i < 8; i++)
      void'(random32());
  endfunction

  function automatic int unsigned random32();
    longint unsigned x;
    x = random_state;
    x = x ^ (x >> 12);
    x = x ^ (x << 25);
    x = x ^ (x >> 27);
    random_state = x;
    return 32'((x * 64'h2545F4914F6CDD1D) >> 32);
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(random32() % 100) < percent;
  endfunction

  function automatic logic [127:0] random128();
    return {random32(), random32(), random32(), random32()};
  endfunction

  // ERRORS
  function automatic void fail(string message);
    errors++;
    $display("ERROR at %0.3f ns: %s", $realtime, message);
    if (errors == error_limit) begin
      $display("BENCH FAIL: %0d errors, stopped", errors);
      $finish;
    end
  endfunction

  function automatic void trace_note(string message);
    if (tracing)
      $display("%0.3f ns: %s", $realtime, message);
  endfunction

  function automatic void note(string message);
    $display("%0.3f ns: %s", $realtime, message);
  endfunction

  // NOC LATENCY
  // 64 single-beat reads at one a fabric cycle keep every tag busy. The limit leaves 12 bus cycles of a
  // tag's life to the tile, which needs about 4 of them, and assumes nominal clocks.
  function automatic int noc_latency_limit(real fabric_cycle_ns, real bus_cycle_ns);
    return int'($floor(64.0 * fabric_cycle_ns / bus_cycle_ns)) - 12;
  endfunction

endpackage
