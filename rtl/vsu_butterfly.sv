// ============================================================================
// vsu_butterfly.sv
// Rotation of a beat across the tile's lanes
// ============================================================================

module vsu_butterfly #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Beat from the funnels, in source lane order
  input  logic                   in_valid,
  input  logic [LANES-1:0][63:0] in_data,
  input  logic [LANES-1:0][7:0]  in_be,

  // Controls captured with the beat
  input  logic [2:0]             amount,
  input  logic                   east,
  input  logic [LANES-1:0][3:0]  hops,
  input  logic [LANES-1:0][2:0]  wait_cycles,
  input  logic [LANES-1:0]       live,

  // Stage register, in destination lane order
  output logic                   out_valid,
  output logic                   out_east,
  output logic [LANES-1:0][63:0] out_data,
  output logic [LANES-1:0][7:0]  out_be,
  output logic [LANES-1:0][3:0]  out_hops,
  output logic [LANES-1:0][2:0]  out_wait,
  output logic [LANES-1:0]       out_live
);

  localparam int STAGES = vsu_pkg::log2_of(LANES);

  logic [STAGES:0][LANES-1:0][71:0] level;
  logic                             gated_clk;
  logic                             unused_amount;

  // Four-lane tiles use only the low bits of the amount
  assign unused_amount = ^amount;

  // --------------------------------------------------------------------------
  // Rotation
  // --------------------------------------------------------------------------

  // The amount is the eastward rotation; westbound beats arrive with the
  // complement, so every stage moves words towards higher lane indices.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_input
    assign level[0][lane] = {in_be[lane], in_data[lane]};
  end

  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      localparam int FROM = (lane + LANES - (1 << stage)) % LANES;
      assign level[stage+1][lane] = amount[stage] ? level[stage][FROM] : level[stage][lane];
    end
  end

  // --------------------------------------------------------------------------
  // Stage register
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= in_valid;
    end
  end

  vsu_clock_gate u_gate (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    out_east <= east;
    for (int lane = 0; lane < LANES; lane++) begin
      out_data[lane] <= level[STAGES][lane][63:0];
      out_be[lane]   <= level[STAGES][lane][71:64];
      out_hops[lane] <= hops[lane];
      out_wait[lane] <= wait_cycles[lane];
      out_live[lane] <= live[lane];
    end
  end

endmodule
