=======================================
Run r10: survivors of the mutants check
=======================================

The mutants check of run r09 left nine survivors, four of the 30 mutants drawn
over all modules and five of the 20 drawn in control logic. Run r10 repeats the
check on the working tree of commit 1e66105 with rtl/gentian_clock_gate.sv
removed, and judges every survivor against the ports and registers of the
Gentian-EC Interface Specification. The testbench was then extended as described under fault-only mutants.

Run
===

The command was ``signoff run signoff/gentian_ec.toml --only
lock,design,bench,coverage,mutants`` with the run folder build/signoff_mutants.
It took 2 min 19 s of wall time, of which bench took 27 s, coverage 30 s and
mutants 138 s. The twelve bench runs simulated for 5.8 s together. The tool's
lines were these:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  design       14 of 14 items passed, 1 s
   PASS  bench        16 of 16 items passed, 27 s
   PASS  coverage     3 of 3 items passed, 30 s
           note: 6 points in constant functions, or in code that constants switch off, are not counted
   PASS  mutants      2 of 2 items passed, 138 s
           note: survivor 2 (all): rtl/gentian_bist_collar.sv:79: u_syndrome_row.g_row.u_bank_b_low.u_collar.expected_q is never reset
           note: survivor 12 (all): rtl/gentian_sram_512x64.sv:37: u_syndrome_anti.g_diagonal.u_bank_a_high.write stuck at 0 in '!write', in the logic of u_syndrome_anti.g_diagonal.u_bank_a_high.macro_read_data
           note: survivor 17 (all): rtl/gentian_handshake_source.sv:41: u_ring.u_status_source.request is never reset
           note: survivor 18 (all): rtl/gentian_ec.sv:148: 'row_clear_busy || diag_clear_busy' stuck at 0 in 'row_clear_busy || diag_clear_busy || anti_clear_busy', in the logic of u_ring.u_core.clear_busy
           note: survivor 90 (control): rtl/gentian_input.sv:213: u_input.remaining is never reset
           note: survivor 99 (control): rtl/gentian_bist_collar.sv:146: '!fail' inverted, in the logic of u_syndrome_diag.g_diagonal.u_bank_b_high.u_collar.fail
           note: survivor 105 (control): rtl/gentian_bist_collar.sv:144: u_syndrome_row.g_row.u_bank_b_low.u_collar.check_q stuck at 0 as the condition of 'end else if (check_q) begin', in the logic of u_syndrome_row.g_row.u_bank_b_low.u_collar.fail_address
           note: survivor 107 (control): rtl/gentian_bist_collar.sv:79: u_syndrome_diag.g_diagonal.u_bank_b_high.u_collar.clear_q stuck at 1
           note: survivor 108 (control): rtl/gentian_input.sv:473: u_ring.u_core.clear_busy stuck at 0 in '!clear_busy', in the logic of u_input.ready_next
   figures: bench_tile_cycles=8704 bench_solve_cycles=2306
   SIGNOFF PARTIAL gentian_ec (not signed off): 5 passed; not run: gatesim, size, ...

The draw is the same as in run r09, so the removal of the unused clock gate
moved no mutant. The figures of both runs are listed below.

=======================  ========  ========
Figure                   r09       r10
=======================  ========  ========
Mutants, all modules     26 of 30  26 of 30
Mutants, control logic   15 of 20  15 of 20
Proved equivalent        5         5
Lines covered            99.247%   99.247%
Branches covered         98.501%   98.501%
=======================  ========  ========

Survivors
=========

The survivors are listed below with their verdicts. Equivalent means that no
port or register of the interface specification shows the mutant under any
legal input. Fault only means that the mutant shows only when a macro returns a
word that differs from the one written. Macros are numbered as in the interface
specification, section 6.

===  =======  ===================================================  ==============================
No.  Draw     Mutant                                               Verdict
===  =======  ===================================================  ==============================
2    all      expected_q of the collar of macro 2 has no reset     equivalent
12   all      A_REN of macro 9 held at 1                           equivalent
17   all      request of the status crossing's core side has no    equivalent within the
              reset                                                specification
18   all      CLEAR_BUSY of the status logic taken from the        equivalent
              anti-diagonal clear alone
90   control  u_input.remaining has no reset                       equivalent
99   control  the collar of macro 7 never sets its fail flag       fault only, now caught
105  control  the collar of macro 2 never takes a check            fault only, now caught
107  control  the collar of macro 7 clears its results in every    fault only, now caught
              cycle
