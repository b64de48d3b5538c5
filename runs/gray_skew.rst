Gray pointer skew
=================

This file is generated from the layout of run layout-53 by this command::

    make check-gray GRAY_DEF=build/nadir_demod/final/final.def GRAY_SPEF=build/nadir_demod/final/final.max.spef LAYOUT_RUN=layout-53

It is a draft and will be generated again from the release layout.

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
0    write        0.840      0.670      0.170      pass
0    free         0.876      0.639      0.237      pass
1    write        0.809      0.607      0.203      pass
1    free         0.870      0.658      0.212      pass
2    write        0.857      0.633      0.223      pass
2    free         0.807      0.658      0.149      pass
3    write        0.870      0.684      0.186      pass
3    free         0.863      0.682      0.181      pass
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
0    write   0   0.820      0.695
0    write   1   0.795      0.670
0    write   2   0.840      0.717
0    write   3   0.821      0.696
0    write   4   0.813      0.688
0    write   5   0.818      0.693
0    free    0   0.848      0.720
0    free    1   0.792      0.664
0    free    2   0.876      0.751
0    free    3   0.859      0.732
0    free    4   0.816      0.688
0    free    5   0.767      0.639
1    write   0   0.742      0.619
1    write   1   0.795      0.672
1    write   2   0.762      0.639
1    write   3   0.754      0.631
1    write   4   0.809      0.686
1    write   5   0.730      0.607
1    free    0   0.870      0.743
1    free    1   0.862      0.735
1    free    2   0.801      0.672
1    free    3   0.812      0.683
1    free    4   0.787      0.658
1    free    5   0.820      0.691
2    write   0   0.857      0.738
2    write   1   0.842      0.721
2    write   2   0.816      0.691
2    write   3   0.763      0.640
2    write   4   0.766      0.642
2    write   5   0.758      0.633
2    free    0   0.807      0.679
2    free    1   0.797      0.669
2    free    2   0.789      0.661
2    free    3   0.807      0.679
2    free    4   0.786      0.658
2    free    5   0.786      0.658
3    write   0   0.825      0.701
3    write   1   0.853      0.724
3    write   2   0.870      0.743
3    write   3   0.842      0.713
3    write   4   0.823      0.695
3    write   5   0.813      0.684
3    free    0   0.811      0.682
3    free    1   0.854      0.726
3    free    2   0.822      0.694
3    free    3   0.851      0.723
3    free    4   0.863      0.736
3    free    5   0.835      0.682
==== ======= === ========== ==========

All 8 pointers are within both limits.
