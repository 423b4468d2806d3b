Field store
===========

The field store keeps the last four fields of every channel in two x32 SDR
SDRAMs that share one 64-bit bus at 135 MHz. Each channel writes the lines of
its arriving field and reads back half lines in the order its de-interlacer
consumes them. Three modules do the work in the mem domain:
``ks_field_store`` holds the channel crossings and the arbiter,
``ks_sdram_ctrl`` turns one burst at a time into SDRAM commands, and
``ks_sdram_test`` tests the SDRAM bus and array when the SoC asks for it.

Every line count in this chapter is written for ``ACTIVE_LINES`` = 360 (A) and
a field of F = A + 15 = 375 line periods. Testbenches use a smaller A.

Structure
---------

Each channel crosses from dec to mem through four dual-clock FIFOs
(``ks_cdc_fifo``). The two data FIFOs take 2 EBR each, so the field store uses
16 EBR. The small FIFOs sit in LUT RAM. The write data FIFO is built with
``OUTPUT_REGISTER`` set, so its words leave the EBR through the block RAM's
own output register (0.72 ns clock to output instead of 4.26 ns) while the
head word is still shown ahead.

==================== ========== ======= ======= ===========================
FIFO                 Direction  Width   Depth   Contents
==================== ========== ======= ======= ===========================
write data           dec to mem 64      512     words of complete half lines
write descriptor     dec to mem 20      16      buffer, line, half, words
read request         dec to mem 12      16      buffer, line, half
read data            mem to dec 64      512     words of granted bursts
==================== ========== ======= ======= ===========================

The arbiter in mem hands one burst at a time to the controller. A burst is
always one half line, 160 words in one row, and is never split.

Field buffers
-------------

The buffer of each field and the SDRAM address of each half line are those of
the specification's *Field store addresses*: T(m) goes to buffer 2 (m mod 2),
B(m) to buffer 2 (m mod 2) + 1, so T(m+1) overwrites T(m-1) and B(m+1)
overwrites B(m-1). The row of half line h of line k in buffer b of channel c
is ((4c + b) x ceil(A / 4) + floor(k / 4)) x 2 + h, and its bank is
(k + b) mod 4. Both halves of a line sit in the same bank.

The frame timer counts m over every top field whether or not the channel is
enabled (see *Output path*, *Disabled channel*). The rotation therefore runs
on while a channel is disabled, and the first frame after the enable returns
finds T(m), B(m) and B(m-1) in the buffers that this rule gives.

============ ============================ ==================================
Field        Written                      Read
============ ============================ ==================================
T(m)         during field T(m)            by frame m
B(m)         during field B(m)            by frame m, and as B(m-1) by
                                          frame m + 1
============ ============================ ==================================

Rules
~~~~~

The field store does not track which field a buffer holds. It writes and
reads what it is asked, so the de-interlacer must keep these rules.

#. A field is written only into its own buffer, each line once, after
   ``wr_start`` with that buffer and line.
#. A half line of the field now arriving may be requested no sooner than one
   line period (3600 dec cycles) after its last word was written at the port.
   The field store guarantees that the half line is in the SDRAM by then.
#. No line is overwritten before its last read. The fetch of pair k (the
   reads for output lines 2k and 2k + 1) is issued at tick D + 2k - 1 after
   B(m) line 0, and its data is complete by tick D + 2k + 1. With that, the
   margins below hold.
#. Reads come back in request order per channel. A channel's writes and reads
   are not ordered against each other except through rule 2.

============================= ================================== ===========
Margin                        Formula                            A = 360
============================= ================================== ===========
B(m+1) line k over B(m-1)     2F - D - 1 - (A - 1)               384 lines
T(m+1) line k over T(m-1)     3F - D - 1 - (A - 1)               759 lines
B(m) line k read after write  D + k - 2 for k >= 0               4 lines
============================= ================================== ===========

The first row is the tight one: B(m-1) line 359 is last read by frame m at
tick D + 718 + 1, and B(m+1) line 359 starts at tick 750 + 359. A three-buffer
rotation would leave only 12 lines there, which is why the fourth buffer is
kept. Rule 2 leaves 3 line periods of margin at k = 0 with D = 6.

Write path
----------

The write side counts the 320 words after ``wr_start`` and splits them into
two half lines. At the first word of each half, the write side checks that the
write data FIFO has room for all 160 words, and a descriptor follows the
half's last word. The write port follows these rules, which go beyond the
specification's *Field store, channel side*, and a testbench can predict
every stored word and every ``store_error`` pulse from them:

#. A half line is taken only if the write data FIFO's free count, as seen in
   dec in the cycle before its first word, is at least 161 and the descriptor
   FIFO is not full. Otherwise all 160 words of that half are dropped, and
   ``store_error`` pulses once for each of them, one cycle after the word. A
   half line is never split across a full FIFO.
#. A word in the same cycle as ``wr_start`` is dropped with a ``store_error``
   pulse. The line's first word is the first one after ``wr_start``.
#. A ``wr_start`` that arrives before the previous line has all 320 words
   closes the open half with a descriptor for the words it has. The
   controller still runs a full 160-word burst and masks the missing words
   with DQM, so the rest of that SDRAM half line keeps its old contents. A
   half that had not begun is not written at all.
#. Words after the 320th and words with no line started are dropped with a
   ``store_error`` pulse each.
#. Words written while ``store_ready`` is low are ignored without a pulse.

The arbiter grants a write when the channel has a descriptor and the write
data FIFO, as seen in mem, holds its words besides those of the channel's
writes already granted.

A half line arrives in 17.2 us at most 9.25 million words a second. Writes
go ahead of reads, so a complete half line waits at most for the burst in
transfer, the burst in the controller's next slot, the one in the arbiter's
output register, three other channels' writes and a refresh, about 7 x 167 +
16 = 1185 mem cycles (8.8 us). About 82 more words arrive in that time, so
the write FIFO never holds more than about 250 of its 512 words, and rule 2
holds with 35 us to spare.

