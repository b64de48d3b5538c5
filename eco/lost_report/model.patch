--- a/model/nadir_model.py
+++ b/model/nadir_model.py
@@ -507,6 +507,29 @@
             raise ModelError("an unwritten deinterleaver word would be delivered")
 
 
+def report_status(released, lost, ref_lane, active):
+    return (released & 1) << 7 | (lost & 1) << 6 | (ref_lane & 3) << 4 | (active & 0xF)
+
+
+# The configuration output holds one SNR report. A report queued while another is held
+# replaces it and carries the lost flag, unless the held one starts in that same cycle.
+class ReportSlot:
+    def __init__(self):
+        self.held = None
+
+    def cycle(self, queued=None, start=False):
+        started = self.held if start else None
+        if start:
+            self.held = None
+        if queued is not None:
+            released, ref_lane, active = queued
+            self.held = report_status(released, self.held is not None, ref_lane, active)
+        return started
+
+    def reset(self):
+        self.held = None
+
+
 def expect_line(cycle):
     frame_start, rate, llrs = cycle
     value = frame_start << 19 | rate << 16
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -5,7 +5,7 @@
 import numpy as np
 
 from nadir_model import (FRAME_WORDS, HEADER_FIRST, HELD_LAG_LIMIT, PAYLOAD_FIRST, BridgeExpired, ModelError,
-                         Receiver, Settings, code_rate, delay_valid_cycles, repetition)
+                         Receiver, ReportSlot, Settings, code_rate, delay_valid_cycles, repetition)
 from transmitter import Aperture, FarEnd, aligned_streams, lane_files, make_header
 
 SKEWS = (0, 4, 12, 3)
@@ -155,6 +155,21 @@
     assert result.report_frames == list(range(1, frames)), f"reports for frames {result.report_frames}"
 
 
+def check_report_slot():
+    slot = ReportSlot()
+    slot.cycle(queued=(1, 0, 0xF))
+    assert slot.held == 0x8F, "a report into an empty slot carries no lost flag"
+    slot.cycle(queued=(1, 1, 0xE))
+    assert slot.held == 0xDE, "a report that replaces a held one carries the lost flag"
+    slot.cycle(queued=(1, 1, 0xC))
+    assert slot.held == 0xDC, "a second replacement carries the lost flag"
+    started = slot.cycle(queued=(1, 0, 0xF), start=True)
+    assert started == 0xDC and slot.held == 0x8F, "a report queued as the held one starts loses nothing"
+    slot.reset()
+    slot.cycle(queued=(1, 0, 0xF))
+    assert slot.held == 0x8F, "nothing carries over a reset"
+
+
 def check_marker_drop():
     dark = lambda index: np.where(index >= 2 * FRAME_WORDS, 0.0, 1.0)
     far_end, result = noiseless_run(1, (1,) * 7, profiles=[None, None, dark, None])
@@ -247,6 +262,7 @@
     checks.append(("release frame delivered", lambda: check_release_delivery(1, short)))
     checks.append(("lags of 5 to 9 words rejected", check_timing_dependent_lag))
     checks.append(("SNR reports only with a complete pilot", lambda: check_reports(result_short)))
+    checks.append(("SNR report slot and its lost flag", check_report_slot))
     checks.append(("drop at pos 64 after four misses", check_marker_drop))
     checks.append(("fade bridge at M = 46", lambda: check_bridge_release(46, 0)))
     checks.append(("fade bridge, lanes dropping in turn", lambda: check_bridge_release(1, 300)))
