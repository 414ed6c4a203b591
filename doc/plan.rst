==========================
Fulvous-BBFB specification
==========================

Fulvous-BBFB is the horizontal-plane bunch-by-bunch feedback processor of a 1,024-bucket ring at
476 MHz. It runs on one core clock of 119 MHz (8.40 ns) in IHP SG13G2. The top level ``bbfb_top``
holds four copies of one hardened partition ``bbfb_lane``, two capture SRAMs and the shared logic,
about 81,000 cells and 18 SRAMs in all. Each lane owns 256 bunches and processes one sample per
cycle, so every bunch is updated once per turn of 256 cycles.

The ports and registers are specified in the interface specification. This document gives the
function and number formats of every unit, the pipeline, the reset and marker behaviour, and the
floorplan and clocking.

Data flow
=========

The front end delivers four 8-bit two's-complement samples per cycle on ``adc_data``, lane k on bits
8k+7 to 8k, with ``adc_marker`` high in the cycle that carries buckets 0 to 3. Bucket b = 4s + k is
owned by lane k at slot s (0 to 255).

Every sample passes four units in one fixed lane pipeline.

==================  ==================================  =========================================
unit                per-bunch state                     operation
==================  ==================================  =========================================
feedback filter     last five samples, two SRAMs        6-tap filter on the bunch's turn series
demodulator         I and Q, one SRAM                   low-pass of x cos and x sin at the tune
log magnitude       none                                log2 of the magnitude of the new I and Q
growth fit          intercept a and slope b, one SRAM   least-squares line through the log
                                                        magnitude since the fit started
==================  ==================================  =========================================

Every lane SRAM is a two-port 256x32 macro, read on port A and written on port B in every cycle. A
bunch's word is read once and written once per turn, and the write lands long before the next read
of the same address, so no bypass exists. The read address is issued one cycle ahead of the sample,
because the macro's clock-to-output (5.25 ns at the slow corner) leaves room only for a register at
its output.

The lanes add their demodulated I and Q into a 40-bit sum that passes from lane 0 to lane 3, one hop
per cycle, and then to the tune tracker at the top. The top holds the tune NCO and tracker, the fit
gain, the grow-damp sequencer, the kick merge, the capture of selected bunches into two single-port
512x64 SRAMs, the AXI4-Lite slave and the two stages of the vertical-plane processor's crossing bus.

The filter length is the parameter TAPS. Eight taps were planned and 6 to 8 are accepted without a
change of throughput or latency. TAPS is 6, the setting in that range nearest to the estimate of
17,000 cells per lane, since at TAPS 8 the lane measured 19,662 logic cells without buffers and ties
at the first synthesis. The rest of this document is written for TAPS = 6.

Lane units
==========

Slot counter and alignment
--------------------------

Each lane keeps a free-running slot counter for the sample in its input register L1. The last sample
in reset (presented in the cycle after ``rst_n`` was last low, its marker ignored) is slot 0, so the
first sample after a reset is slot 1. From there the counter advances by one per cycle modulo 256
and checks ``sample_marker``. The first marker after a reset aligns the counter (that sample becomes
slot 0) without an error. Once aligned, a marker at any slot other than 0 sets the sticky
``marker_error``, realigns the counter to the marker and restarts the warm-up. A slot-0 sample
without a marker sets ``marker_error`` and restarts the warm-up, and the counter runs on. The cases
are listed under `Marker handling`_.

Per-turn controls
-----------------

The lane takes each per-turn control when the turn's slot-0 sample reaches the stage that uses it:
``coef_set``, ``nco_cos`` and ``nco_sin`` in the cycle in which that sample is in L1, ``fit_turn``
in L4, the gain mantissas in L7, the gain shifts in L8 and ``fit_update`` in L9. The values apply to
every sample of that turn, slot 0 to slot 255, in every stage of the pipeline.

Feedback filter
---------------

The filter computes, for each bunch, a direct-form FIR over the bunch's own samples on successive
turns. The sample x(n) is 8-bit signed. The five older samples x(n-1) to x(n-5) are held in two
history words at the bunch's slot.

=======  ============================  ===============================
word     read (byte 3 to byte 0)       written back (byte 3 to byte 0)
=======  ============================  ===============================
H0       x(n-4) x(n-3) x(n-2) x(n-1)   x(n-3) x(n-2) x(n-1) x(n)
H1       0 0 0 x(n-5)                  0 0 0 x(n-4)
=======  ============================  ===============================

The output is

  acc = sum over j = 0 to TAPS-1 of h(j) x(n-j), exact in 27 bits signed,

  f = sat16(floor(acc / 2^7)),

where h(j) are 16-bit signed Q1.15 coefficients of the set chosen by ``coef_set``. The filter has
TAPS products only, and coefficient registers exist for taps 0 to TAPS-1. The kick LSB is
therefore 1/256 of an ADC LSB at unity gain. Floor is an arithmetic shift right and sat16 clamps to
-32768 to 32767.

The filter is a direct form with registered products and an adder tree. The per-bunch delay line of
the direct form ("Behavioral VHDL and FIR Filters Lab", section 3) is the 8-bit history in SRAM. A
transposed form ("A Cheaper Fast FIR Filter", section Simpler Structure) would broadcast each sample
to every multiplier and keep TAPS-1 partial sums of about 24 bits per bunch in place of 8-bit
samples, and after a coefficient swap its partial sums of the old set would stay in the output for
TAPS-1 turns. The direct form applies a new set to whole outputs from one turn boundary on. The two
sets are switched by a select, as the coefficient sets of "Polyphase Interpolators" are, but only at
a turn boundary. A serial filter ("Behavioral VHDL and FIR Filters Lab", section 4) cannot keep one
sample per cycle.

The filter acts on each bunch's own turn series, so every coupled-bunch mode sees the same response
at a given tune. A grow set therefore selects modes only by their tune. It leaves undamped the modes
whose tune falls where its response gives no damping. The mode study of the reference model
(model/mode_study.py) shows this with two coupled-bunch modes of 1,024 bunches at different tunes,
each with a natural growth rate of 1.0e-3 per turn, over 600 turns at a kick gain of 0.04. The
damping set is designed for a response of 0.25 at both tunes, and the grow set for 0.25 at mode 5
and 0 at mode 40.

.. list-table:: Growth rate of the mode amplitude, natural log per turn (mode study, TAPS = 6)
   :header-rows: 1

   * - mode
     - tune
     - no feedback
     - damping set
     - grow set
   * - 5
     - 0.2371
     - 1.00e-3
     - -4.01e-3
     - -4.04e-3
   * - 40
     - 0.3127
     - 1.00e-3
     - -4.02e-3
     - 9.91e-4

Demodulator
-----------

I and Q are 16-bit signed per bunch, stored as {Q[31:16], I[15:0]}. For cos and sin of the turn
(16-bit signed, never -32768):

  pI = x cos, pQ = x sin, pI16 = sat16(floor(pI / 2^7)), pQ16 likewise,

  I' = I + floor((pI16 - I) / 16), Q' = Q + floor((pQ16 - Q) / 16).

I' and Q' are written back at the bunch's slot and feed the sum chain and the log magnitude.

Sum chain
---------

Each lane registers

  sum_out_i = sum_in_i + sext20(I'), sum_out_q = sum_in_q + sext20(Q') (20-bit wrap),

  sum_out_warmup = sum_in_warmup or (this sample is warm),

  sum_out_first = (this sample is slot 0) if ``chain_head`` is 1, else sum_in_first.

The top ties lane 0's ``sum_in_*`` to 0 and its ``chain_head`` to 1, and lane k+1 takes lane k's
``sum_out_*``. Each lane adds the bunch it is processing in that cycle, one slot later than the lane
before it. The 256 sums that follow a first flag at lane 3 therefore hold, from lane k, slots k to 255
of turn n and slots 0 to k-1 of turn n+1 (6 of the 1,024 bunches come from the following turn).

Log magnitude
-------------

From ai = abs(I') and aq = abs(Q') (17-bit unsigned, abs(-32768) = 32768):

  mag = max + floor(min / 4) + floor(min / 8).

mag reaches every value from 0 to 45,056 except 45,055. If mag is 0, m = 0. Otherwise p is the
position of the leading one, f is the 8 bits below it (zero-filled where fewer exist) and

  m = 256 p + f + c(f),

