Occasions
---------

Beams and schedule
~~~~~~~~~~~~~~~~~~

The host writes up to 16 beams and a schedule into shadow tables and then
commits them. Nothing written to a shadow table takes effect before a
commit.

=====================  =======  ==============================================
Beam field             Width    Meaning
=====================  =======  ==============================================
``freq``               32 s     Doppler, cycles per link sample times 2^32
``drift``              32 s     Doppler rate, cycles per sample^2 times 2^56
``delay``              12 u     window start after the marker, 0 to 2,559
``root0``, ``root1``   10 u     Zadoff-Chu roots, 1 to 838
``ncs``                10 u     cyclic shift, 0 or 1 to 419
``step``               4 u      grid step in bins, 1 to 8
``repetitions``        5 u      windows per occasion, 1 to 16
``threshold``          16 u     detection threshold, eight fractional bits
``mask``               64       enabled preambles
=====================  =======  ==============================================

The schedule has a period of 1 to 1,024 milliseconds, a start millisecond and
a sequence of 1 to 16 beam numbers. Occasion ``q`` starts in millisecond
``start + q period``, uses beam ``sequence[q mod length]`` and has one window
per stream in each of its ``repetitions`` milliseconds. A sequence length of
0 stops the schedule.

Millisecond numbering
~~~~~~~~~~~~~~~~~~~~~

The DSP domain counts milliseconds in ``occasion_ms``, a 32-bit counter. It
follows the markers of link A while A is locked, otherwise those of link B,
and otherwise a free-running count of 112,500 ``dsp_clk`` cycles that carries
on from the last step. Each group numbers its own milliseconds with its own
markers. At the group's first marker after lock its number is the
``occasion_ms`` value nearest to the marker's arrival, that is
``occasion_ms + 1`` when 56,250 cycles or more have passed since the last step
of ``occasion_ms`` and ``occasion_ms`` otherwise. From then on the number
rises by one at every marker of the group and is decided again only after the
group loses lock, so marker jitter or a change of the reference group never
drops or repeats a millisecond of a group.

At a marker of the reference group ``occasion_ms`` takes that group's number.
It never steps back. When the new reference runs behind, ``occasion_ms`` waits
for it, and a millisecond of ``occasion_ms`` is then longer than 1 ms.

The horizon is the largest millisecond number seen so far in ``occasion_ms``
or in a locked group. Occasions are filled against the horizon, so the group
that runs ahead finds its records ready.

Commit
~~~~~~

A write of 1 to ``COMMIT`` starts the checks on the shadow tables. Writes to
the beam table, the schedule and the sequence are refused while they run, and
a refused write sets a flag in ``COMMIT_STATUS``. The checks copy all 16
beams into the unused bank of the active beam table, so an accepted commit
switches banks without a copy. The checks take up to 500 cycles with a short
transition (462 measured with 16 sequence entries). A transition that skips
many occasions, and a repeat of the checks because a fill came in between,
keep them under 2,500 cycles.

The first occasion under the new settings is the first one whose fill
millisecond (``start - 1``) is after the horizon and whose first window keeps
the order, spacing, settling and record rules against the windows already
filled under the old settings. Earlier occasions of the new schedule are
skipped without being counted as dropped. A drop in window delay that is too
large for the spacing rule is therefore applied with an idle millisecond and
is not rejected. Occasions whose records are filled keep them and run to
their end.

A rejected commit changes nothing. ``COMMIT_STATUS`` then gives the check that
failed, the occasion number (low 16 bits) at which it failed and that
occasion's beam. On acceptance it gives the first occasion under the new
settings and its beam.

Schedule checks
~~~~~~~~~~~~~~~

The windows are compared on the decimated-sample time line
``2560 ms + delay``. A length of 0 is accepted without any check. Otherwise
the schedule check (6) comes first and reports occasion 0 and beam 0. The
search for the first occasion under the new settings, ``q0``, then checks the
beam (5) of every occasion it reaches, including the occasions it skips. The
other checks run over occasions ``q0`` to ``q0 + length + 3`` in increasing
number. At occasion ``q`` they check the beam of ``q`` (5, for the first
``length`` occasions), then order, spacing and settling from occasion
``q - 1`` to ``q`` (1 to 3, for ``q0 + 1`` to ``q0 + length``, so the last
pair reaches into the next cycle of the sequence), then the record of
occasion ``q - 4`` (4, from ``q0 + 4``). The first failure is reported with
its occasion ``q`` and the beam of ``q``.

====  ==========  ===========================================================
Code  Check       Rule
====  ==========  ===========================================================
1     order       occasions do not overlap (``repetitions <= period``)
2     spacing     start-to-start distance of consecutive windows at least
                  ``WINDOW_SPACING_MIN``
3     settling    the next window starts at least ``SETTLE`` samples after the
                  retune that precedes it
4     record      the record of occasion ``q`` is free before occasion
                  ``q + 4`` is filled
5     beam        every field in its range, and every enabled preamble
                  ``p`` exists, ``floor(p / 2) < floor(839 / ncs)`` (``p < 2``
                  for ``ncs = 0``)
