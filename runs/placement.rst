Placement
=========

The first four placements of the full design used the floorplan of the
specification: the west region with the four lane strips, two bands between the
three macro rows, and the channels between macro columns under soft blockages.

place-1
-------

The first placement missed by 6.51 ns (TNS -1408 ns, 552 endpoints), every one of
the 20 worst paths from the deskew control to lane 3's elastic buffer. The read
commands and the buffer heads drive the read multiplexers of four 32-entry FIFOs
from the deskew control, about 700 um from lane 3's strip. The placement stage was
reworked before the next run. It now repairs setup with cell moves off, because
those moves ignore the placement regions, and cells that belong to no unit are given
to the region of most of their neighbours.

place-2 and place-3
-------------------

With repair, the worst slack came to -1.27 ns (lane buffers to the lane marker
detectors and gain loops), and with the next netlist placement met timing at ideal
clocks (worst path +0.34 ns, lane 3's buffer to its marker detector).

place-4
-------

The netlist with the reference-lane pace pointer (commit 9796f37) missed by
1.105 ns (TNS -72.7 ns, 181 endpoints). Every one of the 20 worst paths starts in the
deskew control, the worst from a lane state to a lane's read level through 40 cell
stages, which synthesis alone puts at -1.47 ns. A square deskew region in the middle
of the west region, in place of a thin full-width slice, had taken it from
-2.13 ns. Two ideas were tried and dropped: timing-driven global placement pushed
its buffers out of the regions (-7.1 ns, four times the overflow), and regions of
their own for the band logic gave -0.9 ns with 27% of the die congested.

Global routing found 99,193 tracks over capacity on 49,174 gcell edges, about 13%
of the die, with a peak of 247% where the channel between macro columns 2 and 3
meets band 1. Layer use was met1 71.6%, met2 55.8%, met3 69.4% and met4 32.1%.
Sized at 55% utilization for 0.87 mm2 of cells, the bands came out 148 and 141 um
tall, and 500 to 800 nets run along each band where it offers about 350 usable
horizontal tracks. The bands are therefore sized next from their routing demand, and
the read-level path is pipelined in the RTL.

.. list-table::
   :header-rows: 1

   * - figure
     - place-4
   * - die (um)
     - 3456.9 x 1618.4
   * - west region width (um)
     - 504.4
   * - band heights (um)
     - 147.6 and 141.2
   * - utilization, lane strips
     - 55.7 to 56.9%
   * - utilization, deskew region
     - 48.7% (the floorplan check fails it)
   * - utilization, overall (placement area)
     - 55.4%
   * - scan chains
     - 16, of 1,004 to 1,070 flip-flops
