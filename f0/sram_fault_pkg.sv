// =============================================================================
// sram_fault_pkg.sv  Bit-flip requests from a testbench to SRAM models
// =============================================================================

package sram_fault_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLOTS = 8;

  // A request names one stored bit by bank position, set, half (0 for the low
  // SRAM of entry 2w, 1 for the high SRAM of entry 2w+1), word address and
  // bit, and the slot that keeps its account.
  int   request_slot    = 0;
  int   request_bank    = -1;
  int   request_set     = -1;
  int   request_half    = -1;
  int   request_address = 0;
  int   request_bit     = 0;
  bit   request_heal    = 1'b0;
  bit   request_written = 1'b0;

  // The SRAM that the request names flips the bit at once, or with
  // request_written set just after the next write of the word. A healing
  // flip returns to the written value right after the first read that
  // returns it.
  event flip;
  event restore;

  // Accounts of each slot, kept by the SRAM that holds the flipped bit: reads
  // of the word while the bit was flipped, and writes that replaced it.
  int   word_reads  [SLOTS] = '{default: 0};
  int   word_writes [SLOTS] = '{default: 0};
  bit   flipped     [SLOTS] = '{default: 1'b0};
  bit   armed       [SLOTS] = '{default: 1'b0};

  // SRAM models that found their bank, set and half in their instance path
  int   models_placed = 0;

endpackage
