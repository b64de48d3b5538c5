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
evened on extracted wires (``repair_clock_tree -max_slew 0.4 -max_skew 0.3 -rounds 3``,
which took core_clk's derated skew from 649 to 498 ps in layout-18; its second round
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
