Release 1.4: mended RTL on a new layout
=======================================

Release 1.4 mends six defects of release 1.3 in the RTL and carries the lost-report
bit, so it is one new layout and not an ECO. The defects and their mends are in the
commit history from 644ca21; the rules that changed are in the specification
(Deskew, Fade bridge, Sizes and margins) and their review in the design review
(rows DR-38 to DR-46).

======  ==================================================================  ==============
defect  mend                                                                 test
======  ==================================================================  ==============
1       overflow level 28, start releases as the reference reaches R,       ``core_reset_access``,
        bridge stop from R to 27 with the status held through the           ``lane_reset``, ``clean``
        catch-up, drain from 20 words on entry to SEARCH
2       second marker one frame later after a full search that follows     ``mid_writes``
        a release
3       a lane's reset flag restarts its marker window's fill               ``lane_reset``
4       the SNR report waits for its frame's header decision               ``check-reports``
5       ``LANE_EN`` holds only the built lanes                              ``check-lanes``
6       ``WEIGHTk`` reads 0 while lane k is inactive                        every run's register checks
======  ==================================================================  ==============

Tests against release 1.3
-------------------------

Each test was run on release 1.3's RTL (644ca21) as well as on release 1.4's, with the
testbench built by Verilator and behavioural models of the kit cells.

- Defect 1: on 1.3 the ``core_reset_access`` run fails first at its release frames,
  which come a frame earlier there. With those expectations set to 1.3's release frame
  and no error limit, its search commands with lane 1 twelve words ahead give::

      frame 24 after the search: ACTIVE 0x0f
      ERROR ... SNR report gives snr3 = 0 for an active lane whose pulse is well above its noise
      ERROR ... SNR report gives snr1 = 0 for an active lane whose pulse is well above its noise
      ERROR ... SNR report for frame 28 with status 0x85, lane 3 active 0 where 1 is expected

  so lanes 1 and 3 ran active out of step and were dropped four frames later. The
  bridge input (lanes 0 and 1 leaving reset 300 to 600 words before the marker that
  ends the bridge, lane 1 twelve words ahead, +100 ppm) did not reach the defect on 1.3
  in the testbench (twelve bridges at one seed, all in step), and a probe bench at
  other phases did not reach it either, so that test is kept but is not evidence of
  the defect. The time-out input (lane 0 dark, the time-out onto a HELD lane above R)
  was reproduced once in 32 trials with a probe bench and is not in the testbench.
- Defect 2: on 1.3 the payload window step releases on the window, and its first
  frame start after the search comes two frames before the expected release.
- Defect 3: on 1.4's RTL with only that mend taken out, ``lane_reset`` reads ``ACTIVE``
  0x0F in the frame after the 100 ps pulse and ``LANE_DROP`` 0x22 after each of the
  three long resets.
- Defect 4: ``check-reports`` on 1.3 finds 0, 11, 0, 1, 3 and 17 reports of 85 with the
  header of the frame before at seeds 1 to 6, and none on 1.4. Seeds 1 and 3 alone
  would not catch it. The main testbench's step for this defect (four built lanes,
  ``LANE_EN`` 0x03) passes on 1.3 as well, because the divider's time on four built
  lanes hides it; it is kept as a check of the report order.
- Defect 5: ``check-lanes`` on 1.3 reads 0x0F after reset on two lanes.
- Defect 6: ``core_reset_access`` on 1.3 reads ``WEIGHT0`` 0x10 after a full search.

Layouts
-------

=========  ===================================  =========================================================
run        change                               result
=========  ===================================  =========================================================
layout-79  release 1.4's RTL (3206336),         route -0.277 ns, last repairs -0.036 ns (flow); sign-off
           release 1.3's flow                   slack and electrical: setup -0.217 ns at ``core_rst_n`` to
                                                the core reset's test-mode mux (8.217 ns against the pins'
                                                8 ns bound), -0.043 ns at macro 8's read strip; hold
                                                +0.102 ns; electrical passed
layout-80  reset re-drivers placed at their     route +0.061 ns, last repairs +0.073 ns (flow); sign-off:
           pin                                  setup +0.135 ns, hold +0.113 ns; one slew over,
                                                0.5035 ns at an antenna buffer's input that the flow had
                                                read under its 0.47 ns aim
=========  ===================================  =========================================================

On layout-79 synthesis had put an inverter pair between ``core_rst_n`` and both the core
reset's test-mode mux and lane 0's reset gate, and placement left the pair beside lane
0, so the core's path ran from the north pin to the west and back east to the
synchronizer at the root of the core's reset tree. The placement stage now moves every
buffer and inverter that only re-drives a reset pin to the pin. On the same run the read
data of macro 8 ran east to x = 1230 um and back to its strip at x = 340 um through ten
buffers; layout-80 did not repeat that route. On layout-80 the only miss was the slew at
an antenna buffer's input, where sign-off's extraction read 0.034 ns more than the
flow's, more than the 0.03 ns that the last repairs' aim left, so the aim is now
0.46 ns.

