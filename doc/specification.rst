=========================
edasich-cdr specification
=========================

edasich-cdr receives eight lanes of 26.5625 GBd PAM4 from the optical front ends of a 400G-FR8
module. It equalizes and slices each lane, steers each lane's sampling phase, locks each lane to its
alignment marker and hands the eight lanes, deskewed, to the FEC decoder as one 384-bit word per core
cycle. It is built in ASAP7 at two levels. The lane partition ``cdr_lane`` is hardened once and placed
eight times (``u_lane0`` to ``u_lane7``), and the top ``edasich_cdr`` holds the 16 SRAMs, the deskew
and histogram logic and the AHB-Lite slave.

The RTL and the Python reference model in ``model/`` follow this specification bit for bit. Figures
that rest on the typical-only SRAM models are marked as estimates, and a figure that needs a run not
yet made says which run gives it.

.. table:: Levels

   ==============  ===============  ==========================  ===============  ==========================
   level           module           instances                   cells (planned)  clocks
   ==============  ===============  ==========================  ===============  ==========================
   lane partition  ``cdr_lane``     ``u_lane0`` to ``u_lane7``  27,000 each      ``lane_clk``, ``core_clk``
   top             ``edasich_cdr``  one                         16,400 own,      ``core_clk``, ``hclk``,
                                                                232,000 in all   ``lane0_clk`` to ``lane7_clk``
   ==============  ===============  ==========================  ===============  ==========================

Data flows from west to east. A lane word is 24 symbols, sample 0 the earliest, with sample k in
``adc_data[6k+5:6k]`` as 6-bit two's complement. Decisions are 2-bit Gray codes (-3 = ``00``,
-1 = ``01``, +1 = ``11``, +3 = ``10``), and symbol k of any 48-bit word sits in bits ``[2k+1:2k]``.
The marker is one such 48-bit word. ``cdr_lane`` has one parameter, ``FFE_TAPS`` (written T below,
2 to 4), which is never overridden at the instance. We set it to 2 from the first synthesis, which
gave 27,967 cells a lane with 2 taps, 35,317 with 3 and 43,440 with 4, and 2 is nearest the planned
27,000. With T = 2 the equalizer has a pre-cursor and a main tap, and the timing filter has three
taps. The arithmetic below stays general in T, and the first size estimates were made for T = 3.


Lane partition
==============

Each lane runs on its own ``lane_clk`` (1.107 GHz, the baud rate over 24) except for the read side of
its elastic buffer, which runs on ``core_clk``.

.. table:: Lane units

   ==================  ============  ========================================================
   unit                clock         function
   ==================  ============  ========================================================
   ``adc_capture``     lane          captures ``adc_data`` on the falling edge and keeps the last T samples
                                     of the previous word
   ``ffe``             lane          24 equalizer outputs ``y[k]``, T taps each
   ``timing_filter``   lane          24 mid-symbol values ``m[k]``, T + 1 taps each, prefilter and
                                     equalizer folded into one set
   ``slicer``          lane          three thresholds give one Gray-coded decision per output
   ``phase_detector``  lane          one vote per symmetric transition
   ``loop_filter``     lane          vote sum, second-order loop, ``phase_code``, hold, manual code and
                                     lock indicator
   ``marker_aligner``  lane          finds the marker in a two-word window, locks, and rotates the word so
                                     that the marker starts it
   ``histogram_tap``   lane          one 8-bit bin of ``y`` every fourth lane cycle
   ``elastic_buffer``  lane to core  8 entries of 58 bits, Gray pointers, read side on ``core_clk``
   ``lane_registers``  lane          every lane register, reached from ``hclk`` by a two-phase handshake
   ==================  ============  ========================================================

The wrappers ``synchronizer``, ``reset_sync``, ``clock_gate`` and ``crossing_reset`` serve both
levels. Clock gates stand where a register group loads on one enable, and every gate is an ``ICGx1``
behind ``clock_gate`` with its test enable on ``scan_en``.

Pipeline and loop latency
-------------------------

We count edges after the rising ``lane_clk`` edge at which the front end launches a word (edge 0).

.. table:: Lane pipeline

   =============  ========================================================
   edge           registered
   =============  ========================================================
   0.5 (falling)  capture register, 144 bits
   1              window, current word ``x[0..23]`` and ``x[-1]`` to ``x[-T]`` of the previous word,
                  as radix-8 Booth digits
   2              products of ``ffe`` and ``timing_filter`` as carry-save partial sums
   3              ``y[0..23]`` and ``m[0..23]``, exact
   4              decision word ``D_n``, the previous decision 23, votes
   5              ``vote_sum``, the aligner's offset matches and rotated word
   6              ``freq``, ``prop``, ``lock_count`` at the end of a window, the aligner's output word
                  and check inputs
   7              ``phase`` and with it ``phase_code``, the aligner state, the elastic-buffer write
   =============  ========================================================

A word launched at edge 0 changes ``phase_code`` at edge 7, so the loop latency is 7 lane cycles
against a budget of 9. Delay in the loop shrinks its pull-in range, which pipelining cannot buy back
("Design of Digital PLL with Asymmetry Compensator in High Speed DVD Systems", section IV.2, on bulk
delay in the second-order loop). The timing path therefore adds no stage of its own. ``m[k]`` is
formed in the same two stages as ``y[k]``, from one coefficient set in which the prefilter and the
equalizer are folded together, as the polyphase resampler of "The Optimization of Timing Recovery
Loop for an MQASK All Digital Receivers" (section III) folds the matched filter and the prefilter
to remove the prefilter's loop delay. The lane bench measures the figure with a phase step and prints
``FIGURE loop_latency_cycles N``.

The capture on the falling edge is deliberate. The front end times ``adc_data`` from ``laneN_clk``
at its pin, and the lane tree inserts 200 to 350 ps. A rising-edge capture would need that much hold
delay on 144 bits, while the falling edge leaves margin on both sides (see Sizes and margins).

Equalizer and timing filter
---------------------------

Both filters work on the window. For k = 0..23::

   y[k] = sum over i = 0..T-1 of c[i] * x[k-i]      c[i]  8-bit signed, products 14-bit, y 16-bit
   m[k] = sum over j = 0..T   of d[j] * x[k-j]      d[j]  6-bit signed, products 12-bit, m 16-bit

The sums are sign-extended and cannot overflow. ``c[0]`` is the pre-cursor, ``c[1]`` the main tap and
``c[2]`` onwards post-cursors, so output k is symbol k-1 of the current word, and output 0 is symbol 23
of the previous word. The data path runs one symbol late. ``m[k]`` estimates the signal half way
between outputs k-1 and k. With T = 3 its four taps are symmetric about that point, and the set
(-2, 18, 18, -2) is a half-band interpolator with a gain of 32. With T = 2 the lane keeps the first
three taps of that set, (-2, 18, 18), as its reset value, and the fourth tap reads 0. The products are
kept as carry-save pairs at edge 2, and only ``y`` and ``m`` at edge 3 are bit-exact.

Slicer and phase detector
-------------------------

The slicer compares ``y[k]`` with three 16-bit signed thresholds, in this order::

   y < th_low  -> 00 (-3)
   y < th_mid  -> 01 (-1)
   y < th_high -> 11 (+1)
   otherwise   -> 10 (+3)

The order makes the result defined for any thresholds, though only ``th_low <= th_mid <= th_high``
is useful. The defaults (-256, 0, 256) suit a main tap of 16 and ADC levels of -24, -8, +8 and +24,
which give ``y`` levels of -384, -128, +128 and +384.

The phase detector is a decision-directed zero-crossing detector of the Gardner family. Like the
sign-based Gardner detector in "Design of Synchronization Algorithms for Burst QPSK Receiver"
(section II.2) and the zero-crossing detector in "The Optimization of Timing Recovery Loop for an
MQASK All Digital Receivers" (section II), it weighs the mid-point sample by the direction of the
transition. Like the modified early-late detector of "Design of Digital PLL with Asymmetry Compensator
in High Speed DVD Systems" (section IV.2) it quantizes the sample at the crossing, here to its sign,
and a vote is only ever +1, -1 or 0. We use only the
transitions that are symmetric about the centre level, -3 to +3 and -1 to +1 and back, because only
their crossings fall at mid-symbol. For k = 0..23, ``a`` is the decision of output k-1 (for k = 0,
decision 23 of the previous word, held in a register) and ``b`` the decision of output k::

   rising  (a, b) = (00, 10) or (01, 11):   vote = +1 if m[k] < 0, else -1
   falling (a, b) = (10, 00) or (11, 01):   vote = -1 if m[k] < 0, else +1
   any other pair:                          vote = 0

A vote of +1 means that we sample early and the phase must move later. Only the sum of the votes is
bit-exact, so the RTL may carry each vote as two bits.

Loop filter and phase code
--------------------------

All loop registers are 24-bit signed unless given otherwise. ``sat24`` saturates to
[-2^23, 2^23-1], the shifts are arithmetic, and ``ki`` and ``kp`` are 0 to 15::

   edge 5:  vote_sum <= sum of the 24 votes                   7-bit signed, -24..+24
   edge 6:  freq     <= sat24(freq + (vote_sum <<< ki))
            prop     <= vote_sum <<< kp
   edge 7:  phase    <= phase + freq + prop                   modulo 2^24
            phase_code = phase[23:16]

``phase_code`` comes straight from the phase register. Code 256 is one symbol period later than code
0, so the code wraps with the phase, and a rising code moves the sampling instant later. The
frequency register settles where it cancels the far end's offset. At 200 ppm the phase slips
24 x 200e-6 = 4.8e-3 UI per lane cycle, which is a ``freq`` of about 80,500 (of 8,388,607).

