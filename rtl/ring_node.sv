// =============================================================================
// ring_node.sv  Register ring node and clock-domain crossings
// =============================================================================

module ring_node (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,

  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  input  logic [3:0]  ring_id,

  input  logic        status_busy,
  input  logic [31:0] tiles_count,
  input  logic [31:0] records_count,
  output logic        status_clear
);

  // ---------------------------------------------------------------------------
  // Register map and response codes
  // ---------------------------------------------------------------------------

  localparam logic [2:0]  REG_ID      = 3'd0;
  localparam logic [2:0]  REG_SCRATCH = 3'd1;
  localparam logic [2:0]  REG_COMMAND = 3'd2;
  localparam logic [2:0]  REG_STATUS  = 3'd3;
  localparam logic [2:0]  REG_TILES   = 3'd4;
  localparam logic [2:0]  REG_RECORDS = 3'd5;

  localparam logic [1:0]  CODE_OK     = 2'd0;
  localparam logic [1:0]  CODE_RESET  = 2'd1;
  localparam logic [1:0]  CODE_BUSY   = 2'd2;
  localparam logic [1:0]  CODE_ERROR  = 2'd3;

  localparam logic [15:0] ID_MARK     = 16'h4B4D;

  // ---------------------------------------------------------------------------
  // Ring domain resets
  // ---------------------------------------------------------------------------

  logic ring_rst;
  logic core_pin_reset;
  logic core_pin_seen;
  logic core_reset_seen;
  logic core_reset_any;
  logic ring_half_reset_q;

  reset_sync u_ring_reset (
    .clk       (ring_clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out   (ring_rst)
  );

  reset_sync u_core_pin_reset (
    .clk       (ring_clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst_out   (core_pin_reset)
  );

  sync_cell u_core_pin_sync (
    .clk (ring_clk),
    .d   (core_pin_reset),
    .q   (core_pin_seen)
  );

  sync_cell u_core_reset_sync (
    .clk (ring_clk),
    .d   (core_rst),
    .q   (core_reset_seen)
  );

  assign core_reset_any = core_pin_seen | core_reset_seen;

  // The ring half takes its reset one edge late, so that the core half, which
  // sees the ring pin through two flops, is already in reset when the ring
  // toggles fall. This flop also crosses to the core as its release term.
  always_ff @(posedge ring_clk) begin
    ring_half_reset_q <= ring_rst | core_reset_any;
  end

  // ---------------------------------------------------------------------------
  // Core domain resets
  // ---------------------------------------------------------------------------

  logic ring_pin_reset;
  logic ring_pin_seen;
  logic ring_half_reset_seen;
  logic core_hold_q;
  logic core_hold_armed_q;
  logic core_half_reset;

  reset_sync u_ring_pin_reset (
    .clk       (clk),
    .rst_n_in  (ring_rst_n),
    .test_mode (test_mode),
    .rst_out   (ring_pin_reset)
  );

  sync_cell u_ring_pin_sync (
    .clk (clk),
    .d   (ring_pin_reset),
    .q   (ring_pin_seen)
  );

  sync_cell u_ring_half_reset_sync (
    .clk (clk),
    .d   (ring_half_reset_q),
    .q   (ring_half_reset_seen)
  );

  // Either pin's copy here can release before the ring half has applied its
  // registered reset, which the core sees one ring edge late. Hold the core
  // half from the first sight of either reset until the ring half's reset has
  // been seen to rise and fall, so that the core never acts on a ring toggle
  // from before that reset.
  always_ff @(posedge clk) begin
    if (core_rst || ring_pin_seen) begin
      core_hold_q       <= 1'b1;
      core_hold_armed_q <= 1'b0;
    end else if (core_hold_armed_q && !ring_half_reset_seen) begin
      core_hold_q       <= 1'b0;
      core_hold_armed_q <= 1'b0;
    end else if (core_hold_q && ring_half_reset_seen) begin
      core_hold_armed_q <= 1'b1;
    end
  end

  assign core_half_reset = core_rst | ring_pin_seen | ring_half_reset_seen | core_hold_q;

  // ---------------------------------------------------------------------------
  // Revision ties
  // ---------------------------------------------------------------------------

  // One kept tie cell a bit, so that a revision is a metal change.
  (* dont_touch *)
  logic [7:0] revision;

  (* keep *) TIELOx1_ASAP7_75t_R u_revision_tie_0 (.L (revision[0]));
  (* keep *) TIELOx1_ASAP7_75t_R u_revision_tie_1 (.L (revision[1]));
  (* keep *) TIELOx1_ASAP7_75t_R u_revision_tie_2 (.L (revision[2]));
  (* keep *) TIELOx1_ASAP7_75t_R u_revision_tie_3 (.L (revision[3]));
  (* keep *) TIELOx1_ASAP7_75t_R u_revision_tie_4 (.L (revision[4]));
  (* keep *) TIEHIx1_ASAP7_75t_R u_revision_tie_5 (.H (revision[5]));
  (* keep *) TIELOx1_ASAP7_75t_R u_revision_tie_6 (.L (revision[6]));
  (* keep *) TIEHIx1_ASAP7_75t_R u_revision_tie_7 (.H (revision[7]));

  // ---------------------------------------------------------------------------
  // Input stage
  // ---------------------------------------------------------------------------

  logic        in_valid_q;
  logic [31:0] in_data_q;
  logic        in_payload_q;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      in_valid_q   <= 1'b0;
      in_data_q    <= '0;
      in_payload_q <= 1'b0;
    end else begin
      in_valid_q   <= ring_in_valid;
      in_data_q    <= ring_in_data;
      in_payload_q <= in_valid_q && !in_payload_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Request decode
  // ---------------------------------------------------------------------------

  logic        own_request;
  logic        request_write;
  logic [2:0]  request_select;
  logic        request_known;
  logic        request_core;
  logic        request_illegal;
  logic        command_busy;
  logic        snapshot_valid_q;
  logic [1:0]  request_code;
  logic [31:0] response_header;

  assign own_request    = in_valid_q && !in_payload_q && !in_data_q[31] && (in_data_q[30:27] == ring_id);
  assign request_write  = in_data_q[26];
  assign request_select = in_data_q[2:0];
  assign request_known  = (in_data_q[7:3] == 5'd0) && (request_select <= REG_RECORDS);
  assign request_core   = (request_select >= REG_COMMAND);

  always_comb begin
    request_illegal = !request_known;
    if (request_write && request_select != REG_SCRATCH && request_select != REG_COMMAND) begin
      request_illegal = 1'b1;
    end
    if (!request_write && request_select == REG_COMMAND) begin
      request_illegal = 1'b1;
    end
  end

  always_comb begin
    if (request_illegal) begin
      request_code = CODE_ERROR;
    end else if (request_core && (core_reset_any || !snapshot_valid_q)) begin
      request_code = CODE_RESET;
    end else if (request_write && request_select == REG_COMMAND && command_busy) begin
      request_code = CODE_BUSY;
    end else begin
      request_code = CODE_OK;
    end
  end

  assign response_header = {1'b1, in_data_q[30:26], request_code, in_data_q[23:16], 8'h00, in_data_q[7:0]};

  // ---------------------------------------------------------------------------
  // Answer stage
  // ---------------------------------------------------------------------------

  logic       answer_q;
  logic       answer_write_q;
  logic [2:0] answer_select_q;
  logic [1:0] answer_code_q;
  logic       answer_active;
  logic       answer_done;
  logic       scratch_write;
  logic       command_write;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      answer_q        <= 1'b0;
      answer_write_q  <= 1'b0;
      answer_select_q <= '0;
      answer_code_q   <= '0;
    end else begin
      answer_q        <= own_request;
      answer_write_q  <= request_write;
      answer_select_q <= request_select;
      answer_code_q   <= request_code;
    end
  end

  assign answer_active = answer_q && in_valid_q;
  assign answer_done   = answer_active && (answer_code_q == CODE_OK);
  assign scratch_write = answer_done && answer_write_q && (answer_select_q == REG_SCRATCH);
  assign command_write = answer_done && answer_write_q && (answer_select_q == REG_COMMAND);

  // ---------------------------------------------------------------------------
  // Ring registers
  // ---------------------------------------------------------------------------

  logic        ring_gated_clk;
  logic        ring_registers_reset;
  logic        snapshot_copy;
  logic [31:0] scratch_q;
  logic        command_clear_q;
  (* keep *)
  logic [1:0]  copy_status_q;
  logic [31:0] copy_tiles_q;
  logic [31:0] copy_records_q;
  logic        snapshot_busy_q;
  (* keep *)
  logic        snapshot_overflow_q;
  logic [31:0] snapshot_tiles_q;
  logic [31:0] snapshot_records_q;

  assign ring_registers_reset = ring_rst | ring_half_reset_q;

  clock_gate u_ring_gate (
    .clk         (ring_clk),
    .enable      (scratch_write | command_write | snapshot_copy),
    .test_enable (scan_en),
    .reset       (ring_registers_reset),
    .gated_clk   (ring_gated_clk)
  );

  always_ff @(posedge ring_gated_clk) begin
    if (ring_rst) begin
      scratch_q <= '0;
    end else if (scratch_write) begin
      scratch_q <= in_data_q;
    end
  end

  always_ff @(posedge ring_gated_clk) begin
    if (ring_half_reset_q) begin
      command_clear_q <= 1'b0;
    end else if (command_write) begin
      command_clear_q <= in_data_q[0];
    end
  end

  // Snapshot copy, qualified by the returned toggle
  always_ff @(posedge ring_gated_clk) begin
    if (ring_half_reset_q) begin
      copy_status_q  <= '0;
      copy_tiles_q   <= '0;
      copy_records_q <= '0;
    end else if (snapshot_copy) begin
      copy_status_q  <= {snapshot_overflow_q, snapshot_busy_q};
      copy_tiles_q   <= snapshot_tiles_q;
      copy_records_q <= snapshot_records_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Command handshake, ring half
  // ---------------------------------------------------------------------------

  logic command_request_q;
  logic command_ack_q;
  logic command_ack_seen;

  sync_cell u_command_ack_sync (
    .clk (ring_clk),
    .d   (command_ack_q),
    .q   (command_ack_seen)
  );

  assign command_busy = command_request_q ^ command_ack_seen;

  always_ff @(posedge ring_clk) begin
    if (ring_half_reset_q) begin
      command_request_q <= 1'b0;
    end else if (command_write) begin
      command_request_q <= !command_request_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Snapshot handshake, ring half
  // ---------------------------------------------------------------------------

  logic snapshot_request_q;
  logic snapshot_wait_q;
  logic snapshot_ack_q;
  logic snapshot_ack_seen;

  sync_cell u_snapshot_ack_sync (
    .clk (ring_clk),
    .d   (snapshot_ack_q),
    .q   (snapshot_ack_seen)
  );

  assign snapshot_copy = snapshot_wait_q && (snapshot_ack_seen == snapshot_request_q);

  always_ff @(posedge ring_clk) begin
    if (ring_half_reset_q) begin
      snapshot_request_q <= 1'b0;
      snapshot_wait_q    <= 1'b0;
    end else if (snapshot_copy || !snapshot_wait_q) begin
      snapshot_request_q <= !snapshot_request_q;
      snapshot_wait_q    <= 1'b1;
    end
  end

  // Core registers answer RESET from the first sight of a core reset until a
  // snapshot has been copied after the ring half's own release.
  always_ff @(posedge ring_clk) begin
    if (ring_half_reset_q || core_reset_any) begin
      snapshot_valid_q <= 1'b0;
    end else if (snapshot_copy) begin
      snapshot_valid_q <= 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Command handshake, core half
  // ---------------------------------------------------------------------------

  logic command_request_seen;
  logic command_change;
  logic status_clear_q;

  sync_cell u_command_request_sync (
    .clk (clk),
    .d   (command_request_q),
    .q   (command_request_seen)
  );

  assign command_change = command_request_seen ^ command_ack_q;

  always_ff @(posedge clk) begin
    if (core_half_reset) begin
      command_ack_q  <= 1'b0;
      status_clear_q <= 1'b0;
    end else begin
      command_ack_q  <= command_request_seen;
      status_clear_q <= command_change && command_clear_q;
    end
  end

  assign status_clear = status_clear_q;

  // ---------------------------------------------------------------------------
  // Snapshot handshake, core half
  // ---------------------------------------------------------------------------

  logic snapshot_request_seen;
  logic snapshot_capture;

  sync_cell u_snapshot_request_sync (
    .clk (clk),
    .d   (snapshot_request_q),
    .q   (snapshot_request_seen)
  );

  assign snapshot_capture = (snapshot_request_seen ^ snapshot_ack_q) && !core_half_reset;

  always_ff @(posedge clk) begin
    if (core_half_reset) begin
      snapshot_ack_q <= 1'b0;
    end else begin
      snapshot_ack_q <= snapshot_request_seen;
    end
  end

  // The snapshot takes no reset and changes only at a capture, which a reset
  // of either half stops. A copy that meets a reset therefore still takes
  // values of one capture. Until the first capture the registers are unknown,
  // and reads of them are answered RESET with data 0.
  always_ff @(posedge clk) begin
    if (snapshot_capture) begin
      snapshot_busy_q    <= status_busy;
      snapshot_tiles_q   <= tiles_count;
      snapshot_records_q <= records_count;
    end
  end

  // The overflow bit reads a kept tie cell in this release, so that the next
  // one only moves this input to its flag register.
  (* dont_touch *)
  logic overflow_flag;

  (* keep *) TIELOx1_ASAP7_75t_R u_overflow_flag_tie (.L (overflow_flag));

  always_ff @(posedge clk) begin
    if (snapshot_capture) begin
      snapshot_overflow_q <= overflow_flag;
    end
  end

  // ---------------------------------------------------------------------------
  // Read data and output stage
  // ---------------------------------------------------------------------------

  logic [31:0] read_data;
  logic [31:0] response_payload;
  logic        out_valid_q;
  logic [31:0] out_data_q;

  always_comb begin
    case (answer_select_q)
      REG_ID:      read_data = {ID_MARK, 8'h00, revision};
      REG_SCRATCH: read_data = scratch_q;
      REG_STATUS:  read_data = {30'd0, copy_status_q};
      REG_TILES:   read_data = copy_tiles_q;
      REG_RECORDS: read_data = copy_records_q;
      default:     read_data = '0;
    endcase
  end

  assign response_payload = (answer_code_q == CODE_OK && !answer_write_q) ? read_data : 32'd0;

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      out_valid_q <= 1'b0;
      out_data_q  <= '0;
    end else begin
      out_valid_q <= in_valid_q;
      if (own_request) begin
        out_data_q <= response_header;
      end else if (answer_active) begin
        out_data_q <= response_payload;
      end else begin
        out_data_q <= in_data_q;
      end
    end
  end

  assign ring_out_valid = out_valid_q;
  assign ring_out_data  = out_data_q;

endmodule
