// Response pipeline and reorder buffer that return read beats in request order.
module rbit_rob (
  input  logic         bus_clk,
  input  logic         bus_rst,
  input  logic         bus_rst_n_async,
  input  logic         fabric_down,
  input  logic         scan_en,
  input  logic         flush,

  input  logic         m_axi_rvalid,
  output logic         m_axi_rready,
  input  logic [3:0]   m_axi_rid,
  input  logic [127:0] m_axi_rdata,
  input  logic [1:0]   m_axi_rresp,
  input  logic         m_axi_rlast,

  output logic         beat_valid,
  output logic [3:0]   beat_id,
  output logic         beat_last,
  input  logic [6:0]   beat_slot,
  input  logic         request_last,

  output logic         slot_drained,
  input  logic [6:0]   tail_slot,

  output logic         rdata_push,
  output logic [130:0] rdata_word,
  input  logic [6:0]   rdata_free
);

  // CYCLE 0: R PORT REGISTER

  logic         rready_q;
  logic         port_valid_q;
  logic [3:0]   port_id_q;
  logic [127:0] port_data_q;
  logic [1:0]   port_resp_q;
  logic         port_last_q;

  always_ff @(posedge bus_clk) begin
    if (bus_rst) begin
      rready_q     <= 1'b0;
      port_valid_q <= 1'b0;
    end else begin
      rready_q     <= 1'b1;
      port_valid_q <= m_axi_rvalid && rready_q;
    end
  end

  always_ff @(posedge bus_clk) begin
    port_id_q   <= m_axi_rid;
    port_data_q <= m_axi_rdata;
    port_resp_q <= m_axi_rresp;
    port_last_q <= m_axi_rlast;
  end

  assign m_axi_rready = rready_q && bus_rst_n_async;

  // CYCLE 1: SLOT LOOKUP

  // The engine adds the beat count of queue[RID] to its head base
  assign beat_valid = port_valid_q;
  assign beat_id    = port_id_q;
  assign beat_last  = port_last_q;

  logic         write_valid_q;
  logic [6:0]   write_slot_q;
  logic [1:0]   write_resp_q;
  logic         write_last_q;
  logic [127:0] write_data_q;
  logic         write_clock;

  always_ff @(posedge bus_clk) begin
    if (bus_rst) begin
      write_valid_q <= 1'b0;
    end else begin
      write_valid_q <= port_valid_q && !flush;
    end
  end

  always_ff @(posedge bus_clk) begin
    write_slot_q <= beat_slot;
    write_resp_q <= port_resp_q;
    write_last_q <= port_last_q;
  end

  rbit_clock_gate u_write_gate (
    .clk         (bus_clk),
    .enable      (port_valid_q),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_data_q <= port_data_q;
  end

  // CYCLE 2: BUFFER WRITE

  logic         write;
  logic         read;
  logic [6:0]   head_q;
  logic [127:0] slot_valid_q;
  logic [1:0]   slot_resp_q [128];
  logic         slot_last_q [128];
  logic [127:0] ram_data;

  assign write = write_valid_q;

  always_ff @(posedge bus_clk) begin
    if (write) begin
      slot_resp_q[write_slot_q] <= write_resp_q;
      slot_last_q[write_slot_q] <= write_last_q && request_last;
    end
  end

  always_ff @(posedge bus_clk) begin
    for (int j = 0; j < 128; j++) begin
      if (bus_rst || flush) begin
        slot_valid_q[j] <= 1'b0;
      end else if (write && (write_slot_q == j[6:0])) begin
        slot_valid_q[j] <= 1'b1;
      end else if (read && (head_q == j[6:0])) begin
        slot_valid_q[j] <= 1'b0;
      end
    end
  end

  // Beat data in two halves
  rbit_rf_128x64 u_ram_0 (
    .wr_clk  (bus_clk),
    .wr_en   (write),
    .wr_addr (write_slot_q),
    .wr_data (write_data_q[63:0]),
    .rd_clk  (bus_clk),
    .rd_en   (read),
    .rd_addr (head_q),
    .rd_data (ram_data[63:0])
  );

  rbit_rf_128x64 u_ram_1 (
    .wr_clk  (bus_clk),
    .wr_en   (write),
    .wr_addr (write_slot_q),
    .wr_data (write_data_q[127:64]),
    .rd_clk  (bus_clk),
    .rd_en   (read),
    .rd_addr (head_q),
    .rd_data (ram_data[127:64])
  );

  // CYCLE 3: HEAD READ

  logic       read_valid_q;
  logic [2:0] read_side_q;
  logic       out_valid_q;
  logic       credit;

  // Beats in cycles 4 and 5 are not yet in rdata_free
  always_comb begin
    case ({read_valid_q, out_valid_q})
      2'b00:   credit = (rdata_free != 7'd0);
      2'b11:   credit = (rdata_free > 7'd2);
      default: credit = (rdata_free > 7'd1);
    endcase
  end

  assign read = slot_valid_q[head_q] && credit && !flush;

  assign slot_drained = read;

  // Slots of bursts dropped by a fabric reset are skipped
  always_ff @(posedge bus_clk) begin
    if (bus_rst) begin
      head_q <= 7'd0;
    end else if (flush) begin
      head_q <= tail_slot;
    end else if (read) begin
      head_q <= head_q + 7'd1;
    end
  end

  always_ff @(posedge bus_clk) begin
    if (bus_rst) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= read;
    end
  end

  always_ff @(posedge bus_clk) begin
    read_side_q <= {slot_last_q[head_q], slot_resp_q[head_q]};
  end

  // CYCLE 4: OUTPUT REGISTER

  logic [130:0] out_word_q;
  logic         out_clock;

  always_ff @(posedge bus_clk) begin
    if (bus_rst) begin
      out_valid_q <= 1'b0;
    end else begin
      out_valid_q <= read_valid_q && !flush;
    end
  end

  rbit_clock_gate u_out_gate (
    .clk         (bus_clk),
    .enable      (read_valid_q),
    .test_enable (scan_en),
    .gated_clk   (out_clock)
  );

  always_ff @(posedge out_clock) begin
    out_word_q <= {read_side_q, ram_data};
  end

  // CYCLE 5: READ-DATA FIFO PUSH

  // A fabric reset stops the push in its first cycle, since the FIFO is being emptied
  assign rdata_push = out_valid_q && !fabric_down;
  assign rdata_word = out_word_q;

  // ASSERTIONS

  always @(posedge bus_clk) begin
    if (!bus_rst) begin
      assert (!(write && read && (write_slot_q == head_q)));
      assert (!(write && slot_valid_q[write_slot_q]));
    end
  end

endmodule
