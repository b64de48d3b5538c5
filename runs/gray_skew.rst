Gray pointer skew
=================

This file is generated from the layout of run layout-96 by this command::

    make check-gray GRAY_DEF=build/nadir_demod/final/final.def GRAY_SPEF=build/nadir_demod/final/final.max.spef LAYOUT_RUN=layout-96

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
0    write        0.842      0.646      0.197      pass
0    free         0.826      0.627      0.199      pass
1    write        0.923      0.643      0.280      pass
1    free         0.836      0.642      0.195      pass
2    write        0.833      0.635      0.197      pass
2    free         0.822      0.638      0.184      pass
3    write        0.849      0.657      0.192      pass
3    free         0.819      0.640      0.179      pass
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
0    write   0   0.796      0.672
0    write   1   0.770      0.646
0    write   2   0.817      0.692
0    write   3   0.826      0.701
0    write   4   0.842      0.721
0    write   5   0.773      0.648
0    free    0   0.826      0.701
0    free    1   0.753      0.627
0    free    2   0.821      0.696
0    free    3   0.825      0.697
0    free    4   0.807      0.679
0    free    5   0.808      0.681
1    write   0   0.819      0.695
1    write   1   0.778      0.653
1    write   2   0.896      0.782
1    write   3   0.849      0.727
1    write   4   0.923      0.777
1    write   5   0.768      0.643
1    free    0   0.836      0.710
1    free    1   0.827      0.701
1    free    2   0.793      0.666
1    free    3   0.823      0.696
1    free    4   0.769      0.642
1    free    5   0.805      0.679
2    write   0   0.787      0.663
2    write   1   0.833      0.710
2    write   2   0.760      0.635
2    write   3   0.761      0.636
2    write   4   0.763      0.639
2    write   5   0.776      0.651
2    free    0   0.776      0.649
2    free    1   0.822      0.695
2    free    2   0.817      0.691
2    free    3   0.769      0.644
2    free    4   0.779      0.653
2    free    5   0.764      0.638
3    write   0   0.849      0.720
3    write   1   0.821      0.693
3    write   2   0.798      0.670
3    write   3   0.785      0.657
3    write   4   0.807      0.679
3    write   5   0.841      0.712
3    free    0   0.770      0.643
3    free    1   0.789      0.662
3    free    2   0.790      0.663
3    free    3   0.781      0.654
3    free    4   0.767      0.640
3    free    5   0.819      0.692
==== ======= === ========== ==========

All 8 pointers are within both limits.
