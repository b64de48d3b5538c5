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

The picture is the routed layout of run layout-96 (`make signoff` on commit 29dfb81),
the layout of release 1.6 (see Status): five macros along each
long edge, a pair at the east end of the centre between them, the four lane blocks at the
west end of the centre with their pins on the west edge, the clock pins in the second gaps
of the north and south rows, and the decoder pins on the east edge. Release 1.5 had
release 1.4's layout (layout-82), with the same floorplan.

Targets
-------

Every measured figure comes from run layout-96 (`make signoff THREADS=8
SIGNOFF_ARGS="--record -j 10"` in a clean clone of commit 29dfb81 inside the project's
folder, from an empty build folder; verdict **SIGNOFF PASS**, and every check of the
project's own passed), unless a row names another run. Runs are listed in
`runs/runs.rst`, release 1.6's in `runs/release_16.rst`, the sign-off excerpts in
`runs/signoff.rst`. The commits after 29dfb81 change records and documents, and move the
procedures that the last repairs, the clock ECO and the fence stage share into
`flow/eco_rules.tcl`; the flow then writes the same final DEF (run layout-97).

| target (Nadir-DEMOD requirements, section Targets and Also required) | limit | measured | check |
| --- | --- | --- | --- |
| core clock, setup at ss 1.60 V 100 C with 5% OCV | 9.411 ns, WNS >= 0 | +0.177 ns | sign-off slack |
| hold at ss, tt and ff, both modes | >= 0 | +0.107 ns | sign-off slack |
| slew, load and fanout | 0.5 ns | 0.481 ns worst, no pin over | sign-off electrical |
| clock-pin slew at tt | 150 ps | 137.3 ps | sign-off clocks |
| lane, decoder and configuration port budgets | 4.0, 3.8, 4.7 / 4.2 ns | in the SDC; every port slack met, least setup 0.125 ns at ss (`lane3_data[21]`, flat extracted) | sign-off slack, `check-views` |
| Gray pointers, each bit | <= 8 ns | 0.923 ns worst | `check-gray` |
| Gray pointers, bit-to-bit skew | <= 1.0 ns | 0.280 ns worst | `check-gray` |
| clock skew, lanes / core | 0.5 / 0.7 ns | 0.233 / 0.291 ns; test_clk 0.389 ns | `check-clocks` |
| insertion delay, every clock | <= 3.5 ns | lanes 3.245 ns, core_clk 3.004 ns, test_clk 3.445 ns (late-derated at ss) | `check-clocks` |
| fixed latency, release to east pins | <= 16 cycles + D, identical | 15 cycles + D; K 19 to 20 on every frame of the twelve runs | `check-latency` |
| lane-pin-to-release spread | <= 1 core cycle | 9.310 ns (0.99 cycle) worst within a run; eight resets within 0.92 cycle, RTL and netlist | `check-resets` |
| release-to-pins latency after every reset | identical | identical after every reset, RTL and netlist | `check-resets` |
| eight resets at M = 1, 12 words skew, +/-100 ppm | within 50,000 core cycles | 31,300 and 31,400 (testbench, lane 1 12.9 words ahead) | sign-off bench, `check-resets` |
| gain loop, sample to correcting gain | <= 8 core cycles | 3 to 4 over 246,281 corrections | `check-gain` on the RTL |
| throughput | 800 Mslot/s | 800.07 at +100 ppm | testbench workload |
| hand-off views against the flat design | port slack within 20 ps | within 18.4 ps at ss, 12.4 at tt, 7.9 at ff | `check-views` |
| cells | about 85,000 | 59,122 at four lanes | sign-off size |
| outline, halos included | <= 7 mm2; goal 5.75 mm2 at 2:1 | 5.740 mm2, 3552.58 x 1615.68 um, 2.199:1 (met) | sign-off goals, `check-floorplan` |
| utilization | 55% | 55.2% of the core less macros and halos, within 3 points of 55%; every region within 5 points of 55%: lane blocks 55.5 to 58.7%, open centre 54.9% | `check-floorplan` (64 of 64) |
| signal routing | met1 to met4 | met1 to met4; DRC and LVS clean | sign-off routing, drc, lvs |
| static IR drop | 1.5% per rail for the block's own grid (half of the 3%) | 0.044% (0.799 mV) on each rail, ideal supplies at the met5 pins; 238.6 mW | sign-off ir and power |
| testbench coverage | 90% lines and branches | 98.4% and 96.7% | sign-off coverage |
| mutants, all / control | 26 of 30 / 14 of 20 | 29 of 30 (1 proved equivalent) / 20 of 20 | sign-off mutants |

Status
------

**Signed off: release 1.6** (tag `v1.6`, commit 29dfb81) is the block to integrate. Its
run layout-96 (`make signoff THREADS=8 SIGNOFF_ARGS="--record -j 10"` in a clean clone of
commit 29dfb81, from an empty build folder, 46.6 minutes) ended **SIGNOFF PASS** with 30
groups passed (frozen, rebuilt, levels and record not applicable) and both faults caught,
every own check passed, and `signoff run --release` on the same build ended **SIGNOFF
PASS**. Release 1.6 holds the RTL that mends the fade bridge's reference move, with its
tests, laid out anew: layout-89's placement, trees at 46 sinks a leaf cluster and clock
ECO, with the fence stage after them (`flow/fences.tcl`), which takes the repair buffers
on paths with 2 ns of setup slack and 0.3 ns of hold slack out of a fence over 58% and
repairs those nets again on the extracted wires. That took lane 3's fence from 60.6%, over the floorplan check's bound
of 60%, to 58.7%. The layouts tried are in `runs/release_16.rst`.

Closed in release 1.6: a fade bridge that starts within about 12 words of
its stop, before the read has gained its head start, now ends at that marker when a lane
12 words ahead waits held to join: at a bridge's stop the reference moves onto the
lowest-index held lane that can join in the cycle in which the stop finds it, and that
cycle can be the release (design review BL-1 and BL-3). The head start of 5 slots, which
release 1.5 made by ECO, is in the RTL. The testbench's `clean` run goes on into the
three bridges of release 1.5's change and a new bridge that starts with the read of
pos 53; it fails on release 1.5's RTL at seed 10 and at seeds 12 to 19 and passes on the
new RTL (`runs/release_16.rst`). CI now takes about 15 minutes, against 56 minutes
on release 1.5 (Building and testing).

Closed in release 1.5: a returning lane that leads the pacing before a fade bridge by
12 words releases the bridge at its first whole marker, and a lane that leads the new
reference lane by 12 words is held at a bridge's release (design review BL-1 and BL-2,
`runs/release_15.rst`).

