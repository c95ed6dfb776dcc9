=============
Design review
=============

Before design work the architecture was checked by working concrete cases through it (ordinary
operation, limits, errors and mode changes) and by recomputing its budgets. R1 to R13 are the faults
found then. The fixed architecture was checked again in the same way, which found C1 to C5. Each row
gives the failing case, the fix now in the specification, and the testbench run or flow run that
covers it. Bench runs are named by bench and ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - With one word per deskew entry, lane 0's marker word is overwritten by lane 0's 65th word in
       the very cycle that lane 7's marker arrives 1,536 symbols later, and the gather and read
       latency cost several words more.
     - serious
     - Four words in three 64-bit rows (85 words), marker positions in registers, credit counts and
       an equal-depth read step, and the budget S + L + J + 1 <= 85 in the specification, 72 words
       as built with 13 to spare.
     - ``edasich_cdr_tb +test=skew``
   * - R2
     - With ``fec_ready`` registered in each row, the word on the port at the first low cycle is
       lost or taken twice, and the words already read have nowhere to go.
     - serious
     - A FIFO per row for the words in flight plus one, read steps only against free space,
       ``fec_ready`` unregistered to every pop and its registered copy only for the read control.
     - ``edasich_cdr_tb +test=fec_stall``. The ``fec_ready`` path's timing missed by 219 ps at
       placement in run T4 and was met in T5 (+9.2 ps), but sign-off ``slack`` of run T13 misses
       functional setup at SS by 5.2 ps on ``fec_ready`` into rows 0 and 1, which stands open in
       ``tb/pending``.
   * - R3
     - A lane reset while its clock is stopped resets nothing in the lane while the core side
       flushes, so stale words and a phantom register access follow when the clock returns.
     - serious
     - ``DFFASRHQNx1`` reset synchronizer that asserts at the pin, partners flush from its flag, and
       the lane completes its reset once the clock runs.
     - ``cdr_lane_tb +test=lane_reset``, ``edasich_cdr_tb +test=lane_reset``
   * - R4
     - After a timeout on a stopped lane the request toggle cannot be taken back, so the next access
       matches a stale acknowledge, or the old write lands later at the new address.
     - serious
     - The bridge keeps the timed-out request frozen and answers ERROR until the acknowledge catches
       up or the lane resets, and a status bit shows whether each lane clock runs.
     - ``edasich_cdr_tb +test=timeout``
   * - R5
     - A synchronized ``hresetn`` ignores the first two transfers after reset yet answers OKAY, and a
       reset in mid-access leaves a lane request that is acted on afterwards.
     - serious
     - ``hresetn`` is the ``hclk`` synchronous reset directly, timed as an input, and the bridge waits
       for the lane side to be idle before its first access.
     - ``edasich_cdr_tb +test=hreset``
   * - R6
     - About 4,300 scan registers and 168 multipliers make 4,400 um2, 65% of the planned
       116 x 58 um partition before placement growth.
     - serious
     - Outline set from the first placement (about 126 x 63 um), utilization measured on the placed
       design, carry-save partial sums instead of product registers.
     - runs L2 and L3 (outline from the placed lane), L7 (the two-tap outline, 58.5% after the
       clock trees) and the own ``figures`` check on run L9 (58.6%)
   * - R7
     - The SRAM column draws about 1.9 W/mm2, and with each bump as one feed point the top's drop
       reads about 2.7%, over its share.
     - serious
     - Bumps at most 50 um apart, with a column on every M9 strap of each rail over the SRAM and
       row-slice column, each modelled as points on the M9 straps under its pad, M5 straps over
       each SRAM joined to the M8 straps through M6 and M7 straps, and the split moved to 0.8% lane
       and 2.2% top.
     - sign-off ``ir`` of runs L9 (0.40%) and T13 (1.55% VDD, 1.84% VSS)
   * - R8
     - The FEC registers of eight rows span about 500 um, so a tree with 100 ps of skew puts the end
       rows 50 ps from the mean, beyond the 30 ps allowed on port paths.
     - moderate
     - FEC output registers and ``fec_ready`` captures form one balanced group on an east-edge spine,
       and each partition's ADC and phase-code registers likewise.
     - sign-off ``clocks`` of runs L9 and T13, which holds the registers on port paths within 30 ps
       of their clock's mean arrival at every corner
   * - R9
     - At 26.5625 GBd / 24 the ceiling is exactly 425.0 Gb/s, so any window that includes lock and
       fill measures under the goal.
     - moderate
     - The workload runs at 1.107 GHz and measures between output marker words after deskew, and
       separate runs at +200 and -200 ppm check one word per lane cycle, word for word.
     - ``edasich_cdr_tb +test=workload``, ``+test=ppm_plus``, ``+test=ppm_minus``
   * - R10
     - ``read_sdc`` stops on ``set_max_delay -datapath_only``, so every timing check fails.
     - moderate
     - ``set_max_delay -ignore_clock_latency`` of at most 700 ps with ``set_false_path -hold``, no
       clock groups.
     - sign-off ``sdc`` and ``constrained`` at both levels, early on the placed databases in CI
       (``signoff run --early``) and in full in runs L9 and T13
   * - R11
     - With ``scan_en`` held at 1 in the flow SDC no clock edge passes the ``ICGx1`` gates, so gated
       registers go untimed in shift and get no hold repair.
     - moderate
     - The flow SDC leaves ``scan_en`` and ``test_mode`` free. The sign-off ``func`` mode holds both
       at 0, and the ``shift`` mode holds only ``test_mode`` (C2).
     - shift-mode setup and hold of sign-off ``slack`` in runs L9 and T13, at every corner
   * - R12
     - A bin holding 5,000 is read for an increment at cycle c, a clear writes 0 at c+1, and the
       increment writes 5,001 at c+2.
     - moderate
     - A clear that writes the bin between an increment's read and write makes the increment write
       0, and an AHB read in that cycle returns the count before the increment.
     - The directed top bench ``make histogram_clear`` (``tb/edasich_cdr_histogram_tb.sv``) clears
       all eight lanes 16 times while they count, and checks every increment write and 545 AHB bin
       reads against a model of the SRAM schedule. A clear falls between an increment's read and
       write 55 times in all eight lanes (the first over a count of 5,097), and an AHB read falls
       there 136 times. With the zeroed increment taken out of the RTL it fails
       (``make histogram_clear_fails``). CI runs both.
   * - R13
     - With a main tap of 64 and outer ADC levels of 24, ``y`` reaches about 1,536 and all four levels
       clip into the two end bins.
     - minor
     - A programmed right shift before the bin offset and clamp.
     - ``edasich_cdr_tb +test=histogram``
   * - C1
     - A lane slips one symbol, unlocks and relocks with its word boundary one word away. Every lane
       still delivers markers and nothing overflows, so the block goes on delivering that lane one
       word out of step.
     - serious
     - The read step compares the marker flags of its eight words and realigns when they disagree,
       and a marker spacing above 150 words makes any wrong pairing overflow. At such a spacing a
       slipped lane writes nothing for at least two spacings while it relocks, so the realignment
       comes through an overflow. The flag comparison catches shifts that overflow no row, such as
       words dropped by full elastic buffers while ``core_clk`` is stopped. It acts at the next
       marker, so the words before it still leave out of step.
     - ``edasich_cdr_tb +test=relock``, ``edasich_cdr_realign_tb`` at spacings of 1,024 and 151
       (``make marker_realign``)
   * - C2
     - A sign-off shift mode that holds ``scan_en`` at 1 repeats R11 at sign-off, where the gated
       registers are never checked for shift hold.
     - moderate
     - The sign-off shift mode holds ``test_mode`` at 1 and leaves ``scan_en`` free, so the gated
       registers get a shift clock in sign-off too.
     - own shift-mode hold check (``make shift_hold``), which finds a hold check at all 3,257 of the
       lane's and all 4,433 of the top's scan inputs in runs L9 and T13 and fails with ``scan_en``
       held at 1 (``make shift_hold_fails``), shift-mode ``slack`` of the same sign-off runs, and
       the own scan shift simulation (``make scan_shift``)
   * - C3
     - A partner's reset pin used to flush a running domain asynchronously releases at an arbitrary
       point of that domain's clock, leaving its pointers or toggles torn.
     - serious
     - Each side exports reset, pending and flush flops, the partner synchronizes them in two stages,
       and pointers and toggles are cleared only from the synchronized flags.
     - ``cdr_lane_tb +test=lane_reset``, ``+test=core_reset``, ``edasich_cdr_tb +test=lane_reset``,
       ``+test=core_reset``, ``+test=hreset``, ``+test=reset_corners``, sign-off ``crossings`` of
       runs L9 and T13
   * - C4
     - The ADC and phase-code delays had no clock reference. Counted from the tree, a rising-edge
       capture misses hold by the whole insertion of 200 to 350 ps.
     - serious
     - Both budgets are referenced to ``laneN_clk`` at its pin, and the ADC word is captured on the
       falling edge, which leaves setup and hold margin at any insertion in that range.
     - sign-off ``sdc`` (early in CI and in runs L9 and T13) and ``slack`` of runs L9 and T13, in
       which the ADC and phase-code paths pass at every corner (T13's miss is on ``fec_ready``),
       and the own flat timing of run T13 (``make flat_timing``), which gives every phase code
       34.1 ps or more from ``laneN_clk`` at its pin
   * - C5
     - Exact 48-bit marker checks fail on 1.15% of markers at the FEC threshold error rate of 2.4e-4,
       so four misses in a row drop a lane's lock about once a minute.
     - serious
     - While locked a check accepts up to ``tolerance`` wrong bits (default 3), and acquisition stays
       exact.
     - ``cdr_lane_tb +test=marker_errors``


Spare-cell plan
===============

Before the layout of release 2.0, the spare-cell plan of the specification (section "Spare cells")
was given with the statement of work, and nothing else, to a reviewer new to the block, who tried to
break it. S1 to S12 are the findings, most serious first, with what the plan now does and the run or
check that covers each. Runs L13 and T17 are the release 2.0 layouts, T17 being T16 from the resize stage on (``runs/r2_0.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 33 9 30 23

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - S1
     - Plain spare flops have neither scan input nor reset, so a fix that uses one adds a register
       that no chain reaches.
     - serious
     - The spare flops are ``SDFHx1`` scan cells with every input tied, so a fix can stitch one into
       a chain by metal. Like every scan cell in ASAP7 it has no reset, so a fix clears it through
       its ``D`` logic, which the lane's sizing case counts.
     - own floorplan check ``scan-cells`` and ``spare-clocks`` on L13, T16 and T17, own scan shift
       simulation of all chains (``make scan_shift``), which leaves the spares out by name. A fix
       that stitches a spare is for the release that uses one.
   * - S2
     - Joining a spare flop to a leaf loads the leaf's other registers, and TT is not the only
       corner that limits it.
     - moderate
     - The specification's ECO rule takes the nearest ungated leaf within 60 um with fewer than 22
       sinks, and the ECO's run is signed off at every corner, clock slew at TT and skew and timing
       at SS and FF.
     - not run: no ECO uses a spare in this release. The leaves within reach of each island are
       counted on T16 (``runs/r2_0.rst``).
   * - S3
     - The lane's islands might not sit at the units they serve, and a loop-filter fix could cross
       the partition.
     - moderate
     - The loop filter's registers are placed at the partition's north-east (specification,
       Floorplan and clocking), beside the control island. The islands' places are measured against
       the units' registers on the new placement.
     - distances of each island to its unit's registers on L13 (``runs/r2_0.rst``)
   * - S4
     - The count arithmetic of the first plan was off (22 buffers, not 20), ``OR4x1`` had no margin
       and the buffers of release 1.1's port nets had no island near the north edge.
     - moderate
     - Counts recomputed from the kits, a third ``OR4x1`` in each north kit, a NAND3 and an AOI22,
       and a ``ports`` island where the AHB inputs turn south into the bridge strip.
     - spare counts by type in every stage summary of T16 and the specification's tables. A replay
       of release 1.1's cone onto the spares was not run.
   * - S5
     - Flops with a tied clock could count as unclocked registers in timing and sign-off's clock
       checks.
     - moderate
     - None needed: sign-off counts no tied clock pin as a clock pin and passes both levels.
     - sign-off ``clocks``, ``constrained`` and ``crossings`` of L13, T16 and T17, all passed
   * - S6
     - A fix that adds a crossing cannot be made of spare flops alone, since sign-off's crossing
       check looks for the RTL's synchronizer wrapper.
     - minor
     - Stated in the specification: such a fix needs the crossing in the RTL.
     - not covered by a run
   * - S7
     - The mix had no constant 1, no complex gate for a multiplexer and no delay cell.
     - moderate
     - A ``TIEHIx1`` in every island, an ``AOI22x1`` in every north, row and lane kit and a
       ``NAND3x1`` in the north and lane kits. A hold fix uses a spare buffer's delay.
     - the kits in the specification and the counts of T16 and L13
   * - S8
     - RVT tie cells bring a third threshold beside the LVT logic, and tie nets of 12 loads could
       break a fanout limit.
     - minor
     - The layouts already mix LVT and SLVT cells. Neither Liberty nor the SDC limits fanout.
     - sign-off ``drc``, ``lvs`` and ``electrical`` of L13, T16 and T17
   * - S9
     - Spare flops without ``dont_touch`` could be removed without notice.
     - moderate
     - Every stage summary counts the spares.
     - ``spares`` in the stage summaries of L13, T16 and T17, 99 and 492 from the spare stage to the
       final database
   * - S10
     - Islands packed into every free site in crowded places leave little access for a later
       reroute, and fixed cells can push port registers out.
     - minor
     - Islands are 5.4 um wide and sit beside, not on, the port registers.
     - global-route overflow, port skew and the Gray buses of L13 and T16. Routing into an island was
       not tried.
   * - S11
     - The spares could take the lane over its utilization limit.
     - moderate
     - The spares add 0.15 point to the lane.
     - own floorplan check on L13 (56.9% placed) and own figures (58.7% routed), both within
       58 +- 2
   * - S12
     - Integration would expect a list of spares in the hand-off.
     - minor
     - ``make handoff`` writes the list of spares of each level with type, place and tie net.
     - ``make handoff``
