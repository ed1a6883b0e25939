// ============================================================================
// vsu_pkg.sv
// Operation descriptor and shared constants
// ============================================================================

package vsu_pkg;

  // --------------------------------------------------------------------------
  // Sizes
  // --------------------------------------------------------------------------

  localparam int TILES     = 8;

  // Lanes of every tile in this build, 8 unless VSU_LANES_PER_TILE is set
`ifdef VSU_LANES_PER_TILE
  localparam int TILE_LANES = `VSU_LANES_PER_TILE;
`else
  localparam int TILE_LANES = 8;
`endif
  localparam int MAX_WAIT  = 5;
  localparam int CTL_WIDTH = 109;

  // --------------------------------------------------------------------------
  // Descriptor
  // --------------------------------------------------------------------------

  // Byte bounds count bytes of a lane's stream. The pair for each bound gives
  // the value for destination lanes at or above the lane field and below it.
  typedef struct packed {
    logic       up;             // funnel with the previous word
    logic       east;           // ring direction
    logic       seg_up;
    logic       seg_down;
    logic [1:0] sew;            // log2 of the element size in bytes
    logic [5:0] lanes;          // inter-lane shift s
    logic [2:0] hop_base;       // d div LANES_PER_TILE
    logic [2:0] rotate;         // d mod LANES_PER_TILE
    logic [2:0] pace;           // beat spacing minus one
    logic       lead;           // carry lanes launch one beat early
    logic [6:0] beats;          // source beats of the group
    logic [6:0] words;          // word displacement q
    logic [3:0] shift_plain;    // funnel offset, other lanes
    logic [3:0] shift_carry;    // funnel offset, carry lanes
    logic [5:0] lo_lane;
    logic [9:0] lo_bytes;
    logic [9:0] lo_bytes_next;
    logic [5:0] hi_lane;
    logic [9:0] hi_bytes;
    logic [9:0] hi_bytes_next;
    logic [5:0] seg_mask;       // segment size minus one
    logic [6:0] seg_limit;      // first element offset that is hit
  } desc_t;

  // --------------------------------------------------------------------------
  // Helpers
  // --------------------------------------------------------------------------

  function automatic int log2_of(input int value);
    int result;
    result = 0;
    while ((1 << result) < value) begin
      result = result + 1;
    end
    return result;
  endfunction

endpackage
