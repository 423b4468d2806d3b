CSI-2 ports
===========

The output side has one port scheduler and two CSI-2 ports. The scheduler runs
in byte, reads the heads of the four line SRAMs and turns every entry into
CSI-2 packets for the port that carries its channel. Each port builds the
packets, spreads them over four data lanes, sequences the low-power and
high-speed states of all five lanes, and passes the lane bytes through a
gearbox into sclk, where the I/O cells serialize them at 594 Mb/s.

====================== ========== ============================================
Module                 Clock      Job
====================== ========== ============================================
``ks_port_sched``      byte       effective port, decimation, round robin,
                                  entry to packets, word routing
``ks_port_balance``    byte       which frames of a decimated channel are
                                  sent, one instance inside the scheduler
``ks_csi_port``        byte, sclk one port: the four modules below
``ks_csi_packetizer``  byte       header with ECC, payload, CRC-16, lane bytes
``ks_csi_sequencer``   byte       data and clock lane LP/HS states, D-PHY
                                  counts, one lane word a byte cycle
``ks_csi_gearbox``     byte, sclk dual-clock FIFO of lane words, nibble output
``ks_csi_phy``         sclk, eclk ODDRX2F, clock lane delay, I/O registers and
                                  tristate buffers
``ks_csi_pkg``         none       data types, D-PHY reset counts, ECC and CRC
====================== ========== ============================================

``ks_csi_phy`` is instantiated inside ``ks_csi_port``, so the top level connects
the pads of ``ks_csi_port`` straight to its ports.

Scheduler
---------

Effective port
~~~~~~~~~~~~~~

The effective port of channel c follows ``cfg_port_down``. With exactly one
port down it is the other port, with both down the channel has none, and
otherwise it is ``cfg_port_map[c]``. The load of a port is the number of
enabled channels (``cfg_ch_enable``) whose effective port it is.

Frames
~~~~~~

The frame timer has already applied the channel enable, so the scheduler sends
every frame it finds in a line SRAM unless the port rules below stop it. It
decides the frame when it takes the frame start entry, which is between 1 and
3 line periods after the timer's frame start tick. At that entry it latches
the channel's effective port and virtual channel and decides whether the frame
is sent. The virtual channel of channel c is bits 2c+1:2c of
``cfg_vc_map_failover`` while any bit of ``cfg_port_down`` is set, and of
``cfg_vc_map`` otherwise. A frame is sent when the channel has an effective
port, that port's link is up, either the port's load is at most two or
``ks_port_balance`` chooses the frame (see *Balanced failover* below), and no
frame of another channel holds the same virtual channel open on that port
(see *Open virtual channels*). A link is up when ``cfg_port_enable`` is set
and the port reported ``port_running`` in the previous byte cycle. The
scheduler takes ``port_running`` through a register, so it sees the link come
up and go down one cycle after the port reports it, while a cleared enable
acts in its own cycle.

The port, the virtual channel and the decision hold until the frame's end
entry, whatever is written meanwhile. A write to the port map, the port-down
bits, a VC map or a channel enable that lands between the timer's tick and
the frame start entry therefore takes effect at this frame or at the next one,
and either order is allowed. Settings written in one transfer reach the
scheduler in the same byte cycle, so they apply to the same frame. The channel
enables count only towards the load.

An entry is dropped, with ``entry_done`` but without packets, when its frame
is not sent, when no frame start has been seen since reset, or when the link
of the latched port is down. Dropping keeps the line SRAM draining at the
camera rate. Once one entry of a frame is dropped or cut short, the rest of
that frame is dropped too, so a frame is never completed on the lanes after a
gap. A frame is also given up when its link goes down, even between two of its
entries, so it does not resume when the link returns. The frame is closed in
the cycle after the scheduler sees the link down, which is the second cycle
after the port reports it, and a simulation check in the scheduler stops a
run in which a frame is still open after that. The next frame
start on the port is then a whole frame. While ``cfg_valid`` is low the
scheduler neither sends nor drops.

Open virtual channels
~~~~~~~~~~~~~~~~~~~~~

A sent frame holds its virtual channel open on its port from its frame start
entry until its end entry is done. The frame also releases it when it is cut
or dropped after its start, when its link goes down, and at a byte reset. The
scheduler keeps no table of its own for this: a frame is open while its
channel's ``frame_send`` is set, and the check compares the latched port and
virtual channel of the other three channels.

If a frame would be sent but another channel's frame holds its virtual channel
open on the same port, the frame is dropped whole. None of its packets is
sent, every entry is dropped as for a frame that is not sent, its frame end
entry pulses ``status_frame_dropped``, and ``status_vc_dropped[c]`` pulses
once, in the cycle after the start entry is decided. This happens after a map
write that swaps two channels' virtual channels, and at failover entry or exit
when the map now in force puts two channels of one port on one virtual
channel. Two frame starts decided in the same cycle on the same port and
virtual channel are taken lowest channel first. A channel's own earlier frame
never blocks it, because its end entry is done before its next frame start
entry is taken.

The maps may hold duplicates, and the scheduler never corrects them. For a
decimated channel the balance decision is taken first. A decimated channel
whose frame is dropped for its virtual channel sends its next frame where it
can (see *Balanced failover*, *Open virtual channels in failover*).

Balanced failover
~~~~~~~~~~~~~~~~~

A port with more than two enabled channels decimates all of them, so that it
carries the load of two cameras at 30 frames/s. ``ks_port_balance`` chooses
the frames. Each decimated channel sends every other frame, and the channels
take turns in the order of their frame starts, so that in steady operation no
more than three channels are inside sent frames at once. A channel never
skips two frames in a row. When drift, a relock, a reset or an enable upsets
the order, the order is restored by sending one extra frame, never by
skipping one, so a channel whose camera stays locked (a healthy channel)
never has its sent frames more than two frame periods apart.

The choice uses the stamp of the frame start entry (tag bits 37:27), the
common dec line-period counter taken at the frame start tick. The stamp counts
1500 line periods, two nominal frame periods. On this cycle, each decimated
channel has one point, the stamp at which its next frame is sent: the stamp of
its latest frame if it sent that frame, and that stamp plus 750 if it skipped
it. A frame occupies the lanes for its first 720 line periods, and the
scheduler takes each frame start 1 to 3 line periods after the tick. Four
channels can therefore only be inside sent frames together when their four
points fit into an arc shorter than 722 line periods.

Rule
^^^^

At each frame start entry of a decimated channel, ``ks_port_balance`` applies
these steps in order. The RTL and the system model label each step with its
number and name.

1. **Restart.** A byte reset, and a dec reset that the scheduler sees on the
   line SRAM crossings, make every channel forget its decisions. A frame start
   decided while the restart is held is not remembered either.
2. **First frame.** A channel with no decision since the restart sends its
   first frame if it is channel 0 or 2 and skips it if it is channel 1 or 3.
3. **Send after a skip.** A channel that skipped its previous frame sends
   this one. A channel whose previous frame the scheduler dropped whole for
   its virtual channel also sends this one, unless sending would leave the
   points within an arc shorter than 722 line periods and no other enabled
   channel of its port shares its virtual channel.
4. **Extra frame.** A channel that sent its previous frame sends this one
   too if skipping would leave the points within an arc shorter than 742
   line periods and sending leaves no gap between neighbouring points above
   750.
5. **Overlap frame.** It also sends if skipping would leave the points
   within an arc shorter than 722 line periods and sending would not.
6. **Skip.** Otherwise the channel skips the frame.

