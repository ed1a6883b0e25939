// ============================================================================
// vsu_spine.sv
// Broadcast, reset and completion pipelines along the tiles
// ============================================================================

module vsu_spine #(
  parameter int TILES     = 8,
  parameter int CTL_WIDTH = vsu_pkg::CTL_WIDTH,
  parameter int STAGES    = 2
) (
  input  logic                           clk,
  input  logic                           rst_n,

  // Sequencer side
  input  logic                           ctl_valid,
  input  logic [CTL_WIDTH-1:0]           ctl_desc,
  output logic [TILES-1:0]               done_pass,
  output logic [TILES-1:0]               done_lane_error,
  output logic                           core_rst_n,

  // Tile side
  output logic [TILES-1:0]               tile_rst_n,
  output logic [TILES-1:0]               tile_ctl_valid,
  output logic [TILES*CTL_WIDTH-1:0]     tile_ctl_desc,
  input  logic [TILES-1:0]               tile_done_pass,
  input  logic [TILES-1:0]               tile_done_lane_error
);

  // --------------------------------------------------------------------------
  // Per-tile chains
  // --------------------------------------------------------------------------

  // Every tile has its own chain so that the stages can be spread along the
  // row. The reset chains carry no reset of their own: a low input clears them.
  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    logic [STAGES-1:0]                 reset_pipe;
    logic [STAGES-1:0]                 valid_pipe;
    logic [STAGES-1:0][CTL_WIDTH-1:0]  desc_pipe;
    logic [STAGES-1:0]                 done_pipe;
    logic [STAGES-1:0]                 error_pipe;

    always_ff @(posedge clk) begin
      reset_pipe[0] <= rst_n;
      for (int stage = 1; stage < STAGES; stage++) begin
        reset_pipe[stage] <= reset_pipe[stage-1];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid_pipe <= '0;
        desc_pipe  <= '0;
        done_pipe  <= '0;
        error_pipe <= '0;
      end else begin
        valid_pipe[0] <= ctl_valid;
        desc_pipe[0]  <= ctl_desc;
        done_pipe[0]  <= tile_done_pass[tile];
        error_pipe[0] <= tile_done_lane_error[tile];
        for (int stage = 1; stage < STAGES; stage++) begin
          valid_pipe[stage] <= valid_pipe[stage-1];
          desc_pipe[stage]  <= desc_pipe[stage-1];
          done_pipe[stage]  <= done_pipe[stage-1];
          error_pipe[stage] <= error_pipe[stage-1];
        end
      end
    end

    assign tile_rst_n[tile]                          = reset_pipe[STAGES-1];
    assign tile_ctl_valid[tile]                      = valid_pipe[STAGES-1];
    assign tile_ctl_desc[tile*CTL_WIDTH +: CTL_WIDTH] = desc_pipe[STAGES-1];
    assign done_pass[tile]                           = done_pipe[STAGES-1];
    assign done_lane_error[tile]                     = error_pipe[STAGES-1];
  end

  // --------------------------------------------------------------------------
  // Reset of the top's own core logic
  // --------------------------------------------------------------------------

  // Released in the same cycle as the tiles' resets.
  logic [STAGES-1:0] core_reset_pipe;

  always_ff @(posedge clk) begin
    core_reset_pipe[0] <= rst_n;
    for (int stage = 1; stage < STAGES; stage++) begin
      core_reset_pipe[stage] <= core_reset_pipe[stage-1];
    end
  end

  assign core_rst_n = core_reset_pipe[STAGES-1];

endmodule
