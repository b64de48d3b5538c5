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

The picture is the routed layout of run layout-78 (`make signoff` on commit 218d62d,
RTL 9e3f18c), the layout of release 1.3: five macros along each long edge, a pair at the
east end of the centre between them, the four lane blocks at the west end of the centre
with their pins on the west edge, the clock pins in the second gaps of the north and
south rows, and the decoder pins on the east edge.

Targets
-------

Every measured figure comes from run layout-78 (`make signoff THREADS=8
SIGNOFF_ARGS="--record -j 10"` in a clean clone of commit 218d62d; verdict **SIGNOFF
PASS**, and `signoff run --release` on the same build: **SIGNOFF PASS**). Runs are listed
in `runs/runs.rst`, the closure of this floorplan in `runs/routed_closure.rst`, the
sign-off excerpts in `runs/signoff.rst`. The commits after 218d62d change records and
documents only, no stage's inputs.

| target (Nadir-DEMOD requirements, section Targets and Also required) | limit | measured | check |
| --- | --- | --- | --- |
| core clock, setup at ss 1.60 V 100 C with 5% OCV | 9.411 ns, WNS >= 0 | +0.279 ns | sign-off slack |
| hold at ss, tt and ff, both modes | >= 0 | +0.104 ns | sign-off slack |
| slew, load and fanout | 0.5 ns | 0.477 ns worst, no pin over | sign-off electrical |
| clock-pin slew at tt | 150 ps | 133.4 ps | sign-off clocks |
| lane, decoder and configuration port budgets | 4.0, 3.8, 4.7 / 4.2 ns | in the SDC; every port slack met, least setup 0.245 ns at ss (`cfg_out_ready`, flat extracted) | sign-off slack, `check-views` |
| Gray pointers, each bit | <= 8 ns | 0.936 ns worst | `check-gray`, `runs/gray_skew.rst` |
| Gray pointers, bit-to-bit skew | <= 1.0 ns | 0.269 ns worst | `check-gray`, `runs/gray_skew.rst` |
| clock skew, lanes / core | 0.5 / 0.7 ns | 0.217 / 0.308 ns; test_clk 0.412 ns | `check-clocks` |
| insertion delay, every clock | <= 3.5 ns | lanes 2.958 ns, core_clk 3.050 ns, test_clk 3.398 ns (late-derated at ss) | `check-clocks`, `runs/routed_closure.rst` |
| fixed latency, release to east pins | <= 16 cycles + D, identical | 15 cycles + D; K 19 to 20 on every frame of the twelve runs | `check-latency` |
| lane-pin-to-release spread | <= 1 core cycle | 8.843 ns (0.94 cycle) worst over the runs; eight resets within one cycle, RTL and netlist | `check-resets`, `runs/eight_resets.rst` |
| release-to-pins latency after every reset | identical | identical after every reset, RTL and netlist | `check-resets`, `runs/eight_resets.rst` |
| eight resets at M = 1, 12 words skew, +/-100 ppm | within 50,000 core cycles | 31,091 and 31,268 (testbench) | sign-off bench, `check-resets` |
| gain loop, sample to correcting gain | <= 8 core cycles | 3 to 4 over 94,150 corrections | `check-gain` on the RTL |
| throughput | 800 Mslot/s | 800.07 at +100 ppm | testbench workload |
| hand-off views against the flat design | port slack within 20 ps | within 14.1 ps at ss, 11.1 at tt, 6.2 at ff | `check-views` |
| cells | about 85,000 | 57,631 at four lanes (synthesis); 81,243 placed with taps, trees and repairs | sign-off size |
| outline, halos included | <= 7 mm2; goal 5.75 mm2 at 2:1 | 5.740 mm2, 3552.58 x 1615.68 um, 2.199:1 (met) | sign-off goals, `check-floorplan` |
| utilization | 55% | 53.9% of the core less macros and halos; every region within 5 points of its ceiling | `check-floorplan` (64 of 64) |
| signal routing | met1 to met4 | met1 to met4; DRC and LVS clean | sign-off routing, drc, lvs |
| static IR drop | 1.5% per rail for the block's own grid (half of the 3%) | 0.044% (0.799 mV) on each rail, ideal supplies at the met5 pins; 240.6 mW | sign-off ir and power |
| testbench coverage | 90% lines and branches | 98.1% and 96.2% | sign-off coverage |
| mutants, all / control | 26 of 30 / 14 of 20 | 30 of 30 / 20 of 20 | sign-off mutants |

Status
------

**Signed off**: run layout-78 (`make signoff` in a clean clone of commit 218d62d, RTL
9e3f18c, eight threads, with `--record`) ended **SIGNOFF PASS** (29 groups passed;
frozen, rebuilt, levels, faults and record not applicable), and `signoff run --release`
on the same build ended **SIGNOFF PASS** as well (`runs/signoff.rst`).

