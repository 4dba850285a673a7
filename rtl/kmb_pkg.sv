// =============================================================================
// kmb_pkg.sv  Shared constants and entry layout
// =============================================================================

package kmb_pkg;

  // sizes
  localparam int KEY_BITS    = 20;
  localparam int ROW_BITS    = 11;
  localparam int ENTRY_BITS  = 32;
  localparam int WORD_BITS   = 64;
  localparam int ADDR_BITS   = 8;
  localparam int BANKS       = 4;
  localparam int SETS        = 3;
  localparam int MAX_VOXELS  = 2048;
  localparam int COUNT_BITS  = 12;
  localparam int INDEX_BITS  = 11;
  localparam int OFFSETS     = 27;
  localparam int TOP_ENTRIES = 16;

  // entry fields
  localparam logic [ENTRY_BITS-1:0] PAD_ENTRY = 32'h000F_FFFF;

  function automatic logic [KEY_BITS-1:0] entry_key(input logic [ENTRY_BITS-1:0] entry);
    return entry[19:0];
  endfunction

  function automatic logic [ROW_BITS-1:0] entry_row(input logic [ENTRY_BITS-1:0] entry);
    return entry[30:20];
  endfunction

  function automatic logic entry_valid(input logic [ENTRY_BITS-1:0] entry);
    return entry[31];
  endfunction

  // bank map
  function automatic logic [1:0] word_bank(input logic [9:0] word);
    return word[1:0] ^ word[3:2] ^ word[5:4] ^ word[7:6] ^ word[9:8];
  endfunction

  function automatic logic [ADDR_BITS-1:0] word_addr(input logic [9:0] word);
    return word[9:2];
  endfunction

  // key bit fields
  localparam logic [KEY_BITS-1:0] X_MASK = 20'b0100_1001_0010_0100_1001;
  localparam logic [KEY_BITS-1:0] Y_MASK = 20'b1001_0010_0100_1001_0010;
  localparam logic [KEY_BITS-1:0] Z_MASK = 20'b0010_0100_1001_0010_0100;

endpackage
