Nadir-DEMOD specification
=========================

Nadir-DEMOD is the demodulator of the optical crosslink receiver. It receives
four copies of one 4-PPM stream, one from each telescope aperture, and
delivers 4-bit soft bits to the decoder. Each lane is buffered and deskewed on
its own recovered clock, gain-corrected and weighted by its channel state, and
the lanes are summed slot by slot. The sum is demapped to max-log LLRs,
repeated symbols are combined, and the LLRs pass a 12-branch convolutional
deinterleaver held in twelve SRAM macros before they leave on the east edge.

The design is hardened as one level, ``nadir_demod``, in sky130hd. The core
clock is 106.25 MHz, 17/16 of the lane word rate, and the number of lanes is
the parameter ``NUM_LANES`` (4, with 2 to 4 accepted). The ports, packets and
registers are given in the Nadir-DEMOD interface, and the targets in the
Nadir-DEMOD requirements, section Targets.

Two terms are used throughout. The position ``pos`` of a lane word is its
index in its frame, 0 to 4095. A valid cycle is a core cycle in which the
common read takes one word from every aligned lane, so valid cycles occur at
the lane word rate and every deinterleaver delay is counted in them.

Frame format
------------

A frame is 4096 lane words, 40.96 us at 100 MHz. The far-end modulator and
its interleaver must use this format and the interleaver unit below.

.. list-table::
   :header-rows: 1

   * - field
     - pos
     - words
     - contents
   * - marker
     - 0 to 7
     - 8
     - alignment pattern, symbols 0 to 15
   * - pilot
     - 8 to 53
     - 46
     - alignment pattern, symbols 16 to 107
   * - header
     - 54 to 63
     - 10
     - 8-bit header, five copies of two words
   * - payload
     - 64 to 4095
     - 4032
     - 2016 pairs of lane words, pair index q = (pos - 64) / 2

A lane word holds eight unsigned 8-bit slot samples, slot i in bits
[8i+7:8i], slot 0 first in time. Slots 0 to 3 form symbol 0 and slots 4 to 7
symbol 1. A symbol value v (0 to 3) is the index of the pulsed slot and
carries the bits (b1, b0) = (v[1], v[0]), b1 first in time.

The marker and pilot together are one 108-symbol alignment pattern, taken
from the PRBS7 x^7 + x^6 + 1. The state starts at 7'h7F, and each step
computes nb = s[6] ^ s[5], shifts s left by one with nb entering at bit 0, and
emits nb. The 216 emitted bits give symbol k = 2 b[2k] + b[2k+1], which
begins 0 0 0 2 0 0 3 0 0 2 2 0 3 3 0 2. The package ``nadir_pkg`` holds the
pattern as ``pattern_symbol(k)``, and the reference model computes it the
same way.

The header h[7:0] holds the repetition code in h[1:0] (0 for r = 1, 1 for
r = 2, 2 for r = 4, and 3 reserved and taken as r = 1), the code rate in
h[4:2] and the frame count modulo 8 in h[7:5]. Copy c (0 to 4) occupies pos
54 + 2c and 55 + 2c as four symbols carrying (h7, h6), (h5, h4), (h3, h2) and
(h1, h0) in time order.

A payload pair carries four symbols, which hold 8/r code bits at repetition
r. There are 4/r unique symbols, each sent r times in a row, so at r = 2
symbols 0 and 1 repeat u0 and symbols 2 and 3 repeat u1, and at r = 4 all four
repeat u0. Unique symbol u carries code bits 2u (b1) and 2u + 1 (b0).

The far-end interleaver steps once per pair whatever the repetition. Its
steps count on across frames and stand still through the 64 overhead words
of each frame, and at step e it uses branch e mod 12 with a delay of 12jM
steps on branch j. A word keeps the repetition of the frame in which it
entered the interleaver, even when it is sent in a later frame. A word
received at pair q of frame f on branch j = q mod 12 therefore entered k
frames earlier, where k (0 to 4) is the number of thresholds t in {0, 2016,
4032, 6048} with 12jM - q > t, and it is demapped with the repetition of
frame f - k.

Receive units
-------------

Data flows from west to east, and each unit is one module in its own file.
SRAMs, clock gates, clock multiplexers, synchronizers and reset synchronizers
are used only through the wrappers ``sram_512x32``, ``clock_gate``,
``clock_mux``, ``sync_cell`` and ``reset_sync``.

Elastic buffer
~~~~~~~~~~~~~~

Each lane has a 32-entry FIFO of 64-bit flip-flop words (``elastic_buffer``).
The lane side captures the pins in an input register and writes one entry on
every lane clock, each entry behind its own clock gate. Pointers are 6-bit
binary with Gray copies, and the write pointer's Gray copy advances at the
same edge as the entry it counts. The Gray write pointer crosses to the core
and the Gray free pointer to the lane side, each through a two-stage
``sync_cell``. The lane side drops an incoming word when the FIFO is full
(write pointer less the synchronized free pointer equal to 32), which protects
every unread word. The deskew keeps every lane that it reads in step below
the level at which this can happen (see Deskew and Sizes and margins).

The core side keeps two pointers per lane. The head is the address of the next
word to read, and the free pointer, which the lane side sees, never passes the
head and moves at most one entry per cycle. Occupancy is the synchronized write
pointer less the head. ``deskew_ctrl`` drives four commands: a read at the head
(data registered, available the next cycle), a consume that frees the word read
in the same cycle or advances the free pointer by one if it is behind the head,
a rewind that sets the head to the free pointer, and a skip that advances the
head by a count while the free pointer follows one entry per cycle. The
deskew's levels compare the occupancy register, which holds the write pointer
through both synchronizer stages less the head after that cycle's read. A
consumed word is freed in its own read cycle, because the lane side of a lane
that leads by 12 words has no entry to spare for a free pointer one cycle later
(see Sizes and margins).

Marker detection
~~~~~~~~~~~~~~~~

A ``marker_detect`` unit keeps the hard decisions of the last 54 words, which
are 108 symbols. A hard decision is the argmax of the four slots, with ties
going to the lowest slot. The unit counts the symbols equal to the alignment
pattern and reports a match when the count reaches ``ALIGN_THRESH`` (50 after
reset). Its latency from input to result is fixed, 6 core cycles from the
buffer read. No match is reported until 54 words have entered the window
since the core reset or since the lane's reset flag was last set, because the
cleared window would count its zeros as hits and a window cut by a lane reset
would join words from before and after it. One unit per
lane works on the raw samples at the FIFO output and aligns the lanes. One more
works on the combined slots and judges frame lock.

Deskew
~~~~~~

``deskew_ctrl`` gives each lane one of four states.

.. list-table::
   :header-rows: 1

   * - state
     - meaning
   * - ABSENT
     - lane disabled in ``LANE_EN``, or its write side in reset, and every
       word that arrives is read and freed
   * - SEARCH
     - read one word per cycle while occupancy is at least 1, and judge the
       window ending at each word in order, after a drain on entry
   * - HELD
     - marker found, head at pos 54, waiting to join
   * - ALIGNED
     - read by the common read

A searching lane advances its free pointer for every word judged without a
match. On a match, which is judged on the word at pos 53, the lane rewinds so
that its head is exactly at pos 54, and it becomes HELD. A HELD lane whose
occupancy reaches the overflow level of 28 before it can join returns to
SEARCH, without a bit.

Because the free pointer waits for each result, a judging lane holds the 6
words in flight in the detector on top of its occupancy. A lane that enters
SEARCH with an occupancy of 20 or more therefore drains first. It reads and
frees one word per cycle without judging it until its occupancy is below 20,
and then judges every word as above. The drained words still enter the
marker window, so the window stays continuous, and the lane's generation
steps at the end of the drain so that no result of a drained word is used.

After a full search that follows a release, and until the next release, a
match makes a searching lane HELD only when the same lane matched exactly
4096 judged words earlier, one frame before. Any other match arms the lane,
in place of an earlier arm, and the lane searches on as after a word without
a match. The arm is cleared when the lane leaves SEARCH, at the end of a
drain, and when 4096 judged words pass without the paired match. A payload
window that resembles the pattern in one frame therefore cannot release the
block. Before the first release after a core reset, a single match makes a
lane HELD, so that acquisition after a core reset takes one marker. After a
release, joins and the release of a fade bridge take a single match too,
because the join window and the bridge's stop check the lane's position
against frame timing.

