Board test
==========

The image carries its own tests for the factory and for the bring-up of a new
board revision, so that every board can be tested with nothing but the I2C
bus of the SoC, a camera or signal source on each coax input and, for the
CSI-2 links, the SoC's own receiver. No logic analyser and no other image is
needed. The tests tell a fault of the board (an SDRAM or ADC line, a
mounting or solder fault) from a fault of a camera or of the decode path.

Every register named here is in *Interface*, *Register map*. The bridge
answers at device address 0x3C plus its strap (see *Interface*, *I2C bus*).

Test sequence
-------------

Run the steps in this order. Each step needs only the ones before it.

===== ============================ ===========================================
Step  What you do                  What it shows
===== ============================ ===========================================
1     read the identification      the image and its build
2     read the clocks and resets   the crystal, the three PLLs and the resets
3     run the SDRAM test           both SDRAMs, their bus and the array
4     read the ADC input check     the four ADCs and their data lines
5     enable the test patterns     the CSI-2 lanes and the SoC's receiver
6     connect the cameras          decode, field store and the whole path
===== ============================ ===========================================

Identification
--------------

Read 0x0000 to 0x0008 in one transfer. ``ID_HIGH`` and ``ID_LOW`` read 0x4B
and 0x53 (``KS``), ``VERSION`` and ``REVISION`` give the register map's
release (1.5), and ``STRAP`` gives the two strap pins. ``SOURCE_ID`` identifies the
exact source that the image was built from, and the release report prints it
beside the bitstream checksum. Log it with every board, because two builds
between releases read the same ``VERSION`` and ``REVISION``.

============================= ===============================================
Result                        Points at
============================= ===============================================
no acknowledge at 0x3C to     the FPGA is not configured, or SCL/SDA or the
0x3F                          FPGA's supply or clock is at fault
``ID`` wrong                  an I2C line stuck or shorted to another
``STRAP`` not as mounted      a strap resistor missing or its pin open
``SOURCE_ID`` unexpected      the flash holds another build than the
                              production image
============================= ===============================================

Clocks and resets
-----------------

Read ``PLL_LOCK`` (0x0010) and ``RESET_STATE`` (0x0011). With the board
powered and the image running, ``PLL_LOCK`` reads 0x07 and ``RESET_STATE``
reads 0x00. A PLL that is not locked holds its domains in reset, so every
later step fails as well. PLL_SYS gives the decode, ADC and memory clocks,
PLL_CSI_L the byte clock and the edge clocks of port A, and PLL_CSI_R the edge
clocks of port B (*Clocks and resets*).

SDRAM test
----------

The SDRAM test is specified in *Field store*, *SDRAM test*. It runs over both
x32 devices as one 64-bit word in four phases (data bus, address bus, masks,
array) and stops at the end of the first phase that fails. It takes about
56 ms at 135 MHz when it passes and far less when an early phase fails. It
can run at any time, with cameras connected or not. While it runs, every
enabled channel sends flagged frames with the store-not-ready reason, and the
ports lose no packet. The array holds test patterns afterwards, so the frames
stay flagged until each channel has written new fields.

To run it:

1. Write 0x01 to ``MEM_TEST_START`` (0x0050).
2. Read ``MEM_TEST_STATUS`` (0x0051) until bit 0 (busy) is 0, at intervals of
   10 ms or more.
3. Read 0x0051 to 0x005F in one transfer, in order. The read of 0x0051 copies
   the whole result at once, so the bytes after it belong to one result.

============================ ================================================
``MEM_TEST_STATUS``          Meaning
============================ ================================================
0x06 (done, pass)            every phase passed
bit 1 set, bit 2 clear       a phase failed, bits 6:4 name it, the count,
                             address and mask describe it
bit 3 set                    the test was ended before it finished by a
                             second start or a mem, dec or ref reset; run it
                             again
============================ ================================================

The failing phase, with the count, address and mask, points at the fault.
Data bits 31:0 belong to the device masked by ``sdram_dqm[0]`` and bits 63:32
to the one masked by ``sdram_dqm[1]``. The pin of each bit is in *Interface*,
*Pins and I/O standards*.

