// =============================================================================
// kmb.sv  Kernel-map builder top
// =============================================================================

module kmb
  import kmb_pkg::*;
#(
  parameter int NUM_CONTEXTS = 24
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_vox_tvalid,
  output logic        s_vox_tready,
  input  logic [63:0] s_vox_tdata,
  input  logic [7:0]  s_vox_tkeep,
  input  logic        s_vox_tlast,

  output logic        m_map_tvalid,
  input  logic        m_map_tready,
  output logic [63:0] m_map_tdata,
  output logic [7:0]  m_map_tkeep,
  output logic        m_map_tlast,

  input  logic        ring_clk,
  input  logic        ring_rst_n,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [31:0] ring_out_data,
  input  logic [3:0]  ring_id,

  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [9:0]  scan_in,
  output logic [9:0]  scan_out
);

  localparam int GROUPS = (NUM_CONTEXTS + 3) / 4;

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------

  logic rst;

  reset_sync u_core_reset (
    .clk      (clk),
    .rst_n_in (rst_n),
    .test_mode(test_mode),
    .rst_out  (rst)
  );

  // ---------------------------------------------------------------------------
  // Voxel input and key encoders
  // ---------------------------------------------------------------------------

  logic                   load_valid;
  logic                   load_ready;
  logic [30:0]            load_voxel0;
  logic [30:0]            load_voxel1;
  logic [1:0]             load_count;
  logic                   load_last;
  logic                   overflow_event;
  logic                   vox_busy;
  logic [KEY_BITS-1:0]    load_key0;
  logic [KEY_BITS-1:0]    load_key1;
  logic [ENTRY_BITS-1:0]  load_entry0;
  logic [ENTRY_BITS-1:0]  load_entry1;

  vox_in u_vox_in (
    .clk            (clk),
    .rst            (rst),
    .s_vox_tvalid   (s_vox_tvalid),
    .s_vox_tready   (s_vox_tready),
    .s_vox_tdata    (s_vox_tdata),
    .s_vox_tkeep    (s_vox_tkeep),
    .s_vox_tlast    (s_vox_tlast),
    .load_valid     (load_valid),
    .load_ready     (load_ready),
    .load_voxel0    (load_voxel0),
    .load_voxel1    (load_voxel1),
    .load_count     (load_count),
    .load_last      (load_last),
    .overflow_event (overflow_event),
    .busy           (vox_busy)
  );

  morton_enc u_encode0 (
    .x   (load_voxel0[6:0]),
    .y   (load_voxel0[13:7]),
    .z   (load_voxel0[19:14]),
    .key (load_key0)
  );

  morton_enc u_encode1 (
    .x   (load_voxel1[6:0]),
    .y   (load_voxel1[13:7]),
    .z   (load_voxel1[19:14]),
    .key (load_key1)
  );

  assign load_entry0 = {1'b1, load_voxel0[30:20], load_key0};
  assign load_entry1 = {1'b1, load_voxel1[30:20], load_key1};

  // ---------------------------------------------------------------------------
  // Radix sort
  // ---------------------------------------------------------------------------

  logic [BANKS-1:0]                   sort_rd_en;
  logic [BANKS-1:0][ADDR_BITS-1:0]    sort_rd_addr;
  logic [1:0]                         sort_rd_set;
  logic [BANKS-1:0][WORD_BITS-1:0]    sort_rd_data;
  logic [BANKS-1:0]                   sort_wr_en;
  logic [BANKS-1:0][ADDR_BITS-1:0]    sort_wr_addr;
  logic [BANKS-1:0][WORD_BITS-1:0]    sort_wr_data;
  logic [1:0]                         sort_wr_set;
  logic                               capture_valid;
  logic [3:0]                         capture_index;
  logic [ENTRY_BITS-1:0]              capture_entry;
  logic                               search_idle;
  logic                               rotate;
  logic [COUNT_BITS-1:0]              rotate_count;
  logic [1:0]                         search_set;
  logic                               sort_busy;

  radix_sort u_radix_sort (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .load_valid    (load_valid),
    .load_ready    (load_ready),
    .load_entry0   (load_entry0),
    .load_entry1   (load_entry1),
    .load_count    (load_count),
    .load_last     (load_last),
    .sort_rd_en    (sort_rd_en),
    .sort_rd_addr  (sort_rd_addr),
    .sort_rd_set   (sort_rd_set),
    .sort_rd_data  (sort_rd_data),
    .sort_wr_en    (sort_wr_en),
    .sort_wr_addr  (sort_wr_addr),
    .sort_wr_data  (sort_wr_data),
    .sort_wr_set   (sort_wr_set),
    .capture_valid (capture_valid),
    .capture_index (capture_index),
    .capture_entry (capture_entry),
    .search_idle   (search_idle),
    .rotate        (rotate),
    .rotate_count  (rotate_count),
    .search_set    (search_set),
    .busy          (sort_busy)
  );

  // ---------------------------------------------------------------------------
  // Bank slices
  // ---------------------------------------------------------------------------

  logic                                     claim_valid;
  logic [1:0]                               claim_bank;
  logic [ADDR_BITS-1:0]                     claim_addr;
  logic [NUM_CONTEXTS-1:0][BANKS-1:0]      req_valid;
  logic [BANKS-1:0][NUM_CONTEXTS-1:0]      bank_req_valid;
  logic [NUM_CONTEXTS-1:0][ADDR_BITS-1:0]   req_addr;
  logic [BANKS-1:0]                         ret_valid;
  logic [BANKS-1:0][ADDR_BITS-1:0]          ret_addr;
  logic [BANKS-1:0][WORD_BITS-1:0]          ret_data;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int c = 0; c < NUM_CONTEXTS; c++) begin
        bank_req_valid[b][c] = req_valid[c][b];
      end
    end
  end

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    bank_slice #(
      .BANK         (b),
      .NUM_CONTEXTS (NUM_CONTEXTS)
    ) u_bank (
      .clk          (clk),
      .rst          (rst),
      .search_set   (search_set),
      .sort_rd_en   (sort_rd_en[b]),
      .sort_rd_addr (sort_rd_addr[b]),
      .sort_rd_set  (sort_rd_set),
      .sort_rd_data (sort_rd_data[b]),
      .sort_wr_en   (sort_wr_en[b]),
      .sort_wr_addr (sort_wr_addr[b]),
      .sort_wr_data (sort_wr_data[b]),
      .sort_wr_set  (sort_wr_set),
      .claim_valid  (claim_valid),
      .claim_bank   (claim_bank),
      .claim_addr   (claim_addr),
      .req_valid    (bank_req_valid[b]),
      .req_addr     (req_addr),
      .ret_valid    (ret_valid[b]),
      .ret_addr     (ret_addr[b]),
      .ret_data     (ret_data[b])
    );
  end

  // ---------------------------------------------------------------------------
  // Probe generator and top levels
  // ---------------------------------------------------------------------------

  logic                   probe_valid;
  logic                   probe_ready;
  logic [KEY_BITS-1:0]    probe_key;
  logic [4:0]             probe_offset;
  logic [ROW_BITS-1:0]    probe_row;
  logic                   gen_done;
  logic                   top_empty;

  probe_gen u_probe_gen (
    .clk          (clk),
    .rst          (rst),
    .rotate       (rotate),
    .rotate_count (rotate_count),
    .claim_valid  (claim_valid),
    .claim_bank   (claim_bank),
    .claim_addr   (claim_addr),
    .ret_data     (ret_data),
    .probe_valid  (probe_valid),
    .probe_ready  (probe_ready),
    .probe_key    (probe_key),
    .probe_offset (probe_offset),
    .probe_row    (probe_row),
    .done         (gen_done)
  );

  logic [NUM_CONTEXTS-1:0]  ctx_free;
  logic [NUM_CONTEXTS-1:0]  ctx_load;
  logic [KEY_BITS-1:0]      load_key;
  logic [4:0]               load_offset;
  logic [ROW_BITS-1:0]      load_row;
  logic [3:0]               load_lo;
  logic                     load_cand_equal;
  logic                     load_cand_valid;
  logic [ROW_BITS-1:0]      load_cand_row;

  top_levels #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_top_levels (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .capture_valid   (capture_valid),
    .capture_index   (capture_index),
    .capture_entry   (capture_entry),
    .rotate          (rotate),
    .probe_valid     (probe_valid),
    .probe_ready     (probe_ready),
    .probe_key       (probe_key),
    .probe_offset    (probe_offset),
    .probe_row       (probe_row),
    .ctx_free        (ctx_free),
    .ctx_load        (ctx_load),
    .load_key        (load_key),
    .load_offset     (load_offset),
    .load_row        (load_row),
    .load_lo         (load_lo),
    .load_cand_equal (load_cand_equal),
    .load_cand_valid (load_cand_valid),
    .load_cand_row   (load_cand_row),
    .empty           (top_empty)
  );

  // ---------------------------------------------------------------------------
  // Search contexts
  // ---------------------------------------------------------------------------

  logic [GROUPS-1:0]                        group_clk;
  logic [GROUPS-1:0]                        group_enable;
  logic [NUM_CONTEXTS-1:0]                  ctx_done;
  logic [NUM_CONTEXTS-1:0]                  ctx_taken;
  logic [NUM_CONTEXTS-1:0][4:0]             ctx_offset;
  logic [NUM_CONTEXTS-1:0][ROW_BITS-1:0]    ctx_row;
  logic [NUM_CONTEXTS-1:0]                  ctx_cand_equal;
  logic [NUM_CONTEXTS-1:0]                  ctx_cand_valid;
  logic [NUM_CONTEXTS-1:0][ROW_BITS-1:0]    ctx_cand_row;

  // A group runs while any of its contexts holds a probe or takes one.
  always_comb begin
    group_enable = '0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      group_enable[c / 4] = group_enable[c / 4] | !ctx_free[c] | ctx_load[c];
    end
  end

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    clock_gate u_gate (
      .clk         (clk),
      .enable      (group_enable[g]),
      .test_enable (scan_en),
      .reset       (rst),
      .gated_clk   (group_clk[g])
    );
  end

  for (genvar c = 0; c < NUM_CONTEXTS; c++) begin : g_ctx
    search_ctx #(
      .ID (c)
    ) u_ctx (
      .clk             (group_clk[c / 4]),
      .rst             (rst),
      .load            (ctx_load[c]),
      .load_key        (load_key),
      .load_offset     (load_offset),
      .load_row        (load_row),
      .load_lo         (load_lo),
      .load_cand_equal (load_cand_equal),
      .load_cand_valid (load_cand_valid),
      .load_cand_row   (load_cand_row),
      .free            (ctx_free[c]),
      .req_valid       (req_valid[c]),
      .req_addr        (req_addr[c]),
      .ret_valid       (ret_valid),
      .ret_addr        (ret_addr),
      .ret_data        (ret_data),
      .done            (ctx_done[c]),
      .taken           (ctx_taken[c]),
      .done_offset     (ctx_offset[c]),
      .done_row        (ctx_row[c]),
      .done_cand_equal (ctx_cand_equal[c]),
      .done_cand_valid (ctx_cand_valid[c]),
      .done_cand_row   (ctx_cand_row[c])
    );
  end

  // ---------------------------------------------------------------------------
  // Retire and map output
  // ---------------------------------------------------------------------------

  logic                   rec_valid;
  logic                   rec_ready;
  logic                   rec_end;
  logic [4:0]             rec_offset;
  logic [ROW_BITS-1:0]    rec_in_row;
  logic [ROW_BITS-1:0]    rec_out_row;
  logic                   status_clear;
  logic [31:0]            tiles_count;
  logic [31:0]            records_count;

  search_retire #(
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_retire (
    .clk            (clk),
    .rst            (rst),
    .rotate         (rotate),
    .ctx_done       (ctx_done),
    .ctx_taken      (ctx_taken),
    .ctx_offset     (ctx_offset),
    .ctx_row        (ctx_row),
    .ctx_cand_equal (ctx_cand_equal),
    .ctx_cand_valid (ctx_cand_valid),
    .ctx_cand_row   (ctx_cand_row),
    .ctx_free       (ctx_free),
    .gen_done       (gen_done),
    .top_empty      (top_empty),
    .rec_valid      (rec_valid),
    .rec_ready      (rec_ready),
    .rec_end        (rec_end),
    .rec_offset     (rec_offset),
    .rec_in_row     (rec_in_row),
    .rec_out_row    (rec_out_row),
    .search_idle    (search_idle)
  );

  map_writer u_map_writer (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_end       (rec_end),
    .rec_offset    (rec_offset),
    .rec_in_row    (rec_in_row),
    .rec_out_row   (rec_out_row),
    .m_map_tvalid  (m_map_tvalid),
    .m_map_tready  (m_map_tready),
    .m_map_tdata   (m_map_tdata),
    .m_map_tkeep   (m_map_tkeep),
    .m_map_tlast   (m_map_tlast),
    .status_clear  (status_clear),
    .tiles_count   (tiles_count),
    .records_count (records_count)
  );

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------

  logic status_busy;

  assign status_busy = vox_busy || sort_busy || !search_idle;

  ring_node u_ring_node (
    .clk            (clk),
    .core_rst       (rst),
    .rst_n          (rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_id        (ring_id),
    .status_busy    (status_busy),
    .tiles_count    (tiles_count),
    .records_count  (records_count),
    .status_clear   (status_clear)
  );

  // Scan chains are stitched by the flow.
  assign scan_out = '0;

endmodule
