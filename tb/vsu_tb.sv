// -----------------------------------------------------------------------------
// vsu_tb.sv  Self-checking top-level testbench of scilla_vsu
// -----------------------------------------------------------------------------
`timescale 1ns/1ps

module vsu_tb;
  import vsu_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------
  localparam int SCAN_WIDTH      = 8 * 11 + 4;
  localparam int CREDIT_DELAY    = 8;
  localparam int LATENCY_LIMIT   = 14;
  localparam int RESET_GRACE     = 8;
  localparam int RESET_CYCLES    = 8;
  localparam int RESET_TAKE_EDGE = 7;
  localparam int MAX_PASSES      = 8;
  localparam int MAX_OPERATIONS  = 8;
  localparam int STALL_LIMIT     = 3000;
  localparam real HCLK_PERIOD    = 2.0;
  localparam real WATCHDOG_NS    = 40000.0;

  localparam bit [11:0] REG_ID           = 12'h000;
  localparam bit [11:0] REG_CTRL         = 12'h004;
  localparam bit [11:0] REG_STATUS       = 12'h008;
  localparam bit [11:0] REG_ERROR        = 12'h00C;
  localparam bit [11:0] REG_OP_COUNT     = 12'h010;
  localparam bit [11:0] REG_CREDIT_COUNT = 12'h014;
  localparam bit [31:0] ID_VALUE         = 32'h5653_0000 + (LANES_PER_TILE << 8) + LANES;

  // ---------------------------------------------------------------------------
  // Ports of the unit
  // ---------------------------------------------------------------------------
  logic                    clk = 0;
  logic                    rst_n = 0;
  logic                    hclk = 0;
  logic                    shift_clk0;
  logic                    shift_clk1;
  logic                    shift_clk2;
  logic                    shift_clk3;
  logic                    test_mode = 0;
  logic                    scan_en = 0;
  logic [SCAN_WIDTH-1:0]   scan_in = '0;
  logic [SCAN_WIDTH-1:0]   scan_out;

  logic [LANES-1:0]        lane_in_valid = '0;
  logic [LANES-1:0]        lane_in_ready;
  logic [64*LANES-1:0]     lane_in_data = '0;
  logic [LANES-1:0]        lane_out_valid;
  logic [64*LANES-1:0]     lane_out_data;
  logic [8*LANES-1:0]      lane_out_be;

  logic                    issue_valid = 0;
  logic                    issue_ready;
  logic [1:0]              issue_op = '0;
  logic [1:0]              issue_sew = '0;
  logic [1:0]              issue_lmul = '0;
  logic [2:0]              issue_seg = '0;
  logic [15:0]             issue_offset = '0;
  logic [13:0]             issue_vstart = '0;
  logic [14:0]             issue_vl = '0;
  logic [4:0]              issue_vd = '0;

  logic                    credit_valid;
  logic [4:0]              credit_vd;
  logic                    credit_last;
  logic                    credit_error;

  logic                    ahb_hresetn = 0;
  logic                    ahb_hsel = 0;
  logic [11:0]             ahb_haddr = '0;
  logic [1:0]              ahb_htrans = '0;
  logic                    ahb_hwrite = 0;
  logic [2:0]              ahb_hsize = 3'd2;
  logic [31:0]             ahb_hwdata = '0;
  logic                    ahb_hready;
  logic                    ahb_hreadyout;
  logic [31:0]             ahb_hrdata;
  logic                    ahb_hresp;

  // single slave on the bus
  assign ahb_hready = ahb_hreadyout;

  // capture pulses on all four shift clocks together, in step with clk
  logic capture_pulses = 0;

  assign {shift_clk3, shift_clk2, shift_clk1, shift_clk0} = {4{capture_pulses & clk}};

  // The override is written only for another size, because the planned unit
  // must stand in the bench exactly as it is built.
`ifdef VSU_LANES_PER_TILE
  scilla_vsu #(.LANES_PER_TILE(LANES_PER_TILE)) dut (
