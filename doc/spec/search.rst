Search, merge and detection
---------------------------

Preambles and zones
~~~~~~~~~~~~~~~~~~~

The beam's cyclic shift ``Ncs`` gives ``S = floor(839 / Ncs)`` shifts per root
(``Ncs = 0`` means one shift per root with a zone of 839). Preamble
``p = r S + z`` (root slot ``r``, shift ``z = 0 .. S-1``) has the cyclic shift
``C = z Ncs``. Only ``p < 64`` exist, and the beam's 64-bit preamble mask
enables them.

Frequency offsets between grid points
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A preamble received ``f`` whole bins off frequency is seen by hypothesis ``o``
shifted by ``D = o step - f`` bins. For a Zadoff-Chu sequence this is a cyclic
delay of ``-v D`` samples, so the preamble peaks in every hypothesis at nearly
full height, at a delay that depends on ``D``. The search therefore reads each
profile once per residual ``D`` in ``-floor((step-1)/2) .. floor(step/2)``
(``step`` residuals), and residual ``D`` of hypothesis ``o`` stands for the
offset ``f = o step - D``. Every whole-bin offset in
``o_min step - floor(step/2) .. o_max step + floor((step-1)/2)`` is searched
exactly once, including the offsets between grid points.

Zone membership
~~~~~~~~~~~~~~~

With ``M = 839 * 1024``, delay index ``t`` of residual ``D`` belongs to zone
``z`` when ``phi = (839 t + 1024 ((z Ncs + v D) mod 839)) mod M`` is below
``1024 Ncs`` (``839 * 1024`` for ``Ncs = 0``). The timing of that bin is
``floor(phi / 839)`` in units of 0.78125 us, which is the arrival delay of the
preamble measured from the start of the window. A bin belongs to at most one
zone of a residual and to none when it falls in the unused tail of the
sequence.

Since ``1024 Ncs`` and ``M`` are multiples of 1024, the rule can be followed
along ``t`` without division. Let ``c = (v D) mod 839`` and
``Q = floor(((839 t) + 1024 c) mod M / 1024)``. ``Q`` starts at ``c`` for
``t = 0`` and grows by one after bin ``t`` exactly when
``(839 t) mod 1024 >= 185``, for every residual alike. The bin is in zone ``z``
when ``m = (Q + z Ncs) mod 839`` is below ``Ncs``, and its timing is
``floor((1024 m + (839 t) mod 1024) / 839)``. Over the 1,024 bins ``Q`` grows
by exactly 839, so every zone is one run of consecutive bins, except the zone
that holds bin 0, which is split between the start and the end.

Zone search
~~~~~~~~~~~

After the last accumulation of an occasion, each profile is read once in
natural order of ``t``. For every residual and every enabled preamble whose
zone the bin falls in, the search keeps the largest bin (the earliest ``t`` on
a tie) with its ``t``, timing, hypothesis and residual. The noise sum of root
slot ``r`` is the sum of every bin of its ``OFFSETS`` profiles.

The merge keeps, for each enabled preamble, the candidate with the largest
peak over all hypotheses and residuals. A tie is broken by the smaller
hypothesis number, then the smaller residual. The result does not depend on
the order in which engines finish.

Detection
~~~~~~~~~

Preamble ``p`` of root slot ``r`` is detected when

``peak * OFFSETS * 1024 * 256 >= threshold * noise_sum[r]``,

with the beam threshold as an unsigned 16-bit number with eight fractional
bits. This compares the peak with ``threshold / 256`` times the mean bin of
the root. Every detected preamble is one report entry, in increasing ``p``.
A preamble is seen at every reading of the span, so it can also be detected
at a wrong timing in its own zone, or as another enabled preamble of its root,
as described in `Delay and frequency ridge`_. Both models report such readings
exactly as the RTL does. The host avoids them through its choice of roots,
``Ncs`` and step (interface, Root, cyclic shift and grid).

Delay and frequency ridge
~~~~~~~~~~~~~~~~~~~~~~~~~

Let a preamble of root ``u`` (``v = u^-1 mod 839``) in zone ``z`` arrive
with delay ``delta`` and ``f`` bins off frequency. Delays here are in sequence
samples of 800 us / 839, and ``0 <= delta < Ncs``. A fractional ``f`` puts
the energy of the preamble on the whole bins ``floor(f)`` and ``ceil(f)``,
and each of these copies is treated alone below. A copy on whole bin ``n`` is
seen by the reading ``f' = o step - D`` with ``d = f' - n``, which places it
at the zone-frame position ``delta - z Ncs - v d`` (modulo 839). The reading
therefore shows the copy in zone ``z'`` of the same root with the timing

