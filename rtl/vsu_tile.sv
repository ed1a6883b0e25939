// ============================================================================
// vsu_tile.sv
// Slide tile: lane buffers, funnels, butterfly, links, outputs
// ============================================================================

module vsu_tile
  import vsu_pkg::*;
#(
  parameter int LANES_PER_TILE = vsu_pkg::TILE_LANES,
  parameter int SCAN_CHAINS    = 11
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [2:0]                   tile_id,

  // Scan
  input  logic                         scan_en,
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  output logic [SCAN_CHAINS-1:0]       scan_out,

  // Lanes
  input  logic [LANES_PER_TILE-1:0]    lane_in_valid,
  output logic [LANES_PER_TILE-1:0]    lane_in_ready,
  input  logic [64*LANES_PER_TILE-1:0] lane_in_data,
  output logic [LANES_PER_TILE-1:0]    lane_out_valid,
  output logic [64*LANES_PER_TILE-1:0] lane_out_data,
  output logic [8*LANES_PER_TILE-1:0]  lane_out_be,

  // Descriptor broadcast and completion
  input  logic                         ctl_valid,
  input  logic [CTL_WIDTH-1:0]         ctl_desc,
  output logic                         done_pass,
  output logic                         done_lane_error,

  // East links
  output logic [64*LANES_PER_TILE-1:0] east_tx_data,
  output logic [8*LANES_PER_TILE-1:0]  east_tx_be,
  output logic [4*LANES_PER_TILE-1:0]  east_tx_hops,
  output logic [3*LANES_PER_TILE-1:0]  east_tx_wait,
  input  logic [64*LANES_PER_TILE-1:0] east_rx_data,
  input  logic [8*LANES_PER_TILE-1:0]  east_rx_be,
  input  logic [4*LANES_PER_TILE-1:0]  east_rx_hops,
  input  logic [3*LANES_PER_TILE-1:0]  east_rx_wait,

  // West links
  output logic [64*LANES_PER_TILE-1:0] west_tx_data,
  output logic [8*LANES_PER_TILE-1:0]  west_tx_be,
  output logic [4*LANES_PER_TILE-1:0]  west_tx_hops,
  output logic [3*LANES_PER_TILE-1:0]  west_tx_wait,
  input  logic [64*LANES_PER_TILE-1:0] west_rx_data,
  input  logic [8*LANES_PER_TILE-1:0]  west_rx_be,
  input  logic [4*LANES_PER_TILE-1:0]  west_rx_hops,
  input  logic [3*LANES_PER_TILE-1:0]  west_rx_wait
);

  localparam int L = LANES_PER_TILE;

  // Scan chains are stitched after synthesis
  logic unused_scan;

  assign scan_out    = '0;
  assign unused_scan = ^scan_in;

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------

  // The logic's reset follows rst_n by a cycle, so that the lane ready and
  // valid registers, cleared by rst_n itself, fall an edge ahead of it.
  logic logic_rst_n;

  always_ff @(posedge clk) begin
    logic_rst_n <= rst_n;
  end

  // --------------------------------------------------------------------------
  // Tile control
  // --------------------------------------------------------------------------

  logic                ready_next;
  logic                dequeue;
  logic [2:0]          write_slot;
  logic                keep_prev;
  logic                launch;
  logic [L-1:0][3:0]   operand_select;
  logic [L-1:0][8:0]   shift_select;
  logic [L-1:0][5:0]   beat;
  logic [L-1:0][6:0]   lo_word;
  logic [L-1:0][7:0]   lo_bytes;
  logic [L-1:0][6:0]   hi_word;
  logic [L-1:0][7:0]   hi_bytes;
  logic [L-1:0][7:0]   seg_even;
  logic [L-1:0][7:0]   seg_odd;
  logic [L-1:0]        seg_up;
  logic [L-1:0]        seg_down;
  logic                rotate_valid;
  logic [2:0]          rotate_amount;
  logic                rotate_east;
  logic [L-1:0][3:0]   rotate_hops;
  logic [L-1:0][2:0]   rotate_wait;
  logic [L-1:0]        rotate_live;

  vsu_tile_ctrl #(
    .LANES_PER_TILE (L)
  ) u_ctrl (
    .clk             (clk),
    .rst_n           (logic_rst_n),
    .early_rst_n     (rst_n),
    .scan_en         (scan_en),
    .tile_id         (tile_id),
    .ctl_valid       (ctl_valid),
    .ctl_desc        (ctl_desc),
    .lane_in_valid   (lane_in_valid),
    .ready_next      (ready_next),
    .dequeue         (dequeue),
    .write_slot      (write_slot),
    .keep_prev       (keep_prev),
    .launch          (launch),
    .operand_select  (operand_select),
    .shift_select    (shift_select),
    .beat            (beat),
    .lo_word         (lo_word),
    .lo_bytes        (lo_bytes),
    .hi_word         (hi_word),
    .hi_bytes        (hi_bytes),
    .seg_even        (seg_even),
    .seg_odd         (seg_odd),
    .seg_up          (seg_up),
    .seg_down        (seg_down),
    .rotate_valid    (rotate_valid),
    .rotate_amount   (rotate_amount),
    .rotate_east     (rotate_east),
    .rotate_hops     (rotate_hops),
    .rotate_wait     (rotate_wait),
    .rotate_live     (rotate_live),
    .done_pass       (done_pass),
    .done_lane_error (done_lane_error)
  );

  // --------------------------------------------------------------------------
  // Lane input and funnel
  // --------------------------------------------------------------------------

  logic [L-1:0][63:0] funnel_data;
  logic [L-1:0][7:0]  funnel_be;

  for (genvar lane = 0; lane < L; lane++) begin : g_lane_in
    logic [63:0] head;
    logic [63:0] next_word;
    logic [63:0] prev_word;

    vsu_lane_in u_lane_in (
      .clk         (clk),
      .rst_n       (logic_rst_n),
      .early_rst_n (rst_n),
      .scan_en     (scan_en),
      .in_valid   (lane_in_valid[lane]),
      .in_ready   (lane_in_ready[lane]),
      .in_data    (lane_in_data[64*lane +: 64]),
      .ready_next (ready_next),
      .dequeue    (dequeue),
      .write_slot (write_slot),
      .keep_prev  (keep_prev),
      .head       (head),
      .next_word  (next_word),
      .prev_word  (prev_word)
    );

    vsu_rotate u_rotate (
      .clk            (clk),
      .scan_en        (scan_en),
      .launch         (launch),
      .head           (head),
      .next_word      (next_word),
      .prev_word      (prev_word),
      .operand_select (operand_select[lane]),
      .shift_select   (shift_select[lane]),
      .beat           (beat[lane]),
      .lo_word        (lo_word[lane]),
      .lo_bytes       (lo_bytes[lane]),
      .hi_word        (hi_word[lane]),
      .hi_bytes       (hi_bytes[lane]),
      .seg_even       (seg_even[lane]),
      .seg_odd        (seg_odd[lane]),
      .seg_up         (seg_up[lane]),
      .seg_down       (seg_down[lane]),
      .out_data       (funnel_data[lane]),
      .out_be         (funnel_be[lane])
    );
  end

  // --------------------------------------------------------------------------
  // Butterfly
  // --------------------------------------------------------------------------

  logic               beat_valid;
  logic               beat_east;
  logic [L-1:0][63:0] beat_data;
  logic [L-1:0][7:0]  beat_be;
  logic [L-1:0][3:0]  beat_hops;
  logic [L-1:0][2:0]  beat_wait;
  logic [L-1:0]       beat_live;

  vsu_butterfly #(
    .LANES (L)
  ) u_butterfly (
    .clk         (clk),
    .rst_n       (logic_rst_n),
    .scan_en     (scan_en),
    .in_valid    (rotate_valid),
    .in_data     (funnel_data),
    .in_be       (funnel_be),
    .amount      (rotate_amount),
    .east        (rotate_east),
    .hops        (rotate_hops),
    .wait_cycles (rotate_wait),
    .live        (rotate_live),
    .out_valid   (beat_valid),
    .out_east    (beat_east),
    .out_data    (beat_data),
    .out_be      (beat_be),
    .out_hops    (beat_hops),
    .out_wait    (beat_wait),
    .out_live    (beat_live)
  );

  // --------------------------------------------------------------------------
  // Hop router
  // --------------------------------------------------------------------------

  logic [L-1:0] local_valid;
  logic [L-1:0] eastbound_valid;
  logic [L-1:0] westbound_valid;

  vsu_hop_router #(
    .LANES (L)
  ) u_router (
    .clk             (clk),
    .rst_n           (logic_rst_n),
    .scan_en         (scan_en),
    .beat_valid      (beat_valid),
    .beat_east       (beat_east),
    .beat_data       (beat_data),
    .beat_be         (beat_be),
    .beat_hops       (beat_hops),
    .beat_wait       (beat_wait),
    .beat_live       (beat_live),
    .east_tx_data    (east_tx_data),
    .east_tx_be      (east_tx_be),
    .east_tx_hops    (east_tx_hops),
    .east_tx_wait    (east_tx_wait),
    .east_rx_data    (east_rx_data),
    .east_rx_be      (east_rx_be),
    .east_rx_hops    (east_rx_hops),
    .east_rx_wait    (east_rx_wait),
    .west_tx_data    (west_tx_data),
    .west_tx_be      (west_tx_be),
    .west_tx_hops    (west_tx_hops),
    .west_tx_wait    (west_tx_wait),
    .west_rx_data    (west_rx_data),
    .west_rx_be      (west_rx_be),
    .west_rx_hops    (west_rx_hops),
    .west_rx_wait    (west_rx_wait),
    .local_valid     (local_valid),
    .eastbound_valid (eastbound_valid),
    .westbound_valid (westbound_valid)
  );

  // --------------------------------------------------------------------------
  // Lane output
  // --------------------------------------------------------------------------

  for (genvar lane = 0; lane < L; lane++) begin : g_lane_out
    logic [1:0]       arrive_valid;
    logic [1:0][2:0]  arrive_wait;
    logic [1:0][63:0] arrive_data;
    logic [1:0][7:0]  arrive_be;

    assign arrive_valid = {westbound_valid[lane], eastbound_valid[lane]};
    assign arrive_wait  = {east_rx_wait[3*lane +: 3], west_rx_wait[3*lane +: 3]};
    assign arrive_data  = {east_rx_data[64*lane +: 64], west_rx_data[64*lane +: 64]};
    assign arrive_be    = {east_rx_be[8*lane +: 8], west_rx_be[8*lane +: 8]};

    vsu_lane_out u_lane_out (
      .clk          (clk),
      .rst_n        (logic_rst_n),
      .early_rst_n  (rst_n),
      .scan_en      (scan_en),
      .local_valid  (local_valid[lane]),
      .local_data   (beat_data[lane]),
      .local_be     (beat_be[lane]),
      .arrive_valid (arrive_valid),
      .arrive_wait  (arrive_wait),
      .arrive_data  (arrive_data),
      .arrive_be    (arrive_be),
      .out_valid    (lane_out_valid[lane]),
      .out_data     (lane_out_data[64*lane +: 64]),
      .out_be       (lane_out_be[8*lane +: 8])
    );
  end

endmodule
