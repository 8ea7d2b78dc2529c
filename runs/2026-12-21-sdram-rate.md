# Capture and readout at full rate for one ring wrap

`python3 tests/rate/sdram_rate.py --ms 850` runs the capture path, the SDRAM
controller and the project's SDRAM model in Verilator with both groups
capturing all streams at 2.56 Msps (`dsp_clk` 112.5 MHz, `sdram_clk`
100 MHz, `eth_tx_clk` 125 MHz) and readout requested back to back for the
whole run: 259 requests of two blocks of all eight streams, taken by a MAC
stand-in at one word per four cycles plus frame overhead. The run simulated
853.3 ms, more than the 819-block ring, in 1,146 s of wall time on the
capture RTL between commits `0f7420e` and the later capture timing changes
(file hashes in the run's `rtl.sha256`). The figures were judged again with
`--judge` after the bench followed the specification's bucket rule, which
charges the SDRAM bytes a datagram reads.

| Figure | Result |
| --- | --- |
| Capture written | 81.922 MB/s |
| SDRAM reads of readout | 49.74 MB/s (cap 50, bucket at most 4,096 bytes ahead, measured 4,096.4) |
| Readout payload on the wire | 50.79 MB/s |
| Auto refresh commands | 109,381 (3.59 MB/s of bus time) |
| Capture, readout and refresh | 135.3 MB/s against 280 MB/s allowed |
| Worst capture FIFO fill | 132 of 1,024 entries, never full |
| Worst wait of a capture row | 8.0 us (bound 1,049 cycles, 10.5 us) |
| SDRAM model timing errors | 0 |
| Datagrams | 41,440, of which 41,280 compared equal sample by sample and 160 flagged near the ring edge |

The verdict is a failure on one rule. In 782 cases a readout burst was taken
at a burst boundary while a capture row had been complete in the capture
FIFO for more than 1 us, so capture does not always have priority as the
specification states. No row waited longer than the 1,049-cycle bound and
no FIFO filled, so no sample was lost. The writer moves each row into a row
buffer before it requests the burst, and the arbiter does not see a row that
is still being moved. This stays a known issue until the arbiter looks at
the capture FIFO fill. A first version of the bench counted payload against
a 1,472-byte bucket and failed on the bucket too; that rule was replaced in
the specification before the figures above were judged.

Not run: a contention check on `sdram_dq` (the two-state copy of the model
in this run drives no line).

## Run on the capture RTL of ec1aab2

After the capture path held readout bursts off while a row waits, refused a
readout request during a readout and took the freeze as a synchronized
level, `make rate-sdram` ran the same 853 ms wrap on the capture, SDRAM and
readout RTL of commit `ec1aab2` (unchanged through `4ac3bc0`), in 1,318 s:

| Figure | Result |
| --- | --- |
| Verdict | pass, no problem found |
| Capture written | 81.922 MB/s |
| SDRAM reads of readout | 49.741 MB/s |
| Readout payload on the wire | 50.785 MB/s |
| Auto refresh | 3.589 MB/s of bus time |
| Capture, readout and refresh | 135.253 MB/s against 280 MB/s allowed |
| Worst capture FIFO fill | 116 of 1,024 entries |
| Worst wait of a capture row | 6.716 us |
| Datagrams | 41,440, of which 41,280 compared equal and 160 flagged near the ring edge |

No readout burst was taken while a capture row waited, so the priority rule
that failed above now holds over the whole wrap.