The reference lane is ``REF_LANE`` if that lane is enabled and out of reset,
and otherwise the lowest enabled lane. From a full search until the release
or the first time-out the reference follows this rule in every cycle, so
writes of ``REF_LANE`` and ``LANE_EN`` and lane resets move it at once, and a
full search with no lane enabled chooses it as soon as a lane is enabled. If
no release comes within 2^15 core cycles of the start of a search, the
reference moves to the next enabled lane in cyclic order and ``EVENTS`` bit 2
is set, and again after every further 2^15 core cycles without a release.
After the first time-out the reference moves only at further time-outs.

The release happens in the cycle in which the occupancy of the HELD reference
lane rises to R = 14 words, that is, when its word 54 + R - 1 has just
crossed, so the release read is timed from a write of the reference lane, as
every later paced read is. A reference lane that already holds R words or more
when it becomes the reference (after a time-out that moves the reference onto
a HELD lane) does not release, and it returns to SEARCH at the overflow level.
A bridge's stop has its own rule (see Fade bridge). The release is the first
common read, of pos 54, and every HELD lane becomes ALIGNED with
it. From then on every ALIGNED lane is read once in each cycle in which the
pace level is at least R. The pace level is the reference lane's synchronized
write pointer less a pace pointer, which is set to the reference lane's head at
the release and advances at every common read. A word at pos n is therefore
read when the reference lane's word n + R - 1 has crossed the synchronizer, so
the release and every later read sit a fixed number of words behind the pins.

The pace pointer follows the reference lane whenever that lane is out of reset,
so pacing does not depend on whether the lane is ALIGNED, HELD, searching or
disabled. A disabled lane is drained so that its write side keeps writing. Only
a reset of the reference lane moves pacing. Until the reference lane rejoins,
the lowest-index ALIGNED lane paces. It reads when its occupancy less its
offset s_k is at least R, and s_k is measured at its join as its occupancy less
the pace level. The occupancy difference of two lanes takes two adjacent
values, so in the 16 cycles after a join the offset moves by one to the value
seen in most of them. Pacing then stays within one lane word of the reference
lane's. A rejoining reference lane takes the read point R again, and the pace
pointer restarts from its head.

A lane that becomes HELD after the release is judged when its occupancy
reaches R - 1. It compares its head with the next position p_c of the common
read, as d = p_c - 54 (signed, modulo 4096).

- For -16 <= d < 0 the lane is ahead. It waits, judged again in every cycle,
  until p_c is 54 in the cycle after the common read of pos 53, and then
  joins as a lane with d = 0. The wait is bounded by the overflow level, at
  which a HELD lane returns to SEARCH.
- For 0 <= d <= 16 the lane is behind. If it holds more than d words, it
  skips d words and joins.
- Otherwise the lane is out of window. It returns to SEARCH and sets its bit
  in ``LANE_DROP`` [7:4].

A join takes effect in the cycle of the judgement that decides it, whether or
not that cycle has a common read, and the lane is ALIGNED from the next cycle.
Its first read is the common read of p_c, in the cycle of the join or, when
the pace level is below R there, at the next common read. An ahead lane
therefore joins in the cycle after the common read of pos 53 and first reads
pos 54, and when that cycle has no common read it is ALIGNED for at least one
cycle before its first read.

The deskew covers a lane whose path lags the reference lane by up to 12 words
(see Sizes and margins). The join window rule also decides a longer lag, with
the outcomes below. The lane is then judged with 13 words held and d is 12 or
more.

.. list-table::
   :header-rows: 1

   * - lag of the lane's path
     - d at the judgement
     - outcome
   * - 13 words
     - 12 or 13, by the clock phases
     - At d = 12 the lane skips 12 words and joins with one. A later common
       read finds its FIFO empty, at once or as the phases drift, and the
       lane is dropped for underflow. A lane whose clock edge comes before
       the reference lane's lags by less than 13 T_lane (see Sizes and
       margins), so it joins at d = 12 and stays aligned, in step. At d = 13
       it is out of window.
   * - 14 to 16 words
     - 13 to 16
     - Out of window, because the lane does not hold more than d words.
   * - more than 16 words
     - 16 or more
     - Out of window.

Either way the lane returns to SEARCH, with ``LANE_DROP`` [4 + k] set when it
is out of window and ``LANE_DROP`` [k] and ``LANE_FLOW`` [4 + k] when it
underflows, and it is judged again at every marker. Its words enter the
combiner only from the first pos 0 after a join until the next drop, so a lag
of 14 words or more keeps the lane out of the combiner. The other lanes and
the output timing do not change.

The lanes held at the release are active from the release read at pos 54,
and their gain loops start there. A lane that joins later becomes active at
the first common read of pos 0 after its join. A lane stays active until it
drops. The words of an inactive lane get weight 0 and hold its gain loop at
its initial value. After a clean start the reference lane, every lane that
leads it and every lane that lags it by 4 words or less are held at the
release. A lane that lags by 10 words or more joins after the release and is
active from pos 0 of frame 1. For a lag of 5 to 9 words the outcome depends
on the clock phases.

An ALIGNED lane is dropped, with weight 0 from the same cycle and its bit set
in ``LANE_DROP`` or ``LANE_FLOW``, on any of the events below. Its reset flag
or a cleared enable makes it ABSENT, and the other events return it to SEARCH.

- its reset flag, or its enable cleared,
- overflow, an occupancy of 28 or more,
- underflow, an occupancy of 0 at a common read,
- its own marker missed at pos 53 in four frames running, counting only the
  frames in which the lane was active at pos 0. This drop takes effect from
  pos 64 of the fourth frame, a fixed point that does not move with idle
  cycles.

The reset flag or a cleared enable of a lane that is searching or HELD makes
it ABSENT and sets no bit, because the lane is not in the common read. This
holds in the cycle of a join too, and the lane then neither joins nor is read.
From the next cycle on the lane is ALIGNED, also while it waits for its first
read, and it is dropped as above with ``LANE_DROP`` [k] set. A lane dropped
before its first read is not active, so the drop changes no weight and no
output.

A full search returns every lane to SEARCH, clears the release and silences
the output. It happens at the end of a fade bridge that no lane has released,
when the combined marker is missed at pos 53 in four frames running, or on the
search command in ``CTRL``. ``EVENTS`` bit 0 records it. The combined marker
is checked from frame 1 on, and a frame in which no lane is active at the
common read of pos 53 is not checked and leaves the miss count as it is. Three
frames in a row without a decoded header also start a full search (see Fade
bridge).

``frame_timing`` counts positions from the release, which is pos 54 of frame
0, and gives the field strobes and the frame start to the units below. It
counts on through a fade bridge.

Fade bridge
~~~~~~~~~~~

When the last ALIGNED lane drops after a release, for any of the events
above, the block bridges the fade. The release stays set, and frame timing,
the demapper and the deinterleaver run on without any lane. ``STATUS`` bit 6
shows the bridge, and ``EVENTS`` bit 3 records its start.

- While no lane is ALIGNED, the common read follows a pattern of 16 reads in
  every 17 core cycles, which is the nominal lane word rate. A counter of 17
  states runs freely from the core reset, and its last state is the idle
  cycle. The bridge starts with 5 slots to make up, which the read takes in
  the next 5 idle cycles, so that it runs 5 words ahead of the pacing before
  the bridge and a returning lane that leads that pacing still holds fewer
  than 28 words at the stop (see Sizes and margins).
- No lane is active, so every word of the bridge has weight 0 on every lane.
  The combined slots are zero, and the demapper gives LLRs of 0. The
  deinterleaver steps at its usual payload positions, so the words that it
  held before the fade leave it unchanged, and ``dec_valid`` keeps its
  cadence.
- A frame in which no lane is active at the common read of pos 63 is a
  bridged frame, and its header is not decoded. The last decided header
  stands for it in ``HEADER``, in the header history and in the descriptor
  FIFO, so the frame is delivered with that header's repetition and code
  rate. Every word whose entry frame is a bridged frame is demapped to LLRs of
  0, because its repetition is not known. The combined marker of a bridged
  frame is not checked either.

