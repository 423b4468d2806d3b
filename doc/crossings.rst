Clock domain crossings
======================

Every signal that passes between two clocks goes through one of four
mechanisms: a dual-clock FIFO with Gray-coded pointers (``ks_cdc_fifo``), a
request and acknowledge loop that moves a held word whole (``ks_cfg_sync``
and the status part of ``ks_stat_sync``), a free-running Gray event pointer
(the counter part of ``ks_stat_sync``), or a plain two-flop synchronizer
(``ks_sync``) for single levels whose exact timing does not matter. Resets
are asserted asynchronously and released through ``ks_reset_sync`` in each
domain. Every crossing that holds state between its two sides is reset as a
unit by a pair of ``ks_reset_bridge`` handshakes.

Crossings by instance
---------------------

=============================== ============ ===== ===========================
Instance                        From, to     Count Mechanism
=============================== ============ ===== ===========================
``ks_field_store`` write_fifo   dec, mem     4     FIFO 64 x 512, 2 EBR with
                                                   output register
``ks_field_store`` desc_fifo    dec, mem     4     FIFO 16 deep, write
                                                   descriptors
``ks_field_store`` request_fifo dec, mem     4     FIFO 12 x 16, read requests
``ks_field_store`` read_fifo    mem, dec     4     FIFO 64 x 512, 2 EBR
``ks_line_sram`` tags           dec, byte    4     FIFO 29 x 8, line tags
``ks_line_sram`` storage        dec, byte    4     line RAM, read only after
                                                   the entry's tag has crossed
                                                   through the tags FIFO
``ks_csi_gearbox``              byte, sclk   2     16-word FIFO with its own
                                                   Gray pointers and a reset
                                                   bridge pair
``ks_cfg_sync`` lane 0          ref, dec     1     held word of 16 bits,
                                                   request and acknowledge
``ks_cfg_sync`` lane 1          ref, byte    1     held word of 134 bits,
                                                   request and acknowledge
``ks_stat_sync`` dec_stat       dec, ref     1     20 status bits held, 16
                                                   Gray event pointers of 7
                                                   bits
``ks_stat_sync`` timestamp_stat dec, ref     1     32-bit timestamp held, one
                                                   event pointer tied off
``ks_stat_sync`` adc_stat       dec, ref     1     196 bits of ADC input check
                                                   held, cleared in dec at each
                                                   copy, one event pointer tied
                                                   off
``ks_stat_sync`` mem_stat       mem, ref     1     1 status bit held, one
                                                   event pointer tied off
``ks_mem_test_sync`` mem_test   ref, mem     1     SDRAM test start as a
                                                   request toggle and its
                                                   answer, one synchronizer
                                                   each way
``ks_mem_test_sync`` mem_test   mem, ref     1     SDRAM test result, 111 bits
                                                   held, request and
                                                   acknowledge
``ks_mem_test_sync``            dec, mem     1     two-flop synchronizer on
dec_reset_sync                                     the control block's dec
                                                   reset copy, which ends a
                                                   running SDRAM test
``ks_stat_sync`` byte_stat      byte, ref    1     4 status bits held, 24
                                                   Gray event pointers of 7
                                                   bits
``ks_stat_sync`` sclk_a_stat,   sclk, ref    2     one Gray event pointer of 7
sclk_b_stat                                        bits (gearbox underflow),
                                                   status tied off
``ks_i2c_slave`` line_sync      pins, ref    1     two-flop synchronizer on
                                                   SCL and SDA, then a filter
``ks_resets`` status_stage      all, ref     1     two-flop synchronizer on
                                                   PLL locks and domain resets
``ks_eclk_start`` lock_stage    PLL, ref     2     two-flop synchronizer
``ks_reset_sync``               board, each  6     asynchronous assert,
                                                   release after three flops
``ks_io_sdram`` pin_reset       mem cause,   85    one ``ks_reset_sync`` a
                                mem                SDRAM pin, set from the
                                                   asynchronous mem reset
                                                   cause