The balance records its own answer, whatever becomes of the frame. A frame
that it chose to send counts as sent when an sclk reset cuts it and when the
link is down at its start entry. A frame that the scheduler drops whole
because its virtual channel is still open on the port counts as skipped, and
its channel keeps a mark of the drop for its own next decision (step 3). The
scheduler reports the drop one cycle after the decision. Another channel
whose frame start lies within 4 line periods of the dropped one still places
it by the balance's answer, because the scheduler can take the two frame
starts in either order.

A channel whose virtual channel another enabled channel of its port shares
sends no extra frame and no overlap frame (steps 4 and 5). The two channels
are never inside sent frames together, so they cannot be the four, and an
extra frame of one would only keep the other off the virtual channel.

Steps 4 and 5, and the test of step 3 after a drop, count the other channels
that decimate and have decided a frame since the restart, and act only when
at least two of them count. The scheduler can take two frame starts that lie
within 4 line periods of each other in either order, so the rule must not depend on which of them comes
first. A channel whose latest stamp lies within 4 line periods of the
deciding stamp counts only if it had decided a frame before that one. A
point within 4 line periods of the deciding channel's own frame start or of
the point 750 later is taken as exactly there, and when such a channel has a
lower number than the deciding one, steps 4 and 5 do not send. With these
rules the system model predicts every choice, whatever the order.

The 742 is the half cycle less a hysteresis of 8 line periods. The order of
two channels whose frame starts lie close together does not enter the rule,
so cameras 1 ppm apart can pass each other without any change in the frames
sent.

Worst load and extra frames
^^^^^^^^^^^^^^^^^^^^^^^^^^^

In steady operation step 4 keeps the shortest arc holding all four points at
about 742 line periods or more, so the margin to the 722 at which four frames
would overlap is 20 line periods. Step 5 acts only inside that margin, which a
relock, a restart or a change of the load can reach. At most three line
packets therefore share a line period. At the D-PHY maxima a line burst takes
823 byte cycles, so three take 2469 of the 3299.3 byte cycles of a line period
(74.8 % of each lane). At the D-PHY minimum counts three take about 62 %. With
three channels on the port, at most two are inside sent frames at once.

After an extra frame no gap exceeds 750 line periods, and the next extra
frame needs a gap above 758. The stamps are whole line periods, so two
cameras must drift at least 7 line periods apart. Cameras within 100 ppm of
nominal drift apart by at most 0.15 line periods per frame period, so a port
sends at most one extra frame in 47 frame periods (1.6 s) once the order has
settled. The sent frames of a healthy channel are never more than two of its
own frame periods apart, unless the scheduler drops its frames for their
virtual channel (see *Open virtual channels in failover*).

Resets
^^^^^^

The scheduler sees a dec reset on the line SRAMs. Each line SRAM reports
``crossing_ready`` while both sides of its crossing run, from the handshake of
*Clock domain crossings*. A reset of either side pulls it low within a few
byte cycles, and it rises again only after both sides have left reset. The
scheduler holds the balance in restart (step 1) while any of the four is low.
Every frame start entry stamped by the restarted stamp counter passes through
the same crossings, so the balance has forgotten the old points before the
first of them arrives. A mem reset does not reach the balance.

After a dec reset the four decoders search and lock together, so their first
frames start within a few microseconds of one stamp. Step 2 sends those of
channels 0 and 2 and skips those of channels 1 and 3, so at most two are
inside sent frames at once. After a byte reset the cameras keep their phases,
and step 2 splits the channels by number wherever their first frames fall.
For some phases that leaves four channels inside sent frames in the first
two frame periods after the reset, until steps 4 and 5 have restored the
order. ``balance_stress --sweep 10`` (commit a8e3a2f) plays every set of four
first frame starts, each in steps of 10 line periods across a frame period
after the restart. Of its 31,640,625 sets, 13.77 % put four channels inside
sent frames, for at most 710 line periods (first frames of vc0 and vc2 at
740, of vc1 and vc3 at 0) and never later than 1460 line periods after the
restart. No channel skips two frames in a row.

A frame that an sclk reset cuts on the carrying port counts as sent, so its
channel skips its next frame. Its next whole frame then starts 3000 line
periods (four frame periods) after the start of its last whole frame, 2280
line periods (just over three frame periods) after that frame ended.
Counting the cut frame as skipped instead would make the channel send its
next frame and can put four channels inside sent frames. With points at 0,
375, 750 and 1125 and an sclk reset at stamp 500, the frames at 0 and 375 are
cut, and their channels would then send at 750 and 1125 beside the other two,
four inside from 1125 to 1470.

Relocks
^^^^^^^

A relock moves a channel's frames to a new phase, and the first frame of the
new phase can start anywhere in the cycle. The relocked channel keeps step 3,
so if it skipped the frame that its relock cut, it sends its first new frame.
Its relock at the port therefore stays within ten fields: the live start
comes at most 6.04 fields after the camera returns, and at most one frame is
skipped after it. Where its first frame, or the skip of it, would put four
channels inside sent frames, step 5 sends a frame if that removes the
overlap. The frame is the relocked channel's own first frame when it is free
to send it, or the next frame of a healthy channel that decides before the
overlap starts. Where no such frame exists, the overlap remains. It lies
within the relocked channel's first sent frame, and the decisions that
follow restore the order with extra frames.

The same sweep plays a relock in the model from every set of points in
steps of 10 line periods: each channel as the relocked one, the three healthy
points over the whole cycle, the frame that the relock cuts started 10 to 750
line periods before the relock and sent or skipped, and the first frame of
the new phase at the relock. Sets whose four points lie within 722 line
periods before the relock are left out, because the rule keeps healthy points
out of such an arc. Each run follows 8 frame periods after the relock.

=========================================== ====================
Line periods with four channels inside      Share of the relocks
=========================================== ====================
none                                        82.18 %
1 to 50                                     4.41 %
51 to 100                                   3.54 %
101 to 150                                  2.79 %
151 to 200                                  2.15 %
201 to 250                                  1.62 %
251 to 300                                  1.18 %
301 to 720                                  2.13 %
=========================================== ====================

Of the 1,110,369,000 relocks, none puts four channels inside sent frames
outside the relocked channel's first sent frame, no channel skips two frames
in a row, the sent frames of a healthy channel are at most 1500 line periods
apart, and the relocked channel's first sent frame starts at most 750 line
periods after its relock. In steps of 25 line periods, 17.53 % of the relocks
put four inside, and 18.17 % without step 5.

The bound of 720 line periods is the whole of the relocked channel's first
sent frame. It is reached when the three healthy points coincide, with the
relocked channel's old point nearly opposite them, and the relock puts its
new phase on theirs after a skipped frame. During such an overlap four line
packets share every line period: 2728 of 3300 byte cycles at the reset counts
(82.7 % of each lane) and 3292 of the shortest line period of 3299.3 cycles at
the D-PHY maxima (99.8 %).

At the D-PHY maxima a short packet burst takes 182 byte cycles and the
embedded-data packet of 20 bytes 188. The line period in which a frame
starts inside the overlap also carries that frame's frame start, its
embedded-data packet and, for a flagged frame, its generic packet, 552 cycles
in all, so it runs 545 cycles over. When two channels start frames in the
same line period and bring the count from two to four, the period runs 1,097
cycles over. Every later line period of the overlap has 7.3 cycles to spare,
and the first line period with three channels has 830. The delay never
exceeds a third of a line period, and the line SRAM keeps two lines of depth
for a slow scheduler (*Output path*, *Depth*), so it absorbs the delay with
no overrun. The frame end that closes the overlap adds at most 364 cycles
in a period that already has three channels. ``tb_port_full`` runs four
channels on one port at every D-PHY maximum, where the short fields put all
four frames on the lanes together, and counts no overrun.

Open virtual channels in failover
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