where c is a table of 256 unsigned 5-bit entries indexed by f, close to 256 log2(1 + f/256) - f (0 to
22.03). The hardware table holds the 9-bit sum f + c(f), so that only its ninth bit is added to p, and
the table is followed by a 4-bit increment instead of a 12-bit addition. Only f = 255 carries
(c(255) = 1), which gives the same m as the first value of the next octave. m has
an LSB of 2^-8 log2 units and is carried in 12 bits (Q4.8). The largest mag, 45,056, has p = 15 and
f = 96, so m is at most 3,958 (15.461, against log2(45,056) = 15.459). The capture byte of the log
magnitude is min(255, floor(m / 16)) (Q4.4), which reaches at most 247, so the clamp never acts.

The table is the one that follows. Entry 0 is 0, so that mag 0 and mag 1 both give m = 0. The other
entries start at the nearest integer to 256 log2(1 + f/256) - f + 1/4. A descent then visits f = 1 to
255 in turn and tries each entry one LSB up, then one LSB down. A move is kept when it lowers the
largest rate error of target 2 over its whole sweep, keeps the entry within 0 to 31, keeps
m - 256 log2(mag) within 1.75 LSB for every mag up to 45,056 and keeps m non-decreasing in mag
(c(f+1) >= c(f) - 1 and c(255) <= c(0) + 1). Passes repeat until one keeps no move.
``correction_table()`` of the reference model carries out this rule, and the RTL holds its result.

::

  f      +0  +1  +2  +3  +4  +5  +6  +7  +8  +9 +10 +11 +12 +13 +14 +15
    0     0   1   1   2   2   2   3   3   4   4   4   5   5   6   6   6
   16     7   7   7   8   8   8   9   9   9  10  10  10  11  11  11  11
   32    12  12  12  13  13  13  13  14  14  14  14  15  15  15  15  16
   48    15  16  16  16  17  17  17  17  17  18  18  18  19  18  18  18
   64    19  19  19  19  19  19  20  20  20  20  20  20  20  20  21  21
   80    21  21  21  21  21  22  21  21  21  22  21  21  22  21  22  22
   96    22  22  22  22  22  22  22  22  22  22  23  23  22  23  22  22
  112    22  22  23  22  22  22  22  22  23  22  22  22  22  22  22  22
  128    22  22  22  22  22  22  22  22  22  22  21  21  21  21  21  21
  144    21  21  21  21  21  21  21  20  20  20  20  20  20  20  20  20
  160    20  19  19  19  19  19  19  19  19  18  18  18  18  18  18  18
  176    18  17  17  16  17  16  17  16  16  16  16  16  16  15  15  15
  192    15  15  15  14  14  14  14  14  13  13  13  12  13  12  12  12
  208    12  12  11  11  11  11  10  10  10  10   9  10   9   9   9   9
  224     8   8   8   8   7   7   7   7   7   6   6   5   5   5   4   4
  240     5   4   3   4   3   3   3   3   2   1   2   2   1   1   1   1

Two terms make up the error m - 256 log2(mag). For p above 8, dropping the bits of mag below f
lowers m by less than 256 log2(1 + 1/(256 + f)), which is 1.440 LSB at f = 0 and 0.722 at f = 255.
For p of 8 and below, f is exact. The table's rounding, c(f) - (256 log2(1 + f/256) - f), lies
between -0.916 (f = 249) and +1.232 (f = 60). Together they give the measured range of target 1. The
mean loss from truncation grows with the number of dropped bits towards 185 / (256 + f) LSB, so
for large p it steps from 0.36 to 0.72 LSB at every octave boundary. With one dropped bit (p = 9) it
is half that. The nearest-integer table (256 log2(1 + f/256) - f rounded) keeps
target 1 at -1.863 to +0.499 LSB, but that step, with its rounding pattern, biases a rate fitted
over 1/8 octave by up to -2.18%. The descent shapes the rounding so that this bias stays within
target 2.

A rate is compared over stretches of exponential growth sampled at 256 equal steps:
mag_k = floor(x0 2^(S k / 255)) for k = 0 to 255, in double precision. The start x0 = 2^(8 + j/256)
runs over j = 0 to 2,047, every 1/256 octave from 256 to 2^16, and the span S is 1/8, 1/4, 1/2 and 1
octave. The rate error of a stretch is the least-squares slope of m against k divided by the slope of
256 log2(mag_k) against k, minus 1. Stretches that end above 45,056 take m from the same rule (p up
to 16), so that every octave is swept whole.

.. list-table:: Log magnitude targets (``make eco-model-check``, ``make eco-unit``)
   :header-rows: 1

   * - target
     - limit
     - measured
   * - 1: m - 256 log2(mag) for every mag from 1 to 45,056
     - within 2 LSB
     - -1.673 (mag 39,039) to +1.232 (mag 316)
   * - 2: rate error over 1/8 octave
     - within 2%
     - -0.78% to +0.81%
   * - 2: rate error over 1/4 octave
     - within 2%
     - -0.46% to +0.50%
   * - 2: rate error over 1/2 octave
     - within 2%
     - -0.34% to +0.27%
   * - 2: rate error over 1 octave
     - within 2%
     - -0.17% to +0.11%

Target 2 holds from mag = 256 up, which is an oscillation of about 2 ADC LSB at the lane's input.
Below 256, f has fewer than 8 significant bits and a stretch of 1/8 octave holds fewer than 24
values of mag, so rates fitted there are coarser (-2.6% over 1/8 octave from mag 79). The capture
byte has a step of 1/16 log2 unit and is not meant for rate fits over less than about one octave.
The table was chosen on the start points above, so target 2 is also checked between them. The dense
sweep takes x0 = 2^(8 + (j + i/128)/256) for j = 0 to 2,047 and i = 0 to 127, every 1/32,768
octave, with spans of 1/8, 3/16, 1/4, 3/8, 1/2, 3/4 and 1 octave:

.. list-table:: Target 2 on the dense sweep (``make eco-model-check``)
   :header-rows: 1

   * - span
     - limit
     - measured
   * - 1/8 octave
     - within 2%
     - -1.13% to +1.17%
   * - 3/16 octave
     - within 2%
     - -0.73% to +0.74%
   * - 1/4 octave
     - within 2%
     - -0.56% to +0.59%
   * - 3/8 octave
     - within 2%
     - -0.41% to +0.45%
   * - 1/2 octave
     - within 2%
     - -0.37% to +0.30%
   * - 3/4 octave
     - within 2%
     - -0.27% to +0.18%
   * - 1 octave
     - within 2%
     - -0.23% to +0.15%

Between the start points the error over 1/8 octave is about 0.35 points wider than on them. The
nearest-integer table reaches -2.35% there.

``make eco-model-check`` measures both targets on the reference model. ``make eco-unit`` drives the
log magnitude module with one I and Q pair for each of the 45,056 reachable values of mag and
requires ``log_magnitude`` and ``log_byte`` to equal the model's values in every one.

Release 1.2 adds the correction c(f), and release 1.1 lacks it. Its m is
256 p + f, at most 15.375 log2 units, and its capture byte reaches at most 246. The rest of this
section describes release 1.1's m.

