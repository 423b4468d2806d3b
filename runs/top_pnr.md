# Whole design, place and route

`kingsnake_top` with every unit wired was synthesized and placed and routed on
the LFE5U-85F-8 CABGA381 with the committed constraint file, on the committed
seed and on three other seeds side by side. The committed seed was 1 up to the
sixth run and is 23 since, with 1, 11 and 37 as the other seeds. You repeat the
run with `make pnr`, which calls for each seed:

```
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --lpf constraints/kingsnake.lpf \
  --json kingsnake_top.json --placer static --seed 23 --report report.json \
  --detailed-timing-report --textcfg kingsnake_top.config --placed-svg placed.svg \
  --pre-place flow/floorplan.py --post-route flow/unit_map.py
```

The pre-place floorplan is used from the eighth run on. Every run from the
seventh on was made in a clean build folder from an export of its commit
(`git archive`), so edits in a working tree that were not committed could not
enter it.

Tools: Yosys 0.69+post, nextpnr-0.11.1. No run used `--timing-allow-fail` or
`--lpf-allow-unconstrained`, so a run that misses a clock ends with status 1
after routing, and its figures below come from its log.

## First run: dec, byte and mem start on a reset net

```
ERROR: Max frequency for clock '$glbnet$clk_mem': 103.96 MHz (FAIL at 135.01 MHz)
Info:   clk-to-q  0.40  0.40 Source control.mem_stat.src_bridge.rst_TRELLIS_FF_Q.Q
Info:    routing  4.91  5.31 Net rst_mem (117,38) -> (35,8)
Info:    routing  4.26  4.65 Net rst_dec (116,39) -> (48,11)
Info:    routing  4.09  4.49 Net rst_byte (118,36) -> (27,33)
```

The worst path of every failing clock began at its domain reset. Each domain
had one reset flip-flop, placed next to the control block on the right, and
its net reached units across the whole die before it entered logic, because
the crossing handshakes use the reset combinationally. Every unit now takes
its reset from its own `ks_reset_copy`, which nextpnr places next to it.

The same run showed the field store stretched between its pins, which sit on
three edges (banks 0 and 1 at the top, bank 8 at the bottom, banks 2 and 7 at
the sides). Every SDRAM pin gained a fabric register between the controller
and its I/O register, and the read data one after the capture register. The
field store's `READ_CAPTURE` went from 5 to 7, and `make io` checks the new
count against a CAS latency 3 responder.

## Second run: mem still 10 % short

```
ERROR: Max frequency for clock '$glbnet$clk_mem': 118.84 MHz (FAIL at 135.01 MHz)
Info:    routing  2.63  3.02 Net rst_mem_local[0] (92,24) -> (60,7)
Info:    routing  2.94  8.16 Net field_store.g_channel[2].write_fifo.g_registered.g_tile[0].ram_CER (54,7) -> (37,46)
```

dec and byte met their clocks on every seed. mem failed on all four, again
starting at the field store's reset copy, which sat at the centre of a unit
that covers most of the die, and ending at an EBR clock enable 2.9 ns away.
The field store's two copies now drive a DCCA onto a global line.

A heap placer run on seed 1 (`--placer heap`) was tried beside it on the same
netlist. After routing it reached 100.3 MHz on mem against the static
placer's 118.8 MHz, so the flow keeps the static placer.

## Third run: the SDRAM pin resets

```
ERROR: Max frequency for clock '$glbnet$clk_mem': 122.53 MHz (FAIL at 135.01 MHz)
Info:   clk-to-q  0.40  0.40 Source g_rst_mem[0].copy.reset_in_TRELLIS_FF_Q.Q
Info:    routing  7.67  8.06 Net rst_mem (110,19) -> (4,95)
Info:      setup  0.10  8.16 Source io_sdram.g_data[62].pad$IOL.LSR
```

With the field store's reset on a global line, the worst mem path became the
reset of the SDRAM I/O registers themselves. nextpnr times the release of an
asynchronous reset like a data path, and one reset net reached 86 pins from
the top-left corner of bank 8 to the side banks. Every SDRAM pin now has its
own `ks_reset_sync`, set straight from the asynchronous cause of the mem
reset, so the timed part of each reset is a short local net.

## Fourth run: the pin synchronizers had been merged

```
ERROR: Max frequency for clock '$glbnet$clk_mem': 126.94 MHz (FAIL at 135.01 MHz)
Info:    routing  7.38  7.78 Net rst_mem (118,31) -> (4,95)
Info:      setup  0.10  7.88 Source io_sdram.g_data[63].pad$IOL.LSR
ERROR: Max frequency for clock '$glbnet$clk_mem': 118.26 MHz (FAIL at 135.01 MHz)
Info:    routing  2.86  3.26 Net field_store.ctrl.next_bank[0] (38,6) -> (98,6)
Info:    routing  3.02  7.09 Net field_store.ctrl.command_address_LUT4_Z_C[2] (98,6) -> (31,7)
```

The same reset net still reached bank 8. Yosys had merged the 85 pin
synchronizers and the mem domain's own synchronizer into one, since all share
their cause and clock, and the netlist had a single `rst_mem` again. The
netlist also showed that the unit reset copies of the second run had been
merged the same way, one flip-flop a domain, except the two copies behind a
DCCA. A `keep` on the variable had not stopped it. The always blocks of
`ks_reset_sync` and `ks_reset_copy` now carry `keep`, which yosys does honour
(a test netlist with four of each kept all 16 flip-flops). On seed 11 the worst path ran inside the
SDRAM controller, from its bank choice at column 38 to column 98 and back to
the command address at column 31, because the controller sat between pins on
both side banks. A second fabric stage on every SDRAM output and input gives
the controller room to stay in one place, and `READ_CAPTURE` becomes 9.

## Fifth run: met on the committed seed and seed 23

This run used the RTL of commit 9670591. The next RTL change, debf3ce, wires
the SDRAM controller's one-bit ready status into the register file; it was
synthesized and packed (`make synth`) but not placed and routed again.

```
Info: Max frequency for clock '$glbnet$clk_mem': 158.43 MHz (PASS at 135.01 MHz)
Info: Max frequency for clock '$glbnet$clk_dec': 88.93 MHz (PASS at 81.00 MHz)
Info: Max frequency for clock '$glbnet$clk_byte': 85.52 MHz (PASS at 74.25 MHz)
ERROR: Max frequency for clock '$glbnet$clk_mem': 113.93 MHz (FAIL at 135.01 MHz)
Info:    routing  2.76  3.15 Net field_store.ctrl.next_bank[0] (43,14) -> (88,5)
Info:    routing  3.29  7.11 Net field_store.ctrl.command_LUT4_Z_C_LUT4_D_Z[1] (88,5) -> (30,15)
```

With the resets kept apart and two stages on every SDRAM pin, seed 1 and
seed 23 meet every clock. Seeds 11 and 37 still miss mem by 16 % and 7 %,
both inside the SDRAM controller, whose bank choice, activate decision and
command address are placed up to 58 columns apart. That path belongs to the
controller, and no further change was made in the top level for it. The
crossing check passed on seed 1 with 15 clock pairs, the worst at 2.49 ns
(mem to dec, bound 7.41 ns), and `ecppack` packed the bitstream.

## Sixth run: the tree after the SDRAM ready wire

