# Whole top at full load with readout at its cap

`make long` runs `tests/cases/long/z_full_load_readout.json` through the
top-level testbench in Verilator: 23 offsets, an occasion every millisecond
on all eight streams for 20 ms, link B swinging by 50 ppm around a 25 ns
skew so that the closes of the two groups swap every millisecond, and four
readout requests of three blocks of all eight streams, each written as soon
as the one before has written its last datagram. Commit `ef61f71` (RTL of
`0f7420e`), 24.1 ms simulated in 307 s.

| Check | Result |
| --- | --- |
| Reports | 20 of 20 equal to the bit-exact model |
| Worst report latency | 1.161 ms (limit 2 ms) |
| Busiest engine | 96 transforms in one millisecond; totals 1,933, 1,932, 1,761, 1,760 |
| Occasions dropped | 0 (`DROPPED` unchanged) |
| Readout | 960 datagrams, all equal to the model's decimated samples, none flagged |
| Readout rate | 50.2 MB/s of SDRAM reads, 50.9 MB/s of payload |
| SDRAM model | 3,066 refreshes, 0 errors |

The first attempt asked for twelve blocks in one request. The testbench
polls `READOUT_STATE` for at most 6 ms before it writes the next request, and
twelve blocks take 19.7 ms at the cap, so the poll timed out at 9.5 ms
although every report and datagram was correct. The case was split into
four requests of three blocks.

## Run on commit c981996

`make long` on commit `c981996`, whose engines keep the 63-word transform
delay line in distributed RAM with registered banks at 23 offsets, in 382 s:
20 of 20 reports equal to the model, worst latency 1.162 ms, busiest engine
96 transforms in one millisecond (totals 1,933, 1,932, 1,761 and 1,760),
`DROPPED` unchanged, 960 datagrams equal to the model and none flagged,
50.2 MB/s of SDRAM reads and 50.9 MB/s of payload, SDRAM model 3,066
refreshes and 0 errors. Every figure is the one of the first run but the
worst latency, 1 us longer.
