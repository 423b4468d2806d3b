# Release 1.1 run

Release 1.1 is commit a1c6c14. `make -j15 release` ran on a fresh clone of
that commit with an empty build folder, from 22:24 to 23:39 (74.2 minutes).
It runs every target of `make test` and every release target, the Murphi
models included, then writes `build/release/report.md`. Other jobs shared the
machine for the first half hour (load average about 20 on 15 cores).

## Results

| Part | Result |
|---|---|
| Checks | 1796 result lines: 1787 passed, 4 listed misses, 5 failed (below) |
| Place and route | every clock met on seeds 23, 1, 11 and 37, no hold violation; worst margins byte 19.0 %, dec 7.1 %, mem 7.4 %, sclk_a 84.4 %, sclk_b 35.5 % (*Place and route* run record) |
| Crossings | 16 clock pairs within their bounds, 738 synchronizer and 153 held-word endpoints, 20 endpoints between clocks of one VCO, four planted faults refused |
| Bitstream | `kingsnake_top.bit` from seed 23, 1,419,400 bytes, SHA-256 `ffc3ab35e5805d46ab4b254bd423cb77d03306a16d425fc4f60319e45fb24b76` |
| Resources | 55,272 LUT4 (66.1 %), 47,321 FF, 116 EBR, 92 MULT18X18D, 3 PLLs |
| Acceptance at 720 lines | bringup, unplug and failover match the model frame for frame, every embedded-data payload included, with no receiver error; latency at most 742.67 of 750 line periods, relock in 4.03 fields, longest unplug interval 750.23 line periods, failover at most three channels at once and 37.34 % a lane over two frame periods |
| Failover at 720 lines, review cases | relock at stamp 450: at most three at once, one extra frame; relock at stamp 1200 and the drift run: four at once for a few line periods (listed misses) |
| Full-length rates | every check passes, 4 embedded packets a channel matched, lane load 37.7 % a port |
| Coverage | 96.4 % of 3,733 RTL lines |
| Four-state run | 2,474,501 checks, no unknown; prepare times at the pads 67.3 ns (HS and clock), prepare and zero 218.9 and 380.5 ns, within their limits; both negatives caught |
| Netlist smoke | 21 of 21 on the `synth_ecp5` netlist, embedded packets matched; synthesis 572 s, build 935 s, run 1038 s |
| Murphi models | both pass, all 12 planted faults found |
| Decode quality | 40 scene and offset cases above their thresholds |

```
pnr-committed-seed pass seed 23, 8 clocks met, no paths on clk_adc clk_sdram
pnr-other-seeds pass 3 of 3 other seeds meet every clock
tb_line_coverage pass 96.4 % of 3733 RTL lines, target 90 %
tb_xcheck pass 2474501 checks, no unknown after reset
release: report of a1c6c14 in .../build/release/report.md, 1787 passed, 5 failed, 4 listed misses, 0 listed misses passed
```

## What failed, and what followed

- `decode-rtl-ooc-ks_decoder`: the decoder alone out of context reached
  106.4 MHz against its 108 MHz target (115.5 MHz at 145c33d). The path runs
  from the resampler's pixel valid through `fire` to the clock enable of its
  position register, 1.29 ns of logic and 8.10 ns of route. The resampler is
  unchanged since 145c33d; the decoder around it gained the flywheel tick.
  In the whole design dec keeps 7.1 % on its worst seed. It is a listed miss
  and a known issue.
- `tb_acceptance_failover_relock_450_sent_intervals_negative`,
  `..._relock_1200_...` and `..._drift_...`: the negative of the sent-interval
  check took too little out in these short runs and was not rejected. The
  check itself passed. The negative was corrected in d0cf618, after the
  release commit, and the three scenarios were run again with it on the same
  RTL: it is rejected at 133.32 ms in the drift and relock-450 runs, and in
  the relock-1200 run only through a wrapped interval (README known issues).
  Every other check of those runs gave the release run's result.
- `tb_port_full_negative`: its check passed (counts beyond their clamps gave
  10 to 18 overruns a channel and were rejected), but its progress line went
  into the result file, which the report counts as an unparsed line and a
  failure. The line goes to stderr since d38d834.
- The four listed misses are the four-channel cases of the relock at stamp
  1200 and the drift run (README known issues).
