Minimum window spacing
~~~~~~~~~~~~~~~~~~~~~~

The commit checks use three derived figures. ``WINDOW_SPACING_MIN`` is the
shortest start-to-start distance between consecutive windows of a stream,
``REPORT_LATENCY`` is the time that the record rule allows for the report
after an occasion's last window, and ``GROUP_SKEW`` is the largest offset
between the two groups' milliseconds. The RTL computes the first two from
``OFFSETS``. One decimated sample is 112.5 / 2.56 = 43.95 ``dsp_clk`` cycles.

=====================================  ===============  ===============
Quantity                               21 offsets       23 offsets
=====================================  ===============  ===============
transforms per stream, busiest engine  11               12
busiest engine per stream (``A``)      11,616 cycles    12,672 cycles
other engines per stream (``B``)       10,560 cycles    11,616 cycles
busiest engine per window (``8 A``)    92,928 cycles    101,376 cycles
first stream extracted (``X``)         4,224 cycles     4,224 cycles
``WINDOW_SPACING_MIN``                 2,115 samples    2,307 samples
report allowance (``REPORT_LATENCY``)  2,604 samples    2,820 samples
``GROUP_SKEW``                         1,280 samples    1,280 samples
=====================================  ===============  ===============

Each engine transform takes at most 1,056 cycles (1,024 inputs and a gap of
32), and the busiest engine owns ``ceil(HYPOTHESES / 4)`` hypotheses. The
first stream of a window is ready for the engines ``X`` after the window ends.
This is 2,048 cycles to read the window into the streaming transform, 2,048
cycles for its output frame and 128 cycles for the FIFO, the ring, the eleven
butterfly levels and five twiddle multipliers of the transform and the bin
store write.

Engine throughput
^^^^^^^^^^^^^^^^^

The checks compare consecutive windows only, so a schedule can hold a run of
windows at the minimum spacing, with the delay falling by
``2560 - WINDOW_SPACING_MIN`` every millisecond. The engines must therefore
finish a window in the spacing itself, or their backlog would grow along the
run:

``WINDOW_SPACING_MIN = ceil(8 A / 43.95)``

With every spacing at least ``8 A``, the engines start each window at most
``X`` after it ends, whichever way the windows before it were placed.

Ring and bin store
^^^^^^^^^^^^^^^^^^

The bin store is single-buffered, so stream ``s`` of window ``n`` can be
extracted only after every hypothesis of stream ``s`` of window ``n - 1`` has
been read. Engines 2 and 3 run one stream behind engines 0 and 1, so the last
stream of a window is released no later than ``X + 8 A + B`` after the window
ends, which the derivation rounds up to ``X + 9 A``. The ring keeps window
``n`` intact until 512 samples after window ``n + 1`` starts, which gives the
condition over two spacings

``S(n+1) - S(n-1) >= 2048 - 512 + (X + 9 A) / 43.95``.

It asks for 4,012 samples at 21 offsets and 4,228 at 23. Two spacings at the
minimum give 4,230 and 4,614, so the throughput rule is the one that binds,
with 218 and 386 samples to spare. Without the 512 free words of the ring the
same condition would need 2,262 samples at 21 offsets, more than the
throughput rule.

Settling
^^^^^^^^

The next window must start ``SETTLE`` samples after the retune that precedes
it, and the retune is at the end of the previous window or at
``RETUNE_MIN_INDEX`` of the millisecond before. The spacing rule leaves at
least ``WINDOW_SPACING_MIN - 2048`` samples (67 and 259) between the end of one
window and the start of the next. A schedule that meets the spacing rule
therefore meets the settling rule whenever ``RETUNE_MIN_INDEX + SETTLE`` is at
most that gap, which with ``RETUNE_MIN_INDEX = 32`` allows ``SETTLE`` up to 35
samples at 21 offsets and 227 at 23. The settling check stays for larger
values.

Report latency and records
^^^^^^^^^^^^^^^^^^^^^^^^^^

Let ``E`` and ``L`` be the ends of the earlier and the later group's last
windows of an occasion, with ``L - E`` at most ``GROUP_SKEW``. The four
streams of a group are extracted 2,048 cycles apart, which is less than
``A``, and engines 2 and 3 run one stream behind with ``B <= A``. The front
pair therefore finishes its last stream no later than
``max(E + X + 8 A, L + X + 4 A)``, and the engines finish all eight streams
no later than

``max(E + X + 9 A, L + X + 5 A)``.

The report is queued at most ``M`` after this bound. The front search pass
starts one transform latency (about 1,100 cycles) after the front pair has
finished its last stream. The back pass and the report builder follow it
directly, because the front pass is longer than ``B``. With the passes ``F``
and ``K`` and the report builder ``R`` of `Search time`_,
``M = 1100 + F + K + R - A``. At 64 entries this is 15,300 cycles at 21
offsets and 16,300 at 23 when ``Ncs`` is 0 or at least 7, and at most 20,100
and 21,500 with the slower rounds of ``Ncs`` from 1 to 6. A report is
therefore queued at most ``X + 9 A + M`` after the later group's last window
ends, which is 1.10 ms at 21 offsets and 1.20 ms at 23, or 1.15 ms and
1.24 ms with ``Ncs`` from 1 to 6.

A record is filled when the earlier group reaches the millisecond before the
occasion and freed when the report is queued. The commit check takes
``REPORT_LATENCY`` as ``X + 9 A`` plus 5,625 cycles, rounded up to samples,
and keeps the record of occasion ``q`` free before occasion ``q + 4`` is
filled with the rule

``2560 (4 period - repetitions) >= delay + 2048 + GROUP_SKEW + REPORT_LATENCY``.

The rule holds whenever the report is queued by
``E + GROUP_SKEW + REPORT_LATENCY``. The bound above meets this when ``M`` is
at most ``GROUP_SKEW`` plus 5,625 cycles (61,875 cycles) and, because
``L <= E + GROUP_SKEW``, when ``M`` is at most ``4 A`` plus 5,625 cycles
(52,089 at 21 offsets and 56,313 at 23). Both leave more than 30,000 cycles.
Note that a report can come later than ``REPORT_LATENCY`` after the later
group's window when the two groups are close together, and the unused part
of ``GROUP_SKEW`` then covers the difference.

At period 1 and one repetition the rule allows delays up to 1,748 samples at
21 offsets and 1,532 at 23. ``GROUP_SKEW`` assumes that both radio boards keep
the skew fixed at lock, as they share the gateway's time reference. A larger
skew can only cost records, which are then dropped and counted.

Model
^^^^^

An event model of the extraction order, the single-buffered bin store, the
engine stagger, the ring and the two search passes
(``tests/unit/control_dev/spacing_model.py``) runs runs of minimum spacing,
constant delays and 300 random schedules that meet the rule, at group skews
from -1,280 to 1,280 samples. It takes the slower rounds of ``Ncs = 1`` and
reports of 64 entries. The report latency is counted from the later group's
last window, and the record slack is the time left before
``E + GROUP_SKEW + REPORT_LATENCY``.

=========  ===================  ======================  ===================
Offsets    Smallest ring slack  Largest report latency  Smallest record
                                                        slack
=========  ===================  ======================  ===================
21         243.0 samples        2,931.9 samples         729.4 samples
23         410.7 samples        3,180.6 samples         792.8 samples
=========  ===================  ======================  ===================

The largest latency equals the bound ``X + 9 A + M``, which the engines reach
at zero skew. With 100 samples less spacing at 21 offsets the model overwrites
a window (slack of -156.3 samples), and with a group skew of 2,100 samples it
misses the record rule by 90.6 samples.
