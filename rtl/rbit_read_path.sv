// Bus-side read path from the read-request FIFO to the AXI4 manager port and back.
module rbit_read_path (
  input  logic         bus_clk,
  input  logic         bus_rst,
  input  logic         bus_rst_n_async,
  input  logic         fabric_down,
  input  logic         scan_en,

  input  logic         rreq_valid,
  input  logic [41:0]  rreq_data,      // {prot, beats minus one, address bits 31:4}
  output logic         rreq_pop,

  output logic         rdata_push,
  output logic [130:0] rdata_word,     // {last, resp, data}
  input  logic [6:0]   rdata_free,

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

  output logic         rd_busy,
  output logic         rd_drain
);

  logic       beat_valid;
  logic [3:0] beat_id;
  logic       beat_last;
  logic [6:0] beat_slot;
  logic       request_last;
  logic       slot_drained;
  logic [6:0] tail_slot;
  logic       flush;

  rbit_read_engine u_read_engine (
    .bus_clk         (bus_clk),
    .bus_rst         (bus_rst),
    .bus_rst_n_async (bus_rst_n_async),
    .fabric_down     (fabric_down),
    .scan_en         (scan_en),
    .rreq_valid      (rreq_valid),
    .rreq_data       (rreq_data),
    .rreq_pop        (rreq_pop),
    .m_axi_arvalid   (m_axi_arvalid),
    .m_axi_arready   (m_axi_arready),
    .m_axi_arid      (m_axi_arid),
    .m_axi_araddr    (m_axi_araddr),
    .m_axi_arlen     (m_axi_arlen),
    .m_axi_arprot    (m_axi_arprot),
    .beat_valid      (beat_valid),
    .beat_id         (beat_id),
    .beat_last       (beat_last),
    .beat_slot       (beat_slot),
    .request_last    (request_last),
    .slot_drained    (slot_drained),
    .tail_slot       (tail_slot),
    .flush           (flush),
    .rd_busy         (rd_busy),
    .rd_drain        (rd_drain)
  );

  rbit_rob u_rob (
    .bus_clk         (bus_clk),
    .bus_rst         (bus_rst),
    .bus_rst_n_async (bus_rst_n_async),
    .fabric_down     (fabric_down),
    .scan_en         (scan_en),
    .flush           (flush),
    .m_axi_rvalid    (m_axi_rvalid),
    .m_axi_rready    (m_axi_rready),
    .m_axi_rid       (m_axi_rid),
    .m_axi_rdata     (m_axi_rdata),
    .m_axi_rresp     (m_axi_rresp),
    .m_axi_rlast     (m_axi_rlast),
    .beat_valid      (beat_valid),
    .beat_id         (beat_id),
    .beat_last       (beat_last),
    .beat_slot       (beat_slot),
    .request_last    (request_last),
    .slot_drained    (slot_drained),
    .tail_slot       (tail_slot),
    .rdata_push      (rdata_push),
    .rdata_word      (rdata_word),
    .rdata_free      (rdata_free)
  );

endmodule
