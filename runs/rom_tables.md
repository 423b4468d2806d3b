# ROM tables that depended on the host

`decode-tables` compares the committed hex files with a fresh run of
`model/tables/gen_tables.py`. On a clean run on another machine with the same
numpy 2.4.6 it failed, because the generator wrote a `ks_luma_phase.hex` whose
phase 32 had its two centre taps the other way round:

```
line 391  committed 033c0  other host 033bf
line 392  committed 033bf  other host 033c0
```

## Cause

Phase 32 is the half-sample phase, so its taps are symmetric and taps 5 and 6
are equal in exact arithmetic (13248.12 LSB). The phase must sum to 26383,
which is odd, so one LSB of rounding error has to go to one of the two.
`quantize_sum` gave it to whichever tap `np.argsort` put first. On this
machine (numpy 2.4.6 with its bundled OpenBLAS) the two values are bitwise
equal, and the default sort still put tap 6 first, while a stable sort puts
tap 5 first. The order of equal keys is therefore left to the sort, and where
the keys differ in their last bit it is left to `np.linalg.lstsq`. Both numpy
and its OpenBLAS pick their kernels by CPU, which can explain a difference
between two hosts with the same numpy version. Solving the
same phases by QR or by the pseudo-inverse moves the scaled taps by up to
9.4e-11 LSB.

The other choices of the generator were checked for the same hazard. Apart
from the phase 32 tie, no rounding lies closer than 4.7e-4 LSB to a half (6.5e-4
in `ks_sine`), no tap that takes a rounding step is closer than 146 LSB to one
that does not, and the compensator's best value has half the error of the next.

## Fix

The generator now takes every discrete choice with a margin (*Decode chain*,
*Tables*). Values closer than 1e-7 LSB are equal, and the lower index takes
the rounding step first. A decision between 1e-7 and 1e-5 LSB stops the
generator with an error. Tap 5 of phase 32 now gets the step, which gives the
file that the other machine wrote. No other line changes.

| Run | Before (091b5b7) | After (7d07658) |
|---|---|---|
| `gen_tables.py` here, numpy 2.4.6 | phase 32 taps 5 and 6: 033c0, 033bf | 033bf, 033c0 |
| `gen_tables.py` with Debian's numpy 2.2.4 on this machine | 033c0, 033bf | 033bf, 033c0 |
| relative noise 1e-12 on every float result, seeds 1 to 4 | not checked | same tables with every seed |
| the same without the tie rule | | another table with seeds 2 and 3 |
| relative noise 1e-10 | | stops: `luma phase 32: entries 5 and 6 differ by 1.11e-06` |

## Runs that follow the table

The model and the RTL read the hex files when they are built, so both follow
the new table. At 7d07658:

```
decode-model-test  22 passed, 0 failed
decode-rtl-test    19 passed, 0 failed
decode-rtl-resampler-pixels pass 700521 values equal to the model
quality: 40 passed, 0 failed
```

The quality run (`decode-quality`, run with `--jobs 3`) gives the same PSNR to
0.01 dB with the old and the new table in every scene at every offset, for
example zone plate at -100 ppm Y 36.13 dB and C 33.84 dB with either. The
top-level scenarios ran with the new table in `make test` at the end of this
work (*Verification*).

## Not checked

The other machine was not available, so its numpy build was not rerun with
the fixed generator. The noise check stands in for it.
