// Completion record of write bursts in issue order, drained into one write response per request.
module rbit_wr_record (
  input  logic       clk,
  input  logic       rst,
  input  logic       stop,
  input  logic       allocate,
  input  logic       allocate_last,   // burst ends its request
  output logic [5:0] allocate_index,
  output logic       full,
  input  logic       response_valid,
  input  logic [5:0] response_index,
  input  logic [1:0] response_code,
  output logic       wresp_push,
  output logic [1:0] wresp_word,
  input  logic [4:0] wresp_free
);

  logic [5:0]  tail_q;
  logic [5:0]  head_q;
  logic [6:0]  used_q;
  logic [63:0] done_q;
  logic [63:0] last_q;
  logic [1:0]  code_q [64];
  logic [1:0]  worst_q;
  logic [4:0]  free_q;
  logic        push_q;
  logic        push_before_q;
  logic [1:0]  word_q;

  logic        head_done;
  logic        head_last;
  logic [1:0]  head_code;
  logic [1:0]  worst;
  logic [1:0]  in_flight;
  logic        credit;
  logic        retire;
  logic        push;

  assign allocate_index = tail_q;
  assign full = used_q[6];

  // ALLOCATION
  always_ff @(posedge clk) begin
    if (rst) begin
      tail_q <= 6'd0;
    end else if (allocate) begin
      tail_q <= tail_q + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (allocate) begin
      last_q[tail_q] <= allocate_last;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      used_q <= 7'd0;
    end else if (allocate & !retire) begin
      used_q <= used_q + 7'd1;
    end else if (retire & !allocate) begin
      used_q <= used_q - 7'd1;
    end
  end

  // COMPLETION
  always_ff @(posedge clk) begin
    for (int e = 0; e < 64; e++) begin
      if (rst) begin
        done_q[e] <= 1'b0;
      end else if (retire & (head_q == 6'(e))) begin
        done_q[e] <= 1'b0;
      end else if (response_valid & (response_index == 6'(e))) begin
        done_q[e] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (response_valid) begin
      code_q[response_index] <= response_code;
    end
  end

  // IN-ORDER DRAIN
  assign head_done = done_q[head_q];
  assign head_last = last_q[head_q];
  assign head_code = code_q[head_q];
  assign worst = (head_code > worst_q) ? head_code : worst_q;

  // The free count lags pushes by one cycle and its register by one more, so both pushes in flight are subtracted
  assign in_flight = {1'b0, push_q} + {1'b0, push_before_q};
  assign credit = free_q > {3'b000, in_flight};
  assign retire = head_done & !stop & (!head_last | credit);
  assign push = retire & head_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      head_q <= 6'd0;
    end else if (retire) begin
      head_q <= head_q + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      worst_q <= 2'd0;
    end else if (push) begin
      worst_q <= 2'd0;
    end else if (retire) begin
      worst_q <= worst;
    end
  end

  // WRITE RESPONSE
  always_ff @(posedge clk) begin
    if (rst) begin
      free_q <= 5'd0;
      push_q <= 1'b0;
      push_before_q <= 1'b0;
      word_q <= 2'd0;
    end else begin
      free_q <= wresp_free;
      push_q <= push;
      push_before_q <= push_q;
      if (push) begin
        word_q <= worst;
      end
    end
  end

  assign wresp_push = push_q;
  assign wresp_word = word_q;

endmodule
