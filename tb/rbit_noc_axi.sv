`timescale 1ns/1ps

module rbit_noc_axi
  import rbit_tb_pkg::*;
(
  input  logic bus_clk,
  input  logic bus_rst_n,
  input  logic awvalid,
  output logic awready,
  input  logic [3:0] awid,
  input  logic [31:4] awaddr,
  input  logic [3:0] awlen,
  input  logic [2:0] awprot,
  input  logic wvalid,
  output logic wready,
  input  logic [127:0] wdata,
  input  logic [15:0] wstrb,
  input  logic wlast,
  output logic bvalid,
  input  logic bready,
  output logic [3:0] bid,
  output logic [1:0] bresp,
  input  logic arvalid,
  output logic arready,
  input  logic [3:0] arid,
  input  logic [31:4] araddr,
  input  logic [3:0] arlen,
  input  logic [2:0] arprot,
  output logic rvalid,
  input  logic rready,
  output logic [3:0] rid,
  output logic [127:0] rdata,
  output logic [1:0] rresp,
  output logic rlast
);

  typedef struct {
    int id;
    logic [27:0] addr;
    int len;
    int beats;
    longint start;
    longint ready;
    longint access;
    bit accessed;
  } burst_t;

  // HANDSHAKE CHECKERS
  rbit_valid_check #(.WIDTH(38), .NAME("AXI AR")) u_ar_check ();
  rbit_valid_check #(.WIDTH(38), .NAME("AXI AW")) u_aw_check ();
  rbit_valid_check #(.WIDTH(145), .NAME("AXI W")) u_w_check ();

  // SETTINGS
  int ar_ready_percent = 100;
  int aw_ready_percent = 100;
  int w_ready_percent = 100;
  bit ar_stall = 0;
  int read_latency_min = 4;
  int read_latency_max = 40;
  int write_latency_min = 2;
  int write_latency_max = 40;
  int r_gap_percent = 0;
  int b_gap_percent = 0;
  bit interleave = 1;
  bit oldest_first = 0;
  int rresp_error_percent = 0;
  int bresp_error_percent = 0;
  int exokay_percent = 0;

  // SCRIPTED READ DATA
  // With r_scripted set, only the beat at the address at the head of r_script is returned, and not before
  // r_release_cycle; with the script empty every R beat is held.
  bit r_scripted = 0;
  logic [27:0] r_script [$];
  longint r_release_cycle = 0;
  real r_time = 0.0;
  int id_by_addr [logic [27:0]];

  // The same for B responses, by the address of the burst
  bit b_scripted = 0;
  logic [27:0] b_script [$];
  longint b_release_cycle = 0;
  int aw_id_by_addr [logic [27:0]];

  // STATE
  longint cycle = 0;
  longint live_cycles = 0;
  real live_from = 0.0;
  longint serial = 0;
  burst_t reads [longint];
  burst_t writes [longint];
  longint read_queue [16][$];
  longint write_queue [16][$];
  longint w_order [$];
  longint pending_access [$];
  logic [127:0] read_data [longint];
  logic [1:0] read_resp [longint];
  logic [127:0] write_data [longint];
  logic [15:0] write_strb [longint];
  logic [127:0] memory [logic [27:0]];
  longint current_read = -1;
  bit ar_seen = 0;
  bit aw_seen = 0;
  bit rready_before = 0;
  bit bready_before = 0;

  // STATISTICS
  int reads_outstanding = 0;
  int reads_outstanding_max = 0;
  longint read_latency_seen = 0;
  longint write_latency_seen = 0;
  longint ar_count = 0;
  longint aw_count = 0;
  longint r_count = 0;
  longint w_count = 0;
  longint b_count = 0;

  initial begin
    awready = 0;
    wready = 0;
    arready = 0;
    bvalid = 0;
    bid = '0;
    bresp = '0;
    rvalid = 0;
    rid = '0;
    rdata = '0;
    rresp = '0;
    rlast = 0;
  end

  function automatic logic [127:0] pattern(logic [27:0] addr);
    return {4'hA, addr, ~addr, 4'h5, addr ^ 28'h3C3C3C3, 4'h9, addr * 28'd2654435, 4'h6};
  endfunction

  function automatic logic [127:0] memory_read(logic [27:0] addr);
    if (memory.exists(addr))
      return memory[addr];
    return pattern(addr);
  endfunction

  function automatic logic [1:0] response();
    if (chance(exokay_percent))
      return 2'b01;
    if (chance(rresp_error_percent))
      return chance(50) ? 2'b10 : 2'b11;
    return 2'b00;
  endfunction

  function automatic logic [1:0] write_response();
    if (chance(exokay_percent))
      return 2'b01;
    if (chance(bresp_error_percent))
      return chance(50) ? 2'b10 : 2'b11;
    return 2'b00;
  endfunction

  function automatic int idle();
    int count;
    count = w_order.size() + pending_access.size();
    for (int id = 0; id < 16; id++)
      count += read_queue[id].size() + write_queue[id].size();
    return count;
  endfunction

  function automatic void clear();
    reads.delete();
    writes.delete();
    for (int id = 0; id < 16; id++) begin
      read_queue[id].delete();
      write_queue[id].delete();
    end
    w_order.delete();
    pending_access.delete();
    read_data.delete();
    read_resp.delete();
    write_data.delete();
    write_strb.delete();
    current_read = -1;
    ar_seen = 0;
    aw_seen = 0;
    reads_outstanding = 0;
    rvalid = 0;
    bvalid = 0;
    arready = 0;
    awready = 0;
    wready = 0;
  endfunction

  // ACCESSES
  function automatic void do_accesses();
    longint keep [$];
    foreach (pending_access[i]) begin
      longint key;
      key = pending_access[i];
      if (key >= 0 && reads.exists(key) && reads[key].access <= cycle) begin
        for (int beat = 0; beat <= reads[key].len; beat++) begin
          read_data[key * 16 + beat] = memory_read(reads[key].addr + 28'(beat));
          read_resp[key * 16 + beat] = response();
        end
        reads[key].accessed = 1;
      end
      else if (key < 0 && writes.exists(-key) && writes[-key].access <= cycle) begin
        longint write;
        write = -key;
        for (int beat = 0; beat <= writes[write].len; beat++) begin
          logic [127:0] word;
          logic [15:0] strobe;
          logic [27:0] addr;
          addr = writes[write].addr + 28'(beat);
          word = memory_read(addr);
          strobe = write_strb[write * 16 + beat];
          for (int byte_index = 0; byte_index < 16; byte_index++)
            if (strobe[byte_index])
              word[8 * byte_index +: 8] = write_data[write * 16 + beat][8 * byte_index +: 8];
          memory[addr] = word;
        end
        writes[write].accessed = 1;
      end
      else
        keep.push_back(key);
    end
    pending_access = keep;
  endfunction

  // ADDRESS CHANNELS
  function automatic void take_ar();
    burst_t burst;
    int latency;
    if (arvalid && !ar_seen) begin
      ar_seen = 1;
      rbit_tb.u_model.axi_ar_rise(int'(arid), araddr, int'(arlen), arprot);
    end
    arready = !ar_stall && chance(ar_ready_percent);
    u_ar_check.sample(arvalid, arready, {arid, araddr, arlen, arprot});
    if (!(arvalid && arready))
      return;
    ar_seen = 0;
    serial++;
    latency = random_range(read_latency_min, read_latency_max);
    burst.id = int'(arid);
    burst.addr = araddr;
    burst.len = int'(arlen);
    burst.beats = 0;
    burst.start = cycle;
    burst.ready = cycle + longint'(latency);
    burst.access = cycle + longint'(random_range(0, latency));
    burst.accessed = 0;
    reads[serial] = burst;
    read_queue[burst.id].push_back(serial);
    pending_access.push_back(serial);
    reads_outstanding++;
    if (reads_outstanding > reads_outstanding_max)
      reads_outstanding_max = reads_outstanding;
    ar_count++;
    id_by_addr[araddr] = int'(arid);
    if (tracing)
      trace_note($sformatf("AR id %0d addr %07x len %0d", arid, araddr, arlen));
    rbit_tb.u_model.axi_ar(int'(arid), araddr, int'(arlen), arprot);
  endfunction

  function automatic void take_aw();
    burst_t burst;
    if (awvalid && !aw_seen) begin
      aw_seen = 1;
      rbit_tb.u_model.axi_aw_rise(int'(awid), awaddr, int'(awlen), awprot);
    end
    awready = chance(aw_ready_percent);
    u_aw_check.sample(awvalid, awready, {awid, awaddr, awlen, awprot});
    if (!(awvalid && awready))
      return;
    aw_seen = 0;
    serial++;
    burst.id = int'(awid);
    burst.addr = awaddr;
    burst.len = int'(awlen);
    burst.beats = 0;
    burst.start = cycle;
    burst.ready = -1;
    burst.access = -1;
    burst.accessed = 0;
    writes[serial] = burst;
    write_queue[burst.id].push_back(serial);
    w_order.push_back(serial);
    aw_count++;
    aw_id_by_addr[awaddr] = int'(awid);
    if (tracing)
      trace_note($sformatf("AW id %0d addr %07x len %0d", awid, awaddr, awlen));
    rbit_tb.u_model.axi_aw(int'(awid), awaddr, int'(awlen), awprot);
  endfunction

  function automatic void take_w();
    longint write;
    int latency;
    if (wvalid && w_order.size() == 0)
      fail("AXI W: WVALID high with no AW handshake before it");
    wready = chance(w_ready_percent);
    u_w_check.sample(wvalid, wready, {wdata, wstrb, wlast});
    if (!(wvalid && wready) || w_order.size() == 0)
      return;
    write = w_order[0];
    write_data[write * 16 + writes[write].beats] = wdata;
    write_strb[write * 16 + writes[write].beats] = wstrb;
    if (wlast != (writes[write].beats == writes[write].len))
      fail($sformatf("AXI W: WLAST %0d on beat %0d of a burst of %0d", wlast, writes[write].beats, writes[write].len + 1));
    w_count++;
    rbit_tb.u_model.axi_w(wdata, wstrb, wlast);
    writes[write].beats++;
    if (writes[write].beats > writes[write].len) begin
      void'(w_order.pop_front());
      latency = random_range(write_latency_min, write_latency_max);
      writes[write].start = cycle;
      writes[write].ready = cycle + longint'(latency);
      writes[write].access = cycle + longint'(random_range(0, latency));
      pending_access.push_back(-write);
    end
  endfunction

  // RESPONSE CHANNELS
  function automatic void give_r();
    longint candidates [$];
    longint key;
    int beat;
    if (rvalid)
      return;
    if (chance(r_gap_percent))
      return;
    for (int id = 0; id < 16; id++) begin
      if (read_queue[id].size() == 0)
        continue;
      key = read_queue[id][0];
      if (reads[key].accessed && reads[key].ready <= cycle)
        candidates.push_back(key);
    end
    if (candidates.size() == 0)
      return;
    if (r_scripted) begin
      longint chosen;
      if (r_script.size() == 0 || cycle < r_release_cycle)
        return;
      chosen = -1;
      foreach (candidates[i])
        if (reads[candidates[i]].addr + 28'(reads[candidates[i]].beats) == r_script[0])
          chosen = candidates[i];
      if (chosen < 0)
        return;
      void'(r_script.pop_front());
      candidates.delete();
      candidates.push_back(chosen);
    end
    if (r_scripted)
      key = candidates[0];
    else if (!interleave && current_read >= 0 && reads.exists(current_read) && reads[current_read].beats > 0)
      key = current_read;
    else if (oldest_first) begin
      key = candidates[0];
      foreach (candidates[i])
        if (reads[candidates[i]].start < reads[key].start)
          key = candidates[i];
    end
    else
      key = candidates[random_range(0, candidates.size() - 1)];
    if (!reads[key].accessed || reads[key].ready > cycle)
      return;
    current_read = key;
    beat = reads[key].beats;
    rvalid = 1;
    rid = 4'(reads[key].id);
    rdata = read_data[key * 16 + beat];
    rresp = read_resp[key * 16 + beat];
    rlast = beat == reads[key].len;
    if (beat == 0 && cycle - reads[key].start > read_latency_seen)
      read_latency_seen = cycle - reads[key].start;
  endfunction

  // R and B handshakes complete at the edge after the cycle in which VALID was driven, so they are judged
  // with the READY sampled in that cycle.
  function automatic void finish_r();
    longint key;
    if (!(rvalid && rready_before))
      return;
    key = read_queue[int'(rid)][0];
    r_count++;
    r_time = $realtime - DRIVE_NS;
    if (tracing)
      trace_note($sformatf("R id %0d last %0d resp %0d", rid, rlast, rresp));
    rbit_tb.u_model.axi_r(int'(rid), rdata, rresp, rlast);
    reads[key].beats++;
    if (rlast) begin
      void'(read_queue[int'(rid)].pop_front());
      reads.delete(key);
      for (int beat = 0; beat < 16; beat++) begin
        read_data.delete(key * 16 + beat);
        read_resp.delete(key * 16 + beat);
      end
      reads_outstanding--;
      current_read = -1;
    end
    rvalid = 0;
    rid = 4'(random32());
    rdata = random128();
    rresp = 2'(random32());
    rlast = 1'(random32());
  endfunction

  function automatic void give_b();
    longint candidates [$];
    longint key;
    if (bvalid)
      return;
    if (chance(b_gap_percent))
      return;
    for (int id = 0; id < 16; id++) begin
      if (write_queue[id].size() == 0)
        continue;
      key = write_queue[id][0];
      if (writes[key].accessed && writes[key].ready >= 0 && writes[key].ready <= cycle)
        candidates.push_back(key);
    end
    if (candidates.size() == 0)
      return;
    if (b_scripted) begin
      longint chosen;
      if (b_script.size() == 0 || cycle < b_release_cycle)
        return;
      chosen = -1;
      foreach (candidates[i])
        if (writes[candidates[i]].addr == b_script[0])
          chosen = candidates[i];
      if (chosen < 0)
        return;
      void'(b_script.pop_front());
      candidates.delete();
      candidates.push_back(chosen);
    end
    key = candidates[random_range(0, candidates.size() - 1)];
    if (oldest_first)
      foreach (candidates[i])
        if (writes[candidates[i]].start < writes[key].start)
          key = candidates[i];
    bvalid = 1;
    bid = 4'(writes[key].id);
    bresp = write_response();
    if (cycle - writes[key].start > write_latency_seen)
      write_latency_seen = cycle - writes[key].start;
  endfunction

  function automatic void finish_b();
    longint key;
    if (!(bvalid && bready_before))
      return;
    key = write_queue[int'(bid)][0];
    b_count++;
    if (tracing)
      trace_note($sformatf("B id %0d resp %0d", bid, bresp));
    rbit_tb.u_model.axi_b(int'(bid), bresp);
    void'(write_queue[int'(bid)].pop_front());
    for (int beat = 0; beat < 16; beat++) begin
      write_data.delete(key * 16 + beat);
      write_strb.delete(key * 16 + beat);
    end
    writes.delete(key);
    bvalid = 0;
    bid = 4'(random32());
    bresp = 2'(random32());
  endfunction

  function automatic int open_bursts(bit write);
    int count;
    if (!write)
      return reads_outstanding;
    count = 0;
    for (int id = 0; id < 16; id++)
      count += write_queue[id].size();
    return count;
  endfunction

  // Edges are counted from the rise of bus_rst_n, which may fall between an edge and the sampling after it.
  always @(posedge bus_rst_n)
    live_from = $realtime;

  // BUS CYCLE
  always @(posedge bus_clk) begin
    #(DRIVE_NS);
    cycle++;
    if (!bus_rst_n) begin
      live_cycles = 0;
      clear();
      u_ar_check.restart();
      u_aw_check.restart();
      u_w_check.restart();
      if (cycle > 2 && (awvalid || wvalid || arvalid || rready || bready))
        fail("AXI: a VALID or READY output is high while bus_rst_n is low");
    end
    else begin
      if ($realtime - DRIVE_NS > live_from)
        live_cycles++;

      // The bus side leaves reset at the second edge after bus_rst_n rises, or at once in test mode, and its READY
      // registers follow at the third edge exactly.
      if (!rbit_tb.test_mode && live_cycles == 1 && (awvalid || wvalid || arvalid || rready || bready))
        fail("AXI: a VALID or READY output is high one edge after bus_rst_n rose, before the bus side left reset");
      if (!rbit_tb.test_mode && live_cycles == 2 && (rready || bready))
        fail($sformatf("AXI: RREADY %0d BREADY %0d two edges after bus_rst_n rose, before the third edge", rready, bready));
      if ((live_cycles >= 3 || (rbit_tb.test_mode && live_cycles >= 1)) && !(rready && bready))
        fail($sformatf("AXI: RREADY %0d BREADY %0d with the bus side out of reset", rready, bready));
      take_aw();
      take_w();
      take_ar();
      do_accesses();
      finish_r();
      give_r();
      finish_b();
      give_b();
    end
    rready_before = rready;
    bready_before = bready;
  end

endmodule
