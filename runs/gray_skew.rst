Gray pointer skew
=================

This file is generated from the layout of run layout-70 by this command::

    make check-gray GRAY_DEF=build/nadir_demod/final/final.def GRAY_SPEF=build/nadir_demod/final/final.max.spef LAYOUT_RUN=layout-70

It is the record of the release layout.

Every Gray pointer crosses through a two-stage synchronizer: the write pointer
of each lane into the core, and the free pointer of the core into each lane. A
bit's delay runs from the clock pin of the flip-flop that launches it to the D pin
of the synchronizer's first stage, at the slow corner
(``sky130_fd_sc_hd__ss_100C_1v60.lib``) with the derates of the functional constraints and
propagated clocks. The late delay takes the late derate and the early delay the
early one. A pointer's skew is its latest late delay less its earliest early
delay. Each bit must arrive within 8.0 ns and each pointer's skew stay
within 1.0 ns (the Nadir-DEMOD requirements, section Targets).

Pointers
--------

==== ============ ========== ========== ========== ======
lane pointer      late (ns)  early (ns) skew (ns)  result
==== ============ ========== ========== ========== ======
0    write        0.803      0.625      0.178      pass
0    free         0.810      0.655      0.155      pass
1    write        0.806      0.616      0.190      pass
1    free         0.902      0.645      0.256      pass
2    write        0.781      0.610      0.171      pass
2    free         0.881      0.646      0.235      pass
3    write        0.861      0.663      0.197      pass
3    free         0.921      0.652      0.269      pass
==== ============ ========== ========== ========== ======

Bits
----

The write pointer is launched by ``write_gray`` in the lane clock and captured by
``write_sync.stage1`` in the core clock, the free pointer by ``free_gray`` in the
core clock and ``free_sync.stage1`` in the lane clock, both in
``u_receive.g_lane[k].buffer``.

==== ======= === ========== ==========
lane pointer bit late (ns)  early (ns)
==== ======= === ========== ==========
0    write   0   0.749      0.625
0    write   1   0.777      0.652
0    write   2   0.803      0.675
0    write   3   0.802      0.674
0    write   4   0.791      0.663
0    write   5   0.801      0.673
0    free    0   0.810      0.684
0    free    1   0.782      0.656
0    free    2   0.781      0.655
0    free    3   0.786      0.660
0    free    4   0.787      0.661
0    free    5   0.797      0.672
1    write   0   0.739      0.616
1    write   1   0.768      0.645
1    write   2   0.749      0.626
1    write   3   0.799      0.676
1    write   4   0.748      0.626
1    write   5   0.806      0.683
1    free    0   0.902      0.748
1    free    1   0.838      0.712
1    free    2   0.840      0.713
1    free    3   0.808      0.682
1    free    4   0.772      0.645
1    free    5   0.811      0.685
2    write   0   0.767      0.644
2    write   1   0.745      0.621
2    write   2   0.743      0.620
2    write   3   0.759      0.636
2    write   4   0.781      0.656
2    write   5   0.734      0.610
2    free    0   0.881      0.728
2    free    1   0.822      0.696
2    free    2   0.836      0.710
2    free    3   0.788      0.662
2    free    4   0.790      0.664
2    free    5   0.772      0.646
3    write   0   0.861      0.734
3    write   1   0.836      0.708
3    write   2   0.827      0.700
3    write   3   0.791      0.663
3    write   4   0.794      0.666
3    write   5   0.810      0.683
3    free    0   0.921      0.771
3    free    1   0.795      0.669
3    free    2   0.829      0.702
3    free    3   0.778      0.652
3    free    4   0.802      0.675
3    free    5   0.897      0.744
==== ======= === ========== ==========

All 8 pointers are within both limits.
