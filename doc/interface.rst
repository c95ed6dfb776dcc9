=====================
edasich-cdr interface
=====================

``edasich_cdr`` meets four neighbours: eight optical front ends on the west edge, the FEC decoder on
the east edge, the AHB-Lite fabric on the north edge and the scan controller on the south edge. Each
lane partition ``cdr_lane`` meets its front end on its west edge and the top on its east edge. The
tables below give every port and register, and the last sections give the outcome wherever two
requests meet on one address or resource, and around each reset. Timing budgets count from the
clock's mean arrival at the port registers unless the table says "at its pin".

Top ports
=========

``N`` runs from 0 to 7, and each lane has its own ports (they are not buses).

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 34 20

   * - port
     - dir
     - width
     - clock
     - meaning
     - timing reference
   * - ``laneN_clk``
     - in
     - 1
     -
     - lane clock from front end N, 1.107 GHz within 200 ppm
     - period 903 ps
   * - ``laneN_rst_n``
     - in
     - 1
     - async
     - lane N reset, active low, asserts at once, released after two ``laneN_clk`` edges
     - ``set_max_delay`` 700 ps
   * - ``laneN_adc_data``
     - in
     - 144
     - ``laneN_clk``
     - 24 six-bit samples, sample k in ``[6k+5:6k]``, sample 0 earliest, captured on the falling edge
     - input 0 to 320 ps from ``laneN_clk`` at its pin
   * - ``laneN_phase_code``
     - out
     - 8
     - ``laneN_clk``
     - sampling phase for front end N, 256 codes per symbol, a rising code samples later
     - output 0 to 360 ps from ``laneN_clk`` at its pin
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, 1.125 GHz
     - period 888 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low, asserts at once, released after two ``core_clk`` edges
     - ``set_max_delay`` 700 ps
   * - ``fec_data``
     - out
     - 384
     - ``core_clk``
     - deskewed word, lane N in ``[48N+47:48N]``, symbol k of a lane in bits ``[2k+1:2k]`` of its
       slice, unknown after a core reset until the first word arrives
     - output 0 to 445 ps
   * - ``fec_valid``
     - out
     - 1
     - ``core_clk``
     - ``fec_data`` holds a word, never falls without a transfer
     - output 0 to 445 ps
   * - ``fec_ready``
     - in
     - 1
     - ``core_clk``
     - the decoder takes the word at an edge where ``fec_valid`` and ``fec_ready`` are high
     - input 0 to 445 ps
   * - ``hclk``
     - in
     - 1
     -
     - AHB clock, 400 MHz
     - period 2,500 ps
   * - ``hresetn``
     - in
     - 1
     - ``hclk``
     - AHB reset, active low, synchronous, released on an ``hclk`` edge
     - input 0 to 1.1 ns
   * - ``hsel``, ``htrans[1:0]``, ``hwrite``, ``hsize[2:0]``, ``hready``
     - in
     - 1, 2, 1, 3, 1
     - ``hclk``
     - AHB-Lite address phase controls
     - input 0 to 1.1 ns
   * - ``haddr``
     - in
     - 32
     - ``hclk``
     - byte address, bits ``[15:0]`` decoded
     - input 0 to 1.1 ns
   * - ``hburst[2:0]``, ``hprot[3:0]``, ``hmastlock``
     - in
     - 3, 4, 1
     - ``hclk``
     - ignored, every beat is handled as a single transfer
     - input 0 to 1.1 ns
   * - ``hwdata``
     - in
     - 32
     - ``hclk``
     - write data, in the data phase
     - input 0 to 1.1 ns
   * - ``hreadyout``
     - out
     - 1
     - ``hclk``
     - low for wait states, high in reset
     - output 0 to 1.1 ns
   * - ``hresp``
     - out
     - 1
     - ``hclk``
     - 1 for ERROR (two cycles), 0 for OKAY
     - output 0 to 1.1 ns
   * - ``hrdata``
     - out
     - 32
     - ``hclk``
     - read data in the last cycle of an OKAY read data phase, 0 otherwise, also in both cycles of
       an ERROR
     - output 0 to 1.1 ns
   * - ``scan_en``
     - in
     - 1
     - ``scan_clk``, the tester's 200 MHz shift clock (virtual)
     - scan shift enable, also the test enable of every clock gate, 0 in ``func``
     - input 500 to 600 ps, with setup and hold checks in ``shift``
   * - ``test_mode``
     - in
     - 1
     - static
     - 1 in test, forces every reset synchronizer inactive
     - ``set_max_delay`` 700 ps
   * - ``scan_in``
     - in
     - 33
     - the chain's clock
     - chain inputs: ``scan_in[3N+2:3N]`` feed lane N's ``lane_clk`` chains, ``scan_in[24+N]``
       lane N's ``core_clk`` chain and then row N's own ``core_clk`` registers, ``scan_in[32]``
       the ``hclk`` registers
     - input 0 to 300 ps
   * - ``scan_out``
     - out
     - 33
     - the chain's clock
     - chain outputs, numbered as ``scan_in``
     - output 0 to 300 ps

