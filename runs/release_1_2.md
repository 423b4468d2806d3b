# Release 1.2 run

Release 1.2 is commit 98771bd. `make -j15 release` ran on a fresh clone of
that commit with an empty build folder, from 14:11 to 15:13 (62 minutes),
with one other simulation job on the machine. It runs every target of
`make test` and every release target, then writes `build/release/report.md`.

## Results

| Part | Result |
|---|---|
| Checks | 2810 result lines: 2793 passed, 13 listed misses, 4 failed (below) |
| Place and route | every clock met on seeds 23, 1, 11 and 37, no hold violation |
| Crossings | 16 clock pairs within their bounds, 774 synchronizer and 201 held-word endpoints in 6 listed held words (timestamp word 1.46 ns against 74.07 ns), 20 endpoints between clocks of one VCO, six planted faults refused |
| Bitstream | `kingsnake_top.bit` from seed 23, 1,426,755 bytes, SHA-256 `2006b6f4e4593a1dbe03fb9fdc98f12f66513a5ad2654d345532a8071275934a` |
| Resources | 55,682 LUT4 (66.6 %), 47,691 FF, 116 EBR, 92 MULT18X18D, 3 PLLs, 166 PIO |
| Acceptance at 720 lines | 10 scenarios at release 1.0 lengths or longer, 38.5 to 49.8 min each; every frame and embedded payload matches the model (below) |
| Cameras beyond line lock | 4 runs of 205.4 ms; every check passes but the three `_vc1_nominal_rate` listed misses |
| Full-length rates | every check passes, lane load 37.7 % a port, 720 lines a frame |
| Coverage | 96.8 % of 3,832 RTL lines |
| Four-state run | 2,474,501 checks, no unknown; prepare 67.3 ns, prepare and zero 218.9 and 380.5 ns; both negatives caught |
| Netlist smoke | 26 of 26 on the `synth_ecp5` netlist |
| Murphi models | both pass, 12 of 12 planted faults found |
| Decoder alone | `decode-rtl-ooc-ks_decoder` 128.4 MHz against 108 |

```
clock          target     seed 23      seed 1     seed 11     seed 37  worst margin
clk_byte        74.25       88.39       75.59       89.18       80.91          1.8%
clk_dec         81.00       85.59       87.50       86.90       90.74          5.7%
clk_mem        135.01      143.02      144.61      145.35      138.50          2.6%
clk_ref_27      27.00       64.79       59.10       58.49       58.54        116.6%
sclk_a         148.50      171.12      244.80      213.77      174.83         15.2%
sclk_b         148.50      270.93      206.48      244.80      250.94         39.0%
hold                            0           0           0           0
release: report of 98771bd in build/release/report.md, 2793 passed, 4 failed, 13 listed misses, 0 listed misses passed
```

| Scenario | Simulated | Checks | Failing |
|---|---|---|---|
| bringup | 335.4 ms | 52 pass | none; latency at most 742.67 of 750 line periods |
| unplug | 292.2 ms | 36 pass | none; relock 4.03 fields, longest interval 750.23 line periods |
| failover | 311.6 ms | 46 pass | none; 63.29 % at the busiest four line periods, 37.32 to 37.34 % over two frame periods in 16 windows |
| failover_relock_450 | 331.1 ms | 40 pass | none |
| failover_relock_1200 | 304.4 ms | 38 pass, 2 fail | `_channels_at_once`, `_line_load` (listed) |
| failover_drift | 271.7 ms | 38 pass, 2 fail | `_channels_at_once`, `_line_load` (listed) |
| failover_vcmap | 248.6 ms | 42 pass | none; no frame start on an open VC at three switches |
| failover_reset_dec | 284.9 ms | 35 pass, 1 fail | `_sent_intervals` (2 intervals, 3 needed) |
| failover_reset_sclk | 232.0 ms | 35 pass, 3 fail | `_sent_intervals` and both negatives (1 interval) |
| failover_relock_worst | 311.0 ms | 42 pass | none; vc1 live at the port 4.04 fields after its return, no four-channel overlap |

The 13 listed misses are M9 to M12 of the planted-fault table, the four
four-channel checks of the relock at stamp 1200 and the drift run, the three
nominal-rate checks of the cameras beyond line lock and the two frame
comparisons of `tb_reset_mem_failover` (README known issues).

## What failed, and what followed

The four failures are the two reset scenarios added for release 1.2, which
stopped too soon after their reset. Every interval they saw was within its
limit, but the check asks for three intervals of each judged channel after
its first live frame, and the dec reset run gave two, the sclk reset run one.
With nothing to take out, the negatives of the sclk run could not plant
their fault. The scenarios now run 8.5 and 7.5 frame periods past the reset
(c0b5a21, a testbench change). Run again on the release RTL with the
acceptance testbench of c0b5a21, `failover_reset_dec` passed 36 of 36 checks
(394.9 ms in 40.9 min) and `failover_reset_sclk` 38 of 38 (375.4 ms in
40.9 min), each negative rejected for its planted interval of 133.3 ms.
