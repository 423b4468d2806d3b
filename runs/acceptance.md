# Acceptance runs at full size

`make tb-acceptance` builds the top-level harness once with `ACTIVE_LINES=360`
and its own main program (`tb/release/acceptance.cpp`), then runs its
scenarios side by side. Each writes `tb_acceptance_<scenario>.result`
to the results folder. In every scenario the reference runs at +30 ppm and
cameras 0 to 3 at +100, -100, +50 and -20 ppm. A camera's offset is taken
against the ADC clock, so in simulated time camera 0 runs at +130 ppm. Every
frame of every channel is compared with the bit-exact model, and every
receiver, channel and port counter is read at the end, as in the short-field
scenarios. Each check that the acceptance program adds has a negative case
(name ending in `_negative`) that judges the same run with one input spoiled
and must reject it.

Each run was made from a `git archive` export of the commit named below, with
`BUILD` in a folder of its own. Other jobs kept the load average at 15 to 21 on
the 15 cores, and the runs took 7 to 9 minutes of wall time per frame period
of simulated time.

| Scenario | Commit | Simulated | Wall time | Result |
|---|---|---|---|---|
| bringup | 2897f6b | 334.6 ms | 80.6 min | every check passes except the two receiver counter checks |
| unplug, first | 8a8fb7c | 241.4 ms | 69.7 min | frames match, relock in 4.03 fields; two checks fail (scenario and check fault, see below) |
| unplug, second | bfe6a3b | 291.4 ms | 64.7 min | frames and rates pass; the longest interval fails (design), one negative fails (check fault) |
| failover | 8a8fb7c | 310.9 ms | 84.2 min | frames match, lane load as two cameras; one check fails (check fault) |

## Release run

`make release` on a fresh clone of 145c33d ran the three scenarios side by
side (84 to 91 minutes each, with the rest of the release beside them). It
is the first run of all three with the frame timer, line SRAM, register and
clock lane changes and with the corrected checks.

| Figure | Result |
|---|---|
| bringup, frame intervals | vc0 to vc3 within 0.140, 0.091, 0.054 and 0.091 us of each camera's at the timer, 4 intervals each |
| bringup, latency | longest 742.53, 742.67, 742.43 and 742.44 line periods, always output line 718, limit 750 |
| bringup, line SRAM | fill at NCO ticks inside frames 1 to 3 on vc0 and 1 to 2 on the others (target 2), at most 2 of 6 slots in use, no overrun or underrun |
| unplug | relock 1512.1 line periods (4.03 fields), no-signal frames 0.067 us from the nominal rate, vc0, vc2 and vc3 lose no frame or line |
| failover | 37.32 % a lane on the carrying port, equal to two cameras at 30 frames/s; no frame short or missing at any switch; frames 2A 3A, 5B, 7A, 9A on vc0 |
| every scenario | every frame matches the model, every receiver, channel and port counter at zero |

Two checks fail. `tb_acceptance_unplug_vc1_longest_interval` finds the
replug frame at 33.34767 ms (750.32 line periods), as in the run below.
`tb_acceptance_unplug_others_no_packet_lost_negative` did not reject a frame
of vc0 with one line taken out, so the lost-packet check's power is not
shown. Its cause was not found. Both are listed misses.

## Release 1.1 run

The release run of a1c6c14 (`runs/release_1_1.md`) built the acceptance
testbench once and ran the six scenarios side by side from 22:53; the last
ended at 23:38.

| Scenario | Checks | Result |
|---|---|---|
| bringup | 47 pass | every frame and embedded-data payload matches the model; latency at most 742.67 of 750 line periods; line SRAM at most 2 of 6 slots |
| unplug | 31 pass | relock in 4.03 fields; longest frame-start interval 750.23 line periods, within 750 plus one line packet; the other channels lose no packet; its lost-packet negative rejects whole frame 3 of vc0 |
| failover | 37 pass | at most three channels inside sent frames; 63.28 % of a lane at the busiest four line periods; 37.34 % over two frame periods against 37.32 % for two cameras; no extra frame; no packet lost at three switches |
| failover_relock_450 | 30 pass, 1 fail | at most three at once, one extra frame of vc1 60 us after its relock; the sent-interval negative not rejected (check fault) |
| failover_relock_1200 | 28 pass, 3 fail | four at once from 125.036 ms, 82.67 % of each lane (two listed misses); the sent-interval negative not rejected |
| failover_drift | 30 pass, 3 fail | four at once from 50.078 ms while the cameras lock, 82.72 % (two listed misses); the sent-interval negative not rejected |

The sent-interval check passed in all four failover scenarios. Its negative
took too little out of these short runs, and was corrected in d0cf618 after
the release commit. Run again with d0cf618 on the same RTL, the three
scenarios gave the same results but for that negative, which is rejected at
133.32 ms in the drift and relock-450 runs. In the relock-1200 run the moved
frame lands before the one ahead of it and the interval wraps
(18,446,744,073.7 ms), so there it is rejected for the wrong reason.

## Full lengths and the sent-interval negative (e1303de)