.. table:: Loop filter modes

   ===========================  ===============  =======================================
   mode                         ``freq``         ``phase``
   ===========================  ===============  =======================================
   normal                       integrates       integrates
   hold (``CONTROL.hold``)      keeps its value  keeps its value
   manual (``CONTROL.manual``)  keeps its value  ``{manual_code, 16'h0000}`` every cycle
   ===========================  ===============  =======================================

Manual takes precedence over hold for the phase. ``prop`` is registered in every mode. A lane reset
clears ``vote_sum``, ``freq``, ``prop``, ``phase`` and the lock indicator.

The gains reset to kp = 14 and ki = 7 (``LOOP_GAIN`` = ``0x0050_070E``). With kp = 8 and ki = 2 the
integrator ramps too slowly to track 200 ppm. A kp of 14 keeps the drift during pull-in inside the
detector's strong region, and a ki of 7 leaves about 50 degrees of phase margin with the loop delay
of 9 cycles (7 in the lane and 2 assumed for the front end), treated as the second-order loop with
bulk delay in "Design of Digital PLL with Asymmetry Compensator in High Speed DVD Systems" (section
IV.2).

Lock indicator
~~~~~~~~~~~~~~

A single cycle's ``|vote_sum|`` cannot tell lock from the detector's weak region, so the indicator
judges windows of 256 cycles. Its window counter is 0 in cycle 0, the first lane cycle after the
reset, so window w covers cycles 256w to 256w+255. ``window_sum`` (14-bit signed) adds ``vote_sum``
every cycle. At the edge that ends cycle 256w+255 the total, ``window_sum`` plus that cycle's
``vote_sum``, is compared with ``lock_threshold`` (``LOOP_GAIN[23:16]``, reset 80). If
``|total| <= lock_threshold`` the 2-bit ``lock_count`` counts up, saturating at 3, otherwise it
clears, and ``window_sum`` starts again from 0. ``loop_locked`` is ``lock_count == 3``, so it can read
1 from cycle 768 on. The indicator counts in every mode, also while hold or manual is set.

In lock a window's total only measures how far ``freq`` dithers. In the model its standard deviation
is 16 and no locked window exceeded 71, while windows during pull-in mostly read 70 to 500, which
sets the threshold at 80. Runs of ``model/front_end.py`` with ``FFE_TAPS`` = 2 and the reset gains,
starting 0.4 UI and -0.25 UI off, give these figures.

.. table:: Closed-loop lock in the model

   ======  =================  ===========================  ===============
   ppm     lock cycle         ``loop_locked`` from cycle   rms jitter (UI)
           (median)           (median)
   ======  =================  ===========================  ===============
   -200    921                1,792                        0.011 to 0.014
   0       182                1,280                        0.011 to 0.014
   +200    746                1,792                        0.012 to 0.014
   ======  =================  ===========================  ===============

The indicator has a known limit. A loop whose phase slips about one UI per window (150 to 200 ppm
with hold set) averages the detector over a whole UI, its window totals come out as small as in
lock, and it can read locked while it slips. The aligner's lock (``STATUS.aligner_locked``) shows
that a lane's words are aligned, though its decisions can still be wrong while the loop pulls in,
and ``loop_locked`` is only a loop diagnostic.

Marker aligner
--------------

The aligner works on the decision word ``D_n`` of edge 4 and the word before it. The window
``w[0..47]`` holds ``D_(n-1)`` in ``w[0..23]`` and ``D_n`` in ``w[24..47]``, and candidate o (0 to 23)
is ``w[o..o+23]``, packed with ``w[o+i]`` in bits ``[2i+1:2i]``. The aligner has three states and
these registers: ``marker[47:0]``, ``spacing`` (16-bit, words from one marker to the next),
``tolerance`` (3-bit) and its own ``offset``, ``hits``, ``misses`` and ``countdown``.

.. list-table:: Aligner states
   :header-rows: 1

   * - state
     - on each word
   * - SEARCH
     - The lowest offset whose candidate equals ``marker`` exactly becomes ``offset``. Then
       ``hits`` = 1, ``countdown`` = ``spacing``, and the state is ACQUIRE.
   * - ACQUIRE
     - ``countdown`` counts down by one a word. The word exactly ``spacing`` words after the previous
       hit is checked exactly at ``offset``. A match increments ``hits``, and the third hit gives
       LOCKED with ``misses`` = 0. A mismatch returns to SEARCH, which starts with the next word.
       ``countdown`` reloads with ``spacing`` at each check.
   * - LOCKED
     - The word at each expected position is checked at ``offset`` with up to ``tolerance`` bits
       wrong. A hit clears ``misses``, a miss increments it, and the fourth miss in a row returns to
       SEARCH.

The tolerance applies only while LOCKED, so acquisition still needs three exact markers. At the FEC
threshold bit error rate of 2.4e-4 a 48-bit marker is wrong in 1.15% of cases, so exact checks would
lose lock after four wrong markers about once a minute per lane at a spacing of 1,024. With the
default tolerance of 3 a marker misses with a probability of 6.4e-10 and four misses in a row do not
happen. The lane works from a spacing of 2, and the deskew at the top needs more than 150 words
(see Deskew).

At edge 5 the aligner registers the exact match at every offset and the rotated word
``R_n = w[offset..offset+23]``. At edge 6 it registers that word again with the check inputs, the
match at ``offset`` and the number of bits that differ from the marker, and at edge 7 the state
machine acts on them while the word enters the elastic buffer. Counting cycle 0 as the first lane
cycle after the reset and presenting word n during cycle n, the entry of word n is written at the end
of cycle n+6. The model writes it one cycle earlier, at the end of cycle n+5, which cannot be seen
across the asynchronous crossing. The aligner writes and flags a word from its state before the check
made on it, so the word that completes the lock is not written and the word of the fourth miss still
is. The marker flag is 1 on a written word at an expected marker position, also when that check
missed. ``aligner_locked`` and the current offset are readable in ``STATUS``.

Histogram tap
-------------

A 2-bit counter runs on every lane cycle and is 0 in cycle 0. At the end of each cycle where it is 0
the tap registers ``y[position] >>> shift`` from the edge-3 register as it stands in that cycle, and
in the next cycle it forms::

   bin = clamp((y[position] >>> shift) + 128, 0, 255)        y 16-bit, shift 0..15, bin 8-bit

The elastic-buffer entry written at the end of that next cycle carries the bin with ``bin_valid`` = 1,
and other entries carry ``bin_valid`` = 0. The entry of word n therefore carries ``y`` of word n+2,
as in the model, which does not matter to the histogram. A position of 24 to 31 selects nothing and
gives bin 128. Because entries exist only while the aligner is locked, the histogram counts only then.
With the defaults (shift 2) the four ``y`` levels land in bins 32, 96, 160 and 224. Without the shift a
main tap of 64 and outer ADC levels of 24 would give ``|y|`` near 1,536 and every level would clip
into the end bins.

Elastic buffer
--------------

Each entry holds ``{data[47:0], marker, bin[7:0], bin_valid}``. The lane side writes one entry per
lane cycle while the aligner is locked. The write and read pointers are 4-bit Gray counts, and each
crosses through a two-flop ``synchronizer``. On ``core_clk`` the read side moves one entry per cycle,
whenever one is available, into the output registers ``rx_data``, ``rx_marker``, ``hist_bin`` and
``hist_valid``, with ``rx_valid`` high for exactly one cycle per entry. ``hist_valid`` is 0 whenever
``rx_valid`` is. There is no backpressure. Since the core clock is faster than the lane clock the
buffer runs nearly empty, and a write into a full buffer (for example with ``core_clk`` stopped)
drops the word and sets the sticky ``STATUS.overflow``.

Lane registers
--------------

``lane_registers`` holds the registers listed in the interface specification and serves the
register handshake (see Crossings). An access is performed in one lane cycle, so a read of ``PHASE``
or ``VOTES`` is one coherent snapshot.

Lane reset
----------

The data path has no reset. The capture and window registers, the filter, slicer and detector
registers, the aligner's match and word registers and the histogram sample take whatever the input
gives, and they flush within a reset that lasts a few cycles with ``lane_clk`` running. The benches
hold ``adc_data`` at zero during the reset, so that these registers start from what zero samples give.
The loop registers, the lock indicator, the aligner state, the histogram counter, the register file
and the pending flags of the crossings reset synchronously, while the pointers and toggles that cross
are cleared only through the partner flush. ``reg_ack`` has no reset either. The partner flush clears
it to 0 while the bridge clears ``reg_req`` (see Resets across crossings), so both agree when the
handshake resumes.


Top
===

The top is eight row slices, one east of each partition, and the AHB region at the north end. A row
slice holds its lane's deskew SRAM, histogram SRAM, ``deskew_lane``, ``histogram_lane``,
``lane_bridge`` and the row's 48-bit slice of ``fec_output``, so a lane's data never leaves its row.

.. table:: Top units

   =====================================  =====  ========================================================
   unit                                   clock  function
   =====================================  =====  ========================================================
   ``deskew_lane`` (8)                    core   packs words into a 64x64 two-port SRAM (85 words), keeps
                                                 the marker words' positions, unpacks
   ``deskew_control``                     core   credit counts, start, read steps, realignment,
                                                 ``fec_valid``
   ``fec_output`` (8)                     core   one FIFO per row whose head drives
                                                 ``fec_data[48N+47:48N]``
   ``histogram_lane`` (8)                 core   256 saturating 32-bit counts in a 256x32 single-port SRAM,
                                                 clear, freeze, reads
   ``ahb_slave``, ``top_registers``       hclk   AHB-Lite slave, address decode, wait counter, global
                                                 control and status
   ``lane_bridge`` (8)                    hclk   the row's ``hclk`` side of every crossing, register and
                                                 histogram handshakes, error responses
   ``sram_2p_64x64``, ``sram_1p_256x32``  core   wrappers of ``fakeregfile_64x64`` and ``fakeram7_256x32``
   =====================================  =====  ========================================================

Both SRAM wrappers read synchronously. The address is taken at an edge, the data is valid 218 ps
after it and held until the next read. The typical-only Liberty of both macros carries a 10% derate,
so the clock-to-output is an estimated 240 ps.

Deskew
------

``deskew_lane`` takes ``rx_data`` and ``rx_marker`` on ``rx_valid``. After a reset or a realignment
it discards words until the first one with ``rx_marker``, which it writes at chunk 0. The SRAM is a
circular stream of 256 16-bit chunks, four to a row, and word n occupies chunks 3n to 3n+2 modulo 256,
so the SRAM holds 85 words (2,040 symbols). A 64-bit partial-row register collects chunks, and a row
is written when it completes, at most once per word. A word is readable once the row holding its last
chunk is written, and the readable count is the row's credit. The chunk positions of the marker words
in the buffer (at most two) are kept in registers, and the read side raises a marker flag on those
words. A write when 85 words are held is an overflow.

``deskew_control`` sits at the middle of the row column. Each row registers its readable count, and
the control takes the eight counts into root registers and sends its read step back through one
register, so every row steps in the same cycle. A row starts at its first marker word after a reset or
a clear, and it holds no readable word before that. The control issues the first read step when every
row holds a readable word, that is when the last lane's marker word has become readable, and from then
on whenever every row holds a readable word and the output FIFOs have room for every word in flight.
While ``DESKEW_CONTROL.enable`` is 0 the rows are held clear. On a read step each row unpacks its next
word from the row it read last and at most one new row, and the eight unpacked words go to the FIFOs
together.

.. table:: Realignment causes

   =====================  ========================================================
   cause                  seen as
   =====================  ========================================================
   overflow               a write into a row that holds 85 words
   marker flags disagree  the eight words of one read step do not all carry the same marker flag
   lane reset             the lane's ``reg_lane_reset`` flag, synchronized into ``core_clk``
   request                a write of 1 to ``DESKEW_CONTROL.realign``
   =====================  ========================================================

A realignment clears every row for seven cycles after its last cause and then waits for a marker in
every lane, as after a reset. Causes that arrive in the same cycle, or while the clear is still
running, make one realignment and count once in ``DESKEW_STATUS.realign_count``. A cause that lasts (a
lane held in reset) keeps the rows clear. Read steps already issued complete, and their words and those
already in the FIFOs are delivered. While ``enable`` is 0 the rows stay clear, nothing is counted, and
a realign request has no effect.

Marker spacing
~~~~~~~~~~~~~~

Each row starts on its own first marker after the clear, so when the clear ends between the arrivals
of one marker in different lanes, the late lanes start on that marker and the early lanes on the next
one. The late lanes' rows then have to hold every word until the early lanes start, at least the
spacing less S words later (S as below). No read step can be issued before every row has started, so
if those rows overflow first, the overflow realigns and no word of the wrong pairing is delivered.
``MARKER_CONFIG.spacing`` must therefore exceed S + 85 + 1 = 150 words at the top, and the default of
1,024 meets the rule. The lane alone works from a spacing of 2. At a legal spacing a row never holds
more than one marker word, and its two marker registers are ample.

The rule also decides how a slip is caught. A lane that slips one symbol keeps its old offset and
misses its markers, and until the fourth miss it goes on writing, so for up to four spacings its words
are delivered one symbol off, which the aligner cannot tell from marker errors. Then it searches and
acquires again and writes nothing for at least two spacings. The read steps stop, another row
overflows within 85 words, and the realignment comes through that overflow. Rows that start on a
marker before the slipped lane writes again overflow once more by the rule above, until all rows start
on the same marker. The marker-flag comparison stays for shifts that overflow no row. At a legal
spacing, with the lane clocks within 200 ppm, the only such shift is a word dropped by a full elastic
buffer, and the buffers fill only while ``core_clk`` is stopped. Lanes whose clock edges fall
differently around the stop lose different numbers of words, so at the next marker one row's marker
word reaches the read step one step before or after the others, the flags of that step disagree,
and the block realigns. The words read between the loss and that marker still leave out of step
(978 at a spacing of 1,024 in ``edasich_cdr_realign_tb``).

Capacity budget
~~~~~~~~~~~~~~~

Let S be the skew in words between the earliest and the latest lane, L the core cycles from a lane's
marker write to the first read of the SRAMs (the earliest lane gains about a word in each), and J the
elastic-buffer jitter between lanes in words. One more word covers the marker's rotation. The
earliest lane must then hold S + L + J + 1 words, which must be at most 85. The required 1,536
symbols give S = 64.

.. list-table:: Deskew budget at S = 64
   :header-rows: 1

   * - term
     - words
     - origin
   * - S
     - 64
     - 1,536 symbols of skew
   * - L
     - 5
     - up to two cycles for the next word to complete the marker's row, the readable count, the root
       register and the step register
   * - J
     - 2
     - synchronizer and clock-phase spread of the elastic buffers
   * - rotation
     - 1
     - marker offsets 0 to 23
   * - spare
     - 13
     - 85 - 72

Each row's output FIFO holds four words, the three in flight between a step decision and the FIFO
plus one, and ``fec_ready`` goes unregistered to every row's pop. A ``fec_ready`` low period is
absorbed by the 13 spare words. The lanes deliver 1.107/1.125 = 0.984 words per core cycle, so at the
full 1,536 symbols of skew a single stall of up to 13 core cycles loses nothing, and every word of
skew less than 64 adds one cycle. Stalls close together add up, because the backlog drains only
through the idle output cycles, about 1.6% of them. Over every interval, the ``fec_ready`` low cycles
may exceed 1.6% of the interval's length by no more than 13. A longer stall overflows the earliest
lane, which sets its ``DESKEW_STATUS`` overflow bit and realigns the block.

FEC output
----------

Each row's ``fec_output`` is a FIFO whose head register drives the row's 48 bits of ``fec_data``,
behind three storage entries. All rows hold the same count in every cycle, and ``fec_valid`` comes
from a register beside the ``fec_ready`` pin at the middle of the east edge, which keeps its own copy
of that count. A word leaves when ``fec_valid`` and ``fec_ready`` are both high at an edge.
``fec_ready`` goes unregistered from its pin to the head register and pointers of every row and to
``fec_valid`` (385 enables over about 300 um), never to the storage entries, and a registered copy
feeds the read-step control. ``fec_valid`` never falls without a transfer, since realignment leaves
the FIFOs to drain. The head registers have no reset, so ``fec_data`` is unknown after a reset until
the first word arrives, while ``fec_valid`` is low.

Histograms
----------

Each ``histogram_lane`` keeps 256 counts of 32 bits in its single-port SRAM. Counts saturate at
2^32-1. A sample (``hist_valid`` from the lane's ``rx_*`` outputs) is read at cycle c, and the count
plus one is written at c+2. Samples ride in every fourth elastic-buffer entry and the read side
delivers at most one entry a cycle, so samples arrive at least four core cycles apart and at least
two of every four cycles are free.

.. table:: Histogram SRAM schedule

   ========  ===========================  ========================================================
   priority  access                       cycle
   ========  ===========================  ========================================================
   1         increment read of a sample   c
   1         increment write              c+2
   2         AHB read of one bin          a cycle with no increment access
   3         clear write of the next bin  a cycle with no increment access and no AHB read waiting
   ========  ===========================  ========================================================

The ordering rules follow from that schedule:

* An AHB read in cycle c+1 of a bin being incremented returns the count before the increment. A read
  in any other cycle returns the count as the SRAM holds it then.
* A clear sweeps bins 0 to 255 and writes 0. A clear write that falls in cycle c+1 to the bin being
  incremented makes the increment write 0, so the clear wins over every sample that arrived before it
  reached the bin. Samples of bins it has passed count from 0.
* A clear takes at most 512 core cycles (0.46 us) plus any AHB reads, and counting goes on during it.
* While a lane's freeze bit is set, its samples are dropped. Freeze does not stop a clear.
* After a core reset every histogram runs a clear sweep of its own, at most about 512 core cycles,
  because the SRAM powers up with unknown contents. A bin read before the sweep reaches it returns
  what the SRAM held.

AHB slave, top registers and bridges
------------------------------------

The AHB-Lite slave decodes ``haddr[15:0]`` into the top registers, the eight lane register windows
and the eight histogram windows (interface specification). Top registers answer with no wait state.
A lane access and a histogram read both go through the row's ``lane_bridge``, which runs the lane
register handshake or the histogram handshake, and the slave inserts wait states until the bridge
reports. The slave serves one access at a time, so a single wait counter in ``ahb_slave`` serves every
row, and ``BRIDGE_TIMEOUT`` applies to histogram reads as well as to lane accesses. ``lane_bridge``
ends a lane access with ERROR when its lane is in reset or when it times out without an answer, and
keeps a request that it has sent frozen after the timeout (see Crossings). A histogram read that
times out also ends with ERROR, and the bridge answers later histogram reads of that row with ERROR
at once until the core side has answered the old request. While the ``hclk`` side holds for its reset
handshake with the core side, such a read waits instead and is served, or times out if ``core_clk``
stays stopped. ``hrdata`` is 0 outside the last cycle of an OKAY read data phase.

A transfer to an address that maps to nothing (``0x0018`` to ``0x0FFC``, ``0x1800`` to ``0x7FFC`` and
``0xA000`` to ``0xFFFC``) and a write to a read-only top register (ID, DESKEW_STATUS, LANE_STATUS)
get the two-cycle ERROR from the slave itself and have no effect, like a transfer of the wrong size.
The address-phase decode in ``ahb_slave`` sends them to its error state, so no register or bridge
sees them.

Release 1.0 differs from this in those two cases only: it answers OKAY, reads 0 and ignores the
write, as the top registers' default decode does. Release 1.1 added the new decode to release 1.0's
routed layout as a functional ECO, and from release 2.0 on it is part of the RTL.

Each row's ``hclk`` side of every crossing sits in its ``lane_bridge``, beside the row: the lane
register handshake, the histogram read and clear handshakes, the freeze bit and the watch on
``lane_active``. The asynchronous wires stay short that way, and only synchronous ``hclk`` paths run
to the AHB region. Global control reaches ``deskew_control`` from ``top_registers`` through
synchronizers for single bits (``enable``) and a toggle for the realign request. Status comes back
through synchronizers, with ``realign_count`` Gray-coded so that a multi-bit value crosses safely.
One pair of reset-flag sides, in ``top_registers`` on ``hclk`` and ``u_core_crossing`` on
``core_clk``, serves every handshake between ``hclk`` and ``core_clk``, the histogram handshakes of
all rows included.


Clocks and modes
================

.. table:: Clocks

   ============================  ========================  ==========  ========================  =============================
   clock                         frequency                 SDC period  setup / hold uncertainty  enters
   ============================  ========================  ==========  ========================  =============================
   ``core_clk``                  1.125 GHz                 888 ps      26.7 / 8 ps               middle of the east edge
   ``lane_clk`` (``laneN_clk``)  1.107 GHz within 200 ppm  903 ps      27.1 / 8 ps               west edge, beside partition N
   ``hclk``                      400 MHz                   2,500 ps    75 / 8 ps                 north edge
   scan shift, every clock port  200 MHz                   5,000 ps    150 / 8 ps                as in ``func``
   ============================  ========================  ==========  ========================  =============================

The lane period is the fast 200 ppm limit of 1.107 GHz (903.16 ps) rounded down. The constraint files
are in ps and fF. All clocks are asynchronous to each other.

There are two modes. In ``func`` every clock runs at its own period. In ``shift`` each clock keeps its
name and port and runs at 5 ns, and no chain mixes clocks, so no lockup latch is needed. OpenSTA
passes no rising edge through an ``ICGx1`` whose test enable is held at 1, so holding ``scan_en``
would leave every gated register untimed in shift and without hold repair. The flow's SDC therefore
leaves ``scan_en`` and ``test_mode`` free, and bounds ``scan_en`` because it never switches at the
functional rate, to 2,000 ps at both levels. At the top the partitions' falling-edge ADC registers
take it half a shift cycle after the tester's edge, about 1,900 ps later (2,500 ps less the 150 ps
shift uncertainty and about 450 ps of mean ``core_clk`` arrival at the slow corner). The flow's
bound is stricter than sign-off's shift-mode check (by 169 ps or more at 1,900 ps on run T13's
routed design), so a bound of 2,000 ps still keeps 69 ps or more to that check and spares the flow
repairs that sign-off does not need. Run T9 was built with a top bound of 3,500 ps, whose tree of
about 1.5 ns missed that half cycle by 1.4 ns in shift: the partition pins
sat at the end of a chain of 30 buffers through the top's registers. The eight partition pins
therefore leave the net before the electrical repair for a branch of their own, a ``BUFx12f`` at
their centroid driven from the port's buffer, which the repair then builds into a short tree of its
own, apart from the scan enables of the top's 4,433 scan registers and 96 clock gates, which have the whole shift cycle. The sign-off ``func`` mode holds both at 0 by case analysis.
The sign-off ``shift`` mode holds ``test_mode`` at 1 and leaves ``scan_en`` free, so that the gated
registers get a shift clock in sign-off too.

