Release notes
=============

Release 1.5
-----------

Release 1.5 is the image of commit 857c2ce. It restructures the deep cones
that the placer spread (review case X22). Its one change of behaviour is
that a port sees its link come up and go down one byte cycle later. Its register
file reads ``VERSION`` 1 and ``REVISION`` 5. Every figure below comes from
one ``make release`` run of that commit, from a fresh clone with an empty
build folder (run record ``runs/release_1_5.md``), unless a row names
another run. The layout was run from synthesis, and no engineering change
order was made.

=================== ===========================================================
Bitstream           ``kingsnake_top.bit``, 1,512,135 bytes, SHA-256
                    ``91942b9981a73de97a25cca7255d65ff41f8f810b64d615ae67a54fa770734e0``
``SOURCE_ID``       0xd76bf569
Device              LFE5U-85F, speed grade 8, CABGA381
Committed seed      23, with seeds 1, 11 and 37 also run
=================== ===========================================================

What changed
~~~~~~~~~~~~

* The resampler's line tick, tilt take and tilt queue pop come from four
  flags that hold the comparisons of the present cycle, each formed in the
  cycle before (*Decode chain*). ``resampler-flags-proof`` proves each equal
  to its comparison after reset.
* The decoder registers its line tick, kind and locked outputs from the
  next values of the resampler's and the flywheel's registers.
* Each port's gearbox runs its reset bridge on a byte reset copy of its own,
  and one register carries the bridge's link ready to the gearbox's write
  side and to the sequencer, so both see the link one byte cycle after the
  handshake (*CSI-2 port*, *Gearbox*; *Clocks and resets*).
* The SDRAM test forms the flip flag and the column tests of a read word a
  stage earlier. The SDRAM controller forms its refresh request as plain
  logic, proven equal to the release 1.4 controller.
* The floorplan binds the two reset copies that drive DCCAs beside the
  DCCAs, and each SDRAM data pin's fabric stages beside its pad and halfway
  to the field store's block RAM row (*Floorplan*).
* ``make pnr`` writes a ``pnr-margin-seed-N`` line for each seed, which
  fails unless every clock is at least 5 % above its target.
* ``REVISION`` reads 5. The register map is that of release 1.4.

The whole design takes 61,094 LUT4 after pack against 60,195 in release
1.4 (+899, +1.5 %).

What is met
~~~~~~~~~~~

========================================= ====================================================
Target                                    Result
========================================= ====================================================
Whole function at full size               four channels, both ports, the real pinout (166
                                          ports on 176 balls)
Resources after pack                      61,094 LUT4 (73.0 %), 53,120 FF, 116 of 208 EBR,
                                          92 of 156 MULT18X18D, 3 of 4 PLLs
Every clock met, hold too                 on all four seeds, no hold violation, at least
                                          14.0 % on every clock and seed
Crossings bounded in the routed delays    16 clock pairs within their bounds, eight listed
                                          held words, the SDRAM test result 3.62 ns and the
                                          ADC check word 2.59 ns against 74.07 ns, planted
                                          faults refused
Dec resets that cut a line SRAM entry     ``unit_output`` 312 checks, ``tb_dec_cut_embedded``
                                          and ``tb_dec_cut_line`` 16 checks
SDRAM test                                eight top-level scenarios (268 checks) with the
                                          result read over I2C, no packet lost
ADC input check                           stuck and shorted bits on their channel only, no
                                          one-sample marker lost (85 checks)
Cameras without lock                      no-signal frames at the nominal rate beyond the
                                          line-lock range (150 checks), after sync loss and
                                          while drifting back into the range (62 checks)
Acceptance scenarios at 720 lines         ten scenarios match the bit-exact model frame for
                                          frame with every embedded payload and no receiver
                                          error; bringup latency at most 742.53 of 750 line
                                          periods; unplug relock in 4.03 fields
Full-length rates                         720 lines a frame, lane load 37.7 % a port, every
                                          frame start within the bounds of *CSI-2 ports*,
                                          *Frame start timing*
Line coverage                             96.9 % of 4,543 RTL lines (target 90 %)
Four-state run after reset                2,474,501 checks, no unknown control output
Smoke test on the synthesized netlist     26 of 26 checks on the ``synth_ecp5`` netlist
Murphi models                             both pass, all 12 planted faults found
Planted faults                            M1 to M8 and M13 to M17 caught, M9 to M12
                                          equivalent
Checks of the release run                 3724 passed, 10 listed misses, none failed
========================================= ====================================================

=========== ======= ============ ============ ============ ============ ============
Clock       Target  Seed 23      Seed 1       Seed 11      Seed 37      Margin
            MHz
