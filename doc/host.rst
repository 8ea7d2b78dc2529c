Host module
===========

The package ``prach_host`` (folder ``host/``) is a Python reference for the
platform software that drives the image over its register port. It encodes
and decodes the registers, the beam table, the commit status, the identity
registers and both datagrams of the interface document, and it runs the
start-up sequence of that document as one call. It needs only the standard
library. The top-level testbench drives the image through it, so every
top-level case exercises its register writes, commits and datagram decoding.

Modules
-------

=================  ==========================================================
Module             Content
=================  ==========================================================
``registers``      register map, SPI frame format, ``Transport``,
                   ``RegisterPort``
``beams``          ``Beam``, ``Schedule``, ``CommitStatus``, beam, schedule,
                   lane delay and commit calls
``board``          ``Board`` with the start-up steps, ``Network``, MDIO
``identity``       ``Identity`` and ``read_identity``
``datagrams``      report and readout datagram decoding
``fake``           ``FakeTransport``, a register file for tests
``alias``          the alias rule of the search, reached through ``Beam``
=================  ==========================================================

``__init__.py`` is empty and the modules are imported by name, for example
``from prach_host import board``.

Register access
---------------

A ``Transport`` carries one SPI frame. Its single method
``exchange(frame)`` takes the 7 bytes shifted out on ``spi_mosi`` with chip
select low and returns the 7 bytes sampled on ``spi_miso`` in the same 56
clocks. The frame is built by ``encode_frame(read, address, data)`` with the
read bit in bit 55, the address in bits 54:40, a zero turnaround byte and the
data in bits 31:0, most significant byte first. A response with a bit set
outside its data bits raises ``TransportError``, because the port drives 0
there.

``RegisterPort(transport, clock, sleep)`` works on names from the interface
document. An array (``SEQUENCE``, ``BEAM``, ``LANE_DELAY_A``,
``LANE_DELAY_B``, ``FLASH_DATA``) takes an index. A plain address is accepted
as well. The clock and sleep calls default to ``time.monotonic`` and
``time.sleep``.

=======================================  =======================================
Call                                     Action
=======================================  =======================================
``read(register, index=None)``           one read frame, returns the value
``write(register, value, index)``        one write frame, a read-only register
                                         or a value wider than 32 bits raises
                                         ``RegisterError``
``expect(register, mask, value)``        read, ``RegisterMismatch`` unless the
                                         masked value equals ``value``
``poll(register, mask, value, limit)``   read until the masked value equals
                                         ``value``, ``PollTimeout`` after
                                         ``limit`` seconds
``wait(seconds)``                        pause
=======================================  =======================================

Beams, schedule and commit
--------------------------

``Beam`` holds the fields of the beam table (``delay``, ``root0``, ``root1``,
``ncs``, ``step``, ``repetitions``, ``threshold``, ``mask``, ``freq``,
``drift``). ``check()`` raises ``BeamError`` naming every field outside the
range of the specification and a mask that enables a preamble beyond the
``2 floor(839 / ncs)`` that exist. ``words()`` returns the ten register
values after the check. ``words(check=False)`` only cuts each field to its
register width, which a testbench uses to provoke the beam check of a commit.

======================================  ======================================
Call                                    Action
======================================  ======================================
``write_beam(port, n, beam, offsets)``  beam ``n``, all ten registers or
                                        those holding the named ``fields``,
                                        refused unless the beam meets the rule
                                        below
``read_beam(port, n)``                  the shadow values as a ``Beam``
``write_schedule(port, schedule)``      ``SCHED_PERIOD``, ``SCHED_START`` when
                                        given, the sequence, then
                                        ``SCHED_LENGTH``
``write_lane_delays(port, taps)``       taps 0 to 127 per lane of group
                                        ``"a"`` or ``"b"``
``commit(port, limit)``                 writes ``COMMIT``, polls until bit 0
                                        clears (100 us by default), returns a
                                        ``CommitStatus``
``beam.aliases(offsets)``               ``alias.alias_table`` of the beam
``beam.timing_unique(offsets)``         ``alias.timing_unique`` of the beam
``beam.aliases_apart(offsets)``         ``alias.aliases_apart`` of the beam
``beam.ambiguities(offsets)``           ``(point, reason)`` for each point of
                                        the rule that the beam fails
