// =============================================================================
// parity_flag_proof.sv  Next state of the F0 sticky parity flag
// =============================================================================

// Both clocks of the node are one clock here. The flag and its snapshot live
// in the clk domain alone, and every input stays free.
module parity_flag_proof (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        rst_n,
  input  logic        ring_rst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        ring_in_valid,
  input  logic [31:0] ring_in_data,
  input  logic [3:0]  ring_id,
  input  logic        status_busy,
  input  logic [31:0] tiles_count,
  input  logic [31:0] records_count,
  input  logic        overflow_event,
  input  logic        parity_event
);

  ring_node u_ring_node (
    .clk            (clk),
    .core_rst       (core_rst),
    .rst_n          (rst_n),
    .ring_clk       (clk),
    .ring_rst_n     (ring_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (),
    .ring_out_data  (),
    .ring_id        (ring_id),
    .status_busy    (status_busy),
    .tiles_count    (tiles_count),
    .records_count  (records_count),
    .overflow_event (overflow_event),
    .parity_event   (parity_event),
    .status_clear   ()
  );

endmodule

// -----------------------------------------------------------------------------
// Properties bound into ring_node
// -----------------------------------------------------------------------------

// Priority of the next state: core reset, parity event, clear, hold. STATUS
// bit 2 takes the flag at each snapshot capture, as bit 0 takes busy.
module parity_flag_rules (
  input  logic clk,
  input  logic core_rst,
  input  logic parity_event,
  input  logic status_clear,
  input  logic flag,
  input  logic snapshot_capture,
  input  logic snapshot_flag
);

  logic past_valid = 1'b0;

  always_ff @(posedge clk)
    past_valid <= 1'b1;

  always_ff @(posedge clk) begin
    if (past_valid) begin
      if ($past(core_rst))
        assert (!flag);
      else if ($past(parity_event))
        assert (flag);
      else if ($past(status_clear))
        assert (!flag);
      else
        assert (flag == $past(flag));

      if ($past(snapshot_capture))
        assert (snapshot_flag == $past(flag));
      else
        assert (snapshot_flag == $past(snapshot_flag));

      // set and clear in one cycle
      cover ($past(!core_rst && parity_event && status_clear) && flag);
    end
  end

endmodule

bind ring_node parity_flag_rules u_flag_rules (
  .clk              (clk),
  .core_rst         (core_rst),
  .parity_event     (parity_event),
  .status_clear     (status_clear),
  .flag             (parity_flag_q),
  .snapshot_capture (snapshot_capture),
  .snapshot_flag    (snapshot_parity_q)
);

// -----------------------------------------------------------------------------
// Kit cells, by their ports only
// -----------------------------------------------------------------------------

// Their outputs are left undriven, so the proof takes them as free inputs.
module DFFASRHQNx1_ASAP7_75t_R (input logic CLK, input logic D, input logic RESETN, input logic SETN, output logic QN);
endmodule

module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
endmodule

module TIELOx1_ASAP7_75t_R (output logic L);
endmodule

module TIEHIx1_ASAP7_75t_R (output logic H);
endmodule
