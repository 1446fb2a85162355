===========================
Gentian-EC Design Review
===========================

The plan of Gentian-EC was reviewed before any design work by engineers who had
no part in it and were given only the requirements and the plan. They worked
concrete cases through it step by step, recomputed its budgets, and reported
only faults that they could show with a failing case. The plan was then revised,
and the specifications are written from the revised plan. Cases R12 to R15 are
further faults of the same revision, with their fixes carried into the
Gentian-EC Interface Specification. A change to a fixed name, latency, memory or
outline gets the same review.


1. Findings
===========

A finding is serious when it gives wrong data, a hang or a missed target, and
moderate when it costs performance or shows only around a reset. A test named
test=NAME is a run of the top-level testbench. The status of a finding is
entered from the run that covers it. The findings are listed below.

====  ====================================  ========  ====================================  ========================  ===========
Case  Failing case                          Severity  Fix, or reason for none               Covered by                Status
====  ====================================  ========  ====================================  ========================  ===========
R1    Three macro columns leave two gaps    serious   Two macro columns flush with the      trial global route,       not yet run
      of 158 um with about 659 tracks                 west and east edges, one 64-bit half  overflow and track use
      each. The west gap must carry about             of every bank each. Every channel     per channel
      790 wires, about 170% of a routable             opens into a centre column of about
      70%.                                            1,100 um and carries about 220 wires
                                                      against about 470 tracks.
R2    Macro power was taken as the solve's  serious   Peak estimate 172 mW. First cut of    power from the            not yet run
      average over a tile (75 mW). In the             16 um TopMetal1 straps at 100 um and  test=decode_workload
      peak window every macro is busy,                52 um of Metal5 per rail in the       activity, IR drop and
      about 112 mW of macros and 172 mW in            north band, checked against the       current density at 1.25
      all, and the first-cut grid exceeds             Metal5 maximum density.               times that power
      its TopMetal1 and Metal5 budgets.
R3    A zero-erasure decode of a valid      serious   A tile is consistent when the row     test=check                not yet run
      tile is reported as bad, because                syndromes are zero and word k equals
      every diagonal word equals its                  word 16 in each diagonal family.
      adjuster and is not zero.
R4    Column counters of 8 bits wrap.       serious   Counters of 9 bits, complete at 256.  test=ordering (one        not yet run
      After 256 beats a present column                A 257th beat is a protocol error.     column sent entirely
      reads as absent, so a three-erasure                                                   last),
      tile shows 20 absent columns, and a                                                   test=protocol_errors
      257th beat passes as row 0 beat 0.
R5    Columns sent round-robin as           serious   One same-address flag per family,     test=ordering             not yet run
      d[5][16], P[5], Q[5]. At beat 3 the             raised only when both beats add to    (round-robin order with
      diagonal address of P equals that of            that family, comparing address and    P, Q and R)
      Q, so a hit is raised for Q although            set.
      P wrote no diagonal word, and Q is
      added to a stale word.
R6    A ring reset 12 ns after a            serious   The held data registers of both       test=reset_handshake      not yet run
      configuration request was raised                crossings have no reset. A reset
      resets the held data while the core             drops only request and acknowledge,
      synchronizes the request, so the                and the destination loads only on a
      core loads the default word or a mix            completed request.
      of bits. A core reset during a
      status transfer can make a failed
      BIST read as passed.
R7    A core reset alone either changes     moderate  The core's copy resets with the core  test=core_reset           not yet run
      the core's configuration without a              and the ring side resends every
      handshake, leaving the register file            configuration word. in_ready rises
      with the old word, or leaves it                 only when the resend and the bank
      unknown after power-up.                         clear are done.
R8    The ring has no ready, and the node   moderate  The end of ring reset is defined as   test=ring_reset           not yet run
      stays in reset for two edges of its             the synchronizer's release, three
      synchronizer after ring_rst_n rises,            ring_clk edges after the pin rises,
      so a flit in the first cycle is                 and the sender is given that
      lost, including flits for nodes                 hold-off.
      further on.