=========== ======= ============ ============ ============ ============ ============
clk_byte    74.25   91.26        90.46        89.22        91.94        20.2 %
clk_dec     81.00   92.35        96.42        94.79        99.20        14.0 %
clk_mem     135.01  174.28       177.71       180.64       158.58       17.5 %
clk_ref     27.00   87.94        89.08        86.87        87.83        221.7 %
sclk_a      148.50  249.75       284.82       259.20       233.32       57.1 %
sclk_b      148.50  260.21       295.33       172.71       231.37       16.3 %
=========== ======= ============ ============ ============ ============ ============

What is open
~~~~~~~~~~~~

The known-issues list of ``README.md`` gives every open point with its
reason. The points that bear on a board or a system are these:

* The ten listed misses of the release run: four equivalent planted faults
  of the timestamp read, the late-line scenario, which can no longer run a
  line SRAM dry, and the four-channel overlap of the relock at stamp 1200
  and of the drift run in failover (82.7 % of each lane for a few line
  periods).
* The margins rest on where the placer puts a few deep cones; an edit of
  the RTL moves them by several per cent, and ``pnr-margin-seed-N`` fails
  any seed under 5 %.
* The ADC input check shows a short only between neighbouring bits.
* The frame start of the first live frame after a relock can leave the port
  up to 43.33 us late with two channels on a port. The bound with three or
  four channels in failover is not derived.
* ``SOURCE_ID`` does not hash the tool versions.
* The CSI-2 lane skew budget misses the D-PHY limit when its terms are added
  linearly, and the I/O budgets use assumed FPGA figures and a stand-in SDRAM
  data sheet.

Release 1.4
-----------

Release 1.4 is the image of commit bafa8b2. It mends the line SRAM's
black words after a dec reset and changes nothing else in the RTL,
constraints or flow settings of release 1.3, apart from the revision. Its
register file reads ``VERSION`` 1 and ``REVISION`` 4. Every figure below comes
from one ``make release`` run of that commit, from a fresh clone with an
empty build folder (run record ``runs/release_1_4.md``), unless a row names
another run. The layout was run again from synthesis, and no engineering
change order was made.

=================== ===========================================================
Bitstream           ``kingsnake_top.bit``, 1,499,515 bytes, SHA-256
                    ``3c1b184aca9d06a4b713c70b3daed78d018d8001e99f7df2cb6ed4f3bb2cadde``
``SOURCE_ID``       0x0a4b6eba
Device              LFE5U-85F, speed grade 8, CABGA381
Committed seed      23, with seeds 1, 11 and 37 also run
=================== ===========================================================

What changed
~~~~~~~~~~~~

* A dec reset that drops a channel's line SRAM crossing while an entry is
  on the lanes no longer blackens the first two words of the channel's next
  entry. In release 1.3 these were bytes 0 to 7 of the next frame's
  embedded-data payload (format, lock state, gain, clamp and the low half
  of the field count) or the first four pixels of its line 0. Only the entry
  in progress at the drop now ends in black (*Output path*, *Resets*, and
  review case X21).
* ``REVISION`` reads 4. The register map is that of release 1.3.
* The decode quality thresholds are those set before the decode RTL
  (*Decode quality*, *Thresholds*), 0.3 to 0.5 dB above the ones that
  release 1.3 was checked against. The decode chain meets them at every
  scene and offset with noise seed 7, and with seeds 1 to 13
  (``runs/decode_quality.md``, run of d596826).

Changes to the testbenches and CI:

* The output unit bench sweeps a dec reset over every byte cycle of a start
  entry with the embedded-data packet and of lines 1 and 2
  (``reset_cut_hold``, ``reset_cut_start``, ``reset_cut_wait``,
  ``reset_cut_line``). The top-level scenarios ``tb_dec_cut_embedded`` and
  ``tb_dec_cut_line`` aim dec resets into port A's frame start,
  embedded-data and line bursts and between entries. Each fails on the
  release 1.3 line SRAM.
* *CSI-2 ports*, *Frame start timing* derives the steady and post-relock
  frame start waits for any D-PHY counts and two to four channels on a port.
  The acceptance, off-range and flywheel scenarios and ``tb_port_full``
  judge their port intervals against them instead of a fixed 12 us, each
  with a planted interval beyond each bound refused
  (``runs/frame_start_wait_1_3.md``, run of f850f90).
* ``tb_port_maxima_two`` judges the port intervals of two channels on each
  port at the D-PHY maxima, with the cameras at distinct rates and phases so
  that a frame start passes the other channel's entries.
* ``.ci/run`` fails plainly with less than 20 GiB free, the planted-fault
  runner keeps only the results of each judged copy, and ``make test`` runs
  the top-level scenarios through one pool, longest first
  (``runs/ci_room.md``).

