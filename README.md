Nadir-DEMOD
===========

Nadir-DEMOD is the four-aperture demodulator of the optical crosslink receiver,
hardened as one level (`nadir_demod`) in sky130hd at a 106.25 MHz core clock. It
takes a 64-bit lane of eight slot samples from each telescope aperture on the
aperture's own recovered clock, deskews the four lanes on a marker and pilot
correlator, tracks the fade of each lane with a gain loop and a pilot-based
channel weight, sums the apertures slot by slot, forms 4-bit max-log LLRs of the
4-PPM symbols with repetition combining, and deinterleaves them through twelve
branches held in twelve 512 x 32 SRAM macros before they leave on the east edge,
four LLRs per valid cycle. Configuration and status travel as in-band packets on an
8-bit valid/ready port.

<img src="doc/images/layout.png" alt="routed layout" width="520">

The picture is the routed layout of run layout-30 (flow commit 854fe98, RTL df6298f): the west region with the four
lane strips, two bands between the three rows of four macros, and the decoder
pins on the east edge.

Targets
-------

Measured figures name the run that gave them. Runs are listed in `runs/runs.rst`,
the sign-off run's excerpts in `runs/signoff.rst`.

| target (Nadir-DEMOD requirements, section Targets and Also required) | limit | measured | run, commit |
| --- | --- | --- | --- |
| core clock, setup at ss 1.60 V 100 C with 5% OCV | 9.411 ns, WNS >= 0 | +0.067 ns | sign-off slack, layout-30, 854fe98 |
| slew, load and fanout; clock-pin slew at tt | 0.5 ns; 150 ps | met; 124 ps | sign-off electrical and clocks, layout-30, 854fe98 |
| hold at ss, tt and ff | >= 0 | +0.025 ns (shift, ff); +0.085 ns in func | sign-off slack, layout-30, 854fe98 |
| lane, decoder and configuration port budgets | 4.0, 3.8, 4.7 / 4.2 ns | in the SDC; slack met in func | sign-off, layout-30, 854fe98 |
| Gray pointers, each bit | <= 8 ns | 0.850 ns worst | `check-gray`, `runs/gray_skew.rst` (draft), layout-30, 854fe98 |
| Gray pointers, bit-to-bit skew | <= 1.0 ns | 0.207 ns worst | `check-gray`, `runs/gray_skew.rst` (draft), layout-30, 854fe98 |
| clock skew, lanes / core | 0.5 / 0.7 ns | 0.292 / 0.569 ns | `check-clocks`, layout-30, 854fe98 |
| insertion delay, every clock | <= 3.5 ns | lanes 2.608 ns; core_clk 3.526 ns (missed, late-derated at ss); test_clk 5.129 ns (missed) | `check-clocks`, layout-30, 854fe98 |
| fixed latency, release to east pins | <= 16 cycles + D, identical | 15 cycles + D; K 19 to 20 on every frame | testbench, `check-latency`, df6298f |
| lane-pin-to-release spread | <= 1 core cycle | 8.643 ns (0.92 cycle) worst over eight resets, RTL and netlist | `check-resets`, `runs/eight_resets.rst` (draft), layout-30 |
| release-to-pins latency after every reset | identical | 299 valid cycles, then 15 core cycles, after every reset | `check-resets`, `runs/eight_resets.rst` (draft), layout-30 |
| eight resets at M = 1, 12 words skew, +/-100 ppm | within 50,000 core cycles | 31,329 and 31,294 to the first output after the last; the testbench fails on the netlist at zero-delay checks (open) | `check-resets`, layout-30 |
| hand-off views against the flat design | port slack within 20 ps | within 6.6 ps at ss, tt and ff | `check-views`, layout-30 |
| gain loop, sample to correcting gain | <= 8 core cycles | 3 to 4 over 94,150 corrections | `check-gain` on the RTL, workload run |
| throughput | 800 Mslot/s | 800.07 at +100 ppm | testbench workload, df6298f |
| cells | about 85,000 (ceiling 170,000) | 58,343 at four lanes | synthesis, df6298f |
| outline, halos included | <= 7 mm2, about 2:1 | 6.93 mm2, 3567.3 x 1942.1 um, 1.84:1 | floorplan check, layout-30, 854fe98 |
| utilization | 55% | every region within the check's 5 points of 55% on the final layout (highest 56.6%, read strips 42.6 to 49.9%); 37.1% overall, because the bands are sized by their wires (open) | floorplan check, layout-30, 854fe98 |
| signal routing | met1 to met4 | met1 to met4; DRC and LVS clean | sign-off routing, drc, lvs, layout-30, 854fe98 |
| static IR drop | 1.5% per rail for the block's own grid (half of the 3%) | 0.04% per rail, ideal supplies at the met5 pins; 240.2 mW | sign-off ir and power, layout-30, 854fe98 |
| testbench coverage | 90% lines and branches | 98.0% and 95.6% | sign-off coverage, testbench of f38a1cf, RTL 720ce1d |
| mutants, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20 | sign-off mutants, testbench of f38a1cf, RTL 720ce1d |

