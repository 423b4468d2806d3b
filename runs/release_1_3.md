# Release 1.3 run

`make -j15 release` ran on a fresh clone of 786b93b with an empty build
folder, from 11:51 to 13:02 (71 minutes), on an otherwise idle machine. It
passed every check but the listed misses, so 786b93b is release 1.3. Its
report is `build/release/report.md` of that run; the lines below are taken
from it.

```
release: report of 786b93b in build/release/report.md, 3589 passed, 0 failed, 10 listed misses, 0 listed misses passed
```

| Part | Result |
|---|---|
| Checks | 3599 result lines: 3589 passed, 10 listed misses (M9 to M12, `tb_late_lines_underruns` and `_irq`, the four-channel and line-load checks of the relock at stamp 1200 and of the drift run), none failed |
| Place and route | every clock met on seeds 23 (packed), 1, 11 and 37 with no hold violation; worst margins byte 15.6 %, dec 7.6 %, mem 8.1 %; the netlist is byte for byte that of run `ctrl` in `runs/top_pnr.md`, and nextpnr gave the same figures |
| Crossings | 16 clock pairs within their bounds, 793 synchronizer and 508 held-word endpoints in 8 listed held words, 20 endpoints between clocks of one VCO; the SDRAM test result 3.00 ns and the ADC check word 1.69 ns against 74.07 ns; seven planted faults refused |
| Bitstream | `kingsnake_top.bit` from seed 23, 1,500,369 bytes, SHA-256 `e13e272d86efa54e7c45b52511faa87c2a659bf8693fe7cbdebfcf8c2c35f040` |
| `SOURCE_ID` | 0xd26eac42, read back from the netlist (`synth-source-id`) and over I2C (`tb_source_id`, 20 of 20) |
| Resources after pack | 60,191 LUT4 (72.0 %), 53,100 FF, 116 EBR, 92 MULT18X18D, 3 PLLs, 166 PIO |
| Line coverage | 96.9 % of 4,502 RTL lines |
| Four-state run | 2,474,501 checks, no unknown after reset; prepare 67.3 ns, prepare and zero 218.9 ns (data) and 380.5 ns (clock) at the pads; both negative runs caught |
| Planted faults | M1 to M8 and M13 to M17 caught, M9 to M12 listed (equivalent) |
| Acceptance at 720 lines | 10 scenarios, every frame and embedded payload matched the model, no receiver error; bringup latency at most 742.67 of 750 line periods with every live line paired (vc0 3,903 lines); unplug relock 4.03 fields, longest interval 750.05 line periods; failover at most three channels inside sent frames |
| Cameras beyond line lock | four runs, 142 checks, all pass |
| SDRAM test, ADC check, flywheel | eight `tb_memtest_*` scenarios (268 checks), `tb_adc_*` (85), `tb_flywheel_*` (58), all pass |
| Full-length rates | 720 lines a frame, four frames of each channel matched, 5,909 packets a port, none lost, lane load 37.7 % a port; every interval within its bound of *CSI-2 ports*, *Frame start timing* (vc3 2.27 us off in steady state, 12.56 us short after its relock against 43.83 us), both planted intervals refused |
| Netlist smoke | 26 of 26 on the `synth_ecp5` netlist |
| Murphi models | both pass, 12 of 12 planted faults found |
| Decoder alone | 128.4 MHz against 108 |

```
clock          target     seed 23      seed 1     seed 11     seed 37  worst margin
clk_byte        74.25       85.83       85.81       92.47       94.34         15.6%
clk_dec         81.00       87.12       92.82       93.14       97.13          7.6%
clk_mem        135.01      158.13      147.02      145.94      157.46          8.1%
clk_ref_27      27.00       77.00       86.90       80.98       82.69        185.2%
sclk_a         148.50      177.81      173.16      170.53      173.19         14.8%
sclk_b         148.50      271.81      261.37      192.31      267.52         29.5%
hold                            0           0           0           0
```

Between the candidate run below and this one, the crossing check learnt the
registered take of the SDRAM test result (with a planted case), the
controller chose the ACTIVE row apart from the column decision (proven equal
with yosys, `runs/top_pnr.md`), the full-length bench took the frame start
bounds derived in *CSI-2 ports* and the bringup bench paired lines by camera
ticks. Nothing was left unrun in this release run. What it does not cover
is listed in README's known issues.

## Candidate run of 86e2d73

`make -j15 release` ran on a fresh clone of 86e2d73 with an empty build
folder, from 06:24 to 08:04 (100 minutes). Other place-and-route and
simulation jobs shared the machine for parts of it. The run failed five
checks that are not listed misses (ten result lines). Three are fixed after
the commit; the other two are found in the run and listed with their cause
not found. 86e2d73 is therefore not declared release 1.3, and the release run
is to be made again at the commit that carries the fixes.

### Results