=============================== ============ ===== ===========================

Dual-clock FIFO
---------------

``ks_cdc_fifo`` keeps a binary and a Gray pointer on each side, one bit wider
than the address. Each side sends its Gray pointer through a two-flop
synchronizer, converts it back to binary in a register, and compares it with
its own pointer by equality. The read side shows its first word ahead in the
RAM output register, so ``rd_data`` is valid whenever ``rd_empty`` is low and
``rd_en`` takes it. ``wr_free`` and ``rd_count`` lag the other side by up to
four cycles of the reading clock and are never optimistic.

========================== ========= ===== ===================================
Port                       Dir       Width Meaning
========================== ========= ===== ===================================
``wr_clk``, ``wr_rst``     in        1     write clock and its reset
``wr_en``, ``wr_data``     in        1, W  write, taken when ``wr_full`` is low
``wr_full``                out       1     no write is taken this cycle
``wr_free``                out       L+1   free entries, 0 until ready
``wr_ready``               out       1     both sides out of reset and the
                                           handshake complete
``rd_clk``, ``rd_rst``     in        1     read clock and its reset
``rd_en``                  in        1     takes ``rd_data`` when
                                           ``rd_empty`` is low
``rd_data``                out       W     head word
``rd_empty``               out       1     no word to take this cycle
``rd_count``               out       L+1   words held, 0 until ready
``rd_ready``               out       1     as ``wr_ready``
========================== ========= ===== ===================================

W is ``WIDTH`` and L is ``DEPTH_LOG2``. ``wr_full`` and ``rd_empty`` are also
asserted while their side is not ready, so you need not gate ``wr_en`` or
``rd_en`` yourself. The memory is inferred as EBR, or as LUT RAM when it is
small.

Set ``OUTPUT_REGISTER`` (default 0) when the 4.26 ns clock to output of an
unregistered EBR limits the reading clock. The FIFO then instantiates
``PDPW16KD`` tiles of 512 x 36 with the EBR output register (0.72 ns), so L
must be 9 or less. The read latch and the output register form a pipeline
that stalls as a whole, and the FIFO prefetches into it, so the port behaves
as before: the head word is shown ahead and ``rd_en`` can take a word in
every cycle. ``rd_count`` includes the words in the pipeline. Simulation uses
the inferred array, since the instance is only elaborated when ``SYNTHESIS``
is defined, and the smoke test runs the instance against a model of the
primitive. The field store's write data FIFOs use this option.

Reset handshake
---------------

``ks_reset_bridge`` is one side of the handshake, and every crossing has one
on each side, wired crosswise. Each side sends three levels to the other:
``req`` (my side was reset and needs a restart), ``ack`` (my pointers are zero
and I do not sample yours) and ``run`` (my side has restarted). The other
side's levels arrive through a two-flop synchronizer.

#. A reset sets ``req`` and clears ``run`` at once. The side's pointers are
   frozen, not zeroed, because the other side may still be sampling them.
#. The other side sees ``req``, stops, clears its own pointers and its
   synchronizers, and raises ``ack``. Its ``ack`` follows ``req`` with its
   synchronizer delay, and it raises ``ack`` only in a cycle in which it
   zeroes its pointers.
#. When the reset has ended and ``ack`` arrives, the first side zeroes its
   pointers (``clear``) and drops ``req``.
#. The other side drops ``ack``. When the first side sees that, it raises
   ``run``, and the other side raises its own ``run`` when it sees it.
#. A side is ready, and takes transfers, while its own ``run`` and the other
   side's ``run`` are high and the other side's ``req`` is low.

When both sides are reset together, each acknowledges the other and both
restart. The sequence keeps three properties, which the FIFO testbench checks
on every cycle:

* A pointer is zeroed only while the other side holds its synchronizer of
  that pointer cleared, so the other side never samples a jump.
* Neither side takes a transfer until both sides have raised ``run`` after
  the last reset.
* A side whose reset is shorter than a synchronizer delay still completes the
  whole sequence, because ``req`` stays high until ``ack`` arrives.