``delta' = (delta - v d + (z' - z) Ncs) mod 839``,

for the zone in which ``delta'`` is below ``Ncs``, and in no zone when the
position lies in the unused tail. With ``Ncs = 0`` every reading falls in zone
0 at ``(delta - v d) mod 839``. The report gives ``delta'`` in units of
0.78125 us (``delta' * 1024 / 839``) and the frequency ``f'``.

The search reads every whole-bin offset of the span once, so a copy is seen
at every reading, and the points ``(n + d, delta - v d)`` form a ridge in the
delay and frequency plane with a slope of ``-v`` samples per bin. Hypothesis
``o`` holds ``839 - |o step - n|`` of the preamble bins, so the ridge keeps
nearly its full height across the span. It is 0.08 dB down eight bins from the
copy and 1.9 dB down at the far end of the grid at step 8 with 21 offsets. A
true offset anywhere in the span, up to half a bin past the outermost
readings, gives every whole ``d`` with ``|d| <= W``, where ``W = OFFSETS *
step``. The cross-correlation of two different roots is flat, so the ridge
stays within its root. Two root slots that hold the same root are one
sequence, and their zones alias as one root.

With ``|x|`` taken as the distance of ``x`` from the nearest multiple of 839,
reading ``d`` falls in the own zone, for some delay, when ``|v d| < Ncs``, and
in zone ``z2`` of the same root when ``|v d - (z2 - z) Ncs| < Ncs``. The delays
for which it does follow from ``delta'`` above. A zone edge is treated as
sharp. A peak within one delay index of an edge also shows in the index across
it, as in any zone search, so a reading that lands just outside a zone can
still be seen in it at reduced height.

Unique timing
~~~~~~~~~~~~~

The timing of every preamble of root ``u`` is unique when no reading other
than ``d = 0`` can fall in its own zone, which holds when

``1 <= Ncs <= R(u)``, with ``R(u) = min |v d|`` over ``d = 1 .. W``.

The own zone then holds only the two copies of ``d = 0``, both at ``delta``,
so the report carries the transmitted timing and a frequency within one bin
of ``f``. ``Ncs = 0`` never gives a unique timing. The ``W + 1`` multiples
``0, v, ..., W v`` lie on a circle of 839 samples, so ``R(u) <= 839 / (W +
1)``. This is 38 at step 1 with 21 offsets, 34 with 23 offsets and 4 at step
8, so a unique timing needs a narrow span.

Preambles are reported apart from each other when no reading of an enabled
preamble falls in the zone of another enabled preamble of its root. For every
pair of enabled zones ``z1 != z2`` of a root this needs
``|v d - (z2 - z1) Ncs| >= Ncs`` for ``d = -W .. W``.

Ridge readings in a report
~~~~~~~~~~~~~~~~~~~~~~~~~~

When several readings fall in an enabled zone, the merge keeps the one with
the largest peak. The entry of that preamble is then the reading ``d`` of a
transmitted preamble of the root whose ridge crosses the zone. Its timing is
``delta'`` above, which for the own zone is the transmitted delay moved by
``-v d`` modulo 839, and its frequency is the reading ``n + d``. Which reading
has the largest peak depends on the band-edge loss, on where the peak falls
between two delay indices (up to 2.5 dB at half an index), on the split of a
fractional offset between its two whole bins, and on noise.

The readings of one hypothesis read the same profile bin, so they tie exactly
and the merge takes the smaller residual, which is the larger reading. For
example, root 129 (``v = 826``) with ``Ncs = 26`` and step 8 gives readings 14
and 15 of a preamble at ``f = 14`` from hypothesis ``o = 2``. For
``delta = 5.5`` both fall in the own zone, and the entry carries frequency 15
and the timing of ``delta + 13 = 18.5`` samples.

Limits of the merge
~~~~~~~~~~~~~~~~~~~

No change to the merge or the search can recover the transmitted timing from
the readings of a ridge. Every point ``(n + d, delta - v d)`` of the ridge has
the same ridge as the transmitted point, so the readings carry no
information about which point was sent, except for the band-edge loss. The
readings of one hypothesis are one profile bin and cannot be told apart at
all. Readings of different hypotheses differ by the preamble energy in the
bins at the band edge that one reads and the other does not, 1/839 of the
energy per bin. For the nearby readings this is far below the noise of a peak
near the threshold, and across the whole grid it stays below the 2.5 dB by
which the position of a peak on the delay grid alone can move it. A
different merge rule can only exchange one reading for another, so a unique
timing must come from the beam settings.

Occasion end
~~~~~~~~~~~~

Every occasion ends with an end-of-occasion event after its last repetition
window, whether or not any stream was valid in it. The search then runs on the
stored profiles of every hypothesis that has been accumulated in the occasion.
If no profile was accumulated, the report is sent with the ``no data`` flag and
no entries. The occasion record is freed when the report is queued in every
case.

Profile banks
~~~~~~~~~~~~~

Each engine has a profile bank beside it with one EBR for each of its local
slots. The accumulation is a read-modify-write pipeline in which the sum is
written five cycles after the read, with no forwarding. This is safe because
an address is visited again only after 9,216 cycles. The simulation model of
the bank stops on a revisit closer than that, on an accumulation into a busy
slot and on an addition to a slot that has had no first write in the same
record.

A slot is filled by the first write of a record. At the occasion end of that
record every slot it filled becomes busy, and the bank queues the record with
the mask of those slots (up to four records). ``slot_busy`` rises one cycle
after ``occ_end``, inside the four quiet cycles the engine keeps after it. A
busy slot is released, and its fill flag cleared, when the search has received
its bin 1,023. The search port reads only busy slots and returns the bin five
cycles after the request.

Search rounds
~~~~~~~~~~~~~

The zone map of a residual depends on the root and not on the hypothesis, so
one search unit serves the four banks. A record is searched in two passes. The
front pass starts when banks 0 and 1 have queued the record and runs while
engines 2 and 3 finish their last bin set. The back pass starts when banks 2
and 3 have queued it. In a pass the hypotheses of each root are read in
rounds, and round ``k`` reads slot ``k`` of each engine of the pass whose
hypothesis ``4k + e`` belongs to the root and was filled, both in the same
cycles. The bin passed on is the larger of the two, the smaller engine on a
tie, and their sum goes into the noise sum of the root. This gives the merge
result, because the two hypotheses of a round are consecutive and the merge
order is peak, hypothesis, residual, ``t``.

=========  ================  ================  ================  ================
Build      Front, root 0     Front, root 1     Back, root 0      Back, root 1
=========  ================  ================  ================  ================
21         ``k = 0 .. 5``    ``k = 5 .. 10``   ``k = 0 .. 4``    ``k = 5 .. 9``
23         ``k = 0 .. 5``    ``k = 5 .. 11``   ``k = 0 .. 5``    ``k = 5 .. 10``
=========  ================  ================  ================  ================

A bank is released slot by slot as its pass goes on, so an engine waits for
the search at an occasion boundary about one round and the set-up of a root,
and the front pair does not wait for the back pair.

Before the rounds of a root, the start state of each residual is computed
with an 11-step divider. A residual starts in zone 0 or the tail with
``m = c`` when ``c < Ncs + (839 mod Ncs)`` (always when ``Ncs = 0``), and
otherwise in zone ``k = ceil((839 - c) / Ncs)`` with ``m = k Ncs + c - 839``.
Its tracker then steps ``m`` whenever ``Q`` grows. At ``m = Ncs`` a zone
hands over to the next lower zone with ``m = 0``. Zone 0 and the tail form one
region of ``Ncs + (839 mod Ncs)`` steps (839 when ``Ncs = 0``), after which
the tracker is in zone ``S - 1``, and the bins of that region past
``m = Ncs - 1`` are in no zone. A tracker is back in its start state after bin
1,023, so it runs on through the rounds of its root.

Candidates
~~~~~~~~~~

A tracker keeps the largest bin of its current run (the smaller engine, then
the earlier ``t`` on a tie) with its ``t`` and ``m``. After the last bin of a
run in a zone with ``p < 64``, and after bin 1,023 of every round, the result
enters a queue of 16 entries for that residual. A round-robin drain takes one
entry a cycle into the candidate table, which holds one entry per preamble and
accepts only preambles enabled in the mask. An entry replaces the stored one
when it is larger in the order peak, then smaller hypothesis, then smaller
residual. A full tie can only come from the two runs of the zone that holds
bin 0, which go through the same queue in order, so keeping the stored entry
keeps the smaller ``t``. The table therefore does not depend on the drain
order. The two table writes still in flight are forwarded to the
comparison.

The reads of a round pause while a queue holds four entries or more, since
the twelve bins already read can still add one entry each. A queue fills only
when the residuals together end more than one run a cycle, which needs zones
of fewer than eight bins. For ``Ncs = 0`` and ``Ncs >= 7`` a run lasts at
least eight bins, every queue is served at least once in eight cycles, and a
round takes 1,024 cycles. The times below are from the testbench at step 8
with every preamble enabled, over roots whose residual phases ``c`` lie close
together, which is the worst case for the queues. They are the longest back
pass of each ``Ncs``.

=======  ================  ================
Ncs      21 offsets        23 offsets
=======  ================  ================
0        10,342 cycles     12,390 cycles
1        12,651 cycles     15,129 cycles
3        11,775 cycles     14,090 cycles
6        10,640 cycles     12,728 cycles
7 to 13  10,493 cycles     12,541 cycles
=======  ================  ================

Only ``Ncs`` from 1 to 6 slows the search, and those values are outside the
standard cyclic-shift tables.

Report building
~~~~~~~~~~~~~~~

When the search of a record is done, the report builder forms
``threshold * noise_sum[r]`` for both roots by shift and add (16 steps of two
cycles, the carry split at bit 18) and keeps its bits 49 to 18 and whether
bits 17 to 0 are zero. A candidate is detected when ``peak * OFFSETS``
(shift and add over the bits of ``OFFSETS``) is above the kept bits, or equal
to them with the low bits zero. This is the detection rule without a
multiplier. The number of detections sets the payload length, and then the
header and one entry per detection are written as 32-bit words in the order of
the report datagram, byte 0 in bits 31 to 24. For an entry the builder
computes ``f = o step - D`` and the timing from ``m`` and ``t`` with a 20-step
divider by 839.

The ``streams`` byte and flag bit 1 come from the stream summary of the record.
Flag bit 2 is set when ``occasion_dropped`` has pulsed since the previous
report was started. ``rec_free`` pulses when the last word has been accepted.
The candidate table is held until then, so the search of the next record
starts only after the report has been written. A long stall on ``rpt_ready``
keeps the slots of the next record busy and so holds the engines at their
following occasion boundary.

Search ports
~~~~~~~~~~~~

``search_array #(OFFSETS)`` contains the four banks, the search and the report
builder. Field ``e`` of a bus belongs to engine ``e``, field ``r`` to record
``r``, and every signal is on ``dsp_clk``.

============================  ==========  ====  =====================================
Signal                        Width       Dir   Meaning
============================  ==========  ====  =====================================
``acc_valid``                 4           in    one power per engine
``acc_slot``                  4 x 4       in    local slot
``acc_addr``                  4 x 10      in    delay index ``t``
``acc_power``                 4 x 18      in    power
``acc_first``                 4           in    write instead of add
``acc_record``                4 x 2       in    record of the power
``acc_end``                   4           in    end of a transform, not used
``occ_end``                   4           in    strobe, engine done with a record
``occ_end_record``            4 x 2       in    record of ``occ_end``
``slot_busy``                 4 x 16      out   slot held for the search
``rec_v0``, ``rec_v1``        4 x 10      in    inverse roots
``rec_ncs``                   4 x 10      in    cyclic shift
``rec_step``                  4 x 4       in    grid step
``rec_repetitions``           4 x 5       in    repetitions
``rec_threshold``             4 x 16      in    detection threshold
``rec_mask``                  4 x 64      in    enabled preambles
``rec_beam``                  4 x 4       in    beam number
``rec_occasion``              4 x 32      in    occasion number
``rec_start_ms``              4 x 32      in    start millisecond
``rec_streams_all``           4 x 8       in    streams valid in every repetition
``rec_streams_any_invalid``   4           in    a stream invalid in a repetition
``occasion_dropped``          1           in    strobe, an occasion was dropped
``rpt_valid``                 1           out   report word valid
``rpt_ready``                 1           in    report word taken
``rpt_data``                  32          out   report word
``rpt_last``                  1           out   last word of a report
``rec_free``                  1           out   strobe, record freed
``rec_free_id``               2           out   record freed
============================  ==========  ====  =====================================

Search time
~~~~~~~~~~~

The front pass reads 12 rounds at both grids and the back pass 10 at 21
offsets and 12 at 23. A round takes 1,025 cycles (1,024 reads and one to
start it), a round with no filled slot two, and a pass adds up to about 260
cycles for the start states and the drains. ``Ncs`` from 1 to 6 lengthens a
round by up to 216 cycles (`Candidates`_). At 1,028 cycles per transform the
back pair ends its occasion 10,280 cycles after the front pair at 21 offsets
(11,308 at 23), so the front pass is still running for about 2,300 cycles at
21 offsets and 1,300 at 23.

The report builder takes 66 cycles for the two threshold products, 12 for
each preamble of the scan, one for each header word and 30 for each entry,
because of the 20-step timing divider. With the hand-over this is 2,766
cycles for 64 entries. A report of 64 entries is therefore queued about
15,600 cycles (0.14 ms) after the back pair's occasion end at 21 offsets and
16,600 cycles (0.15 ms) at 23, when ``Ncs`` is 0 or at least 7.
