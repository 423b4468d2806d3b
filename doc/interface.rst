=========
Interface
=========

The SoC sees the bridge through three interfaces: the board pins, an I2C
register bus on the 27 MHz reference clock, and two CSI-2 ports. The register
file lives in the reference domain, so you can read the PLL lock and reset
status before any PLL has locked. The bytes of one write transfer take effect
together at its stop, and the settings are copied as one complete set into
the domains that use them. Every status bit and counter is carried back into
the reference domain. This chapter gives what you see at
the pins and in the registers. The units behind them are described in their
own chapters.

Top-level ports
---------------

Signals
~~~~~~~

================= ====== ===== ===============================================
Port              Dir    Width Meaning
================= ====== ===== ===============================================
``clk_ref_27``    in     1     27 MHz reference from the crystal oscillator
``rst_n``         in     1     board reset, active low, asynchronous
``adc_clk``       out    4     81 MHz sample clock of ADC c on bit c
``adc0_d`` to     in     10    ADC samples of cameras 0 to 3
``adc3_d``
``sdram_clk``     out    2     135 MHz clock of each SDRAM
``sdram_cke``     out    1     SDRAM clock enable
``sdram_cs_n``    out    1     SDRAM command, active low
``sdram_ras_n``   out    1
``sdram_cas_n``   out    1
``sdram_we_n``    out    1
``sdram_ba``      out    2     bank address
``sdram_a``       out    12    row and column address
``sdram_dqm``     out    2     byte masks, one per SDRAM
``sdram_dq``      inout  64    data of both SDRAMs
``csi_a_hs``      out    5     port A HS pairs, data lanes 0 to 3 on bits 3:0,
                               clock lane on bit 4
``csi_a_lp_p``    out    5     port A LP lines, same lane order
``csi_a_lp_n``    out    5
``csi_b_hs``      out    5     port B, as port A
``csi_b_lp_p``    out    5
``csi_b_lp_n``    out    5
``i2c_scl``       in     1     I2C clock, never driven
``i2c_sda``       inout  1     I2C data, open drain
``irq_n``         out    1     interrupt, open drain, active low
================= ====== ===== ===============================================

Pins and I/O standards
~~~~~~~~~~~~~~~~~~~~~~

.. include:: pins_table.rst

I2C bus
-------

The bridge is an I2C slave at 7-bit device address 0x3C. The two low bits of
the address come from the ``ADDRESS_STRAP`` parameter of ``ks_control``, so a
build can answer at 0x3C to 0x3F, and register 0x0004 reports the strap. The
slave supports standard mode and fast mode up to 400 kHz. It never stretches
SCL, so you can use any master that meets the I2C timing.

Both lines are sampled at 27 MHz through a two-flop synchronizer and a filter
that passes a level only after it has been stable for 3 cycles, so spikes up
to 74 ns are ignored. SDA is delayed one cycle more than SCL inside the slave,
so a master with zero data hold time is never taken for a start or stop. The
slave changes SDA at most 0.37 us after SCL falls, which meets the 0.9 us data
valid time of fast mode.

Transfers
~~~~~~~~~

Register addresses are 16 bits, sent high byte first, and every register is
8 bits. A write transfer sends the device address with R/W = 0, the two
address bytes and then any number of data bytes. A read sets the address in
the same way, then sends a repeated start and the device address with
R/W = 1, and the slave returns bytes until you answer one with a NACK. The
address increments after every data byte in both directions and wraps from
0xFFFF to 0x0000. The address stays set after a stop, so a read without the
address phase continues where the last transfer ended. The last register is
at 0x0439 (``ADC_SEEN_SPLIT`` of channel 3), and a read that runs on past it
returns 0x00 up to 0xFFFF and then continues at 0x0000.

The slave acknowledges its own device address, both address bytes and every
written byte. It does not acknowledge another device address, never drives
SDA during that device's transfer and stays idle until the next start. Writes
to an address that holds no register are acknowledged and ignored, and reads
of such an address return 0x00.

When writes take effect
~~~~~~~~~~~~~~~~~~~~~~~

The register file holds every byte you write in a pending copy. All bytes
written in one transfer take effect together in the reference cycle in which
the slave detects the stop (P) that ends the transfer, at most 8 reference
cycles (0.3 us) after SDA rises. This applies to every kind of write:
settings, ``SOFT_RESET``, ``IRQ_ENABLE``, the write-one-to-clear bits of
``IRQ_STATUS`` and ``PORT_ERRORS``, and counter clears. A later byte to the
same setting within the transfer replaces the earlier one, while clears of the
same register add up.

The settings leave the register file as one set (see *Configuration and
status*), so no unit ever works with part of a transfer. The dec and byte
domains receive the set separately, each within 0.3 us of the stop, so for
up to 0.3 us one domain can use the new set while the other still uses the
old one.

A read always returns the value in use. Between a written byte and the stop
that ends its transfer, a read of that register returns the value from before
the transfer, and a counter that you cleared still counts. After the stop, a
D-PHY count reads back as the value in use after the limits of *CSI-2 ports*,
*D-PHY count limits* have been applied.

A repeated start (Sr) does not end the transfer. Bytes written before and
after it, and to any address, take effect together at the final stop, and a
read after the repeated start returns the values from before the transfer. To
read back what you wrote, end the write transfer with a stop first. A
repeated start to another device address does not end the transfer either,
so the bytes written to the bridge before it take effect at the stop.

