// =============================================================================
// search_retire.sv  Finished probes to map records and tile end
// =============================================================================

module search_retire
  import kmb_pkg::*;
#(
  parameter int NUM_CONTEXTS = 16
) (
  input  logic                                  clk,
  input  logic                                  rst,
  input  logic                                  rotate,

  input  logic [NUM_CONTEXTS-1:0]               ctx_done,
  output logic [NUM_CONTEXTS-1:0]               ctx_taken,
  input  logic [NUM_CONTEXTS-1:0][4:0]          ctx_offset,
  input  logic [NUM_CONTEXTS-1:0][ROW_BITS-1:0] ctx_row,
  input  logic [NUM_CONTEXTS-1:0]               ctx_cand_equal,
  input  logic [NUM_CONTEXTS-1:0]               ctx_cand_valid,
  input  logic [NUM_CONTEXTS-1:0][ROW_BITS-1:0] ctx_cand_row,
  input  logic [NUM_CONTEXTS-1:0]               ctx_free,
  input  logic                                  gen_done,
  input  logic                                  top_empty,

  output logic                                  rec_valid,
  input  logic                                  rec_ready,
  output logic                                  rec_end,
  output logic [4:0]                            rec_offset,
  output logic [ROW_BITS-1:0]                   rec_in_row,
  output logic [ROW_BITS-1:0]                   rec_out_row,

  output logic                                  search_idle
);

  logic                     stage_valid_q;
  logic                     lb_equal_q;
  logic                     lb_valid_q;
  logic [4:0]               offset_q;
  logic [ROW_BITS-1:0]      in_row_q;
  logic [ROW_BITS-1:0]      out_row_q;
  logic                     end_q;
  logic                     tile_active_q;
  logic                     drained_q;
  logic                     idle_q;
  logic                     advance;
  logic                     any_done;
  logic                     send_end;

  // ---------------------------------------------------------------------------
  // Round robin over finished contexts
  // ---------------------------------------------------------------------------

  logic [NUM_CONTEXTS-1:0]  after_last_q;
  logic [NUM_CONTEXTS-1:0]  done_after;
  logic [NUM_CONTEXTS-1:0]  first_after;
  logic [NUM_CONTEXTS-1:0]  first_any;
  logic [NUM_CONTEXTS-1:0]  pick;

  assign done_after  = ctx_done & after_last_q;
  assign first_after = done_after & ~(done_after - 1'b1);
  assign first_any   = ctx_done & ~(ctx_done - 1'b1);
  assign pick        = (done_after != '0) ? first_after : first_any;
  assign any_done    = ctx_done != '0;

  // A miss leaves the stage without a record, so only a record waits.
  assign advance   = !rec_valid || rec_ready;
  assign ctx_taken = advance ? pick : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      after_last_q <= '1;
    end else if (advance && any_done) begin
      after_last_q <= ~((pick << 1) - 1'b1);
    end
  end

  // ---------------------------------------------------------------------------
  // Retire stage
  // ---------------------------------------------------------------------------

  logic                     pick_equal;
  logic                     pick_valid;
  logic [4:0]               pick_offset;
  logic [ROW_BITS-1:0]      pick_in_row;
  logic [ROW_BITS-1:0]      pick_out_row;

  always_comb begin
    pick_equal   = 1'b0;
    pick_valid   = 1'b0;
    pick_offset  = '0;
    pick_in_row  = '0;
    pick_out_row = '0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      pick_equal   = pick_equal   | (ctx_cand_equal[c] & pick[c]);
      pick_valid   = pick_valid   | (ctx_cand_valid[c] & pick[c]);
      pick_offset  = pick_offset  | (ctx_offset[c]   & {5{pick[c]}});
      pick_in_row  = pick_in_row  | (ctx_cand_row[c] & {ROW_BITS{pick[c]}});
      pick_out_row = pick_out_row | (ctx_row[c]      & {ROW_BITS{pick[c]}});
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid_q <= 1'b0;
    end else if (advance) begin
      stage_valid_q <= any_done;
    end
  end

  // The valid flag is registered beside the equal flag but the hit test reads
  // only the equal flag, so padding can hit a probe of the far corner.
  always_ff @(posedge clk) begin
    if (advance && any_done) begin
      lb_equal_q <= pick_equal;
      lb_valid_q <= pick_valid;
      offset_q   <= pick_offset;
      in_row_q   <= pick_in_row;
      out_row_q  <= pick_out_row;
    end
  end

  // ---------------------------------------------------------------------------
  // Tile end
  // ---------------------------------------------------------------------------

  // The drained flag is one cycle old, which is safe because nothing enters
  // the search once the generator is done and the pipeline is empty.
  always_ff @(posedge clk) begin
    if (rst) begin
      drained_q <= 1'b0;
    end else begin
      drained_q <= !rotate && gen_done && top_empty && (ctx_free == '1);
    end
  end

  assign send_end = advance && tile_active_q && drained_q && !any_done;

  always_ff @(posedge clk) begin
    if (rst) begin
      tile_active_q <= 1'b0;
      end_q         <= 1'b0;
      idle_q        <= 1'b1;
    end else if (rotate) begin
      tile_active_q <= 1'b1;
      end_q         <= 1'b0;
      idle_q        <= 1'b0;
    end else if (send_end) begin
      tile_active_q <= 1'b0;
      end_q         <= 1'b1;
    end else if (end_q && rec_ready) begin
      end_q         <= 1'b0;
      idle_q        <= 1'b1;
    end
  end

  assign rec_valid   = (stage_valid_q && lb_equal_q) || end_q;
  assign rec_end     = end_q;
  assign rec_offset  = offset_q;
  assign rec_in_row  = in_row_q;
  assign rec_out_row = out_row_q;
  assign search_idle = idle_q;

endmodule