108  control  ready_next ignores clear_busy                        equivalent
===  =======  ===================================================  ==============================

Equivalent mutants
------------------

Survivor 2. expected_q holds the expected background of the read that check_q
marks, and it is loaded from the BIST bus in every cycle. check_q has its reset
and stays low until the controller sends its first check, many cycles after any
reset, so the value of expected_q after a reset is never compared.

Survivor 12. With A_REN held at 1, the kit model writes every written word
through to A_DOUT, where the design keeps the last word read. The wrapper's
read register takes A_DOUT in every cycle, and every reader takes that register
in the cycle after the read, the beat pipeline at edge 5 of the beat (Gentian-EC
Design Specification, section 3.3) and the solver three cycles after its
request. A written word reaches the read register one edge after the write, and
the earliest write follows the read by one cycle, so it arrives after the read
word has been used. In memory BIST the macro takes A_BIST_REN instead.

Survivor 17. Without the reset, a status word whose handshake is open at a core
reset is completed during the reset, where the design drops its request. The
word holds the value from before the reset. The interface specification allows
both outcomes (section 8, core reset while a status word is in flight), so no
check written from it can tell them apart. The request has fallen before the
core leaves reset, because the minimum core reset outlasts the request half of
the handshake. The first refresh after the reset can then start up to about
eight core cycles later, well inside the 8.64 us of section 4.4.

Survivor 18. The three clear engines start at the same edge, on a core reset
and on clear_all, and the row engine writes 256 words against 272 in the other
two. row_clear_busy is therefore never high without anti_clear_busy, and
diag_clear_busy always equals anti_clear_busy, so the OR of the three equals
anti_clear_busy in every cycle.

Survivor 90. remaining is loaded by the first beat of every tile and is read
only while tile_open is high. tile_open has its reset, so the value of remaining
after a reset is never used.

Survivor 108. A beat that opens a tile also needs a usable set, and the solver
gives set_free as its free flags ANDed with !clear_busy. in_ready therefore
stays low through every clear unless a tile is open, and no tile is open during
a clear. A core reset closes the tile, and memory BIST starts only with the
block idle and holds bist_active high until its own clear has ended.

Fault-only mutants
------------------

Survivors 99, 105 and 107 change only the fail flag, the fail address and the
signature of one collar. With fault-free macros all three stay at zero, which
is also their reset and cleared value, so every port and register matches the
design. They show only when a macro returns a word other than the March C-
background, and the testbench has no means to make one. A force on a macro's
read data fails the design check, whose rule bench/inside allows no reference
into dut. A trial with one such force, which was then removed, gave this line:

.. code-block:: text

   fail bench/inside: 1 places where the bench reaches inside the design: tb/gentian_ec_tb.sv:2137 dut.u_syndrome_row

The sign-off command lets a macro model read its stimulus from a package of the
testbench instead. tb/gentian_sram_fault_model.sv is named as the model of both
macros under [[macro]] in signoff/gentian_ec.toml. It instantiates the kit's
behavioural core and ORs one read bit to 1 at a word that the testbench picks
for each macro, and it leaves every macro fault-free unless the testbench
enables a fault. test=mbist now runs one memory BIST with a stuck bit in every
macro ahead of its clean run, and checks BIST_FAIL (0x3FFF), STATUS.BIST_FAIL,
every BIST_FAIL_ADDRESSn (bit 15 and the stuck word) and every signature
against a reference MISR over the March C- reads. The clean run that follows
checks that a taken start clears them all. The mbist watchdog went from 90,000
to 115,000 cycles.

The same command was run again on the working tree with the fault model in
place (run folder build/signoff_ci_check). Its figures against the first run
are listed below.

=======================  ==========  ==========================
Figure                   r10         r10, with the fault model
=======================  ==========  ==========================
Mutants, all modules     26 of 30    26 of 30
Mutants, control logic   15 of 20    18 of 20
Proved equivalent        5           5
Lines covered            99.247%     99.498%
Branches covered         98.501%     98.715%
Wall time                2 min 19 s  2 min 46 s
=======================  ==========  ==========================

All three collar mutants were caught by test=mbist. With the kit's model in
place of the fault model, the same testbench failed test=mbist, with STATUS
after the faulty run reading 0x0011 and BIST_FAIL reading 0x0000, so the new
checks fail when no fault is injected. That trial ran on a copy of the working
tree without the lock check. The six survivors left are the equivalent mutants
above. gatesim with the fault model runs in the full sign-off run and is
recorded there.

The bench has its limit of twelve runs, so no run was added.