AHB-Lite slave
==============

The slave takes a transfer when ``hsel``, ``hready`` and ``htrans[1]`` are high at an edge (NONSEQ or
SEQ). IDLE and BUSY get OKAY with no action. Only word transfers (``hsize`` = 2) are served. Any other
size at any address, a write to a histogram address, an address that maps to nothing and a write to a
read-only top register get a two-cycle ERROR (``hreadyout`` low with ``hresp`` high, then both high)
and have no effect. ``haddr[1:0]`` and ``haddr[31:16]`` are ignored. This holds from release 1.1 on;
release 1.0 answers the last two cases OKAY (see Changes from release 1.0).
The slave accepts a transfer in the first cycle after ``hresetn`` rises. It serves one transfer at a
time, and a single wait counter times out every lane access and histogram read (``BRIDGE_TIMEOUT``).
Where a bridge answers ERROR at once (a lane in reset, a timed-out bridge, a histogram row with an
unanswered request), the transfer takes two wait states and then the two-cycle ERROR.

.. list-table:: Responses
   :header-rows: 1

   * - target
     - response
   * - top register
     - OKAY with no wait state, and a write takes effect at the end of the data phase. A write to
       ID, DESKEW_STATUS or LANE_STATUS gets ERROR.
   * - lane register
     - wait states until the lane answers (about six), then OKAY, or ERROR as listed below
   * - histogram bin (read)
     - wait states until the core side answers (about seven), then OKAY, or ERROR as listed below,
       also on a timeout
   * - any other address
     - ERROR, no effect

Address map
-----------

.. list-table::
   :header-rows: 1

   * - byte address
     - target
   * - ``0x0000`` to ``0x0014``
     - top registers
   * - ``0x1000 + 0x100*N + 4*w``, w = 0 to 63
     - lane N register word w, through ``lane_bridge`` N
   * - ``0x8000 + 0x400*N + 4*b``, b = 0 to 255
     - lane N histogram bin b, read only
   * - ``0x0018`` to ``0x0FFC``, ``0x1800`` to ``0x7FFC``, ``0xA000`` to ``0xFFFC``
     - nothing, ERROR

Top registers
-------------

Unlisted bits read 0 and ignore writes. A write to a read-only top register (ID, DESKEW_STATUS,
LANE_STATUS) gets ERROR and has no effect. A write to a register with an RW or W1 field is served as
usual, whatever its read-only fields.

