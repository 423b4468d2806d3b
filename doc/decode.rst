Decode chain
============

Each channel decodes its camera with one chain of four units in the dec domain,
one ADC sample per 81 MHz cycle. ``ks_cgs`` removes the DC offset and the gain
error against the back porch and the sync tip, and estimates the droop that
cable tilt leaves along each line. ``ks_line_lock`` follows the
falling sync edges with a sub-sample line start and period. ``ks_chroma``
demodulates the subcarrier with a burst-locked NCO, filters and combs the
chroma at 10.125 MHz, and forms luma as the video minus the remodulated chroma.
``ks_resampler`` adds the droop back to luma, interpolates luma and chroma onto
the camera's 1280-pixel grid and sends the line events and pixels of *Decode
chain output*.

The bit-exact C++ model in ``model/decode`` is the reference for every value in
this chapter. You compare the RTL with it as a sequence of values and events,
never cycle by cycle, so each unit may add any pipeline latency within the
bounds in *Latency*. A value or rule that this chapter does not give is free
only where it cannot change an output.

Arithmetic
----------

All signals are two's complement integers. The chapter uses these operations.

================= =============================================================
Notation          Meaning
================= =============================================================
``x >> k``        arithmetic shift right, which is floor(x / 2^k)
``rnd(x, k)``     (x + 2^(k-1)) >> k, rounding half up
``sat(x, w)``     x clamped to the w-bit signed range -2^(w-1) to 2^(w-1) - 1
``clip(x, a, b)`` x clamped to a to b
================= =============================================================

Video in this chapter is in half codes (1 = 0.5 ADC code at nominal gain),
with blanking at 0 and the sync tip at -352. Chroma at baseband is in sixteenths
of a Cb or Cr unit, so U = 16 (Cb - 128) and V = 16 (Cr - 128).

Sample numbering
----------------

The sample index t counts ADC samples from 0, the first sample after
``rst_dec``. Every stage below is defined on sample indices, and a stage that
runs at a lower rate is defined on its own index with a stated relation to t.
The top-level ``timestamp`` counts the same dec cycles from the same reset
edge, so it is t in the cycle in which sample t reaches ``adc_code`` (*Clocks
and resets*, *Timestamp counter*).

``ks_line_lock`` divides the samples into lines. Line k starts at sample c(k)
and is L(k) samples long, so the line position of sample t is n = t - c(k).
c(0) is 0, and every line of the search state is 3600 samples long. The
estimated H0 of line k is c(k) + f(k), with f(k) a fraction in 24 bits
(Q0.24). A value that this chapter says is computed at line position n is
computed from the samples up to and including n and is used from sample n + 1
on, unless the rule says otherwise.

Clamp, gain and sync (``ks_cgs``)
---------------------------------

Video
~~~~~

``ks_cgs`` turns each ADC code x into the video sample

   video = sat(rnd((4 x - blank) x gain, 16), 12)

where ``blank`` is the blanking level in quarter codes (12 bits, unsigned) and
``gain`` is unsigned Q1.15 (16 bits). After reset, and whenever line lock
enters the search state, ``blank`` is 896 (code 224) and ``gain`` is 32768.

Line windows
~~~~~~~~~~~~

``ks_cgs`` sums the video and the ADC codes over windows of line position. L
is the length of the line from ``ks_line_lock``, final from position 160 in
the track state. All sums clear at the start of every line.

=================== ============== ============================================
Sum                 Line position  Contents
=================== ============== ============================================
``edge_tip_sum``    17 to 48       video, 32 samples of the tip next to the
                                   edge
``tip_sum``         40 to 103      video, 64 samples of the sync tip
``breeze_sum``      152 to 183     video, 32 samples of the breezeway
``porch_sum``       400 to 655     video, 256 samples of the back porch
``clamp_sum``       400 to 655     ADC codes, the same samples
``broad_a_sum``     1500 to 1563   video, inside both broad pulses
                                   (687 to 716 P)
``broad_b_sum``     2800 to 2863   video, inside the top broad pulse only
``line_raw_sum``    0 to L - 1     ADC codes, the whole line
``tail_raw_sum``    528 to L - 1   ADC codes, from the porch centre on
``front_raw_sum``   L - 48 to      ADC codes, 32 samples of the front porch
                    L - 17
``line_video_sum``  0 to L - 1     video, the whole line
=================== ============== ============================================

A sync is found on a line when ``tip_sum >> 6`` is below -176 (the slice
level, half the sync amplitude). The porch window lies between the burst and
the active video and inside the clamp window of the coax format, so on a broad
line it sees the sync level, which is how the clamp skips broad lines.

Clamp and gain update
~~~~~~~~~~~~~~~~~~~~~

At line position 700 of a line that is being tracked, with a sync found and
``porch_sum >> 8`` above -176, ``ks_cgs`` sets

   blank = clamp_sum >> 6

   gain = clip(gain + (352 - amplitude) x 2^s, 16384, 65535)

with amplitude = (``breeze_sum >> 5``) - (``tip_sum >> 6``). The shift s is 6
for the first 32 such updates after reset or after the search state, and 3
from then on. The new ``blank`` and ``gain`` are used from the video sample at
line position 700 itself, which lies ahead of the active video at 720. Such a
line is marked clamped for the tilt estimate. The amplitude is measured
between the tip and the breezeway right after it, with the same ``blank`` and
``gain``, so neither the tilt bounce after the vertical interval nor the droop
along the line enters it.

