// =============================================================================
// radix_sort.sv  Tile load, radix sort, padding and set rotation
// =============================================================================

module radix_sort (
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,

  input  logic                        load_valid,
  output logic                        load_ready,
  input  logic [31:0]                 load_entry0,
  input  logic [31:0]                 load_entry1,
  input  logic [1:0]                  load_count,
  input  logic                        load_last,

  output logic [3:0]                  sort_rd_en,
  output logic [3:0][7:0]             sort_rd_addr,
  output logic [1:0]                  sort_rd_set,
  input  logic [3:0][63:0]            sort_rd_data,
  output logic [3:0]                  sort_wr_en,
  output logic [3:0][7:0]             sort_wr_addr,
  output logic [3:0][63:0]            sort_wr_data,
  output logic [1:0]                  sort_wr_set,

  output logic                        capture_valid,
  output logic [3:0]                  capture_index,
  output logic [31:0]                 capture_entry,

  input  logic                        search_idle,
  output logic                        rotate,
  output logic [11:0]                 rotate_count,
  output logic [1:0]                  search_set,
  output logic                        busy
);

  import kmb_pkg::*;

  localparam int BUCKETS = 32;

  typedef enum logic [2:0] {
    LOAD,
    LOAD_DRAIN,
    SCAN,
    PASS,
    MEND,
    PAD,
    READY
  } state_t;

  typedef enum logic [1:0] {
    MEND_PICK,
    MEND_ADDRESS,
    MEND_WAIT,
    MEND_DATA
  } mend_state_t;

  function automatic logic [3:0] bank_select(input logic [9:0] word);
    return 4'b0001 << word_bank(word);
  endfunction

  function automatic logic [BUCKETS-1:0] digit_select(input logic [4:0] digit);
    return BUCKETS'(1) << digit;
  endfunction

  function automatic logic [4:0] key_digit(input logic [KEY_BITS-1:0] key, input logic [2:0] pass);
    logic [4:0] digit;
    case (pass)
      3'd0:    digit = key[4:0];
      3'd1:    digit = key[9:5];
      3'd2:    digit = key[14:10];
      default: digit = key[19:15];
    endcase
    return digit;
  endfunction

  // ---------------------------------------------------------------------------
  // Roles and control registers
  // ---------------------------------------------------------------------------

  state_t                state_q;
  mend_state_t           mend_state_q;
  logic [1:0]            search_set_q;
  logic [1:0]            load_set_q;
  logic [1:0]            other_set_q;
  logic [1:0]            pass_q;
  logic [1:0]            source_set;
  logic [1:0]            target_set;
  logic                  load_ready_q;
  logic                  rotate_q;
  logic [COUNT_BITS-1:0] rotate_count_q;
  logic [COUNT_BITS-1:0] entry_count_q;
  logic [10:0]           word_total;
  logic [9:0]            load_word_q;

  // pass 0 reads the load set, pass 3 writes it back
  assign source_set = pass_q[0] ? other_set_q : load_set_q;
  assign target_set = pass_q[0] ? load_set_q : other_set_q;
  assign word_total = entry_count_q[11:1] + 11'(entry_count_q[0]);

  // ---------------------------------------------------------------------------
  // Port registers
  // ---------------------------------------------------------------------------

  logic [3:0]            read_enable_q;
  logic [7:0]            read_address_q;
  logic [1:0]            read_set_q;
  logic [1:0]            read_bank_q;
  logic [3:0]            write_enable_q;
  logic [7:0]            write_address_q;
  logic [63:0]           write_data_q;
  logic [1:0]            write_set_q;
  logic                  capture_valid_q;
  logic [3:0]            capture_index_q;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      sort_rd_addr[b] = read_address_q;
      sort_wr_addr[b] = write_address_q;
      sort_wr_data[b] = write_data_q;
    end
  end

  assign sort_rd_en    = read_enable_q;
  assign sort_rd_set   = read_set_q;
  assign sort_wr_en    = write_enable_q;
  assign sort_wr_set   = write_set_q;
  assign capture_valid = capture_valid_q;
  assign capture_index = capture_index_q;
  assign capture_entry = write_data_q[63:32];

  // ---------------------------------------------------------------------------
  // Read pipeline
  // ---------------------------------------------------------------------------

  logic [10:0]           read_word_q;
  logic                  read_phase_q;
  logic                  read_issue;
  logic                  read_high_q;
  logic                  read_pass_q;
  logic [1:0]            data_bank_q;
  logic                  data_valid_q;
  logic                  data_high_q;
  logic                  data_pass_q;
  logic [63:0]           read_data;
  logic [63:0]           word_q;
  logic                  word_high_q;
  logic                  low_token_q;
  logic                  high_token_q;

  assign read_issue = (state_q == PASS) & ~read_phase_q & (read_word_q != word_total);
  assign read_data  = sort_rd_data[data_bank_q];

  always_ff @(posedge clk) begin
    if (rst) begin
      data_bank_q  <= 2'd0;
      data_valid_q <= 1'b0;
      data_high_q  <= 1'b0;
      data_pass_q  <= 1'b0;
      word_q       <= '0;
      word_high_q  <= 1'b0;
      low_token_q  <= 1'b0;
      high_token_q <= 1'b0;
    end else begin
      data_bank_q  <= read_bank_q;
      data_valid_q <= |read_enable_q;
      data_high_q  <= read_high_q;
      data_pass_q  <= read_pass_q;
      if (data_valid_q && data_pass_q) begin
        word_q      <= read_data;
        word_high_q <= data_high_q;
      end
      low_token_q  <= data_valid_q & data_pass_q;
      high_token_q <= low_token_q & word_high_q;
    end
  end

  // ---------------------------------------------------------------------------
  // Entry stage
  // ---------------------------------------------------------------------------

  logic                  entry_present;
  logic [ENTRY_BITS-1:0] entry;
  logic [4:0]            entry_digit;
  logic [4:0]            entry_next_digit;

  logic                  stage_valid_q;
  logic [ENTRY_BITS-1:0] stage_entry_q;
  logic [BUCKETS-1:0]    stage_onehot_q;

  assign entry_present      = low_token_q | high_token_q;
  assign entry            = high_token_q ? word_q[63:32] : word_q[31:0];
  assign entry_digit      = key_digit(entry_key(entry), {1'b0, pass_q});
  assign entry_next_digit = key_digit(entry_key(entry), {1'b0, pass_q} + 3'd1);

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid_q  <= 1'b0;
      stage_entry_q  <= '0;
      stage_onehot_q <= '0;
    end else begin
      stage_valid_q  <= entry_present;
      stage_entry_q  <= entry;
      stage_onehot_q <= entry_present ? digit_select(entry_digit) : '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Histograms
  // ---------------------------------------------------------------------------

  logic                  count_first_q;
  logic                  count_second_q;
  logic [BUCKETS-1:0]    count_first_onehot_q;
  logic [BUCKETS-1:0]    count_second_onehot_q;
  logic                  count_to_b_q;
  logic                  count_active;
  logic                  scan_a;
  logic                  scan_b;
  logic                  histogram_a_clk;
  logic                  histogram_b_clk;
  logic [4:0]            scan_index_q;
  logic [COUNT_BITS-1:0] scan_sum_q;
  logic [COUNT_BITS-1:0] scan_head;

  logic [COUNT_BITS-1:0] histogram_a [BUCKETS];
  logic [COUNT_BITS-1:0] histogram_b [BUCKETS];
  logic [COUNT_BITS-1:0] histogram_sum [BUCKETS];

  assign count_active = count_first_q | count_second_q;
  assign scan_a       = (state_q == SCAN) & ~pass_q[0];
  assign scan_b       = (state_q == SCAN) & pass_q[0];
  assign scan_head    = pass_q[0] ? histogram_b[0] : histogram_a[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      count_first_q         <= 1'b0;
      count_second_q        <= 1'b0;
      count_first_onehot_q  <= '0;
      count_second_onehot_q <= '0;
      count_to_b_q          <= 1'b0;
    end else if (state_q == LOAD) begin
      count_first_q         <= load_valid & (load_count != 2'd0);
      count_second_q        <= load_valid & load_count[1];
      count_first_onehot_q  <= digit_select(load_entry0[4:0]);
      count_second_onehot_q <= digit_select(load_entry1[4:0]);
      count_to_b_q          <= 1'b0;
    end else begin
      count_first_q         <= entry_present & (pass_q != 2'd3);
      count_second_q        <= 1'b0;
      count_first_onehot_q  <= digit_select(entry_next_digit);
      count_to_b_q          <= ~pass_q[0];
    end
  end

  always_comb begin
    for (int d = 0; d < BUCKETS; d++) begin
      histogram_sum[d] = (count_to_b_q ? histogram_b[d] : histogram_a[d])
                       + COUNT_BITS'(count_first_q & count_first_onehot_q[d])
                       + COUNT_BITS'(count_second_q & count_second_onehot_q[d]);
    end
  end

  clock_gate u_histogram_a_gate (
    .clk         (clk),
    .enable      (scan_a | (count_active & ~count_to_b_q)),
    .test_enable (scan_en),
    .reset       (rst),
    .gated_clk   (histogram_a_clk)
  );

  clock_gate u_histogram_b_gate (
    .clk         (clk),
    .enable      (scan_b | (count_active & count_to_b_q)),
    .test_enable (scan_en),
    .reset       (rst),
    .gated_clk   (histogram_b_clk)
  );

  // The scan shifts the histogram toward bucket 0 and fills it with zeros,
  // so a histogram is clear again when its prefix sum is done. A gate opens
  // only for its own scan or count, so the count arm needs no enable.
  always_ff @(posedge histogram_a_clk) begin
    for (int d = 0; d < BUCKETS; d++) begin
      if (rst) begin
        histogram_a[d] <= '0;
      end else if (scan_a) begin
        histogram_a[d] <= (d == BUCKETS - 1) ? '0 : histogram_a[(d + 1) % BUCKETS];
      end else begin
        histogram_a[d] <= histogram_sum[d];
      end
    end
  end

  always_ff @(posedge histogram_b_clk) begin
    for (int d = 0; d < BUCKETS; d++) begin
      if (rst) begin
        histogram_b[d] <= '0;
      end else if (scan_b) begin
        histogram_b[d] <= (d == BUCKETS - 1) ? '0 : histogram_b[(d + 1) % BUCKETS];
      end else begin
        histogram_b[d] <= histogram_sum[d];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Bucket pointers and pending half-words
  // ---------------------------------------------------------------------------

  logic [COUNT_BITS-1:0] bucket_pointer [BUCKETS];
  logic [ENTRY_BITS-1:0] pending_entry  [BUCKETS];
  logic [BUCKETS-1:0]    pending_valid_q;
  logic [BUCKETS-1:0]    mend_onehot_q;
  logic [BUCKETS-1:0]    pointer_onehot;
  logic [COUNT_BITS-1:0] position;
  logic [ENTRY_BITS-1:0] pending_low;
  logic [9:0]            position_word;

  assign pointer_onehot = stage_onehot_q | mend_onehot_q;

  always_comb begin
    position    = '0;
    pending_low = '0;
    for (int d = 0; d < BUCKETS; d++) begin
      position    = position | (bucket_pointer[d] & {COUNT_BITS{pointer_onehot[d]}});
      pending_low = pending_low | (pending_entry[d] & {ENTRY_BITS{pointer_onehot[d]}});
    end
  end

  assign position_word = position[10:1];

  // One gate a bucket opens for the scan and for the bucket's entries, so the
  // pointers and pending half-words need no hold multiplexer. They need no
  // reset either, because each scan loads every pointer and a pending
  // half-word is read as valid only after it is written.
  logic [BUCKETS-1:0] bucket_clk;
  logic               scan_active;

  assign scan_active = (state_q == SCAN);

  for (genvar d = 0; d < BUCKETS; d++) begin : g_bucket
    clock_gate u_bucket_gate (
      .clk         (clk),
      .enable      (scan_active | stage_onehot_q[d]),
      .test_enable (scan_en),
      .reset       (rst),
      .gated_clk   (bucket_clk[d])
    );

    logic [COUNT_BITS-1:0] pointer_q;
    logic [ENTRY_BITS-1:0] pending_q;

    always_ff @(posedge bucket_clk[d]) begin
      if (scan_active) begin
        pointer_q <= (d == BUCKETS - 1) ? scan_sum_q : bucket_pointer[(d + 1) % BUCKETS];
      end else begin
        pointer_q <= position + COUNT_BITS'(1);
      end
      pending_q <= stage_entry_q;
    end

    assign bucket_pointer[d] = pointer_q;
    assign pending_entry[d]  = pending_q;
  end

  // ---------------------------------------------------------------------------
  // Mending
  // ---------------------------------------------------------------------------

  logic [BUCKETS-1:0]    lowest_pending;
  logic [9:0]            mend_word_q;
  logic [ENTRY_BITS-1:0] mend_low_q;

  assign lowest_pending = pending_valid_q & (~pending_valid_q + BUCKETS'(1));

  // ---------------------------------------------------------------------------
  // Padding
  // ---------------------------------------------------------------------------

  logic [8:0]            pad_group_q;
  logic [1:0]            pad_fold;
  logic [3:0]            pad_enable;

  assign pad_fold = pad_group_q[1:0] ^ pad_group_q[3:2] ^ pad_group_q[5:4] ^ pad_group_q[7:6];

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      pad_enable[b] = ({1'b0, pad_group_q[7:0], 2'(b) ^ pad_fold} >= word_total);
    end
  end

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------

  logic pass_drained;

  assign pass_drained = (read_word_q == word_total) & ~(|read_enable_q) & ~data_valid_q
                      & ~low_token_q & ~high_token_q & ~stage_valid_q & ~(|write_enable_q);

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q         <= LOAD;
      mend_state_q    <= MEND_PICK;
      search_set_q    <= 2'd0;
      load_set_q      <= 2'd1;
      other_set_q     <= 2'd2;
      pass_q          <= 2'd0;
      load_ready_q    <= 1'b1;
      rotate_q        <= 1'b0;
      rotate_count_q  <= '0;
      entry_count_q   <= '0;
      load_word_q     <= '0;
      scan_index_q    <= '0;
      scan_sum_q      <= '0;
      read_word_q     <= '0;
      read_phase_q    <= 1'b0;
      read_enable_q   <= '0;
      read_address_q  <= '0;
      read_set_q      <= 2'd0;
      read_bank_q     <= 2'd0;
      read_high_q     <= 1'b0;
      read_pass_q     <= 1'b0;
      write_enable_q  <= '0;
      write_address_q <= '0;
      write_data_q    <= '0;
      write_set_q     <= 2'd0;
      capture_valid_q <= 1'b0;
      capture_index_q <= '0;
      pending_valid_q <= '0;
      mend_onehot_q   <= '0;
      mend_word_q     <= '0;
      mend_low_q      <= '0;
      pad_group_q     <= '0;
    end else begin
      rotate_q        <= 1'b0;
      read_enable_q   <= '0;
      read_pass_q     <= 1'b0;
      write_enable_q  <= '0;
      capture_valid_q <= 1'b0;

      // entry writes of a pass
      if (stage_valid_q) begin
        if (position[0]) begin
          write_enable_q  <= bank_select(position_word);
          write_address_q <= word_addr(position_word);
          write_data_q    <= {stage_entry_q, pending_low};
          write_set_q     <= target_set;
          capture_valid_q <= (pass_q == 2'd3) & (&position_word[5:0]);
          capture_index_q <= position_word[9:6];
        end
        pending_valid_q <= (pending_valid_q & ~stage_onehot_q) | (stage_onehot_q & {BUCKETS{~position[0]}});
      end

      case (state_q)

        // load in arrival order
        LOAD: begin
          if (load_valid) begin
            if (load_count != 2'd0) begin
              write_enable_q  <= bank_select(load_word_q);
              write_address_q <= word_addr(load_word_q);
              write_data_q    <= {load_entry1, load_entry0};
              write_set_q     <= load_set_q;
              load_word_q     <= load_word_q + 10'd1;
            end
            entry_count_q <= entry_count_q + COUNT_BITS'(load_count);
            if (load_last) begin
              state_q      <= LOAD_DRAIN;
              load_ready_q <= 1'b0;
            end
          end
        end

        LOAD_DRAIN: begin
          state_q      <= SCAN;
          scan_index_q <= '0;
          scan_sum_q   <= '0;
        end

        // prefix sum, one bucket a cycle
        SCAN: begin
          scan_sum_q   <= scan_sum_q + scan_head;
          scan_index_q <= scan_index_q + 5'd1;
          if (scan_index_q == 5'd31) begin
            state_q      <= PASS;
            read_word_q  <= '0;
            read_phase_q <= 1'b0;
          end
        end

        // one word read every two cycles
        PASS: begin
          read_phase_q <= ~read_phase_q;
          if (read_issue) begin
            read_enable_q  <= bank_select(read_word_q[9:0]);
            read_address_q <= word_addr(read_word_q[9:0]);
            read_set_q     <= source_set;
            read_bank_q    <= word_bank(read_word_q[9:0]);
            read_high_q    <= ({read_word_q, 1'b1} < 12'(entry_count_q));
            read_pass_q    <= 1'b1;
            read_word_q    <= read_word_q + 11'd1;
          end
          if (pass_drained) begin
            state_q      <= MEND;
            mend_state_q <= MEND_PICK;
          end
        end

        // read-modify-write of each bucket's last pending word
        MEND: begin
          case (mend_state_q)
            MEND_PICK: begin
              if (pending_valid_q == '0) begin
                if (pass_q == 2'd3) begin
                  state_q     <= PAD;
                  pad_group_q <= word_total[10:2];
                end else begin
                  state_q      <= SCAN;
                  pass_q       <= pass_q + 2'd1;
                  scan_index_q <= '0;
                  scan_sum_q   <= '0;
                end
              end else begin
                mend_onehot_q <= lowest_pending;
                mend_state_q  <= MEND_ADDRESS;
              end
            end

            MEND_ADDRESS: begin
              mend_onehot_q   <= '0;
              mend_word_q     <= position_word;
              mend_low_q      <= pending_low;
              pending_valid_q <= pending_valid_q & ~mend_onehot_q;
              if (position == entry_count_q) begin
                write_enable_q  <= bank_select(position_word);
                write_address_q <= word_addr(position_word);
                write_data_q    <= {PAD_ENTRY, pending_low};
                write_set_q     <= target_set;
                capture_valid_q <= (pass_q == 2'd3) & (&position_word[5:0]);
                capture_index_q <= position_word[9:6];
                mend_state_q    <= MEND_PICK;
              end else begin
                read_enable_q  <= bank_select(position_word);
                read_address_q <= word_addr(position_word);
                read_set_q     <= target_set;
                read_bank_q    <= word_bank(position_word);
                mend_state_q   <= MEND_WAIT;
              end
            end

            MEND_WAIT: begin
              mend_state_q <= MEND_DATA;
            end

            default: begin
              write_enable_q  <= bank_select(mend_word_q);
              write_address_q <= word_addr(mend_word_q);
              write_data_q    <= {read_data[63:32], mend_low_q};
              write_set_q     <= target_set;
              capture_valid_q <= (pass_q == 2'd3) & (&mend_word_q[5:0]);
              capture_index_q <= mend_word_q[9:6];
              mend_state_q    <= MEND_PICK;
            end
          endcase
        end

        // padding, one aligned group a cycle
        PAD: begin
          if (pad_group_q[8]) begin
            state_q <= READY;
          end else begin
            write_enable_q  <= pad_enable;
            write_address_q <= pad_group_q[7:0];
            write_data_q    <= {PAD_ENTRY, PAD_ENTRY};
            write_set_q     <= load_set_q;
            capture_valid_q <= &pad_group_q[3:0];
            capture_index_q <= pad_group_q[7:4];
            pad_group_q     <= pad_group_q + 9'd1;
          end
        end

        // rotation
        default: begin
          if (search_idle && !(|write_enable_q)) begin
            state_q        <= LOAD;
            load_ready_q   <= 1'b1;
            rotate_q       <= 1'b1;
            rotate_count_q <= entry_count_q;
            entry_count_q  <= '0;
            load_word_q    <= '0;
            pass_q         <= 2'd0;
            search_set_q   <= load_set_q;
            load_set_q     <= other_set_q;
            other_set_q    <= search_set_q;
          end
        end

      endcase
    end
  end

  assign load_ready   = load_ready_q;
  assign rotate       = rotate_q;
  assign rotate_count = rotate_count_q;
  assign search_set   = search_set_q;
  assign busy         = (state_q != LOAD) | (entry_count_q != '0);

endmodule
