Output path
===========

Each channel turns the decoder's line events and pixels into tagged output
lines in its line SRAM, and the byte side of that SRAM hands them to the port
scheduler at the camera's own line rate. Four units do this, and
``ks_channel`` joins them with the decoder of the channel.

===================== ========== =============================================
Module                Clock      Job
===================== ========== =============================================
``ks_frame_timer``    dec        follows the camera's fields, makes every frame
                                 start, line and frame end of the channel
``ks_deinterlacer``   dec        writes fields to the field store, reads them
                                 back and builds each output line
``ks_test_pattern``   dec        pattern words for the de-interlacer's output
``ks_line_sram``      dec, byte  six tagged lines with their snapshot words,
                                 pacing NCO on the byte side
``ks_channel``        dec, byte  one channel: ``ks_decoder`` and the four above
===================== ========== =============================================

Every count of lines in this chapter is written for ``ACTIVE_LINES`` = 360
(A below). Testbenches use a smaller A, and then these values follow from it.

=============================== ============ =========
Value                           Formula      A = 360
=============================== ============ =========
field, F                        A + 15       375
frame slot                      2F           750
lines of a frame                2A           720
position after the last active  10 + A       370
live frame start position       10 + D       16
slot position at a parity       2F - 17,     733, 358
re-phase                        F - 17
=============================== ============ =========

The live frame delay is D = 6 ticks. The timer works on two kinds of tick.
A camera tick is a ``line_tick`` of the decoder. A slot tick moves the frame
slot and issues the frame's lines, and it is either a camera tick that the slot
takes or a tick of the timer's own flywheel (see *Slot ticks*). Where this
chapter says only "tick", a camera tick is meant, with two exceptions: the frame
position, and the lines and entries issued on it, count slot ticks. On every
camera tick and every slot tick the frame timer works in this order, and each
step sees the results of the steps before it:

#. the signal counters (camera tick),
#. the broad-line run and its VS end (camera tick),
#. the field position, parity, index m, buffer valid bits and good flags
   (camera tick),
#. the usable frame, the fetch of pair 0 and the parity re-phase (camera
   tick), then the slot: cut or close, frame start with its settings (slot
   tick),
#. the break of a live frame (camera tick),
#. the entry for the frame position (slot tick), then a fetch (see *Reads*).

============================================ ==================
Purpose                                      Tick
============================================ ==================
signal, VS ends, field position and parity   every camera tick
index m, buffer valid bits, good fields      every camera tick
field writes                                 every camera tick
usable frame, fetch of pair 0                every camera tick
break of a live frame, parity re-phase       every camera tick
frame position, frame starts, output lines   slot tick
fetch of pairs 1 to 359                      slot tick
============================================ ==================

Field tracking
--------------

Signal
~~~~~~

The timer keeps two counters of consecutive ticks, one of ticks with
``line_locked`` low and one of ticks with ``line_kind`` 3, each saturating
at 8. A tick that does not qualify clears its counter. The signal is present
while both counters are below 8. Both counters are 8 after reset, so you start
without a signal.

A camera beyond the step range of line lock (*Decode chain*, *Cameras beyond
the step range*) gives one camera tick for each of its lines, always with
``line_locked`` low. The signal stays absent for as long as that camera is
connected, so the channel sends no-signal frames (reason 0x01) and never
relocks. Those frames take their slot ticks from the flywheel, so they come
every 33.333 ms like those of a lost camera, whatever the camera's rate.

Vertical sync
~~~~~~~~~~~~~

A tick with ``line_kind`` 1 or 2 is broad. The timer counts the length of the
current run of broad ticks and the top and bottom markers in it (each
saturating at 15). The first tick that is not broad after a run of 3 or more
broad ticks is a VS end, and the run's marker is top if it holds more top
markers, bottom if it holds more bottom markers, and none on a tie. The run
and its marker counts clear at every tick that is not broad. VS ends are used
only while the signal is present.

The tick of a VS end is field position 0. The position counts up by one every
tick and wraps from F - 1 to 0, so the field runs on a flywheel when a VS end
is missing. Active line k of a field is at position 10 + k, because active
line 0 is the 11th line after the last broad line.

============= ==============================================================
Position      Content
============= ==============================================================
0 to 9        blanking after the broad lines (field lines 6 to 15)
10 to 369     active lines 0 to 359
370 to 374    broad lines of the next field (field lines 1 to 5)
============= ==============================================================

A VS end is expected when the position would wrap to 0 on that tick. Each
field has a taken parity, and the predicted parity of a field is the opposite
of the taken parity of the field before it.

======================== ========================= ===========================
Vertical phase           VS end                    Result
======================== ========================= ===========================
not valid                any                       position 0, parity = marker
                                                   (top on none), phase valid,
                                                   not confirmed
valid, not confirmed     expected, marker equal    confirmed, parity =
                         to prediction             prediction
valid, not confirmed     expected, marker none     parity = prediction
valid, not confirmed     expected, marker opposite parity = marker
valid, not confirmed     not expected              field re-sync
valid, confirmed         expected, marker equal    parity = prediction, miss
                         or none                   count 0
valid, confirmed         expected, marker          miss count + 1, then see
                         opposite                  below
valid, confirmed         not expected              stray VS end, see *Stray
                                                   VS ends and gaps*
======================== ========================= ===========================

A field re-sync sets the position to 0 and the parity to the marker (top on
none), and leaves the phase valid but not confirmed with a miss count of 0.

A field that starts on the flywheel (no VS end at the wrap) takes its
predicted parity and clears the miss count. When the miss count reaches 3, the
field is taken at its marker parity, the miss count clears, and the new parity
phase is accepted (see *Parity re-phase*). Below 3, the field is taken at its
predicted parity. Losing the signal clears the phase valid, confirmed and miss
count.

Two events in this table are easily confused. A field re-sync is a VS end at
an unexpected position that the timer acts on. It moves the field position
only, and the frame slot runs on. A parity re-phase is the acceptance of a new
parity phase. It leaves the field position alone and moves the frame position
(see *Position changes*).

The camera is locked while the signal is present and the vertical phase is
confirmed. The field store is ready on a tick when ``store_ready`` has been
high on every cycle since the tick before, so after ``store_ready`` rises the
first ready tick is the second tick at which it is high. Field writes are
enabled on a tick when the camera is locked and the field store is ready.

Stray VS ends and gaps
~~~~~~~~~~~~~~~~~~~~~~

Once the phase is confirmed, one VS end at the wrong place does not move it.
Noise that forms three broad lines in mid-field gives such a VS end, and so
does a broad run that noise stretches past the expected position. The timer
keeps three values for this, all cleared by an expected VS end:

* the stray count, VS ends in a row at one unexpected position (0 to 2),
* the stray position, the field position of the last stray VS end,
* the gap count, fields in a row that started on the flywheel (0 to 2).

A stray VS end starts no field and changes neither the field position nor the
parity. Its field position is the value the position takes on its tick. If
the stray count is not 0 and that position equals the stray position, the
count adds one, and otherwise the count becomes 1 and the stray position is
taken. When the count would reach 3, the VS end is a field re-sync instead.

A field that starts on the flywheel while the phase is confirmed adds one to
the gap count. When the count would reach 3, the confirmation drops. The field
still starts at its predicted parity, but it is not good.

Both counts are 0 whenever the phase is not confirmed, so they clear at a
field re-sync, at a lost signal and when the third gap drops the
confirmation. The field position and the parity are never taken from a stray
VS end below the third, so a single glitch costs no field, no frame and no
relock, and neither do two glitches in one field.

A camera lost inside its broad lines ends the run early, and that VS end is a
stray too. A live frame then breaks when the signal is lost, up to 8 ticks
later, and the lines issued until then are live.

A camera that leaves out its sync on a few lines keeps line lock while fewer
than 8 lines in a row lack a sync (*Decode chain*, *Loop update*). Their ticks
keep the tracked period with kind 3 and ``line_locked`` high, and the signal
holds while fewer than 8 ticks in a row have kind 3. Among the broad lines a
left-out sync cuts the run. When fewer than three broad ticks are left in a
row, the VS end is missed and the field starts on the flywheel (a gap). When
the run stops one or two ticks early, its VS end is a stray and the field
still starts on the flywheel. Such a field stays good, so the frames stay live
as long as the pattern does not meet the broad lines of three fields in a
row. A camera that leaves out 3 lines in every 40 moves its pattern by 15
lines a field, so it meets the broad lines of exactly one field in eight.

Good fields
~~~~~~~~~~~

A field is good when writes were enabled on the tick of its start (the
confirming VS end counts) and stayed enabled on every tick of it, with
``store_ready`` high on every cycle. The start can be an expected VS end with
any marker or a wrap of the position on the flywheel. The current field is
good so far if that holds up to now.

A field whose marker disagrees with the prediction, whose broad run is a tie,
or whose VS end was missed is therefore still good while the phase is
confirmed and fewer than three misses have been seen in a row. It is taken at
its predicted parity, and one glitch in a vertical interval costs no frame and
no relock. A field that contains a stray VS end stays good in the same way. A
field re-sync, a third gap or a lost signal drops the confirmation, and with
it the field.

A real change of parity phase pays for this. The two fields before the third
miss are taken at the predicted parity, which is by then the wrong one. At
most one frame is built from them. If it is still in progress at the parity
re-phase, it is closed there with a flagged frame end. Otherwise it goes out
whole and unflagged, with its two fields in swapped order.

A real change of vertical phase pays in the same way. From the change until
the third VS end at the new position, at most three fields, the timer still
cuts fields at the old position, so their lines are written to the wrong rows
and the frames built from them go out unflagged with a displaced picture. A
live frame still in progress at the field re-sync breaks there. Every buffer
valid bit clears at the re-sync, so no frame after the relock uses a field
written before it.

Field writes
------------

The index m counts top fields. It is 65535 on every tick on which the field
store is not ready, and on a ready tick it adds one (modulo 65536) at the
start of every field taken as top. A field starts at every VS end that is
used and at every wrap of the position while the phase is valid, so the first
top field that starts on a ready tick is m = 0. A top field goes to buffer
2 (m mod 2) and a bottom field to buffer 2 (m mod 2) + 1, as the
specification's *Field store addresses* give them.

On a tick at position 10 + k (k = 0 to 359) with writes enabled, the
de-interlacer pulses ``wr_start`` with the field's buffer and ``wr_line`` = k,
packs the 1280 pixels that follow into 320 words in the order of
*Pixel words* and sends each word with ``wr_valid``. ``wr_start`` follows the
tick by two dec cycles. If ``store_ready`` falls during a line, the rest of
that line is not sent.

After ``store_ready`` rises, the first line written is the line of the first
ready tick if that tick falls on an active line with the camera locked, and
otherwise the line of the next such tick. A field that started before the
first ready tick is written but is not good. The first live frame therefore
starts between 392 and 1142 line periods after the rise, with the camera
locked, and it is bob only unless a bottom field was written whole before its
top field.

The timer keeps a valid bit and an index for each of the four buffers. At the
start of a field, the bit of the buffer it goes to is cleared. At position 370
of a field that is still good so far, the bit is set and the index becomes m.
Every bit is cleared on any cycle with ``store_ready`` low and on any tick with
writes disabled. B(m - 1) is present for frame m when the valid bit of buffer
2 ((m - 1) mod 2) + 1 is set and its index is m - 1.

Disabled channel
~~~~~~~~~~~~~~~~

The channel enable decides only whether a frame is sent (see *Channel
settings*). Nothing in this section depends on it. While the channel is
disabled, the timer tracks fields, writes every field whose ticks have writes
enabled, counts m and keeps its valid bits and indexes exactly as it does
while enabled, and frames still start on their slot without being sent.
These rules follow:

* m is the same whether the channel was disabled for an odd or an even number
  of fields or frames, so the buffer pair of a frame depends only on the
  camera and the field store.
* When the enable returns, the first frame sent is the first frame start that
  sees it. With the camera locked and the field store ready throughout, that
  frame is usable, and B(m - 1) is present, so it is blended and not bob only.
* If the timer is still acquiring when the enable returns, the first frames
  sent are flagged and the first live frame is the first usable tick, as
  after any lock. B(m - 1) is then present only if the bottom field before
  T(m) was written whole with the camera locked.

Frames
------

Slot ticks
~~~~~~~~~~

The slot takes these camera ticks:

* every camera tick while the timer is Locked (see *Timer states*),
* a usable tick (see *Relock cut*),
* a camera tick with a parity re-phase,
* the first camera tick after a dec reset.

Every other slot tick comes from the flywheel. The flywheel restarts at each
camera tick that the slot takes, and a flywheel tick falls due every 3600 dec
cycles after it until the slot takes the next camera tick. A flywheel tick
takes effect 16 dec cycles after it falls due. A camera tick whose step comes
in those cycles, or in the two cycles after them, takes its place. If the slot
takes that camera tick the flywheel tick is dropped, and otherwise the
flywheel tick's step is done together with that camera tick's step. A flywheel
tick never takes effect while the timer is Locked.

