Sign-off runs
=============

Layout-88: release 1.6, SIGNOFF PASS, own clock check failed
-------------------------------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 10"`` in a clean clone of commit
6102ec9, inside the project's folder so that the lock was compared, from an empty build
folder, in 46.5 minutes. The flow rebuilt layout-85's layout (final DEF 6b09164a, the
same), and every group of the sign-off passed; both faults were caught by the ``clean``
run. ``runs/signoff.csv`` takes the run's figures.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        20 of 20 items passed, 130 s
           note: the runs took 46 s in all; over 40 s makes gatesim and mutants slow
   PASS  equiv        6 of 6 items passed, 224 s
   PASS  coverage     3 of 3 items passed, 231 s
   PASS  slack        42 of 42 items passed, 376 s
   PASS  clocks       22 of 22 items passed, 684 s
   PASS  mutants      2 of 2 items passed, 972 s
   PASS  drc          3 of 3 items passed, 1591 s
   PASS  faults       2 of 2 items passed, 141 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nadir_demod: 30 passed; not applicable: frozen, rebuilt, levels, record

   slack setup/func/ss_100C_1v60 0.12368 ns (at least 0), u_receive.g_lane[0].buffer.occupancy[2]$_DFF_PP0_/Q to u_receive.g_lane[0].buffer.occupancy[1]$_DFF_PP0_/D
   slack hold/func/ff_n40C_1v95 0.097104 ns (at least 0), u_deinterleaver.write_repetition[0]$_DFF_PP0_/Q to u_deinterleaver.select_repetition[0]$_DFF_PP0_/D
   faults bridge_lead_0 caught by bench:run/test=clean,ppm=100,seed=10,period_ns=9.41176: BENCH FAIL: 6 errors in run clean
   faults bridge_move_late caught by bench:run/test=clean,ppm=100,seed=10,period_ns=9.41176: BENCH FAIL: 21 errors in run clean

The mutant group left control mutant 105 alive (``present[3]`` stuck at 0 in the
reference lane's present flag), since no run had lane 3 as the reference at a release;
commit 1d6926b adds that release to the ``low_snr`` run, which then fails with the mutant.

The project's own checks all passed but ``check-clocks``::

   clock        sinks      min (ns)      max (ns) skew (ns)  result
   core_clk      8282         3.265         3.677     0.412  FAIL
   lane_clk0     2139         2.211         2.424     0.213  pass
   lane_clk1     2139         2.474         2.644     0.170  pass
   lane_clk2     2139         2.190         2.339     0.149  pass
   lane_clk3     2139         2.775         3.064     0.289  pass
   test_clk     16838         2.803         3.883     1.080  FAIL

Scan 16 chains and 308 flip-flops behind the shift hold exceptions, xprop, Gray pointers
(0.922 ns worst bit, 0.280 ns worst skew), latency (12 runs), eight resets (RTL and
netlist), views (within 15.0 ps), gain loop (246,281 corrections, 3 to 4 cycles), lane
count, report headers, floorplan (64 of 64) and ``check-bridge`` (8 of 8) passed.

Figures (report.json): cell area 1,017,127 um2, synthesis 59,122 cells, 82,808 placed
cells, power 234.8 mW, IR drop 0.044% (0.799 mV), wire 4.696 m, coverage 98.4% of lines
and 96.7% of branches, mutants 29 of 30 and 19 of 20.

Bridge-lead-2: release 1.5, SIGNOFF PASS
----------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 10"`` in a clean clone of commit
b8240b8, inside the project's folder so that the lock was compared, from an empty build
folder, in 76 minutes: release 1.4's layout rebuilt (final DEF 635c945c, as layout-82's)
and the bridge-lead ECO on it (final DEF 00aeef45, as in bridge-lead-1). Every group
passed, and the fault, now judged by the own check ``check-bridge``, was caught. The
run's figures equal the ones that ``runs/signoff.csv`` holds from bridge-lead-1, so the
file did not change.

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       6 of 6 items passed, 307 s
   PASS  equiv        6 of 6 items passed, 2216 s
   PASS  bench        20 of 20 items passed, 2289 s
   PASS  coverage     3 of 3 items passed, 2455 s
   PASS  slack        42 of 42 items passed, 2591 s
   PASS  mutants      2 of 2 items passed, 3663 s
   PASS  goals        4 of 4 items passed, 0 s
   PASS  faults       1 of 1 items passed, 26 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nadir_demod_bridge_lead: 31 passed; not applicable: rebuilt, levels, record

   slack setup/func/ss_100C_1v60 0.16432 ns (at least 0), u_frame_lock.match$_DFF_PP0_/Q to u_receive.g_lane[0].buffer.head[1]$_DFF_PP0_/D
   slack hold/func/ff_n40C_1v95 0.1083 ns (at least 0), u_receive.g_lane[3].buffer.g_entry[10].stored[3]$_DFF_P_/Q to u_receive.g_lane[3].buffer.g_entry[11].stored[3]$_DFF_P_/SCD
   goals cells_added 2 (at most 2)
   faults bridge_lead_0 the command exited with 2 and printed 'BRIDGE CHECK FAIL'

The project's own checks in the same run all passed, with the clock, Gray pointer, view
and latency reports equal byte for byte to bridge-lead-1's:

.. code-block:: text

   PASS 5 clocks in mode func
   PASS 1 clocks in mode shift
   PASS 12 runs
   PASS 4 runs, record build/checks/eight_resets.rst
   GAIN LOOP PASS: 242651 corrections in 4 lanes, 3 to 5 core cycles from a sample to its gain (bound 8)
   LANE COUNT PASS
   BRIDGE CHECK PASS: 8 runs

``signoff run signoff/nadir_demod_bridge_lead.toml --release --out build/signoff/release
-j 10`` then ran on the same build and clone, in 53 minutes. At a release the extra bench
is left out, so coverage is the twelve runs' alone (98.4% of lines, 96.7% of branches);
the mutants were 29 of 30 and 20 of 20 as before:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  slack        42 of 42 items passed, 1178 s
   PASS  drc          3 of 3 items passed, 2241 s
   PASS  coverage     3 of 3 items passed, 2372 s
   PASS  mutants      2 of 2 items passed, 2663 s
   PASS  gatesim      24 of 24 items passed, 3147 s
   PASS  faults       1 of 1 items passed, 27 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS nadir_demod_bridge_lead: 32 passed; not applicable: rebuilt, levels

