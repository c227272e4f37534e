--- a/tb/rbit_model.sv
+++ b/tb/rbit_model.sv
@@ -27,8 +27,38 @@
   typedef struct {
     longint beat;
     int count;
+    longint number;
+    bit split;
+    logic [1:0] worst;
   } read_request_t;
 
+  // A split read from its request until its RD_LAST beat is on fabric_out
+  typedef struct {
+    int count;
+    int arrived;
+    logic [1:0] worst;
+    longint window;
+  } split_read_t;
+
+  // Time in which an erroring split read sets RD_SPLIT_ERR, certain or only possible
+  typedef struct {
+    real open;
+    real close;
+    bit certain;
+  } split_window_t;
+
+  typedef struct {
+    real time_ns;
+    int kind;
+    longint window;
+  } split_event_t;
+
+  typedef struct {
+    real from_ns;
+    real to_ns;
+    bit value;
+  } split_observation_t;
+
   typedef struct {
     int bursts;
     int done;
@@ -164,6 +194,30 @@
   real irq_bound [32];
   real irq_bound_before [32];
   longint irq_checks = 0;
+
+  // RD_SPLIT_ERR
+  localparam real PENDING = 1.0e12;
+  localparam int EVENT_OPEN = 0;
+  localparam int EVENT_RESET_END = 1;
+  localparam int EVENT_CLEAR = 2;
+  localparam int EVENT_RESET_START = 3;
+  localparam int EVENT_CLOSE = 4;
+  split_read_t split_reads [longint];
+  real split_cut_until [longint];
+  split_window_t split_windows [longint];
+  longint split_window_next = 0;
+  real split_clears [$];
+  real split_reset_from [$];
+  real split_reset_to [$];
+  split_observation_t split_observations [$];
+  longint split_checks = 0;
+  longint split_strict = 0;
+  longint split_errors_seen = 0;
+  bit split_reported = 0;
+  split_observation_t split_history [$];
+  longint split_owed [longint][2];   // windows of the second notice, by the pair that owes it
+  real split_quiet_from = 0.0;       // last start or end of a reset
+  longint split_held = 0;
   logic [31:0] irq_reported = '0;
   bit status_reported [2][8];
   real drain_switch_ns = -1.0;
@@ -347,6 +401,279 @@
     end
   endfunction
 
+  // RD_SPLIT_ERR
+  // A split read whose worst RRESP is not OKAY sets the bit at some time from the R handshake that completes it
+  // until 6 fabric and 8 bus cycles after its RD_LAST beat is on fabric_out. A reset turns the windows of the
+  // reads that it cuts into windows in which the bit may be set.
+  function automatic longint split_window_add(real open, real close, bit certain);
+    split_window_t window;
+    window.open = open;
+    window.close = close;
+    window.certain = certain;
+    split_windows[split_window_next] = window;
+    split_window_next++;
+    trace_note($sformatf("model: RD_SPLIT_ERR %0s window from %0.3f ns", certain ? "certain" : "possible", open));
+    return split_window_next - 1;
+  endfunction
+
+  function automatic void split_beat(longint number, logic [1:0] resp, real handshake);
+    if (!split_reads.exists(number))
+      return;
+    split_reads[number].arrived++;
+    if (resp > split_reads[number].worst)
+      split_reads[number].worst = resp;
+    if (split_reads[number].arrived == split_reads[number].count && split_reads[number].worst != 2'b00)
+      split_reads[number].window = split_window_add(handshake, PENDING, 1);
+  endfunction
+
+  function automatic void split_delivered(longint number, real on_pins);
+    longint window;
+    if (!split_reads.exists(number))
+      return;
+    window = split_reads[number].window;
+    if (split_windows.exists(window)) begin
+      split_windows[window].close = on_pins + 6.0 * fabric_ns + 8.0 * bus_ns;
+      split_errors_seen++;
+    end
+    split_reads.delete(number);
+    foreach (split_owed[owed]) begin
+      longint first;
+      longint second;
+      first = split_owed[owed][0];
+      second = split_owed[owed][1];
+      if (!split_windows[first].certain || !split_windows[second].certain)
+        split_windows[owed].certain = 0;
+      if (split_windows[owed].close == PENDING && split_windows[first].close < PENDING
+          && split_windows[second].close < PENDING)
+        split_windows[owed].close = split_windows[first].close > split_windows[second].close ?
+                                    split_windows[first].close : split_windows[second].close;
+    end
+  endfunction
+
+  // HELD NOTICE
+  // Two rising edges of the synchronized notice are more than 4 bus and 2 fabric cycles apart, because the echo
+  // must rise and fall and the notice fall and rise again in between, each through two flops. A clear that soon
+  // after the first of two erroring split reads set the bit therefore comes before the second set, and the bit
+  // must be 1 once both windows have closed. The rule is applied only where nothing else sets or clears the bit
+  // meanwhile, and where the first error can't have waited behind an older handshake.
+  function automatic void split_held_clear(real clear_time);
+    split_observation_t low_read;
+    split_observation_t high_read;
+    longint first;
+    longint second;
+    real first_open;
+    real margin;
+    longint owed;
+    if (split_history.size() < 2 || split_window_next < 2)
+      return;
+    low_read = split_history[split_history.size() - 2];
+    high_read = split_history[split_history.size() - 1];
+    if (low_read.value || !high_read.value || high_read.to_ns >= clear_time
+        || clear_time > low_read.from_ns + 4.0 * bus_ns + 2.0 * fabric_ns)
+      return;
+
+    first = split_window_next - 2;
+    second = split_window_next - 1;
+    if (split_owed.exists(first) || split_owed.exists(second))
+      return;
+    if (!split_windows[first].certain || !split_windows[second].certain)
+      return;
+    first_open = split_windows[first].open;
+    if (low_read.from_ns < split_windows[second].open)
+      return;
+
+    // A handshake ends within 6 fabric and 8 bus cycles of its notice, and a held one within twice that
+    margin = 8.0 * fabric_ns + 16.0 * bus_ns;
+    if (split_quiet_from + margin >= first_open)
+      return;
+    foreach (split_windows[i])
+      if (i != first && i != second && split_windows[i].close + margin >= first_open)
+        return;
+    foreach (split_clears[i])
+      if (split_clears[i] >= first_open)
+        return;
+
+    owed = split_window_add(clear_time + 0.001, PENDING, 1);
+    split_owed[owed][0] = first;
+    split_owed[owed][1] = second;
+    split_held++;
+  endfunction
+
+  // A read cut by a reset can still set the bit if it has met an error, or meets one on a beat that the bus side
+  // takes before it sees the reset.
+  function automatic void split_reads_cut(real when, real close);
+    bit erroring;
+    erroring = 0;
+    split_quiet_from = when;
+    foreach (split_reads[number]) begin
+      longint window;
+      window = split_reads[number].window;
+      if (split_windows.exists(window)) begin
+        split_windows[window].certain = 0;
+        split_windows[window].close = close;
+      end
+      if (split_reads[number].worst != 2'b00)
+        erroring = 1;
+      else if (split_reads[number].arrived < split_reads[number].count)
+        split_cut_until[number] = when + grace();
+    end
+    if (erroring)
+      void'(split_window_add(when, close, 0));
+    split_reads.delete();
+  endfunction
+
+  function automatic void split_late_beat(longint number, logic [1:0] resp, real handshake);
+    if (!split_cut_until.exists(number))
+      return;
+    if (handshake > split_cut_until[number])
+      split_cut_until.delete(number);
+    else if (resp != 2'b00) begin
+      void'(split_window_add(handshake, handshake + 16.0 * fabric_ns + 16.0 * bus_ns, 0));
+      split_cut_until.delete(number);
+    end
+  endfunction
+
+  // A notice that the fabric side has not taken is lost, so every window still open may end without a set.
+  function automatic void split_bus_reset(real when);
+    real close;
+    close = when + 6.0 * fabric_ns + 4.0 * bus_ns;
+    foreach (split_windows[i])
+      if (split_windows[i].certain && split_windows[i].close > when) begin
+        split_windows[i].certain = 0;
+        if (split_windows[i].close > close)
+          split_windows[i].close = close;
+      end
+    split_reads_cut(when, close);
+  endfunction
+
+  // The bit is held at 0 from the sampling edge until ahb_hresetn rises, and an open window may still set it later.
+  function automatic void split_ahb_reset(real edge_time);
+    foreach (split_windows[i])
+      if (split_windows[i].certain && split_windows[i].close > edge_time)
+        split_windows[i].certain = 0;
+    split_reset_from.push_back(edge_time);
+    split_quiet_from = edge_time;
+    split_reset_to.push_back(PENDING);
+  endfunction
+
+  // Values that the bit can have at some time from from_ns to to_ns
+  function automatic void split_range(real from_ns, real to_ns, output bit may_clear, output bit may_set);
+    split_event_t events [$];
+    longint open [$];
+    bit cleared [longint];
+    bit holding;
+    bit can_clear;
+    bit can_set;
+    bit started;
+    foreach (split_windows[i]) begin
+      events.push_back('{split_windows[i].open, EVENT_OPEN, i});
+      if (split_windows[i].close < PENDING)
+        events.push_back('{split_windows[i].close, EVENT_CLOSE, i});
+    end
+    foreach (split_clears[i])
+      events.push_back('{split_clears[i], EVENT_CLEAR, -1});
+    foreach (split_reset_from[i]) begin
+      events.push_back('{split_reset_from[i], EVENT_RESET_START, -1});
+      if (split_reset_to[i] < PENDING)
+        events.push_back('{split_reset_to[i], EVENT_RESET_END, -1});
+    end
+    events.sort(item) with (item.time_ns + 1.0e-6 * item.kind);
+
+    holding = 0;
+    can_clear = 1;
+    can_set = 0;
+    started = 0;
+    may_clear = 0;
+    may_set = 0;
+    foreach (events[i]) begin
+      if (events[i].time_ns > to_ns)
+        break;
+      if (events[i].time_ns > from_ns && !started) begin
+        started = 1;
+        may_clear = can_clear;
+        may_set = can_set;
+      end
+      case (events[i].kind)
+        EVENT_OPEN: begin
+          open.push_back(events[i].window);
+          cleared[events[i].window] = 0;
+          if (!holding)
+            can_set = 1;
+        end
+        EVENT_CLOSE: begin
+          foreach (open[k])
+            if (open[k] == events[i].window) begin
+              open.delete(k);
+              break;
+            end
+          if (!holding && split_windows[events[i].window].certain && !cleared[events[i].window]) begin
+            can_clear = 0;
+            can_set = 1;
+          end
+        end
+        EVENT_CLEAR: begin
+          if (!holding) begin
+            can_clear = 1;
+            can_set = open.size() > 0;
+            foreach (open[k])
+              cleared[open[k]] = 1;
+          end
+        end
+        EVENT_RESET_START: begin
+          holding = 1;
+          can_clear = 1;
+          can_set = 0;
+          foreach (open[k])
+            cleared[open[k]] = 1;
+        end
+        default: begin
+          holding = 0;
+          can_set = open.size() > 0;
+        end
+      endcase
+      if (events[i].time_ns > from_ns) begin
+        may_clear |= can_clear;
+        may_set |= can_set;
+      end
+    end
+    may_clear |= can_clear;
+    may_set |= can_set;
+  endfunction
+
+  // Judged once every window that opened before the read has closed
+  function automatic void judge_split(bit at_end);
+    while (split_observations.size() > 0) begin
+      split_observation_t observation;
+      bit may_clear;
+      bit may_set;
+      bit waiting;
+      observation = split_observations[0];
+      if (!at_end) begin
+        waiting = observation.to_ns > $realtime - 2.0 * fabric_ns;
+        foreach (split_reads[number]) begin
+          longint window;
+          window = split_reads[number].window;
+          if (split_windows.exists(window))
+            waiting |= split_windows[window].open <= observation.to_ns;
+        end
+        if (waiting)
+          break;
+      end
+      void'(split_observations.pop_front());
+      split_checks++;
+      split_range(observation.from_ns, observation.to_ns, may_clear, may_set);
+      if (may_clear != may_set)
+        split_strict++;
+      if (observation.value ? may_set : may_clear)
+        split_reported = 0;
+      else if (!split_reported) begin
+        split_reported = 1;
+        fail($sformatf("STATUS.RD_SPLIT_ERR is %0d on the AHB-Lite port between %0.3f and %0.3f ns, the model allows only %0d",
+                       observation.value, observation.from_ns, observation.to_ns, !observation.value));
+      end
+    end
+  endfunction
+
   // Bus-side live bits reach the fabric domain through synchronizers and the lane through two flops.
   function automatic real bus_late();
     return 5.0 * fabric_ns + 6.0 * bus_ns;
@@ -490,6 +817,7 @@
     end
     fabric_cut_pending = 1;
     fabric_cut_time = when + lag;
+    split_reads_cut(when, when + 16.0 * fabric_ns + 16.0 * bus_ns);
     if (when > drain_switch_ns)
       drain_switch_ns = when;
     set_drain(1, 0.0, when);
@@ -547,11 +875,15 @@
     cause[CAUSE_EDGE] = 1;
     set_status(STATUS_RD_ERR, 0, 0.0, 0.0, edge_time, 1);
     set_status(STATUS_WR_ERR, 0, 0.0, 0.0, edge_time, 1);
+    split_ahb_reset(edge_time);
     irq_target_update(edge_time);
     causes_update(edge_time, 2.0 * fabric_ns + 0.01);
   endfunction
 
   function automatic void ahb_reset_end(real when);
+    if (split_reset_to.size() > 0)
+      split_reset_to[split_reset_to.size() - 1] = when;
+    split_quiet_from = when;
     cause[CAUSE_AHB] = 0;
     causes_update(when, 0.0);
   endfunction
@@ -566,6 +898,7 @@
     write_epoch_base = base;
     write_data.delete();
     bus_resets++;
+    split_bus_reset(when);
     bus_in_reset = 1;
     bus_live = 0;
     ar_expect.delete();
@@ -732,10 +1065,20 @@
       return;
     if (!write) begin
       read_request_t entry;
-      void'(split(request, read_request_next, read_beat_next, ar_expect));
+      entry.split = split(request, read_request_next, read_beat_next, ar_expect) > 1;
       entry.beat = read_beat_next;
       entry.count = int'(request.len) + 1;
+      entry.number = read_request_next;
+      entry.worst = 2'b00;
       read_expect.push_back(entry);
+      if (entry.split) begin
+        split_read_t tracked;
+        tracked.count = entry.count;
+        tracked.arrived = 0;
+        tracked.worst = 2'b00;
+        tracked.window = -1;
+        split_reads[read_request_next] = tracked;
+      end
       read_beat_next += longint'(request.len) + 1;
       read_request_next++;
     end
@@ -790,10 +1133,19 @@
     if (!read_beats.exists(beat))
       fail($sformatf("fabric rdata: beat %0d of a request delivered before the NoC returned it", read_delivered));
     else begin
+      logic [1:0] expected;
+      bit worst_beat;
+      worst_beat = head.split && read_delivered == head.count - 1;
+      expected = read_beats[beat].resp;
+      if (worst_beat && head.worst > expected)
+        expected = head.worst;
       if (read_beats[beat].data !== data)
         fail($sformatf("fabric rdata: beat %0d data %032x, expected %032x", read_delivered, data, read_beats[beat].data));
-      if (read_beats[beat].resp !== resp)
-        fail($sformatf("fabric rdata: beat %0d RD_RESP %0d, expected %0d", read_delivered, resp, read_beats[beat].resp));
+      if (expected !== resp)
+        fail($sformatf("fabric rdata: beat %0d RD_RESP %0d, expected %0d%s", read_delivered, resp, expected,
+                       worst_beat ? $sformatf(", the worst RRESP of a split read of %0d beats", head.count) : ""));
+      if (read_beats[beat].resp > read_expect[0].worst)
+        read_expect[0].worst = read_beats[beat].resp;
       read_beats.delete(beat);
     end
     if (last != (read_delivered == head.count - 1))
@@ -802,6 +1154,8 @@
       set_status(STATUS_RD_ERR, 1, 3.0 * fabric_ns, 2.0 * fabric_ns, $realtime);
     read_delivered++;
     if (read_delivered == head.count) begin
+      if (head.split)
+        split_delivered(head.number, $realtime - DRIVE_NS);
       void'(read_expect.pop_front());
       read_delivered = 0;
     end
@@ -885,6 +1239,7 @@
              && lane_time > alone_since + 4.0 * fabric_ns && lane_time > enter_time + 20.0 * fabric_ns)
       observe_status(lane_time, lout[7:0], 8'hFF, 1);
     judge_observations();
+    judge_split(0);
   endfunction
 
   function automatic string first_bits(logic [327:0] bits);
@@ -1018,7 +1373,10 @@
       beat.data = data;
       beat.resp = resp;
       read_beats[burst.beat + longint'(read_position[id])] = beat;
+      split_beat(burst.request, resp, $realtime - DRIVE_NS);
     end
+    else
+      split_late_beat(burst.request, resp, $realtime - DRIVE_NS);
     read_position[id]++;
     if (last) begin
       void'(read_issued[id].pop_front());
@@ -1258,6 +1616,11 @@
       end
     end
     else if (addr == ADDR_STATUS) begin
+      if (data[STATUS_RD_SPLIT_ERR])
+      begin
+        split_held_clear(edge_time);
+        split_clears.push_back(edge_time);
+      end
       if (data[STATUS_RD_ERR])
         set_status(STATUS_RD_ERR, 0, 0.0, 0.0, edge_time, 1);
       if (data[STATUS_WR_ERR])
@@ -1330,9 +1693,19 @@
     // read data
     if (!write) begin
       if (addr == ADDR_STATUS) begin
-        if (rdata[31:8] != '0)
-          fail($sformatf("%s: bits 31:8 are %06x", what, rdata[31:8]));
+        split_observation_t observation;
+        if (rdata[31:9] != '0)
+          fail($sformatf("%s: bits 31:9 are %06x", what, rdata[31:9]));
         observe_status($realtime - DRIVE_NS, rdata[7:0], 8'hFF, 0);
+
+        // HRDATA is loaded at the end of the address phase, or after the write that the wait state covers.
+        observation.to_ns = $realtime - DRIVE_NS;
+        observation.from_ns = observation.to_ns - (after_write ? waits : waits + 1) * fabric_ns;
+        observation.value = rdata[STATUS_RD_SPLIT_ERR];
+        split_observations.push_back(observation);
+        split_history.push_back(observation);
+        if (split_history.size() > 2)
+          void'(split_history.pop_front());
       end
       else if (addr == ADDR_IRQ_RAW) begin
         if (!raw_accepts(rdata, $realtime))
@@ -1397,6 +1770,7 @@
         fail($sformatf("end: m_axis%0d packet open at a fabric reset was never closed with a null beat", channel));
     end
     judge_observations();
+    judge_split(1);
   endfunction
 
 endmodule
