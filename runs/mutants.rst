Mutants
=======

The first mutant run (commit ``c7677c1``, ``--only mutants,coverage``, four
cores, 5 minutes) passed its bars with 27 of 30 mutants caught over all
modules and 15 of 20 in control logic. Coverage was 100% of lines and 99.6%
of branches. Eight mutants survived, and each got a better test.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Test that now catches it
   * - 4
     - a window-valid limit of lane 1 in ingest
     - ``+test=lengths``: zero-data chunks ending at every byte count 1 to 32
       in every lane phase
   * - 7
     - bit 3 of the far-density product stuck at 0
     - ``+test=regs``: chunks exactly on the density threshold and just past
       it by each power of two
   * - 29
     - bit 12 of the near count stuck at 0
     - ``+test=lengths``: a 40,000-byte repeating chunk, near count about 6,200
   * - 93
     - reset value of a March engine's write phase in sketch way 1
     - ``+test=mbist_fail`` now plants its stuck bit in index 1 of every
       macro group, sketch way 1 among them
   * - 101
     - the condition that records a waiting chunk's sequence number in the scan
     - ``+test=lengths``: a one-beat chunk after gaps of 56 to 68 cycles, ending
       while the scan reads its last words
   * - 105
     - reset value of the sketch's read-valid flop
     - ``+test=mbist``: a sketch hit before a core reset, with an MBIST start
       reaching the core in the first cycle after it
   * - 106
     - the counter snapshot condition inverted
     - ``+test=core_reset``: a snapshot cut by a core reset must still read
       the counts from before it
   * - 100
     - the histogram clear during init enabled on every init cycle
     - none: each word is then cleared four times instead of once, which no
       port can see

After these tests (commit ``005b8ea``) the run caught 30 of 30 and 18 of 20,
with mutants 93 and 100 left. Mutant 93 needed the stuck bit of the
``mbist_fail`` run moved into sketch way 1, which the next commit did. The
mutant run inside CI on commit ``2a88d5e`` (the draw is renumbered because the
RTL changed) left one survivor, the init clear of mutant 100 above.

The release draw of release 1.1 (``signoff run --release`` on the ECO layout
eco11) left mutant 111, the same widened init clear in lane 0. Its bars
passed, and the record "Index-off ECO" lists it.

The derivative's draw ran on ``signoff/guymon_dcr_lanes8.toml`` with
``signoff run --only lock,design,bench,coverage,mutants`` at ``-j 6`` in 11
minutes. It covered 1,141 of 1,141 lines and 532 of 538 branches (98.9%). The
one uncovered branch that release 1.1's draw does not have is the wrap of the
lane sum in ingest (``dcr_ingest.sv:179``, taken when ``lane_sum >= LANES``).
At eight lanes ``far_base_q`` is only 0 or 4, so the sum never reaches
``LANES``. The draw numbers its mutants afresh. It caught 30 of 30 over all
modules and 18 of 20 in control logic, with mutants 98 and 101 proved
equivalent. Its bars passed. The two survivors show no gap in the
bench, because no port can see them.

.. list-table::
   :header-rows: 1
   :widths: 8 40 52

   * - Mutant
     - Change
     - Test that now catches it
   * - 111
     - ``test_wr_en`` of the March engine of lane 5, context 0, stuck at 1
     - none: the same class as mutant 100 of release 1.0 and 111 of release
       1.1, a widened write that rewrites the value already stored. While the
       engine is busy it adds writes of 0 in the read-only last element and
       for two cycles after the run, onto words that already hold 0. A stuck
       cell ignores writes, and both stuck levels are caught in earlier
       elements.
   * - 93
     - ``op1_scan`` of lane 5 stuck at 1
     - none: the lane's ``scan_bins`` register reloads in every lane-clock
       cycle instead of only after a scan read, and in the cycles that the
       scan reads it loads the same data. The entropy adder pipeline adds
       only inside its first and last stage windows, which line up with real
       scan reads, and the lane's pending flag does not include the scan
       markers. The proof step that removes such mutants did not decide it in
       time.