A restart takes about nine cycles of each clock after the later reset ends.
A write taken within four write cycles after the read side's reset begins can
still be lost, because the write side learns of the reset through its
synchronizer.

Configuration crossing
----------------------

Each lane of ``ks_cfg_sync`` runs a request and acknowledge loop without
pause while both sides are ready. The ref side copies every setting of its
destination into a held word and toggles ``request``. The destination loads
the whole word when the toggle arrives, raises ``cfg_valid`` and answers by
toggling ``answer``. When the answer returns, ref starts the next round with a
fresh copy.

Each toggle passes a two-flop synchronizer, which takes at most three edges
of the receiving clock, and one more edge acts on it. The destination loads
the word at most four of its cycles after the request toggles. Ref starts the
next round at most five ref cycles after the answer toggles. In the worst
case a register is written just after ref copied the word, so the new value
waits for the round in progress and then travels in the next one:

   5 ref cycles + 8 destination cycles = 185 ns + 108 ns = 0.30 us

for byte (74.25 MHz), and 0.29 us for dec (81 MHz). The register file
applies every byte of one I2C transfer in the same ref cycle, at its STOP, so
the settings of one transfer always travel in one word, and a setting reaches
dec and byte within 0.3 us of that STOP.
The byte word holds the channel enables, the port map, the port-down bits and
both VC maps beside the D-PHY counts, so a transfer that writes several of
them reaches the port scheduler in one byte cycle.

A reset of either side clears ``cfg_valid``, and the first complete word
after the restart sets it again. A destination reset also clears the
settings there, while a ref reset leaves the destination's last complete set
in use, so a port can still finish its exit sequence. The ref domain is reset
only by the board reset, which resets every domain, so the crossing always
restarts from the register reset values on both sides. The units that
use a setting apply it at their own boundary (the frame timer at a frame
start, the port scheduler while the port is idle).

Status and event crossing
-------------------------

The status loop of ``ks_stat_sync`` runs the other way: ref toggles a
request, the source copies its status bits into a held word in one cycle and
answers, and ref loads the word. While the crossing is not ready the status
reads 0.

Each event input drives a 7-bit Gray pointer in its source domain that steps
once per event pulse. The pointer has no reset and starts from the flop
initial value, so it never jumps and a reset of the source loses no event.
The pointer reaches ref through a two-flop synchronizer. The register file
keeps, for each of its 36 counters, the pointer value it saw at its last
visit, and a visit adds the steps made since then. Visits come at most 37 ref
cycles apart (the sweep of 36 and one read), in which dec makes at most 111
steps and byte 102, so the 7-bit pointer cannot wrap between two visits. This
holds at the design clocks only: a source a third faster, as in the
out-of-context runs, could make 148. The gearbox underflow pointers of the
two sclk domains feed only the sticky ``PORT_ERRORS`` bits, which compare
each pointer with its value one ref cycle earlier. During a ref reset the kept values
follow the pointers on every cycle, so counting starts exactly at the end of
the reset.

Timestamp crossing
------------------

``timestamp_stat`` is a status loop of its own whose status word is the 32-bit
``timestamp``, so the word is refreshed without waiting for the channel status.
Ref keeps the last complete word and reads 0 while the crossing is not ready.
A read of 0x0044 copies that word into the timestamp shadow on the ref edge
after the read strobe.

The age of the word at that copy follows from the loop. A round starts one ref
cycle after the last word was loaded. The request passes a two-flop
synchronizer into dec and reaches the edge that copies the count into the
held word at most three dec periods after it toggles. The answer passes back
and reaches the edge that loads the word in ref at most three ref periods
after the copy, and at least two. With T_ref = 37.04 ns and T_dec = 12.35 ns:

================================================= ===================
Step                                              At most
================================================= ===================
count copied in dec to the word loaded in ref     3 T_ref
word loaded to the next request                   T_ref
request to the next copy in dec                   3 T_dec
that copy to its load in ref                      3 T_ref
**age of a word just before the next load**       **7 T_ref + 3 T_dec
                                                  = 296 ns**
