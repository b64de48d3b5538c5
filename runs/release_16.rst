Release 1.6: reference move at a bridge's stop
==============================================

Release 1.6 mends one defect of release 1.5. A fade bridge that started within about
12 words of its stop reached the stop before the read had gained its head start of 5
words, so a returning lane that led the pacing by 12 words and most of a word of clock
phase stood at 26 or 27 words there. The reference in use was not HELD, so the reference
moved onto that lane in one cycle and the release could come only in the next, in which
the lane could write its 28th word and return to SEARCH. The bridge then ended at the next
marker, and the frame that the lane carried reached the decoder as LLRs of 0. The same
extra cycle followed a move at any stop, also when the bridge started in the cycle of the
read of pos 53. The reference now moves onto the lowest-index held lane that can join in
the cycle in which the stop finds it, and that cycle can be the release (``ref_in`` in
``deskew_ctrl``). The head start, which release 1.5 made by ECO, is in the RTL too. The
rules are in the specification (Fade bridge, Sizes and margins) and the review's rows BL-3
and BL-4 in the design review, where BL-1 is closed.

Release 1.6 is a new layout of that RTL. With the flow's settings of release 1.4 the core
tree came out two levels deeper and ``core_clk`` and ``test_clk`` missed the 3.5 ns
insertion limit (layout-85, layout-88). With 46 sinks a leaf cluster and room beside the
clock multiplexers in the clock ECO every clock meets it, but lane 3's fence held 60.6% of
cells against the floorplan check's bound of 60% (layout-89). A fence stage after the
clock ECO takes the spare repair buffers out of a fence over 58% and repairs those nets
on the extracted wires, which left lane 3's fence at 58.7% on the same placement, trees
and clock ECO (layout-94 to layout-96).

Test against release 1.5
------------------------

The testbench's ``clean`` run (case ``clean``, +100 ppm against the nominal core period of
9.41176 ns, seed 10) goes on after its own checks into the three bridges that release 1.5
ran as the extra bench ``bridge_lead``, and then into a new one. Lanes 1 and 2 are reset,
lane 0 takes the reference back at the next marker, and lane 2 comes back held on the
marker of frame 34, 12.9 words ahead of lane 0's pacing. Lane 0 is reset just after its
write of pos 66 there, so its drop comes with the common read of pos 53 and the bridge
reaches its stop with none of its head start gained, in the cycle in which lane 2 would
have joined. The bridge must end at pos 54 of frame 34 with lane 2 as the reference lane,
and frame 34 must carry LLRs. The bench moves lanes 0 and 2 together before that frame so
that lane 0's write of pos 66 lands 0.65 of a core period ahead of a core edge, where
release 1.5 fails at every phase from 0 to 0.69 of a period. Built by Verilator with
behavioural models of the kit cells, and by the simulator:

==================================  ======================  ======================
RTL                                 seed 10 (the bench's)   seeds 12 to 19
==================================  ======================  ======================
release 1.5 (b8240b8 with patch)    fails at frame 34       fail, all eight
new RTL, same-cycle move taken out  fails at frame 34       fail, all eight
new RTL (baf52f1)                   passes                  pass
==================================  ======================  ======================

On release 1.5 the run ends::

    1399861.792 ns ERROR [clean] edge 148736: read of 0x10 gave 0xe0, expected 0xa4 (mask 0xff)
    1399890.027 ns ERROR [clean] edge 148739: read of 0x11 gave 0x00, expected 0x04 (mask 0xff)
    1400313.556 ns ERROR [clean] edge 148784: no dec_frame_start for frame 34, due at edge 148782

The own check ``check-bridge`` runs the ``clean`` run at seeds 12 to 19 with the
simulator; on release 1.5's RTL it ended ``BRIDGE CHECK FAIL: 8 of 8 runs failed``, each at
frame 34 as above.

With the head start taken out (``BRIDGE_LEAD = 0``) the run fails at its first bridge at
every seed, which the sign-off's fault ``bridge_lead_0`` uses; the new bridge alone does
not catch that fault. In the bridges of the old ``bridge_lead`` run lane 2 was 12.9 words
ahead only at the simulator's seed 12, and 11.9 words ahead at seeds 13 to 19; the run now
moves lane 2's clock while the lane is in reset and checks how far ahead it comes out. Its
release with
``LANE_EN`` at 0x07 from power-on is replaced by a status check after lane 3 is disabled
in the run; releases with lanes disabled are also checked in the ``workload`` run and in
every bridge.

Review
------

A cycle-level harness of the lane receive RTL (elastic buffers, marker detectors, deskew,
frame timing), not committed, swept the ppm, the clock phases, the lanes' leads and the
cycle of the last drop. A lane 12 to 12.99 words ahead released in the first cycle of the
stop with 21 to 27 words in 2,658 of 2,658 runs, where release 1.5's RTL ended 455 of
them a frame late. The first draft moved onto a held lane whose reset reached the core in
that cycle (BL-3, 53 of 200 runs a frame late), and the move now takes only a lane that
can join. The review also found BL-4, which release 1.5 has too and which stays open.

Testbench build time
--------------------

The sign-off command builds the testbench with Verilator, which inlines every task into its
process. With all twelve runs dispatched from the main process it wrote one function of
13.5 MB, which its compiler took about 13 minutes for, once in each of the bench, coverage
and mutant groups. Each run is now a process of its own, and the same build took 48 to 55
seconds. The twelve runs' logs were the same line for line before and after. With the
bench, coverage and mutant groups side by side at five jobs, in a clean clone of 614c0eb:

=============================  =========================  =========================
group                          before (release 1.4 RTL)   after
=============================  =========================  =========================
bench                          1,582 s                    132 s
coverage                       938 s                      133 s
mutants                        1,684 s                    454 s
=============================  =========================  =========================

The runs before shared the machine with a layout run.

``.ci/run`` with an empty home folder in a clean clone, on 15 cores with eight layout
threads and five sign-off jobs, passed in 842 s at commit 1bbade0 (layout-88's flow), and
in 684 s at commit 2c0ba60 and 690 s at commit f7e68c4 (layout-89's). The bench, coverage
and mutant groups passed after 117 to 138, 110 to 133 and 336 to 370 s, and the flow bound
every run. With the fence stage, at commit 2ccd3cd, it passed in 880 s and wrote
layout-96's final DEF: the groups took 154, 155 and 399 s, the last repairs 6.2 minutes and
the fence stage 1.5 minutes. At commit d4591fe (layout-97's flow) it passed in 881 s with
the same final DEF. The same run took 3,375 s on release 1.5 and 1,957 s on
release 1.4, each bound by the mutant group.

Layout-84 and layout-85: the new RTL laid out
---------------------------------------------

Layout-84 (RTL 92a384d) synthesized 59,109 cells. Its route stage's four router calls left
63, 22, 5 and 5 violations, all 5 shorts at the south-west corner of the pair's west macro,
the gcell that every layout since layout-74 has had over capacity (18 tracks, 30 to 31
used), and the extraction stopped on them. Taking the nets of the shorts off and routing
them again, as the last repairs already did, left 3 and then 1. The procedure now also takes
off every net whose global route passes within a gcell of a violation (79 nets), which
closed the route in one attempt. The RTL then changed for BL-3 and the run was stopped.

Layout-85 (RTL baf52f1, 59,134 cells) closed its route in the router's first call with
13,785 tracks of global overflow, and the last repairs ended after six rounds at +0.003 ns
of setup and +0.125 ns of hold in the flow's timing. The clock ECO stopped: lane 2's
multiplexer drove four leaf buffers, and four drive-4 inverters took the gate's output to
0.60 ns of slew against the 0.46 ns aim. A multiplexer with more than two tree buffers now
keeps them behind one drive-8 inverter. The layout then reached GDS, and sign-off's slack
and clocks groups passed (+0.124 ns setup, +0.049 ns hold), but ``check-clocks`` failed::

    clock        sinks      min (ns)      max (ns) skew (ns)  result
    core_clk      8282         3.265         3.677     0.412  FAIL
    test_clk     16838         2.803         3.883     1.080  FAIL

The tree stage built the core tree with 11 levels and 3.29 to 3.34 ns of latency, where
release 1.4's placement had 9 levels and 2.99 to 3.02 ns with the same settings.

Tree depth
----------

The tree stage alone, on layout-85's placement, takes seconds. Its latencies in ns, at the
sink cluster sizes tried:

========  ========  ========  ========  ========  ========  ================
size      core_clk  lane_clk0 lane_clk1 lane_clk2 lane_clk3 slew at a sink
========  ========  ========  ========  ========  ========  ================
40        3.22      2.45      2.57      2.25      2.90      165 ps
44        3.60      2.47      2.59      2.33      2.88      176 ps
46        2.88      2.39      2.59      2.28      3.03      184 ps
48        3.34      2.37      2.59      2.29      2.89      181 ps
50        3.19      2.37      2.58      2.29      2.89      194 ps
52        3.06      2.32      2.53      2.40      2.54      198 ps
54        3.25      2.25      2.54      2.40      2.54      211 ps
58        3.10      2.32      2.52      2.40      2.54      219 ps
62        2.96      2.36      2.52      2.26      2.65      243 ps
========  ========  ========  ========  ========  ========  ================

The latencies jump with the size and follow no trend. Release 1.4's placement gave
2.99 to 3.02 ns for the core at 48. Layout-86 built the trees at each of 44 to 52 in one
session and kept the earliest; trees built again in one session do not repeat a fresh build
(the final build at 46 gave 2.426 ns in the stage's estimate, against 2.118 ns in its first
build), so it was stopped. Layout-87 set 46: the core tree had 9 levels and 2.85 to 2.88 ns,
but lane 3's came out at 2.96 to 3.03 ns and ``test_clk`` reached its latest sink at
3.847 ns before the clock ECO, which then stopped with the core gate's output at 0.521 ns of
slew and setup at -0.016 ns. There the gate's root inverter had found no free site beside
the gate and stood 91 um away. Placing each inverter where the buffer that it replaces
stood, tried on the same database, left the core gate at 0.518 ns and took lane 2's and
lane 3's gates to 0.584 and 0.646 ns, so it was not kept. The flow went back to 48.

Sign-off: run layout-88
-----------------------

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 10"`` ran in a clean clone of commit
6102ec9, with the tree stage back at 48 sinks a cluster, from an empty build folder, in
46.5 minutes. The flow wrote layout-85's final DEF again (SHA-256 6b09164a). The sign-off
ended SIGNOFF PASS with 30 groups, and both faults, the head start taken out and the
move's same cycle taken out, were caught by the ``clean`` run. Every own check passed but
``check-clocks`` (``runs/signoff.rst``):

=========================  =====================  =====================
figure                     release 1.5            layout-88 (1.6)
=========================  =====================  =====================
setup at ss                +0.164 ns              +0.124 ns
hold, all corners          +0.108 ns              +0.049 ns
core_clk insertion         3.135 ns               3.677 ns (limit 3.5)
test_clk insertion         3.478 ns               3.883 ns (limit 3.5)
lane insertion, worst      3.135 ns               3.064 ns
clock-pin slew at tt       137.3 ps               129.7 ps
Gray bit, worst / skew     1.087 / 0.406 ns       0.922 / 0.280 ns
least port setup at ss     0.296 ns               0.187 ns
synthesized cells          58,355                 59,122
power                      236.5 mW               234.8 mW
global route overflow      20,336                 13,785
=========================  =====================  =====================

The control mutant that survived there (``present[3]`` stuck at 0) is caught since commit
1d6926b, whose ``low_snr`` run releases with lane 3 as the reference. ``signoff run
--release`` was not run, since the open item fails it.

Layout-89: trees at 46 sinks a cluster, with room at the clock ECO
------------------------------------------------------------------

On layout-87 the clock ECO's legalization, with every other cell locked, had found no free
site beside the core multiplexer: the root inverter stood 91 um from its gate, and that
wire took the gate's output slew to 0.52 ns. The stage now lets the cells within 15 um of
each multiplexer move as well. On layout-87's database every gate then stood at 0.33 to
0.34 ns, and the latest sinks came at 3.004 ns (``core_clk``), 3.251 ns (``lane_clk3``)
and 3.436 ns (``test_clk``). ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 10"``
ran with that and 46 sinks a cluster in a clean clone of commit fd6ead3 (run layout-89,
42.5 minutes). The sign-off ended SIGNOFF PASS with 30 groups, the mutants at 29 of 30
and 20 of 20, and ``check-clocks`` passed::

    clock        sinks      min (ns)      max (ns) skew (ns)  result
    core_clk      8282         2.713         3.004     0.290  pass
    lane_clk0     2139         2.239         2.449     0.210  pass
    lane_clk1     2139         2.453         2.636     0.183  pass
    lane_clk2     2139         2.152         2.286     0.134  pass
    lane_clk3     2139         3.014         3.251     0.237  pass
    test_clk     16838         3.042         3.436     0.394  pass

``check-floorplan`` failed on one of its 64 items::

    FAIL utilization_lane3: 60.6% of 216683 um2 (lane3)

against the bound of 5 points over 55% in every region. Lane 3's tree came out 0.19 to
0.24 ns later than at 48 sinks a cluster. The fence holds more repair buffers and hold
cells than on layout-88 (Lane 3's fence, below). Its least port setup margin fell to
0.132 ns at ss (``lane3_data[21]``). Every other own check passed.

=========================  =====================  =====================
figure                     layout-88 (48)         layout-89 (46)
=========================  =====================  =====================
setup at ss                +0.124 ns              +0.178 ns
hold, all corners          +0.049 ns              +0.108 ns
core_clk insertion         3.677 ns               3.004 ns
test_clk insertion         3.883 ns               3.436 ns
lane_clk3 insertion        3.064 ns               3.251 ns
lane 3 fence utilization   57.3%                  60.6% (bound 60%)
least port setup at ss     0.187 ns               0.132 ns
cell area                  1.017 mm2              1.042 mm2
global route overflow      13,785                 19,894
=========================  =====================  =====================

Layout-90 (trees at 52 sinks a cluster, where the tree stage alone gave the core tree 3.00
to 3.06 ns and lane 3's 2.42 to 2.54 ns) reached the route stage at -0.594 ns of setup, and
the first round of the last repairs routed 1,380 nets again and still had 54 violations
after three router calls, so it was stopped.

Lane 3's fence
--------------

The floorplan check counts each cell where its centre stands, in the fences of the
floorplan, which the flow drops after placement. Read that way on the final databases
(cell area in um2; repair buffers are the cells named ``rebuffer*`` and ``load_slew*``,
hold cells ``hold*``):

=========================  ==============  ==============  ==============  ==============
figure                     layout-88,      layout-89,      layout-89,      layout-94,
                           lane 3          lane 3          lane 2          lane 3
=========================  ==============  ==============  ==============  ==============
repair buffers             13,546          17,431          9,240           13,305
hold cells                 2,024           3,207           2,794           3,234
clock tree cells           8,464           8,750           5,588           8,750
all cells                  124,223         131,261         120,721         127,127
share of the fence         57.3%           60.6%           55.5%           58.7%
=========================  ==============  ==============  ==============  ==============

The placement is the same in layouts 88 and 89. The repair buffers, not the hold cells,
made most of the difference: 4,300 um2 more of the slew repair's buffers (1,046 against
704), against 1,180 um2 more hold cells and 2,000 um2 more in lane 3's own cells, sized up
by the repairs. Most of layout-89's hold cells in lane 3's fence stand on the scan hops
between the elastic buffer's words (173 of the 439 are driven by a word's flip-flop, 203
by another hold cell). The earlier reading, that the lane's inputs took the extra hold
buffers, does not hold: on layout-89's clock ECO database lane 3's inputs keep 0.73 ns or
more of hold slack at ff (lanes 0 to 2: 0.51 ns or more). On layout-89's extracted wires, 817 of the repair
buffers in lane 3's fence (7,365 um2) stood on paths with 2 ns or more of setup slack and
0.3 ns or more of hold slack.

Tried and not kept:

- Wider fences for the east lanes (tree growth 1.24 for lanes 1 and 3, the others at
  1.17) and for all four lanes (1.21): the outline stays, but the placement is new, and the
  tree stage alone gave the core tree 3.27 to 3.30 ns (11 to 14 levels) and 3.43 to
  3.47 ns at 46 sinks a cluster, and 3.10 to 3.13 ns and 3.29 to 3.31 ns at 48 and 50 on
  the first of them, against 2.85 to 2.88 ns on layout-89's placement. Placements only, not
  laid out.
- Sizing for area alone: ``repair_timing -recover_power 100`` on lane 3's cells, every
  other cell untouchable, on layout-89's clock ECO database, took 1,005 um2 at a setup
  margin of 0.1 ns (worst setup unchanged at +0.022 ns) and 1,032 um2 at a margin of 0
  (+0.004 ns), leaving the fence at 60.1%; not enough. These were estimates in one session,
  not routed.
- Layout-91: the last repairs took every repair cell out of lane 3's fence (1,931 named
  ``rebuffer`` or ``load_slew``) before their first round. The rounds buffered the nets
  again on the extracted wires, but kept setup at -0.072 ns, on a path from lane 2's
  ``occupancy`` register through the read control into lane 3's read register
  ``rd_data[54]``, which ran through slew buffers of the rounds where repair buffers had
  stood; the setup repair took back no step there. The clock ECO then stopped on 11 slew
  and load misses.
- Layout-92: the same with only the buffers on paths that keep 2 ns of setup slack and
  0.3 ns of hold slack (955 cells). The last repairs closed in three rounds at +0.023 ns with
  lane 3's fence at 59.5%, but one net that the rounds had left at 0.460 ns of slew read
  0.574 ns after the clock ECO, whose cells stood 75 um or more from the nearest
  multiplexer, outside the stage's room, so its wire was changed by the clock ECO's routing
  (incremental global route and antenna repair). The clock ECO, which has no repair round,
  stopped.

Kept: the fence stage (``flow/fences.tcl``), after the clock ECO, so that the trees and the
clock ECO are layout-89's. In a fence over 58% it takes out the repair buffers on paths
with 2 ns of setup slack and 0.3 ns of hold slack, routes the nets that they joined, and
repairs slew, load, setup and hold on the extracted wires in rounds, and stops with an
error unless no slew or load miss is left and setup and hold are met. Layout-93, a first
form whose repairs ran in the same round as the removal, ended with lane 3's fence at
58.8% and passed sign-off's slack and electrical groups (``signoff run --only
slack,electrical``: setup +0.177 ns, hold +0.109 ns). Layout-94, the stage as committed
(the joined nets routed and extracted before any repair, the setup repair's inverter pairs
left in), on layout-89's clock ECO database at eight threads: 796 buffers out (21 more
that the removal refused: not a buffer to it, a port feedthrough or constrained), 3,276 slew
and load misses
on the joined nets as routed unbuffered, then three rounds (64, 20 and 0 misses), setup +0.021 ns and hold +0.125 ns in the flow's timing,
lane 3's fence at 58.7%, ``check-floorplan`` 64 of 64, ``check-clocks`` with ``core_clk``
at 3.004 ns, ``lane_clk3`` at 3.245 ns and ``test_clk`` at 3.445 ns, and the gate passed.

Sign-off: layouts 95 and 96
---------------------------

Layout-95: ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 10"`` in a clean clone of
commit 2b27528 inside the project's folder, from an empty build folder, 43.7 minutes. The
flow rebuilt layout-89's clock ECO database (DEF 016e0b47) and layout-94's final DEF
(f2a72679). SIGNOFF PASS with 30 groups (frozen, rebuilt, levels and record not
applicable), both faults caught, setup +0.177 ns, hold +0.107 ns, and every own check
passed (``runs/signoff.rst``).

=========================  =====================  =====================
figure                     layout-89              layout-95
=========================  =====================  =====================
setup at ss                +0.178 ns              +0.177 ns
hold, all corners          +0.108 ns              +0.107 ns
core_clk insertion         3.004 ns               3.004 ns
test_clk insertion         3.436 ns               3.445 ns
lane_clk3 insertion        3.251 ns               3.245 ns
lane 3 fence utilization   60.6% (bound 60%)      58.7%
overall utilization        55.4%                  55.2%
least port setup at ss     0.132 ns               0.125 ns
worst slew at ss           0.481 ns               0.481 ns
cell area                  1.042 mm2              1.038 mm2
power                      239.1 mW               238.6 mW
=========================  =====================  =====================

``signoff run --release`` then started on that build, and was stopped during its DRC group: a
make call for the Gray and eight-reset records in the same clone, at four threads, counted
the thread count as a changed input of every stage and laid the layout out again under
the running check. Layout-96 repeated ``make signoff`` in a new clean clone, of commit
29dfb81, which changes only records and the open items against 2b27528.

Layout-96: ``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 10"`` in a clean clone of
commit 29dfb81, from an empty build folder, 46.6 minutes: the same final DEF (f2a72679),
SIGNOFF PASS with 30 groups, the same 17 recorded figures, and every own check passed with
layout-95's figures. ``signoff run --release`` on the same build
and clone ended SIGNOFF PASS with 31 groups, the record group comparing the 19 recorded
figures, in 30.2 minutes; the bench noted 43 s for the twelve runs there. Release 1.6 is
commit 29dfb81, tagged ``v1.6``.

Layout-97: the procedures that the last repairs, the clock ECO and the fence stage share
(snapshot, legalization of the changed cells, their nets, routing them again, extraction,
electrical misses) moved into ``flow/eco_rules.tcl``, in place of a copy in each stage. On
layout-96's route stage at eight threads the three stages and the final stage wrote the
same databases again: last repairs DEF 1753a204, clock ECO DEF 016e0b47, the same fence
stage DEF and final DEF f2a72679. The fence stage now counts its electrical misses by pin,
as the last repairs do: 3,217 pins after the buffers went, where layout-96 counted 3,276
report lines.

