# Decode chain, out-of-context timing

Clamp, gain and sync (`ks_cgs`), line lock (`ks_line_lock`) and the
resampler (`ks_resampler`) were each synthesized alone and placed and routed
out of context on the LFE5U-85F-8 CABGA381, with the clock at 108 MHz, a third
above the 81 MHz dec clock. `make decode-rtl-ooc` runs all three on seed 1 and
also synthesizes the whole `ks_decoder`. `make decode-rtl-ooc-decoder` places
and routes the decoder, which takes several minutes, so it is a release
target.

```
make decode-rtl-ooc
yosys -p "read_slang rtl/ks_dec_pkg.sv rtl/ks_dec_rom.sv rtl/<unit>.sv --top <unit>; synth_ecp5 -top <unit> -json <unit>.json"
nextpnr-ecp5 --85k --package CABGA381 --speed 8 --json <unit>.json --out-of-context \
  --pre-pack <unit>.clocks.py --seed 1
```

Tools: Yosys 0.69+post, nextpnr-0.11.1.

## Resampler ROM address

The first resampler missed the target by a few picoseconds:

```
ERROR: Max frequency for clock 'clk': 107.98 MHz (FAIL at 108.00 MHz)
Info:   clk-to-q  0.40  0.40 Source relative_TRELLIS_FF_Q_4.Q
Info:                          Sink g_rom[0].luma_rom.address_a_CCU2C_S1_CIN_CCU2C_COUT$CCU2_COMB1.A
```

The pixel fire (the sample counter equal to the pixel offset) selected the
address of the luma phase ROMs, and the tap offsets were then added behind
that selection. The ROMs now read the waiting pixel's first six taps from a
registered phase address on every cycle that is not the second half of a
pixel, so the fire no longer reaches a ROM address. The same change wrote
the phase times 12 as shifts, which yosys had mapped to a multiplier of its
own.

## Tilt estimate

The tilt estimate of `ks_cgs` first decided and applied its step in the
cycle in which the serial multiplier finished the predicted droop:

```
ERROR: Max frequency for clock 'clk': 97.37 MHz (FAIL at 108.00 MHz)
Info:   clk-to-q  0.40  0.40 Source product_sum_TRELLIS_FF_Q_38.Q
Info:                          Sink tilt_gain_TRELLIS_FF_Q_3.DI
Info: 5.16 ns logic, 5.11 ns routing
```

The rounding of the product, the comparison with the droop, the step and the
clip to 0 to 131071 formed one path. The estimate runs once a line, so it
now registers the predicted droop, then the decision, and applies the step
one cycle later. The record leaves about 60 samples into the next line, long
before the resampler reaches that line.

| Run | ks_cgs | ks_resampler |
|---|---|---|
| First | 97.37 MHz | 107.98 MHz, 8 MULT18X18D |
| Registered ROM address and tilt decision | 177.78 MHz | 119.72 MHz, 8 MULT18X18D |

The resampler's eighth multiplier in the later run is the tilt correction,
which replaced the one yosys had inferred for the phase address.

## Result

| Unit | Fmax at 108 MHz target | TRELLIS_COMB | TRELLIS_FF | DP16KD | MULT18X18D |
|---|---|---|---|---|---|
| ks_cgs | 177.78 MHz | 1458 | 753 | 0 | 1 |
| ks_line_lock | 144.55 MHz | 1300 | 701 | 0 | 1 |
| ks_resampler | 126.42 MHz | 1657 | 2340 | 3 | 8 |
| ks_decoder | 115.51 MHz | 7800 | 7752 | 10 | 19 |

Critical paths:

```
ks_cgs        gain_operand -> product          3.46 ns logic, 2.16 ns routing
ks_line_lock  area_scaled -> edge_offset       3.30 ns logic, 3.62 ns routing
ks_resampler  luma_sum -> pix_y                3.70 ns logic, 4.21 ns routing
ks_decoder    resampler position -> position   1.67 ns logic, 6.99 ns routing
```