Every check of the project's own passed in the same run: scan shift through all 16
chains, the four-state reset check on the RTL and the netlist, Gray pointers, clock skew
and insertion (`test_clk` 2.985 to 3.398 ns, `core_clk` 2.742 to 3.050 ns, the lane
clocks 2.244 to 2.958 ns), latency, the eight resets on the RTL and the netlist, the
hand-off views, the gain loop and the floorplan (64 of 64). `signoff/pending` holds no
open item. CI (`.ci/run` with an empty home folder) passed in a clean clone of commit
218d62d, and again, with the sign-off groups run beside the flow, in clean clones of
commit 48e12d3 (42 minutes, see Building and testing) and of commit 843827e (40
minutes, with the scan check's capture assertion and the lost-report make include): the
bench, mutant and coverage groups, the flow through the last repairs (the same rounds as
layout-78, and on 843827e a final DEF with the same SHA-256, 2ac3986f, although the
shift constraints' comments changed the tree stage's inputs), the gate, the early
sign-off, the floorplan check and the equivalence proof of the final netlist
(EQUIVALENT).

Release 1.4, the lost-report change made as an ECO on release 1.3's final database
(`make lost-report`, `eco/lost_report/`), is **not signed off yet**. Its first run,
lost-report-1 on layout-78's database, passed every logic, timing, layout and deck check
of its configuration `signoff/nadir_demod_lost_report.toml` (23 of 23, the frozen check
among them), with setup +0.281 ns, hold +0.104 ns and a worst slew of 0.487 ns at ss
(`runs/lost_report.rst`). Run apart, its bench (all 17 runs), coverage, gate simulation
and mutant checks passed, and both faults on the new bit (stuck at 0 and at 1) failed
the bench as they must. Its design check fails: the patched bench has 17 runs, and
the sign-off command allows 12 (`signoff/pending`). No `make signoff` from a clean checkout
has run both configurations yet.

RTL freeze is declared at commit 9e3f18c. No RTL change has been made since.

Closed: every sign-off group (setup, hold, slew, clock-pin slew, DRC, LVS, IR at 1.5%,
antennas, the die goal at 5.740 mm2, coverage, mutants, equivalence, gate-level
simulation), the insertion and skew of every clock, and the project's checks listed
above. `test_clk`, 29 ps over on layout-77, now meets 3.5 ns with 102 ps to spare: lane
3's multiplexer takes its test input from a buffer on the pin's net, lanes 1 and 2 from
inverters behind a root inverter, and lane 0's half-way repeater is an inverter pair
(`runs/routed_closure.rst`). The earlier runs layout-68, layout-70 (release 1.1),
layout-72 (release 1.2) and layout-77 also ended SIGNOFF PASS.

Open, as weaknesses rather than misses:

- the slew margin is small: the worst pin at ss is at 0.477 ns against 0.5 ns.
- the least port setup margin fell to 0.245 ns at ss (`cfg_out_ready`, against a 4.7 ns
  input budget; 0.753 ns on layout-77), so the chip must meet that budget in full.
- the gcell at the south-west corner of the pair's west macro stays over capacity at the
  route stage, so a round of the last repairs may need to route the nets of its
  violations again (layouts 74 to 77 did; on layout-78 every round closed without it).
  That step stops the stage with an error naming the nets when the route is still open
  after two attempts. This stop has not been met on a layout, and no test covers it.
- CI takes about 42 minutes, over the aim of 30, and the last repairs bound it (see
  Building and testing). CI does not yet run the lost-report change.
- release 1.4: the change's five bench runs must be folded into the released twelve;
  the worst slew rose to 0.487 ns at the cone's input from the release flag, since the
  ECO repairs to 0.5 ns and not to the release's 0.47 ns aim; the project's own checks
  have not run on its layout.
- the change's testbench found that a report offered on `cfg_out` with
  `cfg_out_ready` low is sent, not replaced, in both releases. The interface document
  now counts a packet as started once it is offered, as the RTL does.

Release
-------

Release 1.4 is in progress: the lost-report change (the SNR report's status bit 6 is 1
in a report that replaced a held one, `doc/interface.rst`), made on release 1.3's final
database without changing its RTL, flow, constraints or synthesis script. `make
lost-report` applies the patches in `eco/lost_report/` to a copy of the sources,
synthesizes it with the release's script, copies the changed register's cone into the
database, places and routes only it, and writes `build/lost_report/final`. `make views
LAYOUT=build/lost_report/final VIEWS_OUT=build/lost_report/views` writes its hand-off
views, and `make signoff` runs both configurations and the project's checks on both
layouts. `make flow` still rebuilds release 1.3's database.

Release 1.3 is commit 218d62d, tagged `v1.3`: run layout-78, `make signoff` from a clean
checkout and `signoff run --release` on the same build, both **SIGNOFF PASS**
(`runs/signoff.rst`). Its hand-off views come from `make views`: GDS, LEF, Liberty at ss,
tt and ff (each written in a session of its own with one corner loaded), the netlist,
SPEF, the SDC of each mode, the pin order and the chain file; `doc/integration.rst`
gives what chip integration needs. Nothing is open in it. The Gray pointer and
eight-reset records in `runs/` are this release's. The commits after 218d62d add its
records and documents, and change no stage's inputs.

Release 1.2 is commit 92d39f5, tagged `v1.2` (run layout-72, both verdicts SIGNOFF PASS,
`test_clk` insertion 4.086 ns open). Release 1.1 is commit 4ce97db, tagged `v1.1` (run
layout-70, both verdicts SIGNOFF PASS, `core_clk` and `test_clk` insertion open). Release
1.0 is commit 30d5f53, tagged `v1.0`, on the former floorplan of three macro rows (run
layout-40, 6.92 mm2); it was not signed off, since `signoff run --release` on its build
ended SIGNOFF FAIL on the die goal alone.

Building and testing
--------------------

The repository builds from its own checkout with the installed tools and the
sky130 kit. `tools/` holds everything that names the synthesis, layout, simulation
and equivalence tools, with their versions and the step each one runs; the rest of
the repository speaks of them only through the make variables in `tools/tools.mk`.
The sign-off command `signoff` (version 1.6d) is a tool the project needs: it judges
the function, logic, timing, layout and decks, and only its SIGNOFF PASS counts as
signed off.

The test command, which `.ci/run` calls with the thread counts that it takes from the
machine (`THREADS=8 SIGNOFF_JOBS=5` on 15 cores, `THREADS=4` below 12 cores):

    make test THREADS=8 SIGNOFF_JOBS=5

`make test` runs two parts side by side. `make ci-bench` is `signoff run
signoff/nadir_demod.toml --only lock,design,bench,mutants,coverage`. `make ci` runs the
flow at full size through detailed routing and the last repairs, and then the gate on
router violations, unrouted nets, loose supplies, stray macros and slack that
`signoff/pending` does not list, and the equivalence proof of the last netlist against
the RTL. The early sign-off on the placed DEF and the floorplan and scan check start as
soon as placement ends, beside the later stages. The layout runs at a pinned thread
count, so that a CI run at eight threads writes the same final DEF as the release runs.
`make signoff` rebuilds every stage from a clean checkout to GDS and the hand-off views,
then runs the whole sign-off and the project's own checks in `checks/` (scan shift
through every chain with the capture of the flip-flops behind the shift hold
exceptions, a four-state reset check, Gray pointer delay and skew, clock skew and
insertion, the latency figures of the testbench runs, the eight-reset run on the RTL and
the netlist, the hand-off views, the gain loop and the floorplan).

