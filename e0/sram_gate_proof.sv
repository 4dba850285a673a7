// =============================================================================
// sram_gate_proof.sv  SRAM clock enables of the bank slice
// =============================================================================

// The enables are never looked at by the SRAM model, so it is left empty.
module fakeram_256x64 (
  input  logic        clk,
  input  logic        ce_in,
  input  logic        we_in,
  input  logic [7:0]  addr_in,
  input  logic [63:0] wd_in,
  output logic [63:0] rd_out
);
endmodule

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

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    bank_slice #(
      .BANK         (b),
      .NUM_CONTEXTS (NUM_CONTEXTS)
    ) u_bank (
      .clk          (clk),
      .rst          (rst),
      .set_clk      ({SETS{clk}}),
      .set_active   (),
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
  end

endmodule

// -----------------------------------------------------------------------------
// Properties bound into bank_slice
// -----------------------------------------------------------------------------

// (a) A set's clock runs in every cycle in which the set is enabled.
// (b) It stops in every cycle without a claim or request to the searched set,
//     or without a sort access to a sort set.
module sram_gate_rules #(
  parameter int BANK         = 0,
  parameter int NUM_CONTEXTS = 24,
  parameter int SETS         = 3
) (
  input  logic                    clk,
  input  logic [SETS-1:0]         ram_ce,
  input  logic [SETS-1:0]         set_active,
  input  logic [1:0]              search_set,
  input  logic                    sort_rd_en,
  input  logic [1:0]              sort_rd_set,
  input  logic                    sort_wr_en,
  input  logic [1:0]              sort_wr_set,
  input  logic                    claim_valid,
  input  logic [1:0]              claim_bank,
  input  logic [NUM_CONTEXTS-1:0] req_valid
);

  logic [SETS-1:0] needed;

  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      if (search_set == 2'(s)) begin
        needed[s] = (claim_valid && (claim_bank == 2'(BANK))) || (req_valid != '0);
      end else begin
        needed[s] = (sort_wr_en && (sort_wr_set == 2'(s))) || (sort_rd_en && (sort_rd_set == 2'(s)));
      end
    end
  end

  always_comb begin
    for (int s = 0; s < SETS; s++) begin
      if (ram_ce[s]) begin
        assert (set_active[s]);
      end
      if (!needed[s]) begin
        assert (!set_active[s]);
      end
    end
  end

  // both kinds of cycle reached
  always_comb begin
    cover (ram_ce[0] && set_active[0]);
    cover (!ram_ce[1] && set_active[1]);
  end

endmodule

bind bank_slice sram_gate_rules #(
  .BANK         (BANK),
  .NUM_CONTEXTS (NUM_CONTEXTS),
  .SETS         (SETS)
) u_gate_rules (
  .clk          (clk),
  .ram_ce       (ram_ce),
  .set_active   (set_active),
  .search_set   (search_set),
  .sort_rd_en   (sort_rd_en),
  .sort_rd_set  (sort_rd_set),
  .sort_wr_en   (sort_wr_en),
  .sort_wr_set  (sort_wr_set),
  .claim_valid  (claim_valid),
  .claim_bank   (claim_bank),
  .req_valid    (req_valid)
);
