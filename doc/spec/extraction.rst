Window rings and extraction
---------------------------

Window ring
~~~~~~~~~~~

Each stream has a ring of 2,560 words (the capacity of five EBR in
512 x 36 mode, 40 EBR for the eight streams). The ring stores window samples
only, one word ``{i[15:0], q[15:0]}`` per decimated sample. The ring is
divided into five blocks of 512 words, and a window starts at the beginning
of block ``b`` (ring address ``512 b``). The next window of the same stream
starts at ``(512 b + 2048) mod 2560``, four blocks further on. A new window
therefore fills the 512 free words before it overwrites the previous window,
which stays intact for 512 decimated samples (200 us) after the new window
starts. The four streams of a group always have the same window sequence and
the same block.

The window of a group in millisecond ``m`` starts at decimated index
``delay`` of that millisecond (``0 <= delay <= 2559``) and takes 2,048
consecutive samples of each of the four streams, so a window with
``delay > 512`` ends in the next millisecond.

Window timing
~~~~~~~~~~~~~

The window rings read both group FIFOs whenever they hold an entry. The
decimated index ``n`` of a group is 0 on the stream-0 entry that carries the
marker and counts up by one on every later stream-0 entry, wrapping after
2,559. Before its first marker a group starts no window. Reading the marker
entry raises ``ms_marker[g]`` for one cycle.

The occasion timing presents the arm of the next millisecond (``arm_valid``,
``arm_delay``, ``arm_record``, ``arm_last``) before that millisecond's marker,
and the window rings take it, with the stream mask ``arm_stream_valid``, when
they read the marker. The design holds the mask high. A late arm
(``arm_late[g]``, see Occasions, Windows) is taken from the same outputs at
once, in the millisecond already running. It comes only after a marker that
took no arm, so no other arm waits then. The window starts on the stream-0
entry with ``n = delay``, or for a late arm on that entry if it is still to
come. When the window ends, every stream of the group reports a finished
window with the record, the last-repetition flag and a valid flag. A
stream's window is valid when its bit of the mask is set and
``group_valid[g]`` is high at the start and stays high to the end of the
window.

An arm waits for its start while ``group_locked[g]`` is high, whatever
``group_valid[g]`` does in the meantime. Every arm taken at a marker or late
and every retired window give exactly one finished window per stream, so
that an occasion always ends. The following cases give a window that is
reported invalid.

==============================================  ==============================
Case                                            Report
==============================================  ==============================
``group_valid[g]`` falls during the window      at once, the window stops
``group_valid[g]`` is low at the start index    at the start index, no window
                                                is written
``group_locked[g]`` falls while an arm waits    at once, no window is written
a late arm comes on or after its start index    at once, no window is written
the next marker arrives before the arm started  at that marker
the start index is reached while the previous   at the start index, the
window still runs                               running window continues
the next window of the group has written 448    that window stays in the queue
samples and the window is still waiting         with its valid flags cleared
a window is retired (``retire_valid[g]``)       at once, or a cycle later when
                                                a marker expires a waiting arm
                                                in the same cycle
==============================================  ==============================

The last case protects the ring. Extraction reads a window at one word per
cycle, far faster than the ring is written, so a window that was taken before
that point is read completely before its first word is overwritten. The
extraction registers the window queue on entry and reads a window's valid
flag two cycles before it takes the window, so a window whose flags are
cleared in those cycles is still read as valid. Its first 64 samples are
then at least 63 writes of its stream away from being overwritten, and the
read passes them in 64 cycles. After every take the extraction waits two
cycles before its next choice, until the registered queue shows the take. Finished
windows wait in a queue of four entries per group, and each stream takes its
own entries in order. An entry that does not fit in the queue is dropped and
flagged on ``win_dropped[g]``, which the schedule checks keep from happening.

Every FIFO entry read after the group's first marker is also given on a
capture tap with its stream, its index ``n`` and ``group_valid[g]``.

Transform arithmetic
~~~~~~~~~~~~~~~~~~~~

