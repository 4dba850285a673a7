// =============================================================================
// vox_in_proof.sv  Voxel input holds nothing while the sort waits
// =============================================================================

module vox_in_proof (
  input  logic        clk,
  input  logic        s_vox_tvalid,
  input  logic [63:0] s_vox_tdata,
  input  logic [7:0]  s_vox_tkeep,
  input  logic        s_vox_tlast,
  input  logic        rotate
);

  logic rst = 1'b1;

  always_ff @(posedge clk)
    rst <= 1'b0;

  // The sort's load_ready as the specification gives it: 1 from reset and
  // through a load, 0 from the tile's last word until a rotation.
  logic load_ready_q;
  logic load_valid;
  logic load_last;

  always_ff @(posedge clk) begin
    if (rst)
      load_ready_q <= 1'b1;
    else if (load_valid && load_ready_q && load_last)
      load_ready_q <= 1'b0;
    else if (rotate)
      load_ready_q <= 1'b1;
  end

  vox_in u_vox_in (
    .clk            (clk),
    .rst            (rst),
    .s_vox_tvalid   (s_vox_tvalid),
    .s_vox_tready   (),
    .s_vox_tdata    (s_vox_tdata),
    .s_vox_tkeep    (s_vox_tkeep),
    .s_vox_tlast    (s_vox_tlast),
    .load_valid     (load_valid),
    .load_ready     (load_ready_q),
    .load_voxel0    (),
    .load_voxel1    (),
    .load_count     (),
    .load_last      (load_last),
    .overflow_event (),
    .busy           ()
  );

endmodule

// -----------------------------------------------------------------------------
// Properties bound into vox_in
// -----------------------------------------------------------------------------

// The first property is the one that matters: while load_ready is 0 the unit
// holds no word, no flush and no beat, so out_free has no effect then. The
// others make the proof inductive.
module vox_in_hold (
  input  logic       rst,
  input  logic       load_ready,
  input  logic       out_valid_q,
  input  logic       out_last_q,
  input  logic       flush_q,
  input  logic       pending_valid_q,
  input  logic       head_valid,
  input  logic       closed_q,
  input  logic       last_sent_q,
  input  logic       ready_q,
  input  logic [1:0] fifo_count,
  input  logic       read_pointer,
  input  logic       write_pointer,
  input  logic       fifo_last0,
  input  logic       fifo_last1
);

  logic head_last;
  logic tail_last;

  assign head_last = read_pointer ? fifo_last1 : fifo_last0;
  assign tail_last = read_pointer ? fifo_last0 : fifo_last1;

  always_comb begin
    if (!rst) begin
      if (!load_ready) begin
        assert (!out_valid_q && !flush_q && !head_valid);
        assert (closed_q && last_sent_q && !ready_q && !pending_valid_q);
      end

      // framing
      if (last_sent_q)
        assert (closed_q && !head_valid && !out_valid_q && !flush_q && !pending_valid_q);
      if (out_valid_q && out_last_q)
        assert (closed_q && fifo_count == 2'd0 && !flush_q);
      if (flush_q)
        assert (closed_q && fifo_count == 2'd0);
      if (ready_q)
        assert (!closed_q);

      // skid buffer
      assert (fifo_count != 2'd3);
      assert (write_pointer == (read_pointer ^ fifo_count[0]));
      if (fifo_count != 2'd0 && head_last)
        assert (closed_q);
      if (fifo_count == 2'd2)
        assert (!head_last);
      if (fifo_count == 2'd2 && tail_last)
        assert (closed_q);
    end
  end

endmodule

bind vox_in vox_in_hold u_hold (
  .rst             (rst),
  .load_ready      (load_ready),
  .out_valid_q     (out_valid_q),
  .out_last_q      (out_last_q),
  .flush_q         (flush_q),
  .pending_valid_q (pending_valid_q),
  .head_valid      (head_valid),
  .closed_q        (closed_q),
  .last_sent_q     (last_sent_q),
  .ready_q         (ready_q),
  .fifo_count      (fifo_count),
  .read_pointer    (read_pointer),
  .write_pointer   (write_pointer),
  .fifo_last0      (fifo_last[0]),
  .fifo_last1      (fifo_last[1])
);
