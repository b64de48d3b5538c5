Layout
======

The layout runs that took the design from placement to GDS. Each run used eight
threads. Figures marked sign-off come from ``signoff run --only slack,electrical`` on
that run's final layout.

Bands sized by their wires (layout-1 to layout-3)
-------------------------------------------------

The congestion map of place-4 was almost all horizontal, over the gain logic, the
combiner and the mouth of the first channel. In a long thin band the horizontal
tracks that the gain loops and combiner use fall with the band's height, not with a
lower fill, and a run with 40% fill in those fences (layout-2, -7.9 ns on RTL then
in change, 7% of the die over capacity) made the fences only longer. Each band's
height is now the larger of what its cells and what its wires need, the wires
counted as the nets that cross the band at 80% of the 2.647 horizontal tracks per
um that met1 and met3 leave. The combiner, which floated across both bands with 694
crossings, has its own fence in band 1, so the main vertical traffic is lanes 2 and
3's corrected slots, weights and pilot sums (about 270 wires), and the first channel
was widened to 140 um for them. met4 carries the vertical wires, and routing over
the macros on met3 and met4 is forbidden.

.. list-table::
   :header-rows: 1

   * - run
     - bands (um)
     - channels (um)
     - overflow
     - peak
   * - place-4
     - 148 and 141
     - 60
     - 99,193 (13%)
     - 247%
   * - layout-1
     - sized for 600 and 470 nets
     - 80
     - 33,906 (3.8%)
     - 361%
   * - layout-3
     - 349 and 264 (780 and 600 nets)
     - 140, 100, 60
     - 12,033 (0.7%)
     - 132%

The outline grew to 3496.0 x 1942.08 um (6.79 mm2 with the halos, within 7 mm2),
and the overall utilization fell to 35% of the placement area. The specification's
55% is held as a ceiling in every region.

Clock trees (layout-4 and layout-5)
-----------------------------------

The tree builder keeps its buffers out of every placement region. With the west
region all fences, the lane trees were built in the first channel, 0.7 mm from
their registers, and lane insertion came to 4.7 to 6.1 ns (layout-4, -2.45 ns).
The regions are now removed at the start of the clock-tree stage, after they have
served placement. layout-5 then met setup (+0.207 ns) and hold (+0.053 ns) at the
tree, with lane insertion near 1.7 ns on the LEF's wire values, which later proved
about 1.2 ns low against extraction.

Router violations (layout-6 to layout-8)
----------------------------------------

layout-6 left 1,713 off-grid and 1,131 antenna markers, and extraction refused 26
shorts where wires ran over the macros. The off-grid markers came from the router
drawing closer upper-layer tracks on a crowded die and from the middle macro row
sitting off the manufacturing grid, because band 2 was not a whole number of rows.
Band 2 is now whole rows and global routing keeps to the tracks. layout-8 routed
with no violation and no antenna fault.

Extraction and the ECO (layout-8 to layout-13)
----------------------------------------------

In this flow extraction does not annotate the timer; only writing and reading the
SPEF does. Every extracted slack that layout-8's flow printed was therefore wrong,
and the first ECO re-routed 49,810 nets on timing without wire parasitics. The ECO
now times on the SPEF of each corner. layout-10 used the platform's layer RC for the
estimates and wide wires on the clock trunks, and its ECO took setup from -0.125 to
-0.032 ns. layout-12 added a buffer at every switching input port and repaired the
test-pin nets, but its hold pass in the shift mode padded the functional input
paths (-0.808 ns at ``cfg_in_valid`` at sign-off), so that pass was removed.
layout-13 clocks each macro from a copy of its read registers' leaf cell at its pin.

layout-13
---------

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - outline
     - 3496.0 x 1942.08 um, 6.79 mm2, aspect 1.80
   * - global route
     - 2,530 tracks over (0.2% of the die), peak 112% at the first channel's mouth
   * - detailed route
     - no violation, no antenna fault
   * - layer use
     - met1 36.8%, met2 37.4%, met3 44.6%, met4 20.3%
   * - sign-off setup
     - +0.221 ns
   * - sign-off hold
     - -0.213 ns in shift mode at ``scan_in[8]``
   * - sign-off electrical
     - 23 clock pins at 0.582 ns slew against 0.5 ns
   * - core_clk insertion and skew
     - 3.715 to 4.227 ns (over 3.5 ns), 0.511 ns
   * - lane clocks
     - 2.22 to 2.75 ns, skew at most 0.372 ns
   * - test_clk
     - 4.689 to 5.575 ns (over 3.5 ns), skew 0.886 ns (over 0.7 ns)
   * - Gray pointers
     - bit delay at most 0.906 ns, skew at most 0.285 ns
   * - floorplan check
     - 77 of 77 on the placed layout; 18 fail on the final layout, where the
       clock-tree and repair buffers take the lane strips to 62 to 64%, cfg to
       60.7%, the output to 64% and the read strips to 61 to 80%

Not run on layout-13 in the flow: scan shift, the four-state check and
equivalence; the whole sign-off ran on it afterwards (``signoff.rst``).
