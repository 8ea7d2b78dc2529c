Window rings and extraction
---------------------------

Window ring
~~~~~~~~~~~

Each stream has a ring of 2,560 words of 36 bits (five EBR in 512 x 36 mode).
The ring stores window samples only. A word is ``{4'b0, i[15:0], q[15:0]}``.
The window of a stream starts at ring address ``a``, and the next window of
the same stream starts at ``(a + 2048) mod 2560``. A new window therefore
fills the 512 free words before it overwrites the previous window, which stays
intact for 512 decimated samples (200 us) after the new window starts.

The window of a group in millisecond ``m`` starts at decimated index
``delay`` of that millisecond (``0 <= delay <= 2559``) and takes 2,048
consecutive samples, so a window with ``delay > 512`` ends in the next
millisecond.

Transform arithmetic
~~~~~~~~~~~~~~~~~~~~

The extraction transform and the correlation transform share one arithmetic,
defined here on complex integers. ``R_s(v)`` is the butterfly output
rounding: with the stage scale bit ``s`` set it is ``(v + 1) >> 1``, otherwise
``v``, and the result is saturated to 17 bits. ``T(v, w)`` is the twiddle
product, exact and then rounded per component with ``sat17((x + 2^14) >> 15)``.
Twiddles are ``w = round(2^15 cos a) + j round(2^15 sin a)`` (17-bit, so
``2^15`` itself is representable), with ``a = -2 pi m / L`` for the forward
transform and ``a = +2 pi m / L`` for the inverse.

A transform of ``N = 4^M`` points is a sequence of radix-2\ :sup:`2` stage
pairs on blocks of length ``L = N, N/4, ..., 4``. For each block of length
``L`` at offset ``b``:

1. BF2I: for ``n < L/2``, ``u = x[b+n]``, ``v = x[b+n+L/2]``, then
   ``x[b+n] = R(u + v)`` and ``x[b+n+L/2] = R(u - v)``.
2. BF2II: for each half ``h`` in {0, 1} and ``n < L/4``, with
   ``c = b + h L/2 + n``, ``u = x[c]`` and ``v = x[c+L/4]``, where ``v`` is
   first multiplied by ``-j`` (forward) or ``+j`` (inverse) when ``h = 1``.
   Then ``x[c] = R(u + v)`` and ``x[c+L/4] = R(u - v)``.
3. Twiddle, for ``L > 4``: for each quarter ``q`` and ``n < L/4``,
   ``x[b + q L/4 + n] = T(x[b + q L/4 + n], w_L(n e_q))`` with
   ``e_q = 0, 2, 1, 3`` for ``q = 0, 1, 2, 3``. The product is skipped where
   ``n e_q = 0``.

Each quarter is then an independent block of length ``L/4``. The
multiplications by ``-j`` and ``+j`` are exact. Output ``X[k]`` is found at
position ``bitrev(k)``.

The 2,048-point forward transform starts with one radix-2 stage: for
``n < 1024``, ``x[n] = R(u + v)`` and ``x[n+1024] = T(R(u - v), w_2048(n))``
with ``u = x[n]`` and ``v = x[n+1024]``, followed by a 1,024-point transform
of each half. The product is skipped where ``n = 0``.

Each butterfly level has its own scale bit. The 2,048-point transform has 11
levels (the radix-2 stage, then BF2I and BF2II of each pair) and the 1,024-point
transform has 10. The masks ``EXTRACT_SCALE`` and ``CORR_SCALE`` list the bits
from the first level; their values are in `Fixed-point constants`_.

Extraction transform
~~~~~~~~~~~~~~~~~~~~

One streaming 2,048-point transform takes one sample per cycle. Its input is
the 2,048 window words in ring order, ``i`` and ``q`` sign-extended to 17 bits.
It transforms the eight windows of a millisecond in 16,384 cycles when all are
ready. Streams are extracted in a fixed order per millisecond (group A streams
0 to 3, then group B streams 0 to 3 in the order of their groups' window ends),
and extraction skips past a stream whose bin store entry is still held. The
bins ``k = -512 .. 511`` are written to the bin store. The other 1,024 outputs
are discarded.

Bin store
~~~~~~~~~

Each stream has 1,024 words of 36 bits (two EBR) at address ``k mod 1024``,
holding ``{2'b0, re[16:0], im[16:0]}``. The memory has two read ports, and
extraction writes through the first. A stream's entry is held from the
start of its extraction until every hypothesis of that stream has been read,
and it carries the occasion record number and a valid flag.
