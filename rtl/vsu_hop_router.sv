// ============================================================================
// vsu_hop_router.sv
// Eastbound and westbound link registers of the tile
// ============================================================================

module vsu_hop_router #(
  parameter int LANES = 8
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // Beat from the butterfly
  input  logic                   beat_valid,
  input  logic                   beat_east,
  input  logic [LANES-1:0][63:0] beat_data,
  input  logic [LANES-1:0][7:0]  beat_be,
  input  logic [LANES-1:0][3:0]  beat_hops,
  input  logic [LANES-1:0][2:0]  beat_wait,
  input  logic [LANES-1:0]       beat_live,

  // Links
  output logic [LANES-1:0][63:0] east_tx_data,
  output logic [LANES-1:0][7:0]  east_tx_be,
  output logic [LANES-1:0][3:0]  east_tx_hops,
  output logic [LANES-1:0][2:0]  east_tx_wait,
  input  logic [LANES-1:0][63:0] east_rx_data,
  input  logic [LANES-1:0][7:0]  east_rx_be,
  input  logic [LANES-1:0][3:0]  east_rx_hops,
  input  logic [LANES-1:0][2:0]  east_rx_wait,
  output logic [LANES-1:0][63:0] west_tx_data,
  output logic [LANES-1:0][7:0]  west_tx_be,
  output logic [LANES-1:0][3:0]  west_tx_hops,
  output logic [LANES-1:0][2:0]  west_tx_wait,
  input  logic [LANES-1:0][63:0] west_rx_data,
  input  logic [LANES-1:0][7:0]  west_rx_be,
  input  logic [LANES-1:0][3:0]  west_rx_hops,
  input  logic [LANES-1:0][2:0]  west_rx_wait,

  // Words delivered to each lane: local, arriving eastbound, arriving westbound
  output logic [LANES-1:0]       local_valid,
  output logic [LANES-1:0]       eastbound_valid,
  output logic [LANES-1:0]       westbound_valid
);

  logic [LANES-1:0] inject;
  logic [LANES-1:0] inject_east;
  logic [LANES-1:0] inject_west;
  logic [LANES-1:0] pass_east;
  logic [LANES-1:0] pass_west;
  logic [LANES-1:0] load_east;
  logic [LANES-1:0] load_west;
  logic [LANES-1:0] east_clk;
  logic [LANES-1:0] west_clk;

  // --------------------------------------------------------------------------
  // Pass, inject and deliver
  // --------------------------------------------------------------------------

  // The hop field is a thermometer code: bit k is set while at least k + 1
  // link registers remain, counting the one the word sits in. A word with one
  // register left is delivered by the tile that receives it, and a passing
  // word moves on with the field shifted down by one.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      inject[lane]          = beat_valid && beat_live[lane] && beat_hops[lane][0];
      inject_east[lane]     = inject[lane] && beat_east;
      inject_west[lane]     = inject[lane] && !beat_east;
      pass_east[lane]       = west_rx_hops[lane][1];
      pass_west[lane]       = east_rx_hops[lane][1];
      load_east[lane]       = pass_east[lane] || inject_east[lane];
      load_west[lane]       = pass_west[lane] || inject_west[lane];
      local_valid[lane]     = beat_valid && beat_live[lane] && !beat_hops[lane][0];
      eastbound_valid[lane] = west_rx_hops[lane][0] && !west_rx_hops[lane][1];
      westbound_valid[lane] = east_rx_hops[lane][0] && !east_rx_hops[lane][1];
    end
  end

  // --------------------------------------------------------------------------
  // Link registers
  // --------------------------------------------------------------------------

  // Beat spacing keeps a passing word and an injected word out of the same
  // slot, so a passing word simply takes precedence.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (!rst_n) begin
        east_tx_hops[lane] <= 4'd0;
        west_tx_hops[lane] <= 4'd0;
      end else begin
        if (pass_east[lane]) begin
          east_tx_hops[lane] <= west_rx_hops[lane] >> 1;
        end else if (inject_east[lane]) begin
          east_tx_hops[lane] <= beat_hops[lane];
        end else begin
          east_tx_hops[lane] <= 4'd0;
        end

        if (pass_west[lane]) begin
          west_tx_hops[lane] <= east_rx_hops[lane] >> 1;
        end else if (inject_west[lane]) begin
          west_tx_hops[lane] <= beat_hops[lane];
        end else begin
          west_tx_hops[lane] <= 4'd0;
        end
      end
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_link
    vsu_clock_gate u_east_gate (
      .clk         (clk),
      .enable      (load_east[lane]),
      .test_enable (scan_en),
      .gated_clk   (east_clk[lane])
    );

    vsu_clock_gate u_west_gate (
      .clk         (clk),
      .enable      (load_west[lane]),
      .test_enable (scan_en),
      .gated_clk   (west_clk[lane])
    );

    logic [63:0] east_data;
    logic [7:0]  east_be;
    logic [2:0]  east_wait;
    logic [63:0] west_data;
    logic [7:0]  west_be;
    logic [2:0]  west_wait;

    always_ff @(posedge east_clk[lane]) begin
      if (pass_east[lane]) begin
        east_data <= west_rx_data[lane];
        east_be   <= west_rx_be[lane];
        east_wait <= west_rx_wait[lane];
      end else begin
        east_data <= beat_data[lane];
        east_be   <= beat_be[lane];
        east_wait <= beat_wait[lane];
      end
    end

    always_ff @(posedge west_clk[lane]) begin
      if (pass_west[lane]) begin
        west_data <= east_rx_data[lane];
        west_be   <= east_rx_be[lane];
        west_wait <= east_rx_wait[lane];
      end else begin
        west_data <= beat_data[lane];
        west_be   <= beat_be[lane];
        west_wait <= beat_wait[lane];
      end
    end

    assign east_tx_data[lane] = east_data;
    assign east_tx_be[lane]   = east_be;
    assign east_tx_wait[lane] = east_wait;
    assign west_tx_data[lane] = west_data;
    assign west_tx_be[lane]   = west_be;
    assign west_tx_wait[lane] = west_wait;
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Checks start after a reset of eight cycles. At start-up the reset
  // pipeline can hold random values and give a shorter pulse, which clears
  // this tile but not the registers that feed its links.
  logic [2:0] reset_cycles = 3'd0;
  logic       checks_on    = 1'b0;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      reset_cycles <= 3'd0;
    end else if (reset_cycles != 3'd7) begin
      reset_cycles <= reset_cycles + 3'd1;
    end else begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (rst_n && checks_on) begin
        assert (!(pass_east[lane] && inject_east[lane]));
        assert (!(pass_west[lane] && inject_west[lane]));
      end
    end
  end

endmodule
