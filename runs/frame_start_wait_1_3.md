# Frame start wait after a relock cut

In the candidate release run of 86e2d73, `tb_full_vc3_frame_interval` failed:
vc3's intervals between unflagged frames were 33.3204 and 33.3307 ms against
its camera's 33.3330 ms, 12.56 us off against the check's 12 us. The check
took the bound to be one line packet of the port's other channel.

## Cause

The first interval starts at the first live frame after the relock cut. The
cut frame was flagged and ran on the flywheel, so the NCO that paces its lines
keeps the flywheel's phase. Camera 3 is 20 ppm slow, and after about 1,150
lines its usable tick came about 1 us after a flywheel tick. The NCO credit of
the cut frame's last black line therefore fell 0.74 us before line 1 of the
live frame was complete. That line, and then the cut frame's bare frame end
with its generic packet, left ahead of the live frame start, as *Output path*,
*Depth* specifies, and the line waited behind vc2's live frame start entry.
The live frame start left 17.09 us after its own point. The next frame start
waited 4.46 us behind vc2's frame start entry, since vc3's frame starts follow
vc2's by about 6 us, so the interval came out 12.56 us short. vc1 took the
same path on port A with no wait of its own line (10.47 us late, interval
10.41 us short).

The RTL does what its specification says. The check's bound was wrong in two
ways: the longest entry that a frame start can wait for is a flagged frame
start entry (815 byte cycles, 10.98 us), not a line, and the first frame after
a relock cut or a parity re-phase can also wait for the closed frame's last
line and its bare frame end. *CSI-2 ports*, *Frame start timing* now derives
both bounds (10.98 us, and 43.33 us short after a relock).

Lines of the rerun below, on port B:

```
tb_full: vc3 frame 3 starts at 51052.495 us on port B, line 1 complete at 51034.750 us, entry released at 51051.811 us, vc2 line 51041.653, vc3 line 51050.838, vc3 generic 51051.390, vc3 frame end 51051.943
tb_full: vc3 frame 4 starts at 84372.935 us on port B, line 1 complete at 84367.817 us, entry released at 84367.875 us, vc2 line 84372.383
```

| vc3 frame | Timer live start (us) | Line 1 complete (us) | Entry released (us) | Frame start packet (us) | After its own point (us) |
|---|---|---|---|---|---|
| 3, first live | 50982.319 | 51034.750 | 51051.811 | 51052.495 | 17.09 |
| 4 | 84315.386 | 84367.817 | 84367.875 | 84372.935 | 4.46 |
| 5 | 117648.453 | 117700.883 | 117700.948 | 117703.665 | 2.13 |

The own point is line 1 complete plus 0.654 us, the time from line 1 to the
frame start packet of a frame that does not wait (vc1, frame 4). The flagged
frame 2 shows the longest entry: vc3's frame start waited 10.92 us behind
vc2's flagged frame start entry, against the derived 10.98 us.

## Fix

`tb/release/full_rates.cpp` takes its bounds from the burst arithmetic of
*Frame start timing* at the reset counts, plus the 0.5 us that the acceptance
runs allow at the timer: 11.48 us either way, and 43.83 us short for the
interval that begins at the first frame after a frame closed with reason
bit 4. The same run plants a start 1 us beyond each bound and must refuse it
(`tb_full_frame_interval_negative`, `tb_full_relock_interval_negative`). It
also prints, for every frame start, when line 1 was complete, when the entry
was released and which packets left on the port in between.

| Check | Candidate run, 12 us | Rerun, derived bounds |
|---|---|---|
| `tb_full_vc1_frame_interval` | pass, 10.405 us off | pass, 10.405 us short after the relock, 0.073 us otherwise |
| `tb_full_vc3_frame_interval` | fail, 12.559 us off | pass, 12.559 us short after the relock, 2.270 us otherwise |
| `tb_full_frame_interval_negative` | not present | pass, a steady interval 12.476 us long refused |
| `tb_full_relock_interval_negative` | not present | pass, an interval 44.827 us short after a relock refused |

## Runs

Both runs at 5 frames, first on e5e0c58 with trace printing only (the old
check, which failed as in the candidate run with the same frame start
instants), then with the corrected check (42 of 42 checks pass, 172.3 ms simulated; the
only later edit of the bench is one comment line):

```
make BUILD=<build> <build>/release/full/build.status
<build>/release/full/obj/tb_full --frames 5 --result tb_full.result
```

Not run: the acceptance, off-range and flywheel benches keep their own 12 us
port bound for every interval, including one that begins at the first live
frame after a relock (`tb_off_range_sync_drop_vc1_frame_interval` was
10.405 us off in the candidate run by the same path). The 43.33 us is an upper
bound from the round robin rule. No run has shown the three waits together.

## Every bench on the derived bounds (f850f90)

*Frame start timing* now gives W_s and W_r for any D-PHY counts and two to
four channels on a port, and one testbench header (`tb/top/frame_start_waits.h`)
computes them for the acceptance, off-range, flywheel, `tb_port_full` and
`tb-full` benches. Each scenario also refuses a port interval planted 1 us
beyond each bound. The ten acceptance and four off-range scenarios ran side
by side from their make-built binaries with the recipes' commands and time
limits (23 to 51 minutes each), the CI scenarios through make:

```
make tb_port_full tb_flywheel_sync_loss tb_flywheel_drift_in BUILD=<build>
<build>/release/acceptance/obj/tb_acceptance --scenario <name> --result ...
<build>/release/off_range/obj/tb_off_range --scenario <name> --result ...
```

| Check | Worst | Bound |
|---|---|---|
| bringup, steady | 3.51 us | 11.48 us |
| unplug, after relock | +0.06 us | 43.83 us short |
| unplug, longest interval | 33.33573 ms | 33.34714 ms |
| off-range, no-signal frames | 6.96 us | 11.48 us |
| `tb_off_range_sync_drop_vc1_frame_interval`, after relock | 10.41 us short | 43.83 us |
| failover sent intervals over two frame periods (8 scenarios) | +0.36 to +9.40 us | 33.43 us |
| sclk cut gap | +1.76 us | 33.43 us |
| `tb_port_full` at the maxima, intervals | 0.000 us | 56.22 us |
| `tb_port_full` at the maxima, spread of start delays | 48.20 us | 56.22 us |
| flywheel scenarios | 1.94 us | 11.48 us |

Every check passed but the four listed misses of `failover_drift` and
`failover_relock_1200` (`_channels_at_once`, `_line_load`). The first run of
the fourteen failed `tb_acceptance_failover_vcmap_sent_intervals_bound_negative`:
the planted frame moved into a window where its port carried four channels,
which raised its limit, so the plant was accepted. The plant now takes the
larger of the two limits, and the figures above are from the second run.

`make tb-full` at fae552e (5 frames, bounds unchanged at 815 and 3217 byte
cycles plus 0.5 us) passed 42 of 42, vc3 12.559 us and vc1 10.405 us short
after their relocks against 43.827 us, at most 2.270 us off otherwise. In `tb_port_full` the four cameras are in phase at 0 ppm, so every
interval repeats exactly, and only the spread check sees the waits. No bench
has two channels on a port at the D-PHY maxima, and no run comes near W_r
with four channels on a port.
