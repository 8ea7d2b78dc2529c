Capture and readout
-------------------

Capture writes the decimated samples of all eight streams into a ring in the
SDRAM (32-bit SDR, four banks, 8,192 rows of 512 columns). One millisecond is
a block of 2,560 sample times of eight 32-bit words, 81,920 bytes or 40 rows
of 2 KB, stored stream-interleaved (sample ``n`` of streams 0 to 7 at word
``8 n`` to ``8 n + 7`` of the block). The ring holds 819 blocks, so the last
780 ms are always present with 39 ms to spare. A stream that is invalid is
written as zero.

Writes and reads use full-page bursts with the banks interleaved. Capture
needs 81.92 MB/s and readout is limited to 50 MB/s by a token bucket in the
Ethernet transmit domain, 131.9 MB/s against the 280 MB/s that 70% of the
400 MB/s peak leaves.

A readout request names the first block, the number of blocks and a stream
mask. The host can freeze capture for the duration of a readout. Without a
freeze, a block that capture overwrites before it was read is sent with the
overwritten flag.

The SDRAM controller, capture and readout are not built yet. Their pins are
held idle (clock enable low, chip select high, data bus not driven).
