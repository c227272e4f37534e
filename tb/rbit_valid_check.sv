`timescale 1ns/1ps

module rbit_valid_check
  import rbit_tb_pkg::*;
#(
  parameter int WIDTH = 8,
  parameter string NAME = "channel"
) ();

  bit waiting = 0;
  logic [WIDTH-1:0] held = '0;
  longint offered = 0;
  longint taken = 0;

  function automatic void restart();
    waiting = 0;
  endfunction

  // One call per cycle, with the cycle's VALID, READY and payload.
  function automatic void sample(bit valid, bit ready, logic [WIDTH-1:0] payload);
    if (waiting && !valid)
      fail($sformatf("%s: VALID withdrawn before its handshake", NAME));
    else if (waiting && payload !== held)
      fail($sformatf("%s: payload changed while VALID waited for READY", NAME));
    if (valid && !waiting)
      offered++;
    if (valid && ready)
      taken++;
    waiting = valid && !ready;
    held = payload;
  endfunction

endmodule
