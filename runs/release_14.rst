Release 1.4: mended RTL on a new layout
=======================================

Release 1.4 mends six defects of release 1.3 in the RTL and carries the lost-report
bit, so it is one new layout and not an ECO. The defects and their mends are in the
commit history from 644ca21; the rules that changed are in the specification
(Deskew, Fade bridge, Sizes and margins) and their review in the design review
(rows DR-38 to DR-46).

======  ==================================================================  ==============
defect  mend                                                                 test
======  ==================================================================  ==============
1       overflow level 28, start releases as the reference reaches R,       ``core_reset_access``,
        bridge stop from R to 27 with the status held through the           ``lane_reset``, ``clean``
        catch-up, drain from 20 words on entry to SEARCH
2       second marker one frame later after a full search that follows     ``mid_writes``
        a release
3       a lane's reset flag restarts its marker window's fill               ``lane_reset``
4       the SNR report waits for its frame's header decision               ``check-reports``
5       ``LANE_EN`` holds only the built lanes                              ``check-lanes``
6       ``WEIGHTk`` reads 0 while lane k is inactive                        every run's register checks
======  ==================================================================  ==============

Tests against release 1.3
-------------------------

Each test was run on release 1.3's RTL (644ca21) as well as on release 1.4's, with the
testbench built by Verilator and behavioural models of the kit cells.

- Defect 1: on 1.3 the ``core_reset_access`` run fails first at its release frames,
  which come a frame earlier there. With those expectations set to 1.3's release frame
  and no error limit, its search commands with lane 1 twelve words ahead give::

      frame 24 after the search: ACTIVE 0x0f
      ERROR ... SNR report gives snr3 = 0 for an active lane whose pulse is well above its noise
      ERROR ... SNR report gives snr1 = 0 for an active lane whose pulse is well above its noise
      ERROR ... SNR report for frame 28 with status 0x85, lane 3 active 0 where 1 is expected

  so lanes 1 and 3 ran active out of step and were dropped four frames later. The
  bridge input (lanes 0 and 1 leaving reset 300 to 600 words before the marker that
  ends the bridge, lane 1 twelve words ahead, +100 ppm) did not reach the defect on 1.3
  in the testbench (twelve bridges at one seed, all in step), and a probe bench at
  other phases did not reach it either, so that test is kept but is not evidence of
  the defect. The time-out input (lane 0 dark, the time-out onto a HELD lane above R)
  was reproduced once in 32 trials with a probe bench and is not in the testbench.
- Defect 2: on 1.3 the payload window step releases on the window, and its first
  frame start after the search comes two frames before the expected release.
- Defect 3: on 1.4's RTL with only that mend taken out, ``lane_reset`` reads ``ACTIVE``
  0x0F in the frame after the 100 ps pulse and ``LANE_DROP`` 0x22 after each of the
  three long resets.
- Defect 4: ``check-reports`` on 1.3 finds 0, 11, 0, 1, 3 and 17 reports of 85 with the
  header of the frame before at seeds 1 to 6, and none on 1.4. Seeds 1 and 3 alone
  would not catch it. The main testbench's step for this defect (four built lanes,
  ``LANE_EN`` 0x03) passes on 1.3 as well, because the divider's time on four built
  lanes hides it; it is kept as a check of the report order.
- Defect 5: ``check-lanes`` on 1.3 reads 0x0F after reset on two lanes.
- Defect 6: ``core_reset_access`` on 1.3 reads ``WEIGHT0`` 0x10 after a full search.

Layouts
-------

=========  ===================================  =========================================================
run        change                               result
=========  ===================================  =========================================================
layout-79  release 1.4's RTL (3206336),         route -0.277 ns, last repairs -0.036 ns (flow); sign-off
           release 1.3's flow                   slack and electrical: setup -0.217 ns at ``core_rst_n`` to
                                                the core reset's test-mode mux (8.217 ns against the pins'
                                                8 ns bound), -0.043 ns at macro 8's read strip; hold
                                                +0.102 ns; electrical passed
layout-80  reset re-drivers placed at their     route +0.061 ns, last repairs +0.073 ns (flow); sign-off:
           pin                                  setup +0.135 ns, hold +0.113 ns; one slew over,
                                                0.5035 ns at an antenna buffer's input that the flow had
                                                read under its 0.47 ns aim
=========  ===================================  =========================================================

On layout-79 synthesis had put an inverter pair between ``core_rst_n`` and both the core
reset's test-mode mux and lane 0's reset gate, and placement left the pair beside lane
0, so the core's path ran from the north pin to the west and back east to the
synchronizer at the root of the core's reset tree. The placement stage now moves every
buffer and inverter that only re-drives a reset pin to the pin. On the same run the read
data of macro 8 ran east to x = 1230 um and back to its strip at x = 340 um through ten
buffers; layout-80 did not repeat that route. On layout-80 the only miss was the slew at
an antenna buffer's input, where sign-off's extraction read 0.034 ns more than the
flow's, more than the 0.03 ns that the last repairs' aim left, so the aim is now
0.46 ns.

Layout-81 took the slew aim of 0.46 ns: the last repairs kept round 4 of 4 at setup
+0.081 ns and hold +0.120 ns in the flow's reading, and sign-off read setup +0.167 ns
and hold +0.113 ns with every slew, load and fanout limit met. Its final DEF
(SHA-256 6dd433c2) came out the same from a second clean clone at eight threads. Its
route overflowed 20,336 tracks against layout-78's 10,967 and still closed with no
router violation.

A trial layout of an earlier form of the deskew change (commit 7495474) reached the last
repairs at route -0.076 ns and hold +0.085 ns and was stopped when the form changed.
Synthesis estimates before repair moved between -1.25 and -2.0 ns with each RTL change,
also when the deskew itself did not change, so only layouts judged the change.

Sign-off of layout-81
---------------------

The first ``make signoff`` on layout-81 (fresh clone of commit 63bfa5b) ended SIGNOFF
FAIL on gate simulation alone: its random starts move the testbench's clock phases, and
three checks failed on behaviour that the specification allows. In ``lane_reset`` a lane
reset from the common read of pos 50 to 55 can come after the lane's complete pilot, so
its report carries an SNR figure while its status shows it inactive. In ``clean`` lane
2, held 12.9 words ahead, was left out of a bridge's release when the bridged read
reached the stop a word late, which the case file does not expect; it now leads by 12.1
words (twelve seeds pass), and ``eight_resets`` holds the 12.9-word lead with
``LANE_FLOW`` read after every restart. The gain loop probe took the runs on both sides
of a full search as one. With those mended, the second run (commit 853cbdb, same layout)
ended SIGNOFF PASS (``signoff.rst``).

The project's clock check fails on ``test_clk``: 3.789 ns of insertion at ss against
3.5 ns, at an entry flip-flop of lane 1's elastic buffer that stands 250 um from its
entry clock gate, two tree levels after it (release 1.3: 3.398 ns). It is listed in
``signoff/pending``, so release 1.4 is not signed off. No change has been tried.