Read path
---------

A channel's read requests enter the read request FIFO in order and are
granted in that order. The arbiter grants channel c's next request only when
its read data FIFO has room for the whole burst:

   ``wr_free`` - (words granted and not yet written into the FIFO) >= 160

``wr_free`` is the free space that the FIFO's write side reports in mem. It
lags the reader by the pointer synchronizers and so only ever understates the
room. This credit rule lets one 512-word FIFO serve the three read streams of a
channel (B(m), B(m-1) and T(m)) in request order, and no burst ever waits for
room in the middle. Three half lines (480 words) fit at once.

``rd_valid`` shows the head word of the read data FIFO, and a word is taken
in a cycle with ``rd_valid`` and ``rd_ready`` both high. ``rd_req_ready`` is
low while the read request FIFO is full or ``store_ready`` is low.

Credit links
~~~~~~~~~~~~

In the top level the field store sits at the top of the die, and channels 1
and 3 are placed at the bottom. A plain handshake between them needs the
product of valid and ready on both sides in the same cycle, so one side's
state always crossed the die and came back. Each channel therefore reaches
the read port through two ``ks_credit_link`` instances, one for its requests
(12 bits) and one for its read words (64 bits). A link is placed in two
halves. The sending half takes a request or word whenever it holds a credit
and registers it. The receiving half writes it into a small buffer, which the
far side reads with its own valid and ready. Every entry taken from the
buffer sends its credit back through a register, so no net between the two
halves starts anywhere but at a flip-flop.

A credit is away for four cycles:

===== ====================================================================
Cycle Step
===== ====================================================================
0     the sending half takes an entry and spends a credit
1     the entry register holds it, and it is written into the buffer
2     the buffer shows it, and the far side takes it
3     the credit register holds the credit
4     the credit can be spent again
===== ====================================================================

Four credits (and a four-entry buffer) therefore let an entry pass in every
cycle, which is the rate of the read FIFO's output register. With three a
link passes three entries in four cycles. Each request reaches the request
FIFO and each word reaches the de-interlacer two dec cycles later than over a
plain handshake. The de-interlacer's words do not change, because it takes
them in order and counts them by request, but a line that it builds from
read words ends two cycles later.

While ``store_ready`` is low a link holds its four credits and empties its
entry register and buffer. A request or word taken before ``store_ready``
falls is thus dropped like those still in the FIFOs, and never reaches the
other side after the restart. A dec reset does the same.

Arbiter
-------

The arbiter chooses one burst at a time, whenever its output register is
empty, and picks in this order:

#. a write of the channel after the last write granted (round robin), among
   channels with a descriptor and its words,
#. a read of the channel after the last read granted (round robin), among
   channels whose head request passes the credit rule.

Eligibility is computed in two registered stages from the FIFO fills and the
granted word counts, and the chosen FIFO is popped in the cycle after the
choice. A channel just granted therefore sits out the next two choices of its
kind. None of this costs bandwidth, because a burst lasts 160 cycles and the
controller holds the next one in its own slot.

Refresh is not part of the arbitration. The controller holds back the next
burst while a refresh is due, so refresh has priority at the next burst
boundary.

When all four channels fetch their six half lines for pair k at the same
moment, the last channel's last burst is the 24th read. Up to twelve writes
go ahead of the reads and four refreshes fall among them, so with about 167
cycles a burst the last word arrives after

   36 x 167 + 4 x 16 = 6,076 mem cycles (45.0 us)

The fetch is issued at tick D + 2k - 1 and line 2k must be complete at tick
D + 2k + 1, which gives the channel two line periods (7,200 dec cycles). The
worst case takes about 4,917 of them, wait and transfers included, so the
output chapter's allowance of about 5,250 dec cycles for the field store wait
holds with margin.

SDRAM controller
----------------

Device figures
~~~~~~~~~~~~~~

The figures below are assumed from the data sheet of a typical 128 Mbit x32
SDR SDRAM of the -6 grade (Micron MT48LC4M32B2, *Electrical Specifications,
AC Operating Conditions*) until the board's part is fixed. Each is rounded up
to whole cycles of 7.407 ns.

========================== ================= ============= ===============
Parameter                  Symbol            Assumed       Cycles used
========================== ================= ============= ===============
CAS latency                CL                3 at 166 MHz  3
ACTIVE to READ or WRITE    tRCD              18 ns         3
PRECHARGE period           tRP               18 ns         3
ACTIVE to PRECHARGE        tRAS              42 ns         6
ACTIVE to ACTIVE, one bank tRC               60 ns         9
AUTO REFRESH period        tRFC              60 ns         9
ACTIVE bank a to bank b    tRRD              12 ns         2
Write recovery             tWR               12 ns         2
LOAD MODE to command       tMRD              2 clocks      2
Refresh interval           tREF / 4096       15.625 us     2109 at most
Power-up wait              (none)            100 us        27000 (200 us)
========================== ================= ============= ===============

The power-up wait is doubled to cover parts that ask for 200 us.

Initialization
~~~~~~~~~~~~~~

After ``rst_mem`` is released the controller keeps CKE high, the bus
deselected and DQM high for ``INIT_CYCLES`` (27000). It then issues PRECHARGE
ALL, two AUTO REFRESH commands and LOAD MODE REGISTER with 0x037 (full-page
burst, sequential, CL 3, programmed write burst), each followed by its wait.
PRECHARGE ALL also ends any full-page burst that a reset interrupted.
``store_ready`` can rise only after this sequence.

Burst schedule
~~~~~~~~~~~~~~

