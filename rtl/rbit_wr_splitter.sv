// Splits fabric write requests into AXI4 bursts of up to 16 beats within one 4 KB page.
module rbit_wr_splitter (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        stop,
  input  logic        request_valid,
  input  logic [41:0] request_data,   // {prot, len, addr}
  output logic        request_pop,
  input  logic        burst_ready,
  output logic        burst_valid,
  output logic [27:0] burst_addr,
  output logic [3:0]  burst_len,
  output logic [2:0]  burst_prot,
  output logic        burst_last      // last burst of its request
);

  logic        active_q;
  logic [27:0] addr_q;
  logic [10:0] left_q;                // beats left minus one
  logic [2:0]  prot_q;

  logic        page_end;
  logic [3:0]  page_room;
  logic        last;
  logic        emit;
  logic        load;
  logic        advance;
  logic [19:0] next_page;
  logic [3:0]  next_block;
  logic [27:0] next_addr;
  logic [3:0]  page_offset;
  logic [10:0] next_left;
  logic        payload_clk;

  // BURST LENGTH
  assign page_end = &addr_q[7:4];
  assign page_room = page_end ? ~addr_q[3:0] : 4'hf;
  assign last = (left_q[10:4] == 7'd0) & (left_q[3:0] <= page_room);

  assign burst_valid = active_q & !stop;
  assign burst_addr = addr_q;
  assign burst_len = last ? left_q[3:0] : page_room;
  assign burst_prot = prot_q;
  assign burst_last = last;

  // REQUEST HANDSHAKE
  assign emit = burst_valid & burst_ready;
  assign load = request_valid & !stop & (!active_q | (emit & last));
  assign advance = emit & !last;
  assign request_pop = load;

  // NEXT BURST
  // A burst that is not the last ends on a 16-beat block or at the page end, so the next address needs no adder
  assign next_page = addr_q[27:8] + 20'd1;
  assign next_block = addr_q[7:4] + 4'd1;
  assign next_addr = page_end ? {next_page, 8'h00} : {addr_q[27:8], next_block, addr_q[3:0]};
  assign page_offset = page_end ? addr_q[3:0] : 4'h0;
  assign next_left = left_q + {7'h7f, page_offset};

  always_ff @(posedge clk) begin
    if (rst) begin
      active_q <= 1'b0;
    end else if (load) begin
      active_q <= 1'b1;
    end else if (emit & last) begin
      active_q <= 1'b0;
    end
  end

  // PAYLOAD
  rbit_clock_gate u_payload_gate (
    .clk         (clk),
    .enable      (load | advance),
    .test_enable (scan_en),
    .gated_clk   (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    if (load) begin
      addr_q <= request_data[27:0];
      left_q <= request_data[38:28];
      prot_q <= request_data[41:39];
    end else begin
      addr_q <= next_addr;
      left_q <= next_left;
    end
  end

endmodule
