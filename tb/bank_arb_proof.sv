// =============================================================================
// bank_arb_proof.sv  Bank arbiter grants and waiting bound
// =============================================================================

// The arbiter never looks at the read data, so the SRAM model is left empty
// and its output is free.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);
endmodule

module bank_arb_proof
  import kmb_pkg::*;
#(
  parameter int NUM_CONTEXTS = 24
) (
  input  logic                                   clk,
  input  logic                                   reset_request,
  input  logic [1:0]                             search_set,
  input  logic                                   sort_rd_en,
  input  logic [ADDR_BITS-1:0]                   sort_rd_addr,
  input  logic [1:0]                             sort_rd_set,
  input  logic                                   sort_wr_en,
  input  logic [ADDR_BITS-1:0]                   sort_wr_addr,
  input  logic [WORD_BITS-1:0]                   sort_wr_data,
  input  logic [1:0]                             sort_wr_set,
  input  logic                                   claim_valid,
  input  logic [1:0]                             claim_bank,
  input  logic [ADDR_BITS-1:0]                   claim_addr,
  input  logic [NUM_CONTEXTS-1:0]                req_valid,
  input  logic [NUM_CONTEXTS-1:0][ADDR_BITS-1:0] req_addr
);

  // The first cycle is always in reset. Later resets come at any time.
  logic started = 1'b0;
  logic rst;

  always_ff @(posedge clk)
    started <= 1'b1;

  assign rst = !started || reset_request;

  // Bank 2 is the copy that sign-off's mutant 6 changes.
  bank_slice #(
    .BANK         (2),
    .NUM_CONTEXTS (NUM_CONTEXTS)
  ) u_bank (
    .clk          (clk),
    .rst          (rst),
    .search_set   (search_set),
    .sort_rd_en   (sort_rd_en),
    .sort_rd_addr (sort_rd_addr),
    .sort_rd_set  (sort_rd_set),
    .sort_rd_data (),
    .sort_wr_en   (sort_wr_en),
    .sort_wr_addr (sort_wr_addr),
    .sort_wr_data (sort_wr_data),
    .sort_wr_set  (sort_wr_set),
    .claim_valid  (claim_valid),
    .claim_bank   (claim_bank),
    .claim_addr   (claim_addr),
    .req_valid    (req_valid),
    .req_addr     (req_addr),
    .ret_valid    (),
    .ret_addr     (),
    .ret_data     ()
  );

endmodule

// -----------------------------------------------------------------------------
// Environment and properties bound into bank_slice
// -----------------------------------------------------------------------------

