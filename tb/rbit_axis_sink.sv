`timescale 1ns/1ps

module rbit_axis_sink
  import rbit_tb_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic bus_clk,
  input  logic bus_rst_n,
  input  logic tvalid,
  output logic tready,
  input  logic [63:0] tdata,
  input  logic [7:0] tkeep,
  input  logic tlast,
  input  logic [15:0] tuser
);

  rbit_valid_check #(.WIDTH(89), .NAME(CHANNEL == 0 ? "m_axis0" : "m_axis1")) u_check ();

  int ready_percent = 100;
  bit hold = 0;
  longint beats = 0;
  bit seen = 0;
  real rise = 0.0;

  initial tready = 0;

  always @(posedge bus_clk) begin
    #(DRIVE_NS);
    if (!bus_rst_n) begin
      tready = 0;
      seen = 0;
      u_check.restart();
      if (tvalid)
        fail($sformatf("m_axis%0d: TVALID high while bus_rst_n is low", CHANNEL));
    end
    else begin
      if (tvalid && !seen) begin
        seen = 1;
        rise = $realtime;
        if (tracing)
          trace_note($sformatf("m_axis%0d: TVALID rises, last %0d keep %02x", CHANNEL, tlast, tkeep));
      end
      tready = !hold && chance(ready_percent);
      u_check.sample(tvalid, tready, {tdata, tkeep, tlast, tuser});
      if (tvalid && tready) begin
        stream_beat_t beat;
        beat.data = tdata;
        beat.keep = tkeep;
        beat.last = tlast;
        beat.user = tuser;
        beats++;
        seen = 0;
        if (tracing)
          trace_note($sformatf("m_axis%0d: beat %0d taken, last %0d keep %02x", CHANNEL, beats, tlast, tkeep));
        rbit_tb.u_model.axis_master(CHANNEL, beat, rise);
      end
    end
  end

endmodule
