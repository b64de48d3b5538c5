Nadir-DEMOD interface
=====================

This document gives what is seen at the pins of ``nadir_demod``: the ports
and their budgets, the configuration and status packets, the registers, the
decoder output, and the outcome wherever requests can meet on one address or
resource. The unit behaviour behind it is in the Nadir-DEMOD specification.

Ports
-----

All resets are active low and asynchronous. Budgets are at the slow corner.
Lane budgets count from the lane clock at its pin, and core budgets from the
mean arrival of ``core_clk`` over the core registers. Inputs are driven by
``sky130_fd_sc_hd__buf_4``, and outputs see 10 fF, or 20 fF on ``cfg_*``.

.. list-table::
   :header-rows: 1

   * - name
     - dir
     - width
     - clock
     - budget
   * - ``lane_clk0`` to ``lane_clk3``
     - in
     - 1
     -
     - 100 MHz +/-100 ppm, asynchronous to every other clock
   * - ``lane0_data`` to ``lane3_data``
     - in
     - 64
     - ``lane_clk<k>``
     - input delay 4.0 ns max, 0.0 ns min
   * - ``lane0_rst_n`` to ``lane3_rst_n``
     - in
     - 1
     - async
     - deasserted by the front end while its CDR is locked
   * - ``core_clk``
     - in
     - 1
     -
     - 106.25 MHz (9.411 ns)
   * - ``core_rst_n``
     - in
     - 1
     - async
     -
   * - ``cfg_in_data``, ``cfg_in_valid``
     - in
     - 8, 1
     - ``core_clk``
     - input delay 4.7 ns
   * - ``cfg_in_ready``
     - out
     - 1
     - ``core_clk``
     - output delay 4.2 ns
   * - ``cfg_out_data``, ``cfg_out_valid``
     - out
     - 8, 1
     - ``core_clk``
     - output delay 4.2 ns
   * - ``cfg_out_ready``
     - in
     - 1
     - ``core_clk``
     - input delay 4.7 ns
   * - ``dec_llr``, ``dec_valid``, ``dec_frame_start``, ``dec_code_rate``
     - out
     - 16, 1, 1, 3
     - ``core_clk``
     - output delay 3.8 ns
   * - ``test_clk``
     - in
     - 1
     -
     - 25 MHz, shift only
   * - ``test_mode``, ``scan_en``
     - in
     - 1, 1
     - static
     - held in each mode
   * - ``scan_in``
     - in
     - 16
     - ``test_clk``
     - shift only
   * - ``scan_out``
     - out
     - 16
     - ``test_clk``
     - shift only

Lane data
---------

Each lane delivers one 64-bit word per lane clock, with no handshake. The
word holds eight unsigned 8-bit slot samples, slot i in bits [8i+7:8i] and
slot 0 first in time. The frame format is given in the Nadir-DEMOD
specification, section Frame format. The four lanes carry the same stream at
the same word rate, with up to 12 words of path difference between them.

A lane whose path lags the reference lane by more than 12 words is not
aligned. At 13 words it is either out of the join window at its marker or
joins and is then dropped for underflow, unless its clock edge comes before
the reference lane's. It then lags by less than 13 lane words, joins at
d = 12 and stays aligned, in step. At 14 words or more it is out of the join
window at every marker. Each attempt sets its bits in ``LANE_DROP``
and ``LANE_FLOW`` as the Nadir-DEMOD specification, section Deskew, gives
them. The other lanes and the output timing do not change.

Configuration input
-------------------

A byte moves on ``cfg_in`` in a cycle in which ``cfg_in_valid`` and
``cfg_in_ready`` are both high. The first byte of a packet selects its kind.