A decimated channel loses a frame to the open-VC check when another
channel's frame holds its virtual channel on the carrying port at its frame
start entry. This happens once after a VC map write, or a failover entry,
that gives a channel the virtual channel of a frame in progress. It happens
at every clash while ``VC_MAP_FAILOVER`` gives two channels of the carrying
port one virtual channel. The other channels see the channel's point half a
cycle later, where its next frame will start.

After the drop the channel sends its next frame (step 3). In the table frame
n + 1 is the dropped one.

========================================== ============= ================
Channel at the drop                        Frames sent   Longest interval
========================================== ============= ================
decimated, frame n skipped                 n - 1, n + 2  3 frame periods
decimated, frame n sent (n + 1 an extra    n, n + 2      2 frame periods
frame)
not decimated                              n, n + 2      2 frame periods
decimated, frame n skipped, and sending    n - 1, n + 3  4 frame periods
n + 2 would put four channels inside
========================================== ============= ================

After a skip no rule can keep two frame periods, because frame n was skipped
before the drop could be known and frame n + 1 cannot be sent. The test of
step 3 gives up frame n + 2 only where the points would lie within an arc
shorter than 722 line periods and no other channel shares the virtual
channel, so that at most three channels stay inside sent frames. The channel
then sends frame n + 3, the interval of four frame periods that every such
drop gave in release 1.2.

Two channels on one virtual channel
+++++++++++++++++++++++++++++++++++

A frame holds its virtual channel from its start entry to its end entry,
about 722 of the 750 line periods of a frame period. Two channels that share
a virtual channel on the carrying port are therefore never inside sent frames
together, so at most three channels are inside sent frames while the map
holds the duplicate. A frame of one can start only about 722 line periods or
more after a frame of the other has started.

If the two cameras' frame starts lie within about 28 line periods of each
other (750 less 722), the two channels send alternate frames, each with its
sent frames two frame periods apart (15 frames/s). Where the balance has put
both on the same frames, the first clash drops one of them, and the channel
that lost it sends its next frame and alternates from then on. That drop
leaves one interval of three frame periods.

If the frame starts lie further apart, a frame of one channel is still open
at the start of the other's frame that follows it one frame period later.
Take channel A's frame at 0 and channel B's frames d line periods after A's
frames, with d between 28 and 722. The virtual channel is free from 722, B's
next frame starts at d + 750 and holds it until d + 1472, after A's frame
start at 1500, so A's next frame can start only at 2250. Two frames that
alternate on the virtual channel therefore take three frame periods, and in
steady operation each channel sends every third frame (10 frames/s). The rule
reaches this, because every drop is followed by a sent frame and neither
channel sends an extra frame. The rule of release 1.2 counted the drop as
sent and skipped the next frame, so that A lost every frame while the phases
held.

``make system_model`` runs this case through the port filter of the system
model (check ``vc_drop_next_sent``). Channels 0 and 1 share VC0 and start 187
line periods apart, and channels 2 and 3 have their own. Over 100 frame
periods channels 0 and 1 each send every third frame, with 66 drops, and
channels 2 and 3 every other frame. With the rule of release 1.2
(``vc_drop_next_sent_negative``) channel 0 sends its first frame and no
other. A copy of the check with 720-line frames and channel 1 moved from 0
to 745 line periods after channel 0 (built by hand, not kept) gave
alternate frames with no drop up to 31 line periods, every third frame from
35 to 715, and one drop followed by alternate frames from 718.

Free-running cameras are in phase for 56 of the 750 line periods of relative
phase, about 7.5 % of the time. Four channels move to the carrying port at
15 frames/s only when ``VC_MAP_FAILOVER`` gives them four virtual channels,
or while the two cameras that share one are in phase. With three or four
channels of the port on one virtual channel, only one of their frames is open
at a time, and they share at most one frame a frame period.

Review cases
^^^^^^^^^^^^

The cases of the review are named runs of the model (``balance_stress
--cases review``, check names ``port_balance-case-*``) and scenarios of the
unit bench (``unit_port_balance-*``), which run in ``make port_balance``.
Line periods are taken from the frame starts, without the scheduler's
latency.

================================ ====================== ======================================
Case                             Runs                   Result
================================ ====================== ======================================
R20: healthy points at 0, 375    ``r20``, bench         vc1 skips its first new frame, four
and 1312, each after a skip,     ``r13_1200``           inside from 1950 to 2032 (82 line
vc1 relocks at 1200 from a                              periods) within its first sent frame,
frame it sent                                           no healthy interval above 1500
the same, vc1 sending            ``r20_send``           four inside from 1875 to 1920 (45)
R13: vc1 relocks at 450 from a   bench ``r13_450``      vc1 sends, four inside for 82 line
frame it skipped                                        periods within that frame
step 5: healthy points 75, 175   ``relock_overlap``,    vc1 sends its first new frame, at
and 735 after the relock, vc1    bench                  most three inside; without step 5
relocks from a frame it sent     ``relock_overlap``     four for 45 line periods
R19 sclk: points at 0, 375, 750  ``r19_sclk``, bench    at most two inside; the cut channels
and 1125, sclk reset at stamp    ``r19_sclk``           skip their next frames, next whole
500                                                     frame 3000 line periods after the last
                                                        (2280 after its end); counted as
                                                        skipped, four for 345 line periods
R19 dec reset: four first frames ``r19_dec_reset``,     vc0 and vc2 send, vc1 and vc3 skip,
within 0.06 line periods of one  bench                  at most two inside; with every first
stamp                            ``r19_dec_reset``      frame sent four for 719 line periods
byte reset, first frames at 740, ``r19_byte_reset``,    the same split, at most two inside;
745, 750 and 755                 bench                  every first frame sent gives four for
                                 ``r19_byte_reset``     705 line periods
================================ ====================== ======================================

Implementation
^^^^^^^^^^^^^^

``ks_port_balance`` serves one deciding channel at a time, the lowest-numbered
first. It measures six distances with one subtractor: between the latest
stamps of the three other channels, then from each of them to the deciding
stamp. It keeps each as its half of the cycle and what steps 4 and 5 ask of
its phase, under the name of its step. A point taken as exactly on the own
point adds nothing to an arc, and one exactly opposite leaves no arc shorter
than half the cycle, so only the other points need the measured distances.
It reads one stamp a cycle and subtracts a held one, which three of the eight
reads replace. The four arcs of steps 4 and 5 are then tested one a cycle, and
the answer is registered with a valid strobe 16 cycles after the start, 18
cycles after the request when nothing else is pending and at most 36 in the
unit bench, where two channels wait together. Any decision of another channel
during the measurements starts them again for the same channel, so the
answer always rests on the state of the cycle that gives it. Channels that do
not decimate are decided at once and only recorded.

The figures below come from the same flow for the release 1.1 form (commit
a1c6c14) and this one (commit 9b5f50e). ``make ooc UNIT=ks_port_balance`` and
``make ooc UNIT=ks_port_sched`` give the unit counts after synthesis, the
LUT4 after pack and the clock out of context, and ``csi2-ooc`` those of the
scheduler and both ports. The LUT mapping moves by tens of LUT4 with edits
that leave the logic alone, and the unit comes out smaller alone and larger
inside the scheduler.

=================================== ============ ============
Figure                              a1c6c14      9b5f50e
=================================== ============ ============
balance alone, LUT4 after synthesis 337          291
balance alone, carry cells          16           16
balance alone, flip-flops           130          168
balance alone, LUT4 after pack      383          337
balance alone, ``clk_byte``         138.1 MHz    167.0 MHz
scheduler, LUT4 after synthesis     1,035        1,095
scheduler, LUT4 after pack          1,101        1,161
scheduler, ``clk_byte``             131.8 MHz    136.2 MHz
``csi2-ooc``, LUT4 after synthesis  1,884        1,811
``csi2-ooc``, ``clk_byte``          122.7 MHz    129.5 MHz
=================================== ============ ============

