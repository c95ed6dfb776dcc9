============================
Surviving mutants of the top
============================

The sign-off's mutant check at the top drew 52 mutants at this RTL and left six alive, with its bars
met (``signoff run signoff/edasich_cdr.toml --only lock,design,bench,coverage,mutants``, as CI runs
it). Each got a better test or a reason why no legal input can tell it apart.

A new top bench run, ``+test=reset_corners``, kills four:

.. table:: Survivors killed by ``+test=reset_corners``

   ===  ================================================  ================================================
   #    mutant                                            what the run does
   ===  ================================================  ================================================
   19   lane 6's read pointer not cleared after a core    16 core resets 60 to 75 lane cycles apart, so
        reset (``crossing_reset.v:46``)                   the pointers are caught at every position;
                                                          the mutant delivers stale lane 6 words
   102  the realign request ignores ``host_hold``         ``core_clk`` stopped, ``hresetn`` pulsed,
        (``top_registers.v:116``)                         ``DESKEW_CONTROL`` written 3 and held 4 or 5
                                                          ``hclk`` cycles, twice; exactly one
                                                          realignment is expected, the mutant gives two
   8    row 0's ``access_done`` never set on an error     lane 0's clock stopped, ``hresetn``, then a
        exit from ``WAIT_IDLE``                           lane 0 access, which must end in ERROR after
        (``lane_bridge.v:196``)                           ``BRIDGE_TIMEOUT``; the mutant hangs
   100  lane 0 leaves reset one edge early                three lane 0 resets mid-stream; the loop
        (``reset_sync.v:27``)                             registers restart from zero on the third
                                                          edge, and 4,228 phase codes must match the
                                                          bench's own loop model
   ===  ================================================  ================================================

With it the check read 28 caught, 1 equivalent and 2 survivors in the full draw and 20 caught and 1
equivalent in the control draw (25.6 minutes with 4 jobs), and the bench and coverage checks passed
(24 of 24 bench items). The new run takes 10 us of simulated time, about 4 s.

Two cannot be told apart at the ports:

- Mutant 3 (``elastic_buffer.v:143``, lane 3's ``rx_data[41]`` cleared on cycles without a read)
  changes the bit only when ``read_accept`` is 0, so ``rx_valid`` is 0 on the next cycle, and the next
  accepted read loads all 48 bits again. ``deskew_lane`` reads ``rx_data`` only through ``accept``,
  which needs ``rx_valid``, so the changed bit never reaches a register, an SRAM or a port. The
  mutant is equivalent.
- Mutant 14 (``synchronizer.v:13``, a stage of lane 5's synchronizer of the host reset flag stuck at
  0) makes the lane side flush on the host pending flag alone. That flag rises one ``hclk`` cycle
  later and falls with it, so the flush starts a cycle late. No request reaches the lane in that
  cycle, since the bridge does not toggle while ``hresetn`` is low and an earlier toggle passes
  synchronizers of the same depth ahead of the flag. Every access is performed or dropped as
  before; in a sweep of 60 cases only the wait states of the first lane 5 access after a short
  ``hresetn`` differed (7 to 11 against 7 to 10), with the same data and response, and the
  interface does not define the wait states that closely.

The gate-level simulation of the sign-off has not yet run the new test; it runs every listed bench
run on both netlists at the next full sign-off.
