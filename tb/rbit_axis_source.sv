`timescale 1ns/1ps

module rbit_axis_source
  import rbit_tb_pkg::*;
#(
  parameter int CHANNEL = 0
) (
  input  logic bus_clk,
  input  logic bus_rst_n,
  output logic tvalid,
  input  logic tready,
  output logic [63:0] tdata,
  output logic [7:0] tkeep,
  output logic tlast,
  output logic [15:0] tuser
);

  int gap_percent = 0;
  stream_beat_t queue [$];
  longint beats = 0;
  bit tready_before = 0;

  initial begin
    tvalid = 0;
    tdata = '0;
    tkeep = '0;
    tlast = 0;
    tuser = '0;
  end

  function automatic void push(stream_beat_t beat);
    queue.push_back(beat);
  endfunction

  function automatic int pending();
    return queue.size();
  endfunction

  function automatic void scramble();
    tdata = {random32(), random32()};
    tkeep = 8'(random32());
    tlast = 1'(random32());
    tuser = 16'(random32());
  endfunction

  always @(posedge bus_clk) begin
    #(DRIVE_NS);
    if (!bus_rst_n) begin
      tvalid = 0;
      queue.delete();
      scramble();
      if (tready)
        fail($sformatf("s_axis%0d: TREADY high while bus_rst_n is low", CHANNEL));
    end
    else begin
      if (tvalid && tready_before) begin
        stream_beat_t beat;
        beat = queue.pop_front();
        beats++;
        rbit_tb.u_model.axis_slave(CHANNEL, beat);
        tvalid = 0;
        scramble();
      end
      if (!tvalid && queue.size() > 0 && !chance(gap_percent)) begin
        tvalid = 1;
        tdata = queue[0].data;
        tkeep = queue[0].keep;
        tlast = queue[0].last;
        tuser = queue[0].user;
      end
    end
    tready_before = tready;
  end

endmodule
