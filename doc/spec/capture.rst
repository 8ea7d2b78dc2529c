Capture and readout
-------------------

Capture writes the decimated samples of all eight streams into a ring in the
SDRAM, and readout sends a requested range of it to the host as readout
datagrams. The controller, capture and readout run on ``sdram_clk`` at
100 MHz.

Memory layout
~~~~~~~~~~~~~

The SDRAM is 32 bits wide with four banks of 8,192 rows of 512 columns
(64 MB). One millisecond is a block of 2,560 sample times of eight 32-bit
words (81,920 bytes, 40 rows of 2 KB). The ring holds 819 blocks, so the last
780 ms are always present with 39 ms to spare. Block ``b`` (the millisecond
number of the group, see `Millisecond numbering`_) is held in slot
``b mod 819``.

A block is stored as two halves, one per link group, because the two groups
reach a millisecond up to 1 ms apart and a row can only be written in one
burst once its words are all present. Half ``g`` holds sample ``n`` of stream
``4 g + s`` at word ``4 n + s`` (``s`` = 0 to 3), 10,240 words or 20 rows.
Row ``r`` (0 to 19) of half ``g`` of slot ``m`` lies at

==============  ===========================================================
Field           Value
==============  ===========================================================
bank            ``r mod 4``
row             ``(2 m + g) 5 + r div 4`` (0 to 8,189)
column          ``0`` to ``511``, word ``512 r`` to ``512 r + 511`` of the
                half
==============  ===========================================================

Consecutive rows of a half lie in different banks. A sample word holds I in
bits 31:16 and Q in bits 15:0, as in the readout datagram. An invalid stream
is written as zero.

Capture
~~~~~~~

The window rings pass every decimated sample of a synchronized group to
capture, with its stream, its index in the millisecond and the group's valid
flag. The capture feed in ``dsp_clk`` writes one FIFO per group, 1,024
entries of 36 bits, read in ``sdram_clk``.

=========  ======  ==========================================================
Bits       Entry   Content
=========  ======  ==========================================================
35         both    1 for a block header, 0 for a sample
31:0       header  block number
32         header  zero half: the group has no samples for this block
31:0       sample  sample word, zero while the group is not valid
=========  ======  ==========================================================

A header goes ahead of sample 0 of every millisecond of a numbered group,
and carries the group's millisecond number. While a group is not numbered,
one header with the zero-half bit is written at each step of
``occasion_ms``, for block ``occasion_ms``. The samples follow their header
in the order of the layout, 10,240 words per block.

The capture writer writes a row with one burst of 512 words as soon as the
row's words are in the FIFO. A zero half is written as 20 bursts of zeros.
A header that arrives before its block's 10,240 samples are complete leaves
the old half incomplete, and the writer starts the new block. Samples with no
header ahead of them (after a reset) are dropped.

Each half of each slot has a tag of 33 bits, the block number and a complete
bit, in block RAM. The writer sets the tag to the new block number with the
complete bit clear before the first row of the half, and sets the complete
bit after the last row.

While ``READOUT_CTRL`` bit 0 (freeze) is set, the writer writes nothing and
drops its FIFO input, so the ring and its tags keep their content. The
freeze is a level that crosses into ``sdram_clk`` through its own two-flop
synchronizer, so a release takes effect within a few cycles, also while a
readout runs. After the release the writer starts again at the next header.

Readout
~~~~~~~

A readout request carries the first block, the number of blocks (0 to 1,023)
and a stream mask. It is taken when ``READOUT_START`` is written while no
readout runs, and crosses into ``sdram_clk`` by a request and acknowledge
handshake. A request made while a readout runs is refused. Blocks are read in order, and each block
is sent as datagrams of ``S`` sample times, where ``S`` is the largest power
of two for which ``S`` times the number of streams in the mask is at most
364 words (1,456 bytes).

======================  ====  ====  ====  ====  ====  ====  ====  ====
Streams in the mask     1     2     3     4     5     6     7     8
======================  ====  ====  ====  ====  ====  ====  ====  ====
``S`` (sample times)    256   128   64    64    64    32    32    32
datagrams per block     10    20    40    40    40    80    80    80
======================  ====  ====  ====  ====  ====  ====  ====  ====

A datagram of block ``b`` starting at sample ``n`` holds, for each sample
time from ``n`` to ``n + S - 1``, the words of the streams in the mask in
ascending stream order. Its header carries ``b``, ``n``, the mask and the
flags.

A datagram is flagged as overwritten (flag bit 0) when a tag of a half that
it reads is not block ``b`` with the complete bit set, either when its first
row is read or after its last row. A block that was overwritten, never
written, or is still being written is therefore flagged, and a datagram that
is not flagged holds exactly the captured samples of block ``b``. The last
datagram of a request has flag bit 1 set. A request with no blocks or an
empty mask sends one datagram without samples, with flag bit 1 set, for the
first block.

``READOUT_STATE`` bit 0 is set from the accepted request until the last
datagram has been written into the readout FIFO, and the readout-done
interrupt bit is set then. Its datagrams may still be queued for the
transmitter at that point.

Readout rate
~~~~~~~~~~~~

