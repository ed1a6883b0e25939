// -----------------------------------------------------------------------------
// vsu_tb_pkg.sv  Testbench reference operations and random source
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

package vsu_tb_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------
  // VSU_LANES_PER_TILE builds the bench for another size, 4 or 8
`ifdef VSU_LANES_PER_TILE
  localparam int LANES_PER_TILE = `VSU_LANES_PER_TILE;
`else
  localparam int LANES_PER_TILE = 8;
`endif
  localparam int LANES          = 8 * LANES_PER_TILE;
  localparam int WORDS          = 16384 / (64 * LANES);
  localparam int VLEN           = 16384;
  localparam int MAX_BEATS      = 8 * WORDS;

  localparam int SLIDE_UP     = 0;
  localparam int SLIDE_DOWN   = 1;
  localparam int SEGMENT_UP   = 2;
  localparam int SEGMENT_DOWN = 3;

  // ---------------------------------------------------------------------------
  // Random numbers
  // ---------------------------------------------------------------------------
  // A private generator keeps runs identical between simulators.
  bit [63:0] random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic void seed_random(int seed);
    random_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    if (random_state == 0)
      random_state = 1;
  endfunction

  function automatic bit [63:0] random64();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state;
  endfunction

  function automatic int random_below(int limit);
    if (limit <= 1)
      return 0;
    return int'(random64() % 64'(limit));
  endfunction

  function automatic int random_range(int low, int high);
    return low + random_below(high - low + 1);
  endfunction

  // ---------------------------------------------------------------------------
  // Rate table
  // ---------------------------------------------------------------------------
  function automatic int hops_for_distance(int distance);
    return (distance + LANES_PER_TILE - 1) / LANES_PER_TILE;
  endfunction

  function automatic int spacing_for_distance(int distance);
    int hops;
    hops = hops_for_distance(distance);
    return (hops <= 1) ? 1 : hops + 1;
  endfunction

  // ---------------------------------------------------------------------------
  // Operation with its source, expected result and progress
  // ---------------------------------------------------------------------------
  class vsu_op;
    int id;
    int op;
    int sew;
    int lmul;
    int seg;
    int offset;
    int vstart;
    int vl;
    int vd;

    bit illegal;
    int m;
    int vlmax;
    int beats;
    int element_bytes;
    int word_shift;
    int lane_shift;
    int distance;
    int spacing;
    int slots;
    bit lead;
    bit paced;

    bit [63:0] source[];
    bit [63:0] data[];
    bit [7:0]  enable[];
    int        depends[];

    bit issued;
    bit presented;
    bit after_paced;
    int issue_cycle;
    int accept_cycle[];
    int out_cycle[];
    int first_out_cycle;
    int latency;
    int pass_lanes[];
    int pass_done_cycle[];
    int pass_done_credits[];
    bit pass_late_reported[];

    function new(int op, int sew, int lmul, int seg, int offset, int vstart, int vl, int vd);
      this.op     = op;
      this.sew    = sew;
      this.lmul   = lmul;
      this.seg    = seg;
      this.offset = offset;
      this.vstart = vstart;
      this.vl     = vl;
      this.vd     = vd;
      derive();
    endfunction

    function void derive();
      int clipped;
      int element_shift;
      int byte_shift;
      int byte_offset;
      m             = 1 << lmul;
      element_bytes = 1 << sew;
      vlmax         = m * VLEN / (8 << sew);
      illegal       = (vl > vlmax) || (vd % m != 0) || (op >= SEGMENT_UP && (seg == 0 || seg == 7));
      beats         = illegal ? 0 : m * WORDS;
      clipped       = (offset < vlmax) ? offset : vlmax;
      byte_offset   = 0;
      if (op >= SEGMENT_UP) begin
        // below 64 lanes a segment can span more than one word of a lane
        element_shift = (offset < (1 << seg)) ? offset / LANES : 0;
        word_shift    = element_shift * element_bytes / 8;
        lane_shift    = offset % LANES;
        paced      = offset < (1 << seg);
      end else begin
        element_shift = clipped / LANES;
        lane_shift    = clipped % LANES;
        byte_shift    = element_shift * element_bytes;
        byte_offset   = byte_shift % 8;
        word_shift    = (offset >= vlmax) ? m * WORDS : byte_shift / 8;
        paced         = word_shift == 0;
      end
      paced    = paced && !illegal;
      distance = (lane_shift <= LANES - lane_shift) ? lane_shift : LANES - lane_shift;
      spacing  = spacing_for_distance(distance);

      // lead lanes present each word one launch ahead of the rest of the beat, at the cost of a slot
      lead = !illegal && op == SLIDE_UP && hops_for_distance(distance) >= 2 && word_shift < m * WORDS
             && byte_offset + element_bytes == 8;
      slots = illegal ? 0 : beats + word_shift + (lead ? 1 : 0);
    endfunction

    function void randomize_source();
      source = new[beats * LANES];
      foreach (source[i])
        source[i] = random64();
    endfunction

    // source element of destination element i; vacated keeps, zero writes 0
    function automatic int source_element(int i, output bit vacated, output bit zero);
      int clipped;
      int g;
      clipped = (offset < vlmax) ? offset : vlmax;
      g       = 1 << seg;
      vacated = 0;
      zero    = 0;
      case (op)
        SLIDE_UP: begin
          vacated = i < clipped;
          return i - clipped;
        end
        SLIDE_DOWN: begin
          zero = i + clipped >= vlmax;
          return i + clipped;
        end
        SEGMENT_UP: begin
          vacated = (i % g) < offset;
          return i - offset;
        end
        default: begin
          zero = (i % g) + offset >= g;
          return i + offset;
        end
      endcase
    endfunction

    function void compute();
      bit vacated;
      bit zero;
      int j;
      int lane;
      int place;
      int source_lane;
      int source_place;
      int index;
      bit [7:0] value;
      data    = new[beats * LANES];
      enable  = new[beats * LANES];
      depends = new[beats * LANES];
      foreach (depends[i]) begin
        data[i]    = '0;
        enable[i]  = '0;
        depends[i] = -1;
      end
      if (illegal)
        return;
      for (int i = 0; i < vlmax; i++) begin
        j            = source_element(i, vacated, zero);
        lane         = i % LANES;
        place        = (i / LANES) * element_bytes;
        source_lane  = j % LANES;
        source_place = (j / LANES) * element_bytes;
        for (int b = 0; b < element_bytes; b++) begin
          index = ((place + b) / 8) * LANES + lane;
          if (!vacated && !zero && depends[index] < (source_place + b) / 8)
            depends[index] = (source_place + b) / 8;
          if (i < vstart || i >= vl || vacated)
            continue;
          value = zero ? 8'h00 : source[((source_place + b) / 8) * LANES + source_lane][8 * ((source_place + b) % 8) +: 8];
          data[index][8 * ((place + b) % 8) +: 8] = value;
          enable[index][(place + b) % 8] = 1'b1;
        end
      end
    endfunction

    function void reset_progress();
      issued          = 0;
      presented       = 0;
      after_paced     = 0;
      first_out_cycle = -1;
      latency         = 0;
      issue_cycle     = 0;
      accept_cycle    = new[beats];
      out_cycle       = new[beats * LANES];
      pass_lanes      = new[m];
      pass_done_cycle = new[m];
      pass_done_credits = new[m];
      pass_late_reported = new[m];
      foreach (accept_cycle[i])
        accept_cycle[i] = 0;
      foreach (out_cycle[i])
        out_cycle[i] = 0;
      for (int p = 0; p < m; p++) begin
        pass_lanes[p]         = 0;
        pass_done_cycle[p]    = 0;
        pass_done_credits[p]  = 0;
        pass_late_reported[p] = 0;
      end
    endfunction

    // carry lanes of a slide up are the ones that lead
    function bit lead_lane(int lane);
      return lead && lane < lane_shift;
    endfunction

    function string describe();
      string names[4] = '{"slide up", "slide down", "segment up", "segment down"};
      string note;
      note = illegal ? " illegal" : lead ? " lead" : "";
      return $sformatf("op %0d (%s k=%0d sew=%0d m=%0d seg=%0d vstart=%0d vl=%0d vd=%0d%s)",
                       id, names[op], offset, 8 << sew, m, seg, vstart, vl, vd, note);
    endfunction
  endclass

endpackage
