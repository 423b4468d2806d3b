Clocks and resets
=================

One 27 MHz oscillator on ball C18 drives three EHXPLLL. PLL_SYS gives the
decode, ADC and memory clocks, PLL_CSI_L gives the byte clock and the two edge
clocks of port A, and PLL_CSI_R gives the two edge clocks of port B. The first
edge clock of a port drives the ODDRX2F cells of its four data lanes, and the
second one, a quarter period later, drives the clock lane. Each edge clock
passes through its own ECLKSYNCB to the ODDRX2F cells of its bank and through
its own CLKDIVF to an sclk. ``ks_clocks`` holds the PLLs and edge clock cells,
and ``ks_resets`` makes one reset per domain.

PLL settings
------------

Every PLL takes its feedback from CLKOP, so the phase detector runs at
27 MHz / CLKI_DIV and CLKOP is 27 MHz x CLKFB_DIV / CLKI_DIV. The VCO runs at
CLKOP x CLKOP_DIV, and every other output is the VCO divided by its own
divider.

========== ==== ======= ======== ======== ======= ===================================
PLL        Site CLKI    CLKFB    CLKOP    VCO     Outputs
                _DIV    _DIV     _DIV     MHz
========== ==== ======= ======== ======== ======= ===================================
PLL_SYS    LR   1       3        5        405     CLKOP 405 / 5 = 81 (dec),
                                                  CLKOS 405 / 3 = 135 (mem),
                                                  CLKOS2 405 / 5 = 81 (adc),
                                                  CLKOS3 405 / 3 = 135 (sdram)
PLL_CSI_L  UL   1       11       2        594     CLKOP 594 / 2 = 297 (eclk_a),
                                                  CLKOS 594 / 2 = 297 (eclk_90_a),
                                                  CLKOS2 594 / 8 = 74.25 (byte)
PLL_CSI_R  UR   1       11       2        594     CLKOP 594 / 2 = 297 (eclk_b),
                                                  CLKOS 594 / 2 = 297 (eclk_90_b)
========== ==== ======= ======== ======== ======= ===================================

Both VCOs lie inside the 400 to 800 MHz range, and the 27 MHz phase detector
inside 3.125 to 400 MHz. The simulation model of EHXPLLL in ``tb/prims``
reports any setting outside these ranges.

Ball C18 is the dedicated input of the upper right PLL. nextpnr places
PLL_CSI_R there and brings the reference to the other two PLLs over the global
network. PLL_CSI_L must sit in the upper left corner, because only that PLL
drives the edge clocks of bank 7, and PLL_SYS takes the remaining lower right
site. nextpnr makes these choices itself from the edge clock loads.

Phase convention
~~~~~~~~~~~~~~~~

CPHASE delays an output by whole VCO cycles and FPHASE by eighths of a VCO
cycle, so one FPHASE step is 45 degrees of the VCO. The feedback comes from
CLKOP, so CLKOP stays aligned to the reference and a larger setting moves the
other output later. For two outputs with the same divider, the output lags
CLKOP by (CPHASE - CLKOP_CPHASE) + (FPHASE - CLKOP_FPHASE) / 8 VCO cycles.
Every phase that a budget relies on is set between outputs of equal dividers.
Generated PLL code sets the zero-shift CPHASE from the divider (DIV - 1 in
this design, half the divider in other generators), so between outputs with
different dividers the offset is not settled here. The simulation model
ignores it, so do not read the phase of mem against dec from the model.

The vendor's *ECP5 and ECP5-5G sysCLOCK PLL/DLL Design and Usage Guide*
describes the static phase settings in its section on PLL phase adjustment.
Its text could not be read while this was written, so the convention above is
taken from the open PLL calculator of Project Trellis (``ecppll``, which
writes CLKOS_CPHASE as CLKOP_CPHASE plus the shift in whole VCO cycles and
CLKOS_FPHASE as the remaining eighths) and from the ``PHASEDIR`` description
of the same tool (0 delays the output). Check it against the guide before
production. The simulation bench ``csi2-centre`` shows that the model and the
RTL agree with it, not that the silicon does.

A VCO cycle of PLL_SYS is 2.469 ns. Two of its outputs are shifted to centre a
data window of the I/O budgets (see *I/O timing*):

========= ====== ====== ================ =======================================
Output    CPHASE FPHASE Shift            Use
========= ====== ====== ================ =======================================
CLKOP     4      0      reference        dec
CLKOS     4      0      0                mem
CLKOS2    8      2      4 1/4 cycles,    adc, 306 degrees after dec
                        10.49 ns
CLKOS3    4      2      1/4 cycle,       sdram, forwarded inverted to the SDRAMs
                        0.62 ns
========= ====== ====== ================ =======================================