The slot therefore follows the camera only in a live frame that is not broken.
The tick on which a live frame breaks is still taken, because the timer is
Locked on it, so the rest of that frame and every flagged frame after it run on
the flywheel at 3600 dec cycles a line and 2,700,000 (33.333 ms) a frame,
whatever line lock does. Flagged frame starts are 2,700,000 dec cycles apart
within 18 cycles, against the 100 ppm (270 cycles) of a camera. Camera ticks
keep driving the field tracking, the field writes and the fetch of pair 0 in
the meantime, and a camera tick that the slot does not take issues no line.
The relock cut at a usable tick is the only way back to camera timing. A
camera that was beyond the range of line lock and comes into it, or that
regains its sync, therefore returns as a replugged camera does (see *Relock
time*).

Two slot ticks never come closer than 3 dec cycles, so the entries of one
have left the timer before the next. A flywheel tick and the camera tick that
takes its place make one step of the timer.

The timer relies on that spacing to keep its step short. It judges a usable
and an upcoming tick in the field step, and it derives the next position, its
compares with 0, 719 and 720 and the next frame number in the cycle after each
step, so a step only selects among flip-flops. No step, entry or snapshot
moves by a cycle. In simulation the timer stops the run with an error when a
step uses one of these values before it is current, and
``output-slot-flags`` shows that check firing on two ticks one cycle apart.

Frame slot
~~~~~~~~~~

The timer runs a frame position from 0 to 749 that adds one on every slot tick
and wraps to 0. A frame starts where the position becomes 0, and output line j
(0 to 719) is issued on the slot tick at position j. Line 0 carries the frame
start and line 719 the frame end. Positions 720 to 749 are idle. After reset
the position is 749 with no frame in progress, so the first camera tick starts a
frame.

A frame m is usable on the tick at position 16 (10 + D) of a bottom field when
all of these hold:

* the camera is locked and the field store is ready on this tick,
* the current field is taken as bottom and is good so far,
* the field before it is taken as top and was good as a whole.

On a usable tick the live frame m starts (frame position 0) whatever the frame
position was. Its output line j is issued at tick D + j after the first active
line of B(m). Because fields are 375 ticks and the slot takes every camera tick
of a live frame, the next usable tick falls exactly where the position wraps
again.

Timer states
~~~~~~~~~~~~

================ =====================================================
State            Condition
================ =====================================================
No signal (0)    the signal is absent
Acquiring (1)    the signal is present and the timer is not locked
Locked (2)       the last frame started was live and is not broken
================ =====================================================

The timer becomes locked at a live frame start. It stops being locked on any
camera tick on which the camera is not locked or the field store is not ready,
at a frame start that is not usable, and at a parity re-phase. Every
change into Locked pulses ``stat_relock``.

Flagged frames
~~~~~~~~~~~~~~

A frame that starts on the frame slot without being usable is flagged. Every
line is black (Y 16, Cb and Cr 128), line 0 carries ``flag_start``, and line
719 carries no ``flag_end``. The reason depends only on the camera and the
field store as the last camera tick up to the frame start decided them, which
is the frame start's own tick when it is a camera tick. Bit 1 is set exactly
when the
field store is not ready. Bit 0 is set when the camera is not locked, and also
whenever the field store is ready, because a flagged start with the field
store ready means that the timer is still waiting for its first usable frame.

============= ================== ======
Camera locked Field store ready  Reason
============= ================== ======
no            yes                0x01
yes           yes                0x01
yes           no                 0x02
no            no                 0x03
============= ================== ======

After a field-store reset, the frames that start before the field store is
ready again carry bit 1. Those that start after it carry 0x01 until the first
usable frame, even though the camera stayed locked throughout.

Each flagged frame start that is sent pulses ``stat_flagged``.

Live frames
~~~~~~~~~~~

Output line 2k of a live frame is the de-interlaced top-field line k and line
2k + 1 is B(m) line k unchanged (see *De-interlacer*). If B(m - 1) is not
present at the frame start, the whole frame is bob only.

A live frame breaks on the first tick on which the camera is not locked or
the field store is not ready. From that tick on, its lines are black, and line
719 carries ``flag_end`` with reason bit 0 if the camera was not locked and bit
1 if the field store was not ready on any camera tick from the break until
line 719 is issued. The frame keeps its slot and all 720 lines, which after the
break come from the flywheel.

When ``store_ready`` falls, the lines issued from the first tick that sees the
field store not ready are black. Of the lines issued before it, at most one
can differ from the model: the blend line (2k) issued on one of the two ticks
before. If it is being built, it ends with black words from the cycle of the
fall, and if it is still waiting for its pair, it goes out black. Neither
raises ``line_late``, because the field store and not the de-interlacer lost
the line. A check must skip that one line.

A mem reset lowers ``sdram_cke`` before ``store_ready`` falls. The command
pins take the reset from its cause through their own synchronizers, while
``store_ready`` falls only when the crossings of the field store drop their
ready through the handshakes and the dec register copies it. In the top-level
runs the fall comes 27 to 44 ns (two to four dec cycles) after the first edge
with CKE low. A tick inside that window still sees the field store ready, so
its line is issued as it would be without the reset. A copy line (2k + 1) or a
pattern line goes out whole, because it comes from the local line buffer or
the pattern generator and needs no field store word. A blend line (2k) ends
in black words from the cycle of the fall, as the blend line of the paragraph
above. A frame start on such a tick starts as usable or flagged by the rules
of *Frame slot*. The next tick sees the field store not ready and breaks the
frame. Such a line therefore carries nothing that a line issued before the
fall cannot, and a check treats it as one.

The start of an SDRAM test opens a window of the same kind, without a CKE
edge. The engine raises ``hold`` in the mem cycle after it takes the start,
and ``store_ready`` falls when the crossings have dropped their ready through
the handshakes and the dec register has copied it (*Field store*, *Start and
hand-over*). In the top-level runs the fall comes 42 to 52 ns (3.4 to 4.2 dec
cycles) after the rise of ``hold``, with the reference at 0, +73 and -41 ppm.
A tick inside that window sees the field store ready, so its line is issued as
it would be without the test. A copy line or a pattern line goes out whole. A
blend line takes the words of T(m)[k] that are already in its read FIFO until
the fall and ends in black words from the cycle of the fall. Every such word
was read from the array before the start, because the field store registers
``hold`` into the reset of the mem side of every crossing, so the read FIFOs
take no word after the first mem edge that follows the rise, and the engine
issues its first burst only after the controller is idle. No word of a test
pattern can reach a line. A field write that starts on such a tick loses the
rest of its words with the write crossing, and its field is not good. A frame
start on such a tick and the break on the next tick follow the paragraph
above. Such a line also carries nothing that a line issued before the fall
cannot.

Relock cut
~~~~~~~~~~

