// ============================================================================
// vsu_tile_ctrl.sv
// Descriptor queue, slot sequencing and pacing of a tile
// ============================================================================

module vsu_tile_ctrl
  import vsu_pkg::*;
#(
  parameter int LANES_PER_TILE = 8
) (
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            early_rst_n,
  input  logic                            scan_en,
  input  logic [2:0]                      tile_id,

  // Descriptor broadcast
  input  logic                            ctl_valid,
  input  logic [CTL_WIDTH-1:0]            ctl_desc,

  // Lane inputs
  input  logic [LANES_PER_TILE-1:0]       lane_in_valid,
  output logic                            ready_next,
  output logic                            dequeue,
  output logic [2:0]                      write_slot,
  output logic                            keep_prev,

  // Funnel and mask controls, one registered copy a lane
  output logic                            launch,
  output logic [LANES_PER_TILE-1:0][3:0]  operand_select,
  output logic [LANES_PER_TILE-1:0][8:0]  shift_select,
  output logic [LANES_PER_TILE-1:0][5:0]  beat,
  output logic [LANES_PER_TILE-1:0][6:0]  lo_word,
  output logic [LANES_PER_TILE-1:0][7:0]  lo_bytes,
  output logic [LANES_PER_TILE-1:0][6:0]  hi_word,
  output logic [LANES_PER_TILE-1:0][7:0]  hi_bytes,
  output logic [LANES_PER_TILE-1:0][7:0]  seg_even,
  output logic [LANES_PER_TILE-1:0][7:0]  seg_odd,
  output logic [LANES_PER_TILE-1:0]       seg_up,
  output logic [LANES_PER_TILE-1:0]       seg_down,

  // Butterfly controls of the launched beat
  output logic                            rotate_valid,
  output logic [2:0]                      rotate_amount,
  output logic                            rotate_east,
  output logic [LANES_PER_TILE-1:0][3:0]  rotate_hops,
  output logic [LANES_PER_TILE-1:0][2:0]  rotate_wait,
  output logic [LANES_PER_TILE-1:0]       rotate_live,

  // Completion and errors
  output logic                            done_pass,
  output logic                            done_lane_error
);

  localparam int L          = LANES_PER_TILE;
  localparam int N          = TILES * L;
  localparam int LOG_N      = log2_of(N);
  localparam int WORDS      = 256 / N;
  localparam int LOG_WORDS  = log2_of(WORDS);
  localparam int DEPTH      = 8;
  localparam int LATENCY    = 8;

  localparam logic [1:0] PHASE_A = 2'd0;
  localparam logic [1:0] PHASE_B = 2'd1;
  localparam logic [1:0] PHASE_C = 2'd2;
  localparam logic [1:0] PHASE_L = 2'd3;

  // Descriptor fields still needed once the destination lanes are known
  typedef struct packed {
    logic        up;
    logic        east;
    logic        seg_up;
    logic        seg_down;
    logic [1:0]  sew;
    logic [2:0]  hop_base;
    logic [2:0]  rotate;
    logic [2:0]  pace;
    logic        lead;
    logic [6:0]  beats;
    logic [6:0]  words;
    logic [3:0]  shift_plain;
    logic [3:0]  shift_carry;
    logic [5:0]  lo_lane;
    logic [9:0]  lo_bytes;
    logic [9:0]  lo_bytes_next;
    logic [5:0]  hi_lane;
    logic [9:0]  hi_bytes;
    logic [9:0]  hi_bytes_next;
    logic [5:0]  seg_mask;
    logic [6:0]  seg_limit;
  } staged_t;

  // Operation prepared for the slot sequencer, with every per-lane value
  // already resolved for this tile
  typedef struct packed {
    logic                 up;
    logic                 east;
    logic [2:0]           pace;
    logic                 lead;
    logic [L-1:0]         lag;
    logic [L-1:0]         lead_slot;
    logic [6:0]           beats;
    logic [6:0]           words;
    logic [6:0]           middle;
    logic                 words_zero;
    logic                 middle_zero;
    logic [2:0]           amount;
    logic [L-1:0]         seg_up;
    logic [L-1:0]         seg_down;
    logic [L-1:0][8:0]    shift;
    logic [L-1:0][6:0]    lo_word;
    logic [L-1:0][7:0]    lo_bytes;
    logic [L-1:0][6:0]    hi_word;
    logic [L-1:0][7:0]    hi_bytes;
    logic [L-1:0][7:0]    seg_even;
    logic [L-1:0][7:0]    seg_odd;
    logic [L-1:0][3:0]    hops;
    logic [L-1:0][2:0]    wait_cycles;
  } prep_t;

  // --------------------------------------------------------------------------
  // Descriptor input
  // --------------------------------------------------------------------------

  logic  input_valid;
  desc_t input_desc;
  logic  input_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= ctl_valid;
    end
  end

  vsu_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (ctl_valid),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_desc <= desc_t'(ctl_desc);
  end

  // --------------------------------------------------------------------------
  // Descriptor queue
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0][CTL_WIDTH-1:0] queue;
  logic [3:0]                      queue_count;
  logic [3:0]                      queue_slot;
  logic                            queue_pop;
  logic                            queue_clk;
  desc_t                           head;

  assign head       = desc_t'(queue[0]);
  assign queue_slot = queue_count - {3'd0, queue_pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_count <= 4'd0;
    end else begin
      queue_count <= queue_slot + {3'd0, input_valid};
    end
  end

  vsu_clock_gate u_queue_gate (
    .clk         (clk),
    .enable      (input_valid | queue_pop),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    for (int entry = 0; entry < DEPTH; entry++) begin
      if (input_valid && (queue_slot == 4'(entry))) begin
        queue[entry] <= input_desc;
      end else if (queue_pop && (entry < DEPTH - 1)) begin
        queue[entry] <= queue[(entry + 1) % DEPTH];
      end
    end
  end

  // --------------------------------------------------------------------------
  // Destination lanes
  // --------------------------------------------------------------------------

  // The preparation takes two cycles: destination lane and carry first, then
  // the bounds, funnel offsets and segment hits that depend on them.
  logic                    staged_valid;
  staged_t                 staged;
  logic [L-1:0][LOG_N-1:0] staged_dest;
  logic [L-1:0]            staged_carry;
  logic [L-1:0][LOG_N-1:0] dest_lane;
  logic [L-1:0]            dest_carry;
  logic                    staged_load;
  logic                    staged_clk;
  logic                    next_load;
  logic                    next_valid;

  always_comb begin
    logic [LOG_N:0] lane_global;
    logic [LOG_N:0] moved;

    for (int lane = 0; lane < L; lane++) begin
      lane_global = (LOG_N + 1)'(int'(tile_id) * L + lane);
      if (head.up) begin
        moved = lane_global + (LOG_N + 1)'(head.lanes);
      end else begin
        moved = lane_global - (LOG_N + 1)'(head.lanes);
      end
      dest_lane[lane]  = moved[LOG_N-1:0];
      dest_carry[lane] = moved[LOG_N];
    end
  end

  assign staged_load = (queue_count != 4'd0) && (!staged_valid || next_load);
  assign queue_pop   = staged_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      staged_valid <= 1'b0;
    end else if (staged_load) begin
      staged_valid <= 1'b1;
    end else if (next_load) begin
      staged_valid <= 1'b0;
    end
  end

  vsu_clock_gate u_staged_gate (
    .clk         (clk),
    .enable      (staged_load),
    .test_enable (scan_en),
    .gated_clk   (staged_clk)
  );

  always_ff @(posedge staged_clk) begin
    staged.up            <= head.up;
    staged.east          <= head.east;
    staged.seg_up        <= head.seg_up;
    staged.seg_down      <= head.seg_down;
    staged.sew           <= head.sew;
    staged.hop_base      <= head.hop_base;
    staged.rotate        <= head.rotate;
    staged.pace          <= head.pace;
    staged.lead          <= head.lead;
    staged.beats         <= head.beats;
    staged.words         <= head.words;
    staged.shift_plain   <= head.shift_plain;
    staged.shift_carry   <= head.shift_carry;
    staged.lo_lane       <= head.lo_lane;
    staged.lo_bytes      <= head.lo_bytes;
    staged.lo_bytes_next <= head.lo_bytes_next;
    staged.hi_lane       <= head.hi_lane;
    staged.hi_bytes      <= head.hi_bytes;
    staged.hi_bytes_next <= head.hi_bytes_next;
    staged.seg_mask      <= head.seg_mask;
    staged.seg_limit     <= head.seg_limit;
    staged_dest          <= dest_lane;
    staged_carry         <= dest_carry;
  end

  // --------------------------------------------------------------------------
  // Per-lane preparation
  // --------------------------------------------------------------------------

  prep_t prepared;

  always_comb begin
    logic [LOG_N-1:0] dest;
    logic [3:0]       offset;
    logic [9:0]       lo_bound;
    logic [9:0]       hi_bound;
    logic [6:0]       seg_even_offset;
    logic [6:0]       seg_odd_offset;
    logic             hit_even;
    logic             hit_odd;
    logic             wrap;
    logic [2:0]       hop_count;
    logic             closure;
    logic             element_odd;
    logic [L-1:0]     lead_source;

    prepared.up          = staged.up;
    prepared.east        = staged.east;
    prepared.pace        = staged.pace;
    prepared.lead        = staged.lead;
    prepared.beats       = staged.beats;
    prepared.words       = staged.words;
    prepared.middle      = staged.beats - staged.words;
    prepared.words_zero  = staged.words == 7'd0;
    prepared.middle_zero = staged.beats == staged.words;
    prepared.amount      = staged.east ? staged.rotate : 3'((L - int'(staged.rotate)) % L);

    for (int lane = 0; lane < L; lane++) begin
      dest = staged_dest[lane];

      // Funnel offset
      offset = staged_carry[lane] ? staged.shift_carry : staged.shift_plain;
      for (int value = 0; value <= 8; value++) begin
        prepared.shift[lane][value] = offset == 4'(value);
      end

      // Element bounds
      lo_bound = ((LOG_N + 1)'(dest) < (LOG_N + 1)'(staged.lo_lane)) ? staged.lo_bytes_next : staged.lo_bytes;
      hi_bound = ((LOG_N + 1)'(dest) < (LOG_N + 1)'(staged.hi_lane)) ? staged.hi_bytes_next : staged.hi_bytes;
      prepared.lo_word[lane] = lo_bound[9:3];
      prepared.hi_word[lane] = hi_bound[9:3];
      for (int b = 0; b < 8; b++) begin
        prepared.lo_bytes[lane][b] = 3'(b) >= lo_bound[2:0];
        prepared.hi_bytes[lane][b] = 3'(b) < hi_bound[2:0];
      end

      // Segment edges; odd slots differ only when a segment spans two slots
      seg_even_offset = 7'(dest) & {1'b0, staged.seg_mask};
      seg_odd_offset  = (7'(dest) + 7'(N)) & {1'b0, staged.seg_mask};
      hit_even        = seg_even_offset >= staged.seg_limit;
      hit_odd         = seg_odd_offset >= staged.seg_limit;
      for (int b = 0; b < 8; b++) begin
        element_odd = ((b >> staged.sew) % 2) == 1;
        if (staged.sew == 2'd3) begin
          prepared.seg_even[lane][b] = hit_even;
          prepared.seg_odd[lane][b]  = hit_odd;
        end else begin
          prepared.seg_even[lane][b] = element_odd ? hit_odd : hit_even;
          prepared.seg_odd[lane][b]  = element_odd ? hit_odd : hit_even;
        end
      end
      prepared.seg_up[lane]   = staged.seg_up;
      prepared.seg_down[lane] = staged.seg_down;

      // Hops and delay of the word that leaves the butterfly at this lane
      if (staged.east) begin
        wrap = 3'(lane) < staged.rotate;
      end else begin
        wrap = (staged.rotate != 3'd0) && (lane >= L - int'(staged.rotate));
      end
      hop_count = staged.hop_base + {2'd0, wrap};
      if (staged.east) begin
        closure = ({1'b0, tile_id} + {1'b0, hop_count}) >= 4'd8;
      end else begin
        closure = hop_count > tile_id;
      end
      for (int k = 0; k < 4; k++) begin
        prepared.hops[lane][k] = hop_count > 3'(k);
      end
      prepared.wait_cycles[lane] = 3'(MAX_WAIT) - hop_count - {2'd0, closure};
    end

    // Carry lanes that take their whole word from the previous source word
    // run a beat ahead of the other lanes; the butterfly slot of each word
    // follows the rotation.
    for (int lane = 0; lane < L; lane++) begin
      lead_source[lane]  = staged.lead && staged_carry[lane];
      prepared.lag[lane] = staged.lead && !staged_carry[lane];
    end
    for (int slot = 0; slot < L; slot++) begin
      prepared.lead_slot[slot] = lead_source[(slot + L - int'(prepared.amount)) % L];
    end
  end

  // --------------------------------------------------------------------------
  // Next and active operations
  // --------------------------------------------------------------------------

  prep_t next_op;
  logic  next_clk;
  logic  active_valid;
  prep_t active;
  logic  active_load;
  logic  active_clk;

  assign next_load = staged_valid && (!next_valid || active_load);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      next_valid <= 1'b0;
    end else if (next_load) begin
      next_valid <= 1'b1;
    end else if (active_load) begin
      next_valid <= 1'b0;
    end
  end

  vsu_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (scan_en),
    .gated_clk   (next_clk)
  );

  always_ff @(posedge next_clk) begin
    next_op <= prepared;
  end

  vsu_clock_gate u_active_gate (
    .clk         (clk),
    .enable      (active_load),
    .test_enable (scan_en),
    .gated_clk   (active_clk)
  );

  always_ff @(posedge active_clk) begin
    active <= next_op;
  end

  // --------------------------------------------------------------------------
  // Slot sequencing
  // --------------------------------------------------------------------------

  // An operation runs up to three phases of slots. Slide up: q beats with no
  // source, then the funnelled beats, then q discarded source beats. Slide
  // down: q discarded source beats, the funnelled beats, then q zero beats.
  // A slide up with lead lanes starts with one launch more, in which only the
  // lead lanes take part, and its lead lanes sit out the last launch.
  logic [1:0] phase;
  logic [6:0] remain;
  logic       last_slot;
  logic       first_middle;
  logic [5:0] beat_index;
  logic [2:0] pace_count;
  logic [1:0] buffer_count;
  logic [9:0] pending;
  logic       ready_q;

  logic       first_unpaced;
  logic       empty_wait;
  logic       kind_source;
  logic       kind_empty;
  logic       kind_discard;
  logic       kind_lead;
  logic       last_launch;
  logic       have_one;
  logic       have_two;
  logic       pace_ok;
  logic       source_ok;
  logic       advance;
  logic       phase_end;
  logic       op_end;
  logic       accept;

  // An unpaced slide up starts its funnelled beats with two words buffered,
  // as a slide down does, so that the stream runs a word ahead and a slide
  // down after it finds both its first words in time. Its last empty slot
  // waits for the first of them, so that the slots stay back to back.
  assign first_unpaced = first_middle && (active.pace == 3'd0);
  assign empty_wait    = active.up && (phase == PHASE_A) && last_slot && !active.middle_zero && (active.pace == 3'd0) && !have_one;
  assign kind_source  = active_valid && (phase == PHASE_B);
  assign kind_empty   = active_valid && (active.up ? ((phase == PHASE_A) || (phase == PHASE_L)) : (phase == PHASE_C));
  assign kind_lead    = active_valid && (phase == PHASE_L);
  assign kind_discard = active_valid && (active.up ? (phase == PHASE_C) : (phase == PHASE_A));
  assign have_one     = buffer_count != 2'd0;
  assign have_two     = buffer_count[1];
  assign pace_ok      = pace_count == 3'd0;
  assign source_ok    = pace_ok && ((active.up && !first_unpaced) || last_slot ? have_one : have_two);
  assign advance      = (kind_empty && pace_ok && !empty_wait) || (kind_source && source_ok) || (kind_discard && have_one);
  assign launch       = advance && !kind_discard;
  assign dequeue      = advance && !kind_empty;
  assign keep_prev    = advance && kind_source && active.up;
  assign phase_end    = advance && last_slot;
  assign op_end       = phase_end && ((phase == PHASE_C) || ((phase == PHASE_B) && active.words_zero));
  assign last_launch  = launch && last_slot && (phase == PHASE_B);
  assign active_load  = next_valid && (!active_valid || op_end);
  assign accept       = ready_q && (&lane_in_valid);

  // Phase state
  logic [1:0] phase_next;
  logic [6:0] remain_next;
  logic       first_middle_next;
  logic       up_next;

  always_comb begin
    phase_next        = phase;
    remain_next       = remain;
    first_middle_next = first_middle;
    up_next           = active.up;
    if (active_load) begin
      up_next           = next_op.up;
      phase_next        = next_op.lead ? PHASE_L : (next_op.words_zero ? PHASE_B : PHASE_A);
      remain_next       = next_op.lead ? 7'd1 : (next_op.words_zero ? next_op.middle : next_op.words);
      first_middle_next = !next_op.lead && next_op.words_zero;
    end else if (phase_end) begin
      if ((phase == PHASE_L) && !active.words_zero) begin
        phase_next        = PHASE_A;
        remain_next       = active.words;
        first_middle_next = 1'b0;
      end else if ((phase == PHASE_L) || ((phase == PHASE_A) && !active.middle_zero)) begin
        phase_next        = PHASE_B;
        remain_next       = active.middle;
        first_middle_next = 1'b1;
      end else begin
        phase_next        = PHASE_C;
        remain_next       = active.words;
        first_middle_next = 1'b0;
      end
    end else if (advance) begin
      remain_next       = remain - 7'd1;
      first_middle_next = 1'b0;
    end
  end

  // Operand selection of the coming slot: {hi next, hi head, lo head, lo prev}
  logic       empty_next;
  logic       last_next;
  logic [3:0] operand_next;

  assign empty_next = up_next ? ((phase_next == PHASE_A) || (phase_next == PHASE_L)) : (phase_next == PHASE_C);
  assign last_next  = remain_next == 7'd1;

  always_comb begin
    if (empty_next) begin
      operand_next = 4'b0000;
    end else if (up_next) begin
      operand_next = {1'b0, 1'b1, 1'b0, !first_middle_next};
    end else begin
      operand_next = {!(last_next && (phase_next == PHASE_B)), 1'b0, 1'b1, 1'b0};
    end
  end

  // Beat index of the next launch
  logic [5:0] beat_next;

  always_comb begin
    if (active_load) begin
      beat_next = 6'd0;
    end else if (launch) begin
      beat_next = beat_index + 6'd1;
    end else begin
      beat_next = beat_index;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_valid <= 1'b0;
      phase        <= PHASE_A;
      remain       <= 7'd0;
      last_slot    <= 1'b0;
      first_middle <= 1'b0;
      beat_index   <= 6'd0;
    end else begin
      if (active_load) begin
        active_valid <= 1'b1;
      end else if (op_end) begin
        active_valid <= 1'b0;
      end
      phase        <= phase_next;
      remain       <= remain_next;
      last_slot    <= last_next;
      first_middle <= first_middle_next;
      beat_index   <= beat_next;
    end
  end

  // Lane copies of the slot controls; lagging lanes are a beat behind
  logic [L-1:0] lag_next;

  assign lag_next = active_load ? next_op.lag : active.lag;

  always_ff @(posedge clk) begin
    for (int lane = 0; lane < L; lane++) begin
      operand_select[lane] <= operand_next;
      beat[lane]           <= lag_next[lane] ? beat_next - 6'd1 : beat_next;
    end
  end

  // Lane copies of the operation controls
  always_comb begin
    shift_select = active.shift;
    lo_word      = active.lo_word;
    lo_bytes     = active.lo_bytes;
    hi_word      = active.hi_word;
    hi_bytes     = active.hi_bytes;
    seg_even     = active.seg_even;
    seg_odd      = active.seg_odd;
    seg_up       = active.seg_up;
    seg_down     = active.seg_down;
  end

  // --------------------------------------------------------------------------
  // Pacing
  // --------------------------------------------------------------------------

  // The gap after a launch is the spacing of the beat just launched, whatever
  // operation follows it.
  logic [2:0] pace_next;

  always_comb begin
    if (launch) begin
      pace_next = active.pace;
    end else if (!pace_ok) begin
      pace_next = pace_count - 3'd1;
    end else begin
      pace_next = pace_count;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pace_count <= 3'd0;
    end else begin
      pace_count <= pace_next;
    end
  end

  // --------------------------------------------------------------------------
  // Input buffer and ready
  // --------------------------------------------------------------------------

  // Ready is limited to the words that the coming launches use, so that an
  // accepted word waits at most one beat spacing for its launch. It is worked
  // out from the state of the coming cycle, in which the word is taken, and
  // by the needs of the operation that the word belongs to. Once the active
  // operation has taken all its words, the next operation owns the words.
  logic [1:0] count_after;
  logic [1:0] count_taken;
  logic [1:0] count_next;
  logic [9:0] pending_kept;
  logic [9:0] pending_taken;
  logic [9:0] pending_next;

  assign count_after   = buffer_count - {1'b0, dequeue};
  assign count_taken   = count_after + 2'd1;
  assign pending_kept  = pending + (input_valid ? {3'd0, input_desc.beats} : 10'd0);
  assign pending_taken = pending_kept - 10'd1;

  // Words of the active operation still to take, and words of the next
  // operation taken before it starts
  logic [6:0] active_left;
  logic [1:0] early_count;
  logic       early_word;

  assign early_word = !active_valid || (active_left == 7'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active_left <= 7'd0;
      early_count <= 2'd0;
    end else if (active_load) begin
      active_left <= next_op.beats - {5'd0, early_count} - {6'd0, accept && early_word};
      early_count <= 2'd0;
    end else if (accept && early_word) begin
      early_count <= early_count + 2'd1;
    end else if (accept) begin
      active_left <= active_left - 7'd1;
    end
  end

  // The next operation's first launch and how many words it needs then
  logic next_source;
  logic next_empty;
  logic next_two;

  assign next_source = next_valid && !(next_op.up && (!next_op.words_zero || next_op.lead));
  assign next_empty  = next_valid && next_op.up && !next_op.lead && (next_op.pace == 3'd0) && (next_op.words == 7'd1);
  assign next_two    = !next_op.up || (next_op.pace == 3'd0);

  // Ready for each outcome of this cycle's slot and lane handshake, indexed
  // {advance, accept}. Both arrive late, so they only select at the end.
  logic [3:0] ready_case;

  for (genvar outcome = 0; outcome < 4; outcome++) begin : g_ready
    localparam bit ADVANCE = outcome / 2;
    localparam bit TAKEN   = outcome % 2;

    logic       slot_end;
    logic       load;
    logic [1:0] phase_then;
    logic [6:0] remain_then;
    logic       first_then;
    logic [2:0] pace_then;
    logic [1:0] count;
    logic [9:0] pending_then;
    logic       early_then;
    logic [1:0] early_total;

    // State of the coming cycle, as in the phase and pacing logic
    always_comb begin
      slot_end    = ADVANCE && last_slot;
      load        = next_valid && (!active_valid || (slot_end && ((phase == PHASE_C) || ((phase == PHASE_B) && active.words_zero))));
      phase_then  = phase;
      remain_then = ADVANCE ? remain - 7'd1 : remain;
      first_then  = first_middle && !ADVANCE;
      if (load) begin
        phase_then  = next_op.lead ? PHASE_L : (next_op.words_zero ? PHASE_B : PHASE_A);
        remain_then = next_op.lead ? 7'd1 : (next_op.words_zero ? next_op.middle : next_op.words);
        first_then  = !next_op.lead && next_op.words_zero;
      end else if (slot_end) begin
        if ((phase == PHASE_L) && !active.words_zero) begin
          phase_then  = PHASE_A;
          remain_then = active.words;
          first_then  = 1'b0;
        end else if ((phase == PHASE_L) || ((phase == PHASE_A) && !active.middle_zero)) begin
          phase_then  = PHASE_B;
          remain_then = active.middle;
          first_then  = 1'b1;
        end else begin
          phase_then  = PHASE_C;
          remain_then = active.words;
          first_then  = 1'b0;
        end
      end
      if (ADVANCE && !kind_discard) begin
        pace_then = active.pace;
      end else if (!pace_ok) begin
        pace_then = pace_count - 3'd1;
      end else begin
        pace_then = pace_count;
      end
      count        = buffer_count - 2'(ADVANCE && !kind_empty) + 2'(TAKEN);
      pending_then = TAKEN ? pending_taken : pending_kept;
      early_then   = early_word || (TAKEN && (active_left == 7'd1));
      early_total  = early_count + 2'(TAKEN && early_word);
    end

    // Own words: the operation active in the coming cycle, by its phase
    logic       own_valid;
    logic       own_up;
    logic       own_paced;
    logic       own_two;
    logic [1:0] limit;
    logic       paced_use;
    logic       in_time;
    logic       own_ready;

    assign own_valid = load || (active_valid && !(slot_end && ((phase == PHASE_C) || ((phase == PHASE_B) && active.words_zero))));
    assign own_up    = load ? next_op.up : active.up;
    assign own_paced = load ? (next_op.pace != 3'd0) : (active.pace != 3'd0);
    assign own_two   = !own_up || (!own_paced && first_then);

    always_comb begin
      if (!own_valid) begin
        limit = 2'd0;
      end else if (phase_then == PHASE_L) begin
        limit = 2'd0;
      end else if (phase_then == PHASE_A) begin
        limit = (!own_up || (!own_paced && (remain_then <= 7'd2))) ? 2'd3 : 2'd0;
      end else if (phase_then == PHASE_B) begin
        limit = !own_paced ? 2'd3 : (own_up ? 2'd1 : 2'd2);
      end else begin
        limit = own_up ? 2'd3 : 2'd0;
      end
    end

    // Each source word serves two beats, as the previous or next word of one
    // and the head of the other. With wide spacing a word is therefore taken
    // only a cycle before its first launch, to bound its wait.
    assign paced_use = (phase_then == PHASE_B) || (own_up && (phase_then == PHASE_A));
    assign in_time   = (own_two && (count == 2'd0)) ? (pace_then <= 3'd2) : (pace_then <= 3'd1);
    assign own_ready = (count < limit) && (!paced_use || in_time);

    // Next words: taken in the last two slots of an unpaced active operation,
    // as many as the next operation's first launch needs, each no earlier
    // than that launch requires. The active operation's own words are all
    // taken by then, so its slots run one a cycle. An unpaced slide up with
    // one empty slot first takes its first word a slot earlier.
    logic final_phase;
    logic slots_one;
    logic slots_two;
    logic next_ready;

    assign final_phase = (phase_then == PHASE_C) || ((phase_then == PHASE_B) && active.words_zero);
    assign slots_one   = (active.pace == 3'd0) && final_phase && (remain_then <= 7'd1);
    assign slots_two   = (active.pace == 3'd0) && (final_phase ? (remain_then <= 7'd2)
                                                               : ((phase_then == PHASE_B) && (active.words == 7'd1) && (remain_then == 7'd1)));

    always_comb begin
      next_ready = 1'b0;
      if (next_source) begin
        if (early_total == 2'd0) begin
          next_ready = next_two ? slots_two : slots_one;
        end else if (early_total == 2'd1) begin
          next_ready = next_two && slots_one;
        end
      end else if (next_empty) begin
        next_ready = (early_total == 2'd0) && slots_one;
      end
    end

    assign ready_case[outcome] = (pending_then != 10'd0) && (count != 2'd3) && ((!load && early_then) ? next_ready : own_ready);
  end

  // The lane valids arrive late in the cycle, so the count, the pending total
  // and ready are worked out for both outcomes and the accept only selects.
  assign count_next   = accept ? count_taken : count_after;
  assign pending_next = accept ? pending_taken : pending_kept;
  assign ready_next   = advance ? (accept ? ready_case[3] : ready_case[2]) : (accept ? ready_case[1] : ready_case[0]);

  always_comb begin
    write_slot = 3'b000;
    write_slot[count_after] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= 2'd0;
      pending      <= 10'd0;
    end else begin
      buffer_count <= count_next;
      pending      <= pending_next;
    end
  end

  // Same reset as the lane buffers' ready copies
  always_ff @(posedge clk) begin
    if (!early_rst_n || !rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // --------------------------------------------------------------------------
  // Launched beat
  // --------------------------------------------------------------------------

  logic launch_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rotate_valid <= 1'b0;
    end else begin
      rotate_valid <= launch;
    end
  end

  vsu_clock_gate u_launch_gate (
    .clk         (clk),
    .enable      (launch),
    .test_enable (scan_en),
    .gated_clk   (launch_clk)
  );

  always_ff @(posedge launch_clk) begin
    rotate_amount <= active.amount;
    rotate_east   <= active.east;
    rotate_hops   <= active.hops;
    rotate_wait   <= active.wait_cycles;
    if (kind_lead) begin
      rotate_live <= active.lead_slot;
    end else if (active.lead && last_launch) begin
      rotate_live <= ~active.lead_slot;
    end else begin
      rotate_live <= '1;
    end
  end

  // --------------------------------------------------------------------------
  // Completion and errors
  // --------------------------------------------------------------------------

  // Every word is presented a fixed number of cycles after its launch, so the
  // pass ends that many cycles after its last beat launched.
  // With lead lanes the other lanes finish a pass one launch later.
  logic [LATENCY-1:0] pass_end;
  logic [5:0]         beat_lag;
  logic               pass_last;

  assign beat_lag  = beat_index - 6'd1;
  assign pass_last = active.lead ? (!kind_lead && (&beat_lag[LOG_WORDS-1:0])) : (&beat_index[LOG_WORDS-1:0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pass_end        <= '0;
      done_lane_error <= 1'b0;
    end else begin
      pass_end        <= {pass_end[LATENCY-2:0], launch && pass_last};
      done_lane_error <= ready_q && (|lane_in_valid) && !(&lane_in_valid);
    end
  end

  assign done_pass = pass_end[LATENCY-1];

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
    if (rst_n && checks_on) begin
      assert (!(input_valid && (queue_count == 4'(DEPTH)) && !queue_pop));
      assert (!(accept && (buffer_count == 2'd3)));
      assert (!(active_load && active_valid && (active_left != 7'd0)));
    end
  end

endmodule