In release 1.1, m is linear in mag within each octave, so it lies at most 0.09 log2 units below log2(mag) (0.086
from the octave's chord and 2^-8 from dropping the bits below f), and its slope against log2(mag) is
(1 + f/256) ln 2, which runs from 0.69 at the bottom of an octave to 1.39 at its top. A growth or
damping rate fitted to m is therefore exact only on average over whole octaves. Over part of an
octave it is scaled by the mean slope over that part, by up to -31% or +39% at the ends of an
octave. The magnitude estimate mag itself lies between 2.8% below and 6.8% above sqrt(I'^2 + Q'^2),
depending on the phase, which adds a ripple to m but no trend. The grow-damp run of the bench shows
the first: a mode that grows by 0.37 of an octave over the 256 turns of GROW is fitted at 1.117e-3
per turn (natural log) from m on the capture turns, against 1.002e-3 from the floating-point log2 of
the magnitude of I and Q on the same turns, 12% fast.

Growth fit
----------

The fit word is {b[31:16], a[15:0]}. For n = ``fit_turn`` and the gains {shift[4:0], mant[11:0]}:

  bn = b n (32-bit signed, LSB 2^-20),

  e = 16 m - 4 a - floor(bn / 2^8), in units of 2^-12, saturated to 18-bit signed (e_sat),

  inc_a = dround(mant_a e_sat, 12 + shift_a), inc_b = dround(mant_b e_sat, 2 + shift_b),

  a' = sat16(a + inc_a), b' = sat16(b + inc_b).

The products mant e_sat are 30-bit signed. a' and b' are written only when the turn's
``fit_update`` is 1. Otherwise the word read (after warm-up zeroing) is written back unchanged.

dround(P, k) is unbiased dithered rounding with a 16-bit dither r:

  Y = floor(P 2^16 / 2^k), F = Y mod 2^16, I = floor(Y / 2^16),

  dround(P, k) = I + 1 if F + r >= 2^16, else I.

The dither comes from a 32-bit Fibonacci LFSR in each lane, with next state {s[30:0], s[31] xor
s[21] xor s[1] xor s[0]} and reset value 0x0000_0001. It holds its reset value while the lane is in
reset and steps in every cycle out of reset, warm-up included. r_a is s[15:0] and r_b is s[31:16] of
the state held in the cycle in which the sample occupies lane stage L9. At the pins, a sample driven
on ``adc_data`` in cycle t uses the state of cycle t+10. The state in cycle d is 0x0000_0001
whenever ``rst_n`` was low in cycle d-3. All four lanes hold the same sequence.

Readout
-------

``readout_req`` and ``readout_slot`` are registered at the lane's port. While the request is 1 and the
sample in the write-back stage L11 has the requested slot, the lane registers readout_data = {b', a',
Q', I'} (the values written back in that pass), ``readout_reply_slot`` = that slot and a one-cycle
``readout_valid``. The reply thus comes from the first pass of the slot through L11 while the
registered request is 1. The lane keeps no request state. Warm samples reply too, with their restart
values.

Capture data
------------

``capture_data`` carries the raw sample x when lane control bit ``capture_source`` is 0 and the log
magnitude byte when it is 1. It leaves from L7 with the kick of the same sample.

Top units
=========

Turn position and the mid-turn tick
-----------------------------------

The top keeps its own turn position p, the slot of the sample in the ADC input register T0, with the
lane's marker rules and without a warm-up. A marker at p other than 0 sets the top marker error
(STATUS bit 16) and realigns p. The tick occurs when the top is aligned and the T0 sample is slot
128, and the NCO step when it is slot 64. At the tick the top updates every per-turn control output
for the next turn. The outputs are registers, all 0 from reset to the first tick, and change only in
the cycle after a tick. The lanes take them from the cycle in which the next slot-0 sample is in L1,
129 cycles after the tick (`Per-turn controls`_).

A register write that takes effect before a tick is applied at that tick. Writes forwarded
to the lanes' configuration port (coefficients, ``capture_source`` and the lane marker-error clears)
are the exception. They are held on every lane's cfg ports for one cycle from the ``axi_clk`` edge
after the AW and W handshake.

Kick merge and drive
--------------------

  drive = floor(A cos_n / 2^15), kick_k = sat16(f_k + drive),

where cos_n is the ``nco_cos`` that the lanes used in turn n and A is DRIVE_AMPLITUDE[14:0] as
latched at the tick that presented cos_n. The drive value changes only with lane 0's kick of slot 0
(its ``kick_marker``), so every kick of turn n carries the drive of cos_n. Three registers follow
the merge register to the pins. ``kick_marker`` is lane 0's marker delayed alike. From a core reset
until valid kicks arrive, ``kick_data`` and ``kick_marker`` are 0. The first valid kick is that of
the last sample in reset, which is slot 0. It carries ``kick_marker`` and reaches the pins 12 cycles
after that sample was on ``adc_data``.

NCO
---

The phase is 32 bits (2^32 is one turn of angle) and the tune word ``freq`` is tune times 2^32. Both
are 0 after a core reset. The NCO steps once per turn, when the T0 sample is slot 64. If the tracker
is enabled and a fresh angle exists (see Tracker), the step first corrects the frequency and then
advances the phase with the corrected value:

  freq' = freq + ((err << 16) >>> ki_shift),

  phase = phase + freq' + ((err << 16) >>> kp_shift), and freq takes the value freq',

where err is sign-extended to 32 bits before the shift. Otherwise the step is phase = phase + freq.
An angle is fresh from its arrival until the next step, so it serves one step at most.

CONTROL.tracker_enable, TRACKER_CONFIG and DRIVE_AMPLITUDE are latched at the tick. A write to
NCO_FREQ loads ``freq`` at the tick, and the next step advances the phase by the loaded value,
corrected as above if a fresh angle exists. The cosine and sine of the stepped phase come from a
16-iteration rotation CORDIC, which ends before the tick, and are presented at the tick. A frequency
write thus first reaches the cosine presented at the tick after next. Cosine and sine are 0 from
reset until the first step.

1. theta = phase[31:16]. If theta[15] differs from theta[14], fold = 1 and theta = theta + 0x8000
   (mod 2^16), else fold = 0. Signed theta then lies in -2^14 to 2^14 - 1.
2. z = sext20(theta) times 16 (2^20 is one turn), x = 19898 (0.607252935 times 32767, rounded), y = 0,
   in 18-bit signed working registers.
3. For i = 0 to 15, from the old x and y: if z >= 0, x = x - (y >>> i), y = y + (x >>> i),
   z = z - atan_i, else x = x + (y >>> i), y = y - (x >>> i), z = z + atan_i.
4. cos = -x and sin = -y if fold is 1, else x and y, each clamped to -32767 to 32767.

atan_i = round(atan(2^-i) / 2 pi times 2^20):

======  ======  =====  =====  =====  ====  ====  ====  ===  ===  ===  ==  ==  ==  ==  ==
i = 0   1       2      3      4      5     6     7     8    9    10   11  12  13  14  15
======  ======  =====  =====  =====  ====  ====  ====  ===  ===  ===  ==  ==  ==  ==  ==
131072  77376   40884  20753  10417  5213  2607  1304  652  326  163  81  41  20  10  5
======  ======  =====  =====  =====  ====  ====  ====  ===  ===  ===  ==  ==  ==  ==  ==

Tracker
-------

The tracker accumulates the 256 sums of one window from lane 3, starting with ``sum_out_first``, into
28-bit acc_i and acc_q. A window in which any sum carries the warm-up flag is dropped. The angle
comes from a vectoring CORDIC.

1. x = acc_i >>> 12, y = acc_q >>> 12 (18-bit signed working registers). If x < 0, x = -x, y = -y and
   z = 2^19, else z = 0.
2. For i = 0 to 15: if y >= 0, x = x + (y >>> i), y = y - (x >>> i), z = z + atan_i, else
   x = x - (y >>> i), y = y + (x >>> i), z = z - atan_i.
3. angle = z[19:4], 16 bits, where 2^16 is one turn.

The error is err = target - angle (16-bit wrap, target = TRACKER_CONFIG[31:16]), so the loop
settles with the angle at the target. A window's angle is usable for a step from 284 samples after
its lane-0 slot-0 sample. The window that starts in turn n therefore serves the step at slot 64 of
turn n+1, whose cosine and sine are presented at the tick of turn n+1 and used by the lanes in turn
n+2.

Fit gain
--------

The top computes the gain for the next turn's n with one sequential multiplier ((n+1)(n+2), 33 bits)
and one sequential divider. Both results are ready before the tick (p = 128). For N > 0 and D > 0 the
shift s is the smallest integer >= 0 with N 2^s >= D, and mant = floor(N 2^(s+10) / D), which lies in
1024 to 2047.

=========  ===================================  ======================================
n          ka                                   kb
=========  ===================================  ======================================
0          mant 1024, shift 0 (ka = 1)          mant 0, shift 0
1          mant 0, shift 0                      mant 1024, shift 0 (kb = 1)
2 or more  N = 2(n-1), D = (n+1)(n+2),          N = 6, D = (n+1)(n+2)
           mant_a = -mant (12-bit signed)
=========  ===================================  ======================================

The gain is ka = mant 2^-10 2^-shift, and the port carries {shift[4:0], mant[11:0]}.

Grow-damp sequencer
-------------------

The sequencer runs the states IDLE, DAMP1, GROW and DAMP2 and changes state only at ticks. The
``coef_set`` output is ROLE_MAP.grow_set in GROW and ROLE_MAP.damp_set otherwise. After a write of
CONTROL.seq_start in IDLE, the next tick enters the first phase whose length is not 0, and a phase of
length L presents its set for exactly L turns. Phases of length 0 are skipped, and the sequence ends
in IDLE. A seq_start in IDLE with all three lengths 0 clears fit_valid and fit_aborted, and the
sequencer stays in IDLE. A seq_start outside IDLE is ignored. CONTROL.seq_abort returns to IDLE at
the next tick. Phase lengths are read at the tick that enters the phase.

The fit runs in GROW (CONTROL.fit_phase = 0) or in DAMP2 (fit_phase = 1), as read at the tick that
starts the sequence. In its first turn n = 0, and n rises by one per turn. ``fit_update`` is 1 while
the phase lasts and the fit is not aborted. Because the phase length is 16 bits, n never passes
65,534 and never wraps. ``fit_turn`` and FIT_TURN are 0 outside a fit and after an abort.

STATUS.fit_valid is set when the fit phase ends normally, and both fit_valid and fit_aborted are
cleared when a sequence starts. A warm-up rewrites every fit word from a zeroed read (`Warm-up`_),
so fit_valid is also cleared, in every state, at the edge that ends each cycle in which the
sequencer's registered warm-up flag is 1. That register holds the OR of the lanes' ``warmup`` and
the sum chain's warm-up flag at the tracker. fit_valid is therefore 0 from the cycle in which a warm
sample is in L4, 8 cycles before that sample's fit word is written, and it is 1 only while the fit
words hold the results of the last fit. Release 1.1 lacks this warm-up clear, and there a warm-up
after the end of the fit zeroes the fit words while fit_valid stays 1.

At each tick with ``fit_update`` at 1, the sequencer stops the fit if any lane's ``warmup`` or the
sum chain's warm-up flag at the tracker was 1 for any sample from 7 cycles before the previous tick's
T0 sample to 3 cycles before this tick's (the flags are registered on their way to the sequencer).
``fit_update``
is then 0 for the rest of the phase, STATUS.fit_aborted is set and fit_valid stays 0. A seq_abort
pending at the same tick takes priority and sets neither flag.

The first turn of GROW triggers the capture.

Capture
-------

The selection list holds up to 64 bunch numbers (10 bits) in strictly ascending order. The capture
takes CAPTURE_CONFIG.every (N, 0 acts as 1) and count (values above 64 act as 64) as they stand in
the cycle after the tick that enters GROW.
From the trigger turn on, every N-th turn is recorded. Record r (0 to 127) holds in byte i the
capture byte of bunch SELECT[i] in that turn for i < count, and 0 for the other bytes, so a count of
0 gives records of zeros. The list entries are read while each record is collected, and a list write
during a capture leaves the records collected around it unspecified, as does a list that is not
strictly ascending. The turns are counted at the kick side, from lane 0's ``kick_marker``, so a
record holds the samples of one lane turn. The bytes of a record whose lane turn a realignment cuts
short are undefined. After 128 records the capture stops and
STATUS.capture_done is set. capture_done is cleared only by a trigger (or a core reset), and a
trigger restarts the capture at record 0, also while one is running. Neither the end of a sequence
nor seq_abort stops a capture.

Record byte i of record r lies in 64-bit word w = 8r + floor(i/8), bits 8(i mod 8)+7 to 8(i mod 8).
Words 0 to 511 are in capture SRAM 0 and 512 to 1023 in capture SRAM 1. Capture writes take the
single port before AXI reads, and a read waits at most one cycle.

Pipeline and latency
====================

Latency is counted in registers. A value applied to an input pin in cycle t (captured at edge t+1)
is first present on an output pin in cycle t+L, and L is the number of registers on the path. The
same rule applies to the kick path and to the crossing bus.

The sample-to-kick path holds exactly 12 registers for every lane.

=====  =========  =====================================================================
stage  block      content
=====  =========  =====================================================================
T0     top        ADC input register (``adc_data``, ``adc_marker``)
L1     lane       lane input register, slot counter and warm-up decision
L2     lane       history and I/Q read data registered from the macros
L3     lane       filter products, I' and Q'
L4     lane       filter adder tree, log magnitude, sum chain output
L5     lane       filter adder tree, log magnitude
L6     lane       filter adder tree, log magnitude
L7     lane       ``kick_data``, ``kick_marker`` and ``capture_data`` output registers
T8     top        lane kicks registered, drive of the turn selected
T9     top        kick merge (drive added, saturated)
T10    top        delay
T11    top        kick output register
=====  =========  =====================================================================

T10 brings the path to the 12 registers that the ring's timing system fixes and give the long
route from the band centre to the south pins its own cycles. The fit runs beside the kick path and
ends after it. The fit word is read one cycle ahead of the sample's entry into L4 and registered in
L5, the error e_sat is registered in L8 and the products mant e_sat in L9. The increments are rounded
in the cycle in which the sample holds L9 and registered in L10, and L11 holds a' and b', which are
written back and offered to the readout. Read data of a warm sample is forced to 0 as it leaves its
read register. The split of the work between stages is the implementation's. The register count, the
L7 outputs, the dither stage L9 and the write-back stage L11 are binding.

The crossing bus ``xbus_in`` to ``xbus_out`` has exactly 2 registers (a value in cycle t appears in
cycle t+2). It has no reset and no other connection. The first stage sits within 200 um of the west
pins and the second within 200 um of the east pins.

Resets
======

``rst_n`` (core reset) is active low and synchronous to ``clk``. Its minimum length is one clk cycle
(low at one rising edge). It is registered once at the top and again in each lane, so a lane is
reset one cycle after the top. The AXI side sees a stretched copy, low while the top's reset register
or its value one cycle earlier is low, so a one-cycle reset reaches an ``axi_clk`` edge in either
``axi_aclken`` phase.

The top's reset register is copied once for each unit and each lane, so that no single reset net
spans the band. Every copy takes ``rst_n`` at the same edge, and every unit enters and leaves reset
in the same cycle as with one register. The stretched copies take the pin and one more register,
which holds the pin's value one cycle earlier.

=========================  =========  ===============================================
register                   reset      drives
=========================  =========  ===============================================
``core_reset_n[0]``        core       ADC input register
``core_reset_n[1]``        core       turn counter
``core_reset_n[2]``        core       sequencer
``core_reset_n[3]``        core       fit gain
``core_reset_n[4]``        core       tracker
``core_reset_n[5]``        core       NCO
``core_reset_n[6]``        core       coefficient port
``core_reset_n[7+k]``      core       ``rst_n`` of lane k (0 to 3)
``reset_delayed_n``        core       the stretched copies
``stretched_reset_n[0]``   stretched  kick merge
``stretched_reset_n[1]``   stretched  capture
``stretched_reset_n[2]``   stretched  per-bunch readout
``stretched_reset_n[3]``   stretched  AXI slave (its core reset input)
``stretched_reset_n[4]``   stretched  register file
=========================  =========  ===============================================

``s_axi_aresetn`` (AXI reset) is active low and synchronous to ``axi_clk``. Its minimum length is one
``axi_clk`` cycle (low at one ``axi_clk`` edge).

=====================================  ===============================  =============================
item                                   core reset                       AXI reset
=====================================  ===============================  =============================
slot counters, alignment, warm-up      cleared (not aligned, warm)      unchanged
marker errors, lane and top            cleared                          unchanged
coefficient sets, lane control         cleared to 0                     unchanged
per-turn control outputs               0 until the first tick           unchanged
sequencer, fit gain, STATUS bits       IDLE, cleared                    unchanged
NCO phase and frequency, tracker       cleared to 0                     unchanged
capture state                          cleared (capture_done 0)         unchanged
control registers                      reset values                     unchanged
kick outputs                           0 until valid kicks arrive       unchanged
dither LFSR                            0x0000_0001                      unchanged
AXI handshake state                    unchanged                        cleared
waiting readout request                read ends with SLVERR            request cancelled, no reply
ready signals                          low after edges that see it      low during reset
crossing bus                           no reset                         no reset
SRAM contents                          kept, not valid                  kept
=====================================  ===============================  =============================

Control registers are reset only by the core reset, so an AXI reset alone never changes the
feedback. Neither port accepts a transfer while the logic behind it is in reset. The AXI side sees the
core reset at its ``axi_clk`` edges, so its readies fall at the first edge that sees it, and a
transfer taken at that edge is refused with SLVERR and changes nothing. The lane SRAMs are not
cleared. The warm-up hides their contents, and the capture SRAMs hold whatever was last written.

Marker handling
===============

The same rules run in each lane (on the sample entering L1) and at the top (on the sample entering
T0). The lane's warm-up lasts exactly 256 samples from the sample that aligned or realigned the
counter, or from the slot-0 sample whose marker was missing.

================================  ==============================================================
case                              outcome
================================  ==============================================================
on time                           no error, normal operation
early (1 or 100 cycles)           error, realign at the early marker, warm-up restarts. The next
                                  marker at the old timing is early or late against the new count
                                  and realigns again.
late                              error at the slot 0 that has no marker (warm-up restarts, count
                                  runs on), error again at the marker, which realigns
repeated every 128 cycles         error and realignment every 128 cycles, warm-up never ends, slots
                                  128 to 255 never occur, the top never ticks (controls hold), and
                                  readouts of those slots end with SLVERR after 512 cycles
missing (one turn)                error, warm-up restarts, the count runs on and the next marker is
                                  on time
stretched (high for 2 cycles)     error and realignment at the second cycle, then error and
                                  realignment at the next on-time marker, warm-up ends 256
                                  samples after the last realignment
stuck high                        realignment in every cycle, slot stays 0, warm-up never ends, the
                                  top never ticks, every kick carries ``kick_marker``, and readouts
                                  of slots other than 0 end with SLVERR after 512 cycles
================================  ==============================================================

Every error sets the lane's sticky ``marker_error`` (STATUS bits 15:12) or the top marker error (bit
16), which stay set until cleared through MARKER_CLEAR or by a core reset.

