Release 1.2 testbench on 1.1's frozen bench: ID revision 0x02 and tests of the counter clears.
Applied by make eco-src after eco/rtl.patch (patch -p1 from the project root).

--- a/tb/opah_trk_tb.sv
+++ b/tb/opah_trk_tb.sv
@@ -13,6 +13,9 @@
   localparam int MAX_ERRORS = 20;
   localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;
 
+  // Revision 0x02, in which a write clears FRAMES_DROPPED and SLOT_ERRORS
+  localparam logic [31:0] RELEASE_ID_BASE = 32'h4F54_0200;
+
   localparam int LANE_NORMAL = 0;
   localparam int LANE_SKIP = 1;
   localparam int LANE_STUCK = 2;
@@ -66,6 +69,7 @@
   bit checking;
   bit model_live;
   longint run_start_cycle;
+  realtime clk_edge_ns;
 
   // Model state per tone and candidate
   tone_state_t model_state[ALL_TONES][CANDIDATES];
@@ -159,6 +163,7 @@
   bit apb_skip_align;
   longint apb_start_cycle;
   longint apb_end_cycle;
+  int apb_wait_states;
 
   // Report history per tone
   longint history_cycle[ALL_TONES][HISTORY];
@@ -187,6 +192,7 @@
   int stall_left;
   bit ready_random;
   int frames_sent_base;
+  int frames_dropped_base;
   int stall_count;
   int origin_spread;
   bit pulse_known;
@@ -234,6 +240,8 @@
 
   always @(posedge clk) cycle <= cycle + 1;
 
+  always @(posedge clk) clk_edge_ns = $realtime;
+
   // Clear the model to the state that a passing BIST leaves
   function automatic void model_clear_memories();
     for (int g = 0; g < ALL_TONES; g++) begin
@@ -856,6 +864,7 @@
       end
     end
     rdata = apb_prdata;
+    apb_wait_states = waits;
     error = apb_pslverr;
     @(posedge pclk);
     apb_end_cycle = cycle;
@@ -1053,10 +1062,12 @@
     int dropped_before;
     int dropped_after;
     int sent_before;
-    dropped_before = frames_dropped_model(cycle);
+    dropped_before = frames_dropped_model(cycle) - frames_dropped_base;
     sent_before = frames_checked;
     reg_read(TOP_FRAMES_DROPPED, rdata);
-    dropped_after = frames_dropped_model(cycle);
+    dropped_after = frames_dropped_model(cycle) - frames_dropped_base;
+    if (dropped_before > 65535) dropped_before = 65535;
+    if (dropped_after > 65535) dropped_after = 65535;
     if (int'(rdata[15:0]) < dropped_before || int'(rdata[15:0]) > dropped_after) begin
       fail($sformatf("FRAMES_DROPPED reads %0d, expected %0d", rdata[15:0], dropped_after));
     end
@@ -1359,7 +1370,7 @@
     tone_access(lane, tone, REGION_FIT_HIGH, 1'b0, '0, rdata);
 
     // Registers and decoding
