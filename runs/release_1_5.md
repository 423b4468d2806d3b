# Release 1.5 run

`make -j15 release` ran on a fresh clone of 857c2ce with an empty build
folder, from 17:00 to 18:23 (83 minutes), with no other job on the machine
but edits of documents. The commit carries the fixes of review case X22
(*Place and route* run record, *Margin on every seed*, runs 1 to 8) and
`REVISION` 5. Its report is `build/release/report.md` of that run; the
lines below are taken from it.

```
release: report of 857c2ce in build/release/report.md, 3724 passed, 0 failed, 10 listed misses, 0 listed misses passed
```

| Part | Result |
|---|---|
| Checks | 3734 result lines: 3724 passed, 10 listed misses (M9 to M12, `tb_late_lines_underruns` and `_irq`, the four-channel and line-load checks of the relock at stamp 1200 and of the drift run), none failed |
| Place and route | every clock met on seeds 23 (packed), 1, 11 and 37 with no hold violation and at least 14.0 % on each; `pnr-margin-seed-N` passes on all four |
| Crossings | 16 clock pairs within their bounds, 793 synchronizer and 508 held-word endpoints in 8 listed held words, 20 endpoints between clocks of one VCO; the SDRAM test result 3.62 ns and the ADC check word 2.59 ns against 74.07 ns; the planted faults refused |
| Bitstream | `kingsnake_top.bit` from seed 23, 1,512,135 bytes, SHA-256 `91942b9981a73de97a25cca7255d65ff41f8f810b64d615ae67a54fa770734e0`, the same file as `make pnr` at 857c2ce on the main checkout |
| `SOURCE_ID` | 0xd76bf569, read back from the netlist (`synth-source-id`); the I2C read of `tb_source_id` passes against its own build's value |
| Resources after pack | 61,094 LUT4 (73.0 %), 53,120 FF, 116 EBR, 92 MULT18X18D, 3 PLLs, 166 PIO; 61,094 against 60,195 in release 1.4 (+899, +1.5 %) |
| Control sets | 32 flip-flops in small synchronous reset groups against the limit of 32 |
| `resampler-flags-proof`, `pnr-margin-selftest` | both pass |
| Decode RTL against the model | resampler 700521 values, decoder 701072 events, all equal |
| Units alone | decoder 125.1 MHz and resampler 128.4 MHz against 108; CSI-2 port byte 133.7 MHz against 99, sclk 298.1 against 198 |
| Dec resets cutting a line SRAM entry | `unit_output` 312 of 312, `tb_dec_cut_embedded` and `tb_dec_cut_line` 16 of 16 |
| Line coverage | 96.9 % of 4,543 RTL lines |
| Four-state run | 2,474,501 checks, no unknown after reset; prepare 67.3 ns, prepare and zero 218.9 ns (data) at the pads; both negative runs caught |
| Planted faults | M1 to M8 and M13 to M17 caught, M9 to M12 listed (equivalent) |
| Acceptance at 720 lines | 433 checks pass and the four listed misses; every frame and embedded payload matched the model; bringup latency at most 742.53 of 750 line periods; unplug relock 4.03 fields |
| Cameras beyond line lock | 150 checks, all pass |
| SDRAM test, ADC check, flywheel | eight `tb_memtest_*` scenarios (268 checks), `tb_adc_*` (85), `tb_flywheel_*` (62), all pass; `unit_sdram_test_full` passes its three scenarios |
| Full-length rates | 720 lines a frame, four frames of each channel received whole, 5,909 packets a port, none lost, lane load 37.7 % a port; vc3 2.27 us off in steady state, 12.56 us short after its relock against 43.83 us |
| Netlist smoke | 26 of 26 on the `synth_ecp5` netlist |
| Decode quality | 40 of 40 scenes and offsets at noise seed 7 |
| Murphi models | both pass, 12 of 12 planted faults found |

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
```

The timing is that of `make pnr` at 857c2ce on the main checkout
(`runs/top_pnr.md`, *Margin on every seed*, run 8): the netlist is the
same, and nextpnr gave the same placement and bitstream.

Not run in the release: the noise seed sweep of decode quality (seeds 1 to
13), which `runs/decode_quality.md` records at d596826, and the
out-of-context runs of the field store, control block and port engines,
which `make ooc` runs one unit at a time.
