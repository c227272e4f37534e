// Write transaction engine: splitter, ID choice, B collection and write responses in request order.
module rbit_write_engine (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        stop,
  input  logic        wreq_valid,
  input  logic [41:0] wreq_data,
  output logic        wreq_pop,
  output logic        wresp_push,
  output logic [1:0]  wresp_word,
  input  logic [4:0]  wresp_free,
  input  logic        issue_ready,
  output logic        issue_valid,
  output logic [3:0]  issue_id,
  output logic [27:0] issue_addr,
  output logic [3:0]  issue_len,
  output logic [2:0]  issue_prot,
  input  logic        response_valid,
  input  logic [3:0]  response_id,
  input  logic [1:0]  response_code
);

  logic       burst_valid;
  logic       burst_ready;
  logic       burst_last;
  logic       record_full;
  logic [5:0] record_index;
  logic [5:0] response_index;

  assign burst_ready = issue_ready & !record_full;
  assign issue_valid = burst_valid & burst_ready;

  // SPLITTER
  rbit_wr_splitter u_splitter (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .stop          (stop),
    .request_valid (wreq_valid),
    .request_data  (wreq_data),
    .request_pop   (wreq_pop),
    .burst_ready   (burst_ready),
    .burst_valid   (burst_valid),
    .burst_addr    (issue_addr),
    .burst_len     (issue_len),
    .burst_prot    (issue_prot),
    .burst_last    (burst_last)
  );

  // ID CHOICE AND QUEUES
  rbit_wr_id_table u_id_table (
    .clk            (clk),
    .rst            (rst),
    .allocate       (issue_valid),
    .allocate_index (record_index),
    .allocate_id    (issue_id),
    .response_valid (response_valid),
    .response_id    (response_id),
    .response_index (response_index)
  );

  // COMPLETION RECORD
  rbit_wr_record u_record (
    .clk            (clk),
    .rst            (rst),
    .stop           (stop),
    .allocate       (issue_valid),
    .allocate_last  (burst_last),
    .allocate_index (record_index),
    .full           (record_full),
    .response_valid (response_valid),
    .response_index (response_index),
    .response_code  (response_code),
    .wresp_push     (wresp_push),
    .wresp_word     (wresp_word),
    .wresp_free     (wresp_free)
  );

endmodule
