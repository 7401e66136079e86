==============================
Cluster timer: design review
==============================

1. Review
=========

The architecture plan was reviewed before design work by reading it against
the requirements. Concrete cases were worked through the plan step by step,
and only faults that could be shown with a failing case were kept. A second
reading of the plan against the requirements gave six more cases. Nothing
was simulated or built for either review.

Each finding has a row in the table of section 2, with its failing case, its
severity, the fix as the block implementation specification now states it,
and the test or run that covers it. Section numbers in parentheses refer to
*Cluster timer: block implementation specification*, and bench runs are
named by their test. Section 3 gives the result of each test or run, and
section 4 the points that working the cases through the specification left
open, with how each was settled.

2. Findings
===========

The findings of the first review (DR) and of the second (R2) are listed in
the following table.

===== ============================== ====== ================================== ======================
ID    Failing case                   Sev.   Fix                                Covered by
===== ============================== ====== ================================== ======================
DR-1  Two engines one cycle apart,   high   The used bitmap is a test-and-set, races
      or an engine and the seed             and G5 masks the claims of the
      dispatcher, take the same             previous cycle. A dispatcher claim
      pixel, so a track is                  in the same cycle as an engine's
      duplicated or split.                  is withdrawn. Pass-1 seeds have no
                                            complete predecessor (6.1, 6.3).
DR-2  At full hit rate the engines   high   The swap waits for the clustering  workload, swap
      fall behind, and a swap on the        side up to WINDOW_LIMIT, where the
      timer lets pairing overwrite a        seeds left are dropped and
      bank that is still being              counted. A lane never drops ready
      clustered.                            because of a bank, and each hit
                                            carries its bank (4.1, 5.1, 6.5).
DR-3  The two ends of a pixel fall   medium During GRACE cycles after a swap,  swap
      either side of a swap and go          an end whose partner lies alone in
      to different banks, so neither        the old bank is merged there. A
      bank holds a complete pixel.          pair further apart steps
                                            LOST_COUNT (5.3).
DR-4  A calibration load spread over high   The set swaps at the first         calibration
      several windows goes live half        boundary after COMMIT, and the
      written, a one-channel update         lanes then copy the active set
      loses earlier ones, and a core        into the shadow set. A core reset
      reset reverts the active set.         clears CAL_VALID, which keeps hit
                                            ready low until the next commit
                                            (5.4, 7.2, 7.3).
DR-5  A reset of one side alone puts high   Four-phase request and             resets, and its
      the bridge handshake out of           acknowledge. A core reset ends a   held_word_case for
      step, so a write is replayed          pending transfer with ERROR, and a the held word
      and each later read returns           fabric reset drops the core half's
      the data of the access before         handshake without executing the
      it.                                   held word (7.2, 9.5).
DR-6  At BIST entry the datapath     medium Entry quiesces the datapath, and   mbist, gate-level BIST
      still drives the macros, and          memory enables are low for a cycle simulation on the
      after exit it runs on BIST            on each side of an A_BIST_EN       final netlist
      patterns, where a zero weight         change. Exit and abort clear the
      divides by zero.                      datapath and need a reload and a
                                            commit. A zero weight sum gives
                                            t_seed and zero_wt (6.4, 7.4).
DR-7  Halos fill the bank channel,   high   A bank channel of about 80 um with CI floorplan check
      so no read register can sit at        about 15 rows and 10 um halos on   (channel rows, each
      the pins, and 80 A_DOUT nets          pin edges (architecture plan,      A_DOUT pin within 50
      exceed the pin's 0.064 pF.            section 7). Read data is           um of its register
                                            registered beside the macro (8).   after placement),
                                                                               sign-off capacitance
                                                                               check on A_DOUT nets
DR-8  Scan flops and about 1,900     high   0.60 mm2 of cells, a core of about trial synthesis with
      hold cells do not fit the 0.42        2.6 mm2, and at most 60% density   scan (area by unit),
      mm2 cell estimate, and a              per region before the clock tree   global placement
      lane's registers fill 78% of          (architecture plan, sections 7 and (density per region),
      its stripe.                           9). The outline is set at RTL      global route
                                            freeze from the measured area.     (overflow)