| Part | Result |
|---|---|
| Checks | 3581 result lines: 3571 passed, 11 listed misses, 10 failed in five checks (below) |
| Place and route | seeds 11 (packed), 1 and 37 meet every clock with no hold violation; seed 23 misses mem (133.71 MHz, listed miss `pnr-seed-23`); the same figures as the run of this tree in `runs/top_pnr.md` (cand2), since nextpnr gave the same placement for the same netlist |
| Crossings | failed: 377 endpoints without a recognised synchronizer (below) |
| Bitstream | `kingsnake_top.bit` from seed 11, 1,498,993 bytes, SHA-256 `396c2234260cc4173f5e38b8376796584b4ce0a08618f99e34764b35535df6f8` |
| `SOURCE_ID` | 0x95e57b70, read back from the netlist (`synth-source-id`) |
| Resources after pack | 60,255 LUT4 (72.0 %), 53,100 FF, 116 EBR, 92 MULT18X18D, 3 PLLs, 166 PIO |
| Line coverage | 96.9 % of 4,500 RTL lines |
| Four-state run | failed: 81 unknown samples of the port overflow status, no HS burst (below) |
| Planted faults | M14, M16 and M17 caught; M15 failed on the mutation runner's time limit (below); M9 to M12 listed |
| Acceptance at 720 lines | 10 scenarios at release 1.0 lengths or longer (271.7 to 394.9 ms simulated, 63 to 80 min each); every frame and embedded payload matched the model, no receiver error; bringup latency at most 742.67 of 750 line periods, but `tb_acceptance_bringup_vc0_latency` failed (below); unplug relock in 4.03 fields, longest interval 750.05 line periods; both reset scenarios pass (36 and 38 checks); relock at stamp 1200 and drift keep their four listed misses |
| Cameras beyond line lock | four runs of 205.4 ms, 142 checks, all pass |
| Full-length rates | 720 lines a frame, four frames of each channel matched, 5,909 packets a port with none lost, lane load 37.7 % a port; `tb_full_vc3_frame_interval` failed (below) |
| Netlist smoke | 26 of 26 on the `synth_ecp5` netlist, with the RAM and multiplier model checks |
| Murphi models | both pass, 12 of 12 planted faults found |

```
clock          target     seed 11     seed 23      seed 1     seed 37  worst margin
clk_byte        74.25       85.16       81.03       78.80       81.17          6.1%
clk_dec         81.00       89.29      100.24       90.02       93.95         10.2%
clk_mem        135.01      144.24      133.71      136.18      143.78         -1.0%
clk_ref_27      27.00       82.61       78.83       84.06       78.80        191.9%
sclk_a         148.50      221.63      221.24      245.46      252.46         49.0%
sclk_b         148.50      297.97      261.71      283.45      245.10         65.0%
hold                            0           0           0           0
```

### What failed, and what followed

**Crossings.** The synthesis script of 86e2d73 folded every synchronous
reset of fewer than eight flip-flops into LUTs, and that took in the clear
input of the one-bit synchronizers: their first stage then took the other
clock's bit through a LUT. `flow/crossings.py` found the stages of seven one-bit synchronizers (14 endpoints)
(`control.mem_test.request_sync`, `round_request_sync`, `round_answer_sync`,
`dec_stat.request_sync`, `byte_stat.answer_sync`, `settings.lane[].answer_sync`)
and refused the 363 held-word endpoints whose load those synchronizers
answer (`adc_stat` 196, `mem_test.snapshot` 111, `timestamp_stat` 32,
`dec_stat` 20, `byte_stat` 4). The check was right: logic ahead of a first
stage is what it exists to refuse. `make test` does not run it, so the
change reached the release unseen. A first fix (50beeb4) named the synchronizers by
their source file, which does not select them, because their flip-flops
carry the source line of their instance; the fix that lands names them by
the stage array they drive, and `synth-control-sets` leaves them out of its
count with the pad files.

**Four-state run.** 81 samples of the ports' gearbox overflow status were
unknown between 2.68 and 3.76 us, and no port ever ran, so none of the four
prepare times could be measured and their negative run found nothing to
refuse. The reset bridge had been rewritten as plain next-state logic during
the release 1.3 closure work (ca05b94) and had never been through this run.
While the sclk side waits for its clock, its bridge flip-flops are unknown
in simulation, and the byte side, once out of reset, carried that unknown
through its own next-state logic into the gearbox pointers (the former
form, with an enable and reset, kept its old value on an unknown condition).
On the FPGA every flip-flop holds 0 after configuration. Fixed in e605d42:
the bridge states are declared with that value; the four-state run of that
tree then passed 2,474,501 checks with no unknown, prepare 67.3 ns, prepare
and zero 218.9 and 380.5 ns at the pads, and both negative runs were caught (`make tb-xcheck` on the fixed tree).

**Planted fault M15.** The fault (`take` inverted in `ks_adc_check`) hangs
the ADC check bench, which then ran into its own 600 s limit on each of two
seeds and took the mutation runner past its 1,500 s limit on the loaded
machine, where `make test` had caught it in 1,157 s. Fixed in e605d42: a
seed that has not ended after 120 s (about 15 s normally) fails with its own
line.

The listed misses that failed as listed: M9 to M12, `tb_late_lines_underruns`,
`tb_late_lines_irq`, `pnr-seed-23` and the four-channel checks of the relock
at stamp 1200 and of the drift run.

**Full-length rates.** `tb_full_vc3_frame_interval`: vc3's two intervals
between unflagged frames were 33.3204 and 33.3307 ms against its camera's
33.3330 ms, 12.56 us off against a bound of 12 us (one line packet of the
port's other channel with the burst entry and exit); vc1 was 10.41 us off
and passed. In the release 1.2 run every channel was within 0.116 us. At the time the cause was not found. It was traced afterwards to the
first live frame after the relock cut, whose frame start follows the cut
frame's last black line and bare frame end (`runs/frame_start_wait_1_3.md`),
and the bound is now derived in *CSI-2 ports*, *Frame start timing*.

**Bringup latency.** `tb_acceptance_bringup_vc0_latency`: the longest
latency was 742.53 line periods against 750, but it measured 3,234 lines of
vc0's live frames and found 366 more without a camera line to pair them
with, which it refuses (3,600 on each other channel). vc0
is the channel switched off and on in bringup. The bench had numbered the
flywheel steps of the flagged frames before vc0's first live frame as
camera ticks; it now counts camera ticks only (`runs/acceptance.md`).