``beam.check_rule(offsets, n)``         ``AmbiguousTimingError`` when the list
                                        above is not empty
======================================  ======================================

``write_beam`` holds the beam to points 2 and 3 of the host's rule in the
interface document (Root, cyclic shift and grid) at the grid of the image.
A beam that fails either point still detects its preambles, but a report
entry can carry the timing and frequency of a ridge reading, or one preamble
can be reported as several entries. Such a beam is written only when the
call asks for it with ``allow_ambiguous_timing=True``. Otherwise the call
raises ``AmbiguousTimingError`` before its first frame, so the shadow
registers are left as they were. The whole beam is checked, also when only
some fields are written.

==========================  ==================================================
Argument                    Meaning
==========================  ==================================================
``port``                    the ``RegisterPort``
``number``                  beam 0 to 15
``beam``                    the ``Beam``
``offsets``                 frequency offsets of the image (21 or 23, bits 7:0
                            of ``BUILD``)
``fields``                  names of the fields to write, None for all ten
                            registers
``check``                   True by default. False writes a beam outside the
                            ranges cut to the register widths, without the
                            rule, which cannot be computed for it. A beam
                            inside the ranges is held to the rule either way
``allow_ambiguous_timing``  keyword only, False by default. True writes a beam
                            that fails point 2 or 3 of the rule
==========================  ==================================================

The message of ``AmbiguousTimingError`` names the beam, the grid and each
failed point with the readings that break it. For point 2 it gives ``Ncs``
against ``R(u)``, the root and its inverse ``v``, the step, ``W`` and the
reading ``d`` of smallest magnitude that falls in its own zone, with the
timing shift in samples. For point 3 it gives the reading with the smallest
alias distance, both preambles with their zones and that distance, which is
the shift of the reading in the other zone and is smaller than ``Ncs``. The
number of such readings closes each part, for example::

    beam 2 refused at 21 offsets: unique timing fails, ncs 26 is above R(u)
    13 of root 129 (v 826) at step 2, W 42, so reading d 1 of preamble 3
    falls in its own zone +13 samples from its timing (10 such readings).
    allow_ambiguous_timing=True writes it anyway