DR-9  A 3:2 core inside a 20 um      medium The die is 3:2 and the core is     CI floorplan check
      margin gives a die ratio of           derived inside it (architecture    (die ratio, starting
      1.486.                                plan, section 7).                  utilization)
DR-10 Mean, window compare and fit   medium All time arithmetic is modulo 2^18 wrap
      go wrong across the 18-bit            with signed differences, and the
      time wrap.                            fit adds t_seed after the division
                                            (3.2, 3.3, 6.2, 6.4).
DR-11 Candidates past a grid edge    medium Candidates outside the grid are    edges
      read real pixels on the far           masked, and a cluster holds the
      side, and the cap admits 17           seed and at most 15 more pixels
      pixels.                               (2, 6.2).
R2-1  A track whose first pixel is   high   A second seed pass takes any       edges
      weak, or out of time with the         seedable unused pixel and grows
      next, is never seeded and is          one cluster at a time (6.1).
      lost without a count.
R2-2  A one-lane track that arrives  high   The boundary is a time, and during swap
      across a swap is split by             the grace period a hit older than
      arrival order between the             it goes to the old bank (5.2,
      banks and gives two clusters.         5.3, settled by OP-2 and OP-3).
R2-3  An end just after a swap       high   The bank checks include hits in L2 swap
      misses its partner still in           to L5, and clustering starts after
      the lane pipeline, and a late         the grace period once no lane
      grace hit writes a bank that          holds a hit for the old bank (5.3,
      clustering is reading.                9.2, settled by OP-1).
R2-4  Growth accepts one-ended       high   G4 also requires the complete bit, edges
      pixels and stale words left           and a bank's bitmaps are cleared
      from earlier windows.                 when it becomes the write bank
                                            (4.3, 6.2).
R2-5  A core reset during an SRAM    medium Registers on SRAM pins take a      calibration
      write can change the macro's          reset that is synchronous at both
      inputs inside its hold time,          edges, and software must reload
      and a commit then runs on             both SRAMs before the commit
      corrupted or half-copied              (7.2).
      words.
R2-6  A second commit while one lane high   A commit is held until every copy  calibration
      is still copying activates a          has ended and then takes the next
      half-copied set in that lane.         window boundary (5.4).
===== ============================== ====== ================================== ======================

The floorplan fixes of DR-7 to DR-9 are derived in *Cluster timer: physical
design*, sections 1 and 2.

3. Results
==========

The bench runs were made on the RTL of the commit that adds the bench, with
``NUM_ENGINES`` = 1, and all twelve pass. The races and workload runs also
pass on the bench's three-engine build. The physical runs are those of the
run table. The result of each row is given in the following table.

====== ====================================================================
ID     Result
====== ====================================================================
DR-1   races passes: one 6-pixel track gives one cluster, converging and
       merging tracks give no pixel in two clusters, and the dispatcher's
       assertion that no used bit is set twice holds. On the three-engine
       build races and workload pass with several engines growing at once,
       and the last pass-1 seed of a bank goes to an idle engine (case
       ``idle_engine_handoff``). Whether two engines met at one pixel in
       the same cycle in those runs was not measured
DR-2   workload passes with 2,000 hits per 1,000 cycles, one accept every two
       cycles on each lane. swap passes with ``clu_ready`` low over several
       windows and with a window shorter than clustering
DR-3   swap passes: ends 2, 4 and G cycles apart give one complete pixel,
       and ends G + 2 apart step LOST_COUNT once per pair
DR-4   calibration passes: a full load over four windows, a single-channel
       update and a commit during the copy
