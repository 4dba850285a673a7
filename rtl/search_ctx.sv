// =============================================================================
// search_ctx.sv  One probe through the seven bank steps
// =============================================================================

module search_ctx
  import kmb_pkg::*;
#(
  parameter int ID = 0
) (
  input  logic                                clk,
  input  logic                                rst,

  input  logic                                load,
  input  logic [KEY_BITS-1:0]                 load_key,
  input  logic [4:0]                          load_offset,
  input  logic [ROW_BITS-1:0]                 load_row,
  input  logic [3:0]                          load_lo,
  input  logic                                load_cand_equal,
  input  logic                                load_cand_valid,
  input  logic [ROW_BITS-1:0]                 load_cand_row,
  output logic                                free,

  output logic [BANKS-1:0]                    req_valid,
  output logic [ADDR_BITS-1:0]                req_addr,

  input  logic [BANKS-1:0]                    ret_valid,
  input  logic [BANKS-1:0][ADDR_BITS-1:0]     ret_addr,
  input  logic [BANKS-1:0][WORD_BITS-1:0]     ret_data,

  output logic                                done,
  input  logic                                taken,
  output logic [4:0]                          done_offset,
  output logic [ROW_BITS-1:0]                 done_row,
  output logic                                done_cand_equal,
  output logic                                done_cand_valid,
  output logic [ROW_BITS-1:0]                 done_cand_row
);

  localparam int STEPS = 7;

  function automatic logic [2*BANKS-1:0] word_select(input logic [INDEX_BITS-1:0] index);
    logic [2*BANKS-1:0] select;
    select = '0;
    select[{word_bank(index[INDEX_BITS-1:1]), index[0]}] = 1'b1;
    return select;
  endfunction

  logic                     busy_q;
  logic                     wait_q;
  logic                     done_q;
  logic [KEY_BITS-1:0]      key_q;
  logic [4:0]               offset_q;
  logic [ROW_BITS-1:0]      row_q;
  logic [INDEX_BITS-1:0]    index_q;
  logic [2*BANKS-1:0]       select_q;
  logic [STEPS-1:0]         step_q;
  logic                     cand_equal_q;
  logic                     cand_valid_q;
  logic [ROW_BITS-1:0]      cand_row_q;

  // ---------------------------------------------------------------------------
  // Return bus pick and compare
  // ---------------------------------------------------------------------------

  logic                     arrived;
  logic [BANKS-1:0]         bank_select;
  logic                     bus_valid;
  logic [ADDR_BITS-1:0]     bus_addr;
  logic [ENTRY_BITS-1:0]    entry;
  logic                     below;
  logic                     equal;

  // The one-hot select of bank and half is a register, so only the data is
  // late in this cycle.
  always_comb begin
    bus_valid = 1'b0;
    bus_addr  = '0;
    entry     = '0;
    for (int b = 0; b < BANKS; b++) begin
      bank_select[b] = select_q[2 * b] | select_q[2 * b + 1];
      bus_valid      = bus_valid | (ret_valid[b] & bank_select[b]);
      bus_addr       = bus_addr  | (ret_addr[b] & {ADDR_BITS{bank_select[b]}});
      entry          = entry     | (ret_data[b][31:0]  & {ENTRY_BITS{select_q[2 * b]}})
                                 | (ret_data[b][63:32] & {ENTRY_BITS{select_q[2 * b + 1]}});
    end
  end

  assign arrived = wait_q && bus_valid && (bus_addr == index_q[INDEX_BITS-1:3]);
  assign below   = entry_key(entry) < key_q;
  assign equal   = entry_key(entry) == key_q;

  // ---------------------------------------------------------------------------
  // Next entry index
  // ---------------------------------------------------------------------------

  // Entry lo + 2^b - 1 has bits b-1..0 set and bit b clear. The step sets bit
  // b to the compare result and clears bit b-1, so both outcomes and their
  // banks are ready before the compare ends.
  logic [INDEX_BITS-1:0]    index_below;
  logic [INDEX_BITS-1:0]    index_above;
  logic [2*BANKS-1:0]       select_below;
  logic [2*BANKS-1:0]       select_above;
  logic [INDEX_BITS-1:0]    start_index;

  assign index_above = index_q & ~{4'b0, step_q >> 1};
  assign index_below = index_above | {4'b0, step_q};

  assign select_below = word_select(index_below);
  assign select_above = word_select(index_above);
  assign start_index = {load_lo, 7'b011_1111};

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_q <= 1'b0;
      wait_q <= 1'b0;
      done_q <= 1'b0;
    end else if (load) begin
      busy_q <= 1'b1;
      wait_q <= 1'b1;
      done_q <= 1'b0;
    end else if (arrived && step_q[0]) begin
      wait_q <= 1'b0;
      done_q <= 1'b1;
    end else if (done_q && taken) begin
      busy_q <= 1'b0;
      done_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      key_q    <= load_key;
      offset_q <= load_offset;
      row_q    <= load_row;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      index_q <= start_index;
      select_q <= word_select(start_index);
      step_q  <= 7'b100_0000;
    end else if (arrived) begin
      index_q <= below ? index_below : index_above;
      select_q <= below ? select_below : select_above;
      step_q  <= step_q >> 1;
    end
  end

  // lower-bound candidate
  always_ff @(posedge clk) begin
    if (load) begin
      cand_equal_q <= load_cand_equal;
      cand_valid_q <= load_cand_valid;
      cand_row_q   <= load_cand_row;
    end else if (arrived && !below) begin
      cand_equal_q <= equal;
      cand_valid_q <= entry_valid(entry);
      cand_row_q   <= entry_row(entry);
    end
  end

  // ---------------------------------------------------------------------------
  // Outputs
  // ---------------------------------------------------------------------------

  assign free            = !busy_q;
  assign req_valid       = {BANKS{wait_q}} & bank_select;
  assign req_addr        = index_q[INDEX_BITS-1:3];
  assign done            = done_q;
  assign done_offset     = offset_q;
  assign done_row        = row_q;
  assign done_cand_equal = cand_equal_q;
  assign done_cand_valid = cand_valid_q;
  assign done_cand_row   = cand_row_q;

endmodule
