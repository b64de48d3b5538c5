--- a/tests/nadir_demod_tb.sv
+++ b/tests/nadir_demod_tb.sv
@@ -240,6 +240,25 @@
   int read_before_report = 0;
   int response_end_edge = 0;
 
+  // reports since the last core reset, and whether cfg_out_ready fell ahead of the present one
+  int reports_since_reset = 0;
+  int report_end_edge = -1;
+  bit stalled_before_start = 1'b0;
+
+  // every report seen, with the edge of its first byte
+  localparam int MAX_REPORTS = 256;
+  int record_frame [MAX_REPORTS];
+  logic [7:0] record_status [MAX_REPORTS];
+  int record_start [MAX_REPORTS];
+  int packet_start_edge = 0;
+
+  // the last report offered, from an idle port if cfg_out_valid was low at the edge before
+  bit valid_before = 1'b0;
+  int offer_edge = -1;
+  int offer_frame = -1;
+  int offer_pos = -1;
+  bit offer_idle = 1'b0;
+
   // decoder output
   int ref_lane = 0;
   bit silent = 1'b0;
@@ -565,22 +584,28 @@
     return -1;
   endfunction
 
+  function automatic string status_field(int b);
+    case (b)
+      7: return "released";
+      6: return "report lost";
+      5, 4: return $sformatf("reference lane bit %0d", b - 4);
+      default: return $sformatf("lane %0d active", b);
+    endcase
+  endfunction
+
   function automatic void report_done(int e);
     logic [7:0] status;
+    logic [7:0] expected;
+    logic [7:0] care;
+    string wrong;
     int pins_frame;
     int frame;
-    int expected;
+    int header;
+    bit lost;
     status = packet[2];
-    reports_seen++;
     if (verbose)
       $display("%0.3f ns [%s] SNR report %02h %02h %02h %02h %02h %02h %02h", $realtime, test_name,
                packet[0], packet[1], packet[2], packet[3], packet[4], packet[5], packet[6]);
-    if (!status[7]) fail($sformatf("edge %0d: SNR report with the released bit clear", e));
-    if (status[6]) fail($sformatf("edge %0d: SNR report status bit 6 set (0x%02h)", e, status));
-    if (report_ref >= 0 && status[5:4] != report_ref[1:0])
-      fail($sformatf("edge %0d: SNR report gives reference lane %0d, expected %0d", e, status[5:4], report_ref));
-    if (report_mask >= 0 && status[3:0] != report_mask[3:0])
-      fail($sformatf("edge %0d: SNR report active mask 0x%h, expected 0x%h", e, status[3:0], report_mask[3:0]));
     // a lane dropped at pos 64 has a complete pilot in that frame and an SNR figure in its report
     for (int k = 0; k < 4; k++) begin
       if (!status[k] && !pilot_then_drop[k] && packet[3 + k] != 0)
@@ -593,8 +618,8 @@
     pins_frame = ref_frame_now();
     frame = -1;
     for (int f = pins_frame; f >= 0 && f >= pins_frame - report_window; f--) begin
-      expected = frame_header(f);
-      if (expected >= 0 && expected[7:0] == packet[1]) begin
+      header = frame_header(f);
+      if (header >= 0 && header[7:0] == packet[1]) begin
         frame = f;
         break;
       end
@@ -618,6 +643,33 @@
       end
     end
 
