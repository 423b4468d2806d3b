# Release 1.4 run

`make -j15 release` ran on a fresh clone of bafa8b2 with an empty build
folder, from 21:32 to 23:49 (137 minutes). The machine had no other
job for most of the run, but the release's own simulations kept the load
average at 40 to 45 on 15 cores for its first 90 minutes. The commit
carries the line SRAM fix, `REVISION` 4 and the tests of the fix (review
case X21). Its report is `build/release/report.md` of that run; the lines
below are taken from it.

```
release: report of bafa8b2 in build/release/report.md, 3708 passed, 1 failed, 10 listed misses, 0 listed misses passed
```

| Part | Result |
|---|---|
| Checks | 3719 result lines: 3708 passed, 10 listed misses (M9 to M12, `tb_late_lines_underruns` and `_irq`, the four-channel and line-load checks of the relock at stamp 1200 and of the drift run), 1 failed (below) |
| Place and route | every clock met on seeds 23 (packed), 1, 11 and 37 with no hold violation; worst margins byte 19.4 %, dec 4.4 % (seed 37), mem 6.5 % |
| Crossings | 16 clock pairs within their bounds, 793 synchronizer and 508 held-word endpoints in 8 listed held words, 20 endpoints between clocks of one VCO; the SDRAM test result 3.34 ns and the ADC check word 1.68 ns against 74.07 ns; seven planted faults refused |
| Bitstream | `kingsnake_top.bit` from seed 23, 1,499,515 bytes, SHA-256 `3c1b184aca9d06a4b713c70b3daed78d018d8001e99f7df2cb6ed4f3bb2cadde` |
| `SOURCE_ID` | 0x0a4b6eba, read back from the netlist (`synth-source-id`) and over I2C (`tb_source_id`, 20 of 20) |
| Resources after pack | 60,195 LUT4 (72.0 %), 53,100 FF, 116 EBR, 92 MULT18X18D, 3 PLLs, 166 PIO |
| Dec resets cutting a line SRAM entry | `unit_output` 312 of 312 with the four `reset_cut` scenarios; `tb_dec_cut_embedded` 8 of 8 (10 first frames after a release, 10 cut frames, the payload with format 0x02 in every first frame), `tb_dec_cut_line` 8 of 8 |
| Line coverage | 96.9 % of 4,503 RTL lines |
| Four-state run | 2,474,501 checks, no unknown after reset; prepare 67.3 ns, prepare and zero 218.9 ns (data) and 380.5 ns (clock) at the pads; both negative runs caught |
| Planted faults | M1 to M8 and M13 to M17 caught, M9 to M12 listed (equivalent) |
| Acceptance at 720 lines | 10 scenarios, every frame and embedded payload matched the model, no receiver error; bringup latency at most 742.67 of 750 line periods; unplug relock 4.03 fields; failover at most three channels inside sent frames but for the two listed runs; both reset runs 79 of 79 |
| Cameras beyond line lock | four runs, 150 checks, all pass |
| SDRAM test, ADC check, flywheel | eight `tb_memtest_*` scenarios (268 checks), `tb_adc_*` (85), `tb_flywheel_*` (62), all pass |
| Full-length rates | 720 lines a frame, four frames of each channel matched, 5,909 packets a port, none lost, lane load 37.7 % a port; every interval within its bound of *CSI-2 ports*, *Frame start timing* (vc3 2.27 us off in steady state, 12.56 us short after its relock against 43.83 us), both planted intervals refused |
| Netlist smoke | 26 of 26 on the `synth_ecp5` netlist |
| Murphi models | both pass, 12 of 12 planted faults found |
| Decoder alone | 128.4 MHz against 108 |

```
clock          target     seed 23      seed 1     seed 11     seed 37  worst margin
clk_byte        74.25       93.38       90.18       88.68       90.32         19.4%
clk_dec         81.00       97.27       87.04       95.03       84.60          4.4%
clk_mem        135.01      143.84      146.52      149.01      146.31          6.5%
clk_ref_27      27.00       78.52       82.37       85.10       86.44        190.8%
sclk_a         148.50      177.90      177.90      186.46      181.55         19.8%
sclk_b         148.50      292.06      263.64      246.31      269.76         65.9%
hold                            0           0           0           0
```

The figures are those of the trial `make pnr` at 6e622e6
(`runs/top_pnr.md`, *Line SRAM fix*): the netlist is the same and nextpnr
gave the same placement and bitstream. dec keeps 4.4 % on seed 37, on the
resampler's tilt queue control of channel 1, which did not change.

## The failed check

`unit_sdram_test_full-cell-run fail exited with status 124`: the cell
scenario of the full-array SDRAM test bench ran beside the acceptance,
off-range and coverage runs and passed the 300 s limit that every unit
bench has, while `clean` and `bank3_dead` of the same bench finished and
passed. The bench does not contain the line SRAM or the register file, so
the fix cannot reach it. The limit of that bench is 1200 s since 2ab6b96.
`make unit_sdram_test_full` at 2ab6b96 on the main checkout, with one other
build on the machine, passed 25 of 25 in 3 minutes 3 seconds including its
build, the cell scenario among them. The release run was not repeated.