Closed in release 1.4: the six defects of release 1.3 that `runs/release_14.rst` lists,
each with a test that fails on release 1.3's RTL (the exceptions are below), the
report-lost bit, the interface and specification corrections, and `test_clk` insertion,
which layout-81 missed at 3.789 ns: the clock ECO stage (`flow/clock_eco.tcl`) rebuilds
each clock multiplexer as an AND-OR-invert gate with inverters beside it in place of the
tree buffers that it drove, which brings each domain's latest sink 0.10 to 0.32 ns earlier
in functional mode and 0.07 to 0.45 ns earlier in shift.

Open:

- on release 1.6's layout `test_clk` meets its insertion limit by 55 ps (3.445 ns, at an
  entry flip-flop of lane 3's elastic buffer), and the least port setup margin is
  0.125 ns at ss (`lane3_data[21]`, against the 4.0 ns lane input budget), so the front
  end must meet that budget in full.
- a lane that lags and is held, but not yet judged by the join window, when the last
  aligned lane drops at the common read of pos 54 or later: the bridge's first stop is a
  frame later, the lane reaches the overflow level while it waits, and the rest of that
  frame is delivered as LLRs of 0 (design review BL-4, found by the review's harness; no
  testbench run shows it). Release 1.5 has it too.
- tests that rest on the review's harness alone: no testbench run puts a held lane's reset
  into the first cycle of a stop (BL-3). The `clean` run's new bridge sets the clock phase
  at which release 1.5 fails; a change of the synchronizers' latency could move that phase.
