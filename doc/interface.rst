==================================
Gentian-EC Interface Specification
==================================

Gentian-EC computes and recovers the three parity columns of a stripe of 17
data columns, tile by tile. Data beats arrive on a 128-bit input stream and
parity or recovered columns leave on a 128-bit output stream, both on core_clk
(120 MHz). The block is configured and observed through a 16-bit register ring
on ring_clk (25 MHz), which is asynchronous to core_clk. The code itself (the
STAR construction of Huang and Xu, "STAR: An Efficient Coding Scheme for
Correcting Triple Storage Node Failures") is defined in the Gentian-EC Design
Specification, section 2. This document gives everything that is seen at the
ports and in the registers.


1. Ports
========

The block has the ports listed below. The top module is gentian_ec. Its only
parameter is OUTBUF_DEPTH, the depth of the output buffer (default 8, legal
values 4 to 12). It sets how long the block can absorb a low out_ready before it
stops the solver, and a depth below 8 also keeps the block from returning one
beat in every cycle. The choice is explained in the Gentian-EC Design
Specification, section 12.2.

==============  ======  =====  ============  =====  ============================================
Port            Dir     Width  Clock         Edge   Function
==============  ======  =====  ============  =====  ============================================
core_clk        in      1                    west   Core clock, 8.333 ns
core_rst_n      in      1      async         west   Core reset, active low
in_valid        in      1      core_clk      south  Input beat valid
in_ready        out     1      core_clk      south  Input beat taken when high with in_valid
in_data         in      128    core_clk      south  Input beat
in_tag          in      16     core_clk      south  Input tag (section 2.2)
out_valid       out     1      core_clk      south  Output beat valid
out_ready       in      1      core_clk      south  Output beat taken when high with out_valid
out_data        out     128    core_clk      south  Output beat
out_tag         out     16     core_clk      south  Output tag (section 2.4)
ring_clk        in      1                    west   Ring clock, 40 ns, asynchronous to core_clk
ring_rst_n      in      1      async         west   Ring reset, active low
ring_in_valid   in      1      ring_clk      west   Ring input flit valid
ring_in_data    in      16     ring_clk      west   Ring input flit
ring_out_valid  out     1      ring_clk      west   Ring output flit valid
ring_out_data   out     16     ring_clk      west   Ring output flit
test_mode       in      1      static        west   Test mode, 0 in functional operation
scan_en         in      1      static        west   Scan shift enable, 0 in functional operation
scan_in         in      8      shift clocks  west   Scan chain inputs
scan_out        out     8      shift clocks  west   Scan chain outputs
VDD             supply                       north  Five pins on TopMetal1
VSS             supply                       north  Five pins on TopMetal1
==============  ======  =====  ============  =====  ============================================

Every stream input goes straight into a register and every stream output comes
straight from a register, except out_ready, which drives the output register's
load enable and the output buffer's read pointer in the same cycle. The ring
outputs also come from registers. Scan chains 0 to 6 (scan_in[6:0],
scan_out[6:0]) hold core_clk registers and chain 7 holds the ring_clk
registers. The pin order is given in the Gentian-EC Integration Notes,
section 1.


2. Stream interface
===================

2.1 Transfers
-------------

A beat is transferred at a rising edge of core_clk at which valid and ready are
both high. The block places no rule on in_valid, in_data or in_tag between
transfers, and the sender may withdraw a beat that has not been taken.

in_ready comes from a register and is high in at most one of any two
consecutive cycles, because every syndrome bank reads and writes back once per
two-cycle slot. The sustained input rate is therefore one beat every two
cycles. in_ready is low in each of the following cases:

* while the core is in reset, and after it until the configuration has been
  received again and the bank clear has ended (section 7.2)
* while CONTROL.STREAM_EN is 0
* from a BIST_START that finds the block idle until the start is dropped or
  the bank clear after memory BIST has ended (section 6)
* after a tile has ended, until the set that the next tile will use has been
  drained and cleared.

out_valid, out_data and out_tag come from registers. Once out_valid is high it
stays high, with out_data and out_tag unchanged, until the beat is taken. A core
reset is the only exception. While out_ready is high the block can return one
beat in every cycle, provided OUTBUF_DEPTH is 8 or more.

2.2 Tag
-------

Every input beat carries the tag described below.

=======  ========  ===============================================================
Field    Bits      Values
=======  ========  ===============================================================
column   [4:0]     0 to 16 data, 17 P, 18 Q, 19 R, 20 to 31 not allowed
mode     [7:5]     3'b000 encode, 3'b1ee decode with e = ee erased columns, others reserved
tile     [15:8]    any value, echoed in the output tag
=======  ========  ===============================================================

2.3 Tiles
---------

A tile holds 16 rows of every column, and each element is 16 beats, so a column
is 256 beats. Within a column the beats must arrive in row order. The block
counts the beats of each column, and the column's beat n (0 to 255) is beat
b = n[3:0] of row i = n[7:4]. Columns of one tile may interleave beat by beat
in any order, and the result does not depend on that order.

A tile starts with the first beat accepted after reset or after the previous
tile ended. Its tile and mode fields are those of its first beat. It ends when
256 x N beats have been accepted, counting beats that were dropped for an error
(section 2.6). N is given below.

================  ======  ==========================================================
Mode              N       Columns sent
================  ======  ==========================================================
encode            17      the 17 data columns
decode, e = 0..3  20 - e  any 20 - e of the 20 columns, the absent ones are erased
reserved          17      as for encode (the tile is discarded)
================  ======  ==========================================================

A tile of a reserved mode counts its beats and checks its columns as an encode
tile does. Consecutive tiles may carry the same tile field.

2.4 Output
----------

The block returns the columns listed below for each tile. Every returned column
is 256 beats in row order, beat 0 of row 0 first.

================  =========================================================
Tile              Columns returned
================  =========================================================
encode            P, Q and R (columns 17, 18, 19), in that order
decode, e = 1..3  the erased columns in ascending column order
decode, e = 0     none, the CHECK register is updated (section 5)
discarded         none
================  =========================================================

The output tag is {tile, mode, column}, with the tile and mode fields of the
tile's first beat and the number of the column returned. A recovered column
equals the column that was sent before erasure, and a returned parity column is
the parity of the tile's data. Tiles are returned in the order in which they
were accepted, and every beat of a tile is returned before the first beat of
the next. The output of one tile may overlap the input of the next.

2.5 Throughput
--------------

With in_valid and out_ready held high, successive tiles are accepted without a
gap. The first beats of two successive tiles are then 2 x 256 x N cycles apart,
which is 8,704 cycles for encode and for three-erasure decode. The last beat of
a tile must be returned within 8,704 cycles of its last accepted beat, so the
set that the tile used is free before the tile after next starts. The measured
figures are kept in the Gentian-EC Design Specification, section 14.

While out_ready is low the output buffer fills, then the solver waits, and at
the next tile boundary in_ready stays low until a set is free. No beat is lost
or repeated.

2.6 Protocol errors
-------------------

A beat in error is still accepted, and in_ready follows its usual rule. The
errors and the block's response are listed below, with the bit of ERROR_FLAGS
that each one sets.

====  ===============================================  =========================================================
Flag  Error                                            Response
====  ===============================================  =========================================================
0     reserved mode in the first beat of a tile        tile discarded at its end
1     column 20 or above, or a parity column in an     beat dropped and counted toward the tile end, tile
      encode tile                                      discarded
2     257th or later beat of one column                beat dropped and counted toward the tile end, tile
                                                       discarded
3     tile or mode field differs from the tile's       current tile ends at once and is discarded, the
      first beat                                       differing beat is the first beat of a new tile
4     at the tile end, the number of absent columns    tile discarded
      differs from e (decode), or a column has fewer
      than 256 beats
====  ===============================================  =========================================================

A beat that starts a new tile after a tile or mode change waits in the input
stage, with in_ready low, until a set is free for its tile. One tile can set
several flags, and a tile cut short by a tile or mode change may also set flag 4.
A discarded tile returns no beats, adds one to ERROR_COUNT and to TILE_COUNT, and
its set is cleared as usual. Every flag is sticky until COMMAND.CLEAR_ERRORS. No
error stops the block, and the next tile is processed normally.

The core sets a flag two core_clk cycles after the beat that raises it is
taken, three after the tile's last beat for flag 4, and for a first beat that
waits for a set the count starts at the end of the wait. ERROR_COUNT counts a
discarded tile, and CHECK is updated for a checked tile, in the cycle in which
TILE_COUNT counts the tile.


3. Register ring
================

3.1 Flits and frames
--------------------

The ring carries 16-bit flits, each qualified by ring_in_valid (or
ring_out_valid). A frame is two flits on consecutive cycles, a header and then a
data flit. The header has the fields listed below.

=======  =========  ============================================================
Bits     Field      Values
=======  =========  ============================================================
[15:12]  hop count  number of nodes still to pass before the addressed one
[11:10]  op         00 write request, 01 read request, 10 read response, 11 write acknowledge
[9:8]    zero       sent as zero, other values are not defined
[7:0]    address    register address (section 4)
=======  =========  ============================================================

The data flit holds the write data in a write request and in a write
acknowledge, zero in a read request, and the read data in a read response.

3.2 Node
--------

A request with a non-zero hop count is forwarded with its hop count decremented
and its data flit unchanged. A request with hop count zero is executed and is
replaced by its response frame, whose header holds hop count zero, op 10 (read)
or 11 (write) and the same address. The response's data flit holds the read data
or echoes the written data. Responses are forwarded unchanged. Frames may follow
each other without a gap.

A flit sampled at ring_clk edge e appears on ring_out_valid and ring_out_data
after edge e + 1, so the node never adds or removes a flit outside a ring
reset. The node takes a flit as a header when the cycle before it carried no
flit or a data flit, and otherwise as a data flit. A header that is followed by
a cycle without a flit is an incomplete frame. Its header leaves the node as it would in a
complete frame, no data flit follows, and nothing is written.

A write takes effect in the register file when its data flit is sampled, and a
read in any later frame returns the new value. Unmapped addresses read as zero
and ignore writes, but are answered like any other address.

3.3 Start after ring reset
--------------------------

Count ring_clk edges from the first rising edge at which ring_rst_n is sampled
high (edge 1). Flits sampled at edges 1 and 2 are dropped. Flits sampled at
edge 3 and later are taken, and the first of them is taken as a header. A sender
must therefore send no flit before edge 3. If the header of a frame is dropped
and its data flit falls on edge 3, that data flit is taken as a header.


4. Registers
============

4.1 Register map
----------------

The registers are 16 bits wide and are listed below. The reset value is the
value read after a ring reset. Status registers (0x10 and above) are copies of
values that are kept in the core (section 4.4), and they read as listed until
their first refresh.

===========  ======================  ======  =======  =====================================================
Address      Name                    Access  Reset    Content
===========  ======================  ======  =======  =====================================================
0x00         ID                      RO      0xEC03   block identifier
0x01         CONTROL                 RW      0x0001   [0] STREAM_EN, [15:1] read as zero
0x03         COMMAND                 WO      0x0000   [0] BIST_START, [1] CLEAR_ERRORS, reads as zero
0x10         STATUS                  RO      0x0000   section 4.2
0x11         CHECK                   RO      0x0000   section 5
0x12         CHECK_FIRST_BAD         RO      0x0000   section 5
0x13         ERROR_FLAGS             RO      0x0000   [4:0] sticky error flags (section 2.6)
0x14         ERROR_COUNT             RO      0x0000   discarded tiles, saturating at 0xFFFF
0x15         TILE_COUNT              RO      0x0000   finished tiles, discarded ones included, mod 2^16
0x16         BIST_FAIL               RO      0x0000   [13:0] sticky fail flag per macro (section 6)
0x20..0x2D   BIST_SIGNATURE0..13     RO      0x0000   MISR signature of macro 0 to 13
0x30..0x3D   BIST_FAIL_ADDRESS0..13  RO      0x0000   [15] failed, [8:0] first failing address
===========  ======================  ======  =======  =====================================================

Every other address is unmapped. Bits not listed read as zero. A tile counts as
finished in TILE_COUNT when its last beat has entered the output buffer, or,
for a tile without output, when its set has been cleared.

4.2 STATUS
----------

The STATUS bits are listed below.

=====  =============  ========================================================================
Bit    Name           Set while
=====  =============  ========================================================================
0      CORE_READY     the core has its configuration, and BIST_RUNNING and CLEAR_BUSY are clear
1      CONFIG_NEEDED  the core has been reset and has not yet received its configuration
2      TILE_ACTIVE    a tile is partly accepted
3      BIST_RUNNING   from a BIST_START that finds the block idle until the start is dropped or the
                      bank clear after BIST has ended
4      BIST_DONE      the latest BIST run has finished (cleared by the next taken BIST_START)
5      BIST_FAIL      any bit of BIST_FAIL is set
6      CLEAR_BUSY     the bank clear after a core reset or after memory BIST runs
=====  =============  ========================================================================

4.3 Configuration and commands
------------------------------

CONTROL is the only configuration word. A value written into CONTROL is carried
to the core by a handshake between the clocks and is applied at the core_clk
edge at which the core completes that handshake, 95 to 114 ns after the ring_clk
edge that samples the write's data flit, when the crossing is free. CONTROL and
COMMAND share the crossing, which carries one word at a time, a waiting CONTROL
word before waiting COMMAND bits, and takes the next word 6 ring_clk cycles
after the edge that sampled the previous word's data flit. A write whose data
flit comes sooner is applied as if it had been sampled then. A COMMAND write
with no bit set sends no word. A CONTROL write replaces a value that is still
waiting for the crossing, so the core can skip that value and ends with the
later one.

When STREAM_EN becomes 0 in the core, no beat is taken after the first core_clk
edge that follows the edge that applies it. When it becomes 1, the first beat
can be taken at the second or third edge after that edge. A beat is never cut.
Tiles already accepted are solved and returned as usual, and a partly accepted
tile waits and continues when STREAM_EN returns to 1.

COMMAND bits act as pulses in the core. Every bit written as 1 is applied one
core_clk cycle later than a CONTROL write would be, and the same bit written
twice within that time may be applied once. BIST_START is described in section 6.
CLEAR_ERRORS clears ERROR_FLAGS, ERROR_COUNT, CHECK[1] and CHECK_FIRST_BAD. An
error event or an inconsistent check in the same core_clk cycle as CLEAR_ERRORS
is kept. A command is not resent after a core reset, and a command written while
the core is in reset may be applied after the reset or lost.

4.4 Status refresh
------------------

Status values are kept in the core and copied to the register file one word at
a time through a second handshake between the clocks. One word is copied every
240 ns, round-robin over the 35 status words in the order listed below, so every
status word is refreshed once every 8.4 us. A read returns the latest copy
received, which is always one whole word from the core and never a mix of two.

========  =========================================
Position  Status word
========  =========================================
0         CHECK
1         CHECK_FIRST_BAD
2         ERROR_FLAGS
3         ERROR_COUNT
4         TILE_COUNT
5         BIST_FAIL
6 to 19   BIST_SIGNATURE0 to BIST_SIGNATURE13
20 to 33  BIST_FAIL_ADDRESS0 to BIST_FAIL_ADDRESS13
34        STATUS
========  =========================================

After a core reset the round starts again at position 0, and a value that the
core holds for less than one refresh period, such as CLEAR_BUSY after a core
reset, may never be read.

A change in the core can be read from the register file within 8.64 us. The
exception is BIST_DONE, which can take up to two refresh periods plus one word.
Words are refreshed independently, so two status words read one after the other
can come from different moments.


5. Zero-erasure check
=====================

A decode tile with e = 0 carries all 20 columns and returns no beats. Instead
the block checks that the tile is consistent. It is consistent when, for every
beat b, every row syndrome word is zero and, in each diagonal family, word k
equals word 16 for k = 0 to 15. A valid tile leaves every diagonal word equal to
its adjuster and not zero, so the comparison with word 16 is needed.

The CHECK and CHECK_FIRST_BAD fields are listed below.

========================  =======  ===============================================================
Register                  Bits     Content
========================  =======  ===============================================================
CHECK                     [15:8]   tile field of the latest checked tile
CHECK                     [7:4]    number of checks completed since core reset, mod 16
CHECK                     [1]      sticky, set by every inconsistent tile until CLEAR_ERRORS
CHECK                     [0]      the latest checked tile was inconsistent
CHECK_FIRST_BAD           [15]     valid, an inconsistent tile has been seen since CLEAR_ERRORS
CHECK_FIRST_BAD           [7:0]    tile field of the first inconsistent tile since CLEAR_ERRORS
========================  =======  ===============================================================

Every check updates CHECK once, in tile order, consistent or not. When several
checked tiles pass between two reads, the count in CHECK[7:4] shows how many
were completed, CHECK[1] shows whether any of them was inconsistent, and
CHECK_FIRST_BAD keeps the first inconsistent one until CLEAR_ERRORS. A
zero-erasure tile that is discarded for a protocol error is not checked and
leaves CHECK unchanged.


6. Memory BIST
==============

Writing COMMAND.BIST_START starts memory BIST of all 14 SRAM macros, but only
when the block is idle: the solver is idle, no tile is partly accepted, no bank
clear runs and BIST is not already running. A start that arrives while a tile is
in the block is dropped at once, with no change to in_ready. A start that finds
the block idle lowers in_ready and is held for 7 arming cycles, and it is
dropped if a beat is accepted in that time. in_ready then follows its usual
rule again from the cycle after the seventh arming cycle. A dropped start
leaves BIST_DONE and every BIST result as they were. Beats already in the
output buffer are still returned while BIST runs.

A taken start clears BIST_DONE, BIST_FAIL, every fail address and every
signature, sets BIST_RUNNING and keeps in_ready low. The macros are tested in
two groups of seven, group 0 (even macro indices) and then group 1 (odd
indices), at 120 MHz. In the March C- sequence below, "0" is a word of all zeros
and "1" a word of all ones.

=======  ==========  ===========
Element  Order       Operations
=======  ==========  ===========
1        up          w0
2        up          r0, w1
3        up          r1, w0
4        down        r0, w1
5        down        r1, w0
6        up          r0
=======  ==========  ===========

Addresses run from 0 to 511, and a 256-word macro takes part only at addresses 0
to 255. Each macro's collar compares every read with the expected word. The
first mismatch sets the macro's BIST_FAIL bit and records its address in
BIST_FAIL_ADDRESSn with bit 15 set. The collar also folds the 64-bit read data
into 16 bits, bit n being the XOR of bits 16k + n for k = 0 to 3, and compacts
it into a 16-bit MISR as described in "UART with BIST", section 3.3.2, with the
feedback polynomial x^16 + x^12 + x^3 + x + 1 of the formula below rather than
the taps of that document's table 3.1. The MISR starts at zero and takes every
read as follows.

.. code-block:: text

   sig <= {sig[14:0], 1'b0} ^ (sig[15] ? 16'h100B : 16'h0000) ^ fold

Both backgrounds fold to zero, so a fault-free macro leaves the signature at
0x0000, which is also its reset value. A signature read therefore cannot show
that BIST has run, and BIST_DONE is the only evidence of a completed run. When
both groups are done, both bank sets are cleared, then BIST_RUNNING falls and
BIST_DONE is set. in_ready stays low until that clear has ended.

The duration of a taken run, counted from the BIST_START pulse in the core, is
listed below.

====================================  ================
Phase                                 core_clk cycles
====================================  ================
Start and arming                      8
Group 0                               5,125
Group 1                               5,125
Clear handshake                       3
Bank clear                            272
Total, to BIST_DONE in the core       10,533 (87.8 us)
====================================  ================

Each group takes one start cycle, 5,120 March C- operations (10 at each of 512
addresses) and a drain of 4 cycles. BIST_DONE then reaches the register file
through the status refresh (section 4.4).

The macros are numbered as listed below.

=====  ===============  ====  ======  =====
Index  Bank             Set   Data    Words
=====  ===============  ====  ======  =====
0      row syndromes    A     63:0    256
1      row syndromes    A     127:64  256
2      row syndromes    B     63:0    256
3      row syndromes    B     127:64  256
4      diagonal         A     63:0    512
5      diagonal         A     127:64  512
6      diagonal         B     63:0    512
7      diagonal         B     127:64  512
8      anti-diagonal    A     63:0    512
9      anti-diagonal    A     127:64  512
10     anti-diagonal    B     63:0    512
11     anti-diagonal    B     127:64  512
12     solver store     none  63:0    256
13     solver store     none  127:64  256
=====  ===============  ====  ======  =====

A core reset during BIST ends it and returns every BIST result to zero. A ring
reset during BIST does not stop it, and the results reach the register file
through the status refresh after the ring reset.


7. Resets
=========

7.1 Reset lengths
-----------------

Each reset pin may fall at any time. In functional mode its assertion is
synchronized in its own domain, so both clocks must run while either reset is
low. The minimum low times are listed below.

==========  ==========================================  =================
Reset       Minimum low time                            At 120 and 25 MHz
==========  ==========================================  =================
ring_rst_n  4 ring_clk periods                          160 ns
core_rst_n  8 core_clk periods plus 4 ring_clk periods  226.7 ns
==========  ==========================================  =================

The core reset is longer so that the ring side sees the request of an open
handshake drop. The derivation is given in the Gentian-EC Design
Specification, section 6.3. Both resets may be asserted together, in either
order, and released in either order.

7.2 Core reset alone
--------------------

in_ready and out_valid fall at the third rising core_clk edge at which
core_rst_n is sampled low, through their D inputs, and the core logic is reset
at the same edge. Beats transferred up to and including that edge belong to
tiles that are discarded. Every tile in the block is discarded, including one
whose output has started, and no further beat of it appears. Every status value in the core returns to zero, the core's copy
of CONTROL returns to 0x0001 and CONFIG_NEEDED is set.

The core leaves reset after the second rising core_clk edge that samples
core_rst_n high, and the core logic takes its first clock at the third. It then
clears both bank sets (272 cycles, CLEAR_BUSY set) while the ring side, seeing
CONFIG_NEEDED, resends CONTROL with its current register file value. The core clears CONFIG_NEEDED when that word has been
received. in_ready rises only when the resend and the clear are both done and
STREAM_EN is 1. After a core reset, in_ready can rise at most 280 core_clk
cycles after the later of the second rising core_clk edge that samples
core_rst_n high and the ring's edge 3 (section 3.3).

The ring keeps running through a core reset and answers every frame. A status
read returns the last copy received before the reset until that word is
refreshed (section 4.4) after the core leaves reset. A CONTROL write during the
core reset reaches the core in the resend.

7.3 Ring reset alone
--------------------

ring_out_valid falls at the third rising ring_clk edge at which ring_rst_n is
sampled low, through its D input, and the node is reset at the same edge. A
frame passing through the node at that time is cut. Flits are dropped while
the node is in reset, and the node starts taking flits as given in section 3.3.
The register file returns to the reset values of section 4.1, so CONTROL reads
0x0001 and the status words read zero until their first refresh.

The core is not affected. Stream traffic continues on the core's own copy of
CONTROL, which may now differ from the value read from the register file, and
the ring side sends no configuration unless CONFIG_NEEDED is set. A host that
needs the two to agree writes CONTROL again. A command that had not reached the
core is lost.

7.4 Both resets
---------------

When both resets are asserted, each side behaves as described above. After both
are released the core receives CONTROL with its reset value 0x0001, unless the
host writes CONTROL first, and in_ready rises when that word and the bank clear
are both done, within the bound given in section 7.2.

7.5 Outputs during and after reset
----------------------------------

The state of every output around each reset is listed below.

==============  =====================  ==============================  ==================  ==========================
Output          During core reset      After core reset                During ring reset   After ring reset
==============  =====================  ==============================  ==================  ==========================
in_ready        low                    low until clear and resend      not affected        not affected
out_valid       low                    low until a tile is returned    not affected        not affected
out_data/tag    not defined            not defined while out_valid 0   not affected        not affected
ring_out_valid  node answers frames    node answers frames             low                 one cycle after each flit
ring_out_data   node answers frames    node answers frames             not defined         one cycle after each flit
scan_out        low in the RTL         low in the RTL                  low in the RTL      low in the RTL
==============  =====================  ==============================  ==================  ==========================

With test_mode at 1 the reset synchronizers are bypassed, and each reset pin
acts directly and asynchronously on its own domain.


8. Requests that meet
=====================

The cases in which two requests meet on one address or resource are listed
below, with the outcome or the statement that the order is free.

====================================  ===========================================================================
Case                                  Outcome
====================================  ===========================================================================
Same-address beats in consecutive     The later beat takes the earlier beat's write data through the forward path.
slots                                 The bank word is the XOR of both, as if they had been applied one by one.
Same-address beats across a tile      The two tiles use different sets, so nothing is shared and nothing is
boundary                              forwarded.
Column order within a tile            Free. The result does not depend on the interleaving of columns.
Solver and accumulation on one bank   They always use different sets and so different macros. The solver never
                                      uses the set that accumulates.
BIST_START and stream traffic         A start while a tile is in the block is dropped at once and leaves in_ready
                                      as it is. A run holds in_ready low and clears both sets before in_ready
                                      rises again.
BIST_START and a beat at one edge     The beat is taken and the start is dropped.
CONTROL write and stream traffic      Applied in the core at the completed handshake. STREAM_EN 0 stops the
                                      stream as given in section 4.3 and never cuts a beat.
Two CONTROL writes in quick           Both are applied in order, the later one as given in section 4.3, unless
succession                            the earlier one is still waiting for the crossing when the later one is
                                      written. The core ends with the later value.
CLEAR_ERRORS and an error or          The new error or check result is kept.
inconsistent check in one cycle
Zero-erasure tiles back to back       Each updates CHECK once, in order. The count, sticky flag and
                                      CHECK_FIRST_BAD keep what a slower reader would miss.
Status refresh and a ring read        The read returns the old copy or the new one, never a mix.
Ring reset during a configuration     The core keeps CONFIG_NEEDED until it receives a whole word. It ends with
resend                                the word being resent or, if that handshake did not complete, with the
                                      value resent after the ring reset (0x0001 unless rewritten).
Core reset while a status word is     The register file keeps the old copy or receives the new one, never a mix.
in flight                             All copies are refreshed after the core leaves reset.
Either reset during an open           The destination holds the old word or loads the new one, never a mix,
handshake                             because the held data registers have no reset and the destination loads
                                      only on a completed request.
====================================  ===========================================================================


9. Modes
========

The test inputs select one of the three modes listed below. The SRAM BIST
enable is driven inside the block by the BIST controller.

=====  =========  =======  ====================  ===================================================
Mode   test_mode  scan_en  Resets                Use
=====  =========  =======  ====================  ===================================================
func   0          0        synchronized          normal operation, core_clk 120 MHz, ring_clk 25 MHz
shift  1          1        held inactive (high)  scan shift at 20 MHz on both clocks
mbist  0          0        synchronized          memory BIST at 120 MHz, started from the ring
=====  =========  =======  ====================  ===================================================

scan_out is tied low in the RTL. In the netlist after scan insertion it carries
the chain outputs, and it is defined only in shift mode.

