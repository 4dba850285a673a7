// =============================================================================
// fakeram_256x64.sv  Simulation model of the 256x64 SRAM
// =============================================================================

// The kit's model ORs each write into the word and drives X on an edge with
// ce_in low. Here a write replaces the word, and the output keeps the last
// read through idle edges and while the clock is stopped, as the macro's
// output latch does. A write returns the old word, as in the kit's model.
module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  timeunit 1ns;
  timeprecision 1ps;

  logic [63:0] mem [0:255];

  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ($isunknown({we_in, addr_in})) begin
        for (int i = 0; i < 256; i++)
          mem[i] <= 'x;
        rd_out <= 'x;
      end else begin
        if (we_in)
          mem[addr_in] <= wd_in;
        rd_out <= mem[addr_in];
      end
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
    end
  end

endmodule