The device runs in full-page burst mode. A burst is one READ or WRITE at
column 0, and the command that ends it comes exactly 160 cycles later: either
the next burst's own READ or WRITE, or BURST TERMINATE. BL 8 with twenty
back-to-back commands a burst would move the same data, but it fills the
command bus with column commands and needs a column counter per burst. Full
page leaves the command bus free during the transfer, which is when the next
burst's row is opened. Columns 160 to 255 of every row are never used, so a
late terminate could only touch unused columns.

Each cycle the controller issues at most one command, chosen in this order:

#. At the end slot of the burst in transfer (160 cycles after its column
   command): the next burst's READ or WRITE if its row is open, tRCD has passed
   and it is not a write after a read, else BURST TERMINATE. The finished
   burst's bank is then due for PRECHARGE.
#. PRECHARGE of the finished burst's bank, one cycle after its end slot. That
   meets tWR after the last write word and tRAS, which 160 cycles always
   cover.
#. The next burst's READ or WRITE when nothing is in transfer, its row is
   open, tRCD has passed, and for a write at least ``READ_TO_WRITE`` (5) cycles
   have passed since a read's end slot.
#. ACTIVE for the next burst when its bank is closed and tRP, tRC, tRRD and
   tRFC allow, and no refresh is due. This is the bank interleave: a burst in
   another bank opens its row while the current one transfers. There is only
   one burst of lookahead.
#. AUTO REFRESH when a refresh is due, nothing is in transfer, every bank is
   closed and tRP has passed.

A refresh falls due ``REFRESH_INTERVAL`` (1700) cycles after the previous one.
A burst whose row is already open still runs, so the refresh can wait for the
rest of the current burst and one whole further burst. The SDRAM model shows
that the gap between two refreshes is at most ``REFRESH_INTERVAL`` + 2 x 160 +
8 = 2028 cycles (15.02 us), inside the 2109 cycles allowed.

Turnarounds
~~~~~~~~~~~

The read-to-write gap comes from the bus. After BURST TERMINATE of a read in
cycle e, the SDRAM drives its last word until about 4.2 cycles later, counting
the I/O registers, the inverted SDRAM clock and tHZ of 5.4 ns. The controller
first drives DQ for a WRITE issued at e + 4, so ``READ_TO_WRITE`` = 5 keeps one
cycle for the SDRAM clock's board skew. A write to read needs no gap because
the READ itself ends the write and the SDRAM drives data only CL cycles later.

======================== ============== ============ =====================
Burst after burst        Other bank     Same bank    Idle data cycles
                         (column to     (column to   (other, same bank)
                         column)        column)
======================== ============== ============ =====================
write, write             160            167          0, 7
read, read               160            167          0, 7
write, read              160            167          3, 10
read, write              165            167          2, 4
======================== ============== ============ =====================

In the same bank the next row opens only after PRECHARGE (e + 1), tRP (e + 4)
and tRCD (e + 7). A write-read pair can cost 10 idle cycles, but it must be
followed by a read-write of at most 4, so no sequence averages more than 7
idle cycles a burst. A refresh costs PRECHARGE, tRP, AUTO REFRESH, tRFC and
tRCD, 16 cycles in all, once per 1701 cycles or more.

Efficiency and bandwidth
~~~~~~~~~~~~~~~~~~~~~~~~

======================================= ========== ========
Case                                    Efficiency MB/s
======================================= ========== ========
Peak, 8 bytes at 135 MHz                100 %      1080.0
Every burst in another bank, one        99.1 %     1070.0
direction, refresh only
Worst, 7 idle cycles every burst and    94.9 %     1025.1
the most frequent refresh
Traffic, writes and reads               51.2 %     553.0
Requirement ceiling                     61.4 %     663.6
======================================= ========== ========

The worst case is 160 / 167 x (1 - 16 / 1717). The unit testbench comes
close to it when all four channels read the same lines at once, so that
consecutive bursts share a bank: 192 read bursts take 32,185 cycles, with data
on 95.4 % of them. Even in the worst case the field store can move
1025 MB/s, so the traffic uses 54 % of it and the requirement ceiling 65 %.
The traffic table's assumption of 70 % efficiency (756 MB/s) is met with
margin.

I/O timing
~~~~~~~~~~

Every controller output (command, address, DQM, ``dq_out`` and ``dq_drive``)
comes straight from a flip-flop, and the top level passes each through an I/O
register. The command chosen in a cycle passes three stage registers before
the output register, so that a write word can be taken from the field store's
FIFO and registered on its way, and every command is delayed alike.
``dq_in`` is taken from the top level's capture register. The parameter
``READ_CAPTURE`` is the number of cycles from the cycle in which the
controller's command register holds a READ to the cycle in which ``dq_in``
holds its first word. Its default of 5 counts the I/O registers alone. The top
level adds two fabric stages on every SDRAM pin and sets it to 9, which *I/O
timing* derives.

Resets
------

A reset of mem alone holds the pointers of every dec/mem crossing of every
channel in reset through the crossing handshake. ``store_ready`` falls within
a few dec cycles and stays low until both sides are released and the
controller has run its initialization again (about 200 us). The SDRAM is not
refreshed during the reset, so every buffer is invalid afterwards. The
de-interlacer clears its buffer valid bits while ``store_ready`` is low, and
the channel sends flagged frames (reason bit 1) until fields are written
again.

Because the contents are discarded anyway, a mem reset does not close the
SDRAM cleanly. The controller drops CKE at once, which can suspend the SDRAM
with a row open and leave a full-page burst running past its half line. The
row may then stay open past tRAS max, and refreshes are missed, until the
controller has initialized the SDRAM again. A checker must excuse exactly
these four rules (CKE low with a bank open, a burst past the half line, tRAS
max and the refresh interval) from the reset's assertion to the end of the
controller's initialization.