6     schedule    period 1 to 1,024 and length 0 to 16
====  ==========  ===========================================================

Only beams named in the sequence are checked. The rules and figures are
derived in `Minimum window spacing`_.

.. include:: window_spacing.rst

Occasion records
~~~~~~~~~~~~~~~~

When the horizon reaches the millisecond before an occasion starts, its beam
is copied into one of four occasion records, together with the occasion
number, the start millisecond, ``v0 = root0^-1`` and ``v1 = root1^-1``
modulo 839 and the power shift ``PS`` of the correlation engines. The record taken is the first free one from the
record after the last one filled. ``v0`` and ``v1`` are valid at most 850
cycles after the fill, long before the first transform. A record does not
change between fill and free.

A record is freed by the report unit. If no record is free when one is
needed, the occasion is dropped and counted in ``DROPPED``. An occasion whose
fill millisecond has already passed when the horizon moves on (the horizon
jumped) is dropped and counted in the same way. The schedule checks keep both
from happening while both links are up.

A window is taken when the marker of its millisecond passes with the arm set,
and the window ring then reports it, valid or not. If no group has taken a
window of an occasion when the horizon is two milliseconds past the
occasion's last millisecond, the controller closes the occasion. This happens
when no link is up for any window of the occasion. The report unit then sends
the report with the ``no data`` flag and frees the record as usual. An
occasion with a taken window is never closed, because its other windows reach
the engines as well (see `Retired windows`_).

Windows
~~~~~~~

After the marker of its millisecond ``m``, each locked group is given the arm
for millisecond ``m + 1``: whether a window starts in it, its delay, the
record and whether it is the last window of the occasion. The arm is set
within 100 cycles of the marker (65 measured with a fill at the same marker)
and holds until the same point after the next marker. When the horizon jumps
and two occasions are filled at one marker, the second fill waits for the
inverses of the first and the arm comes within 1,000 cycles. A group that
loses lock has its arm cleared at once.

A group that locks again has no arm for the millisecond of its first marker,
because that arm would have come with the marker before. If a window of a
record starts in that millisecond, the controller puts it on the arm outputs
after the marker and strobes ``arm_late[g]`` (within 100 cycles of the
marker), and the window ring takes it at once, against the decimated index
already reached. ``arm_valid[g]`` stays low for it. A late arm is given only
while fewer than 2,048 samples of the millisecond have passed, so it never
meets the next marker, and otherwise the window is passed without an arm.

The arm carries no stream validity. An arm waits for its start index while
the group is locked, and a window is started only when ``group_valid[g]`` is
high at its start index. Its four streams are reported valid when
``group_valid[g]`` stays high from the start to the end of the window. A
group that locks again is valid ``SETTLE`` samples after its first marker, so
its window in that millisecond is used when it starts later than that.

Retired windows
~~~~~~~~~~~~~~~

The engines end an occasion once they have seen its last repetition in all
eight streams, so every record must receive exactly one window per stream and
repetition. A window that its group cannot take is retired instead. The
controller strobes ``retire_valid[g]`` with ``retire_record`` and
``retire_last``, and the window rings report the window of the group's four
streams as invalid.

The controller keeps for each group the newest millisecond it has passed,
that is armed, taken late, retired or left out. A locked group passes
millisecond ``m + 1`` when it is armed after its marker of ``m``. An
unnumbered group is given no arm, and at every step of ``occasion_ms`` to
``m`` it passes millisecond ``m - 1``, because its first marker will be
numbered ``m`` or later. A millisecond that a group has not passed before the
one it passes next, such as one that its number skips, is passed first, on
its own. A group is given no arm for a millisecond it has already passed.

The first marker of a group after relock is numbered ``n``, which is
``occasion_ms`` or ``occasion_ms + 1``. The group has passed no millisecond
from ``n`` on by then, because an unnumbered group passes none after
``occasion_ms - 1``. It passes the milliseconds before ``n`` that are left,
takes its window of ``n`` with a late arm, and is armed for ``n + 1``,
whether its marker comes before or after the marker of the reference group.

A window is retired only when a group has taken a window of the same
occasion. Until then no data of the occasion has reached the engines, so the
window is left out and the occasion can still be closed. A group holds an arm
from the pass that sets it until the marker that takes it. A late arm is
taken when it is given. A group that loses lock while it holds an arm has
not passed that arm's millisecond after all, so the window is taken late if
the group relocks in that millisecond and is otherwise retired when the
group passes it unnumbered.

========================================  ====================================
Event                                     Window retired
========================================  ====================================
a group passes a millisecond without an   that window, if the occasion has a
arm                                       taken window
the first window of an occasion is taken  the other group's window of the same
                                          millisecond, if that group has
                                          passed it and does not hold its arm
========================================  ====================================

