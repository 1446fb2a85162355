===========================
Gentian-EC Design Review
===========================

The plan of Gentian-EC was reviewed before design work, against the
requirements and the plan alone. Concrete cases were worked through it step by
step, its budgets were recomputed, and a fault was reported only when a failing
case could show it. The plan was then revised, and the specifications are
written from the revised plan. Cases R12 to R15 are further faults of the same
revision, with their fixes carried into the Gentian-EC Interface Specification.
Case R16 is a weakness of the design as built, which is listed and not changed.
A change to a fixed name, latency, memory or outline gets the same review.


1. Findings
===========

A finding is serious when it gives wrong data, a hang or a missed target,
moderate when it costs performance or shows only around a reset, and minor when
it affects only what a host can observe. A test named test=NAME is a run of the
top-level testbench. The status of a finding is entered from the run that
covers it, and pass means that every run named for it passes. All 12 bench runs
pass in the sign-off bench at commit 5304808 and later. The findings are listed
below.

====  ====================================  ========  ====================================  ========================  ==============================
Case  Failing case                          Severity  Fix, or reason for none               Covered by                Status
====  ====================================  ========  ====================================  ========================  ==============================
R1    Three macro columns leave two gaps    serious   Two macro columns flush with the      global route, overflow    pass. Run r13: 0 tracks of
      of 158 um with about 659 tracks                 west and east edges, one 64-bit half  and track use per         overflow after repair, and
      each. The west gap must carry about             of every bank each. Every channel     channel, then the         the detailed route ends
      790 wires, about 170% of a routable             opens into a centre column of about   detailed route            with 0 violations; routing,
      70%.                                            1,100 um and carries about 220 wires                            drc and lvs pass (section
                                                      against about 470 tracks.                                       2.3).
R2    Macro power was taken as the solve's  serious   Peak estimate 172 mW. First cut of    power from the            run r09: 110.6 mW from the
      average over a tile (75 mW). In the             16 um TopMetal1 straps at 100 um and  test=decode_workload      workload, drop 8.67 mV (VDD)
      peak window every macro is busy,                52 um of Metal5 per rail in the       activity, IR drop and     and 8.75 mV (VSS), 10.9 mV at
      about 112 mW of macros and 172 mW in            north band, checked against the       current density at 1.25   1.25 times, under 24 mV.
      all, and the first-cut grid exceeds             Metal5 maximum density.               times that power          Current density: section 2.
      its TopMetal1 and Metal5 budgets.
R3    A zero-erasure decode of a valid      serious   A tile is consistent when the row     test=check                pass
      tile is reported as bad, because                syndromes are zero and word k equals
      every diagonal word equals its                  word 16 in each diagonal family.
      adjuster and is not zero.
R4    Column counters of 8 bits wrap.       serious   Counters of 9 bits, complete at 256.  test=ordering (one        pass
      After 256 beats a present column                A 257th beat is a protocol error.     column sent entirely
      reads as absent, so a three-erasure                                                   last),
      tile shows 20 absent columns, and a                                                   test=protocol_errors
      257th beat passes as row 0 beat 0.
R5    Columns sent round-robin as           serious   One same-address flag per family,     test=ordering             pass
      d[5][16], P[5], Q[5]. At beat 3 the             raised only when both beats add to    (round-robin order with
      diagonal address of P equals that of            that family, comparing address and    P, Q and R)
      Q, so a hit is raised for Q although            set.
      P wrote no diagonal word, and Q is
      added to a stale word.
R6    A ring reset 12 ns after a            serious   The held data registers of both       test=reset_handshake      pass
      configuration request was raised                crossings have no reset. A reset
      resets the held data while the core             drops only request and acknowledge,
      synchronizes the request, so the                and the destination loads only on a
      core loads the default word or a mix            completed request.
      of bits. A core reset during a
      status transfer can make a failed
      BIST read as passed.
R7    A core reset alone either changes     moderate  The core's copy resets with the core  test=core_reset           pass
      the core's configuration without a              and the ring side resends every
      handshake, leaving the register file            configuration word. in_ready rises
      with the old word, or leaves it                 only when the resend and the bank
      unknown after power-up.                         clear are done.
R8    The ring has no ready, and the node   moderate  The end of ring reset is defined as   test=ring_reset           pass
      stays in reset for two edges of its             the synchronizer's release, three
      synchronizer after ring_rst_n rises,            ring_clk edges after the pin rises,
      so a flit in the first cycle is                 and the sender is given that
      lost, including flits for nodes                 hold-off.
      further on.
R9    With out_ready only entering a        moderate  out_ready drives the output           test=backpressure,        pass
      register, the output register can               register's load enable and the        return rate in
      offer one beat every two cycles, so             buffer's read pointer directly,       test=encode_sustained
      768 returned beats take 1,536                   within its 4.78 ns input budget.      and test=decode_workload
      cycles.