A reset of dec alone does the same to the channel crossings, and mem keeps
running. The arbiter grants nothing to a channel whose crossings are not all
released. Each channel counts its resets in mem (2 bits), and every burst
carries the count of its grant in its tag, with its channel and word count.
Words of a read burst granted before the reset are discarded instead of
entering the new FIFO, and a write burst granted before it writes the rest of
its words masked, apart from the one or two words already taken. The
controller never stops in the middle of a burst.

``store_ready`` is a register in dec: every crossing of the channel reports
both sides released, and the controller's ``ready``, through a two-flop
synchronizer, is high.

=================== ========================= ===============================
Reset               ``store_ready``           SDRAM contents
=================== ========================= ===============================
mem alone           low until released and    lost, every buffer invalid
                    initialized
dec alone           low until released        kept, the de-interlacer treats
                                              its buffers as invalid
=================== ========================= ===============================

SDRAM test
----------

The SDRAM test engine (``ks_sdram_test``) sits in ``ks_field_store`` in the
mem domain, beside the arbiter. When the SoC starts a test over I2C, the
engine takes the controller's command port from the arbiter, runs four phases
over both x32 devices as one 64-bit word, and gives the port back when it
ends. The controller keeps its own initialization and refresh throughout and
still runs only its 160-word bursts at column 0, so every test access is a
whole burst in which the engine writes or compares the words it needs. The
phases run in order, and the test stops at the end of the first phase that
finds an error.

Word addresses
~~~~~~~~~~~~~~

Every address in this section is a word address of the controller's mapping,
in the layout of ``MEM_TEST_ADDRESS``:

========= ======= =========================================
Bits      Field   Range used by the test
========= ======= =========================================
21:20     bank    0 to 3
19:8      row     0 to 4095 (phase 2), 0 to R - 1 (phase 4)
7:0       column  0 to 159, the word's place in its burst
========= ======= =========================================

R = 32 x ceil(A / 4) is the number of rows that the field store uses in each
bank (2880 for A = 360). Columns 160 to 255 are never accessed. The
controller always drives column address 0 and the SDRAM counts the columns of
the burst itself, so each of the twelve address lines is exercised by the row
addresses of phase 2, and the column addresses test the burst's own column
sequence.

Phases
~~~~~~

The engine issues its bursts in the order given here, and a testbench can
predict every word from it. A write burst writes all 160 words unless a word
is said to be masked, which means both DQM bits are set for it. Only the words
named as compared are checked on a read burst.

1. **Data bus**, at word 0 (bank 0, row 0). For n = 0 to 127 in order, one
   write burst with the pattern P(n) in word 0 and the complement of P(n) in
   words 1 to 159, then one read burst whose word at column 0 is compared
   with P(n). P(n) is a walking one, 1 << n, for n < 64, and a walking zero,
   the complement of 1 << (n - 64), for n >= 64. That is 256 bursts.

2. **Address bus**. The test set holds 23 words: index 0 is word 0, and index
   i = 1 to 22 is the word whose address has only bit i - 1 set. Indices 1 to
   8 are columns 1, 2, 4 ... 128 of bank 0, row 0. Indices 9 to 20 are column
   0 of rows 1, 2, 4 ... 2048 in bank 0. Indices 21 and 22 are column 0 of row
   0 in banks 1 and 2. Every word written in this phase holds the value V(w)
   of its own word address w: bits 63:54 hold 0x296, bits 53:32 hold w, bits
   31:22 hold 0x169 and bits 21:0 hold w. No complement of one value equals
   another value, because bits 63:54 differ. V(i) below stands for the value
   of test-set index i. The 15 rows that hold the test set are visited in the
   order bank 0 row 0, bank 0 rows 1 to 2048, bank 1 row 0, bank 2 row 0.

   a. Fill: one write burst to each of the 15 rows, with V(w) in every word.
   b. For j = 0 to 22 in order: one write burst to the row of index j that
      writes it as the fill does, but with the complement of V(j) in word j.
      Then one read burst of each of the 15 rows, in the order above,
      comparing all 23 words of the test set: word j with the complement of
      V(j) and every other word i with V(i). Then one write burst that
      writes the row of index j again as the fill does.

   That is 15 + 23 x 17 = 406 bursts and 23 x 23 = 529 compared reads. No
   write of this phase is masked, so a DQM fault cannot show here.

3. **Masks**, at word 0. Device 0 holds data bits 31:0 and is masked by
   ``sdram_dqm[0]``, device 1 holds bits 63:32 and is masked by
   ``sdram_dqm[1]``. For device d = 0, then 1: one write burst of zeros in
   every word with no mask, one write burst with all ones in word 0 written
   with DQM bit d set and bit 1 - d clear and every other word masked, then
   one read burst comparing word 0. The expected word has zeros in device d
   and ones in the other device (0xFFFFFFFF00000000 for d = 0,
   0x00000000FFFFFFFF for d = 1). That is 6 bursts and 2 compared reads.

4. **Array**, every word that the field store can use: rows 0 to R - 1 of
   all four banks, columns 0 to 159. Four passes run in turn: write the
   sequence, read and compare it, write its complement, read and compare the
   complement. Each pass visits the rows in ascending order and, within each
   row, banks 0 to 3, one burst each, so consecutive bursts are in different
   banks. Word n of a pass is the word at row r, bank b, column c with
   n = (4r + b) x 160 + c. Its value is x(n) in the first two passes and the
   complement of x(n) in the last two, where x is the xorshift sequence

   x(0) = 0x9E3779B97F4A7C15, and x(n + 1) = s3 with
   s1 = x(n) ^ (x(n) << 13), s2 = s1 ^ (s1 >> 7), s3 = s2 ^ (s2 << 17),

   on 64-bit words with logical shifts. Its period is 2^64 - 1, so no two
   words of a pass have a value that one alias could explain. That is
   16 R bursts (46,080 for A = 360) and 8 x 160 R compared reads.