The whole design takes 60,195 LUT4 after pack against 60,191 in release
1.3 (+4).

What is met
~~~~~~~~~~~

========================================= ====================================================
Target                                    Result
========================================= ====================================================
Whole function at full size               four channels, both ports, the real pinout (166
                                          ports on 176 balls)
Resources after pack                      60,195 LUT4 (72.0 %), 53,100 FF, 116 of 208 EBR,
                                          92 of 156 MULT18X18D, 3 of 4 PLLs
Every clock met, hold too                 on all four seeds, no hold violation; at least
                                          6.5 % on the committed seed, dec 4.4 % on seed 37
Crossings bounded in the routed delays    16 clock pairs within their bounds, eight listed
                                          held words, the SDRAM test result 3.34 ns and the
                                          ADC check word 1.68 ns against 74.07 ns, seven
                                          planted faults refused
Dec resets that cut a line SRAM entry     the next entry of the channel whole after every
                                          swept reset (``unit_output``, 312 checks) and at
                                          the receiver (``tb_dec_cut_embedded``,
                                          ``tb_dec_cut_line``, 16 checks)
SDRAM test                                eight top-level scenarios (268 checks) with the
                                          result read over I2C, no packet lost
ADC input check                           stuck and shorted bits on their channel only, no
                                          one-sample marker lost (85 checks)
Cameras without lock                      no-signal frames at the nominal rate beyond the
                                          line-lock range (150 checks), after sync loss and
                                          while drifting back into the range (62 checks)
Acceptance scenarios at 720 lines         ten scenarios match the bit-exact model frame for
                                          frame with every embedded payload and no receiver
                                          error; bringup latency at most 742.67 of 750 line
                                          periods; unplug relock in 4.03 fields
Full-length rates                         720 lines a frame, lane load 37.7 % a port, every
                                          frame start within the bounds of *CSI-2 ports*,
                                          *Frame start timing*
Line coverage                             96.9 % of 4,503 RTL lines (target 90 %)
Four-state run after reset                2,474,501 checks, no unknown control output
Smoke test on the synthesized netlist     26 of 26 checks on the ``synth_ecp5`` netlist
Murphi models                             both pass, all 12 planted faults found
Planted faults                            M1 to M8 and M13 to M17 caught, M9 to M12
                                          equivalent
Checks of the release run                 3708 passed, 10 listed misses, 1 failed (the
                                          full-array SDRAM test bench's cell scenario on
                                          its time limit, passed when run again)
========================================= ====================================================

=========== ======= ============ ============ ============ ============ ============
Clock       Target  Seed 23      Seed 1       Seed 11      Seed 37      Margin
            MHz
=========== ======= ============ ============ ============ ============ ============
clk_byte    74.25   93.38        90.18        88.68        90.32        19.4 %
clk_dec     81.00   97.27        87.04        95.03        84.60        4.4 %
clk_mem     135.01  143.84       146.52       149.01       146.31       6.5 %
clk_ref     27.00   78.52        82.37        85.10        86.44        190.8 %
sclk_a      148.50  177.90       177.90       186.46       181.55       19.8 %
sclk_b      148.50  292.06       263.64       246.31       269.76       65.9 %
=========== ======= ============ ============ ============ ============ ============

What is open
~~~~~~~~~~~~

The known-issues list of ``README.md`` gives every open point with its
reason. The points that bear on a board or a system are these:

* The ten listed misses of the release run: four equivalent planted faults
  of the timestamp read, the late-line scenario, which can no longer run a
  line SRAM dry, and the four-channel overlap of the relock at stamp 1200
  and of the drift run in failover (82.7 % of each lane for a few line
  periods).
* One check of the release run failed: the cell scenario of
  ``unit_sdram_test_full`` passed its 300 s limit beside the full-size runs.
  Its limit is now 1200 s, and it passes when run again
  (``runs/release_1_4.md``).
* dec keeps 4.4 % on seed 37, under the 5 % of release 1.3's seeds. The
  committed seed keeps 20.1 % on dec and 6.5 % on mem.
* The ADC input check shows a short only between neighbouring bits.
* The frame start of the first live frame after a relock can leave the port
  up to 43.33 us late with two channels on a port. The bound with three or
  four channels in failover is not derived.
* ``SOURCE_ID`` does not hash the tool versions.
* The CSI-2 lane skew budget misses the D-PHY limit when its terms are added
  linearly, and the I/O budgets use assumed FPGA figures and a stand-in SDRAM
  data sheet.

Release 1.3
-----------

Release 1.3 is the image of commit 786b93b. Its register file reads
``VERSION`` 1 and ``REVISION`` 3. Every figure below comes from one
``make release`` run of that commit, from a fresh clone with an empty build
folder (run record ``runs/release_1_3.md``), unless a row names another run.

