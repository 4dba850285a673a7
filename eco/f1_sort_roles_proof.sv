// =============================================================================
// f1_sort_roles_proof.sv  Set roles and load handshake of the sort
// =============================================================================

// Every input is free, the reset included, but a reset comes first.
module sort_roles_proof
  import kmb_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       scan_en,
  input  logic                       load_valid,
  input  logic [31:0]                load_entry0,
  input  logic [31:0]                load_entry1,
  input  logic [1:0]                 load_count,
  input  logic                       load_last,
  input  logic [BANKS-1:0][63:0]     sort_rd_data,
  input  logic                       search_idle
);

  logic reset_seen_q = 1'b0;

  always_ff @(posedge clk)
    reset_seen_q <= reset_seen_q | rst;

  always_comb begin
    if (!reset_seen_q) begin
      assume (rst);
    end
  end

  radix_sort u_radix_sort (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .load_valid    (load_valid),
    .load_ready    (),
    .load_entry0   (load_entry0),
    .load_entry1   (load_entry1),
    .load_count    (load_count),
    .load_last     (load_last),
    .sort_rd_en    (),
    .sort_rd_addr  (),
    .sort_rd_set   (),
    .sort_rd_half  (),
    .sort_rd_data  (sort_rd_data),
    .sort_wr_en    (),
    .sort_wr_addr  (),
    .sort_wr_data  (),
    .sort_wr_set   (),
    .capture_valid (),
    .capture_index (),
    .capture_entry (),
    .search_idle   (search_idle),
    .rotate        (),
    .rotate_count  (),
    .search_set    (),
    .busy          ()
  );

endmodule

// The gated histograms play no part here, so the cell is left empty.
module ICGx1_ASAP7_75t_R (input logic CLK, input logic ENA, input logic SE, output logic GCLK);
endmodule

// -----------------------------------------------------------------------------
// Properties bound into radix_sort
// -----------------------------------------------------------------------------

// (a) the sort reads and writes only sets 0 to 2, and the three roles hold
//     each of them once,
// (b) load_ready falls in exactly the cycle after the tile's last load word,
//     and is 1 in LOAD alone.
// The bank slice's set compares rest on (a), and the voxel input's proof
// takes (b) as its model of the sort.
module sort_roles_rules (
  input  logic       clk,
  input  logic       rst,
  input  logic       in_load,
  input  logic       load_ready_q,
  input  logic       load_valid,
  input  logic       load_last,
  input  logic [1:0] search_set_q,
  input  logic [1:0] load_set_q,
  input  logic [1:0] other_set_q,
  input  logic [1:0] read_set_q,
  input  logic [1:0] write_set_q
);

  logic reset_seen_q = 1'b0;
  logic checked_q    = 1'b0;
  logic ready_q;
  logic last_word_q;

  always_ff @(posedge clk) begin
    reset_seen_q <= reset_seen_q | rst;
    checked_q    <= reset_seen_q && !rst;
    ready_q      <= load_ready_q;
    last_word_q  <= load_ready_q && load_valid && load_last;
  end

  // (a) sets
  always_comb begin
    if (reset_seen_q) begin
      assert (read_set_q != 2'd3);
      assert (write_set_q != 2'd3);
      assert ((search_set_q != 2'd3) && (load_set_q != 2'd3) && (other_set_q != 2'd3));
      assert ((search_set_q != load_set_q) && (search_set_q != other_set_q) && (load_set_q != other_set_q));
    end
  end

  // (b) load handshake
  always_comb begin
    if (reset_seen_q) begin
      assert (load_ready_q == in_load);
    end
    if (checked_q && ready_q) begin
      assert (load_ready_q == !last_word_q);
    end
  end

  // a load word to its set, and the end of a load
  always_comb begin
    cover (checked_q && (write_set_q == 2'd1));
    cover (checked_q && ready_q && !load_ready_q);
  end

endmodule

bind radix_sort sort_roles_rules u_roles_rules (
  .clk          (clk),
  .rst          (rst),
  .in_load      (state_q == LOAD),
  .load_ready_q (load_ready_q),
  .load_valid   (load_valid),
  .load_last    (load_last),
  .search_set_q (search_set_q),
  .load_set_q   (load_set_q),
  .other_set_q  (other_set_q),
  .read_set_q   (read_set_q),
  .write_set_q  (write_set_q)
);
