// Read engine that cuts fabric read requests into AXI4 bursts and tracks them per ID.
module rbit_read_engine (
  input  logic        bus_clk,
  input  logic        bus_rst,
  input  logic        bus_rst_n_async,
  input  logic        fabric_down,
  input  logic        scan_en,

  input  logic        rreq_valid,
  input  logic [41:0] rreq_data,
  output logic        rreq_pop,

  output logic        m_axi_arvalid,
  input  logic        m_axi_arready,
  output logic [3:0]  m_axi_arid,
  output logic [31:4] m_axi_araddr,
  output logic [3:0]  m_axi_arlen,
  output logic [2:0]  m_axi_arprot,

  input  logic        beat_valid,     // response loop cycle 1
  input  logic [3:0]  beat_id,
  input  logic        beat_last,
  output logic [6:0]  beat_slot,
  output logic        request_last,   // response loop cycle 2

  input  logic        slot_drained,
  output logic [6:0]  tail_slot,
  output logic        flush,

  output logic        rd_busy,
  output logic        rd_drain
);

  // REQUEST REGISTER

  logic        request_valid_q;
  logic [27:0] request_addr_q;
  logic [10:0] request_beats_q;   // beats left minus one
  logic [2:0]  request_prot_q;
  logic [7:0]  request_seq_q;
  logic [3:0]  page_room_q;       // beats to the 4 KB boundary minus one, at most 15
  logic        split_last_q;      // next burst ends the request

  logic        burst_skid_valid_q;
  logic        split_fire;
  logic [3:0]  split_len;
  logic [27:0] request_addr_next;
  logic [10:0] request_beats_next;
  logic [3:0]  page_room_next;
  logic        request_load;
  logic        request_clock;

  assign split_len = split_last_q ? request_beats_q[3:0] : page_room_q;

  assign split_fire = request_valid_q && !burst_skid_valid_q && !flush;

  assign rreq_pop = rreq_valid && !flush && (!request_valid_q || (split_fire && split_last_q));

  assign request_load = rreq_pop || split_fire;

  always_ff @(posedge bus_clk) begin
    if (bus_rst) begin
      request_valid_q <= 1'b0;
    end else if (flush) begin
      request_valid_q <= 1'b0;
    end else if (rreq_pop) begin
      request_valid_q <= 1'b1;
    end else if (split_fire && split_last_q) begin
      request_valid_q <= 1'b0;
    end
  end

  // Next burst cut at 16 beats and at the 4 KB boundary, decided a cycle ahead to keep rreq_pop short
  always_comb begin
    if (rreq_pop) begin
      request_addr_next  = rreq_data[27:0];
      request_beats_next = rreq_data[38:28];
    end else begin
      request_addr_next  = request_addr_q + {24'd0, split_len} + 28'd1;
      request_beats_next = request_beats_q - {7'd0, split_len} - 11'd1;
    end
  end

  assign page_room_next = (request_addr_next[7:4] == 4'hf) ? ~request_addr_next[3:0] : 4'hf;

  rbit_clock_gate u_request_gate (
    .clk         (bus_clk),
    .enable      (request_load),
    .test_enable (scan_en),
    .gated_clk   (request_clock)
  );

  always_ff @(posedge request_clock) begin
    request_addr_q  <= request_addr_next;
    request_beats_q <= request_beats_next;
    page_room_q     <= page_room_next;
    split_last_q    <= (request_beats_next[10:4] == 7'd0) && (request_beats_next[3:0] <= page_room_next);
    if (rreq_pop) begin
      request_prot_q <= rreq_data[41:39];
    end
  end

  // Sequence number of the request being cut
  always_ff @(posedge bus_clk) begin
    if (bus_rst) begin
      request_seq_q <= 8'd0;
    end else if (rreq_pop) begin
      request_seq_q <= request_seq_q + 8'd1;
    end
  end

  // BURST REGISTER AND SKID

  localparam int BURST_BITS = 44;

  logic                  burst_valid_q;
  logic [BURST_BITS-1:0] burst_q;
  logic [BURST_BITS-1:0] burst_skid_q;
  logic [BURST_BITS-1:0] burst_new;
  logic                  burst_load;
  logic                  burst_skid_load;
  logic                  burst_clock;
  logic                  burst_skid_clock;
  logic                  alloc;

  logic [27:0] burst_addr;
  logic [3:0]  burst_len;
  logic [2:0]  burst_prot;
  logic        burst_request_last;
  logic [7:0]  burst_seq;

  assign burst_new = {request_seq_q, split_last_q, request_prot_q, split_len, request_addr_q};

  assign burst_addr         = burst_q[27:0];
  assign burst_len          = burst_q[31:28];
  assign burst_prot         = burst_q[34:32];
  assign burst_request_last = burst_q[35];
  assign burst_seq          = burst_q[43:36];

  assign burst_load = !burst_valid_q || alloc;

  assign burst_skid_load = split_fire && !burst_load;

  always_ff @(posedge bus_clk) begin
    if (bus_rst || flush) begin
      burst_valid_q      <= 1'b0;
      burst_skid_valid_q <= 1'b0;
    end else begin
      if (burst_load) begin
        burst_valid_q <= burst_skid_valid_q || split_fire;
      end
      burst_skid_valid_q <= (burst_skid_valid_q && !burst_load) || burst_skid_load;
    end
  end

  rbit_clock_gate u_burst_gate (
    .clk         (bus_clk),
    .enable      (burst_load),
    .test_enable (scan_en),
    .gated_clk   (burst_clock)
  );

  always_ff @(posedge burst_clock) begin
    burst_q <= burst_skid_valid_q ? burst_skid_q : burst_new;
  end

  rbit_clock_gate u_burst_skid_gate (
    .clk         (bus_clk),
    .enable      (burst_skid_load),
    .test_enable (scan_en),
    .gated_clk   (burst_skid_clock)
  );

  always_ff @(posedge burst_skid_clock) begin
    burst_skid_q <= burst_new;
  end

  // ID CHOICE

  logic [2:0]  occupancy_q [16];   // bursts allocated per ID
  logic [15:0] level_0;
  logic [15:0] level_1;
  logic [15:0] level_2;
  logic [15:0] level_3;
  logic [15:0] candidates;
  logic        lower_taken;
  logic [15:0] choice;
  logic [3:0]  choice_id;
  logic        id_free;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      level_0[i] = (occupancy_q[i] == 3'd0);
      level_1[i] = (occupancy_q[i] == 3'd1);
      level_2[i] = (occupancy_q[i] == 3'd2);
      level_3[i] = (occupancy_q[i] == 3'd3);
    end
  end

  // Fewest bursts first, then the lowest ID
  always_comb begin
    if (|level_0) begin
      candidates = level_0;
    end else if (|level_1) begin
      candidates = level_1;
    end else if (|level_2) begin
      candidates = level_2;
    end else begin
      candidates = level_3;
    end
  end

  assign id_free = |candidates;

  always_comb begin
    lower_taken = 1'b0;
    for (int i = 0; i < 16; i++) begin
      choice[i]   = candidates[i] && !lower_taken;
      lower_taken = lower_taken || candidates[i];
    end
  end

  always_comb begin
    choice_id = 4'd0;
    for (int i = 0; i < 16; i++) begin
      if (choice[i]) begin
        choice_id = choice_id | i[3:0];
      end
    end
  end

  // ALLOCATION

  logic       ar_valid_q;
  logic       ar_skid_valid_q;
  logic [6:0] tail_slot_q;
  logic [7:0] free_slots_q;
  logic [6:0] bursts_q;
  logic       slots_free;

  assign slots_free = (free_slots_q > {4'd0, burst_len});

  assign alloc = burst_valid_q && id_free && slots_free && !ar_skid_valid_q && !flush;

  assign tail_slot = tail_slot_q;

  // Reorder buffer run in issue order
  always_ff @(posedge bus_clk) begin
    if (bus_rst) begin
      tail_slot_q <= 7'd0;
    end else if (alloc) begin
      tail_slot_q <= tail_slot_q + {3'd0, burst_len} + 7'd1;
    end
  end

  always_ff @(posedge bus_clk) begin
    if (bus_rst || flush) begin
      free_slots_q <= 8'd128;
    end else if (alloc) begin
      free_slots_q <= free_slots_q + {7'd0, slot_drained} - {4'd0, burst_len} - 8'd1;
    end else begin
      free_slots_q <= free_slots_q + {7'd0, slot_drained};
    end
  end

  // PER-ID QUEUES

  // Entry j of queue i holds the base slot of burst tag {i, j}
  logic [6:0]  queue_base_q [16][4];
  logic [1:0]  queue_head_q [16];
  logic [1:0]  queue_tail_q [16];
  logic [3:0]  beat_count_q [16];
  logic [15:0] push;
  logic [15:0] retire;
  logic [15:0] cancel;
  logic [15:0] beat_hit;
  logic [6:0]  head_base [16];
  logic [1:0]  choice_tail;
  logic [3:0]  ar_skid_id;
  logic        cancel_skid;
  logic        retire_any;

  // A burst in the skid register was never offered, so a fabric reset withdraws it
  assign cancel_skid = flush && ar_skid_valid_q;

  assign retire_any = beat_valid && beat_last;

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      push[i]     = alloc && choice[i];
      beat_hit[i] = beat_valid && (beat_id == i[3:0]);
      retire[i]   = retire_any && (beat_id == i[3:0]);
      cancel[i]   = cancel_skid && (ar_skid_id == i[3:0]);
      head_base[i] = queue_base_q[i][queue_head_q[i]];
    end
  end

  always_comb begin
    choice_tail = 2'd0;
    for (int i = 0; i < 16; i++) begin
      if (choice[i]) begin
        choice_tail = choice_tail | queue_tail_q[i];
      end
    end
  end

  always_ff @(posedge bus_clk) begin
    for (int i = 0; i < 16; i++) begin
      if (bus_rst) begin
        occupancy_q[i]  <= 3'd0;
        queue_head_q[i] <= 2'd0;
        queue_tail_q[i] <= 2'd0;
        beat_count_q[i] <= 4'd0;
      end else begin
        case ({push[i], retire[i], cancel[i]})
          3'b100: occupancy_q[i] <= occupancy_q[i] + 3'd1;
          3'b010: occupancy_q[i] <= occupancy_q[i] - 3'd1;
          3'b001: occupancy_q[i] <= occupancy_q[i] - 3'd1;
          3'b011: occupancy_q[i] <= occupancy_q[i] - 3'd2;
          default: occupancy_q[i] <= occupancy_q[i];
        endcase
        if (push[i]) begin
          queue_tail_q[i] <= queue_tail_q[i] + 2'd1;
        end else if (cancel[i]) begin
          queue_tail_q[i] <= queue_tail_q[i] - 2'd1;
        end
        if (retire[i]) begin
          queue_head_q[i] <= queue_head_q[i] + 2'd1;
        end
        if (retire[i]) begin
          beat_count_q[i] <= 4'd0;
        end else if (beat_hit[i]) begin
          beat_count_q[i] <= beat_count_q[i] + 4'd1;
        end
      end
    end
  end

  always_ff @(posedge bus_clk) begin
    for (int i = 0; i < 16; i++) begin
      for (int j = 0; j < 4; j++) begin
        if (push[i] && (queue_tail_q[i] == j[1:0])) begin
          queue_base_q[i][j] <= tail_slot_q;
        end
      end
    end
  end

  // Slot of the arriving beat
  assign beat_slot = head_base[beat_id] + {3'd0, beat_count_q[beat_id]};

  // Bursts allocated and not yet retired
  always_ff @(posedge bus_clk) begin
    if (bus_rst) begin
      bursts_q <= 7'd0;
    end else begin
      case ({alloc, retire_any, cancel_skid})
        3'b100: bursts_q <= bursts_q + 7'd1;
        3'b010: bursts_q <= bursts_q - 7'd1;
        3'b001: bursts_q <= bursts_q - 7'd1;
        3'b011: bursts_q <= bursts_q - 7'd2;
        default: bursts_q <= bursts_q;
      endcase
    end
  end

  // REQUEST TABLE

  logic        table_write_q;
  logic [5:0]  table_write_addr_q;
  logic [36:0] table_write_data_q;
  logic        table_clock;
  logic [63:0] table_read_data;

  always_ff @(posedge bus_clk) begin
    if (bus_rst) begin
      table_write_q <= 1'b0;
    end else begin
      table_write_q <= alloc;
    end
  end

  rbit_clock_gate u_table_gate (
    .clk         (bus_clk),
    .enable      (alloc),
    .test_enable (scan_en),
    .gated_clk   (table_clock)
  );

  always_ff @(posedge table_clock) begin
    table_write_addr_q <= {choice_id, choice_tail};
    table_write_data_q <= {burst_seq, burst_addr, burst_request_last};
  end

  // Read at the RLAST beat, so the flag is ready in cycle 2
  rbit_rf_64x64 u_request_table (
    .wr_clk  (bus_clk),
    .wr_en   (table_write_q),
    .wr_addr (table_write_addr_q),
    .wr_data ({27'd0, table_write_data_q}),
    .rd_clk  (bus_clk),
    .rd_en   (retire_any),
    .rd_addr ({beat_id, queue_head_q[beat_id]}),
    .rd_data (table_read_data)
  );

  assign request_last = table_read_data[0];

  // AR REGISTER AND SKID

  localparam int AR_BITS = 39;

  logic [AR_BITS-1:0] ar_q;
  logic [AR_BITS-1:0] ar_skid_q;
  logic [AR_BITS-1:0] ar_new;
  logic               ar_load;
  logic               ar_data_load;
  logic               ar_skid_load;
  logic               ar_clock;
  logic               ar_skid_clock;

  assign ar_new = {burst_prot, burst_len, burst_addr, choice_id};

  assign ar_skid_id = ar_skid_q[3:0];

  // ARREADY drives these enables directly
  assign ar_load = !ar_valid_q || m_axi_arready;

  assign ar_data_load = ar_load && (ar_skid_valid_q || alloc);

  assign ar_skid_load = alloc && !ar_load;

  always_ff @(posedge bus_clk) begin
    if (bus_rst) begin
      ar_valid_q      <= 1'b0;
      ar_skid_valid_q <= 1'b0;
    end else begin
      if (ar_load) begin
        ar_valid_q <= (ar_skid_valid_q && !flush) || alloc;
      end
      ar_skid_valid_q <= ((ar_skid_valid_q && !ar_load) || ar_skid_load) && !flush;
    end
  end

  rbit_clock_gate u_ar_gate (
    .clk         (bus_clk),
    .enable      (ar_data_load),
    .test_enable (scan_en),
    .gated_clk   (ar_clock)
  );

  always_ff @(posedge ar_clock) begin
    ar_q <= ar_skid_valid_q ? ar_skid_q : ar_new;
  end

  rbit_clock_gate u_ar_skid_gate (
    .clk         (bus_clk),
    .enable      (ar_skid_load),
    .test_enable (scan_en),
    .gated_clk   (ar_skid_clock)
  );

  always_ff @(posedge ar_skid_clock) begin
    ar_skid_q <= ar_new;
  end

  assign m_axi_arvalid = ar_valid_q && bus_rst_n_async;
  assign m_axi_arid    = ar_q[3:0];
  assign m_axi_araddr  = ar_q[31:4];
  assign m_axi_arlen   = ar_q[35:32];
  assign m_axi_arprot  = ar_q[38:36];

  // DRAIN AND STATUS

  logic drain_q;
  logic busy_q;

  // Every burst issued before a fabric reset completes before the next AR
  always_ff @(posedge bus_clk) begin
    if (bus_rst) begin
      drain_q <= 1'b0;
    end else begin
      drain_q <= (fabric_down || drain_q) && (bursts_q != 7'd0);
    end
  end

  assign flush = fabric_down || drain_q;

  always_ff @(posedge bus_clk) begin
    if (bus_rst) begin
      busy_q <= 1'b0;
    end else begin
      busy_q <= (bursts_q > ({6'd0, ar_valid_q} + {6'd0, ar_skid_valid_q}));
    end
  end

  assign rd_busy  = busy_q;
  assign rd_drain = drain_q;

  // ASSERTIONS

  always @(posedge bus_clk) begin
    if (!bus_rst) begin
      assert (!(retire_any && table_write_q && (table_write_addr_q == {beat_id, queue_head_q[beat_id]})));
      assert (!(beat_valid && (occupancy_q[beat_id] == 3'd0)));
      assert (!(alloc && (occupancy_q[choice_id] == 3'd4)));
      assert (free_slots_q <= 8'd128);
    end
  end

endmodule