The loop gain is about 0.6 in the first 32 lines and 0.08 after them, so a
camera at gain 0.7 or 1.1 settles within 10 lines and the gain then moves by
less than 0.1 % rms with noise of 4 codes.

Broad lines
~~~~~~~~~~~

At line position 2880, a tracked line with a sync found gets its kind from the
two broad windows. A window is low when its sum shifted right by 6 is below
-176.

========= ========= ==========================================
Window A  Window B  ``line_kind``
========= ========= ==========================================
not low   any       0 normal
low       low       1 broad, top-field marker (sync to 1499 P)
low       not low   2 broad, bottom-field marker (sync to 1099 P)
========= ========= ==========================================

Every other line, including all lines of the search state, has kind 3.

Tilt estimate
~~~~~~~~~~~~~

A cable with AC coupling lets the level droop along each line in proportion
to the running sum of the signal less its line mean. ``ks_cgs`` estimates the
droop per sample as ``tilt_gain`` (Q0.30, 0 to 131071, 0 after reset and kept
through the search state) from the drop between the back porch and the front
porch of each clamped line. At line position 32 of every line it works on the
line before, with that line's sums:

   sum = tail_raw_sum - rnd(line_raw_sum x 55924, 16)

   droop = (clamp_sum >> 6) - (front_raw_sum >> 3)

   predicted = rnd(tilt_gain x sum, 28)

55924 is 2^16 x 3072 / 3600, the share of the line after the porch centre, so
sum is the signal less its mean summed from the porch centre on, in codes
times samples, and droop and predicted are in quarter codes. If the line was
clamped, abs(sum) is 16384 or more and droop differs from predicted,
``tilt_gain`` moves by 128 towards the droop: up if sum and droop - predicted
have the same sign, down otherwise, and it is clipped to 0 to 131071.

Then ``ks_cgs`` issues a tilt record for the line before: its start c modulo
2^16, the new ``tilt_gain``, and its mean video rnd(line_video_sum x 1165, 22),
where 1165 is 2^22 / 3600. A 1 kHz corner is a tilt gain of 83287, which the
estimate reaches within about 700 lines, and without tilt it stays below 2000.

Line lock (``ks_line_lock``)
----------------------------

Line lock is in one of two states. In the search state it runs the line
counter on a flywheel of 3600 samples and looks for a sync edge. In the track
state it predicts each H0 and corrects the prediction once a line. The state
after reset is search.

Search
~~~~~~

A sample is low when its video is below -176. A run counter counts the low
samples that follow a sample that is not low, and stops at 64. The run counter
is not armed after reset until it has seen a sample that is not low, so a run
that was under way at reset never counts. In the search state, on the sample
at which a run reaches 64, with line position n:

#. the current line's length becomes L = n - 64 + 3600, so the next line
   starts one nominal line after the first low sample of the run,
#. the next line has f = 2^23 (half a sample) and step = 36604835,
#. line lock enters the track state at the start of the next line, and that
   line is the first tracked line,
#. the search is disarmed until the next line starts.

The 50 % point of the edge lies between the sample before the run and its
first sample, so the first tracked line starts within a few samples of the
real edge, well inside the range of the edge detector. The current line grows
to between 3536 and 7135 samples, one long line per acquisition, and the
resampler still gives it 1280 pixels.

Each line of the search state has L = 3600, f = 0 and step = 36604835, and
``line_locked`` is low.

Flywheel tick
~~~~~~~~~~~~~

A long acquisition line would hold the frame timer's slot for up to two line
periods, so that a frame start interval of a returning camera could exceed
750 line periods. The acquisition line therefore keeps the tick that its
search line would have had at 3600 when all of these hold:

* the line started in the search state,
* no sync was seen in the last 8 line starts (``status_signal`` low),
* the run completes at n > 244, so that L exceeds 3600 by more than 180.

``ks_line_lock`` then pulses ``fly_valid`` with ``fly_start`` = c + 3600
(modulo 2^16) on the sample of the run. ``ks_decoder`` counts the resampler's
input samples the same way as the resampler and gives a tick with
``line_kind`` 3 and ``line_locked`` low when that count reaches
``fly_start``, delayed 13 cycles like the resampler's own ticks. No pixel
follows a flywheel tick. The acquisition line's last pixel needs samples up
to about c + 3520, and the first tracked line's tick comes at c + L, more
than 180 samples after the flywheel tick.

The 180 samples keep two ticks at least 2.2 us apart. An acquisition line
that gets no flywheel tick makes its frame start interval at the frame timer
at most 180 samples (2.2 us) longer than 750 line periods, and the port can
add the wait behind one line packet of another channel. With a flywheel tick
the interval is shorter than 750 line periods. At the flywheel tick the frame timer has seen eight ticks with kind 3
in a row, so its signal is absent and no field line is written, which is why
no pixels are needed. An acquisition that starts in a tracked line, after
eight missed syncs of a camera that moved, gets no flywheel tick, and the
ticks follow the camera as they do while it is tracked.

Edge measurement
~~~~~~~~~~~~~~~~

At line position 16 of a tracked line, ``ks_line_lock`` forms

   edge_sum = sum of video at line positions -16 to 16 (33 samples)

   front_sum = sum of video at line positions -48 to -17 (32 samples)

where negative positions are the last samples of the line before. The front
porch is flat from 3529 to 3592 samples after the previous H0 at any camera
offset, so both windows hold only blanking and the falling edge.