A bridge ends in a release at pos 54 that keeps the frame count. Returning
lanes search and become HELD at their markers, but while no lane is ALIGNED a
HELD lane is not judged by the join window. Instead the common read stops
before pos 54 of every bridged frame.

.. list-table::
   :header-rows: 1

   * - at the stop
     - outcome
   * - no lane HELD
     - The stop lasts up to 16 read slots of the pattern, and the read then
       goes on. The slots that the stop took are made up in the idle cycles of
       the pattern that follow.
   * - a lane HELD
     - The reference in use stays if it is HELD and can join, that is, it is
       enabled, out of reset and below the overflow level in that cycle.
       Otherwise it moves to the lowest-index HELD lane that can join, and that
       lane's occupancy decides the release in the same cycle. A lane that took
       over moves on, one cycle later, to a lower-index lane that becomes HELD
       before the release. Each move sets ``EVENTS`` bit 2. The read stays
       stopped until the reference lane holds R words, and it reads at once if
       the reference lane holds more, up to 27. A HELD lane that holds 28 or
       more returns to SEARCH and joins at a later marker. The read of pos 54 is
       then a release in every respect: every HELD lane becomes ALIGNED and
       active with that read, the reference lane takes the read point R and the
       pace pointer starts at its head, and the other lanes' offsets are
       measured and settled against it.

Lanes that return later join by the join window against the new reference
lane, and are active from the next frame start. The reference in use goes
back to ``REF_LANE`` only at a full search. As after any release, the
reference lane's pin-to-read latency is that of a release within one core
cycle, now at the pins of the new reference lane, and the fixed latency
L_FIX does not change.

Three frames in a row without a decoded header, counted at the common read of
pos 63, start a full search in the next cycle. A bridge therefore lasts at
most three frames. A lane can end it only at the marker of a frame that it
receives whole, so a fade is bridged at every phase when its lanes leave reset
within 8,129 positions of the last drop, and when the drop falls after pos 63
of its frame, within 12,288 positions less the drop's pos. Because the count
follows the headers and not the drops, a lane that releases a bridge and
drops again before pos 63 does not start the count again. A search command or
a core reset ends a bridge as it would at any other time.

A fade that reaches every lane at once while the lanes stay out of reset
does not lead to a bridge. The lanes stay ALIGNED through their first three
missed markers, and the combined marker, missed in the same frames, starts a
full search at pos 53 of the fourth, ahead of the lanes' own drops at pos 64.
A bridge therefore follows lane resets, ``LANE_EN``, overflow or underflow, or
marker losses of lanes that faded at different times.

A release at the stop with the reference lane holding more than R words is
followed by a common read in every cycle until the pace level is back at R,
about 17 cycles for each word above R. ``STATUS`` bit 6 stays set until the
first cycle in which the read waits for the pace level.

Frame starts that the output delivers while ``STATUS`` bit 6 is set are timed
by the bridged read or by the catch-up after the bridge's release, and not by
any lane's pins. They come up to 7.2 lane words ahead of the pacing before the
bridge, 8.8 to 13.2 words behind it while the read makes up a stop (up to about
17 when the bridge started within 85 core cycles of that stop), and up to 13
words behind the new reference lane's pacing during a catch-up (see Sizes and
margins).

Gain loop
~~~~~~~~~

Each lane has a ``gain_loop`` that works on the lane's active words in order,
n = 0, 1, 2 and so on from activation. The arithmetic below is bit-exact, and
the reference model implements exactly this.

- The accumulator is 20 bits unsigned, and acc(-1) = acc(-2) = acc(-3) =
  gain_init << 8.
- The gain of word n is g(n) = acc(n-3)[19:8], 12 bits in Q4.8, where 256 is
  1.0. The lag of three words does not depend on idle cycles.
- The corrected sample is c(i) = min((x(i) g(n)) >> 8, 255) for the eight
  slots.
- With pk0 the largest of c(0) to c(3) and pk1 the largest of c(4) to c(7),
  the error is e = gain_target - ((pk0 + pk1) >> 1), signed.
- acc(n) = clamp(acc(n-1) + e 2^gain_mu, 0, 2^20 - 1).
- While a lane's words are inactive, the accumulator and its history hold
  gain_init << 8.

The gain register is copied once per two multipliers to limit its fan-out,
and synthesis must keep the copies. The update from word n is in the
accumulator at most 3 core cycles after word n enters the multipliers. The
unit keeps a short history of the accumulator and picks acc(n-3) by counting
the bubbles in flight, so the results never depend on idle cycles.

Pilot energy and weights
~~~~~~~~~~~~~~~~~~~~~~~~

``pilot_energy`` sums over the pilot field (pos 8 to 53) of each lane's active
words. For each pilot symbol with known slot v, E_s gains c(v) and E_n gains
the other three corrected samples. At pos 53 the sums count only if all 46
pilot words were active. Then C = max(0, 3 E_s - E_n), the SNR figure is q =
min(255, floor(64 C / max(E_n, 1))) in U2.6, and the weight is w = min(63,
q >> 2). One sequential divider (``snr_divider``) serves the lanes in turn
after pos 53 and finishes well before the next frame. It signals an SNR
report only for a frame in which at least one lane has a complete pilot. The
release frame never has one, because its lanes become active at pos 54.

A lane's weight is ``DEFAULT_WEIGHT`` from its activation. At each frame
start (pos 0), the weight measured from the previous frame's complete pilot
replaces it, and an incomplete pilot leaves it unchanged.

Combiner and header
~~~~~~~~~~~~~~~~~~~

The ``combiner`` forms y(v) = sum over lanes of w(k) c(k, v) for the eight
slots, 16 bits unsigned, with weight 0 for every inactive lane.
``header_decode`` takes the hard decision of each header symbol on the
combined slots, takes the majority of the five copies bit by bit, and decides
at pos 63. The header of the release frame is decoded from the lanes held at
the release. In a bridged frame the unit keeps its last decided header and
gives it again at pos 63, marked as not decoded. The unit keeps the headers
of the current frame and the four before it, with those marks, which the soft
demapper needs for the repetition of earlier entry frames.

Soft demap
~~~~~~~~~~

``soft_demap`` works on each payload pair, lane word A at even pos and B at
odd pos. Symbols s0 and s1 come from A and s2 and s3 from B, each four slots
of y. At r = 1 the unique symbols are s0 to s3. At r = 2 they are u0 = s0 + s1
and u1 = s2 + s3, summed slot by slot, and at r = 4 u0 = s0 + s1 + s2 + s3.
Each slot value z of a unique symbol has at most 18 bits.

For each unique symbol, L_b1 = max(z0, z1) - max(z2, z3) and L_b0 = max(z0,
z2) - max(z1, z3). Each LLR is (L >>> LLR_SHIFT), an arithmetic shift that
rounds toward minus infinity, saturated to -8 to 7 as 4-bit two's complement.
A positive LLR means that bit 0 is more likely. In the 32-bit word, field i
is bits [4i+3:4i], field 2u holds the b1 LLR of unique symbol u and field
2u + 1 its b0 LLR. Unused fields (4 to 7 at r = 2, 2 to 7 at r = 4) are zero.
The repetition of each word is that of its entry frame, as the frame format
states. A word whose entry frame's header was not decoded is all zero.

Deinterleaver
~~~~~~~~~~~~~

Branch j (0 to 11) of the ``deinterleaver`` is held in macro j, with a length
of L_j = (11 - j) M + 1 words and a pointer p_j. At payload step s the
commutator serves branch j = s mod 12. It reads the word at p_j, which is the
output word, then writes the new word at p_j, and then sets p_j to (p_j + 1)
mod L_j. The read and the write take two cycles within the step.
Every branch holds at least one word, so every branch runs through its macro
and none needs a bypass. The pointer update of branch j is not needed until
its next visit, 12 steps later, which takes the pointer loop out of the
single-cycle address path.