A write transfer that is never stopped takes effect at the next stop on the
bus. Only the board reset resets the reference domain, and it discards the
pending copy together with every register. A reset of dec, mem, byte or sclk
during a transfer does not affect it.

Stops and starts inside a byte
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A byte is complete when SCL falls after its eighth bit, at the start of its
acknowledge slot. A stop or start before that cuts the byte short, even one
that takes the place of the eighth bit. The slave then releases SDA. After a
stop it waits for the next start, and after a start it takes the next byte as
a device byte, so the transfer goes on as after a repeated start.

================= ============================================================
Byte cut short    Outcome
================= ============================================================
written data byte discarded, and the address does not move. The complete
                  bytes before it take effect at the stop.
address byte      that byte of the address keeps its old value
read data byte    the address does not move, so the next read returns the
                  same register again
================= ============================================================

The slave holds SDA low for every 0 bit of a read byte, so you can cut a read
byte only at a 1 bit.

Example
~~~~~~~

To enable both ports (register 0x0023, value 0x03) and then read the
relock counter of channel 1 (0x0124 to 0x0127), the bytes on the bus are:

========= =========================================== ====================
Direction Bytes                                       Meaning
========= =========================================== ====================
write     S 0x78 A 0x00 A 0x23 A 0x03 A P             device 0x3C write,
                                                      address 0x0023, data
read      S 0x78 A 0x01 A 0x24 A                      set address 0x0124
          Sr 0x79 A d0 A d1 A d2 A d3 N P             device 0x3C read,
                                                      four bytes, NACK
========= =========================================== ====================

S is a start, Sr a repeated start, P a stop, A an acknowledge and N a missing
acknowledge. The counter is ``d0 << 24 | d1 << 16 | d2 << 8 | d3``.

Register map
------------

Every multi-byte value is stored with its most significant byte at the lowest
address. Bits not listed read as 0 and ignore writes. The access column uses
R for read only, RW for read and write, W1C for write one to clear and WC for
cleared by any write.

Summary
~~~~~~~

=============== ============================== ================================
Address         Registers                      Domain of the contents
=============== ============================== ================================
0x0000-0x0008   identification and             fixed
                ``SOURCE_ID``
0x0010-0x0013   PLL lock, reset and memory     ref, mem
                status, soft resets
0x0020-0x0028   channel and port settings      copied to dec and byte
0x0030-0x003B   D-PHY counts                   copied to byte
0x0040-0x0043   interrupt status and enable    ref
0x0044-0x0047   live timestamp                 dec
0x0050-0x005F   SDRAM test: start and result   mem
0x0100-0x017F   channel c at 0x0100 + 0x20 c:  dec and byte
                status and seven counters
0x0200-0x021F   port p at 0x0200 + 0x10 p:     byte
                status and packet counter
0x0300-0x030F   channel c at 0x0300 + 4 c:     byte
                open-VC drop counter
0x0400-0x043F   channel c at 0x0400 + 0x10 c:  dec
                ADC input check
=============== ============================== ================================

Identification and status
~~~~~~~~~~~~~~~~~~~~~~~~~

======= ================ ====== ======= ======================================
Address Name             Access Reset   Bits
======= ================ ====== ======= ======================================
0x0000  ``ID_HIGH``      R      0x4B    ASCII K
0x0001  ``ID_LOW``       R      0x53    ASCII S
0x0002  ``VERSION``      R      0x01    major version, 1
0x0003  ``REVISION``     R      0x05    minor version, 5
0x0004  ``STRAP``        R      strap   1:0 low bits of the device address
0x0005  ``SOURCE_ID``    R      build   bits 31:24 of the build's source
                                        identity
0x0006                                  bits 23:16
0x0007                                  bits 15:8
0x0008                                  bits 7:0
0x0010  ``PLL_LOCK``     R      -       0 PLL_SYS, 1 PLL_CSI_L, 2 PLL_CSI_R
                                        locked
0x0011  ``RESET_STATE``  R      -       0 dec, 1 mem, 2 byte, 3 sclk_a,
                                        4 sclk_b in reset
0x0012  ``SOFT_RESET``   RW     0x00    0 dec, 1 mem, 2 byte, 3 sclk_a,
                                        4 sclk_b held in reset
0x0013  ``STORE_STATE``  R      0x00    0 SDRAM initialized
======= ================ ====== ======= ======================================

``VERSION`` and ``REVISION`` read 1.5, the register map of this chapter.

``SOURCE_ID`` is a constant of the image: the first 32 bits (the first four
bytes, most significant first) of a SHA-256 hash that the build flow computes
over the content of the RTL files, the constraint files and the flow's
settings, in a fixed order, leaving out the place-and-route seed. It is given
to synthesis as a parameter of the top level and is not itself in any hashed
file, so two builds of one source read the same value, a change of one byte
of those inputs gives another, and the four seeds of a release, routed from
one netlist, read one value. The release report prints it beside each seed
and the bitstream checksum. A simulation built without the flow reads 0.
*Build identity* in *Verification* names the files and settings hashed.

A soft reset bit holds its domain in reset for as long as it is 1, so you
release the domain by writing 0. ``RESET_STATE`` shows each domain's own
reset, which is also asserted while its PLL is unlocked.