The tester drives ``scan_en`` from its own 200 MHz clock, 500 to 600 ps after that clock's edge, and
it drives every shift clock from the same source. The SDC therefore times ``scan_en`` from a virtual
clock ``scan_clk`` of 5 ns that is not asynchronous to the others, so ``scan_en`` keeps a setup and a
hold check at every register in ``shift``. At the top, sign-off counts the budget from the registers'
mean ``core_clk`` arrival, like every port budget there, so in ``shift`` the virtual clock's edge is
set at that arrival of the corner (``set_clock_latency`` of ``mean_clock_arrival core_clk``).

Scan
----

Every register is a scan register except the synchronizer stages and the reset synchronizers'
``DFFASRHQNx1`` cells. Synthesis maps registers to ``DFFHQNx1`` and ``DFFLQNx1``, which the scan step
swaps for ``SDFHx1`` and ``SDFLx1`` before placement (``flow/scan_swap.tcl``). The chains are stitched
by location on the global placement (``flow/scan_stitch.tcl``), one clock a chain, and each one leaves
its head along the upper half of its registers and returns along the lower half, so that it ends near
the port it started from. The scan cells have only a QN output, so every stage inverts the bit it
passes on. The ADC capture registers, on the falling edge of ``lane_clk``, lead chain 0. A
falling-edge register ahead of rising-edge ones passes each bit on half a cycle later, so nothing is
lost.