At line position 160, with ``edge_tip_sum`` from ``ks_cgs``, the edge sits
where the area under the video equals the area of an ideal step between the
local blanking and the local tip:

   middle = rnd(33 x (front_sum + edge_tip_sum), 6)

   error = clip((edge_sum - middle) x 47663 - f, -2^28, 2^28)

The constant 47663 is 2^24 / 352, so error is the distance in Q.24 samples
from the predicted H0 to the measured one, with a range of 16 samples. The
middle is taken from the line's own front porch and tip, in windows placed
symmetrically 32.5 samples either side of the edge, so the measurement moves
neither with the DC offset of the tilt bounce nor with the droop across the
edge. This matters because a middle that is 1 half code off moves the edge by
0.09 sample.

Loop update
~~~~~~~~~~~

The loop closes once a line, at line position 160. The sums it needs are
complete at 104, so the RTL has 56 cycles for the arithmetic. The line length,
the fraction of the next line and its step are

============================= =================================================
Case                          Rule
============================= =================================================
Sync, first tracked line      step' = step, total = f + 1650 step + error
Sync, next 15 tracked lines   step' = clip(step + (error >> 14), 36568230,
                              36641440), total = f + 1650 step' + (error >> 1)
Sync, later lines             step' = clip(step + (error >> 16), 36568230,
                              36641440), total = f + 1650 step' + (error >> 2)
No sync                       step' = step, total = f + 1650 step
Every line                    L = total >> 24, next f = total mod 2^24
============================= =================================================

The step is the line's pixel period in Q2.24 samples (nominal 24/11, range
0.1 %). The tracked lines are counted at every update, with a sync or
without. On the first tracked line after a search the whole error is applied
at once, because the search leaves the phase off by up to a few samples. The
next 15 lines use the faster gains, which let the loop learn a 100 ppm camera
within a few lines. Both gain pairs are damped at about 0.8, and the later
pair keeps the jitter of the pixel grid near 0.05 sample rms with noise of
4 codes. The loop holds the line period of a camera at 100 ppm with no
steady-state error.

The track state keeps these counters at line position 160.

================= ============================================================
Counter           Rule
================= ============================================================
good lines        +1 on a line with a sync and abs(error) below 2^24 (1 sample),
                  else 0, saturating at 4; ``line_locked`` rises when it
                  reaches 4
bad lines         +1 on a line with a sync and abs(error) of 2^27 (8 samples)
                  or more, else 0
missing lines     +1 on a line without a sync, 0 on a line with one
================= ============================================================

When bad lines reaches 4 or missing lines reaches 8, line lock enters the
search state at line position 160. The current line then ends at 3600
samples, the next line is a search line, ``line_locked`` falls and
``line_track`` is low from position 161. A search run can complete from
position 161 on. ``search_enter`` pulses with the video sample at position
160. From the video sample at position 200 of the same line, ``ks_cgs`` uses
the reset ``blank`` and ``gain`` and restarts its 32-update count, and
``ks_chroma`` uses the NCO increment 1166202926 and clears its good-line count
and carrier status. The 40 samples in between leave room for the pipelines
ahead of the multipliers.

Cameras beyond the step range
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The step is clipped to 0.1 % either side of nominal. A camera further off
leaves a part of its line that the clipped step does not cover, about
d = 3600 x (offset - 0.1 %) samples a line, and the later lines make it up
through the proportional term. The error then settles at 4 d, because
``error >> 2`` must supply d on every line.

================== ============== ================================================
Camera offset      Settled error  Line lock
================== ============== ================================================
up to 0.1 %        none           tracks, ``line_locked`` rises after 4 lines
0.1 % to 0.11 %    up to 1.4      tracks; the lock that rises while the error
                   samples        settles after the acquisition is kept
0.115 % to 0.155 % 2.2 to 7.9     tracks with a sync found on every line, but
                   samples        ``line_locked`` never rises
above 0.156 %      8 samples      every tracked line is bad, and line lock
                   or more        enters the search state on its fourth tracked
                                  line
================== ============== ================================================

A camera in the third row is held without a search, since no error reaches 8
samples, and is never reported locked, since none falls below one sample. At
0.15 % the error settles at 7.2 samples. In the last row the search line ends
at the camera's next edge, so at 0.3 % the cycle is five camera lines: four
tracked lines and the acquisition line. The fourth tracked line and the
acquisition line have kind 3.

In both of the last two rows one tick comes for every camera line, at the
camera's own line rate. The flywheel does not carry the channel, because no
flywheel tick is kept while a sync was seen in the last 8 line starts, and
``line_locked`` stays low on every tick. *Output path* gives what the frame
timer and the line SRAM make of such a camera.

Status
~~~~~~

``status_line_lock`` is ``line_locked``. ``status_signal`` is high while fewer
than 8 line starts have passed since the last sync, where a sync is a line
with a sync found at line position 160 or a run that reached 64 in the search
state. Both are low after reset.

Line record
~~~~~~~~~~~

At line position 2880 ``ks_line_lock`` hands the resampler one record for the
line: the start sample c(k) modulo 2^16, f(k), the line's step, its kind and
``line_locked``. Every line gets exactly one record.

Chroma (``ks_chroma``)
----------------------

NCO and carrier loop
~~~~~~~~~~~~~~~~~~~~

The NCO holds a 32-bit phase, 0 after reset. For every sample t it first adds
the increment and any correction of that sample, then the demodulator uses
the new phase. The increment after reset is 1166202926, which is 977.5 / 3600
of a cycle.

