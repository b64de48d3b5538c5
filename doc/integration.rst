Nadir-DEMOD integration notes
=============================

``nadir_demod`` is one hard macro in sky130hd, 3496.0 x 1942.08 um
(6.79 mm2) with the long side east-west, with its signal routing on met1 to
met4 and its supply pins on met5. It sits with the front-end macro
abutting its west edge and the decoder to its east. These notes give what the
chip team needs to place, clock, power and time it. The ports, packets and
registers are in the Nadir-DEMOD interface.

Pins
----

Pins are on all four edges, 342 in all. Their sides follow the data flow.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
   * - west
     - ``lane<k>_data``, ``lane_clk<k>`` and ``lane<k>_rst_n`` for each lane,
       grouped by lane with lane 0 at the north, each group at the middle of
       its lane's strip
   * - north
     - ``cfg_*`` and ``core_rst_n`` over the west region, ``core_clk`` at the
       head of the middle channel (x = 1999.85 um)
   * - east
     - ``dec_*``, at the east end of band 1
   * - south
     - ``scan_in``, ``scan_out``, ``test_mode`` and ``scan_en`` over the west
       region, ``test_clk`` at the foot of the middle channel
       (x = 1999.85 um)

The exact order and coordinates are in the pin-order file, a hand-off view
written by the floorplan stage, and the LEF carries the same shapes. The front
end must bring each lane's data, clock and reset to its group, since the lane
budget assumes that data and clock arrive together.

Clocks
------

Each lane clock is its own domain, asynchronous to every other clock. Its
budget counts from the lane clock at the block's pin, because the front end
launches data and clock together and no chip-level tree balances the lane
clock. The chip grid must therefore route each ``lane_clk<k>`` with its data,
with no tree of its own. With a minimum input delay of 0.0 ns, the lane inputs
carry hold buffers of about the lane tree's insertion delay, which the block
already contains.

The core ports count from the mean arrival of ``core_clk`` at the block's
port registers. The chip's core tree must deliver the decoder's and the
controller's clocks at that arrival, so it balances the block's pin early by
the block's own insertion delay, which the Liberty views give. Insertion is
specified at most 3.5 ns on every clock. The routed layout of run layout-30 exceeds
it on ``core_clk`` (3.526 ns) and ``test_clk`` (5.129 ns), as the Nadir-DEMOD
specification, section Clocks, records, and its Liberty views carry the
insertion as built.

``test_clk`` (25 MHz) is used only in shift, where it drives every domain
through the five clock multiplexers. In ``func`` it is not timed and should be
held low.

Resets
------

Every reset is active low and asynchronous, and each is synchronized inside
the block. ``lane<k>_rst_n`` must be held low by the front end while lane k's
CDR is out of lock. It affects that lane only, and the rest of the block runs
on. If lane k is the reference lane, another lane paces the read until it
rejoins, which moves the output latency by less than one lane word for that
time. ``core_rst_n`` restarts the whole block, lane write sides included.
After any reset the block finds its markers and releases by itself, and the
output resumes after the delay given in the Nadir-DEMOD interface, section
Concurrent requests and restarts.

Static test signals
-------------------

``test_mode`` and ``scan_en`` are static in each mode and are not timed as
signals. In functional use both must be tied or driven low. In shift both are
high, every reset pin is held high, and only ``test_clk`` runs. The sixteen
scan chains run from ``scan_in[i]`` to ``scan_out[i]``, and their lengths are
listed with the netlist. Capture cycles are not a timed mode of this block.

Power
-----

The supply pins are the block's horizontal met5 straps, ``vccd1`` and
``vssd1``, which the chip grid must join along their whole length. The
static IR limit of 3% per rail counts from the chip supply to every cell, and
the drops in the chip grid and in the block add. The limit is shared in equal
halves: the block holds its own drop within 1.5% from its met5 pins, and the
chip grid must deliver the supply to those pins within 1.5%. The block's IR
figure rests on 6 mW per SRAM macro and a simulated workload, so it is an
estimate.

SRAM model
----------

The twelve macros have a typical Liberty only. The block's timing at the slow
and fast corners applies a 10% derate to them in place of real corner data,
and the slew limit on their address pins is replaced by a constraint that the
block meets, as the Nadir-DEMOD specification, section Memories, explains.
Every timing, power and IR figure that rests on the macros is therefore an
estimate, and the chip team should keep margin on the SRAM read paths and on
the supply near the macro field.

Hand-off views
--------------

Every view is built by ``make views`` from a clean checkout of the block's
repository.

.. list-table::
   :header-rows: 1

   * - view
     - use
   * - GDS
     - merged layout with the macros, for chip assembly, DRC and LVS
   * - LEF
     - abstract with the signal pins and the met5 supply pins, the whole
       outline obstructed on li1 to met5
   * - Liberty, slow corner (ss, 1.60 V, 100 C)
     - timing model for setup, on the maximum parasitics
   * - Liberty, fast corner (ff, 1.95 V, -40 C)
     - timing model for hold, on the minimum parasitics
   * - netlist
     - routed gate-level Verilog with the scan chains stitched
   * - SPEF, maximum and minimum
     - extracted parasitics of the routed block for each corner, for flat
       timing
   * - SDC, ``func`` and ``shift``
     - the block's constraints for each mode, with the port budgets above
   * - pin order
     - side, order and coordinates of every pin, from the floorplan stage

The Liberty views carry the lane, core and test clocks with their insertion
delays and every port's arcs against them. Each corner is written in a session
of its own, from the functional constraints without their port drivers, so
that no arc counts the driver that the chip supplies. The models leave out the
path exceptions that use ``-through`` or ``-to``, so they may be tighter than
the block.
