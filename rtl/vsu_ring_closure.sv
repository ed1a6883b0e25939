// ============================================================================
// vsu_ring_closure.sv
// Link registers closing the ring between tiles 7 and 0
// ============================================================================

module vsu_ring_closure #(
  parameter int LANES_PER_TILE = 8,
  parameter int RESET_STAGES   = 3
) (
  input  logic                          clk,
  input  logic                          rst_n,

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

  // Each direction has its own reset pipeline, released with the tiles, so
  // that the reset reaches the closure registers one stage a cycle. Only the
  // hop codes are reset, because a slot with a zero hop code is empty and
  // its other fields are never read.
  logic [RESET_STAGES-1:0] east_reset_pipe;
  logic [RESET_STAGES-1:0] west_reset_pipe;

  always_ff @(posedge clk) begin
    east_reset_pipe[0] <= rst_n;
    west_reset_pipe[0] <= rst_n;
    for (int stage = 1; stage < RESET_STAGES; stage++) begin
      east_reset_pipe[stage] <= east_reset_pipe[stage-1];
      west_reset_pipe[stage] <= west_reset_pipe[stage-1];
    end
  end

  // --------------------------------------------------------------------------
  // Eastbound
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!east_reset_pipe[RESET_STAGES-1]) begin
      east_out_hops <= '0;
    end else begin
      east_out_hops <= east_in_hops;
    end
  end

  always_ff @(posedge clk) begin
    east_out_data <= east_in_data;
    east_out_be   <= east_in_be;
    east_out_wait <= east_in_wait;
  end

  // --------------------------------------------------------------------------
  // Westbound
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!west_reset_pipe[RESET_STAGES-1]) begin
      west_out_hops <= '0;
    end else begin
      west_out_hops <= west_in_hops;
    end
  end

  always_ff @(posedge clk) begin
    west_out_data <= west_in_data;
    west_out_be   <= west_in_be;
    west_out_wait <= west_in_wait;
  end

endmodule
