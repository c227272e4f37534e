// Write ID choice and the per-ID queues of completion record entries.
module rbit_wr_id_table (
  input  logic       clk,
  input  logic       rst,
  input  logic       allocate,
  input  logic [5:0] allocate_index,
  output logic [3:0] allocate_id,
  input  logic       response_valid,
  input  logic [3:0] response_id,
  output logic [5:0] response_index
);

  logic [3:0]  level_q [16];          // bursts outstanding per ID, thermometer coded
  logic [1:0]  head_q [16];
  logic [1:0]  tail_q [16];
  logic [5:0]  entry_q [16][4];
  logic        write_q;
  logic [15:0] write_select_q;
  logic [5:0]  write_index_q;

  logic [15:0] at_most [4];
  logic [2:0]  has_level;
  logic [15:0] candidates;
  logic [15:0] select;
  logic        lower;
  logic [15:0] increment;
  logic [15:0] decrement;
  logic [1:0]  response_head;

  // FEWEST OUTSTANDING
  // No ID is checked for being full, because some ID is below four whenever the record has room
  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < 16; i++) begin
        at_most[k][i] = !level_q[i][k];
      end
    end
  end

  assign has_level[0] = |at_most[0];
  assign has_level[1] = |at_most[1];
  assign has_level[2] = |at_most[2];

  always_comb begin
    if (has_level[0]) begin
      candidates = at_most[0];
    end else if (has_level[1]) begin
      candidates = at_most[1];
    end else if (has_level[2]) begin
      candidates = at_most[2];
    end else begin
      candidates = at_most[3];
    end
  end

  // LOWEST CANDIDATE
  always_comb begin
    lower = 1'b0;
    for (int i = 0; i < 16; i++) begin
      select[i] = candidates[i] & !lower;
      lower = lower | candidates[i];
    end
  end

  always_comb begin
    allocate_id = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (select[i]) begin
        allocate_id = allocate_id | 4'(i);
      end
    end
  end

  // COUNTS
  always_comb begin
    for (int i = 0; i < 16; i++) begin
      increment[i] = allocate & select[i];
      decrement[i] = response_valid & (response_id == 4'(i));
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (rst) begin
        level_q[i] <= 4'd0;
      end else if (increment[i] & !decrement[i]) begin
        level_q[i] <= {level_q[i][2:0], 1'b1};
      end else if (decrement[i] & !increment[i]) begin
        level_q[i] <= {1'b0, level_q[i][3:1]};
      end
    end
  end

  // QUEUE WRITE
  // The entry is written one cycle after the choice to keep the choice off the queue enables
  always_ff @(posedge clk) begin
    if (rst) begin
      write_q <= 1'b0;
    end else begin
      write_q <= allocate;
    end
  end

  always_ff @(posedge clk) begin
    write_select_q <= select;
    write_index_q <= allocate_index;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (write_q & write_select_q[i]) begin
        entry_q[i][tail_q[i]] <= write_index_q;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (rst) begin
        tail_q[i] <= 2'd0;
      end else if (write_q & write_select_q[i]) begin
        tail_q[i] <= tail_q[i] + 2'd1;
      end
    end
  end

  // QUEUE READ
  always_ff @(posedge clk) begin
    for (int i = 0; i < 16; i++) begin
      if (rst) begin
        head_q[i] <= 2'd0;
      end else if (decrement[i]) begin
        head_q[i] <= head_q[i] + 2'd1;
      end
    end
  end

  // A B response needs a burst outstanding on its ID
  always_ff @(posedge clk) begin
    if (!rst & response_valid) begin
      assert (level_q[response_id] != 4'd0);
    end
  end

  assign response_head = head_q[response_id];
  assign response_index = entry_q[response_id][response_head];

endmodule
