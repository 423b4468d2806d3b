Verification
============

The bridge is verified against a bit-exact C++ model of the whole channel
path. The model decodes the same ADC samples that the testbench drives into
the device and predicts, for every virtual channel, exactly the packets that
channel must carry. A self-checking testbench runs ``kingsnake_top`` in
Verilator with bus models of everything on the board, rebuilds each channel's
frames from the CSI-2 lanes and compares them with the model frame for frame,
packet for packet.

The comparison is per virtual channel and in order. How the packets of
different channels interleave on a port is not predicted, because the
specification leaves the round robin order to the scheduler.

System model
------------

The system model is the part of the model after the decoder. It is built
from the output chapter and the CSI-2 output chapter, never from the RTL.

=========================== ================================================
Part                        Prediction
=========================== ================================================
``FrameTimer``              signal and broad-line counters, field position and
                            parity, index m, buffer valid bits, good fields,
                            frame slot, usable ticks, relock cut, parity
                            re-phase, flags and reasons, frame numbers, field
                            count and the snapshot of each frame start
``Deinterlacer``            the four field buffers of a channel, blend of line
                            2k, copy of line 2k + 1, bob-only frames
``pattern_line``            the four test patterns
``ChannelModel``            decoder, timer and de-interlacer of one channel fed
                            with ADC codes, giving line SRAM entries with tags,
                            and the timestamp of each frame's snapshot
``ChannelOutput``           effective port, link and load, virtual channel
                            from ``VC_MAP`` or ``VC_MAP_FAILOVER``, deciding
                            which frames are sent and which are dropped for an
                            open virtual channel
``OpenChannels``            the virtual channels that sent frames hold open on
                            each port, shared by the four outputs
``Balance``                 the balanced failover choice at each frame start
                            of a decimated channel, from its stamp
``entry_packets``           the CSI-2 packets of one entry in sending order,
                            the embedded-data packet included
=========================== ================================================

The timer follows the order of steps that the output chapter gives for one
tick, so every rule sees the results of the rules before it. All timing is in
the model's own tick counts. The model knows only two cycles of the RTL: the
snapshot cycle, ``kSnapshotCycles`` (94) dec cycles after the sample at which
the decoder model ticks, and the dec cycle at which the last dec reset was
released.

Timestamp
~~~~~~~~~

The stamp and timestamp counters both hold 0 in the first dec cycle after the
dec reset and count every cycle. The harness gives each channel model the
count that those counters hold when the model's sample 0 is at the decoder
input (``cycle_offset``), again at every dec reset release. The timestamp of a
frame is then the sample of its frame start tick plus ``kSnapshotCycles`` plus
that offset, wrapping from 0xFFFFFFFF to 0, and the stamp is the same cycle in
line periods of 3600 cycles. A dec reset restarts both. The model writes the
timestamp little-endian into bytes 16 to 19 of the 20-byte payload of format
0x02.

Virtual channels
~~~~~~~~~~~~~~~~

The scheduler takes each frame's virtual channel at its frame start entry, one
to three line periods after the frame start tick, and the model cannot tell
when in that time. The harness therefore gives the model the port settings at
both ends of the window. A frame that the two settings send differently is
optional, and one that they put on different ports or VCs may take either. A
sent frame holds its VC on its port from its start entry to its end entry, to
a link down of that port (its receiver sees the clock lane leave HS) or to a
byte reset. After a dec reset the byte side ends the frame in progress within
two line periods, which frees its VC.

A frame that would be sent while another channel's frame may hold its VC is
decided only once the window of its start entry has closed, before the first
entry of any channel whose window opens later, because until then the
holder's end may still be ahead in the model. Its entries are held back until
the decision. The frame is:

* dropped whole and counted as a VC drop when the holder surely started
  before the earliest time of its start entry and ended after the latest,
* sent when no holder can overlap its start entry,
* optional in every other case, including two frames that take one VC within
  the same window, of which the scheduler sends whichever it takes first.

A frame end leaves up to a line period after its entry, and that slack is
added to the end of every hold. The frame checker can only show that an
optional frame is allowed, so a scenario tests the open-VC rule exactly only
where the frame starts of the two channels lie more than about four line
periods apart. A sure VC drop reaches the balance when the frame is decided,
before any frame start that it can affect. A possible drop reaches it only
when the scheduler reports it: the harness passes each ``status_vc_dropped``
pulse of the RTL (``probe_vc_dropped`` of ``tb_top``) to the model, which
takes it for the frame whose start window holds it. The netlist build of
``tb_top`` has no such net, so its models pass on only the sure drops.

Running the model alone
~~~~~~~~~~~~~~~~~~~~~~~

``ks_model`` runs four cameras through the encoder, or ADC stream files, and
writes the expected stream of each virtual channel. Build it with
``make ks-model``. It is then in ``build/system_model/ks_model``.

============================ ===================================================
Option                       Meaning
============================ ===================================================
``--active-lines A``         active lines of a field, 360 by default
``--frames N``               frame periods to run
``--out DIR``                output folder
``--adc C=FILE``             ADC codes of camera C from a file
``--ppm C=X``                crystal offset of camera C
``--noise C=SIGMA``          noise of camera C in ADC codes
``--absent C``               no camera on channel C
``--unplug C=FROM:TO``       camera C unplugged over these ADC samples
``--glitch C=FIELD``         one field of camera C with the wrong parity marker
``--pattern C=KIND``         test pattern on channel C
``--disable C``              channel C off
``--port-map C=P``           port of channel C (0 for port A)
``--port-down P``            port P reported down
``--vc-map M``               ``VC_MAP``, 0xE4 by default
``--vc-map-failover M``      ``VC_MAP_FAILOVER``, 0xE4 by default
``--store-ready-tick T``     field store ready from tick T on
``--seed C=S``               noise seed of camera C
============================ ===================================================

For each channel ``vcC.pkt`` holds the packets as records (data type, data
field, payload size, a flag for a line whose content the model cannot
predict, payload), and ``vcC.txt`` holds one line a frame with its number,
first tick, line count, flags, a CRC-32 of its payloads and the ports and VCs
it may take as bit masks. The files are named by channel, whatever VC the
maps give it. The release
target ``ks-model-release`` times eight full-size frames on four channels
with the encoder in the loop.

Testbench
---------

The testbench wraps ``kingsnake_top`` in ``tb/top/tb_top.sv``, which resolves
the SDRAM data bus and the I2C data line with the board pull-ups. Everything
else is C++ in the Verilator harness (``tb/top/harness.cpp``), which owns the
simulation time. It drives only the 27 MHz reference, the board reset, the
ADC data and the bus models' outputs. The primitive models in ``tb/prims``
make every other clock from the reference.

=================== ==============================================================
Model               Behaviour
=================== ==============================================================
reference           27 MHz, detuned by ``ref_ppm``
cameras             one encoder per channel, each with its own crystal offset,
                    noise, unplug ranges and parity glitches; a new code after
                    every rising edge of the channel's ``adc_clk``, 3 ns later
SDRAM               two x32 parts on one 64-bit bus, sparse storage by row, CL 3,
                    every command checked (below)
I2C master          400 kHz, 16-bit register addresses, multi-byte writes and
                    reads, clock stretching, checks the slave's SDA
CSI-2 receiver      one per port, samples the lanes as a D-PHY receiver (below)
frame checker       one per virtual channel, compares with the model
=================== ==============================================================

The model is fed in step with the device. Every ADC code that the harness
puts on a pin also goes to that channel's model. A register write reaches the
harness's register shadow, and so the model, at the register file's commit
strobe (``reg_commit``, 240 ns after SDA rises for the stop), which the
wrapper brings out as ``probe_reg_commit``. A write that no strobe follows
before the end of its transfer fails the ``i2c`` check. The mapped netlist
keeps no such net, so the netlist smoke test takes each write 280 ns after its
stop. The field store counts as ready in the model once the SDRAM model has
seen the power-up sequence complete, and after a mem reset once it has seen
the sequence again. From a mem reset to that point the SDRAM model drops the
bursts in flight and the open rows, whose contents are lost anyway.

The model sees each sample as it leaves the ADC, so its ticks come about
1.2 us ahead of the RTL's. The wrapper also brings out each channel's
``line_tick`` and ``store_ready``, and the harness measures that lead on
every tick. At a mem reset it takes the field store away from each channel's
model at the stop of the reset write plus 0.31 us (the commit strobe, 37 ns to
the CKE fall and about 31 ns to the fall of ``store_ready``) less that
channel's lead, which is before the stop. A tick then sees the store in the
model as the RTL's timer sees it. The harness also compares the field store
state of the model's tick k since the release of ``rst_dec`` with that of the
RTL's tick k. Where the RTL's timer saw the store ready on tick k - 1 and the
two differ on tick k, the scenario fails ``timing_unambiguous``, so a tick
within a few ns of the predicted fall fails the run instead of passing
unchecked. Rises are left to the 2 us rule below.

The decoder's sample 0 is the first code after ``rst_dec`` is released, which
is the code that the capture register already holds in the first cycle out of
reset. The wrapper reads ``rst_dec`` from the top level, and the model starts
on the last code the harness drove before it saw the release. The harness can
also run several models a channel, each starting a whole number of samples
apart (``--model-offset``), and names the start of the one with the fewest
errors. That is how the start was found on the first runs.

SDRAM model
~~~~~~~~~~~

The model samples the command pins as they stood just before each rising
edge of ``sdram_clk[0]``. Read data for edge k + 1 turns over at tOH after
edge k and is valid from tAC after edge k, so a capture outside the data
sheet window reads the wrong word. The figures are those marked as assumed
in the field store chapter.

===================== =======================================================
Rule                  Violation counted when
===================== =======================================================
power-up              any command other than NOP or DESELECT within 100 us of
                      the first clock edge
initialization        ACTIVE before PRECHARGE ALL, two AUTO REFRESH and LOAD
                      MODE REGISTER
mode value            burst length, CAS latency or reserved bits other than
                      those allowed, or auto precharge on a full-page burst
bank state            ACTIVE on an open bank, READ or WRITE to a closed bank,
                      AUTO REFRESH or LOAD MODE with a bank open
timing                tRCD, tRP, tRAS (and 100 us maximum), tRC, tRRD, tRFC,
                      tWR after the last written word, tMRD
refresh interval      two AUTO REFRESH commands more than 15.625 us apart
address map           a row or column outside the field store's address map
read to write         a WRITE while an unmasked read word is due on the bus
===================== =======================================================

A mem reset is announced to the model. From then until the next complete
initialization, CKE may be low, refresh may stop, a cut full-page burst may
run past its half line and its row may stay open past tRAS max, the four
rules that the field store chapter excuses there. Any ACTIVE still counts as
a violation. tWR runs from the last word written, so the masked words of a
cut write burst that runs on through the initialization do not count.

Each rule has a counter, and the model's self-test breaks each rule once on
a hand-made command sequence.

Board faults
^^^^^^^^^^^^

The model can carry one board fault for a run, named as below. It applies
the fault to every command and write word as the SDRAMs sample them, and to
the data bus as the FPGA sees it. A short is a wired AND, because the driver
that pulls low wins. No pull is fitted on ``sdram_dq``, so a line that
neither side drives keeps the last level driven onto it. A bench can clear
``bus_keeps`` to read such lines low instead, or high with
``bus_pulls_high`` set as well.

==================== ============================ ======================================
Fault                Name                         Behaviour
==================== ============================ ======================================
data line stuck      ``dq17=0``                   the SDRAM stores and the FPGA reads
                                                  the fixed level on that line
two data lines       ``dq5+dq9``                  both lines carry the AND of the two
shorted                                           levels in both directions
address line stuck   ``a3=0``                     every ACTIVE, READ, WRITE, PRECHARGE
                                                  and LOAD MODE takes the fixed level,
                                                  so rows (and column starts) alias
two address lines    ``a8+a9``                    both lines carry the AND in every
shorted                                           command
bank line stuck      ``ba1=0``                    banks alias, and the controller's
                                                  bank interleave meets an open bank
DQM line stuck high  ``dqm1=1``                   that device takes no write and never
                                                  drives a read
DQM line stuck low   ``dqm0=0``                   that device writes words that should
                                                  have been masked and drives masked
                                                  reads
bad cell             ``cell:3:2879:159:37=0``     one bit of one word stays at the
                                                  level
dead bank            ``bank3=0``                  every cell of that bank stays at the
                                                  level
==================== ============================ ======================================

A stuck address line changes the mode register too. The benches therefore
plant lines whose stuck level equals the bit of 0x037 (for example ``a3=0``
or ``a5=1``) and leave A10, which also selects PRECHARGE ALL and auto
precharge, alone. The self-test (``tb_selftest_sdram_model``) runs each fault
and a clean board through the same single-word accesses. The fault must
show (a row read back from its alias, a masked byte written, a lane left to
the bus), and the same check on the clean board must fail. It also refuses
ten malformed fault names.

CSI-2 receiver
~~~~~~~~~~~~~~

The receiver accepts an HS clock only after the clock lane has shown LP-11,
LP-01 and LP-00, so a receiver that is present from time zero sees nothing
until the port is enabled. It samples every data lane on both edges of the
clock lane, finds the sync byte after LP-01 and LP-00, takes the lane's bytes
up to the last edge before the trail and merges the lanes byte by byte. Every
packet then goes through the checks below. The receiver sorts packets by
virtual channel as an SoC receiver does: a frame start opens its VC on the
port, the frame end closes it, and the clock lane leaving HS closes every VC
of the port, as a receiver does at a link restart.

===================================== ========================================================
Counter                               Moves when
===================================== ========================================================
``ecc_corrected``                     a header with a single-bit error (still delivered)
``ecc_uncorrectable``                 a header with more errors (the burst is dropped)
``crc``                               a payload CRC-16 mismatch (the packet is dropped)
``data_type``                         a data type other than 0x00, 0x01, 0x08, 0x12 and 0x1E
``word_count``                        a line packet with a word count other than 2560, or an
                                      embedded-data packet with one other than 20
``frame_start_on_open_vc``            a frame start on a VC whose frame is still open
``packet_on_closed_vc``               any other packet on a VC with no open frame
``embedded_missing``                  a frame that should carry an embedded-data packet ends
                                      without one
``embedded_repeated``                 a second embedded-data packet in one frame
``embedded_misplaced``                an embedded-data packet after a line, or a start generic
                                      packet after it
``embedded_unexpected``               an embedded-data packet in a frame that the model gives
                                      none
``truncated``                         a burst shorter than its header's word count
``lane_length``                       lane byte counts that do not fit one packet stream
``lane_trail``                        a lane whose data ends off a byte boundary
``lane_skew``                         sync bytes more than 8 UI apart
``no_sync``                           a burst without a sync byte
``burst_without_clock``               a data burst while the clock lane is not in HS
``clock_sequence``, ``data_sequence`` an LP sequence other than the D-PHY one
===================================== ========================================================

The timing counters use the D-PHY minimums, with the UI measured from the
clock lane.

====================== ======================================= ===========
Timing                 Measured                                Limit
====================== ======================================= ===========
``init``               LP-11 before the clock lane's request   100 us
``clk_lpx``, ``lpx``   LP-01                                   50 ns
``clk_prepare_zero``   LP-00 to the first clock edge           300 ns
``clk_pre``            clock start to the first data request   8 UI
``hs_prepare_zero``    LP-00 to the first bit of the sync byte 145 ns + 10 UI
``hs_trail``           last data edge to LP-11                 max(8 UI, 60 ns + 4 UI),
                                                               at most 105 ns + 12 UI
``hs_exit``            LP-11 between bursts                    100 ns
``clk_post``           last burst end to the last clock edge   60 ns + 52 UI
``clk_trail``          last clock edge to LP-11                60 ns
====================== ======================================= ===========

Frame comparison
~~~~~~~~~~~~~~~~

