# Detection loss of the bit-exact model

Run of `make loss` (`model/loss_run.py --jobs 10`) at commit `a6bdfa1`, in the
reference configuration of the specification (Fixed-point constants,
Reference configuration): 8 valid streams, 2 repetitions, roots 129 and 700
with `Ncs = 0`, 21 offsets at step 8, 48 kHz Doppler with -300 Hz/s drift
removed by the oscillator, residual offsets uniform over the whole grid span
including fractions of a bin, from link samples through both front ends.

Trial counts: 20,000 noise-only occasions, 1,000 preamble occasions at each
of 9 SNR points from -23 to -19 dB. 1.67 s per trial on one core, 4,884 s of
wall time on 10 cores.

```
threshold fixed 753 / 256, float 2.9229
float: SNR at 99% -21.81 dB, 95% interval [-22.0, -21.50]
fixed: SNR at 99% -21.77 dB, 95% interval [-21.95, -21.50]
loss 0.041 dB, 95% interval [-0.161, 0.117], limit 0.5 dB
```

| SNR (dB) | -23 | -22.5 | -22 | -21.5 | -21 | -20.5 |
| --- | --- | --- | --- | --- | --- | --- |
| detection, float | 0.886 | 0.950 | 0.981 | 0.997 | 0.998 | 1.000 |
| detection, bit-exact | 0.880 | 0.949 | 0.980 | 0.996 | 0.997 | 1.000 |

The loss of 0.04 dB, with an upper 95% bound of 0.12 dB, meets the 0.5 dB
limit. The widths and constants were not changed after this run.

Not covered by this run: the reference configuration uses `Ncs = 0` with two
enabled preambles, so the false-alarm rate is judged over the whole offset
grid but not over 64 enabled preambles with small zones; other repetition
counts (1, 4, 16) were not run, and their profile margins in the level table
are estimates.