Warm-up
=======

The lane SRAMs hold nothing valid after a reset or a realignment. Every sample that enters L1 while
the lane is not aligned is warm. After that, a 9-bit counter saturating at 256 counts error-free
aligned samples. It restarts at 0 with the sample that aligns or realigns the counter and with the
slot-0 sample whose marker is missing, and a sample is warm when the count is below 256 as it enters
L1. The warm-up thus lasts exactly 256 samples from the sample that started it. For a warm sample
every SRAM read datum (history, I/Q and fit) is forced to 0 as it leaves its read register. Writes go
on with data computed from the zeroed reads, so after one full turn every
word has been written. A warm sample sets ``sum_out_warmup``, and the tracker drops its window. The
lane's ``warmup`` status is the warm flag of the sample in L2.

Fit formats
===========

The formats follow from the longest fit, 65,535 turns (n = 0 to 65,534). The log magnitude m has
an LSB of 2^-8 and stays below 16 log2 units (Q4.8 in 12 bits). The intercept a has LSB 2^-10 in 16 bits, a range of plus or minus
32 log2 units, with two bits below m's LSB. The slope b has LSB 2^-20 log2 units per turn, a range of
plus or minus 0.03125 per turn, which is an e-folding growth time of 46 turns at the limit. One LSB of
b over the longest fit moves a + b n by 0.0625. The product b n is 32-bit signed with LSB 2^-20. The
residual e has LSB 2^-12 in 18 bits (plus or minus 32). kb falls from 1 at n = 1 to 6/((n+1)(n+2)) =
1.4e-9 at n = 65,534, and ka from 0.167 at n = 2 to 3.1e-5, so a 12-bit mantissa (1024 to 2047)
with a shift of 0 to 30 covers both, and the 5-bit shift field leaves one code spare.