The RTL of debf3ce (the controller's ready bit wired into the register file)
was placed and routed from a clean build folder with `make pnr` on the same
four seeds.

```
Info: Max frequency for clock '$glbnet$clk_mem': 116.52 MHz (FAIL at 135.01 MHz)   seed 1
Info:   clk-to-q  0.40  0.40 Source g_rst_mem[0].copy.copy_TRELLIS_FF_Q.Q
Info:      setup  0.29  8.58 Source field_store.read_owed[3]_TRELLIS_FF_Q.LSR
```

| Clock (target) | Seed 1 | Seed 11 | Seed 23 | Seed 37 |
|---|---|---|---|---|
| mem (135.01) | 116.52 | **136.65** | **150.88** | 128.73 |
| dec (81.00) | 94.66 | 92.97 | 87.49 | 95.64 |
| byte (74.25) | 93.41 | 95.11 | 98.16 | 93.36 |
| sclk_a (148.50) | 156.96 | 285.80 | 214.09 | 256.28 |
| sclk_b (148.50) | 265.89 | 303.21 | 247.77 | 285.55 |
| ref (27.00) | 82.36 | 74.44 | 75.86 | 82.77 |

Seeds 11 and 23 meet every clock with no hold violation. Seed 1 misses mem
on the field store's reset copy driving the read-credit registers, the same
kind of path as in the second run. The committed seed is now 23 (`flow/seed`), with 1, 11 and 37 as
the other seeds, because nextpnr gives the same result for the same netlist
and seed. The reset net of the read-credit registers remains the fix to make,
so that every seed closes.

The crossing check failed on this run: it reports
`control.mem_stat.hold -> control.mem_stat.ref_status` as a crossing without
a synchronizer. Before debf3ce the mem status input was a constant and this
path did not exist. It is the held word of the status snapshot handshake,
which the ref side takes only after the synchronized acknowledge, but the
check did not recognize it, and that was not resolved in this run.

## Seventh run: read credits cleared from a register (d926315)

In the sixth run the read-credit clear was `rst_mem || !up[c]`, and `up[c]`
is the AND of the four crossings' ready levels, each of which includes the
domain reset through logic. The clear therefore ran from the reset copy over
its DCCA, through three LUTs and onto one LSR net of twenty flip-flops in the
same cycle. The field store now registers the clear per channel
(`credit_clear`), one cycle after `up[c]`, which is safe because no grant, pop
or push of the channel falls in the first cycle after `up[c]` rises. Two more
changes went into the same commit. The read FIFOs use the block RAM output
register, so their dec side starts 0.72 ns after the clock instead of 4.26 ns.
The SDRAM controller registers the next burst's bank-idle state
(`activate_ok`) a cycle early, so the ACTIVE decision and the command address
start from flip-flops, at the cost of one cycle before each ACTIVE.

Each unit was timed alone first (`make ooc`, seed 23, targets a third above
the clocks):

| Unit | Clock | Before (229870d) | After (d926315) |
|---|---|---|---|
| `ks_field_store` | clk_mem (180) | 168.1 | 179.5 |
| `ks_field_store` | clk_dec (108) | 165.3 | 152.2 |
| `ks_sdram_ctrl` | clk (180) | 223.3 | 194.2 |

The field store's worst mem path before the change ran through the
controller's ACTIVE decision. After it, the worst path is a write FIFO pop
into block RAM 22 rows away, and the field store alone reaches 179.5 MHz
against its 180 MHz target. The controller on its own is slower after the
change on this seed, with the ACTIVE decision still its worst path, and it
stays 44 % above 135 MHz. `fs_unit` (138,651 checks, widest refresh gap 2,008
cycles against 2,006 before), `unit_field_store` (54 of 54), `fs_lint` and
`fs_xcheck` pass.

```
Info: Max frequency for clock '$glbnet$clk_mem': 154.49 MHz (PASS at 135.01 MHz)   seed 1
ERROR: Max frequency for clock '$glbnet$clk_dec': 76.46 MHz (FAIL at 81.00 MHz)     seed 1
Info:    routing  4.22  7.26 Net g_channel[2].channel.decoder.resampler.line_active_..._Z[3] (48,77) -> (82,21)
Info:    routing  4.03 11.47 Net g_channel[2].channel.decoder.resampler.fire (82,21) -> (51,78)
```

| Clock (target) | Seed 23 | Seed 1 | Seed 11 | Seed 37 | Worst margin |
|---|---|---|---|---|---|
| mem (135.01) | 143.25 | 154.49 | 157.46 | 144.15 | 6.1 % |
| dec (81.00) | 82.16 | **76.46** | 84.77 | 89.08 | -5.6 % |
| byte (74.25) | 94.67 | 100.00 | 92.90 | 99.72 | 25.1 % |
| sclk_a (148.50) | 267.81 | 245.76 | 236.63 | 233.10 | 57.0 % |
| sclk_b (148.50) | 243.07 | 253.94 | 232.18 | 298.42 | 56.4 % |
| ref (27.00) | 69.63 | 78.20 | 56.58 | 73.66 | 109.6 % |

mem met on all four seeds, and no mem path of the field store's credits or
reset copy reached 85 % of the cycle on any seed (`flow/near_critical.py`).
Seeds 23, 11 and 37 meet every clock. Seed 1 misses dec in channel 2's
resampler. Its `fire` LUT sat at row 21 while the resampler logic around it
sat at rows 77 and 78, so the path crossed the die twice (8.25 ns of routing
in a 12.34 ns cycle). Seed 23 shows the same pattern in channel 3 at 98.6 % of
the cycle, where the `fire` LUT and most of the 239 job registers it enables
sat at row 14, beside the top multiplier row (row 10), and the resampler's other
logic at row 90. The job registers hold the operands of the resampler's
filter taps. No hold violation was reported. The crossing check of this
commit still refused the status snapshot path of the sixth run.

## Eighth run: floorplan on the tree with the 90-degree clock lane (f7cbb3e)

The seventh run showed two kinds of long path that placement alone decides.
The dec paths of channels in the lower half ran to operand registers beside a
multiplier row at the top, and the read and write FIFOs of the field store
sat in whichever block RAM row the placer chose, in the sixth run the middle
one, 3 ns of routing from their mem logic. `flow/floorplan.py` now gives
regions to the block RAMs and multipliers only (see *Floorplan*). A region on
fabric cells was tried first, on the netlist of the sixth run and seed 1: with
the two field-store reset copies beside their DCCA and the sclk reset
synchronizers beside their lanes the static placer's legaliser had not
finished 27 minutes after it started, and with both ports' packetizers and
the port cells as well it had not finished after 26 minutes. Both runs were
stopped, and no fabric region is used.

Commit f7cbb3e did not elaborate in yosys (`closed_sent` used before its
declaration in `ks_port_sched.sv`, fixed on main in 4a7d951), so this run used
its export with that declaration moved up. All four seeds stopped before
routing, with status 125:

```
ERROR: Unable to route edge clock source 'clocks.lane_clk_90_r' to pin
'clocks.eclk_sync_90_b.ECLKI' using dedicated routing.
```

The same netlist placed without the floorplan (seed 23, no `--pre-place`)
stops with the same error, so the floorplan is not its cause. The 90-degree
clock lane edge clocks came in with fbfa001, after the seventh run, and take
CLKOS2 of each lane PLL. A search of nextpnr's device database for the
LFE5U-85F finds a dedicated route from CLKOP and CLKOS of every PLL to the
ECLKSYNCB inputs on its own side (banks 6 and 7 on the left, 2 and 3 on the
right), and none from CLKOS2 or CLKOS3 within six pips. The flow
keeps edge clocks on their dedicated routing (no `--allow-fabric-eclk`), so
this run gave no figures.

## Ninth run: the floorplan on the seventh run's RTL

To measure the floorplan on a tree that routes, the ninth run used the RTL,
constraints and tests of d926315 (the seventh run) with `flow/` and
`mk/flow.mk` of f7cbb3e, exported with `git archive d926315` and then
`git archive f7cbb3e flow mk/flow.mk` over it. The netlist is the seventh
run's, so the floorplan is the only change between the two.

```
floorplan: channel_1_dsp columns 1-62, rows 58-58, 23 cells
Info: Max frequency for clock '$glbnet$clk_mem': 137.63 MHz (PASS at 135.01 MHz)   seed 11
Info:   clk-to-q  0.40  0.40 Source field_store.g_channel[1].read_fifo.rd_gray_sync.stage[0]_TRELLIS_FF_Q_9.Q
Info:      setup  0.00  7.27 Source field_store.g_channel[1].read_fifo.rd_ptr_at_wr_TRELLIS_FF_Q.DI
Info: 2.02 ns logic, 5.25 ns routing
```

| Clock (target) | Seed 23 | Seed 1 | Seed 11 | Seed 37 | Worst margin |
|---|---|---|---|---|---|
| mem (135.01) | 152.86 | 144.80 | 137.63 | 154.25 | 1.9 % |
| dec (81.00) | 96.19 | 96.53 | 96.70 | 105.01 | 18.7 % |
| byte (74.25) | 97.00 | 101.32 | 87.40 | 88.30 | 17.7 % |
| sclk_a (148.50) | 221.14 | 237.42 | 206.36 | 191.46 | 28.9 % |
| sclk_b (148.50) | 295.68 | 280.82 | 286.70 | 273.00 | 83.8 % |
| ref (27.00) | 66.06 | 59.83 | 66.57 | 61.33 | 121.6 % |

All four seeds meet every clock with no hold violation, from a clean build
folder. The crossing check passed (16 clock pairs within their bound), and
`ecppack` packed the bitstream of seed 23. The worst seed's dec went from
76.46 to 96.19 MHz, and no dec endpoint on any seed arrives after 85 % of the
cycle. The placer's wire length at the end of refinement fell from about
400,000 to 330,000.

mem is now the thinnest clock, at 1.9 % on seed 11. Its worst path is the
gray-to-binary decode of the read pointer that a read FIFO's write side sees,
inside `ks_cdc_fifo`, a chain of nine LUTs whose cells are placed closely but still
take 5.25 ns of routing. The other near-critical mem endpoints are the input
stages of the four SDRAM data pins in bank 8 (up to 6.81 ns on seed 1). The
worst byte path (seed 11) runs from port A's sequencer beside its lanes at
column 15 to the port scheduler at column 74 and back through the
scheduler's drop logic.

## Results

| Run | Seed 1 mem | Seed 11 mem | Seed 23 mem | Seed 37 mem | dec, worst seed | byte, worst seed |
|---|---|---|---|---|---|---|
| First | 103.96 | 117.21 | 99.22 | 92.62 | 78.13 | 78.44 |
| Second, reset copies and SDRAM stages | 118.84 | 123.99 | 111.17 | 112.71 | 88.27 | 78.11 |
| Third, global field-store reset | 122.53 | 130.60 | 133.62 | 133.10 | 81.39 | 80.41 |
| Fourth, reset synchronizer per SDRAM pin (merged) | 126.94 | 118.26 | 131.22 | 132.38 | 83.77 | 90.76 |
| Fifth, kept resets, two SDRAM stages | **158.43** | 113.93 | **137.85** | 126.07 | 85.08 | 83.74 |
| Sixth, SDRAM ready wired (debf3ce) | 116.52 | **136.65** | **150.88** | 128.73 | 87.49 | 93.36 |
| Seventh, read credits from a register (d926315) | **154.49** | **157.46** | **143.25** | **144.15** | 76.46 | 92.90 |
| Eighth, floorplan on f7cbb3e | - | - | - | - | - | - |
| Ninth, floorplan on the seventh run's RTL | **144.80** | **137.63** | **152.86** | **154.25** | 96.19 | 87.40 |
| Release, 145c33d | **146.43** | **149.39** | **142.82** | **152.14** | 95.45 | 85.16 |

All figures are MHz after routing. Targets: mem 135.01, dec 81.00,
byte 74.25. sclk_a, sclk_b and ref met their clocks on every seed of every
run that routed, and no run reported a hold violation. The eighth run stopped
before routing.

## Release run

The release run (`make release` on a fresh clone of 145c33d, empty build
folder) is the first on main's tree since the clock lane got its own
90-degree edge clock. The tree before it stopped before routing, because the
right side's 90-degree clock came from CLKOS2, and nextpnr routes an edge
clock to an ECLKSYNCB only from CLKOP or CLKOS:

```
ERROR: Unable to route edge clock source 'clocks.lane_clk_90_r' to pin 'clocks.eclk_sync_90_b.ECLKI' using dedicated routing.
Info: Promoted 'eclk_90_b' to bank 2 ECLK0.                      (145c33d)
```

Commit 145c33d moved both 90-degree clocks to CLKOS and the byte clock to
CLKOS2. Every clock was then met on all four seeds with no hold violation:

```
clock          target     seed 23      seed 1     seed 11     seed 37  worst margin
clk_byte        74.25       91.18       94.07       85.16       88.32         14.7%
clk_dec         81.00       96.08       95.45       96.46       97.43         17.8%
clk_mem        135.01      142.82      146.43      149.39      152.14          5.8%
clk_ref_27      27.00       61.28       55.97       60.98       61.64        107.3%
sclk_a         148.50      199.04      157.98      225.94      185.19          6.4%
sclk_b         148.50      203.50      214.50      232.02      208.07         37.0%
hold                            0           0           0           0
```

The crossing check of that run failed on 18 nets, every one a path between
sclk and the clock lane's `sclk_90` of the same port, which are synchronous
clocks of one VCO that the check did not know:

```
pnr-crossings fail 18 crossing nets without a synchronizer, first clocks.start_b.beat -> clocks.start_b.beat_fall_TRELLIS_FF_Q.M
```

The check now bounds such paths by their launch-to-capture time (commit after
145c33d, *Crossings*, *Crossing check*). Run again on the release run's routed
report and netlist, it passes, with the 20 such endpoints at 0.93 to 1.79 ns
against 2.53 and 4.21 ns, and a path stretched past its window is refused:

```
pnr-crossings pass 16 clock pairs within their bound, 738 synchronizer and 149 held-word endpoints, 20 endpoints between clocks of one VCO, 12 asynchronous reset and stop inputs, 545 pin paths left out
```

## Placement

![Units on seed 23 of make pnr at 857c2ce, one block a tile coloured by the unit with most cells in it](top_pnr_units.png)

The picture is `units.png` of `make pnr` at 857c2ce on seed 23 (*Margin
on every seed*, run 8), the packed seed, which `make pnr` draws from the
placement with `flow/unit_png.py`. Channel 0 is blue (top left), channel 1
orange (bottom left), channel 2 green (top right), channel 3 red (bottom
right), the field store purple along the top, control yellow in the middle
right, the port scheduler cyan in the centre, port B pink above control.
The unit table of that seed:

```
unit             cells   columns      rows    centre
channel 0        21347    3-55      7-56     26,31
channel 1        21350    4-55     52-91     28,71
channel 2        21570   74-123     5-54    100,26
channel 3        21370   61-122    50-92     93,73
control           7315   62-113    37-73     88,51
field store       9411   34-75      3-31     56,14
other             9582    6-120     3-90     60,41
port A             882    2-59     35-56     30,46
port B            1561   54-105    32-56     73,39
port scheduler     840   61-78     52-63     68,58
```

## Not checked

nextpnr does not time paths inside the I/O cells, so the ADC and SDRAM pin
timing rests on the assumed figures of the I/O budget. clk_adc and clk_sdram
drive only ODDRX1F cells and have no timed paths. The hold check is the
absence of nextpnr's hold violation report, which no run printed. The two
field-store reset DCCAs get no dedicated global line, because the first eight
clock buffers take the fabric globals, and the timing report gives their nets
after the DCCA no delay, so that part of each reset is not timed.

## Release 1.1

Two trial runs of the whole design came before the release 1.1 run, each on
the four seeds from a worktree of the commit named.

| Run | Commit | Result | Cause | Fix |
|---|---|---|---|---|
| trial 1 | 878e6f6, embedded-data packet and chroma memories | seeds 23, 11, 37 met; seed 1 sclk_a 98.08 MHz | the clock lane's falling-edge reset stage of port A was fed straight from the sclk_a synchronizer beside the control block, 4.70 ns of route in half a period | per-port reset copies (48fb96f), replaced after trial 2 |
| trial 2 | 48fb96f, with the combinational balance rule | every seed failed byte (64.8 to 65.9 MHz) and sclk_b (116.4 to 136.1 MHz); dec 81.29 to 82.69 MHz | byte: the balance choice from the entry's stamp into `frame_send`; sclk_b: port B's reset copy placed 3.9 ns from the falling-edge stage; dec: the frame timer's tick evaluation, about 18 LUT levels, on every seed | balance served one request at a time with a registered answer (1f2c6de); the clock lane reset retimed on a rising edge in the PHY, copies removed (4b7a358); the tick evaluated in two steps (12ecb87) |
| release 1.1 | a1c6c14 | every clock met on all four seeds, no hold violation | | |

```
clock          target     seed 23      seed 1     seed 11     seed 37  worst margin
clk_byte        74.25       96.83       95.45       88.35       95.42         19.0%
clk_dec         81.00       91.95       86.78       91.63       89.38          7.1%
clk_mem        135.01      150.56      148.21      145.03      148.74          7.4%
clk_ref_27      27.00       58.02       64.19       65.16       64.68        114.9%
sclk_a         148.50      273.90      306.28      317.97      283.93         84.4%
sclk_b         148.50      272.78      273.82      278.16      201.29         35.5%
hold                            0           0           0           0
pnr-crossings pass 16 clock pairs within their bound, 738 synchronizer and 153 held-word endpoints, 20 endpoints between clocks of one VCO, 12 asynchronous reset and stop inputs, 545 pin paths left out
```

The trial run of 48fb96f failed in the same way on all four seeds, so the
three causes were read from its critical paths and fixed together before the
release run. The decoder alone out of context (`decode-rtl-ooc-ks_decoder`)
fell to 106.4 MHz against its 108 MHz target in the release run (115.5 MHz at
145c33d), on the path from the resampler's pixel valid through `fire` to the clock
enable of its position register (1.29 ns of logic, 8.10 ns of route).
In the whole design dec keeps 7.1 % on its worst seed.

## Release 1.2 candidate (59dbd51)

The release 1.2 RTL (virtual channel maps, timestamp, the rewritten balance
with its dec reset restart, and the decoder's pixel fire fix) was placed and
routed with `make pnr` on the four seeds in a clean working tree of 59dbd51,
before the release run. Every clock is met on every seed and no hold
violation is reported. The placement picture above is now that of seed 23 of
this run.

```
clock          target     seed 23      seed 1     seed 11     seed 37  worst margin
clk_byte        74.25       88.39       75.59       89.18       80.91          1.8%
clk_dec         81.00       85.59       87.50       86.90       90.74          5.7%
clk_mem        135.01      143.02      144.61      145.35      138.50          2.6%
clk_ref_27      27.00       64.79       59.10       58.49       58.54        116.6%
sclk_a         148.50      171.12      244.80      213.77      174.83         15.2%
sclk_b         148.50      270.93      206.48      244.80      250.94         39.0%
hold                            0           0           0           0
pnr-crossings pass 16 clock pairs within their bound, 774 synchronizer and 201 held-word endpoints in 6 listed held words, 20 endpoints between clocks of one VCO, 12 asynchronous reset and stop inputs, 545 pin paths left out
```

The design takes 55,682 LUT4 after pack (55,272 at a1c6c14). byte keeps only
1.8 % on seed 1 (19.0 % in release 1.1). Its path runs from a byte reset copy
through port A's gearbox `wr_ready` and `port_running` into channel 0's
`entry_done` and the scheduler's `end_sent` and `todo`, 2.54 ns of logic and
10.69 ns of route:

```
Info:   clk-to-q  0.40  0.40 Source g_rst_byte[5].copy.copy_TRELLIS_FF_Q.Q
Info:      logic  0.18  5.34 Source port_a.port_running_LUT4_Z.F
Info:      logic  0.31  9.69 Source g_channel[0].channel.entry_done_..._BLUT_LUT4_Z.OFX
Info:      setup  0.00  13.23 Source port_sched.todo[0]_TRELLIS_FF_Q_5.M
Info: 2.54 ns logic, 10.69 ns routing
```

The scheduler now gives up a frame in the cycle in which its link goes down,
so `port_running` reaches the entry logic of every channel in one cycle.
Registering the link state in the scheduler would take this path apart; it
was not done before this run. mem keeps 2.6 % on seed 37, on the SDRAM data
output enable of `g_data[26]` to the pad of `g_data[62]` (6.72 ns of route),
and dec 5.7 % on seed 23, on a dec reset copy to the de-interlacer's
`stale_any` of channel 3. The whole-design checks that the release adds
(netlist smoke, coverage, four-state run, acceptance) were not run on this
commit.

## Release 1.3 closure

Release 1.2 left byte with 1.8 % on seed 1 and mem with 2.6 % on seed 37.
Both paths had a structural cause, and each run below was read path by path
before the next. Every run is `make pnr` on the four seeds in a clean tree of
the commit named, with the same flow settings and floorplan as release 1.2.

### Causes and fixes

byte. The scheduler gave up a frame in the cycle in which its link went down,
so `port_running` of each port, which comes from the port's byte reset copy
through the gearbox's `wr_ready`, reached every channel's entry logic and the
port engines' `todo` in one byte cycle. The scheduler now takes
`port_running` through a register (69fcf35). It sees the link one cycle late,
so a frame is closed in the second cycle after the port reports the link
down. *CSI-2 ports*, *Link down* gives the outcome of an entry taken in that
cycle. A simulation check in the scheduler reports a frame still open after
that, and the planted `link-late` copy of `csi2-smoke` shows it caught.

mem. The 64 drive enable stages of the SDRAM data pins all sample
`!dq_drive`, and synthesis merged them into one chain, because the keep
attribute sat on the signal and not on the block. One stage, named after pin
26 or 53, drove every pin's output enable register, and its net spanned three
edges of the die:

```
g_data[0].tristate_reg g_data[53].release_stage_TRELLIS_FF_Q
g_data[26].tristate_reg g_data[53].release_stage_TRELLIS_FF_Q
g_data[62].tristate_reg g_data[53].release_stage_TRELLIS_FF_Q
```

The keep now sits on the block of each pin's stages, and the inversion moved
between the two stages, so the first stage takes `dq_drive` and the last
reaches its pin through a route only (69fcf35). `make synth` checks that every
data and drive enable I/O register is fed by a flip-flop of its own pin.

### First run (69fcf35)

byte and mem were met with margin, but dec fell to 1.4 % on seed 37. Its path
was a round trip between the field store at the top of the die and channel 3
at the bottom. Synthesis had folded the read FIFO's `ready` into LUTs of the
de-interlacer, so the FIFO's state went down to channel 3 and came back as its
own fetch:

```
Info:  routing  3.11  5.51 Net field_store.g_channel[3].read_fifo.rd_fetch_LUT4_Z_D[2] (72,23) -> (75,77)
Info:  routing  2.88  9.21 Net g_channel[3].channel.deinterlacer.t_gap_LUT4_B_1_Z[0] (75,77) -> (74,26)
Info: 1.49 ns logic, 10.69 ns routing
```

The de-interlacer now keeps its read enable as a net of its own (71238d9).

### Second run (71238d9)

The round trip was gone. dec kept 4.6 % on seed 11, on a single crossing:
the read FIFO's `rd_valid` went down the die (3.62 ns) into the
de-interlacer's owed and stale word adders and the compare of `stale_any`. The
de-interlacer now forms both outcomes of a word from registers and lets the
word select one at the end (ad69e5b), which leaves its arithmetic unchanged.

### Third run (ad69e5b)

byte kept 9.1 % and mem 17.2 %, but dec stayed at 4.7 % on seed 37 and 4.9 %
on seed 1, so the target of 5 % on every seed is still missed for dec. Two
causes remain, and neither was fixed in this work.

The first is the read word handshake of a bottom channel. The field store
pops its read FIFO with `rd_valid && rd_ready` and the de-interlacer takes the
word with the same product, so synthesis makes one LUT of both. Wherever that
LUT is placed, one side's state reaches it across the die and its output goes
back. On seed 37 `rd_ready` of channel 1 went up the die and the shared take
came down again into the de-interlacer's output valid:

```
Info:  routing  2.39  7.12 Net rd_ready[1] (39,78) -> (39,32)
Info:  routing  2.42  9.72 Net g_channel[1].channel.deinterlacer.read_ready_LUT4_D_Z[4] (39,32) -> (39,79)
Info: 2.66 ns logic, 9.13 ns routing
```

A register slice does not take this apart, because the slice's own handshake
is shared the same way. The read port needs a flow control in which neither
side updates its state from the other's in the same cycle, such as a
registered valid forward and registered credits back, or the dec side of the
bottom channels' read FIFOs placed beside those channels.

The second is the frame timer's tick evaluation, from `phase_valid` through
`live_start`, `slot_next` and `last_line` to the load of `line_tag` (seed 1,
2.49 ns of logic and 9.28 ns of route, the last net 2.78 ns to a `line_tag`
register placed 35 columns from the timer). The same chain ends at the
snapshot load on seeds 23 and 1 of the second run.

### Results

| Run | byte, worst seed | dec, worst seed | mem, worst seed | sclk_a | sclk_b |
|---|---|---|---|---|---|
| Release 1.2 (59dbd51) | 75.59 (1.8 %, seed 1) | 85.59 (5.7 %, seed 23) | 138.50 (2.6 %, seed 37) | 171.12 | 206.48 |
| First (69fcf35) | 79.23 (6.7 %, seed 1) | 82.13 (1.4 %, seed 37) | 145.45 (7.7 %, seed 37) | 220.85 | 244.50 |
| Second (71238d9) | 84.32 (13.6 %, seed 1) | 84.77 (4.6 %, seed 11) | 148.13 (9.7 %, seed 1) | 261.71 | 237.02 |
| Third (ad69e5b) | 81.04 (9.1 %, seed 1) | 84.77 (4.7 %, seed 37) | 158.20 (17.2 %, seed 23) | 181.79 | 223.81 |

All figures are MHz after routing, the worst of the four seeds. No run
reported a hold violation, and the crossing check passed on every committed
seed. The summary now also lists `sclk_90_a` and `sclk_90_b`, whose few
timed paths run at 969 MHz and above.

```
clock          target     seed 23      seed 1     seed 11     seed 37  worst margin       (third run)
clk_byte        74.25       86.30       81.04       82.78       82.16          9.1%
clk_dec         81.00       89.24       84.94       88.27       84.77          4.7%
clk_mem        135.01      158.20      166.28      161.24      160.00         17.2%
clk_ref_27      27.00       59.84       62.21       59.24       58.17        115.5%
sclk_a         148.50      186.39      201.45      181.79      181.88         22.4%
sclk_b         148.50      302.11      228.52      223.81      245.40         50.7%
hold                            0           0           0           0
pnr-crossings pass 16 clock pairs within their bound, 774 synchronizer and 201 held-word endpoints in 6 listed held words, 20 endpoints between clocks of one VCO, 12 asynchronous reset and stop inputs, 545 pin paths left out
```

The design takes 55,747 LUT4 and 47,819 flip-flops after pack (55,682 and
47,691 in release 1.2). The difference is the 126 drive enable stages that
are no longer merged, their 64 inverters and the scheduler's two link
registers.

The remaining byte path runs from a byte reset copy through the gearbox's
`wr_ready` and the packetizer's word ready into a line SRAM's read of its
block RAM (seed 1, 12.08 ns). It is the same reset-to-link term as the one
fixed here, on the word path instead of the entry path. mem is now limited
by the Gray to binary conversion of the field store FIFO pointers, a chain of
ten LUTs.

### Not checked

The acceptance runs, netlist smoke, coverage and four-state run were not made
on these commits. Of the checks that the changes touch, these ran and passed
on ad69e5b or the commit before it: `csi2-lint`, `csi2-smoke` with its six
plants, `unit_csi_port` (65), `port_balance` (148), `io`, `unit_output`
(253), `synth`, and `tb_smoke`, `tb_bringup`, `tb_unplug`, `tb_parity`,
`tb_failover`, `tb_reset_dec`, `tb_reset_mem`, `tb_reset_byte`,
`tb_reset_sclk_a`, `tb_reset_sclk_b`, `tb_reset_mem_failover`,
`tb_reset_byte_failover`, `tb_reset_sclk_a_failover` and
`tb_reset_sclk_b_failover`, none with a failing check. `csi2-ooc`, `csi2-io`
and `csi2-centre` were not run.

## Release 1.3, integrated tree

The closure above was made on its own branch. Once the SDRAM test engine,
the ADC input check, `SOURCE_ID` and the frame timer's flywheel were merged
with it (80bf526), the tree was routed again with the same flow, floorplan
and seeds, and then with the fixes below. Each run is `make pnr` in a build
folder of its own, the first from an export of 80bf526.

### Baseline (80bf526)

dec and mem missed on all four seeds, mem by up to 17.6 %:

```
clock          target     seed 23      seed 1     seed 11     seed 37  worst margin
clk_byte        74.25       80.87       80.82       82.77       85.36          8.8%
clk_dec         81.00       77.22       75.66       72.00       79.38        -11.1%
clk_mem        135.01      121.57      122.43      123.70      111.21        -17.6%
```

Every seed's dec path was the read request handshake of channel 3, a handshake
of the same kind as the read word handshake of the closure runs. The
field store's `store_ready` went down into the de-interlacer's
`rd_req_valid`, up again into the request FIFO's accept, which synthesis
shares with the de-interlacer's grant, and down once more into the owed word
adder:

```
Info:    routing  2.46  2.86 Net store_ready[3] (68,9) -> (68,52)
Info:    routing  2.41  5.45 Net g_channel[3].channel.deinterlacer.fetching_LUT4_D_Z[3] (68,52) -> (62,9)
Info:    routing  4.89 11.01 Net field_store.g_channel[3].request_fifo.wr_accept (62,9) -> (81,90)
Info: 2.41 ns logic, 11.48 ns routing                                    (seed 11)
```

The mem paths of seeds 23, 1 and 37 ran through a reset bridge of a crossing,
whose `req`, `waiting`, `run` and `restarted` flip-flops each had an enable
and a reset of their own. The static placer's strict legaliser found no
free slice for such a flip-flop near its logic and put it across the die,
so a one-LUT loop took two long routes:

```
Info:    routing  3.67  4.07 Net field_store.g_channel[1].write_fifo.rd_bridge.waiting (66,88) -> (66,16)
Info:    routing  3.69  7.94 Net field_store.g_channel[1].write_fifo.rd_bridge.waiting_TRELLIS_FF_Q_LSR (66,16) -> (66,88)
Info: 0.86 ns logic, 7.36 ns routing                                     (seed 23)
```

789 flip-flops of the netlist had a control set that no other flip-flop
shares. The mem path of seed 11 ran from the SDRAM controller's `ready`
through `req_ready` into the SDRAM test engine's position counters (eight
LUTs, 6.43 ns of routing).

### Fixes

* Credit links (`ks_credit_link`). Each channel's read requests (12 bits) and
  read words (64 bits) pass between the field store and the channel through
  a registered entry forward and registered credits back, four credits for
  one entry a cycle (*Field store*, *Credit links*). No valid and ready
  product is shared across the die.
* Frame timer. Usable and upcoming are judged in the field step, and the next
  slot position, its line compares and the next frame number are derived a
  cycle ahead of each step, so a camera step starts from flip-flops. Nothing
  visible moves. `make ooc UNIT=ks_frame_timer` gives 147.6 MHz against
  127.7 at 80bf526 (108 MHz asked), with 931 LUT4 against 1,008.
* SDRAM test engine. The next burst is loaded only while the request
  register is empty, so `req_ready` no longer reaches the position counters.
  `fs_memtest` gives the same durations (277,482, 43,210 and 112,255 mem
  cycles). The engine alone out of context gives 208.5 MHz against 218.9
  (180 asked). That run does not see the fix, because `req_ready` is a port
  there.
* Reset bridge. The four state flip-flops take plain next-state logic with
  neither enable nor reset. yosys `equiv_make`, `equiv_simple -seq 4` and
  `equiv_induct` prove the new bridge equal to the old one, and the same
  proof fails on a copy with `req`'s acknowledge term inverted. Flip-flops
  with a control set of their own fall from 789 to 545, and none is left in
  a bridge.

### Stopped run

The first run with the links kept each link's four-entry buffer in LUT RAM
(76 more TRELLIS_DPR16X4). All four seeds were still in the strict
legalisation of 56,535 cells after 17 minutes, while the whole baseline run
had taken 23 minutes, and the run was stopped. The buffers now sit in flip-flops
(`ks_credit_link` alone: 292 LUT4, 334 flip-flops, 362.2 MHz out of context).

### Result (ca05b94)

```
clock          target     seed 23      seed 1     seed 11     seed 37  worst margin
clk_byte        74.25       89.53       82.69       86.69       82.51         11.1%
clk_dec         81.00       83.34       95.28       85.48       91.13          2.9%
clk_mem        135.01      100.24      136.31      117.05      141.52        -25.8%
clk_ref_27      27.00       73.59       62.49       69.38       77.04        131.5%
sclk_a         148.50      244.80      306.09      252.14      215.42         45.1%
sclk_b         148.50      267.52      251.00      260.15      262.67         69.0%
hold                            0           0           0           0
pnr-other-seeds pass 2 of 3 other seeds meet every clock
pnr-crossings pass 16 clock pairs within their bound, 793 synchronizer and 508 held-word endpoints in 8 listed held words, 20 endpoints between clocks of one VCO, 12 asynchronous reset and stop inputs, 545 pin paths left out
```

| Clock, worst seed | 80bf526 | With the fixes |
|---|---|---|
| dec | 72.00 MHz (-11.1 %, seed 11) | 83.34 MHz (2.9 %, seed 23) |
| mem | 111.21 MHz (-17.6 %, seed 37) | 100.24 MHz (-25.8 %, seed 23) |
| byte | 80.82 MHz (8.8 %, seed 1) | 82.51 MHz (11.1 %, seed 37) |
| Seeds meeting every clock | none | 1 and 37 |

After pack the design takes 60,171 LUT4 and 53,103 flip-flops on seed 23,
against 59,611 and 51,383 at 80bf526. The links account for most of the
1,720 flip-flops.

dec now meets on every seed, but keeps only 2.9 % on seed 23. Its path starts
at the frame timer's `wheel_pending`, a flip-flop with a control set of its
own placed 45 columns from the timer, and runs through the flywheel step
into the slot logic. mem fails on seeds 23 and 11, again from flip-flops
placed far from their logic. On seed 23 the synchronized round request of
the SDRAM test result loop (`control.mem_test`) sits 81 columns from the
compare that loads the 111-bit result word, and on seed 11 the SDRAM
controller's `close_valid` sits 31 columns from the address stage it feeds:

```
Info:    routing  5.50  5.89 Net control.mem_test.round_request_at_mem (118,75) -> (37,27)
Info:    routing  2.41  9.98 Net control.mem_test.round_answer_LUT4_B_Z_LUT4_D_Z (37,9) -> (48,37)
Info: 0.75 ns logic, 9.22 ns routing                                     (seed 23)
Info:    routing  3.04  6.45 Net field_store.ctrl.close_valid_LUT4_C_Z_LUT4_D_Z[1] (89,4) -> (56,28)
Info: 1.22 ns logic, 7.32 ns routing                                     (seed 11)
```

The remaining misses have one cause, the legaliser's treatment of
flip-flops whose enable and reset few others share, at 72 % of the LUTs.
Removing the control sets from the bridges moved the failures to the next
such flip-flops.

A last run formed the frame timer's `wheel_pending` the same way (5e430a5).
All four seeds were still in the strict legalisation of 58,153 cells after
15 minutes, while the whole run of ca05b94 had taken about 13, and the run
was stopped. The
change is reverted, so the tree holds the RTL of ca05b94. With the stopped
LUT RAM run, two of four runs of small changes to this tree did not leave
the legaliser, so a closure run on it must be watched and may need to be
repeated after any edit.

### Not checked

The acceptance runs, netlist smoke, coverage, four-state run and
`make release` were not run. `tb_smoke`, `tb_bringup`, `tb_unplug`,
`tb_failover`, `tb_reset_dec`, `tb_reset_mem`, `tb_reset_byte`,
`tb_reset_sclk_a`, `tb_reset_dec_failover`, `tb_reset_mem_failover`,
`tb_parity`, `tb_late_lines` and `tb_timestamp` ran on the final RTL with no
failing check but the two listed misses of `tb_late_lines`. `credit_link`,
`output-lint`, `output-smoke`, `output-icarus`, `output-slot-flags`,
`unit_output` (272 checks), `control_fifo`, `control_block`, `fs_unit`,
`fs_xcheck`, `unit_field_store`, `fs_memtest` and `decode-rtl-test` ran on
the same RTL and passed.
The top-level scenarios were also run on the stopped run's RTL, with the
same outcome. No top-level scenario starts the SDRAM test or runs a camera
beyond the lock range.

### Landing tree (07d4779)

The merged tree, with the SDRAM test's phase 1 fix on top of ca05b94, was
run with `make pnr` on the four seeds. Every seed reached
`Strict legalising 58306 cells...` after about 15 minutes and was still there
more than 50 minutes later, so the run was stopped with no timing result. An
earlier run of bc42e3d with `PLACER=heap` stopped on every seed with
`Unable to find legal placement for cell 'field_store.test.take_column_j_TRELLIS_FF_Q_3'`
(seed 37: a flip-flop of a write FIFO's reset bridge). Both point at the
flip-flops with control sets of their own, which the next closure run must
reduce before any figure of this tree can be given.

## Release 1.3, legaliser

The landing tree stalled in the static placer's strict legaliser on every
seed (above). Each run below is `make pnr` on the four seeds in a build folder
of its own, on the RTL of 904bce2 with the changes named in its row, unless
it says otherwise; stopped runs are recorded with the time they had spent in
the legaliser.

### What blocks the legaliser

nextpnr-0.11.1 accepts the eight flip-flops of an ECP5 logic tile only if they
share one clock and one set/reset net, and it packs most flip-flops with the
LUT that drives them into one macro that the legaliser cannot rip up. The
landing tree's netlist had 827 clock and reset groups, 547 flip-flops in
groups of one, because yosys takes every conditional clear as a synchronous
reset. It also had 563 `L6MUX21` (LUT6 and LUT7 macros of two and four
slices) and 3,347 `PFUMX`.

| Run | Change | Result |
|---|---|---|
| srst8 | synchronous resets of fewer than 8 flip-flops folded into LUTs (`dfflegalize -minsrst 8`, pad files excluded): 426 groups, 31,901 LUT4 before pack against 32,013 | still in `Strict legalising 58086 cells` after 37 minutes on all four seeds, stopped |
| srst16 | the same with 16: 281 groups, 32,623 LUT4 | still legalising after 24 minutes on all four seeds, stopped |
| heap | srst8's netlist, nextpnr run by hand with `--placer heap` and the same floorplan, seeds 23 and 1 | placed and routed; byte 66.24 and 66.41 MHz against 74.25, dec 82.97 and 79.64 |
| nwl | srst8 with `synth_ecp5 -nowidelut`: 30,481 LUT4, no wide LUT | left the legaliser on every seed and routed, each seed in about 20 minutes |
| ml5 | srst8 with LUTs of at most five inputs (`abc9 -maxlut 5`): 30,532 LUT4, 2,570 `PFUMX`, no `L6MUX21` | left the legaliser on every seed and routed, each seed in about 20 minutes |

The first run of the first pad stage fold (srst8 before the pad files were
excluded) stopped at pack: the fold had taken the reset off the clock lane's
drive enable flip-flop, which shares an I/O cell with a register that keeps
it (`IOLOGIC 'port_b.phy.clock_buffer$IOL' has conflicting LSR signals`).

```
nwl
clock          target     seed 23      seed 1     seed 11     seed 37  worst margin
clk_byte        74.25       85.81       84.64       92.02       89.02         14.0%
clk_dec         81.00       93.95       93.53       94.96       98.25         15.5%
clk_mem        135.01      140.15      135.24      134.92      117.73        -12.8%
ml5
clk_byte        74.25       92.18       92.34       93.68       89.98         21.2%
clk_dec         81.00       89.81       87.45       90.90       90.89          8.0%
clk_mem        135.01      129.85      155.18      147.89      144.49         -3.8%
```

With the legaliser through, dec and byte met on every seed in both. The mem
misses had three causes: the gray-to-binary decode of a 512-word FIFO
pointer mapped as a chain of ten LUTs (nwl seed 37), the SDRAM test engine's
end causes reaching the enables of its burst position and request flip-flops (nwl seed 11,
and the field store alone at 179.6 MHz against 180), and an SDRAM data pin's
last stage placed 95 columns from its pin (ml5 seed 23, 7.21 ns of route).

### Fixes and the runs that tested them

* Gray decode: each bit of `from_gray` is the parity of the bits at and above
  it, written as a reduction of its own, so synthesis builds a tree for each.
* SDRAM test engine: the burst position and request words load on the
  sequence's conditions without the end causes, which the sequence alone
  obeys (phase 1, the only phase run after an end, uses none of them); the
  compare takes its word-j match as one registered bit computed where the
  column count and tag are registers. Durations are unchanged (`fs_memtest`
  277,482, 43,210 and 112,255 mem cycles; `unit_sdram_test` 131 checks).
* Result loop: the mem side takes a round in a registered step before it
  loads the 111-bit held word and the answer together, so the held word's
  enables start from a flip-flop.
* Field store arbiter: each channel's eligibility register is loaded low in
  the cycle of its grant and the cycle after, which gives the cycles of the
  old two-stage block, and the round robin starts from flip-flops.

| Run | Tree | Result |
|---|---|---|
| candnr | ml5 with the gray decode and engine enables | mem 133.03 MHz on seed 23 (`control.mem_test.hold` enable, 5.46 ns of route to one bit of the held word), 139.10 (3.0 %) on seed 11 (arbiter) |
| cand | candnr with regions holding each data pin's last stages and reset synchronizer output beside the pin | still legalising after 6 minutes on all four seeds, stopped |
| cand2 | candnr with the result loop and arbiter fixes | every clock met on seeds 1, 11 and 37; mem 133.71 on seed 23 (pin 61's last data stage 98 columns from its pin, 6.98 ns), 136.18 (0.9 %) on seed 1 (engine compare) |
| r1 | cand2 with the engine compare fix and a region for each data pin's last data stage and first capture stage | seed 1 still legalising after 10 minutes; seeds 23, 11 and 37 met every clock, mem 137.78 (2.1 %) |
| r2 | r1 with the last drive enable stage in the region too | legalised on every seed; mem 120.38, 133.46 and 128.42 MHz on seeds 23, 1 and 11: the stage before the pin's region now sat beside the controller (7.39 ns to the region), and the controller's command decode spread over 50 columns |

```
cand2
clock          target     seed 23      seed 1     seed 11     seed 37  worst margin
clk_byte        74.25       81.03       78.80       85.16       81.17          6.1%
clk_dec         81.00      100.24       90.02       89.29       93.95         10.2%
clk_mem        135.01      133.71      136.18      144.24      143.78         -1.0%
r2
clk_byte        74.25       82.43       87.05       87.40       84.27         11.0%
clk_dec         81.00       94.67       90.48       86.70       90.65          7.0%
clk_mem        135.01      120.38      133.46      128.42      146.67        -10.8%
```

The pin regions were not kept.

| Run | Tree | Result |
|---|---|---|
| cand3 | cand2 with the engine compare fix, no regions | mem 123.08, 133.60 and 131.77 MHz on seeds 23, 11 and 37: the SDRAM controller's command decision into its address register spread over 30 columns (8.12 ns, seed 23), and pin 61's stages again (7.09 ns, seeds 11 and 37) |
| cand3n | cand3 with `synth_ecp5 -nowidelut` | mem 133.87, 129.30, 132.54 on seeds 23, 1 and 11 (the same command decision), byte 4.5 % on seed 37 |

```
cand3n
clock          target     seed 23      seed 1     seed 11     seed 37  worst margin
clk_byte        74.25       83.02       80.55       80.03       77.56          4.5%
clk_dec         81.00       97.20       95.64       94.32       94.93         16.4%
clk_mem        135.01      133.87      129.30      132.54      139.16         -4.2%
```

### Choice for the release

The engine compare fix helps the field store alone (182.7 MHz against
171.6) but its whole-design runs did worse on mem, through paths it does not
touch: the result of each run moves with any change to the netlist, by more
than the margins in question. The release takes the tree of cand2 (86e2d73,
`SOURCE_ID` 0x95e57b70, the same hashed inputs), whose seeds 1, 11 and 37
meet every clock, and packs its bitstream from seed 11, which has the widest
margins of the four (byte 14.7 %, dec 10.2 %, mem 6.8 %). Seed 23 misses mem
by 1.0 % on pin 61's last data stage and seed 1 keeps 0.9 % on the engine
compare, so the release 1.3 target of 5 % on every seed is not met (README
known issues). The release run below repeats these runs from a clean
checkout.

Two ways out are not built. The SDRAM pins in the bottom-left corner (60 to
63) are reached from the field store at the top through two fabric stages,
and the placer does not always spread the two along the way; a third stage
on every pin would need the command pins and the read capture moved by one
cycle too. The controller's command decision and its address multiplexer
are one cycle, about eight LUTs; registering the decision moves every
command by a cycle against its data.

### Candidate release run and the tree after it

The candidate release run of 86e2d73 (`runs/release_1_3.md`) placed and
routed the same netlist as cand2 and gave the same figures on every seed,
so nextpnr-0.11.1 repeats a placement for the same netlist and seed. Its
crossing check failed, because the reset fold had taken in the clear of the
one-bit synchronizers, and its four-state run failed on the reset bridge;
both were fixed in synthesis and RTL after it, which makes a new netlist.

The first form of the synthesis fix (50beeb4) named the synchronizers by
their source file, but their flip-flops carry the source line of the
instance, so it changed nothing in the netlist's crossing structure; this
run (with the reset bridge fix) shows the effect of the netlist change alone:

```
xfix2 (e605d42 with 50beeb4's synthesis script)
clock          target     seed 11     seed 23      seed 1     seed 37  worst margin
clk_byte        74.25       85.57       82.38       85.54       80.15          7.9%
clk_dec         81.00       91.24       93.55       87.97       90.22          8.6%
clk_mem        135.01      151.24      130.21      143.14      126.86         -6.0%
pnr-crossings fail 383 crossing nets without a synchronizer
```

Seeds 11 and 1 meet every clock with at least 6.0 %; seeds 23 and 37 miss
mem on the SDRAM controller's command decision into its address register,
the path that limited cand3 and cand3n too. The synthesis script now names
the synchronizer flip-flops by the stage array they drive:

```
xfix3 (e605d42 with the stage arrays left out of the fold)
clock          target     seed 11     seed 23      seed 1     seed 37  worst margin
clk_byte        74.25       78.30       84.22       83.56       81.40          5.5%
clk_dec         81.00       91.80       99.52       97.34       91.07         12.4%
clk_mem        135.01      126.68      150.35      145.79      155.16         -6.2%
pnr-crossings fail 115 crossing nets without a synchronizer, first control.byte_stat.ref_status_TRELLIS_FF_Q_1_DI
```

Every synchronizer first stage now takes its bit straight from the other
clock (the two I2C line synchronizers take theirs from the pins). Seeds 23,
1 and 37 meet every clock with at least 8.0 % (mem, seed 1); seed 11, the
packed seed since 86e2d73, misses mem. The crossing check still refused 115 held-word
endpoints, the SDRAM test result copy (`control.mem_test.snapshot`, 111)
and four bits of `control.byte_stat.ref_status`, whose load the fold had
put into a LUT ahead of their data input. The script now leaves those
destination registers out of the fold too:

```
xfix4 (main's tree: e605d42 with the stage arrays, ref_status and snapshot left out of the fold)
clock          target     seed 11     seed 23      seed 1     seed 37  worst margin
clk_byte        74.25       84.21       86.15       84.52       81.88         10.3%
clk_dec         81.00       85.49       85.73       94.25       95.25          5.5%
clk_mem        135.01      133.69      150.15      151.06      144.61         -1.0%
pnr-crossings fail 111 crossing nets without a synchronizer, first control.mem_test.hold[0] -> control.mem_test.snapshot_TRELLIS_FF_Q.M
```

Seeds 23, 1 and 37 meet every clock with at least 5.8 % (dec, seed 23);
seed 11 misses mem by 1.0 %, so the packed seed goes back to 23. Every
synchronizer first stage and every held-word destination now takes its data
straight from flip-flops. The 111 endpoints still refused are the SDRAM
test result copy: since b9f1bf7 the mem side loads its held word from a
registered take one cycle after the synchronized request, and
`flow/crossings.py` looks for the synchronizer only in the logic ahead of
the word's enable, not behind one register. The structure is safe (the
answer leaves with the word), but the check has not been taught it with a
negative, so it stays a failure (README known issue 55).

### Closure of seed 11 and the crossing check (4614b03)

Seed 11 of xfix4 missed mem on the SDRAM controller's command decision:
from `end_slot` through `start` and the command encoder into the first
address stage, five LUTs and a 2.21 ns net across the controller.

```
clk-to-q  0.40  0.40 Source field_store.ctrl.end_slot_TRELLIS_FF_Q.Q
routing   2.21  7.18 Net field_store.ctrl.command_LUT4_Z_1_C_LUT4_Z_D_LUT4_C_Z[1] (82,5) -> (45,7)
setup     0.00  7.48 Source field_store.ctrl.address_s[0]_TRELLIS_FF_Q_11.DI
```

The address waited for the column decision only because the encoder gives
`start` priority over the ACTIVE. An ACTIVE needs `next_open` low and a
column command needs it high, so the two never meet, and the controller now
chooses the row from the ACTIVE decision alone. The change was proven equal
to the previous controller with yosys (`equiv_make`, `equiv_simple -seq 2`,
`equiv_induct -seq 2`, `equiv_status -assert`: 418 of 418 equivalence cells
proven); the same script refuses a copy with one row bit inverted.

`flow/crossings.py` now follows one registered take: the source of a held
word may load on a free-running flop of its own clock whose next state is
computed, through logic only, from the second stage of the synchronized
request. A planted case that computes the take from the request before its
synchronizer is refused. On xfix4's routed seed 23 the check passes with
508 held-word endpoints in eight listed words.

```
ctrl (4614b03)
clock          target     seed 23      seed 1     seed 11     seed 37  worst margin
clk_byte        74.25       85.83       85.81       92.47       94.34         15.6%
clk_dec         81.00       87.12       92.82       93.14       97.13          7.6%
clk_mem        135.01      158.13      147.02      145.94      157.46          8.1%
clk_ref_27      27.00       77.00       86.90       80.98       82.69        185.2%
sclk_a         148.50      177.81      173.16      170.53      173.19         14.8%
sclk_b         148.50      271.81      261.37      192.31      267.52         29.5%
hold                            0           0           0           0
pnr-crossings pass 16 clock pairs within their bound, 793 synchronizer and 508 held-word endpoints in 8 listed held words, 20 endpoints between clocks of one VCO, 12 asynchronous reset and stop inputs, 545 pin paths left out
```

Every clock keeps at least 7.6 % on each of the four seeds, with no hold
violation, which meets the release 1.3 target of 5 %. The packed seed stays
23. The run shared the machine with two simulation jobs.

## Line SRAM fix (6e622e6)

The line SRAM's read side now clears its black-word flag when it loads the
next entry, and the register file reads `REVISION` 4. Nothing else in the
RTL, constraints or flow settings changed against 786b93b. Synthesis gives
`SOURCE_ID` 0x0a4b6eba. `make pnr` on main at 6e622e6, the four seeds side
by side: synthesis 5 minutes, place and route 23 to 25 minutes a seed, with two simulation
jobs on the machine:

```
clock          target     seed 23      seed 1     seed 11     seed 37  worst margin
clk_byte        74.25       93.38       90.18       88.68       90.32         19.4%
clk_dec         81.00       97.27       87.04       95.03       84.60          4.4%
clk_mem        135.01      143.84      146.52      149.01      146.31          6.5%
clk_ref_27      27.00       78.52       82.37       85.10       86.44        190.8%
sclk_a         148.50      177.90      177.90      186.46      181.55         19.8%
sclk_b         148.50      292.06      263.64      246.31      269.76         65.9%
hold                            0           0           0           0
pnr-crossings pass 16 clock pairs within their bound, 793 synchronizer and 508 held-word endpoints in 8 listed held words, 20 endpoints between clocks of one VCO, 12 asynchronous reset and stop inputs, 545 pin paths left out
```

Every clock is met on all four seeds with no hold violation, and the
packed seed stays 23 (dec 20.1 %, mem 6.5 %). dec keeps only 4.4 % on
seed 37, under the 5 % that the release 1.3 runs kept. Its worst path is
the resampler's tilt queue control in channel 1 (`fly_sample_valid` through
ten LUTs to `tilt_queue_mean`, 11.82 ns of 12.35 ns, 1.65 ns of its first
route alone). That logic did not change. The placement moved because the
netlist changed, as known issue 43 of README describes, so no change was
made for it.

## Margin on every seed (release 1.5)

The release 1.4 layout met every clock, but dec kept 4.4 % on seed 37. The
aim is at least 5 % for every clock on each of the four seeds, and until
now no result line judged it. `flow/pnr_summary.py` now writes a
`pnr-margin-seed-N` line for each seed. `make build/flow/pnr/seed_37/route.done`
on a fresh build of 1eae6e0 (RTL of bafa8b2, `SOURCE_ID` 0x0a4b6eba) gave
the release figures again, and the summary of that folder fails:

```
Info: Max frequency for clock '$glbnet$clk_dec': 84.60 MHz (PASS at 81.00 MHz)
pnr-margin-seed-37 fail seed 37: clk_dec 84.60 MHz is 4.4 % over 81.00, under the 5 % aim
```

Its dec path runs from the input valid (`fly_sample_valid`, which synthesis
merges with the resampler's own input valid) 1.65 ns across to the
resampler of channel 1, then through ten LUTs: the 16-bit compare of the
record head with the sample count for the tick, the tilt take at position
528, the compare and subtraction of the tilt record's start with the line
start for the pop, and the enable of `tilt_queue_mean`. 11.82 ns of
12.35 ns, 9.27 ns of it routing.

### Runs

Each run is `make pnr` on the main checkout, four seeds side by side with
the static placer, about 25 minutes. The trees of the first three runs
were not committed; each run added its fixes to the one before.

| Run | Tree | `SOURCE_ID` | Change |
|---|---|---|---|
| 1 | 1eae6e0 and the resampler flags, `REVISION` 5 | 0xa3202258 | tick, tilt take and pop from four flags computed a cycle ahead |
| 2 | run 1 and two fixes | 0x00167232 | gearbox byte reset copies; SDRAM test flip flag and column tests a stage earlier |
| 3 | run 2 and two fixes | 0xba9098b3 | DCCA reset copies pinned beside the DCCA; set row and column registered with the read tag |
| 4 | 21c187e | 0x61ab9f2f | SDRAM data pin stages pinned beside their pads; decoder line outputs registered |
| 5 | a5bcf3b | 0x7fe622a8 | only flip-flops fed on their M input pinned; gearbox clear back on the port's reset copy |
| 6 | 205765e | 0x45f1a2ef | each pin's field-store-side stage pinned halfway between pad and field store |
| 7 | 4e48e91 | 0x912cb6bc | the gearbox's link ready through one register |
| 8 | 857c2ce | 0xd76bf569 | the SDRAM controller's refresh request as plain logic |

```
run 1          target     seed 23      seed 1     seed 11     seed 37
clk_byte        74.25       75.57       74.11       79.99           -
clk_dec         81.00       90.37       90.09       92.68           -
clk_mem        135.01      140.86      137.31      141.30           -
run 2
clk_byte        74.25       88.41       84.07       84.61       82.24
clk_dec         81.00       94.39       96.08       99.08       98.74
clk_mem        135.01      137.46      144.68      146.56      150.42
run 3
clk_byte        74.25       86.52       79.54       91.51       85.46
clk_dec         81.00       81.35       94.06       97.64       97.64
clk_mem        135.01      136.24      158.33      161.13      122.97
run 5
clk_byte        74.25       89.75       86.55       84.06       82.67
clk_dec         81.00       95.51       97.61       98.14       94.22
clk_mem        135.01      154.70      156.81      150.35      137.34
run 6
clk_byte        74.25       77.15       86.15       80.83       81.76
clk_dec         81.00       92.08       92.47       93.12       91.31
clk_mem        135.01      169.35      184.77      168.55      188.43
run 7
clk_byte        74.25      100.81       93.97       93.12       94.14
clk_dec         81.00      100.01       94.36       99.50       93.97
clk_mem        135.01      174.28      135.94      151.10      168.04
run 8
clk_byte        74.25       91.26       90.46       89.22       91.94
clk_dec         81.00       92.35       96.42       94.79       99.20
clk_mem        135.01      174.28      177.71      180.64      158.58
```

sclk_a and sclk_b kept at least 19 % and hold was clean in every run. Run 1
lost seed 37: the second run was started on the same build folder while its
seed 37 was still routing, and overwrote it.

Run 1 took dec to at least 11.2 % on the three seeds that finished; its
tilt queue cone was gone from every seed's report. The placement moved,
and two other cones came out. byte (74.11 MHz on seed 1, below its target)
ran from port A's reset copy in the middle of the die 2.3 to 3.3 ns to the
gearbox beside the lane pins for `link_ready`, then back through the
packetizer's word ready, the scheduler and the line SRAM's pop and read
issue, twelve LUTs in all. mem (137.31 MHz) was the SDRAM test's expected
word: a compare of the column counter with the set's column, behind the
decode of the read tag, nine LUTs to `check_expected`.

Run 2 gave every gearbox a byte reset copy of its own and moved the SDRAM
test's compares a stage ahead. byte kept at least 10.8 % and dec 16.5 %,
and mem passed 5 % on three seeds, but on seed 23 the field store's global
mem reset copy sat at (25,50), 4.65 ns from its DCCA at the top centre,
and the logic after the global line took the rest of the cycle (137.46
MHz). The cells file of each seed showed both global reset copies
anywhere on the die: the placer leaves a net into a clock buffer out of its
wirelength.

Run 3 pinned both copies two tiles below their DCCAs and registered the set
row and column with the read tag. Two other cones came out. mem fell to
122.97 MHz on seed 37 and 136.24 on seed 23 because the last output stages
of SDRAM data pins 61 and 60 landed at (124,35) and (98,27), 6.8 to 7.6 ns
from their pads in the bottom-left corner. dec fell to 81.35 MHz on seed
23 on the frame timer's tick logic in channel 2, nine LUTs behind the
decoder's line tick, itself an OR of two registers 1.6 ns apart.

Run 4 pinned each SDRAM data pin's last output and drive enable stage,
first capture stage and reset synchronizer output to a free slice beside
its pad (258 flip-flops with the two copies), and the decoder registers its
line outputs from the next values of the resampler's and the flywheel's
registers. It ran inside the release run of 21c187e
(`runs/release_candidate_1_5.md`), and nextpnr stopped with status 134 on
all four seeds at the first step of its annealing: the last drive enable
stage is packed with the inverter LUT in front of it, and binding the
flip-flop alone broke the pair. The same run failed `synth-control-sets`,
because the gearbox's full flag clear had become a reset net of its own.

Run 5 pins only flip-flops fed on their M input (194) and clears the full
flag on the port's copy again. Every clock kept at least 11.3 % on seeds
23, 1 and 11, and the crossing check passed, but on seed 37 the first
output stage of data pin 61 sat at (114,33) beside the field store, 6.89 ns
from its pinned second stage at the pad (mem 137.34 MHz, 1.7 %).

Run 6 also pins each pin's first output and drive enable stage and second
capture stage halfway between the pad and the field store's block RAM row
(386 flip-flops, each at most 3 tiles from its site). mem rose to at least
24.8 % and dec kept at least 12.7 % on every seed, and seeds 1, 11 and 37
keep at least 8.9 % on every clock. byte fell to 77.15 MHz (3.9 %) on seed
23, on the same link ready cone as run 1: a register of port A's reset
bridge at (61,53), 2.05 ns to the `wr_ready` LUT beside the gearbox's
memory at (21,53), 2.61 ns back to the packetizer at (68,57), then ten LUTs
through the scheduler and the line SRAM's pop and read issue to
`read_bank`, 12.96 ns of 13.47 ns. The gearbox's own reset copy took one of
the two long routes out of that cone; the other remains because
`wr_ready` drives both the gearbox's write side beside the lane pins and
the port's logic in the middle of the die.

Run 7 puts one register after the bridge's ready gate, and the gearbox's
write side and the sequencer both take that register, so they still see
the link in the same byte cycle, one cycle after the handshake forms it
(4e48e91; *CSI-2 port*, *Gearbox*). byte rose to at least 25.4 % on every
seed, and dec to 16.0 %. mem fell to 135.94 MHz (0.7 %) on seed 1: the
SDRAM controller's `refresh_due` sat at (120,24), 2.43 ns from the
ACTIVE decision at (93,4) that reads it, then five LUTs through the bank
table to `since_act[1]`, 7.36 ns of 7.41 ns. The refresh timer's twelve
flip-flops share one enable and one reset, and all the timer's own
flip-flops sat with its carry chain at (101..104, 2..3); `refresh_due`,
whose data input was the constant 1 (set by the enable, cleared by the
reset), was packed alone, 47 tiles from its nearest reader. Of the 252
flip-flops with a constant data input in that netlist it was the
farthest from its readers.

Run 8 forms `refresh_due` from its next-state expression, so its
flip-flop takes its data from a LUT and has no enable or reset (857c2ce).
yosys `equiv_simple -seq 5` proves the controller equal to the one before
(425 of 425 equivalence cells; a copy whose request ignores the refresh
command leaves one unproven). Every clock keeps at least 14.0 % on every
seed.

### Result (857c2ce)

```
clock          target     seed 23      seed 1     seed 11     seed 37  worst margin
clk_byte        74.25       91.26       90.46       89.22       91.94         20.2%
clk_dec         81.00       92.35       96.42       94.79       99.20         14.0%
clk_mem        135.01      174.28      177.71      180.64      158.58         17.5%
clk_ref_27      27.00       87.94       89.08       86.87       87.83        221.7%
sclk_90_a      148.50     1154.73     1154.73     1154.73     1154.73        677.6%
sclk_90_b      148.50      968.99     1154.73     1154.73     1154.73        552.5%
sclk_a         148.50      249.75      284.82      259.20      233.32         57.1%
sclk_b         148.50      260.21      295.33      172.71      231.37         16.3%
hold                            0           0           0           0
pnr-margin-seed-23 pass seed 23: 8 clocks at least 5 % over target, least clk_dec 14.0 %
pnr-margin-seed-1 pass seed 1: 8 clocks at least 5 % over target, least clk_dec 19.0 %
pnr-margin-seed-11 pass seed 11: 8 clocks at least 5 % over target, least sclk_b 16.3 %
pnr-margin-seed-37 pass seed 37: 8 clocks at least 5 % over target, least clk_mem 17.5 %
pnr-crossings pass 16 clock pairs within their bound, 793 synchronizer and 508 held-word endpoints in 8 listed held words, 20 endpoints between clocks of one VCO, 12 asynchronous reset and stop inputs, 545 pin paths left out
```

Every clock is met on the four seeds with at least 14.0 % and no hold
violation, so the 5 % aim holds on every seed. The crossing check passes
with its planted faults refused (the SDRAM test result 3.62 ns and the ADC
check word 2.59 ns against 74.07 ns), and seed 23 packs to a bitstream of
1,512,135 bytes. The slowest endpoints left are channel 2's frame timer on
dec (10.54 ns of 12.34 ns on seeds 23 and 11) and the SDRAM test's phase on
mem (6.31 ns of 7.41 ns on seed 37). `runs/top_pnr_units.png` is the unit
map of seed 23 of this run.

### Not done

- This record holds only the `make pnr` runs. The release checks of
  857c2ce are those of the release 1.5 run (`runs/release_1_5.md`), which
  gave the same timing and bitstream.
- Every layout of this record was run from synthesis. No engineering
  change order was made, so no ECO script or patch is kept.


### Checks of the fixes

- Link ready register (4e48e91): `unit_csi_port` 79 of 79 and
  `csi2-smoke` with its planted faults, `link-late` and `link-wait` among
  them, pass; `.ci/run` on a clean clone of 4e48e91 passed 2966 checks with
  none failed (1213 s, with `make pnr` running beside it).
- Refresh request (857c2ce): the equivalence proof above, run once outside
  the tree with the controller of 4e48e91 as the reference; `fs_unit`,
  `fs_unit_negative`, `fs_xcheck`, `fs_memtest` and `unit_field_store` (54
  of 54) pass, and `synth-control-sets` stays at 32 of 32.
- `resampler-flags-proof`: k-induction at depth 8 proves the four flags
  equal to the comparisons they replace in every cycle after reset, in
  about a second; four planted faults are each refused with a trace from
  reset.
- The decoder stops any simulation whose registered line outputs differ
  from the old expressions after reset. A copy whose `line_tick` took the
  resampler's present tick instead of its next one stopped
  `decode-rtl-test`'s decoder run at once (`line outputs 0 3 0 differ from
  the resampler and flywheel`).
- `decode-rtl-test` stays bit-exact against the model (resampler 700521
  pixels, decoder 701072 events), `unit_csi_port` 79 of 79,
  `unit_sdram_test` 131 of 131 and `unit_sdram_test_full` 25 of 25 on the
  fixed tree. The release run of 21c187e ran every other check.
- A miter of the release 1.4 resampler against the new one, written
  without the proof's invariants and run once outside the tree (not
  committed), with the ROM replaced in both copies by the same registered
  abstraction. With the multipliers abstracted as well, k-induction proved
  every output, `pix_y` and `pix_c` included, equal after the first reset
  (52 s). With the real multipliers the induction did not finish in 40
  minutes, and a bounded check of every output passed 5 frames before it
  was stopped. Bounded checks of the control signals passed 60 cycles, also
  with `TILT_FIRST` set to 4 so that tilt takes are reachable. Both planted
  faults tried were caught. Side-by-side Verilator runs of both versions
  with random records, tilt records, gaps and resets (3 seeds of 5 million
  cycles, 4 of 20 million, about 4,000 tilt takes and 1,600 stale-record
  pops a seed) showed no mismatch. Two differences were found by reading:
  in the cycle of the first reset after power-up `corrected_active` can
  differ, and is rewritten before any output uses it, and `take_ready`
  would be wrong for a `TILT_FIRST` of 1, which a tick's restart of the
  count at 1 would meet.
