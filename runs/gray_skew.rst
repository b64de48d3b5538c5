Gray pointer skew
=================

This file is generated from the layout of run layout-78 by this command::

    make check-gray GRAY_DEF=build/nadir_demod/final/final.def GRAY_SPEF=build/nadir_demod/final/final.max.spef LAYOUT_RUN=layout-78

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
0    write        0.805      0.629      0.176      pass
0    free         0.813      0.660      0.154      pass
1    write        0.810      0.618      0.192      pass
1    free         0.921      0.670      0.251      pass
2    write        0.805      0.639      0.167      pass
2    free         0.881      0.656      0.225      pass
3    write        0.848      0.636      0.212      pass
3    free         0.936      0.667      0.269      pass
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
0    write   0   0.753      0.629
0    write   1   0.785      0.660
0    write   2   0.803      0.675
0    write   3   0.805      0.676
0    write   4   0.794      0.666
0    write   5   0.804      0.675
0    free    0   0.813      0.687
0    free    1   0.786      0.660
0    free    2   0.788      0.662
0    free    3   0.787      0.661
0    free    4   0.795      0.669
0    free    5   0.804      0.678
1    write   0   0.742      0.618
1    write   1   0.775      0.652
1    write   2   0.752      0.629
1    write   3   0.796      0.673
1    write   4   0.752      0.628
1    write   5   0.810      0.687
1    free    0   0.921      0.766
1    free    1   0.853      0.725
1    free    2   0.860      0.732
1    free    3   0.825      0.697
1    free    4   0.798      0.670
1    free    5   0.830      0.702
2    write   0   0.805      0.679
2    write   1   0.769      0.642
2    write   2   0.775      0.648
2    write   3   0.794      0.668
2    write   4   0.795      0.668
2    write   5   0.766      0.639
2    free    0   0.881      0.727
2    free    1   0.831      0.704
2    free    2   0.833      0.706
2    free    3   0.799      0.673
2    free    4   0.794      0.667
2    free    5   0.783      0.656
3    write   0   0.848      0.726
3    write   1   0.815      0.690
3    write   2   0.801      0.676
3    write   3   0.761      0.636
3    write   4   0.771      0.646
3    write   5   0.775      0.651
3    free    0   0.936      0.784
3    free    1   0.812      0.684
3    free    2   0.846      0.718
3    free    3   0.795      0.667
3    free    4   0.816      0.688
3    free    5   0.918      0.763
==== ======= === ========== ==========

All 8 pointers are within both limits.
