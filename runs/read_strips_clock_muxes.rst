Read strips and clock multiplexers
==================================

Runs after layout-26, each with the netlist of df6298f except layout-27. They decided
how the read strips stay within the 55% ceiling on the final layout, and how much the
clock multiplexers' drive takes off the insertion delay. Clock figures come from
``check-clocks`` on the final DEF and its slow-corner SPEF, strip figures from the
floorplan check on the final DEF. Every run is on eight threads, and the router left no
violation in any of them.

.. list-table::
   :header-rows: 1

   * - figure
     - layout-27
     - layout-28
     - layout-29
     - layout-30
     - layout-31
   * - change
     - clock mux wrapper at drive 8, from synthesis
     - layout-26's routed database, muxes grown to drive 8 in the ECO stage
     - read strip fences kept through the tree, muxes as layout-28
     - read strip fences back after the tree, muxes as layout-28
     - layout-30's routed database, 23 tree nets split
   * - setup / hold, flow (ns)
     - +0.005 / +0.099
     - +0.012 / +0.108
     - +0.018 / +0.080
     - +0.004 / +0.090
     - +0.002 / +0.090
   * - core_clk insertion, skew (ns)
     - 3.076 to 3.670, 0.594
     - 3.036 to 3.479, 0.443
     - 3.289 to 3.843, 0.553
     - 2.957 to 3.526, 0.569
     - 2.912 to 3.556, 0.644
   * - lane clocks, latest (ns)
     - 2.610
     - 2.622
     - 2.853
     - 2.608
     - 2.605
   * - test_clk insertion (ns)
     - 4.883 to 6.405
     - 4.348 to 5.646
     - 4.576 to 5.897
     - 3.977 to 5.129
     - 3.979 to 5.130
   * - read strips, final layout
     - not read
     - as layout-26
     - 43.4 to 51.4%
     - 42.6 to 49.9%
     - not read

Clock multiplexers. In layout-26 the core clock's latest sink is reached through the port
buffer (0.34 ns), the drive-4 clock mux (0.37 ns rising, 0.58 ns falling) and the root
buffer (0.34 ns) before ten tree levels. Swapping the mux's cell on layout-26's routed and
extracted trees, without routing again, read the late end at 3.582 ns for drive 2,
3.522 ns for drive 4 and 3.468 ns for drive 8. Made in the wrapper (layout-27), the change
went through synthesis and placement, and the tree built on the shifted placement ended
0.15 ns later, with a parent driving 0.42 pF at its leaves; three slew misses were left
after the fifth ECO round. The RTL was left as it was. Made in the ECO stage on the routed
database (layout-28), the same swap took the late end to 3.479 ns, and the final netlist
was proved equal to the RTL. The flow keeps it there.

Read strips. In layout-26 the four strips that missed held 45% of their area after
placement, 55 to 61% after the tree stage and 61 to 68% after routing, from slew repair buffers (the
``load_slew`` cells) and hold and tree cells that the legalizer put into them once the
fences were gone. Keeping the strips' fences through the whole tree stage (layout-29) kept
every strip under the ceiling, but the core tree ended 0.32 ns later. The tree builder
keeps its buffers and guides out of regions, which is the likely cause; its paths in that
run were not traced. In layout-30 the fences are lifted only while the trees are built
and come back before the first repair, so the legalizer places new cells beside the strips
and moves the trees' leaf cells out of them. The strips then end at 42.6 to 49.9%, and the
global route's overflow after repair fell from 4,090 to 2,805 tracks. The fences end in
the final stage, before fill.

The floorplan check on layout-30's final DEF first failed its scan-enable tree, at a fanout
of 25, where repair had put an antenna diode on a net of 24 flops. The check now leaves
diodes out of the fanout. It still fails when its bound is set to 23.

Split tree nets (dropped). The late end of layout-30 runs through two nets of the core tree
that drive 0.33 pF each at drive 16, and the 23 parents of leaf buffers carry 19 to 28
leaves at slews of 0.30 to 0.36 ns. In layout-31 the ECO stage gave each tree net at drive
16 whose loads saw over 0.3 ns a copy of its driver for the far half of its loads. The late
end moved to another branch, through a level-6 cell that took 0.33 ns for 0.25 pF, and
ended at 3.556 ns with more skew. Which copies loaded that branch was not traced. It was not taken.

The core clock's insertion stays over 3.5 ns by 26 ps in layout-30. test_clk's latest sink
(5.129 ns) is a register of lane 0's elastic buffer. Its trace on the final layout, on the
falling edge (5.109 ns): the port buffer and the test tree take 1.55 ns to a leaf buffer,
three repair buffers in series (``load_slew563`` to ``load_slew565``) 1.02 ns more to lane
0's clock mux, the mux 0.72 ns, and lane 0's tree behind its entry clock gate 1.82 ns. The
functional constraints do not define test_clk, so the repairs after the tree treat its
nets as signals. That chain is not yet mended.
