// =============================================================================
// scan_shift_tb.sv  Shift simulation through every scan chain
// =============================================================================

`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS     = 10;
  localparam int MAX_CYCLES = 4096;
  localparam int MIN_SEEN   = 256;

  logic        clk;
  logic        ring_clk;
  logic        s_vox_tready;
  logic        m_map_tvalid;
  logic [63:0] m_map_tdata;
  logic [7:0]  m_map_tkeep;
  logic        m_map_tlast;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic [9:0]  scan_in;
  logic [9:0]  scan_out;

  kmb dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .s_vox_tvalid   (1'b0),
    .s_vox_tready   (s_vox_tready),
    .s_vox_tdata    (64'd0),
    .s_vox_tkeep    (8'd0),
    .s_vox_tlast    (1'b0),
    .m_map_tvalid   (m_map_tvalid),
    .m_map_tready   (1'b0),
    .m_map_tdata    (m_map_tdata),
    .m_map_tkeep    (m_map_tkeep),
    .m_map_tlast    (m_map_tlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (1'b1),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_id        (4'd0),
    .test_mode      (1'b1),
    .scan_en        (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  logic        shifted [CHAINS][MAX_CYCLES];
  logic        seen    [CHAINS][MAX_CYCLES];
  logic [31:0] lfsr    [CHAINS];
  int          cycles;
  int          scan_flops;
  int          total;
  int          failures;

  // Each chain gets its own sequence, so a chain that reaches another
  // chain's output is caught as well as a wrong length.
  function automatic logic [31:0] lfsr_next(input logic [31:0] state);
    return {state[30:0], 1'b0} ^ (state[31] ? 32'h0400_0007 : 32'd0);
  endfunction

  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MAX_CYCLES) begin
      $fatal(1, "scan shift: +cycles=N up to %0d is required", MAX_CYCLES);
    end
    if (!$value$plusargs("scan_flops=%d", scan_flops)) begin
      $fatal(1, "scan shift: +scan_flops=N is required");
    end
    for (int k = 0; k < CHAINS; k++) begin
      lfsr[k] = 32'h1234_5678 ^ (32'h9E37_79B9 * (k + 1));
    end
    clk      = 1'b0;
    ring_clk = 1'b0;

    // shift, both clocks at 10 ns
    for (int t = 0; t < cycles; t++) begin
      for (int k = 0; k < CHAINS; k++) begin
        seen[k][t]    = scan_out[k];
        shifted[k][t] = lfsr[k][0];
        scan_in[k]    = lfsr[k][0];
        lfsr[k]       = lfsr_next(lfsr[k]);
      end
      #5;
      clk      = 1'b1;
      ring_clk = 1'b1;
      #5;
      clk      = 1'b0;
      ring_clk = 1'b0;
    end

    // Length and inversion: the shortest delay at which every later output
    // bit equals the bit shifted in that many cycles before.
    total    = 0;
    failures = 0;
    for (int k = 0; k < CHAINS; k++) begin
      int  length;
      bit  inverted;
      bit  found;
      found = 0;
      for (int delay = 1; delay <= cycles - MIN_SEEN && !found; delay++) begin
        for (int polarity = 0; polarity < 2 && !found; polarity++) begin
          bit agrees;
          agrees = 1;
          for (int t = delay; t < cycles && agrees; t++) begin
            if (seen[k][t] !== (shifted[k][t - delay] ^ polarity[0])) begin
              agrees = 0;
            end
          end
          if (agrees) begin
            found    = 1;
            length   = delay;
            inverted = polarity[0];
          end
        end
      end
      if (found) begin
        total += length;
        $display("PASS chain %0d                 %0d flops, %s, %0d bits compared", k, length,
                 inverted ? "inverting" : "not inverting", cycles - length);
      end else begin
        failures++;
        $display("FAIL chain %0d                 no delay up to %0d cycles gives the shifted pattern", k,
                 cycles - MIN_SEEN);
      end
    end

    if (total == scan_flops) begin
      $display("PASS scan-flops             %0d flops shifted through, %0d scan flops in the netlist", total, scan_flops);
    end else begin
      failures++;
      $display("FAIL scan-flops             %0d flops shifted through, %0d scan flops in the netlist", total, scan_flops);
    end

    if (failures == 0) begin
      $display("scan shift check: PASS");
    end else begin
      $error("scan shift check: FAIL (%0d items)", failures);
    end
    $finish;
  end

endmodule