Settings
~~~~~~~~

======= ==================== ====== ======= ==================================
Address Name                 Access Reset   Bits
======= ==================== ====== ======= ==================================
0x0020  ``CH_ENABLE``        RW     0x0F    c: channel c enabled
0x0021  ``PATTERN_ENABLE``   RW     0x00    c: channel c sends the test
                                            pattern instead of its camera
0x0022  ``PATTERN_KIND``     RW     0x00    2c+1:2c: pattern of channel c
                                            (0 colour bars, 1 luma ramp,
                                            2 checkerboard, 3 flat grey)
0x0023  ``PORT_ENABLE``      RW     0x00    0 port A, 1 port B enabled
0x0024  ``PORT_MAP``         RW     0x0C    c: port of channel c (0 A, 1 B)
0x0025  ``PORT_DOWN``        RW     0x00    0 port A, 1 port B reported down
0x0026  ``EMBEDDED_ENABLE``  RW     0x0F    c: frames of channel c carry the
                                            embedded-data packet
0x0027  ``VC_MAP``           RW     0xE4    2c+1:2c: virtual channel of
                                            channel c in the normal map
0x0028  ``VC_MAP_FAILOVER``  RW     0xE4    2c+1:2c: virtual channel of
                                            channel c while a port is
                                            reported down
======= ==================== ====== ======= ==================================

The D-PHY counts are in byte cycles of 13.468 ns. Their reset values are
derived in *CSI-2 ports*, *D-PHY counts*, and each count is held between the
minimum and maximum of *CSI-2 ports*, *D-PHY count limits*. A value written
outside those limits is clamped to the nearest limit when the transfer takes
effect, and a read returns the clamped value.

======= ==================== ====== ======= ==================================
Address Name                 Access Reset   Setting
======= ==================== ====== ======= ==================================
0x0030  ``T_INIT_HIGH``      RW     0x27    ``t_init`` bits 15:8
0x0031  ``T_INIT_LOW``       RW     0x10    ``t_init`` bits 7:0
0x0032  ``T_LPX``            RW     5       ``t_lpx``
0x0033  ``T_HS_PREPARE``     RW     5       ``t_hs_prepare``
0x0034  ``T_HS_ZERO``        RW     11      ``t_hs_zero``
0x0035  ``T_HS_TRAIL``       RW     7       ``t_hs_trail``
0x0036  ``T_HS_EXIT``        RW     10      ``t_hs_exit``
0x0037  ``T_CLK_PREPARE``    RW     5       ``t_clk_prepare``
0x0038  ``T_CLK_ZERO``       RW     23      ``t_clk_zero``
0x0039  ``T_CLK_PRE``        RW     4       ``t_clk_pre``
0x003A  ``T_CLK_POST``       RW     14      ``t_clk_post``
0x003B  ``T_CLK_TRAIL``      RW     6       ``t_clk_trail``
======= ==================== ====== ======= ==================================

``t_init`` is limited as one 16-bit value. Write both of its bytes in one
transfer. A transfer that writes only one of them combines it with the other
byte in use, and the limits then apply to the combined value.

Interrupt
~~~~~~~~~

======= ================= ====== ======= =====================================
Address Name              Access Reset   Bits
======= ================= ====== ======= =====================================
0x0040  ``IRQ_STATUS``    W1C    0x00    0 a PLL lock bit changed,
                                         1 a channel's line lock changed,
                                         2 a channel's signal bit changed,
                                         3 a line SRAM overrun or underrun,
                                         4 a field-store error,
                                         5 a frame dropped,
                                         6 a ``PORT_ERRORS`` bit of port A
                                         was set,
                                         7 the same for port B
0x0041  ``IRQ_ENABLE``    RW     0x00    same bits
0x0042  ``IRQ_VC_STATUS`` W1C    0x00    c: channel c dropped a frame
                                         because its virtual channel was
                                         open on its port
0x0043  ``IRQ_VC_ENABLE`` RW     0x00    same bits
======= ================= ====== ======= =====================================

``irq_n`` is pulled low while any bit is set in both ``IRQ_STATUS`` and
``IRQ_ENABLE``, or in both ``IRQ_VC_STATUS`` and ``IRQ_VC_ENABLE``. Bits 3 to
5 of ``IRQ_STATUS`` and every bit of ``IRQ_VC_STATUS`` are set when the
counter is brought up to date, within 1.4 us of the event.
Bits 6 and 7 are set in the same cycle as the ``PORT_ERRORS`` bit, on every
event, even when that bit is already set.
Because the change detectors start from 0 after reset, bits 0 to 2 are
normally set once after power-up. Bits 1 and 2 are also set when a dec reset
takes the status to 0 and when it returns. Clear the bits before you enable
them.

Timestamp
~~~~~~~~~

======= ================ ====== ======= ======================================
Address Name             Access Reset   Bits
======= ================ ====== ======= ======================================
0x0044  ``TIMESTAMP``    R      -       bits 31:24 of the live timestamp
0x0045                                  bits 23:16
0x0046                                  bits 15:8
0x0047                                  bits 7:0
======= ================ ====== ======= ======================================

