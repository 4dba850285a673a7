// =============================================================================
// morton_enc.sv  Z-order key from voxel coordinates
// =============================================================================

module morton_enc (
  input  logic [6:0]  x,
  input  logic [6:0]  y,
  input  logic [5:0]  z,
  output logic [19:0] key
);

  always_comb begin
    for (int i = 0; i < 6; i++) begin
      key[3*i]     = x[i];
      key[3*i + 1] = y[i];
      key[3*i + 2] = z[i];
    end
    key[18] = x[6];
    key[19] = y[6];
  end

endmodule
