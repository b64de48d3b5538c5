Nadir-DEMOD integration notes
=============================

``nadir_demod`` is one hard macro in sky130hd, 3552.58 x 1615.68 um (5.740 mm2)
with the long side east-west. Its signal routing is on met1 to met4 and its
supply pins are on met5. The front-end macro abuts its west edge and the decoder
lies to its east. The ports, packets and registers are specified in the
Nadir-DEMOD interface.

Every figure below is from run layout-96, the layout of release 1.6 (RTL
baf52f1, layout scripts of commit 2b27528), as ``make signoff`` and the
project's own checks read it. Release 1.6 (tag ``v1.6``) is the block to
integrate. The releases' outcomes are in the README.

Pins
----

The 342 signal pins sit on all four edges, in the order of the data flow. The
pin order, which the floorplan stage reads to place every port and which the
views hand over unchanged, gives the edge, layer and centre of every pin. The
LEF carries the same shapes. Coordinates are from the block's lower left corner.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins, in order
     - place
   * - west
     - met3
     - for lane 0, then 1, 2 and 3 from north to south: ``lane<k>_data[0]`` to
       ``[31]``, ``lane<k>_rst_n``, ``lane_clk<k>``, ``lane<k>_data[32]`` to
       ``[63]`` (264)
     - x = 0.4 um, 2.04 um apart, each lane at the middle of a quarter of the
       centre's height: lane 0 at y = 1011.5 to 1144.1 um, lane 1 at 832.0 to
       964.6 um, lane 2 at 651.8 to 784.4 um, lane 3 at 472.3 to 604.9 um
   * - north
     - met2
     - ``core_clk``, then ``cfg_in_data[0]`` to ``[7]``, ``cfg_in_ready``,
       ``cfg_in_valid``, ``core_rst_n``, ``cfg_out_data[0]`` to ``[7]``,
       ``cfg_out_ready``, ``cfg_out_valid`` from west to east (22)
     - ``core_clk`` at x = 1423.01 um, in the second gap of the north macro row;
       configuration at x = 2120.83 to 2139.23 um, 0.92 um apart, in the third
   * - east
     - met3
     - ``dec_llr[0]`` to ``[15]``, ``dec_code_rate[0]`` to ``[2]``,
       ``dec_frame_start``, ``dec_valid`` from north to south (21)
     - y = 1125.1 down to 1070.7 um, 2.72 um apart, in the strip above the
       macro pair, beside the output registers
   * - south
     - met2
     - ``scan_in[i]`` and ``scan_out[i]`` in pairs for i = 0 to 7, then
       ``test_clk``, ``test_mode``, ``scan_en`` and the pairs for i = 8 to 15,
       from west to east (35)
     - chains 0 to 7 at x = 708.6 to 722.4 um in the first gap of the south
       macro row; ``test_clk`` at x = 1414.73 um and the rest to 1430.83 um in
       the second, below the core clock multiplexer

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - budgets count from
     - insertion at ss (late arrival, 5% OCV)
   * - ``lane_clk0`` to ``lane_clk3``
     - 9.999 ns (100 MHz +/-100 ppm)
     - the lane clock at the block's pin
     - 2.152 to 3.245 ns, skew at most 0.233 ns in a lane
   * - ``core_clk``
     - 9.411 ns (106.25 MHz)
     - the mean arrival over the core registers
     - 2.713 to 3.004 ns, skew 0.291 ns
   * - ``test_clk``
     - 40 ns (25 MHz), shift only
     - the mean arrival at the registers
     - 3.056 to 3.445 ns, skew 0.389 ns

The insertion figures are from the project's clock check (``check-clocks``) on
the final layout of run layout-96 with its maximum extraction. Every clock meets
the 3.5 ns limit, ``test_clk`` with 55 ps to spare at an entry flip-flop of lane
3's elastic buffer.

Each lane clock is its own domain, asynchronous to every other clock. The front
end launches data and clock together, so each ``lane_clk<k>`` must be routed with
its data and must not get a tree of its own.