R10   For erasures (0, 1, 11) or (11, 14,   moderate  The reference model chooses the       model cycle count over    pass. The worst case over all
      16) each recurrence step needs 7 to             method and counts reads per bank      all triples, solver unit  680 triples frees its set
      8 reads of the row bank per beat, so            over all 680 data triples. The        bench, solve_cycles of    2,570 cycles after tile_end in
      the middle column takes 1,800 to                method built is beat-major and keeps  test=decode_workload      the model and in the RTL unit
      2,050 cycles, not 520. The faster               the prefix sums of one beat in 16                               bench, and solve_cycles is
      form needs 272 words, more than one             spare words of both diagonal banks.                             2,306 in test=decode_workload.
      bank's 240 spare words.                         The budget is restated at about
                                                      5,000 cycles, under 8,704.
R11   The output buffer depth is chosen to  moderate  The depth is set within 4 to 12 by    sustained runs at the     miss, listed. tile_cycles is
      bring the cell count near 31,000,               the return rate, not by the cell      chosen depth compared     8,704 at every depth, but
      which reads as logic added to reach             count. Depth 8 is the smallest that   with depth 4,             solve_cycles is 3,070 at depth
      a size.                                         returns one beat per cycle, and       test=backpressure         4, 2,560 at 6 and 2,306 at 8
                                                      every depth absorbs the hub's                                   and 12. test=backpressure
                                                      back-pressure before the solver                                 passes at depth 8.
                                                      stalls.
R12   BIST_START arrives while a tile       serious   BIST starts only when no tile is in   test=mbist (start         pass
      accumulates. The March elements                 the block, and a start that meets a   dropped during a tile,
      overwrite the tile's syndromes, and             tile is dropped at once. in_ready is  in_ready low during a
      beats accepted during the run add               low from a taken start until both     run, next encode
      into the backgrounds, so the tile is            sets have been cleared after the      correct)
      wrong and the banks hold beat data              run.
      when the next tile starts.
R13   The resend after a core reset is      serious   configuration_needed is a level in    test=reset_handshake      pass
      triggered by an event on the ring               the core, cleared only when the last  (ring reset during the
      side. A ring reset before the core              word is received. The ring side       resend)
      has taken the word loses that event,            resends whenever it sees the level
      so the core never receives its                  high, also after its own reset.
      configuration and in_ready stays
      low.
R14   A reset pin falls just before a       moderate  Reset assertion is synchronized in    test=core_reset,          pass
      core_clk edge at which a beat is                functional mode. An early output      test=ring_reset (reset
      transferred. in_ready or out_valid              clears in_ready, out_valid and        in mid-traffic)
      falls asynchronously inside the                 ring_out_valid through their D
      hub's setup window, so the hub and              inputs, and the logic reset follows
      the block can disagree about whether            one cycle later.
      the beat was taken.
R15   Two zero-erasure tiles follow each    moderate  The CHECK word holds the tile         test=check (tiles back    pass
      other, the first inconsistent. A                number, a completion count, the       to back)
      single result bit is overwritten by             latest and a sticky result.
      the second check before the host                CHECK_FIRST_BAD holds the first
      reads it, and a read cannot tell                inconsistent tile until
      which tile a result belongs to.                 CLEAR_ERRORS.
R16   The MISR of a fault-free macro ends   minor     No change. BIST_DONE shows that a     test=mbist                listed, not changed
      at 0x0000, because all-zero and                 run has completed, and the
      all-one words fold to zero. That is             Gentian-EC Interface Specification,
      also the reset value, so a                      section 6, states that a signature
      signature read cannot show that BIST            read cannot.
      ran.
====  ====================================  ========  ====================================  ========================  ==============================


2. Routing and supply runs
==========================

Run r09 (commit a7f7a6c) took the design through a detailed route to GDS and a
whole sign-off run. The global route after the clock tree and its repair left
58 gcell tracks of overflow at the row channels' mouths, and the detailed route
was stopped after four passes with 1,549 violations there, so case R1 stays open
until a clean detailed route. The power of the sustained three-erasure decode
window is 110.6 mW, below the estimate of 172 mW, and the static drop at that
power is 8.67 mV on VDD and 8.75 mV on VSS, fed only from the ten tap pins.
Scaled to 1.25 times that power, the drop is 10.8 and 10.9 mV, within the
24 mV of case R2. Strap and via current against 70% of the LEF's limits is
checked by scripts/grid_current on the same run.

2.1 Trial global route
----------------------

The bit-slice channels in the trial global route of the placed design are listed
below. Each channel lies between the set A and set B macros of one bank half,
the low halves in the west column and the high halves in the east column. Use is
the number of nets in the channel on a layer over its tracks, and the map figures
are the mean and maximum of the congestion map over the channel.

