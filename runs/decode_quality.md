# Decode chain, quality runs that set the design

The decode model was tuned against the encoder's scenes with `ks_quality`
before the thresholds were measured. The tuning runs used short fields of
60 active lines at 0 ppm, noise sigma 2 codes unless stated, frame 1 only.

```
make decode-model
build/decode_model/ks_quality --scene tests/cases/scenes/text.scene --lines 60 --noise 2
```

## Chroma lost after every vertical interval under tilt

With a 1 kHz tilt, chroma fell to 16 dB on colour bars. The per-line errors
showed the carrier out of lock for 35 lines after each vertical interval:

```
frame 1 field 0 line 18  y 59.4 c 4784.2  status 101
frame 1 field 0 line 30  y 104.2 c 5587.2  status 101
frame 1 field 0 line 51  y 116.5 c 82.3  status 111
```

The edge detector took its middle level from the tip level of earlier lines,
and the tilt bounce after the broad pulses moved blanking by tens of codes, so
the measured H0 was off by several samples and the burst window slid off the
burst. The middle now comes from the line's own front porch and tip, and the
gain loop measures tip and porch on the same line. Chroma under tilt came back
to 30.5 dB. The droop inside a line is still not corrected (see below).

## Comb and filters

The first comb was a plain three-line comb whenever the outer lines agreed.
On zone plate and text it made things worse than no comb at all, because a
vertical luma change between the centre line and its neighbours passes the
outer-line test and is then turned into false colour. The comb now works only
on the high band of the baseband chroma and only where the centre line is the
inverse of the outer lines. Then the chroma low-pass was narrowed, because
luma near the pixel Nyquist frequency lands at 3.5 MHz after demodulation, and
the luma interpolator was widened to pass that detail.

| Step (Y/C in dB)                     | Noise | text        | zone_plate  | bars_100    |
|--------------------------------------|-------|-------------|-------------|-------------|
| no comb                              | 0     | 26.88/25.00 | 29.67/28.07 | 60.80/31.36 |
| three-line comb                      | 0     | 27.03/25.15 | 30.05/28.48 |             |
| band-split comb                      | 0     | 27.57/25.76 | 32.12/30.83 | 60.86/31.36 |
| band-split comb                      | 2     | 27.40/25.76 | 31.37/30.78 | 52.04/31.30 |
| low-pass 2.0 MHz pass, 3.4 MHz stop  | 2     | 34.88/35.83 | 33.74/34.96 | 51.20/30.86 |
| luma interpolator flat to 19 MHz     | 2     | 39.47/35.83 | 36.47/34.96 | 50.66/30.86 |

The narrower low-pass costs 0.44 dB of chroma on the colour bars, whose chroma
edges the coax format already spreads over seven pixels, and gains 7 dB of Y
and 10 dB of chroma on text.

## Line lock acquisition

The CI check `decode-line-lock` first failed at gain 0.7, offset +16 and
+100 ppm, with lock after 11 ticks against a limit of 10. The search leaves
the phase 2.5 samples off at that gain, and the slow loop then chased the
100 ppm period for ten lines:

```
E -3762 950 -13804 -41419067 3599
E -3598 934 -13594 -41172982 3600
E -5397 127 -19103 -36831657 3599
```

The first tracked line now applies the whole error, and the next 15 lines use
twice the proportional and four times the integral gain. Lock came after 3 to
5 ticks at all four corners.

## Tilt inside the line

The first thresholds left tilt to the clamp, which acts once a line. With a
1 kHz corner that cost 24 dB of Y on colour bars. Three causes showed up in
turn, each fixed in the model and the decode chain chapter:

- the gain loop measured the amplitude from tip to back porch, 460 samples
  apart, and the droop between them changed the gain by up to 5 % from line
  to line; it now measures tip to breezeway,
- the edge detector took its tip level 70 samples after the edge, so the
  droop along the tip moved H0 by up to 0.2 sample with the line's content,
  which showed as jitter on zone plate; the tip window now mirrors the front
  porch window about the edge,
- the droop along the active line stayed in the luma; `ks_cgs` now estimates
  the droop per sample from porch to front porch, and the resampler adds it
  back.

| Y/C in dB, tilt 1 kHz, noise 2, frame 1 | bars_100    | zone_plate  | text        | moving      |
|-----------------------------------------|-------------|-------------|-------------|-------------|
| clamp only                              | 27.02/30.07 | 25.51/34.22 | 31.53/36.27 | 43.78/42.37 |
| gain from the breezeway                 | 29.67/30.73 | 27.64/33.96 | 33.00/36.15 | 44.71/42.42 |
| and edge tip beside the edge            | 29.67/30.73 | 32.41/33.96 | 37.29/36.15 | 44.74/42.42 |
| and droop correction                    | 42.90/30.73 | 34.01/33.96 | 37.60/36.15 | 51.24/42.42 |

Without tilt the same changes move no scene by more than 0.25 dB. The estimate
reaches a 1 kHz corner (tilt gain 83287) in about 700 lines and settles 3 %
high at about 86000; without tilt it wanders below 1500.

## Thresholds

The first full-size run, before any decode RTL (5c6bf59), set each threshold
at the lowest figure of its scene over the five offsets less 0.5 dB. After
the tilt work, with the decode RTL already in, the thresholds were measured
again at 683cf2b and the margin raised to 0.8 dB after five noise seeds spread
zone plate and text by 0.46 dB (74c9679). That lowered every row by 0.3 to
0.5 dB, which eased a target fixed before the RTL. d596826 puts the first
values back, and a measurement no longer writes the thresholds file.

Run of d596826 from a fresh clone with an empty build folder:

```
make -j15 decode-quality decode-model-test
for s in $(seq 1 13); do
  python3 model/decode/quality.py --tool build/decode_model/ks_quality --seed $s \
    --report report_$s.txt --result seed_$s.result
done
```

| Check | Result |
|---|---|
| `make decode-quality` (seed 7) | 40 of 40, the same figures as at 683cf2b to the last digit |
| `decode-bars` in CI | pass, Y 50.66 C 30.88 dB against 50.1 and 30.3 |
| seeds 1 to 13, every scene and offset | 520 of 520 |
| thresholds 0.4 dB higher (a chain 0.4 dB worse) | 38 of 40, `zone_plate` and `text` at -100 ppm fail |
| thresholds file without `zone_plate` | 35 of 40, each `zone_plate` line fails with no threshold |
| thresholds file with a line of two fields | stops with exit 1 and writes no result file |

Lowest margins over the 13 seeds:

```
ramp_cb    C 49.89 >= 49.8  seed 3 +0 ppm
ramp_cr    C 49.89 >= 49.8  seed 3 +0 ppm
zone_plate Y 36.02 >= 35.8  seed 3 +50 ppm
text       Y 39.84 >= 39.6  seed 3 +0 ppm
ramp_cr    Y 51.30 >= 50.8  seed 7 +0 ppm
```

The spread between seeds at one offset is at most 0.46 dB (text at 0 ppm,
39.84 to 40.30). The runs under other conditions in the decode quality
chapter were repeated at d596826 with `ks_quality --frames 1` and give the
chapter's figures to 0.1 dB.

Tilt is not covered by the thresholds; the CI check `decode-tilt` holds
colour bars on short fields above 37 dB of Y at 1 kHz. The seed sweep is not
part of `make release`, which checks seed 7.
