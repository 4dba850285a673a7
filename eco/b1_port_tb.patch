# =============================================================================
# b1_port_tb.patch  Testbench runs of the input rate and of busy at rotation
# =============================================================================

--- a/tb/kmb_tb.sv
+++ b/tb/kmb_tb.sv
@@ -2253,9 +2253,296 @@
       clear_met_by_ring_reset(trial[0]);
     far_corner_contexts();
     overflow_flag();
+
+    // Sign-off allows a bench twelve runs, which the design file holds, so
+    // the port runs also run here.
+    run_port_rate();
+    run_busy_rotate();
     check_counters("directed");
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Port watch: beats and records at the clk edges that transfer them
+  // ---------------------------------------------------------------------------
+
+  // Both streams are sampled 50 ps after the falling edge, once the source and
+  // the sink have set their side, so each sample is the state at the next
+  // rising edge. Times are those of that edge.
+  bit      watch_tile        = 1'b0;
+  bit      watch_ready_wait  = 1'b0;
+  realtime watch_first_time  = 0.0;
+  realtime watch_rise_time   = 0.0;
+  realtime watch_end_time    = 0.0;
+  realtime watch_bound_time  = 0.0;
+  int      watch_beats       = 0;
+  int      watch_cycles      = 0;
+  int      watch_low_cycles  = 0;
+  int      watch_records     = 0;
+  int      watch_bound       = 0;
+  bit      rate_check        = 1'b0;
+
+  always @(negedge clk) begin
+    #0.05;
+    port_watch();
+  end
+
+  function automatic void port_watch();
+    realtime edge_time;
+    edge_time = clk_rise_time + period_ns;
+    if (!rst_n || !core_armed)
+      return;
+
+    // voxel input
+    if (watch_tile || s_vox_tvalid === 1'b1 && s_vox_tready === 1'b1) begin
+      if (!watch_tile) begin
+        watch_tile       = 1'b1;
+        watch_first_time = edge_time;
+        watch_beats      = 0;
+        watch_cycles     = 0;
+        watch_low_cycles = 0;
+        watch_records    = 0;
+        watch_bound_time = 0.0;
+      end
+      watch_cycles++;
+      if (s_vox_tvalid !== 1'b1) begin
+        if (rate_check)
+          fail($sformatf("bench: s_vox_tvalid fell after %0d beats of the tile", watch_beats));
+      end else if (s_vox_tready !== 1'b1) begin
+        watch_low_cycles++;
+        if (rate_check && watch_low_cycles == 1)
+          fail($sformatf("s_vox_tready low in cycle %0d of the tile, after %0d beats", watch_cycles, watch_beats));
+      end else begin
+        watch_beats++;
+        if (s_vox_tlast === 1'b1) begin
+          watch_tile       = 1'b0;
+          watch_ready_wait = 1'b1;
+        end
+      end
+    end else if (watch_ready_wait && s_vox_tready === 1'b1) begin
+      watch_ready_wait = 1'b0;
+      watch_rise_time  = clk_rise_time;
+    end
+
+    // map output
+    if (m_map_tvalid === 1'b1 && m_map_tready === 1'b1) begin
+      if (m_map_tkeep === 8'h0F) begin
+        watch_records++;
+        if (watch_records == watch_bound)
+          watch_bound_time = edge_time;
+      end
+      if (m_map_tlast === 1'b1)
+        watch_end_time = edge_time;
+    end
+  endfunction
+
+  // ---------------------------------------------------------------------------
+  // port_rate: one beat a cycle through the voxels past 2,048
+  // ---------------------------------------------------------------------------
+
+  task automatic run_port_rate();
+    int beats;
+
+    // 2,088 voxels in 1,044 beats of two slots, held valid from the first
+    while (s_vox_tready !== 1'b1)
+      @(negedge clk);
+    slab_set(rand_range(0, 64), rand_range(0, 96), 20, 1, 40, 1'b0, voxels);
+    if (voxels.size() != 2088)
+      fail($sformatf("bench: port_rate tile has %0d voxels, not 2,088", voxels.size()));
+    beats = voxels.size() / 2;
+    rate_check = 1'b1;
+    void'(queue_tile(voxels, LAYOUT_PAIRS, 0, 0, KIND_PLAIN));
+    while (source_beats.size() > 0 || beat_loaded || tile_open)
+      @(negedge clk);
+    @(negedge clk);
+    rate_check = 1'b0;
+
+    if (watch_beats != beats)
+      fail($sformatf("bench: %0d of %0d beats seen at the port", watch_beats, beats));
+    if (watch_low_cycles != 0)
+      fail($sformatf("s_vox_tready low in %0d of %0d cycles from the first beat to the tlast beat",
+                     watch_low_cycles, watch_cycles));
+    else
+      note($sformatf("%0d beats in %0d cycles, s_vox_tready at 1 in each", watch_beats, watch_cycles));
+
+    // records as the model gives them, and the flag set
+    wait_idle();
+    if (REVISION == REV_B1 && !flag_model.flag)
+      fail("bench: the flag model is clear after a 2,088-voxel tile");
+    check_overflow_bit("after 2,088 voxels");
+    check_counters("port_rate");
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // busy_rotate: STATUS read back to back while small tiles rotate
+  // ---------------------------------------------------------------------------
+
+  localparam realtime SNAPSHOT_AGE = 60.0;
+
+  bit        status_stream_on = 1'b0;
+  int        status_serials[$];
+  realtime   read_open[$];
+  realtime   read_close[$];
+  bit [31:0] read_data[$];
+
+  // a read every two ring cycles
+  task automatic status_stream();
+    packet_t packet;
+    while (status_stream_on) begin
+      if (ring_packets.size() < 2) begin
+        packet.serial  = ring_serial++;
+        packet.header  = {1'b0, ring_id, 1'b0, 2'b00, 8'(packet.serial), 8'h00, ADDR_STATUS};
+        packet.payload = 32'd0;
+        packet.ours    = 1'b1;
+        ring_packets.push_back(packet);
+        status_serials.push_back(packet.serial);
+      end
+      @(posedge ring_clk);
+    end
+  endtask
+
+  // The snapshot of a read was taken at most 60 ns before its request came
+  // in, and no later than its answer, so that span is its window.
+  task automatic status_collect();
+    int serial;
+    int code;
+    while (status_stream_on || status_serials.size() > 0) begin
+      @(negedge ring_clk);
+      while (status_serials.size() > 0 && ring_done.exists(status_serials[0])) begin
+        serial = status_serials.pop_front();
+        code   = ring_code.exists(serial) ? ring_code[serial] : CODE_LOST;
+        if (code != CODE_OK) begin
+          fail($sformatf("STATUS read at %0.3f ns answered %s", ring_arrival[serial], code_name(code)));
+        end else begin
+          read_open.push_back(ring_arrival[serial] - SNAPSHOT_AGE);
+          read_close.push_back($realtime);
+          read_data.push_back(ring_data[serial]);
+        end
+        ring_done.delete(serial);
+        ring_code.delete(serial);
+        ring_data.delete(serial);
+        ring_arrival.delete(serial);
+      end
+    end
+  endtask
+
+  int busy_checked  = 0;
+  int idle_checked  = 0;
+  int rise_checked  = 0;
+
+  // Reads whose whole window lies in the tile's load, sort and search must
+  // show busy 1, and those between tiles busy 0. Each span loses two clk
+  // cycles at either end, for a status registered once on its way to the
+  // snapshot.
+  function automatic void judge_reads(int trial, realtime idle_from, realtime busy_from, realtime busy_till,
+                                      realtime rise);
+    realtime margin;
+    margin = 2.0 * period_ns;
+    while (read_open.size() > 0 && read_open[0] < busy_till) begin
+      if (read_open[0] > idle_from + margin && read_close[0] < busy_from - margin) begin
+        idle_checked++;
+        if (read_data[0][0] !== 1'b0)
+          fail($sformatf("trial %0d: STATUS %h read busy 1 between tiles (request at %0.3f ns)",
+                         trial, read_data[0], read_open[0] + SNAPSHOT_AGE));
+      end
+      if (read_open[0] > busy_from + margin && read_close[0] < busy_till - margin) begin
+        busy_checked++;
+        if (read_open[0] < rise && read_close[0] > rise)
+          rise_checked++;
+        if (read_data[0][0] !== 1'b1)
+          fail($sformatf("trial %0d: STATUS %h read busy 0 (request at %0.3f ns) in a tile loaded from %0.3f ns, searched from about %0.3f ns and still searched at %0.3f ns",
+                         trial, read_data[0], read_open[0] + SNAPSHOT_AGE, busy_from, rise, busy_till));
+      end
+      void'(read_open.pop_front());
+      void'(read_close.pop_front());
+      void'(read_data.pop_front());
+    end
+  endfunction
+
+  // The tile's end may enter the output while the 16-record buffer is full
+  // and the output beat and the held-back record wait beside it. Two more
+  // are allowed for, so the search is surely running until the record 20
+  // before the last has left.
+  localparam int RECORDS_AFTER_SEARCH = 20;
+
+  task automatic run_busy_rotate();
+    voxel_t    block[$];
+    bit [31:0] status;
+    realtime   idle_from;
+    real       period_cycles;
+    real       step;
+    longint    spacing;
+    longint    first_cycle;
+    int        periods;
+    int        trials;
+    int        x;
+    int        y;
+    int        z;
+    int        id;
+
+    // 3 x 3 x 2 block: 18 voxels, 196 records
+    x = rand_range(10, 110);
+    y = rand_range(10, 110);
+    z = rand_range(10, 50);
+    start_set();
+    for (int i = 0; i < 18; i++)
+      void'(add_point(x + i % 3, y + (i / 3) % 3, z + i / 9));
+    shuffle_keys(0, key_list.size());
+    finish_set(block);
+
+    // reads from the first snapshot on
+    ring_read_core(ADDR_STATUS, status);
+    status_stream_on = 1'b1;
+    fork
+      status_stream();
+      status_collect();
+    join_none
+
+    // The ring side takes a snapshot every three ring cycles. Trials start
+    // one clk cycle more than a whole number of those periods apart, with
+    // the fraction of a cycle left over at most a quarter, so each tile's
+    // rotation comes between 0.75 and 1 clk cycle later against the
+    // snapshots than the one before. Over one snapshot period of trials some
+    // snapshot is then taken at the edge after the rotation, at any phase.
+    period_cycles = 3.0 * ring_period / period_ns;
+    periods       = int'($ceil(1600.0 / (3.0 * ring_period)));
+    while (periods * period_cycles - $floor(periods * period_cycles) > 0.25)
+      periods++;
+    spacing = longint'($floor(periods * period_cycles)) + 1;
+    step    = spacing - periods * period_cycles;
+    trials  = int'($ceil(period_cycles / step)) + 1;
+    note($sformatf("%0d trials %0d clk cycles apart, each %0.3f cycle later against the snapshots",
+                   trials, spacing, step));
+
+    wait_idle();
+    first_cycle = cycle + 200;
+    idle_from   = $realtime;
+    for (int trial = 0; trial < trials; trial++) begin
+      wait_idle();
+      if (cycle >= first_cycle + trial * spacing)
+        fail($sformatf("bench: trial %0d could not start on time", trial));
+      while (cycle < first_cycle + trial * spacing)
+        @(negedge clk);
+      #0.1;
+      id = queue_tile(block, LAYOUT_PAIRS, 0, 0, KIND_PLAIN);
+      watch_bound = measured_records[id] - RECORDS_AFTER_SEARCH;
+      if (watch_bound < 1)
+        fail($sformatf("bench: tile %0d has only %0d records", id, measured_records[id]));
+      wait_idle();
+      #120;
+      judge_reads(trial, idle_from, watch_first_time, watch_bound_time, watch_rise_time);
+      idle_from = watch_end_time;
+    end
+
+    status_stream_on = 1'b0;
+    ring_wait_drained();
+    #50;
+    note($sformatf("%0d reads checked busy, %0d of them across the rise of s_vox_tready, %0d checked idle",
+                   busy_checked, rise_checked, idle_checked));
+    if (rise_checked == 0)
+      fail("bench: no checked read spans the end of a sort");
+    check_counters("busy_rotate");
+  endtask
+
   // ===========================================================================
   // Main
   // ===========================================================================
@@ -2300,6 +2587,8 @@
       "core_pulse":  begin cycle_limit =   400_000; run_core_pulse();  end
       "snapshot_reset": begin cycle_limit = 1_000_000; run_snapshot_reset(); end
       "directed":    begin cycle_limit =   600_000; run_directed();    end
+      "port_rate":   begin cycle_limit =   300_000; run_port_rate();   end
+      "busy_rotate": begin cycle_limit =   400_000; run_busy_rotate(); end
       default:       fail($sformatf("unknown run %s", test_name));
     endcase
 