- tests that do not show their defect on release 1.3: the fade-bridge input of the
  write-side drop defect (lane 1 twelve words ahead leaving reset 300 to 600 words before
  the marker that ends a bridge) did not reproduce it in the testbench or in a probe
  bench, so the `lane_reset` bridges pass on both releases; the time-out input of that
  defect is not in the testbench; the main testbench's report-header step passes on
  release 1.3, and only `check-reports` (two built lanes) shows that defect; the
  lane-reset window tests were shown failing on release 1.4's RTL with that one mend
  taken out, since the `lane_reset` run fails earlier on release 1.3's.
- one surviving mutant: `test_mode` stuck at 0 in the lane marker window's clear, which
  no run reaches because no run holds `test_mode` high with a lane in reset.
- the testbench's twelve runs took 39.6 s under the sign-off command in run layout-96, 43 s
  in its release run and 41 s in layout-95, against their 40 s aim, on a machine that ran
  every other sign-off group beside them; on a quiet machine they take about 29 s.
- release 1.6's route is layout-89's: it overflowed 19,894 tracks at the global route, and
  its detailed route closed with no violation in the router's first call.
- the fence stage removes buffers and buffers the same nets again: it chose 817 buffers
  (7,365 um2) in lane 3's fence and took out 796, and the fence's cell area fell by
  4,134 um2, so the fence stands 1.3 points under its bound. Its first extraction reads
  the joined nets unbuffered (3,217 pins with slew or load misses on release 1.6's layout,
  run layout-97) and the rounds repair them; the stage stops with an error if they do not
  close. It mends the symptom: the route stage's repair on global routes, which left the
  spare buffers, is unchanged.
- the clock ECO has no repair round: a slew miss that its own routing leaves stops it
  (layout-92, where a net the last repairs had left at 0.460 ns read 0.574 ns after it).
- the limitations that the specification lists under Open limitations, among them the
  payload windows that can still release the block (a window that recurs every frame,
  or one in the first frames after a core reset).

Release
-------

Release 1.6 is commit 29dfb81, tagged `v1.6`: run layout-96, `make signoff` from a clean
checkout and `signoff run --release` on the same build, both **SIGNOFF PASS**
(`runs/signoff.rst`), with every own check passed. Its hand-off views come from `make
views`, and `doc/integration.rst` gives its figures. The commits after 29dfb81 add its
records and documents and move the procedures that three layout stages share into one
file; the flow then writes the same final DEF (run layout-97). The bridge-lead ECO that release 1.5
carried is not needed by this layout: its scripts, patches and sign-off configuration
stay in `eco/bridge_lead/`, outside the build and CI, and run at commit b8240b8.

Release 1.5 is commit b8240b8, tagged `v1.5`: run bridge-lead-2, `make signoff` from a
clean checkout and `signoff run --release` on the same build (`runs/signoff.rst`). It is
release 1.4's layout with the bridge-lead ECO: the RTL and testbench patches, applied to a
copy of the sources, and two OR gates put into release 1.4's final database by the
lost-report change's layout script, so `rtl/` and `tests/` at that commit are release
1.4's. Its layout is `build/bridge_lead/final`, from which `make views` writes the
hand-off views. The ECO's scripts, patches and sign-off configuration stay in
`eco/bridge_lead/`, outside the build and CI, and run at commit b8240b8
(`make bridge-lead`). Layout-83, its mended RTL laid out anew at commit 3ed6950, did not
converge (`runs/release_15.rst`).

