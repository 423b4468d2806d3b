CSI-2 output
------------

Each port drives a clock lane and four data lanes at 594 Mb/s (UI 1.684 ns).
Port A leaves on ``csi_a_hs``, ``csi_a_lp_p`` and ``csi_a_lp_n``, port B on
the ``csi_b`` pins, and bit 4 of each is the clock lane. Every packet is sent
in an HS burst of its own, and the clock lane stays in HS while the port
runs. The D-PHY counts named here are the settings of *CSI-2 ports*, *D-PHY
counts*, with their reset values given there.

Packets
~~~~~~~

The virtual channel of a channel comes from ``VC_MAP``, or from
``VC_MAP_FAILOVER`` while a port is reported down. At their reset value 0xE4
channel c is virtual channel c. A frame keeps the virtual channel it was given
at its start for all of its packets. Each frame of a channel appears as this
sequence on one port, with no other packet of the same virtual channel in
between.

========================= ========= =========================================
Packet                    Data type Data field or payload
========================= ========= =========================================
frame start               0x00      frame number
generic short packet      0x08      reason bits, only if the frame is flagged
                                    at its start
embedded data             0x12      20 bytes of *Embedded data*, only if the
                                    channel's bit of ``EMBEDDED_ENABLE`` was
                                    set at the frame start
720 lines                 0x1E      2560 bytes, Cb Y Cr Y from pixel 0
generic short packet      0x08      reason bits, only if the frame is flagged
                                    at its end
frame end                 0x01      frame number
========================= ========= =========================================

A frame cut short at a relock has fewer lines, as *Frame timing* states. A
frame whose virtual channel another channel's frame still holds open on the
same port is not sent at all (*CSI-2 ports*, *Open virtual channels*), so the
receiver never sees two frames open on one virtual channel of a port.
Packets of different virtual channels interleave. A port serves the channels
round robin, one line SRAM entry at a time, and an entry is the frame start
with its generic packet, embedded data and first line, a further line, or the
last line with its generic packet and frame end. A receiver that checks the
data type must accept 0x12 besides the types of *Specification*, *CSI-2
output*.

Bytes and lanes
~~~~~~~~~~~~~~~

Byte i of a packet is sent on data lane i mod 4, each byte least significant
bit first. The header bytes are the data identifier (virtual channel in bits
7:6, data type in bits 5:0), the word count or data field low byte, its high
byte, and the ECC. The ECC and the payload CRC are those of the CSI-2
specification, the CRC low byte first. A line packet is 2566 bytes, so lanes
0 and 1 carry 642 bytes and lanes 2 and 3 carry 641. An embedded-data packet
is 26 bytes and splits in the same way, 7 bytes on lanes 0 and 1 and 6 on
lanes 2 and 3.

Bursts
~~~~~~

Every data lane goes through the same states in a burst, and all four return
to LP-11 together.

=============== ================================ ===========================
State           Level                            Length in byte cycles of
                                                 13.468 ns
=============== ================================ ===========================
stop            LP-11                            at least ``t_hs_exit``
HS request      LP-01                            ``t_lpx``
bridge          LP-00                            ``t_hs_prepare``
HS zero         HS-0                             ``t_hs_zero``
sync            00011101 in time order           1
packet          bytes of the packet              1 for a short packet, 6
                                                 for embedded data, 642 for
                                                 a line
trail           inverse of the lane's last bit   ``t_hs_trail``, one more on
                                                 lanes 2 and 3 after a long
                                                 packet
stop            LP-11                            ``t_hs_exit`` before the next
                                                 HS request
=============== ================================ ===========================

The HS driver of a lane is released outside the HS states, and the LP drivers
are released inside them. The lengths at the pins can differ from the counts
by up to 3.4 ns (one eclk cycle) at the edges of the HS states.

Clock lane
~~~~~~~~~~

After reset the port enable is clear and all ten LP lines of the port show
LP-11 with the HS drivers released. When you set the port enable, the port
keeps LP-11 for ``t_init``, then the clock lane shows LP-01 for ``t_lpx``,
LP-00 for ``t_clk_prepare`` and HS-0 for ``t_clk_zero``, and starts toggling
at 297 MHz. The first data burst begins its HS request ``t_clk_pre`` later.
Clock edges fall half a UI after the data edges.

When you clear the port enable during a burst, that burst finishes. The clock
then toggles for ``t_clk_post`` from the first byte cycle in which the data
lanes are idle, which is ``t_hs_exit`` after the last trail at the earliest,
shows HS-0 for ``t_clk_trail`` and returns to LP-11, which it holds for at
least ``t_hs_exit``. A new enable then starts again with ``t_init``.

When you clear the port enable during ``t_init``, the lanes stay in LP-11 and
the port is disabled at once. When you clear it after the clock lane has left
LP-11, the clock entry runs to its end, no data burst follows, and the clock
lane leaves through ``t_clk_post``, ``t_clk_trail`` and LP-11 as above.

Settings and failover
~~~~~~~~~~~~~~~~~~~~~

A D-PHY count takes effect only while the port is idle, with every data lane
in LP-11. A count written while a burst is in progress takes effect from the
next burst, and every burst uses one consistent set of counts.

The channel enable and the embedded-data enable are applied by the frame
timer at its frame start. A frame that the timer started is sent even if you
clear the enable before its packets leave, and it keeps or lacks its
embedded-data packet as decided at its start. The port map, the port-down bits and the decimation are
applied when the port scheduler takes the frame start entry, between 1 and 3
line periods after the timer's frame start. A write that lands inside that
window can take effect at this frame or at the next one.

When exactly one port is reported down, every enabled channel sends on the
other port. A channel whose port carries more than two enabled channels is
decimated. It sends about every other frame and never skips two in a row,
and the port chooses the frames from their start stamps so that the
decimated channels take turns (see *CSI-2 ports*, *Balanced failover*).
A frame that is not sent leaves no packet on either port.

While a port's link is not running, every frame of its channels is dropped.
That is the case from a port enable until the clock lane is in HS, and from an
sclk or byte reset until the port has run ``t_init`` and the clock entry
again. A frame that was interrupted this way gets none of its remaining
packets, including its frame end, and the next frame start on that port
begins a whole frame. When you disable a port, the frames that were being sent
on it lose their remaining packets in the same way.

Resets
~~~~~~

A reset of sclk, or of byte, stops the port at once. The burst in progress
ends without its trail, all lanes show LP-11 within a few sclk cycles, and the
clock lane stops without ``t_clk_post`` or ``t_clk_trail``. The packet that was
being sent is lost. When both domains are out of reset and the configuration
is present, the port runs ``t_init`` and the clock entry again as after an
enable.

After either reset the interrupted frame gets no further packet, so the
receiver sees it without its frame end. The line SRAMs keep draining at the
camera rate while the link is down, and the first frame that starts after the
clock lane is back in HS is sent whole.

Order where requests meet
~~~~~~~~~~~~~~~~~~~~~~~~~

============================================= ===============================
Case                                          Outcome
============================================= ===============================
entries of several channels ready on one port round robin, starting after the
                                              channel served last
a count written during a burst                used from the next burst
port enable cleared during a burst            the burst completes, then the
                                              clock lane exits
port enable cleared during ``t_init``         lanes stay in LP-11, the port
                                              is disabled at once
port enable cleared during the clock entry    the entry completes, then the
                                              clock lane exits without a
                                              burst
port down and port map changed in one frame   both apply at the channel's
                                              next frame start entry
channel enable cleared after a frame start    that frame is sent whole
============================================= ===============================