Results
~~~~~~~

Each phase counts its failing compared reads, records the address of the
first one, and ORs the difference of every failing read into the mask. A
compared read fails when any of its 64 bits differs from the expected word.
The count, address and mask start from zero at each phase, and a phase passes
when its count is zero at its end. The count stops at 65,535.

========== ================================ ===================== ==========================
Phase      Compared words                   First address         Mask
========== ================================ ===================== ==========================
1 data     word 0 of each of the 128 reads  always 0              lines that differed
2 address  the 23 words of every read round first failing word    bits that differed in any
                                            of the test set       failing word
3 masks    word 0 of the 2 reads            always 0              bits that differed
4 array    every word of both read passes   first failing word    bits that differed in any
                                                                  failing word
========== ================================ ===================== ==========================

Reads are compared in the order the engine issued them and, within one burst,
in column order. In phase 2 the first failing word of the bank 0, row 0 burst
is therefore the one with the lowest column.

These are the outcomes for the usual board faults, with every other line
good:

============================== ===== ======================================
Fault                          Phase Count and mask
============================== ===== ======================================
one data line stuck high or    1     64 failing reads, the mask holds that
low                                  line
two data lines shorted         1     the mask holds both lines
an address or bank line stuck  2     the mask and first address depend on
or shorted                           the aliased words, count above zero
DQM line of device d stuck low 3     1 failing read, the mask holds the 32
                                     bits of device d
DQM line of device d stuck     1     128 failing reads where the lines keep
high                                 their level, 96 with a pull either
                                     way, the mask holds the 32 bits of
                                     device d
a bad cell or a row aliased    4     one failing read per bad word and pass
past the field store's rows
============================== ===== ======================================

A DQM line stuck high is found in phase 1, not phase 3, because its device
takes no write and never drives a read. Phase 3 then names the line that is
stuck low.

Phase 1 writes the complement of P(n) after word 0 so that such a device
fails whatever its undriven lanes read. ``sdram_dq`` has no pull
(``PULLMODE=NONE``), so a lane that no device drives keeps the level last
driven onto it. In phase 1 that is word 159 of the write burst just before
the read, the complement of P(n), and every compared read then differs in all
32 bits of the device. Had word 159 held P(n), the kept level would be the
expected one and phase 1 would pass. A lane held by a weak pull instead reads
a constant level. Each bit of P(n) is 1 for 64 of the 128 patterns and 0 for
the other 64, so a constant differs from each bit in at least one read, and
the mask again holds all 32 bits. The device's half of P(n) is all zeros for
32 patterns and all ones for another 32, so with a pull down or a pull up 32
reads pass and 96 fail. The other faults of the table show in word 0, which
the devices drive on every read, so the words after it do not change their
outcome.

Status bits 6:4 of ``MEM_TEST_STATUS`` show the phase in progress while the
test is busy (0 until the engine has the command port). After a pass they
read 0, after a failure the failing phase, and after a test that was ended
before it finished the phase in progress at that moment.

Start and hand-over
~~~~~~~~~~~~~~~~~~~

A start does to the field store exactly what a mem reset does to its
crossings and arbiter. In the mem cycle after the engine takes a start it
raises ``hold``, and the field store registers ``rst_mem`` or ``hold`` into
the reset of the mem side of every channel crossing, of the arbiter and of
its credit and take logic. The crossings then go through their reset
handshake with dec as they do for a mem reset. Every queued request,
descriptor and word is dropped, ``store_ready`` falls in dec, and the
de-interlacers forget the words they are owed. The controller itself is not
reset.

The engine then waits until the controller reports ``idle``: it is
initialized, holds no burst in its slots, and has no write or read word left
in its pipeline. Words of a read burst that was granted before the start
reach no FIFO, and write bursts granted before the start are finished with
every word masked, because their channel is no longer up. Only then does the
engine take the command port (``owner`` rises) and issue its first burst. A
start before the SDRAM has finished initialization, or while the field store
is restarting, is taken the same way, and the first test burst waits for the
initialization.

At the end the engine issues nothing more, waits for ``idle`` and for its
last compare, writes the result, and drops ``owner`` and then ``hold``. The
crossings come out of reset through their handshake into the field store's
normal restart, as after a mem reset, and ``store_ready`` returns in dec when
every crossing reports both sides released. The array then holds test
patterns, so every channel sends flagged frames until it has written new
fields.

The command multiplexer takes ``req_valid``, ``req_write``, ``req_bank``,
``req_row``, ``req_tag``, ``wr_data`` and ``wr_mask`` from the engine while
``owner`` is high and from the arbiter otherwise. Every engine output into it
comes from a flip-flop, and ``owner`` changes only while the controller is
idle and the arbiter is held.

The engine loads its next burst into its request register only in a cycle in
which that register is empty, never in the cycle in which the controller
takes the last one. This costs one cycle between two bursts, which the
controller's next slot hides, and keeps ``req_ready`` off the engine's
position counters. The durations below are unchanged.

Refresh and channels during the test
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Refresh needs nothing from the engine. The controller holds back the next
burst while a refresh is due, as it does for the arbiter, so the refresh
bound of *Burst schedule* holds during the test.

While the test runs, ``store_ready`` is low for every channel. Each enabled
channel keeps its frame timer and sends flagged frames with reason bit 1
(field store not ready) at the nominal rate, or at its camera's rate while
the camera is locked. The line SRAMs and ports see the same traffic as in any
flagged frame, so no packet is lost and the lanes keep their load. Channel and
port settings written during the test take effect as at any other time.

Ending early
~~~~~~~~~~~~

A running test ends before it finishes in any of these cases:

=============================== ===========================================
Case                            Seen in mem as
=============================== ===========================================
second start                    a start while busy
dec reset                       the control block's copy of ``rst_dec``
                                through a two-flop synchronizer into mem
                                (``test_dec_reset``), high in any cycle of
                                the test
