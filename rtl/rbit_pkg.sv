// Sizes of the fabric edge shared by the edge, the registers and the top.
package rbit_pkg;

  // LANES
  localparam int LANE_WIDTH = 8;
  localparam int LANE_POSITIONS = 8;
  localparam int IN_LANES = 56;
  localparam int OUT_LANES = 41;
  localparam int IN_BITS = IN_LANES * LANE_WIDTH;
  localparam int OUT_BITS = OUT_LANES * LANE_WIDTH;

  // Stored bits of one MAP field, enough for 0 to LANE_POSITIONS - 1
  localparam int MAP_BITS = (LANE_POSITIONS > 8) ? 4 : (LANE_POSITIONS > 4) ? 3 : 2;

  // REGISTER WORDS
  localparam int FIELDS_PER_WORD = 8;
  localparam int MAP_IN_WORDS = (IN_LANES + FIELDS_PER_WORD - 1) / FIELDS_PER_WORD;
  localparam int MAP_OUT_WORDS = (OUT_LANES + FIELDS_PER_WORD - 1) / FIELDS_PER_WORD;
  localparam int INV_IN_WORDS = (IN_BITS + 31) / 32;
  localparam int INV_OUT_WORDS = (OUT_BITS + 31) / 32;

endpackage
