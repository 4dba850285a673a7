// =============================================================================
// top_levels.sv  Registered top search levels and context allocation
// =============================================================================

module top_levels
  import kmb_pkg::*;
#(
  parameter int NUM_CONTEXTS = 16
) (
  input  logic                      clk,
  input  logic                      rst,
  input  logic                      scan_en,

  input  logic                      capture_valid,
  input  logic [3:0]                capture_index,
  input  logic [ENTRY_BITS-1:0]     capture_entry,
  input  logic                      rotate,

  input  logic                      probe_valid,
  output logic                      probe_ready,
  input  logic [KEY_BITS-1:0]       probe_key,
  input  logic [4:0]                probe_offset,
  input  logic [ROW_BITS-1:0]       probe_row,

  input  logic [NUM_CONTEXTS-1:0]   ctx_free,
  output logic [NUM_CONTEXTS-1:0]   ctx_load,
  output logic [KEY_BITS-1:0]       load_key,
  output logic [4:0]                load_offset,
  output logic [ROW_BITS-1:0]       load_row,
  output logic [3:0]                load_lo,
  output logic                      load_cand_equal,
  output logic                      load_cand_valid,
  output logic [ROW_BITS-1:0]       load_cand_row,

  output logic                      empty
);

  // ---------------------------------------------------------------------------
  // Captured entries
  // ---------------------------------------------------------------------------

  logic                                     next_clk;
  logic                                     search_clk;
  logic [TOP_ENTRIES-1:0][ENTRY_BITS-1:0]   next_q;
  logic [TOP_ENTRIES-1:0][ENTRY_BITS-1:0]   top_q;

  clock_gate u_next_gate (
    .clk         (clk),
    .enable      (capture_valid),
    .test_enable (scan_en),
    .reset       (rst),
    .gated_clk   (next_clk)
  );

  clock_gate u_search_gate (
    .clk         (clk),
    .enable      (rotate),
    .test_enable (scan_en),
    .reset       (rst),
    .gated_clk   (search_clk)
  );

  always_ff @(posedge next_clk) begin
    for (int i = 0; i < TOP_ENTRIES; i++) begin
      if (capture_valid && (capture_index == 4'(i))) begin
        next_q[i] <= capture_entry;
      end
    end
  end

  // The gate opens only on a rotation (or in reset), so the searched copy
  // takes the next copy without an enable of its own.
  always_ff @(posedge search_clk) begin
    top_q <= next_q;
  end

  // ---------------------------------------------------------------------------
  // Steps 10 and 9
  // ---------------------------------------------------------------------------

  logic                     s1_valid_q;
  logic [KEY_BITS-1:0]      s1_key_q;
  logic [4:0]               s1_offset_q;
  logic [ROW_BITS-1:0]      s1_row_q;
  logic [1:0]               s1_lo_q;
  logic                     s1_cand_equal_q;
  logic                     s1_cand_valid_q;
  logic [ROW_BITS-1:0]      s1_cand_row_q;
  logic                     s1_ready;

  logic                     below_10;
  logic                     equal_10;
  logic                     below_9_low;
  logic                     below_9_high;
  logic                     equal_9_low;
  logic                     equal_9_high;
  logic                     equal_last;
  logic                     below_9;
  logic                     equal_9;
  logic [ENTRY_BITS-1:0]    entry_9;
  logic                     s1_cand_equal;
  logic                     s1_cand_valid;
  logic [ROW_BITS-1:0]      s1_cand_row;

  assign below_10     = entry_key(top_q[7])  < probe_key;
  assign below_9_low  = entry_key(top_q[3])  < probe_key;
  assign below_9_high = entry_key(top_q[11]) < probe_key;
  assign equal_10     = entry_key(top_q[7])  == probe_key;
  assign equal_9_low  = entry_key(top_q[3])  == probe_key;
  assign equal_9_high = entry_key(top_q[11]) == probe_key;
  assign equal_last   = entry_key(top_q[15]) == probe_key;

  assign below_9 = below_10 ? below_9_high : below_9_low;
  assign equal_9 = below_10 ? equal_9_high : equal_9_low;
  assign entry_9 = below_10 ? top_q[11] : top_q[3];

  // candidate starts as entry 2047
  always_comb begin
    s1_cand_equal = equal_last;
    s1_cand_valid = entry_valid(top_q[15]);
    s1_cand_row   = entry_row(top_q[15]);
    if (!below_10) begin
      s1_cand_equal = equal_10;
      s1_cand_valid = entry_valid(top_q[7]);
      s1_cand_row   = entry_row(top_q[7]);
    end
    if (!below_9) begin
      s1_cand_equal = equal_9;
      s1_cand_valid = entry_valid(entry_9);
      s1_cand_row   = entry_row(entry_9);
    end
  end

  assign probe_ready = !s1_valid_q || s1_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid_q <= 1'b0;
    end else if (probe_ready) begin
      s1_valid_q <= probe_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (probe_ready && probe_valid) begin
      s1_key_q        <= probe_key;
      s1_offset_q     <= probe_offset;
      s1_row_q        <= probe_row;
      s1_lo_q         <= {below_10, below_9};
      s1_cand_equal_q <= s1_cand_equal;
      s1_cand_valid_q <= s1_cand_valid;
      s1_cand_row_q   <= s1_cand_row;
    end
  end

  // ---------------------------------------------------------------------------
  // Steps 8 and 7
  // ---------------------------------------------------------------------------

  logic                     s2_valid_q;
  logic [KEY_BITS-1:0]      s2_key_q;
  logic [4:0]               s2_offset_q;
  logic [ROW_BITS-1:0]      s2_row_q;
  logic [3:0]               s2_lo_q;
  logic                     s2_cand_equal_q;
  logic                     s2_cand_valid_q;
  logic [ROW_BITS-1:0]      s2_cand_row_q;
  logic                     s2_ready;

  logic [ENTRY_BITS-1:0]    entry_8;
  logic [ENTRY_BITS-1:0]    entry_7_low;
  logic [ENTRY_BITS-1:0]    entry_7_high;
  logic                     below_8;
  logic                     equal_8;
  logic                     below_7_low;
  logic                     below_7_high;
  logic                     equal_7_low;
  logic                     equal_7_high;
  logic                     below_7;
  logic                     equal_7;
  logic [ENTRY_BITS-1:0]    entry_7;
  logic                     s2_cand_equal;
  logic                     s2_cand_valid;
  logic [ROW_BITS-1:0]      s2_cand_row;

  assign entry_8      = top_q[{s1_lo_q, 2'd1}];
  assign entry_7_low  = top_q[{s1_lo_q, 2'd0}];
  assign entry_7_high = top_q[{s1_lo_q, 2'd2}];

  assign below_8      = entry_key(entry_8)      < s1_key_q;
  assign below_7_low  = entry_key(entry_7_low)  < s1_key_q;
  assign below_7_high = entry_key(entry_7_high) < s1_key_q;
  assign equal_8      = entry_key(entry_8)      == s1_key_q;
  assign equal_7_low  = entry_key(entry_7_low)  == s1_key_q;
  assign equal_7_high = entry_key(entry_7_high) == s1_key_q;

  assign below_7 = below_8 ? below_7_high : below_7_low;
  assign equal_7 = below_8 ? equal_7_high : equal_7_low;
  assign entry_7 = below_8 ? entry_7_high : entry_7_low;

  always_comb begin
    s2_cand_equal = s1_cand_equal_q;
    s2_cand_valid = s1_cand_valid_q;
    s2_cand_row   = s1_cand_row_q;
    if (!below_8) begin
      s2_cand_equal = equal_8;
      s2_cand_valid = entry_valid(entry_8);
      s2_cand_row   = entry_row(entry_8);
    end
    if (!below_7) begin
      s2_cand_equal = equal_7;
      s2_cand_valid = entry_valid(entry_7);
      s2_cand_row   = entry_row(entry_7);
    end
  end

  assign s1_ready = !s2_valid_q || s2_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid_q <= 1'b0;
    end else if (s1_ready) begin
      s2_valid_q <= s1_valid_q;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_ready && s1_valid_q) begin
      s2_key_q        <= s1_key_q;
      s2_offset_q     <= s1_offset_q;
      s2_row_q        <= s1_row_q;
      s2_lo_q         <= {s1_lo_q, below_8, below_7};
      s2_cand_equal_q <= s2_cand_equal;
      s2_cand_valid_q <= s2_cand_valid;
      s2_cand_row_q   <= s2_cand_row;
    end
  end

  // ---------------------------------------------------------------------------
  // Allocation to the lowest free context
  // ---------------------------------------------------------------------------

  logic [NUM_CONTEXTS-1:0]  lowest_free;

  assign lowest_free = ctx_free & ~(ctx_free - 1'b1);
  assign s2_ready    = ctx_free != '0;
  assign ctx_load    = s2_valid_q ? lowest_free : '0;

  assign load_key        = s2_key_q;
  assign load_offset     = s2_offset_q;
  assign load_row        = s2_row_q;
  assign load_lo         = s2_lo_q;
  assign load_cand_equal = s2_cand_equal_q;
  assign load_cand_valid = s2_cand_valid_q;
  assign load_cand_row   = s2_cand_row_q;

  assign empty = !s1_valid_q && !s2_valid_q;

endmodule
