Edge-row floorplan at the die goal
==================================

Three arrangements of three macro rows at 5.75 mm2 overflowed the global route by
103,000 to 137,000 tracks (``floorplan_55.rst``), because a 2:1 outline of that size
leaves bands of about 290 um for the gain loops' and combiner's wiring. This
arrangement removes the bands: five macros stand on the north edge and five on the
south edge, a pair stands at the east end of the space between them, and every
standard cell lies in that centre, 2.1 x 0.72 mm west of the pair with all four
routing layers free. The die is 3552.58 x 1615.68 um, 5.740 mm2 at an aspect of
2.199, set by the width of five macros and the aspect limit. Runs are on the
netlist of RTL 9e3f18c, at eight threads unless stated.

Placement
---------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow at placement
     - tightest gcell
   * - place-55e
     - macros and pins only, no fence, density 0.56
     - 2,764
     - 120%
   * - place-55f
     - lane slices fenced, density 0.56
     - 13,561
     - 133%, at the strip mouth below the pair
   * - place-55f
     - density 0.62 / 0.70
     - 11,052 / 3,565
     - 151% / 132%
   * - place-55f
     - branch 5 mirrored to face the strip above, density 0.62 / 0.66 / 0.70
     - 13,349 / 6,674 / 3,799
     - 181% / 134% / 118%
   * - place-55h
     - branch pointers and macro selects in the read strips
     - 13,850
     - 214%, at the mouth of the strip above the pair
   * - place-55i
     - timing-driven global placement
     - 29,736
     -

Place-55e placed, routed and detail-routed without a fence and with no router
violation, so the arrangement routes. With the lane slices fenced, the open logic
(gain loops, combiner, demapper, deinterleaver control) spread into the strips beside
the pair at a density of 0.56, and the strips' west mouths overflowed; at 0.70 it
stays in the open centre. The address registers were left beside the commutator
(place-55h), and timing-driven placement was not kept (place-55i).

Routed runs
-----------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup at route (ns)
     - result
   * - layout-41
     - lane slices, density 0.70, lane multiplexers at the west edge
     - -0.255
     - the last repairs stopped on the ``test_clk`` port net (RSZ-3003), whose
       repairs had left an ``inv_1`` as the test tree's root
   * - layout-42
     - test tree from a new port buffer at the head of its gap, every earlier
       buffer removed; lane multiplexers at the middle of their slices
     - -3.468
     - lane skew 0.12 to 0.38 ns at the tree stage; the core reset's recovery
       failed through a chain of 45 repair buffers
   * - layout-43
     - reset trees clustered in location order; ``test_clk`` in the second gap
     - -1.632
     - the upper levels zigzagged along the die, 10 ns from the synchronizer
   * - layout-44
     - reset trees split in halves
     - -1.040
     - global route after the tree stage overflowed by 36,889 tracks over the
       lane slices
   * - layout-45
     - splits in four, the synchronizer at the root, the lane trees without the
       wide-wire rule
     - -0.098
     - overflow 8,057; the last repairs went from -0.004 to -2.479 ns over five
       rounds while the legalizer moved thousands of cells
   * - layout-46
     - reset splits at the empty stretch between the strips
     - -0.399
     - the lane read paths, head pointer to the read register across the
       1.2 mm slice, missed setup; the last repairs diverged again
   * - layout-47
     - lanes in blocks of half the centre's height
     - -0.761
     - lane 2's read register to its gain multiplier across lane 3's block
   * - layout-48
     - the last repairs legalize only new and resized cells
     - -0.761
     - final -0.112 ns and 60 slews of up to 1.08 ns on wires that went round
       the pair's west end (2 mm), since its 24 um gap was full
   * - layout-49
     - the pair's own gap 70 um
     - -0.594
     - configuration port paths; stopped in the last repairs
   * - layout-50
     - setup repair before the last stage aims 0.3 ns beyond zero; leaf
       clusters of 48
     - +0.147
     - core_clk 2.891 to 3.453 ns at route; the first round of the last
       repairs left 2,851 router violations at the mouth of the strip above
       the pair, and extraction stopped on their shorts
   * - layout-51
     - branches moved so that no read select chain crosses the pair (both
       pair macros face the strip below); the router called again while
       violations remain; pair gap back at 24.2 um
     - -0.416
     - lane 2's marker and gain paths; stopped
   * - layout-52
     - as layout-51 with the pair's gap at 70 um, seven threads
     - +0.032
     - the last repairs took setup to -0.325 ns in their first round, fixing
       1,895 slews (1,189 over 0.6 ns), and ended at -0.495 ns with 11 slews
       over the limit after five rounds
   * - layout-53
     - ``make signoff`` on commit d62d4ee, the configuration of layout-52 at
       eight threads
     - +0.032
     - see Sign-off runs
   * - layout-54
     - setup margin 0.6 ns, seven threads
     - +0.219
     - the last repairs ended at -0.200 ns on two endpoints, with five slews
       of at most 0.476 ns over the repairs' 0.47 ns aim
   * - layout-55
     - as layout-54, with two more rounds of the last repairs whose setup repair
       may move cells
     -
     - -0.979 ns after the extra rounds; not kept
   * - layout-57
     - the configuration of layout-53 with antenna diodes counted as no load in
       the last repairs' port-buffer rule, six threads
     - +0.032
     - the last repairs ended at -1.133 ns with 10 slews over their aim; not
       kept

