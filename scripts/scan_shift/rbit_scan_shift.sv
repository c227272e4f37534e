`timescale 1ns/1ps

module rbit_scan_shift;

  parameter int MAX_LENGTH = 1;   // longest chain
  parameter int TOTAL = 1;        // flops in all chains

  localparam int CHAINS = 16;
  localparam real PERIOD_NS = 10.0;

  // CLOCKS
  // Shift mode runs both clocks at 10 ns, in phase

  logic bus_clk = 1'b0;
  logic fabric_clk = 1'b0;

  always #(PERIOD_NS / 2) bus_clk = !bus_clk;
  always #(PERIOD_NS / 2) fabric_clk = !fabric_clk;

  // INPUTS

  logic         bus_rst_n = 1'b1;
  logic         fabric_rst_n = 1'b1;
  logic         ahb_hresetn = 1'b1;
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
  logic         ahb_hready = 1'b1;
  logic         scan_en = 1'b1;
  logic         test_mode = 1'b1;
  logic [15:0]  scan_in;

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


  // CHAINS

  int                    length [CHAINS];
  int                    offset [CHAINS];
  logic [MAX_LENGTH-1:0] stage_invert [CHAINS];   // SI inverted from the stage before
  logic                  out_invert [CHAINS];     // scan_out inverted from the last QN
  logic [TOTAL-1:0]      stage_qn;

  `include "scan_chains.svh"

  // SHIFT
  // The model holds the QN that each stage must show after the next rising edge. Bits
  // enter at falling edges and are compared at the next falling edge.

  logic [MAX_LENGTH-1:0] expected [CHAINS];
  logic [MAX_LENGTH-1:0] filled [CHAINS];
  logic [MAX_LENGTH-1:0] actual;
  logic                  scan_bit;
  int                    matched [CHAINS];
  int                    errors [CHAINS];
  int                    failures;
  int                    seed;

  task automatic mismatch(input int chain, input string text);
    errors[chain]++;
    if (errors[chain] <= 3) begin
      $display("scan_shift: chain %0d %s", chain, text);
    end
  endtask

  initial begin
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    void'($urandom(seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      filled[chain] = '0;
      expected[chain] = '0;
      matched[chain] = 0;
      errors[chain] = 0;
    end

    for (int cycle = 1; cycle <= 2 * MAX_LENGTH + 8; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_bit = $urandom() & 1;
        scan_in[chain] = scan_bit;
        expected[chain] = ~({expected[chain][MAX_LENGTH-2:0], scan_bit} ^ stage_invert[chain]);
        filled[chain] = {filled[chain][MAX_LENGTH-2:0], 1'b1} & ((MAX_LENGTH'(1) << length[chain]) - 1);
      end

      @(negedge bus_clk);
      read_stages();

      for (int chain = 0; chain < CHAINS; chain++) begin
        actual = MAX_LENGTH'(stage_qn >> offset[chain]);
        if (((actual ^ expected[chain]) & filled[chain]) !== '0) begin
          for (int place = 0; place < length[chain]; place++) begin
            if (filled[chain][place] && actual[place] !== expected[chain][place]) begin
              mismatch(chain, $sformatf("position %0d QN is %b, expected %b after %0d cycles",
                                        place, actual[place], expected[chain][place], cycle));
              break;
            end
          end
        end
        if (filled[chain][length[chain]-1]) begin
          if (scan_out[chain] === (expected[chain][length[chain]-1] ^ out_invert[chain])) begin
            matched[chain]++;
          end else begin
            mismatch(chain, $sformatf("scan_out is %b, expected %b after %0d cycles", scan_out[chain],
                                      expected[chain][length[chain]-1] ^ out_invert[chain], cycle));
          end
        end
      end
    end

    failures = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("scan_shift: chain %0d, %0d flops, scan_out followed the pattern from cycle %0d for %0d cycles, %0d errors",
               chain, length[chain], length[chain], matched[chain], errors[chain]);
      if (errors[chain] != 0 || matched[chain] < MAX_LENGTH) begin
        failures++;
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL");
    end
    $finish;
  end

endmodule
