# a lane 12.9 words ahead returns alone from a bridge of almost three frames, then one as far behind
+test=bridge_lead +ppm=100 +period_ns=9.41176 +seed=12