A group that loses lock in the middle of an occasion therefore reports its
windows as invalid until it is valid again after the relock, and an arm set
before the loss is never taken after it at a marker. An unnumbered group's
window of millisecond ``m`` is retired at the step of ``occasion_ms`` to
``m + 1``. A window ends at least 0.8 ms after its marker, so the retire comes at most
0.2 ms after the reference group's window of ``m`` has ended. The report
waits for the engines, which finish the reference group's window later than
that, so neither the report nor its record is delayed.

Retune
~~~~~~

A group is retuned for occasion ``q`` at the end of the last window of the
previous occasion, or at index ``RETUNE_MIN_INDEX`` of the millisecond before
``q`` starts if that is later. A retune inside a millisecond is moved to
``RETUNE_MIN_INDEX`` when the window ends before it. Between the repetitions
of one occasion the oscillator runs on with its drift.

The request is issued at the marker of the millisecond in which the retune is
due. A group has at most one request outstanding until the link supervisor
acknowledges it. Two retunes can fall in one
millisecond when the delay drops below 512 samples after an occasion that
ends in that millisecond. The second is then issued once the first is
acknowledged and the group has passed the first one's index, which the
controller follows by counting ``dsp_clk`` cycles from the marker. The second
index is at least a window later, so the request arrives long before it, and
the front end never holds two requests whether it acknowledges on taking a
request or on applying it. A retune that is still waiting at the next marker
is sent at once, and older waiting ones are dropped.

While a group is not locked no request is issued, but the retunes that fall
due on ``occasion_ms`` are still recorded as the group's current setting.

Replay
~~~~~~

After a link reset the link supervisor asks for the group's current
frequency. The answer uses the latest retune of the group: its frequency
``f``, drift ``d``, millisecond ``m_r`` and index ``n_r``. With ``m`` the
group's current millisecond (``occasion_ms`` while the group is not
numbered),

``elapsed = max(0, 30720 min(max(m - m_r, 0), 65535) - 12 n_r)``

``f_now = (f + floor(d elapsed / 2^24)) mod 2^32``

This is the word ``facc[55:24]`` that the oscillator would hold at the first
sample of millisecond ``m`` had it run on, because ``facc`` starts at
``f 2^24`` and adds ``d`` per sample. The drift is replayed unchanged, and
before any retune both words are zero. The replay is applied with the phase
cleared at index ``RETUNE_MIN_INDEX`` of the group's first millisecond after
the relock, which is ``m`` or ``m + 1``. Until the next retune the replayed
frequency therefore lags the running value by the drift of 384 link samples,
or of one millisecond more when it is applied in ``m + 1`` (0.13 Hz or
10.1 Hz at a Doppler rate of 10 kHz/s). The elapsed time saturates at 65,535
ms, which is far longer than a period and its repetitions, so it only
matters when the schedule has stopped. The answer comes within 40 cycles (38
measured), or 80 when both groups ask at once.

Interfaces
~~~~~~~~~~

Per group ``g`` the buses below are packed with group 0 in the low bits, and
per record ``r`` with record 0 in the low bits.

=======================  =========  ====  ===================================
Signal                   Width      Dir   Meaning
=======================  =========  ====  ===================================
``ms_marker``            2          in    strobe, first sample of a group's
                                          millisecond, from the window rings
``group_locked``         2          in    group framing locked
``arm_valid``            2          out   a window starts in the next ms
``arm_delay``            2 x 12     out   its delay
``arm_record``           2 x 2      out   its record
``arm_last``             2          out   last window of the occasion
``arm_late``             2          out   strobe, take the arm above now,
                                          for the current ms
``retire_valid``         2          out   strobe, window below retired
``retire_record``        2 x 2      out   its record
``retire_last``          2          out   last window of the occasion
``retune_req``           2          out   strobe, retune data below is new
``retune_freq``          2 x 32     out   ``f``, held until the next request
``retune_drift``         2 x 32     out   ``d``
``retune_n_apply``       2 x 12     out   decimated index of the retune
``retune_ack``           2          in    strobe, retune applied
``replay_req``           2          in    strobe, replay wanted
``replay_valid``         2          out   strobe, replay words below are new
``replay_freq``          2 x 32     out   ``f_now``
``replay_drift``         2 x 32     out   ``d``
``rec_valid``            4          out   record filled and not yet freed
``rec_fill``             1          out   strobe, record ``rec_fill_id``
                                          filled
``rec_free``             1          in    strobe, free record
                                          ``rec_free_id``
``occasion_close``       1          out   strobe, occasion of record
                                          ``occasion_close_id`` has no last
                                          window
``occasion_dropped``     1          out   strobe, one occasion dropped
``rec_v0``, ``rec_v1``   4 x 10     out   inverse roots
``rec_ncs``              4 x 10     out   cyclic shift
``rec_step``             4 x 4      out   grid step
``rec_repetitions``      4 x 5      out   repetitions
``rec_threshold``        4 x 16     out   threshold
``rec_mask``             4 x 64     out   preamble mask
``rec_power_shift``      4 x 5      out   power shift
``rec_beam``             4 x 4      out   beam number
``rec_occasion``         4 x 32     out   occasion number
``rec_start_ms``         4 x 32     out   start millisecond
=======================  =========  ====  ===================================
