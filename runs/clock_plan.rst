Clock plan: test tree and core clock root
=========================================

Layout-30 missed the insertion limit of 3.5 ns on two clocks: ``core_clk`` by
26 ps and ``test_clk`` by 1.63 ns. Its latest ``test_clk`` sink took 2.56 ns from
the pin to lane 0's clock multiplexer, 1.0 ns of it in three slew buffers that
the functional repairs had put on the test tree, and the tree itself started
behind an inverter pair and a drive-1 port buffer left by the placement repairs.
These runs rebuild the test tree and move the core clock root. Every figure is
the late arrival at the sinks at the slow corner with the 5% late derate, from
the project's clock check on the final layout's extraction.

Changes
-------

- The clock tree stage now joins the five multiplexers' test inputs straight to
  the ``test_clk`` port buffer, removes every buffer and inverter that earlier
  stages had put on that net, sizes the port buffer as the tree's root buffer,
  and builds the test tree from there with the same wide-wire rules as the
  domain trees. The nets of the test tree are then kept from every later
  repair, since the functional constraints do not define ``test_clk``.
- The core clock multiplexer, the root of the core tree, moves from the top of
  band 1 in the middle channel to the first channel at the middle of the middle
  macro row, with ``core_clk`` above it on the north edge and ``test_clk`` below
  it on the south edge. Its farthest sinks then lie about 2.7 mm away, where they
  lay 3.5 mm from the old root. It is placed after the taps: placed before
  them, its row was not cut at the macros, and the router found 8 shorts on that
  row's rails under the four middle-row macros (layout-32).

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - RTL
     - change
     - core_clk (ns)
     - test_clk (ns)
     - lanes, late end (ns)
     - router DRC
   * - layout-30
     - df6298f
     - reference
     - 2.957 to 3.526
     - 3.977 to 5.129
     - 2.608
     - 0
   * - layout-32
     - df6298f
     - test tree rebuilt and kept from repair, root in the first channel
     - 3.158 to 3.510
     - 4.176 to 4.715
     - 2.704
     - 8
   * - layout-33
     - df6298f
     - as layout-32, the core multiplexer fed by its own buffer off the port
       buffer, the lane multiplexers by the tree
     - 3.232 to 3.616
     - 3.446 to 4.957
     - 3.162
     - 0
   * - layout-34
     - df6298f
     - as layout-32, multiplexer placed after the taps
     - 3.239 to 3.695
     - 4.219 to 5.056
     - 3.150
     - 0
   * - layout-35
     - 720ce1d
     - as layout-34, four threads
     - 3.005 to 3.594
     - 3.669 to 4.555
     - 2.878
     - 0
   * - layout-36
     - 720ce1d
     - as layout-35, root back at the top of band 1 in the middle channel,
       four threads
     - 3.597 to 3.955
     - 4.675 to 5.234
     - 2.835
     - 0
   * - layout-37
     - 720ce1d
     - as layout-35, eight threads, pins from the project's pin order
     - 3.005 to 3.594
     - 3.669 to 4.555
     - 2.878
     - 0
   * - layout-38
     - 720ce1d
     - as layout-37, root at the top of band 1 in the first channel, 0.46 mm
       from the ``core_clk`` pin, four threads
     - 3.248 to 3.677
     - 4.136 to 4.730
     - 2.696
     - 0
   * - layout-40
     - 9e3f18c
     - as layout-37, the release run (``make signoff`` on commit 30d5f53)
     - 3.206 to 3.845
     - 4.300 to 4.973
     - 2.960
     - 0

Layout-33's separate feed for the core multiplexer let the core domain's
``test_clk`` sinks start at 3.446 ns, but the lane branch got later, and so did
``lane_clk3``, whose multiplexer's neighbourhood changed. It was not kept. On
the RTL of 720ce1d the root in the first channel gives a core tree 0.36 ns
earlier at its late end than the old root (layout-35 against layout-36).
Moving it to the top of band 1 in the same channel shortens the ``core_clk``
pin's wire by half a millimetre, but the tree behind it ends later, and the late
end moves out by 83 ps (layout-38). The middle of the middle row stays.

Where the time goes
-------------------

On layout-37 the latest ``core_clk`` sink is a register of lane 0's gain loop.
Its clock reaches the multiplexer's output at 0.876 ns (port and root buffer
0.406 ns over about 1 mm, multiplexer 0.426 ns) and then passes ten tree
levels, 2.72 ns, because the tree balances every branch to its farthest sinks.
The ``test_clk`` pin lies as far from the core multiplexer as the ``core_clk``
pin, so the core domain tree alone leaves no room for either pin to lie 0.97 mm
away, half the die height, which is the least that pins on opposite edges
allow. The lane domain trees take 1.85 to 2.1 ns behind their multiplexers,
which stand at the west edge beside their lane clock pins, and lane 0's
multiplexer lies 2.7 mm from the ``test_clk`` pin.

Outcome
-------

``test_clk`` improves from 5.129 to 4.555 ns and the core skew stays within
0.7 ns, but both clocks stay over 3.5 ns (``core_clk`` by 94 ps). The release run,
layout-40, has the same flow and the RTL of 9e3f18c, which changes a few gates of the
combine path. Its trees ended 0.25 ns later on ``core_clk`` (3.845 ns) and 0.42 ns later
on ``test_clk`` (4.973 ns): the tree builder's late end moves by that much with small
changes of the placed netlist, so the figures of one run are not a bound for the next. Both stand in
the list of open items. Meeting the limit on this outline needs a core tree
about 0.4 ns shallower, which the tree builder's options did not give on earlier
layouts (runs/clock_trees.rst), or a lower die, which the floorplans at the
55% outline could not route (runs/floorplan_55.rst).