Layout-81 took the slew aim of 0.46 ns: the last repairs kept round 4 of 4 at setup
+0.081 ns and hold +0.120 ns in the flow's reading, and sign-off read setup +0.167 ns
and hold +0.113 ns with every slew, load and fanout limit met. Its final DEF
(SHA-256 6dd433c2) came out the same from a second clean clone at eight threads. Its
route overflowed 20,336 tracks against layout-78's 10,967 and still closed with no
router violation.

A trial layout of an earlier form of the deskew change (commit 7495474) reached the last
repairs at route -0.076 ns and hold +0.085 ns and was stopped when the form changed.
Synthesis estimates before repair moved between -1.25 and -2.0 ns with each RTL change,
also when the deskew itself did not change, so only layouts judged the change.

Sign-off of layout-81
---------------------

The first ``make signoff`` on layout-81 (fresh clone of commit 63bfa5b) ended SIGNOFF
FAIL on gate simulation alone: its random starts move the testbench's clock phases, and
three checks failed on behaviour that the specification allows. In ``lane_reset`` a lane
reset from the common read of pos 50 to 55 can come after the lane's complete pilot, so
its report carries an SNR figure while its status shows it inactive. In ``clean`` lane
2, held 12.9 words ahead, was left out of a bridge's release when the bridged read
reached the stop a word late, which the case file does not expect; it now leads by 12.1
words (twelve seeds pass), and ``eight_resets`` holds the 12.9-word lead with
``LANE_FLOW`` read after every restart. The gain loop probe took the runs on both sides
of a full search as one. With those mended, the second run (commit 853cbdb, same layout)
ended SIGNOFF PASS (``signoff.rst``).

The project's clock check fails on ``test_clk``: 3.789 ns of insertion at ss against
3.5 ns, at an entry flip-flop of lane 1's elastic buffer that stands 250 um from its
entry clock gate, two tree levels after it (release 1.3: 3.398 ns). It was listed in
``signoff/pending``; the clock ECO below closes it.

Test clock insertion
--------------------

In shift, ``test_clk`` enters every domain at that domain's clock multiplexer. On
layout-81 it reached the multiplexers at 0.81 to 1.29 ns, against 0.35 to 0.66 ns for
the functional clocks: its pin's net runs 0.46 mm up the south gap from the port driver
that the specification assumes (0.30 ns), and the lanes' feeds add one to three cells.
Behind the multiplexers the trees took 1.66 ns (lane 2) to 2.36 ns (core), and they
reach their functional clocks' latest sinks within 0.04 ns (lane 3, 3.459 ns) and
0.12 ns (core, 3.380 ns) of the 3.5 ns limit, so the shift mode ran over it in four
domains: core 3.566 ns, lanes 3.562, 3.789, 3.389 and 3.654 ns. Release 1.3's layout had
met it at 3.398 ns with the same flow; on layout-81 the lane trees of lanes 1 and 3 came
out 0.3 to 0.5 ns deeper and the core tree 0.33 ns deeper, on a route that overflowed
twice as many tracks.

The figures below are the latest sink of each functional clock and the latest
``test_clk`` sink among the registers that each functional clock reaches (core, lanes 0
to 3), at ss with the 5% late derate. Tree-stage figures are the flow's estimates on
layout-81's placement; the others are on extracted routes.

Tree-stage probes, each a tree stage run on layout-81's placement (four threads, eight for
the gate copies and for the read of the two-build row; the unchanged tree stage gave the
same figures at four and eight threads):