At late n the exact increments kb e and ka e are far below half an LSB of b and a. Rounding to
nearest then gives 0 in every turn and freezes the fit. Dithered rounding keeps each increment
unbiased, so the fit follows the exact least-squares line on average at the cost of a small added
noise. The fit-range study (model/fit_study.py) compares the fixed-point fit with a double-precision
least-squares fit of the same Q5.8 input. Dithered figures are the mean, the standard deviation and
the largest magnitude over 1,000 dither seeds. Errors are in LSBs of b (2^-20 log2 units per turn)
and of a (2^-10 log2 units). The step case shows the freeze, since rounding to nearest leaves b at 0.

.. list-table:: Fit error against exact least squares, in LSBs of b and a (fit-range study)
   :header-rows: 1

   * - case
     - turns
     - rounding
     - b error, mean
     - b error, std
     - b error, max
     - a error, mean
     - a error, max
   * - b = 0.03 per turn
     - 550
     - dithered
     - -0.16
     - 4.92
     - 18.32
     - 0.16
     - 8.01
   * - b = 0.03 per turn
     - 550
     - nearest
     - -6.32
     - 0
     - 6.32
     - 1.01
     - 1.01
   * - b = 2.44e-4 per turn (m rises by 16)
     - 65,535
     - dithered
     - -0.01
     - 0.52
     - 2.00
     - -5.69
     - 114.12
   * - b = 2.44e-4 per turn (m rises by 16)
     - 65,535
     - nearest
     - 9.00
     - 0
     - 9.00
     - -1.12
     - 1.12
   * - growth time 100,000 turns
     - 65,535
     - dithered
     - -0.03
     - 0.50
     - 2.13
     - -3.47
     - 96.00
   * - growth time 100,000 turns
     - 65,535
     - nearest
     - 0.87
     - 0
     - 0.87
     - 0
     - 0
   * - m steps from 4 to 5 at n = 20,000
     - 40,000
     - dithered
     - -0.59
     - 2.21
     - 6.68
     - 11.68
     - 275.02
   * - m steps from 4 to 5 at n = 20,000
     - 40,000
     - nearest
     - -39.32
     - 0
     - 39.32
     - 255.98
     - 255.98
   * - constant m = 8
     - 65,535
     - dithered
     - 0
     - 0
     - 0
     - 0
     - 0
   * - constant m = 8
     - 65,535
     - nearest
     - 0
     - 0
     - 0
     - 0
     - 0

b saturates at plus or minus 0.03125 log2 units per turn. A fit whose b has reached the limit must be
treated as out of range. The fit should start after the demodulator has settled, since I and Q
follow a change with a time constant of 16 turns. A fit in GROW therefore needs at least 16 turns of
DAMP1 before it.

Over a short fit the dither noise is a sizeable part of the rate. In the grow-damp run the lane fits
each selected bunch over the 256 turns of GROW, at a rate of about 1,600 LSBs of b. Replayed with
independent random dither sequences, b scatters there with a standard deviation of 1.8% of the rate
in every bunch, so one bunch lies outside 2% of the exact least-squares slope in about 28% of
sequences, and the worst of the 8 bunches lies within 2% in 7.5% of them. The log magnitude of release
1.2 and the fit's recursion in real arithmetic, on the same turns, lie within -0.17% to +0.53% of it
(``make eco-grow-damp-study``, runs/grow-damp-study.rst). Nearly all of the scatter comes from the
rounding of a: with a alone dithered it is 1.82% to 1.87%, with b alone 0.11% to 0.13%. Each
rounding of a to its LSB of 2^-10 moves the intercept, and the later turns take part of that step
into b. A rate of one bunch within 2% needs a longer fit, the mean over several bunches, or a finer
a: the same 32-bit word split into an 18-bit a (LSB 2^-12) and a 14-bit b (LSB 2^-18), with the same
ranges, would scatter b by 0.62% to 0.68% and keep the worst of the 8 bunches within 2% in 95% of
sequences. The fit word and its formats are unchanged.

The lane's a and b are compared exactly with the bit-accurate model in the testbench's fit run.

Clocking, scan and clock gating
===============================

============  ============================================  =========================  ==================
clock         source                                        period                     use
============  ============================================  =========================  ==================
``clk``       pin at the north centre                       8.40 ns (func), 40.0 ns    everything but the
                                                            (shift)                    AXI slave
``axi_clk``   ``clk`` through the clock gate enabled by     16.80 ns                   AXI slave and its
              ``axi_aclken``                                                           registers
============  ============================================  =========================  ==================

``axi_aclken`` is the clock enable of the synchronous AXI interface. It is a ``clk`` input, high in
the core cycle whose closing edge is an ``axi_clk`` edge, so the block receives the phase of the
divided clock at its boundary and needs no divider. Nothing is asynchronous.