R9    With out_ready only entering a        moderate  out_ready drives the output           test=backpressure,        not yet run
      register, the output register can               register's load enable and the        return rate in
      offer one beat every two cycles, so             buffer's read pointer directly,       test=encode_sustained
      768 returned beats take 1,536                   within its 4.78 ns input budget.      and test=decode_workload
      cycles.
R10   For erasures (0, 1, 11) or (11, 14,   moderate  The reference model chooses the       model cycle count over    not yet run
      16) each recurrence step needs 7 to             method and counts reads per bank      all triples,
      8 reads of the row bank per beat, so            over all 680 data triples. An         solve_cycles of
      the middle column takes 1,800 to                intermediate is split over both       test=decode_workload
      2,050 cycles, not 520. The faster               diagonal families' spare words. The
      form needs 272 words, more than one             budget is restated at about 5,000
      bank's 240 spare words.                         cycles, under 8,704.
R11   The output buffer depth is chosen to  moderate  No change. The depth is settled by    sustained runs at the     not yet run
      bring the cell count near 31,000,               trial synthesis within 4 to 12, and   chosen depth compared
      which reads as logic added to reach             every depth in that range absorbs     with depth 4,
      a size.                                         the hub's back-pressure before the    test=backpressure
                                                      solver stalls.
R12   BIST_START arrives while a tile       serious   BIST starts only when no tile is in   test=mbist (start         not yet run
      accumulates. The March elements                 the block. in_ready is low from the   ignored during a tile,
      overwrite the tile's syndromes, and             start until both sets have been       in_ready low, next
      beats accepted during the run add               cleared after the run.                encode correct)
      into the backgrounds, so the tile is
      wrong and the banks hold beat data
      when the next tile starts.
R13   The resend after a core reset is      serious   configuration_needed is a level in    test=reset_handshake      not yet run
      triggered by an event on the ring               the core, cleared only when the last  (ring reset during the
      side. A ring reset before the core              word is received. The ring side       resend)
      has taken the word loses that event,            resends whenever it sees the level
      so the core never receives its                  high, also after its own reset.
      configuration and in_ready stays
      low.
R14   A reset pin falls just before a       moderate  Reset assertion is synchronized in    test=core_reset,          not yet run
      core_clk edge at which a beat is                functional mode. An early output      test=ring_reset (reset
      transferred. in_ready or out_valid              clears in_ready, out_valid and        in mid-traffic)
      falls asynchronously inside the                 ring_out_valid through their D
      hub's setup window, so the hub and              inputs, and the logic reset follows
      the block can disagree about whether            one cycle later.
      the beat was taken.
R15   Two zero-erasure tiles follow each    moderate  The CHECK word holds the tile         test=check (tiles back    not yet run
      other, the first inconsistent. A                number, a completion count, the       to back)
      single result bit is overwritten by             latest and a sticky result.
      the second check before the host                CHECK_FIRST_BAD holds the first
      reads it, and a read cannot tell                inconsistent tile until
      which tile a result belongs to.                 CLEAR_ERRORS.
====  ====================================  ========  ====================================  ========================  ===========


2. Found sound
==============

The review worked the following through the plan and found no fault:

* the code definition and the recoverability of all 1,140 patterns of three
  erased columns
* the syndrome addressing (256 and 272 words, 240 spare words per diagonal bank)
* the beat pipeline (write at edge 6, reads on odd and writes on even edges, one
  level of forwarding)
* the separation of the two bank sets
* the storage of the peeled columns (r in the row bank, t in the freed
  anti-diagonal bank, s in the solver store)
* the SRAM read slack of about 1.2 ns with the 0.5 ns macro clock offset
* the stream, ring and crossing budgets
* the pin counts against the edges
* BIST in two groups, below the functional peak
* the area and utilization arithmetic.
