// AXI4-Stream subordinate port feeding the write side of a stream FIFO.
module rbit_stream_rx (
  input  logic        bus_clk,
  input  logic        bus_rst,
  input  logic        bus_rst_n_async,
  input  logic        fabric_down,
  input  logic        scan_en,

  input  logic        s_axis_tvalid,
  output logic        s_axis_tready,
  input  logic [63:0] s_axis_tdata,
  input  logic [7:0]  s_axis_tkeep,
  input  logic        s_axis_tlast,
  input  logic [15:0] s_axis_tuser,

  output logic        fifo_push,
  output logic [88:0] fifo_data,      // {user, last, keep, data}
  input  logic [6:0]  fifo_free
);

  localparam int LAST_BIT = 72;

  logic        in_valid_q;
  logic [88:0] in_beat_q;
  logic        ready_q;
  logic        open_q;          // last beat taken had TLAST 0
  logic        drop_q;          // discarding the rest of a packet cut by a fabric reset

  logic        take;
  logic        in_clk;
  logic [6:0]  in_flight;
  logic        open_next;

  // PORT REGISTERS
  assign take = s_axis_tvalid & ready_q;

  rbit_clock_gate u_in_gate (
    .clk         (bus_clk),
    .enable      (take),
    .test_enable (scan_en),
    .gated_clk   (in_clk)
  );

  always_ff @(posedge in_clk) begin
    in_beat_q <= {s_axis_tuser, s_axis_tlast, s_axis_tkeep, s_axis_tdata};
  end

  // The free count lags a push by one cycle, so the beat in the input register
  // and the one that TREADY may take this cycle are both reserved.
  assign in_flight = 7'(in_valid_q) + 7'(ready_q);

  always_ff @(posedge bus_clk) begin
    if (bus_rst) begin
      in_valid_q <= 1'b0;
      ready_q    <= 1'b0;
    end else begin
      in_valid_q <= take;
      ready_q    <= !fabric_down & (fifo_free > in_flight);
    end
  end

  assign s_axis_tready = ready_q & bus_rst_n_async;

  // PACKET TRACKING
  assign open_next = in_valid_q ? !in_beat_q[LAST_BIT] : open_q;

  always_ff @(posedge bus_clk) begin
    if (bus_rst) begin
      open_q <= 1'b0;
      drop_q <= 1'b0;
    end else begin
      open_q <= open_next;
      drop_q <= open_next & (fabric_down | drop_q);
    end
  end

  // Beats taken while fabric_down is high are lost in the FIFO flush
  assign fifo_push = in_valid_q & !drop_q;
  assign fifo_data = in_beat_q;

endmodule
