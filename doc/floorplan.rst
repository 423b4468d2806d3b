Floorplan
=========

The pin plan decides where each unit is pulled: the channels towards their
ADC pins on the left and right edges, the field store towards the SDRAM data
pins at the top, and each CSI-2 port towards its side. On top of that,
``flow/floorplan.py`` gives regions to the block RAMs and multipliers. nextpnr
runs it before placement (``--pre-place``), and the static placer legalises
these cells before the logic, so the logic of each unit settles around them.
Fabric cells carry no region.

Block RAM and multiplier regions
--------------------------------

The LFE5U-85F has its block RAMs in rows 22, 46, 70 and 82 and its
multipliers in rows 10, 34 and 58, 52 sites a row, 27 of them left of column
63 and 25 right of it. The script reads these rows from the device and fails
the run if any region is left without cells.

================= ======================= ======== ====== ======================
Region            Cells                   Columns  Rows   Pulled towards
================= ======================= ======== ====== ======================
field_store_ram   16 FIFO block RAMs      20-104   22     SDRAM pins, top
channel_0_dsp     23 multipliers          1-62     34     ADC 0, rows 53-83
channel_0_ram     25 block RAMs           1-62     22-46
channel_1_dsp     23 multipliers          1-62     58     ADC 1, rows 83-92
channel_1_ram     25 block RAMs           1-62     70-82
channel_2_dsp     23 multipliers          63-125   34     ADC 2, rows 53-83
channel_2_ram     25 block RAMs           63-125   22-46
channel_3_dsp     23 multipliers          63-125   58     ADC 3, rows 83-92
channel_3_ram     25 block RAMs           63-125   70-82
================= ======================= ======== ====== ======================

Each FIFO of the field store sits on the mem side, because mem is the faster
of its two clocks. The read FIFOs register their words in the block RAM, so a
word leaves the top row for its channel 0.72 ns after the dec clock rather
than 4.26 ns.

Channels 1 and 3 have their ADC pins lowest, and row 58 is the only
multiplier row in the lower half, so each of them takes one half of it.
Channels 0 and 2 take the halves of row 34. Row 10 stays free. Without these
regions a channel in the lower half could have its resampler's operand
registers beside row 10, and its dec paths crossed the die twice (seventh
run).

Fabric cells
~~~~~~~~~~~~

You must not give a region to LUTs or flip-flops while the flow uses the
static placer. Its solver does not see regions, and the legaliser then
searches outward from the solver's position cell by cell. With two reset
copies and six reset synchronizer stages in regions it had not finished after
27 minutes, and with both ports added it had not finished after 26 minutes.
For the same reason the packetizer of port A is not held beside its lanes
(see below).

Release 1.3 tried regions that held each SDRAM data pin's last stages
within three tiles of the pin. With the pin's reset synchronizer output in
them the legaliser had not finished after 6 minutes on any seed. With the
last data stage and the first capture stage only, one seed of four had not
finished after 10 minutes. With the last drive enable stage added every seed
legalised, but the stage before each region then sat beside the controller
and mem missed by up to 10.8 % (run record, *Release 1.3, legaliser*). The
regions were not kept.

Fixed sites
-----------

============ ================ ================================================
Site         Placed           Reason
============ ================ ================================================
EHXPLL_UR    PLL_CSI_R        takes the reference on its own input pin (C18)
                              and drives the bank 2 edge clocks
EHXPLL_UL    PLL_CSI_L        only PLL that drives the bank 7 edge clocks
EHXPLL_LR    PLL_SYS          the free site, fed over the global network
X67/Y0       two DCCA         field store resets (dec and mem), placed by
                              nextpnr at packing
============ ================ ================================================

nextpnr routes the first eight clock buffers, in name order, on the global
lines that reach the fabric. The two reset DCCAs of the field store come last
and are routed by the general router from the DCCA at the top centre, and the
timing report gives that part of each reset net no delay. Only the route from
the reset copy to its DCCA is timed. The placer leaves a net into a clock
buffer out of its wirelength and put the copies anywhere on the die (4.65 ns
from the DCCA on one seed), so ``flow/floorplan.py`` binds each copy to a
slice two tiles below the DCCAs.

Where the units land
--------------------

``make pnr`` writes ``units.png``, one pixel block a tile coloured by the unit
with most cells in it, ``units.txt`` with the extent of each unit, and a site
for every cell in ``cells.csv`` of each seed. Columns run from 0 at the left
edge (banks 6 and 7) to 126 at the right edge (banks 2 and 3), and rows from 0
at the top (banks 0 and 1) to 95 at the bottom (bank 8). On the committed seed
of the release 1.2 run (98771bd) the middle 90 % of each unit's cells lay
here.

