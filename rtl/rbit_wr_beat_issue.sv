// Orders W beats by AW handshake and pairs them with write data by count.
module rbit_wr_beat_issue (
  input  logic         clk,
  input  logic         rst,
  input  logic         flush,          // send zero beats, leave the data FIFO alone
  input  logic         burst_push,
  input  logic [3:0]   burst_len,
  output logic         full,
  input  logic         address_done,   // AW handshake
  input  logic         data_valid,
  input  logic [143:0] data_word,
  output logic         data_pop,
  input  logic         stage_busy,
  output logic         beat_valid,
  output logic [144:0] beat_word       // {last, strb, data}
);

  logic [3:0] length_q [8];
  logic [2:0] write_q;
  logic [2:0] read_q;
  logic [3:0] count_q;
  logic [3:0] addressed_q;            // bursts past their AW handshake with beats still to send
  logic [3:0] beat_q;

  logic       started;
  logic [3:0] head_len;
  logic       beat_last;
  logic       take;
  logic       finish;

  assign full = count_q[3];

  // BURST QUEUE
  always_ff @(posedge clk) begin
    if (burst_push) begin
      length_q[write_q] <= burst_len;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_q <= 3'd0;
      read_q <= 3'd0;
      count_q <= 4'd0;
    end else begin
      if (burst_push) begin
        write_q <= write_q + 3'd1;
      end
      if (finish) begin
        read_q <= read_q + 3'd1;
      end
      if (burst_push & !finish) begin
        count_q <= count_q + 4'd1;
      end else if (finish & !burst_push) begin
        count_q <= count_q - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      addressed_q <= 4'd0;
    end else if (address_done & !finish) begin
      addressed_q <= addressed_q + 4'd1;
    end else if (finish & !address_done) begin
      addressed_q <= addressed_q - 4'd1;
    end
  end

  // BEATS
  assign started = addressed_q != 4'd0;
  assign head_len = length_q[read_q];
  assign beat_last = beat_q == head_len;
  assign take = started & !stage_busy & (data_valid | flush);
  assign finish = take & beat_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_q <= 4'd0;
    end else if (finish) begin
      beat_q <= 4'd0;
    end else if (take) begin
      beat_q <= beat_q + 4'd1;
    end
  end

  assign data_pop = take & !flush;
  assign beat_valid = take;
  assign beat_word = {beat_last, flush ? 144'd0 : data_word};

endmodule
