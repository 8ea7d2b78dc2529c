Correlation engines
-------------------

Hypotheses and ownership
~~~~~~~~~~~~~~~~~~~~~~~~

A beam has two root slots ``r`` (roots ``u0`` and ``u1``) and the offsets
``o = -(OFFSETS-1)/2 .. (OFFSETS-1)/2``. Hypothesis ``h = r OFFSETS + o +
(OFFSETS-1)/2`` reads the bins shifted by ``s = o step``. Engine ``e`` owns
every hypothesis with ``h mod 4 = e`` and keeps it in local slot ``h div 4``.

=======  ==============================  ===============================
Engine   Hypotheses, 21 offsets          Hypotheses, 23 offsets
=======  ==============================  ===============================
0        11 (0, 4, ..., 40)              12 (0, 4, ..., 44)
1        11 (1, 5, ..., 41)              12 (1, 5, ..., 45)
2        10 (2, 6, ..., 38)              11 (2, 6, ..., 42)
3        10 (3, 7, ..., 39)              11 (3, 7, ..., 43)
=======  ==============================  ===============================

An engine works stream by stream and, within a stream, in increasing ``h``.
Engines 0 and 1 run one stream ahead of engines 2 and 3, so each bin memory
has at most two readers. A stream that is invalid for a window is skipped by
every engine. The gap between two transforms of one engine is at most 32
cycles, so a transform takes at most 1,056 cycles.

Root sequence
~~~~~~~~~~~~~

For root ``u`` the engine uses ``v = u^-1 mod 839`` (computed when the
occasion record is filled). The preamble's 839-point spectrum is mapped with
its element 0 on bin ``-419``, so bin ``k`` carries element ``j = k + 419``,
and the phase index of bin ``k`` is ``p = 420 (v j^2 + j) mod 839``. In
transform input order (bins ``0 .. 419``, then ``-419 .. -1``) ``j`` runs
from 419 to 838 and on from 0 to 418 without a break, so one recurrence
``p(j+1) = p(j) + d(j)``, ``d(j+1) = d(j) + v`` (both modulo 839) of 839
steps produces it, starting from ``p(419) = (105 v + 629) mod 839`` and
``d(419) = 420``.

The quarter-wave table holds ``qw[j] = round(32767 sin(2 pi j / 3356))`` for
``j = 0 .. 839``. With ``a = 4 p``, quadrant ``c = a div 839`` and remainder
``e = a mod 839``:

======  =================  =================
``c``   ``sin``            ``cos``
======  =================  =================
0       ``qw[e]``          ``qw[839-e]``
1       ``qw[839-e]``      ``-qw[e]``
2       ``-qw[e]``         ``-qw[839-e]``
3       ``-qw[839-e]``     ``qw[e]``
======  =================  =================

The reference is ``ref(k) = cos - j sin``, the conjugate of the root's
frequency-domain sequence up to a constant factor.

Transform input
~~~~~~~~~~~~~~~

Transform input ``m = 0 .. 1023`` is zero for ``420 <= m <= 604``. Otherwise
``k = m`` for ``m <= 419`` and ``k = m - 1024`` for ``m >= 605``, and the input
is ``T(B[(k + s) mod 1024], ref(k))``, where ``B`` is the stream's bin store.
Because ``|k + s| <= 419 + 11 * 8 = 507``, no read leaves the kept bins.

The transform is the 1,024-point inverse transform of `Transform arithmetic`_
with the mask ``CORR_SCALE``, and its output ``z[t]`` (``t = 0 .. 1023``) is
produced in bit-reversed order.

Power and profiles
~~~~~~~~~~~~~~~~~~

``pow[t] = min((re^2 + im^2 + 2^(PS-1)) >> PS, 2^18 - 1)`` for ``PS > 0``
and ``min(re^2 + im^2, 2^18 - 1)`` for ``PS = 0``, where the power shift
``PS = POWER_SHIFT_BASE + ceil(log2(repetitions))``.

Each hypothesis has a profile of 1,024 words of 18 bits (one EBR), written
only by its engine. The first accumulation of an occasion writes ``pow[t]``
and every later one writes ``min(profile[t] + pow[t], 2^18 - 1)``. The update
is a pipelined read-modify-write. An address is visited again only after the
other hypotheses of the engine have been transformed, at least 9,216 cycles
later, so the pipeline holds no forwarding path.