The read word is selected along three chains of four branches (0 to 3, 4 to 7
and 8 to 11), so that only one 32-bit word per chain runs along the macros.
Beside each macro's read register, a select flag is loaded one cycle ahead from
the branch number of the step pipeline, and the register forwards its word when
the flag is set, or zero. The forwarded words of a chain are ORed in branch
order, each strip adding its own word to that of the branch before it, and the
results of the three chains are ORed into the output register. The Floorplan
section gives the macro that holds each branch. The odd branches forward the
low byte of their word in the same way for the repetition-4 pair, under a
second flag that is set when the selected branch is the odd branch or the even
branch before it. Each strip's read register, flags, gating and OR stage are
held under the instance path ``u_deinterleaver.g_branch[j]``. The select adds
no register, so the latency does not change.

At r = 4, on each even step, the deinterleaver reads branches j and j + 1
together. They are separate macros and the odd word is already stored, so
the output does not wait for it. The write of branch j + 1 stays at its own
step.

The deinterleaver restarts at reset, at every release except a bridge's, and at
the first payload start (pos 64) after a write of ``DEPTH_M``, where the new M
takes effect. A restart clears the pointers, the commutator, the step count and
the descriptor FIFO synchronously. The step count starts again at the first
payload start after a restart.

The descriptor FIFO carries each entry frame across the delay. At every
payload start after a restart, that of the release frame included, it takes
{code rate, repetition, step number}, and that frame's output begins when the
output step equals the stored step plus S. The release frame (frame 0) is
therefore the first frame delivered after a release.

Output
~~~~~~

``dec_output`` gives four LLRs per output cycle, with the repetition r_o of
the entry frame.

- At r = 1 a word takes two output cycles, fields 0 to 3 and then 4 to 7.
- At r = 2 a word takes one output cycle, fields 0 to 3.
- At r = 4 one output cycle per even step carries fields 0 and 1 of the even
  word and then fields 0 and 1 of the odd word.

From every restart, and while the block is not released, ``dec_valid`` stays
low until the first descriptor reaches its output step, so no unwritten or
stale SRAM word is ever presented. The cycle-level rules at the pins are in
the Nadir-DEMOD interface, section Decoder output.

Configuration
~~~~~~~~~~~~~

``cfg_port`` parses the packets on ``cfg_in``, holds the mode and status
registers, and sends read responses and the per-frame SNR report on
``cfg_out``. A write of M or of the lane enables acts only through a
deinterleaver restart or a lane's own search, never on a running branch or a
running lane. The lane enables hold only the lanes that ``NUM_LANES`` builds.
A frame's report is queued when the divider has finished and the header
decision at pos 63 has been taken, whichever comes last, so the report
carries that frame's header even when the common read pauses between pos 53
and pos 63. ``WEIGHT0`` to ``WEIGHT3`` show the weight in use, which is 0
while the lane is inactive and after a full search.

Pipeline and latency
--------------------

Deinterleaver delay
~~~~~~~~~~~~~~~~~~~

A word on branch j waits 12((11 - j) M + 1) steps here, and the far-end
interleaver adds 12jM, so every word sees S = 12(11M + 1) steps. A step is two
valid cycles, and the commutator stands still through the 64 overhead words of
each frame. The frame-start word therefore sees

  D = 2S + 64 floor(S / 2016) valid cycles,

the programmed deinterleaver delay. Because every payload is 2016 steps, 168
turns of the commutator, every payload starts on branch 0 and D does not
depend on the repetition.

.. list-table::
   :header-rows: 1

   * - M
     - S (steps)
     - D (valid cycles)
     - D at the lane word rate
   * - 1
     - 144
     - 288
     - 2.88 us
   * - 46
     - 6084
     - 12,360
     - 123.6 us

Fixed latency
~~~~~~~~~~~~~

From the common read to the east pins the pipeline runs freely and carries a
valid bit, so its latency L_FIX is a fixed number of core cycles. It is
measured on the second lane word of each deinterleaver word, which completes
the word. ``dec_frame_start`` is high exactly L_FIX core cycles after the
common read of the lane word that comes D lane words after pos 65 of the
frame-start pair. L_FIX must be at most 16 and is the same at every
repetition, on every frame and after every reset. As built it is 15 core
cycles, made up as below.

.. list-table::
   :header-rows: 1

   * - stage
     - core cycles
   * - FIFO read register
     - 1
   * - combining path: gain multipliers (2), weight multipliers (2), lane sum
       (1)
     - 5
   * - demapper: repetition sum (1), demap and saturation (2), word packing
       (1)
     - 4
   * - SRAM read and read register
     - 2
   * - read select along the macro rows, output registers
     - 3
   * - total (bound 16)
     - 15

Lane pin to read
~~~~~~~~~~~~~~~~

The front end launches a word at a lane clock edge at the pin. The input
register captures it one lane cycle later, and the FIFO entry is written and
the Gray write pointer advances one lane cycle after that. The common read of
word n is decided on the reference lane's word n + R - 1, so its start lies
after the launch of word n by

  lambda = (R + 1) T_lane + tau,  with (P - 1) T_core < tau <= P T_core,

where P is the number of core clock edges from the write of word n + R - 1
to the start of the read cycle, counting the first core edge after the write
as 1. The two synchronizer stages and the registered read decision give
P = 3, which is the most that the FIFO allows (see Sizes and margins).
Counted from the capture edge, as the testbench counts, P is 3 or 4. tau
moves within one core period as the phases drift and across resets, and the
only other change is the synchronizer's resolution window of a few tens of
picoseconds. The ppm offset changes (R + 1) T_lane by 15 ps at most. The
release is the common read of pos 54, so the same expression gives the
pin-to-release latency of the reference lane's pos 54.

Latency at the pins
~~~~~~~~~~~~~~~~~~~

The testbench measures at the pins. For each delivered frame, let W be the
reference lane's lane word that comes D words after pos 65 of the entry
frame's first pair, and t_pin(W) the lane clock edge at which it is launched.
The core clock edge that launches ``dec_frame_start`` then lies at

  Lambda = t_fs - t_pin(W) = (R + 1) T_lane + tau + L_FIX T_core.

At R = 14, (R + 1) T_lane is 150.0 ns, and with P = 3 and L_FIX = 15 Lambda
lies between 310.0 and 319.4 ns. Lambda must stay within one core period
(9.411 ns) over every frame, every repetition and every reset, and
L_FIX <= 16 holds when Lambda <= (R + 1) T_lane + (P + 16) T_core.

The testbench also counts K, the core edges from the capture of the
reference lane's word W + R - 1 in the input register to ``dec_frame_start``.
The FIFO write follows the capture by one lane cycle, so one or two of those
edges come before the P edges, and K = P + L_FIX + 1 or 2, that is 19 or 20.
Over the ten testbench runs K was 19 or 20 and Lambda 310.3 to 319.3 ns.

After a release the first ``dec_frame_start`` comes 11 + D valid cycles plus
L_FIX core cycles after the release, because the release reads pos 54 of
frame 0 and frame 0 is the first entry frame. That is about 3.1 us at M = 1
and 124 us at M = 46. After a reset the release comes at the first marker
that the reference lane receives whole, so at M = 1 the first output follows
the reset by about one frame.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - period
     - reaches
     - tree
   * - ``core_clk``
     - 9.411 ns
     - everything except the lane write sides, and all twelve macros
     - pin in the second gap of the north row, clock multiplexer and root
       below it at the middle of the centre, branches west to the lane read
       sides and east to the pair and the output registers
   * - ``lane_clk0`` to ``lane_clk3``
     - 9.999 ns (100 MHz +/-100 ppm)
     - lane k's write side, about 2,200 flip-flops
     - clock multiplexer at the middle of lane k's block, tree within the
       block
   * - ``test_clk``
     - 40 ns
     - every domain, in shift only
     - pin in the second gap of the south row, a port buffer at the head of
       that gap feeding the core multiplexer and a root inverter, and beside it
       a full-size buffer or inverter for each lane multiplexer

Each domain clock is ``clock_mux`` of its functional clock and ``test_clk``,
selected by ``test_mode``. The four lanes carry one transmitted stream, so
their word rates are equal and their phases are unrelated. The core reads at
17/16 of the lane word rate and so has one idle cycle in about 17, which also
absorbs the +/-100 ppm offset.

