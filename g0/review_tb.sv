// =============================================================================
// review_tb.sv  Review cases of the G0 tile error mark
// =============================================================================

module g0_review_tb;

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

  localparam int     MAX_ERRORS  = 20;
  localparam longint CYCLE_LIMIT = 400_000;

  string   test_name   = "lost_tile";
  int      seed        = 1;
  int      errors      = 0;
  longint  cycle       = 0;
  realtime period_ns   = 0.833;
  realtime ring_period = 10.0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at cycle %0d (run %s): %s", cycle, test_name, message);
    if (errors >= MAX_ERRORS) begin
      $display("BENCH FAIL: %0d errors, run stopped", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[cycle %0d] %s", cycle, message);
  endfunction

  longint unsigned rng_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned rand32();
    rng_state = rng_state * 64'd6364136223846793005 + 64'd1442695040888963407;
    return rng_state[63:32];
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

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
      $display("BENCH FAIL (run %s): no end after %0d cycles", test_name, CYCLE_LIMIT);
      $finish;
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // ===========================================================================
  // Tiles
  // ===========================================================================

  class tile_t;
    int        number;
    int        count;
    bit [30:0] slots[$];
    int        expected[bit [26:0]];
    bit        exact     = 1'b1;
    bit        must_mark = 1'b0;
    bit        closed    = 1'b0;
    bit        done      = 1'b0;
    bit        marked    = 1'b0;
    bit        null_beat = 1'b0;
    bit        lost_beat = 1'b0;
    int        records   = 0;
    string     name      = "";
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

  // Rows are ranks in key order. Records are every neighbour present.
  function automatic tile_t tile_of(string name, int xs[$], int ys[$], int zs[$], bit shuffled = 1'b1);
    tile_t     tile;
    bit [30:0] voxel[bit [19:0]];
    int        row_of[bit [19:0]];
    bit [19:0] keys[$];
    bit [19:0] sorted[$];
    int        place[$];
    bit [19:0] key;
    tile = new;
    tile.name  = name;
    tile.count = xs.size();
    foreach (xs[i]) begin
      key = morton(xs[i], ys[i], zs[i]);
      voxel[key] = {11'd0, 6'(zs[i]), 7'(ys[i]), 7'(xs[i])};
      keys.push_back(key);
    end
    sorted = keys;
    sorted.sort();
    foreach (sorted[rank]) begin
      row_of[sorted[rank]] = rank;
      voxel[sorted[rank]][30:20] = 11'(rank % 2048);
    end
    foreach (keys[i])
      place.push_back(i);
    if (shuffled)
      shuffle(place);
    foreach (place[i])
      tile.slots.push_back(voxel[keys[place[i]]]);
    if (tile.count <= 2048) begin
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
    end else begin
      tile.exact = 1'b0;
    end
    return tile;
  endfunction

  // distinct random voxels in a box away from the far faces
  function automatic tile_t random_tile(string name, int count, int size_x, int size_y, int size_z);
    int x0;
    int y0;
    int z0;
    int xs[$];
    int ys[$];
    int zs[$];
    bit taken[bit [19:0]];
    x0 = rand_range(2, 125 - size_x);
    y0 = rand_range(2, 125 - size_y);
    z0 = rand_range(2, 61 - size_z);
    while (xs.size() < count) begin
      int x = x0 + rand_range(0, size_x - 1);
      int y = y0 + rand_range(0, size_y - 1);
      int z = z0 + rand_range(0, size_z - 1);
      if (!taken.exists(morton(x, y, z)) || count > size_x * size_y * size_z) begin
        taken[morton(x, y, z)] = 1'b1;
        xs.push_back(x);
        ys.push_back(y);
        zs.push_back(z);
      end
    end
    return tile_of(name, xs, ys, zs);
  endfunction

  function automatic tile_t empty_tile(string name);
    int none[$];
    return tile_of(name, none, none, none);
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
  tile_t tiles_all[$];

  task automatic send_tile(tile_t tile);
    beat_t next;
    tile.number = tile_number++;
    tiles_all.push_back(tile);
    if (tile.slots.size() == 0) begin
      next.data = 64'd0;
      next.keep = 8'h00;
      next.last = 1'b1;
      next.tile = tile;
      beats.push_back(next);
      return;
    end
    for (int i = 0; i < tile.slots.size(); i += 2) begin
      next.data = {1'b0, (i + 1 < tile.slots.size()) ? tile.slots[i + 1] : 31'd0, 1'b0, tile.slots[i]};
      next.keep = (i + 1 < tile.slots.size()) ? 8'hFF : 8'h0F;
      next.last = i + 2 >= tile.slots.size();
      next.tile = tile;
      beats.push_back(next);
    end
  endtask

  // tile n is loaded into set (n + 1) mod 3 and searched there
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
        beat.tile.closed = 1'b1;
        tiles_open.push_back(beat.tile);
      end
    end
  end

  // ===========================================================================
  // Map sink and the mark
  // ===========================================================================

  bit sink_hold   = 1'b0;
  int stall_ratio = 0;
  int records_seen = 0;
  int tiles_seen   = 0;

  always @(negedge clk)
    m_map_tready = !sink_hold && (stall_ratio == 0 || rand_range(0, 99) >= stall_ratio);

  always @(posedge clk)
    if (rst_n && m_map_tvalid === 1'b1 && m_map_tready)
      take_beat();

  // The beats that end a packet are the record beat, the null beat and the
  // lost-tile beat of section 19.4.
  function automatic void take_beat();
    tile_t     tile;
    bit [26:0] record;
    if (tiles_open.size() == 0) begin
      fail($sformatf("map beat %h with no tile loaded", m_map_tdata));
      return;
    end
    tile = tiles_open[0];
    if (m_map_tkeep == 8'h00) begin
      tile.null_beat = 1'b1;
      if (m_map_tdata != 64'd0 || !m_map_tlast || tile.records != 0)
        fail($sformatf("tile %0d (%s): null beat %h, tlast %b after %0d records", tile.number, tile.name,
                       m_map_tdata, m_map_tlast, tile.records));
    end else if (m_map_tkeep == 8'h08) begin
      tile.lost_beat = 1'b1;
      if (m_map_tdata != 64'h8000_0000 || !m_map_tlast || tile.records != 0)
        fail($sformatf("tile %0d (%s): lost-tile beat %h, tlast %b after %0d records", tile.number, tile.name,
                       m_map_tdata, m_map_tlast, tile.records));
    end else begin
      record = m_map_tdata[26:0];
      if (m_map_tkeep != 8'h0F || m_map_tdata[63:32] != '0 || m_map_tdata[30:27] != '0 || record[4:0] > 5'd26)
        fail($sformatf("tile %0d: malformed record beat %h keep %h", tile.number, m_map_tdata, m_map_tkeep));
      if (!m_map_tlast && m_map_tdata[31])
        fail($sformatf("tile %0d (%s): mark on a beat without tlast", tile.number, tile.name));
      tile.records++;
      records_seen++;
      if (tile.exact) begin
        if (tile.expected.exists(record))
          tile.expected.delete(record);
        else
          fail($sformatf("tile %0d (%s): record %h not due", tile.number, tile.name, record));
      end
    end
    if (m_map_tlast) begin
      tiles_seen++;
      tile.marked = m_map_tdata[31];
      if (tile.exact && tile.expected.size() != 0)
        fail($sformatf("tile %0d (%s): %0d records missing at tlast", tile.number, tile.name,
                       tile.expected.size()));
      note($sformatf("tile %0d (%s, %0d voxels): %s, %0d records, mark %0d (%s)", tile.number, tile.name,
                     tile.count, tile.null_beat ? "null beat" : (tile.lost_beat ? "lost-tile beat" : "packet"),
                     tile.records, tile.marked, tile.must_mark ? "must be marked" : "must not be marked"));
      if (tile.must_mark && !tile.marked)
        fail($sformatf("tile %0d (%s): a parity error was detected in a read of the tile, and its %s carries no mark",
                       tile.number, tile.name, tile.null_beat ? "null beat" : "tlast beat"));
      if (!tile.must_mark && tile.marked)
        fail($sformatf("tile %0d (%s): marked, where section 19 marks no packet for it", tile.number, tile.name));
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

  task automatic wait_searched(tile_t tile);
    while (!(tiles_open.size() > 0 && tiles_open[0] == tile))
      @(negedge clk);
  endtask

  // ===========================================================================
  // Ring master
  // ===========================================================================

  localparam int CODE_OK    = 0;
  localparam int CODE_RESET = 1;

  localparam bit [7:0] ADDR_ID      = 8'h00;
  localparam bit [7:0] ADDR_COMMAND = 8'h02;
  localparam bit [7:0] ADDR_STATUS  = 8'h03;

  int ring_tag = 0;

  task automatic ring_access(bit write, bit [7:0] address, bit [31:0] value, output int code,
                             output bit [31:0] data);
    bit [31:0] header;
    header = {1'b0, ring_id, write, 2'b00, 8'(ring_tag++), 8'h00, address};
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = header;
    @(negedge ring_clk);
    ring_in_data  = write ? value : 32'd0;
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 32'd0;
    code = int'(ring_out_data[25:24]);
    @(negedge ring_clk);
    data = ring_out_data;
  endtask

  task automatic read_core(bit [7:0] address, output bit [31:0] data);
    int code;
    for (int attempt = 0; attempt < 40; attempt++) begin
      ring_access(1'b0, address, 32'd0, code, data);
      if (code == CODE_OK)
        return;
    end
    fail($sformatf("ring read of %h not answered OK", address));
  endtask

  task automatic parity_flag(output bit flag);
    bit [31:0] status;
    #80;
    read_core(ADDR_STATUS, status);
    flag = status[2];
  endtask

  task automatic clear_status();
    int        code;
    bit [31:0] data;
    ring_access(1'b1, ADDR_COMMAND, 32'd1, code, data);
  endtask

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
    note($sformatf("ID %h", data));
  endtask

  // ===========================================================================
  // Faults
  // ===========================================================================

  function automatic int bank_of(int word);
    bit [9:0] w = 10'(word);
    return int'(w[1:0] ^ w[3:2] ^ w[5:4] ^ w[7:6] ^ w[9:8]);
  endfunction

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
      fail($sformatf("no SRAM model took the flip of set %0d word %0d half %0d", set, word, half));
    else
      note($sformatf("flipped set %0d word %0d half %0d (bank %0d address %0d) bit %0d%s", set, word, half,
                     bank_of(word), word >> 2, bit_index, heal ? ", until its first read" : ""));
  endtask

  longint inject_edge = -1;

  localparam bit [7:0] ADDR_TILES   = 8'h04;
  localparam bit [7:0] ADDR_RECORDS = 8'h05;

  // ===========================================================================
  // Monitors of reads, events, rotations and end tokens
  // ===========================================================================

  // The monitors reach into the design. They sample at each clk edge before
  // its updates, so they see the cycle that the edge ends. A read strobe in
  // cycle k belongs to the read at the edge that ended cycle k - 1.
  localparam int CONTEXTS = 24;

  logic [3:0][2:0][1:0] strobe;
  logic [3:0][2:0][1:0] ce;
  logic [3:0][2:0]      we;
  logic [3:0][2:0][7:0] addr;
  logic [3:0]           pad_bus;
  logic [3:0][7:0]      bus_addr;
  logic [CONTEXTS-1:0][3:0] took_high;

  assign strobe[0]   = dut.g_bank[0].u_bank.read_strobe_q;
  assign strobe[1]   = dut.g_bank[1].u_bank.read_strobe_q;
  assign strobe[2]   = dut.g_bank[2].u_bank.read_strobe_q;
  assign strobe[3]   = dut.g_bank[3].u_bank.read_strobe_q;
  assign ce[0]       = dut.g_bank[0].u_bank.ram_ce;
  assign ce[1]       = dut.g_bank[1].u_bank.ram_ce;
  assign ce[2]       = dut.g_bank[2].u_bank.ram_ce;
  assign ce[3]       = dut.g_bank[3].u_bank.ram_ce;
  assign we[0]       = dut.g_bank[0].u_bank.ram_we;
  assign we[1]       = dut.g_bank[1].u_bank.ram_we;
  assign we[2]       = dut.g_bank[2].u_bank.ram_we;
  assign we[3]       = dut.g_bank[3].u_bank.ram_we;
  assign addr[0]     = dut.g_bank[0].u_bank.ram_addr;
  assign addr[1]     = dut.g_bank[1].u_bank.ram_addr;
  assign addr[2]     = dut.g_bank[2].u_bank.ram_addr;
  assign addr[3]     = dut.g_bank[3].u_bank.ram_addr;
  assign pad_bus[0]  = dut.g_bank[0].u_bank.read_pad_q && dut.g_bank[0].u_bank.ret_valid_q;
  assign pad_bus[1]  = dut.g_bank[1].u_bank.read_pad_q && dut.g_bank[1].u_bank.ret_valid_q;
  assign pad_bus[2]  = dut.g_bank[2].u_bank.read_pad_q && dut.g_bank[2].u_bank.ret_valid_q;
  assign pad_bus[3]  = dut.g_bank[3].u_bank.read_pad_q && dut.g_bank[3].u_bank.ret_valid_q;
  assign bus_addr[0] = dut.g_bank[0].u_bank.ret_addr_q;
  assign bus_addr[1] = dut.g_bank[1].u_bank.ret_addr_q;
  assign bus_addr[2] = dut.g_bank[2].u_bank.ret_addr_q;
  assign bus_addr[3] = dut.g_bank[3].u_bank.ret_addr_q;

  // contexts that take the high half from the bus, by bank
  for (genvar c = 0; c < CONTEXTS; c++) begin : g_watch
    for (genvar b = 0; b < 4; b++) begin : g_bank_watch
      assign took_high[c][b] = dut.g_ctx[c].u_ctx.arrived && dut.g_ctx[c].u_ctx.select_q[2 * b + 1];
    end
  end

  logic [1:0] search_set_now;
  logic       rotate_now;
  logic       token_push;
  logic       search_event_now;
  logic       sort_event_now;

  assign search_set_now   = dut.u_radix_sort.search_set_q;
  assign rotate_now       = dut.rotate;
  assign token_push       = dut.u_retire.end_q && dut.u_retire.rec_ready;
  assign search_event_now = dut.search_parity_event;
  assign sort_event_now   = dut.sort_parity_event;

  logic [1:0] search_set_before = 2'd0;
  longint     last_search_strobe = -100;
  longint     last_any_strobe    = -100;
  longint     last_rotate        = -100;
  longint     min_token_gap      = 1_000_000;
  longint     min_rotate_gap     = 1_000_000;
  int         search_reads_after_token = 0;
  int         sort_reads_after_token   = 0;
  int         events_near_rotate = 0;
  int         rotations          = 0;
  int         tokens             = 0;
  int         pad_shares         = 0;
  bit         searching          = 1'b0;

  longint     last_read_edge     = -1;
  int         last_read_bank     = 0;
  int         last_read_set      = 0;
  int         last_read_half     = 0;
  int         last_read_address  = 0;

  longint last_read_edge_of_first = -1;
  int     bank_of_first;
  int     set_of_first;
  int     half_of_first;
  int     address_of_first;

  // first pad claim of tile 0 whose high half a context took from the bus
  tile_t  share_tile;
  longint share_edge    = -1;
  int     share_bank    = 0;
  int     share_set     = 0;
  int     share_address = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int b = 0; b < 4; b++) begin
        for (int s = 0; s < 3; s++)
          for (int h = 0; h < 2; h++) begin
            if (strobe[b][s][h] === 1'b1) begin
              last_any_strobe = cycle;
              if (s == search_set_before) begin
                last_search_strobe = cycle;
                if (!searching)
                  search_reads_after_token++;
              end else if (!searching) begin
                sort_reads_after_token++;
              end
            end
            if (ce[b][s][h] === 1'b1 && we[b][s] === 1'b0 && s == search_set_now) begin
              last_read_edge    = cycle;
              last_read_bank    = b;
              last_read_set     = s;
              last_read_half    = h;
              last_read_address = addr[b][s];
            end
          end
        if (pad_bus[b] === 1'b1) begin
          for (int c = 0; c < CONTEXTS; c++)
            if (took_high[c][b] === 1'b1) begin
              pad_shares++;
              if (inject_edge >= 0 && cycle == inject_edge + 1 && share_tile != null)
                share_tile.must_mark = 1'b1;
              note($sformatf("context %0d takes the high half of the pad claim's word %0d of bank %0d from the bus",
                             c, bus_addr[b], b));
              if (share_edge < 0 && tokens == 0) begin
                share_edge    = cycle - 1;
                share_bank    = b;
                share_set     = search_set_now;
                share_address = bus_addr[b];
              end
            end
        end
      end
      if ((search_event_now === 1'b1 || sort_event_now === 1'b1)
          && (cycle - last_rotate == 1 || cycle - last_rotate == 2))
        events_near_rotate++;
      if (rotate_now === 1'b1) begin
        rotations++;
        searching = 1'b1;
        last_rotate = cycle;
        if (cycle - last_any_strobe < min_rotate_gap)
          min_rotate_gap = cycle - last_any_strobe;
      end
      if (token_push === 1'b1) begin
        tokens++;
        searching = 1'b0;
        if (tokens == 1) begin
          last_read_edge_of_first = last_read_edge;
          bank_of_first           = last_read_bank;
          set_of_first            = last_read_set;
          half_of_first           = last_read_half;
          address_of_first        = last_read_address;
        end
        if (cycle - last_search_strobe < min_token_gap)
          min_token_gap = cycle - last_search_strobe;
      end
    end
    search_set_before = search_set_now;
  end

  // With +as_written the window of the fault bench's assertion in section
  // 19.5 takes every SRAM, as worded there, and not only the searched set.
  task automatic report_margins();
    note($sformatf("MARGIN rotations %0d, end tokens %0d", rotations, tokens));
    note($sformatf("MARGIN smallest gap from a searched-set read strobe to the end token's push: %0d cycles (the mark needs 2)",
                   min_token_gap));
    note($sformatf("MARGIN smallest gap from any read strobe to a rotation: %0d cycles", min_rotate_gap));
    note($sformatf("MARGIN events one or two cycles after a rotation: %0d", events_near_rotate));
    note($sformatf("MARGIN read strobes between an end token and the next rotation: searched set %0d, sort sets %0d",
                   search_reads_after_token, sort_reads_after_token));
    if (min_token_gap < 2)
      fail("a searched-set read came too late for its check to reach the end token");
    if (min_rotate_gap < 3 || events_near_rotate != 0)
      fail("a read's check could reach a window after the rotation that moved it");
    if (search_reads_after_token != 0)
      fail("the searched set was read between an end token and the next rotation");
    if ($test$plusargs("as_written") && sort_reads_after_token != 0)
      fail($sformatf("%0d SRAM reads between an end token and the next rotation, which section 19.5's assertion forbids",
                     sort_reads_after_token));
  endtask

  task automatic read_counts(output bit [31:0] tiles, output bit [31:0] records);
    #80;
    read_core(ADDR_TILES, tiles);
    read_core(ADDR_RECORDS, records);
  endtask

  function automatic tile_t box_tile(string name, int count, int x0, int y0, int z0, int size);
    int xs[$];
    int ys[$];
    int zs[$];
    bit taken[bit [19:0]];
    while (xs.size() < count) begin
      int x = x0 + rand_range(0, size - 1);
      int y = y0 + rand_range(0, size - 1);
      int z = z0 + rand_range(0, size - 1);
      if (!taken.exists(morton(x, y, z))) begin
        taken[morton(x, y, z)] = 1'b1;
        xs.push_back(x);
        ys.push_back(y);
        zs.push_back(z);
      end
    end
    return tile_of(name, xs, ys, zs);
  endfunction

  function automatic tile_t one_voxel(string name);
    int xs[$];
    int ys[$];
    int zs[$];
    xs = '{40};
    ys = '{50};
    zs = '{20};
    return tile_of(name, xs, ys, zs);
  endfunction

  // ===========================================================================
  // lost_tile: a tile whose only record is lost to a detected error
  // ===========================================================================

  // Tile 1 has one voxel, whose valid flag flips in its set while tile 0's
  // search is held behind the sink. The packet must be the lost-tile beat,
  // counted by TILES and not by RECORDS, and tile 2 must not be marked.
  task automatic run_lost_tile();
    tile_t     first;
    tile_t     single;
    tile_t     after;
    bit        flag;
    bit [31:0] tiles;
    bit [31:0] records;
    start();
    first  = random_tile("256 voxels", 256, 16, 16, 8);
    single = one_voxel("one voxel, valid flag flipped");
    after  = random_tile("64 voxels", 64, 8, 8, 8);
    single.exact     = 1'b0;
    single.must_mark = 1'b1;
    sink_hold = 1'b1;
    send_tile(first);
    send_tile(single);
    wait_closed(single);
    wait_cycles(4000);
    if (first.done)
      fail("bench: tile 0 ended before tile 1 was sorted");
    flip_bit(0, set_of(single), 0, 0, 31, 1'b0);
    sink_hold = 1'b0;
    wait_done(single);
    send_tile(after);
    wait_done(after);
    parity_flag(flag);
    read_counts(tiles, records);
    note($sformatf("parity flag %0d, TILES %0d, RECORDS %0d, the bench counted %0d tiles and %0d records", flag,
                   tiles, records, tiles_seen, records_seen));
    if (!flag)
      fail("the flip was not detected");
    if (!single.lost_beat)
      fail("tile 1 did not leave as the lost-tile beat");
    if (tiles != 32'(tiles_seen) || records != 32'(records_seen))
      fail("TILES or RECORDS differ from the beats transferred");
  endtask

  // ===========================================================================
  // pad_read: padding entry 255 of a 255-voxel tile, read by the claim alone
  // ===========================================================================

  task automatic run_pad_read();
    tile_t first;
    tile_t odd;
    tile_t after;
    bit    flag;
    start();
    first = random_tile("256 voxels", 256, 16, 16, 8);
    odd   = random_tile("255 voxels, padding entry 255 flipped", 255, 16, 16, 8);
    after = random_tile("64 voxels", 64, 8, 8, 8);
    sink_hold = 1'b1;
    send_tile(first);
    send_tile(odd);
    wait_closed(odd);
    wait_cycles(4000);
    flip_bit(0, set_of(odd), 127, 1, 33, 1'b0);
    sink_hold = 1'b0;
    wait_done(odd);
    send_tile(after);
    wait_done(after);
    parity_flag(flag);
    note($sformatf("parity flag %0d, entry 255 of set %0d read %0d times while flipped", flag, set_of(odd),
                   sram_fault_pkg::word_reads[0]));
    if (!flag)
      fail("the flip was not detected");
  endtask

  // ===========================================================================
  // pad_search: the padding entry beside an odd tile's last voxel, which
  // search steps read too
  // ===========================================================================

  // Tile 1 has one voxel. Entry 1, the high half of word 0, is padding, and
  // step 1 of every probe reads it. Its key parity bit flips, which changes
  // no record, but a search step read it, so the tile must be marked. With
  // +wide the tile has 101 voxels. With +corner the voxel is beside the far
  // corner and the entry's valid flag flips, so the far-corner probe hits the
  // padding entry and a record that the tile does not hold leaves.
  task automatic run_pad_search();
    tile_t first;
    tile_t odd;
    tile_t after;
    bit    flag;
    start();
    first = random_tile("256 voxels", 256, 16, 16, 8);
    if ($test$plusargs("wide")) begin
      odd = random_tile("101 voxels, padding entry 101 flipped", 101, 8, 8, 8);
    end else if ($test$plusargs("corner")) begin
      int xs[$];
      int ys[$];
      int zs[$];
      xs = '{126};
      ys = '{127};
      zs = '{63};
      odd = tile_of("one voxel beside the far corner, valid flag of padding entry 1 flipped", xs, ys, zs);
    end else begin
      odd = one_voxel("one voxel, padding entry 1 flipped");
    end
    odd.must_mark = 1'b1;
    odd.exact     = !$test$plusargs("corner");
    after = random_tile("64 voxels", 64, 8, 8, 8);
    sink_hold = 1'b1;
    send_tile(first);
    send_tile(odd);
    wait_closed(odd);
    wait_cycles(4000);
    flip_bit(0, set_of(odd), odd.count / 2, 1, $test$plusargs("corner") ? 31 : 32, 1'b0);
    sink_hold = 1'b0;
    wait_done(odd);
    send_tile(after);
    wait_done(after);
    parity_flag(flag);
    note($sformatf("parity flag %0d, padding entry %0d of set %0d read %0d times while flipped", flag, odd.count,
                   set_of(odd), sram_fault_pkg::word_reads[0]));
    if (!flag)
      fail("the flip was not detected");
  endtask

  // ===========================================================================
  // pad_share: a search step that takes its entry from the pad claim's read
  // ===========================================================================

  // Tile 0 has 191 voxels with y of 64 or more, so every key has bit 19 set.
  // Every probe whose key is above the 128th entry's reads entry 191, the
  // padding beside the last voxel, at step 6. Without +inject_edge the run
  // names the first pad claim whose high half a context takes from the bus.
  // With it, key bit 19 of entry 191 flips for that read alone, so the
  // context reads a key below its own, and its lower bound moves past every
  // voxel.
  task automatic run_pad_share();
    tile_t first;
    tile_t second;
    bit    flag;
    start();
    first  = box_tile("191 voxels, y 64 and over", 191, 40, 80, 20, 8);
    second = random_tile("64 voxels", 64, 8, 8, 8);
    share_tile = first;
    send_tile(first);
    send_tile(second);
    if (inject_edge >= 0) begin
      int bank;
      int set;
      int address;
      void'($value$plusargs("inject_bank=%d", bank));
      void'($value$plusargs("inject_set=%d", set));
      void'($value$plusargs("inject_address=%d", address));
      while (cycle != inject_edge)
        @(negedge clk);
      if (ce[bank][set] !== 2'b11 || addr[bank][set] !== 8'(address))
        fail("bench: the claim to inject into is not there; the run differs from the reporting run");
      sram_fault_pkg::request_slot    = 0;
      sram_fault_pkg::request_bank    = bank;
      sram_fault_pkg::request_set     = set;
      sram_fault_pkg::request_half    = 1;
      sram_fault_pkg::request_address = address;
      sram_fault_pkg::request_bit     = 19;
      sram_fault_pkg::request_heal    = 1'b1;
      sram_fault_pkg::request_written = 1'b0;
      -> sram_fault_pkg::flip;
      #0.01;
      note($sformatf("flipped bank %0d set %0d high half address %0d key bit 19 for the claim at edge %0d", bank,
                     set, address, inject_edge));
    end
    wait_done(first);
    note($sformatf("PAD_SHARE +inject_edge=%0d +inject_bank=%0d +inject_set=%0d +inject_address=%0d",
                   share_edge, share_bank, share_set, share_address));
    note($sformatf("pad claims shared by a context: %0d; tile 0 %s", pad_shares,
                   first.must_mark ? "must be marked, since a search step took the failing read"
                                   : "must not be marked"));
    wait_done(second);
    parity_flag(flag);
    note($sformatf("parity flag %0d, reads of the flipped word %0d", flag, sram_fault_pkg::word_reads[0]));
    if (inject_edge >= 0 && (!flag || sram_fault_pkg::word_reads[0] != 1))
      fail("bench: the injected read was not detected once");
  endtask

  // ===========================================================================
  // other_tile: errors in reads of the other tile in flight
  // ===========================================================================

  // Tile 0's search reads a flipped word while tile 1 (2,048 voxels) is
  // loaded and sorted. Then tile 3's pass 0 reads a flipped word while tile
  // 2's search waits behind the held sink. Only tiles 0 and 3 are marked.
  task automatic run_other_tile();
    tile_t list[4];
    start();
    list[0] = random_tile("256 voxels, search read flipped", 256, 16, 16, 8);
    list[1] = random_tile("2048 voxels sorted meanwhile", 2048, 16, 16, 16);
    list[2] = random_tile("256 voxels searched meanwhile", 256, 16, 16, 8);
    list[3] = random_tile("64 voxels, sort read flipped", 64, 8, 8, 8);
    list[0].exact     = 1'b0;
    list[0].must_mark = 1'b1;
    list[3].exact     = 1'b0;
    list[3].must_mark = 1'b1;
    send_tile(list[0]);
    send_tile(list[1]);
    while (rotations < 1)
      @(negedge clk);
    wait_cycles(100);
    flip_bit(0, set_of(list[0]), 100, 1, 22, 1'b1);
    while (sram_fault_pkg::word_reads[0] == 0)
      @(negedge clk);
    note($sformatf("tile 0's word 100 read with the flip; tile 1 closed %0d", list[1].closed));
    wait_done(list[1]);
    sink_hold = 1'b1;
    send_tile(list[2]);
    while (rotations < 3)
      @(negedge clk);
    send_tile(list[3]);
    wait_closed(list[3]);
    wait_cycles(2);
    flip_bit(1, set_of(list[3]), 1, 0, 25, 1'b1);
    wait_cycles(2000);
    if (list[2].done)
      fail("bench: tile 2 ended before tile 3's sort read");
    sink_hold = 1'b0;
    wait_done(list[3]);
  endtask

  // ===========================================================================
  // last_read: a flip that only the tile's last searched-set read sees
  // ===========================================================================

  task automatic run_last_read();
    tile_t first;
    tile_t second;
    bit    flag;
    int    bank;
    int    set;
    int    half;
    int    address;
    start();
    if ($test$plusargs("single"))
      first = one_voxel("one voxel");
    else
      first = random_tile("256 voxels", 256, 16, 16, 8);
    second = random_tile("64 voxels", 64, 8, 8, 8);
    send_tile(first);
    send_tile(second);
    if (inject_edge >= 0) begin
      void'($value$plusargs("inject_bank=%d", bank));
      void'($value$plusargs("inject_set=%d", set));
      void'($value$plusargs("inject_half=%d", half));
      void'($value$plusargs("inject_address=%d", address));
      first.must_mark = 1'b1;
      first.exact     = 1'b0;
      while (cycle != inject_edge)
        @(negedge clk);
      if (ce[bank][set][half] !== 1'b1 || addr[bank][set] !== 8'(address))
        fail("bench: the read to inject into is not there; the run differs from the reporting run");
      sram_fault_pkg::request_slot    = 0;
      sram_fault_pkg::request_bank    = bank;
      sram_fault_pkg::request_set     = set;
      sram_fault_pkg::request_half    = half;
      sram_fault_pkg::request_address = address;
      sram_fault_pkg::request_bit     = 33;
      sram_fault_pkg::request_heal    = 1'b1;
      sram_fault_pkg::request_written = 1'b0;
      -> sram_fault_pkg::flip;
      #0.01;
      note($sformatf("flipped bank %0d set %0d half %0d address %0d bit 33 for the read at edge %0d", bank, set,
                     half, address, inject_edge));
    end
    wait_done(first);
    note($sformatf("LAST_READ +inject_edge=%0d +inject_bank=%0d +inject_set=%0d +inject_half=%0d +inject_address=%0d",
                   last_read_edge_of_first, bank_of_first, set_of_first, half_of_first, address_of_first));
    wait_done(second);
    parity_flag(flag);
    note($sformatf("parity flag %0d, reads of the flipped word %0d", flag, sram_fault_pkg::word_reads[0]));
    if (inject_edge >= 0 && (!flag || sram_fault_pkg::word_reads[0] != 1))
      fail("bench: the injected read was not detected once");
    if (inject_edge >= 0 && last_read_edge_of_first != inject_edge)
      fail($sformatf("bench: the last read of tile 0 came at edge %0d, after the injected one", last_read_edge_of_first));
  endtask

  // ===========================================================================
  // margins: fault-free traffic of every size under back-pressure
  // ===========================================================================

  task automatic run_margins();
    tile_t list[$];
    bit    flag;
    start();
    list.push_back(empty_tile("empty"));
    list.push_back(one_voxel("one voxel"));
    list.push_back(random_tile("2048 voxels", 2048, 16, 16, 16));
    list.push_back(empty_tile("empty"));
    list.push_back(random_tile("3 voxels", 3, 4, 4, 4));
    list.push_back(random_tile("2049 voxels", 2049, 16, 16, 16));
    list.push_back(random_tile("255 voxels", 255, 16, 16, 8));
    list.push_back(empty_tile("empty"));
    list.push_back(empty_tile("empty"));
    list.push_back(random_tile("256 voxels", 256, 16, 16, 8));
    list.push_back(random_tile("2047 voxels", 2047, 16, 16, 16));
    list.push_back(random_tile("1 voxel", 1, 2, 2, 2));
    list.push_back(box_tile("191 voxels", 191, 40, 80, 20, 8));
    for (int i = 0; i < 4; i++)
      list.push_back(random_tile("256 voxels", 256, 16, 16, 8));
    stall_ratio = 30;
    foreach (list[i])
      send_tile(list[i]);
    wait_done(list[list.size() - 1]);
    stall_ratio = 0;
    parity_flag(flag);
    if (flag)
      fail("parity flag set in a fault-free run");
    note($sformatf("pad claims shared by a context: %0d", pad_shares));
    report_margins();
  endtask

  // ===========================================================================
  // reset: a core reset in the packet of a marked tile
  // ===========================================================================

  task automatic run_reset();
    tile_t marked;
    tile_t after[2];
    start();
    marked = random_tile("256 voxels, search read flipped", 256, 16, 16, 8);
    marked.exact = 1'b0;
    send_tile(marked);
    wait_searched(marked);
    wait_cycles(200);
    flip_bit(0, set_of(marked), 100, 1, 22, 1'b1);
    while (sram_fault_pkg::word_reads[0] == 0)
      @(negedge clk);
    sink_hold = 1'b1;
    wait_cycles(200);
    core_reset(3);
    sink_hold = 1'b0;
    foreach (after[i]) begin
      after[i] = random_tile("256 voxels after the core reset", 256, 16, 16, 8);
      send_tile(after[i]);
    end
    wait_done(after[1]);
  endtask

  // ===========================================================================
  // Run
  // ===========================================================================

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("inject_edge=%d", inject_edge));
    rng_state = rng_state ^ 64'(seed);
    repeat (4)
      void'(rand32());
    note($sformatf("run %s, seed %0d", test_name, seed));
    case (test_name)
      "lost_tile":  run_lost_tile();
      "pad_read":   run_pad_read();
      "pad_search": run_pad_search();
      "pad_share":  run_pad_share();
      "other_tile": run_other_tile();
      "last_read":  run_last_read();
      "margins":    run_margins();
      "reset":      run_reset();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