Bridge-lead-1: release 1.5, SIGNOFF FAIL on the fault check
------------------------------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 10"`` in a clean clone of commit
46b5d23 from an empty build folder: release 1.4's layout rebuilt (final DEF 635c945c) and
the bridge-lead ECO on it. 29 groups passed and the fault check failed, because its
fault was given to the bench group, which does not run the change's extra bench
(``release_15.rst``). The run's figures were written into ``runs/signoff.csv`` under
``nadir_demod_bridge_lead``.

.. code-block:: text

   PASS  frozen       6 of 6 items passed, 262 s
   PASS  equiv        6 of 6 items passed, 1063 s
   PASS  slack        42 of 42 items passed, 3155 s
   PASS  goals        4 of 4 items passed, 0 s
   FAIL  faults       0 of 1 items passed, 2119 s
   SIGNOFF FAIL nadir_demod_bridge_lead (not signed off): 29 passed; failed: faults; not applicable: lock, rebuilt, levels, record

   slack setup/func/ss_100C_1v60 0.16432 ns (at least 0), u_frame_lock.match$_DFF_PP0_/Q to u_receive.g_lane[0].buffer.head[1]$_DFF_PP0_/D
   goals cells_added 2 (at most 2)
   faults bridge_lead_0: no item of bench went from pass to fail

Layout-82: release 1.4, SIGNOFF PASS
------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 10"`` ran in a clean clone of commit
9e1d46b from an empty build folder, and wrote the run's figures into
``runs/signoff.csv``. Its stages up to the last repairs wrote the same DEFs as
layout-81's (last repairs SHA-256 6f45b3a2), and the clock ECO stage then rebuilt the
clock multiplexers (final DEF 635c945c). Every group passed:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 1553 s
   PASS  slack        42 of 42 items passed, 1555 s
   PASS  lvs          10 of 10 items passed, 2275 s
   PASS  drc          3 of 3 items passed, 2359 s
   PASS  clocks       22 of 22 items passed, 2633 s
   PASS  gatesim      24 of 24 items passed, 2819 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nadir_demod: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   slack setup/func/ss_100C_1v60 0.16467 ns (at least 0), u_frame_lock.match$_DFF_PP0_/Q to u_receive.g_lane[0].buffer.head[1]$_DFF_PP0_/D
   slack hold/func/ff_n40C_1v95 0.1083 ns (at least 0), u_receive.g_lane[3].buffer.g_entry[10].stored[3]$_DFF_P_/Q to u_receive.g_lane[3].buffer.g_entry[11].stored[3]$_DFF_P_/SCD
   electrical slew/func/ss_100C_1v60 0 pins over; worst load_slew28768/A 0.4687 ns (at most 0.5)
   clocks slew/func/tt_025C_1v80 137.32 ps (at most 150), u_combine.g_lane[0].u_gain.product_high[83]$_DFF_PP0_/CLK; 0 of 16814 pins over
   clocks port_skew/shift/ss_100C_1v60/test_clk 0.22331 ns (at most 1.2), u_receive.g_lane[3].buffer.capture_data[20]$_DFF_P_/CLK at 2.849, mean 3.072; 0 of 380 port registers over
   ir drop/vccd1 0.044389 % (at most 1.5), 0.799 mV at u_deinterleaver.g_branch[0].memory.macro (361.79, 1386.03)
   goals die_area_um2 5.7398e+06 (at most 5.75e+06)

The lock was not compared, since the clone stood outside the project's folder. The
project's own checks in the same run all passed; the clock check read:

.. code-block:: text

   clock        sinks      min (ns)      max (ns) skew (ns)  result
   core_clk      8282         2.734         3.135     0.401  pass
   lane_clk0     2139         2.242         2.441     0.199  pass
   lane_clk1     2139         2.585         2.884     0.299  pass
   lane_clk2     2139         2.164         2.295     0.131  pass
   lane_clk3     2139         2.870         3.135     0.265  pass
   test_clk     16838         2.872         3.478     0.605  pass

