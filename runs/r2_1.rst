=====================================================================
Run R2.1: release 2.1, the reset handshakes mended, runs L15 and T19
=====================================================================

Release 2.0's RTL broke the reset rules of the interface document and the specification in a few
short-reset and stopped-clock cases. We mended the cause in ``crossing_reset`` and in the bridge,
added directed runs that fail on release 2.0's RTL and pass on the new one, and implemented both
levels again from an empty ``build/``. L15 and T19 are release 2.1.

Summary: a clean clone of commit 9b5a0c0 (the RTL of commit b0b9d77, the benches after it), built
by ``make -k -j2 signoff`` on 23 and 24 December, gave SIGNOFF PASS for the lane (L15, 27 passed)
and the top (T19, 29 passed), every own check passed, and ``signoff run --release`` passed at both
levels (lane 28, top 30). The top's setup slack is +10.6 ps at SS, its hold slack +10.1 ps at FF.

Cause and mend
==============

Each side of a crossing set its flush flag at an edge E and cleared its request toggle,
acknowledge or pointer at E+1, from the flag's flop. The partner saw the flag from E on but the
cleared value only from E+1. Against a partner that is more than about twice as fast (a lane or
``core_clk`` against ``hclk``), the partner dropped its pending state on the flag, held one edge
and then took the old toggle through its synchronizer as a new request. When the side's clock
stopped between E and E+1, the flag stayed up beside the old toggle or pointer for good.

``crossing_reset`` now clears from the flag's next state, so the toggle or pointer is cleared at
the very edge that raises the flush flag (and, as before, at the edge that drops the pending flag),
and the hold covers that edge, so no access is performed in it (commit 6b10083). A flag and the
cleared value now leave at the same edge and pass two-flop synchronizers that resolve at most one
cycle apart, which the partner's one-cycle hold after the flags covers at any ratio of the clocks.
The bridge looks at its flush before a matching acknowledge, since the edge that raised the flush
cleared the request. Two more faults of the same kind sat in ``lane_bridge``: a histogram read took
the moment between the core side clearing its acknowledge and the bridge clearing its request for
an unanswered request, and ``LANE_STATUS`` counted a ``lane_active`` that stood at 1 after
``hresetn`` as a toggle. The first now waits while the ``hclk`` side holds for its reset handshake,
and the second compares only values seen after the reset. The same mask of the hold applies to the
histogram clear bit (commit b0b9d77), which read 1 for a cycle or two after a short ``hresetn`` and
then dropped a clear written in that cycle. ``eco/reset_handshake_rtl.patch`` is the whole change
against release 2.0's ``rtl/``.

Runs that tell the two RTLs apart
=================================

