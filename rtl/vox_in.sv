// =============================================================================
// vox_in.sv  Voxel stream input, slot packing and tile framing
// =============================================================================

module vox_in (
  input  logic        clk,
  input  logic        rst,

  input  logic        s_vox_tvalid,
  output logic        s_vox_tready,
  input  logic [63:0] s_vox_tdata,
  input  logic [7:0]  s_vox_tkeep,
  input  logic        s_vox_tlast,

  output logic        load_valid,
  input  logic        load_ready,
  output logic [30:0] load_voxel0,
  output logic [30:0] load_voxel1,
  output logic [1:0]  load_count,
  output logic        load_last,

  output logic        overflow_event,
  output logic        busy
);

  import kmb_pkg::*;

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------

  logic        ready_q;
  logic        warm_q;
  logic        accept;

  logic        fifo_low_present  [2];
  logic        fifo_high_present [2];
  logic [30:0] fifo_low_voxel    [2];
  logic [30:0] fifo_high_voxel   [2];
  logic        fifo_last         [2];
  logic        write_pointer;
  logic        read_pointer;
  logic [1:0]  fifo_count;
  logic [1:0]  fifo_count_next;
  logic        head_valid;
  logic        pop;

  assign s_vox_tready = ready_q;
  assign accept       = s_vox_tvalid & ready_q;
  assign head_valid   = (fifo_count != 2'd0);

  always_ff @(posedge clk) begin
    if (accept) begin
      fifo_low_present[write_pointer]  <= &s_vox_tkeep[3:0];
      fifo_high_present[write_pointer] <= &s_vox_tkeep[7:4];
      fifo_low_voxel[write_pointer]    <= s_vox_tdata[30:0];
      fifo_high_voxel[write_pointer]   <= s_vox_tdata[62:32];
      fifo_last[write_pointer]         <= s_vox_tlast;
    end
  end

  always_comb begin
    fifo_count_next = fifo_count;
    if (accept && !pop) begin
      fifo_count_next = fifo_count + 2'd1;
    end else if (!accept && pop) begin
      fifo_count_next = fifo_count - 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 1'b0;
      read_pointer  <= 1'b0;
      fifo_count    <= 2'd0;
    end else begin
      if (accept) begin
        write_pointer <= ~write_pointer;
      end
      if (pop) begin
        read_pointer <= ~read_pointer;
      end
      fifo_count <= fifo_count_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Tile framing
  // ---------------------------------------------------------------------------

  // The input stays closed from a tile's last beat until the sort is ready to
  // load the next tile, so no beat of the next tile waits behind the sort.
  logic closed_q;
  logic closed_next;
  logic last_sent_q;
  logic last_transfer;

  assign last_transfer = load_valid & load_ready & load_last;

  always_comb begin
    closed_next = closed_q;
    if (accept && s_vox_tlast) begin
      closed_next = 1'b1;
    end else if (last_sent_q && load_ready) begin
      closed_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      closed_q    <= 1'b0;
      last_sent_q <= 1'b0;
    end else begin
      closed_q <= closed_next;
      if (last_transfer) begin
        last_sent_q <= 1'b1;
      end else if (last_sent_q && load_ready) begin
        last_sent_q <= 1'b0;
      end
    end
  end

  // Ready is held low in reset and in the first two cycles after it.
  always_ff @(posedge clk) begin
    if (rst) begin
      warm_q  <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      warm_q  <= 1'b1;
      ready_q <= warm_q & (fifo_count_next != 2'd2) & ~closed_next & load_ready;
    end
  end

  // ---------------------------------------------------------------------------
  // Slot packing
  // ---------------------------------------------------------------------------

  logic                  out_valid_q;
  logic [30:0]           out_voxel0_q;
  logic [30:0]           out_voxel1_q;
  logic [1:0]            out_count_q;
  logic                  out_last_q;
  logic                  out_free;

  logic                  pending_valid_q;
  logic [30:0]           pending_voxel_q;
  logic                  flush_q;
  logic                  second_drop_q;
  logic                  tile_open_q;
  logic [COUNT_BITS-1:0] voxel_count_q;
  (* keep *) logic       overflow_q;

  logic                  head_low_present;
  logic                  head_high_present;
  logic [30:0]           head_low_voxel;
  logic [30:0]           head_high_voxel;
  logic                  head_last;

  logic                  step;
  logic                  take_low;
  logic                  take_high;
  logic                  drop_low;
  logic                  drop_high;
  logic                  dual_drop;
  logic                  low_room;
  logic                  high_room;
  logic [1:0]            total;
  logic [30:0]           sequence0;
  logic [30:0]           sequence1;

  assign head_low_present  = fifo_low_present[read_pointer];
  assign head_high_present = fifo_high_present[read_pointer];
  assign head_low_voxel    = fifo_low_voxel[read_pointer];
  assign head_high_voxel   = fifo_high_voxel[read_pointer];
  assign head_last         = fifo_last[read_pointer];

  assign out_free = ~out_valid_q | load_ready;
  assign step     = out_free & (flush_q | head_valid);

  // drop past the tile's limit
  assign low_room  = (voxel_count_q != COUNT_BITS'(MAX_VOXELS));
  assign high_room = low_room & ~(head_low_present & (voxel_count_q == COUNT_BITS'(MAX_VOXELS - 1)));
  assign take_low  = head_low_present & low_room;
  assign take_high = head_high_present & high_room;
  assign drop_low  = head_low_present & ~low_room;
  assign drop_high = head_high_present & ~high_room;
  assign dual_drop = drop_low & drop_high;

  assign pop = step & ~flush_q & ~(dual_drop & ~second_drop_q);

  // pending voxel first, then the beat's voxels in slot order
  assign total     = {1'b0, pending_valid_q} + {1'b0, take_low} + {1'b0, take_high};
  assign sequence0 = pending_valid_q ? pending_voxel_q : (take_low ? head_low_voxel : head_high_voxel);
  assign sequence1 = (pending_valid_q && take_low) ? head_low_voxel : head_high_voxel;

  always_ff @(posedge clk) begin
    if (rst) begin
      out_valid_q     <= 1'b0;
      out_voxel0_q    <= '0;
      out_voxel1_q    <= '0;
      out_count_q     <= 2'd0;
      out_last_q      <= 1'b0;
      pending_valid_q <= 1'b0;
      pending_voxel_q <= '0;
      flush_q         <= 1'b0;
      second_drop_q   <= 1'b0;
      tile_open_q     <= 1'b0;
      voxel_count_q   <= '0;
      overflow_q      <= 1'b0;
    end else begin
      overflow_q <= step & ~flush_q & (drop_low | drop_high);

      if (out_free) begin
        out_valid_q <= 1'b0;
      end

      if (step && flush_q) begin
        out_valid_q     <= 1'b1;
        out_voxel0_q    <= pending_voxel_q;
        out_count_q     <= {1'b0, pending_valid_q};
        out_last_q      <= 1'b1;
        pending_valid_q <= 1'b0;
        flush_q         <= 1'b0;
      end else if (step && !pop) begin
        second_drop_q <= 1'b1;
      end else if (pop) begin
        second_drop_q <= 1'b0;
        voxel_count_q <= voxel_count_q + COUNT_BITS'(take_low) + COUNT_BITS'(take_high);
        tile_open_q   <= ~head_last;

        if (total[1]) begin
          out_valid_q     <= 1'b1;
          out_voxel0_q    <= sequence0;
          out_voxel1_q    <= sequence1;
          out_count_q     <= 2'd2;
          out_last_q      <= 1'b0;
          pending_valid_q <= total[0];
          pending_voxel_q <= head_high_voxel;
          flush_q         <= head_last;
        end else if (head_last) begin
          out_valid_q     <= 1'b1;
          out_voxel0_q    <= sequence0;
          out_count_q     <= total;
          out_last_q      <= 1'b1;
          pending_valid_q <= 1'b0;
        end else begin
          pending_valid_q <= total[0];
          pending_voxel_q <= sequence0;
        end

        if (head_last) begin
          voxel_count_q <= '0;
        end
      end
    end
  end

  assign load_valid  = out_valid_q;
  assign load_voxel0 = out_voxel0_q;
  assign load_voxel1 = out_voxel1_q;
  assign load_count  = out_count_q;
  assign load_last   = out_last_q;

  // Kept for the overflow flag of release B1.
  assign overflow_event = overflow_q;

  assign busy = head_valid | tile_open_q | flush_q | out_valid_q;

endmodule
