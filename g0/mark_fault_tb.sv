// =============================================================================
// mark_fault_tb.sv  Stored-bit faults and the exact tile error mark of G0
// =============================================================================

// -----------------------------------------------------------------------------
// Observers bound into the design
// -----------------------------------------------------------------------------

// An observer raises a flag at a rising edge, and the bench takes the flags
// at the falling edge after it, so that no counter is read across the gated
// clocks of the SRAMs.
package g0_watch_pkg;

  int       sram_watchers   = 0;
  int       retire_watchers = 0;

  // reads at the last edge, by bank, set and half
  bit       read_now  [4][3][2];
  bit [7:0] read_addr [4][3][2];

  // an end token entering the record buffer, and the rotation strobe
  bit       token_now  = 1'b0;
  bit       rotate_now = 1'b0;

endpackage

// One in each SRAM model, in the RTL and in a flat netlist alike
module g0_sram_watch (
  input logic       clk,
  input logic       ce_in,
  input logic       we_in,
  input logic [7:0] addr_in
);

  timeunit 1ns;
  timeprecision 1ps;

  int bank = -1;
  int set  = -1;
  int half = -1;

  // The path ends in g_bank[b].u_bank.u_set<s>.u_low or .u_high and this
  // instance. A netlist gives the SRAM's path as one escaped identifier, so
  // backslashes and spaces are dropped and dots and slashes separate parts.
  function automatic void find_place(string path);
    string parts[$];
    string part;
    int    count;
    part = "";
    for (int i = 0; i <= path.len(); i++) begin
      if (i == path.len() || path[i] == "." || path[i] == "/") begin
        parts.push_back(part);
        part = "";
      end else if (path[i] != "\\" && path[i] != " ") begin
        part = {part, path.substr(i, i)};
      end
    end
    count = parts.size();
    if (count < 5 || parts[count - 4] != "u_bank")
      return;
    if (parts[count - 5].len() != 9 || parts[count - 5].substr(0, 6) != "g_bank[" || parts[count - 5][8] != "]")
      return;
    if (parts[count - 3].len() != 6 || parts[count - 3].substr(0, 4) != "u_set")
      return;
    if (parts[count - 2] == "u_low")
      half = 0;
    else if (parts[count - 2] == "u_high")
      half = 1;
    else
      return;
    bank = parts[count - 5][7] - "0";
    set  = parts[count - 3][5] - "0";
    if (bank < 0 || bank > 3 || set < 0 || set > 2) begin
      half = -1;
      return;
    end
    g0_watch_pkg::sram_watchers++;
  endfunction

  initial
    find_place($sformatf("%m"));

  always @(posedge clk) begin
    if (half >= 0 && ce_in === 1'b1 && we_in === 1'b0) begin
      g0_watch_pkg::read_now[bank][set][half]  = 1'b1;
      g0_watch_pkg::read_addr[bank][set][half] = addr_in;
    end
  end

endmodule