The multipliers are mapped without their internal registers, so each product
path runs through the fabric. The decoder's path is the pixel fire, the
comparison of the sample counter with the pixel offset, which enables the
position accumulator and the pixel job registers. Most of it is routing to
that fanout.

The estimates give clamp, gain and sync 1,500 LUTs and 2 multipliers, and the
resampler 1,400 LUTs, 2 block RAMs and 8 multipliers. The first two units
together take 2758 LUT slots, almost twice their share, because they now also
hold the edge loop and the tilt estimate with its whole-line sums. The
resampler needs a third block RAM because each pixel takes twelve luma
weights and a pixel can follow the one before it after two samples. Six
weights a cycle means six read ports, which is three DP16KD at 1024 x 18.

## Whole decoder

`make decode-rtl-ooc-decoder` places the chain with `ks_chroma` as committed
at the time. Two paths between the units held it below the target. Both
were fixed in the receiving unit:

| Run | Fmax | Critical path |
|---|---|---|
| Tilt correction on the resampler input | 102.22 MHz | `chroma.luma_valid` through the line start check to `resampler.tilt_sum`, 3.39 ns logic, 6.39 ns routing |
| Resampler input registered | 111.70 MHz | `cgs.video` through the run detector and the new line length to `line_lock.line_last`, 3.78 ns logic, 5.17 ns routing |
| Line end one cycle behind the length | 115.51 MHz | resampler pixel fire, as above |

The line end again follows the length one cycle late. Only a search run
found on the second last sample of a line could meet the stale end, which
would end the line one sample after the run instead of lengthening it, so
the end is masked in the cycle after a run is found. In a development run
outside CI, four streams whose first search run completes at positions 0,
3597, 3598 and 3599 of the first line (camera start 29.2 to 30.4 P) stayed
bit-exact with the model.

## Pixel fire enable (release 1.1 miss)

In the release 1.1 run `decode-rtl-ooc-ks_decoder` reached 106.4 MHz
against 108 MHz (115.5 MHz at 145c33d). Synthesized and placed again at
091b5b7, whose decode RTL is that of the release, seed 1 gives the same path:

```
Info:   clk-to-q  0.40  0.40 Source resampler.corrected_valid[3]_TRELLIS_FF_Q.Q
Info:    routing  1.95  2.35 Net resampler.corrected_valid[3] (62,19) -> (40,7)
Info:    routing  2.38  5.40 Net resampler.line_active_LUT4_B_Z_LUT4_D_Z[3] (40,7) -> (80,15)
Info:                          Sink resampler.fire_LUT4_Z.D
Info:    routing  1.88  7.47 Net resampler.fire (80,15) -> (42,7)
Info:    routing  0.81  9.40 Net resampler.tick_stage_TRELLIS_FF_Q_1_DI_LUT4_D_Z (36,5) -> (40,7)
Info:                          Sink resampler.position_TRELLIS_FF_Q_33.CE
Info: 1.29 ns logic, 8.10 ns routing
ERROR: Max frequency for clock 'clk_dec': 106.41 MHz (FAIL at 108.00 MHz)
```

The comparison of the sample counter with the pixel offset is placed beside
the position accumulator at (40,7), but the LUT that forms `fire` sits at
(80,15), and the path returns to the accumulator's enable. In the netlist
`fire` has 241 loads: the clock enables of the pixel job registers (168 luma,
56 U and V, 8 ROM address, 6 phase, 1 even flag) and two LUTs, the fire
stage and the enable of the pixel counter and position accumulator (47
flip-flops). The job registers feed the multipliers and ROMs, so the placer
puts the `fire` LUT among them. The resampler's pixel valid adds 1.95 ns
because it enables the 322 window registers. A netlist of the 145c33d decode
RTL has the same 241 loads on `fire`, so the flywheel tick added no load. It
added the flywheel counter and merged its input valid with the resampler's,
which moved the placement. On seeds 2 and 3 the path ends at the same enable
(8.78 and 9.23 ns), with the `fire` LUT 42 columns from the accumulator on
seed 2.