The target of ``csi2-ooc`` on ``clk_byte`` is 99 MHz, a third above 74.25 MHz.

Verification
^^^^^^^^^^^^

``make port_balance`` drives ``ks_port_balance`` in Verilator with frame
starts of four cameras through the request and answer handshake, compares
every decision with the system model's ``Balance``, requires every answer
within 40 cycles and checks the rules on the RTL's own choices: channels
inside sent frames, skips in a row, intervals of healthy channels, the split
of the first frames after a reset, the skip after a cut frame, and once the
order has settled an arc of at least 738 line periods (742 less the window)
holding the four points. It builds six planted copies of the RTL: without
step 2, 3, 4 or 5, with no window (``WINDOW`` 0) and with no hysteresis
(``HYSTERESIS`` 0). Each must fail at least one check, the first four a check
of the rules. The same target runs the model alone over long random drifts
and relocks, the review cases, and the relock and restart sweep in steps of
50 line periods. A model that sends every first frame, one without step 5
and one that suppresses extra frames must each fail.

The longer model runs below were run by hand on commit a8e3a2f. Each random
run starts from a restart, and its figures leave out the first three frame
periods unless a row says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Run
     - Result
   * - ``balance_stress --runs 1000 --periods 20000 --seed 1000``, random
       phases and drifts up to 100 ppm, 185.2 hours of traffic
     - At most three inside, 11.4 extra frames an hour, two extra frames of
       a port 114 line periods apart at the closest, no skip run above one,
       sent frames at most 1500.15 line periods apart. In 190 runs four were
       inside in the first three frame periods, for up to 613 line periods.
   * - ``balance_stress --runs 1000 --periods 400 --relocks 3``
     - Four inside only within a relocked channel's first sent frame, at
       most 638 line periods in a run. Healthy channels' sent frames at most
       1500.15 line periods apart.
   * - ``balance_stress --sweep 10``
     - The relock and restart sweeps above.

Link down
~~~~~~~~~

``port_running`` is low from an enable until the clock lane has entered HS,
and from an sclk or byte reset until the port has run ``t_init`` and the clock
entry again. The scheduler treats that time as a disabled port. An entry the
port is working on loses its remaining packets, and the packet in the lanes
is abandoned with ``pkt_done``.

Because the scheduler sees the link one cycle late, it can still take an
entry, or decide a frame as sent, in the cycle in which the port reports the
link down. The port accepts no packet while ``port_running`` is low, so such
an entry sends nothing. It is cut in the next cycle and gets ``entry_done``
two cycles later than a dropped entry would, without ``status_skipped``, and
a frame end entry taken this way pulses ``status_frame_dropped``. In the same
way, a frame start entry taken in the first cycle in which the port reports
``port_running`` is decided with the link down, so that frame is not sent. An sclk reset over I2C in standard mode is
held for about 8 line periods, so waiting for the link instead would overrun
the line SRAM.

Packets of an entry
~~~~~~~~~~~~~~~~~~~

An entry becomes up to six packets, in this order, each in its own HS burst.
The data identifier is the virtual channel latched at the frame start entry in
bits 7:6 and the data type in bits 5:0, so every packet of a frame carries
the same virtual channel.

================================== ========= ==================================
Condition                          Data type Data field or payload
================================== ========= ==================================
``frame_start``                    0x00      ``frame_number``
``frame_start`` and ``flag_start`` 0x08      ``reason``, zero extended
``has_embedded``                   0x12      the five snapshot words, 20 bytes
``has_line``                       0x1E      640 words of the entry, 2560 bytes
``frame_end`` and ``flag_end``     0x08      ``reason``, zero extended
``frame_end``                      0x01      ``frame_number``
================================== ========= ==================================

Each port takes one entry at a time. When a port is free it picks, round robin
from the channel after the last one it served, a channel whose head entry is
to be sent on it, sends that entry's packets one by one and then pulses
``entry_done``. Since a channel's entries are taken in order, its frame start,
lines and frame end keep their order. If the link goes down before a packet
is accepted, the rest of the entry is dropped.

The scheduler ignores ``entry_valid`` in the cycle in which ``entry_done`` is
high and in the cycle after it, so the line SRAM can show its next entry from
the cycle after ``entry_done``. Words of a line are taken with
``word_ready``, one a byte cycle for 640 cycles from the cycle after the sync
byte. A word taken while ``word_valid`` is low is sent as it is and pulses
``status_underrun`` of the port.

The payload of the embedded-data packet is the first five words of the
entry's own word stream, which the line SRAM shows ahead of the line, so the
line packet then takes the next 640 words and the port needs no other data
path.

Frame start timing
~~~~~~~~~~~~~~~~~~

A frame start packet leaves with its frame's start entry, which the line SRAM
releases once line 1 of the frame is complete (*Output path*, *Pacing*). In a
live frame line 1 is the copy of B(m) line 0. It starts on camera tick D + 1
and takes 640 dec cycles, so the release keeps a fixed distance from the
camera's tick. This holds while the field store meets its worst case of
*Output path*, *Cycle budget*, because line 0 is then complete before tick
D + 1, even with a flagged line ahead of it.

The port sends the released entry at once, or after the rest of the entry it
is sending for another channel. It serves one entry at a time and then turns
to the next channel in round robin order, so a frame start waits for at most
one entry of each other channel that has one pending. With n channels on the
port (two in normal operation, up to four on the carrying port in failover)
that is n - 1 entries. The longest entry is the start entry of a flagged frame
with embedded data: frame start, generic packet, embedded data and line 1.

The burst lengths follow from the D-PHY counts in use (*Lane sequencing*,
*D-PHY count limits*). With the overhead of one burst

   o = 2 + ``t_lpx`` + ``t_hs_prepare`` + ``t_hs_zero`` + ``t_hs_trail`` + ``t_hs_exit``

byte cycles, the parts are:

====================================== ===================== ===== =======
Part                                   Byte cycles           Reset Maxima
====================================== ===================== ===== =======
burst overhead o                       as above              40    181
short packet burst S                   o + 1                 41    182
embedded-data burst E, 26 bytes        o + 7                 47    188
line burst B                           o + 642               682   823
gap between two entries, at most g     4                     4     4
longest entry L                        2 S + E + B + g       815   1379
                                       = 4 o + 655
====================================== ===================== ===== =======

A live frame start therefore leaves 0 to (n - 1) L byte cycles after its own
fixed point, and the interval between two of a channel's live frame starts
differs from its camera's frame period by at most the steady wait

   W_s = (n - 1) L

either way.

The first frame after a relock cut or a parity re-phase waits longer. The
frame that was closed still has up to two lines in the line SRAM, which leave
on the NCO credit at the flywheel's phase, and its bare frame end follows them
(*Output path*, *Depth*). A channel's entries leave in order, so the live
frame's start entry waits for them as well. When the camera's usable tick
comes shortly after a flywheel tick, which a camera slightly slower than the
flywheel gives, the credit of the last black line falls just before line 1 of
the live frame is complete. The frame start then follows that line, the bare
frame end with its generic packet, and at most one entry of each other channel
ahead of each of the three:

   W_r = B + g + 2 S + g + 3 (n - 1) L = 3 o + 652 + 3 (n - 1) L

The interval from that frame start to the next can thus be up to W_r shorter
than the camera's frame period, and at most W_s longer. The timer's frame
start keeps camera timing, and only the instant at the port moves. The three
waits are an upper bound taken from the round robin rule and have not been
shown to occur together. At 13.468 ns a byte cycle:

============================== ============= =============== =======================
Counts, channels on the port   W_s           W_r             Where it is judged
============================== ============= =============== =======================
reset, n = 2                   815 (10.98    3217 (43.33 us) ``tb-full``, the
                               us)                           acceptance and
                                                             off-range runs,
                                                             the flywheel
                                                             scenarios
reset, n = 4                   2445 (32.93   8107 (109.19    the failover
                               us)           us)             acceptance runs,
                                                             between sent
                                                             frames
maxima, n = 2                  1379 (18.57   5332 (71.81 us) ``tb_port_maxima_two``
                               us)
maxima, n = 4                  4137 (55.72   13606 (183.25   ``tb_port_full``
                               us)           us)
============================== ============= =============== =======================

A bench that judges port intervals takes W_s and W_r from the counts it has
written and the channels that the port carries, and adds the tolerance it
gives the timer's own intervals. Each wait is bounded on its own, so the same
bounds hold between any two frame starts of a channel against their timer
interval, such as the sent frames of a decimated channel, and an interval can
be longer by at most the wait of its later frame. The timer's intervals still
tell the camera's rate from its neighbours': the port's bound only widens what
a single interval at the port may do. W_s also needs the channel's own earlier entries
to have left when its start entry is released. The blanking lines before every
frame start give that whenever the port's backlog stays under a line period,
and at the D-PHY maxima with four channels inside sent frames it stays under a
third of one (*Worst load and extra frames*).

Packetizer
----------

The header is the data identifier, the word count low byte, the word count
high byte and the ECC, on lanes 0 to 3 in that order. The ECC is the CSI-2
Hamming code over the 24 header bits, with bit 0 the data identifier's bit 0
and bit 23 the word count's bit 15, and its bits 7 and 6 are 0. The payload
CRC is the CSI-2 CRC-16 (x^16 + x^12 + x^5 + 1) with seed 0xFFFF, fed with
each byte least significant bit first, without a final inversion, and sent low
byte first. With these orders the 24-byte example of the CSI-2 specification
(FF 00 00 02 B9 DC ... FF 00 00 01) gives 0x00F0.

Byte i of a packet goes on lane i mod 4. A line packet is 2566 bytes, so it
takes 642 byte cycles, and in the last one lanes 2 and 3 carry no byte. The
packetizer handles payloads that are a whole number of 32-bit words only,
which every line is.

Lane sequencing
---------------

The sequencer makes one lane word every byte cycle. A burst goes through these
states on all four data lanes together while the clock lane runs.

============= ============ ================== ===============================
State         Lane level   Length             Note
============= ============ ================== ===============================
request       LP-01        ``t_lpx``
prepare       LP-00        ``t_hs_prepare``   HS driver still released
zero          HS 0x00      ``t_hs_zero``      HS driver on
sync          HS 0xB8      1 cycle
data          HS bytes     1 or 642 cycles
trail         HS, inverse  ``t_hs_trail``     each lane holds the inverse of
              of last bit                     its last bit
exit          LP-11        ``t_hs_exit``
idle          LP-11        1 cycle or more    next packet accepted here
============= ============ ================== ===============================

A lane without a byte in the last data cycle starts its trail one cycle early,
so its trail is ``t_hs_trail`` + 1 cycles. All lanes return to LP-11 together.

The clock lane is in LP-11 while the port is disabled. When ``cfg_port_enable``
rises (with ``cfg_valid``), all lanes stay in LP-11 for ``t_init``, then the
clock lane goes through LP-01 (``t_lpx``), LP-00 (``t_clk_prepare``), HS-0
(``t_clk_zero``) and starts toggling. The first burst starts ``t_clk_pre`` after
that. The clock keeps toggling while the port is enabled. When the enable
falls, the burst in progress finishes, and from the next idle cycle the clock
toggles for ``t_clk_post`` more, holds HS-0 for ``t_clk_trail``, and returns to
LP-11 for ``t_hs_exit`` before the port accepts another enable.

An enable that falls during ``t_init`` returns the port to its disabled state
at once, and the lanes never leave LP-11. An enable that falls once the clock
lane has left LP-11 does not stop the clock entry. The entry runs to the end
of ``t_clk_pre``, no burst starts, and the exit sequence above follows
(``t_clk_post``, ``t_clk_trail``, ``t_hs_exit``). The D-PHY has no way back
from LP-01, LP-00 or HS-0 to LP-11 other than through the clock trail, so
this is the shortest clean exit.

Port settings
~~~~~~~~~~~~~

The counts arrive already inside the limits of *D-PHY count limits*, which
the register file applies. The sequencer copies the counts from the
configuration in every cycle in
which the port is disabled or idle between bursts, and uses its copy
everywhere else. The first state after the disabled or idle state takes its
count from the configuration directly, in the same cycle as the copy. A count
written during a burst therefore takes effect at the next idle cycle, and no
burst sees a mix of old and new counts. Idle means that every data lane is in
LP-11. The clock lane stays in HS while the port runs, so it does not enter
the rule. A count of 0 acts as 1.

Gearbox
-------

Each byte cycle the sequencer writes one 48-bit lane word into the gearbox.

======= ================================================================
Bits    Content
======= ================================================================
10:0    lane 0: byte (7:0), HS driver on (8), LP level of p (9) and n (10)
21:11   lane 1, same layout
32:22   lane 2
43:33   lane 3
47:44   clock lane: HS driver on (44), toggling (45), LP p (46), LP n (47)
======= ================================================================

The gearbox is a 16-word dual-clock FIFO in distributed RAM with Gray
pointers and the project's reset handshake (``ks_reset_bridge``,
``ks_sync``). The byte side writes every cycle once both sides are out of
reset. The sclk side starts once it sees six words, then reads one word every
second sclk cycle and sends the low nibble of each lane byte first, bit 0 on
``D0`` of the ODDRX2F. A toggling clock lane sends 0101 (``D0`` = 1). Byte and
sclk come from the same crystal at exactly 1 to 2, so the fill stays where it
started. The read side computes its fill over two pipeline stages, stops and
pulses ``status_underflow`` if it falls below two, and the write side pulses
``status_overflow`` at 16.

The project FIFO ``ks_cdc_fifo`` has suitable ports but decodes, subtracts and
compares its pointers in one read-clock cycle. Out of context that path ran at
143.7 MHz in sclk, below the 148.5 MHz clock, so the gearbox has its own FIFO
with a fixed read rate and a pipelined fill. Its sclk logic reached 241 to
322 MHz on three seeds (see the out-of-context run record).

While the link is not ready (a reset on either side), the sequencer holds the
port in its disabled state and refuses packets. A packet in progress is
abandoned with ``pkt_done``, so the scheduler still finishes the entry, and
the scheduler drops the rest of the frame. The link ready is one register
after the reset bridge's handshake, and the gearbox's write side and the
sequencer both take that register, so they see the link come up and go down
in the same byte cycle, one cycle after the handshake or the byte reset.
Every byte reset lasts at least two cycles, so the write side takes at most
one word in the first cycle of a byte reset, in which the sequencer is
already held.

I/O cells
---------

Each port has five true-LVDS outputs (data lanes 0 to 3 on ``hs_pad[3:0]``,
the clock lane on ``hs_pad[4]``) and ten LVCMOS12 outputs (``lp_p_pad`` and
``lp_n_pad``). The board merges each HS pair with its two LP lines through a
resistor network, so every driver of a lane is released while another one
drives it.

HS outputs
~~~~~~~~~~

