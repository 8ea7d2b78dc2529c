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

Aliases
~~~~~~~

A preamble of zone ``z`` received at offset ``f`` with timing ``d`` is also
seen at every other searched offset ``f'``, with nearly full height, at
``phi = 839 d + 1024 ((v (f - f')) mod 839)`` (modulo ``M``) in the frame of
zone ``z``. The report gives the true offset and timing only when none of
these aliases, widened by half a delay unit on each side, falls in zone
``z``. It has no further entry only when none of them, widened by three delay
units to cover the first sidelobes, falls in another enabled zone. The host
keeps its configuration within these rules, as with restricted cyclic-shift
sets, and both models apply the same merge.

With ``Ncs = 0`` every alias falls in the single zone of its root, so the
preamble is detected but reported with the offset and timing of its strongest
alias. Among ``F`` searched offsets some alias always lies within
``2 * 839 / F`` samples of the preamble, so exact offsets need zones narrower
than that (about 9 samples at 23 offsets and step 8, and half of it for a
preamble at the edge of the grid).

Occasion end
~~~~~~~~~~~~

Every occasion ends with an end-of-occasion event after its last repetition
window, whether or not any stream was valid in it. The search then runs on the
stored profiles of every hypothesis that has been accumulated in the occasion.
If no profile was accumulated, the report is sent with the ``no data`` flag and
no entries. The occasion record is freed when the report is queued in every
case.