``make reset_handshake`` runs the directed top bench ``tb/edasich_cdr_reset_tb.sv`` at two phases of
``hclk``, and ``make reset_handshake_fails`` runs it on release 2.0's RTL, made by reversing the
patch file by file. The lane bench has the new run ``reset_handshake`` (in the sign-off's bench), and
``make lane_reset_handshake`` and ``lane_reset_handshake_fails`` run it alone on both RTLs. Its host
model clears ``reg_req`` at the edge that raises ``reg_host_flush``, the latest edge the new
partition-edge rule allows. Every failure comes only at some phases, so each case sweeps the reset
length and the moment of the stop.

.. table:: Tries and failures, release 2.0's RTL against release 2.1's (one run at hclk start 1.3 ns)

   ==================================================================  =====  ==========  ==========
   case                                                                tries  2.0 failed  2.1 failed
   ==================================================================  =====  ==========  ==========
   top: lane write across a lane reset of 0.9 to 6.3 ns                60     49          0
   top: realign request, then a core reset of 1.0 to 3.5 ns            30     10          0
   top: lane read after ``hresetn``, lane clock stopping during it     24     6           0
   top: histogram read after ``hresetn``, ``core_clk`` stopping in it  40     16          0
   top: histogram read in the first cycle after a short ``hresetn``    24     5           0
   top: ``LANE_STATUS`` of a lane whose clock never ran                4      4           0
   top: ``LANE_STATUS`` of a stopped lane after ``hresetn``            16     8           0
   top: clear bit and a clear write after a short ``hresetn``          48     7           0
   lane: lane reset against a LOOP_GAIN write                          112    0           0
   lane: host reset with the lane clock stopping 4.5 to 5.5 cycles in  33     20          0
   lane: core reset with the lane clock stopping 2.6 to 3.1 cycles in  48     33          0
   ==================================================================  =====  ==========  ==========

The top bench ends in BENCH FAIL with 106 errors on release 2.0's RTL. Reversing only
``crossing_reset.v`` fails the lane-write, realign and both after-``hresetn`` cases; reversing only
``lane_bridge.v`` fails the lane-write, first-cycle histogram, ``LANE_STATUS`` and
histogram-after-``hresetn`` cases (the clear-bit case was added after these two runs and was not
run on either half alone). With release 2.1's lane and a host that clears ``reg_req`` one edge
late, as the old partition-edge rule allowed, 89 of the lane bench's 112 lane-reset tries fail.

What these runs do not show:

- The lane run's lane-reset case cannot fail on release 2.0's lane RTL: a lane reset alone never
  raises the lane's own flush flag, so that side's old and new logic are the same there. The case
  checks the host half of the rule, which the top bench's lane-write case checks in the RTL.
- With no lane locked, every histogram bin reads 0, so the histogram case after ``hresetn`` counts
  any OKAY as a failure rather than telling bin 32's count from bin 96's.
- The two phases of the top bench's runs lie almost one core period apart, so they see nearly the
  same ``core_clk`` phases. Only one try of the clear-bit case fails on a dropped clear write, the
  other six on the bit alone.

Build and stage times
=====================

A clean clone with ``build/`` linked to an empty folder, on 15 cores of an AMD EPYC of family 25.
The first ``make`` was stopped after the lane's clock tree, when the clear-bit change reached the
RTL, and started again at commit b0b9d77; the lane's stages up to its clock tree have the same
inputs at both commits and were kept. Later commits up to 9b5a0c0 added benches only; the one that
changed the lane's bench list (an input of its synthesis) gave the same netlist, so no stage ran
again. The CI run of commit 9b5a0c0 (889 s, passed) ran beside the top's ECO stage.

.. table:: Stage times of R2.1 (UTC)

   ==============================================  =====  =====  =======
   stages                                          start  end    minutes
   ==============================================  =====  =====  =======
   lane, synthesis to views                        23:24  23:48  24
   lane, detailed route                            23:29  23:44  15.6
   lane, sign-off run                              23:48  23:54  6.6
   top, synthesis (at b0b9d77)                     23:24  23:28  4.2
   top, floorplan to placement                     23:48  23:51  2.4
   top, clock tree, clock sinks, global route      23:51  23:57  6.7
   top, detailed route                             23:57  00:22  25.2
   top, ECO stage (repair and route)               00:22  00:48  25.6
   top, resize stage (route of all) and its check  00:48  01:14  25.6
   top, threshold swaps, final, GDS                01:14  01:16  2.6
   top, sign-off run                               01:16  01:48  31.7
   own checks of both levels                       01:48  02:12  24
   ==============================================  =====  =====  =======

Verdicts and figures
====================

- L15: SIGNOFF PASS, 27 passed, ``lock`` among them; ``signoff run --release`` passed with 28.
- T19: SIGNOFF PASS, 29 passed; ``signoff run --release`` passed with 30.
- Own checks on L15 and T19, all passed: flat timing at SS and FF, the clock trees of the partition
  and of every clock at the top, Gray buses of the lane and of every instance, figures, channels,
  the SRAM clock pins at SS, TT and FF, the floorplan check of both levels, the scan shift of all 33
  chains (30,489 scan cells), shift-mode hold at all 4,433 scan inputs, and the four-state run.
- Mutants: the lane 30 of 30 (19 of 20 in control logic), the top 28 of 30 (19 of 20). The top's
  three survivors cannot be seen at its ports within the documents' rules, and are listed, not
  tested: a held ``rx_data`` bit of one lane's elastic buffer forced to 0 between entries (the top
  takes ``rx_data`` only with ``rx_valid``; the lane's mutants catch it at the partition port), the
  first synchronizer stage of one lane's view of ``reg_host_reset`` stuck at 0 (the lane then flushes
  one ``hclk`` later, on ``reg_host_pending``), and the realign toggle no longer held during the
  ``hclk`` side's reset hold (it toggles more often inside the hold, and the core side counts one
  realignment either way, since further toggles fall inside the seven-cycle clear of the first).
  Release 2.0's run also caught 28 of 30; its survivors were not recorded.
