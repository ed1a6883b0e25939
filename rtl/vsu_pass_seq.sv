// ============================================================================
// vsu_pass_seq.sv
// Issue decode, descriptor broadcast and pass allocation
// ============================================================================

module vsu_pass_seq
  import vsu_pkg::*;
#(
  parameter int LANES_PER_TILE = 8
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 early_rst_n,

  // Issue
  input  logic                 issue_valid,
  output logic                 issue_ready,
  input  logic [1:0]           issue_op,
  input  logic [1:0]           issue_sew,
  input  logic [1:0]           issue_lmul,
  input  logic [2:0]           issue_seg,
  input  logic [15:0]          issue_offset,
  input  logic [13:0]          issue_vstart,
  input  logic [14:0]          issue_vl,
  input  logic [4:0]           issue_vd,
  input  logic                 issue_en,

  // Descriptor broadcast
  output logic                 ctl_valid,
  output logic [CTL_WIDTH-1:0] ctl_desc,

  // Hazard tracker
  output logic                 pass_valid,
  input  logic                 pass_ready,
  output logic [4:0]           pass_vd,
  output logic                 pass_last,
  output logic                 pass_error,
  input  logic                 op_retire,

  // Events
  output logic                 op_accepted,
  output logic                 op_illegal
);

  localparam int L         = LANES_PER_TILE;
  localparam int LOG_L     = log2_of(L);
  localparam int N         = TILES * L;
  localparam int LOG_N     = log2_of(N);
  localparam int WORDS     = 256 / N;
  localparam int MAX_OPS   = 8;

  // --------------------------------------------------------------------------
  // Pipeline flow
  // --------------------------------------------------------------------------

  logic a_valid;
  logic b_valid;
  logic c_valid;
  logic d_valid;
  logic a_move;
  logic b_move;
  logic c_move;
  logic d_done;
  logic d_send;
  logic accept;
  logic ready_q;
  logic a_valid_next;
  logic d_last;
  logic b_illegal;

  assign issue_ready  = ready_q && issue_en;
  assign accept       = issue_valid && issue_ready;
  assign d_done       = d_valid && pass_ready && d_last;
  assign c_move       = c_valid && (!d_valid || d_done);
  assign b_move       = b_valid && (!c_valid || c_move);
  assign a_move       = a_valid && (!b_valid || b_move);
  assign a_valid_next = accept || (a_valid && !a_move);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      a_valid <= 1'b0;
      b_valid <= 1'b0;
      c_valid <= 1'b0;
    end else begin
      a_valid <= a_valid_next;
      if (a_move) begin
        b_valid <= 1'b1;
      end else if (b_move) begin
        b_valid <= 1'b0;
      end
      if (b_move) begin
        c_valid <= 1'b1;
      end else if (c_move) begin
        c_valid <= 1'b0;
      end
    end
  end

  // Legal operations in flight, counted from acceptance to their last credit,
  // never exceed the depth of the tiles' descriptor queues.
  // An acceptance enters the count one cycle late, through op_accepted, so
  // that issue_valid, which arrives late in the cycle, reaches only the flow
  // registers; ops_kept, the count that ready looks at, is the same in every
  // cycle as if the acceptance had been counted at once. ready_q is low in
  // the cycle after an acceptance, so no decision waits on the late count.
  logic [3:0] ops_count;
  logic [3:0] ops_kept;
  logic       ready_kept;

  assign ops_kept   = ops_count + {3'd0, op_accepted} - {3'd0, b_move && b_illegal} - {3'd0, op_retire};
  assign ready_kept = !(a_valid && !a_move) && (ops_kept < 4'(MAX_OPS));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ops_count   <= 4'd0;
      op_accepted <= 1'b0;
    end else begin
      ops_count   <= ops_kept;
      op_accepted <= accept;
    end
  end

  // Ready falls a cycle ahead of the logic's reset and rises with its
  // release, so no operation is taken at an edge that resets the sequencer.
  always_ff @(posedge clk) begin
    if (!early_rst_n || !rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_kept && !accept;
    end
  end

  // --------------------------------------------------------------------------
  // Stage A: issued fields
  // --------------------------------------------------------------------------

  logic [1:0]  a_op;
  logic [1:0]  a_sew;
  logic [1:0]  a_lmul;
  logic [2:0]  a_seg;
  logic [15:0] a_offset;
  logic [13:0] a_vstart;
  logic [14:0] a_vl;
  logic [4:0]  a_vd;

  // The fields load in every cycle in which the unit offers ready, taken or
  // not, so that issue_valid, which arrives late in the cycle, drives only the
  // flow registers and not the enables of the stage's 60 field registers.
  // Stage A is empty whenever ready_q is set (ready_q follows a cycle in which
  // stage A was empty or moved on and nothing was accepted), so a load without
  // an acceptance overwrites no operation; the check below holds this.
  always_ff @(posedge clk) begin
    if (ready_q) begin
      a_op     <= issue_op;
      a_sew    <= issue_sew;
      a_lmul   <= issue_lmul;
      a_seg    <= issue_seg;
      a_offset <= issue_offset;
      a_vstart <= issue_vstart;
      a_vl     <= issue_vl;
      a_vd     <= issue_vd;
    end
  end

  // --------------------------------------------------------------------------
  // Stage B: limits and legality
  // --------------------------------------------------------------------------

  logic [3:0]  vlmax_log;
  logic [14:0] vlmax;
  logic [6:0]  segment;
  logic        seg_op;
  logic        offset_past_group;
  logic        offset_past_segment;
  logic [6:0]  offset_in_segment;
  logic [4:0]  vd_mask;
  logic        illegal;

  assign vlmax_log           = 4'd11 + {2'd0, a_lmul} - {2'd0, a_sew};
  assign vlmax               = 15'd1 << vlmax_log;
  assign segment             = 7'd1 << a_seg;
  assign seg_op              = a_op[1];
  assign offset_past_group   = a_offset >= {1'b0, vlmax};
  assign offset_past_segment = a_offset >= {9'd0, segment};
  assign offset_in_segment   = offset_past_segment ? segment : a_offset[6:0];
  assign vd_mask             = 5'((1 << a_lmul) - 1);
  assign illegal             = (a_vl > vlmax) || (seg_op && ((a_seg == 3'd0) || (a_seg == 3'd7))) || ((a_vd & vd_mask) != 5'd0);

  logic        b_up;
  logic        b_seg;
  logic [1:0]  b_sew;
  logic [1:0]  b_lmul;
  logic [4:0]  b_vd;
  logic [14:0] b_slide;
  logic [13:0] b_vstart;
  logic [14:0] b_vl;
  logic [14:0] b_vlmax;
  logic [5:0]  b_seg_mask;
  logic [6:0]  b_seg_limit;

  // A segment shift by a whole segment or more moves nothing, so it is routed
  // as a shift by zero and its masks do the work.
  always_ff @(posedge clk) begin
    if (a_move) begin
      b_up        <= !a_op[0];
      b_seg       <= seg_op;
      b_sew       <= a_sew;
      b_lmul      <= a_lmul;
      b_vd        <= a_vd;
      b_illegal   <= illegal;
      b_vstart    <= a_vstart;
      b_vl        <= a_vl;
      b_vlmax     <= vlmax;
      b_seg_mask  <= 6'(segment - 7'd1);
      b_seg_limit <= a_op[0] ? (segment - offset_in_segment) : offset_in_segment;
      if (seg_op) begin
        b_slide <= offset_past_segment ? 15'd0 : {8'd0, a_offset[6:0]};
      end else begin
        b_slide <= offset_past_group ? vlmax : a_offset[14:0];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Stage C: split of the slide, direction and element bounds
  // --------------------------------------------------------------------------

  logic [LOG_N-1:0] lanes;
  logic [12:0]      group_bytes;
  logic [9:0]       byte_shift;
  logic             near;
  logic [6:0]       distance;
  logic             vstart_past;
  logic             slide_above;
  logic [14:0]      lo;

  assign lanes       = b_slide[LOG_N-1:0];
  assign group_bytes = 13'(b_slide >> LOG_N);
  assign byte_shift  = 10'(group_bytes << b_sew);
  assign near        = {1'b0, lanes} <= (LOG_N + 1)'(N / 2);
  assign distance    = near ? 7'(lanes) : 7'(N - int'(lanes));
  assign vstart_past = {1'b0, b_vstart} >= b_vlmax;
  assign slide_above = b_up && !b_seg && (b_slide > {1'b0, b_vstart});
  assign lo          = vstart_past ? b_vlmax : (slide_above ? b_slide : {1'b0, b_vstart});

  logic        c_up;
  logic        c_seg;
  logic [1:0]  c_sew;
  logic [1:0]  c_lmul;
  logic [4:0]  c_vd;
  logic        c_illegal;
  logic [5:0]  c_lanes;
  logic [6:0]  c_words;
  logic [2:0]  c_rest;
  logic [6:0]  c_distance;
  logic        c_east;
  logic [14:0] c_lo;
  logic [14:0] c_hi;
  logic [5:0]  c_seg_mask;
  logic [6:0]  c_seg_limit;

  always_ff @(posedge clk) begin
    if (b_move) begin
      c_up        <= b_up;
      c_seg       <= b_seg;
      c_sew       <= b_sew;
      c_lmul      <= b_lmul;
      c_vd        <= b_vd;
      c_illegal   <= b_illegal;
      c_lanes     <= 6'(lanes);
      c_words     <= byte_shift[9:3];
      c_rest      <= byte_shift[2:0];
      c_distance  <= distance;
      c_east      <= b_up ? near : !near;
      c_lo        <= lo;
      c_hi        <= b_vl;
      c_seg_mask  <= b_seg_mask;
      c_seg_limit <= b_seg_limit;
    end
  end

  // --------------------------------------------------------------------------
  // Stage D: descriptor and pass allocation
  // --------------------------------------------------------------------------

  logic [2:0]  hop_base;
  logic [2:0]  rotate;
  logic [2:0]  hops_max;
  logic [3:0]  element_bytes;
  logic [3:0]  rest_carry;
  logic [9:0]  lo_groups;
  logic [9:0]  hi_groups;
  logic        lead;
  desc_t       desc;

  assign hop_base      = 3'(c_distance >> LOG_L);
  assign rotate        = 3'(c_distance & 7'(L - 1));
  assign hops_max      = hop_base + {2'd0, rotate != 3'd0};
  assign element_bytes = 4'd1 << c_sew;
  assign rest_carry    = {1'b0, c_rest} + element_bytes;
  assign lo_groups     = 10'(c_lo >> LOG_N);
  assign hi_groups     = 10'(c_hi >> LOG_N);

  // In a slide up whose carry lanes take their whole word from the previous
  // source word, those lanes run one beat ahead, since waiting for the next
  // word would cost them a beat spacing of latency.
  assign lead = c_up && !c_seg && (hops_max >= 3'd2) && (rest_carry == 4'd8) && (c_words < 7'(WORDS << c_lmul));

  always_comb begin
    desc.up            = c_up;
    desc.east          = c_east;
    desc.seg_up        = c_seg && c_up;
    desc.seg_down      = c_seg && !c_up;
    desc.sew           = c_sew;
    desc.lanes         = c_lanes;
    desc.hop_base      = hop_base;
    desc.rotate        = rotate;
    desc.pace          = (hops_max >= 3'd2) ? hops_max : 3'd0;
    desc.lead          = lead;
    desc.beats         = 7'(WORDS << c_lmul);
    desc.words         = c_words;
    desc.shift_plain   = c_up ? (4'd8 - {1'b0, c_rest}) : {1'b0, c_rest};
    desc.shift_carry   = c_up ? (lead ? 4'd8 : 4'd8 - rest_carry) : rest_carry;
    desc.lo_lane       = 6'(c_lo & 15'(N - 1));
    desc.lo_bytes      = lo_groups << c_sew;
    desc.lo_bytes_next = (lo_groups + 10'd1) << c_sew;
    desc.hi_lane       = 6'(c_hi & 15'(N - 1));
    desc.hi_bytes      = hi_groups << c_sew;
    desc.hi_bytes_next = (hi_groups + 10'd1) << c_sew;
    desc.seg_mask      = c_seg_mask;
    desc.seg_limit     = c_seg_limit;
  end

  desc_t      d_desc;
  logic [4:0] d_vd;
  logic [2:0] d_left;
  logic       d_error;
  logic       d_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_valid <= 1'b0;
    end else if (c_move) begin
      d_valid <= 1'b1;
    end else if (d_done) begin
      d_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (c_move) begin
      d_desc <= desc;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d_vd    <= 5'd0;
      d_left  <= 3'd0;
      d_error <= 1'b0;
      d_first <= 1'b0;
    end else if (c_move) begin
      d_vd    <= c_vd;
      d_left  <= c_illegal ? 3'd0 : 3'((1 << c_lmul) - 1);
      d_error <= c_illegal;
      d_first <= 1'b1;
    end else if (pass_valid && pass_ready) begin
      d_vd    <= d_vd + 5'd1;
      d_left  <= d_left - 3'd1;
      d_first <= 1'b0;
    end
  end

  assign d_last     = d_left == 3'd0;
  assign pass_valid = d_valid;
  assign pass_vd    = d_vd;
  assign pass_last  = d_last;
  assign pass_error = d_error;

  // The descriptor leaves with the operation's first pass, and the further
  // passes follow into the tracker as credits free its places. Completions
  // arrive in pass order, at least W cycles apart, and each frees a place,
  // so every pass is in the tracker before its own completion arrives.
  assign d_send = d_valid && pass_ready && d_first;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ctl_valid  <= 1'b0;
      op_illegal <= 1'b0;
    end else begin
      ctl_valid  <= d_send && !d_error;
      op_illegal <= c_move && c_illegal;
    end
  end

  always_ff @(posedge clk) begin
    if (d_send) begin
      ctl_desc <= d_desc;
    end
  end

  // --------------------------------------------------------------------------
  // Checks
  // --------------------------------------------------------------------------

  // Stage A holds no operation while ready_q is set, once a reset has been
  // seen; before it the registers can hold any value.
  logic reset_seen = 1'b0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n && reset_seen) begin
      assert (!(ready_q && a_valid));
    end
  end

  // No operation is taken at an edge at which the sequencer is reset.
  always_ff @(posedge clk) begin
    if (reset_seen) begin
      assert (rst_n || !(issue_valid && issue_ready));
    end
  end

endmodule
