// Dual-clock FIFO with Gray pointers, register-file or flop storage and a read prefetch.
module rbit_async_fifo #(
  parameter int WIDTH     = 64,
  parameter int ADDR_BITS = 6,
  parameter int RAM_COUNT = 1,   // register-file wrappers side by side, 0 for flops only
  parameter int RAM_WIDTH = 64   // 46 selects rbit_rf_32x46, 64 selects rbit_rf_64x64
) (
  input  logic                 wr_clk,
  input  logic                 wr_rst,
  input  logic                 wr_peer_rst,   // read side's reset, synchronized to wr_clk
  input  logic                 wr_push,
  input  logic [WIDTH-1:0]     wr_data,
  output logic [ADDR_BITS:0]   wr_free,

  input  logic                 rd_clk,
  input  logic                 rd_rst,
  input  logic                 rd_peer_rst,   // write side's reset, synchronized to rd_clk
  input  logic                 scan_en,
  output logic                 rd_valid,
  output logic [WIDTH-1:0]     rd_data,
  input  logic                 rd_pop
);

  localparam int DEPTH         = 2 ** ADDR_BITS;
  localparam int RAM_SPAN      = RAM_COUNT * RAM_WIDTH;
  localparam int RAM_BITS      = (RAM_SPAN < WIDTH) ? RAM_SPAN : WIDTH;
  localparam int FLOP_BITS     = WIDTH - RAM_BITS;
  localparam int RAM_PORT_BITS = (RAM_SPAN > 0) ? RAM_SPAN : 1;
  localparam int FLOP_SLOT     = (FLOP_BITS > 0) ? FLOP_BITS : 1;

  localparam logic [ADDR_BITS:0] DEPTH_COUNT = (ADDR_BITS + 1)'(DEPTH);

  // Legal storage choices
  initial begin
    assert (RAM_COUNT >= 0 && RAM_COUNT <= 3);
    assert (RAM_COUNT == 0 || (RAM_WIDTH == 64 && ADDR_BITS == 6) ||
            (RAM_WIDTH == 46 && ADDR_BITS == 5 && RAM_COUNT == 1));
  end

  function automatic logic [ADDR_BITS:0] to_gray(input logic [ADDR_BITS:0] value);
    to_gray = value ^ (value >> 1);
  endfunction

  function automatic logic [ADDR_BITS:0] from_gray(input logic [ADDR_BITS:0] value);
    from_gray[ADDR_BITS] = value[ADDR_BITS];
    for (int i = ADDR_BITS - 1; i >= 0; i = i - 1) begin
      from_gray[i] = from_gray[i + 1] ^ value[i];
    end
  endfunction

  logic                 wr_echo;         // read side has seen the write reset
  logic                 wr_flush;
  logic                 wr_clear;
  logic                 wr_write;
  logic [ADDR_BITS:0]   wr_bin_q;
  logic [ADDR_BITS:0]   wr_bin_next;
  logic [ADDR_BITS:0]   wr_gray_q;
  logic [ADDR_BITS:0]   rd_gray_seen;
  logic [ADDR_BITS:0]   rd_bin_seen;
  logic [ADDR_BITS:0]   wr_used;
  logic [ADDR_BITS:0]   wr_used_next;
  logic [ADDR_BITS:0]   wr_free_q;
  logic                 wr_armed_q = 1'b0;   // checks only, armed by the first write reset
  logic                 wr_flush_q = 1'b0;

  logic                 rd_echo;         // write side has seen the read reset
  logic                 rd_flush;
  logic                 rd_clear;
  logic                 rd_read;
  logic                 rd_take;
  logic                 rd_nonempty;
  logic [ADDR_BITS:0]   rd_bin_q;
  logic [ADDR_BITS:0]   rd_bin_next;
  logic [ADDR_BITS:0]   rd_gray_q;
  logic [ADDR_BITS:0]   wr_gray_seen;
  logic                 rd_armed_q = 1'b0;   // checks only, armed by the first read reset
  logic                 rd_flush_q = 1'b0;

  logic                 fetch_q;         // storage output holds a word this cycle
  logic [1:0]           slot_valid_q;
  logic                 head_q;
  logic                 fill_q;
  logic                 slots_reserved;
  logic [1:0]           slot_fill;
  logic [1:0]           slot_take;
  logic                 slot0_clk;
  logic                 slot1_clk;
  logic [WIDTH-1:0]     slot0_q;
  logic [WIDTH-1:0]     slot1_q;

  logic [RAM_PORT_BITS-1:0] ram_write_data;
  logic [RAM_PORT_BITS-1:0] ram_read_data;
  logic [FLOP_SLOT-1:0]     flop_read_q;
  logic [WIDTH-1:0]         storage_data;

  // RESET HANDSHAKE
  // A side in its own reset keeps its Gray pointer until the echo shows that the
  // other side has seen the reset and ignores the pointer. Only then may the
  // pointer jump to zero, because a multi-bit jump read by a live side would
  // show words that were never written. Each side also stays flushed until its
  // echo falls, so an echo always belongs to the current reset.
  rbit_sync u_write_echo_sync (
    .clk (wr_clk),
    .d   (rd_peer_rst),
    .q   (wr_echo)
  );

  rbit_sync u_read_echo_sync (
    .clk (rd_clk),
    .d   (wr_peer_rst),
    .q   (rd_echo)
  );

  assign wr_flush = wr_rst | wr_peer_rst | wr_echo;
  assign wr_clear = wr_peer_rst | wr_echo;
  assign rd_flush = rd_rst | rd_peer_rst | rd_echo;
  assign rd_clear = rd_peer_rst | rd_echo;

  // POINTER CROSSINGS
  rbit_sync #(
    .WIDTH (ADDR_BITS + 1)
  ) u_read_pointer_sync (
    .clk (wr_clk),
    .d   (rd_gray_q),
    .q   (rd_gray_seen)
  );

  rbit_sync #(
    .WIDTH (ADDR_BITS + 1)
  ) u_write_pointer_sync (
    .clk (rd_clk),
    .d   (wr_gray_q),
    .q   (wr_gray_seen)
  );

  // WRITE SIDE
  assign wr_write     = wr_push & !wr_flush;
  assign wr_bin_next  = wr_bin_q + (ADDR_BITS + 1)'(wr_write);
  assign rd_bin_seen  = from_gray(rd_gray_seen);
  assign wr_used      = wr_bin_q - rd_bin_seen;
  assign wr_used_next = wr_bin_next - rd_bin_seen;

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_bin_q  <= '0;
      wr_gray_q <= '0;
    end else begin
      wr_bin_q  <= wr_bin_next;
      wr_gray_q <= to_gray(wr_bin_next);
    end
  end

  always_ff @(posedge wr_clk) begin
    if (wr_flush) begin
      wr_free_q <= '0;
    end else begin
      wr_free_q <= DEPTH_COUNT - wr_used_next;
    end
  end

  assign wr_free = wr_flush ? '0 : wr_free_q;

  // Write side checks
  always_ff @(posedge wr_clk) begin
    wr_armed_q <= wr_armed_q | wr_rst;
    wr_flush_q <= wr_flush;

    if (wr_armed_q && wr_write) begin
      assert (wr_used != DEPTH_COUNT);
    end

    // Resets must outlast the round trip of the echo
    if (wr_armed_q && wr_flush_q && !wr_flush) begin
      assert (wr_bin_q == '0);
    end
  end

  // READ SIDE
  assign rd_nonempty    = rd_gray_q != wr_gray_seen;
  assign rd_valid       = (slot_valid_q != 2'b00) & !rd_flush;
  assign rd_take        = rd_pop & rd_valid;
  assign slots_reserved = (slot_valid_q == 2'b11) | ((slot_valid_q != 2'b00) & fetch_q);
  assign rd_read        = !rd_flush & rd_nonempty & (!slots_reserved | rd_take);
  assign rd_bin_next    = rd_bin_q + (ADDR_BITS + 1)'(rd_read);

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_bin_q  <= '0;
      rd_gray_q <= '0;
    end else begin
      rd_bin_q  <= rd_bin_next;
      rd_gray_q <= to_gray(rd_bin_next);
    end
  end

  // Read side checks
  always_ff @(posedge rd_clk) begin
    rd_armed_q <= rd_armed_q | rd_rst;
    rd_flush_q <= rd_flush;

    // Resets must outlast the round trip of the echo
    if (rd_armed_q && rd_flush_q && !rd_flush) begin
      assert (rd_bin_q == '0);
    end
  end

  // PREFETCH
  // Two slots take the storage output directly. A read is issued only when a slot
  // will be free for its word, so a pop every cycle keeps one word per cycle.
  assign slot_fill = fetch_q ? (fill_q ? 2'b10 : 2'b01) : 2'b00;
  assign slot_take = rd_take ? (head_q ? 2'b10 : 2'b01) : 2'b00;

  always_ff @(posedge rd_clk) begin
    if (rd_flush) begin
      fetch_q      <= 1'b0;
      slot_valid_q <= 2'b00;
      head_q       <= 1'b0;
      fill_q       <= 1'b0;
    end else begin
      fetch_q      <= rd_read;
      slot_valid_q <= (slot_valid_q | slot_fill) & ~slot_take;

      if (fetch_q) begin
        fill_q <= !fill_q;
      end

      if (rd_take) begin
        head_q <= !head_q;
      end
    end
  end

  rbit_clock_gate u_slot0_gate (
    .clk         (rd_clk),
    .enable      (fetch_q & !fill_q),
    .test_enable (scan_en),
    .gated_clk   (slot0_clk)
  );

  rbit_clock_gate u_slot1_gate (
    .clk         (rd_clk),
    .enable      (fetch_q & fill_q),
    .test_enable (scan_en),
    .gated_clk   (slot1_clk)
  );

  always_ff @(posedge slot0_clk) begin
    slot0_q <= storage_data;
  end

  always_ff @(posedge slot1_clk) begin
    slot1_q <= storage_data;
  end

  assign rd_data = head_q ? slot1_q : slot0_q;

  // STORAGE
  // Macro bits past WIDTH are written as zero and never read
  assign ram_write_data = RAM_PORT_BITS'(wr_data);

  if (FLOP_BITS == 0) begin : g_ram_word
    assign storage_data = ram_read_data[WIDTH-1:0];
  end else if (RAM_BITS == 0) begin : g_flop_word
    assign storage_data = flop_read_q;
  end else begin : g_split_word
    assign storage_data = {flop_read_q, ram_read_data[RAM_BITS-1:0]};
  end

  if (RAM_COUNT > 0 && RAM_WIDTH == 46) begin : g_ram_0
    rbit_rf_32x46 u_ram_0 (
      .wr_clk  (wr_clk),
      .wr_en   (wr_write),
      .wr_addr (wr_bin_q[ADDR_BITS-1:0]),
      .wr_data (ram_write_data[45:0]),
      .rd_clk  (rd_clk),
      .rd_en   (rd_read),
      .rd_addr (rd_bin_q[ADDR_BITS-1:0]),
      .rd_data (ram_read_data[45:0])
    );
  end else if (RAM_COUNT > 0) begin : g_ram_0
    rbit_rf_64x64 u_ram_0 (
      .wr_clk  (wr_clk),
      .wr_en   (wr_write),
      .wr_addr (wr_bin_q[ADDR_BITS-1:0]),
      .wr_data (ram_write_data[63:0]),
      .rd_clk  (rd_clk),
      .rd_en   (rd_read),
      .rd_addr (rd_bin_q[ADDR_BITS-1:0]),
      .rd_data (ram_read_data[63:0])
    );
  end else begin : g_no_ram
    assign ram_read_data = '0;
  end

  if (RAM_COUNT > 1) begin : g_ram_1
    rbit_rf_64x64 u_ram_1 (
      .wr_clk  (wr_clk),
      .wr_en   (wr_write),
      .wr_addr (wr_bin_q[ADDR_BITS-1:0]),
      .wr_data (ram_write_data[127:64]),
      .rd_clk  (rd_clk),
      .rd_en   (rd_read),
      .rd_addr (rd_bin_q[ADDR_BITS-1:0]),
      .rd_data (ram_read_data[127:64])
    );
  end

  if (RAM_COUNT > 2) begin : g_ram_2
    rbit_rf_64x64 u_ram_2 (
      .wr_clk  (wr_clk),
      .wr_en   (wr_write),
      .wr_addr (wr_bin_q[ADDR_BITS-1:0]),
      .wr_data (ram_write_data[191:128]),
      .rd_clk  (rd_clk),
      .rd_en   (rd_read),
      .rd_addr (rd_bin_q[ADDR_BITS-1:0]),
      .rd_data (ram_read_data[191:128])
    );
  end

  // Bits beyond the macros
  if (FLOP_BITS > 0) begin : g_flops
    logic [FLOP_BITS-1:0] array_q [DEPTH];

    always_ff @(posedge wr_clk) begin
      if (wr_write) begin
        array_q[wr_bin_q[ADDR_BITS-1:0]] <= FLOP_BITS'(wr_data >> RAM_BITS);
      end
    end

    // Registered on a read like the macro output, so both reach the slots together
    always_ff @(posedge rd_clk) begin
      if (rd_read) begin
        flop_read_q <= array_q[rd_bin_q[ADDR_BITS-1:0]];
      end
    end
  end else begin : g_no_flops
    assign flop_read_q = '0;
  end

endmodule
