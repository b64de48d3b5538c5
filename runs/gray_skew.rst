Gray pointer skew
=================

This file is generated from the layout of run layout-39 by this command::

    make check-gray GRAY_DEF=build/nadir_demod/final/final.def GRAY_SPEF=build/nadir_demod/final/final.max.spef LAYOUT_RUN=layout-39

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
0    write        0.822      0.659      0.164      pass
0    free         0.929      0.652      0.277      pass
1    write        0.812      0.602      0.211      pass
1    free         0.813      0.643      0.170      pass
2    write        0.859      0.638      0.220      pass
2    free         0.824      0.650      0.174      pass
3    write        0.808      0.610      0.198      pass
3    free         0.805      0.632      0.173      pass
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
0    write   0   0.786      0.659
0    write   1   0.799      0.670
0    write   2   0.788      0.660
0    write   3   0.822      0.694
0    write   4   0.793      0.665
0    write   5   0.811      0.683
0    free    0   0.824      0.696
0    free    1   0.780      0.653
0    free    2   0.779      0.652
0    free    3   0.790      0.662
0    free    4   0.785      0.657
0    free    5   0.929      0.777
1    write   0   0.766      0.641
1    write   1   0.750      0.627
1    write   2   0.739      0.617
1    write   3   0.725      0.602
1    write   4   0.812      0.692
1    write   5   0.748      0.625
1    free    0   0.770      0.643
1    free    1   0.805      0.677
1    free    2   0.775      0.648
1    free    3   0.779      0.652
1    free    4   0.813      0.686
1    free    5   0.801      0.674
2    write   0   0.776      0.652
2    write   1   0.859      0.733
2    write   2   0.814      0.695
2    write   3   0.762      0.638
2    write   4   0.780      0.652
2    write   5   0.766      0.643
2    free    0   0.778      0.652
2    free    1   0.814      0.687
2    free    2   0.824      0.696
2    free    3   0.777      0.650
2    free    4   0.795      0.668
2    free    5   0.804      0.677
3    write   0   0.734      0.610
3    write   1   0.784      0.661
3    write   2   0.777      0.653
3    write   3   0.786      0.662
3    write   4   0.802      0.679
3    write   5   0.808      0.684
3    free    0   0.805      0.679
3    free    1   0.780      0.653
3    free    2   0.771      0.644
3    free    3   0.768      0.642
3    free    4   0.758      0.632
3    free    5   0.770      0.643
==== ======= === ========== ==========

All 8 pointers are within both limits.