The timestamp is one 32-bit count of dec cycles (12.35 ns a count), shared by
the four channels. It reads 0 in the first dec cycle after the dec reset is
released, counts every dec cycle after that and wraps from 0xFFFFFFFF to 0
every 53.0 s. Each frame's embedded-data packet carries its value at the
frame start tick (see *Embedded data*), so you can line up the frames of the
four cameras, which run free of each other.

Dec hands the running count to ref through a held-word crossing, and ref
keeps the last complete word. A read of 0x0044 copies that word into a
timestamp shadow and returns bits 31:24, and reads of 0x0045 to 0x0047 return
the other bytes of the shadow without copying. Read the four bytes in one
transfer, in order, to get one coherent value. The shadow is its own and is
not disturbed by counter reads. The value is the count as dec held it at most
about 1 us before the read of 0x0044. *Clock domain crossings* derives the
exact bound.

While dec is in reset, and until the crossing has delivered its first word
after the reset, the held word is 0. A shadow copied before a dec reset keeps
its value, so reads of 0x0045 to 0x0047 that follow a read of 0x0044 taken
before the reset still return the bytes of that earlier value.

Channel status and counters
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Channel c (0 to 3) has its block at 0x0100 + 0x20 c.

======= ===================== ====== ======= =================================
Offset  Name                  Access Reset   Contents
======= ===================== ====== ======= =================================
0x00    ``CH_STATUS``         R      0x00    0 line lock, 1 carrier lock,
                                             2 signal, 5:4 frame timer state
                                             (0 no signal, 1 acquiring,
                                             2 locked)
0x04    ``RELOCKS``           WC     0       changes of the frame timer into
                                             Locked
0x08    ``FLAGGED_FRAMES``    WC     0       flagged frames started with
                                             the channel enabled (no signal
                                             or field store not ready), sent
                                             on a port or not
0x0C    ``OVERRUNS``          WC     0       line SRAM overruns
0x10    ``UNDERRUNS``         WC     0       line SRAM underruns
0x14    ``STORE_ERRORS``      WC     0       field-store write words lost
0x18    ``FRAMES_SENT``       WC     0       frames sent whole on a port
0x1C    ``FRAMES_DROPPED``    WC     0       frames not sent whole
======= ===================== ====== ======= =================================

``FRAMES_SENT`` and ``FRAMES_DROPPED`` are counted by the port scheduler
when it finishes the entry that holds a frame end. A frame counts as sent
when its frame end packet was sent whole, and as dropped otherwise: the
scheduler dropped the entry (frame not sent, no port, link down, or an
earlier entry of the frame cut short), or the frame end packet was
abandoned or never started because the link went down. Every frame end entry
is counted exactly once in one of the two, except one that a byte reset
discards, which counts in neither.

Port p (0 for A, 1 for B) has its block at 0x0200 + 0x10 p.

======= ======================= ====== ======= ===============================
Offset  Name                    Access Reset   Contents
======= ======================= ====== ======= ===============================
0x00    ``PORT_STATUS``         R      0x00    0 running (clock lane in HS),
                                               1 idle (running, data lanes in
                                               LP-11 between bursts); both 0
                                               while the port is disabled
0x01    ``PORT_ERRORS``         W1C    0x00    0 a line word was sent without
                                               data (underrun), 1 gearbox
                                               overflow, 2 gearbox underflow
0x04    ``PACKETS_SENT``        WC     0       packets sent whole
0x08    ``PACKETS_ABANDONED``   WC     0       packets abandoned because the
                                               link went down
======= ======================= ====== ======= ===============================

Channel c also has an open-VC drop counter at 0x0300 + 4 c.

======= ======================= ====== ======= ===============================
Offset  Name                    Access Reset   Contents
======= ======================= ====== ======= ===============================
0x00    ``VC_DROPS``            WC     0       frames dropped whole because
                                               their virtual channel was open
                                               on their port
======= ======================= ====== ======= ===============================

``VC_DROPS`` counts at the frame start entry of the dropped frame (see
*Virtual channels*). The same frame also counts in ``FRAMES_DROPPED`` at its
frame end entry, like every frame that is not sent whole.

Each ``PORT_ERRORS`` bit is set by the port's status pulse of the same name
(``status_underrun``, ``status_overflow``, ``status_underflow`` in *CSI-2
ports*) within 0.2 us, and stays set until you write 1 to it. A normal run
never sets them. An underrun means that a line SRAM did not keep up with the
packetizer, and a gearbox bit means that byte and sclk have lost their fixed
ratio.

Every packet the port accepts from the scheduler is counted exactly once, in
``PACKETS_SENT`` or in ``PACKETS_ABANDONED``. A packet is sent whole when the
link is still up in the first byte cycle of its trail, which is the cycle in
which its last byte enters the gearbox. A packet whose link goes down
(an sclk or byte reset of the port) before that cycle is abandoned. Clearing
the port enable never abandons a packet, because the burst in progress
finishes first. A packet lost to a reset of the byte domain itself is counted
in neither, because the counting logic is in reset too.

SDRAM test
~~~~~~~~~~

The SDRAM test checks the board's SDRAM bus and array for the factory and for
board bring-up. While it runs, the field store is out of use, every enabled
channel sends frames flagged with the store-not-ready reason at the nominal
rate, and the ports lose no packet. *Field store*, *SDRAM test* specifies its
four phases, the faults each finds and its duration.

