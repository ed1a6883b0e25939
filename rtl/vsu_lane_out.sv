// ============================================================================
// vsu_lane_out.sv
// Insertion delay line and output register of one lane
// ============================================================================

module vsu_lane_out (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        early_rst_n,
  input  logic        scan_en,

  // Local word, always delayed the most
  input  logic             local_valid,
  input  logic [63:0]      local_data,
  input  logic [7:0]       local_be,

  // Words arriving over the links: eastbound and westbound
  input  logic [1:0]       arrive_valid,
  input  logic [1:0][2:0]  arrive_wait,
  input  logic [1:0][63:0] arrive_data,
  input  logic [1:0][7:0]  arrive_be,

  // Lane port
  output logic        out_valid,
  output logic [63:0] out_data,
  output logic [7:0]  out_be
);

  localparam int DEPTH = vsu_pkg::MAX_WAIT;

  // Slot 0 is the output register; slot k holds the word presented k cycles
  // after the output register's current word.
  logic [DEPTH:0]       slot_valid;
  logic [DEPTH:0][71:0] slot_word;
  logic [DEPTH:0]       slot_valid_next;
  logic [DEPTH:0][71:0] slot_word_next;
  logic                 enable;
  logic                 gated_clk;

  // --------------------------------------------------------------------------
  // Insertion
  // --------------------------------------------------------------------------

  // Every word leaves at a fixed time after its launch and launches are at
  // least a cycle apart, so two arrivals never pick the same slot. A local
  // word has no hop and takes the top slot; a link word has at least one hop
  // and takes a lower one.
  logic [DEPTH-1:0][1:0] select;

  // Wait codes 5 to 7 never occur, which leaves each slot's decode two or
  // three literals wide beside the deliver bit.
  always_comb begin
    for (int source = 0; source < 2; source++) begin
      select[0][source] = arrive_valid[source] & !arrive_wait[source][2] & !arrive_wait[source][1] & !arrive_wait[source][0];
      select[1][source] = arrive_valid[source] & !arrive_wait[source][1] & arrive_wait[source][0];
      select[2][source] = arrive_valid[source] & arrive_wait[source][1] & !arrive_wait[source][0];
      select[3][source] = arrive_valid[source] & arrive_wait[source][1] & arrive_wait[source][0];
      select[4][source] = arrive_valid[source] & arrive_wait[source][2];
    end
  end

  // An arrival never takes a slot whose successor holds a word (checked
  // below), so the three terms exclude each other and an empty slot reads 0.
  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      slot_valid_next[slot] = slot_valid[slot+1] | select[slot][0] | select[slot][1];
      slot_word_next[slot]  = ({72{slot_valid[slot+1]}} & slot_word[slot+1])
                            | ({72{select[slot][0]}} & {arrive_be[0], arrive_data[0]})
                            | ({72{select[slot][1]}} & {arrive_be[1], arrive_data[1]});
    end
    slot_valid_next[DEPTH] = local_valid;
    slot_word_next[DEPTH]  = {local_be, local_data};
  end

  assign enable = local_valid | (|arrive_valid) | (|slot_valid[DEPTH:1]);

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------

  // Cleared a cycle ahead of the tile's logic, so no word leaves at an edge
  // that resets it
  always_ff @(posedge clk) begin
    if (!early_rst_n || !rst_n) begin
      slot_valid <= '0;
    end else begin
      slot_valid <= slot_valid_next;
    end
  end

  vsu_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    slot_word <= slot_word_next;
  end

  // Byte enables read low between words, also before the first one
  assign out_valid = slot_valid[0];
  assign out_data  = slot_word[0][63:0];
  assign out_be    = slot_word[0][71:64] & {8{slot_valid[0]}};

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
      assert (!(arrive_valid[0] && arrive_valid[1] && (arrive_wait[0] == arrive_wait[1])));
      for (int source = 0; source < 2; source++) begin
        if (arrive_valid[source]) begin
          assert (arrive_wait[source] < 3'(DEPTH));
          assert (!slot_valid[arrive_wait[source] + 3'd1]);
        end
      end
    end
  end

endmodule
