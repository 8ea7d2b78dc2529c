Front end
---------

Each group has one front end in its own link clock domain. One oscillator
serves the four streams of the group, because every stream of a group belongs
to the beam that owns the window. The mixer and the three decimation stages
are time-shared between the four streams and between I and Q. Four link
cycles per input sample make the sharing regular.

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
``facc += d``. The sine and cosine come from a 4,096-entry wave at index
``p = phi[31:20]``, ``cos = round(32767 cos(2 pi (p + 0.5) / 4096))`` and
``sin = round(32767 sin(2 pi (p + 0.5) / 4096))``, stored as a quarter wave of
1,024 entries. The half-step offset makes the quarter wave symmetric.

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
reset.

The coefficients, ``DEC_GAIN_SHIFT``, the filter masks and the settling time
are listed in `Decimator coefficients`_.

.. include:: spec/decimator_coefficients.rst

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