The demodulator gives two products for each video sample:

   a = rnd(video x S(p), 13) and b = rnd(video x S(p + 256), 13)

where p is the top 10 bits of the phase and S is the sine table. Both are
13-bit signed. In the burst window, line positions 204 to 315, the chain sums
them into ``burst_a`` and ``burst_b`` (20 bits). A locked burst gives
``burst_a`` near -17920 and ``burst_b`` near 0, and ``burst_b`` is about
17920 sin(e) for an NCO phase e ahead of the burst.

At line position 360 of a tracked line, the loop sets the increment and the
correction of that same sample.

================================================ ==============================
Condition                                        Correction
================================================ ==============================
abs(burst_a) + abs(burst_b) below 12000           none (no burst, broad line)
burst_a below 0                                  clip(-burst_b x 2^14,
                                                 -2^29, 2^29)
burst_a 0 or more, burst_b above 0               -2^29 (an eighth of a cycle)
burst_a 0 or more, burst_b 0 or less             2^29
================================================ ==============================

   increment = 1166202926 + rnd((36604835 - step) x 2039, 6)

The increment follows the line lock's step, because the subcarrier is exactly
977.5 cycles a line. The loop therefore only corrects phase, with a gain of
about 0.4 a line. The linear form of 977.5 / (1650 step) is within 1e-8 of the
exact value over the step range.

A line with a burst (the first row not applying) is good when ``burst_a`` is
below 0 and abs(``burst_b``) is below 2240 (7 degrees). A good-line count
rises on good lines, clears on lines with a burst that are not good, and
saturates at 4. A good line refreshes the carrier status if it brings the
count to 4 or finds it there, or if the status is already high.
``status_carrier`` is high while fewer than 16 line starts have passed since
the last refresh.
It is low after reset, and from position 200 of a line in which line lock
enters the search state.

Demodulation and decimation
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The products a and b pass an order-3 CIC decimator by 4. Its output j is
taken at sample t = 4j + 3:

   d(j) = (sum over l = 0 to 9 of g(l) a(4j + 3 - l)) >> 2

with g = 1, 3, 6, 10, 12, 12, 10, 6, 3, 1. You can build it as three
integrators and three combs of 19 bits, which wrap without harm. d is 17 bits
signed.

A 31-tap low-pass filter h (table ``ks_chroma_fir``) takes every second CIC
output and gives baseband sample i at 10.125 MHz:

   U0(i) = sat(rnd(sum over k = 0 to 30 of h(k) d(2i + 1 - k), 17), 13)

The same holds for V0 from b. h is symmetric, so 16 multiplications a sample
are enough. It sums to 43691 (2^17 / 3), which removes the CIC gain and the
chroma scale of 1.5 codes per unit. The chain is flat to 2.0 MHz within
0.4 dB, 4.6 dB down at 2.5 MHz, and at least 41 dB down from 3.4 MHz, where
luma at the pixel Nyquist frequency lands after demodulation.

Baseband sample i represents the video at sample 8i - 57.5. A line is exactly
450 baseband samples.

Comb
~~~~

The comb works on three lines of baseband samples: P(i) = U0(i - 900),
C(i) = U0(i - 450) and N(i) = U0(i), and the same for V. Samples with a
negative index are 0, so the comb memories need no clearing. It splits each
line into a low band, which is never combed, and the high band
H(x, i) = 2 x(i) - x(i - 1) - x(i + 1), which holds most of the luma
crosstalk. Comb output j is formed once U0(j + 1) exists, from i = j.

   size = abs(H(C_U)) + abs(H(C_V))

   mirror = abs(2 H(C_U) + H(P_U) + H(N_U)) + abs(2 H(C_V) + H(P_V) + H(N_V))

   outer = abs(H(P_U) - H(N_U)) + abs(H(P_V) - H(N_V))

If size is 16 or more, mirror is at most size and 2 outer is at most size, the
centre line's high band is the inverse of the outer lines' high band, which is
what luma crosstalk looks like after demodulation. The comb then cancels it:

   UC(j) = sat(C_U - rnd(2 H(C_U) - H(P_U) - H(N_U), 4), 13)

and likewise VC. Otherwise UC(j) = C_U and VC(j) = C_V. Real chroma has the
same sign on every line, so it fails the mirror test and passes unchanged, and
no vertical chroma detail is lost. UC(j) represents the video at sample
8j - 3657.5, one line earlier than the newest samples.

Remodulation and luma
~~~~~~~~~~~~~~~~~~~~~

The combed chroma is brought back to 81 MHz in three steps. The droop
compensator, with c = 4 from ``ks_halfband``,

   W(j) = UC(j) + rnd(c x (2 UC(j) - UC(j - 1) - UC(j + 1)), 7)

restores the CIC interpolator's droop. The half-band filter, with the taps
q0 = 2494, q1 = -589 and q2 = 143 of ``ks_halfband``, gives the 20.25 MHz
sequence

   X(2j) = W(j)

   X(2j + 1) = rnd(q0 (W(j) + W(j + 1)) + q1 (W(j - 1) + W(j + 2))
   + q2 (W(j - 2) + W(j + 3)), 12)

and an order-3 CIC interpolator by 4 gives the 81 MHz sequence

   UR(4m + r) = rnd(sum over l = r, r + 4, r + 8 below 10 of g(l) X(m - (l - r) / 4), 4)

for r = 0 to 3, with the same g as the decimator. Each phase of it sums to 16.
W, X and UR are 14 bits signed. UR(u) represents the video at sample u - 3662.
The same steps give VR from VC.

