Repair on the routed layout, tree rules and read strips
=======================================================

Runs after layout-16, each with the netlist of df6298f. They decided how the last
slew and load misses are repaired on the routed database, whether wide-wire rules on
the clock trees pay, and whether the read strips may grow. Clock figures come from
``check-clocks`` on the final DEF and its slow-corner SPEF; "misses" are the pins over
the slew or load limit that the ECO stage counts with the test pins' case analysis
lifted, at the start of each round.

.. list-table::
   :header-rows: 1

   * - figure
     - layout-18
     - layout-19
     - layout-20
     - layout-21
     - layout-22
   * - start
     - layout-16's routed database
     - layout-16's placement, wide rules on the whole tree
     - layout-19's routing
     - read strips grown to three rows
     - flow of fb95232 from the netlist
   * - misses by round
     - 1,774, 47, 10, 2
     - 1,801, 76, 5, 2
     - as layout-19, 0 at round 4
     - 8 left on macro clock nets
     - 3,277 nets rerouted, 70, 2, 4, 0
   * - setup / hold after the ECO (ns)
     - +0.003 / +0.095
     - +0.039 / +0.095
     - +0.009 / +0.096
     - +0.173 / +0.107
     - +0.015 / +0.108
   * - global route overflow (tracks)
     - layout-16's
     - 4,401
     - 4,401
     - 3,945
     - 4,090
   * - core_clk insertion, skew (ns)
     - 3.079 to 3.662, 0.582
     - 3.020 to 3.549, 0.529
     - 3.049 to 3.558, 0.509
     - 3.430 to 3.809, 0.379
     - 3.005 to 3.552, 0.547
   * - test_clk insertion, skew (ns)
     - 4.398 to 5.570, 1.173
     - 4.283 to 5.572
     - 4.313 to 5.554
     - 4.301 to 5.685
     - 4.313 to 5.593, 1.280

Routed repair. Until layout-16 the last repair ran on placement estimates, and
sign-off then read 698 scan-enable leaf pins over the slew limit on the extracted
wires. The ECO stage now works on the routed database in rounds: the trees are first
evened on extracted wires (a slew aim of 0.4 ns, a skew limit of 0.3 ns and three
rounds, which took core_clk's derated skew from 649 to 498 ps in layout-18; its second round
made things worse and was undone), then each round repairs slew and load with the
test pins' case analysis lifted, then setup and hold, reroutes the changed nets
incrementally and extracts again, until no miss is left or ``eco_rounds`` (5) are
spent. In layout-18 two misses stayed after four rounds: a repair buffer at the
mouth of the first channel (x 1150 to 1234 um, y 1134 um) whose net the router
detoured to 0.213 pF, with a 1.69 ns slew.

Wide-wire rules. With the rules on every tree level above the leaves (layout-19),
slack at global route went from -0.175 to -0.033 ns and core_clk insertion came
down by about 0.1 ns at the late end. A tighter evening aim of 0.15 ns (layout-20)
changed skew by 20 ps and gave nothing else. The flow keeps the full rules.

Read strips. Growing the read strips' demand by 1.6 (layout-21) gave strips three
rows tall and brought all 77 floorplan figures under their limits on the final
layout (38.9 to 55.6%). But the tree grew a level: the tree builder's estimate of
core_clk insertion rose from 3.19 to 3.22 ns to 3.34 to 3.38 ns, the routed tree
ended at 3.81 ns, and eight macro clock feed nets kept slews of 0.52 to 0.56 ns that
the repair rounds do not touch. The flow keeps the two-row strips, and the four
read strips stay over 55% on the final layout (60.6 to 67.2% in layout-22).

Tree builder options. Estimates of core_clk insertion at layout-16's placement:
the default 3.187 to 3.217 ns at depth 12 (655 leaves); ``-max_slew 0.3`` 3.329 to
3.364 (depth 10); 0.4, 3.497 to 3.543 (depth 9); 0.3 with 600 um between buffers,
3.573 to 3.607 (depth 14). At layout-21's placement the default gave 3.342 to 3.383;
sink clusters of 12, 16 and 24 gave 3.479 to 3.552, 3.324 to 3.356 and 3.545 to
3.642; clusters of 12 within 60 um, 3.573 to 3.647; no inverters, the same as the
default; ``-max_slew 0.2``, 3.586 to 3.626. The default stays. Per stage, the
core_clk port, its buffer and the clock mux take 0.70 ns, the root buffer 0.36 ns,
eight inverter levels about 0.2 ns each and the leaf about 0.44 ns. test_clk enters
at the south edge (x 2071 um) while the lane clock muxes stand at the west edge and
the core clock mux at (2068, 1490) um, so its insertion cannot fall much below 4 ns
in this floorplan.