ref reset                       the test crossing's link falls
mem reset                       the engine itself is reset
=============================== ===========================================

In the first three cases the engine registers the cause, then stops issuing
bursts, freezes the count, address and mask, hands the port back as at a
normal end, and reports busy 0, done 1, pass 0, bit 3 set and the phase in
progress. A second start never starts another test. A test started while dec
is in reset therefore ends at once with phase 0.

A mem reset clears the engine, so the register side makes the same result
itself from its last copy: when the crossing to mem goes down while its copy
says busy, it clears busy and sets done and bit 3, keeping the phase, count,
address and mask of that copy. The copy is refreshed every status round, so
failing reads of the last microsecond or so before the reset can be missing
from it. A ref reset clears the register side's result to zero.

Result crossing
~~~~~~~~~~~~~~~

``ks_mem_test_sync`` carries the start from ref to mem and the result from
mem to ref through one pair of reset bridges. The start is a request toggle
with its answer, so a start written while mem is in reset is taken once mem
is released and the bridges are up. The result is one held word, refreshed
in every status round. It carries the answer toggle of the last start that
mem took and a valid bit, which mem sets at a start and clears while the
link is down, that is after its own reset and during a ref reset.

The register side copies a round only while the link is up, and only when
it is valid and its answer matches the last start sent. A result that mem
made before a start, or the cleared result after a mem reset, therefore
never replaces the register side's own. The link test is needed because a
mem reset clears the answer of a round in flight, which can complete that
round with a word held before the reset. On a start write the register side
sets busy and clears the rest of its copy at once, unless its copy is
already busy, so a read straight after the start shows busy 1. A read of
``MEM_TEST_STATUS`` copies this result into the register file's result
shadow.

Duration
~~~~~~~~

The controller's burst spacing of *Turnarounds* gives the time. Phases 1 to 3
stay in one or few banks and take 167 cycles a burst, the array phase changes
bank with every burst and takes 160, and refresh adds 16 cycles in every 1701.

============== ======================== ==================== ==============
Phase          Bursts                   Cycles               At 135 MHz
============== ======================== ==================== ==============
1 data bus     256                      256 x 167 = 42,752   0.32 ms
2 address bus  406                      at most 67,802       0.50 ms
3 masks        6                        1,002                0.01 ms
4 array        16 R = 46,080            7,372,800            54.61 ms
refresh        every 1701 cycles        about 70,400         0.52 ms
total                                   about 7,555,000      55.96 ms
============== ======================== ==================== ==============

To this add the wait for the bursts that the controller held at the start
(at most two, 340 cycles) and a few tens of cycles between phases. A test
started before the SDRAM is initialized waits up to ``INIT_CYCLES`` more
(200 us). A test that fails stops at the end of its failing phase, so a data
bus fault ends after about 0.3 ms. With the testbenches' A = 8, R = 64 and
the array phase takes 163,840 cycles, about 278,000 for the whole test.

The self-check ``fs_memtest`` measures the time from the start pulse in mem
to the fall of busy, with an SDRAM model that keeps the controller's timing:

================ ================ ================
A                Measured cycles  At 135 MHz
================ ================ ================
8                277,482          2.06 ms
360              7,546,522        55.90 ms
================ ================ ================

The run at A = 360 is the same bench built with ``-DTEST_LINES=360``, which
``make test`` does not run.

Engine ports
~~~~~~~~~~~~

Every output of ``ks_sdram_test`` is registered. A testbench of the engine
drives it through ``ks_field_store``, whose ``test_start``, ``test_link``,
``test_dec_reset`` and ``test_result`` ports reach the engine directly, with
the controller and an SDRAM model behind it. The synchronizer of the dec
reset sits in ``ks_mem_test_sync``, so a testbench of the field store alone
drives ``test_dec_reset`` as a mem-domain level.

===================== === ===== ===============================================
Port                  Dir Width Meaning
===================== === ===== ===============================================
``clk``, ``rst``      in  1     mem clock and reset
``start``             in  1     one-cycle pulse: a start written by the SoC
``link``              in  1     the test crossing is up, low ends a test
``dec_reset``         in  1     dec reset synchronized into mem
``hold``              out 1     hold the store's crossings and arbiter
``owner``             out 1     the engine drives the command port
``ctrl_idle``         in  1     the controller's ``idle``
``req_valid`` to      --  --    as the controller's request port, 12-bit tag
``req_tag``
``wr_take``,          in  1, 12 the controller's write word port
``wr_first``,
``wr_tag``
``wr_data``           out 64    registered, two cycles after its take
``wr_mask``           out 2     DQM of device 1 and device 0 for that word
``rd_valid``,         in  1, 12 the controller's read word port
``rd_tag``,
``rd_data``                 64
``result``            out 110   {valid, status 6:0, count 15:0,
                                address 21:0, mask 63:0}
===================== === ===== ===============================================

``result`` holds the status byte of ``MEM_TEST_STATUS`` in bits 108:102
(bit 102 busy, 103 done, 104 pass, 105 ended, 108:106 phase), the count, the
address and the mask as the registers give them, and ``valid`` in bit 109.
After ``rst`` it is all zero. ``test_result`` of ``ks_field_store`` is this
vector, and ``test_start``, ``test_link`` and ``test_dec_reset`` are
``start``, ``link`` and ``dec_reset``.

Note that the address phase reaches rows 1 to 2048 and banks 1 and 2
regardless of A, so an SDRAM model that flags rows beyond the field store's
R must allow them while the test runs.

Ports
-----

``ks_field_store``
~~~~~~~~~~~~~~~~~~

The channel ports are those of the specification's *Field store, channel
side*, packed as vectors with channel c in slice c (``wr_data[64c+63:64c]``).

