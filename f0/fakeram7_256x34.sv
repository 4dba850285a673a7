// =============================================================================
// fakeram7_256x34.sv  Sign-off model of the 256x34 SRAM, with bit flips
// =============================================================================

// The kit's model ORs each write into the word and drives X on an edge with
// ce_in low. Here a write replaces the word, and the output keeps the last
// read through idle edges and while the clock is stopped, as the macro's
// output latch does. A write returns the old word, as in the kit's model.
module fakeram7_256x34 (
  output logic [33:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [33:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLOTS = sram_fault_pkg::SLOTS;

  logic [33:0] mem [0:255];

  // ---------------------------------------------------------------------------
  // Place in the design
  // ---------------------------------------------------------------------------

  // The path ends in g_bank[b].u_bank.u_set<s>.u_low or .u_high. A netlist
  // gives the same names as one escaped identifier, so backslashes and
  // spaces are dropped and both dots and slashes separate the parts.
  int bank = -1;
  int set  = -1;
  int half = -1;

  function automatic void find_place(string path);
    string parts[$];
    string part;
    int    start;
    int    count;
    part  = "";
    start = 0;
    for (int i = 0; i <= path.len(); i++) begin
      if (i == path.len() || path[i] == "." || path[i] == "/") begin
        parts.push_back(part);
        part = "";
      end else if (path[i] != "\\" && path[i] != " ") begin
        part = {part, path.substr(i, i)};
      end
    end
    count = parts.size();
    if (count < 4)
      return;
    if (parts[count - 3] != "u_bank")
      return;
    if (parts[count - 4].len() != 9 || parts[count - 4].substr(0, 6) != "g_bank[" || parts[count - 4][8] != "]")
      return;
    if (parts[count - 2].len() != 6 || parts[count - 2].substr(0, 4) != "u_set")
      return;
    if (parts[count - 1] == "u_low")
      half = 0;
    else if (parts[count - 1] == "u_high")
      half = 1;
    else
      return;
    bank = parts[count - 4][7] - "0";
    set  = parts[count - 2][5] - "0";
    if (bank < 0 || bank > 3 || set < 0 || set > 2) begin
      half = -1;
      return;
    end
    sram_fault_pkg::models_placed++;
  endfunction

  initial
    find_place($sformatf("%m"));

  // ---------------------------------------------------------------------------
  // Flips
  // ---------------------------------------------------------------------------

  // Gate-level runs start every variable without a value of its own at
  // random, so that none of these may hold a flip before a request.
  bit       held        [SLOTS] = '{default: 1'b0};
  bit [7:0] held_address[SLOTS] = '{default: 8'd0};
  int       held_bit    [SLOTS] = '{default: 0};
  bit       held_heal   [SLOTS] = '{default: 1'b0};

  always @(sram_fault_pkg::flip) begin
    automatic int slot = sram_fault_pkg::request_slot;
    held[slot] = half >= 0
              && sram_fault_pkg::request_bank == bank
              && sram_fault_pkg::request_set  == set
              && sram_fault_pkg::request_half == half;
    if (held[slot]) begin
      held_address[slot] = 8'(sram_fault_pkg::request_address);
      held_bit[slot]     = sram_fault_pkg::request_bit;
      held_heal[slot]    = sram_fault_pkg::request_heal;
      sram_fault_pkg::word_reads[slot]  = 0;
      sram_fault_pkg::word_writes[slot] = 0;
      if (sram_fault_pkg::request_written) begin
        sram_fault_pkg::armed[slot]   = 1'b1;
        sram_fault_pkg::flipped[slot] = 1'b0;
      end else begin
        mem[held_address[slot]][held_bit[slot]] <= ~mem[held_address[slot]][held_bit[slot]];
        sram_fault_pkg::armed[slot]   = 1'b0;
        sram_fault_pkg::flipped[slot] = 1'b1;
      end
    end
  end

  always @(sram_fault_pkg::restore) begin
    automatic int slot = sram_fault_pkg::request_slot;
    if (held[slot])
      sram_fault_pkg::armed[slot] = 1'b0;
    if (held[slot] && sram_fault_pkg::flipped[slot]) begin
      mem[held_address[slot]][held_bit[slot]] <= ~mem[held_address[slot]][held_bit[slot]];
      sram_fault_pkg::flipped[slot] = 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Access
  // ---------------------------------------------------------------------------

  // A write ends a flip, or starts an armed one. A healing flip ends after
  // the read that returned it.
  always @(posedge clk) begin
    if (ce_in === 1'b1) begin
      if ($isunknown({we_in, addr_in})) begin
        for (int i = 0; i < 256; i++)
          mem[i] <= 'x;
        rd_out <= 'x;
      end else begin
        if (we_in)
          mem[addr_in] <= wd_in;
        rd_out <= mem[addr_in];
        for (int slot = 0; slot < SLOTS; slot++) begin
          if (held[slot] && sram_fault_pkg::armed[slot] && held_address[slot] == addr_in && we_in) begin
            mem[addr_in] <= wd_in ^ (34'd1 << held_bit[slot]);
            sram_fault_pkg::armed[slot]   = 1'b0;
            sram_fault_pkg::flipped[slot] = 1'b1;
          end else if (held[slot] && sram_fault_pkg::flipped[slot] && held_address[slot] == addr_in) begin
            if (we_in) begin
              sram_fault_pkg::word_writes[slot]++;
              sram_fault_pkg::flipped[slot] = 1'b0;
            end else begin
              sram_fault_pkg::word_reads[slot]++;
              if (held_heal[slot]) begin
                mem[addr_in][held_bit[slot]] <= ~mem[addr_in][held_bit[slot]];
                sram_fault_pkg::flipped[slot] = 1'b0;
              end
            end
          end
        end
      end
    end else if (ce_in !== 1'b0) begin
      rd_out <= 'x;
    end
  end

endmodule
