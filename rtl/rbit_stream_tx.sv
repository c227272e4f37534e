// AXI4-Stream manager port fed from the read side of a stream FIFO.
module rbit_stream_tx (
  input  logic        bus_clk,
  input  logic        bus_rst,
  input  logic        bus_rst_n_async,
  input  logic        fabric_down,
  input  logic        scan_en,

  input  logic        fifo_valid,
  input  logic [88:0] fifo_data,      // {user, last, keep, data}
  output logic        fifo_pop,

  output logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic [63:0] m_axis_tdata,
  output logic [7:0]  m_axis_tkeep,
  output logic        m_axis_tlast,
  output logic [15:0] m_axis_tuser
);

  localparam int LAST_BIT = 72;

  // TKEEP 0, TLAST 1, TDATA 0, TUSER 0
  localparam logic [88:0] NULL_BEAT = 89'(1) << LAST_BIT;

  logic        out_valid_q;
  logic [88:0] out_beat_q;
  logic        skid_valid_q;
  logic [88:0] skid_beat_q;
  logic        open_q;          // last beat offered had TLAST 0
  logic        close_q;         // fabric reset seen and the stream not yet closed

  logic        closing;
  logic        out_free;
  logic        out_fill;
  logic        send_null;
  logic        skid_load;
  logic [88:0] out_beat_next;
  logic        out_clk;
  logic        skid_clk;

  // BEAT SELECTION
  assign closing   = fabric_down | close_q;
  assign fifo_pop  = fifo_valid & !skid_valid_q & !closing;
  assign send_null = closing & open_q;
  assign out_fill  = skid_valid_q | send_null | fifo_pop;

  always_comb begin
    if (skid_valid_q) begin
      out_beat_next = skid_beat_q;
    end else if (send_null) begin
      out_beat_next = NULL_BEAT;
    end else begin
      out_beat_next = fifo_data;
    end
  end

  // READY PATH
  // TREADY drives both load enables directly, so a beat popped while the output
  // register is stalled lands in the skid register.
  assign out_free  = !out_valid_q | m_axis_tready;
  assign skid_load = fifo_pop & !out_free;

  // close_q outlives fabric_down, so a beat stalled past the end of a short fabric
  // reset is still followed by the null beat before any new packet.
  always_ff @(posedge bus_clk) begin
    if (bus_rst) begin
      out_valid_q  <= 1'b0;
      skid_valid_q <= 1'b0;
      open_q       <= 1'b0;
      close_q      <= 1'b0;
    end else begin
      skid_valid_q <= !out_free & (skid_valid_q | fifo_pop);
      close_q      <= fabric_down | (close_q & !(out_free & !skid_valid_q));

      if (out_free) begin
        out_valid_q <= out_fill;
      end

      if (out_free & out_fill) begin
        open_q <= !out_beat_next[LAST_BIT];
      end
    end
  end

  rbit_clock_gate u_out_gate (
    .clk         (bus_clk),
    .enable      (out_free & out_fill),
    .test_enable (scan_en),
    .gated_clk   (out_clk)
  );

  rbit_clock_gate u_skid_gate (
    .clk         (bus_clk),
    .enable      (skid_load),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge out_clk) begin
    out_beat_q <= out_beat_next;
  end

  always_ff @(posedge skid_clk) begin
    skid_beat_q <= fifo_data;
  end

  // PORT
  assign m_axis_tvalid = out_valid_q & bus_rst_n_async;
  assign m_axis_tdata  = out_beat_q[63:0];
  assign m_axis_tkeep  = out_beat_q[71:64];
  assign m_axis_tlast  = out_beat_q[LAST_BIT];
  assign m_axis_tuser  = out_beat_q[88:73];

endmodule