DR-5   resets passes: ``hresetn`` alone at ten points of the handshake and
       ``rst_core_n`` alone at eight, each followed by an access in the first
       cycle after the reset. The first run found a write lost after
       ``hresetn`` (the slave was held in reset two cycles longer than the
       port), and the fabric domain now takes ``hresetn`` directly
DR-6   mbist passes on the RTL: entry during traffic, done without fail on
       all 16 macros, exit and an abort by ``wrstn``. An entry while a bank
       of waiting seeds is clustered, held past WINDOW_LIMIT, steps
       DROP_COUNT by 1 for 32 seeds without a record. The project's BIST
       check on the placed netlist passes with the abort too. The random
       runs give 4% of the delay words a zero weight, and every record with
       ``zero_wt`` matches the model and ZERO_WEIGHT_COUNT
DR-7   the floorplan check finds 16 open rows in every bank channel of 83.06
       um. Three of the 1,536 ``A_DOUT`` pins had their register more than
       50 um away in run P4
DR-8   synthesis gives 34,009 cells without buffers and ties at one engine
       (run S1). Every stripe stays under 60% density after placement
DR-9   the floorplan check reads a die ratio of 1.4999 and a starting
       utilization of 54.12% (run P4)
DR-10  wrap passes: pairs, an offset and a 4-pixel cluster across the wrap
DR-11  edges passes: tracks to each grid edge in both directions and a track
       longer than the cap
R2-1   edges passes: a weak first pixel and a first pixel out of the time
       window both leave the rest of the track as one cluster
R2-2   swap failed first: a one-lane track whose first pixel arrived in the
       cycle before a swap gave a 1-pixel and a 15-pixel cluster. The
       boundary now comes from the time stamps in L1, a cycle after the
       swap, and the run passes
R2-3   swap passes with a hit in every lane stage at a boundary
R2-4   edges passes: one-ended and stale pixels are never accepted
R2-5   calibration passes with a core reset, reload, commit and a hit
       waiting. The macro's hold window cannot be shown in a zero-delay
       simulation, so the synchronous reset of the SRAM-pin registers rests
       on the RTL as written and on sign-off timing
R2-6   calibration passes with a second commit during the copy
====== ====================================================================

4. Points settled after the review
==================================

Working the cases through the specification left eight points open. Each is
given with how the specification now settles it in the following table.

===== ==========================================================================
ID    Point and settlement
===== ==========================================================================
OP-1  Rule 2 applied after the grace period, so a late end wrote a bank under
      clustering. Rule 2 now holds only during the grace period (5.3)
OP-2  Rule 3 needed the calibrated time in L1. A hit left to rule 3 is a first
      end and needs no bank word, so its time stamp is compared in L2 and the
      bank applied in L3 (5.3)
OP-3  T_b from the newest time split a one-lane track, and GRACE was shorter
      than such a track. T_b now lies 16 time windows after the latest time
      stamp, taken a cycle after the swap, and GRACE resets to 64 (5.2, 5.3)
OP-4  A grace hit of the old window took the new calibration set. The set is
      chosen per hit at its transfer, so every hit uses one whole set, and a
      pixel's two ends can use different sets at a commit (5.4)
OP-5  The swap at the limit could wait on ``clu_ready``. Only growth holds the
      swap, and fits and records do not (5.1, 6.5)
OP-6  The used bitmap had no clear. It is cleared when clustering starts on a
      bank (6.1)
OP-7  The reload before a commit after a core reset is a rule for software,
      which the block cannot check. It stands in the reset table (7.2) and
      remains a residual risk
OP-8  A commit with RUN clear could meet a running copy. It now also waits for
      every copy to end (5.4)
===== ==========================================================================

The runs leave out the following cases:

* DR-1 with two engines, and a measured race of two engines at one pixel
  with three.
* R2-5 at the macro pins, since a zero-delay simulation cannot show a hold
  violation.

5. Clock tree of release 1.1
============================