.. table:: Scan chains (lengths from the current build)

   ====================  =====================================================  ==================
   chain                 registers                                              length
   ====================  =====================================================  ==================
   lane 0                ``lane_clk``, falling edge then rising edge, north     144 + 919
   lane 1                ``lane_clk``, middle band                              1,062
   lane 2                ``lane_clk``, south band                               1,063
   lane 3                ``core_clk``                                           69
   top 3N to 3N+2        partition N's chains 0 to 2, passed through            as lane 0 to 2
   top 24+N              partition N's chain 3, then row N's ``core_clk``       69 + 397 to 529
                         registers
   top 32                every ``hclk`` register                                896
   ====================  =====================================================  ==================

The longest chain, 1,063 registers, shifts in 5.3 us at 200 MHz.

Port budgets
------------

.. table:: Top port budgets

   ==============================================  ================================================  ========================  ===========
   ports                                           clock and reference                               input                     output
   ==============================================  ================================================  ========================  ===========
   ``laneN_adc_data``                              ``laneN_clk`` at its pin                          0 to 320 ps
   ``laneN_phase_code``                            ``laneN_clk`` at its pin                                                    0 to 360 ps
   ``fec_data``, ``fec_valid``, ``fec_ready``      ``core_clk``, mean arrival at the port registers  0 to 445 ps               0 to 445 ps
   AHB inputs, ``hresetn``, AHB outputs            ``hclk``, mean arrival at the port registers      0 to 1.1 ns               0 to 1.1 ns
   ``scan_en``                                     ``scan_clk``, virtual, 5 ns                       500 to 600 ps
   ``scan_in``, ``scan_out``                       the chain's clock, mean arrival                   0 to 300 ps               0 to 300 ps
   ``laneN_rst_n``, ``core_rst_n``, ``test_mode``  asynchronous                                      ``set_max_delay`` 700 ps
   ==============================================  ================================================  ========================  ===========

The front end times ``adc_data`` from ``laneN_clk`` at its pin and captures ``phase_code`` against the
same pin, so both budgets count from the pin and not from the tree. The FEC and AHB inputs take the
same external delay as their outputs, because both are register-to-register links with a neighbour
on the same clock. ``hresetn`` is a synchronous input of the ``hclk`` domain and is timed as one.

The partition's budgets follow from the top's. Between a top pin and the partition pin beside it the
top spends at most 25 ps in its port buffer and wire, so the partition's front-end budgets are the
top's plus 25 ps. On the core side the top's path runs from the partition pin through the row's write
multiplexers into the deskew SRAM and takes the larger share of the period. The 700 ps bound of each
crossing is split between the two levels at the partition pin.

.. list-table:: Partition port budgets
   :header-rows: 1

   * - ports
     - reference
     - budget
     - derivation
   * - ``adc_data``
     - ``lane_clk`` at the partition pin
     - input 0 to 345 ps
     - 320 ps plus 25 ps for the top's port buffer and wire
   * - ``phase_code``
     - ``lane_clk`` at the partition pin
     - output 0 to 385 ps
     - 360 ps plus 25 ps for the top's port buffer and wire
   * - ``rx_data``, ``rx_valid``, ``rx_marker``, ``hist_bin``, ``hist_valid``
     - ``core_clk``, mean arrival
     - output 540 ps
     - the top's path into the row logic and the deskew SRAM
   * - ``reg_req``, ``reg_write``, ``reg_addr``, ``reg_wdata``, ``reg_host_*``
     - asynchronous, from the pin
     - ``set_max_delay`` 450 ps
     - 700 ps crossing bound, 250 ps of it at the top
   * - ``reg_ack``, ``reg_rdata``, ``reg_lane_*``, ``lane_active``
     - asynchronous, to the pin
     - ``set_max_delay`` 350 ps
     - 700 ps crossing bound, 350 ps of it at the top
   * - ``lane_rst_n``, ``core_rst_n``, ``test_mode``
     - asynchronous, from the pin
     - ``set_max_delay`` 300 ps
     - 700 ps bound, 400 ps of it at the top, reset synchronizers next to the pins
   * - ``scan_en``
     - ``scan_clk``, virtual
     - input 500 to 600 ps
     - as at the top
   * - ``scan_in``, ``scan_out``
     - ``lane_clk`` (chains 0 to 2) or ``core_clk`` (chain 3), mean arrival
     - input and output 0 to 300 ps
     - as at the top

Crossings
=========

.. list-table:: Crossings
   :header-rows: 1

   * - crossing
     - scheme
   * - lane word into core (``elastic_buffer``, inside the partition)
     - Gray pointers through two-flop synchronizers, data qualified by the pointers
   * - lane registers from ``hclk`` and back
     - request and acknowledge toggles through synchronizers, held data qualified by them
   * - histogram reads and clears, ``hclk`` to ``core_clk`` and back (per row)
     - the same handshake, between ``lane_bridge`` and ``histogram_lane``
   * - histogram freeze (per row)
     - synchronizer
   * - global control into ``core_clk``
     - synchronizer for ``enable``, toggle for the realign request
   * - deskew status into ``hclk``
     - synchronizers, ``realign_count`` Gray-coded

