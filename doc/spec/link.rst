Link receiver
-------------

Lane format
~~~~~~~~~~~

Each group has a forwarded clock, one frame lane and eight data lanes, all
LVDS. The forwarded clock runs at 245.76 MHz and is centre-aligned to the data,
which changes on both edges (491.52 Mb/s per lane). Every lane carries one
16-bit word per link sample period (32.55 ns), most significant bit first, and
the words of all nine lanes of a group start on the same bit period.

==============  ===============================================================
Lane            Content
==============  ===============================================================
data 0, 1       I and Q of stream 0 of the group, 16-bit two's complement
data 2, 3       I and Q of stream 1
data 4, 5       I and Q of stream 2
data 6, 7       I and Q of stream 3
frame           ``16'hFF00`` on every sample, ``16'hFFF0`` on the first sample
                of each millisecond (the marker)
==============  ===============================================================

Streams 0 to 3 of the image are link A streams 0 to 3, and streams 4 to 7 are
link B streams 0 to 3. Neither framing word equals a rotation of the other or
of itself, so the word boundary is found from the frame lane alone.

Deserialization
~~~~~~~~~~~~~~~

Each lane passes through a DELAYF and an IDDRX2F. The edge clock is the
forwarded clock through ECLKSYNCB, and CLKDIVF divides it by two to give the
link clock (122.88 MHz). An IDDRX2F delivers four bits per link clock cycle
(``Q0`` is the earliest), so one word spans four cycles.

The receiver keeps the last 19 bits of each lane and selects a 16-bit word at
a bit offset ``b`` (0 to 3) once every four cycles, in one of four cycle
phases. The offset and the phase together cover the 16 bit positions of a
word. Alignment searches both on the frame lane. It locks after eight
consecutive words equal to ``16'hFF00`` or ``16'hFFF0`` at the same offset and
phase, and then waits for a marker.

Framing checks
~~~~~~~~~~~~~~

After lock, every frame word is compared with the expected word and the link
sample count runs from 0 to 30,719 between markers. The count free-runs, so a
lost or corrupted marker does not move the millisecond.

=====================================  ======================================
Event                                  Action
=====================================  ======================================
one bad frame word                     counted, alignment and count kept
four consecutive bad frame words       framing failure
marker at a count other than 0         counted as a marker error
marker missing at count 0              counted as a marker error
marker errors in two consecutive ms     framing failure at the second error
framing failure                        link reset and resynchronization
=====================================  ======================================

A marker error that is not repeated in the next millisecond leaves the count
and the stream validity alone. The errors that lead to a framing failure are
still counted, because the pending counts are kept through the link reset. A framing failure is handled like a clock loss
(see Clocks and resets).

Lane delays
~~~~~~~~~~~

Each of the nine lanes of a group has a DELAYF whose tap (0 to 127) is held in
a host register. The DSP domain keeps the value and drives the delay through
the replay handshake: the delay is loaded to zero with ``LOADN`` and then
stepped with ``MOVE`` (``DIRECTION = 0``) to the register value. The same
sequence runs after every host write and after every release of the link
reset.

Link sample bus
~~~~~~~~~~~~~~~

The receiver hands the front end one lane word per stream and sample period.

===================  =======  ===============================================
Signal               Width    Meaning
===================  =======  ===============================================
``sample_valid``     1        one cycle in four, words below valid
``sample_i``         4 x 16   I of streams 0 to 3
``sample_q``         4 x 16   Q of streams 0 to 3
``sample_marker``    1        first sample of a millisecond (count 0)
``locked``           1        alignment found and no framing failure
===================  =======  ===============================================

Test vector files
~~~~~~~~~~~~~~~~~

Testbenches read link stimulus and expected front-end results from text files
that the model's generator writes (``python3 -m prach.generator CASE FOLDER``,
run in ``model/``). A case has three files per group, named
``CASE_G_link.hex``, ``CASE_G_retune.hex`` and ``CASE_G_decimated.hex`` with
the group ``G`` as ``a`` or ``b``. Each line holds hex words separated by
single spaces. Lines that begin with ``//`` are comments, and the first line
names the generator.

==================  =========================  ================================
File                One line per               Words
==================  =========================  ================================
``_link.hex``       link sample period         frame word, then data lanes 0
                                               to 7, four digits each
``_retune.hex``     retune request             millisecond (eight digits),
                                               ``n_apply`` (four), ``f`` and
                                               ``d`` (eight each)
``_decimated.hex``  decimated index ``n``      ``0001`` at ``n = 0`` of a
                                               millisecond and ``0000``
                                               otherwise, then I and Q of
                                               streams 0 to 3
==================  =========================  ================================

The link file begins with 128 sample periods of zero data and ``16'hFF00``
frames, so that the receiver can lock and the filter history is flushed. The
next line carries the first marker and is link index 0 of millisecond 0.
Milliseconds in the retune file count from that marker, and the request for a
retune must be accepted before its sample. The decimated file starts at
``n = 0`` of millisecond 0 and assumes the oscillator idle until the first
retune.
