// =============================================================================
// kmb_model.sv  Reference model of the kernel-map builder
// =============================================================================

package kmb_model;

  // ===========================================================================
  // Sizes and layouts
  // ===========================================================================

  localparam int          MAX_VOXELS = 2048;
  localparam int          OFFSETS    = 27;
  localparam int          SEARCH_BITS = 11;
  localparam bit [31:0]   PAD_ENTRY  = 32'h000F_FFFF;

  // ===========================================================================
  // Releases
  // ===========================================================================

  typedef enum int {
    REV_A0 = 0,
    REV_B1 = 1
  } revision_t;

  function automatic bit [7:0] revision_code(revision_t revision);
    return (revision == REV_B1) ? 8'hB1 : 8'hA0;
  endfunction

  function automatic bit [31:0] id_value(revision_t revision);
    return {16'h4B4D, 8'h00, revision_code(revision)};
  endfunction

  // voxel slot: row 30:20, z 19:14, y 13:7, x 6:0
  typedef bit [30:0] voxel_t;

  // record slot: out_row 26:16, in_row 15:5, offset 4:0
  typedef bit [26:0] record_t;

  // ===========================================================================
  // Field helpers
  // ===========================================================================

  function automatic voxel_t make_voxel(int x, int y, int z, int row);
    voxel_t voxel;
    voxel[6:0]   = x[6:0];
    voxel[13:7]  = y[6:0];
    voxel[19:14] = z[5:0];
    voxel[30:20] = row[10:0];
    return voxel;
  endfunction

  function automatic int voxel_x(voxel_t voxel);
    return int'(voxel[6:0]);
  endfunction

  function automatic int voxel_y(voxel_t voxel);
    return int'(voxel[13:7]);
  endfunction

  function automatic int voxel_z(voxel_t voxel);
    return int'(voxel[19:14]);
  endfunction

  function automatic int voxel_row(voxel_t voxel);
    return int'(voxel[30:20]);
  endfunction

  function automatic bit [19:0] morton_key(int x, int y, int z);
    bit [19:0] key;
    bit [6:0]  xb;
    bit [6:0]  yb;
    bit [5:0]  zb;
    xb = x[6:0];
    yb = y[6:0];
    zb = z[5:0];
    for (int i = 0; i < 6; i++) begin
      key[3*i]   = xb[i];
      key[3*i+1] = yb[i];
      key[3*i+2] = zb[i];
    end
    key[18] = xb[6];
    key[19] = yb[6];
    return key;
  endfunction

  function automatic void key_coords(bit [19:0] key, output int x, output int y, output int z);
    bit [6:0] xb;
    bit [6:0] yb;
    bit [5:0] zb;
    for (int i = 0; i < 6; i++) begin
      xb[i] = key[3*i];
      yb[i] = key[3*i+1];
      zb[i] = key[3*i+2];
    end
    xb[6] = key[18];
    yb[6] = key[19];
    x = int'(xb);
    y = int'(yb);
    z = int'(zb);
  endfunction

  function automatic bit [19:0] voxel_key(voxel_t voxel);
    return morton_key(voxel_x(voxel), voxel_y(voxel), voxel_z(voxel));
  endfunction

  function automatic int offset_index(int dx, int dy, int dz);
    return 9 * (dz + 1) + 3 * (dy + 1) + (dx + 1);
  endfunction

  function automatic record_t make_record(int offset, int in_row, int out_row);
    record_t record;
    record[4:0]   = offset[4:0];
    record[15:5]  = in_row[10:0];
    record[26:16] = out_row[10:0];
    return record;
  endfunction

  function automatic string record_text(record_t record);
    return $sformatf("offset %0d in_row %0d out_row %0d",
                     record[4:0], record[15:5], record[26:16]);
  endfunction

  // ===========================================================================
  // One tile
  // ===========================================================================

  class tile_model;

    revision_t       revision;
    voxel_t          voxels[$];
    int unsigned     dropped;
    bit [31:0]       entries[MAX_VOXELS];
    int unsigned     records[record_t];
    int unsigned     record_total;
    int unsigned     probes;
    int unsigned     dropped_probes;
    bit              built;

    function new(revision_t revision = REV_A0);
      this.revision  = revision;
      dropped        = 0;
      record_total   = 0;
      probes         = 0;
      dropped_probes = 0;
      built          = 0;
    endfunction

    // load, voxels past 2,048 are dropped
    function void add(voxel_t voxel);
      if (voxels.size() < MAX_VOXELS)
        voxels.push_back(voxel);
      else
        dropped++;
    endfunction

    function int size();
      return voxels.size();
    endfunction

    // four least-significant-digit passes of 5 bits, then padding
    function void sort();
      bit [31:0] source[$];
      bit [31:0] target[$];
      int        count[32];
      int        start[32];
      int        digit;
      source.delete();
      foreach (voxels[i])
        source.push_back({1'b1, voxels[i][30:20], voxel_key(voxels[i])});
      for (int pass = 0; pass < 4; pass++) begin
        foreach (count[d])
          count[d] = 0;
        foreach (source[i]) begin
          digit = int'(source[i][5*pass +: 5]);
          count[digit]++;
        end
        start[0] = 0;
        for (int d = 1; d < 32; d++)
          start[d] = start[d-1] + count[d-1];
        target = source;
        foreach (source[i]) begin
          digit = int'(source[i][5*pass +: 5]);
          target[start[digit]] = source[i];
          start[digit]++;
        end
        source = target;
      end
      for (int i = 0; i < MAX_VOXELS; i++)
        entries[i] = (i < source.size()) ? source[i] : PAD_ENTRY;
    endfunction

    // lower bound as the search runs it: entry 2,047 starts as candidate
    function int lower_bound(bit [19:0] key);
      int low;
      int candidate;
      int index;
      low       = 0;
      candidate = MAX_VOXELS - 1;
      for (int b = SEARCH_BITS - 1; b >= 0; b--) begin
        index = low + (1 << b) - 1;
        if (entries[index][19:0] < key)
          low += (1 << b);
        else
          candidate = index;
      end
      return candidate;
    endfunction

    // A0 tests the equal flag alone, B1 the equal and valid flags
    function bit hit(bit [19:0] key, output int in_row);
      int candidate;
      bit equal;
      candidate = lower_bound(key);
      in_row    = int'(entries[candidate][30:20]);
      equal     = entries[candidate][19:0] == key;
      if (revision == REV_B1)
        return equal && entries[candidate][31];
      return equal;
    endfunction

    // 27 probes of each centre, drop of probes that leave the tile
    function void map();
      int x;
      int y;
      int z;
      int nx;
      int ny;
      int nz;
      int in_row;
      int out_row;
      record_t record;
      records.delete();
      record_total   = 0;
      probes         = 0;
      dropped_probes = 0;
      for (int i = 0; i < voxels.size(); i++) begin
        key_coords(entries[i][19:0], x, y, z);
        out_row = int'(entries[i][30:20]);
        for (int dz = -1; dz <= 1; dz++)
          for (int dy = -1; dy <= 1; dy++)
            for (int dx = -1; dx <= 1; dx++) begin
              nx = x + dx;
              ny = y + dy;
              nz = z + dz;
              if (nx < 0 || nx > 127 || ny < 0 || ny > 127 || nz < 0 || nz > 63) begin
                dropped_probes++;
                continue;
              end
              probes++;
              if (hit(morton_key(nx, ny, nz), in_row)) begin
                record = make_record(offset_index(dx, dy, dz), in_row, out_row);
                if (records.exists(record))
                  records[record]++;
                else
                  records[record] = 1;
                record_total++;
              end
            end
      end
    endfunction

    function void build();
      sort();
      map();
      built = 1;
    endfunction

    // largest key among the kept voxels, -1 for an empty tile
    function int largest_key_row();
      if (voxels.size() == 0)
        return -1;
      return int'(entries[voxels.size() - 1][30:20]);
    endfunction

    function int records_of_centre(int out_row);
      int total;
      total = 0;
      foreach (records[record])
        if (int'(record[26:16]) == out_row)
          total += records[record];
      return total;
    endfunction

  endclass

  // ===========================================================================
  // Sticky overflow flag
  // ===========================================================================

  class overflow_flag_model;

    revision_t revision;
    bit        flag;

    function new(revision_t revision = REV_A0);
      this.revision = revision;
      flag          = 1'b0;
    endfunction

    // One core cycle. A set and a clear in the same cycle leave the flag set,
    // because the event came after the state that the clear acts on.
    function void step(bit core_reset, bit overflow_event, bit status_clear);
      if (revision != REV_B1)
        flag = 1'b0;
      else if (core_reset)
        flag = 1'b0;
      else if (overflow_event)
        flag = 1'b1;
      else if (status_clear)
        flag = 1'b0;
    endfunction

    function bit [31:0] status(bit busy);
      return {30'd0, flag, busy};
    endfunction

  endclass

endpackage
