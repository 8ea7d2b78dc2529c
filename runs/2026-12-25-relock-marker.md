# Window in the millisecond of a relock marker

A group that relocks at its marker of millisecond `n` was given no window
of `n`: its arm for `n` would have come with its marker of `n - 1`, when it
was still down, and the other group's first take of that millisecond then
retired the window. The group is valid `SETTLE` samples after the marker, so
with a window delay of 1,200 samples the window was lost although the group
was valid 0.45 ms before it started.

Two cases were added to the top-level bench: B's forwarded clock stops
300 us after its marker of the millisecond before the first occasion (ms 3)
and runs again 250 us later, so that B relocks at its marker of ms 4, in
which the occasion's window starts at sample 1,200. `w_relock_marker_ahead`
has B's markers 9 ns ahead of A's and `w_relock_marker_behind` 0.2 ms
behind. The harness was changed at the same time to require every window
that starts more than 20 us after the host sees the group valid again to be
used; before, such a window could go either way.

## Runs

All on the 21-offset RTL in Verilator (`tests/top`, `-k` on the cases
named).

| RTL | `w_relock_marker_ahead` | `w_relock_marker_behind` | `f_clock_loss` | `h_resets_link` | `j_link_faults` |
| --- | --- | --- | --- | --- | --- |
| `c1adea8` (before) | streams `0x0F`, fail | streams `0x0F`, fail | noise 4,708,198 against 5,107,094, fail | occasion 3 streams `0x0F`, fail | occasion 1 streams `0x0F`, fail |
| `08ef74d` (late arm) | streams `0x0F`, fail | streams `0x0F`, fail | fail, as before | fail, as before | fail, as before |
| `903c43c` (lost arm unpassed) | streams `0xFF`, pass | streams `0xFF`, pass | pass | pass | pass |

    c1adea8  occasion   0 start      4 beam  0 entries 19 streams 0f flags 2 latency 0.465 ms MISMATCH
    903c43c  occasion   0 start      4 beam  0 entries 19 streams ff flags 0 latency 0.868 ms ok

`08ef74d` gave the late arm (`arm_late`) at the first marker after lock and
kept the arm waiting in the ring while the group is locked, but every case
still lost the window. The arm for `n`, given at B's marker of `n - 1`
before B lost lock, had already counted `n` as passed, so the relock marker
found nothing left to take, and A's take of `n` retired B's window. In
`903c43c` an arm lost with the lock steps the group's passed millisecond
back, so the relock takes the window late, or the group retires it when it
passes `n` unnumbered. `h_resets_link`, `j_link_faults` and `f_clock_loss`
lost a window after the return in the same way, which the old harness let
go either way.

With zero Doppler and drift the replay is exact, so the two new cases are
compared exactly (`903c43c` also drops the 2% tolerance for such beams).

## Cost

An unnumbered group now passes `occasion_ms - 1` at each step, so its
retire of a window comes one step later, at most 0.2 ms after the
reference group's window of that millisecond has ended. The latency of the
new cases' first reports is 1.068 and 0.868 ms against the 2 ms limit.
