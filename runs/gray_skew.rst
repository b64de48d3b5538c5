Gray pointer skew
=================

This file is generated from the layout of run layout-72 by this command::

    make check-gray GRAY_DEF=build/nadir_demod/final/final.def GRAY_SPEF=build/nadir_demod/final/final.max.spef LAYOUT_RUN=layout-72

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
0    write        0.797      0.643      0.155      pass
0    free         0.834      0.639      0.195      pass
1    write        0.802      0.616      0.185      pass
1    free         0.921      0.669      0.252      pass
2    write        0.797      0.632      0.165      pass
2    free         0.899      0.661      0.237      pass
3    write        0.847      0.636      0.211      pass
3    free         0.935      0.665      0.270      pass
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
0    write   0   0.769      0.643
0    write   1   0.797      0.671
0    write   2   0.782      0.655
0    write   3   0.785      0.659
0    write   4   0.773      0.647
0    write   5   0.783      0.657
0    free    0   0.834      0.705
0    free    1   0.802      0.673
0    free    2   0.763      0.639
0    free    3   0.763      0.639
0    free    4   0.809      0.681
0    free    5   0.780      0.656
1    write   0   0.740      0.616
1    write   1   0.774      0.651
1    write   2   0.750      0.627
1    write   3   0.802      0.679
1    write   4   0.750      0.627
1    write   5   0.800      0.678
1    free    0   0.921      0.766
1    free    1   0.853      0.725
1    free    2   0.856      0.728
1    free    3   0.826      0.698
1    free    4   0.797      0.669
1    free    5   0.834      0.706
2    write   0   0.797      0.671
2    write   1   0.758      0.632
2    write   2   0.767      0.641
2    write   3   0.786      0.660
2    write   4   0.786      0.661
2    write   5   0.760      0.634
2    free    0   0.899      0.744
2    free    1   0.840      0.712
2    free    2   0.847      0.720
2    free    3   0.806      0.678
2    free    4   0.805      0.678
2    free    5   0.789      0.661
3    write   0   0.847      0.725
3    write   1   0.800      0.675
3    write   2   0.803      0.679
3    write   3   0.761      0.636
3    write   4   0.769      0.644
3    write   5   0.784      0.660
3    free    0   0.935      0.784
3    free    1   0.810      0.682
3    free    2   0.841      0.713
3    free    3   0.793      0.665
3    free    4   0.816      0.688
3    free    5   0.910      0.756
==== ======= === ========== ==========

All 8 pointers are within both limits.
