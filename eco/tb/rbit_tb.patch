--- a/tb/rbit_tb.sv
+++ b/tb/rbit_tb.sv
@@ -941,6 +941,7 @@
   // ERROR RESPONSES
   task automatic test_errors();
     logic [31:0] status;
+    longint split_before;
     agents_random();
     u_axi.rresp_error_percent = 20;
     u_axi.bresp_error_percent = 20;
@@ -953,13 +954,23 @@
     wait_quiet(30000);
     ahb_read(ADDR_STATUS, status);
     if (!status[STATUS_RD_ERR] || !status[STATUS_WR_ERR])
-      fail($sformatf("STATUS %02x after error responses: RD_ERR and WR_ERR must be 1", status[7:0]));
+      fail($sformatf("STATUS %03x after error responses: RD_ERR and WR_ERR must be 1", status[8:0]));
+    if (u_model.split_errors_seen == 0)
+      fail("no split read ended with an error");
+    else if (!status[STATUS_RD_SPLIT_ERR])
+      fail($sformatf("STATUS %03x after split reads that ended with errors: RD_SPLIT_ERR must be 1", status[8:0]));
 
     // write 1 to clear
     ahb_write(ADDR_STATUS, 32'h2);
     ahb_read(ADDR_STATUS, status);
     ahb_write(ADDR_STATUS, 32'h4);
     ahb_read(ADDR_STATUS, status);
+    if (!status[STATUS_RD_SPLIT_ERR])
+      fail($sformatf("STATUS %03x: RD_SPLIT_ERR cleared by writes to RD_ERR and WR_ERR", status[8:0]));
+    ahb_write(ADDR_STATUS, 32'h100);
+    ahb_read(ADDR_STATUS, status);
+    if (status[STATUS_RD_ERR] || status[STATUS_WR_ERR] || status[STATUS_RD_SPLIT_ERR])
+      fail($sformatf("STATUS %03x after a write of 1 to each error bit", status[8:0]));
 
     // no errors
     u_axi.rresp_error_percent = 0;
@@ -972,12 +983,16 @@
 
     // read errors only
     u_axi.rresp_error_percent = 50;
+    split_before = u_model.split_errors_seen;
     add_reads(10, 1, 20);
     add_writes(10, 1, 20);
     wait_quiet(30000);
     ahb_read(ADDR_STATUS, status);
     if (!status[STATUS_RD_ERR] || status[STATUS_WR_ERR])
-      fail($sformatf("STATUS %02x after read errors alone", status[7:0]));
+      fail($sformatf("STATUS %03x after read errors alone", status[8:0]));
+    if (status[STATUS_RD_SPLIT_ERR] != (u_model.split_errors_seen > split_before))
+      fail($sformatf("STATUS %03x after %0d split reads that ended with errors", status[8:0],
+                     u_model.split_errors_seen - split_before));
 
     // write errors, then reset
     u_axi.rresp_error_percent = 0;
@@ -2192,8 +2207,559 @@
         edge_requests(cause, round);
   endtask
 
+  // WORST RESPONSE OF SPLIT READS
+  localparam logic [1:0] OKAY = 2'b00;
+  localparam logic [1:0] EXOKAY = 2'b01;
+  localparam logic [1:0] SLVERR = 2'b10;
+  localparam logic [1:0] DECERR = 2'b11;
+
+  typedef struct {
+    logic [27:0] addr;
+    int beats;
+  } piece_t;
+
+  logic [27:0] split_page = 28'h0C00000;
+
+  // Each read gets a page of its own, so that the responses chosen for it are met nowhere else.
+  function automatic logic [27:0] fresh_address(int offset);
+    logic [27:0] addr;
+    addr = split_page + 28'(offset);
+    split_page = split_page + 28'h100;
+    return addr;
+  endfunction
+
+  function automatic void respond(logic [27:0] addr, logic [1:0] resp);
+    u_axi.resp_by_addr[addr] = resp;
+  endfunction
+
+  function automatic void add_pieces(logic [27:0] addr, int beats, ref piece_t list [$]);
+    while (beats > 0) begin
+      piece_t piece;
+      piece.addr = addr;
+      piece.beats = 256 - int'(addr[7:0]);
+      if (piece.beats > 16)
+        piece.beats = 16;
+      if (piece.beats > beats)
+        piece.beats = beats;
+      list.push_back(piece);
+      addr = addr + 28'(piece.beats);
+      beats -= piece.beats;
+    end
+  endfunction
+
+  // One beat of each burst in turn, the last burst first unless forward is set. A burst waits for the earlier
+  // bursts on its own ID.
+  function automatic void script_interleaved(piece_t list [$], bit forward);
+    int sent [$];
+    int left;
+    left = 0;
+    foreach (list[i]) begin
+      sent.push_back(0);
+      left += list[i].beats;
+    end
+    while (left > 0) begin
+      for (int step = 0; step < list.size(); step++) begin
+        int i;
+        bit blocked;
+        i = forward ? step : list.size() - 1 - step;
+        blocked = sent[i] == list[i].beats;
+        for (int j = 0; j < i; j++)
+          if (u_axi.id_by_addr[list[j].addr] == u_axi.id_by_addr[list[i].addr] && sent[j] < list[j].beats)
+            blocked = 1;
+        if (blocked)
+          continue;
+        u_axi.r_script.push_back(list[i].addr + 28'(sent[i]));
+        sent[i]++;
+        left--;
+      end
+    end
+  endfunction
+
+  // Two reads whose bursts are all outstanding before the first R beat, then returned interleaved across IDs
+  task automatic split_pair(logic [27:0] addr_a, int beats_a, logic [27:0] addr_b, int beats_b, bit forward);
+    piece_t list [$];
+    longint ar_before;
+    longint r_before;
+    u_axi.r_scripted = 1;
+    u_axi.r_script.delete();
+    u_axi.r_release_cycle = 0;
+    ar_before = u_axi.ar_count;
+    r_before = u_axi.r_count;
+    add_pieces(addr_a, beats_a, list);
+    add_pieces(addr_b, beats_b, list);
+    add_read(addr_a, beats_a);
+    add_read(addr_b, beats_b);
+    wait_ar(ar_before + list.size(), 800);
+    script_interleaved(list, forward);
+    wait_r(r_before + beats_a + beats_b, 4000);
+    u_axi.r_scripted = 0;
+  endtask
+
+  task automatic expect_split_bit(bit value, string when);
+    logic [31:0] status;
+    ahb_read(ADDR_STATUS, status);
+    if (status[STATUS_RD_SPLIT_ERR] != value)
+      fail($sformatf("STATUS.RD_SPLIT_ERR is %0d %s", status[STATUS_RD_SPLIT_ERR], when));
+  endtask
+
+  // One read whose beats return in address order from beat first, then from beat 0
+  task automatic split_rotated(logic [27:0] addr, int beats, int first, int bursts);
+    longint ar_before;
+    longint r_before;
+    u_axi.r_scripted = 1;
+    u_axi.r_script.delete();
+    u_axi.r_release_cycle = 0;
+    ar_before = u_axi.ar_count;
+    r_before = u_axi.r_count;
+    add_read(addr, beats);
+    wait_ar(ar_before + bursts, 800);
+    for (int i = 0; i < beats; i++)
+      u_axi.r_script.push_back(addr + 28'((first + i) % beats));
+    wait_r(r_before + beats, 2000);
+    u_axi.r_scripted = 0;
+  endtask
+
+  task automatic split_read_quiet(int offset, int beats, int error_at, logic [1:0] resp);
+    logic [27:0] addr;
+    addr = fresh_address(offset);
+    if (error_at >= 0)
+      respond(addr + 28'(error_at), resp);
+    add_read(addr, beats);
+    wait_quiet(20000);
+  endtask
+
+  task automatic test_split_errors();
+    logic [27:0] a;
+    logic [27:0] b;
+    logic [31:0] status;
+    agents_calm();
+    u_axi.read_latency_min = 2;
+    u_axi.read_latency_max = 12;
+
+    // 12 beats at 0x0F8 leave as bursts of 8 and 4. The second burst returns first, all OKAY, so its table
+    // entry is freed before the SLVERR on the first beat of the first burst arrives.
+    a = fresh_address(248);
+    respond(a, SLVERR);
+    split_rotated(a, 12, 8, 2);
+    wait_quiet(20000);
+    expect_split_bit(1, "after a split read at 0x0F8 with SLVERR on its first beat, returned second burst first");
+    ahb_write(ADDR_STATUS, 32'h102);
+
+    // an error in a burst before the last
+    a = fresh_address(0);
+    b = fresh_address(250);
+    respond(a + 28'd5, SLVERR);
+    respond(b, DECERR);
+    split_pair(a, 24, b, 10, 0);
+
+    // an error in the last burst only
+    a = fresh_address(0);
+    b = fresh_address(250);
+    respond(a + 28'd17, DECERR);
+    respond(b + 28'd9, SLVERR);
+    split_pair(a, 24, b, 10, 1);
+
+    // errors in several bursts
+    a = fresh_address(0);
+    b = fresh_address(240);
+    respond(a + 28'd2, EXOKAY);
+    respond(a + 28'd20, DECERR);
+    respond(a + 28'd39, SLVERR);
+    respond(b + 28'd3, SLVERR);
+    respond(b + 28'd17, EXOKAY);
+    split_pair(a, 40, b, 20, 0);
+
+    // EXOKAY ranks above OKAY and below SLVERR
+    a = fresh_address(0);
+    b = fresh_address(250);
+    respond(a, EXOKAY);
+    respond(b + 28'd1, SLVERR);
+    respond(b + 28'd6, EXOKAY);
+    split_pair(a, 17, b, 7, 1);
+
+    // one burst up to the page end is not split
+    a = fresh_address(0);
+    b = fresh_address(250);
+    respond(a + 28'd3, DECERR);
+    respond(b, SLVERR);
+    split_pair(a, 16, b, 6, 0);
+
+    // a clean split read behind an erroring one
+    a = fresh_address(250);
+    b = fresh_address(0);
+    respond(a, SLVERR);
+    split_pair(a, 7, b, 17, 0);
+    a = fresh_address(0);
+    b = fresh_address(0);
+    respond(a + 28'd3, DECERR);
+    split_pair(a, 32, b, 18, 1);
+
+    // across the top of the address space
+    a = 28'hFFFFFFA;
+    b = fresh_address(252);
+    respond(a + 28'd1, DECERR);
+    respond(b + 28'd5, EXOKAY);
+    split_pair(a, 10, b, 8, 1);
+    wait_quiet(20000);
+
+    // random lengths, errors and orders, with the fabric slow to take beats
+    agents_random();
+    u_axi.rresp_error_percent = 15;
+    u_axi.exokay_percent = 5;
+    u_axi.interleave = 1;
+    u_axi.oldest_first = 0;
+    u_fabric.ready_percent[CHANNEL_RDATA] = 50;
+    for (int round = 0; round < 30; round++) begin
+      add_reads(random_range(1, 3), 2, 48);
+      if (chance(30)) begin
+        logic [31:0] value;
+        ahb_read(ADDR_STATUS, value);
+      end
+      wait_backlog(8, 4000);
+      fabric_cycles(random_range(0, 30));
+    end
+    wait_quiet(30000);
+    ahb_read(ADDR_STATUS, status);
+    if (u_model.split_errors_seen == 0)
+      fail("no split read ended with an error");
+    else if (!status[STATUS_RD_SPLIT_ERR])
+      fail("STATUS.RD_SPLIT_ERR is 0 after split reads that ended with errors");
+  endtask
+
+  task automatic test_split_status();
+    logic [31:0] status;
+    logic [27:0] a;
+    logic [27:0] b;
+    longint held_before;
+    agents_calm();
+    u_axi.read_latency_min = 2;
+    u_axi.read_latency_max = 12;
+    expect_split_bit(0, "after power-up");
+
+    // reads that leave it clear
+    split_read_quiet(0, 16, 3, SLVERR);
+    split_read_quiet(250, 12, -1, OKAY);
+    ahb_read(ADDR_STATUS, status);
+    if (!status[STATUS_RD_ERR] || status[STATUS_RD_SPLIT_ERR])
+      fail($sformatf("STATUS %03x after an erroring read of one burst and a clean split read", status[8:0]));
+
+    // set, kept through other writes, cleared by a 1
+    split_read_quiet(0, 20, 2, DECERR);
+    expect_split_bit(1, "after a split read that ended with DECERR");
+    ahb_write(ADDR_STATUS, 32'h0);
+    expect_split_bit(1, "after a write of 0");
+    ahb_write(ADDR_STATUS, 32'h2);
+    ahb_read(ADDR_STATUS, status);
+    if (status[STATUS_RD_ERR] || !status[STATUS_RD_SPLIT_ERR])
+      fail($sformatf("STATUS %03x after a write of 1 to RD_ERR alone", status[8:0]));
+    ahb_write(ADDR_STATUS, 32'hFFFF_FE00);
+    expect_split_bit(1, "after writes to the reserved bits");
+    ahb_write(ADDR_STATUS, 32'h100);
+    expect_split_bit(0, "after a write of 1 to it");
+    void'(u_ahb.push_write(ADDR_STATUS, 32'h100));
+    void'(u_ahb.push_read(ADDR_STATUS));
+    u_ahb.wait_done();
+
+    // EXOKAY alone sets it
+    split_read_quiet(248, 12, 9, EXOKAY);
+    expect_split_bit(1, "after a split read that ended with EXOKAY");
+    ahb_write(ADDR_STATUS, 32'h100);
+    expect_split_bit(0, "after a write of 1 to it");
+
+    // read in every cycle while split reads end with errors, with a clear inside the window
+    u_fabric.ready_percent[CHANNEL_RDATA] = 60;
+    for (int round = 0; round < 6; round++) begin
+      int beats;
+      a = fresh_address(random_range(200, 255));
+      beats = random_range(20, 40);
+      respond(a + 28'(random_range(0, beats - 1)), chance(50) ? SLVERR : DECERR);
+      add_read(a, beats);
+      for (int i = 0; i < 80; i++) begin
+        void'(u_ahb.push_read(ADDR_STATUS));
+        if (i == 10 * round + 15)
+          void'(u_ahb.push_write(ADDR_STATUS, 32'h100));
+      end
+      u_ahb.wait_done();
+      wait_quiet(20000);
+      ahb_write(ADDR_STATUS, 32'h100);
+      expect_split_bit(0, "after a write of 1 to it");
+    end
+    u_fabric.ready_percent[CHANNEL_RDATA] = 100;
+
+    // Two errors reach the read-data FIFO close together, so the second waits for the first handshake. A
+    // clear inside their windows leaves the bit free, so only the rounds without one expect it set.
+    for (int round = 0; round < 6; round++) begin
+      a = fresh_address(250);
+      b = fresh_address(250);
+      respond(a + 28'(round), SLVERR);
+      respond(b + 28'(7 - round), DECERR);
+      fork
+        split_pair(a, 8, b, 8, round % 2);
+        begin
+          for (int i = 0; i < 120; i++) begin
+            void'(u_ahb.push_read(ADDR_STATUS));
+            if (round >= 2 && i == 10 + 8 * round)
+              void'(u_ahb.push_write(ADDR_STATUS, 32'h100));
+          end
+          u_ahb.wait_done();
+        end
+      join
+      wait_quiet(20000);
+      if (round < 2)
+        expect_split_bit(1, "after two split reads that ended with errors");
+      ahb_write(ADDR_STATUS, 32'h100);
+      expect_split_bit(0, "after a write of 1 to it");
+    end
+
+    // A clear just after the first of two close notices has set the bit comes before the second set, which
+    // can't follow within 4 bus and 2 fabric cycles. The clear moves by one fabric cycle per round and the
+    // clocks drift against each other, so that some rounds put it there and the model then expects the bit
+    // set again.
+    held_before = u_model.split_held;
+    for (int round = 0; round < 24; round++) begin
+      longint ar_before;
+      longint r_before;
+      a = fresh_address(252);
+      b = fresh_address(254);
+      respond(a + 28'd6, SLVERR);
+      respond(b + 28'd1, DECERR);
+      u_axi.r_scripted = 1;
+      u_axi.r_script.delete();
+      u_axi.r_release_cycle = 0;
+      ar_before = u_axi.ar_count;
+      r_before = u_axi.r_count;
+      add_read(a, 8);
+      add_read(b, 3);
+      wait_ar(ar_before + 4, 800);
+      fabric_cycles(20);
+      for (int i = 0; i < 8; i++)
+        u_axi.r_script.push_back(a + 28'(i));
+      for (int i = 0; i < 3; i++)
+        u_axi.r_script.push_back(b + 28'(i));
+      wait_r(r_before + 8, 800);
+      for (int i = 0; i < 40; i++)
+        if (i == 3 + round % 4)
+          void'(u_ahb.push_write(ADDR_STATUS, 32'h100));
+        else
+          void'(u_ahb.push_read(ADDR_STATUS));
+      u_ahb.wait_done();
+      wait_r(r_before + 11, 800);
+      u_axi.r_scripted = 0;
+      wait_quiet(20000);
+      ahb_write(ADDR_STATUS, 32'h100);
+      expect_split_bit(0, "after a write of 1 to it");
+    end
+    if (u_model.split_held == held_before)
+      fail("no clear fell between the two notices of close split read errors");
+
+    // RD_ERR cleared after the SLVERR on the first beat and before the second burst returns. The last beat's
+    // own RRESP is OKAY, but its RD_RESP is SLVERR, which sets RD_ERR again.
+    a = fresh_address(248);
+    respond(a, SLVERR);
+    begin
+      longint ar_before;
+      longint r_before;
+      u_axi.r_scripted = 1;
+      u_axi.r_script.delete();
+      u_axi.r_release_cycle = 0;
+      ar_before = u_axi.ar_count;
+      r_before = u_axi.r_count;
+      add_read(a, 12);
+      wait_ar(ar_before + 2, 800);
+      for (int i = 0; i < 8; i++)
+        u_axi.r_script.push_back(a + 28'(i));
+      wait_r(r_before + 8, 800);
+      fabric_cycles(60);
+      ahb_write(ADDR_STATUS, 32'h2);
+      ahb_read(ADDR_STATUS, status);
+      if (status[STATUS_RD_ERR])
+        fail($sformatf("STATUS %03x after a write of 1 to RD_ERR", status[8:0]));
+      for (int i = 8; i < 12; i++)
+        u_axi.r_script.push_back(a + 28'(i));
+      wait_r(r_before + 12, 800);
+      u_axi.r_scripted = 0;
+    end
+    wait_quiet(20000);
+    ahb_read(ADDR_STATUS, status);
+    if (!status[STATUS_RD_ERR] || !status[STATUS_RD_SPLIT_ERR])
+      fail($sformatf("STATUS %03x after a split read whose last beat carries SLVERR from its first, with RD_ERR cleared in between: RD_ERR and RD_SPLIT_ERR must be 1",
+                     status[8:0]));
+    ahb_write(ADDR_STATUS, 32'h102);
+
+    // ahb_hresetn clears it
+    split_read_quiet(0, 20, 19, SLVERR);
+    expect_split_bit(1, "after a split read that ended with SLVERR");
+    u_fabric.go_blind();
+    u_ahb.reset(1);
+    expect_split_bit(0, "after ahb_hresetn");
+    map_program();
+    edge_on(0);
+    split_read_quiet(250, 9, 0, DECERR);
+    expect_split_bit(1, "after a split read that ended with DECERR");
+  endtask
+
+  // A split read with DECERR in its first burst is cut by each reset: after its first burst and part of the
+  // last have drained (variant 0, or 1 with the beats still in the read-data FIFO), while its first burst
+  // waits for ARREADY (variant 2), or after its first burst has issued while the second waits for
+  // reorder-buffer slots (variant 3). The reads sent right after the reset must carry only their own responses.
+  task automatic split_reset_round(int kind, int variant);
+    logic [27:0] cut;
+    logic [27:0] clean;
+    logic [27:0] single;
+    logic [27:0] worst;
+    longint r_before;
+    string what;
+    what = kind == 0 ? "fabric_rst_n" : kind == 1 ? "bus_rst_n" : kind == 2 ? "ahb_hresetn" : "the EDGE_EN clear";
+
+    split_read_quiet(0, 18, 1, EXOKAY);
+    expect_split_bit(1, "after a split read that ended with EXOKAY");
+
+    // the read that the reset cuts
+    cut = fresh_address(0);
+    respond(cut + 28'd2, DECERR);
+    r_before = u_axi.r_count;
+    if (variant == 2) begin
+      u_axi.ar_stall = 1;
+      add_read(cut, 40);
+      fabric_cycles(40);
+      if (!m_axi_arvalid)
+        fail("AXI AR: no burst offered while the NoC stalls the address channel");
+    end
+    else if (variant == 3) begin
+      longint ar_before;
+      u_axi.r_scripted = 1;
+      u_axi.r_script.delete();
+      ar_before = u_axi.ar_count;
+      for (int i = 0; i < 7; i++)
+        add_read(fresh_address(0), 16);
+      cut = fresh_address(250);
+      respond(cut, DECERR);
+      add_read(cut, 22);
+      wait_ar(ar_before + 8, 800);
+      fabric_cycles(40);
+      if (u_axi.ar_count != ar_before + 8)
+        fail("AXI AR: the second burst of a split read issued without reorder-buffer slots for it");
+    end
+    else begin
+      u_axi.r_scripted = 1;
+      u_axi.r_script.delete();
+      u_axi.r_release_cycle = 0;
+      for (int i = 0; i < 19; i++)
+        u_axi.r_script.push_back(cut + 28'(i));
+      if (variant == 1)
+        u_fabric.ready_percent[CHANNEL_RDATA] = 0;
+      add_read(cut, 24);
+      wait_r(r_before + 19, 2000);
+      fabric_cycles(12);
+    end
+
+    // reads after the reset
+    clean = fresh_address(0);
+    single = fresh_address(0);
+    worst = fresh_address(250);
+    respond(single + 28'd1, DECERR);
+    respond(worst + 28'd3, SLVERR);
+    case (kind)
+      0: begin
+        reset_point(0, 0.3);
+        fabric_reset(reset_minimum());
+        u_fabric.ready_percent[CHANNEL_RDATA] = 100;
+        reads_after_reset(variant, clean, single, worst);
+        finish_cut(variant, cut, r_before);
+        wait_live(400);
+      end
+      1: begin
+        reset_point(1, 0.2);
+        bus_reset(reset_minimum());
+        u_fabric.ready_percent[CHANNEL_RDATA] = 100;
+        u_axi.ar_stall = 0;
+        u_axi.r_scripted = 0;
+        u_axi.r_script.delete();
+        wait_live(600);
+        reads_after_reset(variant, clean, single, worst);
+      end
+      2: begin
+        u_fabric.go_blind();
+        u_ahb.reset(1);
+        u_fabric.ready_percent[CHANNEL_RDATA] = 100;
+        map_program();
+        reads_after_reset(variant, clean, single, worst);
+        finish_cut(variant, cut, r_before);
+        edge_on(0);
+      end
+      default: begin
+        edge_off();
+        u_fabric.ready_percent[CHANNEL_RDATA] = 100;
+        reads_after_reset(variant, clean, single, worst);
+        finish_cut(variant, cut, r_before);
+        fabric_cycles(20);
+        ahb_write(ADDR_CTRL, 32'h1);
+        wait_live(400);
+      end
+    endcase
+    if (kind != 2)
+      expect_split_bit(1, $sformatf("after %s, which keeps it", what));
+    wait_quiet(30000);
+    expect_split_bit(1, $sformatf("after a split read that ended with SLVERR after %s", what));
+    ahb_write(ADDR_STATUS, 32'h100);
+    expect_split_bit(0, "after a write of 1 to it");
+  endtask
+
+  // A read of one burst goes first after a reset in mid-issue, and a clean split read after a reset in
+  // mid-drain, since the last beat of any read would hide stale state from the reads behind it.
+  task automatic reads_after_reset(int variant, logic [27:0] clean, logic [27:0] single, logic [27:0] worst);
+    if (variant >= 2) begin
+      add_read(single, 4);
+      add_read(clean, 18);
+    end
+    else begin
+      add_read(clean, 18);
+      add_read(single, 4);
+    end
+    add_read(worst, 10);
+  endtask
+
+  // The bursts of the cut read still complete on the AXI4 port.
+  task automatic finish_cut(int variant, logic [27:0] cut, longint r_before);
+    if (variant == 2) begin
+      u_axi.ar_stall = 0;
+      return;
+    end
+    if (variant == 3) begin
+      u_axi.r_scripted = 0;
+      return;
+    end
+    for (int i = 19; i < 24; i++)
+      u_axi.r_script.push_back(cut + 28'(i));
+    wait_r(r_before + 24, 2000);
+    u_axi.r_scripted = 0;
+  endtask
+
+  task automatic test_split_resets();
+    agents_calm();
+    u_axi.read_latency_min = 2;
+    u_axi.read_latency_max = 12;
+    u_axi.interleave = 1;
+    u_axi.oldest_first = 0;
+    for (int kind = 0; kind < 4; kind++)
+      for (int variant = 0; variant < 4; variant++)
+        split_reset_round(kind, variant);
+  endtask
+
+  // A run may chain tests, as in +test=streams,irq. The first one sets up the map and the acknowledge.
+  function automatic void test_list(string text, ref string names [$]);
+    int start;
+    start = 0;
+    for (int i = 0; i <= text.len(); i++)
+      if (i == text.len() || text[i] == ",") begin
+        names.push_back(text.substr(start, i - 1));
+        start = i + 1;
+      end
+  endfunction
+
   // RUN
   initial begin
+    string tests [$];
     void'($value$plusargs("test=%s", test));
     void'($value$plusargs("seed=%d", seed));
     void'($value$plusargs("period_ns=%f", bus_period));
@@ -2228,32 +2794,37 @@
       end
     join_none
 
-    case (test)
+    test_list(test, tests);
+    case (tests[0])
       "workload": map_kind = 0;
       "ahb": map_kind = 0;
       "edge_invert": map_kind = 2;
       "random": map_kind = seed % 2 == 0 ? 2 : 1;
       default: map_kind = 1;
     endcase
-    startup(map_kind, test == "ahb" || ((test == "random" || test == "bus_reset") && seed % 2 == 1));
+    startup(map_kind, tests[0] == "ahb" || ((tests[0] == "random" || tests[0] == "bus_reset") && seed % 2 == 1));
 
-    case (test)
-      "workload": test_workload();
-      "random": test_random();
-      "errors": test_errors();
-      "ahb": test_ahb();
-      "streams": test_streams();
-      "irq": test_irq();
-      "fabric_reset": test_fabric_reset();
-      "bus_reset": test_bus_reset();
-      "reset_sweep": test_reset_sweep();
-      "edge_invert": test_edge_invert();
-      "slow": test_slow();
-      "power_up": test_power_up();
-      "ack_held": test_ack_held();
-      "edge_clear": test_edge_clear();
-      default: fail($sformatf("unknown test %s", test));
-    endcase
+    foreach (tests[i])
+      case (tests[i])
+        "workload": test_workload();
+        "random": test_random();
+        "errors": test_errors();
+        "ahb": test_ahb();
+        "streams": test_streams();
+        "irq": test_irq();
+        "fabric_reset": test_fabric_reset();
+        "bus_reset": test_bus_reset();
+        "reset_sweep": test_reset_sweep();
+        "edge_invert": test_edge_invert();
+        "slow": test_slow();
+        "power_up": test_power_up();
+        "ack_held": test_ack_held();
+        "edge_clear": test_edge_clear();
+        "split_errors": test_split_errors();
+        "split_status": test_split_status();
+        "split_resets": test_split_resets();
+        default: fail($sformatf("unknown test %s", tests[i]));
+      endcase
 
     u_model.final_check();
     $display("fabric sent: %0d reads, %0d writes, %0d write beats, %0d tx beats", u_fabric.presented[CHANNEL_RREQ],
@@ -2266,6 +2837,8 @@
              u_s_axis0.beats + u_s_axis1.beats);
     $display("checks: %0d AHB-Lite transfers (%0d ERROR responses), %0d status samples, %0d irq samples", u_ahb.transfers,
              u_model.ahb_errors, u_model.status_checks, u_model.irq_checks);
+    $display("split reads: %0d ended with an error; %0d RD_SPLIT_ERR samples, %0d of them with one value allowed; %0d clears between two notices",
+             u_model.split_errors_seen, u_model.split_checks, u_model.split_strict, u_model.split_held);
     $display("resets: %0d of the fabric side, %0d of the bus side", u_model.fabric_resets, u_model.bus_resets);
     $display("after resets: %0d padded W beats, %0d null beats, %0d s_axis beats dropped, %0d BRST_ACK, %0d junk cycles",
              u_model.padded_beats, u_model.null_beats, u_model.dropped_rx, u_fabric.acks, u_fabric.junk_beats);
