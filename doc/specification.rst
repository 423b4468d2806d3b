Specification
=============

The bridge takes four cameras in the coax format (see *Coax format*), each
digitized by a 10-bit ADC at 81 MHz, and sends each camera as one CSI-2
virtual channel of 1280 x 720 YUV422 at 30 frames/s over two four-lane ports.
Each channel has its own decode chain and frame timer in the dec domain, keeps
its last four fields in the shared SDR SDRAM field store, and hands finished
output lines to a line SRAM that the byte domain drains at the camera's own
line rate. The SoC controls everything through the register file on I2C (see
*Interface*).

This chapter gives the units, the formats between them, the clock and reset
plan and the timing of a frame through the bridge. The decode chain, the field
store, the output path and the CSI-2 ports each have a chapter of their own.

Units
-----

Every unit marked x4 has one copy per channel, and x2 one per port.

============================== ====== ========== ===============================
Unit                           Copies Clock      Module
============================== ====== ========== ===============================
ADC capture                    x4     dec        ``ks_adc_capture``
Clamp, gain and sync           x4     dec        ``ks_cgs``
Line lock                      x4     dec        ``ks_line_lock``
Comb and chroma demodulator    x4     dec        ``ks_chroma``
Line-locked resampler          x4     dec        ``ks_resampler``
Channel frame timer            x4     dec        ``ks_frame_timer``
De-interlacer and test pattern x4     dec        ``ks_deinterlacer``
Field-store arbiter and SDRAM  x1     mem        ``ks_field_store``, ``ks_sdram_ctrl``
Line SRAM and pacing           x4     dec, byte  ``ks_line_sram``
Port scheduler                 x1     byte       ``ks_port_sched``
CSI-2 port                     x2     byte, sclk ``ks_csi_port``
I2C slave and register file    x1     ref        ``ks_i2c_slave``, ``ks_regfile``
Configuration crossings        x1     all        ``ks_cfg_sync``, ``ks_stat_sync``
Top level                      x1     all        ``kingsnake_top``
============================== ====== ========== ===============================

Clocks
------

One 27 MHz crystal oscillator drives three PLLs. PLL_SYS runs its VCO at
405 MHz and gives dec and mem. PLL_CSI_L and PLL_CSI_R run at 594 MHz and give
each port's edge clock, and PLL_CSI_L also gives byte.

======= ========= ================================== =====================================
Clock   MHz       Source                             Logic
======= ========= ================================== =====================================
ref     27        crystal oscillator, PLL input pin  I2C, registers, reset sequencing
dec     81        PLL_SYS CLKOP (405 / 5)            ADC capture, decode chain, frame timer,
                                                     de-interlacer, line SRAM write side
adc     81        PLL_SYS CLKOS2, phase from the     forwarded to the ADCs
                  ADC timing budget
mem     135       PLL_SYS CLKOS (405 / 3)            field store, SDRAM controller,
                                                     forwarded SDRAM clocks
byte    74.25     PLL_CSI_L CLKOS (594 / 8)          line SRAM read side, pacing, port
                                                     scheduler, packetizers
eclk_a  297       PLL_CSI_L CLKOP through ECLKSYNCB  port A ODDRX2F
eclk_b  297       PLL_CSI_R CLKOP through ECLKSYNCB  port B ODDRX2F
sclk_a  148.5     CLKDIVF of eclk_a                  port A gearbox read side, LP outputs
sclk_b  148.5     CLKDIVF of eclk_b                  port B gearbox read side, LP outputs
======= ========= ================================== =====================================

A camera line is 44.444 us, which is exactly 3600 dec cycles and 3300 byte
cycles at the nominal camera rate. The camera's crystal is independent of
ours, so the decode chain measures the line and every later unit counts camera
lines, not cycles.

Formats between units
---------------------

Decode chain output
~~~~~~~~~~~~~~~~~~~

The resampler gives the frame timer and the de-interlacer one line event per
camera line and the line's 1280 pixels after it.

=============== ===== ===========================================================
Signal          Width Meaning
=============== ===== ===========================================================
``line_tick``   1     one cycle, once per camera line, ahead of that line's pixels
``line_kind``   2     with ``line_tick``: 0 normal, 1 broad with the top-field
                      marker, 2 broad with the bottom-field marker, 3 no sync found
``line_locked`` 1     with ``line_tick``: line lock holds
``pix_valid``   1     one pixel
``pix_y``       8     luma, 16 to 235
``pix_c``       8     Cb on even pixels, Cr on odd pixels, 16 to 240
=============== ===== ===========================================================

