# Field store, out-of-context timing

`ks_field_store` with its `ks_sdram_ctrl` and sixteen `ks_cdc_fifo` crossings
was placed and routed on its own on the LFE5U-85F-8 CABGA381, with clock
targets a third above the real rates: 180 MHz for clk_mem (135 MHz) and
108 MHz for clk_dec (81 MHz). The SDRAM pins stay unconstrained, since the top
level's `ks_io_sdram` holds the I/O registers.

```
make fs_ooc
yosys -p "read_slang -v <yosys datdir>/ecp5/cells_bb.v <field store RTL> --top ks_field_store;
  synth_ecp5 -top ks_field_store -json ooc.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json ooc.json --out-of-context \
  --pre-pack tb/field_store/fs_ooc_clocks.py --seed 1
```

Tools: Yosys 0.69+post, nextpnr-0.11.1.

## First run: the arbiter popped FIFOs from combinational grants

The first run reached 101.1 MHz for clk_mem, below even the real rate:

```
ERROR: Max frequency for clock 'clk_dec': 105.73 MHz (FAIL at 108.00 MHz)
ERROR: Max frequency for clock 'clk_mem': 101.10 MHz (FAIL at 180.02 MHz)
Info:   clk-to-q  0.40  0.40 Source g_channel[1].request_fifo.rd_bridge.run_TRELLIS_FF_Q.Q
Info:      setup  0.00  9.89 Source g_channel[3].desc_fifo.rd_gray_TRELLIS_FF_Q.CE
Info: 2.04 ns logic, 7.85 ns routing
```

The crossings' ready levels went through the round-robin choice straight into
the descriptor FIFO's pop. Each later run removed the worst path of the one
before. The arbiter now chooses from eligibility that is computed in two
registered stages, registers its choice, and pops the FIFO in the next cycle.
A channel just granted sits out the cycles in which its eligibility is stale.
The controller takes its end slot and the next burst's tRCD from registers
set a cycle ahead, and its command priority is flattened. Read words enter
the read FIFOs from a register. The last step moved the write word: the block
RAM of `ks_cdc_fifo` has no output register (4.26 ns clock to output), so the
word taken by a burst is registered before the multiplexer and reaches the
controller two cycles after its take. The controller carries its commands
through three stage registers to match.

| Step | clk_mem | clk_dec |
|---|---|---|
| First run | 101.1 MHz | 105.7 MHz |
| Grant registered before the pop | 132.2 MHz | 117.3 MHz |
| Write mask from registers | 135.8 MHz | 118.7 MHz |
| Eligibility in two stages | 133.6 MHz | 125.9 MHz |
| End slot and tRCD registered | 138.3 MHz | 116.9 MHz |
| Choice registered, one burst at a time | 132.4 MHz | 115.5 MHz |
| Read words registered | 130.9 MHz | 108.4 MHz |
| Write word two cycles after its take | 165.7 MHz | 118.6 MHz |
| Flat command priority | 161.2 MHz | 109.0 MHz |

All rows are seed 1, and placement alone moves a figure by about 10 %.

## Second pass: the block RAM output register

After the first pass clk_mem reached 161-168 MHz on seeds 1 to 3. On every
seed the worst path was the block RAM output of a write FIFO to its head
register, 4.26 ns of clock to output and about 1.9 ns of routing:

```
Info:   clk-to-q  4.26  4.26 Source g_channel[0].write_fifo.memory.0.0.DOB11
Info:      setup  0.00  6.20 Source head_q[0]_TRELLIS_FF_Q_33.M
Info: 4.26 ns logic, 1.94 ns routing
```

`ks_cdc_fifo` now has an `OUTPUT_REGISTER` parameter, off by default, and the
field store sets it on the four write FIFOs. The read port becomes a two-stage
pipeline (read latch, then output register) that stalls as a whole, so the
head word is still shown ahead and one word can leave every cycle. A fabric
register behind the inferred RAM did not help (158-165 MHz), because the
placer put it up to 20 tiles from the EBR and the path kept its 4.26 ns. Yosys
does not absorb a register into the EBR, so the FIFO instantiates `PDPW16KD`
with `REGMODE` set to `OUTREG` under `SYNTHESIS` and keeps the inferred array
for simulation. The clock to output of the registered EBR is 0.72 ns.

The paths that then limited clk_mem were the FIFO's own read enable (pointer
compare into `CER`), the controller's ACTIVE decision (a 4:1 choice of the
bank counters, then the compares) and the controller's zero test of its
initialization counter. Each is now decided a cycle ahead: the FIFO registers
whether a word is stored for both outcomes of the current fetch, the
controller registers exact bank, tRRD and tRFC flags from the next values of
its counters, and a zero flag follows the initialization counter. On clk_dec
the write side compared the write FIFO's free count against 160 and fed the
result straight into the push. The field store now registers that compare
with one word to spare (free count at least 161 in the cycle before the first
word of a half line), which is exact enough because at most one word can be
pushed in between.