============== ====== ======== ====== ========
Unit           Cells  Columns  Rows   Centre
============== ====== ======== ====== ========
channel 0      20428  4-57     7-55   27, 30
channel 1      20173  4-52     47-90  28, 69
channel 2      20535  60-122   7-47   95, 26
channel 3      20280  60-122   51-91  91, 72
field store    6654   37-82    2-20   58, 10
port A         1531   19-81    39-57  54, 46
port B         887    59-124   40-57  96, 47
port scheduler 808    62-77    54-69  69, 62
control        5930   63-111   40-81  91, 54
============== ====== ======== ====== ========

The port scheduler grew with the balance unit of release 1.1 and sits between
the two ports below the middle of the die.

Each channel now keeps to one quadrant: channels 0 and 1 on the left, above
and below row 50, and channels 2 and 3 on the right. The field store lies
along the top edge under its data pins in banks 0 and 1, with the SDRAM
controller in columns 35-84 of rows 2-16. The port scheduler sits in the
middle of the die between the two ports. In the ninth run each port's
gearbox sat beside its lanes (port A in columns 2-8, port B in columns
120-124), while both packetizers sat near the scheduler, port A's centred at
column 56 and port B's at column 78, so port A's packetizer was about 50
columns from its lanes. The release run keeps the same shape, with port A's
cells spread over columns 17-87, and the byte clock keeps 14.7 % to spare on
its worst seed. Port A's packetizer is no longer on the far side of the die,
as it was in the sixth run (columns 3-119).

Timing by clock
---------------

The table gives the lowest frequency of the four seeds for each clock, before
the floorplan and the field store changes (sixth run, debf3ce), in the release
run of 1.0 (145c33d) and in the release run of 1.1 (a1c6c14). The run record
holds every seed.

============ ======= ============== ========= ============== ========= ============== =========
Clock        Target  Sixth run      Margin    Release 1.0    Margin    Release 1.1    Margin
             MHz     worst seed               worst seed               worst seed
============ ======= ============== ========= ============== ========= ============== =========
clk_mem      135.01  116.52 (1)     -13.7 %   142.82 (23)    5.8 %     145.03 (11)    7.4 %
clk_dec      81.00   87.49 (23)     8.0 %     95.45 (1)      17.8 %    86.78 (1)      7.1 %
clk_byte     74.25   93.36 (37)     25.7 %    85.16 (11)     14.7 %    88.35 (11)     19.0 %
sclk_a       148.50  156.96 (1)     5.7 %     157.98 (1)     6.4 %     273.90 (23)    84.4 %
sclk_b       148.50  247.77 (23)    66.8 %    203.50 (23)    37.0 %    201.29 (37)    35.5 %
clk_ref      27.00   74.44 (11)     175.7 %   55.97 (1)      107.3 %   58.02 (23)     114.9 %
============ ======= ============== ========= ============== ========= ============== =========

In release 1.1 the worst dec paths are mostly route, 8.3 to 9.5 ns of about
11 ns, inside frame timers whose cells spread towards the field store and from
the global copy of the dec reset. The frame timer's tick evaluation, which
limited dec in the trial runs, is split over two cycles (run record). sclk_a
gained from the clock lane's reset stage on a rising edge.

The layout of main at 857c2ce (``make pnr``, *Place and route* run record,
*Margin on every seed*, run 8) meets every clock on all four seeds with no
hold violation and at least 14.0 % on each. Its worst seeds are byte 89.22
MHz (20.2 %, seed 11), dec 92.35 (14.0 %, seed 23), mem 158.58 (17.5 %,
seed 37), sclk_a 233.32 (57.1 %, seed 37) and sclk_b 172.71 (16.3 %, seed
11). Two cones that the placer had spread are gone: port A's link ready,
formed beside the gearbox's memory near the lane pins, now reaches the
port's logic through a register, and the SDRAM controller's refresh
request, whose flip-flop had a constant data input and was packed alone
47 tiles from the command choice on one seed, is formed by a LUT. The
release run of 1.4 (bafa8b2) met every clock on its four seeds with dec at
4.4 % on seed 37.

The release run of 1.3 (786b93b) met every clock on all four seeds with no
hold violation and at least 7.6 % on each. Its worst seeds are byte 85.81 MHz
(15.6 %, seed 1), dec 87.12 (7.6 %, seed 23), mem 145.94 (8.1 %, seed 11),
sclk_a 170.53 (14.8 %, seed 11) and sclk_b 192.31 (29.5 %, seed 11). Seed 11
had missed mem by 1.0 % on the SDRAM controller's choice of the ACTIVE row,
which waited for the column decision; the controller now chooses the row
from the ACTIVE decision alone (*Place and route* run record).