=================== ===========================================================
Bitstream           ``kingsnake_top.bit``, 1,500,369 bytes, SHA-256
                    ``e13e272d86efa54e7c45b52511faa87c2a659bf8693fe7cbdebfcf8c2c35f040``
``SOURCE_ID``       0xd26eac42
Device              LFE5U-85F, speed grade 8, CABGA381
Committed seed      23, with seeds 1, 11 and 37 also run
=================== ===========================================================

What changed
~~~~~~~~~~~~

* An SDRAM test for the factory and for board bring-up runs in the mem
  domain on a write of ``MEM_TEST_START``. It walks a one and a zero over the
  64 data lines, writes every power-of-two word address of the controller's
  mapping, checks each device's DQM line and writes the whole array that the
  field store uses with a pseudo-random sequence and then its complement,
  in about 56 ms at 135 MHz. The result (phase, error count, first failing
  word and a 64-bit mask) is read over I2C as one coherent set. The channels
  send store-not-ready frames at the nominal rate during the test and lose
  no packet (*Field store*, *SDRAM test*, and *Board test*).
* Each channel keeps an ADC input check beside its clamp input: the bits
  seen high and low, the neighbouring bit pairs seen apart and the lowest
  and highest sample, read coherently over I2C and moved to a shadow by the
  read of their first byte (*Decode chain*, *ADC input check*).
* ``SOURCE_ID`` (0x0005 to 0x0008) holds a hash of the RTL, constraints and
  flow settings, computed by the flow without the seed, so that two builds
  between releases can be told apart.
* Every frame that is not live, of a lost camera or of one beyond the
  line-lock range, takes its slot and lines from the frame timer's nominal
  3600-cycle flywheel, so it leaves at the nominal 33.333 ms. In release 1.2
  a camera beyond the range sent its frames at its own rate.
* In failover a frame dropped for its open virtual channel counts as
  skipped, so the channel sends its next frame.
* The closure work of release 1.3: the link state reaches the channels'
  entry logic through a registered copy, the SDRAM output-enable stage of
  each pin stays beside its pin, the controller chooses the ACTIVE row
  apart from the column decision, and synthesis maps LUTs of at most five
  inputs and folds small synchronous resets, which the static placer needs
  at this fill (*Floorplan*).

Growth of the design
~~~~~~~~~~~~~~~~~~~~

LUT4 after pack, each unit alone with ``make ooc`` in the release 1.3 flow,
at 98771bd (release 1.2) and at 86e2d73 (run record ``runs/growth_1_3.md``).
The release changes only the reset bridge's initial values and the SDRAM
controller after 86e2d73, so the field store is given at 4614b03, whose RTL
is the release's.

================================== ======= ======= ==================
Unit                               1.2     1.3     Growth
================================== ======= ======= ==================
Channel (each of four)             11,335  11,798  +463 (+4.1 %)
Field store                        3,919   5,323   +1,404 (+35.8 %)
Control block                      3,141   3,863   +722 (+23.0 %)
Port scheduler with balance        1,021   1,061   +40 (+3.9 %)
Packetizer                         216     216     0
Sequencer                          525     525     0
Gearbox                            228     229     +1
Whole design                       55,117  60,191  +5,074 (+9.2 %)
================================== ======= ======= ==================

The whole design is packed by ``make synth`` in the same flow, at 98771bd
and in the release run. The SDRAM test engine accounts for most of the
field store's growth, and the ADC input check and the flywheel for the
channel's. The control block gained the SDRAM test and ADC check result
loops (held words of 111 and 196 bits) and ``SOURCE_ID``.

What is met
~~~~~~~~~~~

========================================= ====================================================
Target                                    Result
========================================= ====================================================
Whole function at full size               four channels, both ports, the real pinout (166
                                          ports on 176 balls)
Resources after pack                      60,191 LUT4 (72.0 %), 53,100 FF, 116 of 208 EBR,
                                          92 of 156 MULT18X18D, 3 of 4 PLLs
Every clock met, hold too                 on all four seeds with at least 7.6 %, no hold
                                          violation
Crossings bounded in the routed delays    16 clock pairs within their bounds, eight listed
                                          held words, the SDRAM test result 3.00 ns and the
                                          ADC check word 1.69 ns against 74.07 ns, seven
                                          planted faults refused
SDRAM test                                eight top-level scenarios (268 checks) with the
                                          result read over I2C, no packet lost; the engine
                                          bench finds ten planted board faults with phase,
                                          address and mask
ADC input check                           stuck and shorted bits on their channel only, no
                                          one-sample marker lost (85 checks)
