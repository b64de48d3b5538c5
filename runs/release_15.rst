Release 1.5: fade bridge head start by ECO
==========================================

Release 1.5 mends one defect of release 1.4. A returning lane whose path leads the pacing before a fade bridge by 12 words
could reach the overflow level of 28 as a HELD lane before the bridged read reached its
stop before pos 54, so the bridge ended a frame late, or in a full search after a bridge
of almost three frames, and the frame that the lane carried reached the decoder as LLRs
of 0. A lane leading the new reference lane by 12 words could be left out of a bridge's
release by the same cause. A bridge now starts with 5 read slots to make up
(``BRIDGE_LEAD`` in the patched ``deskew_ctrl``), taken in the pattern's next 5 idle
cycles, so the bridged read runs 5 words ahead of the pacing before the bridge. The
rules are in the specification (Fade bridge, Sizes and margins) and the review's rows
BL-1 and BL-2 in the design review. The change was first made in the RTL and laid out
anew (layout-83), which did not converge, and is released as an ECO on release 1.4's
final database (``eco/bridge_lead/``, ``make bridge-lead``), so ``rtl/`` and the
testbench in ``tests/`` stay as release 1.4 has them and the patches in
``eco/bridge_lead/`` carry the change and its test.

Test against release 1.4
------------------------

The new run ``bridge_lead`` of the patched testbench (case ``clean``, +100 ppm against the nominal core period of
9.41176 ns, seed 12) resets lanes 0, 1 and 2 just after pos 63 of frame 2, so that the
bridge runs almost three frames, and lets lane 2 return alone; lane 2 leads lane 0, the
reference lane before the bridge, by 12 words and 0.9 of a word of clock phase. It must
release the bridge at pos 54 of frame 5 as the reference lane, and the frame must carry
LLRs. Two more bridges follow: lane 0 returns alone, 12.9 words behind lane 2's pacing,
and lanes 1 and 2 return together with lane 2 9 words ahead of lane 1, which takes over.
Built by Verilator with behavioural models of the kit cells:

========================  ==============================  ==============================
RTL                       seed 12 (the bench's)           seeds 13 to 19
========================  ==============================  ==============================
release 1.4 (9e1d46b)     fails: ``STATUS`` 0x00 at pos   fail, all seven, the same way
                          600 of frame 5, a full search
                          in place of the release
patched (3ed6950)         passes                          pass
========================  ==============================  ==============================

On release 1.4 lane 2 was HELD at frame 5's marker with 6 words and reached 27 as the
read arrived at the stop; the reference moved onto it in the next cycle, in which it
reached 28 and searched again, and the third bridged frame's header count started a full
search. At the SDC's core period of 9.411 ns, 81 ppm fast, the lanes ran only
19 ppm fast against the read and release 1.4 failed at one seed of eight, which is why
the run sets the nominal period. The bench holds twelve runs, the most that the sign-off
command takes, so the run is the ECO configuration's extra bench, which counts in the
coverage and mutant groups but not at ``signoff run --release``. The own check
``check-bridge`` (``make release-check-bridge``) runs it at seeds 12 to 19 on the patched
copy, and the sign-off's fault runs that check with the head start taken out. The ``lane_reset`` run's leading-lane bridges now also
require lane 1, 12 words ahead of the reference lane, in the bridge's release; on release
1.4's RTL that check failed at two of six seeds (21 and 24) and passed at the bench's
seed 4.

Phase sweep
-----------

A probe copy of the testbench, not committed, printed the deskew's occupancies at each
bridge's release and the stop slot in which a lagging lane became HELD, over 24 random
phase sets of ``bridge_lead`` with lane 0's clock 0.07 to 0.97 of a word after lane 2's,
at +100 and -100 ppm against the nominal core period:

===========  ==========================  ===================================  ================================
lead slots   bridges, core period        leading lane at the release (words)  lagging lane HELD in stop slot
===========  ==========================  ===================================  ================================
0 (1.4)      1.6 frames, 9.411 ns        27, then 28 and SEARCH (seed 1)      not reached
4            1.6 frames, 9.411 ns        21 to 24                             7 to 11 (of 16)
5            1.6 frames, 9.411 ns        20 to 22                             8 to 12 (of 16)
5            2.9 frames, 9.41176 ns      20 to 24                             6 to 12 (of 16)
===========  ==========================  ===================================  ================================

At 9.411 ns the +100 and -100 ppm runs put the lanes 19 ppm fast and 181 ppm slow against
the read, so the last row, at the nominal period, is the one within the specification's
offsets.

The review's cycle model, over every phase, gives at most 25 words and a HELD lane in
cycle 8 to 14 of a stop that ends with its 17th slot; the specification takes those
bounds.

Layout-83: the mended RTL laid out anew
---------------------------------------

``make flow THREADS=8`` on commit 3ed6950 synthesized 58,494 cells (58,446 in release
1.4) and reached the route stage with +0.692 ns of setup after the clock trees, but the
route stage ended at -2.272 ns. The worst path ran from ``u_demap.max_slots[36]`` to
``u_demap.difference[33]``, whose cells lie within 260 um of each other beside the west
corner of the centre pair, the crowded gcells of every layout since layout-74 (horizontal
usage 28 to 30 on a capacity of 16 to 18). The global router sent one of its nets, driven
by a drive-4 inverter that repair had added, across the whole die::

    3    0.665    2.739    1.466   12.640 ^ rebuffer35193/Y (sky130_fd_sc_hd__inv_4)
    1    0.010    0.623    1.881   14.521 v u_demap._07096_/Y (sky130_fd_sc_hd__nand2_1)
                                   -2.262   slack (VIOLATED)

and ``cfg_out_data[5]`` missed by 2.50 ns the same way. The last repairs' rounds rerouted
855, then 283 nets and ended at -1.352 and -2.698 ns, so the run was stopped in round 3.
The mend changes the next state of two bits of one count, so it was made as an ECO on
release 1.4's final database instead, where the crowded corner keeps its released routes.

The ECO
-------

The RTL patch (``eco/bridge_lead/rtl.patch``) keeps the count's reset value at 0, so
that its flip-flops keep their type; outside a bridge the count then holds 5 from the
cycle after the core reset. Synthesis of the patched copy with the release's script, and
the lost-report change's cone generator, gave a cone of 337 cells, since the count's next
state reads the common read. Bits 0 and 2 are the ones that the head start sets, and their
released next state is 0 outside a bridge, so the cone is written by hand
(``eco/bridge_lead/cone.tcl``): each register takes the OR of its released next state
and the inverted bridge flag, the output of the inverter behind the AND of the release
and no lane aligned. The lost-report change's layout script puts it in:

=====================  ==========================  ==========================
figure (flow timing)   release 1.4 (layout-82)     bridge-lead ECO
=====================  ==========================  ==========================
setup at ss            +0.078 ns                   +0.078 ns
hold at ff             +0.120 ns                   +0.120 ns
electrical misses      0                           0
cells added            -                           2 (``or2_1``)
cells moved            -                           0
nets routed again      -                           8
=====================  ==========================  ==========================

The script routes again the five nets that the gates touch: the two new nets to the
registers' D pins, the two next-state nets that now end at the gates, and the bridge
flag, which gains two loads. The detailed router also moved the wires of three nets
beside them (``u_receive._0460_``, ``u_receive.deskew._0853_`` and ``_1594_``), whose
pins are unchanged, so the sign-off's frozen check counts 8 nets routed again.

The equivalence proof of the sign-off run below compares the patched netlist with the
patched RTL, which shows that the two gates give the RTL's next state.

Sign-off: run bridge-lead-1
---------------------------

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 10"`` ran in a clean clone of commit
46b5d23 from an empty build folder, in 110 minutes. The flow rebuilt release 1.4's layout
with the same final DEF as layout-82 (SHA-256 635c945c), and the ECO added its two gates
(final DEF 00aeef45). The sign-off of ``signoff/nadir_demod_bridge_lead.toml`` ended::

    PASS  frozen       6 of 6 items passed, 262 s
    PASS  equiv        6 of 6 items passed, 1063 s
    PASS  coverage     3 of 3 items passed, 3040 s
    PASS  bench        20 of 20 items passed, 3149 s
    PASS  slack        42 of 42 items passed, 3155 s
    PASS  mutants      2 of 2 items passed, 3510 s
    PASS  goals        4 of 4 items passed, 0 s
    FAIL  faults       0 of 1 items passed, 2119 s
    SIGNOFF FAIL nadir_demod_bridge_lead (not signed off): 29 passed; failed: faults; not applicable: lock, rebuilt, levels, record

    faults bridge_lead_0: no item of bench went from pass to fail
    goals cells_added 2 (at most 2); cells_moved_unchanged -2 (at most 0)
    slack setup/func/ss_100C_1v60 0.16432 ns, hold/func/ff_n40C_1v95 0.1083 ns

The fault took the head start away and was set to fail the bench group, but the change's run
is an extra bench, which the command runs in the coverage and mutant groups only; the
bench group's twelve runs passed on the faulted copy as on release 1.4. In the same run
the change's run passed in the coverage and mutant groups on the patched RTL::

    [bridge_lead] frame 5 released by lane 2: 1899 of 2016 valid cycles with LLRs
    [bridge_lead] frame 10 released by lane 0: 1890 of 2016 valid cycles with LLRs
    [bridge_lead] frame 15 released by lane 1: 2013 of 2016 valid cycles with LLRs
    BENCH PASS

Commit 05e4d82 gives the fault to the mutant group, whose runs with no mutant on must all
pass. ``signoff run --only faults`` with it on the same build ran the faulted copy's mutant
group, which failed on the change's run::

    ERROR mutants      0 of 1 items passed, 992 s
            error run: with no mutant on, run test=bridge_lead,ppm=100,period_ns=9.41176,seed=12 of nadir_demod_tb does not pass on the RTL as Yosys reads it: BENCH FAIL: 6 errors in run bridge_lead
    212187.564 ns ERROR [bridge_lead] edge 22545: read of 0x10 gave 0x00, expected 0xa4 (mask 0xff)

Its run of the same group without the fault had not ended when these records were
written, so the fault check has no verdict.

The project's own checks passed on the ECO's layout and the patched RTL, and the clock,
Gray pointer, view and latency reports equal layout-82's byte for byte. The floorplan
check failed, reading ``build/bridge_lead/final/../floorplan/floorplan.def`` for the
fences; commit 05e4d82 gives it the flow's floorplan, and ``make check-floorplan`` on the
ECO's final DEF then passed, 64 of 64, on the same build. ``signoff run --release`` was
not run.

=========================  =====================  ==========================
figure                     layout-82 (1.4)        bridge-lead-1 (1.5)
=========================  =====================  ==========================
setup at ss                +0.165 ns              +0.164 ns
hold at ff                 +0.108 ns              +0.108 ns
worst slew at ss           0.469 ns               0.469 ns
clock-pin slew at tt       137.3 ps               137.3 ps
IR drop                    0.044%                 0.044%
power                      236.5 mW               236.5 mW
placed cells               80,735                 80,737
coverage, lines/branches   98.4% / 96.7%          98.6% / 96.9%
mutants, all/control       29 of 30 / 20 of 20    29 of 30 / 20 of 20
bench, twelve runs         48.0 s                 34.6 s
=========================  =====================  ==========================

Sign-off: run bridge-lead-2
---------------------------

An extra bench counts in the coverage and mutant groups but not at ``signoff run
--release``, so a fault that only those groups catch could not pass at a release. Commit
b8240b8 adds the own check ``check-bridge``, which runs the change's run at seeds 12 to 19
on the patched copy (``make release-check-bridge``, which does not make the copy again),
and gives it the fault: ``make signoff`` and ``make ci-bench`` run it too. Two
faults-only runs of that configuration on bridge-lead-1's build decided its form. In the
first the check's text of failure stood in the recipe that make echoed, so the clean copy
printed it too and the fault check failed on that; the recipe is now silent. In the second
the check passed 8 of 8 runs without the fault and failed 8 of 8 with it, each with
``STATUS`` 0x00 where 0xA4 is expected after the first bridge, and the fault check failed
only on the open row, which nothing failed under any more and which was removed. Two
starts of ``make signoff`` before the run below were stopped within minutes, during
synthesis and the route stage, so that the run would take b8240b8 and stand inside the
project's folder, where the lock is compared; they judged nothing.

``make signoff THREADS=8 SIGNOFF_ARGS="--record -j 10"`` then ran in a clean clone of
commit b8240b8 inside the project's folder, from an empty build folder, in 76 minutes. It
wrote the same final DEFs as bridge-lead-1 (635c945c, then 00aeef45 after the ECO) and
ended **SIGNOFF PASS**: 31 groups passed, the lock among them, and the fault check ran the
own check on a clean and a faulted copy::

    PASS  faults       1 of 1 items passed, 26 s
    faults bridge_lead_0 the command exited with 2 and printed 'BRIDGE CHECK FAIL'
    SIGNOFF PASS nadir_demod_bridge_lead: 31 passed; not applicable: rebuilt, levels, record

Every own check passed, ``check-bridge`` with 8 of 8 runs. ``signoff run --release`` on the
same build ended **SIGNOFF PASS** with 32 groups, the record among them; with the extra
bench left out, coverage was 98.4% of lines and 96.7% of branches, and the mutants 29 of
30 and 20 of 20. The figures equal bridge-lead-1's but for the testbench's time:

=========================  =====================  ==========================
figure                     bridge-lead-1          bridge-lead-2 (release 1.5)
=========================  =====================  ==========================
setup at ss / hold at ff   +0.164 / +0.108 ns     +0.164 / +0.108 ns
coverage, lines/branches   98.6% / 96.9%          98.6% / 96.9%; 98.4% / 96.7% at the release
bench, twelve runs         34.6 s                 35.0 s (37.4 s in the release run)
fault check                failed (bench group)   passed (``check-bridge``)
=========================  =====================  ==========================
