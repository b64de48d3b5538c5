Distributed read select
=======================

The RTL of 720ce1d replaces the deinterleaver's 12-to-1 select of 32-bit read words
with a select distributed along each macro row: each read strip forwards its word
when its branch is selected, or zero, and the strips are ORed from west to east, the
rows at the east end. The twelve read words no longer run the length of the bands.
The fixed latency stays at 15 core cycles.

The global route of the placed design, with the flow's layer adjustments, compared on
the same floorplan (layout-30 on RTL df6298f, layout-37 on RTL 720ce1d):

.. list-table::
   :header-rows: 1

   * - overflow at placement (tracks)
     - layout-30
     - layout-37
   * - met1 (horizontal)
     - 1,570
     - 416
   * - met2 (vertical)
     - 499
     - 1,489
   * - met3 (horizontal)
     - 1,599
     - 436
   * - met4 (vertical)
     - 46
     - 130
   * - total
     - 3,714
     - 2,471
   * - total after the repairs that follow the clock tree
     - 2,805
     - 3,378

The horizontal overflow in the bands fell by three quarters, and the total at
placement by a third, while the vertical overflow rose in the first channel, which
now also holds the core clock root and its trunk. After the repairs the total is 20%
higher than layout-30's. Detailed routing closed with no violation in both layouts.
Layout-37 changes the clock root and the RTL together, so the vertical rise is not
assigned to either alone. The cut was not large enough to lower the bands to the
heights that the 55% outline needs (runs/floorplan_55.rst).