Cameras without lock                      no-signal frames at the nominal rate beyond the
                                          line-lock range (142 checks), after sync loss and
                                          while drifting back into the range (58 checks)
Acceptance scenarios at 720 lines         ten scenarios match the bit-exact model frame for
                                          frame with every embedded payload and no receiver
                                          error; bringup latency at most 742.67 of 750 line
                                          periods; unplug relock in 4.03 fields
Full-length rates                         720 lines a frame, lane load 37.7 % a port, every
                                          frame start within the bounds of *CSI-2 ports*,
                                          *Frame start timing*
Line coverage                             96.9 % of 4,502 RTL lines (target 90 %)
Four-state run after reset                2,474,501 checks, no unknown control output
Smoke test on the synthesized netlist     26 of 26 checks on the ``synth_ecp5`` netlist
Murphi models                             both pass, all 12 planted faults found
Planted faults                            M1 to M8 and M13 to M17 caught, M9 to M12
                                          equivalent
Checks of the release run                 3589 passed, 10 listed misses, none failed
========================================= ====================================================

=========== ======= ============ ============ ============ ============ ============
Clock       Target  Seed 23      Seed 1       Seed 11      Seed 37      Margin
            MHz
=========== ======= ============ ============ ============ ============ ============
clk_byte    74.25   85.83        85.81        92.47        94.34        15.6 %
clk_dec     81.00   87.12        92.82        93.14        97.13        7.6 %
clk_mem     135.01  158.13       147.02       145.94       157.46       8.1 %
clk_ref     27.00   77.00        86.90        80.98        82.69        185.2 %
sclk_a      148.50  177.81       173.16       170.53       173.19       14.8 %
sclk_b      148.50  271.81       261.37       192.31       267.52       29.5 %
=========== ======= ============ ============ ============ ============ ============

What is open
~~~~~~~~~~~~

The known-issues list of ``README.md`` gives every open point with its
reason. The points that bear on a board or a system are these:

* The ten listed misses of the release run: four equivalent planted faults
  of the timestamp read, the late-line scenario, which can no longer run a
  line SRAM dry, and the four-channel overlap of the relock at stamp 1200
  and of the drift run in failover (82.7 % of each lane for a few line
  periods).
* The ADC input check shows a short only between neighbouring bits.
* The frame start of the first live frame after a relock can leave the port
  up to 43.33 us late with two channels on a port. The bound with three or
  four channels in failover is not derived.
* ``SOURCE_ID`` does not hash the tool versions.
* The CSI-2 lane skew budget misses the D-PHY limit when its terms are added
  linearly, and the I/O budgets use assumed FPGA figures and a stand-in SDRAM
  data sheet.

Release 1.2
-----------

Release 1.2 is the image of commit 98771bd. Its register file reads
``VERSION`` 1 and ``REVISION`` 2. Every figure below comes from one
``make release`` run of that commit, from a fresh clone with an empty build
folder (run record ``runs/release_1_2.md``), unless a row names another run.

=================== ===========================================================
Bitstream           ``kingsnake_top.bit``, 1,426,755 bytes, SHA-256
                    ``2006b6f4e4593a1dbe03fb9fdc98f12f66513a5ad2654d345532a8071275934a``
Device              LFE5U-85F, speed grade 8, CABGA381
Committed seed      23, with seeds 1, 11 and 37 also run
=================== ===========================================================

What changed
~~~~~~~~~~~~

* Each port has a normal and a failover virtual channel map
  (``VC_MAP``, ``VC_MAP_FAILOVER``). The scheduler takes a frame's virtual
  channel at its frame start entry and keeps it for every packet of the
  frame. A frame whose virtual channel is still open on its port is dropped
  whole, counted in ``VC_DROPS`` and flagged in ``IRQ_VC_STATUS``
  (*Interface*, *Virtual channels*).
* A 32-bit timestamp in dec cycles, cleared by the dec reset, goes into the
  embedded-data payload, now 20 bytes of format 0x02, and can be read over
  I2C as one coherent value from ``TIMESTAMP`` (0x0044 to 0x0047).
* Balanced failover restarts after a dec or byte reset with the first frames
  split by channel number, counts a frame cut by an sclk reset as sent, and
  never lets a channel skip two frames in a row after a relock. The rule in
  ``ks_port_balance`` is written as six named steps.
* The ROM table generator breaks ties by a stated rule, so it writes the same
  tables on every host.
* The resampler's job registers load on every cycle, and the decoder alone
  reaches 128.4 MHz against 108.
* A simulation check in ``ks_line_sram`` stops a run in which a frame's
  snapshot is overwritten before its start entry is written.

Growth of the port side and the control block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

LUT4 after pack, each unit alone with ``make ooc`` at a1c6c14 and 59dbd51,
which holds the release 1.2 RTL of both (run record ``runs/growth_1_2.md``).

