# ARVALID FROM A REGISTER WITHOUT RESET
s/^\(    \.m_axi_arvalid   (\)m_axi_arvalid),$/\1arvalid_engine),/
/^  \/\/ READ PATH$/i\
  logic arvalid_engine;\
  logic arvalid_stale_q;\
\
  always_ff @(posedge bus_clk) begin\
    if (arvalid_engine) begin\
      arvalid_stale_q <= 1'b1;\
    end\
  end\
\
  assign m_axi_arvalid = arvalid_stale_q;\

