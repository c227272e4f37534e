// Fabric edge pipelines with pin flops, inversion and lane pin muxes.
module rbit_edge
  import rbit_pkg::*;
#(
  parameter int ACK_BIT = 32    // logical inbound bit of BRST_ACK
)
(
  input  logic                          fabric_clk,
  input  logic                          edge_rst,
  input  logic                          force_n,    // fabric reset, asserted asynchronously
  input  logic [IN_BITS-1:0]            fabric_in,
  output logic [OUT_BITS-1:0]           fabric_out,
  input  logic [IN_LANES*MAP_BITS-1:0]  map_in,
  input  logic [OUT_LANES*MAP_BITS-1:0] map_out,
  input  logic [IN_BITS-1:0]            inv_in,
  input  logic [OUT_BITS-1:0]           inv_out,
  output logic [IN_BITS-1:0]            lin,
  input  logic [OUT_BITS-1:0]           lout,
  output logic                          brst_ack
);

  // INBOUND

  logic [IN_BITS-1:0] in_pin_q;
  logic [IN_BITS-1:0] in_logical;
  logic [IN_BITS-1:0] lin_next;
  logic [IN_BITS-1:0] lin_q;

  // Each pin flop holds its own inversion bit in reset, so that an inverted
  // VALID pin reads as logical 0 in the first cycle after release.
  always_ff @(posedge fabric_clk) begin
    if (edge_rst) begin
      in_pin_q <= inv_in;
    end else begin
      in_pin_q <= fabric_in;
    end
  end

  assign in_logical = in_pin_q ^ inv_in;

  for (genvar lane = 0; lane < IN_LANES; lane++) begin : g_in_lane
    // first slot of the window
    localparam int LOW = (lane < LANE_POSITIONS / 2) ? 0 : lane - LANE_POSITIONS / 2;
    localparam int START = (LOW > IN_LANES - LANE_POSITIONS) ? IN_LANES - LANE_POSITIONS : LOW;

    logic [LANE_POSITIONS-1:0] select;
    logic [LANE_WIDTH-1:0]     picked;

    // one-hot select, decoded once per lane and cleared in reset
    for (genvar position = 0; position < LANE_POSITIONS; position++) begin : g_select
      assign select[position] = (map_in[lane*MAP_BITS +: MAP_BITS] == MAP_BITS'(position)) & !edge_rst;
    end

    always_comb begin
      picked = '0;
      for (int position = 0; position < LANE_POSITIONS; position++) begin
        picked = picked | ({LANE_WIDTH{select[position]}} & in_logical[(START+position)*LANE_WIDTH +: LANE_WIDTH]);
      end
    end

    assign lin_next[lane*LANE_WIDTH +: LANE_WIDTH] = picked;
  end

  always_ff @(posedge fabric_clk) begin
    lin_q <= lin_next;
  end

  assign lin = lin_q;

  // BRST_ACK is read in every cycle, edge_rst included, through MAP_IN and INV_IN as they
  // stand, with the latency of lin: its own pin flops and select are never cleared
  localparam int ACK_LANE = ACK_BIT / LANE_WIDTH;
  localparam int ACK_OFFSET = ACK_BIT % LANE_WIDTH;
  localparam int ACK_LOW = (ACK_LANE < LANE_POSITIONS / 2) ? 0 : ACK_LANE - LANE_POSITIONS / 2;
  localparam int ACK_START = (ACK_LOW > IN_LANES - LANE_POSITIONS) ? IN_LANES - LANE_POSITIONS : ACK_LOW;

  logic [LANE_POSITIONS-1:0] ack_pin_q;
  logic                      ack_next;
  logic                      ack_q;

  always_ff @(posedge fabric_clk) begin
    for (int position = 0; position < LANE_POSITIONS; position++) begin
      ack_pin_q[position] <= fabric_in[(ACK_START+position)*LANE_WIDTH + ACK_OFFSET];
    end
  end

  always_comb begin
    ack_next = 1'b0;
    for (int position = 0; position < LANE_POSITIONS; position++) begin
      ack_next = ack_next | ((map_in[ACK_LANE*MAP_BITS +: MAP_BITS] == MAP_BITS'(position))
                             & (ack_pin_q[position] ^ inv_in[(ACK_START+position)*LANE_WIDTH + ACK_OFFSET]));
    end
  end

  always_ff @(posedge fabric_clk) begin
    ack_q <= ack_next;
  end

  assign brst_ack = ack_q;

  // OUTBOUND

  logic [OUT_BITS-1:0] lout_q;
  logic [OUT_BITS-1:0] out_pin_next;
  logic [OUT_BITS-1:0] out_pin_q;

  // lout is 0 in every cycle of edge_rst, so this flop needs no reset of its own
  always_ff @(posedge fabric_clk) begin
    lout_q <= lout;
  end

  for (genvar slot = 0; slot < OUT_LANES; slot++) begin : g_out_slot
    // first lane of the window
    localparam int LOW = (slot < LANE_POSITIONS / 2) ? 0 : slot - LANE_POSITIONS / 2;
    localparam int START = (LOW > OUT_LANES - LANE_POSITIONS) ? OUT_LANES - LANE_POSITIONS : LOW;

    logic [LANE_POSITIONS-1:0] select;
    logic [LANE_WIDTH-1:0]     picked;

    // one-hot select, decoded once per slot and cleared in reset
    for (genvar position = 0; position < LANE_POSITIONS; position++) begin : g_select
      assign select[position] = (map_out[slot*MAP_BITS +: MAP_BITS] == MAP_BITS'(position)) & !edge_rst;
    end

    always_comb begin
      picked = '0;
      for (int position = 0; position < LANE_POSITIONS; position++) begin
        picked = picked | ({LANE_WIDTH{select[position]}} & lout_q[(START+position)*LANE_WIDTH +: LANE_WIDTH]);
      end
    end

    assign out_pin_next[slot*LANE_WIDTH +: LANE_WIDTH] = picked;
  end

  always_ff @(posedge fabric_clk) begin
    out_pin_q <= out_pin_next;
  end

  // The fabric reset forces logical 0 on every pin without waiting for a clock edge
  assign fabric_out = (out_pin_q & {OUT_BITS{force_n}}) ^ inv_out;

endmodule
