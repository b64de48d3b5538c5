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
four LLRs per valid cycle. When every aperture fades at once, frame timing and the
deinterleaver run on for up to three frames and deliver the fade as LLRs of 0.
Configuration and status travel as in-band packets on an 8-bit valid/ready port.

<img src="doc/images/layout.png" alt="routed layout" width="520">

The picture is the routed layout of run layout-40 (`make signoff` on commit 30d5f53,
release 1.0, RTL 9e3f18c): the west region with the four lane strips, two bands between the three
rows of four macros, the clock pins over and under the first channel, and the decoder
pins on the east edge.

Targets
-------

Measured figures come from run layout-40, the release run (`make signoff` on commit 30d5f53), unless a row names another. Runs are listed in
`runs/runs.rst`, the sign-off run's excerpts in `runs/signoff.rst`.

| target (Nadir-DEMOD requirements, section Targets and Also required) | limit | measured | check |
| --- | --- | --- | --- |
| core clock, setup at ss 1.60 V 100 C with 5% OCV | 9.411 ns, WNS >= 0 | +0.091 ns | sign-off slack |
| hold at ss, tt and ff, both modes | >= 0 | +0.062 ns (shift, ff); +0.100 ns in func | sign-off slack |
| slew, load and fanout; clock-pin slew at tt | 0.5 ns; 150 ps | met; 118.4 ps | sign-off electrical and clocks |
| lane, decoder and configuration port budgets | 4.0, 3.8, 4.7 / 4.2 ns | in the SDC; every port slack met | sign-off slack |
| Gray pointers, each bit | <= 8 ns | 0.875 ns worst | `check-gray`, `runs/gray_skew.rst` |
| Gray pointers, bit-to-bit skew | <= 1.0 ns | 0.248 ns worst | `check-gray`, `runs/gray_skew.rst` |
| clock skew, lanes / core | 0.5 / 0.7 ns | 0.329 / 0.639 ns | `check-clocks` |
| insertion delay, every clock | <= 3.5 ns | lanes 2.960 ns; core_clk 3.845 ns (missed, late-derated at ss); test_clk 4.973 ns (missed) | `check-clocks`, `runs/clock_plan.rst` |
| fixed latency, release to east pins | <= 16 cycles + D, identical | 15 cycles + D; K 19 to 20 on every frame of the twelve runs | `check-latency` |
| lane-pin-to-release spread | <= 1 core cycle | 8.643 ns (0.92 cycle) worst over eight resets, RTL and netlist | `check-resets`, `runs/eight_resets.rst` |
| release-to-pins latency after every reset | identical | 299 valid cycles, then 15 core cycles, after every reset, RTL and netlist | `check-resets`, `runs/eight_resets.rst` |
| eight resets at M = 1, 12 words skew, +/-100 ppm | within 50,000 core cycles | 31,091 and 31,268 (testbench); 31,329 and 31,294 to the first output after the last reset | sign-off bench, `check-resets` |
| gain loop, sample to correcting gain | <= 8 core cycles | 3 to 4 over 94,150 corrections | `check-gain` on the RTL |
| throughput | 800 Mslot/s | 800.07 at +100 ppm | testbench workload |
| hand-off views against the flat design | port slack within 20 ps | within 4.9 ps at ss, tt and ff | `check-views` |
| cells | about 85,000 | 57,033 at four lanes | sign-off size |
| outline, halos included | <= 7 mm2; goal 5.75 mm2 at 2:1 | 6.92 mm2, 3562.70 x 1942.08 um, 1.83:1 (goal missed) | sign-off goals, `runs/floorplan_55.rst` |
| utilization | 55% | every region within 5 points of 55% (highest 57.4%); 33.9% of the core less macros and halos overall (missed) | `check-floorplan` |
| signal routing | met1 to met4 | met1 to met4; DRC and LVS clean | sign-off routing, drc, lvs |
| static IR drop | 1.5% per rail for the block's own grid (half of the 3%) | 0.045% (0.803 mV), ideal supplies at the met5 pins; 241.1 mW | sign-off ir and power |
| testbench coverage | 90% lines and branches | 98.1% and 96.2% | sign-off coverage |
| mutants, all / control | 26 of 30 / 14 of 20 | 29 of 30 / 20 of 20 | sign-off mutants |

Status
------

The design is not signed off. `make signoff` from a clean checkout of commit 30d5f53
(run layout-40) rebuilt every stage from the RTL to GDS and the hand-off views, and
`signoff run` ended **SIGNOFF OPEN**: every group passed in both modes at every corner,
lock, DRC, LVS, IR and power included, and the one open item is the locked die goal of
5.75 mm2. The project's own checks miss clock insertion and overall utilization. Each
miss stands in `signoff/pending` with its figure.

RTL freeze is declared again at commit 9e3f18c. Commit 720ce1d added the fade bridge
and the distributed read select after the review of the revision (`doc/design_review.rst`,
DR-20 to DR-30), and 9e3f18c fixed the weight and gain that lanes took at a release after
a full search, which a testbench run had found. No RTL change has been made since.

Closed:

- the full RTL at four lanes with the fade bridge, and the reviews of the plan and of
  its revision;
- the testbench, twelve runs, every LLR against the reference model in the workload,
  rep_change, fade, low_snr, clean and marker_loss runs, the fade bridge included;
  coverage 98.1% of lines and 96.2% of branches; mutants 29 of 30 and 20 of 20;
- placement, clock trees, routing, GDS, the hand-off views (`make views`: GDS, LEF,
  Liberty at ss, tt and ff, netlist, SPEF, SDC of each mode, the pin order and the scan
  chains), and the whole sign-off on them;
- the project's checks: scan shift through all 16 chains of the final netlist, the
  four-state reset check, Gray pointer delay and skew, lane clock skew and insertion,
  core clock skew, the latency figures of the testbench runs, the eight-reset run on the
  RTL and the final netlist, the gain loop closure on the RTL, the hand-off views
  against the flat design, and the floorplan check (77 of 77);
- the pin order, `flow/pin_order.txt`, which the floorplan stage reads and the views
  hand over as it stands.

Open:

- the die goal: 6.92 mm2 against 5.75 mm2. Three floorplans at the goal overflowed the
  global router by 103,000 to 137,000 tracks at placement (`runs/floorplan_55.rst`);
- overall utilization of 33.8%, because the bands are sized by their wires;
- clock insertion: core_clk 3.845 ns and test_clk 4.973 ns against 3.5 ns (3.594 and
  4.555 ns on layout-39, whose netlist differed by a few gates). The test tree
  is now built from its port buffer and kept from repair, and the core root stands at
  the middle of the die's height, but the core tree alone takes 2.72 ns behind its
  multiplexer and each clock pin lies 0.97 mm from it (`runs/clock_plan.rst`);
- one mutant survives every run: lane 3's join in a cycle without a common read
  (`deskew_ctrl.sv:367`), which shows at the pins only if the lane loses its presence
  in that cycle (`runs/signoff.rst`);

Release
-------

Release 1.0 is commit 30d5f53, tagged `v1.0`. `make signoff` from a clean checkout of
it is run layout-40 (SIGNOFF OPEN, the die goal alone open), and its own checks miss
clock insertion. The release is not signed off: the die goal, clock insertion and
overall utilization stand open in `signoff/pending` with their figures and causes.
It builds from a clean checkout with the installed tools alone. `signoff run --release`
on the same build ended **SIGNOFF FAIL** on the die goal alone, 29 groups passing
(`runs/signoff.rst`).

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