| Step (seed 1) | clk_mem | clk_dec |
|---|---|---|
| Before | 161.2 MHz | 109.0 MHz |
| Fabric register behind the RAM, room compare registered | 158.3 MHz | 152.7 MHz |
| PDPW16KD with its output register | 166.1 MHz | 140.9 MHz |
| Stored-word flag a cycle ahead | 170.7 MHz | 139.3 MHz |
| ACTIVE flags registered in the controller | 163.0 MHz | 142.7 MHz |
| Initialization zero flag | 183.4 MHz | 148.3 MHz |

The controller step lowered seed 1 but raised seed 2 from 171.6 to 184.6 MHz,
and placement alone moves a figure by about 10 %.

## Result

| Seed | clk_mem before | clk_mem after | clk_dec before | clk_dec after |
|---|---|---|---|---|
| 1 | 161.19 MHz | 183.45 MHz | 109.04 MHz | 148.30 MHz |
| 2 | 166.69 MHz | 168.80 MHz | 120.34 MHz | 152.00 MHz |
| 3 | 167.81 MHz | 183.96 MHz | 115.05 MHz | 152.84 MHz |
| 4 | not run | 176.37 MHz | not run | 153.87 MHz |

clk_mem meets 180 MHz on seeds 1 and 3 and clk_dec meets 108 MHz on every
seed. On seed 1 the worst clk_mem path is now the write side of a read FIFO
(full test into the EBR write enable), and the worst clk_dec path is the
pointer compare of a descriptor FIFO into the write FIFO's `CEW`:

```
Info: Max frequency for clock 'clk_dec': 148.30 MHz (PASS at 108.00 MHz)
Info: Max frequency for clock 'clk_mem': 183.45 MHz (PASS at 180.02 MHz)
Info:   clk-to-q  0.40  0.40 Source g_channel[3].read_fifo.wr_ptr_TRELLIS_FF_Q_5.Q
Info:      setup  0.20  5.45 Source g_channel[3].read_fifo.memory.0.1.ADA3
```

Seed 2 misses 180 MHz on the controller's ACTIVE decision into the `since_act`
counters (5.92 ns, of which 3.98 ns routing), and seed 4 on the read FIFO's
full test into its EBR (5.67 ns). Both clear 135 MHz by 25 % or more.

## Utilization

| Resource | Before | After |
|---|---|---|
| LUT4 (TRELLIS_COMB) | 3,638 | 3,823 |
| Flip-flops | 2,928 | 2,986 |
| DP16KD | 16 | 16 |
| LUT RAM (TRELLIS_RAMW) | 32 | 32 |
| Multipliers | 0 | 0 |

The budget for this unit is 5,500 LUTs and 24 EBR.

## Checks after the change

`make fs_unit fs_unit_negative fs_lint fs_xcheck fs_netlist control_fifo`
pass. The unit testbench reads the same 138,668 words with the widest refresh
gap still at 2006 cycles, on the RTL and on the yosys netlist with the
`PDPW16KD` instances. The FIFO smoke test runs both read modes at depths 4 and 32, and
the primitive branch against a `PDPW16KD` model in two variants (output
register gated by `OCER` alone, or by `OCER` and `CER`). Planted faults in
the stored-word flag and in the instance's `OCER` are caught on every seed.

`make unit_field_store` passes 53 of its 54 checks. The one that fails,
`unit_field_store-mem-reset-excused`, counts CKE low with a bank open and a
burst past its half line inside the mem reset window and excuses only tRAS
max and the refresh interval. It fails with the same counts on the RTL from
before this change, so it does not come from this change.

## Release 1.5 (857c2ce)

`make ooc UNIT=ks_field_store` (the whole-design synthesis script, static
placer) on four seeds, with the field store of 857c2ce and, for
comparison, that of 4e48e91, before the SDRAM controller's refresh request
became plain logic:

```
seed        23      1     11     37    (clk_mem MHz against 180)
857c2ce  179.9  190.7  191.6  195.2
4e48e91  191.9  182.4  192.1  192.8
```

clk_dec passes on every seed (155.8 to 174.4 MHz against 108). At 857c2ce
seed 23 misses by 0.1 MHz on the SDRAM test's address stepping: the column
count's carry chain, its wrap, and the enable of `array_row`, 1.76 ns of
logic and 3.80 ns of route in 5.56 ns. The two trees differ by a seed's
placement rather than by the logic on that path, which the refresh change
does not touch. `make fs_ooc` (the default synthesis and placer) at 857c2ce
gives 179.7, 200.8, 176.9 and 193.1 MHz on its seeds 1 to 4. In the whole
design mem keeps at least 17.5 % on every seed (`runs/top_pnr.md`,
*Margin on every seed*).

## Not checked

The SDRAM pins and the I/O registers were left out, so this run says nothing
about the memory interface budget. The delays of the dec/mem crossing paths
were not bounded in this run. The `PDPW16KD` model encodes our reading of the
primitive (address on `ADR13` to `ADR5`, nine bits a byte enable), and no
simulation with the vendor's own model was run.