The extraction transform and the correlation transform share one arithmetic,
defined here on complex integers. ``R_s(v)`` is the butterfly output
rounding: with the stage scale bit ``s`` set it is ``(v + 1) >> 1``, otherwise
``v``, and the result is saturated to 17 bits. Note that the rounding can
overflow, because ``65535 - (-65536)`` rounds up to 65,536 and saturates to
65,535. ``T(v, w)`` is the twiddle product, exact and then rounded per
component with ``sat17((x + 2^14) >> 15)``. Twiddles are
``w = round(2^15 cos a) + j round(2^15 sin a)`` (17-bit, so ``2^15`` itself is
representable), with ``a = -2 pi m / L`` for the forward transform and
``a = +2 pi m / L`` for the inverse.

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
levels (the radix-2 stage, then BF2I and BF2II of each pair) and the
1,024-point transform has 10. Bit ``l`` of the masks ``EXTRACT_SCALE`` and
``CORR_SCALE`` is the scale bit of level ``l``, the first level being level 0.
Their values are in `Fixed-point constants`_.

Streaming transform core
~~~~~~~~~~~~~~~~~~~~~~~~

The core is a single-delay-feedback pipeline with one butterfly per level and
one three-multiplier twiddle product after the radix-2 stage and after every
BF2II with ``L > 4``. Every operand of the products is at most 18 bits, so
each product takes one MULT18X18D.

=======================  ==================  ==================
Figure                   2,048 points        1,024 points
=======================  ==================  ==================
latency, cycles          2,110               1,076
twiddle products         5                   4
MULT18X18D               15                  12
=======================  ==================  ==================

The latency is counted from the first input of a frame to its first output
and is ``(N - 1) + 2 log2(N) + 8 P + 1`` for ``P`` twiddle products. A
frame that follows immediately, or after any gap, does not change it, and the
last frame of a burst comes out without a following frame.

Extraction transform
~~~~~~~~~~~~~~~~~~~~

One streaming 2,048-point transform takes one sample per cycle. Its input is
the 2,048 window words in ring order, ``i`` and ``q`` sign-extended to 17 bits.
It transforms the eight windows of a millisecond in 16,384 cycles when all are
ready.

Extraction takes finished windows in the cyclic order group A streams 0 to 3,
group B streams 0 to 3, starting after the stream it took last, so the group
whose windows end first is extracted first. A stream whose bin store entry is
still held is skipped and taken again when it comes round after its release.
The bins ``k = -512 .. 511`` (transform outputs with index below 512 or from
1,536) are written to the bin store at address ``k mod 1024``. The other
1,024 outputs are discarded. An invalid window is not transformed. It takes
its bin store entry like a valid one, with the valid flag clear, so that the
engines skip it and its occasion can end.

Bin store
~~~~~~~~~

Each stream has 1,024 words of 36 bits (two EBR) at address ``k mod 1024``,
holding ``{2'b0, re[16:0], im[16:0]}``. A stream's entry is held from the
start of its extraction until ``bins_release[s]``, and it carries the occasion
record number, the valid flag and the last-repetition flag. ``bins_ready[s]``
rises in the cycle after the last bin is written (at once for an invalid
window) and falls in the cycle after the release.

Each stream memory has two ports. Port a is written by extraction while the
entry is held and not yet ready, and otherwise read by engine 0 or engine 2.
Port b is read by engine 1 or engine 3. The data of a read is on ``rd_data``
four cycles after ``rd_stream``, ``rd_addr`` and ``rd_active``. Addresses and
writes pass two registers on the way in, the second beside the memory,
because the engines sit at the four corners of the die.

==============  ======  ====  ================================================
Signal          Width   Dir   Meaning
==============  ======  ====  ================================================
``rd_stream``   4 x 3   in    stream of each engine
``rd_addr``     4 x 10  in    bin address of each engine
``rd_active``   4       in    the engine reads in this cycle
``rd_data``     4 x 34  out   ``{re, im}``
==============  ======  ====  ================================================

``rd_active`` settles which engine owns a port when two engines name the same
stream. An engine that has finished a stream keeps naming it, and the other
pair of engines may be reading that stream at the time, so the stream
number alone cannot decide. Two active engines on the same port of one
memory, more than two on one stream, a read of an entry that is not ready,
and an extraction write outside the entry's extraction stop the simulation.
