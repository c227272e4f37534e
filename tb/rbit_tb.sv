`timescale 1ns/1ps

module rbit_tb;
  import rbit_tb_pkg::*;

  // RUN SETTINGS
  string test = "workload";
  int seed = 1;
  real bus_period = 1.176;
  real fabric_period = 2.0;
  real fabric_phase = 0.3;
  real limit_us = 100.0;
  bit feeding = 0;
  bit map_request = 0;
  int map_kind = 1;

  // CLOCKS AND RESETS
  logic bus_clk = 0;
  logic fabric_clk = 0;
  logic bus_rst_n = 0;
  logic fabric_rst_n = 0;
  logic ahb_hresetn;

  // FABRIC EDGE
  logic [447:0] fabric_in;
  logic [327:0] fabric_out;

  // AXI4 MANAGER PORT
  logic m_axi_awvalid;
  logic m_axi_awready;
  logic [3:0] m_axi_awid;
  logic [31:4] m_axi_awaddr;
  logic [3:0] m_axi_awlen;
  logic [2:0] m_axi_awprot;
  logic m_axi_wvalid;
  logic m_axi_wready;
  logic [127:0] m_axi_wdata;
  logic [15:0] m_axi_wstrb;
  logic m_axi_wlast;
  logic m_axi_bvalid;
  logic m_axi_bready;
  logic [3:0] m_axi_bid;
  logic [1:0] m_axi_bresp;
  logic m_axi_arvalid;
  logic m_axi_arready;
  logic [3:0] m_axi_arid;
  logic [31:4] m_axi_araddr;
  logic [3:0] m_axi_arlen;
  logic [2:0] m_axi_arprot;
  logic m_axi_rvalid;
  logic m_axi_rready;
  logic [3:0] m_axi_rid;
  logic [127:0] m_axi_rdata;
  logic [1:0] m_axi_rresp;
  logic m_axi_rlast;

  // AXI4-STREAM PORTS
  logic m_axis0_tvalid;
  logic m_axis0_tready;
  logic [63:0] m_axis0_tdata;
  logic [7:0] m_axis0_tkeep;
  logic m_axis0_tlast;
  logic [15:0] m_axis0_tuser;
  logic m_axis1_tvalid;
  logic m_axis1_tready;
  logic [63:0] m_axis1_tdata;
  logic [7:0] m_axis1_tkeep;
  logic m_axis1_tlast;
  logic [15:0] m_axis1_tuser;
  logic s_axis0_tvalid;
  logic s_axis0_tready;
  logic [63:0] s_axis0_tdata;
  logic [7:0] s_axis0_tkeep;
  logic s_axis0_tlast;
  logic [15:0] s_axis0_tuser;
  logic s_axis1_tvalid;
  logic s_axis1_tready;
  logic [63:0] s_axis1_tdata;
  logic [7:0] s_axis1_tkeep;
  logic s_axis1_tlast;
  logic [15:0] s_axis1_tuser;

  // INTERRUPTS, AHB-LITE AND TEST
  logic [31:0] irq;
  logic ahb_hsel;
  logic [11:0] ahb_haddr;
  logic [1:0] ahb_htrans;
  logic ahb_hwrite;
  logic [2:0] ahb_hsize;
  logic [31:0] ahb_hwdata;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic ahb_hresp;
  logic [31:0] ahb_hrdata;
  logic scan_en = 0;
  logic test_mode = 0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  // MAP OF THE RUN
  logic [2:0] map_in [IN_LANES];
  logic [2:0] map_out [OUT_LANES];
  logic [447:0] inv_in = '0;
  logic [327:0] inv_out = '0;

  // TRAFFIC STATE
  typedef struct {
    int kind;
    int count;
    int low;
    int high;
    int channel;
  } order_t;

  localparam int ORDER_READS = 0;
  localparam int ORDER_WRITES = 1;
  localparam int ORDER_PACKETS = 2;

  order_t orders [$];
  logic [27:0] next_read = 28'h0100000;
  logic [27:0] next_write = 28'h0200000;

  rancagua_bit dut (
    .bus_clk(bus_clk),
    .bus_rst_n(bus_rst_n),
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .ahb_hresetn(ahb_hresetn),
    .fabric_in(fabric_in),
    .fabric_out(fabric_out),
    .m_axi_awvalid(m_axi_awvalid),
    .m_axi_awready(m_axi_awready),
    .m_axi_awid(m_axi_awid),
    .m_axi_awaddr(m_axi_awaddr),
    .m_axi_awlen(m_axi_awlen),
    .m_axi_awprot(m_axi_awprot),
    .m_axi_wvalid(m_axi_wvalid),
    .m_axi_wready(m_axi_wready),
    .m_axi_wdata(m_axi_wdata),
    .m_axi_wstrb(m_axi_wstrb),
    .m_axi_wlast(m_axi_wlast),
    .m_axi_bvalid(m_axi_bvalid),
    .m_axi_bready(m_axi_bready),
    .m_axi_bid(m_axi_bid),
    .m_axi_bresp(m_axi_bresp),
    .m_axi_arvalid(m_axi_arvalid),
    .m_axi_arready(m_axi_arready),
    .m_axi_arid(m_axi_arid),
    .m_axi_araddr(m_axi_araddr),
    .m_axi_arlen(m_axi_arlen),
    .m_axi_arprot(m_axi_arprot),
    .m_axi_rvalid(m_axi_rvalid),
    .m_axi_rready(m_axi_rready),
    .m_axi_rid(m_axi_rid),
    .m_axi_rdata(m_axi_rdata),
    .m_axi_rresp(m_axi_rresp),
    .m_axi_rlast(m_axi_rlast),
    .m_axis0_tvalid(m_axis0_tvalid),
    .m_axis0_tready(m_axis0_tready),
    .m_axis0_tdata(m_axis0_tdata),
    .m_axis0_tkeep(m_axis0_tkeep),
    .m_axis0_tlast(m_axis0_tlast),
    .m_axis0_tuser(m_axis0_tuser),
    .m_axis1_tvalid(m_axis1_tvalid),
    .m_axis1_tready(m_axis1_tready),
    .m_axis1_tdata(m_axis1_tdata),
    .m_axis1_tkeep(m_axis1_tkeep),
    .m_axis1_tlast(m_axis1_tlast),
    .m_axis1_tuser(m_axis1_tuser),
    .s_axis0_tvalid(s_axis0_tvalid),
    .s_axis0_tready(s_axis0_tready),
    .s_axis0_tdata(s_axis0_tdata),
    .s_axis0_tkeep(s_axis0_tkeep),
    .s_axis0_tlast(s_axis0_tlast),
    .s_axis0_tuser(s_axis0_tuser),
    .s_axis1_tvalid(s_axis1_tvalid),
    .s_axis1_tready(s_axis1_tready),
    .s_axis1_tdata(s_axis1_tdata),
    .s_axis1_tkeep(s_axis1_tkeep),
    .s_axis1_tlast(s_axis1_tlast),
    .s_axis1_tuser(s_axis1_tuser),
    .irq(irq),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hresp(ahb_hresp),
    .ahb_hrdata(ahb_hrdata),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // BENCH COMPONENTS
  rbit_fabric u_fabric (
    .fabric_clk(fabric_clk),
    .fabric_rst_n(fabric_rst_n),
    .fabric_in(fabric_in),
    .fabric_out(fabric_out)
  );

  rbit_noc_axi u_axi (
    .bus_clk(bus_clk),
    .bus_rst_n(bus_rst_n),
    .awvalid(m_axi_awvalid),
    .awready(m_axi_awready),
    .awid(m_axi_awid),
    .awaddr(m_axi_awaddr),
    .awlen(m_axi_awlen),
    .awprot(m_axi_awprot),
    .wvalid(m_axi_wvalid),
    .wready(m_axi_wready),
    .wdata(m_axi_wdata),
    .wstrb(m_axi_wstrb),
    .wlast(m_axi_wlast),
    .bvalid(m_axi_bvalid),
    .bready(m_axi_bready),
    .bid(m_axi_bid),
    .bresp(m_axi_bresp),
    .arvalid(m_axi_arvalid),
    .arready(m_axi_arready),
    .arid(m_axi_arid),
    .araddr(m_axi_araddr),
    .arlen(m_axi_arlen),
    .arprot(m_axi_arprot),
    .rvalid(m_axi_rvalid),
    .rready(m_axi_rready),
    .rid(m_axi_rid),
    .rdata(m_axi_rdata),
    .rresp(m_axi_rresp),
    .rlast(m_axi_rlast)
  );

  rbit_axis_sink #(.CHANNEL(0)) u_m_axis0 (
    .bus_clk(bus_clk),
    .bus_rst_n(bus_rst_n),
    .tvalid(m_axis0_tvalid),
    .tready(m_axis0_tready),
    .tdata(m_axis0_tdata),
    .tkeep(m_axis0_tkeep),
    .tlast(m_axis0_tlast),
    .tuser(m_axis0_tuser)
  );

  rbit_axis_sink #(.CHANNEL(1)) u_m_axis1 (
    .bus_clk(bus_clk),
    .bus_rst_n(bus_rst_n),
    .tvalid(m_axis1_tvalid),
    .tready(m_axis1_tready),
    .tdata(m_axis1_tdata),
    .tkeep(m_axis1_tkeep),
    .tlast(m_axis1_tlast),
    .tuser(m_axis1_tuser)
  );

  rbit_axis_source #(.CHANNEL(0)) u_s_axis0 (
    .bus_clk(bus_clk),
    .bus_rst_n(bus_rst_n),
    .tvalid(s_axis0_tvalid),
    .tready(s_axis0_tready),
    .tdata(s_axis0_tdata),
    .tkeep(s_axis0_tkeep),
    .tlast(s_axis0_tlast),
    .tuser(s_axis0_tuser)
  );

  rbit_axis_source #(.CHANNEL(1)) u_s_axis1 (
    .bus_clk(bus_clk),
    .bus_rst_n(bus_rst_n),
    .tvalid(s_axis1_tvalid),
    .tready(s_axis1_tready),
    .tdata(s_axis1_tdata),
    .tkeep(s_axis1_tkeep),
    .tlast(s_axis1_tlast),
    .tuser(s_axis1_tuser)
  );

  rbit_ahb_master u_ahb (
    .fabric_clk(fabric_clk),
    .hresetn(ahb_hresetn),
    .hsel(ahb_hsel),
    .haddr(ahb_haddr),
    .htrans(ahb_htrans),
    .hwrite(ahb_hwrite),
    .hsize(ahb_hsize),
    .hwdata(ahb_hwdata),
    .hready(ahb_hready),
    .hreadyout(ahb_hreadyout),
    .hresp(ahb_hresp),
    .hrdata(ahb_hrdata)
  );

  rbit_model u_model (
    .bus_clk(bus_clk),
    .bus_rst_n(bus_rst_n),
    .fabric_rst_n(fabric_rst_n),
    .fabric_out(fabric_out),
    .irq(irq)
  );

  // WAITING
  task automatic fabric_cycles(int count);
    repeat (count)
      @(posedge fabric_clk);
  endtask

  task automatic bus_cycles(int count);
    repeat (count)
      @(posedge bus_clk);
  endtask

  task automatic ahb_write(logic [11:0] addr, logic [31:0] data);
    u_ahb.write(addr, data);
  endtask

  task automatic ahb_read(logic [11:0] addr, output logic [31:0] data);
    u_ahb.read(addr, data);
  endtask

  function automatic real reset_minimum();
    return 8.0 * (fabric_ns > bus_ns ? fabric_ns : bus_ns);
  endfunction

  // RESETS
  task automatic check_bus_outputs_low(string when);
    if (m_axi_awvalid || m_axi_wvalid || m_axi_arvalid || m_axi_bready || m_axi_rready)
      fail($sformatf("AXI: VALID or READY output high %s (AW %0d W %0d AR %0d B %0d R %0d)", when, m_axi_awvalid, m_axi_wvalid,
                     m_axi_arvalid, m_axi_bready, m_axi_rready));
    if (m_axis0_tvalid || m_axis1_tvalid || s_axis0_tready || s_axis1_tready)
      fail($sformatf("AXI4-Stream: TVALID or TREADY output high %s", when));
  endtask

  task automatic bus_reset_assert();
    bus_rst_n = 0;
    #(0.001);
    check_bus_outputs_low("1 ps after bus_rst_n fell");
  endtask

  task automatic bus_reset_release();
    bus_rst_n = 1;
  endtask

  task automatic fabric_reset_assert();
    fabric_rst_n = 0;
    #(0.001);
    if (fabric_out !== u_model.inv_out_pins)
      fail("fabric_out: not at logical 0 1 ps after fabric_rst_n fell");
  endtask

  task automatic fabric_reset_release();
    fabric_rst_n = 1;
  endtask

  task automatic bus_reset(real low_ns);
    bus_reset_assert();
    #(low_ns - 0.001);
    bus_reset_release();
  endtask

  task automatic fabric_reset(real low_ns);
    fabric_reset_assert();
    #(low_ns - 0.001);
    fabric_reset_release();
  endtask

  // Move off the clock edges so that a reset never changes at the instant of an edge.
  task automatic reset_point(bit on_bus, real offset);
    if (on_bus)
      @(posedge bus_clk);
    else
      @(posedge fabric_clk);
    #(offset + 0.0005);
  endtask

  // PIN MAP
  function automatic void map_identity_set();
    for (int lane = 0; lane < IN_LANES; lane++)
      map_in[lane] = 3'(lane - window_start(lane, IN_LANES));
    for (int slot = 0; slot < OUT_LANES; slot++)
      map_out[slot] = 3'(slot - window_start(slot, OUT_LANES));
    inv_in = '0;
    inv_out = '0;
  endfunction

  function automatic bit in_window(int lane, int slot, int lanes);
    return slot >= window_start(lane, lanes) && slot < window_start(lane, lanes) + POSITIONS;
  endfunction

  function automatic void map_random(int invert_percent);
    int slot_of [IN_LANES];
    int lane_of [OUT_LANES];
    for (int lane = 0; lane < IN_LANES; lane++)
      slot_of[lane] = lane;
    for (int slot = 0; slot < OUT_LANES; slot++)
      lane_of[slot] = slot;
    repeat (600) begin
      int a;
      int b;
      a = random_range(0, IN_LANES - 1);
      b = a + random_range(1, 5);
      if (b < IN_LANES && in_window(a, slot_of[b], IN_LANES) && in_window(b, slot_of[a], IN_LANES)) begin
        int swap;
        swap = slot_of[a];
        slot_of[a] = slot_of[b];
        slot_of[b] = swap;
      end
      a = random_range(0, OUT_LANES - 1);
      b = a + random_range(1, 5);
      if (b < OUT_LANES && in_window(a, lane_of[b], OUT_LANES) && in_window(b, lane_of[a], OUT_LANES)) begin
        int swap;
        swap = lane_of[a];
        lane_of[a] = lane_of[b];
        lane_of[b] = swap;
      end
    end
    for (int lane = 0; lane < IN_LANES; lane++)
      map_in[lane] = 3'(slot_of[lane] - window_start(lane, IN_LANES));
    for (int slot = 0; slot < OUT_LANES; slot++)
      map_out[slot] = 3'(lane_of[slot] - window_start(slot, OUT_LANES));
    for (int i = 0; i < 448; i++)
      inv_in[i] = chance(invert_percent);
    for (int i = 0; i < 328; i++)
      inv_out[i] = chance(invert_percent);
  endfunction

  // Every (lane, position) pair of MAP_IN and (slot, position) pair of MAP_OUT that a programmed map has used
  bit in_used [$];
  bit out_used [$];

  function automatic int pair_index(int index, int value, int lanes);
    return POSITIONS * index + value - window_start(index, lanes);
  endfunction

  // Swaps that bring unused pairs into the map are kept, so a few maps use every pair.
  function automatic void cover_swaps(ref int order [$], ref bit used [$], input int lanes);
    repeat (3000) begin
      int a;
      int b;
      int unused_now;
      int unused_swapped;
      a = random_range(0, lanes - 1);
      b = a + random_range(1, 7);
      if (b >= lanes || !in_window(a, order[b], lanes) || !in_window(b, order[a], lanes))
        continue;
      unused_now = int'(!used[pair_index(a, order[a], lanes)]) + int'(!used[pair_index(b, order[b], lanes)]);
      unused_swapped = int'(!used[pair_index(a, order[b], lanes)]) + int'(!used[pair_index(b, order[a], lanes)]);
      if (unused_swapped > unused_now || (unused_swapped == unused_now && chance(50))) begin
        int swap;
        swap = order[a];
        order[a] = order[b];
        order[b] = swap;
      end
    end
    for (int i = 0; i < lanes; i++)
      used[pair_index(i, order[i], lanes)] = 1;
  endfunction

  function automatic int unused_pairs(bit used [$]);
    int count;
    count = 0;
    foreach (used[i])
      count += int'(!used[i]);
    return count;
  endfunction

  function automatic void map_cover(int invert_percent);
    int slot_of [$];
    int lane_of [$];
    for (int lane = 0; lane < IN_LANES; lane++)
      slot_of.push_back(lane);
    for (int slot = 0; slot < OUT_LANES; slot++)
      lane_of.push_back(slot);
    cover_swaps(slot_of, in_used, IN_LANES);
    cover_swaps(lane_of, out_used, OUT_LANES);
    for (int lane = 0; lane < IN_LANES; lane++)
      map_in[lane] = 3'(slot_of[lane] - window_start(lane, IN_LANES));
    for (int slot = 0; slot < OUT_LANES; slot++)
      map_out[slot] = 3'(lane_of[slot] - window_start(slot, OUT_LANES));
    for (int i = 0; i < 448; i++)
      inv_in[i] = chance(invert_percent);
    for (int i = 0; i < 328; i++)
      inv_out[i] = chance(invert_percent);
  endfunction

  function automatic int pin_in(int logical);
    int lane;
    lane = logical / 8;
    return 8 * (window_start(lane, IN_LANES) + int'(map_in[lane])) + logical % 8;
  endfunction

  function automatic int pin_out(int logical);
    for (int slot = 0; slot < OUT_LANES; slot++)
      if (window_start(slot, OUT_LANES) + int'(map_out[slot]) == logical / 8)
        return 8 * slot + logical % 8;
    return 0;
  endfunction

  // Every VALID, READY, acknowledge and interrupt bit is inverted at its pin.
  function automatic void map_invert_controls();
    int controls_in [10] = '{BRST_ACK, WRESP_READY, WREQ_VALID, RREQ_VALID, WD_VALID, RD_READY, TX0_BASE, TX1_BASE, RX0_READY,
                             RX1_READY};
    int controls_out [9] = '{WR_VALID, WREQ_READY, RREQ_READY, WD_READY, RD_VALID, RX0_BASE, RX1_BASE, TX0_READY, TX1_READY};
    foreach (controls_in[i])
      inv_in[pin_in(controls_in[i])] = 1;
    for (int i = 0; i < 32; i++)
      inv_in[pin_in(i)] = i % 3 != 0;
    foreach (controls_out[i])
      inv_out[pin_out(controls_out[i])] = 1;
  endfunction

  // One process programs the map for every test, which keeps the inlined test code small.
  task automatic map_program();
    map_request = 1;
    while (map_request)
      @(posedge fabric_clk);
  endtask

  always @(posedge fabric_clk) begin
    if (map_request) begin
      map_write();
      map_request = 0;
    end
  end

  task automatic map_write();
    u_fabric.go_blind();
    for (int i = 0; i < 7; i++) begin
      logic [31:0] value;
      value = '0;
      for (int k = 0; k < 8; k++)
        value[4 * k +: 3] = map_in[8 * i + k];
      void'(u_ahb.push_write(ADDR_MAP_IN + 12'(4 * i), value));
    end
    for (int i = 0; i < 6; i++) begin
      logic [31:0] value;
      value = '0;
      for (int k = 0; k < 8 && 8 * i + k < OUT_LANES; k++)
        value[4 * k +: 3] = map_out[8 * i + k];
      void'(u_ahb.push_write(ADDR_MAP_OUT + 12'(4 * i), value));
    end
    for (int i = 0; i < 14; i++)
      void'(u_ahb.push_write(ADDR_INV_IN + 12'(4 * i), inv_in[32 * i +: 32]));
    for (int i = 0; i < 10; i++)
      void'(u_ahb.push_write(ADDR_INV_OUT + 12'(4 * i), inv_out[32 * i +: 32]));
    void'(u_ahb.push_write(ADDR_INV_OUT + 12'h028, {24'h0, inv_out[327:320]}));
    u_ahb.wait_done();
    u_fabric.set_map(map_in, map_out, inv_in, inv_out);
  endtask

  // EDGE ENABLE
  task automatic wait_live(int cycles);
    for (int i = 0; i < cycles; i++) begin
      if (u_fabric.is_live())
        return;
      @(posedge fabric_clk);
    end
    fail($sformatf("the fabric side did not come out of reset in %0d fabric cycles", cycles));
  endtask

  task automatic edge_on(bit software_ack);
    logic [31:0] status;
    u_fabric.auto_ack = !software_ack;
    u_fabric.go_waiting(0);
    if (software_ack) begin
      status = '0;
      for (int i = 0; i < 100 && !status[STATUS_BUS_LIVE]; i++) begin
        ahb_read(ADDR_STATUS, status);
        fabric_cycles(2);
      end
      if (!status[STATUS_BUS_LIVE])
        fail("STATUS.BUS_LIVE never rose");
      if (status[STATUS_BUS_RESET])
        ahb_write(ADDR_STATUS, 32'h1);
    end
    ahb_write(ADDR_CTRL, 32'h1);
    wait_live(400);
    u_fabric.auto_ack = 1;
  endtask

  task automatic edge_off();
    ahb_write(ADDR_CTRL, 32'h0);
    u_fabric.go_waiting(6);
  endtask

  // Power-up. Every reset is low from time 0, and the fabric side stays held until BUS_RESET is acknowledged and
  // EDGE_EN is set.
  task automatic startup(int map_kind, bit software_ack);
    if (test == "power_up")
      return;
    fabric_cycles(10 + random_range(0, 6));
    #(random_range(1, 900) * 0.001);
    fabric_rst_n = 1;
    #(random_range(1, 900) * 0.001);
    bus_reset_release();
    while (!ahb_hresetn)
      @(posedge fabric_clk);
    map_identity_set();
    if (map_kind >= 1)
      map_random(map_kind == 1 ? 25 : 10);
    if (map_kind == 2)
      map_invert_controls();
    if (map_kind > 0)
      map_program();
    edge_on(software_ack);
  endtask

  // TRAFFIC
  function automatic logic [27:0] pick_addr();
    int choice;
    logic [27:0] page;
    choice = random_range(0, 99);
    page = 28'h0300000 + 28'(256 * random_range(0, 15));
    if (choice < 50)
      return page + 28'(256 - random_range(1, 24));
    if (choice < 80)
      return page + 28'(random_range(0, 255));
    if (choice < 90)
      return 28'(29'h10000000 - 29'(random_range(1, 40)));
    return page;
  endfunction

  function automatic int pick_length();
    int choice;
    choice = random_range(0, 99);
    if (choice < 55)
      return random_range(1, 4);
    if (choice < 80)
      return random_range(5, 20);
    if (choice < 92)
      return random_range(21, 64);
    if (choice < 98)
      return random_range(65, 300);
    return random_range(301, 2048);
  endfunction

  function automatic logic [15:0] pick_strobe();
    int choice;
    choice = random_range(0, 99);
    if (choice < 50)
      return 16'hFFFF;
    if (choice < 90)
      return 16'(random32());
    if (choice < 95)
      return 16'h0000;
    return 16'h0001 << random_range(0, 15);
  endfunction

  function automatic void add_read(logic [27:0] addr, int beats);
    request_t request;
    request.addr = addr;
    request.len = 11'(beats - 1);
    request.prot = 3'(random32());
    u_fabric.push_request(0, request);
  endfunction

  function automatic void add_write(logic [27:0] addr, int beats);
    request_t request;
    request.addr = addr;
    request.len = 11'(beats - 1);
    request.prot = 3'(random32());
    u_fabric.push_request(1, request);
    for (int i = 0; i < beats; i++) begin
      write_beat_t beat;
      beat.data = random128();
      beat.strb = pick_strobe();
      u_fabric.push_wdata(beat);
    end
  endfunction

  function automatic stream_beat_t stream_beat(bit last);
    stream_beat_t beat;
    beat.data = {random32(), random32()};
    beat.keep = chance(70) ? 8'hFF : 8'(random32());
    beat.last = last;
    beat.user = 16'(random32());
    return beat;
  endfunction

  function automatic void add_packet(bit to_noc, int channel, int beats);
    for (int i = 0; i < beats; i++) begin
      stream_beat_t beat;
      beat = stream_beat(i == beats - 1);
      if (to_noc)
        u_fabric.push_tx(channel, beat);
      else if (channel == 0)
        u_s_axis0.push(beat);
      else
        u_s_axis1.push(beat);
    end
  endfunction

  // Tests place orders for traffic, and one process fills them at the next fabric edge.
  function automatic void order(int kind, int count, int low, int high, int channel);
    order_t item;
    item.kind = kind;
    item.count = count;
    item.low = low;
    item.high = high;
    item.channel = channel;
    orders.push_back(item);
  endfunction

  function automatic void add_mixed(int reads, int writes, int packets);
    order(ORDER_READS, reads, 0, 0, 0);
    order(ORDER_WRITES, writes, 0, 0, 0);
    order(ORDER_PACKETS, packets, 1, 24, -1);
  endfunction

  function automatic void add_reads(int count, int low, int high);
    order(ORDER_READS, count, low, high, 0);
  endfunction

  function automatic void add_writes(int count, int low, int high);
    order(ORDER_WRITES, count, low, high, 0);
  endfunction

  function automatic void add_packets(int count, int low, int high, int channel);
    order(ORDER_PACKETS, count, low, high, channel);
  endfunction

  function automatic void serve(order_t item);
    for (int i = 0; i < item.count; i++) begin
      int beats;
      beats = item.low == 0 ? pick_length() : random_range(item.low, item.high);
      case (item.kind)
        ORDER_READS: add_read(pick_addr(), beats);
        ORDER_WRITES: add_write(pick_addr(), beats);
        default: begin
          if (item.channel < 0)
            add_packet(chance(50), random_range(0, 1), beats);
          else
            add_packet(item.channel >= 2, item.channel % 2, beats);
        end
      endcase
    end
  endfunction

  always @(posedge fabric_clk) begin
    while (orders.size() > 0)
      serve(orders.pop_front());
  end

  function automatic int backlog();
    int count;
    count = u_fabric.pending() + u_s_axis0.pending() + u_s_axis1.pending();
    foreach (orders[i])
      count += orders[i].count;
    return count;
  endfunction

  task automatic wait_backlog(int most, int cycles);
    for (int i = 0; i < cycles && backlog() > most; i++)
      @(posedge fabric_clk);
  endtask

  task automatic wait_quiet(int cycles);
    int calm;
    calm = 0;
    for (int i = 0; i < cycles; i++) begin
      @(posedge fabric_clk);
      if (backlog() == 0 && u_model.outstanding() == 0 && u_axi.idle() == 0)
        calm++;
      else
        calm = 0;
      if (calm > 40)
        return;
    end
    fail($sformatf("traffic did not finish in %0d fabric cycles: %0d beats queued at the fabric, %0d transactions open",
                   cycles, backlog(), u_model.outstanding()));
    note($sformatf("queued: wreq %0d, rreq %0d, wdata %0d, tx0 %0d, tx1 %0d, s_axis %0d and %0d",
                   u_fabric.queue_size(CHANNEL_WREQ), u_fabric.queue_size(CHANNEL_RREQ), u_fabric.queue_size(CHANNEL_WDATA),
                   u_fabric.queue_size(CHANNEL_TX0), u_fabric.queue_size(CHANNEL_TX1), u_s_axis0.pending(), u_s_axis1.pending()));
    note($sformatf("READY: wreq %0d, rreq %0d, wdata %0d, tx0 %0d, tx1 %0d", u_fabric.lout[WREQ_READY], u_fabric.lout[RREQ_READY],
                   u_fabric.lout[WD_READY], u_fabric.lout[TX0_READY], u_fabric.lout[TX1_READY]));
  endtask

  // SETTINGS OF THE AGENTS
  function automatic void agents_calm();
    for (int channel = 0; channel < 5; channel++) begin
      u_fabric.delay[channel] = 2;
      u_fabric.gap_percent[channel] = 0;
    end
    for (int channel = 0; channel < 4; channel++)
      u_fabric.ready_percent[channel] = 100;
    u_axi.ar_ready_percent = 100;
    u_axi.aw_ready_percent = 100;
    u_axi.w_ready_percent = 100;
    u_axi.r_gap_percent = 0;
    u_axi.b_gap_percent = 0;
    u_m_axis0.ready_percent = 100;
    u_m_axis1.ready_percent = 100;
    u_s_axis0.gap_percent = 0;
    u_s_axis1.gap_percent = 0;
  endfunction

  function automatic void agents_random();
    for (int channel = 0; channel < 5; channel++) begin
      u_fabric.delay[channel] = random_range(0, 4);
      u_fabric.gap_percent[channel] = random_range(0, 40);
    end
    for (int channel = 0; channel < 4; channel++)
      u_fabric.ready_percent[channel] = random_range(40, 100);
    u_axi.ar_ready_percent = random_range(30, 100);
    u_axi.aw_ready_percent = random_range(30, 100);
    u_axi.w_ready_percent = random_range(30, 100);
    u_axi.read_latency_min = random_range(1, 20);
    u_axi.read_latency_max = random_range(20, 160);
    u_axi.write_latency_min = random_range(1, 20);
    u_axi.write_latency_max = random_range(20, 120);
    u_axi.r_gap_percent = random_range(0, 30);
    u_axi.b_gap_percent = random_range(0, 30);
    u_axi.interleave = chance(70);
    u_m_axis0.ready_percent = random_range(30, 100);
    u_m_axis1.ready_percent = random_range(30, 100);
    u_s_axis0.gap_percent = random_range(0, 60);
    u_s_axis1.gap_percent = random_range(0, 60);
  endfunction

  // WORKLOAD
  task automatic feed_workload();
    while (feeding) begin
      @(posedge fabric_clk);
      while (u_fabric.queue_size(CHANNEL_RREQ) < 24) begin
        add_read(next_read, 1);
        next_read = next_read + 28'd1;
      end
      while (u_fabric.queue_size(CHANNEL_WDATA) < 48) begin
        int beats;
        beats = random_range(1, 16);
        add_write(next_write, beats);
        next_write = next_write + 28'(beats);
      end
      for (int channel = 0; channel < 4; channel++) begin
        int queued;
        case (channel)
          0: queued = u_fabric.queue_size(CHANNEL_TX0);
          1: queued = u_fabric.queue_size(CHANNEL_TX1);
          2: queued = u_s_axis0.pending();
          default: queued = u_s_axis1.pending();
        endcase
        if (queued < 8)
          add_packet(channel < 2, channel % 2, random_range(1, 16));
      end
    end
  endtask

  // The read buffers are filled first with RD_READY low, and AR is then held for 100 bus cycles while the fabric
  // drains them. The window opens as AR returns, so the tile issues its request backlog at one AR per bus cycle
  // and reaches its 64 outstanding reads with every throughput condition of the window met.
  task automatic test_workload();
    longint reads_before;
    longint writes_before;
    longint reads_in;
    longint writes_in;
    real window_start_ns;
    real window_end_ns;
    int backlog_most;
    int steady_most;
    agents_calm();
    u_fabric.irq_level = 32'h0000_0F0F;
    ahb_write(ADDR_IRQ_ENABLE, 32'h0000_00FF);
    u_axi.read_latency_min = noc_latency_limit(fabric_ns, bus_ns) - 24;
    u_axi.read_latency_max = noc_latency_limit(fabric_ns, bus_ns);
    u_axi.write_latency_min = noc_latency_limit(fabric_ns, bus_ns) - 56;
    u_axi.write_latency_max = noc_latency_limit(fabric_ns, bus_ns);
    u_axi.interleave = 1;
    u_axi.oldest_first = 1;
    u_s_axis0.gap_percent = 50;
    u_s_axis1.gap_percent = 50;
    u_fabric.gap_percent[CHANNEL_TX0] = 50;
    u_fabric.gap_percent[CHANNEL_TX1] = 50;
    feeding = 1;
    fork
      feed_workload();
    join_none

    // fill the read buffers
    u_fabric.ready_percent[CHANNEL_RDATA] = 0;
    fabric_cycles(600);
    u_fabric.ready_percent[CHANNEL_RDATA] = 100;
    u_axi.ar_stall = 1;
    bus_cycles(100);
    u_axi.ar_stall = 0;

    // window
    @(posedge fabric_clk);
    reads_before = u_fabric.received[CHANNEL_RDATA];
    writes_before = u_fabric.presented[CHANNEL_WDATA];
    u_axi.reads_outstanding_max = u_axi.reads_outstanding;
    u_axi.read_latency_seen = 0;
    u_axi.write_latency_seen = 0;
    window_start_ns = $realtime;
    fabric_cycles(512);
    backlog_most = u_axi.reads_outstanding_max;
    u_axi.reads_outstanding_max = u_axi.reads_outstanding;
    fabric_cycles(4096 - 512);
    reads_in = u_fabric.received[CHANNEL_RDATA] - reads_before;
    writes_in = u_fabric.presented[CHANNEL_WDATA] - writes_before;
    window_end_ns = $realtime;
    steady_most = u_axi.reads_outstanding_max;
    note($sformatf("window of 4096 fabric cycles: %0d read beats, %0d write beats", reads_in, writes_in));
    note($sformatf("reads outstanding at most: %0d in the first 512 cycles, %0d after them", backlog_most, steady_most));
    note($sformatf("NoC latency in the window: read %0d and write %0d bus cycles at most", u_axi.read_latency_seen,
                   u_axi.write_latency_seen));
    if (u_axi.read_latency_seen > u_axi.read_latency_max || u_axi.write_latency_seen > u_axi.write_latency_max)
      fail($sformatf("the NoC latency left the stated range of %0d bus cycles", u_axi.read_latency_max));
    $display("FIGURE read_rate_pct %0d", reads_in * 100 / 4096);
    $display("FIGURE write_rate_pct %0d", writes_in * 100 / 4096);
    $display("FIGURE reads_outstanding_max %0d", backlog_most > steady_most ? backlog_most : steady_most);
    $display("FIGURE window_start_ns %0.1f", window_start_ns);
    $display("FIGURE window_end_ns %0.1f", window_end_ns);
    feeding = 0;
    wait_quiet(20000);
  endtask

  // RANDOM TRAFFIC
  task automatic test_random();
    agents_random();
    ahb_write(ADDR_IRQ_ENABLE, random32());
    for (int round = 0; round < 100; round++) begin
      add_mixed(random_range(0, 4), random_range(0, 4), random_range(0, 3));
      if (chance(30))
        u_fabric.irq_level = random32();
      if (chance(20)) begin
        logic [31:0] value;
        ahb_read(chance(50) ? ADDR_STATUS : ADDR_IRQ_RAW, value);
      end
      if (chance(10))
        agents_random();
      wait_backlog(40, 4000);
      fabric_cycles(random_range(0, 60));
    end
    wait_quiet(30000);
  endtask

  // ERROR RESPONSES
  task automatic test_errors();
    logic [31:0] status;
    agents_random();
    u_axi.rresp_error_percent = 20;
    u_axi.bresp_error_percent = 20;
    u_axi.exokay_percent = 3;
    for (int round = 0; round < 40; round++) begin
      add_reads(1, 1, 40);
      add_writes(1, 1, 40);
      wait_backlog(30, 4000);
    end
    wait_quiet(30000);
    ahb_read(ADDR_STATUS, status);
    if (!status[STATUS_RD_ERR] || !status[STATUS_WR_ERR])
      fail($sformatf("STATUS %02x after error responses: RD_ERR and WR_ERR must be 1", status[7:0]));

    // write 1 to clear
    ahb_write(ADDR_STATUS, 32'h2);
    ahb_read(ADDR_STATUS, status);
    ahb_write(ADDR_STATUS, 32'h4);
    ahb_read(ADDR_STATUS, status);

    // no errors
    u_axi.rresp_error_percent = 0;
    u_axi.bresp_error_percent = 0;
    u_axi.exokay_percent = 0;
    repeat (20)
      add_mixed(1, 1, 0);
    wait_quiet(30000);
    ahb_read(ADDR_STATUS, status);

    // read errors only
    u_axi.rresp_error_percent = 50;
    add_reads(10, 1, 20);
    add_writes(10, 1, 20);
    wait_quiet(30000);
    ahb_read(ADDR_STATUS, status);
    if (!status[STATUS_RD_ERR] || status[STATUS_WR_ERR])
      fail($sformatf("STATUS %02x after read errors alone", status[7:0]));

    // write errors, then reset
    u_axi.rresp_error_percent = 0;
    u_axi.bresp_error_percent = 60;
    add_writes(10, 1, 40);
    wait_quiet(30000);
    ahb_read(ADDR_STATUS, status);
    u_fabric.go_blind();
    u_ahb.reset(2);
    ahb_read(ADDR_STATUS, status);
    map_program();
    edge_on(0);
    u_axi.bresp_error_percent = 0;
    repeat (10)
      add_mixed(1, 1, 0);
    wait_quiet(30000);
    ahb_read(ADDR_STATUS, status);
  endtask

  // AHB-LITE SLAVE
  function automatic logic [11:0] writable(int index);
    if (index == 0)
      return ADDR_IRQ_ENABLE;
    if (index < 8)
      return ADDR_MAP_IN + 12'(4 * (index - 1));
    if (index < 14)
      return ADDR_MAP_OUT + 12'(4 * (index - 8));
    if (index < 28)
      return ADDR_INV_IN + 12'(4 * (index - 14));
    return ADDR_INV_OUT + 12'(4 * (index - 28));
  endfunction

  task automatic read_all();
    void'(u_ahb.push_read(ADDR_ID));
    void'(u_ahb.push_read(ADDR_CTRL));
    void'(u_ahb.push_read(ADDR_STATUS));
    void'(u_ahb.push_read(ADDR_IRQ_RAW));
    for (int index = 0; index < 39; index++)
      void'(u_ahb.push_read(writable(index)));
    u_ahb.wait_done();
  endtask

  task automatic test_ahb();
    logic [11:0] unmapped [14] = '{12'h014, 12'h018, 12'h0FC, 12'h11C, 12'h13C, 12'h158, 12'h1FC, 12'h238, 12'h27C,
                                   12'h2AC, 12'h2FC, 12'h300, 12'h800, 12'hFFC};
    logic [31:0] value;
    agents_calm();
    u_fabric.irq_level = 32'hA5A5_0F0F;
    read_all();

    // writes refused with EDGE_EN set
    for (int index = 1; index < 39; index++) begin
      void'(u_ahb.push_write(writable(index), random32()));
      void'(u_ahb.push_read(writable(index)));
    end
    u_ahb.wait_done();

    // write and read back
    edge_off();
    u_fabric.go_blind();
    for (int index = 0; index < 39; index++) begin
      void'(u_ahb.push_write(writable(index), random32()));
      void'(u_ahb.push_read(writable(index)));
    end
    u_ahb.wait_done();
    for (int index = 0; index < 39; index++) begin
      void'(u_ahb.push_write(writable(index), random32()));
      u_ahb.push_idle(random_range(1, 3));
      void'(u_ahb.push_read(writable(index)));
      void'(u_ahb.push_read(writable((index + 7) % 39)));
    end
    u_ahb.wait_done();
    for (int index = 0; index < 39; index++)
      void'(u_ahb.push_write(writable(index), random32()));
    read_all();

    // another slave with wait states
    u_ahb.other_ready_percent = 40;
    for (int index = 0; index < 39; index++) begin
      void'(u_ahb.push(1, 2'b11, 1, writable(index), 3'd2, random32()));
      void'(u_ahb.push(0, 2'b10, 1'(random32()), 12'(random32()), 3'd2, random32()));
      void'(u_ahb.push(1, 2'b11, 0, writable(index), 3'd2, 32'h0));
      void'(u_ahb.push(0, 2'b10, 0, writable(index), 3'd2, 32'h0));
      u_ahb.push_idle(random_range(0, 2));
    end
    u_ahb.wait_done();
    u_ahb.other_ready_percent = 100;

    // writes to read-only bits
    void'(u_ahb.push_write(ADDR_ID, 32'hFFFF_FFFF));
    void'(u_ahb.push_read(ADDR_ID));
    void'(u_ahb.push_write(ADDR_IRQ_RAW, 32'hFFFF_FFFF));
    void'(u_ahb.push_read(ADDR_IRQ_RAW));
    void'(u_ahb.push_write(ADDR_STATUS, 32'hFFFF_FFF8));
    void'(u_ahb.push_read(ADDR_STATUS));
    void'(u_ahb.push_write(ADDR_CTRL, 32'hFFFF_FFFE));
    void'(u_ahb.push_read(ADDR_CTRL));
    u_ahb.wait_done();

    // EDGE_EN written in the transfer just before
    for (int round = 0; round < 4; round++) begin
      void'(u_ahb.push_write(ADDR_CTRL, 32'h0));
      void'(u_ahb.push_write(ADDR_MAP_IN + 12'(4 * round), random32()));
      void'(u_ahb.push_write(ADDR_CTRL, 32'h1));
      void'(u_ahb.push_write(ADDR_INV_OUT + 12'(4 * round), random32()));
      void'(u_ahb.push_read(ADDR_INV_OUT + 12'(4 * round)));
      void'(u_ahb.push_read(ADDR_MAP_IN + 12'(4 * round)));
    end
    void'(u_ahb.push_write(ADDR_CTRL, 32'h0));
    u_ahb.wait_done();

    // ERROR responses change nothing
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      void'(u_ahb.push(1, 2'b10, 1, ADDR_IRQ_ENABLE, 3'(size), random32()));
      void'(u_ahb.push(1, 2'b10, 0, ADDR_IRQ_ENABLE, 3'(size), 32'h0));
      void'(u_ahb.push_read(ADDR_IRQ_ENABLE));
    end
    for (int offset = 1; offset < 4; offset++) begin
      void'(u_ahb.push_write(ADDR_IRQ_ENABLE + 12'(offset), random32()));
      void'(u_ahb.push_read(ADDR_CTRL + 12'(offset)));
      void'(u_ahb.push_read(ADDR_IRQ_ENABLE));
    end
    foreach (unmapped[i]) begin
      void'(u_ahb.push_write(unmapped[i], random32()));
      void'(u_ahb.push_read(unmapped[i]));
      u_ahb.push_idle(random_range(0, 1));
    end
    u_ahb.wait_done();

    // identity map and traffic
    map_identity_set();
    map_program();
    edge_on(0);
    add_mixed(4, 4, 2);
    wait_quiet(20000);
    for (int index = 1; index < 39; index++)
      void'(u_ahb.push_write(writable(index), random32()));
    read_all();

    // reset values and first cycle
    u_fabric.go_blind();
    u_ahb.reset(1);
    read_all();
    void'(u_ahb.push_write(ADDR_IRQ_ENABLE, 32'h1234_5678));
    void'(u_ahb.push_read(ADDR_IRQ_ENABLE));
    u_ahb.reset(1);
    u_ahb.wait_done();
    void'(u_ahb.push_write(ADDR_MAP_IN + 12'h004, 32'h7654_3210));
    void'(u_ahb.push_read(ADDR_MAP_IN + 12'h004));
    u_ahb.reset(3);
    u_ahb.wait_done();
    u_ahb.reset(2);
    read_all();
    edge_on(0);
    add_mixed(4, 4, 2);
    wait_quiet(20000);
  endtask

  // STREAMS
  task automatic test_streams();
    agents_random();
    for (int round = 0; round < 40; round++) begin
      for (int channel = 0; channel < 2; channel++) begin
        add_packets(1, 1, 40, channel + 2);
        add_packets(1, 1, 40, channel);
      end
      if (chance(20))
        agents_random();
      if (chance(20)) begin
        u_m_axis0.hold = chance(50);
        u_m_axis1.hold = chance(50);
      end
      wait_backlog(60, 4000);
      u_m_axis0.hold = 0;
      u_m_axis1.hold = 0;
    end
    wait_quiet(30000);
  endtask

  // INTERRUPTS
  task automatic test_irq();
    logic [31:0] value;
    real bound;
    real worst;
    agents_calm();
    bound = 3.0 * fabric_ns + 4.0 * bus_ns;
    worst = 0.0;
    ahb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    for (int i = 0; i < 32; i++) begin
      real start;
      int pin;
      pin = pin_in(i);
      u_fabric.irq_level = 32'h1 << i;
      while (fabric_in[pin] == inv_in[pin])
        @(fabric_in[pin]);
      start = $realtime;
      while (!irq[i] && $realtime < start + 4.0 * bound)
        @(irq[i] or posedge bus_clk);
      if ($realtime - start > worst)
        worst = $realtime - start;
      ahb_read(ADDR_IRQ_RAW, value);
      ahb_read(ADDR_STATUS, value);
      u_fabric.irq_level = '0;
      fabric_cycles(12);
    end
    note($sformatf("interrupt latency %0.3f ns at most, bound %0.3f ns", worst, bound));

    // enables and short pulses
    for (int round = 0; round < 12; round++) begin
      ahb_write(ADDR_IRQ_ENABLE, random32());
      for (int step = 0; step < 40; step++) begin
        u_fabric.irq_level = random32();
        fabric_cycles(random_range(1, 8));
      end
      ahb_read(ADDR_STATUS, value);
      ahb_read(ADDR_IRQ_RAW, value);
    end
    ahb_write(ADDR_IRQ_ENABLE, 32'h0);
    fabric_cycles(20);
    ahb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    u_fabric.irq_level = 32'hFFFF_FFFF;
    fabric_cycles(20);

    // falls in reset
    reset_point(0, 0.3);
    fabric_reset(reset_minimum());
    wait_live(400);
    fabric_cycles(20);
    edge_off();
    fabric_cycles(30);
    ahb_write(ADDR_CTRL, 32'h1);
    wait_live(400);
    fabric_cycles(20);
    reset_point(1, 0.2);
    bus_reset(reset_minimum());
    wait_live(600);
    fabric_cycles(20);
    u_fabric.irq_level = '0;
    fabric_cycles(20);
  endtask

  // FABRIC SIDE RESETS IN MID-TRAFFIC
  // Long packets from the NoC with the fabric slow to take them leave an s_axis packet open at the reset.
  task automatic open_traffic();
    add_writes(3, 40, 120);
    add_reads(4, 1, 64);
    add_packets(1, 20, 20, 2);
    add_packets(1, 10, 30, 3);
    add_packets(1, 120, 160, 0);
    add_packets(1, 100, 140, 1);
  endtask

  task automatic hold_m_axis0(int beats);
    longint start;
    start = u_m_axis0.beats;
    while (u_m_axis0.beats < start + beats)
      @(posedge bus_clk);
    u_m_axis0.hold = 1;
  endtask

  task automatic test_fabric_reset();
    agents_random();
    u_axi.w_ready_percent = 40;
    u_axi.read_latency_min = 30;
    u_axi.read_latency_max = 120;
    u_fabric.delay[CHANNEL_RREQ] = 0;
    u_fabric.delay[CHANNEL_WREQ] = 0;
    u_fabric.ready_percent[CHANNEL_RX0] = 10;
    u_s_axis1.gap_percent = 80;
    ahb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    u_fabric.irq_level = 32'h00FF_00FF;

    // fabric_rst_n in mid-burst
    for (int round = 0; round < 4; round++) begin
      open_traffic();
      fork
        hold_m_axis0(8);
      join_none
      fabric_cycles(random_range(120, 200));
      reset_point(round % 2, 0.137 * round);
      fabric_reset_assert();
      #(reset_minimum() + 2.0 * round - 0.001);
      add_mixed(2, 2, 2);
      fabric_reset_release();
      wait_live(400);
      fabric_cycles(40);
      u_m_axis0.hold = 0;
      wait_quiet(30000);
    end

    // AHB-Lite reset in mid-traffic
    open_traffic();
    fabric_cycles(150);
    u_fabric.go_blind();
    u_fabric.junk_on_pins = 1;
    u_ahb.reset(1);
    fabric_cycles(80);
    u_fabric.junk_on_pins = 0;
    map_random(25);
    map_program();
    edge_on(0);
    add_mixed(3, 3, 2);
    wait_quiet(30000);

    // EDGE_EN cleared in mid-traffic
    open_traffic();
    fabric_cycles(150);
    edge_off();
    add_mixed(2, 2, 2);
    fabric_cycles(100);
    ahb_write(ADDR_CTRL, 32'h1);
    wait_live(400);
    wait_quiet(30000);

    test_read_loop();

    for (int round = 0; round < 5; round++)
      for (int cause = CAUSE_FABRIC; cause <= CAUSE_EDGE; cause++)
        edge_requests(cause, round);

    test_edge_clear();
  endtask

  // REQUESTS AT THE START OF A FABRIC SIDE RESET
  // A request on the pins in cycle t is seen by the logic in cycle t + 2 and taken at the edge that ends it. One
  // taken after the reset has started must be dropped, so its burst never reaches the AXI4 port. An EDGE_EN clear
  // starts the reset one fabric edge after the end of its data phase.
  task automatic edge_requests(int cause, int round);
    logic [27:0] base;
    real start;
    int late_reads;
    int late_writes;
    string what;
    what = cause == CAUSE_FABRIC ? "fabric_rst_n" : cause == CAUSE_AHB ? "ahb_hresetn" : "the EDGE_EN clear";
    agents_calm();
    u_fabric.delay[CHANNEL_RREQ] = round;
    u_fabric.delay[CHANNEL_WREQ] = round;
    base = 28'h0A00000 + 28'(4096 * (4 * round + cause));
    u_fabric.read_edge.delete();
    u_fabric.write_edge.delete();
    u_fabric.stamping = 1;
    for (int i = 0; i < 48; i++) begin
      add_read(base + 28'(i), 1);
      add_write(base + 28'(i), 1);
    end
    fabric_cycles(10 + round);

    case (cause)
      CAUSE_FABRIC: begin
        reset_point(0, 0.2 + 0.15 * round * fabric_ns);
        fabric_reset_assert();
        start = u_model.enter_time;
        #(reset_minimum() - 0.001);
        fabric_reset_release();
        wait_live(400);
      end
      CAUSE_AHB: begin
        fork
          u_ahb.reset(1);
        join_none

        // The inversion bits clear at the sampling edge, so the fabric stops decoding before it.
        @(negedge ahb_hresetn);
        #(0.01);
        u_fabric.go_blind();
        start = u_model.enter_time;
        while (!ahb_hresetn)
          @(posedge fabric_clk);
        map_program();
        edge_on(0);
      end
      default: begin
        ahb_write(ADDR_CTRL, 32'h0);
        start = u_model.enter_time;
        u_fabric.go_waiting(6);
        fabric_cycles(20);
        ahb_write(ADDR_CTRL, 32'h1);
        wait_live(400);
      end
    endcase
    u_fabric.stamping = 0;
    if (cause == CAUSE_EDGE)
      start += fabric_ns;
    wait_quiet(30000);

    // bursts of dropped requests
    late_reads = 0;
    late_writes = 0;
    foreach (u_fabric.read_edge[addr]) begin
      if (u_fabric.read_edge[addr] + 3.0 * fabric_ns < start + 0.01)
        continue;
      late_reads++;
      if (u_axi.id_by_addr.exists(addr))
        fail($sformatf("AXI AR: read request driven after the edge at %0.3f ns, seen after %s at %0.3f ns, was issued",
                       u_fabric.read_edge[addr], what, start));
    end
    foreach (u_fabric.write_edge[addr]) begin
      if (u_fabric.write_edge[addr] + 3.0 * fabric_ns < start + 0.01)
        continue;
      late_writes++;
      if (u_axi.aw_id_by_addr.exists(addr))
        fail($sformatf("AXI AW: write request driven after the edge at %0.3f ns, seen after %s at %0.3f ns, was issued",
                       u_fabric.write_edge[addr], what, start));
    end
    if (late_reads == 0 || late_writes == 0)
      fail($sformatf("no request reached the logic after %s", what));
  endtask

  // READ PATH ACROSS A FABRIC RESET
  // Directed cases for the counterexamples of the read path models (Read path models, Bench tests). The NoC
  // returns R beats by script, so each beat is placed exactly against the reset.
  task automatic wait_ar(longint count, int cycles);
    for (int i = 0; i < cycles && u_axi.ar_count < count; i++)
      @(posedge bus_clk);
    if (u_axi.ar_count < count)
      fail($sformatf("read path test: %0d AR handshakes after %0d bus cycles, expected %0d", u_axi.ar_count, cycles, count));
  endtask

  task automatic wait_r(longint count, int cycles);
    for (int i = 0; i < cycles && u_axi.r_count < count; i++)
      @(posedge bus_clk);
    if (u_axi.r_count < count)
      fail($sformatf("read path test: %0d R handshakes after %0d bus cycles, expected %0d", u_axi.r_count, cycles, count));
  endtask

  task automatic expect_drain(bit value, string when);
    logic [31:0] status;
    ahb_read(ADDR_STATUS, status);
    if (status[STATUS_DRAIN] != value)
      fail($sformatf("STATUS.DRAIN is %0d %s", status[STATUS_DRAIN], when));
  endtask

  task automatic expect_taken(longint start, longint count, string what);
    if (u_fabric.received[CHANNEL_RDATA] - start != count)
      fail($sformatf("%s: the fabric took %0d read beats after the reset, expected %0d", what,
                     u_fabric.received[CHANNEL_RDATA] - start, count));
  endtask

  task automatic expect_id(logic [27:0] addr, int id);
    if (!u_axi.id_by_addr.exists(addr) || u_axi.id_by_addr[addr] != id)
      fail($sformatf("read path test: AR of beat address 0x%07x not on ID %0d", addr, id));
  endtask

  // Findings 1 and 2: a beat of B waits behind the open head A across the reset. Case 0 returns A's last beat
  // after the reset, case 1 during it, and case 2 after C has been sent, so that C's AR must wait for it.
  task automatic loop_open_head(int variant);
    longint ar_before;
    longint r_before;
    longint taken;
    logic [27:0] addr_a;
    logic [27:0] addr_b;
    logic [27:0] addr_c;
    addr_a = 28'h100 + 28'(16 * variant);
    addr_b = 28'h200 + 28'(16 * variant);
    addr_c = 28'h300 + 28'(16 * variant);
    u_axi.r_scripted = 1;
    u_axi.r_script = '{addr_b, addr_a};
    ar_before = u_axi.ar_count;
    r_before = u_axi.r_count;
    add_read(addr_a, 2);
    add_read(addr_b, 1);
    wait_ar(ar_before + 2, 400);
    expect_id(addr_a, 0);
    expect_id(addr_b, 1);
    wait_r(r_before + 2, 400);
    fabric_cycles(20);

    reset_point(0, 0.3);
    taken = u_fabric.received[CHANNEL_RDATA];
    fabric_reset_assert();
    if (variant == 1)
      u_axi.r_script.push_back(addr_a + 28'd1);
    #(reset_minimum() - 0.001);
    fabric_reset_release();
    if (variant == 2)
      add_read(addr_c, 1);
    wait_live(400);
    if (variant == 1)
      wait_r(r_before + 3, 400);
    else begin
      expect_drain(1, "while A's last beat is held");
      bus_cycles(100);
      if (u_axi.ar_count != ar_before + 2)
        fail("read path test: AR for C issued before A's RLAST beat");
      expect_drain(1, "while A's last beat is held");
      u_axi.r_script.push_back(addr_a + 28'd1);
      wait_r(r_before + 3, 400);
    end
    if (variant != 2)
      add_read(addr_c, 1);
    u_axi.r_scripted = 0;
    wait_quiet(20000);
    expect_taken(taken, 1, "reset with a beat behind an open head");
  endtask

  // Findings 1 and 4: the read-data FIFO is full and more beats wait in the reorder buffer at the reset.
  task automatic loop_full_fifo();
    longint r_before;
    longint taken;
    u_axi.oldest_first = 1;
    u_axi.interleave = 0;
    u_axi.read_latency_min = 4;
    u_axi.read_latency_max = 4;
    u_fabric.ready_percent[CHANNEL_RDATA] = 0;
    r_before = u_axi.r_count;
    for (int i = 0; i < 5; i++)
      add_read(28'h1000 + 28'(16 * i), 16);
    wait_r(r_before + 80, 2000);
    fabric_cycles(20);
    reset_point(1, 0.4);
    taken = u_fabric.received[CHANNEL_RDATA];
    fabric_reset(reset_minimum());
    wait_live(400);
    u_fabric.ready_percent[CHANNEL_RDATA] = 100;
    for (int i = 0; i < 8; i++)
      add_read(28'h2000 + 28'(16 * i), 16);
    wait_quiet(20000);
    expect_taken(taken, 128, "reset with the read-data FIFO full");
    u_axi.oldest_first = 0;
    u_axi.interleave = 1;
    u_axi.read_latency_max = 8;
  endtask

  // Finding 3: the reset comes k bus cycles after the R handshake of a single beat, at every stage of the loop.
  task automatic loop_offsets();
    for (int k = -2; k <= 12; k++) begin
      longint ar_before;
      real handshake;
      logic [27:0] addr;
      addr = 28'h400 + 28'(k + 2);
      u_axi.r_scripted = 1;
      u_axi.r_script.delete();
      ar_before = u_axi.ar_count;
      add_read(addr, 1);
      wait_ar(ar_before + 1, 400);
      bus_cycles(30);
      #(0.3);
      handshake = $realtime - 0.3 + 3.0 * bus_ns;
      u_axi.r_script.push_back(addr);
      u_axi.r_release_cycle = u_axi.cycle + 2;
      #(handshake + k * bus_ns + 0.2 - $realtime);
      fabric_reset(reset_minimum());
      if (u_axi.r_time < handshake - 0.01 || u_axi.r_time > handshake + 0.01)
        fail($sformatf("read path test: R handshake at %0.3f ns, planned for %0.3f ns", u_axi.r_time, handshake));
      u_axi.r_scripted = 0;
      wait_live(400);
      for (int i = 0; i < 71; i++)
        add_read(28'h500 + 28'(128 * (k + 2) + i), 1);
      wait_quiet(20000);
    end
  endtask

  // Finding 5: a request sent during DRAIN must not issue before the old burst has completed.
  task automatic loop_drain_new_request();
    longint ar_before;
    longint r_before;
    longint taken;
    u_axi.r_scripted = 1;
    u_axi.r_script.delete();
    ar_before = u_axi.ar_count;
    r_before = u_axi.r_count;
    add_read(28'h0100, 16);
    wait_ar(ar_before + 1, 400);
    bus_cycles(20);
    reset_point(0, 0.3);
    taken = u_fabric.received[CHANNEL_RDATA];
    fabric_reset(reset_minimum());
    add_read(28'h0200, 1);
    for (int i = 0; i < 200; i += 20) begin
      bus_cycles(20);
      if (u_axi.ar_count != ar_before + 1)
        fail("read path test: AR for B issued while A is outstanding");
      if (u_fabric.is_live())
        expect_drain(1, "while A is outstanding");
    end
    for (int i = 0; i < 16; i++)
      u_axi.r_script.push_back(28'h0100 + 28'(i));
    wait_r(r_before + 16, 400);
    u_axi.r_scripted = 0;
    wait_quiet(20000);
    expect_taken(taken, 1, "new request during DRAIN");
  endtask

  task automatic test_read_loop();
    agents_calm();
    u_axi.read_latency_min = 2;
    u_axi.read_latency_max = 8;
    u_axi.interleave = 1;
    u_axi.oldest_first = 0;
    for (int variant = 0; variant < 3; variant++)
      loop_open_head(variant);
    loop_full_fifo();
    loop_offsets();
    loop_drain_new_request();
  endtask

  // BUS RESET IN MID-TRAFFIC
  task automatic test_bus_reset();
    logic [31:0] status;
    agents_random();
    ahb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    u_fabric.irq_level = 32'hF0F0_F0F0;
    for (int round = 0; round < 6; round++) begin
      bit software;
      software = round % 2 == 1;
      open_traffic();
      fabric_cycles(random_range(100, 200));
      u_fabric.junk_cycles = random_range(1, 4);
      u_fabric.auto_ack = !software;
      u_fabric.ack_delay = random_range(0, 6);
      reset_point(round % 2, 0.171 * round);
      bus_reset(reset_minimum() + 3.0 * round);
      if (software) begin
        status = '0;
        for (int i = 0; i < 100 && !status[STATUS_BUS_LIVE]; i++)
          ahb_read(ADDR_STATUS, status);
        fabric_cycles(10);
        ahb_write(ADDR_STATUS, 32'h1);
      end
      wait_live(600);
      u_fabric.auto_ack = 1;
      add_mixed(3, 3, 3);
      wait_quiet(30000);
    end

    // test mode, in which both reset ports drive the logic directly
    test_mode = 1;
    fabric_cycles(4);
    reset_point(1, 0.3);
    bus_reset(reset_minimum());
    wait_live(600);
    add_mixed(3, 3, 3);
    fabric_cycles(100);
    reset_point(0, 0.4);
    fabric_reset(reset_minimum());
    wait_live(400);
    add_mixed(3, 3, 3);
    wait_quiet(30000);
    test_mode = 0;
    fabric_cycles(4);

    // BRST_ACK while another cause holds the fabric side
    for (int cause = CAUSE_FABRIC; cause <= CAUSE_EDGE; cause++)
      ack_held(cause);
  endtask

  // BURSTS BEHIND A STALLED ADDRESS CHANNEL
  int stall_round = 0;

  function automatic void hold_responses(bit write, bit hold);
    if (write) begin
      u_axi.b_scripted = hold;
      u_axi.b_script.delete();
    end
    else begin
      u_axi.r_scripted = hold;
      u_axi.r_script.delete();
    end
  endfunction

  function automatic void stall_address(bit write, bit stall);
    if (write)
      u_axi.aw_ready_percent = stall ? 0 : 100;
    else
      u_axi.ar_stall = stall;
  endfunction

  function automatic longint address_count(bit write);
    return write ? u_axi.aw_count : u_axi.ar_count;
  endfunction

  function automatic void add_single(bit write, logic [27:0] addr);
    if (write)
      add_write(addr, 1);
    else
      add_read(addr, 1);
  endfunction

  task automatic wait_address(bit write, longint count, int cycles);
    for (int i = 0; i < cycles && address_count(write) < count; i++)
      @(posedge bus_clk);
    if (address_count(write) < count)
      fail($sformatf("%0s: %0d handshakes after %0d bus cycles, expected %0d", write ? "AXI AW" : "AXI AR", address_count(write),
                     cycles, count));
  endtask

  task automatic wait_open(bit write, int cycles);
    for (int i = 0; i < cycles && u_axi.open_bursts(write) > 0; i++)
      @(posedge bus_clk);
    if (u_axi.open_bursts(write) > 0)
      fail($sformatf("%0s: %0d bursts still open after %0d bus cycles", write ? "AXI AW" : "AXI AR", u_axi.open_bursts(write),
                     cycles));
  endtask

  // With every response held, single-beat bursts fill the IDs in order. Then the address channel stalls, the next
  // burst is offered and the one after it waits behind it. Across the fabric reset the offered burst must
  // complete and the waiting one must be dropped. With held from 0 to 16 the waiting burst has each ID in turn.
  // A retire_offset of 0 or more returns the response of the burst on the waiting burst's ID (ID 1 with 16 held)
  // that many bus cycles after the reset asserts.
  task automatic stalled_reset(bit write, int held, int retire_offset);
    longint count;
    logic [27:0] base;
    logic [27:0] offered;
    logic [27:0] dropped;
    base = 28'h0800000 + 28'(4096 * stall_round);
    offered = base + 28'h800;
    dropped = base + 28'h810;
    stall_round++;
    hold_responses(write, 1);
    count = address_count(write);
    for (int i = 0; i < held; i++)
      add_single(write, base + 28'(16 * i));
    wait_address(write, count + held, 800);
    stall_address(write, 1);
    add_single(write, offered);
    add_single(write, dropped);
    fabric_cycles(40);
    if (!(write ? m_axi_awvalid : m_axi_arvalid))
      fail($sformatf("%0s: no burst offered while the NoC stalls the address channel", write ? "AXI AW" : "AXI AR"));

    reset_point(0, 0.3);
    if (retire_offset >= 0 && write) begin
      u_axi.b_script.push_back(base + 28'h10);
      u_axi.b_release_cycle = u_axi.cycle + retire_offset;
    end
    else if (retire_offset >= 0) begin
      u_axi.r_script.push_back(base + 28'h10);
      u_axi.r_release_cycle = u_axi.cycle + retire_offset;
    end
    fabric_reset(reset_minimum());
    bus_cycles(60);
    stall_address(write, 0);
    wait_address(write, count + held + 1, 400);
    hold_responses(write, 0);
    wait_open(write, 800);
    wait_live(400);

    // every ID again
    hold_responses(write, 1);
    count = address_count(write);
    for (int i = 0; i < 20; i++)
      add_single(write, base + 28'h900 + 28'(16 * i));
    wait_address(write, count + 20, 800);
    hold_responses(write, 0);
    wait_quiet(20000);
    if ((write && u_axi.aw_id_by_addr.exists(dropped)) || (!write && u_axi.id_by_addr.exists(dropped)))
      fail($sformatf("%0s: the burst that waited behind the offered one at the fabric reset was issued",
                     write ? "AXI AW" : "AXI AR"));
  endtask

  // Up to 60 single-beat bursts outstanding, so that every ID reaches every level
  task automatic deep_backlog(bit write);
    longint count;
    logic [27:0] base;
    base = 28'h0900000 + 28'(4096 * stall_round);
    stall_round++;
    hold_responses(write, 1);
    count = address_count(write);
    for (int i = 0; i < 60; i++)
      add_single(write, base + 28'(16 * i));
    wait_address(write, count + 60, 1600);
    hold_responses(write, 0);
    wait_quiet(20000);
  endtask

  task automatic test_stalled_resets();
    agents_calm();
    u_axi.read_latency_min = 2;
    u_axi.read_latency_max = 8;
    u_axi.write_latency_min = 2;
    u_axi.write_latency_max = 8;
    for (int write = 0; write < 2; write++) begin
      deep_backlog(write);
      for (int held = 0; held <= 16; held++)
        stalled_reset(write, held, -1);
      for (int offset = 0; offset < 9; offset++)
        stalled_reset(write, 16, offset);
    end
  endtask

  // RESETS AT THEIR MINIMUM LENGTH
  task automatic test_reset_sweep();
    real minimum;
    agents_random();
    u_fabric.ready_percent[CHANNEL_RDATA] = 100;
    minimum = reset_minimum();
    for (int round = 0; round < 48; round++) begin
      int kind;
      real offset;
      kind = round % 6;
      add_mixed(2, 2, 2);
      add_writes(1, 16, 48);
      fabric_cycles(random_range(30, 120));
      offset = (round / 4) * bus_ns / 12.0;
      reset_point(1, offset);
      case (kind)
        0: fabric_reset(minimum);
        1: bus_reset(minimum);
        2: begin
          fabric_reset_assert();
          #(minimum / 2.0);
          bus_reset_assert();
          #(minimum / 2.0 - 0.001);
          fabric_reset_release();
          #(minimum / 2.0);
          bus_reset_release();
        end
        3: begin
          bus_reset_assert();
          #(minimum / 3.0);
          fabric_reset_assert();
          #(minimum - minimum / 3.0 - 0.002);
          bus_reset_release();
          #(minimum / 3.0);
          fabric_reset_release();
        end
        4: begin
          u_fabric.go_blind();
          u_ahb.reset(1);
          map_program();
          u_fabric.go_waiting(0);
          ahb_write(ADDR_CTRL, 32'h1);
        end
        default: begin
          bus_reset_assert();
          fabric_reset_assert();
          #(minimum - 0.002);
          fabric_reset_release();
          bus_reset_release();
        end
      endcase
      wait_live(800);
      if (chance(30))
        agents_random();
      u_fabric.ready_percent[CHANNEL_RDATA] = 100;
    end
    add_mixed(4, 4, 4);
    wait_quiet(30000);
    all_resets_ack(2);

    test_stalled_resets();
  endtask

  // INVERTED CONTROL PINS
  task automatic test_edge_invert();
    agents_random();
    ahb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    u_fabric.irq_level = 32'h0000_FFFF;
    for (int round = 0; round < 4; round++) begin
      add_mixed(3, 3, 3);
      fabric_cycles(random_range(60, 150));
      reset_point(round % 2, 0.2 * round);
      fabric_reset_assert();
      u_fabric.physical_zero = round % 2 == 0;
      u_fabric.junk_on_pins = round % 2 == 1;
      #(reset_minimum() * (1 + round) - 0.001);
      fabric_reset_release();

      // The pins stay wrong for most of the stretch, which must ignore them.
      fabric_cycles(12);
      u_fabric.physical_zero = 0;
      u_fabric.junk_on_pins = 0;
      wait_live(400);
      u_fabric.irq_level = random32();
      wait_quiet(30000);
    end

    // EDGE_EN off and on
    add_mixed(3, 3, 3);
    fabric_cycles(80);
    edge_off();
    fabric_cycles(60);
    ahb_write(ADDR_CTRL, 32'h1);
    wait_live(400);
    wait_quiet(30000);

    // The AHB-Lite reset clears the inversion while the fabric keeps driving inverted pins.
    add_mixed(3, 3, 3);
    fabric_cycles(80);
    u_fabric.go_blind();
    u_ahb.reset(2);
    fabric_cycles(100);
    map_program();
    edge_on(0);
    u_fabric.irq_level = 32'hFFFF_0000;
    add_mixed(3, 3, 3);
    wait_quiet(30000);

    // maps that together put every lane and slot at every position, each with traffic on every channel
    agents_calm();
    for (int i = 0; i < POSITIONS * IN_LANES; i++)
      in_used.push_back(0);
    for (int i = 0; i < POSITIONS * OUT_LANES; i++)
      out_used.push_back(0);
    for (int round = 0; round < 16 && unused_pairs(in_used) + unused_pairs(out_used) > 0; round++) begin
      map_cover(20);
      edge_off();
      map_program();
      edge_on(0);
      u_fabric.irq_level = random32();
      add_reads(2, 4, 16);
      add_writes(2, 4, 16);
      for (int channel = 0; channel < 4; channel++)
        add_packets(1, 4, 12, channel);
      wait_quiet(30000);
    end
    note($sformatf("map positions never used: %0d of MAP_IN, %0d of MAP_OUT", unused_pairs(in_used), unused_pairs(out_used)));
    if (unused_pairs(in_used) + unused_pairs(out_used) > 0)
      fail("the map sweep left some map positions unused");
  endtask

  // BRST_ACK UNDER OTHER RESET CAUSES
  // The tile reads BRST_ACK whatever holds the fabric side, so an acknowledge given under another cause clears
  // BUS_RESET at once. The agent acknowledges only what the status lane shows, and the lane is 0 under these
  // causes, so the tests below hold BRST_ACK at 1 themselves.
  task automatic expect_bus_reset(bit value, string when);
    logic [31:0] status;
    ahb_read(ADDR_STATUS, status);
    if (status[STATUS_BUS_RESET] != value)
      fail($sformatf("STATUS %08x %s: BUS_RESET must be %0d", status, when, value));
  endtask

  task automatic wait_bus_live();
    logic [31:0] status;
    status = '0;
    for (int i = 0; i < 100 && !status[STATUS_BUS_LIVE]; i++)
      ahb_read(ADDR_STATUS, status);
    if (!status[STATUS_BUS_LIVE])
      fail("STATUS.BUS_LIVE never rose");
  endtask

  // Every reset at its minimum length, from power-up or with traffic in flight. BRST_ACK is a pulse of 30 cycles
  // on the pin of the identity map while EDGE_EN is still 0, and the fabric side leaves reset 16 cycles after the
  // write that sets EDGE_EN takes effect.
  task automatic ack_at_start(bit powered);
    logic [31:0] value;
    int cycles;
    u_fabric.auto_ack = 0;
    reset_point(0, 0.3);
    if (powered)
      #(reset_minimum());
    else begin
      fork
        u_ahb.reset(1);
      join_none
      bus_reset_assert();
      fabric_reset_assert();
      #(reset_minimum() - 0.002);
    end
    fabric_reset_release();
    bus_reset_release();
    @(posedge fabric_clk);
    while (!ahb_hresetn)
      @(posedge fabric_clk);
    map_identity_set();
    u_fabric.set_map(map_in, map_out, inv_in, inv_out);

    // registers after the resets
    value = '0;
    for (int i = 0; i < 100 && !value[STATUS_BUS_LIVE]; i++)
      ahb_read(ADDR_STATUS, value);
    if (value !== 32'h0000_0081)
      fail($sformatf("STATUS %08x after every reset, expected 00000081", value));
    ahb_read(ADDR_CTRL, value);
    if (value !== 32'h0000_0000)
      fail($sformatf("CTRL %08x after every reset, expected 00000000", value));

    // acknowledge pulse
    fabric_cycles(10);
    fork
      begin
        u_fabric.ack_pinned = 1;
        fabric_cycles(30);
        u_fabric.ack_pinned = 0;
      end
      begin
        fabric_cycles(8);
        expect_bus_reset(0, "8 fabric cycles into a BRST_ACK pulse with EDGE_EN 0");
      end
    join
    expect_bus_reset(0, "after a BRST_ACK pulse with EDGE_EN 0");

    // ahb_write returns at the edge that ends the data phase. The write takes effect one edge later, the stretch
    // takes 16 more, the status lane two more to reach the pins, and the agent decodes it after the next edge.
    fabric_cycles(10);
    ahb_write(ADDR_CTRL, 32'h1);
    cycles = 0;
    while (!u_fabric.is_live() && cycles < 60) begin
      @(posedge fabric_clk);
      cycles++;
    end
    if (!u_fabric.is_live())
      fail("the fabric side did not leave reset after EDGE_EN was set with BUS_RESET cleared by BRST_ACK");
    else if (cycles != 20)
      fail($sformatf("the fabric side left reset %0d fabric cycles after the EDGE_EN write, expected 20", cycles));
    u_fabric.auto_ack = 1;
    add_mixed(3, 3, 3);
    wait_quiet(30000);
  endtask

  task automatic all_resets_ack(int rounds);
    for (int round = 0; round < rounds; round++) begin
      add_mixed(2, 2, 2);
      fabric_cycles(random_range(30, 120));
      ack_at_start(0);
    end
  endtask

  task automatic test_power_up();
    agents_random();
    ack_at_start(1);
    all_resets_ack(3);
  endtask

  // A bus reset comes while another cause holds the fabric side, and BRST_ACK is held at 1 once BUS_LIVE is 1.
  task automatic ack_held(int cause);
    string what;
    what = cause == CAUSE_FABRIC ? "fabric_rst_n" : cause == CAUSE_AHB ? "ahb_hresetn" : "EDGE_EN at 0";
    add_mixed(2, 2, 2);
    fabric_cycles(random_range(40, 100));
    case (cause)
      CAUSE_FABRIC: begin
        reset_point(0, 0.3);
        fabric_reset_assert();
      end
      CAUSE_AHB: begin
        fork
          u_ahb.reset(120);
        join_none
        @(negedge ahb_hresetn);
        #(0.01);
        u_fabric.go_blind();
      end
      default:
        edge_off();
    endcase
    fabric_cycles(4);
    reset_point(1, 0.2);
    bus_reset(reset_minimum());

    // The AHB-Lite port is held in reset, so STATUS is read after it.
    if (cause == CAUSE_AHB) begin
      fabric_cycles(20);
      u_fabric.ack_pinned = 1;
      fabric_cycles(10);
      u_fabric.ack_pinned = 0;
      if (!ahb_hresetn)
        while (!ahb_hresetn)
          @(posedge fabric_clk);
      else
        fail("ahb_hresetn rose before the end of the BRST_ACK test");
      expect_bus_reset(0, $sformatf("after BRST_ACK was 1 for 10 fabric cycles while %s held the fabric side", what));
      map_program();
      edge_on(0);
    end
    else begin
      wait_bus_live();
      u_fabric.ack_pinned = 1;
      fabric_cycles(6);
      expect_bus_reset(0, $sformatf("6 fabric cycles after BRST_ACK rose while %s held the fabric side", what));
      fabric_cycles(4);
      u_fabric.ack_pinned = 0;
      if (cause == CAUSE_FABRIC) begin
        reset_point(0, 0.3);
        fabric_reset_release();
      end
      else
        ahb_write(ADDR_CTRL, 32'h1);
      wait_live(400);
    end
    wait_quiet(30000);
  endtask

  task automatic test_ack_held();
    agents_random();
    for (int round = 0; round < 2; round++)
      for (int cause = CAUSE_FABRIC; cause <= CAUSE_EDGE; cause++)
        ack_held(cause);
  endtask

  // EDGE_EN CLEARED AS A STRETCH ENDS
  // The clear takes effect at the edge on which the 16-cycle stretch of another cause ends, so the fabric side must
  // stay in reset through that edge and s_axis must not take a beat. shift moves the clear by whole cycles around
  // that edge, and the s_axis ports offer packets throughout.
  bit tready_logging = 0;
  real tready_times [$];
  real bus_edge_time = 0.0;

  always @(posedge bus_clk)
    bus_edge_time = $realtime;

  // Whether the first bus_clk edge after when falls in the given quarter of the bus cycle, any for a negative one.
  // With commensurate clocks some quarters never come, so callers give up after 16 edges.
  function automatic bit bus_phase_in(int quarter, real when);
    real wait_ns;
    wait_ns = bus_ns - (when - bus_edge_time - bus_ns * $floor((when - bus_edge_time) / bus_ns));
    return quarter < 0 || (wait_ns >= quarter * bus_ns / 4.0 && wait_ns < (quarter + 1) * bus_ns / 4.0);
  endfunction

  always @(posedge bus_clk) begin
    #(DRIVE_NS);
    if (tready_logging && (s_axis0_tready || s_axis1_tready))
      tready_times.push_back($realtime);
  end

  task automatic edge_clear_at_end(bit after_bus, int shift, int quarter);
    string what;
    real due;
    real commit;
    real back;
    what = after_bus ? "BUS_RESET cleared by software" : "fabric_rst_n";
    u_fabric.ready_percent[CHANNEL_RX0] = 100;
    tready_times.delete();

    // The stretch of fabric_rst_n ends 18 edges after the edge that samples its release, and that of a software
    // clear 17 edges after the end of its data phase.
    if (!after_bus) begin
      reset_point(0, 0.3);
      fabric_reset_assert();
      add_packets(6, 1, 6, 0);
      add_packets(6, 1, 6, 1);
      #(reset_minimum());
      @(posedge fabric_clk);
      for (int i = 0; i < 16 && !bus_phase_in(quarter, $realtime + 18.0 * fabric_ns); i++)
        @(posedge fabric_clk);
      due = $realtime + 18.0 * fabric_ns;
      #(0.3);
      fabric_reset_release();
      tready_logging = 1;
      fabric_cycles(15 + shift);
    end
    else begin
      u_fabric.auto_ack = 0;
      reset_point(1, 0.2);
      bus_reset(reset_minimum());
      add_packets(6, 1, 6, 0);
      add_packets(6, 1, 6, 1);
      wait_bus_live();
      u_ahb.wait_done();
      @(posedge fabric_clk);
      for (int i = 0; i < 16 && !bus_phase_in(quarter, $realtime + 19.0 * fabric_ns); i++)
        @(posedge fabric_clk);
      due = $realtime + 19.0 * fabric_ns;
      tready_logging = 1;
      void'(u_ahb.push_write(ADDR_STATUS, 32'h1));
      fabric_cycles(16 + shift);
    end

    // A write pushed at an edge has its address phase in the next cycle and takes effect three edges later.
    void'(u_ahb.push_write(ADDR_CTRL, 32'h0));
    commit = $realtime + 3.0 * fabric_ns;
    u_ahb.wait_done();
    u_fabric.go_waiting(6);
    fabric_cycles(random_range(4, 20));
    ahb_write(ADDR_CTRL, 32'h1);
    back = $realtime + 16.0 * fabric_ns;
    while ($realtime < back)
      @(posedge bus_clk);
    tready_logging = 0;

    // With the clear after the stretch the fabric side is out between the two, and the bus side sees that late.
    foreach (tready_times[i])
      if (tready_times[i] < back && (shift <= 0 || tready_times[i] < due || tready_times[i] > commit + 2.0 * fabric_ns
                                     + 4.0 * bus_ns)) begin
        fail($sformatf("s_axis: TREADY 1 at %0.3f ns, with %s and then an EDGE_EN clear %0d cycles from the end of its stretch holding the fabric side",
                       tready_times[i], what, shift));
        break;
      end
    u_fabric.auto_ack = 1;
    wait_live(400);
    wait_quiet(30000);
  endtask

  task automatic test_edge_clear();
    agents_calm();
    for (int after_bus = 0; after_bus < 2; after_bus++) begin
      for (int shift = -3; shift <= 3; shift++)
        edge_clear_at_end(after_bus, shift, -1);

      // The bus side samples the fabric-side reset, so the end of the stretch is met at each phase of bus_clk.
      for (int quarter = 0; quarter < 4; quarter++)
        edge_clear_at_end(after_bus, 0, quarter);
    end
  endtask

  // SLOWEST FABRIC CLOCK
  task automatic test_slow();
    agents_random();
    ahb_write(ADDR_IRQ_ENABLE, 32'hFFFF_FFFF);
    for (int round = 0; round < 6; round++) begin
      add_mixed(3, 3, 3);
      u_fabric.irq_level = random32();
      wait_backlog(20, 4000);
    end
    reset_point(1, 0.3);
    fabric_reset(reset_minimum());
    wait_live(400);
    add_mixed(3, 3, 3);
    fabric_cycles(60);
    reset_point(0, 0.7);
    bus_reset(reset_minimum());
    wait_live(400);
    add_mixed(3, 3, 3);
    wait_quiet(20000);

    // At this fabric clock a request taken after a reset started would reach the AXI4 port before the bus side
    // sees the reset.
    for (int round = 0; round < 5; round++)
      for (int cause = CAUSE_FABRIC; cause <= CAUSE_EDGE; cause++)
        edge_requests(cause, round);
  endtask

  // RUN
  initial begin
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", bus_period));
    void'($value$plusargs("fabric_ns=%f", fabric_period));
    if (test == "slow")
      limit_us = 300.0;
    void'($value$plusargs("limit_us=%f", limit_us));
    tracing = $test$plusargs("trace");
    void'($value$plusargs("errors=%d", error_limit));
    random_seed(seed);
    bus_ns = bus_period;
    fabric_ns = fabric_period;
    fabric_phase = random_range(50, 950) * 0.001 * fabric_period;
    map_identity_set();
    $display("test %s, seed %0d, bus_clk %0.3f ns, fabric_clk %0.3f ns", test, seed, bus_period, fabric_period);
    fork
      forever begin
        #(bus_period / 2.0);
        bus_clk = ~bus_clk;
      end
      begin
        #(fabric_phase);
        forever begin
          #(fabric_period / 2.0);
          fabric_clk = ~fabric_clk;
        end
      end
      begin
        #(limit_us * 1000.0);
        $display("BENCH FAIL: watchdog, the run passed %0.0f us", limit_us);
        $finish;
      end
    join_none

    case (test)
      "workload": map_kind = 0;
      "ahb": map_kind = 0;
      "edge_invert": map_kind = 2;
      "random": map_kind = seed % 2 == 0 ? 2 : 1;
      default: map_kind = 1;
    endcase
    startup(map_kind, test == "ahb" || ((test == "random" || test == "bus_reset") && seed % 2 == 1));

    case (test)
      "workload": test_workload();
      "random": test_random();
      "errors": test_errors();
      "ahb": test_ahb();
      "streams": test_streams();
      "irq": test_irq();
      "fabric_reset": test_fabric_reset();
      "bus_reset": test_bus_reset();
      "reset_sweep": test_reset_sweep();
      "edge_invert": test_edge_invert();
      "slow": test_slow();
      "power_up": test_power_up();
      "ack_held": test_ack_held();
      "edge_clear": test_edge_clear();
      default: fail($sformatf("unknown test %s", test));
    endcase

    u_model.final_check();
    $display("fabric sent: %0d reads, %0d writes, %0d write beats, %0d tx beats", u_fabric.presented[CHANNEL_RREQ],
             u_fabric.presented[CHANNEL_WREQ], u_fabric.presented[CHANNEL_WDATA],
             u_fabric.presented[CHANNEL_TX0] + u_fabric.presented[CHANNEL_TX1]);
    $display("fabric took: %0d read beats, %0d write responses, %0d rx beats", u_fabric.received[CHANNEL_RDATA],
             u_fabric.received[CHANNEL_WRESP], u_fabric.received[CHANNEL_RX0] + u_fabric.received[CHANNEL_RX1]);
    $display("AXI4: %0d AR, %0d R, %0d AW, %0d W, %0d B; streams: %0d m_axis, %0d s_axis beats",
             u_axi.ar_count, u_axi.r_count, u_axi.aw_count, u_axi.w_count, u_axi.b_count, u_m_axis0.beats + u_m_axis1.beats,
             u_s_axis0.beats + u_s_axis1.beats);
    $display("checks: %0d AHB-Lite transfers (%0d ERROR responses), %0d status samples, %0d irq samples", u_ahb.transfers,
             u_model.ahb_errors, u_model.status_checks, u_model.irq_checks);
    $display("resets: %0d of the fabric side, %0d of the bus side", u_model.fabric_resets, u_model.bus_resets);
    $display("after resets: %0d padded W beats, %0d null beats, %0d s_axis beats dropped, %0d BRST_ACK, %0d junk cycles",
             u_model.padded_beats, u_model.null_beats, u_model.dropped_rx, u_fabric.acks, u_fabric.junk_beats);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