The core ports count from the mean arrival of ``core_clk`` over the block's
core registers. The constraints take the register nearest that mean as their
reference, so the chip's core tree must deliver ``core_clk`` to the block's pin
early by that register's arrival, against the clocks of the decoder's and the
controller's registers. The Liberty views carry the clock tree of every
functional clock as its insertion. The arrival to balance against is below: the
difference between the port budget times that ``check-views`` wrote for the flat
extracted design and for the Liberty views of run layout-96, over the
configuration and decoder ports.

.. list-table::
   :header-rows: 1

   * - corner
     - core port reference arrival, early to late
   * - ss, 1.60 V, 100 C
     - 2.646 to 2.924 ns
   * - tt, 1.80 V, 25 C
     - 1.475 to 1.631 ns
   * - ff, 1.95 V, -40 C
     - 1.005 to 1.111 ns

Each domain's tree starts at a ``clock_mux`` that passes ``test_clk`` in shift.
In the layout each one is an AND-OR-invert gate (``sky130_fd_sc_hd__a22oi_4``,
under the multiplexer's own instance name) with an inverter on its select, and
the first cells of its tree are inverters beside it, so the registers see the
clock edge of the RTL.
The core multiplexer stands at the middle of the centre's height, between the
``core_clk`` pin above it and the ``test_clk`` pin below it, and each lane
multiplexer stands at the middle of its lane block. ``test_clk`` reaches the five
multiplexers from a port buffer at the head of its gap and from buffers and
inverters beside it, with no tree balancing them; its insertion above is the
latest arrival over every domain.
``test_clk`` is not a clock in functional mode and must be held low there.

The lane and core domains meet only inside the block, at the Gray pointers, the
lane reset flags and the FIFO words. On run layout-96 every Gray pointer bit
arrives within 0.923 ns and no pointer has more than 0.280 ns of bit-to-bit
skew, against limits of 8 ns and 1.0 ns (``check-gray``, slow corner, maximum
extraction).

Constraints
-----------

The block's constraints for each mode are hand-off views and apply unchanged at
the chip level. All budgets are at the slow corner, with 5% on-chip variation and
10% on the SRAMs' delays. Inputs are driven by a ``sky130_fd_sc_hd__buf_4`` and
outputs see 10 fF, or 20 fF on ``cfg_*``. Mode ``func`` holds ``test_mode`` and
``scan_en`` at 0 and times the functional clocks.

.. list-table::
   :header-rows: 1

   * - interface
     - ports
     - budget in ``func``
   * - lane inputs
     - ``lane<k>_data``, from ``lane_clk<k>``
     - input delay 4.0 ns max, 0.0 ns min; uncertainty 0.30 ns setup, 0.05 ns hold
   * - configuration inputs
     - ``cfg_in_data``, ``cfg_in_valid``, ``cfg_out_ready``
     - input delay 4.7 ns max, 0.0 ns min; uncertainty 0.28 ns setup, 0.05 ns
       hold
   * - configuration outputs
     - ``cfg_in_ready``, ``cfg_out_data``, ``cfg_out_valid``
     - output delay 4.2 ns max, 0.0 ns min
   * - decoder outputs
     - ``dec_*``
     - output delay 3.8 ns max, 0.0 ns min
   * - reset pins
     - ``core_rst_n``, ``lane<k>_rst_n``
     - 8 ns from the pin to the reset synchronizers, clock latency ignored, no
       hold check
   * - test pins
     - ``test_mode``, ``scan_en``, ``scan_in``
     - held at 0; ``scan_out`` is a false path

In mode ``shift`` (``test_mode`` = 1, ``scan_en`` = 1, every reset pin held at 1)
only ``test_clk`` is timed. The tester and the chip wiring get 10 ns of the 40 ns
period on each side: every input has an input delay of 10 ns max and 0.0 ns min,
and every output an output delay of 10 ns max and 0.0 ns min, against the mean
arrival of ``test_clk``. Hold is not checked on the functional D pins of the
synchronizers' first stages and of the elastic buffers' read registers, because with
``scan_en`` at 1 every flip-flop takes its scan input. The scan shift check
(``check-scan``) asserts on the netlist that each of these flip-flops has its scan
enable at 1 and captures its scan input at every ``test_clk`` edge of the shift.

The port slacks of run layout-96 at the functional budgets, from ``check-views``
on the flat extracted design (setup at ss, hold at ff), are below. They leave out
the clock reconvergence credit of the block's reference register, which the chip
cannot take either. ``lane3_data[21]`` has the least setup margin, 0.125 ns, so
the lane inputs' 4.0 ns budget must be met in full, and ``cfg_out_ready`` has
0.494 ns against its 4.7 ns input budget.

.. list-table::
   :header-rows: 1

   * - ports
     - setup slack at ss
     - hold slack at ff
   * - lane inputs
     - 0.125 ns (``lane3_data[21]``)
     - 0.513 ns
   * - configuration inputs
     - 0.494 ns (``cfg_out_ready``)
     - 0.182 ns
   * - configuration outputs
     - 1.415 ns
     - 0.323 ns
   * - decoder outputs
     - 3.840 ns
     - 0.124 ns

``check-views`` times mode ``func`` alone. In mode ``shift`` the sign-off run of
layout-96 gives the outputs 23.824 ns of setup slack at ss and 0.314 ns of hold
slack at ff, and no path from an input is below the mode's worst slacks of
16.866 ns (setup, ss) and 0.107 ns (hold, ff).

Power
-----

The supply pins are the block's horizontal met5 straps: 70 of ``vccd1`` and 71
of ``vssd1``, each 1.6 um wide, on a pitch of 27.2 um per net with the two nets
13.6 um apart, from x = 10.12 to 3552.58 um. The first ``vssd1`` strap spans
y = 23.68 to 25.28 um and the first ``vccd1`` strap 37.28 to 38.88 um. The chip grid
runs on met5 and must join every strap along its length, which a chip grid on
the same pitch and offset does. The LEF leaves met5 unobstructed between the
straps.

The static IR limit is 3% per rail, counted from the chip supply to every cell,
and the drops of the chip grid and of the block add. The block holds 1.5% from
its met5 pins, and the chip grid must deliver the supply to those pins within the
other 1.5%. The block's own drop was 0.044% (0.799 mV) on each of ``vccd1`` and
``vssd1`` at the whole sign-off of run layout-96, with ideal supplies at the met5
pins and 238.6 mW (about 133 mA at 1.80 V, typical corner) at the workload's
activity. Both figures rest on 6 mW per SRAM macro and are
estimates.

Front end
---------

The front-end macro abuts the west edge. Each lane's 66 pins form one group at
the middle of a quarter of the centre's height, 2.04 um apart, with the clock and
reset between the two data halves, so that data and clock arrive together. The
west edge holds no pin outside y = 472 to 1145 um, where the macro rows stand. The front end launches each lane
word at a ``lane_clk<k>`` edge, and the lane budget counts from that clock at the
block's pin. The block carries hold buffers on the lane inputs for the 0.0 ns
minimum input delay, so the front end needs none.

``lane<k>_rst_n`` must be held low while lane k's CDR is out of lock. The
four lanes may differ by up to 12 lane words of path.

Decoder link
------------

The decoder output leaves on the east edge: four 4-bit LLRs in ``dec_llr`` with
``dec_valid``, ``dec_frame_start`` and ``dec_code_rate``. The link has no
back-pressure, so the decoder must accept one output cycle in every core cycle
in which ``dec_valid`` is high. All ``dec_*`` outputs are registered on
``core_clk`` and are zero while ``dec_valid`` is low. The decoder captures them
on the chip's core tree, balanced against the block as given under Clocks. The
output keeps its cadence through a fade bridge, with LLRs of 0 (see Fade
bridge).

Reset sequencing
----------------

Every reset pin is active low and asynchronous, and each is released through a
two-stage synchronizer in its own domain. No order is needed between the pins.

- ``core_rst_n`` resets the whole block, lane write sides included. Through the
  core reset synchronizer's asynchronous clear and the reset tree, the ``dec_*``
  outputs go low within 10.502 ns of its falling edge at ss and the ``cfg_*``
  outputs within 10.110 ns (``make reset-outputs`` on the final layout of run
  layout-96 and its maximum extraction, with the late derate). The outputs are
  therefore low at every core edge from the third after the fall. ``cfg_in_ready`` rises no later than four
  core cycles after ``core_rst_n`` rises.
- ``lane<k>_rst_n`` resets lane k's write side alone, and the rest of the block
  runs on. If lane k was the last aligned lane, a fade bridge follows.
- After a reset the block searches for its markers and releases on the first
  marker that the reference lane receives whole. ``DEPTH_M``, ``LLR_SHIFT`` and the
  other datapath settings must be written before that release. A full search
  after a release (search command, lost frame lock, a bridge that no lane ends)
  releases only on a marker that the same lane's marker one frame earlier
  confirms, so it takes a frame more.
- In shift every reset pin is held high, and the reset synchronizers pass their
  pins straight through, so no flip-flop is cleared.

Fixed latencies
---------------

Ranging and time transfer rely on the latency from the lane pins to
``dec_frame_start``. It is made of the parts below, with R = 14 the read point,
P = 3 the core edges of the synchronizers and the read decision, and D the
programmed deinterleaver delay in valid cycles, D = 2S + 64 floor(S / 2016) with
S = 12(11M + 1), 288 at M = 1 and 12,360 at M = 46. The derivation is in the
Nadir-DEMOD specification, section Pipeline and latency.

.. list-table::
   :header-rows: 1

   * - part
     - latency
     - measured
   * - lane pin to the release read, from the launch of pos 54 at the reference
       lane's pin
     - (R + 1) T_lane + tau, with (P - 1) T_core < tau <= P T_core after the
       write
     - 169.152 to 179.085 ns, within 8.644 ns (0.92 core cycle) over eight resets
       at each offset
   * - release read to the read of the word D lane words after pos 65
     - 11 + D valid cycles
     - 299 at M = 1 after every reset
   * - that read to ``dec_frame_start`` (L_FIX)
     - 15 core cycles
     - 15 after every reset

The measured column is from the run record Eight resets, on the RTL and on the
final netlist of run layout-96 at -100 and +100 ppm. Only tau moves, within one
core period, as the lane and core clocks drift and across resets. The pin-to-pin
latency Lambda = (R + 1) T_lane + tau + L_FIX T_core was 310.068 to 319.383 ns
over the twelve testbench runs of the sign-off of layout-96, on the RTL
(``check-latency``), and moved by at most 9.310 ns (0.99 core cycle) within a
run. The eight-reset check passed on the RTL and on the final netlist.

Fade bridge
-----------

When the last aligned lane drops after a release, the block bridges the fade.
The release stays set, and frame timing, the demapper and the deinterleaver run
on without any lane. The common read takes 16 words in every 17 core cycles,
the nominal lane word rate, and 5 words more at the start of the bridge, and
``dec_valid`` keeps its cadence. The bridge is
seen in the registers of the Nadir-DEMOD interface, section Registers:
``STATUS`` bit 6 is set while it lasts and until the reads after its release
have caught up on the pacing, and ``EVENTS`` bit 3 records its start.

- Every word that the common read takes while no lane is active leaves as LLRs
  of 0, and so does every word whose entry frame is bridged. A bridged frame is
  delivered with ``dec_frame_start`` and with the code rate of the last decided
  header. The fade thus reaches the decoder as erasures after the deinterleaver
  delay, and the words stored before it leave unchanged.
- Frame starts delivered while ``STATUS`` bit 6 is set are timed by the bridged
  read, or by the catch-up after the bridge's release, and not by any lane's
  pins. They come up to 7.2 lane words ahead of the pacing before the bridge,
  up to about 17 words behind it while the read makes up a stop before a
  marker, and up to 13 words behind the new reference lane's pacing during a
  catch-up, so ranging and time transfer must discard them.
- A bridge ends with a release at the marker of the first frame that a
  returning lane receives whole. The frame count, D and L_FIX are kept, and
  Lambda holds again at the pins of the reference lane in use.
- A bridge lasts at most three frames, and if no lane returns a full search
  follows. A fade that reaches every lane at once while the lanes stay out of
  reset starts a full search without a bridge (see Open limitations).

Test hookup
-----------

Sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]``. Each stays within
one clock domain, so no lockup latch is needed. The chain file of the hand-off
views gives each chain's clock, length and end flip-flops.