The release run of 1.2 (98771bd) met every clock on all four seeds with no
hold violation. Its worst seeds are byte 75.59 MHz (1.8 %, seed 1), dec 85.59
(5.7 %, seed 23), mem 138.50 (2.6 %, seed 37), sclk_a 171.12 (15.2 %, seed
23), sclk_b 206.48 (39.0 %, seed 1) and ref 58.49 (seed 11). The byte path
of seed 1 runs from the link state into the scheduler's entry logic
(*Place and route* run record).

The seed of each worst figure is given in parentheses. The ninth run met every
clock on all four seeds with no hold violation. It was made on the RTL of the
seventh run (d926315) with the flow of f7cbb3e, because main's tree from
fbfa001 stopped before routing on the edge clock of its 90-degree clock lane,
which took CLKOS2. With that clock moved to CLKOS (145c33d), the release run
met every clock on all four seeds (23, 1, 11 and 37) with no hold violation,
on the whole design with the register, status and clock lane changes. The
``sclk_90`` clocks of the clock lanes have no timed path of their own (1154.7
MHz is the I/O cell limit), and their paths from sclk are bounded by the
crossing check. The mem margin is the thinnest. In release 1.2 its worst path
was the gray-to-binary decode of a read FIFO pointer inside ``ks_cdc_fifo``,
nine LUTs in a chain. Since release 1.3 each bit of the decode is written as
a parity of its own, and synthesis builds a tree for each.

Long paths
----------

Six kinds of path crossed the die in earlier runs. Each now has a
structural fix:

* Domain resets. Every unit in dec, mem and byte takes its own reset copy,
  and the field store's copies drive DCCAs. Each CSI-2 clock lane retimes its
  sclk reset on a rising edge ahead of its falling-edge stage. The field store
  clears its read and write credits from a register of each channel, so the
  reset no longer reaches their LSR through logic.
* SDRAM pins. Every pin has two fabric stages on each side and its own reset
  synchronizer, so no single net runs from the field store to bank 8 in the
  bottom corner. The placer still left both stages of a pin beside the field
  store at times, with 6.9 to 7.6 ns of route to the pad, so
  ``flow/floorplan.py`` binds each data pin's stage next to its I/O register
  beside the pad and the stage before it halfway between the pad and the
  field store's block RAM row. The last drive enable stage is packed with
  its inverter LUT and is left to the placer, because nextpnr stopped when
  that flip-flop was bound alone. The 64 drive enable stages share their input, and synthesis
  merged them into one chain until the stages were kept, so one pin's stage
  drove the pads of all 64 (mem 2.6 % in the release 1.2 run, on pin 26's
  stage to the pad of pin 62). ``make synth`` now checks that every data and
  drive enable I/O register is fed by a flip-flop of its own pin.
* Field store read words. The read FIFOs of the bottom channels sit with the
  field store at the top of the die. Each channel sends its requests and
  takes its words through credit links, with registered entries forward and
  registered credits back (*Field store*, *Credit links*), so no valid and
  ready product is shared across the die. The de-interlacer keeps its read enable as a net of its
  own, and a word that arrives only selects between counts formed from
  registers.
* Link state. The port scheduler registers each port's ``port_running``, so
  a byte reset copy no longer reaches every channel's entry logic in one
  cycle. Each gearbox's reset bridge takes its own byte reset copy, so the link
  ready that the packetizer, scheduler and line SRAM wait on no longer
  starts at the port's copy in the middle of the die.
* Crossings. Each crossing net ends at a synchronizer close to its
  destination, and ``flow/crossings.py`` bounds its routed delay by the
  shorter of its two clock periods.
* Channel hard blocks. Each channel's multipliers and block RAMs are held in
  the rows beside its ADC pins.

A seventh kind is fixed in synthesis. nextpnr places the eight flip-flops
of a logic tile only if they share one clock and one set/reset net, so a
flip-flop with a reset net of its own claims a whole tile, and at 72 % of the
LUTs the static placer's strict legaliser found such a tile only across the
die from the flip-flop's logic. yosys takes every conditional clear as a
synchronous reset, and the release 1.3 tree had 827 clock and reset groups.
``flow/synth.tcl`` therefore folds a synchronous reset that fewer than eight
flip-flops use into the LUT in front of them (426 groups are left, and the
fold saved LUTs), and ``make synth`` fails if more than 32 flip-flops
outside the pad files remain in such small groups
(``synth-control-sets``, with a planted negative). The reset bridges of the
crossings also form their state as plain next-state logic.

The same flow maps logic into LUTs of at most five inputs. A wider function
becomes a LUT6 or LUT7 macro of two or four slices, which the legaliser can
place only where no other macro sits; with 563 such macros the strict
legaliser did not finish on any of the four seeds in 37 minutes, and without
them every seed placed and routed in about 20 minutes (run record,
*Release 1.3, legaliser*).