Layout-22 is the flow of commit fb95232 on eight threads: router DRC 0, the CI gate
passes, core_clk skew passes (0.547 ns against 0.7) while its insertion misses
3.5 ns by 52 ps, lane skew is at most 0.281 ns with insertion 2.260 to 2.723 ns,
and four read strips stay over 55%. The outline is 3567.3 x 1942.1 um (6.93 mm2,
1.84:1).

Clock slews at sign-off (layouts 23 to 26)
------------------------------------------

The whole sign-off on layout-22 (``runs/signoff.rst``) failed two items that the flow's
own figures had passed. ``clocks``: 51 of 16,677 clock pins over the 150 ps slew limit
at the typical corner (worst 168 ps). The tree as built had met it (124 ps worst at
the route stage, in the flow's extraction); the evening on the routed wires, with its
slew aim of 0.4 ns, let leaves reach 0.29 ns at the slow corner and 0.19 ns at the
typical one. ``electrical``: 17 pins over 0.5 ns at ss, the worst the clock copy of
macro 11 (0.590 ns; the flow read 0.445 ns) and 15 signal pins within 11 ps of the
limit. Sign-off's extraction reads those nets slower than the flow's, and repair
leaves clock nets alone.

.. list-table::
   :header-rows: 1

   * - figure
     - layout-23
     - layout-24
     - layout-25
     - layout-26
   * - change
     - evening aim 0.2 ns; last repairs to 0.47 ns
     - as layout-23, every macro clock feed at drive 8
     - as layout-23, macro clock feeds over 0.35 ns grow a size in the ECO
     - as layout-25, every tree cell whose loads read over 0.35 ns
   * - setup / hold, flow (ns)
     - +0.006 / +0.108
     - +0.006 / +0.098
     - +0.001 / +0.108
     - +0.009 / +0.108
   * - core_clk insertion, skew (ns)
     - 3.041 to 3.532, 0.491
     - 2.957 to 3.589, 0.632
     - 3.056 to 3.545, 0.489
     - 3.079 to 3.522, 0.442
   * - clock-pin slew at tt, flow's extraction
     - 136 ps worst
     - 132 ps worst
     - not read
     - not read
   * - macro clock copies, slew at ss (flow)
     - up to 0.465 ns
     - up to 0.290 ns
     - up to 0.271 ns
     - not read
   * - sign-off ``--only slack,electrical,clocks``
     - not run
     - not run
     - slack and clocks pass (setup +0.131, hold +0.104); one pin over, ``clkbuf_leaf_509__0683_/A`` 0.503 ns (flow 0.458)
     - all pass (setup +0.137, hold +0.104)

Layout-24 was run on six threads and layout-23 to 26 otherwise on eight. Making every
macro feed drive 8 (layout-24) sped the macros' clocks and slowed the leaves that share
their parents, so core_clk skew rose to 0.632 ns and its late end to 3.589 ns; the flow
instead grows only the tree cells whose wires read slow. In layout-25 the last miss was
a drive-8 inverter at (3001, 1157) um with a leaf 700 um away at (3207, 458) um; layout-26
grew it and two neighbours to drive 16 as well. Upsizing the 60 latest core leaves from
drive 8 to 16 was also tried, as a what-if on layout-22's extracted wires without
routing: the late end moved from 3.552 to 3.595 ns, as the parents' load grew, so it
was not taken.

The core_clk insertion stays over 3.5 ns by 22 ps in layout-26. The figure is the late
arrival at the slow corner with the constraints' 5% late derate, as ``check-clocks``
judges it. Its trace in layout-22: the port's buffer and the 430 um to the clock mux
take 0.33 ns, the mux 0.37 ns, the root buffer 0.37 ns, and the tree below it wanders
(from the root at x 2082 um west to x 774 um, back east to x 1213 um and south) over
about 3.2 mm of wire for a sink 2.2 mm from the root. test_clk's latest sinks (5.59 ns)
are lane 0's registers behind its entry clock gates, reached over 3.1 ns of tree from
the test_clk pin at the south edge to the lane clock mux at the west edge.
