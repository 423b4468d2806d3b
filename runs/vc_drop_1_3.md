# Open-VC drop in balanced failover

In release 1.2 a decimated frame that the scheduler dropped for its open
virtual channel counted as sent in `ks_port_balance`. A channel that had
skipped the frame before then skipped the next one as well, four frame
periods between sent frames. With two channels on one virtual channel in
`VC_MAP_FAILOVER` the system model showed worse. Channel 0 sent its first
frame and no other in 100 frame periods, because every frame that step 3 gave
it met an open frame of channel 1 and was followed by a skip.

The rule of *CSI-2 ports*, *Balanced failover* now counts such a frame as
skipped and marks the channel, which sends its next frame unless its points
bunch within 722 line periods and no other channel shares its virtual channel.
A channel that shares its virtual channel sends no extra or overlap frame.
The scheduler passes its own `status_vc_dropped` register to the balance as
`vc_dropped`, and a registered `vc_shared`, so the path from `port_running`
to the entry decision is unchanged.

## Attempts

The first form kept the dropped frame's point where the balance had put it
and left the other channels' arcs alone. In the model run of
`vc_drop_next_sent`, the test of step 3 then held channel 0 back for good,
because channel 1's point 187 line periods away made the four points bunch,
although the two channels can never be inside sent frames together. Exempting
a shared channel from that test left the extra frames of step 4. Channel 1
took two frames in a row every four frame periods and channel 0 waited four
frame periods each time, with the point either kept or moved. Turning off
steps 4 and 5 for a shared channel gave every third frame to each.

The point of a dropped frame moves half a cycle for the other channels, so
that their arcs follow the frames that are really sent. A channel whose
latest stamp lies within 4 line periods of the deciding one is still placed
by the balance's answer, because the scheduler can take the two starts in
either order. `ks_port_balance` now registers, with each measured gap,
whether the other stamp lies within `WINDOW`, which is the same test that it
made before from the gap and the sent bit.

The model took a frame's open-VC decision only at its own frame end, after
other channels had decided against the old point. It now decides it once the
window of the start entry has closed. `tb_vc_failover` then failed its vc0
frame comparison. Frame 5 of vc0 met the end of vc3's frame on VC1 within its
start window, the model marked it optional, and the RTL dropped it and sent
frame 6, which the model had skipped. The harness now passes the RTL's
`status_vc_dropped` pulses to the model (`probe_vc_dropped` of `tb_top`), and
the scenario passes 30 of 30.

## Size and timing

The base is 85bd2ee in the same flow, run from an export in the build
folder. `make ooc` uses seed 23 unless stated, and `csi2-ooc` seed 1.

```
make ooc UNIT=ks_port_balance   ooc-ks_port_balance-timing pass clk_byte 173.8/99.0
make ooc UNIT=ks_port_sched     ooc-ks_port_sched-timing pass clk_byte 124.0/99.0
make csi2-ooc                   csi2-ooc-byte pass clk_byte 128.2 MHz against 99 MHz
```

| Figure | 85bd2ee | this rule |
|---|---|---|
| `ks_port_balance` alone, LUT4 / carry cells / FF after synthesis | 291 / 16 / 168 | 299 / 16 / 175 |
| `ks_port_balance` alone, LUT4 after pack, `clk_byte` | 337, 167.0 MHz | 345, 173.8 MHz |
| `ks_port_sched`, LUT4 / FF after synthesis | 1,182 / 242 | 1,198 / 253 |
| `ks_port_sched`, LUT4 after pack, `clk_byte` seed 23 | 1,248, 139.5 MHz | 1,264, 124.0 MHz |
| `ks_port_sched`, `clk_byte` seeds 1, 2, 3 | 123.0, 128.8, 132.3 MHz | 132.5, 135.2, 133.4 MHz |
| `csi2-ooc`, LUT4 after synthesis, `clk_byte` | 1,950, 126.1 MHz | 1,924, 128.2 MHz |

The critical path of `ks_port_sched` runs from a port engine's `channel`
register through the request and word-ready logic into `pick` in both
versions, and not through the balance. The drop on seed 23 is placement
noise, as the other three seeds show. Every figure is above the 99 MHz that
a third above 74.25 MHz asks.

## Checks run

| Target | Result |
|---|---|
| `csi2-lint` | 7 passed |
| `csi2-smoke` | every check and plant passed |
| `csi2-ooc` | 4 passed |
| `port_balance` | 148 passed, 0 failed |
| `unit_csi_port` | 65 passed, 0 failed |
| `system_model`, `system_model_tool` | 52 and 7 passed |
| `docs` | 20 passed |
| `tb_selftest_frame_checker` | 22 passed |
| `mutation` at 842ebb7 | M5 and M8 caught as before, M9 to M12 not caught (listed misses), every other row caught |
| `tb_failover`, `tb_vc_failover`, `tb_vc_swap`, `tb_vc_timing` | 24, 30, 30, 30 passed, 0 failed |
| `tb_reset_<domain>_failover` for dec, mem, byte, sclk A, sclk B | 28, 24, 26, 24, 26 passed, 0 failed |
| `tb_settings_mid_frame`, `tb_smoke`, `tb_reset_byte` | 30, 26, 19 passed, 0 failed |

The testbench was built with `-j 4` in place of the make file's `-j 8`
(`TB_VERILATOR` given on the command line). The netlist smoke test, the
acceptance runs, `tb_port_full`, the other top-level scenarios and the
release were not run. No unit bench drives `vc_dropped` or `vc_shared`, and
no top-level scenario puts two decimated channels on one virtual channel.
