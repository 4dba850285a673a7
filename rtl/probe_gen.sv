// =============================================================================
// probe_gen.sv  Centre voxels to the 27 neighbour probes
// =============================================================================

module probe_gen
  import kmb_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst,

  input  logic                              rotate,
  input  logic [COUNT_BITS-1:0]             rotate_count,

  output logic                              claim_valid,
  output logic [1:0]                        claim_bank,
  output logic [ADDR_BITS-1:0]              claim_addr,
  input  logic [BANKS-1:0][WORD_BITS-1:0]   ret_data,

  output logic                              probe_valid,
  input  logic                              probe_ready,
  output logic [KEY_BITS-1:0]               probe_key,
  output logic [4:0]                        probe_offset,
  output logic [ROW_BITS-1:0]               probe_row,

  output logic                              done
);

  // ---------------------------------------------------------------------------
  // Key fields
  // ---------------------------------------------------------------------------

  localparam int X_BITS = 7;
  localparam int Y_BITS = 7;
  localparam int Z_BITS = 6;

  function automatic logic [KEY_BITS-1:0] dilated_increment(input logic [KEY_BITS-1:0] key,
                                                            input logic [KEY_BITS-1:0] mask);
    return ((key | ~mask) + 1'b1) & mask;
  endfunction

  function automatic logic [KEY_BITS-1:0] dilated_decrement(input logic [KEY_BITS-1:0] key,
                                                            input logic [KEY_BITS-1:0] mask);
    return ((key & mask) - 1'b1) & mask;
  endfunction

  // Field bit i sits at key bit 3i + position.
  function automatic logic [X_BITS-1:0] field_bits(input logic [KEY_BITS-1:0] field,
                                                   input int position);
    logic [X_BITS-1:0] bits;
    bits = '0;
    for (int i = 0; i < X_BITS; i++) begin
      if (3 * i + position < KEY_BITS) begin
        bits[i] = field[3 * i + position];
      end
    end
    return bits;
  endfunction

  function automatic logic [KEY_BITS-1:0] make_key(input logic [X_BITS-1:0] x,
                                                   input logic [Y_BITS-1:0] y,
                                                   input logic [Z_BITS-1:0] z);
    logic [KEY_BITS-1:0] key;
    for (int i = 0; i < X_BITS; i++) begin
      key[3 * i] = x[i];
      key[3 * i + 1] = y[i];
    end
    for (int i = 0; i < Z_BITS; i++) begin
      key[3 * i + 2] = z[i];
    end
    return key;
  endfunction

  // ---------------------------------------------------------------------------
  // Word fetch
  // ---------------------------------------------------------------------------

  logic                     busy_q;
  logic [INDEX_BITS-1:0]    words_left_q;
  logic [9:0]               word_q;
  logic                     odd_count_q;
  logic                     fetch_q;
  logic [1:0]               fetch_bank_q;
  logic                     fetch_last_q;
  logic [1:0]               buffer_valid_q;
  logic [WORD_BITS-1:0]     buffer_q;
  logic                     fetch;
  logic                     centre_load;
  logic                     centre_valid_q;
  logic                     centre_last;

  assign fetch       = busy_q && (words_left_q != '0) && !fetch_q && (buffer_valid_q == 2'b00);
  assign claim_valid = fetch;
  assign claim_bank  = word_bank(word_q);
  assign claim_addr  = word_addr(word_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q  <= 1'b0;
      fetch_q <= 1'b0;
    end else if (rotate) begin
      busy_q  <= rotate_count != '0;
      fetch_q <= 1'b0;
    end else begin
      busy_q  <= (words_left_q != '0) || fetch_q || (buffer_valid_q != 2'b00) || centre_valid_q;
      fetch_q <= fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      words_left_q <= '0;
      word_q       <= '0;
      odd_count_q  <= 1'b0;
    end else if (rotate) begin
      words_left_q <= INDEX_BITS'((rotate_count + 1'b1) >> 1);
      word_q       <= '0;
      odd_count_q  <= rotate_count[0];
    end else if (fetch) begin
      words_left_q <= words_left_q - 1'b1;
      word_q       <= word_q + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      fetch_bank_q <= claim_bank;
      fetch_last_q <= words_left_q == INDEX_BITS'(1);
    end
  end

  // Both halves are centres, except the high half of an odd tile's last word.
  always_ff @(posedge clk) begin
    if (rst || rotate) begin
      buffer_valid_q <= 2'b00;
    end else if (fetch_q) begin
      buffer_valid_q <= {!(fetch_last_q && odd_count_q), 1'b1};
    end else if (centre_load) begin
      buffer_valid_q <= buffer_valid_q[0] ? {buffer_valid_q[1], 1'b0} : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_q) begin
      buffer_q <= ret_data[fetch_bank_q];
    end
  end

  // ---------------------------------------------------------------------------
  // Centre set-up
  // ---------------------------------------------------------------------------

  logic [ENTRY_BITS-1:0]    next_entry;
  logic [KEY_BITS-1:0]      next_key;
  logic [KEY_BITS-1:0]      x_field;
  logic [KEY_BITS-1:0]      y_field;
  logic [KEY_BITS-1:0]      z_field;
  logic [2:0][X_BITS-1:0]   x_next;
  logic [2:0][Y_BITS-1:0]   y_next;
  logic [2:0][Z_BITS-1:0]   z_next;

  assign next_entry = buffer_valid_q[0] ? buffer_q[31:0] : buffer_q[63:32];
  assign next_key   = entry_key(next_entry);
  assign x_field    = next_key & X_MASK;
  assign y_field    = next_key & Y_MASK;
  assign z_field    = next_key & Z_MASK;

  // coordinates minus one, as they are, plus one
  assign x_next[0] = field_bits(dilated_decrement(next_key, X_MASK), 0);
  assign x_next[1] = field_bits(x_field, 0);
  assign x_next[2] = field_bits(dilated_increment(next_key, X_MASK), 0);
  assign y_next[0] = field_bits(dilated_decrement(next_key, Y_MASK), 1);
  assign y_next[1] = field_bits(y_field, 1);
  assign y_next[2] = field_bits(dilated_increment(next_key, Y_MASK), 1);
  assign z_next[0] = Z_BITS'(field_bits(dilated_decrement(next_key, Z_MASK), 2));
  assign z_next[1] = Z_BITS'(field_bits(z_field, 2));
  assign z_next[2] = Z_BITS'(field_bits(dilated_increment(next_key, Z_MASK), 2));

  // ---------------------------------------------------------------------------
  // Probe issue
  // ---------------------------------------------------------------------------

  logic [2:0][X_BITS-1:0]   x_q;
  logic [2:0][Y_BITS-1:0]   y_q;
  logic [2:0][Z_BITS-1:0]   z_q;
  logic [ROW_BITS-1:0]      centre_row_q;
  logic [1:0]               dx_q;
  logic [1:0]               dy_q;
  logic [1:0]               dz_q;
  logic [1:0]               x_first_q;
  logic [1:0]               y_first_q;
  logic [1:0]               x_last_q;
  logic [1:0]               y_last_q;
  logic [1:0]               z_last_q;
  logic                     issue;
  logic [X_BITS-1:0]        x_pick;
  logic [Y_BITS-1:0]        y_pick;
  logic [Z_BITS-1:0]        z_pick;

  assign issue       = centre_valid_q && probe_ready;
  assign centre_last = (dx_q == x_last_q) && (dy_q == y_last_q) && (dz_q == z_last_q);
  assign centre_load = (buffer_valid_q != 2'b00) && (!centre_valid_q || (issue && centre_last));

  always_ff @(posedge clk) begin
    if (rst || rotate) begin
      centre_valid_q <= 1'b0;
    end else if (centre_load) begin
      centre_valid_q <= 1'b1;
    end else if (issue && centre_last) begin
      centre_valid_q <= 1'b0;
    end
  end

  // Offsets that leave the tile are skipped by the loop bounds.
  always_ff @(posedge clk) begin
    if (centre_load) begin
      x_q          <= x_next;
      y_q          <= y_next;
      z_q          <= z_next;
      centre_row_q <= entry_row(next_entry);
      x_first_q    <= (x_field == '0) ? 2'd1 : 2'd0;
      y_first_q    <= (y_field == '0) ? 2'd1 : 2'd0;
      x_last_q     <= (x_field == X_MASK) ? 2'd1 : 2'd2;
      y_last_q     <= (y_field == Y_MASK) ? 2'd1 : 2'd2;
      z_last_q     <= (z_field == Z_MASK) ? 2'd1 : 2'd2;
      dx_q         <= (x_field == '0) ? 2'd1 : 2'd0;
      dy_q         <= (y_field == '0) ? 2'd1 : 2'd0;
      dz_q         <= (z_field == '0) ? 2'd1 : 2'd0;
    end else if (issue) begin
      if (dx_q != x_last_q) begin
        dx_q <= dx_q + 1'b1;
      end else begin
        dx_q <= x_first_q;
        if (dy_q != y_last_q) begin
          dy_q <= dy_q + 1'b1;
        end else begin
          dy_q <= y_first_q;
          dz_q <= dz_q + 1'b1;
        end
      end
    end
  end

  assign probe_valid  = centre_valid_q;
  assign x_pick = (dx_q == 2'd0) ? x_q[0] : ((dx_q == 2'd1) ? x_q[1] : x_q[2]);
  assign y_pick = (dy_q == 2'd0) ? y_q[0] : ((dy_q == 2'd1) ? y_q[1] : y_q[2]);
  assign z_pick = (dz_q == 2'd0) ? z_q[0] : ((dz_q == 2'd1) ? z_q[1] : z_q[2]);

  assign probe_key    = make_key(x_pick, y_pick, z_pick);
  assign probe_offset = 5'd9 * {3'b0, dz_q} + 5'd3 * {3'b0, dy_q} + {3'b0, dx_q};
  assign probe_row    = centre_row_q;

  assign done = !busy_q;

endmodule