.. list-table::
   :header-rows: 1

   * - chains
     - domain
     - flip-flops each (run layout-96)
   * - 0 and 1, 2 and 3, 4 and 5, 6 and 7
     - ``lane_clk0`` to ``lane_clk3``
     - 1070 and 1069
   * - 8 to 15
     - ``core_clk``
     - 1033 (chains 8 and 12) and 1032

A shift holds ``test_mode`` and ``scan_en`` high and every reset pin high, and
clocks ``test_clk`` alone at up to 25 MHz, so a load takes 1070 cycles. In
functional use ``test_mode``, ``scan_en`` and ``scan_in`` must be tied or driven
low and ``test_clk`` held low. Capture cycles (``test_mode`` 1, ``scan_en`` 0)
are not a timed mode of this block. The scan check shifted a random pattern
through all sixteen chains of the final netlist of run layout-96 intact.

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

``make views`` builds every view from a clean checkout of the block's
repository into ``build/nadir_demod/views``, and ``make check-views`` holds the
LEF, the pin order and the Liberty views to the final netlist.

.. list-table::
   :header-rows: 1

   * - view
     - use
   * - GDS
     - merged layout with the macros, pins also on the drawing datatype, for
       chip assembly, DRC and LVS
   * - LEF
     - abstract with the signal pins, the met5 supply pins, and obstructions
       over the whole block on li1 to met4
   * - Liberty at ss (1.60 V, 100 C), tt (1.80 V, 25 C) and ff (1.95 V, -40 C)
     - timing model of mode ``func``, on the maximum, nominal and minimum
       extraction
   * - netlist
     - routed gate-level Verilog with the scan chains stitched
   * - SPEF, maximum, nominal and minimum
     - extracted parasitics for flat timing at each corner
   * - SDC, ``func`` and ``shift``
     - the block's constraints for each mode
   * - pin order
     - edge, layer and centre of every pin, from the floorplan stage
   * - scan chains
     - clock, length and end flip-flops of each chain

