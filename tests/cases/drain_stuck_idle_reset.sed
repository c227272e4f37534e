# DRAIN STAYS 1 AFTER A FABRIC-SIDE RESET THAT FINDS NO OLD BURST OPEN
# A status-only fault: a reset seen on the bus side while neither path has an issued burst
# outstanding sets a flag that only a bus reset clears, and the flag is ORed into the write
# drain bit of STATUS and the status lane. The read and write holds keep the true drain flags.
/^  assign bus_status = {wr_drain, rd_drain, wr_busy, rd_busy};$/{
c\
  logic drain_seen_q;\
  logic drain_stuck_q;\
  always_ff @(posedge bus_clk) begin\
    if (bus_rst) begin\
      drain_seen_q <= 1'b1;\
      drain_stuck_q <= 1'b0;\
    end else begin\
      drain_seen_q <= fabric_down;\
      if (fabric_down & !drain_seen_q & !rd_busy & !wr_busy)\
        drain_stuck_q <= 1'b1;\
    end\
  end\
  assign bus_status = {wr_drain | drain_stuck_q, rd_drain, wr_busy, rd_busy};
}