Each domain has its own tree behind its clock multiplexer. The five
multiplexers are kept as single cells where the wrappers put them through
placement, scan stitching, the clock trees and the repairs, since the scan
stitching finds each domain by its multiplexer. The wrapper's cell has drive 4,
and the last repairs on the routed layout grow each multiplexer to drive 8. The
clock ECO stage after the last repairs then rebuilds each multiplexer as an
AND-OR-invert gate (``a22oi``, drive 4) with an inverter on its select: the gate
passes the functional clock while ``test_mode`` is low and ``test_clk`` while it
is high, inverted, and each tree buffer that the multiplexer drove becomes an
inverter beside the gate, on that buffer's own output net (drive 8, or drive 4
each where the multiplexer drove two), so every register keeps its clock edge.
That takes the two- and three-stage cells at the head of each tree down to one
inverting stage each, and leaves the rest of every tree as built. Drive-16
inverters there left the gate's output slew at 0.52 to 0.58 ns at the slow
corner.
The floorplan places the core multiplexer at the middle of the centre's height
below the second gap of the north row, and each lane multiplexer at the middle
of its lane block. The upper levels of the core tree run up to 1.9 mm from the
root, so the core tree's trunks use wide wires. The lane trees lie within their
blocks, where the 32 gated trees of each elastic buffer radiate from the
block's middle, and keep the kit's own wire. The macros' clock pins are left
out of the core tree while it is built. Each macro is then clocked by a copy of
its read registers' leaf clock cell, driven from the same net and placed at the
macro's clock pin, so the macro sees the clock of the registers that talk to it
and the long wire to its pin does not slow that leaf. ``test_clk`` enters at a
port buffer at the head of its gap, which drives the core multiplexer 0.35 mm
north of it directly. Each lane multiplexer takes ``test_clk`` by a feed of its
own, which starts beside the port buffer and whose wire keeps the core tree's
wide-wire rule. Lane 3 (0.66 mm away), whose tree behind the multiplexer is the
deepest, takes it from a full-size buffer on the pin's own net, beside the port
buffer rather than behind it. Lanes 1 and 2 (1.02 and 1.28 mm away) take it
from a full-size inverter each, behind a root inverter on the port buffer's
output. Lane 0 (1.64 mm away) takes it from a buffer on the pin's net with an
inverter pair half way along its wire. Every feed inverts an even number of
times. At the slow corner an inverter drives a long wire faster than a buffer,
whose small first stage is slow, but it loads the stage before it five times as
much, so the two lane inverters hang on one root inverter and the port buffer
drives only that inverter and the core multiplexer. No tree balances these
inputs against each other: a balanced test tree delivered every input with the
farthest. The pin's net carries three buffers, at a rising slew of 0.40 ns on
the routes; with all four lane buffers on it its slew reached 0.47 ns against
the 0.5 ns limit, and a fourth buffer added by the clock ECO (lane 1's) took it
to 0.547 ns in sign-off's reading. The functional constraints do not define ``test_clk``, so its
nets are kept from every repair after the clock tree stage, which would
otherwise buffer them as signals.

Insertion delay is at most 3.5 ns on every clock. Skew is at most 0.5 ns in
each lane domain and 0.7 ns in the core. The lane ports are timed from the
lane clock at its pin, because the front end launches data and clock
together. The core ports are timed from the mean clock arrival over the core
registers, because the decoder and the controller sit on the chip's balanced
tree.

The insertion of each domain is the pin-to-multiplexer path, the multiplexer,
and the domain tree behind it. ``core_clk`` comes down the second gap of the
north row to the core multiplexer, 0.81 mm. ``test_clk`` drives the core
domain through the same multiplexer, so its pin stands in the second gap of the
south row, directly below; its port buffer at the head of the gap is 0.35 mm
from the multiplexer, and from there it reaches the lane multiplexers over 0.66
to 1.64 mm. The budget below uses the stage delays of run layout-78 (release 1.3's
layout) at the slow corner with the 5% late derate, before the clock ECO stage;
the insertion figures of release 1.6's layout follow it.

.. list-table::
   :header-rows: 1

   * - path
     - length
     - delay (ns)
   * - ``core_clk`` pin to the core multiplexer's output
     - 0.81 mm
     - 0.94: the root buffer at the pin 0.61, the multiplexer 0.32
   * - ``test_clk`` pin to the core multiplexer's output
     - 0.45 mm to the port buffer, then 0.35 mm
     - 1.18: the port buffer 0.82, the multiplexer 0.35
   * - core domain tree, multiplexer output to the latest sink
     - up to 2.6 mm, seven levels of full-size cells
     - 2.11
   * - ``test_clk`` pin to lane 0's multiplexer output
     - 0.45 mm, then 1.64 mm
     - 1.67: lane 0's buffer 0.89, the inverter pair and the wires 0.40, the
       multiplexer 0.38
   * - ``test_clk`` pin to lane 3's multiplexer output
     - 0.45 mm, then 0.66 mm
     - 1.28: lane 3's buffer 0.86, the wire 0.02, the multiplexer 0.40
   * - lane domain tree, multiplexer output to the sinks
     - within the lane block
     - 1.59 (lane 2) to 2.04 (lane 3)

The trees are built from full-size cells alone (drive 16), which took the core
tree 0.65 ns earlier at the tree stage than a tree with drive-8 cells. The core
tree is the larger part of both clocks' insertion in the core domain. On
layout-78, in shift, the lanes' latest sinks came at 3.312 to 3.398 ns: lane 3's
feed passes one buffer, against three cells on each of the others', which makes
up for its deeper tree. Layout-81's trees behind the multiplexers came out 0.3 to
0.5 ns deeper in lanes 1 and 3 and 0.33 ns deeper in the core, and its shift mode
reached 3.789 ns at lane 1 and 3.566 ns in the core. The clock ECO stage's gate
and inverters take the multiplexer and the first tree cell from 0.72 to 1.00 ns
down to 0.46 to 0.64 ns in the functional clocks: on the same database the latest ``core_clk`` sink came 0.245 ns
earlier and the latest ``test_clk`` sink 0.311 ns earlier.

The trees of run layout-96 (``make signoff`` on commit 29dfb81, the layout of
release 1.6, with the trees at 46 sinks a leaf cluster) give the following at the
slow corner, as the late arrival at each sink with the 5% late derate. The
latest ``test_clk`` sink is an entry flip-flop of lane 3's elastic buffer, 55 ps
inside the limit.

.. list-table::
   :header-rows: 1

   * - clock
     - insertion (ns)
     - skew (ns)
     - result
   * - ``core_clk``
     - 2.713 to 3.004
     - 0.291
     - met
   * - ``lane_clk0`` to ``lane_clk3``
     - 2.152 to 3.245
     - 0.233 at most
     - met
   * - ``test_clk``
     - 3.056 to 3.445
     - 0.389
     - met


The crossings are the Gray pointers in both directions, the lane reset flags
and the FIFO words, which the read pointer qualifies. Each bit is bounded by a
maximum delay of 8 ns, and the bits of every Gray pointer lie within 1.0 ns of
each other. On the routed layout of run layout-96 the eight pointers have a bit
delay of at most 0.923 ns and a bit-to-bit skew of at most 0.280 ns.

Resets
------

Every reset pin is active low, asserted asynchronously and released through
``reset_sync`` in its own domain, with two stages.

- Lane k's write side is reset by ``lane<k>_rst_n`` or ``core_rst_n``. Its
  reset state crosses to the core as a flag through ``sync_cell``, and while
  the flag is set the core clears that lane's pointers synchronously. The
  two sides' pointers therefore start again together.
- A lane reset alone makes that lane ABSENT. An ALIGNED lane is dropped with
  ``LANE_DROP`` [k] set, while a searching or HELD lane sets no bit (see
  Deskew). The other lanes and the output run on, and if it was the last
  ALIGNED lane a fade bridge follows.
- A core reset restarts everything, including the lane write sides, and
  returns every register to its reset value.

The reset from the lane flag is gated off in ``test_mode``, and in
``test_mode`` every ``reset_sync`` passes its pin straight through, so no
flip-flop is cleared during shift. Restarts driven by state (the deinterleaver
restart and the full search) are synchronous clears, never resets. What each
reset does at the ports is specified in the Nadir-DEMOD interface, section
Concurrent requests and restarts.

Modes and scan
--------------

.. list-table::
   :header-rows: 1

   * - mode
     - ``test_mode``
     - ``scan_en``
     - resets
     - timed clocks
   * - ``func``
     - 0
     - 0
     - functional
     - ``core_clk``, ``lane_clk0`` to ``lane_clk3``
   * - ``shift``
     - 1
     - 1
     - inactive (high)
     - ``test_clk``

Sixteen scan chains are stitched by location after the first global
placement: two in each lane domain and eight in the core. Each chain stays
within one domain, so in shift no path crosses between domains and no lockup
latch is needed. No chain ends on a synchronizer's first stage, because that
flip-flop must drive only its second stage to keep its metastability window
short. The clock gates take ``scan_en`` as their test enable. ``scan_out`` is
tied low in the RTL and driven by the chains after stitching. Capture cycles
(``test_mode`` 1, ``scan_en`` 0) are not a timed mode of this block.

Memories
--------

The twelve macros are the kit's ``sky130_sram_2kbyte_1rw1r_32x512_8``, each
683.1 x 416.54 um. Only the read-write port is used. ``wmask0`` is tied high,
and the read-only port's select is tied high and its clock and address low.

The read data appears after the falling edge of the read cycle, 0.38 to
0.53 ns after it in the typical model. Each macro therefore has its own 32-bit
read register within about 100 um of its data pins, captured at the next
rising edge with half a cycle (4.706 ns) of budget. The address comes straight
from a register, whose wire to the macro is buffered by repair where the
register stands far from it (see Floorplan).

The macro's Liberty limits the slew on ``addr0`` and ``wmask0`` to 0.04 ns,
which no kit cell meets. The flow therefore reads a run-time copy of that
Liberty without the limit, the constraints set a maximum transition on those
pins that a register and a buffered wire meet, and the pins are listed as macro
pins with that reason. Note that ``addr0[2]`` to ``addr0[8]``, ``csb0``,
``web0`` and ``clk0`` sit on the west short edge, up to 184 um from the data
edge, so their wires run in the gap or margin west of the macro.

The macros have a typical Liberty only, so sign-off derates them by 10%. Every
figure that rests on the macro's timing or power is an estimate, and so are
the SRAM read margin and the static IR drop. The macros obstruct met1 to met4,
so every signal routes in the centre, the gaps and the margins.

Floorplan
---------

The twelve macros stand in two edge rows and a pair. Five macros line the north
edge and five the south edge, and the pair sits at the east end of the space
between the rows. That space, the centre, holds every standard cell. It runs
the full width of the die, so the data flow from the lanes on the west edge to
the decoder on the east edge never crosses an edge row, and the wide
cross-sections (the 256 lane bits, the corrected slots and weights and the
combiner's sums) lie in one region of 2.1 x 0.72 mm with all four routing
layers free. Only the demapper's 32-bit write word, the macro addresses and
controls, and the read select chains reach along the rows.

The outline is set by the macros' width and the aspect limit, and the cell area
then fills the centre. The cell area is measured on the synthesized netlist
with the scan twin of every flip-flop, and it is grown by 8% in the lane blocks
and 11% elsewhere for the port buffers, the scan enable tree and repair, and
by the growth of the clock trees and late repairs in each fence. Taps and end
caps take 2% of every row. The floorplan stage repeats the derivation for every
netlist, records it with the layout, and stops if the frozen outline of the pin
order does not hold it.

.. list-table::
   :header-rows: 1

   * - item
     - rule
     - as built
   * - edge rows
     - five macros each, north R0 and south MX, 20 um from the edges (whole
       rows), 10 um halos
     - columns at x = 20.24, 727.72, 1434.74, 2142.22 and 2849.24 um
   * - gaps in the edge rows
     - the two halos, and between them the vertical tracks for the pins that
       enter there and the control and tie-off wires of the two macros
       beside it
     - 24.2 um planned, 23.92 to 24.38 um on the site grid
   * - die width
     - 2 x 20 + 5 x 683.1 + 4 x 24.2 um, in whole sites
     - 3552.58 um
   * - die height
     - the larger of the height for the cells and width / 2.2, in whole rows
     - 1615.68 um (for the cells 1569.4 um)
   * - height for the cells
     - (A / 0.53 + A_pair) / core width + 2 x (20 + 416.54 + 10) um
     - A = 939,852 um2 of demand on the netlist of 9e3f18c
   * - outline
     - long side east-west, aspect 1.8 to 2.2, at most 5.75 mm2
     - 5.740 mm2, 2.199:1
   * - centre
     - between the edge rows' halos
     - y = 448.30 to 1167.76 um
   * - middle pair
     - east macro in column 5, west macro 70 um west of it, centred in the
       centre's height on the row grid
     - x = 2096.22 and 2849.24 um, y = 601.12 um, strips of 142.82 um below
       and 140.10 um above

A gap of an edge row carries at most 21 pins on met2, 0.92 um apart on average
(0.46 to 1.38 um in the second gap of the south row, on the met2 tracks), and the
wires of the two macros beside it: the west macro's read-port tie-offs (six on
met3 at its east edge, and ``addr1[0]``, ``addr1[1]`` and ``clk1`` on its edge
at the die, which run along the edge margin into the gap) and the east macro's
port-0 controls (ten, on met3 at its west edge, within 184 um of the centre).
The gap of 24.2 um, the two halos and 4.2 um between them, has 52 met2 and
26 met4 tracks, about 57 after the route adjustments and a met4 supply strap,
against at most 40 wires (the third gap of the north row). No standard cell is
placed in a gap. The pair's own gap is 70 um. It carries the east macro's
port-0 controls, the west macro's tie-offs and the clock and reset trees
between the strips, and at 24.2 um the routed design missed setup by 0.42 ns
(run layout-51) where at 70 um it met it at the route stage (run layout-52).

The north row is placed R0, so its port-0 data and control pins face south into
the centre, and the south row is mirrored (MX), so its pins face north. Both
macros of the pair are R0 and face the strip below them. The macros are never
rotated (see Power grid). The deinterleaver's read select chains run from
branch 0 to 3 along the north row, from branch 4 at the south-east corner
through the pair to branch 7 at the north-east corner, and from branch 8 to 11
along the south row. Chains 0 to 3 and 4 to 7 end in the strip above the pair,
beside the output registers, and the end of chain 8 to 11, at the west mouth of
the strip below, crosses to them through the open centre. The second chain
crosses from the strip below the pair to the one above through the open centre
as well, west of the pair, so no chain runs through the pair's own gap. With the
pair facing both strips, two chain crossings of 40 wires each (the word and the
repetition-4 byte) filled that gap and detoured 2 mm round the pair (run
layout-48).

.. list-table::
   :header-rows: 1

   * - branch
     - row and column
     - orientation
   * - 0, 1, 2, 3, 7
     - north, columns 1 to 5
     - R0
   * - 6, 5
     - pair, west and east
     - R0
   * - 8, 9, 10, 11, 4
     - south, columns 1 to 5
     - MX

Placement regions are fences, each holding its own cells and no others.

- Each lane is a block of half the centre's height (132 rows, 359 um), lanes
  0 and 1 in the north half and lanes 2 and 3 in the south half, the first of
  each pair at the west edge and the second east of it. A block holds the
  lane's input registers, elastic buffer, marker detection and read side, and
  it is as long as its cells need at a fill of 53%, about 0.61 mm. The blocks
  at the north and south give way to the read strips of branches 0, 1, 8 and
  9. As slices of a quarter of the height and 1.2 mm long, the elastic
  buffers' 32 gated clock trees and read multiplexers each spanned the slice,
  the global route after the clock tree stage overflowed by about 11,000
  tracks over the slices, and the read paths into the core missed setup by
  0.4 ns.
- Each macro's read register, with its word select, is a strip of whole rows
  along its data pins. The branch pointers and the macro selects and write
  enables have no fence and stand beside the commutator at the east end of
  the centre, so the address wires of branches 0, 1, 8 and 9 run up to 2.1 mm
  and are buffered by repair. In the read strips they overflowed the global
  route by 13,850 tracks at placement, against 2,793 without, because each
  branch's pointer compare and select decode then needs the commutator's
  shared signals at every strip.
- The output registers are a fence at the east end of the strip above the
  pair, beside the ``dec_*`` pins.
- The gain loops, pilot energy, combiner, deskew control, frame timing,
  header decode, demapper, deinterleaver control and configuration have no
  fence. They follow their wires in the open centre east of the lane blocks,
  and the placement density of 0.70 keeps them there. At a density of 0.56,
  just over the fences' fill, they spread into the pair's strips, and the
  strips' west mouths overflowed the global route by 13,561 tracks at
  placement, against 3,799 at 0.70.

Utilization is cell area over the free area of a region. It is a ceiling of
55% in every fence and in the open centre, which leaves a cell fill of 53%
beside the taps, and each region is held within 5 points of it on the final
layout. Over the core less the macros and their halos the final layout must lie
within 3 points of 55%. On the final layout of run layout-96 it fills 55.2%, the
lane blocks 55.5 to 58.7%, the open centre 54.9%, the output region 48.4% and the
read strips 39.0 to 54.7%. The fences hold through placement. The clock tree
builder keeps its buffers and its wires out of every region, so the regions
are removed while the trees are built. The read register strips get their
fences back before the first repair and keep them until fill, so that repair,
hold and tree cells are placed beside them. The floorplan's database keeps
every fence for the floorplan check. The repairs after placement leave their
buffers where the nets run, so after the clock ECO a fence stage reads each
fence as the check does, takes the repair buffers on paths with 2 ns of setup
slack and 0.3 ns of hold slack out of any fence over 58%, and repairs those nets
again on the extracted wires. On the same placement, trees and clock ECO, lane
3's fence stood at 60.6% before that stage and 58.7% after it.

Pins are placed on the edges as follows, 342 in all. The project's pin order
gives every pin's edge, layer and place. It is generated once for the outline
and then kept. The floorplan stage reads it, checks it against the outline,
the gaps and the netlist's ports, and it is handed over as it stands.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - placement
   * - west
     - four lanes, each ``lane<k>_data``, ``lane_clk<k>`` and ``lane<k>_rst_n``
       (264)
     - lanes 0 to 3 from north to south, each at the middle of a quarter of
       the centre's height, 2.04 um apart, clock and reset between the data
       halves. Lanes 1 and 3 cross the blocks of lanes 0 and 2 to their own.
   * - north
     - ``core_clk``; ``cfg_*`` and ``core_rst_n`` (21)
     - ``core_clk`` alone in the second gap (x = 1423.01 um), above the core
       clock root; ``cfg_*`` and ``core_rst_n`` in the third gap (x = 2120.83
       to 2139.23 um), ``core_rst_n`` between the input and output groups
   * - east
     - ``dec_*`` (21)
     - in the strip above the pair, beside the output registers
   * - south
     - ``test_clk``, ``test_mode``, ``scan_en``, ``scan_in`` and ``scan_out``
       (35)
     - chains 0 to 7 in the first gap; ``test_clk``, ``test_mode``,
       ``scan_en`` and chains 8 to 15 in the second, below the core clock
       multiplexer

Power grid
----------

The standard-cell rails are on met1, with vertical straps on met4 and
horizontal straps on met5. The met5 straps are the block's supply pins for the
chip grid, which also runs on met5. Each macro has its ``vccd1`` and ``vssd1``
bars on met4 along its two short edges, running north-south in both R0 and MX.
The horizontal met5 straps cross them, and the macro grid joins every crossing
with vias. The macros are never rotated, because a 90-degree turn would lay
the bars parallel to the met5 straps and leave them unreachable.

Static IR drop must stay within 3% of the supply per rail, at the typical
corner, with 6 mW for each macro (3.3 mA). The drop in this block adds to the
drop in the chip grid up to its met5 pins, so the 3% is shared out in equal
halves. This block holds its own drop, measured from its met5 pins, within
1.5%, and the chip grid keeps the other 1.5%. The macro power is an estimate
on the typical-only model, so the IR figure is an estimate too.

Sizes and margins
-----------------

Throughput
~~~~~~~~~~

Every valid cycle carries eight slots, and valid cycles follow the lane word
rate, which gives 800 Mslot/s at 100 MHz. With two code bits per symbol that
is 400 Mb/s of code bits at r = 1, of which the payload carries 393.75 Mb/s.
The core runs 106.25 / 100 = 17/16 times as fast, so one cycle in 17 is idle,
and at -100 ppm the rate is 799.92 Mslot/s.

FIFO depth and read point
~~~~~~~~~~~~~~~~~~~~~~~~~

The lanes differ by at most 12 words of path, and the clock phases add less
than one word, so a lane leads or lags the reference lane by less than
13 T_lane.

- A lane that lags by less than 13 T_lane writes word n before the reference
  lane writes word n + 13. Its occupancy crosses the same two synchronizer
  stages and register as the read decision on the reference lane's word
  n + R - 1, so at R = 14 it holds at least word n at the read. R = 14 is the
  least read point that avoids underflow.
- A lane that leads by delta writes word n at time t, and the reference lane
  writes word n + R - 1 at t + delta + (R - 1) T_lane. The read of word n
  starts at the P-th core edge after that write, and the entry is freed at
  the end of the same cycle, at most (P + 1) T_core after the write. The free
  pointer then crosses two synchronizer stages in the lane clock, so the full
  check at the write of word n + 32 sees the freed entry only if the free
  pointer moved before the write of word n + 30. This requires
  delta + (R - 1) T_lane + (P + 1) T_core < 30 T_lane. With delta below
  13 T_lane and R = 14 it reads (P + 1) T_core < 4 T_lane = 40.0 ns, which
  P = 3 meets with 2.4 ns to spare.

R = 14 therefore covers 12 words of path difference at every clock phase, in
both directions, at +/-100 ppm and with a FIFO of 32. R = 15, or a free
pointer that moves one cycle after the read, would cover a lead of only about
12.2 words, which a lane 12 words ahead exceeds at some clock phases.

The derivation holds for a read that is timed from a write of the reference
lane with R words held, which every paced read is and, by the release rule,
every release too. On the occupancy register (see Elastic buffer) a lane that
leads by less than 13 T_lane then holds at most R + 13 = 27 words at a read.
A lane seen at 28 has its word n + 30 written before the free of word n can
cross, so its write side may already be dropping words. The overflow level is
therefore 28 for HELD and ALIGNED lanes. A HELD lane that would join above 27
returns to SEARCH instead and joins at a later marker.

A searching lane frees a word only when its result arrives, 6 cycles after
the read, so its write side counts the 6 words in flight, up to 3 words
written but not yet synchronized and up to 3 entries freed but not yet seen
in the lane clock, on top of the occupancy. Judging only below 20 words keeps
that count at 31 or less. A lane that drains from 28 reads about 150 words
before it judges again. A word that its write side drops at the start of the
drain therefore lies more than 54 words before the first judged window, and
no match spans it.

Join window
~~~~~~~~~~~

A lane that becomes HELD after the release is judged when its occupancy
reaches R - 1 = 13, when it holds pos 54 to 66. If it lags the reference lane
by delta words (negative when it leads), the common read is then near pos
53 + delta, so d is delta - 1, moved by the clock phases by less than one.
Over 12 words of path difference at any phase, d lies between -14 and 12,
inside the window. A lane behind skips at most 12 of the 13 words it holds. A
lane ahead waits up to 14 words and holds at most R + 13 = 27 words when it
joins, below the overflow level of 28.

Fade bridge
~~~~~~~~~~~

The bridged read runs at the nominal word rate, and the lanes may run 100 ppm
fast or slow against it. Over three frames (12,288 positions) the common read
therefore moves by up to 1.23 lane words against the lanes' pins. The 5 slots
that a bridge starts with are taken in the next 5 idle cycles of the pattern,
within 85 core cycles, and the read takes every cycle until then, so it never
falls behind the pacing before the bridge while it gains them. After that the
pattern's idle cycle and the pacing's own skip each come once in 17 cycles at
unrelated phases, so the read leads by 4 to 6 words at the nominal rate, and
by 2.8 to 7.2 lane words with the drift.

The stop before pos 54 must find a returning lane HELD on the marker of the
same frame.

- A returning lane leads the pacing before the bridge by less than
  13 T_lane (12 words of path and the clock phases), so it leads the bridged
  read at the stop by less than 13 - 2.8 = 10.2 words. It is HELD before the
  stop, and its occupancy shows at most R + 11 = 25 words there, against the
  release's limit of 27. A bridge that starts within about 12 words of the
  stop reaches it before the read has gained its 5 words, and the lane then
  holds up to R + 13 = 27, because the bridged read never falls behind the
  pacing before the bridge (see FIFO depth and read point). The reference
  moves onto the lane in the first cycle of the stop, and that cycle is the
  release. The release therefore ends the bridge at that marker.
- The other HELD lanes join at the release when they hold 27 or less. When
  the reference lane holds R at the release, a lane that leads it by less than
  13 T_lane holds at most 27 (see FIFO depth and read point). When it holds
  more, the release comes in the first cycle of the stop, where no lane within
  the deskew range holds more than 27. A lane within the deskew range that is
  HELD at the stop therefore joins at the release. A lane that would hold 28
  or more returns to SEARCH and joins at a later marker by the join window,
  because an unpaced release with a lane at 28 would let its write side drop
  a word. A HELD lane seen at 27 words wrote its next word less than 2 core
  cycles before the release, so its word n + 30 comes about 1.8 ns after the
  free of word n has been registered, in whichever cycle the release falls;
  the design review's cycle model found at most 31 words on each write side
  for releases up to two cycles after the reference lane reached R.
- A lane that lags is HELD about 7 core cycles after its word at pos 53 has
  crossed, for the buffer read, the marker detection and the state update. A
  lane that lags the pacing before the bridge by less than 13 T_lane lags the
  bridged read by less than 13 + 7.2 = 20.2 words, and it is HELD in cycle 8
  to 14 of the stop. Without a HELD lane the stop ends with its 17th pattern
  slot, 17 or 18 cycles after it starts, so the lag has a margin of 3 to 4
  cycles. The release then waits until the lane holds R words, so the stop
  lasts up to 22 core cycles.
- After a release with the reference lane at K words the reads catch up on
  the pacing in about 17 (K - R) core cycles, at most 13 words, and the frame
  starts in that time come up to K - R words late.

The head start of 5 words sits between the two margins. Once it is gained, a
leading lane holds at most 25 words, 2 below the limit (1 when a lane other
than the reference lane paced the read before the bridge), and a lagging lane
is HELD at least 3 cycles before the stop would end. Each word more of head
start moves one word of margin from the lagging side to the leading side.

Lanes held at a bridge's release follow the rule of a release, so a lane
that lags the new reference lane by 5 to 10 words is held or joins later as
the clock phases fall.

Gain loop closure
~~~~~~~~~~~~~~~~~

A sample enters the multipliers one cycle after its common read, and the
update it causes is in the accumulator 3 core cycles later. The gain then
multiplies the word three words on, which enters 3 cycles later, or 4 with an
idle cycle. The loop closes in 3 to 4 core cycles against the bound of 8.

Word widths
~~~~~~~~~~~

The combined slot peaks at 4 x 63 x 255 = 64,260, inside 16 bits. The r = 4
sum peaks at 4 x 64,260 = 257,040, inside 18 bits.

Branches and span
~~~~~~~~~~~~~~~~~

The longest branch, j = 0 at M = 46, holds 11 x 46 + 1 = 507 words of the
macro's 512. The twelve branches hold 66M + 12 words, 3,048 at M = 46. The
delay between branch 0 and branch 11 is 12 x 11 x 46 = 6,072 steps, 121.4 us at
20 ns a step, plus 1.9 us of overhead in three frames, so the interleaver spans
about 120 us. Longer fades are left to the link layer's erasure code.

At most floor(S / 2016) + 1 descriptors are outstanding, four at M = 46, so
the descriptor FIFO needs four entries. The repetition of a word can come from
up to four frames back (k = 4 for q < 24 on branch 11 at M = 46), so the header
history holds five headers.

Marker threshold
~~~~~~~~~~~~~~~~

On random data a window matches 27 of 108 symbols on average. A threshold of
50 gives a false match with probability 1.3e-6 per window, about 0.005 per
lane per frame of search. A lane at a pulse amplitude of one noise sigma
decides 55% of its symbols correctly and matches 59.6 on average, so it misses
its marker in 2.5% of frames, and four misses running, which drop the lane,
have a probability of 4.2e-7 per frame. After a full search that follows a
release, the release needs two matches one frame apart. A search then ends
on average about 1.6 frames after it starts, against 0.5 with one marker,
and a search reaches the time-out of 2^15 core cycles (7.5 frames) with a
probability of about 1e-5.

Layout margins
~~~~~~~~~~~~~~

The table gives the routed and extracted layout of run layout-96 (``make
signoff`` on commit 29dfb81, the layout of release 1.6), as the whole sign-off
read it; its verdict, with the run's figures recorded, was SIGNOFF PASS.

.. list-table::
   :header-rows: 1

   * - figure
     - run layout-96
     - target
   * - setup slack, ``func``, ss
     - +0.177 ns
     - at least 0, met
   * - hold slack, every mode and corner
     - +0.107 ns
     - at least 0, met
   * - slew, load and fanout
     - no pin over; worst slew 0.481 ns at ss
     - 0.5 ns, met
   * - clock pin slew at tt
     - 137.3 ps worst, no pin over
     - 150 ps, met
   * - detailed route, DRC and LVS
     - 0 violations, clean
     - 0, met
   * - static IR drop
     - 0.044% (0.799 mV)
     - 1.5%, met
   * - wire length
     - 4.82 m
     -

Open limitations
----------------

- A fade on every aperture that outlasts the fade bridge ends in a full
  search, and the output is silent until the next release plus 11 + D valid
  cycles, about 124 us at M = 46. Every word whose entry frame was bridged is
  delivered as LLRs of 0.
- Frame starts inside a bridge are not tied to any lane's pins, so ranging
  must discard the frame starts delivered while ``STATUS`` bit 6 is set.
- The marker threshold of 50 has little margin against payload windows, which
  are not random data in the sense of the figure above. In ``stream_m1`` the
  best payload windows matched 46 to 49 of 108 symbols. After a full search
  that follows a release, a payload window releases the block only if it
  recurs at the same pos one frame later, so a frame-periodic window still
  can. Before the first release after a core reset a single payload window
  can release it.
- At a pulse amplitude of one noise sigma the majority decode of the header
  can fail, and the header carries no check. In ``low_snr`` the header of
  frame 1 was sent as 0x2a and decoded as 0x28, so a repetition of 4 was read
  as 1 and the frame was demapped at r = 1.
- The best payload window of the ``rep_change`` case reaches 51 matches, above
  the threshold of 50, on an aligned lane, where only the check at pos 53
  counts. A searching lane could take such a window for its marker before the
  first release after a core reset, and would be armed by it otherwise. The
  best payload window of the ``fade`` case reaches 49 matches.
- A lane that lags is HELD before the join window judges it, which it does
  once the lane holds R - 1 = 13 words. When the last ALIGNED lane drops at
  the common read of pos 54 or later, before that judgement, the bridge starts
  after pos 54 and its first stop is a frame later. The lane reaches 28 words
  while it waits, returns to SEARCH and ends the bridge at the next marker, so
  the rest of that frame is delivered as LLRs of 0.
- A lane that leads the reference lane by 6 words or more holds 20 words or
  more at a full search, drains and misses a marker that lies within about
  150 words of the search. It joins one frame later.
- While the reference lane is in reset, the lane that paces the read can read
  up to one lane word later than the reference lane did. A lane that leads by
  almost 13 words can then reach the overflow level, and it holds 28 at its
  join until the reference lane returns.
- A time-out that moves the reference onto a HELD lane that holds R words or
  more releases nothing: that lane returns to SEARCH at the overflow level,
  and the release comes at a later marker.
