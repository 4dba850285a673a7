// =============================================================================
// parity_fault_tb.sv  Stored-bit faults in the bank SRAMs and the parity flag
// =============================================================================

module parity_fault_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ===========================================================================
  // Ports
  // ===========================================================================

  logic        clk            = 1'b0;
  logic        rst_n          = 1'b0;
  logic        s_vox_tvalid   = 1'b0;
  logic        s_vox_tready;
  logic [63:0] s_vox_tdata    = 64'd0;
  logic [7:0]  s_vox_tkeep    = 8'd0;
  logic        s_vox_tlast    = 1'b0;
  logic        m_map_tvalid;
  logic        m_map_tready   = 1'b0;
  logic [63:0] m_map_tdata;
  logic [7:0]  m_map_tkeep;
  logic        m_map_tlast;
  logic        ring_clk       = 1'b0;
  logic        ring_rst_n     = 1'b0;
  logic        ring_in_valid  = 1'b0;
  logic [31:0] ring_in_data   = 32'd0;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic [3:0]  ring_id        = 4'h6;
  logic        test_mode      = 1'b0;
  logic        scan_en        = 1'b0;
  logic [9:0]  scan_in        = 10'd0;
  logic [9:0]  scan_out;

  kmb dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_vox_tvalid   (s_vox_tvalid),
    .s_vox_tready   (s_vox_tready),
    .s_vox_tdata    (s_vox_tdata),
    .s_vox_tkeep    (s_vox_tkeep),
    .s_vox_tlast    (s_vox_tlast),
    .m_map_tvalid   (m_map_tvalid),
    .m_map_tready   (m_map_tready),
    .m_map_tdata    (m_map_tdata),
    .m_map_tkeep    (m_map_tkeep),
    .m_map_tlast    (m_map_tlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_id        (ring_id),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ===========================================================================
  // Run control
  // ===========================================================================

  localparam int     MAX_ERRORS  = 10;
  localparam longint CYCLE_LIMIT = 250_000;
  localparam int     ANY         = -1;

  string   test_name   = "search";
  int      seed        = 1;
  int      errors      = 0;
  longint  cycle       = 0;
  realtime period_ns   = 0.833;
  realtime ring_period = 10.0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns (cycle %0d, run %s): %s", $realtime, cycle, test_name, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned rand32();
    rng_state = rng_state * 64'd6364136223846793005 + 64'd1442695040888963407;
    return rng_state[63:32];
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  // The bench's own order, so that every simulator draws the same tiles
  function automatic void shuffle(ref int values[$]);
    int other;
    int value;
    for (int i = values.size() - 1; i > 0; i--) begin
      other         = rand_range(0, i);
      value         = values[i];
      values[i]     = values[other];
      values[other] = value;
    end
  endfunction

  // ===========================================================================
  // Clocks and watchdog
  // ===========================================================================

  initial begin
    realtime high;
    void'($value$plusargs("period_ns=%f", period_ns));
    high = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high) clk = 1'b1;
      #(high)             clk = 1'b0;
    end
  end

  initial begin
    #3.3;
    forever begin
      #(ring_period / 2.0) ring_clk = 1'b1;
      #(ring_period / 2.0) ring_clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle == CYCLE_LIMIT) begin
      $display("BENCH FAIL at %0.3f ns (run %s): no end after %0d cycles", $realtime, test_name, CYCLE_LIMIT);
      $finish;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // ===========================================================================
  // Tiles and their records
  // ===========================================================================

  localparam int MAX_VOXELS = 2048;

  class tile_t;
    int        number;
    int        count;
    bit [30:0] slots[$];
    bit [19:0] sorted_keys[$];
    int        expected[bit [26:0]];
    bit        exact     = 1'b1;
    bit        closed    = 1'b0;
    bit        done      = 1'b0;
    int        records   = 0;
    int        progress  = -1;
    longint    closed_at = 0;
  endclass

  function automatic bit [19:0] morton(int x, int y, int z);
    bit [19:0] key;
    for (int i = 0; i < 6; i++) begin
      key[3 * i]     = x[i];
      key[3 * i + 1] = y[i];
      key[3 * i + 2] = z[i];
    end
    key[18] = x[6];
    key[19] = y[6];
    return key;
  endfunction

  // Voxels at distinct random places in a box that stays off the far faces,
  // so that the largest key has probes above it. Each voxel's row is its rank
  // in key order, so a record's out_row tells how far the search has come.
  function automatic tile_t make_tile(int count, int size_x, int size_y, int size_z);
    tile_t     tile;
    int        x0;
    int        y0;
    int        z0;
    longint    order[$];
    bit [30:0] voxel[bit [19:0]];
    int        row_of[bit [19:0]];
    bit [19:0] keys[$];
    int        place[$];
    int        x;
    int        y;
    int        z;
    bit [19:0] key;
    tile = new;
    tile.count = count;
    x0 = rand_range(2, 125 - size_x);
    y0 = rand_range(2, 125 - size_y);
    z0 = rand_range(2, 61 - size_z);
    while (keys.size() < count) begin
      x   = x0 + rand_range(0, size_x - 1);
      y   = y0 + rand_range(0, size_y - 1);
      z   = z0 + rand_range(0, size_z - 1);
      key = morton(x, y, z);
      if (!voxel.exists(key)) begin
        voxel[key] = {11'd0, 6'(z), 7'(y), 7'(x)};
        keys.push_back(key);
      end
    end

    // rows by rank
    foreach (keys[i])
      order.push_back({44'(keys[i]), 20'(i)});
    order.sort();
    foreach (order[rank]) begin
      key = 20'(order[rank] >> 20);
      row_of[key] = rank;
      voxel[key][30:20] = 11'(rank);
      tile.sorted_keys.push_back(key);
    end

    // arrival order
    foreach (keys[i])
      place.push_back(i);
    shuffle(place);
    foreach (place[i])
      tile.slots.push_back(voxel[keys[place[i]]]);

    // records: every neighbour present under the kernel, centre included
    if (count <= MAX_VOXELS) begin
      foreach (keys[i]) begin
        bit [30:0] centre = voxel[keys[i]];
        for (int dz = -1; dz <= 1; dz++)
          for (int dy = -1; dy <= 1; dy++)
            for (int dx = -1; dx <= 1; dx++) begin
              int        nx = int'(centre[6:0]) + dx;
              int        ny = int'(centre[13:7]) + dy;
              int        nz = int'(centre[19:14]) + dz;
              bit [19:0] neighbour;
              if (nx < 0 || nx > 127 || ny < 0 || ny > 127 || nz < 0 || nz > 63)
                continue;
              neighbour = morton(nx, ny, nz);
              if (voxel.exists(neighbour))
                tile.expected[{11'(row_of[keys[i]]), 11'(row_of[neighbour]),
                               5'(9 * (dz + 1) + 3 * (dy + 1) + (dx + 1))}] = 1;
            end
      end
    end
    return tile;
  endfunction

  // ===========================================================================
  // Voxel source
  // ===========================================================================

  typedef struct {
    bit [63:0] data;
    bit [7:0]  keep;
    bit        last;
    tile_t     tile;
  } beat_t;

  beat_t beats[$];
  beat_t beat;
  bit    beat_on     = 1'b0;
  int    tile_number = 0;
  tile_t tiles_open[$];

  // A tile's number counts the tiles since the last core reset. Tile n is
  // loaded into set (n + 1) mod 3 and searched there.
  task automatic send_tile(tile_t tile);
    beat_t next;
    tile.number = tile_number++;
    for (int i = 0; i < tile.slots.size(); i += 2) begin
      next.data = {1'b0, (i + 1 < tile.slots.size()) ? tile.slots[i + 1] : 31'd0, 1'b0, tile.slots[i]};
      next.keep = (i + 1 < tile.slots.size()) ? 8'hFF : 8'h0F;
      next.last = i + 2 >= tile.slots.size();
      next.tile = tile;
      beats.push_back(next);
    end
  endtask

  function automatic int set_of(tile_t tile);
    return (tile.number + 1) % 3;
  endfunction

  always @(negedge clk) begin
    if (!beat_on && beats.size() > 0) begin
      beat    = beats.pop_front();
      beat_on = 1'b1;
    end
    s_vox_tvalid = beat_on;
    s_vox_tdata  = beat_on ? beat.data : 64'd0;
    s_vox_tkeep  = beat_on ? beat.keep : 8'd0;
    s_vox_tlast  = beat_on && beat.last;
  end

  always @(posedge clk) begin
    if (rst_n && s_vox_tvalid && s_vox_tready) begin
      beat_on = 1'b0;
      if (beat.last) begin
        beat.tile.closed    = 1'b1;
        beat.tile.closed_at = cycle;
        tiles_open.push_back(beat.tile);
      end
    end
  end

  // ===========================================================================
  // Map sink
  // ===========================================================================

  // A faulted tile's records may be wrong, so only its beats' format and its
  // framing are checked. Every other tile must give exactly its records. The
  // search's progress is the largest rank whose voxel has found itself, which
  // a fault in a row or key cannot counterfeit.
  bit          sink_hold      = 1'b0;
  bit          held_valid     = 1'b0;
  logic [63:0] held_data;
  logic [7:0]  held_keep;
  logic        held_last;

  always @(negedge clk)
    m_map_tready = !sink_hold;

  always @(posedge clk) begin
    if (!rst_n) begin
      held_valid = 1'b0;
    end else begin
      if (held_valid && (m_map_tvalid !== 1'b1 || m_map_tdata !== held_data || m_map_tkeep !== held_keep
                         || m_map_tlast !== held_last))
        fail("map beat changed before it was taken");
      held_valid = m_map_tvalid === 1'b1 && !m_map_tready;
      held_data  = m_map_tdata;
      held_keep  = m_map_tkeep;
      held_last  = m_map_tlast;
      if (m_map_tvalid === 1'b1 && m_map_tready)
        take_beat();
    end
  end

  function automatic void take_beat();
    tile_t     tile;
    bit [26:0] record;
    if (tiles_open.size() == 0) begin
      fail($sformatf("map beat %h with no tile loaded", m_map_tdata));
      return;
    end
    tile = tiles_open[0];
    if (m_map_tkeep == 8'h00) begin
      if (m_map_tdata != 64'd0 || !m_map_tlast || tile.records != 0)
        fail($sformatf("tile %0d: null beat %h, tlast %b after %0d records", tile.number, m_map_tdata,
                       m_map_tlast, tile.records));
      if (tile.exact && tile.expected.size() != 0)
        fail($sformatf("tile %0d: null beat where %0d records were due", tile.number, tile.expected.size()));
    end else begin
      record = m_map_tdata[26:0];
      if (m_map_tkeep != 8'h0F || m_map_tdata[63:27] != '0 || record[4:0] > 5'd26)
        fail($sformatf("tile %0d: malformed record beat %h, tkeep %h", tile.number, m_map_tdata, m_map_tkeep));
      tile.records++;
      if (record[4:0] == 5'd13 && record[26:16] == record[15:5] && int'(record[26:16]) < tile.count
          && int'(record[26:16]) > tile.progress)
        tile.progress = int'(record[26:16]);
      if (tile.exact) begin
        if (tile.expected.exists(record))
          tile.expected.delete(record);
        else
          fail($sformatf("tile %0d: record %h (offset %0d, in_row %0d, out_row %0d) not due", tile.number,
                         record, record[4:0], record[15:5], record[26:16]));
      end
    end
    if (m_map_tlast) begin
      if (tile.exact && tile.expected.size() != 0)
        fail($sformatf("tile %0d: %0d records missing at tlast", tile.number, tile.expected.size()));
      tile.done = 1'b1;
      void'(tiles_open.pop_front());
    end
  endfunction

  task automatic wait_closed(tile_t tile);
    while (!tile.closed)
      @(negedge clk);
  endtask

  task automatic wait_done(tile_t tile);
    while (!tile.done)
      @(negedge clk);
  endtask

  // the tile whose records the output now carries
  task automatic wait_searched(tile_t tile);
    while (!(tiles_open.size() > 0 && tiles_open[0] == tile))
      @(negedge clk);
  endtask

  task automatic wait_progress(tile_t tile, int rank);
    while (tile.progress < rank && !tile.done)
      @(negedge clk);
    if (tile.done)
      fail($sformatf("bench: tile %0d ended before its search reached rank %0d", tile.number, rank));
  endtask

  // ===========================================================================
  // Ring master
  // ===========================================================================

  localparam int CODE_OK    = 0;
  localparam int CODE_RESET = 1;

  localparam bit [7:0] ADDR_ID      = 8'h00;
  localparam bit [7:0] ADDR_COMMAND = 8'h02;
  localparam bit [7:0] ADDR_STATUS  = 8'h03;
  localparam bit [7:0] ADDR_TILES   = 8'h04;
  localparam bit [7:0] ADDR_RECORDS = 8'h05;

  int ring_tag = 0;

  // The node returns each word two ring_clk cycles after it arrives, so the
  // answer to a word driven at one falling edge is read two falling edges on.
  task automatic ring_access(bit write, bit [7:0] address, bit [31:0] value, output int code,
                             output bit [31:0] data);
    bit [31:0] header;
    bit [31:0] expected;
    header   = {1'b0, ring_id, write, 2'b00, 8'(ring_tag++), 8'h00, address};
    expected = {1'b1, ring_id, write, 2'b00, header[23:16], 8'h00, address};
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = header;
    @(negedge ring_clk);
    ring_in_data  = write ? value : 32'd0;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 32'd0;
    code = int'(ring_out_data[25:24]);
    if (ring_out_valid !== 1'b1 || (ring_out_data & 32'hFCFF_FFFF) !== expected)
      fail($sformatf("ring response header %h (valid %b) to request %h", ring_out_data, ring_out_valid, header));
    @(negedge ring_clk);
    data = ring_out_data;
    if (ring_out_valid !== 1'b1)
      fail($sformatf("ring response payload missing for request %h", header));
  endtask

  // A core register answers RESET from a core reset until its first snapshot.
  task automatic read_core(bit [7:0] address, output bit [31:0] data);
    int code;
    for (int attempt = 0; attempt < 40; attempt++) begin
      ring_access(1'b0, address, 32'd0, code, data);
      if (code == CODE_OK)
        return;
      if (code != CODE_RESET)
        fail($sformatf("ring read of %h answered with code %0d", address, code));
    end
    fail($sformatf("ring read of %h still not answered OK", address));
  endtask

  // The snapshot read is at most 60 ns old when the request arrives, so the
  // request waits long enough to follow every event before the call.
  task automatic check_status(string where, int busy, bit overflow, bit parity);
    bit [31:0] status;
    #80;
    read_core(ADDR_STATUS, status);
    if (status[31:3] != '0 || status[1] != overflow || status[2] != parity || (busy != ANY && status[0] != busy[0]))
      fail($sformatf("%s: STATUS %h, expected parity %0d, overflow %0d, busy %s", where, status, parity, overflow,
                     busy == ANY ? "either" : $sformatf("%0d", busy)));
    else
      note($sformatf("%s: STATUS %h", where, status));
  endtask

  // The clear is posted and reaches the core about 10 ns after its answer.
  task automatic clear_status(string where);
    int        code;
    bit [31:0] data;
    ring_access(1'b1, ADDR_COMMAND, 32'd1, code, data);
    if (code != CODE_OK)
      fail($sformatf("%s: clear answered with code %0d", where, code));
  endtask

  task automatic check_counters(string where, int tiles, int records);
    bit [31:0] data;
    read_core(ADDR_TILES, data);
    if (data != 32'(tiles))
      fail($sformatf("%s: TILES %0d, expected %0d", where, data, tiles));
    read_core(ADDR_RECORDS, data);
    if (data != 32'(records))
      fail($sformatf("%s: RECORDS %0d, expected %0d", where, data, records));
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  // The voxelizer and the gather engine share the core reset, so both streams
  // drop what they hold and start again at a tile boundary.
  task automatic core_reset(int cycles);
    @(negedge clk);
    beats.delete();
    beat_on      = 1'b0;
    s_vox_tvalid = 1'b0;
    tiles_open.delete();
    tile_number  = 0;
    rst_n        = 1'b0;
    wait_cycles(cycles);
    rst_n = 1'b1;
  endtask

  // The ring master sends nothing in the first three ring_clk cycles after
  // the ring reset.
  task automatic ring_reset(realtime width);
    ring_rst_n = 1'b0;
    #(width);
    ring_rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
  endtask

  task automatic start();
    bit [31:0] data;
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    #40;
    ring_rst_n = 1'b1;
    wait_cycles(4);
    rst_n = 1'b1;
    repeat (3) @(negedge ring_clk);
    read_core(ADDR_ID, data);
    if (data != 32'h4B4D_00F0)
      fail($sformatf("ID %h, expected 4B4D00F0", data));
    check_status("after reset", 0, 1'b0, 1'b0);
  endtask

  // ===========================================================================
  // Faults
  // ===========================================================================

  // bank map
  function automatic int bank_of(int word);
    bit [9:0] w = 10'(word);
    return int'(w[1:0] ^ w[3:2] ^ w[5:4] ^ w[7:6] ^ w[9:8]);
  endfunction

  // A bit of the key (19:0), of the row and valid flag (31:20), or a parity
  // bit (32 for the key, 33 for the row and valid flag). A key bit that a
  // sort read returns flipped stays out of the first digit (4:0). Such a flip
  // sends the entry to another bucket than the load counted, so pass 1 reads
  // a position that no entry filled, and a four-state simulator takes that
  // never-written word as unknown from then on.
  function automatic int field_bit(int field, bit sort = 1'b0);
    case (field % 3)
      0:       return rand_range(sort ? 5 : 0, 19);
      1:       return rand_range(20, 31);
      default: return rand_range(32, 33);
    endcase
  endfunction

  function automatic string half_name(int half);
    string name;
    name = half ? "high" : "low";
    return name;
  endfunction

  function automatic string place_name(int set, int word, int half, int bit_index);
    return $sformatf("set %0d word %0d %s (bank %0d address %0d, entry %0d, bit %0d)", set, word,
                     half_name(half), bank_of(word), word >> 2, 2 * word + half, bit_index);
  endfunction

  // The SRAM that holds the word flips the bit at once. With heal set, the
  // bit returns to its written value after the first read that returns it,
  // so that exactly one read sees the fault.
  task automatic flip_bit(int slot, int set, int word, int half, int bit_index, bit heal);
    sram_fault_pkg::request_slot    = slot;
    sram_fault_pkg::request_bank    = bank_of(word);
    sram_fault_pkg::request_set     = set;
    sram_fault_pkg::request_half    = half;
    sram_fault_pkg::request_address = word >> 2;
    sram_fault_pkg::request_bit     = bit_index;
    sram_fault_pkg::request_heal    = heal;
    sram_fault_pkg::request_written = 1'b0;
    sram_fault_pkg::flipped[slot]   = 1'b0;
    -> sram_fault_pkg::flip;
    #0.01;
    if (!sram_fault_pkg::flipped[slot])
      fail($sformatf("no SRAM model took the flip of %s", place_name(set, word, half, bit_index)));
    else
      note({"flipped ", place_name(set, word, half, bit_index), heal ? ", until its first read" : ""});
  endtask

  // The bit flips just after the next write of its word.
  task automatic arm_bit(int slot, int set, int word, int half, int bit_index, bit heal);
    sram_fault_pkg::request_slot    = slot;
    sram_fault_pkg::request_bank    = bank_of(word);
    sram_fault_pkg::request_set     = set;
    sram_fault_pkg::request_half    = half;
    sram_fault_pkg::request_address = word >> 2;
    sram_fault_pkg::request_bit     = bit_index;
    sram_fault_pkg::request_heal    = heal;
    sram_fault_pkg::request_written = 1'b1;
    sram_fault_pkg::armed[slot]     = 1'b0;
    -> sram_fault_pkg::flip;
    #0.01;
    if (!sram_fault_pkg::armed[slot])
      fail($sformatf("no SRAM model took the flip of %s", place_name(set, word, half, bit_index)));
    else
      note({"armed ", place_name(set, word, half, bit_index), " to flip at its next write"});
  endtask

  task automatic restore_bit(int slot);
    sram_fault_pkg::request_slot = slot;
    -> sram_fault_pkg::restore;
    #0.01;
  endtask

  task automatic await_read(int slot, string what, int limit);
    for (int i = 0; i < limit && sram_fault_pkg::word_reads[slot] == 0; i++) begin
      if (sram_fault_pkg::word_writes[slot] != 0) begin
        fail($sformatf("%s: the flipped word was written before any read", what));
        return;
      end
      @(negedge clk);
    end
    if (sram_fault_pkg::word_reads[slot] == 0)
      fail($sformatf("%s: the flipped word was not read within %0d cycles", what, limit));
  endtask

  // one read of a flipped half sets the flag, and the clear takes it back
  task automatic flag_and_clear(string what, int busy, bit overflow);
    sink_hold = 1'b1;
    check_status({what, ", after the read"}, busy, overflow, 1'b1);
    clear_status(what);
    #150;
    check_status({what, ", after the clear"}, busy, 1'b0, 1'b0);
    sink_hold = 1'b0;
  endtask

  // ===========================================================================
  // search: faults read by the search steps and the probe generator
  // ===========================================================================

  localparam int LEAD_WORDS = 16;

  // Each of the eight SRAMs of the searched set takes one fault in a word
  // that the probe generator has not reached yet, which it or a search step
  // then reads. The output is held during the ring accesses, so that the
  // search stops and the next word can again be taken close ahead of it.
  task automatic every_sram_searched(tile_t tile);
    int order[$];
    int word;
    int half;
    int first;
    for (int i = 0; i < 8; i++)
      order.push_back(i);
    shuffle(order);
    wait_searched(tile);
    tile.exact = 1'b0;
    foreach (order[i]) begin
      half  = order[i] / 4;
      first = (tile.progress < 0 ? 0 : tile.progress / 2) + LEAD_WORDS;
      word  = first;
      while (bank_of(word) != order[i] % 4)
        word++;
      if (word >= tile.count / 2)
        fail($sformatf("bench: tile %0d has no word left ahead of rank %0d", tile.number, tile.progress));
      flip_bit(0, set_of(tile), word, half, field_bit(i), 1'b1);
      await_read(0, $sformatf("tile %0d, word %0d", tile.number, word), 20_000);
      flag_and_clear($sformatf("tile %0d, set %0d, bank %0d %s", tile.number, set_of(tile), bank_of(word),
                               half_name(half)), 1, 1'b0);
    end
  endtask

  task automatic run_search();
    tile_t     quiet;
    tile_t     first_read;
    tile_t     big[3];
    tile_t     generator;
    tile_t     unread;
    tile_t     step_low;
    tile_t     step_high;
    tile_t     flush;
    int        reads;
    start();

    quiet      = make_tile(256, 16, 16, 8);
    first_read = make_tile(256, 16, 16, 8);
    foreach (big[i])
      big[i] = make_tile(256, 16, 16, 8);
    generator  = make_tile(256, 16, 16, 8);
    unread     = make_tile(256, 16, 16, 8);
    step_low   = make_tile(256, 16, 16, 8);
    step_high  = make_tile(256, 16, 16, 8);
    flush      = make_tile(64, 8, 8, 8);
    send_tile(quiet);
    send_tile(first_read);
    foreach (big[i])
      send_tile(big[i]);
    send_tile(generator);
    send_tile(unread);
    send_tile(step_low);
    send_tile(step_high);
    send_tile(flush);

    // Tile 1 waits, sorted, until tile 0 has been searched, since the output
    // is held. Its first read once searched is the probe generator's claim of
    // word 0, before any probe exists.
    wait_closed(first_read);
    sink_hold = 1'b1;
    check_status("fault-free tile 0 in its search", 1, 1'b0, 1'b0);
    wait_cycles(4000);
    if (quiet.done)
      fail("bench: tile 0 ended before tile 1 was sorted");
    first_read.exact = 1'b0;
    flip_bit(0, set_of(first_read), 0, 0, field_bit(0), 1'b1);
    check_status("tile 1, word 0 flipped and not read yet", 1, 1'b0, 1'b0);
    sink_hold = 1'b0;
    await_read(0, "tile 1, word 0 by the probe generator", 40_000);
    if (!quiet.done && tiles_open.size() > 0 && tiles_open[0] == quiet && quiet.progress < 200)
      fail("tile 1, word 0 was read while tile 0 was still searched");
    flag_and_clear("tile 1, low half of word 0 read by the probe generator", 1, 1'b0);

    // Entry 63 is read by step 6 of every probe whose key is not above entry
    // 127's. Once the records have passed rank 66 the probe generator has
    // left word 31, so only search steps read it. It stays flipped while a
    // clear goes in, and the steps' later reads set the flag again.
    wait_progress(first_read, 66);
    flip_bit(1, set_of(first_read), 31, 1, field_bit(1), 1'b0);
    await_read(1, "tile 1, entry 63 by search steps", 5_000);
    check_status("tile 1, entry 63 flipped and read by search steps", 1, 1'b0, 1'b1);
    clear_status("tile 1, entry 63 still flipped");
    #40;
    reads = sram_fault_pkg::word_reads[1];
    #100;
    if (sram_fault_pkg::word_reads[1] == reads)
      fail("tile 1, entry 63: no search step read it after the clear reached the core");
    check_status("tile 1, entry 63 read after the clear", 1, 1'b0, 1'b1);
    note($sformatf("tile 1, entry 63: %0d reads by search steps, %0d of them after the clear",
                   sram_fault_pkg::word_reads[1], sram_fault_pkg::word_reads[1] - reads));
    restore_bit(1);
    wait_cycles(8);
    clear_status("tile 1, entry 63 restored");
    #150;
    check_status("tile 1, entry 63 restored and cleared", 1, 1'b0, 1'b0);

    // every SRAM once in the searched role
    foreach (big[i])
      every_sram_searched(big[i]);

    // Entries 127 and 255 stand in the top levels, so no search step reads
    // them, and the probe generator reads each of their words once.
    wait_searched(generator);
    generator.exact = 1'b0;
    flip_bit(2, set_of(generator), 63, 1, field_bit(2), 1'b0);
    await_read(2, "tile 5, entry 127 by the probe generator", 20_000);
    flag_and_clear("tile 5, entry 127 read by the probe generator", 1, 1'b0);
    if (generator.progress >= 250)
      fail("bench: tile 5 passed rank 250 before entry 255 was flipped");
    flip_bit(3, set_of(generator), 127, 1, field_bit(0), 1'b0);
    await_read(3, "tile 5, entry 255 by the probe generator", 20_000);
    flag_and_clear("tile 5, entry 255 read by the probe generator", ANY, 1'b0);

    // Entry 318, the low half of word 159, lies above the tile. No probe
    // ends there and the probe generator stops at word 127, so nothing reads
    // it, and tile 6 keeps exact records with the flag at 0. Entry 319 in the
    // same word is read by step 6 of every probe above the largest key.
    wait_searched(unread);
    flip_bit(4, set_of(unread), 159, 0, field_bit(rand_range(0, 2)), 1'b0);
    wait_done(unread);
    if (sram_fault_pkg::word_reads[4] != 0)
      fail($sformatf("tile 6, entry 318 was read %0d times", sram_fault_pkg::word_reads[4]));
    check_status("tile 6 done with entry 318 flipped", ANY, 1'b0, 1'b0);

    // Probes above the largest key end at entry 256, which step 0 reads in
    // the low half of word 128, and pass entry 319 at step 6.
    wait_searched(step_low);
    step_low.exact = 1'b0;
    flip_bit(5, set_of(step_low), 128, 0, field_bit(2), 1'b1);
    await_read(5, "tile 7, entry 256 by step 0", 20_000);
    flag_and_clear("tile 7, entry 256 read by step 0", ANY, 1'b0);

    wait_searched(step_high);
    step_high.exact = 1'b0;
    flip_bit(6, set_of(step_high), 159, 1, field_bit(0), 1'b1);
    await_read(6, "tile 8, entry 319 by step 6", 20_000);
    flag_and_clear("tile 8, entry 319 read by step 6", ANY, 1'b0);

    // Stored flips that were left in place are written over by later sorts
    // before anything reads them again.
    wait_done(flush);
    wait_cycles(20);
    if (sram_fault_pkg::word_reads[2] != 1 || sram_fault_pkg::word_reads[3] != 1)
      fail($sformatf("entries 127 and 255 of tile 5 were read %0d and %0d times, once each was due",
                     sram_fault_pkg::word_reads[2], sram_fault_pkg::word_reads[3]));
    if (sram_fault_pkg::word_writes[2] == 0 || sram_fault_pkg::word_writes[3] == 0)
      fail("entries 127 and 255 of tile 5 were not written over by tile 8's load");
    if (sram_fault_pkg::word_reads[4] != 0 || sram_fault_pkg::word_writes[4] == 0)
      fail($sformatf("entry 318 of tile 6: %0d reads, %0d writes, where none and a padding write were due",
                     sram_fault_pkg::word_reads[4], sram_fault_pkg::word_writes[4]));
    check_status("idle after the search faults", 0, 1'b0, 1'b0);
  endtask

  // ===========================================================================
  // sort: faults read by the sort, and the flag against clear and resets
  // ===========================================================================

  // A flip into the load set just after the tile's last beat, before pass 0
  task automatic flip_after_load(tile_t tile, int slot, int word, int half, int field, bit heal);
    wait_closed(tile);
    wait_cycles(2);
    if (cycle - tile.closed_at > 4)
      fail($sformatf("bench: tile %0d closed %0d cycles before its flip", tile.number, cycle - tile.closed_at));
    flip_bit(slot, set_of(tile), word, half, field_bit(field, 1'b1), heal);
  endtask

  // Pass 0 reads words 0, 1, 2 and 3 of the load set, in banks 0 to 3, a few
  // tens of cycles after the tile's last beat, long after the load wrote them.
  task automatic sort_read(tile_t tile, int word, int half, int field);
    tile.exact = 1'b0;
    flip_after_load(tile, 0, word, half, field, 1'b1);
    await_read(0, $sformatf("tile %0d, word %0d by pass 0", tile.number, word), 2_000);
  endtask

  // Pass 0 sorts by the first digit (key bits 4:0) from the load set into
  // the other sort set, (n + 2) mod 3 for tile n. When a bucket's last entry
  // falls in the low half of a word whose high half starts the next bucket,
  // that entry is still pending at the end of the pass. The next bucket wrote
  // the word with a stale low half, and the mend reads its high half alone
  // and writes both halves.
  function automatic int mended_word(tile_t tile);
    int counts[32];
    int position;
    position = 0;
    foreach (tile.sorted_keys[i])
      counts[tile.sorted_keys[i][4:0]]++;
    for (int digit = 0; digit < 32; digit++) begin
      position += counts[digit];
      if (counts[digit] > 0 && position < tile.count && position % 2 == 1)
        return (position - 1) / 2;
    end
    return -1;
  endfunction

  function automatic tile_t mended_tile();
    tile_t tile;
    do
      tile = make_tile(64, 8, 8, 8);
    while (mended_word(tile) < 0);
    return tile;
  endfunction

  function automatic int other_set_of(tile_t tile);
    return (tile.number + 2) % 3;
  endfunction

  task automatic run_sort();
    tile_t     quiet;
    tile_t     pass_read[8];
    tile_t     above;
    tile_t     odd;
    tile_t     overflow;
    tile_t     reset_tile;
    tile_t     ring_tile;
    tile_t     after[2];
    tile_t     mend_low;
    tile_t     mend_high;
    int        word;
    start();

    // Each tile is sent once the test before it is done, so that its flip
    // follows its last beat closely.
    quiet = make_tile(64, 8, 8, 8);
    send_tile(quiet);
    wait_closed(quiet);
    check_status("fault-free tile 0 in its sort", 1, 1'b0, 1'b0);

    // each bank's low and high SRAM in the load set
    foreach (pass_read[i]) begin
      pass_read[i] = make_tile(64, 8, 8, 8);
      send_tile(pass_read[i]);
      sort_read(pass_read[i], i % 4, i / 4, i);
      flag_and_clear($sformatf("tile %0d, set %0d, bank %0d %s read by pass 0", pass_read[i].number,
                               set_of(pass_read[i]), i % 4, half_name(i / 4)), 1, 1'b0);
    end

    // Word 40 lies above the 32 words of a 64-voxel tile, so pass 0 leaves it
    // and the padding writes over it.
    above = make_tile(64, 8, 8, 8);
    send_tile(above);
    flip_after_load(above, 1, 40, 1, rand_range(0, 2), 1'b0);
    wait_done(above);
    if (sram_fault_pkg::word_reads[1] != 0 || sram_fault_pkg::word_writes[1] == 0)
      fail($sformatf("word 40 above tile %0d: %0d reads, %0d writes, where none and a padding write were due",
                     above.number, sram_fault_pkg::word_reads[1], sram_fault_pkg::word_writes[1]));
    check_status("tile with word 40 flipped above it", ANY, 1'b0, 1'b0);

    // In a 63-voxel tile pass 0 reads only the low half of word 31, whose
    // high half holds no entry, and pass 1 writes the word again. The flip
    // waits for the load's last write, which comes a few cycles after the
    // last beat, and stands well before pass 0 can reach word 31.
    odd = make_tile(63, 8, 8, 8);
    send_tile(odd);
    wait_closed(odd);
    wait_cycles(16);
    flip_bit(2, set_of(odd), 31, 1, field_bit(rand_range(0, 2)), 1'b0);
    wait_cycles(40);
    if (!sram_fault_pkg::flipped[2])
      fail("bench: the high half of word 31 was written or read before pass 0 could reach it");
    wait_done(odd);
    if (sram_fault_pkg::word_reads[2] != 0)
      fail($sformatf("the high half of word 31 of 63-voxel tile %0d was read %0d times", odd.number,
                     sram_fault_pkg::word_reads[2]));
    check_status("63-voxel tile with its empty high half flipped", ANY, 1'b0, 1'b0);

    // The stale low half of a mended word is flipped as the next bucket
    // writes it. The mend must not read it, and writes over it.
    mend_low = mended_tile();
    send_tile(mend_low);
    wait_closed(mend_low);
    wait_cycles(2);
    word = mended_word(mend_low);
    arm_bit(3, other_set_of(mend_low), word, 0, field_bit(rand_range(0, 2), 1'b1), 1'b0);
    wait_done(mend_low);
    if (sram_fault_pkg::armed[3] || sram_fault_pkg::word_reads[3] != 0 || sram_fault_pkg::word_writes[3] == 0)
      fail($sformatf("stale low half of word %0d in pass 0 of tile %0d: %s, %0d reads, %0d writes, where a flip, no read and the mend's write were due",
                     word, mend_low.number, sram_fault_pkg::armed[3] ? "never written" : "flipped",
                     sram_fault_pkg::word_reads[3], sram_fault_pkg::word_writes[3]));
    check_status("mended word with its stale low half flipped", ANY, 1'b0, 1'b0);

    // The high half of the same kind of word, flipped as it is written, is
    // read by the mend. A flipped key bit there would reach pass 1 against
    // the first histogram's count, so the row, valid flag or parity is taken.
    mend_high = mended_tile();
    send_tile(mend_high);
    wait_closed(mend_high);
    wait_cycles(2);
    mend_high.exact = 1'b0;
    word = mended_word(mend_high);
    arm_bit(4, other_set_of(mend_high), word, 1, field_bit(rand_range(1, 2)), 1'b1);
    await_read(4, $sformatf("tile %0d, word %0d by the mend of pass 0", mend_high.number, word), 2_000);
    flag_and_clear($sformatf("tile %0d, high half of word %0d read by the mend of pass 0", mend_high.number, word),
                   1, 1'b0);
    wait_done(mend_high);
    check_status("idle after the sort faults", 0, 1'b0, 1'b0);

    // Overflow and parity in one snapshot with busy, and one clear for both.
    // The 2,049-voxel tile is dropped by a core reset during its sort.
    overflow = make_tile(MAX_VOXELS + 1, 16, 16, 16);
    send_tile(overflow);
    sort_read(overflow, 0, 0, 0);
    check_status("2,049 voxels, word 0 read by pass 0", 1, 1'b1, 1'b1);
    clear_status("overflow and parity");
    #150;
    check_status("2,049 voxels, after the clear", 1, 1'b0, 1'b0);
    core_reset(20);
    check_status("after a core reset in the sort of 2,049 voxels", 0, 1'b0, 1'b0);
    check_counters("after the core reset", 0, 0);

    // a core reset in mid-traffic clears the flag
    reset_tile = make_tile(64, 8, 8, 8);
    send_tile(reset_tile);
    sort_read(reset_tile, 2, 1, 1);
    check_status("tile 0 after reset, word 2 read by pass 0", 1, 1'b0, 1'b1);
    core_reset(3);
    check_status("after a core reset with the flag set", 0, 1'b0, 1'b0);

    // a ring reset leaves the flag
    ring_tile = make_tile(64, 8, 8, 8);
    send_tile(ring_tile);
    sort_read(ring_tile, 1, 0, 2);
    check_status("ring tile, word 1 read by pass 0", 1, 1'b0, 1'b1);
    ring_reset(25.0);
    check_status("after a ring reset with the flag set", ANY, 1'b0, 1'b1);
    clear_status("after the ring reset");
    #150;
    check_status("cleared after the ring reset", ANY, 1'b0, 1'b0);

    // fault-free traffic after all of it, counted from a clear at idle
    wait_done(ring_tile);
    clear_status("idle before the last tiles");
    #150;
    foreach (after[i]) begin
      after[i] = make_tile(256, 16, 16, 8);
      send_tile(after[i]);
    end
    wait_closed(after[1]);
    check_status("fault-free traffic", 1, 1'b0, 1'b0);
    wait_done(after[1]);
    wait_cycles(20);
    check_status("idle at the end", 0, 1'b0, 1'b0);
    check_counters("idle at the end", 2, after[0].records + after[1].records);
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_state = rng_state ^ 64'(seed);
    repeat (4)
      void'(rand32());
    note($sformatf("run %s, seed %0d, clk %0.3f ns", test_name, seed, period_ns));

    #0.01;
    if (sram_fault_pkg::models_placed != 24)
      fail($sformatf("%0d SRAM models found their bank, set and half in their instance path, 24 were due",
                     sram_fault_pkg::models_placed));

    case (test_name)
      "search": run_search();
      "sort":   run_sort();
      default:  fail($sformatf("unknown test %s", test_name));
    endcase

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