The lane PLLs run their VCO at 594 MHz, so a VCO cycle is 1.684 ns and one
FPHASE step is 210 ps.

========== ====== ====== ======= ================ ==============================
PLL        Output CPHASE FPHASE  Shift            Use
========== ====== ====== ======= ================ ==============================
PLL_CSI_L  CLKOP  1      0       reference        eclk_a, data lanes of port A
PLL_CSI_L  CLKOS  1      4       1/2 VCO cycle,   eclk_90_a, clock lane of port A
                                 842 ps, 90 deg
                                 of eclk
PLL_CSI_L  CLKOS2 1      0       0                byte
PLL_CSI_R  CLKOP  1      0       reference        eclk_b, data lanes of port B
PLL_CSI_R  CLKOS  1      4       as PLL_CSI_L     eclk_90_b, clock lane of port B
========== ====== ====== ======= ================ ==============================

The 90-degree clocks use CLKOS because nextpnr routes an edge clock to an
ECLKSYNCB only from CLKOP or CLKOS of a PLL. With the clock lane on CLKOS2,
the right side's clock could not be routed in the whole design.

The clock lane's shift only needs to be an odd multiple of a quarter eclk
period to put its edges in the middle of the data bits. The shift of exactly
a quarter matters to the sclk to sclk_90 crossing below.

Clock table
-----------

The LPF gives every clock a FREQUENCY constraint at its nominal rate, on the
top-level net named here.

========= ====== ============================== ===============================
Net       MHz    Source                         Logic
========= ====== ============================== ===============================
clk_ref   27     ball C18                       register file, I2C, edge clock
                                                start, reset status
clk_dec   81     PLL_SYS CLKOP                  ADC capture, decode chains,
                                                line SRAM write side
clk_adc   81     PLL_SYS CLKOS2                 ODDRX1F of ``adc_clk`` only
clk_mem   135    PLL_SYS CLKOS                  field store, SDRAM I/O cells
clk_sdram 135    PLL_SYS CLKOS3                 ODDRX1F of ``sdram_clk`` only
clk_byte  74.25  PLL_CSI_L CLKOS2               line SRAM read side, scheduler,
                                                packetizers
eclk_a    297    PLL_CSI_L CLKOP, ECLKSYNCB     ODDRX2F of port A
sclk_a    148.5  CLKDIVF of eclk_a              port A gearbox read side, LP
                                                and HS enable registers
eclk_b    297    PLL_CSI_R CLKOP, ECLKSYNCB     ODDRX2F of port B
sclk_b    148.5  CLKDIVF of eclk_b              port B, as port A
eclk_90_a 297    PLL_CSI_L CLKOS,  ECLKSYNCB    clock lane ODDRX2F of port A
sclk_90_a 148.5  CLKDIVF of eclk_90_a           clock lane HS enable and LP
                                                registers of port A
eclk_90_b 297    PLL_CSI_R CLKOS,  ECLKSYNCB    clock lane ODDRX2F of port B
sclk_90_b 148.5  CLKDIVF of eclk_90_b           port B, as port A
========= ====== ============================== ===============================

Every bank on the left and right sides has two ECLKSYNCB, and the device has
four CLKDIVF, two a side, so the two ports use all four dividers. nextpnr
places eclk_90_a on bank 7 ECLK0 and eclk_a on bank 7 ECLK1, and the same on
bank 2 for port B. A full place and route routes both (see *I/O timing*,
*CSI-2 lane skew*).

Edge clock start
~~~~~~~~~~~~~~~~

The ODDRX2F cells of a bank must start on the same eclk edge as their sclk.
``ks_eclk_start`` runs in clk_ref and holds both ECLKSYNCB of a side stopped
and both CLKDIVF in reset until the PLL lock has been seen for 16 reference
cycles. It then releases the dividers while the edge clocks are still
stopped, restarts the edge clocks 16 cycles later and checks the phase of
sclk_90 against sclk 16 cycles after that. If sclk_90 trails sclk by a quarter
eclk period, it raises ``ready``, 1.8 us after lock in all. A loss of lock
runs the sequence again.

The two ECLKSYNCB sample their common stop signal on their own edges, 842 ps
apart, so the two dividers can start one eclk cycle apart. sclk_90 then trails
sclk by three quarters of an eclk period (4.2 ns) instead of one quarter. The
clock lane toggles the same either way, but the sclk to sclk_90 crossing is
only safe with the quarter. A toggle flip-flop in sclk_90 is sampled on the
rising and on the falling edge of sclk: it changes between the two only with
the right phase. With the wrong phase, ``ks_eclk_start`` raises the CLKDIVF
``ALIGNWD`` input of the clock lane divider for one reference cycle (11 eclk
cycles), waits 16 cycles and checks again. The slip is odd whether the divider
slips once per pulse or once per eclk cycle, and the port stays in its sclk
reset until ``ready``.