================================================= ===================

A word is more than 2 T_ref (74 ns) old when it is loaded. The value that a
read of 0x0044 returns is therefore the count that dec held 74 to 296 ns
(6 to 24 counts) before the copy. ``control_block`` checks every four-byte
read against the count at the copy and allows one count more for the clock
spread of its bench. It measured 10 to 19 counts on both seeds at commit
9fd3756, because ref and dec run at a fixed ratio of three.

A dec reset raises the source side's request, which ref sees through its
synchronizer, so the word reads 0 from at most 0.2 us after the reset begins.
The crossing restarts about nine cycles of each clock after the release, and
the first round then brings a count from the restarted counter. The shadow is
a register of the register file and is not touched by the dec reset.

In the place and route of commit 490c318 (seed 23) the crossing check listed
the timestamp word with 32 endpoints and a worst routed delay of 1.66 ns
against its bound of 74.07 ns.

ADC input check crossing
------------------------

``adc_stat`` is a status loop of its own whose status word is the four
channels' ADC input check sets (*Decode chain*, *ADC input check*). It differs
from the other status loops in two outputs. ``src_take`` is high in the dec
cycle in which the held word copies the status, and the channels start new
sets in that cycle. ``ref_load`` is high in the ref cycle after the word is
loaded into ``ref_status``, and the register file merges the word into its own
sets on the edge that ends that cycle. The held word and its load are those of
every status loop, so the crossing check sorts its 196 endpoints as a held
word.

The delay from a code at ``adc_code`` to the register side's set follows from
the loop, with the steps of *Timestamp crossing*. In the worst case the copy
falls in the cycle in which the code enters the dec set, so the code waits for
the next round.

================================================= ===================
Step                                              At most
================================================= ===================
code at ``adc_code`` to the new dec set            2 T_dec
that copy to the next copy (a whole round)         4 T_ref + 3 T_dec
next copy to its load in ref                       3 T_ref
load to the merge into the register side's set     T_ref
**code at adc_code to the register side's set**    **8 T_ref + 5 T_dec
                                                   = 358 ns**
================================================= ===================

A read strobe more than 0.36 us (29 samples) after a code is at ``adc_code``
therefore returns that code, and an earlier one may leave it to the next
read. No code is lost between reads whatever the delay, because dec empties
its set only in the cycle that copies it, and the register side empties its
set only in the edge that moves it into the shadow.

A dec reset raises the source side's request and stops the loop. A round
copied before the reset is merged if ref loads it before it sees the request,
and is lost otherwise, together with the dec sets that the reset empties.
The register side's sets and shadows are registers of the register file and
are reset only by ``rst_ref``.

In the place and route of commit 1e4c74e (seed 23) the crossing check listed
the ``adc_stat`` word with 196 endpoints and a worst routed delay of 2.06 ns
against its bound of 74.07 ns.

Timing bounds
-------------

Paths into the first flop of a synchronizer and from a held word into its
destination are not timed against either clock. Each must still meet the
bound below in the routed design. The bounds are checked in the routed report
of the whole design, and the figures from the out-of-context runs are given
until then.

===================================== ============================ ============
Path                                  Bound                        Out of
                                                                   context
===================================== ============================ ============
Gray pointer bits into the other      skew below one period of the 0.94 to
side's first stage (FIFO, gearbox,    source clock                 1.26 ns
event pointers)
``req``, ``ack``, ``run`` into the    none, single levels          1.11 ns
peer's first stage
held settings into ``loaded``         below two destination        1.25 ns
(ref to dec, byte)                    periods
held status into ``ref_status``       below two ref periods        1.40 ns
(dec, mem, byte to ref)
FIFO RAM write to read                below two read periods,      inside EBR
                                      the pointer's synchronizer
                                      delay
===================================== ============================ ============