-    reg_expect(TOP_ID, ID_BASE | 32'(rotations));
+    reg_expect(TOP_ID, RELEASE_ID_BASE | 32'(rotations));
     for (int k = 0; k < LANES; k++) begin
       reg_expect(apb_address(k, REGION_REGS, REG_INFO), 32'(rotations), 32'h0000_00FF);
       reg_expect(apb_address(k, REGION_REGS, REG_CTRL), 32'(regs[k].loop_enable), 32'h1);
@@ -1383,7 +1394,7 @@
     reg_write(apb_address(0, REGION_REGS, REG_INFO), 32'h3, 1'b1);
     reg_write(apb_address(2, REGION_REGS, REG_REPEAT_DROPS), 32'h3, 1'b1);
     reg_write(apb_address(2, REGION_REGS, REG_TIMEOUTS), 32'h3, 1'b1);
-    reg_expect(TOP_ID, ID_BASE | 32'(rotations));
+    reg_expect(TOP_ID, RELEASE_ID_BASE | 32'(rotations));
     reg_write(TOP_FRAME_LENGTH, 32'd1000, 1'b1);
     reg_expect(TOP_FRAME_LENGTH, 32'd1024);
     reg_write(TOP_FRAME_LENGTH, 32'd1100);
@@ -1506,7 +1517,7 @@
     $display("[cycle %0d] core reset in test_mode acted at the first clk edge", cycle);
     if (mbist_done) fail("mbist_done high after the core reset");
     reg_expect(TOP_MBIST_STATUS, 32'h0);
-    reg_expect(TOP_ID, ID_BASE | 32'(rotations));
+    reg_expect(TOP_ID, RELEASE_ID_BASE | 32'(rotations));
   endtask
 
   task automatic test_host_absent();
@@ -1735,6 +1746,7 @@
     word_count = 0;
     drain_end.delete();
     frames_sent_base = 0;
+    frames_dropped_base = 0;
     frames_checked = 0;
     frame_length = 1024;
   endtask
@@ -1845,7 +1857,7 @@
     wait_cycles(16);
     rst_n = 1'b1;
     wait_cycles(40);
-    reg_expect(TOP_ID, ID_BASE | 32'(rotations));
+    reg_expect(TOP_ID, RELEASE_ID_BASE | 32'(rotations));
     reg_expect(apb_address(lane, REGION_REGS, REG_KP), 32'h0, 32'hFFFF);
   endtask
 
@@ -2098,6 +2110,460 @@
     check_frame_counters();
   endtask
 
+  // Core events seen from inside the design
+  // Only a build with OBSERVE_CORE defined reaches into dut, since the sign-off bench must not. Such a
+  // build also checks directly the access timing that the clear tests find from the pins.
+`ifdef OBSERVE_CORE
+  longint observed_coincidence_cycles[$];
+  longint observed_ready_cycle;
+  longint observed_slot_clear_cycle;
+  int observed_breaks_after_clear;
+  int observed_ready_edges;
+  int observed_launch_edge;
+
+  initial begin
+    observed_ready_cycle = -1;
+    observed_slot_clear_cycle = -1;
+    observed_breaks_after_clear = 0;
+    observed_ready_edges = 0;
+    observed_launch_edge = -1;
+  end
+
+  // Note register writes that reach the core, the frame starts that drop and the breaks on lane 1
+  always @(negedge clk) begin
+    if (!dut.u_apb_bridge_core.core_ready) observed_ready_cycle = -1;
+    else if (observed_ready_cycle < 0) observed_ready_cycle = cycle;
+    if (dut.u_sample_ingress.slot_break[1]) observed_breaks_after_clear++;
+    if (dut.u_top_registers.access && dut.u_top_registers.access_write) begin
+      if (dut.u_top_registers.access_index == 8'd5) begin
+        observed_slot_clear_cycle = cycle;
+        observed_breaks_after_clear = 0;
+      end
+      if (dut.u_top_registers.access_index == 8'd3 && dut.u_buffer_control.frame_start
+          && !dut.u_buffer_control.take_empty) begin
+        observed_coincidence_cycles.push_back(cycle);
+        $display("[cycle %0d] observed: FRAMES_DROPPED write and a dropped frame start in one cycle", cycle);
+      end
+    end
+  end
+
+  // Count the pclk edges that have seen core_ready, and note the one that launches an access
+  always @(posedge pclk) begin
+    if (!dut.u_apb_bridge_slave.core_ready_sync) observed_ready_edges = 0;
+    else observed_ready_edges++;
+    if (dut.u_apb_bridge_slave.launch) observed_launch_edge = observed_ready_edges;
+  end
+`endif
+
+  // Read the ID, then write every top register that is read only
+  task automatic test_register_errors();
+    logic [31:0] sent;
+    logic [31:0] status;
+    logic [31:0] id;
+    id = RELEASE_ID_BASE | 32'(rotations);
+    program_loops(1'b1, 16'h0B30, 16'h0112, 4'd4);
+    traffic_valid = 1'b1;
+    reg_expect(TOP_ID, id);
+    $display("[cycle %0d] ID reads 0x%08h", cycle, id);
+    frames_enable(1024);
+    wait_frames(2, 4000);
+
+    // Stop frames so that FRAMES_SENT holds still
+    while (((cycle - frame_origin) % frame_length) != 500) wait_cycles(1);
+    frames_disable();
+    wait_cycles(3 * frame_length);
+    reg_read(TOP_FRAMES_SENT, sent);
+    reg_read(TOP_MBIST_STATUS, status);
+    if (sent == 0) fail("bench timing: no frame sent before the register writes");
+
+    // Write the inverse of each value
+    reg_write(TOP_ID, ~id, 1'b1);
+    reg_write(TOP_FRAMES_SENT, ~sent, 1'b1);
+    reg_write(TOP_MBIST_STATUS, ~status, 1'b1);
+    reg_expect(TOP_ID, id);
+    reg_expect(TOP_FRAMES_SENT, sent);
+    reg_expect(TOP_MBIST_STATUS, status);
+    check_frame_counters();
+    $display("[cycle %0d] ID, FRAMES_SENT and MBIST_STATUS written and read back", cycle);
+
+    // Write the two counters, which a write clears
+    reg_write(TOP_FRAMES_DROPPED, 32'hFFFF_FFFF);
+    reg_write(TOP_SLOT_ERRORS, 32'hFFFF_FFFF);
+    reg_expect(TOP_FRAMES_DROPPED, 32'h0);
+    reg_expect(TOP_SLOT_ERRORS, 32'h0);
+    $display("[cycle %0d] FRAMES_DROPPED and SLOT_ERRORS written and read back", cycle);
+  endtask
+
+  // Clear FRAMES_DROPPED while frames drop, and once in the cycle of a drop
+  task automatic test_counter_clear();
+    logic [31:0] dropped;
+    program_loops(1'b1, 16'h0C40, 16'h0214, 4'd4);
+    traffic_valid = 1'b1;
+    frames_enable(1024);
+    wait_frames(1, 4000);
+    if (origin_spread != 0) fail("bench timing: frame start not known to the cycle");
+
+    // Hold res_ready low, so that every frame start drops once both buffers are taken
+    stall_until = NEVER;
+    while (frames_dropped_model(cycle) - frames_dropped_base < 3) wait_cycles(64);
+    while (((cycle - frame_origin) % frame_length) != 500) wait_cycles(1);
+    check_frame_counters();
+
+    // Clear in mid-frame
+    reg_read(TOP_FRAMES_DROPPED, dropped);
+    if (dropped[15:0] == 0) fail("FRAMES_DROPPED reads 0 while frames drop");
+    reg_write(TOP_FRAMES_DROPPED, 32'h0000_5A5A);
+    frames_dropped_base = frames_dropped_model(cycle);
+    reg_expect(TOP_FRAMES_DROPPED, 32'h0);
+    $display("[cycle %0d] FRAMES_DROPPED read %0d, then written and read again", cycle, dropped[15:0]);
+
+    // Count three more frame starts
+    wait_cycles(3 * frame_length);
+    reg_expect(TOP_FRAMES_DROPPED, 32'd3);
+    check_frame_counters();
+    $display("[cycle %0d] FRAMES_DROPPED read 3 frame starts after the write", cycle);
+
+    meet_drop_with_clear();
+
+    // Stop frames with res_ready still low
+    // The held frames are older than the visit history that checks a drained frame, so they stay put.
+    while (((cycle - frame_origin) % frame_length) != 500) wait_cycles(1);
+    frames_disable();
+    wait_cycles(2 * frame_length);
+    check_frame_counters();
+  endtask
+
+  // Move a FRAMES_DROPPED write across the drop of a frame start, one try every third frame. A clear
+  // before the drop leaves 1, and one in or after the drop's cycle leaves 0. Starts less than a clk
+  // period apart reach the core at most one cycle apart, so a start that leaves 0 within a period of
+  // the latest that leaves 1 met the drop in its own cycle. Two drops come between tries, so a clear
+  // that lost to the drop would leave 3 or more.
+  task automatic meet_drop_with_clear();
+    realtime period;
+    realtime target;
+    realtime offset;
+    realtime start_ns;
+    realtime last_before;
+    realtime first_after;
+    realtime try_offset[$];
+    longint try_slot[$];
+    bit try_zero[$];
+    bit before_known;
+    bit after_known;
+    bit usable;
+    bit broken;
+    bit seen;
+    int tries;
+    int met;
+    longint slot;
+    longint drop_cycle;
+    longint edge_cycle;
+    logic [31:0] rdata;
+    logic [31:0] dropped;
+    bit error;
+
+    // Measure the clk period
+    wait_cycles(1);
+    start_ns = clk_edge_ns;
+    edge_cycle = cycle;
+    wait_cycles(100);
+    period = (clk_edge_ns - start_ns) / real'(cycle - edge_cycle);
+    $display("[cycle %0d] frame starts at slot cycle %0d + n * %0d, results from %0d, clk period %0.3f ns", cycle,
+             frame_origin, frame_length, pulse_origin, period);
+
+    // Start about five clk cycles ahead of the edge that counts the drop
+    target = -5.0 * period;
+    before_known = 1'b0;
+    after_known = 1'b0;
+    broken = 1'b0;
+    last_before = 0.0;
+    first_after = 0.0;
+    tries = 0;
+    slot = frame_origin;
+    while (slot < cycle + 100) slot += frame_length;
+    while (!(before_known && after_known && first_after - last_before < period) && tries < 16 && !broken) begin
+      if (before_known && after_known) target = (last_before + first_after) / 2.0;
+      else if (before_known) target = last_before + 20.0;
+      else if (after_known) target = first_after - 20.0;
+
+      // Find the pclk falling edge nearest the target ahead of a frame start, skipping frames that give none
+      do begin
+        drop_cycle = slot + 2;
+        while (cycle < drop_cycle - 40) wait_cycles(1);
+        do begin
+          @(negedge pclk);
+          offset = $realtime - (clk_edge_ns + real'(drop_cycle - cycle) * period);
+        end while (offset < target - 10.0);
+        usable = offset < target + 10.0 && (!before_known || offset > last_before)
+                 && (!after_known || offset < first_after);
+        if (!usable) slot += frame_length;
+      end while (!usable);
+      if (frames_dropped_model(cycle) - frames_dropped_base < 2) fail("bench timing: fewer than 2 drops counted before a clear");
+
+      // Clear, then read once the drop is past
+      start_ns = $realtime;
+      apb_skip_align = 1'b1;
+      apb_transfer(1'b1, TOP_FRAMES_DROPPED, 32'(tries), rdata, error);
+      if (error) fail("FRAMES_DROPPED write answered PSLVERR");
+      while (cycle < drop_cycle + 8) wait_cycles(1);
+      offset = start_ns - (clk_edge_ns - real'(cycle - drop_cycle) * period);
+      reg_read(TOP_FRAMES_DROPPED, dropped);
+      tries++;
+      frames_dropped_base = frames_dropped_model(cycle) - int'(dropped[15:0]);
+      $display("[cycle %0d] clear started %0.2f ns from the drop of the frame at slot cycle %0d, FRAMES_DROPPED reads %0d",
+               cycle, offset, slot, dropped[15:0]);
+      try_offset.push_back(offset);
+      try_slot.push_back(slot);
+      try_zero.push_back(dropped[15:0] == 0);
+
+      // Sort the start by its outcome
+      if (dropped[15:0] > 1) begin
+        fail($sformatf("FRAMES_DROPPED reads %0d after a clear next to one drop, expected 0 or 1", dropped[15:0]));
+        broken = 1'b1;
+      end else if (dropped[15:0] == 1) begin
+        if (after_known && offset >= first_after) fail("a clear that started later than one leaving 0 left 1");
+        if (!before_known || offset > last_before) last_before = offset;
+        before_known = 1'b1;
+      end else begin
+        if (before_known && offset <= last_before) fail("a clear that started earlier than one leaving 1 left 0");
+        if (!after_known || offset < first_after) first_after = offset;
+        after_known = 1'b1;
+      end
+      slot += 3 * frame_length;
+    end
+
+    // Count the starts shown to meet the drop
+    met = 0;
+    foreach (try_offset[i]) if (try_zero[i] && before_known && try_offset[i] < last_before + period) met++;
+    if (met > 0) begin
+      $display("[cycle %0d] %0d clears met a drop in its cycle and left 0 in %0d tries, the latest one before a drop at %0.2f ns",
+               cycle, met, tries, last_before);
+    end else begin
+      fail($sformatf("bench timing: no clear shown to meet a drop in %0d tries", tries));
+    end
+`ifdef OBSERVE_CORE
+    $display("[cycle %0d] observed: %0d clears in the cycle of a drop", cycle, observed_coincidence_cycles.size());
+    foreach (try_offset[i]) begin
+      seen = 1'b0;
+      foreach (observed_coincidence_cycles[j]) begin
+        if (observed_coincidence_cycles[j] >= try_slot[i] && observed_coincidence_cycles[j] <= try_slot[i] + 8) seen = 1'b1;
+      end
+      if (try_zero[i] && before_known && try_offset[i] < last_before + period && !seen) begin
+        fail($sformatf("the clear at slot cycle %0d was not observed in the cycle of the drop", try_slot[i]));
+      end
+      if (seen && !try_zero[i]) fail($sformatf("the clear at slot cycle %0d met the drop and did not leave 0", try_slot[i]));
+    end
+`endif
+  endtask
+
+  // Saturate one lane of SLOT_ERRORS and give the other lanes counts, then clear all four with one write
+  task automatic test_slot_clear();
+    logic [31:0] base;
+    program_loops(1'b1, 16'h0D50, 16'h0316, 4'd4);
+    traffic_valid = 1'b1;
+    wait_cycles(300);
+    reg_read(TOP_SLOT_ERRORS, base);
+    for (int k = 0; k < LANES; k++) slot_breaks[k] = 0;
+
+    // Break the slot order on every lane, 300 times on lane 2
+    repeat_tones('{5, 17, 300, 40});
+    expect_slot_errors(base);
+    repeat_tones('{0, 0, 20, 0});
+    expect_slot_errors(base);
+    $display("[cycle %0d] slot order broken %0d, %0d, %0d and %0d times, SLOT_ERRORS read after 300 and 320 on lane 2",
+             cycle, slot_breaks[0], slot_breaks[1], slot_breaks[2], slot_breaks[3]);
+
+    // Clear every lane with one write, then count again
+    reg_write(TOP_SLOT_ERRORS, 32'h1234_5678);
+    reg_expect(TOP_SLOT_ERRORS, 32'h0);
+    $display("[cycle %0d] SLOT_ERRORS written and read again", cycle);
+    for (int k = 0; k < LANES; k++) slot_breaks[k] = 0;
+    repeat_tones('{3, 1, 2, 6});
+    expect_slot_errors(32'h0);
+    check_partition_counters();
+    $display("[cycle %0d] slot order broken 3, 1, 2 and 6 times after the write", cycle);
+
+    clear_after_core_reset();
+  endtask
+
+  // Hold each lane on its last tone for some slots, each slot a break of slot order
+  task automatic repeat_tones(int slots[LANES]);
+    int longest;
+    longest = 0;
+    for (int k = 0; k < LANES; k++) begin
+      if (slots[k] > longest) longest = slots[k];
+      if (slots[k] > 0) begin
+        stuck_tone[k] = previous_tone[k];
+        lane_mode[k] = LANE_STUCK;
+      end
+    end
+    for (int c = 1; c <= longest; c++) begin
+      wait_cycles(1);
+      for (int k = 0; k < LANES; k++) if (slots[k] == c) lane_mode[k] = LANE_NORMAL;
+    end
+    wait_cycles(8);
+  endtask
+
+  // Check SLOT_ERRORS against the breaks counted since a read
+  task automatic expect_slot_errors(logic [31:0] base);
+    logic [31:0] expected;
+    for (int k = 0; k < LANES; k++) begin
+      if (int'(base[8*k +: 8]) + slot_breaks[k] > 255) expected[8*k +: 8] = 8'd255;
+      else expected[8*k +: 8] = 8'(int'(base[8*k +: 8]) + slot_breaks[k]);
+    end
+    reg_expect(TOP_SLOT_ERRORS, expected);
+  endtask
+
+  // Clear SLOT_ERRORS in the first cycle in which an access can reach the core after a core reset.
+  // No access is launched until the pclk side sees core_ready, so the earliest is the first write that
+  // is not refused at once. Each try resets the core, releases it at one phase of pclk and writes one
+  // pclk cycle later than the try before. Lane 1 repeats one tone throughout, so its count shows when
+  // the clear acted.
+  task automatic clear_after_core_reset();
+    bit refused;
+    int count;
+    int full_count;
+    int taken;
+    int taken_count;
+    checking = 1'b0;
+    model_live = 1'b0;
+    full_count = -1;
+    taken = -1;
+    taken_count = -1;
+    for (int delay = 1; delay <= 8 && taken < 0; delay++) begin
+      reset_and_clear(delay, refused, count);
+      if (!refused) begin
+        taken = delay;
+        taken_count = count;
+      end else if (full_count >= 0 && count != full_count) begin
+        fail($sformatf("lane 1 counted %0d breaks after one refused write and %0d after another", full_count, count));
+      end else begin
+        full_count = count;
+      end
+    end
+    if (taken < 0) fail("no write was taken in the first 8 pclk cycles after the core reset");
+    else if (full_count < 0) fail("a write in the first pclk cycle after the core reset was taken");
+    else if (taken_count >= full_count) begin
+      fail($sformatf("lane 1 counted %0d breaks after the write in pclk cycle %0d, %0d without a clear", taken_count,
+                     taken, full_count));
+    end else begin
+      $display("[cycle %0d] write in pclk cycle %0d after the release cleared lane 1 after %0d of its %0d breaks", cycle,
+               taken, full_count - taken_count, full_count);
+    end
+  endtask
+
+  // Reset the core and write SLOT_ERRORS some pclk cycles after the release
+  task automatic reset_and_clear(int delay, output bit refused, output int count);
+    logic [31:0] rdata;
+    logic [31:0] slot_errors;
+    bit error;
+    realtime pclk_ns;
+    longint release_cycle;
+    stuck_tone[1] = previous_tone[1];
+    lane_mode[1] = LANE_STUCK;
+    wait_cycles(4);
+    rst_n = 1'b0;
+    wait_cycles(16);
+
+    // Release 2.0 to 3.67 ns after a pclk falling edge
+    // The two clocks' falling edges meet at five phases 1.67 ns apart, so one edge in five qualifies.
+    do begin
+      @(negedge pclk);
+      pclk_ns = $realtime;
+      @(negedge clk);
+    end while ($realtime - pclk_ns < 2.0 || $realtime - pclk_ns >= 3.67);
+    rst_n = 1'b1;
+    release_cycle = cycle;
+
+    // Write in the pclk cycle that the delay gives
+    repeat (delay) @(negedge pclk);
+    apb_skip_align = 1'b1;
+    apb_transfer(1'b1, TOP_SLOT_ERRORS, 32'hFFFF_FFFF, rdata, error);
+    refused = error && apb_wait_states == 0;
+    $display("[cycle %0d] SLOT_ERRORS write in pclk cycle %0d after the release: %0d wait states, PSLVERR %0b", cycle,
+             delay, apb_wait_states, error);
+    if (error && !refused) fail($sformatf("SLOT_ERRORS write in pclk cycle %0d after the core reset answered PSLVERR", delay));
+`ifdef OBSERVE_CORE
+    if (!refused) begin
+      $display("[cycle %0d] observed: core_ready set in cycle %0d, launch at pclk edge %0d that saw it, clear in cycle %0d",
+               cycle, observed_ready_cycle, observed_launch_edge, observed_slot_clear_cycle);
+      if (observed_launch_edge != 1) begin
+        fail("the first write taken after the core reset was not launched at the first pclk edge that saw core_ready");
+      end
+    end
+`endif
+
+    // Stop the breaks a fixed time after the release and read the count
+    if (cycle > release_cycle + 80) fail("bench timing: write after the core reset ended late");
+    while (cycle < release_cycle + 80) wait_cycles(1);
+    lane_mode[1] = LANE_NORMAL;
+    wait_cycles(8);
+    reg_read(TOP_SLOT_ERRORS, slot_errors);
+    if ((slot_errors & 32'hFFFF_00FF) != 0) fail($sformatf("SLOT_ERRORS reads 0x%08h with breaks on lane 1 alone", slot_errors));
+    count = int'(slot_errors[15:8]);
+`ifdef OBSERVE_CORE
+    if (!refused && count != observed_breaks_after_clear) begin
+      fail($sformatf("lane 1 counted %0d breaks after the clear, %0d observed after its cycle", count,
+                     observed_breaks_after_clear));
+    end
+`endif
+  endtask
+
+  // Drop frames until FRAMES_DROPPED saturates, hold it there, then clear it and count again
+  task automatic test_dropped_saturation();
+    int drops;
+    int target;
+    int dropped_so_far;
+    logic [31:0] dropped;
+    logic [31:0] cleared;
+    if (!$value$plusargs("drops=%d", drops)) drops = 65535;
+    program_loops(1'b1, 16'h0E60, 16'h0118, 4'd4);
+    traffic_valid = 1'b1;
+    frames_enable(1024);
+    wait_frames(1, 4000);
+    if (origin_spread != 0) fail("bench timing: frame start not known to the cycle");
+
+    // Hold res_ready low for good, so every frame start drops once both buffers are taken
+    stall_until = NEVER;
+    $display("[cycle %0d] dropped_saturation: res_ready held low from now, counting %0d real frame drops from reset, then 8 more",
+             cycle, drops);
+
+    // Check the count in mid-frame every 4,096 drops and at the last two before the target
+    target = 0;
+    while (target < drops + 8 && !finished) begin
+      if (target < drops - 1) target = (target + 4096 < drops - 1) ? target + 4096 : drops - 1;
+      else if (target == drops - 1) target = drops;
+      else target = drops + 8;
+      while (((cycle - frame_origin) % frame_length) != 500) wait_cycles(1);
+      dropped_so_far = frames_dropped_model(cycle);
+      while (dropped_so_far < target && !finished) begin
+        wait_cycles((target - dropped_so_far) * frame_length);
+        dropped_so_far = frames_dropped_model(cycle);
+      end
+      reg_read(TOP_FRAMES_DROPPED, dropped);
+      check_frame_counters();
+      $display("[cycle %0d] dropped_saturation: %0d frames dropped, FRAMES_DROPPED reads %0d", cycle,
+               frames_dropped_model(cycle), dropped[15:0]);
+    end
+    if (drops >= 65535) begin
+      if (dropped[15:0] != 16'hFFFF) fail("FRAMES_DROPPED did not hold at 65535");
+      else $display("[cycle %0d] dropped_saturation: FRAMES_DROPPED reached 65535 by real drops alone and held there for %0d more",
+                    cycle, frames_dropped_model(cycle) - 65535);
+    end
+
+    // Clear in mid-frame and count three more drops
+    reg_write(TOP_FRAMES_DROPPED, 32'h0);
+    frames_dropped_base = frames_dropped_model(cycle);
+    reg_read(TOP_FRAMES_DROPPED, cleared);
+    if (cleared[15:0] != 0) fail($sformatf("FRAMES_DROPPED reads %0d after the clear", cleared[15:0]));
+    wait_cycles(3 * frame_length);
+    reg_read(TOP_FRAMES_DROPPED, dropped);
+    check_frame_counters();
+    $display("[cycle %0d] dropped_saturation: %0d frames dropped, FRAMES_DROPPED read %0d after the clear and %0d after 3 more frames",
+             cycle, frames_dropped_model(cycle), cleared[15:0], dropped[15:0]);
+    if (dropped[15:0] != 3) fail($sformatf("FRAMES_DROPPED reads %0d three frames after the clear", dropped[15:0]));
+  endtask
+
   // Main sequence
 
   initial begin
@@ -2129,6 +2595,7 @@
     frames_checked = 0;
     absent_words = 0;
     frames_sent_base = 0;
+    frames_dropped_base = 0;
     previous_valid = 1'b0;
     previous_ready = 1'b0;
     previous_data = '0;
@@ -2213,6 +2680,10 @@
       if (!$value$plusargs("frames=%d", watchdog_cycles)) watchdog_cycles = 1000;
       watchdog_cycles = 120000 + 1100 * watchdog_cycles;
     end
+    if (test_name == "dropped_saturation") begin
+      if (!$value$plusargs("drops=%d", watchdog_cycles)) watchdog_cycles = 65535;
+      watchdog_cycles = 120000 + 1100 * watchdog_cycles;
+    end
     fork
       begin
         #(period_ns * real'(watchdog_cycles));
@@ -2243,7 +2714,7 @@
 
     // Rotations from the ID register
     reg_read(TOP_ID, rdata);
-    if (rdata[31:8] != ID_BASE[31:8]) fail($sformatf("ID reads 0x%08h", rdata));
+    if (rdata[31:8] != RELEASE_ID_BASE[31:8]) fail($sformatf("ID reads 0x%08h", rdata));
     rotations = int'(rdata[7:0]);
     if (rotations < 14 || rotations > 18 || rotations % 2 != 0) begin
       fail($sformatf("ID gives %0d rotations", rotations));
@@ -2270,6 +2741,15 @@
       "frame_overflow": test_frame_overflow();
       "bist": test_bist();
       "absent_tone": test_absent_tone();
+      "register_errors": test_register_errors();
+      "counter_clear": test_counter_clear();
+      "slot_clear": test_slot_clear();
+      "clears": begin
+        test_register_errors();
+        test_counter_clear();
+        test_slot_clear();
+      end
+      "dropped_saturation": test_dropped_saturation();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
