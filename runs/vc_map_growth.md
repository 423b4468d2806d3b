# Virtual channel maps: growth and timing of the port side and control block

The virtual channel maps add two 8-bit settings to the byte word of the
configuration crossing, four counters with their byte events to the counter
bank, an interrupt pair to the register file, and to the scheduler a latched
virtual channel per channel with the open-VC check. The RTL of the change is
5872b92. It was compared with a1c6c14 (release 1.1) in the same flows on the
same tools (Yosys 0.69+post, nextpnr-0.11.1), the baseline from an export of
a1c6c14.

```
make ooc UNIT=ks_port_sched        # seed 23, LUT4 after pack
make ooc UNIT=ks_control
make csi2-ooc control_ooc          # seed 1, their own synthesis scripts
make synth                         # whole design, pack only
```

## Results

| Unit or run | a1c6c14 | 5872b92 | Growth |
|---|---|---|---|
| `ks_port_sched` with `ks_port_balance`, `make ooc` | 1,101 LUT4, 192 FF, 131.8 MHz | 1,182 LUT4, 204 FF, 130.4 MHz | +81 LUT4 (+7.4 %) |
| Port side (scheduler, packetizer 233, sequencer 648, gearbox 230) | 2,212 LUT4 | 2,293 LUT4 | +3.7 % |
| `ks_control`, `make ooc` | 3,180 LUT4, 2,337 FF | 3,547 LUT4, 2,564 FF | +367 LUT4 (+11.5 %) |
| `csi2-ooc` (scheduler and both ports), TRELLIS_COMB | 2,312, byte 122.7 MHz, sclk 268.6 MHz | 2,499, byte 119.5 MHz, sclk 247.4 MHz | +187 (+8.1 %) |
| `control_ooc` block, TRELLIS_COMB | 3,551, ref 84.1 MHz | 3,660, ref 92.5 MHz | +109 (+3.1 %) |
| Whole design after pack | 55,272 LUT4, 47,321 FF | 55,599 LUT4, 47,538 FF | +327 LUT4 |

The packetizer, sequencer and gearbox are unchanged, so their figures are
those of the release 1.1 growth record. Every clock of `csi2-ooc` and
`control_ooc` meets its target (byte 99 MHz, sclk 198, ref 36, dec 108,
mem 180).

```
csi2-ooc-byte pass clk_byte 119.5 MHz against 99 MHz
ooc-ks_port_sched-timing pass clk_byte 130.4/99.0
ooc-ks_control-resources pass LUT4 3547/83640, FF 2564/83640, EBR 0/208, ...
control_ooc_block_clk_byte pass clk_byte 312.4 MHz against 99 MHz
```

The scheduler's new logic is twelve comparisons of a deciding channel's port
and virtual channel with the frames that the other three hold open, six that
order two frame starts decided in the same cycle, the map selection and the
virtual channel in each port's data identifier. It adds 12 flip-flops (the
latched virtual channels and the drop events). The control block gains 227
flip-flops, mostly the four Gray event pointers with their synchronizers
(112) and the copies of both maps in the register file and the crossing (64).
Its counter RAM grows from 16 to 24 TRELLIS_DPR16X4.

The control block's two flows disagree on the growth (+367 and +109), because
its LUT mapping moves with edits that leave the logic alone (README, known
issue 32). With the reads of 0x0042 and 0x0043 placed ahead of 0x0040 in the
read case, synthesis gave 2,494 LUT4 against 2,629 in address order, and with
the map reads beside 0x0026 it gave 2,806. The address order was kept.

## What failed or was not run

The first `make test` of ae8784f gave 1435 passed and 2 failed: `synth-pack`
and `synth-resources`, because nextpnr read a `kingsnake_top.json` cut off in
the middle although the yosys log ended normally. The disk of the build
machine was 95 % full at the time, and the cause was not established. After
the JSON was removed, `make synth` rebuilt it and both checks passed with the
figures above.

Place and route of the whole design, the netlist smoke test and the other
release targets were not run.
