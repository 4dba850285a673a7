// =============================================================================
// map_writer.sv  Record buffer and map output stream
// =============================================================================

module map_writer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic        rec_end,
  input  logic [4:0]  rec_offset,
  input  logic [10:0] rec_in_row,
  input  logic [10:0] rec_out_row,

  output logic        m_map_tvalid,
  input  logic        m_map_tready,
  output logic [63:0] m_map_tdata,
  output logic [7:0]  m_map_tkeep,
  output logic        m_map_tlast,

  input  logic        status_clear,
  output logic [31:0] tiles_count,
  output logic [31:0] records_count
);

  localparam int DEPTH       = 16;
  localparam int RECORD_BITS = 27;

  // ---------------------------------------------------------------------------
  // Record buffer
  // ---------------------------------------------------------------------------

  logic                   buffer_clk;
  logic                   push;
  logic                   pop;
  logic [3:0]             write_pointer;
  logic [3:0]             read_pointer;
  logic [4:0]             fill;
  logic                   head_valid;
  logic                   head_end;
  logic [RECORD_BITS-1:0] head_record;

  logic                   buffer_end    [DEPTH];
  logic [RECORD_BITS-1:0] buffer_record [DEPTH];

  assign rec_ready  = ~fill[4];
  assign push       = rec_valid & rec_ready;
  assign head_valid = (fill != 5'd0);

  clock_gate u_buffer_gate (
    .clk         (clk),
    .enable      (push),
    .test_enable (scan_en),
    .reset       (rst),
    .gated_clk   (buffer_clk)
  );

  always_ff @(posedge buffer_clk) begin
    if (push) begin
      buffer_end[write_pointer]    <= rec_end;
      buffer_record[write_pointer] <= {rec_out_row, rec_in_row, rec_offset};
    end
  end

  assign head_end    = buffer_end[read_pointer];
  assign head_record = buffer_record[read_pointer];

  always_ff @(posedge clk) begin
    if (rst) begin
      write_pointer <= 4'd0;
      read_pointer  <= 4'd0;
      fill          <= 5'd0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 4'd1;
      end
      if (pop) begin
        read_pointer <= read_pointer + 4'd1;
      end
      if (push && !pop) begin
        fill <= fill + 5'd1;
      end else if (!push && pop) begin
        fill <= fill - 5'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Hold-back and output beat
  // ---------------------------------------------------------------------------

  // The newest record waits until the next record or the end token shows
  // whether it closes the packet.
  logic                   held_valid_q;
  logic [RECORD_BITS-1:0] held_record_q;
  logic                   out_valid_q;
  logic [RECORD_BITS-1:0] out_record_q;
  logic                   out_keep_q;
  logic                   out_last_q;
  logic                   out_free;
  logic                   transfer;

  assign transfer = out_valid_q & m_map_tready;
  assign out_free = ~out_valid_q | m_map_tready;
  assign pop      = head_valid & (out_free | (~head_end & ~held_valid_q));

  always_ff @(posedge clk) begin
    if (rst) begin
      held_valid_q  <= 1'b0;
      held_record_q <= '0;
      out_valid_q   <= 1'b0;
      out_record_q  <= '0;
      out_keep_q    <= 1'b0;
      out_last_q    <= 1'b0;
    end else begin
      if (transfer) begin
        out_valid_q <= 1'b0;
      end

      if (pop) begin
        if (held_valid_q || head_end) begin
          out_valid_q  <= 1'b1;
          out_record_q <= held_valid_q ? held_record_q : '0;
          out_keep_q   <= held_valid_q;
          out_last_q   <= head_end;
        end
        held_valid_q  <= ~head_end;
        held_record_q <= head_record;
      end
    end
  end

  assign m_map_tvalid = out_valid_q;
  assign m_map_tdata  = {37'd0, out_record_q};
  assign m_map_tkeep  = {4'd0, {4{out_keep_q}}};
  assign m_map_tlast  = out_last_q;

  // ---------------------------------------------------------------------------
  // Tile and record counters
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst || status_clear) begin
      tiles_count   <= '0;
      records_count <= '0;
    end else if (transfer) begin
      tiles_count   <= tiles_count + 32'(out_last_q);
      records_count <= records_count + 32'(out_keep_q);
    end
  end

endmodule