Release 1.4 is commit 9e1d46b, tagged `v1.4`: run layout-82, `make signoff` from a clean
checkout and `signoff run --release` on the same build (`runs/signoff.rst`). It is a new
layout of RTL that mends six defects of release 1.3
and carries the report-lost bit of the SNR report (`runs/release_14.rst`): a lane's
write side could drop words that the core still counted, so that a lane ran aligned out
of step after a search command, a time-out or a bridge (the overflow level is now 28,
a start releases as the reference lane reaches R, a bridge's stop releases from R to 27
with `STATUS` [6] held through the catch-up, and a lane that enters SEARCH with 20 words
or more drains first); a full search could release on a payload window (after a release,
a marker needs a second one a frame later); a lane reset left the marker window filled;
an SNR report could carry the previous frame's header; the `LANE_EN` bits of lanes that
are not built read back; and `WEIGHT0` to `WEIGHT3` kept the last weight during a search.
The design review's rows DR-38 to DR-46 hold the review of the changed deskew rules.
The layout is layout-81's placement, trees and routes with the clock ECO stage after the
last repairs, which layout-81 had missed `test_clk` insertion without. Its hand-off
views come from `make views` on layout-82, as release 1.3's did.
The lost-report change was first made as an ECO on release 1.3's database; its scripts,
patches and sign-off configuration stay in `eco/lost_report/`, outside the build and CI,
and run at commit 4ef6a7e (`make lost-report`).

Release 1.3 is commit 218d62d, tagged `v1.3`: run layout-78, `make signoff` from a clean
checkout and `signoff run --release` on the same build, both **SIGNOFF PASS**
(`runs/signoff.rst`). Its hand-off views come from `make views`: GDS, LEF, Liberty at ss,
tt and ff (each written in a session of its own with one corner loaded), the netlist,
SPEF, the SDC of each mode, the pin order and the chain file; `doc/integration.rst`
gave what chip integration needed for it. Nothing was open in it. The commits after
218d62d up to 644ca21 add its records, documents and the lost-report ECO, and change no
stage's inputs of that layout.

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
signoff/nadir_demod.toml --only lock,design,bench,mutants,coverage`, followed by the
`clean` run's fade bridges at eight more seeds (`make check-bridge`). `make ci` runs the
flow at full size through detailed routing, the last repairs, the clock ECO and the fence
stage, and then
the gate on router violations, unrouted nets, loose supplies, stray macros and slack that
`signoff/pending` does not list, and the equivalence proof of the last netlist against
the RTL. The early sign-off on the placed DEF and the floorplan and scan check start as
soon as placement ends, beside the later stages. The layout runs at a pinned thread
count, so that a CI run at eight threads writes the same final DEF as the release runs.
`make signoff` rebuilds every stage from a clean checkout to GDS and the hand-off views,
then runs the whole sign-off and the project's own checks in `checks/` (scan shift
through every chain with the capture of the flip-flops behind the shift hold
exceptions, a four-state reset check, Gray pointer delay and skew, clock skew and
insertion, the latency figures of the testbench runs, the eight-reset run on the RTL and
the netlist, the hand-off views, the gain loop, `LANE_EN` on blocks built with two and
three lanes, the SNR report headers of a two-lane block, the floorplan, and the `clean`
run at eight more seeds, `check-bridge`).

On release 1.6, `.ci/run` with an empty home folder in a clean clone of commit 2ccd3cd on
15 cores (eight layout threads, five sign-off jobs, an otherwise idle machine) passed in
880 s, within the 30-minute aim, and wrote layout-96's final DEF (f2a72679). The sign-off's
bench, coverage and mutant groups passed after 154, 155 and 399 s, and `check-bridge`
passed 8 of 8 runs after them. The flow bound the run: synthesis to the clock trees took
1.3 minutes, the route stage 4.8 minutes, the last repairs 6.2 minutes, the clock ECO
0.5 minute and the fence stage 1.5 minutes, and the gate (worst setup +0.021 ns and hold
+0.125 ns in the flow's timing) and the equivalence proof (EQUIVALENT) ended at 880 s.
At commit d4591fe, with the shared procedures of the layout-editing stages, the same run
passed in 881 s and wrote the same final DEF.
On release 1.5 the same run took 3,375 s, bound by the mutant group: the sign-off command
builds the testbench with Verilator, which then wrote the twelve runs as
one function of 13.5 MB that its compiler took about 13 minutes for, in each group. Each
run is now a process of its own in the testbench, and the build takes under a minute
(`runs/release_16.rst`).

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
| `eco/` | the ECOs on released layouts, outside the build and CI: `bridge_lead` (release 1.5, run at commit b8240b8) and `lost_report` (run at commit 4ef6a7e) |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | the run table and the records of runs that decided something |
| `tools/` | tool command lines, synthesis script and tool notes |
