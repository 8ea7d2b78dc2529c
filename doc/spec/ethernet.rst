Ethernet
--------

Frames
~~~~~~

The MAC sends Ethernet II frames with an IPv4 header (no options, DF set,
TTL 64, header checksum computed) and a UDP header with the checksum field
zero. Frames shorter than 60 bytes are padded, and every frame ends with the
frame check sequence. Between frames the MAC keeps a gap of at least 12
bytes. The destination MAC and IPv4 addresses, the source addresses and the
ports are host registers, written only while the MAC is held idle.

All multi-byte fields below are big-endian.

Report datagram
~~~~~~~~~~~~~~~

One datagram per occasion, sent to the report port.

======  =====  ================================================================
Offset  Bytes  Field
======  =====  ================================================================
0       4      magic ``0x50524348`` (``PRCH``)
4       1      version, 1
5       1      type, 1 for a report
6       2      payload length in bytes
8       4      occasion number
12      4      start millisecond (``occasion_ms``)
16      1      beam number
17      1      repetitions
18      1      streams that contributed in every repetition, one bit each
19      1      flags: bit 0 no data, bit 1 stream invalid in some repetition,
               bit 2 occasions dropped since the last report
20      8      noise sum of root slots 0 and 1, 32 bits each, saturated
28      1      ``OFFSETS``
29      1      step
30      1      number of entries
31      1      reserved, zero
32      12n    entries
======  =====  ================================================================

Each entry is 12 bytes.

======  =====  ================================================================
Offset  Bytes  Field
======  =====  ================================================================
0       1      preamble index ``p``
1       1      root slot
2       1      frequency offset ``f`` in bins (1.25 kHz), signed
3       1      residual ``D``, signed
4       2      timing in units of 0.78125 us
6       2      delay index ``t`` of the peak
8       4      peak, the profile value
======  =====  ================================================================

Readout datagram
~~~~~~~~~~~~~~~~

Readout datagrams go to the readout port and carry at most 1,472 bytes of
payload.

======  =====  ================================================================
Offset  Bytes  Field
======  =====  ================================================================
0       4      magic ``0x50524352`` (``PRCR``)
4       1      version, 1
5       1      type, 2 for readout
6       2      payload length in bytes
8       4      block (millisecond) number
12      2      first sample index in the block
14      1      stream mask of the request
15      1      flags: bit 0 block overwritten before it was read, bit 1 last
               datagram of the request
16      4n     samples, 16-bit I then 16-bit Q, stream-interleaved
======  =====  ================================================================

Arbitration
~~~~~~~~~~~

Reports have priority over readout at frame boundaries. A frame that has
started is always completed, so a report waits for at most one readout frame
(12.3 us). ARP replies are sent between frames like reports.

Receive
~~~~~~~

The receive side checks the frame check sequence, answers ARP requests for the
board's IPv4 address and counts frames and errors. It is not built yet, and
its pins are held idle.