.. list-table::
   :header-rows: 1
   :widths: 10 16 9 18 7 9 31

   * - address
     - name
     - bits
     - field
     - access
     - reset
     - meaning and side effects
   * - ``0x0000``
     - ID
     - [31:0]
     - id
     - RO
     - ``0x45444352``
     - "EDCR"
   * - ``0x0004``
     - DESKEW_CONTROL
     - [0]
     - enable
     - RW
     - 1
     - 0 keeps every deskew row clear and stops alignment, 1 lets the deskew align and run
   * -
     -
     - [1]
     - realign
     - W1
     - 0
     - a write of 1 requests one realignment, reads 0, a request written before the previous one
       is taken merges with it, no effect while ``enable`` is 0. A realign bit written in the same
       write that changes ``enable`` (3 while ``enable`` is 0, 2 while it is 1) has no effect and is
       not counted.
   * - ``0x0008``
     - DESKEW_STATUS
     - [0]
     - aligned
     - RO
     - 0
     - read steps are running
   * -
     -
     - [15:8]
     - marker seen
     - RO
     - 0
     - bit N: lane N has written its marker word in the current alignment
   * -
     -
     - [23:16]
     - overflow
     - RO
     - 0
     - bit N: lane N's deskew row overflowed, sticky until a core reset
   * -
     -
     - [31:24]
     - realign count
     - RO
     - 0
     - realignments since the core reset, saturating at 255
   * - ``0x000C``
     - LANE_STATUS
     - [7:0]
     - lane active
     - RO
     - 0
     - bit N: ``lane_active`` of lane N toggled within the last 64 ``hclk`` cycles and after
       ``hresetn`` (its clock runs), so a lane whose clock is stopped reads 0 from the first cycle
       after ``hresetn``
   * -
     -
     - [15:8]
     - lane in reset
     - RO
     - 0
     - bit N: bridge N is flushing because lane N is in reset or recovering, its accesses get ERROR
   * -
     -
     - [23:16]
     - timed out
     - RO
     - 0
     - bit N: bridge N holds a timed-out lane access, its lane accesses get ERROR
   * - ``0x0010``
     - BRIDGE_TIMEOUT
     - [15:0]
     - timeout
     - RW
     - 256
     - wait limit of a lane access or histogram read. One that gets no answer ends after
       ``BRIDGE_TIMEOUT`` + 3 wait states (19 at 16, 259 at 256) and then takes the two-cycle ERROR,
       also when it waits for the pending state after ``hresetn``. If that pending state clears
       just before the limit, the request still goes out and the access takes one wait state more.
       Values under 16 are not supported.
   * - ``0x0014``
     - HISTOGRAM_CONTROL
     - [7:0]
     - freeze
     - RW
     - 0
     - bit N: lane N's samples are dropped
   * -
     -
     - [15:8]
     - clear
     - W1, RO
     - 0
     - bit N: a write of 1 starts a clear of lane N's 256 bins, reads 1 until it has finished, a
       write of 1 while it reads 1 has no effect. After ``hresetn`` the bit reads 0, while a running
       clear still completes, and a clear requested then starts after the running one.

DESKEW_STATUS and LANE_STATUS reach ``hclk`` through synchronizers and lag the logic by two or three
``hclk`` cycles. The realign count crosses Gray-coded, so a read never sees a torn value.

Histogram bins
--------------

A read of ``0x8000 + 0x400*N + 4*b`` returns the 32-bit count of bin b of lane N, saturating at
``0xFFFFFFFF``. The bin of a sample is ``clamp((y[position] >>> shift) + 128, 0, 255)``, with position
and shift from the lane's ``HISTOGRAM_CONFIG``. After a core reset every histogram clears itself in
at most about 512 core cycles, and a bin read before the sweep has reached it returns what the SRAM
held, unknown after power-up.

Lane registers
==============

Word w of lane N is at byte address ``0x1000 + 0x100*N + 4*w``. A write replaces the whole register.
Fields read back as written, in their own bits and not sign-extended, and unlisted bits read 0. Words
``0x0E`` to ``0x3F`` read 0 and ignore writes. A lane reset returns every register to its reset value,
and a core reset or ``hresetn`` leaves them as they are. Reset values are given for the delivered
T = 2.

