diff --git a/tests/nadir_demod_tb.sv b/tests/nadir_demod_tb.sv
index 953b339..7672242 100644
--- a/tests/nadir_demod_tb.sv
+++ b/tests/nadir_demod_tb.sv
@@ -291,6 +291,7 @@ module nadir_demod_tb;
   real throughput_ns = 0.0;
   int throughput_frames = 0;
   bit throughput_void = 1'b0;
+  int llr_cycles [MAX_FRAMES] = '{default: 0};
 
   // helpers
 
@@ -583,6 +584,7 @@ module nadir_demod_tb;
         return;
       end
       frame_valid_count++;
+      if (current_frame >= 0 && current_frame < MAX_FRAMES && dec_llr != 0) llr_cycles[current_frame]++;
       seen = {dec_frame_start, dec_code_rate, dec_llr};
       if (current_frame >= erased_first && current_frame <= erased_last && dec_llr != 0)
         fail($sformatf("edge %0d: dec_llr 0x%04h in entry frame %0d, which entered during a fade bridge",
@@ -2093,9 +2095,9 @@ module nadir_demod_tb;
   // Lanes 0 and 1 are reset together at pos 200 to 1000 of the given frame, lanes 2 and 3 with them
   // until pos 1000 of the next frame, which starts a bridge. Lanes 0 and 1 leave reset 300 to 600
   // words before the next marker, where the reference lane ends the bridge. Lane 1 leads it by 12
-  // words and may then hold 28 or more. It is either held at the release and active from it, or it
-  // searches again and is active from a later frame start, and it must never be active out of step:
-  // while it is active its SNR figure is measured, and no LANE_DROP bit is set after the release.
+  // words and holds 27 or less at the release, so it is held and active from it, and it must never
+  // be active out of step: while it is active its SNR figure is measured, and no LANE_DROP bit is
+  // set after the release.
   task automatic leading_lane_bridge(int frame);
     automatic int pos = $urandom_range(200, 1000);
     automatic int first = word_index(0, frame, pos);
@@ -2142,7 +2144,9 @@ module nadir_demod_tb;
       cfg_read(ADDR_SNR1, snr);
       $display("%0.3f ns [%s] frame %0d after the bridge: ACTIVE 0x%02h, SNR1 0x%02h", $realtime, test_name, f,
                active, snr);
-      if (!active[0]) fail($sformatf("frame %0d: ACTIVE 0x%02h without the reference lane", f, active));
+      if (active[1:0] != 2'b11)
+        fail($sformatf("frame %0d: ACTIVE 0x%02h without the reference lane and lane 1, which the release holds", f,
+                       active));
       if (f >= frame + 3 && active != 8'h0F)
         fail($sformatf("frame %0d: ACTIVE 0x%02h, every lane must be active two frames after the bridge", f, active));
       if (active[1] && f >= frame + 2 && snr == 0)
@@ -2158,6 +2162,96 @@ module nadir_demod_tb;
     cfg_drain();
   endtask
 
+  // The lanes of mask return from a fade bridge, and lane, the lowest of them, takes over as the
+  // reference lane. The checks hold from the bridge's release at pos 54 of frame, with the new
+  // reference lane's pins timing the output from the next frame start.
+  task automatic check_bridge_return(int frame, int lane, int mask);
+    int cycles;
+    wait_ref(frame, 54 + 27 + 32);
+    bridge_on = 0;
+    release_frame = frame;
+    last_report_frame = -1;
+    wait_ref(frame, 600);
+    cfg_check(ADDR_STATUS, 8'h80 | (lane << 4) | mask);
+    cfg_check(ADDR_ACTIVE, mask);
+    cfg_check(ADDR_LANE_DROP, 8'h00);
+    cfg_check(ADDR_LANE_FLOW, 8'h00);
+    cfg_check(ADDR_EVENTS, 8'h04);
+    cfg_write(ADDR_EVENTS, 8'h04);
+    cfg_check(ADDR_EVENTS, 8'h00);
+    cfg_drain();
+    report_ref = lane;
+    report_mask = mask;
+    snr_free = 0;
+    wait_frame_start(frame + 1);
+    cycles = frame_cycles(frame_header(frame));
+    $display("%0.3f ns [%s] frame %0d released by lane %0d: %0d of %0d valid cycles with LLRs", $realtime,
+             test_name, frame, lane, llr_cycles[frame], cycles);
+    // a bridged frame carries LLRs of 0 throughout, and a returning lane starts at the default weight
+    if (4 * llr_cycles[frame] < cycles)
+      fail($sformatf("frame %0d: %0d of %0d valid cycles with LLRs, the returning lanes do not carry it", frame,
+                     llr_cycles[frame], cycles));
+    check_status_clean(frame + 1, mask, 2500, mask);
+  endtask
+
+  // The lanes of mask are reset just after pos 63 of frame, on the reference lane's pins, so that
+  // the bridge runs as long as one can, through two frames to pos 54 of the third.
+  task automatic bridge_start(int frame, int mask);
+    wait_ref(frame, 100);
+    wait_lane_edge(ref_lane);
+    #(random_real(1.0, 4.0));
+    for (int k = 0; k < 4; k++) if (mask[k]) lane_rst_n[k] = 1'b0;
+    bridge_on = 1;
+    report_mask = -1;
+    report_ref = -1;
+    // the report for this frame may come before or after the drop
+    snr_free = mask;
+    kept_header[frame + 1] = frame_header(frame);
+    kept_header[frame + 2] = frame_header(frame);
+    erased_first = frame + 1;
+    erased_last = frame + 2;
+    wait_ref(frame, 2100);
+    check_bridge(frame, mask);
+  endtask
+
+  // Lane 2 leads lane 0 by 12 words and 0.9 of a word of clock phase, the most that the deskew
+  // takes, and lane 1 leads lane 0 by 3 words. In the first bridge lane 2 returns alone, ahead of the
+  // paced read before the bridge by all of that lead, and releases the bridge at its first whole
+  // marker. In the second lane 0 returns alone, lagging that pacing by as much. In the third lanes
+  // 1 and 2 return, lane 1 takes over, and lane 2 leads it by 9 words.
+  task automatic run_bridge_lead();
+    fold_stream = 1;
+    cfg_write(ADDR_LANE_EN, 8'h07);
+    cfg_check(ADDR_LANE_EN, 8'h07);
+    cfg_drain();
+    start_stream();
+    check_status_clean(0, 8'h07, 2500, 8'h07);
+    wait_frame_start(0);
+    report_mask = 8'h07;
+    check_status_clean(1, 8'h07, 2500, 8'h07);
+
+    bridge_start(2, 8'h07);
+    wait_word(2, word_index(2, 4, 1837));
+    #(0.5);
+    lane_rst_n[2] = 1'b1;
+    ref_lane = 2;
+    check_bridge_return(5, 2, 8'h04);
+
+    bridge_start(7, 8'h04);
+    wait_word(2, word_index(2, 9, 1837));
+    #(0.5);
+    lane_rst_n[0] = 1'b1;
+    ref_lane = 0;
+    check_bridge_return(10, 0, 8'h01);
+
+    bridge_start(12, 8'h01);
+    wait_word(2, word_index(2, 14, 1837));
+    #(0.5);
+    lane_rst_n[2:1] = 2'b11;
+    ref_lane = 1;
+    check_bridge_return(15, 1, 8'h06);
+  endtask
+
   task automatic run_lane_reset();
     logic [7:0] value;
     cfg_write(ADDR_REF_LANE, ref_lane);
@@ -3209,6 +3303,7 @@ module nadir_demod_tb;
       "clean": case_name = "clean";
       "marker_loss": case_name = "marker_loss";
       "eight_resets", "lane_reset", "core_reset_access", "mid_writes", "cfg_backpressure": case_name = "stream_m1";
+      "bridge_lead": case_name = "clean";
       default: begin
         $display("ERROR unknown test %s", test_name);
         $error("nadir_demod_tb: unknown test");
@@ -3232,6 +3327,7 @@ module nadir_demod_tb;
     lane_period = LANE_NOMINAL_NS / (1.0 + ppm * 1.0e-6);
     core_phase = random_real(0.0, core_period);
     for (int k = 0; k < 4; k++) lane_phase[k] = random_real(0.0, lane_period);
+    if (test_name == "bridge_lead") lane_phase[0] = lane_phase[2] + 0.9 * lane_period;
     test_phase = random_real(0.0, TEST_CLK_NS);
     case (test_name)
       "workload": frames_needed = 40.0;
@@ -3240,6 +3336,7 @@ module nadir_demod_tb;
       "mid_writes": frames_needed = 33.0;
       "core_reset_access": frames_needed = 38.0;
       "cfg_backpressure": frames_needed = 50.0;
+      "bridge_lead": frames_needed = 19.0;
       default: frames_needed = frames + 2.0;
     endcase
     watchdog_ns = frames_needed * FRAME_WORDS * lane_period + 20000.0;
@@ -3264,6 +3361,7 @@ module nadir_demod_tb;
       "lane_reset": run_lane_reset();
       "core_reset_access": run_core_reset_access();
       "mid_writes": run_mid_writes();
+      "bridge_lead": run_bridge_lead();
       default: run_cfg_backpressure();
     endcase
     cfg_drain();
