// ============================================================================
// vsu_rotate.sv
// Byte funnel and byte-enable mask of one lane
// ============================================================================

module vsu_rotate (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        launch,

  // Operands
  input  logic [63:0] head,
  input  logic [63:0] next_word,
  input  logic [63:0] prev_word,

  // Lane controls of the current slot
  input  logic [3:0]  operand_select,
  input  logic [8:0]  shift_select,
  input  logic [5:0]  beat,
  input  logic [6:0]  lo_word,
  input  logic [7:0]  lo_bytes,
  input  logic [6:0]  hi_word,
  input  logic [7:0]  hi_bytes,
  input  logic [7:0]  seg_even,
  input  logic [7:0]  seg_odd,
  input  logic        seg_up,
  input  logic        seg_down,

  // Stage register
  output logic [63:0] out_data,
  output logic [7:0]  out_be
);

  logic [63:0]  low_word;
  logic [63:0]  high_word;
  logic [127:0] pair;
  logic [63:0]  funnel;
  logic [6:0]   beat_wide;
  logic         lo_above;
  logic         lo_equal;
  logic         hi_below;
  logic         hi_equal;
  logic [7:0]   lo_enable;
  logic [7:0]   hi_enable;
  logic [7:0]   seg_hit;
  logic [7:0]   seg_allow;
  logic [7:0]   seg_zero;
  logic [63:0]  zero_mask;
  logic         gated_clk;

  // --------------------------------------------------------------------------
  // Funnel
  // --------------------------------------------------------------------------

  // Slide up pairs the current word with the previous one, slide down the head
  // with the next word. Unselected operands read as zero.
  assign low_word  = ({64{operand_select[0]}} & prev_word) | ({64{operand_select[1]}} & head);
  assign high_word = ({64{operand_select[2]}} & head) | ({64{operand_select[3]}} & next_word);
  assign pair      = {high_word, low_word};

  always_comb begin
    funnel = '0;
    for (int offset = 0; offset <= 8; offset++) begin
      funnel = funnel | ({64{shift_select[offset]}} & pair[8*offset +: 64]);
    end
  end

  // --------------------------------------------------------------------------
  // Byte enables
  // --------------------------------------------------------------------------

  assign beat_wide = {1'b0, beat};
  assign lo_above  = beat_wide > lo_word;
  assign lo_equal  = beat_wide == lo_word;
  assign hi_below  = beat_wide < hi_word;
  assign hi_equal  = beat_wide == hi_word;
  assign lo_enable = {8{lo_above}} | ({8{lo_equal}} & lo_bytes);
  assign hi_enable = {8{hi_below}} | ({8{hi_equal}} & hi_bytes);

  // Segment edges
  assign seg_hit   = beat[0] ? seg_odd : seg_even;
  assign seg_allow = seg_up ? seg_hit : 8'hff;
  assign seg_zero  = seg_down ? seg_hit : 8'h00;

  always_comb begin
    for (int b = 0; b < 8; b++) begin
      zero_mask[8*b +: 8] = {8{seg_zero[b]}};
    end
  end

  // --------------------------------------------------------------------------
  // Stage register
  // --------------------------------------------------------------------------

  vsu_clock_gate u_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    out_data <= funnel & ~zero_mask;
    out_be   <= lo_enable & hi_enable & seg_allow;
  end

endmodule