Release 1.1 had cut the runs to fit an hour on a loaded machine. Commit
e1303de gives every scenario at least its release 1.0 length again, judges the
two-frame load of each port while it carries all four channels, and lets the
relock runs go on until every healthy channel has sent three live frames after
the relock. The release run has no hour limit, so the time-out of a scenario is
now 4 hours.

| Scenario | Runs | Release 1.1 | Release 1.0 |
|---|---|---|---|
| bringup | each channel alone (1.6, then 1.1 frame periods), then all four for 5.0 frame periods, each rate judged over at least 4 intervals | 3.2 periods, 2 intervals | 5.0 periods, 4 intervals |
| unplug | unchanged: 1.8 frame periods, the unplug, two no-signal frames, the relock and 1.1 frame periods on | the same | the same |
| failover | 1.6 frame periods, then port A down for 3.1, up for 1.0 and port B down for 3.1 | 3.05, 0.5 and 1.1 | 3.1, 1.0 and 3.1 |
| failover_relock_450, failover_relock_1200 | relock past three frame periods, then 1.6 frame periods and on until vc0, vc2 and vc3 have each sent three live frames after it | 1.1 periods after the relock | not in 1.0 (1.6 periods after the relock when added) |
| failover_drift | 8.0 frame periods, load windows from two frame periods after the last lock | 5.7 periods, windows one period earlier | not in 1.0 (6.2 periods when added) |

The sent intervals are now taken in signed time. A frame that starts no later
than the frame before it, or whose number does not advance, is listed by the
new `_sent_order` check and gives no interval. Its negative moves the frame
before the last judged one to one line period ahead of the frame before it.
The sent-interval check asks for at least three intervals a healthy channel.
Its negative takes out the judged frame whose removal leaves the longest gap
and passes only if exactly that interval is the one rejected.

### Failover scenarios

The four failover scenarios ran side by side from the build of e1303de (the
later commits change only documents), from 02:06 to 04:00, while other jobs
kept the load average at 30 to 78 on the 15 cores.

| Scenario | Simulated | Wall time | Checks | Failing |
|---|---|---|---|---|
| failover | 310.9 ms | 108.9 min | 41 pass | none |
| failover_relock_450 | 330.3 ms | 112.1 min | 33 pass | none |
| failover_relock_1200 | 303.6 ms | 107.2 min | 31 pass, 2 fail | `_channels_at_once`, `_line_load` (listed misses, known issue 34) |
| failover_drift | 271.0 ms | 101.9 min | 33 pass, 2 fail | `_channels_at_once`, `_line_load` (listed misses, known issue 34) |

A frame period took 11 to 13 minutes of wall time. In the relock runs vc1
relocked at 153.335 ms (stamp 450) and 120.003 ms (stamp 1200), and the runs
stopped at 326.707 and 300.041 ms, when vc0, vc2 and vc3 had each sent three
live frames after the relock.

```
tb_acceptance_failover_port_b_carrying_load pass 37.34 % of 594 Mb/s per lane with all four channels, two cameras at 30 frames/s give 37.32 % (38.88 % measured on this port before the first switch); port A carries 0.00 %
tb_acceptance_failover_port_a_carrying_load pass 37.32 % of 594 Mb/s per lane with all four channels, two cameras at 30 frames/s give 37.32 % (38.88 % measured on this port before the first switch); port B carries 0.00 %
tb_acceptance_failover_sent_intervals_negative pass vc0 without frame 4 is rejected for the planted interval of 99.98734 ms, longest 99.98734 ms before frame 6, limit 66.69400 ms
tb_acceptance_failover_relock_450_sent_intervals_negative pass vc0 without frame 6 is rejected for the planted interval of 133.31868 ms, longest 133.31868 ms before frame 8, limit 66.69400 ms
tb_acceptance_failover_relock_1200_sent_intervals_negative pass vc0 without frame 6 is rejected for the planted interval of 133.31627 ms, longest 133.31627 ms before frame 8, limit 66.69400 ms
tb_acceptance_failover_drift_sent_intervals_negative pass vc0 without frame 6 is rejected for the planted interval of 133.31627 ms, longest 133.31627 ms before frame 8, limit 66.69400 ms
tb_acceptance_failover_relock_1200_sent_order_negative pass vc0 with frame 8 moved one line period ahead of frame 6 is rejected: vc0 frame 8 at 166.655 ms after frame 6 at 166.699 ms
```

| Figure | failover | relock_450 | relock_1200 | drift |
|---|---|---|---|---|
| sent-interval negative at 091b5b7 | rejected at 18,446,744,040.37 ms (wrapped) | rejected at 133.32 ms | rejected at 18,446,744,073.7 ms (wrapped) | rejected at 133.32 ms |
| sent-interval negative at e1303de | rejected for its planted 99.987 ms | 133.319 ms | 133.316 ms | 133.316 ms |
| intervals judged, vc0 to vc3 (relocking vc1 not judged) | 6, 4, 4, 4 | 4, -, 4, 4 | 4, -, 4, 3 | 3, 3, 3, 3 |
| longest sent interval of a healthy channel, limits 66.694 to 66.707 ms | 66.675 ms (vc1) | 66.666 ms (vc3) | 66.666 ms (vc3) | 66.679 ms (vc1) |
| `_sent_order`, and its negative | pass, rejected | pass, rejected | pass, rejected | pass, rejected |
| two-frame load, two cameras give 37.32 % | 37.32 to 37.34 % in 16 windows, port B and port A | not judged | not judged | 37.32 to 37.34 % in 152 windows |
| most channels inside a sent frame at once | 3 | 3 | 4, from 125.036 ms | 4, from 50.078 ms |
| largest lane load over four line periods | 63.28 % | 63.23 % | 82.67 % | 82.72 % |
| extra frames | none | vc1 frame 6, 0.06 ms after its relock | vc2 frame 6, 30.0 ms after the relock of vc1 | vc1 frame 4, 8.4 ms after vc0 locked |