================================== ======= ======= =======
Unit                               1.1     1.2     Growth
================================== ======= ======= =======
Packetizer                         233     233     0
Port scheduler with balance        1,101   1,248   +147
Sequencer                          648     648     0
Gearbox                            230     230     0
Port side                          2,212   2,359   +6.6 %
Control block                      3,180   3,529   +11.0 %
================================== ======= ======= =======

What is met
~~~~~~~~~~~

========================================= ====================================================
Target                                    Result
========================================= ====================================================
Whole function at full size               four channels, both ports, the real pinout (166
                                          ports on 176 balls)
Resources after pack                      55,682 LUT4 (66.6 %), 47,691 FF, 116 of 208 EBR,
                                          92 of 156 MULT18X18D, 3 of 4 PLLs
Every clock met, hold too                 on all four seeds, no hold violation
Crossings bounded in the routed delays    16 clock pairs within their bounds, the timestamp
                                          held word 1.46 ns against 74.07 ns, six planted
                                          faults refused
Acceptance scenarios at 720 lines         ten scenarios match the bit-exact model frame for
                                          frame with every embedded payload and no receiver
                                          error. No frame start on an open VC at three
                                          switches with distinct maps
Full-length rates                         720 lines a frame, lane load 37.7 % a port
Line coverage                             96.8 % of 3,832 RTL lines (target 90 %)
Four-state run after reset                2,474,501 checks, no unknown control output
Smoke test on the synthesized netlist     26 of 26 checks on the ``synth_ecp5`` netlist
Murphi models                             both pass, all 12 planted faults found
Checks of the release run                 2793 passed, 13 listed misses, 4 failed (below)
========================================= ====================================================

=========== ======= ============ ============ ============ ============ ============
Clock       Target  Seed 23      Seed 1       Seed 11      Seed 37      Margin
            MHz
=========== ======= ============ ============ ============ ============ ============
clk_byte    74.25   88.39        75.59        89.18        80.91        1.8 %
clk_dec     81.00   85.59        87.50        86.90        90.74        5.7 %
clk_mem     135.01  143.02       144.61       145.35       138.50       2.6 %
clk_ref     27.00   64.79        59.10        58.49        58.54        116.6 %
sclk_a      148.50  171.12       244.80       213.77       174.83       15.2 %
sclk_b      148.50  270.93       206.48       244.80       250.94       39.0 %
=========== ======= ============ ============ ============ ============ ============

What is open
~~~~~~~~~~~~

The known-issues list of ``README.md`` gives every open point with its
reason. The points that bear on a board or a system are these:

* The four failures of the release run are the interval checks of the two
  new reset scenarios, which stopped before each channel had three sent
  intervals. Lengthened after the release commit (c0b5a21), both pass every
  check on the release RTL.
* A camera that relocks while its port decimates, or cameras that lock one
  after another in failover, can still put four channels inside sent frames
  for a few line periods, within the relocked channel's first sent frame.
* In the release run a mem reset while port B carried all four channels gave
  one frame of vc0 and of vc1 that the models did not predict. The testbench
  harness took the field store from the models about 97 us before the reset
  reached the RTL. It was corrected after the release commit (933e16d), and
  the scenario passes every check on the release RTL.
* A camera beyond the line-lock range sends its no-signal frames at its own
  rate, up to 100 us a frame from the nominal rate.
* The byte clock keeps 1.8 % on seed 1, on the path from the link state to
  the scheduler's entry logic.
* The CSI-2 lane skew budget misses the D-PHY limit when its terms are added
  linearly, and the I/O budgets use assumed FPGA figures and a stand-in SDRAM
  data sheet.

Release 1.1
-----------

Release 1.1 is the image of commit a1c6c14. Its register file reads
``VERSION`` 1 and ``REVISION`` 1. Every figure below comes from one
``make release`` run of that commit, from a fresh clone with an empty build
folder (run record ``runs/release_1_1.md``), unless a row names another run.

=================== ===========================================================
Bitstream           ``kingsnake_top.bit``, 1,419,400 bytes, SHA-256
                    ``ffc3ab35e5805d46ab4b254bd423cb77d03306a16d425fc4f60319e45fb24b76``
Device              LFE5U-85F, speed grade 8, CABGA381
Committed seed      23, with seeds 1, 11 and 37 also run
=================== ===========================================================

What changed
~~~~~~~~~~~~

* Every frame a channel sends carries one embedded-data packet (data type
  0x12, 16 bytes) with the channel's lock state, gain and clamp words, field
  count, frame number and start reason, taken at the frame start tick
  (*Interface*, *Embedded data*). ``EMBEDDED_ENABLE`` (0x0026) switches it per
  channel and is on at reset.