Figures (report.json): cell area 1,023,453 um2, synthesis 58,446 cells, 80,735 placed
cells, power 236.5 mW at tt, wire length 4.77 m, coverage 98.4% of lines and 96.7% of
branches, mutants 29 of 30 (one proved equivalent) and 20 of 20, one survivor
(``test_mode`` stuck at 0 in the lane marker window's clear); the testbench's runs took
48 s. ``check-views``: within 14.5 ps at ss, 10.6 at tt, 6.7 at ff; least port setup
0.296 ns at ``lane3_data[10]``. ``check-floorplan``: 64 of 64, 54.4% overall. The gate
(``make gate``) passed on the same build.

``signoff run signoff/nadir_demod.toml --release --out build/signoff/release -j 10`` then
ran on the same build from a clone of commit 9eef104 (records only after 9e1d46b) inside
the project's folder, so that the lock was compared, and with ``runs/signoff.csv`` holding
this run's figures:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        42 of 42 items passed, 1944 s
   PASS  clocks       22 of 22 items passed, 2300 s
   PASS  drc          3 of 3 items passed, 2814 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nadir_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults


Layout-81: release 1.4, SIGNOFF PASS, own clock check failed
------------------------------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 10"`` ran on commit 853cbdb in a
clone whose layout stages had been built at eight threads from the same stage inputs
(its final DEF has the SHA-256 6dd433c2 of a build from a fresh clone of commit
63bfa5b), and wrote the run's figures into ``runs/signoff.csv``. An earlier run on the
fresh clone's build failed gate simulation on three testbench checks that the random
starts broke (``release_14.rst``); they were mended before this run. Every group passed:

.. code-block:: text

   PASS  lvs          10 of 10 items passed, 1433 s
   PASS  electrical   19 of 19 items passed, 1962 s
   PASS  slack        42 of 42 items passed, 1964 s
   PASS  drc          3 of 3 items passed, 2090 s
   PASS  clocks       22 of 22 items passed, 2388 s
   PASS  gatesim      24 of 24 items passed, 2646 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nadir_demod: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

   slack setup/func/ss_100C_1v60 0.16729 ns (at least 0), u_frame_lock.match$_DFF_PP0_/Q to u_receive.g_lane[0].buffer.head[1]$_DFF_PP0_/D
   slack hold/func/ff_n40C_1v95 0.11299 ns (at least 0), u_receive.g_lane[1].buffer.g_entry[29].stored[30]$_DFF_P_/Q to u_receive.g_lane[1].buffer.g_entry[28].stored[30]$_DFF_P_/SCD
   electrical slew/func/ss_100C_1v60 0 pins over; worst load_slew28768/A 0.4687 ns (at most 0.5)
   clocks slew/func/tt_025C_1v80 137.32 ps (at most 150), u_combine.g_lane[0].u_gain.product_high[83]$_DFF_PP0_/CLK; 0 of 16814 pins over
   ir drop/vccd1 0.044389 % (at most 1.5), 0.799 mV at u_deinterleaver.g_branch[0].memory.macro (361.79, 1386.03)
   goals die_area_um2 5.7398e+06 (at most 5.75e+06)

The project's own checks in the same run all passed but ``check-clocks``:

.. code-block:: text

   clock        sinks      min (ns)      max (ns) skew (ns)  result
   test_clk     16838         3.166         3.789     0.623  FAIL
   FAIL 1 problems in mode shift

Figures (report.json): cell area 1,023,490 um2, synthesis 58,446 cells, power 236.6 mW
at tt, wire length 4.77 m, coverage 98.4% of lines and 96.7% of branches, mutants 29 of
30 (one proved equivalent) and 20 of 20, one survivor (``test_mode`` stuck at 0 in the
lane marker window's clear). ``signoff run --release`` was not run on this build.

Layout-78: release 1.3, SIGNOFF PASS
------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 10"`` ran in a clean clone of commit
218d62d (RTL 9e3f18c), from an empty build folder, beside a CI run at four threads, and
wrote this run's figures into ``runs/signoff.csv``. Every group passed:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1221 s
   PASS  electrical   19 of 19 items passed, 1219 s
   PASS  clocks       22 of 22 items passed, 1449 s
   PASS  lvs          10 of 10 items passed, 1364 s
   PASS  drc          3 of 3 items passed, 1962 s
   PASS  goals        2 of 2 items passed, 0 s
   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS nadir_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   slack setup/func/ss_100C_1v60 0.27946 ns (at least 0), cfg_out_ready to u_cfg.send_bytes[20]$_DFFE_PP0P_/D
   slack hold/func/ff_n40C_1v95 0.10419 ns (at least 0), u_receive.g_lane[0].buffer.g_entry[29].stored[11]$_DFF_P_/Q to u_receive.g_lane[0].buffer.g_entry[28].stored[18]$_DFF_P_/SCD
   electrical slew/func/ss_100C_1v60 0 pins over; worst u_combine.u_combiner.weighted[11]$_DFF_PP0_/D 0.4774 ns (at most 0.5)
   clocks slew/func/tt_025C_1v80 133.41 ps (at most 150), u_demap.max_slots[172]$_DFFE_PP0P_/CLK; 0 of 16722 pins over
   ir drop/vccd1 0.044389 % (at most 1.5), 0.799 mV at u_deinterleaver.g_branch[0].memory.macro (361.79, 1386.03)
   goals die_area_um2 5.7398e+06 (at most 5.75e+06)

Figures (report.json): cell area 1,013,920 um2, 81,243 placed cells, power 240.6 mW at
tt, wire length 4.67 m, coverage 98.1% of lines and 96.2% of branches, mutants 30 of 30
and 20 of 20, 980 excepted endpoints. The project's checks in the same run all passed:
scan shift (16 chains), four-state reset on the RTL and the netlist, Gray pointers (worst
bit 0.936 ns, worst skew 0.269 ns), clocks (``test_clk`` 2.985 to 3.398 ns, ``core_clk``
2.742 to 3.050 ns, lanes 2.244 to 2.958 ns; see ``routed_closure.rst``), latency of the
twelve runs, eight resets on the RTL and the netlist, hand-off views (within 14.1 ps at
ss, 11.1 at tt, 6.2 at ff), gain loop (3 to 4 core cycles) and floorplan (64 of 64, 53.9%
overall). The setup path that binds is a configuration input's port budget:
``cfg_out_ready`` has 0.245 ns of setup at ss in ``check-views`` (0.753 ns on layout-77).

The Gray pointer and eight-reset records were then written again from the same build,
with the run's name and the release status (``make -f checks/checks.mk check-gray
GRAY_DEF=build/nadir_demod/final/final.def GRAY_SPEF=build/nadir_demod/final/final.max.spef
LAYOUT_RUN=layout-78 RECORD_STATUS=release`` and ``check-resets
RESETS_NETLIST=build/nadir_demod/final/final.v`` with the same two settings, into a
folder of their own); both passed with the figures above.

``signoff run signoff/nadir_demod.toml --release --out build/signoff/release -j 8`` on
the same build, started as the project's checks ended and beside the two records, ended
in 40 minutes:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 1034 s
   PASS  lvs          10 of 10 items passed, 1895 s
   PASS  drc          3 of 3 items passed, 2406 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nadir_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

Layout-77: SIGNOFF PASS
-----------------------

``make signoff THREADS=8`` ran in a clean clone of commit 0359d9d (RTL 9e3f18c), from an
empty build folder, without ``--record`` in ``SIGNOFF_ARGS``. Every group passed but the
record, which compares the run's figures with ``runs/signoff.csv``, still layout-72's:

.. code-block:: text

   FAIL  record       18 of 19 items passed, 0 s
           fail excepted_endpoints: 982, recorded as 984 (within 0.02)
   SIGNOFF FAIL nadir_demod (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

``signoff run signoff/nadir_demod.toml --out build/signoff/nadir_demod --record -j 6`` on
the same build then ended in about 45 minutes, sharing the cores with a CI run, and wrote this run's
figures into ``runs/signoff.csv``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 2176 s
   PASS  electrical   19 of 19 items passed, 2175 s
   PASS  drc          3 of 3 items passed, 2070 s
   PASS  lvs          10 of 10 items passed, 2334 s
   PASS  clocks       22 of 22 items passed, 2440 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS nadir_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   slack setup/func/ss_100C_1v60 0.34504 ns (at least 0), u_demap.max_slots[216]$_DFFE_PP0P_/Q to u_demap.difference[131]$_DFFE_PP0P_/D
   slack hold/func/ff_n40C_1v95 0.11667 ns (at least 0), u_frame_lock.stage_tag[3][5]$_DFF_PP0_/Q to u_frame_lock.stage_tag[4][5]$_DFF_PP0_/D
   electrical slew/func/ss_100C_1v60 0 pins over; worst u_deinterleaver._2883_/B2 0.4894 ns (at most 0.5)
   clocks slew/func/tt_025C_1v80 132.11 ps (at most 150), u_demap.max_slots[172]$_DFFE_PP0P_/CLK; 0 of 16722 pins over
   ir drop/vccd1 0.044389 % (at most 1.5), 0.799 mV at u_deinterleaver.g_branch[0].memory.macro (361.79, 1386.03)
   goals die_area_um2 5.7398e+06 (at most 5.75e+06)

Figures (report.json of the first run): cell area 1,015,892 um2, 79,317 placed cells,
power 240.4 mW at tt, wire length 4.65 m, coverage 98.1% of lines and 96.2% of branches,
mutants 30 of 30 and 20 of 20. The project's checks in the ``make signoff`` run passed but
``check-clocks`` on ``test_clk`` (2.881 to 3.529 ns against 3.5 ns; ``core_clk`` 2.767 to
3.196 ns passes; see ``routed_closure.rst``): scan shift (16 chains), four-state reset on
the RTL and the netlist, Gray pointers (worst bit 0.939 ns, worst skew 0.272 ns), latency
of the twelve runs, eight resets on the RTL and the netlist, hand-off views (within 15.4
ps at ss, 11.3 at tt, 6.8 at ff), gain loop (3 to 4 core cycles) and floorplan (64 of 64,
54.0% overall). The release run was not made on this layout.

Layout-72: release 1.2, SIGNOFF PASS
------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 10" LAYOUT_RUN=layout-72
RECORD_STATUS=release`` ran in a clean clone of commit 92d39f5 (RTL 9e3f18c), from an
empty build folder. Every group passed:

.. code-block:: text

   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       22 of 22 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS nadir_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   slack setup/func/ss_100C_1v60 0.26143 ns (at least 0), u_receive.g_lane[1].buffer.rd_data[46]$_DFFE_PP0P_/Q to u_combine.g_lane[1].u_gain.product_high[94]$_DFF_PP0_/D
   slack hold/func/ff_n40C_1v95 0.11113 ns (at least 0)
   electrical slew/func/ss_100C_1v60 0 pins over; worst u_deinterleaver.g_branch[0].memory.macro/din0[6] 0.473 ns (at most 0.5)
   clocks slew/func/tt_025C_1v80 133.04 ps (at most 150), 0 of 16722 pins over
   ir drop/vccd1 0.044389 % (at most 1.5), 0.799 mV
   goals die_area_um2 5.7398e+06 (at most 5.75e+06)

Figures (report.json): cell area 1,016,601 um2, 79,195 placed cells, power 240.5 mW at
tt, wire length 4.65 m, coverage 98.1% of lines and 96.2% of branches, mutants 30 of 30
and 20 of 20. The project's checks in the same run passed but ``check-clocks`` on
``test_clk`` (3.698 to 4.086 ns against 3.5 ns; ``core_clk`` 2.691 to 3.076 ns passes;
see ``routed_closure.rst``): scan shift (16 chains), four-state reset on the RTL and the
netlist, Gray pointers (worst bit 0.935 ns, worst skew 0.270 ns), latency of the twelve
runs, eight resets on the RTL and the netlist, hand-off views (within 15.0 ps), gain loop
(3 to 4 core cycles) and floorplan (64 of 64, 54.0% overall).

``signoff run signoff/nadir_demod.toml --release --out build/signoff/release -j 6`` on
the same build, started while the project's checks ran, ended in 43 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2560 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nadir_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

Layout-70: release 1.1, SIGNOFF PASS
------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 10" LAYOUT_RUN=layout-70`` ran in a
clean clone of commit 4ce97db (RTL 9e3f18c); its stages were built by the same make
targets in that clone just before (``make flow gds views image``), so that the whole
sign-off did not overlap the previous one. Every group passed:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed
   PASS  bench        20 of 20 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  clocks       22 of 22 items passed
   PASS  mutants      2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS nadir_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

   slack setup/func/ss_100C_1v60 0.15059 ns (at least 0), u_combine.u_combiner.w1_weight[1]$_DFF_PP0_/Q to u_combine.u_combiner.weighted[12]$_DFF_PP0_/D
   slack hold/func/ff_n40C_1v95 0.10547 ns (at least 0)
   electrical slew/func/ss_100C_1v60 0 pins over; worst antbuf34501/A 0.4964 ns (at most 0.5)
   clocks slew/func/tt_025C_1v80 135.22 ps (at most 150), 0 of 16722 pins over
   ir drop/vccd1 0.044389 % (at most 1.5), 0.799 mV
   goals die_area_um2 5.7398e+06 (at most 5.75e+06)

Figures (report.json): cell area 1,015,914 um2, 81,592 placed cells, power 241.4 mW at
tt, wire length 4.68 m, coverage 98.1% of lines and 96.2% of branches, mutants 30 of 30
and 20 of 20. The project's checks in the same run passed but ``check-clocks``
(``core_clk`` 3.339 to 3.988 ns, ``test_clk`` 3.764 to 4.413 ns against 3.5 ns; see
``routed_closure.rst``): scan shift (16 chains), four-state reset on the RTL and the
netlist, Gray pointers (worst bit 0.921 ns, worst skew 0.269 ns), latency of the twelve
runs, eight resets on the RTL and the netlist, hand-off views (within 13.8 ps), gain
loop (3 to 4 core cycles) and floorplan (64 of 64, 54.0% overall).

``signoff run signoff/nadir_demod.toml --release --out build/signoff/release -j 10`` on
the same build ended in 37 minutes:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2220 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       19 of 19 items passed, 0 s
   SIGNOFF PASS nadir_demod: 30 passed; not applicable: frozen, rebuilt, levels, faults

The Gray pointer and eight-reset records (``gray_skew.rst``, ``eight_resets.rst``) were
then written again from the same build with ``RECORD_STATUS=release``. A first try at
that, through the top makefile at two threads while the release run went on, started
the layout stages again, since the thread count is part of each stage's checksum; it
was stopped in the route stage. Floorplan to tree stage had been rewritten with
outputs byte for byte those of layout-68, the routed database and every later stage's
files were untouched, and the release run reads only the synthesis netlist, the final
DEF and the GDS. The records were then written through ``checks/checks.mk`` alone at
eight threads. The run before,
layout-68 (``make signoff`` in a clean clone of commit 7192492), also ended SIGNOFF PASS
with the same groups, setup +0.177 ns and hold +0.108 ns, and ``core_clk`` 0.25 ns
later (4.234 ns).

Layout-40: the release run, SIGNOFF OPEN
----------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 10" LAYOUT_RUN=layout-40
RECORD_STATUS=release`` ran in a clean clone of commit 30d5f53 (release 1.0, RTL
9e3f18c) inside the project's folder, so that the lock check ran too. Every group
passed; the one open item is the locked die goal:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  bench        20 of 20 items passed, 722 s
   PASS  gatesim      24 of 24 items passed, 1206 s
   PASS  mutants      2 of 2 items passed, 1388 s
   PASS  drc          3 of 3 items passed, 1975 s
   OPEN  goals        1 of 2 items passed, 0 s
   SIGNOFF OPEN nadir_demod (not signed off): 28 passed; open: goals; not applicable: frozen, rebuilt, levels, faults, record

Figures (report.json): setup +0.091 ns (func, ss), hold +0.062 ns (shift, ff) and
+0.100 ns (func, ff), worst clock pin slew 118.4 ps, cell area 992,270 um2, die
6,919,048 um2, power 241.1 mW, static IR drop 0.045% (0.803 mV), DRC 0, coverage
98.1% of lines and 96.2% of branches, mutants 29 of 30 and 20 of 20.

The project's own checks in the same run: scan shift (16 chains), the four-state reset
check on the RTL and the netlist, Gray pointers (worst bit 0.875 ns, worst skew
0.248 ns, ``runs/gray_skew.rst``), the latency figures of the twelve runs, the eight
resets on the RTL and the netlist (``runs/eight_resets.rst``), the hand-off views
(within 4.9 ps), the gain loop closure (3 to 4 core cycles) and the floorplan check
(77 of 77) passed. ``check-clocks`` failed on ``core_clk`` (3.845 ns) and ``test_clk``
(4.973 ns), which stand open. CI (``.ci/run`` with an empty home folder) passed in a
clean clone of commit d6ce37d, which adds only records to 30d5f53, in 13 minutes.

Release bars on layout-40
~~~~~~~~~~~~~~~~~~~~~~~~~

``signoff run signoff/nadir_demod.toml --release --out build/signoff/release -j 12`` on the
same build ended in 35 minutes:

.. code-block:: text

   FAIL  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 6.919e+06 (at most 5.75e+06) [open: layout-39: 3562.70 x 1942.08 um = 6,919,048 um2 against 5,750,000; ...]
   SIGNOFF FAIL nadir_demod (not signed off): 29 passed; failed: goals; not applicable: frozen, rebuilt, levels, faults

At a release nothing may be open, so the die goal that the ordinary run lists as open
fails there; every other group, the record included, passed. The open row's text names
layout-39 because commit 30d5f53 still held that run's figures in the list of open
items.

Testbench with the bridge requests: a fault found and fixed
-----------------------------------------------------------

The testbench of this record adds the remaining bridge cases to three of the twelve
runs. ``lane_reset`` ends with a bridge that the reference lane releases at three
markers running and leaves again before pos 63 each time (DR-24). ``mid_writes`` writes
``DEPTH_M`` during a bridge that spans a payload start, and then gives a search command
during another bridge. ``core_reset_access`` resets the core during a bridge, and then
darkens every aperture from pos 4000 of frame 7 to pos 1000 of frame 11 while the lanes
stay out of reset (DR-26). The reference model stops at a combined marker full search,
so these checks read the stated outcomes at the pins and registers.

``signoff run --only lock,design,bench,mutants,coverage -j 3`` on RTL 720ce1d failed:

.. code-block:: text

   FAIL  bench        19 of 20 items passed, 864 s
           fail run/test=core_reset_access,ppm=-100,seed=5: BENCH FAIL: 20 errors in run core_reset_access
   ERROR coverage     1 of 2 items passed, 865 s
   ERROR mutants      0 of 1 items passed, 876 s
   SIGNOFF FAIL nadir_demod (not signed off): 2 passed; failed: bench, coverage, mutants

The other eleven runs pass, the new steps of ``lane_reset`` and ``mid_writes`` among
them, and the twelve runs take 20.9 s. In ``core_reset_access`` the core reset during
the bridge gives the stated outcome, and the dark frames give it up to the full search:
the lanes stay aligned through frame 10, and the full search at pos 53 of frame 11 sets
``EVENTS`` bit 0 alone, with no ``LANE_DROP`` bit and no bridge. The release in frame 12
then fails its first check:

.. code-block:: text

   494215.065 ns ERROR [core_reset_access] edge 52515: read of 0x15 gave 0x00, expected 0x94 (mask 0xff)
   494243.298 ns ERROR [core_reset_access] edge 52518: read of 0x1c gave 0x00, expected 0x10 (mask 0xff)
   494271.531 ns ERROR [core_reset_access] edge 52521: read of 0x1d gave 0x00, expected 0x10 (mask 0xff)
   496803.090 ns ERROR [core_reset_access] edge 52790: dec_code_rate 0 in frame 12, header gives 5

The lanes held at that release read a weight of 0 in ``WEIGHT0`` to ``WEIGHT3``, the
weight that the dark pilots give, where the specification (section Pilot energy and
weights) gives ``DEFAULT_WEIGHT`` from each activation. The combined slots of the
release frame are then zero, its header decodes as 0x00 and the frame is delivered with
code rate 0. Before the earlier full searches of the testbench the lanes' measured
weights were not 0, and no run compares the release frame after them against the
model, which is presumably why the fault did not show before.

The cause: the combiner and the gain loops learn that a lane left its active state only
from an inactive word, and a full search stops the common read without one. The lanes
that the next release activates were therefore still marked active, kept the weight
that the dark pilots had given and the gain loop's old accumulator, and a measured
weight still pending from the last frame before the search would have been taken at
the next frame start. The RTL of 9e3f18c clears the lanes' activity in the combiner
and the gain loops and drops a pending weight while the block is not released. With
it the same command passed:

.. code-block:: text

   PASS  bench        20 of 20 items passed, 286 s
   PASS  coverage     3 of 3 items passed, 304 s
   PASS  mutants      2 of 2 items passed, 720 s
         note: survivor 23 (all): rtl/deskew_ctrl.sv:367: the value after 'if (!present[k]) begin' stuck at 0, in the logic of u_receive.g_lane[3].buffer.skip_en

Lines 98.1% and branches 96.2% are covered, and mutants are 29 of 30 and 20 of 20.
``check-gain`` still reads 3 to 4 core cycles over 94,150 corrections.

Layout-39: SIGNOFF OPEN, the die goal alone
-------------------------------------------

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 10" LAYOUT_RUN=layout-39
RECORD_STATUS=release`` ran in a clean clone of commit 25f11bc (RTL 720ce1d, the fade
bridge and the distributed read select) and rebuilt every stage from synthesis, in 38
minutes. Its final DEF and netlist are byte for byte those of layout-37. Every sign-off
group passed in both modes at every corner; the one open item is the locked die goal,
which stands in ``signoff/pending``:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 369 s
   PASS  gatesim      24 of 24 items passed, 517 s
   PASS  ir           2 of 2 items passed, 674 s
   PASS  mutants      2 of 2 items passed, 700 s
         note: survivor 23 (all): rtl/deskew_ctrl.sv:367: the value after 'if (!present[k]) begin' stuck at 0, in the logic of u_receive.g_lane[3].buffer.skip_en
   PASS  lvs          10 of 10 items passed, 1169 s
   PASS  drc          3 of 3 items passed, 1952 s
   OPEN  goals        1 of 2 items passed, 0 s
   SIGNOFF OPEN nadir_demod (not signed off): 27 passed; open: goals; not applicable: lock, frozen, rebuilt, levels, faults, record

The lock check is not applicable in a clone outside the project's folder; CI runs it.

.. list-table::
   :header-rows: 1

   * - figure (report.json)
     - layout-30
     - layout-39
   * - setup slack, func at ss (ns)
     - +0.067
     - +0.116
   * - hold slack, worst (ns)
     - +0.025 (shift, ff)
     - +0.112 (shift and func, ff)
   * - cell area (um2)
     - 999,322
     - 987,425
   * - die area (um2)
     - 6,927,980
     - 6,919,048
   * - power, workload (mW)
     - 240.18
     - 238.67
   * - static IR drop (%)
     - 0.04
     - 0.045
   * - lines / branches covered (%)
     - 97.1 / 94.3
     - 98.0 / 95.6
   * - mutants, all / control
     - 29 of 30 / 17 of 20
     - 29 of 30 / 20 of 20

The project's own checks in the same run: scan shift through all 16 chains, the
four-state reset check on the RTL and the netlist, Gray pointers (worst bit 0.929 ns,
worst skew 0.277 ns), the latency figures of the twelve bench runs, the hand-off views
(``VIEWS PASS``) and the floorplan check (77 of 77) passed. ``check-clocks`` failed on
``core_clk`` (3.594 ns) and ``test_clk`` (4.555 ns), which stand open. ``check-resets``
failed on the netlist at that commit because the testbench still assumed zero delay at
the pins. With the testbench of commit 54c3c4a it passes on the same netlist (4 runs,
``runs/eight_resets.rst``), and ``check-gain`` joined the own checks after that run.

Testbench on the fade bridge RTL
--------------------------------

After the merge of the fade bridge RTL (720ce1d), the testbench of commit f38a1cf adds the
bridge tests to the clean and fade runs, still twelve runs, and ``signoff run --only
lock,design,bench,mutants,coverage -j 3`` passed on it:

.. code-block:: text

   PASS  bench        20 of 20 items passed, 110 s
   PASS  coverage     3 of 3 items passed, 112 s
   PASS  mutants      2 of 2 items passed, 447 s
           note: survivor 23 (all): rtl/deskew_ctrl.sv:367: the value after 'if (!present[k]) begin'
           stuck at 0, in the logic of u_receive.g_lane[3].buffer.skip_en

.. list-table::
   :header-rows: 1

   * - figure
     - testbench 5484a97, RTL df6298f
     - testbench f38a1cf, RTL 720ce1d
   * - mutants, all
     - 29 of 30
     - 29 of 30
   * - mutants, control
     - 20 of 20
     - 20 of 20
   * - lines covered
     - 97.9% (1,338 of 1,367)
     - 98.0% (1,398 of 1,427)
   * - branches covered
     - 95.3% (484 of 508)
     - 95.6% (520 of 544)
   * - simulation time of the twelve runs
     - 15.3 s
     - 22.5 s

The survivor is the one that survived before, drawn again under a new number at the line
that the RTL change moved. The draw on the new RTL includes the bridge's own mutants
(``released && !bridge`` in the join window, caught by mid_writes), and the three
deskew mutants caught before are caught again by the same runs (numbers 90, 101 and
103). The bridge logic is reached in full: testbench e6bce80, whose bridges all ended with
the reference lane, had left the move of the reference at a bridge's stop
(``deskew_ctrl.sv:613`` and ``:656``) unreached at 97.7% and 95.2%, and the last bridge of
the fade run now ends without it. The simulation time rose with the longer clean and fade
runs (3.3 and 3.7 s), and the other runs were also slower in this run than in the one
before, so part of the rise is the machine's load.

Layout-30: SIGNOFF PASS
-----------------------

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 10"`` on commit 854fe98 rebuilt every
stage from the RTL (df6298f) to GDS and the hand-off views, ran the whole sign-off
(version 1.6d) in modes ``func`` and ``shift`` at every corner, and then the project's
own checks. The final DEF is the same, byte for byte, as that of the trial run of
layout-30 (``runs/read_strips_clock_muxes.rst``). Its figures are in
``runs/signoff.csv``. The verdict:

.. code-block:: text

   SIGNOFF PASS nadir_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   figures: setup_slack_ns=0.067124 hold_slack_ns=0.024581 power_mw=240.178
     synth_cells=58331 die_area_um2=6.92798e+06 cell_area_um2=999322

Every other group passed too (lock, design, size, structure, bench, coverage, mutants,
rtl, equiv, crossings, gatesim, placement, grid, macros, antenna, routing, parasitics,
corners, power, constrained, exceptions, sdc, goals). The worst setup slack is in
``func`` at ss (+0.067 ns), the worst hold slack in ``shift`` at ff (+0.025 ns), and
``func`` hold is +0.085 ns at ff. Both margins are smaller than layout-26's (+0.137 and
+0.104 ns). Static IR drop read 0.04% (0.803 mV) on each rail, with ideal supplies at the
met5 pins.

The project's checks in the same run:

.. code-block:: text

   SCAN PASS: 16 chains, 1582 shift cycles
   XPROP PASS: no judged output unknown in 3016 core cycles from reset
   Gray pointers: worst bit 0.850 ns, worst skew 0.207 ns (limits 8.0 and 1.0 ns)   pass
   core_clk      8145   2.957   3.526   0.569  FAIL   (insertion limit 3.5 ns)
   lane_clk0..3         2.139 to 2.608, skew at most 0.292                           pass
   test_clk     16701   3.977   5.129   1.152  FAIL
   latency: PASS 12 runs
   floorplan: 77 passed, 0 failed (read strips 42.6 to 49.9%)

The two insertion misses stand in ``signoff/pending`` under a key without a colon.

The mutants group passed at 28 of 30 and 17 of 20 (limits 26 and 14). One mutant was
equivalent, and these five survived every testbench run:

.. code-block:: text

   14  all      rtl/frame_timing.sv:39   delta_hold[8] stuck at 0
   22  all      rtl/deskew_ctrl.sv:297   HELD lane no longer present: next state stuck (skip_en of lane 3)
   90  control  rtl/deskew_ctrl.sv:187   'state[k] == HELD' inverted in ref_held
   96  control  rtl/deskew_ctrl.sv:219   released stuck at 1 in comb_check
   102 control  rtl/deskew_ctrl.sv:306   'occupancy[k] > window_delta' stuck at 1 (skip_en of lane 2)

Mutant 14 turns a lane that leads the common read into an out-of-window lane in any
cycle without a common read while it waits to join. The lane_reset run's only leading
rejoin (lane 2, 5 words ahead) waits through five reads, and the mutant survived it,
presumably because no cycle without a common read fell in that short wait. The run now ends with a reset of lane 1, which leads by 12 words, and checks that
it rejoins with no drop recorded. With it, ``signoff run --only
lock,design,bench,mutants,coverage`` caught mutant 14 in that run (29 of 30 and 17 of
20, coverage unchanged at 97.1% and 94.3%). The other four have no test yet: mutant 102
needs a lane that lags by 13 to 16 words, beyond the cases' 12, and mutants 22, 90 and
96 need a lane reset or a release within a few cycles of a state change.

The testbench of commit 5484a97 adds tests for the other four within the same twelve
runs, and the same command (``-j 3``) then caught mutants 90, 96 and 102, for 29 of 30
and 20 of 20, with coverage at 97.9% of lines and 95.3% of branches:

.. code-block:: text

   PASS  bench        20 of 20 items passed, 84 s
   PASS  coverage     3 of 3 items passed, 88 s
   PASS  mutants      2 of 2 items passed, 387 s
           note: survivor 22 (all): rtl/deskew_ctrl.sv:297: the value after 'if (!present[k]) begin'
           stuck at 0, in the logic of u_receive.g_lane[3].buffer.skip_en

.. list-table::
   :header-rows: 1

   * - mutant
     - test
     - first failure with the mutant
   * - 102
     - ``rep_change``: lane 2 lags the reference lane by 15 words and is out of the join
       window at every marker
     - ``frame 0: LANE_DROP 0x04, expected 0x40``, since the lane joins with a skip
       longer than what it holds and overflows
   * - 90
     - ``mid_writes``: a full search onto reference lane 2
     - ``frame 10: K = 24``, a release 16 words late
   * - 96
     - ``marker_loss``: a search command two cycles after the common read of pos 53 in a
       frame whose combined marker is missed, then three missed frames after the release
     - ``no dec_frame_start for frame 13``, a full search after the third miss
   * - 22
     - ``mid_writes``: lane 3 reset while it is held for the release
     - survives

Mutant 22 takes away lane 3's join only in a cycle without a common read. The lane then
joins at the next common read, with the same skip, because the window figures change
only at a read. The outcome at the pins differs only if lane 3 loses its presence in
the single cycle between the two, where the unmutated lane would be dropped with
``LANE_DROP`` [3] set. No run places a reset or an enable write in that cycle, which
the pins do not show.

The parts of ``make ci`` then ran on the same build: the gate on the final database
(``GATE PASS``, the flow's own worst setup slack +0.002 ns at slow and hold +0.088 ns at
fast), the early sign-off on the placed DEF (lock, constrained, exceptions, sdc and
placement passed), the floorplan check on the placed DEF (77 of 77), and the
equivalence proof of the final netlist against the RTL (``EQUIVALENT``), with the clock
multiplexers at drive 8 in the netlist and drive 4 in the RTL.

Layout-26: SIGNOFF PASS
-----------------------

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 10"`` on commit 5e290bc rebuilt every
stage from the RTL (df6298f) to GDS and the hand-off views, ran the whole sign-off
(version 1.6d) in modes ``func`` and ``shift`` at every corner, and then the project's
own checks. Its figures are in ``runs/signoff.csv``. The verdict:

.. code-block:: text

   SIGNOFF PASS nadir_demod: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  slack        42 of 42 items passed
   PASS  electrical   19 of 19 items passed
   PASS  clocks       22 of 22 items passed
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   PASS  ir           2 of 2 items passed
   figures: setup_slack_ns=0.13677 hold_slack_ns=0.10367 power_mw=239.11
     synth_cells=58331 die_area_um2=6.928e+06 cell_area_um2=9.931e+05

Every other group passed too (lock, design, size, structure, bench, coverage, mutants,
rtl, equiv, crossings, gatesim, placement, grid, macros, antenna, routing, parasitics,
corners, power, constrained, exceptions, sdc, goals). Static IR drop read 0.04% on
each rail, with ideal supplies at the met5 pins.

The project's checks in the same run:

.. code-block:: text

   SCAN PASS: 16 chains, 1582 shift cycles
   XPROP PASS: no judged output unknown in 3016 core cycles from reset
   Gray pointers: worst bit 0.854 ns, worst skew 0.209 ns (limits 8.0 and 1.0 ns)   pass
   core_clk      8145   3.079   3.522   0.442  FAIL   (insertion limit 3.5 ns)
   lane_clk0..3         2.250 to 2.722, skew at most 0.289                           pass
   test_clk     16701   4.380   5.589   1.209  FAIL
   latency: PASS 12 runs
   floorplan: FAIL utilization_read5 65.1%, read8 63.4%, read9 60.6%, read10 67.4%

Those misses stand in ``signoff/pending`` under keys without a colon.

Layout-22: SIGNOFF FAIL
-----------------------

The same command on commit 579c3ac (layout-22) ended ``SIGNOFF FAIL`` with 27 groups
passed: ``clocks`` failed on clock-pin slew at the typical corner (168.16 ps against
150 ps, 51 of 16,677 pins), ``electrical`` had 17 pins over 0.5 ns at ss (worst
``macro_clock_11/A`` 0.590 ns), and ``record`` asked for its pending row to go.
``runs/routed_repair.rst`` has the causes and the fixes of layouts 23 to 26.

Earlier: the whole run on layout-13
-----------------------------------

The whole sign-off (``signoff run signoff/nadir_demod.toml``, version 1.6d) ran on
the final layout of layout-13: RTL df6298f, flow e9096b1. It ended
``SIGNOFF FAIL`` with 19 checks passed, 11 failed and 4 not applicable, before the
open items were listed. The verdict lines:

.. code-block:: text

   PASS  lock         2 of 2 items passed
   PASS  design       14 of 14 items passed
   PASS  size         2 of 2 items passed
   ERROR rtl          0 of 1 items passed
   ERROR structure    0 of 1 items passed
   ERROR equiv        0 of 1 items passed
   ERROR crossings    0 of 1 items passed
   PASS  bench        20 of 20 items passed
   PASS  coverage     3 of 3 items passed
   PASS  grid         7 of 7 items passed
   PASS  macros       7 of 7 items passed
   PASS  placement    4 of 4 items passed
   PASS  antenna      1 of 1 items passed
   ERROR power        0 of 1 items passed
   ERROR ir           0 of 1 items passed
   ERROR gatesim      12 of 13 items passed
   FAIL  electrical   17 of 19 items passed
   FAIL  parasitics   0 of 3 items passed
   FAIL  slack        39 of 42 items passed
   PASS  corners      12 of 12 items passed
   PASS  mutants      2 of 2 items passed
   PASS  routing      6 of 6 items passed
   PASS  exceptions   3 of 3 items passed
   PASS  clocks       22 of 22 items passed
   PASS  constrained  19 of 19 items passed
   PASS  sdc          27 of 27 items passed
   PASS  lvs          10 of 10 items passed
   PASS  drc          3 of 3 items passed
   PASS  goals        1 of 1 items passed
   ERROR record       0 of 1 items passed
   figures: bench_mslot_per_s=800.07 synth_cells=58331 die_area_um2=6.7895e+06
     cell_area_um2=9.8342e+05 wire_length_um=4.6807e+06 setup_slack_ns=0.22113
     hold_slack_ns=-0.21297

Causes
------

Seven checks stopped on the final netlist, whose reader refused it::

   final.v:102747: ERROR: Cannot add cell `\macro_clock_0' because a signal with
   the same name was already created at final.v:3856

The clock-tree stage named each macro clock copy and its net alike. The same kind
of clash, and port buffers whose names held the port's bus brackets, left 1,068
nets without parasitics (733 scan-enable tree nets and the port nets of 160 lane
inputs, 7 scan inputs and 2 configuration inputs). Commit be8586f names all of them
apart; the layout has to be rebuilt to show it.

The timing misses:

.. code-block:: text

   fail hold/shift/ss_100C_1v60: -0.21297 ns, scan_in[8] to
     u_receive.g_lane[3].marker.window[144]$_DFFE_PP0P_/SCD
   fail slew/func/ss_100C_1v60: 23 pins over; worst macro_clock_7/A 0.5822 ns
     (at most 0.5)

The shift hold path is a chain head whose shift clock arrives late against an
input delay of 0. The slew misses sit on the parent net of one macro clock copy.
``record`` needs a recorded run, which waits for the rebuilt layout.

The project's own checks on the same layout
-------------------------------------------

.. code-block:: text

   SCAN PASS: 16 chains, 1582 shift cycles
   clock        sinks      min (ns)      max (ns) skew (ns)  result
   core_clk      8145         3.715         4.227     0.511  FAIL
   lane_clk0     2139         2.327         2.649     0.322  pass
   lane_clk1     2139         2.222         2.543     0.321  pass
   lane_clk2     2139         2.381         2.753     0.372  pass
   lane_clk3     2139         2.275         2.593     0.318  pass
   lane  direction     worst (ns)  best (ns) skew (ns)  result
   1     core-to-lane       0.906      0.621     0.285  pass   (worst of eight)
   test=eight_resets,ppm=-100,seed=2  K 19-19  reset window 31091  pass
   test=eight_resets,ppm=100,seed=1   K 19-20  reset window 31268  pass
   PASS 12 runs

The clock check judges the functional mode first and stops there, so test_clk
(4.689 to 5.575 ns and 0.886 ns of skew in the flow's own report) was not judged
by it on this layout. The four-state check and equivalence were not run on this
final netlist.
