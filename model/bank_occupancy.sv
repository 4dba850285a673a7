// =============================================================================
// bank_occupancy.sv  Cycle estimate of search bank load and rate
// =============================================================================

module bank_occupancy;

  localparam int ENTRIES       = 2048;
  localparam int BANKS         = 4;
  localparam int MAX_CONTEXTS  = 24;
  localparam int PAD_KEY       = 'hFFFFF;
  localparam int PROBE_GEN     = -1;
  localparam int NO_ONE        = -2;
  localparam int COUNTS [3]    = '{8, 16, 24};

  // run settings
  int tiles           = 16;
  int voxels          = 256;
  int seed            = 1;

  // With 0, a context takes a shared word only from the cycle after it first
  // requests it, which is the case if the return compare cannot meet timing.
  int same_cycle_take = 1;

  // tile
  int unsigned random_state;
  int          entry_key [ENTRIES];
  int          count;
  bit          present [int];
  int          voxel_x [ENTRIES];
  int          voxel_y [ENTRIES];
  int          voxel_z [ENTRIES];

  // contexts
  bit busy      [MAX_CONTEXTS];
  bit waiting   [MAX_CONTEXTS];
  bit granted   [MAX_CONTEXTS];
  int ready_at  [MAX_CONTEXTS];
  int free_at   [MAX_CONTEXTS];
  int probe_key [MAX_CONTEXTS];
  int centre    [MAX_CONTEXTS];
  int offset    [MAX_CONTEXTS];
  int lo        [MAX_CONTEXTS];
  int step      [MAX_CONTEXTS];
  int candidate [MAX_CONTEXTS];
  int word      [MAX_CONTEXTS];

  // banks
  bit bus_valid   [BANKS];
  int bus_word    [BANKS];
  int bus_owner   [BANKS];
  bit grant_valid [BANKS];
  int grant_word  [BANKS];
  int grant_owner [BANKS];
  int last_grant  [BANKS];

  // totals of one configuration
  int     total_cycles;
  int     total_probes;
  int     total_hits;
  int     bank_reads [BANKS];
  int     context_reads;
  int     worst_tile;

  // -------------------------------------------------------------------------
  // Tile generation
  // -------------------------------------------------------------------------

  function automatic int random_below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return int'(random_state % limit);
  endfunction

  // Key bit 3b + axis holds bit b of x, y or z, which puts x6 and y6 on top.
  function automatic int morton(int x, int y, int z);
    int key = 0;
    for (int b = 0; b < 7; b++)
      key |= ((x >> b) & 1) << (3 * b) | ((y >> b) & 1) << (3 * b + 1) | ((z >> b) & 1) << (3 * b + 2);
    return key;
  endfunction

  function automatic int coordinate(int key, int axis);
    int value = 0;
    for (int b = 0; b < 7; b++)
      value |= ((key >> (3 * b + axis)) & 1) << b;
    return value;
  endfunction

  function automatic int word_bank(int index);
    return (index ^ (index >> 2) ^ (index >> 4) ^ (index >> 6) ^ (index >> 8)) & 3;
  endfunction

  task automatic add_voxel(int x, int y, int z);
    int key;
    if (x < 0 || x > 127 || y < 0 || y > 127 || z < 0 || z > 63 || count >= voxels)
      return;
    key = morton(x, y, z);
    if (present.exists(key))
      return;
    present[key]     = 1;
    entry_key[count] = key;
    count++;
  endtask

  // Ground patch, three boxes and three poles, sampled until the tile is full.
  task automatic make_tile(int tile);
    int ground_z, slope_x, slope_y, patch_x, patch_y, patch_size;
    int box_x [3], box_y [3], box_z [3], box_width [3], box_depth [3], box_height [3];
    int pole_x [3], pole_y [3], pole_z [3], pole_height [3];
    int choice, k, x, y, z, key;

    random_state = 32'h9E37_79B9 * (seed + 1) + 32'h7F4A_7C15 * (tile + 1);
    if (random_state == 0)
      random_state = 1;
    for (int i = 0; i < 8; i++)
      void'(random_below(2));
    present.delete();
    count = 0;

    ground_z   = 4 + random_below(8);
    slope_x    = random_below(3);
    slope_y    = random_below(3);
    patch_x    = random_below(100);
    patch_y    = random_below(100);
    patch_size = 10 + random_below(10);
    for (int i = 0; i < 3; i++) begin
      box_x[i]       = random_below(110);
      box_y[i]       = random_below(110);
      box_width[i]   = 4 + random_below(7);
      box_depth[i]   = 3 + random_below(5);
      box_height[i]  = 3 + random_below(6);
      box_z[i]       = ground_z + (box_x[i] * slope_x + box_y[i] * slope_y) / 64;
      pole_x[i]      = random_below(128);
      pole_y[i]      = random_below(128);
      pole_height[i] = 10 + random_below(20);
      pole_z[i]      = ground_z + (pole_x[i] * slope_x + pole_y[i] * slope_y) / 64;
    end

    while (count < voxels) begin
      choice = random_below(100);
      k      = random_below(3);
      if (choice < 45) begin
        x = patch_x + random_below(patch_size);
        y = patch_y + random_below(patch_size);
        z = ground_z + (x * slope_x + y * slope_y) / 64;
      end else if (choice < 85) begin
        x = box_x[k] + random_below(box_width[k] + 1);
        y = box_y[k] + random_below(box_depth[k] + 1);
        z = box_z[k] + random_below(box_height[k] + 1);
        case (random_below(5))
          0:       x = box_x[k];
          1:       x = box_x[k] + box_width[k];
          2:       y = box_y[k];
          3:       y = box_y[k] + box_depth[k];
          default: z = box_z[k] + box_height[k];
        endcase
      end else begin
        x = pole_x[k] + random_below(2);
        y = pole_y[k];
        z = pole_z[k] + random_below(pole_height[k]);
      end
      add_voxel(x, y, z);
    end

    // sort and pad
    for (int i = 1; i < count; i++) begin
      key = entry_key[i];
      k   = i - 1;
      while (k >= 0 && entry_key[k] > key) begin
        entry_key[k + 1] = entry_key[k];
        k--;
      end
      entry_key[k + 1] = key;
    end
    for (int i = count; i < ENTRIES; i++)
      entry_key[i] = PAD_KEY;
    for (int i = 0; i < count; i++) begin
      voxel_x[i] = coordinate(entry_key[i], 0);
      voxel_y[i] = coordinate(entry_key[i], 1);
      voxel_z[i] = coordinate(entry_key[i], 2);
    end
  endtask

  // -------------------------------------------------------------------------
  // Search of one tile
  // -------------------------------------------------------------------------

  task automatic run_tile(int contexts, bit sharing);
    int cycle, entry, owner, pick;
    int generator_centre, generator_offset, generator_next, words_arrived;
    bit generator_waiting, generator_granted, tile_done;
    bit stage1_valid, stage2_valid;
    int stage1_key, stage1_centre, stage1_offset;
    int stage2_key, stage2_centre, stage2_offset;
    int x, y, z, words;

    for (int c = 0; c < MAX_CONTEXTS; c++) begin
      busy[c]    = 0;
      waiting[c] = 0;
      granted[c] = 0;
    end
    for (int b = 0; b < BANKS; b++) begin
      grant_valid[b] = 0;
      last_grant[b]  = contexts - 1;
    end
    words             = (count + 1) / 2;
    generator_centre  = 0;
    generator_offset  = 0;
    generator_next    = 0;
    words_arrived     = 0;
    generator_waiting = 0;
    generator_granted = 0;
    stage1_valid      = 0;
    stage2_valid      = 0;

    for (cycle = 0; ; cycle++) begin

      // return buses
      for (int b = 0; b < BANKS; b++) begin
        bus_valid[b] = grant_valid[b];
        bus_word[b]  = grant_word[b];
        bus_owner[b] = grant_owner[b];
        grant_valid[b] = 0;
      end

      // compare in the return cycle
      for (int c = 0; c < contexts; c++) begin
        if (busy[c] && !waiting[c] && cycle >= free_at[c])
          busy[c] = 0;
        if (!(busy[c] && waiting[c] && cycle >= ready_at[c] + (same_cycle_take != 0 ? 0 : 1)))
          continue;
        if (!(bus_valid[word_bank(word[c])] && bus_word[word_bank(word[c])] == word[c]))
          continue;
        if (!sharing && bus_owner[word_bank(word[c])] != c)
          continue;
        entry = bus_word[word_bank(word[c])] * 2 + ((lo[c] + (1 << step[c]) - 1) & 1);
        if (entry_key[entry] < probe_key[c])
          lo[c] += 1 << step[c];
        else
          candidate[c] = entry;
        granted[c] = 0;
        step[c]--;
        if (step[c] < 0) begin
          waiting[c] = 0;
          free_at[c] = cycle + 2;
          check_probe(c);
        end else begin
          word[c]     = (lo[c] + (1 << step[c]) - 1) >> 1;
          ready_at[c] = cycle + 1;
        end
      end

      // top levels hand over to the lowest free context
      if (stage2_valid)
        for (int c = 0; c < contexts; c++)
          if (!busy[c]) begin
            busy[c]      = 1;
            waiting[c]   = 1;
            granted[c]   = 0;
            probe_key[c] = stage2_key;
            centre[c]    = stage2_centre;
            offset[c]    = stage2_offset;
            lo[c]        = 0;
            candidate[c] = ENTRIES - 1;
            for (int b = 10; b >= 7; b--)
              if (entry_key[lo[c] + (1 << b) - 1] < probe_key[c])
                lo[c] += 1 << b;
              else
                candidate[c] = lo[c] + (1 << b) - 1;
            step[c]      = 6;
            word[c]      = (lo[c] + 63) >> 1;
            ready_at[c]  = cycle + 1;
            stage2_valid = 0;
            total_probes++;
            break;
          end

      // top levels pipeline and probe issue
      if (!stage2_valid) begin
        stage2_valid  = stage1_valid;
        stage2_key    = stage1_key;
        stage2_centre = stage1_centre;
        stage2_offset = stage1_offset;
        stage1_valid  = 0;
      end
      while (!stage1_valid && generator_centre < count && generator_centre / 2 < words_arrived) begin
        x = voxel_x[generator_centre] + generator_offset % 3 - 1;
        y = voxel_y[generator_centre] + generator_offset / 3 % 3 - 1;
        z = voxel_z[generator_centre] + generator_offset / 9 - 1;
        if (x >= 0 && x <= 127 && y >= 0 && y <= 127 && z >= 0 && z <= 63) begin
          stage1_valid  = 1;
          stage1_key    = morton(x, y, z);
          stage1_centre = generator_centre;
          stage1_offset = generator_offset;
        end
        generator_offset++;
        if (generator_offset == 27) begin
          generator_offset = 0;
          generator_centre++;
        end
      end

      // centre words for the probe generator
      if (generator_waiting && bus_valid[word_bank(generator_next)] &&
          bus_word[word_bank(generator_next)] == generator_next &&
          (sharing || bus_owner[word_bank(generator_next)] == PROBE_GEN)) begin
        generator_waiting = 0;
        generator_granted = 0;
        words_arrived++;
        generator_next++;
      end
      if (!generator_waiting && generator_next < words && generator_next <= generator_centre / 2 + 1)
        generator_waiting = 1;

      // bank arbitration
      for (int b = 0; b < BANKS; b++) begin
        owner = NO_ONE;
        if (generator_waiting && !generator_granted && word_bank(generator_next) == b) begin
          owner = PROBE_GEN;
          generator_granted = 1;
          grant_word[b] = generator_next;
        end else
          for (int i = 1; i <= contexts; i++) begin
            pick = (last_grant[b] + i) % contexts;
            if (!(busy[pick] && waiting[pick] && !granted[pick] && cycle >= ready_at[pick]))
              continue;
            if (word_bank(word[pick]) != b)
              continue;
            if (sharing && bus_valid[b] && bus_word[b] == word[pick])
              continue;
            owner = pick;
            granted[pick] = 1;
            grant_word[b] = word[pick];
            last_grant[b] = pick;
            break;
          end
        if (owner != NO_ONE) begin
          grant_valid[b] = 1;
          grant_owner[b] = owner;
          bank_reads[b]++;
          if (owner != PROBE_GEN)
            context_reads++;
        end
      end

      // tile end
      tile_done = generator_centre >= count && !stage1_valid && !stage2_valid;
      for (int c = 0; c < contexts; c++)
        if (busy[c] && (waiting[c] || free_at[c] > cycle + 1))
          tile_done = 0;
      if (tile_done)
        break;
    end

    total_cycles += cycle + 1;
    if (cycle + 1 > worst_tile)
      worst_tile = cycle + 1;
  endtask

  // The found entry must be the lower bound, so a valid equal key is a hit
  // exactly when the probe key is in the tile, and a centre finds itself.
  task automatic check_probe(int c);
    bit hit = candidate[c] < count && entry_key[candidate[c]] == probe_key[c];
    if (hit != present.exists(probe_key[c]))
      $error("probe %05h of centre %0d: hit %0d against tile", probe_key[c], centre[c], hit);
    if (offset[c] == 13 && candidate[c] != centre[c])
      $error("centre %0d found entry %0d", centre[c], candidate[c]);
    if (hit)
      total_hits++;
  endtask

  // -------------------------------------------------------------------------
  // Configurations and table
  // -------------------------------------------------------------------------

  initial begin
    real   per_probe, per_tile, goal_probe, goal_tile;
    string verdict;

    void'($value$plusargs("tiles=%d", tiles));
    void'($value$plusargs("voxels=%d", voxels));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("same_cycle_take=%d", same_cycle_take));
    if (voxels < 1 || voxels > 256)
      $fatal(1, "the surface generator fills tiles of 1 to 256 voxels, not %0d", voxels);
    $display("tiles %0d of %0d voxels, seed %0d, same cycle take %0d", tiles, voxels, seed, same_cycle_take);
    $display("contexts sharing   bank0  bank1  bank2  bank3  reads/probe  hits/probe  cycles/probe (goal)  cycles/tile mean  max (goal)  verdict");

    foreach (COUNTS[n])
      for (int sharing = 1; sharing >= 0; sharing--) begin
        total_cycles    = 0;
        total_probes    = 0;
        total_hits      = 0;
        context_reads   = 0;
        worst_tile      = 0;
        for (int b = 0; b < BANKS; b++)
          bank_reads[b] = 0;

        for (int tile = 0; tile < tiles; tile++) begin
          make_tile(tile);
          run_tile(COUNTS[n], sharing[0]);
        end

        per_probe  = real'(total_cycles) / real'(total_probes);
        per_tile   = real'(total_cycles) / real'(tiles);
        goal_probe = 2.0 * 16.0 / real'(COUNTS[n]);
        goal_tile  = 16000.0 * 16.0 / real'(COUNTS[n]);
        verdict    = (per_probe <= goal_probe && real'(worst_tile) <= goal_tile) ? "meets" : "misses";
        $display("%8d %s       %5.3f  %5.3f  %5.3f  %5.3f  %11.2f  %10.3f  %7.3f (%5.2f)      %12.0f  %5d (%5.0f)  %s",
                 COUNTS[n], sharing[0] ? "on " : "off",
                 real'(bank_reads[0]) / real'(total_cycles), real'(bank_reads[1]) / real'(total_cycles),
                 real'(bank_reads[2]) / real'(total_cycles), real'(bank_reads[3]) / real'(total_cycles),
                 real'(context_reads) / real'(total_probes), real'(total_hits) / real'(total_probes),
                 per_probe, goal_probe, per_tile, worst_tile, goal_tile, verdict);
      end
    $finish;
  end

endmodule