Every crossing is bounded by ``set_max_delay -ignore_clock_latency`` of at most 700 ps with
``set_false_path -hold``. OpenSTA has no ``-datapath_only``, and clock groups would remove the bound.
Each row's crossings start and end inside the row, in the partition, ``lane_bridge`` and
``histogram_lane``, so no asynchronous path of a row is long. Only the global control and the deskew
status cross between the AHB region and ``deskew_control``. Each Gray bus (two 4-bit pointers per
partition) is also held to 700 ps of delay and 120 ps of bit-to-bit spread at both corners by our own
report.

Register handshake
------------------

The ``hclk`` side (``lane_bridge``) toggles ``reg_req`` once per access, with ``reg_write``,
``reg_addr`` and ``reg_wdata`` set before the toggle and held until the matching acknowledge,
through ``hresetn`` as well. The lane side synchronizes ``reg_req``. When the synchronized request
differs from ``reg_ack`` and the lane side is not holding, it performs the access (a write, or a read
into ``reg_rdata``) and toggles ``reg_ack``, and ``reg_rdata`` stays until the next read, even across
a lane reset, so that a read whose acknowledge the bridge has seen returns the value read. The bridge
synchronizes ``reg_ack``, and the access is complete when the synchronized acknowledge equals
``reg_req``. Then ``reg_rdata`` is sampled. A round trip takes about six ``hclk`` cycles.

If no acknowledge comes before the timeout (``BRIDGE_TIMEOUT``), the bridge ends the AHB transfer
with ERROR and keeps request, address, data and direction frozen. It answers every later access to
that lane with ERROR at once until the acknowledge catches up (the lane performs the frozen access
once its clock runs again) or the lane is flushed by a reset. ``LANE_STATUS`` shows the timed-out
state and whether each lane clock runs. An access that waits for the bridge's pending state to clear after
``hresetn`` counts against the same timeout. Once the bridge's flush flag is up, an access ends with
ERROR even if the synchronized acknowledge matches, because the edge that raised the flush cleared
the request.

Resets across crossings
-----------------------

Each domain has its own active-low reset: ``laneN_rst_n``, ``core_rst_n`` and ``hresetn``. ASAP7 has
no scan flop with an asynchronous reset, so the logic resets synchronously. ``lane_rst_n`` and
``core_rst_n`` pass ``reset_sync``, two ``DFFASRHQNx1`` cells that assert at once and release two
clock edges after the pin rises. They stay out of the scan chains, and ``test_mode`` forces them
inactive. Every partition and the top have their own synchronizers for ``core_rst_n``, which may
release one edge apart. ``hresetn`` is released on an ``hclk`` edge, as AHB-Lite requires, so it is
the ``hclk`` domain's synchronous reset directly (registered once as that side's reset flag).

Each side X of a crossing with partner Y has its local reset ``rX``, a pending flop ``pX`` and a flush
flop ``fX``, all exported as flop outputs, and it passes the partner's three flags through its own
two-flop synchronizer (written s(...)) before any logic uses them. ``crossing_reset`` is one side::

   fX    <= s(rY) | s(pY)                    partner in reset or recovering: X flushes
   pX    <= rX | (pX & !s(fY))               X stays pending until it has seen Y flush
   clear  = s(rY) | s(pY) | (pX & s(fY))     X sets its pointer or toggle to 0
   hold   = rX | pX | fX | s(rY) | s(pY)     X performs no access, also for one cycle after

X clears its pointer or toggle at the very edge at which ``fX`` rises and at every later edge at
which it stays set, and at the edge at which ``pX`` falls on seeing ``s(fY)``. It keeps the pointer
or toggle through its own reset otherwise. Every clearing edge lies in the hold, so X raises no
valid, request or write and toggles no acknowledge there. A flag and the cleared pointer or toggle
are launched at the same edge, so the partner never sees a flush flag or a falling pending flag
together with the old pointer or toggle. The two synchronizers may resolve one cycle apart, which
the partner's one-cycle hold after the flags covers, whatever the ratio of the clocks and even if
X's clock stops right after that edge. Local state that does not cross resets on ``rX`` as usual.
No domain ever uses a partner's reset asynchronously. Each elastic buffer has a pair of sides inside
its partition, and each lane register handshake a pair in ``lane_registers`` and ``lane_bridge``. A
single pair, ``top_registers`` on ``hclk`` and ``u_core_crossing`` on ``core_clk``, serves every
handshake between ``hclk`` and ``core_clk``.

As an example, take a lane reset with both clocks running. The lane's ``reset_sync`` asserts its
reset flag at once. Two or three core cycles later the core side of the elastic buffer raises its
flush flag and at the same edge clears its read pointer and drops ``rx_valid``. The bridge likewise
clears ``reg_req`` as its flush flag rises and answers ERROR. When the pin rises the lane leaves
reset after two lane edges and finds the partners already flushing. At the next edge it drops its
pending flag and clears its write pointer and its acknowledge toggle, and it waits one more cycle.
Once the partners have seen the lane's flags fall (within about six ``hclk`` cycles) they resume with both
pointers and both toggles at 0. No word and no access crosses twice or out of a reset.

Because the reset flag asserts at the pin, the partners see a lane reset even while ``lane_clk`` is
stopped. The lane's own flops take their reset values at the first ``lane_clk`` edge and leave reset
at the third, so the lane completes its reset once its clock runs.

.. list-table:: What each reset alone does
   :header-rows: 1

   * - part
     - lane N reset
     - core reset
     - ``hresetn``
   * - lane N logic
     - reset (registers to reset values, loop and aligner restart, ``phase_code`` 0)
     - runs on, keeps lock and tracking
     - runs on
   * - other lanes
     - run on
     - run on
     - run on
   * - lane registers
     - lane N at reset values
     - kept
     - kept
   * - elastic buffers
     - lane N's flushes on both sides, its words are lost
     - all eight flush on both sides, their words are lost
     - unaffected
   * - deskew and FEC output
     - realignment (counted), ``fec_valid`` low from when the FIFOs drain until every lane has a
       marker written again. While lane N relocks, the other rows start on their markers, overflow
       and realign, so one lane reset can count several realignments and set other lanes' overflow
       bits.
     - reset, ``fec_valid`` 0, waits for markers, count 0
     - unaffected (``enable`` returns to 1)
   * - histograms
     - lane N stops counting until it relocks, counts kept
     - clear sweep of all counts, a running clear is abandoned
     - freeze bits return to 0, clear bits read 0, a running clear completes and a clear
       requested then starts after it
   * - lane N register access
     - ERROR while the bridge flushes, timed-out state released
     - unaffected
     - bridge waits for the lane side, then OKAY
   * - histogram reads
     - unaffected
     - ERROR while the ``hclk`` side flushes
     - waits for the core side, then OKAY
   * - top registers
     - unaffected (``LANE_STATUS`` shows the reset)
     - unaffected (``DESKEW_STATUS`` starts again from 0)
     - reset values

With a lane clock stopped, a lane reset behaves as above for every partner, and the lane's own reset
waits for the clock. A core reset leaves the stopped lane's elastic buffer pending on the core side
until that lane's clock runs and its side has flushed, and the block cannot align without that lane.
After ``hresetn`` the stopped lane's bridge stays pending, and its accesses time out.


Floorplan and clocking
======================

Lane partition
--------------

The partition is a 2:1 rectangle using M1 to M6, with rows running east to west. Its west short edge
carries ``lane_clk``, ``lane_rst_n``, ``adc_data`` in symbol order and ``phase_code``. The east edge
carries the core-side word, the register handshake and its flags, ``lane_active``, ``core_clk``,
``core_rst_n`` and scan. Capture and filters fill the west half, and the loop filter sits near the
west edge because ``phase_code`` leaves there. The marker aligner, elastic buffer and registers sit at
the east edge, where the core-side registers keep the partition's ``core_clk`` tree short. The
partition's power pins are M6 straps at the pitch of the top's M8 straps.

The first estimate is about 4,300 scan registers (2,160 of them filter product registers at T = 3,
fewer with carry-save pairs) at 0.365 um2 and 168 multipliers, about 4,400 um2 of cells at synthesis
and about 4,600 um2 after scan, trees and repair. At 58% utilization that needs 7,940 um2, so about
126 x 63 um. The outline is set from the first placement at the chosen ``FFE_TAPS``, utilization is
measured on the placed design, and the pitch and die follow from the outline. With two taps and
scan cells the placement (run L7) gives 4,229 um2 of cells and taps over a core 122.6 um wide and
60.75 um high (225 rows), 56.8% utilization, which the clock trees and hold repair take to 58.5%,
in a die of 123.66 x 61.83 um (7,646 um2). The loop filter's flops are placed at the north-east
rather than near the west edge; the ``phase_code`` path still has slack, so it has no placement
region.

Top
---

The top was planned at about 180 x 570 um for partitions of 126 x 63 um. With the placed two-tap
partition the die is 177.6 x 544.3 um (96,643 um2, run T9). The eight partitions stack on the west
edge, lane 0 at the south, at a pitch of 64.8 um, which is 15 of the partition's 4.32 um M6 strap
pitches, so that the top's M8 straps meet every partition's supply straps alike. That leaves
channels of 2.97 um between partitions, well within the 12 um limit, since no top signal runs between them. A 21.6 um
AHB band sits at the north end and 4.32 um at the south. West of the partition column, a 3.24 um
strip of rows holds the top's buffers for the ports wired to the partitions' front-end pins
(``adc_data``, ``phase_code``, ``lane_rst_n``), since every switching port needs a buffer of the
top's own; the partition's front-end budgets leave 25 ps for it. From west to east each row then holds the partition (124 um), a 6 um strip for the bridge's
first synchronizer stages, the deskew SRAM (8.36 x 28 um, orientation R0 so its pins face west to the
partition), the histogram SRAM (8.36 x 42 um, mirrored to MY so its pins face east), about 24 um of
row logic and the east edge with the row's 48 bits of ``fec_data``. The AHB pins are on the north
edge, the lane pins on the west edge beside their partitions, and the scan pins on the south edge.
Top signals route up to M7 (vertical), since M6 belongs to the partitions and M8 and M9 carry power.
Nothing of the top crosses a partition horizontally.

