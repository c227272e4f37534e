// Channel fields of the logical lanes, FIFO pushes and pops, and the status lane.
module rbit_fabric_ports
  import rbit_pkg::*;
(
  input  logic                fside_rst,
  input  logic                status_enable,
  input  logic [7:0]          status,
  input  logic [IN_BITS-1:0]  lin,
  output logic [OUT_BITS-1:0] lout,

  output logic                rreq_push,
  output logic [41:0]         rreq_word,
  input  logic [5:0]          rreq_free,
  output logic                wreq_push,
  output logic [41:0]         wreq_word,
  input  logic [5:0]          wreq_free,
  output logic                wdata_push,
  output logic [143:0]        wdata_word,
  input  logic [6:0]          wdata_free,
  output logic                tx0_push,
  output logic [88:0]         tx0_word,
  input  logic [6:0]          tx0_free,
  output logic                tx1_push,
  output logic [88:0]         tx1_word,
  input  logic [6:0]          tx1_free,

  input  logic                rdata_valid,
  input  logic [130:0]        rdata_word,
  output logic                rdata_pop,
  input  logic                wresp_valid,
  input  logic [1:0]          wresp_word,
  output logic                wresp_pop,
  input  logic                rx0_valid,
  input  logic [88:0]         rx0_word,
  output logic                rx0_pop,
  input  logic                rx1_valid,
  input  logic [88:0]         rx1_word,
  output logic                rx1_pop,

  output logic [31:0]         irq_request,
  output logic                rd_error,
  output logic                wr_error
);

  // READY is a credit for R = 12 beats. A READY put into lout in cycle t is on the pin
  // in t+2, the fabric answers at the pin in t+2+D, and the beat is pushed from lin in
  // t+4+D. wr_free counts pushes up to t-1, so the READY cycles t-8 to t can still
  // bring 5 + D = 9 beats at D = 4, and 12 leaves three entries of margin.
  localparam int CREDIT = 12;

  // LEVELS

  assign irq_request = lin[31:0];

  // FABRIC TO TILE

  logic wreq_ready;
  logic rreq_ready;
  logic wdata_ready;
  logic tx0_ready;
  logic tx1_ready;

  assign wreq_push = lin[34] & !fside_rst;
  assign wreq_word = lin[76:35];
  assign wreq_ready = (int'(wreq_free) >= CREDIT) & !fside_rst;

  assign rreq_push = lin[77] & !fside_rst;
  assign rreq_word = lin[119:78];
  assign rreq_ready = (int'(rreq_free) >= CREDIT) & !fside_rst;

  assign wdata_push = lin[120] & !fside_rst;
  assign wdata_word = lin[264:121];
  assign wdata_ready = (int'(wdata_free) >= CREDIT) & !fside_rst;

  assign tx0_push = lin[266] & !fside_rst;
  assign tx0_word = lin[355:267];
  assign tx0_ready = (int'(tx0_free) >= CREDIT) & !fside_rst;

  assign tx1_push = lin[356] & !fside_rst;
  assign tx1_word = lin[445:357];
  assign tx1_ready = (int'(tx1_free) >= CREDIT) & !fside_rst;

  // TILE TO FABRIC

  // A beat leaves in the cycle that its READY bit is seen in lin, four pin cycles after the fabric drove it
  assign wresp_pop = lin[33] & wresp_valid & !fside_rst;
  assign rdata_pop = lin[265] & rdata_valid & !fside_rst;
  assign rx0_pop = lin[446] & rx0_valid & !fside_rst;
  assign rx1_pop = lin[447] & rx1_valid & !fside_rst;

  // ERROR EVENTS

  assign rd_error = rdata_pop & (rdata_word[129:128] != 2'd0);
  assign wr_error = wresp_pop & (wresp_word != 2'd0);

  // OUTBOUND LANES

  assign lout[7:0] = status & {8{status_enable}};
  assign lout[8] = wresp_pop;
  assign lout[10:9] = wresp_word & {2{wresp_pop}};
  assign lout[11] = wreq_ready;
  assign lout[12] = rreq_ready;
  assign lout[13] = wdata_ready;
  assign lout[14] = rdata_pop;
  assign lout[145:15] = rdata_word & {131{rdata_pop}};
  assign lout[146] = rx0_pop;
  assign lout[235:147] = rx0_word & {89{rx0_pop}};
  assign lout[236] = rx1_pop;
  assign lout[325:237] = rx1_word & {89{rx1_pop}};
  assign lout[326] = tx0_ready;
  assign lout[327] = tx1_ready;

endmodule