Each HS lane is an ODDRX2F on the port's eclk (297 MHz) and sclk (148.5 MHz)
driving an ``OBZ`` buffer with ``IO_TYPE=LVDS``. Its enable comes from a
flip-flop in sclk that carries ``syn_useioff``, so nextpnr-ecp5 places it as
the pin's tristate register (TSREG) next to the ODDRX2F. The routed
configuration of both ports shows ``OUTPUT_LVDS`` with ``TRIMUX_TSREG`` set to
``IOLTO`` and ``ODDRXN.MODE`` ``ODDRX2`` on all ten HS pins. The enable
switches at sclk edges, every four UI, which is enough because it changes only
at byte boundaries. The data before a burst is HS-0 and the data after the
trail keeps the trail level, so the one-cycle difference in latency between
the enable register and the ODDRX2F only moves an edge within a constant
level. The DDR tristate cells (TSHX2DQA) were not used: they need the DQSW270
strobe of a DQSBUFM and the memory mode of the IOLOGIC, which nextpnr does not
combine with a generic ODDRX2F.

The tools show that the configuration exists, not that the LVDS driver
releases the pair in silicon. The Trellis database lists a bidirectional LVDS
mode for these pins, which suggests that it does. This is a board assumption:
if the driver does not release the pair, the LP levels cannot be made through
the merged network and you need a board with separate HS and LP switching.

Clock lane centring
~~~~~~~~~~~~~~~~~~~

The clock lane runs on its own 297 MHz edge clock, ``eclk_90``, which the
side's PLL makes 90 degrees (842 ps, half a UI) after the data lanes' edge
clock. It has its own ECLKSYNCB and CLKDIVF, so its ODDRX2F is clocked by
``sclk_90``. The enable, the LP levels and the bit pattern of the clock lane
are taken on the falling edge of sclk and then into ``sclk_90`` registers,
which leaves 4.2 ns of setup and 2.5 ns of hold, so the whole clock lane, LP
included, moves a quarter of an sclk period later than the data lanes and
its own timing is unchanged. ``ks_eclk_start`` checks that ``sclk_90``
trails sclk by a quarter eclk period and slips the clock lane's divider with
ALIGNWD until it does, and the port stays in reset until then. The PLL phase
settings and their convention are in *Clocks and resets*, and the skew
budget is in *I/O timing*, *CSI-2 lane skew*.

LP outputs
~~~~~~~~~~

Each LP pin has its level and its enable in the pin's output and tristate
registers, clocked by sclk. The LP drivers are released while the HS driver of
the lane is on. Both enables of a lane come from separate flip-flops (each
``always_ff`` carries ``keep``), because a single flip-flop cannot be placed
in two pins. The LP registers have no reset. The two registers of a pin share
one reset input, and resets to different values gave them different reset
nets after synthesis, which nextpnr rejects. Their inputs are reset one cycle
earlier in the gearbox.

Clocks and resets
~~~~~~~~~~~~~~~~~

The top level provides eclk from an ECLKSYNCB on the port's PLL and sclk from
the CLKDIVF of that eclk, and runs their start-up. ``rst_sclk`` is
synchronous to sclk and also resets the ODDRX2F cells. ``rst_byte`` resets the
scheduler, the sequencer and the write side of the gearbox. After either
reset the gearbox handshake keeps the port disabled until both sides are out of
reset, then the port runs ``t_init`` and the clock entry again.

D-PHY counts
------------

All counts are in byte cycles of 13.468 ns at 594 Mb/s (UI 1.684 ns). Each
count is the smallest whole number of cycles at least 25 % above the D-PHY
minimum, or the middle of the window where the D-PHY specification also gives
a maximum. ``t_init`` is rounded up to 10000 and ``t_clk_pre`` is set to 4
because both occur once per port enable. The register file resets to these
values, which ``ks_csi_pkg`` also holds as ``T_*_DEFAULT``.

.. list-table::
   :header-rows: 1
   :widths: 18 30 14 7 16 15

   * - Setting
     - D-PHY limit
     - At 594 Mb/s
     - Reset
     - Time
     - Margin
   * - ``cfg_t_init``
     - min 100 us
     - 100 us
     - 10000
     - 134.7 us
     - +35 %
   * - ``cfg_t_lpx``
     - min 50 ns
     - 50.0 ns
     - 5
     - 67.3 ns
     - +35 %
   * - ``cfg_t_hs_prepare``
     - 40 ns + 4 UI to 85 ns + 6 UI
     - 46.7 to 95.1 ns
     - 5
     - 67.3 ns
     - 20.6 ns above, 27.8 ns below
   * - ``cfg_t_hs_zero``
     - prepare and zero, min 145 ns + 10 UI
     - 161.8 ns
     - 11
     - 215.5 ns with prepare
     - +33 %
   * - ``cfg_t_hs_trail``
     - min max(8 UI, 60 ns + 4 UI), trail start to LP-11 max 105 ns + 12 UI
     - 66.7 to 125.2 ns
     - 7
     - 94.3 ns, 107.7 ns on a short lane
     - +41 %, 17.5 ns below
   * - ``cfg_t_hs_exit``
     - min 100 ns
     - 100.0 ns
     - 10
     - 134.7 ns
     - +35 %
   * - ``cfg_t_clk_prepare``
     - 38 to 95 ns
     - 38 to 95 ns
     - 5
     - 67.3 ns
     - 29.3 ns above, 27.7 ns below
   * - ``cfg_t_clk_zero``
     - prepare and zero, min 300 ns
     - 300.0 ns
     - 23
     - 377.1 ns with prepare
     - +26 %
   * - ``cfg_t_clk_pre``
     - min 8 UI
     - 13.5 ns
     - 4
     - 53.9 ns
     - x4
   * - ``cfg_t_clk_post``
     - min 60 ns + 52 UI
     - 147.5 ns
     - 14
     - 188.6 ns
     - +28 %
   * - ``cfg_t_clk_trail``
     - min 60 ns, trail start to LP-11 max 105 ns + 12 UI
     - 60 to 125.2 ns
     - 6
     - 80.8 ns
     - +35 %, 44.4 ns below

At the pads of the simulation models the smoke test measures an HS prepare of
67.4 ns, an HS prepare and zero of 218.1 ns, a trail from 90.9 ns (reset
count) to 117.9 ns (count 8 on a short lane), a clock prepare of 67.4 ns, a
clock prepare and zero of 381.4 ns and a clock trail of 78.3 ns. The trails
are 2.5 to 3.4 ns shorter than their counts because the ODDRX2F model and the
clock lane delay put the last bit later than the enable register switches.

D-PHY count limits
~~~~~~~~~~~~~~~~~~

The register file holds every count between the limits below. A value written
outside them is clamped to the nearest limit when the write takes effect (at
the I2C stop), so the ports only ever see counts inside the limits, and a
read of the register returns the clamped value. Clamping was chosen over
refusing the write so that every write of a transfer takes effect and the
value in use is always the one you read back.

Each limit keeps the length at the pads inside the D-PHY window with 3.4 ns
(one eclk cycle) to spare on each side, because the pad lengths differ from
the counts by up to that much. A count n lasts n x 13.468 ns.

=================== ======= ===== ====== ======================================
Register            Min     Max   Reset  Bound
=================== ======= ===== ====== ======================================
``T_INIT``          7426    65535 10000  min 100 us, max the 16-bit register
``T_LPX``           4       55    5      min 50 ns, max the lane budget
``T_HS_PREPARE``    4       6     5      46.7 to 95.1 ns
``T_HS_ZERO``       9       55    11     prepare and zero 161.8 ns, max the
                                         lane budget
``T_HS_TRAIL``      6       8     7      min 66.7 ns, one cycle more on a
                                         short lane within 125.2 ns