Clock trees
-----------

``core_clk`` enters at the middle of the east edge. The budget is 590 ps from the top pin to every
register and SRAM, partitions included, with 100 ps of skew. We give the partition 120 ps of it,
since its core registers sit at its east edge, and the top 470 ps to the partition pin. Registers on
port paths must lie within 30 ps of their clock's mean arrival, so the FEC output registers,
``fec_valid`` and the ``fec_ready`` captures of all eight rows, and likewise the AHB registers and
each partition's ADC and ``phase_code`` registers, must sit near the middle of their clock's spread.

The trees are built by OpenROAD's tree builder with its own topology, on clock wires estimated at M5,
and then balanced by the flow in three steps (``flow/clock_procs.tcl``):

1. The SRAM clock pins leave the net while the tree is built, because the builder would give them a
   macro tree of their own that runs well ahead of the registers. Each then joins the leaf net that
   gives it the earliest estimated arrival, counting 1 ps for each micron from the leaf driver, through
   a buffer halfway along, so that the SRAM's pin and wire do not slow the leaf's registers.
2. The builder drives the clock gates from a separate tree, so the registers behind a gate come out
   early. Buffers ahead of each gate's clock pin bring the mean of its registers to the median of
   the ungated registers of the same clock. At the top, a gate whose registers arrive more than
   20 ps after that median instead moves its clock pin one buffer up the tree, once. This step runs
   again at the end of the clock tree stage, on the legal placement, because legalization and
   repair moved the tree's buffers and gates: in a trial of the top, registers behind 30 gates then
   arrived 15 to 73 ps after the median, though the first pass had left none more than 20 ps late.
3. Each register on a port path that lies more than 10 ps from its clock's mean arrival moves to the
   leaf net within 30 um whose registers arrive nearest the mean, if that leaf has fewer than 22
   sinks (24 in the partition), and one that is still early takes delay buffers at its clock pin.
   The nets of these buffers are marked as clock nets, so that no later repair buffers them.

Steps 2 and 3 run again after global routing, step 3 there with delay buffers only, because the routed clock nets moved the mean by about
40 ps. The partition's ``core_clk`` pin is a sink with the insertion that its timing view states, so
the builder balances the partition's registers with the top's. Runs C1 to C4 in ``runs/`` show what
each step gained.

Each ``laneN_clk`` enters beside its partition and feeds only that partition, within 350 ps of
insertion and 80 ps of skew. The top path takes at most 15 ps and the partition's tree the rest.
``hclk`` enters at the north edge and serves the AHB region and the bridge registers in each row.
Its 432 registers are sparse along the deskew strip, and the builder's leaves there reached well
beyond its 30 um cluster diameter: in run T9 one BUFx8 drove 15 registers spread over 195 um and
gave 159 ps of clock slew at TT. Each ``hclk`` leaf whose registers span more than 60 um is
therefore split right after the build: one ``BUFx4`` for each run of registers within 40 um along
the leaf's long axis, at the run's centroid, so that every register of the leaf stays one buffer
deeper and none is left on the long wire.

The builder's sink clustering can also leave a ``core_clk`` register far from its leaf driver: in
run R1.1 two of row 2's histogram registers hung on a row-0 leaf 114 um away and read 100 ps of
clock slew at TT, which no driver size mends. Right after the build, every ``core_clk`` register
further than 60 um from its leaf driver therefore moves to the nearest ungated leaf of the same
tree, ahead of the balance steps.

A gate can still come out late once routed: in run T16 the 32 read-data registers of row 5's
histogram arrived 70 ps after the median at SS, behind a ``BUFx2`` delay buffer from step 2 that
drove the gate and two sink buffers with 71.6 ps of slew, and the top's ``core_clk`` skew was
101.5 ps. The resize stage after the ECO stage (``flow/eco_resize.tcl``) therefore also measures,
on the extracted layout at TT, each ``core_clk`` gate's registers against the median of the
ungated registers, and enlarges the driver at the clock pin of any gate more than 30 ps late to
the smallest size that brings it within 30 ps, as it enlarges a clock driver for register
clock-pin slew. In run T17 it took that buffer to a ``BUFx6f`` (44.2 ps late before, 27.3 ps
after), and the skew became 85.6 ps.

Power
-----

The static drop limit of 3% per rail is split into 0.8% inside a lane and 2.2% at the top, since the
drops add. The top grid is M8 and M9 straps, with M5 straps over each SRAM to reach its M4 supply
pins. The M5 straps of the top's cells and of the SRAMs reach the M8 straps through M6 and M7 straps
(0.288 um, 8.64 um pitch; M6 and M7 at 2.16 um over the SRAMs), since a via stack straight from M5 to M8
leaves M6 landings taller than the rules allow and V7 cuts without M7 enclosure. The port strip's
M8 pieces of VDD run on their own tracks over the partition to the first VDD M9 strap, since the strip
is narrower than the M9 pitch. In the drop analysis the grid is fed at flip-chip bumps no more than 50 um apart, each modelled
as points on the M9 straps under its pad, with bumps over the row-slice column. The SRAMs are taken
at 4 mW (two-port) and 2 mW (single-port), 48 mW in all, which makes the row-slice column the densest
load of the die at about 1.9 W/mm2 (an estimate). A single feed point per bump reads about 2.7% there,
which is why each bump is spread over its pad.

The M9 straps are 1.6 um wide at a 21.6 um pitch, VDD and VSS alternating. Each rail's bumps stand
in columns over every other strap of that rail, 43.2 um apart, and over every strap of that rail
above the SRAM and row-slice column (21.6 um apart there), 50 um apart along a column, with the VSS
rows offset by 25 um from the VDD rows: 55 VDD and 60 VSS bumps on the 177.6 x 544.3 um die.
Each bump feeds its strap at the pad's centre and 6 um above and below it. ``flow/bumps.tcl`` writes
these points from the top's grid into ``signoff/edasich_cdr_bumps.toml``, which the top's sign-off
configuration includes. The partition is fed at its M6 pins.

Spare cells
-----------

Release 2.0 is the base of the next tape-out, so each level carries islands of unused cells that a
later fix can wire up by changing metal and vias only. Release 2.1 changed the RTL and was
implemented again, so its islands are new and still unused. The islands are placed
and fixed after the scan swap and before global placement (``flow/spares.tcl``), so the placer, the
tree builder and repair all work around them.

Sizing
~~~~~~

The top's sizing case is release 1.1's AHB fix, the largest change the block has needed. Its cone was
35 logic cells (5 ``NOR2x1``, 5 ``AO21x1``, 4 ``OR4x1``, 3 each of ``NAND2x1``, ``INVx1`` and
``AND2x2``, and 12 others) plus 19 buffers (13 ``BUFx6f``, 5 ``BUFx4f``, one ``BUFx16f``) on the nets
from the north-edge ports. The two islands at the AHB slave and the top registers hold 62 logic cells
between them, and with the island where the AHB inputs enter the bridge strip, 25 buffers. Each typed
cell of the cone has a spare of its type, the ``INVx1`` taking an ``INVx2``. That leaves 39 logic
cells (7 NAND2, 5 NOR2, 5 INV, 4 AOI21, 4 OAI21 and 14 others) for the 12 untyped ones, so each of
them may take three, as a multiplexer from an AOI22 and two inverters does. Of the buffers, 13 of the
14 ``BUFx6f`` and 5 of the 8 ``BUFx4f`` are needed, and the ``BUFx16f`` maps onto a ``BUFx12f``. The
rest of the top gets a small kit wherever control logic sits, sized for a fix of a counter bit or a
changed condition: two flops, a dozen gates and two buffers.

In the lane most cells are the FFE and filter datapath, which a metal fix cannot usefully reach. A
likely control fix is in the marker aligner, for example a lock that needs two missing markers in a
row before it drops. That is a 2-bit count of two flops with a synchronous clear, about eight gates
(XOR2, AND2, NOR2, two INV and three AO21 or AOI21) and a buffer, so each of the lane's three islands
holds three flops, 21 gates and two buffers. The same kit covers a changed loop-filter freeze
condition or a register-block decode.

.. list-table:: Spare kits
   :header-rows: 1
   :widths: 15 75 10

   * - kit
     - cells
     - total
   * - north (top)
     - 4 INVx2, 5 NAND2x1, 5 NOR2x1, 1 NAND3x1, 2 AND2x2, 1 OR2x2, 3 AO21x1, 2 AOI21x1, 2 OAI21x1,
       1 AOI22x1, 1 OA21x2, 3 OR4x1, 1 XOR2x1, 3 BUFx4f, 5 BUFx6f, 1 BUFx12f, 2 SDFHx1, 1 TIEHIx1
     - 43
   * - ports (top)
     - 2 INVx2, 2 NAND2x1, 2 NOR2x1, 2 BUFx4f, 4 BUFx6f, 1 BUFx12f, 1 TIEHIx1
     - 14
   * - row (top)
     - 2 INVx2, 2 NAND2x1, 2 NOR2x1, 1 AND2x2, 1 OR2x2, 1 AO21x1, 1 AOI21x1, 1 OAI21x1, 1 AOI22x1,
       1 XOR2x1, 2 BUFx4f, 2 SDFHx1, 1 TIEHIx1
     - 18
   * - lane
     - 3 INVx2, 3 NAND2x1, 3 NOR2x1, 1 NAND3x1, 1 AND2x2, 1 OR2x2, 2 AO21x1, 2 AOI21x1, 2 OAI21x1,
       1 AOI22x1, 2 XOR2x1, 2 BUFx4f, 3 SDFHx1, 1 TIEHIx1
     - 27