.. list-table::
   :header-rows: 1

   * - packet
     - bytes
     - contents
   * - write
     - 2
     - {2'b10, addr[5:0]}, then the data byte
   * - read
     - 1
     - {2'b01, addr[5:0]}

A first byte of any other form is dropped, and the next byte is again taken
as a first byte. ``cfg_in_ready`` is low while the core is in reset and while
a read response is held and has not started.

Every byte is registered before it is decoded, so a write is performed in the
core cycle after the cycle in which its data byte moves, and the register
holds the new value from the cycle after that. Where this document says "the
cycle after the write", the write is the cycle after the data byte moves.

Configuration output
--------------------

A byte moves on ``cfg_out`` in a cycle in which ``cfg_out_valid`` and
``cfg_out_ready`` are both high. ``cfg_out_data`` is held stable while
``cfg_out_valid`` is high and ``cfg_out_ready`` is low. A packet's bytes are
offered back to back. A packet starts when it is first offered, in a cycle in
which ``cfg_out`` is idle or the last byte of the packet before it moves, and
from then it is sent to its end, however long ``cfg_out_ready`` stays low. A
held report or response that has started is therefore no longer held. Releases
1.3 and 1.4 behave so; before release 1.4 this document counted a packet as
started only once its first byte had moved, which neither release does.

.. list-table::
   :header-rows: 1

   * - packet
     - bytes
     - contents
   * - read response
     - 3
     - 8'h01, {2'b00, addr[5:0]}, data
   * - SNR report
     - 7
     - 8'h02, header, status, snr0, snr1, snr2, snr3

The SNR report is queued once per frame while the block is released and
``CTRL`` [1] is set, for every frame in which at least one lane has a complete
pilot, after the SNR divider has finished and the frame's header has been
decided at pos 63. The release frame has no complete pilot and gives no
report, so after a release the first report is for frame 1. The header byte
is that frame's decoded header, or in a bridged frame the header that
stands for it. The status byte is {released, report lost, reference lane in
use [1:0], active mask [3:0]}. Each snr byte is the lane's SNR figure q (U2.6)
from this frame's pilot, or 0 for a lane without a complete pilot.

Report lost (bit 6) is 1 in a report that replaced a held report, the event
that also sets ``EVENTS`` [1], so a controller that reads only ``cfg_out`` can
tell that the report before it was lost. It is captured with the other status
bits when the report is queued, and nothing carries over from one report to the
next. Release 1.3 sends this bit as 0.

Registers
---------

Registers are 8 bits wide. Addresses that are not listed read 0 and ignore
writes. Bits that are not listed read 0, and so do the bits of lanes that
``NUM_LANES`` does not build.

.. list-table::
   :header-rows: 1

   * - addr
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ID
     - RO
     - 0x4E
     - [7:0] identifier
   * - 0x01
     - CTRL
     - RW
     - 0x02
     - [0] search command (writing 1 starts a full search, reads 0),
       [1] SNR report enable
   * - 0x02
     - LANE_EN
     - RW
     - 0x0F
     - [3:0] lane enables
   * - 0x03
     - REF_LANE
     - RW
     - 0x00
     - [1:0] configured reference lane
   * - 0x04
     - DEPTH_M
     - RW
     - 46
     - [5:0] branch depth M. The whole data byte is clamped as an
       unsigned number to 1 to 46, so 0 gives 1 and 47 to 255 give 46
   * - 0x05
     - LLR_SHIFT
     - RW
     - 10
     - [3:0] right shift before LLR saturation
   * - 0x06
     - GAIN_TARGET
     - RW
     - 128
     - [7:0] target of the mean symbol peak
   * - 0x07
     - GAIN_MU
     - RW
     - 4
     - [2:0] gain loop step exponent
   * - 0x08
     - GAIN_INIT_HI
     - RW
     - 0x01
     - [3:0] gain_init[11:8]
   * - 0x09
     - GAIN_INIT_LO
     - RW
     - 0x00
     - [7:0] gain_init[7:0]
   * - 0x0A
     - ALIGN_THRESH
     - RW
     - 50
     - [6:0] marker match threshold, of 108 symbols
   * - 0x0B
     - DEFAULT_WEIGHT
     - RW
     - 16
     - [5:0] weight of a lane until its first complete pilot
   * - 0x10
     - STATUS
     - RO
     - 0x00
     - [7] released, [6] fade bridge, until the reads after its release
       have caught up on the pacing, [5:4] reference lane in use, [3:0]
       aligned mask
   * - 0x11
     - ACTIVE
     - RO
     - 0x00
     - [3:0] active mask
   * - 0x12
     - LANE_DROP
     - W1C
     - 0x00
     - [3:0] lane dropped, [7:4] lane out of the join window
   * - 0x13
     - LANE_FLOW
     - W1C
     - 0x00
     - [3:0] overflow, [7:4] underflow
   * - 0x14
     - EVENTS
     - W1C
     - 0x00
     - [0] full search, [1] SNR report overrun, [2] reference lane moved (at
       a search time-out or a bridge's release), [3] fade bridge started
   * - 0x15
     - HEADER
     - RO
     - 0x00
     - [7:0] last decoded header
   * - 0x18 to 0x1B
     - SNR0 to SNR3
     - RO
     - 0x00
     - [7:0] the lane's snr byte as the report gives it, taken at every
       frame's common read of pos 53: q from that frame's pilot, or 0
       without a complete pilot, also in bridged frames and with reports
       disabled
   * - 0x1C to 0x1F
     - WEIGHT0 to WEIGHT3
     - RO
     - 0x00
     - [5:0] weight in use

``DEPTH_M`` reads back the clamped value at once, and the value takes effect
at the next payload start. From a full search until the release or the first
search time-out the reference follows ``REF_LANE`` in every cycle (the lowest
enabled lane when that lane is disabled or in reset), so writes of
``REF_LANE`` and ``LANE_EN`` and lane resets move it at once. After the first
time-out it moves only at further time-outs, and after the release only as
the Nadir-DEMOD specification, section Fade bridge, gives.
The datapath settings (``LLR_SHIFT``, ``GAIN_TARGET``, ``GAIN_MU``,
``GAIN_INIT_HI``, ``GAIN_INIT_LO``, ``ALIGN_THRESH`` and ``DEFAULT_WEIGHT``)
act from the cycle after the write on whatever word is then in the unit, so
a write in mid-traffic changes results from a word that no frame boundary
defines. They must be written before a search command, or while no lane is
aligned, for results that the reference model can reproduce.

Decoder output
--------------

Each output cycle (``dec_valid`` high) carries four LLRs, the i-th in
``dec_llr[4i+3:4i]`` as 4-bit two's complement, positive for bit 0. The
cycles of a deinterleaver word depend on the repetition r of its entry frame.

.. list-table::
   :header-rows: 1

   * - r
     - output cycles
     - LLRs in order
     - per frame
   * - 1
     - two per word
     - fields 0 to 3, then fields 4 to 7
     - 16,128 LLRs in 4,032 cycles
   * - 2
     - one per word
     - fields 0 to 3
     - 8,064 LLRs in 2,016 cycles
   * - 4
     - one per two words
     - fields 0 and 1 of the even word, then fields 0 and 1 of the odd word
     - 4,032 LLRs in 1,008 cycles

``dec_frame_start`` is high on the first output cycle of every entry frame,
and ``dec_code_rate`` carries that frame's code rate (header bits [4:2]) on
every output cycle. When ``dec_valid`` is low, ``dec_llr``,
``dec_frame_start`` and ``dec_code_rate`` are all zero. The link has no
back-pressure.

``dec_frame_start`` is high exactly L_FIX core cycles after the common read
of the lane word that comes D lane words after pos 65 of the frame-start pair,
with L_FIX at most 16 (15 as built) and the same on every frame, at every
repetition and after every reset. The derivation at the pins is in the
Nadir-DEMOD specification, section Pipeline and latency. A step's output
cycle (at r = 4, the even step's) comes L_FIX core cycles after the common
read of the second lane word of the step's pair, and at r = 1 its second
output cycle comes in the next core cycle. Between frame starts, the order
of the output cycles is specified and their spacing follows the lane word
rate, at most one output cycle in every valid cycle.

During a fade bridge the output runs on, at most one output cycle in every
valid cycle. A word that the common read takes while no lane is active
carries LLRs of 0, and so does every word whose entry frame is a bridged
frame, so the fade reaches the decoder as erasures after the deinterleaver
delay, and the words stored before it leave unchanged. A bridged entry frame
is delivered with ``dec_frame_start`` and the cycle count and code rate of
the last decided header. L_FIX and D do not change. A frame start that falls
inside a bridge, while ``STATUS`` [6] is set, is timed by the bridged read or
by the catch-up after the bridge's release, and not by a lane's pins, within
the bounds that the Nadir-DEMOD specification, section Fade bridge, gives.

Concurrent requests and restarts
--------------------------------

.. list-table::
   :header-rows: 1

   * - case
     - outcome
   * - read response and SNR report both pending on ``cfg_out``
     - At a packet boundary the read response goes first. A packet that has
       started is never changed or interrupted, so a response that arrives
       during a report waits for its end.
   * - SNR report while another is held
     - One report is held. A newer report replaces a held one that has not
       started, sets ``EVENTS`` [1] and carries report lost = 1. A started
       report is sent to its end.
   * - SNR report queued while the slot is empty
     - The report is held with report lost = 0.
   * - SNR report queued in the cycle in which the held one starts
     - The held report is sent and the new one is held with report lost = 0,
       since nothing was lost. ``EVENTS`` [1] is not set.
   * - back-pressure on ``cfg_out``
     - Bytes wait with their data stable. A held read response keeps
       ``cfg_in_ready`` low until it starts, so read commands never overrun,
       and further SNR reports replace the held one as above.
   * - register write and hardware update of a W1C bit in one cycle
     - The hardware event wins and the bit stays set. A write of 0 to a bit
       leaves it unchanged.
   * - write and read of one register in successive packets
     - The read returns the written value.
   * - read of a register that hardware changes
     - The response carries a value that the register held between the
       acceptance of the read byte and the start of the response. Which one
       is free.
   * - write to a read-only or unlisted address
     - Ignored.
   * - write of ``DEPTH_M`` in mid-traffic
     - The old M runs until the next payload start (pos 64). There the
       deinterleaver restarts with the new M, ``dec_valid`` falls within
       L_FIX core cycles and any frame in flight is cut. The frame whose
       payload starts there is the first delivered with the new M, after
       its D. Several writes before that payload start give one restart
       with the last value. A write performed up to four core cycles after
       the common read of pos 64 takes effect at that payload start, and a
       write performed five or more cycles after it at the next one.
   * - write of ``LANE_EN`` in mid-traffic
     - A cleared lane becomes ABSENT in the cycle after the write. An aligned
       lane is dropped there, with weight 0 and ``LANE_DROP`` [k] set, while
       a lane that is searching, or held at its marker and waiting to join,
       sets no bit. A lane that joins in the cycle of the write is aligned in
       the cycle after it, also before its first common read, so its bit is
       set. Its words are drained, so
       if it is the reference lane its write pointer still paces the read
       and the latency does not change. If it was the last aligned lane, a
       fade bridge follows. A set lane starts its own search and joins at a
       later marker, which ends a bridge. Because a disabled lane's words
       pass its marker detection while they are drained, a lane enabled
       inside its marker can join at that marker, in step. No running
       branch or other lane is touched.
   * - search command (``CTRL`` [0])
     - A full search starts in the cycle after the write, ``EVENTS`` [0] is
       set, and the output is silent until the next release plus 11 + D
       valid cycles. Once the block has released since the core reset, the
       next release needs two markers one frame apart on the reference lane
       (Nadir-DEMOD specification, section Deskew), and a match that a
       searching lane made before the command counts as the first.
   * - core reset alone
     - While ``core_rst_n`` is low, ``cfg_in_ready``, ``cfg_out_valid``,
       ``dec_valid`` and every ``dec_*`` output are low, the lane write sides
       are held in reset too, and every register returns to its reset value.
       After the release the block searches from the start.
   * - ``cfg_in`` in the first cycles after a core reset
     - ``cfg_in_ready`` rises no later than four core cycles after
       ``core_rst_n`` rises. A byte offered from the first cycle after the
       reset waits for ready and then moves exactly once. No byte moves while
       ready is low.
   * - lane reset alone
     - Lane k becomes ABSENT within three core cycles of ``lane<k>_rst_n``
       falling, and none of its words enters the datapath after that. An
       aligned lane is dropped with weight 0 and ``LANE_DROP`` [k] set, while
       a lane that is searching, or held at its marker and waiting to join,
       sets no bit. The other lanes, the
       configuration port and the output run on, and if it was the last
       aligned lane a fade bridge follows. The latency does not change
       unless it is the reference lane. Then the lowest-index aligned lane
       paces the read, within one lane word of the reference lane's pacing,
       until the reference lane rejoins and restores the read point. A pulse
       that clears the reset synchronizer holds the write side in reset for
       at least one lane cycle, which the core always sees.
   * - lane data in the first cycles after a lane reset
     - No word is written while the write side is in reset, and the write
       side restarts at entry 0 together with the core's pointers. Whether
       the words of the first three core cycles after the release are kept
       is free, because the lane is then searching. The lane rejoins at the
       first marker that it receives whole.
   * - output at a release
     - ``dec_valid`` stays low from the release until the release frame's
       first output cycle, 11 + D valid cycles plus L_FIX core cycles later.
       The release frame is delivered, with its header decoded from the
       lanes held at the release.
   * - output at a full search
     - ``dec_valid`` falls within L_FIX core cycles and stays low until the
       next release plus 11 + D valid cycles. Any frame in flight is cut.
   * - output when a lane drops or joins
     - No change of timing, except for a reset of the reference lane as
       above. The lane's weight is 0 while it is inactive.
   * - last aligned lane dropped (fade bridge)
     - The release stays set, ``STATUS`` [6] and ``EVENTS`` [3] are set,
       beside the lane's own ``LANE_DROP`` or ``LANE_FLOW`` bit. ``STATUS``
       shows an empty aligned mask and ``ACTIVE`` reads 0. The output runs on
       as given in Decoder output. A frame without a complete pilot gives no
       SNR report.
   * - lanes return during a bridge
     - The bridge ends with a release at pos 54 of the first frame whose
       marker a returning lane receives whole. ``STATUS`` [6] clears when
       the reads after that release have caught up on the pacing, at once
       when the reference lane held R words at the stop and within about
       17 core cycles for each word more. The reference in use stays if it
       is held at its marker and is enabled and out of reset. Otherwise it
       moves to the lowest-index such held lane in the cycle in which the
       read reaches the stop, which can already be the release, and on to a
       lower-index lane that is held before the release, and ``EVENTS`` [2]
       is set. The lanes held at that release are active from it, and that
       frame's header is decoded. L_FIX does not change, and once ``STATUS``
       [6] has cleared Lambda holds at the reference lane's pins as after a
       release. A returning lane within the 12 words of path that the deskew
       covers holds at most 27 words at that release, or 25 when the bridge
       started more than about 12 words before the stop, and is held in it.
   * - two lanes return in the same frame of a bridge
     - As at a release. The reference lane is chosen as above, and a lane
       that lags it by 4 words or less is held at the release.
   * - fade on every lane without lane resets
     - No bridge. The combined marker is missed in the same four frames as
       the lanes' own markers, and the full search that it starts at pos 53
       comes before the lanes' drops at pos 64.
   * - no lane returns in a bridge
     - Three frames in a row without a decoded header start a full search in
       the cycle after the third one's pos 63, with ``EVENTS`` [0] set and
       the output as at any full search.
   * - the reference lane is the last to drop while out of reset (cleared
       enable, overflow, underflow)
     - A bridge follows as for any other drop. The bridged read follows its
       own pattern and not the reference lane's write pointer.
   * - the last lane drops after a complete pilot and before pos 63
     - The frame is bridged. Its SNR report is sent, with the header that
       stands for it, and its words are delivered as LLRs of 0.
   * - search command or core reset during a bridge
     - As at any other time. The bridge ends, and so does the release.
   * - write of ``DEPTH_M`` during a bridge
     - As in mid-traffic. The bridged common read reaches the next payload
       start, where the deinterleaver restarts with the new M.