Luma at sample t is the video less the remodulated chroma at the same phase:

   r(t) = rnd(3 (UR(t + 3662) S(p(t)) + VR(t + 3662) S(p(t) + 256)), 18)

   Y(t) = video(t) - r(t)

where p(t) is the top 10 bits of the NCO phase that demodulated sample t. Y is
14 bits signed. The NCO phase of sample t must be available about 3700 samples
later. You do not need to store it: a second accumulator that applies the same
increment changes and corrections exactly 3662 samples after the first one
repeats the phase, provided it starts at -3662 x 1166202926 modulo 2^32.

``ks_chroma`` delivers Y(t), UR(t + 3662) and VR(t + 3662) together, in order
of t from 0.

Resampler (``ks_resampler``)
----------------------------

The resampler takes the line records and the stream of Y, U and V, and counts
its input samples t from 0. When t modulo 2^16 equals the start of the oldest
unused record, it issues ``line_tick`` with the record's kind and
``line_locked`` and then computes the line's pixels.

Pixel positions
~~~~~~~~~~~~~~~

Pixel x of the line (0 to 1279) sits at 330 + x pixel periods from H0, at

   A(x) = f + (330 + x) step

in Q.24 samples from the line start. The resampler rounds it to 1/64 of a
sample with G = (A(x) + 2^17) >> 18, and splits G into the offset m = G >> 6
and the phase φ = G mod 64. Pixel x needs input samples c + m - 5 to
c + m + 6, where c is the line start, and the first pixel needs none before
c + 700.

Tilt correction
~~~~~~~~~~~~~~~

On a line whose record has ``line_locked`` set, the resampler takes the tilt
record of the same start at line position 528 and adds the droop back to Y
from there to the end of the line. For every sample t from c + 528 on

   A = A + Y(t) - mean, with A = 0 before c + 528

   Y'(t) = sat(Y(t) + rnd(tilt_gain x sat(A >> 6, 18), 24), 14)

On any other line, or if the tilt record of the line is missing, Y' = Y. The
tilt record of a tracked line arrives at most 3653 samples after its start, in
time for position 528 of that line in the resampler's input.