Exactly 1280 pixels follow every ``line_tick`` before the next one, for every
line kind, and pixel 0 is the first after the tick. Ticks keep coming at the
line lock's flywheel period when no sync is found, so the frame timer always
has a line clock. The one exception is the flywheel tick that a long
acquisition line keeps (see *Decode chain*, *Flywheel tick*). It has kind 3,
comes while the timer has no signal and no pixel follows it.

Pixel words
~~~~~~~~~~~

A field-store word is 64 bits and holds four pixels in CSI-2 byte order, byte 0
in bits 7:0: Cb0, Y0, Cr0, Y1, Cb2, Y2, Cr2, Y3. A line is 320 words, and
half line h holds words 160h to 160h + 159. A line SRAM word is 32 bits and
holds one pixel pair, Cb, Y, Cr, Y, so a line is 640 words.

Field store addresses
~~~~~~~~~~~~~~~~~~~~~

Each channel c owns four field buffers. Field T(m) goes to buffer 2(m mod 2)
and B(m) to buffer 2(m mod 2) + 1, so T(m+1) overwrites T(m-1) and B(m+1)
overwrites B(m-1). A half line gets a row of its own, which wastes 96 of 256
columns but keeps every burst inside one row.

=========== =====================================================
SDRAM field Value for half line h of line k, buffer b, channel c
=========== =====================================================
bank        (k + b) mod 4
row         ((4c + b) * 90 + floor(k / 4)) * 2 + h
column      word index within the half line, 0 to 159
=========== =====================================================

The highest row is 2879 of 4096, and the field store uses 23.6 MB of the
32 MB.

Line SRAM tags
~~~~~~~~~~~~~~

Each line SRAM entry is one output line or a bare frame end, with a tag that
the byte side turns into packets.

================ ===== ========================================================
Tag field        Width Meaning
================ ===== ========================================================
``stamp``        11    common dec line-period count at the frame start tick,
                       in an entry with ``frame_start``, 0 in any other
``has_embedded`` 1     the frame start entry carries the five snapshot words
                       of its embedded-data packet ahead of its line
``has_line``     1     the entry holds 640 words; 0 for a bare frame end
``frame_start``  1     send a frame start before this line
``frame_end``    1     send a frame end after this entry
``flag_start``   1     send a generic short packet after the frame start
``flag_end``     1     send a generic short packet before the frame end
``reason``       5     data field of the generic short packet
``frame_number`` 16    frame number of the frame start and frame end
================ ===== ========================================================

Reason bits are 0 no signal, 1 field store not ready, 2 reset, 3 line SRAM
overrun or underrun, 4 frame cut short at relock.

Frame timing
------------

All frame timing of a channel comes from its frame timer in the dec domain,
counting ``line_tick`` events. Output line j of frame m (j = 0 to 719) is
produced at tick D + j after the tick of the first active line of B(m), with
D = 6. A frame is frame start, 720 line packets and frame end, in 750 line
periods.

============== =============================================================
Timer state    Behaviour
============== =============================================================
No signal      line lock lost or not reporting lock; frames of 750 ticks,
               every line black (Y 16, Cb and Cr 128), frames flagged at the
               start. The lines run on the timer's own flywheel of 3600
               dec cycles, whatever line lock tracks
Acquiring      line lock holds but the vertical phase or the field store is
               not ready; flagged frames continue on the flywheel
Locked         frames follow the camera; output line j at B(m) + D + j
============== =============================================================

A flagged frame in progress is cut only at the camera's first usable
B(m) + D, where the timer issues the cut frame's end and the live frame's
start on the same tick, so no two frame starts are more than 750 line periods
apart. Because flagged frames run on the timer's own flywheel, the cut can
fall anywhere in the flagged frame, and the cut frame keeps at least its
line 0. When the camera is lost mid-frame, the timer keeps the frame's timing
on the flywheel, replaces the remaining lines with black lines and sets
``flag_end``. Field parity is flywheeled: the timer predicts alternation and
accepts a new parity phase only after the new phase has been seen on three
fields in a row, closing the frame in progress first. A field whose marker
disagrees with the prediction, or that starts on the flywheel without a VS
end, is taken at its predicted parity and still counts as a good field while
the phase is confirmed and fewer than three misses have been seen in a row,
so a single glitch in a vertical interval costs no frame. The vertical phase
is held the same way: a VS end at an unexpected position is a stray that moves
nothing, the third stray in a row at one position re-syncs the field, and the
third field in a row without a VS end drops the confirmation. A burst of noise
that forms three broad lines therefore costs no frame, and a real change of
vertical phase still relocks within ten fields (*Output path*, *Vertical
sync*). Only an accepted re-phase flags a frame.

