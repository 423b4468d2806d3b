# Growth of the port side and the control block, release 1.1 to 1.2

Each unit was synthesized and packed alone with `make ooc UNIT=<module>` (the
project's synth_ecp5 script, nextpnr out of context, seed 23) in a worktree of
59dbd51, which holds the release 1.2 RTL of the port side and the control
block. The packetizer and sequencer were run with `OOC_CLOCKS="clk=99"`. The
columns of 145c33d (release 1.0) and a1c6c14 (release 1.1) come from the same
flow (`runs/growth_1_1.md`). LUT4 are after pack, from `ooc.result`.

| Unit | 145c33d | a1c6c14 | 59dbd51 | Growth against a1c6c14 |
|---|---|---|---|---|
| `ks_csi_packetizer` | 233 | 233 | 233 | 0 |
| `ks_port_sched` with `ks_port_balance` | 710 | 1,101 | 1,248 | +147 |
| `ks_csi_sequencer` | 648 | 648 | 648 | 0 |
| `ks_csi_gearbox` | 230 | 230 | 230 | 0 |
| Port side | 1,821 | 2,212 | 2,359 | +6.6 % (+29.5 % against 145c33d) |
| `ks_control` | 3,188 | 3,180 | 3,529 | +11.0 % |

```
ooc-ks_port_sched-timing pass clk_byte 139.5/99.0
ooc-ks_port_sched-resources pass LUT4 1248/83640, FF 242/83640, EBR 0/208, MULT18X18D 0/156, ...
ooc-ks_control-timing pass clk_byte 306.9/99.0, clk_dec 292.1/108.0, clk_mem 331.7/180.0, clk_ref 86.2/36.0, sclk_a 355.1/198.0, sclk_b 369.1/198.0
ooc-ks_control-resources pass LUT4 3529/83640, FF 2681/83640, EBR 0/208, MULT18X18D 0/156, ...
```

The scheduler grows by the virtual channel of each frame, the open-VC drop
and the link-down rule (+81 LUT4 at 5872b92 with the release 1.1 balance),
and by the release 1.2 balance inside it. Alone, the rewritten
`ks_port_balance` takes 291 LUT4 against 337 at a1c6c14 (`runs/balance_1_2.md`),
but inside the scheduler the LUT mapping moves by tens of LUT4 with edits that
leave the logic alone. The control block grows by the two maps, the four
`VC_DROPS` counters and their interrupt pair, and the timestamp crossing and
shadow. Its LUT mapping also moves with edits that leave its logic alone
(README known issues), and `control_ooc` gave 3,660 LUT4 at 5872b92 in its own
flow. Both remain above release 1.0 by more than the tenth that release 1.1
planned, as the known issues say. The whole design after pack takes 55,682
LUT4 at 59dbd51 against 55,272 at a1c6c14 (+410).
