Gray pointer skew
=================

This file is generated from the layout of run layout-82 by this command::

    make check-gray GRAY_DEF=build/nadir_demod/final/final.def GRAY_SPEF=build/nadir_demod/final/final.max.spef LAYOUT_RUN=layout-82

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
0    write        0.907      0.611      0.295      pass
0    free         1.087      0.681      0.406      pass
1    write        0.842      0.618      0.225      pass
1    free         0.869      0.651      0.218      pass
2    write        0.806      0.609      0.197      pass
2    free         0.849      0.655      0.193      pass
3    write        0.834      0.616      0.218      pass
3    free         0.906      0.684      0.222      pass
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
0    write   0   0.907      0.763
0    write   1   0.749      0.626
0    write   2   0.766      0.642
0    write   3   0.735      0.611
0    write   4   0.784      0.661
0    write   5   0.770      0.646
0    free    0   0.811      0.684
0    free    1   0.816      0.689
0    free    2   0.810      0.683
0    free    3   0.808      0.681
0    free    4   1.087      0.860
0    free    5   0.856      0.730
1    write   0   0.819      0.695
1    write   1   0.775      0.651
1    write   2   0.763      0.640
1    write   3   0.820      0.697
1    write   4   0.842      0.722
1    write   5   0.742      0.618
1    free    0   0.854      0.727
1    free    1   0.869      0.744
1    free    2   0.859      0.733
1    free    3   0.778      0.651
1    free    4   0.807      0.680
1    free    5   0.850      0.723
2    write   0   0.746      0.623
2    write   1   0.732      0.609
2    write   2   0.783      0.657
2    write   3   0.806      0.681
2    write   4   0.758      0.635
2    write   5   0.765      0.641
2    free    0   0.786      0.659
2    free    1   0.782      0.655
2    free    2   0.815      0.688
2    free    3   0.788      0.661
2    free    4   0.784      0.657
2    free    5   0.849      0.722
3    write   0   0.834      0.710
3    write   1   0.764      0.639
3    write   2   0.741      0.616
3    write   3   0.767      0.643
3    write   4   0.773      0.649
3    write   5   0.763      0.639
3    free    0   0.811      0.684
3    free    1   0.819      0.691
3    free    2   0.906      0.751
3    free    3   0.873      0.749
3    free    4   0.832      0.705
3    free    5   0.830      0.702
==== ======= === ========== ==========

All 8 pointers are within both limits.