==========================================  ==============================  ==============================
change                                      functional (ns)                 ``test_clk`` (ns)
==========================================  ==============================  ==============================
none (layout-81's tree stage)               3.275; 2.569 2.752 2.362 3.247  3.436; 3.418 3.370 3.282 3.363
sink clusters of 64 (48 built)              3.693; 2.414 2.674 2.486 2.814  not read
sink clusters of 24                         3.567; 2.590 2.659 2.476 3.170  not read
clusters at most 300 um across              3.720; 2.587 2.553 2.376 2.932  not read
clusters of 64, core rebuilt at 48          3.397; 2.414 2.674 2.486 2.814  3.577; 3.279 3.275 3.313 3.093
lane trees rebuilt at 64 behind the muxes   3.275; 2.691 2.844 2.419 3.047  3.436; 3.542 3.462 3.339 3.164
each entry clock gate copied per quadrant   3.334; 2.722 2.812 2.640 2.739  3.478; 3.621 3.101 3.556 3.078
  of its registers (384 copies), feeds as
  in the next row
lanes 1 and 3 on the pin's net, lane 2      3.275; 2.569 2.752 2.362 3.247  3.402; 3.458 3.167 3.347 3.418
  from a buffer at lane 3's multiplexer
as the row above, each multiplexer a pair   3.100; 2.414 2.610 2.169 3.025  3.257; 3.322 3.053 3.210 3.233
  of passing NAND gates and a joining one
==========================================  ==============================  ==============================

Two more probes are not in the table: the tree builder's own copies of the clock gates
(127 copies; its own estimate put lane 2's tree 0.4 ns later and lane 3's 0.3 ns
earlier), and trees built net by net behind each gate (lanes 2.9 to 4.1 ns, since the
builder then did not balance the gated branches against the rest). Every change to the
tree stage moved the core tree, whose latest sink sets the core's insertion in both
modes, and no option made all five trees shallower. Three of them were
taken on through routing and the last repairs:

- clusters of 64 with the core rebuilt at 48: route -0.255 ns (flow), functional core
  3.493 ns, ``test_clk`` 3.689 ns in the core; the last repairs held -0.25 to -0.28 ns
  over four rounds and the run was stopped.
- the gate copies with those feeds: route -0.672 ns, ``test_clk`` 3.782 ns at lane 0;
  the last repairs read -0.56 and -0.89 ns and the run was stopped.
- those feeds and the NAND multiplexers (four threads): route +0.519 ns, ``test_clk``
  3.390 to 3.534 ns; the last repairs fell to -1.35 ns in their first round and kept a
  round at -3.19 ns, on a path from ``u_frame_lock.match`` to lane 2's occupancy counter
  through about 25 buffers that the rounds' repairs and routes had strung out.

A new layout therefore moved setup by as much as it gained in insertion. The change that
was kept works on layout-81's repaired database instead, as a stage of its own between
the last repairs and the final stage (``flow/clock_eco.tcl``): only the new cells move,
only their nets are routed again, and the trees behind the multiplexers stay as they
are. Trials of that stage (four threads unless named):

==============================================  ==============================================
change at the multiplexers                      result
==============================================  ==============================================
NAND pair; lanes 1 and 2 on the pin's net       ``test_clk`` 3.589; 3.590 3.543 3.228 3.614: five
(eight threads)                                 buffers on the pin's net slowed the rest
a22oi gate, drive-16 inverters at the           3.408; 3.383 3.302 3.325 3.404; sign-off: 16
buffers' places (drive 8 where two); lane 1     slews over, 0.59 to 0.93 ns at the gates' outputs
on the pin's net (eight threads)                and 0.547 ns on the pin's net, which the reroute
                                                moved from met2 to met4 (0.443 ns in the flow)
mux2i gate, drive-16 inverters, lane 1 on the   3.479; 3.438 3.365 3.495 3.475
pin's net
a22oi gate, drive-16 inverters beside the       3.350; 3.356 3.245 3.304 3.198; gate outputs 0.52
gate; lane 1 on the pin's net                   to 0.58 ns (flow)
as above, lane 1's buffer drive 8               lane 1 3.518
a22oi gate, drive-8 inverters beside the gate   3.273; 3.269 3.478 3.318 3.204; gate outputs 0.33
(drive 4 where two), feeds as built             to 0.36 ns, pin's net 0.376 ns (flow), untouched
==============================================  ==============================================

The last row is the stage as committed (2104b93). At eight threads on layout-81's
repaired database it gave the same figures: ``test_clk`` 2.872 to 3.478 ns (skew
0.605 ns), ``core_clk`` 2.734 to 3.135 ns, the lane clocks 2.164 to 3.135 ns, flow setup
+0.079 ns and hold +0.120 ns; ``check-clocks`` and ``check-floorplan`` (64 of 64) passed,
sign-off's slack, electrical, clocks, structure and crossings groups passed on it
(setup +0.165 ns, hold +0.108 ns), and the equivalence proof of its final netlist
against the RTL ended EQUIVALENT. Lane 1's
``test_clk`` margin is 22 ps: its feed passes the port buffer and two inverters, and a
fourth buffer on the pin's net, which would have saved 0.23 ns, breaks the slew limit
there.

The stage stops on a slew or load over the last repairs' aim of 0.46 ns in either mode.
Run with drive-16 inverters in place of drive 8 on layout-81's database (four threads),
it stopped with 11 such misses, as it should.

Sign-off of layout-82
---------------------

``make signoff`` on commit 9e1d46b, in a clean clone from an empty build folder at
eight threads, rebuilt every stage: the stages up to the last repairs wrote the same
DEFs as layout-81's, the clock ECO stage took 31 s and wrote the same final DEF and
netlist as its trial on layout-81's database (SHA-256 635c945c and 4ee6f520), and the
whole flow from synthesis to the views took 14 minutes 39 seconds. The sign-off ended
SIGNOFF PASS with setup +0.165 ns and hold +0.108 ns, and every check of the project's
own passed, ``check-clocks`` among them (``signoff.rst``). ``signoff run --release`` on the same build, from a
clone inside the project's folder with the recorded figures, ended SIGNOFF PASS (30 groups,
the lock and the record among them). Release 1.4 is tagged ``v1.4`` at commit 9e1d46b.
