+test=report_lost +ppm=100 +seed=12
+test=report_lost_twice +ppm=-100 +seed=13
+test=report_start_cycle +ppm=100 +seed=14
+test=report_read_between +ppm=-100 +seed=15
+test=report_lost_reset +ppm=100 +seed=16
