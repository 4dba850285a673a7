// =============================================================================
// fakeram_256x64_empty.sv  Empty 256x64 SRAM model for structural checks
// =============================================================================

// The check reads only the SRAM's connections, so the model is left empty and
// the SRAM stays a black box.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);
endmodule