When a usable tick arrives while a frame is still in progress (normally a
flagged frame on the flywheel), the timer cuts that frame. Its remaining lines
are not sent. On the usable tick it issues a bare frame end of the cut frame,
with ``flag_end`` and reason 0x10 (bit 4), and then line 0 of the live frame.
That makes the cut frame the only short one, and two frame starts are never
more than 750 slot ticks apart.

The flywheel and the camera drift apart while the channel is flagged, by the
camera's offset and by any line that line lock lengthens or leaves out, so
the cut can fall anywhere in the flagged frame. When the flywheel starts a
frame just before the usable tick, the cut frame holds only its line 0, and
the two frame starts can be as close as 3 dec cycles. Two frame starts are at
least one line period apart only while the slot takes camera ticks.

The cut frame's last line and line 0 of the live frame can reach the line SRAM
within one line period. That is one line more than a steady frame brings, and
the line SRAM absorbs it (see *Depth*).

Parity re-phase
~~~~~~~~~~~~~~~

When a new parity phase is accepted, the timer closes the frame in progress, if
there is one, at once with a bare frame end (``flag_end``, reason 0x10), and
moves the frame position so that the next frame starts one slot tick after the
next bottom field's position 16. The position becomes 733 if the field is taken
as bottom and 358 if it is taken as top, with no frame in progress. The slot
takes the re-phase tick, so the flywheel restarts there. If the tick at
position 16 is usable, the live frame starts on it. Otherwise the frame starts
flagged on the next slot tick, from the flywheel. The one tick of margin keeps
a camera that is slower than the flywheel, by up to a line in 392 lines, from
having its live start cut a frame that has only just begun.

Position changes
~~~~~~~~~~~~~~~~

=============== ================================ ============== ===============
Event           Cause                            Field position Frame position
=============== ================================ ============== ===============
field re-sync   VS end at an unexpected position 0              runs on
                while not confirmed, or the
                third in a row at one position
relock cut      usable tick                      runs on        0
parity re-phase third opposite marker in a row   runs on        733 or 358
=============== ================================ ============== ===============

A field re-sync drops the confirmation, so a live frame in progress breaks
and frames stay flagged until the next relock cut. The other two close the
frame in progress with a bare frame end (reason 0x10). A third gap drops the
confirmation in the same way but moves neither position.

Relock time
~~~~~~~~~~~

The specification requires a camera to relock within ten fields (3750 ticks).
The stray count holds off a real change of vertical phase by two fields, and
the bound still holds. Take tick 0 as the first VS end at the new position,
which comes at most F ticks after the change.

===================================================== ============ =========
Step                                                  Tick         A = 360
===================================================== ============ =========
first VS end at the new position, stray count 1       0            0
third VS end there, field re-sync                     2F           750
next VS end, expected, marker equal, confirmed        3F           1125
usable tick, if the confirmed field is top            4F + 16      1516
usable tick, if the confirmed field is bottom         5F + 16      1891
===================================================== ============ =========

The live start therefore comes at most 6F + 16 = 2266 ticks (6.04 fields)
after the change. A marker tie or an opposite marker at the confirming VS end
postpones the confirmation by one field, so up to three such faults still
meet the bound. If the new VS ends come after the old expected position, the
third gap drops the confirmation just before the third VS end, which is then a
field re-sync because the phase is not confirmed, at the same tick.

A camera that returns after a lost signal needs no stray count, because its
first VS end finds the phase not valid. Its live start comes at most 3F + 16
ticks (3.04 fields) after that VS end. A camera beyond the range of line lock
has no signal, so when it comes into range, or when a camera that loses its
sync every few tens of lines keeps it long enough, it is a returning camera in
the same way. Its signal returns on the first tick with ``line_locked`` high,
and its first VS end comes at most F ticks later.

A limit of 3 for both counts lets two faults in a row pass, such as a broad
run stretched past its expected position followed by a missed VS end in the
next field, and leaves four fields to spare in the bound above. Each further
step of the limit would cost one field of that margin.

Channel settings
~~~~~~~~~~~~~~~~

The timer samples ``cfg_valid``, ``cfg_ch_enable``, ``cfg_embedded_enable``,
``cfg_pattern_enable`` and ``cfg_pattern_kind`` of its channel on the slot
tick of every frame start, flagged or live, and holds them for the whole
frame. The embedded-data enable sets ``has_embedded`` in the frame's first line, so a
frame carries its snapshot from the start or not at all. The channel enable is
applied here and nowhere later. A frame whose start sees the channel enabled
is sent whole even if the enable is cleared a line later, and a frame whose
start sees ``cfg_valid`` or the enable low is not sent at all. Such a frame
makes no entries, takes no frame number and does not pulse ``stat_flagged``,
and the timer carries on tracking fields, slots and its state. Sending resumes
at the first frame start that sees the channel enabled, with the next frame
number.

The port map, the port-down bits and the decimation are applied by the port
scheduler when it takes the frame start entry, 1 to 3 line periods after the
timer's frame start tick (see *CSI-2 ports*). A setting written inside that
window can take effect at this frame or the next.

A frame whose start sees the pattern enabled is a pattern frame, usable or not.
Its lines come from the test pattern and it has no ``flag_start``. Its lines
do not depend on the camera or the field store, so when it breaks no line is
replaced and line 719 carries no ``flag_end``. A pattern frame that is cut or
closed still ends with the bare frame end with reason 0x10, and the line SRAM
can still set ``flag_end`` with reason bit 2 or 3.

Frame numbers
~~~~~~~~~~~~~

The frame number is 0 after a dec reset and adds one at every frame start
that sees the channel enabled, wrapping from 65535 to 1, so the first frame
sent after the reset is frame 1. A frame slot that passes while the channel is
disabled takes no number. Every entry of a frame carries its number, including
a bare frame end. Which frames of a decimated channel are sent does not
depend on the number. The port scheduler chooses them by their stamps (see
*CSI-2 ports*, *Balanced failover*).

De-interlacer
-------------

Each line the timer issues becomes one line SRAM entry. The de-interlacer
works through them, and the fetch commands below, in order from a command
queue of eight. The timer pushes at most three commands a step (a bare frame
end, a line and a fetch), and a fetch or blend that is running when three
commands other than black and pattern lines wait is abandoned (see *Cycle
budget*). Black and pattern lines come from the flywheel at most one a line
period, so the queue holds at most six commands, and none is ever lost to a
full queue.

For output line 2k, take a = B(m)[k - 1], b = B(m)[k], t = T(m)[k],
ap = B(m - 1)[k - 1] and bp = B(m - 1)[k], with k - 1 replaced by 0 when
k = 0. For every pixel x (0 to 1279):

* d(x) = \|aY(x) - apY(x)\| + \|bY(x) - bpY(x)\|, from luma only,
* M(x) = the largest d over x - 2 to x + 2, leaving out positions outside 0 to
  1279,