======================  ==============  ===========  ===========  ===========  ========  ========
Channel                 Metal3 nets of  Metal3 use   Metal5 use   Metal1 use   Mean map  Max map
                        tracks
======================  ==============  ===========  ===========  ===========  ========  ========
Diagonal, low           195 of 246      79%          58%          31%          73%       100%
Diagonal, high          187 of 246      76%          64%          20%          75%       100%
Anti-diagonal, low      210 of 246      85%          61%          31%          71%       98%
Anti-diagonal, high     199 of 246      81%          65%          25%          72%       98%
Row, low                221 of 248      89%          88%          27%          81%       106%
Row, high               223 of 248      90%          85%          23%          81%       106%
======================  ==============  ===========  ===========  ===========  ========  ========

Every channel carries its nets within its tracks, and the mean of the map stays
at 71 to 81%. Metal3 use is above the routable 70% of case R1 in every channel,
and the maximum of the map reaches 100% in the diagonal channels and 106% in the
row channels, so the row channels overflow locally. Counted per layer, Metal3
and Metal5 carry 337 to 440 nets in each channel, against the estimate of about
220 wires. The trial route therefore does not yet show that the channels route,
and detailed routing, which is not yet run, decides it. The trial route of run
r05 (commit 83ab9f3) ended with a total overflow of 267 gcell edges, 170 of
them on Metal5, at the channel mouths and along the row channels, so case R1
stays open until a global route without overflow.


2.2 Bit-slice fences
--------------------

Run r11 (commit a2cfb42) holds the channels' logic and the south corners' logic
in exclusive regions during global placement (Gentian-EC Design Specification,
section 9.3), which the channel report of run r09 called for: a third of the
row pairs' bit-slice registers had been placed outside their channels, and
solver logic inside them. With the fences, every mouth carries 283 to 347 nets
(scripts/channel_nets.tcl on the short route of run r11), against 437 to 467 at
the row mouths of run r09, and the A_DOUT load falls to at most 30.4 fF. The
global route still ends with 222 tracks of overflow, 161 of them in the gcell
column just inside each macro column's inner edge, full across every row and
anti-diagonal channel's height. Removing the via stacks of the TopMetal1 strap
that runs there did not relieve it, so the mouths' traffic against their
tracks limits the route, and case R1 stays open.

Run r12 passes each channel's BIST results out as one 16-bit word (Gentian-EC
Design Specification, section 8.2), which takes about 22 nets off each mouth,
and keeps 60% of Metal3 for the global route. A short route after the clock
tree then clears on one placement, but on another it misses by 59 tracks after
30 iterations, and the repair at global route raises the overflow to 168
tracks, again in the gcell columns just inside the mouths. The mouths carry
their traffic within about a track a gcell, with no margin for repair, so case
R1 stays open.

Channels of 143.64 um in place of 120.96 um were reviewed as a floorplan change
against the requirements and the changed specification, and tried on a global
route (run r11). The route was worse (287 tracks), so the change was not made.
The review's cases that hold for the present floorplan are listed below.

====  ====================================  ========  ====================================  ========================  ==============================
Case  Failing case                          Severity  Fix, or reason for none               Covered by                Status
====  ====================================  ========  ====================================  ========================  ==============================
R17   Section 9.3 named the ring unit as a  moderate  The corner holds only the ring and    placed database of run    fixed in the specification,
      member of the west corner's region              test pins' registers, and the rest    r11                       and in the flow from commit
      in one paragraph and placed it in               of u_ring is kept out.                                          a2cfb42
      the centre column in another. The
      whole unit would fill 71% of the
      corner.
R18   The region rules pull each u_fanout   minor     The specification now states where    placed database of run    open: stated, not checked
      stage-2 register whose loads lie in             both end up. A list of member         r11
      one channel into that channel, and              instance paths held by the target
      keep the output buffer entries of               check would fix the arrangement.
      the corners' stream bits out of the
      corners, which section 9.3 did not
      say.
====  ====================================  ========  ====================================  ========================  ==============================

The fences do not change the floorplan of the plan. Signals are now routed on
Metal2 to TopMetal1, inside the specification's Metal1 to TopMetal1.


2.3 Rail stacks at the mouths
-----------------------------

Run r13 read the overflow of run r12 by gcell. All but 10 of its 168 tracks lay
at the two mouths, where a TopMetal1 strap of each net stands within 41 um of
the macro column's inner edge. The core grid joins every rail of the strap's
net to it by a stack of vias whose pads take one Metal3 and two Metal5 tracks
of each gcell row, about a tenth of the mouth. Taking out those stacks inside
the channels within 60 um of each mouth (885 vias) cleared the first global
route; holding back 30% of Metal3 and 5% of Metal5 in place of 40% and 15%
cleared it after repair as well; the flow takes both (Gentian-EC Design
Specification, sections 9.2, 9.4 and 10.1). The rails in the cleared zones are
fed from the next strap of their net, 106.8 um further on. This changes the
grid of the plan but no strap, tap or pin, and the drop and strap current are
judged again on the routed database. The finding of run r11 that the stacks
did not matter held for its traffic, which was about 20 BIST wires a mouth
higher.

