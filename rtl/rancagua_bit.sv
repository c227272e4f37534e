// Rancagua-BIT boundary interface tile between the programmable fabric and the NoC.
module rancagua_bit (
  // CLOCKS AND RESETS
  input  logic         bus_clk,
  input  logic         bus_rst_n,
  input  logic         fabric_clk,
  input  logic         fabric_rst_n,
  input  logic         ahb_hresetn,

  // FABRIC EDGE
  input  logic [447:0] fabric_in,
  output logic [327:0] fabric_out,

  // AXI4 MANAGER
  output logic         m_axi_awvalid,
  input  logic         m_axi_awready,
  output logic [3:0]   m_axi_awid,
  output logic [31:4]  m_axi_awaddr,
  output logic [3:0]   m_axi_awlen,
  output logic [2:0]   m_axi_awprot,
  output logic         m_axi_wvalid,
  input  logic         m_axi_wready,
  output logic [127:0] m_axi_wdata,
  output logic [15:0]  m_axi_wstrb,
  output logic         m_axi_wlast,
  input  logic         m_axi_bvalid,
  output logic         m_axi_bready,
  input  logic [3:0]   m_axi_bid,
  input  logic [1:0]   m_axi_bresp,
  output logic         m_axi_arvalid,
  input  logic         m_axi_arready,
  output logic [3:0]   m_axi_arid,
  output logic [31:4]  m_axi_araddr,
  output logic [3:0]   m_axi_arlen,
  output logic [2:0]   m_axi_arprot,
  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [3:0]   m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  // AXI4-STREAM
  output logic         m_axis0_tvalid,
  input  logic         m_axis0_tready,
  output logic [63:0]  m_axis0_tdata,
  output logic [7:0]   m_axis0_tkeep,
  output logic         m_axis0_tlast,
  output logic [15:0]  m_axis0_tuser,
  output logic         m_axis1_tvalid,
  input  logic         m_axis1_tready,
  output logic [63:0]  m_axis1_tdata,
  output logic [7:0]   m_axis1_tkeep,
  output logic         m_axis1_tlast,
  output logic [15:0]  m_axis1_tuser,
  input  logic         s_axis0_tvalid,
  output logic         s_axis0_tready,
  input  logic [63:0]  s_axis0_tdata,
  input  logic [7:0]   s_axis0_tkeep,
  input  logic         s_axis0_tlast,
  input  logic [15:0]  s_axis0_tuser,
  input  logic         s_axis1_tvalid,
  output logic         s_axis1_tready,
  input  logic [63:0]  s_axis1_tdata,
  input  logic [7:0]   s_axis1_tkeep,
  input  logic         s_axis1_tlast,
  input  logic [15:0]  s_axis1_tuser,

  // INTERRUPTS
  output logic [31:0]  irq,

  // AHB-LITE
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,

  // TEST
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  import rbit_pkg::*;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // RESETS

  logic bus_rst_n_async;
  logic bus_rst;
  logic fabric_rst_n_async;

  rbit_reset_sync u_bus_rst_sync (
    .clk       (bus_clk),
    .rst_n_in  (bus_rst_n),
    .test_mode (test_mode),
    .rst_n_out (bus_rst_n_async)
  );

  assign bus_rst = !bus_rst_n_async;

  rbit_reset_sync u_fabric_rst_sync (
    .clk       (fabric_clk),
    .rst_n_in  (fabric_rst_n),
    .test_mode (test_mode),
    .rst_n_out (fabric_rst_n_async)
  );

  // FABRIC SIDE RESET

  logic       edge_en;
  logic       edge_en_next;
  logic       bus_reset;
  logic       bus_live;
  logic       bus_down;
  logic       edge_rst;
  logic       edge_hold_next;
  logic       channel_rst;
  logic       status_enable;
  logic       bus_hold;
  logic [3:0] edge_count_q;
  logic [3:0] bus_count_q;
  logic       edge_hold_q;
  logic       fside_rst_q;
  logic       fabric_down;

  assign edge_rst = !fabric_rst_n_async | !ahb_hresetn | !edge_en;

  // bus_down is part of the cause so that fside_rst rises with STATUS.BUS_RESET
  assign bus_hold = bus_down | bus_reset;

  // Both causes are held for 16 cycles after they end, so that every FIFO
  // sees the reset through the synchronizers of the other clock.
  always_ff @(posedge fabric_clk) begin
    if (edge_rst) begin
      edge_count_q <= 4'd15;
    end else if (edge_count_q != 4'd0) begin
      edge_count_q <= edge_count_q - 4'd1;
    end
  end

  always_ff @(posedge fabric_clk) begin
    if (bus_hold) begin
      bus_count_q <= 4'd15;
    end else if (bus_count_q != 4'd0) begin
      bus_count_q <= bus_count_q - 4'd1;
    end
  end

  assign edge_hold_next = edge_rst | (edge_count_q != 4'd0);

  // A clear of EDGE_EN starts its reset at the edge that commits it, so fside_rst_q takes
  // the committed value at that edge, together with the channel logic's edge_rst
  always_ff @(posedge fabric_clk) begin
    edge_hold_q <= edge_hold_next;
    fside_rst_q <= edge_hold_next | !edge_en_next | bus_hold | (bus_count_q != 4'd0);
  end

  // The channel logic also stops in the first cycle of an edge reset, so that lout
  // is 0 throughout edge_rst and no beat is taken from a FIFO and then lost.
  assign channel_rst = fside_rst_q | edge_rst;

  // The status lane is 0 in an edge reset and its stretch, and shows STATUS otherwise
  assign status_enable = !(edge_rst | edge_hold_q);

  // CROSSINGS

  logic [3:0] bus_status;
  logic [3:0] bus_status_sync;
  logic       rd_busy;
  logic       wr_busy;
  logic       rd_drain;
  logic       wr_drain;

  rbit_sync #(
    .WIDTH (1)
  ) u_fabric_down_sync (
    .clk (bus_clk),
    .d   (fside_rst_q),
    .q   (fabric_down)
  );

  rbit_sync #(
    .WIDTH (1)
  ) u_bus_live_sync (
    .clk (fabric_clk),
    .d   (bus_rst_n_async),
    .q   (bus_live)
  );

  assign bus_down = !bus_live;

  // Independent live bits, each from a register of the bus side
  assign bus_status = {wr_drain, rd_drain, wr_busy, rd_busy};

  // DRAIN
  // After a fabric-side reset neither path issues again until the old bursts of both
  // have completed, since the fabric can no longer order a new read after an old write
  logic read_hold;
  logic write_hold;

  assign read_hold  = fabric_down | wr_drain;
  assign write_hold = fabric_down | rd_drain;

  rbit_sync #(
    .WIDTH (4)
  ) u_bus_status_sync (
    .clk (fabric_clk),
    .d   (bus_status),
    .q   (bus_status_sync)
  );

  // FABRIC EDGE

  logic [IN_BITS-1:0]            lin;
  logic [OUT_BITS-1:0]           lout;
  logic [IN_LANES*MAP_BITS-1:0]  map_in;
  logic [OUT_LANES*MAP_BITS-1:0] map_out;
  logic [IN_BITS-1:0]            inv_in;
  logic [OUT_BITS-1:0]           inv_out;
  logic                          brst_ack;

  rbit_edge u_edge (
    .fabric_clk (fabric_clk),
    .edge_rst   (edge_rst),
    .force_n    (fabric_rst_n_async),
    .fabric_in  (fabric_in),
    .fabric_out (fabric_out),
    .map_in     (map_in),
    .map_out    (map_out),
    .inv_in     (inv_in),
    .inv_out    (inv_out),
    .lin        (lin),
    .lout       (lout),
    .brst_ack   (brst_ack)
  );

  // REGISTERS

  logic [31:0] irq_enable;
  logic [31:0] irq_request;
  logic        irq_any;
  logic        rd_error;
  logic        wr_error;
  logic [7:0]  status;

  rbit_ahb_regs u_ahb_regs (
    .fabric_clk    (fabric_clk),
    .ahb_hresetn   (ahb_hresetn),
    .scan_en       (scan_en),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .ahb_hrdata    (ahb_hrdata),
    .edge_en       (edge_en),
    .edge_en_next  (edge_en_next),
    .irq_enable    (irq_enable),
    .map_in        (map_in),
    .map_out       (map_out),
    .inv_in        (inv_in),
    .inv_out       (inv_out),
    .irq_raw       (irq_request),
    .brst_ack      (brst_ack),
    .bus_down      (bus_down),
    .bus_live      (bus_live),
    .rd_error      (rd_error),
    .wr_error      (wr_error),
    .irq_any       (irq_any),
    .rd_busy       (bus_status_sync[0]),
    .wr_busy       (bus_status_sync[1]),
    .drain         (bus_status_sync[2] | bus_status_sync[3]),
    .status        (status)
  );

  assign bus_reset = status[0];

  // FABRIC CHANNELS

  logic         rreq_push;
  logic [41:0]  rreq_word;
  logic [5:0]   rreq_free;
  logic         wreq_push;
  logic [41:0]  wreq_word;
  logic [5:0]   wreq_free;
  logic         wdata_push;
  logic [143:0] wdata_word;
  logic [6:0]   wdata_free;
  logic         tx0_push;
  logic [88:0]  tx0_word;
  logic [6:0]   tx0_free;
  logic         tx1_push;
  logic [88:0]  tx1_word;
  logic [6:0]   tx1_free;
  logic         rdata_valid;
  logic [130:0] rdata_word;
  logic         rdata_pop;
  logic         wresp_valid;
  logic [1:0]   wresp_word;
  logic         wresp_pop;
  logic         rx0_valid;
  logic [88:0]  rx0_word;
  logic         rx0_pop;
  logic         rx1_valid;
  logic [88:0]  rx1_word;
  logic         rx1_pop;

  rbit_fabric_ports u_fabric_ports (
    .fside_rst     (channel_rst),
    .status_enable (status_enable),
    .status        (status),
    .lin           (lin),
    .lout          (lout),
    .rreq_push     (rreq_push),
    .rreq_word     (rreq_word),
    .rreq_free     (rreq_free),
    .wreq_push     (wreq_push),
    .wreq_word     (wreq_word),
    .wreq_free     (wreq_free),
    .wdata_push    (wdata_push),
    .wdata_word    (wdata_word),
    .wdata_free    (wdata_free),
    .tx0_push      (tx0_push),
    .tx0_word      (tx0_word),
    .tx0_free      (tx0_free),
    .tx1_push      (tx1_push),
    .tx1_word      (tx1_word),
    .tx1_free      (tx1_free),
    .rdata_valid   (rdata_valid),
    .rdata_word    (rdata_word),
    .rdata_pop     (rdata_pop),
    .wresp_valid   (wresp_valid),
    .wresp_word    (wresp_word),
    .wresp_pop     (wresp_pop),
    .rx0_valid     (rx0_valid),
    .rx0_word      (rx0_word),
    .rx0_pop       (rx0_pop),
    .rx1_valid     (rx1_valid),
    .rx1_word      (rx1_word),
    .rx1_pop       (rx1_pop),
    .irq_request   (irq_request),
    .rd_error      (rd_error),
    .wr_error      (wr_error)
  );

  // INTERRUPTS

  // Cleared from the first cycle of an edge reset, to drop the interrupt lines early
  rbit_irq u_irq (
    .fabric_clk (fabric_clk),
    .fside_rst  (channel_rst),
    .irq_in     (irq_request),
    .irq_enable (irq_enable),
    .irq_any    (irq_any),
    .bus_clk    (bus_clk),
    .bus_rst    (bus_rst),
    .irq        (irq)
  );

  // FIFOS FROM THE FABRIC

  logic         rreq_valid;
  logic [41:0]  rreq_data;
  logic         rreq_pop;
  logic         wreq_valid;
  logic [41:0]  wreq_data;
  logic         wreq_pop;
  logic         wdata_valid;
  logic [143:0] wdata_data;
  logic         wdata_pop;
  logic         tx0_valid;
  logic [88:0]  tx0_data;
  logic         tx0_pop;
  logic         tx1_valid;
  logic [88:0]  tx1_data;
  logic         tx1_pop;

  rbit_async_fifo #(
    .WIDTH     (42),
    .ADDR_BITS (5),
    .RAM_COUNT (1),
    .RAM_WIDTH (46)
  ) u_rreq_fifo (
    .wr_clk      (fabric_clk),
    .wr_rst      (fside_rst_q),
    .wr_peer_rst (bus_down),
    .wr_push     (rreq_push),
    .wr_data     (rreq_word),
    .wr_free     (rreq_free),
    .rd_clk      (bus_clk),
    .rd_rst      (bus_rst),
    .rd_peer_rst (fabric_down),
    .scan_en     (scan_en),
    .rd_valid    (rreq_valid),
    .rd_data     (rreq_data),
    .rd_pop      (rreq_pop)
  );

  rbit_async_fifo #(
    .WIDTH     (42),
    .ADDR_BITS (5),
    .RAM_COUNT (1),
    .RAM_WIDTH (46)
  ) u_wreq_fifo (
    .wr_clk      (fabric_clk),
    .wr_rst      (fside_rst_q),
    .wr_peer_rst (bus_down),
    .wr_push     (wreq_push),
    .wr_data     (wreq_word),
    .wr_free     (wreq_free),
    .rd_clk      (bus_clk),
    .rd_rst      (bus_rst),
    .rd_peer_rst (fabric_down),
    .scan_en     (scan_en),
    .rd_valid    (wreq_valid),
    .rd_data     (wreq_data),
    .rd_pop      (wreq_pop)
  );

  rbit_async_fifo #(
    .WIDTH     (144),
    .ADDR_BITS (6),
    .RAM_COUNT (3),
    .RAM_WIDTH (64)
  ) u_wdata_fifo (
    .wr_clk      (fabric_clk),
    .wr_rst      (fside_rst_q),
    .wr_peer_rst (bus_down),
    .wr_push     (wdata_push),
    .wr_data     (wdata_word),
    .wr_free     (wdata_free),
    .rd_clk      (bus_clk),
    .rd_rst      (bus_rst),
    .rd_peer_rst (fabric_down),
    .scan_en     (scan_en),
    .rd_valid    (wdata_valid),
    .rd_data     (wdata_data),
    .rd_pop      (wdata_pop)
  );

  rbit_async_fifo #(
    .WIDTH     (89),
    .ADDR_BITS (6),
    .RAM_COUNT (2),
    .RAM_WIDTH (64)
  ) u_tx0_fifo (
    .wr_clk      (fabric_clk),
    .wr_rst      (fside_rst_q),
    .wr_peer_rst (bus_down),
    .wr_push     (tx0_push),
    .wr_data     (tx0_word),
    .wr_free     (tx0_free),
    .rd_clk      (bus_clk),
    .rd_rst      (bus_rst),
    .rd_peer_rst (fabric_down),
    .scan_en     (scan_en),
    .rd_valid    (tx0_valid),
    .rd_data     (tx0_data),
    .rd_pop      (tx0_pop)
  );

  rbit_async_fifo #(
    .WIDTH     (89),
    .ADDR_BITS (6),
    .RAM_COUNT (2),
    .RAM_WIDTH (64)
  ) u_tx1_fifo (
    .wr_clk      (fabric_clk),
    .wr_rst      (fside_rst_q),
    .wr_peer_rst (bus_down),
    .wr_push     (tx1_push),
    .wr_data     (tx1_word),
    .wr_free     (tx1_free),
    .rd_clk      (bus_clk),
    .rd_rst      (bus_rst),
    .rd_peer_rst (fabric_down),
    .scan_en     (scan_en),
    .rd_valid    (tx1_valid),
    .rd_data     (tx1_data),
    .rd_pop      (tx1_pop)
  );

  // FIFOS TO THE FABRIC

  logic         rdata_push;
  logic [130:0] rdata_push_word;
  logic [6:0]   rdata_free;
  logic         wresp_push;
  logic [1:0]   wresp_push_word;
  logic [4:0]   wresp_free;
  logic         rx0_push;
  logic [88:0]  rx0_push_word;
  logic [6:0]   rx0_free;
  logic         rx1_push;
  logic [88:0]  rx1_push_word;
  logic [6:0]   rx1_free;

  rbit_async_fifo #(
    .WIDTH     (131),
    .ADDR_BITS (6),
    .RAM_COUNT (2),
    .RAM_WIDTH (64)
  ) u_rdata_fifo (
    .wr_clk      (bus_clk),
    .wr_rst      (bus_rst),
    .wr_peer_rst (fabric_down),
    .wr_push     (rdata_push),
    .wr_data     (rdata_push_word),
    .wr_free     (rdata_free),
    .rd_clk      (fabric_clk),
    .rd_rst      (fside_rst_q),
    .rd_peer_rst (bus_down),
    .scan_en     (scan_en),
    .rd_valid    (rdata_valid),
    .rd_data     (rdata_word),
    .rd_pop      (rdata_pop)
  );

  rbit_async_fifo #(
    .WIDTH     (2),
    .ADDR_BITS (4),
    .RAM_COUNT (0)
  ) u_wresp_fifo (
    .wr_clk      (bus_clk),
    .wr_rst      (bus_rst),
    .wr_peer_rst (fabric_down),
    .wr_push     (wresp_push),
    .wr_data     (wresp_push_word),
    .wr_free     (wresp_free),
    .rd_clk      (fabric_clk),
    .rd_rst      (fside_rst_q),
    .rd_peer_rst (bus_down),
    .scan_en     (scan_en),
    .rd_valid    (wresp_valid),
    .rd_data     (wresp_word),
    .rd_pop      (wresp_pop)
  );

  rbit_async_fifo #(
    .WIDTH     (89),
    .ADDR_BITS (6),
    .RAM_COUNT (2),
    .RAM_WIDTH (64)
  ) u_rx0_fifo (
    .wr_clk      (bus_clk),
    .wr_rst      (bus_rst),
    .wr_peer_rst (fabric_down),
    .wr_push     (rx0_push),
    .wr_data     (rx0_push_word),
    .wr_free     (rx0_free),
    .rd_clk      (fabric_clk),
    .rd_rst      (fside_rst_q),
    .rd_peer_rst (bus_down),
    .scan_en     (scan_en),
    .rd_valid    (rx0_valid),
    .rd_data     (rx0_word),
    .rd_pop      (rx0_pop)
  );

  rbit_async_fifo #(
    .WIDTH     (89),
    .ADDR_BITS (6),
    .RAM_COUNT (2),
    .RAM_WIDTH (64)
  ) u_rx1_fifo (
    .wr_clk      (bus_clk),
    .wr_rst      (bus_rst),
    .wr_peer_rst (fabric_down),
    .wr_push     (rx1_push),
    .wr_data     (rx1_push_word),
    .wr_free     (rx1_free),
    .rd_clk      (fabric_clk),
    .rd_rst      (fside_rst_q),
    .rd_peer_rst (bus_down),
    .scan_en     (scan_en),
    .rd_valid    (rx1_valid),
    .rd_data     (rx1_word),
    .rd_pop      (rx1_pop)
  );

  // READ PATH

  rbit_read_path u_read_path (
    .bus_clk         (bus_clk),
    .bus_rst         (bus_rst),
    .bus_rst_n_async (bus_rst_n_async),
    .fabric_down     (read_hold),
    .scan_en         (scan_en),
    .rreq_valid      (rreq_valid),
    .rreq_data       (rreq_data),
    .rreq_pop        (rreq_pop),
    .rdata_push      (rdata_push),
    .rdata_word      (rdata_push_word),
    .rdata_free      (rdata_free),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arprot    (m_axi_arprot),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .rd_busy         (rd_busy),
    .rd_drain        (rd_drain)
  );

  // WRITE PATH

  rbit_write_path u_write_path (
    .bus_clk         (bus_clk),
    .bus_rst         (bus_rst),
    .bus_rst_n_async (bus_rst_n_async),
    .fabric_down     (write_hold),
    .scan_en         (scan_en),
    .wreq_valid      (wreq_valid),
    .wreq_data       (wreq_data),
    .wreq_pop        (wreq_pop),
    .wdata_valid     (wdata_valid),
    .wdata_data      (wdata_data),
    .wdata_pop       (wdata_pop),
    .wresp_push      (wresp_push),
    .wresp_word      (wresp_push_word),
    .wresp_free      (wresp_free),
    .m_axi_awvalid   (m_axi_awvalid),
    .m_axi_awready   (m_axi_awready),
    .m_axi_awid      (m_axi_awid),
    .m_axi_awaddr    (m_axi_awaddr),
    .m_axi_awlen     (m_axi_awlen),
    .m_axi_awprot    (m_axi_awprot),
    .m_axi_wvalid    (m_axi_wvalid),
    .m_axi_wready    (m_axi_wready),
    .m_axi_wdata     (m_axi_wdata),
    .m_axi_wstrb     (m_axi_wstrb),
    .m_axi_wlast     (m_axi_wlast),
    .m_axi_bvalid    (m_axi_bvalid),
    .m_axi_bready    (m_axi_bready),
    .m_axi_bid       (m_axi_bid),
    .m_axi_bresp     (m_axi_bresp),
    .wr_busy         (wr_busy),
    .wr_drain        (wr_drain)
  );

  // STREAMS

  rbit_stream_tx u_tx0 (
    .bus_clk         (bus_clk),
    .bus_rst         (bus_rst),
    .bus_rst_n_async (bus_rst_n_async),
    .fabric_down     (fabric_down),
    .scan_en         (scan_en),
    .fifo_valid      (tx0_valid),
    .fifo_data       (tx0_data),
    .fifo_pop        (tx0_pop),
    .m_axis_tvalid   (m_axis0_tvalid),
    .m_axis_tready   (m_axis0_tready),
    .m_axis_tdata    (m_axis0_tdata),
    .m_axis_tkeep    (m_axis0_tkeep),
    .m_axis_tlast    (m_axis0_tlast),
    .m_axis_tuser    (m_axis0_tuser)
  );

  rbit_stream_tx u_tx1 (
    .bus_clk         (bus_clk),
    .bus_rst         (bus_rst),
    .bus_rst_n_async (bus_rst_n_async),
    .fabric_down     (fabric_down),
    .scan_en         (scan_en),
    .fifo_valid      (tx1_valid),
    .fifo_data       (tx1_data),
    .fifo_pop        (tx1_pop),
    .m_axis_tvalid   (m_axis1_tvalid),
    .m_axis_tready   (m_axis1_tready),
    .m_axis_tdata    (m_axis1_tdata),
    .m_axis_tkeep    (m_axis1_tkeep),
    .m_axis_tlast    (m_axis1_tlast),
    .m_axis_tuser    (m_axis1_tuser)
  );

  rbit_stream_rx u_rx0 (
    .bus_clk         (bus_clk),
    .bus_rst         (bus_rst),
    .bus_rst_n_async (bus_rst_n_async),
    .fabric_down     (fabric_down),
    .scan_en         (scan_en),
    .s_axis_tvalid   (s_axis0_tvalid),
    .s_axis_tready   (s_axis0_tready),
    .s_axis_tdata    (s_axis0_tdata),
    .s_axis_tkeep    (s_axis0_tkeep),
    .s_axis_tlast    (s_axis0_tlast),
    .s_axis_tuser    (s_axis0_tuser),
    .fifo_push       (rx0_push),
    .fifo_data       (rx0_push_word),
    .fifo_free       (rx0_free)
  );

  rbit_stream_rx u_rx1 (
    .bus_clk         (bus_clk),
    .bus_rst         (bus_rst),
    .bus_rst_n_async (bus_rst_n_async),
    .fabric_down     (fabric_down),
    .scan_en         (scan_en),
    .s_axis_tvalid   (s_axis1_tvalid),
    .s_axis_tready   (s_axis1_tready),
    .s_axis_tdata    (s_axis1_tdata),
    .s_axis_tkeep    (s_axis1_tkeep),
    .s_axis_tlast    (s_axis1_tlast),
    .s_axis_tuser    (s_axis1_tuser),
    .fifo_push       (rx1_push),
    .fifo_data       (rx1_push_word),
    .fifo_free       (rx1_free)
  );

  // HANDSHAKE OUTPUTS IN BUS RESET

  logic handshake_outputs;

  assign handshake_outputs = m_axi_awvalid | m_axi_wvalid | m_axi_bready | m_axi_arvalid | m_axi_rready
                           | m_axis0_tvalid | m_axis1_tvalid | s_axis0_tready | s_axis1_tready;

  // Every AXI4 and AXI4-Stream VALID and READY output is forced low by the reset synchronizer
  always @(posedge bus_clk) begin
    if (!bus_rst_n_async) begin
      handshake_low_in_bus_reset : assert (!handshake_outputs);
    end
  end

endmodule
