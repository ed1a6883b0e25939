// ============================================================================
// vsu_lane_in.sv
// Three-entry lane input buffer
// ============================================================================

module vsu_lane_in (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        early_rst_n,
  input  logic        scan_en,

  // Lane port
  input  logic        in_valid,
  output logic        in_ready,
  input  logic [63:0] in_data,

  // Tile control
  input  logic        ready_next,
  input  logic        dequeue,
  input  logic [2:0]  write_slot,
  input  logic        keep_prev,

  // Funnel operands
  output logic [63:0] head,
  output logic [63:0] next_word,
  output logic [63:0] prev_word
);

  logic        ready_q;
  logic        accept;
  logic        enable;
  logic        gated_clk;
  logic [63:0] entry0;
  logic [63:0] entry1;
  logic [63:0] entry2;
  logic [63:0] prev_q;

  // --------------------------------------------------------------------------
  // Ready
  // --------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!early_rst_n || !rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  assign in_ready = ready_q;
  assign accept   = ready_q & in_valid;

  // No word is taken at an edge at which the tile's logic is reset, once a
  // reset has been seen; before it the registers can hold any value.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (reset_seen) begin
      assert (rst_n || !accept);
    end
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Entries
  // --------------------------------------------------------------------------

  // Entry 0 is the head. A dequeue moves every entry down by one, and an
  // accepted word goes to the slot that the tile control names after that move.
  assign enable = accept | dequeue;

  vsu_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (accept && write_slot[0]) begin
      entry0 <= in_data;
    end else if (dequeue) begin
      entry0 <= entry1;
    end

    if (accept && write_slot[1]) begin
      entry1 <= in_data;
    end else if (dequeue) begin
      entry1 <= entry2;
    end

    if (accept && write_slot[2]) begin
      entry2 <= in_data;
    end

    if (keep_prev) begin
      prev_q <= entry0;
    end
  end

  assign head      = entry0;
  assign next_word = entry1;
  assign prev_word = prev_q;

endmodule
