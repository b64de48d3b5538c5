--- a/rtl/deskew_ctrl.sv
+++ b/rtl/deskew_ctrl.sv
@@ -59,6 +59,7 @@
   localparam logic signed [5:0] SETTLE_HALF = 6'(SETTLE_SAMPLES / 2);
   localparam int PATTERN_LAST = 16;
   localparam int STOP_SLOTS = 16;
+  localparam int BRIDGE_LEAD = 5;
 
   lane_state_t [NUM_LANES-1:0]      state;
   lane_state_t [NUM_LANES-1:0]      state_next;
@@ -267,7 +268,9 @@
 
   // The read stops before pos 54 of every bridged frame so that a returning lane can release
   // the bridge there. Without a held lane the stop ends after 16 slots, which the idle cycles
-  // then make up.
+  // then make up. A bridge starts with BRIDGE_LEAD slots to make up, so that the read runs that
+  // many words ahead of the pacing before it, and a lane that leads that pacing by 12 words is
+  // still below the overflow level when the read reaches the stop.
   assign bridge_stop = bridge && (next_pos == 12'(HEADER_POS));
   assign bridge_read = bridge_stop ? (pattern_slot && !any_held && (stop_slots == 5'(STOP_SLOTS))) :
                                      (pattern_slot || (make_up != '0));
@@ -297,7 +300,7 @@
       end
 
       if (!bridge) begin
-        make_up <= '0;
+        make_up <= 5'(BRIDGE_LEAD);
       end else if (bridge_stop && pattern_slot && !common_read && (make_up != '1)) begin
         make_up <= make_up + 5'd1;
       end else if (!bridge_stop && !pattern_slot && common_read) begin
