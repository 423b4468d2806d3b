# SDRAM test engine, field store out of context

The field store was placed and routed on its own with the SDRAM test engine
inside it, as in *Field store out-of-context timing*, at 180 MHz for clk_mem
and 108 MHz for clk_dec, on seeds 1 to 4. The same run of the field store at
85bd2ee, without the engine, gives the comparison.

```
yosys -p "read_slang -v <yosys datdir>/ecp5/cells_bb.v rtl/ks_field_store.sv rtl/ks_sdram_ctrl.sv
  rtl/ks_sdram_test.sv rtl/ks_cdc_fifo.sv rtl/ks_reset_bridge.sv rtl/ks_sync.sv --top ks_field_store;
  synth_ecp5 -top ks_field_store -json ooc.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json ooc.json --out-of-context \
  --pre-pack tb/field_store/fs_ooc_clocks.py --seed N
```

The four seeds ran in parallel with other place-and-route jobs on the same
machine. `make fs_ooc` runs the same steps one seed after the other.

## First run: one held reset and a combinational engine

The first engine registered its outputs into the command multiplexer, but
decoded each write word's test-set index straight from the controller's take
and tag, cleared its counts from the drain decision in the same cycle, and the
field store fed one flip-flop (`rst_mem` or the engine's `hold`) to the mem
side of all sixteen crossings. clk_mem fell to 134 to 160 MHz:

```
ERROR: Max frequency for clock 'clk_mem': 134.35 MHz (FAIL at 180.02 MHz)
Info:   clk-to-q  0.40  0.40 Source store_reset_TRELLIS_FF_Q.Q
Info:    routing  2.32  2.72 Net store_reset (67,2) -> (19,4)
Info:      setup  0.26  7.44 Source g_channel[2].write_fifo.g_registered.g_tile[0].ram.CEB
```

The mem reset reaches each crossing's `ready` in the cycle it is asserted,
and from there the FIFO's read enable. Out of context `rst_mem` is an input
port and was never timed, so the held reset made a path of the whole reset
net that the field store had not had. The other seeds failed on the engine:
the test-set index of a take (6 levels after 2.2 ns of routing from the
controller's `first_s`) and the clear of the count, address and mask from the
drain decision.

## Fixes

- Every take and read word is registered first, with at most a multiplexer
  behind the controller's flip-flops. The per-burst values (walking pattern,
  test-row place, column of the changed word) are registered from the tag.
  The read side has a stage more, since its latency is free.
- The address-phase value is made from the word address (0x296, address,
  0x169, address) instead of a lookup by test-set index. The compare of the
  changed word's column for a write uses the previous take's registers.
- The end causes, the drain decision, the phase-result clear and the array
  generators' restarts are registered, and a `failed` flag replaces the
  16-bit zero test of the count.
- The held reset is one flip-flop copy per crossing and one for the arbiter,
  17 in all, each placed beside its loads. One copy per channel still left
  the copy up to 1.9 ns from some of its crossings. A single copy on a global line
  (DCCA) was tried: nextpnr stopped in "Setting up routing queue" on all four
  seeds, with no further output.

## Result

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| clk_mem, field store without the engine (85bd2ee) | 181.32 | 187.86 | 176.83 | 175.93 |
| clk_mem, first engine, one held reset | 159.6 | 137.0 | 142.2 | 134.3 |
| clk_mem, a held-reset copy per channel, end causes and drain registered | 158.30 | 167.62 | 152.60 | 148.83 |
| clk_mem, take and read words registered first, values from the address | 178.22 | 148.50 | 152.09 | 159.16 |
| clk_mem, a held-reset copy per crossing (17) | 165.95 | 182.02 | 176.06 | 184.64 |
| clk_mem, changed-word compare from registers | 179.82 | 178.86 | 177.12 | 179.63 |
| clk_dec, final | 142.47 | 160.21 | 159.77 | 161.81 |

All figures are MHz after routing. clk_mem misses 180 MHz on every seed of the
final run by at most 2.9 MHz (1.6 %), against two seeds below 180 MHz without
the engine. It keeps at least 31 % above the real 135 MHz. The worst final
paths are the write FIFO read enable into its EBR (seeds 1 and 3, 5.56 ns),
the arbiter's read choice (seed 2) and the engine's burst position into the
row counter enable (seed 4, 5.57 ns).

| Resource | Without the engine | With the engine |
|---|---|---|
| LUT4 (TRELLIS_COMB) | 3,924 | 5,332 |
| Flip-flops | 3,039 | 4,369 |
| DP16KD | 16 | 16 |

The unit's budget is 5,500 LUTs and 24 EBR. The control block, which gains
the test crossing and the registers 0x0050-0x005F, was synthesized alone
before and after (`synth_ecp5 -top ks_control`, no place and route): 2,951
against 2,850 LUT4, 790 against 561 PFUMX and 2,681 against 3,160
flip-flops. Its LUT mapping moves with any change of the read multiplexer,
so the drop says nothing about the registers' own cost. `make synth` of the whole design
with the engine reports 58,132 LUT4 (69.5 %) and 49,552 flip-flops.

## Phase 1 complement

The complement of P(n) after word 0 of each phase 1 burst (1ab4955) adds one
flip-flop and an XOR in the phase 1 branch of the write word. The run above,
repeated with the four seeds in parallel, dropped clk_mem to 150.33 MHz on
seed 4. The field store of ed4fff1 gave the figures of the last clk_mem row
above again, to the hundredth. None of the new worst paths went through the
XOR. They ran from `phase` through the decode of the phase's last burst into
`state` and `guard`:

```
Info:   clk-to-q  0.40  0.40 Source test.phase_TRELLIS_FF_Q.Q
Info:    routing  1.01  2.37 Net test.next_row_LUT4_Z_10_D[2] (51,6) -> (54,5)
Info:    routing  0.73  6.65 Net test_start_LUT4_A_Z_PFUMX_BLUT_Z[2] (55,11) -> (58,12)
Info:      setup  0.00  6.65 Source test.state_TRELLIS_FF_Q_1.M
Info: 1.50 ns logic, 5.15 ns routing
```

Three changes followed, each run on seeds 1 to 4. None changes a cycle of
the test, and the unit bench's clean run still takes 277,573 cycles.

- `last` is a register, set when the burst before the phase's last is
  loaded (`penultimate`), so the position decode no longer feeds the state
  and guard logic.
- The complement is made in the take stage with the walking pattern, and the
  phase 1 branch of the write word is as before.
- The write word and compare stages take a copy of `phase` (`take_phase`,
  `place_phase`, merged by yosys into one set of three flip-flops). The phase
  changes only after the drain, with no word in flight, or before the engine
  owns the port.

| Run | Seed 1 | Seed 2 | Seed 3 | Seed 4 |
|---|---|---|---|---|
| clk_mem, ed4fff1 | 179.82 | 178.86 | 177.12 | 179.63 |
| clk_mem, complement after word 0 (1ab4955) | 174.95 | 165.32 | 176.12 | 150.33 |
| clk_mem, `last` registered | 171.64 | 173.37 | 180.18 | 178.06 |
| clk_mem, complement in the take stage | 168.44 | 170.91 | 168.86 | 167.87 |
| clk_mem, phase copied beside the word stages (3dd58da) | 180.93 | 176.18 | 191.53 | 185.36 |
| clk_dec, ed4fff1 | 142.47 | 160.21 | 159.77 | 161.81 |
| clk_dec, 3dd58da | 153.68 | 155.91 | 150.51 | 161.16 |

All figures are MHz after routing. On 3dd58da clk_mem misses 180 MHz only on
seed 2, by 2.1 %, against all four seeds of ed4fff1, and its worst seed is
0.9 MHz below the worst of ed4fff1. It keeps 30 % above 135 MHz. The seed 2
path runs from the controller's `ready` through the engine's issue enable
into the test-set index (5.68 ns). The rows between show the placer's spread:
netlists a few cells apart moved the worst seed by up to 26 MHz, so part of
the last step's gain is placement. After packing the field store takes 5,358
LUT4 and 4,373 flip-flops (5,332 and 4,369 on ed4fff1) and 16 DP16KD.

The commands are those at the top of this record with the build folder's
paths. The whole design was not placed and routed for these changes.

## Not checked

The whole design was not placed and routed on all four seeds for this change,
so the 5 % margin of every clock on every seed is not shown here. The engine
adds no pin and does not change the SDRAM I/O registers.