Luma
~~~~

   pix_y = clip(16 + rnd(sum over k = 0 to 11 of w(φ, k) Y'(c + m - 5 + k), 17), 16, 235)

with w from ``ks_luma_phase`` (64 phases of 12 taps). Each phase sums to
26383, which is 2^17 x 219 / 1088 rounded and maps half codes above blanking
to luma steps. The gain is within 2.5 % of 1 up to 16 MHz and 0.98 at
18.5 MHz, and falls to 0.5 at 24 MHz and 0.1 at 30 MHz, so it also takes off
part of what is left of the subcarrier.

Three ROM copies give six weights a cycle, so a pixel takes its twelve taps in
the two cycles after its fire, and the ROMs read the next pixel's first taps
in between. Two pixels must therefore never fire in consecutive cycles, which
holds for any step of at least 2 samples. The minimum step of line lock is
2.18 samples. Every simulation of the RTL stops with a fatal error at the
second of two fires in consecutive cycles, and synthesis leaves the check out.

Chroma
~~~~~~

Cb and Cr of a pair are co-sited with its even pixel, as in the coax format.
For an even pixel x the resampler interpolates linearly between the samples
at c + m and c + m + 1:

   Cb = clip(128 + rnd(UR0 + rnd(φ (UR1 - UR0), 6), 4), 16, 240)

and Cr the same from VR. ``pix_c`` is Cb on pixel x and Cr on pixel x + 1.
At 81 MHz the chroma is oversampled twenty times, so linear interpolation is
accurate to better than 0.5 % at 2 MHz.

Tables
------

``model/tables/gen_tables.py`` writes four hex files into ``model/tables``.
The first line of each says that it is generated. Then follows one
two's-complement value a line, which ``$readmemh`` reads directly. The model
reads the same files at run time. Run ``make decode-tables`` after a change to
the generator and commit the files with it.

===================== ======= ===== ==========================================
File                  Entries Width Contents
===================== ======= ===== ==========================================
``ks_sine.hex``       1024    16    S(p) = round(16383 sin(2 pi p / 1024))
``ks_chroma_fir.hex`` 31      18    h, least squares with the CIC droop
                                    removed
``ks_halfband.hex``   4       18    q0, q1, q2, then the compensator c
``ks_luma_phase.hex`` 768     18    w(φ, k) at index 12 φ + k
===================== ======= ===== ==========================================

The filters come from least-squares solutions in floating point, whose last
bits differ between numpy and BLAS builds. Every discrete choice the generator
makes is therefore taken with a margin, so that the files are the same on
every host:

* A value is rounded to the nearest integer, and a value within 1e-7 LSB of a
  half is rounded away from zero.
* ``ks_halfband`` and ``ks_luma_phase`` move the rounding error of a phase onto
  its largest taps, one LSB a tap. Taps whose magnitudes differ by less than
  1e-7 LSB count as equal, and the lower index takes the step first. This
  decides phase 32 of ``ks_luma_phase``, whose two centre taps are equal in
  exact arithmetic while the phase must sum to an odd total (tap 5 is 13247,
  tap 6 is 13248).
* The compensator c is the value with the smallest error, the lower one on a
  relative tie of 1e-7.

A decision closer than 1e-5 (LSB, or relative for c) that is not a tie stops
the generator with an error that names the table and the entries, because its
outcome would depend on the host. Apart from that tie, the closest decision in
the committed files is a rounding 4.7e-4 LSB from a half in ``ks_luma_phase``.
``decode-tables`` in ``make test`` checks the committed files against the
generator, also with every floating-point result perturbed by a relative 1e-12
(*Verification*).

Comb alignment at camera offsets
--------------------------------

A camera 100 ppm off has a line of 3600 ± 0.36 samples, and a comb on the
composite signal with whole-sample delays would misplace the subcarrier by 35
degrees. This chain combs after demodulation instead. The NCO follows the
burst, so its phase at any point of a line matches the camera's subcarrier
there, and the crosstalk of a luma detail near the subcarrier turns into a
baseband signal whose sign alternates from line to line. The 0.36-sample
misplacement of a line only shifts that baseband signal, which the low-pass
filter limits to 3.4 MHz, by at most 2 pi x 3.4 / 81 x 0.36 = 0.095 rad, so
the cancellation stays better than 20 dB at the band edge. The real
chroma keeps its sign from line to line and moves by at most 4 degrees at
2.5 MHz. Luma uses each line's own remodulated chroma at its own NCO phase, so
it does not depend on the alignment at all. *Decode quality* gives the
measured PSNR at 0, ±50 and ±100 ppm, which moves by 0.46 dB at most.

Resources
---------

Every multiplier is registered at its inputs and outputs. The loops use their
multipliers once a line and close over thousands of cycles, so their pipeline
latency is free. Constant products (1650 step, 330 step, 33 x, 3 x and
2039 x) are shift-and-add.

=========================== ====== ============================================
Use                         18x18  Note
=========================== ====== ============================================
video gain                  1      every sample
line-rate products          1      edge error x 47663, line sums x 55924 and
                                   x 1165, tilt_gain x sum, in turn over
                                   many cycles
demodulator a, b            2      every sample
low-pass filter             4      2 x 16 products every 8 samples
half-band                   1      2 x 3 products every 8 samples
remodulator                 2      every sample
luma interpolator           6      12 products in 2 cycles
chroma interpolator         1      one product a pixel
tilt correction             1      every sample
Total                       19     of about 26 budgeted
=========================== ====== ============================================

=========================== ==== =============================================
Memory                      EBR  Organization
=========================== ==== =============================================
video delay, 4096 x 12      3    4096x4 each
comb lines P and N          2    512x36, U and V of 18 bits
sine, demodulator NCO       1    1024x18, dual port gives sine and cosine
sine, remodulator NCO       1    1024x18
luma phases                 3    1024x18, one tap a word, six taps a cycle
Total                       10   of about 11 budgeted
=========================== ==== =============================================

The video delay covers Y(t) = video(t) - r(t): video(t) is needed about 3710
samples after it is made. The resampler holds its last 12 samples of Y, U and
V in registers.

No memory of the chain reads a word on the edge that writes it, because the
block RAM gives no value for such a read. The comb reads one word of C and of
P per baseband sample and writes the same word 1 and 6 cycles later, and the
video delay is read only on a remodulator step. Both memories are therefore
mapped without a bypass, and *Floorplan*, *Block RAM port collisions* lists
the checks.

Timing
------

``make decode-rtl-ooc-decoder`` places and routes the decoder alone, out of
context, at 108 MHz. At 11b0206 it reaches 128.4 MHz on seed 1, and 127.5
and 124.1 MHz on seeds 2 and 3.

The resampler's pixel fire must stay beside the position accumulator. It
enables only the pixel counter, the position accumulator and the first fire
stage. The pixel job registers load on every cycle, and the first six luma
taps are read from the window in the cycle after the fire. If you give the
job registers the fire as their enable, its LUT is placed among them beside
the multipliers and the path to the accumulator crosses the unit twice
(106.4 MHz in the release 1.1 run).

Latency
-------

The model issues the tick of a line starting at c(k) at sample c(k) + 3709
(``kTickLatency``) and its pixels by c(k) + 3709 + 3530. The RTL may issue
each event up to 300 samples later than the model. From a line's start at the
ADC to its tick that makes at most 4009 samples, or 1.11 line periods. The
latency count of the output path starts at the tick and reaches 742.8 line
periods for the worst line, so the worst line leaves after 743.9 of the 750
line periods of two fields. Whatever the latency, exactly 1280 pixels follow
every tick other than a flywheel tick before the next one, because every line
is at least 3590 samples long in the track state and the last pixel needs
samples up to 3530.

The timestamp in a frame's embedded-data packet is taken two cycles after the
cycle that sees the ``line_tick`` of the frame start. For a frame start on the
tick of a line starting at c(k), the timestamp is c(k) + 3711 when the tick
comes at the model's sample and up to 300 more in the RTL, so it gives the
line start at the ADC to within 300 samples (3.7 us). Because the RTL may
place the tick anywhere in that window, the samples alone do not fix bytes 16
to 19 of the packet. A bit-exact comparison takes the cycle of the RTL's tick.

No signal, acquisition and status
---------------------------------

Without a camera, line lock stays in the search state and ticks come every
3600 samples with kind 3 and ``line_locked`` low. The pixels of those lines are
decoded from the noise and must be replaced by the frame timer. When a camera
appears, the first sync edge ends the search with one long line, which keeps
a flywheel tick at 3600 when it is long enough, and line lock is tracking from
the next line. ``line_locked`` and ``status_line_lock``
follow after four lines within one sample, typically five lines after the
edge, and ``status_carrier`` after 8 to 30 lines, depending on whether the
vertical interval falls in between. When a camera is lost, the ticks keep
their tracked period for 8 lines with kind 3, then line lock returns to the
search state.

================== ============================================================
Status             High while
================== ============================================================
status_line_lock   line lock is tracking and has had 4 good lines in a row
status_carrier     a locked burst was seen within the last 16 lines
status_signal      a sync was seen within the last 8 lines
================== ============================================================

ADC input check (``ks_adc_check``)
----------------------------------

Each channel has an ADC input check beside its decoder. ``ks_adc_check``
takes the same ``adc_code`` as ``ks_cgs``, through a register of its own, and
drives nothing in the chain, so no path of the decoder passes through it. It
takes every code from the first cycle after ``rst_dec``, whatever the
channel's settings and lock state, so the check also runs while the test
pattern replaces the camera or the channel is disabled.

The check keeps a set of five fields. A code x is added to the set as below,
where ``split(x)`` is the 9-bit word whose bit i is bit i of x exclusive-or
bit i + 1.

============== ================================== =========
Field          After code x                       Empty
============== ================================== =========
``seen_split`` ``seen_split | split(x)``          0x000
``seen_high``  ``seen_high | x``                  0x000
``seen_low``   ``seen_low | ~x``                  0x000
``lowest``     ``min(lowest, x)``                 0x3FF
``highest``    ``max(highest, x)``                0x000
============== ================================== =========

The empty values leave every field unchanged, so two sets are merged field by
field with the same operations, and the merge of the sets of two runs of
codes is the set of all their codes. A bit that is stuck high never appears in
``seen_low``, and a stuck low bit never in ``seen_high``. Two neighbouring
bits shorted to each other always read equal, so their bit never appears in
``seen_split``, although both toggle. The extremes show clipping and offset.

Synthesized alone, one check maps to 48 LUT4, 10 carry cells and 60
flip-flops. Its longest path is a 10-bit compare followed by the select into
the set registers.

Status rounds
~~~~~~~~~~~~~

The four sets reach ref through ``adc_stat``, a status loop of
``ks_stat_sync`` in the control block (*Clock domain crossings*, *ADC input
check crossing*). Its held word is 196 bits wide, with channel c in bits
49 c + 48 to 49 c and the fields in the order of the table from the top.

In the dec cycle in which the loop copies the sets into its held word, the
loop asserts ``adc_take``, and every channel starts a new set that holds only
the code it takes in that same cycle. The copied set therefore holds every
code since the previous copy and none of the codes after it, so each code
travels in exactly one round.

When ref loads a round, the register file merges the word of each channel
into that channel's own set on the next ref edge. A read of offset 0x00 of
channel c moves the register side's set of channel c into its shadow on the
edge after the read strobe, and in the same edge the set starts again empty,
or with the round's word if a round is merged on that edge. Reads of offsets
0x01 to 0x09 return the shadow, and the read of 0x00 returns the byte of the
set that it moves. Every code is therefore in exactly one read. A code is in
the register side's set at most 0.36 us after it reaches ``adc_code``, so a
read strobe that comes later than that returns it.

Resets
~~~~~~

A dec reset empties the set of every channel at once, and the check takes
codes again from the first cycle after the reset ends. No round runs until
the crossing has restarted, and the first round after the restart holds
every code since the end of the reset. A round that was copied into the held
word before the reset began reaches the register side if ref loads it before
it learns of the reset, and is lost otherwise. The register side's set and
shadow keep their contents through a dec reset.

A ref reset empties the register side's set and shadow. The dec sets are not
emptied, and no round runs until the crossing has restarted, so the first set
read after a ref reset can hold codes from before it. The ref domain is reset
only by the board reset, which resets dec too, so the case does not arise in
use.

Module ports
------------

Every module takes ``clk`` (dec) and ``rst`` (``rst_dec``). A ``*_valid``
output marks one sample or one pixel, and the values with it belong to that
sample. Outputs may lag their inputs by any number of cycles.

``ks_cgs``
~~~~~~~~~~

====================== === ===== ==============================================
Port                   Dir Width Meaning
====================== === ===== ==============================================
``adc_code``           in  10    one code every cycle after reset
``video_valid``        out 1     a video sample
``video``              out 12    video sample
``line_pos``           in  13    line position of the video sample output in
                                 the same cycle
``line_track``         in  1     its line is tracked
``line_length``        in  13    L of the current line, final from position 160
``search_enter``       in  1     with the sample at line position 160,
                                 line lock enters search
``edge_tip_sum``       out 17    valid from the sample at line position 49
``tip_sum``            out 18    valid from the sample at line position 104
``broad_a``            out 1     window A low, valid from line position 2864
``broad_b``            out 1     window B low, valid from line position 2864
``tilt_valid``         out 1     one tilt record, for the line before
``tilt_start``         out 16    start of that line modulo 2^16
``tilt_gain``          out 17    ``tilt_gain`` after the update
``tilt_mean``          out 12    mean video of that line
``blank``              out 12    current clamp level
``gain``               out 16    current gain
====================== === ===== ==============================================

``ks_adc_check``
~~~~~~~~~~~~~~~~

====================== === ===== ==============================================
Port                   Dir Width Meaning
====================== === ===== ==============================================
``adc_code``           in  10    one code every cycle after reset
``take``               in  1     the status loop copies ``check_set`` in this
                                 cycle, and a new set starts with this
                                 cycle's code
``check_set``          out 49    ``seen_split``, ``seen_high``, ``seen_low``,
                                 ``lowest``, ``highest`` from the top,
                                 registered
====================== === ===== ==============================================

The code taken in a cycle enters ``check_set`` two cycles after it is at
``adc_code``.

``ks_line_lock``
~~~~~~~~~~~~~~~~

====================== === ===== ==============================================
Port                   Dir Width Meaning
====================== === ===== ==============================================
``video_valid``        in  1     from ``ks_cgs``
``video``              in  12
``line_pos``           out 13    position of the video sample input this cycle
``line_track``         out 1
``line_length``        out 13
``search_enter``       out 1
``edge_tip_sum``       in  17
``tip_sum``            in  18
``broad_a``            in  1
``broad_b``            in  1
``line_step``          out 26    step of the current line
``rec_valid``          out 1     one line record
``rec_start``          out 16    c(k) modulo 2^16
``rec_fraction``       out 24    f(k)
``rec_step``           out 26    step of the line
``rec_kind``           out 2     ``line_kind``
``rec_locked``         out 1     ``line_locked``
``status_line_lock``   out 1
``status_signal``      out 1
``fly_valid``          out 1     a flywheel tick is due
``fly_start``          out 16    its start sample modulo 2^16
====================== === ===== ==============================================

``ks_chroma``
~~~~~~~~~~~~~

====================== === ===== ==============================================
Port                   Dir Width Meaning
====================== === ===== ==============================================
``video_valid``        in  1     from ``ks_cgs``
``video``              in  12
``line_pos``           in  13    from ``ks_line_lock``, with the video sample
``line_track``         in  1
``line_step``          in  26
``search_enter``       in  1
``luma_valid``         out 1     one output sample t
``luma``               out 14    Y(t)
``chroma_u``           out 14    UR(t + 3662)
``chroma_v``           out 14    VR(t + 3662)
``status_carrier``     out 1
====================== === ===== ==============================================

``ks_resampler``
~~~~~~~~~~~~~~~~

The resampler takes ``luma_valid``, ``luma``, ``chroma_u`` and ``chroma_v``
from ``ks_chroma``, the ``rec_*`` ports from ``ks_line_lock`` and the
``tilt_*`` ports from ``ks_cgs``, and drives
``line_tick``, ``line_kind``, ``line_locked``, ``pix_valid``, ``pix_y`` and
``pix_c`` of *Decode chain output*. A record always arrives more than 800
samples before its tick is due, so a queue of two records is enough.

The line tick, the tilt take at position 528 and the drop of a stale tilt
record each come from at most two LUTs, because the comparisons behind them
are registered. Four flags hold, for the present cycle, whether the oldest
record starts at the present sample, whether the line is at position 528 of a
locked line, and whether the oldest tilt record belongs to the present line or
an older one. Each flag is computed in the cycle before from every register
value it can take next, so it equals its comparison in every cycle after
reset.

Stage dumps
-----------

``Decoder::dump`` and ``ks_decode --dump`` write one text file a stage for the
unit tests. Values are decimal and separated by single spaces. A line that
starts with a letter is an event, and any other line is one sample.

========= ============================================ ==========================
Stage     Line                                         Written
========= ============================================ ==========================
cgs       ``adc line_pos line_track video``            every sample
cgs       ``U blank gain``                             before the sample at 700
                                                       that first uses them
cgs       ``Z``                                        after the sample at which
                                                       search is entered
cgs       ``T start gain mean``                        line position 32, a tilt
                                                       record
line_lock ``E edge_sum front_sum edge_tip_sum          line position 160
          tip_sum error L``
line_lock ``F n L``                                    a search run completes
line_lock ``W start``                                  a flywheel tick is due,
                                                       before the ``F`` line
line_lock ``R start fraction step kind locked          line position 2880
          status_line_lock status_signal``
chroma    ``K burst_a burst_b correction increment     line position 360
          status_carrier``
chroma    ``C UC VC``                                  every comb output
chroma    ``luma chroma_u chroma_v``                   every output sample t
resampler ``T kind locked``                            every tick
resampler ``P pix_y pix_c``                            every pixel
resampler ``W start``                                  every flywheel tick, in
                                                       order with the others
========= ============================================ ==========================

In the line_lock and resampler dumps, ``start`` is the full sample index, and
the RTL port carries its low 16 bits. The resampler bench leaves the ``W``
lines out, and the decoder bench expects a tick of kind 3, not locked, at each
of them.

Unit tests
----------

``make decode-rtl-test`` encodes three short-field streams (8 active lines),
decodes them with the model and runs a Verilator bench for each of
``ks_cgs``, ``ks_line_lock``, ``ks_chroma``, ``ks_resampler`` and
``ks_decoder``. Each bench drives its module from the dumps, with the line
inputs of a sample given in the cycle in which that sample leaves or enters
the module as the port tables say, and compares every output value and event
with the dump in order. The resampler bench plays the records at the samples
where the model makes them, 3709 samples ahead of its input. The streams cover
the tolerance corners with a 1 kHz tilt, an unplug and replug with a parity
glitch, and a zone plate at 50 ppm. Each bench must also reject a copy of the
first stream's dump with one value changed.

``make decode-rtl-fire-spacing`` runs ``ks_resampler`` alone on one line, in
Icarus and in Verilator, at the minimum step of line lock, where all 1280
pixels must come out. A second run of each at a step of 1.5 samples must stop
at the second pixel.