`else
  scilla_vsu dut (
`endif
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .shift_clk0     (shift_clk0),
    .shift_clk1     (shift_clk1),
    .shift_clk2     (shift_clk2),
    .shift_clk3     (shift_clk3),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .lane_in_valid  (lane_in_valid),
    .lane_in_ready  (lane_in_ready),
    .lane_in_data   (lane_in_data),
    .lane_out_valid (lane_out_valid),
    .lane_out_data  (lane_out_data),
    .lane_out_be    (lane_out_be),
    .issue_valid    (issue_valid),
    .issue_ready    (issue_ready),
    .issue_op       (issue_op),
    .issue_sew      (issue_sew),
    .issue_lmul     (issue_lmul),
    .issue_seg      (issue_seg),
    .issue_offset   (issue_offset),
    .issue_vstart   (issue_vstart),
    .issue_vl       (issue_vl),
    .issue_vd       (issue_vd),
    .credit_valid   (credit_valid),
    .credit_vd      (credit_vd),
    .credit_last    (credit_last),
    .credit_error   (credit_error),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp),
    .ahb_hresetn    (ahb_hresetn)
  );

  // ---------------------------------------------------------------------------
  // Run settings and error count
  // ---------------------------------------------------------------------------
  string test_name;
  int    seed = 0;
  real   period_ns = 0.0;
  int    errors = 0;
  int    cycle = 0;

  function automatic void fail(string message);
    if (errors >= 20)
      return;
    errors++;
    $display("ERROR %0.2f ns cycle %0d: %s", $realtime, cycle, message);
    if (errors >= 20) begin
      $display("too many errors");
      $display("BENCH FAIL");
      $fatal(1, "bench failed");
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.68;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // hclk starts off phase to keep the domains unrelated
  initial begin
    #0.217;
    forever #(HCLK_PERIOD / 2.0) hclk = ~hclk;
  end

  initial begin
    #(WATCHDOG_NS);
    fail("watchdog: run did not finish");
    $display("BENCH FAIL");
    $fatal(1, "bench failed");
  end

  // ---------------------------------------------------------------------------
  // Scoreboard state
  // ---------------------------------------------------------------------------
  vsu_op ops[$];
  int    issue_queue[$];
  int    source_queue[$];
  int    expect_words[LANES][$];
  int    expect_credits[$];
  int    flight_words[LANES][$];
  int    flight_credits[$];
  bit    flight_checked = 0;
  int    flight_word_count = 0;
  int    flight_credit_count = 0;

  int    expected_words = 0;
  int    pending_beats = 0;
  int    last_activity = 0;
  int    grace_until = 0;
  int    lane_last_cycle[LANES] = '{default: 0};
  int    lane_last_spacing[LANES] = '{default: 0};

  int    issue_gap_max = 0;
  int    issue_gap_count = 0;
  int    lane_gap_percent = 0;
  bit    lanes_hold = 0;
  bit    issue_blocked = 0;
  bit    checks_on = 0;
  bit    measure_latency = 0;
  int    max_latency = 0;

  int    accepted_ops = 0;
  int    issued_passes = 0;
  int    returned_credits = 0;
  int    max_outstanding = 0;
  int    max_outstanding_at_issue = 0;
  int    given_credits = 0;
  int    open_operations = 0;
  logic  retiring_now;

  bit    core_reset_request = 0;
  bit    core_release_request = 0;
  bit    fabric_reset_request = 0;
  bit    fabric_release_request = 0;

  // credits given since the pass's last word; each one may delay the pass's own credit by a cycle
  function automatic int credits_between(vsu_op o, int pass);
    return given_credits - o.pass_done_credits[pass];
  endfunction

  function automatic vsu_op make_op(int op, int sew, int lmul, int seg, int offset, int vstart, int vl, int vd);
    vsu_op o;
    o    = new(op, sew, lmul, seg, offset, vstart, vl, vd);
    o.id = ops.size();
    o.randomize_source();
    o.compute();
    o.reset_progress();
    ops.push_back(o);
    return o;
  endfunction

  function automatic void issue(vsu_op o);
    issue_queue.push_back(o.id);
  endfunction

  function automatic vsu_op random_op(bit allow_illegal);
    int op;
    int sew;
    int lmul;
    int seg;
    int vlmax;
    int k;
    int vl;
    int vstart;
    int vd;
    op    = random_below(4);
    sew   = random_below(4);
    lmul  = random_below(8) < 5 ? 0 : random_below(4);
    seg   = random_range(1, 6);
    vlmax = (1 << lmul) * VLEN / (8 << sew);
    case (random_below(5))
      0: k = random_below(8);
      1: k = random_below(65);
      2: k = random_below(vlmax + 2);
      3: k = random_below(1 << seg) + 1;
      default: k = random_below(40);
    endcase
    vl     = random_below(3) != 0 ? vlmax : random_below(vlmax + 1);
    vstart = random_below(3) != 0 ? 0 : random_below(vl + 1);
    vd     = random_below(32 >> lmul) << lmul;
    if (allow_illegal && random_below(10) == 0) begin
      case (random_below(3))
        0: vl = vlmax + 1 + random_below(100);
        1: begin
          op  = random_range(2, 3);
          seg = random_below(2) * 7;
        end
        default: begin
          lmul = random_range(1, 3);
          vd   = (random_below(16) << 1) | 1;
        end
      endcase
    end
    return make_op(op, sew, lmul, seg, k, vstart, vl, vd);
  endfunction

  // ---------------------------------------------------------------------------
  // Input drivers, at the falling edge of clk
  // ---------------------------------------------------------------------------
  vsu_op release_op = null;
  bit lane_presenting = 0;
  bit lane_sync_request = 0;
  bit issue_presenting = 0;
  bit hold_inputs = 0;

  always @(negedge clk) begin
    vsu_op o;
    int    item;

    // core reset requests
    if (core_reset_request) begin
      core_reset_request = 0;
      rst_n              = 0;
      grace_until        = cycle + RESET_GRACE;
      for (int l = 0; l < LANES; l++)
        flight_words[l] = expect_words[l];
      flight_credits = expect_credits;
      flight_checked = checks_on;
      discard_traffic();
    end
    if (core_release_request) begin
      core_release_request = 0;
      rst_n                = 1;
      for (int l = 0; l < LANES; l++)
        flight_words[l].delete();
      flight_credits.delete();
      if (release_op != null)
        issue_queue.push_back(release_op.id);
      release_op = null;
    end

    // issue port
    if (issue_gap_count > 0)
      issue_gap_count--;
    if (issue_queue.size() > 0 && (issue_presenting || issue_gap_count == 0)) begin
      o            = ops[issue_queue[0]];
      issue_valid  = 1;
      issue_presenting = 1;
      issue_op     = 2'(o.op);
      issue_sew    = 2'(o.sew);
      issue_lmul   = 2'(o.lmul);
      issue_seg    = 3'(o.seg);
      issue_offset = 16'(o.offset);
      issue_vstart = 14'(o.vstart);
      issue_vl     = 15'(o.vl);
      issue_vd     = 5'(o.vd);
      if (!o.presented) begin
        o.presented = 1;
        for (int b = 0; b < o.beats; b++)
          source_queue.push_back(o.id * 64 + b);
      end
    end else begin
      issue_valid = 0;
      {issue_op, issue_sew, issue_lmul, issue_seg} = 9'(random64());
      {issue_offset, issue_vstart, issue_vl, issue_vd} = 50'(random64());
    end

    // lanes, all in step
    if (source_queue.size() > 0 && (lane_presenting || (!lanes_hold && random_below(100) >= lane_gap_percent))) begin
      item = source_queue[0];
      o    = ops[item / 64];
      for (int l = 0; l < LANES; l++)
        lane_in_data[64 * l +: 64] = o.source[(item % 64) * LANES + l];
      lane_in_valid   = '1;
      lane_presenting = 1;
    end else begin
      lane_in_valid = '0;
      for (int l = 0; l < LANES; l++)
        lane_in_data[64 * l +: 64] = random64();
    end

    // deliberate break of the lane contract, half of tile 0 only
    if (lane_sync_request && lane_in_ready[0] === 1'b1) begin
      lane_sync_request = 0;
      lane_in_valid     = LANES'((1 << (LANES_PER_TILE / 2)) - 1);
    end

    // a short slide and a beat offered on every cycle, whatever the unit does
    if (hold_inputs) begin
      issue_valid   = 1;
      issue_op      = 2'(SLIDE_UP);
      issue_sew     = 2'd0;
      issue_lmul    = 2'd0;
      issue_seg     = 3'd1;
      issue_offset  = 16'd1;
      issue_vstart  = 14'd0;
      issue_vl      = 15'(VLEN / 8);
      issue_vd      = 5'd0;
      lane_in_valid = '1;
    end
  end

  function automatic void discard_traffic();
    issue_queue.delete();
    source_queue.delete();
    for (int l = 0; l < LANES; l++) begin
      expect_words[l].delete();
      lane_last_spacing[l] = 0;
    end
    expect_credits.delete();
    expected_words  = 0;
    pending_beats   = 0;
    lane_presenting = 0;
    issue_presenting = 0;
    accepted_ops    = 0;
    issued_passes   = 0;
    returned_credits = 0;
    given_credits   = 0;
    open_operations = 0;
    issue_valid     = 0;
    lane_in_valid   = '0;
  endfunction

  // ---------------------------------------------------------------------------
  // Monitor and checks, at the rising edge of clk
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    cycle++;
    if (checks_on)
      check_cycle();
  end

  function automatic bit in_grace();
    return cycle <= grace_until;
  endfunction

  // Until the core reset has passed its synchronizer, words and credits may
  // still leave, but only for work that was in flight, and a credit only
  // once its pass has ended on every lane.
  function automatic void check_in_flight();
    vsu_op o;
    int    item;
    int    pass;
    for (int l = 0; l < LANES; l++) begin
      if (lane_out_valid[l] !== 1'b1)
        continue;
      if (flight_words[l].size() == 0) begin
        fail($sformatf("lane %0d presented a word in the core reset with none in flight", l));
        continue;
      end
      item = flight_words[l].pop_front();
      o    = ops[item / 64];
      flight_word_count++;
      if (item % 64 % WORDS == WORDS - 1) begin
        pass = (item % 64) / WORDS;
        o.pass_lanes[pass]++;
        o.pass_done_cycle[pass] = cycle;
      end
    end
    if (credit_valid === 1'b1) begin
      if (flight_credits.size() == 0) begin
        fail($sformatf("credit vd %0d in the core reset with none in flight", credit_vd));
      end else begin
        item = flight_credits.pop_front();
        o    = ops[item / 16];
        pass = item % 16;
        flight_credit_count++;
        if (credit_vd !== 5'(o.vd + pass) || credit_last !== (o.illegal || pass == o.m - 1)
            || credit_error !== o.illegal)
          fail($sformatf("%s pass %0d: credit in the core reset with vd %0d last %b error %b", o.describe(), pass,
                         credit_vd, credit_last, credit_error));
        if (!o.illegal && (o.pass_lanes[pass] != LANES || o.pass_done_cycle[pass] >= cycle))
          fail($sformatf("%s pass %0d: credit in the core reset before its last word on every lane (%0d lanes done)",
                         o.describe(), pass, o.pass_lanes[pass]));
      end
    end
  endfunction

  function automatic void check_cycle();
    vsu_op o;
    int    item;
    int    pass;
    int    index;
    bit    ready;
    bit    in_reset;
    bit [63:0] mask;
    bit [63:0] got;
    bit [7:0]  got_be;

    in_reset = !rst_n && !in_grace();

    // unknown control outputs
    if ($isunknown({issue_ready, lane_in_ready, lane_out_valid, credit_valid}))
      fail("control output unknown");
    if (credit_valid === 1'b1 && $isunknown({credit_vd, credit_last, credit_error}))
      fail("credit fields unknown");

    // ready is the same on every lane
    if (lane_in_ready !== '0 && lane_in_ready !== '1)
      fail($sformatf("lane_in_ready differs between lanes: %h", lane_in_ready));
    ready = lane_in_ready[0];

    if (in_reset) begin
      if (issue_ready || ready || lane_out_valid != '0 || credit_valid)
        fail($sformatf("port active in core reset: issue_ready %b lane_in_ready %b lane_out_valid %h credit_valid %b",
                       issue_ready, ready, lane_out_valid, credit_valid));
      return;
    end
    if (!rst_n) begin
      if (flight_checked)
        check_in_flight();
      return;
    end

    retiring_now = credit_valid && credit_last && !credit_error;

    if (issue_blocked && issue_ready)
      fail("issue_ready high with ISSUE_EN cleared");
    if (issued_passes - returned_credits > max_outstanding)
      max_outstanding = issued_passes - returned_credits;

    // ready only while an issued operation waits for source beats
    if (ready && pending_beats == 0)
      fail("lane_in_ready high with no issued operation waiting for source beats");

    // issue handshake
    if (issue_valid && issue_ready) begin
      if (issue_blocked)
        fail("operation accepted after ISSUE_EN was cleared");
      if (issue_queue.size() == 0) begin
        fail("issue accepted with no operation presented");
      end else begin
        o = ops[issue_queue.pop_front()];
        issue_presenting = 0;
        if (issue_gap_max > 0)
          issue_gap_count = random_below(issue_gap_max + 1);
        o.issued      = 1;
        o.issue_cycle = cycle;
        pending_beats += o.beats;
        if (issued_passes - returned_credits > max_outstanding_at_issue)
          max_outstanding_at_issue = issued_passes - returned_credits;
        if (!o.illegal && open_operations - retiring_now >= MAX_OPERATIONS)
          fail($sformatf("%s accepted with %0d legal operations awaiting their last credit", o.describe(), open_operations));
        if (!o.illegal)
          open_operations++;
        issued_passes += o.illegal ? 1 : o.m;
        accepted_ops++;
        for (int b = 0; b < o.beats; b++)
          for (int l = 0; l < LANES; l++)
            expect_words[l].push_back(o.id * 64 + b);
        expected_words += o.beats * LANES;
        for (int p = 0; p < (o.illegal ? 1 : o.m); p++)
          expect_credits.push_back(o.id * 16 + p);
        last_activity = cycle;
      end
    end

    // lane input handshake
    if (lane_in_valid === '1 && ready) begin
      item = source_queue.pop_front();
      o    = ops[item / 64];
      if (!o.issued)
        fail($sformatf("source beat %0d of %s accepted before its issue", item % 64, o.describe()));
      o.accept_cycle[item % 64] = cycle;
      pending_beats--;
      lane_presenting = 0;
      last_activity   = cycle;
    end

    // lane outputs
    for (int l = 0; l < LANES; l++) begin
      if (!lane_out_valid[l])
        continue;
      last_activity = cycle;
      if (expect_words[l].size() == 0) begin
        fail($sformatf("lane %0d presented a word with none expected", l));
        continue;
      end
      item  = expect_words[l].pop_front();
      expected_words--;
      o     = ops[item / 64];
      index = (item % 64) * LANES + l;
      got    = lane_out_data[64 * l +: 64];
      got_be = lane_out_be[8 * l +: 8];
      for (int b = 0; b < 8; b++)
        mask[8 * b +: 8] = {8{o.enable[index][b]}};
      if (got_be !== o.enable[index] || (got & mask) !== (o.data[index] & mask))
        fail($sformatf("%s beat %0d lane %0d: got %h be %h, expected %h be %h",
                       o.describe(), item % 64, l, got, got_be, o.data[index], o.enable[index]));
      o.out_cycle[index] = cycle;
      if (l == 0 && item % 64 == 0)
        o.first_out_cycle = cycle;

      // spacing of launches seen at the lane
      if (lane_last_spacing[l] > 0 && o.paced && cycle - lane_last_cycle[l] < lane_last_spacing[l])
        fail($sformatf("%s beat %0d lane %0d: %0d cycles after the previous word, spacing %0d",
                       o.describe(), item % 64, l, cycle - lane_last_cycle[l], lane_last_spacing[l]));
      lane_last_cycle[l]   = cycle;
      lane_last_spacing[l] = o.paced ? o.spacing : 0;

      // latency from the later operand word
      if (measure_latency && o.depends[index] >= 0) begin
        if (cycle - o.accept_cycle[o.depends[index]] > max_latency)
          max_latency = cycle - o.accept_cycle[o.depends[index]];
        // only the first miss of each operation is reported
        if (cycle - o.accept_cycle[o.depends[index]] > LATENCY_LIMIT && o.latency <= LATENCY_LIMIT && !o.after_paced)
          fail($sformatf("%s beat %0d lane %0d: latency %0d cycles", o.describe(), item % 64, l,
                         cycle - o.accept_cycle[o.depends[index]]));
        if (cycle - o.accept_cycle[o.depends[index]] > o.latency)
          o.latency = cycle - o.accept_cycle[o.depends[index]];
      end

      // pass progress
      if (item % 64 % WORDS == WORDS - 1) begin
        pass = (item % 64) / WORDS;
        o.pass_lanes[pass]++;
        o.pass_done_cycle[pass] = cycle;
        o.pass_done_credits[pass] = given_credits;
      end
    end

    // credits
    if (credit_valid) begin
      last_activity = cycle;
      given_credits++;
      returned_credits++;
      if (credit_last && !credit_error)
        open_operations--;
      if (expect_credits.size() == 0) begin
        fail($sformatf("credit vd %0d with none expected", credit_vd));
      end else begin
        item = expect_credits.pop_front();
        o    = ops[item / 16];
        pass = item % 16;
        if (credit_vd !== 5'(o.vd + pass) || credit_last !== (o.illegal || pass == o.m - 1) || credit_error !== o.illegal)
          fail($sformatf("%s pass %0d: credit vd %0d last %b error %b", o.describe(), pass, credit_vd, credit_last, credit_error));
        if (!o.illegal && (o.pass_lanes[pass] != LANES || o.pass_done_cycle[pass] >= cycle))
          fail($sformatf("%s pass %0d: credit before the cycle after its last word on every lane (%0d lanes done)",
                         o.describe(), pass, o.pass_lanes[pass]));
        else if (!o.illegal && cycle - o.pass_done_cycle[pass] > CREDIT_DELAY + credits_between(o, pass) - 1)
          fail($sformatf("%s pass %0d: credit %0d cycles after its last word", o.describe(), pass,
                         cycle - o.pass_done_cycle[pass]));
      end
    end

    // credits that are due
    foreach (expect_credits[i]) begin
      o    = ops[expect_credits[i] / 16];
      pass = expect_credits[i] % 16;
      if (!o.illegal && o.pass_lanes[pass] == LANES && cycle - o.pass_done_cycle[pass] > CREDIT_DELAY + credits_between(o, pass)
          && !o.pass_late_reported[pass]) begin
        o.pass_late_reported[pass] = 1;
        fail($sformatf("%s pass %0d: no credit %0d cycles after its last word", o.describe(), pass, CREDIT_DELAY));
      end
    end

    // progress
    if ((issue_queue.size() > 0 || expected_words > 0 || expect_credits.size() > 0) && !lanes_hold
        && !issue_blocked && cycle - last_activity > STALL_LIMIT) begin
      fail($sformatf("no progress for %0d cycles: %0d to issue, %0d words and %0d credits expected",
                     STALL_LIMIT, issue_queue.size(), expected_words, expect_credits.size()));
      last_activity = cycle;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // AHB-Lite master
  // ---------------------------------------------------------------------------
  typedef struct {
    bit        sel;
    bit [1:0]  trans;
    bit        write;
    bit [11:0] address;
    bit [2:0]  size;
    bit [31:0] wdata;
  } ahb_request_t;

  ahb_request_t ahb_requests[int];
  int           ahb_queue[$];
  bit [31:0]    ahb_rdata[int];
  bit           ahb_error[int];
  int           ahb_waits[int];
  bit           ahb_done[int];
  real          ahb_done_time[int];
  int           ahb_next = 0;
  int           ahb_address_id = -1;
  int           ahb_data_id = -1;
  int           ahb_data_waits = 0;
  bit           ahb_last_resp = 0;
  bit           ahb_check_on = 0;

  function automatic int ahb_post(bit write, bit [11:0] address, bit [31:0] wdata,
                                  bit [2:0] size = 3'd2, bit [1:0] trans = 2'd2, bit sel = 1);
    ahb_request_t r;
    r.sel     = sel;
    r.trans   = trans;
    r.write   = write;
    r.address = address;
    r.size    = size;
    r.wdata   = wdata;
    ahb_requests[ahb_next] = r;
    ahb_done[ahb_next]     = 0;
    ahb_queue.push_back(ahb_next);
    return ahb_next++;
  endfunction

  always @(posedge hclk) begin
    if (ahb_check_on) begin
      if ($isunknown({ahb_hreadyout, ahb_hresp}))
        fail("AHB response unknown");
    end
    if (ahb_hresetn) begin
      if (ahb_data_id >= 0) begin
        if (ahb_hreadyout) begin
          ahb_rdata[ahb_data_id]     = ahb_hrdata;
          ahb_error[ahb_data_id]     = ahb_hresp;
          ahb_waits[ahb_data_id]     = ahb_data_waits;
          ahb_done_time[ahb_data_id] = $realtime;
          if (ahb_hresp && (ahb_data_waits == 0 || !ahb_last_resp))
            fail($sformatf("AHB ERROR response at %h without its first cycle", ahb_requests[ahb_data_id].address));
          if (!ahb_hresp && ahb_data_waits > 0 && ahb_last_resp)
            fail("AHB OKAY after a wait state with HRESP high");
          ahb_done[ahb_data_id] = 1;
          ahb_data_id = -1;
        end else begin
          ahb_data_waits++;
          ahb_last_resp = ahb_hresp;
        end
      end
      if (ahb_hreadyout && ahb_address_id >= 0) begin
        ahb_data_id    = ahb_address_id;
        ahb_address_id = -1;
        ahb_data_waits = 0;
        ahb_last_resp  = 0;
      end
    end
  end

  always @(negedge hclk) begin
    ahb_request_t r;

    if (fabric_reset_request) begin
      fabric_reset_request = 0;
      ahb_hresetn          = 0;
      ahb_queue.delete();
      ahb_address_id = -1;
      ahb_data_id    = -1;
    end
    if (fabric_release_request) begin
      fabric_release_request = 0;
      ahb_hresetn            = 1;
    end

    if (ahb_data_id >= 0 && ahb_requests[ahb_data_id].write)
      ahb_hwdata = ahb_requests[ahb_data_id].wdata;
    else
      ahb_hwdata = 32'(random64());

    if (ahb_address_id < 0 && ahb_queue.size() > 0)
      ahb_address_id = ahb_queue.pop_front();
    if (ahb_address_id >= 0) begin
      r          = ahb_requests[ahb_address_id];
      ahb_hsel   = r.sel;
      ahb_htrans = r.trans;
      ahb_hwrite = r.write;
      ahb_haddr  = r.address;
      ahb_hsize  = r.size;
    end else begin
      ahb_hsel   = random64() % 4 == 0;
      ahb_htrans = 2'd0;
      ahb_hwrite = 1'(random64());
      ahb_haddr  = 12'(random64());
      ahb_hsize  = 3'd2;
    end
  end

  function automatic string error_note(bit error);
    return error ? " ERROR" : "";
  endfunction

  function automatic string direction_note(bit write);
    return write ? "write" : "read";
  endfunction

  task automatic ahb_wait(int id);
    while (!ahb_done[id])
      @(posedge hclk);
  endtask

  task automatic ahb_read(bit [11:0] address, output bit [31:0] data, output bit error);
    int id;
    id = ahb_post(0, address, 0);
    ahb_wait(id);
    data  = ahb_rdata[id];
    error = ahb_error[id];
  endtask

  task automatic ahb_write(bit [11:0] address, bit [31:0] data, output bit error);
    int id;
    id = ahb_post(1, address, data);
    ahb_wait(id);
    error = ahb_error[id];
  endtask

  task automatic expect_read(bit [11:0] address, bit [31:0] value, bit [31:0] mask = 32'hFFFF_FFFF);
    bit [31:0] data;
    bit        error;
    ahb_read(address, data, error);
    if (error || (data & mask) !== (value & mask))
      fail($sformatf("AHB read %h: got %h%s, expected %h (mask %h)", address, data, error_note(error), value, mask));
  endtask

  task automatic expect_write(bit [11:0] address, bit [31:0] value);
    bit error;
    ahb_write(address, value, error);
    if (error)
      fail($sformatf("AHB write %h: ERROR response", address));
  endtask

  task automatic expect_error(bit write, bit [11:0] address, bit [2:0] size = 3'd2);
    int id;
    id = ahb_post(write, address, 32'h0, size);
    ahb_wait(id);
    if (!ahb_error[id])
      fail($sformatf("AHB %s %h size %0d: OKAY, expected ERROR", direction_note(write), address, size));
  endtask

  // ---------------------------------------------------------------------------
  // Sequencing helpers
  // ---------------------------------------------------------------------------
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  function automatic bit idle();
    return issue_queue.size() == 0 && source_queue.size() == 0 && expected_words == 0 && expect_credits.size() == 0;
  endfunction

  task automatic wait_idle(int limit = 8000);
    int start;
    start = cycle;
    while (!idle()) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        fail($sformatf("not idle after %0d cycles: %0d to issue, %0d beats to present, %0d words and %0d credits expected",
                       limit, issue_queue.size(), source_queue.size(), expected_words, expect_credits.size()));
        discard_traffic();
        return;
      end
    end
  endtask

  task automatic reset_all();
    checks_on    = 0;
    ahb_check_on = 0;
    rst_n        = 0;
    ahb_hresetn  = 0;
    wait_cycles(12);
    @(negedge clk);
    rst_n = 1;
    @(negedge hclk);
    ahb_hresetn = 1;
    @(posedge clk);
    checks_on    = 1;
    ahb_check_on = 1;
  endtask

  task automatic core_reset(int cycles);
    core_reset_request = 1;
    while (rst_n)
      @(posedge clk);
    wait_cycles(cycles);
    core_release_request = 1;
    while (!rst_n)
      @(posedge clk);
  endtask

  // steady cycles per register, from lane 0's first word of each operation
  function automatic real register_cycles(vsu_op first, vsu_op last, int registers);
    return real'(last.first_out_cycle - first.first_out_cycle) / real'(registers);
  endfunction

  // ---------------------------------------------------------------------------
  // Run: workload
  // ---------------------------------------------------------------------------
  task automatic run_workload();
    vsu_op chain[$];
    real   measured;
    for (int i = 0; i < 240; i++) begin
      int sew;
      sew = random_below(4);
      chain.push_back(make_op(i % 2, sew, 0, 1, 1, 0, VLEN / (8 << sew), random_below(32)));
      issue(chain[i]);
    end
    wait_idle();
    measured = register_cycles(chain[40], chain[200], 160);
    $display("FIGURE register_cycles %0.1f", measured);
    if (measured > real'(WORDS))
      fail($sformatf("single-element slides take %0.2f cycles a register, expected %0d", measured, WORDS));
  endtask

  // ---------------------------------------------------------------------------
  // Run: peak
  // ---------------------------------------------------------------------------
  task automatic run_peak();
    vsu_op chain[$];
    real   measured;
    for (int i = 0; i < 120; i++) begin
      int sew;
      int k;
      sew = random_below(4);
      k   = random_range(25, 39);
      chain.push_back(make_op(SEGMENT_UP + random_below(2), sew, 0, 6, k, 0, VLEN / (8 << sew), random_below(32)));
      issue(chain[i]);
    end
    wait_idle();
    measured = register_cycles(chain[10], chain[110], 100);
    $display("peak segment shifts: %0.1f cycles a register", measured);
  endtask

  // ---------------------------------------------------------------------------
  // Run: sweep of the rate table
  // ---------------------------------------------------------------------------
  // Lane 0 is a lead lane wherever an operation has them, so it presents its
  // first word in the operation's first slot and the spacing of those words
  // gives each operation's slots.
  task automatic rate_chain(vsu_op chain[$], string label, output real measured);
    int  registers;
    int  cycles;
    int  leads;
    real expected;
    foreach (chain[i])
      issue(chain[i]);
    wait_idle();

    registers = 0;
    cycles    = 0;
    leads     = 0;
    for (int i = 1; i < chain.size() - 1; i++) begin
      registers += chain[i].m;
      cycles    += chain[i].slots * chain[i].spacing;
      leads     += chain[i].lead;
    end
    measured = register_cycles(chain[1], chain[chain.size() - 1], registers);
    expected = real'(cycles) / real'(registers);
    $display("%s: %0.1f cycles a register (table %0.1f, %0d of %0d with lead lanes)", label, measured, expected, leads,
             chain.size() - 2);
    if (measured > expected)
      fail($sformatf("%s: %0.2f cycles a register, table %0.2f", label, measured, expected));
  endtask

  task automatic run_sweep();
    int  distances[11] = '{1, 8, 9, 12, 16, 17, 24, 25, 28, 31, 32};
    real far;
    real measured;
    far = 0.0;
    foreach (distances[n]) begin
      for (int variant = 0; variant < 4; variant++) begin
        vsu_op chain[$];
        int    d;
        int    k;
        int    op;
        d  = distances[n];
        if (d > LANES / 2)
          continue;
        op = variant % 2;
        k  = variant < 2 ? d : LANES - d;
        for (int i = 0; i < 6; i++) begin
          int sew;
          sew = random_below(4);
          chain.push_back(make_op(op, sew, 0, 1, k, 0, VLEN / (8 << sew), 2 * i));
        end
        rate_chain(chain, $sformatf("distance %2d %s by %2d", d, op != 0 ? "down" : "up  ", k), measured);
        if (d == LANES / 2 && measured > far)
          far = measured;
      end
    end

    // far slides with a word displacement, lead lanes and two registers
    begin
      int operations[6] = '{SLIDE_DOWN, SLIDE_UP, SLIDE_UP, SLIDE_UP, SLIDE_UP, SLIDE_UP};
      int sews[6]       = '{3, 3, 3, 0, 3, 3};
      int lmuls[6]      = '{1, 0, 1, 0, 1, 0};
      int ks[6]         = '{84, 168, 168, 468, 76, 10};
      foreach (ks[n]) begin
        vsu_op chain[$];
        for (int i = 0; i < 6; i++)
          chain.push_back(make_op(operations[n], sews[n], lmuls[n], 1, ks[n], 0, (1 << lmuls[n]) * VLEN / (8 << sews[n]),
                                  2 * i));
        rate_chain(chain, chain[0].describe(), measured);
      end
    end
    $display("FIGURE far_register_cycles %0.1f", far);
  endtask

  // ---------------------------------------------------------------------------
  // Run: operation pairs
  // ---------------------------------------------------------------------------
  task automatic pair(int op_a, int k_a, int op_b, int k_b, int sew_a, int sew_b);
    issue(make_op(op_a, sew_a, 0, 1, k_a, 0, VLEN / (8 << sew_a), 0));
    issue(make_op(op_b, sew_b, 0, 1, k_b, 0, VLEN / (8 << sew_b), 1));
    wait_idle();
  endtask

  task automatic run_pairs();
    int distances[4] = '{9, 17, 25, 32};
    int ks[10] = '{1, 9, 17, 25, 32, 33, 39, 47, 55, 63};
    pair(SLIDE_UP, 32, SLIDE_UP, 1, 3, 3);
    pair(SLIDE_UP, 33, SLIDE_DOWN, 1, 3, 3);
    pair(SLIDE_UP, 2, SLIDE_UP, 1, 3, 3);
    pair(SLIDE_UP, 1, SLIDE_DOWN, 1, 3, 3);
    pair(SLIDE_UP, 1, SLIDE_DOWN, 1, 0, 0);
    pair(SLIDE_DOWN, 1, SLIDE_UP, 32, 3, 3);
    foreach (distances[a])
      foreach (distances[b])
        for (int dirs = 0; dirs < 4; dirs++)
          pair(dirs / 2, distances[a], dirs % 2, distances[b], random_below(4), random_below(4));

    // long chains of mixed distances and directions
    for (int i = 0; i < 60; i++) begin
      int sew;
      sew = random_below(4);
      issue(make_op(random_below(2), sew, 0, 1, ks[random_below(10)], 0, VLEN / (8 << sew), random_below(32)));
    end
    wait_idle();
    for (int i = 0; i < 30; i++) begin
      int sew;
      sew = random_below(4);
      issue(make_op(SEGMENT_UP + random_below(2), sew, 0, random_range(5, 6), ks[random_below(10)] % 32 + random_below(2),
                    0, VLEN / (8 << sew), random_below(32)));
    end
    wait_idle();
  endtask

  // ---------------------------------------------------------------------------
  // Run: latency
  // ---------------------------------------------------------------------------
  task automatic alone(vsu_op o);
    issue(o);
    wait_idle();
    wait_cycles(20);
    if (measure_latency) begin
      $display("%s: latency %0d cycles", o.describe(), o.latency);
      check_lead(o);
    end
  endtask

  // lead lanes present each word exactly one beat spacing before the rest of its beat
  function automatic void check_lead(vsu_op o);
    int index;
    int reference;
    if (!o.lead)
      return;
    for (int b = 0; b < o.beats; b++) begin
      reference = o.out_cycle[b * LANES + LANES - 1];
      for (int l = 0; l < LANES; l++) begin
        index = b * LANES + l;
        if (o.out_cycle[index] + (o.lead_lane(l) ? o.spacing : 0) != reference)
          fail($sformatf("%s beat %0d lane %0d: presented in cycle %0d, lane %0d in cycle %0d, expected %0d cycles apart",
                         o.describe(), b, l, o.out_cycle[index], LANES - 1, reference, o.lead_lane(l) ? o.spacing : 0));
      end
    end
  endfunction

  task automatic run_latency();
    int ks[12] = '{1, 12, 16, 17, 24, 25, 31, 32, 33, 63, 70, 84};
    measure_latency = 1;
    for (int sew = 0; sew < 4; sew++)
      foreach (ks[i]) begin
        alone(make_op(SLIDE_UP, sew, 0, 1, ks[i], 0, VLEN / (8 << sew), 0));
        alone(make_op(SLIDE_DOWN, sew, 0, 1, ks[i], 0, VLEN / (8 << sew), 0));
      end
    alone(make_op(SLIDE_DOWN, 3, 0, 1, 70, 0, 256, 4));
    alone(make_op(SLIDE_DOWN, 3, 1, 1, 70, 0, 512, 4));
    alone(make_op(SLIDE_UP, 3, 1, 1, 96, 0, 512, 4));
    alone(make_op(SLIDE_DOWN, 3, 0, 1, 160, 0, 256, 4));

    // far slides with a word displacement, lead lanes and two registers
    alone(make_op(SLIDE_DOWN, 3, 1, 1, 84, 0, 512, 4));
    alone(make_op(SLIDE_DOWN, 3, 1, 1, 64 + 31, 0, 512, 4));
    alone(make_op(SLIDE_UP, 3, 0, 1, 2 * 64 + 40, 0, 256, 4));
    alone(make_op(SLIDE_UP, 3, 1, 1, 2 * 64 + 40, 0, 512, 4));
    alone(make_op(SLIDE_UP, 3, 1, 1, 5 * 64 + 32, 0, 512, 4));
    alone(make_op(SLIDE_UP, 0, 0, 1, 7 * 64 + 20, 0, 2048, 4));
    alone(make_op(SLIDE_UP, 0, 1, 1, 15 * 64 + 20, 0, 4096, 4));
    alone(make_op(SLIDE_UP, 1, 1, 1, 3 * 64 + 25, 0, 2048, 4));
    alone(make_op(SLIDE_UP, 2, 1, 1, 64 + 30, 0, 1024, 4));
    alone(make_op(SLIDE_UP, 3, 1, 1, 64 + 12, 0, 512, 4));
    alone(make_op(SLIDE_UP, 1, 0, 1, 3 * 64 + 10, 0, 1024, 4));
    alone(make_op(SLIDE_DOWN, 0, 1, 1, 8 * 64 + 17, 0, 4096, 4));
    alone(make_op(SLIDE_DOWN, 2, 1, 1, 6 * 64 + 24, 0, 1024, 4));
    alone(make_op(SEGMENT_UP, 0, 0, 6, 32, 0, 2048, 4));
    alone(make_op(SEGMENT_DOWN, 3, 0, 6, 31, 0, 256, 4));
    $display("FIGURE first_word_latency %0d", max_latency);
  endtask

  // ---------------------------------------------------------------------------
  // Run: stream alignment
  // ---------------------------------------------------------------------------
  task automatic followed(vsu_op o);
    issue(o);
    issue(make_op(random_below(2), 3, 0, 1, random_range(1, 3), 0, 256, 30));
    wait_idle();
  endtask

  // slide up whose carry lanes lead (r + SEW / 8 = 8), displaced by the given number of whole words
  function automatic vsu_op lead_op(int sew, int lmul, int words, int vstart, int vl, int vd);
    int bytes;
    int groups;
    bytes  = 1 << sew;
    groups = (8 * words + 8 - bytes) / bytes;
    lead_op = make_op(SLIDE_UP, sew, lmul, 1, groups * LANES + random_range(LANES_PER_TILE + 1, LANES - LANES_PER_TILE - 1),
                      vstart, vl, vd);
    if (!lead_op.lead || lead_op.word_shift != words)
      fail($sformatf("bench: %s has no lead lanes or not %0d words of displacement", lead_op.describe(), words));
  endfunction

  task automatic run_align();
    // word displacement q > 0
    followed(make_op(SLIDE_DOWN, 3, 0, 1, 128, 0, 256, 2));
    followed(make_op(SLIDE_UP, 3, 0, 1, 64, 0, 256, 2));
    followed(make_op(SLIDE_DOWN, 3, 0, 1, 64, 0, 256, 2));
    followed(make_op(SLIDE_UP, 3, 0, 1, 192, 0, 256, 2));
    followed(make_op(SLIDE_DOWN, 3, 0, 1, 70, 0, 256, 2));
    followed(make_op(SLIDE_UP, 0, 0, 1, 576, 0, 2048, 2));
    followed(make_op(SLIDE_DOWN, 0, 0, 1, 583, 0, 2048, 2));
    followed(make_op(SLIDE_DOWN, 3, 1, 1, 320, 0, 512, 2));
    followed(make_op(SLIDE_UP, 2, 2, 1, 1000, 3, 1800, 4));
    // far slides with lead lanes and without, alone and back to back
    followed(make_op(SLIDE_DOWN, 3, 1, 1, 84, 0, 512, 2));
    followed(make_op(SLIDE_UP, 3, 1, 1, 2 * 64 + 40, 0, 512, 2));
    followed(make_op(SLIDE_UP, 0, 0, 1, 7 * 64 + 20, 0, 2048, 2));
    followed(make_op(SLIDE_UP, 3, 1, 1, 64 + 12, 5, 500, 2));
    followed(make_op(SLIDE_DOWN, 1, 1, 1, 4 * 64 + 25, 7, 2000, 2));
    for (int i = 0; i < 24; i++) begin
      int sew;
      int lmul;
      int vlmax;
      sew   = random_below(4);
      lmul  = random_below(2);
      vlmax = (1 << lmul) * VLEN / (8 << sew);
      issue(make_op(random_below(2), sew, lmul, 1, LANES * random_below(vlmax / LANES) + random_range(9, 55), 0, vlmax,
                    2 * random_below(16)));
    end
    wait_idle();
    // lead lanes with a word displacement, each followed at once by another operation
    for (int sew = 0; sew < 4; sew++) begin
      for (int n = 0; n < 6; n++) begin
        vsu_op o;
        vsu_op next;
        int    vlmax;
        vlmax = (1 << (n % 2)) * VLEN / (8 << sew);
        o     = lead_op(sew, n % 2, random_range(1, 2), n == 4 ? random_below(vlmax / 2) : 0,
                        n == 5 ? random_range(vlmax / 2, vlmax) : vlmax, 2 * n);
        case (n)
          0, 1:    next = lead_op(random_below(4), random_below(2), random_range(1, 2), 0, 256, 12);
          2:       next = make_op(SLIDE_DOWN, random_below(4), 1, 1, LANES + random_range(9, 55), 0, 512, 12);
          3:       next = make_op(SEGMENT_UP + random_below(2), 3, 0, 6, random_range(1, 40), 0, 256, 12);
          default: next = make_op(random_below(2), random_below(4), 0, 1, 1, 0, 256, 12);
        endcase
        issue(o);
        issue(next);
        wait_idle();
        check_lead(o);
      end
    end

    // k at and beyond VLMAX
    for (int sew = 0; sew < 4; sew++) begin
      int vlmax;
      vlmax = VLEN / (8 << sew);
      followed(make_op(SLIDE_UP, sew, 0, 1, vlmax, 0, vlmax, 6));
      followed(make_op(SLIDE_DOWN, sew, 0, 1, vlmax, 0, vlmax, 6));
      followed(make_op(SLIDE_UP, sew, 0, 1, vlmax + 1 + random_below(100), 0, vlmax, 6));
      followed(make_op(SLIDE_DOWN, sew, 0, 1, 65535, 0, vlmax, 6));
      followed(make_op(SLIDE_DOWN, sew, 1, 1, 2 * vlmax - 1, 0, 2 * vlmax, 6));
    end
    // back to back
    for (int i = 0; i < 40; i++) begin
      int sew;
      int vlmax;
      sew   = random_below(4);
      vlmax = VLEN / (8 << sew);
      issue(make_op(random_below(2), sew, 0, 1, 64 * random_range(1, 4) + random_below(3) - 1, 0, vlmax, 8));
    end
    wait_idle();
  endtask

  // ---------------------------------------------------------------------------
  // Run: core reset alone
  // ---------------------------------------------------------------------------
  task automatic run_reset_core();
    vsu_op     first;
    int        id;
    int        release_cycle;
    real       fall_time;

    // traffic, with an illegal operation to set ERROR
    lane_gap_percent = 20;
    issue(make_op(SLIDE_UP, 0, 0, 1, 3, 0, 5000, 0));
    for (int i = 0; i < 40; i++)
      issue(random_op(0));
    wait_cycles(150);
    if (idle())
      fail("traffic finished before the core reset");

    // read in progress when the reset is asserted
    id = ahb_post(0, REG_OP_COUNT, 0);
    while (ahb_data_id != id)
      @(posedge clk);
    core_reset_request = 1;
    while (rst_n)
      @(posedge clk);
    fall_time = $realtime;
    ahb_wait(id);
    if (!ahb_error[id] && ahb_done_time[id] > fall_time + 10.0 * period_ns)
      fail("AHB read in progress at the core reset ended OKAY");

    // accesses during the reset
    wait_cycles(12);
    expect_error(0, REG_CTRL);
    expect_error(0, REG_STATUS);
    expect_error(1, REG_CTRL);
    expect_error(0, REG_ERROR);
    expect_read(REG_ID, ID_VALUE);
    wait_cycles(30);

    // release with an issue and a lane beat waiting
    first = make_op(SLIDE_DOWN, 3, 0, 1, 1, 0, 256, 2);
    lane_gap_percent = 0;
    release_op = first;
    core_release_request = 1;
    while (!rst_n)
      @(posedge clk);
    release_cycle = cycle;
    while (!first.issued && cycle - release_cycle < 40)
      @(posedge clk);
    if (!first.issued)
      fail("issue held from reset release not accepted within 40 cycles");
    for (int i = 0; i < 30; i++)
      issue(random_op(0));
    wait_idle();
    wait_cycles(20);

    // core registers back at reset values
    expect_read(REG_ERROR, 32'h0);
    expect_read(REG_OP_COUNT, accepted_ops);
    expect_read(REG_CREDIT_COUNT, given_credits);
    expect_read(REG_CTRL, 32'h1, 32'h1);
    if (accepted_ops != 31)
      fail($sformatf("%0d operations accepted after the core reset, 31 issued", accepted_ops));

    // lanes out of step set LANE_SYNC; only a core reset recovers
    lanes_hold = 1;
    issue(make_op(SLIDE_UP, 0, 0, 1, 1, 0, 2048, 0));
    wait_cycles(10);
    lane_sync_request = 1;
    wait_cycles(10);
    if (lane_sync_request)
      fail("lane_in_ready never rose for the lane contract test");
    checks_on = 0;
    expect_read(REG_ERROR, 32'h2, 32'h2);
    lanes_hold = 0;
    core_reset_request = 1;
    while (rst_n)
      @(posedge clk);
    checks_on = 1;
    wait_cycles(30);
    core_release_request = 1;
    while (!rst_n)
      @(posedge clk);
    wait_cycles(10);
    expect_read(REG_ERROR, 32'h0, 32'h3);

    // CTRL returns to its reset value
    expect_write(REG_CTRL, 32'h0);
    core_reset(20);
    wait_cycles(10);
    expect_read(REG_CTRL, 32'h1, 32'h1);
    expect_read(REG_STATUS, 32'h0001_0000, 32'h0001_0F01);
    for (int i = 0; i < 10; i++)
      issue(random_op(1));
    wait_idle();

    // shortest reset at each cycle of an operation's way from issue to credit
    for (int kind = 0; kind < 3; kind++) begin
      for (int delay = 0; delay < 36; delay++) begin
        vsu_op o;
        case (kind)
          0:       o = make_op(SLIDE_UP, 3, 1, 1, random_range(1, 8), 0, 512, 2);
          1:       o = lead_op(random_below(4), 1, 1, 0, 512, 4);
          default: o = random_op(0);
        endcase
        issue(o);
        issue(random_op(0));
        for (int t = 0; t < 200 && !o.issued; t++)
          @(posedge clk);
        wait_cycles(delay);
        core_reset_clean();
      end
    end

    // and at each cycle of a completion's way to the credit port
    for (int delay = 0; delay < 14; delay++) begin
      vsu_op o;
      case (delay % 4)
        0:       o = make_op(SLIDE_UP, 3, 1, 1, 64 + 20, 0, 512, 2);
        1:       o = make_op(SLIDE_DOWN, 0, 1, 1, 17, 0, 4096, 4);
        2:       o = make_op(SEGMENT_UP, 2, 0, 6, 9, 0, 512, 6);
        default: o = make_op(SLIDE_UP, 1, 0, 1, 1, 0, 1024, 8);
      endcase
      issue(o);
      issue(random_op(0));
      for (int t = 0; t < 400 && o.pass_lanes[0] != LANES; t++)
        @(posedge clk);
      wait_cycles(delay);
      core_reset_clean();
    end
    $display("%0d words and %0d credits left while core resets took hold", flight_word_count, flight_credit_count);
  endtask

  // Nothing of the discarded traffic may follow a core reset, and the core
  // registers and the next operations must start afresh.
  task automatic core_reset_clean();
    core_reset(RESET_CYCLES - 1);
    wait_cycles(int'($ceil(RESET_GRACE * HCLK_PERIOD / period_ns)) + 2);
    expect_read(REG_ERROR, 32'h0, 32'h3);
    expect_read(REG_STATUS, 32'h0001_0000, 32'h0001_0F01);
    expect_read(REG_OP_COUNT, 32'h0);
    expect_read(REG_CREDIT_COUNT, 32'h0);
    issue(random_op(0));
    issue(random_op(0));
    wait_idle();
  endtask

  // ---------------------------------------------------------------------------
  // Run: fabric reset alone
  // ---------------------------------------------------------------------------
  task automatic fabric_reset(int hclk_cycles);
    fabric_reset_request = 1;
    while (ahb_hresetn)
      @(posedge hclk);
    ahb_check_on = 0;
    @(posedge hclk);
    @(posedge hclk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail("AHB slave not ready with OKAY during fabric reset");
    repeat (hclk_cycles) @(posedge hclk);
  endtask

  task automatic run_reset_fabric();
    int        id;

    // traffic runs throughout, with ERROR set
    lane_gap_percent = 10;
    issue(make_op(SEGMENT_UP, 0, 0, 0, 1, 0, 16, 0));
    for (int i = 0; i < 60; i++)
      issue(random_op(0));
    wait_cycles(60);

    // reset in the middle of a core register access
    id = ahb_post(0, REG_STATUS, 0);
    while (ahb_data_id != id)
      @(posedge hclk);
    @(posedge hclk);
    fabric_reset(4);
    ahb_check_on = 1;

    // first transfer in the first hclk cycle after release
    id = ahb_post(0, REG_ERROR, 0);
    fabric_release_request = 1;
    ahb_wait(id);
    if (ahb_error[id] || ahb_rdata[id][0] !== 1'b1)
      fail($sformatf("first read after fabric reset: %h%s", ahb_rdata[id], error_note(ahb_error[id])));

    // again, with a write first
    expect_read(REG_ID, ID_VALUE);
    fabric_reset(3);
    ahb_check_on = 1;
    id = ahb_post(1, REG_ERROR, 32'h1);
    fabric_release_request = 1;
    ahb_wait(id);
    if (ahb_error[id])
      fail("first write after fabric reset: ERROR");
    expect_read(REG_ERROR, 32'h0);
    if (idle())
      fail("traffic finished before the fabric resets");
    wait_idle();

    // counters kept through the fabric resets
    expect_read(REG_OP_COUNT, accepted_ops);
    expect_read(REG_CREDIT_COUNT, given_credits);

    // CTRL lives in the core
    expect_write(REG_CTRL, 32'h0);
    issue_blocked = 1;
    fabric_reset(5);
    ahb_check_on = 1;
    id = ahb_post(0, REG_CTRL, 0);
    fabric_release_request = 1;
    ahb_wait(id);
    if (ahb_error[id] || ahb_rdata[id][0] !== 1'b0)
      fail($sformatf("CTRL after fabric reset: %h%s", ahb_rdata[id], error_note(ahb_error[id])));
    for (int i = 0; i < 5; i++)
      issue(random_op(0));
    wait_cycles(100);
    if (ops[ops.size() - 5].issued)
      fail("operation accepted with ISSUE_EN cleared");
    issue_blocked = 0;
    expect_write(REG_CTRL, 32'h1);
    wait_idle();
  endtask

  // ---------------------------------------------------------------------------
  // Run: registers
  // ---------------------------------------------------------------------------
  task automatic run_ahb();
    bit [11:0] unmapped[6] = '{12'h018, 12'h01C, 12'h020, 12'h100, 12'h800, 12'hFFC};
    int        id;
    int        ids[$];
    bit [31:0] data;
    bit        error;
    vsu_op     chain[$];

    // reset values and wait states
    id = ahb_post(0, REG_ID, 0);
    ahb_wait(id);
    if (ahb_rdata[id] !== ID_VALUE || ahb_error[id] || ahb_waits[id] != 0)
      fail($sformatf("ID: %h with %0d wait states", ahb_rdata[id], ahb_waits[id]));
    expect_read(REG_CTRL, 32'h1, 32'h1);
    expect_read(REG_STATUS, 32'h0001_0000, 32'h0001_0F01);
    expect_read(REG_ERROR, 32'h0, 32'h3);
    expect_read(REG_OP_COUNT, 32'h0);
    expect_read(REG_CREDIT_COUNT, 32'h0);

    // read-only registers ignore writes
    expect_write(REG_ID, 32'h0);
    expect_read(REG_ID, ID_VALUE);
    expect_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_read(REG_STATUS, 32'h0001_0000, 32'h0001_0F01);

    // unmapped offsets
    foreach (unmapped[i]) begin
      id = ahb_post(1, unmapped[i], 32'hFFFF_FFFF);
      ahb_wait(id);
      if (ahb_error[id] || ahb_waits[id] != 0)
        fail($sformatf("unmapped write %h: error %b, %0d wait states", unmapped[i], ahb_error[id], ahb_waits[id]));
      id = ahb_post(0, unmapped[i], 0);
      ahb_wait(id);
      if (ahb_error[id] || ahb_waits[id] != 0 || ahb_rdata[id] !== 32'h0)
        fail($sformatf("unmapped read %h: %h, error %b, %0d wait states", unmapped[i], ahb_rdata[id], ahb_error[id],
                       ahb_waits[id]));
    end

    // sizes other than a word
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      expect_error(1, REG_CTRL, 3'(size));
      expect_error(0, REG_ID, 3'(size));
      expect_error(0, REG_OP_COUNT, 3'(size));
    end
    expect_read(REG_CTRL, 32'h1, 32'h1);

    // IDLE, BUSY and unselected transfers
    for (int t = 0; t < 3; t++) begin
      id = ahb_post(1, REG_CTRL, 32'h0, 3'd2, t == 2 ? 2'd2 : 2'(t), t != 2);
      ahb_wait(id);
      if (t < 2 && (ahb_error[id] || ahb_waits[id] != 0))
        fail($sformatf("htrans %0d: error %b, %0d wait states", t, ahb_error[id], ahb_waits[id]));
    end
    expect_read(REG_CTRL, 32'h1, 32'h1);

    // pipelined transfers
    ids.push_back(ahb_post(1, REG_CTRL, 32'h1));
    ids.push_back(ahb_post(0, REG_CTRL, 0));
    ids.push_back(ahb_post(0, REG_ID, 0));
    ids.push_back(ahb_post(0, 12'h040, 0));
    ids.push_back(ahb_post(1, REG_OP_COUNT, 32'h5));
    ids.push_back(ahb_post(0, REG_ID, 0, 3'd0));
    ids.push_back(ahb_post(0, REG_ERROR, 0));
    foreach (ids[i])
      ahb_wait(ids[i]);
    if (ahb_rdata[ids[1]][0] !== 1'b1 || ahb_rdata[ids[2]] !== ID_VALUE || ahb_rdata[ids[3]] !== 0
        || !ahb_error[ids[5]] || ahb_rdata[ids[6]][1:0] !== 2'b00)
      fail("pipelined transfers answered wrongly");
    foreach (ids[i])
      if (i != 5 && ahb_error[ids[i]])
        fail($sformatf("pipelined transfer %0d: ERROR", i));

    // ERROR is sticky and cleared by writing one
    alone(make_op(SLIDE_UP, 1, 0, 1, 1, 0, 1025, 0));
    expect_read(REG_ERROR, 32'h1, 32'h3);
    expect_write(REG_ERROR, 32'h0);
    expect_read(REG_ERROR, 32'h1, 32'h3);
    expect_write(REG_ERROR, 32'h2);
    expect_read(REG_ERROR, 32'h1, 32'h3);
    expect_write(REG_ERROR, 32'h1);
    expect_read(REG_ERROR, 32'h0, 32'h3);

    // counters, cleared by any write
    expect_write(REG_OP_COUNT, 32'h0);
    expect_write(REG_CREDIT_COUNT, 32'h0);
    accepted_ops  = 0;
    given_credits = 0;
    for (int i = 0; i < 12; i++)
      issue(random_op(1));
    wait_idle();
    expect_read(REG_OP_COUNT, accepted_ops);
    expect_read(REG_CREDIT_COUNT, given_credits);
    expect_write(REG_OP_COUNT, 32'hDEAD_BEEF);
    expect_read(REG_OP_COUNT, 32'h0);
    expect_read(REG_CREDIT_COUNT, given_credits);
    expect_write(REG_CREDIT_COUNT, 32'h1234_5678);
    expect_read(REG_CREDIT_COUNT, 32'h0);
    accepted_ops  = 0;
    given_credits = 0;

    // passes in flight while the lanes hold back
    lanes_hold = 1;
    issue(make_op(SLIDE_UP, 0, 3, 1, 5, 0, 16384, 8));
    wait_cycles(60);
    ahb_read(REG_STATUS, data, error);
    if (error || data[0] !== 1'b1 || data[11:8] !== 4'd8 || data[16] !== 1'b1)
      fail($sformatf("STATUS with eight passes held: %h%s", data, error_note(error)));
    lanes_hold = 0;
    wait_idle();
    expect_read(REG_STATUS, 32'h0001_0000, 32'h0001_0F01);

    // clearing ISSUE_EN with operations in flight
    for (int i = 0; i < 12; i++) begin
      chain.push_back(make_op(SLIDE_UP + i % 2, 3, 1, 1, 32, 0, 512, 2 * (i % 16)));
      issue(chain[i]);
    end
    while (!chain[1].issued)
      @(posedge clk);
    expect_write(REG_CTRL, 32'h0);
    issue_blocked = 1;
    while (expect_credits.size() > 0 || expected_words > 0)
      @(posedge clk);
    wait_cycles(100);
    ahb_read(REG_STATUS, data, error);
    if (error || data[16] !== 1'b0 || data[0] !== 1'b0)
      fail($sformatf("STATUS with ISSUE_EN cleared and nothing in flight: %h", data));
    expect_read(REG_CTRL, 32'h0, 32'h1);
    if (chain[11].issued)
      fail("all operations accepted although ISSUE_EN was cleared");
    id = ahb_post(1, REG_CTRL, 32'h1);
    issue_blocked = 0;
    ahb_wait(id);
    wait_idle();
    expect_read(REG_STATUS, 32'h0001_0000, 32'h0001_0F01);
    expect_read(REG_ERROR, 32'h0, 32'h2);
  endtask

  // ---------------------------------------------------------------------------
  // Run: illegal encodings
  // ---------------------------------------------------------------------------
  task automatic run_illegal();
    vsu_op bad[$];
    bad.push_back(make_op(SLIDE_UP, 0, 0, 1, 1, 0, 2049, 3));
    bad.push_back(make_op(SLIDE_DOWN, 3, 3, 1, 1, 0, 2049, 8));
    bad.push_back(make_op(SLIDE_DOWN, 3, 0, 1, 1, 0, 32767, 9));
    bad.push_back(make_op(SEGMENT_UP, 1, 0, 0, 1, 0, 16, 4));
    bad.push_back(make_op(SEGMENT_DOWN, 2, 0, 0, 1, 0, 16, 5));
    bad.push_back(make_op(SEGMENT_UP, 1, 0, 7, 1, 0, 16, 6));
    bad.push_back(make_op(SEGMENT_DOWN, 0, 1, 7, 1, 0, 16, 6));
    bad.push_back(make_op(SLIDE_UP, 0, 1, 1, 1, 0, 16, 7));
    bad.push_back(make_op(SLIDE_DOWN, 1, 2, 1, 1, 0, 16, 6));
    bad.push_back(make_op(SEGMENT_UP, 2, 3, 3, 1, 0, 16, 12));
    bad.push_back(make_op(SLIDE_UP, 3, 3, 0, 1, 0, 2048, 31));

    // each alone, with no beat taken
    foreach (bad[i]) begin
      if (!bad[i].illegal)
        fail("bench: encoding expected illegal");
      alone(bad[i]);
      expect_read(REG_ERROR, 32'h1, 32'h3);
      expect_write(REG_ERROR, 32'h1);
    end

    // legal encodings near the illegal ones
    alone(make_op(SLIDE_UP, 0, 0, 0, 1, 0, 2048, 3));
    alone(make_op(SLIDE_DOWN, 0, 0, 7, 1, 0, 2048, 3));
    alone(make_op(SLIDE_DOWN, 1, 3, 7, 1, 0, 8192, 24));
    expect_read(REG_ERROR, 32'h0, 32'h3);

    // between legal operations, back to back
    for (int i = 0; i < 60; i++) begin
      if (random_below(3) == 0) begin
        vsu_op o;
        o = bad[random_below(bad.size())];
        issue(make_op(o.op, o.sew, o.lmul, o.seg, o.offset, o.vstart, o.vl, o.vd));
      end else begin
        issue(random_op(0));
      end
    end
    wait_idle();
    expect_read(REG_ERROR, 32'h1, 32'h3);

    // with lane gaps and a burst of illegal ones
    lane_gap_percent = 30;
    for (int i = 0; i < 20; i++)
      issue(random_op(i % 4 != 0));
    for (int i = 0; i < 10; i++)
      issue(make_op(SLIDE_UP, 0, 0, 1, 1, 0, 4000, random_below(32)));
    for (int i = 0; i < 10; i++)
      issue(random_op(1));
    wait_idle();
  endtask

  // ---------------------------------------------------------------------------
  // Run: corners
  // ---------------------------------------------------------------------------
  task automatic run_corner();
    // LMUL 8 at SEW 8
    followed(make_op(SLIDE_UP, 0, 3, 1, 1, 0, 16384, 0));
    followed(make_op(SLIDE_DOWN, 0, 3, 1, 3000, 0, 16384, 8));
    followed(make_op(SLIDE_UP, 0, 3, 1, 65, 7, 12000, 16));
    followed(make_op(SEGMENT_DOWN, 0, 3, 6, 13, 0, 16384, 24));
    followed(make_op(SLIDE_DOWN, 3, 3, 1, 1, 0, 2048, 24));

    // vl and vstart
    followed(make_op(SLIDE_UP, 1, 0, 1, 9, 0, 0, 1));
    followed(make_op(SLIDE_DOWN, 2, 0, 1, 9, 0, 0, 1));
    followed(make_op(SLIDE_UP, 0, 0, 1, 3, 500, 500, 1));
    followed(make_op(SLIDE_DOWN, 0, 0, 1, 3, 1000, 600, 1));
    followed(make_op(SLIDE_UP, 0, 1, 1, 3, 16383, 4096, 2));
    followed(make_op(SLIDE_UP, 3, 0, 1, 2, 1, 255, 1));
    followed(make_op(SLIDE_DOWN, 2, 0, 1, 66, 70, 450, 1));
    followed(make_op(SEGMENT_UP, 1, 0, 3, 3, 13, 1001, 1));
    followed(make_op(SLIDE_UP, 2, 0, 1, 0, 0, 512, 1));
    followed(make_op(SLIDE_DOWN, 0, 0, 1, 0, 5, 2048, 1));

    // every segment size, up and down
    for (int seg = 1; seg <= 6; seg++) begin
      int g;
      g = 1 << seg;
      for (int sew = 0; sew < 4; sew++) begin
        issue(make_op(SEGMENT_UP, sew, 0, seg, 1, 0, VLEN / (8 << sew), 2));
        issue(make_op(SEGMENT_DOWN, sew, 0, seg, 1, 0, VLEN / (8 << sew), 3));
        issue(make_op(SEGMENT_UP, sew, 0, seg, g - 1, 0, VLEN / (8 << sew), 4));
        issue(make_op(SEGMENT_DOWN, sew, 0, seg, random_range(1, g - 1), 0, VLEN / (8 << sew), 5));
        issue(make_op(SEGMENT_UP + random_below(2), sew, 0, seg, g + random_below(3), 0, VLEN / (8 << sew), 6));
        issue(make_op(SEGMENT_UP + random_below(2), sew, 0, seg, 0, 0, VLEN / (8 << sew), 7));
      end
      wait_idle();
    end
    issue(make_op(SEGMENT_DOWN, 1, 2, 4, 5, 17, 3000, 4));
    issue(make_op(SEGMENT_UP, 3, 1, 6, 40, 0, 512, 2));
    wait_idle();

    // segment shifts are not clipped at VLMAX
    for (int sew = 0; sew < 4; sew++) begin
      int vlmax;
      vlmax = VLEN / (8 << sew);
      followed(make_op(SEGMENT_UP, sew, 0, random_range(1, 6), vlmax, 0, vlmax, 8));
      followed(make_op(SEGMENT_DOWN, sew, 0, random_range(1, 6), 65535, 0, vlmax, 8));
      followed(make_op(SEGMENT_DOWN, sew, 1, 6, 2 * vlmax + 3, 0, 2 * vlmax, 8));
    end

    // segment shifts with vstart below k, within the first segment and later ones
    for (int seg = 1; seg <= 6; seg++) begin
      for (int sew = 0; sew < 4; sew++) begin
        int g;
        int k;
        int lmul;
        int vlmax;
        g     = 1 << seg;
        lmul  = random_below(2);
        vlmax = (1 << lmul) * VLEN / (8 << sew);
        k     = random_range(1, g - 1);
        issue(make_op(SEGMENT_UP, sew, lmul, seg, k, random_below(k), vlmax, 2 * random_below(16)));
        issue(make_op(SEGMENT_UP, sew, lmul, seg, k, g * random_range(1, 3) + random_below(k),
                      random_range(vlmax / 2, vlmax), 2 * random_below(16)));
        issue(make_op(SEGMENT_DOWN, sew, lmul, seg, k, random_below(k), vlmax, 2 * random_below(16)));
      end
      wait_idle();
    end

    // short operations behind held lanes, as many as the unit takes
    begin
      vsu_op     held[$];
      int        taken;
      bit [31:0] data;
      bit        error;
      lanes_hold = 1;
      for (int i = 0; i < 12; i++) begin
        int sew;
        sew = random_below(4);
        held.push_back(make_op(i % 4, sew, 0, random_range(1, 6), random_range(1, 8), 0, VLEN / (8 << sew), i));
        issue(held[i]);
      end
      wait_cycles(100);
      taken = 0;
      foreach (held[i])
        taken += held[i].issued;
      ahb_read(REG_STATUS, data, error);
      if (taken != MAX_OPERATIONS || error || data[11:8] !== 4'(MAX_PASSES) || data[0] !== 1'b1)
        fail($sformatf("%0d short operations taken behind held lanes, STATUS %h%s", taken, data, error_note(error)));
      lanes_hold = 0;
      wait_idle();
    end

    // many operations queued behind held lanes
    lanes_hold = 1;
    for (int i = 0; i < 24; i++)
      issue(random_below(6) == 0 ? make_op(SEGMENT_UP, 0, 0, 7, 1, 0, 16, 1) : random_op(0));
    wait_cycles(200);
    lanes_hold = 0;
    wait_idle();

    // operations queued behind a slide past VLMAX
    // Its destination beats need no source, so its credit can come while its
    // discarded source beats are held back and nine more operations wait.
    lanes_hold = 1;
    issue(make_op(SLIDE_UP, 3, 0, 1, 256 + random_below(40), 0, 256, 9));
    issue(make_op(SLIDE_DOWN, 0, 0, 1, 5, 0, 2048, 10));
    issue(make_op(SEGMENT_UP, 1, 0, 3, 3, 2, 1024, 11));
    issue(make_op(SEGMENT_DOWN, 2, 0, 5, 7, 0, 500, 12));
    issue(make_op(SLIDE_UP, 1, 0, 1, 70, 3, 1024, 13));
    issue(make_op(SLIDE_DOWN, 3, 0, 1, 130, 0, 256, 14));
    issue(make_op(SLIDE_UP, 0, 0, 1, 17, 0, 2048, 15));
    issue(make_op(SEGMENT_UP, 3, 0, 6, 40, 0, 256, 16));
    issue(make_op(SLIDE_DOWN, 2, 0, 1, 33, 9, 512, 17));
    issue(make_op(SLIDE_UP, 2, 0, 1, 1, 0, 512, 18));
    wait_cycles(150);
    lanes_hold = 0;
    wait_idle();

    // Capture mode: every partition runs on its own shift clock, here pulsed
    // together at the core clock's rate. The bus stays idle meanwhile, since
    // the fabric side then runs on the same clock as the core.
    @(negedge clk);
    test_mode      = 1;
    capture_pulses = 1;
    for (int i = 0; i < 16; i++)
      issue(i % 4 == 1 ? lead_op(random_below(4), random_below(2), random_range(1, 2), 0, 256, 2 * i) : random_op(0));
    wait_idle();
    @(negedge clk);
    capture_pulses = 0;
    test_mode      = 0;

    // two-word displacement behind a paced slide
    // The slide up takes three words while its empty slots wait out the paced
    // beat, so the third lane buffer entry is filled and later moved up. The
    // slide down takes its two discarded beats inside the same wait.
    for (int n = 0; n < 4; n++) begin
      vsu_op earlier;
      vsu_op later[3];
      later[0] = make_op(SLIDE_UP, 3, 1, 1, 2 * LANES + 2, 0, 512, 2);
      later[1] = make_op(SLIDE_UP, 0, 1, 1, 17 * LANES + 2, 0, 4096, 2);
      later[2] = make_op(SLIDE_DOWN, 3, 0, 1, 2 * LANES + 2, 0, 256, 2);
      foreach (later[i]) begin
        earlier = make_op(n % 2, 3, 0, 1, LANES_PER_TILE + 4 + 8 * (n / 2), 0, 256, 0);
        issue(earlier);
        issue(later[i]);
        wait_idle();
        check_gap(earlier, later[i], 0);
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Spacing of operations
  // ---------------------------------------------------------------------------
  function automatic int first_word(vsu_op o);
    return o.out_cycle[LANES - 1];
  endfunction

  // The last lane never leads, so it presents beat 0 one slot after the lead
  // lanes. A slide or segment shift down first spends q slots on the source beats it discards.
  function automatic int first_slot(vsu_op o);
    return ((o.op == SLIDE_DOWN || o.op == SEGMENT_DOWN) ? o.word_shift : 0) + (o.lead ? 1 : 0);
  endfunction

  // cycles from the first word of one operation to that of the next, back to back
  function automatic int start_gap(vsu_op earlier, vsu_op later);
    return (earlier.slots - first_slot(earlier)) * earlier.spacing + first_slot(later) * later.spacing;
  endfunction

  function automatic void check_gap(vsu_op earlier, vsu_op later, bit exact);
    int gap;
    gap = first_word(later) - first_word(earlier);
    if (exact)
      $display("%s after %s: %0d cycles between first words, expected %0d", later.describe(), earlier.describe(), gap,
               start_gap(earlier, later));
    if (gap > start_gap(earlier, later) || (exact && gap != start_gap(earlier, later)))
      fail($sformatf("%s: first word %0d cycles after that of %s, expected %0d", later.describe(), gap,
                     earlier.describe(), start_gap(earlier, later)));
  endfunction

  // ---------------------------------------------------------------------------
  // Run: register groups streaming
  // ---------------------------------------------------------------------------
  task automatic run_groups();
    vsu_op pairs[$];
    vsu_op chain[$];
    vsu_op far[$];
    real   measured;

    // groups of eight and four registers back to back
    pairs.push_back(make_op(SLIDE_UP, 0, 3, 1, 1, 0, 8 * VLEN / 8, 0));
    pairs.push_back(make_op(SLIDE_UP, 0, 3, 1, 1, 0, 8 * VLEN / 8, 8));
    pairs.push_back(make_op(SLIDE_UP, 0, 2, 1, 1, 0, 4 * VLEN / 8, 16));
    pairs.push_back(make_op(SLIDE_UP, 0, 2, 1, 1, 0, 4 * VLEN / 8, 20));
    foreach (pairs[i])
      issue(pairs[i]);
    wait_idle();
    for (int i = 1; i < pairs.size(); i++)
      check_gap(pairs[i - 1], pairs[i], 1);

    // sustained single-element slides of eight registers, up and down in turn
    for (int i = 0; i < 20; i++) begin
      int sew;
      sew = random_below(4);
      chain.push_back(make_op(i % 2, sew, 3, 1, 1, 0, 8 * VLEN / (8 << sew), 8 * random_below(4)));
      issue(chain[i]);
    end
    wait_idle();
    for (int i = 1; i < chain.size(); i++)
      check_gap(chain[i - 1], chain[i], 0);
    measured = register_cycles(chain[2], chain[18], 16 * 8);
    $display("FIGURE group_register_cycles %0.1f", measured);
    if (measured > real'(WORDS))
      fail($sformatf("eight-register slides take %0.2f cycles a register, expected %0d", measured, WORDS));

    // far slides down of eight registers, back to back
    for (int i = 0; i < 3; i++) begin
      far.push_back(make_op(SLIDE_DOWN, 0, 3, 1, LANES / 2, 0, 8 * VLEN / 8, 8 * i));
      issue(far[i]);
    end
    wait_idle();
    for (int i = 1; i < far.size(); i++)
      check_gap(far[i - 1], far[i], 1);
  endtask

  // ---------------------------------------------------------------------------
  // Run: operation boundaries
  // ---------------------------------------------------------------------------
  // The latency bound holds only where no earlier operation is still paced.
  task automatic boundary(vsu_op earlier, vsu_op later, bit gap);
    later.after_paced = earlier.spacing > 1;
    issue(earlier);
    issue(later);
    wait_idle();
    if (gap)
      check_gap(earlier, later, 1);
    $display("%s: latency %0d cycles%s", later.describe(), later.latency, later.after_paced ? ", not bounded" : "");
  endtask

  task automatic run_boundary();
    vsu_op earlier[$];
    vsu_op later[$];
    vsu_op stream[$];
    measure_latency = 1;

    // a slide down needs two source words before its first launch
    earlier.push_back(make_op(SLIDE_UP, 0, 0, 1, 3, 0, 2048, 0));
    later.push_back(make_op(SLIDE_DOWN, 0, 0, 1, 3, 0, 2048, 1));
    earlier.push_back(make_op(SLIDE_UP, 0, 0, 1, 9, 0, 2048, 0));
    later.push_back(make_op(SLIDE_DOWN, 1, 0, 1, 9, 0, 1024, 1));

    // paced slides up after an unpaced slide down
    for (int i = 0; i < 5; i++)
      earlier.push_back(make_op(SLIDE_DOWN, 0, 0, 1, 3, 0, 2048, 0));
    later.push_back(make_op(SLIDE_UP, 0, 0, 1, LANES / 2, 0, 2048, 1));
    later.push_back(make_op(SLIDE_UP, 1, 0, 1, 491, 0, 1024, 1));
    later.push_back(make_op(SLIDE_UP, 3, 1, 1, 154, 0, 512, 2));

    // carry lanes that take a whole earlier word, at 4 lanes a tile
    later.push_back(make_op(SEGMENT_UP, 3, 0, 6, 5, 0, 256, 1));
    later.push_back(make_op(SEGMENT_UP, 3, 0, 6, LANES + 5, 0, 256, 1));

    foreach (earlier[i])
      boundary(earlier[i], later[i], later[i].op != SEGMENT_UP);

    // random stream, every other operation unpaced
    for (int i = 0; i < 48; i++) begin
      vsu_op o;
      int    op;
      int    sew;
      int    lmul;
      int    vlmax;
      int    k;
      op    = random_below(2);
      sew   = random_below(4);
      lmul  = random_below(4) == 0 ? 1 : 0;
      vlmax = (1 << lmul) * VLEN / (8 << sew);
      k     = LANES * random_below(4);
      k    += random_range(0, LANES_PER_TILE);
      if (i % 2 == 0)
        o = make_op(op, sew, lmul, 1, k, 0, vlmax, 2 * random_below(16));
      else
        o = random_op(0);
      if (i > 0)
        o.after_paced = stream[i - 1].spacing > 1;
      stream.push_back(o);
      issue(o);
    end
    wait_idle();
    for (int i = 1; i < stream.size(); i++)
      check_gap(stream[i - 1], stream[i], 0);
    $display("FIGURE boundary_latency %0d", max_latency);
  endtask

  // ---------------------------------------------------------------------------
  // Run: ports in the core reset
  // ---------------------------------------------------------------------------
  // rst_n falls at a falling edge of clk, so the synchronizer's first flop
  // takes it at the next rising edge, counted as edge 1. The ports take nothing
  // from edge 7 on (interface, section 7). Transfers before then are discarded
  // with the work in flight.
  //
  // The rule behind the count is that no port takes a transfer at an edge at
  // which the logic behind it is reset. That reset is inside the unit, where
  // the sequencer's and the lane buffers' own assertions check it in this run.

  task automatic run_reset_ports();
    int last_taken;
    int taken_issue;
    int taken_lane;

    last_taken  = 0;
    taken_issue = 0;
    taken_lane  = 0;
    for (int lead_cycles = 0; lead_cycles < 16; lead_cycles++) begin
      checks_on   = 0;
      hold_inputs = 1;
      wait_cycles(lead_cycles);
      core_reset_request = 1;
      while (rst_n)
        @(posedge clk);

      // edge by edge, inputs held high
      for (int edge_count = 1; edge_count <= RESET_CYCLES + 4; edge_count++) begin
        bit issue_taken;
        bit lane_taken;
        issue_taken = issue_valid === 1'b1 && issue_ready === 1'b1;
        lane_taken  = (lane_in_valid & lane_in_ready) !== '0;
        taken_issue += issue_taken;
        taken_lane  += lane_taken;
        if ((issue_taken || lane_taken) && edge_count > last_taken)
          last_taken = edge_count;
        if (edge_count >= RESET_TAKE_EDGE
            && (issue_ready !== 1'b0 || lane_in_ready !== '0 || lane_out_valid !== '0 || credit_valid !== 1'b0))
          fail($sformatf("core reset, inputs held %0d cycles before it: edge %0d after rst_n fell has issue_ready %b lane_in_ready %b lane_out_valid %h credit_valid %b",
                         lead_cycles, edge_count, issue_ready, lane_in_ready[0], lane_out_valid, credit_valid));
        @(posedge clk);
      end

      // nothing taken may leave after the release
      hold_inputs          = 0;
      core_release_request = 1;
      while (!rst_n)
        @(posedge clk);
      checks_on = 1;
      wait_cycles(30);
      if (lead_cycles % 4 == 3) begin
        issue(random_op(0));
        issue(make_op(SLIDE_UP, 0, 0, 1, 1, 0, 2048, 3));
        wait_idle();
      end
    end
    $display("in the core reset %0d operations and %0d source beats taken, the last at edge %0d after rst_n fell",
             taken_issue, taken_lane, last_taken);
  endtask

  // ---------------------------------------------------------------------------
  // Run: model cases, then random traffic
  // ---------------------------------------------------------------------------
  bit [63:0] case_words [0:(1 << 17) - 1];

  task automatic run_cases();
    int    at;
    int    count;
    int    beats;
    int    mismatches;
    vsu_op o;

    // The model's cases are written for the planned 64 lanes.
    if (LANES != 64) begin
      $display("model cases skipped: tests/cases/directed.hex holds 64-lane cases, the bench has %0d lanes", LANES);
      count = 0;
    end else begin
      $readmemh("tests/cases/directed.hex", case_words);
      count = int'(case_words[0]);
    end
    if (count == 0 && LANES == 64)
      fail("no cases in tests/cases/directed.hex");
    at = 1;
    for (int c = 0; c < count; c++) begin
      o = new(int'(case_words[at]), int'(case_words[at + 1]), int'(case_words[at + 2]), int'(case_words[at + 3]),
              int'(case_words[at + 4]), int'(case_words[at + 5]), int'(case_words[at + 6]), int'(case_words[at + 7]));
      beats = int'(case_words[at + 8]);
      at += 10;
      o.id = ops.size();
      if (beats != o.beats)
        fail($sformatf("case %0d: model gives %0d beats, bench %0d", c, beats, o.beats));
      o.source = new[o.beats * LANES];
      foreach (o.source[i])
        o.source[i] = case_words[at + i];
      at += beats * LANES;
      o.compute();
      mismatches = 0;
      for (int i = 0; i < beats * LANES; i++)
        if (o.enable[i] !== case_words[at + beats * LANES + i][7:0] || o.data[i] !== case_words[at + i])
          mismatches++;
      if (mismatches > 0)
        fail($sformatf("case %0d: %0d words differ between the model and the bench reference", c, mismatches));
      for (int i = 0; i < beats * LANES; i++) begin
        o.data[i]   = case_words[at + i];
        o.enable[i] = case_words[at + beats * LANES + i][7:0];
      end
      at += 2 * beats * LANES;
      o.reset_progress();
      ops.push_back(o);
      issue(o);
    end
    wait_idle(20000);
    $display("%0d model cases run", count);

    // random operations with gaps on the lanes and the issue port
    lane_gap_percent = 25;
    issue_gap_max    = 6;
    for (int i = 0; i < 160; i++)
      issue(random_op(1));
    wait_idle(20000);
  endtask

  // ---------------------------------------------------------------------------
  // Main sequence
  // ---------------------------------------------------------------------------
  // +test takes one run or several, separated by commas, each from its own reset
  function automatic void split_names(string list, ref string names[$]);
    int start;
    start = 0;
    for (int i = 0; i <= list.len(); i++)
      if (i == list.len() || list[i] == ",") begin
        names.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
  endfunction

  task automatic run_test(string name);
    case (name)
      "workload":     run_workload();
      "peak":         run_peak();
      "sweep":        run_sweep();
      "pairs":        run_pairs();
      "latency":      run_latency();
      "align":        run_align();
      "reset_core":   run_reset_core();
      "reset_fabric": run_reset_fabric();
      "ahb":          run_ahb();
      "illegal":      run_illegal();
      "corner":       run_corner();
      "cases":        run_cases();
      "groups":       run_groups();
      "boundary":     run_boundary();
      "reset_ports":  run_reset_ports();
      default:        fail($sformatf("unknown test %s", name));
    endcase

    // nothing more may arrive
    wait_idle();
    wait_cycles(40);

    // counters match the traffic seen since the last reset or clear
    expect_read(REG_OP_COUNT, accepted_ops);
    expect_read(REG_CREDIT_COUNT, given_credits);
    $display("%s: %0d operations, %0d credits, %0d cycles, at most %0d passes issued without credit", name, accepted_ops,
             given_credits, cycle, max_outstanding);
    $display("at most %0d passes without credit when an operation was accepted", max_outstanding_at_issue);
  endtask

  // settings of one run left to the next
  function automatic void clear_run();
    discard_traffic();
    lane_gap_percent = 0;
    issue_gap_max    = 0;
    issue_gap_count  = 0;
    lanes_hold       = 0;
    issue_blocked    = 0;
    measure_latency  = 0;
    max_latency      = 0;
    test_mode        = 0;
    capture_pulses   = 0;
  endfunction

  initial begin
    string names[$];
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    seed_random(seed);
    $display("run %s seed %0d clk %0.3f ns, %0d lanes", test_name, seed, period_ns, LANES);

    split_names(test_name, names);
    foreach (names[n]) begin
      if (n > 0)
        clear_run();
      reset_all();
      run_test(names[n]);
    end
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", errors);
      $display("BENCH FAIL");
      $fatal(1, "bench failed");
    end
    $finish;
  end

endmodule
