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

The picture is the routed layout of run layout-16 (flow commit 95b6899, RTL df6298f): the west region with the four
lane strips, two bands between the three rows of four macros, and the decoder
pins on the east edge.

Targets
-------

Measured figures name the run that gave them. Runs are listed in `runs/runs.rst`,
the sign-off run's excerpts in `runs/signoff.rst`.

| target (Nadir-DEMOD requirements, section Targets and Also required) | limit | measured | run, commit |
| --- | --- | --- | --- |
| core clock, setup at ss 1.60 V 100 C with 5% OCV | 9.411 ns, WNS >= 0 | +0.221 ns (layout-13, e9096b1); met at sign-off in layout-16 | sign-off slack |
| slew at ss | 0.5 ns | 698 scan-enable pins over, worst 1.013 ns (missed) | sign-off electrical, layout-16 |
| hold at ss, tt and ff | >= 0 | met in both modes at every corner (shift was -0.213 ns in layout-13) | sign-off slack, layout-16, 95b6899 |
| lane, decoder and configuration port budgets | 4.0, 3.8, 4.7 / 4.2 ns | in the SDC; slack met in func | sign-off, layout-13 |
| Gray pointers, each bit | <= 8 ns | 0.906 ns worst | `check-gray`, layout-13 |
| Gray pointers, bit-to-bit skew | <= 1.0 ns | 0.285 ns worst | `check-gray`, layout-13 |
| clock skew, lanes / core | 0.5 / 0.7 ns | 0.316 / 0.756 ns (core missed; 0.511 ns in layout-13) | `check-clocks`, layout-16 |
| insertion delay, every clock | <= 3.5 ns | lanes 2.71 ns; core_clk 3.780 ns (missed); test_clk 5.575 ns in layout-15 (missed) | `check-clocks`, layout-16 |
| fixed latency, release to east pins | <= 16 cycles + D, identical | 15 cycles + D; K 19 to 20 on every frame | testbench, `check-latency`, df6298f |
| lane-pin-to-release spread | <= 1 core cycle | 0 and 1 cycle over eight resets | testbench eight_resets, df6298f |
| eight resets at M = 1, 12 words skew, +/-100 ppm | within 50,000 core cycles | 31,091 and 31,268 | testbench eight_resets, df6298f |
| gain loop, sample to correcting gain | <= 8 core cycles | 3 (4 with an idle cycle) | specification, Gain loop closure |
| throughput | 800 Mslot/s | 800.07 at +100 ppm | testbench workload, df6298f |
| cells | about 85,000 (ceiling 170,000) | 58,343 at four lanes | synthesis, df6298f |
| outline, halos included | <= 7 mm2, about 2:1 | 6.79 mm2, 3496.0 x 1942.1 um, 1.80:1 | layout-13 |
| utilization | 55% | at most 55% per region on the placed layout; about 35% overall, because the bands are sized by their wires; four read strips at 60.4 to 65.6% on the final layout (missed) | floorplan check, layout-16 |
| signal routing | met1 to met4 | met1 to met4; detailed route clean | sign-off routing, layout-13 |
| static IR drop | 3% per rail | not measured (power and ir stopped on a netlist name clash) | sign-off, layout-13 |
| testbench coverage | 90% lines and branches | 97.1% and 94.3% | sign-off coverage, df6298f |
| mutants, all / control | 26 of 30 / 14 of 20 | 28 of 30 / 17 of 20 | sign-off mutants, df6298f |

Status
------

The design is **not signed off**. The whole sign-off run on layout-13 and the
sign-off's slack, electrical and parasitics groups on layout-16 left open items,
each listed in `signoff/pending` with its figure; `runs/signoff.rst` and
`runs/clock_trees.rst` have the verdicts and excerpts. Figures are from commit
95b6899 and before, as each row names.

Closed (figures from the runs named in the table):

- the full RTL at four lanes, with the fixes of both reviews of the plan except the
  all-aperture fade (see `doc/design_review.rst`); RTL freeze is declared at commit
  df6298f, after which an RTL change needs a reason from a report, a review or a
  failing test;
- the testbench, twelve runs in 29.5 s, every LLR against the reference model in
  the workload, rep_change, fade, low_snr, clean and marker_loss runs; coverage
  97.1% of lines and 94.3% of branches; mutants 28 of 30 and 17 of 20;
- placement, clock trees, routing with no router violation and no antenna fault,
  GDS, LVS, the hand-off views (`make views`);
- in the sign-off run: lock, design, size, bench, coverage, mutants, grid, macros,
  placement, antenna, routing, corners, clocks, sdc, constrained, exceptions, lvs,
  and functional setup and hold at every corner;
- the project's checks: scan shift through all 16 chains of the final netlist, Gray
  pointer delay and skew, latency figures of the testbench runs.

Open:

- the whole sign-off last ran on layout-13. There the netlist-reading checks (rtl,
  equiv, structure, crossings, gatesim on the final netlist, power, ir) stopped on
  a cell and a net of one name, and 1,068 nets had no parasitics for a related
  naming fault. The flow names them apart since be8586f, and on layout-16 every net
  carries parasitics; the whole run on the current flow is still to be made;
- slew at ss on 698 scan-enable leaf pins (worst 1.013 ns), core_clk insertion up
  to 3.780 ns with 0.756 ns of skew, test_clk insertion, and four read strips over
  55% on the final layout (layout-16);
- overall utilization of about 35% against 55%, because the bands are sized by
  their wires; static IR drop not yet measured; the all-aperture fade case of the
  plan's second review, which is not built;
- the locked IR limit gives this level the whole 3% per rail, which the chip grid
  must share (`ir_share` in `signoff/pending`).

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
reset check, Gray pointer delay and skew, clock skew and insertion, and the
latency figures of the testbench runs).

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