Frame numbers count the frames that a channel's frame timer starts while the
channel is enabled, from 1 after a dec reset, and wrap from 65535 to 1. A
frame slot that passes while the channel is disabled takes no number.

Output pacing
-------------

A line SRAM holds six output lines. On the byte side a pacing NCO releases one
entry every 3300 byte cycles, trimmed by at most 200 ppm from the fill level,
towards a target fill of two lines. At a frame start the first line is held
until the SRAM holds the target fill, the NCO restarts its phase there, and the
trim is frozen from the last line of a frame until that point. The port
scheduler sends what the NCO releases.

CSI-2 output
------------

Virtual channel equals camera number. A receiver sees only these data types.

========= ===================================== ==========================
Data type Packet                                Data field or payload
========= ===================================== ==========================
0x00      frame start                           frame number
0x01      frame end                             frame number
0x08      generic short packet 1, flagged frame reason bits
0x1E      YUV422 8-bit line                     2560 bytes
========= ===================================== ==========================

Each port is enabled by its own register bit, off at reset, which holds all
five lanes in LP-11. Setting it runs the initialization time and the clock
lane's HS entry, after which the clock lane stays in HS. Clearing it lets the
packet in progress finish and returns the port to LP-11.

When exactly one port is reported down, every enabled channel moves to the
other port and sends every other frame. More generally a channel sends every
other frame whenever its port carries more than two enabled channels. The
port scheduler chooses the frames of a decimated channel from the stamps of
their frame starts, so that the decimated channels take turns and none skips
two frames in a row (see *CSI-2 ports*, *Balanced failover*).

The channel enable is applied by the frame timer at its frame start, and a
frame that the timer started is never dropped because the enable changed
later. The port map, the port-down bits and the decimation are applied by the
port scheduler when it takes the frame start entry, between 1 and 3 line
periods after the timer's frame start tick. A write that lands inside that
window can take effect at this frame or the next, and the order is free. Port
settings such as the D-PHY counts take effect only while the port is idle,
with every data lane in LP-11. The clock lane stays in HS while the port runs.
The register file holds every D-PHY count inside the limits of *CSI-2 ports*,
*D-PHY count limits*, and clamps a value written outside them.

While a port's link is not running (after an enable, until the clock lane has
entered HS, and during and after an sclk reset until then), the scheduler
drops the entries of the channels assigned to that port as for a disabled
port. A frame interrupted this way is not completed on the lanes, and the
next frame start on that port is a whole frame.

Clock domain resets
-------------------

Each domain has its own reset, asserted asynchronously and released in its own
clock after its PLL locks, and a soft reset bit in the register file. A
crossing resets as a unit: a reset on either side holds both sides' pointers
in reset through a synchronized handshake, and neither side accepts a transfer
until both report release. After a reset on either side of a configuration
crossing, the complete current register contents are transferred again, and a
domain leaving reset starts no traffic until it has received them.

The ref domain has no reset of its own apart from the board reset, which
resets every domain, so a reset of ref alone does not occur. A mem reset
discards the field store's contents. It drops CKE at once, which suspends the
SDRAM with a row open and can leave a full-page burst running on past its half
line, and the row then stays open past tRAS max with no refresh until the
controller has initialized the SDRAM again. The testbench excuses exactly
these four rules (CKE low with a bank open, a burst past the half line, tRAS
max and the refresh interval) inside a mem reset window, from the reset's
assertion to the end of the controller's initialization.

Device totals
-------------

The block RAMs and multipliers follow from the units. Each channel uses
25 EBR (decode chain 10, line SRAM 8, de-interlacer 7) and 23 multipliers
(decode chain 19, blend 4), and the field store's FIFOs take 16 EBR.

================ ======= ======= ======
Resource         Used    Device  Share
================ ======= ======= ======
LUT4             51,863  83,640  62 %
Flip-flops       45,780  83,640  55 %
EBR (18 kbit)    116     208     56 %
MULT18X18D       92      156     59 %
PLL              3       4
I/O balls        176     205
================ ======= ======= ======

The LUT and flip-flop counts are those of ``make synth`` after packing, on the
tree of commit debf3ce.

Unit ports
----------

