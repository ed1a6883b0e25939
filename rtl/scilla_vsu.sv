// ============================================================================
// scilla_vsu.sv
// Scilla-VSU top level
// ============================================================================

module scilla_vsu #(
  parameter int LANES_PER_TILE   = vsu_pkg::TILE_LANES,
  parameter int SCAN_CHAINS_TILE = 11,
  parameter int SCAN_CHAINS_TOP  = 4
) (
  // Clocks, resets and test
  input  logic                                          clk,
  input  logic                                          rst_n,
  input  logic                                          hclk,
  input  logic                                          shift_clk0,
  input  logic                                          shift_clk1,
  input  logic                                          shift_clk2,
  input  logic                                          shift_clk3,
  input  logic                                          test_mode,

  // Scan
  input  logic                                          scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [8*SCAN_CHAINS_TILE+SCAN_CHAINS_TOP-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [8*SCAN_CHAINS_TILE+SCAN_CHAINS_TOP-1:0] scan_out,

  // Lanes
  input  logic [8*LANES_PER_TILE-1:0]                   lane_in_valid,
  output logic [8*LANES_PER_TILE-1:0]                   lane_in_ready,
  input  logic [64*8*LANES_PER_TILE-1:0]                lane_in_data,
  output logic [8*LANES_PER_TILE-1:0]                   lane_out_valid,
  output logic [64*8*LANES_PER_TILE-1:0]                lane_out_data,
  output logic [8*8*LANES_PER_TILE-1:0]                 lane_out_be,

  // Issue
  input  logic                                          issue_valid,
  output logic                                          issue_ready,
  input  logic [1:0]                                    issue_op,
  input  logic [1:0]                                    issue_sew,
  input  logic [1:0]                                    issue_lmul,
  input  logic [2:0]                                    issue_seg,
  input  logic [15:0]                                   issue_offset,
  input  logic [13:0]                                   issue_vstart,
  input  logic [14:0]                                   issue_vl,
  input  logic [4:0]                                    issue_vd,

  // Credits
  output logic                                          credit_valid,
  output logic [4:0]                                    credit_vd,
  output logic                                          credit_last,
  output logic                                          credit_error,

  // AHB-Lite
  input  logic                                          ahb_hresetn,
  input  logic                                          ahb_hsel,
  input  logic [11:0]                                   ahb_haddr,
  input  logic [1:0]                                    ahb_htrans,
  input  logic                                          ahb_hwrite,
  input  logic [2:0]                                    ahb_hsize,
  input  logic [31:0]                                   ahb_hwdata,
  input  logic                                          ahb_hready,
  output logic                                          ahb_hreadyout,
  output logic [31:0]                                   ahb_hrdata,
  output logic                                          ahb_hresp
);

  localparam int L         = LANES_PER_TILE;
  localparam int SCT       = SCAN_CHAINS_TILE;
  localparam int TILES     = 8;
  localparam int CTL_WIDTH = vsu_pkg::CTL_WIDTH;

  // Spine depth: the far tiles lie about 750 um from the sequencer, so each
  // pipeline takes three stages along the row.
  localparam int SPINE_STAGES = 3;

  // The closure's registers stand in the spine just west and just east of
  // the middle of the row, above the second and third tile pairs.
  localparam int CLOSURE_EAST_PAIR = TILES / 4 - 1;
  localparam int CLOSURE_WEST_PAIR = TILES / 4;

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  // The muxes of the core and of pair 0, and the core copies, compute equal
  // clocks. Each clock net keeps a mux of its own, so that every copy can
  // stand beside its pair.
  (* dont_touch = "true" *) logic               clk_core;
  (* dont_touch = "true" *) logic               clk_fabric;
  (* dont_touch = "true" *) logic               clk_pair0;
  (* dont_touch = "true" *) logic               clk_pair1;
  (* dont_touch = "true" *) logic               clk_pair2;
  (* dont_touch = "true" *) logic               clk_pair3;
  (* dont_touch = "true" *) logic [TILES/2-1:0] clk_core_pair;

  vsu_clock_mux u_clock_mux_core (
    .clk_func (clk),
    .clk_test (shift_clk0),
    .select   (test_mode),
    .clk_out  (clk_core)
  );

  vsu_clock_mux u_clock_mux_fabric (
    .clk_func (hclk),
    .clk_test (shift_clk0),
    .select   (test_mode),
    .clk_out  (clk_fabric)
  );

  vsu_clock_mux u_clock_mux_pair0 (
    .clk_func (clk),
    .clk_test (shift_clk0),
    .select   (test_mode),
    .clk_out  (clk_pair0)
  );

  vsu_clock_mux u_clock_mux_pair1 (
    .clk_func (clk),
    .clk_test (shift_clk1),
    .select   (test_mode),
    .clk_out  (clk_pair1)
  );

  vsu_clock_mux u_clock_mux_pair2 (
    .clk_func (clk),
    .clk_test (shift_clk2),
    .select   (test_mode),
    .clk_out  (clk_pair2)
  );

  vsu_clock_mux u_clock_mux_pair3 (
    .clk_func (clk),
    .clk_test (shift_clk3),
    .select   (test_mode),
    .clk_out  (clk_pair3)
  );

  // A copy of the core clock mux beside each tile pair clocks the spine and
  // closure registers there. Their tree then shares the clock's path up to
  // the pair with the pair's tiles, and the top still shifts with the first
  // pair's clock.
  for (genvar pair = 0; pair < TILES / 2; pair++) begin : g_core_pair
    vsu_clock_mux u_clock_mux (
      .clk_func (clk),
      .clk_test (shift_clk0),
      .select   (test_mode),
      .clk_out  (clk_core_pair[pair])
    );
  end

  // --------------------------------------------------------------------------
  // Core reset
  // --------------------------------------------------------------------------

  logic reset_sync_n;
  logic core_rst_n;
  logic core_early_rst_n;

  vsu_sync u_sync_reset (
    .clk   (clk_core),
    .rst_n (1'b1),
    .d     (rst_n),
    .q     (reset_sync_n)
  );

  // --------------------------------------------------------------------------
  // Sequencer, tracker and registers
  // --------------------------------------------------------------------------

  logic                  issue_en;
  logic                  ctl_valid;
  logic [CTL_WIDTH-1:0]  ctl_desc;
  logic                  pass_valid;
  logic                  pass_ready;
  logic [4:0]            pass_vd;
  logic                  pass_last;
  logic                  pass_error;
  logic                  op_retire;
  logic                  op_accepted;
  logic                  op_illegal;
  logic [TILES-1:0]      done_pass;
  logic [TILES-1:0]      done_lane_error;
  logic [3:0]            passes_in_flight;
  logic                  lane_sync_error;

  vsu_pass_seq #(
    .LANES_PER_TILE (LANES_PER_TILE)
  ) u_pass_seq (
    .clk          (clk_core),
    .rst_n        (core_rst_n),
    .early_rst_n  (core_early_rst_n),
    .issue_valid  (issue_valid),
    .issue_ready  (issue_ready),
    .issue_op     (issue_op),
    .issue_sew    (issue_sew),
    .issue_lmul   (issue_lmul),
    .issue_seg    (issue_seg),
    .issue_offset (issue_offset),
    .issue_vstart (issue_vstart),
    .issue_vl     (issue_vl),
    .issue_vd     (issue_vd),
    .issue_en     (issue_en),
    .ctl_valid    (ctl_valid),
    .ctl_desc     (ctl_desc),
    .pass_valid   (pass_valid),
    .pass_ready   (pass_ready),
    .pass_vd      (pass_vd),
    .pass_last    (pass_last),
    .pass_error   (pass_error),
    .op_retire    (op_retire),
    .op_accepted  (op_accepted),
    .op_illegal   (op_illegal)
  );

  vsu_hazard #(
    .TILES (TILES)
  ) u_hazard (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .early_rst_n      (core_early_rst_n),
    .pass_valid       (pass_valid),
    .pass_ready       (pass_ready),
    .pass_vd          (pass_vd),
    .pass_last        (pass_last),
    .pass_error       (pass_error),
    .done_pass        (done_pass),
    .done_lane_error  (done_lane_error),
    .credit_valid     (credit_valid),
    .credit_vd        (credit_vd),
    .credit_last      (credit_last),
    .credit_error     (credit_error),
    .op_retire        (op_retire),
    .passes_in_flight (passes_in_flight),
    .lane_sync_error  (lane_sync_error)
  );

  vsu_ahb_regs #(
    .LANES_PER_TILE (LANES_PER_TILE)
  ) u_ahb_regs (
    .hclk             (clk_fabric),
    .ahb_hresetn      (ahb_hresetn),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hready       (ahb_hready),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hresp        (ahb_hresp),
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .issue_en         (issue_en),
    .op_accepted      (op_accepted),
    .op_illegal       (op_illegal),
    .credit_valid     (credit_valid),
    .lane_sync_error  (lane_sync_error),
    .passes_in_flight (passes_in_flight)
  );

  // --------------------------------------------------------------------------
  // Spine
  // --------------------------------------------------------------------------

  logic [TILES-1:0]            tile_rst_n;
  logic [TILES-1:0]            tile_ctl_valid;
  logic [TILES*CTL_WIDTH-1:0]  tile_ctl_desc;
  logic [TILES-1:0]            tile_done_pass;
  logic [TILES-1:0]            tile_done_lane_error;
  logic [TILES/2-1:0]          group_rst_n;

  vsu_spine #(
    .TILES     (TILES),
    .GROUPS    (TILES / 2),
    .CTL_WIDTH (CTL_WIDTH),
    .STAGES    (SPINE_STAGES)
  ) u_spine (
    .clk                  (clk_core),
    .group_clk            (clk_core_pair),
    .rst_n                (reset_sync_n),
    .ctl_valid            (ctl_valid),
    .ctl_desc             (ctl_desc),
    .done_pass            (done_pass),
    .done_lane_error      (done_lane_error),
    .core_rst_n           (core_rst_n),
    .core_early_rst_n     (core_early_rst_n),
    .group_rst_n          (group_rst_n),
    .tile_rst_n           (tile_rst_n),
    .tile_ctl_valid       (tile_ctl_valid),
    .tile_ctl_desc        (tile_ctl_desc),
    .tile_done_pass       (tile_done_pass),
    .tile_done_lane_error (tile_done_lane_error)
  );

  // --------------------------------------------------------------------------
  // Ring links
  // --------------------------------------------------------------------------

  logic [64*L-1:0]  east_tx_data [TILES];
  logic [8*L-1:0]   east_tx_be   [TILES];
  logic [4*L-1:0]   east_tx_hops [TILES];
  logic [3*L-1:0]   east_tx_wait [TILES];
  logic [64*L-1:0]  east_rx_data [TILES];
  logic [8*L-1:0]   east_rx_be   [TILES];
  logic [4*L-1:0]   east_rx_hops [TILES];
  logic [3*L-1:0]   east_rx_wait [TILES];
  logic [64*L-1:0]  west_tx_data [TILES];
  logic [8*L-1:0]   west_tx_be   [TILES];
  logic [4*L-1:0]   west_tx_hops [TILES];
  logic [3*L-1:0]   west_tx_wait [TILES];
  logic [64*L-1:0]  west_rx_data [TILES];
  logic [8*L-1:0]   west_rx_be   [TILES];
  logic [4*L-1:0]   west_rx_hops [TILES];
  logic [3*L-1:0]   west_rx_wait [TILES];

  // Tile t east to tile t+1 west, and back
  for (genvar tile = 1; tile < TILES; tile++) begin : g_link
    assign west_rx_data[tile]   = east_tx_data[tile-1];
    assign west_rx_be[tile]     = east_tx_be[tile-1];
    assign west_rx_hops[tile]   = east_tx_hops[tile-1];
    assign west_rx_wait[tile]   = east_tx_wait[tile-1];
    assign east_rx_data[tile-1] = west_tx_data[tile];
    assign east_rx_be[tile-1]   = west_tx_be[tile];
    assign east_rx_hops[tile-1] = west_tx_hops[tile];
    assign east_rx_wait[tile-1] = west_tx_wait[tile];
  end

  vsu_ring_closure #(
    .LANES_PER_TILE (LANES_PER_TILE)
  ) u_ring_closure (
    .clk_east       (clk_core_pair[CLOSURE_EAST_PAIR]),
    .clk_west       (clk_core_pair[CLOSURE_WEST_PAIR]),
    .rst_east_n     (group_rst_n[CLOSURE_EAST_PAIR]),
    .rst_west_n     (group_rst_n[CLOSURE_WEST_PAIR]),
    .east_in_data  (east_tx_data[TILES-1]),
    .east_in_be    (east_tx_be[TILES-1]),
    .east_in_hops  (east_tx_hops[TILES-1]),
    .east_in_wait  (east_tx_wait[TILES-1]),
    .east_out_data (west_rx_data[0]),
    .east_out_be   (west_rx_be[0]),
    .east_out_hops (west_rx_hops[0]),
    .east_out_wait (west_rx_wait[0]),
    .west_in_data  (west_tx_data[0]),
    .west_in_be    (west_tx_be[0]),
    .west_in_hops  (west_tx_hops[0]),
    .west_in_wait  (west_tx_wait[0]),
    .west_out_data (east_rx_data[TILES-1]),
    .west_out_be   (east_rx_be[TILES-1]),
    .west_out_hops (east_rx_hops[TILES-1]),
    .west_out_wait (east_rx_wait[TILES-1])
  );

  // --------------------------------------------------------------------------
  // Scan
  // --------------------------------------------------------------------------

  // The top's own chains are stitched after synthesis.
  assign scan_out[8*SCT +: SCAN_CHAINS_TOP] = '0;

  // --------------------------------------------------------------------------
  // Tiles
  // --------------------------------------------------------------------------

  // Written out one by one so that the instance names are exactly u_tile_0 to
  // u_tile_7. A hardened tile is instantiated without parameters, so the
  // tiles take their lane count from the package, which the check below
  // holds equal to this level's.
  if (LANES_PER_TILE != vsu_pkg::TILE_LANES) begin : g_size_check
    $error("LANES_PER_TILE differs from the tiles' vsu_pkg::TILE_LANES: set VSU_LANES_PER_TILE");
  end

  vsu_tile u_tile_0 (
    .clk             (clk_pair0),
    .rst_n           (tile_rst_n[0]),
    .tile_id         (3'd0),
    .scan_en         (scan_en),
    .scan_in         (scan_in[0*SCT +: SCT]),
    .scan_out        (scan_out[0*SCT +: SCT]),
    .lane_in_valid   (lane_in_valid[0*L +: L]),
    .lane_in_ready   (lane_in_ready[0*L +: L]),
    .lane_in_data    (lane_in_data[0*64*L +: 64*L]),
    .lane_out_valid  (lane_out_valid[0*L +: L]),
    .lane_out_data   (lane_out_data[0*64*L +: 64*L]),
    .lane_out_be     (lane_out_be[0*8*L +: 8*L]),
    .ctl_valid       (tile_ctl_valid[0]),
    .ctl_desc        (tile_ctl_desc[0*CTL_WIDTH +: CTL_WIDTH]),
    .done_pass       (tile_done_pass[0]),
    .done_lane_error (tile_done_lane_error[0]),
    .east_tx_data    (east_tx_data[0]),
    .east_tx_be      (east_tx_be[0]),
    .east_tx_hops    (east_tx_hops[0]),
    .east_tx_wait    (east_tx_wait[0]),
    .east_rx_data    (east_rx_data[0]),
    .east_rx_be      (east_rx_be[0]),
    .east_rx_hops    (east_rx_hops[0]),
    .east_rx_wait    (east_rx_wait[0]),
    .west_tx_data    (west_tx_data[0]),
    .west_tx_be      (west_tx_be[0]),
    .west_tx_hops    (west_tx_hops[0]),
    .west_tx_wait    (west_tx_wait[0]),
    .west_rx_data    (west_rx_data[0]),
    .west_rx_be      (west_rx_be[0]),
    .west_rx_hops    (west_rx_hops[0]),
    .west_rx_wait    (west_rx_wait[0])
  );

  vsu_tile u_tile_1 (
    .clk             (clk_pair0),
    .rst_n           (tile_rst_n[1]),
    .tile_id         (3'd1),
    .scan_en         (scan_en),
    .scan_in         (scan_in[1*SCT +: SCT]),
    .scan_out        (scan_out[1*SCT +: SCT]),
    .lane_in_valid   (lane_in_valid[1*L +: L]),
    .lane_in_ready   (lane_in_ready[1*L +: L]),
    .lane_in_data    (lane_in_data[1*64*L +: 64*L]),
    .lane_out_valid  (lane_out_valid[1*L +: L]),
    .lane_out_data   (lane_out_data[1*64*L +: 64*L]),
    .lane_out_be     (lane_out_be[1*8*L +: 8*L]),
    .ctl_valid       (tile_ctl_valid[1]),
    .ctl_desc        (tile_ctl_desc[1*CTL_WIDTH +: CTL_WIDTH]),
    .done_pass       (tile_done_pass[1]),
    .done_lane_error (tile_done_lane_error[1]),
    .east_tx_data    (east_tx_data[1]),
    .east_tx_be      (east_tx_be[1]),
    .east_tx_hops    (east_tx_hops[1]),
    .east_tx_wait    (east_tx_wait[1]),
    .east_rx_data    (east_rx_data[1]),
    .east_rx_be      (east_rx_be[1]),
    .east_rx_hops    (east_rx_hops[1]),
    .east_rx_wait    (east_rx_wait[1]),
    .west_tx_data    (west_tx_data[1]),
    .west_tx_be      (west_tx_be[1]),
    .west_tx_hops    (west_tx_hops[1]),
    .west_tx_wait    (west_tx_wait[1]),
    .west_rx_data    (west_rx_data[1]),
    .west_rx_be      (west_rx_be[1]),
    .west_rx_hops    (west_rx_hops[1]),
    .west_rx_wait    (west_rx_wait[1])
  );

  vsu_tile u_tile_2 (
    .clk             (clk_pair1),
    .rst_n           (tile_rst_n[2]),
    .tile_id         (3'd2),
    .scan_en         (scan_en),
    .scan_in         (scan_in[2*SCT +: SCT]),
    .scan_out        (scan_out[2*SCT +: SCT]),
    .lane_in_valid   (lane_in_valid[2*L +: L]),
    .lane_in_ready   (lane_in_ready[2*L +: L]),
    .lane_in_data    (lane_in_data[2*64*L +: 64*L]),
    .lane_out_valid  (lane_out_valid[2*L +: L]),
    .lane_out_data   (lane_out_data[2*64*L +: 64*L]),
    .lane_out_be     (lane_out_be[2*8*L +: 8*L]),
    .ctl_valid       (tile_ctl_valid[2]),
    .ctl_desc        (tile_ctl_desc[2*CTL_WIDTH +: CTL_WIDTH]),
    .done_pass       (tile_done_pass[2]),
    .done_lane_error (tile_done_lane_error[2]),
    .east_tx_data    (east_tx_data[2]),
    .east_tx_be      (east_tx_be[2]),
    .east_tx_hops    (east_tx_hops[2]),
    .east_tx_wait    (east_tx_wait[2]),
    .east_rx_data    (east_rx_data[2]),
    .east_rx_be      (east_rx_be[2]),
    .east_rx_hops    (east_rx_hops[2]),
    .east_rx_wait    (east_rx_wait[2]),
    .west_tx_data    (west_tx_data[2]),
    .west_tx_be      (west_tx_be[2]),
    .west_tx_hops    (west_tx_hops[2]),
    .west_tx_wait    (west_tx_wait[2]),
    .west_rx_data    (west_rx_data[2]),
    .west_rx_be      (west_rx_be[2]),
    .west_rx_hops    (west_rx_hops[2]),
    .west_rx_wait    (west_rx_wait[2])
  );

  vsu_tile u_tile_3 (
    .clk             (clk_pair1),
    .rst_n           (tile_rst_n[3]),
    .tile_id         (3'd3),
    .scan_en         (scan_en),
    .scan_in         (scan_in[3*SCT +: SCT]),
    .scan_out        (scan_out[3*SCT +: SCT]),
    .lane_in_valid   (lane_in_valid[3*L +: L]),
    .lane_in_ready   (lane_in_ready[3*L +: L]),
    .lane_in_data    (lane_in_data[3*64*L +: 64*L]),
    .lane_out_valid  (lane_out_valid[3*L +: L]),
    .lane_out_data   (lane_out_data[3*64*L +: 64*L]),
    .lane_out_be     (lane_out_be[3*8*L +: 8*L]),
    .ctl_valid       (tile_ctl_valid[3]),
    .ctl_desc        (tile_ctl_desc[3*CTL_WIDTH +: CTL_WIDTH]),
    .done_pass       (tile_done_pass[3]),
    .done_lane_error (tile_done_lane_error[3]),
    .east_tx_data    (east_tx_data[3]),
    .east_tx_be      (east_tx_be[3]),
    .east_tx_hops    (east_tx_hops[3]),
    .east_tx_wait    (east_tx_wait[3]),
    .east_rx_data    (east_rx_data[3]),
    .east_rx_be      (east_rx_be[3]),
    .east_rx_hops    (east_rx_hops[3]),
    .east_rx_wait    (east_rx_wait[3]),
    .west_tx_data    (west_tx_data[3]),
    .west_tx_be      (west_tx_be[3]),
    .west_tx_hops    (west_tx_hops[3]),
    .west_tx_wait    (west_tx_wait[3]),
    .west_rx_data    (west_rx_data[3]),
    .west_rx_be      (west_rx_be[3]),
    .west_rx_hops    (west_rx_hops[3]),
    .west_rx_wait    (west_rx_wait[3])
  );

  vsu_tile u_tile_4 (
    .clk             (clk_pair2),
    .rst_n           (tile_rst_n[4]),
    .tile_id         (3'd4),
    .scan_en         (scan_en),
    .scan_in         (scan_in[4*SCT +: SCT]),
    .scan_out        (scan_out[4*SCT +: SCT]),
    .lane_in_valid   (lane_in_valid[4*L +: L]),
    .lane_in_ready   (lane_in_ready[4*L +: L]),
    .lane_in_data    (lane_in_data[4*64*L +: 64*L]),
    .lane_out_valid  (lane_out_valid[4*L +: L]),
    .lane_out_data   (lane_out_data[4*64*L +: 64*L]),
    .lane_out_be     (lane_out_be[4*8*L +: 8*L]),
    .ctl_valid       (tile_ctl_valid[4]),
    .ctl_desc        (tile_ctl_desc[4*CTL_WIDTH +: CTL_WIDTH]),
    .done_pass       (tile_done_pass[4]),
    .done_lane_error (tile_done_lane_error[4]),
    .east_tx_data    (east_tx_data[4]),
    .east_tx_be      (east_tx_be[4]),
    .east_tx_hops    (east_tx_hops[4]),
    .east_tx_wait    (east_tx_wait[4]),
    .east_rx_data    (east_rx_data[4]),
    .east_rx_be      (east_rx_be[4]),
    .east_rx_hops    (east_rx_hops[4]),
    .east_rx_wait    (east_rx_wait[4]),
    .west_tx_data    (west_tx_data[4]),
    .west_tx_be      (west_tx_be[4]),
    .west_tx_hops    (west_tx_hops[4]),
    .west_tx_wait    (west_tx_wait[4]),
    .west_rx_data    (west_rx_data[4]),
    .west_rx_be      (west_rx_be[4]),
    .west_rx_hops    (west_rx_hops[4]),
    .west_rx_wait    (west_rx_wait[4])
  );

  vsu_tile u_tile_5 (
    .clk             (clk_pair2),
    .rst_n           (tile_rst_n[5]),
    .tile_id         (3'd5),
    .scan_en         (scan_en),
    .scan_in         (scan_in[5*SCT +: SCT]),
    .scan_out        (scan_out[5*SCT +: SCT]),
    .lane_in_valid   (lane_in_valid[5*L +: L]),
    .lane_in_ready   (lane_in_ready[5*L +: L]),
    .lane_in_data    (lane_in_data[5*64*L +: 64*L]),
    .lane_out_valid  (lane_out_valid[5*L +: L]),
    .lane_out_data   (lane_out_data[5*64*L +: 64*L]),
    .lane_out_be     (lane_out_be[5*8*L +: 8*L]),
    .ctl_valid       (tile_ctl_valid[5]),
    .ctl_desc        (tile_ctl_desc[5*CTL_WIDTH +: CTL_WIDTH]),
    .done_pass       (tile_done_pass[5]),
    .done_lane_error (tile_done_lane_error[5]),
    .east_tx_data    (east_tx_data[5]),
    .east_tx_be      (east_tx_be[5]),
    .east_tx_hops    (east_tx_hops[5]),
    .east_tx_wait    (east_tx_wait[5]),
    .east_rx_data    (east_rx_data[5]),
    .east_rx_be      (east_rx_be[5]),
    .east_rx_hops    (east_rx_hops[5]),
    .east_rx_wait    (east_rx_wait[5]),
    .west_tx_data    (west_tx_data[5]),
    .west_tx_be      (west_tx_be[5]),
    .west_tx_hops    (west_tx_hops[5]),
    .west_tx_wait    (west_tx_wait[5]),
    .west_rx_data    (west_rx_data[5]),
    .west_rx_be      (west_rx_be[5]),
    .west_rx_hops    (west_rx_hops[5]),
    .west_rx_wait    (west_rx_wait[5])
  );

  vsu_tile u_tile_6 (
    .clk             (clk_pair3),
    .rst_n           (tile_rst_n[6]),
    .tile_id         (3'd6),
    .scan_en         (scan_en),
    .scan_in         (scan_in[6*SCT +: SCT]),
    .scan_out        (scan_out[6*SCT +: SCT]),
    .lane_in_valid   (lane_in_valid[6*L +: L]),
    .lane_in_ready   (lane_in_ready[6*L +: L]),
    .lane_in_data    (lane_in_data[6*64*L +: 64*L]),
    .lane_out_valid  (lane_out_valid[6*L +: L]),
    .lane_out_data   (lane_out_data[6*64*L +: 64*L]),
    .lane_out_be     (lane_out_be[6*8*L +: 8*L]),
    .ctl_valid       (tile_ctl_valid[6]),
    .ctl_desc        (tile_ctl_desc[6*CTL_WIDTH +: CTL_WIDTH]),
    .done_pass       (tile_done_pass[6]),
    .done_lane_error (tile_done_lane_error[6]),
    .east_tx_data    (east_tx_data[6]),
    .east_tx_be      (east_tx_be[6]),
    .east_tx_hops    (east_tx_hops[6]),
    .east_tx_wait    (east_tx_wait[6]),
    .east_rx_data    (east_rx_data[6]),
    .east_rx_be      (east_rx_be[6]),
    .east_rx_hops    (east_rx_hops[6]),
    .east_rx_wait    (east_rx_wait[6]),
    .west_tx_data    (west_tx_data[6]),
    .west_tx_be      (west_tx_be[6]),
    .west_tx_hops    (west_tx_hops[6]),
    .west_tx_wait    (west_tx_wait[6]),
    .west_rx_data    (west_rx_data[6]),
    .west_rx_be      (west_rx_be[6]),
    .west_rx_hops    (west_rx_hops[6]),
    .west_rx_wait    (west_rx_wait[6])
  );

  vsu_tile u_tile_7 (
    .clk             (clk_pair3),
    .rst_n           (tile_rst_n[7]),
    .tile_id         (3'd7),
    .scan_en         (scan_en),
    .scan_in         (scan_in[7*SCT +: SCT]),
    .scan_out        (scan_out[7*SCT +: SCT]),
    .lane_in_valid   (lane_in_valid[7*L +: L]),
    .lane_in_ready   (lane_in_ready[7*L +: L]),
    .lane_in_data    (lane_in_data[7*64*L +: 64*L]),
    .lane_out_valid  (lane_out_valid[7*L +: L]),
    .lane_out_data   (lane_out_data[7*64*L +: 64*L]),
    .lane_out_be     (lane_out_be[7*8*L +: 8*L]),
    .ctl_valid       (tile_ctl_valid[7]),
    .ctl_desc        (tile_ctl_desc[7*CTL_WIDTH +: CTL_WIDTH]),
    .done_pass       (tile_done_pass[7]),
    .done_lane_error (tile_done_lane_error[7]),
    .east_tx_data    (east_tx_data[7]),
    .east_tx_be      (east_tx_be[7]),
    .east_tx_hops    (east_tx_hops[7]),
    .east_tx_wait    (east_tx_wait[7]),
    .east_rx_data    (east_rx_data[7]),
    .east_rx_be      (east_rx_be[7]),
    .east_rx_hops    (east_rx_hops[7]),
    .east_rx_wait    (east_rx_wait[7]),
    .west_tx_data    (west_tx_data[7]),
    .west_tx_be      (west_tx_be[7]),
    .west_tx_hops    (west_tx_hops[7]),
    .west_tx_wait    (west_tx_wait[7]),
    .west_rx_data    (west_rx_data[7]),
    .west_rx_be      (west_rx_be[7]),
    .west_rx_hops    (west_rx_hops[7]),
    .west_rx_wait    (west_rx_wait[7])
  );

endmodule
