// AHB-Lite slave with the pin map, inversion, interrupt enable, control and status registers.
module rbit_ahb_regs
  import rbit_pkg::*;
(
  input  logic                          fabric_clk,
  input  logic                          ahb_hresetn,
  input  logic                          scan_en,

  input  logic                          ahb_hsel,
  input  logic [11:0]                   ahb_haddr,
  input  logic [1:0]                    ahb_htrans,
  input  logic                          ahb_hwrite,
  input  logic [2:0]                    ahb_hsize,
  input  logic [31:0]                   ahb_hwdata,
  input  logic                          ahb_hready,
  output logic                          ahb_hreadyout,
  output logic                          ahb_hresp,
  output logic [31:0]                   ahb_hrdata,

  output logic                          edge_en,
  output logic                          edge_en_next,   // edge_en after the next fabric_clk edge
  output logic [31:0]                   irq_enable,
  output logic [IN_LANES*MAP_BITS-1:0]  map_in,
  output logic [OUT_LANES*MAP_BITS-1:0] map_out,
  output logic [IN_BITS-1:0]            inv_in,
  output logic [OUT_BITS-1:0]           inv_out,

  input  logic [31:0]                   irq_raw,
  input  logic                          brst_ack,
  input  logic                          bus_down,
  input  logic                          bus_live,
  input  logic                          rd_error,
  input  logic                          wr_error,
  input  logic                          irq_any,
  input  logic                          rd_busy,
  input  logic                          wr_busy,
  input  logic                          drain,
  output logic [7:0]                    status
);

  // REGISTER MAP

  localparam logic [31:0] ID_VALUE = 32'h52424954;

  localparam logic [9:0] ID_INDEX = 10'h000;
  localparam logic [9:0] CTRL_INDEX = 10'h001;
  localparam logic [9:0] STATUS_INDEX = 10'h002;
  localparam logic [9:0] IRQ_ENABLE_INDEX = 10'h003;
  localparam logic [9:0] IRQ_RAW_INDEX = 10'h004;

  // Each table starts on a 16-word boundary and holds at most 16 words
  localparam logic [5:0] MAP_IN_REGION = 6'h04;
  localparam logic [5:0] MAP_OUT_REGION = 6'h05;
  localparam logic [5:0] INV_IN_REGION = 6'h08;
  localparam logic [5:0] INV_OUT_REGION = 6'h0A;

  function automatic logic in_table(input logic [9:0] index, input logic [5:0] region, input int words);
    in_table = (index[9:4] == region) && (int'(index[3:0]) < words);
  endfunction

  function automatic logic in_pin_tables(input logic [9:0] index);
    in_pin_tables = in_table(index, MAP_IN_REGION, MAP_IN_WORDS)
                  | in_table(index, MAP_OUT_REGION, MAP_OUT_WORDS)
                  | in_table(index, INV_IN_REGION, INV_IN_WORDS)
                  | in_table(index, INV_OUT_REGION, INV_OUT_WORDS);
  endfunction

  // ADDRESS PHASE

  logic        read_wait_q;     // read held one cycle behind a write data phase
  logic        error_wait_q;    // first cycle of an ERROR response
  logic [9:0]  read_index_q;
  logic        data_write_q;    // data phase of an accepted write
  logic [9:0]  data_index_q;
  logic        commit_q;        // hwdata_q goes into its register at the next edge
  logic [9:0]  commit_index_q;
  logic [31:0] hwdata_q;
  logic        hreadyout_q;
  logic        hresp_q;
  logic [31:0] hrdata_q;
  logic        edge_en_q;

  logic       taken;
  logic       accept;
  logic [9:0] address_index;
  logic       address_mapped;
  logic       edge_en_now;
  logic       address_error;
  logic       accept_error;
  logic       accept_write;
  logic       accept_read;
  logic       read_stall;

  assign taken = ahb_hsel & ahb_hready & ahb_htrans[1];
  assign accept = taken & !read_wait_q & !error_wait_q;
  assign address_index = ahb_haddr[11:2];

  assign address_mapped = (address_index <= IRQ_RAW_INDEX) | in_pin_tables(address_index);

  // EDGE_EN after every earlier write, including the one whose data is on HWDATA now
  assign edge_en_now = (data_write_q && (data_index_q == CTRL_INDEX)) ? ahb_hwdata[0]
                     : (commit_q && (commit_index_q == CTRL_INDEX)) ? hwdata_q[0]
                     : edge_en_q;

  assign address_error = (ahb_hsize != 3'd2)
                       | (ahb_haddr[1:0] != 2'd0)
                       | !address_mapped
                       | (ahb_hwrite & edge_en_now & in_pin_tables(address_index));

  assign accept_error = accept & address_error;
  assign accept_write = accept & !address_error & ahb_hwrite;
  assign accept_read = accept & !address_error & !ahb_hwrite;

  // The write data is not captured until the end of this cycle, so the read waits one cycle
  assign read_stall = accept_read & data_write_q;

  // RESPONSE

  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      error_wait_q <= 1'b0;
      read_wait_q <= 1'b0;
      hreadyout_q <= 1'b1;
      hresp_q <= 1'b0;
      data_write_q <= 1'b0;
      commit_q <= 1'b0;
    end else begin
      error_wait_q <= accept_error;
      read_wait_q <= read_stall;
      hreadyout_q <= !(accept_error | read_stall);
      hresp_q <= accept_error | error_wait_q;
      data_write_q <= accept_write;
      commit_q <= data_write_q;
    end
  end

  always_ff @(posedge fabric_clk) begin
    read_index_q <= address_index;
    data_index_q <= address_index;
    commit_index_q <= data_index_q;
    hwdata_q <= ahb_hwdata;
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp = hresp_q;

  // CONTROL AND INTERRUPT ENABLE

  logic        commit_ctrl;
  logic        commit_status;
  logic        commit_irq_enable;
  logic        irq_enable_clk;
  logic [31:0] irq_enable_q;

  assign commit_ctrl = commit_q & (commit_index_q == CTRL_INDEX);
  assign commit_status = commit_q & (commit_index_q == STATUS_INDEX);
  assign commit_irq_enable = commit_q & (commit_index_q == IRQ_ENABLE_INDEX);

  assign edge_en_next = !ahb_hresetn ? 1'b0 : commit_ctrl ? hwdata_q[0] : edge_en_q;

  always_ff @(posedge fabric_clk) begin
    edge_en_q <= edge_en_next;
  end

  rbit_clock_gate u_irq_enable_gate (
    .clk         (fabric_clk),
    .enable      (commit_irq_enable | !ahb_hresetn),
    .test_enable (scan_en),
    .gated_clk   (irq_enable_clk)
  );

  always_ff @(posedge irq_enable_clk) begin
    if (!ahb_hresetn) begin
      irq_enable_q <= '0;
    end else begin
      irq_enable_q <= hwdata_q;
    end
  end

  assign edge_en = edge_en_q;
  assign irq_enable = irq_enable_q;

  // PIN MAP

  logic [MAP_IN_WORDS*32-1:0]  map_in_words;
  logic [MAP_IN_WORDS*32-1:0]  map_in_mask;
  logic [MAP_OUT_WORDS*32-1:0] map_out_words;
  logic [MAP_OUT_WORDS*32-1:0] map_out_mask;

  for (genvar word = 0; word < MAP_IN_WORDS; word++) begin : g_map_in
    logic write_clk;

    rbit_clock_gate u_gate (
      .clk         (fabric_clk),
      .enable      ((commit_q & (commit_index_q == {MAP_IN_REGION, 4'(word)})) | !ahb_hresetn),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    for (genvar field = 0; field < FIELDS_PER_WORD; field++) begin : g_field
      localparam int LANE = word * FIELDS_PER_WORD + field;

      if (LANE < IN_LANES) begin : g_used
        localparam int LOW = (LANE < LANE_POSITIONS / 2) ? 0 : LANE - LANE_POSITIONS / 2;
        localparam int START = (LOW > IN_LANES - LANE_POSITIONS) ? IN_LANES - LANE_POSITIONS : LOW;

        logic [MAP_BITS-1:0] field_q;

        // identity map at reset
        always_ff @(posedge write_clk) begin
          if (!ahb_hresetn) begin
            field_q <= MAP_BITS'(LANE - START);
          end else begin
            field_q <= hwdata_q[4*field +: MAP_BITS];
          end
        end

        assign map_in[LANE*MAP_BITS +: MAP_BITS] = field_q;
        assign map_in_words[word*32 + 4*field +: 4] = 4'(field_q);
        assign map_in_mask[word*32 + 4*field +: 4] = 4'({MAP_BITS{1'b1}});
      end else begin : g_unused
        assign map_in_words[word*32 + 4*field +: 4] = 4'd0;
        assign map_in_mask[word*32 + 4*field +: 4] = 4'd0;
      end
    end
  end

  for (genvar word = 0; word < MAP_OUT_WORDS; word++) begin : g_map_out
    logic write_clk;

    rbit_clock_gate u_gate (
      .clk         (fabric_clk),
      .enable      ((commit_q & (commit_index_q == {MAP_OUT_REGION, 4'(word)})) | !ahb_hresetn),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    for (genvar field = 0; field < FIELDS_PER_WORD; field++) begin : g_field
      localparam int SLOT = word * FIELDS_PER_WORD + field;

      if (SLOT < OUT_LANES) begin : g_used
        localparam int LOW = (SLOT < LANE_POSITIONS / 2) ? 0 : SLOT - LANE_POSITIONS / 2;
        localparam int START = (LOW > OUT_LANES - LANE_POSITIONS) ? OUT_LANES - LANE_POSITIONS : LOW;

        logic [MAP_BITS-1:0] field_q;

        // identity map at reset
        always_ff @(posedge write_clk) begin
          if (!ahb_hresetn) begin
            field_q <= MAP_BITS'(SLOT - START);
          end else begin
            field_q <= hwdata_q[4*field +: MAP_BITS];
          end
        end

        assign map_out[SLOT*MAP_BITS +: MAP_BITS] = field_q;
        assign map_out_words[word*32 + 4*field +: 4] = 4'(field_q);
        assign map_out_mask[word*32 + 4*field +: 4] = 4'({MAP_BITS{1'b1}});
      end else begin : g_unused
        assign map_out_words[word*32 + 4*field +: 4] = 4'd0;
        assign map_out_mask[word*32 + 4*field +: 4] = 4'd0;
      end
    end
  end

  // INVERSION

  logic [INV_IN_WORDS*32-1:0]  inv_in_words;
  logic [INV_IN_WORDS*32-1:0]  inv_in_mask;
  logic [INV_OUT_WORDS*32-1:0] inv_out_words;
  logic [INV_OUT_WORDS*32-1:0] inv_out_mask;

  for (genvar word = 0; word < INV_IN_WORDS; word++) begin : g_inv_in
    localparam int USED = (IN_BITS - 32 * word < 32) ? IN_BITS - 32 * word : 32;

    logic            write_clk;
    logic [USED-1:0] bits_q;

    rbit_clock_gate u_gate (
      .clk         (fabric_clk),
      .enable      ((commit_q & (commit_index_q == {INV_IN_REGION, 4'(word)})) | !ahb_hresetn),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      if (!ahb_hresetn) begin
        bits_q <= '0;
      end else begin
        bits_q <= hwdata_q[USED-1:0];
      end
    end

    assign inv_in[32*word +: USED] = bits_q;
    assign inv_in_words[32*word +: 32] = 32'(bits_q);
    assign inv_in_mask[32*word +: 32] = 32'({USED{1'b1}});
  end

  for (genvar word = 0; word < INV_OUT_WORDS; word++) begin : g_inv_out
    localparam int USED = (OUT_BITS - 32 * word < 32) ? OUT_BITS - 32 * word : 32;

    logic            write_clk;
    logic [USED-1:0] bits_q;

    rbit_clock_gate u_gate (
      .clk         (fabric_clk),
      .enable      ((commit_q & (commit_index_q == {INV_OUT_REGION, 4'(word)})) | !ahb_hresetn),
      .test_enable (scan_en),
      .gated_clk   (write_clk)
    );

    always_ff @(posedge write_clk) begin
      if (!ahb_hresetn) begin
        bits_q <= '0;
      end else begin
        bits_q <= hwdata_q[USED-1:0];
      end
    end

    assign inv_out[32*word +: USED] = bits_q;
    assign inv_out_words[32*word +: 32] = 32'(bits_q);
    assign inv_out_mask[32*word +: 32] = 32'({USED{1'b1}});
  end

  // STATUS

  logic bus_reset_q;
  logic rd_err_q;
  logic wr_err_q;
  logic bus_reset_next;
  logic rd_err_next;
  logic wr_err_next;
  logic bus_reset_clear;

  // Set events win over a clear in the same cycle
  assign bus_reset_clear = bus_live & (brst_ack | (commit_status & hwdata_q[0]));
  assign bus_reset_next = bus_down | (bus_reset_q & !bus_reset_clear);
  assign rd_err_next = rd_error | (rd_err_q & !(commit_status & hwdata_q[1]));
  assign wr_err_next = wr_error | (wr_err_q & !(commit_status & hwdata_q[2]));

  // The AHB-Lite reset must not clear BUS_RESET, and every bus reset sets it, so it has no reset of its own
  always_ff @(posedge fabric_clk) begin
    bus_reset_q <= bus_reset_next;
  end

  always_ff @(posedge fabric_clk) begin
    if (!ahb_hresetn) begin
      rd_err_q <= 1'b0;
      wr_err_q <= 1'b0;
    end else begin
      rd_err_q <= rd_err_next;
      wr_err_q <= wr_err_next;
    end
  end

  assign status = {bus_live, drain, wr_busy, rd_busy, irq_any, wr_err_q, rd_err_q, bus_reset_q};

  // READ DATA

  logic [9:0]  read_index;
  logic [31:0] register_value;
  logic        commit_writable;
  logic [31:0] commit_mask;
  logic        forward;

  assign read_index = read_wait_q ? read_index_q : address_index;

  always_comb begin
    register_value = '0;

    case (read_index)
      ID_INDEX:         register_value = ID_VALUE;
      CTRL_INDEX:       register_value = {31'd0, edge_en_q};
      STATUS_INDEX:     register_value = {24'd0, bus_live, drain, wr_busy, rd_busy, irq_any, wr_err_next, rd_err_next, bus_reset_next};
      IRQ_ENABLE_INDEX: register_value = irq_enable_q;
      IRQ_RAW_INDEX:    register_value = irq_raw;
      default:          register_value = '0;
    endcase

    for (int word = 0; word < MAP_IN_WORDS; word++) begin
      if (read_index == {MAP_IN_REGION, 4'(word)}) begin
        register_value = map_in_words[32*word +: 32];
      end
    end

    for (int word = 0; word < MAP_OUT_WORDS; word++) begin
      if (read_index == {MAP_OUT_REGION, 4'(word)}) begin
        register_value = map_out_words[32*word +: 32];
      end
    end

    for (int word = 0; word < INV_IN_WORDS; word++) begin
      if (read_index == {INV_IN_REGION, 4'(word)}) begin
        register_value = inv_in_words[32*word +: 32];
      end
    end

    for (int word = 0; word < INV_OUT_WORDS; word++) begin
      if (read_index == {INV_OUT_REGION, 4'(word)}) begin
        register_value = inv_out_words[32*word +: 32];
      end
    end
  end

  // Readable bits of the register that takes hwdata_q at this edge
  always_comb begin
    commit_writable = 1'b0;
    commit_mask = '0;

    if (commit_index_q == CTRL_INDEX) begin
      commit_writable = 1'b1;
      commit_mask = 32'd1;
    end

    if (commit_index_q == IRQ_ENABLE_INDEX) begin
      commit_writable = 1'b1;
      commit_mask = '1;
    end

    for (int word = 0; word < MAP_IN_WORDS; word++) begin
      if (commit_index_q == {MAP_IN_REGION, 4'(word)}) begin
        commit_writable = 1'b1;
        commit_mask = map_in_mask[32*word +: 32];
      end
    end

    for (int word = 0; word < MAP_OUT_WORDS; word++) begin
      if (commit_index_q == {MAP_OUT_REGION, 4'(word)}) begin
        commit_writable = 1'b1;
        commit_mask = map_out_mask[32*word +: 32];
      end
    end

    for (int word = 0; word < INV_IN_WORDS; word++) begin
      if (commit_index_q == {INV_IN_REGION, 4'(word)}) begin
        commit_writable = 1'b1;
        commit_mask = inv_in_mask[32*word +: 32];
      end
    end

    for (int word = 0; word < INV_OUT_WORDS; word++) begin
      if (commit_index_q == {INV_OUT_REGION, 4'(word)}) begin
        commit_writable = 1'b1;
        commit_mask = inv_out_mask[32*word +: 32];
      end
    end
  end

  // A register written at this edge is read from hwdata_q
  assign forward = commit_q & commit_writable & (read_index == commit_index_q);

  always_ff @(posedge fabric_clk) begin
    if (forward) begin
      hrdata_q <= hwdata_q & commit_mask;
    end else begin
      hrdata_q <= register_value;
    end
  end

  assign ahb_hrdata = hrdata_q;

endmodule