Status
------

The design is not signed off: the whole sign-off passes, but the project's own targets
of clock insertion and overall utilization are missed. `make signoff` on commit 854fe98 (run layout-30) rebuilt every stage
from the RTL to GDS and the hand-off views, and `signoff run` ended **SIGNOFF PASS** in
both modes at every corner (`runs/signoff.rst`, figures in `runs/signoff.csv`). Each miss
of the project's own checks stands in `signoff/pending` with its figure. Figures are from
commit 854fe98 unless a row names another run.

Closed:

- the full RTL at four lanes, with the fixes of both reviews of the plan except the
  all-aperture fade (see `doc/design_review.rst`); RTL freeze is declared at commit
  df6298f, after which an RTL change needs a reason from a report, a review or a
  failing test, and none has been made since;
- the testbench, twelve runs, every LLR against the reference model in the workload,
  rep_change, fade, low_snr, clean and marker_loss runs, the fade bridge included;
  coverage 98.0% of lines and 95.6% of branches; mutants 29 of 30 and 20 of 20;
- placement, clock trees, routing, GDS, the hand-off views (`make views`), and the
  whole sign-off on them, DRC, LVS, IR and power included;
- the project's checks: scan shift through all 16 chains of the final netlist, the
  four-state reset check, Gray pointer delay and skew, lane clock skew and insertion,
  core clock skew, the latency figures of the testbench runs, the gain loop closure on
  the RTL (`check-gain`), and the floorplan check
  on the final layout (77 of 77), the read strips included
  (`runs/read_strips_clock_muxes.rst`), and the hand-off views against the final
  netlist and the flat design (`check-views`);
- the records for chip integration, generated from the layout-30 files as drafts
  until the release layout: `runs/gray_skew.rst` and `runs/eight_resets.rst`;
- CI: `.ci/run` passed in clean clones of commits 93dc340 and db15b89 with an empty
  home folder (11 minutes on eight threads each), and its flow gave the same final DEF,
  byte for byte, as the sign-off run of layout-30.

Open:

- core_clk insertion 3.526 ns against 3.5 ns (late arrival at ss with the 5% late
  derate), and test_clk insertion up to 5.129 ns: its latest sink, in lane 0, is
  2.56 ns of tree from the test_clk pin at the south edge to lane 0's clock mux at
  the west edge, 1.0 ns of it in three repair buffers that the functional-mode repair
  put on the test tree, where test_clk is not a clock. Attempts on the core tree are
  recorded in `runs/clock_trees.rst`, `runs/routed_repair.rst` and
  `runs/read_strips_clock_muxes.rst`;
- overall utilization of 37.1%, because the bands are sized by their wires;
- one mutant survives every testbench run (29 of 30 and 20 of 20 caught, sign-off's
  bench, mutants and coverage groups on the testbench of commit f38a1cf): lane 3's join
  in a cycle without a common read (`deskew_ctrl.sv:367`), which moves the join by one
  cycle and shows at the pins only if the lane loses its presence in that cycle
  (`runs/signoff.rst`);
- the eight-reset run on the final netlist of layout-30: its latency figures meet
  their targets, but the testbench fails 5 of its checks at +100 ppm and 2 at -100 ppm,
  each a zero-delay assumption (outputs read 1.3 ns after `core_rst_n` falls, and
  Lambda against the window of zero delay), see `checks/README.rst`;
- the die area of layout-30, 6.93 mm2, against the 5.75 mm2 goal of the outline at
  55% utilization.

Building and testing
--------------------

The repository builds from its own checkout with the installed tools and the
sky130 kit. `tools/` holds everything that names the synthesis, layout, simulation
and equivalence tools, with their versions and the step each one runs; the rest of
the repository speaks of them only through the make variables in `tools/tools.mk`.
The sign-off command `signoff` (version 1.6d) is a tool the project needs: it judges
the function, logic, timing, layout and decks, and only its SIGNOFF PASS counts as
signed off.

The test command, which `.ci/run` calls:

    signoff run signoff/nadir_demod.toml --only lock,design,bench,mutants,coverage --out build/signoff/bench && make ci

`make ci` runs the flow at full size through detailed routing, the early sign-off
on the placed DEF, the floorplan and scan check, and the equivalence proof of the
last netlist against the RTL. `make signoff` rebuilds every stage from a clean
checkout to GDS and the hand-off views, then runs the whole sign-off and the
project's own checks in `checks/` (scan shift through every chain, a four-state
reset check, Gray pointer delay and skew, clock skew and insertion, the latency
figures of the testbench runs, the eight-reset run on the RTL and the netlist, and
the hand-off views).

The design has one level, so no flat timing across a hierarchy is needed.

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tests/` | the self-checking testbench and its generated cases |
| `model/` | the bit-exact reference model and the case generator |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | layout scripts and settings, one script per stage |
| `checks/` | the project's own checks |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | the run table and the records of runs that decided something |
| `tools/` | tool command lines, synthesis script and tool notes |
