// ============================================================================
// vsu_ring_closure.sv
// Link registers closing the ring between tiles 7 and 0
// ============================================================================

module vsu_ring_closure #(
  parameter int LANES_PER_TILE = 8
) (
  // Core clock copies and spine resets of the groups beside each direction
  input  logic                          clk_east,
  input  logic                          clk_west,
  input  logic                          rst_east_n,
  input  logic                          rst_west_n,

  // Eastbound: tile 7 east_tx to tile 0 west_rx
  input  logic [64*LANES_PER_TILE-1:0]  east_in_data,
  input  logic [8*LANES_PER_TILE-1:0]   east_in_be,
  input  logic [4*LANES_PER_TILE-1:0]   east_in_hops,
  input  logic [3*LANES_PER_TILE-1:0]   east_in_wait,
  output logic [64*LANES_PER_TILE-1:0]  east_out_data,
  output logic [8*LANES_PER_TILE-1:0]   east_out_be,
  output logic [4*LANES_PER_TILE-1:0]   east_out_hops,
  output logic [3*LANES_PER_TILE-1:0]   east_out_wait,

  // Westbound: tile 0 west_tx to tile 7 east_rx
  input  logic [64*LANES_PER_TILE-1:0]  west_in_data,
  input  logic [8*LANES_PER_TILE-1:0]   west_in_be,
  input  logic [4*LANES_PER_TILE-1:0]   west_in_hops,
  input  logic [3*LANES_PER_TILE-1:0]   west_in_wait,
  output logic [64*LANES_PER_TILE-1:0]  west_out_data,
  output logic [8*LANES_PER_TILE-1:0]   west_out_be,
  output logic [4*LANES_PER_TILE-1:0]   west_out_hops,
  output logic [3*LANES_PER_TILE-1:0]   west_out_wait
);

  // --------------------------------------------------------------------------
  // Resets
  // --------------------------------------------------------------------------

  // Each direction registers its group's spine reset beside its stage, so
  // that the closure is released in the same cycle as the tiles. Only the hop
  // codes are reset, because a slot with a zero hop code is empty and its
  // other fields are never read.
  logic east_reset_n;
  logic west_reset_n;

  always_ff @(posedge clk_east) begin
    east_reset_n <= rst_east_n;
  end

  always_ff @(posedge clk_west) begin
    west_reset_n <= rst_west_n;
  end

  // --------------------------------------------------------------------------
  // Eastbound
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_east) begin
    if (!east_reset_n) begin
      east_out_hops <= '0;
    end else begin
      east_out_hops <= east_in_hops;
    end
  end

  always_ff @(posedge clk_east) begin
    east_out_data <= east_in_data;
    east_out_be   <= east_in_be;
    east_out_wait <= east_in_wait;
  end

  // --------------------------------------------------------------------------
  // Westbound
  // --------------------------------------------------------------------------

  always_ff @(posedge clk_west) begin
    if (!west_reset_n) begin
      west_out_hops <= '0;
    end else begin
      west_out_hops <= west_in_hops;
    end
  end

  always_ff @(posedge clk_west) begin
    west_out_data <= west_in_data;
    west_out_be   <= west_in_be;
    west_out_wait <= west_in_wait;
  end

endmodule
