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
named by their test. None of the tests or runs in the table has been made
yet, and their results will be recorded against each row.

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
DR-5  A reset of one side alone puts high   Four-phase request and             resets
      the bridge handshake out of           acknowledge. A core reset ends a
      step, so a write is replayed          pending transfer with ERROR, and a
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
      banks and gives two clusters.         5.3). Partly open (OP-2, OP-3).
R2-3  An end just after a swap       high   The bank checks include hits in L2 swap
      misses its partner still in           to L5, and clustering starts after
      the lane pipeline, and a late         the grace period once no lane
      grace hit writes a bank that          holds a hit for the old bank (5.3,
      clustering is reading.                9.2). Open (OP-1).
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

The floorplan fixes of DR-7 to DR-9 are stated in the architecture plan and
are not yet part of the specification.

The runs named above leave out the following cases:

* DR-1 at values of NUM_ENGINES other than the one the bench is built with.
* DR-5 with ``rst_core_n`` alone in each handshake phase. The resets run
  places ``hresetn`` in each phase and ``rst_core_n`` in mid-traffic only.
* DR-6 with a zero weight sum, which no run names.
* R2-5 with a reset close to a clock edge during an SRAM write. A
  zero-delay simulation cannot show a hold violation at the macro.

3. Open points
==============

Working the cases through the specification left the points in the following
table unsettled. Each is given with its failing case.

===== ========== ============================================================================
ID    Rows       Failing case
===== ========== ============================================================================
OP-1  DR-3, R2-3 Rule 2 of the bank choice is not limited to the grace period, so it takes
                 precedence over rule 4 in every cycle. With ends G + 2 cycles apart across a
                 swap, the second end finds its partner alone in the old bank and writes that
                 bank after clustering has started on it. The write meets an engine read on
                 the single-port bank, and LOST_COUNT never steps.
OP-2  R2-2       Rule 3 compares the calibrated time with T_b in L1, but the offset is added
                 in L3 and the bank read address leaves in L2. The bank choice cannot be made
                 in L1 as stated.
OP-3  R2-2       T_b is one more than the newest time accepted. With lanes 0, 2 and 3 idle,
                 the row-5 track arrives in time order in lane 1 and the swap falls after its
                 sixteenth hit. The later hits are newer than T_b, take the new bank by rule
                 3, and the track again gives two clusters. GRACE also resets to 16 cycles,
                 while the 32 hits of a one-lane track arrive over at least 64 cycles.
OP-4  DR-4       A hit accepted in the grace period for the old window is calibrated with the
                 new set. If COMMIT changes the offset of channel 47, and pixel (5,7) has end
                 0 accepted two cycles before the swap and end 1 two cycles after, the pixel
                 mixes two tables. The DR-4 check that each window used one complete table
                 can hold only per hit.
OP-5  DR-2       At WINDOW_LIMIT the swap waits for the engines' fits (5.1), a fit waits
                 until the engine's previous record is taken (6.6), and fits are said not to
                 hold the swap (6.5). With clu_ready held low and the FIFO full, the swap at
                 the limit waits on the receiver.
OP-6  DR-1, R2-4 The specification does not say when the used bitmap is cleared. If it is
                 kept across windows, a pixel used in one window is never seeded or accepted
                 in a later one.
OP-7  R2-5, DR-6 The reload before a commit is a rule for software that the block cannot
                 check. After a core reset during a copy, a commit without the reload makes a
                 half-copied set active.
OP-8  R2-6       A commit takes effect at once while CTRL.RUN is clear, and the specification
                 does not say whether that waits for a running copy. With RUN clear, a second
                 commit during the first copy activates a half-copied set on a literal
                 reading.
===== ========== ============================================================================
