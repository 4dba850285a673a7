// =============================================================================
// fakeram7_256x34_empty.sv  Empty 256x34 SRAM model for proofs
// =============================================================================

// The proofs never look at the read data, so the output is left free.
module fakeram7_256x34 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [33:0] wd_in,
  output logic [33:0] rd_out
);
endmodule