* In failover the carrying port spreads the four channels' frames by their
  frame-start phase, so that normally at most three are inside sent frames
  at once, and no channel skips two frames in a row (*CSI-2 ports*,
  *Balanced failover*).
* The I2C slave takes a byte only when SCL falls after its eighth bit. A STOP
  or START in place of that bit used to write the byte. Repeated STARTs, cut
  bytes, other device addresses and reads past the last register are
  specified and tested.
* No read uses a block RAM's word for a same-edge write by the other port
  (*Floorplan*, *Block RAM port collisions*).
* A long acquisition line keeps a flywheel tick, so the frame in which a
  replugged camera returns stays within the frame-start interval.
* The frame timer evaluates a line tick in two steps, and the clock lane's
  reset is retimed on a rising edge, to hold dec and sclk timing.

Growth of the port side and the control block
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

LUT4 after pack, each unit alone with ``make ooc`` at 145c33d and a1c6c14
(run record ``runs/growth_1_1.md``).

================================== ======= ====================== =======
Unit                               1.0     1.1                    Growth
================================== ======= ====================== =======
Packetizer                         233     233                    0
Port scheduler with balance        710     1,101                  +391
Sequencer                          648     648                    0
Gearbox                            230     230                    0
Port side                          1,821   2,212                  +21.5 %
Control block                      3,188   3,180                  -0.3 %
================================== ======= ====================== =======

The embedded-data packet alone adds 34 LUT4 (1.9 %) to the port side. The
balanced failover rule adds the rest, so the port side misses the tenth
planned for it. The control block's figure moves by up to 1,100 LUT4 with the
LUT mapping alone (README known issues).

What is met
~~~~~~~~~~~

========================================= ====================================================
Target                                    Result
========================================= ====================================================
Whole function at full size               four channels, both ports, the real pinout (166
                                          ports on 176 balls)
Resources after pack                      55,272 LUT4 (66.1 %), 47,321 FF, 116 of 208 EBR,
                                          92 of 156 MULT18X18D, 3 of 4 PLLs
Every clock met, hold too                 on all four seeds, no hold violation. Worst seed:
                                          mem 145.03 MHz (target 135.01), dec 86.78 (81.00),
                                          byte 88.35 (74.25), sclk_a 273.90 and sclk_b 201.29
                                          (148.50)
Crossings bounded in the routed delays    16 clock pairs within their bounds, 20 sclk to
                                          ``sclk_90`` paths within their launch-to-capture
                                          time, four planted faults refused
Acceptance scenarios at 720 lines         bringup, unplug and failover match the bit-exact
                                          model frame for frame, every embedded-data
                                          payload included, with no receiver error.
                                          Latency at most 742.67 of 750 line periods,
                                          relock in 4.03 fields, longest unplug interval
                                          750.23 line periods, failover at most three
                                          channels at once and 37.34 % a lane over two
                                          frame periods
Full-length rates                         720 lines a frame, 22,501 line packets/s inside
                                          a frame, 37.7 % lane load a port
Line coverage                             96.4 % of 3,733 RTL lines (target 90 %)
Four-state run after reset                2,474,501 checks, no unknown control output;
                                          prepare times at the pads within their limits
Smoke test on the synthesized netlist     21 of 21 checks on the ``synth_ecp5`` netlist
Murphi models                             both pass, all 12 planted faults found
Checks of the release run                 1787 passed, 4 listed misses, 5 failed
                                          (below)
========================================= ====================================================

What is open
~~~~~~~~~~~~

The known-issues list of ``README.md`` gives every open point with its
reason. The points that bear on a board or a system are these:

* A camera that relocks while its port decimates can put a fourth channel
  inside a sent frame for a few line periods, 82.7 % of each lane, because
  its first live frame is always sent. The same happens while the cameras
  lock one after another in failover.
* The port side grew by 21.5 % against the tenth planned, because of the
  balanced failover rule.
* The decoder alone out of context reaches 106.4 MHz against the 108 MHz of
  its target. The whole design keeps 7.1 % on dec.
* The sent-interval negative of three failover scenarios was not rejected in
  the release run. It was corrected after the release commit (d0cf618).
  A progress line of ``tb_port_full_negative`` in its result file was
  counted as a fifth failure, and now goes to stderr (d38d834).
* The CSI-2 lane skew budget misses the D-PHY clock-to-data limit by 31 ps on
  each side when its terms are added linearly, and the I/O budgets use assumed
  FPGA figures and a stand-in SDRAM data sheet.
* ``OVERRUNS`` has not counted through the top level with a legal stimulus.

Release 1.0
-----------