===================== === ========= ============================================
Port                  Dir Width     Meaning
===================== === ========= ============================================
``clk_dec``           in  1
``rst_dec``           in  1
``clk_mem``           in  1
``rst_mem``           in  1
``wr_start``          in  4         per channel, see the specification
``wr_buffer``         in  2 x 4
``wr_line``           in  9 x 4
``wr_valid``          in  4
``wr_data``           in  64 x 4
``rd_req_valid``      in  4
``rd_req_ready``      out 4
``rd_req_buffer``     in  2 x 4
``rd_req_line``       in  9 x 4
``rd_req_half``       in  4
``rd_valid``          out 4
``rd_data``           out 64 x 4
``rd_ready``          in  4
``store_ready``       out 4
``store_error``       out 4
``test_start``        in  1         mem, a start of the SDRAM test
``test_link``         in  1         mem, the test crossing is up
``test_dec_reset``    in  1         mem, the dec reset, synchronized
``test_result``       out 110       mem, the engine's ``result``
``cke`` to ``dq_in``  --  --        the controller's SDRAM ports, passed through
===================== === ========= ============================================

``ks_sdram_ctrl``
~~~~~~~~~~~~~~~~~

===================== === ===== ==============================================
Port                  Dir Width Meaning
===================== === ===== ==============================================
``clk``, ``rst``      in  1     mem clock and reset
``ready``             out 1     initialization done
``idle``              out 1     ready, no burst held and no word in flight
``req_valid``         in  1     a burst: direction, bank, row, tag
``req_ready``         out 1     the next slot is free (registered)
``req_write``         in  1
``req_bank``          in  2
``req_row``           in  12
``req_tag``           in  12    returned with the burst's words
``wr_take``           out 1     a write word is taken this cycle
``wr_tag``            out 12
``wr_first``          out 1     with ``wr_take``: word 0 of a burst
``wr_data``           in  64    the word taken, two cycles after its take
``wr_mask``           in  2     DQM of device 1 and device 0 for that word,
                                with ``wr_data``
``rd_valid``          out 1     ``dq_in`` holds a read word
``rd_tag``            out 12
``rd_data``           out 64
``cke`` to ``we_n``   out 1     registered command
``ba``, ``a``         out 2, 12
``dqm``               out 2     one bit per device, all four byte masks
``dq_out``            out 64
``dq_drive``          out 1     registered output enable
``dq_in``             in  64    from the top level's capture register
===================== === ===== ==============================================

======================== ======= ============================================
Parameter                Default Meaning
======================== ======= ============================================
``ACTIVE_LINES``         360     field store only, sets ceil(A / 4) in the row
``BURST``                160     words a burst
``TAG_WIDTH``            2       controller only, 12 in the field store
``INIT_CYCLES``          27000   power-up wait
``REFRESH_INTERVAL``     1700    cycles from one refresh until the next is due
``READ_CAPTURE``         9       set by the top level, see *I/O timing*
``READ_TO_WRITE``        5       see *Turnarounds*
======================== ======= ============================================

Models
------

``make model`` runs two Murphi models with rumur and a copy of each with a
fault planted in it, which must be caught. The whole run takes under two
minutes.

Protocol model
~~~~~~~~~~~~~~

``model/murphi/fs_protocol.m`` has one camera's writer and the de-interlacer's
reads against the four-buffer rotation, with the write FIFO, the read request
FIFO, the controller's two burst slots, the shared read FIFO with its credit
rule and a mem-side view of the read pointer that lags by any amount. Line
ticks advance the camera and the output. It is the smallest size at which a
field's writes meet the reads of two frames: two lines a field, three ticks a
field, one burst a line in two halves, a read FIFO of three bursts and D = 3.
A message that a state does not expect is an error: a write FIFO or read FIFO
overflow, a word of the wrong field, line or order at the reader, a write over
a line that still owes a read, and a read of a line that owes none.

The model leaves out resets, refresh, the arbiter's channel choice (any
grant order is allowed) and the other three channels. It assumes the write
guarantee of rule 2 by letting a tick pass only when no write waits.

SDRAM model
~~~~~~~~~~~

``model/murphi/sdram_pipeline.m`` is the controller's scheduler cycle by cycle
with its bank table, the end-slot start, the early ACTIVE, the delayed
PRECHARGE and refresh, against a checker that plays the SDRAM. The checker
enforces tRCD, tRP, tRAS, tRC, tRFC, tRRD and tWR, opens and closes banks,
checks the row of every column command, returns read words CL cycles later and
reserves the data bus for two cycles after the last read word. It checks that
every burst has exactly its words in order, that captured words belong to
their burst, that refreshes are no further apart than the limit and that a
burst in the next slot always starts. The arbiter offers any burst in any
cycle. Two banks, two rows and five-word bursts stand in for the real sizes.
Initialization and the mode register are left out.

Results
~~~~~~~

================================== ============================================
Run                                Outcome
================================== ============================================
protocol, nominal                  no error, 21,816 states
read back in the same tick         a read of B(m) line 0 granted before its
                                   write returns B(m-2), which owes no read
no credit rule                     read FIFO overflow
three buffers                      T(m+1) overwrites B(m-1) before frame m reads
                                   it
data needed before it may be read  deadlock: the output tick waits for a read
                                   that rule 2 does not yet allow
SDRAM, nominal                     no error, 537,156 states
read to write gap of 4             data bus driven by both sides
write started at a read's end slot data bus driven by both sides
tRCD one cycle short               tRCD violated
device with tWR of 3 cycles        tWR violated
ACTIVE while a refresh is due      refresh late
bank never closed                  burst never starts
end-slot start, early ACTIVE       both reached (a planted error fires)
================================== ============================================

Decisions
~~~~~~~~~