The logic cells are LVT, like the logic around them. The flops are scan cells (``SDFHx1``, whose
output is ``QN``), so a fix that uses one can also stitch it into a chain by metal. Each island adds
one ``TIELOx1`` for every 12 spare inputs, and a ``TIEHIx1`` gives a fix its constant 1.

Placement
~~~~~~~~~

Each island sits at the logic that it serves. ``flow/spares.tcl`` finds the partitions, SRAMs and
ports of the floorplan by query and takes the island's target from them. From there it fills the
free sites of the nearest rows over a width of 5.4 um, around taps, macros and their halos. The
places below match where run R1.1 put each unit's registers.

.. table:: Spare islands

   ==================  =======  ==========================================================  =====
   island              kit      target                                                      cells
   ==================  =======  ==========================================================  =====
   ``ahb``             north    bridge strip, in the channel between partitions 5 and 6       51
   ``registers``       north    bridge strip, in the channel between partitions 4 and 5       51
   ``ports``           ports    bridge strip, in the north band, where the AHB inputs turn    16
                                south from the north edge
   ``deskew_control``  row      deskew SRAM column, at the height of ``fec_ready``            22
   ``row0`` to         row      deskew SRAM column, 3.5 um above the row's deskew SRAM,       22
   ``row7``                     between its bridge, deskew row and histogram control          each
   ``fec0`` to         row      row logic east of the histogram SRAMs, at the mean height      22
   ``fec7``                     of the row's 48 ``fec_data`` pins                             each
   ``control``         lane     22 um in from the east edge, at the ``reg_wdata`` pins         33
                                (loop filter and register block)
   ``marker``          lane     15 um in from the east edge, at ``rx_marker``                 33
                                (marker aligner)
   ``core``            lane     8 um in from the east edge, at the ``rx_data`` pins            33
                                (elastic buffer and core-side word)
   ==================  =======  ==========================================================  =====

.. table:: Spare cells by type

   =============  ====  =================  ================
   type           top   in each partition  in the eight
   =============  ====  =================  ================
   INVx2          44    9                  72
   NAND2x1        46    9                  72
   NOR2x1         46    9                  72
   NAND3x1        2     3                  24
   AND2x2         21    3                  24
   OR2x2          19    3                  24
   AO21x1         23    6                  48
   AOI21x1        21    6                  48
   OAI21x1        21    6                  48
   AOI22x1        19    3                  24
   OA21x2         2     0                  0
   OR4x1          6     0                  0
   XOR2x1         19    6                  48
   BUFx4f         42    6                  48
   BUFx6f         14    0                  0
   BUFx12f        3     0                  0
   SDFHx1         38    9                  72
   TIEHIx1 (RVT)  20    3                  24
   TIELOx1 (RVT)  86    18                 144
   total          492   99                 792
   =============  ====  =================  ================

The top's 492 spare cells are 2.9% of its 16,810 cells at synthesis and 54.5 um2, 1.4% of its cell
area. The lane's 99 are 0.4% of its 26,824 cells and 11.4 um2, which adds 0.15 point to its
utilization.

Connections
~~~~~~~~~~~

Every spare input is tied low, through up to 12 inputs on one ``TIELOx1`` of the island, and every
output is left open. The ties are RVT cells because the resize stage's tie repair gives each LVT tie
load its own cell, which would scatter the islands' ties. A spare flop's ``D``, ``SI``, ``SE`` and
``CLK`` are tied like any input, so it loads no clock tree. The flops are added after the scan swap
and the chain stitch passes over them, so they stay off the chains. The supplies are connected
before anything is marked, since ``global_connect`` skips ``dont_touch`` cells. Spare gates, buffers,
ties and tie nets are then ``dont_touch``, so repair neither sizes nor removes them. The flops are
left free of it, since the tree builder stops on a ``dont_touch`` flop (ODB-0370). They have no
output load and no clock, so no repair step has reason to touch them, and every stage's summary
counts the spares so that a loss would show.

A fix in the partition changes the one lane layout that the top places eight times, so it reaches
every lane alike. A fix that adds a crossing between clocks needs the synchronizer cell pattern of
the RTL (two flops named as stages), which two spare flops can give, but the crossing must also be
in the RTL so that sign-off's ``crossings`` check finds its wrapper.

A later ECO joins a spare flop to a clock by moving its ``CLK`` from the tie to the nearest ungated
leaf net of the wanted clock, as the clock tree stage does for far registers, within 60 um of the
leaf driver and on a leaf with fewer than 22 sinks. A register that must sit behind a clock gate
joins that gate's leaf. The ECO's own checks then measure the new pin's clock slew at TT against
60 ps and its arrival against the leaf's registers, and sign-off's ``clocks`` check judges port
registers' skew. Where the nearest leaf is full or too far, a spare ``BUFx4f`` of the island
becomes a local clock buffer on that leaf, at the cost of one buffer of insertion, which hold
and the flop's paths must allow for.


Sizes and margins
=================

.. table:: Sizes

   ===============  =======================  ========================================================
   item             figure                   derivation
   ===============  =======================  ========================================================
   cells            232,000                  8 x 27,000 in the lanes and 16,400 at the top (planned,
                                             the top first at 12,000), ceilings 54,000 and 24,000.
                                             The frozen RTL synthesizes to 26,809 a lane and 16,381
                                             at the top, 230,853 in all (27,967 a lane at the first
                                             synthesis). With release 1.1's AHB decode the top has
                                             16,413. Release 2.0 adds 99 spare cells to the lane and
                                             492 to the top. Release 2.1's reset handshakes give
                                             26,732 a lane and 16,405 at the top.
   lane cell area   about 4,600 um2 placed   4,400 um2 at synthesis plus scan, trees and repair, as
                                             planned for three taps. With two taps the lane has
                                             3,810.6 um2 at synthesis and 4,336.5 um2 with taps
                                             placed (run L9).
   lane outline     123.66 x 61.83 um        placed at 56.8%, 58.5% after the clock trees, with
                                             two taps and scan (run L7); planned about
                                             126 x 63 um for three
   SRAM area        4,682 um2                8 x 234.1 um2 (64x64) plus 8 x 351.1 um2 (256x32)
   top own cells    4,040.9 um2 placed       2,512.6 um2 at synthesis (16,810 cells with buffers and
                                             ties, about 0.15 um2 each), 323 um2 more for the scan
                                             cells of 4,433 registers, then spares, taps, clock
                                             trees, port buffers and repair (runs T16 and T17; 4,010.0 um2
                                             without spares in run T15)
   die              177.6 x 544.3 um         port strip, partition stack, SRAM column and row logic
                                             as above (run T9); planned about 180 x 570 um
   SRAM power       48 mW                    8 x 4 mW plus 8 x 2 mW
   deskew capacity  85 words, 2,040 symbols  64 rows of 64 bits over 48-bit words
   ===============  =======================  ========================================================

Top cells by unit
-----------------

The top was first planned at 12,000 cells of its own. Synthesis of the frozen RTL gives 16,381
without buffers and ties (16,810 with them), 37% more, while the partition came within 1% of its
27,000. The planned figure above is corrected to the built one, and the ceiling of 24,000 is
unchanged. The top's size follows from its 4,677 registers, which with their multiplexers, counters
and compares come to about 3.5 cells each. The first plan had no split by unit, so the table shows
where the cells are rather than which unit overran its share.

Synthesis flattens the top. The registers keep their instance path in their names, so their count
per unit is exact, but the other cells carry no unit and their split is an estimate. Each unit's
share is taken from a one-off synthesis of the same RTL with the same script but without
flattening (17,501 cells, 7% more, since no logic is merged or removed across module boundaries),
which is not part of the build, and scaled to the flat count.

.. list-table:: Top cells at synthesis by unit
   :header-rows: 1
   :widths: 20 10 12 58

   * - unit
     - registers
     - cells (estimate)
     - what they hold
   * - deskew (``deskew_lane`` x 8, ``deskew_control``)
     - 1,142
     - 5,650
     - Each row has 126 registers: the 48-bit partial row, the upper 32 bits of the row read last,
       two 8-bit marker positions with their flags, the 8-bit write and read chunk counts and the
       7-bit readable count. Its multiplexers pack words into 64-bit rows and unpack them at four
       offsets. The control adds 133, mostly the eight 7-bit readable counts at its root, the
       marker, overflow and flush flags of every row and the realign count in binary and Gray code.
   * - FEC output (``fec_output`` x 8)
     - 1,592
     - 4,160
     - Each row holds four 48-bit words (the head and three storage entries) with their pointers
       and count, 199 registers. Every next state is formed twice, for a taken and a kept head, so
       that ``fec_ready`` selects last.
   * - histogram (``histogram_lane`` x 8)
     - 800
     - 2,720
     - Each row has 100 registers: the 32-bit count read from the SRAM, the 32-bit read data for
       ``hclk``, the held sample bin, the host read bin and the clear bin (8 bits each). The 32-bit
       saturating increment is built in two halves.
   * - AHB slave, top registers and bridges
     - 869
     - 3,280
     - Each ``lane_bridge`` has about 100 registers: 32 bits of write data, 32 of read data, the
       6-bit register and 8-bit histogram addresses, the access state and the 7-bit lane clock
       watch. ``ahb_slave`` has 41 (address, row, state and the 16-bit wait count) and the 256-to-32
       read multiplexer over the bridges, and ``top_registers`` 27.
   * - crossings
     - 274
     - 570
     - 242 synchronizer stages, the three reset-flag flops (pending, flush and a delayed busy flag)
       of each of ten crossing sides and the two flops of the top's reset synchronizer, at about two
       cells a register.
   * - scan and test
     - 0
     - 0
     - Nothing at synthesis. The scan step swaps 4,433 registers for scan cells one for one before
       placement, which adds area but no cells. The 96 clock gates take ``scan_en`` inside the
       ``ICGx1``, ``test_mode`` reaches only the reset synchronizer, and the nine top scan outputs
       that the RTL leaves at 0 are driven from a tie cell, counted with the buffers and ties.
   * - total
     - 4,677
     - 16,381
     -

