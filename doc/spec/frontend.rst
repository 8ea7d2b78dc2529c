Front end
---------

Each group has one front end in its own link clock domain. One oscillator
serves the four streams of the group, because every stream of a group belongs
to the beam that owns the window. The mixer and the three decimation stages
are time-shared between the four streams and between I and Q. Four link
cycles per input sample make the sharing regular. The arrangement follows the
down-conversion practice of *Signal Processing Implementation Analysis for
FPGA-based AgileDARN Radar Digital System* (sections 1.2, 2.2.1 and 2.2.3):
host-loaded parameters, a numerically controlled mixer, and decimating
filters split into stages whose multipliers are shared by time division.

Oscillator
~~~~~~~~~~

======================  ========  =============================================
Quantity                Width     Definition
======================  ========  =============================================
frequency word ``f``    32 s      cycles per link sample times 2^32
drift word ``d``        32 s      cycles per link sample squared times 2^56
frequency accumulator   56 s      cycles per link sample times 2^56
phase accumulator       32 u      cycles times 2^32
======================  ========  =============================================

At the retune sample the phase is cleared and the frequency accumulator is
loaded with ``f * 2^24``. For every link sample ``i`` from then on, the phase
``phi`` is used for sample ``i``, then ``phi += facc[55:24]`` (modulo 2^32) and
``facc += d`` (modulo 2^56). After a reset, and so before the first retune,
both accumulators are zero. A signal at ``+f`` comes out of the mixer at DC.

The sine and cosine come from a 4,096-entry wave at index ``p = phi[31:20]``,
``cos = round(32767 cos(2 pi (p + 0.5) / 4096))`` and
``sin = round(32767 sin(2 pi (p + 0.5) / 4096))``. The half-step offset makes
the quarter wave symmetric and the phase truncation unbiased. The wave is
stored as the quarter wave ``qw[j] = round(32767 sin(2 pi (j + 0.5) / 4096))``
for ``j = 0 .. 1023`` (``NCO_QUARTER_WAVE`` in the parameter header, entry 0 in
the least significant bits). With ``e = p[9:0]``, the quadrant ``p[11:10]``
selects the entries:

=============  ================  ================
``p[11:10]``   ``sin``           ``cos``
=============  ================  ================
0              ``qw[e]``         ``qw[1023-e]``
1              ``qw[1023-e]``    ``-qw[e]``
2              ``-qw[e]``        ``-qw[1023-e]``
3              ``-qw[1023-e]``   ``qw[e]``
=============  ================  ================

A retune request carries ``f``, ``d`` and a decimated index ``n_apply``. The
front end applies it at the first link sample with in-millisecond count
``i = 12 n_apply`` after the request is accepted. The DSP domain issues the
request when it reads the marker of the millisecond in which the retune is
due, and ``n_apply`` is at least ``RETUNE_MIN_INDEX = 32``, which leaves
12.5 us for the marker and the request to cross.

Mixer
~~~~~

The mixer derotates by the oscillator phase. With input ``x`` (16-bit I and
Q) and table values ``c`` and ``s``:

* ``yi = sat17((xi c + xq s + 2^14) >> 15)``
* ``yq = sat17((xq c - xi s + 2^14) >> 15)``

``>>`` is an arithmetic shift, so every rounding in this document rounds half
up. ``satN`` clamps to the N-bit two's complement range.

Decimator
~~~~~~~~~

Three FIR stages decimate by 2, 2 and 3. Each stage has symmetric integer
coefficients ``h`` with a DC gain of ``2^S`` (``S = 17``). Inputs of every
stage are 17-bit, so a pre-added pair is 18-bit and each product fits one
18 x 18 multiplier.

===========  ===========  ========================================  =========
Stage        Rate in      Output                                    Width out
===========  ===========  ========================================  =========
1, by 2      30.72 Msps   ``y1[j] = sum_m h1[m] x[2j+1-m]``         17
2, by 2      15.36 Msps   ``y2[l] = sum_m h2[m] y1[2l+1-m]``        17
3, by 3      7.68 Msps    ``y3[n] = sum_m h3[m] y2[3n+2-m]``        16
===========  ===========  ========================================  =========

Stages 1 and 2 round with ``sat17((acc + 2^16) >> 17)``. Stage 3 rounds with
``sat16((acc + 2^(S3-1)) >> S3)``, where ``S3 = 17 - DEC_GAIN_SHIFT``. The
indices are global link-sample indices, so ``y3[n]`` is produced after input
``12 n + 11`` and the filters run across millisecond boundaries without a
reset. A reset need not clear the filter history, because it is flushed
within the ``SETTLE`` outputs that pass before a group's streams are valid
again.

The coefficients, the filter masks, the multiplier count, ``DEC_GAIN_SHIFT``
with the reference input level, the delay and the settling time are given in
`Decimator coefficients`_.

.. include:: decimator_coefficients.rst

Sample crossing
~~~~~~~~~~~~~~~

Decimated samples cross into ``dsp_clk`` through one asynchronous FIFO per
group with Gray-coded pointers. One entry carries one stream sample.

=============  ======  ======================================================
Field          Bits    Meaning
=============  ======  ======================================================
``q``          15:0    Q, 16-bit two's complement
``i``          31:16   I
``stream``     33:32   stream within the group
``marker``     34      first decimated sample of a millisecond (``n = 0``)
=============  ======  ======================================================

The four streams of one decimated index are written in stream order, so the
DSP side reads four entries per 2.56 Msps period and group (one per 12 link
cycles on average). The FIFO holds 16 entries. The DSP side drains one entry
per cycle, so the FIFO never holds more than eight.

Test signals
~~~~~~~~~~~~

The model's generator writes the link samples for verification and for the
loss figure. A preamble is the long format 0 at 30.72 Msps, a cyclic prefix
of 3,168 samples followed by a sequence part of 24,576 samples on 1.25 kHz
subcarriers. The sequence part carries the transform ``y(k)``, ``k = 0 .. 838``,
of the cyclically shifted Zadoff-Chu sequence ``x_u((n + C) mod 839)`` as
defined in TS 38.211, section 6.3.3.1. ``y(0)`` is on the lowest subcarrier and
``y(419)`` at DC, so bin ``k = -419 .. 419`` of a window carries
``y(k + 419)``.

A preamble sent in millisecond ``m`` with delay ``tau`` (in link samples,
possibly fractional) starts its cyclic prefix at link index
``30720 m + tau``. Its sequence part starts at decimated index
``(tau + 3168 + DECIMATOR_DELAY) / 12`` of that millisecond, which is 268 for
``tau = 0``. A 2,048-sample window of that preamble holds preamble samples
only when it starts at decimated index 9 to 264, and a start ``s`` moves the
correlation peak by ``268 - s`` samples.

Noise is complex white Gaussian with ``REFERENCE_RMS`` per component,
independent in every stream. The SNR of a preamble is its mean power over the
noise power in its band of 839 x 1.25 kHz, so a preamble at SNR ``rho`` has a
power of ``rho * 2 REFERENCE_RMS^2 * 839 / 24576`` at the link. Every stream
receives the preamble with its own phase. The beam Doppler ``fD`` (Hz) and
drift ``a`` (Hz/s) rotate every preamble by
``2 pi (fD i / fs + a i^2 / (2 fs^2))`` from link index 0, and a residual
frequency offset of the terminal adds to ``fD``. The words for a retune at
``i_apply`` are ``f = round(2^32 (fD + a (i_apply + 1/2) / fs) / fs)`` and
``d = round(2^56 a / fs^2)``, because ``facc`` steps the phase from one sample
to the next. Link samples are rounded half up and saturated to 16 bits.
