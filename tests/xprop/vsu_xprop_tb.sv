// ============================================================================
// vsu_xprop_tb.sv
// Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module vsu_xprop_tb;

  localparam int LANES   = 64;
  localparam int CHAINS  = $bits(dut.scan_in);
  localparam int CYCLES  = 400;

  // --------------------------------------------------------------------------
  // Ports
  // --------------------------------------------------------------------------

  logic                clk = 1'b0;
  logic                hclk = 1'b0;
  logic                rst_n = 1'b0;
  logic                ahb_hresetn = 1'b0;
  logic [LANES-1:0]    lane_in_valid = '0;
  logic [64*LANES-1:0] lane_in_data = 'x;
  logic                issue_valid = 1'b0;
  logic [1:0]          issue_op = 'x;
  logic [1:0]          issue_sew = 'x;
  logic [1:0]          issue_lmul = 'x;
  logic [2:0]          issue_seg = 'x;
  logic [15:0]         issue_offset = 'x;
  logic [13:0]         issue_vstart = 'x;
  logic [14:0]         issue_vl = 'x;
  logic [4:0]          issue_vd = 'x;
  logic                ahb_hsel = 1'b0;
  logic [11:0]         ahb_haddr = 'x;
  logic [1:0]          ahb_htrans = 2'b00;
  logic                ahb_hwrite = 'x;
  logic [2:0]          ahb_hsize = 'x;
  logic [31:0]         ahb_hwdata = 'x;

  wire  [LANES-1:0]    lane_in_ready;
  wire  [LANES-1:0]    lane_out_valid;
  wire  [64*LANES-1:0] lane_out_data;
  wire  [8*LANES-1:0]  lane_out_be;
  wire                 issue_ready;
  wire                 credit_valid;
  wire  [4:0]          credit_vd;
  wire                 credit_last;
  wire                 credit_error;
  wire                 ahb_hreadyout;
  wire  [31:0]         ahb_hrdata;
  wire                 ahb_hresp;
  wire  [CHAINS-1:0]   scan_out;

  always #0.34 clk = ~clk;
  always #1.0  hclk = ~hclk;

  scilla_vsu dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .hclk           (hclk),
    .shift_clk0     (1'b0),
    .shift_clk1     (1'b0),
    .shift_clk2     (1'b0),
    .shift_clk3     (1'b0),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        ('0),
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
    .ahb_hresetn    (ahb_hresetn),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hsize      (ahb_hsize),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (1'b1),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hresp      (ahb_hresp)
  );

  // --------------------------------------------------------------------------
  // Control outputs
  // --------------------------------------------------------------------------

  logic checking = 1'b0;
  int   unknown  = 0;

  always @(negedge clk) begin
    if (checking) begin
      if ($isunknown({lane_in_ready, lane_out_valid, issue_ready, credit_valid, scan_out})) begin
        unknown++;
        $error("unknown core control output at %t: ready %b issue_ready %b credit_valid %b", $time,
               ^lane_in_ready, issue_ready, credit_valid);
      end
      if (credit_valid === 1'b1 && $isunknown({credit_vd, credit_last, credit_error})) begin
        unknown++;
        $error("unknown credit fields at %t", $time);
      end
      if ($isunknown(lane_out_be & {8{lane_out_valid}})) begin
        unknown++;
        $error("unknown byte enables of a valid word at %t", $time);
      end
    end
  end

  // Stop early once the check has failed, and on a hang
  always @(negedge clk) begin
    if (unknown > 20)
      $fatal(1, "XPROP FAIL: %0d unknown outputs", unknown);
  end

  initial begin
    #(20 * CYCLES);
    $fatal(1, "XPROP FAIL: watchdog");
  end

  always @(negedge hclk) begin
    if (checking && $isunknown({ahb_hreadyout, ahb_hresp})) begin
      unknown++;
      $error("unknown AHB-Lite response at %t", $time);
    end
  end

  // --------------------------------------------------------------------------
  // Stimulus
  // --------------------------------------------------------------------------

  // +skip_reset leaves the core reset out, to show that the check fails then
  initial begin
    if ($test$plusargs("skip_reset"))
      rst_n = 1'b1;
    repeat (16) @(posedge clk);
    #0.1;
    rst_n = 1'b1;
    @(posedge hclk);
    #0.1;
    ahb_hresetn = 1'b1;
    checking = 1'b1;

    // one slide up by 1 at SEW 64 over data with unknown bits
    @(posedge clk);
    #0.1;
    issue_valid  = 1'b1;
    issue_op     = 2'd0;
    issue_sew    = 2'd3;
    issue_lmul   = 2'd0;
    issue_seg    = 3'd1;
    issue_offset = 16'd1;
    issue_vstart = 14'd0;
    issue_vl     = 15'd256;
    issue_vd     = 5'd4;
    while (!issue_ready) begin
      @(posedge clk);
      #0.1;
    end
    @(posedge clk);
    #0.1;
    issue_valid = 1'b0;
    for (int beat = 0; beat < 4; beat++) begin
      lane_in_valid = '1;
      @(posedge clk);
      while (lane_in_ready[0] !== 1'b1)
        @(posedge clk);
      #0.1;
    end
    lane_in_valid = '0;

    // one read of ID
    @(posedge hclk);
    #0.1;
    ahb_hsel   = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr  = 12'h000;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
    @(posedge hclk);
    #0.1;
    ahb_hsel   = 1'b0;
    ahb_htrans = 2'b00;

    repeat (CYCLES) @(posedge clk);
    if (unknown == 0)
      $display("XPROP PASS");
    else
      $fatal(1, "XPROP FAIL: %0d unknown outputs", unknown);
    $finish;
  end

endmodule