// Assumptions, each a rule of the requesters:
//   1. A context holds its request, with the same address, until the word is
//      on the return bus. It may drop or change it from the next cycle on.
//   2. probe_gen never claims the bank in two consecutive cycles. It has one
//      word read in flight, takes it from the bus in the cycle after its
//      claim, and claims again at the earliest in the cycle after that.
//
// A waiting request is one whose word is not on the bus. The bound follows
// from the round robin: before a waiting context is granted, each of the
// other contexts is granted at most once, and with claims in every other
// cycle that takes at most 2 x NUM_CONTEXTS cycles, the first one included.
module bank_arb_rules #(
  parameter int NUM_CONTEXTS = 24,
  parameter int ADDR_BITS    = 8
) (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic                                   claim_here,
  input  logic [ADDR_BITS-1:0]                   claim_addr,
  input  logic [NUM_CONTEXTS-1:0]                req_valid,
  input  logic [NUM_CONTEXTS-1:0][ADDR_BITS-1:0] req_addr,
  input  logic                                   ret_valid,
  input  logic [ADDR_BITS-1:0]                   ret_addr,
  input  logic [NUM_CONTEXTS-1:0]                grant,
  input  logic [NUM_CONTEXTS-1:0]                after_last
);

  localparam int LIMIT      = 2 * NUM_CONTEXTS;
  localparam int COUNT_BITS = $clog2(LIMIT + 1);

  logic                                   past_valid = 1'b0;
  logic                                   past_rst;
  logic                                   past_claim;
  logic [ADDR_BITS-1:0]                   past_claim_addr;
  logic [NUM_CONTEXTS-1:0]                past_waiting;
  logic [NUM_CONTEXTS-1:0]                past_grant;
  logic [NUM_CONTEXTS-1:0][ADDR_BITS-1:0] past_addr;
  logic [NUM_CONTEXTS-1:0]                waiting;
  logic [NUM_CONTEXTS-1:0][COUNT_BITS-1:0] wait_count;

  always_comb begin
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      waiting[c] = req_valid[c] && !(ret_valid && (ret_addr == req_addr[c]));
    end
  end

  // last cycle
  always_ff @(posedge clk) begin
    past_valid      <= 1'b1;
    past_rst        <= rst;
    past_claim      <= claim_here;
    past_claim_addr <= claim_addr;
    past_waiting    <= waiting;
    past_grant      <= grant;
    past_addr       <= req_addr;
  end

  // cycles waited without a grant
  always_ff @(posedge clk) begin
    for (int c = 0; c < NUM_CONTEXTS; c++) begin
      if (rst || !waiting[c] || grant[c]) begin
        wait_count[c] <= '0;
      end else begin
        wait_count[c] <= wait_count[c] + 1'b1;
      end
    end
  end

  // requesters
  always_comb begin
    if (past_valid && !past_rst && !rst) begin
      for (int c = 0; c < NUM_CONTEXTS; c++) begin
        if (past_waiting[c]) begin
          assume (req_valid[c] && (req_addr[c] == past_addr[c]));
        end
      end
    end
    if (past_valid) begin
      assume (!(past_claim && claim_here));
    end
  end

  // (a) a lone request is granted at once
  always_comb begin
    if (!rst && !claim_here && (req_valid != '0) && ((req_valid & (req_valid - 1'b1)) == '0)) begin
      assert (grant == waiting);
    end
  end

  // (b) a waiting request is granted within LIMIT cycles
  always_comb begin
    if (!rst) begin
      for (int c = 0; c < NUM_CONTEXTS; c++) begin
        if (waiting[c] && (wait_count[c] == COUNT_BITS'(LIMIT - 1))) begin
          assert (grant[c]);
        end
      end
    end
  end

  // bound reached
  always_comb begin
    if (!rst) begin
      cover (waiting[0] && (wait_count[0] == COUNT_BITS'(LIMIT - 1)) && grant[0]);
    end
  end

  // grants
  always_comb begin
    if (!rst) begin
      assert ((grant & (grant - 1'b1)) == '0);
      assert ((grant & ~waiting) == '0);
      if (claim_here) begin
        assert (grant == '0);
      end
    end
  end

  // read after a grant or a claim
  always_comb begin
    if (past_valid && !past_rst && !rst) begin
      if (past_claim) begin
        assert (ret_valid && (ret_addr == past_claim_addr));
      end
      for (int c = 0; c < NUM_CONTEXTS; c++) begin
        if (past_grant[c]) begin
          assert (ret_valid && (ret_addr == past_addr[c]));
        end
      end
    end
  end

  // Induction aids. The mask holds the contexts above the last grant. Ahead
  // of a waiting context stand the contexts between the last grant and it,
  // and each costs at most two cycles, so the cycles waited plus twice that
  // count stay within the bound.
  function automatic int ahead(input logic [NUM_CONTEXTS-1:0] mask, input int c);
    int count;
    count = 0;
    for (int i = 0; i < NUM_CONTEXTS; i++) begin
      if (mask[c] ? (mask[i] && (i < c)) : (mask[i] || (i < c))) begin
        count = count + 1;
      end
    end
    return count;
  endfunction

  always_comb begin
    if (!rst) begin
      assert ((NUM_CONTEXTS'(after_last << 1) & ~after_last) == '0);
      for (int c = 0; c < NUM_CONTEXTS; c++) begin
        if (waiting[c]) begin
          assert (int'(wait_count[c]) + 2 * ahead(after_last, c) + 2 - int'(past_claim) <= LIMIT);
        end
      end
    end
  end

endmodule

bind bank_slice bank_arb_rules #(
  .NUM_CONTEXTS (NUM_CONTEXTS),
  .ADDR_BITS    (ADDR_BITS)
) u_rules (
  .clk          (clk),
  .rst          (rst),
  .claim_here   (claim_here),
  .claim_addr   (claim_addr),
  .req_valid    (req_valid),
  .req_addr     (req_addr),
  .ret_valid    (ret_valid),
  .ret_addr     (ret_addr),
  .grant        (grant),
  .after_last   (after_last_q)
);
