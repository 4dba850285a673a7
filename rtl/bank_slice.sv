// =============================================================================
// bank_slice.sv  One bank position: SRAMs, role mux, search arbiter
// =============================================================================

module bank_slice
  import kmb_pkg::*;
#(
  parameter int BANK         = 0,
  parameter int NUM_CONTEXTS = 16
) (
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic [1:0]                           search_set,

  input  logic                                 sort_rd_en,
  input  logic [ADDR_BITS-1:0]                 sort_rd_addr,
  input  logic [1:0]                           sort_rd_set,
  output logic [WORD_BITS-1:0]                 sort_rd_data,
  input  logic                                 sort_wr_en,
  input  logic [ADDR_BITS-1:0]                 sort_wr_addr,
  input  logic [WORD_BITS-1:0]                 sort_wr_data,
  input  logic [1:0]                           sort_wr_set,

  input  logic                                 claim_valid,
  input  logic [1:0]                           claim_bank,
  input  logic [ADDR_BITS-1:0]                 claim_addr,

  input  logic [NUM_CONTEXTS-1:0]              req_valid,
  input  logic [NUM_CONTEXTS-1:0][ADDR_BITS-1:0] req_addr,

  output logic                                 ret_valid,
  output logic [ADDR_BITS-1:0]                 ret_addr,
  output logic [WORD_BITS-1:0]                 ret_data
);

  localparam int LANES     = 4;
  localparam int LANE_BITS = WORD_BITS / LANES;

  // ---------------------------------------------------------------------------
  // Search arbiter
  // ---------------------------------------------------------------------------

  logic                    claim_here;
  logic [NUM_CONTEXTS-1:0] eligible;
  logic [NUM_CONTEXTS-1:0] after_last_q;
  logic [NUM_CONTEXTS-1:0] eligible_after;
  logic [NUM_CONTEXTS-1:0] first_after;
  logic [NUM_CONTEXTS-1:0] first_any;
  logic [NUM_CONTEXTS-1:0] grant;
  logic                    grant_any;
  logic                    search_read;
  logic [ADDR_BITS-1:0]    search_addr;
  logic                    ret_valid_q;
  logic [ADDR_BITS-1:0]    ret_addr_q;

  assign claim_here = claim_valid && (claim_bank == 2'(BANK));

  // A request for the word now on the return bus takes it from the bus, so it
  // is not granted again.
  always_comb begin
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      eligible[c] = req_valid[c] && !(ret_valid_q && (req_addr[c] == ret_addr_q));
    end
  end

  // round robin after the last grant
  assign eligible_after = eligible & after_last_q;
  assign first_after    = eligible_after & ~(eligible_after - 1'b1);
  assign first_any      = eligible & ~(eligible - 1'b1);
  assign grant_any      = !claim_here && (eligible != '0);

  always_comb begin
    grant = '0;
    if (!claim_here) begin
      grant = (eligible_after != '0) ? first_after : first_any;
    end
  end

  // Contexts above the granted one come first in the next round.
  always_ff @(posedge clk) begin
    if (rst) begin
      after_last_q <= '1;
    end else if (grant_any) begin
      after_last_q <= ~((grant << 1) - 1'b1);
    end
  end

  // address multiplexer
  always_comb begin
    search_addr = claim_here ? claim_addr : '0;
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      search_addr = search_addr | (req_addr[c] & {ADDR_BITS{grant[c]}});
    end
  end

  assign search_read = claim_here || grant_any;

  // ---------------------------------------------------------------------------
  // Role multiplexers and SRAMs
  // ---------------------------------------------------------------------------

  logic [SETS-1:0]                ram_ce;
  logic [SETS-1:0]                ram_we;
  logic [SETS-1:0][ADDR_BITS-1:0] ram_addr;
  logic [SETS-1:0][WORD_BITS-1:0] ram_rdata;
  logic [LANES-1:0][SETS-1:0]     search_sel_q;
  logic [LANES-1:0][SETS-1:0]     sort_sel_q;

  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      if (search_set == 2'(s)) begin
        ram_ce[s]   = search_read;
        ram_we[s]   = 1'b0;
        ram_addr[s] = search_addr;
      end else if (sort_wr_en && (sort_wr_set == 2'(s))) begin
        ram_ce[s]   = 1'b1;
        ram_we[s]   = 1'b1;
        ram_addr[s] = sort_wr_addr;
      end else begin
        ram_ce[s]   = sort_rd_en && (sort_rd_set == 2'(s));
        ram_we[s]   = 1'b0;
        ram_addr[s] = sort_rd_addr;
      end
    end
  end

  sram_256x64 u_set0 (
    .clk   (clk),
    .ce    (ram_ce[0]),
    .we    (ram_we[0]),
    .addr  (ram_addr[0]),
    .wdata (sort_wr_data),
    .rdata (ram_rdata[0])
  );

  sram_256x64 u_set1 (
    .clk   (clk),
    .ce    (ram_ce[1]),
    .we    (ram_we[1]),
    .addr  (ram_addr[1]),
    .wdata (sort_wr_data),
    .rdata (ram_rdata[1])
  );

  sram_256x64 u_set2 (
    .clk   (clk),
    .ce    (ram_ce[2]),
    .we    (ram_we[2]),
    .addr  (ram_addr[2]),
    .wdata (sort_wr_data),
    .rdata (ram_rdata[2])
  );

  // read data selects
  // Each 16-bit lane has its own copy of the selects, so that a select drives
  // 16 gates of the return path rather than 64.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < LANES; lane++) begin
      for (int s = 0; s < SETS; s++) begin
        search_sel_q[lane][s] <= (search_set == 2'(s));
        sort_sel_q[lane][s]   <= (sort_rd_set == 2'(s));
      end
    end
  end

  always_comb begin
    ret_data     = '0;
    sort_rd_data = '0;
    for (int s = 0; s < SETS; s++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        ret_data[lane * LANE_BITS +: LANE_BITS] =
          ret_data[lane * LANE_BITS +: LANE_BITS]
          | (ram_rdata[s][lane * LANE_BITS +: LANE_BITS] & {LANE_BITS{search_sel_q[lane][s]}});
        sort_rd_data[lane * LANE_BITS +: LANE_BITS] =
          sort_rd_data[lane * LANE_BITS +: LANE_BITS]
          | (ram_rdata[s][lane * LANE_BITS +: LANE_BITS] & {LANE_BITS{sort_sel_q[lane][s]}});
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Return bus
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      ret_valid_q <= 1'b0;
    end else begin
      ret_valid_q <= search_read;
    end
  end

  always_ff @(posedge clk) begin
    if (search_read) begin
      ret_addr_q <= search_addr;
    end
  end

  assign ret_valid = ret_valid_q;
  assign ret_addr  = ret_addr_q;

endmodule