The harness gives a port's VC to a channel at each frame start on it, and
every packet on that port and VC goes to that channel's frame checker until
the frame end or a link down. The channel is one that had a frame start tick
with the same frame number within the last six line periods and whose frame
of that number is not already open on another VC of the port. Each is scored
by the port settings that put it on this port and VC: one point for those at
the start of its entry window and two for those 0.6 us before the packet
arrived, the last the scheduler can have taken for a packet that leaves on an
idle port (0.30 us for the setting to cross, at least 0.30 us from the
decision to the end of the frame start packet at the reset D-PHY counts). The
highest score is taken, and among equals the channel whose tick lies nearest
two line periods back. Cameras in phase give channels equal frame numbers and
ticks, so only the settings tell them apart. The frame checker judges every
frame's port and VC against the model, so a frame
taken to a channel on the wrong VC fails there. A frame start that follows no
tick with its number fails ``vc_routing``, and its frame goes to no checker. The frame
checker collects each frame from its frame start to its frame end. The model
releases entries three ticks late, so that it can still mark a line that a
falling ``store_ready`` may cut. A received frame is compared as soon as the
model has completed the frame with the same number.

* Frames the model predicts but the port did not send count as missing,
  unless the model marked them optional. A frame is optional when the port
  settings or a port's link state change between 1 and 3 line periods after
  its frame start tick, where the scheduler may take the frame either way.
  The harness takes a port's link as up while its receiver sees the clock
  lane in HS.
* The port and VC of a received frame must be among those that the model
  allows for it (``frame_route``).
* Every short packet must carry exactly the predicted data field, every
  embedded-data packet the predicted 20 bytes, the timestamp included
  (``embedded_data``), and every line exactly the predicted 2560 bytes.
* A frame that a link down of its port ends early is compared as a cut frame
  (below). A predicted frame that a link down of one of its ports touches,
  from three line periods before its start to three after its end, may be
  missing.
* A line that the output chapter says the model cannot predict, the blend
  line issued on one of the two ticks before the field store drops, is
  skipped and counted separately.
* Frames that started less than a frame period before the ports are stopped
  at the end of a scenario may be cut and are not required.

An outcome that depends on when a register write lands is not guessed. When a
frame start of any channel falls within 5 us of a register write, the
scenario fails with ``timing_unambiguous``. The harness delays every write
whose end would fall from 10 us before to 2.5 line periods after a predicted
frame start, so this happens only at a relock cut, which the model cannot
foresee.

A soft reset opens a window from the write of the reset bit to one frame
period after its release (two line periods for mem alone). A frame that
touches the window is compared as a cut frame: its packets must be the
predicted ones in order, packets may be missing, and it may end with a generic
packet of reason 0x04 and its frame end. Before such an end, a long packet may
turn black from any word to its end, as the rest of an entry in progress. A
frame that loses its end is dropped at the next frame start, and frames that
start inside the window may be absent. Inside the window the receiver may
count a cut trail, a short burst and a clock stop without its exit, because a
port reset stops the lanes at once, and a frame start on an open VC or a
packet on a closed one, because a byte reset ends a frame without its frame
end. Every other counter must stay at zero there too.

Running the tests
-----------------

