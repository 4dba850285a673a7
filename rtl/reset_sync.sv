// =============================================================================
// reset_sync.sv  Reset synchronizer with test bypass
// =============================================================================

module reset_sync (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_out
);

  // The cell has only QN. Stage 1 sets (QN low) and loads 0, stage 2 clears
  // (QN high) and loads stage 1's QN, so stage 2's QN is the active-high
  // reset with no inverter between the stages.
  logic stage1_qn;
  logic stage2_qn;

  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (1'b0),
    .RESETN (1'b1),
    .SETN   (rst_n_in),
    .QN     (stage1_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage2 (
    .CLK    (clk),
    .D      (stage1_qn),
    .RESETN (rst_n_in),
    .SETN   (1'b1),
    .QN     (stage2_qn)
  );

  // test bypass
  assign rst_out = test_mode ? ~rst_n_in : stage2_qn;

endmodule
