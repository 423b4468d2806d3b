# Harness timing of register writes and of the field store loss

The top-level harness gives the models a register write and the loss of the
field store at instants of its own, and two findings questioned them. This
record gives the runs that decided the changes and what they left open. Every run is one scenario of `make test` on the merged design of the
harness branch, `make BUILD=<folder> tb_<scenario>`.

## Register writes

The harness took a write when its I2C transfer ended, 2.5 us after the stop.
With cameras in phase, channels 0 and 1 have equal frame numbers and ticks on
port A, so only the VC map tells their frames apart, and a frame start packet
that leaves between the stop and the end of the transfer was routed with the
old map. `tb_vc_in_phase` swaps the two channels' VCs four times, each stop
0.8 to 2.0 us ahead of the next frame start packet of port A, and runs the
same rounds twice: once with the shadow written at the end of the transfer
(the planted run) and once at the register file's `reg_commit`, which the
wrapper now brings out.

```
tb_vc_in_phase: first commit strobe 240 ns after its stop
tb_vc_in_phase: round 1, map 0xE1 stop 6146.078 us, frame 4 on VC0 0.837 us later taken as channel 0 (1 by the written map);
tb_vc_in_phase: round 2, map 0xE4 stop 8190.122 us, frame 5 on VC0 1.235 us later taken as channel 0 (0 by the written map);
FAIL tb_vc_in_phase_planted_vc0_frames 4 frames, 96 lines and 6 embedded packets matched, ..., line_data=48
PASS tb_vc_in_phase_write_before_packet 4 of 4 rounds with a frame start packet of port A between the stop and the end of the transfer, 0 frame comparison errors of vc0 and vc1: ...
```

Round 1 shows that the commit alone does not decide the frame. Its packet
left 0.60 us after the commit and still carried the old map, because the
setting needs up to 0.30 us to cross to byte and the packet leaves at least
0.30 us after the scheduler's decision. The router now scores the settings
of 0.6 us before the packet double and passes over a channel whose frame of
that number is already open on the port.

| Run of `tb_vc_in_phase` | Frame comparison errors of vc0 and vc1 | Checks |
|---|---|---|
| shadow at the end of the transfer | 96 | planted, 4 failing |
| shadow at the commit strobe, settings at the packet | 20 (the second packet of round 1) | 28 of 30 |
| shadow at the commit strobe, settings 0.6 us before, open frames passed over | 0 | 30 of 30 |

The run takes 4 min 38 s on the loaded machine, both benches together.

## Field store loss at a mem reset

`tb_mem_reset_tick` measures the delays on a first mem reset and then places
a stop so that a line tick of one channel comes between the first edge with
`sdram_cke` low and the fall of `store_ready`.

```
tb_mem_reset_tick: stop to commit 239.9 ns, commit to CKE low 37.0 ns, CKE low to store_ready low 30.8 30.8 30.8 30.8 ns
tb_mem_reset_tick: stop -0.0 ns and tick -2.0 ns off the aim, commit 239.9 ns after the stop, channel 1 tick at frame position 13, 10.1 ns after the CKE fall and 24.7 ns before store_ready falls, field store ready 1 at the RTL's timer and 1 at the model
```

The window is 27 to 44 ns, depending on the phase of the clocks, and a tick
inside it sees the field store ready in the RTL. The model, however, runs on
each sample as it leaves the ADC, and its ticks come 1.15 to 1.22 us ahead of
the RTL's, by channel. With the store taken from the model at the CKE fall, a
tick of the RTL after the fall of `store_ready` but within that lead of the
CKE fall was seen not ready by the RTL's timer and ready by the model. The
first version of the scenario put the four channels' ticks within 75 ns of
each other and showed it at once:

```
tb_mem_reset_tick: channel 3 tick 312 at 13915.943 us, field store ready 0 at the RTL's timer, 1 at the model
FAIL tb_mem_reset_tick_vc3_frames 17 frames, 224 lines and 14 embedded packets matched, ..., cut_frame=1
```

The harness now measures each channel's lead on every tick and takes the
store from the model at the reset write's stop plus 0.31 us less that lead.
A first try with the lead of channel 0 for all four put the aimed tick of
channel 1 on the wrong side, so the lead is taken per channel.

```
tb_mem_reset_tick: models lead the RTL's ticks by 1199.4, 1174.7, 1150.0 and 1224.1 ns
PASS tb_mem_reset_tick_ticks_after_fall 1 ticks after the store_ready fall and within the model's lead after the CKE fall, ready at the RTL's timer and the model: vc0 0/0;
```

| Field store loss in the model | Aimed tick (10.5 ns after CKE) | Tick after the fall, within the lead | Store disagreements |
|---|---|---|---|
| at the CKE fall, model time | ready at both | ready at the model, not at the RTL | 9 to 11 a run |
| stop + 0.31 us less channel 0's lead | not ready at the model | not ready at both | 2 |
| stop + 0.31 us less each channel's lead | ready at both | not ready at both | 0 |

The same runs found that a mem reset inside a burst left the SDRAM model with
bursts running past the row and open rows that broke tRAS max and tWR after
the restart (`address_map=64522 tRAS_max=6 tWR=3`). The model now drops both
at the reset, because the field store chapter lets the contents go.

## Field store loss at an SDRAM test start

