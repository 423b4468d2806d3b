# No-signal frames on the frame timer's flywheel

In release 1.2 a camera that line lock tracks without lock gave one camera
tick per camera line, and the frame timer counted those ticks for its frame
slot. Such a camera's no-signal frames therefore lasted 750 of its own lines
and missed the nominal 33.333 ms by 50 to 100 us, and a slow camera ran its
line SRAM dry near the end of every frame. The three `_vc1_nominal_rate`
checks of `tb-off-range` were listed misses.

The frame slot now takes camera ticks only while the timer is Locked, at a
usable tick, at a parity re-phase and on the first tick after a dec reset.
Every other slot tick comes from a flywheel of 3600 dec cycles that restarts
at each of those ticks (*Output path*, *Slot ticks*). Field tracking, field
writes and the fetch of pair 0 still take every camera tick. Two side effects
needed RTL of their own. A flagged line can now come between the fetch of
pair 0 and its blend, so black and pattern lines no longer abandon a fetched
pair or count toward the de-interlacer's late limit. A relock cut can leave a
cut frame that holds only its line 0, so the timer holds a second snapshot
until `start_taken` shows that the flagged start entry reached the line SRAM.

## Cameras beyond the range at 720 lines

The off-range testbench was built with `-j 3` in place of `-j 4` and each
scenario run as `make tb-off-range` runs it, at 2ea25f4. Each run simulated
205.4 ms in 42 to 46 minutes of wall time on a loaded machine.

```
make BUILD=<build> TB_VERILATOR="<as tb.mk, -j 3>" <build>/release/off_range/build.status
<build>/release/off_range/obj/tb_off_range --scenario minus_3000ppm --result tb_off_range_minus_3000ppm.result
```

```
tb_off_range_minus_3000ppm_vc1_nominal_rate pass no-signal frames: expected 33.33233 ms (+30 ppm from
  33.33333 ms); timer 6 intervals, mean 33.33245 ms, worst 0.363 us off; port 5 intervals, mean
  33.33022 ms, worst 6.963 us off
tb_off_range_minus_3000ppm_vc1_frame_interval_negative pass the same starts are rejected against the
  camera's own -3000 ppm
tb_off_range_minus_3000ppm_vc1_underruns pass UNDERRUNS 0, 0 to 0 seen around the read; 5 frames judged
tb_off_range_minus_3000ppm_vc1_overruns pass OVERRUNS 0, 0 seen, forecast fill at most 2 lines, at most
  2 of 6 slots in use
```

The 0.15 % slow and 0.3 % fast runs print the same interval figures, since
the flywheel does not depend on the camera.

| Camera 1 | Interval at the timer, 98771bd | 2ea25f4 | Underruns a frame, 98771bd | 2ea25f4 | Checks, 2ea25f4 |
|---|---|---|---|---|---|
| -0.15 % | 33.383 ms | 33.33245 ms | 5 | 0 | 36 of 36 |
| -0.3 % | 33.433 ms | 33.33245 ms | 376 or 377 | 0 | 36 of 36 |
| +0.3 % | 33.233 ms | 33.33245 ms | 0 (fill 4) | 0 (fill 2) | 36 of 36 |

The 33.33233 ms expected are 750 lines of 3600 cycles of the testbench's dec
clock, which runs 30 ppm above 81 MHz. The mean lies 0.12 us above it because
a flywheel step takes effect up to 18 cycles after it falls due. The
tolerance is that of a lost camera, 0.5 us at the timer and 12 us at the
port. The `_vc1_frame_interval`
check now expects the same nominal intervals beyond the range, and its
negative rejects the camera's own rate.

## Out-of-context timing of the output path

`make output-ooc`, seed 1, against the main branch at 85bd2ee in the same
flow:

| Figure | 85bd2ee | first form | period end registered |
|---|---|---|---|
| `clk_dec` (target 108 MHz) | 132.4 MHz | 114.5 MHz | 125.1 MHz |
| `clk_byte` (target 99 MHz) | 130.8 MHz | 141.8 MHz | 134.6 MHz |
| TRELLIS_COMB | 3819 | | 4301 |
| TRELLIS_FF | 2401 | | 2583 |

The first form compared the flywheel count in the cycle that chose the slot
step, and the path ran from the count through `advance` to the slot position
and the fetch registers (8.74 ns). With the period end registered a cycle
early the dec critical path is again the de-interlacer's line buffer read
into the copy word (7.99 ns, 4.26 ns of it EBR clock-to-out). Most of the
482 TRELLIS_COMB and 182 FF come from the second snapshot and its
multiplexer, about 1,900 LUT4 over four channels.

## Whole design

`make synth` on this branch and on 85bd2ee, the same flow and tools:

| Resource after pack | 85bd2ee | this branch |
|---|---|---|
| LUT4 | 55,682 (66.6 %) | 57,450 (68.7 %) |
| FF | 47,691 | 48,419 |
| EBR, MULT18X18D | 116, 92 | 116, 92 |

The 1,768 LUT4 and 728 FF are four channels' flywheel, second snapshot and
queue count, in line with the out-of-context figures above.

## Other checks

| Target | Result |
|---|---|
| `output-smoke` | 125 of 125 |
| `unit_output` | 272 of 272, with the new `flywheel` scenario |
| `system_model`, `system_model_tool` | 51 of 51, 7 of 7 |
| `output-snapshot-hold`, `output-icarus`, `output-icarus-negative` | all pass |
| 36 top-level scenarios of `make test` at `ACTIVE_LINES` 8 | 884 passed, 2 failed |

The two failures are `tb_late_lines_underruns` and `tb_late_lines_irq`. That
scenario's camera misses eight syncs, so the timer loses it and runs the rest
of the frame on the flywheel, and the late camera ticks that used to drain
the line SRAM no longer reach it. Both stay as listed misses (README, known
issues).

## Not run

The top-level place and route on four seeds was not run, so the dec margin
of the whole design (5.7 % on the worst seed of release 1.2) is not known for
this RTL. The output path out of context was run on seed 1 only. The
coverage run and the rest of `make release` were not run. No top-level or
full-size run has a camera that drifts back into the lock range or loses its
sync for more than 8 lines every few tens of lines. The top-level scenarios
and the three off-range runs used the RTL of 0ffff18, before the period end
was registered, which changes no output (`output-smoke` and `unit_output`
pass unchanged on both).