The shortest bound is one period of sclk (6.7 ns), for the gearbox read
pointer, and the next is one period of mem (7.4 ns), for the field-store FIFO
pointers written in mem. The out-of-context figures come from ``make control_ooc``
and from a run of ``ks_control`` with all four clocks a third above their
rates.

Crossing check
--------------

``make pnr`` runs ``flow/crossings.py`` on the routed timing report of the
committed seed together with the synthesized netlist that was placed. Every
net whose driver and endpoint are clocked by different clocks is sorted by
the structure of the netlist, not by instance names:

* A synchronizer endpoint is a flop without a clock enable whose data input
  comes straight from a flop of the other clock, with no logic between, and
  whose output reaches only flops of its own clock that have no clock enable
  either (the second stage).
* A held-word endpoint is a flop whose clock enable depends, through at most
  four levels of logic, on the second stage of a synchronizer from the source
  clock, while the source flop's own clock enable depends in the same way on
  a synchronizer from the endpoint's clock. This is the request and
  acknowledge loop of ``ks_cfg_sync`` and ``ks_stat_sync``, in which the word
  is still while it is loaded. The source side may take its round through one
  registered step: a free-running flop of the source clock whose next state
  is computed, through logic only, from that second stage. This is the take
  of ``ks_mem_test_sync``, which loads the 111 result bits and toggles the
  answer in the same cycle, one cycle after the compare of the synchronized
  request, so that the wide load enable starts from a flip-flop. Only one
  such step is followed; a take computed from another take is refused.
* A path between two clocks of one VCO is synchronous. The check knows the
  two such pairs, sclk and ``sclk_90`` of each port, whose rising edges are an
  eighth of the sclk period apart once ``ks_eclk_start`` has aligned the
  dividers (*Clocks and resets*). nextpnr times neither, so each path is
  bounded by the time from its launch edge to the next capture edge: 4.21 ns
  from the falling sclk edge into ``sclk_90``, and 2.53 ns from ``sclk_90``
  into the falling sclk edge of the phase check. Hold is met by construction,
  because every launch edge trails the capture edge before it by at least
  2.5 ns.
* Reset and stop inputs (LSR, STOP) are counted apart, and paths to and from
  pins are left out, because the I/O budgets cover them.

Held-word endpoints are also grouped by the register that holds the word,
taken from the name of the source net. ``HELD_WORDS`` in the script lists the
eight held words of the design with their clocks: the two lanes of
``ks_cfg_sync`` (``control.settings.lane[0].hold`` and ``lane[1].hold``),
the status words of ``dec_stat``, ``mem_stat``, ``byte_stat``,
``timestamp_stat`` and ``adc_stat``, and the SDRAM test result
(``control.mem_test.hold``). Each listed word must be found in the report with its
clocks, and its worst routed delay must stay below two periods of its
destination clock, the bound of *Timing bounds*. A held word that is found
but not listed fails the check, as does a listed one that is missing, so a
new held word needs a line of its own. The table gets one row a held word.

Any other crossing endpoint fails the check, as does an endpoint that is not
a flop of the netlist. For each clock pair the worst routed delay of the
sorted endpoints must stay below the shorter of the two periods, which is
tighter than every bound in the table above. The check cannot tell a Gray
pointer from a bus of independent bits, so the Gray coding of the FIFO and
event pointers rests on the unit tests of ``ks_cdc_fifo`` and the control
block.

After every run the check plants four faults in copies of the real netlist
and must refuse each: a held word whose clock enable is removed, so that it
loads on every cycle, a first stage whose output also drives logic, a
gate placed between the source flop and a first stage, and a registered take
computed from the request before it is synchronized (on the SDRAM test
result, the one held word loaded through a take). A fourth copy of the
report stretches one path between clocks of one VCO past its window, and two
more leave the timestamp word out of the listing and stretch a held word past
two destination periods. Each of these must also be refused. Each case is a line of
``pnr.result`` (``pnr-crossings-negative``).

Routed figures of release 1.4
-----------------------------