* alpha(x) = min(max((M(x) - 8) x 16, 0), 256).

Then for each component at x (Y at every x, and the chroma sample at x, Cb at
even x and Cr at odd x):

* bob = (a + b + 1) >> 1, from the same component of a and b,
* out = (256 t + (bob - t) alpha(x) + 128) >> 8.

The shift is arithmetic, and the sum is never negative. In a bob-only frame,
alpha is 256 everywhere and out = bob.

Reads
~~~~~

The reads of pair k are fetched one line period ahead of its blend. The timer
issues a fetch command for pair k after the copy of line 2k - 1 (tick
D + 2k - 1) of a live frame that is sent and not broken. For pair 0 it issues
the fetch on the camera tick at position 15 of a bottom field when the
conditions of a usable frame hold there, with the m and bob-only choice that
the frame will have. They are checked again on the next camera tick, and a
frame that does not start leaves the fetch unused. The channel enable is not
one of these conditions, because it is sampled at the frame start, so a
disabled channel still fetches pair 0 of every usable frame and leaves it
unused. While the slot is on the flywheel, one flagged line can come between
this fetch and its blend line.

A fetch requests half lines from the field store in the order they are
consumed: B(m)[k] halves 0 and 1, then B(m - 1)[k] halves 0 and 1 (left out in
a bob-only frame), then T(m)[k] halves 0 and 1. Buffers follow
*Field writes*. B(m)[k] goes into one of two local line buffers (by k mod 2),
and the luma of B(m - 1)[k] into one of two luma buffers. While B(m - 1)[k]
streams in, alpha is computed for the whole line into an alpha buffer. The
words of T(m)[k] wait in the read FIFO. The blend command of line 2k then
streams T(m)[k] through the blend at one word every two cycles and gives two
line SRAM words per field-store word. A line 2k + 1 command copies B(m)[k]
from its local line buffer, so B(m)[k - 1] and B(m - 1)[k - 1] are always the
local copies of the previous pair.

A blend or copy line other than the blend of the fetched pair, and the next
fetch, abandon the fetch, and the words still owed for it are read and dropped
before the next fetch's words. Bare frame ends, black lines and pattern lines
leave it alone, because they read nothing from the field store, and the words
of T(m)[k] wait in the read FIFO meanwhile. A blend line without its fetched
pair is sent black with ``line_late``.

A fall of ``store_ready`` ends every read in flight. The field store resets
its request and read data crossings while ``store_ready`` is low, so the
de-interlacer clears the count of words it is owed and takes the first word
after the fall as the first word of a later fetch. A field store, or a
testbench's stand-in for one, that still delivers words of an earlier request
after the fall shifts every later read by those words.

Cycle budget
~~~~~~~~~~~~

A line period is 3600 dec cycles, and pair k has the two periods from tick
D + 2k - 1 until line 2k must be complete at tick D + 2k + 1.

==================================== ============
Step of pair k                       dec cycles
==================================== ============
copy of line 2k - 1, first           640
B(m)[k], 320 words                   320
B(m - 1)[k], 320 words               320
T(m)[k], 320 words at one per 2      640
pipeline and queue                   about 30
field store wait allowed             about 5,250
==================================== ============

The read FIFO takes the first three half lines at once and the T(m)[k] words
can wait in it, so the field store may keep this channel's six bursts behind
others' for about 65 us. The field store's worst case, all four channels
requesting at once, is 44.9 us (see *Field store*, *Arbiter*). A copy, a black
line or a pattern line takes 640 cycles. The fetch of B(m)[k] comes at tick
D + 2k - 1 or later, at least five line periods after the line arrived, which
meets the field store's rule of one line period.

If a line 2k is still not complete when the commands of tick D + 2k + 1
arrive (three commands queued, not counting black and pattern lines), the
de-interlacer finishes it with black words, discards the words still owed by
the field store, and raises ``line_late``, which the line SRAM counts as an
overrun. A fetch that is still running then is abandoned the same way, and its
blend line goes out black. This never happens while the field store meets the
wait above. A flagged line between the fetch of pair 0 and its blend takes
640 of the cycles, which leaves about 4,600 cycles (57 us) of wait.

Test pattern
------------

A pattern line j of a frame with frame number n is built from pixel pairs. For
the pair at pixels x and x + 1 (x even):

==== ============== ==========================================================
Kind Name           Pixels
==== ============== ==========================================================
0    colour bars    bar floor(x / 160), table below
1    luma ramp      Y = 16 + floor(219 x / 1279) for each pixel, Cb Cr 128
2    checkerboard   Y 235 if floor(x / 64) + floor(j / 64) + n is even,
                    else Y 16, Cb Cr 128
3    flat grey      Y 128, Cb Cr 128
==== ============== ==========================================================

The checkerboard has 64 x 64 squares and moves one square per frame, which for
a checkerboard is the same as inverting it. It keeps its phase from frame
65535 to frame 1.

The colour bars are 75 % bars in BT.709 coding.

=== ======= === === ===
Bar Colour  Y   Cb  Cr
=== ======= === === ===
0   white   180 128 128
1   yellow  168 44  136
2   cyan    145 147 44
3   green   133 63  52
4   magenta 63  193 204
5   red     51  109 212
6   blue    28  212 120
7   black   16  128 128
=== ======= === === ===

Line SRAM
---------

Entries
~~~~~~~

The line SRAM holds six line slots of 640 words and five snapshot words for
each slot, 3870 words of 32 bits. They are kept in two banks of 1938 words,
split by the lowest bit of the word index, and each bank is four EBR of
2048 x 9. Bank 0 holds three snapshot words of each slot and bank 1 two, so
six words of bank 1 stay unused. A tag FIFO of eight entries (``ks_cdc_fifo``
in LUT RAM) carries the tag and the slot of every complete entry from dec to
byte.

======================== ======= ==========================
Word of slot s           Bank    Address in the bank
======================== ======= ==========================
line word w (0 to 639)   w mod 2 320 s + floor(w / 2)
snapshot word k (0 to 4) k mod 2 1920 + 3 s + floor(k / 2)
======================== ======= ==========================

An entry is pushed into the tag FIFO after its 640th word is written, and a
bare frame end at once. A slot is free again when the byte side has popped its
entry and the tag FIFO has read the entry behind it. The FIFO reads each entry
into its output register as soon as it can show it, so its read pointer passes
a line while the byte side is still sending it, and that pointer alone must
not free the slot.

On the write side, an entry with a line that finds no free slot or no free tag
position at its start is dropped and pulses ``stat_overrun``, and so does a
bare frame end with no free tag position. Dropping keeps the frame whole:

* a dropped ``frame_start`` moves, with its ``flag_start`` and reason bits, to
  the next entry that is written,
* a dropped line with ``frame_end`` becomes a bare frame end if a tag position
  is free,
* the frame end of a frame that lost a line, or whose line came with
  ``line_late``, carries ``flag_end`` and reason bit 3.

While the crossing is not ready (a reset on either side), the write side drops
every entry without counting it.

Snapshot
~~~~~~~~

The embedded-data payload of a frame is taken by the frame timer on the dec
cycle of its frame start step (``slot_step`` with ``starting``). For a camera
tick that is two cycles after its ``line_tick``, and for a flywheel tick it is
the cycle in which the tick takes effect. That cycle gives the decoder's three
status levels, ``gain`` and ``clamp`` as they stand on it, and the value of the
top-level ``timestamp`` register in it (*Clocks and resets*, *Timestamp
counter*). The field store bit and the signal are those that the last camera
tick decided with (``store_ok`` on its ``line_tick`` cycle), and the timer
state is the one the step leaves, which is 2 at a live start and 1 at any
other start with a signal. Only a frame start whose frame carries the packet
takes a snapshot. The timer loads it and pulses ``snapshot_load`` in that
cycle, or later if the last one has not been taken (see *Snapshot hold*). It
holds the 20 bytes as five words until it loads the next snapshot and sets
``has_embedded`` and the stamp in the tag of the frame's first line.

The line SRAM copies the words when it accepts that entry, or the entry to
which a lost ``frame_start`` moves, into the snapshot words of the entry's
slot. Each line word is written to one bank only, so the snapshot words go
into the cycles that leave their bank free, all within six cycles of the entry
opening and long before its tag is pushed. On the byte side an entry with
``has_embedded`` shows its five words ahead of its 640 line words on the same
``word_valid`` and ``word_data``, and the pacing is the same as for any other
line. The fifth word comes from bank 0, so the line that follows starts
again in bank 0.

A bare entry has no slot and never carries the words. A frame start that an
overrun moves onto a bare frame end therefore goes out as frame start and
frame end without the packet, and its tag carries no ``has_embedded``. This
happens only when the frame's start line found no free slot, which pulses
``stat_overrun`` and counts in the channel's ``OVERRUNS``. Every other frame
whose start tick saw the enable set carries the packet with its own snapshot,
also when its start moved onto a later line.

Snapshot hold
~~~~~~~~~~~~~

A start entry must reach the line SRAM and have its words written before the
timer loads the next snapshot on ``snapshot``. The de-interlacer passes the
start entry on within about a line period, and two frame starts come closer
than a frame slot only at a relock or a parity re-phase. On camera ticks they
are at least one line period apart. At a relock cut from the flywheel they can
be 3 dec cycles apart, and the flagged start entry can wait behind the fetch of
pair 0 in the de-interlacer's queue.

The timer therefore holds a second snapshot. ``start_taken`` is high in the
cycle in which the de-interlacer opens a start entry with ``has_embedded`` at
the line SRAM. A frame start that carries the packet while the last snapshot
loaded has not been taken keeps its own snapshot waiting, and the timer loads
it 8 dec cycles after the next ``start_taken``, when the line SRAM has written
the five words. The waiting snapshot belongs to a start entry that follows at
least one black or pattern line in the queue, so it is loaded at least 600 cycles before
that entry opens. The snapshot content is still taken in the cycle of its
frame start step.

In simulation ``ks_line_sram`` checks the hold and stops the run with an error
when either of these happens:

* ``snapshot_load`` comes while the start entry of the last snapshot has not
  reached the write port, or while its words are still being written,
* a frame start carried by an overrun is accepted after a later snapshot was
  loaded.

A start entry that is dropped or turned into a bare entry releases the
snapshot, and so does a dec reset. The check is left out when ``SYNTHESIS`` is
defined, so it is active in every Verilator and Icarus run of the RTL, the
top-level and acceptance runs included, and absent from the netlist. Note that
a start entry dropped by an overrun also counts as taken, so a waiting
snapshot replaces it 8 cycles later. If that start is carried to a later entry
of the cut frame, the second check stops the run.

Pacing
~~~~~~

The byte side releases the head entry of the tag FIFO to the port scheduler
(``entry_valid``), sends its words and pops it at ``entry_done``. The pacing
NCO has a 32-bit phase that adds 2^20 + trim every byte cycle and wraps at
3300 x 2^20. Each wrap is an NCO tick, so ticks come every 3300 cycles at
trim 0, and one trim step is 0.954 ppm.

================================ ==========================================
Rule                             Value
================================ ==========================================
fill                             entries in the tag FIFO not yet released,
                                 taken before the tick's release
trim at an NCO tick              min(max(105 (fill - 2), -209), 209)
trim range                       +-199.3 ppm
release credit                   +1 at an NCO tick, at most 2
================================ ==========================================

Every entry in the tag FIFO is complete. A line entry without ``frame_start``
is released when it is the head and a credit is available, and uses the credit.
A bare frame end is released as soon as it is the head. A line with
``frame_start`` is held until the tag FIFO holds two entries (the target fill),
and is then released at once. There the phase and the credit restart at 0 and
the trim starts updating again. The trim holds its value from the release of a
frame end until that frame start release.

A frame is in progress from the release of its frame start to the release of
its frame end. An NCO tick in a frame in progress with a fill of 0 is an
underrun. It pulses ``stat_underrun``, and the frame end of that frame carries
``flag_end`` and reason bit 3.

The hold releases the frame start once line 1 is complete and restarts the
NCO there, so the pacing keeps about one line period in hand. A delay of the
ticks before line 1 is taken up by the hold, and an underrun needs the lines
after it to fall more than one line period behind within the frame. One
acquisition line of the decoder delays the ticks by less than one period, so
it takes two of them inside one frame (``tb_late_lines``).

Resets
~~~~~~

The tag FIFO resets as a unit through its handshake. When the byte side sees
the crossing drop (a reset on either side) while a frame is in progress, it
sends the rest of the entry in progress as black words, then releases a bare
frame end with ``flag_end``, reason 0x04 and the frame's number. At most two
words that were already in the output buffer at the drop still go out as
written. The next entry that the byte side loads is sent whole from its first
word, its snapshot words included. After that, and after a byte-side reset, it
pops every entry without releasing it until the head is a line with
``frame_start``. A dec-side reset restarts the frame timer, so the next frame
starts afresh with frame number 1. Entries that reach the write side before
the handshake has finished are dropped, so when the first tick comes within a
few cycles of the reset, frame 1 is lost and frame 2 is the first one sent. A
byte-side reset ends the frame in progress without a frame end, together with
the rest of the byte domain.

Crossings
~~~~~~~~~

