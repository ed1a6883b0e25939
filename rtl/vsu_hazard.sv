// ============================================================================
// vsu_hazard.sv
// In-order pass tracker and credit return
// ============================================================================

module vsu_hazard #(
  parameter int TILES = 8
) (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              early_rst_n,

  // Passes from the sequencer
  input  logic              pass_valid,
  output logic              pass_ready,
  input  logic [4:0]        pass_vd,
  input  logic              pass_last,
  input  logic              pass_error,

  // Completions from the spine
  input  logic [TILES-1:0]  done_pass,
  input  logic [TILES-1:0]  done_lane_error,

  // Credits
  output logic              credit_valid,
  output logic [4:0]        credit_vd,
  output logic              credit_last,
  output logic              credit_error,

  // Status
  output logic              op_retire,
  output logic [3:0]        passes_in_flight,
  output logic              lane_sync_error
);

  localparam int DEPTH = 8;

  // --------------------------------------------------------------------------
  // Pass queue
  // --------------------------------------------------------------------------

  logic [DEPTH-1:0][4:0]  entry_vd;
  logic [DEPTH-1:0]       entry_last;
  logic [DEPTH-1:0]       entry_error;
  logic [2:0]             write_pointer;
  logic [2:0]             read_pointer;
  logic [3:0]             entry_count;
  logic [3:0]             done_count;
  logic                   head_error;

  logic push;
  logic retire;
  logic head_valid;
  logic next_head_error;
  logic done_now;
  logic done_available;
  logic take_done;

  assign pass_ready = ~entry_count[3];
  assign push       = pass_valid & pass_ready;

  always_ff @(posedge clk) begin
    if (push) begin
      entry_vd[write_pointer]    <= pass_vd;
      entry_last[write_pointer]  <= pass_last;
      entry_error[write_pointer] <= pass_error;
    end
  end

  // --------------------------------------------------------------------------
  // Completion matching
  // --------------------------------------------------------------------------

  // The tiles run in lockstep, so tile 0's completions stand for all of them.
  // A completion that arrives while an illegal pass is at the head is counted
  // and matched with the next legal pass.
  assign done_now       = done_pass[0];
  assign done_available = (done_count != 4'd0) | done_now;
  assign head_valid     = (entry_count != 4'd0);
  assign retire         = head_valid & (head_error | done_available);
  assign take_done      = retire & ~head_error;

  // The head's error bit is kept in its own register, so that the retire
  // decision does not wait for the queue's read multiplexer.
  always_comb begin
    if (retire) begin
      next_head_error = (entry_count == 4'd1) ? pass_error : entry_error[read_pointer + 3'd1];
    end else if (!head_valid) begin
      next_head_error = pass_error;
    end else begin
      next_head_error = head_error;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      entry_count   <= '0;
      done_count    <= '0;
      head_error    <= 1'b0;
    end else begin
      head_error    <= next_head_error;
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (retire) begin
        read_pointer <= read_pointer + 3'd1;
      end
      entry_count <= entry_count + 4'(push) - 4'(retire);
      // Saturates so that surplus completions after a lane fault cannot wrap.
      if (done_now & ~take_done & (done_count != 4'(DEPTH))) begin
        done_count <= done_count + 4'd1;
      end else if (~done_now & take_done) begin
        done_count <= done_count - 4'd1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Credit port
  // --------------------------------------------------------------------------

  // The credit valid falls a cycle ahead of the tracker's reset, so no
  // credit is given at an edge that resets the tracker.
  always_ff @(posedge clk) begin
    if (!early_rst_n || !rst_n) begin
      credit_valid <= 1'b0;
    end else begin
      credit_valid <= retire;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_vd    <= '0;
      credit_last  <= 1'b0;
      credit_error <= 1'b0;
      op_retire    <= 1'b0;
    end else begin
      op_retire    <= retire & entry_last[read_pointer] & ~head_error;
      if (retire) begin
        credit_vd    <= entry_vd[read_pointer];
        credit_last  <= entry_last[read_pointer];
        credit_error <= head_error;
      end
    end
  end

  assign passes_in_flight = entry_count;

  // --------------------------------------------------------------------------
  // Lane synchronization faults
  // --------------------------------------------------------------------------

  // The completions arrive from along the whole row, so they are taken into
  // registers here first and compared in the next cycle. The fault flag is
  // thereby one cycle later, which nothing depends on.
  logic [TILES-1:0] done_seen;
  logic [TILES-1:0] lane_error_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_seen       <= '0;
      lane_error_seen <= '0;
      lane_sync_error <= 1'b0;
    end else begin
      done_seen       <= done_pass;
      lane_error_seen <= done_lane_error;
      lane_sync_error <= ((done_seen != '0) & (done_seen != '1)) | (|lane_error_seen);
    end
  end

endmodule
