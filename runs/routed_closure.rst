Closure of the edge-row floorplan
=================================

Layout-53 missed sign-off by 0.330 ns of setup on two endpoints, nine slews and 28
clock pins at the typical corner. Its last repairs started from 1,895 pins over their
slew aim on the extracted routes and lost 0.3 to 0.5 ns of setup while fixing them.
The runs below look for the cause of those pins and make the last repairs robust.
They are on the netlist of RTL 9e3f18c at four threads, from layout-53's databases
where a row says so.

Cause
-----

Of the 1,895 pins that the last repairs met in layout-53, 786 were inputs of the scan
enable tree's buffers, with up to 2.47 ns of slew at ss:

::

   scan_enable_tree_1_726/A                0.470    2.474   -2.004 (VIOLATED)
   scan_enable_tree_2_733/X                0.470    2.450   -1.980 (VIOLATED)

Repair leaves nets under case analysis alone, and ``scan_en`` is held at 0 in the
functional constraints, so no stage before the last repairs had buffered the tree's
long wires between levels. The last repairs did, in their first round, and routed
about 1,200 nets again through the crowded lane blocks and strip mouths. The other
pins were on wires that the detailed router sent round those places: 190 two- and
three-pin nets ran over 2.5 times their span, most of them along the centre's north
and south edges between x = 1200 and 1600 um.

The clock pins over 150 ps at the typical corner (100 in the flow's nominal extraction
of layout-53, 54 in layout-62) sat behind two or three leaf drivers at full size, a
``buf_16`` with 26 to 28 sinks or a ``clkbuf_16`` with 20, which the tree's evening
could not grow. A
lower slew aim for the evening did not help (layout-63).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - change
     - route stage
     - last repairs
   * - layout-58
     - layout-53's routes; the router's own routed repair in place of the rounds
     - (layout-53)
     - every round undone, since each lost 0.6 to 1.4 ns of setup; 1,878 pins
       left over the aim. A first try that lifted the test pins' case analysis
       for the whole repair timed the test clock's paths and was stopped
   * - layout-59
     - placement with one site of padding on each side of every cell
     - overflow 20,258, +0.013 ns
     - -1.899 ns after round 1; stopped
   * - layout-60
     - routability-driven global placement
     - overflow 12,288, +0.106 ns
     - round 1 left router shorts, and extraction stopped (RCX-0577)
   * - layout-61
     - placement density 0.64
     - overflow 24,879, +0.075 ns
     - -0.579 and -1.454 ns after rounds 1 and 2; stopped
   * - layout-62
     - the nets of paths under 0.4 ns held near their shortest length before
       detailed routing (1,098 nets), and under 0.15 ns in each round
     - +0.014 ns
     - -0.073, -0.788, +0.022, +0.022, -2.094 ns over five rounds, 10 pins left
   * - layout-63
     - layout-53's routes, the held lengths of layout-62 and an evening aim of
       0.15 ns
     - (layout-53)
     - -0.447, +0.066, -0.355, -0.174, -0.100 ns, no pin left; 90 clock pins
       over 150 ps at tt (layout-62: 54)
   * - layout-64
     - the scan enable tree repaired with the test pins' case analysis lifted
       from placement on; the last repairs keep their best round, run up to
       eight rounds and copy slow leaves
     - overflow 18,762, -1.100 ns
     - 556 pins before the rounds; -4.829 ns after round 1 on lane 3's read
       multiplexer, then router shorts stopped extraction
   * - layout-65
     - layout-64 with routability-driven global placement
     - overflow 11,957, +0.119 ns
     - 261 pins before the rounds; kept round 7 of 8 at +0.073 ns, one clock
       net over 0.5 ns and no clock pin over its aim at tt
   * - layout-66
     - layout-64 with antenna diodes counted as no load in the port-buffer rule
     - as layout-64
     - as layout-64, stopped by router shorts in round 2
   * - layout-67
     - ``make signoff`` on commit 0e7eee5, the configuration of layout-65 with
       the split of full-size tree cells whose loads break the slew aim
     - overflow 11,957, +0.119 ns
     - kept round 5 of 5 at +0.047 ns, no pin over the aim

The held lengths of layout-62 and layout-63 did not steady the rounds, so they were
not kept. The rounds of layout-65 read:

::

   round 1: electrical misses 69, 59 over the limit, setup -0.299 ns, hold 0.101 ns
   round 2: electrical misses 21, 21 over the limit, setup 0.072 ns, hold 0.115 ns
   round 3: electrical misses 16, 13 over the limit, setup -0.239 ns, hold 0.115 ns
   round 4: electrical misses 7, 7 over the limit, setup 0.073 ns, hold 0.115 ns
   round 7: electrical misses 1, 1 over the limit, setup 0.073 ns, hold 0.115 ns
   kept round 7 of 8: setup 0.073 ns, 1 misses

Its one pin left was the input of a level-6 core tree cell at 0.546 ns, behind a
full-size inverter with two loads. Such a cell is now split like a slow leaf.

Fixes kept
----------

- Placement swells cells where the global routes crowd. The route stage's overflow
  fell from 19,921 to 11,957 tracks.
- From placement on, every repair of slew and load lifts the test pins' case analysis,
  as the last repairs did. The pins before the last repairs fell from 1,895 to 261
  (layout-65).
- The last repairs write the database only for a round that beats the best so far:
  one with no pin over the 0.5 ns limit and hold met, then by setup, then by fewer
  pins over the aim. They run up to eight rounds and stop once no pin is over the aim
  and setup is met.
- The last repairs load the typical corner. A leaf at full size whose register clock
  pins see more than 140 ps there gets a copy on its input net, which takes the far
  half of its sinks, and so does any full-size tree cell whose loads pass the repairs'
  0.47 ns aim.

Not kept, and not measured: the diode rule on its own with these fixes (layout-66
stopped with layout-64), and layout-64's placement with a second draw.

Sign-off of layout-67
---------------------

``make signoff`` in a clean clone of commit 04a4d8b stopped in round 3 of the last
repairs, on a second split of one cell. Commit 0e7eee5 fixed that, and the same clone
ran ``make signoff`` again, which redid the last repairs and every later stage and
reused the earlier ones, whose input checksums were unchanged. Every check passed,
and the verdict failed only on the open-item rows of layout-53:

::

   PASS  drc          3 of 3 items passed
   FAIL  slack        42 of 43 items passed
         fail pending/setup/func/ss_100C_1v60: nothing fails under the pending row ...: remove the row
   slack setup/func/ss_100C_1v60 0.17733 ns (at least 0), u_deinterleaver.fifo_head[1]$_DFFE_PP0P_/Q to u_deinterleaver.memory_cs[9]$_DFF_PP0_/D
   slack hold/func/ff_n40C_1v95 0.10771 ns (at least 0)
   electrical slew/func/ss_100C_1v60 0 pins over; worst antbuf35143/A 0.4837 ns (at most 0.5)
   clocks slew/func/tt_025C_1v80 135.2 ps (at most 150), 0 of 16722 pins over
   SIGNOFF FAIL nadir_demod (not signed off): 26 passed; failed: slack, clocks, electrical

The project's checks passed but the clock check (core_clk 3.569 to 4.234 ns, test_clk
3.766 to 4.431 ns against 3.5 ns). The floorplan check read 54.0% overall. A sign-off
run with the stale rows removed has not been made.