- ``make handoff`` wrote release 2.1's views into ``build/handoff/release_2.1``, and every one of the
  12 stand-alone SDC matched the original on the same layout within 0.0005 ps.

.. table:: Release 2.0 (L14, T18) against release 2.1 (L15, T19), sign-off and own checks

   =========================================  ====================  ====================
   figure                                     release 2.0           release 2.1
   =========================================  ====================  ====================
   lane setup, every corner (SS)              +16.1 ps              +28.9 ps
   lane hold (FF)                             +6.3 ps               +6.3 ps
   lane cells (sign-off size), cell area      26,809, 4,348.2 um2   26,732, 4,346.2 um2
   lane wire, power                           153,876 um, 17.82 mW  150,681 um, 17.85 mW
   lane drop, VDD and VSS                     0.48%, 0.25%          0.45%, 0.23%
   top setup, functional (SS)                 +7.3 ps               +10.6 ps
   top setup, shift (SS)                      +82.1 ps              +173.4 ps
   top hold (FF)                              +5.0 ps               +10.1 ps
   ``core_clk`` skew, slow and fast           77.7 ps, 56.1 ps      76.2 ps, 48.4 ps
   ``core_clk`` insertion, slow and fast      412.3 ps, 255.1 ps    435.6 ps, 261.2 ps
   clock-pin slew at TT                       53.3 ps               51.9 ps
   top cells (own, sign-off size), cell area  16,413, 4,023.5 um2   16,405, 4,036.1 um2
   top wire, power                            240,090 um, 280.0 mW  243,085 um, 280.3 mW
   top drop, VDD and VSS                      1.55%, 1.84%          1.55%, 1.84%
   SLVT share of the top's cells              0.7%                  0.5%
   Gray bus read, delay and spread (slow)     109.1 ps, 13.8 ps     138.0 ps, 45.7 ps
   worst SRAM clock pin at TT                 69.0 ps               71.3 ps
   =========================================  ====================  ====================

T19's tightest setup path runs from ``row[1].u_histogram.low_full`` into the histogram SRAM's write
data; its tightest hold is at FF from ``u_ahb_slave.plain_write`` into the scan input of a bridge's
``reg_wdata`` register. The ECO stage found the extracted top at setup +10.9 ps and hold -0.1 ps and
added 11 hold buffers; the resize stage enlarged four clock drivers (``leaf_split_215197`` to
``BUFx5``, ``leaf_split_25178`` to ``BUFx6f``, ``clock_delay_955330`` and ``clock_delay_465281`` to
``BUFx3``); the threshold-swap stage swapped no cell. The Gray bus's read spread rose to 45.7 ps of
its 120 ps at the slow corner with the new lane placement. The SRAM clock pins are all within the
macros' 227 ps; ``u_deskew_sram1``'s read clock reads 71.3 ps at TT (79.6 ps at SS, 67.2 ps at FF),
over the 60 ps that the check prints beside the limit, as release 2.0's worst pin was.
