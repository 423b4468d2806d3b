# Release 1.3 candidate run

`make -j15 release` ran on a fresh clone of 86e2d73 with an empty build
folder, from 06:24 to 08:04 (100 minutes). Other place-and-route and
simulation jobs shared the machine for parts of it. The run failed five
checks that are not listed misses (ten result lines). Three are fixed after
the commit; the other two are found in the run and listed with their cause
not found. 86e2d73 is therefore not declared release 1.3, and the release run
is to be made again at the commit that carries the fixes.

## Results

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

## What failed, and what followed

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
and passed. In the release 1.2 run every channel was within 0.116 us. Cause
not found; listed (README known issue 53).

**Bringup latency.** `tb_acceptance_bringup_vc0_latency`: the longest
latency was 742.53 line periods against 750, but it measured 3,234 lines of
vc0's live frames and found 366 more without a camera line to pair them
with, which it refuses (3,600 on each other channel). vc0
is the channel switched off and on in bringup. Cause not found; listed
(README known issue 54).