The release run of 1.4 (commit bafa8b2, seed 23) passed the crossing check
with 16 clock pairs, 793 synchronizer and 508 held-word endpoints in eight
listed held words and 20 endpoints between clocks of one VCO. The held words
and their worst routed delays:

========== ========== ======= ======= ============================================
From       To         Worst   Bound   Held word
                      ns      ns
========== ========== ======= ======= ============================================
ref        dec        2.83    24.69   configuration lane 0, 20 endpoints
ref        byte       1.87    26.94   configuration lane 1, 124 endpoints
dec        ref        1.94    74.07   dec status, 20 endpoints
mem        ref        3.04    74.07   mem status, 1 endpoint
byte       ref        2.34    74.07   byte status, 4 endpoints
dec        ref        1.49    74.07   timestamp, 32 endpoints
mem        ref        3.34    74.07   SDRAM test result, 111 endpoints
dec        ref        1.68    74.07   ADC input check, 196 endpoints
========== ========== ======= ======= ============================================

The worst synchronizer delay of any pair is 3.49 ns (the SDRAM test's
snapshot request from ref into mem, bound 7.41 ns).

Routed figures of release 1.3
-----------------------------

The release run of 1.3 (commit 786b93b, seed 23) passed the crossing check
with 16 clock pairs, 793 synchronizer and 508 held-word endpoints in eight
listed held words and 20 endpoints between clocks of one VCO. The held words
and their worst routed delays:

========== ========== ======= ======= ============================================
From       To         Worst   Bound   Held word
                      ns      ns
========== ========== ======= ======= ============================================
ref        dec        1.76    24.69   configuration lane 0, 20 endpoints
ref        byte       1.53    26.94   configuration lane 1, 124 endpoints
dec        ref        2.31    74.07   dec status, 20 endpoints
mem        ref        2.38    74.07   mem status, 1 endpoint
byte       ref        2.12    74.07   byte status, 4 endpoints
dec        ref        1.53    74.07   timestamp, 32 endpoints
mem        ref        3.00    74.07   SDRAM test result, 111 endpoints
dec        ref        1.69    74.07   ADC input check, 196 endpoints
========== ========== ======= ======= ============================================

The worst synchronizer delay of any pair is 3.27 ns (``sdram_ready`` from mem
into dec, bound 7.41 ns).

Routed figures of release 1.2
-----------------------------

The release run of 1.2 (commit 98771bd, seed 23) passed the crossing check
with 16 clock pairs, 774 synchronizer and 201 held-word endpoints in six
listed held words and 20 endpoints between clocks of one VCO. The held words
and their worst routed delays:

========== ========== ======= ======= ============================================
From       To         Worst   Bound   Held word
                      ns      ns
========== ========== ======= ======= ============================================
ref        dec        1.60    24.69   configuration lane 0, 20 endpoints
ref        byte       1.70    26.94   configuration lane 1, 124 endpoints
dec        ref        1.89    74.07   dec status, 20 endpoints
mem        ref        0.92    74.07   mem status, 1 endpoint
byte       ref        1.86    74.07   byte status, 4 endpoints
dec        ref        1.46    74.07   timestamp, 32 endpoints
========== ========== ======= ======= ============================================

The worst synchronizer delay of any pair is 2.32 ns (``rst_sclk_a`` into the
reset status, bound 6.73 ns).

Routed figures of release 1.1
-----------------------------

The release run of 1.1 (commit a1c6c14, seed 23) passed the crossing check
with 16 clock pairs, 738 synchronizer and 153 held-word endpoints and 20
endpoints between clocks of one VCO. The worst routed delay of each pair:

========== ========== ======= ======= ============ ==============================================
From       To         Worst   Bound   Kind         Net
                      ns      ns