``T_HS_EXIT``       8       55    10     min 100 ns, max the lane budget
``T_CLK_PREPARE``   4       6     5      38 to 95 ns
``T_CLK_ZERO``      19      255   23     prepare and zero 300 ns
``T_CLK_PRE``       2       255   4      min 8 UI
``T_CLK_POST``      12      255   14     min 60 ns + 52 UI
``T_CLK_TRAIL``     5       9     6      60 to 125.2 ns
=================== ======= ===== ====== ======================================

The minimum of a count is the smallest n with n x 13.468 ns - 3.4 ns at or
above the D-PHY minimum. ``T_INIT`` at 7425 is exactly 100 us, so the spare
3.4 ns takes it to 7426. The D-PHY minimum of prepare and zero applies to
their sum. With the prepare count at its minimum of 4, the zero count needs
9 to bring the sum to 13 cycles (175.1 ns, at least 165.2 ns), and the clock
zero count needs 19 to bring the clock sum to 23 cycles (309.8 ns, at least
303.4 ns), so each zero count has a fixed minimum whatever prepare count is
in use.

The maximum of a count with a D-PHY maximum is the largest n with
n x 13.468 ns + 3.4 ns at or below it. ``T_HS_TRAIL`` is bound by the
125.2 ns from the start of the trail to LP-11, which a lane without a byte in
the last data cycle reaches after n + 1 cycles: 9 x 13.468 + 3.4 = 124.6 ns
at 8, and 138.1 ns at 9.

The D-PHY gives no maximum for ``T_LPX``, ``T_HS_ZERO`` and ``T_HS_EXIT``, but
they lengthen every burst. In failover the balanced rule keeps at most three
channels of a port inside sent frames, but after a relock or a byte reset all
four can send a line in the same line period for up to a frame (see
*Resets* and *Relocks*), so the maxima must still let four line bursts fit. The
shortest line period the pacing
releases is 3300 cycles less 200 ppm, 3299.3 cycles. A line burst is 642
cycles of packet plus an overhead of

   2 + ``t_lpx`` + ``t_hs_prepare`` + ``t_hs_zero`` + ``t_hs_trail`` + ``t_hs_exit``

cycles, so four bursts fit while the overhead is at most 182. With prepare and
trail at their maxima of 6 and 8, the other three counts share 166 cycles, and
each gets 55. At all maxima a burst is 823 cycles, and four take 3292 cycles,
99.8 % of the line period. The short packets and the embedded-data packet of a
frame start then borrow from the line SRAM's spare lines and are paid back in
the frames that the decimation does not send. The clock lane counts other than
``T_CLK_PREPARE`` and ``T_CLK_TRAIL`` act once per port enable and keep the
whole 8-bit range.

Lane budget
-----------

