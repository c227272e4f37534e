`timescale 1ns/1ps

module rbit_xcheck;

  parameter int BUS_PERIOD_PS = 1176;
  parameter int FABRIC_PERIOD_PS = 2000;
  parameter int CHECK_CYCLES = 400;   // fabric cycles after the resets end
  parameter int STATUS_READS = 0;     // back-to-back STATUS reads from the end of the AHB-Lite reset
  parameter int BUS_START_PS = 0;     // bus_clk held low until then

  // Minimum low time of bus_rst_n and fabric_rst_n: 8 cycles of the slower clock
  localparam int RESET_CYCLES = 8;
  localparam int SLOW_PERIOD_PS = (BUS_PERIOD_PS > FABRIC_PERIOD_PS) ? BUS_PERIOD_PS : FABRIC_PERIOD_PS;
  localparam real RESET_NS = RESET_CYCLES * SLOW_PERIOD_PS / 1000.0;

  // AHB-LITE MAP
  localparam logic [11:0] CTRL_ADDRESS = 12'h004;
  localparam logic [11:0] STATUS_ADDRESS = 12'h008;

  // CLOCKS

  logic bus_clk = 1'b0;
  logic fabric_clk = 1'b0;

  // A late bus clock leaves the bus-side registers unknown in the first fabric cycles
  logic bus_clock_on = (BUS_START_PS == 0);

  initial begin
    if (BUS_START_PS > 0) begin
      #(BUS_START_PS / 1000.0);
      bus_clock_on = 1'b1;
    end
  end

  always #(BUS_PERIOD_PS / 2000.0) bus_clk = !bus_clk & bus_clock_on;
  always #(FABRIC_PERIOD_PS / 2000.0) fabric_clk = !fabric_clk;

  // INPUTS

  logic         bus_rst_n;
  logic         fabric_rst_n;
  logic         ahb_hresetn;
  logic [447:0] fabric_in = '0;
  logic         m_axi_awready = 1'b1;
  logic         m_axi_wready = 1'b1;
  logic         m_axi_bvalid = 1'b0;
  logic [3:0]   m_axi_bid = '0;
  logic [1:0]   m_axi_bresp = '0;
  logic         m_axi_arready = 1'b1;
  logic         m_axi_rvalid = 1'b0;
  logic [3:0]   m_axi_rid = '0;
  logic [127:0] m_axi_rdata = '0;
  logic [1:0]   m_axi_rresp = '0;
  logic         m_axi_rlast = 1'b0;
  logic         m_axis0_tready = 1'b1;
  logic         m_axis1_tready = 1'b1;
  logic         s_axis0_tvalid = 1'b0;
  logic [63:0]  s_axis0_tdata = '0;
  logic [7:0]   s_axis0_tkeep = '0;
  logic         s_axis0_tlast = 1'b0;
  logic [15:0]  s_axis0_tuser = '0;
  logic         s_axis1_tvalid = 1'b0;
  logic [63:0]  s_axis1_tdata = '0;
  logic [7:0]   s_axis1_tkeep = '0;
  logic         s_axis1_tlast = 1'b0;
  logic [15:0]  s_axis1_tuser = '0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = '0;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'd2;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = '0;

  // OUTPUTS

  logic [327:0] fabric_out;
  logic         m_axi_awvalid;
  logic [3:0]   m_axi_awid;
  logic [31:4]  m_axi_awaddr;
  logic [3:0]   m_axi_awlen;
  logic [2:0]   m_axi_awprot;
  logic         m_axi_wvalid;
  logic [127:0] m_axi_wdata;
  logic [15:0]  m_axi_wstrb;
  logic         m_axi_wlast;
  logic         m_axi_bready;
  logic         m_axi_arvalid;
  logic [3:0]   m_axi_arid;
  logic [31:4]  m_axi_araddr;
  logic [3:0]   m_axi_arlen;
  logic [2:0]   m_axi_arprot;
  logic         m_axi_rready;
  logic         m_axis0_tvalid;
  logic [63:0]  m_axis0_tdata;
  logic [7:0]   m_axis0_tkeep;
  logic         m_axis0_tlast;
  logic [15:0]  m_axis0_tuser;
  logic         m_axis1_tvalid;
  logic [63:0]  m_axis1_tdata;
  logic [7:0]   m_axis1_tkeep;
  logic         m_axis1_tlast;
  logic [15:0]  m_axis1_tuser;
  logic         s_axis0_tready;
  logic         s_axis1_tready;
  logic [31:0]  irq;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic [15:0]  scan_out;

  // HREADY is HREADYOUT, as with one slave on the bus. An unknown HREADYOUT is
  // reported by the check below, and the bus then sees 1, so that no transfer hangs.
  assign ahb_hready = (ahb_hreadyout !== 1'b0);

  rancagua_bit dut (
    .bus_clk        (bus_clk),
    .bus_rst_n      (bus_rst_n),
    .fabric_clk     (fabric_clk),
    .fabric_rst_n   (fabric_rst_n),
    .ahb_hresetn    (ahb_hresetn),
    .fabric_in      (fabric_in),
    .fabric_out     (fabric_out),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awprot   (m_axi_awprot),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_arid     (m_axi_arid),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arprot   (m_axi_arprot),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axis0_tvalid (m_axis0_tvalid),
    .m_axis0_tready (m_axis0_tready),
    .m_axis0_tdata  (m_axis0_tdata),
    .m_axis0_tkeep  (m_axis0_tkeep),
    .m_axis0_tlast  (m_axis0_tlast),
    .m_axis0_tuser  (m_axis0_tuser),
    .m_axis1_tvalid (m_axis1_tvalid),
    .m_axis1_tready (m_axis1_tready),
    .m_axis1_tdata  (m_axis1_tdata),
    .m_axis1_tkeep  (m_axis1_tkeep),
    .m_axis1_tlast  (m_axis1_tlast),
    .m_axis1_tuser  (m_axis1_tuser),
    .s_axis0_tvalid (s_axis0_tvalid),
    .s_axis0_tready (s_axis0_tready),
    .s_axis0_tdata  (s_axis0_tdata),
    .s_axis0_tkeep  (s_axis0_tkeep),
    .s_axis0_tlast  (s_axis0_tlast),
    .s_axis0_tuser  (s_axis0_tuser),
    .s_axis1_tvalid (s_axis1_tvalid),
    .s_axis1_tready (s_axis1_tready),
    .s_axis1_tdata  (s_axis1_tdata),
    .s_axis1_tkeep  (s_axis1_tkeep),
    .s_axis1_tlast  (s_axis1_tlast),
    .s_axis1_tuser  (s_axis1_tuser),
    .irq            (irq),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .ahb_hrdata     (ahb_hrdata),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // CONTROL OUTPUTS

  localparam int BUS_HANDSHAKES = 9;
  localparam int BUS_CONTROLS = BUS_HANDSHAKES + 32;

  logic [BUS_CONTROLS-1:0] bus_controls;
  logic [1:0]              ahb_controls;

  assign bus_controls = {irq, s_axis1_tready, s_axis0_tready, m_axis1_tvalid, m_axis0_tvalid,
                         m_axi_rready, m_axi_arvalid, m_axi_bready, m_axi_wvalid, m_axi_awvalid};
  assign ahb_controls = {ahb_hresp, ahb_hreadyout};

  function automatic string bus_name(input int index);
    case (index)
      0: return "m_axi_awvalid";
      1: return "m_axi_wvalid";
      2: return "m_axi_bready";
      3: return "m_axi_arvalid";
      4: return "m_axi_rready";
      5: return "m_axis0_tvalid";
      6: return "m_axis1_tvalid";
      7: return "s_axis0_tready";
      8: return "s_axis1_tready";
      default: return $sformatf("irq[%0d]", index - BUS_HANDSHAKES);
    endcase
  endfunction

  // CHECKS

  logic bus_checking = 1'b0;
  logic ahb_checking = 1'b0;
  logic edge_checking = 1'b0;
  int   bus_samples = 0;
  int   fabric_samples = 0;
  int   unknown_samples = 0;
  int   failures = 0;
  bit   bus_seen [BUS_CONTROLS];
  bit   ahb_seen [2];
  bit   edge_seen [328];

  task automatic unknown(input string name, input logic value, inout bit seen);
    unknown_samples++;
    if (!seen) begin
      $display("xcheck: %s is %b at %0.3f ns", name, value, $realtime);
      seen = 1'b1;
    end
  endtask

  task automatic fail(input string text);
    failures++;
    $display("xcheck: FAIL %s", text);
  endtask

  // Outputs are read in the middle of each cycle, where every edge has settled
  always @(negedge bus_clk) begin
    if (bus_checking) begin
      bus_samples++;
      for (int index = 0; index < BUS_CONTROLS; index++) begin
        if ($isunknown(bus_controls[index])) begin
          unknown(bus_name(index), bus_controls[index], bus_seen[index]);
        end
      end
    end
  end

  always @(negedge fabric_clk) begin
    if (ahb_checking) begin
      fabric_samples++;
      if ($isunknown(ahb_controls[0])) begin
        unknown("ahb_hreadyout", ahb_controls[0], ahb_seen[0]);
      end
      if ($isunknown(ahb_controls[1])) begin
        unknown("ahb_hresp", ahb_controls[1], ahb_seen[1]);
      end
    end
    if (edge_checking) begin
      for (int index = 0; index < 328; index++) begin
        if ($isunknown(fabric_out[index])) begin
          unknown($sformatf("fabric_out[%0d]", index), fabric_out[index], edge_seen[index]);
        end
      end
    end
  end

  // A late bus clock must still leave the bus reset its minimum length
  int bus_reset_edges = 0;

  always @(posedge bus_clk) begin
    if (bus_rst_n === 1'b0) begin
      bus_reset_edges++;
    end
  end

  // Each group is checked from the first edge of its clock after its reset ends
  initial begin
    @(posedge bus_rst_n);
    @(posedge bus_clk);
    bus_checking = 1'b1;
  end

  initial begin
    @(posedge ahb_hresetn);
    @(posedge fabric_clk);
    ahb_checking = 1'b1;
  end

  initial begin
    @(posedge fabric_rst_n);
    @(posedge fabric_clk);
    edge_checking = 1'b1;
  end

  // AHB-LITE TRANSFERS
  // Inputs change at falling edges, half a cycle away from the edges that sample them

  task automatic address_phase(input logic [11:0] address, input logic write);
    @(negedge fabric_clk);
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = 3'd2;
    ahb_haddr = address;
    do @(posedge fabric_clk); while (!ahb_hready);
  endtask

  task automatic ahb_write(input logic [11:0] address, input logic [31:0] data);
    address_phase(address, 1'b1);
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwdata = data;
    while (!ahb_hready) @(negedge fabric_clk);
    @(posedge fabric_clk);
    if (ahb_hresp !== 1'b0) begin
      fail($sformatf("write of %h to %h answered with HRESP %b", data, address, ahb_hresp));
    end
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    address_phase(address, 1'b0);
    @(negedge fabric_clk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    while (!ahb_hready) @(negedge fabric_clk);
    data = ahb_hrdata;
    @(posedge fabric_clk);
  endtask

  // STATUS IN THE FIRST CYCLES
  // Bits 0 and 4 to 7 come from bus-side registers through synchronizers without reset. They
  // are checked from the address phase at the third fabric_clk edge after the first bus_clk
  // edge, once both have flushed. The sticky bits are cleared by the one-cycle AHB-Lite reset
  // and must be known at once.

  localparam int LIVE_LAG = 3;
  localparam logic [31:0] LIVE_BITS = 32'h0000_00F1;
  localparam logic [31:0] ZERO_BITS = 32'hFFFF_FF0E;   // reserved, RD_SPLIT_ERR, IRQ_ANY, WR_ERR, RD_ERR

  int   fabric_edges = 0;
  int   live_edge = 1 << 30;
  int   status_reads = 0;
  bit   status_seen [32];
  logic status_done = (STATUS_READS == 0);

  always @(posedge fabric_clk) begin
    fabric_edges++;
  end

  initial begin
    @(posedge bus_clk);
    live_edge = fabric_edges + LIVE_LAG;
  end

  // The seen flag is copied through a local variable, because vvp 13 crashes when an
  // automatic task passes an array element on to an inout argument
  task automatic check_status(input logic [31:0] value, input logic bus_reset, input int edge_number);
    logic [31:0] known;
    logic [31:0] fixed;
    bit          seen;
    known = (edge_number >= live_edge) ? 32'hFFFF_FFFF : ~LIVE_BITS;
    fixed = (edge_number >= live_edge) ? (ZERO_BITS | 32'h1) : ZERO_BITS;
    status_reads++;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (known[bit_index] && $isunknown(value[bit_index])) begin
        seen = status_seen[bit_index];
        unknown($sformatf("STATUS[%0d]", bit_index), value[bit_index], seen);
        status_seen[bit_index] = seen;
      end
    end
    if (!$isunknown(value & known) && (value & fixed) !== ({31'd0, bus_reset} & fixed)) begin
      fail($sformatf("STATUS reads %h with its address phase at fabric_clk edge %0d, bits 31:8 and 3:1 should be 0 and BUS_RESET %b",
                     value, edge_number, bus_reset));
    end
  endtask

  task automatic early_status_reads();
    int edge_number;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    ahb_haddr = STATUS_ADDRESS;
    do @(posedge fabric_clk); while (!ahb_hready);
    for (int read = 0; read < STATUS_READS; read++) begin
      @(negedge fabric_clk);
      edge_number = fabric_edges;
      if (read == STATUS_READS - 1) begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
      end
      while (!ahb_hready) @(negedge fabric_clk);
      check_status(ahb_hrdata, 1'b1, edge_number);
      @(posedge fabric_clk);
    end
    status_done = 1'b1;
  endtask

  // Address phases back to back from the first edge after ahb_hresetn rises. The sequence
  // below holds ahb_hresetn low at one edge only, its minimum length.
  initial begin
    if (STATUS_READS > 0) begin
      @(posedge ahb_hresetn);
      early_status_reads();
    end
  end

  // SEQUENCE

  logic [31:0] ctrl;
  logic [31:0] status;

  initial begin
    // All three resets from power-up, each released after its minimum length
    bus_rst_n = 1'b0;
    fabric_rst_n = 1'b0;
    ahb_hresetn = 1'b0;
    @(negedge fabric_clk);
    ahb_hresetn = 1'b1;
    #(RESET_NS - FABRIC_PERIOD_PS / 1000.0);
    bus_rst_n = 1'b1;
    fabric_rst_n = 1'b1;

    // Edge enabled and the power-up bus reset acknowledged, once BUS_LIVE has risen
    repeat (40) @(posedge fabric_clk);
    wait (status_done);
    ahb_write(CTRL_ADDRESS, 32'h1);
    ahb_write(STATUS_ADDRESS, 32'h1);
    repeat (4) @(posedge fabric_clk);
    ahb_read(CTRL_ADDRESS, ctrl);
    ahb_read(STATUS_ADDRESS, status);
    if (ctrl !== 32'h1) begin
      fail($sformatf("CTRL reads %h after EDGE_EN was written", ctrl));
    end
    if (status[0] !== 1'b0 || status[7] !== 1'b1) begin
      fail($sformatf("STATUS reads %h, BUS_RESET should be 0 and BUS_LIVE 1", status));
    end
    if (STATUS_READS > 0) begin
      check_status(status, 1'b0, fabric_edges);
    end

    repeat (CHECK_CYCLES - 60) @(posedge fabric_clk);

    // The status lane shows BUS_LIVE once the fabric side has left reset
    @(negedge fabric_clk);
    if (fabric_out[7] !== 1'b1 || fabric_out[0] !== 1'b0) begin
      fail($sformatf("status lane fabric_out[7:0] is %b, the edge did not leave reset", fabric_out[7:0]));
    end

    if (bus_reset_edges < RESET_CYCLES) begin
      fail($sformatf("bus_rst_n was low for %0d bus_clk edges only", bus_reset_edges));
    end

    $display("xcheck: %0d bus_clk and %0d fabric_clk samples, %0d unknown", bus_samples, fabric_samples, unknown_samples);
    if (STATUS_READS > 0) begin
      $display("xcheck: %0d STATUS reads, the first %0d from the first edge after the AHB-Lite reset", status_reads, STATUS_READS);
    end
    if (unknown_samples == 0 && failures == 0 && bus_samples > 0 && fabric_samples > 0 &&
        status_reads == STATUS_READS + (STATUS_READS > 0)) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish;
  end

  initial begin
    #((CHECK_CYCLES + 100) * FABRIC_PERIOD_PS / 1000.0);
    $display("xcheck: FAIL watchdog, the sequence did not end");
    $display("XCHECK FAIL");
    $finish;
  end

endmodule