Two paths cross from dec to byte inside ``ks_line_sram``, and one back.

====================== =========================================== ===========
Path                   Synchronized by                             Margin
====================== =========================================== ===========
tag and slot           ``ks_cdc_fifo``, Gray pointers, two stages  its own
line words in the EBR  the tag: pushed a dec cycle after the last  about 50 ns
                       word, seen in byte after two synchronizer
                       stages, the FIFO output register and the
                       fetch that loads the slot
slot free again        the FIFO's read pointer, which passes the   about 60 ns
                       next entry no earlier than the pop,
                       synchronized into dec, then the retire
                       step, the line start and the first word
                       write, five dec cycles in all
====================== =========================================== ===========

The EBR data and address paths therefore need a routed delay below one byte
period (13.5 ns), well inside both margins.

Sizes and margins
-----------------

Latency
~~~~~~~

The worst line is T(m) line 359. It arrives at position 369, 16 ticks before
B(m) line 0, and leaves as output line 718. Counted from its tick, in line
periods:

============================================== ===============
Step                                           Line periods
============================================== ===============
to B(m) line 0                                 16
D                                              6
to output line 718                             718
line 718 built and complete                    1
held until line 719 is complete (target fill)  1
packet of 642 byte cycles plus HS entry        0.2
scheduler wait, four channels on one port      0.6
**total**                                      **742.8**
============================================== ===============

That is 7.2 line periods inside two fields (750), so D, the target fill and
the packet time together (about 8.8) must stay below 16.

Depth
~~~~~

Just before a release, the slots hold the line being released, the line after
it (target fill), the line being written, and the line before it until its pop
has crossed to dec. That is four, and six slots leave two lines for a late
de-interlacer line or a slow scheduler. While the tag FIFO is empty, the slot
of the last line popped stays taken until the next entry arrives. That costs
no depth, because with the FIFO empty at most the line being written and one
line in the crossing hold slots besides it, three in all. Eight tag positions
let two bare frame ends pass full slots, and the head in the FIFO's output
register is a ninth entry. The dec side drifts from the byte side by at most
100 ppm, which is 0.07 line in a frame, and the hold at every frame start
removes it.

At a relock cut the last line of the cut frame and line 0 of the live frame can
come within a few cycles of each other. The cut frame then has at most two
lines waiting (the target fill), which leave on the credit, and its bare frame
end leaves as soon as it is the head. Line 0 waits for line 1, so the slots hold
at most the two waiting lines, line 0, line 1 being written and one line in the
crossing, five in all.

Camera rate
~~~~~~~~~~~

The hold at every frame start keeps one line period in hand, and the trim
moves the NCO by up to 199.3 ppm, so a camera within the 0.1 % of line lock
neither fills nor drains a line SRAM in a 720-line frame. Only live frames
follow the camera, and line lock keeps its lock only up to 0.11 %. Flagged
frames run on the flywheel, whose 3600 dec cycles are exactly 3300 byte cycles
of the same crystal, so a camera at any offset neither fills nor drains the
line SRAM while its frames are flagged, and a slow camera beyond the range
never overruns it.

The rules below hold for any rate of slot ticks and show the margin that live
frames keep beyond the range of line lock.

Take P(c) as the camera's line period in byte cycles and P(t) =
3300 x 2^20 / (2^20 + t) as the NCO period at trim t. Line k of a frame is
complete (k - 1) P(c) after the release of its frame start, and while the fill
is one the NCO ticks every P(-105). Counting from the frame start release, the
first underrun of a frame is therefore at the first NCO tick k with

   (k - 1) x (P(c) - P(-105)) > P(-209)

and it lies inside the frame for a camera more than 0.149 % slow. From then on
the trim is -209, every NCO tick finds the fill at 0 until the frame's last
line has been released, and each of them counts in ``UNDERRUNS``. The frame
end carries ``flag_end`` with reason bit 3. The first underrun, and with it
the count, can be one tick off the formula, since the ticks and the line ends
fall on whole cycles and the line lengths on whole samples. A camera whose line
lock passes through the search state every few lines has line ends that stray
by up to about 30 samples from their average place, so a tick just after the
first underrun can still find its line, and the count is then one lower.

A fast camera gains on the NCO, which the trim speeds up by at most 209
steps, and the fill rises by one line for every line gained. Applied to a
720-line frame the same rules give the largest fill below.

=============== =============================== ===============
Camera offset   Underruns a frame (first tick)  Largest fill
=============== =============================== ===============
-0.3 %          376 (345)                       1
-0.15 %         5 (715)                         1
-0.149 %        0                               1
+0.14 %         0                               3
+0.285 %        0                               4
+0.3 %          0                               4
+0.43 %         0                               5
=============== =============================== ===============

A new line is dropped only when all six slots hold entries that are complete
or being sent, which takes a fill of five at the NCO tick before it. Slot ticks
less than 0.43 % fast therefore never overrun the line SRAM, and ``OVERRUNS``
stays at 0.

Ports
-----

``ks_frame_timer`` (dec)
~~~~~~~~~~~~~~~~~~~~~~~~

======================= === ===== ============================================
Port                    Dir Width Meaning
======================= === ===== ============================================
``line_tick``           in  1     from the decoder
``line_kind``           in  2
``line_locked``         in  1
``store_ready``         in  1     from the field store
``start_taken``         in  1     the de-interlacer opens a start entry with
                                  ``has_embedded``
``status_signal``       in  1     decoder status levels, for the snapshot
``status_line_lock``    in  1
``status_carrier``      in  1
``gain``                in  16    gain word of ``ks_cgs``
``clamp``               in  12    clamp level (``blank``) of ``ks_cgs``
``stamp``               in  11    line-period count of the top level, see
                                  *Clocks and resets*, *Stamp counter*
``timestamp``           in  32    dec-cycle count of the top level, see
                                  *Clocks and resets*, *Timestamp counter*
``cfg_valid``           in  1     channel settings
``cfg_ch_enable``       in  1
``cfg_embedded_enable`` in  1
``cfg_pattern_enable``  in  1
``cfg_pattern_kind``    in  2
``write_start``         out 1     write this tick's line to the field store
``write_buffer``        out 2
``write_line``          out 9
``cmd_valid``           out 1     one output line or bare frame end
``cmd_op``              out 3     0 bare end, 1 black, 2 pattern, 3 blend line
                                  2k, 4 copy line 2k + 1, 5 fetch pair k
``cmd_line``            out 10    output line j, 2k for a fetch
``cmd_tag``             out 38    entry tag, as *Line SRAM tags*
``cmd_kind``            out 2     pattern kind
``cmd_pair``            out 1     m mod 2
``cmd_bob``             out 1     bob only
``snapshot``            out 160   payload of the last frame start that
                                  carries the packet, byte 0 in bits 7:0,
                                  held until the next one is loaded