CI times, from `.ci/run` with an empty home folder in a clean clone of commit 48e12d3
on 15 cores (eight layout threads, five sign-off jobs). Two simulations and a synthesis
of other work ran on the machine at the same time, so the layout steps are slower than
on an idle machine: the two long detailed routes of the last repairs took 753 and 699 s
here and 582 and 468 s in the eight-thread CI run of commit d8da59f.

| part | start (s) | time (s) |
| --- | --- | --- |
| sign-off bench group, 12 runs | 0 | 490 |
| sign-off coverage group | 0 | 494 |
| sign-off mutant group | 0 | 1,194 |
| synthesis and reference netlist | 0 | 29 |
| floorplan, grid, scan swap, placement | 29 | 30 |
| early sign-off (beside the tree and route stages) | 59 | 105 |
| clock trees | 60 | 28 |
| route | 88 | 398 |
| last repairs, 7 rounds | 486 | 2,001 |
| final stage | 2,487 | 10 |
| gate and equivalence proof (side by side) | 2,497 | 15 |
| whole run | 0 | 2,512 |

The last repairs bound CI: their rounds' detailed routes clear the crowded mouths of the
read strips mostly on one core (750 s of wall time for 950 s of CPU in round 1), so more
threads do not shorten them, and the sign-off groups end well before them. Cutting their
rounds would change the layout of the release, so CI lasts as long as the flow, about 32
minutes on the timings of commit d8da59f's run and 42 on this one, and does not reach
the aim of 30 minutes without dropping a check or changing the released layout.

Two report targets read the final layout for the records and the integration notes:
`make reset-outputs` gives the latest arrival from `core_rst_n`'s fall at the decoder
and configuration outputs, and `make clock-trace TRACE_CLOCK=core_clk TRACE_MODE=func`
traces a clock's latest and earliest sink stage by stage. Both fail when they cannot
read their inputs or find no path.

The design has one level, so no flat timing across a hierarchy is needed.

| folder | contents |
| --- | --- |
| `rtl/` | SystemVerilog, one module per file |
| `tests/` | the self-checking testbench and its generated cases |
| `model/` | the bit-exact reference model and the case generator |
| `constraints/` | SDC for the modes `func` and `shift` |
| `flow/` | layout scripts and settings, one script per stage |
| `checks/` | the project's own checks |
| `scripts/` | pin order and macro view generators, the two report scripts |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | the run table and the records of runs that decided something |
| `tools/` | tool command lines, synthesis script and tool notes |
