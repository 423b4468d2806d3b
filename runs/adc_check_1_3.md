# ADC input check and SOURCE_ID, synthesis and place and route

The ADC input check and the `SOURCE_ID` register were built into the whole
design at 941a793 and compared with 85bd2ee, the last commit without them.
Both were synthesized with the project's flow in build folders of their own,
and the control block was also synthesized alone.

```
make synth BUILD=<folder>
make ooc UNIT=ks_control BUILD=<folder>
yosys -p "read_slang <control block files> --top ks_control; synth_ecp5 -top ks_control; stat"
make <folder>/flow/pnr/seed_<s>/route.done BUILD=<folder>      (s = 23, 1, 11, 37)
python3 flow/pnr_summary.py --folder <folder>/flow/pnr --seeds 23 1 11 37
python3 flow/crossings.py <folder>/flow/pnr/seed_23/report.json <folder>/flow/synth/kingsnake_top.json
```

## First build: the read select grew the control block by 1,184 LUT4

At 87b4409 the register file returned the ADC check bytes from a branch of
its read chain, placed after the port status branches. The control block alone
then mapped to 4,135 LUT4 in yosys against 2,951 at 85bd2ee. A copy whose
merge had no compares took 3,181, so the compares were not the cause, and a
copy that selected the ADC bytes in a case of their own, chosen over the read
chain when the address hits the set, took 3,286. This is the LUT mapping
sensitivity of the read chain that the README known issues already name. The
select beside the chain was kept (941a793).

| Build | `ks_control` alone, yosys LUT4 | after pack (`make ooc`) | FF |
|---|---|---|---|
| 85bd2ee, before the check | 2,951 | 3,529 | 2,681 |
| 87b4409, ADC bytes in the read chain | 4,135 | not run | 3,345 |
| 941a793, ADC bytes beside the chain | 3,286 | 4,364 | 3,345 |

One `ks_adc_check` alone maps to 34 LUT4, 10 CCU2C and 51 flip-flops. After
pack, `make ooc` gives the control block 835 LUT4 more than before, about
twice what the yosys count grows by. In the whole design the growth is
smaller:

```
85bd2ee: synth-resources pass LUT4 55682/83640, FF 47691/83640, EBR 116/208, MULT18X18D 92/156
941a793: synth-resources pass LUT4 56040/83640, FF 48497/83640, EBR 116/208, MULT18X18D 92/156
941a793: synth-source-id pass control.registers.source_id_word holds 0xd3c81d7b, the flow's value
```

The whole design grows by 358 LUT4 (+0.6 %) and 806 flip-flops: four sets of
40 bits and a code register in dec, the 160-bit held word and its load in
ref, and the register side's sets and shadows.

## Place and route

| Clock | Target MHz | seed 23 | seed 1 | seed 11 | seed 37 |
|---|---|---|---|---|---|
| clk_dec | 81.00 | 81.84 | 85.56 | 79.88 | 79.17 |
| clk_mem | 135.01 | 148.54 | 152.79 | 134.68 | 149.12 |
| clk_byte | 74.25 | 96.41 | 93.59 | 94.53 | 96.92 |
| clk_ref_27 | 27.00 | 63.19 | 59.55 | 59.16 | 63.17 |

```
pnr-seed-11 fail seed 11, failing clk_mem clk_dec, 0 hold violations, no paths on clk_adc clk_sdram
pnr-seed-37 fail seed 37, failing clk_dec, 0 hold violations, no paths on clk_adc clk_sdram
pnr-other-seeds pass 1 of 3 other seeds meet every clock
```

The failing dec paths end in the field store's read FIFO of channel 3 and in
the frame timer of channel 0. On seed 37 the worst runs from the dec reset
copy of the field store through the read FIFO's bridge and the
de-interlacer's fetch into the FIFO's EBR enable (12.38 ns, 6.9 ns of it
routing). No near-critical dec endpoint lies in `ks_adc_check`, in
`adc_stat` or in the register file.

Seeds 11 and 37 were routed again from the netlist of 85bd2ee with the same
tools, and both met every clock there:

| Clock | 85bd2ee seed 11 | 941a793 seed 11 | 85bd2ee seed 37 | 941a793 seed 37 |
|---|---|---|---|---|
| clk_dec | 86.90 | 79.88 | 90.74 | 79.17 |
| clk_mem | 145.35 | 134.68 | 138.50 | 149.12 |
| clk_byte | 89.18 | 94.53 | 80.91 | 96.92 |

The new logic is not on the failing paths, but its 806 flip-flops and the
160-bit bus from the four channels into `adc_stat` change the placement of
the whole design, and on these two seeds the read FIFO of channel 3 and the
frame timer of channel 0 lose 7 to 11 MHz. No fix was tried. Seeds 23 and 1
meet every clock, which is what the requirements ask of a release (the
committed seed and one of three others), but release 1.3 aims at 5 % on
every seed and this design gives 1.0 % on seed 23.

The crossing check of seed 23 passed with the new held word:

```
clk_dec    clk_ref_27   2.12   74.07  held word     control.adc_stat.hold (160 endpoints)
pnr-crossings pass 16 clock pairs within their bound, 782 synchronizer and 361 held-word endpoints
  in 7 listed held words, 20 endpoints between clocks of one VCO
```

## Split mask

The interface then gained `ADC_SEEN_SPLIT`, the mask of neighbouring bit
pairs seen unequal, and moved the channel sets to 0x0400 + 0x10 c. At 1e4c74e
each set has 49 bits and the held word 196. The whole design was synthesized
again, but not placed and routed in time for this record, so the timing above
is that of the 40-bit sets.

```
1e4c74e: synth-resources pass LUT4 56479/83640, FF 48699/83640, EBR 116/208, MULT18X18D 92/156
1e4c74e: synth-source-id pass control.registers.source_id_word holds 0xe1afd38b, the flow's value
```

| Build | LUT4 after pack | FF | Growth against 85bd2ee |
|---|---|---|---|
| 85bd2ee | 55,682 | 47,691 | |
| 941a793, 40-bit sets | 56,040 | 48,497 | +358 LUT4, +806 FF |
| 1e4c74e, 49-bit sets | 56,479 | 48,699 | +797 LUT4, +1,008 FF |

The nine split bits a channel account for about 36 flip-flops in dec, 72 in
ref and 36 in the held word, and one check alone grows from 34 to 48 LUT4.
The other 380 or so LUT4 of the difference between the two builds are the
mapping variation of the read chain described above, which was not chased.

## Not run

`make pnr` as a whole was not run, so neither the bitstream nor the placement
picture of 941a793 was made. The crossing check's planted faults were run on
seed 23 by hand and each was refused, among them the `adc_stat` word
stretched past two ref periods:

```
pnr-crossings-negative pass held word control.adc_stat.hold past two destination periods refused
```

No top-level test reads the ADC check or `SOURCE_ID` yet.
