`timescale 1ns/1ps

module rbit_model
  import rbit_tb_pkg::*;
(
  input  logic bus_clk,
  input  logic bus_rst_n,
  input  logic fabric_rst_n,
  input  logic [327:0] fabric_out,
  input  logic [31:0] irq
);

  typedef struct {
    logic [27:0] addr;
    int len;
    logic [2:0] prot;
    longint request;
    longint beat;
    bit old;
  } burst_t;

  typedef struct {
    logic [127:0] data;
    logic [1:0] resp;
  } read_beat_t;

  typedef struct {
    longint beat;
    int count;
  } read_request_t;

  typedef struct {
    int bursts;
    int done;
    logic [1:0] worst;
  } write_request_t;

  typedef struct {
    real time_ns;
    bit value;
    real early;
    real late;
    bit hard;
  } change_t;

  typedef struct {
    real time_ns;
    logic [7:0] value;
    logic [7:0] mask;
    bit lane;
  } observation_t;

  localparam stream_beat_t NULL_BEAT = '{data: '0, keep: '0, last: 1'b1, user: '0};

  // REGISTERS
  bit edge_enable = 0;
  logic [31:0] irq_enable = '0;
  logic [31:0] map_in_reg [7];
  logic [31:0] map_out_reg [6];
  logic [31:0] inv_in_reg [14];
  logic [31:0] inv_out_reg [11];
  logic [327:0] inv_out_pins = '0;
  logic [327:0] inv_out_history [4];
  real inv_out_replaced [4];
  logic [327:0] status_lane_pins = '0;
  bit previous_error_write = 0;

  // FABRIC SIDE RESET
  bit cause [4];
  bit in_reset = 1;
  real enter_time = 0.0;
  real certain_from = 0.0;
  real settle_until = 0.0;
  bit stretching = 0;
  bit bus_tail = 0;
  real exit_early = 0.0;
  real exit_late = 0.0;
  bit other_held = 1;
  real other_until = 1.0e12;
  bit fabric_cut_pending = 0;
  real fabric_cut_time = 0.0;
  real alone_since = 0.0;
  real lane_until = 0.0;   // the status lane may show STATUS until then
  real bus_live_since = 0.0;
  bit bus_live = 0;
  bit bus_in_reset = 1;
  longint fabric_resets = 0;
  longint bus_resets = 0;

  // READ PATH
  burst_t ar_expect [$];
  burst_t ar_old [$];
  real ar_old_until = 0.0;
  int ar_old_late = 0;
  bit ar_rise_old = 0;
  bit ar_offered = 0;
  bit ar_offered_old = 0;
  real ar_rise_time = 0.0;
  real ar_rise_times [$];
  burst_t read_issued [16][$];
  int read_position [16];
  int read_count [16];
  int read_total = 0;
  int read_old = 0;
  real read_done [16][$];
  read_beat_t read_beats [longint];
  read_request_t read_expect [$];
  int read_delivered = 0;
  longint read_beat_next = 0;
  longint read_request_next = 0;

  // WRITE PATH
  burst_t aw_expect [$];
  burst_t aw_old [$];
  real aw_old_until = 0.0;
  bit aw_rise_old = 0;
  bit aw_offered = 0;
  bit aw_offered_old = 0;
  real aw_rise_time = 0.0;
  real aw_rise_times [$];
  burst_t w_order [$];
  int w_position = 0;
  burst_t write_issued [16][$];
  int write_count [16];
  int write_total = 0;
  int write_old = 0;
  real write_done [16][$];
  write_beat_t write_data [longint];
  longint write_data_next = 0;
  longint write_beat_next = 0;
  longint write_epoch_base = 0;
  write_request_t write_requests [longint];
  longint write_expect [$];
  longint write_request_next = 0;
  bit pad_started = 0;
  real pad_until = 0.0;
  int pad_late = 0;

  // STREAMS
  stream_beat_t tx_expect [2][$];
  stream_beat_t tx_old [2][$];
  bit tx_old_phase [2];
  real tx_old_until [2];
  int tx_old_late [2];
  bit tx_closed [2];
  stream_beat_t rx_expect [2][$];
  bit rx_cut_pending [2];
  real rx_cut_time [2];
  bit rx_drop_tail [2];
  bit rx_closed [2];

  // STATUS AND INTERRUPTS
  change_t status_history [8][$];
  bit status_base [8];
  observation_t observations [$];
  logic [31:0] lin_irq = '0;
  bit lin_ack = 0;
  logic [31:0] raw_ring [8];
  int raw_index = 0;
  logic [31:0] irq_expect = '0;
  logic [31:0] irq_before = '0;
  real irq_change [32];
  real irq_change_before [32];
  real irq_bound [32];
  real irq_bound_before [32];
  longint irq_checks = 0;
  logic [31:0] irq_reported = '0;
  bit status_reported [2][8];
  real drain_switch_ns = -1.0;

  // COUNTS
  longint ahb_errors = 0;
  longint status_checks = 0;
  longint null_beats = 0;
  longint padded_beats = 0;
  longint dropped_rx = 0;

  initial begin
    for (int i = 0; i < 4; i++)
      cause[i] = 1;
    for (int id = 0; id < 16; id++) begin
      read_position[id] = 0;
      read_count[id] = 0;
      write_count[id] = 0;
    end
    for (int i = 0; i < 8; i++) begin
      status_base[i] = 0;
      raw_ring[i] = '0;
      status_reported[0][i] = 0;
      status_reported[1][i] = 0;
    end
    status_base[STATUS_BUS_RESET] = 1;
    for (int i = 0; i < 32; i++) begin
      irq_change[i] = 0.0;
      irq_change_before[i] = 0.0;
      irq_bound[i] = 0.0;
      irq_bound_before[i] = 0.0;
    end
    for (int channel = 0; channel < 2; channel++) begin
      tx_old_phase[channel] = 0;
      tx_old_until[channel] = 0.0;
      tx_old_late[channel] = 0;
      tx_closed[channel] = 1;
      rx_cut_pending[channel] = 0;
      rx_cut_time[channel] = 0.0;
      rx_drop_tail[channel] = 0;
      rx_closed[channel] = 1;
    end
    for (int i = 0; i < 4; i++) begin
      inv_out_history[i] = '0;
      inv_out_replaced[i] = -100.0;
    end
    registers_reset();
  end

  // REGISTER STATE
  function automatic void registers_reset();
    edge_enable = 0;
    irq_enable = '0;
    for (int i = 0; i < 7; i++)
      map_in_reg[i] = map_identity(i, IN_LANES);
    for (int i = 0; i < 6; i++)
      map_out_reg[i] = map_identity(i, OUT_LANES);
    for (int i = 0; i < 14; i++)
      inv_in_reg[i] = '0;
    for (int i = 0; i < 11; i++)
      inv_out_reg[i] = '0;
    pins_update();
  endfunction

  function automatic void pins_update();
    logic [327:0] previous;
    previous = inv_out_pins;
    for (int i = 0; i < 10; i++)
      inv_out_pins[32 * i +: 32] = inv_out_reg[i];
    inv_out_pins[327:320] = inv_out_reg[10][7:0];
    status_lane_pins = '0;
    for (int slot = 0; slot < OUT_LANES; slot++) begin
      int lane;
      lane = window_start(slot, OUT_LANES) + int'(map_out_reg[slot / 8][4 * (slot % 8) +: 3]);
      if (lane == 0)
        status_lane_pins[8 * slot +: 8] = 8'hFF;
    end
    if (previous != inv_out_pins) begin
      for (int i = 3; i > 0; i--) begin
        inv_out_history[i] = inv_out_history[i - 1];
        inv_out_replaced[i] = inv_out_replaced[i - 1];
      end
      inv_out_history[0] = previous;
      inv_out_replaced[0] = $realtime;
    end
  endfunction

  // STATUS HISTORY
  // Changes are kept in time order, since some of them are dated at a later edge. A change from a register write
  // is hard: a read on the AHB-Lite port sees it at once, and only the status lane lags it.
  function automatic void set_status(int index, bit value, real early, real late, real when, bit hard = 0);
    change_t change;
    int position;
    if (status_value_at(index, when) == value)
      return;
    change.time_ns = when;
    change.value = value;
    change.early = early;
    change.late = late;
    change.hard = hard;
    position = status_history[index].size();
    while (position > 0 && status_history[index][position - 1].time_ns > when)
      position--;
    status_history[index].insert(position, change);
    while (status_history[index].size() > 64 && status_history[index][0].time_ns < $realtime - 400.0) begin
      status_base[index] = status_history[index][0].value;
      void'(status_history[index].pop_front());
    end
  endfunction

  function automatic bit status_value_at(int index, real when);
    bit value;
    value = status_base[index];
    foreach (status_history[index][i])
      if (status_history[index][i].time_ns <= when)
        value = status_history[index][i].value;
    return value;
  endfunction

  function automatic bit status_accepts(int index, real when, bit seen, bit lane);
    bit prior;
    if (status_value_at(index, when) == seen)
      return 1;
    prior = status_base[index];
    foreach (status_history[index][i]) begin
      change_t change;
      real late;
      change = status_history[index][i];
      late = change.hard ? (lane ? 3.0 * fabric_ns : 0.0) : change.late;
      if (change.time_ns > when && change.time_ns - change.early <= when && change.value == seen)
        return 1;
      if (change.time_ns <= when && when < change.time_ns + late && prior == seen)
        return 1;
      prior = change.value;
    end
    return 0;
  endfunction

  function automatic bit drain_near(real when);
    real window;
    window = 8.0 * fabric_ns + 8.0 * bus_ns;
    if (status_value_at(STATUS_DRAIN, when) || status_value_at(STATUS_DRAIN, when - window))
      return 1;
    foreach (status_history[STATUS_DRAIN][i])
      if (status_history[STATUS_DRAIN][i].time_ns > when - window && status_history[STATUS_DRAIN][i].time_ns < when + window)
        return 1;
    return 0;
  endfunction

  function automatic void observe_status(real when, logic [7:0] value, logic [7:0] mask, bit lane);
    observation_t observation;
    observation.time_ns = when;
    observation.value = value;
    observation.mask = mask;
    observation.lane = lane;
    observations.push_back(observation);
  endfunction

  function automatic void judge_observations();
    real horizon;
    horizon = $realtime - 8.0 * fabric_ns;
    while (observations.size() > 0 && observations[0].time_ns < horizon) begin
      observation_t observation;
      observation = observations.pop_front();
      status_checks++;
      for (int index = 0; index < 8; index++) begin
        if (!observation.mask[index])
          continue;
        if (index == STATUS_BUS_LIVE && drain_near(observation.time_ns))
          continue;
        if (status_accepts(index, observation.time_ns, observation.value[index], observation.lane))
          status_reported[observation.lane][index] = 0;
        else if (!status_reported[observation.lane][index]) begin
          string where;
          where = observation.lane ? "the status lane" : "the AHB-Lite port";
          status_reported[observation.lane][index] = 1;
          fail($sformatf("STATUS bit %0d is %0d on %s at %0.3f ns, the model has %0d", index, observation.value[index], where,
                         observation.time_ns, status_value_at(index, observation.time_ns)));
        end
      end
    end
  endfunction

  // Bus-side live bits reach the fabric domain through synchronizers and the lane through two flops.
  function automatic real bus_late();
    return 5.0 * fabric_ns + 6.0 * bus_ns;
  endfunction

  // An epoch switch can be dated at a later fabric edge than the event that causes it. A DRAIN update is never
  // dated before the latest switch already recorded: one dated before it would compare with the value that the
  // history holds before the switch, and could leave the switch's DRAIN 1 standing after the last old burst.
  function automatic void set_drain(bit value, real early, real when);
    if (when < drain_switch_ns)
      when = drain_switch_ns;
    set_status(STATUS_DRAIN, value, early, bus_late(), when);
  endfunction

  // An address offered before the reset, or in its grace time, is drained like the bursts already issued.
  function automatic int old_open();
    return read_old + write_old + int'(ar_offered_old) + int'(aw_offered_old);
  endfunction

  function automatic void busy_update(real when = -1.0);
    if (when < $realtime)
      when = $realtime;
    set_status(STATUS_RD_BUSY, read_total > 0, 4.0 * bus_ns + fabric_ns, bus_late(), when);
    set_status(STATUS_WR_BUSY, write_total > 0, 4.0 * bus_ns + fabric_ns, bus_late(), when);
    set_drain(bus_live && old_open() > 0, 2.0 * bus_ns, when);
  endfunction

  // The specification gives IRQ_ANY no latency of its own. It is allowed that of irq and a synchronizer back.
  function automatic void irq_any_update(real when, real extra = 0.0);
    set_status(STATUS_IRQ_ANY, !in_reset && (lin_irq & irq_enable) != 0, 0.0, 6.0 * fabric_ns + 4.0 * bus_ns + extra, when);
  endfunction

  // FABRIC SIDE RESET
  // The fabric side leaves reset 16 fabric cycles after its last cause ended. The end of a cause is known to the
  // model only within end_early before and end_late after when, and the tile may take 2 more cycles to register it.
  function automatic void causes_update(real when, real lag, real irq_fall = 0.0, real end_early = 0.0, real end_late = 0.0);
    bit now_in_reset;
    reset_progress();
    now_in_reset = cause[CAUSE_FABRIC] || cause[CAUSE_AHB] || cause[CAUSE_EDGE] || cause[CAUSE_BUS];
    if (cause[CAUSE_FABRIC] || cause[CAUSE_AHB] || cause[CAUSE_EDGE]) begin
      other_held = 1;
      other_until = 1.0e12;
    end
    else if (other_held) begin
      other_held = 0;
      other_until = when + end_late + 20.0 * fabric_ns;
    end
    if (bus_cause_alone(when))
      alone_since = when;
    trace_note($sformatf("model: causes fabric %0d ahb %0d edge %0d bus %0d from %0.3f ns", cause[CAUSE_FABRIC], cause[CAUSE_AHB],
                         cause[CAUSE_EDGE], cause[CAUSE_BUS], when));
    if (now_in_reset) begin
      if (stretching && bus_tail)
        lane_until = when + lag;
      stretching = 0;
      if (!in_reset) begin
        in_reset = 1;
        enter_time = when;
        certain_from = when + lag;
        fabric_resets++;
        if (!bus_in_reset)
          switch_epoch(when, lag);
      end
    end
    else if (in_reset && !stretching) begin
      stretching = 1;
      bus_tail = !other_held && when >= other_until;
      exit_early = when - end_early + 16.0 * fabric_ns;
      exit_late = when + end_late + 18.0 * fabric_ns;
      settle_until = exit_late + 4.0 * fabric_ns;
    end
    irq_target_update(when, irq_fall);
    irq_any_update(when);
  endfunction

  // Applied at the first event after the earliest exit. Interrupts and IRQ_ANY may follow as late as the latest exit.
  function automatic void reset_progress();
    if (!stretching || $realtime < exit_early)
      return;
    stretching = 0;
    in_reset = 0;
    trace_note($sformatf("model: the fabric side leaves reset between %0.3f and %0.3f ns", exit_early, exit_late));
    irq_target_update(exit_early, exit_late - exit_early + 3.0 * fabric_ns + 4.0 * bus_ns);
    irq_any_update(exit_early, exit_late - exit_early);
  endfunction

  // Another cause holds the fabric side until its own stretch has ended.
  function automatic bit bus_cause_alone(real when);
    return cause[CAUSE_BUS] && !other_held && when >= other_until;
  endfunction

  // The bus side learns of a fabric side reset a few cycles late, so old bursts may still be issued in this grace
  // time; after it, new AR and AW must wait until every old burst has completed.
  function automatic real grace();
    return 2.0 * fabric_ns + 10.0 * bus_ns;
  endfunction

  function automatic void switch_epoch(real when, real lag);
    longint base;
    foreach (ar_expect[i])
      ar_old.push_back(ar_expect[i]);
    ar_expect.delete();
    ar_old_until = when + grace();
    ar_old_late = 0;
    foreach (aw_expect[i])
      aw_old.push_back(aw_expect[i]);
    aw_expect.delete();
    aw_old_until = when + grace();
    for (int id = 0; id < 16; id++) begin
      foreach (read_issued[id][i]) begin
        if (!read_issued[id][i].old)
          read_old++;
        read_issued[id][i].old = 1;
      end
      foreach (write_issued[id][i]) begin
        if (!write_issued[id][i].old)
          write_old++;
        write_issued[id][i].old = 1;
      end
    end
    foreach (w_order[i])
      w_order[i].old = 1;
    ar_offered_old = ar_offered;
    aw_offered_old = aw_offered;
    pad_started = 0;
    pad_until = when + grace();
    pad_late = 0;
    base = write_data_next > write_beat_next ? write_data_next : write_beat_next;
    write_data_next = base;
    write_beat_next = base;
    write_epoch_base = base;
    for (int channel = 0; channel < 2; channel++) begin
      foreach (tx_expect[channel][i])
        tx_old[channel].push_back(tx_expect[channel][i]);
      tx_expect[channel].delete();
      tx_old_phase[channel] = 1;
      tx_old_until[channel] = when + grace();
      tx_old_late[channel] = 0;
      rx_cut_pending[channel] = 1;
      rx_cut_time[channel] = when + 2.0 * fabric_ns + 8.0 * bus_ns;
    end
    fabric_cut_pending = 1;
    fabric_cut_time = when + lag;
    if (when > drain_switch_ns)
      drain_switch_ns = when;
    set_drain(1, 0.0, when);
    busy_update(when);
  endfunction

  function automatic void fabric_cut();
    if (!fabric_cut_pending || $realtime < fabric_cut_time)
      return;
    fabric_cut_pending = 0;
    read_expect.delete();
    read_delivered = 0;
    read_beats.delete();
    write_expect.delete();
    write_requests.delete();
  endfunction

  // Data of old bursts stays until they have completed, since some of it may still go out in the grace time.
  function automatic void old_data_release();
    longint keys [$];
    if (write_old > 0)
      return;
    foreach (write_data[key])
      if (key < write_epoch_base)
        keys.push_back(key);
    foreach (keys[i])
      write_data.delete(keys[i]);
  endfunction

  function automatic void rx_cut(int channel);
    if (!rx_cut_pending[channel] || $realtime < rx_cut_time[channel])
      return;
    rx_cut_pending[channel] = 0;
    dropped_rx += rx_expect[channel].size();
    rx_expect[channel].delete();
    rx_drop_tail[channel] = !rx_closed[channel];
  endfunction

  // RESET EVENTS FROM THE BENCH
  function automatic void fabric_reset_start();
    cause[CAUSE_FABRIC] = 1;
    causes_update($realtime, 0.0, 2.0 * fabric_ns + 4.0 * bus_ns);
  endfunction

  // fabric_rst_n is released through two flops
  function automatic void fabric_reset_end();
    cause[CAUSE_FABRIC] = 0;
    causes_update($realtime, 0.0, 0.0, 0.0, 3.0 * fabric_ns);
  endfunction

  function automatic void ahb_reset_start(real edge_time);
    registers_reset();
    rbit_tb.u_fabric.tile_reset(edge_time);
    cause[CAUSE_AHB] = 1;
    cause[CAUSE_EDGE] = 1;
    set_status(STATUS_RD_ERR, 0, 0.0, 0.0, edge_time, 1);
    set_status(STATUS_WR_ERR, 0, 0.0, 0.0, edge_time, 1);
    irq_target_update(edge_time);
    causes_update(edge_time, 2.0 * fabric_ns + 0.01);
  endfunction

  function automatic void ahb_reset_end(real when);
    cause[CAUSE_AHB] = 0;
    causes_update(when, 0.0);
  endfunction

  function automatic void bus_reset_start();
    real when;
    longint base;
    when = $realtime;
    base = write_data_next > write_beat_next ? write_data_next : write_beat_next;
    write_data_next = base;
    write_beat_next = base;
    write_epoch_base = base;
    write_data.delete();
    bus_resets++;
    bus_in_reset = 1;
    bus_live = 0;
    ar_expect.delete();
    ar_old.delete();
    aw_expect.delete();
    aw_old.delete();
    w_order.delete();
    w_position = 0;
    for (int id = 0; id < 16; id++) begin
      read_issued[id].delete();
      write_issued[id].delete();
      read_position[id] = 0;
      read_count[id] = 0;
      write_count[id] = 0;
      read_done[id].delete();
      write_done[id].delete();
    end
    read_total = 0;
    write_total = 0;
    read_old = 0;
    write_old = 0;
    ar_offered = 0;
    aw_offered = 0;
    ar_offered_old = 0;
    aw_offered_old = 0;
    pad_started = 0;
    ar_rise_times.delete();
    aw_rise_times.delete();
    for (int channel = 0; channel < 2; channel++) begin
      tx_expect[channel].delete();
      tx_old[channel].delete();
      tx_old_phase[channel] = 0;
      tx_closed[channel] = 1;
      rx_drop_tail[channel] = 0;
      rx_closed[channel] = 1;
      rx_cut_pending[channel] = 1;
      rx_cut_time[channel] = when + 6.0 * fabric_ns;
    end
    set_status(STATUS_BUS_LIVE, 0, 0.0, 4.0 * fabric_ns, when);
    set_status(STATUS_BUS_RESET, 1, 0.0, 4.0 * fabric_ns, when);
    set_drain(0, 0.0, when);
    busy_update();
    cause[CAUSE_BUS] = 1;
    fabric_cut_pending = 1;
    fabric_cut_time = when + 6.0 * fabric_ns;
    causes_update(when, 6.0 * fabric_ns, 5.0 * fabric_ns + 4.0 * bus_ns);
  endfunction

  function automatic void bus_reset_end();
    bus_in_reset = 0;
    bus_live = 1;
    bus_live_since = $realtime;
    set_status(STATUS_BUS_LIVE, 1, 0.0, 4.0 * fabric_ns + 3.0 * bus_ns, $realtime + 2.0 * bus_ns);
  endfunction

  function automatic void bus_reset_clear(real when, real early, real late, bit hard = 0);
    if (!cause[CAUSE_BUS])
      return;
    cause[CAUSE_BUS] = 0;
    set_status(STATUS_BUS_RESET, 0, early, late, when, hard);
    causes_update(when, 0.0, 0.0, early, late);
  endfunction

  // ID RULE
  // The tile picks the ID when it queues a burst, up to four bursts ahead of the port, and counts a burst until
  // three cycles after its response. An ID is therefore judged only against counts that are certain over that time.
  function automatic void id_rule(bit write, int id);
    string channel;
    real low;
    int counts [16];
    int most [16];
    channel = write ? "AXI AW" : "AXI AR";
    low = $realtime - 8.0 * bus_ns;
    if (write) begin
      if (aw_rise_times.size() >= 4 && aw_rise_times[0] < low)
        low = aw_rise_times[0];
      aw_rise_times.push_back($realtime);
      while (aw_rise_times.size() > 4)
        void'(aw_rise_times.pop_front());
    end
    else begin
      if (ar_rise_times.size() >= 4 && ar_rise_times[0] < low)
        low = ar_rise_times[0];
      ar_rise_times.push_back($realtime);
      while (ar_rise_times.size() > 4)
        void'(ar_rise_times.pop_front());
    end
    low = low - 8.0 * bus_ns;
    for (int j = 0; j < 16; j++) begin
      counts[j] = write ? write_count[j] : read_count[j];
      most[j] = counts[j];
      if (write) begin
        foreach (write_done[j][k])
          if (write_done[j][k] > low)
            most[j]++;
      end
      else begin
        foreach (read_done[j][k])
          if (read_done[j][k] > low)
            most[j]++;
      end
    end
    if (counts[id] >= 4)
      fail($sformatf("%s: burst on ID %0d, which already has %0d bursts outstanding", channel, id, counts[id]));
    for (int j = 0; j < 16; j++) begin
      if ((j < id && most[j] <= counts[id]) || (j > id && most[j] < counts[id]))
        fail($sformatf("%s: burst on ID %0d with %0d outstanding, but ID %0d had at most %0d", channel, id, counts[id], j,
                       most[j]));
    end
  endfunction

  function automatic void prune_done();
    for (int j = 0; j < 16; j++) begin
      while (read_done[j].size() > 0 && read_done[j][0] < $realtime - 200.0 * bus_ns)
        void'(read_done[j].pop_front());
      while (write_done[j].size() > 0 && write_done[j][0] < $realtime - 200.0 * bus_ns)
        void'(write_done[j].pop_front());
    end
  endfunction

  // SPLITTING
  function automatic int split(request_t request, longint number, longint beat, ref burst_t bursts [$]);
    int remaining;
    logic [27:0] addr;
    int count;
    remaining = int'(request.len) + 1;
    addr = request.addr;
    count = 0;
    while (remaining > 0) begin
      burst_t burst;
      int length;
      length = 256 - int'(addr[7:0]);
      if (length > 16)
        length = 16;
      if (length > remaining)
        length = remaining;
      burst.addr = addr;
      burst.len = length - 1;
      burst.prot = request.prot;
      burst.request = number;
      burst.beat = beat;
      burst.old = 0;
      bursts.push_back(burst);
      addr = addr + 28'(length);
      beat += longint'(length);
      remaining -= length;
      count++;
    end
    return count;
  endfunction

  function automatic bit same_burst(burst_t burst, logic [27:0] addr, int len, logic [2:0] prot);
    return burst.addr == addr && burst.len == len && burst.prot == prot;
  endfunction

  function automatic string burst_text(logic [27:0] addr, int len, logic [2:0] prot);
    return $sformatf("address 0x%08x length %0d prot %0d", {addr, 4'h0}, len + 1, prot);
  endfunction

  // FABRIC SIDE EVENTS
  function automatic void fabric_request(bit write, request_t request);
    reset_progress();
    if (in_reset)
      return;
    if (!write) begin
      read_request_t entry;
      void'(split(request, read_request_next, read_beat_next, ar_expect));
      entry.beat = read_beat_next;
      entry.count = int'(request.len) + 1;
      read_expect.push_back(entry);
      read_beat_next += longint'(request.len) + 1;
      read_request_next++;
    end
    else begin
      write_request_t entry;
      entry.bursts = split(request, write_request_next, write_beat_next, aw_expect);
      entry.done = 0;
      entry.worst = 2'b00;
      write_requests[write_request_next] = entry;
      write_expect.push_back(write_request_next);
      write_beat_next += longint'(request.len) + 1;
      write_request_next++;
    end
  endfunction

  function automatic void fabric_wdata(write_beat_t beat);
    reset_progress();
    if (in_reset)
      return;
    write_data[write_data_next] = beat;
    write_data_next++;
  endfunction

  function automatic void fabric_tx(int channel, stream_beat_t beat);
    reset_progress();
    if (in_reset)
      return;
    tx_expect[channel].push_back(beat);
  endfunction

  function automatic bit held(string channel);
    reset_progress();
    if (in_reset && $realtime >= certain_from) begin
      fail($sformatf("fabric %s: beat on fabric_out with the fabric side in reset", channel));
      return 1;
    end
    return 0;
  endfunction

  function automatic void fabric_rdata(logic [127:0] data, logic [1:0] resp, bit last);
    read_request_t head;
    longint beat;
    fabric_cut();
    if (held("rdata"))
      return;
    if (read_expect.size() == 0) begin
      fail("fabric rdata: beat with no read request outstanding");
      return;
    end
    head = read_expect[0];
    beat = head.beat + longint'(read_delivered);
    if (!read_beats.exists(beat))
      fail($sformatf("fabric rdata: beat %0d of a request delivered before the NoC returned it", read_delivered));
    else begin
      if (read_beats[beat].data !== data)
        fail($sformatf("fabric rdata: beat %0d data %032x, expected %032x", read_delivered, data, read_beats[beat].data));
      if (read_beats[beat].resp !== resp)
        fail($sformatf("fabric rdata: beat %0d RD_RESP %0d, expected %0d", read_delivered, resp, read_beats[beat].resp));
      read_beats.delete(beat);
    end
    if (last != (read_delivered == head.count - 1))
      fail($sformatf("fabric rdata: RD_LAST %0d on beat %0d of a request of %0d", last, read_delivered, head.count));
    if (resp != 2'b00)
      set_status(STATUS_RD_ERR, 1, 3.0 * fabric_ns, 2.0 * fabric_ns, $realtime);
    read_delivered++;
    if (read_delivered == head.count) begin
      void'(read_expect.pop_front());
      read_delivered = 0;
    end
  endfunction

  function automatic void fabric_wresp(logic [1:0] resp);
    longint number;
    fabric_cut();
    if (held("wresp"))
      return;
    if (write_expect.size() == 0) begin
      fail("fabric wresp: response with no write request outstanding");
      return;
    end
    number = write_expect.pop_front();
    if (write_requests[number].done < write_requests[number].bursts)
      fail($sformatf("fabric wresp: response after %0d of %0d B responses", write_requests[number].done,
                     write_requests[number].bursts));
    else if (resp !== write_requests[number].worst)
      fail($sformatf("fabric wresp: WR_RESP %0d, expected %0d", resp, write_requests[number].worst));
    write_requests.delete(number);
    if (resp != 2'b00)
      set_status(STATUS_WR_ERR, 1, 3.0 * fabric_ns, 2.0 * fabric_ns, $realtime);
  endfunction

  function automatic void fabric_rx(int channel, stream_beat_t beat);
    fabric_cut();
    if (held("rx"))
      return;
    if (rx_expect[channel].size() == 0) begin
      fail($sformatf("fabric rx%0d: beat with none expected", channel));
      return;
    end
    if (beat !== rx_expect[channel][0])
      fail($sformatf("fabric rx%0d: beat %023x, expected %023x", channel, beat, rx_expect[channel][0]));
    void'(rx_expect[channel].pop_front());
  endfunction

  // FABRIC CYCLE
  function automatic void fabric_cycle(logic [447:0] lin, logic [327:0] lout, bit decoded);
    real lane_time;
    logic [327:0] mask;
    reset_progress();
    fabric_cut();
    if (lin[31:0] != lin_irq) begin
      lin_irq = lin[31:0];
      irq_target_update($realtime);
      irq_any_update($realtime);
    end
    raw_ring[raw_index] = in_reset ? 32'h0 : lin_irq;
    raw_index = (raw_index + 1) % 8;

    // The tile clears BUS_RESET on the level of BRST_ACK once its synchronized BUS_LIVE is 1.
    lin_ack = lin[BRST_ACK];
    if (lin_ack && cause[CAUSE_BUS] && bus_live && !bus_in_reset && $realtime > bus_live_since + 2.0 * bus_ns + 4.0 * fabric_ns)
      bus_reset_clear($realtime + 2.0 * fabric_ns, 4.0 * fabric_ns, 3.0 * fabric_ns);

    // pins held in reset
    if (in_reset && $realtime >= certain_from && $realtime > 8.0 * fabric_ns) begin
      mask = '1;
      if (cause[CAUSE_BUS] || (stretching && bus_tail))
        mask = ~status_lane_pins;

      // A cause that comes in the stretch after a bus reset clears the status lane only when it takes effect.
      if ($realtime < lane_until)
        mask = mask & ~status_lane_pins;
      // A new INV_OUT value reaches the pins a few cycles after its write.
      for (int i = 0; i < 4; i++)
        if ($realtime < inv_out_replaced[i] + 3.0 * fabric_ns)
          mask = mask & (fabric_out ^ inv_out_history[i]);
      if (((fabric_out ^ inv_out_pins) & mask) != '0)
        fail($sformatf("fabric_out: pins %0s are not at logical 0 with the fabric side in reset",
                       first_bits((fabric_out ^ inv_out_pins) & mask)));
    end

    // status lane
    lane_time = $realtime - DRIVE_NS - 2.0 * fabric_ns;
    if (decoded && !in_reset && lane_time > settle_until)
      observe_status(lane_time, lout[7:0], 8'hFF, 1);
    else if (decoded && in_reset && (bus_cause_alone(lane_time) || (stretching && bus_tail))
             && lane_time > alone_since + 4.0 * fabric_ns && lane_time > enter_time + 20.0 * fabric_ns)
      observe_status(lane_time, lout[7:0], 8'hFF, 1);
    judge_observations();
  endfunction

  function automatic string first_bits(logic [327:0] bits);
    string text;
    int count;
    text = "";
    count = 0;
    for (int i = 0; i < 328 && count < 6; i++)
      if (bits[i]) begin
        text = {text, $sformatf("%0d ", i)};
        count++;
      end
    return text;
  endfunction

  // INTERRUPTS
  // A change at the pins reaches irq within 3 fabric and 4 bus cycles. A fall on fabric_rst_n takes 2 fabric and
  // 4 bus cycles, and one on a bus reset waits for BUS_RESET to reach the fabric side first.
  function automatic void irq_target_update(real when, real bound = 0.0);
    logic [31:0] target;
    if (bound == 0.0)
      bound = 3.0 * fabric_ns + 4.0 * bus_ns;
    target = in_reset ? 32'h0 : (lin_irq & irq_enable);
    for (int i = 0; i < 32; i++)
      if (target[i] != irq_expect[i]) begin
        irq_before[i] = irq_expect[i];
        irq_change_before[i] = irq_change[i];
        irq_bound_before[i] = irq_bound[i];
        irq_change[i] = when;
        irq_bound[i] = bound + 2.0 * DRIVE_NS;
      end
    irq_expect = target;
  endfunction

  function automatic void irq_check();
    real now;
    logic [31:0] stable;
    logic [31:0] settling;
    logic [31:0] wrong;
    reset_progress();
    now = $realtime;
    if (now < 20.0 * fabric_ns)
      return;
    stable = '0;
    settling = '0;
    for (int i = 0; i < 32; i++) begin
      if (now - irq_change[i] >= irq_bound[i])
        stable[i] = 1;
      else if (now - irq_change_before[i] >= irq_bound_before[i])
        settling[i] = 1;
    end
    irq_checks++;

    // each wrong bit is reported once until it is right again
    wrong = ((irq ^ irq_expect) & stable) | ((irq ^ irq_expect) & (irq ^ irq_before) & settling);
    if ((wrong & ~irq_reported) != '0)
      fail($sformatf("irq is %08x, expected %08x in the bits %08x", irq, irq_expect, wrong & ~irq_reported));
    irq_reported = wrong;
  endfunction

  // AXI4 READS
  function automatic bit ar_is_old(logic [27:0] addr, int len, logic [2:0] prot, real rise);
    return ar_old.size() > 0 && same_burst(ar_old[0], addr, len, prot) && rise < ar_old_until;
  endfunction

  function automatic void axi_ar_rise(int id, logic [27:0] addr, int len, logic [2:0] prot);
    prune_done();
    ar_rise_old = ar_is_old(addr, len, prot, $realtime);
    ar_rise_time = $realtime;
    ar_offered = 1;
    if (!ar_rise_old && old_open() > 0)
      fail($sformatf("AXI AR: new burst (%s) while %0d bursts from before the fabric reset are open", burst_text(addr, len, prot),
                     old_open()));
    if (ar_rise_old) begin
      ar_offered_old = 1;
      busy_update();
    end
    if (read_total >= 64)
      fail("AXI AR: burst with 64 reads outstanding");
    id_rule(0, id);
  endfunction

  function automatic void axi_ar(int id, logic [27:0] addr, int len, logic [2:0] prot);
    burst_t burst;
    ar_offered = 0;
    ar_offered_old = 0;
    // A fabric reset may come between the rise and the handshake.
    if (ar_is_old(addr, len, prot, ar_rise_time)) begin
      burst = ar_old.pop_front();
      if ($realtime >= ar_old_until)
        ar_old_late++;
      if (!burst.old)
        read_old++;
      burst.old = 1;
    end
    else begin
      if ($realtime >= ar_old_until)
        ar_old.delete();
      if (ar_expect.size() == 0) begin
        fail($sformatf("AXI AR: unexpected burst (%s) on ID %0d", burst_text(addr, len, prot), id));
        burst.addr = addr;
        burst.len = len;
        burst.prot = prot;
        burst.request = -1;
        burst.beat = -1;
        burst.old = 1;
        read_old++;
      end
      else begin
        burst = ar_expect.pop_front();
        if (!same_burst(burst, addr, len, prot))
          fail($sformatf("AXI AR: burst (%s), expected (%s)", burst_text(addr, len, prot),
                         burst_text(burst.addr, burst.len, burst.prot)));
      end
    end
    read_issued[id].push_back(burst);
    read_count[id]++;
    read_total++;
    busy_update();
  endfunction

  function automatic void axi_r(int id, logic [127:0] data, logic [1:0] resp, bit last);
    burst_t burst;
    if (read_issued[id].size() == 0) begin
      fail($sformatf("AXI R: beat on ID %0d with no burst outstanding", id));
      return;
    end
    burst = read_issued[id][0];
    if (!burst.old) begin
      read_beat_t beat;
      beat.data = data;
      beat.resp = resp;
      read_beats[burst.beat + longint'(read_position[id])] = beat;
    end
    read_position[id]++;
    if (last) begin
      void'(read_issued[id].pop_front());
      read_position[id] = 0;
      read_count[id]--;
      read_total--;
      if (burst.old)
        read_old--;
      read_done[id].push_back($realtime);
      busy_update();
    end
  endfunction

  // AXI4 WRITES
  function automatic bit aw_is_old(logic [27:0] addr, int len, logic [2:0] prot, real rise);
    return aw_old.size() > 0 && same_burst(aw_old[0], addr, len, prot) && rise < aw_old_until;
  endfunction

  function automatic void axi_aw_rise(int id, logic [27:0] addr, int len, logic [2:0] prot);
    prune_done();
    aw_rise_old = aw_is_old(addr, len, prot, $realtime);
    aw_rise_time = $realtime;
    aw_offered = 1;
    if (!aw_rise_old && old_open() > 0)
      fail($sformatf("AXI AW: new burst (%s) while %0d bursts from before the fabric reset are open", burst_text(addr, len, prot),
                     old_open()));
    if (aw_rise_old) begin
      aw_offered_old = 1;
      busy_update();
    end
    if (write_total >= 64)
      fail("AXI AW: burst with 64 writes outstanding");
    id_rule(1, id);
  endfunction

  function automatic void axi_aw(int id, logic [27:0] addr, int len, logic [2:0] prot);
    burst_t burst;
    aw_offered = 0;
    aw_offered_old = 0;
    if (aw_is_old(addr, len, prot, aw_rise_time)) begin
      burst = aw_old.pop_front();
      if (!burst.old)
        write_old++;
      burst.old = 1;
    end
    else begin
      if ($realtime >= aw_old_until)
        aw_old.delete();
      if (aw_expect.size() == 0) begin
        fail($sformatf("AXI AW: unexpected burst (%s) on ID %0d", burst_text(addr, len, prot), id));
        burst.addr = addr;
        burst.len = len;
        burst.prot = prot;
        burst.request = -1;
        burst.beat = -1;
        burst.old = 1;
        write_old++;
      end
      else begin
        burst = aw_expect.pop_front();
        if (!same_burst(burst, addr, len, prot))
          fail($sformatf("AXI AW: burst (%s), expected (%s)", burst_text(addr, len, prot),
                         burst_text(burst.addr, burst.len, burst.prot)));
      end
    end
    w_order.push_back(burst);
    write_issued[id].push_back(burst);
    write_count[id]++;
    write_total++;
    busy_update();
  endfunction

  function automatic bit strobed_equal(logic [127:0] a, logic [127:0] b, logic [15:0] strobe);
    for (int i = 0; i < 16; i++)
      if (strobe[i] && a[8 * i +: 8] !== b[8 * i +: 8])
        return 0;
    return 1;
  endfunction

  function automatic void axi_w(logic [127:0] data, logic [15:0] strb, bit last);
    burst_t burst;
    longint beat;
    if (w_order.size() == 0) begin
      fail("AXI W: beat with no burst waiting for data");
      return;
    end
    burst = w_order[0];
    beat = burst.beat + longint'(w_position);
    if (!burst.old) begin
      if (!write_data.exists(beat))
        fail($sformatf("AXI W: beat %0d of a burst sent before the fabric gave its data", w_position));
      else begin
        if (strb !== write_data[beat].strb)
          fail($sformatf("AXI W: WSTRB %04x, expected %04x", strb, write_data[beat].strb));
        else if (!strobed_equal(data, write_data[beat].data, strb))
          fail($sformatf("AXI W: WDATA %032x, expected %032x", data, write_data[beat].data));
        write_data.delete(beat);
      end
    end
    else begin
      bit real_beat;
      real_beat = !pad_started && burst.beat >= 0 && write_data.exists(beat) && strb === write_data[beat].strb
                  && strobed_equal(data, write_data[beat].data, strb) && ($realtime < pad_until || pad_late < 2);
      if (real_beat) begin
        if ($realtime >= pad_until)
          pad_late++;
        write_data.delete(beat);
      end
      else if (strb == '0 && data == '0) begin
        pad_started = 1;
        padded_beats++;
      end
      else
        fail($sformatf("AXI W: beat after a fabric reset is neither the next data nor WSTRB 0 and WDATA 0 (WSTRB %04x)", strb));
    end
    w_position++;
    if (w_position > burst.len) begin
      void'(w_order.pop_front());
      w_position = 0;
    end
  endfunction

  function automatic void axi_b(int id, logic [1:0] resp);
    burst_t burst;
    if (write_issued[id].size() == 0) begin
      fail($sformatf("AXI B: response on ID %0d with no burst outstanding", id));
      return;
    end
    burst = write_issued[id].pop_front();
    write_count[id]--;
    write_total--;
    if (burst.old)
      write_old--;
    else if (write_requests.exists(burst.request)) begin
      write_requests[burst.request].done++;
      if (resp > write_requests[burst.request].worst)
        write_requests[burst.request].worst = resp;
    end
    write_done[id].push_back($realtime);
    old_data_release();
    busy_update();
  endfunction

  // STREAMS
  function automatic void axis_master(int channel, stream_beat_t beat, real rise);
    if (tx_old_phase[channel]) begin
      // The offered beat and one held behind it may still go out, as on W.
      if (tx_old[channel].size() > 0 && beat === tx_old[channel][0]
          && (rise < tx_old_until[channel] || tx_old_late[channel] < 1)) begin
        void'(tx_old[channel].pop_front());
        if (rise >= tx_old_until[channel])
          tx_old_late[channel]++;
        tx_closed[channel] = beat.last;
        return;
      end
      tx_old_phase[channel] = 0;
      tx_old[channel].delete();
      if (!tx_closed[channel]) begin
        if (beat !== NULL_BEAT)
          fail($sformatf("m_axis%0d: beat %023x offered at %0.3f ns where the null beat closing the open packet was expected",
                         channel, beat, rise));
        null_beats++;
        tx_closed[channel] = 1;
        return;
      end
    end
    if (tx_expect[channel].size() == 0) begin
      fail($sformatf("m_axis%0d: unexpected beat %023x", channel, beat));
      return;
    end
    if (beat !== tx_expect[channel][0])
      fail($sformatf("m_axis%0d: beat %023x, expected %023x", channel, beat, tx_expect[channel][0]));
    void'(tx_expect[channel].pop_front());
    tx_closed[channel] = beat.last;
  endfunction

  function automatic void axis_slave(int channel, stream_beat_t beat);
    reset_progress();
    rx_cut(channel);
    if (in_reset && $realtime > enter_time + 2.0 * fabric_ns + 8.0 * bus_ns)
      fail($sformatf("s_axis%0d: beat taken while the fabric side is in reset", channel));
    rx_closed[channel] = beat.last;
    if (rx_drop_tail[channel]) begin
      dropped_rx++;
      if (beat.last)
        rx_drop_tail[channel] = 0;
      return;
    end
    rx_expect[channel].push_back(beat);
  endfunction

  // AHB-LITE
  function automatic bit mapped(logic [11:0] addr);
    if (addr <= ADDR_IRQ_RAW)
      return 1;
    if (addr >= ADDR_MAP_IN && addr <= ADDR_MAP_IN + 12'h018)
      return 1;
    if (addr >= ADDR_MAP_OUT && addr <= ADDR_MAP_OUT + 12'h014)
      return 1;
    if (addr >= ADDR_INV_IN && addr <= ADDR_INV_IN + 12'h034)
      return 1;
    if (addr >= ADDR_INV_OUT && addr <= ADDR_INV_OUT + 12'h028)
      return 1;
    return 0;
  endfunction

  function automatic bit edge_register(logic [11:0] addr);
    return addr >= ADDR_MAP_IN;
  endfunction

  function automatic logic [31:0] register_value(logic [11:0] addr);
    int index;
    if (addr == ADDR_ID)
      return ID_VALUE;
    if (addr == ADDR_CTRL)
      return {31'h0, edge_enable};
    if (addr == ADDR_IRQ_ENABLE)
      return irq_enable;
    if (addr >= ADDR_INV_OUT)
      return inv_out_reg[(addr - ADDR_INV_OUT) >> 2];
    if (addr >= ADDR_INV_IN)
      return inv_in_reg[(addr - ADDR_INV_IN) >> 2];
    if (addr >= ADDR_MAP_OUT)
      return map_out_reg[(addr - ADDR_MAP_OUT) >> 2];
    if (addr >= ADDR_MAP_IN)
      return map_in_reg[(addr - ADDR_MAP_IN) >> 2];
    return '0;
  endfunction

  function automatic void register_write(logic [11:0] addr, logic [31:0] data, real edge_time);
    int index;
    if (addr == ADDR_CTRL) begin
      if (data[0] != edge_enable) begin
        edge_enable = data[0];
        cause[CAUSE_EDGE] = !edge_enable;
        causes_update(edge_time, 2.0 * fabric_ns + 0.01);
      end
    end
    else if (addr == ADDR_STATUS) begin
      if (data[STATUS_RD_ERR])
        set_status(STATUS_RD_ERR, 0, 0.0, 0.0, edge_time, 1);
      if (data[STATUS_WR_ERR])
        set_status(STATUS_WR_ERR, 0, 0.0, 0.0, edge_time, 1);
      if (data[STATUS_BUS_RESET] && bus_live && !bus_in_reset)
        bus_reset_clear(edge_time, 0.0, 0.0, 1);
    end
    else if (addr == ADDR_IRQ_ENABLE) begin
      irq_enable = data;
      irq_target_update(edge_time);
      irq_any_update(edge_time);
    end
    else if (addr >= ADDR_INV_OUT) begin
      index = (addr - ADDR_INV_OUT) >> 2;
      inv_out_reg[index] = index == 10 ? {24'h0, data[7:0]} : data;
    end
    else if (addr >= ADDR_INV_IN)
      inv_in_reg[(addr - ADDR_INV_IN) >> 2] = data;
    else if (addr >= ADDR_MAP_OUT) begin
      index = (addr - ADDR_MAP_OUT) >> 2;
      map_out_reg[index] = index == 5 ? {28'h0, 4'(data[2:0])} : data & 32'h77777777;
    end
    else if (addr >= ADDR_MAP_IN)
      map_in_reg[(addr - ADDR_MAP_IN) >> 2] = data & 32'h77777777;
    pins_update();
    rbit_tb.u_fabric.tile_write(addr, data, edge_time + fabric_ns);
  endfunction

  function automatic bit raw_accepts(logic [31:0] value, real when);
    if (when < settle_until + 4.0 * fabric_ns && value == '0)
      return 1;
    for (int i = 0; i < 8; i++)
      if (raw_ring[i] == value)
        return 1;
    return 0;
  endfunction

  // One call per finished transfer: the address phase, the data seen and the number of cycles with HREADYOUT 0.
  function automatic void ahb_transfer(bit write, logic [11:0] addr, logic [2:0] size, logic [31:0] wdata, logic [31:0] rdata,
                                       bit resp, int waits, bit after_write);
    bit error;
    bit wait_ok;
    real edge_time;
    string what;
    reset_progress();
    edge_time = $realtime + fabric_ns - DRIVE_NS;
    what = write ? "AHB write" : "AHB read";
    what = $sformatf("%s 0x%03x size %0d", what, addr, size);
    error = size != 3'd2 || addr[1:0] != 2'b00 || !mapped(addr) || (write && edge_register(addr) && edge_enable);
    if (resp != error)
      fail($sformatf("%s: HRESP %0s, expected %0s", what, resp ? "ERROR" : "OKAY", error ? "ERROR" : "OKAY"));
    if (error)
      ahb_errors++;

    // wait states
    if (error)
      wait_ok = waits == 1 || (!write && after_write && waits == 2);
    else if (write)
      wait_ok = waits == 0;
    else if (after_write && previous_error_write)
      wait_ok = waits <= 1;
    else
      wait_ok = waits == (after_write ? 1 : 0);
    if (!wait_ok)
      fail($sformatf("%s: %0d cycles with HREADYOUT 0%s", what, waits, after_write ? " after a write" : ""));
    previous_error_write = write && error;
    if (resp || error)
      return;

    // read data
    if (!write) begin
      if (addr == ADDR_STATUS) begin
        if (rdata[31:8] != '0)
          fail($sformatf("%s: bits 31:8 are %06x", what, rdata[31:8]));
        observe_status($realtime - DRIVE_NS, rdata[7:0], 8'hFF, 0);
      end
      else if (addr == ADDR_IRQ_RAW) begin
        if (!raw_accepts(rdata, $realtime))
          fail($sformatf("%s: %08x, not lin[31:0] of the last cycles", what, rdata));
      end
      else if (rdata !== register_value(addr))
        fail($sformatf("%s: %08x, expected %08x", what, rdata, register_value(addr)));
    end
    else
      register_write(addr, wdata, edge_time);
  endfunction

  // RESET PINS
  always @(negedge fabric_rst_n)
    fabric_reset_start();

  always @(posedge fabric_rst_n)
    fabric_reset_end();

  always @(negedge bus_rst_n)
    bus_reset_start();

  always @(posedge bus_rst_n)
    bus_reset_end();

  // BUS CYCLE
  always @(posedge bus_clk) begin
    #(DRIVE_NS);
    for (int channel = 0; channel < 2; channel++)
      rx_cut(channel);
    irq_check();
  end

  // QUERIES
  function automatic int outstanding();
    int count;
    count = ar_expect.size() + aw_expect.size() + read_expect.size() + write_expect.size() + read_total + write_total;
    for (int channel = 0; channel < 2; channel++)
      count += tx_expect[channel].size() + rx_expect[channel].size();
    return count;
  endfunction

  function automatic void final_check();
    if (ar_expect.size() > 0)
      fail($sformatf("end: %0d AR bursts never issued, first (%s)", ar_expect.size(),
                     burst_text(ar_expect[0].addr, ar_expect[0].len, ar_expect[0].prot)));
    if (aw_expect.size() > 0)
      fail($sformatf("end: %0d AW bursts never issued, first (%s)", aw_expect.size(),
                     burst_text(aw_expect[0].addr, aw_expect[0].len, aw_expect[0].prot)));
    if (read_expect.size() > 0)
      fail($sformatf("end: %0d read requests not answered", read_expect.size()));
    if (write_expect.size() > 0)
      fail($sformatf("end: %0d write requests not answered", write_expect.size()));
    if (read_total + write_total > 0)
      fail($sformatf("end: %0d read and %0d write bursts outstanding", read_total, write_total));
    for (int channel = 0; channel < 2; channel++) begin
      if (tx_expect[channel].size() > 0)
        fail($sformatf("end: %0d tx%0d beats not sent on m_axis%0d", tx_expect[channel].size(), channel, channel));
      if (rx_expect[channel].size() > 0)
        fail($sformatf("end: %0d s_axis%0d beats not delivered to the fabric", rx_expect[channel].size(), channel));
      if (tx_old_phase[channel] && !tx_closed[channel])
        fail($sformatf("end: m_axis%0d packet open at a fabric reset was never closed with a null beat", channel));
    end
    judge_observations();
  endfunction

endmodule
