# Growth of the port side and the control block, release 1.0 to 1.1

Each unit was synthesized and packed alone with `make ooc UNIT=<module>` (the
project's synth_ecp5 script, nextpnr out of context, seed 23) in a worktree of
145c33d (release 1.0) and of a1c6c14 (the release 1.1 candidate). The packetizer
and sequencer have a port named `clk` and were run with `OOC_CLOCKS="clk=99"`.
LUT4 are after pack, from `ooc.result`. The scheduler row at 27e927e comes from
the same flow, run when the embedded-data packet landed with the odd-frame rule
still in place of the balanced one.

| Unit | 145c33d | 27e927e (packet only) | a1c6c14 | Growth |
|---|---|---|---|---|
| `ks_csi_packetizer` | 233 | 233 | 233 | 0 |
| `ks_port_sched` with `ks_port_balance` | 710 | 744 | 1,101 | +391 |
| `ks_csi_sequencer` | 648 | 648 | 648 | 0 |
| `ks_csi_gearbox` | 230 | 230 | 230 | 0 |
| Port side | 1,821 | 1,855 (+1.9 %) | 2,212 (+21.5 %) | |
| `ks_control` | 3,188 | 3,305 (+3.7 %) | 3,180 (-0.3 %) | |

The embedded-data packet adds 34 LUT4 to the port side, because its four
words leave the line SRAM on the line word path and the scheduler only adds a
packet step. The control block's figure moves with the LUT mapping alone
(README known issues): at 27e927e it was 3,305, at a1c6c14 3,180 with one more
register read value changed.

The balanced failover rule misses the tenth. `ks_port_balance` keeps one point
a channel on the 1,500-line stamp cycle and compares modular distances between
them. Three forms were built:

| Form | LUT4 of the balance | Scheduler out of context on clk_byte |
|---|---|---|
| four channels in parallel, combinational into `frame_send` (e7097f2) | 963, 218 carry cells | 82.1 MHz (target 99) |
| one request at a time, one shared subtractor over six steps, registered answer (1f2c6de) | 337 after synthesis | 131.8 MHz |
| as above with a held first operand and one shared multiplexer (not landed) | 316 | not run |

About 170 LUT4 of the landed form is the final decision, evaluated in one
cycle, and about 80 the two operand multiplexers. Under a tenth would need the
final decision spread over several cycles as well, which was not built. The
port side stands 21.5 % above release 1.0, against the tenth.