Release 1.1 reworked the clock tree, the reset distribution and the repairs
(run record "Release 1.1: clock network, resets and repair"). The changes
were worked through in the same way, with the cases in the following table.
Unlike the plan's review, they were not read by anyone outside the work,
and the cases come from the changes themselves and from the runs that built
them.

===== ============================== ====== ================================== ======================
ID    Failing case                   Sev.   Fix                                Covered by
===== ============================== ====== ================================== ======================
G-1   With every group gate on the   high   The nested gates stay: each unit   ``make check-idle-
      root clock (one gate level),          gate stops its group gates and     power`` (11.1% in the
      the group gates and the tree          the tree below it                  trial of the nested
      up to them run while the                                                 gates)
      block idles: 15.5% idle power
      against the limit of 15%
      (run R12).
G-2   With the registers and the     high   The tree builder reaches the       run record 016,
      SRAMs balanced, the SRAM data         SRAM clock pins 0.45 ns (slow)     sign-off slack
      inputs miss hold by up to             and 0.25 ns (fast) earlier than
      0.34 ns at the fast corner            the registers
      (717 ends on ``A_DIN``), and
      hold repair puts 1,553 delay
      cells there.
G-3   A trunk wire that steps down   medium Via3 and Via4 are closed 1.7 um    ``make check-clocks``
      just beyond an SRAM's Metal4          round every SRAM, so that trunk
      band narrows at its via               wires step down clear of the
      (two 0.22 um stubs, run R11).         macro's Metal4 band
===== ============================== ====== ================================== ======================

6. Metal change of release 1.3
==============================

The plan for release 1.3, a metal-only change on the base layers of release
1.2 (saturating event counters, the core reset and revision 0x02), was read
against the released RTL, flow, spare cell layout, sign-off configuration
and run record before the change was made. The findings are listed in the
following table, and run record "Release 1.3: metal change on the base
layers of release 1.2" gives the figures.

===== ============================== ====== ================================== ======================
ID    Failing case                   Sev.   Fix                                Covered by
===== ============================== ====== ================================== ======================
ECO-1 The counter patch needs about  high   The patch was mapped onto the      ``eco/saturation.txt``,
      48 gates, with one NAND3,             spares first and timed at global   run record 018.
      one NOR3 and one mux2 in a            route. It took 54 gates in 9       Saturation moves to
      group, and only one group lies        groups, read between -0.05 and     the next base-layer
      within 200 um of the counters.        -1.6 ns of setup slack against     revision
                                            +0.30 ns, and left 180,869 row
                                            points beyond 200 um of a
                                            complete group. Release 1.3
                                            carries the reset fix and the
                                            revision alone
ECO-2 65,535 events cannot be        high   Moves with the saturation. The     none in 1.3
      reached at the ports within           counters wrap as in 1.2
      the bench
ECO-3 A configuration that changes   high   The tree's RTL, design list,       ``make base``,
      only files.synth proves the           specification, model and bench     sign-off ``frozen``,
      patch against the old RTL             are those of 1.3. The base is      ``equiv`` and ``rtl``
                                            built from release 1.2's commit
                                            and checked against the sums of
                                            run record 017
ECO-4 The revision check, its bad    high   0x54430201 expected. The bad case  ``make check-revision``,
      case and the spare checks             moves bit 1 off its high tie. The  ``check-revision-bad``,
      fail on a correct 1.3                 final stage and the spare check    ``check-spares``,
                                            take the patch's list of used      ``check-spares-used-
                                            spares                             bad``
ECO-5 A ``rst_core_n`` pulse that    high   The synchronously asserted         bench run ``resets``,
      spans no rising ``clk_core``          synchronizer samples the core      sign-off ``equiv`` and
      edge never reaches the                reset tree (a wire move), and the  ``rtl``
      synchronous reset: SRAM               specification states the
      enables, ``ahb_delay_enable``,        shortest pulse of each reset port
      the collars and the BIST              (7.2)
      controller stay set
===== ============================== ====== ================================== ======================
