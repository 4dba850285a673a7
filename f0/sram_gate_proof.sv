// =============================================================================
// sram_gate_proof.sv  SRAM clock enables of revision F0's bank slice
// =============================================================================

module sram_gate_proof
  import kmb_pkg::*;
#(
  parameter int NUM_CONTEXTS = 24
) (
  input  logic                                   clk,
  input  logic                                   rst,
  input  logic [1:0]                             search_set,
  input  logic                                   sort_rd_en,
  input  logic [ADDR_BITS-1:0]                   sort_rd_addr,
  input  logic [1:0]                             sort_rd_set,
  input  logic [1:0]                             sort_rd_half,
  input  logic                                   sort_wr_en,
  input  logic [ADDR_BITS-1:0]                   sort_wr_addr,
  input  logic [WORD_BITS-1:0]                   sort_wr_data,
  input  logic [1:0]                             sort_wr_set,
  input  logic                                   claim_valid,
  input  logic [1:0]                             claim_bank,
  input  logic [ADDR_BITS-1:0]                   claim_addr,
  input  logic [NUM_CONTEXTS-1:0]                req_valid,
  input  logic [NUM_CONTEXTS-1:0][ADDR_BITS-1:0] req_addr,
  input  logic [NUM_CONTEXTS-1:0]                req_high
);

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    bank_slice #(
      .BANK         (b),
      .NUM_CONTEXTS (NUM_CONTEXTS)
    ) u_bank (
      .clk          (clk),
      .rst          (rst),
      .set_clk      ({(2 * SETS){clk}}),
      .set_active   (),
      .search_set   (search_set),
      .sort_rd_en   (sort_rd_en),
      .sort_rd_addr (sort_rd_addr),
      .sort_rd_set  (sort_rd_set),
      .sort_rd_half (sort_rd_half),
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
      .req_high     (req_high),
      .ret_valid    (),
      .ret_addr     (),
      .ret_half     (),
      .ret_data     (),
      .parity_error ()
    );
  end

endmodule

// -----------------------------------------------------------------------------
// Properties bound into bank_slice
// -----------------------------------------------------------------------------

// Each of the six SRAMs of a bank slice, set s and half h (0 low, 1 high):
// (a) its clock runs in every cycle where its ce is high,
// (b) it stops in every cycle where the half is not needed: in the searched
//     set, without a claim and without an eligible request for that half
//     (valid, with its word not on the return bus); in a sort
//     set, without a write to the set and without a read of that half,
// (c) its ce is high for every access of the half: a claim, a grant of a
//     request for the half, a sort write, or a sort read of the half.
module sram_gate_rules #(
  parameter int BANK         = 0,
  parameter int NUM_CONTEXTS = 24,
  parameter int SETS         = 3,
  parameter int ADDR_BITS    = 8
) (
  input  logic                    clk,
  input  logic [SETS-1:0][1:0]    ram_ce,
  input  logic [SETS-1:0][1:0]    set_active,
  input  logic [1:0]              search_set,
  input  logic                    sort_rd_en,
  input  logic [1:0]              sort_rd_set,
  input  logic [1:0]              sort_rd_half,
  input  logic                    sort_wr_en,
  input  logic [1:0]              sort_wr_set,
  input  logic                    claim_valid,
  input  logic [1:0]              claim_bank,
  input  logic [NUM_CONTEXTS-1:0] req_valid,
  input  logic [NUM_CONTEXTS-1:0][ADDR_BITS-1:0] req_addr,
  input  logic [NUM_CONTEXTS-1:0] req_high,
  input  logic                    ret_valid,
  input  logic [ADDR_BITS-1:0]    ret_addr,
  input  logic [NUM_CONTEXTS-1:0] grant
);

  logic                 claim_here;
  logic [1:0]           half_request;
  logic [1:0]           half_grant;
  logic [SETS-1:0][1:0] needed;
  logic [SETS-1:0][1:0] accessed;

  assign claim_here = claim_valid && (claim_bank == 2'(BANK));

  // halves of the search
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      half_request[h] = claim_here;
      half_grant[h]   = claim_here;
      for (int c = 0; c < NUM_CONTEXTS; c++) begin
        if (req_high[c] == h[0]) begin
          half_request[h] = half_request[h] || (req_valid[c] && !(ret_valid && (req_addr[c] == ret_addr)));
          half_grant[h]   = half_grant[h] || grant[c];
        end
      end
    end
  end

  // halves needed and accessed
  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      for (int h = 0; h < 2; h++) begin
        if (search_set == 2'(s)) begin
          needed[s][h]   = half_request[h];
          accessed[s][h] = half_grant[h];
        end else begin
          needed[s][h]   = (sort_wr_en && (sort_wr_set == 2'(s)))
                        || (sort_rd_en && (sort_rd_set == 2'(s)) && sort_rd_half[h]);
          accessed[s][h] = needed[s][h];
        end
      end
    end
  end

  // (a) no access without a clock
  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      for (int h = 0; h < 2; h++) begin
        if (ram_ce[s][h]) begin
          assert (set_active[s][h]);
        end
      end
    end
  end

  // (b) no clock without a need
  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      for (int h = 0; h < 2; h++) begin
        if (!needed[s][h]) begin
          assert (!set_active[s][h]);
        end
      end
    end
  end

  // (c) no access lost
  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      for (int h = 0; h < 2; h++) begin
        if (accessed[s][h]) begin
          assert (ram_ce[s][h]);
        end
      end
    end
  end

  // halves apart, and a clock without a read
  always_comb begin
    cover (ram_ce[0][1] && set_active[0][1] && !set_active[0][0]);
    cover (!ram_ce[1][0] && set_active[1][0]);
    cover ((search_set == 2'd2) && ram_ce[2][0] && !ram_ce[2][1] && set_active[2][1]);
  end

endmodule

bind bank_slice sram_gate_rules #(
  .BANK         (BANK),
  .NUM_CONTEXTS (NUM_CONTEXTS),
  .SETS         (SETS),
  .ADDR_BITS    (ADDR_BITS)
) u_gate_rules (
  .clk          (clk),
  .ram_ce       (ram_ce),
  .set_active   (set_active),
  .search_set   (search_set),
  .sort_rd_en   (sort_rd_en),
  .sort_rd_set  (sort_rd_set),
  .sort_rd_half (sort_rd_half),
  .sort_wr_en   (sort_wr_en),
  .sort_wr_set  (sort_wr_set),
  .claim_valid  (claim_valid),
  .claim_bank   (claim_bank),
  .req_valid    (req_valid),
  .req_addr     (req_addr),
  .req_high     (req_high),
  .ret_valid    (ret_valid),
  .ret_addr     (ret_addr),
  .grant        (grant)
);