====  ====================================  ========  ====================================  ========================  ==============================
Case  Failing case                          Severity  Fix, or reason for none               Covered by                Status
====  ====================================  ========  ====================================  ========================  ==============================
R19   The rails inside a cleared zone have  minor     Each rail keeps its stacks to the     ir and grid_current on    pass. Run r13: ir passes
      no stack to the strap over them, so             straps one pitch further on, and      the routed database;      (0.76% and 0.82%), and
      the bit-slice logic at the mouths is            the zone's cells draw some tens of    check_power_grid at the   grid_current gives 11.44
      fed over 106.8 um more of Metal1.               microamperes a rail, under a          grid stage                and 12.24 mV at 1.25 times
                                                      millivolt of added drop.
====  ====================================  ========  ====================================  ========================  ==============================


3. Clock gates of release 1.2
=============================

The clock gates of release 1.2 (Gentian-EC Design Specification, section
6.1.2) change the clocking of the design, so the changed specification was
reviewed against the requirements and the specification alone, as the plan
was. Its cases are listed below.

====  ====================================  ========  ====================================  ========================  ==============================
Case  Failing case                          Severity  Fix, or reason for none               Covered by                Status
====  ====================================  ========  ====================================  ========================  ==============================
R20   A gate fed from a tree net near its   serious   Each gate is fed by a buffer of its   gate_timing at both       open: run r23 enables pass
      group clocks its registers one gated            own from the register tree net whose  corners; clock_report     (setup +0.732 ns at slow, hold
      subtree later, 1.1 to 1.3 ns on                 arrival lines its leaves up with the  with gated and free       +0.375 ns at fast), but
      placement estimates, about 1.2 ns of            free ones (commits 7c26622 and        leaves apart              core_clk skew is 0.546 ns at
      skew. A gate fed early enough to                12a265f); the lead is what the                                  slow against 0.4 ns; the ECO
      line its leaves up with the rest is             gate's own subtree needs, 0.6 to 1.3                            feed resize is not yet in a
      clocked about 1.3 ns ahead of the               ns, and the enables are timed                                   full run
      register that launches its enable,              against it. One feed, routed over
      which the enable loses from its                 1,495 um for 647 um, arrived 0.48
      setup check, and a late enable can              ns late in run r23, so each ECO
      clip the gated clock.                           round gives a gate whose leaves
                                                      come after every free leaf a larger
                                                      feed buffer.
R21   With the gates' test enable on        moderate  Open. The gates follow the block's    netlist capture           open
      test_mode, every gate is open in                test plan, in which test_mode opens   simulation with
      scan capture as well as in shift, so            them for shift. A test enable on      test_mode 1 and scan_en
      a gate enable stuck at 0 passes                 scan_en would let capture test the    0
      every scan pattern. Output buffer               enables.
      entry 3 with its enable stuck would
      then never load in operation.
R22   The plan gave the clear engines'      moderate  No change to the design. The enable   test=mbist, and every     pass: bench 16 of 16 on the
      enable as "clear", which would not              is the clear start (clear_all),       bench run after BIST      gated RTL
      start the clear after memory BIST,              busy, or reset, and the
      since busy is low then.                         specification now says so.
R23   The savings table did not add up to   minor     The specification now gives the       sign-off power check on   measured in run r23: 98.59 mW
      the stated total, since the gates'              parts of the total: clock pins, leaf  the gated routed          against 116.83 mW, 18.24 mW
      own power, the leaf buffers and the             buffers, gates, and the               database                  less (flops 11.97, clock
      ring-side handshake gate were not               configuration source's gate on                                  network 6.04, combinational
      split out.                                      ring_clk apart.                                                 0.23 mW); the gates draw 0.12
                                                                                                                      mW
R24   Section 3.1 still said that the       minor     Corrected.                            reading of the            fixed in the specification
      design has no clock gates.                                                            specification
====  ====================================  ========  ====================================  ========================  ==============================


The review found sound: the latch hold at the gates, the forwarding path
through a gated write data register, the fixed latencies and the throughput,
the crossing into the gated status copies (at least 80 ns of margin), the
resets alone and in mid-traffic, scan shift with every gate open, memory BIST
with the collar results open, and the port registers' skew. It could not judge
without a run the BIST draw against the lower decode peak, the utilization,
hold at the SRAM write data pins at fast behind the gated clocks, and the slew
of the gates' outputs.


4. Found sound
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