Release 1.0 is the image of commit 145c33d. Its register file reads
``VERSION`` 1 and ``REVISION`` 0. Every figure below comes from one
``make release`` run of that commit, from a fresh clone with an empty build
folder, unless a row names another run. The bitstream is not kept in the
repository. You rebuild it with ``make release`` and compare it with the
checksum below.

=================== ===========================================================
Bitstream           ``kingsnake_top.bit``, 1,388,014 bytes, SHA-256
                    ``bc1b5aa00b96b24175d8a8764122444f5ff83be1580ca13eb9df7ef3525a2bfe``
Device              LFE5U-85F, speed grade 8, CABGA381
Committed seed      23, with seeds 1, 11 and 37 also run
=================== ===========================================================

What was met
~~~~~~~~~~~~

========================================= ====================================================
Target                                    Result
========================================= ====================================================
Whole function at full size               four channels, both ports, the real pinout (166
                                          ports on 176 balls)
Resources after pack                      53,137 LUT4 (63.5 %), 46,465 FF, 116 of 208 EBR, 92
                                          of 156 MULT18X18D, 3 of 4 PLLs
Every clock met, hold too                 on all four seeds, no hold violation. Worst seed:
                                          mem 142.82 MHz (target 135.01), dec 95.45 (81.00),
                                          byte 85.16 (74.25), sclk_a 157.98 and sclk_b 203.50
                                          (148.50)
Crossings bounded in the routed delays    16 clock pairs within their bounds, 20 sclk to
                                          ``sclk_90`` paths within their launch-to-capture
                                          time, with the check as corrected after the run
                                          (*Crossings*, *Crossing check*)
Acceptance scenarios at 720 lines         bringup, unplug and failover at 720 lines
                                          match the bit-exact model frame for
                                          frame with no receiver error. Frame
                                          intervals follow each camera within
                                          0.14 us, latency at most 742.67 of 750
                                          line periods, relock in 4.03 fields,
                                          failover at 37.32 % per lane. The
                                          replug frame is 750.32 line periods
                                          (open, below)
Full-length rates                         720 lines a frame, each channel's frame interval
                                          within 0.073 us of its camera's, 22,501 line
                                          packets/s inside a frame, 37.7 % lane load a port
Top-level testbench on short fields       every frame of 20 scenarios matches the bit-exact
                                          model, every counter at zero
Line coverage                             96.2 % of 3,490 RTL lines (target 90 %)
Four-state run after reset                497,201 checks, no unknown control output
Smoke test on the synthesized netlist     21 of 21 checks on the ``synth_ecp5`` netlist
Decode quality                            every scene above its threshold at -100 to +100 ppm
Checks of the release run                 1387 of 1391 pass. The four that fail
                                          are listed misses (README known
                                          issues)
========================================= ====================================================

What was open
~~~~~~~~~~~~~

The known-issues list of ``README.md`` gives every open point with its
reason. The points that bear on a board or a system are these:

* The CSI-2 lane skew budget of *I/O timing* misses the D-PHY clock-to-data
  limit by 31 ps on each side when its terms are added linearly, and meets it
  with 74 ps to spare as a root sum of squares. Two of its terms, the PLL
  phase error and the skew between the two edge clocks of a bank, are
  assumed, because the vendor's figures could not be read.
* The I/O budgets use assumed FPGA figures and a stand-in SDRAM data sheet.
  Every margin is positive with them.
* The line SRAM's ``OVERRUNS`` and ``UNDERRUNS`` counters have been driven
  only in the output unit bench, not through the top level.
* The frame in which a replugged camera returns is 750.32 line periods long,
  against the 750 between frame starts that *Specification* gives, because
  it holds the decoder's acquisition line.
* In failover the carrying port sends all four odd frames in one frame
  period (about 75 % per lane) and none in the next.
* The HS driver's release in LP and DP16KD's read of a word written on the
  same edge by the other port are taken from the tools and models, not shown
  on silicon.
* The negative case of the full-size unplug run's lost-packet check was not
  rejected, so that check's power is not shown.
* The per-frame embedded-data packet is not built.

Hand-off documents
------------------

=========================== ==================================================
Document                    Contents
=========================== ==================================================
*Interface*                 pins and banks, the I2C bus, every register with
                            its reset value, the CSI-2 output, and the outcome
                            wherever two requests meet on one address or
                            resource
*Pins table*                every ball with its signal, bank and I/O standard
*Clocks and resets*         PLLs, edge clocks, phase settings, each domain's
                            reset and what a reset of one domain alone does
*Crossings*                 every clock crossing with its mechanism, bound and
                            the crossing check
*Floorplan*                 regions, where each unit is placed, and the
                            timing of every seed
*I/O timing*                the ADC, SDRAM and CSI-2 budgets with their
                            sources
=========================== ==================================================