// In the retire stage, which only the RTL keeps as a module of its own
module g0_retire_watch (
  input logic clk,
  input logic rotate,
  input logic rec_valid,
  input logic rec_end,
  input logic rec_ready
);

  timeunit 1ns;
  timeprecision 1ps;

  initial
    g0_watch_pkg::retire_watchers++;

  always @(posedge clk) begin
    if (rec_valid === 1'b1 && rec_end === 1'b1 && rec_ready === 1'b1)
      g0_watch_pkg::token_now = 1'b1;
    if (rotate === 1'b1)
      g0_watch_pkg::rotate_now = 1'b1;
  end

endmodule

bind fakeram7_256x34 g0_sram_watch u_g0_watch (
  .clk     (clk),
  .ce_in   (ce_in),
  .we_in   (we_in),
  .addr_in (addr_in)
);

bind search_retire g0_retire_watch u_g0_watch (
  .clk       (clk),
  .rotate    (rotate),
  .rec_valid (rec_valid),
  .rec_end   (rec_end),
  .rec_ready (rec_ready)
);

// -----------------------------------------------------------------------------
// Bench
// -----------------------------------------------------------------------------

module g0_mark_fault_tb;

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
  logic [3:0]  ring_id        = 4'h9;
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
  localparam longint CYCLE_LIMIT = 300_000;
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

  // Edges are numbered by the cycle counter as it reads at a rising edge.
  class tile_t;
    string     name       = "";
    int        number;
    int        count;
    bit [30:0] slots[$];
    bit [19:0] sorted_keys[$];
    int        expected[bit [26:0]];
    bit        exact      = 1'b1;
    bit        closed     = 1'b0;
    bit        done       = 1'b0;
    int        records    = 0;
    int        progress   = -1;
    longint    closed_at  = 0;
    longint    done_at    = -1;
    longint    rotated_at = -1;
    longint    ended_at   = -1;
    longint    read_edge  = -1;
    longint    started_at = -1;
    bit        marked     = 1'b0;
    bit        lost       = 1'b0;
    bit        must_lose  = 1'b0;
    int        flight_search = 0;
    int        flight_sort   = 0;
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

  // Voxels at distinct random places in a box that stays off the far faces.
  // Each voxel's row is its rank in key order, so a record's out_row tells
  // how far the search has come.
  // With beside_corner set, one voxel stands at (126, 127, 63), so that one
  // probe seeks the empty far corner, whose key the padding entries carry.
  function automatic tile_t make_tile(string name, int count, int size_x, int size_y, int size_z,
                                      bit beside_corner = 1'b0);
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
    tile.name  = name;
    tile.count = count;
    x0 = rand_range(2, 125 - size_x);
    y0 = rand_range(2, 125 - size_y);
    z0 = rand_range(2, 61 - size_z);
    if (beside_corner) begin
      key        = morton(126, 127, 63);
      voxel[key] = {11'd0, 6'd63, 7'd127, 7'd126};
      keys.push_back(key);
    end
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
    return tile;
  endfunction

  // The same voxels in the same order, for a run that repeats a tile
  function automatic tile_t copy_tile(tile_t source, string name);
    tile_t tile;
    tile = new;
    tile.name        = name;
    tile.count       = source.count;
    tile.slots       = source.slots;
    tile.sorted_keys = source.sorted_keys;
    tile.expected    = source.expected;
    return tile;
  endfunction

  function automatic string tile_name(tile_t tile);
    return $sformatf("tile %0d (%s)", tile.number, tile.name);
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
  tile_t tile_list[$];

  // A tile's number counts the tiles since the last core reset. Tile n is
  // loaded into set (n + 1) mod 3 and searched there. An empty tile is one
  // beat with tlast and no slot.
  task automatic send_tile(tile_t tile);
    beat_t next;
    tile.number = tile_number++;
    tile_list.push_back(tile);
    next.tile = tile;
    if (tile.slots.size() == 0) begin
      next.data = 64'd0;
      next.keep = 8'h00;
      next.last = 1'b1;
      beats.push_back(next);
    end
    for (int i = 0; i < tile.slots.size(); i += 2) begin
      next.data = {1'b0, (i + 1 < tile.slots.size()) ? tile.slots[i + 1] : 31'd0, 1'b0, tile.slots[i]};
      next.keep = (i + 1 < tile.slots.size()) ? 8'hFF : 8'h0F;
      next.last = i + 2 >= tile.slots.size();
      beats.push_back(next);
    end
  endtask

  function automatic int set_of(tile_t tile);
    return (tile.number + 1) % 3;
  endfunction

  function automatic int other_set_of(tile_t tile);
    return (tile.number + 2) % 3;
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

  tile_t  closing_tile = null;
  longint closing_edge = -1;
  int     closings     = 0;

  always @(posedge clk) begin
    if (rst_n && s_vox_tvalid && s_vox_tready) begin
      beat_on = 1'b0;
      if (beat.tile.started_at < 0)
        beat.tile.started_at = cycle;
      if (beat.last) begin
        closing_tile        = beat.tile;
        closing_edge        = cycle;
        closings++;
        beat.tile.closed    = 1'b1;
        beat.tile.closed_at = cycle;
        tiles_open.push_back(beat.tile);
      end
    end
  end

  // ===========================================================================
  // Rotations, end tokens and reads of the searched set
  // ===========================================================================

  // With the retire stage's observer in place, as in the RTL, the bench
  // knows every rotation and end token. A flat netlist keeps no such module,
  // and the bench then leaves out the checks of the reads near end tokens
  // and rotations and the check of each fault read's tile by the set roles.
  bit     exact          = 1'b0;
  int     rotations      = 0;
  int     tokens         = 0;
  int     packets        = 0;
  int     tokens_waiting = 0;
  int     most_waiting   = 0;

  // The last read of each set: its edge, the bank with the lowest number
  // read then, the halves of that bank and its address. The searched set is
  // the rotation count modulo 3.
  longint   set_read_edge  [3] = '{default: -1};
  int       set_read_bank  [3];
  bit [1:0] set_read_halves[3];
  bit [7:0] set_read_addr  [3];

  // No SRAM of the searched set may be read from two cycles before an end
  // token enters the record buffer until the next rotation, and no SRAM at
  // all at the rotation's edge or the two edges before it.
  bit     window_closed     = 1'b0;
  bit     read_before1      = 1'b0;
  bit     read_before2      = 1'b0;
  bit     any_before1       = 1'b0;
  bit     any_before2       = 1'b0;
  longint last_any_read     = -1;
  int     tokens_judged     = 0;
  int     rotations_judged  = 0;
  longint least_gap         = -1;
  longint least_rotate_gap  = -1;
  int     window_failures   = 0;

  function automatic void window_failure(string message);
    window_failures++;
    if (window_failures <= 3)
      fail(message);
  endfunction

  typedef struct {
    longint read_edge;
    longint event_edge;
    int     owner;
    bit     searched;
    int     slot;
    int     set;
    int     half;
    int     word;
    int     bit_index;
    string  reader;
    bit     pad;
  } fault_read_t;

  fault_read_t fault_reads[$];

  function automatic void clear_watch();
    for (int b = 0; b < 4; b++)
      for (int s = 0; s < 3; s++)
        for (int h = 0; h < 2; h++)
          g0_watch_pkg::read_now[b][s][h] = 1'b0;
    g0_watch_pkg::token_now  = 1'b0;
    g0_watch_pkg::rotate_now = 1'b0;
  endfunction

  // Edge P is the rising edge just before this falling edge.
  always @(negedge clk) begin
    if (!rst_n) begin
      clear_watch();
      window_closed = 1'b0;
      read_before1  = 1'b0;
      read_before2  = 1'b0;
      any_before1   = 1'b0;
      any_before2   = 1'b0;
      last_any_read = -1;
    end else begin
      longint edge_index;
      int     searched_set;
      bit     searched_read;
      bit     any_read;
      tile_t  tile;
      edge_index    = cycle - 1;
      searched_set  = rotations % 3;
      searched_read = 1'b0;
      any_read      = 1'b0;

      // reads at edge P
      for (int s = 0; s < 3; s++) begin
        for (int b = 0; b < 4; b++) begin
          for (int h = 0; h < 2; h++) begin
            if (g0_watch_pkg::read_now[b][s][h]) begin
              if (set_read_edge[s] != edge_index) begin
                set_read_edge[s]   = edge_index;
                set_read_bank[s]   = b;
                set_read_halves[s] = 2'b00;
                set_read_addr[s]   = g0_watch_pkg::read_addr[b][s][h];
              end
              if (set_read_bank[s] == b)
                set_read_halves[s][h] = 1'b1;
              if (s == searched_set)
                searched_read = 1'b1;
              any_read = 1'b1;
            end
          end
        end
      end
      take_fault_reads(edge_index, searched_set);
      watch_last_claim(edge_index);
      if (any_read)
        last_any_read = edge_index;

      // the window of each end token, and the reads before each rotation
      if (exact) begin
        if (searched_read && rotations > 0 && rotations <= tile_list.size())
          tile_list[rotations - 1].read_edge = edge_index;
        if (window_closed && searched_read)
          window_failure($sformatf("searched set %0d is read at edge %0d, after the end token and before the rotation",
                                   searched_set, edge_index));
        if (g0_watch_pkg::token_now) begin
          if (searched_read || read_before1 || read_before2)
            window_failure($sformatf("searched set %0d is read within two cycles before the end token at edge %0d",
                                     searched_set, edge_index));
          window_closed = 1'b1;
          tokens_judged++;
          if (tokens < tile_list.size()) begin
            tile          = tile_list[tokens];
            tile.ended_at = edge_index;
            if (tile.read_edge > tile.rotated_at && (least_gap < 0 || edge_index - tile.read_edge < least_gap))
              least_gap = edge_index - tile.read_edge;
          end else begin
            fail($sformatf("end token %0d with only %0d tiles sent", tokens, tile_list.size()));
          end
          tokens++;
          tokens_waiting = tokens - packets;
          if (tokens_waiting > most_waiting)
            most_waiting = tokens_waiting;
        end
        if (g0_watch_pkg::rotate_now) begin
          if (any_read || any_before1 || any_before2)
            window_failure($sformatf("an SRAM is read at edge %0d, within two edges before the rotation at edge %0d",
                                     last_any_read, edge_index));
          rotations_judged++;
          if (last_any_read >= 0 && (least_rotate_gap < 0 || edge_index - last_any_read < least_rotate_gap))
            least_rotate_gap = edge_index - last_any_read;
          window_closed = 1'b0;
          if (rotations < tile_list.size())
            tile_list[rotations].rotated_at = edge_index;
          else
            fail($sformatf("rotation %0d with only %0d tiles sent", rotations, tile_list.size()));
          rotations++;
        end
        read_before2 = read_before1;
        read_before1 = searched_read;
        any_before2  = any_before1;
        any_before1  = any_read;
      end
      clear_watch();
    end
  end

  // The first step read of a high half in another bank at the edge of the
  // last claim of claim_tile, an odd tile
  tile_t    claim_tile = null;
  longint   claim_edge = -1;
  int       claim_bank = -1;
  bit [7:0] claim_addr;

  function automatic void watch_last_claim(longint edge_index);
    int set;
    int word;
    int bank;
    if (claim_tile == null || claim_edge >= 0)
      return;
    set  = set_of(claim_tile);
    word = claim_tile.count / 2;
    bank = bank_of(word);
    if (!(g0_watch_pkg::read_now[bank][set][0] && g0_watch_pkg::read_now[bank][set][1]
          && g0_watch_pkg::read_addr[bank][set][1] == 8'(word >> 2)))
      return;
    for (int b = 0; b < 4; b++) begin
      if (b != bank && claim_edge < 0 && g0_watch_pkg::read_now[b][set][1] && !g0_watch_pkg::read_now[b][set][0]) begin
        claim_edge = edge_index;
        claim_bank = b;
        claim_addr = g0_watch_pkg::read_addr[b][set][1];
      end
    end
  endfunction

  // The next tile's load starts at the rotation that starts the search of
  // the tile whose tlast beat was taken last, and s_vox_tready stays 0 until
  // then. Without the rotations, the rotation cannot have come while the
  // tile before has more records to send than the record buffer, the held
  // record and the output register keep, since its end token has not left
  // the retire stage.
  function automatic bit load_barred(tile_t tile);
    tile_t previous;
    if (exact)
      return tile.rotated_at < 0;
    if (tile.number == 0 || tile.number > tile_list.size())
      return 1'b0;
    previous = tile_list[tile.number - 1];
    return previous.exact && !previous.done && previous.expected.size() > 20;
  endfunction

  always @(posedge clk) begin
    if (rst_n && closing_tile != null && cycle != closing_edge) begin
      if (!load_barred(closing_tile))
        closing_tile = null;
      else if (s_vox_tready === 1'b1)
        fail($sformatf("s_vox_tready is 1 after the tlast beat of %s, before the next tile's load can start",
                       tile_name(closing_tile)));
    end
  end

  function automatic bit search_ended(tile_t tile);
    return exact ? tile.ended_at >= 0 : tile.done;
  endfunction

  // ===========================================================================
  // Faults
  // ===========================================================================

  localparam int SLOTS = sram_fault_pkg::SLOTS;

  // Each slot keeps the tile whose read its flip is placed for, and whether
  // that is a search read or a sort read.
  int    slot_set   [SLOTS];
  int    slot_half  [SLOTS];
  int    slot_word  [SLOTS];
  int    slot_bit   [SLOTS];
  tile_t slot_owner [SLOTS];
  bit    slot_search[SLOTS];
  int    slot_reads [SLOTS] = '{default: 0};

  // bank map
  function automatic int bank_of(int word);
    bit [9:0] w = 10'(word);
    return int'(w[1:0] ^ w[3:2] ^ w[5:4] ^ w[7:6] ^ w[9:8]);
  endfunction

  function automatic int word_at(int bank, int address);
    for (int low = 0; low < 4; low++)
      if (bank_of(address * 4 + low) == bank)
        return address * 4 + low;
    return -1;
  endfunction

  // A read of a flipped bit at edge t is an event at edge t + 2. A search
  // read that returns both halves of the word is the probe generator's, and
  // its high half is padding when it is an odd tile's last word. With the
  // rotations known, the tile by the roles of the sets must be the one that
  // the flip was placed for.
  function automatic void take_fault_reads(longint edge_index, int searched_set);
    for (int slot = 0; slot < SLOTS; slot++) begin
      while (sram_fault_pkg::word_reads[slot] > slot_reads[slot]) begin
        fault_read_t read;
        int          bank;
        int          owner;
        slot_reads[slot]++;
        bank            = bank_of(slot_word[slot]);
        read.read_edge  = edge_index;
        read.event_edge = edge_index + 2;
        read.owner      = slot_owner[slot].number;
        read.searched   = slot_search[slot];
        read.slot       = slot;
        read.set        = slot_set[slot];
        read.half       = slot_half[slot];
        read.word       = slot_word[slot];
        read.bit_index  = slot_bit[slot];
        if (!g0_watch_pkg::read_now[bank][read.set][read.half])
          read.reader = "nothing seen at the SRAM";
        else if (!read.searched)
          read.reader = "sort";
        else if (g0_watch_pkg::read_now[bank][read.set][1 - read.half]
                 && g0_watch_pkg::read_addr[bank][read.set][0] == g0_watch_pkg::read_addr[bank][read.set][1])
          read.reader = "probe generator";
        else
          read.reader = "search step";
        read.pad = read.reader == "probe generator" && read.half == 1 && slot_owner[slot].count % 2 == 1
                   && read.word == slot_owner[slot].count / 2;
        if (exact) begin
          owner = read.set == searched_set ? rotations - 1 : rotations;
          if ((read.set == searched_set) != read.searched || owner != read.owner)
            fail($sformatf("bench: the fault read at edge %0d is a %s read of tile %0d by the roles of the sets, where a %s read of tile %0d was meant",
                           edge_index, read.set == searched_set ? "search" : "sort", owner,
                           read.searched ? "search" : "sort", read.owner));
        end
        fault_reads.push_back(read);
      end
    end
  endfunction

  // A bit of the key (19:0), of the row and valid flag (31:20), or a parity
  // bit (32 for the key, 33 for the row and valid flag). A key bit that a
  // sort read returns stays out of the first digit (4:0). Such a flip sends
  // the entry to another bucket than the load counted, so pass 1 reads a
  // position that no entry filled, and a four-state simulator takes that
  // never-written word as unknown from then on.
  function automatic int field_bit(int field, bit sort = 1'b0);
    case (field % 3)
      0:       return rand_range(sort ? 5 : 0, 19);
      1:       return rand_range(20, 31);
      default: return rand_range(32, 33);
    endcase
  endfunction

  function automatic string field_name(int bit_index);
    string name;
    name = bit_index < 20 ? "key" : bit_index < 32 ? "row and valid" : "parity";
    return name;
  endfunction

  function automatic string half_name(int half);
    string name;
    name = half ? "high" : "low";
    return name;
  endfunction

  function automatic string place_name(int set, int word, int half, int bit_index);
    return $sformatf("set %0d word %0d %s (bank %0d address %0d, entry %0d, bit %0d, %s)", set, word,
                     half_name(half), bank_of(word), word >> 2, 2 * word + half, bit_index, field_name(bit_index));
  endfunction

  function automatic void keep_slot(int slot, tile_t owner, bit search, int set, int word, int half, int bit_index);
    slot_set[slot]    = set;
    slot_half[slot]   = half;
    slot_word[slot]   = word;
    slot_bit[slot]    = bit_index;
    slot_owner[slot]  = owner;
    slot_search[slot] = search;
    slot_reads[slot]  = 0;
    owner.exact       = 1'b0;
  endfunction

  // The SRAM that holds the word flips the bit at once, for a search or sort
  // read of the owner tile. With heal set, the bit returns to its written
  // value after the first read that returns it, so that exactly one read
  // sees the fault.
  task automatic flip_bit(int slot, tile_t owner, bit search, int set, int word, int half, int bit_index, bit heal);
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
    keep_slot(slot, owner, search, set, word, half, bit_index);
    if (!sram_fault_pkg::flipped[slot])
      fail($sformatf("no SRAM model took the flip of %s", place_name(set, word, half, bit_index)));
    else
      note({"flipped ", place_name(set, word, half, bit_index), heal ? ", until its first read" : ""});
  endtask

  // The bit flips just after the next write of its word.
  task automatic arm_bit(int slot, tile_t owner, bit search, int set, int word, int half, int bit_index, bit heal);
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
    keep_slot(slot, owner, search, set, word, half, bit_index);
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

  // the last fault read of a slot and its reader
  task automatic expect_reader(int slot, string reader, string what);
    int last;
    wait_cycles(1);
    last = -1;
    foreach (fault_reads[i])
      if (fault_reads[i].slot == slot)
        last = i;
    if (last < 0) begin
      fail($sformatf("%s: no read of the flipped word was recorded", what));
      return;
    end
    if (fault_reads[last].reader != reader)
      fail($sformatf("%s: read at edge %0d by %s, where the %s was meant", what, fault_reads[last].read_edge,
                     fault_reads[last].reader, reader));
    else
      note($sformatf("%s: read at edge %0d by the %s, for tile %0d", what, fault_reads[last].read_edge, reader,
                     fault_reads[last].owner));
  endtask

  // ===========================================================================
  // Map sink
  // ===========================================================================

  // A tile whose own reads had a fault may carry wrong records, so only its
  // beats' format and framing are checked. Every other tile must give
  // exactly its records, a tile whose only fault is a padding read too. The
  // search's progress is the largest rank whose voxel has found itself.
  bit          sink_hold      = 1'b0;
  bit          pressure_hold  = 1'b0;
  int          ready_percent  = 100;
  longint unsigned ready_state = 64'h2545_F491_4F6C_DD1D;
  bit          held_valid     = 1'b0;
  logic [63:0] held_data;
  logic [7:0]  held_keep;
  logic        held_last;
  int          marked_count   = 0;
  int          own_marks      = 0;
  int          other_unmarked = 0;
  int          pad_reads      = 0;
  int          lost_count     = 0;

  function automatic bit ready_draw();
    ready_state = ready_state * 64'd6364136223846793005 + 64'd1442695040888963407;
    return int'(ready_state[63:32] % 100) < ready_percent;
  endfunction

  // The tlast beat of hold_tile waits at the port, so that a core reset can
  // find its mark in the output register.
  tile_t hold_tile = null;

  function automatic bit holding_tlast();
    return hold_tile != null && tiles_open.size() > 0 && tiles_open[0] == hold_tile && m_map_tvalid === 1'b1
           && m_map_tlast === 1'b1;
  endfunction

  always @(negedge clk)
    m_map_tready = !sink_hold && !pressure_hold && !holding_tlast() && (ready_percent >= 100 || ready_draw());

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

  // Records and tlast beats since the last core reset or clear, as RECORDS
  // and TILES must count them
  int sent_records = 0;
  int sent_tiles   = 0;

  localparam bit [63:0] LOST_TILE_DATA = 64'h0000_0000_8000_0000;

  function automatic void take_beat();
    tile_t     tile;
    bit [26:0] record;
    bit        record_beat;
    if (tiles_open.size() == 0) begin
      fail($sformatf("map beat %h with no tile loaded", m_map_tdata));
      return;
    end
    tile = tiles_open[0];
    if ($isunknown({m_map_tdata, m_map_tkeep, m_map_tlast})) begin
      fail($sformatf("%s: map beat %h, tkeep %h, tlast %b is unknown", tile_name(tile), m_map_tdata, m_map_tkeep,
                     m_map_tlast));
      if (m_map_tlast === 1'b1)
        close_packet(tile);
      return;
    end
    record_beat = 1'b0;
    case (m_map_tkeep)

      // null beat of a tile without a record or error
      8'h00: begin
        if (m_map_tdata != 64'd0 || !m_map_tlast || tile.records != 0)
          fail($sformatf("%s: null beat %h, tlast %b after %0d records", tile_name(tile), m_map_tdata, m_map_tlast,
                         tile.records));
        if (tile.exact && tile.expected.size() != 0)
          fail($sformatf("%s: null beat where %0d records were due", tile_name(tile), tile.expected.size()));
      end

      // lost-tile beat: byte 3 alone, with the mark
      8'h08: begin
        tile.lost = 1'b1;
        lost_count++;
        if (m_map_tdata != LOST_TILE_DATA || !m_map_tlast || tile.records != 0)
          fail($sformatf("%s: lost-tile beat %h, tlast %b after %0d records", tile_name(tile), m_map_tdata,
                         m_map_tlast, tile.records));
        if (tile.exact && tile.expected.size() != 0)
          fail($sformatf("%s: lost-tile beat where %0d records were due", tile_name(tile), tile.expected.size()));
      end

      8'h0F: begin
        record_beat = 1'b1;
        record      = m_map_tdata[26:0];
        if (m_map_tdata[63:32] != '0 || m_map_tdata[30:27] != '0 || record[4:0] > 5'd26)
          fail($sformatf("%s: malformed record beat %h, tkeep %h", tile_name(tile), m_map_tdata, m_map_tkeep));
        if (m_map_tdata[31] && !m_map_tlast)
          fail($sformatf("%s: bit 31 set on beat %0d, which has no tlast", tile_name(tile), tile.records + 1));
        tile.records++;
        sent_records++;
        if (record[4:0] == 5'd13 && record[26:16] == record[15:5] && int'(record[26:16]) < tile.count
            && int'(record[26:16]) > tile.progress)
          tile.progress = int'(record[26:16]);
        if (tile.exact) begin
          if (tile.expected.exists(record))
            tile.expected.delete(record);
          else
            fail($sformatf("%s: record %h (offset %0d, in_row %0d, out_row %0d) not due", tile_name(tile), record,
                           record[4:0], record[15:5], record[26:16]));
        end
      end

      default:
        fail($sformatf("%s: map beat %h with tkeep %h", tile_name(tile), m_map_tdata, m_map_tkeep));
    endcase
    if (m_map_tlast) begin
      if (tile.exact && tile.expected.size() != 0)
        fail($sformatf("%s: %0d records missing at tlast", tile_name(tile), tile.expected.size()));
      judge_mark(tile, m_map_tdata[31], !record_beat);
      close_packet(tile);
    end
  endfunction

  function automatic void close_packet(tile_t tile);
    sent_tiles++;
    tile.done    = 1'b1;
    tile.done_at = cycle;
    packets++;
    tokens_waiting = tokens - packets;
    void'(tiles_open.pop_front());
  endfunction

  // A tile is marked exactly when one of its own reads that its records
  // depend on failed: a sort read, a centre read or a search step read,
  // but not the padding half of an odd tile's last centre word. A tile
  // without a record leaves as the null beat, or as the lost-tile beat when
  // it is marked. The fault reads of the tiles beside it in flight are
  // counted, to show that the runs made those cases: a search read of the
  // tile before it after its own load began, and a sort read of the tile
  // after it whose event came before its own end token.
  function automatic string more(string first, int count);
    return count > 1 ? $sformatf("%s and %0d more", first, count - 1) : first;
  endfunction

  function automatic void judge_mark(tile_t tile, bit marked, bit no_record);
    string own;
    string pad;
    string beside;
    int    own_count;
    int    pad_count;
    int    beside_count;
    own          = "";
    pad          = "";
    beside       = "";
    own_count    = 0;
    pad_count    = 0;
    beside_count = 0;
    foreach (fault_reads[i]) begin
      fault_read_t read = fault_reads[i];
      string       what;
      what = $sformatf("%s read of %s at edge %0d", read.searched ? read.reader : "sort",
                       place_name(read.set, read.word, read.half, read.bit_index), read.read_edge);
      if (read.owner == tile.number) begin
        if (read.pad) begin
          if (pad_count++ == 0)
            pad = what;
        end else if (own_count++ == 0) begin
          own = what;
        end
        if (tile.ended_at >= 0 && read.event_edge >= tile.ended_at)
          fail($sformatf("%s: its own %s comes after its end token at edge %0d", tile_name(tile), what, tile.ended_at));
      end else if (read.owner == tile.number - 1 && read.searched) begin
        if (!exact || tile.started_at >= 0 && tile.started_at <= read.read_edge
                      && (tile.rotated_at < 0 || tile.rotated_at > read.read_edge)) begin
          tile.flight_search++;
          if (beside_count++ == 0)
            beside = $sformatf("tile %0d's %s, while this tile was loaded or sorted", read.owner, what);
        end
      end else if (read.owner == tile.number + 1 && !read.searched) begin
        if (!exact || tile.rotated_at >= 0 && tile.rotated_at <= read.read_edge && read.event_edge < tile.ended_at) begin
          tile.flight_sort++;
          if (beside_count++ == 0)
            beside = $sformatf("tile %0d's %s, event before this tile's end token", read.owner, what);
        end
      end
    end
    tile.marked = marked;
    if (marked)
      marked_count++;
    if (own_count > 0) begin
      if (!marked)
        fail($sformatf("%s: not marked, though its own %s failed its parity check", tile_name(tile),
                       more(own, own_count)));
      else begin
        own_marks++;
        note($sformatf("%s: marked%s for its own %s", tile_name(tile), no_record ? " on the lost-tile beat" : "",
                       more(own, own_count)));
      end
    end else if (marked) begin
      fail($sformatf("%s: marked with no fault in its own reads%s", tile_name(tile),
                     beside_count > 0 ? {", only ", more(beside, beside_count)}
                                      : pad_count > 0 ? {", only its padding ", more(pad, pad_count)} : ""));
    end
    if (pad_count > 0 && !marked) begin
      pad_reads++;
      note($sformatf("%s: not marked for its padding %s", tile_name(tile), more(pad, pad_count)));
    end
    if (beside_count > 0 && !marked) begin
      other_unmarked++;
      note($sformatf("%s: not marked for %s", tile_name(tile), more(beside, beside_count)));
    end
    if (tile.must_lose && !tile.lost)
      fail($sformatf("%s: a tile whose only record was lost to a fault must end in the lost-tile beat", tile_name(tile)));
  endfunction

  task automatic wait_closed(tile_t tile);
    while (!tile.closed)
      @(negedge clk);
  endtask

  task automatic wait_done(tile_t tile);
    while (!tile.done)
      @(negedge clk);
  endtask

  task automatic wait_progress(tile_t tile, int rank);
    while (tile.progress < rank && !tile.done)
      @(negedge clk);
    if (tile.done)
      fail($sformatf("bench: %s ended before its search reached rank %0d", tile_name(tile), rank));
  endtask

  task automatic wait_records(tile_t tile, int count);
    while (tile.records < count && !tile.done)
      @(negedge clk);
    if (tile.done)
      fail($sformatf("bench: %s ended before %0d of its records were sent", tile_name(tile), count));
  endtask

  task automatic expect_mark(tile_t tile, bit marked, string why);
    wait_done(tile);
    if (tile.marked != marked)
      fail($sformatf("%s: %s, where %s", tile_name(tile), tile.marked ? "marked" : "not marked", why));
  endtask

  // The case of the other tile in flight must have been made: a search read
  // of the tile before during this tile's load or sort, or a sort read of
  // the tile after before this tile's end token.
  task automatic expect_beside(tile_t tile, bit search);
    wait_done(tile);
    if (exact && (search ? tile.flight_search : tile.flight_sort) == 0)
      fail($sformatf("bench: %s met no %s in flight", tile_name(tile),
                     search ? "search fault of the tile before while it was loaded or sorted"
                            : "sort fault of the tile after before its end token"));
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
  task automatic check_status(string where, int busy, bit parity);
    bit [31:0] status;
    #80;
    read_core(ADDR_STATUS, status);
    if (status[31:3] != '0 || status[1] != 1'b0 || status[2] != parity || (busy != ANY && status[0] != busy[0]))
      fail($sformatf("%s: STATUS %h, expected parity %0d, overflow 0, busy %s", where, status, parity,
                     busy == ANY ? "either" : $sformatf("%0d", busy)));
    else
      note($sformatf("%s: STATUS %h", where, status));
  endtask

  // The clear is posted and reaches the core about 10 ns after its answer.
  // The clear also empties TILES and RECORDS, so the output is held across
  // it and the bench's own counts start again with the core's.
  task automatic clear_status(string where);
    int        code;
    bit [31:0] data;
    bit        hold;
    hold      = sink_hold;
    sink_hold = 1'b1;
    wait_cycles(2);
    ring_access(1'b1, ADDR_COMMAND, 32'd1, code, data);
    if (code != CODE_OK)
      fail($sformatf("%s: clear answered with code %0d", where, code));
    #40;
    sent_records = 0;
    sent_tiles   = 0;
    sink_hold    = hold;
  endtask

  // RECORDS counts record beats alone, and TILES every tlast beat, the null
  // and lost-tile beats included.
  task automatic check_counters(string where);
    bit [31:0] data;
    bit        hold;
    hold      = sink_hold;
    sink_hold = 1'b1;
    wait_cycles(2);
    #80;
    read_core(ADDR_TILES, data);
    if (data != 32'(sent_tiles))
      fail($sformatf("%s: TILES %0d, expected %0d", where, data, sent_tiles));
    read_core(ADDR_RECORDS, data);
    if (data != 32'(sent_records))
      fail($sformatf("%s: RECORDS %0d, expected %0d", where, data, sent_records));
    else
      note($sformatf("%s: TILES %0d, RECORDS %0d", where, sent_tiles, sent_records));
    sink_hold = hold;
  endtask

  // One read of a flipped half sets the flag, and the clear takes it back.
  // The clear acts on the flag alone, so the tile's mark must stay.
  task automatic flag_and_clear(string what);
    sink_hold = 1'b1;
    check_status({what, ", after the read"}, ANY, 1'b1);
    clear_status(what);
    #150;
    check_status({what, ", after the clear"}, ANY, 1'b0);
    sink_hold = 1'b0;
  endtask

  // ===========================================================================
  // Resets
  // ===========================================================================

  // The voxelizer and the gather engine share the core reset, so both streams
  // drop what they hold and start again at a tile boundary, and the bench
  // forgets the tiles, rotations, tokens and fault reads before it.
  longint release_edge = 0;

  task automatic core_reset(int cycles);
    @(negedge clk);
    for (int slot = 0; slot < SLOTS; slot++)
      restore_bit(slot);
    beats.delete();
    beat_on      = 1'b0;
    s_vox_tvalid = 1'b0;
    tiles_open.delete();
    tile_list.delete();
    fault_reads.delete();
    closing_tile = null;
    tile_number  = 0;
    rotations    = 0;
    tokens       = 0;
    packets      = 0;
    sent_records = 0;
    sent_tiles   = 0;
    rst_n        = 1'b0;

    // Both ports close and the mark drops from the first reset edge.
    for (int i = 0; i < cycles; i++) begin
      @(negedge clk);
      if (m_map_tdata[31] !== 1'b0 || m_map_tvalid !== 1'b0 || s_vox_tready !== 1'b0)
        fail($sformatf("%0d edges into a core reset: m_map_tdata[31] %b, m_map_tvalid %b, s_vox_tready %b", i + 1,
                       m_map_tdata[31], m_map_tvalid, s_vox_tready));
    end
    rst_n        = 1'b1;
    release_edge = cycle;
    note($sformatf("core reset of %0d cycles released before edge %0d", cycles, release_edge));

    // Tiles sent from here reach the source at the next falling edge, so a
    // tile sent after two resets starts on the same edge after each.
    #0.1;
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
    if (data != 32'h4B4D_0010)
      fail($sformatf("ID %h, expected 4B4D0010", data));
    check_status("after reset", 0, 1'b0);
  endtask

  // ===========================================================================
  // search: faults read by the search steps and the probe generator
  // ===========================================================================

  // The output is held from the tile's last beat, so that the search before
  // it stalls behind the full record buffer. Once the tile's sort has ended
  // its set is written for the last time, and no search has read it yet.
  localparam int SORT_WAIT = 2_500;

  task automatic freeze_before(tile_t tile, tile_t previous);
    wait_closed(tile);
    pressure_hold = 1'b1;
    if (search_ended(previous) || previous.exact && previous.expected.size() < 40)
      fail($sformatf("bench: %s was too far on to stall before %s", tile_name(previous), tile_name(tile)));
    wait_cycles(SORT_WAIT);
    if (search_ended(previous) || tile.rotated_at >= 0)
      fail($sformatf("bench: %s was searched before its fault was placed", tile_name(tile)));
  endtask

  task automatic fault_read(int slot, string what, string reader);
    await_read(slot, what, 20_000);
    expect_reader(slot, reader, what);
    flag_and_clear(what);
  endtask

  // Tiny tiles with the output held, so that their end tokens wait in the
  // record buffer. Each keeps its records and end token in two places of the
  // buffer, an empty one in one, and the chain's 12 fit in its 16. The tile
  // ahead of the chain stalls first, so that the first fault can be placed
  // at the end of its tile's sort.
  task automatic search_chain();
    tile_t ahead;
    tile_t chain[7];
    ahead    = make_tile("ahead of the chain", 64, 8, 8, 8);
    chain[0] = make_tile("chain, centre read of entry 0", 1, 4, 4, 4);
    chain[1] = make_tile("chain, empty after a centre fault", 0, 1, 1, 1);
    chain[2] = make_tile("chain, clean", 1, 4, 4, 4);
    chain[3] = make_tile("chain, step read of entry 63", 1, 4, 4, 4);
    chain[4] = make_tile("chain, after a step fault", 1, 4, 4, 4);
    chain[5] = make_tile("chain, empty", 0, 1, 1, 1);
    chain[6] = make_tile("chain, clean", 1, 4, 4, 4);
    send_tile(ahead);
    foreach (chain[i])
      send_tile(chain[i]);

    // Entry 0 is the voxel, which the probe generator's first claim reads
    // before any probe.
    freeze_before(chain[0], ahead);
    flip_bit(0, chain[0], 1'b1, set_of(chain[0]), 0, 0, field_bit(seed + 1), 1'b1);

    // Entry 63 of a one-voxel tile is padding, which step 6 of every probe
    // reads and the probe generator never does. Since chain[0] was padded in
    // the same set, the next write of word 31 there is chain[3]'s padding.
    arm_bit(1, chain[3], 1'b1, set_of(chain[3]), 31, 1, field_bit(seed), 1'b1);
    pressure_hold = 1'b0;

    wait_done(ahead);
    pressure_hold = 1'b1;
    note("m_map_tready held low for the chain");
    fault_read(0, "chain, entry 0", "probe generator");
    fault_read(1, "chain, entry 63", "search step");
    wait_closed(chain[6]);
    wait_cycles(1_500);
    if (exact) begin
      note($sformatf("chain: %0d end tokens wait in the record buffer with m_map_tready low", tokens_waiting));
      if (most_waiting < 4)
        fail($sformatf("bench: at most %0d end tokens waited in the record buffer, 4 were meant", most_waiting));
    end
    pressure_hold = 1'b0;
    wait_done(chain[6]);
    expect_mark(chain[0], 1'b1, "its centre read failed");
    expect_mark(chain[1], 1'b0, "it is empty, after a tile with a centre fault");
    expect_mark(chain[2], 1'b0, "the faults before and after it are search reads of other tiles");
    expect_mark(chain[3], 1'b1, "its step read of padding failed");
    expect_mark(chain[4], 1'b0, "the fault before it is a search read of another tile");
    expect_mark(chain[5], 1'b0, "it is empty");
    expect_mark(chain[6], 1'b0, "it is two tiles after the last fault");
    check_counters("after the chain");
  endtask

  task automatic run_search();
    tile_t  quiet;
    tile_t  step_high;
    tile_t  after_step;
    tile_t  clean;
    tile_t  centre_high;
    tile_t  step_low;
    tile_t  spacer;
    tile_t  centre_low;
    tile_t  after_centre;
    tile_t  away;
    tile_t  cut;
    tile_t  replay_source;
    tile_t  replay_next;
    tile_t  last_read;
    tile_t  last_next;
    int     word;
    int     half;
    longint first_release;
    longint relative;
    longint read_at;
    start();

    // Tiles 0 to 9 in one stream. Each fault tile marks itself alone, and
    // the tile after it is loaded and sorted while the fault is read.
    quiet        = make_tile("clean", 256, 16, 16, 8);
    step_high    = make_tile("step read of entry 63", 256, 16, 16, 8);
    after_step   = make_tile("after a step fault", 256, 16, 16, 8);
    clean        = make_tile("clean", 256, 16, 16, 8);
    centre_high  = make_tile("centre read of entry 127", 256, 16, 16, 8);
    step_low     = make_tile("step 0 read of entry 256", 256, 16, 16, 8);
    spacer       = make_tile("after a step fault", 64, 8, 8, 8);
    centre_low   = make_tile("centre read of entry 0", 256, 16, 16, 8);
    after_centre = make_tile("after a centre fault", 64, 8, 8, 8);
    away         = make_tile("clean", 64, 8, 8, 8);
    send_tile(quiet);
    send_tile(step_high);
    send_tile(after_step);
    send_tile(clean);
    send_tile(centre_high);
    send_tile(step_low);
    send_tile(spacer);
    send_tile(centre_low);
    send_tile(after_centre);
    send_tile(away);

    wait_closed(step_high);
    check_status("clean tile 0 in its search", 1, 1'b0);

    // Entry 63 is read by step 6 of every probe whose key is not above entry
    // 127's. Once the records have passed rank 66 the probe generator has
    // left word 31, so only search steps read it.
    step_high.exact = 1'b0;
    wait_progress(step_high, 66);
    flip_bit(0, step_high, 1'b1, set_of(step_high), 31, 1, field_bit(seed), 1'b1);
    fault_read(0, "tile 1, entry 63", "search step");

    // Entry 127 stands in the top levels, so no search step reads it, and
    // the probe generator reads its word once.
    freeze_before(centre_high, clean);
    flip_bit(1, centre_high, 1'b1, set_of(centre_high), 63, 1, field_bit(seed + 1), 1'b1);

    // Probes above the largest key end at entry 256, which step 0 reads in
    // the low half of word 128, and the probe generator stops at word 127.
    // Word 128 of that set was last padded for tile 2, and the next write of
    // it is tile 5's padding.
    arm_bit(2, step_low, 1'b1, set_of(step_low), 128, 0, field_bit(seed + 2), 1'b1);
    pressure_hold = 1'b0;
    fault_read(1, "tile 4, entry 127", "probe generator");
    fault_read(2, "tile 5, entry 256", "search step");

    // The probe generator's first claim reads word 0 before any probe.
    freeze_before(centre_low, spacer);
    flip_bit(3, centre_low, 1'b1, set_of(centre_low), 0, 0, field_bit(seed + 3), 1'b1);
    pressure_hold = 1'b0;
    fault_read(3, "tile 7, entry 0", "probe generator");

    expect_mark(quiet, 1'b0, "no fault comes before its end token");
    expect_mark(step_high, 1'b1, "its step read failed");
    expect_mark(after_step, 1'b0, "the only fault near it is a search read of the tile before");
    expect_beside(after_step, 1'b1);
    expect_mark(clean, 1'b0, "the faults before and after it are search reads of other tiles");
    expect_mark(centre_high, 1'b1, "its centre read failed");
    expect_mark(step_low, 1'b1, "its step 0 read failed");
    expect_mark(spacer, 1'b0, "the only fault near it is a search read of the tile before");
    expect_beside(spacer, 1'b1);
    expect_mark(centre_low, 1'b1, "its centre read failed");
    expect_mark(after_centre, 1'b0, "the only fault near it is a search read of the tile before");
    expect_beside(after_centre, 1'b1);
    expect_mark(away, 1'b0, "it is two tiles after the last fault");

    // end tokens waiting behind a low m_map_tready
    search_chain();

    // A core reset in mid-packet, with a search fault of the tile on the
    // output still in both windows. The first packet after it must carry no
    // mark, and must hold exactly its records.
    cut = make_tile("cut by a core reset", 256, 16, 16, 8);
    send_tile(cut);
    cut.exact = 1'b0;
    wait_progress(cut, 66);
    flip_bit(4, cut, 1'b1, set_of(cut), 31, 1, field_bit(seed + 2), 1'b1);
    await_read(4, "tile cut by the reset, entry 63", 5_000);
    expect_reader(4, "search step", "tile cut by the reset, entry 63");
    check_status("search fault before the core reset", 1, 1'b1);
    wait_records(cut, cut.records + 100);
    if (search_ended(cut))
      fail("bench: the search of the tile to be cut had ended before the core reset");
    note($sformatf("core reset after %0d records of %s", cut.records, tile_name(cut)));
    core_reset(3);
    first_release = release_edge;

    // The two tiles after the reset are sent at once, with m_map_tready high
    // and no ring access until the first is searched. The first tile's set
    // is read by nothing else before the next reset, so its last read is the
    // last read of the search. The same two tiles after a second reset
    // repeat every cycle of it, so a fault can be placed in that read.
    replay_source = make_tile("first after the reset", 64, 8, 8, 8);
    replay_next   = make_tile("after the first", 64, 8, 8, 8);
    last_read     = copy_tile(replay_source, "fault in its last read");
    last_next     = copy_tile(replay_next, "after a last-read fault");
    send_tile(replay_source);
    send_tile(replay_next);
    wait_done(replay_source);
    check_status("after the core reset", ANY, 1'b0);
    expect_mark(replay_source, 1'b0, "the core reset dropped every fault before it");
    wait_records(replay_next, 20);
    relative = set_read_edge[set_of(replay_source)] - first_release;
    word     = word_at(set_read_bank[set_of(replay_source)], set_read_addr[set_of(replay_source)]);
    half     = set_read_halves[set_of(replay_source)] == 2'b10;
    note($sformatf("%s: last read of its set %0d edges after the reset, bank %0d, address %0d, halves %b%s",
                   tile_name(replay_source), relative, set_read_bank[set_of(replay_source)],
                   set_read_addr[set_of(replay_source)], set_read_halves[set_of(replay_source)],
                   exact ? $sformatf(", %0d edges after its rotation and %0d before its end token",
                                     set_read_edge[set_of(replay_source)] - replay_source.rotated_at,
                                     replay_source.ended_at - set_read_edge[set_of(replay_source)]) : ""));
    if (set_read_halves[set_of(replay_source)] == 2'b11)
      fail("bench: the last read of the recorded tile gave both halves, where a search step was meant");
    core_reset(20);

    send_tile(last_read);
    send_tile(last_next);
    read_at = release_edge + relative;
    while (cycle < read_at)
      @(negedge clk);
    flip_bit(5, last_read, 1'b1, set_of(last_read), word, half, field_bit(seed + 2), 1'b1);
    @(negedge clk);
    if (sram_fault_pkg::word_reads[5] != 1)
      fail($sformatf("bench: the last read was not repeated at edge %0d (%0d reads of the flipped word)", read_at,
                     sram_fault_pkg::word_reads[5]));
    expect_reader(5, "search step", "the last read");
    wait_done(last_read);
    if (set_read_edge[set_of(last_read)] != read_at)
      fail($sformatf("bench: the repeated tile's last read came at edge %0d, not %0d", set_read_edge[set_of(last_read)],
                     read_at));
    if (exact)
      note($sformatf("%s: end token %0d edges after the faulted last read", tile_name(last_read),
                     last_read.ended_at - read_at));
    expect_mark(last_read, 1'b1, "the fault was in its last read");
    check_status("after the last-read fault", ANY, 1'b1);
    clear_status("after the last-read fault");
    expect_mark(last_next, 1'b0, "the only fault near it is the last read of the tile before");
    expect_beside(last_next, 1'b1);
    wait_cycles(20);
    #150;
    check_status("idle after the search faults", 0, 1'b0);
  endtask

  // ===========================================================================
  // sort: faults read by the sort, under back-pressure and resets
  // ===========================================================================

  // A flip into the load set just after the tile's last beat, before pass 0
  task automatic flip_after_load(tile_t tile, int slot, int word, int half, int field, bit heal);
    wait_closed(tile);
    wait_cycles(2);
    if (cycle - tile.closed_at > 4)
      fail($sformatf("bench: %s closed %0d cycles before its flip", tile_name(tile), cycle - tile.closed_at));
    flip_bit(slot, tile, 1'b0, set_of(tile), word, half, field_bit(field, 1'b1), heal);
  endtask

  // Pass 0 reads words 0, 1, 2 and 3 of the load set, in banks 0 to 3, a few
  // tens of cycles after the tile's last beat, long after the load wrote them.
  task automatic sort_read(tile_t tile, int slot, int word, int half, int field);
    string what;
    what = $sformatf("%s, word %0d %s by pass 0", tile_name(tile), word, half_name(half));
    flip_after_load(tile, slot, word, half, field, 1'b1);
    await_read(slot, what, 2_000);
    expect_reader(slot, "sort", what);
  endtask

  // When a bucket's last entry falls in the low half of a word whose high
  // half starts the next bucket, that entry is still pending at the end of
  // pass 0, and the mend reads the word's high half alone.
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

  function automatic tile_t mended_tile(string name);
    tile_t tile;
    do
      tile = make_tile(name, 64, 8, 8, 8);
    while (mended_word(tile) < 0);
    return tile;
  endfunction

  // Tiny tiles with the output held, and sort faults among them. A fault is
  // armed once the tile before has ended its sort in the fault's set, and
  // its tile is sent after that, so that its load writes the word and pass 0
  // reads it.
  localparam int SMALL_SORT_WAIT = 1_000;

  task automatic sort_chain();
    tile_t chain[6];
    tile_t previous;
    previous = tile_list[tile_list.size() - 1];
    chain[0] = make_tile("chain, clean", 1, 4, 4, 4);
    chain[1] = make_tile("chain, pass 0 read of entry 0", 1, 4, 4, 4);
    chain[2] = make_tile("chain, clean", 1, 4, 4, 4);
    chain[3] = make_tile("chain, empty", 0, 1, 1, 1);
    chain[4] = make_tile("chain, pass 0 read of entry 1", 2, 2, 1, 1);
    chain[5] = make_tile("chain, clean", 1, 4, 4, 4);
    wait_done(previous);
    pressure_hold = 1'b1;
    note("m_map_tready held low for the chain");

    send_tile(chain[0]);
    wait_closed(chain[0]);
    wait_cycles(SMALL_SORT_WAIT);
    arm_bit(0, chain[1], 1'b0, (chain[0].number + 2) % 3, 0, 0, field_bit(seed + 1, 1'b1), 1'b1);
    send_tile(chain[1]);
    send_tile(chain[2]);
    send_tile(chain[3]);
    fault_read(0, "chain, entry 0", "sort");

    wait_closed(chain[3]);
    wait_cycles(SMALL_SORT_WAIT);
    arm_bit(1, chain[4], 1'b0, (chain[3].number + 2) % 3, 0, 1, field_bit(seed, 1'b1), 1'b1);
    send_tile(chain[4]);
    send_tile(chain[5]);
    fault_read(1, "chain, entry 1", "sort");

    wait_closed(chain[5]);
    wait_cycles(SMALL_SORT_WAIT);
    if (exact) begin
      note($sformatf("chain: %0d end tokens wait in the record buffer with m_map_tready low", tokens_waiting));
      if (most_waiting < 4)
        fail($sformatf("bench: at most %0d end tokens waited in the record buffer, 4 were meant", most_waiting));
    end
    pressure_hold = 1'b0;
    wait_done(chain[5]);
    expect_mark(chain[0], 1'b0, "the only fault near it is a sort read of the tile after");
    expect_mark(chain[1], 1'b1, "its pass 0 read failed");
    expect_mark(chain[2], 1'b0, "no fault of its own");
    expect_mark(chain[3], 1'b0, "it is empty");
    expect_mark(chain[4], 1'b1, "its pass 0 read failed");
    expect_mark(chain[5], 1'b0, "no fault of its own");
    check_counters("after the chain");
  endtask

  task automatic run_sort();
    tile_t long_search;
    tile_t during;
    tile_t short_search;
    tile_t after_token;
    tile_t stalled;
    tile_t behind_stall;
    tile_t mend;
    tile_t output_cut;
    tile_t sorted_cut;
    tile_t first;
    tile_t ring_tile;
    tile_t last[2];
    int    word;
    start();

    // A 64-voxel tile is sorted while a 256-voxel tile is searched, so its
    // pass 0 fault comes before the other's end token and must not mark it.
    long_search  = make_tile("searched during a sort fault", 256, 16, 16, 8);
    during       = make_tile("pass 0 read during a search", 64, 8, 8, 8);
    short_search = make_tile("one voxel, searched before the fault", 1, 4, 4, 4);
    after_token  = make_tile("pass 0 read after the end token", 256, 16, 16, 8);
    send_tile(long_search);
    send_tile(during);
    send_tile(short_search);
    send_tile(after_token);
    sort_read(during, 0, rand_range(0, 3), 0, seed);
    if (search_ended(long_search))
      fail("bench: the long search ended before the sort fault of the next tile");
    flag_and_clear("pass 0 read during a search");

    // A one-voxel tile is searched in well under the 160 cycles that the
    // next 256-voxel tile needs to reach pass 0, so that fault comes after
    // its end token and must not mark it.
    sort_read(after_token, 1, rand_range(0, 3), 1, seed + 1);
    if (!search_ended(short_search))
      fail("bench: the one-voxel tile had not ended before the next tile's sort fault");
    flag_and_clear("pass 0 read after the end token");
    expect_mark(long_search, 1'b0, "the only fault near it is a sort read of the tile after");
    expect_beside(long_search, 1'b0);
    expect_mark(during, 1'b1, "its pass 0 read failed");
    expect_mark(short_search, 1'b0, "the only fault near it came after its end token");
    expect_mark(after_token, 1'b1, "its pass 0 read failed");

    // The output is held from the last beat of the tile after a 256-voxel
    // tile, so the search stalls behind the full record buffer and the sort
    // fault comes long before its end token.
    stalled      = make_tile("searched behind a held output", 256, 16, 16, 8);
    behind_stall = make_tile("pass 0 read behind a held output", 64, 8, 8, 8);
    wait_done(after_token);
    send_tile(stalled);
    send_tile(behind_stall);
    wait_closed(behind_stall);
    pressure_hold = 1'b1;
    sort_read(behind_stall, 2, rand_range(0, 3), 0, seed + 2);
    flag_and_clear("pass 0 read behind a held output");
    wait_cycles(2_000);
    if (search_ended(stalled))
      fail("bench: the search behind the held output ended");
    pressure_hold = 1'b0;

    // The high half of a word that pass 0 mends, flipped as it is written,
    // is read by the mend. A flipped key bit there would reach pass 1
    // against the first histogram's count, so the row, valid flag or parity
    // is taken.
    mend = mended_tile("mend read of pass 0");
    wait_done(behind_stall);
    send_tile(mend);
    wait_closed(mend);
    wait_cycles(2);
    word = mended_word(mend);
    arm_bit(3, mend, 1'b0, other_set_of(mend), word, 1, field_bit(rand_range(1, 2)), 1'b1);
    await_read(3, $sformatf("%s, word %0d", tile_name(mend), word), 2_000);
    expect_reader(3, "sort", "mend read");
    flag_and_clear("mend read of pass 0");
    expect_mark(stalled, 1'b0, "the only fault near it is a sort read of the tile after");
    expect_beside(stalled, 1'b0);
    expect_mark(behind_stall, 1'b1, "its pass 0 read failed");
    expect_mark(mend, 1'b1, "its mend read failed");

    // end tokens waiting behind a low m_map_tready, with sort faults
    sort_chain();

    // A core reset in mid-packet, with the next tile's sort fault in both
    // windows. The first packet after it must carry no mark.
    output_cut = make_tile("on the output at the core reset", 256, 16, 16, 8);
    sorted_cut = make_tile("sorted at the core reset", 64, 8, 8, 8);
    send_tile(output_cut);
    send_tile(sorted_cut);
    sort_read(sorted_cut, 4, rand_range(0, 3), 1, seed + 2);
    check_status("sort fault before the core reset", 1, 1'b1);
    wait_records(output_cut, 200);
    if (search_ended(output_cut))
      fail("bench: the search of the tile on the output had ended before the core reset");
    note($sformatf("core reset after %0d records of %s", output_cut.records, tile_name(output_cut)));
    core_reset(3);
    check_status("after a core reset with the flag set", ANY, 1'b0);
    first = make_tile("first after the reset", 64, 8, 8, 8);
    send_tile(first);
    expect_mark(first, 1'b0, "the core reset dropped every fault before it");
    check_counters("after the first tile");

    // A ring reset and a clear between a fault and its tile's end token
    // leave the mark, and the ring reset leaves the flag.
    ring_tile = make_tile("ring reset before its end token", 64, 8, 8, 8);
    send_tile(ring_tile);
    sort_read(ring_tile, 5, rand_range(0, 3), rand_range(0, 1), seed + 4);
    check_status("ring tile, read by pass 0", 1, 1'b1);
    ring_reset(25.0);
    if (search_ended(ring_tile))
      fail("bench: the ring tile had ended before the ring reset");
    check_status("after a ring reset with the flag set", ANY, 1'b1);
    clear_status("after the ring reset");
    #150;
    check_status("cleared after the ring reset", ANY, 1'b0);
    expect_mark(ring_tile, 1'b1, "its own sort read failed, and a ring reset and a clear came after it");

    // clean traffic after it all
    foreach (last[i]) begin
      last[i] = make_tile("clean", 256, 16, 16, 8);
      send_tile(last[i]);
    end
    wait_done(last[1]);
    expect_mark(last[0], 1'b0, "no fault comes near it");
    expect_mark(last[1], 1'b0, "no fault comes near it");
    wait_cycles(20);
    check_status("idle at the end", 0, 1'b0);
  endtask

  // ===========================================================================
  // clean: traffic without a fault
  // ===========================================================================

  // Tiles of every kind with a random m_map_tready and a long hold, where no
  // packet may be marked.
  task automatic run_clean();
    tile_t tiles[$];
    start();
    ready_percent = 60;
    tiles.push_back(make_tile("clean", 256, 16, 16, 8));
    tiles.push_back(make_tile("clean, empty", 0, 1, 1, 1));
    tiles.push_back(make_tile("clean", 1, 4, 4, 4));
    tiles.push_back(make_tile("clean", 64, 8, 8, 8));
    tiles.push_back(make_tile("clean", 2, 2, 1, 1));
    tiles.push_back(make_tile("clean, empty", 0, 1, 1, 1));
    tiles.push_back(make_tile("clean", 1, 4, 4, 4));
    tiles.push_back(make_tile("clean", 256, 16, 16, 8));
    tiles.push_back(make_tile("clean", 3, 3, 1, 1));
    tiles.push_back(make_tile("clean, empty", 0, 1, 1, 1));
    tiles.push_back(make_tile("clean", 64, 8, 8, 8));

    // The far corner's probe ends on entry 511, the first padding entry,
    // which is also the top levels' entry of step 9.
    tiles.push_back(make_tile("clean, 511 voxels beside the far corner", 511, 16, 16, 8, 1'b1));
    foreach (tiles[i])
      send_tile(tiles[i]);
    wait_closed(tiles[2]);
    pressure_hold = 1'b1;
    check_status("clean traffic, output held", 1, 1'b0);
    wait_cycles(3_000);
    if (exact)
      note($sformatf("%0d end tokens wait in the record buffer with m_map_tready low", tokens_waiting));
    pressure_hold = 1'b0;
    wait_done(tiles[tiles.size() - 1]);
    ready_percent = 100;
    foreach (tiles[i])
      if (tiles[i].marked)
        fail($sformatf("%s: marked in a run without a fault", tile_name(tiles[i])));
    if (exact && most_waiting < 2)
      fail($sformatf("bench: at most %0d end tokens waited in the record buffer, 2 were meant", most_waiting));
    wait_cycles(20);
    check_status("idle at the end", 0, 1'b0);
    check_counters("at the end");
  endtask

  // ===========================================================================
  // null_beat: tiles that lose every record to a fault
  // ===========================================================================

  // A one-voxel tile whose entry loses its valid flag after the sort has one
  // probe that can hit, and it misses. The probe generator's claim and the
  // step 0 reads fail the row parity check, so the tile is marked and leaves
  // as the lost-tile beat.
  task automatic lose_tile(int slot, tile_t tile, tile_t previous);
    freeze_before(tile, previous);
    flip_bit(slot, tile, 1'b1, set_of(tile), 0, 0, 31, 1'b0);
  endtask

  task automatic run_null_beat();
    tile_t first;
    tile_t single;
    tile_t after;
    tile_t ahead;
    tile_t held;
    tile_t reset_first;
    tile_t reset_empty;
    tile_t chain[4];
    start();

    // The lost tile between two tiles with records
    first  = make_tile("256 voxels before the lost tile", 256, 16, 16, 8);
    single = make_tile("one voxel, valid flag flipped", 1, 4, 4, 4);
    after  = make_tile("64 voxels after the lost tile", 64, 8, 8, 8);
    single.must_lose = 1'b1;
    send_tile(first);
    send_tile(single);
    lose_tile(0, single, first);
    send_tile(after);
    pressure_hold = 1'b0;
    expect_mark(first, 1'b0, "no fault of its own");
    expect_mark(single, 1'b1, "its only entry lost its valid flag");
    expect_mark(after, 1'b0, "the only faults near it are search reads of the tile before");
    expect_beside(after, 1'b1);
    check_counters("after the lost tile");
    check_status("after the lost tile", ANY, 1'b1);
    clear_status("after the lost tile");
    #150;
    check_status("lost tile, after the clear", ANY, 1'b0);

    // A lost-tile beat waits at the port when the core reset comes. The mark
    // drops from the first reset edge, and the tiles after the reset carry
    // none.
    ahead = make_tile("ahead of the held lost tile", 64, 8, 8, 8);
    held  = make_tile("lost, held at the port at a core reset", 1, 4, 4, 4);
    held.must_lose = 1'b1;
    send_tile(ahead);
    send_tile(held);
    lose_tile(1, held, ahead);
    hold_tile     = held;
    pressure_hold = 1'b0;
    while (!holding_tlast())
      @(negedge clk);
    if (m_map_tkeep !== 8'h08 || m_map_tdata !== LOST_TILE_DATA)
      fail($sformatf("%s: beat %h, tkeep %h waits at the port, where the lost-tile beat was due", tile_name(held),
                     m_map_tdata, m_map_tkeep));
    else
      note($sformatf("%s: the lost-tile beat waits at the port", tile_name(held)));
    wait_cycles(20);
    hold_tile = null;
    core_reset(2);
    reset_first = make_tile("first after a reset at a lost-tile beat", 1, 4, 4, 4);
    reset_empty = make_tile("empty after a reset at a lost-tile beat", 0, 1, 1, 1);
    send_tile(reset_first);
    send_tile(reset_empty);
    expect_mark(reset_first, 1'b0, "the core reset dropped every fault before it");
    expect_mark(reset_empty, 1'b0, "it is empty");
    check_counters("after the reset at a lost-tile beat");
    check_status("after the reset at a lost-tile beat", 0, 1'b0);

    // Lost, empty and clean tiles whose end tokens wait together behind a
    // held m_map_tready
    ahead    = make_tile("ahead of the lost chain", 64, 8, 8, 8);
    chain[0] = make_tile("chain, lost", 1, 4, 4, 4);
    chain[1] = make_tile("chain, empty after a lost tile", 0, 1, 1, 1);
    chain[2] = make_tile("chain, clean", 1, 4, 4, 4);
    chain[3] = make_tile("chain, empty", 0, 1, 1, 1);
    chain[0].must_lose = 1'b1;
    send_tile(ahead);
    foreach (chain[i])
      send_tile(chain[i]);
    lose_tile(2, chain[0], ahead);
    pressure_hold = 1'b0;
    wait_done(ahead);
    pressure_hold = 1'b1;
    wait_closed(chain[3]);
    wait_cycles(1_000);
    if (exact) begin
      note($sformatf("lost chain: %0d end tokens wait in the record buffer with m_map_tready low", tokens_waiting));
      if (most_waiting < 3)
        fail($sformatf("bench: at most %0d end tokens waited in the record buffer, 3 were meant", most_waiting));
    end
    pressure_hold = 1'b0;
    expect_mark(chain[0], 1'b1, "its only entry lost its valid flag");
    expect_mark(chain[1], 1'b0, "it is empty");
    expect_mark(chain[2], 1'b0, "no fault of its own");
    expect_mark(chain[3], 1'b0, "it is empty");
    check_counters("after the lost chain");
    check_status("after the lost chain", ANY, 1'b1);
    clear_status("after the lost chain");
    wait_cycles(20);
    #150;
    check_status("idle at the end", 0, 1'b0);
  endtask

  // ===========================================================================
  // pad_read: the padding entry beside an odd tile's last voxel
  // ===========================================================================

  // Entries 127 and 255 stand in the top levels, so no search step reads
  // them. In a tile of 127 or 255 voxels each is the padding entry that the
  // probe generator's last claim reads beside the last centre. In a one-voxel
  // tile entry 1 is that padding entry too, and a healing flip there is seen
  // by the claim alone, since it comes before any probe. Each sets the flag,
  // marks no tile and leaves the records exact.
  task automatic pad_fault(int slot, tile_t tile, int field);
    string what;
    what = $sformatf("%s, padding entry %0d", tile_name(tile), tile.count);
    flip_bit(slot, tile, 1'b1, set_of(tile), tile.count / 2, 1, field_bit(field), 1'b1);
    tile.exact = 1'b1;
    await_read(slot, what, 20_000);
    expect_reader(slot, "probe generator", what);
  endtask

  task automatic run_pad_read();
    tile_t  first;
    tile_t  odd;
    tile_t  after;
    tile_t  ahead;
    tile_t  even;
    tile_t  small_odd;
    tile_t  single;
    tile_t  source;
    tile_t  source_next;
    tile_t  beside;
    tile_t  beside_next;
    longint first_release;
    longint relative;
    longint read_at;
    int     word;
    start();

    // F1's review case: the row parity bit of entry 255, flipped for good
    // once the tile is sorted behind a held output
    first = make_tile("256 voxels before the odd tile", 256, 16, 16, 8);
    odd   = make_tile("255 voxels, padding entry 255 flipped", 255, 16, 16, 8);
    after = make_tile("64 voxels after the odd tile", 64, 8, 8, 8);
    send_tile(first);
    send_tile(odd);
    freeze_before(odd, first);
    flip_bit(0, odd, 1'b1, set_of(odd), 127, 1, 33, 1'b0);
    odd.exact = 1'b1;
    send_tile(after);
    pressure_hold = 1'b0;
    await_read(0, "255 voxels, padding entry 255", 20_000);
    expect_reader(0, "probe generator", "255 voxels, padding entry 255");
    expect_mark(first, 1'b0, "no fault of its own");
    expect_mark(odd, 1'b0, "only its padding entry failed");
    expect_mark(after, 1'b0, "no fault of its own");
    if (sram_fault_pkg::word_reads[0] != 1)
      fail($sformatf("bench: entry 255 was read %0d times while flipped, once was meant", sram_fault_pkg::word_reads[0]));
    flag_and_clear("255 voxels, padding entry 255");

    // In a tile of 256 voxels entry 255 is the last centre, which the same
    // last claim reads, so its fault marks the tile.
    ahead = make_tile("ahead of the even tile", 64, 8, 8, 8);
    even  = make_tile("256 voxels, last centre entry 255 flipped", 256, 16, 16, 8);
    send_tile(ahead);
    send_tile(even);
    freeze_before(even, ahead);
    pressure_hold = 1'b0;
    flip_bit(3, even, 1'b1, set_of(even), 127, 1, field_bit(seed + 2), 1'b1);
    await_read(3, "256 voxels, entry 255", 20_000);
    expect_reader(3, "probe generator", "256 voxels, entry 255");
    flag_and_clear("256 voxels, entry 255");
    expect_mark(even, 1'b1, "its last centre read failed");

    // 127 voxels, and one voxel, with the output held before each
    ahead     = make_tile("ahead of the 127-voxel tile", 64, 8, 8, 8);
    small_odd = make_tile("127 voxels, padding entry 127 flipped", 127, 8, 8, 4);
    send_tile(ahead);
    send_tile(small_odd);
    freeze_before(small_odd, ahead);
    pressure_hold = 1'b0;
    pad_fault(1, small_odd, seed);
    flag_and_clear("127 voxels, padding entry 127");
    expect_mark(small_odd, 1'b0, "only its padding entry failed");

    ahead  = make_tile("ahead of the one-voxel tile", 64, 8, 8, 8);
    single = make_tile("one voxel, padding entry 1 flipped", 1, 4, 4, 4);
    send_tile(ahead);
    send_tile(single);
    freeze_before(single, ahead);
    pressure_hold = 1'b0;
    pad_fault(2, single, seed + 1);
    flag_and_clear("one voxel, padding entry 1");
    expect_mark(single, 1'b0, "only its padding entry failed");
    if (pad_reads != 3)
      fail($sformatf("bench: %0d tiles were judged for a padding read, 3 were meant", pad_reads));
    check_counters("after the padding faults");

    // Only the claim's own bank keeps its high half out of the tile window.
    // A step read of a high half in another bank at the edge of an odd
    // tile's last claim is found after a core reset, and repeated after a
    // second one with a fault in it, as the last read of the search run is.
    core_reset(3);
    first_release = release_edge;
    source      = make_tile("odd, its last claim recorded", 63, 8, 8, 4);
    source_next = make_tile("after the recorded tile", 64, 8, 8, 8);
    beside      = copy_tile(source, "odd, step fault beside its last claim");
    beside_next = copy_tile(source_next, "after the step fault beside a claim");
    claim_tile  = source;
    send_tile(source);
    send_tile(source_next);
    wait_done(source_next);
    claim_tile = null;
    if (claim_edge < 0) begin
      fail($sformatf("bench: no step read of a high half in another bank came with the last claim of %s",
                     tile_name(source)));
    end else begin
      relative = claim_edge - first_release;
      word     = word_at(claim_bank, claim_addr);
      note($sformatf("%s: its last claim, %0d edges after the reset, came with a step read of word %0d high in bank %0d",
                     tile_name(source), relative, word, claim_bank));
      core_reset(20);
      send_tile(beside);
      send_tile(beside_next);
      read_at = release_edge + relative;
      while (cycle < read_at)
        @(negedge clk);
      flip_bit(4, beside, 1'b1, set_of(beside), word, 1, field_bit(seed + 3), 1'b1);
      @(negedge clk);
      if (sram_fault_pkg::word_reads[4] != 1)
        fail($sformatf("bench: the step read beside the last claim was not repeated at edge %0d", read_at));
      expect_reader(4, "search step", "the step read beside the last claim");
      expect_mark(beside, 1'b1, "its step read failed, beside the last claim in another bank");
      expect_mark(beside_next, 1'b0, "no fault of its own");
      flag_and_clear("the step read beside the last claim");
    end
    wait_cycles(20);
    #150;
    check_status("idle at the end", 0, 1'b0);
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
    if (g0_watch_pkg::sram_watchers != 24)
      fail($sformatf("%0d SRAM observers found their bank, set and half in their instance path, 24 were due",
                     g0_watch_pkg::sram_watchers));
    exact = g0_watch_pkg::retire_watchers == 1;
    if (!exact)
      note("no retire stage of its own in this netlist: rotations and end tokens are not seen, and the checks of the reads near them are left out");

    case (test_name)
      "search":    run_search();
      "sort":      run_sort();
      "clean":     run_clean();
      "null_beat": run_null_beat();
      "pad_read":  run_pad_read();
      default:     fail($sformatf("unknown test %s", test_name));
    endcase

    note($sformatf("run %s, seed %0d: packets marked for their own faults %0d, lost-tile beats %0d, tiles left unmarked beside a fault of the other tile in flight %0d and beside a padding read %0d, cycles %0d",
                   test_name, seed, marked_count, lost_count, other_unmarked, pad_reads, cycle));
    if (exact) begin
      if (tokens_judged == 0)
        fail("bench: no end token reached the record buffer");
      if (rotations_judged == 0)
        fail("bench: no rotation was seen");
      note($sformatf("run %s, seed %0d: %0d end tokens, no SRAM of the searched set read from two cycles before each until the next rotation, the last read at least %0d edges before its token, at most %0d tokens waiting",
                     test_name, seed, tokens_judged, least_gap, most_waiting));
      note($sformatf("run %s, seed %0d: %0d rotations, no SRAM read at a rotation's edge or the two edges before it, the nearest read %0d edges before, s_vox_tready 0 from each of %0d tlast beats until its tile's rotation or a core reset",
                     test_name, seed, rotations_judged, least_rotate_gap, closings));
    end
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
