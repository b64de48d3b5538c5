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

The picture is the routed layout of run layout-67 (`make signoff` on commit 0e7eee5,
RTL 9e3f18c): five macros along each long edge, a pair at the east end of the centre
between them, the four lane blocks at the west end of the centre with their pins on the
west edge, the clock pins in the second gaps of the north and south rows, and the
decoder pins on the east edge.

Targets
-------

Measured figures come from run layout-53 (`make signoff` on commit d62d4ee) unless a
row names another. The later commits change documents and records, and one flow
refactor whose placed DEF is byte for byte that of layout-53. Runs are listed in `runs/runs.rst`, this floorplan's runs in
`runs/edge_rows.rst`, the sign-off excerpts in `runs/signoff.rst`.

| target (Nadir-DEMOD requirements, section Targets and Also required) | limit | measured | check |
| --- | --- | --- | --- |
| core clock, setup at ss 1.60 V 100 C with 5% OCV | 9.411 ns, WNS >= 0 | +0.177 ns (layout-67) | sign-off slack |
| hold at ss, tt and ff, both modes | >= 0 | +0.108 ns (layout-67) | sign-off slack |
| slew, load and fanout | 0.5 ns | 0.484 ns worst (layout-67) | sign-off electrical |
| clock-pin slew at tt | 150 ps | 135.2 ps (layout-67) | sign-off clocks |
| lane, decoder and configuration port budgets | 4.0, 3.8, 4.7 / 4.2 ns | in the SDC; every port slack met | sign-off slack |
| Gray pointers, each bit | <= 8 ns | 0.876 ns worst | `check-gray`, `runs/gray_skew.rst` |
| Gray pointers, bit-to-bit skew | <= 1.0 ns | 0.237 ns worst | `check-gray`, `runs/gray_skew.rst` |
| clock skew, lanes / core | 0.5 / 0.7 ns | layout-67: 0.317 / 0.664 ns; test_clk 0.664 ns | `check-clocks` |
| insertion delay, every clock | <= 3.5 ns | layout-67: lanes 2.881 ns; core_clk 4.234 ns and test_clk 4.431 ns (missed, late-derated at ss) | `check-clocks`, `runs/routed_closure.rst` |
| fixed latency, release to east pins | <= 16 cycles + D, identical | 15 cycles + D; K 19 to 20 on every frame of the twelve runs | `check-latency` |
| lane-pin-to-release spread | <= 1 core cycle | 8.843 ns (0.94 cycle) worst over the runs; eight resets within one cycle, RTL and netlist | `check-resets`, `runs/eight_resets.rst` |
| release-to-pins latency after every reset | identical | identical after every reset, RTL and netlist | `check-resets`, `runs/eight_resets.rst` |
| eight resets at M = 1, 12 words skew, +/-100 ppm | within 50,000 core cycles | 31,091 and 31,268 (testbench) | sign-off bench, `check-resets` |
| gain loop, sample to correcting gain | <= 8 core cycles | 3 to 4 over 94,150 corrections | `check-gain` on the RTL |
| throughput | 800 Mslot/s | 800.07 at +100 ppm | testbench workload |
| hand-off views against the flat design | port slack within 20 ps | within 16.0 ps at ss, tt and ff | `check-views` |
| cells | about 85,000 | 57,631 at four lanes | sign-off size |
| outline, halos included | <= 7 mm2; goal 5.75 mm2 at 2:1 | 5.740 mm2, 3552.58 x 1615.68 um, 2.199:1 (met) | sign-off goals, `check-floorplan` |
| utilization | 55% | 54.3% of the core less macros and halos; every region within 5 points of its ceiling | `check-floorplan` (64 of 64) |
| signal routing | met1 to met4 | met1 to met4; DRC and LVS clean | sign-off routing, drc, lvs |
| static IR drop | 1.5% per rail for the block's own grid (half of the 3%) | 0.044% (0.799 mV), ideal supplies at the met5 pins; 243.8 mW | sign-off ir and power |
| testbench coverage | 90% lines and branches | 98.1% and 96.2% | sign-off coverage |
| mutants, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 20 of 20 | sign-off mutants |

Status
------

Run layout-67 (`make signoff` in a clean clone of commit 0e7eee5, RTL 9e3f18c, eight
threads) passed every sign-off check: setup +0.177 ns at ss, hold +0.108 ns, slew at
most 0.484 ns, clock-pin slew at most 135.2 ps at tt, DRC, LVS, IR, antennas, the die
goal, coverage and mutants. Its verdict was **SIGNOFF FAIL** only because
`signoff/pending` still listed the setup, slew and clock-slew rows of layout-53, which
the sign-off command asks to remove; they are removed in the next commit, and the
sign-off run has not yet been made again with them gone. The design is therefore not
yet signed off. The project's own checks pass but clock insertion (core_clk 4.234 ns,
test_clk 4.431 ns against 3.5 ns), which stands in `signoff/pending`. The first try of
layout-67 on commit 04a4d8b stopped in the last repairs; its earlier stages, whose
input checksums are unchanged, were reused by the run on 0e7eee5. Later commits change records, the open items and comments
of the last repairs' script, no command. CI has not been run on these commits. The closure runs are in `runs/routed_closure.rst`; the target table
below still gives layout-53's figures where layout-67's are not copied in.

RTL freeze is declared at commit 9e3f18c. No RTL change has been made since.

Closed on layout-67: every sign-off group's checks (setup, hold, slew, clock-pin slew,
DRC, LVS, IR, antennas, the die goal at 5.740 mm2, coverage, mutants), and the
project's checks of scan shift, four-state reset, Gray pointers, latency, eight
resets, gain loop, hand-off views and floorplan (54.0% overall).

Open:

- a sign-off run of layout-67 with the stale open-item rows removed, and CI on it;
- clock insertion, as above;
- the integration notes (`doc/integration.rst`) still give figures of layout-53 and
  of release 1.0 where they say so.

Release
-------

Release 1.0 is commit 30d5f53, tagged `v1.0`, on the old floorplan of three macro rows
(run layout-40, SIGNOFF OPEN with the die goal alone open, 6.92 mm2). It is not signed
off. `signoff run --release` on its build ended **SIGNOFF FAIL** on the die goal alone
(`runs/signoff.rst`). No release has been made on the edge-row floorplan.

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