======= ======================= ====== ======= ===============================
Address Name                    Access Reset   Bits
======= ======================= ====== ======= ===============================
0x0050  ``MEM_TEST_START``      W      0x00    0 start the test (reads 0)
0x0051  ``MEM_TEST_STATUS``     R      0x00    0 busy, 1 done, 2 pass,
                                               3 ended before it finished,
                                               6:4 phase (0 none, 1 data
                                               bus, 2 address bus, 3 masks,
                                               4 array): the phase in
                                               progress while busy, then the
                                               failing or ended one
0x0052  ``MEM_TEST_ERRORS``     R      0x00    bits 15:8 of the error count
0x0053                                         bits 7:0
0x0054  ``MEM_TEST_ADDRESS``    R      0x00    bits 31:24 of the first failing
                                               word address (always 0)
0x0055                                         bits 23:16: 21:20 bank
0x0056                                         bits 15:8: row 11:0 in 19:8
0x0057                                         bits 7:0: column
0x0058  ``MEM_TEST_MASK``       R      0x00    bits 63:56 of the failing-bit
                                               mask
...                                            ...
0x005F                                         bits 7:0
======= ======================= ====== ======= ===============================

A write of 1 to bit 0 of ``MEM_TEST_START`` asks for a test. Like every write
it takes effect at the stop of its transfer. A read of ``MEM_TEST_STATUS``
copies the whole result (status, error count, address and mask) into a result
shadow and returns its status byte, and reads of 0x0052 to 0x005F return the
other bytes of the shadow without copying. Read 0x0051 to 0x005F in one
transfer, in order, to get one coherent result. The shadow is its own and is
not disturbed by other reads.

The error count counts failing word reads, and stops at 0xFFFF. The mask has
bit i set when data bit i (``sdram_dq[i]``) differed in at least one failing
read of the failing phase. The address is the word address of the controller's
mapping (bank, row, column) of the first failing read. Bit 1 (done) and bit 2
(pass) are set together at the end of a test that passed every phase. A test
that fails stops at the end of its first failing phase, with done set, pass
clear and the phase, count, address and mask of that phase. After a reset of
ref, and before the first test, the result reads 0x00 in every byte.

Outcomes where requests meet:

========================================= ====================================
Case                                      Outcome
========================================= ====================================
start while no test runs                  the test starts: busy 1, done 0,
                                          the rest of the result 0, the field
                                          store out of use
start before the SDRAM is initialized,    taken; the store's restart is
or while the field store restarts         abandoned and the first test command
                                          waits for the SDRAM's initialization
start while a test runs                   ends the running test: busy 0,
                                          done 1, pass 0, bit 3 set, the
                                          phase that ran; no new test starts
mem reset (soft or PLL) during a test     ends the test with the same result
                                          as a second start; the field store
                                          restarts after the reset as usual
dec reset during a test                   ends the test with the same result
                                          as a second start
byte, sclk or ref reset                   byte and sclk resets do not touch
                                          the test; a ref reset clears the
                                          result to 0 and ends a running test
                                          as a mem reset does
read of the result during a test          busy 1 and the count, address and
                                          mask found so far in the running
                                          phase
channel or port setting written during    takes effect as at any other time;
a test                                    every enabled channel's frames stay
                                          flagged until the store is back
end of the test                           the field store restarts as after a
                                          mem reset, and frames carry the
                                          camera again from the first field
                                          written after the restart
========================================= ====================================

The test overwrites every word the field store uses, so the frames after it
are flagged until each channel has written a new field, as after a mem reset.

ADC input check
~~~~~~~~~~~~~~~