Every frame and embedded-data payload matched the model, and every receiver,
channel and port counter was zero, in all four runs. The four-at-once
failures are those of known issue 34, at the same times as before. In the
drift run vc3 passed vc2 once (0.63 line periods behind at its first live
frame, 0.85 ahead at the last), with no extra frame after the settled time.

One frame taken out now gives an interval of three frame periods (failover)
or four (the other three). The interval at 091b5b7 wrapped because moving a frame two frame
periods earlier put it ahead of the frame before it, and the unsigned
difference of the two start times became a huge interval.

### Bringup and unplug

The bringup and unplug runs at these lengths were started twice and stopped
before their end, because at that load they needed several hours. They have
not run at these lengths yet and belong to the release run.

### Not checked

- The relock runs still judge no two-frame load, as before.
- One seed of camera noise (none) and one set of camera offsets, as before.

## Release 1.1 candidates

These runs check the embedded-data packet and balanced failover at 720 lines.
Every run was built from a `git archive` export with `BUILD` in a folder of
its own, and the scenarios ran side by side beside other jobs at a load of 33
to 48 on the 15 cores. A frame period of simulated time took 7 to 10 minutes
of wall time, so every run was shortened (see *Failed or not checked*).

| Scenario | Build | Simulated | Wall time | Result |
|---|---|---|---|---|
| bringup | c257324 | 274.6 ms | 83.3 min | every check passes |
| unplug | c257324 | 291.4 ms | 87.3 min | every check passes |
| failover_drift | c257324, release 1.0 rule | 211.0 ms | 69.8 min | four channels at once, so two checks fail as they should |
| failover | 89480db | 225.9 ms | 53.2 min | every check passes |
| failover_relock_450 | 89480db | 193.6 ms | 46.5 min | decimation checks pass, phases and one negative fail (check faults) |
| failover_relock_1200 | 89480db | 160.3 ms | 38.2 min | four channels at once after the relock, three check faults |
| failover_drift | 89480db | 194.3 ms | 45.9 min | four channels at once while the cameras lock, two check faults |
| failover_relock_450 | 89480db, checks of 4ac6c02 | 193.6 ms | 41.4 min | phases met, every check passes but the interval negative (check fault) |
| failover_relock_1200 | 89480db, checks of 4ac6c02 | 160.3 ms | 35.7 min | phases met, four channels at once as before, interval check and negative faults |
| failover_drift | 89480db, checks of 9b48264 | 194.3 ms | 37.5 min | four channels at once as before, two-frame load 37.32 to 37.34 % in 36 windows, order steady, interval negative fault |

Commit c257324 is the RTL of ae2c0ba (embedded-data packet, flywheel tick of
the acquisition line) with the release 1.0 odd-frame rule. Commit 89480db
has the balanced rule of e7097f2 with the registered arcs of 2693bb6. The
runs marked 4ac6c02 use the 89480db build with the acceptance program of
4ac6c02, which differs from it only in the checks.

### Embedded data and the release 1.0 scenarios

| Figure | Result |
|---|---|
| bringup, payloads | 4, 3, 3 and 3 frames of vc0 to vc3, one 0x12 packet each ahead of the first line, every payload equal to the model's |
| bringup, latency | longest 742.53, 742.67, 742.43 and 742.44 line periods, output line 718, limit 750 |
| bringup, frame intervals | within 0.042, 0.091, 0.054 and 0.091 us of each camera's at the timer, 2 intervals each |
| unplug, relock | live frame start 1512.1 line periods (4.03 fields) after the camera returned, limit 10 fields |
| unplug, payloads | 8, 9, 8 and 8 payloads compared, none differs |
| unplug, other channels | vc0, vc2 and vc3 nine frames each, none short, no number missing |
| every run | every frame matches the model, every receiver, channel and port counter at zero |

The packet adds nothing visible to the latency, which is the same to 0.01 line
periods as in the release run of 145c33d. With the flywheel tick of ae2c0ba
the replug interval is 33.34343 ms (750.23 line periods) and
`tb_acceptance_unplug_vc1_longest_interval` passes, so that listed miss now
passes.

### Balanced failover

In the failover run at 89480db, port A is reported down at 67.074 ms, up at
168.840 ms and port B down at 185.605 ms. Port B then sends frames 4 and 6
of vc0 and frame 5 of the other three, never more than three channels are
inside sent frames, and no extra frame is sent. The two-frame load and the
lane load check of release 1.0 both give 37.34 %. Every figure below that
is marked not judged belongs to the relocking camera or to a check left out
of that scenario.