A test start takes the store as a mem reset does, without a CKE edge. The
engine's `hold` is the first instant that the RTL shows, and the harness took
the store from the models from its rise in their own time, so every SDRAM
test scenario kept its stop 4 to 30 us clear of the channels' ticks.
`tb_memtest_start_tick` (11c182c, on the design of ed4fff1) measures the
delays on a first test and then aims a second start at a cluster of ticks, with the cameras 5 line periods and one
pixel apart as in `tb_mem_reset_tick`.

```
tb_memtest_start_tick: stop to commit 239.9 ns, commit to hold 133.4 ns, hold to store_ready low 44.4 44.4 44.4 44.4 ns
tb_memtest_start_tick: stop -0.0 ns off the aim, hold 3.8 ns off, store_ready falls 1.4 1.4 1.4 1.4 ns off
tb_memtest_start_tick: vc1 tick +54.3 ns from the hold at position 3, ready 0 at the RTL's timer and 0 at the model
tb_memtest_start_tick: vc2 tick +29.6 ns from the hold at position 8, ready 1 at the RTL's timer and 1 at the model
tb_memtest_start_tick: vc3 tick +4.9 ns from the hold at position 13, ready 1 at the RTL's timer and 1 at the model
```

The window is 42.0 ns at the aimed start and 44.4 ns at the first, 3.4 to
3.6 dec cycles. The hold came 3.8 ns after the aim, because the mem clock's
phase against the reference grid is not the same at both starts. The first
version planned the models' loss at the predicted fall and asked for it
within 1 ns, and `_loss_at_fall` failed at 1.4 ns although every tick agreed.
The timer sees `store_ready` only on dec edges, so the loss is now planned
half a dec cycle ahead of the predicted fall (7.5 ns before the actual one)
and the check asks for the dec cycle that ends at the fall.

Two planted models of every channel lose the store at the rise of `hold`,
one in the RTL's time and one in their own, and their checkers see the same
packets.

| Field store loss in the model | vc3 copy line 13, 4.9 ns after `hold` | vc1 copy line 3, 54.3 ns after `hold` |
|---|---|---|
| at `hold` in the model's own time, as the harness did | whole at both | whole at the model, black from the RTL |
| at `hold` in the RTL's time | black at the model, whole from the RTL | black at both |
| half a dec cycle before the fall, less each lead | whole at both | black at both |

The blend line of vc2 went out black, as its tick came one dec cycle before
the fall and no word of T(m)[k] reached it. Every frame of the four channels
matched the model, and the run takes about 4 minutes on the loaded machine.

The same scenario was then run with the reference detuned
(`tb_top_sim --scenario memtest_start_tick --ref-ppm 73`, and -41). The
aim first took the cameras' line period as 3600 cycles of the detuned dec
clock, 146 ns off over 45 lines at +73 ppm, so no copy line came inside the
window (`_copy_in_window` failed), and at -41 ppm no copy line came after
the fall (`_ticks_after_fall_negative` failed, since the planted model had
nothing to be refused on). The aim now takes each channel's period from its
last 20 ticks, and a second start is made for whatever the first lacks.
At 035eb4a:

| Reference | Window, first test / aimed start | Copy line in the window | Blend line in the window | Checks |
|---|---|---|---|---|
| 0 ppm | 44.4 / 42.0 ns | vc3 line 13, 4.9 ns after `hold` | vc2 line 8, 12.3 ns before the fall | 34 of 34 |
| +73 ppm | 46.9 / 42.0 ns | vc3 line 13, 4.9 ns | vc2 line 8, 12.3 ns before | 34 of 34 |
| -41 ppm | 51.9 / 49.4 ns | vc3 line 13, 12.3 ns | vc2 line 8, 12.3 ns before | 34 of 34 |

Every blend line in a window went out wholly black, so the part of the bound
that lets such a line keep the words that reached it before the fall was not
exercised at the top level.

## Cameras without lock

The two flywheel scenarios were written from *Output path*, *Slot ticks* and
run on the merged flywheel RTL, and once on the RTL before it (the harness
branch at 139cc90 with the same scenarios and encoder) to see that they tell
the two apart. The first form of `flywheel_sync_loss` used a camera at 0 ppm,
whose own lines are nominal, and passed on both, so the camera now runs 0.1 %
fast.

| Check | Before the flywheel | Flywheel RTL |
|---|---|---|
| `tb_flywheel_sync_loss_vc1_nominal_rate`, camera at 0 ppm | pass, 0.002 us at the timer, 10.925 us at the port | pass, 0.294 and 1.941 us |
| `tb_flywheel_sync_loss_vc1_nominal_rate`, camera 0.1 % fast | fail, 2.076 and 2.076 us | pass, 0.294 and 1.941 us |
| `tb_flywheel_drift_in_vc1_nominal_rate` before the range | fail, 6.323 and 6.117 us | pass, 0.294 and 1.941 us |
| `tb_flywheel_drift_in_vc1_relock` | pass, 3.37 fields | pass, 3.37 fields |
| `tb_flywheel_drift_in_others_no_packet_lost` | pass | pass |

The relock and lost-packet checks pass on both, as the requirements ask of
both designs. `tb_late_lines_underruns` and `_irq` fail on the flywheel RTL,
also on a build of the flywheel branch alone, because the stretched lines
break the live frame and its rest runs on the flywheel.

## Not run

A test start was aimed only with the cameras of `tb_memtest_start_tick` and
the reference at 0, +73 and -41 ppm, and no blend line has received a word
of its pair before the fall at the top level. The 0.31 us from a mem reset's stop to the fall of
`store_ready` and the delays of a test start are measured, not specified,
and were seen only at the clock phases of these runs. The full `make test` was not run on this branch, only
the top-level scenarios one by one.