Each Liberty view is written in a session of its own with one corner loaded,
from the functional constraints without their port drivers, so that no arc
counts a driver that the chip supplies. Their clock-to-output arcs carry no
derate, so the chip's own 5% applies to them, while their setup and hold arcs
already hold the block's. Timed so, every port slack through each view was within
18.4 ps of the flat extracted design's at ss, 12.4 ps at tt and 7.9 ps at ff
(``check-views``, run layout-96, against 20 ps).

Open limitations
----------------

- The slew margin is small: the worst pin at ss is at 0.481 ns against the
  0.5 ns limit (a hold cell's input).
- The Liberty views model mode ``func`` only and carry no ``test_clk`` arcs.
  Shift timing at the chip level needs the netlist and SPEF with the ``shift``
  constraints.
- The Liberty views leave out path exceptions with ``-through`` or ``-to``, the
  false path to ``scan_out`` in ``func`` among them, which the chip must keep
  itself. On the reset pins they carry setup arcs against the clocks in place of
  the 8 ns bound that the block meets on its own, so the chip should treat those
  pins as asynchronous, as the block's constraints do, rather than time the arcs.
- A fade that outlasts the fade bridge, or that reaches every lane at once while
  the lanes stay out of reset, starts a full search, which clears the
  deinterleaver. The output is then silent until the next release plus 11 + D
  valid cycles, about 124 us at M = 46.
- Frame starts inside a fade bridge are not tied to any lane's pins (see Fade
  bridge).
