# Growth of the design, release 1.2 to 1.3

Each unit was synthesized and packed alone with `make ooc UNIT=<module>`
(nextpnr out of context, seed 23) in a worktree of 98771bd (release 1.2) and
in a worktree holding the release 1.3 RTL. Both sides used the release 1.3
`flow/synth.tcl` (synchronous resets of fewer than eight flip-flops folded
into LUTs, LUTs of at most five inputs), so the columns differ by RTL alone.
The packetizer and sequencer were run with `OOC_CLOCKS="clk=99"`. LUT4 and
flip-flops are after pack, from `ooc.result`; the clocks are each unit's
out-of-context target, a third above its clock.

| Unit | LUT4 98771bd | LUT4 1.3 | Growth | FF 98771bd | FF 1.3 | Fmax 1.3 against target (MHz) |
|---|---|---|---|---|---|---|
| `ks_channel` (each of four) | 11,335 | 11,798 | +463 (+4.1 %) | 10,033 | 10,298 | byte 145.2/99, dec 111.2/108 |
| `ks_field_store` | 3,919 | 5,396 | +1,477 (+37.7 %) | 3,039 | 4,365 | dec 165.2/108, mem 171.6/180 (missed) |
| `ks_control` | 3,141 | 3,863 | +722 (+23.0 %) | 2,681 | 3,969 | every clock met, ref 86.4/36 |
| `ks_port_sched` with `ks_port_balance` | 1,021 | 1,061 | +40 (+3.9 %) | 242 | 255 | byte 136.5/99 |
| `ks_csi_packetizer` | 216 | 216 | 0 | 68 | 68 | 205.3/99 |
| `ks_csi_sequencer` | 525 | 525 | 0 | 149 | 149 | 181.4/99 |
| `ks_csi_gearbox` | 228 | 229 | +1 | 165 | 165 | byte 339.3/99, sclk 344.7/198 |

The whole design, synthesized and packed by `make synth` in the same flow,
takes 55,117 LUT4 and 47,625 flip-flops at 98771bd and 60,255 LUT4 and
53,100 flip-flops at 86e2d73 (+5,138 LUT4, +9.3 %; the candidate release
run). Four channels account for 1,852 of the added LUT4, the field store
for 1,477 and the control block for 722.

What each unit gained:

* Channel: the ADC input check (`ks_adc_check`, high and low masks,
  neighbouring-pair masks and extremes with their held word) and the frame
  timer's nominal flywheel for frames that are not live.
* Field store: the SDRAM test engine (`ks_sdram_test`) with its compare
  pipeline and hand-over, the controller's write mask per device, and the
  credit links of the read requests and read words (64-bit entries with
  registered credits, mostly flip-flops).
* Control block: the SDRAM test registers and their result loop (a 111-bit
  held word), the ADC check status loop (a 196-bit held word), its merge and
  shadow, and `SOURCE_ID`.
* Port scheduler: the open-VC drop counted as skipped, and `port_running`
  registered.

The release 1.2 figures of the same units in their own flow (`runs/growth_1_2.md`,
wide LUTs allowed) were 3,529 LUT4 for the control block and 1,248 for the
scheduler; with the release 1.3 flow the same RTL maps to 3,141 and 1,021.

## Measurement

```
98771bd, release 1.3 flow
ooc-ks_channel-resources pass LUT4 11335/83640, FF 10033/83640, EBR 25/208, MULT18X18D 23/156, ...
ooc-ks_field_store-timing pass clk_dec 156.7/108.0, clk_mem 180.4/180.0
ooc-ks_field_store-resources pass LUT4 3919/83640, FF 3039/83640, EBR 16/208, ...
ooc-ks_control-resources pass LUT4 3141/83640, FF 2681/83640, ...
ooc-ks_port_sched-resources pass LUT4 1021/83640, FF 242/83640, ...

release 1.3 RTL
ooc-ks_channel-timing pass clk_byte 145.2/99.0, clk_dec 111.2/108.0
ooc-ks_channel-resources pass LUT4 11798/83640, FF 10298/83640, EBR 25/208, MULT18X18D 23/156, ...
ooc-ks_field_store-timing fail clk_dec 165.2/108.0, clk_mem 171.6/180.0
ooc-ks_field_store-resources pass LUT4 5396/83640, FF 4365/83640, EBR 16/208, ...
ooc-ks_control-timing pass clk_byte 250.0/99.0, clk_dec 217.4/108.0, clk_mem 339.6/180.0, clk_ref 86.4/36.0, sclk_a 382.1/198.0, ...
ooc-ks_control-resources pass LUT4 3863/83640, FF 3969/83640, ...
ooc-ks_port_sched-timing pass clk_byte 136.5/99.0
ooc-ks_port_sched-resources pass LUT4 1061/83640, FF 255/83640, ...
```

The field store misses its out-of-context target on mem: 171.6 MHz against
180, on the SDRAM controller's refresh decision into `since_ref` (seven LUTs,
`ctrl.end_slot` to `ctrl.since_ref`), logic that release 1.3 did not change;
98771bd's field store reaches 180.4 in the same flow. A trial that took the
SDRAM test engine's word-j match from registers gave 5,299 LUT4 and 182.7 MHz
alone, but its whole-design placement missed mem on three seeds
(`runs/top_pnr.md`, *Release 1.3, legaliser*), so the release keeps the
engine without it.

At 4614b03, where the controller chooses the ACTIVE row apart from the
column decision (`runs/top_pnr.md`, *Closure of seed 11*), the field store
alone meets its target, `make ooc UNIT=ks_field_store`, seed 23:

```
ooc-ks_field_store-timing pass clk_dec 169.1/108.0, clk_mem 182.6/180.0
ooc-ks_field_store-resources pass LUT4 5323/83640, FF 4365/83640, EBR 16/208, ...
```

Its limiting path is now the controller's command decision from `ready`
into the command register, four LUTs and two LUT muxes.