The last repairs start from about 1,900 slews over their aim on the extracted
routes (1,189 over 0.6 ns in layout-52), most on wires that detoured through the
east halves of the lane blocks and the mouths of the pair's strips, where the global
route after the tree stage still overflowed by about 20,000 tracks. Their first round
fixes the slews and routes 1,200 nets again, and setup falls by 0.3 to 0.4 ns in it.
A margin of 0.6 ns ahead of the last stage leaves more of the route stage's slack
for that round.

Sign-off runs
-------------

Layout-53 is ``make signoff`` in a clean checkout of commit d62d4ee. The whole
sign-off ended SIGNOFF FAIL with these groups failing and the other 25 passing,
DRC, LVS, IR (0.044% at 1.5%), antennas, hold (+0.115 ns), the die goal
(5.7398 mm2) and the mutants (30 of 30, 20 of 20) among them. The goals group
failed only on the stale open-item row of the die goal, which the goal now
meets:

::

   FAIL  electrical   15 of 19 items passed
         fail slew/func/ss_100C_1v60: 9 pins over; worst load_slew43766/A 1.011 ns (at most 0.5)
   FAIL  slack        41 of 42 items passed
         fail setup/func/ss_100C_1v60: -0.32979 ns (at least 0), u_demap.depth_active[2]$_DFFE_PP1P_/Q to
         u_deinterleaver.total_delay[13]$_DFF_PP0_/D; 2 of 34043 endpoints miss, by 0.4822 ns in all
   FAIL  clocks       20 of 22 items passed
         fail slew/func/tt_025C_1v80: 155.52 ps (at most 150), u_demap.max_slots[96]$_DFFE_PP0P_/CLK; 28 of 16722 pins over
   FAIL  goals        2 of 3 items passed
         fail pending/die_area_um2: nothing fails under the pending row nadir_demod:goals:die_area_um2: remove the row
   SIGNOFF FAIL nadir_demod (not signed off): 25 passed; failed: slack, clocks, electrical, goals

The project's checks on the same layout: scan shift through all 16 chains, the
four-state reset check, Gray pointers (at most 0.876 ns a bit, 0.237 ns of skew),
latency and the eight resets, the hand-off views (within 16.0 ps) and the gain loop
(3 to 4 cycles) pass, and the floorplan check passes 64 of 64, the overall
utilization at 54.3% of the core less the macros and halos. The clock check fails.

The project's clock check read ``core_clk`` at 3.735 to 4.142 ns on the final
layout, where the route stage had read 2.891 to 3.453 ns. The trace of the latest
sink showed a drive-2 port buffer ahead of the core clock root: the last repairs
give every input that drives more than buffers a port buffer of its own, and the
antenna diode that the router's repair had hung on ``core_clk`` counted as such a
load. The tree builder's leaves of 48 sinks were slow at the typical corner.
Commit 5ec783a counts diodes as no load in that rule, returns the leaves to the tree
builder's own clusters and takes the margin of layout-54.

Layout-56, ``make signoff`` on commit 5ec783a, was stopped after its flow: the last
repairs ended at -0.719 ns with 24 slews over their aim, so the three changes
together were worse than layout-53, and commit d8236da reverts them. The diode rule
alone (layout-57) ended worse too, at -1.133 ns with 10 slews; its clock insertion was
not read. The final repairs' setup swings by several
tenths of a nanosecond with such small changes, so it was not kept either. The tree
builder's own leaves alone are not yet measured. The closure goes on in
``routed_closure.rst``, from the cause of the pins that the last repairs met.

.. list-table::
   :header-rows: 1

   * - figure
     - layout-40 (old floorplan)
     - layout-53
   * - die
     - 6.919 mm2, 1.83:1
     - 5.740 mm2, 2.199:1
   * - utilization, core less macros and halos
     - 33.9%
     - 54.3%
   * - setup, func, ss (sign-off)
     - +0.091 ns
     - -0.330 ns, 2 endpoints
   * - hold (sign-off)
     - +0.062 ns
     - +0.115 ns
   * - slew over 0.5 ns (sign-off, ss)
     - none
     - 9 pins
   * - clock pin slew at tt (sign-off)
     - 118.4 ps
     - 155.52 ps, 28 pins over 150 ps
   * - core_clk insertion (check-clocks)
     - 3.206 to 3.845 ns
     - 3.735 to 4.142 ns
   * - test_clk insertion (check-clocks)
     - 4.300 to 4.973 ns
     - 3.642 to 4.392 ns
   * - lane clock insertion (check-clocks)
     - 2.264 to 2.960 ns
     - 2.185 to 2.970 ns
   * - cell area, power
     - 0.992 mm2, 241.1 mW
     - 1.022 mm2, 243.8 mW