.. list-table::
   :header-rows: 1
   :widths: 7 16 9 15 7 10 36

   * - word
     - name
     - bits
     - field
     - access
     - reset
     - meaning and side effects
   * - ``0x00``
     - CONTROL
     - [0]
     - hold
     - RW
     - 0
     - ``freq`` and ``phase`` keep their values
   * -
     -
     - [1]
     - manual
     - RW
     - 0
     - ``phase`` is ``{manual_code, 16'h0000}`` every cycle, ``freq`` keeps its value, wins over hold
   * -
     -
     - [15:8]
     - manual_code
     - RW
     - 0
     - phase code used in manual mode
   * - ``0x01``
     - LOOP_GAIN
     - [3:0]
     - kp
     - RW
     - 14
     - proportional shift, reset value of the word ``0x0050070E``
   * -
     -
     - [11:8]
     - ki
     - RW
     - 7
     - integral shift
   * -
     -
     - [23:16]
     - lock_threshold
     - RW
     - 80
     - a 256-cycle window passes when the magnitude of its ``vote_sum`` total is at or below it
   * - ``0x02``
     - FFE_COEF
     - [7:0], [15:8], [23:16], [31:24]
     - c0, c1, c2, c3
     - RW
     - 0, 16, 0, 0
     - 8-bit signed taps (pre-cursor, main, post-cursors), taps T and above read 0 and ignore
       writes, so c2 and c3 at T = 2, reset value ``0x00001000``, a word's products all use one set
   * - ``0x03``
     - TIMING_COEF
     - [5:0], [13:8], [21:16], [29:24]
     - d0, d1, d2, d3
     - RW
     - -2, 18, 18, 0
     - 6-bit signed timing-filter taps, taps above T read 0 and ignore writes, so d3 at T = 2,
       reset value ``0x0012123E`` (``0x3E12123E`` with d3 = -2 for T = 3 or 4)
   * - ``0x04``
     - TIMING_COEF4
     - [5:0]
     - d4
     - RW
     - 0
     - fifth timing tap, only for T = 4, otherwise reads 0
   * - ``0x05``
     - SLICE_LOW_MID
     - [15:0], [31:16]
     - th_low, th_mid
     - RW
     - -256, 0
     - 16-bit signed thresholds, reset value ``0x0000FF00``
   * - ``0x06``
     - SLICE_HIGH
     - [15:0]
     - th_high
     - RW
     - 256
     - 16-bit signed threshold
   * - ``0x07``
     - MARKER_LOW
     - [31:0]
     - marker[31:0]
     - RW
     - ``0x96E10FB7``
     - low marker bits, used at once by the aligner
   * - ``0x08``
     - MARKER_HIGH
     - [15:0]
     - marker[47:32]
     - RW
     - ``0x5A3C``
     - high marker bits, used at once by the aligner
   * - ``0x09``
     - MARKER_CONFIG
     - [15:0]
     - spacing
     - RW
     - 1,024
     - words from one marker to the next, 2 or more for the lane and more than 150 for the deskew
       at the top, used at the next reload of the countdown
   * -
     -
     - [18:16]
     - tolerance
     - RW
     - 3
     - wrong bits accepted in a marker check while locked, used at the next check
   * - ``0x0A``
     - HISTOGRAM_CONFIG
     - [4:0]
     - position
     - RW
     - 12
     - symbol position 0 to 23 of the sampled ``y``, 24 to 31 select nothing and give bin 128
   * -
     -
     - [11:8]
     - shift
     - RW
     - 2
     - right shift before the bin offset
   * - ``0x0B``
     - STATUS
     - [0]
     - loop_locked
     - RO
     - 0
     - ``lock_count`` is 3
   * -
     -
     - [1]
     - aligner_locked
     - RO
     - 0
     - the marker aligner is LOCKED
   * -
     -
     - [2]
     - overflow
     - RW1C
     - 0
     - the elastic buffer dropped a word, a write of 1 clears it, an overflow in the same lane cycle
       keeps it set
   * -
     -
     - [12:8]
     - offset
     - RO
     - 0
     - the aligner's symbol offset, 0 to 23, kept while the aligner searches
   * - ``0x0C``
     - PHASE
     - [7:0]
     - phase_code
     - RO
     - 0
     - current ``phase_code``
   * -
     -
     - [31:8]
     - freq
     - RO
     - 0
     - frequency register, 24-bit signed, read in the same cycle as the code
   * - ``0x0D``
     - VOTES
     - [6:0]
     - vote_sum
     - RO
     - 0
     - registered vote sum, 7-bit signed
   * -
     -
     - [9:8]
     - lock_count
     - RO
     - 0
     - windows in a row within ``lock_threshold``, 0 to 3, so ``[15:8]`` reads ``{6'b0, lock_count}``

A write takes effect at the lane edge that performs it, and each stage uses the value in the register
at its own edge. The equalizer and timing taps (``FFE_COEF``, ``TIMING_COEF``, ``TIMING_COEF4``) and
``LOOP_GAIN.ki`` pass a local register first, so they take effect one lane edge later than the other
fields. The two marker words are separate writes, so between them the aligner compares with half of
each marker, and a lane that is locked may lose lock. Change the marker while the lane's output is
not needed, or with a spacing that keeps a check out of the interval.

cdr_lane ports
==============

The partition's budgets are derived from the top's in the specification. Asynchronous ports are
bounded with ``set_max_delay -ignore_clock_latency`` and ``set_false_path -hold``.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 40 20

   * - port
     - dir
     - width
     - clock
     - meaning
     - timing reference
   * - ``lane_clk``
     - in
     - 1
     -
     - lane clock, west edge
     - period 903 ps
   * - ``lane_rst_n``
     - in
     - 1
     - async
     - lane reset, active low, west edge
     - ``set_max_delay`` 300 ps
   * - ``adc_data``
     - in
     - 144
     - ``lane_clk``
     - ADC word, captured on the falling edge, west edge in symbol order
     - input 0 to 345 ps from ``lane_clk`` at its pin
   * - ``phase_code``
     - out
     - 8
     - ``lane_clk``
     - ``phase[23:16]``, straight from the register, west edge
     - output 0 to 385 ps from ``lane_clk`` at its pin
   * - ``core_clk``
     - in
     - 1
     -
     - core clock, east edge
     - period 888 ps
   * - ``core_rst_n``
     - in
     - 1
     - async
     - core reset, active low
     - ``set_max_delay`` 300 ps
   * - ``rx_data``
     - out
     - 48
     - ``core_clk``
     - rotated lane word, 0 after a core reset and held between entries
     - output 540 ps
   * - ``rx_valid``
     - out
     - 1
     - ``core_clk``
     - high for exactly one cycle per elastic-buffer entry
     - output 540 ps
   * - ``rx_marker``
     - out
     - 1
     - ``core_clk``
     - the word is at an expected marker position
     - output 540 ps
   * - ``hist_bin``
     - out
     - 8
     - ``core_clk``
     - histogram bin carried by the entry
     - output 540 ps
   * - ``hist_valid``
     - out
     - 1
     - ``core_clk``
     - ``hist_bin`` holds a sample, only together with ``rx_valid``
     - output 540 ps
   * - ``reg_req``
     - in
     - 1
     - ``hclk`` (async)
     - request toggle, one change per access
     - ``set_max_delay`` 450 ps from the pin
   * - ``reg_write``, ``reg_addr``, ``reg_wdata``
     - in
     - 1, 6, 32
     - ``hclk`` (async)
     - direction, word address and write data, stable from before the toggle until the
       acknowledge
     - ``set_max_delay`` 450 ps from the pin
   * - ``reg_ack``
     - out
     - 1
     - ``lane_clk`` (async)
     - acknowledge toggle, no reset, cleared to 0 through the partner flush
     - ``set_max_delay`` 350 ps to the pin
   * - ``reg_rdata``
     - out
     - 32
     - ``lane_clk`` (async)
     - read data, held until the next read, also across a lane reset; unknown until the first read
     - ``set_max_delay`` 350 ps to the pin
   * - ``reg_lane_reset``
     - out
     - 1
     - ``lane_clk`` (async)
     - the lane's reset flag, the reset synchronizer's output, asserts at the pin
     - ``set_max_delay`` 350 ps to the pin
   * - ``reg_lane_pending``, ``reg_lane_flush``
     - out
     - 1, 1
     - ``lane_clk`` (async)
     - the lane side's pending and flush flops of the register handshake
     - ``set_max_delay`` 350 ps to the pin
   * - ``reg_host_reset``, ``reg_host_pending``, ``reg_host_flush``
     - in
     - 1, 1, 1
     - ``hclk`` (async)
     - the host side's reset, pending and flush flops
     - ``set_max_delay`` 450 ps from the pin
   * - ``lane_active``
     - out
     - 1
     - ``lane_clk`` (async)
     - toggles every 16 lane cycles while the lane is out of reset
     - ``set_max_delay`` 350 ps to the pin
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - ``scan_clk`` (virtual), static
     - as at the top
     - input 500 to 600 ps, ``set_max_delay`` 300 ps
   * - ``scan_in``, ``scan_out``
     - in, out
     - 4, 4
     - ``lane_clk`` for chains 0 to 2, ``core_clk`` for chain 3
     - chain ports; chain 0 starts with the falling-edge ADC capture registers
     - 0 to 300 ps

Register handshake at the partition edge
----------------------------------------

The host side (``lane_bridge`` at the top, or a testbench) must keep these rules:

* It toggles ``reg_req`` only when its previous access has completed, that is when the synchronized
  ``reg_ack`` equals ``reg_req``. It toggles no request while its own reset, pending or flush flag is
  set or the synchronized ``reg_lane_reset`` or ``reg_lane_pending`` is set, nor in the cycle after
  these fall.
* It sets ``reg_write``, ``reg_addr`` and ``reg_wdata`` before the toggle and holds them until the
  access completes, also through its own reset.
* It drives ``reg_host_reset``, ``reg_host_pending`` and ``reg_host_flush`` from flops by the crossing
  rules of the specification and passes the three lane flags through a two-flop synchronizer.
* It clears ``reg_req`` to 0 at the ``hclk`` edge at which ``reg_host_flush`` rises and keeps it 0
  while ``reg_host_flush`` is set. It also clears it at the edge at which ``reg_host_pending`` falls
  on seeing the synchronized ``reg_lane_flush``. Both edges lie in the hold of the first rule, so no
  request toggles at them.
* It samples ``reg_rdata`` only after the synchronized acknowledge has matched.

The lane side then performs each toggle of ``reg_req`` exactly once. It holds while
``reg_lane_reset``, ``reg_lane_pending`` or ``reg_lane_flush`` is set or the synchronized
``reg_host_reset`` or ``reg_host_pending`` is set, and for one cycle after these fall. A request
toggled during the hold waits and is performed after it, and a request that the host cleared by
flushing is not performed. The lane side clears ``reg_ack`` to 0 at the lane edge at which
``reg_lane_flush`` rises and at every later edge at which it stays set, and at the edge at which
``reg_lane_pending`` falls. It performs no access at those edges. Since each side clears its toggle
at the very edge that raises its flush flag or drops its pending flag, the partner never sees the
flag change together with the old toggle.

Where requests meet
===================

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - AHB read of a histogram bin being incremented
     - A read in the cycle between the increment's read and write returns the count before the
       increment. In any other cycle it returns the count as the SRAM holds it then.
   * - clear against an increment of the same bin
     - The clear wins over every sample that arrived before it reached the bin. When the clear writes
       the bin between the increment's read and write, the increment writes 0. Samples of a bin
       that the clear has passed count from 0.
   * - clear against an AHB read
     - The read takes the free cycle first and the clear moves to the next one. The read returns 0
       (plus samples counted since) when the clear has passed the bin, and the old count when it
       has not.
   * - increment against an AHB read or a clear
     - The increment's read and write always take their cycles, and the others wait.
   * - clear request while the lane's clear is running
     - No effect. The clear bit reads 1 until the running clear ends.
   * - clear request while the ``hclk`` side sees the core side in reset or recovering from it, or
       during the sweep after a core reset
     - Performed after the sweep that follows the reset. The clear bit reads 1 until it ends.
   * - freeze set or cleared
     - Takes effect one ``hclk`` cycle and two or three core cycles after the write, so a sample
       arriving in that window may or may not count. A running clear is not affected.
   * - ``STATUS.overflow`` cleared in the lane cycle of a new overflow
     - The bit stays set.
   * - two realign requests before the first is taken
     - One realignment.
   * - realignment causes in the same cycle (overflow, marker flags, lane reset, request), or during
       a running clear of the rows
     - One realignment, counted once. Each overflowing lane sets its own overflow bit.
   * - realign request while ``enable`` is 0
     - No effect, nothing counted.
   * - lane access while an earlier AHB transfer waits
     - The AHB wait states hold the next transfer, so accesses are performed in order, one at a time.

Resets, stopped clocks and timeouts
-----------------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - case
     - outcome
   * - lane register write in flight at a lane reset
     - The register ends at its reset value either way. The transfer gets OKAY if the bridge saw the
       acknowledge before the lane's reset flag, and ERROR otherwise, also when both arrive in the
       same cycle. The write is never performed after the reset.
   * - lane register read in flight at a lane reset
     - OKAY with the value read before the reset, or ERROR, by the same rule.
   * - lane register write in flight at a core reset
     - Not affected.
   * - histogram read in flight at a core reset
     - ERROR.
   * - clear in flight at a core reset
     - Abandoned, the clear bit reads 0 once the flush is seen, and the sweep after the reset clears
       every bin anyway.
   * - lane register write in flight at ``hresetn``
     - Performed once and completely, or not at all, and never after the reset. The lane register
       holds either the old or the new value. The AHB transfer itself is abandoned with the master.
   * - top register write in flight at ``hresetn``
     - The register takes its reset value.
   * - histogram read or realign request in flight at ``hresetn``
     - The read is dropped. The request causes at most one realignment.
   * - access to a lane in reset
     - ERROR at once while ``LANE_STATUS`` shows the lane in reset. An access that started before the
       bridge saw the reset ends with ERROR as soon as the bridge sees it, unless its acknowledge came
       first.
   * - access to a lane whose clock is stopped
     - Wait states until the timeout, then ERROR. The bridge keeps the request frozen and shows the
       lane as timed out.
   * - histogram read with ``core_clk`` stopped
     - Wait states until the timeout, then ERROR. Later histogram reads of that row get ERROR at
       once until the core side has answered the old request. ``LANE_STATUS`` does not show this
       state. After ``hresetn`` they wait for the core side instead and time out while ``core_clk``
       stays stopped.
   * - access to a timed-out bridge
     - ERROR at once, no effect. When the lane clock runs again the lane performs the frozen access
       once (a frozen write lands then), the acknowledge catches up, the timed-out bit clears, and the
       next access is served normally. A lane reset releases the bridge as well, and the frozen
       access is then dropped.
   * - lane reset while the lane clock is stopped
     - The reset flag asserts at the pin. Accesses get ERROR, and the deskew realigns at once. The
       lane's own logic resets at its first clock edge once the clock runs and leaves reset at the
       third.
   * - first cycle after a lane reset ends
     - Lane N's register accesses get ERROR until the bridge's flush falls, within about six ``hclk``
       cycles of the pin rising with the lane clock running, and are then served. Every lane
       register then holds its reset value. Histogram reads and top registers are not affected.
   * - first cycle after a core reset ends
     - Lane and top registers are served as usual. Histogram reads get ERROR until the ``hclk`` side's
       flush falls, within about six ``hclk`` cycles, and are then served with wait states. A bin
       that the clear sweep after the reset has not reached yet reads its old count.
       DESKEW_STATUS reads 0. Its marker-seen bits then rise lane by lane as each lane writes its
       marker word, and ``aligned`` rises when the read steps start.
   * - first cycle after ``hresetn`` rises
     - The transfer is accepted. A top register answers OKAY with no wait state and reads its reset
       value, and an address that maps to nothing or a write to a read-only register gets ERROR. A
       lane access or histogram read waits until the pending state of its crossing clears (a few
       cycles) and is then served. With that lane's clock stopped, or ``core_clk`` for a histogram
       read, it times out instead. If the clock stopped before its side saw ``hresetn``, the pending
       state does not clear and the access is never sent. It is dropped, ``LANE_STATUS`` does not
       show the lane timed out, and the next access waits again. If the clock stopped later, the
       request goes out and times out as under a stopped clock above.
   * - first edge after ``laneN_rst_n`` or ``core_rst_n`` rises
     - The domain leaves reset two clock edges after the pin, and its ports carry reset values until
       then (``phase_code`` 0, ``rx_valid`` 0, ``fec_valid`` 0). ``fec_data`` has no reset and is
       unknown until the first word arrives.

Changes from release 1.0
------------------------

Release 1.1 changes only the AHB slave's answer in two cases, and everything else in this document
holds for releases 1.0 to 2.0, except where the next section lists a change of release 2.1. Release 1.1 made the change as a functional ECO on release 1.0's routed
layout, and release 2.0 has it in the RTL. Release 2.0 adds spare cells inside the block and
changes no port.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - transfer
     - release 1.0
     - release 1.1 and 2.0
   * - read of ``0x0018`` to ``0x0FFC``, ``0x1800`` to ``0x7FFC`` or ``0xA000`` to ``0xFFFC``
     - OKAY, reads 0
     - ERROR, no effect
   * - write to those addresses
     - OKAY, ignored
     - ERROR, no effect
   * - write to ID, DESKEW_STATUS or LANE_STATUS
     - OKAY, ignored
     - ERROR, no effect

Software that probes for the block or sweeps its address space should expect the ERROR response
from release 1.1 on. Ports, timing budgets, wait states, the lane and histogram windows and every reset case
are the same.

Changes from release 2.0
------------------------

Release 2.1 changes the reset handshakes of every crossing, so that no state of a short reset or of
a clock stopping during one is taken for a request, an acknowledge or a word. Both levels were
implemented again. Ports, timing budgets, registers, wait states and the outcome of every normal
access are as in release 2.0. The cases below differ, and in each of them release 2.0 broke the
rules of this document.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - case
     - release 2.0
     - release 2.1
   * - lane register write, with a lane reset of a few ns during it
     - the write could land after the reset (the transfer ended with ERROR)
     - never performed after the reset
   * - realign request, then a core reset of a few ns
     - the realignment could be counted after the reset
     - count 0
   * - lane access in the first cycle after ``hresetn``, with the lane clock stopping during the
       reset after the lane saw it
     - could end OKAY with the data of the last read before the reset
     - wait states until the timeout, then ERROR
   * - histogram read after ``hresetn``, with ``core_clk`` stopping during the reset
     - could end OKAY with the count of the bin read before the reset
     - wait states until the timeout, then ERROR
   * - core reset with a lane clock stopping during it
     - words delivered before the reset could come out of the partition again
     - no word until the lane writes new ones
   * - histogram read in the first cycle after a short ``hresetn``
     - ERROR at some phases of ``core_clk``
     - wait states, then OKAY
   * - ``LANE_STATUS`` lane active after ``hresetn``, lane clock stopped
     - could read 1 for about 64 ``hclk`` cycles
     - 0
   * - HISTOGRAM_CONTROL clear bit after a short ``hresetn``
     - could read 1 for one or two cycles, and a clear written then was dropped
     - 0, and a clear written then is performed
   * - lane access whose acknowledge arrives in the cycle in which the bridge sees the lane's reset
     - OKAY
     - ERROR
   * - host at the partition edge (a testbench driving ``cdr_lane``)
     - cleared ``reg_req`` while it flushed
     - clears ``reg_req`` at the edge that raises ``reg_host_flush`` (see Register handshake at the
       partition edge)
