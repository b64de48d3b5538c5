Clock trees, shift hold and region fill
========================================

Runs on the flow after layout-13, each from the floorplan with the netlist of
df6298f. Detailed routing left no violation and no antenna fault in every run.
Clock figures come from ``check-clocks`` on the final DEF and its slow-corner SPEF.

.. list-table::
   :header-rows: 1

   * - figure
     - layout-13
     - layout-14
     - layout-15
   * - setup / hold after routing (ns)
     - +0.221 / met (sign-off)
     - +0.161 / +0.081
     - +0.144 / +0.076, +0.110 / +0.085 at sign-off
   * - core_clk insertion, skew (ns)
     - 3.715 to 4.227, 0.511
     - 3.088 to 3.823, 0.735
     - 3.022 to 3.762, 0.739
   * - test_clk insertion, skew (ns)
     - 4.689 to 5.575, 0.886
     - 4.102 to 5.248, 1.147
     - 4.323 to 5.575, 1.253
   * - shift hold at the scan inputs, ff (ns)
     - -0.213
     - not repaired
     - +0.218 worst (scan_in[9]), 10 delay cells
   * - floorplan check failures on the final layout
     - 18
     - 6 (read strips)
     - 4 (read strips, 60.4 to 67.5%)

Core clock. The per-sink paths showed ten stages after the clock mux, each 0.25 to
0.45 ns, on a trunk that wandered across the middle of the die, and the tree's own
repair spent skew on setup, which pushed the late end out by about 0.3 ns. The tree
is now built with no skew on purpose (``clock_skew_aim 0``). Two hand-built trunks
were slower (3.86 and 3.9 to 4.0 ns at placement estimate): at ss a clkbuf_16 stage
covers about 0.5 ns a millimetre, and the farthest register is about 4 mm of
wiring from the core_clk pin, so the tree is near its floor at this corner and
insertion stays over 3.5 ns. test_clk adds the 1.5 mm from its pin to the core
clock mux on top of that. Each macro's clock copy now sits at its pin, driven by a
drive-4 copy of the leaf's parent beside that parent.

Shift hold. The functional constraints' case analysis of 0 on ``scan_in*`` stayed
in force after the shift constraints were read over them, so no hold pass ever saw
the scan-input paths. The ECO now reads the shift constraints with that case
analysis lifted and puts a delay cell ahead of each chain head's scan input while
its slack is under 0.3 ns, leaving the functional paths alone.

Region fill. Each region's demand is multiplied by a tree growth taken from what
the routed layouts held against the netlist (1.17 for the lane strips). Lane strips
now end at 54.2 to 55.1%, cfg at 54.3% and the output at 53.8%; four read strips
three rows tall still go over 60% with late repair buffers.

Sign-off's ``--only slack,electrical`` on layout-15 exposed the scan-enable tree:
2,510 pins over the 0.5 ns slew limit, worst 2.776 ns, where one drive-8 buffer of
the second level drives 24 first-level buffers spread over the die. Its nets had
been held from repair, and before they were renamed (be8586f) they carried no
parasitics, so the fault had not shown. 605 core leaf-buffer inputs under 25 parent
nets were also over 0.5 ns (worst 0.64 ns). Not shown yet is whether the new
floorplan or the tree without skew on purpose caused the rise from 23 pins.
Global routing still overflowed 1,587 tracks (112% at the first channel's mouth)
while detailed routing closed.

layout-16
---------

The scan-enable tree's nets were opened to repair, with only its buffers held. On
the final layout sign-off's ``--only slack,electrical,parasitics`` gave:

.. code-block:: text

   FAIL  electrical   15 of 19 items passed
         fail slew/func/ss_100C_1v60: 698 pins over; worst
           u_combine.g_lane[1].u_pilot.noise_energy[16]$_DFFE_PP0P_/SCE 1.013 ns (at most 0.5)
         fail slew/func/tt_025C_1v80: 3 pins over; worst ... 0.5876 ns (at most 0.5)
   PASS  parasitics   3 of 3 items passed
   PASS  slack        42 of 42 items passed

The renamed nets now all carry parasitics, and every slack passes at every corner in
both modes, the shift hold included. The slew misses fell from 2,510 pins at
2.776 ns to 698 at 1.013 ns, still on scan-enable leaves, because the repair's wire
estimate reads them well under the extracted slew. The flow's own timing read
setup +0.005 ns and hold +0.089 ns, core_clk 3.024 to 3.780 ns with 0.756 ns of skew
(over 3.5 ns and 0.7 ns), the lane clocks 2.247 to 2.708 ns with at most 0.316 ns
of skew, and the floorplan check failed the same four read strips (60.4 to 65.6%).

layout-17 (dropped)
-------------------

To close the slew misses the ECO's design repair was given margins of 40% on slew
and 20% on load. It buffered far more nets, and the flow's own timing then read
setup at -2.229 ns at the slow corner (hold +0.089 ns, router clean). The margins
were taken out again, so the flow stands as in layout-16.

CI on the landed flow
---------------------

``make ci`` at commit 4d02fb7 rebuilt layout-16 from the floorplan and reproduced it
(the gate read setup +0.005 ns and hold +0.089 ns, ``GATE PASS``). The early
sign-off on the placed DEF passed lock, constrained, exceptions, sdc and placement,
the floorplan check passed 77 of 77 on the placed design, and the equivalence proof
of the final netlist against the RTL ended ``EQUIVALENT``.