+    // From a release on every frame queues a report, so a gap after the last report seen means that
+    // the report before this one was held and replaced. Across a release or a search the frames that
+    // queued reports are not known, so a stall since the last report leaves the bit undecided.
+    lost = frame >= 0 && last_report_frame >= 0 && frame > last_report_frame + 1;
+    if (frame >= 0 && last_report_frame < 0 && reports_since_reset > 0 && stalled_before_start)
+      fail($sformatf("edge %0d: bench fault, cfg_out_ready fell between the last report and the first one after the release in frame %0d, so report lost is undecided",
+                     e, release_frame));
+
+    // every status bit against its expectation, the mask and reference bits where the run gives them
+    expected = {1'b1, lost, 2'(report_ref), 4'(report_mask)};
+    care = {1'b1, frame >= 0, (report_ref >= 0) ? 2'b11 : 2'b00, (report_mask >= 0) ? 4'hF : 4'h0};
+    wrong = "";
+    for (int b = 7; b >= 0; b--)
+      if (care[b] && status[b] !== expected[b])
+        wrong = {wrong, $sformatf(", %s %0b where %0b is expected", status_field(b), status[b], expected[b])};
+    if (wrong != "")
+      fail($sformatf("edge %0d: SNR report for frame %0d with status 0x%02h%s", e, frame, status, wrong));
+
+    if (reports_seen < MAX_REPORTS) begin
+      record_frame[reports_seen] = frame;
+      record_status[reports_seen] = status;
+      record_start[reports_seen] = packet_start_edge;
+    end
+    reports_seen++;
+    reports_since_reset++;
+    report_end_edge = e;
+
     // after a stall over several reports only the newest one may remain
     if (frame >= 0 && stall_end_frame >= 0 && stall_started_report) begin
       stall_started_report = 0;
@@ -665,6 +717,12 @@
     // the choice of packet is made when its first byte is offered
     if (cfg_out_valid && packet_count == 0 && !packet_presented) begin
       packet_presented = 1;
+      if (cfg_out_data == 8'h02) begin
+        offer_edge = e;
+        offer_frame = ref_frame_now();
+        offer_pos = captured[ref_lane] - 1 - word_index(ref_lane, offer_frame, 0);
+        offer_idle = !valid_before;
+      end
       index = first_unstarted_read();
       if (cfg_out_data == 8'h01) begin
         if (index < 0) fail($sformatf("edge %0d: read response offered with no read outstanding", e));
@@ -687,7 +745,11 @@
       stall_started_report = packet_count > 0 && packet[0] == 8'h02;
     end
     if (cfg_out_valid && cfg_out_ready) begin
-      if (packet_count == 0) packet_length = (cfg_out_data == 8'h01) ? 3 : (cfg_out_data == 8'h02) ? 7 : 1;
+      if (packet_count == 0) begin
+        packet_length = (cfg_out_data == 8'h01) ? 3 : (cfg_out_data == 8'h02) ? 7 : 1;
+        packet_start_edge = e;
+        stalled_before_start = ready_low_edge > report_end_edge;
+      end
       packet[packet_count] = cfg_out_data;
       packet_count++;
       if (packet_count == packet_length) begin
@@ -699,6 +761,7 @@
     end
     held_valid = cfg_out_valid && !cfg_out_ready;
     held_data = cfg_out_data;
+    valid_before = cfg_out_valid;
   endfunction
 
   function automatic void clear_cfg_state();
@@ -707,7 +770,9 @@
     packet_count = 0;
     packet_presented = 0;
     held_valid = 0;
+    valid_before = 0;
     last_report_frame = -1;
+    reports_since_reset = 0;
     cfg_in_valid = 0;
     cfg_in_data = '0;
   endfunction
@@ -2298,6 +2363,317 @@
     $display("%0.3f ns [%s] %0d output lines matched", $realtime, test_name, expect_index);
   endtask
 
+  // report lost
+
+  function automatic int report_record(int frame);
+    for (int i = 0; i < reports_seen && i < MAX_REPORTS; i++) if (record_frame[i] == frame) return i;
+    return -1;
+  endfunction
+
+  function automatic int report_started_at(int e);
+    for (int i = 0; i < reports_seen && i < MAX_REPORTS; i++) if (record_start[i] == e) return i;
+    return -1;
+  endfunction
+
+  task automatic check_lost(int frame, bit lost);
+    int i;
+    i = report_record(frame);
+    if (i < 0) begin
+      fail($sformatf("no SNR report seen for frame %0d", frame));
+      return;
+    end
+    $display("%0.3f ns [%s] SNR report for frame %0d started at edge %0d, status 0x%02h, report lost %0b",
+             $realtime, test_name, frame, record_start[i], record_status[i], record_status[i][6]);
+    if (record_status[i][6] !== lost)
+      fail($sformatf("SNR report for frame %0d carries report lost %0b, expected %0b", frame, record_status[i][6], lost));
+  endtask
+
+  task automatic check_replaced(int frame);
+    if (report_record(frame) >= 0)
+      fail($sformatf("SNR report for frame %0d was sent, a newer report should have replaced it", frame));
+  endtask
+
+  // cfg_out_ready low from an idle port, so that the next packet is held
+  task automatic hold_cfg_out();
+    while (cfg_out_valid || packet_count != 0) @(posedge core_clk);
+    @(negedge core_clk);
+    cfg_out_ready = 1'b0;
+  endtask
+
+  task automatic release_cfg_out();
+    @(negedge core_clk);
+    cfg_out_ready = 1'b1;
+  endtask
+
+  task automatic check_overrun(bit expected);
+    cfg_check(ADDR_EVENTS, expected ? 2 : 0);
+    if (expected) begin
+      cfg_write(ADDR_EVENTS, 8'h02);
+      cfg_check(ADDR_EVENTS, 8'h00);
+    end
+    cfg_drain();
+  endtask
+
+  task automatic start_with_reports();
+    compare_enabled = 1;
+    start_stream();
+    check_release_status();
+    wait_frame_start(0);
+    report_mask = 4'hF;
+  endtask
+
+  // cfg_out_ready low from an idle port with a read response offered ahead, so that the reports
+  // queue behind it
+  task automatic hold_behind_read();
+    int limit;
+    hold_cfg_out();
+    cfg_check(ADDR_ID, 8'h4E);
+    limit = core_edges + 100;
+    while (!(cfg_out_valid && cfg_out_data == 8'h01) && core_edges < limit) @(posedge core_clk);
+    if (!(cfg_out_valid && cfg_out_data == 8'h01)) fail("bench fault: no read response offered ahead of the reports");
+  endtask
+
+  // The report of frame 2 stalls after three bytes, and the one of frame 4 replaces that of frame 3.
+  task automatic run_report_lost();
+    start_with_reports();
+    wait_ref(1, 2500);
+    hold_cfg_out();
+    wait_ref(2, 2500);
+    if (!cfg_out_valid || cfg_out_data != 8'h02) fail("bench fault: no SNR report offered in frame 2");
+    release_cfg_out();
+    repeat (3) @(posedge core_clk);
+    @(negedge core_clk);
+    cfg_out_ready = 1'b0;
+    if (packet_count != 3) fail($sformatf("bench fault: %0d bytes of the report of frame 2 moved, not 3", packet_count));
+    wait_ref(4, 2500);
+    release_cfg_out();
+    wait_ref(5, 2500);
+    check_overrun(1);
+    check_lost(1, 0);
+    check_lost(2, 0);
+    check_replaced(3);
+    check_lost(4, 1);
+    check_lost(5, 0);
+  endtask
+
+  // the reports of frames 2 and 3 are replaced in turn behind a read response
+  task automatic run_report_lost_twice();
+    start_with_reports();
+    wait_ref(1, 2500);
+    hold_behind_read();
+    wait_ref(4, 2500);
+    release_cfg_out();
+    cfg_drain();
+    wait_ref(5, 2500);
+    check_overrun(1);
+    check_lost(1, 0);
+    check_replaced(2);
+    check_replaced(3);
+    check_lost(4, 1);
+    check_lost(5, 0);
+  endtask
+
+  // A read accepted behind an offered report is answered between that report and the next one. A
+  // read answered while the port is stalled goes ahead of the report that replaced a held one.
+  task automatic run_report_read_between();
+    int first_response;
+    int second_response;
+    int i;
+    int j;
+    start_with_reports();
+    wait_ref(1, 2500);
+    hold_cfg_out();
+    wait_ref(2, 2500);
+    if (!cfg_out_valid || cfg_out_data != 8'h02) fail("bench fault: no SNR report offered ahead of the read");
+    cfg_check(ADDR_ID, 8'h4E);
+    while (read_queue.size() == 0) @(posedge core_clk);
+    release_cfg_out();
+    cfg_drain();
+    first_response = response_end_edge;
+
+    wait_ref(3, 2500);
+    hold_behind_read();
+    wait_ref(5, 2500);
+    release_cfg_out();
+    cfg_drain();
+    second_response = response_end_edge;
+    wait_ref(6, 2500);
+    check_overrun(1);
+    check_lost(2, 0);
+    check_lost(3, 0);
+    check_replaced(4);
+    check_lost(5, 1);
+    check_lost(6, 0);
+
+    i = report_record(2);
+    j = report_record(3);
+    if (i >= 0 && j >= 0 && !(record_start[i] < first_response && first_response < record_start[j]))
+      fail($sformatf("read response ended at edge %0d, not between the reports of frames 2 and 3 (edges %0d and %0d)",
+                     first_response, record_start[i], record_start[j]));
+    i = report_record(5);
+    if (i >= 0 && second_response >= record_start[i])
+      fail($sformatf("read response ended at edge %0d, after the report of frame 5 had started at edge %0d",
+                     second_response, record_start[i]));
+  endtask
+
+  // A replacement is sent first. Then the report of frame 4 is held behind a read response and
+  // replaced by that of frame 5, and a core reset clears it before it starts.
+  task automatic run_report_lost_reset();
+    int queue_pos;
+    start_with_reports();
+    wait_ref(1, 2500);
+    queue_pos = offer_pos;
+    if (offer_frame != 1 || !offer_idle || queue_pos > 1000)
+      fail($sformatf("bench fault: the report of frame 1 was offered at pos %0d of frame %0d, not early in frame 1",
+                     queue_pos, offer_frame));
+    hold_behind_read();
+    wait_ref(3, 2500);
+    release_cfg_out();
+    cfg_drain();
+
+    wait_ref(3, 3000);
+    hold_behind_read();
+    wait_ref(5, 2500);
+    $display("%0.3f ns [%s] reports offered at pos %0d of their frame, the core reset goes in at pos 2500 of frame 5",
+             $realtime, test_name, queue_pos);
+    report_mask = -1;
+    core_reset(30);
+    configure(case_m);
+    core_release();
+    cfg_drain();
+    expected_first = 6;
+    release_frame = 6;
+    wait_frame_start(6);
+    report_mask = 4'hF;
+
+    // the slot is empty after the reset, so the report of frame 7 is queued with report lost 0
+    wait_ref(6, 2500);
+    if (cfg_out_valid) fail("cfg_out_valid high in the release frame after the core reset, a held packet outlived it");
+    wait_ref(7, 2500);
+    release_cfg_out();
+    wait_ref(8, 2500);
+    check_configuration(case_m);
+    check_overrun(0);
+    check_lost(1, 0);
+    check_replaced(2);
+    check_lost(3, 1);
+    check_replaced(4);
+    check_replaced(5);
+    check_lost(7, 0);
+    check_lost(8, 0);
+  endtask
+
+  // edge of the common read of pos of the frame, from the reference lane's write of pos + R - 1
+  function automatic int read_edge(int frame, int pos);
+    return first_edge_after(write_time(ref_lane, word_index(ref_lane, frame, pos + R - 1))) + P - 1;
+  endfunction
+
+  // A report offered from an idle port comes a fixed number of core cycles after the common read of
+  // pos 53, where the SNR divider starts. The offset is taken from every such offer and must not vary.
+  task automatic learn_queue(int frame, inout int offset, inout int samples);
+    int seen;
+    while (offer_frame < frame && ref_frame_now() <= frame) @(posedge core_clk);
+    if (offer_frame != frame || !offer_idle) begin
+      fail($sformatf("bench fault: no SNR report offered from an idle port in frame %0d", frame));
+      return;
+    end
+    seen = offer_edge - read_edge(frame, 53);
+    $display("%0.3f ns [%s] report of frame %0d offered at edge %0d, %0d edges after the read of pos 53",
+             $realtime, test_name, frame, offer_edge, seen);
+    if (samples > 0 && seen != offset)
+      fail($sformatf("report of frame %0d offered %0d edges after the read of pos 53, earlier reports %0d, so the queue cycle cannot be placed",
+                     frame, seen, offset));
+    offset = seen;
+    samples++;
+  endtask
+
+  // The report of frame g - 1 is held behind a read response, and cfg_out_ready rises so that the
+  // response's three bytes move first and the held report starts delta edges from the edge at which
+  // the report of frame g would be offered. The held report is sent if it started no later than the
+  // cycle in which the report of frame g was queued, and replaced otherwise. Trials walk delta until
+  // one edge sends it and the next replaces it, and the first of those is the queue cycle itself.
+  task automatic run_report_start_cycle();
+    int offset;
+    int samples;
+    int delta;
+    int sent_max;
+    int sent_at_max;
+    int replaced_min;
+    int trials;
+    int start;
+    int last;
+    int i;
+    bit sent;
+    bit bracketed;
+    offset = 0;
+    samples = 0;
+    fold_stream = 1;
+    start_with_reports();
+    learn_queue(1, offset, samples);
+    learn_queue(2, offset, samples);
+
+    delta = -1;
+    sent_max = -100;
+    sent_at_max = 0;
+    replaced_min = 100;
+    bracketed = 0;
+    trials = 0;
+    last = 2;
+    while (trials < 6 && !(bracketed && sent_at_max >= 2)) begin
+      last += 2;
+      wait_ref(last - 2, 2500);
+      hold_behind_read();
+      wait_ref(last - 1, 2500);
+      start = read_edge(last, 53) + offset + delta;
+      while (core_edges < start - 4) @(posedge core_clk);
+      release_cfg_out();
+      wait_ref(last, 2500);
+      trials++;
+      i = report_started_at(start);
+      // the trial counts only if the held report followed the response without a gap
+      if (response_end_edge != start - 1 || i < 0) begin
+        fail($sformatf("bench fault: the read response ended at edge %0d and no SNR report started at edge %0d, so the trial missed its edge",
+                       response_end_edge, start));
+        break;
+      end
+      sent = record_frame[i] == last - 1;
+      $display("%0.3f ns [%s] trial %0d: held report started at edge %0d, %0d edges from the offer of frame %0d's report: the report of frame %0d %s",
+               $realtime, test_name, trials, start, delta, last, last - 1, sent ? "was sent" : "was replaced");
+      check_overrun(!sent);
+      if (sent) begin
+        check_lost(last - 1, 0);
+        check_lost(last, 0);
+        if (delta > sent_max) sent_at_max = 0;
+        if (delta >= sent_max) begin
+          sent_max = delta;
+          sent_at_max++;
+        end
+      end else begin
+        check_replaced(last - 1);
+        check_lost(last, 1);
+        if (delta < replaced_min) replaced_min = delta;
+      end
+      if (sent_max >= replaced_min) begin
+        fail($sformatf("a start %0d edges from the offer sent the held report and one at %0d edges lost it", sent_max, replaced_min));
+        break;
+      end
+      bracketed = replaced_min == sent_max + 1;
+      if (bracketed) delta = sent_max;
+      else if (replaced_min == 100) delta = sent_max + 1;
+      else delta = replaced_min - 1;
+    end
+    learn_queue(last + 1, offset, samples);
+
+    if (!bracketed) begin
+      fail($sformatf("the queue cycle was not bracketed in %0d trials, so a report queued as the held one starts was not shown",
+                     trials));
+    end else begin
+      $display("%0.3f ns [%s] queue cycle %0d edges from the offer, %0d edges after the read of pos 53 (offset the same in %0d frames): %0d held reports started there were sent, the next report with report lost 0 and EVENTS [1] clear, and one edge later the held report was replaced",
+               $realtime, test_name, sent_max, offset + sent_max, samples, sent_at_max);
+      $display("QUEUE CYCLE HIT %0d", sent_at_max);
+    end
+  endtask
+
   // set-up
 
   task automatic load_case();
@@ -2388,7 +2764,8 @@
       "low_snr": case_name = "low_snr";
       "clean": case_name = "clean";
       "marker_loss": case_name = "marker_loss";
-      "eight_resets", "lane_reset", "core_reset_access", "mid_writes", "cfg_backpressure": case_name = "stream_m1";
+      "eight_resets", "lane_reset", "core_reset_access", "mid_writes", "cfg_backpressure", "report_lost",
+        "report_lost_twice", "report_start_cycle", "report_read_between", "report_lost_reset": case_name = "stream_m1";
       default: begin
         $display("ERROR unknown test %s", test_name);
         $error("nadir_demod_tb: unknown test");
@@ -2417,6 +2794,7 @@
       "eight_resets": frames_needed = 19.0;
       "lane_reset": frames_needed = 30.0;
       "mid_writes": frames_needed = 23.0;
+      "report_start_cycle": frames_needed = 18.0;
       default: frames_needed = frames + 2.0;
     endcase
     watchdog_ns = frames_needed * FRAME_WORDS * lane_period + 20000.0;
@@ -2441,6 +2819,11 @@
       "lane_reset": run_lane_reset();
       "core_reset_access": run_core_reset_access();
       "mid_writes": run_mid_writes();
+      "report_lost": run_report_lost();
+      "report_lost_twice": run_report_lost_twice();
+      "report_start_cycle": run_report_start_cycle();
+      "report_read_between": run_report_read_between();
+      "report_lost_reset": run_report_lost_reset();
       default: run_cfg_backpressure();
     endcase
     cfg_drain();
