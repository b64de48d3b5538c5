Lost-report ECO on release 1.3 (lost-report-1)
==============================================

Release 1.4 sets bit 6 of the SNR report's status byte in a report that replaced a held
one. Release 1.4 became a new layout whose RTL carries the bit with the mends of
``release_14.rst``, so the ECO below is no longer built or signed off; its scripts,
patches and configuration stay in ``eco/lost_report/`` and run at commit 4ef6a7e
(``make lost-report``). The change was first made as an ECO on the final database of
run layout-78 (release 1.3):
``make lost-report THREADS=8`` on that build with commit 6aa5ea7, then ``signoff run
signoff/nadir_demod_lost_report.toml --only logic,timing,layout,decks -j 8`` on the
result, with the frozen check's two exceptions that commit 55b3b1a later added to the
configuration. At commit b69fa4d the patched sources and their synthesis were made again
with the testbench patch, and the cone was written again with the same content and the
layout steps did not run again, since their inputs were unchanged. The function group
(bench, coverage, mutants, gate simulation) and the faults were run apart from it,
below. No ``make signoff`` from a clean checkout ran the ECO.

Cone
----

The RTL patch changes the next state of one register, ``u_cfg.report_bytes[14]``, which
release 1.3 holds at 0 on a scan chain. Synthesis of the patched RTL with the release's
script maps the rest of the design differently from release 1.3's netlist (5,984
next-state pins differ in structure although their RTL is unchanged), so the changed
registers are the ones that the patch names, and the sign-off run's equivalence proves
the rest. The register's cone in the patched netlist has 8 cells and reads 10 registers
and the port ``cfg_out_ready``:

======================  ===================================================================
cone cells              inv_1, nand3_1, o21a_1, and3_1, inv_2, o21ai_1, nand2b_1, o21ai_0
registers read          ``snr_done``, ``released``, ``out_valid``, ``report_bytes[14]``,
                        ``report_enable``, ``report_held``, ``response_held``,
                        ``send_count[2:0]``
port read               ``cfg_out_ready``
removed                 ``u_cfg._0761_`` (nor2b_1, the old next state)
======================  ===================================================================

No register or clock sink was added, and the scan chains are unchanged.

Trials
------

The edit was tried five times on the same database before the script was committed.
The figures are the flow's own, on its extraction, after round 1 and after the last
repair round:

=====  =============================================  ===============  ===============  =========
trial  edit                                           setup (ns)       cfg_out_ready    misses
=====  =============================================  ===============  ===============  =========
1      register outputs read at the register, antenna  -1.821 / +0.010  -0.303 / +0.010  33 / 0
       repair on the global routes
2      as 1, antennas judged on the routed wires      -1.821 / +0.056  -0.303 / +0.056  33 / 0
3      copies nearest the registers fed               -0.287 / +0.047  -0.287 / +0.047  33 / 0
4      copy cost distance over drive                  +0.027 / +0.112  +0.241 / +0.241  31 / 0
5      cells started at the register they feed        -0.027 / +0.112  +0.254 / +0.254  32 / 0
=====  =============================================  ===============  ===============  =========

Trial 1 hung a new gate on the far end of the release flag's net (2.1 ns of slew), and
the antenna repair on the global routes flagged 64 nets of the released layout, which is
clean on its wires, and hung diodes and buffers on them. Trial 3 read ``cfg_out_ready``
behind a drive-2 inverter on the port's critical path. Trial 5 is the committed script:
round 1 routed 19 nets and left 32 slew misses on the cone's input nets, and round 2's
repair (5 buffers, one inverter resized from drive 2 to 8) cleared them. After the
script's two legalization steps were made one, a rerun on the same database gave the
same figures and the same list of changed cells and nets.

Result
------

The sign-off run passed all 23 of its checks: frozen (ports, pins, pin order, outline,
placement and clock tree unchanged, with the two cells that the configuration lists),
equiv against the patched netlist, rtl against the patched RTL, structure, crossings,
every layout and deck check and every timing check.

=============================  ============================  =============================
figure                         layout-78 (release 1.3)       lost-report-1
=============================  ============================  =============================
setup at ss                    +0.279 ns                     +0.281 ns (the same path)
hold at ff                     +0.104 ns                     +0.104 ns
worst slew at ss               0.477 ns                      0.487 ns (``lost_report_cell3/C``)
cfg_out_ready setup (flow)     0.255 ns                      0.254 ns
placed cells                   81,243                        81,255
cells added / removed          --                            13 / 1
cells resized / moved          --                            1 / 1
nets rerouted                  --                            132
clock-pin slew at tt           133.4 ps                      133.4 ps
IR drop                        0.044%                        0.044%
=============================  ============================  =============================

Added are the 8 cone cells and the 5 slew buffers. The router also rewired 132 nets, the
changed ones and their neighbours.

Function group
--------------

``signoff run signoff/nadir_demod_lost_report.toml --only
lock,design,bench,coverage,mutants,gatesim,goals,faults -j 6`` on the same build, after
the testbench patch was added (commit b69fa4d):

========  ==================================================================
check     result
========  ==================================================================
design    fails, 13 of 14: the bench has 17 runs and the command allows 12
bench     passes, 25 of 25: every released run and the five new ones
coverage  passes, 3 of 3
gatesim   passes, 34 of 34
mutants   passes, 2 of 2: 50 of the 51 drawn mutants caught, 1 equivalent
faults    passes, 2 of 2: the bench fails with the bit stuck at 0 and at 1
goals     not judged: the frozen figures come from the other run
========  ==================================================================

The run of ``report_start_cycle`` printed ``QUEUE CYCLE HIT 2``.

Open
----

- The worst slew rose to 0.487 ns, at the cone's input from the release flag. The
  ECO's repair works to the specification's 0.5 ns, where the release's last repairs
  aim at 0.47 ns because sign-off reads their pins slower than the flow does.
- The bench's 17 runs break the command's limit of 12, so the design check fails; the
  five new runs must be folded into the released runs.
- The function group was run apart from the rest, and the project's own checks have not
  been run on this layout.
