Gray pointer skew
=================

This file is generated from the layout of run layout-40 by this command::

    make check-gray GRAY_DEF=build/nadir_demod/final/final.def GRAY_SPEF=build/nadir_demod/final/final.max.spef LAYOUT_RUN=layout-40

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
0    write        0.811      0.595      0.216      pass
0    free         0.859      0.637      0.222      pass
1    write        0.831      0.624      0.207      pass
1    free         0.875      0.627      0.248      pass
2    write        0.874      0.632      0.241      pass
2    free         0.829      0.616      0.212      pass
3    write        0.842      0.639      0.203      pass
3    free         0.809      0.635      0.175      pass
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
0    write   0   0.744      0.621
0    write   1   0.765      0.643
0    write   2   0.717      0.595
0    write   3   0.786      0.663
0    write   4   0.811      0.690
0    write   5   0.809      0.687
0    free    0   0.859      0.737
0    free    1   0.776      0.650
0    free    2   0.762      0.637
0    free    3   0.766      0.641
0    free    4   0.785      0.660
0    free    5   0.780      0.654
1    write   0   0.748      0.624
1    write   1   0.756      0.632
1    write   2   0.831      0.704
1    write   3   0.784      0.657
1    write   4   0.816      0.692
1    write   5   0.793      0.669
1    free    0   0.751      0.627
1    free    1   0.875      0.724
1    free    2   0.802      0.676
1    free    3   0.782      0.658
1    free    4   0.793      0.667
1    free    5   0.769      0.643
2    write   0   0.848      0.719
2    write   1   0.874      0.748
2    write   2   0.830      0.702
2    write   3   0.853      0.724
2    write   4   0.757      0.632
2    write   5   0.786      0.661
2    free    0   0.740      0.616
2    free    1   0.829      0.708
2    free    2   0.743      0.620
2    free    3   0.745      0.621
2    free    4   0.745      0.621
2    free    5   0.762      0.639
3    write   0   0.832      0.705
3    write   1   0.765      0.639
3    write   2   0.829      0.709
3    write   3   0.764      0.642
3    write   4   0.842      0.716
3    write   5   0.830      0.704
3    free    0   0.763      0.639
3    free    1   0.809      0.685
3    free    2   0.759      0.635
3    free    3   0.801      0.676
3    free    4   0.789      0.665
3    free    5   0.789      0.666
==== ======= === ========== ==========

All 8 pointers are within both limits.
