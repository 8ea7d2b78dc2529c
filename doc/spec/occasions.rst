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
per stream in each of its ``repetitions`` milliseconds.

Millisecond numbering
~~~~~~~~~~~~~~~~~~~~~

The DSP domain counts milliseconds in ``occasion_ms``, a 32-bit counter. It
follows the markers of link A while A is locked, otherwise those of link B,
and otherwise a free-running count of 112,500 ``dsp_clk`` cycles. Each group
numbers its own milliseconds with its own markers and a 32-bit offset that is
fixed at the group's first marker after lock: the group's millisecond is the
``occasion_ms`` value nearest to the marker's arrival. The offset is decided
again only after the group loses lock, so marker jitter or a change of the
reference group never drops or repeats a millisecond of a group.

Occasion records
~~~~~~~~~~~~~~~~

One millisecond before an occasion starts, its beam is copied into one of four
occasion records, together with the occasion number, the start millisecond,
``v0 = root0^-1`` and ``v1 = root1^-1`` modulo 839 and the power shift. Every
window, bin set, transform, search result and report carries the record
number. A record is freed when its report is queued. A host write or commit
changes only occasions whose record has not been filled. If no record is free
when one is needed, the occasion is dropped and counted. The schedule checks
below keep that from happening while both links are up.

Retune
~~~~~~

A group is retuned for occasion ``q`` at the end of the last window of the
previous occasion, or at index ``RETUNE_MIN_INDEX`` of the millisecond before
``q`` starts if that is later. A retune inside a millisecond is moved to
``RETUNE_MIN_INDEX`` when the window ends before it. Between the repetitions
of one occasion the oscillator runs on with its drift.

Schedule checks
~~~~~~~~~~~~~~~

A commit is accepted only if every pair of consecutive windows, in the new
schedule and from the last window under the old settings to the first under
the new ones, satisfies the rules below. The windows are compared on the
decimated-sample time line ``2560 ms + delay``.

==================  ==========================================================
Check               Rule
==================  ==========================================================
order               occasions do not overlap (``repetitions <= period``)
spacing             start-to-start distance at least ``WINDOW_SPACING_MIN``
settling            the next window starts at least ``SETTLE`` samples after
                    the retune that precedes it
record              at most four occasions are between record fill and report
beam                every field is in its range and ``p < 64`` for every
                    enabled preamble
==================  ==========================================================

A rejected commit changes nothing, and the status register gives the check
that failed and the occasion number at which it failed. The figures
``WINDOW_SPACING_MIN`` and ``SETTLE`` are derived in `Minimum window
spacing`_.

.. include:: window_spacing.rst