========== ========== ======= ======= ============ ==============================================
byte       dec        1.44    12.34   synchronizer line SRAM tag FIFO read pointer
byte       ref        2.99    13.47   synchronizer configuration lane answer
byte       sclk_a     1.12    6.73    synchronizer gearbox write request, port A
byte       sclk_b     1.48    6.73    synchronizer gearbox write pointer, port B
dec        byte       1.59    12.34   synchronizer line SRAM tag FIFO write pointer
dec        mem        2.01    7.41    synchronizer field store read FIFO pointer
dec        ref        2.39    12.34   synchronizer dec status answer
mem        dec        2.53    7.41    synchronizer field store write FIFO pointer
mem        ref        3.21    7.41    synchronizer mem status answer
ref        byte       1.91    13.47   synchronizer byte status request
ref        dec        1.44    12.34   held word    configuration lane 0
ref        mem        2.77    7.41    synchronizer mem status pointer
sclk_a     byte       1.89    6.73    synchronizer gearbox read pointer, port A
sclk_a     ref        0.97    6.73    synchronizer ``rst_sclk_a`` into the reset status
sclk_b     byte       1.12    6.73    synchronizer gearbox read acknowledge, port B
sclk_b     ref        1.36    6.73    synchronizer sclk_b status event count
sclk_90_a  sclk_a     1.24    2.53    related      divider phase check, port A
sclk_90_b  sclk_b     0.77    2.53    related      divider phase check, port B
sclk_a     sclk_90_a  1.47    4.21    related      clock lane LP enable, port A
sclk_b     sclk_90_b  1.89    4.21    related      clock lane LP level, port B
========== ========== ======= ======= ============ ==============================================

Routed figures of release 1.0
-----------------------------

The table gives the worst routed delay of every clock pair on the committed
seed of the release run (commit 145c33d, seed 23), as the crossing check
writes it (``crossings.txt``), and the net that sets it. The check as it ran
in that run refused the sclk to ``sclk_90`` paths. The figures below come
from the corrected check, run on the same routed report and netlist.

========== ========== ======= ======= ============ ==============================================
From       To         Worst   Bound   Kind         Net
                      ns      ns
========== ========== ======= ======= ============ ==============================================
byte       dec        1.38    12.34   synchronizer line SRAM tag FIFO read pointer
byte       ref        2.12    13.47   synchronizer byte status event pointer
byte       sclk_a     1.24    6.73    synchronizer gearbox write pointer, port A
byte       sclk_b     2.86    6.73    synchronizer gearbox reset handshake, port B
dec        byte       1.26    12.34   synchronizer line SRAM tag FIFO write pointer
dec        mem        1.97    7.41    synchronizer field store descriptor FIFO handshake
dec        ref        1.89    12.34   synchronizer dec status event pointer
mem        dec        1.82    7.41    synchronizer field store request FIFO handshake
mem        ref        2.51    7.41    synchronizer ``rst_mem`` into the reset status
ref        byte       1.42    13.47   synchronizer configuration request, lane 1
ref        dec        1.63    12.34   synchronizer configuration request, lane 0
ref        mem        3.11    7.41    synchronizer mem status handshake
sclk_a     byte       1.43    6.73    synchronizer gearbox read pointer, port A
sclk_a     ref        1.40    6.73    synchronizer gearbox underflow event pointer, port A
sclk_b     byte       1.56    6.73    synchronizer gearbox read pointer, port B
sclk_b     ref        1.64    6.73    synchronizer gearbox underflow event pointer, port B
sclk_90_a  sclk_a     1.19    2.53    related      divider phase check, port A
sclk_90_b  sclk_b     0.93    2.53    related      divider phase check, port B
sclk_a     sclk_90_a  1.29    4.21    related      clock lane LP level, port A
sclk_b     sclk_90_b  1.79    4.21    related      clock lane bits, port B
========== ========== ======= ======= ============ ==============================================

The held words load well inside their bounds: the worst routed delay from a
held word to its destination is 2.04 ns for the mem status bit
(``mem_stat.hold`` to ``ref_status``), 1.84 ns for byte status, 1.64 ns for
dec status, and 1.43 and 1.41 ns for the two configuration lanes, against two
destination periods (74 ns for ref, 24.7 ns for dec, 26.9 ns for byte).