``flow/near_critical.py`` lists, for each clock and seed, the blocks whose
endpoints arrive after 85 % of the cycle, and ``make pnr`` prints it for every
seed. Read it before you change the floorplan, because the timing report names
only one path for each clock.

Block RAM port collisions
-------------------------

The DP16KD and PDPW16KD entries of the FPGA Libraries Reference Guide and the
write mode section of the ECP5 and ECP5-5G Memory Usage Guide give no value
for a read on one port of a word that the other port writes on the same edge.
The cell library of yosys describes only what a port returns for its own
write (the old word in READBEFOREWRITE, the new word in WRITETHROUGH, the
output unchanged in NORMAL) and declares no behaviour across the ports. No
memory of the design uses the value of such a read. The table lists every
memory of the mapped netlist, per channel unless the row says otherwise.

============================ ========================== =========== =========================================================
Memory                       Cells                      Clocks      Why no read depends on a collision
============================ ========================== =========== =========================================================
Comb line stores C and P     DP16KD 36-bit pair, 2      dec         The comb reads one word of each per baseband sample, at
                                                                    least 8 cycles apart, and writes that word 1 cycle (C) or
                                                                    6 cycles (P) after reading it, so the ports never meet.
Video delay                  DP16KD 4-bit, 3            dec         It is read only on a remodulator step, about 3710 of its
                                                                    4096 words behind the write.
Sine and phase tables        DP16KD 18-bit, 5           dec         Read only.
De-interlacer line and       DP16KD 36-bit pair, 7      dec         The ports meet in the block, because the RTL reads the
alpha stores                                                        old word of the address it writes. yosys delays each
                                                                    write by a cycle and forwards it past the block when the
                                                                    addresses match, so the block's value is discarded.
Line SRAM, two banks         DP16KD 9-bit, 4 a bank     dec, byte   A slot's line and snapshot words are read only after its
                                                                    entry is complete, and written again only after its
                                                                    retire step has crossed back. The read port also reads
                                                                    on idle cycles, and such a read can meet a write, but
                                                                    only an issued read fills the output buffer.
Field store FIFOs (16 in     PDPW16KD with output       dec, mem    A word is fetched only after its write pointer has
all)                         register                               crossed, and written again only after the fetch has
                                                                    crossed back. A load of the output register without a
                                                                    fetch rereads the next word, which may be under write,
                                                                    but that word is marked invalid and fetched again.
Register counters,           TRELLIS_DPR16X4            each one    The read is asynchronous and registered, so it always
FIFO tags, event queues,                                            returns the word before the edge. The counter RAM also
gearboxes, small queues                                             forwards an entry written on the edge of its next visit.
============================ ========================== =========== =========================================================

The chroma memories (``ks_chroma_ram``) carry the ``no_rw_check`` attribute,
so yosys maps them straight onto their blocks. Without it yosys adds the
delayed write and bypass of the de-interlacer row, 127 flip-flops and 68
logic cells a channel (3516 against 3448 logic cells for ``ks_chroma`` out of
context, seed 23, at 143.0 and 148.3 MHz). The attribute moves the duty to the RTL, and
``ks_chroma_ram`` reports a read of the word being written in simulation
(Verilator stops on it, Icarus also holds the read as unknown). The video
delay used to read address 0 on every cycle until the first remodulator step,
which met the write of the first sample after each reset.

The DP16KD and PDPW16KD models in ``tb/prims`` spoil such a read and print
the first four of each block. In Icarus the word reads as unknown, and in
Verilator, which has two states, it reads as the inverted old word, so that a
compare against the RTL fails. Two edges count as the same edge when they
fall at the same simulation time, so the models also flag coincident edges
of two clocks. The clock crossings above rest on their pointers, not on the
model.

``make netlist_prims`` runs these checks:

=================================== ================================================================
Check                               What must hold
=================================== ================================================================
``netlist_ram_models_icarus``,      every shape of DP16KD and PDPW16KD spoils a same-edge read of
``netlist_ram_models_verilator``    a word that the other port writes, and returns every other read
                                    clean, including the other nibble of a 4-bit slot and the old
                                    and new word of a port's own READBEFOREWRITE and WRITETHROUGH write
``netlist_ram_models_negative``     the same bench, expecting the old word, fails
``netlist_dp16kd_collision``,       a model copy that never finds a collision fails the bench
``netlist_pdpw16kd_collision``
``netlist_dp16kd``                  the mapped chroma memories equal their RTL under random traffic
                                    that reads the word written on the edge before
``netlist_prim_collide_negative``   the same bench with same-edge reads of the chroma memories fails
``netlist_chroma_collisions``       ``ks_chroma`` in Icarus, 24000 cycles over two resets, reports no
                                    same-edge read and sends no unknown sample
``netlist_chroma_collisions_``      a copy whose video delay reads on every cycle is reported (one
``negative``                        read after each reset)
=================================== ================================================================
