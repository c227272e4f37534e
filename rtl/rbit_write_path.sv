// Write path of the AXI4 manager port, from the write FIFOs to AW, W and B.
module rbit_write_path (
  input  logic         bus_clk,
  input  logic         bus_rst,
  input  logic         bus_rst_n_async,
  input  logic         fabric_down,
  input  logic         scan_en,
  input  logic         wreq_valid,
  input  logic [41:0]  wreq_data,       // {prot, len, addr}
  output logic         wreq_pop,
  input  logic         wdata_valid,
  input  logic [143:0] wdata_data,      // {strb, data}
  output logic         wdata_pop,
  output logic         wresp_push,
  output logic [1:0]   wresp_word,
  input  logic [4:0]   wresp_free,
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
  output logic         wr_busy,
  output logic         wr_drain
);

  logic         fabric_down_q;
  logic         drain_q;
  logic         clear_q;
  logic         engine_rst;
  logic         stop;
  logic         flush;
  logic         drain_complete;

  logic         bready_q;
  logic         response_valid_q;
  logic [3:0]   response_id_q;
  logic [1:0]   response_code_q;

  logic         issue_ready;
  logic         issue_valid;
  logic [3:0]   issue_id;
  logic [27:0]  issue_addr;
  logic [3:0]   issue_len;
  logic [2:0]   issue_prot;

  logic         aw_busy;
  logic         aw_valid;
  logic [38:0]  aw_data;
  logic         address_done;

  logic         burst_queue_full;
  logic         beat_valid;
  logic [144:0] beat_word;
  logic         w_busy;
  logic         w_valid;
  logic [144:0] w_data;

  logic [6:0]   outstanding_q;
  logic [6:0]   outstanding_next;
  logic         busy_q;

  // FABRIC RESET DRAIN
  // The rising edge starts the drain, and the engine is cleared one cycle after the last old burst completes
  always_ff @(posedge bus_clk) begin
    if (bus_rst) begin
      fabric_down_q <= 1'b1;
      drain_q <= 1'b0;
      clear_q <= 1'b0;
    end else begin
      fabric_down_q <= fabric_down;
      clear_q <= drain_q & drain_complete;
      if (fabric_down & !fabric_down_q) begin
        drain_q <= 1'b1;
      end else if (drain_complete) begin
        drain_q <= 1'b0;
      end
    end
  end

  assign drain_complete = !aw_valid & (outstanding_q == 7'd0);
  assign engine_rst = bus_rst | clear_q;
  assign stop = engine_rst | fabric_down | drain_q;
  assign flush = fabric_down | drain_q;

  // ENGINE
  assign issue_ready = !aw_busy & !burst_queue_full;

  rbit_write_engine u_write_engine (
    .clk            (bus_clk),
    .rst            (engine_rst),
    .scan_en        (scan_en),
    .stop           (stop),
    .wreq_valid     (wreq_valid),
    .wreq_data      (wreq_data),
    .wreq_pop       (wreq_pop),
    .wresp_push     (wresp_push),
    .wresp_word     (wresp_word),
    .wresp_free     (wresp_free),
    .issue_ready    (issue_ready),
    .issue_valid    (issue_valid),
    .issue_id       (issue_id),
    .issue_addr     (issue_addr),
    .issue_len      (issue_len),
    .issue_prot     (issue_prot),
    .response_valid (response_valid_q),
    .response_id    (response_id_q),
    .response_code  (response_code_q)
  );

  // AW CHANNEL
  rbit_wr_port_stage #(
    .WIDTH (39)
  ) u_aw_stage (
    .clk       (bus_clk),
    .rst       (bus_rst),
    .scan_en   (scan_en),
    .ready     (m_axi_awready),
    .drop      (stop),
    .in_valid  (issue_valid),
    .in_data   ({issue_id, issue_addr, issue_len, issue_prot}),
    .busy      (aw_busy),
    .out_valid (aw_valid),
    .out_data  (aw_data)
  );

  assign address_done = aw_valid & m_axi_awready;

  assign m_axi_awvalid = aw_valid & bus_rst_n_async;
  assign m_axi_awid = aw_data[38:35];
  assign m_axi_awaddr = aw_data[34:7];
  assign m_axi_awlen = aw_data[6:3];
  assign m_axi_awprot = aw_data[2:0];

  // W CHANNEL
  rbit_wr_beat_issue u_beat_issue (
    .clk          (bus_clk),
    .rst          (engine_rst),
    .flush        (flush),
    .burst_push   (issue_valid),
    .burst_len    (issue_len),
    .full         (burst_queue_full),
    .address_done (address_done),
    .data_valid   (wdata_valid),
    .data_word    (wdata_data),
    .data_pop     (wdata_pop),
    .stage_busy   (w_busy),
    .beat_valid   (beat_valid),
    .beat_word    (beat_word)
  );

  rbit_wr_port_stage #(
    .WIDTH (145)
  ) u_w_stage (
    .clk       (bus_clk),
    .rst       (bus_rst),
    .scan_en   (scan_en),
    .ready     (m_axi_wready),
    .drop      (1'b0),
    .in_valid  (beat_valid),
    .in_data   (beat_word),
    .busy      (w_busy),
    .out_valid (w_valid),
    .out_data  (w_data)
  );

  assign m_axi_wvalid = w_valid & bus_rst_n_async;
  assign m_axi_wlast = w_data[144];
  assign m_axi_wstrb = w_data[143:128];
  assign m_axi_wdata = w_data[127:0];

  // B CHANNEL
  // BREADY is held high because every issued burst already owns a record entry
  always_ff @(posedge bus_clk) begin
    if (bus_rst) begin
      bready_q <= 1'b0;
      response_valid_q <= 1'b0;
    end else begin
      bready_q <= 1'b1;
      response_valid_q <= m_axi_bvalid & bready_q;
    end
  end

  always_ff @(posedge bus_clk) begin
    response_id_q <= m_axi_bid;
    response_code_q <= m_axi_bresp;
  end

  assign m_axi_bready = bready_q & bus_rst_n_async;

  // OUTSTANDING BURSTS
  always_comb begin
    outstanding_next = outstanding_q;
    if (address_done & !response_valid_q) begin
      outstanding_next = outstanding_q + 7'd1;
    end else if (response_valid_q & !address_done) begin
      outstanding_next = outstanding_q - 7'd1;
    end
  end

  always_ff @(posedge bus_clk) begin
    if (bus_rst) begin
      outstanding_q <= 7'd0;
      busy_q <= 1'b0;
    end else begin
      outstanding_q <= outstanding_next;
      busy_q <= outstanding_next != 7'd0;
    end
  end

  assign wr_busy = busy_q;
  assign wr_drain = drain_q;

endmodule