The budget follows the arithmetic of *CSI virtual channels for multiple
sensors on one port* (sections "How much bandwidth does a 1 MP sensor at 15
fps need?" and "Do four of those sensors fit on a two-lane port?"): payload is
width x height x frame rate x bits per pixel, the planned load is the payload
divided by 0.80, and the planned load of a port stays under half its line
rate.

================================= =================================================
Item                              Value
================================= =================================================
payload of one camera             1280 x 720 x 30 x 16 = 442.4 Mbit/s (55.296 MB/s)
planned load of one camera        442.4 / 0.80 = 553.0 Mbit/s
line rate of a port               4 x 594 = 2376 Mbit/s
two cameras on a port             1105.9 of 2376 Mbit/s, 46.5 %
failover, four at 15 frames/s     4 x 276.5 = 1105.9 of 2376 Mbit/s, 46.5 %
================================= =================================================

The same document ("How many sensors can share one CSI port?") sets four
virtual channels as the working ceiling per port, because the data identifier
holds two channel bits. Failover puts exactly four channels on one port, so it
reaches the ceiling and never exceeds it.

With the reset counts a line burst takes 682 byte cycles from the cycle in
which the port accepts it to the cycle in which it can accept the next one.

======================== ======
Part of a line burst     Cycles
======================== ======
idle, packet accepted    1
LP-01                    5
LP-00                    5
HS-0                     11
sync byte                1
header, payload, CRC     642
trail                    7
LP-11 exit               10
**total**                **682**
======================== ======

A camera line period is 3300 byte cycles.

============================================ ================= ======
Case                                         Cycles per line   Load
============================================ ================= ======
normal, two channels                         2 x 682 = 1364    41.3 %
failover average, four channels every other  4 x 682 / 2       41.3 %
frame                                        = 1364
failover peak, three lines in one period     3 x 682 = 2046    62.0 %
failover after a relock or byte reset, four  4 x 682 = 2728    82.7 %
lines in one period
the same with a flagged frame start and      4 x (682 + 2 x    98.3 %
embedded data on every channel               41 + 47) = 3244
============================================ ================= ======

A short packet takes 41 cycles and the embedded-data packet of 26 bytes 47.
Frame starts and ends with the embedded-data packet add 129 cycles per channel
every 750 line periods, which does not show in these figures. The real load of
41.3 % is below the planned 46.5 % because a 2560-byte line uses 93.8 % of its
burst for payload, more than the 80 % the planning rule assumes. Even the worst peak
fits in one line period, and the line SRAM's two spare lines absorb a period
that overruns.

Ports
-----

``ks_port_sched`` (byte)
~~~~~~~~~~~~~~~~~~~~~~~~

Vectors are indexed by channel, or by port with port A at 0. Channel c uses
bits 38c + 37 to 38c of ``entry_tag`` and 32c + 31 to 32c of ``word_data``.
Port p uses bits 8p + 7 to 8p of ``pkt_data_id``, 16p + 15 to 16p of
``pkt_field`` and 32p + 31 to 32p of ``port_word_data``.

===================== === ===== ================================================
Port                  Dir Width Meaning
===================== === ===== ================================================
``clk_byte``          in  1
``rst_byte``          in  1     synchronous reset
``cfg_valid``         in  1     configuration received
``cfg_ch_enable``     in  4
``cfg_port_enable``   in  2
``cfg_port_map``      in  4
``cfg_port_down``     in  2
``cfg_vc_map``        in  8     virtual channel of channel c in bits 2c+1:2c
``cfg_vc_map_``       in  8     the same, used while a bit of
``failover``                    ``cfg_port_down`` is set
``port_running``      in  2     from each port, the link is up, registered
                                before use
``entry_valid``       in  4     line SRAM head, see *Line SRAM, port side*
``entry_tag``         in  152
``word_valid``        in  4
``word_data``         in  128
``word_ready``        out 4
``entry_done``        out 4     one cycle per entry, sent or dropped
``crossing_ready``    in  4     each line SRAM's crossing runs on both sides
``pkt_valid``         out 2     a packet waits for the port
``pkt_ready``         in  2     the port accepts it in this cycle
``pkt_long``          out 2     line packet
``pkt_data_id``       out 16    virtual channel and data type
``pkt_field``         out 32    word count or short packet data field
``pkt_done``          in  2     the packet is out or was abandoned
``port_word_valid``   out 2     words of the line the port is sending
``port_word_data``    out 64
``port_word_ready``   in  2
``status_skipped``    out 4     one cycle per dropped entry
``status_frame_sent`` out 4     one cycle per frame whose frame end packet was
                                sent whole, when its entry is done
``status_frame_``     out 4     one cycle per frame end entry that is dropped,
``dropped``                     or done without its frame end packet sent whole
``status_vc_``        out 4     one cycle per frame dropped whole because its
``dropped``                     virtual channel was open on its port
``status_packet_``    out 2     one cycle per packet sent whole: ``pkt_done``
``sent``                        while the port reports ``port_running``
``status_packet_``    out 2     one cycle per packet abandoned: ``pkt_done``
``abandoned``                   after the port has stopped
===================== === ===== ================================================

A packet's ``pkt_done`` comes in the first cycle of its trail, where
``port_running`` is still high, or in the cycle after the link dropped, where
the sequencer is already off and ``port_running`` is low. The scheduler uses
that difference to tell a packet sent whole from one abandoned, and the
register file counts both (see *Interface*, *Channel status and counters*).

``ks_port_balance`` (byte)
~~~~~~~~~~~~~~~~~~~~~~~~~~

The scheduler holds one instance for all four channels. Channel c uses bit c
of each 4-bit vector and bits 11c + 10 to 11c of ``stamp``.

============== === ===== ======================================================
Port           Dir Width Meaning
============== === ===== ======================================================
``clk_byte``   in  1
``rst_byte``   in  1     synchronous reset, forgets every channel's decisions
``restart``    in  1     forgets every channel's decisions while high, and
                         keeps none taken meanwhile (step 1)
``request``    in  4     a decimated frame start entry waits for its answer
``decide``     in  4     the scheduler takes the channel's frame start entry
                         in this cycle and fixes its frame
``decimate``   in  4     the channel's effective port carries more than two
                         enabled channels
``stamp``      in  44    tag bits 37:27 of each head entry
``vc_dropped`` in  4     the frame decided in the previous cycle was dropped
                         whole for its virtual channel
``vc_shared``  in  4     another enabled channel of the channel's port has
                         its virtual channel, registered
``valid``      out 4     registered: the answer for the channel is ready, held
                         until ``decide`` or until ``request`` falls
``send``       out 4     registered: send the channel's frame, with ``valid``
============== === ===== ======================================================

``CYCLE`` (1500), ``HYSTERESIS`` (8), ``WINDOW`` (4) and ``OVERLAP`` (722) are
parameters, in line periods. The scheduler drives ``restart`` while any bit
of ``crossing_ready`` is low. The scheduler decides a decimated frame start
only in a cycle with ``valid[c]``, and its ``frame_send`` for channel c
becomes ``port_usable && link_up && (!decimate[c] || send[c])`` at
``decide[c]``, unless another channel's frame holds the same virtual channel
open on that port. ``vc_dropped`` is the scheduler's own ``status_vc_dropped``
register and ``vc_shared`` comes from a register of the settings, so neither
adds logic to the path from ``port_running`` to the entry decision.

``ks_csi_port`` (byte, sclk)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================== === ===== ================================================
Port                  Dir Width Meaning
===================== === ===== ================================================
``clk_byte``          in  1     74.25 MHz
``rst_byte``          in  1     synchronous to ``clk_byte``
``sclk``              in  1     148.5 MHz, CLKDIVF of ``eclk``
``eclk``              in  1     297 MHz from ECLKSYNCB
``rst_sclk``          in  1     synchronous to ``sclk``, also resets the
                                ODDRX2F cells
``cfg_valid``         in  1
``cfg_port_enable``   in  1     this port's enable bit
``cfg_t_init``        in  16    D-PHY counts, see *D-PHY counts*
``cfg_t_lpx`` ...     in  8     ten 8-bit counts, named as in the configuration
``cfg_t_clk_trail``
``pkt_valid``         in  1     from the scheduler, held until ``pkt_ready``
``pkt_ready``         out 1
``pkt_long``          in  1
``pkt_data_id``       in  8
``pkt_field``         in  16
``pkt_done``          out 1
``word_valid``        in  1
``word_data``         in  32    byte 0 in bits 7:0 goes on lane 0
``word_ready``        out 1
``port_idle``         out 1     data lanes in LP-11 between bursts, clock in HS
``port_running``      out 1     clock lane running, bursts allowed, goes to
                                the scheduler
``status_underrun``   out 1     byte domain pulse: a word sent without
                                ``word_valid``
``status_overflow``   out 1     byte domain pulse: gearbox full
``status_underflow``  out 1     sclk domain pulse: gearbox ran dry
``hs_pad``            out 5     LVDS, positive pin of each pair, 4 is the clock
``lp_p_pad``          out 5     LVCMOS12, 4 is the clock lane
``lp_n_pad``          out 5     LVCMOS12
===================== === ===== ================================================

Verification
------------

``make csi2-lint csi2-smoke csi2-ooc csi2-io csi2-centre`` runs these checks, which are
part of ``make test``. Each one has a negative case that is run every time.

================== ===========================================================
Target             Checks
================== ===========================================================
``csi2-lint``      Verilator ``-Wall`` on every module and on the port with the
                   primitive models, Icarus compile, a planted unused signal
                   that must be reported
``csi2-smoke``     Verilator run of the scheduler and both ports with the
                   primitive models, the checks below
``csi2-ooc``       out-of-context place and route of the byte and sclk logic
                   at 99 and 198 MHz
``csi2-io``        both ports' I/O cells on ``constraints/kingsnake.lpf``, the
                   pin settings read back from the routed configuration, the
                   clock lane expected on the data lanes' edge clock, which
                   must be reported, and ``ecppack``
``csi2-centre``    Icarus run of both ports with the PLL, ECLKSYNCB and
                   CLKDIVF models, port A started on the wrong divider phase:
                   every data edge must fall half a UI before the next clock
                   edge after the slip; a zero clock lane phase and a missing
                   slip are planted and must fail
================== ===========================================================

The smoke test feeds the scheduler from line SRAM heads in the testbench,
which release an entry as soon as it is queued, and decodes the pads with a
receiver model. The planted runs raise Verilator's error limit, so that the
scheduler's check reports a planted fault without stopping the run before the
named check. Its negative cases are a run with one flipped lane bit and a
build for each planted fault that ``tb/csi2/plant_fault.py`` writes into a
copy of the RTL.

=================================== ================================== ==================================
Check                               Scenario                           Negative case
=================================== ================================== ==================================
``csi2-smoke-ecc``, ``-crc``,       every packet of the run            flipped lane bit fails ``-crc``
``-payload``
``csi2-smoke-order``                packets per virtual channel with   any plant that changes the packets
                                    flags, against the expected list
``csi2-smoke-dphy-timing``,         LP and HS state lengths at the     ``zero-aborts`` (clock trail)
``-clock-entry``                    pads
``csi2-smoke-settings``             HS zero and trail counts written   none
                                    during traffic
``csi2-smoke-channel-enable``       a frame queued after its channel   ``enable-drop``
                                    was disabled is sent whole
``csi2-smoke-decimation``           port B down, frames 5, 6, 7, 9 and ``phase-even``
                                    10 on four channels with equal     (the balance choice
                                    stamps, frames 6 and 9 only on     inverted)
                                    port A
``csi2-smoke-port-enable``          port A disabled and enabled, its   none
                                    clock exit and entry, frames that
                                    start before the clock is back
                                    are dropped
``csi2-smoke-enable-during-entry``  enable cleared during ``t_init``   ``init-runs-on``, ``zero-aborts``
                                    (no clock start) and during the
                                    clock HS-0 (one start, one stop
                                    with a trail in range, no burst)
``csi2-smoke-link-reset``           sclk reset held for three line     ``link-wait``, ``link-late``
                                    periods from the middle of a line, (the scheduler's simulation
                                    that line cut, the queue drained   check)
                                    during the reset, no packet of the
                                    interrupted frame afterwards, the
                                    next frame whole
``csi2-smoke-status``               no underrun, overflow or underflow none
``csi2-smoke-vc-order``             no frame start on an open VC and   ``-vc-order-negative``: a planted
                                    no other packet on a VC without a  stream with one of each, then a
                                    frame, every VC of a port closed   frame cut by a clock stop, which
                                    when its clock lane leaves HS      must count nothing
=================================== ================================== ==================================

The smoke test does not cover a byte reset, line SRAM underruns, a port
disabled during a burst or pacing at the camera rate. Those are left to the
top-level testbench.