Each channel keeps, since the last read of its set, which bits of its ADC
were seen high and which were seen low, which pairs of neighbouring bits were
seen unequal, and its lowest and highest sample. With a camera connected
every bit toggles and every neighbouring pair differs now and then, so a bit
missing from the high or low mask points at a stuck bit, a pair missing from
the unequal mask points at two neighbouring bits shorted together (a solder
bridge at the ADC's data pins), and the extremes show clipping and offset
before the gain loop compensates them. The check takes every
sample at the clamp input, before any decode stage, and does not change the
decode path.

Channel c (0 to 3) has its set at 0x0400 + 0x10 c.

======= ===================== ====== ======= =================================
Offset  Name                  Access Reset   Bits
======= ===================== ====== ======= =================================
0x00    ``ADC_SEEN_HIGH``     R      0x00    1:0 ADC bits 9:8 seen high
0x01                                         7:0 ADC bits 7:0 seen high
0x02    ``ADC_SEEN_LOW``      R      0x00    same for bits seen low
0x03
0x04    ``ADC_MIN``           R      0x03    1:0 bits 9:8 of the lowest
                                             sample
0x05                                 0xFF    7:0 bits 7:0
0x06    ``ADC_MAX``           R      0x00    1:0 bits 9:8 of the highest
                                             sample
0x07                                 0x00    7:0 bits 7:0
0x08    ``ADC_SEEN_SPLIT``    R      0x00    0 bits 8 and 9 seen unequal
0x09                                 0x00    i: bits i and i+1 seen unequal
                                             (i from 0 to 7)
======= ===================== ====== ======= =================================

Offsets 0x0A to 0x0F read 0. A read of offset 0x00 moves the channel's set
into its shadow and empties the set in the same cycle; reads of 0x01 to 0x09
return the shadow without moving. Read the ten bytes in one transfer, in
order. An empty set reads 0 in the three masks, 0x3FF as the lowest and 0x000
as the highest sample. No
sample is lost or counted twice between two reads: dec empties its own set in
the cycle it copies it into each status round, and the register side merges
every round into the set that a read moves. A read less than 0.36 us after a
sample may leave the sample to the next read (*Clock domain crossings*, *ADC
input check crossing*, derives the bound). Samples that dec holds when a dec reset
starts are lost; the samples that reached the register side stay. A ref
reset empties the set and the shadow.

Virtual channels
----------------

Each channel's frames leave on the virtual channel that a map gives it. There
are two maps of 2 bits a channel. ``VC_MAP`` is in force while no port is
reported down, and ``VC_MAP_FAILOVER`` while either bit of ``PORT_DOWN`` is
set. Both reset to 0xE4, which maps channel c to VC c. A receiver that takes
one port each from two bridges usually sets ``VC_MAP`` to 0x44 (VC 0 and 1 on
each port, for the reset ``PORT_MAP``) and keeps a distinct failover map, for
example 0xE4, because all four channels move to one port in failover.

The port scheduler takes a frame's virtual channel when it takes the frame
start entry, from the map in force in that cycle, together with the frame's
port and the decision whether the frame is sent. The frame keeps that virtual
channel for every packet: frame start, start generic packet, embedded data,
lines, end generic packet and frame end. A map write therefore takes effect at
each channel's next frame start entry, and never inside a frame. The bridge
never refuses a write, and a map may give two channels one virtual channel.

A virtual channel is open on a port from the frame start entry of a frame
sent there on it until that frame's end entry, until the rest of the frame is
dropped, or until the port's link goes down. A frame that would be sent on a
virtual channel that another channel's frame holds open on the same port is
dropped whole. None of its packets is sent, ``VC_DROPS`` of its channel counts
it, ``IRQ_VC_STATUS`` bit c is set, and its frame end entry counts in
``FRAMES_DROPPED``. The receiver therefore never sees two open frames on one
virtual channel. This happens after a write that swaps two channels' virtual
channels while their frames run, or at a failover entry whose failover map
repeats a virtual channel still open on the carrying port.

In balanced failover a channel that loses a frame this way sends its next
frame, unless that would put four channels inside sent frames. Its sent
frames are then three frame periods apart across the drop if it had skipped
the frame before, and two if it had sent it. The counters keep their meaning.

If you keep a duplicate in ``VC_MAP_FAILOVER``, the two channels that share a
virtual channel on the carrying port send alternate frames at 15 frames/s
only while their cameras' frame starts lie within about 28 line periods of
each other. Otherwise each of them sends every third frame (10 frames/s),
because a frame holds its virtual channel for about 722 of the 750 line
periods of a frame period. Give the four channels four virtual channels in
``VC_MAP_FAILOVER`` to keep all of them at 15 frames/s. *CSI-2 ports*,
*Balanced failover*, *Open virtual channels in failover*, derives these
intervals.

============================================== ===============================
Case                                           Virtual channel of the frame
============================================== ===============================
no port down                                   ``VC_MAP`` bits 2c+1:2c
one or both ports down                         ``VC_MAP_FAILOVER`` bits 2c+1:2c
map written after the frame start entry        unchanged to the frame end
frame dropped for an open virtual channel      none sent, counted
============================================== ===============================

Embedded data
-------------

Every frame of channel c that is sent while bit c of ``EMBEDDED_ENABLE`` is
set carries one embedded-data packet. It is a CSI-2 long packet of data type
0x12 (embedded 8-bit non-image data) on the frame's virtual channel, with a
word count of 20, and it is placed after the frame start and the start
generic packet and before the first line (see *CSI-2 output*, *Packets*). The
frame timer applies the enable at its frame start tick in the same way as
``CH_ENABLE``, so a frame carries the packet from its start or not at all.

Snapshot
~~~~~~~~

All 20 bytes are one snapshot, taken in dec on the frame timer's frame start
tick. This is the dec cycle after the ``line_tick`` on which the timer starts
the frame and fixes its frame number. The decoder's status bits, gain and
clamp level are the values held in the decoder's registers on that cycle. The
frame timer's parity and field count include the update made by the line tick
that starts the frame, and the store ready bit is the field store state that
this line tick used. The snapshot travels with the frame's first line SRAM
entry, so a reset of dec or byte cannot pair it with another frame.

Payload
~~~~~~~

Multi-byte fields are little-endian, with the least significant byte first.

===== ================= ======================================================
Byte  Field             Contents
===== ================= ======================================================
0     format            0x02, the layout of this table
1     lock state        bits as in the table below
2-3   gain              ``gain`` of ``ks_cgs``, unsigned Q1.15 (32768 is a
                        gain of 1)
4-5   clamp level       ``blank`` of ``ks_cgs``, the blanking level in quarter
                        ADC codes, 12 bits zero-extended
6-9   field count       fields taken from a VS end since the dec reset
10-11 frame number      the data field of the frame's frame start packet
12    reason            the reason bits of the start generic packet, 0 when
                        the frame has none
13-15 reserved          0
16-19 timestamp         ``TIMESTAMP`` in the snapshot cycle
===== ================= ======================================================

===== ================= ======================================================
Bit   Lock state        Set when
===== ================= ======================================================
0     sync              ``status_signal``, a sync was seen within the last 8
                        lines
1     line lock         ``status_line_lock``
2     carrier lock      ``status_carrier``
3     parity            the frame timer is in a bottom field
5:4   timer state       0 no signal, 1 acquiring, 2 locked, as in
                        ``CH_STATUS``
6     store ready       the field store was ready on every cycle since the
                        previous line tick
7     reserved          always 0
===== ================= ======================================================

The lock bits are those that ``CH_STATUS`` shows, taken in the cycle of the
snapshot. The timer state is the one that the frame start tick leaves, so a
live frame always carries state 2, and every other frame carries 1 while the
timer sees a signal and 0 without one.

The field count starts at 0 when dec leaves reset and wraps from 0xFFFFFFFF
to 0. It counts every field start that the frame timer takes from the end of
a broad-line run, including a change of vertical phase and the third stray at
one position. A field started by the flywheel and a stray VS end that moves
nothing are not counted, so a count that stands still while frames arrive
shows a camera without vertical sync.

Contents by kind of frame
~~~~~~~~~~~~~~~~~~~~~~~~~

A live frame normally carries 0x6F in byte 1 (sync, line lock, carrier lock,
bottom field, state 2, store ready) and 0 in byte 12. While line lock searches
for a sync, gain and clamp level hold their reset values 32768 and 896, so a
frame without a camera carries 0x8000 and 0x0380 in bytes 2 to 5.

============================ =========== ========= ===========================
Frame                        Timer state Reason    Notes
============================ =========== ========= ===========================
live                         2           0x00
flagged, no signal           0           0x01      camera absent or lost,
                                                   or beyond the range of
                                                   line lock
flagged, acquiring           1           0x01      sync and line lock can
                                                   already be set
flagged, field store not     0 or 1      0x02      bit 6 clear, reason 0x03
ready                                              when the camera is not
                                                   locked either
relock cut                   as at start as at     the cut shows only in the
                                         start     end generic packet (0x10)
test pattern                 0 to 2      0x00      state 2 when the camera
                                                   would give a live frame
============================ =========== ========= ===========================

The timestamp in bytes 16 to 19 is present in every kind of frame, because the
counter runs whatever the camera does. Two frames of one channel carry
timestamps about 2,700,000 counts apart (one frame period of 33.33 ms at the
camera's rate), and the difference between two channels' timestamps gives the
phase of their frames to within a dec cycle.

One kind of frame goes out without the packet although its enable is set. A
line SRAM overrun can move a frame start onto an entry that holds no line
(see *Output*, *Line SRAM*, *Entries*). Such an entry has no slot for the
snapshot, so that frame is sent as frame start and frame end only. The overrun that caused
it counts in the channel's ``OVERRUNS``, so a frame without the packet always
comes with an ``OVERRUNS`` step. No camera within the range of line lock and
no legal port setting overruns a line SRAM.

Counters
--------

Every counter is 32 bits and saturates at 0xFFFFFFFF. A write of any value to
any of its four bytes clears it when the transfer takes effect. Counters are
kept in the reference domain and count one-cycle event pulses raised in dec
and byte. A read includes every event raised more than 4 reference cycles
before it, and the counter itself is brought up to date at least every 37
reference cycles (36 counters, and one slot that a register read can take).

A read of byte 0 (the lowest address) of a counter copies the whole counter
into a read shadow and returns its byte 0. A read of byte 1, 2 or 3 returns
that byte of the shadow if the shadow holds the same counter, and otherwise
first copies that counter into the shadow. You therefore get one coherent
value when you read the four bytes in order, in one transfer or several. The
shadow is shared by all counters, so a read of byte 0 of another counter
in between replaces it. Clearing the counter held in the shadow also empties
the shadow.

Resets
------

A reset of dec, mem, byte or sclk alone leaves the registers as they are and
affects only what depends on that domain.

====== =======================================================================
Domain Seen at the registers
====== =======================================================================
ref    Only ``rst_n`` resets ref, and it resets every other domain too, so
       ref is never reset alone. Every register returns to its reset value,
       and every counter reads 0. The I2C slave drops a transfer in
       progress and its pending writes. Events raised during the reset are
       not counted. ``cfg_valid`` in dec and byte is low from the reset until
       the first complete set after it has arrived.
dec    Status bits from dec (``CH_STATUS``) read 0 until the crossing
       restarts. Counters keep their values, and no event is lost or counted
       twice. ``cfg_valid`` in dec is low until the current settings have
       arrived, and dec starts no traffic before that.
mem    ``STORE_STATE`` reads 0 until the crossing restarts.
byte   As dec, for ``PORT_STATUS`` and the byte-side counters.
sclk   Nothing in the registers changes. The port behaves as *CSI-2 output*,
       *Resets* states, and a packet it cuts counts in
       ``PACKETS_ABANDONED``. A gearbox underflow pulse can set
       ``PORT_ERRORS`` bit 2 around the reset.
====== =======================================================================

The features of release 1.2 follow the same rule. Neither map is a dec or
byte register, so no reset but ``rst_n`` changes them.

====== =============================== ========== ==============================
Domain Open virtual channels           Timestamp  Balanced failover
====== =============================== ========== ==============================
dec    closed as the frames end or are restarts   every channel starts again
       dropped (*Output*, *Resets*)    from 0     as one with no decision since
                                                  the reset
mem    unchanged                       unchanged  unchanged
byte   all closed                      unchanged  every channel starts again as
                                                  one with no decision since
                                                  the reset
sclk   those of that port closed,      unchanged  unchanged. A frame cut on the
       because its link goes down                 carrying port counts as sent
====== =============================== ========== ==============================

*CSI-2 ports*, *Balanced failover*, gives the decisions that follow each
reset.

A crossing restarts within about 1 us after both of its sides are out of
reset. The time a setting takes to reach dec or byte after its write is given
in *Clock domain crossings*, *Configuration crossing*.

Requests that meet
------------------

=================================================== ==========================
Case                                                Outcome
=================================================== ==========================
a counter is cleared while events arrive            the clear takes effect at
                                                    the stop. Events whose
                                                    pointer step reaches ref
                                                    up to and including that
                                                    cycle are discarded, later
                                                    ones are counted
a counter is read while it counts                   the shadow rule above, no
                                                    byte is torn
a counter is cleared and read in one transfer       the read returns the count
                                                    before the clear
a status register is read while its source changes  the byte is one snapshot,
                                                    taken in one cycle of the
                                                    source domain, and
                                                    snapshots refresh at least
                                                    every 0.5 us
``IRQ_STATUS`` or ``PORT_ERRORS`` is cleared in the the bit stays set
cycle a source fires
several registers are written in one transfer       they take effect in one
                                                    cycle at the stop, and no
                                                    destination domain sees
                                                    part of them
a register is written, then read after a repeated   the read returns the value
start                                               from before the transfer
a D-PHY count is written outside its limits         clamped at the stop, and
                                                    the clamped value reads
                                                    back
a channel setting is written mid-frame              used from that channel's
                                                    next frame start
a port setting or D-PHY count is written while the  see *CSI-2 output*,
port is busy                                        *Order where requests
                                                    meet*
several soft reset bits are written at once         they assert and release in
                                                    the same reference cycle,
                                                    and each domain releases
                                                    in its own clock
two or four channels share one port                 round robin, see *CSI-2
                                                    output*
reads and writes of one field buffer                see *Field store*
an I2C stop in the middle of a byte                 the byte is discarded, the
                                                    complete bytes before it
                                                    take effect
an I2C start in the middle of a byte                the byte is discarded, and
                                                    the transfer goes on as
                                                    after a repeated start
a repeated start to another device address          the bridge gives no
                                                    acknowledge and leaves
                                                    SDA alone until the next
                                                    start. Its bytes written
                                                    before it take effect at
                                                    the stop that ends the
                                                    transfer on the bus
a read runs on past the last register (0x0439)      0x00 up to 0xFFFF, then
                                                    0x0000 onwards. The
                                                    counter shadow is left as
                                                    it is
``EMBEDDED_ENABLE`` is written in the cycle of a    that frame keeps the old
frame start tick                                    value, because a setting
                                                    reaches dec some cycles
                                                    after the stop. A write
                                                    still crossing to dec at
                                                    the tick (see *When
                                                    writes take effect*) can
                                                    apply at either frame.
                                                    The frame carries the
                                                    packet whole or not at
                                                    all, and ``CH_ENABLE``
                                                    written in the same
                                                    transfer applies at the
                                                    same frame start
balanced failover is entered or left while frames   every frame already
are in flight (``PORT_DOWN``, ``PORT_MAP`` or       decided finishes as
``CH_ENABLE`` moves a port's load across two)       decided, on the port it
                                                    was decided for. Each
                                                    channel's next frame
                                                    start entry is decided on
                                                    the new load. On entry,
                                                    the frame before counts
                                                    as sent, so the first
                                                    decimated frame is
                                                    skipped unless it is
                                                    needed as an extra frame.
                                                    On leaving, a skipped
                                                    frame stays unsent to its
                                                    end
the maps, ``PORT_MAP``, ``PORT_DOWN`` and           they reach byte in one
``CH_ENABLE`` written in one transfer around a      cycle, so the frame gets
frame start entry                                   all old or all new values
two of these written in separate transfers between  each applies at this frame
a frame start tick and the entry                    or the next, and the order
                                                    is free
a map write swaps the virtual channels of two       each frame keeps its
channels while both send frames                     virtual channel. A frame
                                                    that would open one still
                                                    held open on its port is
                                                    dropped whole and counted
                                                    in ``VC_DROPS``
failover is entered while the failover map repeats  the moved channel's frame
a virtual channel open on the carrying port         on that virtual channel is
                                                    dropped whole and counted
``TIMESTAMP`` is read while the count carries into  the shadow holds one word
a higher byte                                       taken in one dec cycle, so
                                                    no value is torn
``TIMESTAMP`` is read across a dec reset            0x0044 returns 0 until the
                                                    crossing restarts. Bytes
                                                    that follow a read of
                                                    0x0044 taken before the
                                                    reset come from that
                                                    shadow
a counter and ``TIMESTAMP`` are read in one         each has its own shadow,
transfer                                            so neither read disturbs
                                                    the other
=================================================== ==========================

.. include:: csi2_output.rst
