Decode quality
==============

The quality of the decode chain is fixed here as PSNR thresholds, set before
any decode RTL existed, that the bit-exact model must meet. The RTL matches
the model value for value, so it inherits the same figures.

Measurement
-----------

``ks_quality`` encodes a scene with the camera encoder, decodes it with the
model and compares each decoded field line with the same row of the source
frame. The comparison uses field lines, so de-interlacing does not enter. A
line counts when its tick has ``line_locked`` set and it is an active line of
frame 1 or 2. Frame 0 is left out because it holds the acquisition. PSNR is
the ``ks_psnr.h`` figure with a peak of 255, taken over all Y bytes and over all
Cb and Cr bytes of the measured lines.

The runs use full-size frames (360 active lines a field) under nominal
conditions.

================== =======================================================
Setting            Value
================== =======================================================
Camera offset      -100, -50, 0, +50 and +100 ppm
Noise              sigma 2 codes (nominal, half the worst case), seed 7
Gain, offset, tilt 1.0, 0 codes, none
Start              H0 of frame line 0
Frames measured    1 and 2, 1440 field lines a run
================== =======================================================

All scenes except ``moving`` are still. In ``moving`` the four shapes move
between the top and the bottom field of each frame, so each field line is
compared with the picture at its own field time.

Results
-------

These figures were measured at commit d596826 by ``make decode-quality``,
which runs ``model/decode/quality.py`` over every scene and offset. Each cell
gives the PSNR of Y and of Cb/Cr in dB.

=========== ============= ============= ============= ============= =============
Scene       -100 ppm      -50 ppm       0 ppm         +50 ppm       +100 ppm
=========== ============= ============= ============= ============= =============
bars_100    50.65 / 30.87 50.66 / 30.88 50.64 / 30.87 50.66 / 30.88 50.64 / 30.88
bars_75     51.05 / 33.26 51.06 / 33.27 51.03 / 33.26 51.06 / 33.27 51.04 / 33.27
ramp_luma   51.74 / 52.92 51.76 / 52.90 51.74 / 52.91 51.76 / 52.88 51.75 / 52.85
ramp_cb     51.46 / 50.30 51.46 / 50.65 51.46 / 50.22 51.46 / 50.64 51.45 / 50.61
ramp_cr     51.35 / 50.30 51.36 / 50.64 51.30 / 50.22 51.35 / 50.63 51.34 / 50.60
zone_plate  36.13 / 33.84 36.51 / 33.84 36.48 / 33.84 36.45 / 33.84 36.45 / 33.85
text        39.91 / 36.08 40.37 / 36.08 40.30 / 36.07 40.29 / 36.09 40.27 / 36.10
moving      51.73 / 42.45 51.73 / 42.45 51.74 / 42.45 51.75 / 42.46 51.74 / 42.45
=========== ============= ============= ============= ============= =============

The camera offset moves no figure by more than 0.46 dB, and the two largest
moves are zone plate and text at -100 ppm, within the spread between noise
seeds (0.46 dB for text at 0 ppm over seeds 1 to 13). This is the measured
answer to the comb alignment question of the decode chain chapter.

The chroma of the colour bars is limited by the coax format rather than by
the decoder. The encoder band-limits Cb and Cr to about 2.5 MHz, so a bar edge
that is one pixel wide in the source spreads over about seven pixels on the
cable, and no decoder can restore it. Zone plate and text are limited by luma
detail near the pixel Nyquist frequency, which the chroma low-pass filter must
remove from the chroma band and which the 12-tap luma interpolator passes at
0.98.

Thresholds
----------

The thresholds were set from the first full-size measurement of the model,
before the decode RTL was written. Each is the lowest figure of its scene over
the five offsets, less 0.5 dB, rounded down to 0.1 dB. They stay fixed, so a
change of the chain must meet them. The same threshold applies at every
offset.

=========== ========== ==============
Scene       Y (dB)     Cb/Cr (dB)
=========== ========== ==============
bars_100    50.1       30.3
bars_75     50.5       32.7
ramp_luma   51.2       52.3
ramp_cb     50.9       49.8
ramp_cr     50.8       49.8
zone_plate  35.8       33.3
text        39.6       35.5
moving      51.2       41.9
=========== ========== ==============

``model/decode/quality_thresholds.txt`` holds the same numbers for the tools.
Run ``make quality`` to measure again and check every scene and offset against
them. It writes one result line a run to ``build/results/decode_quality.result``
and takes about ten seconds on 15 cores. ``model/decode/quality.py --seed N``
makes the same check with another noise seed. The CI check ``decode-bars``
applies the ``bars_100`` thresholds to short fields of colour bars.

Over noise seeds 1 to 13 at commit d596826 every run meets its thresholds, 520
of 520 (run record). The closest are the chroma of ``ramp_cb`` and
``ramp_cr`` at 49.89 dB against 49.8 (seed 3, 0 ppm), and the luma of
``zone_plate`` at 36.02 dB against 35.8 and of ``text`` at 39.84 dB against
39.6 (both seed 3). Every other figure is at least 0.5 dB above its
threshold.

Other conditions
----------------

These runs are not thresholds. They show how the quality moves over the rest
of the tolerance range, at 0 ppm unless stated, one frame each, measured at
the same commit.

=================================== =========== =========== =========== ===========
Condition                           bars_100    zone_plate  text        moving
=================================== =========== =========== =========== ===========
noise 4                             46.6 / 30.7 33.1 / 33.7 36.6 / 35.9 46.7 / 41.7
noise 4, gain 0.7, offset +16,      43.9 / 30.6 30.4 / 33.6 33.8 / 35.8 43.7 / 40.8
+100 ppm
noise 4, gain 1.1, offset -16,      47.3 / 30.8 34.0 / 33.8 37.6 / 35.8 47.5 / 41.9
-100 ppm
noise 2, tilt 300 Hz                48.8 / 30.8 35.9 / 33.9 39.8 / 36.1 51.7 / 42.4
noise 2, tilt 1 kHz                 42.9 / 30.7 34.0 / 34.0 37.6 / 36.2 51.2 / 42.4
=================================== =========== =========== =========== ===========

At gain 0.7 the gain loop amplifies the cable noise with the signal, which
costs about 2.7 dB of Y. Under tilt the tilt estimate needs about 700 lines
to settle from zero, so the first frame after a camera appears shows some
droop, and these runs measure frame 1. What remains at 1 kHz comes from the
droop model, which assumes that the line mean of the decoded video is the
mean that the cable settles to. Colour bars, bright in the first half of each
line and dark in the second, show the most. Chroma does not suffer.