=================================== =========== ===========================
Path                                Allowed     Routed in ``csi2-io``
=================================== =========== ===========================
sclk falling to sclk_90 rising,     below 4.2   1.19 to 1.24 ns
clock lane registers                ns
sclk_90 toggle to both sclk         below 2.5   0.76 to 0.94 ns
samples of the phase check          ns
=================================== =========== ===========================

Both paths cross between two clocks that nextpnr treats as unrelated, so it
reports their routed delay and does not check it. The limits come from the
quarter-period phase, and *I/O timing*, *CSI-2 lane skew*, gives the run.

Resets
------

Each domain has one reset, made by a ``ks_reset_sync``: three flip-flops that
are set asynchronously by any cause and release the reset on the third clock
edge after the last cause ends. The flip-flops power up set, so a domain is in
reset from the end of configuration. The modules use the result as a
synchronous reset. The soft reset bits are the ``SOFT_RESET`` register of the
register file (see *Interface*), and a bit holds its domain in reset for as
long as it is 1.

============ ================================================ ===========
Reset        Asserted while                                   Released by
============ ================================================ ===========
rst_ref      ``rst_n`` is low                                 clk_ref
rst_dec      ``rst_n`` low, PLL_SYS unlocked or soft bit 0    clk_dec
rst_mem      ``rst_n`` low, PLL_SYS unlocked or soft bit 1    clk_mem
rst_byte     ``rst_n`` low, PLL_CSI_L unlocked or soft bit 2  clk_byte
rst_sclk_a   ``rst_n`` low, PLL_CSI_L unlocked, port A edge   sclk_a
             clocks not started and aligned or soft bit 3
rst_sclk_b   ``rst_n`` low, PLL_CSI_R unlocked, port B edge   sclk_b
             clock not started or soft bit 4
============ ================================================ ===========

Each unit takes its reset from its own ``ks_reset_copy``, one flip-flop in the
domain that is set with the domain reset and released one edge after it, so
nextpnr can place every copy next to its unit. Each port's gearbox runs its reset
bridge on a byte copy of its own, because the bridge forms the port's link
ready, which a register carries to the write side beside the lane pins and
to the port's logic. All copies of a domain hold the same value in
every cycle. The two copies of the field
store each drive a DCCA, because the field store spreads from the channels to
pins on three edges and a single copy in general routing cost up to 3.8 ns of
the 7.4 ns mem cycle. nextpnr gives the first eight clock buffers the global
lines, and these two come last, so their nets are routed by the general router
from the DCCA and the timing report gives that part no delay (*Floorplan*).
Only the route from each copy to its DCCA is timed. The SDRAM I/O registers
take the domain reset itself as their asynchronous reset.

====== ====== ================================================================
Domain Copies Units, in the order of ``kingsnake_top``
====== ====== ================================================================
dec    7      channels 0 to 3, field store (DCCA), control block, stamp
              and timestamp counters
mem    2      field store (DCCA), control block
byte   8      channels 0 to 3, port scheduler, port A, port B, control block
sclk_a 0      port A
sclk_b 0      port B
====== ====== ================================================================

Ports A and B take ``rst_sclk_a`` and ``rst_sclk_b`` straight from their
synchronizers, as does the control block's status crossing. The clock lane
retimes the reset on a rising sclk edge ahead of its falling-edge stage,
because the route from the synchronizer beside the control block leaves that
stage only half a period.

Stamp counter
~~~~~~~~~~~~~

``kingsnake_top`` keeps one line-period count in dec for all four channels,
which the frame timers copy into the tag of every frame start (see *Output
path*, *Snapshot*). A cycle count runs from 0 to 3599, and each of its wraps
steps the 11-bit ``stamp`` from 0 to 1499 and back to 0, so the stamp spans
two nominal frame periods. Its own dec reset copy holds both counts at 0, and
they count from the first cycle after that copy releases, which is the edge
on which the channels leave reset. The count follows the dec clock and no
camera, so every camera's frame starts drift across it at the camera's own
offset.

Timestamp counter
~~~~~~~~~~~~~~~~~

Beside the stamp counter, on the same reset copy, ``kingsnake_top`` keeps the
32-bit ``timestamp``. It holds 0 in the first dec cycle after that copy
releases and adds one in every dec cycle after it, wrapping from 0xFFFFFFFF
to 0 after 53.0 s at 81 MHz. Each frame timer copies it into the snapshot of
a frame that carries the embedded-data packet (*Output path*, *Snapshot*),
and the control block hands it to ref for the ``TIMESTAMP`` register
(*Clock domain crossings*, *Timestamp crossing*). The counter and the channels
leave reset on the same edge, so the timestamp is t in the cycle in which
sample t of *Decode chain*, *Sample numbering* reaches each decoder.