These ports join units that different chapters describe. Every port not named
here belongs to one unit's own chapter. Signals are active high, and a module
takes one synchronous reset per clock (``rst_dec``, ``rst_byte`` and so on)
from the reset bridges.

Decoder (``ks_decoder``, dec)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``ks_decoder`` holds one channel's ADC capture register, clamp, gain and sync,
line lock, comb and chroma demodulator and resampler.

===================== === ===== ===========================================
Port                  Dir Width Meaning
===================== === ===== ===========================================
``adc_code``          in  10    ADC sample, captured in the I/O register
``line_tick``         out 1     see *Decode chain output*
``line_kind``         out 2
``line_locked``       out 1
``pix_valid``         out 1
``pix_y``             out 8
``pix_c``             out 8
``status_line_lock``  out 1     line lock holds
``status_carrier``    out 1     carrier loop holds
``status_signal``     out 1     sync seen within the last 8 lines
===================== === ===== ===========================================

Field store, channel side (``ks_field_store``, dec)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The field store has one set of these ports per channel, all in dec.

===================== === ===== ===========================================
Port                  Dir Width Meaning
===================== === ===== ===========================================
``wr_start``          in  1     begins a line write, with buffer and line
``wr_buffer``         in  2
``wr_line``           in  9
``wr_valid``          in  1     one word of the line, 320 after ``wr_start``
``wr_data``           in  64
``rd_req_valid``      in  1     read request, a half line of 160 words
``rd_req_ready``      out 1
``rd_req_buffer``     in  2
``rd_req_line``       in  9
``rd_req_half``       in  1
``rd_valid``          out 1     read word, in request order
``rd_data``           out 64
``rd_ready``          in  1
``store_ready``       out 1     crossing released and SDRAM initialized
``store_error``       out 1     one-cycle pulse: a write word was lost
===================== === ===== ===========================================

The camera cannot be stalled, so the write side has no ready. A word that
finds the write FIFO full is dropped and ``store_error`` pulses.

Line SRAM, port side (``ks_line_sram``, byte)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

===================== === ===== ===========================================
Port                  Dir Width Meaning
===================== === ===== ===========================================
``entry_valid``       out 1     the pacing NCO has released the head entry
``entry_tag``         out 38    tag fields, in the order of the tag table,
                                ``stamp`` in the top bits
``word_valid``        out 1     next 32-bit word of the head entry, the
                                five snapshot words first
``word_data``         out 32
``word_ready``        in  1     takes the word
``entry_done``        in  1     one cycle: the head entry is finished, sent
                                or dropped; unread words are skipped
``crossing_ready``    out 1     both sides of the crossing run; low from a
                                reset on either side until the handshake
                                completes
===================== === ===== ===========================================

The packetizer takes one word per byte cycle through a whole line, so
``word_valid`` must stay high through a line once the entry is released.

Configuration and status
~~~~~~~~~~~~~~~~~~~~~~~~

``ks_cfg_sync`` delivers these settings in each domain that uses them. Fields
marked per channel or per port are vectors indexed by channel or port (port A
is 0). The register file changes its settings only at the stop of an I2C
transfer, all in one cycle, and the crossing copies the complete contents
continuously, so a domain always holds a set that existed in the register
file. ``cfg_valid`` is low from a reset on either side of the crossing until
the first complete set after it has arrived.

========================= ===== ===== ======================================
Setting                   Width Clock Meaning
========================= ===== ===== ======================================
``cfg_valid``             1     each  complete contents received after a reset
                                      on either side
``cfg_ch_enable``         4     dec,  per channel
                                byte
``cfg_pattern_enable``    4     dec   per channel, test pattern replaces the
                                      de-interlacer output
``cfg_pattern_kind``      2x4   dec   per channel
``cfg_embedded_enable``   4     dec   per channel, frames carry the
                                      embedded-data packet
``cfg_port_enable``       2     byte  per port
``cfg_port_map``          4     byte  per channel, 0 port A, 1 port B
``cfg_port_down``         2     byte  per port, reported down by the SoC
``cfg_t_init``            16    byte  D-PHY counts in byte cycles
``cfg_t_lpx``             8     byte
``cfg_t_hs_prepare``      8     byte
``cfg_t_hs_zero``         8     byte
``cfg_t_hs_trail``        8     byte
``cfg_t_hs_exit``         8     byte
``cfg_t_clk_prepare``     8     byte
``cfg_t_clk_zero``        8     byte
``cfg_t_clk_pre``         8     byte
``cfg_t_clk_post``        8     byte
``cfg_t_clk_trail``       8     byte
========================= ===== ===== ======================================
