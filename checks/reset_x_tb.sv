// =============================================================================
// reset_x_tb.sv  Control outputs known after reset, four-state
// =============================================================================

`timescale 1ns/1ps

module reset_x_tb;

  localparam int RESET_CYCLES = 64;
  localparam int RUN_CYCLES   = 600;
  localparam int READY_CYCLES = 100;
  localparam int SETTLE_EDGES = 4;
  localparam int OUTPUTS      = 5;

  logic        clk;
  logic        rst_n;
  logic        ring_clk;
  logic        ring_rst_n;
  logic        m_map_tready;
  logic        s_vox_tready;
  logic        m_map_tvalid;
  logic [63:0] m_map_tdata;
  logic [7:0]  m_map_tkeep;
  logic        m_map_tlast;
  logic        ring_out_valid;
  logic [31:0] ring_out_data;
  logic [9:0]  scan_out;

  kmb dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .s_vox_tvalid   (1'b0),
    .s_vox_tready   (s_vox_tready),
    .s_vox_tdata    (64'd0),
    .s_vox_tkeep    (8'd0),
    .s_vox_tlast    (1'b0),
    .m_map_tvalid   (m_map_tvalid),
    .m_map_tready   (m_map_tready),
    .m_map_tdata    (m_map_tdata),
    .m_map_tkeep    (m_map_tkeep),
    .m_map_tlast    (m_map_tlast),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (1'b0),
    .ring_in_data   (32'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .ring_id        (4'd3),
    .test_mode      (1'b0),
    .scan_en        (1'b0),
    .scan_in        (10'd0),
    .scan_out       (scan_out)
  );

  // clocks at their functional periods
  initial begin
    clk = 1'b0;
    forever begin
      #0.468 clk = 1'b1;
      #0.469 clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    forever begin
      #5 ring_clk = 1'b1;
      #5 ring_clk = 1'b0;
    end
  end

  // Each output is judged from the fourth edge of its clock after reset
  // asserts, so that the synchronous resets have acted.
  string names    [OUTPUTS] = '{"s_vox_tready          ", "m_map_tvalid          ", "m_map_tlast           ",
                                "m_map_tkeep           ", "ring_out_valid        "};
  logic  last     [OUTPUTS];
  int    unknown  [OUTPUTS];
  int    samples  [OUTPUTS];
  real   first_at [OUTPUTS];
  int    core_edges;
  int    ring_edges;
  bit    done;

  task automatic judge(input int index, input logic value, input bit is_unknown);
    samples[index]++;
    last[index] = value;
    if (is_unknown) begin
      if (unknown[index] == 0) begin
        first_at[index] = $realtime;
      end
      unknown[index]++;
    end
  endtask

  always @(negedge clk) begin
    if (!rst_n || core_edges > 0) begin
      core_edges++;
    end
    if (core_edges > SETTLE_EDGES && !done) begin
      judge(0, s_vox_tready, $isunknown(s_vox_tready));
      judge(1, m_map_tvalid, $isunknown(m_map_tvalid));
      judge(2, m_map_tlast, $isunknown(m_map_tlast));
      judge(3, |m_map_tkeep, $isunknown(m_map_tkeep));
    end
  end

  always @(negedge ring_clk) begin
    if (!ring_rst_n || ring_edges > 0) begin
      ring_edges++;
    end
    if (ring_edges > SETTLE_EDGES && !done) begin
      judge(4, ring_out_valid, $isunknown(ring_out_valid));
    end
  end

  initial begin
    int failures;
    core_edges   = 0;
    ring_edges   = 0;
    done         = 0;
    rst_n        = 1'b0;
    ring_rst_n   = 1'b0;
    m_map_tready = 1'b0;

    // reset, with the map output stalled
    repeat (RESET_CYCLES) @(posedge clk);
    #0.3;
    rst_n      = 1'b1;
    ring_rst_n = 1'b1;
    repeat (RUN_CYCLES - READY_CYCLES) @(posedge clk);
    #0.2;
    m_map_tready = 1'b1;
    repeat (READY_CYCLES) @(posedge clk);
    done = 1;

    failures = 0;
    for (int i = 0; i < OUTPUTS; i++) begin
      if (samples[i] == 0 || unknown[i] > 0) begin
        failures++;
        $display("FAIL %s %0d unknown of %0d samples, first at %.3f ns", names[i], unknown[i], samples[i], first_at[i]);
      end else begin
        $display("PASS %s 0 unknown of %0d samples, %b at the end", names[i], samples[i], last[i]);
      end
    end
    if (failures == 0) begin
      $display("reset X check: PASS");
    end else begin
      $error("reset X check: FAIL (%0d items)", failures);
    end
    $finish;
  end

endmodule