| Figure | failover | failover_relock_450 | failover_relock_1200 | failover_drift |
|---|---|---|---|---|
| most channels inside a sent frame at once, limit 3 | 3 | 3 | 4, from 125.036 ms | 4, from 50.078 ms |
| largest lane load over four line periods, limit 64 % | 63.28 % | 63.23 % | 82.67 % | 82.72 % |
| lane load over two frame periods, two cameras give 37.32 % | 37.34 % in 4 windows | not judged | not judged | no window (check fault) |
| longest interval between sent frames of vc0, vc1, vc2, vc3 (ms), limits 66.694 to 66.707 | 66.658, 66.674, 66.661, 66.664 | 66.658, not judged, 66.658, 66.658 | none judged, not judged, 66.658, 66.658 | 66.658, 66.671, 66.660, 66.649 |
| extra frames | none | vc1 frame 6, 0.06 ms after its own relock | vc2 frame 6, 30 ms after the relock of vc1 | vc1 frame 4, 8.4 ms after vc0 locked |
| embedded payloads compared, vc0 to vc3 | 5, 4, 4, 4 | 2, 3, 2, 2 | 2, 2, 2, 1 | 2, 3, 2, 2 |

The same failover_drift scenario on the release 1.0 rule (c257324) puts all
four channels inside sent frames from 66.712 ms and carries 82.67 % of each
lane over four line periods, so both checks fail there as they should. The
odd frames of the four channels fall into the same frame period, as known
issue 5 of release 1.0 describes.

In the relock runs the cameras are placed within one line of their targets:
vc0, vc2 and vc3 start their live frames at stamps 749, 1124 and 561 (1499,
374 and 1311 in the other run, the same modulo 750), and
vc1 relocks at stamp 1200, 451 line periods after the frame start that vc0
sent at 749. That is the first phase of the relock case of the design review.
The relock at stamp 450 falls 1201 line periods after vc0's sent frame, the
second phase. In the first, vc0, vc2 and vc3 were sending from 749, 1124
and 1311 when vc1's first live frame was sent, so all four channels sent
together from 125.036 ms (stamp 1313) to the end of vc0's frame, 82.67 % of
each lane over four line periods. No healthy channel skipped a frame, and
one extra frame of vc2 at 150.042 ms restored the order. In the second, at
most three channels sent at once. The drift run at 89480db shows four
channels at once from 50.078 ms, while the cameras lock one after another.
Both failures are listed misses (README known issue 34). In the drift run
vc3 passed vc2 once, 0.63 line periods behind it at its first live frame and
0.36 ahead at the last, and no extra frame followed that crossing.

### Faults of the checks

The first runs showed three faults of the acceptance program, fixed in the
commits named, with the figures above taken from the runs that followed.

- Every timer stamp read 0, because the model's frame start command carries no
  stamp (the model sets it on the entry). The phases check of both relock runs
  at 89480db therefore failed with empty notes. From 4ac6c02 the stamp is read
  from the RTL's dec stamp counter when the model reports the tick.
- The notes of the phases and order checks were empty because they were built
  inside the check call, whose argument order is unspecified (4ac6c02).
- The sent-interval check only counted intervals whose earlier frame was live.
  In the relock_1200 run vc0 sent one live frame after its lock, so no
  interval of vc0 was judged and the negative, which took a frame out of vc0,
  had nothing to reject. From 759a3e5 an interval counts when its later frame
  is live, and the negative takes two frames out of the healthy channel with
  the most frames. This version has not run.
- failover_drift at 5.7 frame periods had no two-frame window after its
  settled time, so the load check failed with none. From 9b48264 the windows
  start one frame period after the last lock.

### Negative cases seen failing

Each new check's negative ran in every scenario that has the check.

| Check | Planted input | Seen |
|---|---|---|
| `_channels_at_once` | the missing channels added at the busiest instant | rejected in all runs (4 at once) |
| `_line_load` | the busiest window filled with every channel's lines | rejected in all runs (82.67 to 82.72 %) |
| `_two_frame_load` | every frame sent, as without decimation | rejected in all runs |
| `_extra_frames` | more extra frames than the switches, locks and crossings allow | rejected in all runs |
| `_sent_intervals` | one sent frame taken out | rejected in failover (99.987 ms) and on the release 1.0 rule; not shown in the relock and drift runs at 89480db (fault above) |
| `_embedded` | one packet removed, one payload differing | both rejected in all runs |
| `_phases` | targets 20 lines later | rejected in the relock runs |
| `_order_steady` | one more extra frame than real changes of order | rejected in both drift runs |

The new channels-at-once and line-load checks also failed on a real bad input,
the release 1.0 rule, in the drift run at c257324.

### Failed or not checked

