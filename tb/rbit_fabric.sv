`timescale 1ns/1ps

module rbit_fabric
  import rbit_tb_pkg::*;
(
  input  logic fabric_clk,
  input  logic fabric_rst_n,
  output logic [447:0] fabric_in,
  input  logic [327:0] fabric_out
);

  localparam int SOURCES = 5;
  localparam int SINKS = 4;
  localparam int HISTORY = 16;

  // AGENT STATES
  localparam int BLIND = 0;
  localparam int WAITING = 1;
  localparam int ACKING = 2;
  localparam int LIVE = 3;

  // PIN MAP
  logic [2:0] map_in [IN_LANES];
  logic [2:0] map_out [OUT_LANES];
  logic [447:0] inv_in = '0;
  logic [327:0] inv_out = '0;
  int slot_source [IN_LANES];
  int slot_shows [OUT_LANES];

  // TILE MAP OF BRST_ACK
  typedef struct {
    real when;
    bit reset;
    logic [11:0] addr;
    logic [31:0] data;
  } tile_write_t;

  logic [2:0] tile_ack_field = 3'(BRST_ACK / 8 - window_start(BRST_ACK / 8, IN_LANES));
  logic [447:0] tile_inv_in = '0;
  tile_write_t tile_writes [$];

  // LOGICAL VECTORS
  logic [447:0] lin = '0;
  logic [327:0] lout = '0;

  // CONTROL
  int state = BLIND;
  longint cycle = 0;
  longint trust_from = 0;
  bit physical_zero = 0;
  bit junk_on_pins = 0;
  logic [31:0] irq_level = '0;
  int junk_cycles = 2;
  int junk_left = 0;
  int ack_delay = 0;
  int ack_wait = 0;
  int hold_cycles = 0;
  bit ack_level = 0;
  bit auto_ack = 1;
  bit ack_pinned = 0;   // BRST_ACK held at 1 by a test, in every state
  int acks = 0;
  int junk_beats = 0;

  // SOURCES
  int delay [SOURCES];
  int gap_percent [SOURCES];
  bit ready_seen [SOURCES][HISTORY];
  longint presented [SOURCES];
  request_t wreq_queue [$];
  request_t rreq_queue [$];
  write_beat_t wdata_queue [$];
  stream_beat_t tx0_queue [$];
  stream_beat_t tx1_queue [$];

  // REQUEST EDGES
  bit stamping = 0;
  real read_edge [logic [27:0]];
  real write_edge [logic [27:0]];

  // SINKS
  int ready_percent [SINKS];
  bit ready_driven [SINKS][HISTORY];
  longint received [SINKS];

  initial begin
    for (int lane = 0; lane < IN_LANES; lane++)
      map_in[lane] = 3'(lane - window_start(lane, IN_LANES));
    for (int slot = 0; slot < OUT_LANES; slot++)
      map_out[slot] = 3'(slot - window_start(slot, OUT_LANES));
    for (int channel = 0; channel < SOURCES; channel++) begin
      delay[channel] = 0;
      gap_percent[channel] = 0;
      presented[channel] = 0;
      for (int k = 0; k < HISTORY; k++)
        ready_seen[channel][k] = 0;
    end
    for (int channel = 0; channel < SINKS; channel++) begin
      ready_percent[channel] = 100;
      received[channel] = 0;
      for (int k = 0; k < HISTORY; k++)
        ready_driven[channel][k] = 0;
    end
    map_update();
    fabric_in = '0;
  end

  // MAP TABLES
  function automatic void map_update();
    for (int slot = 0; slot < IN_LANES; slot++)
      slot_source[slot] = -1;
    for (int lane = 0; lane < IN_LANES; lane++)
      slot_source[window_start(lane, IN_LANES) + int'(map_in[lane])] = lane;
    for (int slot = 0; slot < OUT_LANES; slot++)
      slot_shows[slot] = window_start(slot, OUT_LANES) + int'(map_out[slot]);
  endfunction

  function automatic logic [447:0] encode(logic [447:0] logical);
    logic [447:0] pins;
    for (int slot = 0; slot < IN_LANES; slot++) begin
      if (slot_source[slot] >= 0)
        pins[8 * slot +: 8] = logical[8 * slot_source[slot] +: 8];
      else
        pins[8 * slot +: 8] = 8'(random32());
    end
    return pins ^ inv_in;
  endfunction

  function automatic logic [327:0] decode(logic [327:0] pins);
    logic [327:0] logical;
    logic [327:0] plain;
    logical = '0;
    plain = pins ^ inv_out;
    for (int slot = 0; slot < OUT_LANES; slot++)
      logical[8 * slot_shows[slot] +: 8] = plain[8 * slot +: 8];
    return logical;
  endfunction

  // BRST_ACK AT THE TILE'S PIN
  // The tile reads BRST_ACK under every reset cause, through the MAP_IN and INV_IN values that it holds at the time.
  // While software rewrites them these differ from this agent's map, so the pin that the tile reads carries the
  // acknowledge in every cycle, whatever the other pins carry. Otherwise a map write or junk on the pins would
  // acknowledge BUS_RESET.
  function automatic void tile_write(logic [11:0] addr, logic [31:0] data, real when);
    tile_write_t change;
    change.when = when;
    change.reset = 0;
    change.addr = addr;
    change.data = data;
    tile_writes.push_back(change);
  endfunction

  // The AHB-Lite reset also drops the writes that have not yet taken effect.
  function automatic void tile_reset(real when);
    tile_write_t change;
    while (tile_writes.size() > 0 && tile_writes[$].when >= when)
      void'(tile_writes.pop_back());
    change.when = when;
    change.reset = 1;
    change.addr = '0;
    change.data = '0;
    tile_writes.push_back(change);
    ack_drive();
  endfunction

  function automatic int tile_ack_pin();
    return 8 * (window_start(BRST_ACK / 8, IN_LANES) + int'(tile_ack_field)) + BRST_ACK % 8;
  endfunction

  // A pin driven now is sampled at the next edge and read through the map as it stands after that edge.
  function automatic void ack_drive();
    while (tile_writes.size() > 0 && tile_writes[0].when < $realtime + fabric_ns - DRIVE_NS / 2.0) begin
      tile_write_t change;
      change = tile_writes.pop_front();
      if (change.reset) begin
        tile_ack_field = 3'(BRST_ACK / 8 - window_start(BRST_ACK / 8, IN_LANES));
        tile_inv_in = '0;
      end
      else if (change.addr == ADDR_MAP_IN + 12'(4 * (BRST_ACK / 64)))
        tile_ack_field = change.data[4 * (BRST_ACK / 8 % 8) +: 3];
      else if (change.addr >= ADDR_INV_IN && change.addr < ADDR_INV_IN + 12'h038)
        tile_inv_in[32 * ((change.addr - ADDR_INV_IN) >> 2) +: 32] = change.data;
    end
    fabric_in[tile_ack_pin()] = lin[BRST_ACK] ^ tile_inv_in[tile_ack_pin()];
  endfunction

  // CONTROL FROM THE TESTS
  function automatic void go_blind();
    state = BLIND;
    ack_level = 0;
    flush();
  endfunction

  // A reset of a live tile loses the requests in flight, so the fabric design starts again with empty queues.
  function automatic void go_waiting(int hold);
    if (state == LIVE)
      flush();
    state = WAITING;
    ack_wait = 0;
    ack_level = 0;
    hold_cycles = hold;
  endfunction

  function automatic void flush();
    wreq_queue.delete();
    rreq_queue.delete();
    wdata_queue.delete();
    tx0_queue.delete();
    tx1_queue.delete();
  endfunction

  function automatic void push_request(bit write, request_t request);
    if (write)
      wreq_queue.push_back(request);
    else
      rreq_queue.push_back(request);
  endfunction

  function automatic void push_wdata(write_beat_t beat);
    wdata_queue.push_back(beat);
  endfunction

  function automatic void push_tx(int channel, stream_beat_t beat);
    if (channel == 0)
      tx0_queue.push_back(beat);
    else
      tx1_queue.push_back(beat);
  endfunction

  function automatic void set_map(logic [2:0] lanes_in [IN_LANES], logic [2:0] slots_out [OUT_LANES], logic [447:0] invert_in,
                                  logic [327:0] invert_out);
    map_in = lanes_in;
    map_out = slots_out;
    inv_in = invert_in;
    inv_out = invert_out;
    map_update();
  endfunction

  function automatic int queue_size(int channel);
    case (channel)
      CHANNEL_WREQ: return wreq_queue.size();
      CHANNEL_RREQ: return rreq_queue.size();
      CHANNEL_WDATA: return wdata_queue.size();
      CHANNEL_TX0: return tx0_queue.size();
      default: return tx1_queue.size();
    endcase
  endfunction

  function automatic int pending();
    return wreq_queue.size() + rreq_queue.size() + wdata_queue.size() + tx0_queue.size() + tx1_queue.size();
  endfunction

  function automatic bit is_live();
    return state == LIVE;
  endfunction

  function automatic bit allowed(int channel);
    longint when;
    when = cycle - longint'(delay[channel]);
    if (when < trust_from)
      return 0;
    return ready_seen[channel][int'(when % HISTORY)];
  endfunction

  // SINK CHECKS
  task automatic take_beats();
    bit valid [SINKS];
    valid[CHANNEL_RDATA] = lout[RD_VALID];
    valid[CHANNEL_WRESP] = lout[WR_VALID];
    valid[CHANNEL_RX0] = lout[RX0_BASE];
    valid[CHANNEL_RX1] = lout[RX1_BASE];
    for (int channel = 0; channel < SINKS; channel++) begin
      if (!valid[channel])
        continue;
      received[channel]++;
      if (!ready_driven[channel][int'((cycle - 4) % HISTORY)])
        fail($sformatf("fabric sink %0d: beat in cycle %0d without READY four cycles before", channel, cycle));
    end
    if (valid[CHANNEL_RDATA])
      rbit_tb.u_model.fabric_rdata(lout[RD_DATA +: 128], lout[RD_RESP +: 2], lout[RD_LAST]);
    if (valid[CHANNEL_WRESP])
      rbit_tb.u_model.fabric_wresp(lout[WR_RESP +: 2]);
    if (valid[CHANNEL_RX0])
      rbit_tb.u_model.fabric_rx(0, stream_fields(lout[RX0_BASE + 1 +: 89]));
    if (valid[CHANNEL_RX1])
      rbit_tb.u_model.fabric_rx(1, stream_fields(lout[RX1_BASE + 1 +: 89]));
  endtask

  // SOURCE BEATS
  task automatic give_beats();
    for (int channel = 0; channel < SOURCES; channel++) begin
      bit present;
      present = allowed(channel) && !chance(gap_percent[channel]);
      case (channel)
        CHANNEL_WREQ: begin
          if (present && wreq_queue.size() > 0) begin
            request_t request;
            request = wreq_queue.pop_front();
            lin[WREQ_VALID] = 1;
            lin[WREQ_ADDR +: 28] = request.addr;
            lin[WREQ_LEN +: 11] = request.len;
            lin[WREQ_PROT +: 3] = request.prot;
            presented[channel]++;
            if (stamping)
              write_edge[request.addr] = $realtime - DRIVE_NS;
            rbit_tb.u_model.fabric_request(1, request);
          end
        end
        CHANNEL_RREQ: begin
          if (present && rreq_queue.size() > 0) begin
            request_t request;
            request = rreq_queue.pop_front();
            lin[RREQ_VALID] = 1;
            lin[RREQ_ADDR +: 28] = request.addr;
            lin[RREQ_LEN +: 11] = request.len;
            lin[RREQ_PROT +: 3] = request.prot;
            presented[channel]++;
            if (stamping)
              read_edge[request.addr] = $realtime - DRIVE_NS;
            rbit_tb.u_model.fabric_request(0, request);
          end
        end
        CHANNEL_WDATA: begin
          if (present && wdata_queue.size() > 0) begin
            write_beat_t beat;
            beat = wdata_queue.pop_front();
            lin[WD_VALID] = 1;
            lin[WD_DATA +: 128] = beat.data;
            lin[WD_STRB +: 16] = beat.strb;
            presented[channel]++;
            rbit_tb.u_model.fabric_wdata(beat);
          end
        end
        CHANNEL_TX0: begin
          if (present && tx0_queue.size() > 0) begin
            stream_beat_t beat;
            beat = tx0_queue.pop_front();
            lin[TX0_BASE] = 1;
            lin[TX0_BASE + 1 +: 89] = stream_bits(beat);
            presented[channel]++;
            rbit_tb.u_model.fabric_tx(0, beat);
          end
        end
        default: begin
          if (present && tx1_queue.size() > 0) begin
            stream_beat_t beat;
            beat = tx1_queue.pop_front();
            lin[TX1_BASE] = 1;
            lin[TX1_BASE + 1 +: 89] = stream_bits(beat);
            presented[channel]++;
            rbit_tb.u_model.fabric_tx(1, beat);
          end
        end
      endcase
    end
  endtask

  // Junk beats carry VALID 1 while the tile is held by BUS_RESET. The model is not told of them, so any
  // AXI4 or stream traffic that they cause is reported as unexpected.
  function automatic void give_junk();
    lin[WREQ_VALID] = 1;
    lin[RREQ_VALID] = 1;
    lin[WD_VALID] = 1;
    lin[TX0_BASE] = 1;
    lin[TX1_BASE] = 1;
    junk_beats++;
  endfunction

  // BUS RESET ACKNOWLEDGE
  function automatic void follow_status();
    bit bus_reset;
    bit bus_live;
    int previous;
    previous = state;
    bus_reset = lout[STATUS_BUS_RESET];
    bus_live = lout[STATUS_BUS_LIVE];
    case (state)
      LIVE: begin
        if (bus_reset) begin
          state = WAITING;
          ack_wait = 0;
          flush();
        end
      end
      WAITING: begin
        if (bus_live && bus_reset) begin
          if (ack_wait == 0)
            junk_left = junk_cycles;
          ack_wait++;
          if (auto_ack && ack_wait > ack_delay && junk_left == 0) begin
            state = ACKING;
            ack_level = 1;
            acks++;
          end
        end
        else if (bus_live && !bus_reset) begin
          state = LIVE;
          trust_from = cycle;
        end
      end
      ACKING: begin
        if (!bus_reset) begin
          ack_level = 0;
          state = LIVE;
          trust_from = cycle;
        end
      end
      default: begin
      end
    endcase
    if (state != previous)
      trace_note($sformatf("fabric agent: state %0d to %0d, status lane %02x", previous, state, lout[7:0]));
  endfunction

  // The fabric design is reset with the tile's fabric side.
  always @(negedge fabric_rst_n)
    go_blind();

  always @(posedge fabric_rst_n)
    go_waiting(4);

  // FABRIC CYCLE
  always @(posedge fabric_clk) begin
    #(DRIVE_NS);
    cycle++;
    lout = decode(fabric_out);
    if (state != BLIND)
      take_beats();
    if (hold_cycles > 0)
      hold_cycles--;
    else if (state != BLIND)
      follow_status();

    // ready history
    ready_seen[CHANNEL_WREQ][int'(cycle % HISTORY)] = state == LIVE && lout[WREQ_READY];
    ready_seen[CHANNEL_RREQ][int'(cycle % HISTORY)] = state == LIVE && lout[RREQ_READY];
    ready_seen[CHANNEL_WDATA][int'(cycle % HISTORY)] = state == LIVE && lout[WD_READY];
    ready_seen[CHANNEL_TX0][int'(cycle % HISTORY)] = state == LIVE && lout[TX0_READY];
    ready_seen[CHANNEL_TX1][int'(cycle % HISTORY)] = state == LIVE && lout[TX1_READY];

    // random idle payloads
    lin = {random128(), random128(), random128(), random128()};
    lin[WREQ_VALID] = 0;
    lin[RREQ_VALID] = 0;
    lin[WD_VALID] = 0;
    lin[TX0_BASE] = 0;
    lin[TX1_BASE] = 0;
    lin[31:0] = irq_level;
    lin[BRST_ACK] = ack_level;
    if (ack_pinned)
      lin[BRST_ACK] = 1;

    // sink ready
    for (int channel = 0; channel < SINKS; channel++) begin
      bit ready;
      ready = state == LIVE && chance(ready_percent[channel]);
      ready_driven[channel][int'(cycle % HISTORY)] = ready;
      case (channel)
        CHANNEL_RDATA: lin[RD_READY] = ready;
        CHANNEL_WRESP: lin[WRESP_READY] = ready;
        CHANNEL_RX0: lin[RX0_READY] = ready;
        default: lin[RX1_READY] = ready;
      endcase
    end

    if (state == LIVE)
      give_beats();
    else if (state == WAITING && junk_left > 0) begin
      give_junk();
      junk_left--;
    end

    rbit_tb.u_model.fabric_cycle(lin, lout, state != BLIND);
    if (physical_zero)
      fabric_in = '0;
    else if (junk_on_pins)
      fabric_in = {random128(), random128(), random128(), random128()};
    else
      fabric_in = encode(lin);
    ack_drive();
  end

endmodule