The error also carries ``number``, ``offsets``, ``points`` (``"unique
timing"``, ``"aliases apart"`` or both) and ``reasons``.

``CommitStatus`` decodes ``COMMIT_STATUS``.

==================  ==========================================================
Property            Meaning
==================  ==========================================================
``busy``            bit 0
``accepted``        bit 1
``rejected``        bit 2
``refused_write``   bit 3, a shadow write was refused during the check
``check``           name of the failed check (``order``, ``spacing``,
                    ``settling``, ``record``, ``beam``, ``schedule``) or None
``beam``            bits 11:8
``occasion``        bits 31:16
``good``            bits 3:0 read 0010
==================  ==========================================================

Its string form reads, for example, "rejected by the beam check at occasion 1
(beam 2)".

Start-up
--------

``Board(port, offsets, phy_address=1, progress=None)`` runs the start-up
sequence with ``startup(beams, schedule, network, taps, radio, lead_ms=4,
allow_ambiguous_timing=False)``. ``beams`` maps beam numbers to ``Beam``,
``schedule`` is a ``Schedule`` whose start is ignored, ``network`` a
``Network`` and ``taps`` the stored lane taps. ``radio.training(on)`` must
switch both radio boards to the training pattern and back. Each step is also
a call of its own.

Every beam is checked against the ranges and, unless
``allow_ambiguous_timing`` is True, against the rule at the board's
``offsets`` before step 1, so a refused beam raises ``BeamError`` or
``AmbiguousTimingError`` before any frame is sent. ``start_schedule`` takes
the same keyword and also checks every beam before it writes the first.
``check_beams(beams, allow_ambiguous_timing)`` is that check alone.

====  =====================================  ==================================
Step  Call                                   Done
====  =====================================  ==================================
1     ``check_clocks()``                     polls ``ID``, checks ``BUILD``,
                                             reads ``VERSION``, ``SOURCE`` and
                                             ``IMAGE``, polls ``STATUS`` bits
                                             5:4
2     ``reset_phy()``                        ``PHY_CTRL`` pulse and its waits
3     ``set_phy_delay()``                    the eight MDIO writes and the
                                             read-back of both registers
4     ``check_lanes(taps, radio)``           taps, lane check, frame word
                                             errors unchanged, resynchronized
5     ``start_schedule(beams, schedule,      beams, schedule, ``SCHED_START =
      lead_ms)``                             OCCASION_MS + lead_ms``, commit
6     ``check_timing()``                     ``STATUS`` bit 6, reads
                                             ``DROPPED``
7     ``enable_mac(network)``                PHY link, network registers read
                                             back, ``MAC_CTRL`` = 1
8     ``wait_first_report(limit)``           ``REPORTS_SENT`` = 1, clears the
                                             report-sent interrupt bit
====  =====================================  ==================================

The call returns a ``Startup`` record with the ``Identity``, the
``CommitStatus``, the first occasion and the ``DROPPED`` baseline. A golden
image does not stop the sequence. The caller sees it in
``identity.golden`` and starts a flash update after step 7. ``progress`` is
called with the name of each step, with ``mdio`` and ``mdio_done`` around
every MDIO frame and with ``lane_check`` and ``lane_check_done`` around the
lane check.

Errors
------

A failed step raises ``StartupError`` with ``step`` (its name) and
``cause``, the exception of the failing check.

========================  ====================================================
Exception                 Raised when
========================  ====================================================
``RegisterError``         unknown register, index out of range, read-only
                          register written, value too wide
``TransportError``        frame or response of the wrong length, response
                          bits outside the data
``RegisterMismatch``      an ``expect`` failed
``PollTimeout``           a poll passed its limit
``BeamError``             a beam or schedule field out of range
``AmbiguousTimingError``  a beam fails the unique-timing or apart point of
                          the rule and ``allow_ambiguous_timing`` is not set
``CommitError``           a commit ended with bits 3:0 other than 0010
``PhyError``              an MDIO command was refused
``PhyMismatch``           a PHY register read back other than expected
``LaneError``             frame word errors counted during the lane check
``IdentityError``         ``Identity.check`` found a wrong ID, format version
                          or grid
``DatagramError``         a malformed datagram
========================  ====================================================

Datagrams and identity
----------------------

``decode_report(payload)`` returns a ``Report`` with every header field, the
flags (``no_data``, ``stream_invalid``, ``dropped``) and its ``Entry`` list.
``decode_readout(payload)`` returns a ``Readout`` with the block, first
sample, mask, flags (``overwritten``, ``last``) and the samples as signed
(I, Q) pairs. ``rows()`` groups them by sample time. Both raise
``DatagramError`` on a short payload, a wrong magic, version or type, a
length field that disagrees with the payload, a set reserved byte or
undefined flag bit, an entry outside root slots 0 and 1, more than 64
entries, more than 1,472 readout bytes, or samples that do not fill whole rows
of the streams in the mask.

``read_identity(port)`` reads ``ID``, ``BUILD``, ``VERSION``, ``SOURCE`` and
``IMAGE``. ``Identity`` gives ``release`` (for example "1.2"), ``grid``,
``kind`` ("primary" or "golden"), ``commit`` (eight hex digits), ``dirty``
and ``stamped``.

Tests
-----

``make host-test`` runs ``tests/host``. The register map is compared with the
tables of the interface document, the report decoder with the model's
encoder, the identity decoding with the stamp of ``flow/identity.py`` and the
beam checks with those of the model. Beams that fail each point of the rule
are refused with the readings in the message and no frame sent, are written
when allowed, and a beam that meets the rule is written without the keyword.
The start-up sequence runs against a simulated device, once clean and once
for each failure it must catch, including a refused beam before step 1.

The top-level testbench replaces the transport with one that writes command
script lines. A script cannot return what the device will read, so those
reads return the values the case expects, the real values are judged from
the event log, and polls and checks become script lines that the testbench
runs. A case writes a beam that fails the rule only when its description
sets ``allow_ambiguous_timing``.