The datagrams cross into ``eth_tx_clk`` through a readout FIFO that holds
more than two of the largest datagram. The readout side writes a datagram
only when the FIFO has room for all of it, and offers it to the transmitter
only when all of its words are present, so a readout frame never runs short
of data. A token bucket in ``eth_tx_clk`` limits the SDRAM reads of readout to
50 MB/s. Readout reads whole sample times of every half that the mask
touches, so a datagram of ``S`` sample times costs ``16 S`` bytes per half,
whatever the number of its streams, and a datagram without samples costs 16
bytes. The bucket gains 2 bytes every 5 cycles up to 4,096 bytes, the largest
cost, and a datagram is offered only when the bucket holds its cost, which is
then taken from it. The SDRAM reads of a readout are therefore paced by the
FIFO, and the FIFO by the bucket. The payload rate on the wire is 50 MB/s
with all eight streams, 25 MB/s with the streams of one group, and 12.5 MB/s
with a single stream.

Bandwidth
~~~~~~~~~

==========================================  ==============
Use                                         Rate
==========================================  ==============
capture, 8 streams x 2.56 Msps x 4 bytes    81.92 MB/s
readout reads, at the bucket rate           50 MB/s
refresh, 128,000 per second x 7 cycles      3.6 MB/s
burst overhead, 9 cycles per burst          5.0 MB/s
total                                       140.5 MB/s
allowed, 70% of 400 MB/s                    280 MB/s
==========================================  ==============

The overhead counts 40,000 capture bursts and at most 97,700 readout bursts
of 128 words per second, each as 9 cycles of a 400 MB/s bus. Capture has
priority over readout at a burst boundary. A capture FIFO fills at one word
per 9.8 ``sdram_clk`` cycles. The longest wait for a row is one readout
burst, the other group's row and one refresh, 1,049 cycles, in which 108
words arrive on top of the 512 of the row, so 1,024 entries leave 404
spare.

SDRAM controller
~~~~~~~~~~~~~~~~

The controller serves bursts of 1 to 512 words within one row. It opens the
row, runs a full-page burst from the first column, ends it with a burst
terminate after the last word and precharges the bank, so no row stays open
between requests. Refresh has priority at a request boundary.

====================  =====  ====  ==========================================
Signal                Width  Dir   Meaning
====================  =====  ====  ==========================================
``req_valid``         1      in    a burst is requested
``req_ready``         1      out   the request is taken
``req_write``         1      in    1 for a write
``req_bank``          2      in    bank
``req_row``           13     in    row
``req_column``        9      in    first column
``req_length``        10     in    words, 1 to 512, within the row
``wr_next``           1      out   the word on ``wr_data`` is taken
``wr_data``           32     in    write word, the next one shown in the
                                   cycle after ``wr_next``
``rd_valid``          1      out   a read word
``rd_data``           32     out   read word, in column order
``ready``             1      out   initialization is complete
``refreshes``         32     out   auto refresh commands issued
====================  =====  ====  ==========================================

The initialization waits 200 us after the reset with the clock running and
CKE high, precharges all banks, issues 8 auto refresh commands and loads the
mode register with burst length full page, sequential burst type, CAS latency
2 and a programmed burst write.

The timing figures below are those of the assumed part, a 16M x 32 SDR
SDRAM of the -7 class, at 100 MHz. The controller and the SDRAM model of the
testbenches use the cycle values.

==============  ===========  ========  =====================================
Parameter       Part         Cycles    Meaning
==============  ===========  ========  =====================================
``CL``          2            2         CAS latency at 100 MHz
``tRCD``        18 ns        2         active to read or write
``tRP``         18 ns        2         precharge to active
``tRAS``        42 ns        5         active to precharge, minimum
``tRC``         63 ns        7         active to active, same bank
``tWR``         2 cycles     2         last write data to precharge
``tRFC``        70 ns        7         auto refresh to any command
``tMRD``        2 cycles     2         mode register to any command
``tREFI``       7.8 us       780       average refresh interval
==============  ===========  ========  =====================================

Address, command, masks and write data leave from registers in the I/O cells,
and read data is captured in the input registers. ``sdram_ck`` is forwarded
through an output DDR cell from the phase-shifted copy of ``sdram_clk``. The
capture timing and the phase are derived in the implementation document.

Resets
~~~~~~

An ``sdram_clk`` reset stops capture and flushes both capture FIFOs, ends a
running readout (``READOUT_STATE`` bit 2 is set and bit 0 clears), and
initializes the SDRAM again after the release. After a reset of this domain
alone the controller precharges all banks in the first cycles after the
release and skips the 200 us wait, because a row left open by the reset
must not stay active longer than the part allows (``tRAS`` maximum, 100 us
*assumed*). After power-on or a loss of PLL 1 lock the whole sequence runs. Datagrams already in the
readout FIFO are still sent. Before capture resumes every tag is cleared in a
sweep of 2,048 cycles, so each block captured before the reset is flagged
if it is read. A ``dsp_clk`` reset stops the capture feed and clears a
request that has not crossed yet. An ``eth_tx_clk`` reset pauses readout.
The datagram whose frame is cut is dropped or sent again whole. No other
datagram is lost, repeated or reordered.