.. table:: Rates

   ==========================================  ========================================================
   item                                        figure
   ==========================================  ========================================================
   lane throughput                             8 x 48 bits x 1.107 GHz = 425.1 Gb/s (exactly 425.0 at
                                               26.5625 GBd / 24)
   output capacity                             384 bits x 1.125 GHz = 432 Gb/s
   idle output cycles with ``fec_ready`` high  1 - 425.1 / 432 = 1.6%
   histogram samples                           one per lane every 4 lane cycles, at least 4 core cycles
                                               apart
   ==========================================  ========================================================

All lanes carry the far end's one symbol clock, so their average rates are equal and only their phase
and skew differ. The top bench's workload measures delivered bits between two output marker words
many marker periods apart, at the stated 1.107 GHz, because a window that includes lock and fill
reads under 425 Gb/s.

.. table:: Margins

   ================================================================  ========================================================
   item                                                              margin
   ================================================================  ========================================================
   loop latency                                                      7 of 9 lane cycles
   ADC setup (falling-edge capture, insertion I from 200 to 350 ps)  451 + I - 320 - 27 = 304 ps or more, before setup time
                                                                     and the pin-to-register wire
   ADC hold                                                          451 - I - 8 = 93 ps or more, before hold time
   ``phase_code`` output                                             903 - 360 - 27 - 350 = 166 ps for clock-to-output and
                                                                     the path to the pin
   ``fec_ready`` to the 385 pop enables                              888 - 445 - 27 = 416 ps, about 390 ps after setup
   ``fec_data`` and ``fec_valid``                                    416 ps for clock-to-output and the path to the pin
   AHB ports                                                         2,500 - 1,100 - 75 = 1,325 ps
   SRAM read in a core cycle                                         888 - 27 - 240 = 621 ps after the estimated
                                                                     clock-to-output
   deskew capacity                                                   13 words at S = 64 (L = 5, J = 2)
   elastic buffer                                                    8 entries against about 4 in use (estimate)
   static drop                                                       0.8% + 2.2% = 3%
   SLVT share                                                        at most 32% of cells
   ================================================================  ========================================================

The measured figures (slack, insertion and skew per instance, Gray bus delay and spread, drop, SLVT
share) are entered from the sign-off run at both levels.


Verification plan
=================

The lane bench ``tb/cdr_lane_tb.sv`` and the top bench ``tb/edasich_cdr_tb.sv`` each take a
``+test`` argument per run and end with ``BENCH PASS`` or ``BENCH FAIL``. The model's own tests check
the algorithms and the committed vectors. Sign-off checks and our own reports cover what simulation
cannot. Statuses are those of the latest runs, and a planned check says when it comes.

.. list-table:: Verification plan
   :header-rows: 1
   :widths: 44 32 24

   * - what
     - bench run or check
     - status
   * - lane bit-exact against the model's vectors, every ``phase_code``, entry, flag and bin
     - ``cdr_lane_tb +test=vectors``
     - passes
   * - closed-loop lock from 0.4 UI off, decisions against the sent symbols and an in-bench equalizer
     - ``cdr_lane_tb +test=lock``
     - passes
   * - tracking at +200 and -200 ppm
     - ``cdr_lane_tb +test=ppm_plus``, ``+test=ppm_minus``
     - passes
   * - loop latency of 7 lane cycles
     - ``cdr_lane_tb +test=latency``
     - passes
   * - lock kept under bit errors and 1 to 3 wrong marker bits (C5)
     - ``cdr_lane_tb +test=marker_errors``
     - passes
   * - lane reset mid-traffic, also with ``lane_clk`` stopped (R3, C3)
     - ``cdr_lane_tb +test=lane_reset``
     - passes
   * - core reset mid-traffic (C3)
     - ``cdr_lane_tb +test=core_reset``
     - passes
   * - every lane register, host reset flags and handshake
     - ``cdr_lane_tb +test=registers``
     - passes
   * - throughput between output marker words (R9)
     - ``edasich_cdr_tb +test=workload``
     - passes
   * - lanes at +200 and -200 ppm, word for word (R9)
     - ``edasich_cdr_tb +test=ppm_plus``, ``+test=ppm_minus``
     - passes
   * - 1,536 symbols of skew, marker offsets 0 and 23, ``fec_ready`` stalls (R1)
     - ``edasich_cdr_tb +test=skew``
     - passes
   * - ``fec_ready`` low for one cycle, in bursts and beyond the absorbable stall (R2)
     - ``edasich_cdr_tb +test=fec_stall``
     - passes
   * - lane reset, also with its clock stopped, and access around it (R3, C3)
     - ``edasich_cdr_tb +test=lane_reset``
     - passes
   * - core reset and access after it (C3)
     - ``edasich_cdr_tb +test=core_reset``
     - passes
   * - ``hresetn`` mid-access and access in the first cycle after (R5)
     - ``edasich_cdr_tb +test=hreset``
     - passes
   * - stopped lane clock, timeout, restart and next access (R4)
     - ``edasich_cdr_tb +test=timeout``
     - passes
   * - clear during counting, four levels (R13)
     - ``edasich_cdr_tb +test=histogram``
     - passes
   * - clear or AHB read between an increment's read and write of the same bin (R12)
     - own directed bench ``make histogram_clear``, seen failing with the zeroed increment removed
       (``make histogram_clear_fails``)
     - passes, with 55 such clears each followed by an increment that writes 0, and 136 such reads
       that return the count before the increment
   * - one-symbol slip and relock, realign request, deskew enable (C1)
     - ``edasich_cdr_tb +test=relock``
     - passes
   * - model algorithms, closed-loop lock and tracking, committed vectors
     - ``python3 -m pytest model/test_model.py``
     - passes (25 tests)
   * - locked limits and reference files unchanged
     - sign-off ``lock``
     - passes
   * - ``design.json`` and ``designs/cdr_lane.json`` true of the sources, portable RTL and benches
     - sign-off ``design`` at both levels
     - passes
   * - every bench run on the RTL with the stated clocks and reset
     - sign-off ``bench`` at both levels
     - passes
   * - SDC against the limits, unconstrained paths, exceptions, taps
     - ``signoff run ... --early`` at both levels
     - passes at both levels, on the placed databases
   * - chains shift through every scan register, gated ones included
     - own scan shift simulation (``make scan_shift``), seen failing on a broken link
       (``make scan_shift_fails``)
     - passes on the final layouts (lane 4 chains, top 33 chains through all 30,489 scan registers)
   * - every scan register has a shift-mode hold check (C2)
     - own ``checks/shift_hold`` (``make shift_hold``), seen failing with ``scan_en`` held at 1
     - passes on the final layouts (lane 3,257 of 3,257, top 4,433 of 4,433)
   * - no control output is unknown after reset
     - own four-state Icarus run of both levels (``make four_state``), seen failing on a removed reset
     - passes
   * - timing of the top with the partitions flat, against the budget split
     - own flat timing run (``make flat_timing``)
     - passes on run T17: setup +7.6 ps (slow), hold +21.2 ps (slow) and +6.7 ps (fast)
   * - Gray bus delay of at most 700 ps and spread of at most 120 ps at both corners
     - own Gray bus report (``make gray_bus``)
     - passes in the lane and flat in every instance (112.5 ps and 18.2 ps at the slow corner,
       run T17)
   * - clock insertion and skew per instance, port register groups within 30 ps of the mean
     - own clock insertion and skew report (``make clock_tree``), sign-off ``clocks``
     - own report passes at both levels on runs L13 and T17 (``core_clk`` 414.6 ps and 85.6 ps
       over every sink at the slow corner, 57.7 ps at the fast; run T16 missed with 101.5 ps), and
       for every ``laneN_clk``; sign-off ``clocks`` passes at both levels (clock-pin slew at TT
       54.1 ps at worst at the top, run T17)
   * - placed partition utilization of 58%, keep-outs, pin sides, SRAM orientation, scan-ready
       flops, routing layers, channels between partitions of at most 12 um
     - own floorplan check ``flow/check_floorplan.tcl`` (``make check_floorplan``), seen failing on
       a wrong target (``make check_floorplan_fails``)
     - passes on the placed databases
   * - SLVT share of at most 32% of cells
     - own ``checks/figures.tcl`` (``make figures``)
     - passes (0.1% lane, 0.6% top, run T17)
   * - benches catch drawn mutants (85% of 30, 70% of 20 in control logic)
     - sign-off ``mutants`` at both levels
     - passes at both levels (lane 30 of 30 and 20 of 20, top 28 of 30 and 20 of 20)
   * - a lane register read in flight at a lane reset returns the value read before the reset
     - ``cdr_lane_tb +test=registers``
     - passes; it failed on the earlier RTL, which cleared the read data at a lane reset
   * - setup and hold in every mode and corner, electrical rules, crossings, equivalence, DRC,
       LVS, power and static drop
     - full ``signoff run`` at both levels (``make signoff``)
     - SIGNOFF PASS at both levels (runs L13 and T17), and ``signoff run --release`` passes at both
