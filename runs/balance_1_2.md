# Balanced failover of release 1.2

The release 1.2 rule (*CSI-2 ports*, *Balanced failover*) adds the split of
first frames by channel number, the overlap frame of step 5 and a restart at a
dec reset. This record gives the size of the rewritten `ks_port_balance`, the
model sweeps that set the bound of a remaining overlap, and the two full-size
acceptance scenarios that were listed misses in release 1.1.

## Size and timing

Each figure comes from the project's flow in this worktree, the release 1.1
form being the files of a1c6c14 in the same flow. `make ooc` prints the LUT4
after pack and the clock, and its `.stat` file the counts after synthesis.

```
ooc-ks_port_balance-timing pass clk_byte 167.0/99.0
ooc-ks_port_balance-resources pass LUT4 337/83640, FF 168/83640, ...
ooc-ks_port_sched-timing pass clk_byte 136.2/99.0
ooc-ks_port_sched-resources pass LUT4 1161/83640, FF 230/83640, ...
csi2-ooc-byte pass clk_byte 129.5 MHz against 99 MHz
```

| Figure | a1c6c14 | 9b5f50e |
|---|---|---|
| `ks_port_balance` alone, LUT4 / carry cells / FF after synthesis | 337 / 16 / 130 | 291 / 16 / 168 |
| `ks_port_balance` alone, LUT4 after pack, `clk_byte` | 383, 138.1 MHz | 337, 167.0 MHz |
| `ks_port_sched` with the balance, LUT4 after synthesis | 1,035 | 1,095 |
| `ks_port_sched` with the balance, LUT4 after pack, `clk_byte` | 1,101, 131.8 MHz | 1,161, 136.2 MHz |
| `csi2-ooc`, LUT4 / carry cells after synthesis | 1,884 / 99 | 1,811 / 99 |
| `csi2-ooc`, `clk_byte` (seed 1) | 122.7 MHz | 129.5 MHz |

The first rewrite decided from four parallel arc tests and came to 395 LUT4
and 35 carry cells alone. Testing a point taken as on the own point as
absent, and one opposite it as breaking every arc, removed the placement
cases from the pair distances (358). Testing the four arcs one a cycle
(344), writing the constant comparisons out as LUT logic (332, and 16 carry
cells in place of 35) and one read port with a held stamp in place of two
operand multiplexers (297) followed. Swapping two lines that leave the logic
alone moved the count between 282 and 346 during this work, so a single
figure carries about that much noise. Inside the scheduler the balance comes
out 60 LUT4 larger than the release 1.1 form, and the port side after pack
is 2,272 LUT4 against 1,821 at release 1.0 (+24.8 %, release 1.1 +21.5 %).

## Model sweeps

`balance_stress --sweep 10` on the model of a8e3a2f: 1,110,369,000 relocks,
of which 197,877,202 (17.82 %) put four channels inside sent frames, for at
most 720 line periods, none outside the relocked channel's first sent frame.
The restart sweep played 31,640,625 sets of first frame starts, and 13.77 %
put four inside, for at most 710 line periods. In steps of 25 line periods
the model without step 5 (`--plant no-overlap`) gave 18.17 % of the relocks
with four inside against 17.53 %, and step 5 never added an overlap.

To weigh the split of step 2, a copy of the model with the release 1.1
first-frame rule in its place (built by hand, not kept) was swept in steps of
25 line periods. It put four inside after 0.71 % of the restarts against
13.58 % for the split, but sent all four first frames of the dec reset case
of the review, 719 line periods of four inside. A hybrid that splits by
channel number only when fewer than two other channels count, or when the
1.1 test cannot tell the sides apart, gave 0.95 % and passed the review
cases. The plan fixes the split, so the split was built.

## Full size

The acceptance testbench was built on 9b5f50e and the two scenarios were
run alone with its binary, side by side with the CI run of the same tree,
under a load average of about 50 on the 15 cores.

| Scenario | Simulated | Wall time | Result |
|---|---|---|---|
| failover_relock_1200 | 160.3 ms | 93.6 min | 29 pass, 2 fail (listed misses) |
| failover_drift | 194.3 ms | 100.5 min | 31 pass, 2 fail (listed misses) |

```
tb_acceptance_failover_relock_1200_channels_at_once fail at most 4 channels inside a sent frame at once, limit 3, first at 125.036 ms on port B: vc0 vc1 vc2 vc3
tb_acceptance_failover_relock_1200_line_load fail largest lane load over four line periods 82.67 % of 594 Mb/s, ...
tb_acceptance_failover_drift_channels_at_once fail at most 4 channels inside a sent frame at once, limit 3, first at 50.078 ms on port B: vc0 vc1 vc2 vc3
tb_acceptance_failover_drift_line_load fail largest lane load over four line periods 82.72 % of 594 Mb/s, ...
```

Both runs put four channels inside sent frames at the same times as at
release 1.1. In the relock run vc0, vc2 and vc3 send from stamps 749, 1124
and 1311, and vc1 relocks at stamp 1200 from a frame it skipped, so step 3
sends its first live frame. The frames of vc0 and vc2 are already on the
lanes and vc3's next frame follows a skip, so step 5 has no frame to move,
and four are inside from 125.036 ms to the end of vc0's frame. vc1's first live
frame starts 67.2 ms (4.03 fields) after its camera returned at 52.796 ms.
The drift run has the same kind of overlap while the cameras lock one after
another. Every other check of both runs passes, the frames and embedded
packets match the model, and no line SRAM overruns. The four-channel checks
therefore stay listed misses.

`make BUILD=... -j6 test` on the same tree gave 1493 passed, 0 failed. An
earlier run of it ran out of disk space on the shared machine and is not
counted.