``make test`` runs every test target of ``mk/*.mk`` with ``make -k`` and then
``scripts/summary.py``, which prints ``N passed, N failed``. Each target
writes ``build/results/<target>.result`` with one line a check (name, ``pass``
or ``fail``, a note). A check that cannot run writes a fail, and so does a
build that fails, a crash, a time-out or a result file left empty. A failing
check that is named in ``tests/known_misses.txt`` still runs and prints, but
does not fail the summary. Each line of that file names one check in full,
and the summary fails on a name with a wildcard, which would also hide any
later check that it matches. ``make test`` runs the top-level scenarios
through one target, ``tb-scenarios``, which starts the longest first and
takes a slot from ``make`` for every scenario beyond its first. You can run
any scenario or target alone, for example ``make tb_smoke`` or
``make unit_output``, and you should give each run its own ``BUILD`` folder
when others share the machine.

The bus models test themselves first.

============================== ================================================
Target                         Contents
============================== ================================================
``tb_selftest_csi2_receiver``  clean traffic on four channels with lane skew,
                               two VCs interleaved on one port, a frame cut by
                               a clock stop and the next one on its VC, and one
                               failing case for each counter and each timing,
                               an embedded-data packet missing, repeated,
                               misplaced, unwanted and short, a second frame
                               start on an open VC, a line and a frame end
                               with no open frame, and the cut frame without
                               the clock stop among them
``tb_selftest_sdram_model``    half-line writes and reads in full-page bursts,
                               bursts of 8 with a byte mask and auto precharge,
                               and one failing case for each rule
``tb_selftest_i2c_master``     writes and reads, clock stretching, a missing
                               acknowledge, an SDA change while SCL is high,
                               segments joined by repeated starts, a read at
                               the current address, bytes cut after 1 to 7
                               bits, other device addresses, the bus released
                               after the stop
``tb_selftest_frame_checker``  matching frames, waiting for the model, frames
                               cut or dropped by a link down, and one failing
                               case for each error kind, a wrong embedded-data
                               byte, a wrong timestamp byte, a frame on the
                               wrong VC or port and a link down of the other
                               port included
``system_model``               timer rules at start-up, unplug, replug at every
                               phase of the slot, parity glitch and re-phase,
                               field store not ready, disabled channel, pattern,
                               frame number wrap, blend arithmetic, patterns,
                               the payload layout, the timestamp of each frame
                               before and after a dec reset, both VC maps, a
                               VC swap that drops a frame whole (and the same
                               without the open-VC state, which must not drop
                               it), entries near a holder's end, two channels
                               on one VC at once, a VC closed by a link down
                               and by a byte reset, and two decimated
                               channels on one VC out of phase, each sending
                               the frame after every VC drop (a drop counted
                               as sent must fail)
``system_model_tool``          ``ks_model`` on short fields, with frame starts
                               and ends paired on every channel and the
                               timestamps of consecutive live frames one frame
                               period apart within 0.05 %, and the same rules
                               on a copy with one timestamp byte changed, which
                               must fail
============================== ================================================

Top-level scenarios
-------------------

Every scenario is one target ``tb_<scenario>`` of the same Verilator build of
``kingsnake_top`` with ``ACTIVE_LINES`` = 8 (a frame of 46 line periods,
2.04 ms) at full width. ``mk/tb.mk`` holds the first fourteen,
``mk/regtests.mk`` the register, embedded-data and I2C scenarios,
``mk/countertests.mk`` the channel enable, full port, late line and
two-channel maxima scenarios, ``mk/modetests.mk`` those of the virtual channel maps, the
timestamp, the resets in failover and the streaming I2C transfers,
``mk/memtests.mk`` those of the SDRAM test, ``mk/flywheeltests.mk`` those
of cameras without lock, ``mk/adctests.mk`` those of the ADC input check
and ``SOURCE_ID``, and ``mk/linesramtests.mk`` those of line SRAM entries cut
by a dec reset. The testbench build gives ``kingsnake_top`` a
``SOURCE_ID`` of 0x5A3C96E1. At the end of each scenario both ports are disabled,
which must show the clock lane's exit, and the counters are read over I2C.
These checks are made in every scenario.

========================== ===================================================
Check                      Pass condition
========================== ===================================================
``<port>_counters``        every receiver counter at zero, apart from those
                           the scenario injects and those a port reset causes
                           inside its window
``vc<c>_frames``           every frame of the channel matched the model
``vc<c>_counters``         ``OVERRUNS``, ``UNDERRUNS`` and ``STORE_ERRORS``
                           at 0, ``RELOCKS`` and ``FLAGGED_FRAMES`` between
                           the model's counts before and after the read
``vc<c>_frames_sent``      ``FRAMES_SENT`` lies between the frames received
                           whole and the frame starts received, in scenarios
                           without a reset
``vc<c>_drops``            ``VC_DROPS`` lies between the model's counts of
                           sure and possible VC drops since its last clear,
                           ``IRQ_VC_STATUS`` bit c is set if a VC drop is sure
                           since that bit was last cleared and clear if none
                           is possible, and ``FRAMES_DROPPED`` lies between
                           the model's counts of frame end entries surely and
                           possibly dropped (without a reset). The scheduler
                           is taken to count up to a line period after the
                           model and up to three before it
``vc_routing``             every frame start followed a frame start tick with
                           its number
``<port>_packets_sent``    ``PACKETS_SENT`` equals the packets received plus
                           those the receiver dropped, without a reset
``frames_lost``            exactly as many frames differ as the scenario
                           damages on purpose (``lane_error`` only)
``sdram_rules``            no SDRAM rule broken
``i2c``                    every transfer acknowledged, no SDA change while
                           SCL is high, every write applied at a commit strobe
``timing_unambiguous``     no frame start within 5 us of a register write, no
                           tick within 2 us of the field store becoming ready,
                           and no tick after a fall of ``store_ready`` whose
                           field store state differs between the model and
                           the RTL's timer
========================== ===================================================

The register scenarios also watch the pads of both ports after every
evaluation (clock lane requests, trails, cuts and data bursts) and log every
received packet with its port and time, so that a register can be compared
with what the lanes did.

==================== ============================================================ ==============
Scenario             Case                                                         Covers
==================== ============================================================ ==============
``smoke``            identification, PLL lock and reset state read early, ports   R9
                     and all four channels enabled, five frames, then
                     ``STORE_STATE`` and every channel's timer state read
``bringup``          channels one at a time, then together, reference at +30      R1, R9
                     ppm, cameras at +100, -100, +50 and -20 ppm, noise on one,
                     and an I2C master that holds SCL low for 10 us after every
                     byte
``unplug``           camera 1 unplugged in mid-frame for 4.7 ms and replugged     R1, S1, S4
``parity``           two fields of camera 2 with the wrong parity marker          R6, V2
``failover``         port A reported down after three frames                      port failover
``late_port``        port B enabled after three frames, its receiver present      S2
                     from time zero
``reset_<d>``        the soft reset of domain d (``dec``, ``mem``, ``byte``,      R7, S3
                     ``sclk_a``, ``sclk_b``) alone in mid-traffic, a setting
                     written while the domain is held must arrive with its first
                     settings after the release, and a register read follows
                     the release at once
``dphy_timing``      D-PHY counts rewritten six times during traffic              R8
``pattern``          the four patterns with cameras 1 and 3 absent, then the      R10
                     cameras again
``lane_error``       one HS bit of port A inverted in a line burst, which must    receiver
                     move exactly one of the CRC and ECC counters and cost
                     exactly one frame
``register_file``    identification and strap, reset values of the settings,      register map
                     D-PHY counts, ``IRQ_ENABLE`` and both port blocks,
                     ``IRQ_STATUS`` write-one-to-clear with ``irq_n``, D-PHY
                     read-back, ``T_INIT`` of 8000 from the stop to the clock
                     lane's LP-01, ``PORT_STATUS`` running and stopped, colour
                     bars of channel 0 against the bar table
``write_together``   a port enable and ``T_INIT`` of 12000 in one transfer start  settings
                     the ports only after its stop, and a port map change with    applied at the
                     ``PORT_DOWN`` in one slow transfer, with frame starts of     stop, V5
                     channels 2 and 3 between its bytes, puts none of their
                     packets on port A
``dphy_limits``      counts one below each minimum and zero read back as the      D-PHY clamps,
                     minimum, counts above each maximum and all ones as the       R8
                     maximum, the lanes at the minimum counts (LP-01, LP-11) and
                     at the maximum (HS and clock trail within 105 ns + 12 UI),
                     ``T_INIT`` written a byte at a time, port B restarted at
                     the maximum clock lane counts
``port_counters``    no port error in a normal run, both ports reported down      port counters,
                     drop frames and raise interrupt bit 5 (then masked),         V1
                     ``PACKETS_SENT`` cleared at six phases of the counter sweep,
                     an sclk reset of port A aimed at a line burst abandons
                     exactly one packet, ``PORT_ERRORS`` and interrupt bits 6
                     and 7 clear on a written one, ``FRAMES_SENT`` and
                     ``FRAMES_DROPPED`` of each channel against the frame ends
                     received and issued
``channel_off``      channel 0 off before its camera locks and on again 5.3       V8, the
                     frame periods later, as in ``bringup``, then off for one     condition of
                     frame period, camera 0 at +100 ppm. Frame numbers must run   ``bringup``
                     on across both periods and a frame must start within a       channel 0
                     frame period of each enable
``late_lines``       camera 1 stretches the front porch of two lines of one       S5,
                     frame by 0.9 of a line each, so that lines 2 to 14 come 0.9  ``UNDERRUNS``
                     and the frame end 1.8 line periods late. Channel 1 must
                     count an underrun, raise interrupt bit 3 and end that frame
                     with reason bit 3, and no other channel may count or flag
                     anything
``port_full``        all four channels on port A with every D-PHY count written   lane budget,
                     to its maximum: the counts read back at the maxima, no       frame start
                     overrun, underrun or short frame in four frame periods,      timing
                     exactly one embedded-data packet in place in every frame,
                     frames skipped but never two in a row. Every interval
                     between two frames that a channel sends one after the
                     other at the maxima is within W_s for four channels
                     (55.72 us) and 0.5 us of the same pair's interval at the
                     model's timer (W_r after a cut), and the delays of all
                     frame starts after their timer starts spread over no more
                     than that. A planted interval and a planted delay 1 us
                     beyond are refused
``port_maxima_two``  two channels on each port with every D-PHY count written to  frame start
                     its maximum before the cameras lock. The cameras run at      timing
                     +100, -100, -90 and +80 ppm from start phases chosen so
                     that, between frames 5 and 6, channel 0's frame start passes
                     channel 1's start entry and channel 3's passes the
                     beginning of one of channel 2's line entries. The counts
                     read back at the maxima, and no overrun, underrun or short
                     frame comes in six frame periods. Every interval between
                     two frame starts of a channel at the maxima is within W_s
                     for two channels (18.57 us) and 0.5 us of the same pair's
                     interval at the model's timer (W_r after a cut), each port
                     has an interval between live frames off by more than half
                     of W_s, and a planted interval 1 us beyond each bound is
                     refused
``embedded_off``     ``EMBEDDED_ENABLE`` read at 0x0F, channel 1's bit cleared    embedded data
                     for three frame periods and set again. Channel 1 carries no
                     0x12 packet while it is clear, and every other frame one in
                     place with format 0x02, its own frame number and start
                     reason, and a field count that steps by two a live frame
``i2c_repeated_``    reads and writes joined by repeated starts, as an SoC        I2C transfers
``start``            driver makes them, with ``irq_n`` changing only at the stop
``i2c_sr_writes``    writes on both sides of repeated starts with a read between  I2C transfers
                     them, which returns the values from before the transfer.
                     The enable and the clear of one ``IRQ_STATUS`` bit take
                     effect in one cycle, so ``irq_n`` stays high
``i2c_bus_errors``   stops and starts inside written, address, device and read    I2C transfers
                     bytes, other device addresses, reads past 0x0439 and the
                     wrap to 0x0000
==================== ============================================================ ==============

In ``port_counters`` the sclk reset is placed 3 us into a line burst in the
middle of a frame, and the scenario runs 1.5 frame periods on after it, so
that the frame after the cut one ends. Only the port A underflow bit may be
set around that reset.

Virtual channels and resets in failover
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scenarios of ``mk/modetests.mk`` also sort both ports by virtual channel
as an SoC receiver would (``tb/top/vc_watch.cpp``). A frame is open on its
port and VC from its frame start to its frame end, or until the port's clock
lane leaves HS. The watch finds each frame's channel from its port, VC and
frame number and the registers in force one and three line periods after
that channel's frame start tick, or when the packet arrived. Camera c is
placed 5c line periods ahead, so that the channels' ticks lie apart and a
frame is never taken for that of another channel with the same number. The
frames that start together after a dec reset are told apart by their VC
alone. Two checks are added to every scenario of this group.

================== ================================================= =================================
Check              Passes when                                       Negative case
================== ================================================= =================================
``vc_open_once``   no frame start comes on a VC already open on its  a frame start planted inside a
                   port, and no packet on a VC without an open frame whole frame, and a line after its
                                                                     end
``vc_map``         every frame is on the port and VC that exactly    the same frames against maps
                   one channel's maps give it, or that two could     with every VC inverted
                   give it
================== ================================================= =================================

In the reset scenarios port A is reported down, so port B decimates all four
channels, with ``VC_MAP`` at 0x44 (VC 0 and 1 on each port) and
``VC_MAP_FAILOVER`` at 0x4E (channels 0 to 3 on VC 2, 3, 0 and 1). The soft
reset comes 1.5 frame periods and 11 line periods after the ports start. One
setting is written while the domain is held, and 0x0020 to 0x0028 and that
setting are read back in the first transfer after the release.

=========================== ============================================================ ==========
Scenario                    Case                                                         Covers
=========================== ============================================================ ==========
``reset_dec_failover``      ``EMBEDDED_ENABLE`` 0x0B written in reset. 0x0044 read       R7, R19,
                            before the reset, 0x0045 to 0x0047 and then 0x0044 to        timestamp
                            0x0047 read in it, ``TIMESTAMP`` read first after the
                            release and three frame periods later
``reset_mem_failover``      ``PATTERN_ENABLE`` 0x08 written in reset                     R7
``reset_byte_failover``     ``VC_MAP_FAILOVER`` 0xB1 (VC 1, 0, 3 and 2) written in       R7, R19
                            reset
``reset_sclk_a_failover``   ``T_HS_ZERO`` 14 written in reset, the port that is          R7
                            reported down
``reset_sclk_b_failover``   ``T_HS_ZERO`` 12 written in reset, the reset aimed 3 line    R7, R19
                            periods into a frame that port B sends
``vc_swap``                 cameras 0, 10, 20 and 30 line periods ahead, identity maps.  R18
                            ``VC_MAP`` 0xE1 swaps channels 0 and 1 as soon as channel
                            1's frame start arrives on VC1, 10 line periods before
                            channel 0's tick
``vc_timing``               channel 0's VC written as 2 half a frame period before its   R18
                            frame start, as 3 with the stop 2 us ahead of where its
                            next frame start packet will be, and as 0 just after that
                            packet
``vc_in_phase``             cameras in phase, identity maps. ``VC_MAP`` 0xE1 and 0xE4    R18
                            in turn, each stop 0.8, 1.2, 1.6 and 2.0 us ahead of the
                            next frame start packet of port A, which then leaves
                            between the stop and the end of the transfer
``mem_reset_tick``          cameras 5 line periods and one pixel apart. A first mem      R7
                            reset measures the stop, commit, CKE and ``store_ready``
                            delays, then a mem reset is placed so that a tick of a
                            copy line comes after the first edge with CKE low and
                            before ``store_ready`` falls (up to three attempts)
``vc_failover``             maps 0x44 and 0x4E, then ``PORT_DOWN`` 0x01,                 R18
                            ``VC_MAP_FAILOVER`` 0xB1, ``PORT_DOWN`` 0x00 and
                            ``PORT_DOWN`` 0x02, each 4 line periods after a frame start
                            and a frame period or more apart
``vc_drop_failover``        ``PORT_DOWN`` 0x01 from the start, cameras 0, 30, 6 and 18   open VC in
                            line periods ahead. ``VC_MAP_FAILOVER`` 0xC6 swaps channels  failover
                            0 and 2 as a frame of channel 2 starts, 6 line periods
                            before channel 0's, so channel 0's frame meets VC 2 open.
                            Four frame periods later 0xC4 puts channels 0 and 2 on VC 0
                            for eight frame periods
``settings_mid_frame``      ``VC_MAP`` 0x44, ``CH_ENABLE`` 0x0D, ``EMBEDDED_ENABLE``     V5
                            0x0B, ``PORT_MAP`` 0x09, ``CH_ENABLE`` 0x0F,
                            ``EMBEDDED_ENABLE`` 0x0F, ``VC_MAP_FAILOVER`` 0x4E and
                            ``VC_MAP`` 0xE4, two in each of four frames of channel 0,
                            the first 4 line periods after its frame start
``timestamp``               ports off, ``TIMESTAMP`` read 200 us after power-up, then    timestamp
                            across the count reaching 0x10000 (809 us after the
                            release) and once more after it
``i2c_streaming``           cameras 5 line periods apart on both ports, then the         I2C
                            transfers of ``i2c_repeated_start``, ``i2c_sr_writes`` and   transfers
                            ``i2c_bus_errors`` in turn, ``IRQ_ENABLE`` cleared between
                            the first two
=========================== ============================================================ ==========

A ``TIMESTAMP`` value is judged against the count of 81 MHz cycles, on the
detuned reference, since the harness last saw ``rst_dec`` released. It must
lie between the count 1 us before the read's repeated start and the count
when the slave has loaded the first byte at the latest, 40 quarter periods
of SCL after the repeated start. The carry from bits 7:0 falls inside every four-byte read.
The carry into bits 31:24 and the wrap come only after 207 ms and 53 s. The
control bench (``control_block``) covers them with its own count preset 1000
dec cycles short of each boundary at the copy, through the RTL's held-word
crossing and register read, so the top-level testbench never drives the
counter of ``kingsnake_top`` itself.

=============================== ====================================================== ======================================
Check                           Passes when                                            Negative case
=============================== ====================================================== ======================================
``_access_after_reset``         every byte read back as written, the one written in    the same bytes against the settings
                                reset included                                         before that write
``_split_after_reset``          on the first frame start of each channel after a dec   channel 1 sending its first frame
                                release, or 4 line periods after a byte release,
                                channels 0 and 2 send and 1 and 3 skip
``_cut_counts_as_sent``         every frame that port B's sclk reset cuts is followed  the next frame of the first cut
                                by a skipped frame of its channel and then a sent one  channel sent
``_timestamp_across_reset``     the shadow copied before the reset holds a word in     a counter still running in reset,
                                that read's window, the held word reads 0 in reset,    and the shadow emptied by the reset
                                and both reads after the release fit their windows
``vc_swap_vc_drop``             exactly one frame of channel 0 is not sent, and        the same registers against a
                                ``VC_DROPS`` equals the frames not sent of each        dropped frame of channel 1 as well
                                channel. ``FRAMES_DROPPED`` of channel 0 rises by one,
                                ``IRQ_VC_STATUS`` reads 0x01 with ``irq_n`` low and 0
                                with it high after ones are written
``_sent_intervals``             in ``vc_drop_failover``, no channel's sent frames lie  channel 1's second and third frame
                                more than 4 frame periods apart after the swap, the    after the duplicate left out
                                longest interval of *CSI-2 ports*, *Open virtual
                                channels in failover*
``_channels_at_once``           in ``vc_drop_failover``, at most three channels        a frame of every channel left open
                                inside sent frames on port B                           from the swap
``vc_timing_vc_at_write``       a write before the tick applies to that frame, one     writes one frame period later
                                between the tick and the frame start packet to that
                                frame or the next, a later one to the next, and every
                                frame ends on its VC
``vc_in_phase_write_before_``    in every round a frame start packet of port A leaves   the same rounds on a bench of their
``packet``                      between the stop and the end of the transfer, and      own whose shadow takes each write at
                                the frames of channels 0 and 1 match the model         the end of its transfer, which must
                                                                                       fail frame comparisons
``mem_reset_tick_tick_in_``     a tick of a copy line lies between the first edge      the same tick against a model that
``window``                      with CKE low and the fall of its channel's             loses the field store at the CKE
                                ``store_ready``, and the RTL's timer and the model     fall in the RTL's time
                                both saw the field store ready on it
``mem_reset_tick_ticks_after_`` at least one tick comes after the fall of its          the same ticks against a model that
``fall``                        channel's ``store_ready`` and less than the model's    loses the field store at the CKE
                                lead after the CKE fall, and every such tick is not    fall in its own time, as the
                                ready at both                                          harness did before
``_written_mid_frame``          a frame is open at each write, and each of those       one frame end removed
                                frames ends whole
``timestamp_timestamp_live``    the value fits its window                              the value of a counter started 1 ms
                                                                                       before the release
``timestamp_timestamp_carry``   a read whose bytes span the count reaching 0x10000     bytes 0x0046 and 0x0047 taken from
                                fits its window, and so does the read after it         the counter as they are sent
=============================== ====================================================== ======================================

With the short fields a frame holds its virtual channel for about 15 of its
46 line periods, and the balance's stamps still count 1500 line periods, so
``vc_drop_failover`` cannot show the three-frame interval across a drop of
*CSI-2 ports*. It judges the four-frame bound and the three channels, and its
frames are compared with the model as in every scenario.

SDRAM test
~~~~~~~~~~

The scenarios of ``mk/memtests.mk`` start the SDRAM test over I2C while all
four cameras stream, with the cameras 5 line periods apart. The harness takes
the field store from the models for as long as the engine's ``hold`` is high
(``probe_test_hold`` of ``tb_top``), as it does from the first CKE low edge of
a mem reset, and lets its SDRAM model open any row meanwhile. ``hold`` is the
first instant of the test that the RTL shows, one mem cycle after the start
arrives in mem, and its fall is the last. A model tick within 2 us after
``hold`` rises counts as ambiguous, as one after the store's return does, so
the harness lets a start's stop go only 4 to 30 us after every channel's
last tick. It holds SCL low ahead of the stop for that (``hold_stop`` of the
I2C master). A scenario that aims its start at a tick plans the loss instead
(``plan_store_loss`` of the harness). Each model then loses the store half a
dec cycle before the predicted fall of its channel's ``store_ready``, less
the lead of its ticks over the RTL's, and the 2 us rule is left out until
``hold`` falls. The test runs about 278,000 mem cycles (2.06 ms) at
``ACTIVE_LINES`` = 8, about one frame period.

================================ ==============================================
Scenario                         Case
================================ ==============================================
``memtest_streaming``            both ports, identity maps, the test started
                                 after three frame periods and four frame
                                 periods run after its end
``memtest_failover``             the same with port A reported down, so that
                                 port B decimates all four channels,
                                 ``VC_MAP`` 0x44 and ``VC_MAP_FAILOVER`` 0x4E
``memtest_queued_reads``         as ``memtest_streaming`` with the cameras 2
                                 line periods apart, the start's stop held
                                 until every channel has a request in its read
                                 request FIFO and words owed at its read port
                                 (R22)
``memtest_second_start``         a second start while the status reads phase
                                 4, then a third start once the store is back,
                                 which runs a whole test
``memtest_reset_mem``            a soft mem reset while the status reads phase
                                 4
``memtest_reset_dec``            a soft dec reset while the status reads phase
                                 4
``memtest_start_in_mem_reset``   the start written and the result read while a
                                 soft mem reset holds mem, the test taken after
                                 the release and the SDRAM's initialization
``memtest_start_tick``           cameras 5 line periods and one pixel apart. A
                                 first test measures the stop, commit, ``hold``
                                 and ``store_ready`` delays, then a start is
                                 aimed so that a copy line comes between the
                                 rise of ``hold`` and the fall of
                                 ``store_ready``, with a blend line of another
                                 channel there and a copy line just after the
                                 fall if the ticks allow. A second start takes
                                 what the first could not. Two planted models a
                                 channel lose the store at the rise of
                                 ``hold``, one in the RTL's time and one in its
                                 own
================================ ==============================================

=========================== ================================================= ==================================
Check                       Passes when                                       Negative case
=========================== ================================================= ==================================
``_busy_at_once``           a read of 0x0051 to 0x005F straight after the     the read after the end
                            start shows busy and nothing found
``_read_during_run``        a read 400 us into the test shows busy, the       the same read with phase 0
                            phase in progress and nothing found
``_result``                 the last read gives the interface table's         the same read with pass and
                            outcome: pass, or done, ended and phase 4         ended swapped
``_hand_over``              ``hold`` rises after the start began and within   the release moved after
                            2 us of its transfer, ``store_ready`` of every    ``store_ready`` returns
                            channel falls within 2 us of ``hold`` and returns
                            within 10 us of its fall
``_duration``               ``hold`` lasts the specification's figure within  the figure for twice the lines
                            3 %
``_reads_at_start``         at the rise of ``hold`` every channel has a       the same probes at the release
                            request queued and words owed (R22 only)
``_flagged_during_test``    every frame that starts while the store is held   the frames of the two periods
                            carries reason bit 1, and each channel has one    before the start
                            (in failover two channels are enough, because
                            port B may skip a channel's one frame there)
``_nominal_rate``           frame starts keep the frame period (one or two    a period three line periods
                            on a decimating port) within a line period, from  longer
                            two periods before the test to two after it
``_store_back_live``        the last whole frame of each channel after the    each channel's first frame
                            store's return carries no reason bit              after the release
``_no_new_test``            1 ms after an early end the result is unchanged   a passed test
                            and the store was held once
``_released``               the engine releases the store within 150 us of    the first 50 us, before the stop
                            the start of the transfer that ends the test
``_start_after_end``        the third start reads busy with the result        the read before the third start
                            cleared at once, and passes at its end
``_busy_in_reset``          a read with mem held in reset shows busy and      the read after the end
                            nothing found
``_taken_after_release``    ``hold`` rises only after the write that          a hold while mem is held
                            releases mem began
``_window``                 at every aimed start each channel's               a ``hold`` 8 dec cycles earlier
                            ``store_ready`` falls after ``hold`` rises and
                            less than 8 dec cycles later
``_loss_at_fall``           every model's planned loss lies in the dec cycle  a loss planned at the rise of
                            that ends at its channel's ``store_ready`` fall   ``hold``
``_copy_in_window``         a copy line's tick lies in the window, the RTL's  the planted model that loses the
                            timer and the model saw the store ready on it,    store at the rise of ``hold`` in
                            and the line went out whole as predicted          the RTL's time
``_blend_in_window``        a blend line's tick lies in the window, both saw  the model's whole line in place
                            the store ready, and the line carries the         of the received one
                            model's words up to the fall and black words
                            after, at most 4 bytes a dec cycle from the tick
``_ticks_after_fall``       ticks after the fall and within the models' lead  the planted model that loses the
                            after the rise of ``hold`` are not ready at both  store at the rise of ``hold`` in
                                                                              its own time, on a copy line
=========================== ================================================= ==================================

The frame, counter and receiver checks of every scenario then show that no
packet was lost and that every frame before, during and after the test,
flagged or live, matched the model.
Cameras without lock
~~~~~~~~~~~~~~~~~~~~

The scenarios of ``mk/flywheeltests.mk`` hold a camera that line lock tracks
but cannot keep locked, and check *Output path*, *Slot ticks* from outside:
every flagged frame runs on the flywheel, 46 x 3600 dec cycles (2.0444 ms) a
frame, whatever the camera does. Frame starts at the model's timer must lie
within 0.5 us of that, and at the port within the bounds of *CSI-2 ports*,
*Frame start timing* for two channels at the reset counts and the same 0.5 us
(11.48 us, or 43.83 us short from the first frame after a cut). Camera 1 is
the odd one, and the maps keep their reset values.

======================= ============================================================
Scenario                Case
======================= ============================================================
``flywheel_sync_loss``  camera 1, 0.1 % fast, leaves out its sync on 10 lines of
                        every 40, two more than line lock's count of missing lines
                        allows, so it loses lock every 40 lines, for ten frame
                        periods. Frames on its own lines would come 2 us early
``flywheel_drift_in``   camera 1 starts 0.3 % fast and moves linearly to 0.03 %
                        from 4 ms to 16 ms after power-up (the encoder's offset
                        ramp), and the run goes on 12 fields past the point where it
                        comes within the 0.1 % of line lock
======================= ============================================================

=============================== ================================================= ===============================
Check                           Passes when                                       Negative case
=============================== ================================================= ===============================
``_vc1_nominal_rate``           at least four (three before the range in          the same intervals with one
                                ``flywheel_drift_in``) intervals between          frame start a line period
                                consecutive flagged frames of vc1, none cut at a  late; one port interval 1 us
                                relock, each within the tolerances above          beyond each bound
                                                                                  (``_port_negative``,
                                                                                  ``_port_relock_negative``)
``_vc1_no_overrun``             ``OVERRUNS`` of channel 1 reads 0 and every frame one overrun counted
                                of vc1 ends whole or is the cut frame of a relock
``_vc1_relock``                 the first live frame of vc1 leaves the port       a limit of two fields
                                within ten fields (10.2 ms) of the camera coming
                                within 0.1 %
``_others_no_packet_lost``      every frame of channels 0, 2 and 3 ends with all  a whole frame of vc0 with one
                                16 lines, no frame number is left out             line removed
=============================== ================================================= ===============================

ADC input check and build identity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scenarios of ``mk/adctests.mk`` judge the ADC input check of *Interface*
against the codes that the harness drives onto the ADC pins. For every
channel and every microsecond the harness keeps the bits seen high and low,
the neighbouring pairs seen unequal and the lowest and highest code, both of
the codes sent and of the camera's codes before any change. You can change
the codes of a channel in two ways:

- a fault on the lines of one ADC (``HarnessConfig::adc_faults`` or
  ``Harness::set_adc_fault``): one bit stuck at 0 or 1, two bits shorted so
  that both read the AND or the OR of what the ADC drives, or both;
- a planted sample (``Harness::plant_sample``), sent in place of the camera's
  at the first ADC edge at or after a given time. A channel's planted samples
  must be given in time order.

The models receive the codes as sent, so every frame is still compared with
the model while a fault or a planted sample is in place.

A read moves a set when the slave fetches offset 0x00 of that set. The
harness records the SCL rises of each read and places the move between the
rise of the R/W bit (for the first set of a transfer) or of the first bit of
the byte before (for a later set) and the rise of the first bit of offset
0x00, plus 0.1 us. A code is then surely in a read if it was sent after the
latest move of the read before and more than 0.4 us before the earliest move
of this read. That is the 0.36 us of *Clock domain crossings*, *ADC input
check crossing*, with the input registers at the pins. A code may be in the
read if it was sent no more than 0.4 us before the earliest move of the read
before and before the latest move of this read. A code sent while
``rst_dec`` is high may be in no read, and one sent less than 0.4 us before
the reset begins may be lost.

=============== ============================================================ ==========
Scenario        Case                                                         Covers
=============== ============================================================ ==========
``adc_faults``  bit 1 of camera 2's ADC stuck at 0 and bits 2 and 3 shorted  ADC input
                (wired-AND), the four sets read four times, half a frame     check
                period apart, from one frame period after the ports start
``adc_round``   cameras 0 and 2 unplugged (code 224). A ramp on channels 0   R25
                and 2 finds the sample at which a read moves each set, then
                ten transfers read the four sets with one sample planted per
                channel before each: bit 9 or 8 set on channels 0 and 2, a
                clip to 0x3FF or 0x000 on 1 and 3, alternating from one
                transfer to the next. Channel c takes the offsets
                c + 4 k - 32 samples (k from 0 to 9) from the found move,
                so the four channels cover every offset from -32 to +7
``adc_resets``  clips to 0x3FF and 0x000 on each side of a byte reset on     ADC input
                channel 2 and of a mem reset on channel 1, then on channel   check,
                three a clip to 0x3FF before a dec reset and one to 0x000    resets
                inside it, with the four sets read while dec is held and
                after its release
``source_id``   ``SOURCE_ID`` read 150 us after power-up, and again with     build
                0x0000 to 0x0008 after a soft reset of every domain,         identity
                against ``TB_SOURCE_ID`` of ``mk/tb.mk``
=============== ============================================================ ==========

============================ ===================================================== =====================================
Check                        Passes when                                           Negative case
============================ ===================================================== =====================================
``_adc_masks``               every read's three masks hold the masks of the sure   the same reads against the camera's
                             codes and no bit outside those of the possible ones,  codes before the faults
                             and offset 0x08 bits 7:1 and 0x0A to 0x0F read 0
``_adc_extremes``            every read's lowest sample lies between the lowest    the same reads against extremes
                             possible and the lowest sure code, and likewise its   moved one code inward
                             highest sample
``_adc_faults_shown``        in every read after the first, channel 2 misses bit   the faults expected on channel 1, and
                             1 from ``ADC_SEEN_HIGH`` and pair 2 from              the short not expected
                             ``ADC_SEEN_SPLIT`` and has every other bit, and the
                             other channels read 0x3FF, 0x3FF and 0x1FF
``_adc_move_found``          the ramp found the move of channels 0 and 2           none, the check only places the
                                                                                   markers
``_adc_markers_once``        each planted sample shows in the read of its          one marker taken out of its read,
                             transfer or in the next, and never in both            and one shown in both
``_adc_across_byte_reset``,  both clips in the read after the reset                the read after the mem reset against
``_adc_across_mem_reset``                                                          an emptied set
``_adc_across_dec_reset``    the 0x3FF clip in the read made while dec is held,    the read after the release with the
                             neither clip in the read after the release, and the   0x000 clip kept
                             0x000 clip sent while ``rst_dec`` was high
``source_id``                both reads return 0x5A3C96E1                          0, the value of a build without the
                                                                                   parameter, and the bytes reversed
============================ ===================================================== =====================================

The negatives of the reset checks are reported together as
``_adc_across_reset_negative``. A ref reset is not run, because the harness
has only the board reset, which resets every domain and its models with
them. A short between two bits that are not neighbours is not planted, and
no mask of the interface would show it.

Line SRAM entries cut by a dec reset
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The scenarios of ``mk/linesramtests.mk`` place dec resets at chosen points of
the line SRAM entries that channel 0 sends on port A, with no camera and the
test pattern on every channel, so that every byte on the lanes is known from
*Output path*, *Test pattern* and *Interface*, *Embedded data*. Channels 0 and
1 are on port A, which is the only port enabled. Frames without a camera run
on the flywheel, so each burst keeps its place to the last release of
``rst_dec``, and the scenario takes that place from the first frame it sees.
Each ``SOFT_RESET`` 0x01 write is started so that ``rst_dec`` rises at the
planned point, and ``SOFT_RESET`` 0x00 is written 10 us after its end. A reset
that cuts the embedded-data packet of a frame hides that frame's snapshot, so
such a reset falls on a frame that is not the first after a release, and
every other reset falls on the first frame after the one before, once its
snapshot or line 0 has been sent.

================== ================================================================ ============
Scenario           Case                                                             Covers
================== ================================================================ ============
``dec_cut_``       ``PATTERN_ENABLE`` 0x0F and ``PATTERN_KIND`` 0x00 in one         R7,
``embedded``       transfer. ``rst_dec`` rises 0.2 us into channel 0's frame start  embedded
                   burst and 0.8 us after its start (in the embedded-data burst),   data
                   then in line 0's burst 3.0 and 9.8 us after the frame start
                   burst begins, and 25 us after it, between entries
``dec_cut_line``   ``PATTERN_KIND`` 0x0C (colour bars on channel 0, flat grey on    R7
                   channel 1), ``EMBEDDED_ENABLE`` 0x00. ``rst_dec`` rises 0.5 us
                   into the burst of line 6, then 4.5 and 8.6 us into the burst of
                   line 1, and 22 us after the start of line 1's burst, between
                   entries
================== ================================================================ ============

The frames of channels 0 and 1 are judged in three kinds. A frame in progress
at a reset is one whose frame end comes after the reset and whose frame start
comes before the release, because an entry released before the drop may still
be waiting for the port. All results start with the scenario's name.

======================== ============================================================ ========================
Check                    Passes when                                                  Negative case
======================== ============================================================ ========================
``_aims``                every ``rst_dec`` rise landed in the burst or gap it was     none, the check only
                         aimed at, and no write started late                          places the resets
``_first_frames``        the first frame after each release has frame number 1, the   word 1 of the embedded
                         embedded-data packet with format 0x02, lock state with only  packet or of line 0 of
                         the parity and store ready bits free (store ready must be    every first frame made
                         set in later frames), gain 32768, clamp 896, field count 0,  black
                         its own frame number, reason 0, a timestamp no larger than
                         the dec cycles from the release to its frame start burst,
                         and every line of the pattern. A first frame that the next
                         reset cuts is also judged as a cut frame
``_cut_frames``          a frame in progress at a reset has the predicted words up    the last word of the
                         to some word and black words from there to the end of the    first cut frame's last
                         entry in progress, no black word sent before the reset, at   long packet changed
                         most one line begun after it, then the generic short packet
                         0x04 and its frame end
``_later_frames``        every other frame is whole and exactly the pattern, numbered one pixel changed in the
                         on from the one before, and in ``dec_cut_embedded`` with a   last line of each later
                         timestamp 165,600 cycles (one frame slot) a frame after it   frame
                         and the same parity bit
``_port_a_counters``     every receiver counter of port A at zero
``_vc<c>_model``         the frame checker of channels 0 and 1 found no error
======================== ============================================================ ========================

The negatives are reported together as ``_negative``. These scenarios do not
disable the ports or read the counters at their end, because those reads take
about 3 ms of simulated time, so the checks of every scenario above are not
made in them apart from the frame checker's. A black word is 0x80 0x10 0x80
0x10 on the lanes.

Unit benches
------------

Three benches test the output path, the field store and the CSI-2 ports on
their own, each written from its chapter and the specification. Each bench is
a small SystemVerilog wrapper around the RTL and a C++ harness that owns the
clocks, drives the ports directly and compares what comes out with the system
model or with a reference built from the chapter. Nothing is taken from the
smoke tests of the RTL chapters.

You run them with ``make unit_output unit_field_store unit_csi_port``. Each
target builds in ``build/unit/<target>``, runs its scenarios in parallel, one
process each, and writes ``build/results/<target>.result``. A scenario that
crashes, times out (300 s) or records nothing leaves a fail line.

==================== ============================== ============================================
Target               Design under test              Stimulus and reference
==================== ============================== ============================================
``unit_output``      ``ks_frame_timer``,            line ticks and pixels driven directly, a
                     ``ks_deinterlacer`` and        field store stand-in with a 200-cycle read
                     ``ks_line_sram``               latency and a port side that takes one word
                                                    a cycle, against ``FrameTimer`` and
                                                    ``Deinterlacer`` of the system model and
                                                    against rules of the output chapter
``unit_field_store`` ``ks_field_store``,            four channels written and read in
                     ``ks_sdram_ctrl`` and          consumption order, against the testbench's
                     ``ks_io_sdram`` with the       SDRAM model and a shadow of every word
                     primitive models               written
``unit_csi_port``    ``ks_port_sched`` and two      line SRAM heads played by the harness,
                     ``ks_csi_port`` with the       against the testbench's CSI-2 receivers on
                     primitive models               the pads and a reference scheduler built
                                                    from the chapter and the specification
==================== ============================== ============================================

All three use ``ACTIVE_LINES`` = 8. Apart from the few listed under *Known
gaps*, every check has a negative case in the same target that feeds it a bad
input (a changed word, a removed line, a flipped SDRAM bit, an inverted lane
bit, a model with a longer tRCD, a starved line SRAM, a rule with m one
higher) and passes only when that input is rejected. Its name ends in
``-negative``.

Output path
~~~~~~~~~~~

The harness feeds every tick to a ``FrameTimer`` and every field write to a
``Deinterlacer`` and builds the expected line SRAM entries from their
commands. The entries that the port side receives are compared frame by frame,
tag and word. A frame that touches a reset may lose entries and may end with
the bare frame end of reason 0x04. The field store stand-in drops every read
request and word in flight while ``store_ready`` is low, as the field store's
crossing resets do. The field writes at ``wr_*`` are checked
against the model's buffer, line and pixels, and ``stat_relock``,
``stat_flagged``, ``stat_overrun`` and ``stat_underrun`` against the model or
against zero. Every scenario makes these checks (``-entries``, ``-pairing``,
``-field-writes``, ``-relocks``, ``-flagged``, ``-sram``), except that the
``reset_cut`` scenarios below make only ``-entries`` and ``-pairing``.

The rotation, glitch, strays, overrun and underrun scenarios are also judged
against the output chapter's rules without the system model: the buffer of
every field write under the index m, the field behind every read of a fetch,
the blend and copy lines rebuilt from the camera's own pixels, the line SRAM's
drops, carried frame starts and flags, and the underruns of the pacing NCO
replayed on the recorded pushes and releases.

=============== ============================================================== ==========
Scenario        Case                                                           Covers
=============== ============================================================== ==========
lock            two frame slots without a camera, then a camera                R1
lost            camera lost at output line 5 of a live frame                   S1
relock          fourteen replugs placed so that the live start falls at        R1, S4
                flywheel positions 0, 1, 2, 3, 8, 14, 15, 16, 17, 23, 30, 38,
                44 and 45, and one on the tick after B(m) + D
parity          one field with the wrong marker, then the parity inverted for  R6, V2
                good
pattern         the four patterns without a camera, then with one              R10
hold            lines 0 to 2 of each frame one ADC sample late, then           S5
                3601-sample lines, then +100 and -100 ppm
starved         4000-sample lines, then a port side stopped for 40 line        S5
                periods, which must count underruns and overruns
resets          ``rst_dec`` for 40 cycles in a live line with a tick in the    R7
                first cycle after it, then ``rst_byte`` for 30 cycles in a
                line with the head looked at in the first cycle after it
rotation        channel off before the camera appears and on 5.3 slots later,  V8
                the field store taken away so that a top field starts on the
                first tick after ``store_ready`` rises, then the channel off
                for 2, 4, 10, 12, 5 and 9 fields: frame numbers and spacing,
                no flag, every write and read against the buffer rule
glitch          three broad lines in a top field, in a bottom field and in     phase hold
                two fields in a row, which must cost nothing, then the
                camera's vertical phase moved 7 lines for good, with the live
                start on the new phase within 6F + 16 ticks and ten fields
strays          two missing VS ends, an expected one and one more, then two    V2, phase
                strays across a gap cleared by an expected VS end, then three  hold
                gaps in a row, then the camera moved 7 lines later. The timer
                must leave Locked exactly at the third gap and go live at the
                tick of the chapter's rule, within 6F + 16
overrun         port side held for 12, 50 and 9 line periods, the last over a  S5, line
                frame end and the next frame start. Every entry is released,   SRAM
                dropped, carried or sent as a bare frame end by the rules      overrun
underrun        lines stopped for 6 line periods inside a frame and for 20     S5
                between frames (no underrun), then 4000-sample lines, against
                the pacing NCO
embedded        snapshots of live, no-signal, acquiring, store-not-ready,      embedded
                pattern and relock-cut frames against the model and against    data
                a reference built from the interface chapter. The stamp and
                ``has_embedded`` appear only on a frame start. The enable is
                cleared one line before, set on and cleared one line after a
                frame start tick, and a second relock puts two frame starts
                one line period apart. Every start entry must reach the line
                SRAM before the next tick
embedded_store  field store drops in the line before a frame start tick        embedded
                                                                               data
embedded_resets byte resets released between a frame start tick and its        R14
                start entry, and inside the snapshot words
timestamp       no signal, acquiring, live, a relock cut, the field store not  timestamp
                ready and the test pattern in one run, with the gain driven
                from the timestamp on every dec cycle. Bytes 16 to 19 of every
                payload must be the timestamp of the snapshot cycle, least
                significant first, and bytes 2 and 3 the gain of that cycle
flywheel        a camera tracked without lock 0.3 % slow: the timestamps of    R23
                its flagged frame starts must be a slot of 3600-cycle lines
                apart within 18 cycles, and not the camera's own lines. It
                then comes into range and must go live within ten fields.
                Four replugs follow with the camera's ticks 900 cycles behind
                the flywheel and reads 3000 cycles late, one of which must cut
                a flagged frame that holds only its line 0 while its start
                entry waits behind the fetch of pair 0. Every snapshot is
                checked against the reference
reset_cut_hold  ``rst_dec`` at every byte cycle from 16 before the tag push of R7, R14
                a start entry with the embedded-data packet to 801 before its
                release, so that the entry is loaded and held
reset_cut_start the same from 800 before the release through the entry's       R7, R14
                words to 40 after its ``entry_done``, with line 1 fetched
reset_cut_wait  without the packet, from 24 before the start entry's release   R7
                through its words and the fetch of line 1 to half way through
                line 1's wait for its credit
reset_cut_line  from half way through that wait through line 1's release and   R7
                words to 40 after its ``entry_done``, with line 2 fetched
=============== ============================================================== ==========

The four ``reset_cut`` scenarios send the colour bars without a camera and end
every frame with a ``rst_dec`` of 24 cycles, moved one dec cycle at a time.
The next frame's tick is forced on a dec cycle that is a multiple of 12, at
least 100 cycles after the release. Twelve dec cycles are exactly eleven byte
cycles, so every frame meets the byte clock at the same phase, and
``-coverage`` requires a fall of ``crossing_ready`` in every byte cycle of the
window. The entry in progress at the fall must carry its own words up to the
fall, at most two more (the words already fetched) and then black words
(``-black-rest``), followed by the bare frame end of frame 1 with reason 0x04
(``-frame-end``). The first entry of the next frame must arrive whole and
equal to a reference built from the interface chapter and the colour bar
table (``-next-entries``). Where the next reset would fall before that entry
is done, a follower reset 20 byte cycles after its ``entry_done`` comes in
between. ``-negative`` plants each of these faults, and ``-entries`` pairs the
model's frames with the received ones by the cycle of their start, because
every frame is frame 1.

Field store
~~~~~~~~~~~

The SDRAM model sits behind the I/O cells with the mid values of the assumed
figures of *I/O timing* (2.125 ns from an I/O register to the SDRAM and 0.375
ns back), and ``clk_sdram`` trails ``clk_mem`` by 0.62 ns. The harness decodes
every command at the pins, so it knows each burst's channel, and derives the
FIFO fills there. The read fill counts a burst's 160 words from its READ
command, which never comes before the grant, so it bounds the real fill from
above.

=============== ========================================================= ========
Scenario        Case                                                      Covers
=============== ========================================================= ========
traffic         eight fields of four channels, each pair read as B(m),    R5, R11
                B(m-1) and T(m) by a reader that takes a word every
                fourth cycle
saturate        2 ms with every request queue full and writes at the      R11
                camera rate: efficiency, refresh gaps and
                column-to-column spacing
directed        addresses, credit, three streams, read after write, short R5
                line and full write FIFO
mem_reset       ``rst_mem`` 40 cycles into a read burst, with a request   R7, V10
                held through the reset
dec_reset       ``rst_dec`` 30 cycles into a read burst, with a write in  R7
                the first cycle of ``store_ready``
negative        one bit flipped in the SDRAM must be reported
negative_timing a model that wants a tRCD of 30 ns must count violations
=============== ========================================================= ========

The full write FIFO case writes three lines at one word a cycle on all four
channels, so the FIFOs fill while the bus carries 135 million words a second.
Every half line read back must be wholly new or wholly old, and the
``store_error`` pulses must be 160 for each dropped half. Through a mem reset
a second SDRAM model sees the whole run and may count exactly the four rules
that the specification excuses there (CKE low with a bank open, a burst past
the half line, tRAS max and the refresh interval).

SDRAM test
~~~~~~~~~~

``unit_sdram_test`` drives the SDRAM test through ``test_start``,
``test_link``, ``test_dec_reset`` and ``test_result`` of ``ks_field_store``, with the controller,
the I/O cells and the SDRAM model behind it, as *Field store*, *SDRAM test*
asks of a bench of the engine. The channels stay idle. The harness resolves
the data bus itself from the pads' output enables, so a board fault and the
lines that nobody drives behave as on the board. A second SDRAM model sees
the FPGA's own pins and checks every timing rule and the refresh gaps
throughout the test. It allows every row, because phase 2 reaches rows 1 to
2048 whatever the field store uses.

``unit_sdram_test`` runs the reduced array (``ACTIVE_LINES`` = 8, 64 rows a
bank) and ``unit_sdram_test_full`` the full array (2880 rows a bank, 1,843,200
words), both in ``make test``. The full array runs the clean board, the bad
cell and the dead bank, whose 921,600 failing reads exceed the count. A
full-array scenario takes about 40 s.

Each planted fault is judged twice. Its row of the specification's fault
table gives the phase and what it says of the count, address and mask. A
word-level model of the four phases, written from the specification, runs
the same bursts against the same fault and gives the exact count, first
address and mask. That model is left out where the outcome depends on bank
conflicts at the SDRAM (a bank line) or on the level of undriven lines after
masked writes (a DQM line). There the result must only differ from a clean
board's.

==================== ================================================ =======================
Scenario             Case                                             Expected
==================== ================================================ =======================
clean                a good board                                     done, pass, every byte
                                                                      0, duration within 2 %
                                                                      of the specification's
                                                                      figure, every used word
                                                                      left at its complement
dq17_low, dq40_high  a data line stuck low or high                    phase 1, 64 reads, that
                                                                      line
dq_short             dq5 and dq9 shorted                              phase 1, 4 reads, both
                                                                      lines
a3_low, a_short      a3 stuck low, a8 and a9 shorted                  phase 2, as the model
ba1_low              ba1 stuck low                                    phase 2, first address
                                                                      in the test set
dqm0_low             DQM of device 0 stuck low                        phase 3, 1 read, bits
                                                                      31:0
dqm1_high            DQM of device 1 stuck high, lines keep their     phase 1, 128 reads,
                     level                                            bits 63:32
dqm1_high_pulled     the same with undriven lines read low            phase 1, 96 reads, bits
                                                                      63:32
dqm1_high_pullup     the same with undriven lines read high           phase 1, 96 reads, bits
                                                                      63:32
cell                 bit 37 of bank 3, row R - 1, column 150 stuck    phase 4, 1 read, that
                     low                                              word and bit
bank3_dead           every cell of bank 3 stuck low                   phase 4, first word of
                                                                      bank 3, count 65,535
                                                                      at the full array
second_start,        a second start, ``rst_dec`` with                 busy 0, done, ended,
dec_reset, link_down ``test_dec_reset`` for 40 cycles, or             phase 4
                     ``test_link`` low, in phase 4
start_in_dec_reset   a start while ``rst_dec`` is high                ended, phase 0
start_before_init    a start 400 cycles after ``rst_mem`` falls       the test waits, passes
==================== ================================================ =======================

Every scenario also checks the SDRAM rules at the pins, refresh gaps of at
most 2109 cycles and ``store_ready`` high again after the test. Where a fault
fails more than one read, the first result that shows a miscompare while the
test is busy must already hold the final first address, a smaller count and
part of the final mask. Each result
check is repeated against the expected result with one mask bit changed,
which must be refused, and the clean board's duration and array checks are
repeated against half the duration and the uncomplemented sequence.

``unit_sdram_test_negative`` builds a copy of the engine that writes P(n)
into every word of a phase 1 burst, so the undriven lines of device 1 keep
the expected word. Its ``dqm1_high`` table check must fail.

CSI-2 ports
~~~~~~~~~~~

The harness plays the four line SRAM heads, releasing a line every 3300 byte
cycles in frames of four lines, and follows the rules of *Line SRAM, port
side*. Its reference scheduler decides each frame where the head is first
shown, from the effective port, the load, the odd frame numbers of a decimated
channel and the state of the port's link. A frame whose link goes down is
dropped from there on. The receivers' packets are compared per virtual channel
in order, with their payloads, and every receiver counter must stay at zero
outside the reset scenario.

The three ``vc_`` scenarios use a second reference, which follows
*Interface*, *Virtual channels*. It takes each frame's port and virtual
channel from the settings of the cycle in which the scheduler takes the start
entry (``sched_decide``, brought out by the wrapper) and keeps the open
virtual channels of each port. For a decimated channel it uses the balance
answer that the scheduler takes with the entry (``sched_balance_send``),
because ``port_balance`` tests that rule. Channel c numbers its frames
100 (c + 1) + n, so that frames can be told apart on a shared virtual
channel. The packets of each virtual channel of a port are parsed for a frame
start inside an open frame and for a packet outside any frame. A frame that
the reference sends must arrive whole on its port and virtual channel, a frame
dropped for an open virtual channel must be absent, and ``status_vc_dropped``
must pulse in the cycle after that frame's start entry. ``status_frame_sent``
or ``status_frame_dropped`` must pulse once for every frame. A start entry
taken within two cycles of a change of its virtual channel may go either way.

=========== ============================================================ ==========
Scenario    Case                                                         Covers
=========== ============================================================ ==========
traffic     port A enabled at once and port B after 200 us, with flagged R9, S2
            starts, flagged ends and bare frame ends, and on port B one
            receiver from time zero, one from 100 us and one that
            attaches after the clock entry
failover    port A reported down in the middle of frame 3                V6
dphy        six D-PHY counts rewritten every 7013 byte cycles            R8
resets      sclk reset of port A for 8 sclk cycles in a line, then a     R7, V1
            byte reset of 12 cycles that ends as channel 3 offers a
            frame start
negative    one inverted HS bit on port A, then a trail count of 9
embedded    the snapshot words sent as a 0x12 packet after the start     R14
            generic packet, on and off by frame, then an sclk reset of
            port A and a byte reset each inside a snapshot burst, with
            the next frame whole and its own snapshot
vc_map      ``VC_MAP`` written one byte cycle before, in and one cycle   VC maps
            after the cycle in which channel 0's start entry is taken,
            and in the middle of a frame of channel 1. The frame takes
            the map of the cycle of its start entry for every packet.
            Then port B is reported down, and the frames taken after
            that use ``VC_MAP_FAILOVER`` (0x1B)
vc_swap     channels 0 and 1 of port A swap their virtual channels       R18
            mid-frame and swap back, each frame start of one falling
            inside a frame of the other, so one frame of each is dropped
            whole. Channels 2 and 3 share VC 2 on port B, and their last
            start entries are taken in one cycle, of which one frame
            must be sent
vc_failover port A reported down and back with ``VC_MAP`` 0x44 and       R18
            ``VC_MAP_FAILOVER`` 0xE4, first with four channels, then
            with channels 0 and 2 alone, which port B carries without
            decimation
vc_drop     port A down from the start, every frame start stamped as a   open VC in
            full-size frame would be (channel c at 750 n + 375 c).       failover
            ``VC_MAP_FAILOVER`` 0xC6 swaps channels 0 and 2 a line into
            frame 5 of channel 0, so channel 2's frame 5 is dropped,
            then 0x46 puts channels 1 and 3 on VC 1 from frame 10, in
            phase
=========== ============================================================ ==========

In ``vc_drop`` each frame of channel 2 starts two line periods into one of
channel 0, and each of channel 3 two line periods into one of channel 1,
while the stamps give the balance four spread points. The sent intervals are
counted in frame numbers of the frames received whole, and the channels
inside sent frames are counted from the stamps, a sent frame holding 722 of
its 1500.

====================================== ================================================ ====================================
Check                                  Passes when                                      Negative case
====================================== ================================================ ====================================
``vc-drop-swap-interval``              channel 2 sends 3 frame periods apart across     the frame after the drop moved one
                                       its dropped frame 5                              later, as when a drop counts as sent
``vc-drop-duplicate-intervals``        channel 3 sends 3 frame periods apart across     channel 3's second frame after the
                                       its frame 10, and channels 1 and 3 then send     drop left out
                                       every other frame
``vc-drop-channels-at-once``           at most three channels inside sent frames        frames 13, 12, 12 and 11 of channels
                                                                                        0 to 3 added, which gives four
====================================== ================================================ ====================================

These checks are judged against the table of *CSI-2 ports*, *Open virtual
channels in failover*, not yet against the system model's balance.

With four channels on the carrying port, failover entry drops no frame for an
open virtual channel in ``vc_failover``. The first decimated frame of every
channel after the entry is skipped, and by the next one the frames taken
before the entry have ended. Only an extra frame of the balance rule could
meet an open virtual channel there. With two channels the entry and the exit
each drop one frame, and so does the exit with four.

Block benches
~~~~~~~~~~~~~

These targets of ``make test`` test one block or one model each. Apart from
``control_ooc`` and ``csi2-ooc``, each has a case that must fail. Where a row
names planted faults, each fault is planted in a copy of the sources and must
fail the check named with it.

======================== ============================================================ ===========
Target                   Contents                                                     Covers
======================== ============================================================ ===========
``control_block``        ``ks_control`` in Verilator on two seeds: identification,    R7, S3
                         reset values, device address, settings whole in every
                         destination cycle, ``cfg_valid`` after a reset on either
                         side, a ref reset, 32 counters exact, coherent four-byte
                         reads, clears, saturation, interrupts, I2C at 100 kHz and
                         with 60 ns spikes, ``TIMESTAMP`` reads across the carry
                         into bits 31:24 and across the wrap from a preset count
                         (``control_timestamp_carry``). Five planted faults
                         (forwarding, shadow, wrap, valid, spike filter) and a
                         four-state run with its own fault
``control_adc_check``    four ``ks_adc_check`` beside ``ks_control``, 61 reads of all R25
                         four sets in one 64-byte transfer on two seeds. Each set
                         must be the set of one run of the codes driven, starting
                         where the last read's run ended and holding every code
                         older than 358 ns at the strobe. Three single-sample
                         codes a channel and read (0x3FF, 0x000 and 0x100, the
                         only code with bits 8 and 9 unequal) fall at random
                         within 0.6 us before to 0.15 us after the expected
                         strobe, and a dec reset falls between two reads, after
                         which a run from before the reset may be cut. Unused
                         bits and offsets 0x0A to 0x0F must read 0. Planted
                         faults: a new set without the code of the copy cycle, a
                         set never emptied, a split mask that keeps only the copy
                         cycle's code, a read that drops a round loaded in its
                         own cycle, the code of the last reset cycle taken
``control_fifo``         ``ks_cdc_fifo`` at depths 2 and 5, with and without the      R7
                         output register and on the ``PDPW16KD`` model, 12 seeds
                         of random clocks and resets on both sides, three planted
                         faults
``control_registers``    the register file in ``ks_control`` with strap 3: the        register map
                         strap read, every ``PORT_ERRORS`` bit of both ports within
                         0.2 us with interrupt bit 6 or 7 and its clear, 120 clears
                         at random phases of the counter sweep. ``VC_DROPS``: reset
                         values, each channel's drops in its own counter and
                         ``IRQ_VC_STATUS`` bit, a clear by a write to any byte,
                         saturation from a preloaded word, coherent reads while a
                         counter steps every byte cycle (four bytes at once and
                         byte 0 50 us before bytes 1 to 3). ``IRQ_VC_STATUS`` set
                         within 1.4 us and cleared by writing one, ``irq`` from
                         either enabled pair, and a clear whose commit falls one
                         cycle before, in and one cycle after a drop's update,
                         placed by the sweep phase at the start of the write.
                         Planted faults: strap read as 0, port error interrupt
                         only on a new bit, a clear lost when it meets the sweep,
                         ``IRQ_VC_ENABLE`` reset to 0x0F, the VC drop counters in
                         reverse order, a clear only by
                         byte 0, a wrapping counter, no fetch on a byte 0 read,
                         every VC drop on bit 0, ``IRQ_VC_ENABLE`` ignored and a
                         clear that wins over a same-cycle set
``control_timestamp``    ``ks_control`` with a dec counter that the bench drives: for timestamp
                         the carry of bits 7:0, 15:8 and 23:16 and the wrap, 14
                         four-byte reads each, with the counter loaded so that the
                         carry falls 40 dec cycles before to 12 after the copy in
                         steps of 4. Every read must be the held word of its 0x0044
                         strobe and at most 81 dec cycles (1 us) old. The shadow
                         across a carry into bits 31:24, and across a dec reset
                         from 0xA5C3E100, and the held word at every ref edge: 0
                         from at most 0.2 us into the reset until the first word
                         after it, then words of the restarted count only. Two
                         seeds. Planted faults: the shadow copied a ref cycle
                         late, the shadow copied again by a read of 0x0045, the
                         held word kept while dec is in reset
``csi2-smoke``           scheduler and both ports in Verilator, the frames open on    R8, S2, V1,
                         each VC of each port with a planted stream, a flipped        V5, V6, V13
                         payload bit that the CRC check must catch, and five planted
                         faults (a scheduler that waits while the link is down, the
                         balance choice inverted, a queued frame of a disabled
                         channel dropped, ``T_INIT`` that ignores a cleared
                         enable, a clock HS-0 that returns to LP-11 at a cleared
                         enable)
``port_balance``         ``ks_port_balance`` in Verilator against the system model's  R12, R13,
                         ``Balance``: the review cases (frame starts at 740 to 755    R16
                         and spread, relocks at 450 and 1200, two cameras 1 ppm
                         apart), close frame starts decided together and in
                         consecutive cycles, three channels, failover entered
                         with every channel sending and four random drifts. The
                         rules are checked on the RTL's own choices. Planted
                         copies without the send after a skip, without extra
                         frames, with ``WINDOW`` 0 and with ``HYSTERESIS`` 0 must
                         fail, and so must a model stress with extra frames
                         suppressed
``tb_i2c_planted``       ``i2c_sr_writes`` on a copy of ``ks_i2c_slave`` that         I2C
                         commits its pending writes at every start, whose read        transfers
                         after the repeated start must fail
``csi2-centre``          clock lane centring with the PLL, edge clock and divider     V3
                         models in Icarus, port A started on the wrong divider
                         phase: both edge clocks start, port A slips once,
                         ``sclk_90`` trails ``sclk`` by 842 ps on both sides and
                         every data edge is followed by a clock edge 841 to 842 ps
                         later. Planted faults: ``CLKOS_FPHASE`` 0 (must fail
                         ``csi2-centre-a``), no slip (must fail
                         ``csi2-centre-lag-a``)
``csi2-io``              both ports' I/O cells placed on the board pins, the pin
                         settings read back from the routed configuration, the
                         clock lane on its own edge clock, a bitstream packed
``output-smoke``         fourteen scenarios of the output path against the model in   V7
                         ``tb/output/check_output.py``, with one fault a check
                         planted in the logs
``output-icarus``        three frames in Icarus, four-state, with no unknown control
                         output after reset (``output-icarus-negative`` leaves a
                         line SRAM reset out and must show unknowns)
``output-slot-flags``    the frame timer alone for 40 lines of camera and flywheel
                         steps with its step check quiet, and two ticks one cycle
                         apart, which must stop the run
``fs_unit``,             field store bench with a simple SDRAM model, its netlist     V9
``fs_netlist``,          with ``PDPW16KD``, and its four-state run, each with a case
``fs_xcheck``            that must fail
``fs_memtest``           SDRAM test engine self-check: a good memory passes, a stuck    V9
                         data line and a stuck DQM line are reported as specified,
                         and the stuck data line must fail the pass check
``credit_link``          the credit link under random traffic: every entry in
                         order, one a cycle at full load, none across a
                         ``store_ready`` fall or a reset. Three credits must lose
                         the full rate, and a copy without the flush must fail
``netlist_prims``        ``DP16KD``, ``PDPW16KD`` and ``MULT18X18D`` models against
                         the RTL they are mapped from by the flow's own synthesis
                         script, every memory and multiplier shape of the design
                         (DP16KD 36, 18, 9 and 4 bits wide, PDPW16KD, MULT18X18D),
                         and the collision checks of *Floorplan*, *Block RAM port
                         collisions*. The 9-bit shape is a line SRAM bank written
                         on one clock and read on another that shares every fifth
                         edge. Planted faults: no clear, wrong initial value, a
                         nibble swapped, a 9-bit write without its top address
                         bit, no ``PDPW16KD`` output register, a multiplier sign
``prims``, ``clocks``,   primitive models, the clock and reset bench and the SDRAM
``io``                   I/O cells in Icarus and Verilator, each with a build of
                         wrong expectations that must fail
``decode-model-test``,   encoder, decode model and decode RTL against the model's
``decode-rtl-test``,     stage dumps (see *Decode chain*). The ROM tables must equal
``encoder-test``         a fresh run of their generator, also with every float
                         result perturbed by a relative 1e-12 (seeds 1 to 4). A
                         copy of the generator without its tie rule must write
                         another table under the same noise, and a noise of 1e-10
                         must stop the generator (*Decode chain*, *Tables*)
``*-lint``, ``*-ooc``,   lint with a planted unused signal, out-of-context timing a
``chroma-rtl``,          third above each clock, synthesis and packing of the whole
``synth``, ``pinplan``   design with an empty report that must be refused, pin plan
                         rules with bad tables that must be refused
``decode-rtl-fire-``      ``ks_resampler`` on one line at the minimum step of line
``spacing``              lock in Icarus and Verilator, and at a step of 1.5
                         samples, which must stop at the second pixel
``resampler-flags-``      a k-induction proof (SymbiYosys with Yices, depth 8)
``proof``                that the resampler's four control flags equal the
                         comparisons they stand for in every cycle after reset
                         (*Decode chain*, ``ks_resampler``), then four
                         copies with one planted fault each, which must fail
                         with a trace from reset
``pnr-margin-selftest``  the margin judge of the place-and-route summary on
                         planted seed folders: a clock 4.4 % over its target
                         and a seed without timing must fail, 5.0 % must pass
``summary-selftest``     an unlisted fail, an unparsed line, an empty results
                         folder and a listed miss given as a pattern must fail the
                         summary, a listed miss must not
``release-report-``      the release report on a planted results folder must
``selftest``             refuse a listed pattern and give the simulated time that
                         a run stopped by its time limit had reached
``docs``                 every chapter of ``doc/`` built by docutils with warnings
                         refused, and every chapter in the table of contents or
                         included by one. A table row shifted into its column
                         margin and a chapter in no table of contents must be
                         refused
======================== ============================================================ ===========

Planted faults
--------------

``make mutation`` plants the faults of ``tests/cases/mutations.csv`` with
``scripts/mutate.py``. For each row it copies the tracked files of the
checkout (``git ls-files``), changes the named line with the row's operator,
runs the row's check and compares every result line with a run of the same
check on a clean copy. A row passes when a check that passed on the clean copy
no longer passes. A fault that cannot be planted, a check that gives no result
on the clean copy and a time-out (1500 s) all fail the row.
``mutate.py draw`` picks new lines and operators from a fixed list
(``cond_invert``, ``eq_swap``, ``logic_swap``, ``arith_swap``, ``const_off``,
``assign_invert``, and ``iotype`` for constraints) and only ever adds rows. A
row finds its line by the line's text and occurrence, so a fault follows its
line when the line moves.

``--match`` limits a draw to the lines of the given files that match a
regular expression, so that a draw can aim at one part of a unit. Rows M5 to
M13 were drawn on the logic added in releases 1.1 and 1.2 with these commands
(``--check`` and ``--result-prefix`` as in the table), and the table was
committed before their first run.

========== =============================== ========== ===============================================
Rows       Files                           Seeds      Lines matching
========== =============================== ========== ===============================================
M5         ``rtl/ks_port_balance.sv``      5          every line
M6         ``rtl/ks_frame_timer.sv``       6          ``snapshot|timestamp|embedded``
M7         ``rtl/ks_line_sram.sv``         7          ``snapshot_(base|write|address|word)|``
                                                      ``embedded_base|read_embedded|\bdue\b``
M8         ``rtl/ks_port_sched.sv``        8          ``vc|opening|would_send``
M9 to M11  ``rtl/ks_regfile.sv`` and       9, 10, 11  ``timestamp``
           ``rtl/ks_control.sv``
M12, M13   ``rtl/ks_regfile.sv`` and       12, 13     ``timestamp|16'h004[4-7]``
           ``rtl/ks_control.sv``
========== =============================== ========== ===============================================

==== =============================== ================= ===================== =====================================
Row  File                            Operator          Check                 Fault
==== =============================== ================= ===================== =====================================
M1   ``rtl/ks_csi_packetizer.sv``    ``assign_invert`` ``csi2-smoke``
M2   ``rtl/ks_frame_timer.sv``       ``eq_swap``       ``unit_output``
M3   ``rtl/ks_cdc_fifo.sv``          ``cond_invert``   ``control_fifo``
M4   ``constraints/pinplan.csv``     ``iotype``        ``pinplan``
M5   ``rtl/ks_port_balance.sv``      ``eq_swap``       ``port_balance``      step 2 taken by channels with a
                                                                             decision since the reset, not those
                                                                             without
M6   ``rtl/ks_frame_timer.sv``       ``assign_invert`` ``unit_output``       ``snapshot_load`` high through a dec
                                                                             reset
M7   ``rtl/ks_line_sram.sv``         ``const_off``     ``unit_output``       snapshot word 4 (the timestamp) taken
                                                                             one bit up
M8   ``rtl/ks_port_sched.sv``        ``eq_swap``       ``unit_csi_port``     two start entries of one cycle block
                                                                             each other across ports, not on one
M9   ``rtl/ks_regfile.sv``           ``const_off``     ``control_timestamp`` equivalent: 0x0047 reads
                                                                             ``timestamp_shadow[8:0]``, truncated
                                                                             to bits 7:0
M10  ``rtl/ks_regfile.sv``           ``const_off``     ``control_timestamp`` equivalent: a 33-bit ``timestamp``
                                                                             port fed with 32 bits
M11  ``rtl/ks_regfile.sv``           ``const_off``     ``control_timestamp`` equivalent: a 25-bit shadow loaded
                                                                             with 24 bits and read in bits 23:0
M12  ``rtl/ks_regfile.sv``           ``const_off``     ``control_timestamp`` equivalent: 0x0046 reads
                                                                             ``timestamp_shadow[16:8]``, truncated
                                                                             to bits 15:8
M13  ``rtl/ks_regfile.sv``           ``logic_swap``    ``control_timestamp`` the shadow copied by every register
                                                                             read and whenever 0x0044 is addressed
==== =============================== ================= ===================== =====================================

M9 to M12 each widen a bit range by one where the value is truncated again to
the same bits, so no check can catch them. They stay in the table, their
``mutation_`` lines are listed misses, and each brought a further draw. The
draw of M12 and M13 also takes the decode lines of 0x0044 to 0x0047, which
the filter of M9 to M11 left out.

Note that the run needs a git checkout. From an exported tree without git
metadata ``git ls-files`` fails and so does the whole target.

The crossing check of ``make pnr`` (*Crossings*, *Crossing check*) plants
three faults in copies of the routed design's netlist after every run and must
refuse each: a held word without its clock enable, a first synchronizer stage
whose output also drives logic, and a gate between the source flop and a first
stage. Each is a ``pnr-crossings-negative`` line.

Release runs
------------

``make release`` runs every test target together with the release targets
below, then ``scripts/release_report.py`` writes
``build/release/report.md``. The report holds the bitstream's SHA-256 beside
its seed and ``SOURCE_ID``, the timing of each seed, the resources after
packing, the crossing table of the committed seed and every result line, with
listed misses marked. When a run was stopped by its time limit, its line also
gives the simulated time that the last progress line of its log had reached.
The report fails when a part is missing, when a check fails that is not a
listed miss, or when the tree has uncommitted changes to tracked files. The
requirements ask for these
runs from a clean checkout.

The long stages are redone only when their inputs change in content. Each
writes a stamp (``scripts/stamp.py``) with a SHA-256 over its input files and
settings, including the tool versions, and rewrites it only when that hash
changes, so make's date test on the stamp follows the content. A checkout laid
anew over a kept build folder therefore redoes only the stages whose inputs
differ. Synthesis, place and route of each seed, the netlist smoke build, the
Verilator builds of ``tb-full``, ``tb-acceptance``, ``tb-off-range`` and
``tb_port_full_negative``, and ``tb-coverage`` as a whole are stamped. The
other runs, and every target of ``make test``, run each time. A failed build drops its stamp, so the next
make tries it again. A release is still made from an empty build folder.

========================== ==========================================================
Target                     Run
========================== ==========================================================
``ks-model-release``       eight full-size frames of four drifting cameras through
                           the model, streams checked and timed
``encoder-speed``          four channels of three full frames through the encoder,
                           rate reported
``decode-quality``         full-size decode quality against the committed thresholds
``decode-rtl-ooc-decoder`` the whole decoder placed and routed out of context
``output-full``            four full-size frames of the output path, live and drift,
                           every entry against the model and every line within two
                           fields
``tb-full``                five frame periods of the top-level testbench at 720
                           lines, cameras at +100, -100, +50 and -20 ppm and the
                           reference at +30 ppm: lock, ``STORE_STATE``, frame
                           interval of each channel against its camera within the
                           bounds of *CSI-2 ports*, *Frame start timing*, and the
                           0.5 us of the timer (11.48 us, or 43.83 us short for the
                           interval from the first live frame after the relock),
                           720 lines a frame, 22,500 line packets a second inside a
                           frame within 0.1 %, lane load between 30 % and 50 %. The
                           same run plants a start 1 us beyond each bound, and
                           ``tb_full_frame_interval_negative`` and
                           ``_relock_interval_negative`` fail unless the judge
                           refuses it
``tb-acceptance``          the acceptance scenarios below and ``tb-full``, side by
                           side, each with a limit of 28,800 s of wall time
``tb-off-range``           camera 1 beyond the line-lock range or with left-out
                           syncs, beside three cameras inside it (below)
``tb-coverage``            line coverage (below)
``tb-xcheck``              four-state run of ``kingsnake_top`` in Icarus with no
                           unknown control output after reset, and a copy of
                           ``ks_sdram_ctrl`` without its state reset that must
                           fail; the prepare times at the pads (below)
``tb_port_full_negative``  ``tb_port_full`` on a copy of ``ks_regfile`` whose
                           count maxima are all 255, which must fail
                           ``tb_port_full_no_overrun``
``release-model``          ``make model``, the Murphi models with their planted
                           faults, listed in the release report
``stamp-selftest``         a stamped stage is left alone when its input is
                           touched and redone when a byte changes, and the same
                           stage behind a date rule is seen redoing on the touch
``tb-netlist``             the smoke scenario on the netlist that ``synth_ecp5``
                           makes for place and route
``pnr``                    place and route on the committed seed and three others,
                           crossing check, bitstream. Each seed gives a
                           ``pnr-margin-seed-N`` line that fails unless every
                           clock is at least 5 % above its target
========================== ==========================================================

Acceptance scenarios
~~~~~~~~~~~~~~~~~~~~

``tb-acceptance`` builds the top-level harness once with ``ACTIVE_LINES`` =
360 and runs its scenarios side by side, each against the bit-exact model
with every check of the top-level scenarios. The reference is at +30 ppm and
cameras 0 to 3 at +100, -100, +50 and -20 ppm. Each check has a negative case
judged on the same run with one input spoiled.

============ ========================================================= ===============================
Scenario     Case and checks                                           Negative case
============ ========================================================= ===============================
bringup      each channel alone, then all four for 5.0 frame           a window stretched over the
             periods. Only the enabled channel sends while alone.      four channels, another
             Frame start intervals at the timer (within 0.5 us)        camera's rate at the timer,
             follow each camera's rate over at least four intervals,   one port interval 1 us beyond
             and at the port within the frame start bounds below.      each frame start bound, every
             Every line of a live frame leaves within two fields of    line sent one field later, the
             its start at the ADC (see below). The line SRAM fill      field write behind the longest
             stays at 1 or more at every NCO tick inside a frame,      line taken out, one flywheel
             with fewer than 6 slots in use                            step counted as a camera tick
                                                                       before it, one NCO tick at
                                                                       fill 0
unplug       camera 1 unplugged in the middle of a live frame and      a limit of two fields, the
             back 5 lines after a bottom field's VS end, so that two   camera's own rate at the
             no-signal frames pass whole. It must relock within ten    timer, one port interval 1 us
             fields, send no-signal frames at the flywheel rate with   beyond each frame start bound,
             no interval longer than the longer of the camera's and    one no-signal frame taken out,
             the flywheel's frame periods and the frame start wait of  one line removed from channel
             the later frame, and return to its camera's rate. The     0
             other channels lose no packet and no frame number
failover     port A reported down in the middle of a channel 0 frame   every frame sent, one frame on
             for 3.1 frame periods, up for 1.0, then port B down for   the other port, a frame end
             3.1. Over the two frame periods that start one frame      removed
             period after each port-down write, the carrying port's
             lane load equals two cameras at 30 frames a second
             within 2 % and the other port is silent. Frames started
             three line periods after a write are on the carrying
             port, no packet is lost at a switch, and the decimation
             checks below hold
============ ========================================================= ===============================

The latency check of bringup measures every line of a live frame, that is a
frame whose start at the frame timer is usable and which the receiver sees
with neither ``flag_start`` nor ``flag_end`` (a frame still open when the run
stops counts by its start). Output line 2k is paired with T(m) line k and line
2k + 1 with B(m) line k. If the frame starts on camera tick s, B(m) line k is
written on camera tick s - D + k and T(m) line k on camera tick s - D + k - F.
The flywheel's steps are not camera ticks and are never counted here, because
they write no field (*Output path*, *Slot ticks*). They fall among the camera
ticks of a frame's fields when that frame is the first live one after a relock
cut. The tick must write line k of buffer 2 (m mod 2) for T(m) or 2 (m mod 2)
+ 1 for B(m), or the line has no camera line and the check fails. The latency
runs from that tick less the decoder's tick latency (``kTickLatency``) to the
end of the line's packet, and it must stay below 750 line periods.

The frame start bounds are those of *CSI-2 ports*, *Frame start timing* at
the reset counts, with the 0.5 us of the timer. With two channels on a port,
an interval at the port may differ from the camera's frame period by 11.48 us
either way, and the interval that begins at the first frame after a frame cut
at a relock or closed at a parity re-phase may be up to 43.83 us short. That
frame is told at the port by a generic packet with reason bit 4 in the frame
before it. A port carries four channels from its port-down write until a frame
period after the next write, and there the waits are those of four channels
(33.43 us and 109.69 us). Each scenario also plants one port interval 1 us
beyond each bound, which the same judge must refuse
(``_port_interval_negative`` and ``_port_relock_interval_negative``). Where
the run has no interval after a relock, a steady one is taken as one.

The three scenarios of balanced failover report port A down from the start,
so port B decimates all four channels. Before the decoders lock, the cameras
are moved so that their frame start ticks fall on chosen stamps modulo 750
line periods. A frame start tick comes 397.1 of the camera's lines after its
frame line 0, as measured in the unplug run.

======================== ================================================ ===========================
Scenario                 Case and checks                                  Negative case
======================== ================================================ ===========================
``failover_relock_450``  cameras 0, 2 and 3 on stamps 0, 375 and 562 and  the same stamps against
                         camera 1 absent until it relocks on stamp 450    targets 20 lines later
                         past three frame periods, then at least 1.6
                         frame periods on, until cameras 0, 2 and 3 have
                         each sent three live frames after the relock.
                         The stamps must be met within 6 lines and the
                         relock within 10. The decimation checks hold
                         with camera 1's intervals left out
``failover_relock_1200`` the same with the relock on stamp 1200           as above
``failover_drift``       cameras on stamps 0, 187, 375 and 376, camera 3  vc2 and vc3 sending extra
                         330 ppm faster than camera 2, so that it passes  frames in turn, one more
                         camera 2 once, for 8.0 frame periods. From two   than the real changes of
                         frame periods after the last lock there is at    order
                         most one extra frame per real change of order,
                         and the decimation checks hold
======================== ================================================ ===========================

The decimation checks judge the decimating port from three line periods after
the port-down write. A real change of order is two cameras' frame starts
passing each other modulo one frame period, taken from the model's tick
times.

========================= ============================================== ===============================
Check                     Passes when                                    Negative case
========================= ============================================== ===============================
``*_channels_at_once``    at most three channels are inside a sent       every channel inside a frame at
                          frame at once on either port                   the busiest instant
``*_line_load``           the largest lane load over four line periods   the busiest window with every
                          is at most 64 % (three channels give 58.3 %,   channel's lines
                          four 77.8 %)
``*_two_frame_load``      every window of two frame periods, 10 line     every frame sent
                          periods apart and holding no extra frame, is
                          within 2 % of two cameras at 30 frames/s
                          (failover and failover_drift only)
``*_sent_intervals``      each healthy channel has at least three        the sent frame of the healthy
                          intervals between sent frames from its first   channel with the most intervals
                          live frame, each at most two of its camera's   whose removal leaves the longest
                          frame periods, the frame start wait of the     gap taken out, rejected for
                          later frame (W_s, or W_r for the first frame   exactly that interval; that
                          after a cut) and 0.5 us                        channel's last judged frame of
                                                                         each kind moved 1 us beyond its
                                                                         limit
                                                                         (``_sent_intervals_bound_negative``,
                                                                         ``_relock_bound_negative``)
``*_sent_order``          every channel's sent frames start after the    a frame moved one line period
                          one before and carry a later frame number, so  ahead of the frame before it
                          an out-of-order frame is reported here and
                          gives no interval
``*_extra_frames``        each frame sent right after the channel's      more extra frames than the
                          previous one follows a port-down write (two    events allow
                          such frames, four when written at the start),
                          a lock or a change of order (one each)
``*_embedded``            every frame has one embedded-data packet       one packet removed, one
                          ahead of its lines and no payload differs      payload differing
                          from the model (also in bringup and unplug)
========================= ============================================== ===============================

The relock scenarios also check the relock at the port
(``*_vc1_relock_at_port``): the first live frame of vc1 on the port starts
within ten fields of camera 1's return. Its negative moves that frame ten
fields later.

The scenarios of release 1.2 are in ``tb/release/acceptance_12.cpp``, which
is compiled as part of the acceptance program so that it shares the recorder
and the decimation checks. Where the maps are not the identity, the recorder
takes each frame's channel from the virtual channel watch of the top-level
scenarios, which also adds its ``vc_open_once`` and ``vc_map`` checks to
every scenario of this group. The resets come 3.2 frame periods after the
ports start, with port B carrying the four cameras placed on stamps 0, 187,
375 and 562.

=========================== ================================================ ================================
Scenario                    Case and checks                                  Negative case
=========================== ================================================ ================================
``failover_vcmap``          ``VC_MAP`` 0x44 and ``VC_MAP_FAILOVER`` 0x4E,    as in the top-level scenarios,
                            port A down in the middle of a channel 0 frame   and one more drop of vc0 than
                            for 2.1 frame periods, up for 0.6, then port B   its held VCs
                            down for 1.3. No frame start on an open VC at
                            any switch, every frame on its map's port and
                            VC, every ``VC_DROPS`` count matched by a frame
                            not sent while another channel's frame held its
                            VC, and the decimation checks
``failover_reset_dec``      a dec reset. On the first frame start after the  channel 1 sending its first frame
                            release channels 0 and 2 send and 1 and 3 skip
                            (``_split_after_reset``). The decimation checks
                            judge everything after the release
``failover_reset_sclk``     an sclk reset of port B, 100 line periods into   the next frame of the first cut
                            a frame that it sends. Each cut frame is         channel sent; the first whole
                            followed by a skipped and then a sent frame of   frame after a cut removed, and
                            its channel (``_cut_counts_as_sent``), and that  moved 1 us beyond the gap limit
                            channel's whole frames around the cut start at   (``_cut_gap_bound_negative``)
                            most 3000 of its camera's line periods and the
                            wait of a frame start among four channels
                            (33.43 us with the timer's 0.5 us) apart
                            (``_cut_gap``). The decimation checks judge the
                            other channels from a frame period after the
                            last lock
``failover_relock_worst``   the worst phase of the relock sweep (*CSI-2      a healthy phase 20 lines later;
                            ports*, *Balanced failover*, *Relocks*): cameras all four inside for 100 line
                            0, 2 and 3 on one stamp, camera 1 opposite,      periods after vc1's first sent
                            lost after 3.5 frame periods and back so that    frame
                            its live start falls on their stamp in a frame
                            that the port skips. The phases must be met
                            (``_worst_phase``), the relock at the port
                            within ten fields, four channels inside sent
                            frames only within vc1's first sent frame after
                            the relock and for at most 720 line periods
                            (``_overlap``), and the decimation checks hold
                            on every other frame
=========================== ================================================ ================================

Cameras beyond the line-lock range
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb-off-range`` builds the same harness with its own main program
(``tb/release/off_range.cpp``) and runs four scenarios side by side. Cameras
0, 2 and 3 and the reference are those of the acceptance scenarios, and
camera 1 is the odd one. All four channels are enabled on both ports
(channels 0 and 1 on port A) and run for six frame periods.

================= ==========================================================
Scenario          Camera 1
================= ==========================================================
``minus_1500ppm`` 0.15 % slow in line and pixel rate
``plus_3000ppm``  0.3 % fast
``minus_3000ppm`` 0.3 % slow
``sync_drop``     -100 ppm, with the sync of the first 3 lines in every 40
                  left out (``sync_drop_period`` and ``sync_drop_lines`` of
                  the encoder)
================= ==========================================================

Every frame of every channel is compared with the model and every counter is
read at the end, as in the acceptance scenarios. A frame end of camera 1 that
an underrun flags differs from the model, which leaves the line SRAM out, so
those frames are counted in ``_frames_lost`` instead. The underruns are
followed on the line SRAM's own signals (NCO tick, fill, frame in progress,
carried trim), as in the acceptance fill check.

============================ ============================================ =============================
Check                        Passes when                                  Negative case
============================ ============================================ =============================
``*_vc1_flags``              beyond the range: every frame is a           the last judged frame live,
                             no-signal frame (reason 0x01) of 720 lines   or flagged
                             whose embedded data show no line lock and
                             timer state 0, its end is flagged (reason
                             0x08) exactly when it underran, and the
                             channel never relocks; ``sync_drop``: every
                             frame from the first live one is live,
                             unbroken and locked, after one relock
``*_vc1_frame_interval``     frame start intervals of 750 lines, of 3600  at the timer, the camera's own
                             samples beyond the range and of the          lines beyond the range, a
                             camera's own lines in ``sync_drop``, within  camera 100 ppm further off in
                             0.5 us at the timer and within the frame     ``sync_drop``; one port
                             start bounds of the acceptance scenarios at  interval 1 us beyond each bound
                             the port (11.48 us, or 43.83 us short from   (``_vc1_port_interval_negative``,
                             the first frame after a cut)                 ``_vc1_port_relock_interval_negative``)
``*_vc1_nominal_rate``       the same intervals against 750 lines of 3600 nominal intervals with one
                             samples (beyond the range only)              start a line period late
``*_vc1_underruns``          in every whole frame the underruns start     one more underrun at NCO
                             within one NCO tick of the forecast of       tick 100 of a frame
                             *Output path*, *Camera rate*, and number
                             within one of the forecast, taken from the
                             frame's own camera line period and carried
                             trim;
                             ``UNDERRUNS`` read over I2C lies between the
                             counts seen before and after the read
``*_vc1_overruns``           ``OVERRUNS`` is 0, none is seen and the      one overrun counted
                             forecast fill stays at 4 lines or below
``*_others_no_packet_lost``  channels 0, 2 and 3 each send 3 frames or    a whole frame of vc0 with one
                             more, none short and no number missing       line removed
============================ ============================================ =============================

In the release run of 1.2 (98771bd) every check passed except
``_vc1_nominal_rate`` in the three scenarios beyond the range, whose
no-signal frames then followed the camera. Since the flywheel of *Output
path*, *Slot ticks*, the three scenarios beyond the range pass all 36 checks
each (2ea25f4, ``runs/flywheel.md``), and in the release run of 1.3
(786b93b) the four scenarios pass all 142 checks. The figures of the earlier runs and the
faults of the checks found on the way are in ``runs/acceptance.md``.

Prepare times at the pads
~~~~~~~~~~~~~~~~~~~~~~~~~

In four states a released HS output reads z, so the four-state run can tell
LP-00 from HS-0 at the pads of ``kingsnake_top``. After its reset checks the
run holds dec in reset through ``SOFT_RESET``, enables both ports, waits until
both clock lanes run and then releases dec, so that the first frame of every
channel is sent. The counts are the reset values. On every lane of both ports
it measures the time from the start of LP-00 to the first driven HS-0, and
from the start of LP-00 to the end of the zero. On a data lane the zero ends
half a UI before the sample of the first bit of the sync byte, with the lane
sampled on the clock lane edges as the receiver does. On the clock lane it
ends at the first edge. The UI is taken from the clock lane.

================================ =================================== ======================
Check                            Measured                            Limit
================================ =================================== ======================
``tb_xcheck_hs_prepare``         LP-00 to HS-0, data lanes           40 ns + 4 UI to
                                                                     85 ns + 6 UI
``tb_xcheck_hs_prepare_zero``    LP-00 to the sync byte, data lanes  at least 145 ns + 10 UI
``tb_xcheck_clk_prepare``        LP-00 to HS-0, clock lanes          38 to 95 ns
``tb_xcheck_clk_prepare_zero``   LP-00 to the first clock edge       at least 300 ns
================================ =================================== ======================

Each check fails when a lane of either port was not measured. The negative run
``tb_xcheck_prepare_negative`` takes copies of ``ks_csi_pkg`` and
``ks_regfile`` with reset counts of 8 for HS prepare, 3 for HS zero, 2 for
clock prepare and 15 for clock zero and with the clamps opened, and all four
checks must fail.

Coverage
~~~~~~~~

``make tb-coverage`` builds the top-level testbench with
``--coverage-line``, runs every top-level scenario of ``make test`` in
parallel (the fourteen of ``mk/tb.mk`` and those of ``mk/regtests.mk``,
``mk/countertests.mk`` and ``mk/modetests.mk``), merges the data with ``verilator_coverage`` and
checks the line coverage of the files under ``rtl/`` against 90 %
(``tb/top/coverage_summary.py``). The per-file table goes to
``build/tb/coverage/files.txt``.

Netlist smoke
~~~~~~~~~~~~~

``make tb-netlist`` synthesizes ``kingsnake_top`` with ``flow/synth.tcl``
(``synth_ecp5``) at ``ACTIVE_LINES`` = 8 and runs the smoke scenario on the
mapped netlist with the yosys ECP5 cell models. Verilator refuses the z test
on the tristate control of the yosys ``TRELLIS_IO`` model, so a build copy of
the cell models leaves it out and ``tb/netlist/trellis_io.v`` takes its place.
The block RAM and multiplier models are those of ``tb/prims``, which
``netlist_prims`` checks against the RTL in every ``make test``. The smoke run
is allowed 4 hours.

Build identity
--------------

``flow/source_id.py`` computes the ``SOURCE_ID`` of *Interface*,
*Identification and status*. It feeds a SHA-256 hash with the inputs below,
in this order, and prints the first 32 bits of the digest as eight hex digits.

===== ========================================================================
Order Input
===== ========================================================================
1     every RTL file, in the order of ``flow/rtl.f``
2     the constraint files, ``constraints/pinplan.csv`` and
      ``constraints/kingsnake.lpf``
3     the synthesis script, ``flow/synth.tcl``
4     the placement script that nextpnr runs before placing,
      ``flow/floorplan.py``
5     the settings of ``mk/flow.mk`` that change the image: the top level,
      the device options of nextpnr, the placer and the options of
      ``ecppack``
===== ========================================================================

A file enters the hash as its path in the checkout, its length and its
content, and a setting as its text, so a renamed file or a byte moved from
one file to the next also gives another value. The seed is left out, as are
the tool versions, file dates, the commit, the testbenches and models, the
documents and ``flow/unit_map.py``, which only reports the placement after
routing. Two builds of one source with different tool versions therefore read
one ``SOURCE_ID`` but can differ in their bitstreams.

``make synth`` computes the value and gives it to yosys as
``-G SOURCE_ID=32'h...`` outside every hashed file. The synthesis stamp takes
the value as a setting, so synthesis is redone whenever it changes, also when
only the LPF or a flow setting changed. ``kingsnake_top`` passes the parameter
to the register file, where a kept wire (``source_id_word``) holds it in the
netlist. Builds that do not go through the flow, such as the Icarus
testbenches and the netlist smoke build, read 0. The top-level Verilator
testbench is built with 0x5A3C96E1, which ``tb_source_id`` reads back over
I2C. The release report
prints the value beside the seed of the bitstream and its checksum.

``make source-id``, part of ``make test``, writes these checks:

============================ ====================================================
Check                        Passes when
============================ ====================================================
``source-id-repeat``         two computations on the checkout give one value
``source-id-copy``           a copy of the inputs in another folder gives that
                             same value
``source-id-byte``           the copy with one byte of ``rtl/ks_regfile.sv``
                             changed gives another value
``source-id-seed``           the value that make computes with ``SEED`` set to
                             each other seed of the release equals the value with
                             the committed seed
``source-id-stamp``          the synthesis stamp of a build folder of its own is
                             kept when made again and rewritten when ``SOURCE_ID``
                             is set to another value
``synth-source-id``          ``source_id_word`` in the synthesized netlist equals
                             the value that the flow computed (a line of
                             ``make synth``)
``synth-source-id-negative`` the same comparison against the flow's value with
                             one bit flipped is refused
============================ ====================================================

Results
-------

The release run of 1.4, ``make release`` on a fresh clone of commit bafa8b2
with an empty build folder, gave 3708 passed, 10 listed misses and 1 failed
(``runs/release_1_4.md``). The listed misses are those of release 1.3. The
failed check is the cell scenario of ``unit_sdram_test_full``, which passed
its 300 s limit beside the full-size scenarios. That bench now has 1200 s a
scenario, and run again it passes 25 of 25. The per-target table of this run
has not been written here.

The release run of 1.3, ``make release`` on a fresh clone of commit 786b93b
with an empty build folder, gave 3589 passed, 10 listed misses and none
failed (``runs/release_1_3.md``). The listed misses are rows M9 to M12 of the
planted-fault table, the four-channel and line-load checks of
``failover_relock_1200`` and ``failover_drift``, and the underrun and
interrupt checks of ``tb_late_lines``. A candidate run of 86e2d73 before it
had failed five checks, each fixed or traced to its bench before the release
commit. The per-target table of these runs has not been written here.

The release run of 1.2, ``make release`` on a fresh clone of commit 98771bd
with an empty build folder, gave 2793 passed, 13 listed misses and 4 failed
(``runs/release_1_2.md``). The four failures are the sent-interval check of
``failover_reset_dec`` and the same check with both its negatives in
``failover_reset_sclk``. Both scenarios stopped before each channel had three
sent intervals after its first live frame. They run 8.5 and 7.5 frame periods
past the reset since c0b5a21, and on the release RTL they pass 36 of 36 and
38 of 38 checks. The 13 listed misses are rows M9 to M12 of the planted-fault
table, the four-channel checks of ``failover_relock_1200`` and
``failover_drift``, the three nominal-rate checks of the cameras beyond line
lock and the vc0 and vc1 frame comparisons of ``tb_reset_mem_failover``.
The per-target table of that run has not been written here. The table below
is of the release run of 1.1.

The figures below come from the release run of 1.1: ``make release`` on a
fresh clone of commit a1c6c14 with an empty build folder, which runs every
target of ``make test`` and every release target (``runs/release_1_1.md``).
It gave 1787 passed, 4 listed misses and 5 failed.

============================================================ ======= ====== ====== ============================================
Targets                                                      Targets Passed Failed Listed misses
============================================================ ======= ====== ====== ============================================
``tb_*``, scenarios on short fields                          25      433    0
``tb_acceptance_*``, 6 scenarios at 720 lines                6       203    3      ``tb_acceptance_failover_relock_1200_channels_at_once``, ``..._line_load``, and the same of ``failover_drift``
``tb_late_lines``, ``tb_port_full_negative``                 2       26     1
``tb_full``                                                  1       35     0
``tb_netlist_smoke``                                         1       21     0
``tb_coverage``, ``tb_xcheck``                               2       8      0
``tb_selftest_*``                                            4       88     0
``unit_output``                                              1       232    0
``unit_field_store``                                         1       54     0
``unit_csi_port``                                            1       37     0
``port_balance``                                             1       85     0
``output-*``                                                 6       155    0
``control_*``                                                4       77     0
``csi2-*``                                                   5       45     0
``decode-*``, ``encoder``, ``system_model*``, ``ks_model_*`` 10      188    1
``pnr``, ``synth``                                           2       15     0
``netlist_prims``, ``prims``, ``fs_*``                       7       32     0
``model`` (Murphi)                                           1       14     0
the other 8 targets                                          8       39     0
============================================================ ======= ====== ====== ============================================

These notes apply to the release run.

* The three acceptance failures are the sent-interval negatives of the two
  relock runs and the drift run, which took too little out of these short
  runs. The correction of d0cf618 moved a frame so far that it could land
  ahead of the frame before it, where the unsigned interval wrapped. Since
  e1303de the negative takes one frame out, and a frame out of order fails
  ``*_sent_order`` instead. In the runs of e1303de all four failover scenarios
  reject the negative for its planted interval (``runs/acceptance.md``). The failure of ``tb_port_full_negative`` is
  its progress line in the result file, counted as unparsed while its check
  passed (fixed in d38d834). The decoder failure is
  ``decode-rtl-ooc-ks_decoder`` at 106.4 MHz against 108 MHz, a listed miss
  since.

In the release run of 1.0 (145c33d):

* ``tb_unplug`` was stopped by its 900 s time-out while place and route, the
  acceptance runs and coverage shared the machine. Run again in the same
  build folder it passed 19 of 19. The scenario time-out is now 1800 s.
* The crossing check of ``pnr`` refused the 18 nets between sclk and
  ``sclk_90``, which are synchronous clocks of one VCO. The corrected check
  passes on the same routed design (*Crossings*, *Routed figures of release
  1.0*).
* ``tb_late_lines_underruns`` and ``_irq`` fail, because the camera jumps of
  the scenario produced no underrun. Both are listed misses.
* ``tb_acceptance_unplug_vc1_longest_interval`` fails: the frame in which the
  camera returns holds the decoder's acquisition line and lasts 750.32 line
  periods. ``tb_acceptance_unplug_others_no_packet_lost_negative`` fails:
  a line taken out of a whole frame of vc0 was not rejected, so the power of
  the lost-packet check is not shown. Both are listed misses.

These figures come from the release run of 1.0. Every one of these checks
passed again in the release run of 1.1, whose figures are not copied here.

========================================= ===================================================
Check                                     Result
========================================= ===================================================
``tb_bringup_vc0_frames``                 5 frames, 80 lines matched (no longer a listed
                                          miss)
``tb_channel_off_vc0_numbers``            4 frame starts on channel 0, numbers follow, a frame
                                          within a frame period of each enable
``tb_port_counters_packets``              clock lane cut 3.27 us into a burst, port A sent 46
                                          since the last clear and abandoned 1, port B sent
                                          254
``tb_register_file_t_init``               108,247.2 ns from the stop to LP-01 against
                                          107,744.1 ns for ``T_INIT`` 8000
``tb_dphy_limits_trail_maximum``          HS trail up to 117.8 ns, clock trail up to 119.5 ns,
                                          limit 125.2 ns
``unit_output-relock-time``               live start 74 to 103 ticks after 15 replugs, limit
                                          230
``unit_output-relock-start-gap``          frame starts at most 46 ticks apart
``unit_output-glitch-rephase-bound``      121 ticks from the move to the live start, bound 154
``unit_output-overrun-sram-rules``        22 entries dropped with 22 overruns, 1 frame start
                                          carried, 1 frame end sent bare
``unit_output-underrun-gaps``             9 underruns for lines stopped inside a frame, none
                                          between frames
``unit_field_store-traffic-fifo-peak``    read FIFO at most 460 words, write FIFO at most 240
``unit_field_store-saturate-efficiency``  data on 95.94 % of 270,000 cycles, worst case
                                          94.9 %
``unit_field_store-saturate-refresh``     refreshes at most 2013 cycles apart, limit 2028
``unit_field_store-saturate-turnaround``  smallest spacing 160 for reads and for a write then
                                          a read in other banks, 165 for a read then a write,
                                          168 in one bank
``unit_field_store-mem-reset-excused``    the model through the reset counts ``address_map``,
                                          ``cke_low``, one refresh interval and one tRAS max,
                                          all four excused
``unit_csi_port-late-receiver``           clock entry seen 135 us after port B's enable by a
                                          receiver attached at 100 us
``unit_csi_port-failover-rate``           two frames a channel on port B of the five made
                                          after the switch, none on port A
``csi2-centre-a``, ``csi2-centre-b``      9871 and 11,240 data edges, clock edge 841 to 842
                                          ps later
``netlist_dp16kd``                        1,840,024 comparisons with the RTL, none differ
========================================= ===================================================

Open points
-----------

These questions are not settled by the documents. The testbench and the model
use the assumption given with each.

#. The latency from the end of the SDRAM initialization to ``store_ready``
   is not given. The model uses the end of the initialization at the pins,
   and a tick within 2 us of it fails ``timing_unambiguous``.
#. When a port is disabled in mid-frame, the frames on it lose their
   remaining packets at a point the model cannot know. Only the stop at the
   end of every scenario and the restart of port B in ``dphy_limits`` disable
   a port during traffic. In the run of ae0798a both ports of
   ``dphy_limits`` sent 246 packets, so that restart fell between frames.
#. The field store is ready on a tick when ``store_ready`` has been high on
   every cycle since the tick before, but the first tick after a reset has no
   tick before. The timer sets reason bit 1 in the first frame's
   ``flag_start`` and the model only bit 0. ``unit_output`` accepts either for
   the first frame after a reset.
#. The field store chapter's test "full write FIFO" holds ``rst_mem``, but a
   mem reset takes ``store_ready`` low, and words written then are ignored
   without a pulse. ``unit_field_store`` fills the FIFOs by writing faster
   than the bus instead.

#. Two frame start entries taken in one cycle on one port and one virtual
   channel are not ordered by the interface. ``unit_csi_port-vc-same-cycle``
   requires one of the two frames to be sent and accepts either. The
   scheduler sends the lower channel's.
#. The interface closes a virtual channel at its frame's end entry but does
   not say from which cycle a start entry on the same virtual channel sees it
   closed. The reference of ``unit_csi_port`` accepts either outcome for a
   start entry within two cycles of the close.
#. The interface reads the held timestamp word as 0 while dec is in reset,
   which ref can only see after its synchronizer. ``control_timestamp``
   allows the 0.2 us of *Clocks and resets*, *A reset of one domain alone*,
   and measured 94 and 122 ns on its two seeds.
#. The interface bounds the age of a ``TIMESTAMP`` read by "about 1 us".
   ``control_timestamp`` allows 81 dec cycles and measured 10 to 19.

The frame counters are now defined in the interface chapter (a frame counts
as sent when its frame end packet was sent whole), and
``tb_port_counters_frames`` checks them exactly against the receivers.

Known gaps
----------

* T_HS-PREPARE and T_CLK-PREPARE are checked alone only in the four-state
  run of the release, at the reset counts. The two-state top-level runs
  measure prepare plus zero.
* Contention on the SDRAM data bus is not seen by the wrapper, which
  resolves the bus in two states. The SDRAM model's read-to-write rule
  covers the case that the controller's timing creates.
* The testbench has no flow control on the lanes, so the only stalls are
  those of the I2C master and those of the field store's arbitration and
  refresh.
* At the D-PHY maxima with two channels on a port, the frame start waits
  are judged in one run at fixed camera phases (``tb_port_maxima_two``),
  and no interval there follows a relock cut, so W_r at the maxima is not
  exercised.
* The top-level register scenarios have no negative case of their own. The
  faults planted in ``control_registers`` and ``control_block`` cover the
  strap read, the port error interrupt, clears against the sweep and the
  counter logic.
* These unit checks have no negative case of their own and rely on the
  negative of the comparison they use: ``unit_output-rotation-flags``,
  ``unit_field_store-mem-reset-first-request``,
  ``unit_field_store-dec-reset-ready``,
  ``unit_field_store-dec-reset-old-reads``, ``unit_csi_port-port-status``,
  ``unit_csi_port-ready-while-starting`` and ``unit_csi_port-dphy-rewrites``.
* With ``ACTIVE_LINES`` = 8 a field is mostly blanking, so the 18.5 % data
  share under de-interlacer traffic is a load figure. The controller's
  efficiency is judged on the saturated window against the chapter's worst
  case of 94.9 %.
* The write FIFO fill from the pins counts every accepted word until its
  burst's WRITE, so it is an estimate, not a bound.
* Writes in different banks never came back to back in ``saturate`` (the
  smallest spacing seen was 551 cycles), so the 160-cycle row of the
  turnaround table for two writes is not shown.
* ``unit_field_store`` places the SDRAM behind the mid values of the assumed
  board and I/O figures, because the field store chapter gives no board
  delay, and the receivers of ``unit_csi_port`` attach 100 ns after time
  zero, so the pads are not checked before then.
* The negative case of ``tb_port_full_no_overrun`` needs its own
  testbench build, so it runs with the release only.
* The crossing check cannot tell a Gray pointer from a bus of independent
  bits, so the Gray coding rests on ``control_fifo`` and ``control_block``.
* The reference scheduler of ``unit_csi_port`` still decides the frames of a
  decimated channel by their odd numbers, the rule of release 1.0. It agrees
  with ``ks_port_balance`` on the frame starts of its failover scenario, so
  that scenario does not test the balanced rule. ``port_balance``,
  ``tb_port_full`` and the acceptance runs do. The VC reference takes the
  balance answer from the scheduler, so the rule that a frame dropped for an
  open virtual channel counts as sent for the balance is not checked in a
  unit bench.
* An open-VC drop is checked in two halves: ``unit_csi_port`` checks the
  ``status_vc_dropped`` and ``status_frame_dropped`` pulses, and
  ``control_registers`` checks ``VC_DROPS``, ``IRQ_VC_STATUS`` and ``irq``
  from pulses that its bench raises. The wiring between them is the top
  level's.
* The ``timestamp`` counter of ``kingsnake_top`` is in no unit bench.
  ``unit_output`` and ``control_timestamp`` drive their own counter in its
  place.
* The balance state across a reset (*Clocks and resets*, *A reset of one
  domain alone*) is judged at the top level only through the sent frames of
  ``tb_reset_<domain>_failover`` and the acceptance reset runs, not state by
  state.
* The dec reset scenarios of the line SRAM never chain two resets so that the
  second cuts the first frame's own embedded-data packet, and channel 1's
  start entry waiting behind channel 0's is cut only as it happens to fall.
* The ``reset_cut`` scenarios sweep the first lines of a frame with
  ``ACTIVE_LINES`` = 8 at one phase of the two clocks, and the port side
  takes one word a cycle. A reset inside a later line, at another clock
  phase or against a stalled port side is not swept.
* The I2C transfer scenarios run with both ports disabled, so no repeated
  start or cut byte meets camera traffic.