``snapshot_load``       out 1     pulse, ``snapshot`` loaded in this cycle
``stat_state``          out 2     timer state
``stat_relock``         out 1     pulse
``stat_flagged``        out 1     pulse
======================= === ===== ============================================

``ks_line_sram``, write side (dec)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================== === ===== ===========================================
Port                  Dir Width Meaning
===================== === ===== ===========================================
``line_start``        in  1     begins an entry with its tag
``line_tag``          in  38
``line_valid``        in  1     one word, 640 after a start with ``has_line``
``line_data``         in  32
``line_late``         in  1     the current line ended early with black
``snapshot``          in  160   from the frame timer, copied at a start entry
                                with ``has_embedded``
``snapshot_load``     in  1     from the frame timer, for the hold check only
``stat_overrun``      out 1     pulse
===================== === ===== ===========================================

The byte side has the ports of *Line SRAM, port side* and ``stat_underrun``.

``ks_deinterlacer`` (dec)
~~~~~~~~~~~~~~~~~~~~~~~~~

The de-interlacer takes the decoder's ``pix_valid``, ``pix_y`` and ``pix_c``,
every ``write_*`` and ``cmd_*`` output of the timer, and ``store_ready``. It
drives the field store ports of *Field store, channel side* and the write side
of the line SRAM. ``ks_channel`` forms the timer's ``start_taken`` from its
``line_start`` and the ``frame_start`` and ``has_embedded`` bits of
``line_tag``.

``ks_channel`` (dec, byte)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The channel takes ``clk_dec``, ``rst_dec``, ``clk_byte``, ``rst_byte``,
``adc_code``, the common ``stamp`` and ``timestamp``, its own bits of the five
channel settings, and the field store ports of its channel. It gives the byte side of its line
SRAM, the decoder's three status levels and the status below. ``adc_code``
goes to ``ks_decoder`` without a register of its own, so the first sample that
the channel uses after ``rst_dec`` is sample 0 of *Decode chain*, *Sample
numbering*, the first code after the release.

Status
~~~~~~

``ks_channel`` gives ``stat_state`` as a level and ``stat_relock``,
``stat_flagged`` and ``stat_overrun`` in dec and ``stat_underrun`` in byte as
one-cycle pulses for the status crossing to count.

Verification
------------

``make test`` runs the checks of this chapter from ``mk/output.mk``. The
smoke testbench (``tb/output/tb_output.sv``) drives the timer, de-interlacer
and line SRAM with ``ACTIVE_LINES`` = 8, camera lines of 3600 dec cycles,
byte and dec clocks 27 ppm apart, a field store model with a fixed read
latency and a packet side that takes one word a cycle. It logs every line
event and every released entry, and ``tb/output/check_output.py`` replays the
line events through the rules of this chapter and compares each frame entry
by entry and word by word. Frames that end with reason bit 2 or 3 are checked
for structure only.

============== ==============================================================
Scenario       Case
============== ==============================================================
live           acquisition, relock cut and live frames, bob only, then motion
drift          camera at -100 ppm, then at +100 ppm
pattern        all four patterns without and with a camera, one disabled slot
unplug         camera lost at line 5 of a live frame, replugged at another
               phase
parity         a broad run with a tie, a run of two and one parity glitch,
               none of which may flag a frame, then the parity phase
               inverted for good
store          ``store_ready`` low for 30 lines from inside a blend line
store_busy     reads 2500 cycles late, ``store_ready`` low while a blend
               line waits for its pair: no overrun
reset          ``rst_dec`` alone inside a live frame
reset_edge     ``rst_dec`` released in the cycle of a line tick
byte_reset     ``rst_byte`` alone inside a live frame
busy           every burst 2000 dec cycles after its grant
late           bursts 3000 cycles late for a frame: lines go out black
stall          packet side stops for 12 line periods: overruns
stall_long     packet side stops for 54 line periods: a frame end and the
               next frame start are dropped and carried
============== ==============================================================

Each scenario checks the entries against the model, the latency of every
line from the tick of its camera line to the end of its packet (672 byte
cycles after its release) against two fields, frame starts and ends in pairs,
frame starts at most 752 line periods apart (outside a reset, a disabled
slot or a stalled packet side), a word in every cycle of a line, no unknown
control output, at most five commands in the de-interlacer's queue, and the
counters. The parity scenario also checks that no entry released from the
field with the tie to the last field before the inversion carries a flag. The
checker also plants one fault per check in the logs and must catch each.
``output-icarus`` runs the live scenario four-state in Icarus, and
a copy of the line SRAM with a reset left out must show unknown outputs there.
``output-ooc`` places and routes one channel out of context at 108 MHz (dec)
and 99 MHz (byte).

``output-snapshot-hold`` drives the line SRAM alone (``tb/output/tb_snapshot_hold.sv``)
with six frames of three lines, each start entry 300 dec cycles after its
snapshot load. Every start entry must show the five words of its own snapshot
ahead of its line, and no hold error may stop the run. A second run loads the
next snapshot ahead of the start entry of frame 3, and the hold check must
stop it with its error.

The output unit bench (``make unit_output``) checks the payload of every frame
start against its own reference, bytes 16 to 19 included, in the
``embedded``, ``embedded_store``, ``embedded_resets`` and ``overrun``
scenarios. Its ``overrun`` scenario ends with the packet side held over a
whole frame, whose start then moves onto its bare frame end.
``unit_output-overrun-bare-start`` requires that frame to go out without the
snapshot, with the overrun of its start line counted, and every other frame
start with the enable set to carry its own snapshot.

``make release`` adds ``output-full``, the live and drift scenarios with
``ACTIVE_LINES`` = 360 for four frames each.

The smoke testbench runs with ``cfg_embedded_enable`` clear, so
``check_output.py`` never sees snapshot words and compares line words only.
The system model builds each payload with ``embedded_payload`` as 20 bytes of
format 0x02. Bytes 0 to 15 come from the snapshot fields above, and bytes 16
to 19 hold the timestamp little-endian. The model takes the timestamp in the
snapshot cycle, ``kSnapshotCycles`` (94) dec cycles after the sample on which
its decoder ticks, counted from the last dec reset (*Verification*,
*Timestamp*). The top-level frame checker compares all 20 bytes of every
payload with the model.

==================================== ====================================
Full-size result                     Value
==================================== ====================================
frames compared with the model       5 of 5 in each scenario
longest latency                      741.6 of 750 line periods, output
                                     line 718 (T(m) line 359)
longest frame start interval         749.9 line periods
overruns, underruns                  0
==================================== ====================================