- The runs were shortened to keep them within about an hour on the loaded
  machine. Bringup runs the four channels together for 3.2 frame periods and
  judges each rate over 2 intervals (5 periods and 4 intervals before).
  Failover holds port A down for 3.05 frame periods, up for 0.5 and port B
  down for 1.1, so only port B's two-frame load is judged. The relock runs
  end 1.1 frame periods after the relock and the drift run at 5.7 frame
  periods. The relock runs give each healthy channel only one or two
  intervals after its lock.
- The sent-interval check of 759a3e5 ran only in the drift run of 9b48264,
  where its negative still had too few frames of vc0 to take out and passed
  the run. The negative now moves the frame before the last judged one two
  frame periods earlier. That version has not run at full size.
- The unplug run sets no balance (both ports up), and no scenario resets a
  domain while a port decimates (README known issue 33).
- One noise seed (none) and one set of camera offsets, as before.

## How the figures are taken

The frame-start interval is taken twice. At the timer it is the time at which
the channel's model processed the tick of a frame start command. The model is
fed the ADC codes in step with the device and its packets match the device's,
so these times are within a decoder block (about 0.1 us) of the RTL's ticks,
and the check allows 0.5 us (15 ppm). At the port it is the arrival of the
frame start packet, which can wait behind one line packet of another channel,
so that check allows 12 us.

The latency of a line runs from its start at the ADC to the end of the burst
that carries its packet. The start is the time of the tick less the decoder's
tick latency of 3709 samples. Output line 2k is charged to T(m) line k and
line 2k + 1 to B(m) line k, and each mapping is checked against the field
write that the timer made on that tick. Lines of frames flagged at either end
are left out.

The line SRAM figures are read from the Verilator model after every
evaluation: the pacing fill at each NCO tick inside a frame in progress (0
would be an underrun) and the write side's `lines_used` count of slots.

## Bringup

Ports are enabled at 0.5 ms. Channel 0 is switched on alone at 0.6 ms, then
channels 1, 2 and 3 alone at 54.0, 90.8 and 127.6 ms, and all four together
at 164.3 ms for five frame periods. Channel 0 is therefore off for 110 ms
(3.3 frame periods) before it returns, and its frames match the model, so the
buffer-pair fix of the frame timer (3f133bd) holds at full size. Each channel
sent frames only in its own window.

| Figure | vc0 | vc1 | vc2 | vc3 |
|---|---|---|---|---|
| Camera offset (ppm) | +100 | -100 | +50 | -20 |
| Expected frame interval (ms) | 33.32900 | 33.33567 | 33.33067 | 33.33300 |
| At the timer, mean of 4 (ms) | 33.32907 | 33.33573 | 33.33072 | 33.33307 |
| At the timer, worst interval off (us) | 0.140 | 0.091 | 0.054 | 0.091 |
| At the port, mean of 4 (ms) | 33.32907 | 33.33573 | 33.33073 | 33.33307 |
| At the port, worst interval off (us) | 0.073 | 3.507 | 0.077 | 0.073 |
| Longest latency (line periods, limit 750) | 742.53 | 742.67 | 742.43 | 742.44 |
| Pacing fill at NCO ticks | 1 to 3 | 1 to 2 | 1 to 2 | 1 to 2 |
| Frames matched (lines) | 6 (3996) | 5 (3600) | 5 (3600) | 5 (3600) |
| Overruns, underruns, store errors | 0 | 0 | 0 | 0 |