Every clock gate is the wrapper ``bbfb_clock_gate`` around sg13g2_slgcp_1, with its test enable driven
by ``scan_en`` or ``test_mode``. Gates serve ``axi_clk`` and the enable-gated register banks (the lane
coefficient sets and the top's selection list). In the shift mode ``scan_en`` and ``test_mode`` are 1
and ``clk`` runs at 25 MHz. Every flop is a scan flop. There are 10 chains, two per lane and two for
the top's own flops. The lane does not register ``clk``, ``scan_en``, ``test_mode`` or ``scan_in``,
since a registered scan enable would itself shift. The SRAM wrappers tie off the BIST pins, set
A_DLY and B_DLY to 1 and the bit masks to all ones.

The top's own chains, 8 (east half) and 9 (west half), are stitched by location after placement and
stitched again once the clock trees are built (flow/top/scan_chains.tcl). The second time each clock
tree's flops stay together, the band tree's and each gated tree's, and the trees follow one another
in the order of their mean clock arrival at the fast corner, latest first. A hop from one tree into
another therefore always runs from a later tree into an earlier one, so the capture clock is not the
later one and the hop's skew adds to its hold margin; within one tree a hop runs between neighbours
on the same branches. This order was chosen in place of lockup latches, which would add latches to
the netlist and their own timing in the shift mode. The clock tree stage writes the order with each
tree's flops and mean arrival (reports/4_1_scan_order.rpt) and stops if a hop runs into a later
tree. Release 1.0, stitched by location alone, had its least hold margin (+0.036 ns) on such a hop,
from ``u_nco/phase[22]`` on the band tree into ``u_axi_slave/s_axi_rdata[25]`` behind the AXI clock
gate, whose clock arrived 0.18 ns later.

Size
====

Both levels are synthesized with their hierarchy kept, so the cells can be counted by unit. The
tables give the synthesis of the RTL at commit 12ca30a (``make lane-synth`` and ``make top-synth``),
after the lane's slot-count change and the top's distributed reset, counted from the Yosys statistics
by scripts/size_table.py.
Logic cells exclude buffers, delay cells and ties, which placement removes and repair adds again.
Cell area is the standard-cell area at synthesis, buffers included and SRAMs apart.

.. include:: size_lane.inc

The lane has 17,388 logic cells against the 17,000 estimated at TAPS = 6. The growth fit and the
filter hold three quarters of them. The fit computes b n (16 by 16 bits), the two gain products
mant e_sat (12 by 18 bits) and two dithered roundings with a shift of 0 to 30, pipelined from L5 to
L11. The filter has six registered products of 8 by 16 bits and their adder tree over L4 to L6. The
demodulator holds the two products x cos and x sin and the two low-pass updates. The readout and
coefficient units are mostly registers, for the 64-bit reply and the two sets of six 16-bit
coefficients.

.. include:: size_top.inc

The top has 20,669 logic cells against the 13,000 estimated, 59% more, and 313,449 um\ :sup:`2` of
cells at synthesis against the 206,000 um\ :sup:`2` planned. Most of the difference lies in the
units below, whose width follows from one sample per cycle and lane.

- The capture compares the slot with all 64 list entries in every cycle and packs up to four
  selected bytes per cycle into 64-bit words, because the four lanes deliver one byte each in the
  same cycle.
- The NCO and the tracker each run a 16-iteration CORDIC at one iteration per cycle, whose 18-bit
  shifts by the iteration count are barrel shifters. The NCO also shifts the loop error by ki_shift
  and kp_shift over 32 bits.
- The register file holds 755 registers, 640 of them for the selection list, and the read
  multiplexer over them.
- The kick merge forms A cos in two registered halves, adds and saturates four 16-bit kicks per
  cycle, and carries them through four 64-bit register stages (T8 to T11).
- The fit gain's shift-and-add multiplier and restoring division produce the mantissa and shift of
  both gains within half a turn.

The top's floorplan is sized from these cells (`Top`_).

Floorplan
=========

Lane
----

The lane holds four 2P 256x32 macros of 702.83 x 136.97 um, 385,067 um\ :sup:`2` in all. The
width is at least the two history macros side by side, 2 x 702.83 + 14.00 um gap = 1,419.66 um. Core
margins of 9.60 um (west, east) and 11.34 um (north, south) take the place of the platform's
17.5 um. The outline is sized from the cells of the first routed lane, which took
326,893 um\ :sup:`2` after repair and routing (lane-signoff-7) and, with the macros, filled 57.1% of
the core of its 1,440.00 x 899.64 um outline. At 52% they need 1,369,154 um\ :sup:`2` of core. On
the site and row grid near 1.6:1 the die is therefore 1,509.60 x 941.22 um, 3,145 sites of 0.48 um
by 249 rows of 3.78 um (1.60:1). The core of 1,490.40 x 918.54 um holds 243 rows of 3,105 sites,
which the cells of lane-signoff-7 and the SRAMs fill to 52.01%. Width and height on the site and row
grid keep the pins of mirrored copies on the routing tracks. `make measure-lane-area` repeats the
derivation on the routed lane and holds its utilization within 1.5 points of 52%.

In the lane's own R0 frame the outer edges are north and west. All macro pins lie on one long edge.
The macros are placed from the core's north-west corner down.

==========  ===========  ================  ==============================================
macro       orientation  origin (um)       pin edge
==========  ===========  ================  ==============================================
history 0   R0           (9.60, 792.91)    south, facing a 64.26 um channel
history 1   R0           (726.43, 792.91)  south, facing the filter datapath
I/Q         MX           (9.60, 591.68)    north, sharing the channel under history 0
fit         R0           (9.60, 440.71)    south, facing the west datapath
==========  ===========  ================  ==============================================

The history row leaves 70.74 um of core east of history 1, which is open to cells. A strip
narrower than 40 um there would be blocked.

The filter datapath fills the east half between the history row and the port region, and the
demodulator, log and fit datapaths the west half. Every signal port lies on the south edge within
600 um of the south-east corner (x from 909.60 to 1,500.00 um), 316 pins on Metal2 and Metal4. The
clock pin is on the south edge at x = 879.84 um on Metal2, 29.76 um west of the port region. Signals
use Metal1 to Metal5.

The grid is Metal1 rails under TopMetal1 straps 2.2 um wide at a pitch of 75.6 um, which are the
lane's supply pins. Metal5 straps 2.0 um wide at a pitch of 20 um run only across the SRAMs, where
they take the macros' Metal4 supply pins up to TopMetal1. Metal5 straps across the whole core failed
the grid generator's channel repair, so the core has none.

Top
---

The lanes sit 2 x 2 around a central cross. The vertical arm is a plain channel of 83 sites,
39.84 um wide. The horizontal arm is a band for the top logic and the capture SRAMs. The top's
standard cells take 320,931 um\ :sup:`2` at the floorplan stage (20,641 logic cells, see `Size`_),
and the two 1P 512x64 macros of 784.48 x 191.34 um take 300,205 um\ :sup:`2`. The band holds them
at 52% after the cells grow by 40% in scan insertion, repair and the clock tree, which is what the
first routed top showed (320,554 um\ :sup:`2` at the floorplan, 449,797 um\ :sup:`2` routed):

  (1.40 x 320,931 + 300,205) / 0.52 = 1,441,362 um\ :sup:`2`.

Over the die width of 2 x 1,509.60 + 39.84 = 3,059.04 um this needs 471.18 um, so the band is 125
rows, 472.50 um. It is never made less than 90 rows, which keep room in front of the SRAMs and for
the tree. The die is 2 x 941.22 + 472.50 = 2,354.94 um high, 7,203,858 um\ :sup:`2`.

=========  ===========  ====================  ================================================
instance   orientation  origin (um)           note
=========  ===========  ====================  ================================================
lane 3     MX           (0, 0)                south-west
lane 2     R180         (1,549.44, 0)         south-east
lane 0     R0           (0, 1,413.72)         north-west
lane 1     MY           (1,549.44, 1,413.72)  north-east
capture 0  R0           (60.42, 1,213.38)     west end of the band, pins facing south
capture 1  MY           (2,214.66, 1,213.38)  east end of the band, pins facing south
=========  ===========  ====================  ================================================

The band spans y = 941.22 to 1,413.72 um. The capture macros lie flat against its north edge, 9.00
um below the lanes and 60.42 um (west) and 59.90 um (east) in from the die edges, with 272.16 um of open band in front of their
pins, and end 34.94 um (west) and 35.46 um (east) short of the H-tree tap runs at x = 879.84 and 2,179.20 um. The strips beside
them carry the band-edge pins, which run the whole height of the band. With the 209 east pins below
capture 1 alone, global routing overflowed at the east edge. The SRAM outputs go straight into
registers that are placed under their pins (6.4 ns clock-to-output at the slow corner). The lanes'
port regions open into the band near its centre, where the ADC input registers, kick merge, tracker, NCO, fit gain,
sequencer and capture packer sit.

==========  ===================================  ==============================================
edge        pins                                 place
==========  ===================================  ==============================================
north       ``clk`` (x = 1,529.28), ``rst_n``,   inside the channel, Metal2 and Metal4
            ``axi_aclken``, ``adc_*`` (36)       alternately, about 0.96 um apart on each
south       ``kick_data``, ``kick_marker`` (65)  inside the channel, as north
west        ``xbus_in`` (72)                     band, its whole height
east        ``xbus_out``, ``s_axi_*``,           band, its whole height
            ``scan_*``, ``test_mode`` (209)
==========  ===================================  ==============================================

The ADC and kick nets cross the channel with buffers only. The crossing bus runs along the band on
Metal5, which is free over the SRAMs. Top signals use Metal1 to TopMetal1. Power is TopMetal1 straps
in the band and channel and TopMetal2 straps across the whole die, which reach the lanes' TopMetal1
pins. The top is fed at the ends of its TopMetal2 straps on the west and east edges.

Static IR drop is at most 3% per rail, split 1% inside a lane and 2% at the top, since the two add.

Clock tree
----------

``clk`` enters at the north centre. A scripted H-tree (flow/top/cts.tcl places its buffers,
flow/top/htree.tcl draws its wires) runs down the channel on TopMetal1 to the band centre (y =
1,177.47 um), east and west along the band's middle row on Metal5 to x = 879.84 and 2,179.20 um, and
up and down on TopMetal1 to the four lane clock pins, with the same buffer (sg13g2_buf_16) at mirrored
places. The taps must arrive within 100 ps of each other. The top's own registers and SRAMs hang on a
separate tree, balanced to the lanes' registers, and the clock gates on a third one, which starts
ahead of the register tree's delay, so that the registers behind each gate and its own tree arrive
with the others. A delay ahead of each gate makes up the difference between the gated trees. Both
trees take the clock from the last trunk run, from two buffers just above the centre buffer. Every
clock net drives at most 8 pins, the cells' fanout limit.

==========================  ==============================  =====================================
net                         from, to                        wiring
==========================  ==============================  =====================================
``clk_htree_trunk_1`` to    root (2 rows below the north    TopMetal1 down the channel, 378 to
``_3``                      pin), two trunk buffers, the    393 um each, at 1.15 or 10.85 um from
                            centre buffer and the two       the trunk buffers' west edge; the
                            tree buffers                    trunk buffers face alternate ways, so
                                                            consecutive runs lie side by side
``clk_htree_centre``        centre buffer to the two arm    TopMetal1 down one row at the die's
                            buffers                         centre line, Metal5 14.3 um along the
                                                            middle row
``clk_htree_west``,         arm buffer to branch buffer     Metal5 622.9 um along the middle row
``clk_htree_east``
``clk_htree_tap_west``,     branch buffer to the clock      TopMetal1 233.25 um up and 233.25 um
``clk_htree_tap_east``      pins of the lanes above and     down at the pins' x; a stack down to
                            below                           Metal2 3.0 um outside each lane edge
                                                            and a 3.5 um Metal2 piece into the pin
==========================  ==============================  =====================================

Via stacks stand only where a run meets a pin. On a buffer they stand on the pin itself: two Via1
cuts on the input pin, or four up one finger of the output pin, then 2 x 2 arrays of Via2 to Via4
and one TopVia1 where the run is on TopMetal1. At a lane pin the stack stands 3.0 um outside the
lane's edge, clear of the lane's TopMetal1 obstruction by the layer's spacing, and a Metal2 piece
runs from it into the pin. The only other TopVia1 joins the centre net's TopMetal1 drop to its
Metal5 run on the die's centre line. The wiring is drawn from the buffers' and pins' places, found by
query, so the west and east halves are mirror images, and so are the runs up and down to each pair
of lanes. The H-tree buffers are placed LOCKED, and the buffers and nets are marked don't-touch, so
no repair resizes, moves or buffers them. From clock tree synthesis to detailed routing the H-tree
nets are special wiring, which the global and detailed routers do not change, with routing blockages
beside each run that hold the signal router to the rule's spacing. The parasitics
estimate of those stages leaves special wiring out, so each net carries its drawn wire capacitance
as a load (its resistance is left out there: at most about 5 ps a stage on a Metal5 arm). The final
stage removes the blockages, since a check of the routed database reads a wire inside a blockage as
a short, and turns the wiring into the nets' own routing, which extraction and sign-off read; the
ECO stage times on sign-off's extraction, turns the wiring back into special wiring with its
blockages while it reroutes, and removes them and turns it into routing again before it saves.

The wiring follows the non-default rule HTREE. Its widths come from the wires' RC against the
buffer: sg13g2_buf_16 drives with about 270 ohm at the slow corner (the slope of its delay table
between 0.37 and 1.04 pF). A 623 um Metal5 arm at the least width of 0.20 um would have 320 ohm (0.103
ohm per square), more than its driver; at 0.80 um it has 80 ohm and 58 fF. Its resistance then adds
about 4 ps to its stage (80 ohm times half its own capacitance and the 16 fF input it drives), and
its capacitance about 16 ps through the driver. TopMetal1 at its least width of 1.64 um has 0.013 ohm per um, 5 ohm on a trunk run, so wider
wire would only add capacitance. The spacings, 0.80 um on Metal5 (the least is 0.21 um) and 3.28 um on
TopMetal1 (twice the least), keep the coupling to signal wires small against the wires' own
capacitance. Current does not bind: the largest H-tree net, a tap with 52 fF of wire and two 95 fF
lane pins, draws 39 uA on average at the fast corner (C V f at 1.32 V and 119 MHz), against 1.6 mA for
a 0.80 um Metal5 wire, 25 mA for TopMetal1, 0.4 mA for a Metal2 piece and 0.8 mA or more for each via
array (the technology LEF's DCCURRENTDENSITY AVERAGE). A clock net's current flows both ways, so its
root-mean-square value is larger: at a 50 ps edge the branch buffer's output carries about 0.8 mA
RMS, which is why its output pin gets four Via1 cuts (1.6 mA at the average limit). The technology
LEF gives no RMS or peak limits, so the H-tree is not checked against them.

The power grid leaves room for the tree. The TopMetal1 straps, 2.20 um wide, stand in pairs about
centre lines 75.60 um apart, one of them on the die's centre line, with 20 um between the two straps
of a pair; the TopMetal2 straps are 6.00 um wide at the same pitch. In
the channel the pair's gap holds the trunk runs, 4.3 um from either strap, and every pair in the band
stays at least 17 um from the tap runs. The trunk buffers' and the arm buffers' via stacks lie clear
of the straps' stacks.

``make measure-taps`` also reads the H-tree's wiring from the routed top. It finds the nets named
``clk_htree_*`` and reports the wire length of each net on every routing layer and its vias on every
cut layer, from regular and special wiring alike. A shape on Metal1 to Metal4, or a via, is pin
access when its bounding box lies inside the box of one of the net's pins grown by 6 um. Every other
shape is part of the run and must be on Metal5 or TopMetal1, and a via between those two layers must
join a Metal5 run to a TopMetal1 run. The measurement fails when fewer than the eight H-tree nets are
found, when one of them has no wiring, or when any run shape lies on another layer. The routed top of
release 1.0, whose trunk and tap branches run on Metal4, fails it with 377 to 470 um of Metal4 on
each of those nets.

The budget is about 1.8 ns to the taps and 1.5 ns inside a lane, 3.3 ns against the 5.1 ns limit on
insertion delay. Flat skew is at most 0.8 ns and hold buffers stay under 10% of the cell area. Lane
hops and lane-to-top paths launch and capture on different branches, so each ns of branch delay costs
about 0.1 ns of hold margin under 5% OCV, and the tree is kept short for that reason.

Every port budget counts from one reference, the mean clock arrival at the top's registers, in the
constraints (``at_mean_arrival``) and at sign-off alike. The output registers of ``kick_*`` (T11) and
``xbus_out`` are on the balanced tree like every other register. Their outputs must reach
``xbus_out`` within 8.40 - 4.20 - 0.25 = 3.95 ns and ``kick_*`` within 8.40 - 3.40 - 0.25 = 4.75 ns
of the mean arrival.

The block's insertion delay is therefore not part of its port budgets. The integrator provides the
chip's clock at the ``clk`` pin early by that insertion delay, so that the mean arrival at the
registers falls on the chip's clock edge, and times the ports against the block's clock latency as
given in its timing views. The specification's target for that latency is about 3.3 ns at the slow
corner, within the limit of 5.1 ns.

The three AXI ready outputs are driven by ``axi_clk`` registers alone and are ordinary ``axi_clk``
outputs. A ready gated by a ``clk`` register would start at a ``clk`` edge one period before the
capturing ``axi_clk`` edge against a budget that leaves no time for it, and no clock placement meets
both setup at the slow corner and output hold at the fast corner for such a path. The readies
therefore fall at the first ``axi_clk`` edge that sees the stretched core reset, and a transfer taken
at that edge is refused with SLVERR (interface specification, AXI4-Lite slave section). The readies'
output budgets are timed at both corners by sign-off's slack check on the routed top.

Lane port budgets
-----------------

The lane is closed once for all four placements against the budgets below. Each is set against the
mean clock arrival at the lane's registers (``at_mean_arrival`` in the lane constraints), so the
lane's own insertion delay is not charged to its ports, and each is a share of the period, so the
shift mode keeps the same shares.

A path from a register in one block to a register in another has three parts: the launching side
from its register to its port, the route between the ports, and the capturing side from its port to
its register. For an output budget O, an input budget I, the period T and the setup uncertainty U,
the launching lane has T - O - U and the capturing lane T - I - U. The flat path is charged U only
once, so the route and the difference between the two clock arrivals share O + I - T + U. Where the
top is one side it has no budget of its own, and its register and the route keep what the lane
leaves.

.. list-table:: Lane port budgets, times for the 8.40 ns period
   :header-rows: 1
   :widths: 30 16 27 27

   * - ports
     - budget
     - inside the lane
     - outside the lane
   * - ``sum_in_*``
     - input delay 50% (4.20 ns)
     - 3.95 ns from the port through the adders to the ``sum_out`` register
     - previous lane's register and the route
   * - ``sum_out_*``
     - output delay 75% (6.30 ns)
     - 1.85 ns from the register to the port
     - route and the next lane's adders
   * - registered inputs (``sample_*``, ``rst_n``, ``chain_head``, per-turn controls, ``cfg_*``,
       ``readout_req``, ``readout_slot``)
     - input delay 60% (5.04 ns)
     - 3.11 ns from the port to the port register
     - top register and the route from the band
   * - registered outputs (``kick_*``, ``capture_data``, ``warmup``, ``marker_error``,
       ``readout_*``)
     - output delay 60% (5.04 ns)
     - 3.11 ns from the register to the port
     - route to the band and the top's register
   * - ``scan_en``, ``test_mode``
     - input delay 20% (1.68 ns)
     - 6.47 ns for the buffer tree to every scan flop and clock gate
     - chip pin and the top's buffers
   * - ``scan_in``, ``scan_out``
     - 60% of 40 ns (24.0 ns), shift mode only
     - 15.75 ns from the port to the first flop, or from the last flop to the port
     - the route from and to the top's east pins

Sum hop
~~~~~~~

Each hop adds the lane's I' and Q' to the incoming sums in two 20-bit adders side by side and
passes the result from one lane to the next in the same cycle. The adders take ``sum_in_*`` straight
from the port, so the capturing lane needs the larger part. At 50% it has 3.95 ns for the input
buffers, the carry chain and the setup. This is the lane's worst path (``sum_in_q[1]`` to
``u_sum_hop/sum_out_q[19]`` at +0.072 ns in lane-signoff-7), so the input share cannot grow. The
output register drives its port through buffers only and needs no more than 1.85 ns. Between the
lanes the route and the clock difference share 6.30 + 4.20 - 8.40 + 0.25 = 2.35 ns. The clock
difference is the tap spread and the 5% OCV on the branches that the two lanes do not share, about
0.1 ns for each ns of such branch.

The hop length follows from the lane outline and the top's floorplan rule. Lanes 0 and 1 face each
other across the channel on the band's north edge, lanes 3 and 2 on its south edge, and lanes 1 and
2 face each other across the band. A pin at x in the lane's own frame lies at x in lanes 0 and 3
and at 3,059.04 - x in lanes 1 and 2, since both of those are mirrored in x. A hop along one edge
is therefore 3,059.04 - x_out - x_in long (Manhattan, pin to pin), and the hop across the band
472.50 + abs(x_out - x_in), where the port region bounds x to 909.60 to 1,500.00 um. The pin placer
put the sum pins within 110 um of the region's west end in the first outline. The last column gives
the lengths for that pin order.

.. list-table:: Sum hop at each placement
   :header-rows: 1
   :widths: 7 8 15 20 15 12 11 12

   * - lane
     - orientation
     - origin (um)
     - port region in the top (um)
     - hop
     - shared clock path
     - length by the rule (um)
     - length at the first pin order (um)
   * - 0
     - R0
     - (0, 1,413.72)
     - x = 909.60 to 1,500.00, y = 1,413.72
     - to lane 1, across the channel
     - to the centre buffer's output
     - 59.04 to 1,239.84
     - 1,037 to 1,238
   * - 1
     - MY
     - (1,549.44, 1,413.72)
     - x = 1,559.04 to 2,149.44, y = 1,413.72
     - to lane 2, across the band
     - to the east branch
     - 472.50 to 1,062.90
     - 474 to 572
   * - 2
     - R180
     - (1,549.44, 0)
     - x = 1,559.04 to 2,149.44, y = 941.22
     - to lane 3, across the channel
     - to the centre buffer's output
     - 59.04 to 1,239.84
     - 1,037 to 1,238
   * - 3
     - MX
     - (0, 0)
     - x = 909.60 to 1,500.00, y = 941.22
     - to the tracker in the band
     - to the last trunk run's driver, where the top's trees branch off
     - set by the placement of the tracker's input register
     -

The two hops across the channel are the longest and share the least clock path. Lane 0's
``sum_in_*`` and every lane's ``chain_head`` are constants in the top and are not timed.

Top and lane groups
~~~~~~~~~~~~~~~~~~~

The reset, the sample, the per-turn controls, the configuration writes and the readout request are
registered at the lane's port, so the lane needs only its input buffers within 3.11 ns. Apart from
each lane's own sample byte, ``cfg_valid`` and ``readout_req``, each of these nets is driven by one
register in the band and reaches all four port regions, which span 1,239.84 um along the band and
472.50 um across it. The top therefore keeps 60% for its register and that route.

The kick and capture outputs leave L7, the status outputs their own registers and the readout reply
the register behind L11. Each is captured by one register in the band (T8, the capture's byte
register, the sequencer's flag registers and the readout control). The lane's 3.11 ns covers a
clock-to-output and buffers, and the top's 5.04 ns the route from the port region to its register.

In the shift mode the scan ports take 60% of 40 ns. Each lane's chains run from the top's east pins
straight to its port region, more than 2 mm for lanes 0 and 3, and the top's 24.0 ns covers that
route. ``scan_en`` and ``test_mode`` fan out inside the lane to every scan flop and clock gate, so
the lane's buffer tree gets 80%. Of the 1.68 ns outside, the top's constraints give 0.84 ns to the
chip and keep the rest for the top's buffers. In sign-off both are constants of the mode.

Every budget has a minimum delay of 0 at the mean arrival, so each side meets hold against the mean
by itself, and the flat path adds the route to that margin. What remains must cover the clock
difference, which is largest on the two hops across the channel.

Closure at the four placements
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The flat timing of both levels checks every lane-to-lane and lane-to-top group at each placement.
The table gives the worst setup and hold slack of each group at the slow and fast corners as
runs/measure/port_groups.csv records them. Its source column names the run and the report that each
row comes from.

.. csv-table:: Worst slack of the lane's port groups at each placement
   :file: ../runs/measure/port_groups.csv
   :header-rows: 1