The job registers now load on every cycle, without an enable. The first six
luma taps are read straight from the window, which holds them in the cycle
after the fire, and the job keeps only taps 6 to 11 for the second pass. The
ROM address, phase and U and V samples are the values of the fire cycle one
cycle later, and the V difference is formed a cycle ahead for the second
chroma step. Every register that the pixel arithmetic reads in the two
cycles after a fire holds the same value as before, so the outputs are
unchanged cycle for cycle and the model needs no change. `fire` now drives
only the fire stage and the enable of the pixel counter and position
accumulator, and the enable arrives at 6.4 to 6.6 ns.

```
Info:   clk-to-q  0.40  0.40 Source line_lock.line_length_TRELLIS_FF_Q_4.Q
Info:    routing  1.16  1.55 Net line_length[4] (52,23) -> (59,24)
Info:                          Sink line_lock.front_first_TRELLIS_FF_Q_5_DI_CCU2C_S1$CCU2_COMB0.A
Info:      logic  0.18  7.29 Source cgs.front_raw_sum_TRELLIS_FF_Q_CE_LUT4_Z.F
Info:    routing  0.50  7.79 Net cgs.front_raw_sum_TRELLIS_FF_Q_CE (62,16) -> (61,16)
Info:                          Sink cgs.front_raw_sum_TRELLIS_FF_Q_7.CE
Info: 2.63 ns logic, 5.16 ns routing
Info: Max frequency for clock 'clk_dec': 128.39 MHz (PASS at 108.00 MHz)
```

| Run | Seed 1 | Seed 2 | Seed 3 | Latest position enable | TRELLIS_COMB | TRELLIS_FF |
|---|---|---|---|---|---|---|
| 091b5b7, job registers on `fire` | 106.41 MHz | 113.92 MHz | 108.40 MHz | 9.40, 8.78, 9.23 ns | 7850 | 7711 |
| 11b0206, job registers every cycle | 128.39 MHz | 127.49 MHz | 124.07 MHz | 6.46, 6.39, 6.63 ns | 7852 | 7654 |

After the change the critical path of seed 1 runs from the line length of
`ks_line_lock` to the front sum enable of `ks_cgs` (above). Seed 2 ends at
the enable of the resampler's record queue (1.49 ns logic, 6.36 ns routing)
and seed 3 at the remodulator phase of `ks_chroma` (2.77 ns logic, 5.30 ns
routing).

Seed 1 comes from `make decode-rtl-ooc-decoder`. Every seed was also run by
hand on the same netlists with nextpnr's detailed timing report, which gives
the latest arrival at the position enable (seed 1 by hand gave the same
Fmax). `make decode-rtl-test` stayed bit-exact (resampler 700,521 pixels
and decoder 701,072 events equal to the model), and `make -j6 test` on
9f143da gave 1430 passed, 0 failed, with every top-level frame equal to the
model. It took 97 minutes on a machine loaded to about 50, so it says
nothing of the CI time.

In the same run the resampler alone gave 122.8 MHz (126.42 MHz for 091b5b7
on seed 1), on the same path as before, from `luma_sum` through the rounding
to `pix_y` (3.70 ns logic, 4.45 ns routing against 4.21). `output-ooc`, one
channel out of context, gave 127.7 MHz on dec. The whole design was not
placed and routed with the change, so its effect on the dec margin of the
full device is not known.

## Not checked

The table comes from seed 1. Seeds 2 and 3 of the three units, run by hand
on the same netlists, gave 175.41 and 176.24 MHz for `ks_cgs`, 140.83 and
144.89 MHz for `ks_line_lock` and 125.34 and 123.14 MHz for `ks_resampler`.
Before the pixel fire change the decoder ran on seed 1 only. Paths into and out of each unit's ports are
not timed out of context, so the inputs are assumed registered at their
source. In `ks_decoder` the ports between the units are timed, but the
I/O register in front of `adc_code` is not part of the run. The routed timing
of four decoders together with the rest of the design is left to the
top-level run.