============ ================================== ===============================
Phase        Result                             Points at
============ ================================== ===============================
1 data bus   one bit in the mask                that data line open or stuck
                                                (a pin not soldered, or shorted
                                                to a supply)
1 data bus   two bits in the mask               those two data lines shorted
                                                together
1 data bus   all 32 bits of one device          that device's DQM line stuck
                                                high, its chip select or clock
                                                open, or the device missing
2 address    any failure, the address names     an address or bank line stuck
             the first word that another        or shorted: the address bits
             word's write reached               in which the failing word and
                                                the aliasing word differ name
                                                the line
3 masks      the 32 bits of one device          that device's DQM line stuck
                                                low
4 array      a few failing reads at scattered   bad cells in a device (the
             addresses, few mask bits           mask bits name the device)
4 array      every read of a region fails       a row or bank aliased beyond
                                                the rows the address phase
                                                reaches, or a device that does
                                                not hold its data (refresh)
============ ================================== ===============================

A pass means that every data, address, bank and mask line of both devices
switches, that no two of them are shorted, and that every word that the
field store uses holds a pattern and its complement.

ADC input check
---------------

The ADC input check is specified in *Decode chain*, *ADC input check*. Each
channel keeps, since its last read, the ADC bits seen high, the bits seen
low, the pairs of neighbouring bits seen unequal, and the lowest and highest
sample. It runs all the time, with or without a camera and whatever the
channel's settings, and does not disturb decoding.

To run it, connect a camera or a signal source with sync and a picture to
each input, then for each channel c:

1. Read the ten bytes of the channel's set once and discard them, which
   starts a new set.
2. Wait at least one frame (34 ms).
3. Read the channel's set in one transfer, in order. The read of its first
   byte moves the whole set at once.

With a camera connected every data line toggles, so both masks read 0x3FF,
the unequal mask reads 0x1FF, and the extremes span the sync tip to the
brightest part of the picture.

============================== =============================================
Result                         Points at
============================== =============================================
bit n missing from the high    ADC data line n stuck low (open, or shorted to
mask                           ground)
bit n missing from the low     ADC data line n stuck high
mask
pair n, n+1 missing from the   ADC data lines n and n+1 shorted together (a
unequal mask                   solder bridge at the ADC's data pins)
masks full, lowest at 0x000 or the signal clips: the input level, the
highest at 0x3FF               termination or the ADC's reference is wrong
masks full, extremes far from  offset or gain of the analogue front end
the usual span
every bit missing from both    no sample clock or no ADC: the set is empty
masks, lowest 0x3FF            only when no code arrives, which the decode
                               path also shows as no signal
============================== =============================================

The usual span depends on the camera and the gain of the board's front end.
Take it from a known good board with the same camera, and compare each
board against it.

CSI-2 links
-----------

Set ``PATTERN_ENABLE`` (0x0021) to 0x0F so that every channel sends its test
pattern (colour bars by default, see ``PATTERN_KIND``), then set
``PORT_ENABLE`` (0x0023) to 0x03. The SoC receives four virtual channels of
1280 by 720 at 30 frames per second on the two ports (``PORT_MAP`` 0x0C). The
pattern frames do not depend on the cameras, the ADCs or the SDRAM, so a
failure here points at the lanes, the clock lane, the low-power lines or the
receiver's settings. ``PORT_STATUS`` of each port reads running, and its
``PORT_ERRORS`` reads 0. A lane that the receiver cannot align, or a packet
whose ECC or CRC fails in the receiver, points at that lane's pair (open,
swapped polarity or a skew beyond the budget of *I/O timing*).

Cameras
-------

Clear ``PATTERN_ENABLE``. Each channel's ``CH_STATUS`` reads line lock,
carrier lock and signal within ten fields, with the frame timer in locked,
and ``RELOCKS`` counts one. The frames then carry the cameras' pictures.
Clear the channel counters once every channel is locked. ``FLAGGED_FRAMES``,
``OVERRUNS``, ``UNDERRUNS``, ``STORE_ERRORS`` and ``FRAMES_DROPPED`` then stay
at 0 over a run of a few seconds. A channel that does
not lock while its ADC input check is good points at the camera or its
cable, because the check has already shown the ADC and its lines.
