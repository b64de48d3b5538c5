Floorplans at 55% utilization
=============================

The specification's 55% utilization on a 2:1 outline puts the die at 5.75 mm2 or less.
Twelve macros with their halos take 3.68 mm2 of it and obstruct met1 to met4, so the
logic and every signal wire must fit in about 1.9 mm2 of west region, bands and
channels. Layout-30 (6.93 mm2) used 3.3 mm2 for them. Three arrangements were built at
the goal from the netlist of RTL df6298f and judged at placement by the global route's
overflow on met1 to met4 with the flow's layer adjustments, against layout-30 at the same
stage. Each was a trial change of the floorplan settings and script, described below,
that did not land; none was taken past placement.

Arrangements
------------

- place-55a. Every gain loop, pilot energy unit and lane marker detector in band 1, lanes
  0 to 3 from the west end, then the combiner, so that no lane data crosses a channel.
  Band 2 holds only the south row's service. Channels of 60 um take cells. The west
  region keeps the elastic buffers, the configuration unit and the deskew control.
- place-55b. Layout-30's arrangement (lanes 0 and 1 and the combiner in band 1, lanes 2
  and 3 in band 2, their outputs up the first channel of 140 um, which stays for wires),
  with the other channels at 60 um taking cells and all fences at 55%. The outline comes
  out at 5.76 mm2, 0.2% over the goal, and was judged there.
- place-55c. As place-55b, with every channel open to cells (136, 60 and 60 um), and the
  fills split by what each region's wiring took in layout-30: the flip-flop regions (lane
  strips, configuration, deskew) at 58% and the gain, pilot and combiner fences at 50%.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - die (um)
     - area (mm2)
     - bands (um)
     - overflow
     - above 100%
     - wire length (m)
     - placed WNS (ns)
   * - layout-30
     - 3567.30 x 1942.08
     - 6.93
     - 348.6 and 263.8
     - 3,714
     - 0.2% of the die
     - 6.20
     - 0.00
   * - place-55a
     - 3442.64 x 1645.60
     - 5.67
     - 258.9 and 57.1
     - 136,956
     - 17.9%
     - 7.92
     - -2.211
   * - place-55b
     - 3525.90 x 1634.72
     - 5.76
     - 207.2 and 97.9
     - 103,053
     - 13.6%
     - 7.27
     - -1.414
   * - place-55c
     - 3492.32 x 1645.60
     - 5.75
     - 207.2 and 108.8
     - 109,546
     - 14.6%
     - 7.44
     - -1.021
   * - place-55d (probe)
     - 3477.14 x 1811.52
     - 6.30
     - 264.3 and 217.6
     - 38,271
     - 4.3%
     - 6.77
     - -0.117

Overflow by layer in place-55a was 77,696 tracks on met1, 16,052 on met2, 37,125 on met3
and 6,083 on met4, with the tightest gcell at 253% of what detailed routing can fill. The
congestion lies along the whole of band 1 in place-55a and over the gain fences of both
bands in place-55b and place-55c, where a fence of 56,000 um2 becomes a strip 100 to
200 um high and up to 1.5 mm long. place-55d, layout-30's arrangement with the bands held
to 264 and 218 um by their wire counts, still overflowed by 38,271 tracks over the gain
fences.

Cause
-----

The outline is bound three ways at once. The aspect limit of 2.2 keeps the bands at
about 290 um together, since the macro field is 1.33 mm high and 2.9 mm wide. The area
goal then leaves the west region at most about 600 um wide, which the four lane strips
fill at 53%. The gain loops, pilot energy and combiner, about 0.34 mm2 of cells with
their multipliers, must therefore lie along bands about 150 um high, and their own
wiring alone needs more horizontal track than such a band has on met1 and met3. Moving
them into one band (place-55a) lengthened the wires by a quarter. Filling the flip-flop
regions harder to give the multipliers room (place-55c) did not change the outcome.

Outcome
-------

All three arrangements missed by more than an order of magnitude of overflow, so
layout-30's floorplan was kept at first and the die goal stood open. The cause named
above, bands that the macro field leaves too thin, is removed by a fourth arrangement
with the macros along both long edges and every cell in one centre between them. It
meets the goal and is the layout's floorplan from layout-41 on (``edge_rows.rst``).