The measured rates lie within 2.0 ppm of each camera's (all four 1.6 to 2.0
ppm slow), so every channel runs on its own camera and not on its neighbour on
the port. The longest latency
is always output line 718, built on T(m) line 359, as *Output path*, *Latency*
predicts (741.6 at the de-interlacer's tick plus the decoder). Note that vc1's
frame starts waited up to 3.5 us behind vc0's line packets on port A, which
only the port figure shows.

The `lines_used` count never exceeded 1 of 6 slots. That is below the target
fill, because at 2897f6b the write side retired a slot as soon as the tag FIFO
read its entry, while the line was still being sent. Commit baece87, made
during this run, retires a slot only after the entry behind it has been read,
so the slot figure is not known for the fixed design. The pacing fill is not
affected.

## Unplug

Camera 1 is unplugged at 67.0 ms, in line 360 of its first live frame. The
camera is put back at 117.2 ms as a new camera whose signal starts five lines
after the VS end of a bottom field (frame line 385). That is the phase of the
slowest relock of the output unit test (103 ticks at 23-line fields, with the
replug at field position 5 of a bottom field): the camera misses that VS end,
takes its phase from the next top field, confirms it on the bottom field, and
must then write a whole top field, which gives 3F + 16 ticks from the first
VS end plus the 370 lines to it, 1511 lines in all (*Output path*, *Relock
time*). The replug is placed so that the live start falls two lines after a
flagged frame start, as in that unit case, so the flagged frame is cut after
its second line.

| Figure | Value |
|---|---|
| Relock, replug to live frame start | 1512.1 line periods, 4.03 fields (limit 10) |
| Cut frame before the live start | 2 lines, interval 88.9 us |
| vc1 frames matched | 7 (3998 lines) |
| vc0, vc2, vc3 frames matched | 6 each (3996 lines), no frame number missing |
| Receiver CRC, ECC and data type errors | 0 on both ports |

Every frame-start interval of vc1 at the port, in ms:

| From frame | Interval | Kind |
|---|---|---|
| 2 (flagged) | 17.5976 | cut at the first relock after power-up |
| 3 (live, broken at 67.0 ms) | 33.3340 | broken by the unplug |
| 4 (no signal) | 33.3478 | the camera returns inside it |
| 5 (flagged) | 33.3357 | acquiring |
| 6 (flagged) | 33.3421 | acquiring |
| 7 (flagged) | 0.0889 | cut at the relock |
| 8 (live) | 33.3293 | live |

Two checks of this run failed, and neither is a fault of the design.

- `tb_acceptance_unplug_others_no_packet_lost` counted frame 2 of vc0, vc2
  and vc3 as short. Frame 2 is the flagged frame that the first relock after
  power-up cuts at 396 lines with reason 0x10, which the model predicts and
  the specification allows. The check now leaves out frames cut at a relock
  (bfe6a3b).
- `tb_acceptance_unplug_vc1_frame_intervals` found no interval wholly inside
  the absence, because the replug came 0.4 ms before the end of the only
  flywheel frame that started without a camera. The flywheel runs on 3600-sample lines, but the frame
  in which the camera returns contains the decoder's long acquisition line
  (*Decode chain*, *Line lock*), here 15.5 us, so that interval is 33.3478 ms,
  750.35 line periods. The scenario now keeps the camera away for two whole
  no-signal frames, and the rate and the longest interval are judged apart.

Note that the interval with the acquisition line exceeds the 750 line periods
that the specification's *Frame timing* promises between two frame starts. The
promise holds in ticks, but one tick can last up to 7135 samples during an
acquisition, 43.6 us more than a line.

The second run, at bfe6a3b, keeps the camera away from 67.0 to 183.9 ms, so
two no-signal frames pass whole, and the replug phase is the same.

| Check | Result |
|---|---|
| `vc1_relock` | pass, 1512.1 line periods, 4.03 fields |
| `vc1_no_signal_rate` | pass, 2 intervals of 33.33240 ms against the flywheel's 33.33233 ms, 0.067 us off at the port and at the timer |
| `vc1_frame_interval` after the relock | pass, 33.33566 ms at the timer against 33.33567 ms |
| `vc1_longest_interval` | **fails**, 33.34767 ms (750.32 line periods) in the frame in which the camera returns |
| `others_no_packet_lost` | pass, 9 frames each on vc0, vc2 and vc3, none short, no number missing |
| `others_no_packet_lost_negative` | **fails**, see below |
| frames against the model | pass, 8 or 9 frames a channel, 5436 and 5438 lines |
| receiver counters | pass on both ports, 11,080 and 11,070 packets |

The intervals of vc1 at the port were, in ms: 17.59765 (cut at the first
relock), 33.33404 (broken by the unplug), 33.33240 and 33.33240 (no signal),
33.34767, 33.34227 and 33.32919 (acquiring), 0.08890 (cut at the relock) and
33.33573 (live).

The negative of the lost-packet check removed a line from the first frame of
vc0, which is the relock cut that the check now leaves out, so it was not
rejected. It removes a line from a whole frame since 6a29a95, which was not
run.

## Failover

Port A is reported down at 67.1 ms, in line 360 of a vc0 frame, all four
channels run on port B for 3.1 frame periods, port A is reported up at
170.5 ms for one frame period, and port B is reported down at 203.9 ms for 3.1
frame periods. The lane load is taken over two frame periods that start 1.1
frame periods after the write, when the frames in progress at the switch have
ended. A decimated channel sends exactly one frame in any two frame periods,
so that window holds the average load.

| Figure | Port B carrying | Port A carrying |
|---|---|---|
| Lane load, four channels at 15 frames/s | 37.32 % | 37.32 % |
| Two cameras at 30 frames/s (720 lines of 2566 bytes and two short packets each) | 37.32 % | 37.32 % |
| Load of the other port | 0.00 % | 0.00 % |

Before the first switch each port carried 38.88 % over one frame period,
which holds the 396-line cut frame and the first live frame of each channel.

| Frame | Started (vc0) | Port |
|---|---|---|
| 3 | 51.0 ms, before the switch | A (vc0, vc1), B (vc2, vc3), finished on its port |
| 4 | 84.3 ms | none, decimated |
| 5 | 117.7 ms | B |
| 6 | 151.0 ms | none, decimated |
| 7 | 184.4 ms, port A up | A (vc0, vc1), B (vc2, vc3) |
| 8 | 217.7 ms | none, decimated |
| 9 | 251.0 ms | A |

Every frame matched the model (5 per channel), the frames-sent counter of
each channel equals its whole frames received, `PACKETS_SENT` equals the
packets received on each port (6,576 each) and no receiver dropped one, so no
packet was lost at any of the three switches, as the specification's failover
rules allow none.

Because all four channels were enabled together, they share frame numbers, so
their odd frames fall in the same slots. Port B received all 2,888 packets of
frame 5 of the four channels between 117.7 and 150.5 ms and none in the frame
periods before and after. The lane load is two cameras' on average, but it is
four cameras' (about 75 %) for one frame period and zero for the next.

`tb_acceptance_failover_switch_packets_lost` failed on two faults of the
check. It counted the 396-line cut frame 2 as short, and its bound for the
last port-down phase wrapped to zero, so the decimated frame 8 counted as not
sent. The frame-number check passed, but its note was empty, because the note
was built before the list was filled. All three are fixed in 04178e4, which
was not run.

## Failed or not checked

- `<scenario>_port_a_counters` and `_port_b_counters` fail in the runs at
  8a8fb7c and 2897f6b with `data_sequence=4`. All four data lanes of each port
  show an LP sequence at 3.695 us, before either port is enabled. The
  short-field smoke scenario shows the same count at these commits. The
  unplug run at bfe6a3b counts none.
- `tb_acceptance_unplug_vc1_longest_interval` fails at bfe6a3b, as described
  under *Unplug*.
- Runs of bringup and failover at 236459d, which has the slot fix and the
  corrected checks, were stopped at 105 ms for lack of time. The failover
  checks as fixed in 04178e4 and the unplug negative as fixed in 6a29a95 have
  not run.
- The slot count of the line SRAM is known only for the design before
  baece87, where it undercounts.
- One seed of camera noise (none) and one set of offsets. No reset, lane error
  or I2C stall is applied at full size.

## Cameras beyond the line-lock range

`make tb-off-range` builds the same harness with `tb/release/off_range.cpp`
and runs four scenarios side by side, each for six frame periods after the
four channels are enabled (204.6 ms simulated). Cameras 0, 2 and 3 and the
reference are those of the acceptance scenarios. Camera 1, on port A beside
camera 0, is 0.15 % slow, 0.3 % fast or 0.3 % slow, or it runs at -100 ppm
and leaves out the sync of the first 3 lines in every 40. The runs below were
made in the worktree with its own build folder, with a load average of 22 to
75 on the 15 cores, at 47 to 85 minutes of wall time a run.

### Results

The figures are those of the run at 2ed1264. The runs at f49173d gave the
same figures, since the scenarios are deterministic and only a negative case
changed.

| Scenario | Camera 1 frames | Frame interval at the timer | Underruns a frame (first tick) | Largest fill, slots |
|---|---|---|---|---|
| minus_1500ppm | 6 no-signal frames, no relock | 33.38246 ms, 0.066 us from 750 camera lines, 50.1 us from nominal | 5 (715), forecast 6 (714) | 1, 2 of 6 |
| plus_3000ppm | 6 no-signal frames, no relock | 33.23273 ms, 0.311 us from the camera, 99.7 us from nominal | 0 | 4, 4 of 6 |
| minus_3000ppm | 6 no-signal frames, no relock | 33.43266 ms, 0.112 us from the camera, 100.4 us from nominal | 376 or 377 (344), forecast 376 (345) | 1, 2 of 6 |
| sync_drop | live from frame 3, one relock, 4 whole live frames | 33.33573 ms, 0.091 us from the camera | 0 | 2, 2 of 6 |

At -0.15 % `UNDERRUNS` read 30 and at -0.3 % 2,258, each equal to the count
seen on the line SRAM around the read, and `OVERRUNS` read 0 in all four
runs. Every frame end of camera 1 with underruns carries reason 0x08 and
differs from the model in that packet only (`_frames_lost`, 5 frames in each
slow run). Every other frame of the four channels matches the model,
channels 0, 2 and 3 lose no packet and no frame number, and every receiver,
port and channel counter is as predicted.

```
tb_off_range_minus_1500ppm_vc1_counters pass relocks 0 (model 0), flagged 7 (model 7), overruns 0, underruns 30, store errors 0
tb_off_range_minus_3000ppm_vc1_underruns pass UNDERRUNS 2258, 2258 to 2258 seen around the read; 5 frames judged, 0 off the forecast, ...
  frame 4: line 3309.93 cycles, trim -209, 720 ticks, underruns 376 from tick 344 (forecast 376 from 345), 1 of its ticks after the first without one
tb_off_range_plus_3000ppm_vc1_overruns pass OVERRUNS 0, 0 seen, forecast fill at most 4 lines, at most 4 of 6 slots in use
tb_off_range_sync_drop_vc1_flags pass 4 frames judged, 0 wrong, 1 relocks (1 expected): 3 live 4 live 5 live 6 live
```

The `_vc1_nominal_rate` check fails in the three runs beyond the range. The
no-signal frames of such a camera follow its own lines (*Output path*,
*Signal*), so they are 50 to 100 us a frame from the nominal 33.333 ms. These
are listed misses (README, known issue 36).

### Faults of the checks

The first runs, at 86bb663, failed `_others_no_packet_lost` in all four
scenarios and `_vc1_overruns` and `_vc1_underruns` once each. The lost-packet
check counted the frame that each healthy camera's relock cuts at 396 lines,
which the acceptance check leaves out. The pacing forecast took the line
period of the sync-drop camera's cut frame 2 from its 396-tick interval and
forecast a fill of 340 lines. In frame 4 of the -0.3 % run one NCO tick just
after the first underrun still found its line, because the line ends of a
camera that passes through the search state every five lines stray by up to
about 30 samples. The check had asked for an unbroken run of underruns. The
fix (f49173d) leaves cut frames out of both checks and judges the first
underrun and the count each within one tick, and the output chapter states
the skipped tick.

At f49173d the underrun negative of the sync-drop run planted its extra
underrun in the cut frame, which the check now leaves out, so it was not
rejected. It now plants it in a whole frame (2ed1264).

| Check failing | 86bb663 | f49173d | 2ed1264 |
|---|---|---|---|
| `_others_no_packet_lost` | 4 scenarios | none | none |
| `_vc1_overruns` | sync_drop | none | none |
| `_vc1_underruns` | minus_3000ppm | none | none |
| `_vc1_underruns_negative` | none | sync_drop | none |
| `_vc1_nominal_rate` (listed miss) | 3 scenarios | 3 scenarios | 3 scenarios |

### Lock against the camera's offset

The lock rows of *Decode chain*, *Cameras beyond the step range* rest on runs
of the model alone: `ks_model --frames 3 --ppm 1=X` with X at 1050, 1100,
1150, 1200, -1100, -1150, 1500 and -1500 ppm. Camera 1's third frame was live
at 1050, 1100 and -1100 ppm, and every frame was a no-signal frame at the
others. Where line lock enters the search state is taken from the arithmetic
of that section and from the frame rates of the two 0.3 % runs, not from a
probe of the state.

### Failed or not checked

- No camera beyond 0.43 % fast was run, so no overrun has been seen from a
  camera. The +0.3 % run reached a fill of 4 against the 5 that an overrun
  needs.
- A camera 0.15 % fast, and the band from 0.1 % to 0.11 % in which line lock
  locks with a clipped step, were not run at full size. The picture of a
  camera in that band was not judged.
- One sync pattern (3 of 40, from camera line 0) at one offset. A pattern
  that meets the broad lines of three fields in a row was not tried.
- Camera 1 only, on port A, in normal mode. No failover, reset or register
  write was applied while camera 1 was out of range.

## Bringup latency pairing (6279bad)

The candidate release run of 86e2d73 failed `tb_acceptance_bringup_vc0_latency`
with its longest latency inside the limit:

```
tb_acceptance_bringup_vc0_latency fail longest 742.53 line periods (33001.3 us) from the line start at the
ADC to the packet end, output line 718 of frame 4, limit 750; 3234 lines of live frames measured, 366 without
their camera line
```

A copy of the bench that also applied the old pairing printed every frame of
vc0 as it ended. Frame 1 never reached the port (`FRAMES_DROPPED` 1, as the
model gives), frame 2 was a no-signal frame (reason 0x01) cut after 396 lines by the relock
(reason 0x10), and frame 3 was vc0's first live frame, started at 51.03 ms on
port A with neither flag and the field store ready. All 366 unpaired lines
belonged to frame 3: the 360 even lines (every line of T(m)) and lines 1 to 11
(B(m) lines 0 to 5). Frames 4 to 7, sent after channel 0 came back at
164.3 ms, paired in full.

The RTL sent these lines as *Output path*, *Live frames* gives them, and
every frame matched the model. The fault was in the bench, which numbered
every step of the model's frame timer as a tick, flywheel steps included.
Before frame 3 the timer was acquiring and its flagged frames ran on the
flywheel, so 381 flywheel steps fell among the camera ticks of T(m) and of
B(m) up to its line 5, which are written before the usable tick. The
arithmetic then landed on ticks that wrote other lines. Once the timer is
locked no flywheel step takes effect, so B(m) line 6 onwards and every later
frame paired. The other channels' first live frames started while they were
disabled and were not sent, so none of their sent frames had flywheel steps
among its fields' ticks. Release 1.2 had no flywheel steps for flagged
frames, which is why every line paired there.

The bench now numbers camera ticks only and also checks that the write went
to the buffer of the frame's m. It measures a frame still open at the stop by
its start, as the verification chapter now states. A second negative takes
out the field write behind the longest line (1 line unpaired) and counts one
flywheel step as a camera tick before it (2102 to 3543 lines unpaired), and
the check refuses both. Bringup was run again at 6279bad (RTL of main at
e5e0c58, which differs from 86e2d73 only in `ks_reset_bridge.sv`) with
`tb_acceptance --scenario bringup`, built by the `tb-acceptance` rules, in
35.4 min. All 56 checks passed.

| Figure | 86e2d73 | 6279bad |
|---|---|---|
| vc0 lines measured | 3234 | 3903 |
| vc0 lines without their camera line | 366 | 0 |
| vc0 frame 3 lines paired | 354 of 720 | 720 of 720, longest 742.42 |
| Longest latency, vc0 to vc3 (line periods) | 742.53, 742.67, 742.43, 742.44 | 742.53, 742.67, 742.43, 742.44 |
| Lines measured, vc1 to vc3 | 3600 each | 3901, 3902, 3902 |

The extra 301 to 303 lines of each channel are those of the frame still open
at the stop. Only bringup was run again. No other scenario checks latency,
and the full release run was not repeated.
