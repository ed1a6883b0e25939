// ============================================================================
// vsu_spine.sv
// Broadcast, reset and completion pipelines along the tiles
// ============================================================================

module vsu_spine #(
  parameter int TILES     = 8,
  parameter int GROUPS    = 4,
  parameter int CTL_WIDTH = vsu_pkg::CTL_WIDTH,
  parameter int STAGES    = 3
) (
  input  logic                           clk,
  input  logic [GROUPS-1:0]              group_clk,
  input  logic                           rst_n,

  // Sequencer side
  input  logic                           ctl_valid,
  input  logic [CTL_WIDTH-1:0]           ctl_desc,
  output logic [TILES-1:0]               done_pass,
  output logic [TILES-1:0]               done_lane_error,
  output logic                           core_rst_n,
  output logic                           core_early_rst_n,
  output logic [GROUPS-1:0]              group_rst_n,

  // Tile side
  output logic [TILES-1:0]               tile_rst_n,
  output logic [TILES-1:0]               tile_ctl_valid,
  output logic [TILES*CTL_WIDTH-1:0]     tile_ctl_desc,
  input  logic [TILES-1:0]               tile_done_pass,
  input  logic [TILES-1:0]               tile_done_lane_error
);

  localparam int GROUP_STAGES = STAGES - 1;
  localparam int GROUP_TILES  = TILES / GROUPS;

  // --------------------------------------------------------------------------
  // Group chains
  // --------------------------------------------------------------------------

  // The first STAGES - 1 stages are shared by the tiles of a group and are
  // spread along the row towards it. Each stage has a reset register of its
  // own beside it, so that the reset tree follows the spine one stage a cycle
  // and no register sees a reset wire longer than one stage. Only the valids
  // are reset; a descriptor is read only with its valid. Every register of a
  // group runs on the core clock copy beside the group's tile pair.
  logic [GROUPS-1:0][GROUP_STAGES:0]  group_reset;
  logic [GROUPS-1:0]                  group_valid_last;
  logic [GROUPS-1:0][CTL_WIDTH-1:0]   group_desc_last;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic [GROUP_STAGES:0]                 reset_pipe;
    logic [GROUP_STAGES:0]                 valid_pipe;
    logic [GROUP_STAGES:0][CTL_WIDTH-1:0]  desc_pipe;

    assign reset_pipe[0] = rst_n;
    assign valid_pipe[0] = ctl_valid;
    assign desc_pipe[0]  = ctl_desc;

    for (genvar stage = 1; stage <= GROUP_STAGES; stage++) begin : g_stage
      always_ff @(posedge group_clk[group]) begin
        reset_pipe[stage] <= reset_pipe[stage-1];
      end

      always_ff @(posedge group_clk[group]) begin
        if (!reset_pipe[stage]) begin
          valid_pipe[stage] <= 1'b0;
        end else begin
          valid_pipe[stage] <= valid_pipe[stage-1];
        end
      end

      always_ff @(posedge group_clk[group]) begin
        desc_pipe[stage] <= desc_pipe[stage-1];
      end
    end

    assign group_reset[group]      = reset_pipe;
    assign group_valid_last[group] = valid_pipe[GROUP_STAGES];
    assign group_desc_last[group]  = desc_pipe[GROUP_STAGES];
    assign group_rst_n[group]      = reset_pipe[GROUP_STAGES];
  end

  // --------------------------------------------------------------------------
  // Tile stages
  // --------------------------------------------------------------------------

  // The last stage of every pipeline sits at its tile's north edge. The tile
  // adds a reset stage of its own, so that its rst_n clears its lane ready
  // and valid registers a cycle ahead of its logic.
  logic [TILES-1:0]                 tile_reset;
  logic [TILES-1:0]                 tile_valid;
  logic [TILES-1:0][CTL_WIDTH-1:0]  tile_desc;

  for (genvar tile = 0; tile < TILES; tile++) begin : g_tile
    localparam int GROUP = tile / GROUP_TILES;

    always_ff @(posedge group_clk[GROUP]) begin
      tile_reset[tile] <= group_reset[GROUP][GROUP_STAGES];
    end

    always_ff @(posedge group_clk[GROUP]) begin
      if (!tile_reset[tile]) begin
        tile_valid[tile] <= 1'b0;
      end else begin
        tile_valid[tile] <= group_valid_last[GROUP];
      end
    end

    always_ff @(posedge group_clk[GROUP]) begin
      tile_desc[tile] <= group_desc_last[GROUP];
    end

    assign tile_rst_n[tile]                           = tile_reset[tile];
    assign tile_ctl_valid[tile]                       = tile_valid[tile];
    assign tile_ctl_desc[tile*CTL_WIDTH +: CTL_WIDTH] = tile_desc[tile];
  end

  // --------------------------------------------------------------------------
  // Completions
  // --------------------------------------------------------------------------

  // Each tile's completions return through STAGES registers of their own. The
  // first sits with the tile's last descriptor stage and the others with the
  // group stages, in reverse order, and each is reset by the reset register
  // of the stage beside it.
  for (genvar tile = 0; tile < TILES; tile++) begin : g_done
    localparam int GROUP = tile / GROUP_TILES;

    logic [STAGES-1:0] done_pipe;
    logic [STAGES-1:0] error_pipe;
    logic [STAGES-1:0] stage_reset;

    assign stage_reset[0] = tile_reset[tile];
    for (genvar stage = 1; stage < STAGES; stage++) begin : g_reset
      assign stage_reset[stage] = group_reset[GROUP][STAGES-stage];
    end

    always_ff @(posedge group_clk[GROUP]) begin
      if (!stage_reset[0]) begin
        done_pipe[0]  <= 1'b0;
        error_pipe[0] <= 1'b0;
      end else begin
        done_pipe[0]  <= tile_done_pass[tile];
        error_pipe[0] <= tile_done_lane_error[tile];
      end
    end

    for (genvar stage = 1; stage < STAGES; stage++) begin : g_stage
      always_ff @(posedge group_clk[GROUP]) begin
        if (!stage_reset[stage]) begin
          done_pipe[stage]  <= 1'b0;
          error_pipe[stage] <= 1'b0;
        end else begin
          done_pipe[stage]  <= done_pipe[stage-1];
          error_pipe[stage] <= error_pipe[stage-1];
        end
      end
    end

    assign done_pass[tile]       = done_pipe[STAGES-1];
    assign done_lane_error[tile] = error_pipe[STAGES-1];
  end

  // --------------------------------------------------------------------------
  // Reset of the top's own core logic
  // --------------------------------------------------------------------------

  // Released in the same cycle as the tiles' logic, one stage after their
  // rst_n. The early copy, one stage ahead, clears the registers behind the
  // core's ports.
  logic [STAGES:0] core_reset_pipe;

  always_ff @(posedge clk) begin
    core_reset_pipe[0] <= rst_n;
    for (int stage = 1; stage <= STAGES; stage++) begin
      core_reset_pipe[stage] <= core_reset_pipe[stage-1];
    end
  end

  assign core_rst_n       = core_reset_pipe[STAGES];
  assign core_early_rst_n = core_reset_pipe[STAGES-1];

endmodule
