--- a/rtl/cfg_port.sv
+++ b/rtl/cfg_port.sv
@@ -284,7 +284,7 @@
       if (report_new) begin
         report_held <= 1'b1;
         report_bytes[0] <= header;
-        report_bytes[1] <= {released, 1'b0, ref_used, active};
+        report_bytes[1] <= {released, report_overrun, ref_used, active};
         report_bytes[2] <= snr[0];
         report_bytes[3] <= snr[1];
         report_bytes[4] <= snr[2];