The models settled these points, which the sections above state as rules.
The write guarantee of rule 2 is needed because the read request and the
write descriptor cross in separate FIFOs, and nothing else orders them. The
credit must count granted words that have not yet arrived, not only the
FIFO's fill. A write may never start at a read's end slot. The refresh must
block the next ACTIVE, not only the next burst, or a stream of bursts puts it
off past the limit. The refresh limit in the model grows by two bursts, which gives the
bound of 2028 cycles above.

Tests
-----

Each counterexample above is a directed test, and the others cover the
remaining rules. Every test checks ``store_error`` low unless it says
otherwise, and words in request order.

======================= ======================================================
Test                    Case
======================= ======================================================
read after write        Write a half line and request it exactly one line
                        period after its last word, while the seven other
                        queues are kept busy: the new data comes back.
credit                  Request three half lines and hold ``rd_ready`` low:
                        the fourth request is not granted, no word is lost,
                        and taking 160 words lets it through.
three streams           Interleave B(m), B(m-1) and T(m) requests of one
                        channel with another channel's: each channel's words
                        come back in its own request order.
addresses               Write the same line number into all four buffers of
                        two channels, read each back: no aliasing.
read to write           A read burst followed by a write burst: the WRITE is
                        5 or more cycles after the read's end, and the strict
                        SDRAM model sees no bus conflict.
write to read           A write burst followed by a read in another bank: the
                        READ ends the write at its end slot.
same bank               Both halves of one line back to back: PRECHARGE,
                        tRP, ACTIVE and tRCD between them.
refresh under load      All channels at full rate for 2 ms: refreshes are
                        never more than 2109 cycles apart.
full write FIFO         Stop the mem side (hold ``rst_mem``) during a line:
                        nothing is written, then with a full FIFO a half
                        line is dropped whole with 160 ``store_error`` pulses.
short line              ``wr_start`` after 200 words: the second half is
                        written masked after word 40, and the next line is
                        whole.
mem reset               ``rst_mem`` alone mid-burst: ``store_ready`` falls,
                        returns after initialization, no stale word reaches
                        ``rd_data``, and a request in the first cycle after
                        ``store_ready`` rises is served.
dec reset               ``rst_dec`` alone mid-burst: words of old reads are
                        discarded, and a write in the first cycle after
                        ``store_ready`` rises is stored.
======================= ======================================================

Unit testbench
~~~~~~~~~~~~~~

``make test`` runs ``tb/field_store/tb_field_store.sv`` in Verilator with
``ACTIVE_LINES`` = 8, a 400-cycle power-up wait and a simple SDRAM model. The
model checks tRCD, tRP, tRAS, tRC, tRRD, tRFC, tWR, bank states, exactly 160
words a burst, the read-to-write gap and the refresh interval, and returns
read words ``READ_CAPTURE`` cycles after the READ. The testbench writes every
buffer of every channel, reads three streams a channel with and without a
stalled reader, writes one buffer at the camera's peak rate while the others
are read, and runs the read-after-write, short line, mem reset and dec reset
cases of the list above. A copy whose model returns read words a cycle early
must fail.

``make test`` also lints both modules, compiles them in Icarus and runs a
short four-state reset run there. It then runs the unit testbench on the
netlist that yosys makes with the testbench's parameters, where the write
FIFOs are ``PDPW16KD`` instances simulated by the primitive model. A copy of
that netlist with the EBR output register switched off must fail.

======================= =====================================================
Check                   Result
======================= =====================================================
``fs-unit``             138,668 read words in order and equal, no timing
                        error, refreshes at most 2006 cycles apart
``fs-unit-negative``    words a cycle early are caught
``fs-lint``             verilator -Wall clean, a planted unused signal is
                        caught
``fs-icarus``           compiles in ``iverilog -g2012``
``fs-xcheck``           no unknown control output from reset to
                        ``store_ready``, a planted unknown ``wr_valid`` is
                        seen at ``store_error``
``fs-netlist``          138,668 read words in order and equal on the netlist,
                        and the netlist without the EBR output register is
                        caught
``fs-memtest-good``     started through ``ks_mem_test_sync``: the SDRAM test
                        passes on a good memory, busy on the register side at
                        once, ``store_ready`` low during the test and back
                        after it, the register side's result equal to the
                        engine's, a second start ends a test in phase 1, a mem
                        reset at 12 phases of the result loop ends a test
                        there and the ended result stays, and a start written
                        during a mem reset runs after it
``fs-memtest-dq17``     data line 17 stuck low: phase 1 fails with 64 failing
                        reads, address 0 and mask 0x20000
``fs-memtest-dqm1``     DQM line of device 1 stuck low: phase 3 fails with one
                        failing read and mask 0xFFFFFFFF00000000
``fs-memtest-negative`` the stuck data line run against the good-memory
                        expectation fails
``fs-memtest-link-``    a copy of ``ks_mem_test_sync`` that takes result
``negative``            rounds while the link is down fails the mem reset
                        cases
======================= =====================================================

``fs-memtest`` runs ``tb/field_store/tb_sdram_test.sv``, a short self-check of
the engine with a plain SDRAM model that checks no command timing. The
engine's own testbench with planted board faults and the top-level SDRAM test
scenarios are separate.

The full write FIFO, four-channel refresh-under-load and three-streams
interleaving cases are left to the independent testbench.

Known issues
------------

Out of context, with the SDRAM test engine, clk_mem reaches 177.1 to
179.8 MHz on seeds 1 to 4 and misses the 180 MHz target on all four by up to
1.6 %. The same run of the field store without the engine gave 181.3,
187.9, 176.8 and 175.9 MHz. The worst paths are a write FIFO's read enable
into its EBR (seeds 1 and 3), the arbiter's read choice (seed 2) and the
engine's burst position (seed 4). The real rate of 135 MHz is met on every
seed with 31 % or more to spare.
