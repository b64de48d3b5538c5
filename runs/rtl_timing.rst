RTL timing rounds
=================

Placement at place-4 missed by 1.105 ns, every worst path in the deskew control.
Two rounds of RTL changes closed placement with margin, each checked by every
testbench run (cycle for cycle the same output and latency) before it was placed.

Round 1 (bed7626)
-----------------

The join level of a lane (``read_level``) is loaded only at a join, yet it sat
behind 40 cell stages from the lane states. The join decision and the new level
are now registered and loaded a cycle later, with a stand-in selection so that the
join and its read stay in their cycle. The buffer pointers, occupancy and pace
candidates are formed from registers ahead of the read decision, which only
selects. The demapper's four-word repetition sum became carry-save terms and one
adder, and the marker detectors compare the six slot pairs in parallel.

Round 2 (df6298f)
-----------------

The remaining misses ran from ``released`` and ``ref_used`` through the common
read decision into the buffers' heads. Every lane command is now formed for both
values of the common read, which selects at the last multiplexer, and the
reference lane is also held one-hot. Each gain loop keeps its own registered copy
of the gain target and loop gain, so synthesis no longer shares that logic across
lanes (a write of these settings takes effect one core cycle later), and the
demapper's saturation check runs beside its shift.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
     - worst path
   * - place-4 (9796f37)
     - -1.105
     - -72.7
     - 181
     - deskew lane state to read level
   * - place-5 (bed7626)
     - -0.384
     - -4.5
     - 25
     - ``released`` to a buffer head
   * - place-6 (df6298f)
     - +0.796
     - 0.0
     - 0
     - ``gain_init`` to the gain copies

place-5 and place-6 ran with the layout flow as it stood at the time, so they
compare with each other but only roughly with place-4. Synthesis of df6298f gave
58,343 cells and 16,677 registers.
