Nadir-DEMOD design review
=========================

The plan was reviewed before design work against the requirements alone, by
working concrete cases through it. Rows DR-1 to DR-13 are the findings of that
review. Rows DR-14 to DR-19 come from a second review of the revised plan,
each of which held. Rows DR-20 to DR-30 come from the review of the revision
at RTL freeze, for its fade bridge and distributed read select (DR-20 to DR-27),
its floorplan at 55% (DR-28 and DR-29) and its clock plan (DR-30). Rows DR-31 to
DR-37 come from the review of the edge-row floorplan, with five macros on each long
edge and a pair at the east end of the centre. Every row gives the failing case, its severity, the fix
or the reason for none, and what covers it. Testbench runs are the
``+test=`` runs of ``tests/nadir_demod_tb.sv``, model checks are in
``model/test_model.py``, the project's own checks are the targets of
``checks/checks.mk``, and sign-off checks are named by group and check.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - DR-1
     - At M = 46 and r = 1 the frame-start word spans three payloads, so it
       arrives after 12,360 valid cycles, 192 more than the plan's delay.
     - serious
     - D = 2S + 64 floor(S / 2016), S = 12(11M + 1)
     - ``workload`` at M = 46, model checks of D
   * - DR-2
     - With the commutator stepping once per LLR word, frame-start latency
       grew from 12,360 to 49,440 valid cycles over the frames after a change
       from r = 1 to r = 4.
     - serious
     - The commutator steps once per pair at every repetition, and words hold
       8/r LLRs.
     - ``rep_change``
   * - DR-3
     - At r = 4 a word needed eight lane words, so the fixed latency reached
       20 cycles, and at r = 1 an idle cycle inside a pair moved it by one.
     - serious
     - Every word is one pair, latency is taken on its second lane word, and
       the budget is 15 of the 16 cycles.
     - ``rep_change``, ``workload``, latency at the pins in every run (K 19
       or 20), ``check-latency``
   * - DR-4
     - A lane held in reset for 50 us stopped the release, and the held lanes
       overflowed. A 5% symbol error rate on one lane forced a full search
       about every seven frames.
     - serious
     - Per-lane states, release from one lane, drops with weight zero,
       rejoin alone, frame lock on the combined slots, read point kept by
       pacing on the reference lane's write pointer.
     - ``lane_reset``, ``fade``, ``mid_writes``
   * - DR-5
     - After a restart the first reads of every branch returned unwritten or
       old words with ``dec_valid`` high.
     - serious
     - ``dec_valid`` low and ``dec_llr`` zero from each restart until the
       first descriptor leaves.
     - ``core_reset_access``, ``eight_resets``, sign-off function gatesim
   * - DR-6
     - Writing M from 46 to 20 with branch 0's pointer at 400 read words of
       the wrong age as valid data.
     - serious
     - A write of M acts through a deinterleaver restart at the next payload,
       a lane enable through the lane's own search.
     - ``mid_writes``
   * - DR-7
     - The synchronized lane-reset flag cleared core flip-flops during shift,
       so a chain unloaded zeros.
     - serious
     - The flag's reset is gated off in ``test_mode``, and state-driven
       restarts are synchronous clears.
     - ``check-scan``, sign-off function gatesim
   * - DR-8
     - Rotated macros laid their met4 supply bars parallel to the met5
       straps, so no macro was powered.
     - serious
     - Macros unrotated (R0 and MX), with met5 straps across the bars.
     - ``flow/check_floorplan.tcl`` (its macro checks pass on the final
       layout of run layout-13), sign-off layout macros, grid and ir (not yet run on
       the routed layout)
   * - DR-9
     - Rows flush with the die edge left the read-port tie-offs reachable only
       through a 0.62 um strip, and 72 nets stayed unrouted.
     - serious
     - Rows 20 um inside the edges, tie-offs routed in the strips and
       channels.
     - ``flow/check_floorplan.tcl``, detailed route of run layout-13 with no
       violation and no antenna fault, sign-off layout routing (not yet run
       on the routed layout)
   * - DR-10
     - With ``core_clk`` at the north-west corner the farthest sink lay 4.6 mm
       from its pin, 3.6 to 3.9 ns of insertion at ss, and ``test_clk`` the
       same.
     - serious
     - Clock pins at the head and foot of the middle channel, root where it
       meets band 1, a tree for each domain with wide wires on its trunk, each
       macro clocked from a copy of its read registers' leaf cell, and
       ``test_clk`` with its own tree to the five clock multiplexers.
       Insertion is still over 3.5 ns on ``core_clk`` and ``test_clk`` in
       run layout-13 and stays open.
     - ``check-clocks`` on the layout of run layout-13 (fails on ``core_clk`` and
       ``test_clk``), sign-off timing clocks
   * - DR-11
     - Two thirds of the cell area in a 0.97 mm2 west region gave 72 to 75%
       there after repair while the overall figure read 55%.
     - serious
     - 55% as a ceiling in every region, gain, pilot and combiner logic
       fenced in the bands, outline derived per region, and bands sized by
       their wires where those need more than their cells.
     - ``flow/check_floorplan.tcl``, which passes on the placed design of
       run layout-13 and fails on its final layout after the clock tree and repair
       buffers (open)
   * - DR-12
     - The macro's 0.04 ns slew limit on ``addr0`` and ``wmask0`` is missed
       by every kit cell (0.046 ns from a buf_16 at ss).
     - minor
     - ``wmask0`` tied high, run-time Liberty copy without the limit, an SDC
       maximum transition, pins listed with the reason.
     - sign-off timing electrical and exceptions
   * - DR-13
     - The rule of the cell count nearest 85,000 could pick three lanes where
       four fit the machine.
     - minor
     - No change, because the requirements set the rule and four lanes are
       nearest on the estimate. The first synthesis count decides.
     - sign-off logic size, first synthesis in ``runs/``
   * - DR-14
     - At M = 46, words formed at r = 1 in frame n and sent in frames whose
       header says r = 4 were demapped as repeats, damaging about three
       frames at every change of repetition.
     - serious
     - A word keeps the repetition of its entry frame, found from a history of
       five headers.
     - ``rep_change``, model checks
   * - DR-15
     - Four lanes at a pulse amplitude of one noise sigma, at r = 4, missed
       the 16-symbol marker in almost every frame, so the block kept
       searching where the link should run.
     - serious
     - Pilot placed after the marker, and all 108 known symbols matched with
       a threshold of 50. No match before the window has filled since reset.
       The margin of the threshold against payload windows and the header
       decode at one sigma stay open in the specification's open
       limitations.
     - ``low_snr``, ``eight_resets``, model checks
   * - DR-16
     - When a core reset ended inside lane 0's marker, the lanes 12 words
       behind were held first and set a read point 13 cycles later than
       before.
     - serious
     - The release is timed only from the reference lane, other holds lapse
       and retry at the next frame, and the reference moves only after 2^15
       cycles without a release.
     - ``eight_resets``, ``core_reset_access``
   * - DR-17
     - A 20 us fade on every aperture drops all lanes, and the full search
       that follows clears about 124 us of stored data that could have
       bridged it.
     - serious
     - Fixed at RTL freeze by the fade bridge, which keeps the release and
       runs the deinterleaver on LLRs of 0 (see DR-20 to DR-27).
     - model checks of the fade bridge
   * - DR-18
     - At r = 4 the frame-start word had to wait for the next word, giving
       16 or 17 cycles plus D against 14 at r = 1.
     - serious
     - On even steps at r = 4, branches j and j + 1 are read together.
     - ``rep_change``
   * - DR-19
     - A release a fixed time after the marker captured a read point of 13 or
       14 words, which gave 19.4 ns of latency spread across resets.
     - serious
     - Release on the reference lane's occupancy reaching R = 14, and every
       later read paced on the reference lane's write pointer.
     - ``eight_resets`` at -100 and +100 ppm (latency spread 0, eight resets
       in about 30,300 core cycles against the limit of 50,000),
       ``lane_reset``, ``mid_writes``, ``check-latency``
   * - DR-20
     - A lane other than the reference lane that ended a bridge took its
       offset against a free-running read. A lane 12 words ahead paced at 28
       words and lost a word to the full check, a lane 12 words behind a
       read 1.2 words fast was never in window, and a one-sample offset set
       the read point 13 words behind the reference path.
     - serious
     - A bridge ends in a release at pos 54. The read stops there, the
       reference in use or the lowest-index HELD lane takes the read point R
       when it holds R words, and the other HELD lanes join as at a release.
     - model check ``bridge released by another lane``, ``fade`` (its last
       bridge is released by lanes 3 and 1, lane 1 takes the reference, the
       other lanes join at the next marker, and K and Lambda hold at lane 1's
       pins), ``clean`` (two bridges released by every lane, every LLR
       against the model)
   * - DR-21
     - The lane that ended a bridge became active only at the next pos 0, so
       a 20 us fade gave 10,203 words of LLR 0 and lost the join frame's
       header.
     - serious
     - Lanes held at a bridge's release are active from its read of pos 54,
       and that frame's header is decoded.
     - model check ``fade bridge at M = 46``
   * - DR-22
     - The kept header of a bridged frame demapped the entry frame's words
       that arrive after the fade, which are real data with a repetition that
       may have changed.
     - serious
     - Every word of a bridged entry frame is demapped to LLRs of 0 and
       delivered with the kept cycle count and code rate.
     - model check ``bridged frame erased``
   * - DR-23
     - The three-frame limit, counted from the drop, expired before the join
       at pos 54 of the third frame, so a drop at pos 40 and a fade of 82 us
       ended in a full search.
     - minor
     - The limit is three frames in a row without a decoded header. A fade is
       bridged at every phase when its lanes leave reset within 8,129
       positions of the last drop, and the specification states it.
     - model check ``fade bridge limit``, ``fade`` (a fade from pos 1000 of
       frame 12 bridges frames 13 to 15 and ends in a full search after frame
       15's pos 63, with the output silent from then on)
   * - DR-24
     - A lane that joined and dropped again before it became active started
       the limit again, so a flapping CDR was never ended by a full search.
     - minor
     - The limit follows the headers and not the drops.
     - ``lane_reset`` (every lane drops at pos 1000 of frame 15, and the
       reference lane releases the bridge at the markers of frames 16 to 18
       and is reset again from its pos 73 each time, so that each release ends
       in a new bridge with ``LANE_DROP`` [0]. The full search after frame 18's
       pos 63 ends it.)
   * - DR-25
     - Frame starts delivered during a bridge are timed by the bridged read,
       up to 12.2 ns late at +100 ppm.
     - minor
     - Stated with their bounds, and ``STATUS`` bit 6 shows the bridge so
       that ranging can discard them.
     - ``fade`` delivers frames 13 and 14 inside a bridge, with ``STATUS`` bit
       6 set, as LLRs of 0 with frame 12's code rate. Their starts are logged
       and their timing is not judged.
   * - DR-26
     - Marker loss on the last lane cannot start a bridge, because the
       combined marker full search comes 11 positions earlier.
     - minor
     - Stated in the specification and the interface.
     - ``core_reset_access`` (every aperture is dark from pos 4000 of frame 7
       to pos 1000 of frame 11 with the lanes out of reset. The lanes stay
       aligned through frame 10, and the full search at pos 53 of frame 11
       sets ``EVENTS`` bit 0 alone, with no ``LANE_DROP`` bit and the output
       silent until the release in frame 12.)
   * - DR-27
     - The interface did not give the bridge's outcomes at the pins, nor
       those of requests that meet it.
     - minor
     - Rows for the bridge, its release, its limit and the requests that meet
       it, ``STATUS`` bit 6 and ``EVENTS`` bit 3.
     - ``clean`` and ``fade`` for the bridge, its release, its limit and the
       reference move, with ``STATUS`` bit 6 and ``EVENTS`` bits 2 and 3,
       ``mid_writes`` for a write of ``DEPTH_M`` and a search command during a
       bridge, and ``core_reset_access`` for a core reset during a bridge.
   * - DR-28
     - The outline at 55% did not add up. With channels of 140, 60 and 60 um
       and bands of 150 um, a west region of 580 um gave a die of 3,612.5 x
       1,629.6 um, 5.89 mm2 at an aspect of 2.22, and at the planned 3,530 um
       width the lane strips alone filled the west region to 57.5%.
     - serious
     - The outline is derived from the regions' cell area and checked against
       the die goal and the aspect limit by the floorplan stage. Three
       arrangements at 5.75 mm2 or less were built and judged at placement.
     - ``runs/floorplan_55.rst`` (place-55a to place-55d), die goal open
   * - DR-29
     - Bands of 150 um carry about 360 nets across a cut, where layout-30
       needed 780 and 600, and the distributed read select removes at most
       304 and 88 of them.
     - serious
     - No fix within the goal. The three arrangements at the goal overflowed
       the global router by 103,000 to 137,000 tracks at placement, so the
       layout keeps bands sized by their wires, and the die goal and the
       overall utilization stand open.
     - ``runs/floorplan_55.rst``
   * - DR-30
     - ``test_clk`` does not reach 3.5 ns: with layout-30's stage delays the
       pin to lane 0's multiplexer and lane 0's tree give 3.76 to 3.83 ns,
       and the pin to the core multiplexer and the core tree about 3.77 ns,
       even without the repair buffers.
     - serious
     - The test tree is rebuilt from its port buffer and kept from repair, and
       the core clock root moves to the first channel at the middle of the
       middle row. The specification gives the budget by stage. ``test_clk``
       and ``core_clk`` stay over 3.5 ns (4.555 and 3.594 ns on layout-37).
     - ``check-clocks``, ``runs/clock_plan.rst``
   * - DR-31
     - The outline is set by the aspect limit, not by the cells: five macros in
       a row fix the width at 3552.58 um, so the height cannot fall below
       1614.81 um, and the 939,852 um2 of demand fill the core less the
       macros and halos to about 48% before the trees and repairs, against
       55% within 3 points.
     - minor
     - No change: the clock trees, the reset trees and the repairs add about
       6 points, and the final layout of layout-48 fills 54.1% of the core
       less the macros and halos. The floorplan check holds the final layout
       within 3 points of 55% and the placed one below 58%.
     - ``check-floorplan`` (utilization_overall on the final layout)
   * - DR-32
     - ``test_clk`` from the first gap of the south row reaches the core
       multiplexer over 1.52 mm against 0.81 mm for ``core_clk``, so it
       arrives 0.4 to 0.6 ns later on the shared core tree.
     - serious
     - ``test_clk``, ``test_mode`` and ``scan_en`` move to the second gap,
       directly below the core multiplexer, with chains 8 to 15; chains 0
       to 7 take the first gap.
     - ``check-clocks`` (``test_clk`` 3.698 to 4.086 ns on layout-72, where
       the test tree balanced the core multiplexer's input against the west
       lane multiplexers, 1.1 to 1.6 mm away; 2.881 to 3.529 ns on layout-77
       with the core multiplexer fed from the port buffer and each lane from a
       buffer of its own, still 29 ps over at lane 3; 2.985 to 3.398 ns, met,
       on layout-78 with lane 3 on the pin's net and lanes 1 and 2 on
       inverters behind a root inverter)
   * - DR-33
     - The read select chains cross the pair: branch 5 faces the strip above
       and branch 6 the strip below, and the ends of the second and third
       chains lie in the strip below while the output register is reached
       from above, 40 wires at each crossing.
     - serious
     - No RTL change: branches move between macros so that both pair macros
       face the strip below, chains 0 to 3 and 4 to 7 end in the strip above
       beside the output registers, and the two remaining crossings run
       through the open centre west of the pair. With two crossings through
       the pair, 60 slews of up to 1.08 ns stayed on wires that went 2 mm
       round it (layout-48).
     - ``runs/edge_rows.rst``, sign-off routing and electrical
   * - DR-34
     - The address and control registers of branches 0, 1, 8 and 9 cannot
       stand near their macros while the lane fences hold, so their wires to
       the macros' pins run up to 2.1 mm and the statement that a register
       and a short wire meet the pins' transition limit no longer holds.
     - serious
     - Tried: the registers joined their branch's read strip, and the global
       route at placement overflowed by 13,850 tracks against 2,793 without,
       because each strip then needs the commutator's shared signals. The
       registers stay beside the commutator, repair buffers the long wires,
       and the specification says so.
     - sign-off electrical (transition at the macro pins) and timing
   * - DR-35
     - The gap count left out the read port's ``addr1[0]``, ``addr1[1]`` and
       ``clk1`` on the edge at the die, whose tie-offs run along the margin
       into a gap: the worst gap carries 40 wires, not 37.
     - minor
     - Count corrected; 40 wires against about 57 tracks.
     - sign-off routing
   * - DR-36
     - A paragraph of the clock plan still placed the core multiplexer in the
       first channel of the old floorplan and each lane multiplexer at the
       west edge, and the memories section named a column channel.
     - minor
     - Rewritten from the new floorplan.
     - review of the specification
   * - DR-37
     - The pin table did not place ``core_rst_n``, one of the 21 pins of the
       third gap of the north row.
     - minor
     - ``core_rst_n`` is named in the pin table, between the configuration
       input and output groups.
     - ``check-floorplan`` (pin_order, pin_sides)

Deskew levels and acquisition (release 1.4)
-------------------------------------------

Release 1.4 changes the deskew's levels and the acquisition rules: an overflow
level of 28, a release at a start only in the cycle in which the reference
lane reaches R, a release at a bridge's stop from R to 27 words with the
bridge status held through the catch-up, a drain on entry to SEARCH from 20
words, and a marker confirmed by a second one a frame later after every full
search that follows a release. The change was reviewed twice against the
requirements and the plan, by working cases through a cycle model of the
elastic buffer and the deskew. Rows DR-38 to DR-43 come from the review of
its first form (a release from R to 27 words timed from a reference word's
crossing, confirmation after every full search), rows DR-44 to DR-46 from the
review of its second form (a release only at exactly R, and a bridged read
200 ppm fast). The first review found sound the write side's worst count of 31 for an aligned lane in
steady state and for a held lane joining at a release timed from a reference
write, the drain at 20 (a judging lane's write side counts at most 30), and
the confirmation at one noise sigma (a search ends on average 1.6 frames after
it starts).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - DR-38
     - The overflow level of 28 is right only on one definition of occupancy.
       Compared at the synchronizer's output, a lane that leads by 12.5 words
       is seen at 28 in its read cycle, is dropped for overflow, and holds 28
       again at every join, so an aperture within range is lost for good.
     - serious
     - The levels compare the occupancy register, the write pointer through
       both synchronizer stages less the head after that cycle's read, on
       which a lane leading by less than 13 words peaks at 27. The
       specification states the definition (Elastic buffer).
     - ``eight_resets`` (lane 1 held 12.9 words ahead of the reference lane,
       ``LANE_FLOW`` read at 0 after every restart), the runs with 12 words of
       skew
   * - DR-39
     - A release with the reference from R + 1 to 27 words, after a time-out
       onto a HELD lane or at a bridge's stop that the read reaches late:
       after a time-out onto a lane holding 20, the pin-to-release latency is
       6.4 core cycles longer than at a clean start, and after a bridge at
       M = 46 the first frame start comes 4.1 words late.
     - moderate
     - A start releases only in the cycle in which the reference reaches R.
       A reference that holds R or more when it becomes the reference (after
       a time-out) does not release and returns to SEARCH at the overflow
       level. A bridge's stop releases from R to 27 (DR-44), and ``STATUS``
       [6] stays set until the catch-up reads are back on the pacing, so the
       late frame starts are marked as timed by the bridge.
     - ``mid_writes`` and ``fade`` (releases after searches and bridges),
       ``check-latency``
   * - DR-40
     - At +100 ppm the bridged read falls 0.41 words a frame behind the lanes'
       pins. A lane 12.9 words ahead of the new reference then holds 28 at the
       stop, and with the release waiting for a rise it cannot end the bridge
       in 31% of phases one frame after the bridge starts and in 86% at 2.9
       frames, so the fade ends in a full search.
     - moderate
     - The stop releases from R to 27 words, and a lane that would hold 28
       joins at a later marker by the join window. With every HELD lane at 27
       or less the review's model found at most 31 words on each write side
       for releases up to two cycles after the reference reached R. The faster bridged read first chosen here was withdrawn
       (DR-44, DR-45).
     - ``lane_reset`` (three bridges ended by lanes 0 and 1, lane 1 twelve
       words ahead), ``clean`` and ``fade``
   * - DR-41
     - While the reference lane is in reset, the pacing lane can read later
       than the reference lane did. A lane 12.99 words ahead is dropped for
       overflow in 25% to 76% of runs and holds 28 at each join until the
       reference lane returns. Release 1.3 dropped words silently in the same
       case.
     - minor
     - None in this release: listed in the specification's open limitations.
     - none
   * - DR-42
     - A payload window of 50 or more matches at the same pos in consecutive
       frames (identical fill frames) confirms itself and releases the block
       at a false position.
     - minor
     - None: a check of the header's frame count between the two markers
       would fail with the header decode at one noise sigma. Listed in the
       specification's open limitations.
     - none
   * - DR-43
     - Eight core resets with a search command written after each (while
       configuring) need two markers each with confirmation after every full
       search, about 72,900 core cycles against the 50,000 required.
     - moderate
     - Confirmation applies only to full searches after a release, so the
       first release after a core reset takes one marker.
     - ``eight_resets`` (both runs), ``check-resets``
   * - DR-44
     - With a release only at exactly R, a returning lane that leads the old
       pacing by more than about 2 words already holds more than R when the
       bridged read reaches the stop, at this marker and the next. With the
       skews of ``clean`` and lanes 1 and 2 returning alone, the fade ends in
       a full search in 1%, 61% and 96% of phases at -100, 0 and +100 ppm, and
       at a lead of 5 words or more in every phase.
     - serious
     - A bridge's stop releases from R to 27 words, as before, and the
       bridge status holds through the catch-up (DR-39).
     - ``lane_reset`` (bridges ended by a leading lane), ``fade``
   * - DR-45
     - The bridged read at 200 ppm fast can start up to one cycle behind the
       paced read and lag by up to 2 cycles before its first extra slot, and
       its frame starts lead by up to 5.6 words, not the 4.7 stated.
     - minor
     - The faster read is withdrawn, and the bridged read keeps its nominal
       pattern and its bounds of 2.2 words.
     - ``fade``, ``clean``
   * - DR-46
     - A release on occupancy alone comes a cycle late when the reference
       moves (time-out, ``REF_LANE`` write, a move at the stop) onto a lane
       that reached R in the cycle before, which widens the pin-to-release
       spread to 9.998 ns against one core cycle.
     - minor
     - A start releases only in the cycle in which the reference's word has
       just crossed. A reference that is already at R when it becomes the
       reference waits for a later marker.
     - none: no run moves the reference onto a lane that holds R

Lost-report change (release 1.4)
--------------------------------

The lost-report change sets bit 6 of the SNR report's status byte when the report
replaced a held one. It was reviewed against the requirements, the released interface
document and the released RTL and netlist before it was made, as an ECO on release
1.3's database (``eco/lost_report/``, which runs at commit 4ef6a7e). Release 1.4
carries it in its RTL instead, so ECO-1 is covered by the model check and the
testbench, and ECO-2 to ECO-4 concern the ECO's own scripts alone. Its rows are below.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - ECO-1
     - With a flag set at a replacement and cleared when a report's first byte
       moves, report C replaces B while A is held, C's status is captured with
       the flag still 0, A's start clears it, and A and C both go out with
       bit 6 = 0.
     - serious
     - Bit 6 is 1 in a report that replaced a held report, captured with the
       other status bits when it is queued. Nothing carries over between
       reports.
     - model check "SNR report slot and its lost flag"; the change's bench runs
       (a replacement, two replacements, a report queued as the held one
       starts)
   * - ECO-2
     - Goals of no cell moved and of counts bounded by the synthesis difference
       fail on a correct change: repair resizes drivers and legalization moves
       them, whole cones are copied, antenna repair adds diodes.
     - serious
     - Cells added are bounded by the copied cone plus an allowance set after
       one trial, cells moved by the cells resized or added, and nets rerouted
       are recorded.
     - the change's sign-off configuration, checks frozen and goals
   * - ECO-3
     - The sign-off command draws its mutants across the design, and none of
       release 1.3's draw lay on the changed lines. The project runs no mutants
       of its own.
     - minor
     - Two faults in the change's configuration, the bit stuck at 0 and at 1,
       each of which must fail the bench.
     - the change's sign-off configuration, check faults
   * - ECO-4
     - ``make eco`` already names the last stage of the frozen flow, and
       ``make views`` read the frozen final database, so release 1.4's views
       would have been release 1.3's.
     - minor
     - The target is ``make lost-report`` with its own build folder, and
       ``make views`` takes the layout folder (``LAYOUT``).
     - ``make lost-report``; ``make views LAYOUT=build/lost_report/final``

Fade bridge head start (release 1.5)
------------------------------------

Release 1.5 starts every fade bridge with 5 read slots to make up, so that the
bridged read runs 5 words ahead of the pacing before the bridge and a returning
lane that leads that pacing by 12 words is held below the overflow level at the
stop. The change was reviewed against the requirements, the released
specification and interface documents and the RTL, by working cases through a
cycle model of the elastic buffer, the pattern, the stop and the reference move,
and through the testbench. The review found sound the lag side (a lane 13 words
behind is held in cycle 8 to 14 of a stop that ends with its 17th slot), two and
three lanes returning with the reference moving, a bridge that starts during a
catch-up, the three-frame limit, the width of the make-up count (at most 28 of
31) and the join window after the release.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - BL-1
     - The 5 words are taken in idle cycles only, so a bridge that starts
       within about 12 words of the stop reaches it without them. With lane 2
       13 words ahead, held and waiting to join, and lane 0's enable cleared
       in the cycle of the common read of pos 51, lane 2 stands at 27 at the
       stop, the reference moves onto it in one cycle, lane 2 reaches 28 and
       searches again, and the bridge ends a frame late. The cycle model gives
       2% to 40% of phases for a drop 1 to 12 words before the stop and a
       lane 12.2 to 12.95 words ahead; the testbench showed it in 1 of 4 runs.
     - minor
     - Closed in release 1.6: the reference moves onto the lane in the first
       cycle of the stop, and that cycle can be the release (BL-3).
     - the ``clean`` run's last bridge, which starts with the common read of
       pos 53 (fails on release 1.5's RTL at every seed tried)
   * - BL-2
     - The draft figures were wrong: the bridged read can be ahead by as little
       as 2.8 words (the pattern's idle cycle can fall behind the pacing's),
       a leading lane's occupancy can show 25 at the release, and a catch-up
       can still be 13 words after a bridge that started near a stop.
     - minor
     - The specification states 2.8 to 7.2 words, at most 25 words and 13
       words of catch-up.
     - the ``clean`` run's bridges; the phase sweep of ``runs/release_15.rst``

Reference move at a bridge's stop (release 1.6)
-----------------------------------------------

Release 1.6 lays out the head start in the RTL and moves the reference at a
bridge's stop onto the lowest-index held lane that can join in the cycle in which
the read reaches the stop, so that this cycle can be the release. The change was
reviewed against the requirements, the specification, the interface and the RTL
by simulating the lane receive RTL (elastic buffers, marker detectors, deskew and
frame timing) with four lanes at a common ppm, over the ppm, the clock phases,
the lanes' leads and the cycle of the last drop. The review found sound: a lane
12 to 12.99 words ahead released in the first cycle of the stop with 21 to 27
words and at most 31 words on each write side, in 2,658 runs (455 of them a frame
late on release 1.5's RTL), also when the bridge started in the cycle of the read
of pos 53; several held lanes joined at levels of 1 to 27; later moves onto
lower-index lanes and lanes held late in the stop were on time; a search command
in the first cycle of the stop restarts as before; and the pace pointer, the
levels and the settling after the release matched a release one cycle after a
move.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix or reason
     - covered by
   * - BL-3
     - The first draft moved onto the lowest-index held lane even when it was
       leaving. With lanes 1 and 2 held 10.3 and 12.95 words ahead of lane 0,
       lane 0 dropped at the common read of pos 53 and lane 1's reset reaching
       the core in the first cycle of the stop, the reference moved onto
       lane 1, which could not release, and lane 2 reached 28 in the next cycle
       and searched again: 53 of 200 runs ended a frame late, and 54 of 150
       with lane 1's ``LANE_EN`` cleared instead.
     - minor
     - The move takes only a held lane that is enabled, out of reset and below
       the overflow level in that cycle, and a reference in use that is not
       gives way in the same cycle: 500 of 500 runs on time.
     - the review's runs only; no testbench run puts a reset into the first
       cycle of a stop
   * - BL-4
     - A lane that lags is held before the join window judges it, at 13
       words. When the last aligned lane drops at the common read of pos 54,
       before that judgement, the bridge starts after pos 54, so its first
       stop is a frame later; the lane (7.5 words behind, held at 7 words)
       reaches 28 while it waits, searches again and ends the bridge at the
       next marker: 78 of 100 such runs, on release 1.5's RTL as on the new
       one.
     - minor
     - None: a bridge ends only at a stop, and the rest of that frame is
       bridged. Listed in the specification's open limitations.
     - the review's runs only
