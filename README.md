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

The picture is the routed layout of run layout-82 (`make signoff` on commit 9e1d46b,
RTL 3206336), the layout of release 1.4, which release 1.5 keeps but for the two gates
of its ECO: five macros along each long edge, a pair at the
east end of the centre between them, the four lane blocks at the west end of the centre
with their pins on the west edge, the clock pins in the second gaps of the north and
south rows, and the decoder pins on the east edge.

Targets
-------

Every measured figure comes from run bridge-lead-2 (`make signoff THREADS=8
SIGNOFF_ARGS="--record -j 10"` in a clean clone of commit b8240b8, from an empty build
folder; verdict **SIGNOFF PASS**, and every check of the project's own passed; `signoff
run --release` on the same build, **SIGNOFF PASS**). It rebuilt release 1.4's layout,
with the same final DEF as layout-82 (SHA-256 635c945c), and then the bridge-lead ECO on
it: two gates added, the five nets that they touch routed again and three beside them
moved by the router, no cell moved (`runs/release_15.rst`). Runs are listed in
`runs/runs.rst`, release 1.5's in `runs/release_15.rst`, the sign-off excerpts in
`runs/signoff.rst`. The commits after b8240b8 change records, documents and the frozen
check's stated reason, and no layout input or check.

| target (Nadir-DEMOD requirements, section Targets and Also required) | limit | measured | check |
| --- | --- | --- | --- |
| core clock, setup at ss 1.60 V 100 C with 5% OCV | 9.411 ns, WNS >= 0 | +0.164 ns | sign-off slack |
| hold at ss, tt and ff, both modes | >= 0 | +0.108 ns | sign-off slack |
| slew, load and fanout | 0.5 ns | 0.469 ns worst, no pin over | sign-off electrical |
| clock-pin slew at tt | 150 ps | 137.3 ps | sign-off clocks |
| lane, decoder and configuration port budgets | 4.0, 3.8, 4.7 / 4.2 ns | in the SDC; every port slack met, least setup 0.296 ns at ss (`lane3_data[10]`, flat extracted) | sign-off slack, `check-views` |
| Gray pointers, each bit | <= 8 ns | 1.087 ns worst | `check-gray`, `runs/gray_skew.rst` |
| Gray pointers, bit-to-bit skew | <= 1.0 ns | 0.406 ns worst | `check-gray`, `runs/gray_skew.rst` |
| clock skew, lanes / core | 0.5 / 0.7 ns | 0.299 / 0.401 ns; test_clk 0.605 ns | `check-clocks` |
| insertion delay, every clock | <= 3.5 ns | lanes 3.135 ns, core_clk 3.135 ns, test_clk 3.478 ns (late-derated at ss) | `check-clocks` |
| fixed latency, release to east pins | <= 16 cycles + D, identical | 15 cycles + D; K 19 to 20 on every frame of the twelve runs | `check-latency` |
| lane-pin-to-release spread | <= 1 core cycle | 9.310 ns (0.99 cycle) worst within a run; eight resets within 0.94 cycle, RTL and netlist | `check-resets`, `runs/eight_resets.rst` |
| release-to-pins latency after every reset | identical | identical after every reset, RTL and netlist | `check-resets`, `runs/eight_resets.rst` |
| eight resets at M = 1, 12 words skew, +/-100 ppm | within 50,000 core cycles | 31,300 and 31,400 (testbench, lane 1 12.9 words ahead) | sign-off bench, `check-resets` |
| gain loop, sample to correcting gain | <= 8 core cycles | 3 to 5 over 242,651 corrections | `check-gain` on the RTL |
| throughput | 800 Mslot/s | 800.07 at +100 ppm | testbench workload |
| hand-off views against the flat design | port slack within 20 ps | within 14.5 ps at ss, 10.6 at tt, 6.7 at ff | `check-views` |
| cells | about 85,000 | 58,355 at four lanes (synthesis of the patched RTL; the layout keeps release 1.4's 58,446 and the ECO's two gates) | sign-off size |
| outline, halos included | <= 7 mm2; goal 5.75 mm2 at 2:1 | 5.740 mm2, 3552.58 x 1615.68 um, 2.199:1 (met) | sign-off goals, `check-floorplan` |
| utilization | 55% | 54.4% of the core less macros and halos, within 3 points of 55% | `check-floorplan` (64 of 64) |
| signal routing | met1 to met4 | met1 to met4; DRC and LVS clean | sign-off routing, drc, lvs |
| static IR drop | 1.5% per rail for the block's own grid (half of the 3%) | 0.044% (0.799 mV) on each rail, ideal supplies at the met5 pins; 236.5 mW | sign-off ir and power |
| testbench coverage | 90% lines and branches | 98.6% and 96.9% (patched RTL, the change's run included); 98.4% and 96.7% by the twelve runs alone, at the release | sign-off coverage |
| mutants, all / control | 26 of 30 / 14 of 20 | 29 of 30 (1 proved equivalent) / 20 of 20 | sign-off mutants |

Status
------

**Signed off.** Release 1.5 is release 1.4's layout with the bridge-lead ECO. Run
bridge-lead-2 (`make signoff` in a clean clone of commit b8240b8 inside the project's
folder, eight threads, with `--record`, from an empty build folder) ended **SIGNOFF
PASS** with 31 groups passed (rebuilt, levels and record not applicable), and every own
check passed, with the same clock, Gray, view and latency reports as layout-82.
`signoff run --release` on the same build ended **SIGNOFF PASS** with 32 groups. The
change's run is not among the testbench's twelve runs, the most that the sign-off command
takes: it is the configuration's extra bench, which counts in the coverage and mutant
groups but not at a release, and the own check `check-bridge`, which runs it at eight
seeds on the patched copy and which the sign-off's fault runs with the head start taken
out (caught: 8 of 8 runs fail). The earlier run bridge-lead-1 (commit 46b5d23) ended
SIGNOFF FAIL on that fault alone, when it was set to a group that does not run the
extra bench (`runs/release_15.rst`).

Release 1.4 (layout-82) was signed off the same way (`runs/signoff.rst`).

Closed in release 1.5: a returning lane that leads the pacing before a fade bridge by
12 words now releases the bridge at its first whole marker, and a lane that leads the new
reference lane by 12 words is held at a bridge's release. A bridge starts with 5 read
slots to make up, so the bridged read runs 5 words ahead of that pacing. The change's
test, `bridge_lead` in the patched testbench, fails on release 1.4's RTL at every one of
eight seeds tried and passes with the change (`runs/release_15.rst`); its review is rows
BL-1 and BL-2 of the design review.

Closed in release 1.4: the six defects of release 1.3 that `runs/release_14.rst` lists,
each with a test that fails on release 1.3's RTL (the exceptions are below), the
report-lost bit, the interface and specification corrections, and `test_clk` insertion,
which layout-81 missed at 3.789 ns: the clock ECO stage (`flow/clock_eco.tcl`) rebuilds
each clock multiplexer as an AND-OR-invert gate with inverters beside it in place of the
tree buffers that it drove, which brings each domain's latest sink 0.10 to 0.32 ns earlier
in functional mode and 0.07 to 0.45 ns earlier in shift.

Open:

- `test_clk` meets its insertion limit by 22 ps, at lane 1, whose feed passes the port
  buffer and two inverters; a buffer of its own on the pin's net, which would save
  0.23 ns, takes that net's slew over the limit. The clock trees of lanes 1 and 3 and of
  the core came out 0.3 to 0.5 ns deeper on layout-81 than on release 1.3's layout, and
  no change to the tree stage tried here made all five shallower without losing setup in
  the last repairs (`runs/release_14.rst`).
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
- the testbench's twelve runs took 35.0 s under the sign-off command in run
  bridge-lead-2 and 37.4 s in its release run (48 s in layout-82's run, on a busier
  machine), within their 40 s aim; the change's extra run adds about 2 s.
- the route of layout-81, which layout-82 keeps but for the clock ECO's 32 nets,
  overflowed 20,336 tracks at the global route (layout-78: 10,967), and its detailed
  route closed with no violation.
- the least port setup margin is 0.296 ns at ss (`lane3_data[10]`, against the 4.0 ns
  lane input budget), since the clock ECO brought the lane clocks up to 0.32 ns earlier,
  so the front end must meet that budget in full.
- the limitations that the specification lists under Open limitations, among them the
  payload windows that can still release the block (a window that recurs every frame,
  or one in the first frames after a core reset), and a bridge that starts within about
  12 words of its stop, before the read has gained its head start of 5 words, where a lane
  12.2 words or more ahead can still reach the overflow level while the reference moves
  onto it (design review BL-1; no test shows it: 120 runs of that input passed).

Release
-------

Release 1.5 is commit b8240b8, tagged `v1.5`: run bridge-lead-2, `make signoff` from a
clean checkout and `signoff run --release` on the same build (`runs/signoff.rst`). It is
release 1.4's layout with the bridge-lead
ECO (`eco/bridge_lead/`, `make bridge-lead`): the RTL and testbench patches, applied to a
copy of the sources, and two OR gates put into release 1.4's final database by the
lost-report change's layout script, so `rtl/` and `tests/` stay as release 1.4 has them.
Its layout is `build/bridge_lead/final`, from which `make views` writes the hand-off
views. Layout-83, the mended RTL laid out anew at commit 3ed6950, did not converge and is
recorded in `runs/release_15.rst`.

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
signoff/nadir_demod_bridge_lead.toml --only lock,design,bench,mutants,coverage` on the
release's patched copy of the sources (`make bridge-lead-src`), followed by the change's
run at eight seeds on that copy (`make release-check-bridge`). `make ci` runs the
flow at full size through detailed routing, the last repairs and the clock ECO, and then the gate on
router violations, unrouted nets, loose supplies, stray macros and slack that
`signoff/pending` does not list, and the equivalence proof of the last netlist against
the RTL, beside the release's ECO (`make bridge-lead`), which stops on a router violation
or on a limit that its two gates break. The early sign-off on the placed DEF and the floorplan and scan check start as
soon as placement ends, beside the later stages. The layout runs at a pinned thread
count, so that a CI run at eight threads writes the same final DEF as the release runs.
`make signoff` rebuilds every stage from a clean checkout to GDS and the hand-off views,
then runs the whole sign-off and the project's own checks in `checks/` (scan shift
through every chain with the capture of the flip-flops behind the shift hold
exceptions, a four-state reset check, Gray pointer delay and skew, clock skew and
insertion, the latency figures of the testbench runs, the eight-reset run on the RTL and
the netlist, the hand-off views, the gain loop, `LANE_EN` on blocks built with two and
three lanes, the SNR report headers of a two-lane block, the floorplan, and the
change's run at eight seeds on the patched copy, `check-bridge`).

On release 1.5, `.ci/run` with an empty home folder in a clean clone of commit 67127c7 on
15 cores (eight layout threads, five sign-off jobs, an otherwise idle machine) passed in
3,375 s: the flow, the gate, the equivalence proof (EQUIVALENT) and the bridge-lead ECO
ended after about 11 minutes, the sign-off's bench and coverage groups at 2,227 s, and its
mutant group, done at 3,357 s, bound the run; `check-bridge` then passed 8 of 8 runs.

On release 1.4, `.ci/run` with an empty home folder in a clean clone of commit 5e1625f on
15 cores (eight layout threads, five sign-off jobs, an idle machine) passed in 1,957 s:
the flow through the clock ECO, the early sign-off, the floorplan check, the gate and the
equivalence proof (EQUIVALENT) ended after 802 s, and the sign-off's mutant group, done at
1,954 s, bound the run. Layout-82's flow, from synthesis to GDS, the views and the picture,
took 14 minutes 39 seconds at eight threads (four rounds of the last repairs, 5 minutes
53 seconds, and 31 seconds of clock ECO), against about 40 minutes for layout-78 (seven
rounds). The figures below are release 1.3's. CI times, from `.ci/run` with an empty home folder in a clean clone
of commit 48e12d3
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

On release 1.3's layout the last repairs bound CI: their rounds' detailed routes cleared
the crowded mouths of the read strips mostly on one core, and CI did not reach the aim of
30 minutes. On release 1.4's layout those rounds are short, and the sign-off's mutant
group bound the run (above).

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
| `eco/` | the ECOs on released layouts: `bridge_lead` (release 1.5) and `lost_report` (run at commit 4ef6a7e) |
| `doc/` | specification, interface, integration notes, review table |
| `runs/` | the run table and the records of runs that decided something |
| `tools/` | tool command lines, synthesis script and tool notes |
