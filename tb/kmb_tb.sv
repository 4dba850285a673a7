// =============================================================================
// kmb_tb.sv  Self-checking top-level testbench of the kernel-map builder
// =============================================================================

module kmb_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import kmb_model::*;

  // release under test
  localparam revision_t REVISION = REV_A0;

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

  localparam int MAX_ERRORS = 20;

  string   test_name     = "workload";
  int      seed          = 1;
  int      errors        = 0;
  longint  cycle         = 0;
  longint  cycle_limit   = 2_000_000;
  realtime period_ns     = 0.937;
  realtime ring_period   = 10.0;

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

  // random source of the bench, seeded by +seed
  longint unsigned rng_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned rand32();
    rng_state = rng_state * 64'd6364136223846793005 + 64'd1442695040888963407;
    return rng_state[63:32];
  endfunction

  function automatic int rand_range(int low, int high);
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return rand_range(0, 99) < percent;
  endfunction

  // ===========================================================================
  // Clocks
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

  always @(posedge clk)
    cycle <= cycle + 1;

  // ===========================================================================
  // Core reset tracking
  // ===========================================================================

  // Outputs are judged only once the first reset has acted, because gate-level
  // runs start from random state.
  bit  core_armed        = 1'b0;
  int  edges_low         = 0;
  int  edges_since_rise  = 100;
  bit  core_reset_event  = 1'b0;
  int  reset_request     = 0;
  int  reset_low_left    = 0;

  realtime core_release_time = 0.0;

  always @(negedge rst_n) begin
    edges_low        = 0;
    core_reset_event = 1'b1;
  end

  always @(posedge rst_n)
    core_release_time = $realtime;

  always @(posedge clk) begin
    if (!rst_n) begin
      edges_low        = edges_low + 1;
      edges_since_rise = 0;
      if (edges_low >= 2)
        core_armed = 1'b1;
    end else if (edges_since_rise < 100) begin
      edges_since_rise = edges_since_rise + 1;
    end
  end

  function automatic string reset_phase();
    if (!rst_n)
      return $sformatf("with rst_n low for %0d rising edges", edges_low);
    return $sformatf("%0d rising edges after rst_n rose", edges_since_rise);
  endfunction

  function automatic bit core_quiet_window();
    if (!core_armed)
      return 1'b0;
    if (!rst_n)
      return edges_low >= 1;
    return edges_low >= 1 && edges_since_rise <= 1;
  endfunction

  // ===========================================================================
  // Voxel source
  // ===========================================================================

  typedef struct {
    bit [63:0] data;
    bit [7:0]  keep;
    bit        last;
    bit        first;
    int        gap;
  } beat_t;

  beat_t      source_beats[$];
  tile_model  source_models[$];
  int         source_ids[$];
  beat_t      current_beat;
  bit         beat_loaded      = 1'b0;
  int         gap_left         = 0;
  bit         tile_open        = 1'b0;
  int         beats_in_tile    = 0;
  int         next_tile_id     = 0;
  int         last_started_id  = -1;
  int         last_flushed_id  = -1;
  int         tile_kind[int];
  int         measured_probes[int];
  int         measured_records[int];

  localparam int KIND_PLAIN    = 0;
  localparam int KIND_MEASURED = 1;

  // bench counts since the last core reset or clear
  longint     bench_tiles      = 0;
  longint     bench_records    = 0;
  realtime    count_time[$];
  longint     count_tiles[$];
  longint     count_records[$];

  function automatic void log_counts();
    count_time.push_back($realtime);
    count_tiles.push_back(bench_tiles);
    count_records.push_back(bench_records);
    if (count_time.size() > 4096) begin
      void'(count_time.pop_front());
      void'(count_tiles.pop_front());
      void'(count_records.pop_front());
    end
  endfunction

  // sticky overflow flag as the release defines it
  overflow_flag_model flag_model;

  // a clear has reached the core
  function automatic void counts_cleared();
    bench_tiles   = 0;
    bench_records = 0;
    flag_model.step(1'b0, 1'b0, 1'b1);
    log_counts();
  endfunction

  // smallest and largest counts seen in a window of time
  function automatic void counts_between(realtime from, realtime till,
                                         output longint tiles_low, output longint tiles_high,
                                         output longint records_low, output longint records_high);
    int first;
    first = 0;
    for (int i = 0; i < count_time.size(); i++)
      if (count_time[i] <= from)
        first = i;
    tiles_low    = count_tiles[first];
    tiles_high   = count_tiles[first];
    records_low  = count_records[first];
    records_high = count_records[first];
    for (int i = first; i < count_time.size() && count_time[i] <= till; i++) begin
      if (count_tiles[i] < tiles_low)     tiles_low    = count_tiles[i];
      if (count_tiles[i] > tiles_high)    tiles_high   = count_tiles[i];
      if (count_records[i] < records_low)  records_low  = count_records[i];
      if (count_records[i] > records_high) records_high = count_records[i];
    end
  endfunction

  // ===========================================================================
  // Map sink
  // ===========================================================================

  localparam int SINK_READY  = 0;
  localparam int SINK_RANDOM = 1;
  localparam int SINK_BURSTY = 2;

  tile_model   expect_models[$];
  int          expect_ids[$];
  int unsigned remaining[record_t];
  bit          packet_open       = 1'b0;
  int          packet_records    = 0;
  int          sink_mode         = SINK_READY;
  int          ready_percent     = 100;
  int          stall_left        = 0;
  bit          held_valid        = 1'b0;
  bit [63:0]   held_data         = 64'd0;
  bit [7:0]    held_keep         = 8'd0;
  bit          held_last         = 1'b0;
  longint      last_cycle[int];
  longint      last_beat_cycle   = 0;
  int          tiles_done        = 0;
  int          tiles_dropped     = 0;

  function automatic void flush_expectations();
    last_flushed_id = last_started_id;
    tiles_dropped += expect_models.size();
    expect_models.delete();
    expect_ids.delete();
    remaining.delete();
    packet_open    = 1'b0;
    packet_records = 0;
    held_valid     = 1'b0;
    bench_tiles    = 0;
    bench_records  = 0;
    log_counts();
  endfunction

  function automatic void close_packet(int id, tile_model model);
    int shown;
    if (remaining.size() != 0) begin
      shown = 0;
      foreach (remaining[record]) begin
        if (shown < 5)
          fail($sformatf("tile %0d ended without record %s (x%0d)", id, record_text(record), remaining[record]));
        shown++;
      end
      fail($sformatf("tile %0d: %0d of %0d expected records missing at tlast", id,
                     model.record_total - packet_records, model.record_total));
    end
    last_cycle[id] = cycle;
    void'(expect_models.pop_front());
    void'(expect_ids.pop_front());
    remaining.delete();
    packet_open    = 1'b0;
    packet_records = 0;
    tiles_done++;
    bench_tiles++;
    log_counts();
  endfunction

  function automatic void take_beat(bit [63:0] data, bit [7:0] keep, bit last);
    tile_model model;
    int        id;
    record_t   record;
    last_beat_cycle = cycle;
    if (expect_models.size() == 0) begin
      fail($sformatf("map beat with no tile pending: data %h keep %h last %0b", data, keep, last));
      return;
    end
    model = expect_models[0];
    id    = expect_ids[0];
    if (!packet_open) begin
      remaining      = model.records;
      packet_open    = 1'b1;
      packet_records = 0;
    end
    if (keep == 8'h0F) begin
      record = data[26:0];
      if (data[63:27] != 0)
        fail($sformatf("tile %0d: record beat %h has nonzero upper bits", id, data));
      if (remaining.exists(record)) begin
        if (remaining[record] == 1)
          remaining.delete(record);
        else
          remaining[record]--;
      end else begin
        fail($sformatf("tile %0d: unexpected record %s (%0.3f ns after rst_n last rose)", id,
                     record_text(record), $realtime - core_release_time));
      end
      packet_records++;
      bench_records++;
      if (last)
        close_packet(id, model);
      else
        log_counts();
    end else if (keep == 8'h00) begin
      if (!last || data != 0)
        fail($sformatf("tile %0d: null beat with data %h last %0b", id, data, last));
      if (packet_records != 0 || model.record_total != 0)
        fail($sformatf("tile %0d: null beat in a tile with %0d expected records", id, model.record_total));
      close_packet(id, model);
    end else begin
      fail($sformatf("tile %0d: map beat with tkeep %h", id, keep));
    end
  endfunction

  // ===========================================================================
  // Core clock step: resets, source and sink at the falling edge
  // ===========================================================================

  // The reset window is judged on the state before this edge's reset change.
  always @(negedge clk) begin
    bit quiet;
    quiet = core_quiet_window();
    core_reset_step();
    source_step();
    sink_step(quiet);
  end

  function automatic void core_reset_step();
    if (reset_request > 0) begin
      rst_n          = 1'b0;
      reset_low_left = reset_request;
      reset_request  = 0;
    end else if (reset_low_left > 0) begin
      reset_low_left--;
      if (reset_low_left == 0)
        rst_n = 1'b1;
    end
    if (core_reset_event && core_armed) begin
      core_reset_event = 1'b0;
      flag_model.step(1'b1, 1'b0, 1'b0);
      flush_expectations();
      if (tile_open) begin
        if (!(beat_loaded && current_beat.last))
          while (source_beats.size() > 0) begin
            beat_t dropped;
            dropped = source_beats.pop_front();
            if (dropped.last)
              break;
          end
      end
      beat_loaded   = 1'b0;
      gap_left      = 0;
      tile_open     = 1'b0;
      beats_in_tile = 0;
    end
  endfunction

  function automatic void source_step();
    if (!rst_n || !core_armed) begin
      s_vox_tvalid = 1'b0;
      return;
    end
    if (!beat_loaded && source_beats.size() > 0) begin
      current_beat = source_beats.pop_front();
      beat_loaded  = 1'b1;
      gap_left     = current_beat.gap;
      if (current_beat.first) begin
        expect_models.push_back(source_models.pop_front());
        expect_ids.push_back(source_ids.pop_front());
        last_started_id = expect_ids[expect_ids.size() - 1];
        tile_open     = 1'b1;
        beats_in_tile = 0;
      end
    end
    if (beat_loaded && gap_left == 0) begin
      s_vox_tvalid = 1'b1;
      s_vox_tdata  = current_beat.data;
      s_vox_tkeep  = current_beat.keep;
      s_vox_tlast  = current_beat.last;
      if (s_vox_tready === 1'b1) begin
        beat_loaded = 1'b0;
        beats_in_tile++;
        if (current_beat.last) begin
          tile_open = 1'b0;
          if (expect_models[expect_models.size() - 1].dropped > 0)
            flag_model.step(1'b0, 1'b1, 1'b0);
        end
      end
    end else begin
      if (beat_loaded)
        gap_left--;
      s_vox_tvalid = 1'b0;
      s_vox_tdata  = {rand32(), rand32()};
      s_vox_tkeep  = rand32();
      s_vox_tlast  = rand32();
    end
  endfunction

  function automatic void sink_step(bit quiet);
    if (!core_armed)
      return;
    if (quiet) begin
      if (m_map_tvalid !== 1'b0)
        fail($sformatf("m_map_tvalid is %b %s", m_map_tvalid, reset_phase()));
      if (s_vox_tready !== 1'b0)
        fail($sformatf("s_vox_tready is %b %s", s_vox_tready, reset_phase()));
    end
    if (!rst_n) begin
      held_valid   = 1'b0;
      m_map_tready = chance(50);
      return;
    end

    // beat held since the last edge
    if (held_valid) begin
      if (m_map_tvalid !== 1'b1)
        fail("m_map_tvalid fell before the beat was accepted");
      else if (m_map_tdata !== held_data || m_map_tkeep !== held_keep || m_map_tlast !== held_last)
        fail($sformatf("map beat changed while stalled: %h/%h/%0b to %h/%h/%0b",
                       held_data, held_keep, held_last, m_map_tdata, m_map_tkeep, m_map_tlast));
    end

    // ready for the coming edge
    case (sink_mode)
      SINK_READY:  m_map_tready = 1'b1;
      SINK_RANDOM: m_map_tready = chance(ready_percent);
      default: begin
        if (stall_left > 0) begin
          stall_left--;
          m_map_tready = 1'b0;
        end else if (rand_range(0, 2999) == 0) begin
          stall_left   = rand_range(500, 4000);
          m_map_tready = 1'b0;
        end else begin
          m_map_tready = chance(ready_percent);
        end
      end
    endcase

    if (m_map_tvalid === 1'b1) begin
      if (m_map_tready) begin
        held_valid = 1'b0;
        take_beat(m_map_tdata, m_map_tkeep, m_map_tlast);
      end else begin
        held_valid = 1'b1;
        held_data  = m_map_tdata;
        held_keep  = m_map_tkeep;
        held_last  = m_map_tlast;
      end
    end else begin
      if (m_map_tvalid !== 1'b0)
        fail($sformatf("m_map_tvalid is %b after reset", m_map_tvalid));
      held_valid = 1'b0;
    end
  endfunction

  // progress watchdog
  always @(posedge clk) begin
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
      $display("BENCH FAIL");
      $finish;
    end
    if (expect_models.size() > 0 && rst_n && cycle - last_beat_cycle > 400_000) begin
      fail($sformatf("watchdog: no map beat for 400000 cycles with %0d tiles pending", expect_models.size()));
      $display("BENCH FAIL");
      $finish;
    end
  end

  // ===========================================================================
  // Tile building
  // ===========================================================================

  localparam int LAYOUT_PAIRS = 0;
  localparam int LAYOUT_SLOTS = 1;

  function automatic bit [31:0] slot_word(voxel_t voxel);
    return {rand32() % 2 == 1, voxel};
  endfunction

  // beats of one tile, the model built from the same voxels
  function automatic int queue_tile(voxel_t voxels[$], int layout, int gap_percent, int gap_max, int kind);
    tile_model model;
    beat_t     beat;
    beat_t     beats[$];
    int        index;
    int        id;
    int        choice;
    model = new(REVISION);
    foreach (voxels[i])
      model.add(voxels[i]);
    model.build();
    id = next_tile_id++;
    tile_kind[id]        = kind;
    measured_probes[id]  = model.probes;
    measured_records[id] = model.record_total;

    index = 0;
    if (voxels.size() == 0) begin
      beat.data = {rand32(), rand32()};
      beat.keep = (layout == LAYOUT_SLOTS) ? 8'h70 : 8'h00;
      beat.last = 1'b1;
      beats.push_back(beat);
    end
    while (index < voxels.size()) begin
      beat.data = {rand32(), rand32()};
      beat.last = 1'b0;
      choice    = (layout == LAYOUT_SLOTS) ? rand_range(0, 99) : 0;
      if (choice < 45 || voxels.size() - index == 1 && choice < 55) begin
        beat.data[31:0] = slot_word(voxels[index]);
        beat.keep       = 8'h0F;
        index++;
        if (index < voxels.size()) begin
          beat.data[63:32] = slot_word(voxels[index]);
          beat.keep        = 8'hFF;
          index++;
        end else if (layout == LAYOUT_SLOTS) begin
          beat.keep = {4'(rand_range(0, 14)), 4'hF};
        end
      end else if (choice < 60) begin
        beat.data[31:0] = slot_word(voxels[index]);
        beat.keep       = {4'(rand_range(0, 14)), 4'hF};
        index++;
      end else if (choice < 75) begin
        beat.data[63:32] = slot_word(voxels[index]);
        beat.keep        = {4'hF, 4'(rand_range(0, 14))};
        index++;
      end else if (choice < 85) begin
        beat.keep = 8'h00;
      end else begin
        beat.keep = {4'(rand_range(0, 14)), 4'(rand_range(0, 14))};
      end
      beats.push_back(beat);
    end
    if (layout == LAYOUT_SLOTS && chance(30)) begin
      beat.data = {rand32(), rand32()};
      beat.keep = 8'h00;
      beats.push_back(beat);
    end
    beats[beats.size() - 1].last = 1'b1;

    foreach (beats[i]) begin
      beats[i].first = (i == 0);
      beats[i].gap   = (gap_percent > 0 && chance(gap_percent)) ? rand_range(1, gap_max) : 0;
      source_beats.push_back(beats[i]);
    end
    source_models.push_back(model);
    source_ids.push_back(id);
    return id;
  endfunction

  // tile from raw beats (directed cases)
  function automatic int queue_beats(beat_t beats[$], int kind);
    tile_model model;
    int        id;
    model = new(REVISION);
    foreach (beats[i])
      for (int slot = 0; slot < 2; slot++)
        if (beats[i].keep[4*slot +: 4] == 4'hF)
          model.add(beats[i].data[32*slot +: 31]);
    model.build();
    id = next_tile_id++;
    tile_kind[id] = kind;
    foreach (beats[i]) begin
      beats[i].first = (i == 0);
      source_beats.push_back(beats[i]);
    end
    source_models.push_back(model);
    source_ids.push_back(id);
    return id;
  endfunction

  // ===========================================================================
  // Voxel sets
  // ===========================================================================

  int used_keys[int];
  int key_list[$];

  function automatic void start_set();
    used_keys.delete();
    key_list.delete();
  endfunction

  function automatic bit add_point(int x, int y, int z);
    int key;
    if (x < 0 || x > 127 || y < 0 || y > 127 || z < 0 || z > 63)
      return 1'b0;
    key = int'(morton_key(x, y, z));
    if (used_keys.exists(key))
      return 1'b0;
    used_keys[key] = 1;
    key_list.push_back(key);
    return 1'b1;
  endfunction

  function automatic void shuffle_keys(int from, int till);
    int other;
    int swap;
    for (int i = till - 1; i > from; i--) begin
      other           = rand_range(from, i);
      swap            = key_list[i];
      key_list[i]     = key_list[other];
      key_list[other] = swap;
    end
  endfunction

  // voxels of the set with distinct random rows
  function automatic void finish_set(output voxel_t voxels[$]);
    int rows[2048];
    int other;
    int swap;
    int x;
    int y;
    int z;
    for (int i = 0; i < 2048; i++)
      rows[i] = i;
    for (int i = 2047; i > 0; i--) begin
      other       = rand_range(0, i);
      swap        = rows[i];
      rows[i]     = rows[other];
      rows[other] = swap;
    end
    voxels.delete();
    foreach (key_list[i]) begin
      key_coords(20'(key_list[i]), x, y, z);
      voxels.push_back(make_voxel(x, y, z, rows[i % 2048]));
    end
  endfunction

  // ground plane, boxes and poles seen by a lidar
  function automatic void lidar_set(int count, output voxel_t voxels[$]);
    int ground_x;
    int ground_y;
    int ground_z;
    int side;
    int slope_x;
    int slope_y;
    int box_x;
    int box_y;
    int box_z;
    int width;
    int depth;
    int height;
    int pick;
    int x;
    int y;
    int z;
    start_set();
    side     = rand_range(11, 14);
    ground_x = rand_range(0, 127 - side + 4);
    ground_y = rand_range(0, 127 - side + 4);
    ground_z = rand_range(0, 50);
    slope_x  = rand_range(-2, 2);
    slope_y  = rand_range(-2, 2);
    for (int i = 0; i < side; i++)
      for (int j = 0; j < side; j++)
        if (chance(85))
          void'(add_point(ground_x + i, ground_y + j, ground_z + (i * slope_x + j * slope_y) / 8));

    // boxes
    for (int box = 0; box < 2; box++) begin
      width  = rand_range(3, 5);
      depth  = rand_range(3, 5);
      height = rand_range(3, 5);
      box_x  = ground_x + rand_range(0, side - 2);
      box_y  = ground_y + rand_range(0, side - 2);
      box_z  = ground_z + 1;
      for (int i = 0; i < width; i++)
        for (int j = 0; j < depth; j++)
          for (int k = 0; k < height; k++)
            if (i == 0 || j == 0 || i == width - 1 || j == depth - 1 || k == height - 1)
              void'(add_point(box_x + i, box_y + j, box_z + k));
    end

    // poles
    for (int pole = 0; pole < 2; pole++) begin
      x      = ground_x + rand_range(0, side);
      y      = ground_y + rand_range(0, side);
      height = rand_range(6, 14);
      for (int k = 1; k <= height; k++)
        void'(add_point(x, y, ground_z + k));
    end

    // scatter next to the surfaces
    while (key_list.size() < count) begin
      pick = key_list.size() > 0 ? key_list[rand_range(0, key_list.size() - 1)] : 0;
      key_coords(20'(pick), x, y, z);
      void'(add_point(x + rand_range(-2, 2), y + rand_range(-2, 2), z + rand_range(-1, 1)));
    end
    while (key_list.size() > count)
      void'(key_list.pop_back());
    shuffle_keys(0, key_list.size());
    finish_set(voxels);
  endfunction

  // dense cluster of random points
  function automatic void cluster_set(int count, output voxel_t voxels[$]);
    int x0;
    int y0;
    int z0;
    int span;
    start_set();
    span = 4;
    while (span * span * span < 3 * count)
      span++;
    x0 = rand_range(-2, 129 - span);
    y0 = rand_range(-2, 129 - span);
    z0 = rand_range(-2, 65 - (span > 60 ? 60 : span));
    while (key_list.size() < count)
      void'(add_point(x0 + rand_range(0, span - 1), y0 + rand_range(0, span - 1), z0 + rand_range(0, span - 1)));
    finish_set(voxels);
  endfunction

  // slab of a full tile: 64 x 32 columns at one level, some raised or lowered
  function automatic void slab_set(int x0, int y0, int z0, int step, int extra, bit far_corner,
                                   output voxel_t voxels[$]);
    int kept;
    int x;
    int y;
    int z;
    int pick;
    start_set();
    for (int i = 0; i < 64; i++)
      for (int j = 0; j < 32; j++) begin
        x = x0 + i;
        y = y0 + j;
        if (x == 127 && y == 127 && z0 == 63) begin
          if (far_corner)
            void'(add_point(x, y, z0));
          continue;
        end
        void'(add_point(x, y, chance(10) ? z0 + step : z0));
      end
    while (key_list.size() < 2048)
      void'(add_point(x0 + rand_range(0, 63), y0 + rand_range(0, 31), z0 + step));
    shuffle_keys(0, key_list.size());
    kept = key_list.size();
    while (key_list.size() < kept + extra) begin
      pick = key_list[rand_range(0, kept - 1)];
      key_coords(20'(pick), x, y, z);
      void'(add_point(x + rand_range(-1, 1), y + rand_range(-1, 1), z + step));
    end
    finish_set(voxels);
  endfunction

  // a 2 x 2 x 2 block at even rank, so rank and rank + 1 are x neighbours
  function automatic void rank_set(int count, int rank, output voxel_t voxels[$]);
    int base;
    int key;
    int below[$];
    int above[$];
    start_set();
    base = rand_range(rank + 8, 20'hFFFFF - 8 * (count - rank)) & ~7;
    for (int i = 0; i < 8; i++)
      used_keys[base + i] = 1;
    while (below.size() < rank) begin
      key = rand_range(0, base - 1);
      if (!used_keys.exists(key)) begin
        used_keys[key] = 1;
        below.push_back(key);
      end
    end
    while (above.size() < count - rank - 8) begin
      key = rand_range(base + 8, 20'hFFFFE);
      if (!used_keys.exists(key)) begin
        used_keys[key] = 1;
        above.push_back(key);
      end
    end
    foreach (below[i])
      key_list.push_back(below[i]);
    for (int i = 0; i < 8; i++)
      key_list.push_back(base + i);
    foreach (above[i])
      key_list.push_back(above[i]);
    shuffle_keys(0, key_list.size());
    finish_set(voxels);
  endfunction

  function automatic void point_set(int count, int x0, int y0, int z0, output voxel_t voxels[$]);
    start_set();
    while (key_list.size() < count)
      void'(add_point(x0 + rand_range(0, 9), y0 + rand_range(0, 9), z0 + rand_range(0, 9)));
    finish_set(voxels);
  endfunction

  // ===========================================================================
  // Waiting
  // ===========================================================================

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_idle();
    while (source_beats.size() > 0 || beat_loaded || tile_open || expect_models.size() > 0)
      @(negedge clk);
    wait_cycles(4);
  endtask

  task automatic pulse_core_reset(int cycles);
    while (reset_request > 0 || reset_low_left > 0)
      @(negedge clk);
    reset_request = cycles;
    @(negedge clk);
    while (reset_low_left > 0)
      @(negedge clk);
  endtask

  // ===========================================================================
  // Ring master and monitor
  // ===========================================================================

  localparam int SLOT_IDLE    = 0;
  localparam int SLOT_FORWARD = 1;
  localparam int SLOT_HEADER  = 2;
  localparam int SLOT_PAYLOAD = 3;

  localparam int CODE_OK    = 0;
  localparam int CODE_RESET = 1;
  localparam int CODE_BUSY  = 2;
  localparam int CODE_ERROR = 3;
  localparam int CODE_LOST  = -1;

  localparam bit [7:0] ADDR_ID      = 8'h00;
  localparam bit [7:0] ADDR_SCRATCH = 8'h01;
  localparam bit [7:0] ADDR_COMMAND = 8'h02;
  localparam bit [7:0] ADDR_STATUS  = 8'h03;
  localparam bit [7:0] ADDR_TILES   = 8'h04;
  localparam bit [7:0] ADDR_RECORDS = 8'h05;

  localparam bit [31:0] ID_VALUE = {16'h4B4D, 8'h00, (REVISION == REV_B1) ? 8'hB1 : 8'hA0};

  typedef struct {
    bit        valid;
    bit [31:0] data;
    int        kind;
    int        serial;
    bit        optional;
    bit        write;
  } slot_t;

  typedef struct {
    bit [31:0] header;
    bit [31:0] payload;
    int        serial;
    bit        ours;
  } packet_t;

  slot_t      ring_slots[$];
  packet_t    ring_packets[$];
  packet_t    ring_current;
  bit         payload_due        = 1'b0;
  bit         ring_armed         = 1'b0;
  bit         ring_reset_event   = 1'b0;
  int         ring_edges         = 0;
  int         ring_serial      = 0;
  int         ring_code[int];
  bit [31:0]  ring_data[int];
  realtime    ring_arrival[int];
  bit         ring_done[int];
  realtime    last_ring_arrival  = 0.0;

  always @(negedge ring_rst_n) begin
    ring_edges       = 0;
    ring_reset_event = 1'b1;
  end

  always @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      ring_edges = 0;
      ring_armed = 1'b1;
    end else if (ring_edges < 100) begin
      ring_edges = ring_edges + 1;
    end
  end

  always @(negedge ring_clk)
    ring_step();

  function automatic void ring_step();
    slot_t slot;
    if (!ring_armed) begin
      ring_in_valid = 1'b0;
      return;
    end

    // words in the node are dropped by a ring reset
    if (ring_reset_event) begin
      ring_reset_event = 1'b0;
      foreach (ring_slots[i])
        ring_slots[i].optional = 1'b1;
      if (payload_due) begin
        payload_due = 1'b0;
        ring_done[ring_current.serial] = 1'b1;
        ring_code[ring_current.serial] = CODE_LOST;
      end
    end

    // monitor: ring_out carries the word driven two falling edges ago
    if (ring_slots.size() >= 2)
      ring_check(ring_slots.pop_front());

    // master: nothing in the first three cycles after a ring reset
    slot.valid    = 1'b0;
    slot.data     = 32'd0;
    slot.kind     = SLOT_IDLE;
    slot.serial = -1;
    slot.optional = 1'b0;
    slot.write    = 1'b0;
    if (payload_due && ring_rst_n && ring_edges >= 3) begin
      payload_due   = 1'b0;
      slot.valid    = 1'b1;
      slot.data     = ring_current.payload;
      slot.kind     = ring_current.ours ? SLOT_PAYLOAD : SLOT_FORWARD;
      slot.serial = ring_current.serial;
      slot.write    = ring_current.header[26];
    end else if (!payload_due && ring_packets.size() > 0 && ring_rst_n && ring_edges >= 3) begin
      ring_current  = ring_packets.pop_front();
      ring_current.ours = ring_current.header[31] == 1'b0 && ring_current.header[30:27] == ring_id;
      payload_due   = 1'b1;
      slot.valid    = 1'b1;
      slot.data     = ring_current.header;
      slot.kind     = ring_current.ours ? SLOT_HEADER : SLOT_FORWARD;
      slot.serial = ring_current.serial;
      slot.write    = ring_current.header[26];
      if (ring_current.serial >= 0)
        ring_arrival[ring_current.serial] = $realtime + ring_period / 2.0;
    end
    ring_in_valid = slot.valid;
    ring_in_data  = slot.valid ? slot.data : rand32();
    ring_slots.push_back(slot);
  endfunction

  function automatic void ring_check(slot_t slot);
    bit [31:0] expected;
    int        code;
    if (!slot.valid) begin
      if (ring_out_valid !== 1'b0)
        fail($sformatf("ring_out_valid is %b two cycles after an idle ring cycle (data %h)",
                       ring_out_valid, ring_out_data));
      return;
    end
    if (ring_out_valid !== 1'b1) begin
      if (!slot.optional)
        fail($sformatf("ring word %h (%s) was not forwarded or answered two cycles later",
                       slot.data, slot.kind == SLOT_FORWARD ? "forward" : "request"));
      if (slot.serial >= 0 && slot.kind != SLOT_FORWARD) begin
        ring_code[slot.serial] = CODE_LOST;
        ring_done[slot.serial] = 1'b1;
      end else if (slot.serial >= 0 && slot.kind == SLOT_FORWARD && slot.optional) begin
        ring_done[slot.serial] = 1'b1;
      end
      return;
    end
    case (slot.kind)
      SLOT_FORWARD: begin
        if (ring_out_data !== slot.data)
          fail($sformatf("forwarded ring word %h came out as %h", slot.data, ring_out_data));
      end
      SLOT_HEADER: begin
        expected = {1'b1, ring_id, slot.data[26], 2'b00, slot.data[23:16], 8'h00, slot.data[7:0]};
        code     = int'(ring_out_data[25:24]);
        if ((ring_out_data & 32'hFCFF_FFFF) !== expected)
          fail($sformatf("response header %h to request %h, expected %h with any code",
                         ring_out_data, slot.data, expected));
        ring_code[slot.serial] = code;
      end
      SLOT_PAYLOAD: begin
        ring_data[slot.serial] = ring_out_data;
        if (!ring_code.exists(slot.serial) || ring_code[slot.serial] == CODE_LOST) begin
          if (!slot.optional)
            fail("response payload without its header");
          ring_code[slot.serial] = CODE_LOST;
        end else if ((slot.write || ring_code[slot.serial] != CODE_OK) && ring_out_data !== 32'd0) begin
          fail($sformatf("response payload %h of a %s with code %0d, expected 0",
                         ring_out_data, slot.write ? "write" : "read", ring_code[slot.serial]));
        end
        ring_done[slot.serial] = 1'b1;
      end
      default: ;
    endcase
  endfunction

  task automatic ring_wait_drained();
    while (ring_packets.size() > 0 || payload_due || ring_slots.size() > 0 &&
           (ring_slots[0].valid || ring_slots.size() > 1 && ring_slots[1].valid))
      @(negedge ring_clk);
    @(negedge ring_clk);
    @(negedge ring_clk);
  endtask

  // raw packet, checked by the monitor as forwarded or answered
  task automatic ring_raw(bit [31:0] header, bit [31:0] payload);
    packet_t packet;
    packet.header   = header;
    packet.payload  = payload;
    packet.serial = ring_serial++;
    packet.ours     = 1'b0;
    ring_packets.push_back(packet);
  endtask

  task automatic ring_access(bit write, bit [7:0] address, bit [31:0] write_data,
                             output int code, output bit [31:0] read_data);
    packet_t packet;
    int      serial;
    serial        = ring_serial++;
    packet.header   = {1'b0, ring_id, write, 2'b00, 8'(serial), 8'h00, address};
    packet.payload  = write ? write_data : 32'd0;
    packet.serial = serial;
    packet.ours     = 1'b1;
    ring_packets.push_back(packet);
    while (!ring_done.exists(serial))
      @(negedge ring_clk);
    code      = ring_code.exists(serial) ? ring_code[serial] : CODE_LOST;
    read_data = ring_data.exists(serial) ? ring_data[serial] : 32'd0;
    ring_done.delete(serial);
    ring_code.delete(serial);
    ring_data.delete(serial);
    last_ring_arrival = ring_arrival[serial];
    ring_arrival.delete(serial);
  endtask

  function automatic string code_name(int code);
    case (code)
      CODE_OK:    return "OK";
      CODE_RESET: return "RESET";
      CODE_BUSY:  return "BUSY";
      CODE_ERROR: return "ERROR";
      default:    return "lost";
    endcase
  endfunction

  task automatic ring_expect(bit write, bit [7:0] address, bit [31:0] write_data,
                             int expected_code, bit check_data, bit [31:0] expected_data);
    int        code;
    bit [31:0] data;
    ring_access(write, address, write_data, code, data);
    if (code != expected_code)
      fail($sformatf("ring %s of %h: code %s, expected %s (request at %0.3f ns, %0.3f ns after rst_n last rose)",
                     write ? "write" : "read", address, code_name(code), code_name(expected_code),
                     last_ring_arrival, last_ring_arrival - core_release_time));
    else if (check_data && data !== expected_data)
      fail($sformatf("ring read of %h: data %h, expected %h", address, data, expected_data));
  endtask

  // read a core register until the node has a snapshot after a core reset
  task automatic ring_read_core(bit [7:0] address, output bit [31:0] data);
    int code;
    for (int attempt = 0; attempt < 40; attempt++) begin
      ring_access(1'b0, address, 32'd0, code, data);
      if (code == CODE_OK)
        return;
      if (code != CODE_RESET)
        fail($sformatf("ring read of %h: code %s, expected OK or RESET", address, code_name(code)));
      if (!rst_n)
        attempt = 0;
    end
    fail($sformatf("ring read of %h still not OK 40 requests after the core reset", address));
  endtask

  // exact counters once traffic has settled
  task automatic check_counters(string where);
    bit [31:0] tiles;
    bit [31:0] records;
    bit [31:0] status;
    wait_idle();
    #100;
    ring_read_core(ADDR_TILES, tiles);
    if (tiles != 32'(bench_tiles))
      fail($sformatf("%s: TILES %0d, bench counted %0d", where, tiles, bench_tiles));
    ring_read_core(ADDR_RECORDS, records);
    if (records != 32'(bench_records))
      fail($sformatf("%s: RECORDS %0d, bench counted %0d", where, records, bench_records));
    ring_read_core(ADDR_STATUS, status);
    if (status != flag_model.status(1'b0))
      fail($sformatf("%s: STATUS %h when idle, expected %h", where, status, flag_model.status(1'b0)));
    if (tiles == 32'(bench_tiles) && records == 32'(bench_records) && status == flag_model.status(1'b0))
      note($sformatf("%s: TILES %0d RECORDS %0d STATUS %0h as counted", where, tiles, records, status));
  endtask

  // Counters during traffic come from a snapshot at most 60 ns older than the
  // request. It is also more than 10 ns old, because the ring copies a capture
  // two edges after the returned toggle and the read data leave one edge after
  // the header.
  task automatic check_counters_live(string where);
    bit [31:0] tiles;
    bit [31:0] records;
    longint    tiles_low;
    longint    tiles_high;
    longint    records_low;
    longint    records_high;
    realtime   arrival;
    ring_read_core(ADDR_TILES, tiles);
    arrival = last_ring_arrival;
    counts_between(arrival - 65.0, arrival - 10.0, tiles_low, tiles_high, records_low, records_high);
    if (tiles < tiles_low || tiles > tiles_high)
      fail($sformatf("%s: TILES %0d outside %0d..%0d counted around the request", where, tiles, tiles_low, tiles_high));
    ring_read_core(ADDR_RECORDS, records);
    arrival = last_ring_arrival;
    counts_between(arrival - 65.0, arrival - 10.0, tiles_low, tiles_high, records_low, records_high);
    if (records < records_low || records > records_high)
      fail($sformatf("%s: RECORDS %0d outside %0d..%0d counted around the request", where, records, records_low, records_high));
  endtask

  // clear at a quiet moment, then the counters read 0
  task automatic ring_clear(string where);
    bit [31:0] data;
    wait_idle();
    ring_expect(1'b1, ADDR_COMMAND, 32'd1, CODE_OK, 1'b0, 32'd0);
    counts_cleared();
    #150;
    ring_read_core(ADDR_TILES, data);
    if (data != 0)
      fail($sformatf("%s: TILES %0d after a clear", where, data));
    ring_read_core(ADDR_RECORDS, data);
    if (data != 0)
      fail($sformatf("%s: RECORDS %0d after a clear", where, data));
  endtask

  task automatic pulse_ring_reset(realtime width);
    ring_rst_n = 1'b0;
    #(width);
    ring_rst_n = 1'b1;
  endtask

  // ===========================================================================
  // Runs
  // ===========================================================================

  voxel_t voxels[$];
  int     tile_id;

  function automatic void queue_lidar(int count, int layout, int gap_percent, int gap_max, int kind);
    lidar_set(count, voxels);
    void'(queue_tile(voxels, layout, gap_percent, gap_max, kind));
  endfunction

  function automatic void queue_cluster(int count, int layout, int gap_percent, int gap_max);
    cluster_set(count, voxels);
    void'(queue_tile(voxels, layout, gap_percent, gap_max, KIND_PLAIN));
  endfunction

  function automatic void queue_slab(int x0, int y0, int z0, int step, int extra, bit far_corner, int layout);
    slab_set(x0, y0, z0, step, extra, far_corner, voxels);
    void'(queue_tile(voxels, layout, 0, 0, KIND_PLAIN));
  endfunction

  // ---------------------------------------------------------------------------
  // workload: sustained 256-voxel lidar tiles and the throughput figures
  // ---------------------------------------------------------------------------

  task automatic run_workload();
    int     ids[$];
    longint window;
    longint probes;
    longint interval;
    longint worst;
    for (int i = 0; i < 6; i++) begin
      lidar_set(256, voxels);
      ids.push_back(queue_tile(voxels, LAYOUT_PAIRS, 0, 0, KIND_MEASURED));
    end
    wait_idle();
    worst  = 0;
    probes = 0;
    for (int i = 2; i < ids.size(); i++) begin
      interval = last_cycle[ids[i]] - last_cycle[ids[i - 1]];
      if (interval > worst)
        worst = interval;
      probes += measured_probes[ids[i]];
      note($sformatf("tile %0d: %0d cycles since the previous tile, %0d probes, %0d records",
                     ids[i], interval, measured_probes[ids[i]], measured_records[ids[i]]));
    end
    window = last_cycle[ids[ids.size() - 1]] - last_cycle[ids[1]];
    $display("FIGURE tile_cycles %0d", worst);
    $display("FIGURE cycles_per_probe %0.3f", real'(window) / real'(probes));
    check_counters("workload");
  endtask

  // ---------------------------------------------------------------------------
  // full: largest key with neighbours, far corner, overflow, rank sharing
  // ---------------------------------------------------------------------------

  task automatic run_full();
    beat_t     beats[$];
    bit [79:0] words[0:63];
    int        largest;
    tile_model model;

    // far corner empty in a small tile: probes of it find padding
    for (int i = 0; i < 64; i++)
      words[i] = 80'd0;
    $readmemh("tests/cases/far_corner.hex", words);
    load_case(words, beats);
    tile_id = queue_beats(beats, KIND_PLAIN);
    expect_far_corner(tile_id, REVISION == REV_A0);

    // the same tile with a voxel at the far corner
    for (int i = 0; i < 64; i++)
      words[i] = 80'd0;
    $readmemh("tests/cases/far_corner_taken.hex", words);
    load_case(words, beats);
    tile_id = queue_beats(beats, KIND_PLAIN);
    expect_far_corner(tile_id, 1'b0);

    // full tile at the top level, far corner empty: largest key is (126,127,63)
    queue_slab(64, 96, 63, -1, 0, 1'b0, LAYOUT_PAIRS);
    model   = source_models[source_models.size() - 1];
    largest = model.largest_key_row();
    if (model.records_of_centre(largest) < 4)
      fail("bench: largest-key voxel of the full tile has too few neighbours");
    note($sformatf("full tile: largest-key voxel row %0d has %0d records", largest,
                   model.records_of_centre(largest)));

    // full tile with the far corner taken, and no overflow from either
    queue_slab(64, 96, 63, -1, 0, 1'b1, LAYOUT_PAIRS);
    check_counters("2,048 voxels");

    // 2,100 voxels: the last 52 are neighbours and must be dropped
    queue_slab(0, 0, 0, 1, 52, 1'b0, LAYOUT_PAIRS);

    // centre at even rank with neighbours at the next rank
    rank_set(256, 100, voxels);
    void'(queue_tile(voxels, LAYOUT_PAIRS, 0, 0, KIND_PLAIN));
    rank_set(256, 36, voxels);
    void'(queue_tile(voxels, LAYOUT_PAIRS, 0, 0, KIND_PLAIN));
    rank_set(512, 254, voxels);
    void'(queue_tile(voxels, LAYOUT_PAIRS, 0, 0, KIND_PLAIN));

    check_counters("full");
  endtask

  function automatic void load_case(bit [79:0] words[0:63], output beat_t beats[$]);
    beat_t beat;
    beats.delete();
    for (int i = 0; i < 64; i++) begin
      if (words[i][79:76] != 4'h1)
        break;
      beat.data  = words[i][63:0];
      beat.keep  = words[i][71:64];
      beat.last  = words[i][72];
      beat.first = 1'b0;
      beat.gap   = 0;
      beats.push_back(beat);
    end
  endfunction

  // The far-corner tiles give the padding record in A0 only. No voxel of
  // these tiles has row 0, so a record with in_row 0 can only come from padding.
  function automatic void expect_far_corner(int id, bit padding);
    tile_model model;
    int        padding_records;
    model = source_models[source_models.size() - 1];
    padding_records = 0;
    foreach (model.records[record])
      if (record[15:5] == 0 && (record[4:0] == 14 || record[4:0] == 16 || record[4:0] == 22))
        padding_records++;
    if (padding && padding_records == 0)
      fail("bench: far-corner case has no padding record in the model");
    if (!padding && padding_records != 0)
      fail("bench: far-corner case has a padding record in the model");
    note($sformatf("far-corner tile %0d: %0d records, %0d with in_row 0", id, model.record_total, padding_records));
  endfunction

  // ---------------------------------------------------------------------------
  // small_full: a short search followed by a full sort
  // ---------------------------------------------------------------------------

  task automatic run_small_full();
    voxel_t none[$];
    none.delete();
    void'(queue_tile(none, LAYOUT_PAIRS, 0, 0, KIND_PLAIN));
    queue_slab(rand_range(0, 64), rand_range(0, 96), 0, 1, 0, 1'b0, LAYOUT_PAIRS);
    point_set(1, 60, 60, 30, voxels);
    void'(queue_tile(voxels, LAYOUT_PAIRS, 0, 0, KIND_PLAIN));
    queue_slab(rand_range(0, 64), rand_range(0, 96), 63, -1, 0, 1'b0, LAYOUT_PAIRS);
    cluster_set(100, voxels);
    void'(queue_tile(voxels, LAYOUT_PAIRS, 0, 0, KIND_PLAIN));
    queue_slab(rand_range(0, 64), rand_range(0, 96), 20, 1, 0, 1'b0, LAYOUT_PAIRS);
    check_counters("small_full");
  endtask

  // ---------------------------------------------------------------------------
  // slots: empty and one-slot beats, mixed tkeep, input gaps
  // ---------------------------------------------------------------------------

  task automatic run_slots();
    beat_t     beats[$];
    bit [79:0] words[0:63];
    for (int i = 0; i < 64; i++)
      words[i] = 80'd0;
    $readmemh("tests/cases/slot_holes.hex", words);
    load_case(words, beats);
    void'(queue_beats(beats, KIND_PLAIN));
    for (int i = 0; i < 6; i++) begin
      cluster_set(rand_range(1, 40), voxels);
      void'(queue_tile(voxels, LAYOUT_SLOTS, 20, 3, KIND_PLAIN));
    end
    lidar_set(256, voxels);
    void'(queue_tile(voxels, LAYOUT_SLOTS, 10, 5, KIND_PLAIN));
    slab_set(rand_range(0, 64), rand_range(0, 96), 40, 1, 0, 1'b0, voxels);
    void'(queue_tile(voxels, LAYOUT_SLOTS, 5, 4, KIND_PLAIN));
    cluster_set(3, voxels);
    void'(queue_tile(voxels, LAYOUT_SLOTS, 0, 0, KIND_PLAIN));
    check_counters("slots");
  endtask

  // ---------------------------------------------------------------------------
  // stalls: output back-pressure and input gaps
  // ---------------------------------------------------------------------------

  task automatic run_stalls();
    voxel_t none[$];
    int     size;
    sink_mode     = SINK_BURSTY;
    ready_percent = 40;
    none.delete();
    for (int i = 0; i < 9; i++) begin
      case (rand_range(0, 5))
        0: void'(queue_tile(none, LAYOUT_PAIRS, 0, 0, KIND_PLAIN));
        1: queue_cluster(rand_range(1, 4), LAYOUT_SLOTS, 30, 6);
        2: queue_lidar(256, LAYOUT_PAIRS, 15, 8, KIND_PLAIN);
        3: queue_cluster(rand_range(100, 400), LAYOUT_PAIRS, 25, 10);
        4: queue_lidar(rand_range(50, 200), LAYOUT_SLOTS, 10, 200, KIND_PLAIN);
        default: queue_cluster(rand_range(5, 60), LAYOUT_PAIRS, 50, 3);
      endcase
    end
    // one long stop of the output
    while (!(tiles_done >= 2))
      @(negedge clk);
    sink_mode = SINK_READY;
    force_stall(6000);
    sink_mode = SINK_BURSTY;
    check_counters("stalls");
    sink_mode = SINK_READY;
  endtask

  task automatic force_stall(int cycles);
    int saved;
    saved         = ready_percent;
    ready_percent = 0;
    sink_mode     = SINK_RANDOM;
    wait_cycles(cycles);
    ready_percent = saved;
  endtask

  // ---------------------------------------------------------------------------
  // core_reset: reset in mid-tile, mid-sort and mid-output
  // ---------------------------------------------------------------------------

  task automatic run_core_reset();
    ring_expect(1'b1, ADDR_SCRATCH, 32'hC0DE_0001, CODE_OK, 1'b0, 32'd0);

    // mid-tile: after 40 of 128 beats
    queue_lidar(256, LAYOUT_PAIRS, 0, 0, KIND_PLAIN);
    queue_lidar(256, LAYOUT_PAIRS, 0, 0, KIND_PLAIN);
    while (!(tile_open && beats_in_tile >= 40))
      @(negedge clk);
    pulse_core_reset(12);
    note("core reset after 40 beats of a tile");
    expect_after_reset("mid-tile");
    check_counters("after mid-tile reset");

    // mid-sort: a full tile searched while the next one sorts
    queue_slab(0, 0, 10, 1, 0, 1'b0, LAYOUT_PAIRS);
    queue_cluster(200, LAYOUT_PAIRS, 0, 0);
    while (source_beats.size() > 0 || beat_loaded || tile_open)
      @(negedge clk);
    wait_cycles(500);
    pulse_core_reset(5);
    note("core reset while a full tile is searched and the next one sorts");
    expect_after_reset("mid-sort");

    // mid-output: after 20 records of a tile, with its successor loading
    queue_lidar(256, LAYOUT_PAIRS, 0, 0, KIND_PLAIN);
    queue_lidar(256, LAYOUT_PAIRS, 0, 0, KIND_PLAIN);
    queue_lidar(256, LAYOUT_PAIRS, 0, 0, KIND_PLAIN);
    while (!(packet_open && packet_records >= 20))
      @(negedge clk);
    pulse_core_reset(3);
    note("core reset after 20 records of a packet");
    expect_after_reset("mid-output");

    // mid-output under back-pressure
    sink_mode     = SINK_RANDOM;
    ready_percent = 10;
    queue_lidar(256, LAYOUT_PAIRS, 0, 0, KIND_PLAIN);
    queue_cluster(40, LAYOUT_PAIRS, 0, 0);
    while (!(packet_open && packet_records >= 5))
      @(negedge clk);
    ready_percent = 0;
    wait_cycles(200);
    pulse_core_reset(20);
    note("core reset with the output stalled");
    ready_percent = 50;
    expect_after_reset("stalled-output");
    sink_mode = SINK_READY;

    // the ring register survives, the counters restart
    ring_expect(1'b0, ADDR_SCRATCH, 32'd0, CODE_OK, 1'b1, 32'hC0DE_0001);
    check_counters("core_reset");
  endtask

  // every tile not yet offered at the reset, and one more, complete in full
  task automatic expect_after_reset(string where);
    int start_done;
    int expected;
    start_done = tiles_done;
    queue_lidar(256, LAYOUT_PAIRS, 0, 0, KIND_PLAIN);
    expected = next_tile_id - 1 - last_flushed_id;
    wait_idle();
    if (tiles_done != start_done + expected)
      fail($sformatf("after the %s reset %0d tiles completed, expected %0d", where,
                     tiles_done - start_done, expected));
  endtask

  // ---------------------------------------------------------------------------
  // ring: registers, codes, forwarding, counters
  // ---------------------------------------------------------------------------

  task automatic run_ring();
    bit [31:0] data;
    int        code;
    int        first_code;
    int        second_code;

    // registers
    ring_expect(1'b0, ADDR_ID, 32'd0, CODE_OK, 1'b1, ID_VALUE);
    ring_expect(1'b0, ADDR_SCRATCH, 32'd0, CODE_OK, 1'b1, 32'd0);
    ring_expect(1'b1, ADDR_SCRATCH, 32'hDEAD_BEEF, CODE_OK, 1'b0, 32'd0);
    ring_expect(1'b0, ADDR_SCRATCH, 32'd0, CODE_OK, 1'b1, 32'hDEAD_BEEF);
    ring_expect(1'b1, ADDR_SCRATCH, 32'h1234_5678, CODE_OK, 1'b0, 32'd0);
    ring_expect(1'b0, ADDR_SCRATCH, 32'd0, CODE_OK, 1'b1, 32'h1234_5678);
    check_counters("after power-up");

    // errors
    ring_expect(1'b1, ADDR_ID, 32'h5555_5555, CODE_ERROR, 1'b0, 32'd0);
    ring_expect(1'b1, ADDR_STATUS, 32'h1, CODE_ERROR, 1'b0, 32'd0);
    ring_expect(1'b1, ADDR_TILES, 32'h7, CODE_ERROR, 1'b0, 32'd0);
    ring_expect(1'b1, ADDR_RECORDS, 32'h7, CODE_ERROR, 1'b0, 32'd0);
    ring_expect(1'b0, 8'h06, 32'd0, CODE_ERROR, 1'b1, 32'd0);
    ring_expect(1'b1, 8'h06, 32'h1, CODE_ERROR, 1'b0, 32'd0);
    ring_expect(1'b0, 8'h81, 32'd0, CODE_ERROR, 1'b1, 32'd0);
    ring_expect(1'b0, 8'hFF, 32'd0, CODE_ERROR, 1'b1, 32'd0);
    ring_expect(1'b0, ADDR_ID, 32'd0, CODE_OK, 1'b1, ID_VALUE);
    ring_expect(1'b0, ADDR_SCRATCH, 32'd0, CODE_OK, 1'b1, 32'h1234_5678);

    // busy while the core is loading and sorting
    queue_slab(0, 0, 30, 1, 0, 1'b0, LAYOUT_PAIRS);
    while (!(expect_models.size() == 1 && !tile_open))
      @(negedge clk);
    #100;
    ring_read_core(ADDR_STATUS, data);
    if (data != flag_model.status(1'b1))
      fail($sformatf("STATUS %h during a sort, expected %h", data, flag_model.status(1'b1)));
    check_counters_live("during a full tile");
    queue_lidar(256, LAYOUT_PAIRS, 0, 0, KIND_PLAIN);
    queue_cluster(30, LAYOUT_PAIRS, 0, 0);
    check_counters("ring");

    // clear, then more tiles count from 0
    ring_clear("first clear");
    queue_cluster(20, LAYOUT_PAIRS, 0, 0);
    queue_cluster(0, LAYOUT_PAIRS, 0, 0);
    check_counters("after clear");

    // a second command before the first reaches the core
    ring_command_pair(first_code, second_code);
    if (first_code != CODE_OK || second_code != CODE_BUSY)
      fail($sformatf("back-to-back COMMAND writes answered %s and %s, expected OK and BUSY",
                     code_name(first_code), code_name(second_code)));
    counts_cleared();
    #200;
    ring_expect(1'b1, ADDR_COMMAND, 32'd1, CODE_OK, 1'b0, 32'd0);
    #200;
    queue_cluster(25, LAYOUT_PAIRS, 0, 0);
    check_counters("after busy");

    // other nodes' traffic and responses pass unchanged
    ring_raw({1'b0, ring_id ^ 4'h3, 1'b1, 2'b00, 8'h5A, 8'h00, ADDR_SCRATCH}, 32'hFFFF_0000);
    ring_raw({1'b0, ring_id ^ 4'h8, 1'b0, 2'b00, 8'h11, 8'h00, ADDR_ID}, 32'd0);
    ring_raw({1'b1, ring_id, 1'b0, 2'b00, 8'h22, 8'h00, ADDR_ID}, ID_VALUE);
    ring_raw({1'b1, ring_id ^ 4'h1, 1'b1, 2'b11, 8'h33, 8'h00, 8'h77}, 32'h0);
    ring_expect(1'b1, ADDR_SCRATCH, 32'hA5A5_0F0F, CODE_OK, 1'b0, 32'd0);
    ring_raw({1'b0, ring_id ^ 4'hF, 1'b1, 2'b00, 8'h44, 8'h00, ADDR_COMMAND}, 32'd1);
    ring_expect(1'b0, ADDR_SCRATCH, 32'd0, CODE_OK, 1'b1, 32'hA5A5_0F0F);
    ring_wait_drained();
    for (int i = 0; i < 12; i++) begin
      if (chance(50))
        ring_raw({1'b0, 4'(rand_range(0, 15)), 1'b1, 2'b00, 8'(i), 8'h00, ADDR_SCRATCH}, rand32());
      else
        ring_raw({1'b1, 4'(rand_range(0, 15)), 1'(rand_range(0, 1)), 2'(rand_range(0, 3)), 8'(i), 8'h00, 8'(rand_range(0, 7))}, rand32());
      if (chance(30))
        wait_ring_cycles(rand_range(1, 3));
    end
    ring_wait_drained();
    ring_expect(1'b0, ADDR_SCRATCH, 32'd0, CODE_OK, 1'b0, 32'd0);

    // ring reset, a new strap and an access in the fourth cycle after it
    ring_wait_drained();
    @(negedge ring_clk);
    #2.0;
    ring_rst_n = 1'b0;
    ring_id    = 4'h9;
    ring_expect_after_reset(1'b0, ADDR_SCRATCH, CODE_OK, 32'd0);
    ring_raw({1'b0, 4'h6, 1'b0, 2'b00, 8'h66, 8'h00, ADDR_ID}, 32'd0);
    ring_expect(1'b0, ADDR_ID, 32'd0, CODE_OK, 1'b1, ID_VALUE);
    check_counters("after ring reset");
  endtask

  // release the ring reset at a falling edge; the queued request goes out on
  // the fourth rising edge after it
  task automatic ring_expect_after_reset(bit write, bit [7:0] address, int expected_code, bit [31:0] expected_data);
    int        code;
    bit [31:0] data;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_access(write, address, 32'd0, code, data);
    if (code != expected_code || !write && data !== expected_data)
      fail($sformatf("first access after a ring reset: code %s data %h, expected %s %h",
                     code_name(code), data, code_name(expected_code), expected_data));
  endtask

  // two COMMAND writes with no gap between the packets
  task automatic ring_command_pair(output int first_code, output int second_code);
    packet_t packet;
    int      first;
    first = ring_serial;
    for (int i = 0; i < 2; i++) begin
      packet.header   = {1'b0, ring_id, 1'b1, 2'b00, 8'(ring_serial), 8'h00, ADDR_COMMAND};
      packet.payload  = 32'd1;
      packet.serial = ring_serial++;
      packet.ours     = 1'b1;
      ring_packets.push_back(packet);
    end
    while (!ring_done.exists(first) || !ring_done.exists(first + 1))
      @(negedge ring_clk);
    first_code  = ring_code.exists(first) ? ring_code[first] : CODE_LOST;
    second_code = ring_code.exists(first + 1) ? ring_code[first + 1] : CODE_LOST;
    for (int i = 0; i < 2; i++) begin
      ring_done.delete(first + i);
      ring_code.delete(first + i);
      ring_data.delete(first + i);
      ring_arrival.delete(first + i);
    end
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(negedge ring_clk);
  endtask

  // ---------------------------------------------------------------------------
  // ring_reset: ring resets while the core maps
  // ---------------------------------------------------------------------------

  task automatic run_ring_reset();
    bit [31:0] data;
    longint    tiles_before;
    int        code;

    ring_expect(1'b1, ADDR_SCRATCH, 32'h0BAD_CAFE, CODE_OK, 1'b0, 32'd0);

    // odd number of clears, then a ring reset while tiles map
    ring_clear("clear 1");
    ring_clear("clear 2");
    ring_clear("clear 3");
    for (int i = 0; i < 3; i++)
      queue_lidar(256, LAYOUT_PAIRS, 0, 0, KIND_PLAIN);
    while (!(tiles_done >= 1 && packet_open))
      @(negedge clk);
    wait_ring_cycles(3);
    #3.0;
    pulse_ring_reset(35.0);
    note("ring reset while mapping, after three clears");
    ring_expect(1'b0, ADDR_SCRATCH, 32'd0, CODE_OK, 1'b1, 32'd0);
    check_counters_live("after the ring reset");
    check_counters("ring reset after odd clears");

    // ring reset pulses during traffic, each followed by a checked access
    for (int i = 0; i < 3; i++)
      queue_lidar(256, LAYOUT_PAIRS, 0, 0, KIND_PLAIN);
    for (int pulse = 0; pulse < 4; pulse++) begin
      wait_cycles(rand_range(800, 3000));
      ring_expect(1'b1, ADDR_SCRATCH, 32'h1000 + pulse, CODE_OK, 1'b0, 32'd0);
      @(posedge ring_clk);
      #(0.3 + 2.0 * pulse);
      pulse_ring_reset(0.5 + 3.0 * pulse);
      ring_expect(1'b0, ADDR_SCRATCH, 32'd0, CODE_OK, 1'b1, 32'd0);
      ring_expect(1'b0, ADDR_ID, 32'd0, CODE_OK, 1'b1, ID_VALUE);
      check_counters_live($sformatf("after ring pulse %0d", pulse));
    end
    check_counters("ring pulses during traffic");

    // short pulses after a ring edge with no command pending: nothing executes
    for (int width = 1; width <= 3; width++) begin
      queue_cluster(6, LAYOUT_PAIRS, 0, 0);
      wait_idle();
      tiles_before = bench_tiles;
      @(posedge ring_clk);
      #0.2;
      pulse_ring_reset(real'(width));
      #200;
      ring_read_core(ADDR_TILES, data);
      if (data != 32'(tiles_before))
        fail($sformatf("%0d ns ring pulse with no command: TILES %0d, expected %0d", width, data, tiles_before));
      queue_cluster(4, LAYOUT_PAIRS, 0, 0);
      check_counters($sformatf("%0d ns ring pulse", width));
    end

    // short pulses while a clear is in flight: at most that clear executes
    for (int trial = 0; trial < 6; trial++) begin
      queue_cluster(5, LAYOUT_PAIRS, 0, 0);
      queue_cluster(5, LAYOUT_PAIRS, 0, 0);
      wait_idle();
      #100;
      tiles_before = bench_tiles;
      pulse_during_clear(trial % 3 + 1, trial / 3 + 1, code);
      #200;
      ring_read_core(ADDR_TILES, data);
      if (data == 32'(tiles_before)) begin
        note($sformatf("trial %0d: the clear in flight was dropped by the ring reset", trial));
      end else if (data == 0) begin
        note($sformatf("trial %0d: the clear in flight reached the core", trial));
        counts_cleared();
      end else begin
        fail($sformatf("trial %0d: TILES %0d after a ring pulse on a clear, expected %0d or 0", trial, data, tiles_before));
      end
      queue_cluster(4, LAYOUT_PAIRS, 0, 0);
      queue_cluster(4, LAYOUT_PAIRS, 0, 0);
      check_counters($sformatf("pulse trial %0d", trial));
    end
    ring_expect(1'b1, ADDR_COMMAND, 32'd1, CODE_OK, 1'b0, 32'd0);
    counts_cleared();
    #200;
    check_counters("ring_reset");
  endtask

  // COMMAND write, then a ring reset pulse just after the edge that takes its
  // header (edge 1) or payload (edge 2) or the edge after
  task automatic pulse_during_clear(int width, int edge_number, output int code);
    packet_t packet;
    int      serial;
    serial        = ring_serial++;
    packet.header   = {1'b0, ring_id, 1'b1, 2'b00, 8'(serial), 8'h00, ADDR_COMMAND};
    packet.payload  = 32'd1;
    packet.serial = serial;
    packet.ours     = 1'b1;
    ring_packets.push_back(packet);
    while (!ring_arrival.exists(serial))
      @(posedge ring_clk);
    #(ring_arrival[serial] + (edge_number - 1) * ring_period + 0.2 - $realtime);
    pulse_ring_reset(real'(width));
    while (!ring_done.exists(serial))
      @(negedge ring_clk);
    code = ring_code.exists(serial) ? ring_code[serial] : CODE_LOST;
    ring_done.delete(serial);
    ring_code.delete(serial);
    ring_data.delete(serial);
    ring_arrival.delete(serial);
  endtask

  // ---------------------------------------------------------------------------
  // core_pulse: short core resets during ring traffic, accesses in reset
  // ---------------------------------------------------------------------------

  bit ring_traffic_on = 1'b0;
  int traffic_errors  = 0;

  // background ring traffic: status reads and commands
  task automatic ring_traffic();
    int        code;
    bit [31:0] data;
    bit [7:0]  address;
    bit        write;
    while (ring_traffic_on) begin
      case (rand_range(0, 4))
        0: begin address = ADDR_COMMAND; write = 1'b1; end
        1: begin address = ADDR_STATUS;  write = 1'b0; end
        2: begin address = ADDR_TILES;   write = 1'b0; end
        3: begin address = ADDR_RECORDS; write = 1'b0; end
        default: begin address = ADDR_SCRATCH; write = 1'b0; end
      endcase
      ring_access(write, address, 32'd1, code, data);
      if (address == ADDR_SCRATCH) begin
        if (code != CODE_OK || data != 32'h5CA7_C4ED)
          fail($sformatf("SCRATCH read during core resets: %s %h", code_name(code), data));
      end else if (code == CODE_LOST || code == CODE_ERROR || code == CODE_BUSY && address != ADDR_COMMAND) begin
        fail($sformatf("access to %h during core resets answered %s", address, code_name(code)));
      end
    end
  endtask

  task automatic run_core_pulse();
    int        code;
    bit [31:0] data;
    int        widths[3];
    widths[0] = 1;
    widths[1] = 3;
    widths[2] = 20;

    ring_expect(1'b1, ADDR_SCRATCH, 32'h5CA7_C4ED, CODE_OK, 1'b0, 32'd0);

    // pulses of 1, 3 and 20 cycles during ring writes and status reads
    for (int round = 0; round < 6; round++) begin
      queue_cluster(8, LAYOUT_PAIRS, 0, 0);
      wait_idle();
      ring_traffic_on = 1'b1;
      fork
        ring_traffic();
      join_none
      wait_cycles(rand_range(20, 120));
      pulse_core_reset(widths[round % 3]);
      note($sformatf("core reset pulse of %0d cycles", widths[round % 3]));
      wait_cycles(rand_range(10, 80));
      ring_traffic_on = 1'b0;
      wait_ring_cycles(10);
      ring_wait_drained();

      // checked access: the counters restart, the command path is free
      ring_read_core(ADDR_TILES, data);
      if (data != 0)
        fail($sformatf("TILES %0d after a %0d-cycle core reset", data, widths[round % 3]));
      ring_expect(1'b1, ADDR_COMMAND, 32'd1, CODE_OK, 1'b0, 32'd0);
      #150;
      queue_cluster(5, LAYOUT_PAIRS, 0, 0);
      queue_cluster(0, LAYOUT_PAIRS, 0, 0);
      check_counters($sformatf("after a %0d-cycle core reset", widths[round % 3]));
    end

    // accesses while rst_n is low are answered RESET
    queue_lidar(256, LAYOUT_PAIRS, 0, 0, KIND_PLAIN);
    while (!(tile_open && beats_in_tile >= 10))
      @(negedge clk);
    @(negedge clk);
    #0.2;
    rst_n = 1'b0;
    #50;
    ring_expect(1'b0, ADDR_STATUS, 32'd0, CODE_RESET, 1'b1, 32'd0);
    ring_expect(1'b0, ADDR_TILES, 32'd0, CODE_RESET, 1'b1, 32'd0);
    ring_expect(1'b0, ADDR_RECORDS, 32'd0, CODE_RESET, 1'b1, 32'd0);
    ring_expect(1'b1, ADDR_COMMAND, 32'd1, CODE_RESET, 1'b0, 32'd0);
    ring_expect(1'b0, ADDR_SCRATCH, 32'd0, CODE_OK, 1'b1, 32'h5CA7_C4ED);
    ring_expect(1'b0, ADDR_ID, 32'd0, CODE_OK, 1'b1, ID_VALUE);
    @(negedge clk);
    #0.2;
    rst_n = 1'b1;
    ring_read_core(ADDR_TILES, data);
    if (data != 0)
      fail($sformatf("TILES %0d after a long core reset", data));

    // an access in flight when rst_n falls is answered, never lost
    for (int trial = 0; trial < 6; trial++) begin
      queue_cluster(8, LAYOUT_PAIRS, 0, 0);
      wait_idle();
      #100;
      in_flight_access(trial);
      check_counters($sformatf("in-flight trial %0d", trial));
    end
    ring_expect(1'b0, ADDR_SCRATCH, 32'd0, CODE_OK, 1'b1, 32'h5CA7_C4ED);

    // end of the RESET answers after long resets of each domain
    check_release_windows();
    queue_cluster(6, LAYOUT_PAIRS, 0, 0);
    check_counters("after the release windows");
  endtask

  task automatic in_flight_access(int trial);
    packet_t   packet;
    int        serial;
    int        code;
    bit [7:0]  address;
    address         = (trial % 3 == 0) ? ADDR_COMMAND : (trial % 3 == 1) ? ADDR_STATUS : ADDR_TILES;
    serial        = ring_serial++;
    packet.header   = {1'b0, ring_id, address == ADDR_COMMAND, 2'b00, 8'(serial), 8'h00, address};
    packet.payload  = (address == ADDR_COMMAND) ? 32'd1 : 32'd0;
    packet.serial = serial;
    packet.ours     = 1'b1;
    ring_packets.push_back(packet);
    while (!ring_arrival.exists(serial))
      @(posedge ring_clk);
    #(ring_arrival[serial] + (trial / 3) * ring_period + 0.5 - $realtime);
    rst_n = 1'b0;
    while (!ring_done.exists(serial))
      @(negedge ring_clk);
    code = ring_code.exists(serial) ? ring_code[serial] : CODE_LOST;
    if (code != CODE_OK && code != CODE_RESET)
      fail($sformatf("access to %h in flight at a core reset answered %s", address, code_name(code)));
    else
      note($sformatf("access to %h in flight at a core reset answered %s", address, code_name(code)));
    ring_done.delete(serial);
    ring_code.delete(serial);
    ring_data.delete(serial);
    ring_arrival.delete(serial);
    #40;
    @(negedge clk);
    #0.2;
    rst_n = 1'b1;
  endtask

  // ---------------------------------------------------------------------------
  // release windows: RESET answers end with the first snapshot after a reset
  // ---------------------------------------------------------------------------

  // Each reset synchronizer releases on the second edge of its clock. After a
  // ring reset the crossing reset falls on ring edge 3, the snapshot request
  // toggles on edge 4 and its return is copied on edge 7. After a core reset
  // the ring node's copy of rst_n adds a sync_cell, so the crossing reset
  // falls on edge 5 and the first copy lands on edge 9. A core-register read
  // whose header the node registers on an earlier edge is answered RESET.
  task automatic release_window_read(bit ring_side, int edge_number, output int code);
    bit [31:0] data;
    realtime   release_time;
    wait_idle();
    ring_wait_drained();
    @(posedge ring_clk);
    #0.5;
    if (ring_side)
      ring_rst_n = 1'b0;
    else
      rst_n = 1'b0;
    repeat (5) @(posedge ring_clk);
    #0.5;
    if (ring_side)
      ring_rst_n = 1'b1;
    else
      rst_n = 1'b1;
    release_time = $realtime;
    #(10.0 * edge_number - 7.0);
    ring_access(1'b0, ADDR_STATUS, 32'd0, code, data);
    if (int'((last_ring_arrival - release_time + 0.5) / 10.0) != edge_number)
      fail($sformatf("bench: window read reached the node %0.3f ns after the release, not on edge %0d",
                     last_ring_arrival - release_time, edge_number));
  endtask

  task automatic check_release_windows();
    int last_reset_edge[2];
    int code;
    last_reset_edge[0] = 8;
    last_reset_edge[1] = 6;
    for (int side = 0; side < 2; side++) begin
      for (int edge_number = last_reset_edge[side]; edge_number <= last_reset_edge[side] + 1; edge_number++) begin
        release_window_read(side[0], edge_number, code);
        if (code != (edge_number == last_reset_edge[side] ? CODE_RESET : CODE_OK))
          fail($sformatf("STATUS read on ring edge %0d after a %s reset answered %s, expected RESET up to edge %0d and OK after",
                         edge_number, side ? "ring" : "core", code_name(code), last_reset_edge[side]));
        else
          note($sformatf("STATUS read on ring edge %0d after a %s reset answered %s", edge_number,
                         side ? "ring" : "core", code_name(code)));
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // snapshot_reset: core resets swept across the snapshot copy during reads
  // ---------------------------------------------------------------------------

  // ring edges since rst_n last rose, read between edges
  int core_ring_edges = 0;

  always @(posedge ring_clk) begin
    if (!rst_n)
      core_ring_edges = 0;
    else
      core_ring_edges = core_ring_edges + 1;
  end

  bit       stream_on = 1'b0;
  int       stream_serials[$];
  bit [7:0] stream_addresses[$];

  // back-to-back reads of STATUS, TILES and RECORDS
  task automatic read_stream();
    packet_t  packet;
    bit [7:0] address;
    int       index;
    index = 0;
    while (stream_on) begin
      if (ring_packets.size() < 2) begin
        address        = ADDR_STATUS + 8'(index % 3);
        packet.serial  = ring_serial++;
        packet.header  = {1'b0, ring_id, 1'b0, 2'b00, 8'(packet.serial), 8'h00, address};
        packet.payload = 32'd0;
        packet.ours    = 1'b1;
        ring_packets.push_back(packet);
        stream_serials.push_back(packet.serial);
        stream_addresses.push_back(address);
        index++;
      end
      @(posedge ring_clk);
    end
  endtask

  // Every answer is RESET with data 0, or OK with the values of one snapshot:
  // those from before the reset until the first RESET answer, the cleared ones
  // after it. The node sees rst_n about two ring cycles after it falls, so an
  // OK answer to a request that arrives three cycles after the fall is late.
  task automatic snapshot_trial(int trial, realtime offset, int width);
    bit [31:0] old_value[3];
    bit [31:0] expected;
    realtime   tlast_time;
    realtime   start_time;
    realtime   fall_time;
    realtime   release_time;
    realtime   arrival;
    bit        seen_reset;
    int        ok_after;
    int        serial;
    int        code;
    int        which;
    bit [7:0]  address;
    bit [31:0] data;
    int        x;
    int        y;
    int        z;

    // one finished tile of a 2 x 2 x 2 block: TILES 1, RECORDS 64
    x = rand_range(1, 120);
    y = rand_range(1, 120);
    z = rand_range(1, 60);
    start_set();
    for (int i = 0; i < 8; i++)
      void'(add_point(x + i % 2, y + (i / 2) % 2, z + i / 4));
    finish_set(voxels);
    void'(queue_tile(voxels, LAYOUT_PAIRS, 0, 0, KIND_PLAIN));
    wait_idle();

    // a second tile loaded and sorting, so STATUS reads busy
    cluster_set(64, voxels);
    void'(queue_tile(voxels, LAYOUT_PAIRS, 0, 0, KIND_PLAIN));
    while (source_beats.size() > 0 || beat_loaded || tile_open)
      @(negedge clk);
    tlast_time   = $realtime;
    old_value[0] = flag_model.status(1'b1);
    old_value[1] = 32'(bench_tiles);
    old_value[2] = 32'(bench_records);

    // reference edge on the snapshot rhythm, reads one edge later on odd trials
    do begin
      @(negedge ring_clk);
    end while ($realtime < tlast_time + 40.0 || core_ring_edges % 3 != 0);
    start_time = $realtime + ring_period / 2.0;
    if (trial % 2 == 1)
      @(negedge ring_clk);
    stream_on = 1'b1;
    fork
      read_stream();
    join_none

    // the reset
    #(start_time + 60.0 + offset - $realtime);
    rst_n     = 1'b0;
    fall_time = $realtime;
    repeat (width) @(negedge clk);
    #0.2;
    rst_n        = 1'b1;
    release_time = $realtime;

    // answers in order until three OK answers after the first RESET
    seen_reset = 1'b0;
    ok_after   = 0;
    while (stream_serials.size() > 0 || stream_on) begin
      @(negedge ring_clk);
      if (stream_on && $realtime > release_time + 40.0 * ring_period) begin
        fail($sformatf("trial %0d: no OK answer %0.1f ns after the core reset", trial, $realtime - release_time));
        stream_on = 1'b0;
      end
      while (stream_serials.size() > 0 && ring_done.exists(stream_serials[0])) begin
        serial  = stream_serials.pop_front();
        address = stream_addresses.pop_front();
        which   = int'(address - ADDR_STATUS);
        code    = ring_code.exists(serial) ? ring_code[serial] : CODE_LOST;
        data    = ring_data.exists(serial) ? ring_data[serial] : 32'd0;
        arrival = ring_arrival[serial];
        ring_done.delete(serial);
        ring_code.delete(serial);
        ring_data.delete(serial);
        ring_arrival.delete(serial);
        if (code == CODE_RESET) begin
          if (arrival < fall_time)
            fail($sformatf("trial %0d: read of %h at %0.3f ns answered RESET before rst_n fell at %0.3f ns",
                           trial, address, arrival, fall_time));
          seen_reset = 1'b1;
        end else if (code == CODE_OK) begin
          if (!seen_reset && arrival > fall_time + 3.0 * ring_period)
            fail($sformatf("trial %0d: read of %h answered OK %0.3f ns after rst_n fell, before any RESET answer",
                           trial, address, arrival - fall_time));
          expected = seen_reset ? 32'd0 : old_value[which];
          if (data !== expected)
            fail($sformatf("trial %0d: read of %h %0.3f ns after rst_n fell answered OK with %h, expected %h (%s the first RESET answer)",
                           trial, address, arrival - fall_time, data, expected, seen_reset ? "after" : "before"));
          if (seen_reset)
            ok_after++;
        end else begin
          fail($sformatf("trial %0d: read of %h around a core reset answered %s", trial, address, code_name(code)));
        end
        if (seen_reset && ok_after >= 3)
          stream_on = 1'b0;
      end
    end
    if (!seen_reset)
      fail($sformatf("trial %0d: no read around the core reset was answered RESET", trial));
  endtask

  task automatic run_snapshot_reset();
    int widths[3];
    widths[0] = 1;
    widths[1] = 3;
    widths[2] = 8;

    // snapshot age during a sustained record stream
    for (int i = 0; i < 3; i++)
      queue_lidar(256, LAYOUT_PAIRS, 0, 0, KIND_PLAIN);
    while (!(tiles_done >= 1 && packet_open))
      @(negedge clk);
    for (int i = 0; i < 30; i++)
      check_counters_live("record stream");
    check_counters("record stream");

    // resets 100 ps apart over three ring cycles, one snapshot period
    for (int trial = 0; trial < 300; trial++) begin
      snapshot_trial(trial, 0.1 * trial, widths[trial % 3]);
      if (trial % 50 == 49)
        note($sformatf("%0d core resets swept", trial + 1));
    end
    note("300 core resets swept over three ring cycles of reads");
    queue_cluster(6, LAYOUT_PAIRS, 0, 0);
    check_counters("snapshot_reset");
  endtask

  // ---------------------------------------------------------------------------
  // directed: overflow flag, arbiters after reset, clear met by a ring reset
  // ---------------------------------------------------------------------------

  // full slab at z 0 in random order, then extra voxels two levels up
  function automatic void overflow_set(int extra, output voxel_t voxels[$]);
    int x0;
    int y0;
    start_set();
    x0 = rand_range(0, 64);
    y0 = rand_range(0, 96);
    for (int i = 0; i < 64; i++)
      for (int j = 0; j < 32; j++)
        void'(add_point(x0 + i, y0 + j, 0));
    shuffle_keys(0, key_list.size());
    for (int k = 0; k < extra; k++)
      void'(add_point(x0 + k % 64, y0 + (k / 64) % 32, 2 + 2 * (k / 2048)));
    finish_set(voxels);
  endfunction

  // STATUS bit 1 read through the ring as the release defines it
  task automatic check_overflow_bit(string where);
    bit [31:0] status;
    ring_read_core(ADDR_STATUS, status);
    if (status[1] !== flag_model.flag)
      fail($sformatf("%s: STATUS %h, overflow bit expected %0b", where, status, flag_model.flag));
    else
      note($sformatf("%s: STATUS %h", where, status));
  endtask

  task automatic overflow_flag();
    // one voxel past 2,048 sets the flag, which stays over later tiles
    overflow_set(1, voxels);
    void'(queue_tile(voxels, LAYOUT_PAIRS, 0, 0, KIND_PLAIN));
    check_counters("2,049 voxels");
    queue_cluster(20, LAYOUT_PAIRS, 0, 0);
    queue_cluster(0, LAYOUT_PAIRS, 0, 0);
    check_counters("two tiles after the overflow");

    // cleared through the ring
    ring_clear("clear after the overflow");
    check_counters("after the clear");

    // 4,096 voxels with a clear while the dropped voxels stream in
    overflow_set(2048, voxels);
    void'(queue_tile(voxels, LAYOUT_PAIRS, 0, 0, KIND_PLAIN));
    while (!(tile_open && beats_in_tile >= 1100))
      @(negedge clk);
    ring_expect(1'b1, ADDR_COMMAND, 32'd1, CODE_OK, 1'b0, 32'd0);
    counts_cleared();
    while (tile_open)
      @(negedge clk);
    if (REVISION == REV_B1 && !flag_model.flag)
      fail("bench: the flag model is clear after a 4,096-voxel tile");

    // ring reset alone while that tile is searched: the flag stays
    wait_cycles(12000);
    ring_wait_drained();
    @(negedge ring_clk);
    #2.0;
    pulse_ring_reset(35.0);
    check_overflow_bit("first OK read after a ring reset in mid-search");
    check_counters("4,096 voxels");

    // core reset alone while a tile loads: the flag clears
    queue_lidar(256, LAYOUT_PAIRS, 0, 0, KIND_PLAIN);
    while (!(tile_open && beats_in_tile >= 30))
      @(negedge clk);
    pulse_core_reset(6);
    check_overflow_bit("first OK read after a core reset in mid-load");
    queue_cluster(10, LAYOUT_PAIRS, 0, 0);
    check_counters("after the core reset");
  endtask

  realtime clk_rise_time = 0.0;

  always @(posedge clk)
    clk_rise_time = $realtime;

  // The node raises the request toggle of a command at the ring edge after its
  // payload, and the core samples it through as many stages as its copy of the
  // ring pin. A ring reset 20 ps after that edge, before the next clk edge,
  // therefore meets the command before it reaches the core, and drops it. With
  // test_mode at 1 the reset synchronizers are bypassed and the outcome is the
  // same.
  task automatic clear_met_by_ring_reset(bit bypass);
    packet_t   packet;
    int        serial;
    realtime   toggle_edge;
    realtime   next_rise;
    longint    tiles_before;
    bit [31:0] data;
    queue_cluster(5, LAYOUT_PAIRS, 0, 0);
    queue_cluster(5, LAYOUT_PAIRS, 0, 0);
    wait_idle();
    ring_wait_drained();
    test_mode = bypass;
    #100;
    tiles_before = bench_tiles;

    // toggle edge at least 60 ps before the next clk edge
    do begin
      @(posedge ring_clk);
      #0.1;
      toggle_edge = $realtime - 0.1 + 3.0 * ring_period;
      next_rise   = clk_rise_time;
      while (next_rise <= toggle_edge)
        next_rise += period_ns;
    end while (next_rise - toggle_edge < 0.06);
    serial         = ring_serial++;
    packet.header  = {1'b0, ring_id, 1'b1, 2'b00, 8'(serial), 8'h00, ADDR_COMMAND};
    packet.payload = 32'd1;
    packet.serial  = serial;
    packet.ours    = 1'b1;
    ring_packets.push_back(packet);
    #(toggle_edge + 0.02 - $realtime);
    ring_rst_n = 1'b0;
    #35.0;
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    while (!ring_done.exists(serial))
      @(negedge ring_clk);
    if (ring_code.exists(serial) && ring_code[serial] != CODE_OK && ring_code[serial] != CODE_LOST)
      fail($sformatf("clear before a ring reset answered %s", code_name(ring_code[serial])));
    ring_done.delete(serial);
    ring_code.delete(serial);
    ring_data.delete(serial);
    ring_arrival.delete(serial);

    #200;
    ring_read_core(ADDR_TILES, data);
    if (data != 32'(tiles_before))
      fail($sformatf("test_mode %0b: TILES %0d after a clear met by a ring reset, expected %0d (dropped)",
                     bypass, data, tiles_before));
    else
      note($sformatf("test_mode %0b: a clear met by a ring reset 20 ps after its toggle edge was dropped", bypass));
    test_mode = 1'b0;
    #100;
    check_counters($sformatf("clear met by a ring reset, test_mode %0b", bypass));
  endtask

  // An empty far corner with its seven neighbours after a dense cluster of
  // varying size, so that probes of the corner meet a full set of contexts at
  // varying places.
  task automatic far_corner_contexts();
    int size;
    for (int tile = 0; tile < 24; tile++) begin
      start_set();
      for (int i = 0; i < 7; i++)
        void'(add_point(126 + i % 2, 126 + (i / 2) % 2, 62 + i / 4));
      size = rand_range(20, 120);
      while (key_list.size() < 7 + size)
        void'(add_point(rand_range(10, 16), rand_range(10, 16), rand_range(10, 16)));
      shuffle_keys(0, key_list.size());
      finish_set(voxels);
      void'(queue_tile(voxels, LAYOUT_PAIRS, 0, 0, KIND_PLAIN));
    end
    check_counters("far corner through the contexts");
  endtask

  task automatic run_directed();
    ring_expect(1'b1, ADDR_SCRATCH, 32'h0DD_BA11, CODE_OK, 1'b0, 32'd0);
    for (int trial = 0; trial < 4; trial++)
      clear_met_by_ring_reset(trial[0]);
    far_corner_contexts();
    overflow_flag();
    check_counters("directed");
  endtask

  // ===========================================================================
  // Main
  // ===========================================================================

  initial begin
    longint run_cycles;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_state = 64'h2545_F491_4F6C_DD1D ^ (64'(seed) * 64'h9E37_79B9_7F4A_7C15);
    void'(rand32());
    flag_model = new(REVISION);

    // both resets from time 0
    rst_n      = 1'b0;
    ring_rst_n = 1'b0;
    fork
      begin
        #25.0;
        @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
      begin
        wait_cycles(16);
        reset_low_left = 1;
      end
    join
    wait_cycles(4);
    while (ring_edges < 3)
      @(negedge ring_clk);
    log_counts();
    note($sformatf("run %s, seed %0d, clk period %0.3f ns", test_name, seed, period_ns));

    case (test_name)
      "workload":    begin cycle_limit =   300_000; run_workload();    end
      "full":        begin cycle_limit = 1_200_000; run_full();        end
      "small_full":  begin cycle_limit = 1_200_000; run_small_full();  end
      "slots":       begin cycle_limit =   800_000; run_slots();       end
      "stalls":      begin cycle_limit = 1_000_000; run_stalls();      end
      "core_reset":  begin cycle_limit =   800_000; run_core_reset();  end
      "ring":        begin cycle_limit =   600_000; run_ring();        end
      "ring_reset":  begin cycle_limit =   800_000; run_ring_reset();  end
      "core_pulse":  begin cycle_limit =   400_000; run_core_pulse();  end
      "snapshot_reset": begin cycle_limit = 1_000_000; run_snapshot_reset(); end
      "directed":    begin cycle_limit =   600_000; run_directed();    end
      default:       fail($sformatf("unknown run %s", test_name));
    endcase

    wait_idle();
    ring_wait_drained();
    note($sformatf("%0d tiles checked, %0d dropped by resets", tiles_done, tiles_dropped));
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
