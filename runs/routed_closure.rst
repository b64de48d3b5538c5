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
3.766 to 4.431 ns against 3.5 ns). The floorplan check read 54.0% overall.

Layout-68, ``make signoff`` in a clean clone of commit 7192492 with the stale rows
removed, rebuilt every stage at eight threads. Its last repairs read round for round as
layout-67's and kept round 5 of 5 at +0.047 ns, and the sign-off repeated layout-67's
figures: **SIGNOFF PASS** (29 passed; not applicable: frozen, rebuilt, levels, faults,
record), setup +0.177 ns, hold +0.108 ns. The project's checks passed but the clock
check, as on layout-67.

Clock insertion on the edge-row floorplan
-----------------------------------------

The project's clock check read ``core_clk`` at 3.569 to 4.234 ns and ``test_clk`` at
3.766 to 4.431 ns on layout-67, against 3.5 ns, late-derated at ss on the slow
extraction. A trace of the latest sink of each, arrival at each stage's output
(rising edge at the sink; ``make clock-trace`` on the final DEF and its slow SPEF of
each run; layout-69's last repairs, traced on their own DEF, read the same as
layout-70's):

.. list-table::
   :header-rows: 1

   * - stage
     - layout-67, ``core_clk``
     - layout-70, ``core_clk``
     - layout-70, ``test_clk``
   * - port buffer
     - 0.524 (drive 2, added by the last repairs)
     - none
     - 0.673 (tree root size, 449 um north of the south pin)
   * - root buffer before the multiplexer
     - 0.855
     - 0.626
     - 1.053
   * - core clock multiplexer (drive 8)
     - 1.254
     - 1.026
     - 1.451
   * - tree root buffer
     - 1.668
     - 1.440
     - 1.864
   * - tree levels 2 to 7
     - 1.916, 2.136, 2.469, 2.920, 3.414, 4.008
     - 1.688, 1.908, 2.241, 2.681, 3.202, 3.749
     - as ``core_clk`` plus 0.425
   * - leaf, then the register's clock pin
     - 4.222, 4.234
     - 3.978, 3.988
     - 4.413 at the pin

On layout-67 the latest ``core_clk`` sink took 0.32 ns in a drive-2 port buffer that the
last repairs had put ahead of the root buffer at the pin: their rule gives every input a
buffer of its own unless only buffers load it, and the antenna diode that the router's
repair hung on the pin's net counted as a load. Commit 4ce97db counts diodes as no load
in that rule (it had been tried before only together with other changes, layout-56, and
alone before the present last repairs, layout-57, whose clock figures were not read).

Layout-69 ran the last repairs of 4ce97db on layout-67's routed database at four threads.
They kept round 7 of 7 at +0.019 ns with no pin over the aim, and ``core_clk`` fell to
3.339 to 3.988 ns. ``test_clk`` moved only from 4.431 to 4.413 ns, since its port buffer
is the test tree's root and stays. Layout-70, ``make signoff`` in a clean clone of
4ce97db at eight threads, repeated the last repairs round for round (round 7 of 7,
+0.019 ns) and ended **SIGNOFF PASS** (29 passed; not applicable: frozen, rebuilt,
levels, faults, record): setup +0.151 ns at ss, hold +0.105 ns, slew at most 0.496 ns,
clock pins at most 135.2 ps at tt, DRC, LVS, antennas, IR 0.044% and the die goal. The
project's checks passed but the clock check:

::

   clock        sinks      min (ns)      max (ns) skew (ns)  result
   core_clk      8190         3.339         3.988     0.649  FAIL
   lane_clk0     2139         2.355         2.630     0.276  pass
   lane_clk1     2139         2.535         2.758     0.223  pass
   lane_clk2     2139         2.201         2.493     0.292  pass
   lane_clk3     2139         2.563         2.882     0.319  pass
   test_clk     16746         3.764         4.413     0.649  FAIL

Cause of what was left on layout-70. The core tree behind the multiplexer takes 2.96 ns to its latest
sink, which lies 0.33 mm from the multiplexer (a register of lane 3's gain loop at x =
1517 um, y = 460 um). The tree balances every sink to the farthest of the 3.55 mm
centre, so that sink's clock runs from the tree's root buffer 0.54 mm east to level 2,
then through levels 3 to 7 east and back, about 1.9 mm of tree in all, at 0.2 to 0.55 ns
a level. Ahead of the multiplexer ``core_clk`` takes 1.03 ns from its pin and
``test_clk`` 1.45 ns, through the port buffer 449 um north of its pin and the test
tree's root. Meeting 3.5 ns needs a core tree about 0.5 ns shallower for ``core_clk`` and
0.9 ns for ``test_clk``. The tree builder's options on the earlier floorplans
(``runs/clock_trees.rst``, ``runs/clock_plan.rst``) and the leaf clusters of 48 on this
one (layout-50) did not give that; the tree cells below did.

Tree cells (layout-71)
----------------------

The trace above shows drive-8 inverters at the core tree's second and third levels.
Layout-71 ran the tree stage alone on layout-70's placement, at three threads, with the
tree builder's cells changed and all else as in 4ce97db. Latency is the tree builder's
own report (``CTS-0901``) on its placement estimate, late and early sink; setup is the
stage's own after its repair:

.. list-table::
   :header-rows: 1

   * - tree cells
     - core tree (ns)
     - test tree (ns)
     - setup after the stage (ns)
   * - drive 8 and 16, buffers and inverters (layout-70's)
     - 3.359 to 3.427
     - 3.071 to 3.378
     - +0.503
   * - buffers of drive 8 and 16 only
     - 3.958 to 3.991
     - 3.259 to 3.988
     - +0.511
   * - as layout-70's, at most 300 um between tree cells
     - 4.141 to 4.181
     - 3.922 to 4.310
     - +0.479
   * - drive 16 only, buffer and inverter
     - 2.750 to 2.782
     - 2.966 to 3.238
     - +0.538

The full-size cells alone took 0.65 ns off the core tree at this stage, and the flow
now builds every tree from them (commit 92d39f5).

Layout-72, ``make signoff`` in a clean clone of commit 92d39f5 at eight threads, repeated
layout-71's tree stage exactly (core tree 2.750 to 2.782 ns). The route stage overflowed
12,377 tracks where layout-70's had 11,957. The last repairs started at +0.094 ns after
round 1 (layout-70: -0.299 ns) and kept round 7 of 7 at +0.085 ns with no pin over the
aim. The sign-off ended **SIGNOFF PASS**: setup +0.261 ns at ss, hold +0.111 ns, slew at
most 0.473 ns, clock pins at most 133.0 ps at tt. The clock check:

::

   clock        sinks      min (ns)      max (ns) skew (ns)  result
   core_clk      8190         2.691         3.076     0.385  pass
   lane_clk0     2139         2.101         2.354     0.253  pass
   lane_clk1     2139         2.385         2.599     0.214  pass
   lane_clk2     2139         2.154         2.385     0.230  pass
   lane_clk3     2139         2.625         2.846     0.221  pass
   test_clk     16746         3.698         4.086     0.388  FAIL

``core_clk`` now meets 3.5 ns with 0.42 ns to spare. ``test_clk`` does not. Its trace
(``make clock-trace TRACE_CLOCK=test_clk TRACE_MODE=shift``) shows why: the test tree now
balances the five multiplexer inputs, and its root stands at x = 718 um among the lane
multiplexers, 0.7 mm west of the core multiplexer and of the port buffer, so the core
multiplexer's test input arrives at 1.605 ns, where layout-70's unbalanced test tree had
it at 1.056 ns. Behind the multiplexer ``test_clk`` rides the core tree, 0.96 ns after
``core_clk``. Fed straight from the port buffer, as ``core_clk`` is from its root buffer,
the core multiplexer's test input would come about 0.5 ns earlier; that is not yet built
or measured.

Test clock feeds (layouts 73 to 76)
-----------------------------------

This machine was new, so the stages up to placement were built again from commit 3f28275
at eight threads; the tree stage of layout-72 then repeated exactly (core tree 2.750 to
2.782 ns, test tree 2.966 to 3.238 ns in ``CTS-0901``, setup +0.538 ns after the stage).

Layout-73 ran the tree stage alone on that placement with the test clock's distribution
changed, all else as in 3f28275. The figures are the project's clock check and
``scripts/clock_trace.tcl`` on the stage's DEF and its placement estimate (``cts.spef``),
so they read a little apart from the routed ones; slews are the rising transition at
the slow corner.

.. list-table::
   :header-rows: 1

   * - test clock distribution
     - ``test_clk`` (ns)
     - skew (ns)
     - slew at the pin's buffers / lane 0's multiplexer (ns)
   * - one balanced tree from the port buffer (layout-72's)
     - 3.581 to 4.195
     - 0.614
     - 0.315 / 0.113
   * - A: core multiplexer on the port buffer, a buffer for each lane beside it on its output
     - 2.838 to 3.448
     - 0.610
     - 0.319 / 0.447
   * - B: as A, with the four lane buffers on the pin's net
     - 2.944 to 3.362
     - 0.417
     - 0.474 / 0.449
   * - I: as A, with lane 0 (1.64 mm away) on the pin's net and a repeater half way
     - 2.864 to 3.364
     - 0.500
     - 0.354 / 0.242

A fed lane 0's multiplexer last (3.448 ns), over 1.64 mm of wire from a buffer that
the port buffer drives. B took one stage off every lane but loaded the pin's net with
five buffers: that net, driven by the constraints' drive-4 model through 449 um of
wire, rose in 0.474 ns, and lane 0's multiplexer input in 0.449 ns (0.476 and 0.463 ns on
the routes of layout-74), against the 0.5 ns limit. I keeps B's gain for the farthest
lane alone, with a repeater half way along its wire, and leaves both slews well inside
the limit. Its latest sinks are lane 3's, 3.364 ns, whose tree behind the multiplexer
is the deepest, then lanes 2 and 0 at 3.354 and 3.349 ns.

Layout-74 took B (commit 9623003) through the route and the last repairs in the working
checkout. The route overflowed 10,929 tracks and ended with setup -0.119 ns; two lane
feeds, unbuffered over 1.27 and 0.66 mm (lanes 2 and 3), kept side-area antenna faults on met3 after the route stage
(the router's repair may only bridge a net that repair must leave alone), which the
last repairs' first round cleared with jumpers. Round 2's route then left 7 shorts at
the south-west corner of the pair's west macro (x = 2093 to 2097 um, y = 598 to 602 um),
and the stage stopped, since a layout with shorts cannot be extracted.

Layout-75 took I (commit 57c1df6) the same way: the route overflowed 10,935 tracks and
ended at setup +0.114 ns with no antenna fault; the last repairs reached -0.154 ns after
round 1 and +0.082 ns after round 2, and round 3's route left 4 shorts at the same macro
corner. The route stage's own congestion report already puts that corner's gcell first,
capacity 18 against a use of 30 (layout-74) and 31 (layout-75), with nets of each run's
shorts among its users;
which cells crowd it was not traced further. The last
repairs now take the nets of such violations off the routes and route them again, up to
twice, before they give up (commit 0359d9d).

Layout-76 ran those last repairs on layout-75's route in the working checkout, at eight
threads. Rounds 1 and 2 repeated layout-75's; in round 3 the first attempt left the same
4 shorts on 8 nets and the second closed the route. The rounds then kept round 5 of 5 at
+0.059 ns with no pin over the aim. The clock check on the final layout and its slow
extraction:

::

   clock        sinks      min (ns)      max (ns) skew (ns)  result
   core_clk      8190         2.767         3.196     0.429  pass
   lane_clk0     2139         2.246         2.447     0.201  pass
   lane_clk1     2139         2.490         2.652     0.162  pass
   lane_clk2     2139         2.270         2.423     0.153  pass
   lane_clk3     2139         2.747         2.911     0.163  pass
   test_clk     16746         2.881         3.529     0.648  FAIL

``test_clk`` fell from 4.086 to 3.529 ns and stays 29 ps over. The latest sink per lane
(``scripts/clock_trace.tcl`` with a filter on ``u_receive.g_lane[k]``) is 3.429, 3.411,
3.467 and 3.529 ns for lanes 0 to 3, and 3.310 ns in the core. Lane 3 comes last: its
test input passes the port buffer (0.711 ns at its output) and its lane buffer (1.152 ns
at the multiplexer's input), and its tree behind the multiplexer is the deepest (1.972
ns). The routes read slower than the tree stage's estimate, at lane 3 by 0.165 ns. The
rising slews at the pin's buffers and the four lane multiplexers' test inputs are 0.327
ns and 0.242, 0.349, 0.427 and 0.237 ns. The next step is lanes 2 and 3 one stage
shorter: on the pin's net they would load it to about four buffers, so a distribution
that keeps that net's slew well inside 0.5 ns is still to be found.

Layout-77, ``make signoff`` in a clean clone of commit 0359d9d at eight threads, wrote the
same final DEF as layout-76 (the same SHA-256) through the same rounds, with the same
clock check. Its sign-off is in ``signoff.rst``.

Test clock feeds with inverters (layout-78)
-------------------------------------------

On layout-77 lane 3, the nearest lane, came last, and lanes 2 and 0 followed within 0.1
ns. ``scripts/test_feed_probe.tcl`` takes layout-77's tree stage database, rebuilds the
feeds from the pin to the five clock multiplexers, estimates the wires as that stage
does and reads the latest ``test_clk`` sink of each domain at the slow corner with the
shift constraints. Its ``base`` variant, the feeds as built, gives the tree stage's own
figures (3.364 ns at lane 3). All cells are full-size (drive 16) unless named. The
variants ran on the script's code before its checks of the environment and of an unknown
variant were added; ``mix_pin16_inv16`` run again on the committed script gave the same
figures.

.. list-table::
   :header-rows: 1

   * - variant
     - core (ns)
     - lanes 0 / 1 / 2 / 3 (ns)
     - slew at the pin's loads (ns)
   * - ``base``: layout-77's feeds
     - 3.305
     - 3.349 / 3.254 / 3.354 / 3.364
     - 0.354
   * - ``pin3``: as built, lane 3's buffer on the pin's net
     - 3.341
     - 3.398 / 3.282 / 3.389 / 3.072
     - 0.395
   * - ``inv16_16``: a port inverter, an inverter per multiplexer (lane 0 with a half-way buffer)
     - 3.445
     - 3.509 / 3.223 / 3.223 / 3.219
     - 0.454
   * - ``inv8_16``: as ``inv16_16`` with a drive-8 port inverter
     - 3.502
     - 3.576 / 3.281 / 3.281 / 3.277
     - 0.374
   * - ``root16_16``: core on the port buffer, lanes 1 to 3 on inverters behind a root inverter
     - 3.292
     - 3.350 / 3.198 / 3.258 / 3.339
     - 0.355
   * - ``mix_root_inv``: as ``root16_16``, lane 0's half-way repeater an inverter pair (drive 8, 16)
     - 3.292
     - 3.242 / 3.198 / 3.258 / 3.339
     - 0.355
   * - ``mix_pin16_buf``: as ``root16_16``, lane 3's buffer on the pin's net
     - 3.341
     - 3.396 / 3.199 / 3.261 / 3.115
     - 0.395
   * - ``mix_pin8_buf``: as ``mix_pin16_buf``, lane 3's buffer drive 8
     - 3.333
     - 3.386 / 3.191 / 3.254 / 3.202
     - 0.385
   * - ``mix_pin16_inv16``: as ``mix_pin16_buf``, lane 0's half-way repeater an inverter pair
     - 3.341
     - 3.277 / 3.199 / 3.261 / 3.115
     - 0.395

An inverter stage drives a long wire faster than a buffer, whose small first stage is
slow at the slow corner, but its input loads the stage before it five times as much
(38.3 fF against 7.45 fF): a port inverter loaded the pin's net or, at drive 8, was
itself too slow for five wires, and the core multiplexer behind it came one stage
later. Behind a root inverter on the port buffer's output, lanes 1 and 2 gained 0.06 and
0.10 ns and the port buffer kept its load. Lane 3 gained only on the pin's net, one
stage earlier, with a third buffer there (slew 0.395 ns); lane 0 gained 0.12 ns from an
inverter pair in place of its half-way buffer. The routes of layout-77 read later than
this estimate by 0.080, 0.157, 0.113 and 0.165 ns at lanes 0 to 3 and 0.005 ns in the
core, so ``mix_pin16_inv16`` was expected at about 3.37 ns on the routes. Commit 9ad8b79
builds it at the tree stage (``test_feed_near`` 800 um: lane 3 at 664 um takes the pin's
net; lanes 1 and 2 at 1024 and 1275 um the root inverter; lane 0 beyond
``test_feed_reach`` the pin's net and the inverter pair).

Layout-78, ``make signoff`` in a clean clone of commit 218d62d at eight threads, built the
same placement as layout-77 (the same SHA-256 of ``place.odb``), so only the tree stage
and those after it differ. Setup after the tree stage was +0.538 ns, as on layout-77. The
clock check on each stage's DEF and its extraction:

.. list-table::
   :header-rows: 1

   * - stage
     - ``test_clk``, layout-77 (ns)
     - ``test_clk``, layout-78 (ns)
   * - tree stage (placement estimate)
     - 2.864 to 3.364
     - 2.944 to 3.346
   * - route stage (its extraction)
     - 2.921 to 3.686
     - 3.029 to 3.474
   * - final layout (maximum extraction)
     - 2.881 to 3.529
     - 2.985 to 3.398

The route overflowed 10,967 tracks (layout-77: 10,935) and ended at setup +0.125 ns. The
last repairs kept round 7 of 7 at +0.112 ns with no pin over the aim; every round's route
closed on the router's own calls, so the step that routes a round's violations again did
not run. The clock check on the final layout:

::

   clock        sinks      min (ns)      max (ns) skew (ns)  result
   core_clk      8190         2.742         3.050     0.308  pass
   lane_clk0     2139         2.244         2.450     0.206  pass
   lane_clk1     2139         2.509         2.666     0.157  pass
   lane_clk2     2139         2.257         2.392     0.134  pass
   lane_clk3     2139         2.741         2.958     0.217  pass
   test_clk     16746         2.985         3.398     0.412  pass

``test_clk`` meets 3.5 ns with 102 ps to spare. The latest sink per lane
(``scripts/clock_trace.tcl`` with a filter on ``u_receive.g_lane[k]``) is 3.398, 3.388,
3.395 and 3.312 ns for lanes 0 to 3, against 3.429, 3.411, 3.467 and 3.529 ns on
layout-77; the last sink is lane 0's. Lane 3's multiplexer input now arrives at 0.878 ns
(1.152 ns), lane 0's at 1.290 ns (its half-way inverter pair 0.40 ns with the wires), and
the core multiplexer's at 0.830 ns (0.716 ns): the port buffer's input rises later and
slower on a pin's net with three buffers (0.321 ns, against 0.263 ns), and its output
drives the root inverter's larger input.
The rising slews are 0.402 ns at the pin's three buffers (0.327 ns with two), and 0.154,
0.234, 0.303 and 0.261 ns at the lane multiplexers' test inputs. Its sign-off, and the
release run on the same build, are in ``signoff.rst``.

The least port setup margin fell from 0.753 ns (layout-77) to 0.245 ns, on
``cfg_out_ready`` to ``u_cfg.send_bytes[20]`` (``check-views``, flat, ss; sign-off's
worst setup, +0.279 ns, is the same path). The clocks at both ends moved by less than
10 ps. The route stage's repair put an inverter pair (``rebuffer23537``, ``rebuffer23538``)
between the pin and its input buffer, so the pin's net no longer drove buffers alone,
and the last repairs' first round then gave the pin a port buffer of its own
(``port_cfg_out_ready33676``, drive 2), as they do for every such input: 0.45 ns more
ahead of the input buffer than on layout-77. The margin stays positive; no change was
made for it.
