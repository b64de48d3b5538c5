Gray pointer skew
=================

This file is generated from the layout of run layout-30 by this command::

    make check-gray GRAY_DEF=build/nadir_demod/final/final.def GRAY_SPEF=build/nadir_demod/final/final.max.spef LAYOUT_RUN=layout-30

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
0    write        0.810      0.611      0.199      pass
0    free         0.796      0.646      0.149      pass
1    write        0.817      0.610      0.207      pass
1    free         0.804      0.644      0.160      pass
2    write        0.822      0.626      0.196      pass
2    free         0.850      0.663      0.187      pass
3    write        0.823      0.634      0.189      pass
3    free         0.804      0.653      0.150      pass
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
0    write   0   0.735      0.611
0    write   1   0.767      0.641
0    write   2   0.767      0.641
0    write   3   0.810      0.684
0    write   4   0.795      0.669
0    write   5   0.751      0.627
0    free    0   0.790      0.663
0    free    1   0.777      0.651
0    free    2   0.796      0.669
0    free    3   0.782      0.655
0    free    4   0.773      0.646
0    free    5   0.777      0.651
1    write   0   0.742      0.619
1    write   1   0.767      0.644
1    write   2   0.757      0.634
1    write   3   0.817      0.696
1    write   4   0.742      0.619
1    write   5   0.733      0.610
1    free    0   0.796      0.670
1    free    1   0.770      0.644
1    free    2   0.770      0.644
1    free    3   0.774      0.648
1    free    4   0.789      0.663
1    free    5   0.804      0.677
2    write   0   0.822      0.700
2    write   1   0.780      0.659
2    write   2   0.769      0.646
2    write   3   0.749      0.626
2    write   4   0.756      0.633
2    write   5   0.756      0.633
2    free    0   0.802      0.675
2    free    1   0.850      0.724
2    free    2   0.795      0.668
2    free    3   0.801      0.675
2    free    4   0.809      0.682
2    free    5   0.790      0.663
3    write   0   0.763      0.638
3    write   1   0.823      0.698
3    write   2   0.759      0.634
3    write   3   0.776      0.651
3    write   4   0.759      0.636
3    write   5   0.774      0.651
3    free    0   0.795      0.668
3    free    1   0.789      0.663
3    free    2   0.780      0.653
3    free    3   0.804      0.677
3    free    4   0.788      0.661
3    free    5   0.790      0.663
==== ======= === ========== ==========

All 8 pointers are within both limits.
