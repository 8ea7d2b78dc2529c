Minimum window spacing
~~~~~~~~~~~~~~~~~~~~~~

The commit checks use three derived figures. ``WINDOW_SPACING_MIN`` is the
shortest start-to-start distance between consecutive windows of a stream,
``REPORT_LATENCY`` bounds the time from the end of an occasion's last window
to its report, and ``GROUP_SKEW`` is the largest offset between the two
groups' milliseconds. The RTL computes the first two from ``OFFSETS``. One
decimated sample is 112.5 / 2.56 = 43.95 ``dsp_clk`` cycles.

=====================================  ===============  ===============
Quantity                               21 offsets       23 offsets
=====================================  ===============  ===============
transforms per stream, busiest engine  11               12
busiest engine per stream (``A``)      11,616 cycles    12,672 cycles
other engines per stream (``B``)       10,560 cycles    11,616 cycles
busiest engine per window (``8 A``)    92,928 cycles    101,376 cycles
first stream extracted (``X``)         4,224 cycles     4,224 cycles
``WINDOW_SPACING_MIN``                 2,115 samples    2,307 samples
``REPORT_LATENCY``                     2,604 samples    2,820 samples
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

The report of an occasion is queued at most ``X + 9 A`` plus 5,625 cycles
(0.05 ms for the merge, alias resolution, detection and report framing) after
the later group's last window ends, which is ``REPORT_LATENCY``. A record is
filled when the earlier group reaches the millisecond before the occasion,
and freed by the report after the later group, so the two groups add
``GROUP_SKEW`` to its life. The record of occasion ``q`` is then free before
occasion ``q + 4`` is filled when

``2560 (4 period - repetitions) >= delay + 2048 + GROUP_SKEW + REPORT_LATENCY``.

At period 1 and one repetition this allows delays up to 1,748 samples at 21
offsets and 1,532 at 23. ``GROUP_SKEW`` assumes that both radio boards keep
the skew fixed at lock, as they share the gateway's time reference. A larger
skew can only cost records, which are then dropped and counted.

Model
^^^^^

An event model of the extraction order, the single-buffered bin store, the
engine stagger and the ring (``tests/unit/control_dev/spacing_model.py``)
runs runs of minimum spacing, constant delays and 300 random schedules that
meet the rule, at group skews from -1,280 to 1,280 samples.

=========  =======================  ===========================
Offsets    Smallest ring slack      Largest report latency
=========  =======================  ===========================
21         243.0 samples            2,603.1 samples
23         410.7 samples            2,819.3 samples
=========  =======================  ===========================

With 100 samples less spacing at 21 offsets the model overwrites a window
(slack of -156.3 samples).