Each bit of the counter drives five registers besides its own incrementer:
the snapshot register of each channel and the source word of the crossing.

The adc and sdram clocks have no reset, because each only drives the ODDRX1F
cells that forward it. ``ks_resets`` also brings the three lock signals and the five
domain resets into clk_ref through two flip-flops each, for the
``PLL_LOCK`` and ``RESET_STATE`` registers.

A reset of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~~

Every crossing resets as a unit through its handshake (see *Clock domain
crossings*), so the other side of each crossing stops taking transfers until
both sides run again. At the ports you see the following.

====== =====================================================================
Reset  Seen at the ports and registers
====== =====================================================================
dec    ``adc_clk`` keeps running. Every channel restarts its decoder and frame
       timer, and the stamp and timestamp counters restart at 0.
       ``TIMESTAMP`` reads 0 from at most 0.2 us after the reset begins until
       the crossing has delivered its first word after the release, and a
       timestamp shadow copied before the reset keeps its value. The byte side finishes
       each frame in progress with black words and a bare frame end flagged
       with reason 0x04, and the next frame of the channel has frame number
       1. Black words also replace the snapshot words that an entry in
       progress has not yet sent, so a cut embedded-data packet carries 0x10
       and 0x80 bytes in their place. The channel's next entry keeps
       every word of its snapshot and line. The next snapshot counts fields from
       0. The port scheduler sees the reset on the line SRAM crossings and
       forgets every channel's balance decisions, so the first frame of each
       decimated channel after it is sent on channels 0 and 2 and skipped on
       channels 1 and 3 (see *CSI-2 ports*, *Balanced failover*). SDRAM
       traffic of the channels stops while the refresh goes on.
mem    At once ``sdram_cs_n``, ``sdram_ras_n``, ``sdram_cas_n`` and
       ``sdram_we_n`` go high, ``sdram_cke`` goes low, ``sdram_dqm`` goes
       high and ``sdram_dq`` is released, because these I/O registers reset
       asynchronously. ``sdram_clk`` keeps running. The SDRAM contents are
       lost, and the channels send flagged frames (reason bit 1) until the
       field store has been initialized and written again. Their
       embedded-data packets show store ready clear in byte 1 and the reason
       in byte 12. The balance state is not touched.
byte   Both ports stop at once and abandon the packet in progress, an
       embedded-data packet included. After the release each enabled port
       runs ``t_init`` and the clock lane entry again. Line SRAM entries
       offered during the reset are dropped, and each channel resumes at its
       next frame start, whose entry carries its own snapshot words. The
       scheduler forgets the balance state, so each decimated channel's first
       frame is split by channel number as after a dec reset.
sclk_a Port A stops at once and its lanes return to LP-11, and the packet in
       progress is abandoned. The scheduler drops the rest of that frame.
       After the release the port runs ``t_init`` and the clock lane entry
       again. The balance state is not touched and counts the cut frame as
       sent, so a decimated channel skips its next frame as well, and its
       next whole frame can start 3000 line periods (four frame periods)
       after its last whole one. Port B is not affected.
sclk_b As sclk_a, for port B.
ref    Only ``rst_n`` resets clk_ref, and it resets every other domain too.
====== =====================================================================

Simulation models
-----------------

``tb/prims`` holds behavioural models of the ECP5 primitives that the design
instantiates: EHXPLLL, ECLKSYNCB, CLKDIVF, ODDRX1F, ODDRX2F, DCCA, the
IFS1P3 and OFS1P3 I/O registers and the BB, OB, OBZ and IB buffers, and of
DELAYG, which the design no longer uses. Give the
folder as a library to either simulator:

.. code-block:: sh

   iverilog -g2012 -y tb/prims ...
   verilator --binary --timing --timescale 1ns/1ps -y tb/prims ...

The PLL model measures the reference period and locks after 64 steady
reference cycles. It follows a change of more than 1 % by dropping lock and
locking again. It places every output's edges by its CPHASE and FPHASE
against CLKOP, as in *Phase convention*. Dynamic phase shift is not modelled.
The CLKDIVF model holds its count for every eclk edge that sees ``ALIGNWD``
high. The ODDRX2F model sends
``D0`` first, one eclk cycle after the sclk edge that took the word. The
DELAYG model uses an assumed tap of 25 ps, so it orders edges correctly but
must not be used for a timing budget. ``make prims`` checks the models in
both simulators, and ``make clocks`` checks ``ks_clocks`` and ``ks_resets``.
