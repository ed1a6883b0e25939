// ============================================================================
// vsu_ahb_regs.sv
// AHB-Lite register slave and core register file
// ============================================================================

module vsu_ahb_regs #(
  parameter int LANES_PER_TILE = 8
) (
  // Fabric
  input  logic         hclk,
  input  logic         ahb_hresetn,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]   ahb_htrans,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [31:0]  ahb_hwdata,
  // verilator lint_on UNUSEDSIGNAL
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,

  // Core
  input  logic         clk,
  input  logic         rst_n,
  output logic         issue_en,
  input  logic         op_accepted,
  input  logic         op_illegal,
  input  logic         credit_valid,
  input  logic         lane_sync_error,
  input  logic [3:0]   passes_in_flight
);

  localparam int          LANES     = 8 * LANES_PER_TILE;
  localparam logic [31:0] ID_VALUE  = 32'h5653_0000 + 32'(LANES_PER_TILE << 8) + 32'(LANES);

  // Word index, offset bits [4:2]
  localparam logic [2:0]  INDEX_ID           = 3'd0;
  localparam logic [2:0]  INDEX_CTRL         = 3'd1;
  localparam logic [2:0]  INDEX_STATUS       = 3'd2;
  localparam logic [2:0]  INDEX_ERROR        = 3'd3;
  localparam logic [2:0]  INDEX_OP_COUNT     = 3'd4;
  localparam logic [2:0]  INDEX_CREDIT_COUNT = 3'd5;

  // --------------------------------------------------------------------------
  // Crossing signals
  // --------------------------------------------------------------------------

  // Fabric to core: request level, with index, direction and write data held
  // stable from before the request rises until the acknowledge is seen. The
  // held fields have no reset and keep their value through a slave reset,
  // because the core may still act on a request that the reset dropped. No
  // core register takes more than two bits of write data.
  logic         request_fabric;
  logic [2:0]   hold_index;
  logic         hold_write;
  logic [1:0]   hold_wdata;

  // Core to fabric: acknowledge level, with read data held from its rise
  // until the next request, and the core's availability.
  logic         acknowledge_core;
  logic [31:0]  read_data_core;
  logic         core_up;

  logic         request_core;
  logic         core_up_echo;
  logic         acknowledge_fabric;
  logic         core_up_fabric;

  // The acknowledge chain restarts at 1 so that the slave cannot raise a
  // request into an acknowledge still in flight from before its own reset.
  vsu_sync #(.RESET_VALUE(1'b1)) u_sync_acknowledge (
    .clk   (hclk),
    .rst_n (ahb_hresetn),
    .d     (acknowledge_core),
    .q     (acknowledge_fabric)
  );

  // Not reset: the slave must see the core's state in its first cycle.
  vsu_sync u_sync_core_up (
    .clk   (hclk),
    .rst_n (1'b1),
    .d     (core_up),
    .q     (core_up_fabric)
  );

  // Not reset: a request held across a core reset must stay visible.
  vsu_sync u_sync_request (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (request_fabric),
    .q     (request_core)
  );

  vsu_sync u_sync_core_up_echo (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (core_up_fabric),
    .q     (core_up_echo)
  );

  // --------------------------------------------------------------------------
  // Fabric side (hclk)
  // --------------------------------------------------------------------------

  typedef enum logic [2:0] {
    SLAVE_IDLE,
    SLAVE_DATA,
    SLAVE_ARM,
    SLAVE_WAIT,
    SLAVE_ERROR_FIRST,
    SLAVE_ERROR_SECOND
  } slave_state_t;

  slave_state_t slave_state;
  logic         hreadyout_q;
  logic         hresp_q;
  logic [31:0]  hrdata_q;

  logic         address_phase;
  logic         size_ok;
  logic         index_core;
  logic         index_id;

  assign address_phase = ahb_hsel & ahb_hready & ahb_htrans[1] & hreadyout_q;
  assign size_ok       = (ahb_hsize == 3'b010) & (ahb_haddr[1:0] == 2'b00);
  assign index_id      = (ahb_haddr[11:5] == 7'd0) & (ahb_haddr[4:2] == INDEX_ID);
  assign index_core    = (ahb_haddr[11:5] == 7'd0) & (ahb_haddr[4:2] >= INDEX_CTRL) & (ahb_haddr[4:2] <= INDEX_CREDIT_COUNT);

  always_ff @(posedge hclk) begin
    if (!ahb_hresetn) begin
      slave_state    <= SLAVE_IDLE;
      hreadyout_q    <= 1'b1;
      hresp_q        <= 1'b0;
      hrdata_q       <= '0;
      request_fabric <= 1'b0;
    end else begin
      case (slave_state)
        SLAVE_IDLE, SLAVE_ERROR_SECOND: begin
          hresp_q <= 1'b0;
          if (!address_phase) begin
            slave_state <= SLAVE_IDLE;
            hreadyout_q <= 1'b1;
          end else if (!size_ok || (index_core && !core_up_fabric)) begin
            slave_state <= SLAVE_ERROR_FIRST;
            hreadyout_q <= 1'b0;
            hresp_q     <= 1'b1;
            hrdata_q    <= '0;
          end else if (index_core) begin
            slave_state <= SLAVE_DATA;
            hreadyout_q <= 1'b0;
            hold_index  <= ahb_haddr[4:2];
            hold_write  <= ahb_hwrite;
          end else begin
            slave_state <= SLAVE_IDLE;
            hreadyout_q <= 1'b1;
            hrdata_q    <= index_id ? ID_VALUE : 32'd0;
          end
        end

        SLAVE_DATA: begin
          slave_state <= SLAVE_ARM;
          hold_wdata  <= ahb_hwdata[1:0];
        end

        // The request rises one cycle after the write data is held.
        SLAVE_ARM: begin
          if (!core_up_fabric) begin
            slave_state <= SLAVE_ERROR_FIRST;
            hresp_q     <= 1'b1;
            hrdata_q    <= '0;
          end else if (!acknowledge_fabric) begin
            slave_state    <= SLAVE_WAIT;
            request_fabric <= 1'b1;
          end
        end

        SLAVE_WAIT: begin
          if (!core_up_fabric) begin
            slave_state    <= SLAVE_ERROR_FIRST;
            hresp_q        <= 1'b1;
            hrdata_q       <= '0;
            request_fabric <= 1'b0;
          end else if (acknowledge_fabric) begin
            slave_state    <= SLAVE_IDLE;
            hreadyout_q    <= 1'b1;
            hrdata_q       <= hold_write ? 32'd0 : read_data_core;
            request_fabric <= 1'b0;
          end
        end

        SLAVE_ERROR_FIRST: begin
          slave_state <= SLAVE_ERROR_SECOND;
          hreadyout_q <= 1'b1;
        end

        default: begin
          slave_state    <= SLAVE_IDLE;
          hreadyout_q    <= 1'b1;
          hresp_q        <= 1'b0;
          request_fabric <= 1'b0;
        end
      endcase
    end
  end

  assign ahb_hreadyout = hreadyout_q;
  assign ahb_hresp     = hresp_q;
  assign ahb_hrdata    = hrdata_q;

  // --------------------------------------------------------------------------
  // Core side (clk)
  // --------------------------------------------------------------------------

  // After its reset the core answers nothing until the slave has seen it down
  // and no request is pending, so a request from before the reset is never
  // carried out afterwards. The slave ends such a request with ERROR.
  logic perform;

  assign perform = request_core & ~acknowledge_core & core_up;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_up          <= 1'b0;
      acknowledge_core <= 1'b0;
    end else begin
      if (!core_up_echo && !request_core) begin
        core_up <= 1'b1;
      end
      if (!request_core) begin
        acknowledge_core <= 1'b0;
      end else if (perform) begin
        acknowledge_core <= 1'b1;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Core register file (clk)
  // --------------------------------------------------------------------------

  logic         op_accepted_q;
  logic         op_illegal_q;
  logic         credit_valid_q;
  logic         lane_sync_error_q;
  logic         error_illegal;
  logic         error_lane_sync;
  logic [31:0]  op_count;
  logic [31:0]  credit_count;
  logic         write_ctrl;
  logic         write_error;
  logic         write_op_count;
  logic         write_credit_count;
  logic [31:0]  status_value;
  logic [31:0]  read_value;

  assign write_ctrl         = perform & hold_write & (hold_index == INDEX_CTRL);
  assign write_error        = perform & hold_write & (hold_index == INDEX_ERROR);
  assign write_op_count     = perform & hold_write & (hold_index == INDEX_OP_COUNT);
  assign write_credit_count = perform & hold_write & (hold_index == INDEX_CREDIT_COUNT);

  // Event capture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      op_accepted_q     <= 1'b0;
      op_illegal_q      <= 1'b0;
      credit_valid_q    <= 1'b0;
      lane_sync_error_q <= 1'b0;
    end else begin
      op_accepted_q     <= op_accepted;
      op_illegal_q      <= op_illegal;
      credit_valid_q    <= credit_valid;
      lane_sync_error_q <= lane_sync_error;
    end
  end

  // A write that clears a field loses no event of the same cycle: the event
  // sets the error bit or counts as the first after the clear.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issue_en        <= 1'b1;
      error_illegal   <= 1'b0;
      error_lane_sync <= 1'b0;
    end else begin
      if (write_ctrl) begin
        issue_en <= hold_wdata[0];
      end
      error_illegal   <= (error_illegal & ~(write_error & hold_wdata[0])) | op_illegal_q;
      error_lane_sync <= (error_lane_sync & ~(write_error & hold_wdata[1])) | lane_sync_error_q;
    end
  end

  // Event counters
  // Every byte below the top one keeps a registered flag that it holds 0xFF,
  // so the carry into a byte is a short AND and the 32-bit count fits a core
  // cycle.
  localparam int COUNTERS = 2;

  logic [COUNTERS-1:0]        count_event;
  logic [COUNTERS-1:0]        count_clear;
  logic [COUNTERS-1:0][31:0]  count_value;

  assign count_event = {credit_valid_q, op_accepted_q};
  assign count_clear = {write_credit_count, write_op_count};

  for (genvar counter = 0; counter < COUNTERS; counter++) begin : g_counter
    logic [3:0] carry;
    logic [2:0] byte_full;

    assign carry[0] = count_event[counter];

    for (genvar byte_index = 1; byte_index < 4; byte_index++) begin : g_carry
      assign carry[byte_index] = carry[byte_index-1] & byte_full[byte_index-1];
    end

    for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_byte
      logic [7:0] byte_q;
      logic [7:0] byte_next;

      always_comb begin
        if (count_clear[counter]) begin
          byte_next = (byte_index == 0) ? 8'(count_event[counter]) : 8'd0;
        end else begin
          byte_next = byte_q + 8'(carry[byte_index]);
        end
      end

      always_ff @(posedge clk) begin
        if (!rst_n) begin
          byte_q <= '0;
        end else begin
          byte_q <= byte_next;
        end
      end

      assign count_value[counter][8*byte_index +: 8] = byte_q;

      if (byte_index < 3) begin : g_full
        logic full_q;
        logic full_next;

        assign full_next = ~count_clear[counter] & (((byte_q == 8'hFF) & ~carry[byte_index]) | ((byte_q == 8'hFE) & carry[byte_index]));

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            full_q <= 1'b0;
          end else begin
            full_q <= full_next;
          end
        end

        assign byte_full[byte_index] = full_q;
      end
    end
  end

  assign op_count     = count_value[0];
  assign credit_count = count_value[1];

  // Read sampling
  assign status_value = {15'd0, issue_en, 4'd0, passes_in_flight, 7'd0, (passes_in_flight != 4'd0)};

  always_comb begin
    case (hold_index)
      INDEX_CTRL:         read_value = {31'd0, issue_en};
      INDEX_STATUS:       read_value = status_value;
      INDEX_ERROR:        read_value = {30'd0, error_lane_sync, error_illegal};
      INDEX_OP_COUNT:     read_value = op_count;
      INDEX_CREDIT_COUNT: read_value = credit_count;
      default:            read_value = 32'd0;
    endcase
  end

  // Held data of the crossing, so not reset: the other side may sample it
  // while this side's reset is asserted.
  always_ff @(posedge clk) begin
    if (perform && !hold_write) begin
      read_data_core <= read_value;
    end
  end

endmodule
